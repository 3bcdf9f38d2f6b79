# Scan chains ordered along the built clock tree
# The core's flops are walked once over all their leaves and the walk is cut into chains 0 to 6 of
# balanced length, so a leaf's flops follow one another and a chain changes leaf only about once in
# ten flops. Chain 7 stays on apb_pclk and is walked alone. Each change of leaf costs hold at the fast
# corner: the second leaf's late arrival against the first one's early arrival, less the early and
# late difference of the tree that both share. The walk takes the leaves in bands of falling late
# arrival, band_step wide, and in each band goes to the nearest leaf whose step costs at most
# step_budget, or else to the cheapest. The flop's clock-to-output at FF, about 28 ps, covers the
# budget with the hold time, the hold uncertainty and the repair margin.

source flow/scan_common.tcl

set band_step 10.0
set step_budget 4.0
set tree_above [dict create]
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
# is {leaf late location instances early}, with the fast corner's late and early clock arrivals.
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
    lappend units [list [$clock_net getName] [clock_arrival $pin fast max] [center $inst] $members \
      [clock_arrival $pin fast min]]
  }
  return $units
}

# Clock tree above a leaf
# The output pins that drive the leaf net and each net above it, up to the clock port, with their fast
# early and late arrivals.
proc leaf_ancestors {leaf} {
  global tree_above
  if {[dict exists $tree_above $leaf]} {
    return [dict get $tree_above $leaf]
  }
  set ancestors {}
  set net [[ord::get_db_block] findNet $leaf]
  while {[set driver [$net getFirstOutput]] ne "NULL"} {
    set name [$driver getName]
    set early [clock_arrival $name fast min]
    set late [clock_arrival $name fast max]
    if {$early ne "" && $late ne ""} {
      lappend ancestors [list $name $early $late]
    }
    set inst [$driver getInst]
    set input [$inst findITerm [expr {[string match ICG* [[$inst getMaster] getName]] ? "CLK" : "A"}]]
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
      break
    }
    set net [$input getNet]
  }
  dict set tree_above $leaf $ancestors
  return $ancestors
}

