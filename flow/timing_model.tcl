# ---------------------------------------------------------------------------
# timing_model.tcl : Liberty view of a hardened level, one corner
# ---------------------------------------------------------------------------
source [file dirname [info script]]/setup.tcl

read_db $build_dir/$::env(VIEW_STAGE).odb
set ::clock_tree_built 1

# The port driver would count into every arc of the view, so the view is
# written from a copy of the SDC without set_driving_cell.
set source_sdc [open [pwd]/constraints/$design.func.sdc]
set view_sdc_name $build_dir/${design}_view.sdc
set view_sdc [open $view_sdc_name w]
foreach line [split [read $source_sdc] \n] {
  if {![string match set_driving_cell* [string trim $line]]} {
    puts $view_sdc $line
  }
}
close $source_sdc
close $view_sdc
read_functional_sdc $view_sdc_name
set_propagated_clock [all_clocks]

if {[llength $corners] != 1} {
  error "timing model: one corner per session, not '$corners'"
}

# A routed stage has its extracted SPEF; earlier stages are estimated.
set spef $build_dir/$::env(VIEW_STAGE).spef
if {[file exists $spef]} {
  read_spef -corner $corners $spef
} else {
  estimate_parasitics -placement
}
write_timing_model -corner $corners -library_name ${design}_$corners \
  $build_dir/${design}_$corners.lib
