#!/usr/bin/env python3
import argparse
import os
import re
import sys
import tempfile
from collections import defaultdict

EDGES = ("west", "east", "north", "south")
ALONG = {
    "west": "y from the south end",
    "east": "y from the south end",
    "north": "x from the west end",
    "south": "x from the west end",
}
BIT = re.compile(r"^(.*[^\\])\[(\d+)\]$")


class DefError(Exception):
    pass


def transform(orientation, x, y):
    table = {
        "N": (x, y),
        "W": (-y, x),
        "S": (-x, -y),
        "E": (y, -x),
        "FN": (-x, y),
        "FW": (y, x),
        "FS": (x, -y),
        "FE": (-y, -x),
    }
    if orientation not in table:
        raise DefError(f"unknown orientation {orientation}")
    return table[orientation]


def number(token, what):
    try:
        return float(token)
    except ValueError:
        raise DefError(f"{what}: expected a number, found '{token}'") from None


def point(tokens, at, what):
    if at + 3 >= len(tokens) or tokens[at] != "(" or tokens[at + 3] != ")":
        raise DefError(f"{what}: expected ( x y )")
    return number(tokens[at + 1], what), number(tokens[at + 2], what), at + 4


def read_def(path):
    header = {}
    pin_lines = []
    in_pins = False
    declared = None
    with open(path, encoding="ascii", errors="replace") as stream:
        for line in stream:
            words = line.split()
            if not words:
                continue
            if in_pins:
                if words[:2] == ["END", "PINS"]:
                    break
                pin_lines.append(line)
                continue
            if words[0] == "DESIGN" and len(words) >= 2:
                header["design"] = words[1]
            elif words[:3] == ["UNITS", "DISTANCE", "MICRONS"] and len(words) >= 4:
                header["units"] = number(words[3], "UNITS")
            elif words[0] == "DIEAREA":
                values = [number(word, "DIEAREA") for word in words[1:] if word not in ("(", ")", ";")]
                if len(values) < 4 or len(values) % 2:
                    raise DefError("DIEAREA: expected at least two points")
                xs = values[0::2]
                ys = values[1::2]
                header["die"] = (min(xs), min(ys), max(xs), max(ys))
            elif words[0] == "PINS":
                if len(words) < 2:
                    raise DefError("PINS: no count")
                declared = int(number(words[1], "PINS"))
                in_pins = True
        else:
            if in_pins:
                raise DefError("the PINS section has no END PINS")
    for key, statement in (("design", "DESIGN"), ("units", "UNITS DISTANCE MICRONS"), ("die", "DIEAREA")):
        if key not in header:
            raise DefError(f"no {statement} statement before PINS")
    if declared is None:
        raise DefError("no PINS section")
    pins = parse_pins(" ".join(pin_lines).split(), header["units"])
    if len(pins) != declared:
        raise DefError(f"PINS declares {declared} pins, {len(pins)} were read")
    if not pins:
        raise DefError("the DEF has no pins")
    units = header["units"]
    header["die"] = tuple(value / units for value in header["die"])
    return header, pins


def parse_pins(tokens, units):
    pins = []
    statement = []
    for token in tokens:
        if token == ";":
            if statement:
                pins.append(parse_pin(statement, units))
            statement = []
        else:
            statement.append(token)
    if statement:
        raise DefError(f"pin statement without a closing ';': {' '.join(statement[:4])}")
    return pins


