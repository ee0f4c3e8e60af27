#!/usr/bin/env python3
import argparse
import json
import re
import sys


class EcoError(Exception):
    pass


# DEF READING

def read_lines(path):
    with open(path, newline="") as handle:
        return handle.read().splitlines(keepends=True)


def section_bounds(lines, keyword):
    """First and last line index of a DEF section, its header and END line included."""
    start = None
    for index, line in enumerate(lines):
        if start is None and line.startswith(keyword + " "):
            start = index
        elif start is not None and line.startswith("END " + keyword):
            return start, index
    raise EcoError(f"the DEF has no {keyword} section")


def statements(lines, start, end):
    """Statements between a section's header and END line as (first, last, text)."""
    result = []
    first = None
    for index in range(start + 1, end):
        if first is None:
            if not lines[index].strip():
                continue
            first = index
        if lines[index].rstrip().endswith(";"):
            result.append((first, index, "".join(lines[first:index + 1])))
            first = None
    if first is not None:
        raise EcoError(f"unterminated statement at DEF line {first + 1}")
    return result


def split_net(text):
    """Name, connections and the rest of a net statement."""
    tokens = text.split()
    if tokens[0] != "-":
        raise EcoError(f"unexpected net statement: {text[:80]}")
    name = tokens[1]
    connections = []
    position = 2
    while position < len(tokens) and tokens[position] == "(":
        connections.append((tokens[position + 1], tokens[position + 2]))
        if tokens[position + 3] != ")":
            raise EcoError(f"net {name}: unexpected connection syntax")
        position += 4
    plus = text.find(" + ")
    rest = text[plus:] if plus >= 0 else " ;\n"
    return name, connections, rest


class Design:
    def __init__(self, path):
        self.path = path
        self.lines = read_lines(path)
        start, end = section_bounds(self.lines, "COMPONENTS")
        self.components = {}
        self.component_lines = (start, end)
        for first, last, text in statements(self.lines, start, end):
            tokens = text.split()
            self.components[tokens[1]] = {"master": tokens[2], "first": first, "text": text}
        start, end = section_bounds(self.lines, "NETS")
        self.nets = {}
        self.order = []
        for first, last, text in statements(self.lines, start, end):
            name, connections, rest = split_net(text)
            self.nets[name] = {"first": first, "last": last, "text": text,
                               "connections": connections, "rest": rest}
            self.order.append(name)
        start, end = section_bounds(self.lines, "PINS")
        self.ports = {}
        for _, _, text in statements(self.lines, start, end):
            direction = re.search(r"\+ DIRECTION (\S+)", text)
            self.ports[text.split()[1]] = direction.group(1) if direction else "INPUT"
        self.special = {text.split()[1] for text in self.optional("SPECIALNETS")}
        self.vias = {}
        for text in self.optional("VIAS"):
            layers = re.search(r"\+ LAYERS (\S+) (\S+) (\S+)", text)
            if layers:
                self.vias[text.split()[1]] = list(layers.groups())

    def optional(self, keyword):
        """Statements of a section that a DEF may leave out."""
        try:
            start, end = section_bounds(self.lines, keyword)
        except EcoError:
            return []
        return [text for _, _, text in statements(self.lines, start, end)]

    def pin_owner(self):
        owner = {}
        for name in self.order:
            for connection in self.nets[name]["connections"]:
                owner[connection] = name
        return owner


# LEF READING

def read_lefs(paths):
    """Pins of each macro with their direction and use, and the layers of each via.

    A via's layers come bottom, cut, top, as the technology LEF lists them.
    """
    macros = {}
    vias = {}
    for path in paths:
        macro = pin = via = None
        with open(path, errors="replace") as handle:
            for line in handle:
                tokens = line.replace(";", " ; ").split()
                if not tokens:
                    continue
                word = tokens[0].upper()
                if word == "MACRO" and len(tokens) > 1:
                    macro = tokens[1]
                    macros[macro] = {}
                elif word == "VIA" and len(tokens) > 1 and macro is None:
                    via = tokens[1]
                    vias[via] = []
                elif word == "PIN" and macro is not None and len(tokens) > 1:
                    pin = tokens[1]
                    macros[macro][pin] = {"direction": "INPUT", "use": "SIGNAL"}
                elif word == "DIRECTION" and pin is not None and len(tokens) > 1:
                    macros[macro][pin]["direction"] = tokens[1].upper()
                elif word == "USE" and pin is not None and len(tokens) > 1:
                    macros[macro][pin]["use"] = tokens[1].upper()
                elif word == "LAYER" and via is not None and len(tokens) > 1:
                    vias[via].append(tokens[1])
                elif word == "END" and len(tokens) > 1:
                    if pin is not None and tokens[1] == pin:
                        pin = None
                    elif via is not None and tokens[1] == via:
                        via = None
                    elif macro is not None and tokens[1] == macro:
                        macro = None
    return macros, vias


