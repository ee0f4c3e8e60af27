#!/usr/bin/env python3
"""Split the sign-off power and the placed cells of the engine and the tile by cell kind.

Usage: cell_power_split.py [--engine DIR] [--tile DIR] [--lef FILE] [--rst FILE]

DIR is a sign-off output folder (build/signoff/engine and build/signoff/tile
unless set). A missing file, a line that does not parse or a sum that does not
match stops the script with exit code 1 and a line starting with SPLIT ERROR.
"""
import argparse
import collections
import json
import os
import re
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
STDCELL_LEF = "/opt/orfs/flow/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef"
TOLERANCE = 0.005                          # relative, for every power sum
BUFFERING = {"hold", "repair buffer", "tile pin buffer", "port buffer", "clock buffer"}
PORT_PREFIXES = {"input", "output", "scan_in_buf", "scan_out_buf"}
REPAIR_BUFFER_PREFIXES = {"rebuffer", "load_slew", "fanout", "max_cap", "split", "wire"}


class SplitError(Exception):
    pass


def need(condition, message):
    if not condition:
        raise SplitError(message)


# LIBRARY VIEWS

def read_lef(path):
    sizes = {}
    directions = collections.defaultdict(dict)
    macro = None
    pin = None
    with open(path) as source:
        for line in source:
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
                pin = None
            elif words[0] == "SIZE" and macro:
                sizes[macro] = float(words[1]) * float(words[3])
            elif words[0] == "PIN" and macro:
                pin = words[1]
            elif words[0] == "DIRECTION" and pin:
                directions[macro][pin] = words[1].lower()
            elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                macro = None
                pin = None
    need(sizes, f"{path} holds no MACRO with a SIZE")
    return sizes, directions


def read_liberty_directions(folder, cell):
    for entry in sorted(os.listdir(folder)):
        if not entry.endswith(".lib"):
            continue
        with open(os.path.join(folder, entry)) as source:
            text = source.read()
        if not re.search(r"\bcell\s*\(\s*\"?%s\"?\s*\)" % re.escape(cell), text):
            continue
        directions = {}
        current = None
        for match in re.finditer(r"\b(?:bus|pin)\s*\(\s*\"?([^\")]+?)\"?\s*\)|\bdirection\s*:\s*(\w+)", text):
            if match.group(1):
                current = match.group(1).split("[")[0]
            elif current and current not in directions:
                directions[current] = match.group(2)
        need(directions, f"{folder}/{entry} gives no pin direction for {cell}")
        return directions
    raise SplitError(f"no Liberty file in {folder} describes {cell}")


# SIGN-OFF OUTPUTS

def read_report(folder):
    path = os.path.join(folder, "report.json")
    with open(path) as source:
        report = json.load(source)
    need("figures" in report, f"{path} has no figures section")
    figures = report["figures"]
    for key in ("power_mw", "macro_power_mw", "placed_cells", "cell_area_um2"):
        need(isinstance(figures.get(key), (int, float)), f"{path} has no figure {key}")
    return figures


def read_power(folder):
    path = os.path.join(folder, "power", "instances.tsv")
    power = {}
    masters = {}
    with open(path) as source:
        header = source.readline().rstrip("\n")
        need(header == "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w",
             f"{path}: unexpected header {header!r}")
        for number, line in enumerate(source, 2):
            fields = line.rstrip("\n").split("\t")
            try:
                need(len(fields) == 6 and fields[0] and fields[1], "")
                internal, switching, leakage, total = (float(value) for value in fields[2:])
            except (SplitError, ValueError):
                raise SplitError(f"{path}:{number}: cannot parse {line.rstrip()!r}")
            need(abs(internal + switching + leakage - total) <= 1e-9 + 1e-6 * abs(total),
                 f"{path}:{number}: the parts do not add up to the total")
            need(fields[0] not in power, f"{path}:{number}: instance {fields[0]} listed twice")
            power[fields[0]] = total
            masters[fields[0]] = fields[1]
    need(power, f"{path} lists no instance")
    return power, masters


