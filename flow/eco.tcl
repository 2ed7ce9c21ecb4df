# ============================================================================
# eco.tcl    Last setup, hold and slew repair on the routed block
# ============================================================================

source flow/common.tcl
source flow/stage_report.tcl

load_libraries {slow fast}
read_db $::env(INPUT)
set_parasitics
set_cell_limits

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

# Hold is repaired to 10 ps, because flat timing of the pair at the top
# reads hold inside a block 4 to 6 ps worse than the block alone. The
# full reroute below moves hold by a few ps, and with no margin it left
# 4.4 ps.
#
# The 1.0 GHz block repaired to 20 ps while its netlist filled only 53.33%
# of the core (release-6), under the utilization band of 53.5% to 54.5%.
# On the repaired reset RTL it fills 53.9% at global route (release-8),
# and a repair to 20 ps, 108 um2 on release-6's database, would take it to
# the top of the band. A setup margin of 60 ps stopped the tool (signal 11
# in repair_timing's rebuffering).
set setup_margin 0
set hold_margin  10

# ----------------------------------------------------------------------------
# Slew on nets that logic gates drive
# ----------------------------------------------------------------------------

# size_slew_drivers sizes buffers and inverters alone. A slew miss on a net
# that a logic gate drives (release-g5: a NAND2x1 whose load saw 323.5 ps
# against 320 ps at SS) is mended by the next stronger cell of the same
# function and threshold voltage that is not barred.
proc drive_strength {text} {
  set value [string map {p .} $text]
  if {[string index $value 0] eq "."} {
    set value 0$value
  }
  return $value
}

proc barred {name} {
  foreach pattern $::env(DONT_USE) {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

proc stronger_gate {master} {
  if {![regexp {^(\w+?)x(p?\d+(?:p\d+)?)_(ASAP7_75t_\w+)$} [$master getName] -> family drive library]} {
    return ""
  }
  set best ""
  set best_drive 0
  foreach lib [[ord::get_db] getLibs] {
    foreach candidate [$lib getMasters] {
      if {![regexp {^(\w+?)x(p?\d+(?:p\d+)?)_(ASAP7_75t_\w+)$} [$candidate getName] -> other strength other_library]} continue
      if {$other ne $family || $other_library ne $library || [barred [$candidate getName]]} continue
      set value [drive_strength $strength]
      if {$value > [drive_strength $drive] && ($best eq "" || $value < $best_drive)} {
        set best $candidate
        set best_drive $value
      }
    }
  }
  return $best
}

# The logic gates that drive a net with a slew miss, by name. Buffers and
# inverters are size_slew_drivers' (flow/stage_report.tcl), and the
# feedthrough chains keep their cells.
proc slew_gate_drivers {} {
  sta::redirect_string_begin
  report_check_types -max_slew -violators
  set lines [split [sta::redirect_string_end] \n]
  set drivers [dict create]
  foreach line [lsearch -all -inline -regexp $lines {\s-[\d.]+ \(VIOLATED\)$}] {
    regexp {^(\S+)} $line -> name
    set pin [sta::find_pin $name]
    if {$pin in {"" NULL} || [set db_pin [sta::sta_to_db_pin $pin]] eq "NULL"} continue
    set net [$db_pin getNet]
    if {$net eq "NULL"} continue
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isOutputSignal] && ![$inst isDoNotTouch]
          && ![regexp {^(INV|BUF)x} [[$inst getMaster] getName]]} {
        dict set drivers [$inst getName] $inst
      }
    }
  }
  return $drivers
}

proc size_slew_gates {} {
  dict for {name inst} [slew_gate_drivers] {
    set master [$inst getMaster]
    set stronger [stronger_gate $master]
    if {$stronger eq ""} {
      utl::warn FLW 1208 "slew: no stronger cell for $name ([$master getName])"
      continue
    }
    utl::info FLW 1209 "slew: $name [$master getName] to [$stronger getName]"
    $inst swapMaster $stronger
  }
}

# ----------------------------------------------------------------------------
# Feedthrough match
# ----------------------------------------------------------------------------

# The upper instance of the pair clocks its requests with the s_hclk that
# came through this block, so the project's feedthrough check holds each
# northward request, at either edge, within 20 ps of the rising clock at
# SS. In release-g5 the detailed route gave the middle-to-north wire of
# s_haddr[4] 13.2 fF, where its neighbours' carry about 8, and the request
# came 21.9 ps after the clock. A chain whose request, measured here in the
# same way at the slow corner, is more than ft_balance_ps after the clock
# gets a BUFx16f middle stage, which drives that wire 5.5 ps faster than a
# BUFx12 (the same build, timed with that one cell changed). The stage is
# left free for the legalization that follows, and fixed again after it.
set ft_balance_ps 15.0
set ft_stronger   [[ord::get_db] findMaster BUFx16f_ASAP7_75t_$::primary_vt]

proc edge_delay {from to edge} {
  set paths [find_timing_paths -from [get_ports $from] -${edge}_to [get_ports $to] \
               -scenes slow -path_delay max -unconstrained -group_path_count 1]
  if {[llength $paths] == 0} {
    utl::error FLW 1210 "no path from $from to $to"
  }
  set path [[lindex $paths 0] path]
  return [in_ps [expr {[$path arrival] - [[$path start_path] arrival]}]]
}

