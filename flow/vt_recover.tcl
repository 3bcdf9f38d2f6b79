# Vt recovery after detailed routing, on extracted parasitics in both modes

# Both modes in one session
# OpenSTA adds a second mode only beside scenes made by define_scene. Beside the scenes of
# define_corners it drops the first mode's constraints, so the shared setup's define_corners is
# skipped here and its Liberty files are read without a corner, each to be handed to its scenes.
set_mode func
rename define_corners define_corners_of_sta
proc define_corners {args} {}
rename read_liberty read_liberty_of_sta
proc read_liberty {corner_flag corner file} {
  lappend ::corner_files($corner) $file
  if {![info exists ::read_files($file)]} {
    set ::read_files($file) 1
    read_liberty_of_sta $file
  }
}
source flow/common.tcl
rename define_corners {}
rename define_corners_of_sta define_corners
rename read_liberty {}
rename read_liberty_of_sta read_liberty

set stage 5_3_vt_recover
set input_odb $flow_out/5_2_detail_route.odb
set threads [ord::thread_count]
set report_file $flow_out/reports/$stage.txt
set spef $flow_out/$stage.spef
set drc_before $flow_out/reports/$stage.drc_before.rpt
set drc_after $flow_out/reports/$stage.drc.rpt
file mkdir $flow_out/logs
file delete $report_file $spef $drc_before $drc_after

# Extraction in a session of its own
# extract_parasitics rewrites the wires it measures and drops the router's patches, so it runs on a
# copy of the database in a second OpenROAD while this one loads. Our database keeps the routing.
proc start_session {log script} {
  global threads
  set channel [open "|openroad -no_init -no_splash -threads $threads >& $log" w]
  puts $channel "if {\[catch {\n$script\n} message\]} {\n  puts \"error: \$message\"\n  exit 1\n}\nexit"
  flush $channel
  return $channel
}

set extraction [start_session $flow_out/logs/$stage.extract.log "
  read_db $input_odb
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $spef.part
  file rename -force $spef.part $spef
"]

# Scenes
proc corner_libraries {corner} {
  set names {}
  foreach file $::corner_files($corner) {
    foreach library [get_libs *] {
      if {[get_property $library filename] eq $file} {
        lappend names [get_name $library]
      }
    }
  }
  return [lsort -unique $names]
}

define_scene slow -mode func -liberty [corner_libraries slow]
define_scene fast -mode func -liberty [corner_libraries fast]
set ::clock_tree_built 1
load_stage 5_2_detail_route.odb

# The sign-off helper refuses a second input delay with a reference pin on a port, which guards one
# mode's constraints. The scan mode keeps constraints of its own, so the record starts empty there.
set_mode scan_shift
define_scene shift_slow -mode scan_shift -liberty [corner_libraries slow]
define_scene shift_fast -mode scan_shift -liberty [corner_libraries fast]
set ::clock_arrival::referenced {}
set project_sdc constraints/scan_shift.sdc
read_constraints
sta::set_cmd_scene [sta::find_scene slow]

# Cells left alone
# Clock buffers and inverters, the tree's dummy loads, the clock gates and anything else on a clock
# net keep their Vt, flops apart: a flop's clock pin is only a load of its leaf.
set block [ord::get_db_block]
set clock_nets {}
foreach scene {slow shift_slow} {
  sta::set_cmd_scene [sta::find_scene $scene]
  foreach net [sta::find_all_clk_nets] {
    dict set clock_nets $net 1
  }
}
sta::set_cmd_scene [sta::find_scene slow]

set originals {}
set clock_cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![regexp {_ASAP7_75t_(SL|L)$} [$master getName]] || [regexp {^(TAPCELL|FILLER|DECAP|ICG)} [$master getName]]} {
    continue
  }
  set on_clock 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [dict exists $clock_nets $net] && !([$master isSequential] && [$iterm isClocked])} {
      set on_clock 1
    }
  }
  if {$on_clock} {
    incr clock_cells
  } else {
    dict set originals $inst $master
  }
}

