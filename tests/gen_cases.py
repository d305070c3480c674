#!/usr/bin/env python3
import argparse
import copy
import random
import re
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
SECTOR_NUMBERS = 32         # sector numbers are 5 bits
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


def realistic_sector(rng, offset, extra_beats=0, response=CROSS_TRACK):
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
        for tap, weight in enumerate(response):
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
        self.watchers = []          # called with the model after every recorded cycle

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
        if self.recording:
            for watcher in self.watchers:
                watcher(self.model)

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
        self.run_until(lambda: self.model.sector_state()["fill_sector"] == sector % SECTOR_NUMBERS)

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
    return scenario.probe_cycle(lambda model: model.sector_state()["reader_sector"] == sector % SECTOR_NUMBERS)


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
    shortest = shortest_prepared(scenario, second, third)
    print(f"  shortest sector that keeps its successor's first window: {shortest} beats")
    start = scenario.cycle
    scenario.send_beats(second.beats(shortest))
    scenario.send_beats(third.beats(300))
    scenario.send_beats(fourth.beats(1))
    scenario.send_idle(2100)
    scenario.send_beats(fifth.beats(600))
    third_start = start + shortest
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


def shortest_prepared(scenario, sector, successor, search=16):
    """Fewest beats of sector after which successor, started back to back, finds its first window prepared,
    found on copies of the model."""
    if scenario.model.flags()["underrun"]:
        raise RuntimeError("underrun flag set ahead of the search for the shortest sector")
    least = SECTOR_BEATS - search
    probe = scenario.clone()
    probe.send_beats(sector.beats(least))
    probe.wait_samples()
    for count in range(least, SECTOR_BEATS + 1):
        trial = probe.clone()
        trial.send_beats(sector.beats(count - least, first=least))
        trial.send_beats(successor.beats(1))
        trial.wait_samples()
        trial.run(4)
        if not trial.model.flags()["underrun"]:
            if count == least:
                raise RuntimeError(f"a sector short by {search} beats already keeps its successor's first window")
            return count
    raise RuntimeError("even a full sector left its successor's first window unprepared")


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

    # A start beat right after the commit, in the cycle in which the restarted first window's first entries
    # arrive, finds that window empty, and a gap lets the queue fill
    beats = sector.beats(1400)
    scenario.send_idle(1)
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
    underrun_fill_lag(scenario)
    underrun_fill_limit(scenario)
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
    scenario.send_idle(4)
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
    if state["reader_sector"] != (state["sample_sector"] + 1) % SECTOR_NUMBERS or state["first_window"] != NWIN + 1:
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


def short_sector_beats(rng, sector):
    return sector.beats(1 + rng.randint(30, 100))


def own_samples(scenario, first, beats, note):
    """Output beats from index first must equal their samples, as a window of LLR 0 gives."""
    outputs = scenario.detected[first:first + len(beats)]
    if len(outputs) != len(beats):
        scenario.problems.append(f"{note}: {len(outputs)} output beats for {len(beats)} sent")
    wrong = sum(residual != data for (_, _, residual), (data, _) in zip(outputs, beats))
    if wrong:
        scenario.problems.append(f"{note}: {wrong} of {len(beats)} beats were cancelled with LLRs not yet written")


def fill_rate(scenario, start, accepted, note):
    """The fill must have taken a word in every cycle since start but the first two."""
    taken = scenario.fill.accepted - accepted
    if taken < scenario.cycle - start - 2:
        scenario.problems.append(f"{note}: the fill took {taken} words in {scenario.cycle - start} cycles")


def short_sectors_unfilled(scenario, offset, count, made):
    """Core reset, a commit of the offset, and count short sectors with the fill idle, from made sectors of that
    offset. Returns the sectors, the index of the first output beat and the beats sent."""
    rng = scenario.random
    scenario.core_reset()
    commit = scenario.configure(offset, 1, 4, learned_taps())
    scenario.wait(commit)
    scenario.run(20)
    sectors = [realistic_sector(rng, offset) for _ in range(made)]
    first = len(scenario.detected)
    beats = []
    for index in range(count):
        beats += short_sector_beats(rng, sectors[index % made])
    scenario.send_beats(beats)
    scenario.wait_samples()
    return sectors, first, beats


