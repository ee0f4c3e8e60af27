#!/usr/bin/env python3
import argparse
import os
import re
import sys

# The stage's own DEF and LEF reading, so that loads and drivers are counted
# exactly as the patch counts them.
sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "flow", "engine"))
import eco_def

TEMPLATE_NOTE = "# Template:"
PLACEHOLDER = re.compile(r"\{(\w+)\}")


class CaseError(Exception):
    pass


class Base:
    def __init__(self, design, macros, prefix, max_fanout):
        self.design = design
        self.macros = macros
        self.prefix = prefix
        self.max_fanout = max_fanout
        self.owner = design.pin_owner()
        self.special = {eco_def.plain(name) for name in design.special}
        self.cells = sorted(name for name, component in design.components.items()
                            if component["master"] in macros and "#" not in name)
        self.nets = sorted(name for name in design.nets
                           if eco_def.plain(name) not in self.special and "#" not in name)
        self.values = {}
        self.notes = {}

    # PINS AND NETS

    def signal_pins(self, cell):
        pins = self.macros[self.design.components[cell]["master"]]
        return sorted(pin for pin, info in pins.items() if info["use"] not in ("POWER", "GROUND"))

    def drives(self, cell, pin):
        return eco_def.drives(self.design, self.macros, cell, pin)

    def loads(self, net):
        return [item for item in self.design.nets[net]["connections"] if not self.drives(*item)]

    def drivers(self, net):
        return [item for item in self.design.nets[net]["connections"] if self.drives(*item)]

    def connections(self, cell):
        return [(pin, self.owner[(cell, pin)]) for pin in self.signal_pins(cell) if (cell, pin) in self.owner]

    # PROPERTIES

    def connected(self):
        for cell in self.cells:
            for pin, net in self.connections(cell):
                if not self.drives(cell, pin):
                    self.notes["connected_pin"] = f"on {net}"
                    return {"connected_cell": cell, "connected_pin": pin}, net
        raise CaseError("no cell input in the base is on a net")

    def other(self):
        _, own = self.find("connected")
        for net in self.nets:
            if net != own:
                return {"other_net": net}, net
        raise CaseError("the base has no net besides the connected pin's")

    def driver(self):
        for cell in self.cells:
            for pin, net in self.connections(cell):
                loads = len(self.loads(net))
                if self.drives(cell, pin) and len(self.drivers(net)) == 1 and loads:
                    self.notes["driver_pin"] = f"drives {net}, {loads} load" + ("s" if loads > 1 else "")
                    return {"driver_cell": cell, "driver_pin": pin}, net
        raise CaseError("no cell output in the base drives a net with loads")

    def driven(self):
        _, own = self.find("driver")
        for net in self.nets:
            drivers = self.drivers(net)
            if net != own and drivers:
                self.notes["driven_net"] = "driven by " + " ".join(drivers[0])
                return {"driven_net": net}, net
        raise CaseError("the base has no driven net besides the driver's")

    def spare(self):
        for cell in self.cells:
            if not eco_def.plain(cell).startswith(self.prefix):
                continue
            inputs = [(pin, net) for pin, net in self.connections(cell) if not self.drives(cell, pin)]
            outputs = [pin for pin in self.signal_pins(cell)
                       if self.drives(cell, pin) and (cell, pin) not in self.owner]
            if inputs and outputs:
                self.notes["spare_input"] = f"on {inputs[0][1]}"
                self.notes["spare_output"] = "open"
                return {"spare_cell": cell, "spare_input": inputs[0][0], "spare_output": outputs[0]}, inputs[0][1]
        raise CaseError(f"no spare cell ({self.prefix}*) in the base has a tied input and an open output")

    def fanout(self):
        _, spare_net = self.find("spare")
        for net in self.nets:
            if net != spare_net and len(self.loads(net)) == self.max_fanout and len(self.drivers(net)) == 1:
                self.notes["net_at_fanout_limit"] = f"{len(self.loads(net))} loads"
                return {"net_at_fanout_limit": net, "fanout_limit": str(self.max_fanout),
                        "loads_above_limit": str(self.max_fanout + 1)}, net
        raise CaseError(f"no net in the base has exactly {self.max_fanout} loads and one driver")

    def in_use(self):
        if not self.nets:
            raise CaseError("the base has no signal net")
        return {"net_in_use": self.nets[0]}, self.nets[0]

    # A cell whose one connection is alone on its net: breaking it leaves an
    # empty net, so the stage's complaint is the cell dropping out rather
    # than a net without a driver.
    def tie(self):
        for cell in self.cells:
            pins = self.signal_pins(cell)
            if not pins or not all(self.drives(cell, pin) for pin in pins):
                continue
            connections = self.connections(cell)
            if len(connections) == 1 and len(self.design.nets[connections[0][1]]["connections"]) == 1:
                pin, net = connections[0]
                self.notes["tie_output"] = f"alone on {net}"
                return {"tie_cell": cell, "tie_output": pin}, net
        raise CaseError("no tie cell in the base is alone on its net")

    PROPERTIES = {
        "connected_cell": "connected", "connected_pin": "connected", "other_net": "other",
        "driver_cell": "driver", "driver_pin": "driver", "driven_net": "driven",
        "spare_cell": "spare", "spare_input": "spare", "spare_output": "spare",
        "net_at_fanout_limit": "fanout", "fanout_limit": "fanout", "loads_above_limit": "fanout",
        "net_in_use": "in_use", "tie_cell": "tie", "tie_output": "tie",
    }

    def find(self, prop):
        if prop not in self.values:
            self.values[prop] = getattr(self, prop)()
        return self.values[prop]

    def value(self, placeholder):
        if placeholder not in self.PROPERTIES:
            raise CaseError(f"unknown placeholder {{{placeholder}}}")
        values, _ = self.find(self.PROPERTIES[placeholder])
        return values[placeholder]


