"""Compares the top cell of two GDS files layer by layer, and fails where the second
differs from the first on a layer outside the allowed ones or in its cell instances."""

import argparse
import collections
import sys

import klayout.db as db

# IHP SG13G2 drawing layers of the routing stack, by GDS layer number
LAYER_NAMES = {
    8: "Metal1", 19: "Via1", 10: "Metal2", 29: "Via2", 30: "Metal3", 49: "Via3", 50: "Metal4",
    66: "Via4", 67: "Metal5", 125: "TopVia1", 126: "TopMetal1", 133: "TopVia2", 134: "TopMetal2",
}


def layer_name(info):
    name = LAYER_NAMES.get(info.layer, f"layer {info.layer}")
    return name if info.datatype == 0 else f"{name}/{info.datatype}"


def read(path):
    layout = db.Layout()
    layout.read(path)
    top = layout.top_cell()
    if top is None:
        raise SystemExit(f"gds layers: {path} has no single top cell")
    return layout, top


def cell_layers(layout, cell):
    """The drawing layers that a child cell's own shapes use."""
    return sorted({layer_name(layout.get_info(index)) for index in layout.layer_indexes()
                   if not cell.shapes(index).is_empty()})


def contents(layout, top):
    """Instances of cells and of vias, and the top cell's own shapes, each as a multiset."""
    cells = collections.Counter()
    vias = collections.Counter()
    via_layers = {}
    for inst in top.each_inst():
        child = layout.cell(inst.cell_index)
        key = (child.name, str(inst.cplx_trans), inst.size())
        if child.name.startswith("VIA_"):
            vias[key] += 1
            via_layers.setdefault(child.name, cell_layers(layout, child))
        else:
            cells[key] += 1
    shapes = collections.Counter()
    for index in layout.layer_indexes():
        name = layer_name(layout.get_info(index))
        for shape in top.shapes(index).each():
            shapes[(name, str(shape))] += 1
    return cells, vias, via_layers, shapes


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("before")
    parser.add_argument("after")
    parser.add_argument("--allow", nargs="+", default=[], help="layers that may change")
    arguments = parser.parse_args()

    before_layout, before_top = read(arguments.before)
    after_layout, after_top = read(arguments.after)
    cells_before, vias_before, via_layers, shapes_before = contents(before_layout, before_top)
    cells_after, vias_after, via_layers_after, shapes_after = contents(after_layout, after_top)
    via_layers.update(via_layers_after)

    added = collections.Counter()
    removed = collections.Counter()
    for (layer, _), count in (shapes_after - shapes_before).items():
        added[layer] += count
    for (layer, _), count in (shapes_before - shapes_after).items():
        removed[layer] += count
    for (name, _, _), count in (vias_after - vias_before).items():
        for layer in via_layers[name]:
            added[layer] += count
    for (name, _, _), count in (vias_before - vias_after).items():
        for layer in via_layers[name]:
            removed[layer] += count

    cells_added = sum((cells_after - cells_before).values())
    cells_removed = sum((cells_before - cells_after).values())
    print(f"gds layers: {arguments.before} against {arguments.after}")
    print(f"cell instances: {sum(cells_before.values())} before, {sum(cells_after.values())} after, "
          f"{cells_added} added or moved, {cells_removed} removed or moved")
    print("layer, shapes and via pads added, removed")
    failed = cells_added + cells_removed > 0
    for layer in sorted(set(added) | set(removed)):
        allowed = layer.split("/")[0] in arguments.allow
        failed = failed or not allowed
        print(f"  {layer:14} {added[layer]:7} {removed[layer]:7}  {'allowed' if allowed else 'NOT ALLOWED'}")
    unchanged = sorted(set(LAYER_NAMES.values()) - {layer.split("/")[0] for layer in set(added) | set(removed)},
                       key=lambda name: list(LAYER_NAMES.values()).index(name))
    print(f"unchanged: {', '.join(unchanged)}")
    print("gds layers FAIL" if failed else "gds layers PASS")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
