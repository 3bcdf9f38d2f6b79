# Register file clock gates on the recovered, routed release 1.1 database: insert, place, re-tap, route

source flow/common.tcl
set ::clock_tree_built 1
load_stage 5_3_vt_recover.odb
set eco_out $::env(ECO_OUT)
set flow_out $eco_out
file mkdir $eco_out/reports

set block [ord::get_db_block]
set gate_master [[ord::get_db] findMaster ICGx8DC_ASAP7_75t_L]
set report_lines {}

# Branches of release 1.1
# Each file hangs on its own BUFx12 in the channel beside its clock pins, which drives both pins.
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}

proc location {iterm} {
  lassign [$iterm getAvgXY] found x y
  return [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
}

proc early_arrival {pin} {
  return [get_property [get_pins $pin] arrival_min_rise]
}

proc pin_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

set_wire_rc -clock -layer M5
estimate_parasitics -placement
set arrival_before {}
foreach macro $macros {
  foreach pin {rclk wclk} {
    dict set arrival_before [$macro getName] $pin [early_arrival [pin_name [$macro findITerm $pin]]]
  }
}

# Incremental global routing
# The global router follows every change from here on, with the layer capacities of the global
# route stage.
set_global_routing_layer_adjustment M2 0.50
set_global_routing_layer_adjustment M3 0.40
set_global_routing_layer_adjustment M4-M7 0.15
global_route -start_incremental

# Gates
# The gates are the wrapper's two ssa_clock_gate instances under the names that synthesis of the
# patched RTL gives them. ICGx1, as the wrapper names it, would drive the 25 fF clock pin with about
# 270 ps of slew at SS, so both are sized up to ICGx8DC, which gives the pin about 40 ps.
set gates {}
foreach macro $macros {
  set name [$macro getName]
  set wrapper [string range $name 0 end-[string length /u_macro]]
  set bank_logic [string range $wrapper 0 end-[string length /u_sram]]
  set branch_net [[$macro findITerm rclk] getNet]
  set branch_buffer [[$branch_net getFirstOutput] getInst]
  set scan_net [[[$block findInst $bank_logic/u_x2_gate/u_icg] findITerm SE] getNet]
  lassign [location [$macro findITerm rclk]] pin_x pin_y
  set outward [expr {[$macro getOrient] eq "MY" ? 1.0 : -1.0}]
  set step 0
  foreach {port gate_name clock_name enable_pin} {rclk u_read_gate read_clk ren_in wclk u_write_gate write_clk wen_in} {
    set gate [odb::dbInst_create $block $gate_master $wrapper/$gate_name/u_icg]
    set gated_net [odb::dbNet_create $block $wrapper/$clock_name]
    $gated_net setSigType CLOCK
    set clock_pin [$macro findITerm $port]
    $clock_pin disconnect
    $clock_pin connect $gated_net
    [$gate findITerm GCLK] connect $gated_net
    [$gate findITerm CLK] connect $branch_net
    [$gate findITerm ENA] connect [[$macro findITerm $enable_pin] getNet]
    [$gate findITerm SE] connect $scan_net
    # Beside the branch buffer, one row above and one below the pins' middle
    set y [expr {$pin_y + ($step == 0 ? 1.0 : -1.0)}]
    $gate setLocation [ord::microns_to_dbu [expr {$pin_x + $outward * ($sram_halo + 1.0)}]] [ord::microns_to_dbu $y]
    $gate setPlacementStatus PLACED
    lappend gates $gate
    incr step
  }
  dict set branches $name [list $branch_buffer $branch_net $pin_x $pin_y]
}
global_connect

# Legalization with every other cell in place
set held {}
foreach inst [$block getInsts] {
  if {[lsearch -exact $gates $inst] < 0 && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}
detailed_placement
foreach inst $held {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
estimate_parasitics -placement

# Ungated clock nets
# Reached from the clock port through buffers alone. The branch nets are left out, since their taps
# are what is being chosen.
proc ungated_clock_nets {port} {
  set found {}
  set queue [list [[ord::get_db_block] findNet $port]]
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {[$net getFirstOutput] ne "NULL" && ![string match clknet_sram_* [$net getName]]} {
      lappend found $net
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal] || ![string match BUF* [[$inst getMaster] getName]]} {
        continue
      }
      set output [$inst getFirstOutput]
      if {$output ne "NULL" && [$output getNet] ne "NULL"} {
        lappend queue [$output getNet]
      }
    }
  }
  return $found
}

proc stub_length {tap x y} {
  lassign [location [$tap getFirstOutput]] tap_x tap_y
  return [expr {abs($tap_x - $x) + abs($tap_y - $y)}]
}

