"""Wires of ECO 3's changed nets as DEF routing statements.

prune: the branches that led to pins which left a net are cut back, on the
changeable layers only, and the held layers' statements stay as written.
splice: each changed net's kept statements and the scratch session's new
ones are joined into one list, which eco/eco3_session.py apply writes.
"""
import json
import re
import sys

HELD_METALS = {'M1', 'M5', 'M6', 'M7', 'M8', 'M9'}
HELD_CUTS = {'V4', 'V5', 'V6', 'V7', 'V8', 'V9'}
POINT = r'\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+(-?\d+))?\s*\)'


def net_blocks(text):
    """Each net's DEF entry in the NETS section, by name."""
    start = text.index('\nNETS ')
    end = text.index('\nEND NETS', start)
    blocks = {}
    for match in re.finditer(r'^\s*- (\S+)(.*?);\s*$', text[start:end], re.M | re.S):
        name = match.group(1).replace('\\', '')
        blocks[name] = (start + match.start(), start + match.end(), match.group(0))
    return blocks


def split_entry(entry):
    """The entry's head (name, pins, properties) and its routing statements."""
    body = entry.rstrip().rstrip(';').rstrip()
    parts = re.split(r'\s*(?:\+ ROUTED|\bNEW)\s+', body)
    head = parts[0]
    tail = ''
    statements = []
    for part in parts[1:]:
        part = part.strip()
        extra = re.search(r'\s\+ (?!ROUTED)', part)
        if extra:
            tail += part[extra.start():]
            part = part[:extra.start()].strip()
        statements.append(part)
    return head, statements, tail


def parse_statement(statement):
    """Layer, taper flag, points, and the via or rect that ends it."""
    tokens = statement.split()
    layer = tokens[0]
    taper = 'TAPER' in tokens
    points = []
    x = y = None
    for match in re.finditer(POINT, statement):
        px = x if match.group(1) == '*' else int(match.group(1))
        py = y if match.group(2) == '*' else int(match.group(2))
        points.append((px, py, None if match.group(3) is None else int(match.group(3))))
        x, y = px, py
    rect = re.search(r'RECT\s*\(\s*(-?\d+)\s+(-?\d+)\s+(-?\d+)\s+(-?\d+)\s*\)', statement)
    via = re.search(r'\)\s*(VIA\w+)', statement)
    return {
        'layer': layer,
        'taper': taper,
        'points': points,
        'via': via.group(1) if via else None,
        'rect': tuple(int(value) for value in rect.groups()) if rect else None,
    }


def via_layers(name):
    match = re.match(r'VIA(\d)(\d)', name)
    if not match:
        raise SystemExit(f'unknown via {name}')
    return f'M{match.group(1)}', f'M{match.group(2)}', f'V{match.group(1)}'


def element(statement):
    parsed = parse_statement(statement)
    layer = parsed['layer']
    points = [(x, y) for x, y, _ in parsed['points']]
    if parsed['via']:
        bottom, top, cut = via_layers(parsed['via'])
        return {'kind': 'via', 'layers': {bottom, top}, 'points': points[:1], 'held': cut in HELD_CUTS,
                'bottom': bottom}
    if parsed['rect']:
        return {'kind': 'rect', 'layers': {layer}, 'points': points[:1], 'held': layer in HELD_METALS}
    return {'kind': 'segment', 'layers': {layer}, 'points': points, 'held': layer in HELD_METALS}


def on_segment(point, segment):
    (x1, y1), (x2, y2) = segment
    x, y = point
    return min(x1, x2) <= x <= max(x1, x2) and min(y1, y2) <= y <= max(y1, y2) and (x1 == x2 or y1 == y2)


def touches(first, second):
    common = first['layers'] & second['layers']
    if not common:
        return False
    for one, other in ((first, second), (second, first)):
        for point in one['points']:
            if other['kind'] == 'segment' and len(other['points']) == 2:
                if on_segment(point, other['points']):
                    return True
            elif point in other['points']:
                return True
    return False


def in_rect(point, rect):
    return rect[1] <= point[0] <= rect[3] and rect[2] <= point[1] <= rect[4]


def pin_contact(item, rects):
    """A point of the item inside a pin shape of the same layer (M1 or M2)."""
    for rect in rects:
        if rect[0] not in item['layers']:
            continue
        if item['kind'] == 'via' and rect[0] != item['bottom']:
            continue
        if any(in_rect(point, rect) for point in item['points']):
            return True
    return False


def via_inside(statement, rects):
    """The M1 shape of a VIA12 (18 by 22 nm) lies within the pin's M1 shapes."""
    x, y, _ = parse_statement(statement)['points'][0]
    for dx in range(-9, 10):
        for dy in range(-11, 12):
            if not any(rect[0] == 'M1' and rect[1] <= x + dx <= rect[3] and rect[2] <= y + dy <= rect[4]
                       for rect in rects):
                return False
    return True


