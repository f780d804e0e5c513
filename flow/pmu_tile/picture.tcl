set lefs $::env(PLATFORM_DIR)/lef
read_lef $lefs/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $lefs/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_def $::env(TILE_PICTURE_DEF)

# cells and signal wires, without the power grid
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
gui::set_display_controls "Misc/Instances/Physical" visible false
save_image -resolution 0.2 $::env(TILE_PICTURE)
