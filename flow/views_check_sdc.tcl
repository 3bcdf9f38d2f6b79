# An SDC view read on its own, with none of the project's Tcl, in a strict session
# Each clock is answered on a line that starts with CLOCK.

source flow/views_common.tcl
read_view_lefs
read_view_liberty slow
read_verilog $::env(VIEWS_NETLIST)
link_design skiathos_ssa
set_cmd_units -time ps

read_view_constraints $::env(VIEWS_SDC)
foreach clock [all_clocks] {
  puts [format "CLOCK %s %.3f %d" [get_name $clock] [get_property $clock period] [get_property $clock is_propagated]]
}
