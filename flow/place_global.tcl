source [file dirname [info script]]/settings.tcl
source [file dirname [info script]]/common.tcl
set_thread_count $thread_count
open_stage 3_scan_swap

# a placement by wire length alone, which leaves the netlist as it is for stitching
set_routing_layers -signal $signal_layers -clock $clock_layers
global_placement -density $stitch_density
check_supplies

save_stage 4_place_global
