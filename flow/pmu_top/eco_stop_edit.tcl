read_db $::env(ECO_BASE)
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

proc find_inst {name} {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} {
        error "eco: no instance $name"
    }
    return $inst
}

proc distance {a b} {
    set box_a [$a getBBox]
    set box_b [$b getBBox]
    set dx [expr {([$box_a xMin] + [$box_a xMax] - [$box_b xMin] - [$box_b xMax]) / 2.0}]
    set dy [expr {([$box_a yMin] + [$box_a yMax] - [$box_b yMin] - [$box_b yMax]) / 2.0}]
    expr {hypot($dx, $dy) / [[ord::get_db_block] getDbUnitsPerMicron]}
}

proc driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    error "eco: [$net getName] has no driver"
}

proc pins {net} {
    lsort [lmap iterm [$net getITerms] { string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName] }]
}

# the nearest spare of a kind that the change has not taken yet
proc nearest_spare {kind near} {
    set best ""
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        if {![regexp "^spare_\\d+_${kind}_\\d+\$" $name] || $name in $::used} {
            continue
        }
        set reach [distance $inst $near]
        if {$best eq "" || $reach < $best_reach} {
            set best $inst
            set best_reach $reach
        }
    }
    if {$best eq ""} {
        error "eco: no free spare $kind"
    }
    lappend ::used [$best getName]
    return $best
}

# Spare gates and tie nets are dont_touch, which also bars a new
# connection: the flag is lifted for the edit and set again after it.
proc connect {inst pin net} {
    set iterm [$inst findITerm $pin]
    set kept [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        set old_kept [$old isDoNotTouch]
        $old setDoNotTouch 0
        $iterm disconnect
        $old setDoNotTouch $old_kept
    }
    if {$net ne "NULL"} {
        set net_kept [$net isDoNotTouch]
        $net setDoNotTouch 0
        $iterm connect $net
        $net setDoNotTouch $net_kept
    }
    $inst setDoNotTouch $kept
}

set used {}
set changed {}
set base_pins {}
foreach net [$block getNets] {
    dict set base_pins [$net getName] [pins $net]
}

# writer enable register
# The layout's flip-flops keep the RTL value and give its complement on QN,
# so the new data input is the old one AND the complement of error_q, a
# NAND2 and an inverter from spare clusters.
set register [find_inst {u_ahb_slave.ctrl_q\[2\]$_DFFE_PP_}]
set error_register [find_inst {u_axi_writer.error_q$_DFF_P_}]
set data_net [[$register findITerm D] getNet]
set data_driver [[driver $data_net] getInst]

# The data input has a hold buffer of its own. The two gates give the path
# as much delay at FF, and at SS the buffer would leave the path short of
# setup, so the NAND2 takes the buffer's input and the buffer's output is
# left open.
set bypassed ""
if {[string match hold* [$data_driver getName]] && [llength [$data_net getITerms]] == 2} {
    set bypassed $data_driver
    set data_net [[$data_driver findITerm A] getNet]
}

# The written data reaches that gate through a hold buffer and then a
# repair buffer. The gate now takes it from the hold buffer: the spare
# gates and their wires cost the path more than the repair buffer gives.
set data_gate [[driver $data_net] getInst]
set skipped {}
foreach iterm [$data_gate getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
        continue
    }
    set repair [[driver [$iterm getNet]] getInst]
    if {![string match BUF* [[$repair getMaster] getName]]} {
        continue
    }
    set before [[$repair findITerm A] getNet]
    set hold [[driver $before] getInst]
    if {[string match hold* [$hold getName]] && [string match BUF* [[$hold getMaster] getName]]} {
        lappend skipped [list $iterm $repair $before]
    }
}
if {[llength $skipped] != 1} {
    error "eco: [$data_gate getName] has [llength $skipped] inputs behind a hold and a repair buffer, not one"
}
lassign [lindex $skipped 0] skip_pin repair before
set skip_net [$skip_pin getNet]

# The complement of error_q and the buffers that copy it to the AHB slave.
# The NAND2 taps the copy whose driver stands nearest to the register.
set error_nets [list [[$error_register findITerm QN] getNet]]
set tap ""
for {set k 0} {$k < [llength $error_nets]} {incr k} {
    set net [lindex $error_nets $k]
    set reach [distance [[driver $net] getInst] $register]
    if {$tap eq "" || $reach < $tap_reach} {
        set tap $net
        set tap_reach $reach
    }
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isInputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
            lappend error_nets [[$inst findITerm Y] getNet]
        }
    }
}

set nand [nearest_spare nand2 $register]
set inverter [nearest_spare inv $register]
set old_data [[$register findITerm D] getNet]
set nand_net [odb::dbNet_create $block eco_stop_nand]
set new_data [odb::dbNet_create $block eco_stop_data]
set tie [[$nand findITerm A] getNet]
set inverter_tie [[$inverter findITerm A] getNet]

