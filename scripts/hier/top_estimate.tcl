set_thread_count $::env(FLAT_THREADS)

# The libraries only set the units here. Without them the estimates are
# written in the wrong scale, with no warning.
foreach library $::env(FLAT_LIBERTY) {
    read_liberty $library
}
read_db $::env(FLAT_TOP_DATABASE)
source $::env(PLATFORM_DIR)/setRC.tcl

estimate_parasitics -placement -spef_file $::env(FLAT_ESTIMATE)/pmu_top.spef.new
write_verilog $::env(FLAT_ESTIMATE)/pmu_top.v.new
file rename -force $::env(FLAT_ESTIMATE)/pmu_top.spef.new $::env(FLAT_ESTIMATE)/pmu_top.spef
file rename -force $::env(FLAT_ESTIMATE)/pmu_top.v.new $::env(FLAT_ESTIMATE)/pmu_top.v
