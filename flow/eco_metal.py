"""Netlist change, scratch routing and DEF splice of the metal-only ECO stage."""

import math
import os
import re
import sys
from collections import Counter

FUNCTIONS = {
    "inv": "INVx2", "buf": "BUFx4", "nand2": "NAND2x1", "nor2": "NOR2x1",
    "nand3": "NAND3x1", "nor3": "NOR3x1", "and2": "AND2x2", "ao21": "AO21x1",
    "oa21": "OA21x2", "aoi21": "AOI21x1", "oai21": "OAI21x1", "ao22": "AO22x1",
    "oa22": "OA22x2", "xor2": "XOR2x1", "xnor2": "XNOR2x1", "maj": "MAJx2",
}
SPARE_NAME = re.compile(r"^spare_g(\d\d)_([a-z0-9]+?)_?(\d+)$")
TIE = "tie0"


class ChangeError(Exception):
    pass


def scratch_path(name):
    return os.path.join(os.environ["OUT"], "scratch", name)


def write_lines(name, lines):
    with open(scratch_path(name), "w") as stream:
        for line in lines:
            stream.write(line + "\n")


def read_lines(name):
    with open(scratch_path(name)) as stream:
        return [line.rstrip("\n") for line in stream if line.strip()]


def split_pin(text):
    if "/" not in text:
        raise ChangeError(f"not INSTANCE/PIN: {text}")
    instance, pin = text.rsplit("/", 1)
    return instance, pin


# Change file
def parse_change(path):
    commands = []
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            words = line.split("#", 1)[0].split()
            if not words:
                continue
            where = f"{os.path.basename(path)}:{number}"
            if words[0] == "cell" and len(words) >= 4:
                pins = {}
                for word in words[3:]:
                    if "=" not in word:
                        raise ChangeError(f"{where}: pin without net: {word}")
                    pin, ref = word.split("=", 1)
                    if pin in pins:
                        raise ChangeError(f"{where}: pin {pin} given twice")
                    pins[pin] = ref
                if words[2] not in FUNCTIONS:
                    raise ChangeError(f"{where}: unknown function {words[2]}")
                commands.append(("cell", where, words[1], words[2], pins))
            elif words[0] == "cut" and len(words) == 2:
                commands.append(("cut", where, words[1]))
            elif words[0] == "join" and len(words) == 3:
                commands.append(("join", where, words[1], words[2]))
            else:
                raise ChangeError(f"{where}: cannot read: {line.strip()}")
    return commands


def iterm_point(iterm):
    box = iterm.getInst().getBBox()
    found, x, y = iterm.getAvgXY()
    if found:
        return x, y
    return (box.xMin() + box.xMax()) / 2, (box.yMin() + box.yMax()) / 2


def inst_centre(inst):
    box = inst.getBBox()
    return (box.xMin() + box.xMax()) / 2, (box.yMin() + box.yMax()) / 2


