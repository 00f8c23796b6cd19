import sys
import unittest
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "model"))
import olr_model as model

SAT = 31
EG, TAU, JET, MU = range(4)


def coord(eta, phi):
    return ((eta & 0x1FF) << 8) | (phi & 0xFF)


def record(eta, phi, et=100, quality=5):
    return model.make_record(et, eta, phi, quality)


def survivors(configs, lists):
    return model.process_crossing(configs, lists, SAT)


def empty_stream(length):
    return [(0, 0, 0)] * length


def place(stream, cycle, first=0, valid=0, value=0):
    stream[cycle] = (first, valid, value)


class DistanceTest(unittest.TestCase):
    def test_eta_saturation_edges(self):
        self.assertEqual(model.distance2(coord(0, 10), coord(30, 10), SAT), 900)
        self.assertEqual(model.distance2(coord(30, 10), coord(0, 10), SAT), 900)
        self.assertEqual(model.distance2(coord(-15, 10), coord(16, 10), SAT), 961)
        self.assertEqual(model.distance2(coord(100, 10), coord(68, 10), SAT), 961)
        self.assertEqual(model.distance2(coord(255, 10), coord(0, 10), SAT), 961)
        self.assertEqual(model.distance2(coord(-256, 10), coord(255, 10), SAT), 961)
        self.assertEqual(model.distance2(coord(255, 10), coord(-256, 10), SAT), 961)

    def test_phi_wrap(self):
        self.assertEqual(model.distance2(coord(0, 2), coord(0, 250), SAT), 64)
        self.assertEqual(model.distance2(coord(0, 250), coord(0, 2), SAT), 64)
        self.assertEqual(model.distance2(coord(0, 0), coord(0, 255), SAT), 1)
        self.assertEqual(model.distance2(coord(3, 240), coord(0, 14), SAT), 9 + 900)
        self.assertEqual(model.distance2(coord(0, 240), coord(0, 15), SAT), 961)

    def test_phi_minus_128(self):
        self.assertEqual(model.distance2(coord(0, 0), coord(0, 128), SAT), 961)
        self.assertEqual(model.distance2(coord(0, 128), coord(0, 0), SAT), 961)
        self.assertEqual(model.distance2(coord(0, 1), coord(0, 129), SAT), 961)
        self.assertEqual(model.distance2(coord(0, 0), coord(0, 127), SAT), 961)

    def test_both_saturated(self):
        self.assertEqual(model.distance2(coord(-100, 0), coord(100, 128), SAT), 1922)


class ThresholdTest(unittest.TestCase):
    def test_threshold_sat_squared(self):
        step = model.step_config(EG, JET, 961, 1)
        killer = record(0, 40)
        self.assertEqual(survivors([step], [[killer], [], [record(30, 40)], []])[JET], [])
        self.assertEqual(survivors([step], [[killer], [], [record(31, 40)], []])[JET], [record(31, 40)])
        self.assertEqual(survivors([step], [[killer], [], [record(22, 62)], []])[JET], [record(22, 62)])
        self.assertEqual(survivors([step], [[killer], [], [record(21, 61)], []])[JET], [])

    def test_review_case_far_victim(self):
        # SAT 31, etas 0 and 200: the APB refuses threshold 1000, and SAT^2 keeps the victim.
        eg = record(0, 50)
        jet = record(200, 50)
        self.assertFalse(model.step_write_accepted(0x10000 | (1000 << 4) | (JET << 2) | EG, SAT))
        self.assertFalse(model.step_write_accepted(0x10000 | (962 << 4) | (JET << 2) | EG, SAT))
        self.assertTrue(model.step_write_accepted(0x10000 | (961 << 4) | (JET << 2) | EG, SAT))
        self.assertEqual(survivors([model.step_config(EG, JET, 961, 1)], [[eg], [], [jet], []])[JET], [jet])
        self.assertEqual(survivors([model.step_config(EG, JET, 962, 1)], [[eg], [], [jet], []])[JET], [])

    def test_small_thresholds(self):
        killer = record(10, 10)
        for threshold, delta, removed in ((0, (0, 0), False), (1, (0, 0), True), (1, (1, 0), False),
                                          (9, (2, 2), True), (9, (3, 0), False), (9, (3, 1), False)):
            victim = record(10 + delta[0], 10 + delta[1])
            result = survivors([model.step_config(TAU, MU, threshold, 1)], [[], [killer], [], [victim]])[MU]
            self.assertEqual(result, [] if removed else [victim], (threshold, delta))


