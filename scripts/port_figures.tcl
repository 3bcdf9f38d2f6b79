# Port register arrivals and slack at the ports, one corner a session, for the integration notes
# Usage: env PORT_ODB=... PORT_SPEF=... PORT_PROCESS=SS|FF PORT_OUT=file openroad -exit scripts/port_figures.tcl
# Clock arrivals are midway between early and late at the register clock pins, as the port budgets
# count them. Slack is the worst over paths from an interface's inputs or to its outputs.

set platform $::env(FLOW_HOME)/platforms/asap7
set process $::env(PORT_PROCESS)
suppress_message STA 1212
foreach tag {R L SL} {
  read_liberty $platform/lib/NLDM/asap7sc7p5t_AO_${tag}VT_${process}_nldm_211120.lib.gz
  read_liberty $platform/lib/NLDM/asap7sc7p5t_INVBUF_${tag}VT_${process}_nldm_220122.lib.gz
  read_liberty $platform/lib/NLDM/asap7sc7p5t_OA_${tag}VT_${process}_nldm_211120.lib.gz
  read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_${tag}VT_${process}_nldm_220123.lib
  read_liberty $platform/lib/NLDM/asap7sc7p5t_SIMPLE_${tag}VT_${process}_nldm_211120.lib.gz
}
read_liberty $platform/lib/NLDM/fakeregfile_128x64.lib
read_db $::env(PORT_ODB)
read_spef $::env(PORT_SPEF)
set ::clock_tree_built 1
read_sdc constraints/func.sdc

proc arrival {pin side} {
  if {[llength $pin] != 1} {
    error "arrival: not one pin: $pin"
  }
  set vertex [lindex [$pin vertices] 0]
  set found {}
  set paths [$vertex path_iterator rise $side]
  while {[$paths has_next]} {
    set path [$paths next]
    if {[string match "*(clock prop*" [$path tag]]} {
      lappend found [$path arrival]
    }
  }
  $paths finish
  if {![llength $found]} {
    error "no clock arrival at $pin"
  }
  return [sta::time_sta_ui [tcl::mathfunc::$side {*}$found]]
}

proc registers_of {pins} {
  set names {}
  foreach pin $pins {
    if {[get_property $pin is_port]} {
      continue
    }
    set cell [get_cells -of_objects $pin]
    set master [[sta::sta_to_db_inst $cell] getMaster]
    if {![$master isSequential] || [string match ICG* [$master getName]]} {
      continue
    }
    set clock [get_pins -of_objects $cell -filter "is_clock==1"]
    if {[llength $clock] == 1} {
      dict set names [get_full_name $clock] $clock
    }
  }
  return [dict values $names]
}

set interfaces {
  {shot_input in {s_axis_shot_tvalid s_axis_shot_tdata[*]}}
  {s_axis_shot_tready out {s_axis_shot_tready}}
  {tile_output out {m_axis_tile_tvalid m_axis_tile_tdata[*] m_axis_tile_tlast m_axis_tile_tuser[*]}}
  {m_axis_tile_tready in {m_axis_tile_tready}}
  {apb_input in {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}}
  {apb_output out {apb_prdata[*] apb_pready apb_pslverr}}
}

report_worst_slack -max
report_worst_slack -min
set channel [open $::env(PORT_OUT) w]
puts $channel "process $process"

# Arrivals first: a search filtered by -from or -to leaves the path iterators unusable.
set ranges {}
foreach interface $interfaces {
  lassign $interface name direction patterns
  set ports [get_ports $patterns]
  if {$direction eq "in"} {
    set pins [get_fanout -from $ports -endpoints_only -flat]
  } else {
    set pins [get_fanin -to $ports -startpoints_only -flat]
  }
  set registers [registers_of $pins]
  if {![llength $registers]} {
    error "$name: no registers"
  }
  set mids [lmap pin $registers {expr {([arrival $pin min] + [arrival $pin max]) / 2.0}}]
  dict set ranges $name [list [llength $registers] [tcl::mathfunc::min {*}$mids] [tcl::mathfunc::max {*}$mids]]
}
foreach interface $interfaces {
  lassign $interface name direction patterns
  set ports [get_ports $patterns]
  set side [expr {$direction eq "in" ? "-from" : "-to"}]
  # A search frees the path ends of the one before, so each slack is read at once.
  set slacks {}
  foreach delay {max min} {
    set ends [find_timing_paths $side $ports -path_delay $delay -group_path_count 1]
    if {![llength $ends]} {
      error "$name: no $delay paths"
    }
    lappend slacks [sta::time_sta_ui [[lindex $ends 0] slack]]
  }
  lassign $slacks setup hold
  lassign [dict get $ranges $name] count low high
  puts $channel [format "%-20s registers %4d  arrival %7.1f to %7.1f ps  setup %9.1f ps  hold %7.1f ps" $name \
    $count $low $high $setup $hold]
}
close $channel
