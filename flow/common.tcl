proc liberty_files {tag} {
  global platform vt_flavors sram_lib
  set files {}
  foreach flavor $vt_flavors {
    foreach {group date} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
      lappend files $platform/lib/NLDM/asap7sc7p5t_${group}_${flavor}VT_${tag}_nldm_${date}.lib.gz
    }
    lappend files $platform/lib/NLDM/asap7sc7p5t_SEQ_${flavor}VT_${tag}_nldm_220123.lib
  }
  lappend files $sram_lib
}

proc read_kit {} {
  global platform tech_lef vt_flavors sram_lef corners corner_tag
  define_corners {*}$corners
  foreach corner $corners {
    foreach file [liberty_files [dict get $corner_tag $corner]] {
      read_liberty -corner $corner $file
    }
  }
  read_lef $tech_lef
  foreach flavor $vt_flavors {
    read_lef $platform/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
  }
  read_lef $sram_lef
}

proc read_constraints {} {
  global platform dont_use clock_layer
  read_sdc $::env(LAYOUT_SDC)
  source $platform/setRC.tcl
  foreach {layer resistance} $::layer_resistance {
    set_layer_rc -layer $layer -resistance $resistance -capacitance 0.15
  }
  set_wire_rc -clock -layer $clock_layer
  set_dont_use $dont_use
  if {[info exists ::env(LAYOUT_HOOKS)] && $::env(LAYOUT_HOOKS) ne ""} {
    source $::env(LAYOUT_HOOKS)
  }
}

# behind the clock tree the constraints count port budgets from its mean arrival
proc open_stage {name {tree_built 0}} {
  global layout_dir
  set ::clock_tree_built $tree_built
  read_kit
  read_db $layout_dir/$name.odb
  read_constraints
  if {$tree_built} { set_propagated_clock [all_clocks] }
}

proc extract_and_read {spef} {
  global platform corners
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $spef
  foreach corner $corners {
    read_spef -corner $corner $spef
  }
  read_sdc $::env(LAYOUT_SDC)
  set_propagated_clock [all_clocks]
}

proc save_stage {name} {
  global layout_dir
  write_db $layout_dir/$name.odb
  write_def $layout_dir/$name.def
  set physical {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} { lappend physical [$master getName] }
    }
  }
  write_verilog -remove_cells $physical $layout_dir/$name.v
}

# the delay cells pad hold with fewer cells than buffers do, and serve no other
# repair. ends that already meet the margin get no padding beyond it
proc repair_hold {{margin ""}} {
  if {$margin eq ""} { set margin $::hold_margin }
  unset_dont_use [get_lib_cells $::delay_cells]
  repair_timing -hold -hold_margin $margin -hold_missed_only
  set_dont_use [get_lib_cells $::delay_cells]
}

# the tester drives clk and pclk in phase in shift, where the paths between
# them are timed for hold; the functional constraints leave that check out
proc repair_hold_across_clocks {{margin ""}} {
  unset_path_exceptions -hold -from [get_clocks pclk] -to [get_clocks clk]
  unset_path_exceptions -hold -from [get_clocks clk] -to [get_clocks pclk]
  if {[dict exists $::shift_constant_inputs $::design]} {
    set_false_path -hold -from [get_ports [dict get $::shift_constant_inputs $::design]] -to [get_clocks clk]
  }
  repair_hold $margin
  read_sdc $::env(LAYOUT_SDC)
  set_propagated_clock [all_clocks]
}

# a repair can take out the buffer that buffer_ports put at a port, and leave the port on logic
# alone. such a port gets a buffer again; where every port keeps one, nothing changes
proc buffer_bare_ports {} {
  set added {}
  foreach term [[ord::get_db_block] getBTerms] {
    set net [$term getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || [$term getName] in {clk pclk}} continue
    set pins 0
    set buffers 0
    foreach pin [$net getITerms] {
      if {[$term getIoType] eq "INPUT" ? ![$pin isInputSignal] : ![$pin isOutputSignal]} continue
      incr pins
      if {[regexp {^(BUF|HB)} [[[$pin getInst] getMaster] getName]]} { incr buffers }
    }
    if {$pins == 0 || $buffers > 0} continue
    insert_buffer -buffer_cell $::port_buffer_cell -net $net -buffer_name port_buffer
    lappend added [$term getName]
  }
  if {[llength $added]} { puts "ports buffered again: $added" }
}

proc check_supplies {} {
  set open {}
  foreach inst [[ord::get_db_block] getInsts] {
    foreach term [$inst getITerms] {
      if {[$term getSigType] in {POWER GROUND} && [$term getNet] eq "NULL"} {
        lappend open "[$inst getName]/[[$term getMTerm] getName]"
      }
    }
  }
  if {[llength $open]} { error "[llength $open] supply pins unconnected, such as [lindex $open 0]" }
}

proc report_stage {name} {
  global layout_dir network_registers
  set report [open $layout_dir/$name.rpt w]
  foreach corner $::corners {
    puts $report "$corner setup wns [format %.1f [sta::worst_slack -max -corner $corner]] tns [format %.1f [sta::total_negative_slack -max -corner $corner]]"
    puts $report "$corner hold wns [format %.1f [sta::worst_slack -min -corner $corner]] tns [format %.1f [sta::total_negative_slack -min -corner $corner]]"
  }
  set network [get_pins $network_registers/D]
  puts $report "operand network setup wns [format %.1f [tcl::mathfunc::min {*}[lmap pin $network {get_property $pin slack_max}]]]"
  close $report
  report_checks -path_delay max -to $network -format full_clock_expanded
  report_design_area
  report_worst_slack -max
  report_worst_slack -min
}

# scan chains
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

