from dataclasses import dataclass, field

MODES = 256
LANES = 8
QUADS_PER_BATCH = LANES // 2
PROBES = 8
IDENT = 0x570801

RECIP_MAX = (1 << 24) - 1
GAIN_MAX = 0xFFFF
GAIN_STATE_RESET = 1 << 22
COMP_UNITY = 0x4000

REG_IDENT = 0x00
REG_CONTROL = 0x01
REG_MODE_BASE = 0x02
REG_STATUS = 0x03
REG_ABANDONED_FRAMES = 0x04
REG_GAIN_LATE = 0x05
REG_FRAME_COUNT = 0x06
REG_PROBE_COUNT = 0x08
REG_WINDOW_FRAMES = 0x09
REG_DITHER_PATTERN = 0x0A
REG_ALPHA_SHIFT = 0x0B
REG_GAIN_SHIFT = 0x0C
REG_PROBE_MODE = 0x10
REG_PROBE_SCALE = 0x18
REG_PROBE_GAIN = 0x20
REG_PROBE_COMP = 0x28
REG_TABLE_ADDR = 0x30
REG_TABLE_COMP = 0x31
REG_TABLE_OFFSET_LO = 0x32
REG_TABLE_OFFSET_HI = 0x33
REG_TABLE_CMD = 0x34

TABLE_CMD_WRITE = 1
TABLE_CMD_READ = 2


# integer helpers

def wrap(value, bits):
    return value & ((1 << bits) - 1)


def signed(value, bits):
    value = wrap(value, bits)
    if value >> (bits - 1):
        value -= 1 << bits
    return value


def saturate(value, bits):
    low = -(1 << (bits - 1))
    high = (1 << (bits - 1)) - 1
    return min(max(value, low), high)


def clamp(value, low, high):
    return min(max(value, low), high)


# reciprocal unit

def reciprocal(num, den):
    if num >= den:
        return RECIP_MAX
    return (num << 24) // den


# slope unit

def pack_quad(p0, p1, p2, p3):
    for pixel in (p0, p1, p2, p3):
        if not 0 <= pixel < 4096:
            raise ValueError(f"pixel {pixel} outside 12 bits")
    return p0 | (p1 << 12) | (p2 << 24) | (p3 << 36)


def unpack_quad(data):
    return tuple((data >> (12 * k)) & 0xFFF for k in range(4))


def quad_terms(data):
    p0, p1, p2, p3 = unpack_quad(data)
    total = p0 + p1 + p2 + p3
    dx = (p1 + p3) - (p0 + p2)
    dy = (p0 + p1) - (p2 + p3)
    return total, dx, dy


def scale_slope(difference, recip):
    magnitude = (abs(difference) * recip + (1 << 12)) >> 13
    if difference >= 0:
        return min(magnitude, 32767)
    return -min(magnitude, 32768)


def slope_is_tie(difference, recip):
    return difference != 0 and (abs(difference) * recip) & 0x1FFF == 0x1000


# dot unit

def pack_coefficients(lanes):
    if len(lanes) != LANES:
        raise ValueError("a coefficient word has eight lanes")
    word = 0
    for k, value in enumerate(lanes):
        if not -32768 <= value < 32768:
            raise ValueError(f"coefficient {value} outside 16 bits")
        word |= wrap(value, 16) << (16 * k)
    return word


def unpack_coefficients(word):
    return [signed(word >> (16 * k), 16) for k in range(LANES)]


def product_sum(slopes, word):
    return sum(s * c for s, c in zip(slopes, unpack_coefficients(word)))


# output unit

def round_half_even_shift(value, shift):
    quotient = value >> shift
    remainder = value - (quotient << shift)
    half = 1 << (shift - 1)
    if remainder > half or (remainder == half and quotient & 1):
        quotient += 1
    return quotient


def output_value(acc, offset, comp):
    """Return (24-bit result, 49-bit diff) for a 48-bit accumulator and table entry."""
    diff = signed(acc, 48) - signed(offset, 48)
    value = saturate(round_half_even_shift(diff * comp, 14), 24)
    return value, diff


# gain estimator

def raw_gain(demodulated, scale, shift):
    return clamp((demodulated * scale) >> shift, 0, GAIN_MAX)


def filter_gain(state, gain, alpha_shift):
    state += ((gain << 8) - state) >> alpha_shift
    return clamp(state, 0, RECIP_MAX)


def gain_comp(state):
    return min(GAIN_MAX, reciprocal(1 << 12, state))


def interpolate_comps(probe_modes, comps):
    # for modes that are not strictly ascending, the lowest segment that holds
    # the mode wins and a mode in no segment takes the last probe's value
    count = len(probe_modes)
    table = []
    for mode in range(MODES):
        if mode <= probe_modes[0]:
            table.append(comps[0])
            continue
        if mode >= probe_modes[count - 1]:
            table.append(comps[count - 1])
            continue
        value = comps[count - 1]
        for p in range(count - 1):
            low, high = probe_modes[p], probe_modes[p + 1]
            if low <= mode < high:
                step = (comps[p + 1] - comps[p]) * (mode - low)
                value = comps[p] + step // (high - low)
                break
        table.append(value)
    return table


