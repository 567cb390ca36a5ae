source [file dirname [info script]]/settings.tcl
source [file dirname [info script]]/common.tcl
set_thread_count $thread_count
set ::clock_tree_built 1
read_kit
read_def $layout_dir/11_patch.def
read_constraints
set_propagated_clock [all_clocks]
set_routing_layers -signal $signal_layers -clock $clock_layers

check_placement
extract_and_read $layout_dir/10_final.spef
report_stage 10_final
foreach corner $corners {
  report_clock_latency -scenes $corner >> $layout_dir/10_final.rpt
  report_clock_skew -scenes $corner >> $layout_dir/10_final.rpt
}

save_stage 10_final

# the abstract of a metal-only revision is its base's: the writer lists the supply pins first for a layout
# read from DEF, so the written one must hold the same lines, and the base's is handed off
write_abstract_lef -bloat_occupied_layers $layout_dir/10_final_written.lef
proc lef_lines {path} {
  set channel [open $path]
  set lines [lsort [split [read $channel] \n]]
  close $channel
  return $lines
}
set base_lef $::env(ECO_BASE_DIR)/10_final.lef
if {[lef_lines $layout_dir/10_final_written.lef] ne [lef_lines $base_lef]} {
  error "the abstract of the patched layout differs from its base's ($base_lef)"
}
file copy -force $base_lef $layout_dir/10_final.lef
