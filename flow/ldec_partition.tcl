# ---------------------------------------------------------------------------
# ldec_partition.tcl : floorplan and stage settings of the partition
# ---------------------------------------------------------------------------
set macro_masters {fakeregfile_128x64 fakeram7_128x64}
set block_lefs    {}
set block_views   {}

# ---------------------------------------------------------------------------
# Outline
# ---------------------------------------------------------------------------
# Sized so that the routed block lands at 62%; long edge vertical.
set die_width        116.10
set die_height       178.20
set core_margin      0.0

# ---------------------------------------------------------------------------
# Macros
# ---------------------------------------------------------------------------
# Posterior and FIFO register files stand back to back in one column, one
# pair per lane group; message RAMs stand on the east edge.
set group_count      5
set posterior_x      60.0
set message_margin   0.0
set macro_halo       1.0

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
