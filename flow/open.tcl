source flow/settings.tcl
set out $::env(FLOW_BUILD)
set_thread_count $thread_count

# CORNERS
define_corners slow fast
foreach corner {slow fast} {
  read_liberty -corner $corner $platform_dir/lib/[dict get $cell_libs $corner]
  foreach master [list $buffer_sram $metric_sram] {
    read_liberty -corner $corner [sram_view $master lib [dict get $sram_corners $corner]]
  }
}

# Loads a stage's database, or the netlist with the views it needs.
proc open_design {stage} {
  if {$stage eq "synth"} {
    read_lef $::tech_lef
    read_lef $::cell_lef
    read_lef [sram_view $::buffer_sram lef]
    read_lef [sram_view $::metric_sram lef]
    read_verilog $::out/synth.v
    link_design bte
  } else {
    read_db $::out/$stage.odb
  }
  source flow/rc.tcl
  read_sdc flow/bte_flow.sdc
  read_sdc flow/bte_interface.sdc
}

# A fenced region of boxes {x0 y0 x1 y1} in database units, and its group.
proc fence {name boxes} {
  set region [odb::dbRegion_create [ord::get_db_block] $name]
  $region setRegionType EXCLUSIVE
  foreach box $boxes { odb::dbBox_create $region {*}$box }
  return [odb::dbGroup_create $region $name]
}

# Runs a command with the domain fences lifted, for a tool that places cells of its own (antenna diodes) and gives
# them no group, so that its legalizer finds room for them. Boxes and members come back afterwards.
proc without_fences {command} {
  set block [ord::get_db_block]
  set fences {}
  foreach group [$block getGroups] {
    set region [$group getRegion]
    if {$region eq "NULL"} { continue }
    lappend fences [list [$group getName] [lmap box [$region getBoundaries] { list [$box xMin] [$box yMin] [$box xMax] [$box yMax] }] \
      [$group getInsts]]
    odb::dbGroup_destroy $group
    odb::dbRegion_destroy $region
  }
  set result [uplevel 1 $command]
  foreach fenced $fences {
    lassign $fenced name boxes insts
    set group [fence $name $boxes]
    foreach inst $insts { $group addInst $inst }
  }
  return $result
}

# Every instance of the switched groups, or inside a switched region, draws from VDD_SW, the rest from VDD.
# Supply pins are connected here and not by region rules, which leave region cells on the first rule's net.
proc connect_supplies {} {
  set block [ord::get_db_block]
  foreach name {VDD VDD_SW VSS} {
    if {[$block findNet $name] eq "NULL"} {
      set net [odb::dbNet_create $block $name]
      $net setSpecial
      $net setSigType [expr {$name eq "VSS" ? "GROUND" : "POWER"}]
    }
  }
  set count [dict create VDD 0 VDD_SW 0 VSS 0]
  foreach inst [$block getInsts] {
    set switched [string match switched* [domain_group $inst]]
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {$type eq "POWER"} {
        set name [expr {$switched ? "VDD_SW" : "VDD"}]
      } elseif {$type eq "GROUND"} {
        set name VSS
      } else {
        continue
      }
      $iterm connect [$block findNet $name]
      $iterm setSpecial
      dict incr count $name
    }
  }
  foreach name {VDD VDD_SW VSS} {
    set net [$block findNet $name]
    $net setSpecial
    $net setWildConnected
  }
  puts "SUPPLY PINS VDD [dict get $count VDD] VDD_SW [dict get $count VDD_SW] VSS [dict get $count VSS]"
  return $count
}

# The power net of every instance, one line each, for the isolation check.
proc write_supplies {path} {
  set file [open $path w]
  foreach inst [[ord::get_db_block] getInsts] {
    set supply none
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] eq "POWER" && [$iterm getNet] ne "NULL"} {
        set supply [[$iterm getNet] getName]
        break
      }
    }
    puts $file "[string map {\\ {}} [$inst getName]] $supply"
  }
  close $file
}

# An instance's group, or for fill and other cells outside the groups, the region that holds its centre.
proc domain_group {inst} {
  set group [$inst getGroup]
  if {$group ne "NULL"} { return [$group getName] }
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  foreach region [[ord::get_db_block] getRegions] {
    foreach boundary [$region getBoundaries] {
      if {$x >= [$boundary xMin] && $x < [$boundary xMax] && $y >= [$boundary yMin] && $y < [$boundary yMax]} {
        return [$region getName]
      }
    }
  }
  return always_on_strip
}

# A clamp's data input, which stands on the switched side of the clamp.
proc clamp_input {iterm} {
  return [expr {[string match u_aon.u_clamp_* [[$iterm getInst] getName]] && [[$iterm getMTerm] getName] eq "A"}]
}

