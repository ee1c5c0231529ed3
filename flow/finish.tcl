source flow/open.tcl
set ::clock_tree_built 1
open_design route
set block [ord::get_db_block]

# FILL
# Plain fill cells only: the kit's decap cells break the Metal1 spacing rule beside routed wires.
filler_placement $fill_cells

# A row that starts off the site grid at a domain boundary gets a fill cell that reaches over the boundary. Such
# fill is taken out again, which leaves less than a site beside the gap between the domains.
set removed 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $fill_cells} { continue }
  set box [$inst getBBox]
  set inside 0
  foreach region [$block getRegions] {
    foreach boundary [$region getBoundaries] {
      if {[$box xMin] >= [$boundary xMin] && [$box xMax] <= [$boundary xMax] && [$box yMin] >= [$boundary yMin] && [$box yMax] <= [$boundary yMax]} {
        set inside 1
      }
    }
  }
  if {!$inside} {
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
