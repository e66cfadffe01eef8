#!/usr/bin/env python3
"""Toggles of the multiplier operand registers in idle cycles of a gate-level VCD.

Usage: operand_toggles.py NETLIST SCOPE LABEL=VCD...
"""

import re
import sys

# Operand groups: unit, group, registers, load flags, clock gate
# A group is idle at a core_clk edge when its clock gate was closed before the
# edge, or when none of its load flags is set after it. The flags are set
# after exactly the edges at which the operands may take new values, as in
# the lanes' RTL assertions.
LANE = r"lanes\[(?P<lane>\d+)\]\.u_lane"
GROUPS = [
    ("transform", "butterfly",
     r"u_fft\.u_butterfly\.(operand|operand_copy_inverted)",
     ["u_fft.pair_token[5]", "u_fft.pair_token[6]"], "u_cg_fft.u_icg"),
    ("transform", "twiddles",
     r"u_fft\.u_twiddle\d\.(c|c_copy_inverted|d|d_negated_inverted)",
     ["u_fft.pair_token[5]", "u_fft.pair_token[6]"], "u_cg_fft.u_icg"),
    ("weighting", "F, Y",
     rf"u_weighting\.{LANE}\.(f_i|f_q|y_i|y_q)",
     ["u_weighting.lanes[{lane}].u_lane.valid[0]"], "u_cg_wlane[{lane}].u_icg"),
    ("weighting", "F*Y pre-adds",
     rf"u_weighting\.{LANE}\.(k1_x|k1_w|k2_x|k2_w|k3_x|k3_w)",
     ["u_weighting.lanes[{lane}].u_lane.valid[1]"], "u_cg_wlane[{lane}].u_icg"),
    ("weighting", "s, B",
     rf"u_weighting\.{LANE}\.(scale_i|scale_q_n|b_i|b_q)",
     ["u_weighting.lanes[{lane}].u_lane.feedback[0]"], "u_cg_wfb.u_icg"),
    ("weighting", "Bs, D",
     rf"u_weighting\.{LANE}\.(bs_i_ii|bs_i_iq_n|bs_q_qq|bs_q_qi_n|d_i_ii|d_i_qi_n|d_q_qq|d_q_iq_n)",
     ["u_weighting.lanes[{lane}].u_lane.feedback[3]"], "u_cg_wfb.u_icg"),
    ("slicer", "predictor",
     rf"u_slicer\.{LANE}\.(tap1_i|tap1_q_n|tap2_i|tap2_q_n|e1_i|e1_q|e2_i|e2_q)",
     ["u_slicer.lanes[{lane}].u_lane.predict[0]"], "u_cg_pred.u_icg"),
]

# Register bits keep their RTL names in the netlist, with a Yosys suffix
SUFFIX = r"\$_[A-Z0-9_]+_"
INSTANCE = re.compile(r"^\s*(?P<cell>[A-Za-z0-9_]+)\s+\\?(?P<name>\S+)\s+\(")
FLOP = re.compile(r"^(SDF|DFF)")


def fail(message):
    print(f"FAIL operand_toggles: {message}")
    sys.exit(1)


def read_flops(netlist):
    flops = []
    with open(netlist) as stream:
        for line in stream:
            match = INSTANCE.match(line)
            if match and FLOP.match(match["cell"]):
                flops.append(match["name"])
    return flops


def find_checks(flops):
    """One check per group and lane, with its operand, flag and gate instances."""
    by_register = {re.sub(SUFFIX + "$", "", name): name for name in flops}
    checks = []
    for unit, group, pattern, flag_names, gate_name in GROUPS:
        matcher = re.compile(pattern + r"\[\d+\](" + SUFFIX + ")?$")
        lanes = {}
        for name in flops:
            match = matcher.match(name)
            if match:
                lanes.setdefault(match.groupdict().get("lane") or "0", []).append(name)
        if not lanes:
            fail(f"no operand registers of {unit} {group} in the netlist")
        for lane, operands in sorted(lanes.items()):
            flags = []
            for flag in flag_names:
                register = flag.format(lane=lane)
                if register not in by_register:
                    fail(f"load flag {register} of {unit} {group} not in the netlist")
                flags.append(by_register[register])
            name = f"{unit} {group}" + (f", lane {lane}" if len(lanes) > 1 else "")
            checks.append({"unit": unit, "name": name, "operands": operands, "flags": flags,
                           "gate": gate_name.format(lane=lane)})
    return checks


def read_header(stream, scope):
    """Maps (instance, port) to VCD identifiers, with "" for the scope's own nets."""
    pins = {}
    stack = []
    depth = len(scope)
    for line in stream:
        words = line.split()
        if not words:
            continue
        if words[0] == "$scope":
            stack.append(words[2])
        elif words[0] == "$upscope":
            stack.pop()
        elif words[0] == "$var" and stack[:depth] == scope and len(stack) <= depth + 1:
            instance = stack[depth] if len(stack) > depth else ""
            pins[(instance, words[4])] = words[3]
        elif words[0] == "$enddefinitions":
            return pins
    fail("no $enddefinitions in the VCD header")