def underrun_fill_lag(scenario):
    # Eight short sectors with the fill idle leave it 7 sectors behind, and two more pass while the fill offers
    # sectors 0 and 1, so none of the ten has its LLRs written
    sectors, first, beats = short_sectors_unfilled(scenario, 15, 8, 2)
    start, accepted = scenario.cycle, scenario.fill.accepted
    scenario.send_fill(sectors[0].words())
    scenario.send_fill(sectors[1].words())
    later = short_sector_beats(scenario.random, sectors[1]) + short_sector_beats(scenario.random, sectors[0])
    scenario.send_beats(later)
    scenario.wait_samples()
    scenario.run(8)
    fill_rate(scenario, start, accepted, "fill 7 sectors behind")
    own_samples(scenario, first, beats + later, "fill 7 to 9 sectors behind")
    scenario.core_reset()


def underrun_fill_limit(scenario):
    # Thirteen short sectors and a sector that ends at beat 8,188, by which the reader has begun the next
    # sector, leave the fill at the limit of 13 sectors behind with the reader 14 ahead of it
    sectors, first, beats = short_sectors_unfilled(scenario, 120, 13, 15)
    last = sectors[13].beats(8188)
    scenario.send_beats(last)
    scenario.wait_samples()
    scenario.run(8)
    state = scenario.model.sector_state()
    if (state["sample_sector"], state["reader_sector"], state["fill_sector"]) != (13, 14, 0):
        scenario.problems.append(f"fill at the limit: sample side on {state['sample_sector']}, reader on "
                                 f"{state['reader_sector']}, fill on {state['fill_sector']}")
    own_samples(scenario, first, beats + last, "fill up to 13 sectors behind")

    # The fill catches up at a word a cycle, and the next sector runs on its own LLRs
    start, accepted = scenario.cycle, scenario.fill.accepted
    for sector in sectors:
        scenario.send_fill(sector.words())
    scenario.run_until(lambda: scenario.model.sector_state()["fill_sector"] == 14
                       and scenario.model.sector_state()["fill_word"] >= 200)
    fill_rate(scenario, start, accepted, "fill 13 sectors behind")
    scenario.write(STATUS, UNDERRUN)
    scenario.wait_idle()
    first = len(scenario.detected)
    scenario.send_beats(sectors[14].beats(2000))
    scenario.wait_samples()
    scenario.run(8)
    scenario.expect(scenario.read(STATUS), 0, note="sector after the fill caught up")
    sample_power = sum(signed(data >> (8 * lane), 8) ** 2 for data, _ in sectors[14].beats(2000)
                       for lane in range(4)) / 8000
    residual = scenario.residual_power(first, 2000)
    if residual > 0.7 * sample_power:
        scenario.problems.append(f"sector after the fill caught up: residual power {residual:.0f} against "
                                 f"{sample_power:.0f} of the samples")
    print(f"  fill 13 sectors behind caught up, residual power {residual:.0f} against {sample_power:.0f}")
    scenario.wait_idle()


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
    reset_ctl_edge_commands(scenario)
    scenario.finish()
    expected = {TAP_COUNT: TAPS, COMMAND: 0, STATUS: 0, OFFSET: 0, SCALE: 0, STEP: 4}
    for tap in range(TAPS):
        expected[INIT_TAP + 4 * tap] = 0
        expected[SNAP_TAP + 4 * tap] = snapshot[tap]
    for address, value in expected.items():
        if values[address].value != value:
            scenario.problems.append(f"register {address:#04x} reads {values[address].value:#x} after a control reset")


