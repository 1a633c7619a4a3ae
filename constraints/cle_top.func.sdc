# CLOCKS
create_clock -name clk_core -period 8.5106 [get_ports clk_core]
create_clock -name clk_sym -period 16.276 [get_ports clk_sym]
create_clock -name clk_ring -period 32.552 [get_ports clk_ring]
set_clock_uncertainty -setup 0.2553 [get_clocks clk_core]
set_clock_uncertainty -setup 0.4883 [get_clocks clk_sym]
set_clock_uncertainty -setup 0.9766 [get_clocks clk_ring]
set_clock_uncertainty -hold 0.05 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# ON-CHIP VARIATION
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -late 1.05 -net_delay

# MODE
# Functional mode holds scan shift off, leaves every clock gate to its own
# enable and releases the resets through their synchronizers.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# PORT DRIVERS AND LOADS
set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs]
set_load 0.020 [all_outputs]
set_load 0.010 [get_ports {op_ready op_idle}]

# TRANSITION AND LOAD LIMITS
# Data and clock limits as in the slice. Each slice output may carry at most
# the load that the slice was timed with.
set_max_transition 1.263 [current_design]
set_max_transition -clock_path 0.20 [all_clocks]
set_max_capacitance 0.30 [get_pins -of_objects [get_cells u_slice*] -filter "direction == output"]

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk_core]
set sym_clock [at_mean_arrival clk_sym]
set ring_clock [at_mean_arrival clk_ring]

# OPERATION PORT
set_input_delay {*}$core_clock -max 3.0 [get_ports {op_valid op_data*}]
set_input_delay {*}$core_clock -min 0.0 [get_ports {op_valid op_data*}]
set_output_delay {*}$core_clock -max 3.0 [get_ports {op_ready op_idle}]
set_output_delay {*}$core_clock -min 0.0 [get_ports {op_ready op_idle}]

# SAMPLE PORT
set_input_delay {*}$core_clock -max 4.25 [get_ports {smp_valid smp_data*}]
set_input_delay {*}$core_clock -min 0.0 [get_ports {smp_valid smp_data*}]
set_output_delay {*}$core_clock -max 4.25 [get_ports smp_ready]
set_output_delay {*}$core_clock -min 0.0 [get_ports smp_ready]

# SYMBOL PORT
set_input_delay {*}$sym_clock -max 6.5 [get_ports sym_ready]
set_input_delay {*}$sym_clock -min 0.0 [get_ports sym_ready]
set_output_delay {*}$sym_clock -max 6.5 [get_ports {sym_valid sym_data*}]
set_output_delay {*}$sym_clock -min 0.0 [get_ports {sym_valid sym_data*}]

# CONFIGURATION RING
set ring_inputs [get_ports {ring_in_valid ring_in_sop ring_in_data* ring_out_ready}]
set ring_outputs [get_ports {ring_in_ready ring_out_valid ring_out_sop ring_out_data*}]
set_input_delay {*}$ring_clock -max 13.0 $ring_inputs
set_input_delay {*}$ring_clock -min 0.0 $ring_inputs
set_output_delay {*}$ring_clock -max 13.0 $ring_outputs
set_output_delay {*}$ring_clock -min 0.0 $ring_outputs

# SCAN PORTS
# Chains 0 to 17 shift on clk_core, chain 18 on clk_sym and chain 19 on
# clk_ring. Their ports reach only the ends of the chains and get half of
# their clock's period here, since the tester drives them in shift alone.
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < 18} {incr chain} {
    lappend core_scan_in "scan_in\[$chain\]"
    lappend core_scan_out "scan_out\[$chain\]"
}
set_input_delay {*}$core_clock -max 4.25 [get_ports $core_scan_in]
set_input_delay {*}$core_clock -min 0.0 [get_ports $core_scan_in]
set_output_delay {*}$core_clock -max 4.25 [get_ports $core_scan_out]
set_output_delay {*}$core_clock -min 0.0 [get_ports $core_scan_out]
set_input_delay {*}$sym_clock -max 8.138 [get_ports {scan_in[18]}]
set_input_delay {*}$sym_clock -min 0.0 [get_ports {scan_in[18]}]
set_output_delay {*}$sym_clock -max 8.138 [get_ports {scan_out[18]}]
set_output_delay {*}$sym_clock -min 0.0 [get_ports {scan_out[18]}]
set_input_delay {*}$ring_clock -max 16.276 [get_ports {scan_in[19]}]
set_input_delay {*}$ring_clock -min 0.0 [get_ports {scan_in[19]}]
set_output_delay {*}$ring_clock -max 16.276 [get_ports {scan_out[19]}]
set_output_delay {*}$ring_clock -min 0.0 [get_ports {scan_out[19]}]

# RESETS
# The resets are asynchronous and reach only the reset synchronizers here.
# Each path gets a bound of its domain's period instead of a clocked budget,
# and no hold check.
set_max_delay -ignore_clock_latency 8.5106 -from [get_ports rst_core_n]
set_false_path -hold -from [get_ports rst_core_n]
set_max_delay -ignore_clock_latency 16.276 -from [get_ports rst_sym_n]
set_false_path -hold -from [get_ports rst_sym_n]
set_max_delay -ignore_clock_latency 32.552 -from [get_ports rst_ring_n]
set_false_path -hold -from [get_ports rst_ring_n]

# CLOCK CROSSINGS
# The symbol FIFO's Gray pointers and reset exchange cross between clk_core
# and clk_sym through synchronizers. A bound of one core period keeps the
# bits of a pointer within one cycle of each other; hold has no meaning
# between unrelated clocks.
set_max_delay -ignore_clock_latency 8.5106 -from [get_clocks clk_core] -to [get_clocks clk_sym]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_sym]
set_max_delay -ignore_clock_latency 8.5106 -from [get_clocks clk_sym] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_sym] -to [get_clocks clk_core]

# The ring handshake holds its request, address and data steady while the
# level request crosses, so one core period bounds every bit the same way.
set_max_delay -ignore_clock_latency 8.5106 -from [get_clocks clk_core] -to [get_clocks clk_ring]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_ring]
set_max_delay -ignore_clock_latency 8.5106 -from [get_clocks clk_ring] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_ring] -to [get_clocks clk_core]
