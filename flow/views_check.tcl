# Reference timing of every port at one corner, for the check of the Liberty views
# The block is timed flat from the logical netlist view and the SPEF, under the conditions that
# write_timing_model sets for itself: no port delays, derates or clock uncertainty. The view itself is
# read elsewhere, since another library read here took the parasitics off the nets of the output
# ports. The answer lines start with CLOCK, PORT or ARC.

source flow/views_common.tcl
set corner $::env(VIEWS_CORNER)
read_view_lefs
read_view_liberty $corner
read_verilog $::env(VIEWS_NETLIST)
link_design skiathos_ssa
read_view_parasitics $corner $::env(VIEWS_SPEF)
set_cmd_units -time ps -capacitance fF

# Constraints of the view, less what the model sets aside
# Read before the tree, the port budgets carry no reference pin and can be removed. Without -clock,
# unset_input_delay and unset_output_delay leave the clocked budgets in place, so each clock is
# named.
set ::clock_tree_built 0
read_view_constraints $::env(VIEWS_MODEL_SDC)
set_propagated_clock [all_clocks]
foreach clock [all_clocks] {
  foreach edge {{} -clock_fall} {
    unset_input_delay -clock $clock {*}$edge [all_inputs]
    unset_output_delay -clock $clock {*}$edge [all_outputs]
  }
}
unset_input_delay [all_inputs]
unset_output_delay [all_outputs]
unset_timing_derate
foreach clock [all_clocks] {
  set_clock_uncertainty 0 $clock
}

# Clocks
set clock_on {}
foreach clock [all_clocks] {
  set sources [get_property $clock sources]
  set source [get_full_name [lindex $sources 0]]
  if {[llength $sources] != 1 || [get_ports -quiet $source] eq ""} {
    error "clock [get_name $clock] is not defined on one port"
  }
  dict set clock_on $source $clock
  puts [format "CLOCK %s %s %.3f" [get_name $clock] $source [get_property $clock period]]
}
set clock_ports [dict keys $clock_on]

# A port with no arc in the view is timed against every clock.
proc clocks_of {related} {
  global clock_on
  if {$related eq "-"} {
    return [all_clocks]
  }
  set clocks {}
  foreach name [split $related ,] {
    if {![dict exists $clock_on $name]} {
      error "no clock is defined on port $name"
    }
    lappend clocks [dict get $clock_on $name]
  }
  return $clocks
}

# Ports of the netlist not asked for, and asked for but not in the netlist
set inputs {}
set outputs {}
foreach {name related} $::env(VIEWS_INPUTS) {
  if {[get_ports -quiet $name] eq ""} {
    puts "PORT $name absent"
  } else {
    dict set inputs $name $related
  }
}
foreach {name related load} $::env(VIEWS_OUTPUTS) {
  if {[get_ports -quiet $name] eq ""} {
    puts "PORT $name absent"
  } else {
    dict set outputs $name [list $related $load]
  }
}
foreach port [get_ports *] {
  set name [get_full_name $port]
  if {$name ni $clock_ports && ![dict exists $inputs $name] && ![dict exists $outputs $name]} {
    puts "PORT $name [get_property $port direction] unasked"
  }
}

# Port budgets and loads
# Each output gets its load before the first timing. Once timed, a changed load took the net's
# parasitics out of the driver's delay, or left the old load in it (OpenSTA 3.1).
dict for {name asked} $outputs {
  lassign $asked related load
  set add {}
  foreach clock [clocks_of $related] {
    set_output_delay 0 -clock $clock {*}$add [get_ports $name]
    set add -add_delay
  }
  set_load $load [get_ports $name]
}
dict for {name related} $inputs {
  set add {}
  foreach clock [clocks_of $related] {
    set_input_delay 0 -clock $clock {*}$add [get_ports $name]
    set add -add_delay
  }
}
report_parasitic_annotation

proc ps {seconds} {
  return [expr {$seconds * 1e12}]
}

proc edge_name {symbol} {
  return [dict get {^ rise v fall} $symbol]
}

# Inputs: setup and hold margins, as write_timing_model takes them
# Each margin is the largest over the port's endpoints for one clock edge, from the data delay, the
# clock latency at the endpoint and the check's own margin. Path delay ends with no clock (a pin
# behind a constant) give no arc, as in the model. Each search is held to the endpoints in the port's
# fanout, which takes it from some 300 ms to 60 ms.
dict for {name related} $inputs {
  set port [get_ports $name]
  set ends [get_fanout -from $port -endpoints_only -trace_arcs timing]
  set connected [get_fanout -from $port -endpoints_only -trace_arcs all]
  puts [format "PORT %s input %s %d %d" $name [sta::pin_sim_logic_value [sta::get_port_pin $port]] \
    [llength $ends] [llength $connected]]
  if {$ends eq ""} {
    continue
  }
  foreach edge {rise fall} {
    set worst [dict create]
    foreach end [find_timing_paths -${edge}_from $port -to $ends -path_delay min_max \
                   -group_path_count [llength $ends] -endpoint_path_count 1] {
      if {[$end target_clk_edge] eq "NULL"} {
        continue
      }
      set path [$end path]
      set delay [ps [expr {[$path arrival] - [[$path start_path] arrival]}]]
      set latency [ps [$end target_clk_delay]]
      set check [ps [$end margin]]
      if {[$end min_max] eq "max"} {
        set kind setup
        set value [expr {$delay - $latency + $check}]
      } else {
        set kind hold
        set value [expr {$latency - $delay + $check}]
      }
      set clock_edge [edge_name [[$end target_clk_edge] transition]]
      set key [list $kind [get_name [$end target_clk]] $clock_edge]
      if {![dict exists $worst $key] || $value > [lindex [dict get $worst $key] 0]} {
        set role [string map {" " _} [$end check_role]]
        dict set worst $key [list $value $role [get_full_name [get_property $end endpoint]]]
      }
    }
    dict for {key found} $worst {
      lassign $key kind clock clock_edge
      lassign $found value role pin
      puts [format "ARC %s %s %s %s %s %.3f - %s %s" $kind $name $clock $clock_edge $edge $value $role $pin]
    }
  }
}

# Outputs: clock to output, from each edge of every clock
# A path from a clock the view does not name is found as well and fails the check.
dict for {name asked} $outputs {
  lassign $asked related load
  set port [get_ports $name]
  set starts [get_fanin -to $port -startpoints_only -trace_arcs timing]
  set connected [get_fanin -to $port -startpoints_only -trace_arcs all]
  puts [format "PORT %s output %s %d %d" $name [sta::pin_sim_logic_value [sta::get_port_pin $port]] \
    [llength $starts] [llength $connected]]
  foreach clock [all_clocks] {
    lassign [$clock waveform] rise_time fall_time
    foreach clock_edge {rise fall} {
      set edge_time [ps [expr {$clock_edge eq "rise" ? $rise_time : $fall_time}]]
      foreach edge {rise fall} {
        set ends [find_timing_paths -${clock_edge}_from $clock -${edge}_to $port -path_delay max \
                    -group_path_count 1 -endpoint_path_count 1]
        if {$ends ne ""} {
          set end [lindex $ends 0]
          set value [expr {[ps [[$end path] arrival]] - $edge_time}]
          puts [format "ARC clock_to_output %s %s %s %s %.3f %s output %s" $name [get_name $clock] $clock_edge \
            $edge $value $load [get_full_name [get_property $end startpoint]]]
        }
      }
    }
  }
}
