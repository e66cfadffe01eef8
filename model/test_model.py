#!/usr/bin/env python3
"""Self-checks of the reference model and of the committed vectors."""

import argparse
import os
import sys
import traceback

import numpy as np

import channel
import ibdfe_model as model

CHECKS = []


def check(function):
    CHECKS.append(function)
    return function


def random_points(seed, sigma=4000):
    rng = np.random.default_rng(seed)
    re = np.clip(np.round(rng.normal(0, sigma, model.POINTS)), -32768, 32767).astype(np.int64)
    im = np.clip(np.round(rng.normal(0, sigma, model.POINTS)), -32768, 32767).astype(np.int64)
    return re, im


def natural(re, im):
    return re[model.POSITION] + 1j * im[model.POSITION]


# Arithmetic

@check
def rounding_examples():
    assert model.rnd(-3, 1) == -2
    assert model.rnd(3, 1) == 2
    assert model.rnd(-2, 1) == -1
    assert model.rnd(-1, 1) == -1
    assert model.rnd(1, 1) == 1
    assert model.rnd(-5, 2) == -1 and model.rnd(-6, 2) == -2 and model.rnd(6, 2) == 2
    assert model.sat(32768, 16) == 32767
    assert model.sat(-32769, 16) == -32768
    assert model.sat(-128, 8) == -128 and model.sat(128, 8) == 127


@check
def decision_levels():
    n_data = np.int64(100)
    u = np.array([10362, 10361, 0, -1, -10362, -10363, 32767, -32768])
    expect = [15543, 5181, 5181, -5181, -5181, -15543, 15543, -15543]
    d_re, d_im = model.decide(u, u, n_data, model.QAM16)
    assert list(d_re) == expect and list(d_im) == expect
    d_re, d_im = model.decide(np.array([0, -1]), np.array([-1, 0]), n_data, model.QPSK)
    assert list(d_re) == [11585, -11585] and list(d_im) == [-11585, 11585]
    for modulation in (model.BPSK, model.QPSK, model.QAM16):
        d = model.decide(np.array([0, 5, -5, -5]), np.array([-9, 0, 9, -9]),
                         np.array([0, 1, 62, 63]), modulation)
        assert list(d[0]) == [16384, 0, -16384, 0] and list(d[1]) == [0, 16384, 0, -16384]
    d = model.decide(np.array([-3, 3]), np.array([3, -3]), np.array([64, 65]), model.BPSK)
    assert list(d[0]) == [-16384, 0] and list(d[1]) == [0, -16384]


# Twiddles

@check
def twiddle_values():
    c, d = model.twiddle(np.arange(model.POINTS))
    assert c[0] == 8191 and d[0] == 0
    assert c[128] == 0 and d[128] == -8192
    assert d[384] == 8191
    c_inv, d_inv = model.twiddle(np.arange(model.POINTS), inverse=True)
    assert (c_inv == c).all() and d_inv[128] == 8191 and d_inv[384] == -8192
    assert (np.abs(c + 1j * d - 8192 * np.exp(-2j * np.pi * np.arange(512) / 512))[1:] <= 1.0).all()


@check
def twiddle_from_quarter_table():
    # 129 cosines of the first quadrant, unsaturated, then symmetry and one sat_14 at the end
    table = model.round_away(8192 * np.cos(2 * np.pi * np.arange(129) / 512))
    e = np.arange(model.POINTS)
    quadrant, offset = e // 128, e % 128
    cos = np.select([quadrant == 0, quadrant == 1, quadrant == 2, quadrant == 3],
                    [table[offset], -table[128 - offset], -table[offset], table[128 - offset]])
    sin = np.select([quadrant == 0, quadrant == 1, quadrant == 2, quadrant == 3],
                    [table[128 - offset], table[offset], -table[128 - offset], -table[offset]])
    c, d = model.twiddle(e)
    assert (model.sat(cos, 14) == c).all() and (model.sat(-sin, 14) == d).all()
    c, d = model.twiddle(e, inverse=True)
    assert (model.sat(sin, 14) == d).all()


@check
def twiddle_file():
    path = os.path.join(model.CASES, "transform", "twiddle.hex")
    words = np.array(model.read_hex(path))
    assert len(words) == 512
    c, d = model.twiddle(np.arange(model.POINTS))
    signed = lambda v: ((v & 0x3FFF) ^ 0x2000) - 0x2000
    assert (signed(words) == c).all() and (signed(words >> 14) == d).all()


# Frequency order

@check
def digit_reversal():
    p = model.POSITION
    assert sorted(p) == list(range(model.POINTS))
    assert p[1] == 128 and p[2] == 256 and p[4] == 32 and p[256] == 1 and p[511] == 511
    k = np.arange(0, model.POINTS, 2)
    bank = lambda w: (w ^ (w >> 2) ^ (w >> 4) ^ (w >> 6)) & 1
    assert (bank(p[k] >> 1) != bank(p[k + 1] >> 1)).all()


