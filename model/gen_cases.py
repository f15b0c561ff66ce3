import argparse
import math
import os
import random
import sys
from dataclasses import dataclass
from statistics import NormalDist

from model import codes
from model.carnedd_model import (FRAME_QUADS, INTERVALS, KNOTS, SLICES, Z, FrameConfig, SliceConfig,
                                 base_image, demap, frame_cycles, frame_decoder_cycles, interval_label, meta_word, row_bits,
                                 run_frame, slice_layers, slice_register, syndrome_words)

GENERATOR = "python3 -m model.gen_cases"
LIKELIHOOD_PER_NAT = 2
KNOT_LIMIT = 1023
LANES = (2, 4, 8)


# channel

def quantize(value):
    return max(-32768, min(32767, round(value * 4096)))


def equiprobable_thresholds():
    normal = NormalDist()
    return [quantize(normal.inv_cdf(k / INTERVALS)) for k in range(1, INTERVALS)]


def noise_sigma(snr_db):
    return 10 ** (-snr_db / 20)


def tail_cost(distance, sigma):
    # quarters of a likelihood LSB for -ln(2 Q(distance / sigma))
    tail = math.erfc(distance / sigma / math.sqrt(2))
    if tail == 0:
        return KNOT_LIMIT
    return min(KNOT_LIMIT, round(-4 * LIKELIHOOD_PER_NAT * math.log(tail)))


def table_shift(sigma):
    for dshift in range(8):
        if tail_cost(2 ** dshift, sigma) >= 4 * 64:
            return dshift
    return 7


def log_cdf_knots(sigma, dshift):
    step = 2 ** (8 + dshift) / 4096
    return [tail_cost(i * step, sigma) for i in range(KNOTS)]


def make_frame(rng, sigma, thresholds):
    peer = []
    quads = []
    for _ in range(FRAME_QUADS):
        y = rng.gauss(0.0, 1.0)
        x = y + rng.gauss(0.0, sigma)
        peer.append(quantize(y))
        quads.append(quantize(x))
    labels = [interval_label(y, thresholds) for y in peer]
    bits = [[(label >> s) & 1 for label in labels] for s in range(SLICES)]
    return quads, bits


def frame_syndromes(base_rows, slice_configs, bits):
    return [syndrome_words(slice_layers(base_rows, c.first, c.count), bits[s])
            for s, c in enumerate(slice_configs)]


# cases

@dataclass
class Case:
    name: str
    code: str
    frames: int
    snr_db: float
    limits: tuple
    early_stop: bool
    seed: int
    layers: list = None
    require: object = None
    attempts: int = 1
    craft: object = None
    table: object = None


def tuser_mixed(results):
    return any(r.tuser for r in results) and not all(r.tuser for r in results)


def r5_event(result, slice_index):
    last = result.slices[slice_index].history[-1]
    if result.slices[slice_index].iterations < 2 or last.mismatches or not last.changes:
        return None
    return last.flips


def r5_last_layer(results):
    for result in results:
        for s, config in enumerate(result.config.slices):
            flips = r5_event(result, s)
            if flips and any(layer == config.count - 1 for layer, position, bit in flips):
                return True
    return False


def r5_anywhere(results):
    return any(r5_event(result, s) for result in results for s in range(SLICES))


def columns_of(layer):
    return [entry[0] for entry in layer if entry is not None]


def column_degree(layers, column):
    return sum(1 for layer in layers if column in columns_of(layer))


def entry_of(layer, column):
    for entry in layer:
        if entry is not None and entry[0] == column:
            return entry
    return None


