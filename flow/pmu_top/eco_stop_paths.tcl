# Slack at the WRITER_EN register and on the nets that the change touched,
# one corner a session, on the layout's own extraction.
source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(PATHS_DATABASE)
set ::env(SIGNOFF_MODE) func
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
source $::env(LAYER_PARASITICS_FILE)
set_propagated_clock [all_clocks]
read_spef [file rootname $::env(PATHS_DATABASE)].spef

set out [open $::env(PATHS_REPORT) w]
set pin [get_pins {u_ahb_slave.ctrl_q\[2\]$_DFFE_PP_/D}]
puts $out [format "WRITER_EN data %s setup %.1f ps hold %.1f ps" $::env(CORNERS) \
    [get_property $pin slack_max] [get_property $pin slack_min]]
foreach name $::env(PATHS_NETS) {
    set net [get_nets -quiet $name]
    if {$net eq ""} {
        continue
    }
    set setup [lindex [lsort -real [lmap pin [get_pins -of_objects $net -filter "direction == input"] {
        get_property $pin slack_max }]] 0]
    set hold [lindex [lsort -real [lmap pin [get_pins -of_objects $net -filter "direction == input"] {
        get_property $pin slack_min }]] 0]
    puts $out [format "net %s %s setup %.1f ps hold %.1f ps" $name $::env(CORNERS) $setup $hold]
}
close $out
report_checks -path_delay max -to $pin -format full_clock_expanded -fields {slew cap} -digits 1 \
    > [file rootname $::env(PATHS_REPORT)].setup
report_checks -path_delay min -to $pin -format full_clock_expanded -fields {slew cap} -digits 1 \
    > [file rootname $::env(PATHS_REPORT)].hold
