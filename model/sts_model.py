"""Bit-exact reference model of sts_combiner."""

from dataclasses import dataclass

TAPS = 64
LANES = 4
BANKS = 8
BANK_WORDS = 512

CORDIC_ANGLES = (8192, 4836, 2555, 1297, 651, 326, 163, 81, 41, 20, 10, 5, 3, 1)


# Integer arithmetic

def wrap(value, bits):
    """Keep the low bits of value as a signed number."""
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def sat(value, bits):
    """Clamp value to the signed range of the given width."""
    top = (1 << (bits - 1)) - 1
    return max(-top - 1, min(top, value))


def clamp(value, low, high):
    return max(low, min(high, value))


def field(word, low, width, signed=False):
    """Extract word[low + width - 1 : low]."""
    value = (word >> low) & ((1 << width) - 1)
    return wrap(value, width) if signed else value


def parity(value):
    return bin(value).count("1") & 1


# CORDICs

def cordic_vector(i, q):
    """Angle of (i, q) as a 16-bit modular phase in 2^-16 turn."""
    if i < 0:
        x, y, z = -i, -q, wrap(0x8000, 16)
    else:
        x, y, z = i, q, 0
    x, y = wrap(x, 20), wrap(y, 20)
    for step, angle in enumerate(CORDIC_ANGLES):
        if y >= 0:
            x, y, z = x + (y >> step), y - (x >> step), z + angle
        else:
            x, y, z = x - (y >> step), y + (x >> step), z - angle
        x, y, z = wrap(x, 20), wrap(y, 20), wrap(z, 16)
    return z & 0xFFFF


def cordic_rotate(alpha):
    """cos and sin (Q1.11) of the 16-bit modular angle alpha."""
    z = wrap(alpha, 16)
    flip = False
    if z >= 0x4000 or z < -0x4000:
        z = wrap(z - 0x8000, 16)
        flip = True
    x, y = 9949, 0
    for step, angle in enumerate(CORDIC_ANGLES):
        if z >= 0:
            x, y, z = x - (y >> step), y + (x >> step), z - angle
        else:
            x, y, z = x + (y >> step), y - (x >> step), z + angle
        x, y, z = wrap(x, 18), wrap(y, 18), wrap(z, 17)
    if flip:
        x, y = wrap(-x, 18), wrap(-y, 18)
    return sat((x + 4) >> 3, 12), sat((y + 4) >> 3, 12)


# Write formatter

def split_tap(data):
    """Split a 24-bit cir_data word into signed (I, Q)."""
    return wrap(data, 12), wrap(data >> 12, 12)


def join_tap(i12, q12):
    return ((q12 & 0xFFF) << 12) | (i12 & 0xFFF)


def window_peak(taps):
    """Largest max(|I|, |Q|) over raw 12-bit (I, Q) taps."""
    return max(max(abs(i), abs(q)) for i, q in taps)


def choose_shift(peak):
    """Shift for the next window from this window's peak."""
    if peak < 512:
        return 0
    if peak < 1024:
        return 1
    return 2


def format_tap(i12, q12, s, block, tag):
    """Bank word of one raw tap, and whether I or Q was clamped."""
    i10 = clamp(i12 >> s, -512, 511)
    q10 = clamp(q12 >> s, -512, 511)
    saturated = i10 != (i12 >> s) or q10 != (q12 >> s)
    word = (i10 & 0x3FF) | ((q10 & 0x3FF) << 10) | (s << 20)
    word |= (block & 0x3F) << 22 | (tag & 1) << 28
    word |= parity(word) << 29
    return word, saturated


def unpack_tap(word):
    """(I10, Q10, s) of a bank word."""
    return field(word, 0, 10, True), field(word, 10, 10, True), field(word, 20, 2)


def check_tap(word, block, tag):
    """True when a bank word passes its parity, block and tag checks."""
    return (parity(word & 0x3FFFFFFF) == 0 and field(word, 22, 6) == block
            and field(word, 28, 1) == tag)


# Feature unit

