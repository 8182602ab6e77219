#!/usr/bin/env python3
"""Compare the signal pins of the top's abstract in both outlines.

    compare_lef_pins.py FULL.lef REDUCED.lef

West, south and east pins must have the same shapes and layers in both. A north pin keeps its x and
layer and sits on the north edge of its own outline. Prints PASS or FAIL for each check and exits 1
if any fails or a file cannot be read.
"""

import re
import sys

TOLERANCE_UM = 0.005


def read_abstract(path):
    """Die size and the shapes of each signal pin, as (layer, x0, y0, x1, y1) in um."""
    text = open(path).read()
    size = re.search(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", text, re.M)
    if not size:
        raise ValueError(f"{path}: no SIZE")
    pins = {}
    for match in re.finditer(r"^\s*PIN\s+(\S+)\s*\n(.*?)^\s*END\s+\1\s*$", text, re.M | re.S):
        name, body = match[1], match[2]
        use = re.search(r"^\s*USE\s+(\w+)", body, re.M)
        if use and use[1] in ("POWER", "GROUND"):
            continue
        shapes = []
        layer = None
        for line in body.splitlines():
            words = line.split()
            if words[:1] == ["LAYER"]:
                layer = words[1]
            elif words[:1] == ["RECT"]:
                if layer is None:
                    raise ValueError(f"{path}: pin {name} has a shape before its layer")
                shapes.append((layer, *(float(value) for value in words[1:5])))
        if not shapes:
            raise ValueError(f"{path}: pin {name} has no shape")
        pins[name] = sorted(shapes)
    if not pins:
        raise ValueError(f"{path}: no signal pin")
    return float(size[1]), float(size[2]), pins


def near(first, second):
    return abs(first - second) <= TOLERANCE_UM


def main():
    if len(sys.argv) != 3:
        print(__doc__)
        return 2
    failed = 0

    def check(name, passed, detail):
        nonlocal failed
        failed += not passed
        print(f"{'PASS' if passed else 'FAIL'}  {name}: {detail}")

    try:
        full_width, full_height, full = read_abstract(sys.argv[1])
        reduced_width, reduced_height, reduced = read_abstract(sys.argv[2])
    except (OSError, ValueError, IndexError) as error:
        check("input", False, f"cannot run: {error}")
        return 1

    check("pin set", set(full) == set(reduced), f"{len(full)} signal pins in the full abstract, {len(reduced)} in the reduced one")
    check("die width", near(full_width, reduced_width), f"{full_width} and {reduced_width} um")
    moved, shifted, north = [], [], 0
    for name, shapes in full.items():
        other = reduced.get(name)
        if other is None:
            continue
        on_north = all(near(shape[4], full_height) for shape in shapes)
        if not on_north:
            if len(other) != len(shapes) or any(
                    a[0] != b[0] or not all(near(p, q) for p, q in zip(a[1:], b[1:])) for a, b in zip(shapes, other)):
                moved.append(name)
            continue
        north += 1
        if len(other) != len(shapes) or any(
                a[0] != b[0] or not near(a[1], b[1]) or not near(a[3], b[3]) or not near(b[4], reduced_height)
                for a, b in zip(shapes, other)):
            shifted.append(name)
    check("kept edges", not moved, f"{len(full) - north - len(moved)} west, south and east pins equal"
          + (f", {len(moved)} differ, such as {moved[0]}" if moved else ""))
    check("north pins", not shifted, f"{north - len(shifted)} north pins keep x and layer on the new edge"
          + (f", {len(shifted)} do not, such as {shifted[0]}" if shifted else ""))
    print(f"{'FAIL' if failed else 'PASS'}: {failed} of the pin comparisons failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
