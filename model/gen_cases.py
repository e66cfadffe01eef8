#!/usr/bin/env python3
"""Writes the unit and top-level test vectors in tests/cases from the reference model."""

import argparse
import os
import sys

import numpy as np

import channel
import ibdfe_model as model

SOURCE = "model/gen_cases.py"


def write_hex(path, values, digits):
    model.write_hex(path, values, digits, SOURCE)


def points(re, im):
    return model.pack_points(re, im)


# Transform

def transform_inputs():
    n = np.arange(model.POINTS)
    zero = np.zeros(model.POINTS, dtype=np.int64)
    vectors = []

    re, im = zero.copy(), zero.copy()
    re[1], im[1] = 16384, 8192
    re[129], im[129] = -8192, 16384
    vectors.append(("impulses at 1 and 129", re, im))

    tone = 20000 * np.exp(2j * np.pi * 5 * n / model.POINTS)
    vectors.append(("tone at bin 5", model.round_away(tone.real), model.round_away(tone.imag)))

    rng = np.random.default_rng(101)
    re = rng.integers(-32768, 32768, model.POINTS)
    im = rng.integers(-32768, 32768, model.POINTS)
    extreme = rng.random(model.POINTS) < 0.25
    re[extreme] = rng.choice([-32768, 32767], extreme.sum())
    extreme = rng.random(model.POINTS) < 0.25
    im[extreme] = rng.choice([-32768, 32767], extreme.sum())
    # Half of the first-stage butterflies get inputs at opposite full-scale corners,
    # which drives y1 or y3 past 16 bits and the rotated point past full scale.
    corners = np.array([[32767, 32767], [32767, -32768], [-32768, -32768], [-32768, 32767]])
    for b in np.nonzero(rng.random(128) < 0.5)[0]:
        turn = rng.choice([1, -1]) * np.arange(4) + rng.integers(0, 4)
        for m in range(4):
            re[b + 128 * m], im[b + 128 * m] = corners[turn[m] % 4]
    vectors.append(("full-scale random", re, im))

    rng = np.random.default_rng(102)
    vectors.append(("small random", rng.integers(-64, 64, model.POINTS), rng.integers(-64, 64, model.POINTS)))

    vectors.append(("DC", np.full(model.POINTS, 9000), np.full(model.POINTS, -3000)))

    sign = 1 - 2 * (n & 1)
    vectors.append(("alternating", 12000 * sign, 6000 * sign))

    for seed in (103, 104):
        rng = np.random.default_rng(seed)
        re = np.clip(np.round(rng.normal(0, 5000, model.POINTS)), -32768, 32767)
        im = np.clip(np.round(rng.normal(0, 5000, model.POINTS)), -32768, 32767)
        vectors.append(("random %d" % seed, re.astype(np.int64), im.astype(np.int64)))
    return vectors


def write_transform(folder):
    os.makedirs(folder, exist_ok=True)
    directions, inputs = [], []
    stages = [[] for _ in range(5)]
    for _, re, im in transform_inputs():
        for inverse in (False, True):
            directions.append(int(inverse))
            inputs.extend(model.set_words(re, im))
            _, _, images = model.transform(re, im, inverse)
            for s, image in enumerate(images):
                stages[s].extend(model.set_words(*image))
    write_hex(os.path.join(folder, "dir.hex"), directions, 1)
    write_hex(os.path.join(folder, "in.hex"), inputs, 16)
    for s in range(5):
        write_hex(os.path.join(folder, "stage%d.hex" % (s + 1)), stages[s], 16)

    c, d = model.twiddle(np.arange(model.POINTS))
    write_hex(os.path.join(folder, "twiddle.hex"), ((d & 0x3FFF) << 14) | (c & 0x3FFF), 7)


# Weighting lane

