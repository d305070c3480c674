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
