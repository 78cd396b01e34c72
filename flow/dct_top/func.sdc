# dct_top functional mode, in ps and fF

source /opt/signoff/sdc.tcl

# Clocks
create_clock -name core_clk -period 1250 [get_ports core_clk]
create_clock -name apb_clk -period 10000 [get_ports apb_clk]
set_clock_uncertainty -setup 40 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -late 1.05 -net_delay

# Slice views at hold
# write_timing_model gives each output arc of the slice's views a single delay, that of
# the late analysis, so hold from a slice into the top reads early paths late. On tb08
# with be08 at FF the own flat timing read u_slice5/u_out/cmd_flit[83] into u_cmd_merge at
# 145.2 ps from the slice pin (hold -38.9 ps), where sign-off through the view read
# 163.2 ps (-7.1 ps), and u_slice4's scan_out[3] at 147.6 ps, where the view's arc is
# 180.3 ps at its least load (171.3 ps with the 5% derate above): 12 to 16% slower than
# flat. The slice's arcs therefore take an early derate of 0.82 of their own. It changes only the early paths through the slice's
# model: setup and its checks keep their values, and where the slice comes from its
# netlist (flat timing) the instance is hierarchical and the derate reaches none of its
# cells.
set slice_models [get_cells -quiet -filter "ref_name == dct_slice" *]
if {[llength $slice_models] > 0} {
  set_timing_derate -early 0.82 -cell_delay $slice_models
}

# Scan controls
# Sign-off holds them at their functional values. The flow leaves them free so that hold
# repair also sees the shift paths through the scan multiplexers, and times them over the
# eight core_clk cycles of one shift period, since they change only at the shift rate.
if {[info exists ::env(SIGNOFF_MODE)]} {
  set_case_analysis 0 [get_ports {scan_en test_mode}]
} else {
  set_multicycle_path 8 -setup -from [get_ports {scan_en test_mode}]
  set_multicycle_path 7 -hold -from [get_ports {scan_en test_mode}]
  # Into apb_clk the crossing bound below (set_max_delay 1250 from core_clk) takes precedence
  # over the multicycle, and the ports' input budget counts from core_clk's mean arrival
  # (about 570 ps), so the paths from test_mode into the APB registers read 45 to 75 ps short
  # after the tree (tb06) and took 44 of the repair's worst endpoints. No sign-off mode has
  # them (both ports are held there), so the flow leaves their setup out.
  set_false_path -setup -from [get_ports {scan_en test_mode}] -to [get_clocks apb_clk]
}

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# Fanout and slew limits, so that repair builds trees for the wide enables and resets.
# The slew limit is the kit's own, set here so that it also holds at the slices' pins,
# which have none in their timing model.
set_max_fanout 32 [current_design]
set_max_transition 320 [current_design]

# Mesh request and response links, south edge
set core_outside [at_mean_arrival core_clk]
set link_inputs [get_ports {req*_valid req*_flit[*] rsp*_credit}]
set link_outputs [get_ports {req*_credit rsp*_valid rsp*_flit[*]}]
set_input_delay {*}$core_outside -max 500 $link_inputs
set_input_delay {*}$core_outside -min 0 $link_inputs
set_output_delay {*}$core_outside -max 500 $link_outputs
set_output_delay {*}$core_outside -min 0 $link_outputs

# HBM command links, north edge
set_input_delay {*}$core_outside -max 625 [get_ports hbm*_credit]
set_input_delay {*}$core_outside -min 0 [get_ports hbm*_credit]
set_output_delay {*}$core_outside -max 625 [get_ports {hbm*_valid hbm*_flit[*]}]
set_output_delay {*}$core_outside -min 0 [get_ports {hbm*_valid hbm*_flit[*]}]

# Metadata return link, north centre
set_input_delay {*}$core_outside -max 560 [get_ports {meta_valid meta_flit[*]}]
set_input_delay {*}$core_outside -min 0 [get_ports {meta_valid meta_flit[*]}]
set_output_delay {*}$core_outside -max 560 [get_ports meta_credit]
set_output_delay {*}$core_outside -min 0 [get_ports meta_credit]

# Far-memory command link, east edge
set_input_delay {*}$core_outside -max 440 [get_ports far_credit]
set_input_delay {*}$core_outside -min 0 [get_ports far_credit]
set_output_delay {*}$core_outside -max 440 [get_ports {far_valid far_flit[*]}]
set_output_delay {*}$core_outside -min 0 [get_ports {far_valid far_flit[*]}]

# Scan ports, at 30% of the period
set_input_delay {*}$core_outside -max 375 [get_ports {scan_en test_mode scan_in[*]}]
set_input_delay {*}$core_outside -min 0 [get_ports {scan_en test_mode scan_in[*]}]
set_output_delay {*}$core_outside -max 375 [get_ports {scan_out[*]}]
set_output_delay {*}$core_outside -min 0 [get_ports {scan_out[*]}]
# The chain ends carry data only in shift, so in functional mode they are bounded by one
# shift period instead of a port budget.
set_max_delay 10000 -from [get_ports {scan_in[*]}]
set_max_delay 10000 -to [get_ports {scan_out[*]}]

# APB3, west edge
set apb_outside [at_mean_arrival apb_clk]
set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}]
set apb_outputs [get_ports {apb_prdata[*] apb_pready apb_pslverr}]
set_input_delay {*}$apb_outside -max 3500 $apb_inputs
set_input_delay {*}$apb_outside -min 0 $apb_inputs
set_output_delay {*}$apb_outside -max 3500 $apb_outputs
set_output_delay {*}$apb_outside -min 0 $apb_outputs

# Asynchronous resets
# Both resets assert asynchronously into their synchronizers. The delay only gives each port
# its clock, and a bound of one period of that clock replaces the check, with no hold.
set_input_delay -clock core_clk 0 [get_ports core_rst_n]
set_input_delay -clock apb_clk 0 [get_ports apb_rst_n]
set_max_delay 1250 -ignore_clock_latency -from [get_ports core_rst_n]
set_false_path -hold -from [get_ports core_rst_n]
set_max_delay 10000 -ignore_clock_latency -from [get_ports apb_rst_n]
set_false_path -hold -from [get_ports apb_rst_n]

# Crossings between core_clk and apb_clk
# The APB handshake holds its address and data stable while the request or acknowledge
# passes two synchronizer stages, so the held bits only need to arrive within one
# core_clk period. In functional mode the clocks have no phase relation, so hold between
# them has no meaning. Chain 0's scan steps between the clocks are timed in shift mode,
# where both clocks pulse together. Here the flow would time them at this mode's periods,
# where apb_clk's falling edge meets a core_clk edge, and hold repair would delay the step
# from the lockup latch by some 400 ps for nothing.
set_max_delay 1250 -ignore_clock_latency -from [get_clocks apb_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks apb_clk] -to [get_clocks core_clk]
set_max_delay 1250 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks apb_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks apb_clk]
