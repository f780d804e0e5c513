# One corner per session, since with several loaded every view would get the
# slow corner's clock to output. The constraints are read without driving
# cells, which the timing model would count into every arc.
source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(TOP_VIEWS_ODB)
set ::env(SDC_VIEWS) 1
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
source $::env(LAYER_PARASITICS_FILE)
set_propagated_clock [all_clocks]
read_spef $::env(TOP_VIEWS_SPEF)

set corner $::env(CORNERS)
set_clock_latency -source 0 [all_clocks]
write_timing_model -scene $corner $::env(TOP_VIEWS)/pmu_top_$corner.lib.new
file rename -force $::env(TOP_VIEWS)/pmu_top_$corner.lib.new $::env(TOP_VIEWS)/pmu_top_$corner.lib
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $::env(TOP_VIEWS)/pmu_top.lef.new
    file rename -force $::env(TOP_VIEWS)/pmu_top.lef.new $::env(TOP_VIEWS)/pmu_top.lef
}
