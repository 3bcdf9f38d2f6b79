# Detailed routing on the global routes, with the counts that sign-off judges later

source flow/common.tcl
set ::clock_tree_built 1
load_stage 5_1_global_route.odb

# Clock trunk rule
# M2 to M7 take rectangles only, and a double-width trunk breaks that rule wherever it meets a via or
# turns. The first route kept 921 such markers on clock nets after five passes, so the trunks keep
# double spacing at the default width.
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set spacings {}
foreach layer {M4 M5 M6 M7} {
  lappend spacings $layer [expr {2 * [ord::dbu_to_microns [[$tech findLayer $layer] getSpacing]]}]
}
create_ndr -name clock_trunk_spacing -spacing $spacings
set spacing_rule [$block findNonDefaultRule clock_trunk_spacing]
foreach net [$block getNets] {
  set rule [$net getNonDefaultRule]
  if {$rule ne "NULL" && [$rule getName] eq "clock_trunk"} {
    $net setNonDefaultRule $spacing_rule
  }
}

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
