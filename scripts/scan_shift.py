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
PORT = re.compile(r"^\s*(input|output)\s+(?:\[(\d+):(\d+)\]\s*)?([A-Za-z_][A-Za-z0-9_]*)\s*;", re.M)
PART_SELECT = re.compile(r"^([A-Za-z_][A-Za-z0-9_]*)\[(\d+):(\d+)\]$")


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


def ports(body):
    return {name: (direction, int(msb or 0), int(lsb or 0)) for direction, msb, lsb, name in PORT.findall(body)}


# a concatenation lists its bits from the most significant one, and the result is indexed from bit 0
def bits(connection):
    parts = connection[1:-1].split(",") if connection.startswith("{") else [connection]
    result = []
    for part in parts:
        part = part.strip()
        found = PART_SELECT.match(part)
        if found:
            name, msb, lsb = found.group(1), int(found.group(2)), int(found.group(3))
            step = -1 if msb >= lsb else 1
            result += [f"{name}[{index}]" for index in range(msb, lsb + step, step)]
        else:
            result.append(part)
    return result[::-1]


class Block:
    def __init__(self, name, text, chains):
        self.text = text
        self.chains = chains
        self.outputs = {port for port, (direction, _, _) in ports(module_text(text, name)).items() if direction == "output"}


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


# each chain is followed back from scan_out through buffers, inverters, the SI to QN path of its flops and
# the chains of hardened blocks, and every scan flop and every block chain must lie on exactly one chain
def trace(netlist, top, chain_count, blocks=None):
    blocks = blocks or {}
    body = module_text(netlist, top)
    drivers = {}
    scan_flops = set()
    block_chains = set()
    for cell, name, pins in instances(body):
        if cell in blocks:
            for pin in ("scan_in", "scan_out"):
                if len(bits(pins.get(pin, ""))) != len(blocks[cell].chains):
                    sys.exit(f"scan_shift: {pin} of {cell} {name} is not connected bit by bit")
            for pin, net in pins.items():
                if pin in blocks[cell].outputs:
                    for bit, bit_net in enumerate(bits(net)):
                        drivers[bit_net] = (cell, name, pins, pin, bit)
            block_chains.update((name, chain) for chain in range(len(blocks[cell].chains)))
            continue
        if SCAN_CELL.search(cell):
            scan_flops.add(name)
        for pin, net in pins.items():
            if pin in output_pins(cell):
                drivers[net] = (cell, name, pins, pin, 0)

    # nets that only an assign statement joins to a port
    aliases = dict(re.findall(r"assign\s+(\S+)\s*=\s*(\S+)\s*;", body))

    chains = []
    seen = {}
    seen_blocks = {}
    for chain in range(chain_count):
        net = f"scan_out[{chain}]"
        length = 0
        inversions = 0
        route = []
        while net != f"scan_in[{chain}]":
            net = aliases.get(net, net)
            if net == f"scan_in[{chain}]":
                break
            if net.startswith("scan_in["):
                sys.exit(f"scan_shift: chain {chain} starts at {net} and has {length} flops from there")
            if net not in drivers:
                sys.exit(f"scan_shift: chain {chain} ends at net {net}, which nothing drives, after {length} flops")
            cell, name, pins, pin, bit = drivers[net]
            if cell in blocks:
                if pin != "scan_out":
                    sys.exit(f"scan_shift: chain {chain} passes through {pin}[{bit}] of {cell} {name} after {length} flops")
                if (name, bit) in seen_blocks:
                    sys.exit(f"scan_shift: chain {bit} of {name} lies on chains {seen_blocks[name, bit]} and {chain}")
                seen_blocks[name, bit] = chain
                block_length, block_inverted = blocks[cell].chains[bit]
                length += block_length
                inversions += block_inverted
                route.append(name.lstrip("\\") + f" chain {bit}")
                net = bits(pins["scan_in"])[bit]
            elif SCAN_CELL.search(cell):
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
        chains.append((length, inversions % 2, route[::-1]))

    missing = scan_flops - set(seen)
    if missing:
        sys.exit(f"scan_shift: {len(missing)} scan flops are on no chain, such as {sorted(missing)[0]}")
    missing = block_chains - set(seen_blocks)
    if missing:
        name, bit = sorted(missing)[0]
        sys.exit(f"scan_shift: {len(missing)} block chains are on no chain, such as chain {bit} of {name}")
    return chains, len(scan_flops)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist", type=Path)
    parser.add_argument("--top", required=True)
    parser.add_argument("--chains", type=int, required=True)
    parser.add_argument("--block", action="append", default=[], metavar="MODULE=NETLIST",
                        help="a hardened block instantiated in the top, traced from its own netlist")
    parser.add_argument("--out", type=Path, required=True)
    arguments = parser.parse_args()

    # block chains first, each from scan_out[n] of the block back to its scan_in[n]
    blocks = {}
    for block in arguments.block:
        name, _, block_netlist = block.partition("=")
        block_text = Path(block_netlist).read_text()
        block_ports = ports(module_text(block_text, name))
        if "scan_in" not in block_ports:
            sys.exit(f"scan_shift: {name} has no scan_in port")
        _, msb, lsb = block_ports["scan_in"]
        block_chains, block_flops = trace(block_text, name, abs(msb - lsb) + 1)
        blocks[name] = Block(name, block_text, [(length, inverted) for length, inverted, _ in block_chains])
        for chain, (length, inverted, _) in enumerate(block_chains):
            print(f"{name} chain {chain}: {length} flops, {'inverting' if inverted else 'not inverting'}")
        print(f"{block_flops} scan flops on {len(block_chains)} chains of {name}")

    text = arguments.netlist.read_text()
    chains, flops = trace(text, arguments.top, arguments.chains, blocks)

    # the kit models only the RVT cells, whose function the other thresholds share
    arguments.out.mkdir(parents=True, exist_ok=True)
    netlists = [text] + [block.text for block in blocks.values()]
    (arguments.out / "netlist.v").write_text(THRESHOLD.sub("_ASAP7_75t_R", "\n".join(netlists)))
    words = [f"+chains={len(chains)}"]
    for chain, (length, inverted, route) in enumerate(chains):
        words += [f"+length{chain}={length}", f"+invert{chain}={inverted}"]
        through = f", through {', '.join(route)}" if route else ""
        print(f"chain {chain}: {length} flops, {'inverting' if inverted else 'not inverting'}{through}")
    (arguments.out / "chains.args").write_text(" ".join(words) + "\n")
    segments = sum(len(route) for _, _, route in chains)
    if segments:
        print(f"{flops} scan flops and {segments} block chains on {len(chains)} chains")
    else:
        print(f"{flops} scan flops on {len(chains)} chains")


if __name__ == "__main__":
    main()
