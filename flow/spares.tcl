# Spare cells, placed after global placement on a level that names them in settings.tcl.
#
# A metal-only ECO can use only cells that already stand in the layout. This step puts two kinds of
# spare group into the placed design, found by query on the database:
#   - clusters on a regular grid over the core, one at each grid point that lies outside the SRAMs
#     and their halo, so that every register is within about 15 um of one;
#   - a denser group beside each stage's execution unit, at the middle of its x1 and x2 registers,
#     where changes to the datapath and its decode land.
# Every spare input is tied low through a tie cell of its own group; outputs stay open. Spares and
# their tie nets are dont_touch, so that no repair sizes, buffers or removes them. No spare is a
# register, so none sits on a clock, the clock tree or a scan chain.
# The detailed placement that follows legalizes them next to the point that they were given.

proc spare_master {name} {
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} { error "spare cell $name is not in the kit's libraries" }
  return $master
}

proc spare_inputs {inst} {
  set inputs {}
  foreach term [$inst getITerms] {
    if {[$term isInputSignal]} { lappend inputs $term }
  }
  return $inputs
}

# the cells of one group in rows from a point, a few microns wide, with their inputs on tie cells
# of at most spare_tie_fanout loads each
proc place_spare_group {prefix mix x y} {
  set block [ord::get_db_block]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set row_height [expr {round($::row_pitch * $dbu / 2)}]
  set width_limit [expr {round($::spare_group_width * $dbu)}]
  set cursor_x 0
  set cursor_y 0
  set count 0
  set cells {}
  foreach {name number} $mix {
    set master [spare_master $name]
    for {set index 0} {$index < $number} {incr index} {
      set inst [odb::dbInst_create $block $master "${prefix}_$count"]
      if {$cursor_x + [$master getWidth] > $width_limit} {
        set cursor_x 0
        incr cursor_y $row_height
      }
      $inst setLocation [expr {$x + $cursor_x}] [expr {$y + $cursor_y}]
      $inst setPlacementStatus PLACED
      incr cursor_x [$master getWidth]
      lappend cells $inst
      incr count
    }
  }

  # tie cells, each beside the cells whose inputs it holds
  set tie_master [spare_master $::spare_tie_cell]
  set ties 0
  set loads 0
  set net NULL
  set nets {}
  set spares $cells
  foreach inst $spares {
    set inputs [spare_inputs $inst]
    if {$net eq "NULL" || $loads + [llength $inputs] > $::spare_tie_fanout} {
      set tie [odb::dbInst_create $block $tie_master "${prefix}_tie_$ties"]
      $tie setLocation {*}[$inst getLocation]
      $tie setPlacementStatus PLACED
      lappend cells $tie
      set net [odb::dbNet_create $block "${prefix}_low_$ties"]
      lappend nets $net
      foreach term [$tie getITerms] {
        if {[$term isOutputSignal]} { $term connect $net }
      }
      incr ties
      set loads 0
    }
    foreach term $inputs { $term connect $net }
    incr loads [llength $inputs]
  }
  # held from here on, once connected
  foreach inst $cells { $inst setDoNotTouch 1 }
  foreach net $nets { $net setDoNotTouch 1 }
  return [list [llength $spares] $ties]
}

proc insert_spares {} {
  set block [ord::get_db_block]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set halo [expr {round(($::macro_halo + $::spare_macro_clearance) * $dbu)}]

  # boxes that hold no spare: the SRAMs and their halo
  set blocked {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    lappend blocked [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
      [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
  }

  # grid clusters, centred in the core
  set pitch [expr {round($::spare_grid_pitch * $dbu)}]
  set columns [expr {int(floor(double([$core dx]) / $pitch))}]
  set rows [expr {int(floor(double([$core dy]) / $pitch))}]
  set offset_x [expr {[$core xMin] + ([$core dx] - ($columns - 1) * $pitch) / 2}]
  set offset_y [expr {[$core yMin] + ([$core dy] - ($rows - 1) * $pitch) / 2}]
  set clusters 0
  set cells 0
  set ties 0
  for {set column 0} {$column < $columns} {incr column} {
    for {set row 0} {$row < $rows} {incr row} {
      set x [expr {$offset_x + $column * $pitch}]
      set y [expr {$offset_y + $row * $pitch}]
      set free 1
      foreach box $blocked {
        lassign $box x0 y0 x1 y1
        if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} { set free 0; break }
      }
      if {!$free} continue
      lassign [place_spare_group "spare_g${column}_${row}" $::spare_cluster $x $y] added tied
      incr clusters
      incr cells $added
      incr ties $tied
    }
  }
  puts "spares: $clusters grid clusters, $cells cells and $ties tie cells at a pitch of $::spare_grid_pitch um"

  # a denser group at the middle of each execution unit's x1 and x2 registers
  set units {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![[$inst getMaster] isSequential]} continue
    if {[regexp $::spare_unit_registers $name -> unit]} {
      lassign [center $inst] x y
      dict lappend units $unit [list $x $y]
    }
  }
  if {[dict size $units] == 0} { error "no execution unit registers match $::spare_unit_registers" }
  foreach unit [lsort -integer [dict keys $units]] {
    set points [dict get $units $unit]
    set sum_x 0.0
    set sum_y 0.0
    foreach point $points {
      set sum_x [expr {$sum_x + [lindex $point 0]}]
      set sum_y [expr {$sum_y + [lindex $point 1]}]
    }
    set x [expr {round($sum_x / [llength $points])}]
    set y [expr {round($sum_y / [llength $points])}]
    lassign [place_spare_group "spare_s${unit}" $::spare_unit_group $x $y] added tied
    puts "spares: stage $unit group of $added cells and $tied tie cells at [format {%.1f %.1f} [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] um, middle of [llength $points] registers"
  }
  global_connect
}
