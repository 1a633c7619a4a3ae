# CLOCK
create_clock -name clk_core -period 8.5106 [get_ports clk_core]
set_clock_uncertainty -setup 0.2553 [get_clocks clk_core]
set_clock_uncertainty -hold 0.05 [get_clocks clk_core]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# ON-CHIP VARIATION
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -late 1.05 -net_delay

# MODE
# Functional mode holds scan shift off and leaves every clock gate to its own enable.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# PORT DRIVERS AND LOADS
# In place, the top's wires bring edges up to its transition limit to the
# inputs and load each output with up to 0.28 pF. Every input needs a driving
# cell, whose own slew the timer takes over a set input transition, so the
# data inputs are driven by the weakest buffer through 0.17 pF. That gives
# 1.1 to 1.2 ns at the input cells at the slow corner, under the limit below
# with room for larger input cells, and adds about 0.85 ns of buffer delay to
# each input path on top of its budget.
set_driving_cell -lib_cell sg13g2_buf_1 -pin X [all_inputs]
set_load 0.17 [all_inputs -no_clocks]
set_load 0.30 [all_outputs]

# TRANSITION LIMITS
# The data limit is the cells' last table point below the 2.51 ns edge. The
# clock limit keeps register clock pins under 150 ps at the typical corner.
set_max_transition 1.263 [current_design]
set_max_transition -clock_path 0.20 [all_clocks]

# CORE INTERFACE
# One budget serves all four places of the slice. The top may use 60% of the
# period (5.1 ns) from its register to a slice pin, so the slice keeps
# 8.5106 - 5.1 - 0.2553 = 3.16 ns from the pin to its own register.
source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk_core]

set slice_inputs [get_ports {issue_* cfg_in_* bank_rsp_* perm_in_* red_in_*}]
set_input_delay {*}$core_clock -max 5.1 $slice_inputs
set_input_delay {*}$core_clock -min 0.0 $slice_inputs

set slice_outputs [get_ports {cfg_out_* bank_req_* perm_out_* red_out_*}]
set_output_delay {*}$core_clock -max 5.1 $slice_outputs
set_output_delay {*}$core_clock -min 0.0 $slice_outputs

# RESET
# The top releases rst_core_n from its reset synchronizer on clk_core, so
# recovery and removal are timed against the data budget.
set_input_delay {*}$core_clock -max 5.1 [get_ports rst_core_n]
set_input_delay {*}$core_clock -min 0.0 [get_ports rst_core_n]

# SCAN
# The chains start and end on core registers, which the scan ports reach in
# this mode too, so they keep the data budget.
set_input_delay {*}$core_clock -max 5.1 [get_ports scan_in*]
set_input_delay {*}$core_clock -min 0.0 [get_ports scan_in*]
set_output_delay {*}$core_clock -max 5.1 [get_ports scan_out*]
set_output_delay {*}$core_clock -min 0.0 [get_ports scan_out*]
