source [file dirname [info script]]/settings.tcl
source [file dirname [info script]]/common.tcl
set_thread_count $thread_count
open_stage 9_eco 1

# every row filled, decaps where there is room, each in the threshold flavours of the cells
set fillers {}
foreach flavor $vt_flavors {
  foreach cell $fill_cells { lappend fillers ${cell}_ASAP7_75t_$flavor }
}
filler_placement $fillers
global_connect
check_placement
check_supplies

extract_and_read $layout_dir/10_final.spef
report_stage 10_final
foreach corner $corners {
  report_clock_latency -scenes $corner >> $layout_dir/10_final.rpt
  report_clock_skew -scenes $corner >> $layout_dir/10_final.rpt
}

save_stage 10_final
write_abstract_lef -bloat_occupied_layers $layout_dir/10_final.lef
