#!/usr/bin/env python3

import argparse
import bisect
import json
import os
import re
import sys
import time
from collections import defaultdict
from pathlib import Path

for variable in ("OMP_NUM_THREADS", "OPENBLAS_NUM_THREADS", "MKL_NUM_THREADS"):
    os.environ.setdefault(variable, "4")

import numpy as np

sys.path.insert(0, str(Path(__file__).resolve().parent))
from bumps import bumps, feed_points  # noqa: E402

PLATFORM = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7"
NETS = ("VDD", "VSS")
GRID_LAYERS = ("M1", "M2", "M5", "M6", "M7", "M8", "M9")
ORIENTATIONS = {"N": (1, 1), "FS": (1, -1), "FN": (-1, 1), "S": (-1, -1)}

# the sign-off's figures, in ohm a square and ohm a cut, so that both analyses read the same grid
SHEET_OHMS = {"M1": 1.268, "M2": 0.832, "M3": 0.654, "M4": 0.487, "M5": 0.463, "M6": 0.38, "M7": 0.401,
              "M8": 0.401, "M9": 0.401}
CUT_OHMS = {"V1": 17.2, "V2": 17.2, "V3": 17.2, "V4": 11.8, "V5": 11.8, "V6": 8.2, "V7": 8.2, "V8": 6.3}


class InputError(Exception):
    pass


def section(lines, name):
    start = next((k for k, line in enumerate(lines) if line.startswith(name + " ")), None)
    if start is None:
        raise InputError(f"no {name} section")
    end = lines.index("END " + name, start)
    return " ".join(lines[start + 1:end])


def technology(tech_lef):
    """Sheet resistance of each metal and resistance of each cut, in ohm."""
    text = Path(tech_lef).read_text()
    order, widths = [], {}
    for name, body in re.findall(r"^LAYER (\S+)\s*\n(.*?)^END \1", text, re.M | re.S):
        kind = re.search(r"^\s*TYPE (\w+)", body, re.M)
        if kind and kind[1] in ("ROUTING", "CUT"):
            order.append(name)
        width = re.search(r"^\s*WIDTH ([\d.]+) ;", body, re.M)
        if kind and kind[1] == "ROUTING" and width:
            widths[name] = float(width[1])

    sheet, per_um = {}, {}
    for layer in GRID_LAYERS:
        if layer not in widths:
            raise InputError(f"no minimum width of {layer} in {tech_lef}")
        sheet[layer] = SHEET_OHMS[layer]
        per_um[layer] = sheet[layer] / widths[layer]
    return {"order": order, "widths": widths, "per_um": per_um, "sheet": sheet, "cuts": dict(CUT_OHMS)}


