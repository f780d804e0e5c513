set lefs $::env(PLATFORM_DIR)/lef
read_lef $lefs/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $lefs/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach lef $::env(TOP_PICTURE_LEFS) {
    read_lef $lef
}
read_def $::env(TOP_PICTURE_DEF)

# cells, tiles and signal wires, without the power grid
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
gui::set_display_controls "Instances/Physical/Fill cell" visible false
set die [[ord::get_db_block] getDieArea]
save_image -area [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] { ord::dbu_to_microns $value }] \
    -resolution 0.5 $::env(TOP_PICTURE)
