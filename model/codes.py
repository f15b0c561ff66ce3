import argparse
import functools
import os
import random
import sys

from model.carnedd_model import (BASE_ROWS, BLOCK_COLUMNS, SLOTS, Z, SliceConfig, base_image,
                                 decoder_cycles, iteration_cycles, schedule_slice, slice_layers)


# affine plane over GF(8)

def gf8_multiply(a, b):
    product = 0
    for bit in range(3):
        if (b >> bit) & 1:
            product ^= a << bit
    for bit in (4, 3):
        if (product >> bit) & 1:
            product ^= 0b1011 << (bit - 3)
    return product


def affine_line(slope, intercept):
    return [8 * a + (gf8_multiply(slope, a) ^ intercept) for a in range(8)]


def affine_classes(slopes):
    return [[affine_line(slope, intercept) for intercept in range(8)] for slope in slopes]


DENSE_SLOPES = (0, 1, 2, 3, 4, 5)


@functools.lru_cache(maxsize=None)
def dense_lines():
    classes = affine_classes(DENSE_SLOPES)
    lines = [line for group in classes for line in group]
    return classes, lines, choose_shifts(lines, seed=48)


# cycles of the lifted graph

def common_columns(rows):
    sets = [set(row) for row in rows]
    common_pairs = {}
    for r1 in range(len(rows)):
        for r2 in range(r1 + 1, len(rows)):
            common = sets[r1] & sets[r2]
            if common:
                common_pairs[(r1, r2)] = sorted(common)
    return common_pairs


def four_cycles(rows):
    cycles = []
    for (r1, r2), common in common_columns(rows).items():
        for i, a in enumerate(common):
            for b in common[i + 1:]:
                cycles.append(((r1, a, 1), (r2, a, -1), (r2, b, 1), (r1, b, -1)))
    return cycles


def six_cycles(rows):
    common_pairs = common_columns(rows)
    for (r1, r2), common12 in common_pairs.items():
        for r3 in range(r2 + 1, len(rows)):
            common23 = common_pairs.get((r2, r3))
            common13 = common_pairs.get((r1, r3))
            if not common23 or not common13:
                continue
            for a in common12:
                for b in common23:
                    if b == a:
                        continue
                    for c in common13:
                        if c != a and c != b:
                            yield ((r1, a, 1), (r2, a, -1), (r2, b, 1),
                                   (r3, b, -1), (r3, c, 1), (r1, c, -1))


def closed_cycles(cycles, shifts):
    closed = 0
    for cycle in cycles:
        total = sum(sign * shifts[(row, column)] for row, column, sign in cycle)
        if total % Z == 0:
            closed += 1
    return closed


def edge_penalty(edge, cycles, shifts):
    penalty = [0] * Z
    for weight, cycle in cycles:
        rest = 0
        own_sign = 0
        complete = True
        for row, column, sign in cycle:
            if (row, column) == edge:
                own_sign = sign
            elif (row, column) in shifts:
                rest += sign * shifts[(row, column)]
            else:
                complete = False
                break
        if complete:
            penalty[(-rest * own_sign) % Z] += weight
    return penalty


def choose_shifts(rows, seed, weigh_sixes=True, sweeps=40):
    """Shifts that close no 4-cycle of the lifted graph and as few 6-cycles as possible.

    Edges are first given shifts greedily one by one. Sweeps over all edges then
    move each edge to a shift of least penalty, also sideways, until nothing is
    closed or the sweeps run out.
    """
    rng = random.Random(seed)
    fours = four_cycles(rows)
    groups = [(1000, fours)]
    if weigh_sixes:
        groups.append((1, list(six_cycles(rows))))
    by_edge = {}
    for weight, cycles in groups:
        for cycle in cycles:
            for row, column, sign in cycle:
                by_edge.setdefault((row, column), []).append((weight, cycle))

    def total():
        return sum(weight * closed_cycles(cycles, shifts) for weight, cycles in groups)

    shifts = {}
    for row_index, row in enumerate(rows):
        for column in row:
            edge = (row_index, column)
            penalty = edge_penalty(edge, by_edge.get(edge, []), shifts)
            best = min(penalty)
            shifts[edge] = rng.choice([h for h in range(Z) if penalty[h] == best])

    for sweep in range(sweeps):
        if total() == 0:
            break
        edges = list(shifts)
        rng.shuffle(edges)
        for edge in edges:
            penalty = edge_penalty(edge, by_edge.get(edge, []), shifts)
            best = min(penalty)
            shifts[edge] = rng.choice([h for h in range(Z) if penalty[h] == best])
    return shifts, closed_cycles(fours, shifts), closed_cycles(six_cycles(rows), shifts)


def assemble(layer_rows, columns_by_layer, shifts, base_rows_used):
    base = [[None] * SLOTS for _ in range(BASE_ROWS)]
    for layer, row_index in enumerate(base_rows_used):
        for slot, column in enumerate(columns_by_layer[layer]):
            base[row_index][slot] = (column, shifts[(layer_rows[layer], column)])
    return base


# codes

