source flow/open.tcl
open_design synth
set block [ord::get_db_block]
proc dbu {microns} { return [ord::microns_to_dbu $microns] }
proc um {dbu} { return [ord::dbu_to_microns $dbu] }

# ABC BUFFERS
# Only buffers that mapping created are removed: kit cells instantiated in the RTL keep their own names.
set abc_buffers {}
foreach inst [$block getInsts] {
  if {[string match sg13g2_buf_* [[$inst getMaster] getName]] && [regexp {(^|\.)_[0-9]+_$} [$inst getName]]} {
    lappend abc_buffers [sta::find_instance [$inst getName]]
  }
}
if {[llength $abc_buffers]} {
  remove_buffers {*}$abc_buffers
}
puts "ABC BUFFERS REMOVED [llength $abc_buffers]"

# TIE CELLS
# One tie a load, before the core is sized: every flop without a reset ties its reset pin high.
repair_tie_fanout -separation 5 [get_lib_pins */sg13g2_tielo/L_LO]
repair_tie_fanout -separation 5 [get_lib_pins */sg13g2_tiehi/L_HI]

# CORE SIZE
# Flops count at the size of their scan twins, since utilization is judged on the scan netlist.
set cell_area 0.0
set sram_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set sram_area [expr {$sram_area + [um [$master getWidth]] * [um [$master getHeight]]}]
    continue
  }
  if {[dict exists $scan_map [$master getName]]} {
    set master [[ord::get_db] findMaster [dict get $scan_map [$master getName]]]
  }
  set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
}
# Rows come in fours, so that a 2:1 core is also a whole number of sites wide.
if {$core_rows == 0} {
  set core_area [expr {($cell_area + $sram_area) / $target_utilization}]
  set core_rows [expr {4 * int(ceil(sqrt($core_area / 2.0) / ($row_height * 4)))}]
}
set core_height [expr {$core_rows * $row_height}]
set core_width [expr {2 * $core_height}]
puts [format "CORE %.2f x %.2f um, %d rows, cells %.0f um2, SRAMs %.0f um2, utilization %.1f%%" \
  $core_width $core_height $core_rows $cell_area $sram_area \
  [expr {100 * ($cell_area + $sram_area) / ($core_width * $core_height)}]]

initialize_floorplan -site CoreSite \
  -die_area [list 0 0 [expr {$core_width + 2 * $core_margin_x}] [expr {$core_height + 2 * $core_margin_y}]] \
  -core_area [list $core_margin_x $core_margin_y [expr {$core_margin_x + $core_width}] [expr {$core_margin_y + $core_height}]]

# TRACKS
# Pitches of 0.48 and 0.42 follow the cells' grid rather than the platform's tracks.
foreach layer $track_layers {
  make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

# SRAM PLACEMENT
set core [$block getCoreArea]
set core_x0 [um [$core xMin]]
set core_y0 [um [$core yMin]]
set core_x1 [um [$core xMax]]
set core_y1 [um [$core yMax]]
set strip_top [expr {$core_y0 + $strip_rows * $row_height}]
set west_top [expr {$strip_top + $west_block_rows * $row_height}]
# Rows alternate, with VSS on even row boundaries. A power region that ends on an odd boundary would share that
# boundary's VDD rail with the other domain's cells in the row above.
foreach {name boundary} [list strip $strip_rows "west block" [expr {$strip_rows + $west_block_rows}]] {
  if {$boundary % 2} { error "the $name ends on row boundary $boundary, a VDD rail shared with the switched rows above" }
}
set west_edge [expr {$core_x0 + $west_block_width}]
# A region edge off the site grid leaves a gap narrower than a site between the cells on either side, which no fill
# closes and which breaks the N-well spacing rule.
foreach {name width} [list "west block" $west_block_width "region gap" $region_gap] {
  if {abs($width / $site_width - round($width / $site_width)) > 1e-6} { error "$name of $width um is not a whole number of sites" }
}

proc row_up {y} { return [expr {$::core_y0 + ceil(($y - $::core_y0) / $::row_height - 1e-6) * $::row_height}] }
proc row_down {y} { return [expr {$::core_y0 + floor(($y - $::core_y0) / $::row_height + 1e-6) * $::row_height}] }
proc site_up {x} { return [expr {$::core_x0 + ceil(($x - $::core_x0) / $::site_width - 1e-6) * $::site_width}] }

# Instances are found by master and ordered by the index in their path (u_buf[N], u_bm[N]).
proc srams {master} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master} {
      regexp {\[([0-9]+)\\?\][^\[]*$} [$inst getName] -> index
      lappend found [list $index $inst]
    }
  }
  return [lmap entry [lsort -integer -index 0 $found] { lindex $entry 1 }]
}

