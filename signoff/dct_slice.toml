include = "signoff/dct_slice.limits.toml"
design = "designs/dct_slice.json"

[files]
synth = "build/dct_slice_be/results/asap7/dct_slice/base/1_2_yosys.v"
odb = "build/dct_slice_be/results/asap7/dct_slice/eco/6_final.odb"
gds = "build/dct_slice_be/results/asap7/dct_slice/eco/6_final.gds"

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

# Slice pins that no message uses (Top design, section on unused flit bits).
# The top does not store these bits either, so a register here would have no
# constrained path.
[[allow]]
what = "constant_output"
names = [
  "far_flit[32]", "far_flit[33]", "far_flit[34]", "far_flit[35]", "far_flit[36]", "far_flit[37]",
  "far_flit[38]", "far_flit[39]", "far_flit[40]", "far_flit[41]", "far_flit[42]", "far_flit[43]",
  "far_flit[44]", "far_flit[95]",
]
reason = "far-memory command bits that no command kind uses: [44:32] are free in demand, fill and write-back commands, and bit 95 is 0 in each of the three command codes"

[[allow]]
what = "constant_output"
names = [
  "rsp_flit[35]", "rsp_flit[36]", "rsp_flit[37]", "rsp_flit[38]", "rsp_flit[39]", "rsp_flit[40]",
  "rsp_flit[41]", "rsp_flit[42]", "rsp_flit[43]", "rsp_flit[44]", "rsp_flit[45]", "rsp_flit[46]",
  "rsp_flit[47]",
]
reason = "response bits above the slice number, which no response uses; the top adds its own fields at the egress"

[[allow]]
what = "unread_input"
names = [
  "lane0_flit[0]", "lane0_flit[1]", "lane0_flit[2]", "lane0_flit[3]", "lane0_flit[4]", "lane0_flit[5]",
  "lane1_flit[0]", "lane1_flit[1]", "lane1_flit[2]", "lane1_flit[3]", "lane1_flit[4]", "lane1_flit[5]",
]
reason = "address bits [5:0] of a request, the byte within a 64-byte line; the tag cache works on whole lines"

[[allow]]
what = "unread_input"
names = [
  "meta_flit[64]", "meta_flit[65]", "meta_flit[66]", "meta_flit[67]", "meta_flit[68]", "meta_flit[69]",
  "meta_flit[70]", "meta_flit[71]", "meta_flit[72]", "meta_flit[73]", "meta_flit[74]", "meta_flit[75]",
  "meta_flit[76]", "meta_flit[77]", "meta_flit[78]", "meta_flit[79]", "meta_flit[80]", "meta_flit[81]",
  "meta_flit[82]", "meta_flit[83]", "meta_flit[122]", "meta_flit[123]", "meta_flit[124]",
]
reason = "metadata bits [83:64], which no message uses, and the slice number [124:122], which the top's steering has already used to pick this slice"

# The slice's own bench, at its pins: the top bench cannot hold a slice's
# link queue full while its response credits stay out (mutant 27 of the
# slice's draw). It counts for coverage and mutants, not at a release.
[[extra_bench]]
top = "dct_slice_tb"
files = ["tb/dct_slice_tb.sv"]
plusargs = ["+test=full_link_queue"]
