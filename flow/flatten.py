import os
import sys
from collections import Counter

import odb

# the routed block is copied into each of its instances in the top, which is then removed; nothing is
# placed or routed again

env = os.environ
lefs = env["FLAT_LEFS"].split()
block_lef = env["FLAT_BLOCK_LEF"]
top_def = env["FLAT_TOP_DEF"]
block_def = env["FLAT_BLOCK_DEF"]
out_def = env["FLAT_OUT_DEF"]
# a deliberate fault for the demonstration that the count stops the merge
leave_out = env.get("FLAT_LEAVE_OUT", "")


def load(files, layout):
    db = odb.dbDatabase.create()
    for lef in files:
        odb.read_lef(db, lef)
    chip = odb.read_def(db.getTech(), layout)
    if chip is None:
        sys.exit(f"flatten: {layout} could not be read")
    return db, chip.getBlock()


top_db, top = load(lefs + [block_lef], top_def)
block_db, block = load(lefs, block_def)
tech = top_db.getTech()
master_name = block.getName()
instances = sorted((inst for inst in top.getInsts() if inst.getMaster().getName() == master_name),
                   key=lambda inst: inst.getName())
if not instances:
    sys.exit(f"flatten: no instance of {master_name} in {top.getName()}")


# shapes and counts, by the same rules for the inputs and the result
def census(design):
    counts = Counter()
    shape = odb.dbShape()
    for inst in design.getInsts():
        counts["instances"] += 1
        counts["connections"] += sum(1 for iterm in inst.getITerms() if iterm.getNet() is not None)
    for net in design.getNets():
        if net.isSpecial():
            counts["supply nets"] += 1
            for swire in net.getSWires():
                for box in swire.getWires():
                    if box.isVia():
                        via = box.getBlockVia() or box.getTechVia()
                        counts[f"supply vias {via.getBottomLayer().getName()}-{via.getTopLayer().getName()}"] += 1
                    else:
                        counts[f"supply nm {box.getTechLayer().getName()}"] += max(box.getDX(), box.getDY())
            continue
        counts["signal nets"] += 1
        if net.getWire() is not None:
            trace(decode(net.getWire()), counts)
    return counts


# the two orientations that the top uses: as drawn, and mirrored about the x axis
MIRROR = {"R0": "MX", "MX": "R0", "MY": "R180", "R180": "MY"}


class Placement:
    def __init__(self, inst):
        self.x, self.y = inst.getOrigin()
        self.orient = inst.getOrient()
        if self.orient not in ("R0", "MX"):
            sys.exit(f"flatten: {inst.getName()} is placed {self.orient}, which the merge does not handle")
        self.mirrored = self.orient == "MX"

    def point(self, x, y):
        return self.x + x, self.y - y if self.mirrored else self.y + y

    def box(self, x1, y1, x2, y2):
        if self.mirrored:
            return self.x + x1, self.y - y2, self.x + x2, self.y - y1
        return self.x + x1, self.y + y1, self.x + x2, self.y + y2

    def orientation(self, orient):
        return MIRROR[orient] if self.mirrored else orient


# vias and rules of the block, reused in the top where an equal one of that name exists
def via_shape(via):
    if via.hasParams():
        params = via.getViaParams()
        return ("params", via.getViaGenerateRule().getName() if via.getViaGenerateRule() else "",
                params.getXCutSize(), params.getYCutSize(), params.getXCutSpacing(), params.getYCutSpacing(),
                params.getXBottomEnclosure(), params.getYBottomEnclosure(), params.getXTopEnclosure(),
                params.getYTopEnclosure(), params.getNumCutRows(), params.getNumCutCols(), params.getXOrigin(),
                params.getYOrigin(), params.getXTopOffset(), params.getYTopOffset(), params.getXBottomOffset(),
                params.getYBottomOffset(), params.getBottomLayer().getName(), params.getCutLayer().getName(),
                params.getTopLayer().getName())
    return ("boxes",) + tuple(sorted((box.getTechLayer().getName(), box.xMin(), box.yMin(), box.xMax(), box.yMax())
                                     for box in via.getBoxes()))


def copy_via(via):
    name = via.getName()
    existing = top.findVia(name)
    if existing is not None:
        if via_shape(existing) == via_shape(via):
            return existing
        name = f"{master_name}_{name}"
    copy = odb.dbVia.create(top, name)
    if via.hasParams():
        params = via.getViaParams()
        params.setBottomLayer(tech.findLayer(params.getBottomLayer().getName()))
        params.setCutLayer(tech.findLayer(params.getCutLayer().getName()))
        params.setTopLayer(tech.findLayer(params.getTopLayer().getName()))
        if via.getViaGenerateRule() is not None:
            copy.setViaGenerateRule(tech.findViaGenerateRule(via.getViaGenerateRule().getName()))
        copy.setViaParams(params)
    else:
        for box in via.getBoxes():
            odb.dbBox.create(copy, tech.findLayer(box.getTechLayer().getName()), box.xMin(), box.yMin(), box.xMax(),
                             box.yMax())
    if via_shape(copy) != via_shape(via):
        sys.exit(f"flatten: via {via.getName()} did not copy")
    return copy


