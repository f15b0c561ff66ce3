"""OpenROAD sessions of ECO 3's routing, from the DEF (reading the .odb
crashes the router once nets are made special).

pins FILE.def CHANGES OUT.json     M1 and M2 shapes of every pin of the changed nets
route FILE.def CHANGES OUT.def     the changed nets routed on M2 to M4 alone
apply FILE.odb WIRES.json OUT.odb  the changed nets' wires written anew
"""
import json
import os
import re
import sys
import time

import odb
import openroad

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from eco3_wires import tcl_lists  # noqa: E402

PLATFORM = os.environ['FLOW_HOME'] + '/platforms/asap7/lef/'
LEFS = ['asap7_tech_1x_201209.lef', 'asap7sc7p5t_28_L_1x_220121a.lef', 'asap7sc7p5t_28_SL_1x_220121a.lef',
        'fakeram_256x128.lef', 'fakeram7_64x256.lef', 'fakeram7_256x32.lef']
started = time.time()


def log(text):
    print(f'eco3 {time.time() - started:7.1f} s  {text}', flush=True)


def open_def(path):
    tech = openroad.Tech()
    for lef in LEFS:
        tech.readLef(PLATFORM + lef)
    design = openroad.Design(tech)
    design.readDef(path)
    # the technology object owns the database, so it must outlive the block
    open_def.keep = (tech, design)
    return design, design.getBlock()


def find_iterm(block, pin):
    inst_name, _, term = pin.rpartition('/')
    for name in (inst_name, inst_name.replace('[', '\\[').replace(']', '\\]')):
        inst = block.findInst(name)
        if inst is not None:
            return inst.findITerm(term)
    raise SystemExit(f'no pin {pin}')


def find_net(block, name):
    for candidate in (name, name.replace('[', '\\[').replace(']', '\\]')):
        net = block.findNet(candidate)
        if net is not None:
            return net
    raise SystemExit(f'no net {name}')


def pin_name(iterm):
    return iterm.getInst().getName().replace('\\', '') + '/' + iterm.getMTerm().getName()


def pin_rects(iterm):
    transform = iterm.getInst().getTransform()
    rects = []
    for mpin in iterm.getMTerm().getMPins():
        for box in mpin.getGeometry():
            if box.getTechLayer() is not None and box.getTechLayer().getName() in ('M1', 'M2'):
                corners = [odb.Point(box.xMin(), box.yMin()), odb.Point(box.xMax(), box.yMax())]
                for corner in corners:
                    transform.apply(corner)
                xs = [corner.getX() for corner in corners]
                ys = [corner.getY() for corner in corners]
                rects.append([box.getTechLayer().getName(), min(xs), min(ys), max(xs), max(ys)])
    return rects


