#!/usr/bin/env python3
import argparse
import copy
import random
import sys
from collections import deque
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
sys.path.insert(0, str(ROOT))

from model.iti_model import ItiModel  # noqa: E402

CASES = ROOT / "tests" / "cases"

TAPS = 9
CENTER = TAPS // 2
NWIN = (TAPS + 6) // 4
SECTOR_BEATS = 8192
SECTOR_SAMPLES = 4 * SECTOR_BEATS
SECTOR_WORDS = 2048
RESET_CYCLES = 10
FIRST_CHECKED = 8           # both domains have left their power-on state by this cycle
LOOP_BEATS = 48             # directed head of every sector of the loop run, as the testbench expects

# REGISTERS
TAP_COUNT = 0x00
COMMAND = 0x04
STATUS = 0x08
OFFSET = 0x0C
SCALE = 0x10
STEP = 0x14
INIT_TAP = 0x40
SNAP_TAP = 0x80
OKAY = 0
SLVERR = 2
COMMIT = 1
SNAPSHOT = 2
UNDERRUN = 1
FRAMING = 2

# READ CHANNEL MODEL
DATA_GAIN = 10                                            # equalized target 1 + 2D + D^2, in sample LSBs
CROSS_TRACK = (1.0, -2.0, 4.0, 12.0, 20.0, 9.0, -3.0, 1.5, 0.5)  # adjacent track response, sample LSBs
NOISE = 2.5


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def saturate8(value):
    return min(max(value, -128), 127)


def pack(values, width):
    word = 0
    for index, value in enumerate(values):
        word |= (value & ((1 << width) - 1)) << (width * index)
    return word


def initial_tap(tap_value):
    """INIT_TAP register value that gives tap value T at the start beat."""
    return (tap_value << 6) & 0xFFFF


# SECTOR DATA

class Sector:
    """LLRs of the adjacent track and the read samples of one sector."""

    def __init__(self, llrs, samples):
        self.llrs = llrs
        self.samples = samples

    def words(self, last_word=SECTOR_WORDS - 1):
        words = []
        for word in range(last_word + 1):
            data = pack(self.llrs[16 * word:16 * word + 16], 8)
            words.append((data, int(word == last_word)))
        return words

    def beats(self, count=SECTOR_BEATS, first=0):
        beats = []
        for beat in range(first, first + count):
            data = pack(self.samples[4 * beat:4 * beat + 4], 8)
            beats.append((data, int(beat == 0)))
        return beats


def realistic_sector(rng, offset, extra_beats=0):
    """Random data track, equalized, plus the adjacent track through the cross-track response, plus noise."""
    count = SECTOR_SAMPLES + 4 * extra_beats
    adjacent = [rng.choice((-1, 1)) for _ in range(SECTOR_SAMPLES)]
    outside = [rng.choice((-1, 1)) for _ in range(4096)]
    llrs = []
    for symbol in adjacent:
        confidence = rng.randint(10, 127)
        if rng.random() < 0.04:
            symbol = -symbol
            confidence = rng.randint(1, 30)
        llr = symbol * confidence
        if llr == -127 and rng.random() < 0.5:
            llr = -128
        llrs.append(llr)
    data = [rng.choice((-1, 1)) for _ in range(count + 2)]
    samples = []
    for n in range(count):
        level = DATA_GAIN * (data[n + 2] + 2 * data[n + 1] + data[n])
        for tap, weight in enumerate(CROSS_TRACK):
            position = n + offset - CENTER + tap
            if 0 <= position < SECTOR_SAMPLES:
                level += weight * adjacent[position]
            else:
                level += weight * outside[position % len(outside)]
        level += rng.gauss(0.0, NOISE)
        samples.append(saturate8(int(round(level))))
    return Sector(llrs, samples)


def constant_beats(value, count, start=True):
    data = pack([value] * 4, 8)
    return [(data, int(start and beat == 0)) for beat in range(count)]


# STIMULUS MASTERS

class Access:
    def __init__(self, kind, address, data=0, overlap=False, hold=0):
        self.kind = kind
        self.address = address
        self.data = data
        self.overlap = overlap      # may issue while the other channel is busy
        self.hold = hold            # ctl_clk cycles that bready or rready stay low against a valid response
        self.issued = None
        self.accepted = None
        self.address_done = False
        self.data_done = False
        self.done = False
        self.dropped = False
        self.response = None
        self.value = None


class LiteMaster:
    """AXI4-Lite master in the ctl_clk domain. Accesses complete in order unless marked overlap."""

    def __init__(self):
        self.queue = deque()
        self.write = None
        self.write_response = None
        self.read = None
        self.read_response = None
        self.signals = self._signals()

    def idle(self):
        return not (self.queue or self.write or self.write_response or self.read or self.read_response)

    def _signals(self):
        write = self.write
        read = self.read
        bready = not (self.write_response and self.write_response.hold > 0)
        rready = not (self.read_response and self.read_response.hold > 0)
        return {
            "axil_awvalid": int(write is not None and not write.address_done),
            "axil_awaddr": write.address if write else 0,
            "axil_wvalid": int(write is not None and not write.data_done),
            "axil_wdata": write.data if write else 0,
            "axil_bready": int(bready),
            "axil_arvalid": int(read is not None),
            "axil_araddr": read.address if read else 0,
            "axil_rready": int(rready),
        }

    def drive(self, cycle):
        if cycle % 2 == 0:
            while self.queue:
                access = self.queue[0]
                write_busy = self.write or self.write_response
                read_busy = self.read or self.read_response
                if access.kind == "write":
                    if write_busy or (read_busy and not access.overlap):
                        break
                    self.write = access
                else:
                    if read_busy or (write_busy and not access.overlap):
                        break
                    self.read = access
                access.issued = cycle
                self.queue.popleft()
            self.signals = self._signals()
        return self.signals

    def edge(self, cycle, out):
        if cycle % 2 == 0:
            return
        signals = self.signals

        # Responses
        if self.write_response and out["axil_bvalid"]:
            if signals["axil_bready"]:
                self.write_response.response = out["axil_bresp"]
                self.write_response.done = True
                self.write_response = None
            else:
                self.write_response.hold -= 1
        if self.read_response and out["axil_rvalid"]:
            if signals["axil_rready"]:
                self.read_response.value = out["axil_rdata"]
                self.read_response.response = out["axil_rresp"]
                self.read_response.done = True
                self.read_response = None
            else:
                self.read_response.hold -= 1

        # Requests
        write = self.write
        if write:
            if signals["axil_awvalid"] and out["axil_awready"]:
                write.address_done = True
            if signals["axil_wvalid"] and out["axil_wready"]:
                write.data_done = True
            if write.address_done and write.data_done:
                write.accepted = cycle + 1
                self.write_response = write
                self.write = None
        if self.read and out["axil_arready"]:
            self.read.accepted = cycle + 1
            self.read_response = self.read
            self.read = None

    def control_reset(self):
        # A control reset drops the responses still owed
        for access in (self.write_response, self.read_response):
            if access:
                access.dropped = True
                access.done = True
        self.write_response = None
        self.read_response = None


