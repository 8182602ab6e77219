#!/usr/bin/env python3
"""Trace the scan chains of a stitched netlist and write the plusargs of its shift simulation."""

import argparse
import re
import sys
from pathlib import Path

SCAN_CELL = re.compile(r"SDFH")
BUFFER_CELL = re.compile(r"^(BUF|HB)")
INVERTER_CELL = re.compile(r"^(INV|CKINV)")
THRESHOLD = re.compile(r"_ASAP7_75t_(L|SL|SRAM)\b")

INSTANCE = re.compile(r"^\s*([A-Za-z_][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\((.*)\)\s*;\s*$", re.S)
CONNECTION = re.compile(r"\.([A-Za-z0-9_]+)\s*\(\s*([^()]*?)\s*\)")


def module_text(text, top):
    start = re.search(rf"^module\s+{re.escape(top)}\b", text, re.M)
    if start is None:
        sys.exit(f"scan_shift: no module {top}")
    end = text.find("endmodule", start.end())
    return text[start.end():end]


def instances(body):
    # statements end with ';', and instance statements hold port connections in parentheses
    for statement in body.split(";"):
        statement = statement.strip()
        if not statement or statement.startswith(("input", "output", "wire", "assign", "//")):
            continue
        found = INSTANCE.match(statement + ";")
        if found is None:
            continue
        cell, name, ports = found.groups()
        pins = {pin: net.strip() for pin, net in CONNECTION.findall(ports)}
        yield cell, name.strip(), pins


def output_pins(cell):
    if SCAN_CELL.search(cell):
        return {"QN"}
    if cell.startswith("TIE"):
        return {"H", "L"}
    if cell.startswith("ICG"):
        return {"GCLK"}
    if cell.startswith("FA") or cell.startswith("HA"):
        return {"CON", "SN"}
    if cell.startswith("fakeram"):
        return {"rd_out"}
    return {"Y"}


# each chain is followed back from scan_out through buffers, inverters and the SI to QN path of its flops,
# and every scan flop must lie on exactly one chain
def trace(netlist, top, chain_count):
    body = module_text(netlist, top)
    drivers = {}
    scan_flops = set()
    for cell, name, pins in instances(body):
        if SCAN_CELL.search(cell):
            scan_flops.add(name)
        for pin, net in pins.items():
            if pin in output_pins(cell):
                drivers[net] = (cell, name, pins)

    # nets that only an assign statement joins to a port
    aliases = dict(re.findall(r"assign\s+(\S+)\s*=\s*(\S+)\s*;", body))

    chains = []
    seen = {}
    for chain in range(chain_count):
        net = f"scan_out[{chain}]"
        length = 0
        inversions = 0
        while net != f"scan_in[{chain}]":
            net = aliases.get(net, net)
            if net == f"scan_in[{chain}]":
                break
            if net not in drivers:
                sys.exit(f"scan_shift: chain {chain} ends at net {net}, which nothing drives, after {length} flops")
            cell, name, pins = drivers[net]
            if SCAN_CELL.search(cell):
                if name in seen:
                    sys.exit(f"scan_shift: {name} lies on chains {seen[name]} and {chain}")
                seen[name] = chain
                length += 1
                inversions += 1
                net = pins.get("SI", "")
            elif BUFFER_CELL.search(cell):
                net = pins["A"]
            elif INVERTER_CELL.search(cell):
                inversions += 1
                net = pins["A"]
            else:
                sys.exit(f"scan_shift: chain {chain} passes through {cell} {name} after {length} flops")
        chains.append((length, inversions % 2))

    missing = scan_flops - set(seen)
    if missing:
        sys.exit(f"scan_shift: {len(missing)} scan flops are on no chain, such as {sorted(missing)[0]}")
    return chains, len(scan_flops)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist", type=Path)
    parser.add_argument("--top", required=True)
    parser.add_argument("--chains", type=int, required=True)
    parser.add_argument("--out", type=Path, required=True)
    arguments = parser.parse_args()

    text = arguments.netlist.read_text()
    chains, flops = trace(text, arguments.top, arguments.chains)

    # the kit models only the RVT cells, whose function the other thresholds share
    arguments.out.mkdir(parents=True, exist_ok=True)
    (arguments.out / "netlist.v").write_text(THRESHOLD.sub("_ASAP7_75t_R", text))
    words = [f"+chains={len(chains)}"]
    for chain, (length, inverted) in enumerate(chains):
        words += [f"+length{chain}={length}", f"+invert{chain}={inverted}"]
        print(f"chain {chain}: {length} flops, {'inverting' if inverted else 'not inverting'}")
    (arguments.out / "chains.args").write_text(" ".join(words) + "\n")
    print(f"{flops} scan flops on {len(chains)} chains")


if __name__ == "__main__":
    main()
