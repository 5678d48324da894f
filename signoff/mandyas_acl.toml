include = "signoff/mandyas_acl.limits.toml"
design = "design.json"
related_clocks = [["clk", "axi_clk"]]

[files]
synth = "build/flow/results/asap7/mandyas_acl/base/1_synth.v"
odb = "build/flow/results/asap7/mandyas_acl/base/6_final.odb"
gds = "build/flow/results/asap7/mandyas_acl/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["flow/mandyas_acl_func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/mandyas_acl_shift.sdc"]

[[macro]]
name = "fakeram7_64x256"
model = ["tb/sram/fakeram7_64x256.v"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/sram/fakeram_256x64.v"]

[[macro]]
name = "fakeram7_256x32"
model = ["tb/sram/fakeram7_256x32.v"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and chains are stitched after global placement"

[[allow]]
what = "unread_input"
names = ["s_axi_araddr[0]", "s_axi_araddr[1]", "s_axi_awaddr[0]", "s_axi_awaddr[1]"]
reason = "the registers are 32-bit words, so the two low bits of each AXI4-Lite byte address are ignored"

[power]
workload = "+test=workload"
