include = "signoff/dct_slice.limits.toml"
design = "designs/dct_slice.json"

[files]
synth = "build/dct_slice_be/results/asap7/dct_slice/base/1_2_yosys.v"
odb = "build/dct_slice_be/results/asap7/dct_slice/base/6_final.odb"
gds = "build/dct_slice_be/results/asap7/dct_slice/base/6_final.gds"

[[macro]]
name = "fakeram7_256x32"
model = ["rtl/macros/fakeram7_256x32.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["rtl/macros/fakeram_256x64.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/macros/fakeregfile_128x64.sv"]

[[mode]]
name = "func"
sdc = ["flow/dct_slice/dct_slice.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/dct_slice/dct_slice.sdc"]

# Slice port budgets (the design plan, section Slice port budgets): the top
# launches every input from a register and captures every output in one, so
# each side gets 750 ps of the period from the mean clock arrival.
[[timing.port]]
name = "*"
input_ns = [0.0, 0.75]
output_ns = [0.0, 0.75]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

# Scan is stitched by the flow after synthesis
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched at global placement"