def dense48():
    """Regular code of 48 layers, row degree 8 and column degree 6, on the affine plane over GF(8).

    Block column 8a + b is the point (a, b) of the plane, and each layer is a line
    b = m * a + k for one of the six slopes m = 0 to 5. The lines of one slope
    partition the 64 points, so each column appears once in every group of eight
    layers, and two lines of different slopes meet in exactly one point. No two
    columns share two layers, so the lifted graph has girth at least 6 for any
    shifts. The shifts are then chosen to close no 6-cycle either, which gives
    girth 8.

    Layers run slope by slope. Lines of one slope are disjoint, and the last line
    of each slope holds the point that it shares with the next slope's first line
    in slot 0, so that column is issued first and has landed by the time the next
    layer needs it. Every layer then takes 8 cycles.
    """
    classes, lines, (shifts, fours, sixes) = dense_lines()

    ordered = []
    for g, group in enumerate(classes):
        following = classes[(g + 1) % len(classes)][0]
        for k, line in enumerate(group):
            columns = sorted(line)
            if k == len(group) - 1:
                meet = (set(line) & set(following)).pop()
                columns.remove(meet)
                columns.insert(0, meet)
            ordered.append(columns)
    return assemble(list(range(48)), ordered, shifts, list(range(48))), (fours, sixes)


def adversarial48():
    """The lines and shifts of dense48 in another stored order.

    Consecutive layers take lines of different slopes, so they share exactly one
    column, and no three consecutive lines pass through one point. Each layer
    stores its column in common with the layer before in slot 0 and its column
    in common with the layer after in slot 7, also from layer 47 to layer 0. The
    stored order alone would make every column of slot 0 wait for the write of
    slot 7 of the layer before.
    """
    classes, lines, (shifts, fours, sixes) = dense_lines()

    rng = random.Random(4848)
    while True:
        order = []
        remaining = [list(range(8)) for _ in classes]
        for group in remaining:
            rng.shuffle(group)
        for round_index in range(8):
            slopes = list(range(len(classes)))
            rng.shuffle(slopes)
            if order and slopes[0] == order[-1] // 8:
                slopes.append(slopes.pop(0))
            for g in slopes:
                order.append(8 * g + remaining[g][round_index])
        count = len(order)
        meets = []
        valid = True
        for i in range(count):
            here, after = order[i], order[(i + 1) % count]
            if here // 8 == after // 8:
                valid = False
                break
            meets.append((set(lines[here]) & set(lines[after])).pop())
        if valid and all(meets[i] != meets[i - 1] for i in range(count)):
            break

    ordered = []
    for i, line_index in enumerate(order):
        before = meets[i - 1]
        after = meets[i]
        middle = sorted(set(lines[line_index]) - {before, after})
        ordered.append([before] + middle + [after])
    return assemble(order, ordered, shifts, list(range(48))), (fours, sixes)


INFO_COLUMNS = 16


def dualdiag():
    """Dual-diagonal code of 48 layers, row degree 8, stored in ascending column order.

    Block columns 0 to 15 carry information and 16 to 63 parity. Layer i holds six
    information columns and the parity columns 15 + i and 16 + i, so layer 0 has
    seven valid slots and column 63 appears in layer 47 only. Each information
    column appears in 18 layers, and two consecutive layers share no information
    column. Shifts avoid every 4-cycle of the lifted graph, and 6-cycles are only
    counted.
    """
    rng = random.Random(1616)
    while True:
        remaining = [18] * INFO_COLUMNS
        rows = []
        for i in range(48):
            excluded = set(rows[-1]) if rows else set()
            candidates = [c for c in range(INFO_COLUMNS) if c not in excluded and remaining[c] > 0]
            rng.shuffle(candidates)
            candidates.sort(key=lambda c: -remaining[c])
            if len(candidates) < 6:
                break
            row = candidates[:6]
            for c in row:
                remaining[c] -= 1
            rows.append(row)
        if len(rows) == 48:
            break

    for i, row in enumerate(rows):
        parity = [INFO_COLUMNS + i]
        if i > 0:
            parity.insert(0, INFO_COLUMNS + i - 1)
        rows[i] = sorted(row) + parity
    shifts, fours, sixes = choose_shifts(rows, seed=1617, weigh_sixes=False)
    return assemble(list(range(48)), rows, shifts, list(range(48))), (fours, sixes)


SPARSE_ROWS = list(range(48, 64)) + list(range(0, 8))


def sparse():
    """Code of 24 layers of row degree 6 in base rows 48 to 63 and 0 to 7.

    The layers form three groups of eight (base rows 48 to 55, 56 to 63 and 0 to
    7). Each group leaves out its own 16 block columns and holds each of the
    other 48 exactly once, so 48 columns have degree 2 over the whole code and
    16 have degree 3. No two columns share two layers, and every layer has two
    empty issue positions.
    """
    rng = random.Random(2406)
    while True:
        columns = list(range(BLOCK_COLUMNS))
        rng.shuffle(columns)
        left_out = [set(columns[16 * g:16 * g + 16]) for g in range(3)]
        used = set()
        rows = []
        for g in range(3):
            kept = [c for c in range(BLOCK_COLUMNS) if c not in left_out[g]]
            rng.shuffle(kept)
            for k in range(8):
                row = []
                for c in list(kept):
                    if len(row) < 6 and all((min(c, d), max(c, d)) not in used for d in row):
                        row.append(c)
                        kept.remove(c)
                if len(row) < 6:
                    break
                used.update((min(c, d), max(c, d)) for c in row for d in row if c < d)
                rows.append(sorted(row))
        if len(rows) == 24:
            break
    shifts, fours, sixes = choose_shifts(rows, seed=2407)
    return assemble(list(range(24)), rows, shifts, SPARSE_ROWS), (fours, sixes)


