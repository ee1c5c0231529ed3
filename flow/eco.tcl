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
# or a Liberty limit is missed, or port registers receive their clock too early, a round of repair runs with the
# routed wires in place: leaf buffers for early port registers, then the resizer. Only the new and resized cells
# are legalized (the others are locked), the nets of every cell that was added, resized or moved lose their wires,
# and the global and detailed routers route those nets again. The round ends with antenna repair, extraction, and
# the figures on the new parasitics. Up to eco_rounds rounds run, and eco.odb keeps the one with the fewest misses,
# or the stage's input where no round did better, so that finishing always starts from it.
# The port budgets count from the clock arrival at the register nearest the mean, which the interface constraints
# find when they are read. Sign-off reads them after the extracted parasitics, so they are read again here after
# each extraction: chosen on the database before the ECO, the reference put run r20's scan_in[7] hold path at
# +0.071 ns in the ECO, and sign-off read it at -0.018 ns.
proc read_routed {name} {
  foreach corner {slow fast} { read_spef -corner $corner $::out/${name}_$corner.spef }
  read_sdc flow/bte_interface.sdc
  set_propagated_clock [all_clocks]
}
read_routed route
set extracted route

# Nets that a round makes or cuts have no extracted parasitics, and the resizer would size their drivers for pin
# loads alone (run r16's second round put sg13g2_buf_1 on a net along eight SRAMs). Ahead of the resizer, every net
# is estimated and the extracted parasitics then override the estimate wherever they exist, so that changed nets
# keep an estimate. The clock edits before it run on the extracted parasitics alone: insert_buffer stops with
# EST-0104 on this mixed state (run r17).
proc estimate_changed_nets {name} {
  estimate_parasitics -placement
  read_routed $name
}
# scan_en and test_mode are free in the flow's constraints but held by case analysis in every sign-off mode: paths
# from them are not repaired here.
set_false_path -from [get_ports {scan_en test_mode}]

proc port_clock_early {} {
  sta::worst_slack_cmd max
  lassign [::clock_arrival::measure clk_core] name pins means
  set mean [expr {[dict get $means slow] * 1e9}]
  set early 0.0
  foreach register [port_registers {in_* out_* est_* scan_in* scan_out*}] {
    set times [clock_arrivals $register/CLK]
    if {[dict exists $times slow]} { set early [expr {max($early, $mean - [dict get $times slow])}] }
  }
  return $early
}

proc slack_lines {} {
  set lines {}
  foreach {corner check} {slow max fast max slow min fast min} {
    lappend lines [format "%-4s %-3s worst %.3f ns, total negative %.3f ns" $corner $check \
      [sta::worst_slack -corner $corner -$check] [sta::total_negative_slack -corner $corner -$check]]
  }
  return $lines
}