class FillMaster:
    """AXI4-Stream source of LLR words, holding each word until fill_tready."""

    def __init__(self):
        self.words = deque()
        self.current = None
        self.offer = None           # bytearray by cycle, where 0 holds back a new word (None offers always)
        self.paused = False
        self.accepted = 0

    def drive(self, cycle):
        if self.current is None and self.words and not self.paused:
            if self.offer is None or cycle >= len(self.offer) or self.offer[cycle]:
                self.current = self.words.popleft()
        if self.current is None:
            return {"fill_tvalid": 0, "fill_tlast": 0, "fill_tdata": 0}
        data, last = self.current
        return {"fill_tvalid": 1, "fill_tlast": last, "fill_tdata": data}

    def edge(self, out):
        if self.current is not None and out["fill_tready"]:
            self.current = None
            self.accepted += 1

    def reset(self):
        # The sender shares the core reset and forgets its sector
        self.current = None
        self.words.clear()


class SampleSource:
    """Equalizer side: one beat of four samples per cycle where the valid pattern allows, never stalled."""

    def __init__(self):
        self.items = deque()        # (data, start) or None for an idle cycle
        self.pattern = None         # bytearray by cycle, where 0 leaves a gap (None sends every cycle)
        self.filler = None          # data and stray start driven in gaps, by cycle
        self.beats = 0

    def idle(self):
        return not self.items

    def drive(self, cycle):
        gap = {"smp_valid": 0, "smp_start": 0, "smp_data": 0}
        if self.filler is not None:
            data, start = self.filler[cycle % len(self.filler)]
            gap = {"smp_valid": 0, "smp_start": start, "smp_data": data}
        if not self.items:
            return gap
        if self.items[0] is None:
            self.items.popleft()
            return gap
        if self.pattern is not None and cycle < len(self.pattern) and not self.pattern[cycle]:
            return gap
        data, start = self.items.popleft()
        self.beats += 1
        return {"smp_valid": 1, "smp_start": start, "smp_data": data}


def random_pattern(rng, length, on_probability, burst_low=1, burst_high=1):
    """Bursty on and off pattern: bursts of burst_low to burst_high cycles."""
    pattern = bytearray()
    while len(pattern) < length:
        value = int(rng.random() < on_probability)
        pattern.extend([value] * rng.randint(burst_low, burst_high))
    return pattern[:length]


# SCENARIO

class Scenario:
    def __init__(self, name, seed):
        self.name = name
        self.random = random.Random(seed)
        self.model = ItiModel(taps=TAPS)
        self.samples = SampleSource()
        self.fill = FillMaster()
        self.lite = LiteMaster()
        self.rst_n = 0
        self.ctl_rst_n = 0
        self.test_mode = 0
        self.recording = True
        self.stimulus_lines = []
        self.expected_lines = []
        self.detected = []          # (cycle, start, residual word) of every output beat
        self.checks = []            # (access, expected value, mask, expected response, note)
        self.problems = []

    @property
    def cycle(self):
        return self.model.cycle

    # Cycle

    def step(self):
        cycle = self.model.cycle
        out = self.model.outputs()
        inputs = {"rst_n": self.rst_n, "ctl_rst_n": self.ctl_rst_n, "test_mode": self.test_mode}
        inputs.update(self.samples.drive(cycle))
        inputs.update(self.fill.drive(cycle))
        inputs.update(self.lite.drive(cycle))
        if self.recording:
            self.record(cycle, inputs, out)
        self.model.step(inputs)
        self.fill.edge(out)
        self.lite.edge(cycle, out)

    def record(self, cycle, inputs, out):
        fields = (
            (1, inputs["test_mode"]), (1, inputs["rst_n"]), (1, inputs["ctl_rst_n"]),
            (1, inputs["smp_valid"]), (1, inputs["smp_start"]), (32, inputs["smp_data"]),
            (1, inputs["fill_tvalid"]), (1, inputs["fill_tlast"]), (128, inputs["fill_tdata"]),
            (1, inputs["axil_awvalid"]), (8, inputs["axil_awaddr"]),
            (1, inputs["axil_wvalid"]), (32, inputs["axil_wdata"]), (1, inputs["axil_bready"]),
            (1, inputs["axil_arvalid"]), (8, inputs["axil_araddr"]), (1, inputs["axil_rready"]),
        )
        line = 0
        for width, value in fields:
            line = (line << width) | (value & ((1 << width) - 1))
        self.stimulus_lines.append(f"{line:055x}")

        fields = (
            (3, 0), (1, int(cycle >= FIRST_CHECKED)),
            (1, out["det_valid"]), (1, out["det_start"]), (32, out["det_residual"]), (24, out["det_variance"]),
            (1, out["fill_tready"]), (1, out["axil_awready"]), (1, out["axil_wready"]),
            (1, out["axil_bvalid"]), (2, out["axil_bresp"]), (1, out["axil_arready"]),
            (1, out["axil_rvalid"]), (32, out["axil_rdata"]), (2, out["axil_rresp"]),
        )
        line = 0
        for width, value in fields:
            line = (line << width) | (value & ((1 << width) - 1))
        self.expected_lines.append(f"{line:026x}")
        if out["det_valid"]:
            self.detected.append((cycle, out["det_start"], out["det_residual"]))

    def run(self, cycles):
        for _ in range(cycles):
            self.step()

    def run_until(self, condition, limit=200000):
        for _ in range(limit):
            if condition():
                return
            self.step()
        raise RuntimeError(f"{self.name}: condition not reached by cycle {self.cycle}")

    def run_to(self, cycle):
        while self.cycle < cycle:
            self.step()

    def run_to_even(self):
        if self.cycle % 2:
            self.step()

    def clone(self):
        saved = (self.stimulus_lines, self.expected_lines, self.detected)
        self.stimulus_lines, self.expected_lines, self.detected = [], [], []
        probe = copy.deepcopy(self)
        self.stimulus_lines, self.expected_lines, self.detected = saved
        probe.recording = False
        return probe

    def probe_cycle(self, condition, limit=20000):
        """Cycle in which condition(model) first becomes true after a step, looking ahead on a copy."""
        probe = self.clone()
        for _ in range(limit):
            cycle = probe.cycle
            probe.step()
            if condition(probe.model):
                return cycle
        raise RuntimeError(f"{self.name}: probe found nothing by cycle {probe.cycle}")

    # Resets

    def power_on(self):
        self.rst_n = 0
        self.ctl_rst_n = 0
        self.run(RESET_CYCLES)
        self.rst_n = 1
        self.ctl_rst_n = 1

    def core_reset(self, cycles=10, sender_shares=True):
        self.rst_n = 0
        if sender_shares:
            self.fill.reset()
        self.run(cycles)
        self.rst_n = 1

    def control_reset(self, cycles=12):
        self.ctl_rst_n = 0
        self.run(cycles)
        self.ctl_rst_n = 1
        self.lite.control_reset()

    # Register accesses

    def write(self, address, data, **options):
        access = Access("write", address, data, **options)
        self.lite.queue.append(access)
        return access

    def read(self, address, **options):
        access = Access("read", address, **options)
        self.lite.queue.append(access)
        return access

    def expect(self, access, value=None, mask=0xFFFFFFFF, response=OKAY, note=""):
        self.checks.append((access, value, mask, response, note))
        return access

    def wait(self, *accesses):
        self.run_until(lambda: all(access.done for access in accesses))

    def wait_idle(self):
        self.run_until(self.lite.idle)

    def configure(self, offset, scale, step, taps, commit=True):
        self.write(OFFSET, offset & 0xFFF)
        self.write(SCALE, scale)
        self.write(STEP, step)
        for tap, value in enumerate(taps):
            self.write(INIT_TAP + 4 * tap, value & 0xFFFF)
        if commit:
            return self.write(COMMAND, COMMIT)
        return None

    def read_all(self, note):
        addresses = [TAP_COUNT, COMMAND, STATUS, OFFSET, SCALE, STEP]
        addresses += [INIT_TAP + 4 * tap for tap in range(TAPS)]
        addresses += [SNAP_TAP + 4 * tap for tap in range(TAPS)]
        return {address: self.expect(self.read(address), note=note) for address in addresses}

    def command_latency(self):
        """Cycles from presenting a commit write to the core cycle that acts on it, measured on a copy."""
        probe = self.clone()
        probe.run_until(probe.lite.idle)
        probe.run_to_even()
        issued = probe.cycle
        probe.write(COMMAND, COMMIT)
        before = probe.model.seen_commit
        for _ in range(100):
            cycle = probe.cycle
            probe.step()
            if probe.model.seen_commit != before:
                return cycle - issued
        raise RuntimeError(f"{self.name}: commit never seen")

    # Sample side and fill

    def wait_fill(self, sector):
        """Run until the fill has moved on to the given sector."""
        self.run_until(lambda: self.model.sector_state()["fill_sector"] == sector % 16)

    def send_fill(self, words):
        self.fill.words.extend(words)

    def send_beats(self, beats):
        self.samples.items.extend(beats)

    def send_idle(self, cycles):
        self.samples.items.extend([None] * cycles)

    def wait_samples(self):
        self.run_until(self.samples.idle)

    def residual_power(self, first, count):
        """Mean square residual over count beats of the output beat list, from index first."""
        total = 0
        samples = 0
        for _, _, word in self.detected[first:first + count]:
            for lane in range(4):
                value = signed(word >> (8 * lane), 8)
                total += value * value
                samples += 1
        return total / max(samples, 1)

    # Results

    def finish(self, tail=16):
        self.run_until(self.lite.idle)
        self.run(tail)
        for access, value, mask, response, note in self.checks:
            if not access.done:
                self.problems.append(f"{note}: access to {access.address:#04x} never completed")
            elif access.dropped:
                continue
            elif access.response != response:
                self.problems.append(f"{note}: {access.kind} of {access.address:#04x} answered {access.response}")
            elif value is not None and access.kind == "read" and (access.value & mask) != (value & mask):
                self.problems.append(f"{note}: read of {access.address:#04x} gave {access.value:#x}, wanted {value:#x}")

    def write_files(self):
        CASES.mkdir(parents=True, exist_ok=True)
        header = [f"// Generated by tests/gen_cases.py, run {self.name}"]
        (CASES / f"{self.name}.in.hex").write_text("\n".join(header + self.stimulus_lines) + "\n")
        (CASES / f"{self.name}.out.hex").write_text("\n".join(header + self.expected_lines + ["F" * 26]) + "\n")


