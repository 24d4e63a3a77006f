# ---------------------------------------------------------------------------
# ldec_partition.macros.tcl : placement of the partition's 14 macros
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

if {[llength $posterior_macros] != $group_count || [llength $fifo_macros] != $group_count
    || [llength $message_macros] != 4} {
  error "macro query found [llength $posterior_macros] posterior, [llength $fifo_macros] FIFO\
         and [llength $message_macros] message macros"
}

# Register file pins are 24 nm M4 stubs at the macro's edge. The router
# reaches them cleanly only when a pin's centre lies 6 nm outward of an M5
# track, as it does on the posterior's west edge. A mirrored FIFO that
# simply abuts the posterior has its pins 14 nm inward of a track and left
# about 200 router violations, so it moves east to the next position with
# the same outward offset, 68 nm from the posterior.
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

# Lane groups: posterior faces west to the port registers and lanes, the
# FIFO faces east to the phase-2 logic and the message store.
set group_pitch [expr {$core_height / $group_count}]
for {set k 0} {$k < $group_count} {incr k} {
  set posterior [lindex $posterior_macros $k]
  set fifo      [lindex $fifo_macros $k]
  set height    [expr {[[$posterior getMaster] getHeight] / double($dbu)}]
  set width     [expr {[[$posterior getMaster] getWidth] / double($dbu)}]
  set y [snap [expr {$core_margin + $k * $group_pitch + ($group_pitch - $height) / 2}] $row_height]

  set track [next_m5_track [expr {$core_margin + $posterior_x + $pin_center}]]
  set x [expr {$track - $pin_outward - $pin_center}]
  place_macro -macro_name [$posterior getName] -location [list $x $y] -orientation R0

  set earliest_pin [expr {$x + $macro_min_gap + 2 * $width - $pin_center}]
  set track [next_m5_track [expr {$earliest_pin - $pin_outward}]]
  set fifo_x [expr {$track + $pin_outward + $pin_center - $width}]
  place_macro -macro_name [$fifo getName] -location [list $fifo_x $y] -orientation MY
}

# Message store on the east edge, pins facing west to the lanes.
set message_pitch [expr {$core_height / 4}]
for {set m 0} {$m < 4} {incr m} {
  set message [lindex $message_macros $m]
  set height  [expr {[[$message getMaster] getHeight] / double($dbu)}]
  set width   [expr {[[$message getMaster] getWidth] / double($dbu)}]
  set y [snap [expr {$core_margin + $m * $message_pitch + ($message_pitch - $height) / 2}] $row_height]
  set x [snap [expr {$die_width - $core_margin - $message_margin - $width}] $site_width]
  if {$x + $width > $die_width - $core_margin} {
    set x [expr {$x - $site_width}]
  }
  place_macro -macro_name [$message getName] -location [list $x $y] -orientation R0
}
