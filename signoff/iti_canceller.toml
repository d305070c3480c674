include = "signoff/iti_canceller.limits.toml"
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