def write_at_reset_edge(scenario, address, data, edge=3, low=12):
    """Write whose handshake completes at the given control edge of a control reset, counted from the first
    control edge after ctl_rst_n falls. The pin is held low for low core cycles. How far the pin falls ahead
    of the write is found on copies of the model."""
    scenario.wait_idle()
    scenario.run_to_even()

    def start(run, ahead):
        run.ctl_rst_n = 0
        run.run(ahead)
        access = run.write(address, data)
        run.run(low - ahead)
        return access

    for ahead in range(low):
        probe = scenario.clone()
        fall = probe.cycle
        access = start(probe, ahead)
        first_edge = fall + 1 + (fall + 1) % 2
        if access.accepted is not None and (access.accepted - first_edge) // 2 + 1 == edge:
            break
    else:
        raise RuntimeError(f"no write completes at control edge {edge}")
    access = start(scenario, ahead)
    scenario.ctl_rst_n = 1
    scenario.lite.control_reset()
    scenario.run(30)
    return access


def reset_ctl_edge_commands(scenario):
    rng = scenario.random
    taps = learned_taps()
    scenario.core_reset()
    scenario.run(10)
    old, new = realistic_sector(rng, 15), realistic_sector(rng, 40)
    scenario.send_fill(old.words())
    scenario.send_fill(new.words())
    scenario.send_beats(old.beats())
    scenario.send_beats(new.beats(300))

    # A commit written at control edge 3 is held and taken when the reader begins the next sector
    sent = scenario.samples.beats
    scenario.run_until(lambda: scenario.samples.beats >= sent + 1000)
    scenario.configure(40, 2, 3, [initial_tap(value) for value in range(-4, TAPS - 4)], commit=False)
    write_at_reset_edge(scenario, COMMAND, COMMIT)
    scenario.expect(scenario.read(COMMAND), COMMIT, note="commit at control edge 3 is held")
    scenario.wait_idle()
    if scenario.model.committed[0] != 40:
        scenario.problems.append("commit at control edge 3 did not load the committed set")
    scenario.wait_samples()
    scenario.run(8)
    scenario.expect(scenario.read(COMMAND), 0, note="commit at control edge 3 taken")
    scenario.wait_idle()
    if (scenario.model.reader_offset, scenario.model.taken_step) != (40, 3):
        scenario.problems.append("the sector after the reader's begin does not run on the set committed at edge 3")

    # Clears and a snapshot written at control edge 3 act. A start beat with no LLRs sets the underrun flag
    # and an early fill_tlast the framing flag.
    scenario.core_reset()
    scenario.run(10)
    scenario.send_beats(old.beats(10))
    scenario.wait_samples()
    scenario.send_fill(old.words(last_word=15))
    scenario.run(40)
    scenario.expect(scenario.read(STATUS), UNDERRUN | FRAMING, note="both flags set")
    write_at_reset_edge(scenario, STATUS, UNDERRUN | FRAMING)
    scenario.expect(scenario.read(STATUS), 0, note="clears at control edge 3")
    write_at_reset_edge(scenario, COMMAND, SNAPSHOT)
    live = scenario.model.live_taps()
    reads = [scenario.read(SNAP_TAP + 4 * tap) for tap in range(TAPS)]
    for tap, read in enumerate(reads):
        scenario.expect(read, live[tap], note="snapshot at control edge 3")
    if not any(live):
        scenario.problems.append("the live taps are zero, so the snapshot at control edge 3 shows nothing")
    scenario.wait_idle()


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


CHAIN_SHORTEST = 12         # the chain holds sectors short by 1 to this many beats
HEAD_BEATS = 8              # zero samples at the head of a sector whose first window is checked
HEAD_CHECKED = 5            # beats that share the initial taps
HEAD_POSITIONS = 64         # LLRs of +127 from the base of such a sector
BLOCK_BEATS = 512           # residual power against sample power, over blocks of this many beats
CANCELLED = 0.8             # ratio of the two that a sector on its own set stays below; no estimate gives 1
MARGIN_BEATS = 64           # first beats of a sector, which may underrun, and more than the reader's lead
GAP_CYCLES = 50             # a commit between sectors comes this long after the last beat


