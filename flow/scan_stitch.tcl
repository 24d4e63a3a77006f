# ---------------------------------------------------------------------------
# scan_stitch.tcl : scan chains stitched by placed location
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

# Serpentine order over 10 um bands keeps neighbours in a chain close.
proc serpentine {a b} {
  global band
  set ya [expr {[lindex [$a getLocation] 1] / $band}]
  set yb [expr {[lindex [$b getLocation] 1] / $band}]
  if {$ya != $yb} { return [expr {$ya - $yb}] }
  set xa [lindex [$a getLocation] 0]
  set xb [lindex [$b getLocation] 0]
  if {$ya % 2} { return [expr {$xb - $xa}] }
  return [expr {$xa - $xb}]
}

# Port nets replace whatever the RTL tied them to.
proc attach_port {name net} {
  global block
  set bterm [$block findBTerm $name]
  set old [$bterm getNet]
  if {$old ne "NULL"} {
    $bterm disconnect
    if {[llength [$old getBTerms]] == 0} {
      set driver [driver_of $old]
      set loads [expr {[llength [$old getITerms]] - ($driver ne "" ? 1 : 0)}]
      if {$loads == 0} {
        if {$driver ne "" && [string match TIE* [[[$driver getInst] getMaster] getName]]} {
          odb::dbInst_destroy [$driver getInst]
        }
        odb::dbNet_destroy $old
      }
    }
  }
  $bterm connect $net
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
  set flops [lsort -command serpentine [dict get $flops_by_clock $clock]]
  set count [llength $chains]
  set total [llength $flops]

  for {set c 0} {$c < $count} {incr c} {
    lassign [lindex $chains $c] scan_in scan_out
    set first [expr {$c * $total / $count}]
    set last  [expr {($c + 1) * $total / $count - 1}]
    set previous [port_net $scan_in]
    for {set i $first} {$i <= $last} {incr i} {
      set flop [lindex $flops $i]
      [$flop findITerm SI] connect $previous
      set previous [[$flop findITerm QN] getNet]
      if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block "[$flop getName]_scan_q"]
        [$flop findITerm QN] connect $previous
      }
    }
    attach_port $scan_out $previous
    puts "scan chain $scan_in to $scan_out on $clock: [expr {$last - $first + 1}] flops"
  }
}
