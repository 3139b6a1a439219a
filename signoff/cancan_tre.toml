include = "signoff/cancan_tre.limits.toml"
design = "design.json"

# axil_clk is clk divided by two outside the block, with rising edges together
related_clocks = [["clk", "axil_clk"]]

[files]
synth = "build/flow/synth/cancan_tre.v"
def = "build/flow/final/cancan_tre.def"
gds = "build/flow/final/cancan_tre.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeram7_256x32"

# scan is stitched by the layout flow; sign-off compares the functional mode
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after the first global placement, so the RTL ties the scan outputs low"

[[allow]]
what = "unread_input"
names = ["axil_wdata[28]", "axil_wdata[29]", "axil_wdata[30]", "axil_wdata[31]"]
reason = "no register of the map stores bits 31:28; the widest writable field, the limit class word, ends at bit 27"

[power]
workload = "test=workload,seed=1"
