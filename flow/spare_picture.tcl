source [file dirname [info script]]/settings.tcl
source [file dirname [info script]]/common.tcl

read_lef $tech_lef
foreach flavor $vt_flavors {
  read_lef $platform/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
}
read_lef $sram_lef
read_def $::env(PICTURE_DEF)

# a spare is used once its output drives a net
set groups {grid {} unit {} used {} tie {}}
foreach inst [[ord::get_db_block] getInsts] {
  set name [$inst getName]
  if {![string match spare_* $name]} continue
  if {[string match *_tie_* $name]} {
    dict lappend groups tie $name
    continue
  }
  set used 0
  foreach term [$inst getITerms] {
    if {[$term isOutputSignal] && [$term getNet] ne "NULL"} { set used 1 }
  }
  if {$used} {
    dict lappend groups used $name
  } elseif {[string match spare_s* $name]} {
    dict lappend groups unit $name
  } else {
    dict lappend groups grid $name
  }
}
if {![llength [dict get $groups grid]]} { error "no spare cells in $::env(PICTURE_DEF)" }

set legend {
  grid 7 #6060ff "free, grid clusters"
  unit 0 #40ff40 "free, execution unit groups"
  used 4 #ff4040 "used by the eco"
  tie 1 #ffff40 "tie cells"
}
puts "legend of [file tail $::env(PICTURE_DEF)]"
foreach {key group color label} $legend {
  puts [format "  %-30s %5d instances" $label [llength [dict get $groups $key]]]
}

set die [[ord::get_db_block] getDieArea]
set micron [[ord::get_db_tech] getDbUnitsPerMicron]
set die_width [expr {[$die xMax] / double($micron)}]
set die_height [expr {[$die yMax] / double($micron)}]
set legend_x [expr {$die_width + 4}]
set legend_width [expr {0.40 * $die_width}]
set line [expr {$die_height / 20}]
set width [expr {[info exists ::env(PICTURE_WIDTH)] ? $::env(PICTURE_WIDTH) : 1600}]
set font [expr {$width / 80}]

gui::show {
  set y [expr {$die_height - $line}]
  foreach {key group color label} $legend {
    foreach name [dict get $groups $key] {
      gui::highlight_inst $name $group
    }
    gui::add_label $legend_x $y "$label  [llength [dict get $groups $key]]" "left center" $color $font
    set y [expr {$y - $line}]
  }
  # a used spare is one cell among thousands, so it also gets a ring that the reduced picture keeps
  foreach name [dict get $groups used] {
    lassign [center [[ord::get_db_block] findInst $name]] x y
    gui::add_label [expr {$x / double($micron)}] [expr {$y / double($micron)}] "O" "center" #ff4040 [expr {2 * $font}]
  }
  save_image -area [list -2 -2 [expr {$legend_x + $legend_width}] [expr {$die_height + 2}]] -width $width \
    -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    -display_option {Nets/Signal false} -display_option {Nets/Clock false} \
    -display_option {Instances/Physical/Endcap false} -display_option {Instances/Physical/Welltap false} \
    -display_option {{Instances/Physical/Fill cell} false} \
    -display_option {Misc/Instances/Names false} \
    $::env(PICTURE_PNG)
} false
