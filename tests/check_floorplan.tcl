source flow/settings.tcl
set database [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "$::env(FLOW_BUILD)/place.odb"}]
set pin_order [expr {[info exists ::env(CHECK_PIN_ORDER)] ? $::env(CHECK_PIN_ORDER) : "flow/pin_order.csv"}]
read_db $database
read_liberty $platform_dir/lib/[dict get $cell_libs slow]
set block [ord::get_db_block]
set failures 0
proc um {dbu} { return [ord::dbu_to_microns $dbu] }
proc dbu {microns} { return [ord::microns_to_dbu $microns] }
proc verdict {ok what} {
  puts "[expr {$ok ? "PASS" : "FAIL"}] $what"
  if {!$ok} { incr ::failures }
}
proc clean {name} { return [string map {\\ {}} $name] }

# UTILIZATION
# Standard cells and SRAMs over the core, on the placed scan netlist.
set core [$block getCoreArea]
set area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
}
set utilization [expr {$area / ([um [$core dx]] * [um [$core dy]])}]
verdict [expr {abs($utilization - $target_utilization) <= 0.01}] \
  [format "utilization %.1f%% against %.0f%% within one point" [expr {100 * $utilization}] [expr {100 * $target_utilization}]]
verdict [expr {[$core dx] == 2 * [$core dy]}] [format "core %.2f x %.2f um is 2:1" [um [$core dx]] [um [$core dy]]]
set die [$block getDieArea]
verdict [expr {[$die dx] == 2 * [$die dy]}] [format "die %.2f x %.2f um is 2:1" [um [$die dx]] [um [$die dy]]]

# SRAMS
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
set buffers [srams $buffer_sram]
set metrics [srams $metric_sram]
verdict [expr {[llength $buffers] == 8 && [llength $metrics] == 4}] "8 burst buffers and 4 branch-metric SRAMs"
set row_dbu [dbu $row_height]
foreach inst [concat $buffers $metrics] {
  set box [$inst getBBox]
  set name [clean [$inst getName]]
  verdict [expr {[$inst getPlacementStatus] in {FIRM LOCKED}}] "$name fixed"
  verdict [expr {[$box xMin] % [dbu 0.005] == 0 && [$box yMin] % [dbu 0.005] == 0}] "$name on the manufacturing grid"
  verdict [expr {([$box yMin] - [$core yMin]) % $row_dbu == 0 || ([$box yMax] - [$core yMin]) % $row_dbu == 0}] \
    "$name flush with a row edge"
  set halo [$inst getHalo]
  verdict [expr {$halo ne "NULL" && [$halo xMin] >= [dbu $sram_halo] && [$halo yMin] >= [dbu $sram_halo] &&
                 [$halo xMax] >= [dbu $sram_halo] && [$halo yMax] >= [dbu $sram_halo]}] "$name has a $sram_halo um halo"
}

# Lower rows are mirrored with pins up, upper rows upright with pins down, both facing their channel.
proc facing {lower upper channel what} {
  set low [$lower getBBox]
  set high [$upper getBBox]
  verdict [expr {[$lower getOrient] eq "MX" && [$upper getOrient] eq "R0"}] \
    "$what: [clean [$lower getName]] MX below [clean [$upper getName]] R0"
  verdict [expr {[$low xMin] == [$high xMin] && [$high yMin] - [$low yMax] >= [dbu $channel]}] \
    [format "$what: channel of %.2f um, at least %.0f" [um [expr {[$high yMin] - [$low yMax]}]] $channel]
}
for {set column 0} {$column < 4} {incr column} {
  facing [lindex $buffers $column] [lindex $buffers [expr {$column + 4}]] $buffer_channel "buffer column $column"
}
facing [lindex $metrics 0] [lindex $metrics 1] $metric_channel "branch-metric side 0"
facing [lindex $metrics 2] [lindex $metrics 3] $metric_channel "branch-metric side 1"
set strip_top [expr {[$core yMin] + $strip_rows * $row_dbu}]
set lowest [tcl::mathfunc::min {*}[lmap inst $buffers { [$inst getBBox] yMin }]]
verdict [expr {$lowest - $strip_top >= [dbu $sram_halo]}] "burst buffers stand over the always-on strip"
verdict [expr {[[[lindex $metrics 1] getBBox] yMax] == [$core yMax] && [[[lindex $metrics 3] getBBox] yMax] == [$core yMax]}] \
  "branch-metric pairs along the north edge"
