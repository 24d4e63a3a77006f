# ---------------------------------------------------------------------------
# chert_ldec.macros.tcl : partitions, spine RAMs and shifter regions
# ---------------------------------------------------------------------------
set partitions    {}
set staging_rams  {}
set buffer_rams   {}
set table_rams    {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  set name   [$inst getName]
  if {$master eq $partition_master} {
    lappend partitions $inst
  } elseif {$master eq "fakeram7_128x64" && [string match u_frame_staging.* $name]} {
    lappend staging_rams $inst
  } elseif {$master eq "fakeram7_128x64" && [string match u_write_buffer.* $name]} {
    lappend buffer_rams $inst
  } elseif {$master eq "fakeram7_256x32"} {
    lappend table_rams $inst
  }
}

if {[llength $partitions] != 4 || [llength $staging_rams] != 10 || [llength $buffer_rams] != 4
    || [llength $table_rams] != 1} {
  error "macro query found [llength $partitions] partitions, [llength $staging_rams] staging,\
         [llength $buffer_rams] write-buffer and [llength $table_rams] edge-table RAMs"
}

proc partition_index {inst} {
  regexp {u_partition_([0-3])$} [$inst getName] -> index
  return $index
}

proc size_um {inst} {
  global dbu
  set master [$inst getMaster]
  list [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}]
}

# ---------------------------------------------------------------------------
# Partitions
# ---------------------------------------------------------------------------
# Left copies are mirrored (MY) so that every partition's pin edge faces the
# spine. Partitions 0 and 1 form the upper pair.
set spine_left  $partition_width
set spine_right [expr {$die_width - $partition_width}]
set middle_y    [expr {$edge_row_height + $partition_height + $partition_gap}]

foreach inst $partitions {
  set p [partition_index $inst]
  set y [expr {$p < 2 ? $middle_y : $edge_row_height}]
  if {$p % 2 == 0} {
    place_macro -macro_name [$inst getName] -location [list 0 $y] -orientation MY
  } else {
    place_macro -macro_name [$inst getName] -location [list $spine_right $y] -orientation R0
  }
}

# ---------------------------------------------------------------------------
# Spine RAMs
# ---------------------------------------------------------------------------
# RAM pins are on the west edge, so each two-wide stack stands back to back
# on the spine's centre line, the west column R0 and the east column MY, with
# every pin facing the logic beside it.
set center_x  [expr {$die_width / 2}]
set ram_width [lindex [size_um [lindex $staging_rams 0]] 0]
set west_x    [snap [expr {$center_x - $ram_width - $ram_gap / 2}] $site_width]
set east_x    [snap [expr {$west_x + $ram_width + $ram_gap}] $site_width]

proc place_pair {west east y} {
  global west_x east_x
  if {$west ne ""} {
    place_macro -macro_name [$west getName] -location [list $west_x $y] -orientation R0
  }
  if {$east ne ""} {
    place_macro -macro_name [$east getName] -location [list $east_x $y] -orientation MY
  }
}

# Edge table at mid-height below the staging, with the sequencer around it.
set table [lindex $table_rams 0]
lassign [size_um $table] table_width table_height
set table_y [snap [expr {$middle_y - $table_height / 2}] $row_height]
place_macro -macro_name [$table getName] \
  -location [list [snap [expr {$center_x - $table_width}] $site_width] $table_y] -orientation R0

# Staging RAM m holds variables 16m to 16m+15 of a column. The west column
# holds the RAMs read mostly by the left partitions' destination slices, the
# east column those of the right ones. The lower partitions' RAMs take the
# rows nearest mid-height, and each column rises in lane order above them.
set staging_rams [lsort -command by_index $staging_rams]
set ram_height   [lindex [size_um [lindex $staging_rams 0]] 1]
set staging_base [snap [expr {$table_y + $table_height + $macro_gap}] $row_height]
foreach west {5 6 0 1 2} east {7 8 9 3 4} row {0 1 2 3 4} {
  set y [expr {$staging_base + $row * ($ram_height + 2 * $macro_halo)}]
  place_pair [lindex $staging_rams $west] [lindex $staging_rams $east] [snap $y $row_height]
}

# Write buffer low in the spine, a slot to a row, with the scheduler and its
# SEC-DED encoders between it and the DFI row. The read data passes the
# slot select and the encoder in the cycle of the RAM's own slow read, so
# the RAMs stand close to the encoders' registers.
set buffer_rams [lsort -command by_index $buffer_rams]
set buffer_base [expr {$edge_row_height + $scheduler_height}]
foreach row {0 1} {
  set y [snap [expr {$buffer_base + $row * ($ram_height + 2 * $macro_halo)}] $row_height]
  place_pair [lindex $buffer_rams [expr {2 * $row}]] [lindex $buffer_rams [expr {2 * $row + 1}]] $y
}

# ---------------------------------------------------------------------------
# Shifter regions
# ---------------------------------------------------------------------------
# The registers of partition p's source rotator and destination select stay
# in a strip of the spine beside that partition's pins, and their logic
# follows them. The centre column keeps the rest of the spine.
foreach inst $partitions {
  set p [partition_index $inst]
  set y0 [expr {$p < 2 ? $middle_y : $edge_row_height}]
  set y1 [expr {$y0 + $partition_height}]
  if {$p % 2 == 0} {
    set x0 $spine_left
    set x1 [expr {$spine_left + $slice_width}]
  } else {
    set x0 [expr {$spine_right - $slice_width}]
    set x1 $spine_right
  }

  set region [odb::dbRegion_create $block shifter_slice_$p]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] \
                            [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]
  set group [odb::dbGroup_create $region shifter_slice_$p]

  set members 0
  foreach cell [$block getInsts] {
    set name [$cell getName]
    if {[string match u_cyclic_shifter.u_source_$p.* $name]
        || [string match u_cyclic_shifter.u_destination_$p.* $name]} {
      $group addInst $cell
      incr members
    }
  }
  if {$members == 0} {
    error "no shifter registers found for partition $p"
  }
  puts "shifter slice $p: $members registers in x [format %.2f $x0] to [format %.2f $x1] um"
}

# ---------------------------------------------------------------------------
# Edge rows
# ---------------------------------------------------------------------------
# The ingest pin registers stay in the row along the top edge beside their
# pins. The DFI output registers get regions of the bottom row once the pins
# stand (chert_ldec.pins.tcl).
proc edge_row_region {name x0 x1 y0 y1 cells} {
  global block dbu
  if {$cells eq {}} {
    error "no cells for the $name region"
  }
  set region [odb::dbRegion_create $block $name]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] \
    [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]
  set group [odb::dbGroup_create $region $name]
  foreach cell $cells {
    $group addInst $cell
  }
  puts "$name: [llength $cells] cells in x [format %.2f $x0] to [format %.2f $x1] um"
}

set ingest_cells {}
foreach cell [$block getInsts] {
  if {[string match u_ingest.pin_* [$cell getName]]} {
    lappend ingest_cells $cell
  }
}
edge_row_region ingest_row 0 $die_width [expr {$die_height - $edge_row_height}] $die_height $ingest_cells
