source [file dirname [info script]]/kit.tcl

set report_file $::env(CHECK_REPORT)
set network_pattern $::env(CHECK_NETWORK_PATTERN)
set source_patterns $::env(CHECK_SOURCE_PATTERNS)
set lines {}
set faults {}

proc finish {} {
  global lines faults report_file
  foreach fault $faults { lappend lines "fault: $fault" }
  lappend lines [expr {[llength $faults] ? "FAIL operand_network" : "PASS operand_network"}]
  set out [open $report_file w]
  puts $out [join $lines \n]
  close $out
  puts [join $lines \n]
  exit [expr {[llength $faults] ? 1 : 0}]
}

if {[catch {
  require_file $::env(CHECK_DEF) "layout"
  read_kit_lef
  read_kit_liberty SS
  read_def $::env(CHECK_DEF)
  lappend lines "layout $::env(CHECK_DEF)"
  lappend lines "corner SS, constraints $::env(CHECK_SDC)"
  read_timing $::env(CHECK_SDC)
  if {$::clock_tree_built} {
    set_propagated_clock [all_clocks]
  } else {
    lappend lines "no clock tree: clocks ideal"
  }
  if {[info exists ::env(CHECK_EXTRA_UNCERTAINTY_PS)] && $::env(CHECK_EXTRA_UNCERTAINTY_PS) ne ""} {
    set uncertainty [expr {35 + $::env(CHECK_EXTRA_UNCERTAINTY_PS)}]
    set_clock_uncertainty -setup $uncertainty [get_clocks clk]
    lappend lines "setup uncertainty raised to $uncertainty ps"
  }
} message]} {
  lappend faults "the timer could not run: $message"
  finish
}

set block [ord::get_db_block]

proc sequential {inst} {
  expr {[regexp {^(DFF|SDF|DHL|DLL|ICG|fakeram)} [[$inst getMaster] getName]]}
}

# operand registers
set operand_insts {}
foreach inst [$block getInsts] {
  if {[string match $network_pattern [$inst getName]] && [sequential $inst]} {
    lappend operand_insts $inst
  }
}
lappend lines "operand registers [llength $operand_insts] (instances matching $network_pattern)"
if {![llength $operand_insts]} {
  lappend faults "no operand register found"
  finish
}

# fan-in cone of the operand registers, back to the registers that feed it
set cone_nets [dict create]
set cone_insts [dict create]
set source_insts [dict create]
set queue {}
foreach inst $operand_insts {
  set net [[$inst findITerm D] getNet]
  if {$net ne "NULL"} { lappend queue $net }
}
while {[llength $queue]} {
  set net [lindex $queue end]
  set queue [lreplace $queue end end]
  set name [$net getName]
  if {[dict exists $cone_nets $name]} continue
  dict set cone_nets $name $net
  foreach term [$net getITerms] {
    if {![$term isOutputSignal]} continue
    set driver [$term getInst]
    if {[sequential $driver]} {
      dict set source_insts [$driver getName] $driver
      continue
    }
    dict set cone_insts [$driver getName] 1
    foreach input [$driver getITerms] {
      if {[$input isInputSignal] && [$input getNet] ne "NULL"} { lappend queue [$input getNet] }
    }
  }
}

# result and memory read word registers are the sources; the selects are other fan-in
set data_sources {}
set groups [dict create]
set other_groups [dict create]
dict for {name inst} $source_insts {
  set name [string map {\\ ""} $name]
  regsub -all {\[\d+\]} $name {[*]} group
  regsub {\$.*$} $group {} group
  set source 0
  foreach pattern $source_patterns {
    if {[string match $pattern $name]} { set source 1 }
  }
  if {$source} {
    lappend data_sources $inst
    dict incr groups $group
  } else {
    dict incr other_groups $group
  }
}
lappend lines "source registers [llength $data_sources] (matching $source_patterns):"
dict for {group count} $groups { lappend lines "  $count $group" }
lappend lines "other fan-in registers:"
dict for {group count} $other_groups { lappend lines "  $count $group" }
if {![llength $data_sources]} {
  lappend faults "no result or memory read word register feeds the operand registers"
  finish
}