proc place_sram {inst x y orient} {
  $inst setOrient $orient
  $inst setLocation [dbu $x] [dbu $y]
  $inst setPlacementStatus FIRM
  puts [format "SRAM %-32s %-3s at %9.3f %9.3f" [$inst getName] $orient $x $y]
}

# Burst buffers: two rows of four over the strip, facing one channel, centred east of the west block.
set buffers [srams $buffer_sram]
if {[llength $buffers] != 8} { error "expected 8 instances of $buffer_sram, found [llength $buffers]" }
set buffer_master [[lindex $buffers 0] getMaster]
set buffer_width [um [$buffer_master getWidth]]
set buffer_height [um [$buffer_master getHeight]]
set row_span [expr {4 * $buffer_width + 3 * 2 * $sram_halo}]
set row_x0 [site_up [expr {$west_edge + ($core_x1 - $west_edge - $row_span) / 2}]]
set lower_y [row_up [expr {$strip_top + $sram_halo}]]
set upper_y [row_up [expr {$lower_y + $buffer_height + $buffer_channel}]]
foreach column {0 1 2 3} {
  set x [site_up [expr {$row_x0 + $column * ($buffer_width + 2 * $sram_halo)}]]
  place_sram [lindex $buffers $column] $x $lower_y MX
  place_sram [lindex $buffers [expr {$column + 4}]] $x $upper_y R0
}

# Branch-metric pairs along the north edge, side 0 west and side 1 east, each facing its own channel.
# Both pairs stand clear of the west block's column, so that lanes also fill the area beside them.
set metrics [srams $metric_sram]
if {[llength $metrics] != 4} { error "expected 4 instances of $metric_sram, found [llength $metrics]" }
set metric_master [[lindex $metrics 0] getMaster]
set metric_width [um [$metric_master getWidth]]
set metric_height [um [$metric_master getHeight]]
set metric_upper_y [expr {$core_y1 - $metric_height}]
set metric_lower_y [row_down [expr {$metric_upper_y - $metric_channel - $metric_height}]]
set metric_x0 [site_up [expr {$core_x0 + $metric_inset}]]
set metric_x1 [site_up [expr {$core_x1 - $metric_inset - $metric_width}]]
foreach {side x} [list 0 $metric_x0 1 $metric_x1] {
  place_sram [lindex $metrics [expr {2 * $side}]] $x $metric_lower_y MX
  place_sram [lindex $metrics [expr {2 * $side + 1}]] $x $metric_upper_y R0
}

# HALOS
# The halos are also placement blockages, since global placement would otherwise fill them.
foreach inst [concat $buffers $metrics] {
  odb::dbBox_create $inst [dbu $sram_halo] [dbu $sram_halo] [dbu $sram_halo] [dbu $sram_halo]
  set box [$inst getBBox]
  odb::dbBlockage_create $block [expr {max([$box xMin] - [dbu $sram_halo], [$core xMin])}] \
    [expr {max([$box yMin] - [dbu $sram_halo], [$core yMin])}] [expr {min([$box xMax] + [dbu $sram_halo], [$core xMax])}] \
    [expr {min([$box yMax] + [dbu $sram_halo], [$core yMax])}]
}
cut_rows -halo_width_x $sram_halo -halo_width_y $sram_halo

