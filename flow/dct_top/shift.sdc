# dct_top scan shift, both clocks at 100 MHz, in ps and fF

source /opt/signoff/sdc.tcl

# Clocks
create_clock -name core_clk -period 10000 [get_ports core_clk]
create_clock -name apb_clk -period 10000 [get_ports apb_clk]
set_clock_uncertainty -setup 40 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -late 1.05 -net_delay

# Scan controls
# Shift holds the scan enable and the test mode, which bypasses the reset synchronizers.
set_case_analysis 1 [get_ports {scan_en test_mode}]

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# Fanout and slew limits, as in functional mode
set_max_fanout 32 [current_design]
set_max_transition 320 [current_design]

# Core ports, every one at 30% of the shift period
set core_outside [at_mean_arrival core_clk]
set core_inputs [get_ports {core_rst_n req*_valid req*_flit[*] rsp*_credit hbm*_credit meta_valid meta_flit[*] far_credit scan_in[*]}]
set core_outputs [get_ports {req*_credit rsp*_valid rsp*_flit[*] hbm*_valid hbm*_flit[*] meta_credit far_valid far_flit[*] scan_out[*]}]
set_input_delay {*}$core_outside -max 3000 $core_inputs
set_input_delay {*}$core_outside -min 0 $core_inputs
set_output_delay {*}$core_outside -max 3000 $core_outputs
set_output_delay {*}$core_outside -min 0 $core_outputs

# APB ports
set apb_outside [at_mean_arrival apb_clk]
set apb_inputs [get_ports {apb_rst_n apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}]
set apb_outputs [get_ports {apb_prdata[*] apb_pready apb_pslverr}]
set_input_delay {*}$apb_outside -max 3000 $apb_inputs
set_input_delay {*}$apb_outside -min 0 $apb_inputs
set_output_delay {*}$apb_outside -max 3000 $apb_outputs
set_output_delay {*}$apb_outside -min 0 $apb_outputs

# Crossings between core_clk and apb_clk
# The clocks stay asynchronous in shift. A chain that crosses does so through a lockup
# latch, and the handshake's held bits need only arrive within one shift period.
set_max_delay 10000 -ignore_clock_latency -from [get_clocks apb_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks apb_clk] -to [get_clocks core_clk]
set_max_delay 10000 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks apb_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks apb_clk]
