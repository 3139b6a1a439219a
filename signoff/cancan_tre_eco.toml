include = "signoff/cancan_tre.limits.toml"
design = "design.json"

# axil_clk is clk divided by two outside the block, with rising edges together
related_clocks = [["clk", "axil_clk"]]

# The ECO keeps the frozen design's synthesized netlist, so equivalence is proved against the same netlist and RTL
[files]
synth = "build/flow/synth/cancan_tre.v"
def = "build/kit_eco/final/cancan_tre.def"
gds = "build/kit_eco/final/cancan_tre.gds"

# The ECO may resize, buffer and move cells, and must keep the block's boundary and logic
[frozen]
start = "build/kit_eco/frozen/11_eco.def"
keep = ["ports", "pins", "pin_order", "outline", "logic"]

# Every corner is timed on the updated Liberty views, in which the banned cells are marked dont_use, and
# extracted with the updated rules. The layer RC script serves only the router's estimates, so it has no entry.
[[corner]]
name = "SS"
role = "slow"
lib = "build/kit_eco/kit/lib/asap7sc7p5t_*_SS_nldm_*.lib*"
rcx = "build/kit_eco/kit/rcx_patterns.rules"

[[corner]]
name = "TT"
role = "typical"
lib = "build/kit_eco/kit/lib/asap7sc7p5t_*_TT_nldm_*.lib*"
rcx = "build/kit_eco/kit/rcx_patterns.rules"

[[corner]]
name = "FF"
role = "fast"
lib = "build/kit_eco/kit/lib/asap7sc7p5t_*_FF_nldm_*.lib*"
rcx = "build/kit_eco/kit/rcx_patterns.rules"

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
