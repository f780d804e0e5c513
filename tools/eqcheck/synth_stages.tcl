# The synthesis script as it stands, with synthesize also writing its inner
# stages as hints for the checker. The stages leave the netlist unchanged.
rename synthesize synthesize_without_stages
proc synthesize {args} {
    synthesize_without_stages {*}$args -stages $::env(SYNTH_STAGES)
}
source [file join [file dirname [file normalize [info script]]] .. synth.tcl]