# scan flops of the functional clock, then those of the test clock domain
proc scan_flops {} {
  set clock_flops {}
  set test_clock_flops {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set port [clock_port $inst]
    if {$port eq $::test_clock_domain} {
      lappend test_clock_flops $inst
    } elseif {$port ne ""} {
      lappend clock_flops $inst
    } else {
      error "no clock port found behind [$inst getName]"
    }
  }
  list $clock_flops $test_clock_flops
}

# middle of the scan pins
proc scan_origin {} {
  set scan_x 0
  set scan_y 0
  for {set chain 0} {$chain < $::chain_count} {incr chain} {
    lassign [[[ord::get_db_block] findBTerm "scan_in\[$chain\]"] getFirstPinLocation] found x y
    set scan_x [expr {$scan_x + $x / double($::chain_count)}]
    set scan_y [expr {$scan_y + $y / double($::chain_count)}]
  }
  list $scan_x $scan_y
}

# clk flops on each chain; chain 0 also holds the test clock flops behind its lockup latch
proc chain_lengths {clock_count test_count} {
  set total [expr {$clock_count + $test_count}]
  set lengths {}
  for {set chain 0} {$chain < $::chain_count} {incr chain} {
    set length [expr {$total / $::chain_count + ($chain < $total % $::chain_count ? 1 : 0)}]
    if {$chain == 0} { set length [expr {$length - $test_count}] }
    lappend lengths $length
  }
  return $lengths
}

# each next one nearest to the one before, starting nearest to a point
proc nearest_first {insts x y} {
  set ordered {}
  set remaining [lmap inst $insts { list {*}[center $inst] $inst }]
  while {[llength $remaining]} {
    set best 0
    set best_distance inf
    set index 0
    foreach entry $remaining {
      set distance [expr {abs([lindex $entry 0] - $x) + abs([lindex $entry 1] - $y)}]
      if {$distance < $best_distance} { set best $index; set best_distance $distance }
      incr index
    }
    lassign [lindex $remaining $best] x y inst
    lappend ordered $inst
    set remaining [lreplace $remaining $best $best]
  }
  return $ordered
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

proc reconnect {term net} {
  if {[$term getNet] eq $net} return
  $term disconnect
  $term connect $net
}

# a lockup latch, open while its clock is low, placed by the flop that feeds it
proc lockup {name flop net} {
  set block [ord::get_db_block]
  set latch [$block findInst $name]
  if {$latch eq "NULL"} {
    set latch [odb::dbInst_create $block [[ord::get_db] findMaster $::lockup_latch] $name]
    [$latch findITerm Q] connect [odb::dbNet_create $block ${name}_q]
  }
  $latch setLocation {*}[$flop getLocation]
  $latch setPlacementStatus PLACED
  reconnect [$latch findITerm D] $net
  reconnect [$latch findITerm CLK] [[$flop findITerm CLK] getNet]
  [$latch findITerm Q] getNet
}

proc link_flops {flops net report chain} {
  foreach inst $flops {
    reconnect [$inst findITerm SI] $net
    set net [[$inst findITerm QN] getNet]
    puts $report "$chain [$inst getName]"
  }
  return $net
}

# chains from scan_in to scan_out; a second call restitches. the test clock
# flops sit inside chain 0, where it passes nearest them, between two lockup
# latches: one on clk ahead of them and one on their own clock behind them, so
# that scan_out[0] and the chain's end stay in the clk domain
proc stitch_chains {chains test_flops listing} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set report [open $listing w]
  for {set chain 0} {$chain < $::chain_count} {incr chain} {
    set flops [lindex $chains $chain]
    set net [port_net "scan_in\[$chain\]"]
    if {$chain == 0 && [llength $test_flops]} {
      set sum_x 0
      set sum_y 0
      foreach inst $test_flops {
        lassign [center $inst] x y
        set sum_x [expr {$sum_x + $x / double([llength $test_flops])}]
        set sum_y [expr {$sum_y + $y / double([llength $test_flops])}]
      }
      set split 0
      set best_distance inf
      for {set index 0} {$index < [llength $flops] - 1} {incr index} {
        lassign [center [lindex $flops $index]] x y
        set distance [expr {abs($x - $sum_x) + abs($y - $sum_y)}]
        if {$distance < $best_distance} { set split $index; set best_distance $distance }
      }
      set ahead [lrange $flops 0 $split]
      set behind [settle_end [lrange $flops [expr {$split + 1}] end]]
      set tail [nearest_first $test_flops {*}[center [lindex $ahead end]]]
      set net [link_flops $ahead $net $report $chain]
      set net [lockup scan_lockup [lindex $ahead end] $net]
      puts $report "$chain scan_lockup"
      set net [link_flops $tail $net $report $chain]
      set net [lockup scan_lockup_return [lindex $tail end] $net]
      puts $report "$chain scan_lockup_return"
      set flops [concat $ahead $behind]
      set net [link_flops $behind $net $report $chain]
    } else {
      set flops [settle_end $flops]
      set net [link_flops $flops $net $report $chain]
    }
    lset chains $chain $flops
    set last [lindex $flops end]

    # the scan output leaves its tie-off and takes the chain through a buffer
    set buffer [$block findInst "scan_out_buffer_$chain"]
    if {$buffer eq "NULL"} {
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
      set buffer [odb::dbInst_create $block [$db findMaster BUFx2_ASAP7_75t_L] "scan_out_buffer_$chain"]
      [$buffer findITerm Y] connect $out
    }
    $buffer setLocation {*}[$last getLocation]
    $buffer setPlacementStatus PLACED
    reconnect [$buffer findITerm A] $net
  }
  close $report
  global_connect
  return $chains
}