verdict [expr {[[[lindex $metrics 0] getBBox] xMax] < [[[lindex $metrics 2] getBBox] xMin]}] "side 0 west of side 1"

# KEEP-OUTS
# No row and no standard cell within an SRAM's halo.
set keepouts [lmap inst [concat $buffers $metrics] {
  set box [$inst getBBox]
  list [expr {[$box xMin] - [dbu $sram_halo]}] [expr {[$box yMin] - [dbu $sram_halo]}] \
       [expr {[$box xMax] + [dbu $sram_halo]}] [expr {[$box yMax] + [dbu $sram_halo]}]
}]
proc overlaps {box keepout} {
  lassign $keepout x0 y0 x1 y1
  return [expr {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0}]
}
set intruders 0
foreach row [$block getRows] {
  foreach keepout $keepouts { if {[overlaps [$row getBBox] $keepout]} { incr intruders } }
}
verdict [expr {$intruders == 0}] "no row inside an SRAM halo ($intruders)"
set intruders 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} { continue }
  foreach keepout $keepouts { if {[overlaps [$inst getBBox] $keepout]} { incr intruders } }
}
verdict [expr {$intruders == 0}] "no cell inside an SRAM halo ($intruders)"

# POWER REGIONS
# The always-on L is the strip and the west block, the switched rest is the main box and the column above the block.
set west_edge [expr {[$core xMin] + [dbu $west_block_width]}]
set west_top [expr {$strip_top + $west_block_rows * $row_dbu}]
set expected [dict create \
  always_on [list [list [$core xMin] [$core yMin] [$core xMax] $strip_top] \
                  [list [$core xMin] $strip_top [expr {$west_edge - [dbu $region_gap]}] $west_top]] \
  switched [list [list $west_edge $strip_top [$core xMax] [$core yMax]] [list [$core xMin] $west_top $west_edge [$core yMax]]]]
dict for {name boxes} $expected {
  set region [$block findRegion $name]
  set found [expr {$region eq "NULL" ? {} : [lmap b [$region getBoundaries] { list [$b xMin] [$b yMin] [$b xMax] [$b yMax] }]}]
  verdict [expr {[lsort $found] eq [lsort $boxes]}] "region $name as planned"
}
# Cells in a row share its rails with the rows above and below. Where one domain's region ends and the other's
# rows go on, the rail between them must be VSS: the row starting there must be R0, whose VSS rail is at its foot.
set row_orients [dict create]
foreach row [$block getRows] { dict set row_orients [[$row getBBox] yMin] [$row getOrient] }
foreach region [$block getRegions] {
  foreach boundary [$region getBoundaries] {
    foreach y [list [$boundary yMin] [$boundary yMax]] {
      if {$y <= [$core yMin] || $y >= [$core yMax]} { continue }
      set orient [expr {[dict exists $row_orients $y] ? [dict get $row_orients $y] : "none"}]
      verdict [expr {$orient eq "R0"}] [format "region %s edge at y %.2f um on a VSS rail (row above is %s)" \
        [$region getName] [um $y] $orient]
    }
  }
}
set strays [dict create none 0 wrong 0 outside 0]
foreach inst [$block getInsts] {
  set group [$inst getGroup]
  if {$group eq "NULL"} { dict incr strays none; continue }
  set name [$group getName]
  set path [clean [$inst getName]]
  if {([string match u_sw.* $path] && ![string match switched* $name]) || ([string match u_aon.* $path] && ![string match always_on* $name])} {
    dict incr strays wrong
  }
  if {[[$inst getMaster] isBlock] || ![$inst isPlaced] || ![dict exists $expected $name]} { continue }
  set box [$inst getBBox]
  set inside 0
  foreach boundary [dict get $expected $name] {
    lassign $boundary x0 y0 x1 y1
    if {[$box xMin] >= $x0 && [$box xMax] <= $x1 && [$box yMin] >= $y0 && [$box yMax] <= $y1} { set inside 1 }
  }
  if {!$inside} { dict incr strays outside }
}
verdict [expr {[dict get $strays none] == 0}] "every instance belongs to a domain ([dict get $strays none] without)"
verdict [expr {[dict get $strays wrong] == 0}] "u_sw is switched and u_aon always-on ([dict get $strays wrong] misplaced)"
verdict [expr {[dict get $strays outside] == 0}] "every cell inside its region ([dict get $strays outside] outside)"
set supplies [dict create]
foreach inst [$block getInsts] {
  set group [$inst getGroup]
  if {$group eq "NULL"} { continue }
  set want [expr {[string match switched* [$group getName]] ? "VDD_SW" : "VDD"}]
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ne "POWER"} { continue }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getName] ne $want} { dict incr supplies wrong } else { dict incr supplies $want }
  }
}
verdict [expr {![dict exists $supplies wrong]}] "every power pin on its domain's supply ($supplies)"

