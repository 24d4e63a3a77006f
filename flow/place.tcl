# ---------------------------------------------------------------------------
# place.tcl : placement, design and timing repair
# ---------------------------------------------------------------------------
source [file dirname [info script]]/setup.tcl
load_stage 2_3_scan

keep_out_cells
set_routing_layers -signal ${min_route_layer}-${max_route_layer}

# Reset, scan enable and the broadcast control nets get buffer trees from
# the fanout limit.
set_max_fanout $place_max_fanout [current_design]

# ---------------------------------------------------------------------------
# Port buffers and global placement
# ---------------------------------------------------------------------------
# Every switching port gets a buffer of its own, so that no port meets
# logic directly and the spine sees one known load.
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
# Reports at SS with derates
# ---------------------------------------------------------------------------
estimate_parasitics -placement
report_stage 3_place

save_stage 3_place
