# The committed constraints choose their mode by SIGNOFF_MODE and take the
# port budgets' reference pin from the sign-off command's helper. The
# hand-off copy is written resolved, on the final layout and its wires, so
# that it reads in any timer without either.
source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(HANDOFF_ODB)
source $::env(LAYER_PARASITICS_FILE)
read_spef $::env(HANDOFF_SPEF)

set ::SIGNOFF_MODE $::env(HANDOFF_MODE)
set ::clock_tree_built 1
read_sdc $::env(HANDOFF_CONSTRAINTS)
set_propagated_clock [all_clocks]

set sdc $::env(HANDOFF_SDC)
write_sdc -no_timestamp -digits 6 $sdc.new
file rename -force $sdc.new $sdc