def center(iterm):
    box = iterm.getBBox()
    return ((box.xMin() + box.xMax()) // 2, (box.yMin() + box.yMax()) // 2)


def pins(def_path, changes_path, out_path):
    _, block = open_def(def_path)
    result = {'removed': {}}
    for name, removed, added in tcl_lists(changes_path):
        net = find_net(block, name)
        result[name] = {pin_name(iterm): pin_rects(iterm) for iterm in net.getITerms()}
        for pin in removed:
            result['removed'][pin] = pin_rects(find_iterm(block, pin))
    json.dump(result, open(out_path, 'w'), indent=1, sort_keys=True)


def copy_wires(wire, net, keep_out=None):
    """The wire's shapes, at their drawn widths, as special wires of net,
    leaving out those that touch keep_out."""
    special = odb.dbSWire_create(net, 'ROUTED')
    paths = odb.dbWirePathItr()
    paths.begin(wire)
    path = odb.dbWirePath()
    shape = odb.dbWirePathShape()
    while paths.getNextPath(path):
        while paths.getNextShape(shape):
            box = shape.shape
            if keep_out is not None and box.xMax() >= keep_out.xMin() and box.xMin() <= keep_out.xMax() and \
                    box.yMax() >= keep_out.yMin() and box.yMin() <= keep_out.yMax():
                continue
            if box.isVia():
                via = box.getTechVia() if box.getTechVia() is not None else box.getVia()
                odb.dbSBox_create(special, via, shape.point.getX(), shape.point.getY(), 'NONE')
            else:
                odb.dbSBox_create(special, box.getTechLayer(), box.xMin(), box.yMin(), box.xMax(), box.yMax(), 'NONE')


def to_special(net):
    wire = net.getWire()
    if wire is not None:
        copy_wires(wire, net)
        odb.dbWire_destroy(wire)
    net.setSpecial()


def route(def_path, changes_path, out_path, threads):
    design, block = open_def(def_path)
    log('read')
    routed = {}
    report = []
    for name, removed, added in tcl_lists(changes_path):
        if not added:
            continue
        net = find_net(block, name)
        new = [find_iterm(block, pin) for pin in added]
        old = [iterm for iterm in net.getITerms() if pin_name(iterm) not in added]
        # The net keeps its wires, so the new branch starts at the old pin
        # nearest the new ones, and the other old pins leave the scratch net.
        if old:
            xs = [center(iterm)[0] for iterm in new]
            ys = [center(iterm)[1] for iterm in new]
            middle = (sum(xs) // len(xs), sum(ys) // len(ys))
            tap = min(old, key=lambda iterm: (abs(center(iterm)[0] - middle[0]) + abs(center(iterm)[1] - middle[1]),
                                              pin_name(iterm)))
            for iterm in old:
                if iterm != tap:
                    iterm.disconnect()
            report.append(f'{name} tap {pin_name(tap)} new {" ".join(added)}')
            # The net's kept wires stay as obstacles of a special net of their
            # own, so that no other routed net crosses them, but not at the tap
            # pin, where the new branch joins the net.
            if net.getWire() is not None:
                box = tap.getBBox()
                keep_out = odb.Rect(box.xMin() - 60, box.yMin() - 60, box.xMax() + 60, box.yMax() + 60)
                shadow = odb.dbNet_create(block, net.getName() + '__kept')
                copy_wires(net.getWire(), shadow, keep_out)
                shadow.setSpecial()
        else:
            report.append(f'{name} new net {" ".join(added)}')
        if net.getWire() is not None:
            odb.dbWire_destroy(net.getWire())
        routed[net.getName()] = net
    # vias that stay on pins which changed nets are the new nets' first wires
    moved = json.load(open(def_path + '.moved.json'))
    for name, statements in moved.items():
        encode(block, find_net(block, name), statements, None)
        report.append(f'{name} keeps {len(statements)} statements at its pins: {" | ".join(statements)}')
    for net in block.getNets():
        if net.getName() not in routed and net.getSigType() not in ('POWER', 'GROUND'):
            to_special(net)
    log(f'{len(routed)} nets to route, every other net special')

    # The scratch die is cut down to the changed pins and a margin, so that
    # the router's passes look at that window alone.
    boxes = [iterm.getBBox() for net in routed.values() for iterm in net.getITerms()]
    margin = 15000
    die = block.getDieArea()
    window = odb.Rect(max(die.xMin(), min(box.xMin() for box in boxes) - margin),
                      max(die.yMin(), min(box.yMin() for box in boxes) - margin),
                      min(die.xMax(), max(box.xMax() for box in boxes) + margin),
                      min(die.yMax(), max(box.yMax() for box in boxes) + margin))
    for inst in list(block.getInsts()):
        box = inst.getBBox()
        if box.xMax() < window.xMin() or box.xMin() > window.xMax() or \
                box.yMax() < window.yMin() or box.yMin() > window.yMax():
            odb.dbInst_destroy(inst)
    for row in list(block.getRows()):
        box = row.getBBox()
        if box.yMax() < window.yMin() or box.yMin() > window.yMax():
            odb.dbRow_destroy(row)
    for net in block.getNets():
        for special in net.getSWires():
            for box in list(special.getWires()):
                if box.xMax() < window.xMin() or box.xMin() > window.xMax() or \
                        box.yMax() < window.yMin() or box.yMin() > window.yMax():
                    odb.dbSBox_destroy(box)
    log(f'window {window.xMin()} {window.yMin()} {window.xMax()} {window.yMax()}, '
        f'{sum(1 for _ in block.getInsts())} instances left')
    # points where an earlier round's via reached past its pin on M1, or
    # stood beside a violation that the router left, are closed to V1 cuts
    blocked = []
    if os.path.exists('blocked_vias.txt'):
        blocked = [line.split() for line in open('blocked_vias.txt') if line.strip()]
    for x, y, cut in blocked:
        odb.dbObstruction_create(block, block.getTech().findLayer(cut), int(x) - 9, int(y) - 9, int(x) + 9, int(y) + 9)
    log(f'{len(blocked)} via points closed')

    for command in ['set_routing_layers -signal M2-M4 -clock M2-M4',
                    'set_global_routing_layer_adjustment M2-M4 0.5',
                    'global_route -verbose',
                    f'detailed_route -output_drc {out_path}.drc.rpt -droute_end_iter 10 -verbose 1 '
                    '-via_in_pin_bottom_layer M1 -via_in_pin_top_layer M1']:
        log(command)
        design.evalTclString(command)
    odb.write_def(block, out_path)
    with open(out_path + '.taps.txt', 'w') as out:
        out.write('\n'.join(report) + '\n')

    # new vias on M1 that reach past their pins, and any new via next to a
    # violation, whose point is closed to its cut in the next round
    rects = json.load(open('pins.json'))
    kept = {tuple(int(v) for v in statement.split('(')[1].split(')')[0].split()[:2])
            for statements in moved.values() for statement in statements if 'VIA12' in statement}
    violations = []
    text = open(out_path + '.drc.rpt').read() if os.path.exists(out_path + '.drc.rpt') else ''
    for match in re.finditer(r'bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)', text):
        x1, y1, x2, y2 = (round(float(value) * 1000) for value in match.groups())
        violations.append((x1, y1, x2, y2))
    closing = []
    for name, net in sorted(routed.items()):
        pins = [rect for rect in rects.get(name.replace('\\', ''), {}).values() for rect in rect]
        wire = net.getWire()
        if wire is None:
            continue
        paths = odb.dbWirePathItr()
        paths.begin(wire)
        path = odb.dbWirePath()
        shape = odb.dbWirePathShape()
        while paths.getNextPath(path):
            while paths.getNextShape(shape):
                box = shape.shape
                if not box.isVia() or box.getTechVia() is None:
                    continue
                via = box.getTechVia().getName()
                x = (box.xMin() + box.xMax()) // 2
                y = (box.yMin() + box.yMax()) // 2
                if (x, y) in kept:
                    continue
                inside = via != 'VIA12' or all(
                    any(rect[0] == 'M1' and rect[1] <= x + dx <= rect[3] and rect[2] <= y + dy <= rect[4] for rect in pins)
                    for dx in range(-9, 10) for dy in range(-11, 12))
                near = any(x1 - 60 <= x <= x2 + 60 and y1 - 60 <= y <= y2 + 60 for x1, y1, x2, y2 in violations)
                if not inside or near:
                    cut = 'V' + via[3]
                    closing.append((x, y, cut, name, 'reaches past its pin' if not inside else 'beside a violation'))
    with open(out_path + '.close.txt', 'w') as out:
        for x, y, cut, name, why in closing:
            out.write(f'{x} {y} {cut} {name} {why}\n')
    log(f'written; {len(violations)} violations, {len(closing)} via points to close')


def encode(block, net, statements, rule_name):
    from eco3_wires import parse_statement
    db_tech = block.getTech()
    rule = block.findNonDefaultRule(rule_name) if rule_name else None
    wire = odb.dbWire_create(net)
    encoder = odb.dbWireEncoder()
    encoder.begin(wire)
    for statement in statements:
        parsed = parse_statement(statement)
        layer = db_tech.findLayer(parsed['layer'])
        if rule is not None and not parsed['taper']:
            encoder.newPath(layer, 'ROUTED', rule.getLayerRule(layer))
        else:
            encoder.newPath(layer, 'ROUTED')
        for x, y, extension in parsed['points']:
            if extension is None:
                encoder.addPoint(x, y)
            else:
                encoder.addPoint(x, y, extension)
        if parsed['via']:
            encoder.addTechVia(db_tech.findVia(parsed['via']))
        if parsed['rect']:
            encoder.addRect(*parsed['rect'])
    encoder.end()


def apply(odb_path, wires_path, out_path):
    tech = openroad.Tech()
    design = openroad.Design(tech)
    design.readDb(odb_path)
    apply.keep = (tech, design)
    block = design.getBlock()
    db_tech = block.getTech()
    wires = json.load(open(wires_path))
    for name, entry in sorted(wires.items()):
        net = find_net(block, name)
        if net.getWire() is not None:
            odb.dbWire_destroy(net.getWire())
        if not entry['statements']:
            continue
        encode(block, net, entry['statements'], entry['rule'])
    design.writeDb(out_path)
    log(f'{len(wires)} nets written')


if __name__ == '__main__':
    command = sys.argv[1]
    if command == 'pins':
        pins(*sys.argv[2:5])
    elif command == 'route':
        route(*sys.argv[2:5], os.environ.get('NUM_CORES', '4'))
    elif command == 'apply':
        apply(*sys.argv[2:5])
    else:
        raise SystemExit(f'unknown command {command}')
