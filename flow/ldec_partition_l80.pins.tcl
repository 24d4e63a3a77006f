# ---------------------------------------------------------------------------
# ldec_partition_l80.pins.tcl : west-edge pin order of the 80-lane partition
# ---------------------------------------------------------------------------
# Every pin is on the west edge, so a copy placed MY keeps the same order
# from south to north facing the spine. Slot j carries elements 2j and 2j+1:
# their bank_rdata bytes, their 4-bit LLRs of a load on lane_wdata (lane j's
# posterior in phase 1) and lane_check[j]. Lanes 0 to 9 lie below the
# control band and lanes 10 to 19 above it, with clk at its centre.
set lane_count    20
set track_offset  0.012
set track_pitch   0.048
set pin_size      {0.192 0.024}

proc pin_at {name y} {
  global pin_layer pin_size track_offset track_pitch
  set y [expr {$track_offset + round(($y - $track_offset) / $track_pitch) * $track_pitch}]
  place_pin -pin_name $name -layer $pin_layer -location [list 0 $y] -pin_size $pin_size
}

proc lane_pins {lane} {
  set names {}
  for {set half 0} {$half < 2} {incr half} {
    for {set i 0} {$i < 4} {incr i} {
      set rdata [expr {16 * $lane + 8 * $half + 2 * $i}]
      lappend names "bank_rdata\[$rdata\]" "bank_rdata\[[expr {$rdata + 1}]\]"
      lappend names "lane_wdata\[[expr {8 * $lane + 4 * $half + $i}]\]"
    }
  }
  lappend names "lane_check\[$lane\]"
  return $names
}

set lane_slot  [expr {($core_height - $control_band) / $lane_count}]
set band_start [expr {$core_margin + $lane_slot * $lane_count / 2}]

# Lanes
for {set lane 0} {$lane < $lane_count} {incr lane} {
  set names [lane_pins $lane]
  set base [expr {$core_margin + $lane * $lane_slot}]
  if {$lane >= $lane_count / 2} {
    set base [expr {$base + $control_band}]
  }
  set step [expr {$lane_slot / [llength $names]}]
  set i 0
  foreach name $names {
    pin_at $name [expr {$base + ($i + 0.5) * $step}]
    incr i
  }
}

# Control band
set control_pins {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} continue
  if {[regexp {^(lane_wdata|bank_rdata|lane_check)\[} $name]} continue
  if {$name eq "clk"} continue
  lappend control_pins $name
}
set control_pins [lsort -dictionary $control_pins]
set half [expr {[llength $control_pins] / 2}]
set control_pins [concat [lrange $control_pins 0 [expr {$half - 1}]] clk [lrange $control_pins $half end]]

set step [expr {$control_band / [llength $control_pins]}]
set i 0
foreach name $control_pins {
  pin_at $name [expr {$band_start + ($i + 0.5) * $step}]
  incr i
}

# Every signal port placed
set placed [expr {$lane_count * [llength [lane_pins 0]] + [llength $control_pins]}]
set ports 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND}} { incr ports }
}
if {$placed != $ports} {
  error "pins: $placed placed of $ports ports"
}
