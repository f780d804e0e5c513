# The technology LEF gives the cuts no resistance, so the extraction would
# price every via at zero. They take the platform's via resistances (in
# ohms here), V9 that of V8, which is how sign-off extracts them too.
foreach {layer ohms} {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3 V9 6.3} {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}

# one process corner: the platform has one set of extraction rules
define_process_corner -ext_model_index 0 X
