read_db $::env(TILE_DEF_ODB)
write_def $::env(TILE_DEF).new
file rename -force $::env(TILE_DEF).new $::env(TILE_DEF)