# Cells that the flow adds (ties, port, clock and repair buffers) join the switched group when every load they drive
# is in it or is a clamp's data input, and the always-on group otherwise: on a port, or with loads on both sides. A
# buffer on the way to a clamp must draw from VDD_SW, since its input floats while the domain is off (run r13 had 74
# such buffers on VDD). A cell that drives no load (a dummy clock load, an antenna diode) joins the domain of the
# region that it stands in.
proc assign_domains {} {
  set block [ord::get_db_block]
  set state [dict create]
  foreach inst [$block getInsts] {
    if {[$inst getGroup] eq "NULL"} { dict set state $inst pending }
  }
  set changed 1
  while {$changed} {
    set changed 0
    dict for {inst verdict} $state {
      if {$verdict ne "pending"} { continue }
      set verdict switched
      set loads 0
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial]} { continue }
        if {[llength [$net getBTerms]]} { set verdict always_on }
        if {![$iterm isOutputSignal]} { continue }
        foreach load [$net getITerms] {
          if {![$load isInputSignal]} { continue }
          incr loads
          if {[clamp_input $load]} { continue }
          set group [[$load getInst] getGroup]
          set other [expr {$group ne "NULL" ? [$group getName] : [dict get $state [$load getInst]]}]
          if {$other eq "always_on"} { set verdict always_on }
          if {$other eq "pending" && $verdict eq "switched"} { set verdict pending }
        }
      }
      if {$loads == 0 && $verdict ne "always_on"} {
        set verdict [expr {[domain_group $inst] eq "switched" ? "switched" : "always_on"}]
      }
      if {$verdict eq "pending"} { continue }
      dict set state $inst $verdict
      set changed 1
    }
  }
  set joined [dict create switched 0 always_on 0]
  dict for {inst verdict} $state {
    if {$verdict eq "pending"} { set verdict always_on }
    [$block findGroup $verdict] addInst $inst
    dict incr joined $verdict
  }
  puts "GROUPS JOINED switched [dict get $joined switched] always_on [dict get $joined always_on]"
}

