from .symbol_table import build_table

INPUT_KEYS = (
    "rst_n", "ctl_rst_n", "test_mode",
    "smp_valid", "smp_start", "smp_data",
    "fill_tvalid", "fill_tlast", "fill_tdata",
    "axil_awvalid", "axil_awaddr", "axil_wvalid", "axil_wdata", "axil_bready",
    "axil_arvalid", "axil_araddr", "axil_rready",
)
IGNORED_KEYS = frozenset(("scan_en", "scan_in"))

SECTOR_BEATS = 8192
SECTOR_POSITIONS = 32768
SECTOR_WORDS = 2048
QUEUE_PLACES = 12
SECTOR_BITS = 5                 # sector numbers, compared as signed differences of this width
SECTOR_MASK = (1 << SECTOR_BITS) - 1
SCALE_FACTORS = (16, 14, 13, 12)
LLR_ZERO = (0, 64)
OKAY = 0
SLVERR = 2

# Register addresses
ADDRESS_TAP_COUNT = 0x00
ADDRESS_COMMAND = 0x04
ADDRESS_STATUS = 0x08
ADDRESS_OFFSET = 0x0C
ADDRESS_SCALE = 0x10
ADDRESS_STEP = 0x14
ADDRESS_INIT_TAP = 0x40
ADDRESS_SNAP_TAP = 0x80

DEFAULT_OFFSET = 0
DEFAULT_SCALE = 0
DEFAULT_STEP = 4

ACCUMULATOR_MIN = -(1 << 22)
ACCUMULATOR_MAX = (1 << 22) - 1


def _signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def _sector_difference(later, earlier):
    return _signed(later - earlier, SECTOR_BITS)


