proc eco_pins {net} {
    set pins [lmap iterm [$net getITerms] { string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName] }]
    lappend pins {*}[lmap bterm [$net getBTerms] { $bterm getName }]
    lsort $pins
}

proc eco_read_table {file} {
    set table {}
    set in [open $file]
    while {[gets $in line] >= 0} {
        set fields [split $line \t]
        dict set table [lindex $fields 0] [lrange $fields 1 end]
    }
    close $in
    return $table
}

# nets that the patch made or whose pins it changed, by name
proc eco_changed_nets {} {
    set base [eco_read_table $::env(ECO_STEPS)/base_nets.tsv]
    set changed {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net isSpecial]} {
            continue
        }
        set name [$net getName]
        if {![dict exists $base $name] || [lindex [dict get $base $name] 0] ne [eco_pins $net]} {
            lappend changed $name
        }
    }
    return $changed
}

# Repairs reach only the patch: every cell and net of the release is locked
# and left as it is. Returns what to release afterwards.
proc eco_hold_release {} {
    set block [ord::get_db_block]
    set base [eco_read_table $::env(ECO_STEPS)/base_cells.tsv]
    set locked {}
    set kept {}
    foreach inst [$block getInsts] {
        if {![dict exists $base [$inst getName]]} {
            continue
        }
        if {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
        if {![$inst isDoNotTouch]} {
            $inst setDoNotTouch 1
            lappend kept $inst
        }
    }
    set nets [eco_read_table $::env(ECO_STEPS)/base_nets.tsv]
    foreach net [$block getNets] {
        if {[$net isSpecial] || [$net isDoNotTouch]} {
            continue
        }
        if {[dict exists $nets [$net getName]] || [$net getSigType] eq "CLOCK"} {
            $net setDoNotTouch 1
            lappend kept $net
        }
    }
    list $locked $kept
}

proc eco_release {held} {
    lassign $held locked kept
    foreach object $kept {
        $object setDoNotTouch 0
    }
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
}

# cells and nets that a repair added take names of the patch
proc eco_name_new {prefix} {
    set block [ord::get_db_block]
    set cells [eco_read_table $::env(ECO_STEPS)/base_cells.tsv]
    set nets [eco_read_table $::env(ECO_STEPS)/base_nets.tsv]
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![dict exists $cells $name] && ![string match eco_fill_* $name] && [$inst findITerm SI] eq "NULL"} {
            $inst rename ${prefix}_[incr ::eco_cells_named]
        }
    }
    foreach net [$block getNets] {
        set name [$net getName]
        if {![$net isSpecial] && ![dict exists $nets $name] && ![string match eco_fill_* $name]} {
            $net rename ${prefix}_net_[incr ::eco_nets_named]
        }
    }
}
