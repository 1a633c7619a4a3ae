# CLOCK
create_clock -name clk_core -period 40.0 [get_ports clk_core]
set_clock_uncertainty -setup 1.2 [get_clocks clk_core]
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
# Shift mode selects the scan input of every flop and holds every clock gate open.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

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

# SCAN
# The tester clock is 40 ns, and the scan ports get a quarter of it on each side.
source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk_core]

set_input_delay {*}$core_clock -max 10.0 [get_ports scan_in*]
set_input_delay {*}$core_clock -min 0.0 [get_ports scan_in*]
set_output_delay {*}$core_clock -max 10.0 [get_ports scan_out*]
set_output_delay {*}$core_clock -min 0.0 [get_ports scan_out*]

# CORE INTERFACE AND RESET
# Data ports and the reset keep their functional budgets in absolute time.
set slice_inputs [get_ports {issue_* cfg_in_* bank_rsp_* perm_in_* red_in_* rst_core_n}]
set_input_delay {*}$core_clock -max 5.1 $slice_inputs
set_input_delay {*}$core_clock -min 0.0 $slice_inputs

set slice_outputs [get_ports {cfg_out_* bank_req_* perm_out_* red_out_*}]
set_output_delay {*}$core_clock -max 5.1 $slice_outputs
set_output_delay {*}$core_clock -min 0.0 $slice_outputs