# Taps
# A file's pins must arrive at FF no later than in release 1.1, and as little earlier as the taps
# allow, since an early file gives up setup on its inputs. The branch's delay is measured with the
# gates in, and counted as a base plus a part that grows with the stub from the tap, as in the tree
# stage. Among taps within 2 ps of the best, the nearest wins. A tap that would leave the file late
# costs 1000.
set branch_ps_per_um 0.16
set branch_reach 50.0
set tree_nets [ungated_clock_nets clk]

proc branch_arrival {macro} {
  set worst 0.0
  foreach pin {rclk wclk} {
    set worst [expr {max($worst, [early_arrival [pin_name [$macro findITerm $pin]]])}]
  }
  return $worst
}

proc choose_tap {macro target} {
  global tree_nets branches branch_ps_per_um branch_reach
  lassign [dict get $branches [$macro getName]] buffer branch_net pin_x pin_y
  set tap [[$buffer findITerm A] getNet]
  set base [expr {[branch_arrival $macro] - [early_arrival [pin_name [$tap getFirstOutput]]] \
    - $branch_ps_per_um * [stub_length $tap $pin_x $pin_y]}]
  set ranked {}
  foreach net $tree_nets {
    set distance [stub_length $net $pin_x $pin_y]
    if {$distance > $branch_reach} {
      continue
    }
    set arrival [expr {[early_arrival [pin_name [$net getFirstOutput]]] + $base + $branch_ps_per_um * $distance}]
    set cost [expr {abs($arrival - $target) + ($arrival > $target ? 1000.0 : 0.0)}]
    lappend ranked [list $cost $distance $net]
  }
  set best [lindex [lsort -real -index 0 $ranked] 0 0]
  set chosen {}
  foreach entry $ranked {
    if {[lindex $entry 0] <= $best + 2.0 && ($chosen eq "" || [lindex $entry 1] < [lindex $chosen 1])} {
      set chosen $entry
    }
  }
  return [lindex $chosen 2]
}

proc hang_branch {buffer tap} {
  set input [$buffer findITerm A]
  $input disconnect
  $input connect $tap
}

set old_taps {}
foreach macro $macros {
  set buffer [lindex [dict get $branches [$macro getName]] 0]
  dict set old_taps [$macro getName] [[$buffer findITerm A] getNet]
}

# A first choice on the measured branch, then a second once every branch hangs on its new tap
foreach round {1 2} {
  set choices {}
  foreach macro $macros {
    set target [dict get $arrival_before [$macro getName] rclk]
    dict set choices [$macro getName] [choose_tap $macro $target]
  }
  foreach macro $macros {
    set buffer [lindex [dict get $branches [$macro getName]] 0]
    hang_branch $buffer [dict get $choices [$macro getName]]
  }
  estimate_parasitics -placement
}

set changed_nets {}
foreach macro $macros {
  set name [$macro getName]
  lassign [dict get $branches $name] buffer branch_net
  set old_tap [dict get $old_taps $name]
  set new_tap [[$buffer findITerm A] getNet]
  lappend report_lines [format "branch %-36s tap_before %-22s tap_after %-22s rclk_before %6.1f rclk_after %6.1f wclk_after %6.1f" \
    $name [$old_tap getName] [$new_tap getName] [dict get $arrival_before $name rclk] \
    [early_arrival [pin_name [$macro findITerm rclk]]] [early_arrival [pin_name [$macro findITerm wclk]]]]
  lappend changed_nets $branch_net $old_tap $new_tap
  foreach pin {rclk wclk ren_in wen_in} {
    lappend changed_nets [[$macro findITerm $pin] getNet]
  }
}
foreach gate $gates {
  lappend changed_nets [[$gate findITerm SE] getNet]
}
set changed_nets [lsort -unique $changed_nets]
puts [join $report_lines \n]

# Routing
# Only the nets whose pins changed lose their wires. The rest keep theirs.
foreach net $changed_nets {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental -congestion_report_file $eco_out/reports/7_1_congestion.rpt
detailed_route -output_drc $eco_out/reports/7_1_route_drc.rpt -drc_report_iter_step 5 -verbose 1
check_antennas -report_file $eco_out/reports/7_1_antennas.rpt
write_db $eco_out/7_1_gate_insert.odb

# Counts
set violations [llength [regexp -all -inline {violation type:} [exec cat $eco_out/reports/7_1_route_drc.rpt]]]
set unrouted 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getWire] ne "NULL"} {
    continue
  }
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    incr unrouted
  }
}
set channel [open $eco_out/reports/7_1_gate_insert.txt w]
puts $channel "stage 7_1_gate_insert"
puts $channel "elapsed_s [expr {[clock seconds] - $stage_start}]"
puts $channel "gates_added [llength $gates]"
puts $channel "nets_rerouted [llength $changed_nets]"
puts $channel "router_violations $violations"
puts $channel "unrouted_nets $unrouted"
puts $channel [join $report_lines \n]
close $channel
puts [exec cat $eco_out/reports/7_1_gate_insert.txt]
