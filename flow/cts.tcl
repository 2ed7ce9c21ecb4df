# ============================================================================
# cts.tcl    Clock trees of cclk and hclk, repair at both corners
# ============================================================================

source flow/common.tcl
source flow/stage_report.tcl

load_libraries {slow fast}
read_db $::env(INPUT)
read_constraints
set_parasitics
set_cell_limits

set block  [ord::get_db_block]

# The platform estimates clock wires at 51 ohm/um. The trunks run on M5,
# which has 19.
set_wire_rc -clock -layer M5

# ----------------------------------------------------------------------------
# Pins kept off the tree
# ----------------------------------------------------------------------------

# The tree builder gives the SRAMs a macro tree of their own, which clocks
# them well ahead of their registers. Their clock pins come off now and are
# hung on the register tree once it stands. The first stage of the n_hclk
# chain comes off as well, so that n_hclk is never taken for a sink.
set detached {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} continue
    lappend detached [list $iterm $net]
    $iterm disconnect
  }
}

# The chain is marked do not touch, which also forbids this edit, so the
# mark is lifted around it.
set hclk_stage [$block findInst feedthrough_hclk_south]
set hclk_chain [$hclk_stage findITerm A]
set hclk_net   [$hclk_chain getNet]
$hclk_stage setDoNotTouch 0
$hclk_net setDoNotTouch 0
$hclk_chain disconnect
utl::info FLW 901 "clock pins off the tree: [llength $detached] SRAM pins and the n_hclk chain"

# ----------------------------------------------------------------------------
# Root driver at the cclk pin
# ----------------------------------------------------------------------------

# The tree builder puts its roots at the centre of their sinks, so the port
# would drive long wires there (26 fF, 115 ps of slew). A BUFx16f next to
# the pin drives them instead. s_hclk has its own from the feedthrough stage.
set cclk_port [$block findBTerm cclk]
set cclk_net  [$cclk_port getNet]
set cclk_root [odb::dbInst_create $block [[ord::get_db] findMaster BUFx16f_ASAP7_75t_$::primary_vt] cclk_root]
set cclk_tree [odb::dbNet_create $block cclk_tree]
$cclk_tree setSigType CLOCK
foreach iterm [$cclk_net getITerms] {
  $iterm disconnect
  $iterm connect $cclk_tree
}
[$cclk_root findITerm A] connect $cclk_net
[$cclk_root findITerm Y] connect $cclk_tree

set pin_box [[lindex [$cclk_port getBPins] 0] getBBox]
set core    [$block getCoreArea]
$cclk_root setLocation [$core xMin] [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
$cclk_root setOrient R0
$cclk_root setPlacementStatus PLACED

# ----------------------------------------------------------------------------
# Trees
# ----------------------------------------------------------------------------

clock_tree_synthesis \
  -root_buf BUFx16f_ASAP7_75t_$::primary_vt \
  -buf_list [list BUFx12_ASAP7_75t_$::primary_vt BUFx16f_ASAP7_75t_$::primary_vt] \
  -sink_clustering_enable \
  -sink_clustering_size $::cts_cluster_size \
  -sink_clustering_max_diameter $::cts_cluster_diameter \
  -balance_levels \
  -repair_clock_nets

# ----------------------------------------------------------------------------
# SRAM clock pins on the register tree
# ----------------------------------------------------------------------------

# A leaf net qualifies when only buffers stand between it and the net that
# the SRAM had, so that no clock gate comes between them.
proc buffered_from {net root} {
  while {$net ne $root} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
      return 0
    }
    set net [[$driver findITerm A] getNet]
    if {$net eq "NULL"} {
      return 0
    }
  }
  return 1
}

