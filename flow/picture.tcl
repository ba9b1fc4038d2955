set platform $::env(FLOW_HOME)/platforms/asap7/lef
read_lef $platform/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro {fakeregfile_128x64 fakeram7_128x64 fakeram_256x64} {
  read_lef $platform/$macro.lef
}
read_def $::env(KVX_DEF)

# cells and memories, without the supply mesh that would cover them, at 0.1 um a pixel unless told
set resolution [expr {[info exists ::env(KVX_RESOLUTION)] ? $::env(KVX_RESOLUTION) : 0.1}]
save_image -resolution $resolution -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  $::env(KVX_IMAGE)
