import argparse
import re
import sys

EXCEPTIONS = ("set_false_path", "set_max_delay", "set_min_delay", "set_multicycle_path",
              "set_case_analysis", "set_disable_timing")

SECTIONS = (
    ("CLOCKS", ("create_clock", "create_generated_clock", "set_clock_uncertainty", "set_propagated_clock",
                "set_clock_latency", "set_clock_transition", "set_clock_groups")),
    ("DERATES", ("set_timing_derate",)),
    ("DRIVERS AND LOADS", ("set_driving_cell", "set_load", "set_input_transition")),
    ("PORT DELAYS", ("set_input_delay", "set_output_delay")),
    ("DESIGN RULES", ("set_max_transition", "set_max_capacitance", "set_max_fanout")),
)

REFERENCE = re.compile(r"^(set_input_delay|set_output_delay) (\S+) (.*?) ?-reference_pin \[get_pins \{([^}]+)\}\](.*)$")
LABEL = re.compile(r"^#\s*[A-Z0-9 ,.()-]+$")


def fail(message):
    sys.exit(f"VIEWS ERROR: {message}")


def commands(path):
    """Logical commands of a written SDC, continuation lines joined."""
    found = []
    pending = ""
    with open(path) as stream:
        for line in stream:
            line = line.rstrip("\n")
            if line.endswith("\\"):
                pending += line[:-1] + " "
                continue
            text = re.sub(r"\s+", " ", (pending + line).strip())
            pending = ""
            if text and not text.startswith("#"):
                found.append(text)
    if pending:
        fail(f"{path} ends inside a command")
    return found


def latencies(path):
    table = {}
    with open(path) as stream:
        for line in stream:
            clock, pin, side, value = line.rstrip("\n").split("\t")
            table[(pin, side)] = (clock, float(value))
    return table


# A port delay with a reference pin counts from the clock's arrival at that
# pin. OpenSTA takes the late arrival for a -max delay and the early one for a
# -min delay, at inputs and outputs alike, so the output budgets are no
# tighter than the input ones.
def resolve(text, table):
    match = REFERENCE.match(text)
    if not match:
        if "-reference_pin" in text:
            fail(f"unparsed reference pin: {text}")
        return text
    command, value, middle, pin, rest = match.groups()
    side = "max" if " -max" in f" {middle}" else "min" if " -min" in f" {middle}" else None
    if side is None:
        fail(f"a port delay without -max or -min: {text}")
    clock, latency = table[(pin, side)]
    number = float(value) + (latency if command == "set_input_delay" else -latency)
    if f"[get_clocks {{{clock}}}]" not in middle:
        fail(f"the reference pin {pin} belongs to {clock}: {text}")
    return f"{command} {number:.6f} {middle}{rest}"


def wrap(text):
    """One object name a line where a command runs long."""
    if len(text) <= 100:
        return text
    return re.sub(r"\{([^{}]+ [^{}]+)\}",
                  lambda match: "{\\\n    " + " \\\n    ".join(match.group(1).split()) + "}", text)


def reason(source_lines, last_line):
    """Labels and comment lines above the command that ends on last_line."""
    start = last_line - 1
    while start > 0 and source_lines[start - 1].rstrip().endswith("\\"):
        start -= 1
    labels, comment = [], []
    index = start - 1
    while index >= 0:
        line = source_lines[index].strip()
        if line.startswith("#"):
            (labels if LABEL.match(line) else comment).insert(0, line)
        elif line.startswith("set ") and not comment:
            pass
        else:
            break
        index -= 1
    return labels, comment