# RUNS

def firmware_snapshot(scenario, note):
    """Snapshot the live taps, wait for the busy bit to clear, and return the snapshot reads."""
    scenario.write(COMMAND, SNAPSHOT)
    while True:
        poll = scenario.read(COMMAND)
        scenario.wait(poll)
        if not poll.value & SNAPSHOT:
            break
    reads = [scenario.expect(scenario.read(SNAP_TAP + 4 * tap), note=note) for tap in range(TAPS)]
    scenario.wait(*reads)
    return [read.value for read in reads]


def begin_cycle(scenario, sector):
    """Core cycle in which the reader begins the given sector, looking ahead."""
    return scenario.probe_cycle(lambda model: model.sector_state()["reader_sector"] == sector % 16)


def commit_seen_at(scenario, target, latency):
    """Present a commit so that the core sees it in cycle target, or return None when the parity does not allow it."""
    issue = target - latency
    if issue % 2 or issue < scenario.cycle:
        return None
    scenario.run_until(lambda: scenario.lite.idle() and scenario.cycle >= issue - 1)
    scenario.run_to(issue)
    return scenario.write(COMMAND, COMMIT)


def workload(scenario):
    rng = scenario.random
    offset = 37
    count = 5
    sectors = [realistic_sector(rng, offset) for _ in range(count)]
    scenario.power_on()
    commit = scenario.configure(offset, 1, 4, [0] * TAPS)
    for sector in sectors:
        scenario.send_fill(sector.words())
    scenario.wait(commit)
    scenario.run(40)
    latency = scenario.command_latency()

    # A begin lands at a fixed distance from each start beat, so one idle cycle sets its parity for an aligned
    # commit
    probe = scenario.clone()
    for sector in sectors[:2]:
        probe.send_beats(sector.beats())
    begin = begin_cycle(probe, 1)
    if (begin - latency) % 2:
        scenario.send_idle(1)
    for sector in sectors:
        scenario.send_beats(sector.beats())

    # Firmware carries the learned taps into the next sector
    for index in range(count - 1):
        scenario.run_until(lambda: scenario.samples.beats >= index * SECTOR_BEATS + 5000)
        taps = firmware_snapshot(scenario, f"snapshot in sector {index}")
        for tap, value in enumerate(taps):
            scenario.write(INIT_TAP + 4 * tap, value)
        scenario.wait_idle()
        if index == 1:
            access = commit_seen_at(scenario, begin_cycle(scenario, index + 1), latency)
            if access is None:
                scenario.problems.append("commit could not be aligned with the begin of sector 2")
                scenario.write(COMMAND, COMMIT)
        else:
            scenario.write(COMMAND, COMMIT)
        scenario.run_until(lambda: scenario.model.sector_state()["reader_sector"] == index + 1)
        scenario.expect(scenario.read(COMMAND), 0, note=f"commit taken at the begin of sector {index + 1}")

    scenario.wait_samples()
    scenario.run(8)
    scenario.expect(scenario.read(STATUS), 0, note="no underrun nor framing error over the workload")
    scenario.finish()

    first = next(index for index, entry in enumerate(scenario.detected) if entry[1])
    last = first + count * SECTOR_BEATS
    start_power = scenario.residual_power(first, 1024)
    end_power = scenario.residual_power(last - 1024, 1024)
    print(f"  residual power {start_power:.0f} at the start, {end_power:.0f} at the end of the workload")
    if end_power >= 0.8 * start_power:
        scenario.problems.append("the residual power did not fall")


