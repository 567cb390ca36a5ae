# gatesyn tools/eco_map.tcl OUT_DIR PATCH_V MODULE CELLS..: one module of the patch mapped onto the spare cells alone
lassign $argv out patch module
set cells [lrange $argv 3 end]
set platform $::env(FLOW_HOME)/platforms/asap7
file mkdir $out

foreach group {INVBUF SIMPLE AO OA} {
    read_liberty [glob $platform/lib/NLDM/asap7sc7p5t_${group}_LVT_SS_nldm_*.lib.gz]
}
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
set_dont_use *
foreach cell $cells { unset_dont_use $cell }

read_rtl -top $module $patch
synthesize
write_netlist $out/$module.v
report_cell_usage > $out/$module.cells.txt