class Setting:
    """A committed set whose initial taps match the cross-track response of its sectors."""

    def __init__(self, offset, scale, step, response):
        self.offset = offset
        self.scale = scale
        self.step = step
        self.response = tuple(response)
        self.taps = [initial_tap(round(16 * weight)) for weight in self.response]

    def reader_set(self):
        return (self.offset & 0xFFF, self.scale)

    def configure(self, scenario, commit=True):
        return scenario.configure(self.offset, self.scale, self.step, self.taps, commit=commit)


def specified_commit_time():
    """Least time from a commit's write response to the first start beat with a fill that writes a word in every
    cycle, at TAPS 7 to 9, as the specification derives it."""
    text = (ROOT / "doc" / "specification.rst").read_text()
    words = "passes the banks of the first entries".split() + [".*?"] + "start beat in cycle".split()
    match = re.search(r"\s+".join(words) + r"\s+(\d+)\s+at\s+TAPS\s+7\s+to\s+9", text, re.DOTALL)
    if match is None:
        raise RuntimeError("the specification's Least commit time gives no figure for a fill that writes every cycle")
    return int(match.group(1))


def model_snapshot(model):
    return {
        "sample_sector": model.sample_sector,
        "sample_beats": model.sample_beats,
        "reader_sector": model.reader_sector,
        "reader_next": model.reader_next,
        "reader_set": (model.reader_offset, model.reader_scale),
        "first_window": sum(slot is not None for slot in model.first_window),
        "fill_sector": model.fill_sector,
        "seen_commit": model.seen_commit,
        "pending": model._pending(),
        "taps": model.live_taps(),
        "step": model.active_step,
    }


def event_watcher(events):
    """Watcher that logs start beats, changes of the reader's sector or set, commits seen and pending changes,
    each with the model state before and after the cycle."""
    previous = {}

    def watch(model):
        now = model_snapshot(model)
        if previous:
            cycle = model.cycle - 1
            if now["sample_sector"] != previous["sample_sector"]:
                events.append(("start", cycle, dict(previous), now))
            if now["reader_sector"] != previous["reader_sector"] or now["reader_set"] != previous["reader_set"]:
                events.append(("reader", cycle, dict(previous), now))
            if now["seen_commit"] != previous["seen_commit"]:
                events.append(("commit", cycle, dict(previous), now))
            if now["pending"] != previous["pending"]:
                events.append(("pending", cycle, dict(previous), now))
        previous.clear()
        previous.update(now)

    return watch


def head_sector(rng, setting, old):
    """Sector whose first beats carry zero samples against LLRs of +127 at the first positions of its set and
    -127 at those of the old set. With taps of one sign, the residual's sign shows which window a beat used,
    and a missing entry can only bring it nearer to 0."""
    sector = realistic_sector(rng, setting.offset, response=setting.response)
    old_base = old.offset - CENTER
    base = setting.offset - CENTER
    for position in range(old_base, old_base + 4 * (NWIN + 1)):
        sector.llrs[position] = -127
    for position in range(base, base + HEAD_POSITIONS):
        sector.llrs[position] = 127
    for sample in range(4 * HEAD_BEATS):
        sector.samples[sample] = 0
    return sector


def least_commit_delay(scenario, response, sector, words):
    """Least number of cycles from the commit's write response to the start beat that gives no underrun, with
    the given fill words offered from the response on."""
    if scenario.model.flags()["underrun"]:
        raise RuntimeError("underrun flag set ahead of the commit between sectors")
    for delay in range(100):
        probe = scenario.clone()
        probe.run_to(response)
        probe.send_fill(words)
        probe.send_idle(delay)
        probe.send_beats(sector.beats(2 * MARGIN_BEATS))
        probe.wait_samples()
        probe.run(8)
        if not probe.model.flags()["underrun"]:
            return delay
    return None


