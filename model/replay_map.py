#!/usr/bin/env python3
"""Cycle-by-cycle replay of the workspace accesses of two back-to-back blocks."""

import argparse
import sys
from collections import defaultdict

import ibdfe_model as model

BANK_MAPS = {
    "parity": lambda w: (w ^ (w >> 2) ^ (w >> 4) ^ (w >> 6)) & 1,
    "w0^w6": lambda w: (w ^ (w >> 6)) & 1,
}
MACROS = {("A", 0): "u_ws0", ("A", 1): "u_ws1", ("B", 0): "u_ws2", ("B", 1): "u_ws3"}

# Latencies in cycles, from the read of the last input of a word to the cycle in which
# the word reaches the macro. These are the largest values that the schedule allows.
TRANSFORM_LATENCY = 9
LANE_LATENCY = 12
TURNAROUND_LIMIT = 9
LANE_LATENCY_LIMIT = 12
LOAD_BEATS = 128


class Replay:
    def __init__(self, lanes, bank_map, faults, transform_latency=TRANSFORM_LATENCY, lane_latency=LANE_LATENCY):
        self.transform_latency = transform_latency
        self.lane_latency = lane_latency
        self.lanes = lanes
        self.bank = BANK_MAPS[bank_map]
        self.faults = set(faults)
        self.accesses = []
        self.phases = []

    def begin(self, name):
        self.phases.append({"name": name, "reads": [], "writes": []})
        return len(self.phases) - 1

    def read(self, phase, cycle, ws_set, word):
        self.accesses.append((cycle, ws_set, word, "read", phase, None))
        self.phases[phase]["reads"].append(cycle)

    def write(self, phase, cycle, ws_set, word, positions):
        # A write asked for in cycle t passes the write register and reaches the macro in t + 1.
        self.accesses.append((cycle + 1, ws_set, word, "write", phase, frozenset(positions)))
        self.phases[phase]["writes"].append(cycle + 1)

    def end(self, phase):
        record = self.phases[phase]
        record["first"] = min(record["reads"] + record["writes"])
        record["last"] = max(record["reads"] + record["writes"])
        return record["last"]

    # Phases

    def sample_load(self, start, block):
        phase = self.begin("block %d sample load" % block)
        for beat in range(LOAD_BEATS):
            for word in (2 * beat, 2 * beat + 1):
                self.write(phase, start + beat, "A", word, (2 * word, 2 * word + 1))
        return self.end(phase)

    def transform(self, start, name):
        sets = ["A", "B"]
        for stage in range(1, 6):
            phase = self.begin("%s stage %d" % (name, stage))
            source, target = sets[(stage + 1) % 2], sets[stage % 2]
            if stage == 5:
                for c in range(128):
                    words = (2 * c, 2 * c + 1)
                    for word in words:
                        self.read(phase, start + c, source, word)
                    produced = {2 * w + h for w in words for h in (0, 1)}
                    self.write_words(phase, start + c + self.transform_latency - 1, target, words, produced)
            else:
                stride = 1 << (9 - 2 * stage)
                bases = [n for n in range(0, model.POINTS, 2) if (n >> (9 - 2 * stage)) & 3 == 0]
                for j, b in enumerate(bases):
                    words = [(b + k * stride) >> 1 for k in range(4)]
                    first, second = start + 2 * j, start + 2 * j + 1
                    for word in words[:2]:
                        self.read(phase, first, source, word)
                    for word in words[2:]:
                        self.read(phase, second, source, word)
                    produced = {b + h + k * stride for k in range(4) for h in (0, 1)}
                    write = second + self.transform_latency - 2
                    self.write_words(phase, write, target, words[:2], produced)
                    self.write_words(phase, write + 1, target, words[2:], produced)
            start = self.end(phase) + 1
        return start - 1

    def write_words(self, phase, cycle, ws_set, words, produced):
        for word in words:
            self.write(phase, cycle, ws_set, word, {p for p in (2 * word, 2 * word + 1) if p in produced})

    def lane_phase(self, start, name, first_index, write_target):
        """Weighting or slicer: read at p(i) in B, write natural pairs to A."""
        phase = self.begin(name)
        indices = list(range(first_index, model.POINTS))
        pending = {}
        for c in range(0, len(indices), self.lanes):
            cycle = start + c // self.lanes
            for index in indices[c:c + self.lanes]:
                self.read(phase, cycle, "B", model.POSITION[index] >> 1)
                if not write_target:
                    continue
                write = cycle + self.lane_latency - 1
                if "unpaired-writes" in self.faults:
                    self.write(phase, write, "A", index >> 1, {index})
                    continue
                pending.setdefault(index >> 1, set()).add(index)
                if len(pending[index >> 1]) == 2:
                    self.write(phase, write, "A", index >> 1, pending.pop(index >> 1))
        last = self.end(phase)
        if not write_target:
            last += self.lane_latency
            self.phases[phase]["last"] = last
        return last

    def block(self, start, block, passes, next_block):
        """Runs one block from its received FFT; returns the start of the next block's FFT."""
        self.phases.append({"name": "block %d received FFT starts" % block, "marker": start})
        start = self.transform(start, "block %d received FFT" % block) + 1
        for p in range(1, passes + 1):
            start = self.lane_phase(start, "block %d weighting, pass %d" % (block, p), 0, True) + 1
            start = self.transform(start, "block %d IFFT, pass %d" % (block, p)) + 1
            if p < passes:
                start = self.lane_phase(start, "block %d slice, pass %d" % (block, p), 0, True) + 1
                start = self.transform(start, "block %d decision FFT, pass %d" % (block, p)) + 1
        writes = "last-slice-writes" in self.faults
        slice_start = start
        end = self.lane_phase(start, "block %d last slice" % block, model.GUARD, writes)
        load_end = end
        if next_block:
            load_end = self.sample_load(slice_start, block + 1)
        return max(end, load_end) + 1