def correlate(taps, reference, lag):
    """C(lag) of stored taps against the preamble, as (Re, Im) after sat16(C >>> 11)."""
    real = imag = 0
    for k in range(TAPS):
        m = k - lag
        if 0 <= m < TAPS:
            xi, xq = taps[k]
            ri, rq = reference[m]
            real += xi * ri + xq * rq
            imag += xq * ri - xi * rq
    return sat(real >> 11, 16), sat(imag >> 11, 16)


def pack_feature(real, imag):
    return (real & 0xFFFF) | ((imag & 0xFFFF) << 16)


def unpack_feature(word):
    return field(word, 0, 16, True), field(word, 16, 16, True)


def features(taps_i10q10, ref_i12q12, d):
    """Feature words at lags d-1, d and d+1."""
    return [pack_feature(*correlate(taps_i10q10, ref_i12q12, d + lag))
            for lag in (-1, 0, 1)]


def preamble_word(i12, q12):
    """Feature memory word 192 + k for preamble tap k."""
    return join_tap(i12, q12)


# Smoother

def magnitude(i, q):
    big, small = max(abs(i), abs(q)), min(abs(i), abs(q))
    return big + (small >> 2) + (small >> 3)


def timing_error(word_minus, word_plus):
    """Early-late error e_half (Q.12 tap, -2048..2048) from the outer feature words."""
    early = magnitude(*unpack_feature(word_minus))
    late = magnitude(*unpack_feature(word_plus))
    diff, total = late - early, late + early
    if total == 0:
        return 0
    size = (abs(diff) << 11) // total
    return -size if diff < 0 else size


@dataclass
class Config:
    """Snapshot of the configuration registers taken at arm."""
    blocks: int = 64
    start_freq: int = 0
    kp: int = 0x6000
    ki: int = 0x1000
    kt: int = 0x2000
    kappa: int = 0x0100
    gphi: int = 0x8000
    gomega: int = 0x8000
    gtau: int = 0x8000

    @classmethod
    def from_registers(cls, regs):
        """Snapshot from a dict of register address to word value."""
        phase_gain = regs.get(0x0C, 0x10006000)
        timing_gain = regs.get(0x10, 0x01002000)
        back_gain = regs.get(0x14, 0x80008000)
        return cls(
            blocks=regs.get(0x04, 0x40) & 0x7F,
            start_freq=wrap(regs.get(0x08, 0), 26),
            kp=phase_gain & 0xFFFF,
            ki=phase_gain >> 16 & 0xFFFF,
            kt=timing_gain & 0xFFFF,
            kappa=wrap(timing_gain >> 16, 16),
            gphi=back_gain & 0xFFFF,
            gomega=back_gain >> 16 & 0xFFFF,
            gtau=regs.get(0x18, 0x8000) & 0xFFFF,
        )


@dataclass
class Prediction:
    """Predicted state for the next block."""
    phi: int
    omega: int
    tau: int


@dataclass
class StepDetail:
    """Measurements and filtered state of one forward step."""
    theta: int
    e_phi: int
    e_half: int
    phi_f: int
    omega_f: int
    tau_f: int
    drift: int


def forward_step(feature_words, d_b, prediction, cfg):
    """One forward step of the smoother.

    prediction is None for block 0. Returns the four state words, d for
    block b+2, the prediction for block b+1 and the step detail.
    """
    word_minus, word_zero, word_plus = feature_words
    theta = cordic_vector(*unpack_feature(word_zero))
    e_half = timing_error(word_minus, word_plus)
    if prediction is None:
        prediction = Prediction(theta << 8, cfg.start_freq, 0)
    phi_p, omega_p, tau_p = prediction.phi, prediction.omega, prediction.tau

    e_phi = wrap(theta - (phi_p >> 8), 16)
    phi_f = (phi_p + ((e_phi * cfg.kp) >> 8)) & 0xFFFFFF
    omega_f = sat(omega_p + ((e_phi * cfg.ki) >> 8), 26)

    eps = wrap((d_b << 12) + e_half - tau_p, 18)
    tau_f = sat(tau_p + ((eps * cfg.kt) >> 16), 16)

    drift = wrap((omega_f * cfg.kappa) >> 24, 18)
    following = Prediction((phi_f + omega_f) & 0xFFFFFF, omega_f, sat(tau_f + drift, 16))
    ahead = wrap(tau_f + 2 * drift, 20)
    d_next = clamp((ahead + 2048) >> 12, -4, 3)

    words = [
        phi_f,
        omega_f & 0x3FFFFFF,
        (tau_p & 0xFFFF) << 16 | (tau_f & 0xFFFF),
        phi_p,
    ]
    detail = StepDetail(theta, e_phi, e_half, phi_f, omega_f, tau_f, drift)
    return words, d_next, following, detail