proc balance_feedthroughs {} {
  set clock [edge_delay s_hclk n_hclk rise]
  set moved {}
  foreach bterm [$::block getBTerms] {
    set name [$bterm getName]
    if {![regexp {^s_(.*)$} $name -> base] || $name eq "s_hclk"} continue
    if {[$bterm getIoType] ne "INPUT" || [$::block findBTerm n_$base] eq "NULL"} continue
    set request [expr {max([edge_delay $name n_$base rise], [edge_delay $name n_$base fall])}]
    set offset [expr {$request - $clock}]
    if {$offset <= $::ft_balance_ps} continue
    set inst [$::block findInst feedthrough_[string map {[ _ ] ""} $base]_middle]
    if {$inst eq "NULL"} {
      utl::error FLW 1211 "$name is [format %.1f $offset] ps after the clock and has no middle stage"
    }
    if {[$inst getMaster] eq $::ft_stronger} continue
    utl::info FLW 1212 [format "feedthrough: %s %.1f ps after the clock, %s to %s" $name $offset \
      [$inst getName] [$::ft_stronger getName]]
    $inst setDoNotTouch 0
    $inst swapMaster $::ft_stronger
    $inst setPlacementStatus PLACED
    lappend moved $inst
  }
  return $moved
}

# One round: repair on the parasitics in hand, and return the nets that
# the repair touched. repair_design on a routed block judged slew on bare
# pins, and with the routed parasitics as its source it stopped on a net
# whose global route did not reach all its pins (RSZ-0074). Slew is fixed
# by sizing against the SPEF instead.
proc repair_round {} {
  set before [cell_states]
  global_route -start_incremental
  size_slew_drivers
  size_slew_gates
  repair_timing -setup -setup_margin $::setup_margin -repair_tns 100 {*}[setup_repair_limits]
  repair_timing -hold -hold_margin $::hold_margin
  set stages [balance_feedthroughs]
  detailed_placement
  foreach inst $stages {
    $inst setPlacementStatus FIRM
    $inst setDoNotTouch 1
  }
  global_route -end_incremental

  # A net is touched when a cell on it is new, resized, moved or rewired,
  # or when a removed buffer was on it. Any touched net calls for a new
  # route.
  set touched [dict create]
  set after [cell_states]
  dict for {name state} $after {
    if {[dict exists $before $name] && [dict get $before $name] eq $state} continue
    foreach {pin net_name} [lindex $state end] {
      dict set touched $net_name [$::block findNet $net_name]
    }
  }
  dict for {name state} $before {
    if {[dict exists $after $name]} continue
    foreach {pin net_name} [lindex $state end] {
      set net [$::block findNet $net_name]
      if {$net ne "NULL"} {
        dict set touched $net_name $net
      }
    }
  }
  return $touched
}

proc route_eco {nets} {
  foreach net $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  set_thread_count $::env(ROUTE_THREADS)
  detailed_route \
    -output_drc $::env(REPORTS)/6_1_eco_drc.rpt \
    -drc_report_iter_step 5 \
    -verbose 1
  if {![design_is_routed]} {
    utl::error FLW 1203 "nets are left unrouted after the ECO"
  }
  return [detailed_route_num_drvs]
}

# ----------------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------------

# full (the 1.0 GHz block): rerouting the touched nets alone left the
# router with about 800 spacing markers on M1 and M2 that it did not clear,
# and it stopped on a pin without an access point (DRT-1231) on a net that
# the ECO had not touched. So every signal wire goes, the guides of the
# incremental global route stay, and the block is routed again in full,
# after one round of repair.
#
# incremental (the 1.1 GHz grade): those markers all lay on clock nets that
# carry the tree builder's non-default rules, and with the rules taken off
# a reread routed block had none (eco-5); the wires of those nets keep the
# rules' wider spacing. Only the touched nets are rerouted (eco-6). A
# reroute can move a repaired path by a few ps (eco-6 left a hold path
# 3 ps under its margin), so the block is extracted after each round and
# repaired again, up to eco_rounds rounds, while a clock group misses its
# setup or hold margin.
set rounds     0
set touched_all [dict create]
set violations 0
if {$::eco_reroute eq "incremental"} {
  set cleared 0
  foreach net [$block getNets] {
    if {[$net getNonDefaultRule] ne "NULL"} {
      $net setNonDefaultRule NULL
      incr cleared
    }
  }
  utl::info FLW 1205 "non-default rules taken off $cleared clock nets"
}
while {$rounds < $::eco_rounds} {
  incr rounds
  set touched [repair_round]
  utl::info FLW 1202 "round $rounds: nets touched by the ECO: [dict size $touched]"
  if {[dict size $touched] == 0} break
  set touched_all [dict merge $touched_all $touched]
  if {$::eco_reroute eq "full"} {
    set violations [route_eco [lmap net [$block getNets] {
      if {[$net getSigType] in {POWER GROUND}} continue
      set net
    }]]
    break
  }
  set violations [route_eco [lmap {name net} $touched {
    if {$net eq "NULL"} continue
    set net
  }]]
  utl::info FLW 1206 "round $rounds: router violations $violations"
  extract_corners [file rootname $::env(OUTPUT)]_round$rounds.spef
  read_constraints
  set missed 0
  foreach group {cclk hclk {path delay}} {
    foreach corner [sta::scenes] {
      set setup [group_slack $group $corner max]
      if {$setup ne "" && [lindex $setup 0] < $setup_margin} {
        incr missed
      }
      if {$group eq "path delay"} continue
      set hold [group_slack $group $corner min]
      if {$hold ne "" && [lindex $hold 0] < $hold_margin} {
        incr missed
      }
    }
  }
  utl::info FLW 1207 "round $rounds: clock groups and corners under their margins: $missed"
  if {$missed == 0} break
}
utl::info FLW 1204 "router violations after the ECO: $violations, rounds $rounds, nets touched [dict size $touched_all]"

save_stage

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

extract_corners [file rootname $::env(OUTPUT)].spef
read_constraints
report_stage 6_1_eco [dict create touched_nets [dict size $touched_all] router_violations $violations eco_rounds $rounds]
