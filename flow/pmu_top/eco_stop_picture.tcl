set lefs $::env(PLATFORM_DIR)/lef
read_lef $lefs/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $lefs/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach lef $::env(TOP_PICTURE_LEFS) {
    read_lef $lef
}
read_def $::env(TOP_PICTURE_DEF)

# the change's corner of the slave, its nets highlighted over the others
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
gui::set_display_controls "Instances/Physical/Fill cell" visible false
gui::set_display_controls "Nets/Signal" visible false
gui::set_display_controls "Nets/Clock" visible false
foreach name $::env(TOP_PICTURE_NETS) {
    select -type Net -name $name -highlight 0
}
foreach name $::env(TOP_PICTURE_CELLS) {
    select -type Inst -name $name -highlight 1
}
save_image -area $::env(TOP_PICTURE_AREA) -resolution 0.02 $::env(TOP_PICTURE)
