# ---------------------------------------------------------------------------
# chert_ldec.eco.tcl : hold cells on the ingest inputs, one corner a session
# ---------------------------------------------------------------------------
# The flow repairs hold with both corners in one session. There an input's
# reference arrival at FF comes 40 to 65 ps earlier than in a session with
# the fast corner alone, as sign-off times it, so the ingest inputs took up
# to six hold cells and three of them missed setup at sign-off by up to
# 5 ps. This stage runs on the routed database in two sessions of one
# corner each: the slow one lists the ingest inputs with less than 30 ps of
# setup, and the fast one takes hold cells off them while 50 ps of hold
# stays at both corners, since this stage's extraction read the inputs up
# to 15 ps apart from sign-off's.
source [file dirname [info script]]/setup.tcl
load_stage 5_2_route

set eco_step         $::env(ECO_STEP)
set eco_setup_margin 30
set eco_hold_keep    50
set eco_list         $build_dir/5_3_eco.endpoints

if {[llength $corners] != 1} {
  error "eco: one corner per session, not '$corners'"
}

# ---------------------------------------------------------------------------
# Extraction
# ---------------------------------------------------------------------------
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build_dir/5_3_eco_$corners.spef
read_spef -corner $corners $build_dir/5_3_eco_$corners.spef
set_propagated_clock [all_clocks]

# The port budgets count from the register whose clock arrival is nearest
# the mean when the SDC is read. The stage's SDC was read before the
# extraction, where the register chosen at FF (a shifter register) arrived
# about 20 ps after the one that sign-off chooses, so this session read the
# ingest inputs' hold about 20 ps better than sign-off (release 1.1). Read
# again with the extraction loaded, the SDC chooses sign-off's register.
read_functional_sdc
set_propagated_clock [all_clocks]
set_false_path -setup -from [get_ports scan_en]

set endpoints [get_pins {u_ingest.pin_*/D u_ingest.ingest_ready*/D}]
if {[llength $endpoints] == 0} {
  error "eco: no ingest input registers"
}

# Scan pins that a scan_in port drives through buffers and hold cells
proc scan_head_pins {} {
  set heads {}
  foreach port [get_ports scan_in*] {
    set nets [get_nets -quiet -of_objects $port]
    while {[llength $nets]} {
      set next {}
      foreach pin [get_pins -quiet -of_objects $nets -filter "direction == input"] {
        set cell [get_cells -of_objects $pin]
        set master [get_property $cell ref_name]
        if {[string match SDFH* $master] && [get_property $pin lib_pin_name] eq "SI"} {
          lappend heads $pin
        } elseif {[regexp {^(BUF|HB)} $master]} {
          lappend next {*}[get_nets -quiet -of_objects [get_pins -of_objects $cell -filter "direction == output"]]
        }
      }
      set nets $next
    }
  }
  return $heads
}

# A level may list its scan chains' first flops too: they stand among the
# ingest registers at the top edge, and their scan inputs come straight
# from the ports.
if {[info exists eco_scan_heads] && $eco_scan_heads} {
  set heads [scan_head_pins]
  puts "eco: [llength $heads] scan chain heads listed with the ingest inputs"
  set endpoints [concat $endpoints $heads]
}

# ---------------------------------------------------------------------------
# Inputs short of setup, slow corner
# ---------------------------------------------------------------------------
if {$eco_step eq "select"} {
  set file [open $eco_list w]
  set count 0
  foreach pin $endpoints {
    set slack [get_property $pin slack_max]
    set short [expr {$slack < $eco_setup_margin}]
    puts $file "[get_full_name $pin] $slack [get_property $pin slack_min] $short"
    incr count $short
  }
  close $file
  puts "eco: $count of [llength $endpoints] ingest inputs have less than $eco_setup_margin ps of setup"
  exit
}

# ---------------------------------------------------------------------------
# Hold cells taken off, fast corner
# ---------------------------------------------------------------------------
# Delays of the hold cells at FF and at SS, as the routed chains gave them.
# A cell comes off only while hold keeps its margin at both corners.
set hold_cell_delay      {HB4xp67 36 HB3xp67 27 HB2xp67 22 HB1xp67 13}
set hold_cell_delay_slow {HB4xp67 108 HB3xp67 80 HB2xp67 60 HB1xp67 32}

set block [ord::get_db_block]
set removed {}
set touched_nets {}
set file [open $eco_list]
set lines [split [string trim [read $file]] \n]
close $file

