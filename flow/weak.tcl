source flow/open.tcl
set ::clock_tree_built 1
read_db $::env(WEAK_START)
source flow/rc.tcl
read_sdc flow/bte_flow.sdc
read_sdc flow/bte_interface.sdc
set block [ord::get_db_block]
set_dont_use $repair_dont_use
set_propagated_clock [all_clocks]
set_routing_layers -signal [join $signal_layers -]
foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
source $out/patch.tcl
set report [open $out/weak_changes.txt w]

proc um {dbu} { return [ord::dbu_to_microns $dbu] }
proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}
# The database escapes the brackets of bit names.
proc db_name {name} { return [string map {[ \\[ ] \\]} $name] }
proc find_inst {name} {
  set inst [[ord::get_db_block] findInst [db_name $name]]
  if {$inst eq "NULL"} { error "no instance $name in the start database" }
  return $inst
}

# FILL
# Fill comes out so that the patch finds free sites; finishing places it again.
set fill 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $fill_cells} {
    odb::dbInst_destroy $inst
    incr fill
  }
}
puts $report "fill cells removed $fill"
flush $report

set start [dict create]
foreach inst [$block getInsts] {
  dict set start [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getPlacementStatus]]
}
global_route -start_incremental

# NETS OF THE PATCH
# A reference is {new NAME} for a net the patch makes, {base NAME} for a net of the start database, or
# {const 0|1} for a tie cell of the patch's own.
set touched_nets [dict create]
proc patch_net {reference} {
  set block [ord::get_db_block]
  lassign $reference kind name
  switch $kind {
    new {
      set net [$block findNet [db_name $name]]
      if {$net eq "NULL"} { set net [odb::dbNet_create $block [db_name $name]] }
    }
    base {
      set net [$block findNet [db_name $name]]
      if {$net eq "NULL"} { error "no net $name in the start database" }
    }
    default { error "unexpected net reference $reference" }
  }
  dict set ::touched_nets [$net getName] 1
  return $net
}
proc connect_pin {inst pin reference} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} { error "[$inst getName] has no pin $pin" }
  $iterm connect [patch_net $reference]
}

# NEW REGISTERS
# Scan flops of the flow's scan map, named as in the patched synthesis, with the reset and scan enable of a
# register of the start database that has the same clock and reset there. Clock and scan input follow placement.
set new_cells {}
set new_flops {}
set templates [dict create]
foreach entry $patch_flops {
  lassign $entry name master template data output
  if {![dict exists $scan_map $master]} { error "$name: $master is not in the scan map" }
  set template_inst [find_inst $template]
  set flop [odb::dbInst_create $block [[ord::get_db] findMaster [dict get $scan_map $master]] [db_name $name]]
  [$template_inst getGroup] addInst $flop
  connect_pin $flop D $data
  connect_pin $flop Q $output
  foreach pin {RESET_B SCE} {
    set net [[$template_inst findITerm $pin] getNet]
    [$flop findITerm $pin] connect $net
    dict set touched_nets [$net getName] 1
  }
  $flop setLocation {*}[$template_inst getLocation]
  $flop setPlacementStatus PLACED
  lappend new_cells $flop
  lappend new_flops $flop
  dict set templates $flop $template_inst
}
set group [[lindex [dict values $templates] 0] getGroup]

# LOGIC OF THE PATCH
foreach entry $patch_cells {
  lassign $entry name master connections
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] [db_name $name]]
  if {$inst eq "NULL"} { error "cannot create $name ($master)" }
  $group addInst $inst
  foreach {pin reference} $connections { connect_pin $inst $pin $reference }
  lappend new_cells $inst
}

