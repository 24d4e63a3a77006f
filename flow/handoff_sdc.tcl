# ---------------------------------------------------------------------------
# handoff_sdc.tcl : clock references of one level's SDC, one mode and corner
# ---------------------------------------------------------------------------
# The SDC counts its port budgets from the register clock pin nearest the
# mean clock arrival, which its procedures compute from the routed tree.
# The sign-off run's timing of the slow corner names the pin that they
# chose there (HANDOFF_CHOSEN holds it). This timer session loads the
# hand-off netlist with the parasitics that sign-off timed, at one corner,
# reads the level's SDC with its procedures, and writes for each clock the
# early and late arrival at that pin and the mean arrival that this session
# measures, so that the hand-off SDC can give them as numbers.
set level    $::env(HANDOFF_LEVEL)
set corner   $::env(HANDOFF_CORNER)
set mode     $::env(HANDOFF_MODE)
set out_name $::env(HANDOFF_REFS)
set lib_dir  $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set sdc      [pwd]/constraints/$level.$mode.sdc
set tag      [dict get {slow SS typical TT fast FF} $corner]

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
if {[info exists ::env(HANDOFF_BLOCK_LIB)] && $::env(HANDOFF_BLOCK_LIB) ne ""} {
  read_liberty $::env(HANDOFF_BLOCK_LIB)
}
read_verilog $::env(HANDOFF_NETLIST)
link_design $level

# The parasitics come first, so that the SDC's references are taken from
# the extracted tree.
read_spef $::env(HANDOFF_SPEF)
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]

set file [open $sdc]
set text [read $file]
close $file
set clocks [lsort -unique [lmap {all clock} [regexp -all -inline {at_mean_arrival\s+(\w+)} $text] { set clock }]]
if {![llength $clocks]} {
  error "handoff sdc: $level.$mode.sdc refers to no clock arrival"
}

# Early and late arrival of the rising clock edge at a pin
proc pin_arrival {pin clock} {
  with_output_to_variable report [list report_arrival -digits 4 $pin]
  set pattern [string map [list CLOCK $clock] {\(CLOCK \^\) r (\S+):(\S+)}]
  if {![regexp $pattern $report -> early late]} {
    error "handoff sdc: no rising arrival of $clock at [get_full_name $pin]"
  }
  return [list $early $late]
}

# Reference pins that the sign-off run chose at the slow corner
set chosen [dict create]
set file [open $::env(HANDOFF_CHOSEN)]
foreach line [split [string trim [read $file]] \n] {
  dict set chosen [lindex [split $line \t] 0] [lindex [split $line \t] 1]
}
close $file

# Case analysis of the mode, to be lifted and set again around a measurement
set cases [regexp -all -inline -line {^\s*set_case_analysis\s+\S+\s+(\[get_ports[^\]]*\])} $text]
proc lift_cases {cases} {
  foreach {all ports} $cases { unset_case_analysis [eval list $ports] }
}
proc set_cases {cases} {
  foreach {all ports} $cases { eval $all }
}

# Register clock pin that this timer reaches under the mode, nearest in
# late arrival to a given one
proc nearest_reached {clock late_wanted} {
  set best ""
  set best_distance 1e9
  foreach candidate [all_registers -clock_pins] {
    if {[catch {pin_arrival $candidate $clock} arrival]} {
      continue
    }
    set distance [expr {abs([lindex $arrival 1] - $late_wanted)}]
    if {$distance < $best_distance} {
      set best $candidate
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "handoff sdc: no register clock pin of $clock is reached under the mode"
  }
  return $best
}

set out [open $out_name w]
foreach clock $clocks {
  if {![dict exists $chosen $clock]} {
    error "handoff sdc: no reference pin of $clock in $::env(HANDOFF_CHOSEN)"
  }
  set pin [get_pins -quiet [string map {[ \\[ ] \\]} [dict get $chosen $clock]]]
  if {[llength $pin] != 1} {
    error "handoff sdc: no pin [dict get $chosen $clock]"
  }
  set mean [mean_clock_arrival $clock]
  set fields [list $clock [get_full_name $pin] [format %.4f $mean]]
  if {![catch {pin_arrival $pin $clock} arrival]} {
    lassign $arrival early late
    lappend fields $early $late
  } else {
    # This timer passes no rising edge through a clock gate whose test
    # enable the mode holds at 1 (the shift mode), although the gate passes
    # the clock. The chosen pin is therefore measured with the mode's case
    # analysis lifted, which leaves its clock path as it is, and the pin
    # that the timer reaches under the mode nearest to it stands in for it.
    if {![llength $cases]} {
      error $arrival
    }
    lift_cases $cases
    lassign [pin_arrival $pin $clock] early late
    set_cases $cases
    set stand_in_file $::env(HANDOFF_CHOSEN).stand_in
    set stand_ins [dict create]
    if {[file exists $stand_in_file]} {
      set file [open $stand_in_file]
      foreach line [split [string trim [read $file]] \n] {
        dict set stand_ins [lindex [split $line \t] 0] [lindex [split $line \t] 1]
      }
      close $file
    }
    # The first corner's session chooses the stand-in, and the others
    # measure the same pin.
    if {[dict exists $stand_ins $clock]} {
      set stand_in [get_pins [string map {[ \\[ ] \\]} [dict get $stand_ins $clock]]]
    } else {
      set stand_in [nearest_reached $clock $late]
      set file [open $stand_in_file a]
      puts $file [join [list $clock [get_full_name $stand_in]] \t]
      close $file
    }
    lassign [pin_arrival $stand_in $clock] stand_in_early stand_in_late
    lappend fields $early $late [get_full_name $stand_in] $stand_in_early $stand_in_late
    puts [format "handoff: %s %s %s reference %s reached only with the case analysis lifted; stand-in %s, arrival %s to %s ps" \
      $level $mode $corner [get_full_name $pin] [get_full_name $stand_in] $stand_in_early $stand_in_late]
  }
  puts $out [join $fields \t]
  puts [format "handoff: %s %s %s reference %s, arrival %s to %s ps, mean here %.2f ps" \
    $level $mode $corner [get_full_name $pin] $early $late $mean]
}
close $out