class Handover:
    """Sector plan of the handover run and its bookkeeping: the beats sent, where each sector begins in them,
    and the model's events."""

    def __init__(self, scenario, plan, sectors, cuts):
        self.scenario = scenario
        self.plan = plan            # (setting, beats, note) of every sector
        self.sectors = sectors
        self.cuts = cuts            # words of a sector that the fill offers before release()
        self.released = set()
        self.first = []             # index in sent of each launched sector's start beat
        self.sent = []
        self.fill_sector = 0
        self.fill_word = 0
        self.fill_target = 0
        self.events = []
        scenario.watchers.append(event_watcher(self.events))

    def fill_through(self, index):
        """Offer the fill words up to the end of sector index, stopping where a sector is held back."""
        self.fill_target = max(self.fill_target, index)
        while self.fill_sector <= min(self.fill_target, len(self.sectors) - 1):
            limit = SECTOR_WORDS
            if self.fill_sector in self.cuts and self.fill_sector not in self.released:
                limit = self.cuts[self.fill_sector]
            self.scenario.send_fill(self.sectors[self.fill_sector].words()[self.fill_word:limit])
            if limit < SECTOR_WORDS:
                self.fill_word = limit
                return
            self.fill_sector += 1
            self.fill_word = 0

    def release(self, index):
        self.released.add(index)
        self.fill_through(self.fill_target)

    def rest(self, index):
        return self.sectors[index].words()[self.cuts[index]:]

    def launch(self, index, idle=0):
        beats = self.sectors[index].beats(self.plan[index][1])
        if idle:
            self.scenario.send_idle(idle)
        self.first.append(len(self.sent))
        self.sent.extend(beats)
        self.scenario.send_beats(beats)
        self.fill_through(index + 2)

    def run_to_beat(self, index, beat):
        first = self.first[index]
        self.scenario.run_until(lambda: self.scenario.samples.beats > first + beat)

    def starts(self):
        return [event for event in self.events if event[0] == "start"]

    def problem(self, text):
        self.scenario.problems.append(text)


def handover_status(run, index, expected, note, launch_next=True):
    """Reads of one sector: the underrun flag after its first beats, a clear, and the flag near its end."""
    scenario = run.scenario
    count = run.plan[index][1]
    run.run_to_beat(index, 200)
    scenario.expect(scenario.read(STATUS), expected, UNDERRUN, note=f"{note}: first beats")
    scenario.write(STATUS, UNDERRUN)
    if launch_next:
        run.run_to_beat(index, min(5000, count - 600))
        run.launch(index + 1)
    if count >= 1000:
        run.run_to_beat(index, count - 400)
        scenario.expect(scenario.read(STATUS), 0, UNDERRUN, note=f"{note}: only the first beats underrun")


def start_underruns(run, index):
    """Underrun flag after a sector's start beat: set unless every first-window slot was prepared."""
    before = run.starts()[index][2]
    return 0 if before["first_window"] == NWIN + 1 else UNDERRUN


