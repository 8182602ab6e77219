#!/usr/bin/env python3

import argparse
import re
import sys
from collections import defaultdict
from pathlib import Path

EDGES = ["west", "south", "east", "north"]
# a step over this many times the smallest is a gap and is listed with its bit
GAP = 1.5
MAX_GAPS = 2
DIRECTIONS = {"INPUT": "in", "OUTPUT": "out", "INOUT": "inout", "FEEDTHRU": "inout"}


class Layout:
    def __init__(self, label, path, die, rows, shapes):
        self.label = label
        self.path = path
        self.die = die
        self.rows = rows
        self.shapes = shapes


class Pin:
    def __init__(self, name, direction, layer, rect):
        self.name = name
        self.direction = direction
        self.layer = layer
        self.rect = rect
        self.centre = ((rect[0] + rect[2]) / 2, (rect[1] + rect[3]) / 2)


def transform(rect, orient, origin):
    """Place a pin shape given relative to its origin, for the eight DEF orientations."""
    x1, y1, x2, y2 = rect
    turns = {
        "N": lambda x, y: (x, y), "S": lambda x, y: (-x, -y), "W": lambda x, y: (-y, x), "E": lambda x, y: (y, -x),
        "FN": lambda x, y: (-x, y), "FS": lambda x, y: (x, -y), "FW": lambda x, y: (y, x), "FE": lambda x, y: (-y, -x),
    }
    corners = [turns[orient](x, y) for x, y in ((x1, y1), (x2, y2))]
    xs = [x + origin[0] for x, _ in corners]
    ys = [y + origin[1] for _, y in corners]
    return (min(xs), min(ys), max(xs), max(ys))


def read_def(path):
    text = Path(path).read_text()
    unit = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text)[1])
    die = [float(value) / unit for value in re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text).groups()]
    start = re.search(r"^PINS \d+ ;", text, re.M)
    end = text.find("END PINS", start.end()) if start else -1
    if not start or end < 0:
        raise ValueError(f"{path}: no PINS section")

    pins = []
    for entry in re.split(r"^\s*- ", text[start.end():end], flags=re.M)[1:]:
        name = entry.split()[0]
        if "+ SPECIAL" in entry or re.search(r"\+ USE (POWER|GROUND)", entry):
            continue
        direction = re.search(r"\+ DIRECTION (\w+)", entry)
        shape = re.search(r"\+ LAYER (\S+)(?: \+ MASK \d+)? \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", entry)
        place = re.search(r"\+ (?:FIXED|PLACED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", entry)
        if not (direction and shape and place):
            raise ValueError(f"{path}: pin {name} has no direction, shape or placement")
        rect = transform([int(value) for value in shape.groups()[1:]], place[3], (int(place[1]), int(place[2])))
        pins.append(Pin(name, DIRECTIONS[direction[1]], shape[1], [value / unit for value in rect]))
    return die, pins


def read_lef(path):
    text = Path(path).read_text()
    size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text, re.M)
    if not size:
        raise ValueError(f"{path}: no macro SIZE")
    die = [0.0, 0.0, float(size[1]), float(size[2])]

    pins = []
    for name, body in re.findall(r"^\s*PIN\s+(\S+)\s*\n(.*?)^\s*END\s+\1\s*$", text, re.M | re.S):
        if re.search(r"^\s*USE\s+(POWER|GROUND)\s*;", body, re.M):
            continue
        direction = re.search(r"^\s*DIRECTION\s+(\w+)", body, re.M)
        layer = re.search(r"^\s*LAYER\s+(\S+)\s*;", body, re.M)
        rect = re.search(r"^\s*RECT\s+(?:MASK \d+\s+)?(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;", body, re.M)
        if not (direction and layer and rect):
            raise ValueError(f"{path}: pin {name} has no direction, layer or shape")
        pins.append(Pin(name, DIRECTIONS[direction[1]], layer[1], [float(value) for value in rect.groups()]))
    return die, pins


def edge_of(pin, die):
    x, y = pin.centre
    distances = {"west": x - die[0], "south": y - die[1], "east": die[2] - x, "north": die[3] - y}
    return min(distances, key=distances.get)


def split_name(name):
    match = re.fullmatch(r"(.+)\[(\d+)\]", name)
    return (match[1], int(match[2])) if match else (name, None)


def um(value):
    return f"{value:.3f}"


