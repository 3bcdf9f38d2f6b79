# Fill of the ECO database, its final database and DEF, then timing and drop on extracted parasitics

source flow/common.tcl
source flow/clock_report.tcl
set ::clock_tree_built 1
set flow_out $::env(ECO_OUT)
load_stage 7_2_repair.odb

# Fill
# Every gap in the rows gets a filler, down to one site, and the taps stay where they are.
set fillers {}
foreach tag $vt_tags {
  lappend fillers FILLER_ASAP7_75t_$tag FILLERxp5_ASAP7_75t_$tag
}
filler_placement $fillers
check_placement -verbose
global_connect

# The extraction below drops the router's patches, so the database and DEF are written first.
write_db $flow_out/7_3_fill.odb
write_def $flow_out/7_3_fill.def

# Netlist for simulation, without taps and fill, which have no model
set physical_cells {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
      lappend physical_cells [$master getName]
    }
  }
}
write_verilog -remove_cells $physical_cells $flow_out/7_3_fill.v

# Timing on extracted parasitics
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $flow_out/7_3_fill.spef
foreach corner {slow fast} {
  read_spef -corner $corner $flow_out/7_3_fill.spef
}
report_stage 7_3_fill
clock_report 7_3_fill

# Drop at the slow corner, fed over the whole M9 mesh
# The platform gives M8 and M9 no resistance, which stops the drop analysis, so they take the
# extraction rules' values first.
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1e-10
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1e-10
set_pdnsim_net_voltage -net VDD -voltage 0.63 -corner slow
set_pdnsim_net_voltage -net VSS -voltage 0.0 -corner slow
foreach net {VDD VSS} {
  analyze_power_grid -net $net -corner slow -error_file $flow_out/reports/7_3_fill.$net.ir.rpt \
    -voltage_file $flow_out/reports/7_3_fill.$net.voltage.csv
}
