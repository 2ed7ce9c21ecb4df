# ============================================================================
# pins.tcl    Pin edges, layers, lane heights and north twins
# ============================================================================

source scripts/checks_common.tcl

set sides {
  west  {cclk crst_n wr_* rb_* ts_* id_strap test_mode scan_*}
  east  {tc_*}
  south {s_*}
  north {n_*}
}
set layers {west {M4 M6} east {M4 M6} south M5 north M5}
set lane_tolerance 1.0

proc planned_side {name} {
  dict for {side patterns} $::sides {
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        return $side
      }
    }
  }
  return none
}

# The edge that a pin box touches, or "inside".
proc touched_edge {box} {
  set die $::die
  if {[$box xMin] == [$die xMin]} { return west }
  if {[$box xMax] == [$die xMax]} { return east }
  if {[$box yMin] == [$die yMin]} { return south }
  if {[$box yMax] == [$die yMax]} { return north }
  return inside
}

proc fault {message} {
  incr ::failures
  if {$::failures <= 20} {
    puts "  $message"
  }
}

run_check pins {
  read_db [existing [setting ODB build/pangani_wpc/6_final.odb]]
  set block [ord::get_db_block]
  set die   [$block getDieArea]
  set dbu   [$block getDbUnitsPerMicron].0
  set failures 0

  # ----------------------------------------------------------------------------
  # Edge and layer of every signal port
  # ----------------------------------------------------------------------------

  set ports 0
  set place [dict create]
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set name [$bterm getName]
    incr ports
    set side [planned_side $name]
    if {$side eq "none"} {
      fault "$name belongs to no planned pin group"
      continue
    }
    set boxes {}
    foreach pin [$bterm getBPins] {
      set boxes [concat $boxes [$pin getBoxes]]
    }
    if {[llength $boxes] == 0} {
      fault "$name has no pin shape"
      continue
    }
    foreach box $boxes {
      set layer [[$box getTechLayer] getName]
      set edge  [touched_edge $box]
      if {$edge ne $side} {
        fault "$name touches the $edge edge, planned $side"
      } elseif {$layer ni [dict get $layers $side]} {
        fault "$name is on $layer, planned [join [dict get $layers $side] { or }]"
      }
    }
    set box [lindex $boxes 0]
    dict set place $name [list [$box xMin] [$box xMax] [expr {([$box yMin] + [$box yMax]) / 2.0}] \
      [[$box getTechLayer] getName]]
  }
  if {$ports == 0} {
    error "the database has no signal ports"
  }

  # ----------------------------------------------------------------------------
  # North twins
  # ----------------------------------------------------------------------------

  set twins 0
  dict for {name where} $place {
    if {![string match s_* $name] && ![string match n_* $name]} continue
    set other [expr {[string match s_* $name] ? "n_" : "s_"}][string range $name 2 end]
    if {![dict exists $place $other]} {
      fault "$name has no twin $other"
      continue
    }
    if {[string match n_* $name]} continue
    lassign $where x0 x1 y layer
    lassign [dict get $place $other] twin_x0 twin_x1 twin_y twin_layer
    if {$x0 != $twin_x0 || $x1 != $twin_x1 || $layer ne $twin_layer} {
      fault [format "%s spans x %.3f to %.3f on %s, its twin %s %.3f to %.3f on %s" $name \
        [expr {$x0 / $dbu}] [expr {$x1 / $dbu}] $layer $other \
        [expr {$twin_x0 / $dbu}] [expr {$twin_x1 / $dbu}] $twin_layer]
    }
    incr twins
  }

  # ----------------------------------------------------------------------------
  # Timing codes at their lanes' heights
  # ----------------------------------------------------------------------------

  set worst_offset 0.0
  foreach lane {0 1 2 3} {
    set west [list wr_nrz\[$lane\]]
    for {set bit [expr {8 * $lane}]} {$bit < 8 * $lane + 8} {incr bit} {
      lappend west rb_err\[$bit\]
    }
    set east [list tc_valid\[$lane\]]
    for {set bit [expr {6 * $lane}]} {$bit < 6 * $lane + 6} {incr bit} {
      lappend east tc_code\[$bit\]
    }
    set centre {}
    foreach group [list $west $east] {
      set heights {}
      foreach name $group {
        if {![dict exists $place $name]} {
          error "lane $lane port $name is missing"
        }
        lappend heights [lindex [dict get $place $name] 2]
      }
      lappend centre [expr {[tcl::mathop::+ {*}$heights] / [llength $heights] / $dbu}]
    }
    set offset [expr {abs([lindex $centre 1] - [lindex $centre 0])}]
    set worst_offset [expr {max($worst_offset, $offset)}]
    puts [format "lane %d  west pins at %.3f um, codes at %.3f um" $lane {*}$centre]
    if {$offset > $lane_tolerance} {
      fault [format "lane %d codes sit %.3f um from its west pins" $lane $offset]
    }
  }

  verdict pins $failures [format "%d faults in %d ports, %d north twins, lane codes within %.3f um of their inputs (limit %.1f)" \
    $failures $ports $twins $worst_offset $lane_tolerance]
}
