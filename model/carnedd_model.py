import argparse
import os
import sys
from dataclasses import dataclass, field

Z = 32
BLOCK_COLUMNS = 64
BASE_ROWS = 64
SLOTS = 8
SLICES = 4
INTERVALS = 16
KNOTS = 17
FRAME_QUADS = 2048
KEY_BEATS = 256
QUAD_BEATS = 256
READ_TO_WRITE = 14
LAYER_POSITIONS = 8
LIKELIHOOD_MAX = 63
POSTERIOR_MAX = 127
MAGNITUDE_MAX = 31

# Frame cycles beyond the decoder and the demapping cycles, measured on the
# RTL at two lanes (bench runs workload and r1): a frame whose quadratures were
# loaded while the previous frame decoded, and the extra of the first frame
# after a core reset, which is counted from its first quadrature beat.
FRAME_OVERHEAD = 426
FIRST_FRAME_EXTRA = 262


def sat(value, limit):
    if value > limit:
        return limit
    if value < -limit:
        return -limit
    return value


def sat8(value):
    return sat(value, POSTERIOR_MAX)


def hard(value):
    return 1 if value < 0 else 0


# demapper

def interval_distances(x, thresholds):
    distances = []
    for k in range(INTERVALS):
        dist = 0
        if k > 0:
            dist = max(dist, thresholds[k - 1] - x)
        if k < INTERVALS - 1:
            dist = max(dist, x - thresholds[k])
        distances.append(min(dist, 65535))
    return distances


def table_cost(distance, knots, dshift):
    u = min(distance >> dshift, 4095)
    i = u >> 8
    f = u & 255
    return 256 * knots[i] + (knots[i + 1] - knots[i]) * f


def round_likelihood(raw):
    magnitude = (abs(raw) + 512) >> 10
    value = -magnitude if raw < 0 else magnitude
    return sat(value, LIKELIHOOD_MAX)


def demap(x, thresholds, knots, dshift, slice_index, earlier):
    distances = interval_distances(x, thresholds)
    low_mask = (1 << slice_index) - 1
    best = [None, None]
    for k in range(INTERVALS):
        if k & low_mask != earlier:
            continue
        v = (k >> slice_index) & 1
        if best[v] is None or distances[k] < best[v]:
            best[v] = distances[k]
    raw = table_cost(best[1], knots, dshift) - table_cost(best[0], knots, dshift)
    return round_likelihood(raw)


def demap_slice(quads, thresholds, knots, dshift, slice_index, decisions):
    likelihoods = []
    for n, x in enumerate(quads):
        earlier = 0
        for s in range(slice_index):
            earlier |= decisions[s][n] << s
        likelihoods.append(demap(x, thresholds, knots, dshift, slice_index, earlier))
    return likelihoods


def interval_label(value, thresholds):
    k = 0
    while k < INTERVALS - 1 and value >= thresholds[k]:
        k += 1
    return k


# code

def slice_layers(base_rows, first, count):
    return [base_rows[(first + i) % BASE_ROWS] for i in range(count)]


def row_bits(entry, row):
    column, shift = entry
    return Z * column + ((row + shift) % Z)


def syndrome_words(layers, bits):
    words = []
    for layer in layers:
        word = 0
        for row in range(Z):
            parity = 0
            for entry in layer:
                if entry is not None:
                    parity ^= bits[row_bits(entry, row)]
            word |= parity << row
        words.append(word)
    return words


# decoder

@dataclass
class IterationRecord:
    mismatches: int
    changes: int
    flips: list


@dataclass
class SliceResult:
    iterations: int
    failed: bool
    decisions: list
    posteriors: list
    history: list = field(default_factory=list)


def min_finder(magnitudes):
    min1 = MAGNITUDE_MAX
    min2 = MAGNITUDE_MAX
    index = 0
    for j, magnitude in enumerate(magnitudes):
        if magnitude < min1:
            min2 = min1
            min1 = magnitude
            index = j
        elif magnitude < min2:
            min2 = magnitude
    return min1, min2, index


