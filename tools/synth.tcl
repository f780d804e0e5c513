proc setting {name {default ""}} {
    if {[info exists ::env($name)] && [string trim $::env($name)] ne ""} {
        return [string trim $::env($name)]
    }
    if {$default eq ""} {
        error "synth.tcl: $name is not set"
    }
    return $default
}

set top [setting SYNTH_TOP]
set out [setting SYNTH_OUT]
set platform [setting PLATFORM_DIR]
file mkdir $out
set_thread_count [setting SYNTH_THREADS 1]

# slow corner libraries, one set for each threshold voltage
set libraries {}
foreach vt [setting SYNTH_VT] {
    set tag [string map {VT ""} $vt]
    foreach kind {AO INVBUF OA SIMPLE SEQ} {
        set found [glob -nocomplain $platform/lib/NLDM/asap7sc7p5t_${kind}_${vt}_SS_nldm_*.lib*]
        if {[llength $found] != 1} {
            error "synth.tcl: expected one ${kind}_$vt SS library, found [llength $found]"
        }
        lappend libraries [lindex $found 0]
    }
    lappend lefs $platform/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
}
# the cells first, since the first library sets the units, then blocks and memories
read_liberty {*}$libraries
foreach library [setting SYNTH_MACRO_LIBS none] {
    if {$library ne "none"} {
        read_liberty $library
    }
}
set_dont_use [setting SYNTH_DONT_USE]
read_lef -tech $platform/lef/asap7_tech_1x_201209.lef
read_lef -library {*}$lefs
foreach lef [setting SYNTH_MACRO_LEFS none] {
    if {$lef ne "none"} {
        read_lef -library $lef
    }
}
source $platform/setRC.tcl

# registers stay as written, so that the replicated trigger registers and the
# reset stages of every group survive and pair by name in the checks
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# sources
set options [list -top $top]
foreach parameter [setting SYNTH_PARAMETERS none] {
    if {$parameter ne "none"} {
        lappend options -parameter $parameter
    }
}
read_rtl {*}$options {*}[setting SYNTH_RTL]

# Kept modules stay whole, and the flat netlist names their cells by their
# instance path, which the floorplan finds them by.
set kept [setting SYNTH_KEEP none]
if {$kept ne "none"} {
    set_keep_hierarchy {*}$kept
}

# The revision's tie cells and their nets stay, unused ones too, so that
# metal alone can change the revision.
foreach pattern [setting SYNTH_DONT_TOUCH none] {
    if {$pattern ne "none"} {
        set_dont_touch $pattern
    }
}

read_sdc -read_dir /opt/signoff [setting SYNTH_SDC]
synthesize

# results
write_netlist -flat -paths $out/$top.v
report_results > $out/results.txt
report_cell_usage -flat > $out/cells.txt
report_design_area > $out/area.txt
report_checks -path_count 20 -format full > $out/paths.txt

# figures: cells by kind and threshold voltage
set figures [dict create cells 0 registers 0 clock_gates 0 buffers 0 cell_area_um2 0.0 slvt 0 lvt 0]
set in [open $out/cells.txt]
foreach line [split [read $in] \n] {
    if {[llength $line] != 3 || ![string is integer [lindex $line 0]] || ![string match *_ASAP7_* [lindex $line 2]]} {
        continue
    }
    lassign $line count area name
    dict incr figures cells $count
    dict set figures cell_area_um2 [expr {[dict get $figures cell_area_um2] + $area}]
    foreach {pattern key} {DFF* registers SDF* registers ICG* clock_gates BUF* buffers INV* buffers HB* buffers *_SL slvt *_L lvt} {
        if {[string match $pattern $name]} {
            dict incr figures $key $count
        }
    }
}
close $in
set cells [dict get $figures cells]
if {$cells == 0} {
    error "synth.tcl: no cells counted in $out/cells.txt"
}
set slvt [expr {100.0 * [dict get $figures slvt] / $cells}]
set lvt [expr {100.0 * [dict get $figures lvt] / $cells}]

# the specification's cap on SLVT cells
if {$slvt > [setting SYNTH_SLVT_MAX]} {
    error [format "synth.tcl: %.1f%% of the cells are SLVT, over %s%%" $slvt [setting SYNTH_SLVT_MAX]]
}

set file [open $out/figures.txt w]
puts $file "stage synth"
foreach key {cells registers clock_gates buffers} {
    puts $file "$key [dict get $figures $key]"
}
puts $file [format "cell_area_um2 %.1f" [dict get $figures cell_area_um2]]
puts $file [format "slvt_pct %.1f" $slvt]
puts $file [format "lvt_pct %.1f" $lvt]
puts $file [format "wns_ps %.1f" [worst_slack -max]]
close $file
