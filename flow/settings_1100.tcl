# ============================================================================
# settings_1100.tcl    Settings of the 1.1 GHz grade that differ
# ============================================================================

# Read last by flow/settings.tcl when GRADE is 1100. Only what the grade
# needs is changed here, so that the 1.0 GHz block builds as released.
# The runs behind each setting are in runs/grade_1100.rst.

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

# At 909 ps the block met the utilization band of 53.5% to 54.5% only
# narrowly or not at all: every trial ended global route at 54.5% to 54.7%,
# with the same logic and flop area as release-3 and the growth all in
# buffers (about 2,700 hold buffers go in at the clock tree stage).
#
# Hold repair may use the kit's hold buffers HB1xp67 to HB4xp67, which
# give more delay for their area than BUFx2. With them the clock tree
# stage took 1,883 hold buffers instead of 2,698 (runs grt-x1 and grt-e2),
# and global route ended at 54.4% instead of 54.7% (grt-x2 and grt-e1,
# each with the 1.0 GHz block's clusters). With HB1xp67 alone
# (0.058 um2) hold repair left 12 endpoints up to 25.5 ps short at FF after
# the clock tree stage (run grt-y1).
set hold_cells {HB*xp67_ASAP7_75t_R}

# Setup repair grows the block as in the 1.0 GHz block. A limit of 54.2%
# (repair_max_utilization) stopped the first release run of the grade at
# global route: past the limit, repair_timing ends in an error
# ([ERROR RSZ-0025] max utilization reached) instead of keeping to
# footprint-keeping moves (run release-g1, runs/grade_1100.rst).

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

# Registers on port paths may differ from the mean clock arrival by 5% of
# the period, 45.45 ps at 909 ps. In release-g4 the cclk registers of five
# leaves of one branch buffer, which stood 30 to 60 um from them in x,
# arrived 29 to 46 ps after the mean at SS (the worst 45.8 ps), and the
# sign-off's port skew failed. On release-g4's clock tree database the leaf
# moves of flow/clock_leaves.tcl with a limit of 30 ps took the largest
# distance from the mean at SS from 47.0 to 33.7 ps on placement
# parasitics, moving three leaves (run leaves-3, runs/grade_1100.rst).
set cts_late_leaf_clock cclk
set cts_late_leaf_ps    30

# ----------------------------------------------------------------------------
# ECO
# ----------------------------------------------------------------------------

# The block is rerouted in full after one round of repair, as in the
# 1.0 GHz block. The incremental ECO (eco_reroute incremental, three
# rounds) met every margin in one round with 0 router violations on
# release-g2, but the router's checker then marked 76,097 faults on the
# block over 17,564 nets, 67,655 of them away from its tile edges, where
# the routed block before the ECO had 491, all on the tile edges; the
# finishing stage stopped on them (runs/grade_1100.rst).
set eco_reroute full
set eco_rounds  1