class Smoother:
    """Forward pass over the blocks of one packet."""

    def __init__(self, cfg):
        self.cfg = cfg
        self.prediction = None
        self.state_words = []
        self.published = {0: 0, 1: 0}
        self.details = []

    def step(self, feature_words, d_b):
        """Run the next block; returns d for the block two ahead."""
        block = len(self.details)
        words, d_next, self.prediction, detail = forward_step(
            feature_words, d_b, self.prediction, self.cfg)
        self.state_words += words
        self.published[block + 2] = d_next
        self.details.append(detail)
        return d_next


# Backward pass and rotator

def unpack_state(words, block):
    """(phi_f, omega_f, tau_f, tau_p, phi_p) of one block."""
    base = 4 * block
    return (field(words[base], 0, 24),
            field(words[base + 1], 0, 26, True),
            field(words[base + 2], 0, 16, True),
            field(words[base + 2], 16, 16, True),
            field(words[base + 3], 0, 24))


def backward(state_words, blocks, cfg):
    """Smoothed (phi_s, omega_s, tau_s) of blocks 0 to N-1."""
    phi_f, omega_f, tau_f, tau_p, phi_p = unpack_state(state_words, blocks - 1)
    smoothed = [None] * blocks
    smoothed[blocks - 1] = (phi_f, omega_f, tau_f)
    next_tau_p, next_phi_p = tau_p, phi_p
    for block in range(blocks - 2, -1, -1):
        phi_f, omega_f, tau_f, tau_p, phi_p = unpack_state(state_words, block)
        phi_next, omega_next, tau_next = smoothed[block + 1]

        d_phi = wrap(phi_next - next_phi_p, 24)
        phi_s = (phi_f + ((d_phi * cfg.gphi) >> 16)) & 0xFFFFFF
        d_omega = wrap(omega_next - omega_f, 27)
        omega_s = sat(omega_f + ((d_omega * cfg.gomega) >> 16), 26)
        d_tau = wrap(tau_next - next_tau_p, 17)
        tau_s = sat(tau_f + ((d_tau * cfg.gtau) >> 16), 16)

        smoothed[block] = (phi_s, omega_s, tau_s)
        next_tau_p, next_phi_p = tau_p, phi_p
    return smoothed


def rotator(phi_s, tau_s):
    """35-bit lane-table entry of one smoothed state."""
    alpha = (-(phi_s >> 8)) & 0xFFFF
    cos, sin = cordic_rotate(alpha)
    tc = clamp(tau_s, -16384, 16383)
    offset = tc >> 12
    fraction = (tc >> 4) & 0xFF
    return (sin & 0xFFF) | (cos & 0xFFF) << 12 | fraction << 24 | (offset & 7) << 32


def unpack_entry(entry):
    """(d, f, cos, sin) of a lane-table entry."""
    return (field(entry, 32, 3, True), field(entry, 24, 8),
            field(entry, 12, 12, True), field(entry, 0, 12, True))


def lane_tables(smoothed, lanes=LANES):
    """Lane-table contents: lane j, index b div LANES."""
    tables = [[] for _ in range(lanes)]
    for block, (phi_s, _, tau_s) in enumerate(smoothed):
        tables[block % lanes].append(rotator(phi_s, tau_s))
    return tables


