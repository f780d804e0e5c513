# mode: func or shift as the timing run names it, or flow for the layout steps,
# which time the functional and shift paths together at the fast clock
if {[info exists ::SIGNOFF_MODE]} {
    set mode $::SIGNOFF_MODE
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
    set mode $::env(SIGNOFF_MODE)
} elseif {[info exists ::env(SDC_MODE)]} {
    set mode $::env(SDC_MODE)
} else {
    set mode func
}
if {$mode ni {func shift flow}} {
    error "pmu_top.sdc: unknown mode $mode"
}

# clocks
set period [dict get {func 666.667 shift 10000.0 flow 666.667} $mode]
create_clock -name clk -period $period [get_ports clk]
create_clock -name tref_clk -period 10000 [get_ports tref_clk]
set_clock_uncertainty -setup 20 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -late -net_delay 1.05
# the record srams have a typical view alone, so their own delays take 10%
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeregfile_128x64]

# time reference crossing
# The time counter enters the clk domain as a Gray code through two-flop
# synchronizers. Its bits are held to less than one clk period of delay, so
# that a synchronized word is never more than one count away from the counter.
# The only other path is the scan chain's step from the lockup latch behind
# the tref_clk flops, which the same bound keeps short.
set_max_delay -ignore_clock_latency 600 -from [get_clocks tref_clk] -to [get_clocks clk]
# tref_clk and clk are asynchronous, so hold between them has no meaning, and
# in shift the lockup latch holds its bit for half a tref_clk period
set_false_path -hold -from [get_clocks tref_clk] -to [get_clocks clk]

# scan chain into the time reference's flops
# Outside shift, clk and tref_clk are asynchronous, and the only path from
# clk to tref_clk is the scan chain's step from its lockup latch into the
# tref_clk flops, which scan_en at 0 leaves unused. The bound keeps the wire
# short. In shift the tester drives both clocks from one edge, so the chain
# is timed as synchronous there.
if {$mode ne "shift"} {
    set_max_delay -ignore_clock_latency 600 -from [get_clocks clk] -to [get_clocks tref_clk]
    # no hold between asynchronous clocks
    set_false_path -hold -from [get_clocks clk] -to [get_clocks tref_clk]
}

# time reference reset
# tref_rst_n is asynchronous and goes only into its synchronizer in the
# tref_clk domain. The bound keeps its wire short.
set_max_delay -ignore_clock_latency 2000 -from [get_ports tref_rst_n]
# an asynchronous input has no hold requirement
set_false_path -hold -from [get_ports tref_rst_n]

# scan enable
# scan_en is held at 0 in normal operation and at 1 while the tester shifts, so
# each mode times only its own paths. The flow holds it at neither value, so
# that it times the shift and the functional paths at the fast clock.
if {$mode eq "func"} {
    set_case_analysis 0 [get_ports scan_en]
} elseif {$mode eq "shift"} {
    set_case_analysis 1 [get_ports scan_en]
} else {
    # The paths from scan_en itself, through the top's buffer tree to its own
    # scan flip-flops and clock gates and to the tiles' scan_en pins, are
    # timed in no mode. One period of the fast clock cannot hold that tree
    # across the die followed by each tile's own tree, and the enable is
    # constant in both signed-off modes. The tree is built for slew alone.
    set_false_path -from [get_ports scan_en]
}

# port electrical
# Timing views are written with SDC_VIEWS set, because a driving cell on the
# clock ports would be counted into every arc of the view. The slew limit
# keeps a fifth of the library's 320 ps for the routed wires.
set_load 10 [all_outputs]
if {![info exists ::env(SDC_VIEWS)] || !$::env(SDC_VIEWS)} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_max_transition 250 [current_design]

# port budgets, counted from the mean clock arrival at the port registers
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# event lanes
set lanes [get_ports ev_inc*]
set_input_delay {*}$outside -max 300 $lanes
set_input_delay {*}$outside -min 0 $lanes

# AHB-Lite, with the fabric's reset and the interrupt
set ahb_inputs [concat [get_ports -filter "direction == input" ahb_*] [get_ports rst_n]]
set_input_delay {*}$outside -max 360 $ahb_inputs
set_input_delay {*}$outside -min 0 $ahb_inputs
set ahb_outputs [concat [get_ports -filter "direction == output" ahb_*] [get_ports irq]]
set_output_delay {*}$outside -max 360 $ahb_outputs
set_output_delay {*}$outside -min 0 $ahb_outputs

# AXI4 write
set axi_inputs [get_ports -filter "direction == input" axi_*]
set_input_delay {*}$outside -max 330 $axi_inputs
set_input_delay {*}$outside -min 0 $axi_inputs
set axi_outputs [get_ports -filter "direction == output" axi_*]
set_output_delay {*}$outside -max 330 $axi_outputs
set_output_delay {*}$outside -min 0 $axi_outputs

# trigger
# trig_in comes from the same fabric as the bus, so it gets the AHB budget
set_input_delay {*}$outside -max 360 [get_ports trig_in]
set_input_delay {*}$outside -min 0 [get_ports trig_in]

# scan
# The tester drives scan_in and samples scan_out in shift alone, and keeps
# 400 ps of the period outside. In func and in the flow nothing samples these
# ports, and a nominal 100 ps outside keeps their paths short. scan_en takes an
# input delay like every input, although no mode times its paths.
set scan_outside [expr {$mode eq "shift" ? 400 : 100}]
set scan_inputs [get_ports scan_in*]
set_input_delay {*}$outside -max $scan_outside $scan_inputs
set_input_delay {*}$outside -min 0 $scan_inputs
set_input_delay {*}$outside 0 [get_ports scan_en]
set scan_outputs [get_ports scan_out*]
set_output_delay {*}$outside -max $scan_outside $scan_outputs
set_output_delay {*}$outside -min 0 $scan_outputs
