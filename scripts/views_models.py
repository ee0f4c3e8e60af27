import argparse
import sys


def read(path):
    slacks, excepted = {}, []
    with open(path) as stream:
        for line in stream:
            words = line.split()
            if words[:1] == ["port"] and len(words) == 4:
                slacks[(words[1], words[2])] = None if words[3] == "none" else float(words[3])
            elif words[:1] == ["excepted"] and len(words) == 2:
                excepted.append(words[1])
            else:
                sys.exit(f"MODEL ERROR: {path}: unparsed line {line.strip()}")
    if not slacks:
        sys.exit(f"MODEL ERROR: {path} holds no port")
    return slacks, excepted


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("flat")
    parser.add_argument("model")
    parser.add_argument("--label", required=True)
    parser.add_argument("--tolerance", type=float, required=True, help="ns")
    parser.add_argument("--pessimistic", action="append", default=[], metavar="LABEL:PORT:SIDE:LIMIT",
                        help="a model slack below flat by at most LIMIT ns is let pass for this check; "
                             "SIDE is setup or hold")
    args = parser.parse_args()

    # Listed checks where the model may be more pessimistic than flat timing,
    # up to a limit. A listed check that is not needed fails, as does one
    # whose model is optimistic beyond the tolerance.
    allowed = {}
    for entry in args.pessimistic:
        words = entry.split(":")
        if len(words) != 4 or words[2] not in ("setup", "hold"):
            sys.exit(f"MODEL ERROR: cannot parse --pessimistic {entry}")
        if words[0] == args.label:
            allowed[(words[1], "max" if words[2] == "setup" else "min")] = float(words[3])

    flat, excepted = read(args.flat)
    model, _ = read(args.model)
    faults = []
    notes = []
    worst = {}
    for key in sorted(set(flat) | set(model)):
        if key not in flat or key not in model:
            faults.append(f"{key[0]} {key[1]} is timed in one session only")
            continue
        if flat[key] is None or model[key] is None:
            faults.append(f"{key[0]} {key[1]}: slack {flat[key]} flat, {model[key]} from the model")
            continue
        difference = model[key] - flat[key]
        group = "setup" if key[1] == "max" else "hold"
        if group not in worst or abs(difference) > abs(worst[group][0]):
            worst[group] = (difference, key[0])
        if key in allowed:
            limit = allowed.pop(key)
            if -limit <= difference < -args.tolerance:
                notes.append(f"{key[0]} {group}: {flat[key]:.4f} ns flat, {model[key]:.4f} ns from the model, "
                             f"{difference * 1000:+.1f} ps, listed as pessimistic up to {limit * 1000:.0f} ps")
                continue
            faults.append(f"{key[0]} {group}: {difference * 1000:+.1f} ps, outside the listed "
                          f"{-limit * 1000:.0f} to {-args.tolerance * 1000:.0f} ps")
            continue
        if abs(difference) > args.tolerance:
            faults.append(f"{key[0]} {'setup' if key[1] == 'max' else 'hold'}: {flat[key]:.4f} ns flat, "
                          f"{model[key]:.4f} ns from the model")

    print(f"MODEL {args.label}: {len(flat)} port checks, tolerance {args.tolerance * 1000:.0f} ps; "
          f"left out under exceptions: {' '.join(excepted)}")
    for group, (difference, port) in sorted(worst.items()):
        print(f"MODEL {args.label}: {group}, largest model less flat {difference * 1000:+.1f} ps at {port}")
    for key in sorted(allowed):
        faults.append(f"{key[0]} {key[1]} is listed as pessimistic but was not timed")
    for note in notes:
        print(f"MODEL NOTE {args.label}: {note}")
    for fault in faults[:20]:
        print(f"MODEL FAIL {args.label}: {fault}")
    if faults:
        print(f"MODEL FAIL {args.label}: {len(faults)} port checks differ")
        sys.exit(1)
    print(f"MODEL PASS {args.label}")


if __name__ == "__main__":
    main()
