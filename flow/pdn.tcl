source flow/open.tcl
open_design scan
set block [ord::get_db_block]
proc dbu {microns} { return [ord::microns_to_dbu $microns] }
connect_supplies

# DOMAINS
# The grid generator takes one rectangle a region and fails a region with more than one grid, so the switched
# supply with its SRAM grid is the core domain, and the always-on L is given as two regions of one grid each.
# Each region reaches 0.7 um past its row edges, or its outer rails lose their vias.
set core [$block getCoreArea]
set strip_top [expr {[$core yMin] + [dbu [expr {$strip_rows * $row_height}]]}]
set west_top [expr {$strip_top + [dbu [expr {$west_block_rows * $row_height}]]}]
set west_edge [expr {[$core xMin] + [dbu [expr {$west_block_width - $region_gap}]]}]
set overlap [dbu 0.7]
set strip [odb::dbRegion_create $block grid_strip]
odb::dbBox_create $strip [$core xMin] [$core yMin] [$core xMax] [expr {$strip_top + $overlap}]
set west [odb::dbRegion_create $block grid_west]
odb::dbBox_create $west [$core xMin] [expr {$strip_top + $overlap}] $west_edge [expr {$west_top + $overlap}]
set_voltage_domain -name CORE -power VDD_SW -ground VSS
set_voltage_domain -name STRIP -region grid_strip -power VDD -ground VSS
set_voltage_domain -name WEST -region grid_west -power VDD -ground VSS

# STANDARD-CELL GRIDS
# Cell rails on Metal1 rise straight to TopMetal1 straps.
foreach {grid domain} {switched CORE strip STRIP west WEST} {
  define_pdn_grid -name $grid -voltage_domains $domain -pins TopMetal1
  add_pdn_stripe -grid $grid -layer Metal1 -width 0.44 -followpins
  add_pdn_stripe -grid $grid -layer TopMetal1 -width 2.2 -pitch $strap_pitch -offset 13.6
  add_pdn_connect -grid $grid -layers {Metal1 TopMetal1}
}

# SRAM GRID
# The macros' supplies (VDD!, VDDARRAY!, VSS!) run upright on Metal4: Metal5 straps cross them and meet TopMetal1.
define_pdn_grid -name sram -macro -cells [list $buffer_sram $metric_sram] -voltage_domains CORE \
  -halo [list $sram_halo $sram_halo $sram_halo $sram_halo] -grid_over_boundary
add_pdn_stripe -grid sram -layer Metal5 -width $sram_strap_width -pitch $sram_strap_pitch -offset 4.0
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

pdngen
odb::dbRegion_destroy $strip
odb::dbRegion_destroy $west
connect_supplies

# STRAP BRIDGES
# The generator stops each region's TopMetal1 straps short of the region's edge. Where straps of one net meet end
# to end across such a gap, a bridge joins them, so that each rail is one network fed by its own taps.
set tm1 [[ord::get_db_tech] findLayer TopMetal1]
set shapes [dict create]
foreach net [list [$block findNet VDD] [$block findNet VDD_SW] [$block findNet VSS]] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [$box getTechLayer] eq $tm1} { dict lappend shapes [$box xMin],[$box xMax] [list [$box yMin] [$box yMax] $net $swire] }
    }
  }
}
set bridges 0
dict for {column segments} $shapes {
  lassign [split $column ,] x0 x1
  set segments [lsort -integer -index 0 $segments]
  for {set index 1} {$index < [llength $segments]} {incr index} {
    lassign [lindex $segments [expr {$index - 1}]] low_y0 low_y1 low_net swire
    lassign [lindex $segments $index] high_y0 high_y1 high_net
    if {$low_net ne $high_net || $high_y0 <= $low_y1 || $high_y0 - $low_y1 > [dbu 5.0]} { continue }
    odb::dbSBox_create $swire $tm1 $x0 $low_y1 $x1 $high_y0 STRIPE
    incr bridges
  }
}
puts "STRAP BRIDGES $bridges"

