# One mode and one corner a session, on extracted wires, as the top is
# signed off.
source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(TOP_DATABASE)
set ::env(SIGNOFF_MODE) $::env(TOP_MODE)
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
source $::env(LAYER_PARASITICS_FILE)
set_propagated_clock [all_clocks]
read_spef [file rootname $::env(TOP_DATABASE)].spef

set name $::env(TOP_MODE)_$::env(CORNERS)
set out [open $::env(TOP_REPORT)/$name.figures.new w]
puts $out [format "setup_wns_ps %.1f" [worst_slack -max]]
puts $out [format "setup_tns_ps %.1f" [total_negative_slack -max]]
puts $out [format "hold_wns_ps %.1f" [worst_slack -min]]
puts $out [format "hold_tns_ps %.1f" [total_negative_slack -min]]
puts $out "max_slew_violations [sta::max_slew_violation_count]"
puts $out "max_capacitance_violations [sta::max_capacitance_violation_count]"
close $out
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded -fields {slew cap fanout} \
    -digits 1 > $::env(TOP_REPORT)/$name.setup
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded -fields {slew cap fanout} \
    -digits 1 > $::env(TOP_REPORT)/$name.hold
report_clock_skew > $::env(TOP_REPORT)/$name.skew
file rename -force $::env(TOP_REPORT)/$name.figures.new $::env(TOP_REPORT)/$name.figures
