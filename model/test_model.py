"""Self-checks of the reference model (pytest, or run directly)."""

import filecmp
import math
import os
import sys
import tempfile

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import numpy as np  # noqa: E402

import channel  # noqa: E402
import gen_cases  # noqa: E402
import sts_model as sm  # noqa: E402

HERE = os.path.dirname(os.path.abspath(__file__))


def turns_error(estimate, truth):
    return (estimate - truth + 0.5) % 1.0 - 0.5


def run_channel_packet(packet, blocks, start_freq):
    """Drive one packet through the stream model on the usual schedule."""
    case = gen_cases.CaseWriter("check", "check")
    case.configure(blocks, start_freq)
    case.arm()
    case.send_packet(packet)
    record, registers = case.finish()
    return record, registers


def phase_residual_degrees(record, packet):
    """Smoothed phase minus the true phase, common offset removed."""
    estimate = np.array([phi for phi, _, _ in record.detail["smoothed"]]) / (1 << 24)
    error = turns_error(estimate, np.array(packet.phases))
    offset = np.angle(np.mean(np.exp(2j * np.pi * error))) / (2 * np.pi)
    return turns_error(error - offset, 0.0) * 360.0


# CORDICs

def test_vector_cordic_against_atan2():
    # The shifts truncate, so small vectors lose accuracy.
    rng = np.random.default_rng(1)
    for low, high, limit in ((1000, 2000, 0.3), (8000, 32000, 0.04)):
        worst = 0.0
        for _ in range(3000):
            angle = rng.uniform(0, 2 * math.pi)
            radius = rng.uniform(low, high)
            i, q = round(radius * math.cos(angle)), round(radius * math.sin(angle))
            theta = sm.cordic_vector(i, q) / 65536.0
            truth = math.atan2(q, i) / (2 * math.pi)
            worst = max(worst, abs(turns_error(theta, truth)) * 360)
        assert worst < limit, "vectoring CORDIC off by %.3f degrees at radius %d" % (worst, low)


def test_rotate_cordic_against_cos_sin():
    worst = 0.0
    for alpha in range(0, 65536, 3):
        cos, sin = sm.cordic_rotate(alpha)
        angle = 2 * math.pi * alpha / 65536
        worst = max(worst, abs(cos - 2048 * math.cos(angle)), abs(sin - 2048 * math.sin(angle)))
    assert worst <= 2.0, "rotating CORDIC off by %.2f LSB" % worst


# Formatter and checks

def test_shift_and_clamp_example():
    s = sm.choose_shift(700)
    word, saturated = sm.format_tap(1500, -40, s, 9, 1)
    assert s == 1 and saturated
    assert sm.unpack_tap(word) == (511, -20, 1)
    assert sm.check_tap(word, 9, 1)
    assert sm.choose_shift(511) == 0 and sm.choose_shift(1023) == 1 and sm.choose_shift(2048) == 2


def test_tap_checks_catch_bad_words():
    word, _ = sm.format_tap(-300, 200, 0, 5, 0)
    assert sm.check_tap(word, 5, 0)
    assert not sm.check_tap(word ^ (1 << 3), 5, 0)
    assert not sm.check_tap(word, 6, 0)
    assert not sm.check_tap(word, 5, 1)


def test_timing_error_limits_and_sign():
    strong, weak = sm.pack_feature(900, -200), sm.pack_feature(10, 5)
    assert sm.timing_error(weak, strong) > 1900
    assert sm.timing_error(strong, weak) < -1900
    assert sm.timing_error(strong, strong) == 0
    assert sm.timing_error(0, 0) == 0
    assert abs(sm.timing_error(sm.pack_feature(-32768, -32768), 0)) <= 2048


# Tracking

def test_tracking_plus_minus_40_ppm():
    for ppm, seed in ((40, 111), (-40, 112)):
        packet = channel.make_packet(seed, 64, ppm=ppm)
        record, registers = run_channel_packet(packet, 64, gen_cases.ppm_setup(ppm))
        assert record.cfg.kappa == 256
        residual = phase_residual_degrees(record, packet)
        assert registers[0x24] == 0
        # The lag-0 phase carries a multipath bias of up to about 20 degrees
        # while the path sits between integer lags.
        rms = np.sqrt(np.mean(residual ** 2))
        assert rms < 10.0, "rms %.1f degrees at %+d ppm" % (rms, ppm)
        assert np.max(np.abs(residual)) < 30.0
        delays = np.array([tau for _, _, tau in record.detail["smoothed"]]) / 4096.0
        worst = np.max(np.abs(delays - np.array(packet.delays)))
        assert worst < 0.5, "delay off by %.2f taps at %+d ppm" % (worst, ppm)

        # The drift keeps the sign of the offset, so d walks with the path
        truth = channel.drift_per_block(ppm)
        drift = record.detail["smoother"][-1].drift / 4096.0
        assert abs(drift - truth) < 0.05 * abs(truth), "drift %.4f at %+d ppm" % (drift, ppm)
        offsets = np.array(record.detail["d_used"])
        lag = np.max(np.abs(offsets - np.array(packet.delays)))
        assert lag < 1.0, "d off the path by %.2f taps at %+d ppm" % (lag, ppm)
        assert offsets[-1] * np.sign(ppm) >= 2
        estimate = sm.wrap(registers[0x30], 26) / (1 << 24)
        assert abs(estimate - channel.phase_per_block(ppm)) < 0.005


