#!/usr/bin/env python3
"""Expected symbol beats of the two smoke-test blocks, from the reference model."""

import os
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
sys.path.insert(0, os.path.join(ROOT, "model"))

import ibdfe_model  # noqa: E402


def signed(value, width):
    value &= (1 << width) - 1
    return value - (1 << width) if value >> (width - 1) else value


# Same patterns as the bench's sample_value and weight_beat
def sample(block, position, q):
    return signed(position * 3 + block * 101 + (0x400 if q else 0), 12)


def weight(bin_index):
    return [signed(bin_index, 16), signed(bin_index + 0x1000, 16),
            signed(bin_index ^ 0x5A5A, 16), signed(bin_index * 7 + 3, 16)]


def main():
    out = sys.argv[1]
    weights = [weight(k) for k in range(512)]
    config = {"modulation": 1, "fb_scale2": 16384, "fb_scale3": 16384,
              "tap1": signed(0xF000, 16), "tap2": 0x0C00}
    beats = []
    for block, passes in ((0, 2), (1, 3)):
        samples = [[sample(block, n, False), sample(block, n, True)] for n in range(512)]
        config["passes"] = passes
        beats.extend(int(b) for b in ibdfe_model.run_block(samples, weights, config))
    with open(out, "w") as handle:
        for beat in beats:
            handle.write("%016x\n" % beat)


if __name__ == "__main__":
    main()
