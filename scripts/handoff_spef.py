import argparse
import re

NUMBER = re.compile(r"^-?[0-9.]+(?:[eE][-+]?[0-9]+)?(?::-?[0-9.]+(?:[eE][-+]?[0-9]+)?)*$")


def scaled(value, factor):
    return ":".join(f"{float(part) * factor:.6g}" for part in value.split(":"))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("spef")
    parser.add_argument("out")
    parser.add_argument("factor", type=float)
    parser.add_argument("--note", default="")
    args = parser.parse_args()

    # Only capacitance is scaled (the total of each net, its ground and its
    # coupling capacitors), because the kit's extraction rules are nominal and
    # the corners differ from them in capacitance alone.
    section = ""
    nets = 0
    with open(args.spef) as source, open(args.out, "w") as out:
        for line in source:
            fields = line.split()
            if fields and fields[0].startswith("*"):
                keyword = fields[0]
                if keyword == "*D_NET" and len(fields) == 3 and NUMBER.match(fields[2]):
                    line = f"*D_NET {fields[1]} {scaled(fields[2], args.factor)}\n"
                    nets += 1
                    section = ""
                elif keyword in ("*CAP", "*RES", "*CONN", "*INDUC", "*END"):
                    section = keyword
                elif keyword == "*DESIGN" and args.note:
                    line = line + f"// {args.note}\n"
            elif section == "*CAP" and len(fields) in (3, 4) and NUMBER.match(fields[-1]):
                line = " ".join(fields[:-1] + [scaled(fields[-1], args.factor)]) + "\n"
            out.write(line)
    print(f"{nets} nets, capacitance times {args.factor}")


if __name__ == "__main__":
    main()
