# Vt recovery after detailed routing, on extracted parasitics in both modes

set flow_out $::env(FLOW_OUT)
set platform $::env(FLOW_HOME)/platforms/asap7
set stage_start [clock seconds]
set stage 5_3_vt_recover
set input_odb $flow_out/5_2_detail_route.odb
set threads [ord::thread_count]
set report_file $flow_out/reports/$stage.txt
set spef $flow_out/$stage.spef
set drc_before $flow_out/reports/$stage.drc_before.rpt
set drc_after $flow_out/reports/$stage.drc.rpt
file mkdir $flow_out/reports $flow_out/logs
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

proc finish_session {channel log} {
  if {[catch {close $channel} message]} {
    error "vt_recover: the session logged in $log failed: $message"
  }
}

set extraction [start_session $flow_out/logs/$stage.extract.log "
  read_db $input_odb
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $spef.part
  file rename -force $spef.part $spef
"]

# Run-time copies of the flop and clock gate libraries
# The kit's clock gates carry a when condition on their arcs, so OpenSTA passes no clock edge through
# a gate whose enable or test enable is held at 1, and the registers behind it in scan shift go
# untimed. The copies leave the condition out, as the sign-off's own copies do.
set liberty $flow_out/liberty
file mkdir $liberty
foreach process {SS FF TT} {
  foreach tag {R L SL} {
    set name asap7sc7p5t_SEQ_${tag}VT_${process}_nldm_220123.lib
    set channel [open $platform/lib/NLDM/$name]
    set text [read $channel]
    close $channel
    set count [regsub -all {when : "\(ENA\) \+ \(!ENA \* SE\)";} $text {} text]
    if {$count == 0} {
      error "vt_recover: $name has no clock gate condition to leave out"
    }
    set channel [open $liberty/$name.part w]
    puts -nonewline $channel $text
    close $channel
    file rename -force $liberty/$name.part $liberty/$name
  }
}

read_db $input_odb
set block [ord::get_db_block]
finish_session $extraction $flow_out/logs/$stage.extract.log

# Router check of the input in a session of its own, beside the recovery
set drc_session [start_session $flow_out/logs/$stage.drc_before.log "
  read_db $input_odb
  drt::check_drc -output_file $drc_before.part
  file rename -force $drc_before.part $drc_before
"]

# Timing sessions
# Each mode at each corner is timed in an OpenROAD of its own, with one corner's Liberty, as the
# sign-off times it. Every swap goes to all of them. TT is reported, not held.
set held {func_SS func_FF scan_shift_SS scan_shift_FF}
set reported {func_TT scan_shift_TT}
set session_threads [expr {max(1, $threads / 4)}]

proc start_timing {key} {
  global flow_out stage input_odb spef liberty session_threads
  regexp {^(.*)_(SS|FF|TT)$} $key -> mode process
  set channel [open "|env RECOVER_MODE=$mode RECOVER_PROCESS=$process RECOVER_ODB=$input_odb RECOVER_SPEF=$spef \
    RECOVER_LIBERTY=$liberty openroad -no_init -no_splash -threads $session_threads 2>@1" r+]
  fconfigure $channel -buffering line
  set ::sessions($key) $channel
  set ::session_logs($key) [open $flow_out/logs/$stage.$key.log w]
  puts $channel {if {[catch {source flow/recover_timing.tcl} message]} {puts "@@error [string map {\n { }} $message]"; flush stdout} else {serve ready}}
}

proc receive {key} {
  set channel $::sessions($key)
  set log $::session_logs($key)
  set lines {}
  set inside 0
  while {1} {
    if {[gets $channel line] < 0} {
      error "vt_recover: the $key timing session ended, see its log"
    }
    if {$inside} {
      if {$line eq "@@end"} {
        break
      }
      lappend lines $line
    } elseif {$line eq "@@begin"} {
      set inside 1
    } elseif {[string match "@@error*" $line]} {
      error "vt_recover: $key: [string range $line 8 end]"
    } else {
      puts $log $line
      flush $log
    }
  }
  return $lines
}

# Sends one request to several sessions, which work on it side by side, and collects the answers.
proc ask {keys args} {
  foreach key $keys {
    puts $::sessions($key) [list serve {*}$args]
  }
  set answers {}
  foreach key $keys {
    dict set answers $key [receive $key]
  }
  return $answers
}

foreach key [concat $held $reported] {
  start_timing $key
}
foreach key [concat $held $reported] {
  receive $key
}

# Timing figures of each session, worst and total negative slack in ps
proc timing_figures {} {
  set figures {}
  dict for {key lines} [ask [concat $::held $::reported] figures] {
    foreach line $lines {
      lassign $line side wns tns
      dict set figures $key,$side [list $wns $tns]
    }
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

set figures_before [timing_figures]
set mix_before [vt_mix]

# Cells left alone
# Clock buffers and inverters, the tree's dummy loads, the clock gates and anything else on a clock
# net of either mode keep their Vt, flops apart.
set on_clock {}
dict for {key names} [ask {func_SS scan_shift_SS} clock_cells] {
  foreach name $names {
    dict set on_clock $name 1
  }
}

set originals {}
set clock_cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![regexp {_ASAP7_75t_(SL|L)$} [$master getName]] || [regexp {^(TAPCELL|FILLER|DECAP|ICG)} [$master getName]]} {
    continue
  }
  if {[dict exists $on_clock [$inst getName]]} {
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

foreach tag {L SL R} {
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


# Recovery rule
# After every round each endpoint keeps a slack of at least the smaller of its closed slack and the
# check's margin, for setup and hold at both corners in func and scan_shift. A check's margin is never
# under its closed worst slack, so no check loses worst slack.
set setup_margin 25.0
set hold_margin 5.0
set flop_hold_guard 2.0

# Slew: the kit's 320 ps limit on every pin, as the sign-off checks it, less a margin. A pin over
# the rule's limit before recovery may not get worse.
set slew_limit 320.0
set slew_margin 5.0

set candidate_names [lmap dbinst [dict keys $originals] {$dbinst getName}]
ask [concat $held $reported] set_candidates $candidate_names
set rule_lines [ask $held init_rule $setup_margin $hold_margin]
set slew_before [ask $held init_slew_rule [expr {$slew_limit - $slew_margin}]]

# Worst setup slack of each candidate over the held sessions, and for a flop its worst hold slack at
# its data pins ("-" for any other cell)
proc candidate_slacks {} {
  set slacks {}
  dict for {key lines} [ask $::held candidate_slacks] {
    foreach line $lines {
      lassign $line name setup hold
      if {[dict exists $slacks $name]} {
        lassign [dict get $slacks $name] worst_setup worst_hold
        set setup [expr {min($setup, $worst_setup)}]
        if {$hold ne "-"} {
          set hold [expr {min($hold, $worst_hold)}]
        }
      }
      dict set slacks $name [list $setup $hold]
    }
  }
  return $slacks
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

# Rounds, largest slack first
# Each round raises every candidate whose slack clears the threshold, then reverts the raised cells
# that a failing endpoint blames and times again, until the rule holds in every held session. A
# reverted SLVT cell may try LVT in a later round. A flop's hold time grows by about a picosecond
# on RVT, so a flop whose data pins hold less than the guard above the margin is not tried.
set round_log {}
set guarded {}
set sequential {}
set tried 0
set reverted_total 0
foreach threshold {250 160 100 65 45 32} {
  set round_start [clock milliseconds]
  set moved {}
  set pairs {}
  dict for {name slacks} [candidate_slacks] {
    lassign $slacks setup hold
    set dbinst [$block findInst $name]
    if {$hold ne "-"} {
      dict set sequential $dbinst 1
    }
    set vt [next_vt $dbinst]
    if {$vt eq "" || $setup < $threshold} {
      continue
    }
    if {$hold ne "-" && $hold < $hold_margin + $flop_hold_guard} {
      dict set guarded $dbinst 1
      continue
    }
    dict unset guarded $dbinst
    dict set moved $dbinst [vt_of $dbinst]
    lappend pairs $name $vt
  }
  dict for {dbinst vt} $moved {
    swap_vt $dbinst [next_vt $dbinst]
  }
  ask [concat $held $reported] swap $pairs
  set raised [dict size $moved]

  set passes 0
  while {1} {
    set failing {}
    dict for {key lines} [ask $held violations] {
      if {[llength $lines]} {
        lappend failing $key
        puts "vt_recover: round $threshold ps, $key: [llength $lines] endpoints fail the rule, first [lindex $lines 0]"
      }
    }
    if {![llength $failing]} {
      break
    }
    if {[incr passes] > 25} {
      error "vt_recover: the round at $threshold ps does not settle"
    }
    set blamed {}
    dict for {key names} [ask $failing blame] {
      foreach name $names {
        dict set blamed $name 1
      }
    }
    if {![dict size $blamed]} {
      error "vt_recover: endpoints in $failing fail the rule with no swap of the round at $threshold ps left to put back"
    }
    dict for {name one} $blamed {
      set dbinst [$block findInst $name]
      dict lappend refused $dbinst [vt_of $dbinst]
      swap_vt $dbinst [dict get $moved $dbinst]
      dict unset moved $dbinst
    }
    ask [concat $held $reported] revert [dict keys $blamed]
  }
  ask [concat $held $reported] end_round
  incr tried $raised
  incr reverted_total [expr {$raised - [dict size $moved]}]
  lappend round_log [format "%9d %8d %8d %8d %9.0f" $threshold $raised [dict size $moved] [expr {$passes + 1}] \
    [expr {([clock milliseconds] - $round_start) / 1000.0}]]
  puts "vt_recover: round $threshold ps kept [dict size $moved] of $raised"
}

set figures_after [timing_figures]
set mix_after [vt_mix]
set slew_after [ask $held slew_figures]

# Swaps by kind
set swaps {}
dict for {dbinst master} $originals {
  set from [regsub {.*_} [$master getName] ""]
  set to [vt_of $dbinst]
  if {$from ne $to} {
    dict incr swaps "[expr {[dict exists $sequential $dbinst] ? {flop} : {logic}}] $from to $to"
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
foreach line [dict get [ask func_SS worst_paths 10] func_SS] {
  lassign $line slack endpoint names
  set counts {SL 0 L 0 R 0}
  set reasons {}
  foreach name $names {
    set dbinst [$block findInst $name]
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
  lappend path_lines [format "%8.1f  %4d %4d %4d  %s" $slack [dict get $counts SL] [dict get $counts L] \
    [dict get $counts R] $endpoint] "          [join $why {, }]"
}

set kept_low {}
dict for {dbinst master} $originals {
  if {[vt_of $dbinst] ne "R"} {
    dict incr kept_low "[vt_of $dbinst], [low_vt_reason $dbinst]"
  }
}

foreach key [concat $held $reported] {
  puts $::sessions($key) exit
  catch {close $::sessions($key)}
  close $::session_logs($key)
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

proc new_drc_markers {before after} {
  set found {}
  dict for {marker count} $after {
    if {$count > [expr {[dict exists $before $marker] ? [dict get $before $marker] : 0}]} {
      lappend found $marker
    }
  }
  return $found
}

set markers_before [drc_markers $drc_before]
set markers_after [drc_markers $drc_after]
set new_markers [new_drc_markers $markers_before $markers_after]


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
puts $channel "Timing on extracted parasitics (ps), worst and total negative slack, one session a mode and corner"
puts $channel "mode        check        before WNS  before TNS   after WNS   after TNS"
foreach key [concat $held $reported] {
  regexp {^(.*)_(SS|FF|TT)$} $key -> mode process
  foreach side {max min} {
    lassign [dict get $figures_before $key,$side] wns_before tns_before
    lassign [dict get $figures_after $key,$side] wns_after tns_after
    puts $channel [format "%-11s %-11s %11.2f %11.2f %11.2f %11.2f" $mode "[expr {$side eq {max} ? {setup} : {hold}}] $process" \
      $wns_before $tns_before $wns_after $tns_after]
  }
}
puts $channel "TT is reported only. Margins and closed endpoints under them:"
dict for {key lines} $rule_lines {
  foreach line $lines {
    lassign $line side margin count
    puts $channel [format "  %-14s %-5s margin %8.2f ps, %6d endpoints" $key [expr {$side eq {max} ? {setup} : {hold}}] $margin $count]
  }
}
puts $channel ""
puts $channel "Rule: every endpoint keeps at least the smaller of its closed slack and its check's margin,"
puts $channel "[format %.0f $setup_margin] ps for setup and [format %.0f $hold_margin] ps for hold, at SS and FF in func and scan_shift,"
puts $channel "or the check's closed worst slack where that is larger, so no check loses worst slack."
puts $channel "Flops are tried only with [format %.0f [expr {$hold_margin + $flop_hold_guard}]] ps of hold at their data pins."
puts $channel "Slew: every pin at or under [format %.0f [expr {$slew_limit - $slew_margin}]] ps (the [format %.0f $slew_limit] ps limit less [format %.0f $slew_margin] ps), or under its slew"
puts $channel "before recovery where that was higher, in every held session. Pins over [format %.0f [expr {$slew_limit - $slew_margin}]] ps and the worst of them:"
puts $channel "session          before pins  worst (ps)   after pins  worst (ps)"
foreach key $held {
  lassign [lindex [dict get $slew_before $key] 0] rule_limit pins_before worst_before
  lassign [lindex [dict get $slew_after $key] 0] pins_after worst_after
  puts $channel [format "  %-14s %11d %11s %12d %11s" $key $pins_before \
    [expr {$pins_before ? [format %.2f $worst_before] : "-"}] $pins_after [expr {$pins_after ? [format %.2f $worst_after] : "-"}]]
}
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
puts $channel "Ten worst setup paths of func at SS after recovery, cells by Vt and why the low ones stayed"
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