# Where the power regions meet side by side, the rows stop short of the boundary, so that the VDD and VDD_SW rails
# that follow them stay apart.
set gap_x0 [dbu [expr {$west_edge - $region_gap}]]
set gap_x1 [dbu $west_edge]
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMin] < [dbu $strip_top] || [$box yMax] > [dbu $west_top] || [$box xMin] >= $gap_x0 || [$box xMax] <= $gap_x1} {
    continue
  }
  set site [$row getSite]
  set site_dbu [$site getWidth]
  set name [$row getName]
  set orient [$row getOrient]
  set x0 [$box xMin]
  set x1 [$box xMax]
  set y [$box yMin]
  odb::dbRow_destroy $row
  odb::dbRow_create $block ${name}_west $site $x0 $y $orient HORIZONTAL [expr {($gap_x0 - $x0) / $site_dbu}] $site_dbu
  odb::dbRow_create $block ${name}_east $site $gap_x1 $y $orient HORIZONTAL [expr {($x1 - $gap_x1) / $site_dbu}] $site_dbu
}

# POWER REGIONS
# VDD is the L of the south strip and the west block, VDD_SW the rest: a box that holds every SRAM and the column
# above the west block. Both are fences for the detailed placer.
set switched [fence switched [list \
  [list [dbu $west_edge] [dbu $strip_top] [$core xMax] [$core yMax]] \
  [list [$core xMin] [dbu $west_top] [dbu $west_edge] [$core yMax]]]]
set always_on [fence always_on [list \
  [list [$core xMin] [$core yMin] [$core xMax] [dbu $strip_top]] \
  [list [$core xMin] [dbu $strip_top] [dbu [expr {$west_edge - $region_gap}]] [dbu $west_top]]]]
foreach inst [$block getInsts] {
  if {[string match u_sw.* [$inst getName]]} {
    $switched addInst $inst
  } elseif {[string match u_aon.* [$inst getName]]} {
    $always_on addInst $inst
  }
}
assign_domains
puts "GROUPS switched [llength [$switched getInsts]] always_on [llength [$always_on getInsts]]"

# PINS
# One pin-order file serves the floorplan and the hand-off: south runs west to east, west runs south to north.
set pin_file [open flow/pin_order.csv]
gets $pin_file
set order [dict create]
while {[gets $pin_file line] >= 0} {
  lassign [split $line ,] edge interface pin
  dict lappend order $edge/$interface $pin
}
close $pin_file

proc spread {pins centre pitch} {
  set first [expr {$centre - ([llength $pins] - 1) * $pitch / 2.0}]
  set positions {}
  set index 0
  foreach pin $pins {
    lappend positions $pin [expr {$first + $index * $pitch}]
    incr index
  }
  return $positions
}
set south_centres [dict create \
  ingress [expr {($west_edge + $row_x0) / 2}] \
  estimate [expr {($core_x0 + $core_x1) / 2}] \
  egress [expr {($row_x0 + $row_span + $core_x1) / 2}]]
foreach interface {ingress estimate egress} {
  foreach {pin x} [spread [dict get $order south/$interface] [dict get $south_centres $interface] $pin_pitch_south] {
    place_pin -pin_name $pin -layer $pin_layer_south -location [list [expr {round($x / 0.48) * 0.48}] 0] -pin_size {0.26 1.0} -force_to_die_boundary
  }
}
set west_pins [concat {*}[lmap interface {test power clock host} { dict get $order west/$interface }]]
foreach {pin y} [spread $west_pins [expr {($strip_top + $west_top) / 2}] $pin_pitch_west] {
  place_pin -pin_name $pin -layer $pin_layer_west -location [list 0 [expr {round($y / 0.42) * 0.42}]] -pin_size {1.0 0.26} -force_to_die_boundary
}
set unplaced [lmap bterm [$block getBTerms] { expr {[$bterm getFirstPinPlacementStatus] eq "NONE" ? [$bterm getName] : [continue]} }]
if {[llength $unplaced]} { error "ports missing from flow/pin_order.csv: $unplaced" }


write_db $out/floorplan.odb
write_verilog $out/floorplan.v
