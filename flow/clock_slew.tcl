# Worst clock-pin slew of every clock leaf at TT, where sign-off holds it to 60 ps
# The stages load the slow and fast corners only, so this session loads the typical libraries alone.

set flow_out $::env(FLOW_OUT)
set stage $::env(SLEW_STAGE)
set platform $::env(FLOW_HOME)/platforms/asap7
set limit 60.0

# Libraries
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach tag {L SL R} {
  read_lef $platform/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
}
read_lef $platform/lef/fakeregfile_128x64.lef
source $platform/liberty_suppressions.tcl
suppress_message STA 1212
foreach tag {L SL R} {
  foreach family {AO_211120.lib.gz INVBUF_220122.lib.gz OA_211120.lib.gz SEQ_220123.lib SIMPLE_211120.lib.gz} {
    lassign [split $family _] kind release
    read_liberty $platform/lib/NLDM/asap7sc7p5t_${kind}_${tag}VT_TT_nldm_$release
  }
}
read_liberty $platform/lib/NLDM/fakeregfile_128x64.lib

# Design and parasitics
# A routed stage reads its extracted SPEF. Before routing, clock wires are estimated on M5 as in the
# clock tree stage.
read_db $flow_out/$stage.odb
source $platform/setRC.tcl
set ::clock_tree_built 1
read_sdc constraints/func.sdc
if {[file exists $flow_out/$stage.spef]} {
  read_spef $flow_out/$stage.spef
} else {
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
}

# Leaves
# A leaf is a clock net that reaches a register or register file clock pin.
set leaves {}
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set pins {}
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {![$iterm isInputSignal] || [regexp {^(BUF|ICG|INV|CKINV)} [$master getName]]} {
      continue
    }
    lappend pins [$iterm getName]
  }
  if {![llength $pins]} {
    continue
  }
  set worst 0.0
  set worst_pin ""
  foreach pin $pins {
    set slew [get_property [get_pins $pin] slew_max]
    if {$slew > $worst} {
      set worst $slew
      set worst_pin $pin
    }
  }
  set driver [$net getFirstOutput]
  set driver_master [expr {$driver eq "NULL" ? "port" : [[[$driver getInst] getMaster] getName]}]
  lappend leaves [list $worst [$net getName] $driver_master [llength $pins] $worst_pin]
}
if {![llength $leaves]} {
  error "no clock leaf found in $stage"
}

set leaves [lsort -real -decreasing -index 0 $leaves]
set over 0
foreach leaf $leaves {
  if {[lindex $leaf 0] > $limit} {
    incr over
  }
}
set channel [open $flow_out/reports/$stage.leaf_slew.txt w]
puts $channel [format "clock_slew_tt_max_ps %.1f at %s" [lindex $leaves 0 0] [lindex $leaves 0 4]]
puts $channel [format "leaves %d over_%.0f_ps %d" [llength $leaves] $limit $over]
foreach leaf $leaves {
  lassign $leaf worst name master count pin
  puts $channel [format "leaf %-56s %-22s pins %3d worst_ps %5.1f" $name $master $count $worst]
}
close $channel
puts [exec head -12 $flow_out/reports/$stage.leaf_slew.txt]
