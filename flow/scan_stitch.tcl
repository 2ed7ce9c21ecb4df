# ============================================================================
# scan_stitch.tcl    Scan chains stitched by clock domain and location
# ============================================================================

source flow/common.tcl
open_stage

set db     [ord::get_db]
set block  [ord::get_db_block]
set buffer [$db findMaster BUFx2_ASAP7_75t_$primary_vt]

# The port that a clock net comes from, traced back through clock gates and
# buffers.
proc clock_port {net} {
  while {$net ne "NULL"} {
    set ports [$net getBTerms]
    if {[llength $ports] > 0} {
      return [[lindex $ports 0] getName]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set next "NULL"
    foreach pin {CLK A} {
      set input [$driver findITerm $pin]
      if {$input ne "NULL"} {
        set next [$input getNet]
        break
      }
    }
    set net $next
  }
  return ""
}

# ----------------------------------------------------------------------------
# Scan flops by clock domain
# ----------------------------------------------------------------------------

set domains [dict create cclk {} s_hclk {}]
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set port [clock_port [[$inst findITerm CLK] getNet]]
  if {![dict exists $domains $port]} {
    utl::error FLW 701 "scan flop [$inst getName] has no known clock ($port)"
  }
  dict lappend domains $port $inst
}

# ----------------------------------------------------------------------------
# Chain order
# ----------------------------------------------------------------------------

# Each domain is cut into bands by height with equal counts. A chain runs
# east along the lower half of its band and back west along the upper
# half, so that both its ends lie near the scan ports on the west edge.
proc by_x {a b} {
  expr {[lindex [$a getLocation] 0] - [lindex [$b getLocation] 0]}
}
proc by_y {a b} {
  expr {[lindex [$a getLocation] 1] - [lindex [$b getLocation] 1]}
}

set chains {}
foreach {port count} [list cclk $scan_chains_cclk s_hclk $scan_chains_hclk] {
  set flops [lsort -command by_y [dict get $domains $port]]
  set total [llength $flops]
  for {set band 0} {$band < $count} {incr band} {
    set members [lrange $flops [expr {$band * $total / $count}] [expr {($band + 1) * $total / $count - 1}]]
    set half    [expr {[llength $members] / 2}]
    set outward [lsort -command by_x [lrange $members 0 [expr {$half - 1}]]]
    set inward  [lsort -command by_x -decreasing [lrange $members $half end]]
    lappend chains [list $port [concat $outward $inward]]
  }
}

# ----------------------------------------------------------------------------
# Stitching
# ----------------------------------------------------------------------------

# A port buffer, if there is one, is the start of the chain.
proc scan_input_net {bterm} {
  set net   [$bterm getNet]
  set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? [$iterm getInst] : [continue]}}]
  if {[llength $loads] == 1 && [string match BUF* [[[lindex $loads 0] getMaster] getName]]} {
    return [[[lindex $loads 0] findITerm Y] getNet]
  }
  return $net
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

# The scan outputs are tied low until now, behind their port buffers. The
# tie cell goes, and a new buffer from the last flop drives its net.
proc drive_scan_output {bterm net} {
  set target [$bterm getNet]
  set driver [driver_of $target]
  if {$driver ne "" && [string match BUF* [[$driver getMaster] getName]]} {
    set target [[$driver findITerm A] getNet]
    set driver [driver_of $target]
  }
  if {$driver eq "" || ![string match TIE* [[$driver getMaster] getName]]} {
    utl::error FLW 702 "[$bterm getName] is not tied low behind its buffer"
  }
  odb::dbInst_destroy $driver

  set inst [odb::dbInst_create $::block $::buffer scan_out_buffer_[string map {[ _ ] ""} [$bterm getName]]]
  [$inst findITerm A] connect $net
  [$inst findITerm Y] connect $target
  $inst setLocation {*}[[driver_of $net] getLocation]
  $inst setPlacementStatus PLACED
}

set report [open $::env(REPORTS)/scan_chains.rpt w]
puts $report [format "%-6s %-7s %6s  %-40s %s" chain clock length first last]
set index 0
foreach chain $chains {
  lassign $chain port flops
  if {[llength $flops] > $scan_max_length} {
    utl::error FLW 703 "chain $index on $port has [llength $flops] flops"
  }

  set previous [scan_input_net [$block findBTerm scan_in\[$index\]]]
  foreach flop $flops {
    [$flop findITerm SI] connect $previous
    set previous [[$flop findITerm QN] getNet]
  }
  drive_scan_output [$block findBTerm scan_out\[$index\]] $previous

  puts $report [format "%-6d %-7s %6d  %-40s %s" $index $port [llength $flops] \
    [[lindex $flops 0] getName] [[lindex $flops end] getName]]
  incr index
}
close $report

save_stage
