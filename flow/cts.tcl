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
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
  -sink_clustering_size $sink_cluster_size -sink_clustering_max_diameter $sink_cluster_diameter \
  {*}$clock_tree_options

# each SRAM clock pin gets a strong buffer of its own, fed from the net one
# level above the nearest leaf buffer of the register tree: the long wire
# and the pin's 25 fF then cost what the leaf level costs the registers
proc leaf_buffers {net} {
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
      set drives_registers 0
      foreach load [$out getITerms] {
        set master [[$load getInst] getMaster]
        if {[[$load getMTerm] getName] eq "CLK" && ![string match ICG* [$master getName]] && ![$master isBlock]} {
          set drives_registers 1
        }
      }
      if {$drives_registers} { lappend found $inst }
      lappend queue $out
    }
  }
  return $found
}

dict for {name net} $sram_clocks {
  set inst [$block findInst $name]
  set pin [$inst findITerm clk]
  lassign [$pin getAvgXY] found pin_x pin_y
  set best "NULL"
  set best_distance inf
  foreach buffer [leaf_buffers $net] {
    lassign [$buffer getLocation] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$distance < $best_distance} { set best $buffer; set best_distance $distance }
  }
  if {$best eq "NULL"} { error "no leaf buffer on [$net getName] for $name" }
  set tap [[$best findITerm A] getNet]
  foreach term [$tap getITerms] {
    if {[$term isOutputSignal] && [string match BUF* [[[$term getInst] getMaster] getName]]} {
      set tap [[[$term getInst] findITerm A] getNet]
    }
  }
  $pin connect $tap
  lassign [$inst getLocation] x y
  set side [expr {[$inst getOrient] in {R0 MX} ? -$macro_halo : $macro_halo}]
  insert_buffer -buffer_cell $sram_clock_buffer -load_pins [list "$name/clk"] \
    -location [list [expr {$pin_x / 1000.0 + $side}] [expr {$pin_y / 1000.0}]] -buffer_name sram_clock
  puts [format "cts: %s from %s, leaf %s %.1f um away" $name [$tap getName] [$best getName] [expr {$best_distance / 1000.0}]]
}

detailed_placement
estimate_parasitics -placement

# constraints again, now against the built tree, before repair
set ::clock_tree_built 1
read_sdc $::env(LAYOUT_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_latency
report_clock_skew

repair_timing -setup -setup_margin $setup_margin
repair_hold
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
