source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(TOP_ECO_SOURCE)
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
source $::env(LAYER_PARASITICS_FILE)
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)

# the routed layout's wires, extracted in a session of their own as sign-off
# extracts them, for every corner
foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(TOP_ECO_SPEF)
}

# A miss is a slack or a slew within the margin that the flow's repairs keep,
# since the sign-off timing of one corner a session reads a few ps apart
# from this one.
proc eco_misses {} {
    dict create \
        setup [expr {[worst_slack -max] < $::env(SETUP_SLACK_MARGIN)}] \
        hold [expr {[worst_slack -min] < $::env(HOLD_SLACK_MARGIN)}] \
        slew [expr {[sta::max_slew_check_slack_limit] < $::env(SLEW_MARGIN) / 100.0}] \
        capacitance [sta::max_capacitance_violation_count] \
        fanout [sta::max_fanout_violation_count]
}

proc eco_report {label} {
    puts [format "eco %s: setup %.1f ps (%.1f total), hold %.1f ps, slew %d, capacitance %d, fanout %d" $label \
        [worst_slack -max] [total_negative_slack -max] [worst_slack -min] \
        [sta::max_slew_violation_count] [sta::max_capacitance_violation_count] [sta::max_fanout_violation_count]]
    foreach corner $::env(CORNERS) {
        puts [format "eco %s at %s: setup %.1f ps, hold %.1f ps" $label $corner \
            [worst_slack -max -corner $corner] [worst_slack -min -corner $corner]]
    }
}

# cells and nets as they stand, to find what the repairs touched
proc eco_cells {} {
    set cells {}
    foreach inst [[ord::get_db_block] getInsts] {
        dict set cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    }
    return $cells
}

proc eco_pins {} {
    set pins {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net isSpecial]} {
            continue
        }
        dict set pins [$net getName] [lsort [lmap iterm [$net getITerms] { string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName] }]]
    }
    return $pins
}

# extracted wires of the layout as it stands, for every corner
source $::env(EXTRACT_RC)
proc eco_extract {round} {
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    set spef $::env(RESULTS_DIR)/eco_$round.spef
    write_spef $spef
    foreach corner $::env(CORNERS) {
        read_spef -corner $corner $spef
    }
}

# A register whose setup miss lies on its input, while its output keeps
# 100 ps or more, was placed towards its loads and far from its inputs, where
# no sizing or buffering closes the input. The buffers that serve its input
# alone go, it moves beside the cell that drove them, and the repairs below,
# on wires estimated anew, buffer the longer output wire.
proc eco_relocate {} {
    set block [ord::get_db_block]
    set moved {}
    foreach path_end [find_timing_paths -path_delay max -group_path_count 20 -slack_max 0] {
        set register [get_cells -of_objects [get_property $path_end endpoint]]
        set name [get_full_name $register]
        set inst [$block findInst $name]
        if {$inst eq "NULL" || ![string match SDF* [[$inst getMaster] getName]] || [string match spare_* $name]
                || $name in $moved} {
            continue
        }
        if {[get_property [get_pins -of_objects $register -filter "direction == output"] slack_max] < 100} {
            continue
        }

        # back along the input from the register, over buffers that drive
        # nothing else
        set buffers {}
        set driver NULL
        set load $inst
        while {1} {
            set net NULL
            foreach iterm [$load getITerms] {
                if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"
                        && [[$iterm getMTerm] getName] in {D A}} {
                    set net [$iterm getNet]
                }
            }
            if {$net eq "NULL"} {
                break
            }
            set driver NULL
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal]} {
                    set driver [$iterm getInst]
                }
            }
            set loads [expr {[llength [$net getITerms]] - 1 + [llength [$net getBTerms]]}]
            if {$driver eq "NULL" || $loads != 1 || ![string match BUF* [[$driver getMaster] getName]]
                    || ![regexp {^[A-Za-z0-9_]+$} [$driver getName]]} {
                break
            }
            lappend buffers [$driver getName]
            set load $driver
        }
        if {$driver eq "NULL" || [llength $buffers] == 0} {
            continue
        }

        remove_buffers {*}$buffers
        lassign [$driver getLocation] x y
        $inst setLocation [expr {$x + [[$driver getMaster] getWidth]}] $y
        $inst setPlacementStatus PLACED
        lappend moved $name
        puts "eco: $name moved beside [$driver getName], [llength $buffers] buffers removed"
    }
    if {[llength $moved] > 0} {
        estimate_parasitics -placement
    }
    return [llength $moved]
}

