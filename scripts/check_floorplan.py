#!/usr/bin/env python3
"""Hold a placed DEF and the flow's settings to the floorplan and scan targets of its level.

    check_floorplan.py cfr_slice build/flow/cfr_slice/3_place.def --vars flow/cfr_slice.vars.tcl
    check_floorplan.py ofdm_cfr build/flow/ofdm_cfr-full/3_place.def --vars flow/ofdm_cfr.vars.tcl --variant full

Every check prints one line, PASS or FAIL, and the script exits 1 if any fails or cannot run.
"""

import argparse
import os
import re
import sys
import tomllib
from collections import defaultdict
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
PLATFORM_LEF = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7/lef"
LEFS = ["asap7sc7p5t_28_R_1x_220121a.lef", "asap7sc7p5t_28_L_1x_220121a.lef", "asap7sc7p5t_28_SL_1x_220121a.lef",
        "fakeram_256x128.lef", "fakeram7_256x32.lef"]
LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9"]

# At global placement the cells have not yet grown by the clock tree, repair and hold buffers, so the
# utilization may lie up to 5 points under the planned figure, and never more than 2 over it.
UTILIZATION_BELOW = 0.05
UTILIZATION_ABOVE = 0.02
# A limit of the specification, one-sided (the channels between slices, a keep-out) or exact (the outline,
# pins that the outlines share), takes no tolerance beyond the rounding of coordinates read as microns.
ROUNDING_UM = 1e-6
# Macros inside the slice stand on the placement grid of sites and row pairs, so their edges and the
# channels between them come within this of the planned figures by design.
GRID_TOLERANCE_UM = 0.05
ROW_PAIR_UM = 0.54


class Report:
    def __init__(self):
        self.failed = 0

    def check(self, name, passed, detail):
        self.failed += not passed
        print(f"{'PASS' if passed else 'FAIL'}  {name}: {detail}")


def tcl_settings(path):
    """The values of 'set NAME VALUE' lines, with braced values kept as text."""
    text = Path(path).read_text()
    values = {}
    position = 0
    pattern = re.compile(r"^\s*set\s+(\w+)\s+", re.M)
    while match := pattern.search(text, position):
        start = match.end()
        if text[start] == "{":
            depth, end = 0, start
            while True:
                depth += {"{": 1, "}": -1}.get(text[end], 0)
                end += 1
                if depth == 0:
                    break
            values[match[1]] = text[start + 1:end - 1]
        else:
            end = text.index("\n", start)
            values[match[1]] = text[start:end].strip()
        position = end
    sourced = re.search(r"^\s*source\s+(\S+)", text, re.M)
    if sourced:
        values = tcl_settings(sourced[1]) | values
    return values


