"""Change of hold slack from a stage's parasitic estimate to the routed extraction.

Reads the .slacks and .nets files that scripts/hold_margins.tcl writes for
each database and parasitic state, and prints one table for each comparison.
"""

import argparse
import math
import sys

MODES = ("func", "scan_en_free")
CORNERS = ("fast", "typ", "slow")
CORNER_NAMES = {"fast": "FF", "typ": "TT", "slow": "SS"}


def fail(message):
    print(f"hold_margins: FAIL {message}")
    sys.exit(1)


def read_nets(path):
    signatures = {}
    pin_nets = {}
    clock_nets = set()
    masters = {}
    try:
        with open(path) as lines:
            for line in lines:
                fields = line.split()
                if len(fields) < 2:
                    fail(f"{path}: unparsed line: {line.strip()}")
                name, kind, pins = fields[0], fields[1], fields[2:]
                signatures[name] = tuple(pins)
                if kind == "CLOCK":
                    clock_nets.add(name)
                for pin in pins:
                    pin_name, _, master = pin.partition(":")
                    pin_nets[pin_name] = name
                    if master:
                        masters[pin_name.rsplit("/", 1)[0]] = master
    except OSError as error:
        fail(str(error))
    if not signatures:
        fail(f"{path}: no nets")
    return {"signatures": signatures, "pin_nets": pin_nets, "clock_nets": clock_nets, "masters": masters}


def read_slacks(path):
    slacks = {}
    try:
        with open(path) as lines:
            for line in lines:
                fields = line.split(" ")
                if len(fields) != 8 or fields[0] not in MODES or fields[1] not in CORNERS:
                    fail(f"{path}: unparsed line: {line.strip()}")
                mode, corner, endpoint, slack, start, launch, capture, data = fields
                data = data.strip()
                slacks[(mode, corner, endpoint)] = (
                    float(slack), start, launch, capture, tuple(data.split(",")) if data else ())
    except OSError as error:
        fail(str(error))
    for mode in MODES:
        for corner in CORNERS:
            if not any(key[0] == mode and key[1] == corner for key in slacks):
                fail(f"{path}: no endpoint in {mode} at {corner}")
    return slacks


def load(prefix):
    return {"name": prefix, "slacks": read_slacks(prefix + ".slacks"), "nets": read_nets(prefix + ".nets")}


def endpoint_class(endpoint, masters):
    if "/" not in endpoint:
        return "output"
    instance, pin = endpoint.rsplit("/", 1)
    if masters.get(instance, "").startswith("fakeram"):
        return "sram"
    if pin == "SI":
        return "shift"
    return "register"


def path_nets(data, nets):
    result = []
    for pin in data:
        net = nets["pin_nets"].get(pin)
        if net is None:
            return None
        if not result or result[-1] != net:
            result.append(net)
    return result


def percentile(sorted_values, fraction):
    if not sorted_values:
        return float("nan")
    position = fraction * (len(sorted_values) - 1)
    low = math.floor(position)
    high = min(low + 1, len(sorted_values) - 1)
    return sorted_values[low] + (sorted_values[high] - sorted_values[low]) * (position - low)


