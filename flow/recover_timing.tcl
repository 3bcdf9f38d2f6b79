# Timing session of the Vt recovery: one mode at one corner, read as the sign-off reads it

# One corner's Liberty, the database and the SPEF, then the mode's constraints. With both corners in
# one session the port budgets took their reference register from both corners' clock arrivals and
# the pin loads from the first corner read, and fast setup read 17 ps above the sign-off.
set mode $::env(RECOVER_MODE)
set process $::env(RECOVER_PROCESS)
set platform $::env(FLOW_HOME)/platforms/asap7
set liberty_copies $::env(RECOVER_LIBERTY)

suppress_message STA 1212
foreach tag {R L SL} {
  read_liberty $platform/lib/NLDM/asap7sc7p5t_AO_${tag}VT_${process}_nldm_211120.lib.gz
  read_liberty $platform/lib/NLDM/asap7sc7p5t_INVBUF_${tag}VT_${process}_nldm_220122.lib.gz
  read_liberty $platform/lib/NLDM/asap7sc7p5t_OA_${tag}VT_${process}_nldm_211120.lib.gz
  read_liberty $liberty_copies/asap7sc7p5t_SEQ_${tag}VT_${process}_nldm_220123.lib
  read_liberty $platform/lib/NLDM/asap7sc7p5t_SIMPLE_${tag}VT_${process}_nldm_211120.lib.gz
}
read_liberty $platform/lib/NLDM/fakeregfile_128x64.lib
read_db $::env(RECOVER_ODB)
read_spef $::env(RECOVER_SPEF)
set ::clock_tree_built 1
read_sdc constraints/$mode.sdc

# Replies
# Every answer is framed, so the recovery stage can tell it from the tool's own messages.
proc serve {command args} {
  if {[catch {$command {*}$args} lines]} {
    puts "@@error [string map {\n { }} $lines]"
  } else {
    puts "@@begin"
    foreach line $lines {
      puts $line
    }
    puts "@@end"
  }
  flush stdout
}

# A routed net that the SPEF misses would be timed without its wires. Drivers of nets without wires,
# the tree's dummy loads and unused ports among them, need no parasitics.
proc unannotated_routes {} {
  sta::with_output_to_variable annotation {
    report_parasitic_annotation -report_unannotated
  }
  set routes {}
  foreach name [lrange [split $annotation "\n"] 1 end] {
    set name [string trim $name]
    if {$name eq "" || [string match "Found *" $name]} {
      continue
    }
    if {[string first / $name] >= 0} {
      set pin [get_pins $name]
      set net [expr {$pin eq "" ? "" : [sta::sta_to_db_net [$pin net]]}]
    } else {
      set port [[ord::get_db_block] findBTerm $name]
      set net [expr {$port eq "NULL" ? "" : [$port getNet]}]
    }
    if {$net eq "" || ($net ne "NULL" && [$net getWire] ne "NULL")} {
      lappend routes $name
    }
  }
  return $routes
}

proc ready {} {
  set unannotated [unannotated_routes]
  if {[llength $unannotated]} {
    error "[llength $unannotated] routed drivers have no parasitics, among them [lrange $unannotated 0 4]"
  }
  return [list [list $::mode $::process]]
}

# Worst and total negative slack, setup then hold, in ps
proc figures {} {
  set lines {}
  foreach side {max min} {
    lappend lines [list $side [sta::time_sta_ui [sta::worst_slack_cmd $side]] \
      [sta::time_sta_ui [sta::total_negative_slack_cmd $side]]]
  }
  return $lines
}

# Cells on clock nets
# A flop's clock pin is only a load of its leaf, so flops are not counted.
proc clock_cells {} {
  set clock_nets {}
  foreach net [sta::find_all_clk_nets] {
    dict set clock_nets $net 1
  }
  set names {}
  foreach inst [[ord::get_db_block] getInsts] {
    set sequential [[$inst getMaster] isSequential]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [dict exists $clock_nets $net] && !($sequential && [$iterm isClocked])} {
        lappend names [$inst getName]
        break
      }
    }
  }
  return $names
}

# Candidates and their pins
# A flop's setup slack covers its launch, capture and clock pins, and its hold slack its data pins.
# Any other cell is judged by its driving pins.
proc connected_pins {inst {drivers_only 0}} {
  set pins {}
  set iterator [$inst pin_iterator]
  while {[$iterator has_next]} {
    set pin [$iterator next]
    if {[$pin net] ne "NULL" && (!$drivers_only || [$pin is_driver])} {
      lappend pins $pin
    }
  }
  $iterator finish
  return $pins
}