def rule_shape(rule):
    shape = []
    for layer in rule.getDb().getTech().getLayers():
        layer_rule = rule.getLayerRule(layer)
        if layer_rule is not None:
            shape.append((layer.getName(), layer_rule.getWidth(), layer_rule.getSpacing()))
    return shape


vias = {via.getName(): copy_via(via) for via in block.getVias()}
rules = {}
for rule in block.getNonDefaultRules():
    existing = top.findNonDefaultRule(rule.getName())
    if existing is None or rule_shape(existing) != rule_shape(rule):
        sys.exit(f"flatten: the top has no rule equal to {rule.getName()}")
    rules[rule.getName()] = existing
tech_vias = {via.getName(): tech.findVia(via.getName()) for via in block_db.getTech().getVias()}
layers = {layer.getName(): tech.findLayer(layer.getName()) for layer in block_db.getTech().getLayers()}


# each wire of the block as a list of steps, decoded once
def decode(wire):
    steps = []
    decoder = odb.dbWireDecoder()
    decoder.begin(wire)
    while True:
        op = decoder.next()
        if op == odb.dbWireDecoder.END_DECODE:
            return steps
        if op == odb.dbWireDecoder.PATH:
            steps.append(("path", decoder.getLayer().getName(), decoder.getWireType()))
        elif op == odb.dbWireDecoder.JUNCTION:
            steps.append(("junction", decoder.getJunctionValue(), decoder.getLayer().getName(), decoder.getWireType()))
        elif op == odb.dbWireDecoder.SHORT:
            steps.append(("short", decoder.getJunctionValue(), decoder.getLayer().getName(), decoder.getWireType()))
        elif op == odb.dbWireDecoder.VWIRE:
            steps.append(("virtual", decoder.getJunctionValue(), decoder.getLayer().getName(), decoder.getWireType()))
        elif op == odb.dbWireDecoder.RULE:
            layer_rule = decoder.getRule()
            steps.append(("rule", layer_rule.getNonDefaultRule().getName(), layer_rule.getLayer().getName()))
        elif op == odb.dbWireDecoder.POINT:
            steps.append(("point", decoder.getJunctionId(), *decoder.getPoint()))
        elif op == odb.dbWireDecoder.POINT_EXT:
            steps.append(("point_ext", decoder.getJunctionId(), *decoder.getPoint_ext()))
        elif op == odb.dbWireDecoder.VIA:
            via = decoder.getVia()
            steps.append(("via", decoder.getJunctionId(), via.getName(), via.getBottomLayer().getName(),
                          via.getTopLayer().getName()))
        elif op == odb.dbWireDecoder.TECH_VIA:
            via = decoder.getTechVia()
            steps.append(("tech_via", decoder.getJunctionId(), via.getName(), via.getBottomLayer().getName(),
                          via.getTopLayer().getName()))
        elif op == odb.dbWireDecoder.RECT:
            # the decoder returns a rectangle only by reference, so its four offsets are read from the wire
            at = decoder.getJunctionId()
            steps.append(("rect", *(wire.getData(at + offset) for offset in range(4))))
        elif op == odb.dbWireDecoder.ITERM:
            iterm = decoder.getITerm()
            steps.append(("iterm", iterm.getInst().getName(), iterm.getMTerm().getName()))
        elif op == odb.dbWireDecoder.BTERM:
            steps.append(("bterm",))
        else:
            sys.exit(f"flatten: wire of {wire.getNet().getName()} has step {op}, which the merge does not handle")


# lengths by layer and vias by the layers that they join, from a wire's steps
def trace(steps, counts):
    at = {}
    layer = last = None
    for step in steps:
        kind = step[0]
        if kind == "path":
            layer, last = step[1], None
        elif kind in ("junction", "short", "virtual"):
            layer, last = step[2], at[step[1]]
        elif kind in ("point", "point_ext"):
            if last is not None:
                counts[f"wire nm {layer}"] += abs(step[2] - last[0]) + abs(step[3] - last[1])
            last = (step[2], step[3])
            at[step[1]] = last
        elif kind in ("via", "tech_via"):
            bottom, top_layer = step[3], step[4]
            counts[f"vias {bottom}-{top_layer}"] += 1
            layer = top_layer if layer == bottom else bottom
            at[step[1]] = last
        elif kind == "rect":
            counts[f"wire nm {layer}"] += max(step[3] - step[1], step[4] - step[2])