# Hold cost of a step from one leaf to another at the fast corner
# The second leaf's late arrival against the first one's early arrival. The part of the tree that both
# share is timed once, so its early and late difference comes back.
proc step_cost {from to} {
  global leaf_early leaf_late
  set names [dict create]
  foreach ancestor [leaf_ancestors $from] {
    dict set names [lindex $ancestor 0] 1
  }
  set shared 0.0
  foreach ancestor [leaf_ancestors $to] {
    if {[dict exists $names [lindex $ancestor 0]]} {
      set shared [expr {[lindex $ancestor 2] - [lindex $ancestor 1]}]
      break
    }
  }
  return [expr {[dict get $leaf_late $to] - [dict get $leaf_early $from] - $shared}]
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
# Bands of falling late arrival, band_step wide. Inside a band the next leaf is the nearest whose step
# costs at most step_budget, or else the cheapest.
proc leaf_order {units start} {
  global band_step step_budget leaf_early leaf_late
  set leaves [dict create]
  foreach unit $units {
    dict lappend leaves [lindex $unit 0] $unit
  }
  set leaf_early [dict create]
  set leaf_late [dict create]
  dict for {leaf members} $leaves {
    set late 0.0
    set early 0.0
    foreach unit $members {
      set late [expr {$late + [lindex $unit 1]}]
      set early [expr {$early + [lindex $unit 4]}]
    }
    dict set leaf_late $leaf [expr {$late / [llength $members]}]
    dict set leaf_early $leaf [expr {$early / [llength $members]}]
  }
  set latest [tcl::mathfunc::max {*}[dict values $leaf_late]]
  set bands [dict create]
  dict for {leaf arrival} $leaf_late {
    dict lappend bands [expr {int(($latest - $arrival) / $band_step)}] $leaf
  }

  set order {}
  set here $start
  set current ""
  foreach band [lsort -integer [dict keys $bands]] {
    set pending [dict get $bands $band]
    while {[llength $pending]} {
      set ranked {}
      for {set index 0} {$index < [llength $pending]} {incr index} {
        set leaf [lindex $pending $index]
        set cost [expr {$current eq "" ? 0.0 : [step_cost $current $leaf]}]
        set distance [tcl::mathfunc::min {*}[lmap unit [dict get $leaves $leaf] {manhattan $here [lindex $unit 2]}]]
        if {$cost <= $step_budget} {
          lappend ranked [list 0 $distance $index]
        } else {
          lappend ranked [list 1 $cost $index]
        }
      }
      set best [lindex [lsort -index 0 -integer [lsort -real -index 1 $ranked]] 0 2]
      set current [lindex $pending $best]
      set walk [nearest_walk [dict get $leaves $current] $here]
      lappend order {*}$walk
      set here [lindex $walk end 2]
      set pending [lreplace $pending $best $best]
    }
  }
  return [list $order [dict size $leaves] [dict size $bands]]
}

# Steps between leaves whose hold cost passes the budget
proc costly_steps {order} {
  global step_budget
  set worst 0.0
  set count 0
  for {set index 1} {$index < [llength $order]} {incr index} {
    set from [lindex $order [expr {$index - 1}] 0]
    set to [lindex $order $index 0]
    if {$from eq $to} {
      continue
    }
    set cost [step_cost $from $to]
    if {$cost > $step_budget} {
      incr count
    }
    set worst [expr {max($worst, $cost)}]
  }
  return [list $count $worst]
}

# Scan input pin of a chain
proc scan_input_location {index} {
  set port [[ord::get_db_block] findBTerm "scan_in\[$index\]"]
  set pin [[lindex [$port getBPins] 0] getBBox]
  return [list [expr {([$pin xMin] + [$pin xMax]) / 2}] [$pin yMax]]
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

  # The arrivals below come from path iterators, which see only what a full search has found, and
  # the scan inputs were just taken off their nets.
  sta::with_output_to_variable search {
    report_worst_slack -max
    report_worst_slack -min
  }

  # Orders
  # The core chains share one walk over all their leaves, cut into pieces of balanced length, so a
  # leaf is split between chains at most at a cut. The APB chain is walked alone.
  set orders [dict create]
  set core_units {}
  set core_chains {}
  dict for {index chain} $chains {
    if {[dict get $chain clock] eq "clk"} {
      lappend core_chains $index
      lappend core_units {*}[chain_units [dict get $chain insts]]
    } else {
      dict set orders $index [leaf_order [chain_units [dict get $chain insts]] [scan_input_location $index]]
      dict set orders $index [concat [dict get $orders $index] [costly_steps [lindex [dict get $orders $index] 0]]]
    }
  }
  lassign [leaf_order $core_units [scan_input_location [lindex $core_chains 0]]] core_order leaves bands
  set remaining 0
  foreach unit $core_order {
    incr remaining [llength [lindex $unit 3]]
  }
  set left [llength $core_chains]
  foreach index $core_chains {
    set target [expr {($remaining + $left - 1) / $left}]
    set piece {}
    set flops 0
    while {[llength $core_order] && $flops + [llength [lindex $core_order 0 3]] <= $target} {
      lappend piece [lindex $core_order 0]
      incr flops [llength [lindex $core_order 0 3]]
      set core_order [lrange $core_order 1 end]
    }
    set piece_leaves [llength [lsort -unique [lmap unit $piece {lindex $unit 0}]]]
    dict set orders $index [list $piece $piece_leaves $bands {*}[costly_steps $piece]]
    incr remaining -$flops
    incr left -1
  }
  if {[llength $core_order]} {
    error "scan_order: [llength $core_order] units left after the core chains"
  }

  set report [open $report_file w]
  dict for {index chain} $chains {
    set port [$block findBTerm "scan_in\[$index\]"]
    set start [scan_input_location $index]
    lassign [dict get $orders $index] order leaves bands late worst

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
    puts [format "scan_order: chain %d, %d flops on %d leaves in %d bands, %.1f um from the scan input, %d steps over the budget, worst step %.1f ps" \
      $index [llength $insts] $leaves $bands [ord::dbu_to_microns $wire] $late $worst]
  }
  close $report
}