# LEGALITY AND SUPPLIES
verdict [expr {![catch {check_placement}]}] "placement is legal"
source $platform_dir/setRC.tcl
foreach name {VDD VDD_SW VSS} {
  verdict [expr {![catch {check_power_grid -net $name}]}] "supply $name reaches every cell and SRAM pin"
}

# PINS
# Every port is in the pin-order file, on its edge, in the file's order: south west to east, west south to north.
set file [open $pin_order]
gets $file
set order [dict create south {} west {}]
while {[gets $file line] >= 0} {
  lassign [split $line ,] edge interface pin
  dict lappend order $edge $pin
}
close $file
set listed [concat [dict get $order south] [dict get $order west]]
set ports [lmap bterm [$block getBTerms] { expr {[$bterm getSigType] eq "SIGNAL" ? [clean [$bterm getName]] : [continue]} }]
verdict [expr {[lsort $listed] eq [lsort $ports]}] "pin-order file lists every signal port exactly once"
foreach edge {south west} {
  set previous -1
  set sorted 1
  set on_edge 1
  foreach pin [dict get $order $edge] {
    set bterm [$block findBTerm $pin]
    if {$bterm eq "NULL"} { set on_edge 0; continue }
    set box [[lindex [$bterm getBPins] 0] getBBox]
    if {$edge eq "south"} {
      set position [$box xMin]
      if {[$box yMin] != [$die yMin]} { set on_edge 0 }
    } else {
      set position [$box yMin]
      if {[$box xMin] != [$die xMin]} { set on_edge 0 }
    }
    if {$position <= $previous} { set sorted 0 }
    set previous $position
  }
  verdict $on_edge "$edge pins on the $edge edge"
  verdict $sorted "$edge pins in the order of the pin-order file"
}
set signal_pin_layers [lsort -unique [lmap bterm [$block getBTerms] {
  expr {[$bterm getSigType] eq "SIGNAL" ? [[[lindex [[lindex [$bterm getBPins] 0] getBoxes] 0] getTechLayer] getName] : [continue]}
}]]

# ROUTING LAYERS
# Signals stay on Metal1 to Metal5; the grids use Metal5 and TopMetal1 above the Metal1 rails.
set allowed {Metal1 Metal2 Metal3 Metal4 Metal5}
verdict [expr {[lindex $signal_layers 0] in $allowed && [lindex $signal_layers end] in $allowed}] \
  "flow routes signals on [join $signal_layers -]"
verdict [expr {[llength [lmap layer $signal_pin_layers { expr {$layer in $allowed ? [continue] : $layer} }]] == 0}] \
  "signal pins on [join $signal_pin_layers { }]"
