proc liberty_files {tag} {
  global platform vt_flavors sram_lib
  set files {}
  foreach flavor $vt_flavors {
    foreach {group date} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
      lappend files $platform/lib/NLDM/asap7sc7p5t_${group}_${flavor}VT_${tag}_nldm_${date}.lib.gz
    }
    lappend files $platform/lib/NLDM/asap7sc7p5t_SEQ_${flavor}VT_${tag}_nldm_220123.lib
  }
  lappend files $sram_lib
}

proc read_kit {} {
  global platform tech_lef vt_flavors sram_lef corners corner_tag
  define_corners {*}$corners
  foreach corner $corners {
    foreach file [liberty_files [dict get $corner_tag $corner]] {
      read_liberty -corner $corner $file
    }
  }
  read_lef $tech_lef
  foreach flavor $vt_flavors {
    read_lef $platform/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
  }
  read_lef $sram_lef
}

proc read_constraints {} {
  global platform dont_use clock_layer
  read_sdc $::env(LAYOUT_SDC)
  source $platform/setRC.tcl
  foreach {layer resistance} $::layer_resistance {
    set_layer_rc -layer $layer -resistance $resistance -capacitance 0.15
  }
  set_wire_rc -clock -layer $clock_layer
  set_dont_use $dont_use
  if {[info exists ::env(LAYOUT_HOOKS)] && $::env(LAYOUT_HOOKS) ne ""} {
    source $::env(LAYOUT_HOOKS)
  }
}

# behind the clock tree the constraints count port budgets from its mean arrival
proc open_stage {name {tree_built 0}} {
  global layout_dir
  set ::clock_tree_built $tree_built
  read_kit
  read_db $layout_dir/$name.odb
  read_constraints
  if {$tree_built} { set_propagated_clock [all_clocks] }
}

proc extract_and_read {spef} {
  global platform corners
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $spef
  foreach corner $corners {
    read_spef -corner $corner $spef
  }
  read_sdc $::env(LAYOUT_SDC)
  set_propagated_clock [all_clocks]
}

proc save_stage {name} {
  global layout_dir
  write_db $layout_dir/$name.odb
  write_def $layout_dir/$name.def
  set physical {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} { lappend physical [$master getName] }
    }
  }
  write_verilog -remove_cells $physical $layout_dir/$name.v
}

# the delay cells pad hold with fewer cells than buffers do, and serve no other repair
proc repair_hold {} {
  unset_dont_use [get_lib_cells $::delay_cells]
  repair_timing -hold -hold_margin $::hold_margin
  set_dont_use [get_lib_cells $::delay_cells]
}

proc check_supplies {} {
  set open {}
  foreach inst [[ord::get_db_block] getInsts] {
    foreach term [$inst getITerms] {
      if {[$term getSigType] in {POWER GROUND} && [$term getNet] eq "NULL"} {
        lappend open "[$inst getName]/[[$term getMTerm] getName]"
      }
    }
  }
  if {[llength $open]} { error "[llength $open] supply pins unconnected, such as [lindex $open 0]" }
}

proc report_stage {name} {
  global layout_dir network_registers
  set report [open $layout_dir/$name.rpt w]
  foreach corner $::corners {
    puts $report "$corner setup wns [format %.1f [sta::worst_slack -max -corner $corner]] tns [format %.1f [sta::total_negative_slack -max -corner $corner]]"
    puts $report "$corner hold wns [format %.1f [sta::worst_slack -min -corner $corner]] tns [format %.1f [sta::total_negative_slack -min -corner $corner]]"
  }
  set network [get_pins $network_registers/D]
  puts $report "operand network setup wns [format %.1f [tcl::mathfunc::min {*}[lmap pin $network {get_property $pin slack_max}]]]"
  close $report
  report_checks -path_delay max -to $network -format full_clock_expanded
  report_design_area
  report_worst_slack -max
  report_worst_slack -min
}