def loop(scenario):
    rng = scenario.random
    scenario.power_on()
    commit = scenario.configure(CENTER, 0, 0, [0] * TAPS)

    # Each sector opens with constant samples against LLRs of +127, so every symbol of the head is +63
    first = realistic_sector(rng, CENTER)
    second = realistic_sector(rng, CENTER)
    for sector, level in ((first, 40), (second, 30)):
        for position in range(4 * LOOP_BEATS + 64):
            sector.llrs[position] = 127
        for sample in range(4 * LOOP_BEATS):
            sector.samples[sample] = level
    scenario.send_fill(first.words())
    scenario.send_fill(second.words())
    scenario.wait(commit)
    scenario.run(40)

    # A sector a few beats short, then the next back to back, its head with valid gaps
    first_start = scenario.cycle
    first_beats = SECTOR_BEATS - 3
    scenario.send_beats(first.beats(first_beats))
    scenario.send_beats(second.beats(300))
    second_start = first_start + first_beats
    pattern = bytearray([1]) * (second_start + 1)
    pattern += random_pattern(rng, 2 * LOOP_BEATS, 0.6, 1, 3)
    scenario.samples.pattern = pattern

    # The second set loads tap value 100 everywhere and is held until the reader begins the second sector
    scenario.run_until(lambda: scenario.samples.beats >= 2000)
    scenario.configure(CENTER, 0, 0, [initial_tap(100)] * TAPS)
    scenario.expect(scenario.read(COMMAND), COMMIT, note="commit held inside the first sector")
    scenario.wait_samples()
    scenario.run(8)
    scenario.expect(scenario.read(STATUS), 0, note="the second sector's first entries survived")
    scenario.finish()


def learned_taps():
    return [initial_tap(round(16 * weight)) for weight in CROSS_TRACK]


def sectors(scenario):
    rng = scenario.random
    taps = learned_taps()
    scenario.power_on()
    commit = scenario.configure(-3, 2, 3, taps)
    long_sector = realistic_sector(rng, -3, extra_beats=40)
    short_sectors = [realistic_sector(rng, 45) for _ in range(4)]
    scenario.send_fill(long_sector.words())
    for sector in short_sectors:
        scenario.send_fill(sector.words())
    scenario.wait(commit)
    scenario.run(40)

    # Beats after beat 8191, then a commit between sectors restarts the reader with a new offset
    scenario.send_beats(long_sector.beats(SECTOR_BEATS + 40))
    scenario.send_idle(30)
    scenario.wait_samples()
    commit = scenario.configure(45, 2, 3, taps)
    scenario.wait(commit)
    scenario.expect(scenario.read(COMMAND), 0, note="restart takes the set at once")
    scenario.run(30)

    # The shortest sector whose successor still finds its first window prepared, then 300 beats, then a
    # single beat. The idle time is meant to let the fill catch up.
    second, third, fourth, fifth = short_sectors
    start = scenario.cycle
    scenario.send_beats(second.beats(SECTOR_BEATS - 7))
    scenario.send_beats(third.beats(300))
    scenario.send_beats(fourth.beats(1))
    scenario.send_idle(2100)
    scenario.send_beats(fifth.beats(600))
    third_start = start + SECTOR_BEATS - 7
    fourth_start = third_start + 300
    fifth_start = fourth_start + 2101

    scenario.run_to(third_start + 100)
    scenario.expect(scenario.read(STATUS), 0, note="prepared entries survive a start beat a few beats early")
    scenario.run_to(fourth_start + 200)
    scenario.expect(scenario.read(STATUS), UNDERRUN, note="first beats after a short sector underrun")
    scenario.write(STATUS, UNDERRUN)
    scenario.expect(scenario.read(STATUS), 0, note="underrun cleared while idle")
    scenario.run_to(fifth_start + 300)
    scenario.expect(scenario.read(STATUS), UNDERRUN, note="first beats after a single-beat sector underrun")
    scenario.write(STATUS, UNDERRUN)
    scenario.wait_samples()
    scenario.run(8)
    scenario.expect(scenario.read(STATUS), 0, note="only the first beats underrun")
    scenario.finish()


def commit(scenario):
    rng = scenario.random
    taps = learned_taps()
    scenario.power_on()

    # A commit in the middle of a tap write sequence takes the taps written so far
    scenario.write(OFFSET, 20)
    scenario.write(SCALE, 0)
    scenario.write(STEP, 4)
    for tap in range(5):
        scenario.write(INIT_TAP + 4 * tap, taps[tap])
    scenario.write(COMMAND, COMMIT)
    for tap in range(5, TAPS):
        scenario.write(INIT_TAP + 4 * tap, taps[tap])
    scenario.write(STEP, 3)
    scenario.wait_idle()
    latency = scenario.command_latency()

    first = realistic_sector(rng, 20)
    second = realistic_sector(rng, 25)
    third = realistic_sector(rng, 25)
    for sector in (first, second, third):
        scenario.send_fill(sector.words())
    scenario.run(40)

    # A commit seen in the cycle of the first start beat is held like one inside a sector
    scenario.run_to_even()
    issue = scenario.cycle + 20
    launch = issue + latency - 1
    scenario.send_idle(launch - scenario.cycle)
    scenario.send_beats(first.beats())
    scenario.send_beats(second.beats())
    scenario.send_beats(third.beats(500))
    access = commit_seen_at(scenario, launch + 1, latency)
    if access is None:
        scenario.problems.append("commit could not be aligned with the first start beat")
    scenario.run(100)
    scenario.expect(scenario.read(COMMAND), COMMIT, note="commit at the start beat is held")

    # A commit just before the reader begins the second sector is taken there
    scenario.run_until(lambda: scenario.samples.beats >= 6000)
    scenario.write(OFFSET, 25)
    scenario.write(SCALE, 2)
    scenario.write(STEP, 5)
    scenario.wait_idle()
    begin = begin_cycle(scenario, 1)
    access = commit_seen_at(scenario, begin - 2, latency) or commit_seen_at(scenario, begin - 1, latency)
    if access is None:
        scenario.problems.append("commit could not be placed just before the begin of the second sector")
    scenario.run_to(begin + 40)
    scenario.expect(scenario.read(COMMAND), 0, note="commit just before a begin is taken")

    # A commit just after the reader begins the third sector is held, and the third sector keeps the old set
    scenario.run_until(lambda: scenario.samples.beats >= SECTOR_BEATS + 6000)
    scenario.write(OFFSET, 30)
    scenario.write(SCALE, 3)
    scenario.write(STEP, 2)
    for tap in range(TAPS):
        scenario.write(INIT_TAP + 4 * tap, initial_tap(20 * (tap - CENTER)))
    scenario.wait_idle()
    begin = begin_cycle(scenario, 2)
    access = commit_seen_at(scenario, begin + 1, latency) or commit_seen_at(scenario, begin + 2, latency)
    if access is None:
        scenario.problems.append("commit could not be placed just after the begin of the third sector")
    scenario.run_until(lambda: scenario.samples.beats >= 2 * SECTOR_BEATS + 200)
    scenario.expect(scenario.read(COMMAND), COMMIT, note="commit just after a begin is held")
    scenario.wait_samples()
    scenario.run(8)
    scenario.expect(scenario.read(STATUS), 0, note="no prepared entry was dropped")
    scenario.finish()


