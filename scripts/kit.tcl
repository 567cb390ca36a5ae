set platform $::env(PLATFORM_DIR)

proc read_kit_lef {} {
  global platform
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach flavor {L R SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
  }
  read_lef $platform/lef/fakeram_256x128.lef
}

# the kit's clock gate arc from CLK to GCLK holds a when condition under which the timer passes no
# rising edge while SE is held at 1, so in shift the gated registers went untimed; a copy without
# the condition is read in place of each sequential library
proc read_sequential_liberty {path} {
  set channel [open $path]
  set text [read $channel]
  close $channel
  set count [regsub -all -line {^\s*when : "\(ENA\) \+ \(!ENA \* SE\)";$} $text {} text]
  if {$count == 0} { error "no clock gate arc with an SE condition in $path" }
  set channel [file tempfile copy kit_sequential.lib]
  puts -nonewline $channel $text
  close $channel
  read_liberty $copy
  file delete $copy
}

# one corner a session: SS, TT or FF
proc read_kit_liberty {corner} {
  global platform
  foreach flavor {LVT RVT SLVT} {
    foreach group {AO INVBUF OA SIMPLE SEQ} {
      set path [lindex [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${flavor}_${corner}_nldm_*.lib*]] 0]
      if {$group eq "SEQ"} { read_sequential_liberty $path } else { read_liberty $path }
    }
  }
  read_liberty $platform/lib/NLDM/fakeram_256x128.lib
}

proc require_file {path what} {
  if {$path eq "" || ![file exists $path]} {
    error "no $what: '$path'"
  }
}

# before the clock tree the clock port drives every register on one net
proc has_clock_tree {port} {
  set net [[[ord::get_db_block] findBTerm $port] getNet]
  expr {$net ne "NULL" && [$net getITermCount] <= 200}
}

# parasitics first, then the constraints, and a SPEF again behind the constraints' loads. the layout's
# SPEF is taken where given, else the routed wires are extracted; a placed layout gets an estimate and
# fails, because the targets hold for the routed design
proc read_timing {sdc} {
  global platform lines faults
  source $platform/setRC.tcl
  set ::clock_tree_built [has_clock_tree clk]
  set routed 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} { set routed 1; break }
  }
  set ::layout_routed $routed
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
  read_sdc $sdc
  if {[info exists ::env(CHECK_SPEF)] && $::env(CHECK_SPEF) ne ""} {
    read_spef $::env(CHECK_SPEF)
  }
}
