# ---------------------------------------------------------------------------
# chert_ldec.tcl : floorplan and stage settings of the top level
# ---------------------------------------------------------------------------
set macro_masters {fakeram7_128x64 fakeram7_256x32}

# ---------------------------------------------------------------------------
# Partition views
# ---------------------------------------------------------------------------
# The partition's own abstract and timing views are used once its flow has
# written them. Until then the top reads the early views made from the
# partition's placed database (make chert_ldec-partition-views).
set partition_master ldec_partition
set partition_dir    $build_dir/../ldec_partition
if {[file exists $partition_dir/ldec_partition.lef]} {
  set block_lefs  [list $partition_dir/ldec_partition.lef]
  set block_views [list $partition_dir/ldec_partition_CORNER.lib]
} else {
  set block_lefs  [list $build_dir/partition_views/ldec_partition.lef]
  set block_views [list $build_dir/partition_views/ldec_partition_CORNER.lib]
}

# ---------------------------------------------------------------------------
# Outline
# ---------------------------------------------------------------------------
# Two partitions side by side with the spine between them, and a register
# row along the top and bottom edges for the ingest and DFI pins. The
# partition's size is read from its abstract, so that the outline follows
# the partition's own floorplan.
set partition_lef [open [lindex $block_lefs 0]]
if {![regexp {MACRO ldec_partition\s.*?SIZE\s+(\S+)\s+BY\s+(\S+)\s*;} [read $partition_lef] \
        -> partition_width partition_height]} {
  error "no size of ldec_partition in [lindex $block_lefs 0]"
}
close $partition_lef
set spine_width      80.028
set edge_row_height  10.8
# The partitions' edge shapes run to their outline, so the upper pair
# stands apart from the lower one. The gap is one M6 strap period, because
# any other offset lets the spine's M6 straps run into the partitions'
# reserved M6 windows, where their vias clash with the partitions' own.
set partition_gap    5.4
set die_width        [expr {2 * $partition_width + $spine_width}]
set die_height       [expr {2 * $partition_height + 2 * $edge_row_height + $partition_gap}]
set core_margin      0.0

# ---------------------------------------------------------------------------
# Macros
# ---------------------------------------------------------------------------
set macro_halo       1.0
set macro_gap        4.32
# Back-to-back RAMs keep five sites apart, because their M4 obstructions
# reach the outline.
set ram_gap          0.27
# Room under the write buffer for the scheduler (about 2,200 cells or
# 600 um2), 16.2 um of the spine's width at 45%.
set scheduler_height 16.2
# A shifter slice (source rotator and destination select) is about 4,400
# cells or 1,200 um2, which fills a strip of 14.6 um beside a partition to
# 45%.
set slice_width      14.58

# ---------------------------------------------------------------------------
# DFI row
# ---------------------------------------------------------------------------
# Registers at the DFI pins, placed under their pins and clocked by the early
# branch. The input register of dfi_init_complete lives in the core register
# block and feeds only a synchronizer into pclk, so it joins the row.
set dfi_row_cells {u_dfi_outputs.* u_core_regs.stat_init_complete*}

# ---------------------------------------------------------------------------
# Pins and layers
# ---------------------------------------------------------------------------
set pin_layer        M5
set pin_pitch        0.384
set min_route_layer  M2
set max_route_layer  M7
set clock_min_layer  M5
set top_reserve      0

# ---------------------------------------------------------------------------
# Placement
# ---------------------------------------------------------------------------
set place_density    0.60
# Port buffers stand within this distance of their pins (um)
set port_buffer_reach 50.0
set tap_distance     25

# ---------------------------------------------------------------------------
# Clock tree
# ---------------------------------------------------------------------------
# The DFI branch is built of SLVT buffers with clusters wide enough for a
# byte lane and its neighbour, so that it has two levels below its root
# and reaches the row about 120 ps after the clock pin at SS. With the
# common RVT list and clusters it took 217 ps in four levels.
set dfi_clock_root     BUFx24_ASAP7_75t_SL
set dfi_clock_buffers  {BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL BUFx24_ASAP7_75t_SL}
set dfi_cluster_size   36
set dfi_cluster_span   80
set reset_launch_flops {u_core_reset.u_sync.stage2_q* u_core_por.u_sync.stage2_q*}
set reset_clock_lead   2
set reset_clock_buffer BUFx4_ASAP7_75t_L

# ---------------------------------------------------------------------------
# Global route
# ---------------------------------------------------------------------------
# Nets into and over the partitions and RAMs are repaired to the Liberty
# and SDC limits alone. A router that adds a crosstalk margin of its own on
# such nets turns it off by overriding this procedure in its hook file: one
# that did buffered 14,000 of them and cost 19 ps of setup.
proc repair_to_limits_only {} {}

# ---------------------------------------------------------------------------
# Power grid
# ---------------------------------------------------------------------------
# Bumps stand every 45 um on each rail, VDD columns at x = 11.25 + 45k and
# VSS columns half a pitch east. The M8 and M9 straps repeat every 5 um, a
# ninth of the bump pitch, so that each bump is centred on a crossing of its
# own rail's straps.
set bump_pitch       45.0
set bump_offset      11.25
set mesh_strap_pitch 5.0
set m5_strap_width   0.12
set m5_strap_spacing 0.072
set m5_strap_pitch   5.4
set m5_strap_offset  0.300
set m6_strap_width   0.288
set m6_strap_pitch   5.4
set m7_strap_width   0.544
set m7_strap_pitch   10.8
set mesh_strap_width 1.4

# ---------------------------------------------------------------------------
# Scan
# ---------------------------------------------------------------------------
# The top's own flops: four chains on clk and one on pclk. Bits 0 to 15
# belong to the partitions' chains.
set scan_exclude {*stage1_q* *stage2_q*}
set scan_chains {
  {scan_in[16] scan_out[16] clk}
  {scan_in[17] scan_out[17] clk}
  {scan_in[18] scan_out[18] clk}
  {scan_in[19] scan_out[19] clk}
  {scan_in[20] scan_out[20] pclk}
}
