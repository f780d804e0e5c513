source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
    read_lef $lef
}
read_def $::env(ECO_STEPS)/3_splice.def

write_db $::env(ECO_FINAL)/pmu_top.odb
write_def $::env(ECO_FINAL)/pmu_top.def
write_verilog $::env(ECO_FINAL)/pmu_top.v -remove_cells [find_physical_only_masters]
