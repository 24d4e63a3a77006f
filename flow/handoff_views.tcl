# ---------------------------------------------------------------------------
# handoff_views.tcl : top abstract, netlist and Liberty for hand-off
# ---------------------------------------------------------------------------
source [file dirname [info script]]/setup.tcl

set out_dir  $::env(HANDOFF_DIR)/$design
set work_dir $::env(HANDOFF_DIR)/work
file mkdir $out_dir $work_dir

read_db $build_dir/6_final.odb
set block [ord::get_db_block]

# ---------------------------------------------------------------------------
# Abstract and netlist
# ---------------------------------------------------------------------------
# The top uses every metal up to M9, so each layer is blocked over the
# whole outline and only the pins stay open to the chip.
if {$::env(HANDOFF_STEP) eq "abstract"} {
  write_abstract_lef -bloat_occupied_layers $out_dir/$design.lef

  set supply_pins {}
  foreach term [$block getBTerms] {
    if {[$term getSigType] in {POWER GROUND}} {
      lappend supply_pins [$term getName]
    }
  }
  set lef_file [open $out_dir/$design.lef]
  set lef_text [read $lef_file]
  close $lef_file
  foreach pin $supply_pins {
    if {![regexp "\n  PIN $pin\n" $lef_text]} {
      error "handoff: supply pin $pin is missing from $design.lef"
    }
  }
  if {[llength $supply_pins] == 0} {
    error "handoff: $design has no supply pins"
  }
  puts "handoff: $design.lef holds the supply pins [join $supply_pins {, }]"

  # Fill, decaps and taps have no Liberty view and no signal pins, so they
  # are dropped from this session, which is never saved.
  foreach inst [$block getInsts] {
    if {[regexp {^(FILLER|DECAP|TAPCELL)} [[$inst getMaster] getName]]} {
      odb::dbInst_destroy $inst
    }
  }
  write_verilog $out_dir/$design.v
  exit
}

# ---------------------------------------------------------------------------
# Liberty, one corner
# ---------------------------------------------------------------------------
if {[llength $corners] != 1} {
  error "handoff: one corner per session, not '$corners'"
}
set corner $corners

# The port driver would count into every arc of the view, so the view is
# written from a copy of the SDC without set_driving_cell.
set source_sdc [open [pwd]/constraints/$design.func.sdc]
set view_sdc_name $work_dir/${design}_view.sdc
set view_sdc [open $view_sdc_name w]
set port_load ""
foreach line [split [read $source_sdc] \n] {
  if {[string match set_driving_cell* [string trim $line]]} continue
  regexp {^set_load\s+(\S+)\s+\[all_outputs\]} $line -> port_load
  puts $view_sdc $line
}
close $source_sdc
close $view_sdc

set ::clock_tree_built 1
read_functional_sdc $view_sdc_name
set_propagated_clock [all_clocks]
read_spef -corner $corner $build_dir/6_final.spef

set lib_name $out_dir/${design}_$corner.lib
write_timing_model -corner $corner -library_name ${design}_$corner $lib_name

# ---------------------------------------------------------------------------
# DFI clock to output
# ---------------------------------------------------------------------------
# The DFI outputs count from the clk pin, so their arcs must carry the
# early branch's insertion delay. The view holds no derates, so the routed
# database is compared with its derates taken off. Early arcs stand in the
# timing groups that have an sdf_cond.
proc lib_template {text name} {
  set pattern [string map [list NAME $name] {lu_table_template\(NAME\) \{([^\}]*)\}}]
  if {![regexp $pattern $text -> body]} {
    error "handoff: no template $name"
  }
  regexp {index_1\("([^"]*)"\)} $body -> index_1
  regexp {index_2\("([^"]*)"\)} $body -> index_2
  return [list [split $index_1 ,] [split $index_2 ,]]
}

proc pin_text {text pin} {
  set start [string first "pin(\"$pin\") \{" $text]
  if {$start < 0} {
    return ""
  }
  set end [string first "\n    pin(" $text [expr {$start + 1}]]
  return [string range $text $start [expr {$end < 0 ? "end" : $end}]]
}