def random_llr_sector(rng, offset):
    """Sector whose LLR bytes cover the whole range, -128 included, with samples that follow their signs."""
    sector = realistic_sector(rng, offset)
    for position in range(SECTOR_SAMPLES):
        magnitude = rng.randint(0, 128)
        sign = 1 if sector.llrs[position] >= 0 else -1
        sector.llrs[position] = max(sign * magnitude, -128) if magnitude < 128 else -128
    return sector


def extremes(scenario):
    rng = scenario.random
    scenario.power_on()

    # Offsets at both ends and zero, every scale code, steps 0 and 7, initial taps at both ends
    settings = (
        (-2048, 0, 0, 640, [initial_tap(value) for value in (511, -512, 0, 100, 300, 50, -512, 511, 7)]),
        (2047, 1, 7, 300, [0x7FFF, 0x8000, 0x7FFF, 0x8000, 0x7FFF, 0x8000, 0x7FFF, 0x8000, 0x7FFF]),
        (0, 2, 3, 300, learned_taps()),
    )
    for index, (offset, scale, step, beats, taps) in enumerate(settings):
        if index:
            scenario.core_reset()
        sector = random_llr_sector(rng, offset)
        commit = scenario.configure(offset, scale, step, taps)
        scenario.send_fill(sector.words())
        scenario.wait(commit)
        scenario.run(40 if offset <= 0 else 200)
        scenario.send_beats(sector.beats(beats))
        scenario.wait_samples()
        scenario.run(8)
        scenario.expect(scenario.read(STATUS), 0, note=f"offset {offset} prepared in time")

    # Every word alignment of the window at a sector start, so the first entries fetch two words
    for alignment in range(16):
        scenario.core_reset()
        offset = 16 * rng.randint(0, 8) + alignment + CENTER
        sector = random_llr_sector(rng, offset)
        scenario.write(OFFSET, offset & 0xFFF)
        scenario.write(SCALE, alignment % 4)
        commit = scenario.write(COMMAND, COMMIT)
        scenario.send_fill(sector.words()[:160])
        scenario.wait(commit)
        scenario.run(40)
        scenario.send_beats(sector.beats(24))
        scenario.wait_samples()
        scenario.expect(scenario.read(STATUS), 0, note=f"alignment {alignment} prepared in time")

    large_taps(scenario, 200, 400)

    # Taps driven into both rails: small symbols against full-scale samples at step 0
    scenario.core_reset()
    taps = [0x7F00] * 5 + [0x8100] * 4
    commit = scenario.configure(0, 3, 0, taps)
    sector = realistic_sector(rng, 0)
    sector.llrs = [4] * SECTOR_SAMPLES
    scenario.send_fill(sector.words())
    scenario.wait(commit)
    scenario.run(40)
    sent = scenario.samples.beats
    scenario.send_beats(constant_beats(127, 64) + constant_beats(-128, 200, start=False))
    scenario.run_until(lambda: scenario.samples.beats >= sent + 40)
    rails = firmware_snapshot(scenario, "taps at the upper rail")
    if rails[:5] != [0x7FFF] * 5:
        scenario.problems.append(f"taps 0 to 4 did not reach the upper rail: {rails}")
    scenario.wait_samples()
    scenario.run(8)
    rails = firmware_snapshot(scenario, "taps at the lower rail")
    if rails[5:] != [0x8000] * 4:
        scenario.problems.append(f"taps 5 to 8 did not reach the lower rail: {rails}")

    # Large taps of 182 to 255, whose squares lie between 2^15 and 2^16
    large_taps(scenario, 182, 255)
    scenario.finish()


def large_taps(scenario, low, high):
    """One large tap at a time against confident LLRs, so the detector variance stays below its ceiling."""
    rng = scenario.random
    for large in range(TAPS):
        scenario.core_reset()
        taps = [0] * TAPS
        taps[large] = initial_tap(rng.choice((-1, 1)) * rng.randint(low, high))
        taps[(large + 4) % TAPS] = initial_tap(rng.randint(-100, 100))
        offset = 16 * rng.randint(0, 8) + CENTER
        sector = realistic_sector(rng, offset)
        sector.llrs = [rng.choice((-1, 1)) * rng.randint(36, 52) for _ in range(SECTOR_SAMPLES)]
        scenario.write(OFFSET, offset)
        scenario.write(SCALE, 0)
        scenario.write(STEP, 2)
        for tap, value in enumerate(taps):
            scenario.write(INIT_TAP + 4 * tap, value)
        commit = scenario.write(COMMAND, COMMIT)
        scenario.send_fill(sector.words()[:160])
        scenario.wait(commit)
        scenario.run(40)
        scenario.send_beats(sector.beats(64))
        scenario.wait_samples()


def gaps(scenario):
    rng = scenario.random
    scenario.power_on()
    commit = scenario.configure(12, 1, 5, learned_taps())
    first = realistic_sector(rng, 12)
    second = realistic_sector(rng, 12)
    scenario.send_fill(first.words())
    scenario.send_fill(second.words())

    # Bursty valid gaps with noise and stray start strobes on the idle cycles, and a stalling fill
    scenario.samples.pattern = random_pattern(rng, 12000, 0.7, 1, 6)
    scenario.samples.filler = [(rng.getrandbits(32), int(rng.random() < 0.1)) for _ in range(4096)]
    scenario.fill.offer = random_pattern(rng, 12000, 0.55, 1, 40)
    scenario.wait(commit)
    scenario.wait_fill(1)
    scenario.send_beats(first.beats(1600))
    scenario.send_beats(second.beats(900))
    scenario.run_until(lambda: scenario.samples.beats >= 1000)
    firmware_snapshot(scenario, "snapshot between gaps")
    scenario.wait_samples()
    scenario.run(8)
    scenario.read(STATUS)
    scenario.finish()