def weighting_entries(traces, count=2000):
    entries = []

    # corners
    corner = np.array([-32768, -32767, -1, 0, 1, 32767])
    scales = np.array([0, 1, 8192, 16383, 16384])
    rng = np.random.default_rng(211)
    for first in (0, 1):
        for scale in (0, 16384):
            entries.append((first, scale, -32768, -32768, -32768, -32768, -32768, 32767, 32767, -32768))
            entries.append((first, scale, 32767, 32767, 32767, 32767, 32767, 32767, -32768, -32768))
    for i in range(500):
        entries.append((i & 1, int(rng.choice(scales)), *rng.choice(corner, 8)))

    # rounding ties, of the scaled feedback weight and of the output
    for i in range(60):
        sign = 1 if i & 1 else -1
        entries.append((0, 8192, 0, 0, sign * (2 * i + 1), -(2 * i + 3), 0, 0, 2048, -2048))
        odd = 2 * (i % 16) + 1
        entries.append((1, 0, sign * (2 * (i // 16) + 1), 0, 0, 0, 1024 * odd, -1024 * odd, 0, 0))

    # random over the full range
    rng = np.random.default_rng(210)
    for _ in range(600):
        values = rng.integers(-32768, 32768, 8)
        entries.append((int(rng.integers(0, 2)), int(rng.integers(0, 16385)), *values))

    # taken from block runs
    pool = []
    for trace, weights, config in traces:
        for p in range(1, config["passes"] + 1):
            record = trace["pass%d" % p]
            d = record["D"]
            scale = {2: config["fb_scale2"], 3: config["fb_scale3"]}.get(p, 0)
            for k in range(model.POINTS):
                pool.append((int(p == 1), scale, weights[k, 0], weights[k, 1], weights[k, 2], weights[k, 3],
                             trace["Y"][0][k], trace["Y"][1][k],
                             0 if d is None else d[0][k], 0 if d is None else d[1][k]))
    rng = np.random.default_rng(212)
    for i in rng.choice(len(pool), count - len(entries), replace=False):
        entries.append(pool[i])
    return entries


def write_weighting(folder, traces):
    os.makedirs(folder, exist_ok=True)
    lines, outputs = [], []
    entries = weighting_entries(traces)
    assert all(-32768 <= v < 32768 for entry in entries for v in entry[2:])
    for first, scale, f_re, f_im, b_re, b_im, y_re, y_im, d_re, d_im in entries:
        z = model.weighting((np.int64(y_re), np.int64(y_im)), (np.int64(d_re), np.int64(d_im)),
                            (np.int64(f_re), np.int64(f_im)), (np.int64(b_re), np.int64(b_im)),
                            np.int64(scale), bool(first))
        lines += [first, scale, points(f_re, f_im), points(b_re, b_im), points(y_re, y_im), points(d_re, d_im)]
        outputs.append(points(*z))
    write_hex(os.path.join(folder, "wgt_in.hex"), lines, 8)
    write_hex(os.path.join(folder, "wgt_out.hex"), outputs, 8)


# Slicer lane

def slicer_entries(traces, count=3000):
    entries = []

    # decision boundaries reached exactly: u = 64 z - q with q = rnd(c1, 8) for e1 = 1
    targets = [0, -1, 1, 10362, 10361, -10362, -10363, 63, -64]
    for modulation in (0, 1, 2):
        for n in (0, 1, 64, 65):
            for target in targets:
                for axis in (0, 1):
                    z = -(-target // 64)
                    q = 64 * z - target
                    zs = (z, 5 - n) if axis == 0 else (-7 + n, z)
                    entries.append((0, modulation, n, 256 * q, 0, *zs, 1, 1, 0, 0))
                    entries.append((1, modulation, n, 0, 0, *zs, 0, 0, 0, 0))

    # saturation of z' and u, taps and errors at their limits
    z_corner = [-32768, -32767, -513, -512, -511, -1, 0, 1, 511, 512, 32767]
    tap_corner = [-32768, -32767, 0, 32767]
    e_corner = [-128, -127, 0, 127]
    rng = np.random.default_rng(311)
    for i in range(700):
        entries.append((i & 1, int(rng.integers(0, 3)), int(rng.choice([0, 1, 62, 63, 64, 65, 510, 511])),
                        *rng.choice(tap_corner, 2), *rng.choice(z_corner, 2), *rng.choice(e_corner, 4)))

    # random
    rng = np.random.default_rng(310)
    for i in range(900):
        span = [600, 2000, 32768][i % 3]
        entries.append((int(rng.integers(0, 2)), int(rng.integers(0, 3)), int(rng.choice([0, 1, 64, 65, 300, 511])),
                        *rng.integers(-32768, 32768, 2), *rng.integers(-span, span, 2),
                        *rng.integers(-128, 128, 4)))

    # taken from block runs
    pool = []
    for trace, _, config in traces:
        for p in range(1, config["passes"] + 1):
            record = trace["pass%d" % p]
            previous = trace.get("pass%d" % (p - 1))
            for n in range(model.POINTS):
                if previous is None:
                    e1 = e2 = (0, 0)
                else:
                    e = previous["e"]
                    e1 = (e[0][(n - 1) % 512], e[1][(n - 1) % 512])
                    e2 = (e[0][(n - 2) % 512], e[1][(n - 2) % 512])
                pool.append((int(p == 1), config["modulation"], n, config["tap1"], config["tap2"],
                             record["z"][0][n], record["z"][1][n], *e1, *e2))
    rng = np.random.default_rng(312)
    for i in rng.choice(len(pool), count - len(entries), replace=False):
        entries.append(pool[i])
    return entries


def write_slicer(folder, traces):
    os.makedirs(folder, exist_ok=True)
    lines, outputs = [], []
    entries = slicer_entries(traces)
    assert all(-32768 <= v < 32768 for entry in entries for v in entry[3:7])
    assert all(-128 <= v < 128 for entry in entries for v in entry[7:])
    for first, modulation, n, c1, c2, z_re, z_im, e1_re, e1_im, e2_re, e2_im in entries:
        e1 = (np.int64(e1_re), np.int64(e1_im))
        e2 = (np.int64(e2_re), np.int64(e2_im))
        u, d, e = model.slice_lane((np.int64(z_re), np.int64(z_im)), e1, e2, (int(c1), int(c2)),
                                   np.int64(n), modulation, bool(first))
        flags = first | (modulation << 1) | (int(n < model.GUARD) << 3) | ((n & 1) << 4)
        lines += [flags, int(c1) & 0xFFFF, int(c2) & 0xFFFF, points(z_re, z_im),
                  model.pack_errors(*e1), model.pack_errors(*e2)]
        outputs += [points(*u), points(*d), model.pack_errors(*e)]
    write_hex(os.path.join(folder, "slc_in.hex"), lines, 8)
    write_hex(os.path.join(folder, "slc_out.hex"), outputs, 8)


# Top-level cases

def sample_beats(samples):
    values = (samples[:, 0] & 0xFFF) | ((samples[:, 1] & 0xFFF) << 12)
    return [sum(int(values[4 * i + j]) << (24 * j) for j in range(4)) for i in range(128)]


def weight_words(weights):
    return [sum((int(weights[k, f]) & 0xFFFF) << (16 * f) for f in range(4)) for k in range(model.POINTS)]


def config_words(config, weight_set):
    taps = (config["tap1"] & 0xFFFF) | ((config["tap2"] & 0xFFFF) << 16)
    return [config["passes"], config["modulation"], config["fb_scale2"], config["fb_scale3"],
            taps, weight_set, 0, 0]


def write_case(folder, blocks, weight_sets):
    """blocks: list of (samples, weight set index, config)."""
    os.makedirs(folder, exist_ok=True)
    beats, words, symbols, traces = [], [], [], []
    for samples, weight_set, config in blocks:
        trace = {}
        beats += sample_beats(samples)
        words += config_words(config, weight_set)
        symbols += list(model.run_block(samples, weight_sets[weight_set], config, trace))
        traces.append((trace, weight_sets[weight_set], config))
    write_hex(os.path.join(folder, "samples.hex"), beats, 24)
    write_hex(os.path.join(folder, "weights.hex"), [w for ws in weight_sets for w in weight_words(ws)], 16)
    write_hex(os.path.join(folder, "blocks.hex"), words, 8)
    write_hex(os.path.join(folder, "symbols.hex"), symbols, 16)
    return traces


def channel_blocks(rng, h, snr_db, modulations):
    blocks = []
    for modulation in modulations:
        samples, _ = channel.receive(rng, channel.block_symbols(rng, modulation), h, snr_db)
        blocks.append(samples)
    return blocks


def write_cases(root):
    traces = []

    # workload, onepass and race share one packet
    rng = np.random.default_rng(1000)
    h, weights, config = channel.packet(rng, 10.0, model.QPSK)
    samples = channel_blocks(rng, h, 10.0, [model.QPSK] * 4)
    traces += write_case(os.path.join(root, "workload"), [(s, 0, config) for s in samples], [weights])

    onepass = dict(config, passes=1)
    samples = channel_blocks(rng, h, 10.0, [model.QPSK] * 3)
    traces += write_case(os.path.join(root, "onepass"), [(s, 0, onepass) for s in samples], [weights])

    samples = channel_blocks(rng, h, 10.0, [model.QPSK] * 2)
    write_case(os.path.join(root, "race"), [(s, 0, config) for s in samples], [weights])
    alternative = dict(config, passes=2)
    beats = model.run_block(samples[1], weights, alternative)
    write_hex(os.path.join(root, "race", "blocks_alt.hex"), config_words(alternative, 0), 8)
    write_hex(os.path.join(root, "race", "symbols_alt.hex"), beats, 16)

    # mixed: two packets, every modulation and pass count
    rng = np.random.default_rng(2000)
    plan = [(model.BPSK, 1, 16384, 16384, 0, 0),
            (model.QPSK, 2, 12000, 16384, 1200, -800),
            (model.QAM16, 3, 16384, 14000, -3000, 500),
            (model.QAM16, 2, 9000, 0, 700, 300),
            (model.BPSK, 3, 0, 16384, -1500, -1500),
            (model.QPSK, 3, 15000, 16000, 2500, -1200)]
    weight_sets, blocks = [], []
    for weight_set in (0, 1):
        h, weights, _ = channel.packet(rng, 20.0, model.QAM16)
        weight_sets.append(weights)
        for modulation, passes, scale2, scale3, c1, c2 in plan[3 * weight_set:3 * weight_set + 3]:
            samples = channel_blocks(rng, h, 20.0, [modulation])[0]
            blocks.append((samples, weight_set, {"passes": passes, "modulation": modulation,
                                                 "fb_scale2": scale2, "fb_scale3": scale3,
                                                 "tap1": c1, "tap2": c2}))
    traces += write_case(os.path.join(root, "mixed"), blocks, weight_sets)

    # impulse: identity feedforward and a flat feedback weight
    weights = np.tile([16384, 0, 4096, -2048], (model.POINTS, 1))
    impulse = np.zeros((model.POINTS, 2), dtype=np.int64)
    impulse[1] = (1000, -500)
    impulse[129] = (-700, 300)
    rng = np.random.default_rng(3000)
    noise = np.clip(np.round(rng.normal(0, 500, (model.POINTS, 2))), -2048, 2047).astype(np.int64)
    blocks = [(impulse, 0, {"passes": 2, "modulation": model.QPSK, "fb_scale2": 16384, "fb_scale3": 16384,
                            "tap1": 0, "tap2": 0}),
              (noise, 0, {"passes": 3, "modulation": model.QPSK, "fb_scale2": 8192, "fb_scale3": 12288,
                          "tap1": 2000, "tap2": -1000})]
    traces += write_case(os.path.join(root, "impulse"), blocks, [weights])
    trace = {}
    model.run_block(impulse, weights, blocks[0][2], trace)
    write_hex(os.path.join(root, "impulse", "rx_fft.hex"), model.set_words(*trace["rx_fft"][-1]), 16)

    # extreme: full-scale samples and weights, taps at their limits
    rng = np.random.default_rng(4000)
    weights = rng.integers(28000, 32768, (model.POINTS, 4)) * rng.choice([-1, 1], (model.POINTS, 4))
    weights[rng.random((model.POINTS, 4)) < 0.1] = -32768
    blocks = []
    for taps in ((32767, -32768), (-32768, 32767)):
        samples = rng.integers(-2048, 2048, (model.POINTS, 2))
        samples[rng.random((model.POINTS, 2)) < 0.3] = -2048
        blocks.append((samples, 0, {"passes": 3, "modulation": model.QAM16, "fb_scale2": 16384,
                                    "fb_scale3": 16384, "tap1": taps[0], "tap2": taps[1]}))
    traces += write_case(os.path.join(root, "extreme"), blocks, [weights])

    # ties: feedback scales and taps that put rnd() on exact halves. A scale of
    # 8192 halves every odd B, one of 12288 every B = 2 mod 4, and a c1 that is
    # an odd multiple of 128 with c2 a multiple of 256 halves q for every odd
    # e[n-1]. Its traces stay out of the lane vectors, so those are unchanged.
    rng = np.random.default_rng(5000)
    h, weights, _ = channel.packet(rng, 15.0, model.QPSK)
    plan = [(model.QPSK, 3, 8192, 12288, 1152, -256),
            (model.QAM16, 2, 8192, 8192, -640, 512)]
    blocks = []
    for modulation, passes, scale2, scale3, c1, c2 in plan:
        samples = channel_blocks(rng, h, 15.0, [modulation])[0]
        blocks.append((samples, 0, {"passes": passes, "modulation": modulation,
                                    "fb_scale2": scale2, "fb_scale3": scale3, "tap1": c1, "tap2": c2}))
    write_case(os.path.join(root, "ties"), blocks, [weights])
    return traces


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", default=model.CASES)
    args = parser.parse_args()

    traces = write_cases(args.out)
    write_transform(os.path.join(args.out, "transform"))
    write_weighting(os.path.join(args.out, "weighting"), traces)
    write_slicer(os.path.join(args.out, "slicer"), traces)

    total = 0
    for folder, _, files in os.walk(args.out):
        total += sum(os.path.getsize(os.path.join(folder, f)) for f in files)
    print("wrote %s, %.2f MB" % (args.out, total / 1e6))
    return 0


if __name__ == "__main__":
    sys.exit(main())
