# ---------------------------------------------------------------------------
# handoff_timing.tcl : hand-off netlist, SPEF and SDC read back in the timer
# ---------------------------------------------------------------------------
# Runs in the open timer (OpenSTA), which sign-off times with, so that the
# slack of each port group can be compared with the sign-off run's.
set level     $::env(READBACK_LEVEL)
set view_dir  $::env(READBACK_DIR)
set lib_dir   $::env(FLOW_HOME)/platforms/asap7/lib/NLDM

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
  if {[catch {uplevel 1 $script} message]} {
    puts $message
    fail $name "on a read error, see $::env(READBACK_LOG)"
  }
}

# The timer reads the slow corner, with the partition as a cell of its own
# hand-off Liberty in the top.
set mode $::env(READBACK_MODE)
set sdc  $view_dir/$level.$mode.sdc
foreach vt {RVT LVT SLVT} {
  read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}
foreach macro {fakeram7_128x64 fakeram7_256x32 fakeregfile_128x64} {
  read_liberty $lib_dir/$macro.lib
}
if {[string match chert_ldec* $level]} {
  attempt netlist {
    read_liberty $::env(READBACK_BLOCK_LIB)
  }
}

attempt netlist {
  read_verilog $view_dir/$level.v
  link_design $level
}
set cells [get_cells *]
set unmatched {}
foreach cell $cells {
  if {[get_property $cell liberty_cell] in {"" NULL}} {
    lappend unmatched [get_full_name $cell]
  }
}
if {[llength $unmatched]} {
  fail netlist "[llength $unmatched] instances without a Liberty cell, [lindex $unmatched 0] first"
}
set detail "[file tail $level.v], [llength $cells] instances"
if {[string match chert_ldec* $level]} {
  set partition [string map {chert_ldec ldec_partition} $level]
  append detail ", [llength [get_cells -quiet -filter "ref_name == $partition" *]] of $partition"
}
if {$mode eq "func"} {
  pass netlist $detail
}

attempt spef {
  read_spef $view_dir/$level.spef
}

# Drivers without a load, such as the adders' unused carry outputs, are
# never extracted, so only those that drive a load count.
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
set missing 0
set unloaded 0
foreach line [split $annotation \n] {
  if {![string match " *" $line]} continue
  set pin [get_pins -quiet [string trim $line]]
  set net [expr {$pin eq "" ? "" : [get_nets -quiet -of_objects $pin]}]
  if {$net ne "" && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] == 0} {
    incr unloaded
  } else {
    incr missing
  }
}
set nets [llength [get_nets *]]
if {$missing} {
  fail spef "$missing drivers with loads have no parasitics or only some"
}
if {$mode eq "func"} {
  pass spef "[file tail $level.spef], every loaded driver of $nets nets annotated, $unloaded without loads left out"
}

# The hand-off SDC names its clock references, so it is read in a session
# that has not loaded the SDC procedures, and must neither source a file
# nor define them.
set procedures {at_mean_arrival mean_clock_arrival}
proc loaded_procedures {} {
  global procedures
  return [lmap name $procedures { expr {[llength [info commands ::$name]] ? $name : [continue]} }]
}
if {[llength [loaded_procedures]]} {
  fail "sdc $mode" "the session already has [join [loaded_procedures] {, }]"
}
set file [open $sdc]
set sdc_text [read $file]
close $file
foreach line [split $sdc_text \n] {
  if {[regexp {^\s*source\s} $line]} {
    fail "sdc $mode" "[file tail $sdc] sources a file: [string trim $line]"
  }
}
attempt "sdc $mode" {
  read_sdc $sdc
}
if {[llength [loaded_procedures]]} {
  fail "sdc $mode" "[file tail $sdc] defines [join [loaded_procedures] {, }]"
}
set_propagated_clock [all_clocks]
set clocks [lmap clock [all_clocks] {get_name $clock}]
if {![llength $clocks]} {
  fail "sdc $mode" "no clock in [file tail $sdc]"
}
set setup [sta::worst_slack -max]
set hold  [sta::worst_slack -min]
if {![string is double -strict $setup] || abs($setup) > 1e6 || abs($hold) > 1e6} {
  fail "sdc $mode" "no constrained path in [file tail $sdc]"
}

# This timer passes no rising edge through a clock gate whose test enable
# the mode holds at 1 (the shift mode), although the gate passes the clock,
# so the registers behind such a gate are unclocked here and sign-off's
# paths through them can't be compared. They are listed with their gate.
proc gated_registers {pin} {
  set found {}
  set queue [list $pin]
  while {[llength $queue]} {
    set queue [lassign $queue driver]
    foreach load [get_pins -quiet -of_objects [get_nets -of_objects $driver] -filter "direction == input"] {
      set cell [get_cells -of_objects $load]
      if {[get_property $load is_register_clock]} {
        lappend found [get_full_name $cell]
      } else {
        foreach out [get_pins -quiet -of_objects $cell -filter "direction == output"] {
          lappend queue $out
        }
      }
    }
  }
  return $found
}
set unclocked [open $::env(READBACK_UNCLOCKED) w]
set gates 0
set gated 0
foreach gate [get_cells -quiet -filter "ref_name =~ ICG*" *] {
  set gate_out [get_pins -of_objects $gate -filter "direction == output"]
  with_output_to_variable report [list report_arrival $gate_out]
  if {[regexp {\^\) r [-0-9.]+:[-0-9.]+} $report]} {
    continue
  }
  incr gates
  foreach register [gated_registers $gate_out] {
    puts $unclocked "$register\t[get_full_name $gate]"
    incr gated
  }
}
close $unclocked

# Worst path to each endpoint, with its startpoint, for the comparison of
# each port group's slack with the sign-off run's
set rows [open $::env(READBACK_ROWS) w]
set count 0
foreach side {max min} {
  foreach path [find_timing_paths -path_delay $side -group_path_count 10000000 -endpoint_path_count 1] {
    puts $rows [format "%s\t%.4f\t%s\t%s" $side [get_property $path slack] \
      [get_full_name [get_property $path endpoint]] [get_full_name [get_property $path startpoint]]]
    incr count
  }
}
close $rows
pass "sdc $mode" [format "%s read alone, clocks %s, worst setup %+.1f ps, worst hold %+.1f ps at SS, %d endpoint paths, %d registers behind %d clock gates unclocked in this timer" \
  [file tail $sdc] [join $clocks {, }] $setup $hold $count $gated $gates]
