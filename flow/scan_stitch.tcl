# Scan chains: seven balanced chains over the core clock's flops and one over the APB clock's,
# each stitched by location from scan_in[i] to scan_out[i] through a test_mode gate and a port buffer

source flow/common.tcl
source flow/scan_common.tcl

# SCAN_STITCH_INPUT may name another input stage, such as 3_1_global_place.
load_stage [expr {[info exists ::env(SCAN_STITCH_INPUT)] ? $::env(SCAN_STITCH_INPUT) : "3_2_detail_place"}].odb

set block [ord::get_db_block]
set db [ord::get_db]
set site_width [ord::microns_to_dbu 0.054]
set core_chains 7
set gate_master [$db findMaster AND2x2_ASAP7_75t_L]
set port_buffer_master [$db findMaster BUFx4_ASAP7_75t_L]
set inverter_master [$db findMaster INVx1_ASAP7_75t_L]

# Bands six rows high gave the shortest chains among heights of one to twelve rows.
set band_height [ord::microns_to_dbu 1.62]

# Clock domains
# A flop's clock is traced back through clock gates and buffers to its port. An inverter on the way
# would mix edges on a chain, so it stops the stage.
proc clock_port {net} {
  global clock_of_net
  set start [$net getName]
  if {[info exists clock_of_net($start)]} {
    return $clock_of_net($start)
  }
  for {set depth 0} {$depth < 64} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        set clock_of_net($start) [$bterm getName]
        return [$bterm getName]
      }
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      break
    }
    set master [[$driver getInst] getMaster]
    switch -regexp -- [$master getName] {
      {^ICG} { set pin CLK }
      {^(BUF|HB)} { set pin A }
      default { error "clock net [$net getName] is driven by [$master getName]" }
    }
    set net [[[$driver getInst] findITerm $pin] getNet]
  }
  error "clock net $start reaches no clock port"
}