def lef_sizes(paths):
    sizes = {}
    for path in paths:
        text = Path(path).read_text(errors="replace")
        for name, width, height in re.findall(r"^MACRO\s+(\S+).*?^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text, re.M | re.S):
            sizes[name] = (float(width), float(height))
    return sizes


def lef_supply_pins(paths, macro, layer, nets=("VDD", "VSS")):
    """The rectangles of a macro's supply pins on one layer, by net, in the macro's own microns."""
    for path in paths:
        text = Path(path).read_text(errors="replace")
        body = re.search(rf"^MACRO\s+{re.escape(macro)}\b(.*?)^END\s+{re.escape(macro)}\b", text, re.M | re.S)
        if not body:
            continue
        pins = {}
        for net in nets:
            pin = re.search(rf"^\s*PIN\s+{net}\b(.*?)^\s*END\s+{net}\b", body[1], re.M | re.S)
            if not pin:
                raise ValueError(f"{path}: {macro} has no PIN {net}")
            rects, current = [], None
            for line in pin[1].splitlines():
                words = line.split()
                if words[:1] == ["LAYER"]:
                    current = words[1].rstrip(";")
                elif words[:1] == ["RECT"] and current == layer:
                    rects.append(tuple(float(value) for value in words[1:5]))
            pins[net] = rects
        return pins
    raise ValueError(f"no MACRO {macro} in {', '.join(str(path) for path in paths)}")


class Def:
    def __init__(self, path):
        text = Path(path).read_text()
        self.unit = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text)[1])
        die = [float(value) / self.unit for value in re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text).groups()]
        self.die = die
        self.components = {}
        section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S)[1]
        for entry in section.split(";"):
            match = re.search(r"-\s+(\S+)\s+(\S+)(?:.*?\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+))?", entry, re.S)
            if match:
                name, master, status, x, y, orient = match.groups()
                place = (float(x) / self.unit, float(y) / self.unit) if status else None
                self.components[name] = (master, place, orient, status)
        self.pins = {}
        section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.M | re.S)[1]
        for entry in section.split(";"):
            match = re.search(r"-\s+(\S+)\s+\+\s+NET\s+(\S+)", entry)
            if not match:
                continue
            layers = re.findall(r"LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", entry)
            placed = re.search(r"\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry)
            use = re.search(r"\+\s+USE\s+(\S+)", entry)
            self.pins[match[1]] = {
                "layers": {layer for layer, *_ in layers},
                "place": (float(placed[1]) / self.unit, float(placed[2]) / self.unit) if placed else None,
                "use": use[1] if use else "SIGNAL",
            }
        # supply stripes by net and layer: (x0, y0, x1, y1, width) with the centre line's ends in microns
        self.stripes = defaultdict(list)
        section = re.search(r"^SPECIALNETS \d+ ;(.*?)^END SPECIALNETS", text, re.M | re.S)
        for entry in (section[1].split(";\n") if section else []):
            name = re.search(r"-\s+(\S+)", entry)
            if not name:
                continue
            for layer, width, x0, y0, x1, y1 in re.findall(
                    r"(?:ROUTED|NEW)\s+(\S+)\s+(\d+)\s+\+\s+SHAPE\s+STRIPE\s+\(\s*(\S+)\s+(\S+)\s*\)\s+\(\s*(\S+)\s+(\S+)\s*\)", entry):
                x1 = x0 if x1 == "*" else x1
                y1 = y0 if y1 == "*" else y1
                self.stripes[(name[1], layer)].append(
                    tuple(float(value) / self.unit for value in (x0, y0, x1, y1)) + (float(width) / self.unit,))
        self.nets = {}
        section = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.M | re.S)[1]
        for entry in section.split(";\n"):
            match = re.search(r"-\s+(\S+)", entry)
            if match:
                self.nets[match[1]] = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", entry)

    def box(self, name, sizes):
        master, (x, y), orient, _ = self.components[name]
        width, height = sizes[master]
        if orient in ("W", "E", "FW", "FE"):
            width, height = height, width
        return (x, y, x + width, y + height)

    def side(self, place):
        x, y = place
        xlo, ylo, xhi, yhi = self.die
        distances = {"left": x - xlo, "right": xhi - x, "bottom": y - ylo, "top": yhi - y}
        return min(distances, key=distances.get)


def plain(name):
    return name.replace("\\", "")


def check_utilization(report, layout, sizes, settings):
    margin = float(settings["core_margin"])
    xlo, ylo, xhi, yhi = layout.die
    core = (xhi - xlo - 2 * margin) * (yhi - ylo - 2 * margin)
    used = 0.0
    for master, place, _, _ in layout.components.values():
        if place and master in sizes and not master.startswith(("FILLER", "DECAP")):
            used += sizes[master][0] * sizes[master][1]
    utilization = used / core
    target = float(settings["core_utilization"])
    report.check("utilization", target - UTILIZATION_BELOW <= utilization <= target + UTILIZATION_ABOVE,
                 f"{100 * utilization:.1f}% of a {core:.0f} um2 core, planned {100 * target:.0f}% "
                 f"(-{100 * UTILIZATION_BELOW:.0f}/+{100 * UTILIZATION_ABOVE:.0f} points at placement)")


