# Floorplan: the frozen L outline, rows, tracks and the notch keep-outs

source flow/common.tcl

read_verilog $::env(SYNTH_NETLIST)
link_design skiathos_ssa
source $platform/setRC.tcl
read_constraints

# Areas from the netlist
# Each DFFHQN becomes an SDFH of its size in the scan stage, so we count the scan flop's area
# here and the L keeps its utilization once scan is in.
proc placed_area {master} {
  set name [$master getName]
  if {[regexp {^DFFHQNx([1-3])_ASAP7_75t_(L|R|SL)$} $name -> size vt]} {
    set master [[ord::get_db] findMaster SDFHx${size}_ASAP7_75t_$vt]
  }
  return [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
}

set cell_area 0.0
set sram_count 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    incr sram_count
    continue
  }
  set cell_area [expr {$cell_area + [placed_area $master]}]
}
set sram [[ord::get_db] findMaster $sram_master]
set sram_width [ord::dbu_to_microns [$sram getWidth]]
set sram_height [ord::dbu_to_microns [$sram getHeight]]
set keepout [expr {$sram_count * ($sram_width + 2 * $sram_halo) * ($sram_height + 2 * $sram_halo)}]
set free_area [expr {$cell_area / $target_utilization}]
puts [format "cells %.1f um2, %d register files with halos %.1f um2" $cell_area $sram_count $keepout]

# Outline
# Until RTL freeze the width was searched in steps of two sites for the smallest L whose rows hold the
# cells at the target utilization plus the register files and their halos. Since RTL freeze the
# outline is fixed, and a netlist that no longer fits stops here, because the outline never grows.
set die_width 192.456
set die_height 128.520
set notch_width [expr {$die_width - [snap [expr {$die_width * 2.0 / 3.0}] 0.054]}]
set notch_height [expr {$die_height - [snap [expr {$die_height / 2.0}] 0.27]}]
set rows_area [expr {($die_width - 2 * $core_margin) * ($die_height - 2 * $core_margin) \
  - $notch_width * $notch_height}]
if {$rows_area < $free_area + $keepout} {
  error [format "the frozen L's rows hold %.1f um2, less than the %.1f um2 that the netlist needs" \
    $rows_area [expr {$free_area + $keepout}]]
}
puts [format "die %.3f x %.3f um, notch %.3f x %.3f um, L rows %.1f um2, utilization %.1f%%" \
  $die_width $die_height $notch_width $notch_height $rows_area \
  [expr {100.0 * $cell_area / ($rows_area - $keepout)}]]

initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]
source $platform/openRoad/make_tracks.tcl

# Tie cells
# Each tied pin gets a tie cell of its own, which placement then puts beside it.
foreach {cell pin} {TIELOx1_ASAP7_75t_L L TIEHIx1_ASAP7_75t_L H} {
  repair_tie_fanout -separation 0 [get_lib_pins */$cell/$pin]
}

# Notch
# Rows that reach into the notch are cut back to its west edge less the core margin.
set block [ord::get_db_block]
lassign [notch_box] notch_x notch_y notch_x1 notch_y1
set row_end [ord::microns_to_dbu [expr {$notch_x - $core_margin}]]
set row_floor [ord::microns_to_dbu [expr {$notch_y - $core_margin}]]
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMax] <= $row_floor} {
    continue
  }
  set site [$row getSite]
  set sites [expr {($row_end - [$box xMin]) / [$site getWidth]}]
  set name [$row getName]
  set origin [$row getOrigin]
  set orient [$row getOrient]
  odb::dbRow_destroy $row
  odb::dbRow_create $block $name $site [lindex $origin 0] [lindex $origin 1] $orient HORIZONTAL \
    $sites [$site getWidth]
}

# The notch is blocked for cells and for wires on every layer, since the die is the bounding box.
set notch_dbu [lmap value [notch_box] {ord::microns_to_dbu $value}]
odb::dbBlockage_create $block {*}$notch_dbu
foreach layer [[$block getTech] getLayers] {
  if {[$layer getType] in {ROUTING CUT}} {
    odb::dbObstruction_create $block $layer {*}$notch_dbu
  }
}

# Regions
# Each region of the floorplan table is sized from its units' synthesized area at the target
# utilization. The front end and the APB slave share the west strip, the APB slave in its south corner.
# Banks 4-7 take the quadrant under the notch, and the eviction strip runs down the notch's inner edge
# to the elbow with banks 0-3 west of it. The lanes fill the lower leg and spill into the upper leg's
# west middle where banks 0-3 leave room.
set unit_area [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [string map {\\ {}} [$inst getName]]
  set area [placed_area $master]
  if {[$master isBlock]} {
    set area [expr {($sram_width + 2 * $sram_halo) * ($sram_height + 2 * $sram_halo) * $target_utilization}]
  }
  switch -regexp -- $name {
    {^u_(shot_in|splitter|dir|dispatch)/} { set region front_end }
    {^u_(regs|core_reset|apb_reset)/} { set region apb }
    {^g_bank\[[0-3]\]} { set region banks_0_3 }
    {^g_bank\[[4-7]\]} { set region banks_4_7 }
    {^u_evict/} { set region eviction }
    default { set region lanes }
  }
  if {![dict exists $unit_area $region]} {
    dict set unit_area $region 0.0
  }
  dict set unit_area $region [expr {[dict get $unit_area $region] + $area / $target_utilization}]
}

lassign [list $core_margin $core_margin [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]] \
  core_x0 core_y0 core_x1 core_y1
set elbow_x [expr {$notch_x - $core_margin}]
set elbow_y [expr {$notch_y - $core_margin}]
set strip [expr {([dict get $unit_area front_end] + [dict get $unit_area apb]) / ($core_y1 - $core_y0)}]
set apb_top [expr {$core_y0 + [dict get $unit_area apb] / $strip}]
set eviction_west [expr {$elbow_x - [dict get $unit_area eviction] / ($core_y1 - $elbow_y)}]
set strip_east [expr {$core_x0 + $strip}]
set banks_width [expr {max(58.0, [dict get $unit_area banks_0_3] / ($core_y1 - $elbow_y))}]
set banks_west [expr {max($strip_east, $eviction_west - $banks_width)}]
if {$eviction_west - $banks_west < 58.0} {
  error "banks 0-3 get [expr {$eviction_west - $banks_west}] um of the upper leg, less than the 58 um they need"
}
set regions [dict create \
  apb [list $core_x0 $core_y0 $strip_east $apb_top] \
  front_end [list $core_x0 $apb_top $strip_east $core_y1] \
  lanes [list $strip_east $core_y0 $elbow_x $elbow_y]]
if {$banks_west > $strip_east} {
  dict set regions lanes_spill [list $strip_east $elbow_y $banks_west $core_y1]
}
dict set regions banks_0_3 [list $banks_west $elbow_y $eviction_west $core_y1]
dict set regions eviction [list $eviction_west $elbow_y $elbow_x $core_y1]
dict set regions banks_4_7 [list $elbow_x $core_y0 $core_x1 $elbow_y]
set regions [dict map {name box} $regions {lmap value $box {format %.3f $value}}]
odb::dbStringProperty_create $block floorplan_regions $regions
dict for {name box} $regions {
  puts [format "region %-12s %s, planned %.0f um2" $name $box [expr {[dict exists $unit_area $name] ? [dict get $unit_area $name] : 0}]]
}

report_stage 2_1_floorplan
write_db $flow_out/2_1_floorplan.odb
