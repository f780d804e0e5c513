source [file join [file dirname [info script]] geometry.tcl]

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
proc tile_dbu {value} {
    expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])}
}
lassign [lmap value [tile_notch] { tile_dbu $value }] notch_x0 notch_y0 notch_x1 notch_y1

# Notch: rows end at its west edge, so that the core is an L. The row just
# below it ends there too, because its upper rail lies on the notch's edge,
# where the straps stop without vias, and would be fed only from the west.
set cut 0
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMax] < $notch_y0 || [$box xMax] <= $notch_x0} {
        continue
    }
    set name [$row getName]
    set site [$row getSite]
    set orient [$row getOrient]
    lassign [$row getOrigin] x y
    set sites [expr {($notch_x0 - $x) / [$site getWidth]}]
    odb::dbRow_destroy $row
    odb::dbRow_create $block $name $site $x $y $orient HORIZONTAL $sites [$site getWidth]
    incr cut
}
puts "notch: $cut rows cut"

# notch: no cell and no wire of the tile
odb::dbBlockage_create $block $notch_x0 $notch_y0 $notch_x1 $notch_y1
foreach layer {M1 M2 M3 M4 M5 M6} {
    odb::dbObstruction_create $block [$tech findLayer $layer] $notch_x0 $notch_y0 $notch_x1 $notch_y1
}

# The gap between the halves below the notch keeps every group in its half
# once the fences are released, since no cell can straddle it. It ends below
# the row that ends at the notch, whose end cap stands there.
set half_gap [tile_dbu [expr {$::env(TILE_HALF_GAP) / 2}]]
set core [$block getCoreArea]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
odb::dbBlockage_create $block [expr {$notch_x0 - $half_gap}] [$core yMin] [expr {$notch_x0 + $half_gap}] [expr {$notch_y0 - $row_height}]

source [file join [file dirname [info script]] scan_swap.tcl]

# lane registers: the flops that take an ev_inc bit
set lanes {}
foreach bterm [$block getBTerms] {
    if {![regexp {^ev_inc\[(\d+)\]$} [$bterm getName] -> bit]} {
        continue
    }
    foreach iterm [[$bterm getNet] getITerms] {
        set inst [$iterm getInst]
        if {[string match SDFH* [[$inst getMaster] getName]]} {
            dict set lanes [$inst getName] [expr {$bit / 32}]
        }
    }
}

if {[dict size $lanes] != 256} {
    error "floorplan.tcl: found [dict size $lanes] lane registers, not 256"
}

# fences, found by instance name and by the lane ports
set fences [dict create ring [tile_ring_fence]]
for {set group 0} {$group < 8} {incr group} {
    dict for {kind box} [tile_fences $group] {
        dict set fences ${kind}_$group $box
    }
}
set regions {}
set member_area {}
dict for {name box} $fences {
    set region [odb::dbRegion_create $block $name]
    $region setRegionType EXCLUSIVE
    odb::dbBox_create $region {*}[lmap value $box { tile_dbu $value }]
    dict set regions $name [odb::dbGroup_create $region $name]
    dict set member_area $name 0.0
}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $lanes $name]} {
        set fence lanes_[dict get $lanes $name]
    } elseif {[regexp {^u_group(\d)\.} $name -> group]} {
        set fence group_$group
    } elseif {[string match u_ring.* $name]} {
        set fence ring
    } else {
        continue
    }
    [dict get $regions $fence] addInst $inst
    set master [$inst getMaster]
    dict set member_area $fence [expr {[dict get $member_area $fence] + [tile_microns [$master getWidth]] * [tile_microns [$master getHeight]]}]
}
dict for {name box} $fences {
    lassign $box x0 y0 x1 y1
    set area [expr {($x1 - $x0) * ($y1 - $y0)}]
    puts [format "fence %s: %.1f x %.1f um, %.1f%% full" $name [expr {$x1 - $x0}] [expr {$y1 - $y0}] [expr {100 * [dict get $member_area $name] / $area}]]
}
set outside [expr {[tile_scan_area] - [tcl::mathop::+ {*}[dict values $member_area]]}]
puts [format "outside the fences: %.1f um2 of cells" $outside]