# Flops
# Until the stitch, SI takes the flop's own QN, directly or through buffers.
set domain_flops [dict create clk {} apb_pclk {}]
foreach inst [$block getInsts] {
  if {![regexp {^SDFHx[1-4]_ASAP7_75t_(L|R|SL)$} [[$inst getMaster] getName]]} {
    continue
  }
  set scan_input [$inst findITerm SI]
  set net [$scan_input getNet]
  if {$net ne "NULL"} {
    set driver [driver_through_buffers $net]
    if {$driver eq "NULL" || [$driver getInst] ne $inst} {
      error "[$inst getName] is stitched already"
    }
    $scan_input disconnect
    if {[llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
      remove_unloaded [[$net getFirstOutput] getInst]
    }
  }
  set clock [clock_port [[$inst findITerm CLK] getNet]]
  if {![dict exists $domain_flops $clock]} {
    error "[$inst getName] is clocked by $clock, which has no chain"
  }
  dict lappend domain_flops $clock $inst
}

# Units
# A synchronizer's first stage (meta) and its second stage (q) travel as one unit, so that meta
# feeds only its own q and never ends a chain. A unit is {x y instances}.
proc make_units {insts} {
  set second_stages [dict create]
  foreach inst $insts {
    if {[regexp {^(.*)/meta[^/]*$} [$inst getName] -> prefix]} {
      set partners {}
      foreach other $insts {
        if {[regexp {^(.*)/q[^/]*$} [$other getName] -> other_prefix] && $other_prefix eq $prefix} {
          lappend partners $other
        }
      }
      if {[llength $partners] != 1} {
        error "synchronizer [$inst getName] has [llength $partners] second stages"
      }
      dict set second_stages [$inst getName] [lindex $partners 0]
    }
  }
  set paired [dict values $second_stages]
  set units {}
  foreach inst $insts {
    if {$inst in $paired} {
      continue
    }
    set members [list $inst]
    if {[dict exists $second_stages [$inst getName]]} {
      lappend members [dict get $second_stages [$inst getName]]
    }
    lappend units [list {*}[center $inst] $members]
  }
  return $units
}

proc unit_weight {unit} {
  return [llength [lindex $unit 2]]
}

# Serpentine over bands of a given height, upwards or downwards
proc serpentine {units upwards} {
  global band_height
  if {[llength $units] == 0} {
    return {}
  }
  set bands [dict create]
  foreach unit $units {
    dict lappend bands [expr {[lindex $unit 1] / $band_height}] $unit
  }
  set order {}
  set band_index 0
  set vertical [expr {$upwards ? "-increasing" : "-decreasing"}]
  foreach band [lsort -integer $vertical [dict keys $bands]] {
    set direction [expr {$band_index % 2 ? "-decreasing" : "-increasing"}]
    lappend order {*}[lsort -integer -index 0 $direction [dict get $bands $band]]
    incr band_index
  }
  return $order
}

# Order of one strip: up its west half and back down its east half, so that the chain starts and
# ends on the south side, where the scan pins are.
proc strip_order {units} {
  set sorted [lsort -integer -index 0 $units]
  set half [expr {[llength $sorted] / 2}]
  set order [concat [serpentine [lrange $sorted 0 [expr {$half - 1}]] 1] \
    [serpentine [lrange $sorted $half end] 0]]
  set insts {}
  foreach unit $order {
    lappend insts {*}[lindex $unit 2]
  }
  return $insts
}

# Strips of equal flop counts from west to east. A unit of two that finds one place left waits for
# the next strip.
proc split_strips {units count} {
  set total 0
  foreach unit $units {
    incr total [unit_weight $unit]
  }
  set strips {}
  set current {}
  set filled 0
  set waiting {}
  foreach unit [lsort -integer -index 0 $units] {
    lappend waiting $unit
    while {1} {
      set target [expr {$total / $count + ([llength $strips] < $total % $count ? 1 : 0)}]
      set still {}
      foreach candidate $waiting {
        if {$filled + [unit_weight $candidate] <= $target} {
          lappend current $candidate
          incr filled [unit_weight $candidate]
        } else {
          lappend still $candidate
        }
      }
      set waiting $still
      if {$filled < $target || [llength $strips] == $count} {
        break
      }
      lappend strips $current
      set current {}
      set filled 0
    }
  }
  if {[llength $strips] != $count || [llength $waiting] > 0 || [llength $current] > 0} {
    error "the flops do not split into $count balanced chains"
  }
  return $strips
}

set chains {}
foreach strip [split_strips [make_units [dict get $domain_flops clk]] $core_chains] {
  lappend chains [list clk [strip_order $strip]]
}
lappend chains [list apb_pclk [strip_order [make_units [dict get $domain_flops apb_pclk]]]]

# Stitch
# SDFH has only QN, so every stage inverts. A chain of odd length ends on an inverter, and every
# scan_out then shows scan_in delayed by the chain's length.
set old_locations [dict create]
foreach inst [$block getInsts] {
  dict set old_locations [$inst getName] [$inst getLocation]
}
set test_mode [[$block findBTerm test_mode] getNet]
set report [open $flow_out/reports/3_3_scan_chains.txt w]
set index 0
foreach chain $chains {
  lassign $chain clock insts
  set length [llength $insts]
  set net [[$block findBTerm "scan_in\[$index\]"] getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_in\[$index\]"]
    [$block findBTerm "scan_in\[$index\]"] connect $net
  }
  set wire 0
  set previous {}
  foreach inst $insts {
    [$inst findITerm SI] connect $net
    set net [[$inst findITerm QN] getNet]
    if {$net eq "NULL"} {
      error "[$inst getName] has no QN net, so the database did not come from the scan swap"
    }
    if {$previous ne {}} {
      lassign [center $previous] x0 y0
      lassign [center $inst] x1 y1
      incr wire [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
    }
    set previous $inst
  }
  if {[regexp {/meta[^/]*$} [$previous getName]]} {
    error "chain $index ends on the synchronizer stage [$previous getName]"
  }

  lassign [center $previous] last_x last_y
  if {$length % 2} {
    set inverter [odb::dbInst_create $block $inverter_master "scan_end_inverter_$index"]
    [$inverter findITerm A] connect $net
    set net [odb::dbNet_create $block "scan_end_$index"]
    [$inverter findITerm Y] connect $net
    place_near $inverter $last_x $last_y
  }

  # The RTL ties scan_out low. The tie, and any buffer after it, goes.
  set port [$block findBTerm "scan_out\[$index\]"]
  set port_net [$port getNet]
  set source [driver_through_buffers $port_net]
  if {$source eq "NULL" || ![string match TIE* [[[$source getInst] getMaster] getName]]} {
    error "scan_out\[$index\] is not tied low"
  }
  set driver [$port_net getFirstOutput]
  $driver disconnect
  remove_unloaded [$driver getInst]
  set gate [odb::dbInst_create $block $gate_master "scan_out_gate_$index"]
  [$gate findITerm A] connect $net
  [$gate findITerm B] connect $test_mode
  set gated_net [odb::dbNet_create $block "scan_out_gated_$index"]
  [$gate findITerm Y] connect $gated_net
  set buffer [odb::dbInst_create $block $port_buffer_master "scan_out_buffer_$index"]
  [$buffer findITerm A] connect $gated_net
  [$buffer findITerm Y] connect $port_net
  set pin [[lindex [$port getBPins] 0] getBBox]
  place_near $gate [expr {([$pin xMin] + [$pin xMax]) / 2}] [$pin yMax]
  place_near $buffer [expr {([$pin xMin] + [$pin xMax]) / 2}] [$pin yMax]

  puts $report "chain $index clock $clock length $length inverted 0"
  set position 0
  foreach inst $insts {
    puts $report "$index $position [string map {\\ {}} [$inst getName]]"
    incr position
  }
  puts [format "scan_stitch: chain %d on %s, %d flops, %.1f um between flops%s" $index $clock $length \
    [ord::dbu_to_microns $wire] [expr {$length % 2 ? ", end inverter" : ""}]]
  incr index
}
close $report
global_connect

# Repair and legalization
# The nets from scan_in to the first flop and from the last flop to the gate at the pin can span
# the die, and scan_en reaches every scan flop and clock gate. Every mode holds scan_en and
# test_mode by case analysis, which hides their loads from repair, so it is lifted while the nets
# are repaired. The legalizer puts every cell back in its row's orientation, so the mirroring is
# optimized again.
unset_case_analysis [get_ports {scan_en test_mode}]
estimate_parasitics -placement
repair_design
read_constraints
detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement

set moved 0
set total 0
set largest 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $old_locations $name]} {
    continue
  }
  lassign [dict get $old_locations $name] x0 y0
  lassign [$inst getLocation] x1 y1
  set distance [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
  if {$distance > 0} {
    incr moved
    incr total $distance
    set largest [expr {max($largest, $distance)}]
  }
}
puts [format "scan_stitch: legalization moved %d cells, %.3f um on average, %.3f um at most" $moved \
  [expr {$moved ? [ord::dbu_to_microns $total] / $moved : 0.0}] [ord::dbu_to_microns $largest]]

report_stage 3_3_scan_stitch
write_db $flow_out/3_3_scan_stitch.odb
write_def $flow_out/3_3_scan_stitch.def
write_verilog $flow_out/3_3_scan_stitch.v