def compare(label, estimate, routed, threshold, near, worst_count, launch_kind="register"):
    estimate_nets = estimate["nets"]
    routed_nets = routed["nets"]
    changed_clock = sum(
        1 for net in estimate_nets["clock_nets"]
        if routed_nets["signatures"].get(net) != estimate_nets["signatures"][net])
    print(f"{label}, paths launched {'by a register' if launch_kind == 'register' else 'at an input port'}")
    print(f"  estimate {estimate['name']}, routed {routed['name']}")
    print(f"  clock nets {len(estimate_nets['clock_nets'])}, changed {changed_clock} "
          f"(endpoints on a changed leaf are left out)")
    print(f"  change in ps over endpoints under {threshold:g} ps, and worst change under {near:g} ps")
    print(f"  {'mode':<13} {'corner':<6} {'under':>6} {'matched':>7} {'mean':>6} {'p1':>6} {'p0.1':>6} "
          f"{'worst':>6} {'gain':>6} {'near':>6} {'worst':>6}  worst endpoint")
    losses = {}
    for mode in MODES:
        for corner in CORNERS:
            under = 0
            changes = []
            for key, (slack, start, launch, capture, data) in estimate["slacks"].items():
                if key[0] != mode or key[1] != corner or slack >= threshold:
                    continue
                if ("/" in start) != (launch_kind == "register"):
                    continue
                under += 1
                other = routed["slacks"].get(key)
                if other is None:
                    continue
                routed_slack, routed_start, routed_launch, routed_capture, routed_data = other
                if (start, launch, capture, data) != (routed_start, routed_launch, routed_capture, routed_data):
                    continue
                clock_pins = tuple(pin for leaf in (launch, capture) if leaf != "-" for pin in leaf.split(","))
                nets = path_nets(clock_pins + data, estimate_nets)
                if not nets or nets != path_nets(clock_pins + data, routed_nets):
                    continue
                if any(estimate_nets["signatures"][net] != routed_nets["signatures"].get(net) for net in nets):
                    continue
                changes.append((routed_slack - slack, key[2], slack, routed_slack))
            if not changes:
                if launch_kind == "register":
                    fail(f"{label}: no matched endpoint under {threshold:g} ps in {mode} at {corner}")
                print(f"  {mode:<13} {CORNER_NAMES[corner]:<6} {under:>6} {0:>7}")
                continue
            changes.sort()
            values = [change[0] for change in changes]
            near_values = [change[0] for change in changes if change[2] < near]
            worst = changes[0]
            losses[(mode, corner)] = changes
            print(f"  {mode:<13} {CORNER_NAMES[corner]:<6} {under:>6} {len(changes):>7} "
                  f"{sum(values) / len(values):>6.1f} {percentile(values, 0.01):>6.1f} "
                  f"{percentile(values, 0.001):>6.1f} {worst[0]:>6.1f} {values[-1]:>6.1f} "
                  f"{len(near_values):>6} {min(near_values, default=math.nan):>6.1f}  "
                  f"{worst[1]} ({endpoint_class(worst[1], estimate_nets['masters'])})")
    by_class = {}
    for changes in losses.values():
        for change, endpoint, _, _ in changes:
            kind = endpoint_class(endpoint, estimate_nets["masters"])
            by_class[kind] = min(by_class.get(kind, 0.0), change)
    print("  worst change by endpoint class: " + ", ".join(
        f"{kind} {value:.1f}" for kind, value in sorted(by_class.items())))
    print(f"  {worst_count} worst changes at FF in func (estimate -> routed):")
    for change, endpoint, slack, routed_slack in losses.get(("func", "fast"), [])[:worst_count]:
        print(f"    {change:6.1f} {slack:6.1f} -> {routed_slack:6.1f}  {endpoint}")
    print()


def touched(label, routed, pattern, margin):
    """Final slack of the endpoints whose path runs through one of the stage's own buffers."""
    print(f"{label}: endpoints behind a buffer named {pattern}*, judged at {margin} ps by the stage")
    print(f"  {'mode':<13} {'corner':<6} {'count':>6} {'worst':>6} {'p1':>6} {'loss':>6}")
    for mode in MODES:
        for corner in CORNERS:
            values = sorted(
                slack for key, (slack, _, _, _, data) in routed["slacks"].items()
                if key[0] == mode and key[1] == corner and any(pin.startswith(pattern) for pin in data))
            if not values:
                fail(f"{label}: no endpoint behind {pattern}* in {mode} at {corner}")
            print(f"  {mode:<13} {CORNER_NAMES[corner]:<6} {len(values):>6} {values[0]:>6.1f} "
                  f"{percentile(values, 0.01):>6.1f} {max(0.0, margin - values[0]):>6.1f}")
    print()


