# ============================================================================
# settings.tcl    Floorplan, scan and placement settings
# ============================================================================

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------

# Multiples of 2.16 um in height keep macro edges on both the row grid and
# the M4 track grid.
set core_width   207.360
set core_height  103.680
set core_margin    2.160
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