def handover(scenario):
    rng = scenario.random
    old_set = Setting(37, 1, 3, CROSS_TRACK)
    new_set = Setting(101, 2, 5, [-weight for weight in CROSS_TRACK])
    one_sign = [abs(weight) for weight in CROSS_TRACK]
    opposite = [-weight for weight in one_sign]
    gap_sets = (Setting(205, 3, 4, one_sign), Setting(333, 0, 2, opposite), Setting(461, 1, 6, one_sign),
                Setting(589, 2, 1, opposite))
    specified = specified_commit_time()

    # SECTOR PLAN
    plan = [(old_set, 6000, "sector cut short after a held commit"),
            (old_set, SECTOR_BEATS, "sector after the short one")]
    plan += [(new_set, SECTOR_BEATS - shortness, f"sector short by {shortness} beats")
             for shortness in range(1, CHAIN_SHORTEST + 1)]
    plan += [(new_set, SECTOR_BEATS, "full sector after the short ones")]
    gap_first = len(plan)
    plan += [(gap_sets[0], SECTOR_BEATS, "fill idle, start beat one cycle before the least commit time"),
             (gap_sets[1], SECTOR_BEATS, "fill idle, start beat at the least commit time"),
             (gap_sets[2], SECTOR_BEATS, "fill in the reader's banks, start beat one cycle before the least time"),
             (gap_sets[3], 600, "fill in the reader's banks, start beat at the least commit time")]

    # The second pair holds the fill back at the first words past the first window's two, which lie in the same
    # banks, so that the fill writes those banks in both issue cycles after the restart
    cuts = {}
    for index in (gap_first + 2, gap_first + 3):
        cuts[index] = (plan[index][0].offset - CENTER) // 16 + 8
    sectors = []
    for index, (setting, count, note) in enumerate(plan):
        if index >= gap_first:
            sectors.append(head_sector(rng, setting, plan[index - 1][0]))
        else:
            sectors.append(realistic_sector(rng, setting.offset, response=setting.response))
    run = Handover(scenario, plan, sectors, cuts)

    scenario.power_on()
    commit = old_set.configure(scenario)
    run.fill_through(2)
    scenario.wait(commit)
    scenario.run(40)
    scenario.expect(scenario.read(COMMAND), 0, note="commit before the first sector taken at once")

    # HELD COMMIT ACROSS A SHORT SECTOR
    # The new set goes with the opposite channel, so a sector on a mixed set or on the wrong one fails to
    # cancel
    run.launch(0)
    run.run_to_beat(0, 200)
    scenario.expect(scenario.read(STATUS), 0, note="first sector prepared in time")
    scenario.write(STATUS, UNDERRUN)
    run.run_to_beat(0, 4000)
    commit = new_set.configure(scenario)
    scenario.wait(commit)
    scenario.expect(scenario.read(COMMAND), COMMIT, note="commit inside a sector is held")
    run.launch(1)
    run.run_to_beat(1, 100)
    scenario.expect(scenario.read(COMMAND), COMMIT, note="commit held across the forced begin")
    handover_status(run, 1, UNDERRUN, "sector after a forced begin", launch_next=False)
    run.run_to_beat(1, 4000)
    scenario.expect(scenario.read(COMMAND), COMMIT, note="commit held in the middle of the sector")
    run.launch(2)
    run.run_to_beat(1, SECTOR_BEATS - 100)
    scenario.expect(scenario.read(COMMAND), COMMIT, note="commit held until the reader begins a sector")

    # SHORT SECTORS AT FULL RATE
    # The chain runs back to back and the fill takes every slot as soon as it is free
    for index in range(2, gap_first):
        run.run_to_beat(index, 100)
        if index == 2:
            scenario.expect(scenario.read(COMMAND), 0, note="held commit taken at the begin of the next sector")
        handover_status(run, index, start_underruns(run, index), run.plan[index][2],
                        launch_next=index + 1 < gap_first)

    # COMMITS BETWEEN SECTORS
    # Each follows a full sector whose successor already has its first window, prepared with the old set. The
    # cases come in pairs one cycle apart, the first with the fill idle and the second with the fill writing a
    # word in every cycle into the reader's banks, with the least time that the specification derives for it.
    gap_cases = []
    for index in range(gap_first, len(plan)):
        case = index - gap_first
        setting = plan[index][0]
        setting.configure(scenario, commit=False)
        scenario.wait_samples()
        scenario.write(STATUS, UNDERRUN)
        scenario.run(GAP_CYCLES)
        scenario.wait_idle()
        scenario.run_to_even()
        access = scenario.write(COMMAND, COMMIT)
        probe = scenario.clone()
        probe_access = probe.lite.queue[-1]
        probe.run_until(lambda: probe_access.accepted is not None)
        response = probe_access.accepted
        words = run.rest(index) if index in cuts else []
        least = least_commit_delay(scenario, response, sectors[index], words)
        if least is None:
            run.problem(f"{plan[index][2]}: every start beat within 100 cycles of the commit underran")
            least = specified
        delay = (least - 1, least, specified - 1, specified)[case]
        gap_cases.append((index, response, delay, least))
        scenario.run_to(response)
        if index in cuts:
            run.release(index)
        run.launch(index, idle=delay)
        scenario.wait(access)
        run.run_to_beat(index, 100)
        scenario.expect(scenario.read(COMMAND), 0, note="commit between sectors taken at once")
        expected = UNDERRUN if case % 2 == 0 else 0
        handover_status(run, index, expected, plan[index][2], launch_next=False)

    scenario.wait_samples()
    scenario.run(8)
    scenario.expect(scenario.read(STATUS), 0, note="no underrun in the last sector")
    scenario.finish()

    handover_checks(run, old_set, new_set, gap_first, gap_cases, specified)


