source [file dirname [info script]]/settings.tcl
source [file dirname [info script]]/common.tcl
set_thread_count $thread_count
open_stage 3_scan_swap

# stages and the operand network in regions of their own. the placer keeps every other cell out of a
# region, so each region takes, beside its registers by name, their clock gates and the logic of
# their input cones that no earlier region took
proc cone_inputs {inst} {
  set nets {}
  foreach term [$inst getITerms] {
    if {![$term isInputSignal] || [$term isClocked]} continue
    set net [$term getNet]
    if {$net ne "NULL"} { lappend nets $net }
  }
  return $nets
}

proc net_driver {net} {
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} { return [$term getInst] }
  }
  return ""
}

set block [ord::get_db_block]
if {[dict exists $placement_regions $design]} {
  set owned [dict create]
  foreach {name pattern boxes} [dict get $placement_regions $design] {
    set region [odb::dbRegion_create $block $name]
    $region setRegionType INCLUSIVE
    set room 0
    foreach box $boxes {
      lassign [lmap value $box { expr {round($value * 1000)} }] x0 y0 x1 y1
      odb::dbBox_create $region $x0 $y0 $x1 $y1
      set room [expr {$room + ($x1 - $x0) * ($y1 - $y0) / 1e6}]
    }
    set members {}
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] isBlock] || ![regexp $pattern [$inst getName]]} continue
      lappend members $inst
    }
    set registers [llength $members]
    set queue {}
    foreach inst $members {
      dict set owned $inst $name
      lappend queue {*}[cone_inputs $inst]
      set clock [$inst findITerm CLK]
      if {$clock eq "NULL" || [$clock getNet] eq "NULL"} continue
      set gate [net_driver [$clock getNet]]
      if {$gate ne "" && [string match ICG* [[$gate getMaster] getName]] && ![dict exists $owned $gate]} {
        dict set owned $gate $name
        lappend members $gate
      }
    }
    while {[llength $queue]} {
      set queue [lassign $queue net]
      set driver [net_driver $net]
      if {$driver eq "" || [dict exists $owned $driver]} continue
      set master [$driver getMaster]
      if {[$master isBlock] || [regexp {^(DFF|SDF|DLL|DHL|ICG)} [$master getName]]} continue
      dict set owned $driver $name
      lappend members $driver
      lappend queue {*}[cone_inputs $driver]
    }
    set area 0
    foreach inst $members {
      $region addInst $inst
      set master [$inst getMaster]
      set area [expr {$area + [$master getWidth] * [$master getHeight] / 1e6}]
    }
    puts [format "place: region %s holds %d registers and %d other cells, %.0f of %.0f um2" \
      $name $registers [expr {[llength $members] - $registers}] $area $room]
  }
}

# a placement by wire length alone, which leaves the netlist as it is for stitching
set_routing_layers -signal $signal_layers -clock $clock_layers
global_placement -density $stitch_density
check_supplies

save_stage 4_place_global
