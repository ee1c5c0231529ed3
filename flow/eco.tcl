source flow/open.tcl
set ::clock_tree_built 1
open_design route
set block [ord::get_db_block]
set_dont_use $repair_dont_use
set_propagated_clock [all_clocks]
set_routing_layers -signal [join $signal_layers -]
foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

# TIMING ECO ON THE ROUTED DATABASE
# The routed slack is read from the extracted parasitics of the routing stage at each corner. Where setup or hold
# or a Liberty limit is missed, the resizer repairs it with the routed wires in place, only the new and resized
# cells are legalized (the others are locked), the nets of every cell that was added, resized or moved lose their
# wires, and the global and detailed routers route those nets again. The stage writes eco.odb in every case, so
# that finishing always starts from it.
foreach corner {slow fast} { read_spef -corner $corner $out/route_$corner.spef }

proc slack_lines {} {
  set lines {}
  foreach {corner check} {slow max fast max slow min fast min} {
    lappend lines [format "%-4s %-3s worst %.3f ns, total negative %.3f ns" $corner $check \
      [sta::worst_slack -corner $corner -$check] [sta::total_negative_slack -corner $corner -$check]]
  }
  return $lines
}

set report [open $out/eco_timing.txt w]
puts $report [join [lmap line [slack_lines] { string cat $line " before the ECO" }] \n]
set setup [sta::worst_slack -corner slow -max]
set hold [expr {min([sta::worst_slack -corner slow -min], [sta::worst_slack -corner fast -min])}]
proc electrical_line {} {
  return [format "slew misses %d, capacitance misses %d" [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
}
# The fanout count is left out: sta::max_fanout_violation_count stops this OpenROAD with a segmentation fault.
set electrical [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
puts $report "[electrical_line] before the ECO"

if {$setup < 0 || $hold < 0 || $electrical > 0} {
  set before [dict create]
  foreach inst [$block getInsts] {
    dict set before $inst [list [[$inst getMaster] getName] [$inst getLocation] [$inst getPlacementStatus]]
  }
  remove_fillers
  global_route -start_incremental

  # Routed wires load some drivers past their Liberty limits (long nets to the SRAMs), so slew, capacitance and
  # fanout are repaired first. Then hold with a small margin, and setup, which must not undo it.
  repair_design
  repair_timing -hold -hold_margin $eco_hold_margin -match_cell_footprint
  repair_timing -setup -repair_tns 100 -match_cell_footprint
  assign_domains

  # Only new and resized cells move in legalization.
  set changed {}
  foreach inst [$block getInsts] {
    if {![dict exists $before $inst] || [lindex [dict get $before $inst] 0] ne [[$inst getMaster] getName]} {
      lappend changed $inst
    } elseif {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
    }
  }
  detailed_placement
  dict for {inst entry} $before {
    if {[$inst getPlacementStatus] eq "LOCKED"} { $inst setPlacementStatus [lindex $entry 2] }
  }
  check_placement -verbose
  connect_supplies

  # Nets whose pins changed or moved are routed again.
  set unwired 0
  set touched 0
  foreach inst [$block getInsts] {
    if {[dict exists $before $inst] && [dict get $before $inst] eq [list [[$inst getMaster] getName] [$inst getLocation] [$inst getPlacementStatus]]} {
      continue
    }
    incr touched
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial] || [$net getWire] eq "NULL"} { continue }
      odb::dbWire_destroy [$net getWire]
      incr unwired
    }
  }
  puts $report "ECO cells added, resized or moved $touched, nets routed again $unwired"
  global_route -end_incremental
  detailed_route -output_drc $out/eco_drc.rpt -verbose 1
  check_antennas -report_file $out/eco_antennas.txt

  write_db $out/eco.odb
  write_extracted_parasitics $out eco
  foreach corner {slow fast} { read_spef -corner $corner $out/eco_$corner.spef }
  puts $report [join [lmap line [slack_lines] { string cat $line " after the ECO" }] \n]
  puts $report "[electrical_line] after the ECO"
} else {
  puts $report "ECO not needed: setup, hold, slew and capacitance are met at both corners"
  write_db $out/eco.odb
}
close $report
puts [string trimright [read [set file [open $out/eco_timing.txt]]]]
close $file
