#!/usr/bin/env python3
import os
import re
import shutil
import sys

target_dir, sources = sys.argv[1], sys.argv[2:]
os.makedirs(target_dir, exist_ok=True)
for path in sources:
    shutil.copy(path, target_dir)

# RESET REMOVED
# axil_bvalid keeps its reset branch but loses its value there, so it holds X through and after reset
path = os.path.join(target_dir, "iti_regfile.sv")
with open(path) as handle:
    text = handle.read()
text, count = re.subn(r"(if \(ctl_rst\) begin\n)\s*axil_bvalid <= 1'b0;\n", r"\1", text)
if count != 1:
    sys.exit(f"{path}: {count} resets of axil_bvalid, not one")
with open(path, "w") as handle:
    handle.write(text)