def check_row(posteriors_read, old_messages, syndrome_bit):
    q_values = [sat8(p - r) for p, r in zip(posteriors_read, old_messages)]
    magnitudes = [min(abs(q), MAGNITUDE_MAX) for q in q_values]
    min1, min2, index = min_finder(magnitudes)
    parity = syndrome_bit
    for q in q_values:
        parity ^= hard(q)
    new_messages = []
    for j, q in enumerate(q_values):
        magnitude = max(0, (min2 if j == index else min1) - 1)
        negative = parity ^ hard(q)
        new_messages.append(-magnitude if negative else magnitude)
    new_posteriors = [sat8(q + r) for q, r in zip(q_values, new_messages)]
    return q_values, new_messages, new_posteriors


def decode_slice(likelihoods, layers, syndromes, limit, early_stop, keep_flips=False):
    posteriors = list(likelihoods)
    plans = []
    for layer in layers:
        entries = [entry for entry in layer if entry is not None]
        plans.append([tuple(row_bits(entry, row) for entry in entries) for row in range(Z)])
    messages = [[None] * Z for _ in layers]
    history = []
    clean = False
    iterations = 0

    for iteration in range(limit):
        mismatches = 0
        flips = []
        flip_count = 0
        for layer_index, plan in enumerate(plans):
            syndrome = syndromes[layer_index]
            layer_messages = messages[layer_index]
            for row in range(Z):
                bits = plan[row]
                syndrome_bit = (syndrome >> row) & 1
                if not bits:
                    mismatches += syndrome_bit
                    continue
                read = [posteriors[b] for b in bits]
                old = layer_messages[row]
                if old is None:
                    old = [0] * len(bits)

                parity = syndrome_bit
                for p in read:
                    if p < 0:
                        parity ^= 1
                mismatches += parity

                q_values, new_messages, new_posteriors = check_row(read, old, syndrome_bit)
                layer_messages[row] = new_messages
                for j, b in enumerate(bits):
                    value = new_posteriors[j]
                    if (value < 0) != (read[j] < 0):
                        flip_count += 1
                        if keep_flips:
                            flips.append((layer_index, j, b))
                    posteriors[b] = value

        iterations = iteration + 1
        clean = mismatches == 0 and flip_count == 0
        history.append(IterationRecord(mismatches, flip_count, flips))
        if early_stop and clean:
            break

    decisions = [hard(p) for p in posteriors]
    return SliceResult(iterations, not clean, decisions, posteriors, history)


# layer schedule

@dataclass
class LayerIssue:
    layer: int
    iteration: int
    start: int
    gap: int
    positions: list


def schedule_slice(layers, iterations):
    issues = []
    last_issue = {}
    previous_start = None
    for iteration in range(iterations):
        for layer_index, layer in enumerate(layers):
            earliest = 0 if previous_start is None else previous_start + LAYER_POSITIONS
            free = []
            pending = []
            for slot, entry in enumerate(layer):
                if entry is None:
                    continue
                column = entry[0]
                t = last_issue.get(column)
                if t is not None and t + READ_TO_WRITE > earliest:
                    pending.append((t, slot, column))
                else:
                    free.append((slot, column))
            pending.sort()

            positions = [None] * LAYER_POSITIONS
            for position, (slot, column) in enumerate(free):
                positions[position] = slot
            first_pending = LAYER_POSITIONS - len(pending)
            start = earliest
            for i, (t, slot, column) in enumerate(pending):
                positions[first_pending + i] = slot
                start = max(start, t + READ_TO_WRITE - (first_pending + i))

            for position, slot in enumerate(positions):
                if slot is not None:
                    last_issue[layer[slot][0]] = start + position
            gap = 0 if previous_start is None else start - previous_start
            issues.append(LayerIssue(layer_index, iteration, start, gap, positions))
            previous_start = start
    return issues


def decoder_cycles(issues):
    """Cycles from the first read of a slice to the edge at which its last write lands.

    The slice ends after the write slot of the last layer's position 7, whether or
    not that position holds a slot.
    """
    last_start = max(issue.start for issue in issues)
    return last_start + LAYER_POSITIONS - 1 + READ_TO_WRITE


def iteration_cycles(issues, iteration):
    gaps = [issue.gap for issue in issues if issue.iteration == iteration]
    return sum(gaps)


