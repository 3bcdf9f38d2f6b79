# Global routing, then electrical and timing repair on the routed estimates

source flow/common.tcl
source flow/clock_report.tcl
source flow/scan_order.tcl
set ::clock_tree_built 1
load_stage 4_1_cts.odb

set block [ord::get_db_block]
set congestion $flow_out/reports/5_1_congestion.rpt

# Layer capacity
# M2 and M3 carry the cells' pin access, and crowding them slows detailed routing most, so global
# routing leaves them more room than the placer's flat 0.25. The upper layers take the rest.
set_global_routing_layer_adjustment M2 0.50
set_global_routing_layer_adjustment M3 0.40
set_global_routing_layer_adjustment M4-M7 0.15

# Routing
pin_access
global_route -congestion_report_file $congestion -verbose
estimate_parasitics -global_routing
report_stage 5_1_grt_before_repair

# Repair
# Each repair moves cells, and only the nets that detailed placement touched are routed again.
repair_design
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $congestion

estimate_parasitics -global_routing
repair_timing -setup -verbose

# Hold margins by capturing register
# Extracted parasitics give less hold slack at FF than this stage's estimate, since the data paths
# lose more wire delay than the clock. On release 1.0.1 the loss near the margin reached 11.6 ps in
# the lanes, 10.6 ps at the register files, 9.5 ps in eviction, 8.3 ps in the banks and the register
# slave, 12.6 ps on a scan step between units, and 4.8 ps elsewhere (runs/closure_hold_margin.rst).
# The repair takes one margin, so a group's extra margin is added to its clock pins' hold uncertainty
# for the repair alone.
set hold_margin 7.0
set hold_uncertainty 8.0
set raised_pins {}
proc raise_hold_margin {clock_pins margin} {
  global hold_margin hold_uncertainty raised_pins
  set_clock_uncertainty -hold [expr {$hold_uncertainty + $margin - $hold_margin}] $clock_pins
  lappend raised_pins {*}$clock_pins
}
raise_hold_margin [get_pins -filter is_register_clock g_lane*/*] 14.0
raise_hold_margin [get_pins -filter is_register_clock u_evict/*/*] 12.0
raise_hold_margin [get_pins -filter is_register_clock g_bank*/*] 11.0
raise_hold_margin [get_pins -filter is_register_clock u_regs/*/*] 11.0
set sram_clock_pins [get_pins -of_objects [get_cells -filter "ref_name == $sram_master" *] -filter is_register_clock]
raise_hold_margin $sram_clock_pins 13.0

# A scan step from one unit into another crosses distant leaves.
set unit_steps {}
dict for {index chain} [read_chains $flow_out/reports/4_1_scan_chains.txt] {
  set previous ""
  foreach inst [dict get $chain insts] {
    set unit [lindex [split [string map {\\ {}} [$inst getName]] /] 0]
    if {$previous ne "" && $unit ne $previous} {
      lappend unit_steps [get_pins "[string map {\\ {}} [$inst getName]]/CLK"]
    }
    set previous $unit
  }
}
raise_hold_margin $unit_steps 15.0
puts "scan steps between units: [llength $unit_steps]"

set cells_before_hold [llength [$block getInsts]]
# The platform bars the HB delay cells with the other fractional-drive cells. Each gives a hold path
# about twice a BUFx2's delay, so hold repair alone may take them.
unset_dont_use [get_lib_cells HB*]
repair_timing -hold -hold_margin $hold_margin -verbose
set_dont_use [get_lib_cells HB*]
set hold_buffers [expr {[llength [$block getInsts]] - $cells_before_hold}]
unset_clock_uncertainty -hold $raised_pins
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $congestion
check_placement -verbose

# Antennas
# The kit's technology has no antenna rules, so this finds nothing today and guards a later kit.
repair_antennas
global_connect

estimate_parasitics -global_routing
report_stage 5_1_global_route
set channel [open $flow_out/reports/5_1_global_route.txt a]
puts $channel "hold_buffers $hold_buffers"
set kinds [hold_buffer_kinds]
puts $channel [format "hold_buffers_by_kind scan_si %d sram %d functional %d mixed %d" \
  [dict get $kinds scan_si] [dict get $kinds sram] [dict get $kinds functional] [dict get $kinds mixed]]
close $channel
write_db $flow_out/5_1_global_route.odb
