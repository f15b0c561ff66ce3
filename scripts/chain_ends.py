import argparse
import math
import re
import sys


# The listing opens with the spare flop count and any breach of the spare
# rule that clock_offsets.tcl found on the database.
def read_offsets(path):
    offsets = {}
    spares = None
    problems = []
    with open(path) as listing:
        for number, line in enumerate(listing, 1):
            count = re.fullmatch(r"# spare_flops found (\d+) dont_touch (\d+)", line.strip())
            if count:
                spares = (int(count.group(1)), int(count.group(2)))
            elif line.startswith("# spare_problem "):
                problems.append(line[len("# spare_problem "):].strip())
            if line.startswith("#") or not line.strip():
                continue
            fields = line.split()
            if len(fields) != 5:
                raise ValueError(f"{path}:{number}: cannot read {line.strip()!r}")
            clock, corner, register, offset, on_port = fields
            offsets[(corner, register.replace("\\", ""))] = (clock, float(offset), on_port == "1")
    if not offsets:
        raise ValueError(f"{path}: no registers")
    if spares is None:
        raise ValueError(f"{path}: no spare flop count")
    return offsets, spares, problems


def read_chains(path):
    chains = {}
    current = None
    with open(path) as listing:
        for line in listing:
            fields = line.split()
            if not fields or fields[0] == "#":
                continue
            if fields[0] == "chain":
                current = int(fields[1])
                chains[current] = []
            elif fields[0].isdigit() and current is not None:
                chains[current].append(fields[1].replace("\\", ""))
    if not chains or not all(chains.values()):
        raise ValueError(f"{path}: no chains")
    return chains


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--chains", required=True)
    parser.add_argument("--cts", required=True)
    parser.add_argument("--routed")
    parser.add_argument("--bound", type=float, required=True)
    parser.add_argument("--limit", type=float, default=30.0)
    args = parser.parse_args()

    try:
        chains = read_chains(args.chains)
        cts, cts_spares, cts_problems = read_offsets(args.cts)
        routed, routed_spares, routed_problems = read_offsets(args.routed) if args.routed else (None, None, [])
    except (OSError, ValueError) as error:
        print(f"chain_ends: FAIL {error}")
        return 1

    failures = 0
    for stage, spares in (("clock tree", cts_spares), ("routed", routed_spares)):
        if spares is not None:
            print(f"spare flops, {stage}: {spares[0]} found, {spares[1]} eco2_spare flops dont_touch")
    for stage, problems in (("clock tree", cts_problems), ("routed", routed_problems)):
        for problem in problems:
            print(f"chain_ends: FAIL {stage} spare flops: {problem}")
            failures += 1
    print(f"chain ends, offset from the clock mean in ps (bound {args.bound:g} at the clock tree, "
          f"limit {args.limit:g} routed)")
    print(f"{'chain':>5} {'end':5} {'clock':8} {'cts SS':>7} {'cts FF':>7} "
          f"{'rt SS':>7} {'rt FF':>7}  register")
    for number in sorted(chains):
        for side, register in (("first", chains[number][0]), ("last", chains[number][-1])):
            row = []
            clock = "?"
            for listing in (cts, routed):
                for corner in ("slow", "fast"):
                    if listing is None:
                        row.append("-")
                        continue
                    key = (corner, register)
                    if key not in listing:
                        print(f"chain_ends: FAIL {register} has no {corner} offset")
                        failures += 1
                        row.append("?")
                        continue
                    clock, offset, _ = listing[key]
                    row.append(f"{offset:.1f}")
                    bound = args.bound if listing is cts else args.limit
                    if abs(offset) > bound:
                        failures += 1
            print(f"{number:>5} {side:5} {clock:8} {row[0]:>7} {row[1]:>7} {row[2]:>7} {row[3]:>7}  {register}")

    if routed is not None:
        print()
        print("change of port-register offsets from the clock tree estimate to the routed extraction")
        worst_change = 0.0
        for corner in ("slow", "fast"):
            for clock in sorted({value[0] for value in cts.values()}):
                changes = []
                for (key_corner, register), (key_clock, offset, on_port) in cts.items():
                    if key_corner != corner or key_clock != clock or not on_port:
                        continue
                    if (corner, register) not in routed:
                        print(f"chain_ends: FAIL {register} is missing from the routed listing")
                        failures += 1
                        continue
                    changes.append((routed[(corner, register)][1] - offset, register))
                if not changes:
                    continue
                changes.sort()
                low, high = changes[0], changes[-1]
                worst_change = max(worst_change, abs(low[0]), abs(high[0]))
                print(f"  {clock:8} {corner:4} port registers {len(changes):4}  change min {low[0]:6.1f} "
                      f"max {high[0]:6.1f}  ({high[1]})")
        bound = math.floor(args.limit - worst_change - 1.0)
        print(f"worst change {worst_change:.1f} ps; bound = floor({args.limit:g} - {worst_change:.1f} - 1) = {bound} ps")

        outside = [(abs(offset), corner, register) for (corner, register), (_, offset, on_port)
                   in routed.items() if on_port and abs(offset) > args.limit]
        for distance, corner, register in sorted(outside, reverse=True)[:10]:
            print(f"  routed port register outside {args.limit:g} ps: {register} at {corner}, {distance:.1f} ps")
        failures += len(outside)

    print(f"chain_ends: {failures} failed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
