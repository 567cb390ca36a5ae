source [file dirname [info script]]/settings.tcl
source [file dirname [info script]]/common.tcl
set_thread_count $thread_count
open_stage 6_place
set_routing_layers -signal $signal_layers -clock $clock_layers
set block [ord::get_db_block]

# the SRAM clock pins leave the clock net while the tree is built, or the
# builder gives them a macro tree of their own that arrives early
set sram_clocks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $sram_master} continue
  set term [$inst findITerm clk]
  dict set sram_clocks [$inst getName] [$term getNet]
  $term disconnect
}

if {![info exists clock_tree_options]} { set clock_tree_options {} }
set root_buffers [expr {[dict exists $clock_root_sizes $design] ? [dict get $clock_root_sizes $design] : $clock_root_buffer}]
clock_tree_synthesis -root_buf $root_buffers -buf_list $clock_buffers \
  -sink_clustering_size $sink_cluster_size -sink_clustering_max_diameter $sink_cluster_diameter \
  {*}$clock_tree_options

# constraints again, now against the built tree
set ::clock_tree_built 1
read_sdc $::env(LAYOUT_SDC)
set_propagated_clock [all_clocks]

# mean clock arrival of a clock's registers by corner
proc mean_arrival {clock} {
  set means {}
  dict for {corner pins} [::clock_arrival::sinks $clock] {
    set times [lmap {pin time} $pins { if {[string match *u_macro/clk [get_full_name $pin]]} continue; set time }]
    dict set means $corner [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  }
  return $means
}

# buffers at a clock port, one at a time, until the clock's mean register arrival at SS comes within
# half a buffer of the target. returns the buffer count and the last mean by corner
proc delay_port {clock target cell limit} {
  set net [[[ord::get_db_block] findBTerm $clock] getNet]
  set previous ""
  set delays 0
  while {1} {
    estimate_parasitics -placement
    set mean [mean_arrival $clock]
    set gap [expr {$target - [dict get $mean slow]}]
    set step [expr {$previous eq "" ? 0 : $previous - $gap}]
    if {$gap <= $step / 2.0 || $delays >= $limit} break
    insert_buffer -buffer_cell $cell -net $net -buffer_name ${clock}_delay -net_name ${clock}_delay
    incr delays
    set previous $gap
  }
  return [list $delays $mean]
}

# clk port delay, given back to the released arrival
if {[dict exists $clock_arrival_targets $design]} {
  set target [dict get $clock_arrival_targets $design clk]
  lassign [delay_port clk [dict get $target slow] $clock_delay_cell $clock_delay_limit] delays clk_mean
  puts [format "cts: clk delayed by %d buffers, mean arrival %.1f ps against %.1f ps at SS, %.1f against %.1f at FF" \
    $delays [dict get $clk_mean slow] [dict get $target slow] [dict get $clk_mean fast] [dict get $target fast]]
}

# the tester drives pclk and clk in phase in shift, where the paths between the
# domains are timed for hold, so the short pclk tree is delayed at its root to
# the clk tree's mean arrival, or to a level's own target
estimate_parasitics -placement
set clk_mean [mean_arrival clk]
set pclk_target [dict get $clk_mean slow]
if {[dict exists $clock_arrival_targets $design pclk]} {
  set pclk_target [dict get $clock_arrival_targets $design pclk slow]
}
lassign [delay_port pclk $pclk_target $pclk_delay_cell $pclk_delay_limit] delays pclk_mean
puts [format "cts: pclk delayed by %d buffers, mean arrival %.1f ps against %.1f ps of clk at SS, %.1f against %.1f at FF, target %.1f ps at SS" \
  $delays [dict get $pclk_mean slow] [dict get $clk_mean slow] [dict get $pclk_mean fast] [dict get $clk_mean fast] $pclk_target]

# buffers of the ungated tree below a net, with their output nets
proc tree_nets {net} {
  set found {}
  set queue [list $net]
  while {[llength $queue]} {
    set queue [lassign $queue current]
    foreach term [$current getITerms] {
      if {[$term isOutputSignal]} continue
      set inst [$term getInst]
      if {![string match BUF* [[$inst getMaster] getName]]} continue
      set out [[$inst findITerm Y] getNet]
      if {$out eq "NULL"} continue
      lappend found $inst $out
      lappend queue $out
    }
  }
  return $found
}

proc sta_pin {inst pin} {
  get_pins [string map {\[ \\\[ \] \\\]} [$inst getName]]/$pin
}

# rising clock arrival at a pin, midway between early and late
proc arrival {pin corner} {
  with_output_to_variable text { report_arrival -scene $corner -digits 3 $pin }
  if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    error "no clk arrival at [get_full_name $pin] in $corner"
  }
  expr {($early + $late) / 2}
}