def write(args):
    table = latencies(args.latency)
    written = commands(args.raw)
    recorded = []
    with open(args.recorded) as stream:
        for line in stream:
            command, source, last, text = line.rstrip("\n").split("\t", 3)
            recorded.append((command, source, int(last), text))

    # Exceptions come from the recorded calls, so their counts must agree with
    # what the session wrote back.
    for command in EXCEPTIONS:
        wrote = sum(1 for text in written if text.split()[0] == command)
        read = sum(1 for entry in recorded if entry[0] == command)
        if wrote != read:
            fail(f"{command}: {read} read, {wrote} written")

    grouped = {name: [] for name, _ in SECTIONS}
    for text in written:
        word = text.split()[0]
        if word in EXCEPTIONS or word == "current_design":
            continue
        for name, words in SECTIONS:
            if word in words:
                grouped[name].append(resolve(text, table))
                break
        else:
            fail(f"no section for {word}: {text}")

    # EXCEPTIONS WITH THEIR REASONS
    # Case analysis follows the clocks and the other exceptions close the file,
    # each under the heading and reason that stand above it in the source.
    sources = {}
    blocks = {"mode": [], "exceptions": []}
    heading = {"mode": None, "exceptions": None}
    for command, source, last, text in sorted(recorded, key=lambda entry: (entry[1], entry[2])):
        if source not in sources:
            with open(source) as stream:
                sources[source] = stream.read().split("\n")
        labels, comment = reason(sources[source], last)
        if not comment:
            fail(f"{source}:{last}: {command} has no reason above it")
        part = "mode" if command == "set_case_analysis" else "exceptions"
        label = labels[-1] if labels else heading[part] or ("# MODE" if part == "mode" else "# EXCEPTIONS")
        if label != heading[part]:
            heading[part] = label
            blocks[part] += ["", label]
        blocks[part] += comment + [wrap(text)]

    lines = [f"# Written by scripts/views_sdc.py from {args.source} at the {args.corner} corner.",
             "# Port delays hold the clock's mean arrival at this corner, so each corner has its own file.",
             "current_design mce_engine"]
    mean = {}
    for (pin, side), (clock, value) in sorted(table.items()):
        mean.setdefault(clock, (pin, {}))[1][side] = value
    for name, _ in SECTIONS:
        if not grouped[name]:
            continue
        lines += ["", f"# {name}"]
        if name == "PORT DELAYS":
            for clock, (pin, sides) in sorted(mean.items()):
                lines.append(f"# {clock} reaches {pin} at {sides['max']:.3f} ns late and "
                             f"{sides['min']:.3f} ns early, which the budgets count from.")
        lines += grouped[name]
        if name == "CLOCKS":
            lines += blocks["mode"]

    lines += blocks["exceptions"]

    with open(args.out, "w") as stream:
        stream.write("\n".join(lines) + "\n")
    print(f"VIEWS {args.out}: {len(written)} commands, {len(recorded)} exceptions and case analyses with reasons")


def figures(path):
    table = {}
    with open(path) as stream:
        for line in stream:
            words = line.split()
            if words[0] == "count":
                table[("count", words[1])] = int(words[2])
            elif words[0] == "clocks":
                table[("clocks",)] = " ".join(words[1:])
            elif words[0] in ("worst", "total"):
                table[(words[0], words[1])] = float(words[2])
            elif words[0] == "port":
                table[("port", words[1], words[2])] = None if words[3] == "none" else float(words[3])
            else:
                fail(f"{path}: unparsed line {line.strip()}")
    return table


def compare(args):
    original = figures(args.original)
    resolved = figures(args.resolved)
    faults = []
    for key in sorted(set(original) | set(resolved), key=str):
        before, after = original.get(key, "absent"), resolved.get(key, "absent")
        if isinstance(before, float) and isinstance(after, float):
            if abs(before - after) > args.tolerance:
                faults.append(f"{' '.join(key)}: {before:.4f} against {after:.4f}")
        elif before != after:
            faults.append(f"{' '.join(key)}: {before} against {after}")
    counts = {key[1]: value for key, value in resolved.items() if key[0] == "count"}
    ports = sum(1 for key, value in resolved.items() if key[0] == "port" and value is not None)
    print(f"VIEWS {args.label}: clocks {resolved.get(('clocks',))}, "
          + ", ".join(f"{word} {count}" for word, count in sorted(counts.items())))
    print(f"VIEWS {args.label}: setup {resolved[('worst', 'max')]:.4f} ns, hold {resolved[('worst', 'min')]:.4f} ns, "
          f"{ports} port slacks within {args.tolerance * 1000:.0f} ps" if not faults else
          f"VIEWS {args.label}: {len(faults)} differences")
    for fault in faults[:20]:
        print(f"VIEWS FAIL {args.label}: {fault}")
    if faults:
        sys.exit(1)


def main():
    parser = argparse.ArgumentParser()
    sub = parser.add_subparsers(dest="action", required=True)
    writer = sub.add_parser("write")
    writer.add_argument("raw")
    writer.add_argument("latency")
    writer.add_argument("recorded")
    writer.add_argument("out")
    writer.add_argument("--source", required=True)
    writer.add_argument("--corner", required=True)
    checker = sub.add_parser("compare")
    checker.add_argument("original")
    checker.add_argument("resolved")
    checker.add_argument("--label", required=True)
    checker.add_argument("--tolerance", type=float, default=0.001)
    args = parser.parse_args()
    write(args) if args.action == "write" else compare(args)


if __name__ == "__main__":
    main()
