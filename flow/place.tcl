source flow/open.tcl
open_design pdn
set block [ord::get_db_block]
proc um {dbu} { return [ord::dbu_to_microns $dbu] }

# GLOBAL PLACEMENT
# The placer takes one box a region and counts every fixed cell against each region, so the fences are lifted: all
# cells are placed outside the always-on L, whose cells then move to the nearest point of it for legalization.
set_routing_layers -signal [join $signal_layers -]
set_global_routing_layer_adjustment [join $signal_layers -] $layer_adjustment
set fences [dict create]
foreach group [$block getGroups] {
  set region [$group getRegion]
  set boxes [lmap box [$region getBoundaries] { list [$box xMin] [$box yMin] [$box xMax] [$box yMax] }]
  dict set fences [$group getName] [list $boxes [$group getInsts]]
  odb::dbGroup_destroy $group
  odb::dbRegion_destroy $region
}
set blockages [lmap box [lindex [dict get $fences always_on] 0] { odb::dbBlockage_create $block {*}$box }]
global_placement -density $place_density -timing_driven -skip_io
foreach blockage $blockages { odb::dbBlockage_destroy $blockage }

# The register port, register file, sequencer, reset synchronizers and domain clock gate go to the west block, the
# rest of the always-on logic to the strip under its pins.
proc move_inside {inst box} {
  lassign $box x0 y0 x1 y1
  set bounds [$inst getBBox]
  $inst setLocation [expr {min(max([$bounds xMin], $x0), $x1 - [$bounds getDX])}] \
    [expr {min(max([$bounds yMin], $y0), $y1 - [$bounds getDY])}]
}
lassign [lsort -integer -index 1 [lindex [dict get $fences always_on] 0]] strip west_block
set west_cells {}
foreach inst [lindex [dict get $fences always_on] 1] {
  set west 0
  foreach pattern $west_block_units {
    if {[string match $pattern [$inst getName]]} { set west 1 }
  }
  if {$west} {
    lappend west_cells $inst
  } else {
    move_inside $inst $strip
  }
}

# The west block's cells are spread over it by rank, each axis on its own, rather than pressed against its edges:
# cells keep their order in x and in y from placement, and the block fills evenly, which leaves routing room.
proc ranks {cells axis} {
  set order [lsort -integer -index 1 [lmap inst $cells { list $inst [lindex [$inst getLocation] $axis] }]]
  set rank [dict create]
  set index 0
  foreach entry $order {
    dict set rank [lindex $entry 0] [expr {($index + 0.5) / [llength $order]}]
    incr index
  }
  return $rank
}
set rank_x [ranks $west_cells 0]
set rank_y [ranks $west_cells 1]
lassign $west_block wx0 wy0 wx1 wy1
foreach inst $west_cells {
  $inst setLocation [expr {int($wx0 + [dict get $rank_x $inst] * ($wx1 - $wx0))}] \
    [expr {int($wy0 + [dict get $rank_y $inst] * ($wy1 - $wy0))}]
  move_inside $inst $west_block
}
dict for {name fenced} $fences {
  lassign $fenced boxes insts
  set group [fence $name $boxes]
  foreach inst $insts { $group addInst $inst }
}

# SCAN CHAINS
# A flop's chain follows its domain and the port that its clock comes from, through gates and buffers.
proc clock_port {iterm} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} { return "" }
    foreach bterm [$net getBTerms] { return [$bterm getName] }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} { set driver [$candidate getInst] }
    }
    if {$driver eq ""} { return "" }
    set iterm [$driver findITerm CLK]
    if {$iterm eq "NULL"} { set iterm [$driver findITerm A] }
    if {$iterm eq "NULL"} { return "" }
  }
  return ""
}

set chain_of [dict create]
foreach inst [$block getInsts] {
  if {[$inst findITerm SCD] eq "NULL"} { continue }
  if {[string match switched* [[$inst getGroup] getName]]} {
    dict set chain_of $inst switched
    continue
  }
  set port [clock_port [$inst findITerm CLK]]
  switch $port {
    clk_core { dict set chain_of $inst $core_chain }
    clk_host { dict set chain_of $inst $host_chain }
    default { error "[$inst getName] is clocked from '$port', which no chain serves" }
  }
}

