source flow/open.tcl
set ::clock_tree_built 1
open_design eco
set block [ord::get_db_block]

# FILL
# Plain fill cells only: the kit's decap cells break the Metal1 spacing rule beside routed wires.
filler_placement $fill_cells

# Fill that reaches from one power region into the other, or into the gap between them, is taken out again: each
# corner of a fill cell, taken one database unit inside, must lie in a box of the same region (a region's boxes
# meet edge to edge).
proc region_of_point {x y} {
  foreach region [[ord::get_db_block] getRegions] {
    foreach boundary [$region getBoundaries] {
      if {$x >= [$boundary xMin] && $x <= [$boundary xMax] && $y >= [$boundary yMin] && $y <= [$boundary yMax]} {
        return [$region getName]
      }
    }
  }
  return none
}
set removed 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $fill_cells} { continue }
  set box [$inst getBBox]
  set x0 [expr {[$box xMin] + 1}]
  set y0 [expr {[$box yMin] + 1}]
  set x1 [expr {[$box xMax] - 1}]
  set y1 [expr {[$box yMax] - 1}]
  set regions [lsort -unique [list [region_of_point $x0 $y0] [region_of_point $x1 $y0] [region_of_point $x0 $y1] [region_of_point $x1 $y1]]]
  if {[llength $regions] > 1 || $regions eq "none"} {
    odb::dbInst_destroy $inst
    incr removed
  }
}
puts "FILL ACROSS DOMAIN BOUNDARIES REMOVED $removed"
assign_domains
connect_supplies

# CHECKS
set report [open $out/final_checks.txt w]
check_placement -verbose -report_file_name $out/final_placement.txt
puts $report "placement clean"
puts $report "antenna violations [check_antennas -report_file $out/final_antennas.txt]"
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
