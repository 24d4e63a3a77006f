# ---------------------------------------------------------------------------
# chert_ldec.final.tcl : top fill, extraction, reports and netlist
# ---------------------------------------------------------------------------
source [file dirname [info script]]/setup.tcl
load_stage 5_3_eco

filler_placement {DECAP*_ASAP7_75t_* FILLER*_ASAP7_75t_*}
global_connect
check_placement

# Extraction drops the router's patches, so the layout is saved first.
write_verilog $build_dir/6_final.v
save_stage 6_final

# Opens by metal and supply connectivity, counted for the flow check
set wiring_faults [check_wiring]
set supply_faults 0
foreach net {VDD VSS} {
  incr supply_faults [catch {check_power_grid -net $net -error_file $build_dir/6_final.$net.grid}]
}

# ---------------------------------------------------------------------------
# Extraction
# ---------------------------------------------------------------------------
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build_dir/6_final.spef
foreach corner $corners {
  read_spef -corner $corner $build_dir/6_final.spef
}

# ---------------------------------------------------------------------------
# Reports
# ---------------------------------------------------------------------------
# Sign-off holds scan_en by case analysis in both modes, so its setup paths
# are left out of the figures here as at the earlier stages.
set_propagated_clock [all_clocks]
set_false_path -setup -from [get_ports scan_en]
report_stage 6_final
set file [open $build_dir/6_final.rpt a]
puts $file "wiring faults $wiring_faults"
puts $file "supply faults $supply_faults"
close $file