def edit():
    import odb

    db = odb.dbDatabase.create()
    odb.read_db(db, os.environ["START"])
    block = db.getChip().getBlock()
    dbu = block.getDbUnitsPerMicron()
    reach = float(os.environ.get("REACH", "30"))
    commands = parse_change(os.environ["CHANGE"])

    def find_iterm(text):
        instance, pin = split_pin(text)
        inst = block.findInst(instance)
        if inst is None:
            raise ChangeError(f"no instance {instance}")
        iterm = inst.findITerm(pin)
        if iterm is None:
            raise ChangeError(f"no pin {pin} on {instance}")
        return iterm

    # Net references on the start database
    new_nets = set()
    for command in commands:
        refs = list(command[4].values()) if command[0] == "cell" else command[3:4]
        for ref in refs:
            if ref.startswith("new:"):
                new_nets.add(ref[4:])
    for name in sorted(new_nets):
        if block.findNet(name) is not None:
            raise ChangeError(f"new net {name} exists already")

    resolved = {}

    def resolve(ref):
        if ref in resolved:
            return resolved[ref]
        if ref == TIE:
            value = ("tie", None)
        elif ref.startswith("new:"):
            value = ("new", ref[4:])
        elif ref.startswith("net:"):
            net = block.findNet(ref[4:])
            if net is None:
                raise ChangeError(f"no net {ref[4:]}")
            value = ("net", net)
        else:
            net = find_iterm(ref).getNet()
            if net is None:
                raise ChangeError(f"no net on pin {ref}")
            value = ("net", net)
        resolved[ref] = value
        return value

    for command in commands:
        if command[0] == "cell":
            for ref in command[4].values():
                resolve(ref)
        elif command[0] == "join":
            if command[3] == TIE:
                raise ChangeError(f"{command[1]}: {TIE} is for gate inputs only, join names a net")
            resolve(command[3])

    # Cut and join pairs
    # Every cut pin must join a net again, or it would float.
    cut_pins = {}
    joined = set()
    for command in commands:
        if command[0] == "cut":
            iterm = find_iterm(command[2])
            if iterm.getNet() is None:
                raise ChangeError(f"{command[1]}: {command[2]} is on no net")
            cut_pins[command[2]] = (command[1], iterm)
        elif command[0] == "join":
            joined.add(command[2])
    for text, (where, iterm) in cut_pins.items():
        if text not in joined:
            raise ChangeError(f"{where}: {text} is cut and no join reconnects it")
    cut_iterms = {(iterm.getInst().getName(), iterm.getMTerm().getName()) for _, iterm in cut_pins.values()}

    # Pins each reference connects to, for the centroid
    joined_pins = {}
    for command in commands:
        if command[0] == "join":
            joined_pins.setdefault(command[3], []).append(find_iterm(command[2]))

    def ref_points(ref, exclude):
        kind, value = resolved[ref]
        if kind == "tie":
            return []
        if kind == "new":
            return [iterm_point(iterm) for iterm in joined_pins.get(ref, [])]
        points = [iterm_point(iterm) for iterm in value.getITerms() if iterm.getInst().getName() not in exclude]
        for bterm in value.getBTerms():
            found, x, y = bterm.getFirstPinLocation()
            if found:
                points.append((x, y))
        return points

    # Drivers that stay after the change
    def drivers(net):
        found = [f"{iterm.getInst().getName()}/{iterm.getMTerm().getName()}" for iterm in net.getITerms()
                 if iterm.isOutputSignal() and (iterm.getInst().getName(), iterm.getMTerm().getName()) not in cut_iterms]
        found += [f"port {bterm.getName()}" for bterm in net.getBTerms() if bterm.getIoType() in ("INPUT", "INOUT")]
        return found

    # Free spares
    spares = {}
    for inst in block.getInsts():
        match = SPARE_NAME.match(inst.getName())
        if not match or match.group(2) == "tie":
            continue
        function = match.group(2)
        tie = block.findNet(f"spare_g{match.group(1)}_tie_lo")
        free = tie is not None
        for iterm in inst.getITerms():
            if iterm.getSigType() in ("POWER", "GROUND"):
                continue
            if iterm.isInputSignal() and iterm.getNet() != tie:
                free = False
            if iterm.isOutputSignal() and iterm.getNet() is not None:
                free = False
        if free:
            spares.setdefault(function, []).append(inst)

    # Gates and their candidate spares
    gates = []
    driven = {}
    for command in commands:
        if command[0] != "cell":
            continue
        _, where, name, function, pins = command
        if not spares.get(function):
            raise ChangeError(f"{where}: gate {name}: the block has no free {function} spare")
        master = spares[function][0].getMaster()
        signal_pins = {mterm.getName() for mterm in master.getMTerms() if mterm.getSigType() not in ("POWER", "GROUND")}
        if set(pins) != signal_pins:
            raise ChangeError(f"{where}: gate {name} ({function}) needs pins {' '.join(sorted(signal_pins))}, "
                              f"given {' '.join(sorted(pins))}")
        output_pin = next(p for p in pins if master.findMTerm(p).getIoType() == "OUTPUT")
        output_ref = pins[output_pin]
        kind, value = resolved[output_ref]
        if kind == "tie":
            raise ChangeError(f"{where}: gate {name}: output {output_pin} cannot be {TIE}")
        if kind == "net" and drivers(value):
            raise ChangeError(f"{where}: gate {name}: output net {value.getName()} is already driven by "
                              f"{drivers(value)[0]}")
        if output_ref in driven:
            raise ChangeError(f"{where}: gate {name}: output net {output_ref} is already driven by gate {driven[output_ref]}")
        driven[output_ref] = name
        points = []
        for ref in pins.values():
            points += ref_points(ref, set())
        if not points:
            raise ChangeError(f"{where}: gate {name} connects to no existing pin")
        cx = sum(p[0] for p in points) / len(points)
        cy = sum(p[1] for p in points) / len(points)
        candidates = []
        for inst in spares[function]:
            x, y = inst_centre(inst)
            distance = math.hypot(x - cx, y - cy) / dbu
            if distance <= reach:
                candidates.append((distance, inst.getName(), inst))
        if not candidates:
            raise ChangeError(f"{where}: gate {name}: no free {function} spare within {reach:g} um")
        gates.append((name, function, pins, output_pin, sorted(candidates)))

    # Mapping
    # Gates take the nearest free spare in file order. Where that leaves a
    # gate without one, the gates with the fewest candidates choose first.
    def assign(order):
        taken = {}
        for index in order:
            free = [entry for entry in gates[index][4] if entry[1] not in taken.values()]
            if not free:
                return index, taken
            taken[index] = free[0][1]
        return None, taken

    failed, taken = assign(range(len(gates)))
    if failed is not None:
        failed, taken = assign(sorted(range(len(gates)), key=lambda index: (len(gates[index][4]), index)))
    if failed is not None:
        name, function, _, _, candidates = gates[failed]
        rivals = sum(1 for gate in gates if gate[1] == function and {c[1] for c in gate[4]} & {c[1] for c in candidates})
        raise ChangeError(f"gate {name}: the groups within {reach:g} um hold {len(candidates)} free {function} "
                          f"spares, and {rivals} {function} gates of this change need them")
    mapping = []
    for index, (name, function, pins, output_pin, candidates) in enumerate(gates):
        distance, spare_name, spare = next(entry for entry in candidates if entry[1] == taken[index])
        centre = inst_centre(spare)
        loads = ref_points(pins[output_pin], {spare_name})
        load_distance = max((math.hypot(p[0] - centre[0], p[1] - centre[1]) / dbu for p in loads), default=0.0)
        x, y = spare.getLocation()
        mapping.append((name, function, spare, pins, distance, load_distance, x / dbu, y / dbu))

    # Netlist edits
    # The spares and their tie nets are dont_touch, and odb aborts on any
    # connection to them, so the flag is lifted for the edit and set again after.
    changed = set()
    nets = {}
    lifted = []

    def lift(item):
        if item is not None and item.isDoNotTouch():
            item.setDoNotTouch(False)
            lifted.append(item)

    def net_of(ref):
        kind, value = resolved[ref]
        if kind == "net":
            return value
        if value not in nets:
            nets[value] = odb.dbNet.create(block, value)
        return nets[value]

    def disconnect(iterm):
        lift(iterm.getInst())
        lift(iterm.getNet())
        changed.add(iterm.getNet().getName())
        iterm.disconnect()

    def connect(iterm, net):
        lift(iterm.getInst())
        lift(net)
        changed.add(net.getName())
        iterm.connect(net)

    for name, function, spare, pins, *_ in mapping:
        lift(spare)
        for pin, ref in pins.items():
            iterm = spare.findITerm(pin)
            if ref == TIE:
                changed.add(iterm.getNet().getName())
                continue
            if iterm.getNet() is not None:
                disconnect(iterm)
            connect(iterm, net_of(ref))
    for command in commands:
        if command[0] == "cut":
            disconnect(find_iterm(command[2]))
        elif command[0] == "join":
            iterm = find_iterm(command[2])
            if iterm.getNet() is not None:
                raise ChangeError(f"{command[1]}: {command[2]} is still on {iterm.getNet().getName()}, cut it first")
            connect(iterm, net_of(command[3]))
    for item in lifted:
        item.setDoNotTouch(True)

    # Scratch files for the routing session and the final build
    os.makedirs(scratch_path(""), exist_ok=True)
    odb.write_def(block, scratch_path("patched.def"))
    write_lines("changed_nets.txt", sorted(changed))
    write_lines("mapping.txt", [
        f"{name} {function} {spare.getName()} {x:.3f} {y:.3f} {distance:.2f} {load_distance:.2f}"
        for name, function, spare, pins, distance, load_distance, x, y in mapping])
    write_lines("dont_touch.txt",
                [f"inst {inst.getName()}" for inst in block.getInsts() if inst.isDoNotTouch()]
                + [f"net {net.getName()}" for net in block.getNets() if net.isDoNotTouch()])
    print(f"ECO change: {len(mapping)} gates mapped, {len(changed)} nets changed")
    held, patches = hold(odb, block, changed, def_patches(scratch_path("patched.def")))
    odb.write_def(block, scratch_path("held.def"))
    print(f"ECO change: {held} nets held for routing, with {patches} patches")