def read_buffers(path):
    buffers = {}
    try:
        with open(path) as lines:
            for line in lines:
                fields = line.split()
                if len(fields) != 5:
                    fail(f"{path}: unparsed line: {line.strip()}")
                name, func_slack, free_slack, delay, driver = fields
                buffers[name] = (min(float(func_slack), float(free_slack)), float(delay), driver)
    except (OSError, ValueError) as error:
        fail(f"{path}: {error}")
    if not buffers:
        fail(f"{path}: no hold buffer")
    return buffers


def savings(label, path, margins):
    """Buffers that each margin would have left out.

    Buffers joined in series form one chain. A chain keeps its worst slack
    less the delays of the buffers taken out, smallest first, and loses
    as many as keep that slack at or above the margin.
    """
    buffers = read_buffers(path)
    root = {}

    def find(name):
        while root.get(name, name) != name:
            name = root[name]
        return name

    for name, (_, _, driver) in buffers.items():
        if driver in buffers:
            root[find(name)] = find(driver)
    chains = {}
    for name in buffers:
        chains.setdefault(find(name), []).append(name)
    print(f"{label}: {len(buffers)} hold buffers in {len(chains)} chains")
    for margin in margins:
        saved = 0
        for members in chains.values():
            slack = min(buffers[name][0] for name in members)
            for delay in sorted(buffers[name][1] for name in members):
                if slack - delay < margin:
                    break
                slack -= delay
                saved += 1
        print(f"  margin {margin:g} ps: {saved} buffers not needed")
    print()


def window(label, state, low, highs):
    """Endpoints that a higher margin would have repaired as well."""
    worst = {}
    for (_, _, endpoint), fields in state["slacks"].items():
        worst[endpoint] = min(worst.get(endpoint, math.inf), fields[0])
    print(f"{label}: endpoints whose worst slack over corners and modes is at least {low:g} ps")
    for high in highs:
        count = sum(1 for slack in worst.values() if low <= slack < high)
        print(f"  under {high:g} ps: {count}")
    print()


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--threshold", type=float, default=50.0)
    parser.add_argument("--near", type=float, default=30.0)
    parser.add_argument("--worst", type=int, default=5)
    parser.add_argument("--touched", action="append", default=[],
                        help="LABEL=ROUTED_PREFIX:BUFFER_NAME_PREFIX:MARGIN")
    parser.add_argument("--buffers", action="append", default=[],
                        help="LABEL=BUFFERS_FILE:MARGIN[,MARGIN...]")
    parser.add_argument("--window", action="append", default=[],
                        help="LABEL=PREFIX:LOW:HIGH[,HIGH...]")
    parser.add_argument("comparisons", nargs="+", help="LABEL=ESTIMATE_PREFIX:ROUTED_PREFIX")
    args = parser.parse_args()
    states = {}
    for comparison in args.comparisons:
        label, _, prefixes = comparison.partition("=")
        estimate_prefix, _, routed_prefix = prefixes.partition(":")
        if not label or not estimate_prefix or not routed_prefix:
            fail(f"comparison not LABEL=ESTIMATE:ROUTED: {comparison}")
        for prefix in (estimate_prefix, routed_prefix):
            if prefix not in states:
                states[prefix] = load(prefix)
        compare(label, states[estimate_prefix], states[routed_prefix], args.threshold, args.near, args.worst)
        compare(label, states[estimate_prefix], states[routed_prefix], args.threshold, args.near, args.worst, "port")
    for item in args.touched:
        label, _, rest = item.partition("=")
        prefix, pattern, margin = rest.rsplit(":", 2)
        if prefix not in states:
            states[prefix] = load(prefix)
        touched(label, states[prefix], pattern, float(margin))
    for item in args.window:
        label, _, rest = item.partition("=")
        prefix, low, highs = rest.rsplit(":", 2)
        if prefix not in states:
            states[prefix] = load(prefix)
        window(label, states[prefix], float(low), [float(high) for high in highs.split(",")])
    for item in args.buffers:
        label, _, rest = item.partition("=")
        path, _, margins = rest.rpartition(":")
        savings(label, path, [float(margin) for margin in margins.split(",")])
    print("hold_margins: done")


if __name__ == "__main__":
    main()