proc electrical_line {} {
  return [format "slew misses %d, capacitance misses %d" [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
}

# Misses of one state, by class: setup and hold endpoints at either corner, slew and capacitance limits, SRAM clocks
# against their read registers, and port registers of clk_core earlier than the trim window before the mean.
proc eco_misses {} {
  set misses [dict create]
  dict set misses setup [expr {[sta::endpoint_violation_count max]}]
  dict set misses hold [expr {[sta::endpoint_violation_count min]}]
  dict set misses slew [sta::max_slew_violation_count]
  dict set misses capacitance [sta::max_capacitance_violation_count]
  dict set misses sram_clock [sram_skew_misses]
  sta::worst_slack_cmd max
  lassign [::clock_arrival::measure clk_core] name pins means
  set mean [expr {[dict get $means slow] * 1e9}]
  set early 0
  foreach register [port_registers {in_* out_* est_* scan_in* scan_out*}] {
    set times [clock_arrivals $register/CLK]
    if {[dict exists $times slow] && [dict get $times slow] < $mean - $::port_trim_window} { incr early }
  }
  dict set misses port_clock $early
  return $misses
}

# Writes the figures of one state to the report, and returns its misses.
proc eco_status {report label} {
  puts $report [join [lmap line [slack_lines] { string cat $line " $label" }] \n]
  puts $report "[electrical_line] $label"
  puts $report [format "port registers of clk_core up to %.3f ns before the mean clock arrival, slow corner, %s" [port_clock_early] $label]
  set misses [eco_misses]
  puts $report "misses [dict values [dict map {class count} $misses { list $class $count }]] $label"
  flush $report
  return $misses
}

# A round's total negative setup and hold slack over both corners, in ns, which breaks ties between rounds with as
# many misses.
proc eco_score {} {
  set total 0.0
  foreach {corner check} {slow max slow min fast min} {
    set total [expr {$total + [sta::total_negative_slack -corner $corner -$check]}]
  }
  return $total
}

proc total {misses} { return [tcl::mathop::+ {*}[dict values $misses]] }

set report [open $out/eco_timing.txt w]
set misses [eco_status $report "before the ECO"]
set best [list [total $misses] [eco_score]]
set best_round 0
write_db $out/eco.odb
set rounds 0
while {[total $misses] > 0 && $rounds < $eco_rounds} {
  incr rounds
  set before [dict create]
  foreach inst [$block getInsts] {
    dict set before $inst [list [[$inst getMaster] getName] [$inst getLocation] [$inst getPlacementStatus]]
  }
  global_route -start_incremental

  # Clock buffers over the fanout limit are split, and port registers whose clock comes early get leaf buffers,
  # before the repairs below time against the clock.
  puts $report "round $rounds: registers moved off trunk nets [hang_trunk_registers $cts_cluster_size $cts_buffer_distance]"
  puts $report "round $rounds: long clock leaves cut [bound_clock_leaves $clock_leaf_span]"
  puts $report "round $rounds: clock buffers split [split_clock_fanout $cts_cluster_size]"
  puts $report "round $rounds: port clock trim buffers [trim_port_clocks eco$rounds $port_trim_window]"
  puts $report "round $rounds: SRAM clock trim buffers [trim_sram_clocks eco$rounds {}]"
  estimate_changed_nets $extracted

  # Routed wires load some drivers past their Liberty limits (long nets to the SRAMs), so slew, capacitance and
  # fanout are repaired first, and drivers that the resizer leaves over a limit get a buffer. Then hold with a
  # small margin, and setup, which must not undo it.
  repair_design -slew_margin $route_repair_margin -cap_margin $route_repair_margin
  puts $report "round $rounds: weak drivers buffered [buffer_weak_drivers $weak_driver_buffer $out/eco_violators_round$rounds.txt]"
  repair_timing -hold -hold_margin $eco_hold_margin -match_cell_footprint
  repair_timing -setup -repair_tns 100 -match_cell_footprint
  puts $report "round $rounds: SRAM diodes added [add_macro_diodes]"
  assign_domains

  # Only new and resized cells move in legalization.
  foreach inst [$block getInsts] {
    if {[dict exists $before $inst] && [lindex [dict get $before $inst] 0] eq [[$inst getMaster] getName] &&
        [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
    }
  }
  detailed_placement
  dict for {inst entry} $before {
    if {[$inst getPlacementStatus] eq "LOCKED"} { $inst setPlacementStatus [lindex $entry 2] }
  }
  legal_or_again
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
  puts $report "round $rounds: cells added, resized or moved $touched, nets routed again $unwired"
  global_route -end_incremental
  detailed_route -output_drc $out/eco_drc.rpt -verbose 1
  for {set pass 0} {$pass < 2 && [check_antennas]} {incr pass} {
    repair_antennas_in_domains
    detailed_route -output_drc $out/eco_drc.rpt -verbose 1
  }
  check_antennas -report_file $out/eco_antennas.txt

  write_db $out/eco_round$rounds.odb
  write_extracted_parasitics $out eco_round$rounds
  read_routed eco_round$rounds
  set extracted eco_round$rounds
  set misses [eco_status $report "after round $rounds"]

  # Every round is judged on all classes of misses, and eco.odb keeps the round with the fewest (a round that repairs
  # slack can break slew limits on the nets that it makes, as run r16's second round did); the next round starts
  # from the last one.
  set score [list [total $misses] [eco_score]]
  puts $report [format "round %d: misses %d, negative slack in all %.3f ns; best so far round %d with %d and %.3f ns" \
    $rounds {*}$score $best_round {*}$best]
  if {[lindex $score 0] < [lindex $best 0] || ([lindex $score 0] == [lindex $best 0] && [lindex $score 1] > [lindex $best 1])} {
    file copy -force $out/eco_round$rounds.odb $out/eco.odb
    set best $score
    set best_round $rounds
  }
}
puts $report "eco.odb keeps round $best_round"
if {$rounds == 0} {
  puts $report "ECO not needed: setup, hold, slew, capacitance, SRAM and port clock arrivals are met"
}
close $report
puts [string trimright [read [set file [open $out/eco_timing.txt]]]]
close $file
