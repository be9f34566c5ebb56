# Reference model self-checks

import os
import random
import sys
import unittest

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import rbd_model as model  # noqa: E402

# Hand-worked 4x4 rotation of the samples a..p (0..15 in raster order)
HAND_ROTATIONS = {
    0: [0, 1, 2, 3, 4, 5, 6, 7, 8, 9, 10, 11, 12, 13, 14, 15],
    1: [12, 8, 4, 0, 13, 9, 5, 1, 14, 10, 6, 2, 15, 11, 7, 3],
    2: [15, 14, 13, 12, 11, 10, 9, 8, 7, 6, 5, 4, 3, 2, 1, 0],
    3: [3, 7, 11, 15, 2, 6, 10, 14, 1, 5, 9, 13, 0, 4, 8, 12],
}

# Hand-worked request order and output coordinates of a 3 x 2 page
HAND_WALKS = {
    0: [((0, 0), (0, 0)), ((1, 0), (1, 0)), ((2, 0), (2, 0)),
        ((0, 1), (0, 1)), ((1, 1), (1, 1)), ((2, 1), (2, 1))],
    1: [((0, 1), (0, 0)), ((0, 0), (1, 0)), ((1, 1), (0, 1)),
        ((1, 0), (1, 1)), ((2, 1), (0, 2)), ((2, 0), (1, 2))],
    2: [((2, 1), (0, 0)), ((1, 1), (1, 0)), ((0, 1), (2, 0)),
        ((2, 0), (0, 1)), ((1, 0), (1, 1)), ((0, 0), (2, 1))],
    3: [((2, 0), (0, 0)), ((2, 1), (1, 0)), ((1, 0), (0, 1)),
        ((1, 1), (1, 1)), ((0, 0), (0, 2)), ((0, 1), (1, 2))],
}

# Swap in a wrong expectation to see the rotation check fail
if os.environ.get("RBD_MODEL_BREAK") == "1":
    HAND_ROTATIONS[1] = HAND_ROTATIONS[3]


def random_runs(rng, kinds):
    runs = []
    position = 0
    while position < model.TILE_SAMPLES:
        length = min(rng.randint(1, 64), model.TILE_SAMPLES - position)
        kind = rng.choice(kinds)
        if kind == model.KIND_LITERAL:
            runs.append(model.Run(kind, length, [rng.randrange(256) for _ in range(length)]))
        elif kind == model.KIND_REPEAT:
            runs.append(model.Run(kind, length, rng.randrange(256)))
        else:
            runs.append(model.Run(kind, length, None))
        position += length
    return runs


def expand_runs(runs):
    samples = []
    for run in runs:
        for step in range(run.length):
            if run.kind == model.KIND_LITERAL:
                samples.append(run.values[step])
            elif run.kind == model.KIND_REPEAT:
                samples.append(run.values)
            else:
                position = len(samples)
                samples.append(samples[position - 32] if position >= 32 else 0)
    return samples


def repeat_plane(value):
    runs = [model.Run(model.KIND_REPEAT, 64, value) for _ in range(16)]
    return model.code_to_beats(model.encode_runs(runs))


# Levels of scr_tile_start and scr_tile_ready at one core edge
LOW = (0, 0)
OFFERED = (0, 1)
TAKE = (1, 1)
HELD = (1, 0)

# Edges from a start to the last pair of its tile
TILE_EDGES = 6 + 511


def start_flagged(*parts):
    """Start flag after the given edges, where a part is a list of levels or a reset."""
    block = model.Block()
    for part in parts:
        if part == "core reset":
            block.core_reset()
        elif part == "fabric reset":
            block.fabric_reset()
        else:
            block.screener_edges(part)
    return block.flags & model.FLAG_START == model.FLAG_START


def release_1_2_flagged(*parts):
    """The start flag of releases 1.1 and 1.2: any start while ready is low, cleared by a core reset."""
    flagged = False
    for part in parts:
        if part == "core reset":
            flagged = False
        elif part != "fabric reset":
            flagged = flagged or any(start and not ready for start, ready in part)
    return flagged


def literal_runs(values):
    return [model.Run(model.KIND_LITERAL, len(values[start:start + 64]), values[start:start + 64])
            for start in range(0, len(values), 64)]


