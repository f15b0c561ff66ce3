# Run by openroad -python with NDR_DB naming a routed database. Counts the
# gaps under the non-default spacing between the wires of every net with a
# rule (the clock roots and trunks) and the shapes of other nets, rails and
# cells on the same layer. Set NDR_LIST to print every gap.

import os
import sys
from collections import Counter, defaultdict

import odb
from openroad import Design, Tech

database = os.environ.get("NDR_DB", "")
if not os.path.isfile(database):
    sys.exit(f"ndr spacing: database {database or '(NDR_DB unset)'} not found")
tech = Tech()
design = Design(tech)
design.readDb(database)
block = design.getBlock()
units = block.getDbUnitsPerMicron()
layers = [layer for layer in tech.getDB().getTech().getLayers() if layer.getType() == "ROUTING"]
minimum = {layer.getName(): layer.getSpacing() for layer in layers}
bucket = 2 * units


def via_boxes(via, x, y, *flags):
    result = []
    for box in via.getBoxes():
        layer = box.getTechLayer()
        if layer.getType() == "ROUTING":
            result.append((layer.getName(), x + box.xMin(), y + box.yMin(), x + box.xMax(), y + box.yMax(), *flags))
    return result


# Each box carries whether its path has the net's rule. The router writes
# the pin access of a rule net without it (tapered), at default spacing.
def wire_boxes(wire):
    result = []
    paths = odb.dbWirePathItr()
    paths.begin(wire)
    path = odb.dbWirePath()
    path_shape = odb.dbWirePathShape()
    while paths.getNextPath(path):
        ruled = path.rule is not None
        while paths.getNextShape(path_shape):
            shape = path_shape.shape
            if shape.isVia():
                via = shape.getTechVia() if shape.getType() == odb.dbShape.TECH_VIA else shape.getVia()
                result.extend(via_boxes(via, *shape.getViaXY(), ruled))
            else:
                result.append((shape.getTechLayer().getName(), shape.xMin(), shape.yMin(),
                               shape.xMax(), shape.yMax(), ruled))
    return result


def special_boxes(net):
    result = []
    for swire in net.getSWires():
        for sbox in swire.getWires():
            if sbox.isVia():
                result.extend(via_boxes(sbox.getTechVia() or sbox.getBlockVia(), *sbox.getViaXY()))
            else:
                result.append((sbox.getTechLayer().getName(), sbox.xMin(), sbox.yMin(), sbox.xMax(), sbox.yMax()))
    return result


def placed(inst, geometry):
    x, y = inst.getOrigin()
    orient = inst.getOrient()
    if orient not in ("R0", "MX", "MY", "R180"):
        sys.exit(f"ndr spacing: {inst.getName()} has orientation {orient}")
    sx = -1 if orient in ("MY", "R180") else 1
    sy = -1 if orient in ("MX", "R180") else 1
    xs = sorted((x + sx * geometry.xMin(), x + sx * geometry.xMax()))
    ys = sorted((y + sy * geometry.yMin(), y + sy * geometry.yMax()))
    return (geometry.getTechLayer().getName(), xs[0], ys[0], xs[1], ys[1])


