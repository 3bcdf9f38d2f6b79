# Clock figures of a stage: latency, skew, slew, the register file branches and the port registers

# Arrival of a rising clock at a pin, at one corner, early (min) or late (max)
proc clock_arrival {pin corner side} {
  set vertex [lindex [[get_pins $pin] vertices] 0]
  set found {}
  set paths [$vertex path_iterator rise $side]
  while {[$paths has_next]} {
    set path [$paths next]
    if {[regexp {^\S+ (\S+) \S+ \S+ \^ \(clock prop} [$path tag] -> scene] && $scene eq $corner} {
      lappend found [$path arrival]
    }
  }
  $paths finish
  if {![llength $found]} {
    return ""
  }
  return [sta::time_sta_ui [tcl::mathfunc::$side {*}$found]]
}

# The clock that reaches a register's clock pin
proc pin_clock {pin} {
  set vertex [lindex [[get_pins $pin] vertices] 0]
  set clock ""
  set paths [$vertex path_iterator rise max]
  while {[$paths has_next]} {
    regexp {^\S+ \S+ \S+ (\S+) \^ \(clock prop} [[$paths next] tag] -> clock
  }
  $paths finish
  return $clock
}

# Midway between early and late, as the port budgets count it
proc clock_arrival_mid {pin corner} {
  set early [clock_arrival $pin $corner min]
  set late [clock_arrival $pin $corner max]
  if {$early eq "" || $late eq ""} {
    return ""
  }
  return [expr {($early + $late) / 2.0}]
}

# Registers that a functional port reaches, or that reach one. Clock gates are no registers here.
proc port_registers {} {
  set inputs [get_ports {s_axis_shot_tvalid s_axis_shot_tdata[*] m_axis_tile_tready apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}]
  set outputs [get_ports {s_axis_shot_tready m_axis_tile_tvalid m_axis_tile_tdata[*] m_axis_tile_tlast m_axis_tile_tuser[*] apb_prdata[*] apb_pready apb_pslverr}]
  set clock_pins {}
  foreach pin [get_pins -of_objects [all_registers -edge_triggered] -filter "is_clock==1"] {
    dict set clock_pins [get_full_name [get_cells -of_objects $pin]] [get_full_name $pin]
  }
  set registers {}
  foreach pin [concat [get_fanout -from $inputs -endpoints_only -flat] [get_fanin -to $outputs -startpoints_only -flat]] {
    if {[get_property $pin is_port]} {
      continue
    }
    set cell [get_full_name [get_cells -of_objects $pin]]
    if {[dict exists $clock_pins $cell]} {
      dict set registers [dict get $clock_pins $cell] 1
    }
  }
  return [lsort [dict keys $registers]]
}

# Hold buffers by the kind of pin they serve: scan input, register file input or any other
# (functional). A buffer whose loads are of several kinds counts as mixed.
proc hold_buffer_kinds {} {
  set counts [dict create scan_si 0 sram 0 functional 0 mixed 0]
  foreach inst [[ord::get_db_block] getInsts] {
    if {![regexp {(^|/)hold\d+$} [$inst getName]]} {
      continue
    }
    set kinds [dict create]
    set queue [list [[$inst getFirstOutput] getNet]]
    while {[llength $queue]} {
      set net [lindex $queue 0]
      set queue [lrange $queue 1 end]
      if {[llength [$net getBTerms]]} {
        dict set kinds functional 1
      }
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set load [$iterm getInst]
        if {[[$load getMaster] isBlock]} {
          dict set kinds sram 1
        } elseif {[regexp {^(BUF|HB)} [[$load getMaster] getName]]} {
          lappend queue [[$load getFirstOutput] getNet]
        } elseif {[[$iterm getMTerm] getName] eq "SI"} {
          dict set kinds scan_si 1
        } else {
          dict set kinds functional 1
        }
      }
    }
    if {[dict size $kinds] == 1} {
      dict incr counts [lindex [dict keys $kinds] 0]
    } else {
      dict incr counts mixed
    }
  }
  return $counts
}

proc clock_report {stage} {
  global flow_out
  # The path iterators below see only arrivals that a full search has found.
  sta::with_output_to_variable search {
    report_worst_slack -max
    report_worst_slack -min
  }
  set channel [open $flow_out/reports/$stage.clock.txt w]
  set period [dict create clk 888.889 apb_pclk 10000.0]

  # Latency and skew
  set means {}
  foreach clock {clk apb_pclk} {
    set pins [get_pins -of_objects [all_registers -clock $clock] -filter "is_clock==1"]
    foreach corner {slow fast} {
      set mean [mean_clock_arrival $clock $corner]
      dict set means $clock $corner $mean
      set early [lmap pin $pins {clock_arrival $pin $corner min}]
      set late [lmap pin $pins {clock_arrival $pin $corner max}]
      set early [lsearch -all -inline -not -exact $early {}]
      set late [lsearch -all -inline -not -exact $late {}]
      # Register files count among the registers here, and their early branches set the earliest.
      puts $channel [format "%s_%s_latency_ps mean %.1f earliest %.1f latest %.1f spread %.1f" $clock $corner \
        $mean [tcl::mathfunc::min {*}$early] [tcl::mathfunc::max {*}$late] \
        [expr {[tcl::mathfunc::max {*}$late] - [tcl::mathfunc::min {*}$early]}]]
    }
  }
  file delete $flow_out/reports/$stage.skew.txt
  foreach corner {slow fast} {
    report_clock_skew -scenes $corner -digits 1 >> $flow_out/reports/$stage.skew.txt
  }

  # Slew at clock pins, registers and register files
  # Only the slow and fast corners are loaded, and the slow corner's slew bounds the typical one.
  set worst 0.0
  set worst_pin ""
  foreach pin [concat [get_pins -of_objects [all_registers] -filter "is_clock==1"] \
      [get_pins -quiet -hierarchical */rclk] [get_pins -quiet -hierarchical */wclk]] {
    set slew [get_property $pin slew_max]
    if {$slew > $worst} {
      set worst $slew
      set worst_pin [get_full_name $pin]
    }
  }
  puts $channel [format "clock_slew_slow_max_ps %.1f at %s" $worst $worst_pin]

  # Register files against the registers that launch into them, early at the fast corner
  foreach pin [get_pins -quiet -hierarchical */u_macro/rclk] {
    set macro [get_full_name [get_cells -of_objects $pin]]
    set launch {}
    foreach start [get_fanin -to [get_pins $macro/*_in*] -startpoints_only -flat] {
      if {[get_property $start is_clock] && ![string match $macro/* [get_full_name $start]]} {
        set arrival [clock_arrival $start fast min]
        if {$arrival ne ""} {
          lappend launch $arrival
        }
      }
    }
    # The lead that the file's inputs need, from their worst hold slack, as the specification derives it
    set lead [expr {[tcl::mathfunc::min {*}$launch] - [clock_arrival $pin fast min]}]
    set hold [tcl::mathfunc::min {*}[lmap input [get_pins $macro/*_in*] {get_property $input slack_min}]]
    puts $channel [format "sram %-36s fast_early %.1f earliest_launch %.1f lead %.1f slow_early %.1f hold %.1f lead_needed %.1f" \
      $macro [clock_arrival $pin fast min] [tcl::mathfunc::min {*}$launch] $lead [clock_arrival $pin slow min] \
      $hold [expr {$lead - $hold / 1.105 + 5.0}]]
  }

  # Port registers against the mean, midway between early and late at each corner
  set worst 0.0
  set worst_pin ""
  set count 0
  set over 0
  foreach pin [port_registers] {
    set clock [pin_clock $pin]
    if {$clock eq ""} {
      continue
    }
    # 5% of the period, and at least 30 ps
    set limit [expr {max(30.0, 0.05 * [dict get $period $clock])}]
    foreach corner {slow fast} {
      set mid [clock_arrival_mid $pin $corner]
      if {$mid eq ""} {
        continue
      }
      set off [expr {$mid - [dict get $means $clock $corner]}]
      if {$clock eq "clk" && abs($off) > abs($worst)} {
        set worst $off
        set worst_pin "$pin $corner"
      }
      if {abs($off) > $limit} {
        incr over
      }
    }
    incr count
  }
  puts $channel [format "port_registers %d clk_worst_off_mean_ps %.1f at %s over_limit %d" $count $worst $worst_pin $over]
  set kinds [hold_buffer_kinds]
  puts $channel [format "hold_buffers scan_si %d sram %d functional %d mixed %d" \
    [dict get $kinds scan_si] [dict get $kinds sram] [dict get $kinds functional] [dict get $kinds mixed]]
  close $channel
  puts [exec cat $flow_out/reports/$stage.clock.txt]
}