def hold_repaired():
    """Hold every net but the changed ones of a repaired database (the flow's ECO stage)."""
    import odb

    db = odb.dbDatabase.create()
    odb.read_db(db, os.environ["START"])
    block = db.getChip().getBlock()
    changed = set(read_lines("changed_nets.txt"))
    for name in changed:
        if block.findNet(name) is None:
            raise ChangeError(f"hold: net {name} is not in {os.environ['START']}")

    # Nets over new or resized cells
    # A held wire on M1 or M2 over a cell that the repair placed or resized
    # can block that cell's pins, so such nets are routed again as well.
    boxes = [tuple(map(int, line.split())) for line in read_lines("boxes.txt")] \
        if os.path.exists(scratch_path("boxes.txt")) else []
    low_layers = {"M1", "M2", "V1"}
    crossing = set()
    for net in block.getNets() if boxes else []:
        if net.isSpecial() or net.getName() in changed or net.getWire() is None:
            continue
        segments, vias = wire_shapes(odb, net.getWire())
        shapes = [(layer.getName(), x1, y1, x2, y2) for layer, x1, y1, x2, y2 in segments]
        for via, x, y in vias:
            box = via.getBBox()
            shapes.append((via.getBottomLayer().getName(), x + box.xMin(), y + box.yMin(), x + box.xMax(), y + box.yMax()))
        if any(layer in low_layers and x1 < bx2 and x2 > bx1 and y1 < by2 and y2 > by1
               for layer, x1, y1, x2, y2 in shapes for bx1, by1, bx2, by2 in boxes):
            crossing.add(net.getName())
    changed |= crossing
    write_lines("changed_nets.txt", sorted(changed))
    print(f"ECO hold: {len(crossing)} nets over {len(boxes)} new or resized cells added")
    odb.write_def(block, scratch_path("patched.def"))

    # Wiring of the unchanged nets from the routed database
    # Extraction drops the router's patches from a database in memory, so
    # the repaired one has none. The unchanged nets keep the routed
    # database's wiring, patches included.
    routed_db = odb.dbDatabase.create()
    odb.read_db(routed_db, os.environ["ROUTED"])
    odb.write_def(routed_db.getChip().getBlock(), scratch_path("routed_start.def"))
    _, source = def_sections(scratch_path("routed_start.def"))
    patched_lines, patched = def_sections(scratch_path("patched.def"))
    entries = dict(patched["NETS"]["entries"])
    changed_keys = {escaped_key(name, entries) or name for name in changed}
    for key in entries:
        if key in source["NETS"]["entries"] and key not in changed_keys:
            entries[key] = source["NETS"]["entries"][key]
    vias = dict(patched.get("VIAS", {"entries": {}})["entries"])
    added_vias = [name for name in source.get("VIAS", {"order": []})["order"] if name not in vias]
    for name in added_vias:
        vias[name] = source["VIAS"]["entries"][name]
    rewrite_sections(patched_lines, patched, {"VIAS": (vias, added_vias), "NETS": (entries, [])},
                     scratch_path("patched.def"))

    write_lines("mapping.txt", [])
    write_lines("dont_touch.txt",
                [f"inst {inst.getName()}" for inst in block.getInsts() if inst.isDoNotTouch()]
                + [f"net {net.getName()}" for net in block.getNets() if net.isDoNotTouch()])
    held, patches = hold(odb, block, changed, def_patches(scratch_path("routed_start.def")))
    odb.write_def(block, scratch_path("held.def"))
    print(f"ECO hold: {len(changed)} nets to route, {held} nets held, with {patches} patches")


