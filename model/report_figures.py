#!/usr/bin/env python3
"""Symbol error rate and EVM per pass of the fixed-point chain and its floating-point twin."""

import argparse
import sys
import time

import numpy as np

import channel
import ibdfe_model as model

POINTS = [(model.QPSK, 6.0), (model.QPSK, 9.0), (model.QPSK, 12.0),
          (model.QAM16, 18.0), (model.QAM16, 21.0), (model.QAM16, 24.0)]
FLOOR_POINTS = [(model.QPSK, 40.0), (model.QAM16, 40.0)]


def errors(u, reference, modulation):
    n = np.arange(model.GUARD, model.POINTS)
    d_re, d_im = model.decide(np.floor(u.real[n]), np.floor(u.imag[n]), n, modulation)
    return int(np.sum((d_re != reference.real[n]) | (d_im != reference.imag[n])))


def evm_power(u, reference):
    n = np.arange(model.GUARD, model.POINTS)
    return np.sum(np.abs(u[n] - reference[n]) ** 2), np.sum(np.abs(reference[n]) ** 2)


def saturated(trace):
    """Components at their limits: Z of pass 1, z' of passes 1 and 3, e of pass 2."""
    at_limit = lambda pair, low, high: sum(int(np.sum((v <= low) | (v >= high))) for v in pair)
    zs = lambda p: [model.sat(v << 6, 16) for v in trace["pass%d" % p]["z"]]
    return np.array([at_limit(trace["pass1"]["Z"], -32768, 32767), at_limit(zs(1), -32768, 32767),
                     at_limit(zs(3), -32768, 32767), at_limit(trace["pass2"]["e"], -128, 127)])


def run_point(modulation, snr_db, packets, blocks):
    rng = np.random.default_rng(int(10 * snr_db) + 1000 * modulation)
    keys = ("fixed", "float", "ideal", "no taps")
    counts = {key: np.zeros(3) for key in keys}
    evm = {key: np.zeros(2) for key in ("fixed", "float", "difference 1", "difference 3")}
    clipped = 0
    settings = []
    limits = np.zeros(4)
    for _ in range(packets):
        h, weights, config = channel.packet(rng, snr_db, modulation)
        ideal = channel.ideal_weights(h, snr_db)
        clipped += np.sum(np.abs(weights[:, :2]) == 32767) + np.sum(weights[:, :2] == -32768)
        settings.append([config["fb_scale2"], config["fb_scale3"], config["tap1"], config["tap2"]])
        no_taps = dict(config, tap1=0, tap2=0)
        for _ in range(blocks):
            symbols = channel.block_symbols(rng, modulation)
            reference = channel.symbol_levels(symbols, modulation)
            samples, analog = channel.receive(rng, symbols, h, snr_db)

            outputs = {}
            for key, cfg in (("fixed", config), ("no taps", no_taps)):
                trace = {}
                model.run_block(samples, weights, cfg, trace)
                outputs[key] = [trace["pass%d" % p]["u"][0] + 1j * trace["pass%d" % p]["u"][1] for p in (1, 2, 3)]
                if key == "fixed":
                    limits += saturated(trace)
            outputs["float"] = model.run_block_float(samples, weights, config)
            outputs["ideal"] = model.run_block_float(None, ideal, config, samples_float=analog)
            for key in keys:
                counts[key] += [errors(u, reference, modulation) for u in outputs[key]]
            for key in ("fixed", "float"):
                evm[key] += evm_power(outputs[key][2], reference)
            for p in (1, 3):
                evm["difference %d" % p] += evm_power(outputs["fixed"][p - 1] - outputs["float"][p - 1] + reference,
                                                      reference)
    symbols = packets * blocks * (model.POINTS - model.GUARD)
    result = {key: counts[key] / symbols for key in keys}
    result["evm"] = {key: 10 * np.log10(evm[key][0] / evm[key][1]) for key in evm}
    result["clipped"] = clipped / (packets * model.POINTS * 2)
    settings = np.array(settings)
    result["settings"] = [settings[:, 0].mean(), settings[:, 1].mean(),
                          np.median(np.abs(settings[:, 2])), np.median(np.abs(settings[:, 3]))]
    result["symbols"] = symbols
    result["limits"] = limits / (packets * blocks * 2 * model.POINTS)
    return result


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--packets", type=int, default=40, help="channels per point")
    parser.add_argument("--blocks", type=int, default=4, help="blocks per channel")
    parser.add_argument("--sample-rms", type=float, default=channel.SAMPLE_RMS,
                        help="front-end level in LSB rms per sample component")
    args = parser.parse_args()
    channel.SAMPLE_RMS = args.sample_rms

    began = time.time()
    results = [(m, s, run_point(m, s, args.packets, args.blocks)) for m, s in POINTS + FLOOR_POINTS]
    name = model.MODULATION_NAMES

    print("Symbol error rate, %d packets of %d blocks, %d data symbols a point, samples at %.0f LSB rms"
          % (args.packets, args.blocks, results[0][2]["symbols"], args.sample_rms))
    print()
    print("=======  =====  =======  =======  =======  =======  =======  =======")
    print("mod.     SNR    fixed 1  fixed 2  fixed 3  float 1  float 2  float 3")
    print("=======  =====  =======  =======  =======  =======  =======  =======")
    for m, s, r in results[:len(POINTS)]:
        print("%-7s  %5.0f  %s  %s" % (name[m], s, "  ".join("%7.4f" % v for v in r["fixed"]),
                                      "  ".join("%7.4f" % v for v in r["float"])))
    print("=======  =====  =======  =======  =======  =======  =======  =======")
    print()
    rule = "=======  =====  =========  =========  =========  =========  =======  =======  =======  ======="
    print(rule)
    print("mod.     SNR    EVM fixed  EVM float  fixed-flt  fixed-flt  ideal 1  ideal 3  no taps  clipped")
    print("                pass 3     pass 3     pass 1     pass 3")
    print(rule)
    for m, s, r in results:
        print("%-7s  %5.0f  %6.1f dB  %6.1f dB  %6.1f dB  %6.1f dB  %7.4f  %7.4f  %7.4f  %6.1f%%"
              % (name[m], s, r["evm"]["fixed"], r["evm"]["float"], r["evm"]["difference 1"],
                 r["evm"]["difference 3"], r["ideal"][0], r["ideal"][2], r["no taps"][2], 100 * r["clipped"]))
    print(rule)
    print()
    print("components at their limits (Z pass 1, z' pass 1, z' pass 3, e pass 2):")
    for m, s, r in results:
        print("  %-7s %4.0f dB  %s" % (name[m], s, "  ".join("%6.3f%%" % (100 * v) for v in r["limits"])))
    print()
    print("programmed values (mean fb_scale2, mean fb_scale3, median |tap1|, median |tap2|):")
    for m, s, r in results:
        print("  %-7s %4.0f dB  %s" % (name[m], s, "  ".join("%7.0f" % v for v in r["settings"])))
    print("%.0f s" % (time.time() - began))
    return 0


if __name__ == "__main__":
    sys.exit(main())
