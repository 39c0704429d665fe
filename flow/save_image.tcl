# LAYOUT PICTURE
# Reads a DEF with the kit's LEFs (and the slice's abstract at the top) and
# draws cells and macros, without supply wiring, with no display.
set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeram7_128x64.lef
foreach lef $::env(IMAGE_EXTRA_LEFS) {
  read_lef $lef
}
read_def $::env(IMAGE_DEF)

# Wiring is drawn only where IMAGE_WIRES is set, for a routed database.
set hidden {}
if {![info exists ::env(IMAGE_WIRES)]} {
  foreach layer {M1 M2 M3 M4 M5 M6 M7 M8 M9 V1 V2 V3 V4 V5 V6 V7 V8 V9 Pad} {
    lappend hidden -display_option [list Layers/$layer false]
  }
}
save_image -width $::env(IMAGE_WIDTH) {*}$hidden -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} $::env(IMAGE_FILE)
