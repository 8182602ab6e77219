#!/usr/bin/env python3
"""Picture of a supply net's static drop over the die, from the flat sign-off's drop analysis.

Reads the voltage table that the sign-off's IR check writes for a net (one row for each supply pin of
each instance: instance, terminal, layer, x, y, voltage), takes the worst drop in each square bin of
the die, and writes a PNG in which colour runs from no drop (black) through blue, green and yellow to
the worst drop of the net (white); bins without a supply pin are grey. It prints the worst drop, where it lies, and the share of bins over
half of it. The PNG is written with zlib alone, so the script needs only NumPy.

    ir_map.py VDD.voltage.csv --width 896 --height 383.72 --volts 0.7 --out map.png [--bin 2]
"""

import argparse
import struct
import sys
import zlib

import numpy as np

# colour stops from no drop to the worst drop
STOPS = np.array([
    [0, 0, 0],
    [20, 40, 160],
    [0, 170, 90],
    [240, 220, 0],
    [255, 255, 255],
], dtype=float)
# bins with no supply pin, such as the inside of an SRAM, whose pins lie on its edge
EMPTY = [96, 96, 96]


def read_voltages(path):
    xs, ys, vs, names = [], [], [], []
    with open(path) as table:
        header = table.readline().strip().split(",")
        expected = ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]
        if header != expected:
            sys.exit(f"ir_map: {path}: header {header} is not {expected}")
        for number, line in enumerate(table, start=2):
            fields = line.rstrip("\n").rsplit(",", 5)
            if len(fields) != 6:
                sys.exit(f"ir_map: {path}:{number}: cannot read '{line.strip()}'")
            names.append(fields[0])
            xs.append(float(fields[3]))
            ys.append(float(fields[4]))
            vs.append(float(fields[5]))
    if not vs:
        sys.exit(f"ir_map: {path} holds no voltage")
    return np.array(xs), np.array(ys), np.array(vs), names


def colour(fraction):
    position = np.clip(fraction, 0, 1) * (len(STOPS) - 1)
    low = np.minimum(position.astype(int), len(STOPS) - 2)
    weight = (position - low)[..., None]
    return (STOPS[low] * (1 - weight) + STOPS[low + 1] * weight).astype(np.uint8)


def write_png(path, pixels):
    height, width, _ = pixels.shape
    raw = b"".join(b"\x00" + pixels[row].tobytes() for row in range(height))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    with open(path, "wb") as out:
        out.write(b"\x89PNG\r\n\x1a\n")
        out.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        out.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        out.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("voltages")
    parser.add_argument("--width", type=float, required=True, help="die width, um")
    parser.add_argument("--height", type=float, required=True, help="die height, um")
    parser.add_argument("--volts", type=float, required=True, help="nominal supply, V")
    parser.add_argument("--ground", action="store_true", help="the net is a ground: drop is the voltage itself")
    parser.add_argument("--bin", type=float, default=2.0, help="bin size, um")
    parser.add_argument("--scale", type=int, default=1, help="pixels per bin")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    xs, ys, vs, names = read_voltages(args.voltages)
    # a supply pin reads near the nominal voltage and a ground pin near zero; anything else is the wrong net
    # or the wrong flag
    low, high = (0.0, args.volts / 2) if args.ground else (args.volts / 2, args.volts + 1e-6)
    outside = int(((vs < low - 1e-6) | (vs > high)).sum())
    if outside:
        kind = "a ground" if args.ground else "a supply"
        sys.exit(f"ir_map: {outside} of {len(vs)} pins lie outside {low:g} to {high:g} V for {kind} net; "
                 f"is --ground right?")
    drop = vs if args.ground else args.volts - vs
    columns = int(np.ceil(args.width / args.bin))
    rows = int(np.ceil(args.height / args.bin))
    column = np.clip((xs / args.bin).astype(int), 0, columns - 1)
    row = np.clip((ys / args.bin).astype(int), 0, rows - 1)
    grid = np.full((rows, columns), -1.0)
    np.maximum.at(grid, (row, column), drop)

    worst = drop.max()
    at = int(drop.argmax())
    fraction = np.where(grid < 0, 0, grid / worst)
    pixels = colour(fraction)
    pixels[grid < 0] = EMPTY
    pixels = pixels[::-1]  # row 0 of the picture is the die's top edge
    if args.scale > 1:
        pixels = pixels.repeat(args.scale, axis=0).repeat(args.scale, axis=1)
    write_png(args.out, pixels)

    filled = grid >= 0
    print(f"ir_map: worst drop {worst * 1e3:.2f} mV ({100 * worst / args.volts:.2f}% of {args.volts} V) "
          f"at {names[at]} ({xs[at]:.2f}, {ys[at]:.2f}) um; {len(vs)} pins in {int(filled.sum())} bins "
          f"of {args.bin} um, {100 * (grid[filled] > worst / 2).mean():.1f}% of them over half the worst; "
          f"wrote {args.out}")


if __name__ == "__main__":
    main()
