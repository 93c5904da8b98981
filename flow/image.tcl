# Layout picture

set platform $::env(FLOW_PLATFORM)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L SL R} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach master {fakeram_256x128 fakeregfile_64x64 fakeram7_128x64} {
    read_lef $platform/lef/$master.lef
}
read_def $::env(FLOW_IMAGE_DEF)

# Draw cells, macros and pins without the upper wires
# The routed metal hides the placement at this size, so only the first
# two metals, which show the cells, are drawn.
set options {}
foreach layer {M3 M4 M5 M6 M7 M8 M9 V2 V3 V4 V5 V6 V7 V8} {
    lappend options -display_option [list Layers/$layer false]
}
save_image -resolution 0.3 {*}$options $::env(FLOW_IMAGE)
puts "wrote $::env(FLOW_IMAGE)"
