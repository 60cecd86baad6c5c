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

# Outputs that are constant by the interface. No register field reaches
# above bit 15, and bits 14 and 15 of CONFIG.WEIGHT_WORDS read 0 since it
# reads 63 (Abeam-DUE interface, Registers).
[[allow]]
what = "constant_output"
names = ["apb_prdata[14]", "apb_prdata[15]", "apb_prdata[16]", "apb_prdata[17]", "apb_prdata[18]", "apb_prdata[19]", "apb_prdata[20]", "apb_prdata[21]", "apb_prdata[22]", "apb_prdata[23]", "apb_prdata[24]", "apb_prdata[25]", "apb_prdata[26]", "apb_prdata[27]", "apb_prdata[28]", "apb_prdata[29]", "apb_prdata[30]", "apb_prdata[31]"]
reason = "read data above bit 13 is 0 in every register, by the interface"

# Inputs that the bridge does not need. apb_pprot is ignored (Abeam-DUE
# interface, APB accesses). The bridge takes an access in its setup phase,
# on apb_psel, and ends it with apb_pready; an APB4 requester raises
# apb_penable in the cycle after the setup phase and holds it until
# apb_pready, so it carries nothing that the bridge uses.
[[allow]]
what = "unread_input"
names = ["apb_penable", "apb_pprot"]
reason = "apb_pprot is ignored by the interface; the bridge starts an access on apb_psel and ends it with apb_pready"


# Goals of release 1.2, derived in the specification (Power). Power is the
# sustained workload's, and no throughput is traded for it.
[[goal]]
figure = "power_mw"
max = 84.0

[[goal]]
figure = "clock_power_mw"
max = 7.03

[[goal]]
figure = "bench_row_pair_cycles"
max = 243272

# Sign-off margins kept after power recovery
[[goal]]
figure = "setup_slack_ns"
min = 0.010

[[goal]]
figure = "hold_slack_ns"
min = 0.005
