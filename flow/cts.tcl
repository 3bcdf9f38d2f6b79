# Clock trees on clk and apb_pclk, the register files hung early on the ungated tree, then timing
# repair at both corners

source flow/common.tcl
source flow/clock_report.tcl
source flow/scan_order.tcl
load_stage $::env(CTS_INPUT).odb

set block [ord::get_db_block]
set clock_buffer BUFx12_ASAP7_75t_L
set tree_buffer BUFx8_ASAP7_75t_L
set leaf_buffer BUFx4_ASAP7_75t_L
set sram_lead 25.0
set hold_margin 5.0

proc location {iterm} {
  lassign [$iterm getAvgXY] found x y
  return [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
}

# Clock wires
# The platform's clock estimate is 51 ohm/um, well above M5's, where the trunks run.
set_wire_rc -clock -layer M5

# Register files off the tree
# The tree builder would put the register files on a macro tree of their own, far ahead of their
# flops. We take their clock pins off until the register tree stands.
set sram_insts {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend sram_insts $inst
    foreach name {rclk wclk} {
      [$inst findITerm $name] disconnect
    }
  }
}

# Tree
repair_clock_inverters
# Leaves of at most 20 registers within 25 um: with the default 50 um, leaf wires at the west edge
# put the shot input registers 35 ps behind the mean arrival. Leaf buffers are BUFx4 and the rest
# BUFx8, since BUFx12 everywhere spent 8.5 mW of the workload's 24.8 mW in clock buffers. The tree
# builder's dummy loads only balanced it with wasted capacitance.
clock_tree_synthesis -root_buf $tree_buffer -buf_list [list $leaf_buffer $tree_buffer] \
  -tree_buf $tree_buffer -sink_clustering_buffer $leaf_buffer -sink_clustering_enable \
  -sink_clustering_size 20 -sink_clustering_max_diameter 25 -dont_use_dummy_load -repair_clock_nets -apply_ndr none

# Leaf buffers beside their registers
# A branch point of the tree can fall on a register file, and legalization then pushes the leaf
# buffer out of the file's halo, up to 50 um from its registers. In route-3 one such bank leaf had
# 81.5 ps of clock slew at TT against the 60 ps limit. A leaf buffer more than leaf_reach from the
# middle of its loads moves there, and the longer wire goes to the net above, which drives few pins.
set leaf_reach 10.0
set moved_leaves 0
foreach net [$block getNets] {
  set driver [$net getFirstOutput]
  if {[$net getSigType] ne "CLOCK" || $driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
    continue
  }
  set sum_x 0.0
  set sum_y 0.0
  set loads 0
  set registers 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    lassign [location $iterm] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
    incr loads
    if {![regexp {^(BUF|ICG)} [[[$iterm getInst] getMaster] getName]]} {
      incr registers
    }
  }
  if {$registers == 0} {
    continue
  }
  set buffer [$driver getInst]
  lassign [location $driver] x y
  set middle_x [expr {$sum_x / $loads}]
  set middle_y [expr {$sum_y / $loads}]
  if {abs($middle_x - $x) + abs($middle_y - $y) > $leaf_reach} {
    set master [$buffer getMaster]
    $buffer setLocation [ord::microns_to_dbu [expr {$middle_x - [ord::dbu_to_microns [$master getWidth]] / 2.0}]] \
      [ord::microns_to_dbu [expr {$middle_y - [ord::dbu_to_microns [$master getHeight]] / 2.0}]]
    incr moved_leaves
  }
}
puts "leaf buffers moved to their loads: $moved_leaves"
detailed_placement
estimate_parasitics -placement

# Arrivals
# Early arrivals come from the fast corner and late ones from the slow corner, so the minimum and
# maximum over both corners serve.
proc early_arrival {pin} {
  return [get_property [get_pins $pin] arrival_min_rise]
}

proc late_arrival {pin} {
  return [get_property [get_pins $pin] arrival_max_rise]
}

