include = ["signoff/kittiwake_trq.limits.toml", "signoff/power_sources.toml"]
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

[[allow]]
what = "unread_input"
names = ["req_data[84]", "req_data[85]", "req_data[86]", "req_data[87]", "req_data[88]", "req_data[89]", "req_data[90]", "req_data[91]", "req_data[92]", "req_data[93]", "req_data[94]", "req_data[95]", "req_data[96]", "req_data[97]", "req_data[98]", "req_data[99]", "req_data[100]", "req_data[101]", "req_data[102]", "req_data[103]", "req_data[104]", "req_data[105]", "req_data[106]", "req_data[107]", "req_data[108]", "req_data[109]", "req_data[110]", "req_data[111]"]
reason = "reserved bits of the request packet, ignored by the block"

[[allow]]
what = "constant_output"
names = ["rsp_data[70]", "rsp_data[71]"]
reason = "reserved bits of the response, driven low"

[[macro]]
name = "fakeram_256x128"
model = ["rtl/macros/fakeram_256x128.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/macros/fakeregfile_128x64.sv"]
