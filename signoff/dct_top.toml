include = "signoff/dct_top.limits.toml"
design = "designs/dct_top.json"
patience = 4

[files]
synth = "build/dct_top_be/results/asap7/dct_top/base/1_2_yosys.v"
odb = "build/dct_top_be/results/asap7/dct_top/base/6_final.odb"
gds = "build/dct_top_be/results/asap7/dct_top/base/6_final.gds"

[[macro]]
name = "fakeram7_256x32"
model = ["rtl/macros/fakeram7_256x32.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["rtl/macros/fakeram_256x64.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/macros/fakeregfile_128x64.sv"]

# The slice, hardened once and placed eight times; its RTL stays in the top's design
[[macro]]
name = "dct_slice"
lef = "build/dct_slice_be/views/dct_slice.lef"
gds = "build/dct_slice_be/views/dct_slice.gds"
lib = { slow = "build/dct_slice_be/views/dct_slice_slow.lib", typical = "build/dct_slice_be/views/dct_slice_typical.lib", fast = "build/dct_slice_be/views/dct_slice_fast.lib" }

[[mode]]
name = "func"
sdc = ["flow/dct_top/func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/dct_top/shift.sdc"]

# Scan is stitched by the flow after synthesis, through the slices' own chains
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the chains stitched at global placement"

# Scan chain ends in functional mode: the flow's SDC times them at 30% of the period,
# as the shift mode does, since they carry data only while shifting
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.375]
output_ns = [0.0, 0.375]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5
