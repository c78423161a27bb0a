# ============================================================================
# loure_tical_model.py   bit-exact reference model of loure-tical
# ============================================================================

import os

# ----------------------------------------------------------------------------
# Register map
# ----------------------------------------------------------------------------

ID_VALUE        = 0x4C540101

ADDR_ID          = 0x0000
ADDR_CTRL        = 0x0001
ADDR_STATUS      = 0x0002
ADDR_ERROR       = 0x0003
ADDR_AVG_CFG     = 0x0004
ADDR_STEP        = 0x0005
ADDR_PASS_COUNT  = 0x0006
ADDR_PASS_CYCLES = 0x0007
ADDR_SWAP_COUNT  = 0x0008
ADDR_OFFSET      = 0x0010
ADDR_GAIN        = 0x0014
ADDR_SKEW        = 0x0018
ADDR_POLY        = 0x0020
ADDR_SHADOW      = 0x0040
ADDR_SHADOW_OFF  = 0x0060
ADDR_TEMPLATE    = 0x1000
ADDR_AVERAGE     = 0x2000
ADDR_HISTORY     = 0x3000

CTRL_LOOP        = 0x1
CTRL_SWAP        = 0x2
CTRL_CANCEL      = 0x4

ERROR_SHADOW     = 0x1
ERROR_SWAP       = 0x2
ERROR_AVERAGER   = 0x4

STEP_MASK        = 0x003F3F3F

IDLE, ACCUMULATE, DRAIN, PASS, WAIT = range(5)

PATHS            = 4
ENTRIES          = 512
HISTORY_WORDS    = 256
POLL_LIMIT       = 200000
MISSED_LIMIT     = 65535
SWAP_COUNT_MASK  = 0xFFFF

OP_END, OP_WRITE, OP_READ, OP_POLL, OP_WAIT, OP_STREAM = range(6)


# ----------------------------------------------------------------------------
# Number formats
# ----------------------------------------------------------------------------

def saturate(value, bits):
    high = (1 << (bits - 1)) - 1
    low = -(1 << (bits - 1))
    return max(low, min(high, value))