# A flop whose output feeds only the data input of one flop of its chain goes right before that flop, so that
# scan reuses the wire and no chain ends on a synchronizer's first stage.
set next [dict create]
set has_previous [dict create]
dict for {inst chain} $chain_of {
  set output [[$inst findITerm Q] getNet]
  if {$output eq "NULL" || [llength [$output getBTerms]]} { continue }
  set loads [lmap iterm [$output getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
  if {[llength $loads] != 1} { continue }
  set load [lindex $loads 0]
  set other [$load getInst]
  if {[[$load getMTerm] getName] ne "D" || ![dict exists $chain_of $other] || [dict get $chain_of $other] ne $chain} { continue }
  if {$other eq $inst || [dict exists $has_previous $other]} { continue }
  dict set next $inst $other
  dict set has_previous $other 1
}
proc follow {inst} {
  set run [list $inst]
  while {[dict exists $::next $inst]} {
    set inst [dict get $::next $inst]
    if {$inst in $run} { break }
    lappend run $inst
  }
  return $run
}
set runs [dict create]
set placed [dict create]
dict for {inst chain} $chain_of {
  if {[dict exists $has_previous $inst]} { continue }
  set run [follow $inst]
  foreach member $run { dict set placed $member 1 }
  dict lappend runs $chain $run
}
# Rings of flops have no first member: they are opened where they are met.
dict for {inst chain} $chain_of {
  if {[dict exists $placed $inst]} { continue }
  set run [follow $inst]
  foreach member $run { dict set placed $member 1 }
  dict lappend runs $chain $run
}

# Runs are ordered along a U: east in the lower half of a band, back west in the upper half, in columns that
# alternate up and down, so that both ends of every chain lie near the scan pins on the west edge.
proc location {run} {
  set box [[lindex $run 0] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
proc snake {runs eastward} {
  set column [ord::microns_to_dbu 40]
  set keyed {}
  foreach run $runs {
    lassign [location $run] x y
    set index [expr {$x / $column}]
    lappend keyed [list [expr {$eastward ? $index : -$index}] [expr {$index % 2 ? -$y : $y}] $run]
  }
  return [lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] { lindex $entry 2 }]
}
proc u_order {runs} {
  set by_height [lsort -integer -index 1 [lmap run $runs { list 0 [lindex [location $run] 1] $run }]]
  set half [expr {[llength $by_height] / 2}]
  set lower [lmap entry [lrange $by_height 0 [expr {$half - 1}]] { lindex $entry 2 }]
  set upper [lmap entry [lrange $by_height $half end] { lindex $entry 2 }]
  return [concat [snake $lower 1] [snake $upper 0]]
}
proc flop_count {runs} {
  set count 0
  foreach run $runs { incr count [llength $run] }
  return $count
}

# Switched flops are cut into horizontal bands of equal size, one chain each, from the south.
set chains [dict create]
set switched_runs [lsort -integer -index 1 [lmap run [dict get $runs switched] { list 0 [lindex [location $run] 1] $run }]]
set total [flop_count [lmap entry $switched_runs { lindex $entry 2 }]]
set chain 0
set band {}
set count 0
foreach entry $switched_runs {
  set run [lindex $entry 2]
  lappend band $run
  incr count [llength $run]
  if {$chain < $switched_chains - 1 && $count >= ($chain + 1) * $total / double($switched_chains)} {
    dict set chains $chain [u_order $band]
    set band {}
    incr chain
  }
}
dict set chains $chain [u_order $band]
foreach chain [list $core_chain $host_chain] {
  dict set chains $chain [u_order [dict get $runs $chain]]
}

# Stitching: scan_in feeds the first flop, each flop's output the next one's scan input, and the last flop takes
# over the tied input of the path to scan_out, through buffers and clamps.
proc output_net {inst} {
  set output [$inst findITerm Q]
  if {[$output getNet] eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] [$inst getName]_scan]
    $output connect $net
  }
  return [$output getNet]
}
set report [open $out/scan_chains.txt w]
for {set chain 0} {$chain < 10} {incr chain} {
  set flops [concat {*}[dict get $chains $chain]]
  set input [$block findBTerm scan_in\[$chain\]]
  set net [$input getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block scan_in_$chain]
    $input connect $net
  }
  foreach flop $flops {
    [$flop findITerm SCD] connect $net
    set net [output_net $flop]
  }

  set sink [$block findBTerm scan_out\[$chain\]]
  while {1} {
    set driver ""
    foreach iterm [[$sink getNet] getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq ""} { error "scan_out\[$chain\] has no driver" }
    set master [[$driver getMaster] getName]
    if {[string match sg13g2_tie* $master]} {
      set tied [$sink getNet]
      $sink connect $net
      if {[llength [$tied getITerms]] == 1 && [llength [$tied getBTerms]] == 0} {
        odb::dbInst_destroy $driver
        odb::dbNet_destroy $tied
      }
      break
    }
    if {[string match sg13g2_buf_* $master] || [regexp {u_clamp$} [$driver getName]]} {
      set sink [$driver findITerm A]
      continue
    }
    error "scan_out\[$chain\] is driven by [$driver getName] ($master), not by a tie"
  }
  puts $report "chain $chain flops [llength $flops] first [[lindex $flops 0] getName] last [[lindex $flops end] getName]"
}
close $report
puts "SCAN CHAINS [join [lmap chain [lsort -integer [dict keys $chains]] { llength [concat {*}[dict get $chains $chain]] }] { }]"

# LEGALIZATION
# The placed database is legal before repair, so that keep-outs and regions can be checked on it. Always-on cells
# moved into the L need a wider search than the default to spread out.
detailed_placement -max_displacement {1000 500}
check_placement
connect_supplies

# UTILIZATION
# Standard cells and SRAMs over the core, on the scan netlist before the tree and repair.
set area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
}
set core [$block getCoreArea]
puts [format "UTILIZATION %.1f%%" [expr {100 * $area / ([um [$core dx]] * [um [$core dy]])}]]

estimate_parasitics -placement
report_worst_slack -max
report_tns

write_db $out/place.odb
write_verilog $out/place.v
write_supplies $out/place.supplies
