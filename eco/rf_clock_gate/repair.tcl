# Repair of what the gates broke, from the timing sessions of the inserted and routed database

source flow/common.tcl
set ::clock_tree_built 1
set eco_out $::env(ECO_OUT)
set flow_out $eco_out
load_stage 7_1_gate_insert.odb
set block [ord::get_db_block]

# Failing endpoints of every mode and corner
# Release 1.1 signed off with every hold slack positive and func setup at SS above 20 ps, so each
# endpoint that the sessions list now is the change's doing. A file input whose hold slack stays
# positive but under the lead rule's 5.5 ps is mended too, with 3 ps to spare: in run eco-4 the
# routing after the repair took an input that it had left above 5.5 ps down to 5.1 ps.
set file_hold_floor [expr {5.0 * 1.105 + 3.0}]
set hold_pins {}
set setup_pins {}
foreach session {func_SS func_FF scan_shift_SS scan_shift_FF} {
  set channel [open $eco_out/reports/7_1_timing.$session.txt]
  foreach line [split [read $channel] \n] {
    if {[lindex $line 0] ni {failing near}} {
      continue
    }
    lassign $line kind side pin slack
    if {$kind eq "near" && $slack >= $file_hold_floor} {
      continue
    }
    if {$side eq "min"} {
      if {[dict exists $hold_pins $pin]} {
        set slack [expr {min($slack, [dict get $hold_pins $pin])}]
      }
      dict set hold_pins $pin $slack
    } else {
      lappend setup_pins "$session $pin $slack"
    }
  }
  close $channel
}
if {[llength $setup_pins]} {
  error "repair: setup fails at [llength $setup_pins] endpoints, among them [lrange $setup_pins 0 3]"
}

# Hold
# Each failing pin gets a delay cell of its own beside it, sized to the miss: into a file pin HB1
# gives about 18 ps at FF and HB2 about 26. The cells are named as hold repair names its buffers, so
# that the reports count them as hold buffers, from 100000 on to keep clear of repair's numbers.
# The tool puts each cell in its load's module and adds a number to the name, so the new cells are
# found as the instances that were not there before.
set before {}
foreach inst [$block getInsts] {
  dict set before $inst 1
}
unset_dont_use [get_lib_cells HB*]
set index 100000
dict for {pin slack} $hold_pins {
  set master [expr {$slack > -10.0 ? "HB1xp67_ASAP7_75t_R" : "HB2xp67_ASAP7_75t_R"}]
  lassign [[sta::sta_to_db_pin [get_pins $pin]] getAvgXY] found x y
  insert_buffer -buffer_cell $master -load_pins [get_pins $pin] -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
    -buffer_name hold$index -net_name hold_net$index
  incr index
}
set added {}
foreach inst [$block getInsts] {
  if {![dict exists $before $inst]} {
    lappend added $inst
  }
}

set channel [open $eco_out/reports/7_2_repair.txt w]
puts $channel "stage 7_2_repair"
puts $channel "hold_pins_to_mend [dict size $hold_pins]"
puts $channel "setup_pins_failing [llength $setup_pins]"
puts $channel "hold_cells_added [llength $added]"
dict for {pin slack} $hold_pins {
  puts $channel "hold $pin $slack"
}

# Placement and routing of the new cells, with every other cell in place
if {[llength $added]} {
  set_global_routing_layer_adjustment M2 0.50
  set_global_routing_layer_adjustment M3 0.40
  set_global_routing_layer_adjustment M4-M7 0.15
  global_route -start_incremental
  set held {}
  foreach inst [$block getInsts] {
    if {[lsearch -exact $added $inst] < 0 && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend held $inst
    }
  }
  detailed_placement
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
  foreach inst $added {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
  }
  global_route -end_incremental -congestion_report_file $eco_out/reports/7_2_congestion.rpt
  detailed_route -output_drc $eco_out/reports/7_2_route_drc.rpt -drc_report_iter_step 5 -verbose 1
  set violations [llength [regexp -all -inline {violation type:} [exec cat $eco_out/reports/7_2_route_drc.rpt]]]
  puts $channel "router_violations $violations"
}
close $channel
write_db $eco_out/7_2_repair.odb
puts [exec cat $eco_out/reports/7_2_repair.txt]
