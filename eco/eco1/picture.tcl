source [file join [file dirname [file normalize [info script]]] .. .. flow settings.tcl]

read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt $vt_tags {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro $macro_masters {
  read_lef $platform_dir/lef/$macro.lef
}
read_def $::env(PICTURE_DEF)

# the three gates of the ECO, highlighted, in the part of the register
# block that holds them and their registers
select -type Inst -name eco1_* -highlight 0
gui::fit
save_image -area {226 0 264 36} -resolution 0.04 \
  -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  -display_option {Nets/Signal false} -display_option {Nets/Clock false} \
  -display_option [list "Instances/Physical/Fill cell" false] \
  $::env(PICTURE_PNG)
exit
