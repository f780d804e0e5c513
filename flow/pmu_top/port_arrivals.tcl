# Clock arrival at the port registers of each interface, on the final layout
# at one corner, against the mean over all the top's registers from which
# the port budgets count. Arrivals are midway between early and late.
source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(TOP_DATABASE)
set ::env(SIGNOFF_MODE) func
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
source $::env(LAYER_PARASITICS_FILE)
set_propagated_clock [all_clocks]
read_spef [file rootname $::env(TOP_DATABASE)].spef

source $::env(PORT_REGISTERS_TCL)
set block [ord::get_db_block]
set groups [port_register_groups]

# arrival of the rising clock at a register, in ps
proc clock_arrival {name} {
    set pin [get_pins $name/CLK]
    with_output_to_variable report { report_arrival -digits 3 $pin }
    if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+) } $report -> early late]} {
        error "port_arrivals.tcl: no rising clk arrival at $name/CLK"
    }
    return [expr {($early + $late) / 2.0}]
}

set all {}
foreach name [dict keys $::flops] {
    lappend all [clock_arrival $name]
}
if {![llength $all]} {
    error "port_arrivals.tcl: no register on clk"
}
set mean_all [expr {[tcl::mathop::+ {*}$all] / [llength $all]}]

set out [open $::env(TOP_REPORT).new w]
puts $out [format "corner %s, %d registers on clk, mean %.1f ps, from %.1f to %.1f ps" $::env(CORNERS) \
    [llength $all] $mean_all [tcl::mathfunc::min {*}$all] [tcl::mathfunc::max {*}$all]]
puts $out [format "%-8s %6s %8s %8s %8s %8s %10s" group count min mean max spread from_mean]
set empty {}
set detail_lines {}
dict for {group names} $groups {
    if {![llength $names]} {
        lappend empty $group
        puts $out [format "%-8s %6d" $group 0]
        continue
    }
    set times {}
    foreach name $names {
        set time [clock_arrival $name]
        lappend times $time
        lappend detail_lines [list $group $name $time]
    }
    set low [tcl::mathfunc::min {*}$times]
    set high [tcl::mathfunc::max {*}$times]
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    puts $out [format "%-8s %6d %8.1f %8.1f %8.1f %8.1f %10.1f" $group [llength $times] $low $mean $high \
        [expr {$high - $low}] [expr {$mean - $mean_all}]]
}
close $out

# one line a register, with its leaf buffer and place, for tracing a group
set detail [open $::env(TOP_REPORT).registers w]
set micron [$block getDbUnitsPerMicron]
foreach entry $detail_lines {
    lassign $entry group name time
    set inst [$block findInst $name]
    set leaf ""
    foreach iterm [[[$inst findITerm CLK] getNet] getITerms] {
        if {[$iterm getIoType] eq "OUTPUT"} {
            set leaf [[$iterm getInst] getName]
        }
    }
    lassign [$inst getLocation] x y
    puts $detail [format "%s %s %.1f %s %.2f %.2f" $group $name $time $leaf [expr {double($x) / $micron}] [expr {double($y) / $micron}]]
}
close $detail

if {[llength $empty]} {
    error "port_arrivals.tcl: no port register for [join $empty {, }]"
}
file rename -force $::env(TOP_REPORT).new $::env(TOP_REPORT)
