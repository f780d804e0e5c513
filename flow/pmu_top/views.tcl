# One corner per session, since with several loaded every view would get the
# slow corner's clock to output.
source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(TOP_VIEWS_ODB)

# The constraints set a driving cell on every input, clk and tref_clk too,
# which the timing model would count into every arc. The command is made a
# no-op while they are read, so the view leaves the drive to its user.
rename set_driving_cell set_driving_cell_held
proc set_driving_cell {args} {}
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
rename set_driving_cell {}
rename set_driving_cell_held set_driving_cell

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
