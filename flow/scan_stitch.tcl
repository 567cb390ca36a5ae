source [file dirname [info script]]/settings.tcl
source [file dirname [info script]]/common.tcl
set_thread_count $thread_count
open_stage 4_place_global

set block [ord::get_db_block]
set db [ord::get_db]

proc center {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# the clock port behind a register, through buffers, inverters and clock gates
proc clock_port {inst} {
  set net [[$inst findITerm CLK] getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] }
    }
    set next "NULL"
    foreach term [$net getITerms] {
      if {![$term isOutputSignal]} continue
      foreach input [[$term getInst] getITerms] {
        if {[$input isInputSignal] && [$input getNet] ne "NULL" && [[$input getMTerm] getName] in {A CLK}} {
          set next [$input getNet]
        }
      }
    }
    set net $next
  }
  return ""
}

proc port_net {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $bterm connect $net
  }
  return $net
}

# scan flops by clock domain
set clock_flops {}
set test_clock_flops {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set port [clock_port $inst]
  if {$port eq $test_clock_domain} {
    lappend test_clock_flops $inst
  } elseif {$port ne ""} {
    lappend clock_flops $inst
  } else {
    error "no clock port found behind [$inst getName]"
  }
}
set total [expr {[llength $clock_flops] + [llength $test_clock_flops]}]
puts "scan stitch: [llength $clock_flops] clk flops, [llength $test_clock_flops] $test_clock_domain flops"

# chains fan out from the scan pins in sectors of equal count; each runs out and back
set scan_x 0
set scan_y 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  lassign [[$block findBTerm "scan_in\[$chain\]"] getFirstPinLocation] found x y
  set scan_x [expr {$scan_x + $x / double($chain_count)}]
  set scan_y [expr {$scan_y + $y / double($chain_count)}]
}
set by_angle {}
foreach inst $clock_flops {
  lassign [center $inst] x y
  lappend by_angle [list [expr {atan2($y - $scan_y, $x - $scan_x)}] [expr {hypot($x - $scan_x, $y - $scan_y)}] $inst]
}
set by_angle [lsort -real -index 0 $by_angle]

set chains {}
set start 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set length [expr {$total / $chain_count + ($chain < $total % $chain_count ? 1 : 0)}]
  if {$chain == 0} { set length [expr {$length - [llength $test_clock_flops]}] }
  set sector [lrange $by_angle $start [expr {$start + $length - 1}]]
  incr start $length
  set half [expr {[llength $sector] / 2}]
  set outward [lsort -real -index 1 [lrange $sector 0 [expr {$half - 1}]]]
  set inward [lsort -real -decreasing -index 1 [lrange $sector $half end]]
  lappend chains [lmap entry [concat $outward $inward] { lindex $entry 2 }]
}

# the pclk flops end chain 0, nearest first from its last clk flop
set previous [lindex $chains 0 end]
set remaining $test_clock_flops
set tail {}
while {[llength $remaining]} {
  lassign [center $previous] px py
  set best ""
  set best_distance inf
  foreach inst $remaining {
    lassign [center $inst] x y
    set distance [expr {abs($x - $px) + abs($y - $py)}]
    if {$distance < $best_distance} { set best $inst; set best_distance $distance }
  }
  lappend tail $best
  set remaining [lsearch -all -inline -not -exact $remaining $best]
  set previous $best
}

# no chain ends on the first stage of a synchronizer
proc settle_end {chain} {
  set last [expr {[llength $chain] - 1}]
  for {set index $last} {$index >= 0} {incr index -1} {
    if {![string match $::synchronizer_first_stage [[lindex $chain $index] getName]]} break
  }
  if {$index < 0} { error "chain holds only synchronizer first stages" }
  if {$index < $last} {
    set inst [lindex $chain $index]
    set chain [linsert [lreplace $chain $index $index] end $inst]
  }
  return $chain
}

proc link {from_net to_inst} {
  set si [$to_inst findITerm SI]
  $si disconnect
  $si connect $from_net
}

set latch_master [$db findMaster $lockup_latch]
set buffer_master [$db findMaster BUFx2_ASAP7_75t_L]
set report [open $layout_dir/scan_chains.txt w]
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set flops [lindex $chains $chain]
  if {$chain == 0 && [llength $tail]} {
    set tail [settle_end $tail]
  } else {
    set flops [settle_end $flops]
  }
  lset chains $chain $flops

  set net [port_net "scan_in\[$chain\]"]
  foreach inst $flops {
    link $net $inst
    set net [[$inst findITerm QN] getNet]
    puts $report "$chain [$inst getName]"
  }

  # lockup latch, open while clk is low, ahead of the pclk flops
  if {$chain == 0 && [llength $tail]} {
    set last [lindex $flops end]
    set latch [odb::dbInst_create $block $latch_master scan_lockup]
    $latch setLocation {*}[[lindex $tail 0] getLocation]
    $latch setPlacementStatus PLACED
    [$latch findITerm D] connect $net
    [$latch findITerm CLK] connect [[$last findITerm CLK] getNet]
    set net [odb::dbNet_create $block scan_lockup_q]
    [$latch findITerm Q] connect $net
    puts $report "$chain scan_lockup"
    foreach inst $tail {
      link $net $inst
      set net [[$inst findITerm QN] getNet]
      puts $report "$chain [$inst getName]"
    }
    set last [lindex $tail end]
  } else {
    set last [lindex $flops end]
  }

  # the scan output leaves its tie-off and takes the chain through a buffer
  set bterm [$block findBTerm "scan_out\[$chain\]"]
  set old [$bterm getNet]
  if {$old ne "NULL"} {
    $bterm disconnect
    if {[llength [$old getBTerms]] == 0} {
      set loads [lmap term [$old getITerms] { if {[$term isOutputSignal]} continue; set term }]
      if {![llength $loads]} {
        foreach term [$old getITerms] { odb::dbInst_destroy [$term getInst] }
        odb::dbNet_destroy $old
      }
    }
  }
  set out [odb::dbNet_create $block "scan_out_$chain"]
  $bterm connect $out
  set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$chain"]
  $buffer setLocation {*}[$last getLocation]
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $out
}
close $report
global_connect

foreach flops $chains {
  puts -nonewline "[llength $flops] "
}
puts "flops in the chains, [llength $tail] of them behind the lockup latch"

save_stage 5_scan_stitch
