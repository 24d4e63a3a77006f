# ---------------------------------------------------------------------------
# global_route.tcl : global routing and repair on routed estimates
# ---------------------------------------------------------------------------
source [file dirname [info script]]/setup.tcl
load_stage 4_cts

keep_out_cells
set_routing_layers -signal ${min_route_layer}-${max_route_layer}
set_routing_layers -clock  ${min_route_layer}-${max_route_layer}
set_global_routing_layer_adjustment ${min_route_layer}-${max_route_layer} $route_adjustment

# ---------------------------------------------------------------------------
# Global route
# ---------------------------------------------------------------------------
global_route -congestion_report_file $build_dir/5_1_congestion.rpt \
  -guide_file $build_dir/5_1_grt.guide

# ---------------------------------------------------------------------------
# Repair on routed estimates
# ---------------------------------------------------------------------------
estimate_parasitics -global_routing
global_route -start_incremental
repair_timing -setup -setup_margin $route_setup_margin
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $hold_margin -setup_margin $route_setup_margin
keep_out_cells

# The slow delay cells can leave an edge near the Liberty limit, which
# extraction then passes, so slews are repaired again with a margin.
repair_design -slew_margin $slew_margin
detailed_placement
global_route -end_incremental -guide_file $build_dir/5_1_grt.guide
check_placement

# ---------------------------------------------------------------------------
# Reports
# ---------------------------------------------------------------------------
estimate_parasitics -global_routing
report_stage 5_1_grt

save_stage 5_1_grt