STAGGERED_SEED = 6474


def staggered():
    """Code of 64 layers of row degree 8 whose columns come back two layers on.

    Layer i takes zero to two block columns of layer i - 1, three to five of
    the columns of layer i - 2 that layer i - 1 does not hold, and the rest
    from columns in neither, and its slots are shuffled. A layer is therefore
    planned with columns still pending from the layer two back, next to
    columns pending from the layer before. The slices take 16 layers each.
    Shifts avoid every 4-cycle of the lifted graph, and 6-cycles are only
    counted.
    """
    rng = random.Random(STAGGERED_SEED)
    rows = []
    for i in range(BASE_ROWS):
        before = rows[i - 1] if i >= 1 else []
        two_back = rows[i - 2] if i >= 2 else []
        near = rng.choice((0, 1, 2))
        far = rng.choice((3, 4, 5))
        row = rng.sample(before, near) if before else []
        returning = [c for c in two_back if c not in before]
        if returning:
            row += rng.sample(returning, min(far, len(returning)))
        rest = [c for c in range(BLOCK_COLUMNS) if c not in before and c not in two_back]
        row += rng.sample(rest, SLOTS - len(row))
        rng.shuffle(row)
        rows.append(row)
    shifts, fours, sixes = choose_shifts(rows, seed=STAGGERED_SEED + 1, weigh_sixes=False)
    return assemble(list(range(BASE_ROWS)), rows, shifts, list(range(BASE_ROWS))), (fours, sixes)


BUILDERS = {
    "dense48": dense48,
    "adversarial48": adversarial48,
    "dualdiag": dualdiag,
    "sparse": sparse,
    "staggered": staggered,
}

DEFAULT_SLICES = {
    "dense48": [(0, 48)] * 4,
    "adversarial48": [(0, 48)] * 4,
    "dualdiag": [(0, 48)] * 4,
    "sparse": [(48, 24), (56, 16), (52, 12), (0, 8)],
    "staggered": [(0, 16), (16, 16), (32, 16), (48, 16)],
}

_cache = {}


def build_with_cycles(name):
    if name not in _cache:
        _cache[name] = BUILDERS[name]()
    return _cache[name]


def build(name):
    return build_with_cycles(name)[0]


def default_slices(name, limits):
    return [SliceConfig(first, count, limit)
            for (first, count), limit in zip(DEFAULT_SLICES[name], limits)]


def check_rules(base_rows):
    problems = []
    for row_index, row in enumerate(base_rows):
        columns = [entry[0] for entry in row if entry is not None]
        if len(columns) != len(set(columns)):
            problems.append(f"base row {row_index} holds a column twice")
    return problems


def schedule_report(name, iterations=2):
    base_rows = build(name)
    lines = []
    seen = set()
    for first, count in DEFAULT_SLICES[name]:
        if (first, count) in seen:
            continue
        seen.add((first, count))
        issues = schedule_slice(slice_layers(base_rows, first, count), iterations)
        largest = max(issue.gap for issue in issues)
        lines.append({
            "first": first,
            "layers": count,
            "first_iteration": iteration_cycles(issues, 0),
            "per_iteration": iteration_cycles(issues, iterations - 1),
            "largest_gap": largest,
            "decoder_cycles": decoder_cycles(issues),
        })
    return lines


def write_image(base_rows, path):
    with open(path, "w") as handle:
        for word in base_image(base_rows):
            handle.write(f"{word:08x}\n")


def main(argv=None):
    parser = argparse.ArgumentParser(prog="python3 -m model.codes")
    parser.add_argument("--write", metavar="DIR", help="write <code>.hex base-matrix images into DIR")
    args = parser.parse_args(argv)

    status = 0
    for name in BUILDERS:
        base_rows, (fours, sixes) = build_with_cycles(name)
        problems = check_rules(base_rows)
        for problem in problems:
            print(f"{name}: {problem}")
        status |= bool(problems)
        print(f"{name}: lifted 4-cycle classes {fours}, 6-cycle classes {sixes}")
        for line in schedule_report(name):
            print(f"  first {line['first']:2d} layers {line['layers']:2d}: "
                  f"{line['first_iteration']} cycles in iteration 0, "
                  f"{line['per_iteration']} per later iteration, largest gap {line['largest_gap']}")
            status |= line["largest_gap"] > 14
        if args.write:
            os.makedirs(args.write, exist_ok=True)
            write_image(base_rows, os.path.join(args.write, f"{name}.hex"))
    return status


if __name__ == "__main__":
    sys.exit(main())