def read_def_components(folder):
    path = os.path.join(folder, "layout", "final.def")
    components = {}
    declared = None
    with open(path) as source:
        for line in source:
            if line.startswith("COMPONENTS"):
                declared = int(line.split()[1])
                break
        need(declared is not None, f"{path} has no COMPONENTS section")
        statement = ""
        for line in source:
            if line.startswith("END COMPONENTS"):
                break
            statement += line
            if not statement.rstrip().endswith(";"):
                continue
            words = statement.split()
            need(len(words) >= 3 and words[0] == "-", f"{path}: cannot parse component {statement.strip()!r}")
            name = words[1].replace("\\", "")
            need(re.search(r"\+ (PLACED|FIXED|COVER)", statement), f"{path}: component {name} is not placed")
            components[name] = words[2]
            statement = ""
        else:
            raise SplitError(f"{path} ends inside COMPONENTS")
    need(len(components) == declared, f"{path}: {len(components)} components read, {declared} declared")
    return components


# STRUCTURAL VERILOG

TOKEN = re.compile(r"""
    (?P<space>\s+)
  | (?P<comment>//[^\n]*|/\*.*?\*/)
  | (?P<escaped>\\\S+)
  | (?P<constant>\d*'[bhdoBHDO][0-9a-fA-FxXzZ_]+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<number>\d+)
  | (?P<symbol>[()\[\]{}.,;:=])
""", re.VERBOSE | re.DOTALL)


def tokenize(text, path):
    tokens = []
    position = 0
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            line = text.count("\n", 0, position) + 1
            raise SplitError(f"{path}:{line}: cannot parse {text[position:position + 40]!r}")
        position = match.end()
        kind = match.lastgroup
        if kind in ("space", "comment"):
            continue
        value = match.group(kind)
        if kind == "escaped":
            value = value[1:]
            kind = "name"
        tokens.append((kind, value))
    return tokens


def read_netlist(path):
    with open(path) as source:
        tokens = tokenize(source.read(), path)
    statements = []
    current = []
    for token in tokens:
        if token == ("symbol", ";"):
            statements.append(current)
            current = []
        elif token == ("name", "endmodule"):
            need(not current, f"{path}: statement cut off before endmodule")
            statements.append([token])
        else:
            current.append(token)
    need(not current, f"{path}: text after the last statement")
    need(statements and statements[0][:1] == [("name", "module")], f"{path} does not start with a module")
    need(statements[-1] == [("name", "endmodule")], f"{path} does not end with endmodule")
    need(sum(statement[0] == ("name", "module") for statement in statements) == 1,
         f"{path} holds more than one module")

    widths = {}
    ports = {}
    instances = {}
    for statement in statements[1:-1]:
        head = statement[0][1]
        if head in ("input", "output", "inout", "wire"):
            low, high, rest = 0, 0, statement[1:]
            if rest[:1] == [("symbol", "[")]:
                need(len(rest) > 5 and rest[2] == ("symbol", ":") and rest[4] == ("symbol", "]"),
                     f"{path}: cannot parse declaration {statement}")
                high, low, rest = int(rest[1][1]), int(rest[3][1]), rest[5:]
                need(low == 0, f"{path}: range not ending at 0 in {statement}")
            for kind, value in rest:
                if kind == "name":
                    widths[value] = high + 1 if statement[1] == ("symbol", "[") else 0
                    if head != "wire":
                        ports[value] = head
                else:
                    need(value == ",", f"{path}: cannot parse declaration {statement}")
        elif head == "assign":
            raise SplitError(f"{path}: assign statements are not handled")
        else:
            name, connections = read_instance(statement, widths, path)
            need(name not in instances, f"{path}: instance {name} declared twice")
            instances[name] = (head, connections)

    port_bits = {}
    for port, direction in ports.items():
        width = widths[port]
        for bit in (range(width) if width else [None]):
            port_bits[port if bit is None else f"{port}[{bit}]"] = direction
    return instances, port_bits


