# ---------------------------------------------------------------------------
# chert_ldec.cts.tcl : top clock tree with an early DFI branch
# ---------------------------------------------------------------------------
source [file dirname [info script]]/setup.tcl
load_stage 3_place

keep_out_cells
set_routing_layers -signal ${min_route_layer}-${max_route_layer}
set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]

# Clock wires are estimated on M5, where the tree is routed.
set_wire_rc -clock -layer M5

proc plain_name {inst} {
  string map {\\ {}} [$inst getName]
}

proc in_dfi_row {inst} {
  global dfi_row_cells
  foreach pattern $dfi_row_cells {
    if {[string match $pattern [plain_name $inst]]} { return 1 }
  }
  return 0
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return ""
}

# Clock net the given number of buffer levels up the tree from a net
proc net_above {net levels} {
  for {set level 0} {$level < $levels} {incr level} {
    set driver [net_driver $net]
    if {$driver eq ""} break
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return $net
}

# ---------------------------------------------------------------------------
# Sinks held off the main tree
# ---------------------------------------------------------------------------
# The RAMs are hung on the register tree's leaves once it stands, as at the
# partition. The DFI row gets its own branch after the main tree, so that
# the builder never balances it to the partitions.
set clk_net          [[$block findBTerm clk] getNet]
set macro_clock_pins {}
set macro_clock_port {}
set dfi_clock_pins   {}
foreach clock_port {clk pclk} {
  set net [[$block findBTerm $clock_port] getNet]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[$master isBlock] && [$master getName] ne $partition_master} {
      lappend macro_clock_pins $iterm
      dict set macro_clock_port $inst $clock_port
      $iterm disconnect
    } elseif {[in_dfi_row $inst]} {
      lappend dfi_clock_pins $iterm
      $iterm disconnect
    }
  }
}
puts "held off the main tree: [llength $macro_clock_pins] RAM and [llength $dfi_clock_pins] DFI clock pins"

# ---------------------------------------------------------------------------
# Main tree
# ---------------------------------------------------------------------------
# The builder reads each partition's insertion delay from its timing view
# and delays the spine's registers to match it.
clock_tree_synthesis \
  -root_buf $cts_root_buffer \
  -buf_list $cts_buffers \
  -sink_clustering_size $cts_cluster_size \
  -sink_clustering_max_diameter $cts_cluster_diameter \
  -max_slew $cts_max_slew \
  -max_skew $cts_max_skew

# ---------------------------------------------------------------------------
# DFI branch
# ---------------------------------------------------------------------------
# A root buffer beside the clock pin drives the DFI row alone. The DFI
# budget counts from the clock pin, so the row must see the edge within
# 120 ps.
set pin_box   [[$block findBTerm clk] getBBox]
set dfi_root  [odb::dbInst_create $block [$db findMaster $dfi_clock_root] clkbuf_dfi_root]
set dfi_net   [odb::dbNet_create $block clknet_dfi]
$dfi_net setSigType CLOCK
[$dfi_root findITerm A] connect $clk_net
[$dfi_root findITerm Y] connect $dfi_net
foreach iterm $dfi_clock_pins {
  $iterm connect $dfi_net
}
$dfi_root setLocation [expr {[$pin_box xMin] - 2 * $dbu}] [expr {round(1.08 * $dbu)}]
$dfi_root setPlacementStatus PLACED

clock_tree_synthesis -clk_nets clknet_dfi \
  -buf_list $dfi_clock_buffers \
  -sink_clustering_size $dfi_cluster_size \
  -sink_clustering_max_diameter $dfi_cluster_span \
  -max_slew $cts_max_slew \
  -max_skew $cts_max_skew

