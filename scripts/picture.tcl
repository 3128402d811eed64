# Layout picture

read_lef $::env(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
foreach name {asap7sc7p5t_28_L_1x_220121a asap7sc7p5t_28_R_1x_220121a asap7sc7p5t_28_SL_1x_220121a
              fakeram_256x64 fakeregfile_64x64 fakeregfile_128x64} {
  read_lef $::env(PLATFORM_DIR)/lef/$name.lef
}
read_def $::env(DEF)

# Draw at 0.1 um a pixel unless the caller asks for a smaller picture
set resolution 0.1
if {[info exists ::env(RESOLUTION)]} {
  set resolution $::env(RESOLUTION)
}
save_image -resolution $resolution $::env(IMAGE)