def check_keepouts(report, layout, sizes, macros, halo):
    boxes = [layout.box(name, sizes) for name in macros]
    crowded = []
    for name, (master, place, _, _) in layout.components.items():
        if name in macros or not place or master not in sizes:
            continue
        x, y = place
        width, height = sizes[master]
        for left, bottom, right, top in boxes:
            if x < right + halo - ROUNDING_UM and x + width > left - halo + ROUNDING_UM \
                    and y < top + halo - ROUNDING_UM and y + height > bottom - halo + ROUNDING_UM:
                crowded.append(plain(name))
                break
    report.check("keep-outs", not crowded, f"{len(crowded)} cells within {halo} um of a macro" + (f", such as {crowded[0]}" if crowded else ""))


def check_routing_layers(report, settings, layout, limits_path, own_layers):
    limits = tomllib.loads(Path(limits_path).read_text())
    top = limits.get("routing", {}).get("top_layer")
    report.check("routing layers", settings["max_layer"] == top, f"flow routes up to {settings['max_layer']}, the limit is {top}")
    high = sorted({layer for pin in layout.pins.values() if pin["use"] == "SIGNAL" for layer in pin["layers"]
                   if LAYERS.index(layer) > LAYERS.index(top)})
    report.check("pin layers under the top layer", not high, f"signal pins on {', '.join(high) or 'no layer'} above {top}")
    wrong = sorted({layer for pin in layout.pins.values() if pin["use"] == "SIGNAL" for layer in pin["layers"]} - set(own_layers))
    report.check("signal pin layers", not wrong, f"signal pins on {', '.join(sorted(own_layers))}" + (f"; also on {', '.join(wrong)}" if wrong else ""))


def check_scan(report, layout, chains, scan_ports, excluded=()):
    """Trace each chain from scan_in through the SI and QN pins of its flops to scan_out."""
    by_net = {}
    for net, connections in layout.nets.items():
        for instance, pin in connections:
            by_net[(instance, pin)] = net
    readers = defaultdict(list)
    for net, connections in layout.nets.items():
        for instance, pin in connections:
            readers[net].append((instance, pin))
    flops = {name for name, (master, _, _, _) in layout.components.items() if master.startswith("SDFH")}
    plain_flops = [plain(name) for name, (master, _, _, _) in layout.components.items() if re.match(r"DFF|DHL|DLL", master)
                   and not any(re.fullmatch(glob_regex(pattern), plain(name)) for pattern in excluded)]
    def leads_to_scan(net, chain, depth=0):
        if net is None or depth > 64:
            return False
        for instance, pin in readers[net]:
            if pin == "SI" or instance == "PIN" and pin == f"scan_out[{chain}]" or re.fullmatch(r"scan_in\[\d+\]", pin):
                return True
            if pin == "A" and re.match(r"BUF|INV", layout.components.get(instance, ("",))[0]) \
                    and leads_to_scan(by_net.get((instance, "Y")), chain, depth + 1):
                return True
        return False

    seen, complete = set(), 0
    for chain in range(chains):
        net = by_net.get(("PIN", f"scan_in[{chain}]"))
        length, ended, passed = 0, False, []
        for _ in range(len(layout.components) + 2):
            if net is None:
                break
            if ("PIN", f"scan_out[{chain}]") in readers[net]:
                ended = True
                break
            blocks = [(instance, pin) for instance, pin in readers[net]
                      if re.fullmatch(r"scan_in\[\d+\]", pin) and layout.components.get(instance, ("",))[0] == "cfr_slice"]
            if len(blocks) == 1:
                instance, pin = blocks[0]
                passed.append(plain(instance))
                net = by_net.get((instance, pin.replace("scan_in", "scan_out")))
                continue
            nexts = [instance for instance, pin in readers[net] if pin == "SI" and instance in flops]
            buffers = [instance for instance, pin in readers[net] if pin == "A" and layout.components[instance][0].startswith("BUF")
                       and ("PIN", f"scan_out[{chain}]") in readers.get(by_net.get((instance, "Y")), [])]
            if buffers:
                ended = True
                break
            # a port, hold or repair buffer in the chain is passed through
            repeaters = [instance for instance, pin in readers[net] if pin == "A"
                         and re.match(r"BUF|INV", layout.components.get(instance, ("",))[0])
                         and leads_to_scan(by_net.get((instance, "Y")), chain)]
            if not nexts and len(repeaters) == 1:
                net = by_net.get((repeaters[0], "Y"))
                continue
            if len(nexts) != 1 or nexts[0] in seen:
                break
            seen.add(nexts[0])
            length += 1
            net = by_net.get((nexts[0], "QN"))
        complete += ended and (length > 0 or len(passed) > 0)
        through = f", through {len(passed)} slice chains of {', '.join(sorted(set(passed)))}" if passed else ""
        print(f"      chain {chain}: {length} flops{through}, {'ends at' if ended else 'does not reach'} scan_out[{chain}]")
    report.check("scan chains", complete == chains, f"{complete} of {chains} chains run from scan_in to scan_out")
    missing = len(flops - seen) - scan_ports
    report.check("scan flops on chains", missing <= 0, f"{len(seen)} of {len(flops)} scan flops are on a chain")
    report.check("plain flops", not plain_flops, f"{len(plain_flops)} registers without scan but the reset synchronizers"
                 + (f", such as {plain_flops[0]}" if plain_flops else ""))


