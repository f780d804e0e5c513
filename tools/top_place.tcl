# upper layers for the tiles' nets
# The configuration and trigger broadcast, the resets, the read data and the
# ring cross the die between the column and the tiles, so they go on M4 to
# M7, and the placer and the repairs estimate them there. M6 alone holds too
# few tracks in the channel between the rows for all of them, since no
# horizontal signal layer crosses a tile. The lanes stay out, since each runs
# only from the die edge to its tile.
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
set_net_routing -layers M4-M7 [get_nets [dict keys $nets]]
puts "top_place.tcl: [dict size $nets] nets of the tiles on M4 to M7"

# Setup repair at high effort rebuilds the slow cones as well as sizing and
# buffering them. The top has room to spare in its column and channels, so
# the repairs may trade more area for a picosecond than by default, which
# gives the long broadcast and port wires larger buffers, and they close the
# ends within reach where a few miss. Every port keeps a buffer or a tie of
# its own, since the constant outputs would else share one tie across 400 fF
# of port load, and rebuilt logic would meet an input port directly. The
# settings stay in the design for the later steps.
set_opt_config -effort high -area_per_period 20 -close_reachable 1 -keep_port_buffers 1
