# the top's registers on clk and every sequential cell, by database name;
# macros and clock gates are no sinks of the tree
proc port_register_sets {} {
    set block [ord::get_db_block]
    set ::registers {}
    foreach cell [all_registers -cells] {
        dict set ::registers [[$block findInst [get_full_name $cell]] getName] 1
    }
    set ::flops {}
    foreach cell [all_registers -edge_triggered -rise_clock clk -cells] {
        set inst [$block findInst [get_full_name $cell]]
        if {[[$inst getMaster] isBlock] || [string match ICG* [[$inst getMaster] getName]]} {
            continue
        }
        dict set ::flops [$inst getName] 1
    }
}

# registers that a port reaches through logic alone, forward from inputs
# and backward from outputs
proc port_registers {ports direction} {
    set found {}
    set seen {}
    set nets {}
    foreach port $ports {
        set bterm [[ord::get_db_block] findBTerm [get_full_name $port]]
        if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
            error "port_registers.tcl: no net at port [get_full_name $port]"
        }
        lappend nets [$bterm getNet]
    }
    while {[llength $nets]} {
        set net [lindex $nets end]
        set nets [lrange $nets 0 end-1]
        foreach iterm [$net getITerms] {
            set type [$iterm getIoType]
            if {($direction eq "input" && $type ne "INPUT") || ($direction eq "output" && $type ne "OUTPUT")} {
                continue
            }
            set inst [$iterm getInst]
            set name [$inst getName]
            if {[dict exists $seen $name] || [[$inst getMaster] isBlock]} {
                continue
            }
            dict set seen $name 1
            if {[dict exists $::registers $name]} {
                if {[dict exists $::flops $name]} {
                    dict set found $name 1
                }
                continue
            }
            foreach pin [$inst getITerms] {
                if {[[$pin getMTerm] getSigType] ne "SIGNAL" || [$pin getNet] eq "NULL"} {
                    continue
                }
                set pin_type [$pin getIoType]
                if {($direction eq "input" && $pin_type eq "OUTPUT") || ($direction eq "output" && $pin_type eq "INPUT")} {
                    lappend nets [$pin getNet]
                }
            }
        }
    }
    return [dict keys $found]
}

# the port groups whose budgets count from the mean arrival; the event lanes
# pass straight into the tiles and have none
proc port_register_groups {} {
    port_register_sets
    set groups {}
    foreach {group pattern direction} {
        ahb_in ahb_* input
        ahb_out ahb_* output
        axi_in axi_* input
        axi_out axi_* output
        rst_n rst_n input
        trig_in trig_in input
        irq irq output
    } {
        dict set groups $group [port_registers [get_ports -filter "direction == $direction" $pattern] $direction]
    }
    return $groups
}
