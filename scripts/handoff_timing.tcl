source [file dirname [info script]]/kit.tcl

# one corner a session, as sign-off times
set corner $::env(TIMING_CORNER)
read_kit_lef
read_kit_liberty $corner
if {[info exists ::env(TIMING_VIEW)]} {
  # a top with one instance of the view and every port passed straight through
  set netlist [open $::env(TIMING_NETLIST)]
  set ports [regexp -all -line -inline {^\s*(input|output)\s+(\[\d+:\d+\]\s+)?(\w+);} [read $netlist]]
  close $netlist
  set names [lmap {- - - name} $ports { set name }]
  set top [open $::env(TIMING_TOP) w]
  puts $top "module handoff_top ([join $names {, }]);"
  foreach {- direction range name} $ports { puts $top "  $direction $range$name;" }
  puts $top "  $::env(TIMING_BLOCK) block ([join [lmap name $names { string cat .$name ($name) }] {, }]);"
  puts $top "endmodule"
  close $top
  read_lef $::env(TIMING_LEF)
  read_liberty $::env(TIMING_VIEW)
  read_verilog $::env(TIMING_TOP)
  link_design handoff_top
  read_sdc $::env(TIMING_SDC)
} else {
  read_def $::env(TIMING_DEF)
  read_sdc $::env(TIMING_SDC)
  read_spef $::env(TIMING_SPEF)
}
set_operating_conditions -analysis_type on_chip_variation
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1

set out [open $::env(TIMING_RESULT) w]
puts $out "worst setup [format %.2f [sta::worst_slack -max]]"
puts $out "worst hold [format %.2f [sta::worst_slack -min]]"

# each port's worst path, and whether a path delay bound sets it
if {[info exists ::env(TIMING_PORTS)]} {
  foreach port [get_ports -filter "direction == input || direction == output" *] {
    set side [expr {[get_property $port direction] eq "input" ? "-from" : "-to"}]
    foreach {delay check} {max setup min hold} {
      set worst ""
      foreach path [find_timing_paths $side $port -path_delay $delay] {
        if {$worst eq "" || [get_property $path slack] < [get_property $worst slack]} { set worst $path }
      }
      if {$worst eq ""} {
        puts $out "port [get_full_name $port] [get_property $port direction] $check none"
      } else {
        puts $out "port [get_full_name $port] [get_property $port direction] $check [format %.2f [get_property $worst slack]] [expr {[$worst is_path_delay] ? "bound" : "clocked"}]"
      }
    }
  }
}
close $out

# the view's top counts the port budgets from the block's clock pins: inputs are launched and outputs
# captured at the reference register, late for setup and early for hold
if {[info exists ::env(TIMING_TOP_SDC)]} {
  set constraints [open $::env(TIMING_SDC)]
  set text [read $constraints]
  close $constraints
  set top [open $::env(TIMING_TOP_SDC) w]
  foreach line [split $text \n] {
    if {[regexp {^set_(input|output)_delay (\S+) (-clock .* -(min|max) -add_delay) -reference_pin \[get_pins \{([^\}]+)\}\] (.*)$} \
      $line -> direction delay options side pin ports]} {
      set arrival [get_property [get_pins $pin] arrival_${side}_rise]
      set delay [expr {$direction eq "input" ? $delay + $arrival : $delay - $arrival}]
      set line "set_${direction}_delay [format %.3f $delay] $options $ports"
    }
    puts $top $line
  }
  close $top
}
