#!/usr/bin/env python3

import argparse
import heapq
import json
import os
import re
import sys
from pathlib import Path
from types import SimpleNamespace

for variable in ("OMP_NUM_THREADS", "OPENBLAS_NUM_THREADS", "MKL_NUM_THREADS"):
    os.environ.setdefault(variable, "4")

import numpy as np  # noqa: E402
import pandas as pd  # noqa: E402

sys.path.insert(0, str(Path(__file__).resolve().parent))
import ir_grid  # noqa: E402
from ir_grid import InputError  # noqa: E402

CURRENT_HEADER = ["Node0 Layer", "Node0 X location", "Node0 Y location", "Node1 Layer", "Node1 X location",
                  "Node1 Y location", "Current"]
VOLTAGE_HEADER = ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]
UPPER_CUTS = ("V7", "V8")
SCALE = 10 ** 4


def read_signoff(folder, net):
    paths = {kind: folder / f"{net}.{kind}" for kind in ("tcl", "log", "current.csv", "voltage.csv")}
    for path in paths.values():
        if not path.is_file():
            raise InputError(f"missing input {path}")

    script = paths["tcl"].read_text()
    table = re.search(r"^set ::so::ohms \[list (.*)\]$", script, re.M)
    sources = re.search(r"^set ::so::sources \[list (.*)\]$", script, re.M)
    if not table or not sources:
        raise InputError(f"{paths['tcl']}: no resistance table or no sources")
    words = re.findall(r'"([^"]*)"', table[1])
    ohms = {name: float(value) for name, value in zip(words[::2], words[1::2])}
    boxes = re.findall(r'\[list "(\w+)" \[list "(-?\d+)" "(-?\d+)" "(-?\d+)" "(-?\d+)"\]\]', sources[1])
    if not boxes:
        raise InputError(f"{paths['tcl']}: sources not read")
    watts = re.search(r"^set ::so::watts \[list (.*)\]$", script, re.M)
    if not watts:
        raise InputError(f"{paths['tcl']}: no instance power")
    words = re.findall(r'"([^"]*)"', watts[1])
    powered = {name for name, value in zip(words[::2], words[1::2]) if float(value) > 0}

    log = paths["log"].read_text()
    if "SCRIPT FINISHED" not in log:
        raise InputError(f"{paths['log']}: the run did not finish")
    figures = {}
    for key, pattern in (("supply", r"Supply voltage\s*:\s*(\S+) V"), ("worst", r"Worstcase IR drop:\s*(\S+) V"),
                         ("percent", r"Percentage drop\s*:\s*(\S+) %"), ("largest", r"Maximum current\s*:\s*(\S+) A"),
                         ("resistors", r"Number of resistors:\s*(\d+)")):
        found = re.search(pattern, log)
        if not found:
            raise InputError(f"{paths['log']}: no '{key}' figure")
        figures[key] = float(found[1])
    return paths, ohms, [(layer, *map(int, box)) for layer, *box in boxes], powered, figures


def read_table(path, header, rows=None):
    frame = pd.read_csv(path)
    if list(frame.columns) != header:
        raise InputError(f"{path}: header {list(frame.columns)} is not read")
    if rows is not None and len(frame) != rows:
        raise InputError(f"{path}: {len(frame)} resistors where the log counts {rows}")
    for column in header:
        if "location" in column or column in ("Current", "Voltage"):
            frame[column] = pd.to_numeric(frame[column], errors="coerce")
    if frame.isna().any().any() or len(frame) == 0:
        raise InputError(f"{path}: empty or unparsed fields")
    return frame


def cut_classes(tech_lef):
    """Cut equivalents of each cut size, from the LEF58 cut classes (a bar cut counts as several)."""
    classes = {}
    text = Path(tech_lef).read_text()
    for layer, body in re.findall(r"^LAYER (V\d)\s*\n(.*?)^END \1", text, re.M | re.S):
        pattern = r"CUTCLASS \S+ WIDTH ([\d.]+)(?: LENGTH ([\d.]+))?(?: CUTS (\d+))?"
        for width, length, cuts in re.findall(pattern, body):
            size = tuple(sorted((round(float(width) * 1000), round(float(length or width) * 1000))))
            classes[layer, size] = int(cuts or 1)
    return classes


def via_sizes(def_path):
    lines = [line.strip() for line in Path(def_path).read_text().splitlines()]
    sizes = {}
    for name, body in re.findall(r"- (\S+) (.*?);", ir_grid.section(lines, "VIAS")):
        size = re.search(r"CUTSIZE (\d+) (\d+)", body)
        if size:
            sizes[name] = tuple(sorted(map(int, size.groups())))
        else:
            cut = re.search(r"RECT V\d \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", body)
            if not cut:
                raise InputError(f"via {name}: no cut shape")
            x0, y0, x1, y1 = map(int, cut.groups())
            sizes[name] = tuple(sorted((x1 - x0, y1 - y0)))
    return sizes


