source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set database $::env(TOP_DATABASE)
read_db $database
set stage $::env(TOP_STAGE)
set clocked [expr { $stage in { cts route final } }]
if { $clocked } {
    set ::clock_tree_built 1
}
read_sdc $::env(TOP_SDC)
source $::env(LAYER_PARASITICS_FILE)

set block [ord::get_db_block]
set placed [expr { $stage ne "floorplan" }]
set routed [expr { $stage in { route final } }]
if { $clocked } {
    set_propagated_clock [all_clocks]
}
if { $routed } {
    foreach corner $::env(CORNERS) {
        read_spef -corner $corner [file rootname $database].spef
    }
} elseif { $placed } {
    estimate_parasitics -placement
}

proc microns { value } {
    expr { double($value) / [[ord::get_db_block] getDbUnitsPerMicron] }
}

proc bounds { inst } {
    set box [$inst getBBox]
    list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]
}

proc cell_kind { master } {
    foreach { pattern kind } { TAPCELL* physical FILLER* physical DECAP* physical
                               SDFH* register DFF* register ICG* clock_gate
                               BUF* buffer INV* buffer HB* buffer TIE* tie } {
        if { [string match $pattern $master] } {
            return $kind
        }
    }
    return logic
}

# tiles and channels
for { set tile 0 } { $tile < 8 } { incr tile } {
    set tiles($tile) [bounds [$block findInst u_tile$tile]]
}
set die [$block getDieArea]
set die_width [microns [$die dx]]
set die_height [microns [$die dy]]
set column_edge [lindex $tiles(0) 0]
set between_tiles {}
foreach row { {0 1 2 3} {7 6 5 4} } {
    foreach west [lrange $row 0 2] east [lrange $row 1 3] {
        lappend between_tiles [expr { [lindex $tiles($east) 0] - [lindex $tiles($west) 2] }]
    }
}
set between_rows {}
for { set tile 0 } { $tile < 4 } { incr tile } {
    lappend between_rows [expr { [lindex $tiles([expr { 7 - $tile }]) 1] - [lindex $tiles($tile) 3] }]
}
set south_strip [lindex $tiles(0) 1]
set north_strip [expr { $die_height - [lindex $tiles(7) 3] }]

# cells by kind and threshold voltage, and the area of each region
proc region { x y } {
    global column_edge tiles
    if { $x < $column_edge } {
        return column
    } elseif { $y < [lindex $tiles(0) 1] || $y > [lindex $tiles(7) 3] } {
        return lane_strips
    }
    return channels
}
set count [dict create physical 0 register 0 clock_gate 0 buffer 0 tie 0 logic 0]
set area [dict create physical 0.0 register 0.0 clock_gate 0.0 buffer 0.0 tie 0.0 logic 0.0]
set in_region [dict create column 0.0 lane_strips 0.0 channels 0.0]
set vt [dict create R 0 L 0 SL 0]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if { [$master isBlock] } {
        continue
    }
    set name [$master getName]
    set kind [cell_kind $name]
    set size [expr { [microns [$master getWidth]] * [microns [$master getHeight]] }]
    dict incr count $kind
    dict set area $kind [expr { [dict get $area $kind] + $size }]
    if { $kind ne "physical" && [regexp {_ASAP7_75t_(R|L|SL)$} $name -> flavour] } {
        dict incr vt $flavour
    }
    if { $placed && $kind ne "physical" } {
        lassign [bounds $inst] x0 y0 x1 y1
        set key [region [expr { ($x0 + $x1) / 2 }] [expr { ($y0 + $y1) / 2 }]]
        dict set in_region $key [expr { [dict get $in_region $key] + $size }]
    }
}
set total [tcl::mathop::+ {*}[dict values $count]]
set logic_cells [expr { $total - [dict get $count physical] }]
set logic_area [expr { [tcl::mathop::+ {*}[dict values $area]] - [dict get $area physical] }]

# rows of the column
set column_rows 0.0
set rows 0.0
foreach row [$block getRows] {
    set box [$row getBBox]
    set size [expr { [microns [$box dx]] * [microns [$box dy]] }]
    set rows [expr { $rows + $size }]
    set inside [expr { min([microns [$box xMax]], $column_edge) - [microns [$box xMin]] }]
    if { $inside > 0 } {
        set column_rows [expr { $column_rows + $inside * [microns [$box dy]] }]
    }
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
    die_um [format "%.3fx%.3f" $die_width $die_height] \
    row_area_um2 [format %.1f $rows] \
    column_width_um [format %.3f $column_edge] \
    column_row_area_um2 [format %.1f $column_rows] \
    channel_between_tiles_um [format "%.3f-%.3f" [tcl::mathfunc::min {*}$between_tiles] \
        [tcl::mathfunc::max {*}$between_tiles]] \
    channel_between_rows_um [format "%.3f-%.3f" [tcl::mathfunc::min {*}$between_rows] \
        [tcl::mathfunc::max {*}$between_rows]] \
    channel_east_um [format %.3f [expr { $die_width - [lindex $tiles(3) 2] }]] \
    lane_strips_um [format "%.3f/%.3f" $south_strip $north_strip] \
    slvt_pct [format %.1f [expr { 100.0 * [dict get $vt SL] / $logic_cells }]] \
    lvt_pct [format %.1f [expr { 100.0 * [dict get $vt L] / $logic_cells }]]
if { $placed } {
    set failed [catch { check_placement -verbose -report_file_name $::env(TOP_REPORT).placement } message]
    lappend figures placement [expr { $failed ? "faults" : "legal" }]
    lappend figures column_utilization_pct \
        [format %.1f [expr { 100 * [dict get $in_region column] / $column_rows }]]
    dict for { key size } $in_region {
        lappend figures ${key}_cell_area_um2 [format %.1f $size]
    }
}

# grid
foreach net { VDD VSS } {
    set failed [catch { check_power_grid -net $net -error_file $::env(TOP_REPORT).$net.grid } message]
    lappend figures grid_$net [expr { $failed || !$message ? "open" : "connected" }]
}

# timing in the flow's constraints, both corners, then in func alone
lappend figures \
    wns_ps [format %.1f [worst_slack -max]] \
    tns_ps [format %.1f [total_negative_slack -max]] \
    hold_wns_ps [format %.1f [worst_slack -min]]
set_case_analysis 0 [get_ports scan_en]
lappend figures \
    func_wns_ps [format %.1f [worst_slack -max]] \
    func_tns_ps [format %.1f [total_negative_slack -max]]

report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -format full_clock_expanded \
    -fields { slew cap fanout } -digits 1 > $::env(TOP_REPORT).paths
report_check_types -max_slew -max_capacitance -max_fanout -violators > $::env(TOP_REPORT).electrical

# the specification's cap on SLVT cells
set slvt [expr { 100.0 * [dict get $vt SL] / $logic_cells }]
if { $slvt > $::env(TOP_SLVT_MAX) } {
    error [format "report.tcl: %.1f%% of the cells are SLVT, over %s%%" $slvt $::env(TOP_SLVT_MAX)]
}

set out [open $::env(TOP_REPORT).new w]
foreach { key value } $figures {
    puts $out "$key $value"
}
close $out
file rename -force $::env(TOP_REPORT).new $::env(TOP_REPORT).figures