# Masters against the three LEFs
# A swap must leave size, pins and metal obstructions exactly as they are, so that the routing stays
# valid. Only the implant layers of the obstructions may differ.
proc lef_cells {file tag} {
  set cells {}
  set channel [open $file]
  set cell ""
  while {[gets $channel line] >= 0} {
    set words [regexp -inline -all {\S+} $line]
    set keyword [lindex $words 0]
    if {$keyword eq "MACRO"} {
      set cell [regsub "_$tag\$" [lindex $words 1] ""]
      set implant 0
      dict set cells $cell {}
    } elseif {$cell eq "" || $keyword in {FOREIGN ""}} {
      continue
    } elseif {$keyword eq "END" && [lindex $words 1] eq "${cell}_$tag"} {
      set cell ""
    } elseif {$keyword eq "LAYER"} {
      set implant [regexp {VT[NP]$} [lindex $words 1]]
      if {!$implant} {
        dict lappend cells $cell $words
      }
    } elseif {!($implant && $keyword in {RECT POLYGON})} {
      dict lappend cells $cell $words
    }
  }
  close $channel
  return $cells
}

foreach tag $vt_tags {
  set lef($tag) [lef_cells $platform/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef $tag]
}
set checked_cells {}
dict for {inst master} $originals {
  regexp {^(.*_ASAP7_75t)_(SL|L)$} [$master getName] -> base vt
  dict set checked_cells $base 1
}
foreach base [dict keys $checked_cells] {
  foreach tag {SL R} {
    if {![dict exists $lef(L) $base] || ![dict exists $lef($tag) $base]} {
      error "vt_recover: ${base} has no master in every Vt LEF"
    }
    if {[dict get $lef(L) $base] ne [dict get $lef($tag) $base]} {
      error "vt_recover: ${base}_L and ${base}_$tag differ in size, pins or metal, so a swap would break the routing"
    }
  }
}

proc finish_session {channel log} {
  if {[catch {close $channel} message]} {
    error "vt_recover: the session logged in $log failed: $message"
  }
}

finish_session $extraction $flow_out/logs/$stage.extract.log
read_spef $spef

# Router check of the input in a session of its own, beside the recovery
set drc_session [start_session $flow_out/logs/$stage.drc_before.log "
  read_db $input_odb
  drt::check_drc -output_file $drc_before.part
  file rename -force $drc_before.part $drc_before
"]

# Timing figures of each mode
set checks {slow max shift_slow max slow min fast min shift_slow min shift_fast min}
set setup_margin 25.0
set hold_margin 5.0
set flop_hold_guard 2.0

proc timing_figures {} {
  set figures {}
  foreach {scene side} $::checks {
    set handle [sta::find_scene $scene]
    dict set figures $scene,$side [list [sta::time_sta_ui [sta::worst_slack_scene $handle $side]] \
      [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $handle $side]]]
  }
  return $figures
}

proc vt_mix {} {
  set mix {SL 0 L 0 R 0}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [[$inst getMaster] getName]
    if {[regexp {_ASAP7_75t_(SL|L|R)$} $name -> vt] && ![regexp {^(TAPCELL|FILLER|DECAP)} $name]} {
      dict incr mix $vt
    }
  }
  return $mix
}

# Endpoint slacks under a margin, the worst of each pin
proc end_slacks {scene side limit} {
  set found {}
  foreach end [find_timing_paths -scenes $scene -path_delay $side -slack_max $limit -group_path_count 1000000 \
                 -endpoint_path_count 1] {
    set pin [get_full_name [$end pin]]
    set slack [sta::time_sta_ui [$end slack]]
    if {![dict exists $found $pin] || $slack < [dict get $found $pin]} {
      dict set found $pin $slack
    }
  }
  return $found
}

proc rule_margin {side} {
  return [expr {$side eq "max" ? $::setup_margin : $::hold_margin}]
}

set figures_before [timing_figures]
set mix_before [vt_mix]

# No check may lose worst slack, so a check's margin is never under its closed worst slack.
set margins {}
foreach {scene side} $checks {
  dict set margins $scene,$side [expr {max([rule_margin $side], [lindex [dict get $figures_before $scene,$side] 0])}]
}

set closed {}
foreach {scene side} $checks {
  dict set closed $scene,$side [end_slacks $scene $side [dict get $margins $scene,$side]]
}

# Recovery rule
# After every round each endpoint keeps a slack of at least the smaller of its closed slack and the
# check's margin, in each scene and check: setup at slow, hold at fast and slow, in both modes.
proc violations {} {
  set found {}
  foreach {scene side} $::checks {
    set closed [dict get $::closed $scene,$side]
    set margin [dict get $::margins $scene,$side]
    dict for {pin slack} [end_slacks $scene $side $margin] {
      set limit $margin
      if {[dict exists $closed $pin]} {
        set limit [expr {min($limit, [dict get $closed $pin])}]
      }
      if {$slack < $limit} {
        dict set found $scene,$side $pin $limit
      }
    }
  }
  return $found
}

