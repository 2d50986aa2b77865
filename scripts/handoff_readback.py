import argparse
import difflib
import re
import sys

import klayout.db as kdb

parser = argparse.ArgumentParser()
parser.add_argument("tech_lef")
parser.add_argument("view_dir")
parser.add_argument("level")
parser.add_argument("blocks", nargs="*")
parser.add_argument("--released", help="folder with the release's abstract and models of the level")
parser.add_argument("--changes", help="list of what changed in the models against the release")
arguments = parser.parse_args()
tech_lef, view_dir, level, blocks = arguments.tech_lef, arguments.view_dir, arguments.level, arguments.blocks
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


# Liberty as nested groups of (name, arguments, attributes, groups)
def liberty_tokens(path):
    with open(path) as source:
        text = source.read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S).replace("\\\n", " ")
    return re.findall(r'"[^"]*"|[{}();:,]|[^\s{}();:,"]+', text)


def liberty_group(tokens, position):
    attributes = []
    groups = []
    while position < len(tokens) and tokens[position] != "}":
        name = tokens[position]
        position += 1
        if tokens[position] == ":":
            attributes.append((name, tokens[position + 1].strip('"')))
            position += 2
        elif tokens[position] == "(":
            end = tokens.index(")", position)
            arguments = tuple(token.strip('"') for token in tokens[position + 1:end] if token != ",")
            position = end + 1
            if position < len(tokens) and tokens[position] == "{":
                body, position = liberty_group(tokens, position + 1)
                groups.append((name, arguments) + body)
                position += 1
            else:
                attributes.append((name, arguments))
        if position < len(tokens) and tokens[position] == ";":
            position += 1
    return (attributes, groups), position


def liberty_library(path):
    (attributes, groups), _ = liberty_group(liberty_tokens(path), 0)
    return groups[0]


def numbers(text):
    return tuple(float(value) for value in re.split(r"[,\s]+", " ".join(text).strip()) if value)


# every attribute and table of the model's cell, by pin and arc
# A table is held with the indices of its template, so that a renumbered template reads
# the same. Arcs with an sdf_cond hold the early times.
def model_entries(path):
    library = liberty_library(path)
    templates = {}
    cell = None
    for name, arguments, attributes, groups in library[3]:
        if name == "lu_table_template":
            templates[arguments[0]] = {key: numbers(value) for key, value in attributes if key.startswith("index_")}
        elif name == "cell":
            cell = (arguments, attributes, groups)
    entries = {}
    if cell is None:
        return entries
    for key, value in cell[1]:
        entries[("cell", key)] = value

    def pin_entries(pin, attributes, groups):
        for key, value in attributes:
            entries[(pin, key)] = value
        arcs = {}
        for name, arguments, timing_attributes, tables in groups:
            if name != "timing":
                continue
            values = dict(timing_attributes)
            label = " ".join(part for part in (
                values.get("timing_type", "combinational"),
                f"from {values['related_pin']}" if "related_pin" in values else "",
                values.get("timing_sense", ""),
                "early" if "sdf_cond" in values else "late") if part)
            arcs[label] = arcs.get(label, 0) + 1
            if arcs[label] > 1:
                label += f" ({arcs[label]})"
            for table, table_arguments, table_attributes, _ in tables:
                indices = dict(templates.get(table_arguments[0] if table_arguments else "", {}))
                table_values = ()
                for key, value in table_attributes:
                    if key.startswith("index_"):
                        indices[key] = numbers(value)
                    elif key == "values":
                        table_values = numbers(value)
                entries[(pin, label, table)] = (tuple(sorted(indices.items())), table_values)

    for name, arguments, attributes, groups in cell[2]:
        if name in ("pin", "pg_pin"):
            pin_entries(arguments[0], attributes, groups)
        elif name == "bus":
            pin_entries(arguments[0], attributes, [])
            for pin_name, pin_arguments, pin_attributes, pin_groups in groups:
                if pin_name == "pin":
                    pin_entries(pin_arguments[0], pin_attributes, pin_groups)
    return entries


# largest change of a table or an attribute, with the release's and the new value there
def table_change(old, new):
    (old_indices, old_values), (new_indices, new_values) = old, new
    if len(old_values) != len(new_values) or not old_values:
        return float("inf"), (f"{len(old_values)} values to {len(new_values)}, largest "
                              f"{max(old_values, default=0):g} to {max(new_values, default=0):g}")
    change, place = max((abs(b - a), i) for i, (a, b) in enumerate(zip(old_values, new_values)))
    text = f"{old_values[place]:g} to {new_values[place]:g} ({new_values[place] - old_values[place]:+.4g})"
    if old_indices != new_indices:
        moved = max((abs(b - a) for (_, old_index), (_, new_index) in zip(old_indices, new_indices)
                     for a, b in zip(old_index, new_index)), default=float("inf"))
        text += f", table indices moved by up to {moved:.3g}"
        change = max(change, moved)
    return change, text