# Combiner

def bank_address(block, tap):
    """(bank, word) of tap k of STS block b."""
    return block % BANKS, 64 * (block // BANKS) + tap


def combine(banks, tables, blocks, lanes, tag):
    """Combined 64 taps (i18, q18), output saturation count and check failure count."""
    groups = -(-blocks // lanes)
    result = []
    out_sat = checks = 0
    for k in range(TAPS):
        acc_i = acc_q = 0
        for group in range(groups):
            for lane in range(lanes):
                block = lanes * group + lane
                if block >= blocks:
                    continue
                d, f, cos, sin = unpack_entry(tables[lane][group])
                values = []
                for tap in (k + d, k + d + 1):
                    if not 0 <= tap < TAPS:
                        values.append((0, 0))
                        continue
                    bank, address = bank_address(block, tap)
                    word = banks[bank][address]
                    if not check_tap(word, block, tag):
                        checks += 1
                        values.append((0, 0))
                        continue
                    i10, q10, s = unpack_tap(word)
                    values.append((i10 << s, q10 << s))
                (i0, q0), (i1, q1) = values
                y_i = i0 + (((i1 - i0) * f) >> 8)
                y_q = q0 + (((q1 - q0) * f) >> 8)
                acc_i = wrap(acc_i + ((y_i * cos - y_q * sin) >> 11), 21)
                acc_q = wrap(acc_q + ((y_i * sin + y_q * cos) >> 11), 21)
        out_i, out_q = sat(acc_i, 18), sat(acc_q, 18)
        if out_i != acc_i or out_q != acc_q:
            out_sat += 1
        result.append((out_i, out_q))
    return result, out_sat, checks


# Packet level

IDLE, RECEIVE, TRACK, COMBINE = range(4)

FLAG_BITS = {
    "SHORT": 0, "FIRST_INSIDE": 1, "LAST_EARLY": 2, "LAST_MISSING": 3,
    "SPACING": 4, "TIMEOUT": 5, "RESTART": 6, "REFUSED": 7, "CONFIG": 8,
    "DROPPED": 9, "CHECK": 10,
}
ABORT_MASK = 0x3F

MIN_SPACING = 160
FIRST_TIMEOUT = 16384
NEXT_TIMEOUT = 512
RESTART_HOLD = 4

REGISTER_RESET = {
    0x00: 0x00000006, 0x04: 0x00000040, 0x08: 0x00000000, 0x0C: 0x10006000,
    0x10: 0x01002000, 0x14: 0x80008000, 0x18: 0x00008000,
}
CONFIG_MASK = {
    0x00: 0x7, 0x04: 0x7F, 0x08: 0x3FFFFFF, 0x0C: 0xFFFFFFFF,
    0x10: 0xFFFFFFFF, 0x14: 0xFFFFFFFF, 0x18: 0xFFFF,
}


def busy_bounds(blocks, lanes=LANES):
    """Earliest and latest completion, in clk_cir cycles after cir_last.

    The RTL pipeline depths are not part of the model, so an arm or window
    between the two bounds has no single expected outcome.
    """
    groups = -(-blocks // lanes)
    earliest = 16 * blocks + 128 * groups
    latest = 600 + 32 * blocks + 128 * groups
    return earliest, latest


@dataclass
class PacketRecord:
    """Outcome of one packet as software sees it."""
    completed: bool
    flags: int
    result: list
    registers: dict
    cfg: Config
    detail: dict


class StsCombiner:
    """Cycle-level stream and arm behaviour around the bit-exact datapath."""

    def __init__(self, lanes=LANES):
        self.lanes = lanes
        self.regs = dict(REGISTER_RESET)
        self.banks = [[0] * BANK_WORDS for _ in range(BANKS)]
        self.tag = 0
        self.phase = IDLE
        self.cycle = 0
        self.flags = 0
        self.fmt_sat = self.out_sat = self.checks = 0
        self.freq_est = 0
        self.completed = 0
        self.status_valid = True
        self.cfg = None
        self.hold = 0
        self.busy_until = None
        self.records = []
        self._reported = 0
        self._packet = None

    # Software side

    def write(self, address, value):
        """AHB word write to a configuration register."""
        if address not in CONFIG_MASK:
            raise ValueError("no configuration register at 0x%02X" % address)
        self.regs[address] = value & CONFIG_MASK[address]

    def arm(self):
        """CTRL.ARM = 1, accepted or refused by the phase at this cycle."""
        cfg = Config.from_registers(self.regs)
        if not 1 <= cfg.blocks <= 64:
            self._flag("CONFIG")
            return False
        if self.phase == TRACK:
            if self.cycle < self.busy_until[0]:
                self._flag("REFUSED")
                return False
            if self.cycle <= self.busy_until[1]:
                raise ValueError("arm at cycle %d may land before or after completion"
                                 % self.cycle)
            self._complete()
        restart = self.phase == RECEIVE
        if restart:
            self._close("restart")
        self.flags = 0
        self.fmt_sat = self.out_sat = self.checks = 0
        self.tag ^= 1
        self.cfg = cfg
        self._packet = _Packet(cfg)
        if restart:
            self._flag("RESTART")
            self.phase = IDLE
            self.hold = RESTART_HOLD
        else:
            self.phase = RECEIVE
            self.hold = 0
        return True

    def registers(self):
        """Status registers 0x20 to 0x30 as published."""
        status = self.phase | (self.phase != IDLE) << 2 | self.status_valid << 3
        status |= (self.completed % 16) << 4
        return {
            0x20: status,
            0x24: self.flags,
            0x28: min(self.out_sat, 0xFFFF) << 16 | min(self.fmt_sat, 0xFFFF),
            0x2C: min(self.checks, 0xFFFF),
            0x30: self.freq_est & 0x3FFFFFF,
        }

    def finish(self):
        """Wait for the packet in flight to complete or abort.

        Returns the record of the last packet closed since the previous call,
        or None, with the registers as software reads them now.
        """
        if self.phase == TRACK:
            self._complete()
        if self.phase != IDLE or self.hold:
            raise ValueError("packet neither completed nor aborted")
        fresh = self.records[self._reported:]
        self._reported = len(self.records)
        if not fresh:
            return None
        record = fresh[-1]
        record.registers = self.registers()
        record.flags = self.flags
        return record

    # Stream side

    def idle(self, cycles):
        for _ in range(cycles):
            self.clock(0, 0, 0, 0)

    def clock(self, valid, first, last, data):
        """One clk_cir cycle of the correlator stream."""
        if self.phase == TRACK and self.cycle > self.busy_until[1]:
            self._complete()
        if self.hold:
            self.hold -= 1
            if valid and first:
                self._flag("DROPPED")
            if not self.hold:
                self.phase = RECEIVE
        elif self.phase == RECEIVE:
            self._receive(valid, first, last, data)
        elif valid and first:
            self._flag("DROPPED")
        self.cycle += 1

    def _receive(self, valid, first, last, data):
        packet = self._packet
        window = packet.window
        if window is not None:
            k = self.cycle - window.start
            final = window.block == packet.cfg.blocks - 1 and k == TAPS - 1
            if not valid:
                return self._abort("SHORT")
            if first:
                return self._abort("FIRST_INSIDE")
            if last and not final:
                return self._abort("LAST_EARLY")
            if final and not last:
                return self._abort("LAST_MISSING")
            self._take(window, data)
            if k == TAPS - 1:
                self._window_done(window)
            return

        if packet.last_start is not None:
            limit = FIRST_TIMEOUT if packet.next_block == 0 else NEXT_TIMEOUT
            if self.cycle - packet.last_start > limit:
                return self._abort("TIMEOUT")
        if not (valid and first):
            return
        if packet.last_start is not None and self.cycle - packet.last_start < MIN_SPACING:
            return self._abort("SPACING")
        if last:
            return self._abort("LAST_EARLY")
        block = None if packet.reference is None else packet.next_block
        window = _Window(self.cycle, block)
        packet.last_start = self.cycle
        if block is not None:
            window.shift = choose_shift(packet.previous_peak)
        packet.window = window
        self._take(window, data)

    def _take(self, window, data):
        i12, q12 = split_tap(data)
        window.raw.append((i12, q12))
        if window.block is None:
            return
        word, saturated = format_tap(i12, q12, window.shift, window.block, self.tag)
        bank, address = bank_address(window.block, len(window.raw) - 1)
        self.banks[bank][address] = word
        self.fmt_sat += saturated
        window.stored.append(unpack_tap(word)[:2])

    def _window_done(self, window):
        packet = self._packet
        packet.window = None
        packet.previous_peak = window_peak(window.raw)
        if window.block is None:
            packet.reference = window.raw
            return

        block = window.block
        d_b = packet.smoother.published[block]
        words = features(window.stored, packet.reference, d_b)
        packet.feature_words += words
        packet.d_used.append(d_b)
        packet.smoother.step(words, d_b)
        packet.next_block = block + 1
        if packet.next_block == packet.cfg.blocks:
            self._track()

    def _track(self):
        """Backward pass, rotator and combine, run at cir_last."""
        packet = self._packet
        cfg = packet.cfg
        smoothed = backward(packet.smoother.state_words, cfg.blocks, cfg)
        tables = lane_tables(smoothed, self.lanes)
        result, out_sat, checks = combine(self.banks, tables, cfg.blocks, self.lanes, self.tag)
        packet.smoothed = smoothed
        packet.tables = tables
        packet.result = result
        packet.out_sat, packet.checks = out_sat, checks
        earliest, latest = busy_bounds(cfg.blocks, self.lanes)
        self.busy_until = (self.cycle + earliest, self.cycle + latest)
        self.phase = TRACK

    def _complete(self):
        packet = self._packet
        self.out_sat, self.checks = packet.out_sat, packet.checks
        if packet.checks:
            self._flag("CHECK")
        self.freq_est = packet.smoothed[0][1]
        self.completed += 1
        self.phase = IDLE
        self._close("completed")

    def _abort(self, name):
        self._flag(name)
        self.phase = IDLE
        self._close("aborted")

    def _close(self, outcome):
        packet = self._packet
        detail = {
            "outcome": outcome,
            "smoother": packet.smoother.details,
            "state_words": packet.smoother.state_words,
            "feature_words": packet.feature_words,
            "d_used": packet.d_used,
            "smoothed": packet.smoothed,
            "tables": packet.tables,
        }
        result = packet.result if outcome == "completed" else None
        self.records.append(PacketRecord(outcome == "completed", self.flags, result,
                                         self.registers(), packet.cfg, detail))
        self._packet = None

    def _flag(self, name):
        self.flags |= 1 << FLAG_BITS[name]


class _Window:
    def __init__(self, start, block):
        self.start = start
        self.block = block
        self.shift = 0
        self.raw = []
        self.stored = []


class _Packet:
    def __init__(self, cfg):
        self.cfg = cfg
        self.window = None
        self.reference = None
        self.previous_peak = 0
        self.next_block = 0
        self.last_start = None
        self.smoother = Smoother(cfg)
        self.feature_words = []
        self.d_used = []
        self.smoothed = None
        self.tables = None
        self.result = None
        self.out_sat = self.checks = 0


def run_packet(regs, stream, arm_cycle=0, chip=None):
    """Run one packet from a register dict and a list of (valid, first, last, data) cycles.

    The arm is applied before stream cycle arm_cycle. Returns the packet record
    (outcome flags, result taps, final registers) and the chip, which keeps the
    banks, tag and completed count for the next packet.
    """
    chip = chip or StsCombiner()
    for address, value in regs.items():
        chip.write(address, value)
    for index, sample in enumerate(stream):
        if index == arm_cycle:
            chip.arm()
        chip.clock(*sample)
    if arm_cycle >= len(stream):
        chip.arm()
    return chip.finish(), chip
