# ---------------------------------------------------------------------------
# floorplan.tcl : outline, macros, pins, reserved tracks and taps
# ---------------------------------------------------------------------------
source [file dirname [info script]]/setup.tcl

read_physical_views
read_verilog $build_dir/1_synth.v
link_design $design
read_functional_sdc

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ---------------------------------------------------------------------------
# Outline and rows
# ---------------------------------------------------------------------------
initialize_floorplan -site asap7sc7p5t \
  -die_area  [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin \
                   [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]
source $platform/openRoad/make_tracks.tcl

set core_height [expr {$die_height - 2 * $core_margin}]
set row_height  0.27
set site_width  0.054

proc snap {value pitch} {
  expr {round($value / $pitch) * $pitch}
}

# Last index in an instance name, such as 3 in u_bank.g_macro[3].u_sram.u_macro.
proc name_index {inst} {
  set found [regexp -all -inline {\[([0-9]+)\]} [$inst getName]]
  if {$found eq ""} { return 0 }
  return [lindex $found end]
}

proc by_index {a b} {
  expr {[name_index $a] - [name_index $b]}
}

# ---------------------------------------------------------------------------
# Macros
# ---------------------------------------------------------------------------
source [file dirname [info script]]/$design.macros.tcl

# ---------------------------------------------------------------------------
# Pins
# ---------------------------------------------------------------------------
source [file dirname [info script]]/$design.pins.tcl

# ---------------------------------------------------------------------------
# Tracks reserved for the top
# ---------------------------------------------------------------------------
# One third of every M6 strap period is blocked, between the supply straps,
# so that the top can route its buses over the block on those tracks.
if {$top_reserve > 0} {
  set m6 [[ord::get_db_tech] findLayer M6]
  set period   $m6_strap_pitch
  set reserved [expr {$period * $top_reserve}]
  for {set y $m6_reserve_offset} {$y + $reserved <= $die_height} {set y [expr {$y + $period}]} {
    odb::dbObstruction_create $block $m6 \
      0 [expr {round($y * $dbu)}] \
      [expr {round($die_width * $dbu)}] [expr {round(($y + $reserved) * $dbu)}]
  }
}

# ---------------------------------------------------------------------------
# Taps
# ---------------------------------------------------------------------------
tapcell -distance $tap_distance \
  -tapcell_master TAPCELL_ASAP7_75t_R \
  -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x $macro_halo \
  -halo_width_y $macro_halo

save_stage 2_1_floorplan
