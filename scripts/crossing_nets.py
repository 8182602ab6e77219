#!/usr/bin/env python3
"""The top's nets that cross a slice, and how the top's and the flat extraction load them.

The top's layout sees each slice as an abstract that obstructs M1 to M5, so its extraction finds no metal
under the top's wires over a slice; the flat layout has the slice's own wires there. This reads the routed
top's DEF for the length that each top net runs over a slice on each layer, and the two parasitics files of
the sign-off runs (the top's, and the flat layout's) for each net's total capacitance, and writes:

- a table by layer: the nets whose longest run over the slices lies on that layer, their count, length
  over slices, and the mean and worst difference of capacitance, flat less top;
- the capacitance that each micron of wire over a slice adds on each layer, fitted by least squares over
  the nets that stay in the top (nets that enter a slice carry the slice's inner wire in the flat file and
  are left out of the fit and of the table's differences).

--list writes the names of the crossing nets that stay in the top, for flow/crossing_delays.tcl; with
--top-delays and --flat-delays, its two outputs (the delay of each such net on the sign-off runs'
parasitics of the two levels and on the flat extraction), the table adds the mean and worst difference of
delay.

Usage: crossing_nets.py TOP.def --lef SLICE.lef --top-spef TOP.spef --flat-spef FLAT.spef [--list OUT.txt]
           [--top-delays F --flat-delays F] [--table OUT.rst] [--nets OUT.tsv]
"""
import argparse
import re
import sys
from collections import defaultdict

import numpy

LAYERS = ["M2", "M3", "M4", "M5", "M6", "M7"]


def slice_size(lef_path, master):
    in_macro = False
    with open(lef_path) as lef:
        for line in lef:
            words = line.split()
            if words[:2] == ["MACRO", master]:
                in_macro = True
            elif in_macro and words[:1] == ["SIZE"]:
                return float(words[1]), float(words[3])
    sys.exit(f"crossing_nets: no SIZE of {master} in {lef_path}")


POINT = r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\)"
SEGMENT = re.compile(r"(?:ROUTED|NEW)\s+(\w+)\s+(?:TAPER\s+|TAPERRULE\s+\S+\s+)?" + POINT + r"(?:\s*" + POINT + r")?")


def read_def(path, master, size):
    """Slice boxes in microns, and for each net its wires' length over the slices by layer."""
    units = 1000
    boxes = []
    over = defaultdict(lambda: defaultdict(float))
    enters = set()
    section = None
    net = None
    with open(path) as def_file:
        for line in def_file:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif line.startswith("COMPONENTS"):
                section = "components"
            elif line.startswith("NETS"):
                section = "nets"
                if len(boxes) == 0:
                    sys.exit(f"crossing_nets: no {master} in {path}")
            elif line.startswith("END "):
                section = None
            elif section == "components":
                match = re.match(rf"\s*- (\S+) {master} \+ \w+ \( (-?\d+) (-?\d+) \) (\w+)", line)
                if match:
                    x, y = int(match[2]) / units, int(match[3]) / units
                    turned = match[4] in ("E", "W", "FE", "FW")
                    width, height = (size[1], size[0]) if turned else size
                    boxes.append((x, y, x + width, y + height))
            elif section == "nets":
                stripped = line.strip()
                if stripped.startswith("- "):
                    net = stripped.split()[1].replace("\\", "")
                if re.search(r"\(\s*g_slice\S*u_slice\s", line):
                    enters.add(net)
                match = SEGMENT.search(line)
                if not match or match[4] is None:
                    continue
                layer = match[1]
                x1, y1 = int(match[2]), int(match[3])
                x2 = x1 if match[4] == "*" else int(match[4])
                y2 = y1 if match[5] == "*" else int(match[5])
                x1, y1, x2, y2 = (value / units for value in (x1, y1, x2, y2))
                for left, bottom, right, top in boxes:
                    if y1 == y2 and bottom < y1 < top:
                        length = min(max(x1, x2), right) - max(min(x1, x2), left)
                    elif x1 == x2 and left < x1 < right:
                        length = min(max(y1, y2), top) - max(min(y1, y2), bottom)
                    else:
                        continue
                    if length > 0:
                        over[net][layer] += length
    return boxes, over, enters