# READ TERM
# The patched synthesis merges the new counter into a read multiplexer over every register (446 cells for the 16
# bits). The start design's multiplexer reads 0 at the new address, so each read bit instead takes one AND-OR term
# of the address decode and the counter's next value; equivalence with the patched synthesis proves the result.
set decode_low [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_nor3_1] u_aon.u_regs.weak_decode_low]
set decode [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_and4_1] u_aon.u_regs.weak_decode]
set select_low [odb::dbNet_create $block u_aon.u_regs.weak_read_low]
set select [odb::dbNet_create $block u_aon.u_regs.weak_read_select]
dict set touched_nets [$select_low getName] 1
dict set touched_nets [$select getName] 1
foreach {pin bit} {A 5 B 3 C 0} { connect_pin $decode_low $pin [list base "u_aon.access_addr\[$bit\]"] }
[$decode_low findITerm Y] connect $select_low
[$decode findITerm A] connect $select_low
foreach {pin bit} {B 4 C 2 D 1} { connect_pin $decode $pin [list base "u_aon.access_addr\[$bit\]"] }
[$decode findITerm X] connect $select
lappend new_cells $decode_low $decode
set counter_next [dict create]
foreach entry $patch_flops {
  lassign $entry name master template data output
  if {[regexp {weak_count\[(\d+)\]} $name -> bit]} { dict set counter_next $bit $data }
}
if {[dict size $counter_next] != [llength $patch_added_nets]} { error "[dict size $counter_next] counter bits for [llength $patch_added_nets] read bits" }
foreach name $patch_added_nets {
  if {![regexp {read_data\[(\d+)\]} $name -> bit]} { error "unexpected read net $name" }
  set read [patch_net [list base $name]]
  set old_driver ""
  foreach iterm [$read getITerms] {
    if {[$iterm isOutputSignal]} { set old_driver $iterm }
  }
  if {$old_driver eq ""} { error "$name has no driver" }
  set old [odb::dbNet_create $block [db_name "u_aon.u_regs.weak_read_old\[$bit\]"]]
  dict set touched_nets [$old getName] 1
  $old_driver disconnect
  $old_driver connect $old
  set term [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_a21o_1] [db_name "u_aon.u_regs.weak_read_term\[$bit\]"]]
  $group addInst $term
  [$term findITerm A1] connect $select
  connect_pin $term A2 [dict get $counter_next $bit]
  [$term findITerm B1] connect $old
  [$term findITerm X] connect $read
  $term setLocation {*}[[$old_driver getInst] getLocation]
  $term setPlacementStatus PLACED
  lappend new_cells $term
}
$group addInst $decode_low
$group addInst $decode
puts $report "cells added [llength $new_cells]: registers [llength $new_flops], logic of the patched synthesis [llength $patch_cells], read terms and decode [expr {[llength $patch_added_nets] + 2}]"

# PLACEMENT
# Each new cell starts at the mean place of its unit's cells (u_aon.u_regs, u_aon.u_out), then moves twice to the
# mean place of the cells of its unit on its nets, and is legalized with every start cell locked. The unit keeps
# the counter beside the register block and the event beside the output port.
proc unit_of {name} { return [string range $name 0 [expr {[string last . $name] - 1}]] }
set units [dict create]
foreach inst [$block getInsts] {
  if {![dict exists $start [$inst getName]]} { continue }
  lassign [centre $inst] x y
  dict lappend units [unit_of [$inst getName]] [list $x $y]
}
foreach inst $new_cells {
  set unit [unit_of [$inst getName]]
  if {![dict exists $units $unit]} { error "[$inst getName]: no start cells in unit $unit" }
  set places [dict get $units $unit]
  set x [expr {round([tcl::mathop::+ {*}[lmap place $places { lindex $place 0 }]] / double([llength $places]))}]
  set y [expr {round([tcl::mathop::+ {*}[lmap place $places { lindex $place 1 }]] / double([llength $places]))}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}
for {set pass 0} {$pass < 2} {incr pass} {
  foreach inst $new_cells {
    set unit [unit_of [$inst getName]]
    set xs {}
    set ys {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial] || [llength [$net getITerms]] > 40} { continue }
      foreach other [$net getITerms] {
        if {[$other getInst] eq $inst || [unit_of [[$other getInst] getName]] ne $unit} { continue }
        lassign [centre [$other getInst]] x y
        lappend xs $x
        lappend ys $y
      }
    }
    if {![llength $xs]} { continue }
    set x [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}]
    set y [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
    $inst setLocation $x $y
  }
}

# LEGALIZATION
# Only the cells given move; every other cell is locked, and a start cell that moves stops the stage.
proc legalize {cells} {
  set block [ord::get_db_block]
  set free [dict create]
  foreach inst $cells { dict set free [$inst getName] 1 }
  set statuses [dict create]
  foreach inst [$block getInsts] {
    if {[dict exists $free [$inst getName]]} { continue }
    dict set statuses $inst [$inst getPlacementStatus]
    $inst setPlacementStatus LOCKED
  }
  detailed_placement
  dict for {inst status} $statuses { $inst setPlacementStatus $status }
  check_placement -verbose
  set moved 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $::start $name] && [lrange [dict get $::start $name] 0 1] ne [list [[$inst getMaster] getName] [$inst getLocation]]} {
      incr moved
    }
  }
  if {$moved} { error "$moved start cells moved in legalization" }
}
legalize $new_cells