def parse_pin(tokens, units):
    if tokens[0] != "-" or len(tokens) < 2:
        raise DefError(f"expected a pin, found '{' '.join(tokens[:4])}'")
    pin = {"name": tokens[1], "direction": "", "use": "SIGNAL", "special": False, "shapes": []}
    ports = [{"shapes": [], "location": None}]
    at = 2
    while at < len(tokens):
        if tokens[at] != "+":
            raise DefError(f"pin {pin['name']}: unexpected '{tokens[at]}'")
        keyword = tokens[at + 1] if at + 1 < len(tokens) else ""
        at += 2
        if keyword == "NET":
            at += 1
        elif keyword == "SPECIAL":
            pin["special"] = True
        elif keyword == "DIRECTION":
            pin["direction"] = tokens[at]
            at += 1
        elif keyword == "USE":
            pin["use"] = tokens[at]
            at += 1
        elif keyword == "PORT":
            if ports[-1]["shapes"] or ports[-1]["location"]:
                ports.append({"shapes": [], "location": None})
        elif keyword == "LAYER":
            layer = tokens[at]
            at += 1
            while at < len(tokens) and tokens[at] in ("MASK", "SPACING", "DESIGNRULEWIDTH"):
                at += 2
            x0, y0, at = point(tokens, at, f"pin {pin['name']}")
            x1, y1, at = point(tokens, at, f"pin {pin['name']}")
            ports[-1]["shapes"].append((layer, x0, y0, x1, y1))
        elif keyword == "POLYGON":
            layer = tokens[at]
            at += 1
            xs, ys = [], []
            while at < len(tokens) and tokens[at] == "(":
                x, y, at = point(tokens, at, f"pin {pin['name']}")
                xs.append(x)
                ys.append(y)
            if len(xs) < 3:
                raise DefError(f"pin {pin['name']}: polygon with fewer than three points")
            ports[-1]["shapes"].append((layer, min(xs), min(ys), max(xs), max(ys)))
        elif keyword in ("PLACED", "FIXED", "COVER"):
            x, y, at = point(tokens, at, f"pin {pin['name']}")
            if at >= len(tokens):
                raise DefError(f"pin {pin['name']}: location without an orientation")
            ports[-1]["location"] = (x, y, tokens[at])
            at += 1
        elif keyword in ("ANTENNAPINPARTIALMETALAREA", "ANTENNAPINPARTIALMETALSIDEAREA",
                         "ANTENNAPINPARTIALCUTAREA", "ANTENNAPINDIFFAREA", "ANTENNAPINGATEAREA",
                         "ANTENNAPINMAXAREACAR", "ANTENNAPINMAXSIDEAREACAR", "ANTENNAPINMAXCUTCAR"):
            at += 1
            if at + 1 < len(tokens) and tokens[at] == "LAYER":
                at += 2
        elif keyword == "ANTENNAMODEL":
            at += 1
        else:
            raise DefError(f"pin {pin['name']}: keyword '{keyword}' is not handled")

    for port in ports:
        if not port["shapes"]:
            continue
        if port["location"] is None:
            raise DefError(f"pin {pin['name']} is not placed")
        px, py, orientation = port["location"]
        for layer, x0, y0, x1, y1 in port["shapes"]:
            ax, ay = transform(orientation, x0, y0)
            bx, by = transform(orientation, x1, y1)
            pin["shapes"].append((layer,
                                  (px + min(ax, bx)) / units, (py + min(ay, by)) / units,
                                  (px + max(ax, bx)) / units, (py + max(ay, by)) / units))
    if not pin["shapes"]:
        raise DefError(f"pin {pin['name']} has no shapes")
    return pin


def edge_of(pin, die):
    left, bottom, right, top = die
    x0 = min(shape[1] for shape in pin["shapes"])
    y0 = min(shape[2] for shape in pin["shapes"])
    x1 = max(shape[3] for shape in pin["shapes"])
    y1 = max(shape[4] for shape in pin["shapes"])
    touching = []
    tolerance = 0.0005
    if abs(x0 - left) < tolerance:
        touching.append("west")
    if abs(x1 - right) < tolerance:
        touching.append("east")
    if abs(y1 - top) < tolerance:
        touching.append("north")
    if abs(y0 - bottom) < tolerance:
        touching.append("south")
    if len(touching) != 1:
        where = "no edge" if not touching else " and ".join(touching)
        raise DefError(f"pin {pin['name']} touches {where} of the die")
    edge = touching[0]
    if edge in ("north", "south"):
        along = (x0 + x1) / 2.0 - left
    else:
        along = (y0 + y1) / 2.0 - bottom
    return edge, along


def microns(value):
    text = f"{value:.3f}".rstrip("0").rstrip(".")
    return "0" if text == "-0" else text


def ranges(indices):
    runs = []
    for index in sorted(indices):
        if runs and index == runs[-1][1] + 1:
            runs[-1][1] = index
        else:
            runs.append([index, index])
    return ",".join(f"{high}:{low}" if high != low else f"{low}" for low, high in reversed(runs))


def pitch_of(positions):
    steps = [round(b - a, 3) for a, b in zip(positions, positions[1:])]
    if not steps:
        return ""
    if max(steps) - min(steps) < 0.001:
        return microns(steps[0])
    return f"{microns(min(steps))} to {microns(max(steps))}"


def signal_rows(pins, die):
    groups = defaultdict(list)
    for pin in pins:
        edge, along = edge_of(pin, die)
        match = BIT.match(pin["name"])
        base, index = (match.group(1), int(match.group(2))) if match else (pin["name"], None)
        layers = sorted({shape[0] for shape in pin["shapes"]})
        direction = {"INPUT": "in", "OUTPUT": "out", "INOUT": "inout"}.get(pin["direction"], pin["direction"].lower())
        groups[(edge, base)].append((along, index, layers, direction))

    rows = defaultdict(list)
    for (edge, base), members in groups.items():
        members.sort()
        positions = [member[0] for member in members]
        indices = [member[1] for member in members]
        layers = sorted({layer for member in members for layer in member[2]})
        directions = sorted({member[3] for member in members})
        if None in indices:
            if len(members) > 1:
                raise DefError(f"{len(members)} pins named {base} on the {edge} edge")
            name = base
            order = ""
        else:
            name = f"{base}[{ranges(indices)}]"
            if indices in (sorted(indices), sorted(indices, reverse=True)):
                order = f"{indices[0]} to {indices[-1]}"
            else:
                order = "not monotonic"
        rows[edge].append({
            "name": name,
            "direction": "/".join(directions),
            "layer": ", ".join(layers),
            "count": len(members),
            "first": positions[0],
            "last": positions[-1],
            "pitch": pitch_of(positions),
            "order": order,
        })
    for edge in rows:
        rows[edge].sort(key=lambda row: (row["first"], row["name"]))
    return rows


