"""Bit-exact reference model of sts_combiner."""

from dataclasses import dataclass

TAPS = 64
LANES = 4
BANKS = 8
BANK_WORDS = 512

CORDIC_ANGLES = (8192, 4836, 2555, 1297, 651, 326, 163, 81, 41, 20, 10, 5, 3, 1)


# Integer helpers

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
            start_freq=wrap(regs.get(0x08, 0), 24),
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
    omega_f = sat(omega_p + ((e_phi * cfg.ki) >> 8), 24)

    eps = wrap((d_b << 12) + e_half - tau_p, 18)
    tau_f = sat(tau_p + ((eps * cfg.kt) >> 16), 16)

    drift = wrap((omega_f * cfg.kappa) >> 24, 16)
    following = Prediction((phi_f + omega_f) & 0xFFFFFF, omega_f, sat(tau_f + drift, 16))
    ahead = wrap(tau_f + 2 * drift, 18)
    d_next = clamp((ahead + 2048) >> 12, -4, 3)

    words = [
        phi_f,
        omega_f & 0xFFFFFF,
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
            field(words[base + 1], 0, 24, True),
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
        d_omega = wrap(omega_next - omega_f, 25)
        omega_s = sat(omega_f + ((d_omega * cfg.gomega) >> 16), 24)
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
