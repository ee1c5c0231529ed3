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

# TIMING ON ROUTED WIRES
# Global-route parasitics put the clock about 0.9 ns later than extraction does here, with a different skew, so the
# figures below are for reference and no clock trim or hold repair acts on them.
estimate_parasitics -global_routing
set report [open $out/route_global_timing.txt w]
foreach {corner check} {slow max fast max slow min fast min} {
  puts $report [format "%-4s %-3s worst %.3f ns, total negative %.3f ns" $corner $check \
    [sta::worst_slack -corner $corner -$check] [sta::total_negative_slack -corner $corner -$check]]
}
close $report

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
