source [file dirname [info script]]/settings.tcl
source [file dirname [info script]]/common.tcl
set_thread_count $thread_count
open_stage 8_route 1
set_routing_layers -signal $signal_layers -clock $clock_layers

extract_and_read $layout_dir/9_eco_before.spef
report_stage 9_eco_before

# one round of repair on extracted wires; a design that meets setup and the
# eco hold margin passes through unchanged
set missed 0
foreach corner $corners {
  if {[sta::worst_slack -max -corner $corner] < 0 || [sta::worst_slack -min -corner $corner] < $eco_hold_margin} { set missed 1 }
}
if {$missed} {
  global_route -start_incremental
  repair_timing -setup -setup_margin $setup_margin
  repair_hold $eco_hold_margin
  repair_hold_across_clocks $eco_hold_margin
  buffer_bare_ports
  detailed_placement
  global_route -end_incremental
  detailed_route -output_drc $layout_dir/9_eco_drc.rpt -verbose 1
  check_antennas
  extract_and_read $layout_dir/9_eco.spef
}

check_placement
check_supplies
report_stage 9_eco
save_stage 9_eco