def rewrite_sections(lines, sections, tables, output):
    """Write a DEF with some sections' entries replaced and new ones appended."""
    with open(output, "w") as stream:
        index = 0
        while index < len(lines):
            for section, (table, added) in tables.items():
                if section in sections and index == sections[section]["start"]:
                    order = sections[section]["order"] + added
                    stream.write(f"{section} {len(order)} ;\n")
                    for name in order:
                        stream.write(table[name])
                    index = sections[section]["end"]
                    break
            stream.write(lines[index])
            index += 1


# Held nets
# The detailed router rips up and reroutes regular wires near its work, so
# every unchanged net goes to the routing session as a special net with its
# shapes as special wires, which the router keeps as they are.
def wire_shapes(odb, wire):
    segments, vias = [], []
    paths = odb.dbWirePathItr()
    paths.begin(wire)
    path = odb.dbWirePath()
    shape = odb.dbWirePathShape()
    while paths.getNextPath(path):
        while paths.getNextShape(shape):
            item = shape.shape
            if item.isVia():
                via = item.getTechVia() or item.getVia()
                vias.append((via, shape.point.x(), shape.point.y()))
            else:
                segments.append((item.getTechLayer(), item.xMin(), item.yMin(), item.xMax(), item.yMax()))
    return segments, vias