# frame

@dataclass
class SliceConfig:
    first: int
    count: int
    limit: int


@dataclass
class FrameConfig:
    slices: list
    early_stop: bool
    dshift: int
    thresholds: list
    knots: list


def slice_register(config):
    return (config.first & 63) | ((config.count & 127) << 8) | ((config.limit & 31) << 16)


def slice_from_register(value):
    first = value & 63
    count = (value >> 8) & 127
    limit = (value >> 16) & 31
    if count < 2 or count > BASE_ROWS:
        count = 2
    if limit == 0:
        limit = 1
    return SliceConfig(first, count, limit)


@dataclass
class FrameResult:
    slices: list
    decisions: list
    key_words: list
    tuser: int
    issues: list


def key_words(decisions):
    words = []
    for beat in range(KEY_BEATS):
        word = 0
        for j in range(8):
            n = 8 * beat + j
            for s in range(SLICES):
                word |= decisions[s][n] << (4 * j + s)
        words.append(word)
    return words


def run_frame(quads, syndromes, config, base_rows, keep_flips=False):
    decisions = []
    results = []
    issues = []
    for s, slice_config in enumerate(config.slices):
        layers = slice_layers(base_rows, slice_config.first, slice_config.count)
        likelihoods = demap_slice(quads, config.thresholds, config.knots, config.dshift, s, decisions)
        result = decode_slice(likelihoods, layers, syndromes[s], slice_config.limit,
                              config.early_stop, keep_flips)
        decisions.append(result.decisions)
        results.append(result)
        issues.append(schedule_slice(layers, result.iterations))
    tuser = 1 if any(result.failed for result in results) else 0
    return FrameResult(results, decisions, key_words(decisions), tuser, issues)


def frame_decoder_cycles(issues_by_slice):
    return sum(decoder_cycles(issues) for issues in issues_by_slice)


