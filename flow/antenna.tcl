source flow/open.tcl
set ::clock_tree_built 1
open_design eco
set block [ord::get_db_block]
set_routing_layers -signal [join $signal_layers -]
foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

# ANTENNA ECO FROM THE GDS
# The strict antenna deck (Makefile, check-antenna-gds) reads the GDS of the ECO's database, with the SRAMs' own
# layouts, and a gate is protected there only by a diffusion or diode that is joined to it on the layers up to the
# one being judged. Nets that it flags can pass the database's check, which takes its gate areas from the cells'
# abstracts and credits a driver's diffusion by a table. Each marker's centre lies on a gate; every input net of the
# standard cell that holds it gets a diode beside the cell, named gds_diode_N, and only those diodes move in
# legalization. The nets of new or moved cells lose their wires and are routed again. A marker inside an SRAM or
# outside every cell is reported and left, for the final check to judge.
set markers {}
set file [open $out/eco_antenna_markers.txt]
while {[gets $file line] >= 0} {
  if {[scan $line "%f %f" x y] != 2} { error "unread marker line '$line' in $out/eco_antenna_markers.txt" }
  lappend markers [list [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]]
}
close $file
set report [open $out/antenna_eco.txt w]
puts $report "markers of the strict deck on the ECO's GDS [llength $markers]"

set cells [dict create]
foreach marker $markers {
  lassign $marker x y
  set found ""
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {$x < [$box xMin] || $x > [$box xMax] || $y < [$box yMin] || $y > [$box yMax]} { continue }
    set found $inst
    break
  }
  if {$found eq "" || [[$found getMaster] isBlock]} {
    puts $report "UNREPAIRED marker at [ord::dbu_to_microns $x] [ord::dbu_to_microns $y] um: [expr {$found eq "" ? "in no cell" : "inside [$found getName]"}]"
    continue
  }
  dict set cells $found 1
}

set before [dict create]
foreach inst [$block getInsts] {
  dict set before $inst [list [[$inst getMaster] getName] [$inst getLocation] [$inst getPlacementStatus]]
}
global_route -start_incremental
set master [[ord::get_db] findMaster $antenna_diode]
set index 0
set added 0
foreach inst [dict keys $cells] {
  set box [$inst getBBox]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {![$iterm isInputSignal] || $net eq "NULL" || [$net isSpecial]} { continue }
    while {[$block findInst gds_diode_$index] ne "NULL"} { incr index }
    set diode [odb::dbInst_create $block $master gds_diode_$index]
    $diode setLocation [$box xMax] [$box yMin]
    $diode setPlacementStatus PLACED
    [$diode findITerm A] connect $net
    puts $report "diode gds_diode_$index on [$net getName] beside [$inst getName]/[[$iterm getMTerm] getName]"
    incr added
  }
}
puts $report "cells with a marker [dict size $cells], diodes added $added"
assign_domains
foreach inst [$block getInsts] {
  if {[dict exists $before $inst] && [lindex [dict get $before $inst] 2] eq "PLACED"} { $inst setPlacementStatus LOCKED }
}
detailed_placement
dict for {inst entry} $before {
  if {[$inst getPlacementStatus] eq "LOCKED"} { $inst setPlacementStatus [lindex $entry 2] }
}
legal_or_again
connect_supplies

set unwired 0
foreach inst [$block getInsts] {
  if {[dict exists $before $inst] && [dict get $before $inst] eq [list [[$inst getMaster] getName] [$inst getLocation] [$inst getPlacementStatus]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial] || [$net getWire] eq "NULL"} { continue }
    odb::dbWire_destroy [$net getWire]
    incr unwired
  }
}
puts $report "nets routed again $unwired"
global_route -end_incremental
if {$added > 0} {
  detailed_route -output_drc $out/antenna_drc.rpt -verbose 1
  for {set pass 0} {$pass < 2 && [check_antennas]} {incr pass} {
    repair_antennas_in_domains
    detailed_route -output_drc $out/antenna_drc.rpt -verbose 1
  }
}
puts $report "database antenna violations [check_antennas -report_file $out/antenna_antennas.txt]"
close $report
puts [string trimright [read [set file [open $out/antenna_eco.txt]]]]
close $file

# The database is written ahead of extraction, which drops the router's patches.
write_db $out/antenna.odb
