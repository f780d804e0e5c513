source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_STEPS)/4_route.odb
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
source $::env(LAYER_PARASITICS_FILE)
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)
set block [ord::get_db_block]
source [file join [file dirname [info script]] eco_fill_common.tcl]

# the routed patch's own extraction, for every corner
foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(ECO_STEPS)/4_route.spef
}

proc eco_timing {label} {
    foreach corner $::env(CORNERS) {
        puts [format "eco %s at %s: setup %.1f ps, hold %.1f ps" $label $corner \
            [worst_slack -max -corner $corner] [worst_slack -min -corner $corner]]
    }
    puts [format "eco %s: slew %d, capacitance %d, fanout %d" $label [sta::max_slew_violation_count] \
        [sta::max_capacitance_violation_count] [sta::max_fanout_violation_count]]
}

proc eco_misses {} {
    dict create \
        setup [expr {[worst_slack -max] < $::env(SETUP_SLACK_MARGIN)}] \
        hold [expr {[worst_slack -min] < $::env(HOLD_SLACK_MARGIN)}] \
        design [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] \
            + [sta::max_fanout_violation_count] > 0}]
}

# A net of the release that now leads to an end within the setup margin gives
# its new loads to a buffer beside its driver, so that the release's paths
# keep their load.
proc eco_isolate {} {
    global block
    set base [eco_read_table $::env(ECO_STEPS)/base_cells.tsv]
    set units [$block getDbUnitsPerMicron]
    set count 0
    foreach name [eco_changed_nets] {
        set net [$block findNet $name]
        if {[$net getSigType] ne "SIGNAL"} {
            continue
        }
        set driver ""
        set loads {}
        set worst 1e9
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            set pin [$inst getName]/[[$iterm getMTerm] getName]
            if {[$iterm getIoType] eq "OUTPUT"} {
                set driver $inst
            } elseif {![dict exists $base [$inst getName]]} {
                lappend loads $pin
            } else {
                set slack [get_property [get_pins $pin] slack_max]
                if {[string is double -strict $slack]} {
                    set worst [expr {min($worst, $slack)}]
                }
            }
        }
        if {$driver eq "" || ![dict exists $base [$driver getName]] || ![llength $loads] \
                || $worst >= $::env(SETUP_SLACK_MARGIN)} {
            continue
        }
        lassign [$driver getLocation] x y
        insert_buffer -buffer_cell $::env(ECO_TAP_BUFFER) -load_pins [get_pins $loads] \
            -location [list [expr {double($x) / $units}] [expr {double($y) / $units}]] \
            -buffer_name eco_fill_tap -net_name eco_fill_net_tap
        incr count
    }
    puts "eco: $count nets of the release give their new loads to a buffer"
}

# A round of repair on the patch alone, whose cells take names of the patch.
# The nets whose pins the round changed are routed again.
proc eco_repair {misses} {
    global block
    remove_fillers
    global_route -start_incremental
    set pins {}
    foreach net [$block getNets] {
        if {![$net isSpecial]} {
            dict set pins [$net getName] [eco_pins $net]
        }
    }
    eco_isolate
    set held [eco_hold_release]

    if {[dict get $misses design]} {
        repair_design
    }
    if {[dict get $misses setup]} {
        repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -skip_pin_swap -skip_gate_cloning \
            -skip_buffer_removal
    }
    if {[worst_slack -min] < $::env(HOLD_SLACK_MARGIN)} {
        repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -setup_margin $::env(SETUP_SLACK_MARGIN)
    }
    detailed_placement
    eco_release $held
    check_placement

    eco_name_new eco_fill_repair
    set rerouted 0
    foreach net [$block getNets] {
        if {[$net isSpecial]} {
            continue
        }
        set name [$net getName]
        if {[dict exists $pins $name] && [dict get $pins $name] eq [eco_pins $net]} {
            continue
        }
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
        incr rerouted
    }
    puts "eco: [incr ::eco_cells_named 0] cells added by repairs so far, $rerouted nets to route again"
    global_route -end_incremental
    detailed_route -output_drc $::env(REPORTS_DIR)/eco_fill_repair_drc.rpt \
        -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -verbose 1
    filler_placement $::env(FILL_CELLS)
    global_connect
    check_placement
}

# Rounds of repair, each judged on the wires extracted after it, until the
# margins are met or a round gains nothing.
source $::env(EXTRACT_RC)
eco_timing routed
set misses [eco_misses]
for {set round 1} {$round <= 3 && [tcl::mathop::+ {*}[dict values $misses]]} {incr round} {
    set before [list [worst_slack -max] [worst_slack -min]]
    eco_repair $misses
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    set spef $::env(ECO_STEPS)/4_repair_$round.spef
    write_spef $spef
    foreach corner $::env(CORNERS) {
        read_spef -corner $corner $spef
    }
    eco_timing "after round $round"
    set misses [eco_misses]
    if {[worst_slack -max] < [lindex $before 0] + 1.0 && [worst_slack -min] < [lindex $before 1] + 1.0} {
        break
    }
}

write_db $::env(ECO_FINAL)/pmu_top.odb
write_def $::env(ECO_FINAL)/pmu_top.def
write_verilog -remove_cells [find_physical_only_masters] $::env(ECO_FINAL)/pmu_top.v