# ---------------------------------------------------------------------------
# RAM clock drivers
# ---------------------------------------------------------------------------
# Each RAM gets a buffer of its own on the ungated tree nearest it,
# macro_clock_tap levels above the leaves, so the RAM is clocked about one
# buffer ahead of its registers and hold into it closes with few buffers.
# The leaf must come from the RAM's own clock port: the nearest leaf of
# any tree once put the edge table RAM on pclk.
proc clock_root {net} {
  while {[llength [$net getBTerms]] == 0} {
    set driver [net_driver $net]
    if {$driver eq ""} { return "" }
    set inst [$driver getInst]
    if {![regexp {^(BUF|INV)} [[$inst getMaster] getName]]} { return "" }
    set net [[$inst findITerm A] getNet]
  }
  return [[lindex [$net getBTerms] 0] getName]
}

set leaves {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set driver [net_driver $net]
  if {$driver eq ""} continue
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[string match SDF* [[$inst getMaster] getName]] && ![in_dfi_row $inst]} {
      set root [clock_root $net]
      if {$root ne ""} {
        lappend leaves [list [$driver getInst] $root {*}[[$driver getInst] getLocation]]
      }
      break
    }
  }
}

set macro_pins_by_inst {}
foreach iterm $macro_clock_pins {
  dict lappend macro_pins_by_inst [$iterm getInst] $iterm
}

set macro_buffer_master [$db findMaster $macro_clock_buffer]
set index 0
dict for {macro iterms} $macro_pins_by_inst {
  lassign [[lindex $iterms 0] getAvgXY] found x y
  set best ""
  foreach leaf $leaves {
    lassign $leaf leaf_inst leaf_root leaf_x leaf_y
    if {$leaf_root ne [dict get $macro_clock_port $macro]} continue
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $leaf_inst
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "no ungated clock leaf for [$macro getName]"
  }

  set tap [net_above [[$best findITerm A] getNet] [expr {$macro_clock_tap - 1}]]

  set buffer [odb::dbInst_create $block $macro_buffer_master clkbuf_macro_$index]
  set net [odb::dbNet_create $block clknet_macro_$index]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $tap
  [$buffer findITerm Y] connect $net
  foreach iterm $iterms {
    $iterm connect $net
  }
  # RAM pins are on the west edge, or the east edge of a mirrored RAM
  set box [$macro getBBox]
  if {2 * $x < [$box xMin] + [$box xMax]} {
    set x [expr {$x - 2 * $dbu}]
  } else {
    set x [expr {$x + $dbu}]
  }
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  incr index
}
puts "RAM clock drivers: $index, each $macro_clock_tap levels above the leaves"

# ---------------------------------------------------------------------------
# Resets launched early
# ---------------------------------------------------------------------------
# The last stages of the core and power-on reset synchronizers feed the DFI
# row's reset registers, which the early branch captures about 500 ps
# before the main tree launches, and the core reset also clears the
# dfi_init_complete register there. These paths missed by up to 128 ps.
# Each stage's clock pin moves reset_clock_lead levels up its own branch,
# which launches it about 140 ps sooner at SS, and hold repair covers what
# that takes from its other loads.
#
# Such a net spans a quarter of the spine, and its slew reached 77 ps at TT
# (limit 60) on the power-on stage's clock pin, even beside the net's
# driver. Each stage therefore gets a buffer of its own on the tap, and both
# stand beside the tap's driver until the legalizer below finds them sites.
# The reset paths still meet by over 120 ps at SS.
set reset_index 0
foreach inst [$block getInsts] {
  set early 0
  foreach pattern $reset_launch_flops {
    if {[string match $pattern [plain_name $inst]]} { set early 1 }
  }
  if {!$early} continue
  set clock_pin [$inst findITerm CLK]
  set tap [net_above [$clock_pin getNet] $reset_clock_lead]
  set tap_driver [net_driver $tap]

  set buffer [odb::dbInst_create $block [$db findMaster $reset_clock_buffer] clkbuf_reset_$reset_index]
  set net [odb::dbNet_create $block clknet_reset_$reset_index]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $tap
  [$buffer findITerm Y] connect $net
  $clock_pin connect $net

  lassign [[$tap_driver getInst] getLocation] x y
  foreach cell [list $buffer $inst] {
    $cell setLocation $x $y
    $cell setPlacementStatus PLACED
  }
  puts "[plain_name $inst] clocked from [$tap getName] through [$buffer getName]"
  incr reset_index
}