@check
def tones_land_at_p_of_k():
    n = np.arange(model.POINTS)
    for k in range(model.POINTS):
        tone = 16000 * np.exp(2j * np.pi * k * n / model.POINTS)
        re, im, _ = model.transform(model.round_away(tone.real), model.round_away(tone.imag))
        assert np.argmax(re.astype(float) ** 2 + im.astype(float) ** 2) == model.POSITION[k], k
        tone = np.conj(tone)
        re, im, _ = model.transform(model.round_away(tone.real), model.round_away(tone.imag), inverse=True)
        assert np.argmax(re.astype(float) ** 2 + im.astype(float) ** 2) == model.POSITION[k], k


# Transform against numpy

@check
def forward_matches_numpy():
    worst = 0.0
    for seed in range(20):
        re, im = random_points(seed)
        out = natural(*model.transform(re, im)[:2])
        reference = np.fft.fft(re + 1j * im) / model.POINTS
        worst = max(worst, np.abs(out.real - reference.real).max(), np.abs(out.imag - reference.imag).max())
    assert worst <= 2.0, worst


@check
def inverse_matches_numpy():
    worst = 0.0
    for seed in range(20):
        re, im = random_points(100 + seed)
        out = natural(*model.transform(re, im, inverse=True)[:2])
        reference = np.fft.ifft(re + 1j * im)
        worst = max(worst, np.abs(out.real - reference.real).max(), np.abs(out.imag - reference.imag).max())
    assert worst <= 2.0, worst


@check
def round_trip_through_gain_steps():
    # Each direction scales by 1/512, so the round trip goes through the x8 and x64 steps.
    ones = (np.full(model.POINTS, 16384), np.zeros(model.POINTS, dtype=np.int64))
    worst = 0.0
    for seed in range(20):
        re, im = random_points(200 + seed, sigma=6000)
        y = natural(*model.transform(re, im)[:2])
        z_bins = model.weighting((y.real.astype(np.int64), y.imag.astype(np.int64)), None, ones, None, 0, True)
        z_re, z_im, _ = model.transform(*z_bins, inverse=True)
        z = natural(z_re, z_im)
        worst = max(worst, np.abs(z.real - re / 64).max(), np.abs(z.imag - im / 64).max())
    assert worst <= 3.0, worst


@check
def stage_images_are_in_place():
    re, im = random_points(7)
    _, _, images = model.transform(re, im)
    for stage in range(1, 5):
        shift = 9 - 2 * stage
        groups = (np.arange(model.POINTS) & ~(3 << shift))
        before = (re, im) if stage == 1 else images[stage - 2]
        after = images[stage - 1]
        for g in np.unique(groups)[:8]:
            members = np.nonzero(groups == g)[0]
            single = np.zeros(model.POINTS, dtype=np.int64), np.zeros(model.POINTS, dtype=np.int64)
            single[0][members] = before[0][members]
            single[1][members] = before[1][members]
            out = model.radix4_stage(single[0], single[1], stage, False)
            assert (out[0][members] == after[0][members]).all()


# Slicer

@check
def predictor_uses_previous_pass_mod_512():
    samples, weights, config = model.load_case("workload")[0]
    trace = {}
    model.run_block(samples, weights, config, trace)
    e1 = trace["pass1"]["e"]
    z = trace["pass2"]["z"]
    u = trace["pass2"]["u"]
    c1, c2 = config["tap1"], config["tap2"]
    for n in (0, 1, 2, 300, 511):
        for axis in (0, 1):
            zs = model.sat(z[axis][n] << 6, 16)
            q = model.rnd(c1 * e1[axis][(n - 1) % 512] + c2 * e1[axis][(n - 2) % 512], 8)
            assert u[axis][n] == model.sat(zs - q, 16)


# Committed vectors

@check
def top_level_cases():
    for case in ("workload", "onepass", "mixed", "impulse", "extreme", "race"):
        assert model.check_case(case) == 0, case
    folder = os.path.join(model.CASES, "race")
    words = model.read_hex(os.path.join(folder, "blocks_alt.hex"))
    samples, weights, _ = model.load_case("race")[1]
    config = {"passes": words[0], "modulation": words[1], "fb_scale2": words[2], "fb_scale3": words[3],
              "tap1": model.signed(words[4], 16), "tap2": model.signed(words[4] >> 16, 16)}
    beats = model.run_block(samples, weights, config)
    assert list(beats) == model.read_hex(os.path.join(folder, "symbols_alt.hex"))


