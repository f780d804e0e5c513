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

# Both edges of the stack lie between M7 straps. Where a strap crosses an
# edge, the srams' grid and the top's grid each put a V6 array on it, 150 nm
# apart, which breaks the V6 spacing rule. The stack moves west until both
# edges lie at least a quarter of the gap from either strap.
set core_x [ord::dbu_to_microns [[$block getCoreArea] xMin]]
set strap_width $::env(TOP_M7_WIDTH)
set strap_step [expr {$strap_width + $::env(TOP_M7_SPACING)}]
set gap $::env(TOP_M7_SPACING)
proc sram_edge_clear {x} {
    upvar core_x core_x strap_width strap_width strap_step strap_step gap gap
    set into [expr {fmod($x - $core_x - $::env(TOP_M7_OFFSET) - $strap_width / 2, $strap_step)}]
    if {$into < 0} {
        set into [expr {$into + $strap_step}]
    }
    expr {$into >= $gap / 4 && $into <= $gap * 3 / 4}
}
set moved 0.0
while {!([sram_edge_clear $sram_x] && [sram_edge_clear [expr {$sram_x + $sram_width}]])} {
    set sram_x [expr {$sram_x - 0.054}]
    set moved [expr {$moved + 0.054}]
    if {$moved > 2 * $strap_step} {
        utl::error FLW 908 "macros.tcl: no place for the sram stack between the M7 straps"
    }
}
puts [format "macros: sram stack at x %.3f um, %.3f um west of the column's edge" $sram_x $moved]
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

# channels
set row0_top [[[$block findInst u_tile0] getBBox] yMax]
set row1_bottom [[[$block findInst u_tile7] getBBox] yMin]
set die [$block getDieArea]
set channels [list [list [[[$block findInst u_tile0] getBBox] xMin] $row0_top [$die xMax] $row1_bottom]]
foreach row {{0 1 2 3} {7 6 5 4}} {
    foreach west [lrange $row 0 2] east [lrange $row 1 3] {
        set west_box [[$block findInst u_tile$west] getBBox]
        set east_box [[$block findInst u_tile$east] getBBox]
        lappend channels [list [$west_box xMax] [$west_box yMin] [$east_box xMin] [$west_box yMax]]
    }
    set last_box [[$block findInst u_tile[lindex $row end]] getBBox]
    lappend channels [list [$last_box xMax] [$last_box yMin] [$die xMax] [$last_box yMax]]
}

# configuration stages
# Each tile's configuration stage stands in a fence in the channel beside
# the tile's configuration pins, so that its registers drive the tile's
# inputs over a few microns, as the tile's budget for them assumes. Tile 0's
# pins face the column, where the stage is placed near them anyway.
set fences {}
for {set tile 1} {$tile < 8} {incr tile} {
    set inst [$block findInst u_tile$tile]
    set box [$inst getBBox]
    set ys {}
    foreach iterm [$inst getITerms] {
        if {[string match cfg_* [[$iterm getMTerm] getName]]} {
            set pin [$iterm getBBox]
            lappend ys [$pin yMin] [$pin yMax]
            set pin_x [expr {([$pin xMin] + [$pin xMax]) / 2}]
        }
    }
    set side [expr {abs($pin_x - [$box xMin]) < abs($pin_x - [$box xMax]) ? [$box xMin] : [$box xMax]}]
    set fence {}
    foreach channel [lrange $channels 1 end] {
        lassign $channel x0 y0 x1 y1
        if {($x0 == $side || $x1 == $side) && $y0 < [$box yMax] && $y1 > [$box yMin]} {
            set fence [list $x0 [tcl::mathfunc::min {*}$ys] $x1 [tcl::mathfunc::max {*}$ys]]
        }
    }
    if {$fence eq ""} {
        utl::error FLW 906 "macros.tcl: no channel beside the configuration pins of tile $tile"
    }
    lappend fences $fence

    set region [odb::dbRegion_create $block cfg_stage_$tile]
    $region setRegionType INCLUSIVE
    odb::dbBox_create $region {*}$fence
    set group [odb::dbGroup_create $region cfg_stage_$tile]
    set members 0
    foreach cell [$block getInsts] {
        if {[string first "g_cfg\[$tile\].u_cfg_stage." [string map {\\ ""} [$cell getName]]] == 0} {
            $group addInst $cell
            incr members
        }
    }
    if {$members == 0} {
        utl::error FLW 905 "macros.tcl: no cell of the configuration stage of tile $tile"
    }
}

# The top's own logic belongs in the west column. Soft blockages keep the
# global placer from filling the channels with it, where it would crowd the
# broadcast, the ring hops and the tile pins; the repairs still put their
# buffers there. The fences are left open.
set blockages 0
foreach channel $channels {
    lassign $channel x0 y0 x1 y1
    set open [list [list $y0 $y1]]
    foreach fence $fences {
        lassign $fence fx0 fy0 fx1 fy1
        if {$fx0 != $x0 || $fx1 != $x1} {
            continue
        }
        set left {}
        foreach span $open {
            lassign $span low high
            if {$fy1 <= $low || $fy0 >= $high} {
                lappend left $span
                continue
            }
            if {$fy0 > $low} {
                lappend left [list $low $fy0]
            }
            if {$fy1 < $high} {
                lappend left [list $fy1 $high]
            }
        }
        set open $left
    }
    foreach span $open {
        set blockage [odb::dbBlockage_create $block $x0 [lindex $span 0] $x1 [lindex $span 1]]
        $blockage setSoft
        incr blockages
    }
}
puts "macros.tcl: [llength $fences] configuration fences, $blockages soft blockages over the channels"
