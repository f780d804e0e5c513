source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set database $::env(TILE_DATABASE)
read_db $database
read_sdc [file rootname $database].sdc
source $::env(LAYER_PARASITICS_FILE)
source [file join [file dirname [info script]] geometry.tcl]

set block [ord::get_db_block]
set stage $::env(TILE_STAGE)
set placed [expr {$stage ne "floorplan"}]
set clocked [expr {$stage in {cts route final}}]
set routed [expr {$stage in {route final}}]
if {$clocked} {
    set_propagated_clock [all_clocks]
}
if {$routed} {
    read_spef [file rootname $database].spef
} elseif {$placed} {
    estimate_parasitics -placement
}

proc tile_kind {master} {
    foreach {pattern kind} {TAPCELL* physical FILLER* physical DECAP* physical
                            SDFH* register DFF* register ICG* clock_gate
                            BUF* buffer INV* buffer HB* buffer TIE* tie} {
        if {[string match $pattern $master]} {
            return $kind
        }
    }
    return logic
}

# cells by kind, threshold voltage and quadrant
lassign [tile_core] x0 y0 x1 y1
lassign [tile_notch] xm ym
set quadrants [dict create south_west [list $x0 $y0 $xm $ym] south_east [list $xm $y0 $x1 $ym] north_west [list $x0 $ym $xm $y1]]
set count [dict create physical 0 register 0 clock_gate 0 buffer 0 tie 0 logic 0]
set area [dict create physical 0.0 register 0.0 clock_gate 0.0 buffer 0.0 tie 0.0 logic 0.0]
set vt [dict create R 0 L 0 SL 0]
set in_quadrant [dict create south_west 0.0 south_east 0.0 north_west 0.0]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    set kind [tile_kind $name]
    set size [expr {[tile_microns [$master getWidth]] * [tile_microns [$master getHeight]]}]
    dict incr count $kind
    dict set area $kind [expr {[dict get $area $kind] + $size}]
    if {$kind ne "physical" && [regexp {_ASAP7_75t_(R|L|SL)$} $name -> flavour]} {
        dict incr vt $flavour
    }
    if {$placed && $kind ne "physical"} {
        set box [$inst getBBox]
        set x [tile_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
        set y [tile_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
        dict for {quadrant edges} $quadrants {
            lassign $edges qx0 qy0 qx1 qy1
            if {$x >= $qx0 && $x < $qx1 && $y >= $qy0 && $y < $qy1} {
                dict set in_quadrant $quadrant [expr {[dict get $in_quadrant $quadrant] + $size}]
            }
        }
    }
}
set total [tcl::mathop::+ {*}[dict values $count]]
set logic_cells [expr {$total - [dict get $count physical]}]
set all_area [tcl::mathop::+ {*}[dict values $area]]
set logic_area [expr {$all_area - [dict get $area physical]}]

# the L-shaped core is the area of the rows
set core 0.0
foreach row [$block getRows] {
    set box [$row getBBox]
    set core [expr {$core + [tile_microns [$box dx]] * [tile_microns [$box dy]]}]
}

lappend figures \
    stage $stage \
    cells $total \
    logic_cells $logic_cells \
    registers [dict get $count register] \
    clock_gates [dict get $count clock_gate] \
    buffers [dict get $count buffer] \
    physical_cells [dict get $count physical] \
    cell_area_um2 [format %.1f $logic_area] \
    core_area_um2 [format %.1f $core] \
    die_um [format "%.3fx%.3f" {*}[lrange [tile_die] 2 3]] \
    utilization_pct [format %.1f [expr {100 * $logic_area / $core}]] \
    utilization_with_taps_pct [format %.1f [expr {100 * $all_area / $core}]] \
    slvt_pct [format %.1f [expr {100.0 * [dict get $vt SL] / $logic_cells}]] \
    lvt_pct [format %.1f [expr {100.0 * [dict get $vt L] / $logic_cells}]]
if {$placed} {
    set failed [catch {check_placement -verbose -report_file_name $::env(TILE_REPORT).placement} message]
    lappend figures placement [expr {$failed ? "faults" : "legal"}]
    dict for {quadrant edges} $quadrants {
        lassign $edges qx0 qy0 qx1 qy1
        lappend figures ${quadrant}_pct [format %.1f [expr {100 * [dict get $in_quadrant $quadrant] / (($qx1 - $qx0) * ($qy1 - $qy0))}]]
    }
}

# timing in the flow's constraints, all corners, then in func alone
lappend figures \
    wns_ps [format %.1f [worst_slack -max]] \
    tns_ps [format %.1f [total_negative_slack -max]] \
    hold_wns_ps [format %.1f [worst_slack -min]]
set_case_analysis 0 [get_ports scan_en]
lappend figures \
    func_wns_ps [format %.1f [worst_slack -max]] \
    func_tns_ps [format %.1f [total_negative_slack -max]]

set paths $::env(TILE_REPORT).paths
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 1 > $paths
report_check_types -max_slew -max_capacitance -max_fanout -violators > $::env(TILE_REPORT).electrical

# insertion delay and skew at the registers, slow corner, without derates
if {$clocked} {
    unset_timing_derate
    set arrivals {}
    set counters {}
    foreach pin [get_pins -hierarchical */CLK -filter is_register_clock] {
        set arrival [get_property $pin arrival_max_rise]
        lappend arrivals $arrival
        if {[string match *u_counter.low_byte* [get_full_name $pin]] || [string match *u_counter.upper_bits* [get_full_name $pin]] || [string match *.shadow* [get_full_name $pin]]} {
            lappend counters $arrival
        }
    }
    lappend figures \
        clock_latency_min_ps [format %.1f [tcl::mathfunc::min {*}$arrivals]] \
        clock_latency_max_ps [format %.1f [tcl::mathfunc::max {*}$arrivals]] \
        clock_skew_ps [format %.1f [expr {[tcl::mathfunc::max {*}$arrivals] - [tcl::mathfunc::min {*}$arrivals]}]] \
        counter_skew_ps [format %.1f [expr {[tcl::mathfunc::max {*}$counters] - [tcl::mathfunc::min {*}$counters]}]]
}

# the specification's cap on SLVT cells
set slvt [expr {100.0 * [dict get $vt SL] / $logic_cells}]
if {$slvt > $::env(TILE_SLVT_MAX)} {
    error [format "report.tcl: %.1f%% of the cells are SLVT, over %s%%" $slvt $::env(TILE_SLVT_MAX)]
}

set out [open $::env(TILE_REPORT).new w]
foreach {key value} $figures {
    puts $out "$key $value"
}
close $out
file rename -force $::env(TILE_REPORT).new $::env(TILE_REPORT).figures
