# ============================================================================
# feedthrough.tcl    Matched south-north chains of the AHB feedthrough
# ============================================================================

source flow/common.tcl
source flow/stage_report.tcl

load_libraries {slow fast}
read_db $::env(INPUT)
read_constraints
set_parasitics
set_dont_use $::env(DONT_USE)

set db          [ord::get_db]
set block       [ord::get_db_block]
set core        [$block getCoreArea]
set buffer      [$db findMaster BUFx4_ASAP7_75t_$::primary_vt]
set root_buffer [$db findMaster BUFx16f_ASAP7_75t_$::primary_vt]

# Every chain has three BUFx4 stages: at the south pin, at half height and
# at the north pin. The north stage drives the n_ port, as the upper
# instance's constraints assume.
set stage_rows {south middle north}

# ----------------------------------------------------------------------------
# Chains to build
# ----------------------------------------------------------------------------

proc pin_centre_x {bterm} {
  set box [[lindex [$bterm getBPins] 0] getBBox]
  return [expr {([$box xMin] + [$box xMax]) / 2}]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# A request port (and s_hclk) is an input whose north twin is an output.
set chains {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {![string match s_* $name] || [$bterm getIoType] ne "INPUT"} continue
  set twin [$block findBTerm n_[string range $name 2 end]]
  if {$twin eq "NULL" || [$twin getIoType] ne "OUTPUT"} continue
  lappend chains [list [pin_centre_x $bterm] $bterm $twin]
}
set chains [lsort -integer -index 0 $chains]
utl::info FLW 801 "feedthrough chains: [llength $chains]"

# ----------------------------------------------------------------------------
# Rows of the column
# ----------------------------------------------------------------------------

set cell_w  [$buffer getWidth]
set site_w  [[[lindex [$block getRows] 0] getSite] getWidth]
set span_lo [expr {[lindex $chains 0 0] - $cell_w}]
set span_hi [expr {[lindex $chains end 0] + $cell_w}]

# A row serves when it spans the column and holds no fixed cell there (taps
# stand every 25 um and would split the stage).
proc row_is_free {row} {
  set box [$row getBBox]
  if {[$box xMin] > $::span_lo || [$box xMax] < $::span_hi} {
    return 0
  }
  foreach inst [$::block getInsts] {
    if {![$inst isFixed]} continue
    set other [$inst getBBox]
    if {[$other yMin] < [$box yMax] && [$box yMin] < [$other yMax] &&
        [$other xMin] < $::span_hi && $::span_lo < [$other xMax]} {
      return 0
    }
  }
  return 1
}

# The free row nearest to a height, searched in one direction (1 up, -1 down).
proc free_row_from {y step} {
  set rows [lsort -integer -index 0 [lmap row [$::block getRows] {list [[$row getBBox] yMin] $row}]]
  if {$step < 0} {
    set rows [lreverse $rows]
  }
  foreach entry $rows {
    lassign $entry row_y row
    if {($step > 0 && $row_y < $y) || ($step < 0 && $row_y > $y)} continue
    if {[row_is_free $row]} {
      return $row
    }
  }
  utl::error FLW 802 "no free row for the feedthrough column from y [microns $y]"
}

set row_h [[[lindex [$block getRows] 0] getSite] getHeight]
set south_row  [free_row_from [$core yMin] 1]
set tap_row    [free_row_from [expr {[[$south_row getBBox] yMin] + $row_h}] 1]
set middle_row [free_row_from [expr {([$core yMin] + [$core yMax]) / 2}] 1]
set north_row  [free_row_from [expr {[$core yMax] - $row_h}] -1]
set root_row   [free_row_from [expr {[[$tap_row getBBox] yMin] + $row_h}] 1]
foreach row [list $south_row $tap_row $middle_row $north_row] {
  utl::info FLW 803 [format "column row %s at y %.3f" [$row getName] [microns [[$row getBBox] yMin]]]
}

proc place_in_row {inst row centre_x} {
  set origin [[$row getBBox] xMin]
  set steps  [expr {round(double($centre_x - [[$inst getMaster] getWidth] / 2 - $origin) / $::site_w)}]
  $inst setOrient [$row getOrient]
  $inst setLocation [expr {$origin + $steps * $::site_w}] [[$row getBBox] yMin]
  $inst setPlacementStatus FIRM
}

# ----------------------------------------------------------------------------
# Chains
# ----------------------------------------------------------------------------

# The port buffer of each request stays as the tap that feeds the block's
# own logic and moves next to the pin, so that every south port net carries
# the same two loads. s_hclk gets a BUFx16f tap as the root driver of its
# tree, placed just above the column and legalized with the other cells.
# The old north port buffers go.
set chain_cells {}
set chain_nets  {}
foreach chain $chains {
  lassign $chain centre_x south north
  set base [string map {[ _ ] ""} [string range [$south getName] 2 end]]
  set south_net [$south getNet]
  set north_net [$north getNet]

  set old_driver [driver_of $north_net]
  if {$old_driver ne ""} {
    set old [$old_driver getInst]
    if {![string match BUF* [[$old getMaster] getName]]} {
      utl::error FLW 804 "[$north getName] is driven by [$old getName], not a port buffer"
    }
    odb::dbInst_destroy $old
  }
  if {[llength [$north_net getITerms]] > 0} {
    utl::error FLW 805 "[$north getName] has loads inside the block"
  }

  set loads [lmap iterm [$south_net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
  set first [lindex $loads 0]
  if {[llength $loads] == 1 && [string match BUF* [[[$first getInst] getMaster] getName]]} {
    set tap [$first getInst]
    if {[$tap getMaster] ne $buffer} {
      $tap swapMaster $buffer
    }
    place_in_row $tap $tap_row $centre_x
  } else {
    set tap [odb::dbInst_create $block $root_buffer feedthrough_${base}_tap]
    set tree_net [odb::dbNet_create $block feedthrough_${base}_tree]
    $tree_net setSigType [$south_net getSigType]
    foreach iterm $loads {
      $iterm disconnect
      $iterm connect $tree_net
    }
    [$tap findITerm A] connect $south_net
    [$tap findITerm Y] connect $tree_net
    place_in_row $tap $root_row $centre_x
    $tap setPlacementStatus PLACED
  }
  lappend chain_cells $tap

  set input $south_net
  foreach stage $stage_rows row [list $south_row $middle_row $north_row] {
    set inst [odb::dbInst_create $block $buffer feedthrough_${base}_$stage]
    [$inst findITerm A] connect $input
    if {$stage eq "north"} {
      set output $north_net
    } else {
      # A net named like its driver breaks Verilog readers of the netlist.
      set output [odb::dbNet_create $block feedthrough_${base}_${stage}_out]
      $output setSigType [$south_net getSigType]
      lappend chain_nets $output
    }
    [$inst findITerm Y] connect $output
    place_in_row $inst $row $centre_x
    lappend chain_cells $inst
    set input $output
  }
  lappend chain_nets $south_net $north_net
}

# Sizing, buffering and the tree must leave the chains as built. The flag
# also keeps global_connect off these cells, so their supplies go first.
global_connect
foreach inst $chain_cells {
  $inst setDoNotTouch 1
}
foreach net $chain_nets {
  $net setDoNotTouch 1
}

# ----------------------------------------------------------------------------
# Legalization around the column
# ----------------------------------------------------------------------------

detailed_placement
check_placement -verbose

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

estimate_parasitics -placement
report_stage 4_1_feedthrough

save_stage
