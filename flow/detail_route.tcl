# Detailed routing on the global routes, with the counts that sign-off judges later

source flow/common.tcl
set ::clock_tree_built 1
load_stage 5_1_global_route.odb

set block [ord::get_db_block]

# Routing
detailed_route -output_drc $flow_out/reports/5_2_route_drc.rpt -drc_report_iter_step 5 -verbose 1
check_antennas -report_file $flow_out/reports/5_2_antennas.rpt

# The database is written ahead of the counts, so that an hour of routing is never lost to a report.
write_db $flow_out/5_2_detail_route.odb

# Counts
set violations [llength [regexp -all -inline {violation type:} [exec cat $flow_out/reports/5_2_route_drc.rpt]]]
set unrouted 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getWire] ne "NULL"} {
    continue
  }
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    incr unrouted
  }
}

# A dirty route still goes on to fill and sign-off, which judge it, and the counts stand in the
# stage report.
if {$violations > 0 || $unrouted > 0} {
  puts "warning: $violations router violations and $unrouted unrouted nets"
}

# Timing waits for the extraction after fill, which drops the router's patches.
set channel [open $flow_out/reports/5_2_detail_route.txt w]
puts $channel "stage 5_2_detail_route"
puts $channel "elapsed_s [expr {[clock seconds] - $stage_start}]"
puts $channel "router_violations $violations"
puts $channel "unrouted_nets $unrouted"
close $channel
