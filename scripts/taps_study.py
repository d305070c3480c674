#!/usr/bin/env python3
import glob
import os
import re
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
TAP_VALUES = (7, 9, 11)
ACCUMULATOR_BITS = 23
TIMEOUT_SECONDS = 3600


def synthesize(taps, work_dir):
    """Runs the flow's synthesis at one tap count and returns its cell count, area and tap accumulator flops."""
    design_dir = os.path.join(work_dir, f"taps_{taps}")
    os.makedirs(design_dir, exist_ok=True)
    files = os.environ.get("RTL_FILES") or " ".join(sorted(glob.glob("rtl/*.sv", root_dir=ROOT)))
    environment = dict(os.environ, DESIGN_DIR=design_dir, RTL_FILES=files, TAPS=str(taps), TMPDIR="/tmp")
    log_path = os.path.join(design_dir, "synth.log")
    with open(log_path, "w") as log:
        run = subprocess.run(["yosys", "-c", os.path.join(ROOT, "flow", "synth.tcl")], cwd=ROOT, env=environment,
                             stdout=log, stderr=subprocess.STDOUT, timeout=TIMEOUT_SECONDS)
    if run.returncode:
        raise RuntimeError(f"synthesis at TAPS = {taps} failed, see {log_path}")

    with open(os.path.join(design_dir, "reports", "synth_cells.txt")) as handle:
        report = handle.read()
    cells = re.findall(r"^\s*(\d+)\s+(?:\S+\s+)?cells\s*$", report, re.M)
    area = re.findall(r"Chip area for (?:top )?module '\\?iti_canceller': ([\d.]+)", report)
    with open(os.path.join(design_dir, "synth.v")) as handle:
        flops = len(re.findall(r"u_datapath\.u_taps\.u2_accumulator(?:\[\d+\])+\$_", handle.read()))
    if not cells or not area:
        raise ValueError(f"no cell count or area in {design_dir}/reports/synth_cells.txt")
    return int(cells[0]), float(area[0]), flops


def main():
    work_dir = os.path.abspath(sys.argv[1])
    with ThreadPoolExecutor(len(TAP_VALUES)) as pool:
        runs = {taps: pool.submit(synthesize, taps, work_dir) for taps in TAP_VALUES}
    results = {}
    failed = False
    for taps, run in runs.items():
        try:
            results[taps] = run.result()
        except (RuntimeError, ValueError, OSError, subprocess.TimeoutExpired) as error:
            print(error)
            failed = True
    if failed:
        print("FAIL")
        return 1

    print(f"{'TAPS':>5} {'cells':>8} {'area um2':>10} {'tap flops':>10}")
    for taps, (cells, area, flops) in results.items():
        print(f"{taps:>5} {cells:>8} {area:>10.1f} {flops:>10}")
        # The accumulator count shows that the tap count reached the elaborated design
        if flops != taps * ACCUMULATOR_BITS:
            print(f"TAPS = {taps} gave {flops} tap accumulator flops, not {taps * ACCUMULATOR_BITS}")
            failed = True
    counts = [results[taps][0] for taps in TAP_VALUES]
    if counts != sorted(set(counts)):
        print("cell count does not grow with the tap count")
        failed = True
    print("FAIL" if failed else "PASS")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
