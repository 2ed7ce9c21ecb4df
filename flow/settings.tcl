# ============================================================================
# settings.tcl    Floorplan, scan and placement settings
# ============================================================================

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------

# The core holds the cells, taps and macros of the frozen RTL at 54%
# utilization, 2:1 with the long side east-west (the specification,
# section 8.1). Its height is a multiple of 2.16 um (eight rows), which keeps
# macro edges on both the row grid and the M4 track grid. Its width is a
# multiple of 10.8 um, so of the site width and of the 5.4 um M5/M6 and
# 10.8 um M7 strap pitches.
set core_width   205.200
set core_height  101.520
set core_margin    2.160

# The routed block is held to 54% (scripts/utilization.tcl). The placed
# database, before scan swap growth, clock trees, hold buffers and repair,
# is held only to a wide band around it.
set target_util   54
set util_band      8

# ----------------------------------------------------------------------------
# Macros and stripes
# ----------------------------------------------------------------------------

set macro_halo      1.080
set ring_channel   11.000
set table_channel  12.000
set table_column_x 76.000
set middle_band    22.000

set tap_distance   25

# ----------------------------------------------------------------------------
# Routing layers
# ----------------------------------------------------------------------------

# M1 carries the cell pins and rails, so signal routing starts on M2. M8
# and M9 carry power only.
set min_routing_layer M2
set min_clock_layer   M4
set max_routing_layer M7

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

set scan_chains_cclk 6
set scan_chains_hclk 2
set scan_max_length  1000

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

set place_density 0.62

# ----------------------------------------------------------------------------
# Clock trees
# ----------------------------------------------------------------------------

# Registers are clustered under leaf buffers of at most this many sinks
# within this diameter (um).
set cts_cluster_size     20
set cts_cluster_diameter 40

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

# Library cells, by pattern, that repair may use although DONT_USE keeps
# them out. None in the 1.0 GHz block.
set hold_cells {}

# Utilization (%) beyond which setup repair may not grow the block; empty
# for no limit, as in the 1.0 GHz block.
set repair_max_utilization ""

# The ECO (flow/eco.tcl) reroutes the block in full after one round of
# repair (full), or reroutes the touched nets alone, in up to eco_rounds
# rounds (incremental).
set eco_reroute full
set eco_rounds  1

# ----------------------------------------------------------------------------
# Speed grade
# ----------------------------------------------------------------------------

# A grade other than the block of the specification changes some of the
# settings above in a file of its own, read last.
if {[info exists ::env(GRADE)] && $::env(GRADE) ne ""} {
  source flow/settings_$::env(GRADE).tcl
}
