import json
import os
import re
import subprocess

LIB_DIR = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "lib", "NLDM")
CLOCK_PINS = {"CLK", "clk"}


def liberty_files(text):
    files = []
    for tag in sorted(set(re.findall(r"_ASAP7_75t_(SL|L|R)\b", text))):
        for group, date in (("AO", 211120), ("INVBUF", 220122), ("OA", 211120), ("SIMPLE", 211120)):
            files.append(f"{LIB_DIR}/asap7sc7p5t_{group}_{tag}VT_SS_nldm_{date}.lib.gz")
        files.append(f"{LIB_DIR}/asap7sc7p5t_SEQ_{tag}VT_SS_nldm_220123.lib")
    files.append(f"{LIB_DIR}/fakeram_256x128.lib")
    return files


def kind(cell_type):
    if re.match(r"(DFF|SDF|DHL|DLL|ASYNC)|fakeram", cell_type):
        return "register"
    if cell_type.startswith("ICG"):
        return "clock_gate"
    if re.match(r"(BUF|HB|CKBUF)", cell_type):
        return "buffer"
    if re.match(r"(INV|CKINV)", cell_type):
        return "inverter"
    return "gate"


class Netlist:
    """A flat gate-level netlist, read by Yosys with pin directions from Liberty."""

    def __init__(self, path, work_dir, top="iti_canceller"):
        with open(path) as handle:
            text = handle.read()
        os.makedirs(work_dir, exist_ok=True)
        json_path = os.path.join(work_dir, os.path.basename(path) + ".json")
        script = [f"read_liberty -lib {lib}" for lib in liberty_files(text)]
        script += [f"read_verilog {path}", f"hierarchy -top {top}", f"write_json {json_path}"]
        subprocess.run(["yosys", "-q", "-p", "; ".join(script)], check=True, env=dict(os.environ, TMPDIR="/tmp"))
        with open(json_path) as handle:
            module = json.load(handle)["modules"][top]

        self.ports = {}
        self.port_of_bit = {}
        for name, port in module["ports"].items():
            self.ports[name] = port
            for index, bit in enumerate(port["bits"]):
                self.port_of_bit[bit] = (name, index)

        self.cells = {}
        self.loads = {}
        self.driver = {}
        for raw_name, cell in module["cells"].items():
            name = raw_name.lstrip("\\")
            if not cell["connections"]:
                continue
            if "port_directions" not in cell:
                raise ValueError(f"cell {name} of type {cell['type']} has no Liberty view")
            self.cells[name] = cell
            for pin, bits in cell["connections"].items():
                direction = cell["port_directions"][pin]
                for bit in bits:
                    if direction == "input":
                        self.loads.setdefault(bit, []).append((name, pin))
                    else:
                        self.driver[bit] = (name, pin)

    def type_of(self, name):
        return self.cells[name]["type"]

    def outputs(self, name):
        cell = self.cells[name]
        return [bit for pin, bits in cell["connections"].items()
                if cell["port_directions"][pin] == "output" for bit in bits if isinstance(bit, int)]

    def pin_bits(self, name, pin):
        return self.cells[name]["connections"][pin]
