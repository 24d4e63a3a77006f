# ---------------------------------------------------------------------------
# scan_stitch.tcl : scan chains stitched by leaf and location
# ---------------------------------------------------------------------------
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set band  [expr {round(10.0 * $dbu)}]

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "OUTPUT"} { return $iterm }
  }
  return ""
}

# Clock port behind a flop's clock pin, through buffers and clock gates.
proc clock_root {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] { return [$bterm getName] }
    set driver [driver_of $net]
    if {$driver eq ""} { return "" }
    set inst   [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|HB)} $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      return ""
    }
  }
  return ""
}

# Serpentine position over 10 um bands, as a pair that sorts in chain order.
proc serpentine_key {x y} {
  global band
  set row [expr {$y / $band}]
  if {$row % 2} { return [list $row [expr {-$x}]] }
  return [list $row $x]
}

# Flops are ordered by the leaf clock buffer that drives them, then by their
# own place. Neighbours in a chain then share a leaf, so the shift paths see
# almost no skew and need few hold buffers. Before the tree every flop has
# the port as its driver and the order is by place alone.
# Flops on an early branch of the tree (the top's DFI row) go last, so that
# no shift path runs from an early launch into a late capture, which needs
# about 1 ns of hold buffers.
proc chain_order {flops} {
  set keyed {}
  foreach flop $flops {
    set early [expr {[llength [info procs in_dfi_row]] && [in_dfi_row $flop]}]
    set leaf_key {0 0}
    set driver [driver_of [[$flop findITerm CLK] getNet]]
    if {$driver ne ""} {
      set leaf_key [serpentine_key {*}[[$driver getInst] getLocation]]
    }
    lappend keyed [list $early {*}$leaf_key {*}[serpentine_key {*}[$flop getLocation]] $flop]
  }
  # Tcl sorts are stable, so sorting the least significant key first works.
  foreach index {4 3 2 1 0} {
    set keyed [lsort -integer -index $index $keyed]
  }
  return [lmap entry $keyed { lindex $entry end }]
}

# Port nets replace whatever the RTL tied them to. The tie and the port
# buffers that the floorplan put in front of it are removed with the net,
# since they would be left driving nothing.
proc remove_unloaded {net} {
  while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
    set driver [driver_of $net]
    set loads [expr {[llength [$net getITerms]] - ($driver ne "" ? 1 : 0)}]
    if {$loads > 0} { return }
    set next NULL
    if {$driver ne ""} {
      set inst [$driver getInst]
      set master [[$inst getMaster] getName]
      if {[string match BUF* $master]} {
        set next [[$inst findITerm A] getNet]
      } elseif {![string match TIE* $master]} {
        return
      }
      odb::dbInst_destroy $inst
    }
    odb::dbNet_destroy $net
    set net $next
  }
}

proc attach_port {name net} {
  global block
  set bterm [$block findBTerm $name]
  set old [$bterm getNet]
  if {$old ne "NULL"} {
    $bterm disconnect
    remove_unloaded $old
  }
  $bterm connect $net
}

# The last flop's output may also feed logic, so the port gets a buffer
# of its own, placed at the pin.
proc port_buffer {name net} {
  global block port_buffer_cell
  set label [regsub -all {[^A-Za-z0-9]+} $name _]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $port_buffer_cell] ${label}buffer]
  set output [odb::dbNet_create $block ${label}buffered]
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $output
  set box [[$block findBTerm $name] getBBox]
  $buffer setLocation [$box xMin] [$box yMin]
  $buffer setPlacementStatus PLACED
  return $output
}

proc port_net {name} {
  global block
  set bterm [$block findBTerm $name]
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "${name}_net"]
    $bterm connect $net
  }
  return $net
}

proc nearest_flop {flops port} {
  global block
  set box [[$block findBTerm $port] getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set best ""
  foreach flop $flops {
    lassign [$flop getLocation] flop_x flop_y
    set distance [expr {abs($flop_x - $x) + abs($flop_y - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $flop
      set best_distance $distance
    }
  }
  return $best
}

# ---------------------------------------------------------------------------
# Flops by clock
# ---------------------------------------------------------------------------
set flops_by_clock {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  dict lappend flops_by_clock [clock_root [$inst findITerm CLK]] $inst
}

set chains_by_clock {}
foreach chain $scan_chains {
  dict lappend chains_by_clock [lindex $chain 2] $chain
}

dict for {clock flops} $flops_by_clock {
  if {![dict exists $chains_by_clock $clock]} {
    error "scan stitch: [llength $flops] scan flops on clock '$clock' have no chain"
  }
}

# ---------------------------------------------------------------------------
# Stitch
# ---------------------------------------------------------------------------
dict for {clock chains} $chains_by_clock {
  if {![dict exists $flops_by_clock $clock]} continue
  set flops [chain_order [dict get $flops_by_clock $clock]]
  set count [llength $chains]
  set total [llength $flops]

  for {set c 0} {$c < $count} {incr c} {
    lassign [lindex $chains $c] scan_in scan_out
    set first [expr {$c * $total / $count}]
    set last  [expr {($c + 1) * $total / $count - 1}]
    set chain [lrange $flops $first $last]

    # The chain's ends move to the flops nearest its ports, because the
    # port paths carry the spine budget in the functional mode as well.
    set late  [lmap flop $chain { expr {[llength [info procs in_dfi_row]] && [in_dfi_row $flop] ? [continue] : $flop} }]
    set head  [nearest_flop [expr {[llength $late] ? $late : $chain}] $scan_in]
    set chain [lsearch -all -inline -not -exact $chain $head]
    set tail  [nearest_flop $chain $scan_out]
    set chain [lsearch -all -inline -not -exact $chain $tail]
    set chain [list $head {*}$chain $tail]

    set previous [port_net $scan_in]
    foreach flop $chain {
      [$flop findITerm SI] connect $previous
      set previous [[$flop findITerm QN] getNet]
      if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block "[$flop getName]_scan_q"]
        [$flop findITerm QN] connect $previous
      }
    }
    attach_port $scan_out [port_buffer $scan_out $previous]
    puts "scan chain $scan_in to $scan_out on $clock: [llength $chain] flops"
  }
}
