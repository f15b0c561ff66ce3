import random
import unittest

from model import codes
from model.carnedd_model import (base_image, base_rows_from_image, check_row, decode_slice,
                                 decoder_cycles, demap, interval_distances, interval_label, key_words,
                                 min_finder, round_likelihood, sat8, schedule_slice,
                                 slice_from_register, slice_layers)

# thresholds 1000 LSB apart with T(8) = 0, and knots that make cost = 16 * distance
THRESHOLDS = [1000 * (k - 8) for k in range(1, 16)]
LINEAR_KNOTS = [16 * i for i in range(17)]


class Demapper(unittest.TestCase):

    def test_distances(self):
        distances = interval_distances(500, THRESHOLDS)
        self.assertEqual(distances[8], 0)
        self.assertEqual(distances[7], 500)
        self.assertEqual(distances[9], 500)
        self.assertEqual(distances[0], 500 + 7000)
        self.assertEqual(distances[15], 7000 - 500)

    def test_rounding(self):
        self.assertEqual(round_likelihood(511), 0)
        self.assertEqual(round_likelihood(512), 1)
        self.assertEqual(round_likelihood(-511), 0)
        self.assertEqual(round_likelihood(-512), -1)
        self.assertEqual(round_likelihood(1536), 2)
        self.assertEqual(round_likelihood(-1536), -2)
        self.assertEqual(round_likelihood(-1535), -1)

    def test_saturation(self):
        self.assertEqual(round_likelihood(63 * 1024 + 511), 63)
        self.assertEqual(round_likelihood(63 * 1024 + 512), 63)
        self.assertEqual(round_likelihood(-200000), -63)
        knots = [0] + [1000] * 16
        self.assertEqual(demap(500, THRESHOLDS, knots, 0, 0, 0), 63)
        self.assertEqual(demap(-500, THRESHOLDS, knots, 0, 0, 0), -63)

    def test_slice0(self):
        # d(0) = 0, d(1) = 500: raw = 8000, 8000 / 1024 = 7.81
        self.assertEqual(demap(500, THRESHOLDS, LINEAR_KNOTS, 0, 0, 0), 8)
        # raw = +-512 exactly, ties away from zero
        self.assertEqual(demap(968, THRESHOLDS, LINEAR_KNOTS, 0, 0, 0), 1)
        self.assertEqual(demap(-32, THRESHOLDS, LINEAR_KNOTS, 0, 0, 0), -1)

    def test_conditioning(self):
        # slice 1 after slice 0 decided 0: S(0) = {0, 4, 8, 12}, S(1) = {2, 6, 10, 14}
        self.assertEqual(demap(500, THRESHOLDS, LINEAR_KNOTS, 0, 1, 0), 23)
        # after slice 0 decided 1: S(0) = {1, 5, 9, 13}, S(1) = {3, 7, 11, 15}, d(0) = 500, d(1) = 500
        self.assertEqual(demap(500, THRESHOLDS, LINEAR_KNOTS, 0, 1, 1), 0)

    def test_table_shift(self):
        # DSHIFT 2 quarters the distance: d(1) = 500 >> 2 = 125, raw = 2000
        self.assertEqual(demap(500, THRESHOLDS, LINEAR_KNOTS, 2, 0, 0), 2)
        # u stops at 4095: with C(i) = i the cost is u, and d(1) = 7500
        self.assertEqual(demap(-7500, THRESHOLDS, list(range(17)), 0, 3, 0), 4)


    def test_nearest_members(self):
        # the two-sided search from the interval of x gives the minimum over all 16
        rng = random.Random(7)
        for _ in range(3000):
            thresholds = sorted(rng.randint(-3000, 3000) for _ in range(15))
            x = rng.randint(-4000, 4000)
            slice_index = rng.randrange(4)
            earlier = rng.randrange(1 << slice_index)
            distances = interval_distances(x, thresholds)
            home = interval_label(x, thresholds)
            for v in (0, 1):
                members = [k for k in range(16)
                           if k % (1 << slice_index) == earlier and (k >> slice_index) & 1 == v]
                below = [k for k in members if k <= home]
                above = [k for k in members if k >= home]
                candidates = []
                if below:
                    candidates.append(0 if below[-1] == home else x - thresholds[below[-1]])
                if above:
                    candidates.append(0 if above[0] == home else thresholds[above[0] - 1] - x)
                self.assertEqual(min(candidates), min(distances[k] for k in members))


