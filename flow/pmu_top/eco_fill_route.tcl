source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_STEPS)/3_repair.odb
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
source $::env(LAYER_PARASITICS_FILE)
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

source [file join [file dirname [info script]] eco_fill_common.tcl]

# Every net whose pins differ from the release's is routed again, and only
# those. The router may still shift a neighbour's wires to make room.
global_route -start_incremental
set rerouted [eco_changed_nets]
foreach name $rerouted {
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
puts "eco: [llength $rerouted] nets with changed pins to route"
global_route -end_incremental

set drc $::env(REPORTS_DIR)/eco_fill_route_drc.rpt
set routed [catch {detailed_route -output_drc $drc -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -verbose 1} message]

# An incremental route can stop on a pin that has no access left (DRT-1231),
# also on a net it was not asked to touch. That net's wires go too, and the
# route runs once more.
if {$routed} {
    puts "eco: detailed route stopped: $message"
    set stuck [regexp -all -inline {net (\S+)} $message]
    if {![string match *DRT-1231* $message] || ![llength $stuck]} {
        error $message
    }
    global_route -start_incremental
    foreach {- name} $stuck {
        set net [$block findNet [string trim $name ',.']]
        if {$net ne "NULL" && [$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
            lappend rerouted [$net getName]
        }
    }
    global_route -end_incremental
    detailed_route -output_drc $drc -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -verbose 1
}

filler_placement $::env(FILL_CELLS)
global_connect
check_placement

set out [open $::env(ECO_STEPS)/rerouted.txt w]
puts $out [join [lsort -unique $rerouted] \n]
close $out

write_db $::env(ECO_STEPS)/4_route.odb
