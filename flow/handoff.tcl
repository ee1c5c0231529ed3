# HAND-OFF VIEWS
# Writes the views that chip integration takes from the finished block into $HANDOFF_DIR. With HANDOFF_CORNER set,
# the session loads that corner's Liberty alone and writes the block's timing model for it: with several corners
# loaded, a model gets the slow corner's clock-to-output at the fast corner too. Without it, the session writes the
# abstract LEF and the extracted parasitics: bte.spef, and bte_slow.spef and bte_fast.spef for the corners.
source flow/settings.tcl
source flow/extract.tcl
set out $::env(FLOW_BUILD)
set dir $::env(HANDOFF_DIR)
set_thread_count $thread_count
file mkdir $dir

if {[info exists ::env(HANDOFF_CORNER)]} {
  set corner $::env(HANDOFF_CORNER)
  set sram_corner [dict get $sram_corners $corner]
  read_liberty $platform_dir/lib/[dict get $cell_libs $corner]
  foreach master [list $buffer_sram $metric_sram] { read_liberty [sram_view $master lib $sram_corner] }
  read_db $out/final.odb
  read_spef $dir/bte_$corner.spef
  # The model is written from the functional mode's constraints without the driving cell, which it would
  # otherwise count into every arc; the integration side sets its own drivers.
  read_sdc flow/bte_func.sdc
  read_sdc $dir/bte_interface_nodrive.sdc
  set_propagated_clock [all_clocks]
  write_timing_model -library_name bte_$corner -cell_name bte $dir/bte_$corner.lib
  puts "HANDOFF liberty $dir/bte_$corner.lib"
} else {
  read_lef $tech_lef
  read_lef $cell_lef
  read_db $out/final.odb
  write_abstract_lef -bloat_occupied_layers $dir/bte.lef
  write_extracted_parasitics $dir bte
  puts "HANDOFF lef $dir/bte.lef spef $dir/bte.spef"
}
