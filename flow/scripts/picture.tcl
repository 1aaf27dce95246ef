# Layout picture

# Read the kit and macro abstracts, then the layout
set platform /opt/orfs/flow/platforms/asap7/lef
read_lef $platform/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/fakeregfile_128x64.lef
read_lef $platform/fakeram_256x64.lef
foreach lef [split $::env(EXTRA_LEFS)] {
  read_lef $lef
}
read_def $::env(DEF)

# Draw cells and macros
set options {}
foreach {control value} {
  "Nets/Power" false
  "Nets/Ground" false
  "Layers/M1" false
  "Layers/M2" false
  "Misc/Instances/Names" false
  "Misc/Scale bar" true
} {
  lappend options -display_option [list $control $value]
}
save_image -resolution $::env(RESOLUTION) {*}$options $::env(IMAGE)
puts "Picture: $::env(IMAGE)"
