source [file join [file dirname [info script]] bump_grid.tcl]

set block [ord::get_db_block]
set die_width [ord::dbu_to_microns [[$block getDieArea] dx]]
set die_height [ord::dbu_to_microns [[$block getDieArea] dy]]
set core [$block getCoreArea]
set core_x [ord::dbu_to_microns [$core xMin]]
set core_y [ord::dbu_to_microns [$core yMin]]
set core_top [ord::dbu_to_microns [$core yMax]]

# supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# bump mesh
# Each bump of a rail feeds 5,000 um2. Most of the drop arises in the mesh
# around the pads, so M8 and M9 get all the metal that their rules allow:
# straps of 2 um, the widest, at a pair pitch of 6.25 um, the closest that
# keeps 1 um between wide straps. A third of each layer then carries each
# rail. Below them the drop gathers in the west column, where the four srams
# draw a fifth of the top's own power from a strip 8 um wide.
set bump [lindex [bump_sites $die_width $die_height] 0]
set pair_pitch [expr {$::bump_pitch / 8}]
set strap_width 2.0
set strap_spacing [expr {$pair_pitch / 2 - $strap_width}]

# Each bump stands midway between a VDD and a VSS strap, so that every pad of
# either rail covers two and a half straps of its own rail.
proc strap_offset {bump_position core_edge pitch} {
    set offset [expr {fmod($bump_position - $core_edge - $pitch / 4, $pitch)}]
    if {$offset < 0} {
        set offset [expr {$offset + $pitch}]
    }
    return [format %.3f $offset]
}
set m9_offset [strap_offset [lindex $bump 0] $core_x $pair_pitch]
set m8_offset [strap_offset [lindex $bump 1] $core_y $pair_pitch]

# The M6 pitch is stretched from 5.4 um so that the first pair lies in the rows
# of the south lane strip and the last in those of the north strip. Of the
# pitches near 5.4 um, the first is taken that keeps every pair at least
# 1 um from the tiles' top and bottom edges: a pair along an edge ends too
# close to the tile's obstruction at its corners.
set strip_top [expr {$::env(LANE_STRIP_WIDTH) - $::env(MACRO_ROWS_HALO_Y)}]
set first_pair [expr {($core_y + $strip_top) / 2 - $core_y}]
set m6_span [expr {$core_top - $core_y - 2 * $first_pair}]
set edges {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "pmu_tile"} {
        set box [$inst getBBox]
        lappend edges [ord::dbu_to_microns [$box yMin]] [ord::dbu_to_microns [$box yMax]]
    }
}
set nearest [expr {round($m6_span / 5.4)}]
set m6_pitch ""
foreach count [list $nearest [expr {$nearest - 1}] [expr {$nearest + 1}] [expr {$nearest - 2}] [expr {$nearest + 2}]] {
    set pitch [expr {$m6_span / $count}]
    set clear 1
    for {set pair 0} {$pair <= $count} {incr pair} {
        set centre [expr {$core_y + $first_pair + $pair * $pitch}]
        foreach edge $edges {
            if {abs($centre - $edge) < 1.0 + 0.336} {
                set clear 0
            }
        }
    }
    if {$clear} {
        set m6_pitch [format %.3f $pitch]
        break
    }
}
if {$m6_pitch eq ""} {
    utl::error FLW 907 "pdn.tcl: no M6 pitch near 5.4 um keeps the pairs off the tiles' edges"
}
set m6_offset [format %.3f [expr {$first_pair - 0.192}]]

# top grid
# M7 crosses every M6 supply pin of the tiles and every M6 strap of the rows
# at a pitch of 2.7 um, with the widest straps that its rules allow, and M5
# ties the rows at the same pitch. M7 keeps three fifths of its tracks for
# the top's signals, which use a twentieth of them.
define_pdn_grid -name top -voltage_domains CORE -pins M9
add_pdn_stripe -grid top -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 0.3
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch $m6_pitch \
    -offset $m6_offset
add_pdn_stripe -grid top -layer M7 -width $::env(TOP_M7_WIDTH) -spacing $::env(TOP_M7_SPACING) \
    -pitch $::env(TOP_M7_PITCH) -offset $::env(TOP_M7_OFFSET)
add_pdn_stripe -grid top -layer M8 -width $strap_width -spacing $strap_spacing \
    -pitch $pair_pitch -offset $m8_offset -starts_with POWER
add_pdn_stripe -grid top -layer M9 -width $strap_width -spacing $strap_spacing \
    -pitch $pair_pitch -offset $m9_offset -starts_with POWER
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
# V6 arrays at the default pitch break the 45 nm cut spacing, and V8 arrays
# fail the check of the layout's wires, so both take a wider cut pitch.
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# tiles
define_pdn_grid -name tiles -macro -cells pmu_tile -voltage_domains CORE
add_pdn_connect -grid tiles -layers {M6 M7} -cut_pitch {0.34 0.08}

# srams
# Each sram draws its current through its M4 supply pins, which M5 straps at
# 1.08 um cross, and M6 straps at 1.536 um carry it to every M7 strap over
# the macro. The grid keeps no halo, so that the rows beside the stack keep
# their vias up to the straps.
define_pdn_grid -name srams -macro -cells fakeregfile_128x64 -voltage_domains CORE -halo 0
add_pdn_stripe -grid srams -layer M5 -width 0.12 -spacing 0.072 -pitch 1.08 -offset 0.54
add_pdn_stripe -grid srams -layer M6 -width 0.288 -spacing 0.096 -pitch 1.536 -offset 0.3
add_pdn_connect -grid srams -layers {M4 M5}
add_pdn_connect -grid srams -layers {M5 M6}
add_pdn_connect -grid srams -layers {M6 M7} -cut_pitch {0.34 0.08}