def flop_output(pins, instance):
    """The flop's output identifier, and whether it is inverted (QN)."""
    for port, inverted in (("QN", True), ("Q", False)):
        if (instance, port) in pins:
            return pins[(instance, port)], inverted
    fail(f"no Q or QN of {instance} in the VCD")


def check_run(label, path, checks, scope):
    with open(path) as stream:
        pins = read_header(stream, scope)
        if ("", "core_clk") not in pins:
            fail(f"{label}: no core_clk in the VCD scope {'/'.join(scope)}")
        clock = pins[("", "core_clk")]

        # Watched signals
        watched = {clock}
        owners = {}
        for index, check in enumerate(checks):
            check["flag_ids"] = [flop_output(pins, flag) for flag in check["flags"]]
            check["gate_ids"] = []
            for port in ("ENA", "SE"):
                if (check["gate"], port) not in pins:
                    fail(f"{label}: no {port} of clock gate {check['gate']} in the VCD")
                check["gate_ids"].append(pins[(check["gate"], port)])
            for operand in check["operands"]:
                identifier, _ = flop_output(pins, operand)
                owners.setdefault(identifier, []).append((index, operand))
            watched.update(identifier for identifier, _ in check["flag_ids"])
            watched.update(check["gate_ids"])
        watched.update(owners)

        # Changes are gathered per time step and judged at its end
        values = {}
        changes = {}
        time = None
        started = False
        edges = 0
        idle_edges = [0] * len(checks)
        toggles = [0] * len(checks)
        examples = []

        def settle():
            nonlocal edges, started
            if not started:
                values.update(changes)
                started = True
                return
            rising = values.get(clock) == "0" and changes.get(clock) == "1"
            idle = [True] * len(checks)
            if rising:
                edges += 1
                after = {**values, **changes}
                for index, check in enumerate(checks):
                    gate_open = any(values.get(gate) == "1" for gate in check["gate_ids"])
                    loading = any(after.get(flag) == ("0" if inverted else "1")
                                  for flag, inverted in check["flag_ids"])
                    idle[index] = not (gate_open and loading)
                    idle_edges[index] += idle[index]

            # Off a core_clk edge no operand may move at all
            for identifier, value in changes.items():
                if identifier in owners and values.get(identifier) != value:
                    for index, operand in owners[identifier]:
                        if idle[index]:
                            toggles[index] += 1
                            if len(examples) < 5:
                                examples.append(f"{operand} at {time} ps")
            values.update(changes)

        for line in stream:
            head = line[:1]
            if head == "#":
                if time is not None:
                    settle()
                    changes = {}
                time = int(line[1:])
            elif head in "01xzXZ":
                identifier = line[1:].rstrip()
                if identifier in watched:
                    changes[identifier] = head.lower()
            elif head in "bBrR":
                words = line.split()
                if len(words) == 2 and words[1] in watched:
                    changes[words[1]] = words[0][1:]
        if time is None:
            fail(f"{label}: no time steps in {path}")
        settle()

    if edges == 0:
        fail(f"{label}: no core_clk edge in {path}")
    print(f"operand_toggles: {label}, {edges} core_clk edges ({path})")
    for index, check in enumerate(checks):
        print(f"  {check['name']:<24} {len(check['operands']):4d} bits"
              f"  idle at {idle_edges[index]:6d} edges  {toggles[index]:6d} toggles")
    for example in examples:
        print(f"  toggle of {example}")
    return sum(toggles)


def main():
    if len(sys.argv) < 4:
        fail("usage: operand_toggles.py NETLIST SCOPE LABEL=VCD...")
    netlist = sys.argv[1]
    scope = sys.argv[2].split("/")
    runs = [argument.split("=", 1) for argument in sys.argv[3:]]
    if any(len(run) != 2 for run in runs):
        fail("give each run as LABEL=VCD")

    checks = find_checks(read_flops(netlist))
    bits = sum(len(check["operands"]) for check in checks)
    for unit in dict.fromkeys(check["unit"] for check in checks):
        count = sum(len(check["operands"]) for check in checks if check["unit"] == unit)
        print(f"operand_toggles: {unit}, {count} operand bits")

    toggles = sum(check_run(label, path, checks, scope) for label, path in runs)
    if toggles:
        print(f"FAIL operand_toggles: {toggles} operand toggles in idle cycles ({bits} bits watched)")
        sys.exit(1)
    print(f"PASS operand_toggles: no operand toggle in idle cycles ({bits} bits watched)")


if __name__ == "__main__":
    main()