connect $data_gate [[$skip_pin getMTerm] getName] $before
connect $nand B $data_net
connect $nand A $tap
connect $nand Y $nand_net
connect $inverter A $nand_net
connect $inverter Y $new_data
connect $register D $new_data
if {$bypassed ne ""} {
    connect $bypassed Y NULL
}
if {[llength [$old_data getITerms]] == 0} {
    odb::dbNet_destroy $old_data
}
lappend changed [$data_net getName] [$tap getName] eco_stop_nand eco_stop_data [$tie getName] [$inverter_tie getName] \
    [$before getName] [$skip_net getName]

# revision bits
# Each bit's net moves to the tie cell that the new value names, and the
# other cell takes the net that the first one leaves.
set revision [expr {$::env(ECO_REVISION)}]
for {set bit 0} {$bit < 8} {incr bit} {
    set high [find_inst "u_ahb_slave.u_revision.g_bit\\\[$bit\\\].u_high"]
    set low [find_inst "u_ahb_slave.u_revision.g_bit\\\[$bit\\\].u_low"]
    set high_net [[$high findITerm H] getNet]
    set low_net [[$low findITerm L] getNet]
    set wanted [expr {($revision >> $bit) & 1}]
    set on_high [expr {[llength [$high_net getITerms]] > 1}]
    if {$wanted == $on_high} {
        continue
    }
    connect $high H NULL
    connect $low L NULL
    connect $high H $low_net
    connect $low L $high_net
    lappend changed [$low_net getName] [$high_net getName]
    lappend used [$high getName] [$low getName]
}

