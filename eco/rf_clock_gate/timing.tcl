# Register file figures of one mode at one corner, read as the sign-off reads them

set mode $::env(ECO_MODE)
set process $::env(ECO_PROCESS)
set platform $::env(FLOW_HOME)/platforms/asap7
set liberty_copies $::env(ECO_LIBERTY)
set report $::env(ECO_REPORT)

# One corner's Liberty, with the flop and clock gate copies of the Vt recovery
suppress_message STA 1212
foreach tag {R L SL} {
  read_liberty $platform/lib/NLDM/asap7sc7p5t_AO_${tag}VT_${process}_nldm_211120.lib.gz
  read_liberty $platform/lib/NLDM/asap7sc7p5t_INVBUF_${tag}VT_${process}_nldm_220122.lib.gz
  read_liberty $platform/lib/NLDM/asap7sc7p5t_OA_${tag}VT_${process}_nldm_211120.lib.gz
  read_liberty $liberty_copies/asap7sc7p5t_SEQ_${tag}VT_${process}_nldm_220123.lib
  read_liberty $platform/lib/NLDM/asap7sc7p5t_SIMPLE_${tag}VT_${process}_nldm_211120.lib.gz
}
read_liberty $platform/lib/NLDM/fakeregfile_128x64.lib
read_db $::env(ECO_ODB)
read_spef $::env(ECO_SPEF)
set ::clock_tree_built 1
read_sdc constraints/$mode.sdc

# A routed net that the SPEF misses would be timed without its wires. Drivers of nets without wires
# need no parasitics.
sta::with_output_to_variable annotation {
  report_parasitic_annotation -report_unannotated
}
set unannotated {}
foreach name [lrange [split $annotation "\n"] 1 end] {
  set name [string trim $name]
  if {$name eq "" || [string match "Found *" $name]} {
    continue
  }
  if {[string first / $name] >= 0} {
    set net [sta::sta_to_db_net [[get_pins $name] net]]
  } else {
    set net [[[ord::get_db_block] findBTerm $name] getNet]
  }
  if {$net ne "NULL" && [$net getWire] ne "NULL"} {
    lappend unannotated $name
  }
}
if {[llength $unannotated]} {
  error "[llength $unannotated] routed drivers have no parasitics, among them [lrange $unannotated 0 4]"
}

proc worst {pins side} {
  set worst 1e30
  set at ""
  foreach pin $pins {
    set slack [get_property $pin slack_$side]
    if {$slack < $worst} {
      set worst $slack
      set at [get_full_name $pin]
    }
  }
  return [list $worst $at]
}

proc earliest_launch {macro inputs} {
  set earliest 1e30
  foreach start [get_fanin -to $inputs -startpoints_only -flat] {
    if {[get_property $start is_clock] && ![string match $macro/* [get_full_name $start]]} {
      set earliest [expr {min($earliest, [get_property $start arrival_min_rise])}]
    }
  }
  return $earliest
}

set channel [open $report.part w]
puts $channel "session $mode $process"
foreach side {max min} {
  puts $channel [format "worst_%s_ps %.1f tns_%s_ps %.1f" $side [sta::time_sta_ui [sta::worst_slack_cmd $side]] \
    $side [sta::time_sta_ui [sta::total_negative_slack_cmd $side]]]
}

# Each file's pins against the registers that launch into them
# The read address and enable are timed at rclk, the write address, data and enable at wclk.
set macros [lmap cell [get_cells -hierarchical -filter "ref_name == fakeregfile_128x64"] {get_full_name $cell}]
foreach macro [lsort $macros] {
  regexp {g_bank\\?\[(\d+)\\?\]} $macro -> bank
  set line "bank $bank"
  foreach {port inputs} {rclk {ren_in raddr_in*} wclk {wen_in waddr_in* wdata_in*}} {
    set pins {}
    foreach input $inputs {
      lappend pins {*}[get_pins $macro/$input]
    }
    set arrival [get_property [get_pins $macro/$port] arrival_min_rise]
    set launch [earliest_launch $macro $pins]
    lassign [worst $pins min] hold hold_pin
    append line [format " %s_arrival %.1f %s_launch %.1f %s_lead %.1f %s_hold %.1f %s_hold_at %s" $port $arrival \
      $port $launch $port [expr {$launch - $arrival}] $port $hold $port [file tail $hold_pin]]
  }
  set read_ends [get_fanout -from [get_pins $macro/rdata_out*] -endpoints_only -flat]
  lassign [worst $read_ends max] read_setup read_at
  append line [format " read_setup %.1f read_setup_at %s" $read_setup $read_at]
  lassign [worst [get_pins -quiet $macro/*_in*] max] input_setup input_at
  append line [format " input_setup %.1f" $input_setup]
  # Gates: the cells that drive the clock pins, where they are clock gates
  set enables {}
  foreach port {rclk wclk} {
    set driver [get_pins -of_objects [get_nets -of_objects [get_pins $macro/$port]] -filter "direction==output"]
    if {[string match ICG* [get_property [get_cells -of_objects $driver] ref_name]]} {
      lappend enables [get_pins [get_full_name [get_cells -of_objects $driver]]/ENA]
    }
  }
  if {[llength $enables]} {
    lassign [worst $enables max] gate_setup
    lassign [worst $enables min] gate_hold
    append line [format " gate_setup %.1f gate_hold %.1f" $gate_setup $gate_hold]
  }
  puts $channel $line
}

# Clock slew at the file pins and the gates
set worst_slew 0.0
foreach pin [get_pins -hierarchical */u_macro/*clk] {
  set worst_slew [expr {max($worst_slew, [get_property $pin slew_max])}]
}
puts $channel [format "file_clock_slew_max_ps %.1f" $worst_slew]

# Failing endpoints
# Hold under zero, and setup under the specification's 20 ps margin in the functional mode at SS.
set setup_floor [expr {$mode eq "func" && $process eq "SS" ? 20.0 : 0.0}]
foreach {side floor} [list max $setup_floor min 0.0] {
  foreach path [find_timing_paths -path_delay $side -slack_max [expr {$floor - 0.001}] -group_path_count 10000 \
      -endpoint_path_count 1] {
    puts $channel [format "failing %s %s %.1f" $side [get_full_name [get_property $path endpoint]] \
      [get_property $path slack]]
  }
}
# File inputs near the lead rule
# The specification keeps a file's lead 5 ps above the lead for zero hold slack, which takes 1.105
# times that of slack, 5.5 ps. Every file input with a positive hold slack under 10 ps is listed.
foreach macro $macros {
  foreach pin [get_pins $macro/*_in*] {
    set slack [get_property $pin slack_min]
    if {$slack >= 0.0 && $slack < 10.0} {
      puts $channel [format "near min %s %.1f" [get_full_name $pin] $slack]
    }
  }
}
close $channel
file rename -force $report.part $report