# ECO FILE

def plain(name):
    return name.replace("\\", "")


def lookup(table, name, what, where):
    if name in table:
        return name
    matches = [key for key in table if plain(key) == plain(name)]
    if len(matches) == 1:
        return matches[0]
    if matches:
        raise EcoError(f"{where}: {what} {name} matches {len(matches)} names")
    raise EcoError(f"{where}: no {what} named {name}")


def read_eco(path):
    edits = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            text = line.split("#", 1)[0].strip()
            if not text:
                continue
            fields = text.split()
            where = f"{path}:{number}"
            if fields[0] == "net" and len(fields) == 2:
                edits.append((where, "net", None, None, fields[1]))
            elif fields[0] == "break" and len(fields) == 3:
                edits.append((where, "break", fields[1], fields[2], None))
            elif fields[0] == "make" and len(fields) == 4:
                edits.append((where, "make", fields[1], fields[2], fields[3]))
            else:
                raise EcoError(f"{where}: cannot parse '{text}' "
                               "(net NAME, break INSTANCE PIN, or make INSTANCE PIN NET)")
    if not edits:
        raise EcoError(f"{path}: no edit")
    return edits


def drives(design, macros, instance, pin):
    """Whether a connection drives its net: a cell's output or an input port."""
    if instance == "PIN":
        return design.ports.get(pin) in ("INPUT", "INOUT")
    master = design.components[instance]["master"]
    return macros.get(master, {}).get(pin, {}).get("direction") in ("OUTPUT", "INOUT")


def apply_edits(design, macros, edits, max_fanout):
    """Connections of every net after the edits, the nets that they touched,
    the nets that they declared, and the pins that each net gained and lost."""
    connections = {name: list(design.nets[name]["connections"]) for name in design.order}
    owner = design.pin_owner()
    touched = []
    declared = []
    gained = {}
    lost = {}
    broken = set()
    used = {plain(name) for name in list(design.nets) + list(design.special) + list(design.ports)}
    for where, kind, instance, pin, net in edits:
        if kind == "net":
            if plain(net) in used:
                raise EcoError(f"{where}: the name {net} is already in use")
            used.add(plain(net))
            declared.append(net)
            connections[net] = []
            continue
        instance = lookup(design.components, instance, "instance", where)
        master = design.components[instance]["master"]
        if master not in macros:
            raise EcoError(f"{where}: no LEF holds {master}, the master of {instance}")
        if pin not in macros[master]:
            raise EcoError(f"{where}: {master} has no pin {pin}")
        if macros[master][pin]["use"] in ("POWER", "GROUND"):
            raise EcoError(f"{where}: {instance} {pin} is a supply pin")
        key = (instance, pin)
        if kind == "break":
            if key not in owner:
                raise EcoError(f"{where}: {instance} {pin} is not connected")
            old = owner.pop(key)
            connections[old].remove(key)
            if key in gained.get(old, []):
                gained[old].remove(key)
            else:
                lost.setdefault(old, []).append(key)
            broken.add(instance)
            changed = old
        else:
            if key in owner:
                raise EcoError(f"{where}: {instance} {pin} is already on net {owner[key]}")
            if plain(net) in {plain(name) for name in design.special}:
                raise EcoError(f"{where}: {net} is a supply net")
            if net not in declared:
                net = lookup(design.nets, net, "net", where)
            if drives(design, macros, instance, pin):
                for other in connections[net]:
                    if drives(design, macros, *other):
                        raise EcoError(f"{where}: {net} is already driven by {other[0]} {other[1]}")
            connections[net].append(key)
            owner[key] = net
            gained.setdefault(net, []).append(key)
            loads = [item for item in connections[net] if not drives(design, macros, *item)]
            if not drives(design, macros, instance, pin) and len(loads) > max_fanout:
                raise EcoError(f"{where}: {net} would drive {len(loads)} loads, above the fanout limit of {max_fanout}")
            changed = net
        if changed not in touched:
            touched.append(changed)
    for net in declared:
        if not any(drives(design, macros, *pin) for pin in connections[net]):
            raise EcoError(f"declared net {net} has no driver")
        if all(drives(design, macros, *pin) for pin in connections[net]):
            raise EcoError(f"declared net {net} has no load")
    for net in touched:
        pins = connections[net]
        if pins and not any(drives(design, macros, *pin) for pin in pins):
            raise EcoError(f"net {net} is left with loads and no driver")
    connected = {instance for pins in connections.values() for instance, _ in pins}
    for instance in sorted(broken - connected):
        raise EcoError(f"{instance} is left without a connection and would drop out of the netlist")
    return connections, touched, declared, gained, lost