class StepTest(unittest.TestCase):
    def test_diagonal_excluded(self):
        lonely = record(5, 5)
        self.assertEqual(survivors([model.step_config(JET, JET, 100, 1)], [[], [], [lonely], []])[JET], [lonely])
        pair = [record(5, 5), record(5, 5, et=7)]
        self.assertEqual(survivors([model.step_config(JET, JET, 100, 1)], [[], [], pair, []])[JET], [])

    def test_cross_class_same_slot(self):
        eg = record(5, 5)
        jet = record(5, 5)
        self.assertEqual(survivors([model.step_config(EG, JET, 1, 1)], [[eg], [], [jet], []])[JET], [])

    def test_disabled_step(self):
        word = model.assemble([[record(0, 0)], [], [record(0, 0)], []])
        self.assertEqual(model.step_word(model.step_config(EG, JET, 961, 0), word, SAT), word)
        self.assertEqual(survivors([model.step_config(EG, JET, 961, 0)], [[record(0, 0)], [], [record(0, 0)], []]),
                         [[record(0, 0)], [], [record(0, 0)], []])

    def test_killer_masks_at_entry(self):
        # Jets 5 apart in a row: each neighbour fires at threshold 30, so all three go, although the middle
        # one is removed in the same step.
        row = [record(0, 0), record(5, 0), record(10, 0)]
        self.assertEqual(survivors([model.step_config(JET, JET, 30, 1)], [[], [], row, []])[JET], [])

    def test_masked_killer(self):
        # The first step removes the eg, so it no longer removes the jet in the second step.
        lists = [[record(0, 0)], [], [record(2, 0)], [record(1, 0)]]
        configs = [model.step_config(MU, EG, 4, 1), model.step_config(EG, JET, 100, 1)]
        self.assertEqual(survivors(configs, lists), [[], [], [record(2, 0)], [record(1, 0)]])
        self.assertEqual(survivors(configs[::-1], lists), [[], [], [], [record(1, 0)]])

    def test_word_layout(self):
        word = model.assemble([[], [], [record(-1, 0xA5)], []])
        self.assertEqual(word >> (17 * 16) & 0x1FFFF, 0x1FFA5)
        self.assertEqual(word >> 544, 1 << 16)


class CompactionTest(unittest.TestCase):
    def test_order_and_gaps(self):
        eg = [record(0, 0, et=1), record(100, 0, et=2), record(0, 100, et=3), record(-100, 0, et=4),
              record(50, 50, et=5)]
        mu = [record(100, 2), record(-100, 1)]
        result = survivors([model.step_config(MU, EG, 25, 1)], [eg, [], [], mu])
        self.assertEqual(result[EG], [eg[0], eg[2], eg[4]])
        word = model.list_word(result[EG])
        self.assertEqual(word >> 256, 3)
        self.assertEqual(word & 0xFFFFFFFF, eg[0])
        self.assertEqual(word >> 64 & 0xFFFFFFFF, eg[4])
        self.assertEqual(word >> 96 & ((1 << 160) - 1), 0)

    def test_list_word(self):
        self.assertEqual(model.list_word([0x11111111, 0x22222222]), (2 << 256) | (0x22222222 << 32) | 0x11111111)
        self.assertEqual(model.list_word([]), 0)


class RegisterTest(unittest.TestCase):
    def test_register_layout(self):
        register = 0x10000 | (961 << 4) | (MU << 2) | TAU
        self.assertEqual(model.register_to_config(register), 0x4000 | (961 << 4) | (MU << 2) | TAU)
        self.assertEqual(model.config_to_register(0x4000 | (961 << 4) | (MU << 2) | TAU), register)

    def test_chain_order(self):
        configs = [0] * 8
        configs[7] = 0x4001
        configs[0] = 0x0003
        bits = model.chain_bits(configs)
        self.assertEqual(len(bits), 120)
        self.assertEqual(bits[0], 1)
        self.assertEqual(bits[14], 1)
        self.assertEqual(bits[118:], [1, 1])
        self.assertEqual(sum(bits), 4)


