# KIT VIEWS
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set tech_lef $platform_dir/lef/sg13g2_tech.lef
set cell_lef $platform_dir/lef/sg13g2_stdcell.lef
set cell_libs {
  slow sg13g2_stdcell_slow_1p08V_125C.lib
  fast sg13g2_stdcell_fast_1p32V_m40C.lib
}
set sram_corners {slow slow_1p08V_125C fast fast_1p32V_m55C}
set buffer_sram RM_IHPSG13_1P_512x32_c2_bm_bist
set metric_sram RM_IHPSG13_1P_256x64_c2_bm_bist

# SRAM views come from the kit's SRAM folder: the platform's copy of the 256x64 Liberty gives A_DOUT a maximum
# capacitance of 6.4e-14 pF, which no load can meet.
proc sram_view {master kind {corner ""}} {
  set path $::sram_dir/$kind/$master[expr {$kind eq "lef" ? ".lef" : "_$corner.lib"}]
  if {![file exists $path]} { error "no $kind view of $master for '$corner'" }
  return $path
}

# SYNTHESIS
set clock_period_ps 8695
set dont_use_cells {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2 sg13g2_sdf* sg13g2_antennanp sg13g2_fill_* sg13g2_decap_*}
set tie_high {sg13g2_tiehi L_HI}
set tie_low {sg13g2_tielo L_LO}

# FLOORPLAN
set target_utilization 0.53     ;# cells after scan and SRAMs, over the core
set core_rows 348               ;# fixed at RTL freeze (52.1% on the placed scan netlist); 0 derives the core from the utilization
set row_height 3.78
set site_width 0.48
set core_margin_x 30.24         ;# twice the y margin keeps the die 2:1
set core_margin_y 15.12
set strip_rows 16               ;# always-on south strip, 60.48 um
set west_block_width 249.6        ;# 520 sites: region edges on the site grid leave no sub-site gap between wells
set west_block_rows 120         ;# 453.6 um above the strip; even, so that the block meets the rows above on a VSS rail
set sram_halo 20.0
set buffer_channel 90.0
set metric_channel 100.0
set metric_inset 200.0          ;# from the core's west and east edges to each branch-metric pair
set region_gap 2.88             ;# keeps VDD and VDD_SW rails apart where the regions meet side by side
set west_block_units {u_aon.u_host* u_aon.u_regs.* u_aon.u_seq.* u_aon.u_core_rst.* u_aon.u_host_rst.* u_aon.u_sw_gate.* u_aon.u_ingress.*}
set pin_layer_south Metal2
set pin_layer_west Metal3
set pin_pitch_south 3.84
set pin_pitch_west 5.04

# POWER GRID
set strap_pitch 75.6
set tap_pad 5.9                 ;# TopMetal1 square at each tap, room for 3 x 3 TopVia2 at 1.96 um pitch, 0.5 um enclosure
set sram_strap_width 2.0
set sram_strap_pitch 16.0

# ROUTING
set signal_layers {Metal2 Metal5}
set track_layers {Metal1 Metal2 Metal3 Metal4 Metal5}
set layer_adjustment 0.3
set route_adjustments {Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15}
set antenna_diode sg13g2_antennanp
set antenna_iterations 5
set antenna_margin 10
set macro_pin_diode_reach 60.0  ;# um from an SRAM input pin to its diode: the 20 um halo, one row and room to legalize
set macro_load_diode_reach 30.0 ;# um from a gate that an SRAM output drives to its diode: legalization beside crowded read registers
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}

# SCAN
set scan_map {
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
  sg13g2_dfrbp_1 sg13g2_sdfrbp_1
  sg13g2_dfrbp_2 sg13g2_sdfrbp_2
}
set switched_chains 8           ;# chains 0 to 7
set core_chain 8
set host_chain 9

# PLACEMENT AND REPAIR
set place_density 0.60
set hold_margin 0.03
set detail_setup_margin 0.1    ;# ns, placed: the trellis loop lost 0.085 ns from placement to routing in run r16
# Margin of the electrical repair before routing, in percent of the Liberty limits. Routed nets of several hundred
# um came out with up to 1.6 times the placement estimate's capacitance (run r11); with 40, run r13 ended with 60
# slew and 11 capacitance misses at sign-off, against 77 and 32 in run r12 without a margin.
set repair_margin 40
set route_repair_margin 20     ;# percent of the Liberty limits at global route, where long nets read within 5% of extraction
set eco_hold_margin 0.08      ;# sign-off read hold 0.035 ns (r12) and 0.075 ns (r13) below the flow
set eco_rounds 3
set weak_driver_buffer sg13g2_buf_8
set repair_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2 sg13g2_antennanp}
set trellis_registers {u_sw.u_est.u_trellis.final_metrics*}
set thread_count [expr {[info exists ::env(FLOW_THREADS)] ? $::env(FLOW_THREADS) : 8}] ;# pinned, so that runs repeat

# CLOCK TREE
set domain_clock_gate u_aon.u_sw_gate.u_cell
set clock_gate_cell sg13g2_slgcp_1
set cts_cluster_size 8          ;# Liberty's fanout limit
set cts_cluster_diameter 60
set cts_buffers {sg13g2_buf_4 sg13g2_buf_8}
set cts_root_buffer sg13g2_buf_16
set cts_leaf_buffer sg13g2_buf_4
set cts_buffer_distance 200
set clock_leaf_span 150         ;# half perimeter of a leaf net's pins, um: eight sinks in the 60 um cluster diameter and their buffer
set cts_repair_tns 100
set sram_skew_limit 0.2         ;# SRAM clock pin against its read registers
set trim_window 0.1             ;# half of it, left to the trim of SRAM and read-register clocks
set port_skew_pct 3.0           ;# port registers from the mean, with macros
set port_skew_limit 0.5
set port_trim_window 0.3      ;# port registers earlier than this before the mean get a leaf buffer after routing