# A hold miss that repair_timing leaves is mended at its register, which
# takes buffers ahead of its data pin while its setup slack can pay for
# one. Where it can't, the slowest cell of its setup path takes a faster
# threshold voltage first, which on these paths gains 8 to 9 ps of setup at
# SS for each ps of hold lost at FF. The repair had left AHB write data
# registers 40 ps behind the mean clock arrival that their port budget
# counts from, and flat timing reads them up to 5 ps worse than this
# session.
proc eco_faster_cell {end} {
    set path [lindex [find_timing_paths -path_delay max -to $end -group_path_count 1] 0]
    set best ""
    set best_delay 0
    set previous ""
    foreach point [get_property $path points] {
        set pin [get_property $point pin]
        set arrival [get_property $point arrival]
        if {[get_property $pin direction] eq "output" && ![llength [get_ports -quiet [get_full_name $pin]]]
                && $previous ne ""} {
            set inst [get_cells -of_objects $pin]
            set master [get_property $inst ref_name]
            set twin ""
            if {[regsub {_R$} $master _L twin] == 0} {
                regsub {_L$} $master _SL twin
            }
            if {$twin ne $master && $twin ne "" && ![string match hold_pin* [get_full_name $inst]]
                    && [llength [get_lib_cells -quiet */$twin]] && $arrival - $previous > $best_delay} {
                set best [list $inst $twin]
                set best_delay [expr {$arrival - $previous}]
            }
        }
        set previous $arrival
    }
    if {$best eq ""} {
        return 0
    }
    replace_cell [lindex $best 0] [lindex [get_lib_cells */[lindex $best 1]] 0]
    return 1
}

proc eco_hold_paths {} {
    set aim $::env(HOLD_SLACK_MARGIN)
    set buffer_cost 27
    foreach path [find_timing_paths -path_delay min -group_path_count 100 -endpoint_path_count 1 -slack_max $aim] {
        set end [get_property $path endpoint]
        set buffers 0
        set faster 0
        for {set step 0} {$step < 8 && [get_property $end slack_min] < $aim} {incr step} {
            if {[get_property $end slack_max] >= $::env(SETUP_SLACK_MARGIN) + $buffer_cost} {
                insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -load_pins $end -buffer_name hold_pin -net_name hold_pin
                incr buffers
            } elseif {[eco_faster_cell $end]} {
                incr faster
            } else {
                break
            }
        }
        puts [format "eco: %s hold %.1f ps, setup %.1f ps after %d buffers and %d faster cells" \
            [get_full_name $end] [get_property $end slack_min] [get_property $end slack_max] $buffers $faster]
    }
}

proc eco_repair {misses} {
    remove_fillers
    global_route -start_incremental
    set cells_before [eco_cells]
    set pins_before [eco_pins]
    if {[dict get $misses setup] && [eco_relocate]} {
        dict set misses slew 1
    }
    if {[dict get $misses slew] || [dict get $misses capacitance] || [dict get $misses fanout]} {
        repair_design -slew_margin $::env(SLEW_MARGIN)
    }
    if {[dict get $misses setup]} {
        repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN)
    }
    # hold buffers keep off paths within the setup margin, which on the
    # top's bus inputs they would take below it
    if {[worst_slack -min] < $::env(HOLD_SLACK_MARGIN)} {
        repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -setup_margin $::env(SETUP_SLACK_MARGIN)
        eco_hold_paths
    }
    if {[worst_slack -max] < 0} {
        repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN)
    }

    # only new and resized cells move in legalizing
    set changed {}
    set locked {}
    set cells_after [eco_cells]
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        if {[dict exists $cells_before $name] && [dict get $cells_before $name] eq [dict get $cells_after $name]} {
            if {[$inst getPlacementStatus] eq "PLACED"} {
                $inst setPlacementStatus LOCKED
                lappend locked $inst
            }
        }
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    check_placement

    # wires of every net whose pins changed or moved are routed again
    set cells_after [eco_cells]
    dict for {name cell} $cells_after {
        if {![dict exists $cells_before $name] || [dict get $cells_before $name] ne $cell} {
            dict set changed $name 1
        }
    }
    set rerouted 0
    set pins_after [eco_pins]
    foreach net [[ord::get_db_block] getNets] {
        set name [$net getName]
        if {[$net isSpecial]} {
            continue
        }
        set touched [expr {![dict exists $pins_before $name] || [dict get $pins_before $name] ne [dict get $pins_after $name]}]
        if {!$touched} {
            foreach iterm [$net getITerms] {
                if {[dict exists $changed [[$iterm getInst] getName]]} {
                    set touched 1
                    break
                }
            }
        }
        if {$touched && [$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
            incr rerouted
        }
    }
    puts "eco: [dict size $changed] cells changed, $rerouted nets routed again"
    global_route -end_incremental
    detailed_route -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -verbose 1

    filler_placement $::env(FILL_CELLS)
    global_connect
    check_placement
}

# Rounds of repair and routing, each judged on the wires extracted after the
# round before. The first round judges the parasitics that were given.
eco_report before
set misses [eco_misses]
if {![tcl::mathop::+ {*}[dict values $misses]]} {
    puts "eco: nothing to repair, the layout stays as it is"
    set out [open $::env(RESULTS_DIR)/unchanged w]
    puts $out $::env(TOP_ECO_SOURCE)
    close $out
    exit
}
set rounds 3
for {set round 1} {$round <= $rounds} {incr round} {
    eco_repair $misses
    eco_extract $round
    eco_report "after round $round"
    set misses [eco_misses]
    if {![tcl::mathop::+ {*}[dict values $misses]]} {
        break
    }
}

# the variant's finishing steps start from here
write_db $::env(RESULTS_DIR)/6_1_fill.odb
file copy -force [file rootname $::env(TOP_ECO_SOURCE)].sdc $::env(RESULTS_DIR)/6_1_fill.sdc