def supply_rows(pins):
    shapes = defaultdict(set)
    for pin in pins:
        for layer, x0, y0, x1, y1 in pin["shapes"]:
            shapes[(pin["name"], layer)].add((round(x0, 3), round(y0, 3), round(x1, 3), round(y1, 3)))

    rows = []
    for (net, layer), boxes in sorted(shapes.items()):
        straps = [box for box in boxes
                  if not any(other != box and other[0] <= box[0] and other[1] <= box[1]
                             and other[2] >= box[2] and other[3] >= box[3] for other in boxes)]
        runs = defaultdict(list)
        for x0, y0, x1, y1 in straps:
            if x1 - x0 >= y1 - y0:
                runs[("horizontal", x0, x1, round(y1 - y0, 3))].append((y0 + y1) / 2.0)
            else:
                runs[("vertical", y0, y1, round(x1 - x0, 3))].append((x0 + x1) / 2.0)
        for (direction, start, end, width), centres in sorted(runs.items()):
            centres.sort()
            rows.append({
                "net": net,
                "layer": layer,
                "direction": direction,
                "count": len(centres),
                "width": width,
                "extent": f"{'x' if direction == 'horizontal' else 'y'} {microns(start)} to {microns(end)}",
                "first": centres[0],
                "last": centres[-1],
                "pitch": pitch_of(centres),
            })
    return rows


def table(title, header, rows):
    cells = [header] + rows
    widths = [max(len(row[column]) for row in cells) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [f".. table:: {title}", "", f"   {rule}"]
    for number, row in enumerate(cells):
        lines.append("   " + "  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip())
        if number == 0:
            lines.append(f"   {rule}")
    lines += [f"   {rule}", ""]
    return lines


def write_map(header, pins, label):
    design = header["design"]
    left, bottom, right, top = header["die"]
    signals = [pin for pin in pins if not pin["special"] and pin["use"] not in ("POWER", "GROUND")]
    supplies = [pin for pin in pins if pin["special"] or pin["use"] in ("POWER", "GROUND")]
    if not signals:
        raise DefError("the DEF has no signal pins")
    rows = signal_rows(signals, header["die"])

    lines = [f".. Generated by scripts/pin_map.py from {label}. Do not edit.", ""]
    lines.append(f"``{design}`` is {microns(right - left)} by {microns(top - bottom)} um and has "
                 f"{len(signals)} signal pins. Positions are pin centres in um, measured along the edge "
                 f"from the die's lower-left corner. In the Bits column the first bit named stands at "
                 f"the first position.")
    lines.append("")

    summary = []
    for edge in EDGES:
        if edge not in rows:
            continue
        edge_rows = rows[edge]
        positions = [row["first"] for row in edge_rows] + [row["last"] for row in edge_rows]
        summary.append([edge, str(sum(row["count"] for row in edge_rows)),
                        ", ".join(sorted({row["layer"] for row in edge_rows})),
                        microns(min(positions)), microns(max(positions))])
    lines += table(f"Signal pins of ``{design}`` by edge",
                   ["Edge", "Pins", "Layer", "First", "Last"], summary)

    for edge in EDGES:
        if edge not in rows:
            continue
        body = [[f"``{row['name']}``", row["direction"], row["layer"], str(row["count"]),
                 microns(row["first"]), microns(row["last"]), row["pitch"], row["order"]]
                for row in rows[edge]]
        lines += table(f"{edge.capitalize()} edge of ``{design}``, {ALONG[edge]}",
                       ["Pins", "Dir", "Layer", "Count", "First", "Last", "Pitch", "Bits"], body)

    if supplies:
        body = [[row["net"], row["layer"], row["direction"], str(row["count"]), microns(row["width"]),
                 row["extent"], microns(row["first"]), microns(row["last"]), row["pitch"]]
                for row in supply_rows(supplies)]
        lines += table(f"Supply pins of ``{design}``, straps with their centres across the strap direction",
                       ["Net", "Layer", "Direction", "Count", "Width", "Along", "First", "Last", "Pitch"], body)
    return "\n".join(lines).rstrip("\n") + "\n"


def main():
    parser = argparse.ArgumentParser(description="pin map of a placed DEF as reStructuredText tables")
    parser.add_argument("def_file")
    parser.add_argument("output")
    parser.add_argument("--label", help="how the first line names the DEF (default: its path)")
    arguments = parser.parse_args()

    try:
        header, pins = read_def(arguments.def_file)
        text = write_map(header, pins, arguments.label or arguments.def_file)
    except (OSError, DefError, IndexError) as error:
        print(f"pin_map: {arguments.def_file}: {error}", file=sys.stderr)
        return 1

    # write beside the target and rename, so a failed run leaves the old map in place
    folder = os.path.dirname(os.path.abspath(arguments.output))
    handle, temporary = tempfile.mkstemp(dir=folder, suffix=".tmp")
    with os.fdopen(handle, "w") as stream:
        stream.write(text)
    os.chmod(temporary, 0o644)
    os.replace(temporary, arguments.output)
    print(f"pin_map: {arguments.output}: {len(pins)} pins of {header['design']}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