class ItiModel:
    """Cycle-accurate, bit-exact model of iti_canceller at its ports.

    step() takes the inputs of one clk cycle and advances to the next clk edge; ctl_clk edges are the even clk edges.
    """

    def __init__(self, taps=9):
        if not 7 <= taps <= 11:
            raise ValueError(f"taps must be 7 to 11, not {taps}")
        self.taps = taps
        self.nwin = (taps + 3 + 3) // 4
        self.npos = 4 * self.nwin
        self.nent = SECTOR_BEATS + self.nwin - 1
        self.center = taps // 2
        self.cycle = 0

        # Mapper tables by scale code, indexed by the raw LLR byte
        symbols, variances = build_table()
        self.mapper = []
        for factor in SCALE_FACTORS:
            table = []
            for byte in range(256):
                llr = max(_signed(byte, 8), -127)
                scaled = (llr * factor) >> 4
                magnitude = abs(scaled)
                sign = -1 if scaled < 0 else 1
                table.append((sign * symbols[magnitude], variances[magnitude]))
            self.mapper.append(table)

        # Reset synchronizers after a long assertion of both pins
        self.core_sync = [0, 0]
        self.core_late = 1
        self.control_sync = [0, 0]
        self.control_late = 1
        self.control_main_last = 1

        # LLR buffer, not reset, with the raw LLR bytes of each word
        self.memory = [[0] * 16 for _ in range(SECTOR_WORDS)]

        self._reset_control_domain()
        self.committed = (DEFAULT_OFFSET, DEFAULT_SCALE, DEFAULT_STEP, (0,) * taps)
        self.commit_outstanding = 0
        self._reset_command_copies()
        self._reset_core()

    # RESET STATES

    def _reset_control_domain(self):
        taps = self.taps
        self.write_ready = 0
        self.bvalid = 0
        self.bresp = OKAY
        self.arready = 0
        self.rvalid = 0
        self.rdata = 0
        self.rresp = OKAY
        self.shadow_offset = DEFAULT_OFFSET
        self.shadow_scale = DEFAULT_SCALE
        self.shadow_step = DEFAULT_STEP
        self.shadow_taps = [0] * taps
        self.toggle_commit = 0
        self.toggle_snapshot = 0
        self.toggle_clear_underrun = 0
        self.toggle_clear_framing = 0

    def _reset_command_copies(self):
        self.seen_commit = 0
        self.seen_snapshot = 0
        self.seen_clear_underrun = 0
        self.seen_clear_framing = 0
        self.snapshot_held = 0

    def _reset_core(self):
        taps = self.taps
        nwin = self.nwin

        # Core control
        self.taken_taps = (0,) * taps
        self.taken_step = DEFAULT_STEP
        self.snapshot = (0,) * taps
        self.flag_underrun = 0
        self.flag_framing = 0

        # Datapath
        self.in_valid = 0
        self.in_start = 0
        self.in_data = 0
        self.accumulators = [0] * taps
        self.active_step = DEFAULT_STEP
        self.update_pipe = [None, None, None, None]
        self.det_pipe = [(0, 0, 0, 0)] * 3

        # Sample side
        self.sample_sector = SECTOR_MASK
        self.sample_beats = 0
        self.window_symbols = [0] * self.npos
        self.window_variances = [64] * self.npos
        self.first_window = [None] * (nwin + 1)
        self.queue = []

        # Reader, placed at the end of the last sector number so that its first action is a begin of sector 0
        self.reader_sector = SECTOR_MASK
        self.reader_next = self.nent
        self.reader_offset = DEFAULT_OFFSET
        self.reader_scale = DEFAULT_SCALE
        self.stage_bank = []
        self.stage_word = []
        self.stage_align = []

        # Fill
        self.skid = []
        self.fill_ready = 0
        self.fill_word = 0
        self.fill_sector = 0

    # PORTS

    def outputs(self):
        det_valid, det_start, residual, variance = self.det_pipe[2]
        return {
            "det_valid": det_valid,
            "det_start": det_start,
            "det_residual": residual,
            "det_variance": variance,
            "fill_tready": self.fill_ready,
            "axil_awready": self.write_ready,
            "axil_wready": self.write_ready,
            "axil_bvalid": self.bvalid,
            "axil_bresp": self.bresp,
            "axil_arready": self.arready,
            "axil_rvalid": self.rvalid,
            "axil_rdata": self.rdata,
            "axil_rresp": self.rresp,
        }

    # INTROSPECTION

    def flags(self):
        return {"underrun": self.flag_underrun, "framing": self.flag_framing}

    def live_taps(self):
        return [(accumulator >> 7) & 0xFFFF for accumulator in self.accumulators]

    def sector_state(self):
        return {
            "sample_sector": self.sample_sector,
            "sample_beats": self.sample_beats,
            "reader_sector": self.reader_sector,
            "reader_next": self.reader_next,
            "fill_sector": self.fill_sector,
            "fill_word": self.fill_word,
            "queue": len(self.queue),
            "first_window": sum(slot is not None for slot in self.first_window),
            "committed": self.committed,
            "pending": self._pending(),
        }

    # CROSSING LEVELS

    def _pending(self):
        # A commit counts from its toggle until the take, including a second commit before the take
        return (self.toggle_commit ^ self.seen_commit) | self.commit_outstanding

    def _busy(self):
        return (self.toggle_snapshot ^ self.seen_snapshot) | self.snapshot_held

    # CLOCK EDGE

    def step(self, inp):
        for key in INPUT_KEYS:
            if key not in inp:
                raise KeyError(f"input {key} missing in cycle {self.cycle}")
        for key in inp:
            if key not in INPUT_KEYS and key not in IGNORED_KEYS:
                raise KeyError(f"unknown input {key} in cycle {self.cycle}")

        # Resets of this cycle
        if inp["test_mode"]:
            core_early = core_main = int(not inp["rst_n"])
            control_early = control_main = int(not inp["ctl_rst_n"])
        else:
            core_early = 1 - self.core_sync[1]
            core_main = self.core_late
            control_early = 1 - self.control_sync[1]
            control_main = self.control_late
        control_edge = (self.cycle + 1) % 2 == 0

        # Core levels as the control domain sees them in this cycle
        pending = self._pending()
        busy = self._busy()
        status = self.flag_underrun | (self.flag_framing << 1)
        snapshot = self.snapshot

        self._core_edge(inp, core_early, core_main, control_main)
        if control_edge:
            self._control_edge(inp, control_early, control_main, pending, busy, status, snapshot)

            self.control_late = 1 - self.control_sync[1]
            self.control_sync = [inp["ctl_rst_n"] & 1, self.control_sync[0]]
        self.core_late = 1 - self.core_sync[1]
        self.core_sync = [inp["rst_n"] & 1, self.core_sync[0]]
        self.cycle += 1

    # CONTROL DOMAIN

    def _control_edge(self, inp, early, main, pending, busy, status, snapshot):
        if main:
            self._reset_control_domain()
            return
        write_ready = self.write_ready
        bvalid = self.bvalid
        arready = self.arready
        rvalid = self.rvalid

        # Read channel, ahead of a write at the same edge
        if arready and inp["axil_arvalid"]:
            self.rvalid = 1
            self.rdata, self.rresp = self._register_read(inp["axil_araddr"] & 0xFC, pending, busy, status, snapshot)
        elif rvalid and inp["axil_rready"]:
            self.rvalid = 0
        self.arready = int(not early and not arready and not rvalid and inp["axil_arvalid"])

        # Write channel
        if write_ready and inp["axil_awvalid"] and inp["axil_wvalid"]:
            self.bvalid = 1
            self.bresp = self._register_write(inp["axil_awaddr"] & 0xFC, inp["axil_wdata"] & 0xFFFFFFFF)
        elif bvalid and inp["axil_bready"]:
            self.bvalid = 0
        self.write_ready = int(not early and not write_ready and not bvalid
                               and inp["axil_awvalid"] and inp["axil_wvalid"])

    def _register_write(self, address, data):
        taps = self.taps
        if address == ADDRESS_COMMAND:
            self.toggle_commit ^= data & 1
            self.toggle_snapshot ^= (data >> 1) & 1
        elif address == ADDRESS_STATUS:
            self.toggle_clear_underrun ^= data & 1
            self.toggle_clear_framing ^= (data >> 1) & 1
        elif address == ADDRESS_OFFSET:
            self.shadow_offset = data & 0xFFF
        elif address == ADDRESS_SCALE:
            self.shadow_scale = data & 0x3
        elif address == ADDRESS_STEP:
            self.shadow_step = data & 0x7
        elif ADDRESS_INIT_TAP <= address < ADDRESS_INIT_TAP + 4 * taps:
            self.shadow_taps[(address - ADDRESS_INIT_TAP) >> 2] = data & 0xFFFF
        else:
            return SLVERR
        return OKAY

    def _register_read(self, address, pending, busy, status, snapshot):
        taps = self.taps
        if address == ADDRESS_TAP_COUNT:
            return taps, OKAY
        if address == ADDRESS_COMMAND:
            return pending | (busy << 1), OKAY
        if address == ADDRESS_STATUS:
            return status, OKAY
        if address == ADDRESS_OFFSET:
            return self.shadow_offset, OKAY
        if address == ADDRESS_SCALE:
            return self.shadow_scale, OKAY
        if address == ADDRESS_STEP:
            return self.shadow_step, OKAY
        if ADDRESS_INIT_TAP <= address < ADDRESS_INIT_TAP + 4 * taps:
            return self.shadow_taps[(address - ADDRESS_INIT_TAP) >> 2], OKAY
        if ADDRESS_SNAP_TAP <= address < ADDRESS_SNAP_TAP + 4 * taps:
            return snapshot[(address - ADDRESS_SNAP_TAP) >> 2], OKAY
        return 0, SLVERR

    # CORE DOMAIN

    def _core_edge(self, inp, early, main, control_main):
        # Command detection, masked from the second core cycle of a control reset; a core reset does not stop it
        detect = not (control_main and self.control_main_last)
        self.control_main_last = control_main
        commit_seen = detect and self.toggle_commit != self.seen_commit
        snapshot_seen = detect and self.toggle_snapshot != self.seen_snapshot
        clear_underrun = detect and self.toggle_clear_underrun != self.seen_clear_underrun
        clear_framing = detect and self.toggle_clear_framing != self.seen_clear_framing
        if commit_seen:
            next_set = (self.shadow_offset, self.shadow_scale, self.shadow_step, tuple(self.shadow_taps))
        else:
            next_set = self.committed

        take = 0
        if main:
            self._reset_core()
        else:
            snapshot_now = snapshot_seen or self.snapshot_held
            take = self._core_logic(inp, commit_seen, snapshot_now, clear_underrun, clear_framing, next_set)

        # Committed set and command copies
        if main and control_main:
            self.committed = (DEFAULT_OFFSET, DEFAULT_SCALE, DEFAULT_STEP, (0,) * self.taps)
        else:
            self.committed = next_set
        if control_main:
            self._reset_command_copies()
        else:
            if commit_seen:
                self.seen_commit = self.toggle_commit
            if snapshot_seen:
                self.seen_snapshot = self.toggle_snapshot
            # A snapshot seen during a core reset waits for the first cycle after it
            self.snapshot_held = int(bool(main) and (self.snapshot_held or snapshot_seen))
            if clear_underrun:
                self.seen_clear_underrun = self.toggle_clear_underrun
            if clear_framing:
                self.seen_clear_framing = self.toggle_clear_framing
        # A seen commit is held until the take, through a reset of either domain alone
        if main and control_main:
            self.commit_outstanding = 0
        else:
            self.commit_outstanding = int((self.commit_outstanding or commit_seen) and not take)

        # Ready flop, low through the early and the main reset
        if early or main:
            self.fill_ready = 0
        else:
            self.fill_ready = int(len(self.skid) < 2)

    def _core_logic(self, inp, commit_seen, snapshot_seen, clear_underrun, clear_framing, next_set):
        taps = self.taps
        nwin = self.nwin
        nent = self.nent
        queue = self.queue
        sample_sector = self.sample_sector
        sample_beats = self.sample_beats
        inside = 1 <= sample_beats < SECTOR_BEATS
        beat_valid = self.in_valid
        beat_start = self.in_start
        reader_sector = self.reader_sector
        reader_next = self.reader_next
        base = _signed(self.reader_offset, 12) - self.center

        # FILL DECISION, from the state at the start of the cycle; the fill wins its bank
        skid = self.skid
        fill_bank = None
        if skid:
            word = self.fill_word
            old_sector = (self.fill_sector - 1) & SECTOR_MASK
            reader_ahead = _sector_difference(self.reader_sector, old_sector)
            if self.reader_next >= nent:
                passed = SECTOR_WORDS
            else:
                passed = min(max((base + 4 * self.reader_next) >> 4, 0), SECTOR_WORDS)
            reader_past = reader_ahead > 0 or (reader_ahead == 0 and passed > word)
            sample_past = _sector_difference(sample_sector, old_sector) >= 0
            if reader_past and sample_past:
                fill_bank = word & 7

        # READER
        take = 0
        restart = 0
        issued = []
        if beat_start and reader_sector == sample_sector:
            # Forced begin keeps the set that the reader has
            reader_sector = (sample_sector + 1) & SECTOR_MASK
            reader_next = nwin + 1
        elif commit_seen and not inside and not beat_start:
            restart = 1
            take = 1
            reader_sector = (sample_sector + 1) & SECTOR_MASK
            reader_next = 0
        elif reader_next >= nent:
            take = 1
            reader_sector = (reader_sector + 1) & SECTOR_MASK
            reader_next = 0
        else:
            started = reader_sector == sample_sector
            if started:
                first_untaken = min(sample_beats + nwin, nent)
            else:
                first_untaken = 0
            first = max(reader_next, first_untaken)
            stages = (self.stage_bank, self.stage_word, self.stage_align)
            in_flight = sum(entry[2] for stage in stages for entry in stage)
            room = QUEUE_PLACES - len(queue) - in_flight
            fill_ahead = _sector_difference(self.fill_sector, reader_sector)
            fill_word = self.fill_word
            count = 0
            for index in (first, first + 1):
                if index >= nent:
                    break
                low = max(base + 4 * index, 0)
                high = min(base + 4 * index + 3, SECTOR_POSITIONS - 1)
                if low <= high and not (fill_ahead > 0 or (fill_ahead == 0 and fill_word > high >> 4)):
                    break
                if low <= high and fill_bank is not None and any((word & 7) == fill_bank for word in range(low >> 4, (high >> 4) + 1)):
                    break
                to_queue = int(started or index > nwin)
                if to_queue:
                    if room < 1:
                        break
                    room -= 1
                issued.append((index, to_queue))
                count += 1
            reader_next = first + count

            # Entry data, read from the banks in this cycle
            if issued:
                table = self.mapper[self.reader_scale]
                memory = self.memory
                entries = []
                for index, to_queue in issued:
                    position = base + 4 * index
                    symbols = []
                    variances = []
                    for lane_position in range(position, position + 4):
                        if 0 <= lane_position < SECTOR_POSITIONS:
                            symbol, variance = table[memory[lane_position >> 4][lane_position & 15]]
                        else:
                            symbol, variance = LLR_ZERO
                        symbols.append(symbol)
                        variances.append(variance)
                    entries.append((reader_sector, index, to_queue, symbols, variances))
                issued = entries

        # FILL WRITE
        framing_event = 0
        if fill_bank is not None:
            word = self.fill_word
            data, last = skid.pop(0)
            self.memory[word] = data
            if last != (word == SECTOR_WORDS - 1):
                framing_event = 1
            if last or word == SECTOR_WORDS - 1:
                self.fill_word = 0
                self.fill_sector = (self.fill_sector + 1) & SECTOR_MASK
            else:
                self.fill_word = word + 1

        # SAMPLE SIDE
        underrun_event = 0
        window_symbols = self.window_symbols
        window_variances = self.window_variances
        if beat_start:
            first_window = self.first_window
            slots = []
            for slot in first_window:
                if slot is None:
                    underrun_event = 1
                    slots.append(([0] * 4, [64] * 4))
                else:
                    slots.append(slot)
            beat_symbols = []
            beat_variances = []
            for symbols, variances in slots[:nwin]:
                beat_symbols += symbols
                beat_variances += variances
            new_symbols = []
            new_variances = []
            for symbols, variances in slots[1:]:
                new_symbols += symbols
                new_variances += variances
            self.window_symbols = new_symbols
            self.window_variances = new_variances
            self.first_window = [None] * (nwin + 1)
            queue = [entry for entry in queue if entry[0] != sample_sector]
            sample_sector = (sample_sector + 1) & SECTOR_MASK
            sample_beats = 1
        else:
            beat_symbols = window_symbols
            beat_variances = window_variances
            if beat_valid and inside:
                if sample_beats < SECTOR_BEATS - 1:
                    wanted = sample_beats + nwin
                    if queue and queue[0][0] == sample_sector:
                        entry = queue.pop(0)
                        if entry[1] != wanted:
                            raise AssertionError(f"queue head is entry {entry[1]}, beat wants {wanted}")
                        symbols, variances = entry[3], entry[4]
                    else:
                        underrun_event = 1
                        symbols, variances = [0] * 4, [64] * 4
                    self.window_symbols = window_symbols[4:] + symbols
                    self.window_variances = window_variances[4:] + variances
                else:
                    self.window_symbols = [0] * self.npos
                    self.window_variances = [64] * self.npos
                sample_beats += 1
        self.sample_sector = sample_sector
        self.sample_beats = sample_beats

        # ARRIVALS
        if restart:
            queue = []
            self.first_window = [None] * (nwin + 1)
            self.stage_bank = []
            self.stage_word = []
            self.stage_align = []
        else:
            arriving = self.stage_align
            if arriving:
                next_sector = (sample_sector + 1) & SECTOR_MASK
                first_untaken = min(sample_beats + nwin, nent)
                for entry in arriving:
                    sector, index = entry[0], entry[1]
                    if sector == next_sector:
                        if index <= nwin:
                            self.first_window[index] = (entry[3], entry[4])
                        else:
                            queue.append(entry)
                    elif sector == sample_sector and sample_beats >= 1 and index >= first_untaken:
                        queue.append(entry)
            if len(queue) > QUEUE_PLACES:
                raise AssertionError(f"queue holds {len(queue)} entries")
            self.stage_align = self.stage_word
            self.stage_word = self.stage_bank
        self.stage_bank = issued
        self.queue = queue
        self.reader_sector = reader_sector
        self.reader_next = reader_next

        # DATAPATH
        accumulators = self.accumulators
        if snapshot_seen:
            self.snapshot = tuple((accumulator >> 7) & 0xFFFF for accumulator in accumulators)
        det_entry = (0, 0, 0, 0)
        update = None
        if beat_valid:
            if beat_start:
                tap_values = [_signed(tap, 16) >> 6 for tap in self.taken_taps]
            else:
                tap_values = [accumulator >> 13 for accumulator in accumulators]
            squares = [tap * tap for tap in tap_values]
            data = self.in_data
            residual_word = 0
            variance_word = 0
            signs = []
            for lane in range(4):
                sample = _signed(data >> (8 * lane), 8)
                estimate = 0
                spread = 0
                for tap in range(taps):
                    estimate += (tap_values[tap] * beat_symbols[lane + tap]) >> 4
                    spread += (squares[tap] * beat_variances[lane + tap]) >> 10
                residual = (64 * sample - estimate + 32) >> 6
                residual = min(max(residual, -128), 127)
                variance = min((spread + 2) >> 2, 63)
                residual_word |= (residual & 0xFF) << (8 * lane)
                variance_word |= variance << (6 * lane)
                signs.append(1 if residual >= 0 else -1)
            det_entry = (1, beat_start, residual_word, variance_word)
            update = [sum(signs[lane] * beat_symbols[lane + tap] for lane in range(4)) for tap in range(taps)]
            if not any(update):
                update = None
        pipe = self.det_pipe
        self.det_pipe = [det_entry, pipe[0], pipe[1]]

        # Tap update, or the start beat's load, which wins and drops the updates in flight
        if beat_start:
            self.accumulators = [_signed(tap, 16) << 7 for tap in self.taken_taps]
            self.active_step = self.taken_step
            self.update_pipe = [update, None, None, None]
        else:
            pipe = self.update_pipe
            landing = pipe[3]
            if landing is not None:
                shift = 7 - self.active_step
                self.accumulators = [
                    min(max(accumulator + (change << shift), ACCUMULATOR_MIN), ACCUMULATOR_MAX)
                    for accumulator, change in zip(accumulators, landing)
                ]
            self.update_pipe = [update, pipe[0], pipe[1], pipe[2]]

        # Take of the committed set
        if take:
            self.reader_offset = next_set[0]
            self.reader_scale = next_set[1]
            self.taken_step = next_set[2]
            self.taken_taps = next_set[3]

        # Sticky flags, where an event wins over a clear
        self.flag_underrun = int(underrun_event or (self.flag_underrun and not clear_underrun))
        self.flag_framing = int(framing_event or (self.flag_framing and not clear_framing))

        # Input register and fill acceptance
        valid = inp["smp_valid"] & 1
        self.in_valid = valid
        self.in_start = valid & inp["smp_start"] & 1
        self.in_data = inp["smp_data"] & 0xFFFFFFFF
        if self.fill_ready and inp["fill_tvalid"]:
            tdata = inp["fill_tdata"]
            skid.append(([(tdata >> (8 * lane)) & 0xFF for lane in range(16)], inp["fill_tlast"] & 1))
        return take
