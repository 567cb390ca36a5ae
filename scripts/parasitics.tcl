# parasitics: the layout's SPEF, else an extraction of the routed wires; a placed layout gets an estimate
# and fails, because the targets hold for the routed design
set routed 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} { set routed 1; break }
}
if {[info exists ::env(CHECK_SPEF)] && $::env(CHECK_SPEF) ne ""} {
  require_file $::env(CHECK_SPEF) "parasitics"
  read_spef $::env(CHECK_SPEF)
  lappend lines "parasitics $::env(CHECK_SPEF)"
} elseif {$routed} {
  extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
  lappend lines "parasitics extracted from the routed wires"
} else {
  estimate_parasitics -placement
  lappend lines "parasitics estimated from placement"
  lappend faults "the layout is not routed"
}