@dataclass
class FrameResult:
    results: list
    slopes: list
    recip: int
    flux: int
    quads: int
    accumulators: list
    diffs: list
    comps: list
    captures: list = field(default_factory=list)
    raw_gains: list = field(default_factory=list)


class TalcaWfs:
    """Frame-level model of one instance: results and register state, no cycle timing."""

    def __init__(self):
        # table contents are unknown after power-up and survive a core reset
        self.table_offset = [None] * MODES
        self.table_comp = [None] * MODES
        self.coefficients = None
        self.reset()

    def reset(self):
        self.mode_base = 0
        self.overflow = False
        self.coef_seen = False
        self.pixel_running = False
        self.abandoned_frames = 0
        self.gain_late = 0
        self.frame_count = 0

        self.probe_count = 0
        self.window_frames = 1
        self.dither_pattern = 0
        self.alpha_shift = 0
        self.gain_shift = 0
        self.probe_mode = [0] * PROBES
        self.probe_scale = [0] * PROBES
        self.probe_gain = [GAIN_STATE_RESET] * PROBES
        self.probe_comp = [COMP_UNITY] * PROBES
        self.window_position = 0
        self.demodulated = [0] * PROBES

        self.data_addr = 0
        self.data_comp = 0
        self.data_offset_lo = 0
        self.data_offset_hi = 0

        self.recip = 0
        self.accumulators = [0] * MODES

    # register access

    def write(self, addr, data):
        addr = wrap(addr, 8)
        data = wrap(data, 24)

        if addr == REG_CONTROL:
            if data & 1:
                self.table_init()
        elif addr == REG_MODE_BASE:
            self.mode_base = data & 0x7FF
        elif addr == REG_STATUS:
            if data & 1:
                self.overflow = False
        elif addr == REG_ABANDONED_FRAMES:
            self.abandoned_frames = 0
        elif addr == REG_GAIN_LATE:
            self.gain_late = 0
        elif addr == REG_PROBE_COUNT:
            self.probe_count = data & 0xF
        elif addr == REG_WINDOW_FRAMES:
            # 0 is stored as 1, so it also reads back as 1
            self.window_frames = (data & 0x1F) or 1
        elif addr == REG_DITHER_PATTERN:
            self.dither_pattern = data
        elif addr == REG_ALPHA_SHIFT:
            self.alpha_shift = data & 0xF
        elif addr == REG_GAIN_SHIFT:
            self.gain_shift = data & 0x3F
        elif REG_PROBE_MODE <= addr < REG_PROBE_MODE + PROBES:
            self.probe_mode[addr - REG_PROBE_MODE] = data & 0xFF
        elif REG_PROBE_SCALE <= addr < REG_PROBE_SCALE + PROBES:
            self.probe_scale[addr - REG_PROBE_SCALE] = data & 0xFFFF
        elif addr == REG_TABLE_ADDR:
            self.data_addr = data & 0xFF
        elif addr == REG_TABLE_COMP:
            self.data_comp = data & 0xFFFF
        elif addr == REG_TABLE_OFFSET_LO:
            self.data_offset_lo = data
        elif addr == REG_TABLE_OFFSET_HI:
            self.data_offset_hi = data
        elif addr == REG_TABLE_CMD:
            self.table_command(data)

    def read(self, addr):
        addr = wrap(addr, 8)

        if addr == REG_IDENT:
            return IDENT
        if addr == REG_MODE_BASE:
            return self.mode_base
        if addr == REG_STATUS:
            # the model finishes every update and table init at once, so gain_busy reads 0
            return (int(self.overflow)
                    | int(self.coef_seen) << 2
                    | int(self.pixel_running) << 3)
        if addr == REG_ABANDONED_FRAMES:
            return self.abandoned_frames
        if addr == REG_GAIN_LATE:
            return self.gain_late
        if addr == REG_FRAME_COUNT:
            return self.frame_count
        if addr == REG_PROBE_COUNT:
            return self.probe_count
        if addr == REG_WINDOW_FRAMES:
            return self.window_frames
        if addr == REG_DITHER_PATTERN:
            return self.dither_pattern
        if addr == REG_ALPHA_SHIFT:
            return self.alpha_shift
        if addr == REG_GAIN_SHIFT:
            return self.gain_shift
        if REG_PROBE_MODE <= addr < REG_PROBE_MODE + PROBES:
            return self.probe_mode[addr - REG_PROBE_MODE]
        if REG_PROBE_SCALE <= addr < REG_PROBE_SCALE + PROBES:
            return self.probe_scale[addr - REG_PROBE_SCALE]
        if REG_PROBE_GAIN <= addr < REG_PROBE_GAIN + PROBES:
            return self.probe_gain[addr - REG_PROBE_GAIN]
        if REG_PROBE_COMP <= addr < REG_PROBE_COMP + PROBES:
            return self.probe_comp[addr - REG_PROBE_COMP]
        if addr == REG_TABLE_ADDR:
            return self.data_addr
        if addr == REG_TABLE_COMP:
            return self.data_comp
        if addr == REG_TABLE_OFFSET_LO:
            return self.data_offset_lo
        if addr == REG_TABLE_OFFSET_HI:
            return self.data_offset_hi
        return 0

    # mode table

    def table_init(self):
        self.table_offset = [0] * MODES
        self.table_comp = [COMP_UNITY] * MODES

    def table_command(self, command):
        # other command values are ignored
        mode = self.data_addr
        if command == TABLE_CMD_WRITE:
            self.table_offset[mode] = (self.data_offset_hi << 24) | self.data_offset_lo
            self.table_comp[mode] = self.data_comp
        elif command == TABLE_CMD_READ:
            if self.table_offset[mode] is None:
                raise ValueError(f"mode table entry {mode} read before it was written")
            self.data_offset_lo = self.table_offset[mode] & 0xFFFFFF
            self.data_offset_hi = self.table_offset[mode] >> 24
            self.data_comp = self.table_comp[mode]

    def table_entry(self, mode):
        return self.table_offset[mode], self.table_comp[mode]

    # frames

    def load_coefficients(self, words):
        """Set the coefficient stream of one frame: word 256*b + m holds mode m of batch b."""
        self.coefficients = list(words)
        self.coef_seen = True

    def run_frame(self, quads, coefficients=None):
        if coefficients is not None:
            self.load_coefficients(coefficients)
        if not quads:
            raise ValueError("a frame has at least one quad")
        batches = -(-len(quads) // QUADS_PER_BATCH)
        if self.coefficients is None or len(self.coefficients) < batches * MODES:
            raise ValueError(f"{batches} batches need {batches * MODES} coefficient words")
        self.pixel_running = True

        # slopes with the previous frame's reciprocal
        recip = self.recip
        slopes = []
        flux = 0
        for data in quads:
            total, dx, dy = quad_terms(data)
            flux = wrap(flux + total, 28)
            slopes.append((scale_slope(dx, recip), scale_slope(dy, recip)))
        count = wrap(len(quads), 15)
        self.recip = reciprocal(count, flux)

        # sweeps
        for batch in range(batches):
            lanes = [0] * LANES
            for i in range(batch * QUADS_PER_BATCH, min(len(quads), (batch + 1) * QUADS_PER_BATCH)):
                lane = 2 * (i % QUADS_PER_BATCH)
                lanes[lane], lanes[lane + 1] = slopes[i]
            for mode in range(MODES):
                product = product_sum(lanes, self.coefficients[batch * MODES + mode])
                if batch == 0:
                    self.accumulators[mode] = wrap(product, 48)
                else:
                    self.accumulators[mode] = wrap(self.accumulators[mode] + product, 48)

        # output pass
        results = []
        diffs = []
        comps = []
        for mode in range(MODES):
            offset, comp = self.table_entry(mode)
            if offset is None:
                raise ValueError(f"mode table entry {mode} used before it was written")
            value, diff = output_value(self.accumulators[mode], offset, comp)
            results.append(((self.mode_base + mode) & 0x7FF, value))
            diffs.append(diff)
            comps.append(comp)
        self.frame_count = wrap(self.frame_count + 1, 24)

        frame = FrameResult(results=results, slopes=slopes, recip=recip, flux=flux,
                            quads=len(quads),
                            accumulators=[signed(a, 48) for a in self.accumulators],
                            diffs=diffs, comps=comps)
        self.gain_pass(frame)
        return frame

    # gain estimator, run at the end of every output pass

    def active_probes(self):
        return min(self.probe_count, PROBES)

    def effective_window(self):
        # windows above 24 frames have no dither bits, so they act as 24
        return min(self.window_frames, 24)

    def gain_pass(self, frame):
        count = self.active_probes()
        if count == 0:
            # a disabled estimator holds its window position
            return

        position = self.window_position
        if position == 0:
            self.demodulated = [0] * PROBES
        sign = 1 if (self.dither_pattern >> position) & 1 else -1
        for p in range(count):
            capture = saturate(frame.diffs[self.probe_mode[p]], 32)
            frame.captures.append(capture)
            self.demodulated[p] = signed(self.demodulated[p] + sign * capture, 40)

        position += 1
        if position >= self.effective_window():
            frame.raw_gains = self.gain_update(count)
            position = 0
        self.window_position = position

    def gain_update(self, count):
        gains = []
        for p in range(count):
            gain = raw_gain(self.demodulated[p], self.probe_scale[p], self.gain_shift)
            self.probe_gain[p] = filter_gain(self.probe_gain[p], gain, self.alpha_shift)
            self.probe_comp[p] = gain_comp(self.probe_gain[p])
            gains.append(gain)

        comps = interpolate_comps(self.probe_mode[:count], self.probe_comp[:count])
        for mode in range(MODES):
            self.table_comp[mode] = comps[mode]
        return gains