def sign_extend(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        value -= 1 << bits
    return value


def word(value):
    return value & 0xFFFFFFFF


def correct_sample(code, offset):
    return saturate(4 * code - offset, 14)


def centre_tap(taps):
    return (taps + 1) // 2 - 1


def fir_output(window, centre, coefficients):
    # window[centre] is the sample being corrected
    start = centre - centre_tap(len(coefficients))
    total = 0
    for j, coefficient in enumerate(coefficients):
        total += coefficient * window[start + j]
    return saturate((total + 128) >> 8, 14)


def pack_samples(values, bits):
    packed = 0
    for p, value in enumerate(values):
        packed |= (value & ((1 << bits) - 1)) << (bits * p)
    return packed


def unpack_samples(packed, bits):
    return [sign_extend(packed >> (bits * p), bits) for p in range(PATHS)]


# ----------------------------------------------------------------------------
# Implementation latencies
# ----------------------------------------------------------------------------

class Timing:
    """Latencies that the interface bounds but does not fix.

    Case files must give the same results for every setting inside the
    bounds, so the generator runs each case at two settings.
    """

    def __init__(self, accumulate_delay=1, pass_delay=23, pass_length=2200,
                 access_cycles=12):
        self.accumulate_delay = accumulate_delay
        self.pass_delay = pass_delay
        self.pass_length = pass_length
        self.access_cycles = access_cycles


SLOW_TIMING = Timing(accumulate_delay=1, pass_delay=23, pass_length=2200,
                     access_cycles=12)
FAST_TIMING = Timing(accumulate_delay=3, pass_delay=8, pass_length=2049,
                     access_cycles=45)


class ModelError(Exception):
    pass


# ----------------------------------------------------------------------------
# Block model
# ----------------------------------------------------------------------------

class EstimatorState:

    def __init__(self, offsets, gains, skews):
        self.offsets = list(offsets)
        self.gains = list(gains)
        self.skews = list(skews)

    def copy(self):
        return EstimatorState(self.offsets, self.gains, self.skews)


class Model:

    def __init__(self, taps=6, timing=None):
        if not 4 <= taps <= 8:
            raise ModelError("TAPS must be 4 to 8")
        self.taps = taps
        self.centre = centre_tap(taps)
        self.timing = timing or SLOW_TIMING

        # memories keep their contents through a reset
        self.template = [[None] * ENTRIES for _ in range(PATHS)]
        self.average = [[None] * ENTRIES for _ in range(PATHS)]
        self.history = [None] * HISTORY_WORDS

        self.events = []
        self.reset()

    # ------------------------------------------------------------------------
    # Reset state
    # ------------------------------------------------------------------------

    def identity_taps(self):
        taps = [0] * self.taps
        taps[self.centre] = 256
        return taps

    def reset(self):
        self.cycle = 0
        self.cycles_since_reset = 0

        self.active_offsets = [0] * PATHS
        self.active_taps = [self.identity_taps() for _ in range(PATHS)]
        self.shadow_offsets = [0] * PATHS
        self.shadow_taps = [self.identity_taps() for _ in range(PATHS)]
        self.committed = EstimatorState([0] * PATHS, [0x4000] * PATHS, [0] * PATHS)
        self.candidate = None

        self.poly = [[0, 0, 0] for _ in range(self.taps)]
        self.poly[self.centre][0] = 0x4000

        self.loop = 0
        self.error = 0
        self.aborted = 0
        self.avg_k = 0
        self.avg_delay = 0
        self.step_shifts = 0
        self.pass_count = 0
        self.pass_cycles = 0
        self.swap_count = 0
        self.missed = 0

        self.state = IDLE
        self.pending = False
        self.entry_cycle = None
        self.scheduled_entry = None
        self.latched_k = 0
        self.latched_delay = 0
        self.latched_step = 0
        self.windows_started = 0
        self.window = None
        self.pass_entry = None
        self.wait_entry = None
        self.pass_result = None

        # pipeline holds captured zeros
        self.samples = [[0] * PATHS, [0] * PATHS]
        self.previous_taps = self.active_taps

    def log(self, kind, value=None):
        self.events.append((self.cycle, kind, value))

    # ------------------------------------------------------------------------
    # One cycle of smp_clk
    # ------------------------------------------------------------------------

    def step(self, data=0, frame=0, mark=0):
        """Run one cycle. Returns cor_data of the previous input cycle."""
        c = self.cycle

        # record start
        # Control accesses run only between stream segments, so a swap made
        # pending by the port is always pending well before the frame.
        if frame and self.pending:
            self.swap()

        # scheduled transitions
        if self.state == IDLE and self.scheduled_entry == c:
            self.scheduled_entry = None
            if self.loop and not self.pending:
                self.enter_accumulate()
        elif self.state == DRAIN and c == self.pass_entry:
            self.enter_pass()
        elif self.state == PASS and c == self.wait_entry:
            self.enter_wait()

        # capture and offset
        codes = unpack_samples(data, 12)
        current = [correct_sample(codes[p], self.active_offsets[p])
                   for p in range(PATHS)]

        # FIR for the previous cycle
        window = self.samples[0] + self.samples[1] + current
        outputs = [fir_output(window, PATHS + p, self.previous_taps[p])
                   for p in range(PATHS)]
        self.samples = [self.samples[1], current]
        self.previous_taps = self.active_taps

        # averager
        if self.window is not None:
            self.accumulate(c - 1, outputs)
        if mark:
            self.marker(c)

        # sequencer
        if self.state == IDLE:
            if self.loop and not self.pending and self.scheduled_entry is None:
                self.scheduled_entry = c + self.timing.accumulate_delay
        elif self.state == ACCUMULATE:
            if self.windows_started == 1 << self.latched_k:
                start, _ = self.window
                if c == start + self.latched_delay + ENTRIES - 1:
                    self.state = DRAIN
                    self.pass_entry = c + self.timing.pass_delay
                    self.log("drain")

        self.cycle += 1
        self.cycles_since_reset += 1
        return pack_samples(outputs, 14)

    def idle(self, cycles):
        for _ in range(cycles):
            self.step()

    @property
    def valid(self):
        return 1 if self.cycles_since_reset >= 9 else 0

    # ------------------------------------------------------------------------
    # Coefficient swap
    # ------------------------------------------------------------------------

    def swap(self):
        self.active_offsets = list(self.shadow_offsets)
        self.active_taps = [list(taps) for taps in self.shadow_taps]
        self.pending = False
        if self.candidate is not None:
            self.committed = self.candidate
            self.candidate = None
        if self.state == WAIT:
            self.state = IDLE
        self.swap_count = (self.swap_count + 1) & SWAP_COUNT_MASK
        self.log("swap")

    # ------------------------------------------------------------------------
    # Averager
    # ------------------------------------------------------------------------

    def enter_accumulate(self):
        self.state = ACCUMULATE
        self.entry_cycle = self.cycle
        self.latched_k = self.avg_k
        self.latched_delay = self.avg_delay
        self.windows_started = 0
        self.window = None
        self.log("accumulate")

    def window_open(self, c):
        if self.window is None:
            return False
        start, _ = self.window
        return start <= c <= start + self.latched_delay + ENTRIES - 1

    def marker(self, c):
        if self.state != ACCUMULATE:
            self.log("marker ignored")
            return
        if c == self.entry_cycle or self.window_open(c):
            self.missed = min(self.missed + 1, MISSED_LIMIT)
            self.log("marker missed")
            return
        if self.windows_started < 1 << self.latched_k:
            self.window = (c, self.windows_started == 0)
            self.windows_started += 1
            self.log("window", self.windows_started)

    def accumulate(self, c, outputs):
        start, first = self.window
        entry = c - start - self.latched_delay
        if not 0 <= entry < ENTRIES:
            return
        for p in range(PATHS):
            if first:
                value = outputs[p]
            else:
                previous = self.average[p][entry]
                if previous is None:
                    raise ModelError("averager adds to an unwritten entry")
                value = sign_extend(previous + outputs[p], 32)
            self.average[p][entry] = value

    # ------------------------------------------------------------------------
    # Estimator pass
    # ------------------------------------------------------------------------

    def enter_pass(self):
        self.state = PASS
        self.latched_step = self.step_shifts
        self.wait_entry = self.cycle + self.timing.pass_length
        self.pass_result = self.estimate(self.committed, self.latched_k,
                                         self.latched_step)
        self.log("pass")

    def estimate(self, start, k, step_shifts):
        offset_shift = step_shifts & 0x3F
        gain_shift = (step_shifts >> 8) & 0x3F
        skew_shift = (step_shifts >> 16) & 0x3F
        state = start.copy()
        sums = []
        taps = []
        for p in range(PATHS):
            s0 = s1 = s2 = 0
            for i in range(ENTRIES):
                average = self.average[p][i]
                template = self.template[p][i]
                if average is None or template is None:
                    raise ModelError("pass reads an unwritten entry of path %d" % p)
                expected = sign_extend(template, 16)
                derivative = sign_extend(template >> 16, 16)
                residual = (average >> k) - expected
                s0 += residual
                s1 += residual * expected
                s2 += residual * derivative
            for total in (s0, s1, s2):
                if not -(1 << 47) <= total < 1 << 47:
                    raise ModelError("estimator sum exceeds 48 bits")

            state.offsets[p] = saturate(start.offsets[p] + (s0 >> offset_shift), 14)
            state.gains[p] = saturate(start.gains[p] - (s1 >> gain_shift), 16)
            state.skews[p] = saturate(start.skews[p] - (s2 >> skew_shift), 16)
            taps.append(self.map_taps(state.gains[p], state.skews[p]))
            sums.append((s0, s1, s2))
        return state, taps, sums

    def map_taps(self, gain, skew):
        square = (skew * skew) >> 15
        taps = []
        for j in range(self.taps):
            p0, p1, p2 = (sign_extend(value, 16) for value in self.poly[j])
            value = p0 + ((p1 * skew) >> 15) + ((p2 * square) >> 15)
            taps.append(saturate((gain * value + (1 << 19)) >> 20, 10))
        return taps

    def enter_wait(self):
        state, taps, sums = self.pass_result
        self.pass_result = None

        # shadow set
        self.shadow_offsets = list(state.offsets)
        self.shadow_taps = taps

        # history record
        self.pass_count = word(self.pass_count + 1)
        self.pass_cycles = self.timing.pass_length
        record = [0] * 16
        record[0] = self.pass_count
        for p in range(PATHS):
            record[1 + p] = ((state.gains[p] & 0xFFFF) << 16) | (state.offsets[p] & 0xFFFF)
            record[5 + p] = word(state.skews[p])
            record[9 + p] = word(sums[p][0])
        record[13] = (self.latched_k & 0xF) | ((self.latched_step & STEP_MASK) << 8)
        base = 16 * (self.pass_count % 16)
        self.history[base:base + 16] = record

        self.candidate = state
        self.pending = True
        self.state = WAIT
        self.log("wait")

    # ------------------------------------------------------------------------
    # Control port
    # ------------------------------------------------------------------------

    def decode(self, address):
        """Returns (name, index) or (None, None) for an unmapped address."""
        if address <= ADDR_SWAP_COUNT:
            names = ["ID", "CTRL", "STATUS", "ERROR", "AVG_CFG", "STEP",
                     "PASS_COUNT", "PASS_CYCLES", "SWAP_COUNT"]
            return names[address], 0
        if 0x0010 <= address < 0x001C:
            names = ["OFFSET", "GAIN", "SKEW"]
            return names[(address - 0x0010) // 4], address % 4
        if 0x0020 <= address < 0x0040:
            j, c = divmod(address - ADDR_POLY, 4)
            if c < 3 and j < self.taps:
                return "POLY", (j, c)
        if 0x0040 <= address < 0x0060:
            p, j = divmod(address - ADDR_SHADOW, 8)
            if j < self.taps:
                return "SHADOW", (p, j)
        if 0x0060 <= address < 0x0064:
            return "SHADOW_OFF", address - ADDR_SHADOW_OFF
        if 0x1000 <= address < 0x1800:
            return "TEMPLATE", divmod(address - ADDR_TEMPLATE, ENTRIES)
        if 0x2000 <= address < 0x2800:
            return "AVERAGE", divmod(address - ADDR_AVERAGE, ENTRIES)
        if 0x3000 <= address < 0x3100:
            return "HISTORY", address - ADDR_HISTORY
        return None, None

    def shadow_writable(self):
        return self.state == IDLE and not self.pending

    def hold_for_pass(self):
        while self.state == PASS:
            self.step()

    def access_time(self):
        self.idle(self.timing.access_cycles)

    def write(self, address, data):
        self.access_time()
        name, index = self.decode(address)
        data = word(data)

        if name == "CTRL":
            if data & CTRL_SWAP and data & CTRL_CANCEL:
                raise ModelError("CTRL.SWAP with CTRL.CANCEL has no defined order")
            self.loop = data & CTRL_LOOP
            if data & CTRL_SWAP:
                if self.state == IDLE:
                    self.pending = True
                else:
                    self.error |= ERROR_SWAP
            if data & CTRL_CANCEL and self.pending:
                self.pending = False
                self.candidate = None
                if self.state == WAIT:
                    self.state = IDLE
                self.log("cancel")
        elif name == "ERROR":
            self.error &= ~data
        elif name == "AVG_CFG":
            self.avg_k = min(data & 0xF, 8)
            self.avg_delay = data >> 16
        elif name == "STEP":
            self.step_shifts = data & STEP_MASK
        elif name in ("OFFSET", "GAIN", "SKEW"):
            if not self.shadow_writable():
                self.error |= ERROR_SHADOW
            elif name == "OFFSET":
                self.committed.offsets[index] = sign_extend(data, 14)
            elif name == "GAIN":
                self.committed.gains[index] = sign_extend(data, 16)
            else:
                self.committed.skews[index] = sign_extend(data, 16)
        elif name == "POLY":
            self.hold_for_pass()
            j, c = index
            self.poly[j][c] = data & 0xFFFF
        elif name == "SHADOW":
            if not self.shadow_writable():
                self.error |= ERROR_SHADOW
            else:
                p, j = index
                self.shadow_taps[p] = list(self.shadow_taps[p])
                self.shadow_taps[p][j] = sign_extend(data, 10)
        elif name == "SHADOW_OFF":
            if not self.shadow_writable():
                self.error |= ERROR_SHADOW
            else:
                self.shadow_offsets[index] = sign_extend(data, 14)
        elif name == "TEMPLATE":
            self.hold_for_pass()
            p, i = index
            self.template[p][i] = data

    def read(self, address):
        self.access_time()
        name, index = self.decode(address)

        if name == "ID":
            return ID_VALUE
        if name == "CTRL":
            return self.loop
        if name == "STATUS":
            value = (self.state | (int(self.pending) << 4) | (self.aborted << 5)
                     | (self.valid << 8) | (self.missed << 16))
            self.aborted = 0
            return value
        if name == "ERROR":
            return self.error
        if name == "AVG_CFG":
            return self.avg_k | (self.avg_delay << 16)
        if name == "STEP":
            return self.step_shifts
        if name == "PASS_COUNT":
            return self.pass_count
        if name == "PASS_CYCLES":
            return self.pass_cycles
        if name == "SWAP_COUNT":
            return self.swap_count
        if name == "OFFSET":
            return word(self.committed.offsets[index])
        if name == "GAIN":
            return self.committed.gains[index] & 0xFFFF
        if name == "SKEW":
            return word(self.committed.skews[index])
        if name == "POLY":
            j, c = index
            return self.poly[j][c]
        if name == "SHADOW":
            p, j = index
            return word(self.shadow_taps[p][j])
        if name == "SHADOW_OFF":
            return word(self.shadow_offsets[index])
        if name == "TEMPLATE":
            self.hold_for_pass()
            p, i = index
            return self.defined(self.template[p][i], address)
        if name == "AVERAGE":
            if self.state != IDLE:
                self.error |= ERROR_AVERAGER
                return 0
            p, i = index
            return word(self.defined(self.average[p][i], address))
        if name == "HISTORY":
            return self.defined(self.history[index], address)
        return 0

    @staticmethod
    def defined(value, address):
        if value is None:
            raise ModelError("read of unwritten memory at 0x%04x" % address)
        return value

    def poll(self, address, data, mask, limit=POLL_LIMIT):
        start = self.cycle
        while (self.read(address) & mask) != (data & mask):
            if self.cycle - start > limit:
                raise ModelError("poll of 0x%04x timed out" % address)


# ----------------------------------------------------------------------------
# Case files
# ----------------------------------------------------------------------------

def read_hex(path):
    values = []
    with open(path) as handle:
        for line in handle:
            line = line.strip()
            if line and not line.startswith("//"):
                values.append(int(line, 16))
    return values


def split_access(value):
    op = (value >> 80) & 0xF
    address = (value >> 64) & 0xFFFF
    data = (value >> 32) & 0xFFFFFFFF
    mask = value & 0xFFFFFFFF
    return op, address, data, mask


def run_script(model, accesses, name, mismatches, play=None):
    for number, value in enumerate(accesses):
        op, address, data, mask = split_access(value)
        if op == OP_END:
            return
        if op == OP_WRITE:
            model.write(address, data)
        elif op == OP_READ:
            result = model.read(address)
            if (result ^ data) & mask:
                mismatches.append("%s access %d: 0x%04x read 0x%08x, expected 0x%08x, mask 0x%08x"
                                  % (name, number, address, result, data, mask))
        elif op == OP_POLL:
            model.poll(address, data, mask)
        elif op == OP_WAIT:
            model.idle(data)
        elif op == OP_STREAM and play is not None:
            play(data)
        else:
            raise ModelError("%s line %d: unknown op %d" % (name, number, op))
    raise ModelError("%s has no end" % name)


def split_segments(values, name):
    """Splits a stream or expect file into (N, P, lines) segments."""
    segments = []
    position = 0
    while position < len(values):
        if position + 2 > len(values) or values[position] == 0:
            raise ModelError("%s: segment %d has no valid header" % (name, len(segments)))
        count, period = values[position], values[position + 1]
        length = period if period else count
        lines = values[position + 2:position + 2 + length]
        if len(lines) != length:
            raise ModelError("%s: segment %d is cut short" % (name, len(segments)))
        segments.append((count, period, lines))
        position += 2 + length
    if not segments:
        raise ModelError("%s holds no segment" % name)
    return segments


def run_case(folder, taps=6, timing=None):
    """Plays a case folder through the model. Returns a list of mismatches."""
    model = Model(taps, timing)
    mismatches = []

    streams = split_segments(read_hex(os.path.join(folder, "stream.hex")), "stream.hex")
    expects = split_segments(read_hex(os.path.join(folder, "expect.hex")), "expect.hex")
    if [s[0] for s in streams] != [e[0] for e in expects]:
        raise ModelError("stream and expect segments differ in length")
    played = []

    def line(values, period, t):
        return values[t % period] if period else values[t]

    def play(number):
        if number != len(played) or number >= len(streams):
            raise ModelError("segment %d played out of order" % number)
        played.append(number)
        count, period, lines = streams[number]
        _, expect_period, expected = expects[number]
        for t in range(count + 1):
            if t < count:
                value = line(lines, period, t)
                output = model.step(value & ((1 << 48) - 1), (value >> 48) & 1, (value >> 49) & 1)
            else:
                output = model.step()
            if t == 0:
                continue
            check = line(expected, expect_period, t - 1)
            if check >> 56 and output != check & ((1 << 56) - 1):
                mismatches.append("segment %d cycle %d: cor_data 0x%014x, expected 0x%014x"
                                  % (number, t - 1, output, check & ((1 << 56) - 1)))

    run_script(model, read_hex(os.path.join(folder, "pre.hex")), "pre.hex", mismatches)
    play(0)
    run_script(model, read_hex(os.path.join(folder, "post.hex")), "post.hex", mismatches, play)
    if len(played) != len(streams):
        raise ModelError("%d of %d segments played" % (len(played), len(streams)))
    return mismatches
