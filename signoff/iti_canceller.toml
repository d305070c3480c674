include = "signoff/iti_canceller.limits.toml"
# ctl_clk is clk divided by two, with rising edges aligned, so every crossing is timed as a synchronous path
related_clocks = [["clk", "ctl_clk"]]
design = "design.json"
patience = 4

[files]
synth = "build/iti_canceller/synth.v"
odb = "build/iti_canceller/final.odb"
gds = "build/iti_canceller/final.gds"

[[macro]]
name = "fakeram_256x128"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[power]
workload = "test=workload"

# Scan is added by the flow after synthesis
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched by the flow after placement"

# Both resets are pins of the SoC's reset controller, asynchronous to either clock
[[crossing]]
scheme = "reset"
from = ["rst_n", "ctl_rst_n"]
modes = ["func"]
reason = "asynchronous reset pins, each into its own two-flop synchronizer"

[[crossing]]
scheme = "other"
from = ["rst_n", "ctl_rst_n"]
modes = ["shift"]
reason = "with test_mode high the synchronizers are bypassed and the tester drives the resets"

# Functional ports keep their functional budgets while the chains shift
[[timing.port]]
name = "smp_*"
modes = ["shift"]
input_ns = [0.0, 0.400]

[[timing.port]]
name = "det_*"
modes = ["shift"]
output_ns = [0.0, 0.400]

[[timing.port]]
name = "fill_*"
modes = ["shift"]
input_ns = [0.0, 0.550]
output_ns = [0.0, 0.550]

[[timing.port]]
name = "axil_*"
modes = ["shift"]
input_ns = [0.0, 0.900]
output_ns = [0.0, 0.900]

# The chains are idle in functional mode and keep the sample-side budget
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.400]

# The registers are 16 bits wide at most and word aligned. AXI4-Lite responses are OKAY or SLVERR.
[[allow]]
what = "constant_output"
names = [
  "axil_bresp[0]", "axil_rresp[0]", "axil_rdata[16]", "axil_rdata[17]", "axil_rdata[18]", "axil_rdata[19]",
  "axil_rdata[20]", "axil_rdata[21]", "axil_rdata[22]", "axil_rdata[23]", "axil_rdata[24]", "axil_rdata[25]",
  "axil_rdata[26]", "axil_rdata[27]", "axil_rdata[28]", "axil_rdata[29]", "axil_rdata[30]", "axil_rdata[31]",
]
reason = "read data bits 31:16 read as zero, and bit 0 of a response is 0 for both OKAY and SLVERR"

[[allow]]
what = "unread_input"
names = [
  "axil_awaddr[0]", "axil_awaddr[1]", "axil_araddr[0]", "axil_araddr[1]", "axil_wdata[16]", "axil_wdata[17]",
  "axil_wdata[18]", "axil_wdata[19]", "axil_wdata[20]", "axil_wdata[21]", "axil_wdata[22]", "axil_wdata[23]",
  "axil_wdata[24]", "axil_wdata[25]", "axil_wdata[26]", "axil_wdata[27]", "axil_wdata[28]", "axil_wdata[29]",
  "axil_wdata[30]", "axil_wdata[31]",
]
reason = "address bits 1:0 select a byte within a word register, and write data bits 31:16 have no register bits"

# Views that a top reads and the final netlist, written by make handoff and committed by make handoff-commit
[[rebuilt]]
committed = "handoff/iti_canceller.lef"
built = "build/iti_canceller/handoff/iti_canceller.lef"

[[rebuilt]]
committed = "handoff/iti_canceller_slow.lib"
built = "build/iti_canceller/handoff/iti_canceller_slow.lib"

[[rebuilt]]
committed = "handoff/iti_canceller_fast.lib"
built = "build/iti_canceller/handoff/iti_canceller_fast.lib"

[[rebuilt]]
committed = "handoff/iti_canceller_func.sdc"
built = "build/iti_canceller/handoff/iti_canceller_func.sdc"

[[rebuilt]]
committed = "handoff/iti_canceller_shift.sdc"
built = "build/iti_canceller/handoff/iti_canceller_shift.sdc"

[[rebuilt]]
committed = "handoff/iti_canceller.v"
built = "build/iti_canceller/handoff/iti_canceller.v"
