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

# Setup repair takes buffers out, port buffers too, and on a clean build
# four ingest inputs reached sign-off with no buffer and short of hold by up
# to 16 ps, since their hold cells had been added ahead of that removal. The
# net from each port to its buffer is kept as it is, so that every buffered
# port keeps its buffer, which repair may still size. The scan ports are
# left out, since scan stitching behind the tree connects them anew.
set kept_port_nets 0
foreach bterm [[ord::get_db_block] getBTerms] {
  if {[string match scan_in* [$bterm getName]] || [string match scan_out* [$bterm getName]]} continue
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
  set iterms [$net getITerms]
  if {[llength $iterms] != 1} continue
  set master [[[lindex $iterms 0] getInst] getMaster]
  if {![string match BUF* [$master getName]]} continue
  $net setDoNotTouch 1
  incr kept_port_nets
}
puts "place: $kept_port_nets port nets kept to their buffers"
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
