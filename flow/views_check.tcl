# Reference timing of a few ports at one corner, for the check of the Liberty views
# The block is timed flat from the logical netlist view and the SPEF, under the conditions that
# write_timing_model sets for itself: no port delays, derates or clock uncertainty. The view itself is
# read elsewhere, since another library read here took the parasitics off the nets of the output
# ports. Each answer line starts with ARC.

source flow/views_common.tcl
set corner $::env(VIEWS_CORNER)
read_view_lefs
read_view_liberty $corner
read_verilog $::env(VIEWS_NETLIST)
link_design skiathos_ssa
read_view_parasitics $corner $::env(VIEWS_SPEF)
set_cmd_units -time ps -capacitance fF

# Constraints of the view, less what the model sets aside
# Read before the tree, the port budgets carry no reference pin and can be removed.
set ::clock_tree_built 0
read_view_constraints $::env(VIEWS_MODEL_SDC)
set_propagated_clock [all_clocks]
unset_input_delay [all_inputs]
unset_output_delay [all_outputs]
unset_timing_derate
foreach clock [all_clocks] {
  set_clock_uncertainty 0 $clock
}

proc clock_of {port} {
  set clock [get_clocks $port]
  if {[get_full_name [get_property $clock sources]] ne $port} {
    error "clock $port is not defined on its port"
  }
  return $clock
}

# Each output gets its load before the first timing. Once timed, a changed load took the net's
# parasitics out of the driver's delay, or left the old load in it (OpenSTA 3.1).
foreach {port related load} $::env(VIEWS_OUTPUTS) {
  set_output_delay 0 -clock [clock_of $related] [get_ports $port]
  set_load $load [get_ports $port]
}
foreach {port related} $::env(VIEWS_INPUTS) {
  set_input_delay 0 -clock [clock_of $related] [get_ports $port]
}
report_parasitic_annotation

# Inputs: setup and hold against the capture clock, from an arrival at its edge
foreach {port related} $::env(VIEWS_INPUTS) {
  set clock [clock_of $related]
  set period [get_property $clock period]
  foreach edge {rise fall} {
    foreach {kind side} {setup max hold min} {
      set ends [find_timing_paths -${edge}_from [get_ports $port] -to $clock -path_delay $side]
      if {[llength $ends] != 1} {
        error "$port $edge: no $kind path to $related"
      }
      set end [lindex $ends 0]
      set slack [get_property $end slack]
      set value [expr {$side eq "max" ? $period - $slack : -$slack}]
      puts [format "ARC %s %s %s %s %.3f - %s" $kind $port $related $edge $value \
        [get_full_name [get_property $end endpoint]]]
    }
  }
}

# Outputs: clock to output, from the clock's rising edge at the port
foreach {port related load} $::env(VIEWS_OUTPUTS) {
  set clock [clock_of $related]
  foreach edge {rise fall} {
    set ends [find_timing_paths -from $clock -${edge}_to [get_ports $port] -path_delay max]
    if {[llength $ends] != 1} {
      error "$port $edge: no path from $related"
    }
    set end [lindex $ends 0]
    set value [expr {[get_property $clock period] - [get_property $end slack]}]
    puts [format "ARC clock_to_output %s %s %s %.3f %s %s" $port $related $edge $value $load \
      [get_full_name [get_property $end startpoint]]]
  }
}