# CLOCK REPORTS
# Arrivals are taken midway between early and late, as the port budgets take them, in ns for each corner.
proc clock_arrivals {pin_name {clock clk_core}} {
  set pin [sta::find_pin $pin_name]
  if {$pin eq "NULL"} { error "no pin $pin_name" }
  set found [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
  if {![dict exists $found $clock]} { return {} }
  return [dict map {corner seconds} [dict get $found $clock] { expr {$seconds * 1e9} }]
}

proc pin_name {pin} { return [[$pin getInst] getName]/[[$pin getMTerm] getName] }

# The registers come in the order of their names. A database handle's text holds the object's memory address, low
# byte first, so sorting handles gave an order that changed from run to run: the SRAM clock trim put each buffer at
# the first pin of its group, and the ECO's legalization started from different places (runs r21 and r22).
proc sram_read_registers {sram} {
  set registers [dict create]
  foreach pin [$sram getITerms] {
    if {![string match A_DOUT* [[$pin getMTerm] getName]] || [$pin getNet] eq "NULL"} { continue }
    foreach load [[$pin getNet] getITerms] {
      if {[[$load getMTerm] getName] eq "D"} { dict set registers [[$load getInst] getName] [$load getInst] }
    }
  }
  return [lmap name [lsort [dict keys $registers]] { dict get $registers $name }]
}

# Registers that a port's budget reaches: those its input feeds, and those that feed its output.
proc port_registers {patterns} {
  set registers [dict create]
  foreach port [get_ports $patterns] {
    if {[get_property $port direction] eq "input"} {
      set cells [get_fanout -from $port -flat -endpoints_only -only_cells]
    } else {
      set cells [get_fanin -to $port -flat -startpoints_only -only_cells]
    }
    foreach cell $cells {
      set name [get_full_name $cell]
      if {[sta::find_pin $name/CLK] ne "NULL"} { dict set registers $name 1 }
    }
  }
  return [dict keys $registers]
}

proc worst_hold {corner from} {
  set worst ""
  foreach path [find_timing_paths -path_delay min -corner $corner -from $from] {
    set slack [get_property $path slack]
    if {$worst eq "" || $slack < $worst} { set worst [format %.3f $slack] }
  }
  return $worst
}

proc report_clock_quality {stage} {
  sta::worst_slack_cmd max
  set block [ord::get_db_block]

  # Insertion delay and skew over each clock's registers
  set report [open $::out/${stage}_clocks.txt w]
  set means [dict create]
  foreach clock {clk_core clk_host} {
    lassign [::clock_arrival::measure $clock] name pins clock_means
    dict set means $clock $clock_means
    foreach corner {slow fast} {
      set times [lmap {pin corners} $pins { expr {[dict get $corners $corner] * 1e9} }]
      puts $report [format "%-8s %-4s registers %5d  insertion min %.3f mean %.3f max %.3f ns  skew %.3f ns" $clock $corner \
        [llength $times] [tcl::mathfunc::min {*}$times] [expr {[dict get $clock_means $corner] * 1e9}] \
        [tcl::mathfunc::max {*}$times] [expr {[tcl::mathfunc::max {*}$times] - [tcl::mathfunc::min {*}$times]}]]
    }
  }
  close $report

  # Each SRAM's clock pin against its read registers
  set report [open $::out/${stage}_sram_skew.txt w]
  set worst 0.0
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} { continue }
    set name [$inst getName]
    set registers [sram_read_registers $inst]
    foreach corner {slow fast} {
      set sram_time [dict get [clock_arrivals $name/A_CLK] $corner]
      set offsets [lmap register $registers { expr {[dict get [clock_arrivals [$register getName]/CLK] $corner] - $sram_time} }]
      set skew [tcl::mathfunc::max {*}[lmap offset $offsets { expr {abs($offset)} }]]
      set worst [expr {max($worst, $skew)}]
      puts $report [format "%-32s %-4s clock %.3f ns  read registers %2d at %+.3f to %+.3f ns  skew %.3f ns %s" \
        [string map {\\ {}} $name] $corner $sram_time [llength $registers] [tcl::mathfunc::min {*}$offsets] \
        [tcl::mathfunc::max {*}$offsets] $skew [expr {$skew <= $::sram_skew_limit ? "" : "OVER"}]]
    }
  }
  puts $report [format "worst %.3f ns, limit %.3f ns" $worst $::sram_skew_limit]
  close $report

  # Port registers against the mean arrival of their clock
  set report [open $::out/${stage}_port_skew.txt w]
  foreach {clock patterns} {
    clk_core {in_* out_* est_* scan_in* scan_out*}
    clk_host {host_*}
  } {
    set registers [port_registers $patterns]
    set period [get_property [get_clocks $clock] period]
    set limit [expr {max($::port_skew_pct / 100.0 * $period, $::port_skew_limit)}]
    foreach corner {slow fast} {
      set mean [expr {[dict get $means $clock $corner] * 1e9}]
      set offsets {}
      foreach register $registers {
        set times [clock_arrivals $register/CLK $clock]
        if {[dict exists $times $corner]} { lappend offsets [expr {[dict get $times $corner] - $mean}] }
      }
      set worst [tcl::mathfunc::max {*}[lmap offset $offsets { expr {abs($offset)} }]]
      puts $report [format "%-8s %-4s mean %.3f ns  port registers %4d at %+.3f to %+.3f ns from the mean  skew %.3f ns  worst %.3f of %.3f ns %s" \
        $clock $corner $mean [llength $offsets] [tcl::mathfunc::min {*}$offsets] [tcl::mathfunc::max {*}$offsets] \
        [expr {[tcl::mathfunc::max {*}$offsets] - [tcl::mathfunc::min {*}$offsets]}] $worst $limit \
        [expr {$worst <= $limit ? "" : "OVER"}]]
    }
  }
  close $report

  # Slack at both corners
  # scan_en and test_mode are free in the flow's constraints but held by case analysis in every sign-off mode, so
  # hold is also given without the paths that start at them.
  set report [open $::out/${stage}_timing.txt w]
  foreach {corner check} {slow max fast max slow min fast min} {
    puts $report [format "%-4s %-3s worst %.3f ns, total negative %.3f ns" $corner $check \
      [sta::worst_slack -corner $corner -$check] [sta::total_negative_slack -corner $corner -$check]]
  }
  set inputs [lmap port [all_inputs] { expr {[get_full_name $port] in {scan_en test_mode} ? [continue] : $port} }]
  foreach corner {slow fast} {
    puts $report [format "%-4s min worst %s ns from registers, %s ns from ports other than scan_en and test_mode" $corner \
      [worst_hold $corner [all_registers -clock_pins]] [worst_hold $corner $inputs]]
  }
  close $report
  report_clock_skew > $::out/${stage}_clock_skew.txt

  # Clock gate outputs and their loads
  set report [open $::out/${stage}_clock_gates.txt w]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $::clock_gate_cell} { continue }
    set output [[$inst findITerm GCLK] getNet]
    puts $report [format "%s drives %s, %d loads, %.0f um" [string map {\\ {}} [$inst getName]] [$output getName] \
      [llength [clock_loads $output]] [net_span $output]]
    sta::redirect_string_begin
    report_slews [sta::find_pin [$inst getName]/GCLK]
    puts $report [string trimright [sta::redirect_string_end]]
  }
  close $report
  foreach name {clocks sram_skew port_skew timing clock_gates} {
    puts [string trimright [read [set file [open $::out/${stage}_$name.txt]]]]
    close $file
  }
}