# Router patches
# The path iterator skips the RECT entries of a wire, and the decoder's
# rectangle call has no Python binding, so patches come from the DEF text.
PATCH = re.compile(r"(?:ROUTED|FIXED|COVER|NEW)\s+(\S+)\s+[^(]*?"
                   r"\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*RECT\s*\(\s*(-?\d+)\s+(-?\d+)\s+(-?\d+)\s+(-?\d+)\s*\)")


def def_patches(path):
    patches = {}
    section = False
    name = None
    with open(path) as stream:
        for line in stream:
            if not section:
                section = line.startswith("NETS ")
                continue
            if line.startswith("END NETS"):
                break
            words = line.split(None, 2)
            if words and words[0] == "-":
                name = words[1]
            if "RECT" not in line:
                continue
            match = PATCH.search(line)
            if not match:
                raise ChangeError(f"cannot read the patch of net {name}: {line.strip()}")
            layer, x, y, x1, y1, x2, y2 = match.group(1), *map(int, match.groups()[1:])
            patches.setdefault(name, []).append((layer, x + x1, y + y1, x + x2, y + y2))
    return patches


def hold(odb, block, changed, patches):
    tech = block.getDb().getTech()
    held = 0
    patch_count = 0
    for net in block.getNets():
        if net.isSpecial() or net.getName() in changed:
            continue
        wire = net.getWire()
        if wire is not None:
            segments, vias = wire_shapes(odb, wire)
            swire = odb.dbSWire.create(net, "ROUTED")
            for layer, x1, y1, x2, y2 in segments:
                odb.dbSBox.create(swire, layer, x1, y1, x2, y2, "NONE")
            for via, x, y in vias:
                odb.dbSBox.create(swire, via, x, y, "NONE")
            key = escaped_key(net.getName(), patches)
            for layer, x1, y1, x2, y2 in patches.get(key, []) if key else []:
                odb.dbSBox.create(swire, tech.findLayer(layer), x1, y1, x2, y2, "NONE")
                patch_count += 1
            odb.dbWire.destroy(wire)
        net.setSpecial()
        held += 1
    for name in changed:
        wire = block.findNet(name).getWire()
        if wire is not None:
            odb.dbWire.destroy(wire)
    return held, patch_count


# DEF splice
def def_sections(path):
    """Lines of a DEF, and for VIAS, SPECIALNETS and NETS their entries by name."""
    with open(path) as stream:
        lines = stream.readlines()
    sections = {}
    current = None
    entry = None
    for index, line in enumerate(lines):
        words = line.split()
        if current is None:
            if words and words[0] in ("VIAS", "NETS", "SPECIALNETS", "COMPONENTS", "PINS") and len(words) >= 2:
                current = words[0]
                sections[current] = {"start": index, "entries": {}, "order": []}
            continue
        if words[:2] == ["END", current]:
            sections[current]["end"] = index
            current = None
            continue
        if words and words[0] == "-" and entry is None:
            entry = [words[1], index]
        if entry is not None and line.rstrip().endswith(";"):
            sections[current]["entries"][entry[0]] = "".join(lines[entry[1]:index + 1])
            sections[current]["order"].append(entry[0])
            entry = None
    return lines, sections


