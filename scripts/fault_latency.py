#!/usr/bin/env python3
import re
import sys

source, target = sys.argv[1], sys.argv[2]
with open(source) as handle:
    text = handle.read()

# EXTRA REGISTER
# Bit 0 of det_residual is taken one register later than the other bits, so the path has 5 stages
text, count = re.subn(r"\(\s*det_residual\[0\]\s*\)", "(late_residual)", text)
if count != 1:
    sys.exit(f"{source}: det_residual[0] has {count} connections, not one driver")
declarations = "  wire late_residual;\n  wire late_residual_inverted;\n"
cells = """  DFFHQNx1_ASAP7_75t_L late_register (
    .CLK(clk),
    .D(late_residual),
    .QN(late_residual_inverted)
  );
  INVx1_ASAP7_75t_L late_inverter (
    .A(late_residual_inverted),
    .Y(det_residual[0])
  );
"""
text, declared = re.subn(r"^(  wire \[31:0\] det_residual;\n)", r"\1" + declarations, text, count=1, flags=re.M)
text, placed = re.subn(r"^endmodule", cells + "endmodule", text, count=1, flags=re.M)
if not declared or not placed:
    sys.exit(f"{source}: no det_residual declaration or no endmodule")

with open(target, "w") as handle:
    handle.write(text)