# Candidates on the timing graph
proc connected_pins {inst {drivers_only 0}} {
  set pins {}
  set iterator [$inst pin_iterator]
  while {[$iterator has_next]} {
    set pin [$iterator next]
    if {[$pin net] ne "NULL" && (!$drivers_only || [$pin is_driver])} {
      lappend pins $pin
    }
  }
  $iterator finish
  return $pins
}

proc worst_slack {pins side} {
  set worst 1e30
  foreach pin $pins {
    set worst [expr {min($worst, [get_property $pin slack_$side])}]
  }
  return $worst
}

# A flop's slack covers its launch, capture and clock pins. Its hold time grows by about a picosecond
# on RVT, so a flop whose data pins hold less than the guard above the margin is not tried.
set candidates {}
set setup_pins {}
set hold_pins {}
foreach inst [sta::network_leaf_instances] {
  set dbinst [sta::sta_to_db_inst $inst]
  if {![dict exists $originals $dbinst]} {
    continue
  }
  lappend candidates $inst
  if {[[$dbinst getMaster] isSequential]} {
    set pins [connected_pins $inst]
    dict set setup_pins $inst $pins
    dict set hold_pins $inst {}
    foreach pin $pins {
      if {[get_property $pin direction] eq "input" && ![get_property $pin is_register_clock]} {
        dict lappend hold_pins $inst $pin
      }
    }
  } else {
    dict set setup_pins $inst [connected_pins $inst 1]
  }
}

proc vt_of {dbinst} {
  regexp {_ASAP7_75t_(SL|L|R)$} [[$dbinst getMaster] getName] -> vt
  return $vt
}

proc swap_vt {dbinst vt} {
  regexp {^(.*_ASAP7_75t)_(SL|L|R)$} [[$dbinst getMaster] getName] -> base old
  $dbinst swapMaster [[ord::get_db] findMaster ${base}_$vt]
}

# Highest Vt not yet refused, RVT first and LVT next for an SLVT cell
set refused {}
proc next_vt {dbinst} {
  set current [vt_of $dbinst]
  foreach vt {R L} {
    if {$vt eq $current || ($vt eq "L" && $current ne "SL")} {
      return ""
    }
    if {![dict exists $::refused $dbinst] || $vt ni [dict get $::refused $dbinst]} {
      return $vt
    }
  }
  return ""
}

# Cells a failing path may blame
# A setup path blames its own cells. A hold path also blames every cell on its nets and on its
# capture clock path, since a lighter pin speeds up the driver and a flop's clock pin loads its leaf.
proc path_cells {path nets_too} {
  set cells {}
  foreach pin [$path pins] {
    set dbinst [sta::sta_to_db_inst [$pin instance]]
    if {$dbinst ne "NULL"} {
      dict set cells $dbinst 1
    }
    set net [$pin net]
    if {$nets_too && $net ne "NULL"} {
      foreach iterm [[sta::sta_to_db_net $net] getITerms] {
        dict set cells [$iterm getInst] 1
      }
    }
  }
  return $cells
}

proc blamed_cells {scene side limits moved} {
  set blamed {}
  set explained {}
  set pins [get_pins [dict keys $limits]]
  foreach end [find_timing_paths -scenes $scene -path_delay $side -to $pins -unique_paths_to_endpoint \
                 -group_path_count [expr {20 * [llength $pins]}] -endpoint_path_count 5 \
                 -slack_max [tcl::mathfunc::max {*}[dict values $limits]]] {
    set pin [get_full_name [$end pin]]
    if {[sta::time_sta_ui [$end slack]] >= [dict get $limits $pin]} {
      continue
    }
    set cells [path_cells [$end path] [expr {$side eq "min"}]]
    if {$side eq "min" && [$end target_clk_path] ne "NULL"} {
      set cells [dict merge $cells [path_cells [$end target_clk_path] 1]]
    }
    foreach dbinst [dict keys $cells] {
      if {[dict exists $moved $dbinst]} {
        dict set blamed $dbinst 1
        dict set explained $pin 1
      }
    }
  }

  # A loss no path explains falls on the round's cells in the endpoint's fanin.
  foreach pin [dict keys $limits] {
    if {[dict exists $explained $pin]} {
      continue
    }
    foreach cell [get_cells -of_objects [get_fanin -to [get_pins $pin] -flat]] {
      set dbinst [sta::sta_to_db_inst $cell]
      if {[dict exists $moved $dbinst]} {
        dict set blamed $dbinst 1
        dict set explained $pin 1
      }
    }
    if {![dict exists $explained $pin]} {
      return $moved
    }
  }
  return $blamed
}

