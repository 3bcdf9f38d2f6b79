# Workload power of one database by group and unit, with the sign-off's libraries, activity and loads
#
# Reads POWER_ODB with POWER_SPEF (or placement estimates when that is empty), the typical Liberty,
# and from the sign-off run in POWER_SIGNOFF its activity, port loads and register file view, and
# writes one line an instance to POWER_TABLE.

set platform $::env(FLOW_HOME)/platforms/asap7
set vt_tags {R L SL}

suppress_message STA 1212
foreach tag $vt_tags {
  foreach family {AO_211120.lib.gz INVBUF_220122.lib.gz OA_211120.lib.gz SEQ_220123.lib SIMPLE_211120.lib.gz} {
    lassign [split $family _] kind release
    read_liberty $platform/lib/NLDM/asap7sc7p5t_${kind}_${tag}VT_TT_nldm_$release
  }
}
set signoff_out $::env(POWER_SIGNOFF)
read_liberty $signoff_out/power/macro0.lib

read_db $::env(POWER_ODB)
set spef $::env(POWER_SPEF)
if {$spef ne ""} {
  sta::set_path_divider [lindex [exec grep -m1 DIVIDER $spef] 1]
  read_spef $spef
  sta::set_path_divider /
} else {
  source $platform/setRC.tcl
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
}
set_cmd_units -time ns -capacitance pF -resistance kOhm
source $signoff_out/power/ports.sdc
namespace eval ::so {}
source $signoff_out/activity/activity.tcl

set block [ord::get_db_block]

# Unit of an instance
# Cells inside a unit carry its instance name. Cells that the flow added at the top (clock, hold and
# repair buffers) take the unit of the registers and gates that they drive, through buffers; a cell
# that reaches several units is shared.
proc hierarchy_unit {name} {
  set name [string map {\\ {}} $name]
  if {![regexp {^(g_\w+\[\d+\]\.u_\w+|u_\w+)/} $name -> top]} {
    return ""
  }
  regsub {\[\d+\]} $top {} top
  regsub {^g_} $top {} top
  regsub {\.u_\w+$} $top {} top
  regsub {^u_} $top {} top
  return $top
}

proc load_unit {inst} {
  set units [dict create]
  set seen [dict create]
  set queue {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      lappend queue [$iterm getNet]
    }
  }
  while {[llength $queue] && [dict size $units] < 2} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    if {[llength [$net getBTerms]]} {
      dict set units ports 1
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set load [$iterm getInst]
      set unit [hierarchy_unit [$load getName]]
      if {$unit ne ""} {
        dict set units $unit 1
      } else {
        foreach output [$load getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend queue [$output getNet]
          }
        }
      }
    }
  }
  if {[dict size $units] == 1} {
    return [lindex [dict keys $units] 0]
  }
  return shared
}

# Group of an instance
proc on_clock_net {inst} {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm getSigType] ni {POWER GROUND} && $net ne "NULL" && [$net getSigType] eq "CLOCK"} {
      return 1
    }
  }
  return 0
}

proc instance_group {inst} {
  set master [[$inst getMaster] getName]
  if {[[$inst getMaster] isBlock]} {
    return register_file
  }
  if {[regexp {^(TAPCELL|FILLER|DECAP)} $master]} {
    return physical
  }
  if {[string match ICG* $master]} {
    return clock_gate
  }
  if {[regexp {^(DFF|SDF|DHL|DLL|ASYNC)} $master]} {
    return register
  }
  if {[regexp {^(BUF|INV|CKINV)} $master] && [on_clock_net $inst]} {
    return clock_buffer
  }
  if {[regexp {(^|/)hold\d+$} [$inst getName]]} {
    return hold_buffer
  }
  return combinational
}

set scene [sta::cmd_scene]
set rows {}
set registers {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set group [instance_group $inst]
  set unit [hierarchy_unit $name]
  if {$unit eq ""} {
    set unit [load_unit $inst]
  }
  set sta_inst [get_cells [string map {\\ {}} $name]]
  set power [sta::instance_power $sta_inst $scene]
  lappend rows [list [string map {\\ {}} $name] [[$inst getMaster] getName] $group $unit {*}$power]
  if {$group eq "register"} {
    lappend registers $sta_inst
  }
}

# Register clock pins
# With every data pin of the registers held still, what remains of their internal power is the
# clock pin's. The registers' outputs are held too, so this pass changes nothing but the registers.
set clock_part [dict create]
foreach sta_inst $registers {
  foreach pin [get_pins -of_objects $sta_inst] {
    if {![get_property $pin is_clock] && [get_property $pin direction] in {input output}} {
      sta::set_power_pin_activity $pin 0.0 0.0
    }
  }
}
foreach sta_inst $registers {
  dict set clock_part [get_full_name $sta_inst] [lindex [sta::instance_power $sta_inst $scene] 0]
}

set channel [open $::env(POWER_TABLE) w]
puts $channel "instance\tcell\tgroup\tunit\tinternal_w\tswitching_w\tleakage_w\ttotal_w\tclock_pin_internal_w"
foreach row $rows {
  set name [lindex $row 0]
  set clock_pin [expr {[dict exists $clock_part $name] ? [dict get $clock_part $name] : 0.0}]
  puts $channel [join [concat $row $clock_pin] \t]
}
close $channel
puts "POWER_SPLIT [llength $rows] instances"
