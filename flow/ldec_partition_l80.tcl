# ---------------------------------------------------------------------------
# ldec_partition_l80.tcl : floorplan and stage settings, 80-lane partition
# ---------------------------------------------------------------------------
set macro_masters {fakeregfile_128x64 fakeram7_128x64}
set block_lefs    {}
set block_views   {}

# ---------------------------------------------------------------------------
# Outline
# ---------------------------------------------------------------------------
# 27 strap periods high, long edge vertical toward the spine; the width sets
# the routed utilization near 62%.
set die_width        99.468
set die_height       145.80
set core_margin      0.0

# ---------------------------------------------------------------------------
# Macros
# ---------------------------------------------------------------------------
# The 14 macros stand in two columns. The west column holds four posterior
# and FIFO pairs back to back, the east column the fifth pair above the
# message RAMs, which stand against the east edge.
set slot_count       4
set posterior_x      49.194
set macro_halo       1.0
# A register file routes cleanly only where its edge stands as the
# 160-lane posteriors do against the M5 straps (2.7 um) and tracks
# (0.048 um), whose pattern repeats every 10.8 um: at 5.994 um past a
# multiple of it. At 54.906 um the router left 406 violations along the
# pin edges.
set column_grid      10.8
set column_offset    5.994

# ---------------------------------------------------------------------------
# Pins and layers
# ---------------------------------------------------------------------------
set pin_layer        M4
set control_band     12.0
set min_route_layer  M2
set max_route_layer  M6
set top_reserve      0.333

# ---------------------------------------------------------------------------
# Placement
# ---------------------------------------------------------------------------
set place_density    0.70
set tap_distance     25

# ---------------------------------------------------------------------------
# Global route
# ---------------------------------------------------------------------------
# Hold cells on the lane_wdata inputs keep 20 ps of setup. With the common
# 5 ps the routed block missed setup by 8 ps on lane_word[62], behind an
# HB2 and an HB4 that the two-corner session's hold repair had put there.
set route_setup_margin 20

# ---------------------------------------------------------------------------
# Power grid
# ---------------------------------------------------------------------------
# Strap pitch and the reserved M6 window share one period.
set m5_strap_width    0.12
set m5_strap_pitch    2.7
set macro_m5_strap_pitch 1.8
set m6_strap_width    0.288
set m6_strap_pitch    5.4
set m6_strap_offset   0.513
set m6_reserve_offset 2.7

# ---------------------------------------------------------------------------
# Scan
# ---------------------------------------------------------------------------
# Four chains on clk, one a scan_in and scan_out bit.
set scan_exclude {*stage1_q* *stage2_q*}
set scan_chains {
  {scan_in[0] scan_out[0] clk}
  {scan_in[1] scan_out[1] clk}
  {scan_in[2] scan_out[2] clk}
  {scan_in[3] scan_out[3] clk}
}
