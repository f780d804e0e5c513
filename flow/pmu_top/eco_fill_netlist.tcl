source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_BASE)
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
source $::env(LAYER_PARASITICS_FILE)
set_propagated_clock [all_clocks]
read_spef [file rootname $::env(ECO_BASE)].spef
set db [ord::get_db]
set block [ord::get_db_block]
file mkdir $::env(ECO_STEPS)

# cells and the pins of every net of the routed release, which the later steps
# compare with
set out [open $::env(ECO_STEPS)/base_cells.tsv w]
foreach inst [$block getInsts] {
    puts $out [join [list [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]] \t]
}
close $out
set out [open $::env(ECO_STEPS)/base_nets.tsv w]
foreach net [$block getNets] {
    if {[$net isSpecial]} {
        continue
    }
    set pins [lmap iterm [$net getITerms] { string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName] }]
    lappend pins {*}[lmap bterm [$net getBTerms] { $bterm getName }]
    puts $out "[$net getName]\t[lsort $pins]"
}
close $out

# patched netlist
set file [open $::env(ECO_NETLIST)]
set text [read $file]
close $file
set cells {}
set drivers {}
foreach {- master name body} [regexp -all -inline {\n\s*(\w+)\s+(\\\S+|[^\s\(]+)\s*\(([^;]*)\);} $text] {
    if {$master eq "module"} {
        continue
    }
    set name [string trimleft $name \\]
    set cell [$db findMaster $master]
    if {$cell eq "NULL"} {
        error "eco_fill_netlist.tcl: no master $master for $name"
    }
    set pins {}
    foreach {- pin nets} [regexp -all -inline {\.(\w+)\s*\(([^\(\)]*)\)} $body] {
        set nets [lmap net [split [string trim $nets "{} "] ,] { string trimleft [string trim $net] \\ }]
        set width [llength $nets]
        set bit [expr {$width - 1}]
        foreach net $nets {
            set member [expr {$width > 1 ? "$pin\[$bit\]" : $pin}]
            dict set pins $member $net
            set mterm [$cell findMTerm $member]
            if {$mterm eq "NULL"} {
                error "eco_fill_netlist.tcl: $master has no pin $member"
            }
            if {[$mterm getIoType] eq "OUTPUT"} {
                dict set drivers $net [list $name $member]
            }
            incr bit -1
        }
    }
    dict set cells $name [list $master $pins]
}
puts "eco: [dict size $cells] cells in the patched netlist"

proc is_register {master} {
    string match DFF* $master
}

# the layout keeps the brackets of a register's name escaped, as its netlist
# was read, apart from bus bits
proc layout_name {name} {
    string map {[ \\[ ] \\]} $name
}

# registers to patch, new and changed
set changed {}
set added {}
set file [open $::env(ECO_REGISTERS)]
gets $file
while {[gets $file line] >= 0} {
    lassign [split $line \t] kind name
    if {![dict exists $cells $name] || ![is_register [lindex [dict get $cells $name] 0]]} {
        error "eco_fill_netlist.tcl: $name is no register of the patched netlist"
    }
    switch $kind {
        new {
            lappend added $name
        }
        changed {
            lappend changed $name
        }
        default {
            error "eco_fill_netlist.tcl: $kind $name, only registers are patched"
        }
    }
}
close $file
puts "eco: [llength $changed] changed and [llength $added] new registers"

# Fan-in cones in the patched netlist. A cone ends at a register, a port or a
# macro, and its gates and leaf nets are collected for all registers at once.
set gates {}
set leaves {}
set pending {}
foreach name [concat $changed $added] {
    lappend pending [dict get [lindex [dict get $cells $name] 1] D]
}
set seen {}
while {[llength $pending]} {
    set net [lindex $pending end]
    set pending [lrange $pending 0 end-1]
    if {[dict exists $seen $net]} {
        continue
    }
    dict set seen $net 1
    if {![dict exists $drivers $net]} {
        dict set leaves $net [list port $net]
        continue
    }
    lassign [dict get $drivers $net] name pin
    lassign [dict get $cells $name] master pins
    if {[is_register $master] || [[$db findMaster $master] isBlock]} {
        dict set leaves $net [list $name $pin]
        continue
    }
    dict set gates $name 1
    dict for {input source} $pins {
        if {[[[$db findMaster $master] findMTerm $input] getIoType] eq "INPUT"} {
            lappend pending $source
        }
    }
}
puts "eco: cones of [dict size $gates] gates on [dict size $leaves] leaves"

# The scan flip-flop of the kind the layout uses stands for each new register;
# its scan pins and clock are joined once it is placed.
set counter 0
proc new_net {} {
    global counter block
    odb::dbNet_create $block eco_fill_net_[incr counter]
}

foreach name $added {
    set master [lindex [dict get $cells $name] 0]
    if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $master -> size vt]} {
        error "eco_fill_netlist.tcl: $name is a $master, which has no scan flip-flop"
    }
    set flop [odb::dbInst_create $block [$db findMaster SDFHx${size}_ASAP7_75t_$vt] [layout_name $name]]
    [$flop findITerm QN] connect [new_net]
}

