# Global routing, then electrical and timing repair on the routed estimates

source flow/common.tcl
source flow/clock_report.tcl
set ::clock_tree_built 1
load_stage 4_1_cts.odb

set block [ord::get_db_block]
# Hold margin for the step from routed estimates to extracted parasitics
# Route-3 repaired with 10 ps here and kept only 0.2 ps at FF on a shot input register after extraction.
set hold_margin 15.0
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
set cells_before_hold [llength [$block getInsts]]
repair_timing -hold -hold_margin $hold_margin -verbose
set hold_buffers [expr {[llength [$block getInsts]] - $cells_before_hold}]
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