def handover_checks(run, old_set, new_set, gap_first, gap_cases, specified):
    scenario = run.scenario
    events = run.events
    starts = run.starts()
    if len(starts) != len(run.plan):
        run.problem(f"{len(starts)} start beats seen, planned {len(run.plan)}")
        return

    # Held commit: a forced begin keeps the reader's set, and the pending bit stays until the take
    before, after = starts[1][2], starts[1][3]
    if before["reader_sector"] != before["sample_sector"]:
        run.problem("the short sector did not leave the reader on the old sector, so no forced begin was tested")
    if (after["reader_set"], after["taps"], after["step"]) != (old_set.reader_set(), old_set.taps, old_set.step):
        run.problem("the sector after the forced begin does not run wholly on the set it began with")
    commit_cycle = next((event[1] for event in events if event[0] == "commit" and event[1] > starts[0][1]), None)
    take = None
    if commit_cycle is not None:
        take = next((event for event in events if event[0] == "reader" and event[1] > commit_cycle
                     and event[3]["reader_set"] != old_set.reader_set()), None)
    if take is None or not starts[1][1] < take[1] < starts[2][1]:
        run.problem("the held set was not taken when the reader began the sector after the short one")
    else:
        if take[3]["reader_set"] != new_set.reader_set() or take[2]["reader_next"] < SECTOR_BEATS + NWIN - 1:
            run.problem("the held set was taken other than by the begin after the short one")
        if any(event[0] == "pending" and commit_cycle <= event[1] < take[1] for event in events):
            run.problem("the pending bit fell before the held set was taken")
        if take[3]["pending"]:
            run.problem("the pending bit stayed after the take")
    after = starts[2][3]
    if (after["reader_set"], after["taps"], after["step"]) != (new_set.reader_set(), new_set.taps, new_set.step):
        run.problem("the sector after the take does not run wholly on the held set")

    # Short sectors: a reader already on the new sector carries on, and only a reader left behind is moved
    prepared = []
    for index in range(3, gap_first):
        shortness = SECTOR_BEATS - run.plan[index - 1][1]
        before, after = starts[index][2], starts[index][3]
        ahead = before["reader_sector"] == after["sample_sector"]
        if ahead:
            if after["reader_sector"] != before["reader_sector"] or after["reader_next"] < before["reader_next"]:
                run.problem(f"short by {shortness}: the start beat moved a reader already on the new sector")
            if before["fill_sector"] != (after["sample_sector"] + 1) % SECTOR_NUMBERS:
                run.problem(f"short by {shortness}: the fill was not waiting on the slots of the reader's sector")
        elif after["reader_next"] != NWIN + 1:
            run.problem(f"short by {shortness}: a reader on the old sector was not moved to entry NWIN + 1")
        prepared.append((shortness, ahead, before["first_window"] == NWIN + 1))
    kept = [shortness for shortness, ahead, complete in prepared if complete]
    lost = [shortness for shortness, ahead, complete in prepared if not complete]
    if kept and lost and max(kept) > min(lost):
        run.problem(f"first windows kept after sectors short by {kept} but lost after {lost}")
    if not any(ahead and shortness < 6 for shortness, ahead, complete in prepared):
        run.problem("no start beat after beat 8,186 found the reader on the new sector")
    if not lost:
        run.problem("every short sector left the reader ahead, so the chain misses the forced begin")
    print(f"  first window prepared after sectors short by {kept}, forced begin after {lost}")

    # Commits between sectors: the restart drops the old first window and takes the new set at once
    for index, response, delay, needed in gap_cases:
        setting, old = run.plan[index][0], run.plan[index - 1][0]
        commit = next((event for event in events if event[0] == "commit" and event[1] >= response - 2), None)
        if commit is None:
            run.problem(f"commit {delay} cycles ahead: never seen by the core")
            continue
        before, after = commit[2], commit[3]
        if before["sample_beats"] < SECTOR_BEATS or before["reader_sector"] != (before["sample_sector"] + 1) % SECTOR_NUMBERS:
            run.problem(f"commit {delay} cycles ahead: not between sectors with the reader on the next one")
        if before["first_window"] != NWIN + 1 or before["reader_set"] != old.reader_set():
            run.problem(f"commit {delay} cycles ahead: the first window was not prepared with the old set")
        if after["first_window"] != 0 or after["reader_set"] != setting.reader_set() or after["reader_next"] != 0:
            run.problem(f"commit {delay} cycles ahead: the restart kept the old first window or set")
        after = starts[index][3]
        if after["taps"] != setting.taps or after["step"] != setting.step:
            run.problem(f"commit {delay} cycles ahead: the start beat did not load the new taps and step")
        complete = starts[index][2]["first_window"] == NWIN + 1
        if complete != (delay >= needed):
            run.problem(f"commit {delay} cycles ahead: the first window was {'' if complete else 'not '}complete")
    idle = {case[3] for case in gap_cases[:2]}
    busy = {case[3] for case in gap_cases[2:]}
    print(f"  least commit time {sorted(idle)} core cycles with the fill idle, {sorted(busy)} with the fill in the "
          f"reader's banks, the specification gives {specified}")
    if len(idle) != 1 or len(busy) != 1:
        run.problem(f"the least commit time differs within a pair: {sorted(idle)}, {sorted(busy)}")
    if busy != {specified}:
        run.problem(f"the least commit time with the fill in the reader's banks is {sorted(busy)} core cycles, "
                    f"the specification gives {specified}")
    if max(idle) > specified:
        run.problem(f"the least commit time with the fill idle is {sorted(idle)} core cycles, above the "
                    f"specification's {specified}")

    # The first beats after a restart never use the old window, and with no underrun they share one residual
    for index, response, delay, needed in gap_cases:
        first = run.first[index]
        words = [scenario.detected[beat][2] for beat in range(first, first + HEAD_CHECKED)]
        lanes = [signed(word >> (8 * lane), 8) for word in words for lane in range(4)]
        shown = [hex(word) for word in words]
        if min(lanes) < 0 < max(lanes):
            run.problem(f"commit {delay} cycles ahead: residuals of beats 0 to 4 take both signs: {shown}")
        if delay >= needed and (len(set(words)) != 1 or words[0] == 0):
            run.problem(f"commit {delay} cycles ahead: residuals of beats 0 to 4 differ or are 0: {shown}")

    # Every sector cancels its channel's interference over every block after its first beats
    worst = []
    for index, (setting, count, note) in enumerate(run.plan):
        first = run.first[index]
        for block in range(MARGIN_BEATS, count - BLOCK_BEATS + 1, BLOCK_BEATS):
            residual_power = 0
            sample_power = 0
            for beat in range(first + block, first + block + BLOCK_BEATS):
                residual = scenario.detected[beat][2]
                data = run.sent[beat][0]
                for lane in range(4):
                    residual_power += signed(residual >> (8 * lane), 8) ** 2
                    sample_power += signed(data >> (8 * lane), 8) ** 2
            ratio = residual_power / sample_power
            worst.append(ratio)
            if ratio >= CANCELLED:
                run.problem(f"{note}: residual power {ratio:.2f} of the sample power from beat {block}")
    print(f"  residual power {min(worst):.2f} to {max(worst):.2f} of the sample power over {len(worst)} blocks")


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
    "handover": (handover, 12),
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
