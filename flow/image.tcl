set platform $::env(PLATFORM_DIR)
set level $::env(LEVEL)
set stage $::env(STAGE)
set out [expr {[info exists ::env(LEVEL_BUILD)] ? $::env(LEVEL_BUILD) : "build/$level"}]

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavor {L SL R} {
  read_lef $platform/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
}
foreach lef [split $::env(IMAGE_LEFS)] {
  read_lef $lef
}
read_def $out/$stage.def

save_image -width 1600 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  -display_option {Misc/Instances/Pins false} $out/$stage.png
save_image -width 800 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  -display_option {Misc/Instances/Pins false} $out/${stage}_small.png

# CLOCK TREE
if {$stage ni {floorplan place}} {
  save_image -width 1600 -display_option {Nets/* false} -display_option {Nets/Clock true} \
    -display_option {Instances/* false} -display_option {{Instances/StdCells/Clock tree/*} true} \
    -display_option {Instances/Macro true} $out/${stage}_clock.png
}