# SRAMs whose clock pin lies more than the specification's limit from any of its read registers, at either corner.
proc sram_skew_misses {} {
  sta::worst_slack_cmd max
  set misses 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} { continue }
    set registers [sram_read_registers $inst]
    foreach corner {slow fast} {
      set sram_time [dict get [clock_arrivals [$inst getName]/A_CLK] $corner]
      set skew [tcl::mathfunc::max {*}[lmap register $registers {
        expr {abs([dict get [clock_arrivals [$register getName]/CLK] $corner] - $sram_time)} }]]
      if {$skew > $::sram_skew_limit} {
        incr misses
        break
      }
    }
  }
  return $misses
}

# SRAM CLOCK TRIM
# The read registers of an SRAM spread along its pin edge (784 um on a branch-metric SRAM), and so over leaves up to
# 0.4 ns apart. A read register whose clock comes more than the trim window before its SRAM's gets a leaf buffer in
# series, one for each leaf net, and an SRAM whose clock comes more than the window before its latest read register
# gets one on its own clock pin, until every read register lies within the window. The update command brings the
# parasitics up to date after each pass.
proc trim_sram_clocks {stage update} {
  set block [ord::get_db_block]
  set report [open $::out/${stage}_sram_trim.txt w]
  set total 0
  for {set pass 0} {$pass < 6} {incr pass} {
    sta::worst_slack_cmd max
    set trimmed 0
    foreach sram [$block getInsts] {
      if {![[$sram getMaster] isBlock]} { continue }
      set clock_pin [$sram findITerm A_CLK]
      set sram_time [dict get [clock_arrivals [$sram getName]/A_CLK] slow]
      set early [dict create]
      set latest $sram_time
      foreach register [sram_read_registers $sram] {
        set time [dict get [clock_arrivals [$register getName]/CLK] slow]
        if {$time < $sram_time - $::trim_window} { dict lappend early [[$register findITerm CLK] getNet] [$register findITerm CLK] }
        set latest [expr {max($latest, $time)}]
      }
      set groups [expr {$latest > $sram_time + $::trim_window ? [dict create [$clock_pin getNet] [list $clock_pin]] : $early}]
      dict for {net pins} $groups {
        set box [[lindex $pins 0] getBBox]
        insert_buffer -buffer_cell $::cts_leaf_buffer -net [$net getName] -load_pins [lmap pin $pins { sta::find_pin [pin_name $pin] }] \
          -location [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]]] -buffer_name clktrim -net_name clktrim_net
        incr trimmed
      }
      puts $report [format "pass %d %-32s clock %.3f ns, read registers up to %.3f ns, %d trim buffers" $pass \
        [string map {\\ {}} [$sram getName]] $sram_time $latest [dict size $groups]]
    }
    incr total $trimmed
    if {!$trimmed} { break }
    uplevel 1 $update
  }
  close $report
  return $total
}

source flow/extract.tcl

# PORT CLOCK TRIM
# Routed wires can leave some port registers' clocks well before the mean arrival that the port budgets refer to.
# Each port register of clk_core whose slow-corner clock comes more than the window before the mean gets a leaf
# buffer in series, one for each leaf net, and the pass repeats on the new arrivals. Returns the buffers inserted.
proc trim_port_clocks {stage window} {
  set report [open $::out/${stage}_port_trim.txt w]
  set total 0
  for {set pass 0} {$pass < 3} {incr pass} {
    sta::worst_slack_cmd max
    lassign [::clock_arrival::measure clk_core] name pins means
    set mean [expr {[dict get $means slow] * 1e9}]
    set early [dict create]
    foreach register [port_registers {in_* out_* est_* scan_in* scan_out*}] {
      set times [clock_arrivals $register/CLK]
      if {![dict exists $times slow] || [dict get $times slow] >= $mean - $window} { continue }
      set pin [sta::sta_to_db_pin [sta::find_pin $register/CLK]]
      dict lappend early [$pin getNet] $pin
    }
    dict for {net clock_pins} $early {
      set box [[lindex $clock_pins 0] getBBox]
      insert_buffer -buffer_cell $::cts_leaf_buffer -net [$net getName] -load_pins [lmap pin $clock_pins { sta::find_pin [pin_name $pin] }] \
        -location [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]]] -buffer_name clkport -net_name clkport_net
    }
    puts $report [format "pass %d mean %.3f ns, %d leaf nets with port registers more than %.3f ns early" $pass $mean [dict size $early] $window]
    incr total [dict size $early]
    if {![dict size $early]} { break }
  }
  close $report
  return $total
}

# LEGALIZATION CHECK
# A cell that the resizer placed itself can stay on top of a locked one, which the legalizer then leaves alone (five
# rebuffer cells in run r18). Where the check fails, every cell is legalized once more with none locked.
proc legal_or_again {} {
  if {![catch {check_placement -verbose} message]} { return }
  puts "LEGALIZATION AGAIN after: $message"
  detailed_placement -max_displacement {1000 500}
  check_placement -verbose
}

