"""Correlator windows of a multipath UWB channel with carrier and clock offset."""

import math
from dataclasses import dataclass, field

import numpy as np

CARRIER_HZ = 7987.2e6
CHIP_HZ = 499.2e6
BLOCK_CHIPS = 1024
BLOCK_SECONDS = BLOCK_CHIPS / CHIP_HZ
TAPS = 64


def phase_per_block(ppm):
    """Carrier phase step in turns per block for a clock offset in ppm."""
    return ppm * 1e-6 * CARRIER_HZ * BLOCK_SECONDS


def drift_per_block(ppm):
    """Timing drift in taps per block (one tap per chip)."""
    return ppm * 1e-6 * BLOCK_CHIPS


def start_freq_register(turns_per_block):
    """START_FREQ value: 2^-24 turn per block, 26-bit two's complement."""
    value = round(turns_per_block * (1 << 24))
    if not -(1 << 25) <= value < 1 << 25:
        raise ValueError("%.3f turn per block is outside START_FREQ" % turns_per_block)
    return value & 0x3FFFFFF


def pulse(t, rolloff=0.5):
    """Raised-cosine pulse at t taps from its centre."""
    t = np.asarray(t, dtype=float)
    main = np.sinc(t)
    denominator = 1.0 - (2.0 * rolloff * t) ** 2
    near_pole = np.abs(denominator) < 1e-9
    taper = np.where(near_pole, math.pi / 4,
                     np.cos(math.pi * rolloff * t) / np.where(near_pole, 1.0, denominator))
    return np.where(np.abs(t) > 8, 0.0, main * taper)


@dataclass
class Channel:
    """Paths as (delay in taps, complex gain), first path strongest unless given."""
    paths: list = field(default_factory=list)

    @classmethod
    def random(cls, rng, first_path=16.0, extra_paths=3, spread=12.0):
        paths = [(first_path, 1.0 + 0j)]
        for _ in range(extra_paths):
            delay = first_path + rng.uniform(1.5, spread)
            size = 0.7 * math.exp(-(delay - first_path) / spread) * rng.uniform(0.4, 1.0)
            paths.append((delay, size * np.exp(2j * math.pi * rng.uniform())))
        return cls(paths)

    def response(self, shift=0.0):
        """64 complex taps of the channel delayed by shift taps, peak near 1."""
        k = np.arange(TAPS)
        taps = np.zeros(TAPS, dtype=complex)
        for delay, gain in self.paths:
            taps += gain * pulse(k - delay - shift)
        return taps


def quantize(taps):
    """Round complex taps to 12-bit (I, Q) pairs."""
    i = np.clip(np.round(taps.real), -2048, 2047).astype(int)
    q = np.clip(np.round(taps.imag), -2048, 2047).astype(int)
    return [(int(a), int(b)) for a, b in zip(i, q)]


@dataclass
class Packet:
    preamble: list
    windows: list
    phases: list
    delays: list


def make_packet(seed, blocks, ppm=0.0, phase_step=None, drift=None, channel=None,
                preamble_peak=1500.0, sts_peak=700.0, preamble_noise=8.0, sts_noise=35.0,
                start_phase=None, start_delay=0.0, amplitudes=None, first_path=16.0):
    """Preamble and STS windows of one packet.

    phase_step (turns per block) and drift (taps per block) default to the
    values for ppm on channel 9. Block b is delayed by start_delay + b drift
    taps and turned by start_phase + b phase_step turns against the preamble.
    amplitudes scales the peak of each window (default sts_peak).
    """
    rng = np.random.default_rng(seed)
    if channel is None:
        channel = Channel.random(rng, first_path=first_path)
    if phase_step is None:
        phase_step = phase_per_block(ppm)
    if drift is None:
        drift = drift_per_block(ppm)
    if start_phase is None:
        start_phase = rng.uniform()

    def noise(sigma):
        return sigma * (rng.standard_normal(TAPS) + 1j * rng.standard_normal(TAPS))

    preamble = quantize(preamble_peak * channel.response() + noise(preamble_noise))
    windows, phases, delays = [], [], []
    for block in range(blocks):
        phase = start_phase + block * phase_step
        delay = start_delay + block * drift
        peak = sts_peak if amplitudes is None else amplitudes[block]
        taps = peak * channel.response(delay) * np.exp(2j * math.pi * phase)
        windows.append(quantize(taps + noise(sts_noise)))
        phases.append(phase)
        delays.append(delay)
    return Packet(preamble, windows, phases, delays)
