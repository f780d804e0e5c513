source $::env(SCRIPTS_DIR)/load.tcl
read_db $::env(EXTRACT_ODB)

source $::env(EXTRACT_RC)
extract_parasitics -ext_model_file $::env(RCX_RULES)

write_spef $::env(EXTRACT_SPEF).new
file rename -force $::env(EXTRACT_SPEF).new $::env(EXTRACT_SPEF)