# ANTENNA REPAIR
# Diodes stand beside the gates they protect and join the domain of that region. One that lands across a domain
# boundary is moved into its region by the legalizer before any detailed route reaches it. A cell that the
# legalizer moves loses the wires of its nets, which the detailed router then routes again from their guides.
proc repair_antennas_in_domains {} {
  set block [ord::get_db_block]
  set before [dict create]
  foreach inst [$block getInsts] { dict set before $inst [$inst getLocation] }
  without_fences { repair_antennas $::antenna_diode -iterations $::antenna_iterations -ratio_margin $::antenna_margin }
  assign_domains
  detailed_placement
  set moved 0
  set unwired 0
  foreach inst [$block getInsts] {
    if {[dict exists $before $inst] && [dict get $before $inst] eq [$inst getLocation]} { continue }
    incr moved
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial] || [$net getWire] eq "NULL"} { continue }
      odb::dbWire_destroy [$net getWire]
      incr unwired
    }
  }
  puts "ANTENNA REPAIR cells new or moved $moved, nets unwired $unwired"
  check_placement -verbose
  connect_supplies
}

# DIODES AT THE SRAMS
# The antenna check on the database works from the SRAMs' abstracts. It does not see the metal and gates inside an
# SRAM (the abstracts give an input's inner metal up to 70 of the limit of 200, ANTENNAMAXAREACAR), nor the layer
# on which an SRAM's inner metal joins a gate or a driver; the GDS check (Makefile, check-antenna-gds) sees both. So
# every SRAM input has a diode of its own in front of the pin, just outside the halo, and every gate that an SRAM
# output drives has one beside it. A pin counts as protected when a diode on its net stands within
# macro_pin_diode_reach of the pin's centre (x plus y distance), and a gate when one stands within
# macro_load_diode_reach of the gate's centre. Each entry of the returned list is {net x y}: a pin or gate without
# one, and the lower left corner of its diode, in database units.
proc macro_diode_needs {} {
  set block [ord::get_db_block]
  set halo [ord::microns_to_dbu $::sram_halo]
  set row [ord::microns_to_dbu $::row_height]
  set pin_reach [ord::microns_to_dbu $::macro_pin_diode_reach]
  set load_reach [ord::microns_to_dbu $::macro_load_diode_reach]
  set width [[[ord::get_db] findMaster $::antenna_diode] getWidth]
  set needs {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} { continue }
    set macro [$inst getBBox]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial]} { continue }
      if {[$iterm isInputSignal]} {
        set pin [$iterm getBBox]
        set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
        set y [expr {([$pin yMin] + [$pin yMax]) / 2}]
        if {[net_has_diode $net $x $y $pin_reach]} { continue }
        set below [expr {$y < ([$macro yMin] + [$macro yMax]) / 2}]
        lappend needs [list $net [expr {$x - $width / 2}] [expr {$below ? [$macro yMin] - $halo - $row : [$macro yMax] + $halo}]]
      } elseif {[$iterm isOutputSignal]} {
        foreach load [$net getITerms] {
          set gate [$load getInst]
          if {![$load isInputSignal] || [[$gate getMaster] getName] eq $::antenna_diode || [[$gate getMaster] isBlock]} { continue }
          set box [$gate getBBox]
          set x [expr {([$box xMin] + [$box xMax]) / 2}]
          set y [expr {([$box yMin] + [$box yMax]) / 2}]
          if {[net_has_diode $net $x $y $load_reach]} { continue }
          lappend needs [list $net [$box xMax] [$box yMin]]
        }
      }
    }
  }
  return $needs
}

proc net_has_diode {net x y reach} {
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[[$inst getMaster] getName] ne $::antenna_diode} { continue }
    set box [$inst getBBox]
    set distance [expr {abs(([$box xMin] + [$box xMax]) / 2 - $x) + abs(([$box yMin] + [$box yMax]) / 2 - $y)}]
    if {$distance <= $reach} { return 1 }
  }
  return 0
}

# Adds the diodes that macro_diode_needs asks for, placed where it says but not legalized, and returns their number.
# The caller legalizes them, with the other cells locked, and routes their nets.
proc add_macro_diodes {} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $::antenna_diode]
  set index 0
  set added 0
  foreach need [macro_diode_needs] {
    lassign $need net x y
    while {[$block findInst sram_diode_$index] ne "NULL"} { incr index }
    set diode [odb::dbInst_create $block $master sram_diode_$index]
    $diode setLocation $x $y
    $diode setPlacementStatus PLACED
    [$diode findITerm A] connect $net
    incr added
  }
  return $added
}

