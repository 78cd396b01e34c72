include = "signoff/dct_top.limits.toml"
design = "designs/dct_top.json"
patience = 4

[files]
synth = "build/dct_top/results/asap7/dct_top/base/1_2_yosys.v"
odb = "build/dct_top/results/asap7/dct_top/base/6_final.odb"
gds = "build/dct_top/results/asap7/dct_top/base/6_final.gds"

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
sdc = ["flow/dct_top/func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/dct_top/shift.sdc"]
