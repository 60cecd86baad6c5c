include = [
  "signoff/abeam_due.limits.toml",
  "signoff/coverage.toml",
  "signoff/power_sources.toml",
]
design = "design.json"

[files]
synth = "build/flow/synth/1_synth.v"
odb = "build/route/final.odb"
gds = "build/route/final.gds"

# Seven-metal technology, derived at build time from the kit's, and the cells
[platform]
lef = [
  "build/flow/platform/asap7/lef/asap7_tech_7m.lef",
  "build/flow/platform/asap7/lef/asap7sc7p5t_28_L_1x_220121a.lef",
  "build/flow/platform/asap7/lef/asap7sc7p5t_28_R_1x_220121a.lef",
  "build/flow/platform/asap7/lef/asap7sc7p5t_28_SL_1x_220121a.lef",
]

# Sustained workload for activity; feed points come from signoff/power_sources.toml
[power]
workload = "test=workload"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/sram/fakeram_256x64.v"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/sram/fakeram_256x128.v"]

[[macro]]
name = "fakeram7_256x32"
model = ["tb/sram/fakeram7_256x32.v"]

[[macro]]
name = "fakeram7_64x256"
model = ["tb/sram/fakeram7_64x256.v"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched after synthesis, so scan_in and scan_out are connected only in the layout"

# Scan ports in the functional mode, where scan_en holds the chains still:
# half the core period, as the flow's SDC gives them
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.47]
output_ns = [0.0, 0.47]

# Every port in scan shift, at 100 MHz: half the period outside the block
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

# Resets
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "apb_rst_n"]
modes = ["func"]
reason = "each reset is asserted asynchronously and released through its own domain's reset synchronizer"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "apb_rst_n"]
modes = ["shift"]
reason = "the reset synchronizers' first stages keep their asynchronous reset and stay out of the chains"

# APB bridge handshake
[[crossing]]
scheme = "synchroniser"
from = ["u_apb_bridge.request"]
reason = "four-phase request from the APB clock, sampled by two flops on the core clock"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb_bridge.acknowledge", "u_apb_bridge.core_up"]
reason = "acknowledge and core-out-of-reset levels, sampled by two flops on the APB clock"

# APB bridge held data
[[crossing]]
scheme = "qualified"
from = ["u_apb_bridge.req_write", "u_apb_bridge.req_addr", "u_apb_bridge.req_wdata", "u_apb_bridge.req_strb"]
reason = "captured before the request rises and held until the acknowledge returns; the core reads them only in the cycle that the synchronized request issues"

[[crossing]]
scheme = "qualified"
from = ["u_apb_bridge.response_error", "u_apb_bridge.response_data"]
reason = "written by the core before the acknowledge rises and held while it is high; the APB side reads them only after the synchronized acknowledge"
