source flow/open.tcl
set ::clock_tree_built 1
open_design weak_routed
set block [ord::get_db_block]
set_dont_use $repair_dont_use
set_propagated_clock [all_clocks]
set_routing_layers -signal [join $signal_layers -]
foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
proc read_routed {name} {
  foreach corner {slow fast} { read_spef -corner $corner $::out/${name}_$corner.spef }
  read_sdc flow/bte_interface.sdc
  set_propagated_clock [all_clocks]
}
read_routed weak_routed
set_false_path -from [get_ports {scan_en test_mode}]

proc misses {report label} {
  foreach {corner check} {slow max fast max slow min fast min} {
    puts $report [format "%-4s %-3s worst %.3f ns, total negative %.3f ns %s" $corner $check \
      [sta::worst_slack -corner $corner -$check] [sta::total_negative_slack -corner $corner -$check] $label]
  }
  set counts [list [sta::endpoint_violation_count max] [sta::endpoint_violation_count min] \
    [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
  puts $report [format "setup endpoints missed %d, hold %d, slew misses %d, capacitance misses %d %s" {*}$counts $label]
  flush $report
  return [tcl::mathop::+ {*}$counts]
}
set report [open $out/weak_repair.txt w]

# REPAIR OF THE PATCH
# The event runs about 1.8 mm from the output port to the register block and misses slew, capacitance and setup
# until it is buffered. The repair runs on the extracted parasitics, with estimates on the nets that it makes, and
# with the fences lifted for the resizer's own legalizer, as the flow's ECO and routing stage do, but the start
# design's nets are dont_touch and any start cell that the resizer sizes gets
# its own cell back, so that only the patch changes. Its new and resized cells are legalized with every other cell
# locked, and their nets are routed again. Clock trims and the other edits of the flow's ECO are left out.
if {[misses $report "before repair"]} {
  set patch_nets [dict create]
  set file [open $out/weak_nets.txt]
  foreach name [split [string trim [read $file]] \n] { dict set patch_nets $name 1 }
  close $file
  set held {}
  foreach net [$block getNets] {
    if {![$net isSpecial] && ![dict exists $patch_nets [$net getName]] && ![$net isDoNotTouch]} {
      $net setDoNotTouch 1
      lappend held $net
    }
  }
  set before [dict create]
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [$inst getMaster] [$inst getLocation] [$inst getPlacementStatus]]
  }
  global_route -start_incremental
  estimate_parasitics -placement
  read_routed weak_routed
  without_fences {
    foreach command {
      {repair_design -slew_margin $route_repair_margin -cap_margin $route_repair_margin}
      {repair_timing -setup -repair_tns 100 -match_cell_footprint}
      {repair_timing -hold -hold_margin $eco_hold_margin -match_cell_footprint}
    } {
      if {[catch $command message]} { puts $report "[lindex $command 0] stopped: $message" }
    }
  }
  foreach net $held { $net setDoNotTouch 0 }

  set restored 0
  set changed {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name]} {
      lappend changed $inst
    } elseif {[$inst getMaster] ne [lindex [dict get $before $name] 0]} {
      $inst swapMaster [lindex [dict get $before $name] 0]
      incr restored
    }
  }
  puts $report "repair: cells added [llength $changed], start cells resized and restored $restored"
  assign_domains

  # Only the repair's cells move.
  foreach inst [$block getInsts] {
    if {[dict exists $before [$inst getName]]} { $inst setPlacementStatus LOCKED }
  }
  detailed_placement
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name]} { $inst setPlacementStatus [lindex [dict get $before $name] 2] }
  }
  check_placement -verbose
  connect_supplies
  set moved 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [$inst getLocation] ne [lindex [dict get $before $name] 1]} { incr moved }
  }
  if {$moved} { error "$moved cells moved in the repair's legalization" }

  foreach inst $changed {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    }
  }
  global_route -end_incremental
  detailed_route -output_drc $out/weak_repair_drc.rpt -verbose 1
  for {set pass 0} {$pass < 2 && [check_antennas]} {incr pass} {
    repair_antennas_in_domains
    detailed_route -output_drc $out/weak_repair_drc.rpt -verbose 1
  }
  check_antennas -report_file $out/weak_repair_antennas.txt
}

# The flow's ECO reads the patched layout as its routed start. The database is written ahead of extraction,
# which drops the router's patches.
write_db $out/route.odb
write_extracted_parasitics $out route
read_routed route
misses $report "after repair"
close $report
report_clock_quality route
puts [string trimright [read [set file [open $out/weak_repair.txt]]]]
close $file