# CLOCK NETS
proc driver_of {net} {
  foreach pin [$net getITerms] {
    if {[$pin isOutputSignal]} { return [$pin getInst] }
  }
  return ""
}

proc pin_of {inst output} {
  foreach pin [$inst getITerms] {
    if {[$pin isOutputSignal] == $output && ([$pin isInputSignal] || $output)} { return $pin }
  }
  return ""
}

proc is_buffer {inst} { return [string match sg13g2_buf_* [[$inst getMaster] getName]] }

proc clock_loads {net} {
  return [lmap pin [$net getITerms] { expr {[$pin isInputSignal] ? $pin : [continue]} }]
}

# A new clock buffer of the given cell on net input, driving the given load pins from beside the point x y (dbu).
# Both nets lose their wires, if routed. Returns the buffer.
proc new_clock_buffer {cell prefix input loads x y} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $cell]
  set buffer [odb::dbInst_create $block $master ${prefix}_[llength [$block getInsts]]]
  set output [odb::dbNet_create $block [$buffer getName]_net]
  $output setSigType CLOCK
  [pin_of $buffer 0] connect $input
  [pin_of $buffer 1] connect $output
  foreach pin $loads {
    set net [$pin getNet]
    $pin disconnect
    $pin connect $output
    if {$net ne "NULL" && [$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
  }
  if {[$input getWire] ne "NULL"} { odb::dbWire_destroy [$input getWire] }
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  set group [[[lindex $loads 0] getInst] getGroup]
  if {$group ne "NULL"} { $group addInst $buffer }
  return $buffer
}

# Half the perimeter of the box around a net's pins, in um.
proc net_span {net} {
  set boxes [lmap pin [$net getITerms] { $pin getBBox }]
  if {[llength $boxes] < 2} { return 0.0 }
  set xs [concat {*}[lmap box $boxes { list [$box xMin] [$box xMax] }]]
  set ys [concat {*}[lmap box $boxes { list [$box yMin] [$box yMax] }]]
  return [ord::dbu_to_microns [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] +
    [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]]
}

# CLOCK GATE DRIVERS
# Every clock gate other than the domain gate gets a leaf buffer of its own beside it, fed from the input of the
# buffer that drove it, so that the gate's clock pin sits on a short net. Returns the number of buffers.
proc drive_clock_gates {} {
  set block [ord::get_db_block]
  set added 0
  foreach gate [$block getInsts] {
    if {[[$gate getMaster] getName] ne $::clock_gate_cell || [$gate getName] eq $::domain_clock_gate} { continue }
    set clock_pin [$gate findITerm CLK]
    set driver [driver_of [$clock_pin getNet]]
    if {$driver eq "" || ![is_buffer $driver]} { continue }
    if {[llength [clock_loads [$clock_pin getNet]]] == 1 && [net_span [$clock_pin getNet]] <= $::clock_leaf_span} { continue }
    set box [$clock_pin getBBox]
    new_clock_buffer $::cts_leaf_buffer clkgate [[pin_of $driver 0] getNet] [list $clock_pin] [$box xMin] [$box yMin]
    incr added
  }
  return $added
}

# LEAF SPAN
# The tree builder clusters sinks by count and diameter, but later moves (gates, SRAMs, trunk registers) can leave a
# leaf net long. A leaf net (one that drives no buffer) whose pins span more than the limit (um, half perimeter) is cut in two along its longer
# side: a twin buffer on the same input takes the half farther from the driver, and stands at that half's centre.
# Returns the number of twins.
proc bound_clock_leaves {span} {
  set block [ord::get_db_block]
  set split 0
  for {set pass 0} {$pass < 3} {incr pass} {
    set cut 0
    foreach net [$block getNets] {
      if {[$net getSigType] ne "CLOCK"} { continue }
      set driver [driver_of $net]
      if {$driver eq "" || ![is_buffer $driver]} { continue }
      set loads [lmap pin [clock_loads $net] { expr {[[[$pin getInst] getMaster] getName] eq $::antenna_diode ? [continue] : $pin} }]
      if {[llength $loads] < 2 || [net_span $net] <= $span} { continue }
      if {[llength [lmap pin $loads { expr {[is_buffer [$pin getInst]] ? $pin : [continue]} }]]} { continue }
      set boxes [lmap pin $loads { $pin getBBox }]
      set xs [lmap box $boxes { $box xMin }]
      set ys [lmap box $boxes { $box yMin }]
      set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
      lassign [$driver getLocation] dx dy
      set origin [expr {$axis ? $dy : $dx}]
      set ordered [lsort -integer -index 1 [lmap pin $loads box $boxes {
        list $pin [expr {abs(($axis ? [$box yMin] : [$box xMin]) - $origin)}]
      }]]
      set far [lmap entry [lrange $ordered [expr {[llength $ordered] / 2}] end] { lindex $entry 0 }]
      set cx [expr {round([tcl::mathop::+ {*}[lmap pin $far { [$pin getBBox] xMin }]] / double([llength $far]))}]
      set cy [expr {round([tcl::mathop::+ {*}[lmap pin $far { [$pin getBBox] yMin }]] / double([llength $far]))}]
      set before [net_span $net]
      set twin [new_clock_buffer [[$driver getMaster] getName] clkspan [[pin_of $driver 0] getNet] $far $cx $cy]
      puts [format "CLOCK LEAF SPAN %s spanned %.0f um, %d loads moved to %s" [$net getName] $before [llength $far] [$twin getName]]
      incr cut
    }
    incr split $cut
    if {!$cut} { break }
  }
  return $split
}

# CLOCK FANOUT
# The tree builder can give a root buffer more loads than Liberty's fanout limit (16 on one branch-metric pin
# gate). Each clock buffer over the limit gets a twin of the same size on the same input, placed beside it, which
# takes the loads of the east half; both nets lose their wires, if routed, so that the router joins them again.
# Returns the number of buffers split.
proc split_clock_fanout {limit} {
  set block [ord::get_db_block]
  set split 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![string match sg13g2_buf_* [$master getName]]} { continue }
    set output [lindex [lmap it [$inst getITerms] { expr {[$it isOutputSignal] ? $it : [continue]} }] 0]
    set input [lindex [lmap it [$inst getITerms] { expr {[$it isInputSignal] ? $it : [continue]} }] 0]
    if {$output eq "" || $input eq "" || [$output getNet] eq "NULL" || [[$output getNet] getSigType] ne "CLOCK"} { continue }
    set net [$output getNet]
    set loads [lmap it [$net getITerms] { expr {[$it isInputSignal] && [[[$it getInst] getMaster] getName] ne $::antenna_diode ? $it : [continue]} }]
    if {[llength $loads] <= $limit} { continue }
    set ordered [lsort -integer -index 1 [lmap it $loads { list $it [[$it getBBox] xMin] }]]
    set moved [lmap entry [lrange $ordered [expr {[llength $ordered] / 2}] end] { lindex $entry 0 }]
    set twin [odb::dbInst_create $block $master clksplit_[llength [$block getInsts]]]
    set twin_net [odb::dbNet_create $block [$twin getName]_net]
    $twin_net setSigType CLOCK
    lassign [$inst getLocation] x y
    $twin setOrient [$inst getOrient]
    $twin setLocation [expr {$x + [$master getWidth]}] $y
    $twin setPlacementStatus PLACED
    foreach it [$twin getITerms] {
      if {[$it isInputSignal]} { $it connect [$input getNet] }
      if {[$it isOutputSignal]} { $it connect $twin_net }
    }
    foreach it $moved {
      $it disconnect
      $it connect $twin_net
    }
    foreach wired [list $net [$input getNet]] {
      if {[$wired getWire] ne "NULL"} { odb::dbWire_destroy [$wired getWire] }
    }
    puts [format "CLOCK FANOUT %s had %d loads, %d moved to %s" [$inst getName] [llength $loads] [llength $moved] [$twin getName]]
    incr split
  }
  return $split
}