def read_instance(statement, widths, path):
    need(len(statement) >= 4 and statement[1][0] == "name" and statement[2] == ("symbol", "(")
         and statement[-1] == ("symbol", ")"), f"{path}: cannot parse statement {statement[:6]}")
    name = statement[1][1]
    body = statement[3:-1]
    connections = {}
    index = 0
    while index < len(body):
        need(body[index] == ("symbol", ".") and body[index + 1][0] == "name"
             and body[index + 2] == ("symbol", "("), f"{path}: cannot parse connection of {name}")
        pin = body[index + 1][1]
        depth = 1
        end = index + 3
        while depth:
            need(end < len(body), f"{path}: unbalanced connection of {name}.{pin}")
            depth += {"(": 1, ")": -1}.get(body[end][1], 0) if body[end][0] == "symbol" else 0
            end += 1
        bits = expression_bits(body[index + 3:end - 1], widths, path, name)
        if len(bits) == 1:
            connections[pin] = bits[0]
        else:
            for offset, net in enumerate(bits):
                connections[f"{pin}[{len(bits) - 1 - offset}]"] = net
        index = end
        if index < len(body):
            need(body[index] == ("symbol", ","), f"{path}: cannot parse connections of {name}")
            index += 1
    return name, connections


def expression_bits(tokens, widths, path, owner):
    if not tokens:
        return [None]
    if tokens[0] == ("symbol", "{"):
        need(tokens[-1] == ("symbol", "}"), f"{path}: cannot parse concatenation at {owner}")
        bits = []
        part = []
        for token in tokens[1:-1] + [("symbol", ",")]:
            if token == ("symbol", ","):
                bits += expression_bits(part, widths, path, owner)
                part = []
            else:
                part.append(token)
        return bits
    if len(tokens) == 1 and tokens[0][0] == "constant":
        return ["CONSTANT " + tokens[0][1]]
    if len(tokens) == 1 and tokens[0][0] == "name":
        width = widths.get(tokens[0][1], 0)
        return [f"{tokens[0][1]}[{bit}]" for bit in range(width - 1, -1, -1)] if width else [tokens[0][1]]
    if len(tokens) == 4 and tokens[0][0] == "name" and tokens[2][0] == "number":
        return [f"{tokens[0][1]}[{tokens[2][1]}]"]
    raise SplitError(f"{path}: cannot parse connection {tokens} at {owner}")


# CELL KINDS

def cell_kind(name, master):
    if name.startswith("spare_"):
        return "spare", None
    if master.startswith(("sg13g2_fill", "sg13g2_decap")):
        return "fill", None
    if "tap" in master:
        return "tap", None
    if master.startswith("RM_IHPSG13"):
        return "bank", None
    if master == "mce_tile":
        return "tile", None
    if master.startswith("sg13g2_antenna"):
        return "antenna", None
    if master in ("sg13g2_tiehi", "sg13g2_tielo"):
        return "tie", None
    if master.startswith("sg13g2_slgcp"):
        return "clock gate", None
    if re.match(r"sg13g2_s?df", master):
        return "register", None
    if name.startswith("clkbuf_"):
        return "clock buffer", None
    inserted = re.fullmatch(r"([A-Za-z_]+?)_?\d+", name)
    if not inserted:
        return "logic", None
    prefix = inserted.group(1)
    if prefix in ("hold", "bank_hold"):
        return "hold", None
    if prefix == "tile_pin_buffer":
        return "tile pin buffer", None
    if prefix in PORT_PREFIXES:
        return "port buffer", prefix
    if prefix in REPAIR_BUFFER_PREFIXES:
        return "repair buffer", prefix
    return "repair other", prefix


def bank_pin_class(pin):
    base = pin.split("[")[0]
    field = base[2:] if base[:2] in ("A_", "B_") else base
    if field == "DIN":
        return "data"
    if field == "BM":
        return "mask"
    if field == "ADDR":
        return "address"
    if field in ("MEN", "WEN", "REN"):
        return "enable"
    if field == "CLK":
        return "clock"
    return "other"


# CONNECTIVITY

