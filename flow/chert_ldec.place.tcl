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

# A port net is kept as it is, so no repair buffers it, and the placer can
# pull a port's buffer far from its pin. On the 160-lane die the APB inputs'
# buffers stood 194 um from their pins at the top edge, and one input came
# 3 ps over the slew limit at sign-off. A buffer farther than
# port_buffer_reach from its pin moves next to it, and repair then sizes
# and buffers the net behind it.
if {[info exists port_buffer_reach]} {
  set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]
  set core  [[ord::get_db_block] getCoreArea]
  set inset [expr {round(2.0 * $dbu)}]
  set moved 0
  foreach bterm [[ord::get_db_block] getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || ![$net isDoNotTouch]} continue
    set inst [[lindex [$net getITerms] 0] getInst]
    set box  [$bterm getBBox]
    set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
    set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
    lassign [$inst getLocation] x y
    if {abs($x - $pin_x) + abs($y - $pin_y) <= $port_buffer_reach * $dbu} continue
    set x [expr {min(max($pin_x, [$core xMin] + $inset), [$core xMax] - $inset)}]
    set y [expr {min(max($pin_y, [$core yMin] + $inset), [$core yMax] - $inset)}]
    $inst setLocation $x $y
    incr moved
  }
  puts "place: $moved port buffers moved to their pins"
}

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
