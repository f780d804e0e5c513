# Paths between clk and tref_clk that start or end at a port, in both
# modes, on the final layout. The timing models leave out every exception
# written with -to, so only such paths could make a model's arc differ from
# the layout. Each line names a port path into or out of the tref_clk
# registers, with the path group that times it.
source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(TOP_DATABASE)
source $::env(LAYER_PARASITICS_FILE)
read_spef [file rootname $::env(TOP_DATABASE)].spef

set out [open $::env(TOP_REPORT).new w]
foreach mode {func shift} {
    set ::env(SIGNOFF_MODE) $mode
    set ::clock_tree_built 1
    read_sdc $::env(TOP_SDC)
    set_propagated_clock [all_clocks]
    set tref_data [all_registers -clock tref_clk -data_pins]
    set tref_clocks [all_registers -clock tref_clk -clock_pins]
    puts $out "$mode: [llength [all_registers -clock tref_clk]] registers on tref_clk"

    foreach {direction from to} [list input [all_inputs] $tref_data output $tref_clocks [all_outputs]] {
        set paths [find_timing_paths -from $from -to $to -group_path_count 10000 -endpoint_path_count 100 \
            -unique_paths_to_endpoint]
        set lines {}
        foreach path $paths {
            lappend lines [format "%s %s -> %s" $direction [get_full_name [get_property $path startpoint]] \
                [get_full_name [get_property $path endpoint]]]
        }
        puts $out "$mode: [llength [lsort -unique $lines]] $direction paths"
        foreach line [lsort -unique $lines] {
            puts $out "  $line"
        }
    }
}
close $out
file rename -force $::env(TOP_REPORT).new $::env(TOP_REPORT)
