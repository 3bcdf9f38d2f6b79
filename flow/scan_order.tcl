# Scan chains ordered along the built clock tree
# A chain keeps the flops that the scan stitch gave it, so chains 0 to 6 stay balanced and chain 7
# stays on apb_pclk. Shift hold from one flop to the next is met when the first is clocked no earlier
# than the second. So the chain takes the leaves in bands of falling slow-corner arrival, band_step
# wide, and walks each band leaf by leaf and each leaf flop by flop, nearest first. A step to a later
# leaf inside a band costs at most band_step, which the flop's clock-to-output of about 56 ps at the
# slow corner covers with room for the hold uncertainty.

source flow/scan_common.tcl

set band_step 15.0
set site_width [ord::microns_to_dbu 0.054]

# Chains as stitched
proc read_chains {file} {
  set by_name [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set by_name [string map {\\ {}} [$inst getName]] $inst
  }
  set chains [dict create]
  set channel [open $file]
  while {[gets $channel line] >= 0} {
    if {[regexp {^chain (\d+) clock (\S+) length (\d+)} $line -> index clock length]} {
      dict set chains $index clock $clock
      dict set chains $index length $length
      dict set chains $index insts {}
    } elseif {[regexp {^(\d+) (\d+) (\S+)$} $line -> index position name]} {
      if {![dict exists $by_name $name]} {
        error "scan flop $name of chain $index is not in the database"
      }
      set inst [dict get $by_name $name]
      dict with chains $index {
        lappend insts $inst
      }
    } else {
      error "unparsed line in $file: $line"
    }
  }
  close $channel
  dict for {index chain} $chains {
    if {[llength [dict get $chain insts]] != [dict get $chain length]} {
      error "chain $index lists [llength [dict get $chain insts]] flops, not [dict get $chain length]"
    }
  }
  return $chains
}

