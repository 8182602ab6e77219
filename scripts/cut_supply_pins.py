#!/usr/bin/env python3
"""Cut a block abstract's supply straps into pieces, one for each crossing of the level above's straps.

    cut_supply_pins.py ABSTRACT.lef --layer M5 --nets VDD VSS --pitch 5.4 --phase 0.105 --out BLOCK.lef

write_abstract_lef gives each supply strap of the block as one pin rectangle from end to end. An analysis
of the level above that takes the block's current at the middle of each of its pin shapes then draws the
whole strap's current from one point, where the block draws it along the whole strap from the rails that
cross it. Here each strap on LAYER that is longer than two pitches is cut across at PHASE + k * PITCH um
(the block's own coordinates), so that it becomes abutting rectangles of one pitch each: with the level
above's straps at that pitch and clear of the cuts, each piece holds one crossing, and an analysis that
feeds each piece at its middle draws the strap's current where the level above joins it. The pieces cover
exactly the strap; nothing else in the file changes. Cuts come no nearer than half a micron to a strap's
ends. The script fails if a named net has no strap on the layer to cut.
"""

import argparse
import math
import sys
from pathlib import Path

END_CLEARANCE_UM = 0.5


def fmt(value):
    return f"{value:.3f}"


def cut(text, layer, nets, pitch, phase):
    lines = text.splitlines(keepends=True)
    out, pin, current_layer, counts = [], None, None, {net: [0, 0] for net in nets}
    for line in lines:
        words = line.split()
        if words[:1] == ["PIN"] and len(words) > 1:
            pin, current_layer = words[1], None
        elif words[:1] == ["END"] and len(words) > 1 and words[1] == pin:
            pin = None
        elif words[:1] == ["LAYER"] and pin:
            current_layer = words[1].rstrip(";")
        if pin in nets and current_layer == layer and words[:1] == ["RECT"]:
            x0, y0, x1, y1 = (float(value) for value in words[1:5])
            vertical = (x1 - x0) < (y1 - y0)
            low, high = (y0, y1) if vertical else (x0, x1)
            if high - low > 2 * pitch:
                first = math.ceil((low + END_CLEARANCE_UM - phase) / pitch)
                cuts = [phase + k * pitch for k in range(first, math.floor((high - END_CLEARANCE_UM - phase) / pitch) + 1)]
                edges = [low] + cuts + [high]
                indent = line[:len(line) - len(line.lstrip())]
                for a, b in zip(edges, edges[1:]):
                    box = (x0, a, x1, b) if vertical else (a, y0, b, y1)
                    out.append(f"{indent}RECT  {' '.join(fmt(v) for v in box)} ;\n")
                counts[pin][0] += 1
                counts[pin][1] += len(edges) - 1
                continue
        out.append(line)
    missing = [net for net, (straps, _) in counts.items() if straps == 0]
    if missing:
        raise ValueError(f"no strap on {layer} longer than two pitches in pin {', '.join(missing)}")
    return "".join(out), counts


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("abstract")
    parser.add_argument("--layer", required=True)
    parser.add_argument("--nets", nargs="+", required=True)
    parser.add_argument("--pitch", type=float, required=True)
    parser.add_argument("--phase", type=float, required=True)
    parser.add_argument("--out", required=True)
    options = parser.parse_args()
    try:
        text, counts = cut(Path(options.abstract).read_text(), options.layer, set(options.nets), options.pitch, options.phase)
    except (OSError, ValueError) as error:
        print(f"cut_supply_pins: {error}", file=sys.stderr)
        return 1
    Path(options.out).write_text(text)
    for net, (straps, pieces) in sorted(counts.items()):
        print(f"{net}: {straps} straps on {options.layer} cut into {pieces} pieces, {options.pitch} um apart from {options.phase} um")
    return 0


if __name__ == "__main__":
    sys.exit(main())
