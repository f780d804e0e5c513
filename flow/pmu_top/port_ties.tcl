# Global placement takes out the buffers that synthesis put between the ties
# and the constant outputs, which then share one tie. Each constant output
# gets a tie cell of its own at its pin again, since one tie would else carry
# the outside load of every constant port, some 400 fF.
set block [ord::get_db_block]
set ties 0
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {[$bterm getIoType] ne "OUTPUT" || $net eq "NULL"} {
        continue
    }
    set tie ""
    foreach iterm [$net getITerms] {
        if {[$iterm getIoType] eq "OUTPUT" && [string match TIE* [[[$iterm getInst] getMaster] getName]]} {
            set tie $iterm
        }
    }
    if {$tie eq "" || ([llength [$net getBTerms]] == 1 && [llength [$net getITerms]] == 1)} {
        continue
    }
    set name tie_[string map {[ _ ] ""} [$bterm getName]]
    set inst [odb::dbInst_create $block [[$tie getInst] getMaster] $name]
    set own [odb::dbNet_create $block ${name}_net]
    [$inst findITerm [[$tie getMTerm] getName]] connect $own
    $bterm disconnect
    $bterm connect $own
    set box [$bterm getBBox]
    $inst setLocation [$box xMin] [$box yMin]
    $inst setPlacementStatus PLACED
    incr ties

    # The shared tie goes once nothing else reads it. Where it stays, its net
    # loses the port's name, which a netlist would read as the port itself.
    if {![llength [$net getBTerms]] && [llength [$net getITerms]] == 1} {
        odb::dbInst_destroy [$tie getInst]
        odb::dbNet_destroy $net
    } elseif {[$block findBTerm [$net getName]] ne "NULL"} {
        $net rename tie_shared_[string map {[ _ ] ""} [$net getName]]
    }
}
puts "port_ties.tcl: $ties constant outputs on ties of their own"
