source [file dirname [info script]]/settings.tcl
source [file dirname [info script]]/common.tcl
set_thread_count $thread_count
open_stage 5_scan_stitch

set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $layer_adjustment

# timing-driven placement again, now with the chains in the netlist
global_placement -timing_driven -density $place_density

# spare cells for later metal-only changes, on the levels that take them
if {$design in $spare_levels} {
  source [file dirname [info script]]/spares.tcl
  insert_spares
}

# every port that switches meets a buffer of its own
buffer_ports -inputs -outputs
estimate_parasitics -placement
repair_design
detailed_placement

# setup at both corners; hold waits for the clock tree
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin
detailed_placement
check_placement
check_supplies

estimate_parasitics -placement
report_stage 6_place
save_stage 6_place
