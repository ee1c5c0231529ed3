# EXTRACTION
# Routed parasitics come from the kit's extraction rules, with the cut resistances of the technology LEF (which leaves
# out Via3's; it is taken as Via2's). The slow corner reads them with 1.12 times the extracted capacitance and the fast
# corner with 0.88 times, as the sign-off's corners take them, so that the flow's routed slack and the sign-off's
# agree. Files are written as NAME.spef (extracted), NAME_slow.spef and NAME_fast.spef in the folder given.
proc write_extracted_parasitics {dir name} {
  foreach {layer ohms} {Cont 22.0 Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2} {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
  }
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
  write_spef $dir/$name.spef
  set file [open $dir/$name.spef]
  set text [read $file]
  close $file
  if {[string first "*C_UNIT 1 PF" $text] < 0} { error "$dir/$name.spef has no capacitance unit of 1 PF to scale" }
  foreach {corner scale} {slow 1.12 fast 0.88} {
    set file [open $dir/${name}_$corner.spef w]
    puts -nonewline $file [string map [list "*C_UNIT 1 PF" "*C_UNIT $scale PF"] $text]
    close $file
  }
}
