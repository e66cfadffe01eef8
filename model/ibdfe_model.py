#!/usr/bin/env python3
"""Bit-exact reference model of the IBDFE engine, with a floating-point twin."""

import argparse
import os
import sys

import numpy as np

POINTS = 512
WORDS = 256
GUARD = 64
BEATS = 224

BPSK = 0
QPSK = 1
QAM16 = 2
MODULATION_NAMES = {BPSK: "pi/2-BPSK", QPSK: "QPSK", QAM16: "16-QAM"}

BPSK_LEVEL = 16384
QPSK_LEVEL = 11585
QAM16_INNER = 5181
QAM16_OUTER = 15543
QAM16_THRESHOLD = 10362

REPO = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CASES = os.path.join(REPO, "tests", "cases")


# Rounding and saturation

def rnd(x, shift):
    x = np.asarray(x, dtype=np.int64)
    return (x + (1 << (shift - 1)) - (x < 0)) >> shift


def sat(x, width):
    low = -(1 << (width - 1))
    return np.clip(np.asarray(x, dtype=np.int64), low, -low - 1)


def round_away(x):
    return (np.sign(x) * np.floor(np.abs(x) + 0.5)).astype(np.int64)


# Twiddles and frequency order

def twiddle(exponent, inverse=False):
    angle = 2 * np.pi * (np.asarray(exponent) % POINTS) / POINTS
    cos = sat(round_away(8192 * np.cos(angle)), 14)
    sin = 8192 * np.sin(angle)
    sin = sat(round_away(sin if inverse else -sin), 14)
    return cos, sin


def digit_reverse(k):
    k = np.asarray(k)
    return (((k & 3) << 7) | (((k >> 2) & 3) << 5) | (((k >> 4) & 3) << 3)
            | (((k >> 6) & 3) << 1) | ((k >> 8) & 1))


POSITION = digit_reverse(np.arange(POINTS))


# Words and points

def pack_points(re, im):
    return ((np.asarray(im, dtype=np.int64) & 0xFFFF) << 16) | (np.asarray(re, dtype=np.int64) & 0xFFFF)


def unpack_points(value):
    value = np.asarray(value, dtype=np.int64)
    re = ((value & 0xFFFF) ^ 0x8000) - 0x8000
    im = (((value >> 16) & 0xFFFF) ^ 0x8000) - 0x8000
    return re, im


def set_words(re, im):
    points = pack_points(re, im).astype(np.uint64)
    return points[0::2] | (points[1::2] << np.uint64(32))


def words_to_points(words):
    words = np.asarray(words, dtype=np.uint64)
    low = (words & np.uint64(0xFFFFFFFF)).astype(np.int64)
    high = (words >> np.uint64(32)).astype(np.int64)
    points = np.empty(POINTS, dtype=np.int64)
    points[0::2] = low
    points[1::2] = high
    return unpack_points(points)


def pack_errors(re, im):
    return ((np.asarray(im, dtype=np.int64) & 0xFF) << 8) | (np.asarray(re, dtype=np.int64) & 0xFF)


def unpack_errors(value):
    value = np.asarray(value, dtype=np.int64)
    return ((value & 0xFF) ^ 0x80) - 0x80, (((value >> 8) & 0xFF) ^ 0x80) - 0x80


# Transform

def radix4_stage(re, im, stage, inverse):
    shift = 9 - 2 * stage
    stride = 1 << shift
    n = np.arange(POINTS)
    base = n[((n >> shift) & 3) == 0]
    index = [base + k * stride for k in range(4)]
    a_re = [re[i] for i in index]
    a_im = [im[i] for i in index]

    t0_re, t0_im = a_re[0] + a_re[2], a_im[0] + a_im[2]
    t1_re, t1_im = a_re[0] - a_re[2], a_im[0] - a_im[2]
    t2_re, t2_im = a_re[1] + a_re[3], a_im[1] + a_im[3]
    t3_re, t3_im = a_re[1] - a_re[3], a_im[1] - a_im[3]
    minus_j = (t1_re + t3_im, t1_im - t3_re)
    plus_j = (t1_re - t3_im, t1_im + t3_re)
    y = [(t0_re + t2_re, t0_im + t2_im),
         plus_j if inverse else minus_j,
         (t0_re - t2_re, t0_im - t2_im),
         minus_j if inverse else plus_j]

    out_re = np.empty(POINTS, dtype=np.int64)
    out_im = np.empty(POINTS, dtype=np.int64)
    for k in range(4):
        v_re = sat(rnd(y[k][0], 2), 16)
        v_im = sat(rnd(y[k][1], 2), 16)
        exponent = ((base % stride) * k * 4 ** (stage - 1)) % POINTS
        c, d = twiddle(exponent, inverse)
        w_re = sat(rnd(v_re * c - v_im * d, 13), 16)
        w_im = sat(rnd(v_re * d + v_im * c, 13), 16)
        rotate = exponent != 0
        out_re[index[k]] = np.where(rotate, w_re, v_re)
        out_im[index[k]] = np.where(rotate, w_im, v_im)
    return out_re, out_im