proc set_candidates {names} {
  set ::setup_pins {}
  set ::hold_pins {}
  foreach name $names {
    set inst [get_cells $name]
    if {[llength $inst] != 1} {
      error "no single instance $name"
    }
    if {[[[sta::sta_to_db_inst $inst] getMaster] isSequential]} {
      set pins [connected_pins $inst]
      dict set ::setup_pins $name $pins
      dict set ::hold_pins $name {}
      foreach pin $pins {
        if {[get_property $pin direction] eq "input" && ![get_property $pin is_register_clock]} {
          dict lappend ::hold_pins $name $pin
        }
      }
    } else {
      dict set ::setup_pins $name [connected_pins $inst 1]
    }
  }
  return [list [dict size $::setup_pins]]
}

proc worst_slack {pins side} {
  set worst 1e30
  foreach pin $pins {
    set worst [expr {min($worst, [get_property $pin slack_$side])}]
  }
  return $worst
}

# Name, worst setup slack and, for a flop, worst hold slack at its data pins ("-" for other cells)
proc candidate_slacks {} {
  set lines {}
  dict for {name pins} $::setup_pins {
    set hold -
    if {[dict exists $::hold_pins $name]} {
      set hold [worst_slack [dict get $::hold_pins $name] min]
    }
    lappend lines [list $name [worst_slack $pins max] $hold]
  }
  return $lines
}

# Swaps
# The stage sends every swap and every revert, so that all sessions hold the same masters. The
# cells of the current round are kept, since only they can be blamed.
set moved {}
proc set_master {name vt} {
  set inst [[ord::get_db_block] findInst $name]
  regexp {^(.*_ASAP7_75t)_(SL|L|R)$} [[$inst getMaster] getName] -> base old
  $inst swapMaster [[ord::get_db] findMaster ${base}_$vt]
  return $old
}

proc swap {pairs} {
  foreach {name vt} $pairs {
    dict set ::moved $name [set_master $name $vt]
  }
  return {}
}

proc revert {names} {
  foreach name $names {
    set_master $name [dict get $::moved $name]
    dict unset ::moved $name
  }
  return {}
}

proc end_round {} {
  set ::moved {}
  return {}
}

# Recovery rule
# Each endpoint under its check's margin keeps at least the smaller of its closed slack and the
# margin. The margin is never under the check's closed worst slack, so no check loses worst slack.
proc end_slacks {side limit} {
  set found {}
  foreach end [find_timing_paths -path_delay $side -slack_max $limit -group_path_count 1000000 -endpoint_path_count 1] {
    set pin [get_full_name [$end pin]]
    set slack [sta::time_sta_ui [$end slack]]
    if {![dict exists $found $pin] || $slack < [dict get $found $pin]} {
      dict set found $pin $slack
    }
  }
  return $found
}

proc init_rule {setup_margin hold_margin} {
  set lines {}
  foreach {side rule} [list max $setup_margin min $hold_margin] {
    set margin [expr {max($rule, [sta::time_sta_ui [sta::worst_slack_cmd $side]])}]
    dict set ::margins $side $margin
    dict set ::closed $side [end_slacks $side $margin]
    lappend lines [list $side $margin [dict size [dict get $::closed $side]]]
  }
  return $lines
}