class CheckRow(unittest.TestCase):

    def test_min_finder_ties(self):
        self.assertEqual(min_finder([5, 3, 3, 7]), (3, 3, 1))
        self.assertEqual(min_finder([7, 2, 9, 2]), (2, 2, 1))
        self.assertEqual(min_finder([31, 31]), (31, 31, 0))
        self.assertEqual(min_finder([4]), (4, 31, 0))
        self.assertEqual(min_finder([9, 31, 4]), (4, 9, 2))

    def test_offset_and_signs(self):
        q_values, messages, posteriors = check_row([10, 20, -5], [0, 0, 0], 0)
        self.assertEqual(q_values, [10, 20, -5])
        self.assertEqual(messages, [-4, -4, 9])
        self.assertEqual(posteriors, [6, 16, 4])

    def test_offset_floor(self):
        q_values, messages, posteriors = check_row([0, 5, 8], [0, 0, 0], 0)
        self.assertEqual(messages, [4, 0, 0])
        self.assertEqual(posteriors, [4, 5, 8])

    def test_syndrome_bit(self):
        q_values, messages, posteriors = check_row([10, 20], [0, 0], 1)
        self.assertEqual(messages, [-19, -9])
        self.assertEqual(posteriors, [-9, 11])

    def test_sat8(self):
        self.assertEqual(sat8(200), 127)
        self.assertEqual(sat8(-200), -127)
        self.assertEqual(sat8(-128), -127)
        q_values, messages, posteriors = check_row([120, 100], [-30, 0], 0)
        self.assertEqual(q_values, [127, 100])
        self.assertEqual(posteriors, [127, 127])

    def test_magnitude_clip(self):
        q_values, messages, posteriors = check_row([-60, 40], [0, 0], 0)
        self.assertEqual(messages, [30, -30])


class Schedule(unittest.TestCase):

    # layer 0 has six slots, layer 1 shares columns 5 and 0 with it
    TOY = [
        [(0, 0), (1, 0), (2, 0), (3, 0), (4, 0), (5, 0), None, None],
        [(10, 0), (5, 0), (11, 0), (0, 0), None, (12, 0), None, None],
    ]

    def test_two_layers(self):
        issues = schedule_slice(self.TOY, 1)
        self.assertEqual(issues[0].start, 0)
        self.assertEqual(issues[0].positions, [0, 1, 2, 3, 4, 5, None, None])
        self.assertEqual(issues[1].start, 12)
        self.assertEqual(issues[1].gap, 12)
        self.assertEqual(issues[1].positions, [0, 2, 5, None, None, None, 3, 1])
        self.assertEqual(decoder_cycles(issues), 12 + 7 + 14)

    def test_second_iteration(self):
        issues = schedule_slice(self.TOY, 2)
        self.assertEqual([issue.start for issue in issues], [0, 12, 26, 40])
        self.assertEqual(issues[2].positions, [1, 2, 3, 4, None, None, 0, 5])
        self.assertEqual(issues[3].positions, [0, 2, 5, None, None, None, 3, 1])
        self.assertEqual(decoder_cycles(issues), 61)

    def test_disjoint_layers(self):
        layers = [[(8 * i + j, 0) for j in range(8)] for i in range(4)]
        issues = schedule_slice(layers, 1)
        self.assertEqual([issue.start for issue in issues], [0, 8, 16, 24])

    def test_largest_gap_of_every_code(self):
        for name in codes.BUILDERS:
            for line in codes.schedule_report(name, iterations=3):
                self.assertLessEqual(line["largest_gap"], 14, name)

    def test_code_rules(self):
        for name in codes.BUILDERS:
            base_rows = codes.build(name)
            self.assertEqual(codes.check_rules(base_rows), [], name)
            self.assertEqual(base_rows_from_image(base_image(base_rows)), base_rows, name)


class Codes(unittest.TestCase):

    def columns(self, row):
        return [entry[0] for entry in row if entry is not None]

    def test_dense48(self):
        base_rows = codes.build("dense48")
        counts = [0] * 64
        for row in base_rows[:48]:
            self.assertEqual(len(self.columns(row)), 8)
            for column in self.columns(row):
                counts[column] += 1
        self.assertEqual(counts, [6] * 64)
        self.assertTrue(all(not self.columns(row) for row in base_rows[48:]))
        sets = [set(self.columns(row)) for row in base_rows[:48]]
        for i in range(48):
            for j in range(i + 1, 48):
                self.assertLessEqual(len(sets[i] & sets[j]), 1)

    def test_adversarial48(self):
        base_rows = codes.build("adversarial48")
        dense = sorted(sorted(self.columns(row)) for row in codes.build("dense48")[:48])
        self.assertEqual(sorted(sorted(self.columns(row)) for row in base_rows[:48]), dense)
        for i in range(48):
            self.assertEqual(base_rows[i][7][0], base_rows[(i + 1) % 48][0][0])

    def test_dualdiag(self):
        base_rows = codes.build("dualdiag")
        for i, row in enumerate(base_rows[:48]):
            columns = self.columns(row)
            self.assertEqual(columns, sorted(columns))
            self.assertEqual(columns[-1], 16 + i)
            self.assertEqual(len(columns), 7 if i == 0 else 8)

    def test_sparse(self):
        base_rows = codes.build("sparse")
        used = [r for r in range(64) if self.columns(base_rows[r])]
        self.assertEqual(used, list(range(0, 8)) + list(range(48, 64)))
        self.assertTrue(all(len(self.columns(base_rows[r])) == 6 for r in used))

    def test_staggered(self):
        base_rows = codes.build("staggered")
        for i in range(2, 64):
            here = set(self.columns(base_rows[i]))
            before = set(self.columns(base_rows[i - 1]))
            two_back = set(self.columns(base_rows[i - 2]))
            self.assertEqual(len(here), 8)
            self.assertLessEqual(len(here & before), 2)
            self.assertIn(len((here & two_back) - before), (3, 4, 5))

    def test_staggered_pending_two_back(self):
        # columns still pending from the layer two back, by that layer's position and this layer's slot
        base_rows = codes.build("staggered")
        for first, count in codes.DEFAULT_SLICES["staggered"]:
            layers = slice_layers(base_rows, first, count)
            issues = schedule_slice(layers, 2)
            positions = set()
            parities = set()
            for n in range(2, len(issues)):
                older, previous, current = issues[n - 2], issues[n - 1], issues[n]
                earliest = previous.start + 8
                before = set(self.columns(layers[previous.layer]))
                for slot, entry in enumerate(layers[current.layer]):
                    if entry is None or entry[0] in before:
                        continue
                    for position, older_slot in enumerate(older.positions):
                        if older_slot is not None and layers[older.layer][older_slot][0] == entry[0] \
                                and older.start + position + 14 > earliest:
                            positions.add(position)
                            parities.add(slot % 2)
            self.assertEqual(positions, {3, 4, 5, 6, 7}, first)
            self.assertEqual(parities, {0, 1}, first)


