#!/usr/bin/env python3
"""Check the hand-off views of one level against its routed DEF and the timing of its constraints.

    handoff_check.py build/flow/handoff/cfr_slice --level cfr_slice --def build/flow/cfr_slice/7_eco.def \
      --netlist build/flow/cfr_slice/7_eco.v --logs build/flow/handoff/logs/cfr_slice

Every check prints one line, PASS or FAIL, and the script exits 1 if any fails or cannot run.
"""

import argparse
import hashlib
import re
import sys
from pathlib import Path

import klayout.db as kdb

CORNERS = ["SS", "TT", "FF"]
MODES = ["func", "shift"]
# the kit's SRAMs are abstracts, with a LEF and a typical Liberty but no layout
SRAMS = ["fakeram_256x128", "fakeram7_256x32"]
TOLERANCE_UM = 0.0005
SDC_COMMANDS = {
    "current_design", "create_clock", "create_generated_clock", "set_clock_uncertainty", "set_clock_latency",
    "set_clock_transition", "set_propagated_clock", "set_clock_groups", "set_input_delay", "set_output_delay",
    "set_load", "set_driving_cell", "set_input_transition", "set_case_analysis", "set_timing_derate",
    "set_max_delay", "set_min_delay", "set_false_path", "set_multicycle_path", "set_max_transition",
    "set_max_capacitance", "set_max_fanout", "set_disable_timing", "set_units",
}
SDC_QUERIES = {"get_ports", "get_pins", "get_clocks", "get_cells", "get_nets", "get_lib_cells", "list"}


class Report:
    def __init__(self):
        self.failed = 0

    def check(self, name, passed, detail):
        self.failed += not passed
        print(f"{'PASS' if passed else 'FAIL'}  {name}: {detail}")


