source [file dirname [info script]]/settings.tcl
source [file dirname [info script]]/common.tcl
set_thread_count $thread_count
read_kit

# the patch's edits on the connections, and a scratch layout for the router in which every wire is held but
# those of the patch nets on the lower layers
set base $::env(ECO_BASE_DIR)/$design.def
set held_layers {V4 M5 V5 M6 V6 M7 V7 M8 V8 M9 V9}
set tap_layers {M2 M3 M4}
set command [list python3 [file dirname [info script]]/../scripts/eco_route.py hold --base $base \
  --edits $::env(PATCH_DIR)/edits.json --tech-lef $tech_lef --out $layout_dir/11_patch_held.def --plan $layout_dir/11_patch_plan.json]
foreach flavor $vt_flavors { lappend command --cell-lef $platform/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef }
foreach layer $held_layers { lappend command --held $layer }
foreach layer $tap_layers { lappend command --tap-layer $layer }
exec {*}$command >@ stdout
read_def $layout_dir/11_patch_held.def

# new wire on M2 to M4 alone
set_routing_layers -signal M2-M4
global_route -allow_congestion
detailed_route -no_timing -output_drc $layout_dir/11_patch_drc.rpt -verbose 1
write_def $layout_dir/11_patch_routed.def

exec python3 [file dirname [info script]]/../scripts/eco_route.py splice --base $base \
  --routed $layout_dir/11_patch_routed.def --plan $layout_dir/11_patch_plan.json --out $layout_dir/11_patch.def >@ stdout
write_db $layout_dir/11_patch.odb