# Slew rule
# A swap to a higher Vt weakens a driver and slows the edges on its net. Without a rule, recovery
# moved the flops that drive two long nets to RVT and took their slew at SS 6 to 13 ps over the
# 320 ps limit, which failed the sign-off's max slew check (run views-1.1). Every pin keeps its
# slew at or under the rule's limit, or at or under its slew before recovery where that was higher.
# The rule's limit stands on the design as an SDC limit, so the report lists every pin over it, or
# over its own Liberty limit where that is lower.
proc slew_over {} {
  sta::with_output_to_variable text {
    report_check_types -max_slew -violators
  }
  set over {}
  set flagged 0
  foreach line [split $text "\n"] {
    if {[string first VIOLATED $line] < 0} {
      continue
    }
    incr flagged
    if {![regexp {^\s*(\S+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+\(VIOLATED\)\s*$} $line -> pin limit slew slack]} {
      error "slew_over: unparsed line of the slew report: $line"
    }
    if {![dict exists $over $pin] || $slew > [dict get $over $pin]} {
      dict set over $pin $slew
    }
  }
  if {$flagged != [dict size $over]} {
    error "slew_over: $flagged violations in the slew report, [dict size $over] pins read"
  }
  return $over
}

# Pins over the rule and the worst of their slews
proc slew_summary {over} {
  set worst 0.0
  dict for {pin slew} $over {
    set worst [expr {max($worst, $slew)}]
  }
  return [list [dict size $over] $worst]
}

proc init_slew_rule {limit} {
  set ::slew_rule_limit $limit
  set_max_transition $limit [current_design]
  set ::closed_slew [slew_over]
  return [list [list $limit {*}[slew_summary $::closed_slew]]]
}

proc slew_figures {} {
  return [list [slew_summary [slew_over]]]
}

# Cells that set the slew at a pin: every cell on its net, and every cell on the nets into the net's
# drivers
proc slew_cells {name} {
  set pin [get_pins -quiet $name]
  if {[llength $pin] != 1 || [$pin net] eq "NULL"} {
    return ""
  }
  set dbnet [sta::sta_to_db_net [$pin net]]
  set cells {}
  foreach iterm [$dbnet getITerms] {
    set inst [$iterm getInst]
    dict set cells [$inst getName] 1
    if {[$iterm getIoType] eq "OUTPUT"} {
      foreach input [$inst getITerms] {
        set upstream [$input getNet]
        if {[$input getIoType] eq "INPUT" && $upstream ne "NULL" && [$upstream getSigType] eq "SIGNAL"} {
          foreach other [$upstream getITerms] {
            dict set cells [[$other getInst] getName] 1
          }
        }
      }
    }
  }
  return $cells
}

proc violations {} {
  set ::failing {}
  set lines {}
  if {[info exists ::slew_rule_limit]} {
    dict for {pin slew} [slew_over] {
      set bound $::slew_rule_limit
      if {[dict exists $::closed_slew $pin]} {
        set bound [expr {max($bound, [dict get $::closed_slew $pin] + 0.5)}]
      }
      if {$slew > $bound} {
        dict set ::failing slew $pin $bound
        lappend lines [list slew $pin $slew $bound]
      }
    }
  }
  foreach side {max min} {
    set closed [dict get $::closed $side]
    set margin [dict get $::margins $side]
    dict for {pin slack} [end_slacks $side $margin] {
      set limit $margin
      if {[dict exists $closed $pin]} {
        set limit [expr {min($limit, [dict get $closed $pin])}]
      }
      if {$slack < $limit} {
        dict set ::failing $side $pin $limit
        lappend lines [list $side $pin $slack $limit]
      }
    }
  }
  return $lines
}

# Cells a failing path may blame
# A setup path blames its own cells, and every cell on the nets of its clock paths, since a flop's
# clock pin loads its leaf. A hold path also blames every cell on its data nets, since a lighter pin
# speeds up the driver, and so does a setup path that its own cells leave unexplained. A path from or to a port also blames the cells on the clock nets of the
# register that the port budgets count from.
proc path_cells {path nets} {
  set cells {}
  foreach pin [$path pins] {
    set dbinst [sta::sta_to_db_inst [$pin instance]]
    if {$dbinst ne "NULL"} {
      dict set cells [$dbinst getName] 1
    }
    set net [$pin net]
    if {$net ne "NULL" && ($nets eq "all" || ($nets eq "clock" && [sta::is_clock $pin]))} {
      foreach iterm [[sta::sta_to_db_net $net] getITerms] {
        dict set cells [[$iterm getInst] getName] 1
      }
    }
  }
  return $cells
}

proc net_cells {cells net} {
  foreach iterm [[sta::sta_to_db_net $net] getITerms] {
    dict set cells [[$iterm getInst] getName] 1
  }
  return $cells
}

proc reference_cells {} {
  if {![info exists ::reference_cells]} {
    set ::reference_cells {}
    foreach {key pin} [array get ::clock_arrival::chosen] {
      set ::reference_cells [net_cells $::reference_cells [$pin net]]
      foreach cell [get_fanin -to $pin -flat -only_cells] {
        foreach driver [connected_pins $cell 1] {
          set ::reference_cells [net_cells $::reference_cells [$driver net]]
        }
      }
    }
  }
  return $::reference_cells
}

proc end_cells {end side} {
  set cells [path_cells [$end path] [expr {$side eq "min" ? "all" : "clock"}]]
  if {[$end target_clk_path] ne "NULL"} {
    set cells [dict merge $cells [path_cells [$end target_clk_path] all]]
  }
  set start [get_property $end startpoint]
  if {[[$end pin] is_top_level_port] || [$start is_top_level_port]} {
    set cells [dict merge $cells [reference_cells]]
  }
  return $cells
}

proc endpoint_objects {names} {
  set objects {}
  foreach name $names {
    set object [get_pins -quiet $name]
    if {$object eq ""} {
      set object [get_ports -quiet $name]
    }
    lappend objects {*}$object
  }
  return $objects
}

# The round's cells that the failing endpoints of the last violations call blame. An endpoint that
# no path and no fanin cell explains blames the whole round.
proc blame {} {
  set blamed {}
  dict for {side limits} $::failing {
    set explained {}
    if {$side eq "slew"} {
      foreach pin [dict keys $limits] {
        set cells [slew_cells $pin]
        if {$cells eq ""} {
          puts "blame: slew at $pin, not a connected pin, the whole round is blamed"
          return [dict keys $::moved]
        }
        set found 0
        foreach name [dict keys $cells] {
          if {[dict exists $::moved $name]} {
            dict set blamed $name 1
            incr found
          }
        }
        if {!$found} {
          puts "blame: slew at $pin with no cell of the round on its net or the nets into its driver, the whole round is blamed"
          return [dict keys $::moved]
        }
      }
      continue
    }
    set pins [endpoint_objects [dict keys $limits]]
    foreach end [find_timing_paths -path_delay $side -to $pins -unique_paths_to_endpoint \
                   -group_path_count [expr {20 * [llength $pins]}] -endpoint_path_count 5 \
                   -slack_max [tcl::mathfunc::max {*}[dict values $limits]]] {
      set pin [get_full_name [$end pin]]
      if {[sta::time_sta_ui [$end slack]] >= [dict get $limits $pin]} {
        continue
      }
      set found 0
      foreach name [dict keys [end_cells $end $side]] {
        if {[dict exists $::moved $name]} {
          dict set blamed $name 1
          incr found
        }
      }

      # A setup path that none of its own cells explains blames the loads on its nets.
      if {!$found} {
        foreach name [dict keys [path_cells [$end path] all]] {
          if {[dict exists $::moved $name]} {
            dict set blamed $name 1
            incr found
          }
        }
      }
      if {$found} {
        dict set explained $pin 1
      }
    }
    foreach pin [dict keys $limits] {
      if {[dict exists $explained $pin]} {
        continue
      }
      set endpoint [endpoint_objects [list $pin]]
      if {$endpoint eq ""} {
        puts "blame: $side endpoint $pin not found, the whole round is blamed"
        return [dict keys $::moved]
      }
      foreach cell [get_fanin -to $endpoint -flat -only_cells] {
        set name [get_full_name $cell]
        if {[dict exists $::moved $name]} {
          dict set blamed $name 1
          dict set explained $pin 1
        }
      }
      if {[dict exists $explained $pin]} {
        continue
      }

      # Last, the round's cells in the modules of the endpoint's worst path
      set modules {}
      foreach end [find_timing_paths -path_delay $side -to $endpoint] {
        foreach name [dict keys [end_cells $end $side]] {
          dict set modules [lindex [split $name /] 0] 1
        }
      }
      foreach name [dict keys $::moved] {
        if {[string first / $name] > 0 && [dict exists $modules [lindex [split $name /] 0]]} {
          dict set blamed $name 1
          dict set explained $pin 1
        }
      }
      puts "blame: no cell of the round on a path or in the fanin of $side endpoint $pin,\
        [expr {[dict exists $explained $pin] ? {its modules' cells of the round are blamed} : {the whole round is blamed}}]"
      puts "blame: modules [dict keys $modules], round [dict size $::moved] cells, blamed so far [dict size $blamed]"
      report_checks -path_delay $side -to $endpoint -format full_clock_expanded -fields {cap slew input_pin}
      if {![dict exists $explained $pin]} {
        return [dict keys $::moved]
      }
    }
  }
  return [dict keys $blamed]
}

# Worst setup paths: slack, endpoint and the path's cells
proc worst_paths {count} {
  set lines {}
  foreach end [lrange [find_timing_paths -path_delay max -group_path_count $count -endpoint_path_count 1 -sort_by_slack] 0 [expr {$count - 1}]] {
    lappend lines [list [sta::time_sta_ui [$end slack]] [get_full_name [$end pin]] [dict keys [path_cells [$end path] none]]]
  }
  return $lines
}