# CLOCK
# Each new register, in its legal place, takes the nearest leaf of its template's tree that has room under the
# fanout limit and stays within four fifths of the leaf span that the flow's ECO would cut. A leaf is a clock net
# driven by a buffer whose loads are all register clock pins.
proc clock_root {net} {
  while {1} {
    set driver [driver_of $net]
    if {$driver eq "" || ![is_buffer $driver]} { return $net }
    set net [[pin_of $driver 0] getNet]
  }
}
proc span_with {net inst} {
  set boxes [concat [lmap pin [$net getITerms] { $pin getBBox }] [list [[$inst findITerm CLK] getBBox]]]
  set xs [concat {*}[lmap box $boxes { list [$box xMin] [$box xMax] }]]
  set ys [concat {*}[lmap box $boxes { list [$box yMin] [$box yMax] }]]
  return [um [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]]
}
proc leaf_loads {net} {
  return [lmap it [$net getITerms] { expr {[$it isInputSignal] && [[[$it getInst] getMaster] getName] ne $::antenna_diode ? $it : [continue]} }]
}
# Where no leaf within the span has room, a new leaf buffer beside the register hangs from the parent of the
# nearest leaf that has room for one more load.
proc new_leaf {flop root} {
  set block [ord::get_db_block]
  set best ""
  foreach {name entry} $::leaves {
    lassign $entry net driver leaf_root
    if {$leaf_root ne $root} { continue }
    set parent [[pin_of $driver 0] getNet]
    if {[llength [leaf_loads $parent]] >= $::cts_cluster_size} { continue }
    set span [distance [centre $driver] [centre $flop]]
    if {$best eq "" || $span < [lindex $best 1]} { set best [list $parent $span] }
  }
  if {$best eq ""} { error "no parent of a leaf of [$root getName] has room for a new leaf" }
  set parent [lindex $best 0]
  set master [[ord::get_db] findMaster $::cts_leaf_buffer]
  set buffer [odb::dbInst_create $block $master weak_clock_leaf_[llength [$block getInsts]]]
  set output [odb::dbNet_create $block [$buffer getName]_net]
  $output setSigType CLOCK
  [pin_of $buffer 0] connect $parent
  [pin_of $buffer 1] connect $output
  $buffer setLocation {*}[$flop getLocation]
  $buffer setPlacementStatus PLACED
  [$flop getGroup] addInst $buffer
  dict set ::touched_nets [$parent getName] 1
  dict set ::touched_nets [$output getName] 1
  return $output
}
set leaves [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} { continue }
  set driver [driver_of $net]
  if {$driver eq "" || ![is_buffer $driver]} { continue }
  set loads [leaf_loads $net]
  if {![llength $loads]} { continue }
  set registers 1
  foreach it $loads {
    if {[[$it getMTerm] getName] ne "CLK"} { set registers 0 }
  }
  if {$registers} { dict set leaves [$net getName] [list $net $driver [clock_root $net]] }
}
set leaf_limit [expr {0.8 * $clock_leaf_span}]
set new_leaves {}
foreach flop $new_flops {
  set template_net [[[dict get $templates $flop] findITerm CLK] getNet]
  set root [clock_root $template_net]
  set best ""
  foreach {name entry} $leaves {
    lassign $entry net driver leaf_root
    if {$leaf_root ne $root || [llength [leaf_loads $net]] >= $cts_cluster_size} { continue }
    if {[span_with $net $flop] > $leaf_limit} { continue }
    set span [distance [centre $driver] [centre $flop]]
    if {$best eq "" || $span < [lindex $best 1]} { set best [list $net $span] }
  }
  if {$best eq ""} {
    set net [new_leaf $flop $root]
    set span [distance [centre [driver_of $net]] [centre $flop]]
    lappend new_cells [driver_of $net]
    lappend new_leaves [driver_of $net]
    dict set leaves [$net getName] [list $net [driver_of $net] $root]
    puts $report "clock leaf buffer [[driver_of $net] getName] added for [$flop getName]"
  } else {
    lassign $best net span
  }
  [$flop findITerm CLK] connect $net
  dict set touched_nets [$net getName] 1
  puts $report [format "clock sink %s on %s, %.1f um from its buffer, now %d loads over %.1f um" [$flop getName] \
    [$net getName] [um $span] [llength [leaf_loads $net]] [net_span $net]]
}


