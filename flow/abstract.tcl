# ---------------------------------------------------------------------------
# abstract.tcl : LEF abstract and netlist of a hardened level
# ---------------------------------------------------------------------------
source [file dirname [info script]]/setup.tcl
load_stage $::env(VIEW_STAGE)

set block [ord::get_db_block]

# The reserved M6 windows are obstructions only for this level's router.
# They are removed here, so the abstract shows those tracks free to the top.
set m6 [[ord::get_db_tech] findLayer M6]
set removed 0
foreach obstruction [$block getObstructions] {
  if {[[$obstruction getBBox] getTechLayer] eq $m6} {
    odb::dbObstruction_destroy $obstruction
    incr removed
  }
}
puts "abstract: $removed reserved M6 windows left free"

write_abstract_lef $build_dir/$design.lef

# ---------------------------------------------------------------------------
# Supply pin segments
# ---------------------------------------------------------------------------
# The top's drop analysis draws a block's current at the centre of each pin
# shape, so a strap given whole takes it all at mid-width. The level's own
# analysis feeds the straps over their whole length, so each supply strap
# is written as abutting segments, one for each M5 strap pitch that joins it.
set supply_nets {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    lappend supply_nets [$net getName]
  }
}

set segment_length $m5_strap_pitch
set lef_file [open $build_dir/$design.lef]
set lef_lines [split [read $lef_file] \n]
close $lef_file

set segmented {}
set pin ""
set layer ""
set segments 0
foreach line $lef_lines {
  set words [string map {; ""} [string trim $line]]
  if {[lindex $words 0] eq "PIN"} {
    set pin [lindex $words 1]
  } elseif {[lindex $words 0] eq "END" && [lindex $words 1] eq $pin} {
    set pin ""
  } elseif {[lindex $words 0] eq "LAYER"} {
    set layer [lindex $words 1]
  }
  if {$pin ni $supply_nets || $layer ne "M6" || [lindex $words 0] ne "RECT"} {
    lappend segmented $line
    continue
  }

  lassign [lrange $words 1 4] x_min y_min x_max y_max
  set count [expr {max(1, int(round(($x_max - $x_min) / $segment_length)))}]
  set step [expr {($x_max - $x_min) / $count}]
  set indent [string range $line 0 [expr {[string first RECT $line] - 1}]]
  for {set i 0} {$i < $count} {incr i} {
    set left  [expr {$i == 0 ? $x_min : $x_min + $i * $step}]
    set right [expr {$i == $count - 1 ? $x_max : $x_min + ($i + 1) * $step}]
    lappend segmented [format "%sRECT  %.4f %s %.4f %s ;" $indent $left $y_min $right $y_max]
  }
  incr segments $count
}

set lef_file [open $build_dir/$design.lef w]
puts -nonewline $lef_file [join $segmented \n]
close $lef_file
puts "abstract: supply straps written as $segments M6 segments"

# Fill, decaps and taps have no Liberty view and no signal pins, so they
# are dropped from this session, which is never saved, before the netlist.
foreach inst [$block getInsts] {
  if {[regexp {^(FILLER|DECAP|TAPCELL)} [[$inst getMaster] getName]]} {
    odb::dbInst_destroy $inst
  }
}
write_verilog $build_dir/$design.v