# Each SRAM gets a BUFx16f of its own, fed from the net that drives the
# leaf buffer of its nearest register, so that it is clocked at the level
# of the registers that launch into it and capture from it. Hung on the
# leaf itself, its 25 fF clock pins slowed that leaf by up to 90 ps.
set registers {}
foreach inst [$block getInsts] {
  if {![regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} continue
  set net [[$inst findITerm CLK] getNet]
  if {$net ne "NULL"} {
    lappend registers [list {*}[$inst getLocation] $net]
  }
}

set macro_pins [dict create]
foreach entry $detached {
  lassign $entry iterm root
  dict lappend macro_pins [[$iterm getInst] getName] $entry
}

set clock_buffer [[ord::get_db] findMaster BUFx16f_ASAP7_75t_$::primary_vt]
set qualified [dict create]
set index 0
dict for {macro entries} $macro_pins {
  lassign [lindex $entries 0] iterm root
  lassign [$iterm getAvgXY] found pin_x pin_y
  set ranked [lsort -integer -index 0 [lmap register $registers {
    lassign $register x y net
    list [expr {abs($x - $pin_x) + abs($y - $pin_y)}] $net
  }]]
  set leaf ""
  foreach candidate $ranked {
    lassign $candidate distance net
    set key [$net getName]/[$root getName]
    if {![dict exists $qualified $key]} {
      dict set qualified $key [buffered_from $net $root]
    }
    if {[dict get $qualified $key]} {
      set leaf $net
      break
    }
  }
  if {$leaf eq ""} {
    utl::error FLW 902 "no register leaf of [$root getName] for $macro"
  }

  set leaf_buffer ""
  foreach leaf_iterm [$leaf getITerms] {
    if {[$leaf_iterm isOutputSignal]} {
      set leaf_buffer [$leaf_iterm getInst]
    }
  }
  set parent [[$leaf_buffer findITerm A] getNet]

  set buffer [odb::dbInst_create $block $clock_buffer sram_clock_buffer_$index]
  set net [odb::dbNet_create $block sram_clock_$index]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $parent
  [$buffer findITerm Y] connect $net
  foreach entry $entries {
    [lindex $entry 0] connect $net
  }
  $buffer setLocation $pin_x $pin_y
  $buffer setPlacementStatus PLACED
  utl::info FLW 903 [format "%s clocked by sram_clock_buffer_%d from %s, beside %s" $macro $index \
    [$parent getName] [$leaf_buffer getName]]
  incr index
}

$hclk_chain connect $hclk_net
$hclk_stage setDoNotTouch 1
$hclk_net setDoNotTouch 1
repair_clock_nets

# ----------------------------------------------------------------------------
# Constraints on the built tree
# ----------------------------------------------------------------------------

# Sourced again with the tree in place, the SDC propagates both clocks and
# gives every port budget its reference pin at the mean register arrival.
estimate_parasitics -placement
set ::clock_tree_built 1
read_constraints

# Late leaves onto a nearer branch, where a grade's settings ask for it
# with cts_late_leaf_clock and cts_late_leaf_ps: a leaf buffer whose
# registers reach that clock later than the mean of its registers by more
# than that many ps (slow corner, placement parasitics) is tried on a nearer
# branch of its tree (flow/clock_leaves.tcl). The 1.0 GHz block leaves the
# tree as built. The SDC is read again, since its port budgets start at the
# mean clock arrival.
if {[info exists ::cts_late_leaf_ps]} {
  source flow/clock_leaves.tcl
  clock_leaves::rehang $::cts_late_leaf_clock $::cts_late_leaf_ps
  estimate_parasitics -placement
  read_constraints
}

report_stage 4_0_tree

# ----------------------------------------------------------------------------
# Repair at both corners
# ----------------------------------------------------------------------------

# Sign-off times hold with one corner a session and read flat, which was a
# few ps worse than the flow's figure, so hold is repaired with a margin.
set setup_margin 5
set hold_margin  15

repair_design
repair_timing -setup -setup_margin $setup_margin -repair_tns 100 {*}[setup_repair_limits]
repair_timing -hold -hold_margin $hold_margin

detailed_placement
optimize_mirroring
check_placement -verbose

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

estimate_parasitics -placement
report_cts
report_stage 4_cts

save_stage
