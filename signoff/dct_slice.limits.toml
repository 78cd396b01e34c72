# Tag slice: hardened partition, eight copies in dct_top
kind = "block"
kit = "asap7"
cells = 50000

[limits]
ir_drop_pct = 0.5

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power]
macro_mw.fakeram_256x64 = 2.0
macro_mw.fakeram7_256x32 = 1.2
macro_mw.fakeregfile_128x64 = 1.2

# core_clk at 800 MHz in functional mode
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 1.25
uncertainty_ns = [0.008, 0.040]

# scan shift at 100 MHz
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.040]

# Outline at RTL freeze: 159.25 x 131.49 um, the frozen slice at 54% starting utilization
[[goal]]
figure = "die_area_um2"
max = 20940
