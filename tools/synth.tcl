# gatesyn tools/synth.tcl TOP OUT_DIR SDC PARAMETERS FILES..
lassign $argv top out sdc parameters
set files [lrange $argv 4 end]
set platform $::env(FLOW_HOME)/platforms/asap7
set threads [expr {[info exists ::env(SYNTH_THREADS)] ? $::env(SYNTH_THREADS) : 4}]
file mkdir $out

# slow corner, lvt first: it sets the units and wins over slvt where cells tie
foreach vt {LVT SLVT} {
    foreach group {INVBUF SIMPLE AO OA} {
        read_liberty [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib.gz]
    }
    read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}
read_liberty $platform/lib/NLDM/fakeram_256x128.lib

read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
read_lef $platform/lef/fakeram_256x128.lef
flow_source $platform/setRC.tcl

# cells the layout can't take: fractional sizes crowd the pins, DFFHQx4 has no scan twin,
# scan flops and all but one clock gate are placed by later steps
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7* SDF* ICG*}
unset_dont_use ICGx1_ASAP7_75t_L
set_thread_count $threads

# registers pair by name with the rtl for the equivalence check and the netlist simulations
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# with SYNTH_WORDS set, the text is also written in word cells under the netlist's register names, as the
# reference of a proof that pairs registers. that file is written only without clock gates
if {[info exists ::env(SYNTH_WORDS)]} {
    set read_options {-undefined fixed}
    set synthesize_options [list -words $out/words.v]
} else {
    # registers that a level names keep their enables as multiplexers, where a gate would pass nearly every edge
    set ungated {}
    if {[info exists ::env(SYNTH_UNGATED)] && $::env(SYNTH_UNGATED) ne ""} {
        set channel [open $::env(SYNTH_UNGATED)]
        foreach line [split [read $channel] \n] {
            set line [string trim $line]
            if {$line ne "" && ![string match #* $line]} { lappend ungated $line }
        }
        close $channel
        if {![llength $ungated]} { error "no register patterns in $::env(SYNTH_UNGATED)" }
    }
    set_clock_gating -cells ICGx1_ASAP7_75t_L {*}[expr {[llength $ungated] ? [list -except $ungated] : {}}]
    set read_options {}
    set synthesize_options {}
}

set params {}
foreach assignment $parameters { lappend params -parameter $assignment }
read_rtl -top $top {*}$read_options {*}$params $files
read_sdc -read_dir /opt/signoff $sdc

synthesize -stages $out/stages {*}$synthesize_options
write_hints $out/hints
write_netlist $out/$top.v
report_results > $out/results.txt
report_cell_usage > $out/cells.txt
report_estimate -path_count 4 > $out/estimate.txt
report_checks -path_count 200 -format end > $out/endpoints.txt
report_checks -path_count 20 > $out/paths.txt

# the operand network apart from the rest
set network [get_pins -quiet *u_array.u_network.*/D]
if {[llength $network]} {
    report_checks -path_count 20 -format end -to $network > $out/network_endpoints.txt
    report_checks -path_count 4 -to $network > $out/network_paths.txt
}

# threshold mix
set counts [dict create]
foreach cell [get_cells *] {
    regexp {_(L|SL|R)$} [get_property $cell ref_name] -> flavor
    if {![info exists flavor]} { set flavor macro }
    dict incr counts $flavor
    unset flavor
}
set channel [open $out/vt.txt w]
dict for {flavor count} $counts {
    puts $channel [format "%-6s %7d %5.1f%%" $flavor $count [expr {100.0 * $count / [llength [get_cells *]]}]]
}
close $channel