def net_text(name, connections, rest):
    """A net statement in the layout writer's own layout of lines."""
    lines = []
    line = f"    - {name}"
    for instance, pin in connections:
        item = f" ( {instance} {pin} )"
        if len(line) + len(item) > 450:
            lines.append(line + "\n")
            line = "     "
        line += item
    return "".join(lines) + line + rest


# WIRING

def wiring(text, vias):
    """Length per routing layer, vias per cut layer and the places of the vias.

    Every via that the router uses has one cut centred on its origin.
    """
    lengths = {}
    cuts = {}
    places = set()
    match = re.search(r"\+ (ROUTED|FIXED|COVER|NOSHIELD)\b", text)
    if not match:
        return lengths, cuts, places
    body = text[match.start():]
    for path in re.split(r"\+ (?:ROUTED|FIXED|COVER|NOSHIELD)\b|\bNEW\b", body):
        tokens = path.replace("(", " ( ").replace(")", " ) ").split()
        if not tokens:
            continue
        layer = tokens[0]
        position = 1
        last = None
        virtual = False
        while position < len(tokens):
            token = tokens[position]
            if token == "(":
                close = tokens.index(")", position)
                values = tokens[position + 1:close]
                point = [None if value == "*" else int(value) for value in values[:2]]
                if last is not None:
                    x = last[0] if point[0] is None else point[0]
                    y = last[1] if point[1] is None else point[1]
                    length = abs(x - last[0]) + abs(y - last[1])
                    if length and not virtual:
                        lengths[layer] = lengths.get(layer, 0) + length
                    point = [x, y]
                last = point
                virtual = False
                position = close + 1
            elif token == "RECT":
                position = tokens.index(")", position) + 1
            elif token in ("MASK", "STYLE", "TAPERRULE"):
                position += 2
            elif token == "VIRTUAL":
                virtual = True
                position += 1
            elif token == "TAPER":
                position += 1
            elif token in ("+", ";"):
                break
            else:
                layers = vias.get(token)
                if layers is None:
                    raise EcoError(f"via {token} is in no LEF and not in the DEF's VIAS")
                cut = layers[1] if len(layers) == 3 else layers[len(layers) // 2]
                cuts[cut] = cuts.get(cut, 0) + 1
                places.add((cut, last[0], last[1]))
                others = [name for name in (layers[0], layers[-1]) if name != layer]
                layer = others[0] if others else layer
                position += 1
    return lengths, cuts, places


def routing_text(text):
    match = re.search(r"\+ (ROUTED|FIXED|COVER|NOSHIELD)\b", text)
    return text[match.start():] if match else ""


def via_layers(design, lef_vias):
    table = dict(lef_vias)
    table.update(design.vias)
    return table


def layers_of(text, vias):
    """Every layer that a net's wiring draws on, via enclosures included."""
    names = set()
    match = re.search(r"\+ (ROUTED|FIXED|COVER|NOSHIELD)\b", text)
    if not match:
        return names
    body = text[match.start():]
    names.update(re.findall(r"(?:ROUTED|FIXED|COVER|NOSHIELD|NEW) (\S+)", body))
    for token in re.findall(r"\) (\w+)", body):
        if token in vias:
            names.update(vias[token])
    return names


# COMMANDS

def place_of(design, instance):
    match = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", design.components[instance]["text"])
    if not match:
        raise EcoError(f"{instance} is not placed")
    return int(match.group(1)), int(match.group(2))


def command_patch(args):
    design = Design(args.base)
    macros, lef_vias = read_lefs(args.lef)
    edits = read_eco(args.eco)
    connections, touched, declared, gained, lost = apply_edits(design, macros, edits, args.max_fanout)
    vias = via_layers(design, lef_vias)
    allowed = set(args.layers)

    # A net that keeps every pin and gains some keeps its wiring, and only a
    # branch from its nearest pin to the new ones is routed.
    branches = {}
    for name in touched:
        if name in declared or lost.get(name) or not gained.get(name):
            continue
        if not routing_text(design.nets[name]["text"]):
            continue
        old = [item for item in design.nets[name]["connections"] if item[0] != "PIN"]
        if not old:
            continue
        new = gained[name]
        x, y = place_of(design, new[0][0])
        tap = min(old, key=lambda item: abs(place_of(design, item[0])[0] - x) + abs(place_of(design, item[0])[1] - y))
        branches[name] = (tap, new)
    for name in touched:
        if name in declared or name in branches:
            continue
        outside = layers_of(design.nets[name]["text"], vias) - allowed
        if outside:
            raise EcoError(f"net {name} has wiring on {' '.join(sorted(outside))}, "
                           f"outside the ECO's layers {' '.join(args.layers)}")
    lines = list(design.lines)
    for name in touched:
        if name in declared:
            continue
        net = design.nets[name]
        rest = net["rest"]
        if name not in branches:
            routing = routing_text(net["text"])
            if routing:
                rest = rest[:rest.index(routing)].rstrip() + " ;\n"
        lines[net["first"]] = net_text(name, connections[name], rest)
        for index in range(net["first"] + 1, net["last"] + 1):
            lines[index] = ""
    start, end = section_bounds(lines, "NETS")
    count = len(design.order) + len(declared)
    lines[start] = f"NETS {count} ;\n"
    lines[end] = "".join(net_text(name, connections[name], " + USE SIGNAL ;\n") for name in declared) + lines[end]
    with open(args.out, "w", newline="") as handle:
        handle.writelines(lines)
    with open(args.nets, "w") as handle:
        for name in touched:
            pins = " ".join(f"{instance}/{pin}" for instance, pin in connections[name])
            handle.write(f"{name} {len(connections[name])} {pins}\n")
    with open(args.branches, "w") as handle:
        for name, (tap, new) in branches.items():
            pins = " ".join(f"{instance}/{pin}" for instance, pin in new)
            handle.write(f"{name} {tap[0]}/{tap[1]} {pins}\n")
    for name in touched:
        before = len(design.nets[name]["connections"]) if name in design.nets else 0
        kind = "declared" if name in declared else "branch" if name in branches else "whole"
        print(f"touched {name} ({kind}): {before} pins before, {len(connections[name])} after")


def read_touched(path):
    touched = {}
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            touched[fields[0]] = {tuple(item.rsplit("/", 1)) for item in fields[2:]}
    return touched


def read_branches(path):
    branches = {}
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if fields:
                branches[fields[0]] = (tuple(fields[1].rsplit("/", 1)), [tuple(item.rsplit("/", 1)) for item in fields[2:]])
    return branches


def command_splice(args):
    base = Design(args.base)
    routed = Design(args.routed)
    _, lef_vias = read_lefs(args.lef)
    touched = read_touched(args.nets)
    branches = read_branches(args.branches)
    vias = via_layers(base, lef_vias)
    base_components = "".join(base.lines[base.component_lines[0]:base.component_lines[1] + 1])
    routed_components = "".join(routed.lines[routed.component_lines[0]:routed.component_lines[1] + 1])
    if base_components != routed_components:
        raise EcoError("the routing session changed the components: a cell was added, moved or removed")
    lines = list(base.lines)
    declared = []
    for name, pins in touched.items():
        if name not in routed.nets:
            raise EcoError(f"the routed DEF lacks net {name}")
        net = routed.nets[name]
        if set(net["connections"]) != pins:
            raise EcoError(f"net {name} has other pins in the routed DEF than the ECO gives it")
        for token in re.findall(r"\) (\w+)", net["text"]):
            if token not in vias and token not in ("RECT", "MASK", "VIRTUAL"):
                raise EcoError(f"net {name} uses via {token}, which the base DEF and LEFs lack")
        text = net["text"]
        if name in branches:
            text = branch_text(base.nets[name]["text"], net, name)
        if name not in base.nets:
            declared.append(text)
            continue
        old = base.nets[name]
        lines[old["first"]] = text
        for index in range(old["first"] + 1, old["last"] + 1):
            lines[index] = ""
    start, end = section_bounds(lines, "NETS")
    lines[start] = f"NETS {len(base.order) + len(declared)} ;\n"
    lines[end] = "".join(declared) + lines[end]
    with open(args.out, "w", newline="") as handle:
        handle.writelines(lines)
    result = Design(args.out)
    compare(base, result, set(touched))
    for name, pins in touched.items():
        if set(result.nets[name]["connections"]) != pins:
            raise EcoError(f"net {name} has other pins in the spliced DEF than the ECO gives it")
    for name in branches:
        check_branch(base.nets[name]["text"], result.nets[name]["text"], name)
    print(f"spliced {len(touched)} nets into {args.out}, {len(branches)} of them as branches")


def branch_text(base_text, routed, name):
    """A branch net's base statement with the routed pins and the routed
    branch's paths added."""
    paths = routing_text(routed["text"])
    if not paths:
        raise EcoError(f"branch net {name} was not routed")
    paths = re.sub(r"^\+ (ROUTED|FIXED)", "NEW", paths).rstrip()
    if not paths.endswith(";"):
        raise EcoError(f"cannot read the routed paths of {name}")
    _, _, rest = split_net(base_text)
    rest = rest.rstrip()
    if not rest.endswith(";"):
        raise EcoError(f"cannot read the base statement of {name}")
    return net_text(name, routed["connections"], rest[:-1].rstrip() + "\n      " + paths + "\n")


def check_branch(base_text, final_text, name):
    """A branch net keeps every base path and gains at least one."""
    def paths(text):
        routing = routing_text(text)
        return [path.strip().rstrip(";").strip() for path in re.split(r"\+ (?:ROUTED|FIXED)\b|\bNEW\b", routing) if path.strip()]
    old, new = paths(base_text), paths(final_text)
    missing = [path for path in old if path not in new]
    if missing:
        raise EcoError(f"branch net {name} lost {len(missing)} base paths, the first {missing[0]}")
    if len(new) <= len(old):
        raise EcoError(f"branch net {name} gained no path")


def compare(base, result, touched):
    """Every line outside the touched nets' statements must be the base's.

    Comment lines and the NETS count are left out: the final report's writer
    adds a comment, and declared nets raise the count.
    """
    def outside(design):
        keep = []
        skip = set()
        for name in touched:
            if name in design.nets:
                net = design.nets[name]
                skip.update(range(net["first"], net["last"] + 1))
        for index, line in enumerate(design.lines):
            if index not in skip and not line.startswith("#") and not line.startswith("NETS "):
                keep.append(line)
        return keep
    if outside(base) != outside(result):
        raise EcoError(f"{result.path} differs from the base outside the touched nets")
    extra = set(result.nets) - set(base.nets) - touched
    if extra:
        raise EcoError(f"{result.path} has nets that the ECO did not declare: {' '.join(sorted(extra)[:5])}")


GDS_VIAS = {"Via1": (19, 0), "Via2": (29, 0), "Via3": (49, 0), "Via4": (66, 0),
            "TopVia1": (125, 0), "TopVia2": (133, 0)}


def merged_boxes(places, margin):
    """Boxes around the via places, merged where they come near each other."""
    boxes = [[x - margin, y - margin, x + margin, y + margin] for _, x, y in places]
    merged = True
    while merged:
        merged = False
        for first in range(len(boxes)):
            for second in range(first + 1, len(boxes)):
                a, b = boxes[first], boxes[second]
                if a[0] <= b[2] + margin and b[0] <= a[2] + margin and a[1] <= b[3] + margin and b[1] <= a[3] + margin:
                    boxes[first] = [min(a[0], b[0]), min(a[1], b[1]), max(a[2], b[2]), max(a[3], b[3])]
                    del boxes[second]
                    merged = True
                    break
            if merged:
                break
    return boxes


def gds_vias(path, boxes):
    """Via cut shapes per layer in a GDS, through its whole hierarchy, then
    those whose centres lie in the boxes, and those centres."""
    import klayout.db as db
    layout = db.Layout()
    layout.read(path)
    top = layout.top_cell()
    totals = {}
    near = {}
    centres = set()
    for name, (layer, datatype) in GDS_VIAS.items():
        totals[name] = near[name] = 0
        index = layout.find_layer(layer, datatype)
        if index is None:
            continue
        shapes = top.begin_shapes_rec(index)
        while not shapes.at_end():
            totals[name] += 1
            shapes.next()
        for box in boxes:
            shapes = top.begin_shapes_rec_touching(index, db.Box(*box))
            while not shapes.at_end():
                centre = shapes.shape().bbox().transformed(shapes.trans()).center()
                if box[0] <= centre.x < box[2] and box[1] <= centre.y < box[3]:
                    near[name] += 1
                    centres.add((name, centre.x, centre.y))
                shapes.next()
    return totals, near, centres


def check_gds(base_path, final_path, removed, added):
    """Faults of the final GDS's vias against the base GDS and the ECO.

    Near the ECO's vias the final GDS must hold the base's via places less
    those removed and with those added; elsewhere each via layer must hold
    as many shapes as the base's.
    """
    boxes = merged_boxes(removed | added, 2000)
    base_totals, base_near, base_centres = gds_vias(base_path, boxes)
    final_totals, final_near, final_centres = gds_vias(final_path, boxes)
    faults = []
    expected = (base_centres - removed) | added
    for name, x, y in sorted(expected - final_centres):
        faults.append(f"{name} at ({x} {y}) missing")
    for name, x, y in sorted(final_centres - expected):
        faults.append(f"{name} at ({x} {y}) not in the DEF")
    for name in GDS_VIAS:
        away_base = base_totals[name] - base_near[name]
        away_final = final_totals[name] - final_near[name]
        if away_base != away_final:
            faults.append(f"{name}: {away_final} shapes away from the ECO, the base has {away_base}")
    return faults, final_totals


def add_to(table, other):
    for key, value in other.items():
        table[key] = table.get(key, 0) + value


def per_layer(table, scale=None):
    if not table:
        return "-"
    if scale:
        return " ".join(f"{layer}={table[layer] / scale:.2f}" for layer in sorted(table))
    return " ".join(f"{layer}={table[layer]}" for layer in sorted(table))


def command_figures(args):
    base = Design(args.base)
    final = Design(args.final)
    _, lef_vias = read_lefs(args.lef)
    touched = read_touched(args.nets)
    branches = read_branches(args.branches)
    vias = via_layers(base, lef_vias)
    compare(base, final, set(touched))
    removed, added = {}, {}
    removed_cuts, added_cuts = {}, {}
    removed_places, added_places = set(), set()
    changed = set()
    rerouted = []
    unwired = []
    per_net = []
    for name in touched:
        old_text = base.nets[name]["text"] if name in base.nets else ""
        new_text = final.nets[name]["text"]
        old_lengths, old_cuts, old_places = wiring(old_text, vias)
        new_lengths, new_cuts, new_places = wiring(new_text, vias)
        kept = name in branches
        net_added = {layer: new_lengths.get(layer, 0) - (old_lengths.get(layer, 0) if kept else 0)
                     for layer in new_lengths}
        net_added = {layer: value for layer, value in net_added.items() if value}
        net_removed = {} if kept else old_lengths
        add_to(added, net_added)
        add_to(removed, net_removed)
        add_to(added_cuts, {cut: new_cuts[cut] - (old_cuts.get(cut, 0) if kept else 0) for cut in new_cuts})
        add_to(removed_cuts, {} if kept else old_cuts)
        removed_places |= old_places - new_places
        added_places |= new_places - old_places
        if not (new_lengths or new_cuts):
            unwired.append(name)
        kind = "declared" if name not in base.nets else "branch" if kept else "whole"
        if layers_of(old_text, vias) or layers_of(new_text, vias):
            if routing_text(old_text) != routing_text(new_text):
                rerouted.append(name)
                new_layers = layers_of(new_text, vias)
                if kept:
                    base_paths = set(re.split(r"\bNEW\b|\+ ROUTED\b", routing_text(old_text)))
                    extra = " NEW ".join(path for path in re.split(r"\bNEW\b|\+ ROUTED\b", routing_text(new_text))
                                         if path.strip() and path not in base_paths)
                    new_layers = layers_of("+ ROUTED " + extra, vias)
                    changed |= new_layers
                else:
                    changed |= layers_of(old_text, vias) | new_layers
        per_net.append((name, kind, len(final.nets[name]["connections"]), per_layer(net_added, 1000),
                        per_layer(net_removed, 1000)))
    outside = sorted(changed - set(args.layers))
    with open(args.counts) as handle:
        counts = json.load(handle)
    faults, gds_totals = check_gds(args.base_gds, args.gds, removed_places, added_places)
    figures = [
        ("nets_touched", f"{len(touched)} {' '.join(touched)}"),
        ("nets_rerouted", f"{len(rerouted)} {' '.join(rerouted)}".strip()),
        ("nets_left_without_wire", f"{len(unwired)} {' '.join(unwired)}".strip()),
        ("wire_added_um", per_layer(added, 1000)),
        ("wire_removed_um", per_layer(removed, 1000)),
        ("vias_added", per_layer(added_cuts)),
        ("vias_removed", per_layer(removed_cuts)),
        ("layers_changed", " ".join(sorted(changed)) or "-"),
        ("layers_outside_eco", " ".join(outside) or "-"),
        ("antenna_violations", str(counts["antenna"])),
        ("router_violations", f"{counts['drc']} ({counts['drc_touched']} on touched nets)"),
        ("gds_via_shapes", per_layer(gds_totals)),
        ("gds_via_faults", str(len(faults))),
    ]
    with open(args.out, "w") as handle:
        for key, value in figures:
            handle.write(f"{key}\t{value}\n")
    with open(args.per_net, "w") as handle:
        handle.write("net\tkind\tpins\twire added (um)\twire removed (um)\n")
        for row in per_net:
            handle.write("\t".join(str(item) for item in row) + "\n")
    with open(args.out) as handle:
        sys.stdout.write(handle.read())
    for fault in faults[:20]:
        print(f"gds: {fault}")
    if outside:
        raise EcoError(f"the ECO changed {' '.join(outside)}, outside its layers")
    if counts["antenna"] or counts["drc"]:
        raise EcoError("antenna or router violations remain on the touched nets")
    if faults:
        raise EcoError(f"the GDS's vias disagree with the DEF in {len(faults)} places")


def command_move(args):
    design = Design(args.input)
    name = args.instance
    if not name:
        spares = [key for key in design.components if plain(key).startswith(args.prefix)]
        if spares:
            name = spares[0]
        else:
            name = lookup(design.components, read_eco(args.eco)[0][2], "instance", args.eco)
    name = lookup(design.components, name, "instance", "move")
    component = design.components[name]
    match = re.search(r"\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \)", component["text"])
    if not match:
        raise EcoError(f"{name} is not placed")
    site = re.search(r"^ROW \S+ \S+ -?\d+ -?\d+ \S+ DO \d+ BY \d+ STEP (\d+) ", "".join(design.lines[:5000]), re.M)
    if not site:
        raise EcoError("the DEF has no row to take the site width from")
    step = int(site.group(1))
    moved = (component["text"][:match.start(2)] + str(int(match.group(2)) + step)
             + component["text"][match.end(2):])
    lines = list(design.lines)
    lines[component["first"]] = moved
    with open(args.out, "w", newline="") as handle:
        handle.writelines(lines)
    with open(args.record, "w") as handle:
        handle.write(plain(name) + "\n")
    print(f"moved {name} by one site, {step} database units")


def command_unroute(args):
    """A copy of a routed DEF with one net's wiring taken out."""
    design = Design(args.input)
    branches = read_branches(args.branches)
    name = lookup(design.nets, args.net or next(iter(branches)), "net", "unroute")
    net = design.nets[name]
    routing = routing_text(net["text"])
    if not routing:
        raise EcoError(f"net {name} has no wiring to take out")
    lines = list(design.lines)
    lines[net["first"]] = net["text"].replace(routing, "").rstrip() + " ;\n"
    for index in range(net["first"] + 1, net["last"] + 1):
        lines[index] = ""
    with open(args.out, "w", newline="") as handle:
        handle.writelines(lines)
    print(f"took the wiring of {name} out")


def command_verdict(args):
    """The frozen check failed on the moved cell, and on nothing else."""
    try:
        with open(args.report) as handle:
            report = json.load(handle)
    except (OSError, ValueError) as error:
        raise EcoError(f"no sign-off report to read: {error}")
    with open(args.record) as handle:
        moved = handle.read().strip()
    check = report.get("checks", {}).get(args.check)
    if check is None:
        raise EcoError(f"the report has no {args.check} check")
    failed = [item for item in check["items"] if item["status"] != "pass"]
    for item in failed:
        print(f"{args.check} {item['name']}: {item['text'][:200]}")
    if check["status"] == "pass" or not failed:
        raise EcoError(f"{args.check} passed a layout with {moved} moved")
    naming = [item for item in failed if moved in item["text"]]
    if not naming:
        raise EcoError(f"{args.check} failed, but on no item that names {moved}")
    others = [item["name"] for item in failed if item not in naming]
    if others:
        raise EcoError(f"{args.check} also failed on {' '.join(others)}, which the move does not explain")
    moves = check.get("figures", {}).get("cells_moved", {}).get("value")
    print(f"{args.check} failed on {moved} as expected (cells_moved {moves})")


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)

    patch = commands.add_parser("patch")
    patch.add_argument("--base", required=True)
    patch.add_argument("--eco", required=True)
    patch.add_argument("--lef", nargs="+", required=True)
    patch.add_argument("--layers", nargs="+", required=True)
    patch.add_argument("--out", required=True)
    patch.add_argument("--nets", required=True)
    patch.add_argument("--branches", required=True)
    patch.add_argument("--max-fanout", type=int, default=8)
    patch.set_defaults(run=command_patch)

    splice = commands.add_parser("splice")
    splice.add_argument("--base", required=True)
    splice.add_argument("--routed", required=True)
    splice.add_argument("--lef", nargs="+", required=True)
    splice.add_argument("--nets", required=True)
    splice.add_argument("--branches", required=True)
    splice.add_argument("--out", required=True)
    splice.set_defaults(run=command_splice)

    figures = commands.add_parser("figures")
    figures.add_argument("--base", required=True)
    figures.add_argument("--final", required=True)
    figures.add_argument("--lef", nargs="+", required=True)
    figures.add_argument("--nets", required=True)
    figures.add_argument("--branches", required=True)
    figures.add_argument("--per-net", required=True)
    figures.add_argument("--layers", nargs="+", required=True)
    figures.add_argument("--counts", required=True)
    figures.add_argument("--base-gds", required=True)
    figures.add_argument("--gds", required=True)
    figures.add_argument("--out", required=True)
    figures.set_defaults(run=command_figures)

    move = commands.add_parser("move")
    move.add_argument("--input", required=True)
    move.add_argument("--eco", required=True)
    move.add_argument("--instance", default="")
    move.add_argument("--prefix", default="spare_")
    move.add_argument("--out", required=True)
    move.add_argument("--record", required=True)
    move.set_defaults(run=command_move)

    unroute = commands.add_parser("unroute")
    unroute.add_argument("--input", required=True)
    unroute.add_argument("--branches", required=True)
    unroute.add_argument("--net", default="")
    unroute.add_argument("--out", required=True)
    unroute.set_defaults(run=command_unroute)

    verdict = commands.add_parser("verdict")
    verdict.add_argument("--report", required=True)
    verdict.add_argument("--check", default="frozen")
    verdict.add_argument("--record", required=True)
    verdict.set_defaults(run=command_verdict)

    args = parser.parse_args()
    try:
        args.run(args)
    except EcoError as error:
        print(f"ECO ERROR: {error}", file=sys.stderr)
        sys.exit(1)


if __name__ == "__main__":
    main()
