include = ["signoff/kittiwake_trq.limits.toml"]
design = "design.json"

[files]
synth = "build/flow/results/asap7/kittiwake_trq/base/1_2_yosys.v"
odb = "build/flow/results/asap7/kittiwake_trq/base/6_final.odb"
gds = "build/flow/results/asap7/kittiwake_trq/base/6_final.gds"

# one sdc, the mode chosen by SDC_MODE
[[mode]]
name = "func"
sdc = ["constraints/kittiwake_trq.sdc"]
vars = { SDC_MODE = "func" }

[[mode]]
name = "shift"
sdc = ["constraints/kittiwake_trq.sdc"]
vars = { SDC_MODE = "shift" }

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "full scan is added in the layout flow: flops become SDFH after the floorplan and the eight chains are stitched after global placement"

[[macro]]
name = "fakeram_256x128"
model = ["rtl/macros/fakeram_256x128.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/macros/fakeregfile_128x64.sv"]
