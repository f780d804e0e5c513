set block [ord::get_db_block]
set die_width [ord::dbu_to_microns [[$block getDieArea] dx]]
set die_height [ord::dbu_to_microns [[$block getDieArea] dy]]
set channel $::env(TILE_CHANNEL_WIDTH)
set strip $::env(LANE_STRIP_WIDTH)

set tile_master [[$block findInst u_tile0] getMaster]
set tile_width [ord::dbu_to_microns [$tile_master getWidth]]
set tile_height [ord::dbu_to_microns [$tile_master getHeight]]

# tiles
# Row 0 holds tiles 0 to 3 from the west. Row 1 holds tiles 7 to 4 from the
# west, turned by 180 degrees, so that the ring comes back westward and both
# rows' notches face the channel between them.
set array_x [expr {$die_width - 4 * $tile_width - 4 * $channel}]
set row1_y [expr {$die_height - $strip - $tile_height}]
for {set column 0} {$column < 4} {incr column} {
    set x [expr {$array_x + $column * ($tile_width + $channel)}]
    place_macro -macro_name u_tile$column -location [list $x $strip] -orientation R0
    place_macro -macro_name u_tile[expr {7 - $column}] -location [list $x $row1_y] \
        -orientation R180
}

# record srams
# The four srams stand in one stack at the east side of the column, centred
# on the die's height, with their pins facing west to the packer and the
# writer. Sram 0 holds record bits 63:0 and is the lowest.
set srams {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "fakeregfile_128x64"} {
        lappend srams [$inst getName]
    }
}
set srams [lsort -dictionary $srams]
if {[llength $srams] != 4} {
    utl::error FLW 902 "macros.tcl: expected 4 record srams, found [llength $srams]"
}
set sram_master [[$block findInst [lindex $srams 0]] getMaster]
set sram_width [ord::dbu_to_microns [$sram_master getWidth]]
set sram_height [ord::dbu_to_microns [$sram_master getHeight]]
set sram_pitch [expr {$sram_height + $::env(MACRO_ROWS_HALO_Y)}]
set sram_x [expr {$array_x - 2 * $::env(MACRO_ROWS_HALO_X) - $sram_width}]
set sram_y [expr {($die_height - 4 * $sram_pitch + $::env(MACRO_ROWS_HALO_Y)) / 2}]
foreach name $srams {
    place_macro -macro_name $name -location [list $sram_x $sram_y] -orientation R0
    set sram_y [expr {$sram_y + $sram_pitch}]
}

foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        $inst setPlacementStatus LOCKED
    }
}