def r5_bits(layers, variant):
    """Code bits and likelihoods of a slice that fails with every parity held.

    Row rho of the last layer holds bit A (in no other layer) and bit D. D is
    also in row delta of an earlier layer, which holds E, and E is in row
    epsilon of a layer between the two, which holds G (in no other layer). A and
    G start wrong, D and E right, and every other bit at full strength. In
    iteration 0, epsilon corrects G and rho corrects A. In iteration 1, the old
    message of epsilon weakens E as delta sees it, delta's message to D drops,
    and D's value in rho falls to that of A, so rho turns A back to the wrong
    value although every row holds its parity as read. Returns
    {bit: (magnitude, wrong)} for the placement after skipping `variant` others.
    """
    last = len(layers) - 1
    for row in range(Z):
        for delta in range(last):
            for epsilon in range(delta + 1, last):
                common_d = [c for c in columns_of(layers[last]) if entry_of(layers[delta], c)]
                common_e = [c for c in columns_of(layers[epsilon]) if entry_of(layers[delta], c)]
                single_a = [c for c in columns_of(layers[last]) if column_degree(layers, c) == 1]
                single_g = [c for c in columns_of(layers[epsilon]) if column_degree(layers, c) == 1]
                if not (common_d and common_e and single_a and single_g):
                    continue
                column_d, column_e = common_d[0], common_e[0]
                if column_d == column_e or column_degree(layers, column_d) != 2 \
                        or column_degree(layers, column_e) != 2:
                    continue
                bit_d = row_bits(entry_of(layers[last], column_d), row)
                row_delta = (bit_d % Z - entry_of(layers[delta], column_d)[1]) % Z
                bit_e = row_bits(entry_of(layers[delta], column_e), row_delta)
                row_epsilon = (bit_e % Z - entry_of(layers[epsilon], column_e)[1]) % Z
                bit_a = row_bits(entry_of(layers[last], single_a[0]), row)
                bit_g = row_bits(entry_of(layers[epsilon], single_g[0]), row_epsilon)
                if variant:
                    variant -= 1
                    continue
                return {bit_a: (10, True), bit_d: (10, False), bit_e: (6, False), bit_g: (6, True)}
    return None


def place_likelihood(thresholds, knots, dshift, slice_index, earlier, target, near):
    """Quadrature value nearest to `near` whose likelihood for the slice is `target`."""
    best = None
    for x in range(-32768, 32768, 1):
        if demap(x, thresholds, knots, dshift, slice_index, earlier) == target:
            if best is None or abs(x - near) < abs(best - near):
                best = x
    return best


def craft_r5(case, config, base_rows, quads, bits, variant):
    slice_index = SLICES - 1
    c = config.slices[slice_index]
    layers = slice_layers(base_rows, c.first, c.count)
    pattern = r5_bits(layers, variant)
    if pattern is None:
        return None
    quads = list(quads)
    notes = []
    for bit, (magnitude, wrong) in pattern.items():
        truth = bits[slice_index][bit]
        sign = -1 if truth ^ wrong else 1
        earlier = sum(bits[s][bit] << s for s in range(slice_index))
        drawn = quads[bit]
        quads[bit] = place_likelihood(config.thresholds, config.knots, config.dshift, slice_index,
                                      earlier, sign * magnitude, drawn)
        if quads[bit] is None:
            return None
        notes.append(f"r5: quadrature {bit} set from {drawn} to {quads[bit]} for a slice {slice_index} "
                     f"likelihood of {sign * magnitude} ({'wrong' if wrong else 'right'} sign)")
    return quads, notes


def irregular_table():
    """Thresholds with equal neighbours and knots that rise and fall, at DSHIFT 3.

    The decoding is meaningless here; the case exercises the demapper's
    interval search, every table segment and every knot bit.
    """
    rng = random.Random(909)
    thresholds = sorted(rng.randrange(-20000, 20000) for _ in range(13))
    thresholds += [thresholds[4], thresholds[9]]
    thresholds.sort()
    knots = [rng.randrange(0, 1024) for _ in range(17)]
    return 3, thresholds, knots


