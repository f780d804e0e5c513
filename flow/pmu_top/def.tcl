read_db $::env(TOP_DEF_ODB)
write_def $::env(TOP_DEF).new
file rename -force $::env(TOP_DEF).new $::env(TOP_DEF)