class Formats(unittest.TestCase):

    def test_base_entry(self):
        rows = [[None] * 8 for _ in range(64)]
        rows[1][3] = (5, 17)
        rows[1][2] = (63, 31)
        words = base_image(rows)
        self.assertEqual(words[4 * 1 + 1], 0x8511BF1F)

    def test_key_beat(self):
        decisions = [[0] * 2048 for _ in range(4)]
        decisions[2][8 * 5 + 3] = 1
        decisions[0][8 * 5 + 7] = 1
        words = key_words(decisions)
        self.assertEqual(words[5], (1 << 14) | (1 << 28))
        self.assertEqual(sum(words), words[5])

    def test_slice_register(self):
        config = slice_from_register(0x000A3000)
        self.assertEqual((config.first, config.count, config.limit), (0, 48, 10))
        config = slice_from_register(0x00004105)
        self.assertEqual((config.first, config.count, config.limit), (5, 2, 1))


class Decoding(unittest.TestCase):

    # three layers with one shift each, every code bit 0 and every syndrome 0
    LAYERS = [
        [(0, 0), (1, 0), (2, 0), None, None, None, None, None],
        [(1, 0), (3, 0), (4, 0), None, None, None, None, None],
        [(5, 0), (0, 0), (6, 0), None, None, None, None, None],
    ]

    def likelihoods(self, changes):
        values = [63] * (7 * 32)
        for bit, value in changes.items():
            values[bit] = value
        return values

    def test_clean_first_iteration(self):
        result = decode_slice(self.likelihoods({}), self.LAYERS, [0, 0, 0], 5, True)
        self.assertEqual((result.iterations, result.failed), (1, False))
        result = decode_slice(self.likelihoods({}), self.LAYERS, [0, 0, 0], 5, False)
        self.assertEqual((result.iterations, result.failed), (5, False))

    def test_corrected_bit(self):
        result = decode_slice(self.likelihoods({32 * 3 + 7: -20}), self.LAYERS, [0, 0, 0], 5, True)
        self.assertEqual((result.iterations, result.failed), (2, False))
        self.assertEqual(sum(result.decisions), 0)

    def test_iteration_limit(self):
        result = decode_slice(self.likelihoods({32 * 3 + 7: -20}), self.LAYERS, [0, 0, 0], 1, True)
        self.assertEqual((result.iterations, result.failed), (1, True))
        self.assertEqual(result.decisions[32 * 3 + 7], 0)

    def test_flip_with_every_parity_held(self):
        # row 0: A (column 5) -10 and G (column 3) -6 are wrong, D (column 0) +10 and
        # E (column 1) +6 right; iteration 1 reads every parity even but the last
        # layer turns A back to 1, and layer 1 turns G back to 1
        changes = {32 * 5: -10, 32 * 0: 10, 32 * 1: 6, 32 * 3: -6}
        result = decode_slice(self.likelihoods(changes), self.LAYERS, [0, 0, 0], 2, True, keep_flips=True)
        self.assertEqual(result.iterations, 2)
        self.assertEqual(result.history[1].mismatches, 0)
        self.assertEqual(sorted(result.history[1].flips), [(1, 1, 32 * 3), (2, 0, 32 * 5)])
        self.assertTrue(result.failed)
        self.assertEqual(result.posteriors[32 * 5], -1)
        self.assertEqual(result.decisions[32 * 5], 1)


if __name__ == "__main__":
    unittest.main()
