# ---------------------------------------------------------------------------
# chert_ldec.views.tcl : partition views from its latest database
# ---------------------------------------------------------------------------
# One corner a session, because a session with several corners loaded
# writes the slow clock-to-output into every view.
set platform      $::env(FLOW_HOME)/platforms/asap7
set lib_dir       $platform/lib/NLDM
set build_dir     $::env(BUILD_DIR)
set corner        $::env(VIEW_CORNER)
set partition     [string map {chert_ldec ldec_partition} $::env(DESIGN)]
set partition_dir $build_dir/../$partition
set views_dir     $build_dir/partition_views
set tag           [dict get {slow SS fast FF typical TT} $corner]

foreach vt {RVT LVT SLVT} {
  read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_${tag}_nldm_220122.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${tag}_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_AO_${vt}_${tag}_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_OA_${vt}_${tag}_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_${tag}_nldm_220123.lib
}
read_liberty $lib_dir/fakeregfile_128x64.lib
read_liberty $lib_dir/fakeram7_128x64.lib

# The partition's clock tree is read where it stands. The placed database
# has a bare clock net, which gave the view a clock pin of 2.4 pF and no
# insertion delay, and the top's tree cannot be built against that. The
# partition flow writes no typical view yet, so once the partition is
# routed this script gives that one from its final database and SPEF.
set stage 3_place
foreach later {4_cts 6_final} {
  if {[file exists $partition_dir/$later.odb]} {
    set stage $later
  }
}
read_db $partition_dir/$stage.odb

# The constraints are the partition's own without set_driving_cell, which
# would otherwise be counted into every arc of the view.
read_sdc $views_dir/$partition.sdc
if {$stage ne "3_place"} {
  set_propagated_clock [all_clocks]
}
source $platform/setRC.tcl
if {$stage eq "6_final"} {
  read_spef $partition_dir/6_final.spef
} else {
  estimate_parasitics -placement
}

write_timing_model -library_name ${partition}_$corner $views_dir/${partition}_$corner.lib
# Every layer that the partition uses is blocked over its whole outline, so
# the top's straps and wires stay off it but for its pins.
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views_dir/$partition.lef
}
