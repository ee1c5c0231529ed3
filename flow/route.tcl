source flow/open.tcl
set ::clock_tree_built 1
open_design cts
set block [ord::get_db_block]
set_dont_use $repair_dont_use
set_propagated_clock [all_clocks]

# GLOBAL ROUTE
# Metal2 and Metal3 keep most of their tracks for pin access, which took detailed routing under half the time of
# one flat adjustment.
set_routing_layers -signal [join $signal_layers -]
foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
pin_access
file delete $out/route_congestion.rpt
global_route -allow_congestion -congestion_iterations 50 -congestion_report_file $out/route_congestion.rpt -verbose

# CONGESTION HOTSPOTS
# Overflow is summed from the router's own report in tiles of 150 x 100 um, with the units whose cells stand there.
set tile_x 150.0
set tile_y 100.0
set overflow 0
set tiles [dict create]
# The router writes its report only where it leaves congestion.
if {[file exists $out/route_congestion.rpt]} {
  set file [open $out/route_congestion.rpt]
  while {[gets $file line] >= 0} {
    if {[regexp {overflow:([0-9]+)} $line -> amount]} { continue }
    if {[regexp {bbox = \(([0-9.]+), ([0-9.]+)\)} $line -> x y]} {
      dict incr tiles [list [expr {int($x / $tile_x)}] [expr {int($y / $tile_y)}]] $amount
      incr overflow $amount
    }
  }
  close $file
}
set units [dict create]
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  set tile [list [expr {int([ord::dbu_to_microns [$box xMin]] / $tile_x)}] [expr {int([ord::dbu_to_microns [$box yMin]] / $tile_y)}]]
  if {![dict exists $tiles $tile]} { continue }
  set unit [join [lrange [split [regsub -all {\\?\[[0-9]+\\?\]} [$inst getName] {}] .] 0 1] .]
  dict incr units $tile,[expr {[string match u_* $unit] ? $unit : "top"}]
}
set report [open $out/route_hotspots.txt w]
puts $report "overflow $overflow"
foreach {tile amount} [lrange [lsort -stride 2 -index 1 -integer -decreasing $tiles] 0 23] {
  lassign $tile column row
  set present [lmap {key count} [dict filter $units key $column\ $row,*] { list [lindex [split $key ,] 1] $count }]
  puts $report [format "x %4.0f-%4.0f um  y %4.0f-%4.0f um  overflow %5d  cells %s" [expr {$column * $tile_x}] \
    [expr {($column + 1) * $tile_x}] [expr {$row * $tile_y}] [expr {($row + 1) * $tile_y}] $amount \
    [lrange [lsort -integer -decreasing -index 1 $present] 0 3]]
}
close $report
puts [string trimright [read [set file [open $out/route_hotspots.txt]]]]
close $file
if {$overflow > 0} {
  write_db $out/route_overflow.odb
  error "global route leaves an overflow of $overflow, see $out/route_hotspots.txt"
}

# REPAIR ON GLOBAL ROUTES
# The global routes' parasitics, with the layer figures fitted to extraction, read the worst setup slack of run r16
# within 0.1 ns of its routed figure and long nets within 5% of their extracted capacitance, where the placement
# estimate read them 25% low. Slew, capacitance, setup and hold are repaired on them here, so that the detailed
# router starts from a design that meets its limits; only new and resized cells move in legalization. Short nets
# read up to 1.4 times their extracted capacitance here, so setup is judged pessimistically, and hold takes the
# ECO's margin, since it read about 0.05 ns better than extraction.
proc global_timing {file label} {
  set report [open $file a]
  foreach {corner check} {slow max fast max slow min fast min} {
    puts $report [format "%-4s %-3s worst %.3f ns, total negative %.3f ns %s" $corner $check \
      [sta::worst_slack -corner $corner -$check] [sta::total_negative_slack -corner $corner -$check] $label]
  }
  puts $report [format "slew misses %d, capacitance misses %d %s" [sta::max_slew_violation_count] [sta::max_capacitance_violation_count] $label]
  close $report
}
file delete $out/route_global_timing.txt
estimate_parasitics -global_routing
global_timing $out/route_global_timing.txt "before repair"

# New and resized cells are legalized with the others locked, and the nets that they touch are routed again, with
# the wide search of the earlier stages for cells that join a domain far from where the resizer put them. Cells that
# the flow adds itself come after the router's incremental mode has started, which the caller then says.
proc legalize_repairs {before {started 0}} {
  set block [ord::get_db_block]
  assign_domains
  set locked {}
  foreach inst [$block getInsts] {
    if {[dict exists $before $inst] && [dict get $before $inst] eq [[$inst getMaster] getName] &&
        [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  if {!$started} { global_route -start_incremental }
  detailed_placement -max_displacement {1000 500}
  foreach inst $locked { $inst setPlacementStatus PLACED }
  legal_or_again
  connect_supplies
  global_route -end_incremental
  estimate_parasitics -global_routing
}

proc cell_masters {} {
  set masters [dict create]
  foreach inst [[ord::get_db_block] getInsts] { dict set masters $inst [[$inst getMaster] getName] }
  return $masters
}

# On global-route parasitics the resizer legalizes its new cells itself, before they have a group, and the domain
# fences cover the whole core, so it runs with the fences lifted (in run r17 its legalizer found no site for 294
# hold and rebuffer cells, DPL-0036); assign_domains and the wide legalization then bring each cell into its domain.
set before [cell_masters]
without_fences { repair_design -match_cell_footprint -slew_margin $route_repair_margin -cap_margin $route_repair_margin }
legalize_repairs $before
global_timing $out/route_global_timing.txt "after electrical repair"
set before [cell_masters]
without_fences {
  repair_timing -setup -match_cell_footprint -repair_tns 100
  repair_timing -hold -match_cell_footprint -hold_margin $eco_hold_margin
}
legalize_repairs $before
global_timing $out/route_global_timing.txt "after timing repair"

# DIODES AT THE SRAMS
# After the repairs, so that they stand beside the gates that the SRAMs drive in the end (add_macro_diodes,
# flow/open.tcl).
global_route -start_incremental
set before [cell_masters]
puts "SRAM DIODES added [add_macro_diodes]"
legalize_repairs $before 1
puts "SRAM DIODES missing after legalization [llength [macro_diode_needs]]"
global_timing $out/route_global_timing.txt "after the SRAM diodes"
puts [string trimright [read [set file [open $out/route_global_timing.txt]]]]
close $file

# ANTENNA REPAIR
# Diodes are placed and legalized in their domains by repair_antennas_in_domains (flow/open.tcl).
repair_antennas_in_domains

# DETAILED ROUTE
set route_options [list -output_drc $out/route_drc.rpt -output_maze $out/route_maze.log -drc_report_iter_step 5 -verbose 1]
detailed_route {*}$route_options

# A long net rerouted by the detailed router can break an antenna rule again: diodes go on it and the changed
# nets are routed once more.
for {set round 0} {$round < 2 && [check_antennas]} {incr round} {
  repair_antennas_in_domains
  detailed_route {*}$route_options
}
check_antennas -report_file $out/route_antennas.txt

# The database is written ahead of extraction, which drops the router's patches.
write_db $out/route.odb

# REPORTS
write_extracted_parasitics $out route
foreach corner {slow fast} { read_spef -corner $corner $out/route_$corner.spef }
report_clock_quality route