def splice():
    patched_lines, patched = def_sections(scratch_path("patched.def"))
    _, routed = def_sections(scratch_path("routed.def"))
    changed = read_lines("changed_nets.txt")
    entries = dict(patched["NETS"]["entries"])
    names = set(entries)
    for name in changed:
        key = escaped_key(name, routed["NETS"]["entries"])
        if key is None:
            raise ChangeError(f"splice: net {name} is not in the routed DEF")
        entries[key] = routed["NETS"]["entries"][key]
        if key not in names:
            raise ChangeError(f"splice: net {name} is not in the patched DEF")

    # Vias the router made
    vias = dict(patched.get("VIAS", {"entries": {}})["entries"])
    added_vias = [name for name in routed.get("VIAS", {"order": []})["order"] if name not in vias]
    for name in added_vias:
        if "VIAS" not in patched:
            raise ChangeError("splice: the router made vias and the patched DEF has no VIAS section")
        vias[name] = routed["VIAS"]["entries"][name]

    # Layers whose shapes changed, and the router's markers
    via_table = tech_via_layers()
    for name in added_vias + list(vias):
        layers = re.search(r"\+ LAYERS (\S+) (\S+) (\S+)", vias[name])
        if layers:
            via_table[name] = set(layers.groups())
    layers = set()
    for name in changed:
        old = wiring_items(patched["NETS"]["entries"].get(escaped_key(name, patched["NETS"]["entries"]) or name, ""))
        new = wiring_items(routed["NETS"]["entries"][escaped_key(name, routed["NETS"]["entries"])])
        for item in (old - new) + (new - old):
            layers.add(item[0])
            for word in item[1:]:
                layers |= via_table.get(word, set())
    report = scratch_path("route_drc.rpt")
    violations = 0
    if os.path.exists(report):
        with open(report) as stream:
            violations = len(re.findall(r"^\s*violation type", stream.read(), re.M))
    write_lines("splice_summary.txt", [
        f"violations {violations}",
        f"layers {' '.join(sorted(layers, key=layer_order)) or 'none'}",
    ])

    output = scratch_path("spliced.def")
    with open(output, "w") as stream:
        index = 0
        while index < len(patched_lines):
            for section, table in (("VIAS", vias), ("NETS", entries)):
                if section in patched and index == patched[section]["start"]:
                    order = patched[section]["order"] + (added_vias if section == "VIAS" else [])
                    stream.write(f"{section} {len(order)} ;\n")
                    for name in order:
                        stream.write(table[name])
                    index = patched[section]["end"]
                    break
            stream.write(patched_lines[index])
            index += 1
    print(f"ECO splice: {len(changed)} nets spliced, {len(added_vias)} vias added")


def wiring_items(entry):
    """Wiring statements of a NETS entry, each as its layer and words."""
    items = Counter()
    match = re.search(r"\+ (?:ROUTED|FIXED|COVER|NOSHIELD) (.*?)(?:\+ (?:USE|SOURCE|WEIGHT|PROPERTY)\b|;\s*$)", entry, re.S)
    if not match:
        return items
    for statement in re.split(r"\bNEW\b", match.group(1)):
        words = statement.split()
        if words:
            items[tuple(words)] += 1
    return items


def tech_via_layers():
    layers = {}
    path = os.path.join(os.environ["FLOW_HOME"], "platforms/asap7/lef/asap7_tech_1x_201209.lef")
    with open(path) as stream:
        text = stream.read()
    for name, body in re.findall(r"^VIA (\S+).*?\n(.*?)^END \1", text, re.S | re.M):
        layers[name] = set(re.findall(r"^\s*LAYER (\S+)", body, re.M))
    return layers


def layer_order(name):
    return (int(name[1:]) if name[1:].isdigit() else 99, name[0] == "M")


def escaped_key(name, table):
    if name in table:
        return name
    for candidate in (name.replace("[", "\\[").replace("]", "\\]"), name.replace("\\", "")):
        if candidate in table:
            return candidate
    return None


# Comparison of the final DEF with the patched one
def compare():
    _, patched = def_sections(scratch_path("patched.def"))
    _, final = def_sections(os.path.join(os.environ["OUT"], "6_final.def"))
    changed = set(read_lines("changed_nets.txt"))
    lines = []
    for section in ("NETS", "SPECIALNETS", "COMPONENTS", "PINS"):
        start = patched[section]["entries"]
        end = final[section]["entries"]
        differ = [name for name in start if name not in changed and start[name] != end.get(name)]
        extra = [name for name in end if name not in start and name not in changed]
        lines.append(f"{section.lower()} {len(start)} compared, {len(differ)} differ, {len(extra)} added"
                     + (f" (first: {(differ + extra)[0]})" if differ or extra else ""))
    write_lines("compare.txt", lines)
    for line in lines:
        print(f"ECO compare: {line}")
    if any(" 0 differ, 0 added" not in line for line in lines):
        sys.exit(1)


if __name__ == "__main__":
    step = sys.argv[-1]
    try:
        {"edit": edit, "hold": hold_repaired, "splice": splice, "compare": compare}[step]()
    except ChangeError as error:
        print(f"ECO error: {error}")
        sys.exit(1)
    except Exception as error:
        print(f"ECO error: {step}: {type(error).__name__}: {str(error).splitlines()[0] if str(error) else ''}")
        sys.exit(1)
