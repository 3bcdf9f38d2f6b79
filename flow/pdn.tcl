# Power grid: M1 and M2 rails, M5 and M6 straps, an M8 and M9 mesh, and M5 straps over each register file

source flow/common.tcl
load_stage 2_3_pins.odb

# Supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid
# M7 straps only join M6 to the M8 and M9 mesh, which carries no signals, so the mesh can be dense at
# no cost in routing. At a 21.6 um mesh, route-3 dropped 6% at bank 7's register file, nearly all of
# it on the M6 and M8 straps that carried the file's current sideways to the nearest M7 and M9 straps.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.448 -pitch 21.6 -offset 2.0
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.6 -pitch 10.8 -offset 4.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.6 -pitch 10.8 -offset 6.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# The default via arrays break the spacing rules of V6 and V8 in the kit's deck.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Register files
# Their supply pins are M4 bars across the whole file. Straps on M5 cross them every 1.08 um and join
# the core grid's M6. Two M7 straps of each net run over every file and take its current straight up
# to the M8 and M9 mesh. Sign-off counts a file at its Liberty power plus 3 mW, about 9.2 mW.
define_pdn_grid -name sram -macro -cells $sram_master -voltage_domains CORE -halo [lrepeat 4 $sram_halo]
add_pdn_stripe -grid sram -layer M5 -width 0.12 -spacing 0.072 -pitch 1.08 -offset 0.3
add_pdn_stripe -grid sram -layer M7 -width 0.544 -spacing 0.448 -pitch 4.18 -offset 0.6
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}
add_pdn_connect -grid sram -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid sram -layers {M7 M8}

pdngen

report_stage 2_4_pdn
write_db $flow_out/2_4_pdn.odb
write_def $flow_out/2_4_pdn.def
