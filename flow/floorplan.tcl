source [file dirname [info script]]/settings.tcl
source [file dirname [info script]]/common.tcl
set_thread_count $thread_count

read_kit
read_verilog $::env(LAYOUT_NETLIST)
link_design $design
read_constraints

# starting area, with every flop at the size of its scan twin
set block [ord::get_db_block]
set db [ord::get_db]
set cell_area 0.0
set macro_area 0.0
set scan_twin [dict create {*}$scan_flops]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / 1e6}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  if {[regexp {^([A-Za-z0-9]+)(_ASAP7_75t_.*)$} [$master getName] -> base suffix] && [dict exists $scan_twin $base]} {
    set twin [$db findMaster [dict get $scan_twin $base]$suffix]
    set area [expr {[$twin getWidth] * [$twin getHeight] / 1e6}]
  }
  set cell_area [expr {$cell_area + $area}]
}

# core from the starting utilization, square unless the SRAM columns need more height
set sram [$db findMaster $sram_master]
set sram_width [expr {[$sram getWidth] / 1000.0}]
set sram_height [expr {[$sram getHeight] / 1000.0}]
foreach lib [$db getLibs] {
  set found [$lib findSite $site]
  if {$found ne "NULL"} { set site_width [expr {[$found getWidth] / 1000.0}] }
}
set core_area [expr {($cell_area + $macro_area) / $start_utilization}]
# a side column: two SRAMs, the halos between them and under the lower one, and a band of rows below
set column_height [expr {2 * $sram_height + 3 * $macro_halo + 10.0}]
set core_height [expr {max(sqrt($core_area), $column_height)}]
set core_height [expr {round($core_height / $row_pitch) * $row_pitch}]
set core_width [expr {round($core_area / $core_height / $site_width) * $site_width}]
puts [format "floorplan: starting utilization gives a core of %.3f x %.3f um" $core_width $core_height]

# an outline fixed at the level's first floorplan stays through closure
if {[dict exists $core_sizes $design]} {
  lassign [dict get $core_sizes $design] core_width core_height
}
if {$core_height / $core_width > $max_aspect} {
  error "core of $core_width x $core_height um is over the aspect limit of $max_aspect"
}
puts [format "floorplan: cells %.1f um2, SRAMs %.1f um2, core %.3f x %.3f um, utilization %.2f%%" \
  $cell_area $macro_area $core_width $core_height [expr {100 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]

set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source $platform/openRoad/make_tracks.tcl

# SRAMs at the periphery, by stage
set srams [lmap inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $sram_master} continue
  set inst
}]
if {![dict exists $sram_places [llength $srams]]} {
  error "no SRAM arrangement for [llength $srams] stages"
}
set places [dict get $sram_places [llength $srams]]
set core_left $core_margin
set core_right [expr {$core_margin + $core_width}]
set core_top [expr {$core_margin + $core_height}]
set middle [expr {round(($core_left + $core_right) / 2 / $site_width) * $site_width}]
# the upper row steps down onto the M4 track grid of the SRAM pins, so it stays inside the core
set track [expr {[[[$db getTech] findLayer M4] getPitch] / 1000.0}]
set upper_y [expr {floor(($core_top - $sram_height) / $track) * $track}]
set lower_y [expr {$upper_y - $sram_height - 2 * $macro_halo}]
foreach inst $srams {
  if {![regexp $sram_pattern [$inst getName] -> stage]} {
    error "no stage number in SRAM [$inst getName]"
  }
  lassign [dict get $places $stage] side row orientation
  switch $side {
    west  { set x $core_left }
    east  { set x [expr {$core_right - $sram_width}] }
    north {
      set x [dict get [list left [expr {$middle - $sram_width}] right $middle \
        middle [expr {round(($middle - $sram_width / 2) / $site_width) * $site_width}]] $row]
    }
  }
  set y [expr {$row eq "lower" ? $lower_y : $upper_y}]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
}

# rows clear of the SRAMs, taps in every row piece
tapcell -tapcell_master $tap_cell -endcap_master $tap_cell -distance 25 \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

# pins in one field on the south edge, interface by interface
set ordered {}
foreach {group patterns} $pin_groups {
  foreach pattern $patterns {
    foreach port [lsort -dictionary [lmap port [get_ports $pattern] {get_full_name $port}]] {
      if {$port ni $ordered} { lappend ordered $port }
    }
  }
}
set unplaced [lmap port [get_ports *] {
  set name [get_full_name $port]
  if {$name in $ordered} continue
  set name
}]
if {[llength $unplaced]} { error "ports in no pin group: $unplaced" }
set field_start [expr {$middle - [lsearch $ordered clk] * $pin_pitch}]
set field_end [expr {$field_start + ([llength $ordered] - 1) * $pin_pitch}]
if {$field_start < $core_left || $field_end > $core_right} {
  error "pin field from $field_start to $field_end um leaves the core"
}
set index 0
foreach port $ordered {
  set layer [lindex $pin_layers [expr {$index % [llength $pin_layers]}]]
  place_pin -pin_name $port -layer $layer -location [list [expr {$field_start + $index * $pin_pitch}] 0] \
    -force_to_die_boundary
  incr index
}
puts [format "floorplan: %d pins from %.2f to %.2f um" [llength $ordered] $field_start $field_end]

save_stage 1_floorplan