proc manhattan {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# Units of a chain
# A synchronizer's first stage keeps its second stage right behind it, so no chain ends on it. A unit
# is {leaf arrival location instances}.
proc chain_units {insts} {
  set units {}
  for {set position 0} {$position < [llength $insts]} {incr position} {
    set inst [lindex $insts $position]
    set members [list $inst]
    if {[regexp {/meta[^/]*$} [$inst getName]]} {
      incr position
      lappend members [lindex $insts $position]
    }
    set clock_net [[$inst findITerm CLK] getNet]
    set pin [[$inst findITerm CLK] getName]
    lappend units [list [$clock_net getName] [late_arrival $pin] [center $inst] $members]
  }
  return $units
}

# Walk from a point over units, nearest first
proc nearest_walk {units start} {
  set order {}
  set here $start
  while {[llength $units]} {
    set best 0
    set best_distance [manhattan $here [lindex $units 0 2]]
    for {set index 1} {$index < [llength $units]} {incr index} {
      set length [manhattan $here [lindex $units $index 2]]
      if {$length < $best_distance} {
        set best $index
        set best_distance $length
      }
    }
    set unit [lindex $units $best]
    lappend order $unit
    set here [lindex $unit 2]
    set units [lreplace $units $best $best]
  }
  return $order
}

# Order of one chain
proc leaf_order {units start} {
  global band_step
  set leaves [dict create]
  foreach unit $units {
    dict lappend leaves [lindex $unit 0] $unit
  }
  set arrivals [dict create]
  dict for {leaf members} $leaves {
    set total 0.0
    foreach unit $members {
      set total [expr {$total + [lindex $unit 1]}]
    }
    dict set arrivals $leaf [expr {$total / [llength $members]}]
  }
  set latest [tcl::mathfunc::max {*}[dict values $arrivals]]
  set bands [dict create]
  dict for {leaf arrival} $arrivals {
    dict lappend bands [expr {int(($latest - $arrival) / $band_step)}] $leaf
  }

  set order {}
  set here $start
  foreach band [lsort -integer [dict keys $bands]] {
    set pending [dict get $bands $band]
    while {[llength $pending]} {
      set best 0
      set best_distance ""
      for {set index 0} {$index < [llength $pending]} {incr index} {
        foreach unit [dict get $leaves [lindex $pending $index]] {
          set length [manhattan $here [lindex $unit 2]]
          if {$best_distance eq "" || $length < $best_distance} {
            set best $index
            set best_distance $length
          }
        }
      }
      set walk [nearest_walk [dict get $leaves [lindex $pending $best]] $here]
      lappend order {*}$walk
      set here [lindex $walk end 2]
      set pending [lreplace $pending $best $best]
    }
  }
  return [list $order [dict size $leaves] [dict size $bands]]
}

# Steps whose second flop is clocked later than the first, at the slow corner
proc late_steps {order} {
  set worst 0.0
  set count 0
  for {set index 1} {$index < [llength $order]} {incr index} {
    set rise [expr {[lindex $order $index 1] - [lindex $order [expr {$index - 1}] 1]}]
    if {$rise > 0.0} {
      incr count
      set worst [expr {max($worst, $rise)}]
    }
  }
  return [list $count $worst]
}

# Restitch
# Every SI is taken off its net first, together with the repair buffers that then drive nothing. The
# chain's end keeps its inverter, test_mode gate and port buffer, and the inverter moves to the new
# last flop.
proc restitch_chains {chain_file report_file} {
  set block [ord::get_db_block]
  set chains [read_chains $chain_file]
  set old_nets {}
  dict for {index chain} $chains {
    foreach inst [dict get $chain insts] {
      set scan_input [$inst findITerm SI]
      set net [$scan_input getNet]
      if {$net ne "NULL"} {
        $scan_input disconnect
        lappend old_nets $net
      }
    }
    set inverter [$block findInst "scan_end_inverter_$index"]
    set end [expr {$inverter ne "NULL" ? $inverter : [$block findInst "scan_out_gate_$index"]}]
    if {$end eq "NULL"} {
      error "chain $index has no end gate"
    }
    set end_input [$end findITerm A]
    lappend old_nets [$end_input getNet]
    $end_input disconnect
  }
  foreach net $old_nets {
    if {[llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
      set driver [$net getFirstOutput]
      if {$driver ne "NULL"} {
        remove_unloaded [$driver getInst]
      }
    }
  }

  set report [open $report_file w]
  dict for {index chain} $chains {
    set port [$block findBTerm "scan_in\[$index\]"]
    set pin [[lindex [$port getBPins] 0] getBBox]
    set start [list [expr {([$pin xMin] + [$pin xMax]) / 2}] [$pin yMax]]
    lassign [leaf_order [chain_units [dict get $chain insts]] $start] order leaves bands
    lassign [late_steps $order] late worst

    set net [$port getNet]
    set wire 0
    set here $start
    set insts {}
    foreach unit $order {
      foreach inst [lindex $unit 3] {
        [$inst findITerm SI] connect $net
        set net [[$inst findITerm QN] getNet]
        lappend insts $inst
      }
      incr wire [manhattan $here [lindex $unit 2]]
      set here [lindex $unit 2]
    }
    set inverter [$block findInst "scan_end_inverter_$index"]
    if {$inverter ne "NULL"} {
      [$inverter findITerm A] connect $net
      place_near $inverter {*}$here
    } else {
      [[$block findInst "scan_out_gate_$index"] findITerm A] connect $net
    }

    puts $report "chain $index clock [dict get $chain clock] length [llength $insts] inverted 0"
    set position 0
    foreach inst $insts {
      puts $report "$index $position [string map {\\ {}} [$inst getName]]"
      incr position
    }
    puts [format "scan_order: chain %d, %d flops on %d leaves in %d bands, %.1f um from the scan input, %d steps to a later leaf, %.1f ps at most" \
      $index [llength $insts] $leaves $bands [ord::dbu_to_microns $wire] $late $worst]
  }
  close $report
}
