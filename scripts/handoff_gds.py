import sys

import klayout.db as db

# The top must hold each tile and bank with its own layout, not an empty cell
# that a missing GDS would leave behind.
EXPECTED = {"mce_tile": 4, "RM_IHPSG13_2P_256x32_c2_bm_bist": 16}


def main():
    path, top_name = sys.argv[1], sys.argv[2]
    layout = db.Layout()
    layout.read(path)
    top = layout.cell(top_name)
    if top is None:
        sys.exit(f"GDS: no cell {top_name} in {path}")
    faults = []
    for name, count in EXPECTED.items():
        cell = layout.cell(name)
        if cell is None:
            faults.append(f"no cell {name}")
            continue
        placed = sum(1 for instance in top.each_inst() if instance.cell_index == cell.cell_index())
        shapes = sum(cell.begin_shapes_rec(layer).at_end() is False for layer in layout.layer_indexes())
        print(f"GDS {name}: {placed} placed, shapes on {shapes} layers, {cell.dbbox()}")
        if placed != count:
            faults.append(f"{name} placed {placed} times, not {count}")
        if shapes == 0:
            faults.append(f"{name} has no shapes")
    for fault in faults:
        print(f"GDS FAULT: {fault}")
    sys.exit(1 if faults else 0)


if __name__ == "__main__":
    main()
