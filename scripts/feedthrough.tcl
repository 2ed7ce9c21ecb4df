# ============================================================================
# feedthrough.tcl    Feedthrough delays and clock-to-request match
# ============================================================================

source scripts/checks_common.tcl

set script   [info script]
set corners  {SS FF}
set limit_ps 200.0
set match_ps 20.0

# ----------------------------------------------------------------------------
# One corner
# ----------------------------------------------------------------------------

# Each input on the south or north edge is followed to its twin on the
# other edge, rising and falling at the twin. No clock is defined, so
# s_hclk to n_hclk is timed like the requests.
if {[info exists ::env(CHECK_CORNER)]} {
  set corner $::env(CHECK_CORNER)
  read_corner_liberty $corner
  read_db [existing [setting ODB build/pangani_wpc/6_final.odb]]
  puts "parasitics: [read_parasitics $corner]"

  # The ports as characterized, and as the SDC bounds these paths. The
  # delays are nominal.
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
  set_load 5 [all_outputs]

  set inputs [get_ports -filter "direction == input" {s_* n_*}]
  if {[llength $inputs] == 0} {
    error "no south or north inputs"
  }
  foreach port $inputs {
    set name [get_name $port]
    set twin [expr {[string match s_* $name] ? "n_" : "s_"}][string range $name 2 end]
    if {[llength [get_ports -quiet $twin]] != 1} {
      error "$name has no twin $twin"
    }
    set delays {}
    foreach edge {rise fall} {
      set ends [find_timing_paths -from $port -${edge}_to [get_ports $twin] -unconstrained -path_delay max]
      if {[llength $ends] == 0} {
        error "no path from $name to $twin"
      }
      set points [get_property [lindex $ends 0] points]
      lappend delays [ps [expr {[get_property [lindex $points end] arrival] - [get_property [lindex $points 0] arrival]}]]
    }
    figure $name>$twin [join $delays /]
  }
  exit 0
}

# ----------------------------------------------------------------------------
# Every corner
# ----------------------------------------------------------------------------

# The upper instance takes its clock and requests through this block, so
# each request edge is held to the rising clock edge.
run_check feedthrough {
  set failures 0
  set summary {}
  dict for {corner result} [corner_sessions $openroad_session $script $corners] {
    lassign $result status figures
    if {$status != 0} {
      puts "the $corner session failed"
      incr failures
      continue
    }
    if {![dict exists $figures s_hclk>n_hclk]} {
      error "$corner: no figure for s_hclk to n_hclk"
    }
    set clock [lindex [split [dict get $figures s_hclk>n_hclk] /] 0]

    set worst [dict create north {0 ""} south {0 ""} match {0 ""}]
    dict for {path value} $figures {
      lassign [split $path >] from to
      set way [expr {[string match s_* $from] ? "north" : "south"}]
      foreach delay [split $value /] {
        if {$delay > [lindex [dict get $worst $way] 0]} {
          dict set worst $way [list $delay $path]
        }
        if {$delay > $limit_ps} {
          puts "$corner  $from to $to takes $delay ps"
          incr failures
        }
        if {$way eq "north" && $from ne "s_hclk"} {
          set offset [expr {abs($delay - $clock)}]
          if {$offset > [lindex [dict get $worst match] 0]} {
            dict set worst match [list $offset $path]
          }
          if {$offset > $match_ps} {
            incr failures
          }
        }
      }
    }
    dict for {kind entry} $worst {
      lassign $entry value path
      puts [format "%s  worst %-5s %6.1f ps  %s" $corner $kind $value [string map {> " to "} $path]]
    }
    lappend summary [format "%s: north %.1f, south %.1f, clock %.1f, match %.1f ps" $corner \
      [lindex [dict get $worst north] 0] [lindex [dict get $worst south] 0] $clock [lindex [dict get $worst match] 0]]
  }
  if {[llength $summary] == 0} {
    error "every corner session failed"
  }
  verdict feedthrough $failures "[join $summary {; }] (limits [ps $limit_ps] and [ps $match_ps] ps)"
}