# leaves on the database's nets: a register's output, a macro's pin or a port
proc leaf_net {leaf} {
    set block [ord::get_db_block]
    lassign $leaf name pin
    if {$name eq "port"} {
        return [[$block findBTerm $pin] getNet]
    }
    set inst [$block findInst [layout_name $name]]
    if {$inst eq "NULL"} {
        error "eco_fill_netlist.tcl: the layout has no $name"
    }
    set iterm [$inst findITerm $pin]
    if {[$iterm getNet] eq "NULL"} {
        $iterm connect [new_net]
    }
    return [$iterm getNet]
}

set mapped {}
dict for {net leaf} $leaves {
    dict set mapped $net [leaf_net $leaf]
}

# the release's worst setup slack at the loads of each leaf's net, before the
# patch loads it, for the repair step to judge which leaves need a buffer
set out [open $::env(ECO_STEPS)/leaf_slack.tsv w]
foreach net [lsort -unique [dict values $mapped]] {
    set worst 1e9
    foreach iterm [$net getITerms] {
        if {[$iterm getIoType] ne "INPUT"} {
            continue
        }
        set slack [get_property [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] slack_max]
        if {[string is double -strict $slack]} {
            set worst [expr {min($worst, $slack)}]
        }
    }
    puts $out "[$net getName]\t$worst"
}
close $out

# Copied gates, each under a new name, and each net between them a new net.
# An output that no cone reads stays open.
set copies 0
dict for {name -} $gates {
    lassign [dict get $cells $name] master pins
    set copy [odb::dbInst_create $block [$db findMaster $master] eco_fill_[incr copies]]
    dict for {pin net} $pins {
        if {![dict exists $seen $net]} {
            continue
        }
        if {![dict exists $mapped $net]} {
            dict set mapped $net [new_net]
        }
        [$copy findITerm $pin] connect [dict get $mapped $net]
    }
}

# registers onto their new cones; the old data nets are kept for the sweep
set old_nets {}
foreach name [concat $changed $added] {
    set d [[$block findInst [layout_name $name]] findITerm D]
    if {[$d getNet] ne "NULL"} {
        lappend old_nets [[$d getNet] getName]
        $d disconnect
    }
    $d connect [dict get $mapped [dict get [lindex [dict get $cells $name] 1] D]]
}

# Sweep of the old cones: a gate whose outputs drive nothing goes, with its
# nets, and the nets at its inputs are looked at in turn.
set removed {}
while {[llength $old_nets]} {
    set net [$block findNet [lindex $old_nets end]]
    set old_nets [lrange $old_nets 0 end-1]
    if {$net eq "NULL" || [llength [$net getBTerms]]} {
        continue
    }
    set driver ""
    set loaded 0
    foreach iterm [$net getITerms] {
        if {[$iterm getIoType] eq "OUTPUT"} {
            set driver [$iterm getInst]
        } else {
            set loaded 1
        }
    }
    if {$loaded} {
        continue
    }
    if {$driver eq ""} {
        odb::dbNet_destroy $net
        continue
    }
    set master [$driver getMaster]
    if {[$master isBlock] || [$master findMTerm SI] ne "NULL" || [$driver isDoNotTouch]} {
        continue
    }
    set outputs {}
    set inputs {}
    set busy 0
    foreach iterm [$driver getITerms] {
        set other [$iterm getNet]
        if {$other eq "NULL" || [[$iterm getMTerm] getSigType] ne "SIGNAL"} {
            continue
        }
        if {[$iterm getIoType] eq "INPUT"} {
            lappend inputs [$other getName]
            continue
        }
        lappend outputs $other
        foreach load [$other getITerms] {
            if {[$load getIoType] eq "INPUT"} {
                set busy 1
            }
        }
        if {[llength [$other getBTerms]]} {
            set busy 1
        }
    }
    if {$busy} {
        continue
    }
    lappend removed [$driver getName]
    odb::dbInst_destroy $driver
    foreach output $outputs {
        odb::dbNet_destroy $output
    }
    lappend old_nets {*}$inputs
}

set out [open $::env(ECO_STEPS)/removed.txt w]
puts $out [join [lsort $removed] \n]
close $out
puts "eco: $copies gates copied, [llength $added] flip-flops added, [llength $removed] cells of the old cones removed"

write_db $::env(ECO_STEPS)/1_netlist.odb
