source [file dirname [info script]]/settings.tcl
source [file dirname [info script]]/common.tcl
set_thread_count $thread_count
read_kit
read_def $layout_dir/11_patch.def

# the rule markers and wiring faults of the patched layout, and the spares beside each marker
detailed_route -check_only -output_drc $layout_dir/11_patch_check.rpt -verbose 0
set faults [check_wiring]
set block [ord::get_db_block]
set micron [[ord::get_db_tech] getDbUnitsPerMicron]
set spares {}
set channel [open $layout_dir/11_patch_check.rpt]
set nets {}
set markers 0
foreach line [split [read $channel] \n] {
  if {[string match "violation type:*" $line]} {
    incr markers
  } elseif {[regexp {srcs:(.*)} $line -> sources]} {
    set nets [regexp -all -inline {net:(\S+)} $sources]
  } elseif {[regexp {bbox = \( *([-\d.]+), *([-\d.]+) *\) - \( *([-\d.]+), *([-\d.]+) *\)} $line -> x1 y1 x2 y2]} {
    foreach {match name} $nets {
      set net [$block findNet $name]
      if {$net eq "NULL"} continue
      foreach term [$net getITerms] {
        set inst [$term getInst]
        if {![string match spare_* [$inst getName]]} continue
        set box [$inst getBBox]
        if {[$box xMin] / double($micron) - 2 <= $x2 && [$box xMax] / double($micron) + 2 >= $x1 &&
            [$box yMin] / double($micron) - 2 <= $y2 && [$box yMax] / double($micron) + 2 >= $y1} {
          lappend spares [$inst getName]
        }
      }
    }
  }
}
close $channel
set spares [lsort -unique $spares]
set channel [open $layout_dir/11_patch_faults.txt w]
foreach name $spares { puts $channel $name }
close $channel
puts "eco check: $markers markers, $faults wiring faults, spares beside the markers: $spares"
if {($markers > 0 || $faults > 0) && ![llength $spares]} {
  error "eco check: markers or wiring faults that no spare of the patch stands beside"
}
