# ---------------------------------------------------------------------------
# synth.tcl : gatesyn synthesis of one level at SS
# ---------------------------------------------------------------------------
set top       $::env(SYNTH_TOP)
set out_dir   $::env(SYNTH_OUT_DIR)
set lib_dir   $::env(FLOW_HOME)/platforms/asap7/lib/NLDM

set_thread_count $::env(SYNTH_THREADS)

# ---------------------------------------------------------------------------
# Libraries
# ---------------------------------------------------------------------------
# DFFHQx4 has no scan twin, so plain flops map to DFFHQN and are swapped to
# SDFH after the floorplan. The xp and x1p cells stay out, as in the platform.
set dont_use {
  DFFHQx4_* DFFLQx4_* DFFASRHQN* SDF* ICG* DHL* DLL*
  *x1p*_ASAP7* *xp*_ASAP7*
}

set std_libs {}
foreach vt {RVT LVT SLVT} {
  lappend std_libs $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz
  lappend std_libs $lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz
  lappend std_libs $lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz
  lappend std_libs $lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz
  lappend std_libs $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}
read_liberty -dont_use $dont_use {*}$std_libs

foreach macro_lib $::env(SYNTH_MACRO_LIBS) {
  read_liberty $macro_lib
}

# ---------------------------------------------------------------------------
# Design
# ---------------------------------------------------------------------------
# Registers keep their RTL names, so the RTL equivalence check and the scan
# stitch can pair them.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# A second run keeps every module apart, only to count cells per unit.
if {[info exists ::env(SYNTH_KEEP_HIERARCHY)] && $::env(SYNTH_KEEP_HIERARCHY)} {
  set_keep_hierarchy -all
}

foreach box $::env(SYNTH_BLACKBOX) {
  read_rtl -blackbox $box
}

# The configuration header comes from the level's include folder
set include_args {}
foreach dir $::env(SYNTH_INCLUDE) {
  lappend include_args -include $dir
}
read_rtl -top $top {*}$include_args {*}$::env(SYNTH_FILES)
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

# The scan enable stays free so that the netlist is built for both modes.
unset_case_analysis [get_ports scan_en]

# ---------------------------------------------------------------------------
# Build
# ---------------------------------------------------------------------------
synthesize -effort medium -stages $out_dir/stages

report_results
report_cell_usage > $out_dir/cell_usage.rpt
report_checks -path_count 5 > $out_dir/paths.rpt
write_netlist $out_dir/$top.v