def underrun(scenario):
    rng = scenario.random
    scenario.power_on()
    sector = realistic_sector(rng, 8)
    words = sector.words()
    commit = scenario.configure(8, 0, 4, learned_taps())
    scenario.send_fill(words[:150])
    scenario.wait(commit)

    # A start beat right after the commit finds the restarted first window empty, and a gap lets the queue fill
    beats = sector.beats(1400)
    scenario.send_beats(beats[:1])
    scenario.send_idle(8)
    scenario.send_beats(beats[1:])
    scenario.run(60)
    scenario.expect(scenario.read(STATUS), UNDERRUN, note="start beat ahead of the first window")
    scenario.write(STATUS, UNDERRUN)
    scenario.expect(scenario.read(STATUS), 0, note="only the first window underran")

    # The fill stalls at word 150, so the queue drains near beat 600. A clear during underrun keeps the flag.
    scenario.run_until(lambda: scenario.samples.beats >= 700)
    scenario.write(STATUS, UNDERRUN)
    scenario.expect(scenario.read(STATUS), UNDERRUN, note="clear against underrun events")

    # The fill resumes and the reader refills the queue
    scenario.send_fill(words[150:])
    scenario.run_until(lambda: scenario.samples.beats >= 1000)
    scenario.write(STATUS, UNDERRUN)
    scenario.expect(scenario.read(STATUS), 0, note="queue refilled")
    scenario.wait_samples()
    scenario.run(8)
    scenario.expect(scenario.read(STATUS), 0, note="no underrun after the refill")

    underrun_first_issue(scenario, sector)
    underrun_reader_timing(scenario)
    scenario.finish()


def fill_written(scenario, words):
    """Run until the fill has written the given number of words of its sector and holds nothing more."""
    scenario.run_until(lambda: scenario.model.sector_state()["fill_word"] == words and not scenario.fill.words
                       and scenario.fill.current is None)


def underrun_first_issue(scenario, sector):
    scenario.core_reset()
    scenario.send_fill(sector.words()[:64])
    fill_written(scenario, 64)

    # The start beat comes in the cycle after the restart, in which the reader issues entries 0 and 1, and beat 1
    # comes in the first cycle that finds entry NWIN + 1 in the queue. The offset sets the upper bits of the base.
    before = scenario.model.seen_commit
    scenario.write(OFFSET, 520)
    scenario.write(COMMAND, COMMIT)
    restart = scenario.probe_cycle(lambda model: model.seen_commit != before)
    beats = sector.beats(400)
    scenario.send_idle(restart - scenario.cycle)
    scenario.send_beats(beats[:1])
    scenario.send_idle(3)
    scenario.send_beats(beats[1:])
    scenario.run_to(restart + 40)
    scenario.expect(scenario.read(STATUS), UNDERRUN, note="start beat in the cycle of the first issue")
    scenario.write(STATUS, UNDERRUN)
    scenario.send_fill(sector.words()[64:])
    scenario.wait_samples()
    scenario.run(8)
    scenario.expect(scenario.read(STATUS), 0, note="beat 1 found its entry in time")
    scenario.wait_idle()


def underrun_reader_timing(scenario):
    rng = scenario.random
    scenario.core_reset()
    first, second = realistic_sector(rng, -2), realistic_sector(rng, -2)
    third = realistic_sector(rng, -60)
    first.llrs[0] = 100         # read from the upper word of the first pair
    scenario.configure(-2, 0, 4, learned_taps(), commit=False)
    scenario.send_fill(first.words()[:40])
    scenario.wait_idle()
    fill_written(scenario, 40)

    # The first positions lie before the sector and the fill waits on the same sector, so entries 0 and 1 issue
    # together. The start beat is registered at the edge where the last first-window entry arrives.
    commit = scenario.write(COMMAND, COMMIT)
    complete = scenario.probe_cycle(lambda model: model.sector_state()["committed"][0] == (-2 & 0xFFF)
                                    and model.sector_state()["first_window"] == NWIN + 1)
    scenario.send_idle(complete - scenario.cycle)
    scenario.send_beats(first.beats(SECTOR_BEATS - 13))
    scenario.run_to(complete + 1)
    scenario.send_fill(first.words()[40:])
    scenario.send_fill(second.words()[:SECTOR_WORDS - 1])
    scenario.wait(commit)
    scenario.run_to(complete + 200)
    scenario.expect(scenario.read(STATUS), 0, note="first window completed at the start beat")

    # The short sector leaves 12 entries queued while the samples pause, and the next first window needs no room
    scenario.wait_samples()
    scenario.run(30)
    state = scenario.model.sector_state()
    if state["queue"] != 12 or state["first_window"] != NWIN + 1:
        scenario.problems.append(f"pause after the short sector found {state['queue']} entries queued and "
                                 f"{state['first_window']} first-window slots filled")
    second_beats = second.beats()
    scenario.send_beats(second_beats[:1])
    scenario.send_idle(4)
    scenario.send_beats(second_beats[1:])
    scenario.run(300)
    scenario.expect(scenario.read(STATUS), 0, note="first window prepared with the queue full")

    # The last word of the sector is held back, so the reader skips the last entries with the sample side and
    # begins the next sector, whose held set puts its first entries before the sector
    scenario.configure(-60, 0, 4, learned_taps())
    scenario.wait_samples()
    scenario.run(8)
    scenario.expect(scenario.read(STATUS), UNDERRUN, note="last word of the sector held back")
    clear = scenario.write(STATUS, UNDERRUN)
    scenario.wait(clear)
    scenario.run(4)
    state = scenario.model.sector_state()
    if state["reader_sector"] != (state["sample_sector"] + 1) % 16 or state["first_window"] != NWIN + 1:
        scenario.problems.append("the reader had not begun the next sector while the last word was missing")
    scenario.send_beats(third.beats(12))
    scenario.wait_samples()
    scenario.run(8)
    scenario.expect(scenario.read(STATUS), 0, note="next sector begun while the last word was missing")
    scenario.send_fill(second.words()[SECTOR_WORDS - 1:])
    scenario.send_fill(third.words())
    scenario.run(200)
    scenario.send_beats(third.beats(300, first=12))
    scenario.wait_samples()
    scenario.run(8)
    scenario.expect(scenario.read(STATUS), 0, note="no underrun once the fill resumed")


def framing(scenario):
    rng = scenario.random
    scenario.power_on()
    zero, one, two, three = [realistic_sector(rng, 6) for _ in range(4)]
    commit = scenario.configure(6, 1, 4, learned_taps())
    scenario.send_fill(zero.words())
    scenario.send_fill(one.words(last_word=150))
    scenario.send_fill(two.words())
    scenario.send_fill(three.words())
    scenario.wait(commit)

    # Early fill_tlast on word 150 of the second sector, whose later words are still the first sector's
    scenario.wait_fill(1)
    scenario.send_beats(zero.beats(500))
    scenario.send_beats(one.beats(400))
    scenario.wait_samples()
    scenario.run(8)
    scenario.expect(scenario.read(STATUS), FRAMING, FRAMING, note="early fill_tlast")
    scenario.write(STATUS, FRAMING | UNDERRUN)
    scenario.expect(scenario.read(STATUS), 0, note="framing cleared")
    scenario.wait_idle()

    # Core reset alone in the middle of a fill. The sender keeps its place, so the next sector realigns.
    scenario.core_reset(sender_shares=False)
    scenario.expect(scenario.read(STATUS), 0, note="core reset clears the flags")
    scenario.wait_fill(1)
    scenario.expect(scenario.read(STATUS), FRAMING, FRAMING, note="misframed sector after a core reset")
    scenario.send_beats(two.beats(300))
    scenario.send_beats(three.beats(400))
    scenario.wait_samples()
    scenario.run(8)
    scenario.read(STATUS)

    # Short sectors, each closed by an early fill_tlast, carry the sector numbers around their modulus
    scenario.run_until(lambda: not scenario.fill.words and scenario.fill.current is None)
    for _ in range(18):
        scenario.send_fill(zero.words(last_word=15))
        scenario.send_beats(zero.beats(40))
        scenario.wait_samples()
        scenario.run(20)
    scenario.expect(scenario.read(STATUS), FRAMING, FRAMING, note="early fill_tlast on every short sector")
    scenario.finish()