def assign_vias(frame, instances, margin):
    """Index of the via instance that holds each element, from the element's midpoint."""
    table = pd.DataFrame(instances, columns=["x", "y", "half_x", "half_y"])
    table["instance"] = np.arange(len(table))
    middle_x = ((frame.x0.values + frame.x1.values) / 2)
    middle_y = ((frame.y0.values + frame.y1.values) / 2)
    owner = np.full(len(frame), -1)
    if (table.half_x > 20).any():
        # rail arrays run the length of a row, so they are found by their row and span
        rows = {}
        for row in table.itertuples():
            rows.setdefault(round(row.y * SCALE), []).append(row)
        for k, (x, y) in enumerate(zip(middle_x, middle_y)):
            for row in rows.get(round(y * SCALE), ()):
                if abs(x - row.x) <= row.half_x + margin:
                    owner[k] = row.instance
                    break
        return owner

    step = 4.0
    table["bx"], table["by"] = (table.x // step).astype(int), (table.y // step).astype(int)
    points = pd.DataFrame({"k": np.arange(len(frame)), "px": middle_x, "py": middle_y})
    points["bx"], points["by"] = (points.px // step).astype(int), (points.py // step).astype(int)
    for dx in (-1, 0, 1):
        for dy in (-1, 0, 1):
            moved = points.assign(bx=points.bx + dx, by=points.by + dy)
            hits = moved.merge(table, on=["bx", "by"])
            hits = hits[((hits.px - hits.x).abs() <= hits.half_x + margin) &
                        ((hits.py - hits.y).abs() <= hits.half_y + margin)]
            free = owner[hits.k.values] < 0
            owner[hits.k.values[free]] = hits.instance.values[free]
    return owner


class Network:
    """The sign-off's resistors of one net, with each element's resistance rebuilt from the layout."""

    def __init__(self, frame, ohms, widths, placed, vias, sizes, classes, unit):
        order = list(ohms)
        rank = {layer: k for k, layer in enumerate(order)}
        unknown = set(frame["l0"]) | set(frame["l1"])
        if not unknown <= set(rank):
            raise InputError(f"layers {sorted(unknown - set(rank))} have no resistance")
        layer0, layer1 = frame.l0.map(rank).values, frame.l1.map(rank).values
        for column in ("x0", "y0", "x1", "y1"):
            if (frame[column] < 0).any():
                raise InputError("negative coordinates are not read")

        keys0 = layer0 * 10 ** 14 + np.round(frame.x0.values * SCALE).astype(np.int64) * 10 ** 7 + \
            np.round(frame.y0.values * SCALE).astype(np.int64)
        keys1 = layer1 * 10 ** 14 + np.round(frame.x1.values * SCALE).astype(np.int64) * 10 ** 7 + \
            np.round(frame.y1.values * SCALE).astype(np.int64)
        keys, index = np.unique(np.concatenate([keys0, keys1]), return_inverse=True)
        self.a, self.b = index[:len(frame)], index[len(frame):]
        self.layer = (keys // 10 ** 14).astype(int)
        self.x, self.y = (keys // 10 ** 7 % 10 ** 7) / SCALE, (keys % 10 ** 7) / SCALE
        self.order, self.current = order, frame.Current.values
        self.keys = keys

        # wires: sheet resistance over the net's strap width on the layer
        same = layer0 == layer1
        if (~same & (np.abs(layer1 - layer0) != 2)).any():
            raise InputError("an element joins layers that are not neighbours")
        self.kind = np.where(same, layer0, layer0 + 1)
        length = np.hypot(frame.x1.values - frame.x0.values, frame.y1.values - frame.y0.values)
        resistance = np.full(len(frame), np.nan)
        for layer in np.unique(layer0[same]):
            name = order[layer]
            if name not in widths:
                raise InputError(f"{name} wires in the sign-off's network, but no {name} strap of the net in the DEF")
            chosen = same & (layer0 == layer)
            resistance[chosen] = ohms[name] * length[chosen] / widths[name]

        # vias: below V7 one element is the whole via, a bar cut counting as its cut class's cuts. From V7 up the
        # sign-off meshes each array into tens of elements that share its cuts unevenly, and one cut for each
        # element is what reproduces its worst drop.
        self.owner = np.full(len(frame), -1)
        self.array_cuts = np.zeros(len(frame))
        self.equivalents = {}
        for cut in np.unique(self.kind[~same]):
            name = order[cut]
            chosen = np.flatnonzero(~same & (self.kind == cut))
            instances, counts = [], []
            for via_name, x, y in placed:
                via = ir_grid.cut_layer(vias, via_name, [layer for layer in order if layer != "V0"])
                if via["cut"] != name:
                    continue
                factor = classes.get((name, sizes[via_name]), 1)
                self.equivalents[name] = (via["cuts"], factor)
                instances.append((x / unit, y / unit, via["extent"][0] / unit / 2, via["extent"][1] / unit / 2))
                counts.append(via["cuts"] * factor)
            if not instances:
                raise InputError(f"{name} elements in the sign-off's network, but no {name} via of the net in the DEF")
            owner = assign_vias(frame.iloc[chosen], instances, 0.5)
            if (owner < 0).any():
                raise InputError(f"{(owner < 0).sum()} {name} elements lie in no {name} via of the DEF")
            counts = np.array(counts, float)
            shared = np.bincount(owner, minlength=len(counts))
            self.owner[chosen] = owner + 10 ** 7 * cut
            self.array_cuts[chosen] = counts[owner]
            if name in UPPER_CUTS:
                resistance[chosen] = ohms[name]
            else:
                resistance[chosen] = ohms[name] / (counts[owner] / shared[owner])
        self.resistance = resistance
        self.drop_across = self.current * resistance
        _, position = np.unique(self.owner, return_inverse=True)
        self.array_current = np.where(self.owner >= 0, np.bincount(position, self.current)[position], self.current)

        ends = np.concatenate([self.a, self.b])
        sort = np.argsort(ends, kind="stable")
        self.neighbour = np.concatenate([self.b, self.a])[sort]
        self.element = np.concatenate([np.arange(len(frame))] * 2)[sort]
        self.start = np.searchsorted(ends[sort], np.arange(len(keys) + 1))

    def find(self, layer, x, y):
        key = self.order.index(layer) * 10 ** 14 + round(x * SCALE) * 10 ** 7 + round(y * SCALE)
        found = np.searchsorted(self.keys, key)
        return int(found) if found < len(self.keys) and self.keys[found] == key else None

    def solve(self, boxes, unit):
        """Drop of every node from the bumps, as the shortest sum of |I| R over the resistors."""
        sources = np.zeros(len(self.x), bool)
        for layer, x0, y0, x1, y1 in boxes:
            on_layer = self.layer == self.order.index(layer)
            sources |= on_layer & (self.x >= x0 / unit - 1e-6) & (self.x <= x1 / unit + 1e-6) & \
                (self.y >= y0 / unit - 1e-6) & (self.y <= y1 / unit + 1e-6)
        if not sources.any():
            raise InputError("no node of the network lies in a source box")
        weight = self.drop_across.tolist()
        start, neighbour, element = self.start.tolist(), self.neighbour.tolist(), self.element.tolist()
        drop, parent = [float("inf")] * len(self.x), [-1] * len(self.x)
        heap = [(0.0, node) for node in np.flatnonzero(sources).tolist()]
        for _, node in heap:
            drop[node] = 0.0
        settled = bytearray(len(self.x))
        while heap:
            value, node = heapq.heappop(heap)
            if settled[node]:
                continue
            settled[node] = 1
            for k in range(start[node], start[node + 1]):
                other, candidate = neighbour[k], value + weight[element[k]]
                if candidate < drop[other]:
                    drop[other], parent[other] = candidate, element[k]
                    heapq.heappush(heap, (candidate, other))
        self.drop, self.parent, self.sources = np.array(drop), parent, sources
        if np.isinf(self.drop).any():
            raise InputError(f"{np.isinf(self.drop).sum()} nodes have no path to a bump")

    def path_up(self, node, layer):
        """Elements from a node up to a layer that the current crosses in one direction, following the largest
        current but taking a via up wherever it carries a quarter of it."""
        steps = []
        while self.layer[node] < self.order.index(layer):
            if self.sources[node]:
                raise InputError(f"the path from the worst node reaches a bump below {layer}")
            ks = np.arange(self.start[node], self.start[node + 1])
            others, elements = self.neighbour[ks], self.element[ks]
            feeding = (self.drop[others] < self.drop[node]) & (self.current[elements] > 0)
            if not feeding.any():
                raise InputError(f"no element feeds node {self.describe(node)}")
            amps = np.where(feeding, self.current[elements], -1.0)
            upward = feeding & (self.layer[others] > self.layer[node]) & (amps >= 0.25 * amps.max())
            pick = int(np.argmax(np.where(upward, amps, -1.0))) if upward.any() else int(np.argmax(amps))
            steps.append((int(elements[pick]), node, int(others[pick])))
            node = int(others[pick])
        return steps

    def path_to_bump(self, node):
        """The shortest path of the rebuilt network, whose drops add up to the node's drop."""
        steps = []
        while not self.sources[node]:
            element = self.parent[node]
            other = int(self.b[element] if self.a[element] == node else self.a[element])
            steps.append((element, node, other))
            node = other
        return steps

    def describe(self, node):
        return f"{self.order[self.layer[node]]} ({self.x[node]:.3f}, {self.y[node]:.3f})"


def slice_pins(components, macro, net, unit):
    """Midpoint of each supply strap of each slice, in um."""
    name, width, height, pins = macro
    straps = {}
    for instance, master, x, y, orient in components:
        if master != name:
            continue
        flip_x, flip_y = ir_grid.ORIENTATIONS[orient]
        points = []
        for layer, x0, y0, x1, y1 in pins[net]:
            cx = x + ((x0 + x1) / 2 if flip_x > 0 else width - (x0 + x1) / 2)
            cy = y + ((y0 + y1) / 2 if flip_y > 0 else height - (y0 + y1) / 2)
            points.append((layer, cx / unit, cy / unit, (x1 - x0) / unit, (y1 - y0) / unit))
        straps[instance] = (x / unit, y / unit, (x + width) / unit, (y + height) / unit, points)
    if not straps:
        raise InputError(f"no instance of {name} in the DEF")
    return straps


def strap_table(net, network, outline, points):
    """Currents of the M5 pieces and V5 elements at and away from the strap midpoints."""
    m5, m6 = network.order.index("M5"), network.order.index("M6")
    x0, y0, x1, y1, _ = outline
    rows = {}
    for _, cx, cy, _, _ in points:
        on_strap = (network.layer == m5) & (np.abs(network.x - cx) < 1e-3) & (network.y >= y0) & (network.y <= y1)
        nodes = np.flatnonzero(on_strap)
        nodes = nodes[np.argsort(network.y[nodes])]
        middle = np.flatnonzero(np.abs(network.y[nodes] - cy) < 1e-3)
        if len(middle) != 1:
            raise InputError(f"no feed node at the midpoint ({cx:.3f}, {cy:.3f}) of a {net} strap")
        middle = int(middle[0])
        crossings = [k for k, node in enumerate(nodes) if any(network.layer[network.neighbour[j]] == m6 for j in
                                                              range(network.start[node], network.start[node + 1]))]

        def piece(k, j):
            first, second = nodes[k], nodes[j]
            ks = range(network.start[first], network.start[first + 1])
            return next(network.current[network.element[q]] for q in ks if network.neighbour[q] == second)

        def via(k):
            node = nodes[k]
            ks = range(network.start[node], network.start[node + 1])
            return next(network.current[network.element[q]] for q in ks if network.layer[network.neighbour[q]] == m6)

        below = max(k for k in crossings if k < middle)
        above = min(k for k in crossings if k > middle)
        quarter = min(crossings, key=lambda k: abs(network.y[nodes[k]] - (cy - (y1 - y0) / 4)))
        end = crossings[0]
        rows.setdefault("M5 piece below the midpoint", []).append(piece(middle - 1, middle))
        rows.setdefault("M5 piece above the midpoint", []).append(piece(middle, middle + 1))
        rows.setdefault("V5 at the crossing below", []).append(via(below))
        rows.setdefault("V5 at the crossing above", []).append(via(above))
        rows.setdefault(f"M5 piece {cy - network.y[nodes[quarter]]:.1f} um below", []).append(
            piece(quarter, quarter + 1))
        rows.setdefault(f"V5 {cy - network.y[nodes[quarter]]:.1f} um below", []).append(via(quarter))
        rows.setdefault(f"V5 at the strap's end ({cy - network.y[nodes[end]]:.1f} um below)", []).append(via(end))
    return rows


def even_feed(net, layout, straps, worst_slice, window):
    """Currents near a slice's centre line when each slice's current is spread along its straps (make ir-top)."""
    unit = layout.unit
    slices = [(name, x, y, orient, layout.slice_amps) for name, master, x, y, orient in layout.components
              if master == layout.macro[0]]
    options = SimpleNamespace(drop_vias=[], only_bumps=0, snap_um=0.0)
    grid = ir_grid.build(net, layout.routes, layout.vias, slices, layout.macro, layout.die, unit, layout.row_height,
                         [], layout.tech, options)
    drop, *_ = ir_grid.solve(net, grid, 1e-10, 200000)
    keys = list(grid.keys)
    layers = np.array([key[0] for key in keys])
    xs, ys = np.array([key[1] for key in keys]) / unit, np.array([key[2] for key in keys]) / unit
    a, b, g = np.array(grid.a), np.array(grid.b), np.array(grid.g)
    current = g * np.abs(drop[a] - drop[b])
    return classify(layers[a], layers[b], xs[a], ys[a], xs[b], ys[b], current, straps[worst_slice], window)


def classify(layer0, layer1, x0, y0, x1, y1, current, outline, window):
    left, bottom, right, top, points = outline
    centre = points[0][2]
    inside = (np.minimum(x0, x1) >= left) & (np.maximum(x0, x1) <= right) & \
        (np.maximum(y0, y1) >= centre - window) & (np.minimum(y0, y1) <= centre + window)
    groups = {}
    for name, pair in (("V5", ("M5", "M6")), ("M6", ("M6", "M6")), ("V6", ("M6", "M7")), ("M7", ("M7", "M7"))):
        chosen = inside & (((layer0 == pair[0]) & (layer1 == pair[1])) | ((layer0 == pair[1]) & (layer1 == pair[0])))
        groups[name] = current[chosen]
    return groups


def analyse(net, folder, layout, window, lines):
    unit, routes, macro, components = layout.unit, layout.routes, layout.macro, layout.components
    paths, ohms, boxes, powered, figures = read_signoff(folder, net)
    frame = read_table(paths["current.csv"], CURRENT_HEADER, int(figures["resistors"]))
    frame.columns = ["l0", "x0", "y0", "l1", "x1", "y1", "Current"]
    voltages = read_table(paths["voltage.csv"], VOLTAGE_HEADER)
    if net not in routes:
        raise InputError(f"no special net {net} in the DEF")

    wires, placed = routes[net]
    counted = {}
    for layer, *_, width in wires:
        if width > 0:
            counted.setdefault(layer, {}).setdefault(width, 0)
            counted[layer][width] += 1
    widths = {layer: max(table, key=table.get) / unit for layer, table in counted.items()}
    pin_widths = {round(min(x1 - x0, y1 - y0)) for _, x0, y0, x1, y1 in macro[3][net]}
    if pin_widths != {round(widths["M5"] * unit)}:
        raise InputError(f"the slice's {net} straps are {pin_widths} wide, the top's M5 straps {widths['M5']} um")

    network = Network(frame, ohms, widths, placed, layout.vias, layout.sizes, layout.classes, unit)
    network.solve(boxes, unit)

    # worst instance and node
    reference = figures["supply"]
    voltages["loss"] = (voltages.Voltage - reference).abs()
    voltages["name"] = voltages.Instance.str.replace("\\", "", regex=False)
    worst_row = voltages.loc[voltages.loss.idxmax()]
    if abs(worst_row.loss - figures["worst"]) > 0.0006 * max(figures["worst"], 1e-3) + 5e-5:
        raise InputError(f"the worst terminal reads {worst_row.loss:.6f} V, the log {figures['worst']} V")
    straps = slice_pins(components, macro, net, unit)
    worst_slice = worst_row["name"]
    if worst_slice not in straps:
        raise InputError(f"the worst terminal is on {worst_slice}, not on a slice")
    feeds = [network.find("M5", cx, cy) for _, cx, cy, _, _ in straps[worst_slice][4]]
    if None in feeds:
        raise InputError(f"{worst_slice}: a strap midpoint is not a node of the sign-off's network")
    worst = max(feeds, key=lambda node: network.drop[node])

    lines += ["", f"{net}", "=" * len(net),
              f"sign-off: worst {worst_row.loss * 1e3:.2f} mV ({figures['percent']:.2f}%) on {worst_slice}, "
              f"largest element current {figures['largest'] * 1e3:.2f} mA, {int(figures['resistors'])} resistors",
              f"rebuilt: worst {network.drop[worst] * 1e3:.3f} mV at {network.describe(worst)}, "
              f"{(network.drop[worst] - worst_row.loss) / worst_row.loss * 100:+.3f}% from the sign-off"]

    # cells and rebuilt drop at the same nodes
    terminals = voltages[~voltages.name.isin(set(straps))]
    keys = pd.DataFrame({"Layer": [network.order[k] for k in network.layer], "X location": np.round(network.x, 4),
                         "Y location": np.round(network.y, 4), "rebuilt": network.drop})
    matched = terminals.assign(**{"X location": terminals["X location"].round(4),
                                  "Y location": terminals["Y location"].round(4)}) \
        .merge(keys, on=["Layer", "X location", "Y location"])
    error = (matched.rebuilt - matched.loss) * 1e3
    lines.append(f"rebuilt against the sign-off at {len(matched)} cell terminals on nodes: "
                 f"median {error.median():+.3f} mV, "
                 f"1st and 99th percentile {error.quantile(0.01):+.3f} and {error.quantile(0.99):+.3f} mV, "
                 f"largest {error.abs().max():.3f} mV")

    # feed points
    outline = straps[worst_slice]
    lines += ["", f"currents at the {len(outline[4])} {net} straps of {worst_slice}, mA",
              f"{'element':44} {'min':>7} {'median':>7} {'max':>7} {'sum':>8}"]
    for name, values in strap_table(net, network, outline, outline[4]).items():
        values = np.array(values) * 1e3
        lines.append(f"{name:44} {values.min():7.3f} {np.median(values):7.3f} {values.max():7.3f} {values.sum():8.2f}")
    largest = int(np.argmax(network.current))
    lines.append(f"largest element: {network.order[network.kind[largest]]} {network.current[largest] * 1e3:.2f} mA "
                 f"from {network.describe(network.a[largest])} to {network.describe(network.b[largest])}")

    # cells
    cells = voltages[voltages.name.isin(powered - set(straps))].copy()
    centres = sorted({points[0][2] for *_, points in straps.values()})
    cells["from_centre"] = np.min([np.abs(cells["Y location"].values - c) for c in centres], axis=0)
    lines += ["", f"drop at the top's cells that draw current, mV (slice centre lines at y = "
              f"{', '.join(f'{c:.2f}' for c in centres)} um)",
              f"{'distance from a centre line':30} {'cells':>7} {'median':>7} {'max':>7}  worst cell"]
    for low, high in ((0, 5.4), (5.4, 10.8), (10.8, 21.6), (21.6, 43.2), (43.2, 1e9)):
        band = cells[(cells.from_centre >= low) & (cells.from_centre < high)]
        if len(band) == 0:
            continue
        worst_cell = band.loc[band.loss.idxmax()]
        label = f"{low:.1f} to {high:.1f} um" if high < 1e8 else f"over {low:.1f} um"
        lines.append(f"{label:30} {len(band):7d} {band.loss.median() * 1e3:7.2f} {band.loss.max() * 1e3:7.2f}  "
                     f"{worst_cell['name']} ({worst_cell['X location']:.2f}, {worst_cell['Y location']:.2f})")

    # grid layers above the worst node
    lines += ["", f"rebuilt drop on the grid over {worst_slice} within {window} um of the worst node, mV",
              f"{'layer':6} {'max':>7} {'min':>7}  {'over the whole slice':>20}"]
    left, bottom, right, top, _ = outline
    for layer in ("M5", "M6", "M7", "M8", "M9"):
        on_layer = network.layer == network.order.index(layer)
        over = on_layer & (network.x >= left) & (network.x <= right) & (network.y >= bottom) & (network.y <= top)
        near = over & (np.abs(network.x - network.x[worst]) <= window) & \
            (np.abs(network.y - network.y[worst]) <= window)
        lines.append(f"{layer:6} {network.drop[near].max() * 1e3:7.2f} {network.drop[near].min() * 1e3:7.2f}  "
                     f"{network.drop[over].max() * 1e3:20.2f}")

    # path from the worst node to a bump
    reported = worst_row.loss
    steps = network.path_up(worst, "M7")
    lines += ["", "path from the worst node to the top's M7 strap along the largest current, vias up first, "
              "each element as the sign-off's resistor",
              f"{'element':7} {'from':24} {'to':24} {'mA':>7} {'ohm':>7} {'mV':>7} {'sum mV':>7}"]
    shares, total = {}, 0.0
    for element, node, other in steps:
        name = network.order[network.kind[element]]
        label = name
        if name in network.equivalents:
            cuts, factor = network.equivalents[name]
            label = f"{name} x{cuts * factor}"
        total += network.drop_across[element]
        shares[name] = shares.get(name, 0.0) + network.drop_across[element]
        lines.append(f"{label:7} {network.describe(node):24} {network.describe(other):24} "
                     f"{network.current[element] * 1e3:7.3f} {network.resistance[element]:7.3f} "
                     f"{network.drop_across[element] * 1e3:7.3f} {total * 1e3:7.2f}")
    exact, landing = total, steps[-1][2]

    # above M7 the V7 and V8 arrays are meshed, so the rebuilt network's own path is taken
    lines += ["", "from there to a bump along the rebuilt network's shortest path, by layer (V7 and V8 elements as "
              "one cut each); the same arrays with all their cuts in parallel for comparison",
              f"{'layer':7} {'pieces':>6} {'largest mA':>10} {'mV':>7} {'arrays':>7} {'array mA':>9} {'mV':>7}"]
    upper = {}
    for element, node, other in network.path_to_bump(landing):
        name = network.order[network.kind[element]]
        count, largest, value, arrays = upper.get(name, (0, 0.0, 0.0, {}))
        if name in UPPER_CUTS:
            amps = network.array_current[element]
            arrays[network.owner[element]] = (amps, amps * ohms[name] / network.array_cuts[element])
        upper[name] = (count + 1, max(largest, network.current[element]), value + network.drop_across[element], arrays)
    lumped_total = 0.0
    for name in ("M7", "V7", "M8", "V8", "M9") + tuple(sorted(set(upper) - {"M7", "V7", "M8", "V8", "M9"})):
        if name not in upper:
            continue
        count, largest, value, arrays = upper[name]
        shares[name] = shares.get(name, 0.0) + value
        total += value
        lumped = sum(drop for _, drop in arrays.values()) if arrays else value
        lumped_total += lumped
        line = f"{name:7} {count:6d} {largest * 1e3:10.3f} {value * 1e3:7.2f}"
        if arrays:
            line += f" {len(arrays):7d} {max(amps for amps, _ in arrays.values()) * 1e3:9.3f} {lumped * 1e3:7.2f}"
        lines.append(line)
    lines.append(f"{'sum':7} {'':6} {'':10} {(total - exact) * 1e3:7.2f} {'':7} {'':9} {lumped_total * 1e3:7.2f}")

    lines += ["", f"{'layer':6} {'mV':>7} {'%':>6}"]
    for name in ("M5", "V5", "M6", "V6", "M7", "V7", "M8", "V8", "M9") + tuple(sorted(set(shares) - {
            "M5", "V5", "M6", "V6", "M7", "V7", "M8", "V8", "M9"})):
        if name in shares:
            lines.append(f"{name:6} {shares[name] * 1e3:7.2f} {shares[name] / reported * 100:6.1f}")
    lines.append(f"{'sum':6} {total * 1e3:7.2f} {total / reported * 100:6.1f}   against {reported * 1e3:.2f} mV, "
                 f"{(total - reported) * 1e3:+.2f} mV")
    lines.append(f"to {network.describe(landing)} the path has {exact * 1e3:.2f} mV, so the rest to the bump is "
                 f"{(reported - exact) * 1e3:.2f} mV by difference; the rebuilt network reads "
                 f"{(total - exact) * 1e3:.2f} mV, and with lumped V7 and V8 arrays it would read "
                 f"{lumped_total * 1e3:.2f} mV")

    # V5 cut count from loops of two straps and two M6 straps
    lines.append("")
    lines.append(loop_check(network, outline, ohms))

    # even feed
    names = np.array(network.order)
    signoff = classify(names[network.layer[network.a]], names[network.layer[network.b]],
                       network.x[network.a], network.y[network.a], network.x[network.b], network.y[network.b],
                       network.current, outline, 5.4)
    spread = even_feed(net, layout, straps, worst_slice, 5.4)
    lines += ["", f"currents over {worst_slice} within 5.4 um of its centre line, mA: sign-off against each slice's "
              "current spread along its straps (make ir-top's model without the top's cells)",
              f"{'element':8} {'count':>6} {'sign-off max':>13} {'sum':>8} {'count':>6} {'spread max':>11} {'sum':>8} "
              f"{'max ratio':>10}"]
    for name in ("V5", "M6", "V6", "M7"):
        ours, theirs = spread[name] * 1e3, signoff[name] * 1e3
        lines.append(f"{name:8} {len(theirs):6d} {theirs.max():13.3f} {theirs.sum():8.2f} {len(ours):6d} "
                     f"{ours.max():11.3f} {ours.sum():8.2f} {theirs.max() / ours.max():10.1f}")
    above_m7 = sum(shares.get(name, 0.0) for name in ("M7", "V7", "M8", "V8", "M9"))
    parts = ", ".join(f"{name} {shares.get(name, 0.0) * 1e3:.2f}" for name in ("M5", "V5", "M6", "V6"))
    return f"{net}: sign-off {reported * 1e3:.2f} mV on {worst_slice}, path sum {total * 1e3:.2f} mV " \
           f"({parts}, M7 to the bump {above_m7 * 1e3:.2f})"


def loop_check(network, outline, ohms):
    """V5 cut equivalents that close each loop of two neighbouring straps and two neighbouring M6 straps."""
    m5, m6 = network.order.index("M5"), network.order.index("M6")
    left, bottom, right, top, points = outline
    first = network.a
    chosen = np.flatnonzero(np.isin(network.layer[first], (m5, m6)) & (network.x[first] >= left - 6) &
                            (network.x[first] <= right + 6) & (network.y[first] >= bottom) & (network.y[first] <= top))
    lookup = {}
    for element in chosen.tolist():
        one, two = int(network.a[element]), int(network.b[element])
        lookup[one, two] = lookup[two, one] = element
    where = {}
    for node in set(n for pair in lookup for n in pair):
        where[network.layer[node], round(network.x[node], 3), round(network.y[node], 3)] = node
    xs = sorted(round(cx, 3) for _, cx, _, _, _ in points)
    ys = sorted({key[2] for key in where if key[0] == m6 and key[1] == xs[0]})
    m6_xs = {y: sorted(key[1] for key in where if key[0] == m6 and key[2] == y) for y in ys}
    counts = []
    for first_x, second_x in zip(xs, xs[1:]):
        for low, high in zip(ys, ys[1:]):
            corners = [(m5, first_x, low), (m5, first_x, high), (m6, first_x, high), (m6, second_x, high),
                       (m5, second_x, high), (m5, second_x, low), (m6, second_x, low), (m6, first_x, low),
                       (m5, first_x, low)]
            walk = []
            for start, end in zip(corners, corners[1:]):
                if start[0] == m6 and end[0] == m6:
                    row = [x for x in m6_xs[start[2]] if min(start[1], end[1]) <= x <= max(start[1], end[1])]
                    row = row if start[1] < end[1] else row[::-1]
                    walk += [((m6, p, start[2]), (m6, q, start[2])) for p, q in zip(row, row[1:])]
                else:
                    walk.append((start, end))
            try:
                pairs = [(where[p], where[q]) for p, q in walk]
                elements = [lookup[p, q] for p, q in pairs]
            except KeyError:
                continue
            wires, vias = 0.0, 0.0
            for (p, q), element in zip(pairs, elements):
                sign = 1.0 if network.drop[q] > network.drop[p] else -1.0
                if network.layer[p] == network.layer[q]:
                    wires += sign * network.drop_across[element]
                else:
                    vias += sign * network.current[element] * ohms["V5"]
            if abs(vias) > 2e-3 and abs(wires) > 1e-4:
                counts.append(-vias / wires)
    if not counts:
        raise InputError("no loop of two straps and two M6 straps was found over the slice")
    counts = np.array(counts)
    return f"V5 cut count that closes each of the {len(counts)} loops with a V5 term over 2 mV a cut: median " \
           f"{np.median(counts):.2f}, quartiles {np.percentile(counts, 25):.2f} and {np.percentile(counts, 75):.2f} " \
           f"(taken: {network.equivalents['V5'][0]} cuts of {network.equivalents['V5'][1]} each)"


def main():
    parser = argparse.ArgumentParser(description="Where the sign-off's worst IR drop of the top is lost, from its "
                                                 "resistor currents and the routed DEF.")
    parser.add_argument("ir_folder", type=Path, help="the sign-off's ir folder (NET.tcl, NET.log, NET.*.csv)")
    parser.add_argument("--def", dest="def_file", type=Path, required=True, help="routed DEF of the top")
    parser.add_argument("--lef", type=Path, required=True, help="abstract LEF of the slice")
    parser.add_argument("--slice-report", type=Path, required=True, help="sign-off report.json of the slice")
    parser.add_argument("--tech-lef", type=Path, default=ir_grid.PLATFORM / "lef/asap7_tech_1x_201209.lef")
    parser.add_argument("--nets", nargs="+", default=list(ir_grid.NETS))
    parser.add_argument("--supply", type=float, default=0.7, help="supply voltage, V")
    parser.add_argument("--window", type=float, default=10.8, help="half size of the window around the worst node, um")
    parser.add_argument("--out", type=Path, required=True)
    options = parser.parse_args()

    options.out.parent.mkdir(parents=True, exist_ok=True)
    options.out.unlink(missing_ok=True)
    try:
        for path in (options.def_file, options.lef, options.slice_report, options.tech_lef):
            if not path.is_file():
                raise InputError(f"missing input {path}")
        unit, die, row_height, vias, components, routes = ir_grid.read_def(options.def_file)
        slice_mw = json.loads(options.slice_report.read_text())["figures"]["power_mw"]
        if not slice_mw > 0:
            raise InputError("the slice report gives no power")
        layout = SimpleNamespace(unit=unit, die=die, row_height=row_height, vias=vias, components=components,
                                 routes=routes, macro=ir_grid.read_macro(options.lef, unit),
                                 slice_amps=slice_mw * 1e-3 / options.supply, tech=ir_grid.technology(options.tech_lef),
                                 sizes=via_sizes(options.def_file), classes=cut_classes(options.tech_lef))
        lines = [f"IR drop of the sign-off's run in {options.ir_folder}, traced through its resistors",
                 f"layout {options.def_file}, die {die[2] / unit} x {die[3] / unit} um"]
        summary = [analyse(net, options.ir_folder, layout, options.window, lines) for net in options.nets]
    # every failure to read or trace fails the report
    except Exception as error:
        kind = "" if isinstance(error, InputError) else f"{type(error).__name__}: "
        message = f"ir_feed_report: FAIL, the report cannot be made: {kind}{error}"
        print(message)
        options.out.write_text(message + "\n")
        return 1

    options.out.write_text("\n".join(lines) + "\n")
    print("\n".join(summary))
    return 0


if __name__ == "__main__":
    sys.exit(main())