def rows_of(die, pins):
    """Rows of each edge: one per port bus and layer, ordered along the edge."""
    groups = defaultdict(list)
    for pin in pins:
        base, index = split_name(pin.name)
        groups[(edge_of(pin, die), base, pin.layer, pin.direction)].append((index, pin))

    edges = defaultdict(list)
    for (edge, base, layer, direction), members in groups.items():
        along = 1 if edge in ("west", "east") else 0
        members.sort(key=lambda member: -1 if member[0] is None else member[0])
        positions = [pin.centre[along] for _, pin in members]
        indices = [index for index, _ in members]
        if indices[0] is None:
            port = f"``{base}``"
        else:
            port = f"``{base}[{indices[-1]}:{indices[0]}]``"
            if indices != list(range(indices[0], indices[-1] + 1)):
                port += " (not contiguous)"

        steps = [round(abs(after - before), 3) for before, after in zip(positions, positions[1:])]
        gaps = [(bit, step) for bit, step in zip(indices, steps) if step > GAP * min(steps)]
        ordered = all(after > before for before, after in zip(positions, positions[1:])) or \
            all(after < before for before, after in zip(positions, positions[1:]))
        first, last = positions[0], positions[-1]
        if not steps:
            pitch = ""
        elif not ordered or len(gaps) > MAX_GAPS:
            pitch = "irregular"
            first, last = min(positions), max(positions)
        else:
            regular = sorted({step for step in steps if step <= GAP * min(steps)})
            pitch = um(regular[0]) if len(regular) == 1 else f"{um(regular[0])} to {um(regular[-1])}"
            pitch += "".join(f", {um(step)} after bit {bit}" for bit, step in gaps)

        edges[edge].append((min(positions), [port, direction, layer, str(len(members)), pitch,
                                              um(first), um(last)]))
    return {edge: [row for _, row in sorted(rows, key=lambda item: item[0])] for edge, rows in edges.items()}


def shapes_of(die, pins):
    """Pin sizes by layer, along the edge and into the die, with their count."""
    counts = defaultdict(int)
    for pin in pins:
        width, height = pin.rect[2] - pin.rect[0], pin.rect[3] - pin.rect[1]
        along, depth = (height, width) if edge_of(pin, die) in ("west", "east") else (width, height)
        counts[(pin.layer, um(along), um(depth))] += 1
    return [[layer, along, depth, str(count)] for (layer, along, depth), count in sorted(counts.items())]


def table(header, rows):
    widths = [max(len(cell) for cell in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(cell.ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    lines += ["  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows]
    lines.append(rule)
    return lines


def edge_position(edge, die):
    return {"west": f"x = {um(die[0])}", "south": f"y = {um(die[1])}",
            "east": f"x = {um(die[2])}", "north": f"y = {um(die[3])}"}[edge]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("layouts", nargs="+", help="DEF or LEF, optionally as LABEL=PATH")
    parser.add_argument("--heading", default="~", help="underline character of the edge headings")
    parser.add_argument("--out", type=Path)
    args = parser.parse_args()

    layouts = []
    for argument in args.layouts:
        label, _, path = argument.rpartition("=")
        try:
            die, pins = read_lef(path) if path.endswith(".lef") else read_def(path)
        except (OSError, ValueError, KeyError) as error:
            sys.exit(f"pin_table: {error}")
        if not pins:
            sys.exit(f"pin_table: {path} has no signal pins")
        layouts.append(Layout(label or Path(path).stem, path, die, rows_of(die, pins), shapes_of(die, pins)))

    header = ["Port", "Dir", "Layer", "Bits", "Pitch", "First", "Last"]
    lines = [f".. generated by scripts/pin_table.py from {', '.join(layout.path for layout in layouts)}", ""]
    alike = f"The same in the {' and the '.join(layout.label for layout in layouts)} outline."
    for edge in EDGES:
        present = [layout for layout in layouts if edge in layout.rows]
        if not present:
            continue
        places = sorted({edge_position(edge, layout.die) for layout in present})
        if len(places) == 1:
            title = f"{edge.capitalize()} edge, {places[0]} um"
        else:
            title = f"{edge.capitalize()} edge, " + " and ".join(
                f"{edge_position(edge, layout.die)} um ({layout.label})" for layout in present)
        lines += [title, args.heading * len(title), ""]

        # an edge that every layout has alike gets one table
        if len(present) == len(layouts) and all(layout.rows[edge] == layouts[0].rows[edge] for layout in layouts):
            lines += ([alike, ""] if len(layouts) > 1 else []) + table(header, layouts[0].rows[edge]) + [""]
        else:
            for layout in present:
                lines += [f"{layout.label.capitalize()} outline:", ""] + table(header, layout.rows[edge]) + [""]

    title = "Pin shapes"
    lines += [title, args.heading * len(title), ""]
    shape_header = ["Layer", "Along the edge", "Into the die", "Pins"]
    if all(layout.shapes == layouts[0].shapes for layout in layouts):
        lines += ([alike, ""] if len(layouts) > 1 else []) + table(shape_header, layouts[0].shapes) + [""]
    else:
        for layout in layouts:
            lines += [f"{layout.label.capitalize()} outline:", ""] + table(shape_header, layout.shapes) + [""]

    text = "\n".join(lines).rstrip() + "\n"
    if args.out:
        args.out.write_text(text)
    else:
        sys.stdout.write(text)


if __name__ == "__main__":
    main()