# nets on the paths from the source registers to the operand registers
set path_nets [dict create]
set queue {}
foreach inst $data_sources {
  foreach term [$inst getITerms] {
    if {[$term isOutputSignal] && [$term getNet] ne "NULL"} { lappend queue [$term getNet] }
  }
}
while {[llength $queue]} {
  set net [lindex $queue end]
  set queue [lreplace $queue end end]
  set name [$net getName]
  if {![dict exists $cone_nets $name] || [dict exists $path_nets $name]} continue
  dict set path_nets $name $net
  foreach term [$net getITerms] {
    if {![$term isInputSignal]} continue
    set load [$term getInst]
    if {![dict exists $cone_insts [$load getName]]} continue
    foreach output [$load getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend queue [$output getNet] }
    }
  }
}

# wire length: routed metal where there is some, else the half perimeter of the pins
proc describe {net} {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} { return [$net getName] }
  return "[$net getName] from [string map {\\ {}} [[$driver getInst] getName]]/[[$driver getMTerm] getName], [$net getITermCount] pins"
}

proc net_length {net} {
  set micron [[ord::get_db_block] getDbUnitsPerMicron]
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    return [expr {double([$wire getLength]) / $micron}]
  }
  set box [$net getTermBBox]
  return [expr {double([$box dx] + [$box dy]) / $micron}]
}

set network_longest 0.0
set network_net ""
dict for {name net} $path_nets {
  set length [net_length $net]
  if {$length > $network_longest} { set network_longest $length; set network_net [describe $net] }
}
proc clock_net {net} {
  foreach term [$net getITerms] {
    if {[[$term getMTerm] getName] in {CLK clk}} { return 1 }
  }
  return 0
}

set rest_longest 0.0
set rest_net ""
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL" || [dict exists $path_nets [$net getName]] || [clock_net $net]} continue
  set length [net_length $net]
  if {$length > $rest_longest} { set rest_longest $length; set rest_net [describe $net] }
}

# setup slack at the operand registers and at every other endpoint
set operand_pins {}
foreach inst $operand_insts { lappend operand_pins [get_pins -of_objects [sta::find_instance [$inst getName]] -filter "lib_pin_name == D"] }
set operand_path [lindex [find_timing_paths -to $operand_pins -path_delay max -group_path_count 1] 0]
set operand_slack [get_property $operand_path slack]
set operand_start [get_full_name [get_property $operand_path startpoint]]
set operand_end [get_full_name [get_property $operand_path endpoint]]
set rest_slack ""
foreach path [find_timing_paths -path_delay max -group_path_count 2000 -endpoint_path_count 1 -sort_by_slack] {
  set end [get_full_name [get_property $path endpoint]]
  if {[string match $network_pattern $end]} continue
  set rest_slack [get_property $path slack]
  set rest_start [get_full_name [get_property $path startpoint]]
  set rest_end $end
  break
}

lappend lines ""
lappend lines [expr {$::layout_routed ? "net lengths are routed metal" : "net lengths are half perimeters of the pins, before routing"}]
lappend lines "part              worst setup slack (ps)  longest net (um)"
lappend lines [format "%-16s  %22.1f  %16.1f" "operand network" $operand_slack $network_longest]
if {$rest_slack eq ""} {
  lappend lines [format "%-16s  %22s  %16.1f" "rest of block" "(none in 2000 paths)" $rest_longest]
} else {
  lappend lines [format "%-16s  %22.1f  %16.1f" "rest of block" $rest_slack $rest_longest]
}
lappend lines ""
lappend lines "operand network worst path: $operand_start -> $operand_end"
if {$rest_slack ne ""} { lappend lines "rest of block worst path: $rest_start -> $rest_end" }
lappend lines "operand network longest net: $network_net ([dict size $path_nets] nets from the sources to the operand registers)"
lappend lines "rest of block longest net: $rest_net (clock nets left out)"
lappend lines ""
if {$operand_slack < 0} { lappend faults [format "operand network setup slack %.1f ps is negative" $operand_slack] }
finish