# what the flat layout must hold: the top without the instances, each instance's block, and a pin shape on
# every port net that the top connects
top_counts = census(top)
block_counts = census(block)
expected = Counter()
for key, value in top_counts.items():
    expected[key] += value
for key, value in block_counts.items():
    expected[key] += len(instances) * value
# the block's supply nets join the top's of the same name
expected["supply nets"] = top_counts["supply nets"]
for instance in instances:
    expected["instances"] -= 1
    for iterm in instance.getITerms():
        if iterm.getNet() is None:
            continue
        expected["connections"] -= 1
        if iterm.getNet().isSpecial():
            continue
        expected["signal nets"] -= 1
        for pin in block.findBTerm(iterm.getMTerm().getName()).getBPins():
            for box in pin.getBoxes():
                expected[f"wire nm {box.getTechLayer().getName()}"] += max(box.getDX(), box.getDY())
sites = {site.getName(): site for lib in top_db.getLibs() for site in lib.getSites()}


# the steps again into a wire of the top, moved, mirrored and renamed; a path's rule comes as the step after it
class Identity:
    mirrored = False

    def point(self, x, y):
        return x, y


def encode(encoder, steps, place, inst_of, via_of, rule_of):
    ids = {}
    for index, step in enumerate(steps):
        kind = step[0]
        following = steps[index + 1] if index + 1 < len(steps) else ("",)
        rule = [rule_of(following[1]).getLayerRule(layers[following[2]])] if following[0] == "rule" else []
        if kind == "path":
            encoder.newPath(layers[step[1]], step[2], *rule)
        elif kind == "junction":
            encoder.newPath(ids[step[1]], step[3], *rule)
        elif kind == "short":
            encoder.newPathShort(ids[step[1]], layers[step[2]], step[3], *rule)
        elif kind == "virtual":
            encoder.newPathVirtualWire(ids[step[1]], layers[step[2]], step[3], *rule)
        elif kind == "point":
            ids[step[1]] = encoder.addPoint(*place.point(step[2], step[3]))
        elif kind == "point_ext":
            ids[step[1]] = encoder.addPoint(*place.point(step[2], step[3]), step[4])
        elif kind == "via":
            ids[step[1]] = encoder.addVia(via_of(step[2]))
        elif kind == "tech_via":
            ids[step[1]] = encoder.addTechVia(tech_vias[step[2]])
        elif kind == "rect":
            x1, y1, x2, y2 = step[1:]
            if place.mirrored:
                encoder.addRect(x1, -y2, x2, -y1)
            else:
                encoder.addRect(x1, y1, x2, y2)
        elif kind == "iterm":
            inst = inst_of(step[1])
            if inst is not None:
                encoder.addITerm(inst.findITerm(step[2]))


block_wires = {net.getName(): decode(net.getWire()) for net in block.getNets()
               if not net.isSpecial() and net.getWire() is not None}
supplies = {net.getName(): top.findNet(net.getName()) for net in block.getNets() if net.isSpecial()}
if None in supplies.values():
    sys.exit(f"flatten: the top lacks a supply net of {master_name}")
pin_boxes = {}
for bterm in block.getBTerms():
    if bterm.getSigType() not in ("POWER", "GROUND"):
        pin_boxes[bterm.getName()] = [(box.getTechLayer().getName(), box.xMin(), box.yMin(), box.xMax(), box.yMax())
                                      for pin in bterm.getBPins() for box in pin.getBoxes()]
for net in block.getNets():
    if len(net.getBTerms()) > 1:
        sys.exit(f"flatten: {net.getName()} joins two ports of {master_name}")

# cells, nets and the supply grid of each instance; a port's net is the top's net on that pin, the rest are
# the block's under the instance's name
kept = [instance for instance in instances if instance.getName() != leave_out]
if len(kept) != len(instances):
    print(f"flatten: {leave_out} left out as a deliberate fault")
