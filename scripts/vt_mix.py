#!/usr/bin/env python3
"""Count the cells of a netlist by threshold flavour and hold SLVT to its share of all cells."""

import argparse
import re
import sys
from collections import Counter

FLAVOURS = {"R": "RVT", "L": "LVT", "SL": "SLVT", "SRAM": "SRAM"}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("--slvt-max-pct", type=float, default=35.0)
    arguments = parser.parse_args()
    text = open(arguments.netlist).read()
    # fillers, decaps and taps carry no logic and would dilute the share in a routed netlist
    cells = re.findall(r"^\s*(\w+)_ASAP7_75t_(R|L|SL|SRAM)\s", text, re.M)
    counts = Counter(FLAVOURS[end] for base, end in cells if not re.match(r"(FILLER|DECAP|TAPCELL)", base))
    total = sum(counts.values())
    if not total:
        print(f"{arguments.netlist}: no ASAP7 cells found")
        return 1
    for name in ("RVT", "LVT", "SLVT", "SRAM"):
        print(f"{name:5} {counts[name]:7} {100 * counts[name] / total:5.1f}%")
    share = 100 * counts["SLVT"] / total
    verdict = "within" if share <= arguments.slvt_max_pct else "over"
    print(f"SLVT {share:.1f}% of {total} cells, {verdict} the limit of {arguments.slvt_max_pct:g}%")
    return 0 if share <= arguments.slvt_max_pct else 1


if __name__ == "__main__":
    sys.exit(main())
