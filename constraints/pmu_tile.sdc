# mode: func or shift as the timing run names it, or flow for the layout steps,
# which time func with scan_en free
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
    error "pmu_tile.sdc: unknown mode $mode"
}

# clock
set period [dict get {func 666.667 shift 10000.0 flow 666.667} $mode]
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 20 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -late -net_delay 1.05

# scan enable
# scan_en is held at 0 in normal operation and at 1 while the tester shifts, so
# each mode times only its own paths. The flow leaves it free, which gives it a
# buffer tree and times both the shift and the functional paths at the fast clock.
if {$mode eq "func"} {
    set_case_analysis 0 [get_ports scan_en]
} elseif {$mode eq "shift"} {
    set_case_analysis 1 [get_ports scan_en]
}

# port electrical
# Timing views are written with SDC_VIEWS set, because a driving cell on the
# clock port would be counted into every arc of the view. The slew limit keeps
# a fifth of the library's 320 ps for the routed wires.
set_load 5 [all_outputs]
if {![info exists ::env(SDC_VIEWS)] || !$::env(SDC_VIEWS)} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_max_transition 250 [current_design]

# port budgets, counted from the mean clock arrival at the port registers
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Each budget is the share of the 667 ps period outside the tile. An input
# that goes straight into a register needs about 150 ps inside for its pin
# wire, a small fan-out and setup, which leaves the top 450 ps for its
# register, up to 500 um of channel and the skew between them. A ring hop
# joins two tiles, so each side gets 400 ps, which leaves 250 ps inside each
# tile and up to 150 ps for the wire between their edges. The configuration
# inputs are decoded in every counter and read back through every group before
# they reach a register, about 400 ps inside, so the top must drive them from
# a register in the channel beside the tile.

# event lanes
set lanes [get_ports ev_inc*]
set_input_delay {*}$outside -max 300 $lanes
set_input_delay {*}$outside -min 0 $lanes

# reset and trigger
set control [get_ports {rst_n trig trig_skip}]
set_input_delay {*}$outside -max 450 $control
set_input_delay {*}$outside -min 0 $control

# configuration
set config [get_ports {cfg_sel cfg_wr cfg_addr* cfg_wdata* tile_id*}]
set_input_delay {*}$outside -max 200 $config
set_input_delay {*}$outside -min 0 $config
set read_data [get_ports cfg_rdata*]
set_output_delay {*}$outside -max 450 $read_data
set_output_delay {*}$outside -min 0 $read_data

# ring
set ring_inputs [get_ports {ring_in_valid ring_in_last ring_in_data* ring_out_credit}]
set_input_delay {*}$outside -max 400 $ring_inputs
set_input_delay {*}$outside -min 0 $ring_inputs
set ring_outputs [get_ports {ring_in_credit ring_out_valid ring_out_last ring_out_data*}]
set_output_delay {*}$outside -max 400 $ring_outputs
set_output_delay {*}$outside -min 0 $ring_outputs

# scan
# scan_en is constant in func and shift, so only the flow times it, and it gets
# the whole period for its buffer tree
set scan_inputs [get_ports scan_in*]
set_input_delay {*}$outside -max 400 $scan_inputs
set_input_delay {*}$outside -min 0 $scan_inputs
set_input_delay {*}$outside 0 [get_ports scan_en]
set scan_outputs [get_ports scan_out*]
set_output_delay {*}$outside -max 400 $scan_outputs
set_output_delay {*}$outside -min 0 $scan_outputs