def prune(statements, kept_pins, removed_pins):
    """Statements kept after the branches to removed pins are cut back."""
    items = [element(statement) for statement in statements]
    graph = [set() for _ in items]
    for i, first in enumerate(items):
        if first['kind'] == 'rect':
            continue
        for j in range(i + 1, len(items)):
            if items[j]['kind'] != 'rect' and touches(first, items[j]):
                graph[i].add(j)
                graph[j].add(i)
    kept_rects = [rect for rects in kept_pins.values() for rect in rects]
    anchored = [item['held'] or pin_contact(item, kept_rects) for item in items]
    # a via from M1 joins only the pin under it, so one on no kept pin goes
    alive = {i for i, item in enumerate(items)
             if item['kind'] != 'rect' and not (item['kind'] == 'via' and item['bottom'] == 'M1' and not anchored[i])}
    changed = True
    while changed:
        changed = False
        for i in sorted(alive):
            if anchored[i]:
                continue
            if len(graph[i] & alive) <= 1:
                alive.discard(i)
                changed = True
    # patches go with the wire or via that they sit on
    for i, item in enumerate(items):
        if item['kind'] == 'rect' and any(touches(item, items[j]) for j in alive):
            alive.add(i)
    removed_rects = {pin: rects for pin, rects in removed_pins.items()}
    for i in alive:
        for pin, rects in removed_rects.items():
            if pin_contact(items[i], rects):
                raise SystemExit(f'a held or looped wire still reaches the removed pin {pin}: {statements[i]}')
    cut = [statements[i] for i in range(len(items)) if i not in alive]
    for statement in cut:
        item = element(statement)
        if item['held']:
            raise SystemExit(f'a held statement would be cut: {statement}')
    # A via whose M1 shape reaches past the pin stays where it is and goes
    # to the pin's new net, with the patches on its M2 shape, since taking
    # it away would change the M1 mask.
    moved = {}
    for pin, rects in removed_rects.items():
        for i in range(len(items)):
            if i in alive or not pin_contact(items[i], rects) or parse_statement(statements[i])['via'] != 'VIA12':
                continue
            if via_inside(statements[i], rects):
                continue
            point = items[i]['points'][0]
            moved.setdefault(pin, []).append(statements[i])
            patches = [statements[j] for j, item in enumerate(items)
                       if item['kind'] == 'rect' and 'M2' in item['layers'] and item['points'][0] == point]
            # the via's own M2 shape is below the minimum area, so one that
            # sat on a longer wire gets the router's usual patch
            moved[pin] += patches or [f'M2 ( {point[0]} {point[1]} ) RECT ( -23 -9 0 9 )']
    return [statements[i] for i in range(len(items)) if i in alive], cut, moved


def tcl_lists(path):
    """changed_nets.txt: net, removed pins and added pins, by tabs."""
    rows = []
    for line in open(path):
        if line.startswith('#') or not line.strip():
            continue
        name, removed, added = line.rstrip('\n').split('\t')
        rows.append((name.replace('\\', ''), removed.replace('\\', '').split(), added.replace('\\', '').split()))
    return rows


def main():
    command = sys.argv[1]
    if command == 'prune':
        def_in, changes_path, pins_path, def_out, report_path = sys.argv[2:7]
        text = open(def_in).read()
        blocks = net_blocks(text)
        pins = json.load(open(pins_path))
        report = open(report_path, 'w')
        edits = []
        owner = {pin: name for name, _, added in tcl_lists(changes_path) for pin in added}
        moved_vias = {}
        for name, removed, added in tcl_lists(changes_path):
            if not removed:
                continue
            begin, end, entry = blocks[name]
            head, statements, tail = split_entry(entry)
            kept_pins = {pin: rects for pin, rects in pins[name].items() if pin not in removed}
            removed_pins = {pin: pins['removed'][pin] for pin in removed}
            kept, cut, moved = prune(statements, kept_pins, removed_pins)
            for pin, moved_statements in moved.items():
                moved_vias.setdefault(owner[pin], []).extend(moved_statements)
                report.write(f'{name} via at {pin} goes to {owner[pin]}: {" | ".join(moved_statements)}\n')
            layers = sorted({element(statement)['kind'] + ':' + parse_statement(statement)['layer'] for statement in cut})
            report.write(f'{name} statements {len(statements)} kept {len(kept)} cut {len(cut)} {" ".join(layers)}\n')
            new_entry = head
            if kept:
                new_entry += '\n      + ROUTED ' + '\n      NEW '.join(kept)
            new_entry += tail + ' ;'
            edits.append((begin, end, new_entry))
        for begin, end, new_entry in sorted(edits, reverse=True):
            text = text[:begin] + '\n' + new_entry + text[end:]
        open(def_out, 'w').write(text)
        json.dump(moved_vias, open(def_out + '.moved.json', 'w'), indent=1, sort_keys=True)
    elif command == 'splice':
        pruned_def, routed_def, changes_path, out_path = sys.argv[2:6]
        pruned = net_blocks(open(pruned_def).read())
        moved = json.load(open(pruned_def + '.moved.json'))
        routed = net_blocks(open(routed_def).read())
        wires = {}
        for name, removed, added in tcl_lists(changes_path):
            head, old, _ = split_entry(pruned[name][2])
            new = split_entry(routed[name][2])[1] if added else []
            for statement in moved.get(name, []):
                if statement not in new:
                    print(f'{name}: the router left out the kept via {statement}, which is added back')
                    new.append(statement)
            for statement in new:
                parsed = parse_statement(statement)
                layers = {parsed['layer']}
                if parsed['via']:
                    bottom, top, cut = via_layers(parsed['via'])
                    layers = {top, cut}
                if layers & (HELD_METALS | HELD_CUTS):
                    raise SystemExit(f'{name}: a new statement on a held layer: {statement}')
            rule = re.search(r'\+ NONDEFAULTRULE (\S+)', head)
            wires[name] = {'rule': rule.group(1) if rule else None, 'statements': old + new,
                           'old': len(old), 'new': len(new)}
        json.dump(wires, open(out_path, 'w'), indent=1, sort_keys=True)
    else:
        raise SystemExit(f'unknown command {command}')


if __name__ == '__main__':
    main()