# ---------------------------------------------------------------------------
# Ingest row
# ---------------------------------------------------------------------------
# The ingest pin registers stand along the top edge, the sinks farthest
# from the clock pin, and with the denser grid their leaves came up to
# 45.5 ps after the mean register arrival at SS, where the port skew limit
# is 5% of the period (41.65 ps). Their leaf buffers take their input one
# level higher up their branch, about one buffer delay sooner.
set ingest_leaves {}
foreach inst [$block getInsts] {
  set name [plain_name $inst]
  if {![string match u_ingest.pin_* $name] && ![string match u_ingest.ingest_ready* $name]} continue
  set leaf [net_driver [[$inst findITerm CLK] getNet]]
  if {$leaf ne ""} {
    dict set ingest_leaves [[$leaf getInst] getName] [$leaf getInst]
  }
}
foreach buffer [dict values $ingest_leaves] {
  set input [$buffer findITerm A]
  set tap [net_above [$input getNet] 1]
  $input disconnect
  $input connect $tap
}
puts "ingest row: [dict size $ingest_leaves] leaf buffers moved one level up"

# ---------------------------------------------------------------------------
# Scan chains along the leaves
# ---------------------------------------------------------------------------
source [file dirname [info script]]/scan_stitch.tcl

# ---------------------------------------------------------------------------
# Repair behind the tree
# ---------------------------------------------------------------------------
# The SDC is read again now that the tree stands, so that port delays count
# from the mean register clock arrival.
set ::clock_tree_built 1
read_functional_sdc
set_propagated_clock [all_clocks]

# Both sign-off modes hold scan_en by case analysis, so its setup paths
# exist only here, where it stays free for hold repair of the shift paths.
# Left in, they take the mean clock arrival as input delay and ask repair to
# reach every pclk flop within 160 ps.
set_false_path -setup -from [get_ports scan_en]
estimate_parasitics -placement

repair_design
repair_timing -setup -setup_margin $place_setup_margin

# Hold is repaired at both corners with the margin of the common settings.
# The delay cells are freed only for this step.
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $hold_margin
keep_out_cells

detailed_placement
check_placement

# ---------------------------------------------------------------------------
# Reports
# ---------------------------------------------------------------------------
estimate_parasitics -placement
report_stage 4_cts
report_clock_skew >> $build_dir/4_cts.rpt

# Clock arrival at each group of sinks, late and early
proc arrival_range {pins} {
  set late  {}
  set early {}
  foreach pin $pins {
    lappend late  [get_property $pin arrival_max_rise]
    lappend early [get_property $pin arrival_min_rise]
  }
  list [tcl::mathfunc::min {*}$late] [tcl::mathfunc::max {*}$late] \
       [tcl::mathfunc::min {*}$early] [tcl::mathfunc::max {*}$early]
}

set sink_groups [dict create dfi_row {} spine {} rams {} partitions {} pclk {}]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name   [plain_name $inst]
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal]} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} continue
    if {[in_dfi_row $inst]} {
      set group dfi_row
    } elseif {[$master getName] eq $partition_master} {
      set group partitions
    } elseif {[$master isBlock]} {
      set group rams
    } elseif {[string match SDF* [$master getName]] || [string match DFF* [$master getName]]} {
      set group spine
    } else {
      continue
    }
    set pin [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
    if {[get_name [get_property $pin clocks]] eq "pclk"} {
      set group pclk
    }
    dict lappend sink_groups $group $pin
  }
}

set file [open $build_dir/4_cts.rpt a]
puts $file "\nclock arrival at the sinks (ps)"
puts $file [format "%-12s %6s %10s %10s %10s %10s" group pins late_min late_max early_min early_max]
dict for {group pins} $sink_groups {
  if {$pins eq {}} continue
  puts $file [format "%-12s %6d %10.1f %10.1f %10.1f %10.1f" $group [llength $pins] {*}[arrival_range $pins]]
}
close $file

save_stage 4_cts
