# ============================================================================
# clock_leaves.tcl    Late leaf buffers hung on a nearer branch of their tree
# ============================================================================

# Sourced by flow/cts.tcl when cts_late_leaf_ps is set (the 1.1 GHz grade).
#
# The tree builder can give one branch buffer leaves far from it: in the
# grade's run release-g4, clkbuf_3_3_0_cclk_tree_regs at x = 33.5 um drove
# leaves out to x = 94 um, whose 100 registers reached the clock about 29
# to 46 ps after the mean of all cclk registers at SS, where the port
# registers may differ from it by 45.45 ps at 909 ps (runs/grade_1100.rst).
#
# Each leaf buffer whose registers arrive later than the clock's mean by
# more than the limit is tried on the branch nets nearest to it: nets that
# drive other leaf buffers of the same clock and that reach the same net as
# its own branch through buffers alone, so that no clock gate comes between
# a register and its clock that was not there before. A move is kept when it
# lowers the largest distance of any register of that clock from the
# clock's mean at the slow corner, on placement parasitics; otherwise the
# leaf goes back. A leaf that is not a buffer, or whose branch is not driven
# by one, is left.

namespace eval clock_leaves {
  variable corner slow
  variable candidates 4
  variable rounds 12
}

# {clock {leaf {registers...}}} and {clock {register seconds}} at the
# slow corner, for every register behind a leaf.
proc clock_leaves::survey {} {
  variable corner
  set flat [dict create]
  set times [dict create]
  dict for {clock pins} [::clock_arrival::latencies [::clock_arrival::macros]] {
    dict for {pin corners} $pins {
      if {![dict exists $corners $corner]} continue
      set inst [sta::sta_to_db_inst [$pin instance]]
      set term [lindex [split [sta::get_full_name $pin] /] end]
      set driver [clock_leaves::driver [[$inst findITerm $term] getNet]]
      if {$driver eq ""} continue
      dict lappend flat [list $clock [$driver getName]] $inst
      dict set times $clock [$inst getName] [dict get $corners $corner]
    }
  }
  set leaves [dict create]
  dict for {key insts} $flat {
    dict set leaves {*}$key $insts
  }
  return [list $leaves $times]
}

