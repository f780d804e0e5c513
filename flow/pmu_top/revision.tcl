set block [ord::get_db_block]

# Each revision bit's tie cells are set beside the read multiplexer gate
# that reads the bit, so that a change of the bit is a short wire.
set pairs {}
foreach inst [$block getInsts] {
    if {[regexp {^u_ahb_slave\.u_revision\.g_bit\[(\d)\]\.u_(high|low)$} [string map {\\ ""} [$inst getName]] -> bit side]} {
        dict set pairs $bit $side $inst
    }
}
for {set bit 0} {$bit < 8} {incr bit} {
    if {![dict exists $pairs $bit high] || ![dict exists $pairs $bit low]} {
        utl::error FLW 911 "revision.tcl: bit $bit lacks a tie cell"
    }
    set load NULL
    foreach side {high low} {
        set net [[lindex [[dict get $pairs $bit $side] getITerms] 0] getNet]
        foreach iterm [expr {$net eq "NULL" ? {} : [$net getITerms]}] {
            if {[$iterm isInputSignal]} {
                set load [$iterm getInst]
            }
        }
    }
    if {$load eq "NULL"} {
        utl::error FLW 912 "revision.tcl: bit $bit reaches no gate"
    }
    lassign [$load getLocation] x y
    incr x [[$load getMaster] getWidth]
    foreach side {high low} {
        set tie [dict get $pairs $bit $side]
        $tie setOrient [$load getOrient]
        $tie setLocation $x $y
        $tie setPlacementStatus PLACED
        incr x [[$tie getMaster] getWidth]
    }
    puts "revision.tcl: bit $bit beside [$load getName]"
}