set wires_above 0
foreach net [$block getNets] {
  if {[$net isSpecial]} { continue }
  set wire [$net getWire]
  if {$wire eq "NULL"} { continue }
  foreach shape [$wire getShapes] {
    if {![$shape isVia] && [[$shape getTechLayer] getName] ni $allowed} { incr wires_above }
  }
}
verdict [expr {$wires_above == 0}] "no signal wire above Metal5 ($wires_above)"
set grid_layers {}
foreach name {VDD VDD_SW VSS} {
  set net [$block findNet $name]
  if {$net eq "NULL"} { verdict 0 "supply $name exists"; continue }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia]} { lappend grid_layers [[$box getTechLayer] getName] }
    }
  }
}
set grid_layers [lsort -unique $grid_layers]
verdict [expr {$grid_layers eq {Metal1 Metal5 TopMetal1}}] "grids on [join $grid_layers { }]"

# SCAN
# Each chain is traced from its scan input through scan data pins to its scan output, through buffers and clamps.
proc clock_port {iterm} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} { return "" }
    foreach bterm [$net getBTerms] { return [$bterm getName] }
    set driver ""
    foreach candidate [$net getITerms] { if {[$candidate isOutputSignal]} { set driver [$candidate getInst] } }
    if {$driver eq ""} { return "" }
    set iterm [$driver findITerm CLK]
    if {$iterm eq "NULL"} { set iterm [$driver findITerm A] }
    if {$iterm eq "NULL"} { return "" }
  }
  return ""
}
proc reaches_port {net port} {
  for {set depth 0} {$depth < 16} {incr depth} {
    foreach bterm [$net getBTerms] { if {[clean [$bterm getName]] eq $port} { return 1 } }
    set next ""
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "A" &&
          ([string match sg13g2_buf_* [[$inst getMaster] getName]] || [regexp {u_clamp$} [$inst getName]])} {
        set next [[$inst findITerm X] getNet]
      }
    }
    if {$next eq "" || $next eq "NULL"} { return 0 }
    set net $next
  }
  return 0
}
set scan_flops [lmap inst [$block getInsts] { expr {[$inst findITerm SCD] ne "NULL" ? $inst : [continue]} }]
set scan_enable [[$block findBTerm scan_en] getNet]
verdict [expr {[llength [lmap inst $scan_flops { expr {[[$inst findITerm SCE] getNet] eq $scan_enable ? [continue] : $inst} }]] == 0}] \
  "every scan flop shifts on scan_en ([llength $scan_flops] flops)"
set covered 0
set lengths {}
for {set chain 0} {$chain < 10} {incr chain} {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set flops {}
  while {$net ne "NULL"} {
    set next ""
    foreach iterm [$net getITerms] {
      if {[[$iterm getMTerm] getName] eq "SCD"} { set next [$iterm getInst] }
    }
    if {$next eq "" || $next in $flops} { break }
    lappend flops $next
    set net [[$next findITerm Q] getNet]
  }
  incr covered [llength $flops]
  lappend lengths [llength $flops]
  if {![llength $flops]} { verdict 0 "chain $chain is stitched"; continue }
  set last [lindex $flops end]
  verdict [reaches_port [[$last findITerm Q] getNet] "scan_out\[$chain\]"] "chain $chain ends on scan_out\[$chain\]"
  verdict [expr {![regexp {\.stage1(\$|$)} [clean [$last getName]]]}] "chain $chain does not end on a synchronizer's first stage"
  set want [expr {$chain < $switched_chains ? "switched" : "always_on"}]
  set clock [expr {$chain == $host_chain ? "clk_host" : "clk_core"}]
  set strangers [lmap flop $flops {
    expr {[string match $want* [[$flop getGroup] getName]] && ($want eq "switched" || [clock_port [$flop findITerm CLK]] eq $clock) ? [continue] : $flop}
  }]
  verdict [expr {![llength $strangers]}] "chain $chain holds only $want flops on $clock ([llength $flops] flops)"
}
verdict [expr {$covered == [llength $scan_flops]}] "ten chains cover every scan flop once ([join $lengths { }])"

if {$failures} {
  puts "FLOORPLAN CHECK FAILED: $failures"
  exit 1
}
puts "FLOORPLAN CHECK PASSED"
