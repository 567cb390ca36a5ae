source [file dirname [info script]]/kit.tcl

set corner $::env(CHECK_CORNER)
set report_file $::env(CHECK_REPORT)
set max_insertion $::env(CHECK_MAX_INSERTION_PS)
set max_skew $::env(CHECK_MAX_SKEW_PS)
set lines {}
set faults {}

proc finish {} {
  global lines faults corner report_file
  foreach fault $faults { lappend lines "fault: $fault" }
  lappend lines [expr {[llength $faults] ? "FAIL clock_insertion $corner" : "PASS clock_insertion $corner"}]
  set out [open $report_file w]
  puts $out [join $lines \n]
  close $out
  puts [join $lines \n]
  exit [expr {[llength $faults] ? 1 : 0}]
}

if {[catch {
  require_file $::env(CHECK_DEF) "layout"
  read_kit_lef
  read_kit_liberty $corner
  read_def $::env(CHECK_DEF)
  lappend lines "layout $::env(CHECK_DEF)"
  lappend lines "corner $corner"
  read_timing $::env(CHECK_SDC)
  set_propagated_clock [all_clocks]
  # insertion is a nominal figure of the corner, so the derates of the timing constraints stay out
  unset_timing_derate
} message]} {
  lappend faults "the timer could not run: $message"
  finish
}

# sinks of the compute clock: register and latch clock pins, and the SRAM clock pins
set sinks {}
set counts [dict create register 0 latch 0 sram 0]
foreach pin [all_registers -clock_pins -clock clk] {
  set master [get_property [get_cells -of_objects $pin] ref_name]
  if {[string match ICG* $master] || [string match fakeram* $master]} continue
  set kind [expr {[string match D?L* $master] ? "latch" : "register"}]
  dict incr counts $kind
  lappend sinks $kind $pin
}
foreach inst [get_cells -filter "ref_name == fakeram_256x128" *] {
  lappend sinks sram [get_pins -of_objects $inst -filter "lib_pin_name == clk"]
  dict incr counts sram
}
lappend lines "sinks of clk: [dict get $counts register] registers, [dict get $counts latch] latches, [dict get $counts sram] SRAMs (pclk sinks are not counted)"
if {[dict get $counts register] == 0 || [dict get $counts sram] == 0} {
  lappend faults "the clock reaches no register or no SRAM"
  finish
}

proc source_arrival {port} {
  set arrival [get_property [get_ports $port] arrival_max_rise]
  expr {$arrival eq "" ? 0.0 : $arrival}
}

set source_arrival [source_arrival clk]
set latest [dict create]
set earliest [dict create]
set register_late 0.0
set register_early 0.0
set register_count 0
foreach {kind pin} $sinks {
  set late [get_property $pin arrival_max_rise]
  set early [get_property $pin arrival_min_rise]
  if {$late eq "" || $early eq ""} {
    lappend faults "no clock arrival at [get_full_name $pin]"
    continue
  }
  set late [expr {$late - $source_arrival}]
  set early [expr {$early - $source_arrival}]
  if {$kind eq "register"} {
    set register_late [expr {$register_late + $late}]
    set register_early [expr {$register_early + $early}]
    incr register_count
  }
  foreach group [list $kind all] {
    if {![dict exists $latest $group] || $late > [lindex [dict get $latest $group] 0]} {
      dict set latest $group [list $late [get_full_name $pin]]
    }
    if {![dict exists $earliest $group] || $early < [lindex [dict get $earliest $group] 0]} {
      dict set earliest $group [list $early [get_full_name $pin]]
    }
  }
}
if {![dict exists $latest all]} { finish }

lappend lines ""
lappend lines "sinks      largest (ps)  smallest (ps)  spread (ps)"
foreach {group label} {register registers latch latches sram SRAMs all all} {
  if {![dict exists $latest $group]} continue
  set high [lindex [dict get $latest $group] 0]
  set low [lindex [dict get $earliest $group] 0]
  lappend lines [format "%-9s  %12.1f  %13.1f  %11.1f" $label $high $low [expr {$high - $low}]]
}
lappend lines ""
lassign [dict get $latest all] latest latest_pin
lassign [dict get $earliest all] earliest earliest_pin
set skew [expr {$latest - $earliest}]
lappend lines [format "largest insertion %.1f ps at %s, limit %s ps" $latest $latest_pin $max_insertion]
lappend lines [format "smallest insertion %.1f ps at %s" $earliest $earliest_pin]
lappend lines [format "skew %.1f ps over all sinks, limit %s ps" $skew $max_skew]

# mean arrival at the registers, and at the register that each clock's port budgets count from in
# the hand-off constraints
if {$register_count > 0} {
  lappend lines [format "mean arrival at the registers %.1f ps late, %.1f ps early" \
    [expr {$register_late / $register_count}] [expr {$register_early / $register_count}]]
}
set handoff_sdc [expr {[info exists ::env(CHECK_HANDOFF_SDC)] ? $::env(CHECK_HANDOFF_SDC) : ""}]
if {$handoff_sdc eq "" || ![file exists $handoff_sdc]} {
  lappend faults "no hand-off constraints: '$handoff_sdc'"
} else {
  set channel [open $handoff_sdc]
  set references [dict create]
  foreach line [split [read $channel] \n] {
    if {[regexp {^set_(input|output)_delay .* -clock \[get_clocks \{(\w+)\}\] .*-reference_pin \[get_pins \{([^\}]+)\}\]} \
      $line -> - clock pin]} {
      dict set references $clock $pin 1
    }
  }
  close $channel
  foreach clock {clk pclk} {
    set pins {}
    if {[dict exists $references $clock]} { set pins [dict keys [dict get $references $clock]] }
    if {[llength $pins] != 1} {
      lappend faults "the hand-off constraints name [llength $pins] reference registers for $clock, not one"
      continue
    }
    set pin [lindex $pins 0]
    if {[catch {
      set late [get_property [get_pins $pin] arrival_max_rise]
      set early [get_property [get_pins $pin] arrival_min_rise]
    }] || $late eq "" || $early eq ""} {
      lappend faults "no clock arrival at the reference register $pin"
      continue
    }
    lappend lines [format "reference register of %s %.1f ps late, %.1f ps early at %s" $clock \
      [expr {$late - [source_arrival $clock]}] [expr {$early - [source_arrival $clock]}] $pin]
  }
}
lappend lines ""
if {$latest > $max_insertion} { lappend faults [format "insertion %.1f ps is over %s ps" $latest $max_insertion] }
if {$skew > $max_skew} { lappend faults [format "skew %.1f ps is over %s ps" $skew $max_skew] }
finish
