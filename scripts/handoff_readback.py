import re
import sys

import klayout.db as kdb

tech_lef, view_dir, level = sys.argv[1:4]
blocks = sys.argv[4:]
failures = []


def fail(message):
    failures.append(message)
    print(f"FAIL {message}")


def netlist_ports(path):
    ports = set()
    declaration = re.compile(r"^\s*(input|output|inout)\s*(\[(\d+):(\d+)\])?\s*([^\s;]+)\s*;")
    with open(path) as netlist:
        for line in netlist:
            match = declaration.match(line)
            if not match:
                continue
            name = match.group(5)
            if match.group(2):
                high, low = int(match.group(3)), int(match.group(4))
                for bit in range(min(high, low), max(high, low) + 1):
                    ports.add(f"{name}[{bit}]")
            else:
                ports.add(name)
    return ports


def layer_texts(layout, suffix):
    texts = {}
    for index in layout.layer_indexes():
        name = layout.get_info(index).name
        if not name.endswith(suffix):
            continue
        for cell in layout.each_cell():
            for shape in cell.shapes(index).each():
                if shape.is_text():
                    texts.setdefault(shape.text.string, set()).add(name[: -len(suffix)])
    return texts


def shape_count(layout, suffix):
    return sum(
        cell.shapes(index).size()
        for index in layout.layer_indexes()
        if layout.get_info(index).name.endswith(suffix)
        for cell in layout.each_cell()
    )


# abstract
# Pins are read as labels on LAYER.LABEL and shapes on LAYER.PIN, blockages on LAYER.OBS.
lef_path = f"{view_dir}/{level}.lef"
options = kdb.LoadLayoutOptions()
config = kdb.LEFDEFReaderConfiguration()
config.lef_files = [tech_lef]
options.lefdef_config = config
abstract = kdb.Layout()
outline = None
try:
    abstract.read(lef_path, options)
except RuntimeError as error:
    fail(f"{lef_path} unreadable: {error}")
else:
    macro = abstract.cell(level)
    if macro is None or macro.bbox().empty():
        fail(f"{lef_path} holds no macro {level}")
    else:
        outline = macro.dbbox()
        pins = layer_texts(abstract, ".LABEL")
        with open(lef_path) as text:
            pin_uses = dict(re.findall(r"^\s*PIN (\S+)\s*\n(?:(?!\s*(?:PIN|END) ).*\n)*?\s*USE (\S+) ;", text.read(), re.M))
        for supply, use in (("VDD", "POWER"), ("VSS", "GROUND")):
            if supply not in pins:
                fail(f"{lef_path} has no {supply} pin")
            elif pin_uses.get(supply) != use:
                fail(f"{lef_path} pin {supply} is not USE {use}")
            else:
                print(f"INFO {supply} pin on {', '.join(sorted(pins[supply]))}")
        expected = netlist_ports(f"{view_dir}/{level}_pg.v")
        missing = sorted(expected - set(pins))
        extra = sorted(set(pins) - expected)
        if missing or extra:
            fail(f"{lef_path} pins differ from {level}_pg.v: missing {missing[:5]}, extra {extra[:5]}")
        else:
            print(f"INFO {lef_path} has the {len(expected)} ports of {level}_pg.v, {shape_count(abstract, '.PIN')} pin shapes")
        obstructions = shape_count(abstract, ".OBS")
        if obstructions == 0:
            fail(f"{lef_path} has no obstructions")
        else:
            print(f"INFO {obstructions} obstruction shapes, outline {outline.width():.2f} x {outline.height():.2f} um")

# layout
gds_path = f"{view_dir}/{level}.gds"
layout = kdb.Layout()
try:
    layout.read(gds_path)
except RuntimeError as error:
    fail(f"{gds_path} unreadable: {error}")
else:
    top = layout.cell(level)
    if top is None or not top.is_top():
        fail(f"{gds_path} has no top cell {level}")
    else:
        box = top.dbbox()
        print(f"INFO {gds_path}: {layout.cells()} cells, {len(layout.layer_indexes())} layers, "
              f"{box.width():.2f} x {box.height():.2f} um")
        if outline is not None and not box.inside(outline.enlarged(0.01, 0.01)):
            fail(f"{gds_path} extends beyond the LEF outline {outline}")
        for block in blocks:
            child = layout.cell(block)
            if child is None or child.bbox().empty() or child.child_cells() == 0:
                fail(f"{gds_path} holds no drawn {block}")
            else:
                uses = sum(1 for instance in top.each_inst() if instance.cell.name == block)
                print(f"INFO {block} drawn, placed {uses} times")

if failures:
    sys.exit(1)
print(f"PASS {level} abstract and layout read back")
