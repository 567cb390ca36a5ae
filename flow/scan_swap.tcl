source [file dirname [info script]]/settings.tcl
source [file dirname [info script]]/common.tcl
set_thread_count $thread_count
open_stage 2_pdn

set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]
set scan_twin [dict create {*}$scan_flops]

# every plain flop becomes its scan twin; the reset synchronizers have no twin and stay
set swapped 0
foreach inst [$block getInsts] {
  if {![regexp {^([A-Za-z0-9]+)(_ASAP7_75t_.*)$} [[$inst getMaster] getName] -> base suffix]} continue
  if {![dict exists $scan_twin $base] || [string match SDF* $base]} continue
  set twin [$db findMaster [dict get $scan_twin $base]$suffix]
  set name [$inst getName]
  set nets {}
  foreach term [$inst getITerms] {
    if {[$term getNet] ne "NULL"} { dict set nets [[$term getMTerm] getName] [$term getNet] }
  }
  if {![dict exists $nets QN]} {
    dict set nets QN [odb::dbNet_create $block ${name}_scan_out]
  }
  set location [$inst getLocation]
  set orientation [$inst getOrient]
  odb::dbInst_destroy $inst
  set scan [odb::dbInst_create $block $twin $name]
  $scan setLocation {*}$location
  $scan setOrient $orientation
  dict for {pin net} $nets {
    [$scan findITerm $pin] connect $net
  }
  [$scan findITerm SE] connect $scan_enable
  # the flop shifts into itself until the chains are stitched, so no input floats
  [$scan findITerm SI] connect [dict get $nets QN]
  incr swapped
}

# synthesis ties the test enable of the clock gates it infers low, which would
# keep their registers from shifting
set gates 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  set enable [$inst findITerm SE]
  if {[$enable getNet] eq $scan_enable} continue
  $enable disconnect
  $enable connect $scan_enable
  incr gates
}

# tie cells left without a load
foreach inst [$block getInsts] {
  if {![string match TIE* [[$inst getMaster] getName]]} continue
  set loaded 0
  foreach term [$inst getITerms] {
    set net [$term getNet]
    if {![$term isOutputSignal] || $net eq "NULL"} continue
    if {[llength [$net getITerms]] > 1 || [llength [$net getBTerms]]} { set loaded 1 }
  }
  if {!$loaded} {
    foreach term [$inst getITerms] {
      set net [$term getNet]
      if {[$term isOutputSignal] && $net ne "NULL"} { odb::dbNet_destroy $net }
    }
    odb::dbInst_destroy $inst
  }
}
global_connect
puts "scan swap: $swapped flops, $gates clock gates joined to scan_en"

save_stage 3_scan_swap
