# ---------------------------------------------------------------------------
# cts.tcl : clock tree, scan stitch, setup and hold repair
# ---------------------------------------------------------------------------
source [file dirname [info script]]/setup.tcl
load_stage 3_place

keep_out_cells
set_routing_layers -signal ${min_route_layer}-${max_route_layer}
set block [ord::get_db_block]

# Clock wires are estimated on M5, where the tree is routed; the platform's
# default is close to three times its resistance.
set_wire_rc -clock -layer M5

# ---------------------------------------------------------------------------
# Macro clock pins off the tree
# ---------------------------------------------------------------------------
# The builder would put the RAMs on a macro tree of their own, clocked well
# before the registers that drive them, so hold into them would take many
# buffers. They are taken off the clock net here and hung on the register
# tree's leaf nets once it stands.
set macro_clock_pins {}
foreach clock_port [get_ports [get_property [all_clocks] sources]] {
  set net [[$block findBTerm [get_name $clock_port]] getNet]
  foreach iterm [$net getITerms] {
    if {[[[$iterm getInst] getMaster] isBlock]} {
      lappend macro_clock_pins $iterm
      $iterm disconnect
    }
  }
}

# ---------------------------------------------------------------------------
# Tree
# ---------------------------------------------------------------------------
clock_tree_synthesis \
  -root_buf $cts_root_buffer \
  -buf_list $cts_buffers \
  -sink_clustering_size $cts_cluster_size \
  -sink_clustering_max_diameter $cts_cluster_diameter \
  {*}[tree_builder_options]

# ---------------------------------------------------------------------------
# Macro clock drivers
# ---------------------------------------------------------------------------
# A RAM clock pin loads 25 fF, more than a whole leaf of registers, so each
# RAM gets a buffer of its own. It taps the ungated tree nearest the RAM
# macro_clock_tap levels above the leaves, which clocks the RAM about one
# buffer delay ahead of its registers: hold into the RAM then closes with
# few buffers, and its slow read path gains the same time.
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return ""
}

proc ungated {net} {
  while {[llength [$net getBTerms]] == 0} {
    set driver [net_driver $net]
    if {$driver eq ""} { return 0 }
    set inst [$driver getInst]
    if {![regexp {^(BUF|INV)} [[$inst getMaster] getName]]} { return 0 }
    set net [[$inst findITerm A] getNet]
  }
  return 1
}

proc ungated_leaves {} {
  global block
  set leaves {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set driver [net_driver $net]
    if {$driver eq ""} continue
    foreach iterm [$net getITerms] {
      if {[string match SDF* [[[$iterm getInst] getMaster] getName]]} {
        if {[ungated $net]} {
          lappend leaves [list [$driver getInst] {*}[[$driver getInst] getLocation]]
        }
        break
      }
    }
  }
  return $leaves
}

set leaves [ungated_leaves]
set macro_buffer_master [[ord::get_db] findMaster $macro_clock_buffer]
set macro_pins_by_inst {}
foreach iterm $macro_clock_pins {
  dict lappend macro_pins_by_inst [$iterm getInst] $iterm
}

set index 0
dict for {macro iterms} $macro_pins_by_inst {
  lassign [[lindex $iterms 0] getAvgXY] found x y
  set best ""
  foreach leaf $leaves {
    lassign $leaf leaf_inst leaf_x leaf_y
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $leaf_inst
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "no ungated clock leaf for [$macro getName]"
  }

  set tap [[$best findITerm A] getNet]
  for {set level 1} {$level < $macro_clock_tap} {incr level} {
    set driver [net_driver $tap]
    if {$driver eq ""} break
    set tap [[[$driver getInst] findITerm A] getNet]
  }

  set buffer [odb::dbInst_create $block $macro_buffer_master clkbuf_macro_$index]
  set net [odb::dbNet_create $block clknet_macro_$index]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $tap
  [$buffer findITerm Y] connect $net
  foreach iterm $iterms {
    $iterm connect $net
  }
  set box [$macro getBBox]
  set dbu [$block getDbUnitsPerMicron]
  if {2 * $x < [$box xMin] + [$box xMax]} {
    set x [expr {$x - 2 * $dbu}]
  } else {
    set x [expr {$x + $dbu}]
  }
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  incr index
}
puts "macro clock drivers: $index, each $macro_clock_tap levels above the leaves"

# ---------------------------------------------------------------------------
# Scan chains along the leaves
# ---------------------------------------------------------------------------
source [file dirname [info script]]/scan_stitch.tcl

# ---------------------------------------------------------------------------
# Repair behind the tree
# ---------------------------------------------------------------------------
# The SDC is read again now that the tree stands, so that port delays
# count from the mean register clock arrival.
set ::clock_tree_built 1
read_functional_sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement

repair_design
repair_timing -setup -setup_margin $place_setup_margin

# Hold buffers are the RVT delay cells, which the keep-out list bars from
# every other repair.
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $hold_margin
keep_out_cells

# The slow delay cells can leave an edge near the Liberty limit, which
# extraction then passes, so slews are repaired again with a margin.
repair_design -slew_margin $slew_margin

detailed_placement
check_placement

# ---------------------------------------------------------------------------
# Reports
# ---------------------------------------------------------------------------
estimate_parasitics -placement
report_stage 4_cts
report_clock_skew >> $build_dir/4_cts.rpt
report_clock_latency >> $build_dir/4_cts.rpt

save_stage 4_cts
