# ---------------------------------------------------------------------------
# abstract.tcl : LEF abstract and netlist of a hardened level
# ---------------------------------------------------------------------------
source [file dirname [info script]]/setup.tcl
load_stage $::env(VIEW_STAGE)

set block [ord::get_db_block]

# The reserved M6 windows are obstructions only for this level's router.
# They are removed here, so the abstract shows those tracks free to the top.
set m6 [[ord::get_db_tech] findLayer M6]
set removed 0
foreach obstruction [$block getObstructions] {
  if {[[$obstruction getBBox] getTechLayer] eq $m6} {
    odb::dbObstruction_destroy $obstruction
    incr removed
  }
}
puts "abstract: $removed reserved M6 windows left free"

write_abstract_lef $build_dir/$design.lef

# Fill, decaps and taps have no Liberty view and no signal pins, so they
# are dropped from this session, which is never saved, before the netlist.
foreach inst [$block getInsts] {
  if {[regexp {^(FILLER|DECAP|TAPCELL)} [[$inst getMaster] getName]]} {
    odb::dbInst_destroy $inst
  }
}
write_verilog $build_dir/$design.v