def read_def(path):
    lines = [line.strip() for line in Path(path).read_text().splitlines()]
    head = " ".join(lines[:200])
    unit = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", head)[1])
    die = [int(value) for value in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", head).groups()]
    rows = sorted({int(line.split()[4]) for line in lines if line.startswith("ROW ")})
    row_height = min(b - a for a, b in zip(rows, rows[1:]) if b > a)

    vias = {}
    for name, body in re.findall(r"- (\S+) (.*?);", section(lines, "VIAS")):
        if "VIARULE" in body:
            bottom, cut, top = re.search(r"LAYERS (\S+) (\S+) (\S+)", body).groups()
            size = [int(v) for v in re.search(r"CUTSIZE (\d+) (\d+)", body).groups()]
            spacing = [int(v) for v in re.search(r"CUTSPACING (\d+) (\d+)", body).groups()]
            rowcol = re.search(r"ROWCOL (\d+) (\d+)", body)
            rows_, cols = (int(rowcol[1]), int(rowcol[2])) if rowcol else (1, 1)
            extent = (cols * size[0] + (cols - 1) * spacing[0], rows_ * size[1] + (rows_ - 1) * spacing[1])
            vias[name] = {"cut": cut, "bottom": bottom, "top": top, "cuts": rows_ * cols, "extent": extent}
        else:
            rects = re.findall(r"RECT (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", body)
            vias[name] = {"rects": rects}

    components = []
    for name, master, x, y, orient in re.findall(
            r"- (\S+) (\S+)[^;]*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", section(lines, "COMPONENTS")):
        components.append((name.replace("\\", ""), master, int(x), int(y), orient))

    routes = {}
    for net, body in re.findall(r"- (\S+) (.*?);", section(lines, "SPECIALNETS")):
        wires, placed = [], []
        for piece in re.split(r"\+ (?:ROUTED|FIXED|COVER)\b|\bNEW\b", body)[1:]:
            tokens = piece.replace("(", " ( ").replace(")", " ) ").split()
            layer, width, shape = tokens[0], int(tokens[1]), None
            points, named, k = [], [], 2
            while k < len(tokens):
                token = tokens[k]
                if token == "+":
                    if tokens[k + 1] in ("RECT", "POLYGON", "VIA"):
                        raise InputError(f"{net}: special route element '+ {tokens[k + 1]}' is not read")
                    if tokens[k + 1] == "SHAPE":
                        shape = tokens[k + 2]
                    k += 3 if tokens[k + 1] in ("SHAPE", "STYLE", "MASK", "USE", "SOURCE", "WEIGHT", "VOLTAGE") else 2
                elif token == "(":
                    end = tokens.index(")", k)
                    x = points[-1][0] if tokens[k + 1] == "*" else int(tokens[k + 1])
                    y = points[-1][1] if tokens[k + 2] == "*" else int(tokens[k + 2])
                    points.append((x, y))
                    k = end + 1
                else:
                    named.append((token, points[-1]))
                    k += 1
            if named and len(points) > 1:
                raise InputError(f"{net}: a special wire with a via inside it is not read")
            if shape == "DRCFILL":
                continue
            for (x0, y0), (x1, y1) in zip(points, points[1:]):
                wires.append((layer, x0, y0, x1, y1, width))
            placed += [(name, x, y) for name, (x, y) in named]
        routes[net] = (wires, placed)
    return unit, die, row_height, vias, components, routes


def read_macro(path, unit):
    text = Path(path).read_text()
    macro = re.search(r"^MACRO (\S+).*?SIZE ([\d.]+) BY ([\d.]+)", text, re.M | re.S)
    pins = {}
    for net in NETS:
        body = re.search(rf"^\s*PIN {net}\b(.*?)^\s*END {net}\b", text, re.M | re.S)
        if not body:
            raise InputError(f"{path}: no PIN {net}")
        rects, layer = [], None
        for line in body[1].splitlines():
            words = line.split()
            if words[:1] == ["LAYER"]:
                layer = words[1]
            elif words[:1] == ["RECT"]:
                rects.append((layer, *[round(float(v) * unit) for v in words[1:5]]))
        if not rects:
            raise InputError(f"{path}: PIN {net} has no shapes")
        pins[net] = rects
    return macro[1], round(float(macro[2]) * unit), round(float(macro[3]) * unit), pins


class Grid:
    """Resistor network of one supply net, with nodes keyed by layer and position in database units."""

    def __init__(self, sheet):
        self.sheet = sheet
        self.wires, self.index = [], {}
        self.keys, self.a, self.b, self.g = {}, [], [], []
        self.load = defaultdict(float)
        self.via_count = self.cut_count = 0

    def add_wire(self, layer, x0, y0, x1, y1, width, owner=None):
        vertical = x0 == x1 and y0 != y1
        if vertical:
            centre, low, high = x0, min(y0, y1), max(y0, y1)
        elif y0 == y1:
            centre, low, high = y0, min(x0, x1), max(x0, x1)
        else:
            raise InputError(f"{layer} wire ({x0} {y0}) ({x1} {y1}) is neither horizontal nor vertical")
        self.wires.append({"layer": layer, "vertical": vertical, "centre": centre, "low": low, "high": high,
                           "width": width, "owner": owner, "points": {low, high}, "density": 0.0})

    def build_index(self):
        groups = defaultdict(list)
        for number, wire in enumerate(self.wires):
            groups[wire["layer"], wire["vertical"]].append((wire["centre"], number))
        for key, items in groups.items():
            items.sort()
            half = max(self.wires[number]["width"] for _, number in items) / 2
            self.index[key] = ([centre for centre, _ in items], [number for _, number in items], half)

    def find(self, layer, x, y, reach=0):
        """The wire of the layer under a point, or the nearest one within reach."""
        best = None
        for vertical in (True, False):
            if (layer, vertical) not in self.index:
                continue
            centres, numbers, half = self.index[layer, vertical]
            across, along = (x, y) if vertical else (y, x)
            first = bisect.bisect_left(centres, across - half - reach)
            last = bisect.bisect_right(centres, across + half + reach)
            for k in range(first, last):
                wire = self.wires[numbers[k]]
                margin = wire["width"] / 2
                offset = abs(wire["centre"] - across)
                if wire["low"] - margin <= along <= wire["high"] + margin and offset <= margin + reach:
                    if best is None or offset < best[1]:
                        best = (numbers[k], offset)
        return None if best is None else best[0]

    def node(self, layer, x, y):
        key = (layer, x, y)
        if key not in self.keys:
            self.keys[key] = len(self.keys)
        return self.keys[key]

    def on_wire(self, number, x, y):
        wire = self.wires[number]
        along = min(max(y if wire["vertical"] else x, wire["low"]), wire["high"])
        wire["points"].add(along)
        return along

    def point_node(self, number, along):
        wire = self.wires[number]
        return self.node(wire["layer"], wire["centre"], along) if wire["vertical"] else \
            self.node(wire["layer"], along, wire["centre"])

    def connect(self, first, second, conductance):
        self.a.append(first)
        self.b.append(second)
        self.g.append(conductance)

    def add_wire_segments(self, unit):
        for number, wire in enumerate(self.wires):
            points = sorted(wire["points"])
            wire["points"] = points
            nodes = [self.point_node(number, along) for along in points]
            for (low, high), (first, second) in zip(zip(points, points[1:]), zip(nodes, nodes[1:])):
                length = (high - low) / unit
                self.connect(first, second, wire["width"] / unit / (self.sheet[wire["layer"]] * length))
                self.load[first] += wire["density"] * length / 2
                self.load[second] += wire["density"] * length / 2
            wire["nodes"] = nodes

    def draw_at(self, layer, x, y, current, reach):
        """Split a point load between the two nodes of the nearest wire on either side of it."""
        number = self.find(layer, x, y, reach)
        if number is None:
            return False
        wire = self.wires[number]
        points, along = wire["points"], min(max(y if wire["vertical"] else x, wire["low"]), wire["high"])
        k = min(max(bisect.bisect_right(points, along), 1), len(points) - 1)
        low, high = points[k - 1], points[k]
        share = (along - low) / (high - low) if high > low else 0.0
        self.load[wire["nodes"][k - 1]] += current * (1 - share)
        self.load[wire["nodes"][k]] += current * share
        return True


def cut_layer(vias, name, order):
    via = vias.get(name)
    if via is None:
        raise InputError(f"via {name} is not defined in the DEF's VIAS section")
    if "rects" in via:
        cut_rects = [rect for rect in via["rects"] if rect[0].startswith("V")]
        if not cut_rects:
            raise InputError(f"via {name} has no cut shapes")
        cut = cut_rects[0][0]
        xs = [int(v) for rect in cut_rects for v in (rect[1], rect[3])]
        ys = [int(v) for rect in cut_rects for v in (rect[2], rect[4])]
        position = order.index(cut)
        via.update(cut=cut, bottom=order[position - 1], top=order[position + 1], cuts=len(cut_rects),
                   extent=(max(xs) - min(xs), max(ys) - min(ys)))
    return via


def build(net, routes, vias, slices, macro, die, unit, row_height, cells, tech, options):
    order, cut_ohm = tech["order"], tech["cuts"]
    grid = Grid(tech["sheet"])
    wires, placed = routes[net]
    for layer, x0, y0, x1, y1, width in wires:
        if layer in GRID_LAYERS:
            grid.add_wire(layer, x0, y0, x1, y1, width)

    # slice straps, with each slice's current spread evenly over the straps of the net
    _, macro_width, macro_height, pins = macro
    for number, (name, x, y, orient, current) in enumerate(slices):
        if orient not in ORIENTATIONS:
            raise InputError(f"{name}: orientation {orient} is not read")
        flip_x, flip_y = ORIENTATIONS[orient]
        length = sum(max(x1 - x0, y1 - y0) for _, x0, y0, x1, y1 in pins[net]) / unit
        for layer, x0, y0, x1, y1 in pins[net]:
            xs = sorted(x + (v if flip_x > 0 else macro_width - v) for v in (x0, x1))
            ys = sorted(y + (v if flip_y > 0 else macro_height - v) for v in (y0, y1))
            if xs[1] - xs[0] < ys[1] - ys[0]:
                centre = (xs[0] + xs[1]) // 2
                grid.add_wire(layer, centre, ys[0], centre, ys[1], xs[1] - xs[0], owner=number)
            else:
                centre = (ys[0] + ys[1]) // 2
                grid.add_wire(layer, xs[0], centre, xs[1], centre, ys[1] - ys[0], owner=number)
            grid.wires[-1]["density"] = current / length
    grid.build_index()

    # vias: a cut array between crossing wires joins them at one point, one along two parallel wires
    # (the M1 to M2 rail arrays) is shared out over the nodes that the span holds
    spread, skipped = [], defaultdict(int)
    for name, x, y in placed:
        via = cut_layer(vias, name, order)
        if options.drop_vias and f"{via['bottom']}:{via['top']}" in options.drop_vias:
            skipped[via["cut"]] += 1
            continue
        if via["cut"] not in cut_ohm:
            raise InputError(f"no resistance for cut layer {via['cut']}")
        grid.via_count += 1
        grid.cut_count += via["cuts"]
        ends = [grid.find(layer, x, y) if layer in GRID_LAYERS else None for layer in (via["bottom"], via["top"])]
        if None not in ends and grid.wires[ends[0]]["vertical"] == grid.wires[ends[1]]["vertical"]:
            vertical = grid.wires[ends[0]]["vertical"]
            half = via["extent"][1 if vertical else 0] // 2
            centre = y if vertical else x
            low = max(centre - half, *(grid.wires[end]["low"] for end in ends))
            high = min(centre + half, *(grid.wires[end]["high"] for end in ends))
            for end in ends:
                grid.wires[end]["points"].update((low, high))
            spread.append((ends, low, high, via))
            continue
        nodes = []
        for layer, end in zip((via["bottom"], via["top"]), ends):
            if end is None:
                nodes.append(grid.node(layer, x, y))
            else:
                nodes.append(grid.point_node(end, grid.on_wire(end, x, y)))
        grid.connect(nodes[0], nodes[1], via["cuts"] / cut_ohm[via["cut"]])

    # bumps, each feeding its net's M9 strap under the pad
    sources, landed, missed = set(), 0, []
    centres = bumps(die[2] / unit, die[3] / unit)[net]
    if options.only_bumps:
        centres = centres[:options.only_bumps]
    if not centres:
        raise InputError(f"{net}: no bump fits the die")
    for bx, by in centres:
        hits = []
        for px, py in feed_points(net, bx, by):
            x, y = round(px * unit), round(py * unit)
            number = grid.find("M9", x, y, round(options.snap_um * unit))
            if number is not None:
                hits.append((number, grid.on_wire(number, x, y)))
        if hits:
            landed += 1
            sources.update(hits)
        else:
            missed.append((bx, by))
    if missed:
        raise InputError(f"{net}: {len(missed)} of {len(centres)} bumps land on no M9 strap of the net "
                         f"(first at {missed[0][0]:.2f}, {missed[0][1]:.2f} um)")

    for ends, low, high, via in spread:
        points = sorted({p for end in ends for p in grid.wires[end]["points"] if low <= p <= high})
        for end in ends:
            grid.wires[end]["points"].update(points)
        bounds = [low] + [(p + q) / 2 for p, q in zip(points, points[1:])] + [high]
        for k, along in enumerate(points):
            share = (bounds[k + 1] - bounds[k]) / (high - low) if high > low else 1.0
            if share > 0:
                grid.connect(grid.point_node(ends[0], along), grid.point_node(ends[1], along),
                             share * via["cuts"] / cut_ohm[via["cut"]])
    grid.add_wire_segments(unit)

    # the top's own cells draw from the nearest M1 rail of the net
    stray = 0.0
    for x, y, current in cells:
        if not grid.draw_at("M1", x, y + row_height // 2, current, row_height):
            stray += current
    if stray > 0:
        raise InputError(f"{net}: {stray * 1e3:.3f} mA of the top's cells find no M1 rail of the net")
    grid.sources = {grid.point_node(number, along) for number, along in sources}
    grid.landed, grid.bumps, grid.skipped = landed, len(centres), dict(skipped)
    return grid


def solve(net, grid, tolerance, limit):
    count = len(grid.keys)
    a, b, g = np.array(grid.a), np.array(grid.b), np.array(grid.g)
    load = np.zeros(count)
    for node, current in grid.load.items():
        load[node] = current
    fixed = np.zeros(count, bool)
    fixed[list(grid.sources)] = True

    # nodes with no path to a bump
    reached = fixed.copy()
    order = np.argsort(np.concatenate([a, b]), kind="stable")
    ends = np.concatenate([b, a])[order]
    starts = np.searchsorted(np.concatenate([a, b])[order], np.arange(count + 1))
    stack = list(np.flatnonzero(fixed))
    while stack:
        node = stack.pop()
        for other in ends[starts[node]:starts[node + 1]]:
            if not reached[other]:
                reached[other] = True
                stack.append(other)
    if not load.sum() > 0:
        raise InputError(f"{net} carries no load")
    floating = load[~reached].sum()
    if floating > 0:
        raise InputError(f"{net}: {floating * 1e3:.3f} mA of load has no path to a bump")
    fixed |= ~reached

    # preconditioned conjugate gradients on the drop, which is zero at the bumps
    diagonal = np.bincount(a, g, count) + np.bincount(b, g, count)
    inverse = np.where(fixed, 0.0, 1.0 / np.where(diagonal > 0, diagonal, 1.0))

    def apply(vector):
        result = diagonal * vector - np.bincount(a, g * vector[b], count) - np.bincount(b, g * vector[a], count)
        result[fixed] = 0.0
        return result

    drop = np.zeros(count)
    residual = np.where(fixed, 0.0, load)
    target = tolerance * np.linalg.norm(residual)
    step = residual * inverse
    product = residual @ step
    for iteration in range(1, limit + 1):
        image = apply(step)
        alpha = product / (step @ image)
        drop += alpha * step
        residual -= alpha * image
        if np.linalg.norm(residual) <= target:
            break
        scaled = residual * inverse
        product, previous = residual @ scaled, product
        step = scaled + (product / previous) * step
    else:
        raise InputError(f"{net}: the solve did not converge in {limit} iterations")

    full = diagonal * drop - np.bincount(a, g * drop[b], count) - np.bincount(b, g * drop[a], count)
    source_current = (load - full)[fixed & reached].sum()
    return drop, iteration, source_current, load.sum(), int(reached.sum()), len(g)


def main():
    parser = argparse.ArgumentParser(description="Static IR drop of the top's power grid with each slice's "
                                                 "current spread over its straps.")
    parser.add_argument("def_file", help="routed DEF of the top")
    parser.add_argument("--lef", required=True, help="abstract LEF of the slice")
    parser.add_argument("--power", required=True, help="per-instance power of the top (instances.tsv)")
    parser.add_argument("--slice-report", required=True, help="sign-off report.json of the slice")
    parser.add_argument("--width", type=float, required=True, help="die width, um")
    parser.add_argument("--height", type=float, required=True, help="die height, um")
    parser.add_argument("--tech-lef", default=PLATFORM / "lef/asap7_tech_1x_201209.lef")
    parser.add_argument("--supply", type=float, default=0.7, help="supply voltage, V")
    parser.add_argument("--limit-pct", type=float, default=2.2)
    parser.add_argument("--out", type=Path, required=True, help="report file")
    parser.add_argument("--tolerance", type=float, default=1e-10)
    parser.add_argument("--iterations", type=int, default=200000)
    parser.add_argument("--snap-um", type=float, default=0.0,
                        help="move bump feed points onto the nearest strap within this distance (layouts whose "
                             "straps miss the bumps)")
    parser.add_argument("--scale-unmatched", action="store_true",
                        help="scale the top's cells up to the power file's total where it names instances that the "
                             "DEF lacks (a power file of another run of the layout)")
    parser.add_argument("--only-bumps", type=int, default=0, help="test input: keep the first N bumps of each net")
    parser.add_argument("--drop-vias", nargs="*", default=[], help="test input: leave out vias such as M5:M6")
    options = parser.parse_args()

    options.out.parent.mkdir(parents=True, exist_ok=True)
    options.out.unlink(missing_ok=True)
    try:
        started = time.time()
        for path in (options.def_file, options.lef, options.power, options.slice_report, options.tech_lef):
            if not Path(path).is_file():
                raise InputError(f"missing input {path}")
        tech = technology(options.tech_lef)
        unit, die, row_height, vias, components, routes = read_def(options.def_file)
        if abs(die[2] / unit - options.width) > 0.01 or abs(die[3] / unit - options.height) > 0.01:
            raise InputError(f"the DEF's die is {die[2] / unit} x {die[3] / unit} um, "
                             f"not {options.width} x {options.height} um")
        macro = read_macro(options.lef, unit)
        slice_mw = json.loads(Path(options.slice_report).read_text())["figures"]["power_mw"]
        if not slice_mw > 0:
            raise InputError("the slice report gives no power")

        slices = [(name, x, y, orient, slice_mw * 1e-3 / options.supply)
                  for name, master, x, y, orient in components if master == macro[0]]
        if not slices:
            raise InputError(f"no instance of {macro[0]} in the DEF")
        placed = {name: (x, y) for name, master, x, y, _ in components if master != macro[0]}
        cells, missing, top_w = [], 0.0, 0.0
        with open(options.power) as table:
            header = table.readline().rstrip("\n").split("\t")
            column = header.index("total_w")
            for line in table:
                fields = line.rstrip("\n").split("\t")
                power = float(fields[column])
                if fields[1] == macro[0] or power <= 0:
                    continue
                top_w += power
                if fields[0] in placed:
                    cells.append((*placed[fields[0]], power / options.supply))
                else:
                    missing += power
        if missing > 0 and options.scale_unmatched:
            cells = [(x, y, current * top_w / (top_w - missing)) for x, y, current in cells]
        elif missing > 0:
            raise InputError(f"{missing * 1e3:.3f} mW of the power file's instances are not in the DEF")

        results = {}
        for net in NETS:
            if net not in routes:
                raise InputError(f"no special net {net}")
            grid = build(net, routes, vias, slices, macro, die, unit, row_height, cells, tech, options)
            drop, iterations, source_current, load_current, nodes, resistors = solve(
                net, grid, options.tolerance, options.iterations)
            if abs(source_current - load_current) > 1e-6 * load_current:
                raise InputError(f"{net}: bumps supply {source_current:.6f} A against {load_current:.6f} A of load")
            results[net] = (grid, drop, iterations, source_current, load_current, nodes, resistors)
    # every failure to read or solve fails the check
    except Exception as error:
        kind = "" if isinstance(error, InputError) else f"{type(error).__name__}: "
        message = f"ir_grid: FAIL, the check cannot run: {kind}{error}"
        print(message)
        options.out.write_text(message + "\n")
        return 1

    limit_v = options.limit_pct / 100 * options.supply
    lines = [f"Static IR drop of {options.def_file}",
             f"outline {options.width} x {options.height} um, supply {options.supply} V, "
             f"limit {options.limit_pct}% ({limit_v * 1e3:.2f} mV) on each rail", ""]
    if options.only_bumps or options.drop_vias:
        lines += ["TEST INPUT: " + ", ".join(filter(None, [
            options.only_bumps and f"only the first {options.only_bumps} bumps of each net",
            options.drop_vias and "without the vias " + " ".join(options.drop_vias)])), ""]
    if missing > 0:
        lines += [f"{missing * 1e3:.3f} mW of the power file's instances are not in the DEF, and the other cells "
                  "were scaled up to its total", ""]
    if options.snap_um:
        lines += [f"bump feed points were moved onto the nearest strap within {options.snap_um} um", ""]

    lines.append(f"{'net':4} {'worst mV':>9} {'%':>6}  {'layer':5} {'x um':>9} {'y um':>9}  result")
    summary, failed = [], False
    for net, (grid, drop, *_rest) in results.items():
        worst = int(np.argmax(drop))
        layer, x, y = list(grid.keys)[worst]
        verdict = "PASS" if drop[worst] <= limit_v else "FAIL"
        failed |= verdict == "FAIL"
        lines.append(f"{net:4} {drop[worst] * 1e3:9.3f} {drop[worst] / options.supply * 100:6.3f}  {layer:5} "
                     f"{x / unit:9.3f} {y / unit:9.3f}  {verdict}")
        summary.append(f"ir_grid {net}: worst drop {drop[worst] * 1e3:.2f} mV ({drop[worst] / options.supply * 100:.2f}% "
                       f"of {options.supply} V) on {layer} at ({x / unit:.2f}, {y / unit:.2f}) um, "
                       f"limit {options.limit_pct}%: {verdict}")

    lines += ["", "worst drop on the straps of each slice, mV", f"{'slice':22} " + " ".join(f"{net:>8}" for net in NETS)]
    for number, (name, *_rest) in enumerate(slices):
        figures = []
        for net, (grid, drop, *_rest) in results.items():
            nodes = [node for wire in grid.wires if wire["owner"] == number for node in wire["nodes"]]
            figures.append(f"{drop[nodes].max() * 1e3:8.3f}")
        lines.append(f"{name:22} " + " ".join(figures))

    lines += ["", "worst drop on each layer, mV", f"{'layer':6} " + " ".join(f"{net:>8}" for net in NETS)]
    for layer in GRID_LAYERS:
        figures = []
        for net, (grid, drop, *_rest) in results.items():
            on_layer = [node for (name, _, _), node in grid.keys.items() if name == layer]
            figures.append(f"{drop[on_layer].max() * 1e3:8.3f}" if on_layer else f"{'-':>8}")
        lines.append(f"{layer:6} " + " ".join(figures))

    slice_a = sum(current for *_rest, current in slices)
    lines += ["", "currents", f"slices           {len(slices)} x {slice_mw:.3f} mW = {slice_a:.4f} A",
              f"top cells        {len(cells)} instances, {top_w * 1e3:.3f} mW = {top_w / options.supply:.4f} A"]
    for net, (grid, drop, iterations, source_current, load_current, nodes, resistors) in results.items():
        lines.append(f"{net:16} load {load_current:.6f} A, bumps supply {source_current:.6f} A "
                     f"({grid.landed} of {grid.bumps} bumps, {len(grid.sources)} feed nodes)")

    lines += ["", "network"]
    for net, (grid, drop, iterations, source_current, load_current, nodes, resistors) in results.items():
        skipped = f", left out {sum(grid.skipped.values())} vias" if grid.skipped else ""
        lines.append(f"{net:16} {nodes} nodes, {resistors} resistors, {grid.via_count} vias with {grid.cut_count} cuts"
                     f"{skipped}, {iterations} iterations to a relative residual of {options.tolerance:g}")

    lines += ["", "resistance, as the sign-off takes it", f"{'layer':6} {'ohm/um':>8} {'width um':>9} {'ohm/sq':>8}"]
    for layer in GRID_LAYERS:
        lines.append(f"{layer:6} {tech['per_um'][layer]:8.3f} {tech['widths'][layer]:9.3f} {tech['sheet'][layer]:8.4f}")
    lines.append("cuts   " + ", ".join(f"{cut} {ohm:.1f}" for cut, ohm in sorted(tech["cuts"].items())) + " ohm each")
    lines += ["", "model",
              "Every stripe and rail of the net on M1, M2 and M5 to M9 is a chain of resistors between the points "
              "where vias, bumps or other wires meet it. The slices' M5 straps come from the abstract and each slice's "
              "current is spread evenly along them. M1 and M2 rails are joined by their V1 arrays, shared out over "
              "the nodes of each span, and the top's cells draw from the nearest M1 rail of the net. The stacked "
              "vias from M2 to M5 keep their M3 and M4 landings as nodes. Bumps are held at the supply on their M9 "
              "strap, so V9 and the pads are not counted.",
              f"run time {time.time() - started:.1f} s"]
    options.out.write_text("\n".join(lines) + "\n")
    print("\n".join(summary))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
