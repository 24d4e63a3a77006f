# ---------------------------------------------------------------------------
# flat_timing.tcl : one corner of the top timed flat
# ---------------------------------------------------------------------------
set top_dir    $::env(FLAT_TOP_DIR)
set block_dir  $::env(FLAT_BLOCK_DIR)
set corner     $::env(FLAT_CORNER)
set mode       $::env(FLAT_MODE)
set report     $::env(FLAT_REPORT)
set lib_dir    $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set partitions {u_partition_0 u_partition_1 u_partition_2 u_partition_3}
set top        chert_ldec
if {[info exists ::env(FLAT_TOP)]} {
  set top $::env(FLAT_TOP)
}

# Setup is judged at SS alone, hold at both corners.
set checks [dict get {slow {max min} fast {min}} $corner]
set tag    [dict get {slow SS fast FF} $corner]

# ---------------------------------------------------------------------------
# Libraries
# ---------------------------------------------------------------------------
foreach vt {RVT LVT SLVT} {
  read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_${tag}_nldm_220122.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${tag}_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_AO_${vt}_${tag}_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_OA_${vt}_${tag}_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_${tag}_nldm_220123.lib
}
foreach macro {fakeram7_128x64 fakeram7_256x32 fakeregfile_128x64} {
  read_liberty $lib_dir/$macro.lib
}

# ---------------------------------------------------------------------------
# Netlists and parasitics
# ---------------------------------------------------------------------------
# No LEF is read, so the partition links as the module of its own netlist
# and every copy keeps its instance path for its SPEF.
read_verilog $block_dir/6_final.v
read_verilog $top_dir/6_final.v
link_design $top

# FLAT_SPEF_OVERRIDE may give one instance another SPEF (instance=path).
set block_spef [dict create]
foreach partition $partitions {
  dict set block_spef $partition $block_dir/6_final.spef
}
if {[info exists ::env(FLAT_SPEF_OVERRIDE)] && $::env(FLAT_SPEF_OVERRIDE) ne ""} {
  lassign [split $::env(FLAT_SPEF_OVERRIDE) =] partition path
  dict set block_spef $partition $path
}
read_spef $top_dir/6_final.spef
foreach partition $partitions {
  read_spef -path $partition [dict get $block_spef $partition]
}

# The port budgets count from the register that the top's sign-off run
# took as its mean clock arrival, which the hand-off SDC names. The
# project's SDC would measure the mean here over the partitions' registers
# too, about 60 ps earlier than the top's own at SS, and so time the top's
# ports against other budgets than the top was signed off with.
set ::clock_tree_built 1
set sdc $::env(FLAT_SDC_DIR)/$top.$mode.sdc
if {![file exists $sdc]} {
  puts "FAIL: flat timing, $mode mode, at $corner: no SDC $sdc"
  exit 1
}
read_sdc $sdc
set_propagated_clock [all_clocks]

# ---------------------------------------------------------------------------
# Reports
# ---------------------------------------------------------------------------
# Every driver without full parasitics is listed by cell and pin. One whose
# net reaches an input pin or an output port fails the check, and one that
# drives nothing (an adder's unused carry, a RAM's unread bit) is counted
# with that reason.
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
set unannotated 0
set kinds [dict create]
foreach line [split $annotation \n] {
  if {![string match " *" $line]} continue
  set name [string trim $line]
  set pin [get_pins -quiet [string map {[ \\[ ] \\]} $name]]
  if {$pin eq ""} {
    set kind "port $name"
    set timed 1
  } else {
    set master [get_property [get_cells -of_objects $pin] ref_name]
    set kind "$master/[regsub {\[[0-9]+\]$} [get_property $pin lib_pin_name] {}]"
    set net [get_nets -quiet -of_objects $pin]
    set timed 0
    if {$net ne ""} {
      set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
      set outputs [get_ports -quiet -of_objects $net -filter "direction == output"]
      set timed [expr {[llength $loads] + [llength $outputs] > 0}]
    }
  }
  set reason [expr {$timed ? "drives a load" : ($pin ne "" && $net eq "" ? "output unconnected" : "net has no load")}]
  dict incr kinds "$kind|$reason"
  if {$timed} {
    incr unannotated
    puts "unannotated driver of a timed net: $name"
  }
}

set file [open $report w]
puts $file "flat timing, $mode mode, at $corner ($tag)"
set failed {}
set found 0
foreach line [split $annotation \n] {
  if {[string match Found* $line]} {
    puts $file $line
    incr found
  }
}
if {$found != 2} {
  lappend failed "annotation report unread"
}
foreach key [lsort [dict keys $kinds]] {
  lassign [split $key |] kind reason
  puts $file [format "unannotated %6d  %-28s %s" [dict get $kinds $key] $kind $reason]
}
# Some timers pass no rising edge through a clock gate whose test enable
# the mode holds at 1, which leaves the registers behind it untimed in the
# shift mode. The gates that pass none here are counted.
set gates [get_cells -quiet -hierarchical -filter "ref_name =~ ICG*" *]
set closed 0
foreach gate $gates {
  set gate_out [get_pins -of_objects $gate -filter "direction == output"]
  with_output_to_variable arrival [list report_arrival $gate_out]
  if {![regexp {\^\) r [-0-9.]+:[-0-9.]+} $arrival]} {
    incr closed
  }
}
puts $file [format "clock gates %d, %d of them passing no rising edge in this timer, whose registers are untimed" \
  [llength $gates] $closed]

foreach check $checks {
  set side [dict get {max setup min hold} $check]
  set worst [sta::worst_slack -$check]
  set total [sta::total_negative_slack -$check]
  puts $file [format "%-5s WNS %9.1f ps  TNS %10.1f ps" $side $worst $total]
  if {$worst < 0} {
    lappend failed $side
  }
}
if {$unannotated > 0} {
  puts $file "$unannotated loaded drivers without full parasitics"
  lappend failed parasitics
}
close $file
foreach check $checks {
  report_checks -path_delay $check -group_path_count 10 -format end >> $report
  report_checks -path_delay $check -digits 1 >> $report
}

puts [exec cat $report]
if {$failed ne {}} {
  puts "FAIL: flat timing, $mode mode, at $corner: [join $failed {, }]"
  exit 1
}
puts "PASS: flat timing, $mode mode, at $corner"