def check_slice(report, layout, settings, sizes):
    buffers = [name for name, (master, _, _, _) in layout.components.items() if master == settings["sram_master"]]
    twiddles = [name for name, (master, _, _, _) in layout.components.items() if master == settings["twiddle_master"]]
    report.check("macro count", len(buffers) == 8 and len(twiddles) == 2, f"{len(buffers)} buffer and {len(twiddles)} twiddle macros")
    if len(buffers) != 8 or len(twiddles) != 2:
        return
    margin = float(settings["core_margin"])
    boxes = sorted(((layout.box(name, sizes), layout.components[name][2], plain(name)) for name in buffers), key=lambda item: item[0][0])
    south = all(abs(box[1] - margin) <= GRID_TOLERANCE_UM for box, _, _ in boxes)
    report.check("buffer macros on the south edge", south, f"lowest edges at {sorted({round(box[1], 3) for box, _, _ in boxes})} um, core at {margin} um")
    orients = [orient for _, orient, _ in boxes]
    report.check("buffer macro orientation", orients == ["FN", "N"] * 4, f"west to east {' '.join(orients)}, wanted FN N four times (mirrored left)")
    channel = float(settings["sram_channel"])
    gaps = [boxes[i + 1][0][0] - boxes[i][0][2] for i in range(7)]
    channels, backs = gaps[0::2], gaps[1::2]
    report.check("buffer channels", all(abs(gap - channel) <= GRID_TOLERANCE_UM for gap in channels),
                 f"{', '.join(f'{gap:.2f}' for gap in channels)} um, wanted {channel}")
    report.check("pairs back to back", all(abs(gap) <= ROUNDING_UM for gap in backs), f"gaps {', '.join(f'{gap:.2f}' for gap in backs)} um")
    order = settings["buffer_order"].split()
    patterns = dict(zip(*[iter(re.findall(r"\{[^}]*\}|\S+", settings["buffer_macros"]))] * 2))
    named = []
    for index, buffer in enumerate(order):
        wanted = patterns.get(buffer, "").strip("{}").split()
        left, right = boxes[2 * index][2], boxes[2 * index + 1][2]
        named.append(len(wanted) == 2 and re.fullmatch(glob_regex(wanted[0]), left) and re.fullmatch(glob_regex(wanted[1]), right))
    report.check("buffer pair order", all(named), f"west to east {' '.join(order)}")
    pair = sorted(((layout.box(name, sizes), layout.components[name][2]) for name in twiddles), key=lambda item: item[0][0])
    gap = pair[1][0][0] - pair[0][0][2]
    facing = [orient for _, orient in pair] == ["FN", "N"] and abs(gap - float(settings["twiddle_channel"])) <= GRID_TOLERANCE_UM
    report.check("twiddle pair", facing, f"{pair[0][1]} {pair[1][1]} with a {gap:.2f} um channel, wanted FN N and {settings['twiddle_channel']}")
    above = min(box[1] for box, _ in pair) >= max(box[3] for box, _, _ in boxes)
    report.check("twiddle pair in the logic band", above, "above the buffer row" if above else "overlaps the buffer row")

    check_keepouts(report, layout, sizes, set(buffers + twiddles), float(settings["macro_halo"]))
    wrong_side = [name for name, pin in layout.pins.items() if pin["use"] == "SIGNAL" and pin["place"] and layout.side(pin["place"]) != settings["pin_edge"]]
    report.check("pin edge", not wrong_side, f"signal pins off the {settings['pin_edge']} edge: {len(wrong_side)}" + (f", such as {wrong_side[0]}" if wrong_side else ""))
    supplies = {layer for pin in layout.pins.values() if pin["use"] in ("POWER", "GROUND") for layer in pin["layers"]}
    report.check("supply pin layer", supplies == {settings["strap_layer"]}, f"supply pins on {', '.join(sorted(supplies)) or 'no layer'}")
    check_routing_layers(report, settings, layout, ROOT / "signoff/cfr_slice.limits.toml", {settings["pin_layer"]})
    chains = int(settings["scan_chain_clocks"].split()[1])
    check_scan(report, layout, chains, 0)