def test_tracking_default_gains_10_ppm():
    packet = channel.make_packet(101, 64, ppm=10.0)
    record, _ = run_channel_packet(packet, 64, gen_cases.ppm_setup(10.0))
    residual = phase_residual_degrees(record, packet)
    assert np.max(np.abs(residual)) < 8.0


def test_combined_peak_grows_with_blocks():
    peaks = []
    for blocks in (1, 4, 16, 64):
        packet = channel.make_packet(7, blocks, ppm=5.0)
        record, _ = run_channel_packet(packet, blocks, gen_cases.ppm_setup(5.0))
        peaks.append(max(math.hypot(i, q) for i, q in record.result))
    for fewer, more in zip(peaks, peaks[1:]):
        assert more > 3.0 * fewer, "peaks %s" % peaks


def test_lanes_do_not_change_result():
    packet = channel.make_packet(8, 13, ppm=-7.0)
    results = []
    for lanes in (4, 2):
        chip = sm.StsCombiner(lanes=lanes)
        chip.write(0x04, 13)
        chip.write(0x08, gen_cases.ppm_setup(-7.0))
        chip.arm()
        for k, (i, q) in enumerate(packet.preamble):
            chip.clock(1, k == 0, 0, sm.join_tap(i, q))
        for block, window in enumerate(packet.windows):
            chip.idle(200 - 64 if block else 1000 - 64)
            for k, (i, q) in enumerate(window):
                chip.clock(1, k == 0, block == 12 and k == 63, sm.join_tap(i, q))
        results.append(chip.finish().result)
    assert results[0] == results[1]


# Framing and arming

def framing_flags(**send):
    case = gen_cases.CaseWriter("check", "check")
    packet = channel.make_packet(3, 4, ppm=0.0)
    case.configure(4)
    case.arm()
    case.send_packet(packet, **send)
    case.idle(700)
    record, registers = case.finish()
    return record.completed, registers[0x24]


def test_framing_rules():
    flag = gen_cases.flags
    assert framing_flags() == (True, 0)
    assert framing_flags(cut=(2, 10), stop_after=2) == (False, flag("SHORT"))
    assert framing_flags(extra_first=(0, 5), stop_after=0) == (False, flag("FIRST_INSIDE"))
    assert framing_flags(last_on=(2, 63), stop_after=2) == (False, flag("LAST_EARLY"))
    assert framing_flags(last_on=(3, 62)) == (False, flag("LAST_EARLY"))
    assert framing_flags(no_last=True) == (False, flag("LAST_MISSING"))
    assert framing_flags(moves={1: -20}, stop_after=1) == (False, flag("SPACING"))
    assert framing_flags(stop_after=2) == (False, flag("TIMEOUT"))
    assert framing_flags(cut=(2, 10)) == (False, flag("SHORT", "DROPPED"))


def test_arm_rules():
    flag = gen_cases.flags
    chip = sm.StsCombiner()
    chip.write(0x04, 0)
    assert not chip.arm() and chip.flags == flag("CONFIG")
    chip.write(0x04, 1)
    assert chip.arm() and chip.tag == 1 and chip.flags == 0

    chip.idle(10)
    assert chip.arm() and chip.tag == 0 and chip.flags == flag("RESTART")
    chip.idle(2)
    chip.clock(1, 1, 0, 0)
    assert chip.flags == flag("RESTART", "DROPPED") and chip.phase == sm.IDLE

    chip.idle(sm.RESTART_HOLD - 3)
    assert chip.phase == sm.RECEIVE
    packet = channel.make_packet(4, 1)
    for k, (i, q) in enumerate(packet.preamble):
        chip.clock(1, k == 0, 0, sm.join_tap(i, q))
    chip.idle(200)
    for k, (i, q) in enumerate(packet.windows[0]):
        chip.clock(1, k == 0, k == 63, sm.join_tap(i, q))
    assert chip.phase == sm.TRACK and chip.flags == flag("RESTART", "DROPPED")
    assert not chip.arm() and chip.flags == flag("RESTART", "DROPPED", "REFUSED")
    record = chip.finish()
    assert record.completed and chip.registers()[0x20] == 0x18


# Case files

def test_case_files_are_current():
    folder = os.path.join(HERE, "..", "tests", "cases")
    with tempfile.TemporaryDirectory() as scratch:
        names = []
        for case in gen_cases.build_cases():
            case.save(scratch)
            names.append(case.name + ".case")
        match, mismatch, errors = filecmp.cmpfiles(scratch, folder, names, shallow=False)
        assert not mismatch and not errors, "stale or missing: %s" % (mismatch + errors)


def main():
    failures = 0
    tests = [(name, item) for name, item in sorted(globals().items())
             if name.startswith("test_") and callable(item)]
    for name, test in tests:
        try:
            test()
            print("pass  " + name)
        except Exception as error:  # a crash counts as a failure
            failures += 1
            print("FAIL  %s: %s" % (name, error))
    print("%d of %d checks failed" % (failures, len(tests)))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
