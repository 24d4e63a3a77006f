# ---------------------------------------------------------------------------
# chert_ldec.place.tcl : top placement with scan_en setup paths cut
# ---------------------------------------------------------------------------
source [file dirname [info script]]/setup.tcl
load_stage 2_3_scan

# scan_en is free here for hold repair, and its setup paths to every scan
# flop exist only in the flow, because both sign-off modes hold it by case
# analysis. Left in, they drew the placer and repair to the partitions'
# scan_en pins.
set_false_path -setup -from [get_ports scan_en]

keep_out_cells
set_routing_layers -signal ${min_route_layer}-${max_route_layer}
set_max_fanout $place_max_fanout [current_design]

# ---------------------------------------------------------------------------
# Port buffers and global placement
# ---------------------------------------------------------------------------
buffer_ports
global_placement -density $place_density -timing_driven

# ---------------------------------------------------------------------------
# Repair and legalize
# ---------------------------------------------------------------------------
estimate_parasitics -placement
repair_design
detailed_placement

estimate_parasitics -placement
repair_timing -setup -setup_margin $place_setup_margin
detailed_placement
check_placement

# ---------------------------------------------------------------------------
# Reports
# ---------------------------------------------------------------------------
estimate_parasitics -placement
report_stage 3_place

save_stage 3_place
