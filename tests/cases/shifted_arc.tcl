# ============================================================================
# shifted_arc.tcl    Views with one setup arc shifted by 30 ps
# ============================================================================

# Copies the late and early views of the three corners and takes 30 ps off
# the setup constraint of wr_valid in the late SS view, which makes the
# view optimistic at the SoC.
set template $::env(LIBERTY)
file mkdir $::env(OUTPUT)

foreach corner {SS TT FF} {
  set source [string map [list CORNER $corner] $template]
  set file [open $source]
  set text [read $file]
  close $file

  if {$corner eq "SS"} {
    set pin   [string first {pin("wr_valid")} $text]
    set setup [string first {timing_type : setup_rising;} $text $pin]
    if {$pin < 0 || $setup < 0} {
      error "no setup arc of wr_valid in $source"
    }
    foreach constraint {rise_constraint fall_constraint} {
      set start [string first $constraint $text $setup]
      regexp -start $start -indices {values\("([^"]*)"\)} $text -> range
      set shifted [lmap value [split [string range $text {*}$range] ,] {format %.5f [expr {[string trim $value] - 30.0}]}]
      set text [string replace $text {*}$range [join $shifted ,]]
    }
  }

  set file [open $::env(OUTPUT)/[file tail $source] w]
  puts -nonewline $file $text
  close $file
}

foreach corner {SS TT FF} {
  set early [file rootname [string map [list CORNER $corner] $template]]_early.lib
  file copy -force $early $::env(OUTPUT)/[file tail $early]
}
