# From a net, through buffers and inverters, to the next element of a chain:
# a scan input, a latch, a tile's scan input or a scan output port.
proc describe_next {net} {
    set found {}
    set nets [list [list $net 0]]
    while {[llength $nets]} {
        set following {}
        foreach entry $nets {
            lassign $entry net inversions
            foreach bterm [$net getBTerms] {
                if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
                    lappend found [list port [$bterm getName] $inversions]
                }
            }
            foreach iterm [$net getITerms] {
                if {[$iterm getIoType] ne "INPUT"} {
                    continue
                }
                set inst [$iterm getInst]
                set master [$inst getMaster]
                set pin [[$iterm getMTerm] getName]
                if {[$master isBlock] && [string match scan_in* $pin]} {
                    lappend found [list tile [list $inst $pin] $inversions]
                } elseif {[string match DLL* [$master getName]] && $pin eq "D"} {
                    lappend found [list latch $inst $inversions]
                } elseif {[scan_is_flop $master] && $pin eq "SI"} {
                    lappend found [list flop $inst $inversions]
                } elseif {[scan_cell_kind $master] in {buffer inverter}} {
                    foreach out [$inst getITerms] {
                        if {[$out getIoType] eq "OUTPUT" && [$out getNet] ne "NULL"} {
                            lappend following [list [$out getNet] [expr {$inversions + ([scan_cell_kind $master] eq "inverter")}]]
                        }
                    }
                }
            }
        }
        set nets $following
    }
    return $found
}

proc describe_name {inst} {
    string map {\\ ""} [$inst getName]
}


# Follows each chain in the database and writes two tables: one line for
# each chain (chain, flops, first and last flop, and whether scan_out gives
# the complement of the bit shifted in), and one for each segment of a chain
# in its order (top flops, lockup latch or tile chain).
proc describe_chains {chains tile_table chain_file segment_file} {
    set block [ord::get_db_block]

    # the tile's own chains: flops, and whether scan_out gives the complement
    set table [open $tile_table]
    gets $table
    while {[gets $table line] >= 0} {
        lassign [split $line \t] chain flops first last inverted
        set tile_chain($chain) [list $flops $inverted]
    }
    close $table

    set chain_lines [list [join {chain flops first last inverted} \t]]
    set segment_lines [list [join {chain segment kind first last flops inverted} \t]]
    for {set chain 0} {$chain < $chains} {incr chain} {
        set net [[scan_port scan_in\[$chain\]] getNet]
        set segments {}
        set total 0
        set parity 0
        set first ""
        set last ""
        set steps 0
        while 1 {
            if {$net eq "NULL"} {
                error "scan_trace.tcl: chain $chain is open after $total flops"
            }
            set reached [describe_next $net]
            if {[llength $reached] != 1} {
                error "scan_trace.tcl: chain $chain reaches [llength $reached] elements after $total flops"
            }
            lassign [lindex $reached 0] kind target inversions
            set parity [expr {$parity + $inversions}]
            if {[incr steps] > [llength [$block getInsts]]} {
                error "scan_trace.tcl: chain $chain runs in a loop"
            }
            switch $kind {
                port {
                    if {$target ne "scan_out\[$chain\]"} {
                        error "scan_trace.tcl: chain $chain ends at $target"
                    }
                    if {[llength $segments]} {
                        lset segments end end [expr {([lindex $segments end end] + $inversions) % 2}]
                    }
                    break
                }
                flop {
                    set name [describe_name $target]
                    if {![llength $segments] || [lindex $segments end 0] ne "top"} {
                        lappend segments [list top $name $name 0 0]
                    }
                    lassign [lindex $segments end] - from - flops inverted
                    lset segments end [list top $from $name [expr {$flops + 1}] [expr {($inverted + $inversions + 1) % 2}]]
                    if {$first eq ""} {
                        set first $name
                    }
                    set last $name
                    incr total
                    incr parity
                    set net [[$target findITerm QN] getNet]
                }
                latch {
                    set name [describe_name $target]
                    lappend segments [list lockup $name $name 0 [expr {$inversions % 2}]]
                    set net [[$target findITerm Q] getNet]
                }
                tile {
                    lassign $target inst pin
                    regexp {\[(\d+)\]} $pin -> index
                    lassign $tile_chain($index) flops inverted
                    set name [describe_name $inst]
                    lappend segments [list tile "$name/$pin" "$name/scan_out\[$index\]" $flops [expr {($inversions + $inverted) % 2}]]
                    incr total $flops
                    incr parity $inverted
                    set net [[$inst findITerm scan_out\[$index\]] getNet]
                }
            }
        }
        set position 0
        foreach segment $segments {
            lappend segment_lines [join [list $chain $position {*}$segment] \t]
            incr position
        }
        lappend chain_lines [join [list $chain $total $first $last [expr {$parity % 2}]] \t]
    }

    foreach {file lines} [list $chain_file $chain_lines $segment_file $segment_lines] {
        file mkdir [file dirname $file]
        set out [open $file.new w]
        puts $out [join $lines \n]
        close $out
        file rename -force $file.new $file
    }
}