class Design:
    def __init__(self, instances, port_bits, kinds, std_directions, macro_directions):
        self.kinds = kinds
        self.drivers = {}
        self.loads = collections.defaultdict(list)
        self.inputs = collections.defaultdict(list)
        self.outputs = collections.defaultdict(list)
        for port, direction in port_bits.items():
            if direction == "input":
                self.drivers[port] = ("PORT", port)
            else:
                self.loads[port].append(("PORT", port))
        for name, (master, connections) in instances.items():
            for pin, net in connections.items():
                if net is None:
                    continue
                if master in std_directions:
                    direction = std_directions[master].get(pin)
                else:
                    direction = macro_directions.get(master, {}).get(pin.split("[")[0])
                need(direction in ("input", "output"), f"no direction known for {master} pin {pin} ({name})")
                if net.startswith("CONSTANT"):
                    continue
                if direction == "output":
                    need(net not in self.drivers, f"net {net} has two drivers")
                    self.drivers[net] = (name, pin)
                    self.outputs[name].append(net)
                else:
                    self.loads[net].append((name, pin))
                    self.inputs[name].append((pin, net))

    # Antenna diodes are skipped, so that they never count as a load.
    def endpoints(self, net):
        seen = set()
        found = []
        pending = [net]
        while pending:
            current = pending.pop()
            for load, pin in self.loads.get(current, []):
                kind = "port" if load == "PORT" else self.kinds[load][0]
                if kind == "antenna":
                    continue
                if kind in BUFFERING:
                    if load not in seen:
                        seen.add(load)
                        pending += self.outputs[load]
                    continue
                found.append((load, pin))
        return found

    def source(self, net):
        holds = 0
        while True:
            driver = self.drivers.get(net)
            if driver is None:
                return None, None, holds
            name, pin = driver
            if name == "PORT" or self.kinds[name][0] not in BUFFERING:
                return name, pin, holds
            holds += self.kinds[name][0] == "hold"
            inputs = self.inputs[name]
            need(len(inputs) == 1, f"buffering cell {name} has {len(inputs)} connected inputs")
            net = inputs[0][1]


def load_class(design, load, pin):
    if load == "PORT":
        return "output port"
    kind = design.kinds[load][0]
    if kind == "bank":
        return "bank " + bank_pin_class(pin)
    if kind == "tile":
        return "tile input"
    if kind == "register":
        return {"D": "register data", "SCD": "register scan data", "SCE": "register scan enable",
                "RESET_B": "register reset"}.get(pin, "register " + pin)
    return kind


# TABLE OUTPUT

