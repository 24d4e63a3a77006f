# ---------------------------------------------------------------------------
# chert_ldec.pins.tcl : top and bottom edge pin order of the top level
# ---------------------------------------------------------------------------
# Flash ingest and the APB and test ports enter at the top edge, the DFI
# leaves at the bottom edge toward the PHY. Pins stand on vertical M5 tracks.
set track_offset 0.012
set track_pitch  0.048
set pin_size     {0.024 0.192}
set placed_pins  {}
set used_tracks  {}

# The M5 supply straps run to both die edges, so a pin on a track beside
# or under one breaks spacing to its end. Such a pin moves east to the
# next track that is clear of every strap and of other pins by a track.
set strap_clearance [expr {$m5_strap_width / 2 + 0.012 + $track_pitch}]
set strap_centres   [list $m5_strap_offset \
                      [expr {$m5_strap_offset + $m5_strap_width + $m5_strap_spacing}]]

proc track_is_free {track edge} {
  global used_tracks strap_centres strap_clearance m5_strap_pitch track_offset track_pitch
  set x [expr {$track_offset + $track * $track_pitch}]
  foreach centre $strap_centres {
    set offset [expr {fmod($x - $centre, $m5_strap_pitch)}]
    if {$offset < 0} {
      set offset [expr {$offset + $m5_strap_pitch}]
    }
    if {min($offset, $m5_strap_pitch - $offset) < $strap_clearance} { return 0 }
  }
  foreach neighbour [list [expr {$track - 1}] $track [expr {$track + 1}]] {
    if {[dict exists $used_tracks $edge,$neighbour]} { return 0 }
  }
  return 1
}

proc pin_at {name x edge} {
  global pin_layer pin_size track_offset track_pitch die_height placed_pins used_tracks
  set track [expr {round(($x - $track_offset) / $track_pitch)}]
  while {![track_is_free $track $edge]} {
    incr track
  }
  dict set used_tracks $edge,$track 1
  set x [expr {$track_offset + $track * $track_pitch}]
  set y [expr {$edge eq "top" ? $die_height : 0.0}]
  place_pin -pin_name $name -layer $pin_layer -location [list $x $y] -pin_size $pin_size \
    -force_to_die_boundary
  lappend placed_pins $name
}

# Pins one pitch apart from west to east, the pin at index 'anchor' on x
proc pin_row {names x edge {anchor -1}} {
  global pin_pitch
  if {$anchor < 0} {
    set anchor [expr {([llength $names] - 1) / 2.0}]
  }
  set i 0
  foreach name $names {
    pin_at $name [expr {$x + ($i - $anchor) * $pin_pitch}] $edge
    incr i
  }
}

proc bus {name low high} {
  set bits {}
  for {set i $low} {$i <= $high} {incr i} {
    lappend bits "$name\[$i\]"
  }
  return $bits
}

set center_x [expr {$die_width / 2}]

# ---------------------------------------------------------------------------
# Top edge
# ---------------------------------------------------------------------------
# Ingest channel groups of 16 bits spread over the width, one in each
# quarter, with the stream's handshake at the centre.
for {set g 0} {$g < 4} {incr g} {
  pin_row [bus ingest_data [expr {16 * $g}] [expr {16 * $g + 15}]] \
    [expr {$die_width * (2 * $g + 1) / 8.0}] top
}
pin_row {ingest_valid ingest_last ingest_ready} $center_x top

# APB west of the centre, test and pclk east of it, both inside the spine
set apb_pins [concat apb_psel apb_penable apb_pwrite [bus apb_paddr 0 11] [bus apb_pwdata 0 31] \
                     [bus apb_prdata 0 31] apb_pready apb_pslverr apb_irq pclk presetn]
set test_pins [concat scan_en scan_mode]
for {set i 0} {$i <= 20} {incr i} {
  lappend test_pins "scan_in\[$i\]" "scan_out\[$i\]"
}
pin_row $apb_pins  [expr {$center_x - 2.0 - [llength $apb_pins] * $pin_pitch / 2}] top
pin_row $test_pins [expr {$center_x + 2.0 + [llength $test_pins] * $pin_pitch / 2}] top

