source [file dirname [info script]]/kit.tcl

# setup at SS or hold at FF into the registers that a patch changed, one corner a session
set corner $::env(TIMING_CORNER)
read_kit_lef
read_kit_liberty $corner
read_def $::env(TIMING_DEF)
read_sdc $::env(TIMING_SDC)
read_spef $::env(TIMING_SPEF)
set_propagated_clock [all_clocks]
set_operating_conditions -analysis_type on_chip_variation

set channel [open $::env(TIMING_REGISTERS)]
set registers [lsearch -all -inline -not [split [read $channel] \n] {}]
close $channel
set out [open $::env(TIMING_RESULT) w]
foreach line $registers {
  lassign $line group name
  set cell [get_cells -quiet [string map {[ \\[ ] \\]} $name]]
  if {[llength $cell] != 1} { error "register $name is not in $::env(TIMING_DEF)" }
  set pin [get_pins -of_objects $cell -filter "lib_pin_name == D"]
  set slack [get_property $pin [expr {$corner eq "SS" ? "slack_max" : "slack_min"}]]
  puts $out "$group $name [format %.2f $slack]"
}
close $out