def fill(base, template, out_folder):
    with open(template) as handle:
        lines = handle.read().splitlines()
    used = []

    def substitute(match):
        name = match.group(1)
        if name not in used:
            used.append(name)
        return base.value(name)

    try:
        filled = [PLACEHOLDER.sub(substitute, line) for line in lines if not line.startswith(TEMPLATE_NOTE)]
    except CaseError as error:
        raise CaseError(f"{template}: {error}")
    stray = [line for line in filled if "{" in line or "}" in line]
    if stray:
        raise CaseError(f"{template}: unfilled brace in '{stray[0]}'")
    header = filled[:1]
    written = f"# Written by scripts/eco_reject_cases.py from {template}, do not edit."
    path = os.path.join(out_folder, os.path.basename(template))
    with open(path, "w") as handle:
        handle.write("\n".join(header + [written] + filled[1:]) + "\n")
    name = os.path.splitext(os.path.basename(template))[0]
    if used:
        chosen = []
        for item in used:
            note = base.notes.get(item)
            chosen.append(f"{item}={base.value(item)}" + (f" ({note})" if note else ""))
        print(f"{name}: {', '.join(chosen)}")
    else:
        print(f"{name}: names no layout object")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--base", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--prefix", default="spare_")
    parser.add_argument("--max-fanout", type=int, default=8)
    parser.add_argument("--out", required=True)
    parser.add_argument("templates", nargs="+")
    args = parser.parse_args()
    try:
        design = eco_def.Design(args.base)
        macros, _ = eco_def.read_lefs(args.lef)
        base = Base(design, macros, args.prefix, args.max_fanout)
        os.makedirs(args.out, exist_ok=True)
        for template in args.templates:
            fill(base, template, args.out)
    except (CaseError, eco_def.EcoError, OSError) as error:
        print(f"CASE ERROR: {error}", file=sys.stderr)
        sys.exit(1)


if __name__ == "__main__":
    main()