def buckets(x0, y0, x1, y1):
    for i in range(x0 // bucket, x1 // bucket + 1):
        for j in range(y0 // bucket, y1 // bucket + 1):
            yield i, j


def gap(a, b):
    dx = max(0, b[1] - a[3], a[1] - b[3])
    dy = max(0, b[2] - a[4], a[2] - b[4])
    return (dx * dx + dy * dy) ** 0.5, dx, dy


def kind_of(net):
    if net is None:
        return "cell"
    if net.getSigType() in ("POWER", "GROUND"):
        return "rail"
    if net.getNonDefaultRule() is not None or net.getSigType() == "CLOCK" or net.getName().startswith("clknet"):
        return "clock"
    return "signal"


# rule nets
spacing = {}
rule_nets = {}
index = defaultdict(list)
for net in block.getNets():
    rule = net.getNonDefaultRule()
    if rule is None:
        continue
    if net.getWire() is None:
        sys.exit(f"ndr spacing: {net.getName()} carries {rule.getName()} but has no wire in {database}")
    for layer in layers:
        layer_rule = rule.getLayerRule(layer)
        spacing[(net.getName(), layer.getName())] = layer_rule.getSpacing() if layer_rule else layer.getSpacing()
    boxes = wire_boxes(net.getWire())
    rule_nets[net.getName()] = (rule.getName(), boxes)
    for number, box in enumerate(boxes):
        for key in buckets(*box[1:5]):
            index[(box[0], key)].append((net.getName(), number))
if not rule_nets:
    sys.exit(f"ndr spacing: no net in {database} carries a non-default rule")
reach = max(spacing.values())
used_layers = sorted({key[0] for key in index})

# gaps under the rule, one per gap rectangle
found = {}


def compare(box, owner, kind, source):
    layer = box[0]
    seen = set()
    for key in buckets(box[1] - reach, box[2] - reach, box[3] + reach, box[4] + reach):
        for name, number in index.get((layer, key), ()):
            if name == owner or (name, number) in seen:
                continue
            seen.add((name, number))
            rule_box = rule_nets[name][1][number]
            distance, dx, dy = gap(rule_box, box)
            if distance >= spacing[(name, layer)]:
                continue
            region = (layer,
                      max(rule_box[1], box[1]) if dx == 0 else min(rule_box[3], box[3]),
                      max(rule_box[2], box[2]) if dy == 0 else min(rule_box[4], box[4]),
                      min(rule_box[3], box[3]) if dx == 0 else max(rule_box[1], box[1]),
                      min(rule_box[4], box[4]) if dy == 0 else max(rule_box[2], box[2]))
            entry = (name, owner or "-", kind, source, distance, rule_box[5])
            if region not in found or distance < found[region][4]:
                found[region] = entry


def near_rule_net(area):
    for layer in used_layers:
        for key in buckets(area.xMin() - reach, area.yMin() - reach, area.xMax() + reach, area.yMax() + reach):
            if (layer, key) in index:
                return True
    return False


# wires and rails
for net in block.getNets():
    name = net.getName()
    if name in rule_nets:
        for box in rule_nets[name][1]:
            compare(box, name, "clock", "wire")
        continue
    kind = kind_of(net)
    for box in special_boxes(net):
        if box[0] in used_layers:
            compare(box, name, kind, "special")
    if net.getWire() is not None:
        for box in wire_boxes(net.getWire()):
            compare(box, name, kind, "wire")

# cell pins and obstructions
for inst in block.getInsts():
    if not near_rule_net(inst.getBBox()):
        continue
    for iterm in inst.getITerms():
        net = iterm.getNet()
        for mpin in iterm.getMTerm().getMPins():
            for geometry in mpin.getGeometry():
                layer = geometry.getTechLayer()
                if layer is not None and layer.getName() in used_layers:
                    compare(placed(inst, geometry), net.getName() if net else None, kind_of(net), "pin")
    for geometry in inst.getMaster().getObstructions():
        layer = geometry.getTechLayer()
        if layer is not None and layer.getName() in used_layers:
            compare(placed(inst, geometry), None, "cell", "obstruction")

# report
print(f"database {database}")
for rule in sorted({value[0] for value in rule_nets.values()}):
    names = sorted(name for name, value in rule_nets.items() if value[0] == rule)
    print(f"rule {rule} nets {len(names)} {' '.join(names)}")
print(f"rule_nets {len(rule_nets)}")
print("layer other source part spacing gaps")
counts = Counter()
for region, (name, owner, kind, source, distance, ruled) in found.items():
    counts[(region[0], kind, source, "ruled" if ruled else "tapered",
            "under_lef" if distance < minimum[region[0]] else "under_ndr")] += 1
for key in sorted(counts):
    print(" ".join(key), counts[key])
ruled_gaps = sum(1 for value in found.values() if value[5])
under_lef = sum(1 for region, value in found.items() if value[4] < minimum[region[0]])
print(f"gaps {len(found)} tapered {len(found) - ruled_gaps} ruled {ruled_gaps} under_lef {under_lef}")
for region, (name, owner, kind, source, distance, ruled) in sorted(found.items()):
    if os.environ.get("NDR_LIST") or ruled or distance < minimum[region[0]]:
        layer, x0, y0, x1, y1 = region
        print(f"gap {layer} ({x0 / units:.3f} {y0 / units:.3f}) ({x1 / units:.3f} {y1 / units:.3f}) "
              f"{name} {owner} {kind} {source} {'ruled' if ruled else 'tapered'} {distance / units * 1000:.0f} nm")

# A ruled wire under its spacing means the rule was not kept, and any gap
# under the technology minimum is a spacing error.
if ruled_gaps or under_lef:
    print(f"ndr spacing: FAIL, {ruled_gaps} gaps on ruled wires and {under_lef} under the minimum spacing")
    sys.exit(1)
print("ndr spacing: pass")