# Rising-edge table of one output pin: {index_1 index_2 rows}
proc clock_arc {text pin table side} {
  foreach group [lrange [split [string map [list "timing() \{" \x01] [pin_text $text $pin]] \x01] 1 end] {
    if {[string match "*sdf_cond*" $group] != ($side eq "early")} continue
    if {![string match "*timing_type : rising_edge;*" $group]} continue
    set pattern [string map [list TABLE $table] {TABLE\((\w+)\) \{\s*values\(([^;]*)\);}]
    if {![regexp $pattern $group -> template values]} continue
    set rows {}
    foreach row [regexp -all -inline {"[^"]*"} $values] {
      lappend rows [split [string trim $row \"] ,]
    }
    return [list {*}[lib_template $text $template] $rows]
  }
  return {}
}

proc interpolate {axis value} {
  set last [expr {[llength $axis] - 2}]
  for {set i 0} {$i < $last && $value > [lindex $axis [expr {$i + 1}]]} {incr i} {}
  set low [lindex $axis $i]
  set high [lindex $axis [expr {$i + 1}]]
  return [list $i [expr {($value - $low) / ($high - $low)}]]
}

proc table_value {arc slew load} {
  lassign $arc index_1 index_2 rows
  lassign [interpolate $index_1 $slew] i u
  lassign [interpolate $index_2 $load] j v
  set row_low  [lindex $rows $i]
  set row_high [lindex $rows [expr {$i + 1}]]
  set low  [expr {[lindex $row_low $j]  + $v * ([lindex $row_low [expr {$j + 1}]]  - [lindex $row_low $j])}]
  set high [expr {[lindex $row_high $j] + $v * ([lindex $row_high [expr {$j + 1}]] - [lindex $row_high $j])}]
  return [expr {$low + $u * ($high - $low)}]
}

# Arrival after the rising clk edge, as report_arrival gives it (early:late)
proc clock_arrival {pin edge side} {
  with_output_to_variable text [list report_arrival -digits 3 $pin]
  set pattern [dict get {rise {\(clk \^\) r (\S+):(\S+)} fall {\(clk \^\) r \S+ f (\S+):(\S+)}} $edge]
  if {![regexp $pattern $text -> early late] || ![string is double -strict [set $side]]} {
    return ""
  }
  return [set $side]
}

if {$port_load eq ""} {
  error "handoff: no set_load on the outputs in $design.func.sdc"
}
set lib_file [open $lib_name]
set lib_text [read $lib_file]
close $lib_file
unset_timing_derate

set tolerance  2.0
set clock_slew [get_property [get_ports clk] slew_max]
set rows {}
set failed {}
set unclocked {}
foreach port [get_ports dfi_*] {
  if {[get_property $port direction] ne "output"} continue
  set name [get_full_name $port]
  set path [find_timing_paths -to $port -path_delay max]
  if {$path eq ""} {
    lappend unclocked $name
    continue
  }
  set start [get_property $path startpoint]
  set clock_pin [lindex [get_pins -of_objects [get_cells -of_objects $start] -filter "is_register_clock == 1"] 0]
  if {![regexp {capacitance : ([0-9.]+);} [pin_text $lib_text $name] -> pin_load]} {
    lappend failed "$name: not in the view"
    continue
  }
  set load [expr {$pin_load + $port_load}]
  foreach side {late early} {
    set insertion [clock_arrival $clock_pin rise $side]
    foreach edge {rise fall} {
      set arc [clock_arc $lib_text $name cell_$edge $side]
      set database [clock_arrival $port $edge $side]
      if {$arc eq "" || $database eq "" || $insertion eq ""} {
        lappend failed "$name $side $edge: no arc or no arrival"
        continue
      }
      set view [table_value $arc $clock_slew $load]
      lappend rows [list $name $side $edge $view $database $insertion]
      if {abs($view - $database) > $tolerance || $view <= $insertion} {
        lappend failed [format "%s %s %s: view %.1f ps, database %.1f ps, insertion %.1f ps" \
          $name $side $edge $view $database $insertion]
      }
    }
  }
}

set report [open $work_dir/${design}_${corner}_dfi.rpt w]
puts $report [format "%-20s %-5s %-5s %10s %10s %10s" port side edge "view ps" "arrival ps" "clock ps"]
foreach row [lsort -real -index 3 -decreasing $rows] {
  puts $report [format "%-20s %-5s %-5s %10.1f %10.1f %10.1f" {*}$row]
}
close $report

if {[llength $rows] == 0} {
  error "handoff: no DFI clock-to-output arc found at $corner: [join [lrange $failed 0 4] {; }]"
}
proc span {rows side index} {
  set values [lmap row $rows {expr {[lindex $row 1] eq $side ? [lindex $row $index] : [continue]}}]
  return [format "%.1f to %.1f" [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
}
set difference [tcl::mathfunc::max {*}[lmap row $rows {expr {abs([lindex $row 3] - [lindex $row 4])}}]]
puts [format "handoff: %s DFI clock to output late %s ps, early %s ps, at %.2f fF on %d outputs" \
  $corner [span $rows late 3] [span $rows early 3] $port_load [expr {[llength $rows] / 4}]]
puts [format "handoff: %s DFI clock insertion late %s ps, early %s ps, database within %.1f ps, no clocked path %s" \
  $corner [span $rows late 5] [span $rows early 5] $difference [join $unclocked {, }]]
if {[llength $failed]} {
  error "handoff: DFI arcs of ${design}_$corner.lib disagree with the database: [join $failed {; }]"
}