def check_pin_pieces(report, layout, sizes, pins, macro, strap_layer, cross_layer):
    """Where a block's supply strap is cut into pieces, no strap of the same net on the layer above crosses a cut:
    each crossing, and the vias that the grid puts there, lie within one piece, as on the uncut strap."""
    width, height = sizes[macro]
    crossings = cuts = 0
    nearest, bad = None, []
    for name, (master, place, orient, _) in layout.components.items():
        if master != macro:
            continue
        if orient not in ("N", "FS"):
            raise ValueError(f"{name}: orientation {orient} is not read")
        x, y = place
        for net, rects in pins.items():
            straps = defaultdict(list)
            for x0, y0, x1, y1 in rects:
                straps[(x0, x1)].append((y0, y1))
            inner = []
            for (x0, x1), spans in straps.items():
                spans.sort()
                inner += [(x0, x1, a[1]) for a, b in zip(spans, spans[1:]) if abs(a[1] - b[0]) <= ROUNDING_UM]
            cuts += len(inner)
            for sx0, sy0, sx1, sy1, swidth in layout.stripes.get((net, cross_layer), []):
                if sy0 != sy1:
                    continue
                low, high = sorted((sx0, sx1))
                local = sy0 - y if orient == "N" else height - (sy0 - y)
                if local < 0 or local > height:
                    continue
                for x0, x1, at in inner:
                    if high < x + x0 or low > x + x1:
                        continue
                    crossings += 1
                    gap = abs(at - local) - swidth / 2
                    nearest = gap if nearest is None else min(nearest, gap)
                    if gap <= 0:
                        bad.append(f"{plain(name)} {net} cut at {at:.3f} um under the {cross_layer} strap at {sy0:.3f} um")
    report.check("supply pin pieces", not bad and cuts > 0,
                 f"{cuts} cuts in the {strap_layer} supply pins of {macro}, {len(bad)} under a {cross_layer} strap of their net"
                 + (f", such as {bad[0]}" if bad else f"; nearest {cross_layer} strap edge {nearest:.3f} um" if nearest is not None else ""))


def glob_regex(pattern):
    return "".join(".*" if char == "*" else "." if char == "?" else re.escape(char) for char in pattern)