def reset_core(scenario):
    rng = scenario.random
    scenario.power_on()
    first = realistic_sector(rng, 10)
    second = realistic_sector(rng, 14)
    commit = scenario.configure(10, 2, 4, learned_taps())
    scenario.send_fill(first.words())
    scenario.wait(commit)
    scenario.run(40)
    scenario.send_beats(first.beats(900))
    scenario.run_until(lambda: scenario.samples.beats >= 500)
    before = firmware_snapshot(scenario, "snapshot before the core reset")
    scenario.write(OFFSET, 14)
    scenario.wait_idle()
    scenario.run_until(lambda: scenario.samples.beats >= 800)
    scenario.run_to_even()

    # Core reset alone in mid-traffic, which the fill sender shares but sees two cycles late
    scenario.rst_n = 0
    scenario.run(2)
    scenario.fill.reset()
    scenario.write(COMMAND, COMMIT | SNAPSHOT)
    scenario.run(14)
    scenario.rst_n = 1
    release = scenario.cycle

    # Samples never stopped, and a fill word and a register read land in the first cycles that are allowed
    scenario.send_fill(second.words())
    first_edge = release + 4 + (release % 2)
    scenario.run_until(lambda: scenario.lite.idle() and scenario.cycle >= first_edge - 5)
    scenario.run_to(first_edge - 4)
    scenario.expect(scenario.read(STATUS), 0, note="flags cleared by the core reset")
    scenario.expect(scenario.read(COMMAND), 0, note="commit and snapshot given during the core reset acted on")
    for tap in range(TAPS):
        scenario.expect(scenario.read(SNAP_TAP + 4 * tap), 0, note="snapshot of the cleared taps")
    scenario.wait_samples()
    scenario.run(40)
    scenario.send_beats(second.beats(600))
    scenario.run_until(lambda: scenario.samples.beats >= 1400)
    after = firmware_snapshot(scenario, "snapshot after the core reset")
    if after == before:
        scenario.problems.append("the snapshot did not change across the core reset")
    scenario.wait_samples()
    scenario.run(8)
    scenario.expect(scenario.read(STATUS), 0, note="second sector prepared in time")

    # A snapshot alone during a shorter core reset is also acted on once
    scenario.run_to_even()
    scenario.rst_n = 0
    scenario.fill.reset()
    scenario.write(COMMAND, SNAPSHOT)
    scenario.run(13)
    scenario.rst_n = 1
    scenario.run(12)
    scenario.expect(scenario.read(COMMAND), 0, note="snapshot given during a core reset acted on")

    # Busy reads low during a core reset with no snapshot given, sampled at both phases of ctl_clk
    scenario.fill.paused = True
    for phase in (0, 1):
        scenario.run(20)
        scenario.run_to_even()
        scenario.run(phase)
        scenario.rst_n = 0
        scenario.fill.reset()
        scenario.run(6)
        scenario.expect(scenario.read(COMMAND), 0, note="nothing pending during a quiet core reset")
        scenario.run(14)
        scenario.rst_n = 1

    # A snapshot given early in a long core reset reads busy until the reset ends
    scenario.run(20)
    scenario.rst_n = 0
    scenario.fill.reset()
    scenario.run(4)
    scenario.write(COMMAND, SNAPSHOT)
    scenario.expect(scenario.read(COMMAND), SNAPSHOT, note="snapshot held during a core reset")
    scenario.run(24)
    scenario.rst_n = 1
    scenario.run(12)
    scenario.expect(scenario.read(COMMAND), 0, note="held snapshot taken after the core reset")

    # Core reset alone with no traffic, then every register
    scenario.run(20)
    scenario.core_reset(cycles=11)
    scenario.run(4)
    values = scenario.read_all("registers after a quiet core reset")
    scenario.finish()
    expected = {TAP_COUNT: TAPS, COMMAND: 0, STATUS: 0, OFFSET: 14, SCALE: 2, STEP: 4}
    for tap, value in enumerate(learned_taps()):
        expected[INIT_TAP + 4 * tap] = value
        expected[SNAP_TAP + 4 * tap] = 0
    for address, value in expected.items():
        if values[address].value != value:
            scenario.problems.append(f"register {address:#04x} reads {values[address].value:#x} after a core reset")


def reset_ctl(scenario):
    rng = scenario.random
    scenario.power_on()
    first = realistic_sector(rng, 15)
    second = realistic_sector(rng, 15)
    commit = scenario.configure(15, 1, 4, learned_taps())
    scenario.send_fill(first.words())
    scenario.send_fill(second.words())
    scenario.wait(commit)
    scenario.run(40)
    scenario.send_beats(first.beats(1500))
    scenario.send_beats(second.beats(500))

    # Both command toggles end at 1, so a reset that left a copy unequal would show a phantom command
    scenario.run_until(lambda: scenario.samples.beats >= 300)
    snapshot = firmware_snapshot(scenario, "snapshot before the control reset")
    scenario.configure(0x7FF, 3, 7, [0x1234] * TAPS, commit=False)
    scenario.wait_idle()

    # Control reset alone while a write response and a read response wait on bready and rready
    scenario.write(OFFSET, 0x155, hold=100)
    scenario.read(STEP, overlap=True, hold=100)
    scenario.run(20)
    scenario.control_reset()
    values = scenario.read_all("registers after a control reset")
    scenario.wait_idle()

    # Control reset during a write handshake, and a write waiting through the reset
    scenario.run_to_even()
    scenario.write(INIT_TAP, 0x0ABC)
    scenario.read(SCALE, overlap=True)
    scenario.run(2)
    scenario.ctl_rst_n = 0
    scenario.run(4)
    waiting = scenario.write(INIT_TAP + 4, 0x0DEF)
    scenario.expect(scenario.read(OFFSET, overlap=True), 0, note="read waiting through the control reset")
    scenario.run(12)
    scenario.ctl_rst_n = 1
    scenario.lite.control_reset()
    scenario.wait(waiting)
    scenario.expect(scenario.read(INIT_TAP + 4), 0x0DEF, note="write accepted after the control reset")
    scenario.expect(scenario.read(OFFSET), 0, note="shadow offset back to its default")

    # The core kept its committed set, and a new commit inside the sector is held
    commit = scenario.configure(20, 2, 3, learned_taps())
    scenario.expect(scenario.read(COMMAND), COMMIT, note="commit after the control reset is held")
    scenario.wait_samples()
    scenario.run(8)
    scenario.finish()
    expected = {TAP_COUNT: TAPS, COMMAND: 0, STATUS: 0, OFFSET: 0, SCALE: 0, STEP: 4}
    for tap in range(TAPS):
        expected[INIT_TAP + 4 * tap] = 0
        expected[SNAP_TAP + 4 * tap] = snapshot[tap]
    for address, value in expected.items():
        if values[address].value != value:
            scenario.problems.append(f"register {address:#04x} reads {values[address].value:#x} after a control reset")


