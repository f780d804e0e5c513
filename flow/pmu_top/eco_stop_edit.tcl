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

# A net that only gained pins keeps its wires and gets a branch. A net that
# lost a pin is routed again in full, since its old wires reach that pin.
set changed [lsort -unique $changed]
set routes {}
foreach name $changed {
    set net [$block findNet $name]
    set lost 0
    if {[dict exists $base_pins $name]} {
        set now [pins $net]
        foreach pin [dict get $base_pins $name] {
            if {$pin ni $now} {
                incr lost
            }
        }
    }
    if {$lost == 0 && [$net getWire] ne "NULL"} {
        set added {}
        foreach pin [pins $net] {
            if {$pin ni [dict get $base_pins $name]} {
                lappend added $pin
            }
        }
        lappend routes "$name\tbranch\t[join $added ,]"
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