def format_table(caption, header, rows):
    cells = [header] + [[str(value) for value in row] for row in rows]
    widths = [max(len(row[column]) for row in cells) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [caption, "", rule]
    for index, row in enumerate(cells):
        lines.append("  ".join(value.ljust(width) if column == 0 else value.rjust(width)
                               for column, (value, width) in enumerate(zip(row, widths))).rstrip())
        if index == 0:
            lines.append(rule)
    lines += [rule, ""]
    return "\n".join(lines)


def power_rows(groups, total):
    rows = []
    for label, watts, count in groups:
        rows.append([label, f"{count:,}" if count is not None else "", f"{watts * 1e3:.2f}",
                     f"{100 * watts / total:.1f}"])
    return rows


def check(message, measured, expected, relative=TOLERANCE):
    deviation = abs(measured - expected) / abs(expected) if expected else abs(measured)
    line = f"CHECK {message}: {measured:.4f} against {expected:.4f} ({100 * deviation:.3f}%)"
    need(deviation <= relative, f"{message} does not match: {measured:.4f} against {expected:.4f}")
    print(line)


# The report's own groups are printed beside these sums and not judged, because the report forms them by other rules.
def compare(level, figures, groups, labels, key, title=None):
    watts = sum(groups[label][0] for label in labels)
    title = title or " + ".join(labels)
    print(f"COMPARE {level} {title}: {watts * 1e3:.3f} mW, report {key} {figures[key]:.3f} mW")


def main():
    parser = argparse.ArgumentParser(description="power and placed cells by cell kind")
    parser.add_argument("--engine", default=os.path.join(ROOT, "build", "signoff", "engine"))
    parser.add_argument("--tile", default=os.path.join(ROOT, "build", "signoff", "tile"))
    parser.add_argument("--lef", default=STDCELL_LEF)
    parser.add_argument("--rst", help="write the tables to this file")
    arguments = parser.parse_args()

    sizes, std_directions = read_lef(arguments.lef)
    tables = []

    # READ BOTH LEVELS
    levels = {}
    for level, folder in (("engine", arguments.engine), ("tile", arguments.tile)):
        figures = read_report(folder)
        power, masters = read_power(folder)
        components = read_def_components(folder)
        instances, port_bits = read_netlist(os.path.join(folder, "layout", "final.v"))
        need(set(components) == set(power),
             f"{level}: instances.tsv and final.def list different instances "
             f"({len(set(power) - set(components))} and {len(set(components) - set(power))} apart)")
        for name, master in components.items():
            need(masters[name] == master, f"{level}: {name} is {master} in the DEF, {masters[name]} in instances.tsv")
        for name, (master, _connections) in instances.items():
            need(components.get(name) == master, f"{level}: netlist instance {name} ({master}) is not in the DEF")
        kinds = {name: cell_kind(name, master) for name, master in components.items()}
        for name, master in components.items():
            if kinds[name][0] not in ("bank", "tile"):
                need(master in sizes, f"{level}: {master} has no SIZE in {arguments.lef}")
        levels[level] = dict(figures=figures, power=power, components=components, instances=instances,
                             port_bits=port_bits, kinds=kinds)
    engine = levels["engine"]
    tile = levels["tile"]

    # ENGINE POWER
    tile_mw = tile["figures"]["power_mw"]
    tile_names = [name for name, kind in engine["kinds"].items() if kind[0] == "tile"]
    need(len(tile_names) == 4, f"engine holds {len(tile_names)} tile instances, not 4")
    for name in tile_names:
        need(engine["power"][name] == 0.0, f"engine instances.tsv gives {name} {engine['power'][name]} W, not 0 W")
    bank_w = sum(engine["power"][name] for name, kind in engine["kinds"].items() if kind[0] == "bank")
    bank_count = sum(kind[0] == "bank" for kind in engine["kinds"].values())
    check("engine macro power (banks + 4 x tile), mW",
          bank_w * 1e3 + 4 * tile_mw, engine["figures"]["macro_power_mw"])

    groups = collections.defaultdict(lambda: [0.0, 0])
    for name, (kind, prefix) in engine["kinds"].items():
        if kind == "tile":
            continue
        label = {"clock buffer": "clock buffers", "clock gate": "clock gates", "register": "registers",
                 "hold": "hold cells", "tile pin buffer": "tile pin buffers", "port buffer": "port buffers",
                 "tie": "tie cells", "antenna": "antenna cells", "fill": "fill cells", "logic": "logic",
                 "bank": "banks", "spare": "spare cells"}.get(kind)
        if kind == "repair buffer":
            label = f"repair buffers, {prefix}*"
        elif kind == "repair other":
            label = f"other repair cells, {prefix}*"
        need(label is not None, f"engine cell {name} of kind {kind} has no row")
        groups[label][0] += engine["power"][name]
        groups[label][1] += 1
    total_w = sum(engine["power"].values()) + 4 * tile_mw * 1e-3
    check("engine power sum, mW", total_w * 1e3, engine["figures"]["power_mw"])
    compare("engine", engine["figures"], groups, ["clock buffers", "clock gates"], "clock_power_mw")
    compare("engine", engine["figures"], groups, ["registers"], "sequential_power_mw")
    order = ["clock buffers", "clock gates", "registers", "hold cells"]
    order += sorted(label for label in groups if label.startswith("repair buffers"))
    order += ["tile pin buffers", "port buffers", "logic"]
    order += sorted(label for label in groups if label.startswith("other repair"))
    order += ["tie cells", "antenna cells", "spare cells"]
    need(set(order) | {"banks", "fill cells"} >= set(groups), f"engine rows left out: {set(groups) - set(order)}")
    own_w = sum(groups[label][0] for label in order if label in groups)
    rows = [["tiles (4 x tile sign-off power)", "4", f"{4 * tile_mw:.2f}", f"{100 * 4 * tile_mw * 1e-3 / total_w:.1f}"]]
    rows += power_rows([("banks", bank_w, bank_count)], total_w)
    rows += power_rows([(label, groups[label][0], groups[label][1]) for label in order if label in groups], total_w)
    rows += power_rows([("engine own cells (clock buffers to antenna cells)", own_w,
                         sum(groups[label][1] for label in order if label in groups))], total_w)
    rows += power_rows([("fill cells", groups["fill cells"][0], groups["fill cells"][1])], total_w)
    rows.append(["total", "", f"{total_w * 1e3:.2f}", "100.0"])
    tables.append(format_table("Engine power at the workload by cell kind (typical corner, sign-off activity).",
                               ["part", "cells", "mW", "share %"], rows))

    # TILE POWER
    tile_design = Design(tile["instances"], tile["port_bits"], tile["kinds"], std_directions, {})

    def register_group(name):
        if name.startswith("g_lane["):
            return "lane"
        if name.startswith("u_rows."):
            return "rows"
        if name.startswith("u_tables."):
            return "tables"
        return "other"

    def fan_out(name):
        for net in tile_design.outputs[name]:
            for load, _pin in tile_design.loads.get(net, []):
                yield load

    def endpoint_group(load):
        if load == "PORT":
            return "port"
        kind = tile["kinds"][load][0]
        if kind == "register":
            return register_group(load)
        if kind in ("clock gate", "antenna"):
            return kind
        return None

    reach = {}
    for start in tile["instances"]:
        if tile["kinds"][start][0] != "logic" or start in reach:
            continue
        reach[start] = None
        stack = [(start, fan_out(start), set())]
        while stack:
            name, loads, found = stack[-1]
            load = next(loads, None)
            if load is None:
                stack.pop()
                reach[name] = frozenset(found)
                if stack:
                    stack[-1][2].update(found)
                continue
            group = endpoint_group(load)
            if group == "antenna":
                continue
            if group:
                found.add(group)
            elif load not in reach:
                reach[load] = None
                stack.append((load, fan_out(load), set()))
            else:
                need(reach[load] is not None, f"tile: combinational loop through {load}")
                found.update(reach[load])

    groups = collections.defaultdict(lambda: [0.0, 0])
    for name, (kind, prefix) in tile["kinds"].items():
        if kind == "register":
            label = {"lane": "registers, lanes g_lane[*]", "rows": "registers, row caches u_rows",
                     "tables": "registers, tables u_tables", "other": "registers, other"}[register_group(name)]
        elif kind == "logic":
            if reach[name] == {"lane"}:
                label = "logic into lane registers only"
            elif "lane" in reach[name]:
                label = "logic into lane and other endpoints"
            else:
                label = "logic into other endpoints"
        elif kind == "repair buffer":
            label = f"repair buffers, {prefix}*"
        elif kind == "repair other":
            label = f"other repair cells, {prefix}*"
        else:
            label = {"clock buffer": "clock buffers", "clock gate": "clock gates", "hold": "hold cells",
                     "port buffer": "port buffers", "tie": "tie cells", "antenna": "antenna cells",
                     "fill": "fill cells", "spare": "spare cells"}.get(kind)
        need(label is not None, f"tile cell {name} of kind {kind} has no row")
        groups[label][0] += tile["power"][name]
        groups[label][1] += 1
    total_w = sum(tile["power"].values())
    check("tile power sum, mW", total_w * 1e3, tile_mw)
    compare("tile", tile["figures"], groups, ["clock buffers", "clock gates"], "clock_power_mw")
    compare("tile", tile["figures"], groups, [label for label in groups if label.startswith("registers")],
            "sequential_power_mw", "registers")
    order = ["clock buffers", "clock gates", "registers, lanes g_lane[*]", "registers, row caches u_rows",
             "registers, tables u_tables", "registers, other", "logic into lane registers only",
             "logic into lane and other endpoints", "logic into other endpoints"]
    order += sorted(label for label in groups if label.startswith(("repair buffers", "other repair")))
    order += ["hold cells", "port buffers", "tie cells", "antenna cells", "spare cells", "fill cells"]
    need(set(order) >= set(groups), f"tile rows left out: {set(groups) - set(order)}")
    rows = power_rows([(label, groups[label][0], groups[label][1]) for label in order if label in groups], total_w)
    rows.append(["total", f"{sum(count for _watts, count in groups.values()):,}", f"{total_w * 1e3:.2f}", "100.0"])
    tables.append(format_table("Tile power at the workload by cell kind; combinational cells carry no hierarchy "
                               "name, so they are grouped by the registers that their fan-out reaches.",
                               ["part", "cells", "mW", "share %"], rows))

    # PLACED CELLS
    rows = []
    for level in ("engine", "tile"):
        counts = collections.defaultdict(lambda: [0, 0.0])
        for name, (kind, prefix) in levels[level]["kinds"].items():
            if kind in ("bank", "tile"):
                continue
            label = kind if kind not in ("repair buffer", "repair other") else f"{kind}, {prefix}*"
            counts[label][0] += 1
            counts[label][1] += sizes[levels[level]["components"][name]]
        levels[level]["counts"] = counts
        placed = sum(value[0] for label, value in counts.items() if label not in ("fill", "tap"))
        area = sum(value[1] for label, value in counts.items() if label not in ("fill", "tap"))
        print(f"CHECK {level} placed cells: {placed} against report {levels[level]['figures']['placed_cells']}")
        need(placed == levels[level]["figures"]["placed_cells"],
             f"{level} placed cells {placed} do not match the report's {levels[level]['figures']['placed_cells']}")
        check(f"{level} placed cell area, um2", area, levels[level]["figures"]["cell_area_um2"], 1e-4)
        levels[level]["placed"] = (placed, area)
    labels = ["logic", "register", "clock gate", "clock buffer", "hold"]
    labels += sorted({label for level in levels.values() for label in level["counts"] if label.startswith("repair")})
    labels += ["tile pin buffer", "port buffer", "tie", "antenna", "spare"]
    names = {"logic": "logic", "register": "registers", "clock gate": "clock gates", "clock buffer": "clock buffers",
             "hold": "hold cells", "tile pin buffer": "tile pin buffers", "port buffer": "port buffers",
             "tie": "tie cells", "antenna": "antenna cells", "fill": "fill cells", "tap": "tap cells",
             "spare": "spare cells"}
    for level in levels.values():
        need(set(labels) | {"fill", "tap"} >= set(level["counts"]),
             f"placed-cell kinds left out: {set(level['counts']) - set(labels)}")

    def count_cells(level, label):
        count, area = levels[level]["counts"].get(label, (0, 0.0))
        return [f"{count:,}", f"{area:,.0f}"]

    for label in labels:
        rows.append([names.get(label, label.replace("repair buffer", "repair buffers")
                               .replace("repair other", "other repair cells"))]
                    + count_cells("engine", label) + count_cells("tile", label))
    totals = ["placed cells"]
    for level in ("engine", "tile"):
        placed, area = levels[level]["placed"]
        totals += [f"{placed:,}", f"{area:,.0f}"]
    rows.append(totals)
    rows.append(["fill cells (apart)"] + count_cells("engine", "fill") + count_cells("tile", "fill"))
    rows.append(["tap cells (apart)"] + count_cells("engine", "tap") + count_cells("tile", "tap"))
    tables.append(format_table("Placed cells by kind, with the cell area from the LEF sizes.",
                               ["kind", "engine cells", "engine um2", "tile cells", "tile um2"], rows))

    # ENGINE HOLD CELLS
    bank_master = next(master for master in engine["components"].values() if master.startswith("RM_IHPSG13"))
    tile_directions = {port.split("[")[0]: direction for port, direction in tile["port_bits"].items()}
    macro_directions = {bank_master: read_liberty_directions(os.path.join(arguments.engine, "power"), bank_master),
                        "mce_tile": tile_directions}
    design = Design(engine["instances"], engine["port_bits"], engine["kinds"], std_directions, macro_directions)

    served = collections.Counter()
    for name, (kind, _prefix) in engine["kinds"].items():
        if kind != "hold":
            continue
        classes = set()
        for net in design.outputs[name]:
            classes |= {load_class(design, load, pin) for load, pin in design.endpoints(net)}
        served[" + ".join(sorted(classes)) if classes else "no load"] += 1
    rows = [[label, f"{count:,}"] for label, count in sorted(served.items(), key=lambda item: -item[1])]
    rows.append(["total", f"{sum(served.values()):,}"])
    tables.append(format_table("Engine hold cells by the loads that they reach through buffers and hold cells.",
                               ["loads reached", "hold cells"], rows))

    histogram = collections.defaultdict(collections.Counter)
    hold_total = collections.Counter()
    for name, (kind, _prefix) in engine["kinds"].items():
        if kind != "bank":
            continue
        for pin, net in design.inputs[name]:
            driver, _pin, holds = design.source(net)
            pin_class = bank_pin_class(pin)
            if driver != "PORT" and driver is not None and engine["kinds"][driver][0] == "tie":
                need(holds == 0, f"hold cell between a tie cell and {name}.{pin}")
                histogram[pin_class]["tied"] += 1
            else:
                histogram[pin_class][min(holds, 4)] += 1
                hold_total[pin_class] += holds
    rows = []
    for pin_class in ("data", "mask", "address", "enable", "clock", "other"):
        counts = histogram.get(pin_class)
        if counts:
            rows.append([pin_class, f"{sum(counts.values()):,}", f"{counts['tied']:,}"]
                        + [f"{counts[bucket]:,}" for bucket in range(5)] + [f"{hold_total[pin_class]:,}"])
    tables.append(format_table("Bank input pins by the number of hold cells on their driving chain "
                               "(other: BIST and delay pins).",
                               ["bank input", "pins", "tied", "0", "1", "2", "3", "4+", "hold cells"], rows))

    # ENGINE REPAIR BUFFERS
    prefixes = sorted({prefix for kind, prefix in engine["kinds"].values() if kind == "repair buffer"})
    categories = collections.defaultdict(collections.Counter)
    for name, (kind, prefix) in engine["kinds"].items():
        if kind != "repair buffer":
            continue
        need(len(design.inputs[name]) == 1, f"repair buffer {name} has {len(design.inputs[name])} inputs")
        driver, _pin, _holds = design.source(design.inputs[name][0][1])
        loads = set()
        for net in design.outputs[name]:
            loads |= {"PORT" if load == "PORT" else engine["kinds"][load][0] for load, _pin in design.endpoints(net)}
        labels = []
        if "tile" in loads:
            labels.append("into tile pins")
        if "bank" in loads:
            labels.append("into banks")
        if driver not in ("PORT", None) and engine["kinds"][driver][0] == "tile":
            labels.append("out of tiles")
        if driver not in ("PORT", None) and engine["kinds"][driver][0] == "bank":
            labels.append("out of banks")
        if driver == "PORT" or "PORT" in loads:
            labels.append("to or from ports")
        need(driver is not None and loads, f"repair buffer {name} has no driver or no load behind it")
        categories[" and ".join(labels) or "engine internal"][prefix] += 1
    rows = []
    for label, counts in sorted(categories.items(), key=lambda item: -sum(item[1].values())):
        rows.append([label] + [f"{counts[prefix]:,}" for prefix in prefixes] + [f"{sum(counts.values()):,}"])
    rows.append(["total"] + [f"{sum(counts[prefix] for counts in categories.values()):,}" for prefix in prefixes]
                + [f"{sum(sum(counts.values()) for counts in categories.values()):,}"])
    tables.append(format_table("Engine repair buffers by the nets they sit on, traced through buffers to the "
                               "driver and the loads.",
                               ["nets"] + [prefix + "*" for prefix in prefixes] + ["total"], rows))

    # OUTPUT
    text = "\n".join(tables)
    print()
    print(text)
    if arguments.rst:
        with open(arguments.rst, "w") as target:
            target.write(text)


if __name__ == "__main__":
    try:
        main()
    except (SplitError, OSError, ValueError, KeyError, json.JSONDecodeError) as error:
        print(f"SPLIT ERROR: {error}", file=sys.stderr)
        sys.exit(1)