# Rounds, largest slack first
# Each round raises every candidate whose slack clears the threshold, then reverts the raised cells
# that a failing endpoint blames and times again, until the rule holds. A reverted SLVT cell may try
# LVT in a later round.
set round_log {}
set guarded {}
set tried 0
set reverted_total 0
foreach threshold {250 160 100 65 45 32} {
  set round_start [clock milliseconds]
  set moved {}
  foreach inst $candidates {
    set dbinst [sta::sta_to_db_inst $inst]
    set vt [next_vt $dbinst]
    if {$vt eq "" || [worst_slack [dict get $setup_pins $inst] max] < $threshold} {
      continue
    }
    if {[dict exists $hold_pins $inst] && [worst_slack [dict get $hold_pins $inst] min] < $hold_margin + $flop_hold_guard} {
      dict set guarded $dbinst 1
      continue
    }
    dict unset guarded $dbinst
    dict set moved $dbinst [vt_of $dbinst]
  }
  dict for {dbinst vt} $moved {
    swap_vt $dbinst [next_vt $dbinst]
  }
  set raised [dict size $moved]

  set passes 0
  while {[dict size [set failing [violations]]]} {
    if {[incr passes] > 25} {
      error "vt_recover: the round at $threshold ps does not settle"
    }
    set blamed {}
    dict for {key limits} $failing {
      lassign [split $key ,] scene side
      set blamed [dict merge $blamed [blamed_cells $scene $side $limits $moved]]
    }
    dict for {dbinst one} $blamed {
      dict lappend refused $dbinst [vt_of $dbinst]
      swap_vt $dbinst [dict get $moved $dbinst]
      dict unset moved $dbinst
    }
  }
  incr tried $raised
  incr reverted_total [expr {$raised - [dict size $moved]}]
  lappend round_log [format "%9d %8d %8d %8d %9.0f" $threshold $raised [dict size $moved] [expr {$passes + 1}] \
    [expr {([clock milliseconds] - $round_start) / 1000.0}]]
  puts "vt_recover: round $threshold ps kept [dict size $moved] of $raised"
}

set figures_after [timing_figures]
set mix_after [vt_mix]

# Swaps by kind
set swaps {}
dict for {dbinst master} $originals {
  set from [regsub {.*_} [$master getName] ""]
  set to [vt_of $dbinst]
  if {$from ne $to} {
    dict incr swaps "[expr {[$master isSequential] ? {flop} : {logic}}] $from to $to"
  }
}

# Worst setup paths after recovery and why their cells kept a low Vt
proc low_vt_reason {dbinst} {
  if {![dict exists $::originals $dbinst]} {
    return [expr {[regexp {^ICG} [[$dbinst getMaster] getName]] ? "clock gate" : "on a clock net"}]
  }
  if {[dict exists $::refused $dbinst]} {
    return "[join [dict get $::refused $dbinst] /] refused by the rule"
  }
  if {[dict exists $::guarded $dbinst]} {
    return "flop hold guard"
  }
  return "below every threshold"
}

set path_lines {}
set worst_ends [find_timing_paths -scenes slow -path_delay max -group_path_count 10 -endpoint_path_count 1 -sort_by_slack]
foreach end [lrange $worst_ends 0 9] {
  set counts {SL 0 L 0 R 0}
  set reasons {}
  foreach dbinst [dict keys [path_cells [$end path] 0]] {
    if {![regexp {_ASAP7_75t_(SL|L|R)$} [[$dbinst getMaster] getName] -> vt]} {
      continue
    }
    dict incr counts $vt
    if {$vt ne "R"} {
      dict incr reasons [low_vt_reason $dbinst]
    }
  }
  set why {}
  dict for {reason count} $reasons {
    lappend why "$count $reason"
  }
  lappend path_lines [format "%8.1f  %4d %4d %4d  %s" [sta::time_sta_ui [$end slack]] [dict get $counts SL] \
    [dict get $counts L] [dict get $counts R] [get_full_name [$end pin]]] "          [join $why {, }]"
}

set kept_low {}
dict for {dbinst master} $originals {
  if {[vt_of $dbinst] ne "R"} {
    dict incr kept_low "[vt_of $dbinst], [low_vt_reason $dbinst]"
  }
}

