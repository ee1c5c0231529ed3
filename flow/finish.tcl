source flow/open.tcl
set ::clock_tree_built 1
open_design antenna
set block [ord::get_db_block]

# FILL
# Plain fill cells only: the kit's decap cells break the Metal1 spacing rule beside routed wires.
filler_placement $fill_cells

# Fill that reaches from one power region into the other, or into the gap between them, is taken out again. Fill
# that spans two boxes of one region (the switched column above the west block meets the main switched box) is
# legal for the wells but not for the placement check, which wants each cell inside one box: it is split into
# one-site fill cells. Corners are taken one database unit inside the cell.
proc boxes_of_point {x y} {
  set found {}
  foreach region [[ord::get_db_block] getRegions] {
    foreach boundary [$region getBoundaries] {
      if {$x >= [$boundary xMin] && $x <= [$boundary xMax] && $y >= [$boundary yMin] && $y <= [$boundary yMax]} {
        lappend found [list [$region getName] [$boundary xMin] [$boundary yMin]]
      }
    }
  }
  return $found
}
set removed 0
set split 0
set single [[ord::get_db] findMaster [lindex $fill_cells end]]
set site_dbu [$single getWidth]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $fill_cells} { continue }
  set box [$inst getBBox]
  set x0 [expr {[$box xMin] + 1}]
  set y0 [expr {[$box yMin] + 1}]
  set x1 [expr {[$box xMax] - 1}]
  set y1 [expr {[$box yMax] - 1}]
  set corners [lsort -unique [concat [boxes_of_point $x0 $y0] [boxes_of_point $x1 $y0] [boxes_of_point $x0 $y1] [boxes_of_point $x1 $y1]]]
  set regions [lsort -unique [lmap corner $corners { lindex $corner 0 }]]
  if {[llength $corners] == 1} { continue }
  set name [$inst getName]
  set orient [$inst getOrient]
  set xmin [$box xMin]
  set xmax [$box xMax]
  set ymin [$box yMin]
  odb::dbInst_destroy $inst
  if {[llength $regions] != 1} {
    incr removed
    continue
  }
  for {set x $xmin} {$x < $xmax} {incr x $site_dbu} {
    set piece [odb::dbInst_create $block $single ${name}_[expr {($x - $xmin) / $site_dbu}]]
    $piece setOrient $orient
    $piece setLocation $x $ymin
    $piece setPlacementStatus PLACED
  }
  incr split
}
puts "FILL SPLIT AT REGION BOXES $split"
puts "FILL ACROSS DOMAIN BOUNDARIES REMOVED $removed"
assign_domains
connect_supplies

# CHECKS
set report [open $out/final_checks.txt w]
check_placement -verbose -report_file_name $out/final_placement.txt
puts $report "placement clean"
puts $report "antenna violations [check_antennas -report_file $out/final_antennas.txt]"
puts $report "SRAM pins and driven gates without a diode in reach [llength [macro_diode_needs]]"
drt::check_drc -output_file $out/final_drc.rpt
set markers 0
set file [open $out/final_drc.rpt]
while {[gets $file line] >= 0} {
  if {[string match "violation type:*" $line]} { incr markers }
}
close $file
puts $report "router markers $markers"
close $report
puts [string trimright [read [set file [open $out/final_checks.txt]]]]
close $file

# OUTPUTS
# The database and the DEF are written before any extraction, which would drop the router's patches. The own
# checks read the netlist without supplies, and the hand-off takes the one with them.
write_db $out/final.odb
write_def $out/final.def
write_verilog -remove_cells $fill_cells $out/final.v
write_verilog -include_pwr_gnd -remove_cells $fill_cells $out/final_pg.v
write_supplies $out/final.supplies
