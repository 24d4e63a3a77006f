# ---------------------------------------------------------------------------
# place.tcl : placement, scan stitch and design repair
# ---------------------------------------------------------------------------
source [file dirname [info script]]/setup.tcl
load_stage 2_3_scan

set_dont_use {DFFHQx4_* DFFLQx4_* DFFASRHQN* ICG* DHL* DLL* *x1p*_ASAP7* *xp*_ASAP7*}
set_routing_layers -signal ${min_route_layer}-${max_route_layer}

# ---------------------------------------------------------------------------
# Global placement and scan stitch
# ---------------------------------------------------------------------------
global_placement -density $place_density -timing_driven
source [file dirname [info script]]/scan_stitch.tcl

# ---------------------------------------------------------------------------
# Repair and legalize
# ---------------------------------------------------------------------------
estimate_parasitics -placement
repair_design
detailed_placement
check_placement

# ---------------------------------------------------------------------------
# Reports at SS with derates
# ---------------------------------------------------------------------------
estimate_parasitics -placement
set report $build_dir/3_place.rpt
report_wns -digits 1 > $report
report_tns -digits 1 >> $report
report_worst_slack -min -digits 1 >> $report
report_design_area >> $report
report_checks -path_delay max -group_path_count 5 -format end >> $report
report_checks -path_delay max -digits 1 >> $report

save_stage 3_place
