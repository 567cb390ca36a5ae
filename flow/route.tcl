source [file dirname [info script]]/settings.tcl
source [file dirname [info script]]/common.tcl
set_thread_count $thread_count
open_stage 7_cts 1

set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $layer_adjustment

# stops on any overflow, so detailed routing starts from a clean global route
global_route -congestion_report_file $layout_dir/8_route_congestion.rpt
estimate_parasitics -global_routing

global_route -start_incremental
repair_timing -setup -setup_margin $setup_margin
repair_hold $routed_hold_margin
repair_hold_across_clocks $routed_hold_margin
buffer_bare_ports
detailed_placement
global_route -end_incremental
check_placement
check_supplies

detailed_route -output_drc $layout_dir/8_route_drc.rpt -verbose 1
check_antennas

estimate_parasitics -global_routing
report_stage 8_route
save_stage 8_route
