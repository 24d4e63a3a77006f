# ---------------------------------------------------------------------------
# handoff_readback.tcl : one hand-off view read back by its consumer
# ---------------------------------------------------------------------------
set level     $::env(READBACK_LEVEL)
set view      $::env(READBACK_VIEW)
set view_dir  $::env(READBACK_DIR)
set platform  $::env(FLOW_HOME)/platforms/asap7
set lib_dir   $platform/lib/NLDM
set lef_dir   $platform/lef

proc pass {name detail} {
  global level
  puts "readback: $level $name PASS $detail"
}

proc fail {name detail} {
  global level
  puts "readback: $level $name FAIL $detail"
  exit 1
}

proc attempt {name script} {
  if {[catch {uplevel 1 $script}]} {
    fail $name "on a read error, see $::env(READBACK_LOG)"
  }
}

proc dbu {value} {
  return [expr {$value / double([[ord::get_db_tech] getDbUnitsPerMicron])}]
}

proc read_cell_lefs {} {
  global lef_dir
  read_lef $lef_dir/asap7_tech_1x_201209.lef
  foreach vt {R L SL} {
    read_lef $lef_dir/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  foreach macro {fakeregfile_128x64 fakeram7_128x64 fakeram7_256x32} {
    read_lef $lef_dir/$macro.lef
  }
}

# ---------------------------------------------------------------------------
# LEF abstract
# ---------------------------------------------------------------------------
if {$view eq "lef"} {
  set lef $view_dir/$level.lef
  read_cell_lefs
  attempt lef {
    read_lef $lef
  }
  set master [[ord::get_db] findMaster $level]
  if {$master eq "NULL"} {
    fail lef "no macro $level in [file tail $lef]"
  }

  set signals 0
  set supplies {}
  set off_west {}
  foreach term [$master getMTerms] {
    if {[$term getSigType] in {POWER GROUND}} {
      lappend supplies "[$term getName] [string tolower [$term getSigType]]"
      continue
    }
    incr signals
    foreach pin [$term getMPins] {
      foreach box [$pin getGeometry] {
        if {[$box xMin] > 0} {
          lappend off_west [$term getName]
        }
      }
    }
  }
  if {![string match "* power*" $supplies] || ![string match "* ground*" $supplies]} {
    fail lef "[file tail $lef] lacks a power or a ground pin"
  }
  set size [format "%.3f x %.3f um" [dbu [$master getWidth]] [dbu [$master getHeight]]]
  set detail "[file tail $lef], $size, $signals signal pins, supply pins [join $supplies {, }]"

  # The partition's pins face the spine on its west edge, and the top's
  # buses cross it on the M6 windows that its own router kept free.
  if {[string match ldec_partition* $level]} {
    if {[llength $off_west]} {
      fail lef "[llength $off_west] pins off the west edge, [lindex $off_west 0] first"
    }
    source [file dirname [info script]]/$level.tcl
    set m6 [[ord::get_db_tech] findLayer M6]
    set shapes {}
    foreach box [$master getObstructions] {
      if {[$box getTechLayer] eq $m6} {
        lappend shapes $box
      }
    }
    foreach term [$master getMTerms] {
      foreach pin [$term getMPins] {
        foreach box [$pin getGeometry] {
          if {[$box getTechLayer] eq $m6} {
            lappend shapes $box
          }
        }
      }
    }
    set window [expr {$m6_strap_pitch * $top_reserve}]
    set windows 0
    set blocked {}
    for {set y $m6_reserve_offset} {$y + $window <= [dbu [$master getHeight]]} {set y [expr {$y + $m6_strap_pitch}]} {
      incr windows
      foreach box $shapes {
        if {[dbu [$box yMax]] > $y + 0.001 && [dbu [$box yMin]] < $y + $window - 0.001} {
          lappend blocked [format %.2f $y]
          break
        }
      }
    }
    if {[llength $blocked]} {
      fail lef "M6 windows blocked at y = [join $blocked {, }] um"
    }
    append detail ", all on the west edge, $windows M6 windows of [format %.2f $window] um free"
  }
  pass lef $detail
  exit
}

# ---------------------------------------------------------------------------
# Liberty view
# ---------------------------------------------------------------------------
if {$view eq "liberty"} {
  set corner $::env(READBACK_CORNER)
  set lib $view_dir/${level}_$corner.lib
  attempt "liberty $corner" {
    read_liberty $lib
  }
  set cell [get_lib_cells -quiet ${level}_$corner/$level]
  if {$cell eq ""} {
    fail "liberty $corner" "no cell $level in library ${level}_$corner"
  }
  set pins [get_lib_pins -quiet ${level}_$corner/$level/*]
  pass "liberty $corner" "[file tail $lib], cell $level with [llength $pins] pins"
  exit
}

# ---------------------------------------------------------------------------
# Netlist, SPEF and SDC are read back by flow/handoff_timing.tcl
# ---------------------------------------------------------------------------
fail $view "no such view for this session"
