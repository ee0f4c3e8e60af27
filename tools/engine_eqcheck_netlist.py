#!/usr/bin/env python3
"""Copy a flat netlist for eqcheck: drop ports, tie macro pins low, or break one gate."""

import argparse
import re
import sys


def split_top_level(text):
    """Split a connection list on commas outside braces and parentheses."""
    parts = []
    depth = 0
    start = 0
    for index, char in enumerate(text):
        if char in "({":
            depth += 1
        elif char in ")}":
            depth -= 1
        elif char == "," and depth == 0:
            parts.append(text[start:index])
            start = index + 1
    parts.append(text[start:])
    return parts


def find_pin(statement, pin):
    """Return the span of the expression connected to .pin( ... ), or None."""
    match = re.search(r"\.%s\s*\(" % re.escape(pin), statement)
    if not match:
        return None
    depth = 1
    index = match.end()
    while depth:
        if statement[index] == "(":
            depth += 1
        elif statement[index] == ")":
            depth -= 1
        index += 1
    return match.end(), index - 1


def instance_of(statement):
    """Cell and instance name of an instance statement, else None."""
    match = re.match(r"\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", statement)
    if not match or match.group(1) in ("module", "input", "output", "inout", "wire", "assign"):
        return None
    return match.group(1), match.group(2)


# Cells that swap with their dual on the same pins
DUALS = {
    "nand2": "nor2", "nand3": "nor3", "nand4": "nor4",
    "and2": "or2", "and3": "or3", "and4": "or4",
    "a21oi": "o21ai",
}
DUALS.update({dual: cell for cell, dual in DUALS.items()})
OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "L_LO", "L_HI", "GCLK"}


def dual_of(cell):
    """The dual of a cell such as sg13g2_nand2_2, at the smallest drive, or None."""
    match = re.match(r"(\w+?_)([a-z0-9]+)(_\d+)$", cell)
    if not match or match.group(2) not in DUALS:
        return None
    return match.group(1) + DUALS[match.group(2)] + "_1"


def connections(statement):
    """Pins and the single nets on them; buses are left out."""
    return {pin: net for pin, net in re.findall(r"\.(\w+)\s*\(\s*(\\\S+|[\w$\[\]]+)\s*\)", statement)}


def gate_to_break(statements, target):
    """Walk back from a net, or from INSTANCE/PIN, to the first gate with a dual."""
    instance_name, _, instance_pin = target.rpartition("/")
    drivers = {}
    inputs = {}
    start = None
    for number, statement in enumerate(statements):
        instance = instance_of(statement)
        if not instance:
            continue
        pins = connections(statement)
        for pin, net in pins.items():
            if pin in OUTPUT_PINS:
                drivers[net.strip()] = number
        inputs[number] = [net.strip() for pin, net in pins.items() if pin not in OUTPUT_PINS]
        if instance_name and instance[1].lstrip("\\") == instance_name:
            start = pins.get(instance_pin)
    if not instance_name:
        start = target
    if start is None:
        sys.exit("no pin %s" % target)
    queue = [start.strip()]
    seen = set(queue)
    while queue:
        net = queue.pop(0)
        number = drivers.get(net)
        if number is None:
            continue
        if dual_of(instance_of(statements[number])[0]):
            return number
        for source in inputs[number]:
            if source not in seen:
                seen.add(source)
                queue.append(source)
    sys.exit("no gate with a dual drives %s" % target)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--remove-port", action="append", default=[], metavar="PORT")
    parser.add_argument("--tie-pin", action="append", default=[], metavar="CELL/PIN")
    parser.add_argument("--tie-cell", default="sg13g2_tielo/L_LO", metavar="CELL/PIN")
    parser.add_argument("--break-before", metavar="NET")
    parser.add_argument("--changed", metavar="FILE", help="where the name of the changed gate goes")
    args = parser.parse_args()

    with open(args.netlist) as handle:
        statements = handle.read().split(";")

    tie_pins = [entry.split("/") for entry in args.tie_pin]
    tie_cell, tie_output = args.tie_cell.split("/")
    tie_net = "eqcheck_tie_low"
    modules = 0
    removed = set()
    tied = 0
    swapped = 0

    # PORTS AND TIES
    for number, statement in enumerate(statements):
        header = re.match(r"(\s*(?:/\*.*?\*/\s*|//[^\n]*\n\s*)*module\s+[\w$]+\s*\()(.*)(\)\s*)$", statement, re.S)
        if header:
            modules += 1
            ports = [port.strip() for port in header.group(2).split(",")]
            kept = [port for port in ports if port not in args.remove_port]
            removed.update(set(ports) - set(kept))
            statements[number] = header.group(1) + ",\n    ".join(kept) + header.group(3)
            continue

        declaration = re.match(r"(\s*)output(\s+(\[[^\]]*\]\s*)?)(\S+)\s*$", statement)
        if declaration and declaration.group(4) in args.remove_port:
            statements[number] = declaration.group(1) + "wire" + declaration.group(2) + declaration.group(4)
            continue

        instance = instance_of(statement)
        if not instance:
            continue
        cell, name = instance

        for tie_master, tie_port in tie_pins:
            if cell != tie_master:
                continue
            span = find_pin(statement, tie_port)
            if span is None:
                sys.exit("no pin %s on %s" % (tie_port, name))
            expression = statement[span[0]:span[1]].strip()
            if not expression.startswith("{"):
                sys.exit("pin %s of %s is not a list of bits" % (tie_port, name))
            bits = ", ".join([tie_net] * len(split_top_level(expression[1:-1])))
            statement = statement[:span[0]] + "{" + bits + "}" + statement[span[1]:]
            statements[number] = statement
            tied += 1

    if modules != 1:
        sys.exit("expected one module, found %d" % modules)
    missing = set(args.remove_port) - removed
    if missing:
        sys.exit("no port named %s" % " ".join(sorted(missing)))
    if args.tie_pin and not tied:
        sys.exit("no instance has a pin to tie")

    # BROKEN GATE
    if args.break_before:
        number = gate_to_break(statements, args.break_before)
        cell, name = instance_of(statements[number])
        statements[number] = statements[number].replace(cell, dual_of(cell), 1)
        swapped += 1
        print("%s: %s changed to %s" % (name, cell, dual_of(cell)))
        if args.changed:
            with open(args.changed, "w") as handle:
                handle.write(name.lstrip("\\") + "\n")

    # TIE CELL
    if tied:
        end = max(number for number, statement in enumerate(statements) if "endmodule" in statement)
        statements.insert(end, "\n %s eqcheck_tie (.%s(%s))" % (tie_cell, tie_output, tie_net))
        statements.insert(1, "\n wire %s" % tie_net)

    with open(args.output, "w") as handle:
        handle.write(";".join(statements))
    print("ports removed: %s; pins tied: %d; cells swapped: %d" % (" ".join(sorted(removed)) or "none", tied, swapped))


if __name__ == "__main__":
    main()