# RAIL VIAS
# The generator leaves out the via stack where a rail meets a strap of its own net on a region's edge or on an SRAM
# halo's edge, and puts none under the bridges, so those rails were fed from their ends only (21 mV of drop in run
# r13). Each missing stack is copied from one that the generator made.
set m1 [[ord::get_db_tech] findLayer Metal1]
set stack_half [dbu 0.63]
foreach name {VDD VDD_SW VSS} {
  set net [$block findNet $name]
  set straps {}
  set rails {}
  set stacks [dict create]
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      set xc [expr {([$box xMin] + [$box xMax]) / 2}]
      set yc [expr {([$box yMin] + [$box yMax]) / 2}]
      if {[$box isVia] || [$box getWireShapeType] eq "DRCFILL"} {
        dict lappend stacks $xc,$yc $box
      } elseif {[$box getTechLayer] eq $tm1} {
        lappend straps [list [$box xMin] [$box xMax] [$box yMin] [$box yMax] $swire]
      } elseif {[$box getTechLayer] eq $m1 && [$box getWireShapeType] eq "FOLLOWPIN"} {
        lappend rails [list [$box xMin] [$box xMax] $yc]
      }
    }
  }
  set template {}
  dict for {centre boxes} $stacks {
    if {[llength $boxes] < 6} { continue }
    lassign [split $centre ,] xc yc
    foreach box $boxes {
      if {[$box isVia]} {
        set via [$box getBlockVia]
        set bbox [$via getBBox]
        lappend template [list via $via [expr {[$box xMin] - [$bbox xMin] - $xc}] [expr {[$box yMin] - [$bbox yMin] - $yc}]]
      } else {
        lappend template [list pad [$box getTechLayer] [expr {[$box xMin] - $xc}] [expr {[$box yMin] - $yc}] \
          [expr {[$box xMax] - $xc}] [expr {[$box yMax] - $yc}]]
      }
    }
    break
  }
  if {$template eq {}} { error "$name has no complete via stack to copy" }
  set added 0
  foreach strap $straps {
    lassign $strap x0 x1 y0 y1 swire
    set xc [expr {($x0 + $x1) / 2}]
    foreach rail $rails {
      lassign $rail rail_x0 rail_x1 yc
      if {$rail_x0 > $x0 || $rail_x1 < $x1 || $yc - $stack_half < $y0 || $yc + $stack_half > $y1} { continue }
      if {[dict exists $stacks $xc,$yc]} { continue }
      foreach part $template {
        if {[lindex $part 0] eq "via"} {
          lassign $part kind via dx dy
          odb::dbSBox_create $swire $via [expr {$xc + $dx}] [expr {$yc + $dy}] STRIPE
        } else {
          lassign $part kind layer dx0 dy0 dx1 dy1
          odb::dbSBox_create $swire $layer [expr {$xc + $dx0}] [expr {$yc + $dy0}] [expr {$xc + $dx1}] [expr {$yc + $dy1}] DRCFILL
        }
      }
      dict set stacks $xc,$yc {}
      incr added
    }
  }
  puts "RAIL VIAS $name $added"
}

# POWER SOURCES
# Each rail takes five taps from the chip's TopMetal2 straps, at the middle of the longest segment of five of its
# TopMetal1 straps. The straps are taken from west to east so that each tap feeds about a fifth of the rail's strap
# length: VDD's L then gets taps in the west block as well as on the south strip (with five taps on the strip
# alone, the west block's top dropped 2.9% in run r13). A strap's width admits one TopVia2, which carries less
# than a tap's current, so each tap gets a square pad that admits nine.
set pad_half [expr {[dbu $tap_pad] / 2}]
set sources [open $out/power_sources.toml w]
puts $sources "\[power\]"
foreach name {VDD VDD_SW VSS} {
  set longest [dict create]
  set lengths [dict create]
  foreach swire [[$block findNet $name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [$box getTechLayer] ne $tm1} { continue }
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      dict incr lengths $x [$box getDY]
      if {![dict exists $longest $x] || [$box getDY] > [lindex [dict get $longest $x] 0]} {
        dict set longest $x [list [$box getDY] [expr {([$box yMin] + [$box yMax]) / 2}] $swire]
      }
    }
  }
  set straps [lsort -integer [dict keys $longest]]
  if {[llength $straps] < 5} { error "$name has [llength $straps] TopMetal1 straps, fewer than its five taps" }
  set total 0
  foreach x $straps { incr total [dict get $lengths $x] }
  set taps {}
  set tapped {}
  set tap 0
  set sum 0
  foreach x $straps {
    incr sum [dict get $lengths $x]
    while {$tap < 5 && $sum >= ($tap + 0.5) * $total / 5.0} {
      if {$x in $tapped} { error "$name: two taps on the strap at [ord::dbu_to_microns $x] um" }
      lappend tapped $x
      lassign [dict get $longest $x] length y swire
      lappend taps [format {["TopMetal1", %.3f, %.3f]} [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
      odb::dbSBox_create $swire $tm1 [expr {$x - $pad_half}] [expr {$y - $pad_half}] [expr {$x + $pad_half}] [expr {$y + $pad_half}] STRIPE
      incr tap
    }
  }
  puts $sources "sources.$name = \[[join $taps {, }]\]"
}
close $sources
puts [string trim [read [set file [open $out/power_sources.toml]]]]
close $file

write_db $out/pdn.odb