def radix2_stage(re, im):
    out_re = np.empty(POINTS, dtype=np.int64)
    out_im = np.empty(POINTS, dtype=np.int64)
    out_re[0::2] = sat(rnd(re[0::2] + re[1::2], 1), 16)
    out_im[0::2] = sat(rnd(im[0::2] + im[1::2], 1), 16)
    out_re[1::2] = sat(rnd(re[0::2] - re[1::2], 1), 16)
    out_im[1::2] = sat(rnd(im[0::2] - im[1::2], 1), 16)
    return out_re, out_im


def transform(re, im, inverse=False):
    """Positions in, positions out; also returns the image written by each stage."""
    re = np.asarray(re, dtype=np.int64)
    im = np.asarray(im, dtype=np.int64)
    images = []
    for stage in range(1, 5):
        re, im = radix4_stage(re, im, stage, inverse)
        images.append((re, im))
    re, im = radix2_stage(re, im)
    images.append((re, im))
    return re, im, images


# Weighting

def weighting(y, d, ff, fb, scale, first_pass):
    y_re, y_im = y
    f_re, f_im = ff
    a_re = f_re * y_re - f_im * y_im
    a_im = f_re * y_im + f_im * y_re
    if first_pass:
        c_re = c_im = 0
    else:
        d_re, d_im = d
        b_re = sat(rnd(scale * fb[0], 14), 16)
        b_im = sat(rnd(scale * fb[1], 14), 16)
        c_re = b_re * d_re - b_im * d_im
        c_im = b_re * d_im + b_im * d_re
    return sat(rnd(a_re - c_re, 11), 16), sat(rnd(a_im - c_im, 11), 16)


# Slicer and noise predictor

def decide(u_re, u_im, n, modulation):
    u_re = np.asarray(u_re, dtype=np.int64)
    u_im = np.asarray(u_im, dtype=np.int64)
    n = np.asarray(n)
    if modulation == QPSK:
        d_re = np.where(u_re >= 0, QPSK_LEVEL, -QPSK_LEVEL)
        d_im = np.where(u_im >= 0, QPSK_LEVEL, -QPSK_LEVEL)
    elif modulation == QAM16:
        def level(v):
            return np.select([v >= QAM16_THRESHOLD, v >= 0, v >= -QAM16_THRESHOLD],
                             [QAM16_OUTER, QAM16_INNER, -QAM16_INNER], -QAM16_OUTER)
        d_re, d_im = level(u_re), level(u_im)
    elif modulation == BPSK:
        d_re = np.zeros_like(u_re)
        d_im = np.zeros_like(u_im)
    else:
        raise ValueError("modulation %d is not defined" % modulation)

    # guard symbols are pi/2-BPSK whatever the data modulation
    bpsk = (n < GUARD) | (modulation == BPSK)
    even = (n & 1) == 0
    bpsk_re = np.where(even, np.where(u_re >= 0, BPSK_LEVEL, -BPSK_LEVEL), 0)
    bpsk_im = np.where(even, 0, np.where(u_im >= 0, BPSK_LEVEL, -BPSK_LEVEL))
    d_re = np.where(bpsk, bpsk_re, d_re)
    d_im = np.where(bpsk, bpsk_im, d_im)
    return d_re.astype(np.int64), d_im.astype(np.int64)


def slice_lane(z, e1, e2, taps, n, modulation, first_pass):
    z_re, z_im = z
    zs_re = sat(np.asarray(z_re, dtype=np.int64) << 6, 16)
    zs_im = sat(np.asarray(z_im, dtype=np.int64) << 6, 16)
    if first_pass:
        q_re = q_im = 0
    else:
        c1, c2 = taps
        q_re = rnd(c1 * e1[0] + c2 * e2[0], 8)
        q_im = rnd(c1 * e1[1] + c2 * e2[1], 8)
    u_re = sat(zs_re - q_re, 16)
    u_im = sat(zs_im - q_im, 16)
    d_re, d_im = decide(u_re, u_im, n, modulation)
    e_re = sat(rnd(zs_re - d_re, 6), 8)
    e_im = sat(rnd(zs_im - d_im, 6), 8)
    return (u_re, u_im), (d_re, d_im), (e_re, e_im)


# Block

def samples_to_points(samples):
    samples = np.asarray(samples, dtype=np.int64)
    return samples[:, 0] << 4, samples[:, 1] << 4


