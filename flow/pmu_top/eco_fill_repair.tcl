source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_STEPS)/2_place.odb
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
source $::env(LAYER_PARASITICS_FILE)
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)
set block [ord::get_db_block]
source [file join [file dirname [info script]] eco_fill_common.tcl]

# The placement's estimate reads the release's routed nets pessimistically,
# so this session times only the ends that the patch made or changed: the
# other registers, the macros' inputs and the output ports are left out.
set base_cells [eco_read_table $::env(ECO_STEPS)/base_cells.tsv]
set base_nets [eco_read_table $::env(ECO_STEPS)/base_nets.tsv]
set ends {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![dict exists $base_cells [$inst getName]]} {
        continue
    }
    if {[$master isBlock]} {
        foreach iterm [$inst getITerms] {
            if {[$iterm getIoType] eq "INPUT" && [[$iterm getMTerm] getSigType] eq "SIGNAL" && [$iterm getNet] ne "NULL"} {
                lappend ends [$inst getName]/[[$iterm getMTerm] getName]
            }
        }
        continue
    }
    if {[$master findMTerm SI] eq "NULL"} {
        continue
    }
    foreach pin {D SI} {
        set net [[$inst findITerm $pin] getNet]
        if {[dict exists $base_nets [$net getName]] && [lindex [dict get $base_nets [$net getName]] 0] eq [eco_pins $net]} {
            lappend ends [$inst getName]/$pin
        }
    }
}
set_false_path -to [concat [get_pins $ends] [all_outputs]]

proc eco_timing {label} {
    puts [format "eco %s: setup %.1f ps, hold %.1f ps, slew %d, capacitance %d, fanout %d" $label \
        [worst_slack -max] [worst_slack -min] [sta::max_slew_violation_count] \
        [sta::max_capacitance_violation_count] [sta::max_fanout_violation_count]]
}

# A net of the release keeps its own loads where the patch loads it far from
# its driver, or where the release's paths through it have little slack: the
# new loads go behind a buffer beside the driver, or beside the first cell of
# an input port. The repairs below leave every net of the release alone.
set slacks [eco_read_table $::env(ECO_STEPS)/leaf_slack.tsv]
set units [$block getDbUnitsPerMicron]
set tapped 0
foreach name [eco_changed_nets] {
    set net [$block findNet $name]
    if {![dict exists $base_nets $name] || [$net getSigType] ne "SIGNAL"} {
        continue
    }
    set driver ""
    set loads {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![dict exists $base_cells [$inst getName]]} {
            lappend loads $iterm
        } elseif {$driver eq "" || [$iterm getIoType] eq "OUTPUT"} {
            set driver $inst
        }
    }
    if {$driver eq "" || ![llength $loads]} {
        continue
    }
    set here [$driver getLocation]
    set far 0
    foreach iterm $loads {
        set far [expr {max($far, abs([lindex [[$iterm getInst] getLocation] 0] - [lindex $here 0]) \
            + abs([lindex [[$iterm getInst] getLocation] 1] - [lindex $here 1]))}]
    }
    set slack [expr {[dict exists $slacks $name] ? [lindex [dict get $slacks $name] 0] : 1e9}]
    if {$far < $::env(ECO_TAP_DISTANCE) * $units && $slack >= $::env(ECO_TAP_SLACK)} {
        continue
    }
    insert_buffer -buffer_cell $::env(ECO_TAP_BUFFER) \
        -load_pins [get_pins [lmap iterm $loads { string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName] }]] \
        -location [lmap value $here { expr {double($value) / $units} }] -buffer_name eco_fill_tap -net_name eco_fill_net_tap
    incr tapped
}
puts "eco: $tapped nets of the release give their new loads to a buffer"

estimate_parasitics -placement
eco_timing placed

set held [eco_hold_release]
repair_design
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -skip_pin_swap -skip_gate_cloning \
    -skip_buffer_removal
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -setup_margin $::env(SETUP_SLACK_MARGIN)
detailed_placement
eco_release $held
check_placement
eco_name_new eco_fill_buffer

estimate_parasitics -placement
eco_timing repaired
write_db $::env(ECO_STEPS)/3_repair.odb