REGISTER_FIELDS = [(OFFSET, 0xFFF), (SCALE, 0x3), (STEP, 0x7)] + [(INIT_TAP + 4 * tap, 0xFFFF) for tap in range(TAPS)]


def registers(scenario):
    rng = scenario.random
    scenario.power_on()
    scenario.run(10)

    # Reset values
    defaults = {TAP_COUNT: TAPS, COMMAND: 0, STATUS: 0, OFFSET: 0, SCALE: 0, STEP: 4}
    for tap in range(TAPS):
        defaults[INIT_TAP + 4 * tap] = 0
        defaults[SNAP_TAP + 4 * tap] = 0
    for address, value in defaults.items():
        scenario.expect(scenario.read(address), value, note="reset value")

    # Unmapped and read-only addresses answer SLVERR and change nothing
    unmapped = (0x18, 0x1C, 0x20, 0x3C, INIT_TAP + 4 * TAPS, 0x7C, SNAP_TAP + 4 * TAPS, 0xFC)
    for address in unmapped:
        scenario.expect(scenario.read(address, hold=rng.randint(0, 2)), 0, response=SLVERR, note="unmapped read")
    for address in (TAP_COUNT, SNAP_TAP, SNAP_TAP + 4 * (TAPS - 1)) + unmapped:
        scenario.expect(scenario.write(address, 0xFFFFFFFF, hold=rng.randint(0, 2)), response=SLVERR,
                        note="write to a read-only or unmapped address")
    scenario.expect(scenario.read(TAP_COUNT), TAPS, note="TAP_COUNT unchanged")
    scenario.expect(scenario.read(SNAP_TAP), 0, note="SNAP_TAP0 unchanged")
    scenario.expect(scenario.read(OFFSET), 0, note="no write leaked into OFFSET")

    # Every field with all ones, then random values through addresses with bits 1 and 0 set
    for address, mask in REGISTER_FIELDS:
        scenario.write(address, 0xFFFFFFFF)
        scenario.expect(scenario.read(address), mask, note="field width")
    current = {}
    for address, mask in REGISTER_FIELDS:
        value = rng.getrandbits(32)
        current[address] = value & mask
        scenario.write(address | rng.randint(0, 3), value, hold=rng.randint(0, 2))
    for address, mask in REGISTER_FIELDS:
        scenario.expect(scenario.read(address | rng.randint(0, 3), hold=rng.randint(0, 2)), current[address],
                        note="read back")

    # A read and a write of one address that complete at the same edge return the old value
    for address, mask in ((OFFSET, 0xFFF), (INIT_TAP + 8, 0xFFFF), (STEP, 0x7), (SCALE, 0x3)):
        value = rng.getrandbits(32)
        scenario.write(address, value)
        scenario.expect(scenario.read(address, overlap=True), current[address], note="read beside a write")
        current[address] = value & mask
        scenario.expect(scenario.read(address), current[address], note="value after the write")
    scenario.wait_idle()
    scenario.write(COMMAND, COMMIT)
    scenario.expect(scenario.read(COMMAND, overlap=True), 0, note="pending beside the commit write")
    scenario.wait_idle()
    scenario.run(20)
    scenario.expect(scenario.read(COMMAND), 0, note="a commit between sectors is taken at once")

    # A sector with no LLRs filled underruns on every beat, so a clear meets an event in the same cycle
    sector = realistic_sector(rng, signed(current[OFFSET], 12))
    scenario.send_beats(sector.beats(1500))
    scenario.run(100)
    scenario.write(STATUS, UNDERRUN)
    scenario.expect(scenario.read(STATUS), UNDERRUN, note="clear against underrun events")
    scenario.write(STATUS, FRAMING)
    scenario.expect(scenario.read(STATUS), UNDERRUN, note="clearing framing leaves underrun")

    # Once filled, the taps update on every beat, so each snapshot meets an update
    scenario.send_fill(sector.words())
    scenario.run(400)
    scenario.write(STATUS, UNDERRUN)
    scenario.expect(scenario.read(STATUS), 0, note="clear once the reader keeps up")
    for _ in range(3):
        scenario.write(COMMAND, SNAPSHOT)
        scenario.read(COMMAND, overlap=True)
        scenario.read(COMMAND)
        for tap in range(TAPS):
            scenario.read(SNAP_TAP + 4 * tap, hold=rng.randint(0, 1))
        scenario.run(rng.randint(10, 60))
    scenario.wait_samples()
    scenario.run(8)

    # With test_mode high and both reset pins released, both domains run as in functional mode
    scenario.wait_idle()
    scenario.test_mode = 1
    scenario.write(STEP, 6)
    scenario.expect(scenario.read(STEP), 6, note="register access with test_mode high")
    scenario.send_beats(sector.beats(200, first=1500))
    scenario.wait_samples()
    scenario.run(8)
    scenario.expect(scenario.read(STATUS), 0, note="beats with test_mode high")
    scenario.wait_idle()
    scenario.test_mode = 0
    scenario.finish()


RUNS = {
    "workload": (workload, 1),
    "sectors": (sectors, 2),
    "commit": (commit, 3),
    "loop": (loop, 4),
    "extremes": (extremes, 5),
    "gaps": (gaps, 6),
    "underrun": (underrun, 7),
    "framing": (framing, 8),
    "reset_core": (reset_core, 9),
    "reset_ctl": (reset_ctl, 10),
    "registers": (registers, 11),
}


def main():
    parser = argparse.ArgumentParser(
        description="Writes the testbench vectors tests/cases/NAME.in.hex and NAME.out.hex of every run "
                    "from the reference model.")
    parser.add_argument("runs", nargs="*", help="runs to generate (default: all)")
    arguments = parser.parse_args()
    names = arguments.runs or list(RUNS)
    failed = False
    for name in names:
        function, seed = RUNS[name]
        scenario = Scenario(name, seed)
        function(scenario)
        scenario.write_files()
        print(f"{name}: {scenario.cycle} cycles")
        for problem in scenario.problems:
            print(f"  problem: {problem}")
            failed = True
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