# each SRAM clock pin gets a strong buffer of its own beside a buffer of the
# register tree. the tap is the one whose arrival, with the buffer and the wire
# to the pin, comes nearest the registers' mean at both corners
dict for {name net} $sram_clocks {
  set inst [$block findInst $name]
  set pin [$inst findITerm clk]
  lassign [$pin getAvgXY] found pin_x pin_y
  set taps {}
  foreach {buffer tap} [tree_nets $net] {
    if {[string match sram_clock* [$buffer getName]]} continue
    if {![string match $sram_tap_nets [$tap getName]]} continue
    lassign [$buffer getLocation] x y
    set distance [expr {(abs($x - $pin_x) + abs($y - $pin_y)) / 1000.0}]
    if {$distance <= $sram_tap_radius} { lappend taps [list $distance $buffer $tap] }
  }
  if {![llength $taps]} { error "no buffer of the tree within $sram_tap_radius um of $name" }
  set taps [lsort -real -index 0 $taps]
  lassign [lindex $taps 0] distance buffer tap
  $pin connect $tap
  insert_buffer -buffer_cell [lindex $sram_clock_buffers 0] -load_pins [list "$name/clk"] \
    -location [list [expr {$pin_x / 1000.0}] [expr {$pin_y / 1000.0}]] -buffer_name sram_clock
  foreach term [[$pin getNet] getITerms] {
    if {[$term isOutputSignal]} { dict set sram_taps $name [list $taps [$term getInst]] }
  }
}
estimate_parasitics -placement

set register_mean [mean_arrival clk]
puts [format "cts: register clock mean %.1f ps slow, %.1f ps fast" [dict get $register_mean slow] [dict get $register_mean fast]]

proc sram_error {name} {
  set inst [[ord::get_db_block] findInst $name]
  set worst 0
  foreach corner $::corners {
    set error [expr {[arrival [sta_pin $inst clk] $corner] - [dict get $::register_mean $corner]}]
    if {abs($error) > abs($worst)} { set worst $error }
  }
  return $worst
}

dict for {name entry} $sram_taps {
  lassign $entry taps sram_buffer
  set inst [$block findInst $name]
  set pin [sta_pin $inst clk]
  set best ""
  foreach cell $sram_clock_buffers {
    $sram_buffer swapMaster [[ord::get_db] findMaster $cell]

    # the buffer and its wire cost about what they cost at the nearest tap
    lassign [lindex $taps 0] distance buffer tap
    $sram_buffer setLocation {*}[$buffer getLocation]
    reconnect [$sram_buffer findITerm A] $tap
    estimate_parasitics -placement
    set delay {}
    foreach corner $corners {
      dict set delay $corner [expr {[arrival $pin $corner] - [arrival [sta_pin $buffer Y] $corner]}]
    }
    set ranked {}
    foreach entry $taps {
      lassign $entry distance buffer tap
      set worst 0
      foreach corner $corners {
        set error [expr {[arrival [sta_pin $buffer Y] $corner] + [dict get $delay $corner] - [dict get $register_mean $corner]}]
        if {abs($error) > abs($worst)} { set worst $error }
      }
      lappend ranked [list [expr {abs($worst)}] $buffer $tap]
    }

    # the best few by that guess are tried in place
    foreach entry [lrange [lsort -real -index 0 $ranked] 0 2] {
      lassign $entry guess buffer tap
      $sram_buffer setLocation {*}[$buffer getLocation]
      reconnect [$sram_buffer findITerm A] $tap
      estimate_parasitics -placement
      set error [sram_error $name]
      if {$best eq "" || abs($error) < abs([lindex $best 0])} { set best [list $error $cell $buffer $tap] }
    }
  }
  lassign $best error cell buffer tap
  $sram_buffer swapMaster [[ord::get_db] findMaster $cell]
  $sram_buffer setLocation {*}[$buffer getLocation]
  reconnect [$sram_buffer findITerm A] $tap
  puts [format "cts: %s by %s from %s beside %s, %+.1f ps from the register mean" $name $cell [$tap getName] [$buffer getName] $error]
}