# A new leaf buffer stands at the mean place of its registers.
foreach buffer $new_leaves {
  set loads [leaf_loads [[pin_of $buffer 1] getNet]]
  set x [expr {round([tcl::mathop::+ {*}[lmap pin $loads { lindex [centre [$pin getInst]] 0 }]] / double([llength $loads]))}]
  set y [expr {round([tcl::mathop::+ {*}[lmap pin $loads { lindex [centre [$pin getInst]] 1 }]] / double([llength $loads]))}]
  $buffer setLocation $x $y
}
if {[llength $new_leaves]} { legalize $new_leaves }
foreach buffer $new_leaves {
  set net [[pin_of $buffer 1] getNet]
  puts $report [format "clock leaf %s: %d loads over %.1f um" [$net getName] [llength [leaf_loads $net]] [net_span $net]]
}
connect_supplies
foreach unit [lsort -unique [lmap inst $new_cells { unit_of [$inst getName] }]] {
  set cells [lmap inst $new_cells { expr {[unit_of [$inst getName]] eq $unit ? $inst : [continue]} }]
  set xs [lmap inst $cells { um [lindex [centre $inst] 0] }]
  set ys [lmap inst $cells { um [lindex [centre $inst] 1] }]
  puts $report [format "%s: %d new cells placed in x %.1f to %.1f um, y %.1f to %.1f um" $unit [llength $cells] \
    [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::max {*}$xs] [tcl::mathfunc::min {*}$ys] [tcl::mathfunc::max {*}$ys]]
}
puts $report "start cells moved 0"
flush $report

# SCAN
# The new registers go into the always-on chain at the link nearest them whose two flops share their clock tree,
# in nearest-neighbour order.
set root [clock_root [[[lindex $new_flops 0] findITerm CLK] getNet]]
set middle [list [expr {round([tcl::mathop::+ {*}[lmap inst $new_flops { lindex [centre $inst] 0 }]] / double([llength $new_flops]))}] \
  [expr {round([tcl::mathop::+ {*}[lmap inst $new_flops { lindex [centre $inst] 1 }]] / double([llength $new_flops]))}]]
set link ""
foreach inst [$block getInsts] {
  if {![dict exists $start [$inst getName]] || [$inst getGroup] ne $group} { continue }
  set output [$inst findITerm Q]
  set clock [$inst findITerm CLK]
  if {$output eq "NULL" || $clock eq "NULL" || [$output getNet] eq "NULL" || [$inst findITerm SCD] eq "NULL"} { continue }
  if {[clock_root [$clock getNet]] ne $root} { continue }
  set next [lmap it [[$output getNet] getITerms] { expr {[[$it getMTerm] getName] eq "SCD" ? $it : [continue]} }]
  if {[llength $next] != 1} { continue }
  set next_clock [[[lindex $next 0] getInst] findITerm CLK]
  if {[clock_root [$next_clock getNet]] ne $root} { continue }
  set span [distance [centre $inst] $middle]
  if {$link eq "" || $span < [lindex $link 2]} { set link [list $inst [lindex $next 0] $span] }
}
if {$link eq ""} { error "no scan link of the new registers' clock tree" }
lassign $link previous next_pin
set net [[$previous findITerm Q] getNet]
dict set touched_nets [$net getName] 1
set here [centre $previous]
set remaining $new_flops
set order {}
while {[llength $remaining]} {
  set nearest [lindex $remaining 0]
  foreach flop $remaining {
    if {[distance [centre $flop] $here] < [distance [centre $nearest] $here]} { set nearest $flop }
  }
  lappend order $nearest
  set remaining [lsearch -all -inline -not -exact $remaining $nearest]
  set here [centre $nearest]
}
foreach flop $order {
  [$flop findITerm SCD] connect $net
  set net [[$flop findITerm Q] getNet]
}
$next_pin disconnect
$next_pin connect $net
puts $report "scan: [llength $order] registers between [$previous getName] and [[$next_pin getInst] getName]"

# ROUTING
# The nets of the patch and every net that gained or lost a pin lose their wires and are routed again.
set unwired 0
foreach name [dict keys $touched_nets] {
  set net [$block findNet $name]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr unwired
  }
}
foreach inst $new_cells {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr unwired
    }
  }
}
puts $report "nets routed again [dict size $touched_nets] (wires removed $unwired)"
global_route -end_incremental

# DETAILED ROUTING
detailed_route -output_drc $out/weak_drc.rpt -verbose 1
for {set pass 0} {$pass < 2 && [check_antennas]} {incr pass} {
  repair_antennas_in_domains
  detailed_route -output_drc $out/weak_drc.rpt -verbose 1
}
check_antennas -report_file $out/weak_antennas.txt

# The patch's nets, for the repair that follows in a session of its own.
set file [open $out/weak_nets.txt w]
foreach inst $new_cells {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} { dict set touched_nets [$net getName] 1 }
  }
}
puts $file [join [dict keys $touched_nets] \n]
close $file
close $report

# The database is written ahead of extraction, which drops the router's patches.
write_db $out/weak_routed.odb
write_extracted_parasitics $out weak_routed
puts [string trimright [read [set file [open $out/weak_changes.txt]]]]
close $file
