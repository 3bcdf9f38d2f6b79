# Per-instance master and TT leakage of a database or DEF, for vt_report.py

set design $::env(VT_DESIGN)
set dump $::env(VT_DUMP)

# TT libraries
# Liberty goes first, so that the database links to it as it is read.
source $::env(FLOW_HOME)/platforms/asap7/liberty_suppressions.tcl
foreach liberty $::env(VT_LIBERTY) {
  read_liberty $liberty
}

# Design
if {[file extension $design] eq ".odb"} {
  read_db $design
} else {
  foreach lef $::env(VT_LEFS) {
    read_lef $lef
  }
  read_def $design
}

# Leakage of each instance
# Every pin is held at a 50% duty with no toggling, so a cell's leakage does not hang on the netlist's
# logic. This also spares the activity propagation, which takes longer than all the rest. Taps, fill
# and decap have no Liberty view, and instance_power is asked only for cells that have one.
set_power_activity -global -density 0 -duty 0.5
set scene [sta::cmd_scene]
set channel [open $dump w]
set count 0
foreach inst [sta::network_leaf_instances] {
  set db_inst [sta::sta_to_db_inst $inst]
  set master [$db_inst getMaster]
  set cell [$inst liberty_cell]
  if {$cell eq "NULL"} {
    set liberty -
    set leakage -
  } else {
    set liberty [$cell name]
    set leakage [format %.6e [lindex [sta::instance_power $inst $scene] 2]]
  }
  puts $channel [join [list [$db_inst getName] [$master getName] [$master getType] $liberty $leakage] "\t"]
  incr count
}
puts $channel "end\t$count"
close $channel
