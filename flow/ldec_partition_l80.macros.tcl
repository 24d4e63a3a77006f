# ---------------------------------------------------------------------------
# ldec_partition_l80.macros.tcl : two macro columns of the 80-lane partition
# ---------------------------------------------------------------------------
set posterior_macros {}
set fifo_macros      {}
set message_macros   {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  set name   [$inst getName]
  if {$master eq "fakeram7_128x64"} {
    lappend message_macros $inst
  } elseif {$master eq "fakeregfile_128x64" && [string match -nocase *fifo* $name]} {
    lappend fifo_macros $inst
  } elseif {$master eq "fakeregfile_128x64"} {
    lappend posterior_macros $inst
  }
}
set posterior_macros [lsort -command by_index $posterior_macros]
set fifo_macros      [lsort -command by_index $fifo_macros]
set message_macros   [lsort -command by_index $message_macros]

if {[llength $posterior_macros] != 5 || [llength $fifo_macros] != 5 || [llength $message_macros] != 4} {
  error "macro query found [llength $posterior_macros] posterior, [llength $fifo_macros] FIFO\
         and [llength $message_macros] message macros"
}

# Register file pins route cleanly only with their centres 6 nm outward of
# an M5 track, so each posterior sits on that offset and its mirrored FIFO
# moves to the next position east with the same outward offset.
set m5_track_start 0.012
set m5_track_pitch 0.048
set pin_center     0.012
set pin_outward    0.006
set macro_min_gap  0.050

proc next_m5_track {position} {
  global m5_track_start m5_track_pitch
  set tracks [expr {ceil(($position - $m5_track_start) / $m5_track_pitch - 1e-6)}]
  expr {$m5_track_start + $tracks * $m5_track_pitch}
}

# Posterior R0 with its pins west at x, and the FIFO, if any, MY east of it
proc place_pair {posterior fifo x y} {
  global dbu pin_center pin_outward macro_min_gap
  set width [expr {[[$posterior getMaster] getWidth] / double($dbu)}]
  set track [next_m5_track [expr {$x + $pin_center}]]
  set x [expr {$track - $pin_outward - $pin_center}]
  place_macro -macro_name [$posterior getName] -location [list $x $y] -orientation R0
  if {$fifo eq ""} return

  set earliest_pin [expr {$x + $macro_min_gap + 2 * $width - $pin_center}]
  set track [next_m5_track [expr {$earliest_pin - $pin_outward}]]
  set fifo_x [expr {$track + $pin_outward + $pin_center - $width}]
  place_macro -macro_name [$fifo getName] -location [list $fifo_x $y] -orientation MY
}

set rf_width   [expr {[[[lindex $posterior_macros 0] getMaster] getWidth] / double($dbu)}]
set rf_height  [expr {[[[lindex $posterior_macros 0] getMaster] getHeight] / double($dbu)}]
set slot_pitch [expr {$core_height / $slot_count}]
proc slot_y {slot} {
  global core_margin slot_pitch rf_height row_height
  snap [expr {$core_margin + $slot * $slot_pitch + ($slot_pitch - $rf_height) / 2}] $row_height
}

proc on_column_grid {x} {
  global column_grid column_offset
  expr {$column_offset + $column_grid * floor(($x - $column_offset) / $column_grid + 1e-6)}
}

# ---------------------------------------------------------------------------
# West column
# ---------------------------------------------------------------------------
# Posterior k holds elements 8k to 8k+7, whose bank_rdata pins lie in lane
# slots 4k to 4k+3, so pairs 0 to 3 rise from south to north.
set west_x [on_column_grid [expr {$core_margin + $posterior_x}]]
foreach slot {0 1 2 3} {
  place_pair [lindex $posterior_macros $slot] [lindex $fifo_macros $slot] $west_x [slot_y $slot]
}

# ---------------------------------------------------------------------------
# East column
# ---------------------------------------------------------------------------
# The message RAMs stand against the east edge below the top slot, their
# pins west into the channel. Pair 4 (elements 32 to 39) stands level with
# the top slot on the last column position that keeps it inside the
# outline.
set ram_width  [expr {[[[lindex $message_macros 0] getMaster] getWidth] / double($dbu)}]
set ram_height [expr {[[[lindex $message_macros 0] getMaster] getHeight] / double($dbu)}]
set ram_x [snap [expr {$die_width - $core_margin - $ram_width}] $site_width]
if {$ram_x + $ram_width > $die_width - $core_margin} {
  set ram_x [expr {$ram_x - $site_width}]
}
set ram_top   [expr {[slot_y 3] - 2 * $macro_halo}]
set ram_pitch [expr {($ram_top - $core_margin) / 4}]
for {set m 0} {$m < 4} {incr m} {
  set y [snap [expr {$core_margin + $m * $ram_pitch + ($ram_pitch - $ram_height) / 2}] $row_height]
  place_macro -macro_name [[lindex $message_macros $m] getName] -location [list $ram_x $y] -orientation R0
}

set east_x [on_column_grid [expr {$die_width - $core_margin - 2 * $rf_width - 4 * $macro_min_gap}]]
place_pair [lindex $posterior_macros 4] [lindex $fifo_macros 4] $east_x [slot_y 3]
puts "partition macros: west column at [format %.3f $west_x] um, pair 4 at\
      [format %.3f $east_x] um, message RAMs at [format %.3f $ram_x] um"