@check
def transform_vectors():
    folder = os.path.join(model.CASES, "transform")
    directions = model.read_hex(os.path.join(folder, "dir.hex"))
    inputs = model.read_hex(os.path.join(folder, "in.hex"))
    stages = [model.read_hex(os.path.join(folder, "stage%d.hex" % s)) for s in range(1, 6)]
    assert len(directions) == 16 and len(inputs) == 16 * model.WORDS
    for run, inverse in enumerate(directions):
        window = slice(run * model.WORDS, (run + 1) * model.WORDS)
        re, im = model.words_to_points(inputs[window])
        _, _, images = model.transform(re, im, bool(inverse))
        for s in range(5):
            assert list(model.set_words(*images[s])) == stages[s][window], (run, s)


@check
def weighting_vectors():
    folder = os.path.join(model.CASES, "weighting")
    lines = model.read_hex(os.path.join(folder, "wgt_in.hex"))
    expected = model.read_hex(os.path.join(folder, "wgt_out.hex"))
    assert len(expected) == 2000 and len(lines) == 6 * 2000
    v = np.array(lines, dtype=np.int64).reshape(-1, 6)
    f, b, y, d = (model.unpack_points(v[:, i]) for i in range(2, 6))
    z = np.empty((len(v), 2), dtype=np.int64)
    for first in (0, 1):
        rows = v[:, 0] == first
        pick = lambda pair: (pair[0][rows], pair[1][rows])
        zr, zi = model.weighting(pick(y), pick(d), pick(f), pick(b), v[rows, 1], bool(first))
        z[rows, 0], z[rows, 1] = zr, zi
    assert (model.pack_points(z[:, 0], z[:, 1]) == np.array(expected)).all()
    assert ((v[:, 1] == 0) & (v[:, 0] == 0)).any() and ((v[:, 1] == 16384) & (v[:, 0] == 0)).any()
    assert (np.abs(z) == 32768).any() or (z == 32767).any()


@check
def slicer_vectors():
    folder = os.path.join(model.CASES, "slicer")
    lines = np.array(model.read_hex(os.path.join(folder, "slc_in.hex")), dtype=np.int64).reshape(-1, 6)
    expected = np.array(model.read_hex(os.path.join(folder, "slc_out.hex")), dtype=np.int64).reshape(-1, 3)
    assert len(lines) == 3000 and len(expected) == 3000
    for row, out in zip(lines, expected):
        flags = int(row[0])
        n = (0 if flags & 8 else 64) + ((flags >> 4) & 1)
        taps = (model.signed(int(row[1]), 16), model.signed(int(row[2]), 16))
        u, d, e = model.slice_lane(model.unpack_points(row[3]), model.unpack_errors(row[4]),
                                   model.unpack_errors(row[5]), taps, np.int64(n), (flags >> 1) & 3,
                                   bool(flags & 1))
        assert [int(model.pack_points(*u)), int(model.pack_points(*d)), int(model.pack_errors(*e))] == list(out)
    modulations = set((lines[:, 0] >> 1) & 3)
    assert modulations == {0, 1, 2}


# Floating-point twin

@check
def float_twin_agrees_without_noise():
    rng = np.random.default_rng(5)
    h, weights, config = channel.packet(rng, 30.0, model.QAM16)
    symbols = channel.block_symbols(rng, model.QAM16)
    samples, _ = channel.receive(rng, symbols, h, 60.0)
    trace = {}
    model.run_block(samples, weights, config, trace)
    outputs = model.run_block_float(samples, weights, config)
    for p in range(1, 4):
        u = trace["pass%d" % p]["u"]
        fixed = u[0] + 1j * u[1]
        assert np.sqrt(np.mean(np.abs(fixed - outputs[p - 1]) ** 2)) < 200


# Faults, to see the checks fail

def inject(fault):
    if fault == "rounding":
        model.rnd = lambda x, s: np.asarray(x, dtype=np.int64) >> s
    elif fault == "order":
        k = np.arange(model.POINTS)
        model.POSITION = np.array([int(format(i, "09b")[::-1], 2) for i in k])
    elif fault == "twiddle":
        original = model.twiddle
        model.twiddle = lambda e, inverse=False: original(e, not inverse)
    elif fault == "guard":
        original = model.decide
        model.decide = lambda u_re, u_im, n, m: original(u_re, u_im, np.asarray(n) + model.GUARD, m)
    else:
        raise SystemExit("unknown fault %s" % fault)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--inject", help="corrupt the model: rounding, order, twiddle or guard")
    args = parser.parse_args()
    if args.inject:
        inject(args.inject)

    passed = failed = 0
    for function in CHECKS:
        try:
            function()
            passed += 1
            print("pass  %s" % function.__name__)
        except Exception:
            failed += 1
            print("FAIL  %s" % function.__name__)
            print("      " + traceback.format_exc().strip().splitlines()[-1])
    print("%d passed, %d failed" % (passed, failed))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
