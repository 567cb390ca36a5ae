source [file dirname [info script]]/settings.tcl
source [file dirname [info script]]/common.tcl
set_thread_count $thread_count

# one corner a session, or the fast view takes the slow clock-to-output
set corners [list $::env(VIEW_CORNER)]
read_kit
read_db $layout_dir/10_final.odb
read_spef $layout_dir/10_final.spef

# the functional hand-off constraints, without the driving cells, which the level above gives.
# the model's checks take their derates, its delay arcs are nominal and take the level above's
proc set_driving_cell {args} {}
read_sdc $layout_dir/${design}_func.sdc
if {[info exists ::env(VIEW_HOOKS)] && $::env(VIEW_HOOKS) ne ""} {
  source $::env(VIEW_HOOKS)
}

write_timing_model -corner $::env(VIEW_CORNER) -library_name ${design}_$::env(VIEW_CORNER) \
  $layout_dir/${design}_$::env(VIEW_CORNER).lib
