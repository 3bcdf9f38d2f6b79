# Netlist edits shared by the scan stages

# Buffers
# Placement may buffer a flop's QN net, and with it the SI that the swap looped back to QN.
proc is_buffer {inst} {
  return [regexp {^(BUF|HB)} [[$inst getMaster] getName]]
}

proc driver_through_buffers {net} {
  while {$net ne "NULL"} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![is_buffer [$driver getInst]]} {
      return $driver
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return NULL
}

# Removes a buffer or tie cell that drives nothing, then its drivers that drive nothing in turn.
proc remove_unloaded {inst} {
  set output [$inst getFirstOutput]
  set net [$output getNet]
  if {!([is_buffer $inst] || [string match TIE* [[$inst getMaster] getName]])} {
    return
  }
  if {$net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0)} {
    return
  }
  set input [expr {[is_buffer $inst] ? [[$inst findITerm A] getNet] : "NULL"}]
  odb::dbInst_destroy $inst
  if {$net ne "NULL"} {
    odb::dbNet_destroy $net
  }
  if {$input ne "NULL"} {
    set driver [$input getFirstOutput]
    if {$driver ne "NULL"} {
      remove_unloaded [$driver getInst]
    }
  }
}

# Cell centre in database units
proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# A new cell goes near a point inside the core, and legalization finds its site.
proc place_near {inst x y} {
  global site_width
  set core [[ord::get_db_block] getCoreArea]
  set x [expr {max([$core xMin], min([$core xMax] - [[$inst getMaster] getWidth], $x))}]
  set y [expr {max([$core yMin], min([$core yMax] - [[$inst getMaster] getHeight], $y))}]
  $inst setLocation [expr {$x / $site_width * $site_width}] $y
  $inst setPlacementStatus PLACED
}
