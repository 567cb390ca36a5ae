source [file dirname [info script]]/settings.tcl

read_lef $tech_lef
foreach flavor $vt_flavors {
  read_lef $platform/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
}
read_lef $sram_lef
read_def $::env(PICTURE_DEF)

# cells and signal wires; the supply mesh would cover them
save_image -width 1600 -display_option {Nets/Power false} -display_option {Nets/Ground false} $::env(PICTURE_PNG)
