import argparse
import re
import sys

from views_netlist import ports

# Layers that the engine routes and blocks, and the chip's own layer.
OCCUPIED = ("Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1")
CHIP_LAYERS = ("TopMetal2", "TopVia2")
SUPPLIES = {"VDD": "POWER", "VSS": "GROUND"}
SUPPLY_LAYER = "TopMetal1"

# Pin sides of the floorplan.
SIDES = (("west", ("s_axis_*", "m_axis_*", "core_clk", "core_rst_n")),
         ("north", ("apb_*",)),
         ("south", ("scan_*", "test_mode")))


def read_macro(path, name):
    """Size, pins (direction, use, shapes) and blockages of one macro."""
    macro = {"size": None, "class": None, "pins": {}, "obs": []}
    inside = False
    pin = None
    blockage = False
    layer = None
    with open(path) as stream:
        for raw in stream:
            words = raw.replace(";", " ; ").split()
            if not words or words[0].startswith("#"):
                continue
            if words[0] == "MACRO":
                inside = words[1] == name
                continue
            if not inside:
                continue
            key = words[0]
            if key == "END" and len(words) > 1 and words[1] == name:
                return macro
            if key == "SIZE":
                macro["size"] = (float(words[1]), float(words[3]))
            elif key == "CLASS" and pin is None:
                macro["class"] = words[1]
            elif key == "PIN":
                pin = {"direction": None, "use": "SIGNAL", "shapes": []}
                macro["pins"][words[1]] = pin
                blockage = False
            elif key == "OBS":
                blockage = True
                pin = None
            elif key == "END" and len(words) > 1 and pin is not None and words[1] in macro["pins"]:
                pin = None
            elif key == "DIRECTION" and pin is not None:
                pin["direction"] = words[1]
            elif key == "USE" and pin is not None:
                pin["use"] = words[1]
            elif key == "LAYER":
                layer = words[1]
            elif key in ("RECT", "POLYGON"):
                numbers = [float(word) for word in words[1:] if re.match(r"^-?[\d.]+$", word)]
                if key == "POLYGON":
                    xs, ys = numbers[0::2], numbers[1::2]
                    numbers = [min(xs), min(ys), max(xs), max(ys)]
                shape = (layer, tuple(numbers[:4]))
                if blockage:
                    macro["obs"].append(shape)
                elif pin is not None:
                    pin["shapes"].append(shape)
                else:
                    raise SystemExit(f"LEF ERROR: a shape outside any pin or OBS in {path}: {raw.strip()}")
    raise SystemExit(f"LEF ERROR: no macro {name} in {path}")


def die_size(path):
    with open(path) as stream:
        text = stream.read(1 << 16)
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    area = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    if not units or not area:
        raise SystemExit(f"LEF ERROR: no UNITS or DIEAREA in {path}")
    scale = float(units.group(1))
    x0, y0, x1, y1 = (int(value) for value in area.groups())
    return (x1 - x0) / scale, (y1 - y0) / scale


def side_of(box, width, height, slack=0.005):
    x0, y0, x1, y1 = box
    if x0 <= slack:
        return "west"
    if x1 >= width - slack:
        return "east"
    if y1 >= height - slack:
        return "north"
    if y0 <= slack:
        return "south"
    return None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("lef")
    parser.add_argument("netlist")
    parser.add_argument("def_file")
    parser.add_argument("--macro", default="mce_engine")
    args = parser.parse_args()

    macro = read_macro(args.lef, args.macro)
    netlist = ports(args.netlist, args.macro)
    width, height = die_size(args.def_file)
    faults = []

    # OUTLINE
    if macro["class"] != "BLOCK":
        faults.append(f"class {macro['class']}, not BLOCK")
    if macro["size"] is None or any(abs(a - b) > 0.0005 for a, b in zip(macro["size"], (width, height))):
        faults.append(f"size {macro['size']} differs from the die {width} x {height} um")

    # SIGNAL PINS
    signals = {name: pin for name, pin in macro["pins"].items() if pin["use"] not in ("POWER", "GROUND")}
    for name in sorted(set(netlist) - set(signals)):
        faults.append(f"port {name} has no pin")
    for name in sorted(set(signals) - set(netlist)):
        faults.append(f"pin {name} is no port of the netlist")
    for name in sorted(set(netlist) & set(signals)):
        pin = signals[name]
        if not pin["shapes"]:
            faults.append(f"pin {name} has no shape")
            continue
        if (pin["direction"] or "").lower() != netlist[name]:
            faults.append(f"pin {name} is {pin['direction']}, the netlist has {netlist[name]}")
        for layer, box in pin["shapes"]:
            if layer not in OCCUPIED[:5]:
                faults.append(f"pin {name} on {layer}")
            if box[0] < -0.0005 or box[1] < -0.0005 or box[2] > width + 0.0005 or box[3] > height + 0.0005:
                faults.append(f"pin {name} reaches outside the die at {box}")
        sides = {side_of(box, width, height) for _, box in pin["shapes"]}
        wanted = next((side for side, patterns in SIDES
                       if any(re.fullmatch(pattern.replace("*", ".*"), name) for pattern in patterns)), None)
        if None in sides:
            faults.append(f"pin {name} does not reach the die edge")
        elif wanted and sides != {wanted}:
            faults.append(f"pin {name} on the {'/'.join(sorted(sides))} edge, not {wanted}")

    # SUPPLY PINS
    for name, use in SUPPLIES.items():
        pin = macro["pins"].get(name)
        if pin is None:
            faults.append(f"no supply pin {name}")
            continue
        if pin["use"] != use:
            faults.append(f"{name} is USE {pin['use']}, not {use}")
        layers = {layer for layer, _ in pin["shapes"]}
        if not pin["shapes"] or layers != {SUPPLY_LAYER}:
            faults.append(f"{name} has shapes on {sorted(layers)}, not on {SUPPLY_LAYER} alone")

    # BLOCKAGES AND THE CHIP'S LAYER
    blocked = {layer for layer, _ in macro["obs"]}
    for layer in OCCUPIED:
        if layer not in blocked:
            faults.append(f"no OBS on {layer}")
    for layer in CHIP_LAYERS:
        if layer in blocked:
            faults.append(f"OBS on {layer}, which is the chip's")
        for name, pin in macro["pins"].items():
            if any(shape_layer == layer for shape_layer, _ in pin["shapes"]):
                faults.append(f"pin {name} has a shape on {layer}, which is the chip's")

    supply_shapes = sum(len(macro["pins"][name]["shapes"]) for name in SUPPLIES if name in macro["pins"])
    print(f"LEF {args.macro}: {macro['size']} um, {len(signals)} signal pins for {len(netlist)} ports, "
          f"{supply_shapes} supply shapes, OBS on {', '.join(sorted(blocked))}")
    for fault in faults[:30]:
        print(f"LEF FAIL: {fault}")
    if faults:
        print(f"LEF FAIL: {len(faults)} faults")
        sys.exit(1)
    print("LEF PASS: outline, pins, supplies on TopMetal1, blockages, TopMetal2 free")


if __name__ == "__main__":
    main()