# WEAK DRIVERS
# A small gate or a delay cell that drives a routed net across an SRAM row, where no repeater can stand, stays over
# its slew or capacitance limit after repair_design (4.4 ns of slew against 2.5 ns in run r13). The driver of each
# net that the routed parasitics still show over a limit gets a buffer beside it, which takes all of the net's loads.
# Clock nets and nets driven from ports are left alone. Returns the number of buffers.
proc buffer_weak_drivers {buffer_cell report_file} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $buffer_cell]
  if {$master eq "NULL"} { error "no cell $buffer_cell" }
  report_check_types -max_slew -max_capacitance -violators > $report_file
  set nets [dict create]
  set file [open $report_file]
  while {[gets $file line] >= 0} {
    if {![string match *VIOLATED* $line]} { continue }
    if {![regexp {^(\S+)\s+[-0-9.e]+\s+[-0-9.e]+\s+[-0-9.e]+ \(VIOLATED\)$} [string trim $line] -> name]} {
      error "unread line in $report_file: $line"
    }
    set pin [sta::find_pin $name]
    if {$pin eq "NULL"} { error "pin $name of $report_file not found" }
    set net [$pin net]
    if {$net ne "NULL"} { dict set nets [sta::sta_to_db_net $net] $net }
  }
  close $file
  set inserted 0
  dict for {db_net net} $nets {
    if {[$db_net getSigType] ne "SIGNAL"} { continue }
    set ports [$db_net getBTerms]
    if {[llength [lmap bterm $ports { expr {[$bterm getIoType] eq "INPUT" ? $bterm : [continue]} }]]} { continue }
    set drivers [lmap it [$db_net getITerms] { expr {[$it isOutputSignal] ? $it : [continue]} }]
    if {[llength $drivers] != 1} { continue }
    set driver [[lindex $drivers 0] getInst]
    set loads [lmap it [$db_net getITerms] { expr {[$it isInputSignal] ? $it : [continue]} }]

    # A net from the switched domain leaves it only through clamps. Its buffer joins the switched group, which
    # assign_domains gives a cell that drives switched cells and clamp inputs alone.
    if {[domain_group $driver] eq "switched" && [llength $ports] + [llength [lmap it $loads {
          expr {[domain_group [$it getInst]] ne "switched" && ![clamp_input $it] ? $it : [continue]} }]]} { continue }

    # insert_buffer stops this OpenROAD with a segmentation fault while naming the buffer, so the buffer is
    # made here: the driver keeps the net up to the buffer, and a new net carries the loads.
    set buffer [odb::dbInst_create $block $master weak_driver_[llength [$block getInsts]]]
    set load_net [odb::dbNet_create $block [$buffer getName]_net]
    lassign [$driver getLocation] x y
    $buffer setOrient [$driver getOrient]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    foreach it $loads {
      $it disconnect
      $it connect $load_net
    }
    foreach bterm $ports { $bterm connect $load_net }
    foreach it [$buffer getITerms] {
      if {[$it isInputSignal]} { $it connect $db_net }
      if {[$it isOutputSignal]} { $it connect $load_net }
    }
    if {[$db_net getWire] ne "NULL"} { odb::dbWire_destroy [$db_net getWire] }
    incr inserted
  }
  return $inserted
}

