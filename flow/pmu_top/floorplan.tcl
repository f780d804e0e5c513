set block [ord::get_db_block]

# The revision's tie cells and bit nets are kept as synthesized, the unused
# cell of each pair too, so that metal alone can change the revision. The
# dead-logic sweep and the tie repair below would else remove or replace them.
set revision_cells 0
foreach inst [$block getInsts] {
    if {![string match u_ahb_slave.u_revision.* [$inst getName]]} {
        continue
    }
    $inst setDoNotTouch 1
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "SIGNAL"} {
            [$iterm getNet] setDoNotTouch 1
        }
    }
    incr revision_cells
}
if {$revision_cells != 16} {
    utl::error FLW 902 "floorplan.tcl: found $revision_cells revision tie cells, not 16"
}

# tile outline
set tile [$block findInst u_tile0]
if {$tile == "NULL"} {
    utl::error FLW 901 "floorplan.tcl: pmu_top has no instance u_tile0"
}
set tile_width [ord::dbu_to_microns [[$tile getMaster] getWidth]]
set tile_height [ord::dbu_to_microns [[$tile getMaster] getHeight]]

# area of the west column
# Dead logic goes first, as the stage would remove it next, so that only the
# cells that will be placed count.
eliminate_dead_logic
set halo_x $::env(MACRO_ROWS_HALO_X)
set halo_y $::env(MACRO_ROWS_HALO_Y)
set cell_area 0.0
set sram_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set width [ord::dbu_to_microns [$master getWidth]]
    set height [ord::dbu_to_microns [$master getHeight]]
    if {[$master getName] eq "fakeregfile_128x64"} {
        set sram_area [expr {$sram_area + ($width + 2 * $halo_x) * ($height + $halo_y)}]
    } elseif {![$master isBlock]} {
        set cell_area [expr {$cell_area + $width * $height}]
    }
}
set column_area [expr {$cell_area * $::env(TOP_GROWTH) * 100.0 / $::env(COLUMN_UTILIZATION) + $sram_area}]

# die
# The two rows of tiles and the channel between them stand between the lane
# strips, and the column takes the whole height of the die, so its width
# follows from its area. East of the column come four tiles, three channels
# and the channel at the east end.
set channel $::env(TILE_CHANNEL_WIDTH)
set strip $::env(LANE_STRIP_WIDTH)
set die_height [expr {2 * $strip + 2 * $tile_height + $channel}]
set die_height [expr {0.54 * ceil($die_height / 0.54 - 1e-6)}]
set column_width [expr {$column_area / $die_height}]
set die_width [expr {$column_width + 4 * $tile_width + 4 * $channel}]
set die_width [expr {0.54 * ceil($die_width / 0.54 - 1e-6)}]

# The tile array stands flush with the east edge, so the die's width sets
# where the tiles meet the top's M5 and M7 straps, whose pitch is 2.7 um.
# With the array 1.08 um further east than in release 1.0, the straps' ends
# at tile 2's west edge left 16 M6 spacing faults that the router could not
# clear. The width is therefore rounded down until the array's west edge
# lies at the strap phase of release 1.0, whose tiles routed clean.
set core_margin 0.54
set nm {{value} {expr {round($value * 1000)}}}
set array_x [expr {$die_width - 4 * $tile_width - 4 * $channel}]
set phase [expr {([apply $nm $array_x] - [apply $nm $core_margin] - [apply $nm $::env(TOP_M7_OFFSET)]) \
    % [apply $nm $::env(TOP_M7_PITCH)]}]
set shift [expr {($phase - [apply $nm $::env(TOP_TILE_STRAP_PHASE)]) % [apply $nm $::env(TOP_M7_PITCH)]}]
set die_width [expr {0.54 * round(($die_width - $shift / 1000.0) / 0.54)}]
set column_width [expr {$die_width - 4 * $tile_width - 4 * $channel}]

# The core keeps two rows inside the die, so that the ends of the grid's
# straps and their vias stay inside it too.
set margin 0.54
set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin $margin \
    [expr {$die_width - $margin}] [expr {$die_height - $margin}]]

puts [format "floorplan.tcl: die %.3f x %.3f um, tile %.3f x %.3f um" \
    $die_width $die_height $tile_width $tile_height]
puts [format "floorplan.tcl: column %.2f um wide for %.0f um2 of cells, %.0f um2 once grown, at %s%% and %.0f um2 of srams" \
    $column_width $cell_area [expr {$cell_area * $::env(TOP_GROWTH)}] $::env(COLUMN_UTILIZATION) $sram_area]