def symbol_beats(u_re, u_im):
    points = pack_points(u_re[GUARD:], u_im[GUARD:]).astype(np.uint64)
    return points[0::2] | (points[1::2] << np.uint64(32))


def run_block(samples, weights, config, trace=None):
    """samples: (512, 2) I, Q; weights: (512, 4) FF.I, FF.Q, FB.I, FB.Q;
    config: passes, modulation, fb_scale2, fb_scale3, tap1, tap2."""
    weights = np.asarray(weights, dtype=np.int64)
    ff = (weights[:, 0], weights[:, 1])
    fb = (weights[:, 2], weights[:, 3])
    passes = config["passes"]
    modulation = config["modulation"]
    taps = (config["tap1"], config["tap2"])
    scales = {2: config["fb_scale2"], 3: config["fb_scale3"]}
    n = np.arange(POINTS)
    if passes not in (1, 2, 3) or modulation not in MODULATION_NAMES:
        raise ValueError("passes %s, modulation %s out of range" % (passes, modulation))
    if not all(0 <= s <= 16384 for s in scales.values()):
        raise ValueError("feedback scale out of range")

    a_re, a_im = samples_to_points(samples)
    if trace is not None:
        trace["x"] = (a_re, a_im)
    b_re, b_im, images = transform(a_re, a_im)
    if trace is not None:
        trace["rx_fft"] = images
    y = (b_re[POSITION], b_im[POSITION])
    if trace is not None:
        trace["Y"] = y

    errors = None
    for p in range(1, passes + 1):
        first = p == 1
        last = p == passes
        d_spectrum = None if first else (b_re[POSITION], b_im[POSITION])
        z_bins = weighting(y, d_spectrum, ff, fb, scales.get(p, 0), first)
        b_re, b_im, images = transform(z_bins[0], z_bins[1], inverse=True)
        z = (b_re[POSITION], b_im[POSITION])
        if first:
            e1 = e2 = None
        else:
            e1 = (errors[0][(n - 1) % POINTS], errors[1][(n - 1) % POINTS])
            e2 = (errors[0][(n - 2) % POINTS], errors[1][(n - 2) % POINTS])
        u, d, e = slice_lane(z, e1, e2, taps, n, modulation, first)
        if trace is not None:
            trace["pass%d" % p] = {"D": d_spectrum, "Z": z_bins, "ifft": images,
                                   "z": z, "u": u, "d": d, "e": e}
        if last:
            return symbol_beats(*u)
        errors = e
        b_re, b_im, images = transform(d[0], d[1])
        if trace is not None:
            trace["pass%d" % p]["dfft"] = images


# Floating-point twin: same scaling and gain steps, no rounding or saturation

def run_block_float(samples, weights, config, samples_float=None):
    """Returns u of every pass at all 512 positions as complex values in LSB units."""
    weights = np.asarray(weights, dtype=np.float64)
    ff = weights[:, 0] + 1j * weights[:, 1]
    fb = weights[:, 2] + 1j * weights[:, 3]
    passes = config["passes"]
    modulation = config["modulation"]
    c1, c2 = config["tap1"], config["tap2"]
    scales = {2: config["fb_scale2"], 3: config["fb_scale3"]}
    n = np.arange(POINTS)

    if samples_float is None:
        samples = np.asarray(samples, dtype=np.float64)
        x = 16.0 * (samples[:, 0] + 1j * samples[:, 1])
    else:
        x = 16.0 * np.asarray(samples_float)
    y = np.fft.fft(x) / POINTS

    outputs = []
    errors = None
    decisions = None
    for p in range(1, passes + 1):
        z_bins = ff * y
        if p > 1:
            d_spectrum = np.fft.fft(decisions) / POINTS
            z_bins = z_bins - scales[p] / 16384.0 * fb * d_spectrum
        z_bins = z_bins / 2048.0
        z = np.fft.ifft(z_bins)
        zs = 64.0 * z
        if p > 1:
            zs_pred = zs - (c1 * np.roll(errors, 1) + c2 * np.roll(errors, 2)) / 256.0
        else:
            zs_pred = zs
        d_re, d_im = decide(np.floor(zs_pred.real), np.floor(zs_pred.imag), n, modulation)
        decisions = d_re + 1j * d_im
        errors = (zs - decisions) / 64.0
        outputs.append(zs_pred)
    return outputs


# Hex files

def write_hex(path, values, digits, source="model/ibdfe_model.py"):
    with open(path, "w") as handle:
        handle.write("// generated by %s; do not edit\n" % source)
        mask = (1 << (4 * digits)) - 1
        fmt = "%0" + str(digits) + "x\n"
        handle.write("".join(fmt % (int(v) & mask) for v in values))


def read_hex(path):
    values = []
    with open(path) as handle:
        for line in handle:
            line = line.split("//")[0].strip()
            if line:
                values.append(int(line, 16))
    return values


