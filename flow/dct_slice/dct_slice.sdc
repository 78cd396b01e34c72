# dct_slice constraints in ps and fF, for the modes func and shift
# The flow reads this file without SIGNOFF_MODE, as func with the test controls free.
set mode func
if {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
}

# core_clk
if {$mode eq "shift"} {
  set period 10000
} else {
  set period 1250
}
create_clock -name core_clk -period $period [get_ports core_clk]
set_clock_uncertainty -setup 40 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# Test controls
# Sign-off holds scan_en in each mode, so that it times capture and shift apart.
# The flow leaves it free, so that hold repair also sees the shift paths. Shift holds
# it at the scan flip-flops rather than at the port, because OpenSTA drops a clock
# gate's CLK to GCLK arc when its test enable is a constant 1, and every register
# behind the gate would then launch and capture nothing. The gates' test enables see
# the port, which has the inputs' budget.
if {[info exists ::env(SIGNOFF_MODE)]} {
  if {$mode eq "shift"} {
    set_case_analysis 1 [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ SDFH*"] -filter "lib_pin_name == SE"]
  } else {
    set_case_analysis 0 [get_ports scan_en]
  }
}

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# The SRAMs have only a typical view, so they get twice the cells' derate.
set sram_cells [get_lib_cells {*/fakeram7_256x32 */fakeram_256x64 */fakeregfile_128x64}]
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late 1.10 -cell_delay $sram_cells

# Port electrical
set inputs [all_inputs -no_clocks]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y $inputs
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [get_ports core_clk]
set_load 5 [all_outputs]

# Port budgets
# Both sides register at the pins, so every input arrives late and every
# output is needed early by the same share of the period.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]
set_input_delay {*}$outside -max 750 $inputs
set_input_delay {*}$outside -min 0 $inputs
set_output_delay {*}$outside -max 750 [all_outputs]
set_output_delay {*}$outside -min 0 [all_outputs]