# A net's wire as shapes: each a list of kind, layer boxes and what the
# encoder needs to write it again
odb::dbWireShapeItr shapes
odb::dbShape shape
proc wire_shapes {wire} {
    set found {}
    shapes begin $wire
    while {[shapes next shape]} {
        if {[shape isVia]} {
            set via [shape getTechVia]
            set x [expr {([shape xMin] + [shape xMax]) / 2}]
            set y [expr {([shape yMin] + [shape yMax]) / 2}]
            set boxes [lmap box [$via getBoxes] {
                list [[$box getTechLayer] getName] [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
                    [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]
            }]
            lappend found [list via $boxes $via $x $y]
        } else {
            set layer [shape getTechLayer]
            set box [list [$layer getName] [shape xMin] [shape yMin] [shape xMax] [shape yMax]]
            lappend found [list [expr {[shapes isPatch] ? "rect" : "segment"}] [list $box] $layer]
        }
    }
    return $found
}

proc touches {boxes others} {
    foreach a $boxes {
        lassign $a layer x1 y1 x2 y2
        foreach b $others {
            lassign $b other u1 v1 u2 v2
            if {$layer eq $other && $x1 <= $u2 && $u1 <= $x2 && $y1 <= $v2 && $v1 <= $y2} {
                return 1
            }
        }
    }
    return 0
}

proc pin_boxes {iterm} {
    lmap shape [$iterm getGeometries] {
        lassign $shape layer box
        list [$layer getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    }
}

proc write_wire {net kept} {
    odb::dbWire_destroy [$net getWire]
    set wire [odb::dbWire_create $net]
    odb::dbWireEncoder encoder
    encoder begin $wire
    foreach item $kept {
        lassign $item kind boxes
        if {$kind eq "via"} {
            lassign $item - - via x y
            encoder newPath [$via getBottomLayer] ROUTED
            encoder addPoint $x $y
            encoder addTechVia $via
            continue
        }
        lassign [lindex $boxes 0] - x1 y1 x2 y2
        set layer [lindex $item 2]
        encoder newPath $layer ROUTED
        if {$kind eq "rect"} {
            set x [expr {($x1 + $x2) / 2}]
            set y [expr {($y1 + $y2) / 2}]
            encoder addPoint $x $y
            encoder addRect [expr {$x1 - $x}] [expr {$y1 - $y}] [expr {$x2 - $x}] [expr {$y2 - $y}]
        } elseif {$x2 - $x1 >= $y2 - $y1} {
            set half [expr {($y2 - $y1) / 2}]
            encoder addPoint [expr {$x1 + $half}] [expr {$y1 + $half}]
            encoder addPoint [expr {$x2 - $half}] [expr {$y1 + $half}]
        } else {
            set half [expr {($x2 - $x1) / 2}]
            encoder addPoint [expr {$x1 + $half}] [expr {$y1 + $half}]
            encoder addPoint [expr {$x1 + $half}] [expr {$y2 - $half}]
        }
    }
    encoder end
    rename encoder ""
}

# A net that only lost pins keeps the wires that still join the pins that it
# keeps. The shapes on a pin that it lost go, and then every shape that ends
# nowhere, until none is left. The rest is written again as the net's wire.
proc prune {net lost} {
    set items [wire_shapes [$net getWire]]
    set kept_pins [lmap iterm [$net getITerms] { pin_boxes $iterm }]
    set lost_pins [lmap name $lost { pin_boxes [[ord::get_db_block] findITerm $name] }]
    set alive {}
    foreach item $items {
        set boxes [lindex $item 1]
        set freed 0
        foreach pin $lost_pins {
            set freed [expr {$freed || [touches $boxes $pin]}]
        }
        lappend alive [expr {!$freed}]
    }
    set count [llength $items]
    set changed 1
    while {$changed} {
        set changed 0
        for {set i 0} {$i < $count} {incr i} {
            if {![lindex $alive $i]} {
                continue
            }
            set boxes [lindex $items $i 1]
            set on_pin 0
            foreach pin $kept_pins {
                set on_pin [expr {$on_pin || [touches $boxes $pin]}]
            }
            set neighbours 0
            for {set j 0} {$j < $count} {incr j} {
                if {$j != $i && [lindex $alive $j] && [touches $boxes [lindex $items $j 1]]} {
                    incr neighbours
                }
            }
            if {!$on_pin && $neighbours <= 1} {
                lset alive $i 0
                set changed 1
            }
        }
    }
    set kept {}
    for {set i 0} {$i < $count} {incr i} {
        if {[lindex $alive $i]} {
            lappend kept [lindex $items $i]
        }
    }
    set groups {}
    foreach item $kept {
        lappend groups [lindex $item 1]
    }
    set joined [lindex $kept_pins 0]
    set grown 1
    set left $groups
    while {$grown} {
        set grown 0
        set rest {}
        foreach boxes $left {
            if {[touches $boxes $joined]} {
                lappend joined {*}$boxes
                set grown 1
            } else {
                lappend rest $boxes
            }
        }
        set left $rest
    }
    foreach pin $kept_pins {
        if {![touches $pin $joined]} {
            error "eco: the wires that [$net getName] keeps no longer join its pins"
        }
    }
    write_wire $net $kept
    expr {$count - [llength $kept]}
}

# A net that only gained pins keeps its wires and gets a branch, and one that
# only lost pins keeps the wires that it still needs. Any other changed net
# is routed again in full.
set changed [lsort -unique $changed]
set routes {}
foreach name $changed {
    set net [$block findNet $name]
    set before [expr {[dict exists $base_pins $name] ? [dict get $base_pins $name] : {}}]
    set now [pins $net]
    set lost {}
    foreach pin $before {
        if {$pin ni $now} {
            lappend lost $pin
        }
    }
    set added {}
    foreach pin $now {
        if {$pin ni $before} {
            lappend added $pin
        }
    }
    if {[$net getWire] ne "NULL" && [llength $before] && ![llength $lost]} {
        lappend routes "$name\tbranch\t[join $added ,]"
    } elseif {[$net getWire] ne "NULL" && [llength $before] && ![llength $added] && [llength $now] > 1} {
        set removed [prune $net $lost]
        puts "eco: $name keeps its wires but $removed shapes that reached [join $lost {, }]"
        lappend routes "$name\tpruned"
    } else {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
        lappend routes "$name\tfull"
    }
}

# the record of the change
set out [open $::env(ECO_STEPS)/spares_used.tsv w]
puts $out "# spare\tcell\trole\tdistance_um"
puts $out [format "%s\t%s\tNAND2 of the old data of WRITER_EN and the complement of error_q\t%.1f" [$nand getName] \
    [[$nand getMaster] getName] [distance $nand $register]]
puts $out [format "%s\t%s\tinverter to the data input of WRITER_EN\t%.1f" [$inverter getName] \
    [[$inverter getMaster] getName] [distance $inverter $register]]
close $out
set out [open $::env(ECO_STEPS)/changed_nets.tsv w]
puts $out [join $routes \n]
close $out
puts [format "eco: %s (%.1f um) and %s (%.1f um) from %s, tap %s %.1f um away, hold buffer %s left open, %s/%s skips %s" \
    [$nand getName] [distance $nand $register] [$inverter getName] [distance $inverter $register] \
    [$register getName] [$tap getName] $tap_reach [expr {$bypassed eq "" ? "none" : [$bypassed getName]}] \
    [$data_gate getName] [[$skip_pin getMTerm] getName] [$repair getName]]
puts "eco: [llength $changed] nets to route: [join $changed {, }]"

write_db $::env(ECO_STEPS)/1_edit.odb
write_def $::env(ECO_STEPS)/1_edit.def