def signed(value, width):
    value &= (1 << width) - 1
    return value - (1 << width) if value >> (width - 1) else value


def load_case(name):
    folder = os.path.join(CASES, name)
    sample_beats = read_hex(os.path.join(folder, "samples.hex"))
    weight_words = read_hex(os.path.join(folder, "weights.hex"))
    block_words = read_hex(os.path.join(folder, "blocks.hex"))

    blocks = []
    for i in range(len(block_words) // 8):
        words = block_words[8 * i:8 * i + 8]
        samples = np.zeros((POINTS, 2), dtype=np.int64)
        for beat in range(128):
            value = sample_beats[128 * i + beat]
            for j in range(4):
                sample = (value >> (24 * j)) & 0xFFFFFF
                samples[4 * beat + j] = (signed(sample, 12), signed(sample >> 12, 12))
        config = {"passes": words[0], "modulation": words[1], "fb_scale2": words[2],
                  "fb_scale3": words[3], "tap1": signed(words[4], 16),
                  "tap2": signed(words[4] >> 16, 16)}
        first = 512 * words[5]
        weights = np.array([[signed(w >> (16 * f), 16) for f in range(4)]
                            for w in weight_words[first:first + 512]], dtype=np.int64)
        blocks.append((samples, weights, config))
    return blocks


# Dump of one block for RTL debugging

def dump_block(case, block, out):
    samples, weights, config = load_case(case)[block]
    trace = {}
    beats = run_block(samples, weights, config, trace)
    os.makedirs(out, exist_ok=True)
    source = "model/ibdfe_model.py dump --case %s --block %d" % (case, block)

    def words(name, image):
        write_hex(os.path.join(out, name + ".hex"), set_words(*image), 16, source)

    def points(name, value):
        write_hex(os.path.join(out, name + ".hex"), pack_points(*value), 8, source)

    words("in", trace["x"])
    for s, image in enumerate(trace["rx_fft"], 1):
        words("rx_fft_stage%d" % s, image)
    points("Y", trace["Y"])
    for p in range(1, config["passes"] + 1):
        record = trace["pass%d" % p]
        prefix = "pass%d_" % p
        if record["D"] is not None:
            points(prefix + "D", record["D"])
        points(prefix + "Z", record["Z"])
        for s, image in enumerate(record["ifft"], 1):
            words(prefix + "ifft_stage%d" % s, image)
        points(prefix + "z", record["z"])
        points(prefix + "u", record["u"])
        points(prefix + "d", record["d"])
        write_hex(os.path.join(out, prefix + "e.hex"), pack_errors(*record["e"]), 4, source)
        for s, image in enumerate(record.get("dfft", []), 1):
            words(prefix + "dfft_stage%d" % s, image)
    write_hex(os.path.join(out, "symbols.hex"), beats, 16, source)

    with open(os.path.join(out, "README.txt"), "w") as handle:
        handle.write(
            "Block %d of case %s: passes %d, modulation %s.\n"
            "Set images (*_stageN.hex) are 256 words of the set that stage N wrote.\n"
            "Y, D and Z are in bin order k, z, u and d in symbol order n, one {Q,I} a line.\n"
            "e is {Q8,I8} in symbol order. pass1_u etc. hold all 512 symbols, although only\n"
            "64 to 511 of the last pass are output.\n"
            % (block, case, config["passes"], MODULATION_NAMES[config["modulation"]]))
    return beats


def check_case(case):
    folder = os.path.join(CASES, case)
    expected = read_hex(os.path.join(folder, "symbols.hex"))
    failures = 0
    for i, (samples, weights, config) in enumerate(load_case(case)):
        beats = run_block(samples, weights, config)
        mismatch = np.nonzero(beats != np.array(expected[BEATS * i:BEATS * (i + 1)], dtype=np.uint64))[0]
        if len(mismatch):
            failures += 1
            print("%s block %d: %d beats differ, first at beat %d" % (case, i, len(mismatch), mismatch[0]))
    return failures


def main():
    parser = argparse.ArgumentParser(description="IBDFE reference model")
    commands = parser.add_subparsers(dest="command", required=True)
    dump = commands.add_parser("dump", help="write the intermediate arrays of one block as hex")
    dump.add_argument("--case", required=True)
    dump.add_argument("--block", type=int, default=0)
    dump.add_argument("--out", required=True)
    check = commands.add_parser("check", help="recompute a case and compare with its symbols.hex")
    check.add_argument("--case", required=True, nargs="+")
    args = parser.parse_args()

    if args.command == "dump":
        dump_block(args.case, args.block, args.out)
        print("wrote %s" % args.out)
        return 0
    failures = sum(check_case(case) for case in args.case)
    print("%s" % ("FAIL" if failures else "PASS"))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