foreach line $lines {
  if {$line eq "" || [lindex $line 3] != 1} continue
  set pin [get_pins [string map {[ \\[ ] \\]} [lindex $line 0]]]
  set slack [get_property $pin slack_min]
  set slack_slow [lindex $line 2]

  # Hold cells of the chain ahead of the register, nearest first
  set chain {}
  set net [get_nets -of_objects $pin]
  while {1} {
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {[llength $driver] != 1} break
    set cell [get_cells -of_objects $driver]
    set master [get_property $cell ref_name]
    if {![regexp {^(HB[1-4]xp67)_ASAP7} $master -> kind]} break

    # The cell at the port stays, since every port keeps its buffer.
    set input_net [get_nets -of_objects [get_pins -of_objects $cell -filter "direction == input"]]
    if {[llength [get_ports -quiet -of_objects $input_net]] > 0} break
    lappend chain [list [get_full_name $cell] [dict get $hold_cell_delay $kind] \
                        [get_full_name $net] [dict get $hold_cell_delay_slow $kind]]
    set net $input_net
  }

  foreach link [lsort -integer -decreasing -index 1 $chain] {
    lassign $link name delay output_net delay_slow
    if {$slack - $delay < $eco_hold_keep || $slack_slow - $delay_slow < $eco_hold_keep} continue
    set slack [expr {$slack - $delay}]
    set slack_slow [expr {$slack_slow - $delay_slow}]
    lappend removed $name
    lappend touched_nets $output_net
  }
  puts "eco: [lindex $line 0] setup [format %.1f [lindex $line 1]] ps,\
    [llength $chain] hold cells, hold left [format %.1f $slack] ps (FF),\
    [format %.1f $slack_slow] ps (SS)"
}

# ---------------------------------------------------------------------------
# Hold cells added, fast corner
# ---------------------------------------------------------------------------
# The flow's hold repair, with both corners in one session, left an ingest
# input with 258 ps of setup 6 ps short of hold at FF in sign-off's timing,
# where this stage's session read 1.7 ps. An input short of the floor here
# gets hold cells before its register, as long as it keeps the setup
# margin at SS. A level may set a higher floor (eco_hold_floor in its
# settings); the default is 20 ps.
if {![info exists eco_hold_floor]} {
  set eco_hold_floor 20
}
puts "eco: hold floor $eco_hold_floor ps (FF)"
set hold_kinds {HB1xp67 HB2xp67 HB3xp67 HB4xp67}
set additions {}
foreach line $lines {
  if {$line eq "" || [lindex $line 3] == 1} continue
  lassign $line name setup_slow
  set pin [get_pins [string map {[ \\[ ] \\]} $name]]
  set hold [get_property $pin slack_min]
  if {$hold >= $eco_hold_floor} continue
  set cells {}
  while {$hold < $eco_hold_floor && [llength $cells] < 3} {
    set kind HB4xp67
    foreach candidate $hold_kinds {
      if {[dict get $hold_cell_delay $candidate] >= $eco_hold_floor - $hold} {
        set kind $candidate
        break
      }
    }
    if {$setup_slow - [dict get $hold_cell_delay_slow $kind] < $eco_setup_margin} break
    lappend cells $kind
    set hold [expr {$hold + [dict get $hold_cell_delay $kind]}]
    set setup_slow [expr {$setup_slow - [dict get $hold_cell_delay_slow $kind]}]
  }
  puts "eco: $name hold [format %.1f [get_property $pin slack_min]] ps (FF), adds [join $cells {, }],\
    hold then [format %.1f $hold] ps (FF), setup [format %.1f $setup_slow] ps (SS)"
  if {[llength $cells]} {
    lappend additions [list $name $cells]
  }
}

if {[llength $removed] == 0 && [llength $additions] == 0} {
  puts "eco: no hold cell taken off or added"
  save_stage 5_3_eco
  exit
}

# The input nets of the removed cells survive them and carry the loads, so
# their wires are routed again along with the rest of each chain.
global_route -start_incremental
foreach name $removed {
  set inst [$block findInst $name]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
      lappend touched_nets [$net getName]
    }
  }
}
if {[llength $removed]} {
  set removed_cells [get_cells [lmap name $removed { string map {[ \\[ ] \\]} $name }]]
  if {[llength $removed_cells] != [llength $removed]} {
    error "eco: [llength $removed_cells] of [llength $removed] hold cells found"
  }
  remove_buffers $removed_cells
}

# Each added cell drives the register's data pin, and the net that fed the
# pin is routed again along with the new one. Only the new cells are
# placed: every other cell is locked while the rows are legalized.
set added_cells {}
foreach addition $additions {
  lassign $addition name cells
  foreach kind $cells {
    set pin [get_pins [string map {[ \\[ ] \\]} $name]]
    lappend touched_nets [get_full_name [get_nets -of_objects $pin]]
    set cell [insert_buffer -buffer_cell ${kind}_ASAP7_75t_R -load_pins $pin \
      -buffer_name eco_hold -net_name eco_hold]
    lappend added_cells [get_full_name $cell]
    lappend touched_nets [get_full_name [get_nets -of_objects $pin]]
  }
}
if {[llength $added_cells]} {
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getName] in $added_cells} continue
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement
}
foreach name [lsort -unique $touched_nets] {
  set net [$block findNet $name]
  if {$net eq "NULL"} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental -guide_file $build_dir/5_3_eco.guide
puts "eco: [llength $removed] hold cells taken off: $removed"
puts "eco: [llength $added_cells] hold cells added: $added_cells"

# ---------------------------------------------------------------------------
# Detailed route of the changed nets
# ---------------------------------------------------------------------------
set_routing_layers -signal ${min_route_layer}-${max_route_layer}
set_routing_layers -clock  ${min_route_layer}-${max_route_layer}
detailed_route \
  -bottom_routing_layer $min_route_layer \
  -top_routing_layer $max_route_layer \
  -output_drc $build_dir/5_3_eco_drc.rpt

save_stage 5_3_eco
