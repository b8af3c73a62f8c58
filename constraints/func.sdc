# CLOCKS
create_clock -name core_clk -period 6.451 [get_ports core_clk]
set_clock_uncertainty -setup 0.194 [get_clocks core_clk]
set_clock_uncertainty -hold 0.05 [get_clocks core_clk]

create_clock -name fabric_clk -period 10.0 [get_ports fabric_clk]
set_clock_uncertainty -setup 0.3 [get_clocks fabric_clk]
set_clock_uncertainty -hold 0.05 [get_clocks fabric_clk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# MODE
# The scan multiplexers and clock-gate test enables are off in functional mode.
set_case_analysis 0 [get_ports scan_en]
# The core reset passes its synchronizer in functional mode, since the bypass is for scan alone.
set_case_analysis 0 [get_ports test_mode]
# Functional timing takes the scan inputs as held low. The flip-flops ignore them while scan_en is
# low, but their scan pins keep a setup check that would otherwise need a port budget.
set_case_analysis 0 [get_ports {scan_in[*]}]
# The scan flip-flops never sample their scan input while scan_en is low, but the kit's models keep
# its setup and hold checks. They are disabled here, which also keeps the lockup latch of chain 7
# from timing a fabric_clk path into the core clock domain. Shift paths are timed in scan_shift.
set_disable_timing -from CLK -to SCD [get_lib_cells {sg13g2_sdfrbp_* sg13g2_sdfrbpq_*}]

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

# SAMPLE INPUT
set sample_inputs [get_ports {smp_strobe smp_valid smp_data[*]}]
set_input_delay {*}$core_arrival -max 2.9 $sample_inputs
set_input_delay {*}$core_arrival -min 0.0 $sample_inputs
set_output_delay {*}$core_arrival -max 2.9 [get_ports smp_ready]
set_output_delay {*}$core_arrival -min 0.0 [get_ports smp_ready]

# ESTIMATE STREAM
set estimate_outputs [get_ports {est_valid est_last est_error est_data[*]}]
set_output_delay {*}$core_arrival -max 2.6 $estimate_outputs
set_output_delay {*}$core_arrival -min 0.0 $estimate_outputs

# REGISTER PORT
set register_inputs [get_ports {ahb_hresetn ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*]
                                ahb_hburst[*] ahb_hprot[*] ahb_hmastlock ahb_hready ahb_hwdata[*]}]
set register_outputs [get_ports {ahb_hreadyout ahb_hresp ahb_hrdata[*]}]
set_input_delay {*}$fabric_arrival -max 5.0 $register_inputs
set_input_delay {*}$fabric_arrival -min 0.0 $register_inputs
set_output_delay {*}$fabric_arrival -max 5.0 $register_outputs
set_output_delay {*}$fabric_arrival -min 0.0 $register_outputs

# CORE RESET
# core_rst_n is asserted asynchronously and released only through the reset synchronizers, so it
# has no input delay. Its paths into the synchronizers are bounded to one core clock period instead.
set_max_delay -ignore_clock_latency 6.451 -from [get_ports core_rst_n]
set_false_path -hold -from [get_ports core_rst_n]

# CLOCK CROSSING
set fabric_launch [get_cells {u_ahb.request_fabric* u_ahb.held_address* u_ahb.held_wdata* u_ahb.held_write*}]
set core_launch [get_cells {u_ahb.acknowledge_core* u_ahb.read_data_core* u_ahb.error_core*}]

# The request and its held fields enter the core clock domain, where the fields are read only
# after the request has passed u_request_sync. The bound keeps their skew under one core period.
set_max_delay -ignore_clock_latency 6.451 -from $fabric_launch -to [get_clocks core_clk]
set_false_path -hold -from $fabric_launch -to [get_clocks core_clk]

# The acknowledge, the read data and the error flag enter the fabric clock domain, where the data
# are read only after the acknowledge has passed u_acknowledge_sync. The bound keeps their skew
# under one core period.
set_max_delay -ignore_clock_latency 6.451 -from $core_launch -to [get_clocks fabric_clk]
set_false_path -hold -from $core_launch -to [get_clocks fabric_clk]
