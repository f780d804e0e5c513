# Sizes the die from the cell area of the finished tile. The die is 1.3 wide
# to 1 high, and the core inside it, a margin m from its edges, loses its
# north-east quarter to the notch. The cells, with every flip-flop counted as
# the scan flip-flop that replaces it and grown by what the clock tree and
# timing repair add, fill 68% of the remaining three quarters:
#   0.75 * 0.68 * width * height = area * growth, width + 2m = 1.3 * (height + 2m)
# Height and width are rounded to an even number of rows and sites, so that
# the corner of the notch lies on the grid.

source [file join [file dirname [info script]] geometry.tcl]

set db [ord::get_db]
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set area [expr {[tile_scan_area] * $::env(TILE_GROWTH)}]

foreach lib [$db getLibs] {
    set site [$lib findSite $::env(PLACE_SITE)]
    if {$site ne "NULL"} {
        break
    }
}
set row_height [expr {double([$site getHeight]) / $units}]
set site_width [expr {double([$site getWidth]) / $units}]

set utilization [expr {$::env(TILE_UTILIZATION) / 100.0}]
set aspect $::env(TILE_ASPECT)
set margin $::env(TILE_MARGIN)
set linear [expr {2 * $margin * ($aspect - 1)}]
set height [expr {(-$linear + sqrt($linear * $linear + 4 * $aspect * $area / (0.75 * $utilization))) / (2 * $aspect)}]
set rows [expr {2 * round($height / $row_height / 2)}]

# The outline was frozen with the RTL, so a larger cell area never takes the
# die past the specification's limit. Rows are taken off in pairs until it fits.
while 1 {
    set core_height [expr {$rows * $row_height}]
    set sites [expr {2 * round(($aspect * ($core_height + 2 * $margin) - 2 * $margin) / $site_width / 2)}]
    set core_width [expr {$sites * $site_width}]
    set die_area [expr {($core_width + 2 * $margin) * ($core_height + 2 * $margin)}]
    if {$die_area <= $::env(TILE_DIE_AREA_MAX)} {
        break
    }
    incr rows -2
}

set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]
set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin $margin \
    [expr {$margin + $core_width}] [expr {$margin + $core_height}]]

puts [format "outline: cells %.1f um2 when finished, core %.3f x %.3f um (%d rows of %d sites), L-shaped core %.1f um2, %.1f%% full" \
    $area $core_width $core_height $rows $sites [expr {0.75 * $core_width * $core_height}] \
    [expr {100.0 * $area / (0.75 * $core_width * $core_height)}]]
