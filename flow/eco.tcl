# ============================================================================
# eco.tcl    Last setup, hold and slew repair on the routed block
# ============================================================================

source flow/common.tcl
source flow/stage_report.tcl

load_libraries {slow fast}
read_db $::env(INPUT)
set_parasitics
set_dont_use $::env(DONT_USE)

set block [ord::get_db_block]

# The routing stage's SPEF is read rather than extracted here, because
# extraction drops the router's patches from the database that this stage
# writes. The SDC comes after it, so that it measures the mean clock
# arrival on the routed clock nets.
foreach corner [sta::scenes] {
  read_spef -corner $corner [file rootname $::env(INPUT)].spef
}
set ::clock_tree_built 1
read_constraints
report_stage 6_1_eco_before

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

# Master, place and the net on each pin, for every cell.
proc cell_states {} {
  set states [dict create]
  foreach inst [$::block getInsts] {
    set pins {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        lappend pins [[$iterm getMTerm] getName] [$net getName]
      }
    }
    dict set states [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] \
      [$inst getOrient] $pins]
  }
  return $states
}

set before [cell_states]

# Only real misses are repaired here. A hold margin of 10 ps added nine
# buffers to a block that already met hold, and their reroute left the
# router with 800 spacing markers that it did not clear.
set setup_margin 0
set hold_margin  0

# repair_timing switches to the routed parasitics by itself on a routed
# block, and repair_design does not, which left it judging slew on bare
# pins. The source is set for both.
est::set_parasitics_src detailed_routing

global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $setup_margin -repair_tns 100
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_route -end_incremental

# ----------------------------------------------------------------------------
# Touched nets
# ----------------------------------------------------------------------------

# Every net on a new, resized, moved or rewired cell, and every net that a
# removed buffer was on, loses its wires and is routed again from the new
# guides.
set touched [dict create]
set after [cell_states]
dict for {name state} $after {
  if {[dict exists $before $name] && [dict get $before $name] eq $state} continue
  foreach {pin net_name} [lindex $state end] {
    dict set touched $net_name [$block findNet $net_name]
  }
}
dict for {name state} $before {
  if {[dict exists $after $name]} continue
  foreach {pin net_name} [lindex $state end] {
    set net [$block findNet $net_name]
    if {$net ne "NULL"} {
      dict set touched $net_name $net
    }
  }
}
utl::info FLW 1202 "nets touched by the ECO: [dict size $touched]"

dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}

# ----------------------------------------------------------------------------
# Detailed route of the touched nets
# ----------------------------------------------------------------------------

# On a routed block the router can stop on a pin without an access point
# (DRT-1231) on a net that the ECO did not touch. That net's wires go too,
# and the route is run again. Ten passes are enough for a few dozen nets,
# and a route that has not converged by then stops the stage.
proc route_touched {report} {
  for {set attempt 1} {$attempt <= 3} {incr attempt} {
    utl::teeStringBegin
    set failed [catch {detailed_route -output_drc $report -droute_end_iter 10 -verbose 1} message]
    set log [utl::teeStringEnd]
    if {!$failed} {
      return [detailed_route_num_drvs]
    }
    set pins [regexp -all -inline {Pin (\S+) does not have access point} $log]
    if {[llength $pins] == 0} {
      error $message
    }
    foreach {match pin} $pins {
      set slash [string last / $pin]
      set inst  [$::block findInst [string range $pin 0 [expr {$slash - 1}]]]
      set net   [[$inst findITerm [string range $pin [expr {$slash + 1}] end]] getNet]
      utl::warn FLW 1205 "no access to $pin, rerouting [$net getName]"
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
  }
  utl::error FLW 1206 "the ECO route failed three times"
}

set violations 0
if {[dict size $touched] > 0} {
  set_thread_count $::env(ROUTE_THREADS)
  set violations [route_touched $::env(REPORTS)/6_1_eco_drc.rpt]
  if {![design_is_routed]} {
    utl::error FLW 1203 "nets are left unrouted after the ECO"
  }
  if {$violations > 0} {
    utl::error FLW 1207 "$violations router violations after the ECO, see 6_1_eco_drc.rpt"
  }
}
utl::info FLW 1204 "router violations after the ECO: $violations"

save_stage

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

extract_corners [file rootname $::env(OUTPUT)].spef
read_constraints
report_stage 6_1_eco [dict create touched_nets [dict size $touched] router_violations $violations]