def check_top(report, layout, settings, sizes, variant, pins=None):
    height = float(settings["die_height"]) - (float(settings["north_strip"]) if variant == "reduced" else 0.0)
    width = float(settings["die_width"])
    die = (layout.die[2] - layout.die[0], layout.die[3] - layout.die[1])
    report.check("outline", abs(die[0] - width) <= ROUNDING_UM and abs(die[1] - height) <= ROUNDING_UM,
                 f"{die[0]:.2f} x {die[1]:.2f} um, wanted {width:g} x {height:g} ({variant})")
    slices = sorted((layout.box(name, sizes), layout.components[name][2], plain(name))
                    for name, (master, _, _, _) in layout.components.items() if master == "cfr_slice")
    report.check("slice count", len(slices) == 8, f"{len(slices)} slices")
    if len(slices) != 8:
        return
    middle = (layout.die[1] + layout.die[3]) / 2
    south = sorted((item for item in slices if item[0][1] < middle), key=lambda item: item[0][0])
    north = sorted((item for item in slices if item[0][1] >= middle), key=lambda item: item[0][0])
    report.check("rows", len(south) == 4 and len(north) == 4, f"{len(south)} slices in the south row, {len(north)} in the north row")
    if len(south) != 4 or len(north) != 4:
        return
    report.check("south row orientation", all(orient == "N" for _, orient, _ in south), " ".join(orient for _, orient, _ in south))
    report.check("north row mirrored about x", all(orient == "FS" for _, orient, _ in north), " ".join(orient for _, orient, _ in north))
    channel = float(settings["slice_channel"])
    gaps = [row[i + 1][0][0] - row[i][0][2] for row in (south, north) for i in range(3)]
    report.check("channels", all(gap <= channel + ROUNDING_UM for gap in gaps), f"{', '.join(f'{gap:.3f}' for gap in gaps)} um, at most {channel}")
    spine = min(box[1] for box, _, _ in north) - max(box[3] for box, _, _ in south)
    wanted = float(settings["spine"]) - (float(settings["north_strip"]) if variant == "reduced" else 0.0)
    # the slices stand on row pairs of the top, 0.54 um apart
    report.check("spine", abs(spine - wanted) <= ROW_PAIR_UM / 2, f"{spine:.2f} um, wanted {wanted} within {ROW_PAIR_UM / 2}")
    check_keepouts(report, layout, sizes, {name for name, (master, _, _, _) in layout.components.items() if master == "cfr_slice"},
                   float(settings["slice_halo"]))
    if pins is not None:
        check_pin_pieces(report, layout, sizes, pins, "cfr_slice", "M5", "M6")

    centre = (max(box[3] for box, _, _ in south) + min(box[1] for box, _, _ in north)) / 2
    sides = {"west": "left", "east": "right", "south": "bottom", "north": "top"}
    wrong, far = [], []
    for name, pin in layout.pins.items():
        if pin["use"] != "SIGNAL" or not pin["place"]:
            continue
        bare = re.sub(r"\[\d+\]$", "", name)
        edge = next((sides[edge] for edge, prefixes in (("south", settings["south_pins"]), ("north", settings["north_pins"]),
                                                          ("east", settings["east_pins"]), ("west", settings["west_pins"]))
                     if any(re.fullmatch(glob_regex(prefix), bare) for prefix in prefixes.split())), None)
        if layout.side(pin["place"]) != edge:
            wrong.append(name)
        if edge in ("left", "right") and abs(pin["place"][1] - centre) > float(settings["side_pin_reach"]):
            far.append(name)
    report.check("pin edges", not wrong, f"{len(wrong)} pins off their edge" + (f", such as {wrong[0]}" if wrong else ""))
    report.check("west and east pins near the spine", not far,
                 f"{len(far)} pins more than {settings['side_pin_reach']} um from the spine's centre line" + (f", such as {far[0]}" if far else ""))
    offsets = []
    for name, pin in layout.pins.items():
        match = re.fullmatch(r"fab_in_data\[(\d+)\]", name)
        partner = layout.pins.get(f"fab_out_data[{match[1]}]") if match else None
        if partner and pin["place"] and partner["place"]:
            offsets.append(abs(pin["place"][0] - partner["place"][0]))
    report.check("fabric pins aligned", offsets and max(offsets) <= ROUNDING_UM,
                 f"{len(offsets)} bit pairs, largest x offset {max(offsets, default=0):.3f} um")
    layers = set(settings["pin_layers"].split())
    check_routing_layers(report, settings, layout, ROOT / "signoff/ofdm_cfr.limits.toml", layers)
    slice_chains = 2 * len(slices)
    own = settings["scan_chain_clocks"].split()
    # only the reset synchronizers of the top's RTL may stay plain, whatever the flow excludes
    synchronizers = re.findall(r"^\s*cfr_reset_sync\s+(\w+)", (ROOT / "rtl/ofdm_cfr.sv").read_text(), re.M)
    report.check("reset synchronizers", bool(synchronizers), f"{len(synchronizers)} in the RTL: {', '.join(synchronizers)}")
    check_scan(report, layout, slice_chains + sum(int(count) for count in own[1::2]), 0, [f"{name}.*" for name in synchronizers])


