# ---------------------------------------------------------------------------
# scan_swap.tcl : plain flops swapped to mux-scan flops
# ---------------------------------------------------------------------------
source [file dirname [info script]]/setup.tcl
load_stage 2_2_pdn

set block   [ord::get_db_block]
set db      [ord::get_db]
set scan_en [[$block findBTerm scan_en] getNet]

# Synchronizer stages stay plain, as the scan plan excludes them.
proc is_excluded {name} {
  global scan_exclude
  foreach pattern $scan_exclude {
    if {[string match $pattern $name]} { return 1 }
  }
  return 0
}

set swapped 0
set kept    0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx([123])_ASAP7_75t_(R|L|SL)$} $master_name -> size vt]} continue
  set name [$inst getName]
  if {[is_excluded $name]} {
    incr kept
    continue
  }

  set nets {}
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  set group [$inst getGroup]
  odb::dbInst_destroy $inst

  set scan_master [$db findMaster SDFHx${size}_ASAP7_75t_${vt}]
  set scan_flop [odb::dbInst_create $block $scan_master $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} { [$scan_flop findITerm $pin] connect $net }
  }
  [$scan_flop findITerm SE] connect $scan_en
  if {$group ne "NULL"} { $group addInst $scan_flop }
  incr swapped
}
global_connect
puts "scan swap: $swapped flops swapped, $kept synchronizer flops kept plain"

save_stage 2_3_scan