def frame_cycles(issues_by_slice, lanes, first_frame=False):
    cycles = frame_decoder_cycles(issues_by_slice) + SLICES * (FRAME_QUADS // lanes) + FRAME_OVERHEAD
    if first_frame:
        cycles += FIRST_FRAME_EXTRA
    return cycles


# base-matrix image

def encode_entry(entry):
    if entry is None:
        return 0
    column, shift = entry
    return 0x8000 | ((column & 63) << 8) | (shift & 31)


def decode_entry(value):
    if not value & 0x8000:
        return None
    return ((value >> 8) & 63, value & 31)


def base_image(base_rows):
    words = []
    for row in base_rows:
        for q in range(SLOTS // 2):
            words.append(encode_entry(row[2 * q]) | (encode_entry(row[2 * q + 1]) << 16))
    return words


def base_rows_from_image(words):
    rows = []
    for layer in range(BASE_ROWS):
        row = []
        for q in range(SLOTS // 2):
            word = words[4 * layer + q]
            row.append(decode_entry(word & 0xFFFF))
            row.append(decode_entry(word >> 16))
        rows.append(row)
    return rows


# case files

def read_hex(path):
    with open(path) as handle:
        return [int(line, 16) for line in handle.read().split()]


def signed16(value):
    return value - 0x10000 if value & 0x8000 else value


def config_from_writes(pairs):
    registers = {}
    for address, data in pairs:
        registers[address] = data
    slices = [slice_from_register(registers.get(0x040 + 4 * s, 0x000A3000)) for s in range(SLICES)]
    thresholds = [signed16(registers.get(0x080 + 4 * (k - 1), 0) & 0xFFFF) for k in range(1, INTERVALS)]
    knots = [registers.get(0x0C0 + 4 * i, 0) & 0x3FF for i in range(KNOTS)]
    control = registers.get(0x004, 0x2)
    return FrameConfig(slices, bool(control & 2), registers.get(0x050, 0) & 7, thresholds, knots)


def read_case(directory):
    values = read_hex(os.path.join(directory, "config.hex"))
    if len(values) % 2:
        raise ValueError("config.hex holds an odd number of lines")
    config = config_from_writes(list(zip(values[0::2], values[1::2])))
    base_rows = base_rows_from_image(read_hex(os.path.join(directory, "base.hex")))
    quad_words = read_hex(os.path.join(directory, "quad.hex"))
    synd_words = read_hex(os.path.join(directory, "synd.hex"))
    key = read_hex(os.path.join(directory, "key.hex"))
    meta = read_hex(os.path.join(directory, "meta.hex"))

    frames = len(meta)
    synd_per_frame = sum(s.count for s in config.slices)
    if len(quad_words) != frames * QUAD_BEATS or len(synd_words) != frames * synd_per_frame \
            or len(key) != frames * KEY_BEATS:
        raise ValueError("frame counts of the hex files disagree")
    cases = []
    for f in range(frames):
        quads = []
        for word in quad_words[f * QUAD_BEATS:(f + 1) * QUAD_BEATS]:
            quads.extend(signed16((word >> (16 * j)) & 0xFFFF) for j in range(8))
        words = synd_words[f * synd_per_frame:(f + 1) * synd_per_frame]
        syndromes = []
        for s in config.slices:
            syndromes.append(words[:s.count])
            words = words[s.count:]
        cases.append((quads, syndromes, key[f * KEY_BEATS:(f + 1) * KEY_BEATS], meta[f]))
    return config, base_rows, cases


def meta_word(result):
    word = 0
    for s, slice_result in enumerate(result.slices):
        word |= (slice_result.iterations & 31) << (8 * s)
        word |= int(slice_result.failed) << (8 * s + 7)
    return word


# command line

def check_case(directory, lanes_list):
    config, base_rows, frames = read_case(directory)
    errors = 0
    for index, (quads, syndromes, key, meta) in enumerate(frames):
        result = run_frame(quads, syndromes, config, base_rows)
        iterations = [r.iterations for r in result.slices]
        cycles = [frame_cycles(result.issues, lanes, first_frame=(index == 0)) for lanes in lanes_list]
        status = "ok"
        if result.key_words != key or meta_word(result) != meta:
            status = "MISMATCH"
            errors += 1
        print(f"frame {index}: iterations {iterations} tuser {result.tuser} "
              f"cycles {cycles} at lanes {lanes_list} {status}")
    return errors


def print_schedule(base_rows, first, count, iterations):
    issues = schedule_slice(slice_layers(base_rows, first, count), iterations)
    for issue in issues:
        positions = " ".join("-" if slot is None else str(slot) for slot in issue.positions)
        print(f"iteration {issue.iteration} layer {issue.layer:2d} start {issue.start:6d} "
              f"gap {issue.gap:2d} slots by position {positions}")
    print(f"decoder cycles {decoder_cycles(issues)}")


def main(argv=None):
    parser = argparse.ArgumentParser(prog="python3 -m model.carnedd_model")
    commands = parser.add_subparsers(dest="command", required=True)

    check = commands.add_parser("check", help="decode test cases and compare with their key.hex and meta.hex")
    check.add_argument("case", nargs="+")
    check.add_argument("--lanes", type=int, nargs="+", default=[2, 4, 8])

    schedule = commands.add_parser("schedule", help="print the issue order of a code")
    schedule.add_argument("--code", default="dense48")
    schedule.add_argument("--base", help="base.hex image instead of a named code")
    schedule.add_argument("--first", type=int, default=0)
    schedule.add_argument("--layers", type=int, default=48)
    schedule.add_argument("--iterations", type=int, default=1)

    args = parser.parse_args(argv)
    if args.command == "check":
        cases = []
        for path in args.case:
            if os.path.isfile(os.path.join(path, "config.hex")):
                cases.append(path)
                continue
            found = sorted(os.path.join(path, name) for name in os.listdir(path)
                           if os.path.isfile(os.path.join(path, name, "config.hex")))
            if not found:
                parser.error(f"no test case in {path}")
            cases += found
        errors = 0
        for case in cases:
            print(case)
            errors += check_case(case, args.lanes)
        return 1 if errors else 0

    if args.base:
        base_rows = base_rows_from_image(read_hex(args.base))
    else:
        from model import codes
        base_rows = codes.build(args.code)
    print_schedule(base_rows, args.first, args.layers, args.iterations)
    return 0


if __name__ == "__main__":
    sys.exit(main())