# ---------------------------------------------------------------------------
# Bottom edge
# ---------------------------------------------------------------------------
# PHY byte-lane order: byte lanes 0 to 3, the command and control group
# with clk and rst_n at the centre, the check-bit lane, byte lanes 4 to 7.
# A lane carries each DQ bit's rising and falling beat side by side.
proc byte_lane {lane} {
  set pins {}
  set base [expr {$lane < 8 ? 8 * $lane : 64}]
  for {set i 0} {$i < 8} {incr i} {
    lappend pins "dfi_wrdata\[[expr {$base + $i}]\]" "dfi_wrdata\[[expr {72 + $base + $i}]\]"
  }
  return $pins
}

set command_west [concat [bus dfi_address 0 16] [bus dfi_bank 0 1] [bus dfi_bg 0 1] dfi_act_n \
                         [bus dfi_cs_n 0 1] rst_n]
set command_east [concat [bus dfi_cke 0 1] [bus dfi_odt 0 1] dfi_reset_n dfi_wrdata_en \
                         dfi_init_start dfi_init_complete]
set command_pins [concat $command_west clk $command_east]
pin_row $command_pins $center_x bottom [llength $command_west]

set command_half [expr {([llength $command_pins] + 2) * $pin_pitch / 2}]
set west_span    [expr {$center_x - $command_half}]
foreach lane {0 1 2 3} slot {0 1 2 3} {
  pin_row [byte_lane $lane] [expr {($slot + 0.5) * $west_span / 4}] bottom
}
set east_start [expr {$center_x + $command_half}]
set east_span  [expr {$die_width - $east_start}]
foreach lane {8 4 5 6 7} slot {0 1 2 3 4} {
  pin_row [byte_lane $lane] [expr {$east_start + ($slot + 0.5) * $east_span / 5}] bottom
}

# ---------------------------------------------------------------------------
# DFI registers under their pins
# ---------------------------------------------------------------------------
# Each byte lane's registers, and the command group's, keep to the part of
# the bottom row under their own pins. With the whole row as one region the
# placer drew them up to 130 um toward the scheduler, and that wire ate the
# DFI budget. Registers of the row without a pin of their own (the CKE and
# DRAM reset delay, the dfi_init_complete input) join the command group.
set dfi_margin 2.0
set dfi_groups [dict create command $command_pins]
foreach lane {0 1 2 3 4 5 6 7 8} {
  dict set dfi_groups lane_$lane [byte_lane $lane]
}

set group_of_port {}
dict for {group pins} $dfi_groups {
  foreach pin $pins {
    dict set group_of_port $pin $group
  }
}

set dfi_cells {}
foreach cell [$block getInsts] {
  # Instance names keep the netlist's escaped brackets.
  set name [string map {\\ {}} [$cell getName]]
  set member 0
  foreach pattern $dfi_row_cells {
    if {[string match $pattern $name]} { set member 1 }
  }
  if {!$member || ![regexp {^[^.]+\.([^$]+)} $name -> register]} continue
  # A pin register is named after its port, with _q before the bit index.
  regsub {_q(\[|$)} $register {\1} port
  set group command
  if {[dict exists $group_of_port $port]} {
    set group [dict get $group_of_port $port]
  }
  dict lappend dfi_cells $group $cell
}

dict for {group pins} $dfi_groups {
  set xs [lmap pin $pins {
    set box [[$block findBTerm $pin] getBBox]
    expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}
  }]
  set x0 [expr {max(0.0, [tcl::mathfunc::min {*}$xs] - $dfi_margin)}]
  set x1 [expr {min($die_width, [tcl::mathfunc::max {*}$xs] + $dfi_margin)}]
  set cells {}
  if {[dict exists $dfi_cells $group]} {
    set cells [dict get $dfi_cells $group]
  }
  edge_row_region dfi_$group $x0 $x1 0 $edge_row_height $cells
}

# ---------------------------------------------------------------------------
# Every signal port placed
# ---------------------------------------------------------------------------
set missing {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  if {[$bterm getName] ni $placed_pins} {
    lappend missing [$bterm getName]
  }
}
if {$missing ne {}} {
  error "ports without a place: $missing"
}