def spef_caps(path, keep):
    """Total capacitance in fF of the nets named in keep."""
    names = {}
    caps = {}
    unit = 1.0
    state = "head"
    with open(path) as spef:
        for line in spef:
            if state == "head":
                if line.startswith("*C_UNIT"):
                    value, name = line.split()[1:3]
                    unit = float(value) * {"PF": 1e3, "FF": 1.0}[name.upper()]
                elif line.startswith("*NAME_MAP"):
                    state = "map"
                continue
            if state == "map":
                if line.startswith("*D_NET") or line.startswith("*PORTS"):
                    state = "nets"
                else:
                    words = line.split(None, 1)
                    if len(words) == 2:
                        names[words[0]] = words[1].strip().replace("\\", "")
                    continue
            if line.startswith("*D_NET"):
                _, key, total = line.split()[:3]
                name = names.get(key, key)
                if name in keep:
                    caps[name] = float(total) * unit
    return caps


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("def_file")
    parser.add_argument("--lef", required=True)
    parser.add_argument("--master", default="cfr_slice")
    parser.add_argument("--top-spef", required=True)
    parser.add_argument("--flat-spef", required=True)
    parser.add_argument("--list", help="names of the crossing nets that stay in the top, to be timed")
    parser.add_argument("--top-delays", help="net and delay in ps on the two levels' parasitics, tab-separated")
    parser.add_argument("--flat-delays", help="net and delay in ps on the flat extraction, tab-separated")
    parser.add_argument("--title", default="")
    parser.add_argument("--table")
    parser.add_argument("--nets")
    args = parser.parse_args()

    size = slice_size(args.lef, args.master)
    boxes, over, enters = read_def(args.def_file, args.master, size)
    crossing = {net for net, lengths in over.items() if sum(lengths.values()) > 0}
    top = spef_caps(args.top_spef, crossing)
    flat = spef_caps(args.flat_spef, crossing)
    missing = [net for net in crossing if net not in top or net not in flat]
    if missing:
        sys.exit(f"crossing_nets: {len(missing)} crossing nets lack a parasitic in one of the files, such as {missing[0]}")
    kept = sorted(crossing - enters)
    if args.list:
        with open(args.list, "w") as out:
            out.write(f"# generated by scripts/crossing_nets.py from {args.def_file}: top nets over a slice that stay in the top\n")
            out.writelines(f"{net}\n" for net in kept)
    delays = {}
    if bool(args.top_delays) != bool(args.flat_delays):
        sys.exit("crossing_nets: give both --top-delays and --flat-delays, or neither")
    if args.top_delays:
        read = [{}, {}]
        for index, path in enumerate((args.top_delays, args.flat_delays)):
            with open(path) as table:
                for line in table:
                    words = line.rstrip("\n").split("\t")
                    if line.startswith("#") or len(words) != 2:
                        continue
                    read[index][words[0].replace("\\", "")] = None if words[1] == "-" else float(words[1])
        for net in kept:
            if net not in read[0] or net not in read[1]:
                sys.exit(f"crossing_nets: net {net} is missing from {args.top_delays} or {args.flat_delays}")
            if (read[0][net] is None) != (read[1][net] is None):
                sys.exit(f"crossing_nets: net {net} is timed on one set of parasitics only")
            if read[0][net] is not None:
                delays[net] = (read[0][net], read[1][net])

    # capacitance added per micron over a slice, by layer, fitted over the nets that stay in the top
    used = [layer for layer in LAYERS if any(over[net].get(layer, 0) > 0 for net in kept)]
    matrix = numpy.array([[over[net].get(layer, 0.0) for layer in used] for net in kept])
    extra = numpy.array([flat[net] - top[net] for net in kept])
    fit, *_ = numpy.linalg.lstsq(matrix, extra, rcond=None)
    residual = extra - matrix @ fit

    rows = []
    for layer in LAYERS:
        nets = [net for net in crossing if max(over[net], key=over[net].get) == layer]
        if not nets:
            continue
        own = [net for net in nets if net not in enters]
        differences = [flat[net] - top[net] for net in own]
        delay_differences = [delays[net][1] - delays[net][0] for net in own if net in delays]
        rows.append((layer, len(nets), len(nets) - len(own), sum(sum(over[net].values()) for net in nets),
                     sum(over[net][layer] for net in nets),
                     numpy.mean(differences) if differences else 0.0, max(differences, default=0.0),
                     numpy.mean(delay_differences) if delay_differences else None,
                     max(delay_differences, default=None)))

    lines = []
    if args.title:
        lines += [args.title, ""]
    lines += [f"{len(crossing)} top nets run over a slice, {len(enters & crossing)} of them into a slice's pin; "
              f"{len(boxes)} slices; capacitance from the top's and the flat extraction, fF"
              + ("; delay of the driver and wire to the latest load, on the two levels' parasitics and on the flat "
                 f"extraction (func, SS), ps, for the {len(delays)} of {len(kept)} nets that stay in the top and that "
                 "a timed path crosses" if delays else ""), ""]
    header = ["layer", "nets", "into a slice", "over slices um", "on the layer um", "mean dC fF", "worst dC fF"]
    if delays:
        header += ["mean dt ps", "worst dt ps"]
    table = [header]
    for layer, count, into, length, on_layer, mean, worst, mean_t, worst_t in rows:
        row = [layer, str(count), str(into), f"{length:.0f}", f"{on_layer:.0f}", f"{mean:+.2f}", f"{worst:+.2f}"]
        if delays:
            row += [f"{mean_t:+.1f}" if mean_t is not None else "-", f"{worst_t:+.1f}" if worst_t is not None else "-"]
        table.append(row)
    widths = [max(len(row[i]) for row in table) for i in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines.append(rule)
    lines.append("  ".join(cell.ljust(width) for cell, width in zip(table[0], widths)))
    lines.append(rule)
    for row in table[1:]:
        lines.append("  ".join(cell.ljust(width) for cell, width in zip(row, widths)))
    lines.append(rule)
    lines += ["", "Capacitance that a micron of wire over a slice adds, fitted over "
              f"{len(kept)} nets that stay in the top (residual rms {numpy.sqrt(numpy.mean(residual ** 2)):.2f} fF, "
              f"worst {residual.min():+.2f}/{residual.max():+.2f} fF):", ""]
    lines += [f"    {layer}: {value * 1000:+.1f} aF/um" for layer, value in zip(used, fit)]
    text = "\n".join(lines) + "\n"
    print(text, end="")
    if args.table:
        with open(args.table, "w") as out:
            out.write(text)
    if args.nets:
        with open(args.nets, "w") as out:
            out.write("net\tinto_slice\t" + "\t".join(f"{layer}_um" for layer in LAYERS) + "\ttop_fF\tflat_fF\n")
            for net in sorted(crossing):
                out.write(f"{net}\t{int(net in enters)}\t" + "\t".join(f"{over[net].get(layer, 0.0):.2f}" for layer in LAYERS)
                          + f"\t{top[net]:.3f}\t{flat[net]:.3f}\n")


if __name__ == "__main__":
    main()