port_wires = {}
for instance in kept:
    prefix = instance.getName()
    place = Placement(instance)

    for inst in block.getInsts():
        copy = odb.dbInst.create(top, top_db.findMaster(inst.getMaster().getName()), f"{prefix}/{inst.getName()}")
        box = inst.getBBox()
        x1, y1, x2, y2 = place.box(box.xMin(), box.yMin(), box.xMax(), box.yMax())
        copy.setOrient(place.orientation(inst.getOrient()))
        copy.setLocation(x1, y1)
        copy.setPlacementStatus(inst.getPlacementStatus())
        copy.setSourceType(inst.getSourceType())

    outside = {iterm.getMTerm().getName(): iterm.getNet() for iterm in instance.getITerms()
               if iterm.getNet() is not None and not iterm.getNet().isSpecial()}
    for net in block.getNets():
        if net.isSpecial():
            target = supplies[net.getName()]
        else:
            port = [bterm.getName() for bterm in net.getBTerms()]
            target = outside.get(port[0]) if port else None
            if target is not None:
                port_wires.setdefault(target.getName(), []).append((place, prefix, net.getName(), port[0]))
            else:
                target = odb.dbNet.create(top, f"{prefix}/{net.getName()}")
                target.setSigType(net.getSigType())
                if net.getNonDefaultRule() is not None:
                    target.setNonDefaultRule(rules[net.getNonDefaultRule().getName()])
                if net.getName() in block_wires:
                    encoder = odb.dbWireEncoder()
                    encoder.begin(odb.dbWire.create(target))
                    encode(encoder, block_wires[net.getName()], place,
                           lambda name, prefix=prefix: top.findInst(f"{prefix}/{name}"),
                           vias.__getitem__, rules.__getitem__)
                    encoder.end()
        for iterm in net.getITerms():
            top.findInst(f"{prefix}/{iterm.getInst().getName()}").findITerm(iterm.getMTerm().getName()).connect(target)

    for net in block.getNets():
        if not net.isSpecial():
            continue
        swire = odb.dbSWire.create(supplies[net.getName()], "ROUTED")
        for source in net.getSWires():
            for box in source.getWires():
                if box.isVia():
                    x, y = place.point(*box.getViaXY())
                    via = vias[box.getBlockVia().getName()] if box.getBlockVia() else tech_vias[box.getTechVia().getName()]
                    odb.dbSBox.create(swire, via, x, y, box.getWireShapeType())
                else:
                    odb.dbSBox.create(swire, layers[box.getTechLayer().getName()],
                                      *place.box(box.xMin(), box.yMin(), box.xMax(), box.yMax()),
                                      box.getWireShapeType())

    for row in block.getRows():
        bounds = row.getBBox()
        x1, y1, x2, y2 = place.box(bounds.xMin(), bounds.yMin(), bounds.xMax(), bounds.yMax())
        odb.dbRow.create(top, f"{prefix}/{row.getName()}", sites[row.getSite().getName()], x1, y1,
                         place.orientation(row.getOrient()), row.getDirection(), row.getSiteCount(), row.getSpacing())

# the top's wires on the ports, without their ends on the removed instances, then the block's part of each
# port net and the pin itself
removed = {instance.getName() for instance in kept}
for name, parts in port_wires.items():
    net = top.findNet(name)
    steps = decode(net.getWire()) if net.getWire() is not None else []
    encoder = odb.dbWireEncoder()
    encoder.begin(net.getWire() or odb.dbWire.create(net))
    encode(encoder, steps, Identity(), lambda inst: None if inst in removed else top.findInst(inst),
           top.findVia, top.findNonDefaultRule)
    for place, prefix, block_net, port in parts:
        if block_net in block_wires:
            encode(encoder, block_wires[block_net], place, lambda inst, prefix=prefix: top.findInst(f"{prefix}/{inst}"),
                   vias.__getitem__, rules.__getitem__)
        for layer, x1, y1, x2, y2 in pin_boxes[port]:
            left, bottom, right, top_edge = place.box(x1, y1, x2, y2)
            encoder.newPath(layers[layer], "ROUTED")
            encoder.addPoint(left, bottom)
            encoder.addRect(0, 0, right - left, top_edge - bottom)
    encoder.end()

for instance in kept:
    odb.dbInst.destroy(instance)
odb.write_def(top, out_def)
print(f"flatten: wrote {out_def}")

# the result against the sum of its parts
odb.dbDatabase.destroy(top_db)
flat_db, flat = load(lefs + [block_lef], out_def)
found = census(flat)
differences = 0
print(f"{'':24s} {'top':>14s} {'block':>14s} {'expected':>14s} {'flat':>14s}")
for key in sorted(set(expected) | set(found), key=lambda key: (key.split()[-1], key)):
    mark = "" if expected.get(key, 0) == found.get(key, 0) else "  differs"
    differences += bool(mark)
    print(f"{key:24s} {top_counts.get(key, 0):14d} {block_counts.get(key, 0):14d} {expected.get(key, 0):14d} "
          f"{found.get(key, 0):14d}{mark}")
if differences:
    sys.exit(f"flatten: {differences} figures of the flat layout differ from the sum of the top and "
             f"{len(instances)} instances of {master_name}")
print(f"flatten: the flat layout equals the top and {len(instances)} instances of {master_name}")
