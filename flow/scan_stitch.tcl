source [file dirname [info script]]/settings.tcl
source [file dirname [info script]]/common.tcl
set_thread_count $thread_count
open_stage 4_place_global

lassign [scan_flops] clock_flops test_clock_flops
puts "scan stitch: [llength $clock_flops] clk flops, [llength $test_clock_flops] $test_clock_domain flops"

# chains fan out from the scan pins in sectors of equal count; each runs out and back
lassign [scan_origin] scan_x scan_y
set by_angle {}
foreach inst $clock_flops {
  lassign [center $inst] x y
  lappend by_angle [list [expr {atan2($y - $scan_y, $x - $scan_x)}] [expr {hypot($x - $scan_x, $y - $scan_y)}] $inst]
}
set by_angle [lsort -real -index 0 $by_angle]

set chains {}
set start 0
foreach length [chain_lengths [llength $clock_flops] [llength $test_clock_flops]] {
  set sector [lrange $by_angle $start [expr {$start + $length - 1}]]
  incr start $length
  set half [expr {[llength $sector] / 2}]
  set outward [lsort -real -index 1 [lrange $sector 0 [expr {$half - 1}]]]
  set inward [lsort -real -decreasing -index 1 [lrange $sector $half end]]
  lappend chains [lmap entry [concat $outward $inward] { lindex $entry 2 }]
}

set chains [stitch_chains $chains $test_clock_flops $layout_dir/scan_chains.txt]
foreach flops $chains {
  puts -nonewline "[llength $flops] "
}
puts "clk flops in the chains, [llength $test_clock_flops] $test_clock_domain flops between lockup latches in chain 0"

save_stage 5_scan_stitch