CASES = [
    Case("workload", "dense48", 4, 30.0, (10, 10, 10, 10), False, 101),
    Case("early_stop", "dense48", 3, 32.0, (10, 10, 10, 10), True, 202),
    Case("slice_limits", "dense48", 2, 30.0, (4, 1, 3, 12), True, 303,
         require=tuser_mixed, attempts=50),
    Case("adversarial", "adversarial48", 2, 30.0, (10, 10, 10, 10), False, 404),
    Case("dualdiag", "dualdiag", 2, 36.0, (10, 10, 10, 10), False, 505),
    Case("staggered", "staggered", 2, 32.0, (10, 10, 10, 10), False, 1010),
    Case("sparse", "sparse", 2, 44.0, (10, 10, 10, 10), True, 606),
    Case("r5", "dense48", 1, 36.0, (10, 10, 10, 2), True, 707,
         layers=[(0, 48), (0, 48), (0, 48), (36, 12)],
         require=r5_last_layer, attempts=20, craft=craft_r5),
    Case("r5_syndrome_holds", "sparse", 1, 44.0, (2, 10, 10, 10), True, 0,
         require=r5_anywhere, attempts=100),
    Case("short", "dense48", 1, 30.0, (1, 1, 1, 1), True, 808),
    Case("demap_table", "dense48", 1, 6.0, (1, 1, 1, 1), True, 909, table=irregular_table),
]


def frame_config(case):
    sigma = noise_sigma(case.snr_db)
    dshift = table_shift(sigma)
    slices = codes.default_slices(case.code, case.limits)
    if case.layers:
        slices = [SliceConfig(first, count, limit)
                  for (first, count), limit in zip(case.layers, case.limits)]
    if case.table:
        dshift, thresholds, knots = case.table()
        return FrameConfig(slices, case.early_stop, dshift, thresholds, knots)
    return FrameConfig(slices, case.early_stop, dshift, equiprobable_thresholds(),
                       log_cdf_knots(sigma, dshift))


def make_case(case):
    config = frame_config(case)
    base_rows = codes.build(case.code)
    sigma = noise_sigma(case.snr_db)
    for attempt in range(case.attempts):
        seed = case.seed if case.craft else case.seed + attempt
        rng = random.Random(seed)
        frames = []
        for _ in range(case.frames):
            quads, bits = make_frame(rng, sigma, config.thresholds)
            notes = []
            if case.craft:
                crafted = case.craft(case, config, base_rows, quads, bits, attempt)
                if crafted is None:
                    break
                quads, notes = crafted
            syndromes = frame_syndromes(base_rows, config.slices, bits)
            result = run_frame(quads, syndromes, config, base_rows, keep_flips=True)
            result.config = config
            result.notes = notes
            frames.append((quads, syndromes, bits, result))
        if len(frames) == case.frames and (case.require is None or case.require([f[3] for f in frames])):
            return config, base_rows, seed, attempt, frames
    raise RuntimeError(f"{case.name}: no frame meets the case's condition in {case.attempts} attempts")


def register_writes(config):
    writes = [(0x040 + 4 * s, slice_register(c)) for s, c in enumerate(config.slices)]
    writes.append((0x050, config.dshift))
    writes += [(0x080 + 4 * k, t & 0xFFFF) for k, t in enumerate(config.thresholds)]
    writes += [(0x0C0 + 4 * i, c) for i, c in enumerate(config.knots)]
    writes.append((0x004, 1 | (int(config.early_stop) << 1)))
    return writes


