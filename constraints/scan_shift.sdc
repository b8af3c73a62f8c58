# CLOCKS
create_clock -name core_clk -period 50.0 [get_ports core_clk]
set_clock_uncertainty -setup 1.5 [get_clocks core_clk]
set_clock_uncertainty -hold 0.05 [get_clocks core_clk]

create_clock -name fabric_clk -period 50.0 [get_ports fabric_clk]
set_clock_uncertainty -setup 1.5 [get_clocks fabric_clk]
set_clock_uncertainty -hold 0.05 [get_clocks fabric_clk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# MODE
# Every flip-flop takes its scan input and every clock gate is held open while shifting.
set_case_analysis 1 [get_ports scan_en]
# The reset synchronizer is bypassed in test mode, so the tester drives every core reset.
set_case_analysis 1 [get_ports test_mode]

# DRIVERS, LOADS AND DERATES
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]
set_max_fanout 8 [current_design]

set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

source /opt/signoff/sdc.tcl
set core_arrival [at_mean_arrival core_clk]
set fabric_arrival [at_mean_arrival fabric_clk]

# SAMPLE INPUT AND ESTIMATE STREAM
set core_inputs [get_ports {smp_strobe smp_valid smp_data[*]}]
set core_outputs [get_ports {smp_ready est_valid est_last est_error est_data[*]}]
set_input_delay {*}$core_arrival -max 10.0 $core_inputs
set_input_delay {*}$core_arrival -min 0.0 $core_inputs
set_output_delay {*}$core_arrival -max 10.0 $core_outputs
set_output_delay {*}$core_arrival -min 0.0 $core_outputs

# REGISTER PORT
set register_inputs [get_ports {ahb_hresetn ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*]
                                ahb_hburst[*] ahb_hprot[*] ahb_hmastlock ahb_hready ahb_hwdata[*]}]
set register_outputs [get_ports {ahb_hreadyout ahb_hresp ahb_hrdata[*]}]
set_input_delay {*}$fabric_arrival -max 10.0 $register_inputs
set_input_delay {*}$fabric_arrival -min 0.0 $register_inputs
set_output_delay {*}$fabric_arrival -max 10.0 $register_outputs
set_output_delay {*}$fabric_arrival -min 0.0 $register_outputs

# SCAN CHAINS
# Chain 7 starts with the fabric clock domain and ends in the core clock domain.
set scan_core_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set_input_delay {*}$core_arrival -max 10.0 $scan_core_inputs
set_input_delay {*}$core_arrival -min 0.0 $scan_core_inputs
set_input_delay {*}$fabric_arrival -max 10.0 [get_ports {scan_in[7]}]
set_input_delay {*}$fabric_arrival -min 0.0 [get_ports {scan_in[7]}]
set_output_delay {*}$core_arrival -max 10.0 [get_ports {scan_out[*]}]
set_output_delay {*}$core_arrival -min 0.0 [get_ports {scan_out[*]}]

# CORE RESET
# core_rst_n comes from the tester without a clock and reaches every core flip-flop through the
# synchronizer bypass. Its wire is bounded to the shift budget of the other inputs.
set_max_delay -ignore_clock_latency 10.0 -from [get_ports core_rst_n]
set_false_path -hold -from [get_ports core_rst_n]

# CLOCK CROSSING
set fabric_launch [get_cells {u_ahb.request_fabric* u_ahb.held_address* u_ahb.held_wdata* u_ahb.held_write*}]
set core_launch [get_cells {u_ahb.acknowledge_core* u_ahb.read_data_core* u_ahb.error_core*}]

# The handshake registers keep their functional bounds while shifting, since their paths stay in
# place. Their hold is cut only towards the other clock domain. The one shift path between the
# domains starts at the lockup latch of chain 7, which is clocked by fabric_clk, so no shift path
# loses its hold check here.
set_max_delay -ignore_clock_latency 6.451 -from $fabric_launch -to [get_clocks core_clk]
set_false_path -hold -from $fabric_launch -to [get_clocks core_clk]
set_max_delay -ignore_clock_latency 6.451 -from $core_launch -to [get_clocks fabric_clk]
set_false_path -hold -from $core_launch -to [get_clocks fabric_clk]