def check_kept_pins(report, layout, other_path):
    """West, south and east pins keep place and layer between the outlines; north pins keep their x."""
    other = Def(other_path)
    moved, shifted = [], []
    for name, pin in other.pins.items():
        if pin["use"] != "SIGNAL" or not pin["place"]:
            continue
        mine = layout.pins.get(name)
        if not mine or not mine["place"]:
            moved.append(name)
            continue
        if other.side(pin["place"]) == "top":
            if abs(mine["place"][0] - pin["place"][0]) > ROUNDING_UM or layout.side(mine["place"]) != "top":
                shifted.append(name)
        elif mine["place"] != pin["place"] or mine["layers"] != pin["layers"]:
            moved.append(name)
    report.check("kept edges", not moved, f"{len(moved)} west, south or east pins differ from {other_path}" + (f", such as {moved[0]}" if moved else ""))
    report.check("north pins", not shifted, f"{len(shifted)} north pins left their x or the north edge" + (f", such as {shifted[0]}" if shifted else ""))


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("level", choices=["cfr_slice", "ofdm_cfr"])
    parser.add_argument("def_file")
    parser.add_argument("--vars", required=True)
    parser.add_argument("--variant", default="full")
    parser.add_argument("--lef", action="append", default=[], help="further LEF files, such as the slice's abstract")
    parser.add_argument("--compare", help="the DEF of the other outline, whose kept pins must match")
    parser.add_argument("--outline", help="die width, full height and north strip, where the flow was given them")
    arguments = parser.parse_args()
    report = Report()
    try:
        settings = tcl_settings(arguments.vars)
        if arguments.outline:
            settings |= dict(zip(("die_width", "die_height", "north_strip"), arguments.outline.split()))
        sizes = lef_sizes([PLATFORM_LEF / name for name in LEFS] + arguments.lef)
        layout = Def(arguments.def_file)
        if arguments.level == "cfr_slice":
            check_utilization(report, layout, sizes, settings)
            check_slice(report, layout, settings, sizes)
        else:
            check_top(report, layout, settings, sizes, arguments.variant,
                      lef_supply_pins(arguments.lef, "cfr_slice", "M5") if arguments.lef else None)
            if arguments.compare:
                check_kept_pins(report, layout, arguments.compare)
    except (OSError, KeyError, TypeError, ValueError, IndexError) as error:
        report.check("input", False, f"cannot run: {error!r}")
    print(f"{'FAIL' if report.failed else 'PASS'}: {report.failed} of the floorplan and scan checks failed")
    return 1 if report.failed else 0


if __name__ == "__main__":
    sys.exit(main())