def quad_beats(quads):
    for beat in range(len(quads) // 8):
        word = 0
        for j in range(8):
            word |= (quads[8 * beat + j] & 0xFFFF) << (16 * j)
        yield word


def write_lines(path, values, digits):
    with open(path, "w") as handle:
        for value in values:
            handle.write(f"{value:0{digits}x}\n")


def r5_lines(config, base_rows, syndromes, result):
    lines = []
    for s, slice_result in enumerate(result.slices):
        flips = r5_event(result, s)
        if not flips:
            continue
        c = config.slices[s]
        layers = slice_layers(base_rows, c.first, c.count)
        lines.append(f"r5: slice {s}, iteration {slice_result.iterations - 1}: every row's parity "
                     f"as read holds and {len(flips)} posteriors change their hard decision")
        for layer, position, bit in flips:
            entry = [e for e in layers[layer] if e is not None][position]
            last = " (last layer of the slice)" if layer == c.count - 1 else ""
            lines.append(f"r5: layer {layer}{last} (base row {(c.first + layer) % 64}), slot "
                         f"{layers[layer].index(entry)}, block column {entry[0]}, code bit {bit}")
        holds = syndrome_words(layers, slice_result.decisions) == syndromes[s]
        lines.append(f"r5: slice {s} failed, tuser {result.tuser}, syndrome of the output bits "
                     f"{'holds' if holds else 'does not hold'}")
    return lines


def write_case(directory, case, config, base_rows, seed, attempt, frames):
    os.makedirs(directory, exist_ok=True)
    write_lines(os.path.join(directory, "config.hex"),
                [v for pair in register_writes(config) for v in pair], 8)
    write_lines(os.path.join(directory, "base.hex"), base_image(base_rows), 8)
    write_lines(os.path.join(directory, "quad.hex"),
                [w for frame in frames for w in quad_beats(frame[0])], 32)
    write_lines(os.path.join(directory, "synd.hex"),
                [w for frame in frames for words in frame[1] for w in words], 8)
    write_lines(os.path.join(directory, "key.hex"),
                [w for frame in frames for w in frame[3].key_words], 8)
    write_lines(os.path.join(directory, "meta.hex"), [meta_word(frame[3]) for frame in frames], 8)
    write_lines(os.path.join(directory, "cycles.hex"),
                [frame_decoder_cycles(frame[3].issues) for frame in frames], 8)

    lines = [
        f"generated by {GENERATOR}, do not edit",
        f"code {case.code}",
        f"frames {case.frames}",
        f"seed {seed}",
        f"snr_db {case.snr_db}",
        f"dshift {config.dshift}",
        f"early_stop {int(config.early_stop)}",
    ]
    for s, c in enumerate(config.slices):
        lines.append(f"slice {s}: first {c.first}, layers {c.count}, limit {c.limit}")
    for index, (quads, syndromes, bits, result) in enumerate(frames):
        iterations = " ".join(str(r.iterations) for r in result.slices)
        failed = " ".join(str(int(r.failed)) for r in result.slices)
        errors = " ".join(str(sum(a != b for a, b in zip(result.decisions[s], bits[s])))
                          for s in range(SLICES))
        cycles = " ".join(str(frame_cycles(result.issues, lanes, first_frame=(index == 0)))
                          for lanes in LANES)
        lines.append(f"frame {index}: iterations {iterations}, failed {failed}, tuser {result.tuser}, "
                     f"bit errors {errors}, cycles {cycles} at lanes {' '.join(map(str, LANES))}")
        lines += result.notes
        lines += r5_lines(config, base_rows, syndromes, result)
    with open(os.path.join(directory, "case.txt"), "w") as handle:
        handle.write("\n".join(lines) + "\n")
    return lines


def main(argv=None):
    parser = argparse.ArgumentParser(prog=GENERATOR)
    parser.add_argument("--out", default=os.path.join("tests", "cases"))
    parser.add_argument("--only", nargs="+", help="case names")
    args = parser.parse_args(argv)

    names = [case.name for case in CASES]
    for name in args.only or []:
        if name not in names:
            parser.error(f"unknown case {name}")
    for case in CASES:
        if args.only and case.name not in args.only:
            continue
        try:
            config, base_rows, seed, attempt, frames = make_case(case)
        except RuntimeError as error:
            print(f"error: {error}", file=sys.stderr)
            return 1
        lines = write_case(os.path.join(args.out, case.name), case, config, base_rows, seed, attempt,
                           frames)
        print(case.name)
        for line in lines[1:]:
            print("  " + line)
    return 0


if __name__ == "__main__":
    sys.exit(main())
