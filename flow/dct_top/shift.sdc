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
# Shift holds the test mode, which bypasses the reset synchronizers, and the scan enable.
set_case_analysis 1 [get_ports test_mode]

# Scan flip-flops and the slices' scan-enable pins
set scan_flop_enables [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ SDFH*"] -filter "lib_pin_name == SE"]
set slice_scan_enables {}
if {[llength [get_lib_cells -quiet */dct_slice]]} {
  set slice_scan_enables [get_pins -of_objects [get_cells -filter "ref_name == dct_slice" *] -filter "lib_pin_name == scan_en"]
}
# The scan enable is held at these pins rather than at its port, because OpenSTA drops a
# clock gate's CLK to GCLK arc when its test enable is a constant 1, and every register
# behind the gate would then launch and capture nothing. The gates' test enables see the
# port, which is timed as a core input below. A slice read from its netlist (flat timing)
# has its flip-flops in the first list, and a case on its hierarchical pin would reach its
# own clock gates.
set_case_analysis 1 [concat $scan_flop_enables $slice_scan_enables]

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# Fanout and slew limits, as in functional mode
set_max_fanout 32 [current_design]
set_max_transition 320 [current_design]

# Core ports, every one at 30% of the shift period
set core_outside [at_mean_arrival core_clk]
set core_inputs [get_ports {core_rst_n req*_valid req*_flit[*] rsp*_credit hbm*_credit meta_valid meta_flit[*] far_credit scan_in[*] scan_en}]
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

# Data and asynchronous pins of the registers of one clock, other than scan inputs
proc crossing_endpoints {clock} {
  set pins {}
  foreach pin [concat [all_registers -clock $clock -data_pins] [all_registers -clock $clock -async_pins]] {
    if {[get_property $pin lib_pin_name] ne "SI"} { lappend pins $pin }
  }
  return [lsort -unique $pins]
}

# Crossings between core_clk and apb_clk
# Both clocks pulse together in shift, from one tester edge. Chain 0 crosses twice: from
# slice 0's last scan flop (core_clk) into the first apb_clk flop, with no latch, and from
# the last apb_clk flop through a lockup latch into the spine (core_clk). Both steps end at
# scan inputs (SI) and keep their hold check, whose slack is the offset that the two clock
# pins may have. The functional crossing's held bits need only arrive within one shift
# period, and hold is left out only where it ends: at the data and asynchronous pins of each
# clock's registers, other than their scan inputs.
set_max_delay 10000 -ignore_clock_latency -from [get_clocks apb_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks apb_clk] -to [crossing_endpoints core_clk]
set_max_delay 10000 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks apb_clk]
set_false_path -hold -from [get_clocks core_clk] -to [crossing_endpoints apb_clk]
