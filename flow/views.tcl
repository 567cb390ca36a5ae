source [file dirname [info script]]/settings.tcl
source [file dirname [info script]]/common.tcl
set_thread_count $thread_count

# one corner a session, or the fast view takes the slow clock-to-output
set corners [list $::env(VIEW_CORNER)]
set ::clock_tree_built 1
read_kit
read_db $layout_dir/10_final.odb
read_spef $layout_dir/10_final.spef
# the model leaves the input drivers to the level above, so the constraints'
# driving cells are passed over in this session
proc set_driving_cell {args} {}
read_constraints
set_propagated_clock [all_clocks]

write_timing_model -corner $::env(VIEW_CORNER) -library_name ${design}_$::env(VIEW_CORNER) \
  $layout_dir/${design}_$::env(VIEW_CORNER).lib
