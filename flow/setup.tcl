# ---------------------------------------------------------------------------
# setup.tcl : libraries, corners and design of one level
# ---------------------------------------------------------------------------
set design     $::env(DESIGN)
set build_dir  $::env(BUILD_DIR)
set platform   $::env(FLOW_HOME)/platforms/asap7
set lib_dir    $platform/lib/NLDM
set lef_dir    $platform/lef

# ---------------------------------------------------------------------------
# Stage settings shared by both levels
# ---------------------------------------------------------------------------
# A level's own file may change any of these.
set place_max_fanout     24
set place_setup_margin   10
set port_buffer_cell     BUFx2_ASAP7_75t_R
set slvt_share_limit     0.28
# The tree is built of LVT buffers, since port paths are timed against the
# mean arrival with little common clock path, and every picosecond of
# insertion delay costs them a tenth of it in derates.
set cts_buffers          {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set cts_root_buffer      BUFx16f_ASAP7_75t_L
set cts_max_skew         30
set cts_cluster_size     24
set cts_cluster_diameter 20
set cts_max_slew         50
set macro_clock_buffer   BUFx8_ASAP7_75t_L
set macro_clock_tap      2
set hold_margin          10
set slew_margin          10
set hold_cells           {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}
set route_setup_margin   5
set route_adjustment     0.25

source [file dirname [info script]]/$design.tcl

# ---------------------------------------------------------------------------
# Tool hooks
# ---------------------------------------------------------------------------
# Options that only one place-and-route tool takes come from its hook file.
proc tree_builder_options {} {
  return {}
}
if {[info exists ::env(FLOW_HOOKS)]} {
  source $::env(FLOW_HOOKS)
}

# ---------------------------------------------------------------------------
# Corners
# ---------------------------------------------------------------------------
# A timing view is written in a session with its corner alone, so that the
# other corner's clock-to-output never leaks into it.
set corners {slow fast}
if {[info exists ::env(CORNERS)]} {
  set corners $::env(CORNERS)
}
define_corners {*}$corners

foreach {corner tag} {slow SS typical TT fast FF} {
  if {$corner ni $corners} continue
  foreach vt {R L SL} {
    set vt_name [string map {R RVT L LVT SL SLVT} $vt]
    read_liberty -corner $corner $lib_dir/asap7sc7p5t_INVBUF_${vt_name}_${tag}_nldm_220122.lib.gz
    read_liberty -corner $corner $lib_dir/asap7sc7p5t_SIMPLE_${vt_name}_${tag}_nldm_211120.lib.gz
    read_liberty -corner $corner $lib_dir/asap7sc7p5t_AO_${vt_name}_${tag}_nldm_211120.lib.gz
    read_liberty -corner $corner $lib_dir/asap7sc7p5t_OA_${vt_name}_${tag}_nldm_211120.lib.gz
    read_liberty -corner $corner $lib_dir/asap7sc7p5t_SEQ_${vt_name}_${tag}_nldm_220123.lib
  }
  foreach macro $macro_masters {
    read_liberty -corner $corner $lib_dir/$macro.lib
  }
  foreach view $block_views {
    read_liberty -corner $corner [string map [list CORNER $corner] $view]
  }
}

# ---------------------------------------------------------------------------
# Physical views
# ---------------------------------------------------------------------------
proc read_physical_views {} {
  global lef_dir macro_masters block_lefs
  read_lef $lef_dir/asap7_tech_1x_201209.lef
  foreach vt {R L SL} {
    read_lef $lef_dir/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  foreach macro $macro_masters {
    read_lef $lef_dir/$macro.lef
  }
  foreach block_lef $block_lefs {
    read_lef $block_lef
  }
}

# ---------------------------------------------------------------------------
# Design
# ---------------------------------------------------------------------------
# Stages after the clock tree read the SDC with clock_tree_built set, so
# that port delays count from the mean register clock arrival.
proc load_stage {stage} {
  global build_dir
  read_db $build_dir/$stage.odb
  if {[regexp {^[4-6]_} $stage]} {
    set ::clock_tree_built 1
  }
  read_functional_sdc
}

proc read_functional_sdc {{sdc ""}} {
  global design platform

  if {$sdc eq ""} {
    set sdc [pwd]/constraints/$design.func.sdc
  }

  # Scan enable stays free in the flow so that shift paths get hold repair;
  # the sign-off modes fix it by case analysis.
  read_sdc $sdc
  unset_case_analysis [get_ports scan_en]
  set_input_delay {*}[at_mean_arrival clk] 0 [get_ports scan_en]

  source $platform/setRC.tcl
}

proc keep_out_cells {} {
  set_dont_use {DFFHQx4_* DFFLQx4_* DFFASRHQN* ICG* DHL* DLL* *x1p*_ASAP7* *xp*_ASAP7*}
}

proc save_stage {stage} {
  global build_dir
  write_db  $build_dir/$stage.odb
  write_def $build_dir/$stage.def
}

# ---------------------------------------------------------------------------
# Reports
# ---------------------------------------------------------------------------
# Share of standard cells by threshold voltage, from the master names.
proc vt_shares {} {
  set counts {R 0 L 0 SL 0}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {[regexp {_ASAP7_75t_(R|L|SL)$} $master -> vt] && ![string match TAPCELL* $master]} {
      dict incr counts $vt
    }
  }
  set total [tcl::mathop::+ {*}[dict values $counts]]
  return [dict map {vt count} $counts { expr {double($count) / $total} }]
}

proc report_stage {stage} {
  global build_dir slvt_share_limit
  set report $build_dir/$stage.rpt
  set shares [vt_shares]

  report_wns -digits 1 > $report
  report_tns -digits 1 >> $report
  report_worst_slack -min -digits 1 >> $report
  report_design_area >> $report
  set file [open $report a]
  puts $file [format "vt share RVT %.1f%% LVT %.1f%% SLVT %.1f%%" \
    [expr {100 * [dict get $shares R]}] [expr {100 * [dict get $shares L]}] [expr {100 * [dict get $shares SL]}]]
  close $file
  # Constraint gaps and placement faults, counted for the flow check
  set gaps [with_output_to_variable text {
    check_setup -no_clock -loops -generated_clocks
  }]
  # An endpoint that only a max-delay bound from an asynchronous input
  # times (a synchronizer's first stage) counts as constrained.
  set verbose_text [with_output_to_variable text_verbose {
    check_setup -verbose -unconstrained_endpoints
  }]
  set unconstrained 0
  foreach line [split $text_verbose \n] {
    if {![regexp {^  (\S+)$} $line -> pin_name]} continue
    set pin [get_pins -quiet [string map {[ \\[ ] \\]} $pin_name]]
    set text_bound ""
    if {$pin ne ""} {
      set bound [with_output_to_variable text_bound {
        report_checks -path_delay max -to $pin -format end
      }]
    }
    if {![regexp {\((MET|VIOLATED)\)} $text_bound]} {
      incr unconstrained
    }
  }
  set placement_faults [catch {check_placement -report_file_name $build_dir/$stage.placement}]
  set file [open $report a]
  puts $file "unconstrained endpoints $unconstrained"
  puts $file "constraint warnings [llength [regexp -all -inline -line {^Warning} $text]]"
  puts $file "placement faults $placement_faults"
  close $file

  report_checks -path_delay max -group_path_count 5 -format end >> $report
  report_checks -path_delay min -group_path_count 5 -format end >> $report
  report_checks -path_delay max -digits 1 >> $report
  report_checks -path_delay min -digits 1 >> $report

  if {[dict get $shares SL] > $slvt_share_limit} {
    puts "SLVT share [format %.1f [expr {100 * [dict get $shares SL]}]]% is over the limit"
  }
}
