include = "signoff/dct_slice.limits.toml"
design = "designs/dct_slice.json"

[files]
synth = "build/dct_slice/results/asap7/dct_slice/base/1_2_yosys.v"
odb = "build/dct_slice/results/asap7/dct_slice/base/6_final.odb"
gds = "build/dct_slice/results/asap7/dct_slice/base/6_final.gds"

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
