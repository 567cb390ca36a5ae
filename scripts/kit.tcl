set platform $::env(PLATFORM_DIR)

proc read_kit_lef {} {
  global platform
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach flavor {L R SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
  }
  read_lef $platform/lef/fakeram_256x128.lef
}

# one corner a session: SS or FF
proc read_kit_liberty {corner} {
  global platform
  foreach flavor {LVT RVT SLVT} {
    foreach group {AO INVBUF OA SIMPLE SEQ} {
      read_liberty [lindex [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${flavor}_${corner}_nldm_*.lib*]] 0]
    }
  }
  read_liberty $platform/lib/NLDM/fakeram_256x128.lib
}

proc require_file {path what} {
  if {$path eq "" || ![file exists $path]} {
    puts "CHECK-ERROR no $what: '$path'"
    exit 1
  }
}
