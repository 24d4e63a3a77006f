# ---------------------------------------------------------------------------
# corner_report.tcl : final slack with one corner loaded
# ---------------------------------------------------------------------------
# With both corners in one session an input's reference arrival at FF comes
# 40 to 65 ps earlier than with the fast corner alone, as sign-off times it,
# so the final slack is also reported one corner at a time.
source [file dirname [info script]]/setup.tcl
load_stage 6_final

if {[llength $corners] != 1} {
  error "corner report: one corner per session, not '$corners'"
}
read_spef -corner $corners $build_dir/6_final.spef
set_propagated_clock [all_clocks]
# Read again with the extraction loaded, so that the port budgets count
# from the register that sign-off chooses (chert_ldec.eco.tcl).
read_functional_sdc
set_propagated_clock [all_clocks]
set_false_path -setup -from [get_ports scan_en]

set report $build_dir/6_final_$corners.rpt
report_wns -digits 1 > $report
report_tns -digits 1 >> $report
report_worst_slack -min -digits 1 >> $report
report_checks -path_delay min -group_path_count 5 -format end >> $report