# Ungated clock nets
# These are reached from the clock port through clock buffers alone, so no gate stands between a tap
# and the port. Beside the register tree they include the tree that the builder made for the clock
# gates, whose nets reach the banks' channels early.
proc ungated_clock_nets {port} {
  set found {}
  set queue [list [[ord::get_db_block] findNet $port]]
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {[$net getFirstOutput] ne "NULL"} {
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

# Earliest fast-corner clock arrival at the registers that launch into a register file
proc launch_arrival {inst} {
  set name [$inst getName]
  set inputs [get_pins -of_objects [get_cells $name] -filter "direction==input"]
  set earliest {}
  foreach pin [get_fanin -to $inputs -startpoints_only -flat] {
    if {![get_property $pin is_clock] || [string match $name/* [get_full_name $pin]]} {
      continue
    }
    set arrival [early_arrival $pin]
    if {$arrival < 1e6} {
      lappend earliest $arrival
    }
  }
  return [tcl::mathfunc::min {*}$earliest]
}

proc stub_length {tap x y} {
  lassign [location [$tap getFirstOutput]] tap_x tap_y
  return [expr {abs($tap_x - $x) + abs($tap_y - $y)}]
}

# The tap whose arrival, plus the branch's delay, comes nearest the target without passing it by more
# than 3 ps, since a late file loses hold and an early one only gives up setup that it has to spare.
# The branch's delay is a base for the buffer and a part that grows with the length of the stub from
# the tap. Taps lie within branch_reach of the pins: long stubs near the root slowed the whole tree.
# Among taps within 3 ps of the best, the nearest wins.
proc choose_tap {nets target base x y} {
  global branch_ps_per_um branch_reach
  set ranked {}
  foreach net $nets {
    set distance [stub_length $net $x $y]
    if {$distance > $branch_reach} {
      continue
    }
    set arrival [expr {[early_arrival [[$net getFirstOutput] getName]] + $base + $branch_ps_per_um * $distance}]
    set cost [expr {abs($arrival - $target) + ($arrival > $target + 3.0 ? 1000.0 : 0.0)}]
    lappend ranked [list $cost $distance $net]
  }
  set best [lindex [lsort -real -index 0 $ranked] 0 0]
  set chosen {}
  foreach entry $ranked {
    if {[lindex $entry 0] <= $best + 3.0 && ($chosen eq "" || [lindex $entry 1] < [lindex $chosen 1])} {
      set chosen $entry
    }
  }
  return [lindex $chosen 2]
}

proc hang_branch {buffer tap} {
  set input [$buffer findITerm A]
  if {[$input getNet] ne "NULL"} {
    $input disconnect
  }
  $input connect $tap
}

# Register file branches
# Each file gets a buffer of its own beside its clock pins, since a buffer at the tap would drive the
# pins' 50 fF through the whole wire. Its input taps the ungated tree where the fast-corner arrival
# at the file's clock pins comes out sram_lead before the earliest register that launches into the
# file, so the file's input hold has that room. A first guess of the branch's delay picks the taps.
# Once every branch hangs on the tree, each branch's measured delay picks its tap again.
set branch_base 30.0
set branch_ps_per_um 0.16
set branch_reach 50.0
set tree_nets [ungated_clock_nets clk]
set branches {}
foreach inst $sram_insts {
  set name [$inst getName]
  regexp {g_bank\\?\[(\d+)\\?\]} $name -> bank
  set target [expr {[launch_arrival $inst] - $sram_lead}]
  set pins [list [$inst findITerm rclk] [$inst findITerm wclk]]
  lassign [location [lindex $pins 0]] pin_x pin_y
  set outward [expr {[$inst getOrient] eq "MY" ? 1.0 : -1.0}]

  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $clock_buffer] clkbuf_sram_$bank]
  $buffer setLocation [ord::microns_to_dbu [expr {$pin_x + $outward * ($sram_halo + 1.0)}]] [ord::microns_to_dbu $pin_y]
  $buffer setPlacementStatus PLACED
  set branch_net [odb::dbNet_create $block clknet_sram_$bank]
  $branch_net setSigType CLOCK
  [$buffer findITerm Y] connect $branch_net
  foreach iterm $pins {
    $iterm connect $branch_net
  }
  hang_branch $buffer [choose_tap $tree_nets $target $branch_base $pin_x $pin_y]
  lappend branches [list $inst $buffer $target $pin_x $pin_y]
}
estimate_parasitics -placement

set branch_report {}
foreach branch $branches {
  lassign $branch inst buffer target pin_x pin_y
  set pin [[$inst findITerm rclk] getName]
  set tap [[$buffer findITerm A] getNet]
  set base [expr {[early_arrival $pin] - [early_arrival [[$tap getFirstOutput] getName]] \
    - $branch_ps_per_um * [stub_length $tap $pin_x $pin_y]}]
  hang_branch $buffer [choose_tap $tree_nets $target $base $pin_x $pin_y]
}
estimate_parasitics -placement
foreach branch $branches {
  lassign $branch inst buffer target
  set pin [[$inst findITerm rclk] getName]
  lappend branch_report [format "%-36s tap %-24s target %6.1f fast %6.1f slow %6.1f" [$inst getName] \
    [[[$buffer findITerm A] getNet] getName] $target [early_arrival $pin] [late_arrival $pin]]
}
puts [join $branch_report \n]
detailed_placement

# Constraints on the built tree
# The port budgets now count from the registers' mean arrival.
set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement

# Scan chains along the tree
# The longer chain nets are repaired like any other, with the scan pins' case analysis lifted as in
# the scan stitch stage.
restitch_chains $flow_out/reports/3_3_scan_chains.txt $flow_out/reports/4_1_scan_chains.txt
unset_case_analysis [get_ports {scan_en test_mode}]
estimate_parasitics -placement
repair_design
read_constraints
detailed_placement
estimate_parasitics -placement
report_stage 4_0_tree_before_repair

# Timing repair
# Setup is judged at the slow corner and hold at the fast one. The hold margin is small here, since
# the global route stage repairs again on better estimates, and each picosecond of margin costs
# hundreds of buffers on the banks' zero-logic pipeline stages.
repair_timing -setup -verbose
set cells_before_hold [llength [$block getInsts]]
# The platform bars the HB delay cells with the other fractional-drive cells. Each gives a hold path
# about twice a BUFx2's delay, so hold repair alone may take them.
unset_dont_use [get_lib_cells HB*]
repair_timing -hold -hold_margin $hold_margin -verbose
set_dont_use [get_lib_cells HB*]
set hold_buffers [expr {[llength [$block getInsts]] - $cells_before_hold}]
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# Clock net rules
# Trunks, the nets that drive no register, keep double spacing on the clock layers at the default
# width. M2 to M7 take rectangles only, and a double-width trunk breaks that rule wherever it meets a
# via or turns: the first route kept 921 such markers on clock nets after five passes.
set tech [ord::get_db_tech]
set spacings {}
foreach layer {M4 M5 M6 M7} {
  lappend spacings $layer [expr {2 * [ord::dbu_to_microns [[$tech findLayer $layer] getSpacing]]}]
}
create_ndr -name clock_trunk -spacing $spacings
set trunks 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set drives_register 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getInst] isBlock] == 0
        && ![string match BUF* [[[$iterm getInst] getMaster] getName]]
        && ![string match ICG* [[[$iterm getInst] getMaster] getName]]} {
      set drives_register 1
      break
    }
  }
  if {!$drives_register} {
    assign_ndr -ndr clock_trunk -net [$net getName]
    incr trunks
  }
}
puts "clock trunks with double spacing: $trunks"

report_stage 4_1_cts
clock_report 4_1_cts
set channel [open $flow_out/reports/4_1_cts.txt a]
puts $channel "hold_buffers $hold_buffers"
puts $channel "clock_trunks_with_rule $trunks"
puts $channel "leaf_buffers_moved $moved_leaves"
puts $channel [join $branch_report \n]
close $channel
write_db $flow_out/4_1_cts.odb
