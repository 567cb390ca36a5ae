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
global_connect
puts "scan swap: $swapped flops"

save_stage 3_scan_swap
