source [file dirname [info script]]/settings.tcl

read_lef $tech_lef
foreach flavor $vt_flavors {
  read_lef $platform/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
}
read_lef $sram_lef
read_def $::env(PICTURE_DEF)

# groups by instance name, with or without the u_core wrapper of the six-stage tops
set stage_pattern {^(?:u_core\.)?u_array\.g_stage\[(\d+)\]\.u_stage\.}
set network_pattern {^(?:u_core\.)?u_array\.u_network\.}
set host_pattern {^(?:u_core\.)?(?:u_axi_slave|u_apb_slave|u_reg_bridge_clk|u_reg_bridge_pclk|u_rst_sync|u_prst_sync|u_array\.u_control|u_array\.u_dispatch)\.}

# synthesis flattens the logic, so only registers, clock gates and SRAMs keep a
# hierarchical name; unnamed cells stay grey
set network {}
set host {}
set unnamed 0
array set stages {}
foreach inst [[ord::get_db_block] getInsts] {
  set name [$inst getName]
  set plain [string map {\\ {}} $name]
  if {[regexp $stage_pattern $plain -> index]} {
    lappend stages($index) $name
  } elseif {[regexp $network_pattern $plain]} {
    lappend network $name
  } elseif {[regexp $host_pattern $plain]} {
    lappend host $name
  } elseif {[string first . $plain] < 0} {
    incr unnamed
  } else {
    error "instance $plain is in no group"
  }
}

set stage_count [llength [array names stages]]
if {$stage_count == 0} {
  error "no instance matches the stage pattern"
}
for {set index 0} {$index < $stage_count} {incr index} {
  if {![info exists stages($index)]} {
    error "no instance of stage $index among [lsort -integer [array names stages]]"
  }
}
if {[llength $network] == 0} {
  error "no instance matches the operand network pattern"
}
if {[llength $host] == 0} {
  error "no instance matches the host interface pattern"
}

# the gui has eight highlight groups of fixed color
set colors {
  0 {green #40ff40}
  1 {yellow #ffff40}
  2 {teal #00c0c0}
  3 {magenta #ff40ff}
  4 {red #ff4040}
  5 {"dark green" #00a000}
  6 {purple #a040c0}
  7 {blue #6060ff}
}
set network_group 7
set host_group 6

# stage colors by stage count, in ring order from the south-west SRAM; dark green
# reads close to green and purple close to magenta, so dark green goes across the
# ring from stage 0 and magenta to the north edge, away from the host at the south
set stage_groups {
  5 {0 1 3 2 4}
  6 {0 1 3 2 5 4}
}
if {![dict exists $stage_groups $stage_count]} {
  error "no stage colors for $stage_count stages"
}

set legend {}
for {set index 0} {$index < $stage_count} {incr index} {
  lappend legend [lindex [dict get $stage_groups $stage_count] $index] "stage $index" $stages($index)
}
lappend legend $network_group "operand network" $network
lappend legend $host_group "host interfaces" $host

puts "legend of [file tail $::env(PICTURE_DEF)] ($stage_count stages)"
foreach {group label names} $legend {
  set srams 0
  foreach name $names {
    if {[[[[ord::get_db_block] findInst $name] getMaster] getType] eq "BLOCK"} {
      incr srams
    }
  }
  puts [format "  %-16s %-11s %6d instances, %d SRAM" $label [lindex [dict get $colors $group] 0] [llength $names] $srams]
}
puts [format "  %-16s %-11s %6d instances" "unnamed" grey $unnamed]

# legend column east of the core; the font follows the width, so the legend stays
# legible when the picture is reduced for the documents
set die [[ord::get_db_block] getDieArea]
set micron [[ord::get_db_tech] getDbUnitsPerMicron]
set die_width [expr {[$die xMax] / double($micron)}]
set die_height [expr {[$die yMax] / double($micron)}]
set legend_x [expr {$die_width + 4}]
set legend_width [expr {0.32 * $die_width}]
set line [expr {$die_height / 20}]
set width [expr {[info exists ::env(PICTURE_WIDTH)] ? $::env(PICTURE_WIDTH) : 1600}]
set font [expr {$width / 80}]

# highlights need the gui, which runs this script and closes
gui::show {
  set y [expr {$die_height - $line}]
  foreach {group label names} $legend {
    foreach name $names {
      gui::highlight_inst $name $group
    }
    gui::add_label $legend_x $y "$label  [llength $names]" "left center" [lindex [dict get $colors $group] 1] $font
    set y [expr {$y - $line}]
  }
  gui::add_label $legend_x $y "unnamed  $unnamed" "left center" #a0a0a4 $font
  gui::add_label $legend_x [expr {$y - 0.6 * $line}] "(logic, tree, buffers)" "left center" #a0a0a4 $font

  save_image -area [list -2 -2 [expr {$legend_x + $legend_width}] [expr {$die_height + 2}]] -width $width \
    -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    -display_option {Nets/Signal false} -display_option {Nets/Clock false} \
    -display_option {Instances/Physical/Endcap false} -display_option {Instances/Physical/Welltap false} \
    -display_option {Misc/Instances/Names false} \
    $::env(PICTURE_PNG)
} false
