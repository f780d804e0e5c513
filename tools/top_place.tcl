# upper layers for the tiles' nets
# The configuration and trigger broadcast, the resets and the ring cross the
# die between the column and the tiles, so they go on M6 and M7, at a half to
# a third of the resistance of the lower layers, and the placer and the repairs
# estimate them there. The lanes stay out, since each runs only from the die
# edge to its tile.
set block [ord::get_db_block]
set nets {}
for {set tile 0} {$tile < 8} {incr tile} {
    foreach iterm [[$block findInst u_tile$tile] getITerms] {
        set net [$iterm getNet]
        if {$net == "NULL" || [$net getSigType] ne "SIGNAL"} {
            continue
        }
        set pin [[$iterm getMTerm] getName]
        if {[string match ev_inc* $pin] || $pin eq "clk"} {
            continue
        }
        dict set nets [$net getName] 1
    }
}
set_net_routing -layers M6-M7 [get_nets [dict keys $nets]]
puts "top_place.tcl: [dict size $nets] nets of the tiles on M6 and M7"

# Setup repair at high effort rebuilds the slow cones as well as sizing and
# buffering them. The setting stays in the design for the later steps.
set_opt_config -effort high
