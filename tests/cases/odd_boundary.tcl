# Broken input for the floorplan check: the always-on region gains one row above the west block, so that it ends
# on a VDD rail.
read_db $::env(FLOW_BUILD)/place.odb
set block [ord::get_db_block]
set region [$block findRegion always_on]
set top 0
foreach boundary [$region getBoundaries] {
  if {[$boundary yMax] > $top} { set top [$boundary yMax]; set x0 [$boundary xMin]; set x1 [$boundary xMax] }
}
odb::dbBox_create $region $x0 $top $x1 [expr {$top + [ord::microns_to_dbu 3.78]}]
write_db $::env(FLOW_BUILD)/selftest/odd_boundary.odb