# Checks

def macro_conflicts(replay):
    errors = []
    by_macro = defaultdict(list)
    for cycle, ws_set, word, kind, phase, _ in replay.accesses:
        by_macro[(cycle, ws_set, replay.bank(word))].append((kind, word, phase))
    for (cycle, ws_set, bank), users in sorted(by_macro.items()):
        if len(users) > 1:
            what = ", ".join("%s word %d (%s)" % (kind, word, replay.phases[phase]["name"])
                             for kind, word, phase in users)
            errors.append("cycle %d: %s gets %d requests: %s" % (cycle, MACROS[(ws_set, bank)], len(users), what))
    return errors


def partial_writes(replay):
    errors = []
    for cycle, ws_set, word, kind, phase, positions in sorted(replay.accesses):
        if kind == "write" and positions != {2 * word, 2 * word + 1}:
            errors.append("cycle %d: set %s word %d written with only position(s) %s new (%s)"
                          % (cycle, ws_set, word, sorted(positions), replay.phases[phase]["name"]))
    return errors


def data_hazards(replay):
    errors = []
    events = defaultdict(list)
    for cycle, ws_set, word, kind, phase, _ in replay.accesses:
        events[(ws_set, word)].append((cycle, kind, phase))
    for (ws_set, word), items in sorted(events.items()):
        writes = [(c, p) for c, k, p in items if k == "write"]
        for cycle, kind, phase in items:
            for w_cycle, w_phase in writes:
                name = replay.phases[phase]["name"]
                if kind == "read" and w_phase < phase and w_cycle >= cycle:
                    errors.append("cycle %d: set %s word %d read by %s before the write of %s lands in cycle %d"
                                  % (cycle, ws_set, word, name, replay.phases[w_phase]["name"], w_cycle))
                if kind == "read" and w_phase > phase and w_cycle <= cycle:
                    errors.append("cycle %d: set %s word %d read by %s after %s overwrote it in cycle %d"
                                  % (cycle, ws_set, word, name, replay.phases[w_phase]["name"], w_cycle))
                if kind == "write" and w_phase < phase and w_cycle >= cycle:
                    errors.append("cycle %d: set %s word %d written by %s before the write of %s in cycle %d"
                                  % (cycle, ws_set, word, name, replay.phases[w_phase]["name"], w_cycle))
    return errors


def schedule_limits(replay):
    errors = []
    phases = [p for p in replay.phases if "reads" in p]
    for before, after in zip(phases, phases[1:]):
        if "stage" in before["name"] and "stage" in after["name"] and before["name"][:-8] == after["name"][:-8]:
            gap = min(after["reads"]) - max(before["reads"]) - 1
            if gap > TURNAROUND_LIMIT:
                errors.append("%s to %s: turnaround %d cycles" % (before["name"], after["name"], gap))
        if "weighting" in before["name"] or "slice" in before["name"]:
            latency = before["last"] - max(before["reads"])
            if latency > LANE_LATENCY_LIMIT:
                errors.append("%s: latency %d cycles" % (before["name"], latency))
    return errors


def run(lanes, passes, bank_map, faults, verbose, latencies):
    replay = Replay(lanes, bank_map, faults, *latencies)
    start = replay.sample_load(0, 0) + 1
    starts = [start]
    start = replay.block(start, 0, passes, True)
    starts.append(start)
    replay.block(start, 1, passes, False)

    checks = [("two requests to one macro in a cycle", macro_conflicts(replay)),
              ("partial-word writes", partial_writes(replay)),
              ("reads and writes out of order", data_hazards(replay)),
              ("turnaround and latency", schedule_limits(replay))]

    label = "LANES = %d, %d pass%s, bank map %s%s" % (
        lanes, passes, "" if passes == 1 else "es", bank_map,
        "".join(", fault " + f for f in faults))
    reads = sum(1 for a in replay.accesses if a[3] == "read")
    writes = len(replay.accesses) - reads
    print("%s: block period %d cycles, %d reads, %d writes" % (label, starts[1] - starts[0], reads, writes))
    if verbose:
        for record in replay.phases:
            if "reads" in record:
                print("  %6d %6d  %s" % (record["first"], record["last"], record["name"]))
    failed = 0
    for title, errors in checks:
        if errors:
            failed += len(errors)
            print("  FAIL %s: %d" % (title, len(errors)))
            for line in errors[:6]:
                print("    " + line)
            if len(errors) > 6:
                print("    ... %d more" % (len(errors) - 6))
    if not failed:
        print("  pass: no macro conflict, no partial-word write, order kept, limits met")
    return failed


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lanes", type=int, nargs="+", default=[1, 2], choices=[1, 2])
    parser.add_argument("--passes", type=int, nargs="+", default=[1, 2, 3], choices=[1, 2, 3])
    parser.add_argument("--bank-map", default="parity", choices=sorted(BANK_MAPS))
    parser.add_argument("--fault", action="append", default=[], choices=["unpaired-writes", "last-slice-writes"])
    parser.add_argument("--transform-latency", type=int, default=TRANSFORM_LATENCY,
                        help="cycles from the second read of a butterfly pair to its last word at the macro")
    parser.add_argument("--lane-latency", type=int, default=LANE_LATENCY,
                        help="cycles from the read of a bin or symbol to its word at the macro")
    parser.add_argument("--verbose", action="store_true", help="list the cycles of every phase")
    args = parser.parse_args()

    failed = 0
    for lanes in args.lanes:
        for passes in args.passes:
            failed += run(lanes, passes, args.bank_map, args.fault, args.verbose,
                          (args.transform_latency, args.lane_latency))
    print("FAIL" if failed else "PASS")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