def read_def(path):
    """Die size in um, the pins as {name: (use, layer, (x1, y1, x2, y2))}, and the count of each SRAM placed."""
    text = Path(path).read_text()
    units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M)[1])
    die = [int(value) / units for value in re.search(r"^DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text, re.M).groups()]
    section = text[text.index("\nPINS "):text.index("\nEND PINS")]
    pins = {}
    for entry in section.split("\n    - ")[1:]:
        name = entry.split()[0]
        use = re.search(r"\+ USE (\w+)", entry)[1]
        if use in ("POWER", "GROUND"):
            pins[name] = (use, None, None)
            continue
        layer = re.search(r"\+ LAYER (\S+) \( (\S+) (\S+) \) \( (\S+) (\S+) \)", entry)
        place = re.search(r"\+ (?:FIXED|PLACED) \( (\S+) (\S+) \) (\w+)", entry)
        if not layer or not place or place[3] != "N":
            pins[name] = (use, None, "unreadable")
            continue
        x, y = int(place[1]), int(place[2])
        box = [int(value) for value in layer.groups()[1:]]
        pins[name] = (use, layer[1], tuple(round((value + (x, y)[i % 2]) / units, 4) for i, value in enumerate(box)))
    srams = {name: len(re.findall(rf"^\s*- \S+ {name} ", text, re.M)) for name in SRAMS}
    return (die[2] - die[0], die[3] - die[1]), pins, srams


def check_files(report, folder, level):
    expected = {f"{level}.gds", f"{level}.lef", f"{level}.v"}
    expected |= {f"{level}_{corner}.{kind}" for corner in CORNERS for kind in ("lib", "spef")}
    expected |= {f"{level}_{mode}_{corner}.sdc" for mode in MODES for corner in CORNERS}
    present = {path.name for path in folder.iterdir()}
    missing = sorted(expected - present)
    extra = sorted(present - expected)
    empty = sorted(name for name in expected & present if (folder / name).stat().st_size == 0)
    report.check("files", not missing and not extra and not empty,
                 f"{len(expected & present)} of {len(expected)} views" + "".join(
                     f"; {label} {', '.join(names)}" for label, names in
                     (("missing", missing), ("unexpected", extra), ("empty", empty)) if names))
    return not missing


def master_name(name):
    """A cell's name without the suffix that a stream merge gives a second copy of it (AND2x2_ASAP7_75t_L$1)."""
    return re.sub(r"\$\d+$", "", name)


def cell_digest(layout, cell):
    """A digest of a cell's own shapes and placements, independent of their order in the stream."""
    items = []
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        items.extend(f"{info.layer}/{info.datatype} {shape}" for shape in cell.shapes(index).each())
    items.extend(f"{master_name(layout.cell(instance.cell_index).name)} {instance.trans} {instance.size()}"
                 for instance in cell.each_inst())
    items.sort()
    return hashlib.sha256("\n".join(items).encode()).hexdigest(), len(items)


def check_gds(report, path, level, die, srams, block_gds):
    layout = kdb.Layout()
    layout.read(str(path))
    tops = [cell.name for cell in layout.top_cells()]
    report.check("gds top cell", tops == [level], f"{', '.join(tops)}")
    top = layout.cell(level)
    if top is None:
        return
    box = top.dbbox()
    size = (box.width(), box.height())
    report.check("gds outline", box.left == 0 and box.bottom == 0 and all(abs(a - b) < TOLERANCE_UM for a, b in zip(size, die)),
                 f"{box} against the DEF's {die[0]:g} x {die[1]:g} um")

    for name in SRAMS:
        cell = layout.cell(name)
        if cell is None:
            report.check(f"gds {name}", False, "no cell of that name")
            continue
        shapes = sum(cell.shapes(index).size() for index in layout.layer_indexes())
        parents = {}
        for instance in cell.each_parent_inst():
            parent = layout.cell(instance.parent_cell_index()).name
            parents[parent] = parents.get(parent, 0) + instance.inst().size()
        placed = parents.get(level, 0) if srams[name] else sum(parents.values())
        report.check(f"gds {name}", shapes == 0 and cell.child_cells() == 0 and placed == (srams[name] or placed) and placed > 0,
                     f"empty cell ({shapes} shapes) placed {', '.join(f'{count} times in {parent}' for parent, count in parents.items())}"
                     + (f", the DEF places {srams[name]}" if srams[name] else ""))

    empty = [cell.name for cell in layout.each_cell() if cell.is_empty() and cell.name not in SRAMS]
    report.check("gds cell layouts", not empty, f"{layout.cells()} cells, empty ones besides the SRAMs: {', '.join(empty) or 'none'}")

    if block_gds:
        block_layout = kdb.Layout()
        block_layout.read(str(block_gds))
        block = block_layout.top_cell()
        merged = layout.cell(block.name)
        if merged is None:
            report.check("gds merged block", False, f"no cell {block.name}")
            return
        ours, count = cell_digest(layout, merged)
        theirs, block_count = cell_digest(block_layout, block)
        placed = sum(1 for instance in top.each_inst() if instance.cell_index == merged.cell_index())
        report.check("gds merged block", ours == theirs,
                     f"{block.name} holds {count} shapes and placements, {block_count} in {block_gds.name}, placed {placed} times")

        # The merge keeps the block's own copy of each kit cell under a new name, which must equal the original.
        copies = [cell for cell in layout.each_cell() if master_name(cell.name) != cell.name]
        differing = [cell.name for cell in copies
                     if layout.cell(master_name(cell.name)) is None
                     or cell_digest(layout, cell)[0] != cell_digest(layout, layout.cell(master_name(cell.name)))[0]]
        report.check("gds renamed copies", not differing,
                     f"{len(copies)} cells carry a second copy under a $ suffix (such as "
                     f"{copies[0].name if copies else 'none'}), {len(copies) - len(differing)} equal to their original"
                     + (f"; differing {differing[:5]}" if differing else ""))


def check_lef(report, path, level, die, pins):
    text = path.read_text()
    macro = re.search(r"^MACRO (\S+)", text, re.M)
    size = re.search(r"^\s*SIZE (\S+) BY (\S+) ;", text, re.M)
    report.check("lef macro", macro and macro[1] == level and size and abs(float(size[1]) - die[0]) < TOLERANCE_UM
                 and abs(float(size[2]) - die[1]) < TOLERANCE_UM,
                 f"{macro[1] if macro else 'none'}, {size[1] if size else '?'} x {size[2] if size else '?'} um")
    shapes = {}
    for match in re.finditer(r"^  PIN (\S+)\n(.*?)^  END \1", text, re.M | re.S):
        layer = re.search(r"LAYER (\S+) ;\s+RECT\s+(\S+) (\S+) (\S+) (\S+) ;", match[2])
        shapes[match[1]] = (layer[1], tuple(round(float(value), 4) for value in layer.groups()[1:])) if layer else None
    missing = sorted(set(pins) - set(shapes))
    extra = sorted(set(shapes) - set(pins))
    report.check("lef pins", not missing and not extra,
                 f"{len(shapes)} pins, the DEF has {len(pins)}" + (f"; missing {missing[:5]}" if missing else "")
                 + (f"; not in the DEF {extra[:5]}" if extra else ""))
    moved = [name for name, (use, layer, box) in pins.items()
             if box == "unreadable" or layer and name in shapes and (
                 shapes[name] is None or shapes[name][0] != layer
                 or any(abs(a - b) > TOLERANCE_UM for a, b in zip(shapes[name][1], box)))]
    signals = sum(1 for use, layer, box in pins.values() if use not in ("POWER", "GROUND"))
    report.check("lef pin shapes", not moved,
                 f"{signals - len(moved)} of {signals} signal pins on the DEF's layer and rectangle"
                 + (f"; differing {moved[:5]}" if moved else ""))


def check_liberty(report, path, level, corner, pins):
    text = path.read_text()
    library = re.search(r"^library \((\S+)\)", text, re.M)
    cell = re.search(r'^\s*cell \("([^"]+)"\)', text, re.M)
    names = set(re.findall(r'^\s*(?:pg_)?pin\s*\("([^"]+)"\)', text, re.M))
    arcs = len(re.findall(r"^\s*timing\s*\(", text, re.M))
    voltage = re.search(r"^\s*nom_voltage : (\S+);", text, re.M)
    temperature = re.search(r"^\s*nom_temperature : (\S+);", text, re.M)
    missing = sorted(set(pins) - names)
    extra = sorted(names - set(pins))
    report.check(f"liberty {corner}",
                 bool(library) and library[1].endswith(f"_{corner}") and cell and cell[1] == level
                 and not missing and not extra and arcs > 0,
                 f"library {library[1] if library else 'none'}, cell {cell[1] if cell else 'none'}, {len(names)} pins "
                 f"(DEF {len(pins)}), {arcs} timing groups, {voltage[1] if voltage else '?'} V, "
                 f"{temperature[1] if temperature else '?'} C" + (f"; missing {missing[:5]}" if missing else "")
                 + (f"; not in the DEF {extra[:5]}" if extra else ""))


def check_netlist(report, path, level, pins, source):
    text = path.read_text()
    header = re.search(rf"^module {re.escape(level)}\s*\(", text, re.M)
    ports = set()
    if header:
        body = text[header.end():text.index("endmodule", header.end())]
        for match in re.finditer(r"^\s*(?:input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\S+);", body, re.M):
            if match[1] is None:
                ports.add(match[3])
            else:
                low, high = sorted((int(match[1]), int(match[2])))
                ports.update(f"{match[3]}[{bit}]" for bit in range(low, high + 1))
    signals = {name for name, (use, layer, box) in pins.items() if use not in ("POWER", "GROUND")}
    same = source is not None and source.read_bytes() == path.read_bytes()
    report.check("netlist", bool(header) and ports == signals and same,
                 f"module {level if header else 'missing'}, {len(ports)} port bits (DEF {len(signals)} signal pins), "
                 f"{'equal to' if same else 'differs from'} {source}")


def check_spef(report, folder, level, pins):
    digests = {}
    for corner in CORNERS:
        path = folder / f"{level}_{corner}.spef"
        text = path.read_text()
        design = re.search(r'^\*DESIGN "([^"]+)"', text, re.M)
        nets = text.count("\n*D_NET ")
        ports_section = re.search(r"^\*PORTS\n(.*?)\n\n", text, re.M | re.S)
        ports = {line.split()[0] for line in ports_section[1].splitlines()} if ports_section else set()
        signals = {name for name, (use, layer, box) in pins.items() if use not in ("POWER", "GROUND")}
        report.check(f"spef {corner}", bool(design) and design[1] == level and nets > 0 and ports == signals,
                     f"design {design[1] if design else 'none'}, {nets} nets, {len(ports)} ports (DEF {len(signals)} signal pins)")
        digests[corner] = hashlib.sha256(text.encode()).hexdigest()
    report.check("spef corners", len(set(digests.values())) == 1,
                 "one extraction serves every corner" if len(set(digests.values())) == 1 else "the files differ")


def check_sdc(report, path, clocks):
    lines = path.read_text().replace("\\\n", " ").splitlines()
    faults = []
    defined = set()
    references = set()
    for number, line in enumerate(lines, 1):
        if not line.strip() or line.lstrip().startswith("#"):
            continue
        plain = re.sub(r"\{[^{}]*\}", "{}", line)
        command = plain.split()[0]
        if command not in SDC_COMMANDS:
            faults.append(f"line {number}: {command}")
        for query in re.findall(r"\[(\S+)", plain):
            if query not in SDC_QUERIES:
                faults.append(f"line {number}: [{query}")
        if "$" in plain or ";" in plain:
            faults.append(f"line {number}: substitution")
        if command == "create_clock":
            defined.add(re.search(r"-name (\S+)", line)[1])
        references.update(re.findall(r"-reference_pin \[get_pins \{([^}]+)\}\]", line))
    missing = sorted(set(clocks) - defined)
    report.check(f"sdc {path.name}", not faults and not missing,
                 f"{len(lines)} lines of plain SDC, clocks {', '.join(sorted(defined))}, reference pins "
                 f"{', '.join(sorted(references)) or 'none'}" + (f"; {', '.join(faults[:5])}" if faults else "")
                 + (f"; no clock {', '.join(missing)}" if missing else ""))


def check_slack(report, logs, level):
    for mode in MODES:
        for corner in CORNERS:
            figures = {}
            for side, log in (("original", f"constraints_{mode}_{corner}.log"), ("handoff", f"check_{mode}_{corner}.log")):
                path = logs / log
                text = path.read_text() if path.exists() else ""
                match = re.search(rf"^handoff {level} {mode} {corner} {side}: (.*)$", text, re.M)
                figures[side] = match[1] if match else None
            original, handoff = figures["original"], figures["handoff"]
            report.check(f"slack {mode} {corner}", original is not None and original == handoff,
                         f"project SDC on the routed database: {original or 'no figures'}; "
                         f"hand-off SDC on the views: {handoff or 'no figures'}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("folder", type=Path)
    parser.add_argument("--level", required=True)
    parser.add_argument("--def", dest="layout", type=Path, required=True)
    parser.add_argument("--netlist", type=Path, required=True, help="the routed netlist that was handed over")
    parser.add_argument("--logs", type=Path, required=True, help="logs of the constraint and check sessions")
    parser.add_argument("--block-gds", type=Path, help="stream of a block that the level's stream must hold unchanged")
    parser.add_argument("--clocks", nargs="+", default=["clk"])
    args = parser.parse_args()

    report = Report()
    try:
        die, pins, srams = read_def(args.layout)
        if check_files(report, args.folder, args.level):
            check_gds(report, args.folder / f"{args.level}.gds", args.level, die, srams, args.block_gds)
            check_lef(report, args.folder / f"{args.level}.lef", args.level, die, pins)
            for corner in CORNERS:
                check_liberty(report, args.folder / f"{args.level}_{corner}.lib", args.level, corner, pins)
            check_netlist(report, args.folder / f"{args.level}.v", args.level, pins, args.netlist)
            check_spef(report, args.folder, args.level, pins)
            for mode in MODES:
                for corner in CORNERS:
                    check_sdc(report, args.folder / f"{args.level}_{mode}_{corner}.sdc", args.clocks)
            check_slack(report, args.logs, args.level)
    except (OSError, ValueError, TypeError, AttributeError, IndexError, KeyError) as error:
        report.check("inputs", False, f"{type(error).__name__}: {error}")
    print(f"{'FAIL' if report.failed else 'PASS'}: {report.failed} of the hand-off checks of {args.folder} failed")
    return 1 if report.failed else 0


if __name__ == "__main__":
    sys.exit(main())