proc clock_leaves::driver {net} {
  if {$net eq "NULL"} {
    return ""
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

# The net where a chain of buffers up from this net begins: the clock port's
# net for the plain tree, or a clock gate's output for a gated branch.
proc clock_leaves::origin {net} {
  while {1} {
    set driver [clock_leaves::driver $net]
    if {![clock_leaves::is_buffer $driver]} {
      return $net
    }
    set net [[$driver findITerm A] getNet]
    if {$net eq "NULL"} {
      return ""
    }
  }
}

# The nets below a net, through buffers alone, that drive a buffer.
proc clock_leaves::tree_nets {net} {
  set found {}
  set pending [list $net]
  while {[llength $pending] > 0} {
    set pending [lassign $pending net]
    set drives 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {![clock_leaves::is_buffer $inst]} continue
      set drives 1
      set out [[$inst findITerm Y] getNet]
      if {$out ne "NULL"} {
        lappend pending $out
      }
    }
    if {$drives} {
      lappend found $net
    }
  }
  return $found
}

proc clock_leaves::is_buffer {inst} {
  return [expr {$inst ne "" && [string match BUF* [[$inst getMaster] getName]]}]
}

# Largest distance of a register of the clock from the clock's mean, the
# mean, and the register at that distance.
proc clock_leaves::spread {times clock} {
  set values [dict values [dict get $times $clock]]
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  set worst 0
  set late 0
  set where ""
  dict for {name value} [dict get $times $clock] {
    set late [expr {max($late, $value - $mean)}]
    if {abs($value - $mean) > $worst} {
      set worst [expr {abs($value - $mean)}]
      set where [format "%s at %.1f ps" $name [expr {$value * 1e12}]]
    }
  }
  return [list $worst $mean $where $late]
}

proc clock_leaves::leaf_mean {times clock insts} {
  set sum 0
  foreach inst $insts {
    set sum [expr {$sum + [dict get $times $clock [$inst getName]]}]
  }
  return [expr {$sum / [llength $insts]}]
}

proc clock_leaves::measure {clock} {
  estimate_parasitics -placement
  lassign [clock_leaves::survey] leaves times
  return [list [clock_leaves::spread $times $clock] $leaves $times]
}

proc clock_leaves::rehang {clock limit_ps} {
  variable candidates
  variable rounds
  set block [ord::get_db_block]
  set limit [expr {$limit_ps * 1e-12}]
  set moved 0

  estimate_parasitics -placement
  lassign [clock_leaves::survey] leaves times
  if {![dict exists $leaves $clock]} {
    utl::error FLW 910 "no registers of clock $clock behind a leaf buffer"
  }
  lassign [clock_leaves::spread $times $clock] worst mean where late_side
  utl::info FLW 911 [format "%s: registers within %.1f ps of the mean %.1f ps before the leaf moves (%s)" \
    $clock [expr {$worst * 1e12}] [expr {$mean * 1e12}] $where]
  set tried {}
  for {set round 0} {$round < $rounds} {incr round} {
    # the latest leaf not yet tried
    set late ""
    set late_by $limit
    dict for {leaf insts} [dict get $leaves $clock] {
      if {$leaf in $tried} continue
      set by [expr {[clock_leaves::leaf_mean $times $clock $insts] - $mean}]
      if {$by > $late_by} {
        set late $leaf
        set late_by $by
      }
    }
    if {$late eq ""} break

    set leaf_inst [$block findInst $late]
    set input [$leaf_inst findITerm A]
    set branch [$input getNet]
    if {![clock_leaves::is_buffer $leaf_inst] || ![clock_leaves::is_buffer [clock_leaves::driver $branch]]} {
      utl::info FLW 912 "$late is [format %.1f [expr {$late_by * 1e12}]] ps late but not a buffer on a buffered branch; left"
      continue
    }
    set root [clock_leaves::origin $branch]

    # The nets of the same buffered tree that drive a buffer, by distance
    # from the leaf to the nearest cell on them: the nearest that drive
    # leaf buffers, and the nearest of the others.
    lassign [$leaf_inst getLocation] lx ly
    set branches {}
    set others {}
    foreach net [clock_leaves::tree_nets $root] {
      if {$net eq $branch} continue
      set distance ""
      set feeds_leaf 0
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isInputSignal] && [dict exists $leaves $clock [$inst getName]]} {
          set feeds_leaf 1
        }
        lassign [$inst getLocation] ox oy
        set here [expr {abs($ox - $lx) + abs($oy - $ly)}]
        if {$distance eq "" || $here < $distance} {
          set distance $here
        }
      }
      if {$feeds_leaf} {
        lappend branches [list $distance $net]
      } else {
        lappend others [list $distance $net]
      }
    }
    set ranked [concat \
      [lrange [lsort -integer -index 0 $branches] 0 [expr {$candidates - 1}]] \
      [lrange [lsort -integer -index 0 $others] 0 1]]

    # A move must lower the largest distance from the mean, or keep it and
    # lower the latest register's, since the earliest may set the first.
    set best_net $branch
    set best_worst $worst
    set best_late $late_side
    foreach entry $ranked {
      set net [lindex $entry 1]
      $input disconnect
      $input connect $net
      lassign [clock_leaves::measure $clock] trial
      lassign $trial trial_worst - - trial_late
      if {$trial_worst < $best_worst - 0.5e-12 ||
          ($trial_worst <= $best_worst && $trial_late < $best_late - 0.5e-12)} {
        set best_net $net
        set best_worst $trial_worst
        set best_late $trial_late
      }
    }
    $input disconnect
    $input connect $best_net
    lassign [clock_leaves::measure $clock] result leaves times
    lassign $result worst mean where late_side
    if {$best_net ne $branch} {
      incr moved
      if {[incr moves($late)] >= 2} {
        lappend tried $late
      }
      utl::info FLW 913 [format "%s moved from %s to %s: registers within %.1f ps of the mean" \
        $late [$branch getName] [$best_net getName] [expr {$worst * 1e12}]]
    } else {
      lappend tried $late
      utl::info FLW 914 [format "%s (%.1f ps late) left on %s: no nearer branch lowered the spread" \
        $late [expr {$late_by * 1e12}] [$branch getName]]
    }
  }
  utl::info FLW 915 [format "%s: registers within %.1f ps of the mean %.1f ps after the leaf moves (%s)" \
    $clock [expr {$worst * 1e12}] [expr {$mean * 1e12}] $where]
  utl::info FLW 916 "leaf buffers moved to another branch: $moved"
  return $moved
}
