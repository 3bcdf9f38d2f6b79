# Register file clock gates on the recovered, routed release 1.1 database: insert, place, route

source flow/common.tcl
set ::clock_tree_built 1
load_stage 5_3_vt_recover.odb
set eco_out $::env(ECO_OUT)
set flow_out $eco_out
file mkdir $eco_out/reports

set block [ord::get_db_block]
set gate_master [[ord::get_db] findMaster ICGx8DC_ASAP7_75t_L]

set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}

# Incremental global routing
# The global router follows every change from here on, with the layer capacities of the global
# route stage.
set_global_routing_layer_adjustment M2 0.50
set_global_routing_layer_adjustment M3 0.40
set_global_routing_layer_adjustment M4-M7 0.15
global_route -start_incremental

# Gates
# The gates are the wrapper's two ssa_clock_gate instances. They stand at the top of the netlist's
# hierarchy, named after their bank as the tree stage named the branch buffers, since OpenSTA and the
# SPEF reader look for a name with a slash in the module of that path. In release 1.1 each file hangs
# on a BUFx12 of its own beside its clock pins, whose input taps the ungated tree. The buffer and its
# tap stay, so no net of the tree changes, and the buffer now drives the two gates. ICGx1, as the
# wrapper names it, would drive the 25 fF pin with 385 ps of slew at SS, so the gates are ICGx8DC,
# and the buffer, with two gate inputs in place of two pins, gives back part of their delay.
set gates {}
set changed_nets {}
set report_lines {}
foreach macro $macros {
  set name [$macro getName]
  regexp {g_bank\\?\[(\d+)\\?\]} $name -> bank
  set bank_logic [string range $name 0 end-[string length /u_sram/u_macro]]
  set branch_net [[$macro findITerm rclk] getNet]
  set branch_buffer [[$branch_net getFirstOutput] getInst]
  set tap [[$branch_buffer findITerm A] getNet]
  set scan_net [[[$block findInst $bank_logic/u_x2_gate/u_icg] findITerm SE] getNet]
  lassign [$branch_buffer getLocation] buffer_x buffer_y
  lappend report_lines [format "branch %-36s tap %-24s buffer %s" $name [$tap getName] [$branch_buffer getName]]
  lappend changed_nets $branch_net [[$macro findITerm ren_in] getNet] [[$macro findITerm wen_in] getNet] $scan_net

  # One gate a row above the buffer and one a row below, legalized next
  set step 0
  foreach {port side enable_pin} {rclk read ren_in wclk write wen_in} {
    set gate [odb::dbInst_create $block $gate_master clkgate_sram_${bank}_$side]
    set gated_net [odb::dbNet_create $block clknet_sram_${bank}_$side]
    $gated_net setSigType CLOCK
    set clock_pin [$macro findITerm $port]
    $clock_pin disconnect
    $clock_pin connect $gated_net
    [$gate findITerm GCLK] connect $gated_net
    [$gate findITerm CLK] connect $branch_net
    [$gate findITerm ENA] connect [[$macro findITerm $enable_pin] getNet]
    [$gate findITerm SE] connect $scan_net
    set row [ord::microns_to_dbu 0.27]
    $gate setLocation $buffer_x [expr {$buffer_y + ($step == 0 ? $row : -$row)}]
    $gate setPlacementStatus PLACED
    lappend gates $gate
    lappend changed_nets $gated_net
    incr step
  }
}
global_connect

# Legalization with every other cell in place
set held {}
foreach inst [$block getInsts] {
  if {[lsearch -exact $gates $inst] < 0 && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}
detailed_placement
foreach inst $held {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
foreach gate $gates {
  lassign [$gate getLocation] x y
  lappend report_lines [format "gate %-48s at %.3f %.3f" [$gate getName] [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
}

set changed_nets [lsort -unique $changed_nets]
puts [join $report_lines \n]

# Routing
# Only the nets whose pins changed lose their wires. The rest keep theirs.
foreach net $changed_nets {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental -congestion_report_file $eco_out/reports/7_1_congestion.rpt
detailed_route -output_drc $eco_out/reports/7_1_route_drc.rpt -drc_report_iter_step 5 -verbose 1
check_antennas -report_file $eco_out/reports/7_1_antennas.rpt
write_db $eco_out/7_1_gate_insert.odb

# Counts
set violations [llength [regexp -all -inline {violation type:} [exec cat $eco_out/reports/7_1_route_drc.rpt]]]
set unrouted 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getWire] ne "NULL"} {
    continue
  }
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    incr unrouted
  }
}
set channel [open $eco_out/reports/7_1_gate_insert.txt w]
puts $channel "stage 7_1_gate_insert"
puts $channel "elapsed_s [expr {[clock seconds] - $stage_start}]"
puts $channel "gates_added [llength $gates]"
puts $channel "nets_rerouted [llength $changed_nets]"
puts $channel "router_violations $violations"
puts $channel "unrouted_nets $unrouted"
puts $channel [join $report_lines \n]
close $channel
puts [exec cat $eco_out/reports/7_1_gate_insert.txt]