# a row that ends at an SRAM's halo is fed by the strap beyond it alone, so a clock buffer at that end
# drops its rail further than any other cell does; on the levels named, the tree's buffers move out of
# the first strap pitch beside each SRAM
if {$design in $rail_end_levels} {
  set micron [[ord::get_db_tech] getDbUnitsPerMicron]
  set halo [expr {round($macro_halo * $micron)}]
  set reach [expr {round([dict get $strap_m5 pitch] * $micron)}]
  set ends {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    lappend ends [list [expr {[$box xMin] - $halo - $reach}] [$box yMin] [expr {[$box xMin] - $halo}] [$box yMax] west]
    lappend ends [list [expr {[$box xMax] + $halo}] [$box yMin] [expr {[$box xMax] + $halo + $reach}] [$box yMax] east]
  }
  set moved 0
  foreach inst [$block getInsts] {
    if {![string match clkbuf_* [$inst getName]]} continue
    set box [$inst getBBox]
    foreach end $ends {
      lassign $end x0 y0 x1 y1 side
      if {[$box xMax] <= $x0 || [$box xMin] >= $x1 || [$box yMax] <= $y0 || [$box yMin] >= $y1} continue
      set x [expr {$side eq "east" ? $x1 : $x0 - [$box dx]}]
      $inst setLocation $x [$box yMin]
      incr moved
      break
    }
  }
  puts "cts: $moved clock buffers moved off the rail ends beside the SRAMs"
}
detailed_placement
estimate_parasitics -placement

# scan chains again, leaf by leaf of the tree: neighbours in a chain share a
# clock buffer, so their shift paths need little hold repair
lassign [scan_flops] clock_flops test_clock_flops
set leaves {}
foreach inst $clock_flops {
  dict lappend leaves [[$inst findITerm CLK] getNet] $inst
}
lassign [scan_origin] scan_x scan_y
set by_angle {}
dict for {leaf flops} $leaves {
  set sum_x 0
  set sum_y 0
  foreach inst $flops {
    lassign [center $inst] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  set x [expr {$sum_x / [llength $flops]}]
  set y [expr {$sum_y / [llength $flops]}]
  lappend by_angle [list [expr {atan2($y - $scan_y, $x - $scan_x)}] [expr {hypot($x - $scan_x, $y - $scan_y)}] $flops]
}
set by_angle [lsort -real -index 0 $by_angle]

# leaves go to sectors of about equal count, each run out and back, and the
# sequence is cut to exact chain lengths
set lengths [chain_lengths [llength $clock_flops] [llength $test_clock_flops]]
set sequence {}
set sector {}
set count 0
set chain 0
set last [expr {[llength $by_angle] - 1}]
foreach entry $by_angle index [lsearch -all $by_angle *] {
  lappend sector $entry
  incr count [llength [lindex $entry 2]]
  if {$count >= [tcl::mathop::+ {*}[lrange $lengths 0 $chain]] || $index == $last} {
    set half [expr {[llength $sector] / 2}]
    foreach group [concat [lsort -real -index 1 [lrange $sector 0 [expr {$half - 1}]]] \
                          [lsort -real -decreasing -index 1 [lrange $sector $half end]]] {
      set from [expr {[llength $sequence] ? [center [lindex $sequence end]] : [list $scan_x $scan_y]}]
      lappend sequence {*}[nearest_first [lindex $group 2] {*}$from]
    }
    set sector {}
    incr chain
  }
}
set chains {}
set start 0
foreach length $lengths {
  lappend chains [lrange $sequence $start [expr {$start + $length - 1}]]
  incr start $length
}
set chains [stitch_chains $chains $test_clock_flops $layout_dir/scan_chains.txt]

# buffers that fed only the old scan inputs
set removed 0
set swept 1
while {$swept} {
  set swept 0
  foreach inst [$block getInsts] {
    if {![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]] || [$inst isDoNotTouch]} continue
    set out [[$inst findITerm Y] getNet]
    if {$out ne "NULL" && ([llength [$out getITerms]] > 1 || [llength [$out getBTerms]])} continue
    if {$out ne "NULL"} { odb::dbNet_destroy $out }
    odb::dbInst_destroy $inst
    incr removed
    set swept 1
  }
}
set changes 0
set wire 0
foreach flops $chains {
  set previous ""
  foreach inst $flops {
    if {$previous ne ""} {
      lassign [center $previous] px py
      lassign [center $inst] x y
      set wire [expr {$wire + abs($x - $px) + abs($y - $py)}]
      if {[[$inst findITerm CLK] getNet] ne [[$previous findITerm CLK] getNet]} { incr changes }
    }
    set previous $inst
  }
}
puts [format "cts: chains restitched by %d clock leaves, %d changes of leaf along them, %.0f um between flops, %d buffers removed" \
  [dict size $leaves] $changes [expr {$wire / 1000.0}] $removed]
detailed_placement

# port budgets against the finished tree, before repair
read_sdc $::env(LAYOUT_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_latency
report_clock_skew

repair_timing -setup -setup_margin $setup_margin
repair_hold
repair_hold_across_clocks
buffer_bare_ports
detailed_placement
check_placement
check_supplies

estimate_parasitics -placement
report_stage 7_cts
foreach corner $corners {
  report_clock_latency -scenes $corner >> $layout_dir/7_cts.rpt
  report_clock_skew -scenes $corner >> $layout_dir/7_cts.rpt
}
save_stage 7_cts
