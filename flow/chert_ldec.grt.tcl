# ---------------------------------------------------------------------------
# chert_ldec.grt.tcl : top global routing and repair on routed estimates
# ---------------------------------------------------------------------------
source [file dirname [info script]]/setup.tcl
load_stage 4_cts

# As at the clock tree, scan_en's setup paths exist only in the flow. Left
# in, repair chased them to every scan flop and wrecked the real paths.
set_false_path -setup -from [get_ports scan_en]

# Case analysis held scan_mode's nets constant, so repair left them alone,
# and the inverter that feeds the reset muxes reached sign-off with a slew
# of 0.49 ns (limit 0.32) over 150 um of wire. Freed and left untimed here,
# those nets are repaired like any other.
unset_case_analysis [get_ports scan_mode]

keep_out_cells
set_routing_layers -signal ${min_route_layer}-${max_route_layer}
set_global_routing_layer_adjustment ${min_route_layer}-${max_route_layer} $route_adjustment

# The tree was built on M5 estimates. Routed from M2 up, its spine branches
# came 120 to 185 ps later than the partitions' pins.
set_routing_layers -clock ${clock_min_layer}-${max_route_layer}

# ---------------------------------------------------------------------------
# Global route
# ---------------------------------------------------------------------------
global_route -congestion_report_file $build_dir/5_1_congestion.rpt \
  -guide_file $build_dir/5_1_grt.guide

# ---------------------------------------------------------------------------
# Repair on routed estimates
# ---------------------------------------------------------------------------
# Slews at and over the partitions are repaired first, because their
# buffers lengthen the setup paths, and setup is repaired again after the
# hold cells and their slews.
estimate_parasitics -global_routing
global_route -start_incremental
repair_to_limits_only
repair_design -slew_margin $slew_margin
repair_timing -setup -setup_margin $route_setup_margin

# Hold cells added here keep 30 ps of setup in hand. On the ingest inputs
# the routed chains came 25 ps slower than their global-route estimate, and
# with the stage's 5 ps margin those inputs missed setup by 15 ps.
set hold_setup_margin 30
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $hold_margin -setup_margin $hold_setup_margin
keep_out_cells

repair_design -slew_margin $slew_margin
repair_timing -setup -setup_margin $route_setup_margin
detailed_placement
global_route -end_incremental -guide_file $build_dir/5_1_grt.guide
check_placement

# ---------------------------------------------------------------------------
# Reports
# ---------------------------------------------------------------------------
estimate_parasitics -global_routing
report_stage 5_1_grt

save_stage 5_1_grt