class TileTest(unittest.TestCase):
    def test_update_and_shadow(self):
        tile = model.Tile(SAT)
        word = model.assemble([[record(0, 0)], [], [record(0, 0)], []])
        cleared = word & ~(1 << (544 + 16))
        self.assertEqual(tile.word(word, 1, 0), word)
        tile.shift(model.step_config(EG, JET, 4, 1))
        self.assertEqual(tile.word(word, 1, 0), word)
        self.assertEqual(tile.word(word, 1, 1), cleared)
        tile.shift(0)
        self.assertEqual(tile.word(word, 1, 0), cleared)
        self.assertEqual(tile.word(0, 0, 1), cleared)
        self.assertEqual(tile.word(word, 1, 0), word)


class FeederTest(unittest.TestCase):
    # Reference eg at phase 0, tau at phase 7, run start at cycle 100.
    START = 100

    def streams(self, length=400):
        return [empty_stream(length) for _ in range(4)]

    def markers(self, stream, phase, first_window=0, length=400):
        for cycle in range(phase + 25 * first_window, length, 25):
            place(stream, cycle, first=1)

    def test_slot_from_first_marker(self):
        streams = self.streams()
        self.markers(streams[EG], 0)
        self.markers(streams[TAU], 7)
        self.markers(streams[MU], 3, first_window=6)
        place(streams[TAU], 107, first=1, valid=1, value=0xA0000001)
        place(streams[TAU], 140, valid=1, value=0xA0000002)
        place(streams[MU], 153, first=1, valid=1, value=0xB0000001)
        windows, events, lock = model.feed(streams[TAU], self.START, 300)
        self.assertEqual(lock, 107)
        self.assertEqual(windows[0], [0xA0000001])
        self.assertEqual(windows[1], [0xA0000002])
        self.assertEqual(events, [])
        windows, events, lock = model.feed(streams[MU], self.START, 300)
        self.assertEqual(lock, 153)
        self.assertEqual(min(windows), 2)
        self.assertEqual(windows[2], [0xB0000001])
        self.assertEqual(events, [(124, model.MARKER_ERROR)])

    def test_missing_first_marker(self):
        # Jet at phase 5 loses the marker due 5 cycles after the start: the next window goes to slot 1.
        stream = empty_stream(400)
        for cycle in range(130, 400, 25):
            place(stream, cycle, first=1)
        place(stream, 105, valid=1, value=0x11)
        place(stream, 131, valid=1, value=0x22)
        windows, events, lock = model.feed(stream, self.START, 300)
        self.assertEqual(lock, 130)
        self.assertNotIn(0, windows)
        self.assertEqual(windows[1], [0x22])
        self.assertEqual(events, [(124, model.MARKER_ERROR)])

    def test_records_before_start_ignored(self):
        stream = empty_stream(400)
        self.markers(stream, 0)
        place(stream, 80, valid=1, value=0x33)
        place(stream, 99, valid=1, value=0x44)
        place(stream, 100, first=1, valid=1, value=0x55)
        windows, events, lock = model.feed(stream, self.START, 300)
        self.assertEqual(lock, 100)
        self.assertEqual(sorted(windows), list(range(8)))
        self.assertEqual(windows[0], [0x55])
        self.assertEqual(events, [])

    def test_window_without_marker(self):
        stream = empty_stream(400)
        self.markers(stream, 7)
        place(stream, 157, first=1, valid=1, value=0x66)
        place(stream, 160, valid=1, value=0x77)
        windows, events, lock = model.feed(stream, self.START, 300)
        self.assertEqual(windows[2], [0x66, 0x77])
        self.assertEqual(events, [])
        place(stream, 157, valid=1, value=0x66)
        windows, events, lock = model.feed(stream, self.START, 300)
        self.assertEqual(windows[2], [])
        self.assertEqual(windows[3], [])
        self.assertEqual(events, [(157, model.MARKER_ERROR)])

    def test_shifted_marker(self):
        stream = empty_stream(400)
        self.markers(stream, 7)
        place(stream, 157, valid=1, value=0x66)
        place(stream, 160, first=1, valid=1, value=0x77)
        place(stream, 182, first=1, valid=1, value=0x88)
        windows, events, lock = model.feed(stream, self.START, 300)
        self.assertEqual(windows[2], [])
        self.assertEqual(windows[3], [0x88])
        self.assertEqual(windows[4], [])
        self.assertEqual(events, [(157, model.MARKER_ERROR), (160, model.MARKER_ERROR)])

    def test_ninth_record(self):
        stream = empty_stream(400)
        self.markers(stream, 0)
        for index in range(10):
            place(stream, 125 + 2 * index, first=int(index == 0), valid=1, value=0x100 + index)
        windows, events, lock = model.feed(stream, self.START, 300)
        self.assertEqual(windows[1], [0x100 + index for index in range(8)])
        self.assertEqual(events, [(141, model.OVERFLOW_ERROR), (143, model.OVERFLOW_ERROR)])

    def test_empty_crossing_and_junk(self):
        stream = empty_stream(400)
        self.markers(stream, 0)
        place(stream, 125, first=1, valid=0, value=0xDEADBEEF)
        place(stream, 130, valid=0, value=0x12345678)
        windows, events, lock = model.feed(stream, self.START, 300)
        self.assertEqual(windows[1], [])
        self.assertEqual(events, [])


