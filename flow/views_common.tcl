# Libraries and constraints for the view sessions, each with the corners it names

set platform $::env(FLOW_HOME)/platforms/asap7
set vt_tags {L SL R}
set sram_master fakeregfile_128x64
set corner_process {slow SS fast FF}

proc read_view_lefs {} {
  global platform vt_tags sram_master
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach tag $vt_tags {
    read_lef $platform/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
  }
  read_lef $platform/lef/$sram_master.lef
}

# Standard cells come first, so the session takes their units (ps, fF) for the constraints.
proc read_view_liberty {corners} {
  global platform vt_tags sram_master corner_process
  source $platform/liberty_suppressions.tcl
  suppress_message STA 1111
  suppress_message STA 1140
  define_corners {*}$corners
  foreach corner $corners {
    set process [dict get $corner_process $corner]
    foreach tag $vt_tags {
      foreach family {AO_211120.lib.gz INVBUF_220122.lib.gz OA_211120.lib.gz SEQ_220123.lib SIMPLE_211120.lib.gz} {
        lassign [split $family _] kind release
        read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_${kind}_${tag}VT_${process}_nldm_$release
      }
    }
    read_liberty -corner $corner $platform/lib/NLDM/$sram_master.lib
  }
}

proc read_view_parasitics {corners spef} {
  foreach corner $corners {
    read_spef -corner $corner $spef
  }
}

# A name in the constraints that matches nothing is an error here, not a warning.
proc read_view_constraints {sdc} {
  rename ::sta::sta_warn ::sta::sta_warn_quiet
  proc ::sta::sta_warn {id msg} {
    error "constraints: $msg"
  }
  set failed [catch {read_sdc $sdc} message]
  rename ::sta::sta_warn {}
  rename ::sta::sta_warn_quiet ::sta::sta_warn
  if {$failed} {
    error $message
  }
}

# Views
# A view starts with a line that names its generator. It is written under another name and renamed
# at the end, so that a failed session leaves no view behind.

proc read_text {file} {
  set channel [open $file]
  set text [read $channel]
  close $channel
  return $text
}

proc write_view {view header text} {
  set channel [open $view.part w]
  puts $channel $header
  puts -nonewline $channel $text
  close $channel
  file rename -force $view.part $view
}
