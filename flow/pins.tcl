# ============================================================================
# pins.tcl    Port placement on the four edges
# ============================================================================

source flow/common.tcl
open_stage

set block  [ord::get_db_block]
set die    [$block getDieArea]
set core   [$block getCoreArea]
set die_w  [microns [$die dx]]
set die_h  [microns [$die dy]]
set core_y [microns [$core yMin]]
set core_h [microns [$core dy]]
set stripe [expr {($core_h - $middle_band) / 4.0}]

# Track grids of the pin layers (offset, pitch, wire width), as the
# technology and make_tracks set them.
set tracks {M4 {0.012 0.048 0.024} M5 {0.012 0.048 0.024} M6 {0.016 0.064 0.032}}

proc on_track {layer position} {
  lassign [dict get $::tracks $layer] offset pitch
  return [expr {$offset + round(($position - $offset) / $pitch) * $pitch}]
}

proc ports {pattern} {
  set found {}
  foreach bterm [$::block getBTerms] {
    if {[string match $pattern [$bterm getName]]} {
      lappend found [$bterm getName]
    }
  }
  return [lsort -dictionary $found]
}

# A column of pins on the west or east edge, centred on a height, with a
# pitch of the given number of tracks.
proc place_column {names edge layer centre {spacing 4}} {
  lassign [dict get $::tracks $layer] offset pitch width
  set step  [expr {$spacing * $pitch}]
  set first [expr {$centre - ([llength $names] - 1) * $step / 2.0}]
  set x [expr {$edge eq "west" ? 0.25 : $::die_w - 0.25}]
  foreach name $names {
    place_pin -pin_name $name -layer $layer -location [list $x [on_track $layer $first]] \
      -pin_size [list 0.5 $width] -force_to_die_boundary
    set first [expr {$first + $step}]
  }
}

proc lane_centre {lane} {
  set centre [expr {$::core_y + ($lane + 0.5) * $::stripe}]
  if {$lane >= 2} {
    set centre [expr {$centre + $::middle_band}]
  }
  return $centre
}

# ----------------------------------------------------------------------------
# West edge: write data, readback errors, stream, clock and test
# ----------------------------------------------------------------------------

# The lane pins sit beside the ring macros, so they are on M6 and route
# over them.
foreach lane {0 1 2 3} {
  set names [list wr_nrz\[$lane\]]
  for {set bit [expr {8 * $lane}]} {$bit < 8 * $lane + 8} {incr bit} {
    lappend names rb_err\[$bit\]
  }
  place_column $names west M6 [lane_centre $lane]
}

# The test pins stand between lanes 0 and 1, also on M6.
place_column [concat test_mode scan_en [ports scan_in*] [ports scan_out*]] west M6 \
  [expr {([lane_centre 0] + [lane_centre 1]) / 2}]

# The band between the ring pairs holds the stream registers and the
# compute clock root. It is narrow, so these pins are three tracks apart.
set band_names [concat \
  rb_valid wr_valid wr_sos \
  [lrange [ports ts_tdata*] 0 31] ts_tvalid ts_tlast ts_tdest ts_tready \
  cclk crst_n id_strap \
  [lrange [ports ts_tdata*] 32 63]]
place_column $band_names west M4 [expr {$core_y + $core_h / 2}] 3

# ----------------------------------------------------------------------------
# East edge: timing codes at the heights of their lanes
# ----------------------------------------------------------------------------

foreach lane {0 1 2 3} {
  set names {}
  for {set bit [expr {6 * $lane}]} {$bit < 6 * $lane + 6} {incr bit} {
    lappend names tc_code\[$bit\]
  }
  lappend names tc_valid\[$lane\]
  place_column $names east M6 [lane_centre $lane]
}

# ----------------------------------------------------------------------------
# South and north edges: AHB-Lite and its feedthrough
# ----------------------------------------------------------------------------

# Every south port has its north twin at exactly the same x, so that two
# abutted instances line up.
set south {}
foreach group {hclk hresetn hsel hready htrans hwrite hsize haddr hwdata hrdata hreadyout hresp irq} {
  set south [concat $south [ports s_$group] [ports s_$group\\\[*\\\]]]
}
foreach name [ports s_*] {
  if {$name ni $south} {
    utl::error FLW 301 "south port $name has no place in the AHB group"
  }
}

set pitch  0.432
set centre [expr {[microns [$core xMin]] + 0.75 * [microns [$core dx]]}]
set x      [expr {$centre - ([llength $south] - 1) * $pitch / 2}]
foreach name $south {
  set twin n_[string range $name 2 end]
  set pin_x [on_track M5 $x]
  place_pin -pin_name $name -layer M5 -location [list $pin_x 0.25] \
    -pin_size {0.024 0.5} -force_to_die_boundary
  place_pin -pin_name $twin -layer M5 -location [list $pin_x [expr {$die_h - 0.25}]] \
    -pin_size {0.024 0.5} -force_to_die_boundary
  set x [expr {$x + $pitch}]
}

# ----------------------------------------------------------------------------
# Every port placed
# ----------------------------------------------------------------------------

foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
    utl::error FLW 302 "port [$bterm getName] has no place"
  }
}

save_stage