class SegmentTest(unittest.TestCase):
    def build(self):
        streams = [empty_stream(600) for _ in range(4)]
        for cls, phase in enumerate((0, 7, 13, 22)):
            for cycle in range(phase, 600, 25):
                place(streams[cls], cycle, first=1, valid=1, value=model.make_record(cycle, cls * 60, cycle, cls))
        return streams

    def test_offsets_and_startup(self):
        streams = self.build()
        outputs, events = model.run_segment(streams, 100, 6, EG, (1, 2, 2, 3), lambda n: [0] * 8, SAT)
        self.assertEqual(events, [])
        self.assertEqual(outputs[0], [[], [], [], []])
        self.assertEqual([len(lists) for lists in outputs[1]], [1, 0, 0, 0])
        self.assertEqual([len(lists) for lists in outputs[2]], [1, 1, 1, 0])
        self.assertEqual([len(lists) for lists in outputs[3]], [1, 1, 1, 1])
        self.assertEqual(model.record_phi(outputs[3][EG][0]), 150)
        self.assertEqual(model.record_phi(outputs[3][TAU][0]), 132)
        self.assertEqual(model.record_phi(outputs[3][JET][0]), 138)
        self.assertEqual(model.record_phi(outputs[3][MU][0]), 122)

    def test_table_matches_segment(self):
        streams = self.build()
        offsets = (1, 2, 2, 3)
        for start in (100, 150, 325):
            outputs, _ = model.run_segment(streams, start, 6, EG, offsets, lambda n: [0] * 8, SAT)
            for n, lists in enumerate(outputs):
                startup = n if n < 3 else None
                expected = model.expected_crossing(streams, 0, (0, 7, 13, 22), offsets, [0] * 8, SAT,
                                                   start // 25 + n, startup)
                self.assertEqual(lists, expected, (start, n))

    def test_unsafe_offset_refused(self):
        streams = self.build()
        with self.assertRaisesRegex(ValueError, "safe"):
            model.run_segment(streams, 100, 4, EG, (1, 1, 2, 2), lambda n: [0] * 8, SAT)
        model.run_segment(streams, 100, 4, EG, (1, 2, 2, 2), lambda n: [0] * 8, SAT)

    def test_start_on_reference_marker(self):
        streams = self.build()
        with self.assertRaisesRegex(ValueError, "reference marker"):
            model.run_segment(streams, 107, 4, EG, (2, 2, 2, 3), lambda n: [0] * 8, SAT)

    def test_error_bits(self):
        events = [(5, model.MARKER_ERROR, JET), (9, model.OVERFLOW_ERROR, TAU)]
        self.assertEqual(model.error_bits(events), (1 << 10) | (1 << 13))


if __name__ == "__main__":
    unittest.main()
