#!/usr/bin/env python3
"""Self-test of the reference model; exits non-zero when a check fails."""

import cmath
import math
import os
import random
import sys
import traceback

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import srsc_model as model
import gen_cases


def random_ports(rng, amplitude):
    return [(rng.randint(-amplitude, amplitude), rng.randint(-amplitude, amplitude))
            for _ in range(model.PORTS)]


def float_spatial(ports, shift):
    beams = []
    for b in range(model.BEAMS):
        kh = b % 16
        kv = (b // 16) % 2
        pol = b // 32
        total = 0j
        for v in range(2):
            for h in range(8):
                x = complex(*ports[h + 8 * v + 16 * pol])
                total += x * (-1) ** (v * kv) * cmath.exp(-2j * math.pi * h * kh / 16)
        beams.append(total / (1 << shift))
    return beams


def float_inverse(column, shift):
    return [sum(complex(*column[f]) * cmath.exp(2j * math.pi * f * t / 64) for f in range(64)) / (1 << shift)
            for t in range(64)]


# Transforms

def check_spatial_against_float():
    rng = random.Random(11)
    for shift in range(5):
        for _ in range(20):
            ports = random_ports(rng, 2000 << shift)
            exact = model.spatial_dft(ports, shift)
            reference = float_spatial(ports, shift)
            # Each twiddle is within 0.5 of 16384 times its value, per component
            bound = 0.5 * math.sqrt(2) + sum(abs(complex(*x)) for x in ports) * 0.5 * math.sqrt(2) / 16384 / (1 << shift)
            for b in range(model.BEAMS):
                error = abs(complex(*exact[b]) - reference[b])
                assert error <= bound, "beam %d shift %d: error %.3f above %.3f" % (b, shift, error, bound)


def planned_spatial(ports, shift):
    """The factorisation planned for the hardware: u, v, t and the four-term sum."""
    beams = [None] * model.BEAMS
    for group in range(16):
        pol = group >> 3
        kv = (group >> 2) & 1
        c = group & 3
        u = []
        for h in range(8):
            top = ports[h + 16 * pol]
            bottom = ports[h + 8 + 16 * pol]
            u.append(model.csub(top, bottom) if kv else model.cadd(top, bottom))
        for lane in range(4):
            acc = (0, 0)
            for h0 in range(4):
                v = model.cadd(u[h0], model.jpow(u[h0 + 4], -lane))
                model.check_width(v[0], 19, "v")
                t = model.cmul_exact(v, model.WF[h0 * lane])
                acc = model.cadd(acc, model.jpow(t, -((h0 * c) % 4)))
            shift_total = 14 + shift
            beams[4 * group + lane] = (model.round_sat(acc[0], shift_total), model.round_sat(acc[1], shift_total))
    return beams


def check_spatial_factorisation():
    rng = random.Random(12)
    for shift in (0, 2, 4):
        for _ in range(30):
            ports = [(rng.randint(-32768, 32767), rng.randint(-32768, 32767)) for _ in range(model.PORTS)]
            assert planned_spatial(ports, shift) == model.spatial_dft(ports, shift)


def check_inverse_against_float():
    rng = random.Random(13)
    worst = 0.0
    for _ in range(40):
        amplitude = rng.choice([300, 3000, 20000])
        column = [(rng.randint(-amplitude, amplitude), rng.randint(-amplitude, amplitude)) for _ in range(64)]
        exact = model.delay_idft(column, 6)
        reference = float_inverse(column, 6)
        for t in range(64):
            if max(abs(reference[t].real), abs(reference[t].imag)) > 32767:
                continue
            worst = max(worst, abs(complex(*exact[t]) - reference[t]))
    assert worst < 2.0, "inverse DFT error %.3f" % worst


def check_parseval():
    rng = random.Random(14)
    for shift in (2, 4):
        ports = random_ports(rng, 3000)
        beams = model.spatial_dft(ports, shift)
        energy_in = sum(x[0] ** 2 + x[1] ** 2 for x in ports)
        energy_out = sum(y[0] ** 2 + y[1] ** 2 for y in beams)
        # 16-point zero-padded horizontal DFT and 2-point vertical DFT
        expected = 32 * energy_in / 4 ** shift
        assert abs(energy_out - expected) < 0.01 * expected, (energy_out, expected)

    column = [(rng.randint(-5000, 5000), rng.randint(-5000, 5000)) for _ in range(64)]
    taps = model.delay_idft(column, 6)
    energy_in = sum(x[0] ** 2 + x[1] ** 2 for x in column)
    energy_out = sum(z[0] ** 2 + z[1] ** 2 for z in taps)
    assert abs(energy_out - energy_in / 64) < 0.01 * energy_in / 64, (energy_out, energy_in / 64)


def check_rounding():
    assert model.rs(5, 0) == 5 and model.rs(-5, 0) == -5
    assert model.rs(3, 1) == 2 and model.rs(-3, 1) == -1
    assert model.rs(8192, 14) == 1 and model.rs(-8192, 14) == 0
    assert model.rs(8191, 14) == 0 and model.rs(-8193, 14) == -1
    assert model.sat16(40000) == 32767 and model.sat16(-40000) == -32768


# Settings

def check_settings_decode():
    settings = model.decode_settings(model.encode_settings(31, 63, 7, 255, 7, 7, ignored=(1 << 64) - 1))
    assert (settings.topk, settings.window_start, settings.window_log2, settings.factor,
            settings.spatial_shift, settings.delay_shift) == (16, 63, 5, 255, 4, 6)
    settings = model.decode_settings(model.encode_settings(0, 0, 0, 0, 0, 0))
    assert (settings.topk, settings.window_log2, settings.spatial_shift, settings.delay_shift) == (0, 0, 0, 0)
    settings = model.decode_settings(model.encode_settings(16, 5, 6, 1, 5, 6))
    assert (settings.topk, settings.window_log2, settings.spatial_shift, settings.delay_shift) == (16, 5, 4, 6)


# Power, floor and selection

def random_beats(rng, amplitude):
    matrix = [random_ports(rng, amplitude) for _ in range(model.FREQUENCIES)]
    return model.matrix_to_beats(matrix)


def check_floor_and_window(mutation=None):
    rng = random.Random(15)
    beats = random_beats(rng, 4000)
    for start, log2, taps in ((60, 3, [60, 61, 62, 63, 0, 1, 2, 3]), (48, 4, list(range(48, 64))),
                              (33, 5, [(33 + i) % 64 for i in range(32)]), (7, 0, [7])):
        settings = model.Settings(window_start=start, window_log2=log2, factor=0x30)
        result = model.process_matrix(beats, settings, mutation=mutation)
        window = 0
        for b in range(model.BEAMS):
            for t in taps:
                z = result.beams[b][t]
                window += z[0] * z[0] + z[1] * z[1]
        assert result.window_power == window
        # The floor is the mean bin power of the window, rounded down
        assert result.floor == window // (64 * len(taps)), "floor %d, mean %d" % (
            result.floor, window // (64 * len(taps)))
        kept = [bin_index for power, bin_index in result.ranked if 16 * power >= result.floor * 0x30]
        assert result.survivors == kept[:16]


def check_ties():
    zero = model.process_matrix([0] * model.BEATS_PER_MATRIX, model.Settings(topk=16))
    assert zero.survivors == list(range(16))
    assert zero.beats[0][2] == 16 << 44

    matrix, _ = gen_cases.equal_peak_matrix()
    result = model.process_matrix(model.matrix_to_beats(matrix), model.Settings(topk=1))
    assert result.powers[0][4] == result.powers[0][16]
    assert result.survivors == [4]

    powers = [[0] * model.TAPS for _ in range(model.BEAMS)]
    powers[40 // 32][40 % 32] = 99
    powers[100 // 32][100 % 32] = 99
    powers[2000 // 32][2000 % 32] = 98
    ranked = model.rank_candidates(powers)
    assert ranked[:4] == [(99, 40), (99, 100), (98, 2000), (0, 0)]


def check_topk_zero():
    result = model.process_matrix([0] * model.BEATS_PER_MATRIX, model.Settings(topk=0))
    assert result.beats == [(1, 1, 0)]


# Stream driver

def check_stream_reset():
    lines = [(0, 0, 0, 0, 0)] * 5
    release = len(lines)
    lines += [(1, 1, 0, 0, 0)] * 4
    first = len(lines)
    lines += [(1, 1, 0, int(i == 1023), 0) for i in range(1024)]
    model_run, beats = model.run_lines(lines + [(1, 0, 0, 0, 0)] * 1200)
    assert model_run.reports[0].start == first == release + 4
    header = beats[0]
    assert header.cycle == first + 1023 + model.LATENCY

    # Reset first low in line a: beats seen up to a - 1 survive
    cut_at = header.cycle + 4
    lines_cut = lines + [(1, 0, 0, 0, 0)] * (cut_at - len(lines)) + [(0, 0, 0, 0, 0)]
    _, beats_cut = model.run_lines(lines_cut)
    assert [beat.cycle for beat in beats_cut] == [header.cycle + i for i in range(4)]
    assert not beats_cut[-1].tlast

    # Framing: early tlast, then a kept matrix with the flag
    lines_framing = lines[:first] + [(1, 1, 0, int(i == 5), 0) for i in range(6)]
    lines_framing += [(1, 1, 0, int(i == 1023), 0) for i in range(1024)]
    run_framing, _ = model.run_lines(lines_framing)
    assert run_framing.reports[0].settings.discarded


def check_mutant_is_caught():
    try:
        check_floor_and_window(mutation="floor_shift")
    except AssertionError:
        return
    raise AssertionError("the floor check passes a model whose floor shift is off by one")


CHECKS = [check_rounding, check_spatial_against_float, check_spatial_factorisation,
          check_inverse_against_float, check_parseval, check_settings_decode,
          check_floor_and_window, check_ties, check_topk_zero, check_stream_reset,
          check_mutant_is_caught]


def main():
    failures = 0
    for check in CHECKS:
        try:
            check()
            print("PASS", check.__name__)
        except AssertionError:
            failures += 1
            print("FAIL", check.__name__)
            traceback.print_exc()
    print("%d of %d checks failed" % (failures, len(CHECKS)))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