# Router check after the swaps
# The check reads the database afresh, so it sees the new masters. A marker that the input lacks
# fails the stage.
drt::check_drc -output_file $drc_after
finish_session $drc_session $flow_out/logs/$stage.drc_before.log

proc drc_markers {file} {
  set markers {}
  set channel [open $file]
  set text [read $channel]
  close $channel
  foreach {all type sources box} [regexp -all -inline {violation type: ([^\n]*)\n\s*srcs: ([^\n]*)\n\s*bbox = ([^\n]*)} $text] {
    dict incr markers "$type | $sources | $box"
  }
  return $markers
}

set markers_before [drc_markers $drc_before]
set markers_after [drc_markers $drc_after]
set new_markers {}
dict for {marker count} $markers_after {
  if {$count > [expr {[dict exists $markers_before $marker] ? [dict get $markers_before $marker] : 0}]} {
    lappend new_markers $marker
  }
}

# Report
proc mix_line {label mix} {
  set total [expr {[dict get $mix SL] + [dict get $mix L] + [dict get $mix R]}]
  set line [format "%-8s %7d" $label $total]
  foreach vt {L SL R} {
    append line [format " %7d %5.1f%%" [dict get $mix $vt] [expr {100.0 * [dict get $mix $vt] / $total}]]
  }
  return $line
}

set channel [open $report_file w]
puts $channel "stage $stage"
puts $channel "elapsed_s [expr {[clock seconds] - $stage_start}]"
puts $channel ""
puts $channel "Vt mix by instance count, every cell with an L, SL or R master but tap, fill and decap"
puts $channel "            cells      LVT            SLVT            RVT"
puts $channel [mix_line before $mix_before]
puts $channel [mix_line after $mix_after]
puts $channel ""
puts $channel "Timing on extracted parasitics (ps), worst and total negative slack"
puts $channel "mode        check          before WNS  before TNS   after WNS   after TNS"
foreach {scene side} $checks {
  set mode [expr {[string match shift_* $scene] ? "scan_shift" : "func"}]
  set corner [regsub {^shift_} $scene ""]
  lassign [dict get $figures_before $scene,$side] wns_before tns_before
  lassign [dict get $figures_after $scene,$side] wns_after tns_after
  puts $channel [format "%-11s %-13s %11.2f %11.2f %11.2f %11.2f" $mode "[expr {$side eq {max} ? {setup} : {hold}}] $corner" \
    $wns_before $tns_before $wns_after $tns_after]
}
puts $channel ""
puts $channel "Rule: every endpoint keeps at least the smaller of its closed slack and its check's margin,"
puts $channel "[format %.0f $setup_margin] ps for setup at slow and [format %.0f $hold_margin] ps for hold at fast and slow, in func and scan_shift,"
puts $channel "or the check's closed worst slack where that is larger, so no check loses worst slack."
puts $channel "Flops are tried only with [format %.0f [expr {$hold_margin + $flop_hold_guard}]] ps of hold at their data pins."
puts $channel ""
puts $channel "Rounds"
puts $channel "threshold   raised     kept   passes   seconds"
foreach line $round_log {
  puts $channel $line
}
puts $channel ""
puts $channel "Swaps kept of [dict size $originals] candidates ($tried tried, $reverted_total reverted)"
foreach kind [lsort [dict keys $swaps]] {
  puts $channel [format "  %-18s %7d" $kind [dict get $swaps $kind]]
}
puts $channel "Left alone: $clock_cells cells on clock nets with an L or SL master, the clock gates, the register files"
puts $channel "Candidates still below RVT"
foreach kind [lsort [dict keys $kept_low]] {
  puts $channel [format "  %-34s %7d" $kind [dict get $kept_low $kind]]
}
puts $channel ""
puts $channel "Ten worst setup paths at slow after recovery, cells by Vt and why the low ones stayed"
puts $channel "   slack    SL    L    R  endpoint"
foreach line $path_lines {
  puts $channel $line
}
puts $channel ""
puts $channel "Masters checked against the three LEFs: [dict size $checked_cells] cells, each the same in L, SL and R"
puts $channel "Router check: [tcl::mathop::+ 0 {*}[dict values $markers_before]] markers before, [tcl::mathop::+ 0 {*}[dict values $markers_after]] after, [llength $new_markers] new"
foreach marker [lrange $new_markers 0 19] {
  puts $channel "  new: $marker"
}
close $channel
puts [exec cat $report_file]

if {[llength $new_markers]} {
  error "vt_recover: the router check finds [llength $new_markers] new markers, see $drc_after"
}
write_db $flow_out/$stage.odb
