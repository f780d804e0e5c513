set out $::env(FLAT_OUT)
file mkdir $out
set summary [open $out/summary.txt.new w]

proc record {args} {
    puts $::summary [join $args " "]
    puts "flat: [join $args " "]"
}

proc captured {command} {
    with_output_to_variable text [list uplevel #0 $command]
    return $text
}

# the first number that a report prints after its label
proc reported {label command} {
    set text [captured $command]
    if {![regexp "$label\\s+(\[-+0-9.eE\]+)" $text -> value]} {
        error "flat_timing.tcl: no '$label' in the output of '$command': $text"
    }
    return $value
}

set_thread_count $::env(FLAT_THREADS)
record mode $::env(FLAT_MODE)
record corner $::env(FLAT_CORNER)

# libraries of the corner, and both levels' netlists
foreach library $::env(FLAT_LIBERTY) {
    read_liberty $library
}
foreach kind {top_netlist top_spef tile_netlist tile_spef} {
    set file $::env(FLAT_[string toupper $kind])
    if {![file isfile $file]} {
        error "flat_timing.tcl: $kind $file is missing"
    }
    record input $kind $file [file mtime $file]
}
read_verilog $::env(FLAT_TOP_NETLIST)
read_verilog $::env(FLAT_TILE_NETLIST)
link_design pmu_top

# Cells missing from the libraries link as empty boxes, which would hide
# their paths. Only the physical cells may stay unlinked.
set cells [get_cells -hierarchical *]
record cells [llength $cells]
set unlinked 0
foreach cell $cells {
    if {[get_property $cell is_hierarchical] || [get_property $cell liberty_cell] ni {"" NULL}} continue
    set master [get_property $cell ref_name]
    if {[string match TAPCELL_* $master] || [string match FILLER* $master] || [string match DECAP* $master]} continue
    puts "flat: no library cell for $master ([get_full_name $cell])"
    incr unlinked
}
record unlinked_cells $unlinked

set tiles [get_cells -filter "ref_name == pmu_tile" *]
record tiles [llength $tiles]
if {[llength $tiles] != $::env(FLAT_TILES)} {
    error "flat_timing.tcl: [llength $tiles] tile instances, expected $::env(FLAT_TILES)"
}

# parasitics of each level
foreach tile $tiles {
    read_spef -path [get_full_name $tile] $::env(FLAT_TILE_SPEF)
}
read_spef $::env(FLAT_TOP_SPEF)

# constraints, with the port budgets counted from the propagated tree
set ::clock_tree_built 1
set ::SIGNOFF_MODE $::env(FLAT_MODE)
read_sdc $::env(FLAT_SDC)
set_propagated_clock [all_clocks]

# every driver with a load has parasitics
set text [captured {report_parasitic_annotation -report_unannotated}]
set loaded 0
foreach line [split $text \n] {
    set name [string trim $line]
    if {$name eq "" || [string match Found* $name]} continue
    set driver [get_pins -quiet $name]
    if {![llength $driver]} {
        set driver [get_ports -quiet $name]
    }
    if {![llength $driver]} {
        error "flat_timing.tcl: no pin or port $name, which report_parasitic_annotation lists"
    }
    set net [get_nets -quiet -of_objects $driver]
    if {![llength $net]} continue
    set loads [concat [get_pins -quiet -of_objects $net -filter "direction == input"] \
        [get_ports -quiet -of_objects $net -filter "direction == output"]]
    if {[llength $loads]} {
        puts "flat: no parasitics on $name, which drives [llength $loads] loads"
        incr loaded
    }
}
record unannotated_loaded_drivers $loaded

# every register is clocked, also behind the clock gates
set text [string trim [captured {check_setup -no_clock}]]
if {$text eq ""} {
    set unclocked 0
} elseif {![regexp {There (?:is|are) (\d+) } $text -> unclocked]} {
    error "flat_timing.tcl: unparsed output of check_setup: $text"
}
record unclocked_pins $unclocked

# slack
record setup_wns_ps [reported {worst slack max} {report_worst_slack -max -digits 2}]
record setup_tns_ps [reported {tns max} {report_tns -max -digits 2}]
record hold_wns_ps [reported {worst slack min} {report_worst_slack -min -digits 2}]
record hold_tns_ps [reported {tns min} {report_tns -min -digits 2}]

# worst paths across the tile boundary, into the tiles and out of them
set count $::env(FLAT_PATHS)
set boundary [dict create \
    in [get_pins -filter "direction == input" [lmap tile $tiles { string cat [get_full_name $tile] /* }]] \
    out [get_pins -filter "direction == output" [lmap tile $tiles { string cat [get_full_name $tile] /* }]]]
set reports [open $out/paths.rpt w]
foreach {check delay} {setup max hold min} {
    dict for {side pins} $boundary {
        set ends [find_timing_paths -through $pins -path_delay $delay -group_path_count $count \
            -endpoint_path_count 1 -sort_by_slack]
        if {![llength $ends]} {
            error "flat_timing.tcl: no $check path $side through the tile boundary"
        }
        foreach end [lrange $ends 0 [expr {$count - 1}]] {
            record boundary $check $side [format %.2f [get_property $end slack]] \
                [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]
        }
        puts $reports "worst $check path $side through the tile boundary"
        puts $reports [captured [list report_checks -through $pins -path_delay $delay \
            -format full_clock_expanded -fields {slew cap fanout} -digits 2]]
    }
    puts $reports "worst $check path of each group"
    puts $reports [captured [list report_checks -path_delay $delay \
        -format full_clock_expanded -fields {slew cap fanout} -digits 2]]
}
puts $reports [captured {report_clock_latency -digits 2}]
close $reports

# clock arrival at the counter flops, late and early
set pins {}
foreach pattern $::env(FLAT_SKEW_FLOPS) {
    lappend pins {*}[get_pins $pattern/CLK]
}
record skew_flops [llength $pins]
foreach {kind property} {late arrival_max_rise early arrival_min_rise} {
    set arrivals [lsort -real -index 1 [lmap pin $pins { list [get_full_name $pin] [get_property $pin $property] }]]
    lassign [lindex $arrivals 0] first_pin first
    lassign [lindex $arrivals end] last_pin last
    record skew_${kind}_ps [format %.2f [expr {$last - $first}]]
    record skew_${kind}_first $first_pin [format %.2f $first]
    record skew_${kind}_last $last_pin [format %.2f $last]
    if {$kind eq "late"} {
        foreach tile $tiles {
            set name [get_full_name $tile]
            set own [lmap entry $arrivals { if {[string match $name/* [lindex $entry 0]]} { lindex $entry 1 } else continue }]
            record skew_tile $name [llength $own] [format %.2f [lindex $own 0]] [format %.2f [lindex $own end]]
        }
    }
}

record complete
close $summary
file rename -force $out/summary.txt.new $out/summary.txt