def attribute_change(old, new):
    old, new = (value if isinstance(value, tuple) else (value,) for value in (old, new))
    try:
        change = max(abs(float(b) - float(a)) for a, b in zip(old, new))
    except ValueError:
        change = float("inf")
    return change, f"{', '.join(old)} to {', '.join(new)}"


# Changes under 1 ps or 1 fF are counted by pin but not listed, to keep the list short.
LISTED_CHANGE = 0.001


def model_changes(old_path, new_path):
    old = model_entries(old_path)
    new = model_entries(new_path)
    pins = {}
    differing = 0
    for key in sorted(set(old) | set(new)):
        if key in old and key in new and old[key] == new[key]:
            continue
        differing += 1
        if key not in new:
            change, text = float("inf"), "removed"
        elif key not in old:
            change, text = float("inf"), "added"
        elif len(key) == 3:
            change, text = table_change(old[key], new[key])
        else:
            change, text = attribute_change(old[key], new[key])
        what = ", ".join(key[1:])
        found = pins.setdefault(key[0], [0.0, "", 0])
        found[2] += 1
        if change >= found[0]:
            found[0], found[1] = change, f"{what}: {text}"
    return len(old), differing, pins


# abstract and models against the release's
# The abstract must equal the release's byte for byte but for its first line, a comment
# that names the version of the writing tool. The models' changes are listed pin by pin,
# the largest first.
if arguments.released:
    released_lef = f"{arguments.released}/{level}.lef"
    try:
        with open(lef_path, "rb") as handed, open(released_lef, "rb") as released:
            handed_lines = handed.read().split(b"\n")
            released_lines = released.read().split(b"\n")
    except OSError as error:
        fail(f"abstract comparison: {error}")
    else:
        ignored = []
        for lines in (handed_lines, released_lines):
            if lines and re.match(rb"#\s*generated-by:", lines[0]):
                ignored.append(lines.pop(0).decode(errors="replace"))
        if handed_lines != released_lines:
            difference = list(difflib.unified_diff(
                [line.decode(errors="replace") for line in released_lines],
                [line.decode(errors="replace") for line in handed_lines], "released", "handed off", n=0, lineterm=""))
            changed = sum(1 for line in difference[2:] if line[:1] in "+-")
            fail(f"{lef_path} differs from the release's abstract in {changed} lines: {difference[2:8]}")
        else:
            print(f"PASS {lef_path} equals the release's abstract {released_lef}, {len(handed_lines)} lines"
                  f"{', the writer line left out (' + ignored[0] + ')' if ignored else ''}")

    report = [f"{level} timing models handed off in {arguments.view_dir}, against the release's written the same",
              f"way in {arguments.released}. Values in ns and pF. Each pin whose model changed by",
              f"{LISTED_CHANGE:g} or more is listed with the table that changed most, the release's value",
              "and the new one at the entry that changed most, and the number of its tables and",
              "attributes that differ.", ""]
    for corner in ("slow", "typ", "fast"):
        try:
            count, differing, pins = model_changes(f"{arguments.released}/{level}_{corner}.lib",
                                                   f"{view_dir}/{level}_{corner}.lib")
        except (OSError, ValueError, IndexError) as error:
            fail(f"model comparison at the {corner} corner: {error}")
            continue
        listed = sorted((pin for pin in pins if pins[pin][0] >= LISTED_CHANGE), key=lambda pin: (-pins[pin][0], pin))
        quiet = sorted(pin for pin in pins if pins[pin][0] < LISTED_CHANGE)
        report.append(f"{corner}: {f'{differing} of {count} entries differ on {len(pins)} pins' if pins else 'none'}")
        report.extend(f"  {pin}, {pins[pin][1]}; {pins[pin][2]} entries" for pin in listed)
        if quiet:
            report.append(f"  {len(quiet)} more pins with {sum(pins[pin][2] for pin in quiet)} entries that change by less "
                          f"than {LISTED_CHANGE:g}: {', '.join(quiet[:6])}{' and others' if len(quiet) > 6 else ''}")
        report.append("")
        print(f"INFO {level}_{corner}.lib against the release's: {differing} of {count} entries differ, "
              f"{len(listed)} pins by {LISTED_CHANGE:g} or more")
    if arguments.changes:
        with open(arguments.changes, "w") as changes:
            changes.write("\n".join(report))
        print(f"INFO model changes written to {arguments.changes}")

if failures:
    sys.exit(1)
print(f"PASS {level} abstract and layout read back")