def concealed(good, failing):
    """Expected plane after a format error: each column repeats its last good sample, else zero."""
    samples = list(good[:failing])
    for position in range(failing, model.TILE_SAMPLES):
        column = position % 32
        last_good_row = (failing - 1 - column) // 32
        samples.append(good[last_good_row * 32 + column] if failing > column else 0)
    return samples


def hand_pairs(plane_samples, rotation):
    """Pairs of one plane read out by the interface's rotation table, without the model's helpers."""
    pairs = []
    for pair in range(model.PAIRS_PER_TILE):
        u = pair // 16
        v = 2 * (pair % 16)
        word = 0
        for step in range(2):
            row, column = {0: (u, v + step), 1: (31 - v - step, u), 2: (31 - u, 31 - v - step),
                           3: (v + step, 31 - u)}[rotation]
            word |= plane_samples[row * 32 + column] << (8 * step)
        pairs.append(word)
    return pairs


class CodecTest(unittest.TestCase):
    def test_round_trip_each_kind(self):
        rng = random.Random(7)
        for kinds in ([model.KIND_LITERAL], [model.KIND_REPEAT], [model.KIND_COPY],
                      [model.KIND_LITERAL, model.KIND_REPEAT, model.KIND_COPY]):
            for _ in range(20):
                runs = random_runs(rng, kinds)
                beats = model.code_to_beats(model.encode_runs(runs))
                result = model.decode_plane(beats)
                self.assertIsNone(result.error)
                self.assertEqual(result.samples, expand_runs(runs))

    def test_copy_on_row_zero_reads_zeros(self):
        runs = [model.Run(model.KIND_REPEAT, 10, 9), model.Run(model.KIND_COPY, 40, None),
                model.Run(model.KIND_REPEAT, 64, 1)] + [model.Run(model.KIND_COPY, produced, None)
                                                         for produced in [64] * 14 + [14]]
        result = model.decode_plane(model.code_to_beats(model.encode_runs(runs)))
        self.assertIsNone(result.error)
        self.assertEqual(result.samples[10:32], [0] * 22)
        self.assertEqual(result.samples[32:42], [9] * 10)
        self.assertEqual(result.samples[42:50], [0] * 8)

    def test_compress_round_trip(self):
        rng = random.Random(11)
        images = [
            [rng.randrange(256) for _ in range(1024)],
            [(position % 32) * 8 for position in range(1024)],
            [(position // 32) * 8 for position in range(1024)],
            [255 if (position // 32 + position % 32) % 5 == 0 else 0 for position in range(1024)],
        ]
        for samples in images:
            runs = model.compress(samples)
            result = model.decode_plane(model.code_to_beats(model.encode_runs(runs)))
            self.assertIsNone(result.error)
            self.assertEqual(result.samples, samples)

    def test_format_errors(self):
        good = model.encode_runs([model.Run(model.KIND_REPEAT, 64, 5)] * 16)
        self.assertIsNone(model.decode_plane(model.code_to_beats(good)).error)

        # Reserved kind at sample 128
        code = good[:4] + bytes([0xC0]) + good[5:]
        result = model.decode_plane(model.code_to_beats(code))
        self.assertEqual((result.error, result.failing_position), ("reserved", 128))
        self.assertEqual(result.samples, [5] * 1024)

        # Run past sample 1023
        code = model.encode_runs([model.Run(model.KIND_REPEAT, 64, 5)] * 15 + [model.Run(model.KIND_REPEAT, 40, 6)] +
                                 [model.Run(model.KIND_REPEAT, 30, 7)])
        result = model.decode_plane(model.code_to_beats(code))
        self.assertEqual((result.error, result.failing_position), ("overlong", 1000))
        self.assertEqual(result.samples[960:1000], [6] * 40)
        self.assertEqual(result.samples[1000:], [6] * 24)

        # Code that ends inside a literal run
        code = model.encode_runs([model.Run(model.KIND_REPEAT, 64, 5)] * 15 +
                                 [model.Run(model.KIND_LITERAL, 64, list(range(64)))])
        beats = model.code_to_beats(code)[:-3]
        result = model.decode_plane(beats)
        available = len(beats) * 8 - 30 - 1
        self.assertEqual((result.error, result.failing_position), ("short", 960 + available))
        self.assertEqual(result.samples[960:960 + available], list(range(available)))
        self.assertEqual(available, 41)
        self.assertEqual(result.samples[1001:], list(range(9, 32)))

        # Enabled plane of length zero
        result = model.decode_plane([])
        self.assertEqual((result.error, result.failing_position), ("short", 0))
        self.assertEqual(result.samples, [0] * 1024)

        # Whole beats after the completing beat keep the samples
        beats = model.code_to_beats(good) + [bytes(8)]
        result = model.decode_plane(beats)
        self.assertEqual(result.error, "long")
        self.assertEqual(result.samples, [5] * 1024)

        # Padding in the completing beat is not an error
        code = good[:30] + bytes([0x80 | 63, 0x5A])
        result = model.decode_plane(model.code_to_beats(code))
        self.assertIsNone(result.error)
        self.assertEqual(result.samples[960:], [5] * 64)

    def test_format_error_positions(self):
        # Reserved kind at sample 0 fills the whole plane from row 0, which reads zeros
        code = bytes([0xC0 | 5, 0x11, 0x22]) + bytes(5)
        result = model.decode_plane(model.code_to_beats(code))
        self.assertEqual((result.error, result.failing_position), ("reserved", 0))
        self.assertEqual(result.samples, [0] * 1024)

        # Reserved kind at sample 1, after a one-sample literal
        code = bytes([0x00, 0x7E, 0xC3, 0x44]) + bytes(4)
        result = model.decode_plane(model.code_to_beats(code))
        self.assertEqual((result.error, result.failing_position), ("reserved", 1))
        self.assertEqual(result.samples[:2], [0x7E, 0])
        self.assertEqual(result.samples[32:34], [0x7E, 0])
        self.assertEqual(result.samples[992:], [0x7E] + [0] * 31)

        # Repeat to sample 960, then a 64-sample run at 961 passes sample 1023 by one
        runs = [model.Run(model.KIND_REPEAT, 64, 9)] * 15 + [model.Run(model.KIND_REPEAT, 1, 8),
                                                            model.Run(model.KIND_COPY, 64, None)]
        result = model.decode_plane(model.code_to_beats(model.encode_runs(runs)))
        self.assertEqual((result.error, result.failing_position), ("overlong", 961))
        self.assertEqual(result.samples[959:963], [9, 8, 9, 9])
        self.assertEqual(result.samples[992], 8)

        # The same run at 960 ends exactly at sample 1023
        runs = [model.Run(model.KIND_REPEAT, 64, 9)] * 15 + [model.Run(model.KIND_COPY, 64, None)]
        result = model.decode_plane(model.code_to_beats(model.encode_runs(runs)))
        self.assertIsNone(result.error)
        self.assertEqual(result.samples[960:], [9] * 64)

    def test_record_errors(self):
        planes = [repeat_plane(plane + 1) for plane in range(4)]
        words = model.build_record(planes)
        tiles, flags = model.decode_record(words, model.ALL_PLANES)
        self.assertEqual(flags, 0)
        self.assertEqual([samples[0] for samples in tiles], [1, 2, 3, 4])

        # Cut short by tlast: the planes that lose beats fail
        tiles, flags = model.decode_record(words[:10], model.ALL_PLANES)
        self.assertTrue(flags & model.FLAG_RECORD)
        self.assertTrue(flags & 0xF0)

        # Late tlast only flags the record
        tiles, flags = model.decode_record(words + [0, 0], model.ALL_PLANES)
        self.assertEqual(flags, model.FLAG_RECORD)

        # Disabled plane with a nonzero length
        tiles, flags = model.decode_record(words, 0x7)
        self.assertEqual(flags, model.FLAG_RECORD)
        self.assertIsNone(tiles[3])

    def test_need_order(self):
        rng = random.Random(3)
        planes = [model.code_to_beats(model.encode_runs(random_runs(rng, [0, 1, 2]))) for _ in range(4)]
        need = model.build_record(planes, "need")
        robin = model.build_record(planes, "round_robin")
        self.assertEqual(len(need), len(robin))
        self.assertEqual(len(need), model.record_beat_count([len(beats) for beats in planes]))
        self.assertEqual(model.decode_record(need, 15), model.decode_record(robin, 15))

        # Check that need order is sorted by need, ties C, M, Y, K
        keys = []
        needs = [model.beat_needs(beats) for beats in planes]
        for plane, index in model.order_beats(planes, "need"):
            keys.append((needs[plane][index], plane))
        self.assertEqual(keys, sorted(keys))

        # Check that the reversed order breaks ties K, Y, M, C and decodes the same
        keys = []
        for plane, index in model.order_beats(planes, "need_reversed"):
            keys.append((needs[plane][index], 3 - plane, index))
        self.assertEqual(keys, sorted(keys))
        reversed_record = model.build_record(planes, "need_reversed")
        self.assertEqual(model.decode_record(reversed_record, 15), model.decode_record(need, 15))
        self.assertEqual(reversed_record[1] & 3, 3)


class ConcealmentTest(unittest.TestCase):
    def setUp(self):
        # Literal samples from 1 to 255, so that no good sample reads as a zero fill
        rng = random.Random(23)
        self.good = [rng.randrange(1, 256) for _ in range(model.TILE_SAMPLES)]

    def reserved_at(self, failing):
        code = model.encode_runs(literal_runs(self.good[:failing]) + [model.Run(model.KIND_RESERVED, 9, None)])
        return model.decode_plane(model.code_to_beats(code + bytes([0x5A] * 16)))

    def check(self, result, error, failing):
        self.assertEqual((result.error, result.failing_position), (error, failing))
        self.assertEqual(result.samples, concealed(self.good, failing))

    def test_concealed_helper_by_hand(self):
        # Reserved header at sample 300, row 9 column 12
        good = list(range(1, 257)) * 4
        expected = concealed(good, 300)
        self.assertEqual(expected[300:320], good[268:288])
        self.assertEqual(expected[320:332], good[288:300])
        self.assertEqual(expected[1003:1005], [good[299], good[268]])
        self.assertEqual(concealed(good, 1), [1] + [0] * 31 + ([1] + [0] * 31) * 31)

    def test_row_zero(self):
        result = self.reserved_at(17)
        self.check(result, "reserved", 17)
        self.assertEqual(result.samples[17:32], [0] * 15)
        self.assertEqual(result.samples[992:1024], self.good[:17] + [0] * 15)

    def test_sample_zero(self):
        result = self.reserved_at(0)
        self.check(result, "reserved", 0)
        self.assertEqual(result.samples, [0] * 1024)

    def test_mid_tile(self):
        result = self.reserved_at(500)
        self.check(result, "reserved", 500)
        self.assertEqual(result.samples[500:512], self.good[468:480])
        self.assertEqual(result.samples[1023], self.good[479])
        self.assertEqual(result.samples[1000], self.good[488])

    def test_second_sample_of_a_pair(self):
        result = self.reserved_at(33)
        self.check(result, "reserved", 33)
        self.assertEqual(result.samples[32:34], [self.good[32], self.good[1]])
        self.assertEqual(result.samples[1022:1024], [self.good[30], self.good[31]])

    def test_last_row(self):
        for failing in (992, 1022, 1023):
            result = self.reserved_at(failing)
            self.check(result, "reserved", failing)
        self.assertEqual(result.samples[1022:1024], [self.good[1022], self.good[991]])

    def test_run_past_1023(self):
        runs = literal_runs(self.good[:1000]) + [model.Run(model.KIND_REPEAT, 30, 0x77)]
        result = model.decode_plane(model.code_to_beats(model.encode_runs(runs)))
        self.check(result, "overlong", 1000)
        self.assertNotIn(0x77, result.samples[1000:])

    def test_code_cut_short(self):
        # Literal runs of 64 take 65 bytes each, so 60 beats end at byte 24 of run 7, sample 472
        beats = model.code_to_beats(model.encode_runs(literal_runs(self.good)))
        self.check(model.decode_plane(beats[:60]), "short", 472)

        # 65 beats end at the header of run 8, sample 512
        self.check(model.decode_plane(beats[:65]), "short", 512)

        # A repeat header in the last byte of the code, with its value missing, fails at its first sample
        code = model.encode_runs(literal_runs(self.good[:38]) + [model.Run(model.KIND_REPEAT, 20, 0x66)])[:-1]
        self.assertEqual(len(code), 40)
        self.check(model.decode_plane(model.code_to_beats(code)), "short", 38)

    def test_plane_cut_by_tlast(self):
        planes = [model.code_to_beats(model.encode_runs(literal_runs(self.good)))] + [repeat_plane(3)] * 3
        words = model.build_record(planes)
        tiles, flags = model.decode_record(words[:100], model.ALL_PLANES)
        received, _ = model.parse_record(words[:100], model.ALL_PLANES)
        result = model.decode_plane(received[0])
        self.assertEqual(result.error, "short")
        self.assertEqual(tiles[0], concealed(self.good, result.failing_position))
        self.assertEqual(flags & (model.FLAG_RECORD | model.FLAG_FORMAT[0]), model.FLAG_RECORD | model.FLAG_FORMAT[0])

    def test_two_errored_tiles_in_a_row(self):
        rng = random.Random(29)
        other = [rng.randrange(1, 256) for _ in range(model.TILE_SAMPLES)]
        block = model.Block()
        block.send(model.page_packet(1, 0x9, 2, 1))
        block.send(model.band_packet(model.Band(2, 1, 0, 0, 0x10000)))
        block.send(model.table_packet([0, 40]))
        expected = []
        for samples, failing, bad in ((self.good, 70, model.Run(model.KIND_RESERVED, 64, None)),
                                      (other, 1000, model.Run(model.KIND_REPEAT, 25, 0x77))):
            code = model.encode_runs(literal_runs(samples[:failing]) + [bad])
            planes = [model.code_to_beats(code), [], [], repeat_plane(9)]
            block.send(model.build_record(planes), answer=True)
            expected.append(concealed(samples, failing))
        self.assertEqual(block.flags, model.FLAG_FORMAT[0])
        self.assertEqual(len(block.tiles), 2)
        for tile, plane_samples in zip(block.tiles, expected):
            self.assertEqual([pair & 0xFFFF for pair in tile.pairs], hand_pairs(plane_samples, 1))
            self.assertEqual({pair >> 48 for pair in tile.pairs}, {0x0909})


class StartFlagTest(unittest.TestCase):
    def check(self, expected, release_1_2, *parts):
        self.assertEqual(start_flagged(*parts), expected)
        self.assertEqual(release_1_2_flagged(*parts), release_1_2)

    def test_one_cycle_start(self):
        self.check(False, False, [LOW, OFFERED, TAKE] + [LOW] * TILE_EDGES + [OFFERED, TAKE, LOW])

    def test_start_as_ready_rises(self):
        self.check(False, False, [LOW, TAKE] + [LOW] * TILE_EDGES + [TAKE, LOW])

    def test_held_after_the_take(self):
        # Two cycles, until the first valid pair, and for a whole tile
        for hold in (1, 6, TILE_EDGES):
            self.check(False, True, [LOW, OFFERED, TAKE] + [HELD] * hold + [LOW] * (TILE_EDGES - hold) + [OFFERED])

    def test_held_through_a_stream(self):
        self.check(False, True, ([TAKE] + [HELD] * TILE_EDGES) * 4 + [TAKE])

    def test_pulse_while_not_ready(self):
        self.check(True, True, [LOW, TAKE] + [LOW] * 200 + [HELD] + [LOW] * 300)

    def test_low_for_one_cycle_then_rising(self):
        self.check(True, True, [TAKE] + [HELD] * 100 + [LOW] + [HELD] * 416 + [TAKE])

    def test_rising_early_and_held_until_taken(self):
        self.check(True, True, [LOW, TAKE] + [LOW] * 300 + [HELD] * 217 + [TAKE, LOW])

    def test_low_only_while_ready_is_high(self):
        self.check(False, True, [TAKE] + [HELD] * TILE_EDGES + [OFFERED, OFFERED, TAKE] + [HELD] * 20)

    def test_power_up_with_the_start_high(self):
        self.check(False, True, [HELD] * 50 + [TAKE])

    def test_held_through_a_core_reset(self):
        self.check(False, True, [TAKE] + [HELD] * 300, "core reset", [HELD] * 40 + [TAKE])

    def test_high_from_the_first_edge_after_a_core_reset(self):
        self.check(False, True, [LOW, TAKE] + [LOW] * 300, "core reset", [HELD] * 40 + [TAKE])

    def test_rising_after_a_core_reset(self):
        self.check(True, True, [TAKE] + [HELD] * 300, "core reset", [LOW, HELD])

    def test_core_reset_clears_the_flag(self):
        self.check(False, False, [LOW, HELD], "core reset", [LOW] * 20 + [TAKE])

    def test_held_through_a_fabric_reset(self):
        self.check(False, True, [TAKE] + [HELD] * 300, "fabric reset", [HELD] * 217 + [TAKE])

    def test_rising_in_a_fabric_reset(self):
        self.check(True, True, [LOW, TAKE] + [LOW] * 300, "fabric reset", [HELD, LOW])

    def test_fabric_reset_keeps_the_flag(self):
        self.check(True, True, [LOW, HELD], "fabric reset", [LOW] * 20 + [TAKE])


class RotationTest(unittest.TestCase):
    def test_hand_worked_4x4(self):
        samples = list(range(16))
        for rotation, expected in HAND_ROTATIONS.items():
            self.assertEqual(model.rotate_samples(samples, rotation, side=4), expected, "rotation %d" % rotation)

    def test_wrong_expectation_is_caught(self):
        samples = list(range(16))
        self.assertNotEqual(model.rotate_samples(samples, 1, side=4), HAND_ROTATIONS[2])

    def test_first_pair(self):
        planes = [[position & 0xFF for position in range(1024)]] + [None] * 3
        self.assertEqual(model.tile_pairs(planes, 1)[0] & 0xFFFF, (31 * 32) & 0xFF | ((30 * 32) & 0xFF) << 8)
        self.assertEqual(model.tile_pairs(planes, 3)[0] & 0xFFFF, 31 | 63 << 8)

    def test_hand_worked_walk(self):
        band = model.Band(3, 2, 0, 0, 0x1000)
        offsets = list(range(6))
        for rotation, expected in HAND_WALKS.items():
            page = model.Page(rotation, 15, 3, 2)
            walk = model.band_walk(page, band, offsets)
            sources = [((request.address - 0x1000) // 64 % 3, (request.address - 0x1000) // 64 // 3) for request in walk]
            outputs = [(request.x, request.y) for request in walk]
            self.assertEqual(list(zip(sources, outputs)), expected, "rotation %d" % rotation)
            self.assertEqual(outputs, sorted(outputs, key=lambda point: (point[1], point[0])))


class BlockTest(unittest.TestCase):
    def load_band(self, block, tiles, base=0x10000):
        band = model.Band(tiles, 1, 0, 0, base)
        block.send(model.band_packet(band))
        block.send(model.table_packet([index * 2 for index in range(tiles)]))

    def test_third_table_dropped(self):
        block = model.Block()
        self.load_band(block, 8)
        self.assertEqual(len(block.requests), 4)
        record = model.build_record([repeat_plane(1)] * 4)
        block.send(record, answer=True)
        self.load_band(block, 8, 0x20000)
        self.assertEqual(block.flags, 0)
        self.load_band(block, 8, 0x30000)
        self.assertEqual(block.flags, model.FLAG_PACKET)

    def test_record_without_request(self):
        block = model.Block()
        block.send(model.build_record([repeat_plane(1)] * 4))
        self.assertEqual(block.flags, model.FLAG_RECORD)
        self.assertEqual(block.tiles, [])

    def test_resets(self):
        block = model.Block()
        block.send(model.page_packet(2, 0x8, 16, 16))
        block.screener_edges([LOW, HELD])
        self.load_band(block, 8)
        block.fabric_reset()
        self.assertEqual((block.flags, block.staged_page.rotation), (model.FLAG_START, 2))
        self.assertIsNone(block.current)
        block.core_reset()
        self.assertEqual((block.flags, block.staged_page), (0, model.DEFAULT_PAGE))

    def test_table_over_512_offsets_is_dropped(self):
        block = model.Block()
        block.send(model.band_packet(model.Band(1, 1, 0, 0, 0x10000)))
        block.send(model.table_packet(list(range(513))))
        self.assertEqual((block.flags, block.other, block.requests), (model.FLAG_PACKET, None, []))

    def test_back_to_back_tables_are_refused(self):
        block = model.Block()
        self.load_band(block, 2)
        with self.assertRaises(model.ModelError):
            self.load_band(block, 2, 0x20000)


def main():
    suite = unittest.defaultTestLoader.loadTestsFromModule(sys.modules[__name__])
    result = unittest.TextTestRunner(verbosity=2).run(suite)
    failed = len(result.failures) + len(result.errors)
    print("%d passed, %d failed" % (result.testsRun - failed, failed))
    return 1 if failed or result.testsRun == 0 else 0


if __name__ == "__main__":
    sys.exit(main())