# REGISTERS ON TRUNK NETS
# The tree builder hangs a few registers on nets that also feed leaf buffers. Such a net can run across an SRAM row
# (177 ps of slew at one register's clock pin, typical corner, run r13), and the register is clocked a buffer
# early. Each such register that stands farther than reach (um) from the net's driver moves to the nearest leaf
# buffer on the same net that has room under the fanout limit and stays within the leaf span with it; where none
# does, it gets a leaf buffer of its own beside it (in run r16 a moved register made a leaf 187.8 ps slow at the
# typical corner). Returns the number of registers moved.
proc hang_trunk_registers {limit reach} {
  set block [ord::get_db_block]
  set reach [ord::microns_to_dbu $reach]
  set moved 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} { continue }
    set buffers {}
    set registers {}
    set source ""
    foreach it [$net getITerms] {
      if {[$it isOutputSignal]} { set source [$it getInst] }
      if {![$it isInputSignal]} { continue }
      set master [[$it getInst] getMaster]
      if {[string match clkbuf_leaf_* [[$it getInst] getName]]} {
        lappend buffers [$it getInst]
      } elseif {[string match sg13g2_buf_* [$master getName]]} {
        continue
      } elseif {![$master isBlock] && [$master getName] ne $::antenna_diode && [$master getName] ne $::clock_gate_cell} {
        lappend registers $it
      }
    }
    if {![llength $buffers] || ![llength $registers] || $source eq ""} { continue }
    lassign [$source getLocation] source_x source_y
    foreach it $registers {
      lassign [[$it getInst] getLocation] x y
      if {abs($x - $source_x) + abs($y - $source_y) <= $reach} { continue }
      set nearest ""
      foreach buffer $buffers {
        set leaf [[pin_of $buffer 1] getNet]
        if {$leaf eq "NULL" || [llength [$leaf getITerms]] - 1 >= $limit} { continue }
        set boxes [concat [list [$it getBBox]] [lmap pin [$leaf getITerms] { $pin getBBox }]]
        set xs [concat {*}[lmap box $boxes { list [$box xMin] [$box xMax] }]]
        set ys [concat {*}[lmap box $boxes { list [$box yMin] [$box yMax] }]]
        set span [ord::dbu_to_microns [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] +
          [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]]
        if {$span > $::clock_leaf_span} { continue }
        lassign [$buffer getLocation] bx by
        set distance [expr {abs($bx - $x) + abs($by - $y)}]
        if {$nearest eq "" || $distance < [lindex $nearest 0]} { set nearest [list $distance $leaf] }
      }
      if {$nearest eq ""} {
        set buffer [new_clock_buffer $::cts_leaf_buffer clktrunk $net [list $it] $x $y]
        set target [[pin_of $buffer 1] getNet]
      } else {
        set target [lindex $nearest 1]
        $it disconnect
        $it connect $target
        foreach wired [list $net $target] {
          if {[$wired getWire] ne "NULL"} { odb::dbWire_destroy [$wired getWire] }
        }
      }
      puts [format "TRUNK REGISTER %s moved from %s to %s" [[$it getInst] getName] [$net getName] [$target getName]]
      incr moved
    }
  }
  return $moved
}
