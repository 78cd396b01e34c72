# Block top: request and response crossbars, command merge, metadata steering, APB registers
kind = "block"
kit = "asap7"
cells = 30000

[limits]
ir_drop_pct = 1.5

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# Clocks in functional mode
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 1.25
uncertainty_ns = [0.008, 0.040]

[[timing.clock]]
name = "apb_clk"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.040]

# Scan shift, both clocks at 100 MHz
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.040]

# South edge: mesh request links and their credits
[[timing.port]]
name = "req*"
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

# South edge: response links and their credits
[[timing.port]]
name = "rsp*"
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

# North edge: HBM command links and their credits
[[timing.port]]
name = "hbm*"
modes = ["func"]
input_ns = [0.0, 0.625]
output_ns = [0.0, 0.625]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

# North edge: metadata return link and its credit
[[timing.port]]
name = "meta*"
modes = ["func"]
input_ns = [0.0, 0.56]
output_ns = [0.0, 0.56]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

# East edge: far-memory command link and its credit
[[timing.port]]
name = "far*"
modes = ["func"]
input_ns = [0.0, 0.44]
output_ns = [0.0, 0.44]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

# West edge: APB3 on apb_clk
[[timing.port]]
name = "apb_p*"
modes = ["func"]
input_ns = [0.0, 3.5]
output_ns = [0.0, 3.5]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

# Functional mode: clocks, resets and test controls
[[timing.port]]
name = "*"
modes = ["func"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

# Scan shift: every port at 30% of the shift period
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

# Sustained workload, hashed addresses
[[goal]]
figure = "bench_lookups_per_kcycle"
min = 3500

# Request link to response link on an uncontended tag-cache hit
[[goal]]
figure = "bench_hit_latency_cycles"
max = 10

# Outline at RTL freeze: 686.99 x 343.17 um, from the slice outline, 10 um channels and margins, and the 60 um spine
[[goal]]
figure = "die_area_um2"
max = 235760
