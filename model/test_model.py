"""Hand-worked checks of the reference model."""

import unittest

from tcf_model import (ARMED, RUNNING, STOPPED, STOPPING, CONTROL, CORE_RESET, FLAG_CONCURRENT,
                       LINK, MAP_BASE, OKAY, READ, SLVERR, TEST_MODE, THRESHOLD_01, WRITE, Lane,
                       Model,
                       ModelError, Run, expired, seed_discards, Operation, Point, Stimulus, Window, centroid, correct,
                       corner_nodes, displacement, is_local_maximum, lerp, map_coordinates,
                       node_number, search_tracklets, tracklet_word, DistortionMap)


def linear_map(number):
    row, pad, drift = number >> 8, number >> 4 & 15, number & 15
    return (row * 64, pad * 32, drift * 256)


def feed(lane, bins, threshold=20):
    """Push whole bins through a lane; return the windows found."""
    windows = []
    cycle = 0
    for samples in bins:
        for pad, sample in enumerate(samples):
            window = lane.take(sample, pad == 0, threshold, cycle)
            if window is not None:
                windows.append(window)
            cycle += 1
    return windows


class Arithmetic(unittest.TestCase):

    def test_lerp_floors(self):
        self.assertEqual(lerp(100, 200, 8), 125)
        self.assertEqual(lerp(-100, 50, 31), 45)
        self.assertEqual(lerp(50, -100, 1), 45)
        self.assertEqual(lerp(0, -1, 16), -1)
        self.assertEqual(lerp(-32768, 32767, 31), 30719)

    def test_centroid_by_hand(self):
        # Q = 280, pad moment 80 - 40 = 40, time moment 60 - 40 = 20
        taps = (10, 20, 10, 30, 100, 50, 0, 40, 20)
        point = centroid(Window(1, taps, 5, 7, False, 0, 7))
        self.assertEqual(point.charge, 280)
        self.assertEqual(point.pad_pos, 5 * 256 + 36)
        self.assertEqual(point.time_pos, 7 * 256 + 18)

        # Negative moments round toward zero: 150 * 256 / 250 = 153.6
        taps = (50, 0, 0, 50, 100, 0, 50, 0, 0)
        point = centroid(Window(0, taps, 4, 0, False, 0, 0))
        self.assertEqual(point.pad_pos, 4 * 256 - 153)

    def test_correction_by_hand(self):
        taps = (10, 20, 10, 30, 100, 50, 0, 40, 20)
        point = centroid(Window(1, taps, 5, 7, False, 0, 7))
        coordinates = map_coordinates(point, 0x4B)

        # u = 1316 >> 4 = 82 (node 2, 18/32); v = 7 (node 0, 7/32); row 75 (node 2, 11/32)
        self.assertEqual((coordinates.row, coordinates.pad, coordinates.drift), (75, 82, 7))
        shift, _ = displacement(DistortionMap(linear_map), coordinates)

        # Dt = 256 * 7 / 32 = 56, Dp = 64 + 32 * 18 / 32 = 82, Dr = 128 + 64 * 11 / 32 = 150
        self.assertEqual(shift, (150, 82, 56))
        word, pad, time = correct(point, coordinates, shift)
        self.assertEqual(word >> 38 & 0xFF, 75 + (150 >> 3))
        self.assertEqual(word >> 24 & 0x3FFF, 1316 + 82)
        self.assertEqual(word & 0xFFFFFF, 1810 + 56)
        self.assertEqual(word >> 46 & 0x3FFF, 280)
        self.assertEqual(word >> 60 & 3, 1)
        self.assertEqual(word >> 63, 0)
        self.assertEqual((pad, time), (1398 >> 4, 1866 >> 4))

    def test_saturation(self):
        point = centroid(Window(3, (0, 0, 0, 0, 900, 0, 0, 0, 0), 0, 0, False, 0, 0))
        coordinates = map_coordinates(point, 0xE0)
        word, _, _ = correct(point, coordinates, (800, -300, -10))
        self.assertEqual(word >> 63, 1)
        self.assertEqual(word >> 38 & 0xFF, 255)
        self.assertEqual(word >> 24 & 0x3FFF, 0)
        self.assertEqual(word & 0xFFFFFF, (1 << 24) - 10)


class LastNode(unittest.TestCase):

    def test_upper_corners_wrap_with_zero_weight(self):
        # Radial above 7.0 clamps to 224, drift past bin 480 clamps to the last node.
        point = centroid(Window(3, (0, 0, 0, 0, 500, 0, 0, 0, 0), 2, 490, False, 0, 490))
        coordinates = map_coordinates(point, 0xFF)
        self.assertEqual((coordinates.row, coordinates.pad, coordinates.drift), (224, 32, 480))
        nodes = corner_nodes(coordinates)
        self.assertIn(node_number(7, 1, 15), nodes)
        self.assertIn(node_number(0, 2, 0), nodes)

        values = DistortionMap(lambda number: (number, -number, 3 * number))
        shift, _ = displacement(values, coordinates)
        last = node_number(7, 1, 15)
        self.assertEqual(shift, (last, -last, 3 * last))

    def test_late_flag_holds_the_last_drift_node(self):
        point = centroid(Window(0, (0, 0, 0, 0, 500, 0, 0, 0, 0), 3, 2, True, 0, 514))
        self.assertEqual(map_coordinates(point, 0).drift, 480)


class TieRule(unittest.TestCase):

    def test_adjacent_equal_samples(self):
        # Equal earlier neighbour blocks the centre, an equal later one does not.
        plateau = [0, 0, 0, 0, 1023, 1023, 0, 0, 0]
        self.assertTrue(is_local_maximum(plateau, 20))
        plateau = [0, 0, 0, 1023, 1023, 0, 0, 0, 0]
        self.assertFalse(is_local_maximum(plateau, 20))
        self.assertFalse(is_local_maximum([0, 0, 0, 0, 20, 0, 0, 0, 0], 20))
        self.assertTrue(is_local_maximum([0, 0, 0, 0, 21, 0, 0, 0, 0], 20))

    def run_plateau(self, cells, pads=20, bins=6):
        lane = Lane(0, pads)
        lane.state = ARMED
        frame = [[0] * pads for _ in range(bins)]
        for time_bin, pad in cells:
            frame[time_bin][pad] = 1023
        return sorted((window.bin, window.pad) for window in feed(lane, frame))

    def test_l_plateau_gives_two_clusters(self):
        self.assertEqual(self.run_plateau([(1, 3), (2, 1), (2, 2)]), [(1, 3), (2, 1)])

    def test_v_plateau_gives_two_clusters(self):
        self.assertEqual(self.run_plateau([(1, 5), (1, 7), (2, 6)]), [(1, 5), (1, 7)])

    def test_flat_block_gives_one_cluster(self):
        block = [(t, p) for t in (1, 2, 3) for p in (4, 5, 6)]
        self.assertEqual(self.run_plateau(block), [(1, 4)])

    def test_edge_pads_have_no_outer_neighbours(self):
        self.assertEqual(self.run_plateau([(1, 0), (1, 19)]), [(1, 0), (1, 19)])


class BinChecks(unittest.TestCase):

    def test_short_and_long_bins(self):
        lane = Lane(2, 20)
        lane.state = ARMED
        bins = [[5] * 20, [5] * 19, [5] * 21, [5] * 20]
        feed(lane, bins)
        self.assertEqual(lane.bin_errors, 2)
        self.assertEqual(lane.bin_count, 3)


class RunEdges(unittest.TestCase):

    def test_run_falling_on_a_bin_start(self):
        # The bin start of that cycle is still taken as running; the lane stops at the next one.
        lane = Lane(0, 4)
        lane.state = ARMED
        feed(lane, [[30, 30, 30, 30]])
        self.assertEqual(lane.state, RUNNING)
        lane.take(30, True, 20, 10)
        lane.follow_run(False)
        self.assertEqual(lane.state, STOPPING)
        lane.take(30, False, 20, 11)
        self.assertEqual(lane.state, STOPPING)
        lane.take(30, True, 20, 12)
        self.assertEqual(lane.state, STOPPED)

    def test_no_mid_bin_in_a_long_bin(self):
        lane = Lane(0, 4)
        feed(lane, [[30, 30, 30, 30, 30]])
        self.assertFalse(lane.mid_bin)
        lane.take(30, True, 20, 5)
        lane.take(30, False, 20, 6)
        self.assertTrue(lane.mid_bin)


def point(run_bin, pad, offset=0):
    """Buffer entry of a run bin, pad in 1/16 pad, time offset in 1/16 bin."""
    return Point(pad, (run_bin * 16 + offset) % (1 << 14), run_bin & 0xFF, run_bin)


class SearchOrder(unittest.TestCase):

    def search(self, seed, rows, link=(32, 32, 8)):
        words, reads, places = search_tracklets([[seed]] + rows, [seed], link)
        return words[0], reads[0], places[0]

    def test_same_bin_partner_before_an_older_one(self):
        # Row 1 holds an in-window entry two bins before the seed, which earlier
        # revisions took, and the seed's own partner behind it.
        seed = point(40, 100)
        older = point(38, 100, 20)
        partner = point(40, 104, 3)
        rows = [[older, partner], [point(40, 100)], [point(41, 96)]]
        word, reads, places = self.search(seed, rows)
        self.assertEqual(places, (1, 0, 0))
        self.assertEqual(word, tracklet_word([seed, partner, rows[1][0], rows[2][0]]))
        self.assertEqual(reads, (1, 1, 1))

    def test_nearest_pad_in_the_first_bin(self):
        # Bin 40 holds three entries inside the windows. Pads 98 and 102 tie, and the
        # earlier one wins. The nearer pad of bin 41 comes too late, and its read locks.
        seed = point(40, 100)
        row = [point(40, 70), point(40, 98), point(40, 102), point(41, 100)]
        _, reads, places = self.search(seed, [row, [point(40, 98)], [point(40, 98)]])
        self.assertEqual((places[0], reads[0]), (1, 4))

        # Downwards the tie still goes to the earlier entry, read second.
        row = [point(38, 100), point(39, 97), point(39, 103), point(44, 100, -100)]
        _, reads, places = self.search(seed, [row, [point(40, 97)], [point(40, 97)]])
        self.assertEqual((places[0], reads[0]), (1, 4))

    def test_backward_part_only_without_a_forward_match(self):
        # Forward part: bin 40 outside the pad window, bin 44 outside the time window, and
        # bin 49 past the span ends it. The backward part finds bin 36 and locks it on
        # reading bin 31.
        seed = point(40, 100)
        row = [point(31, 100), point(36, 90, 40), point(40, 140), point(44, 100), point(49, 100)]
        word, reads, places = self.search(seed, [row, [point(38, 90)], [point(37, 92)]])
        self.assertEqual(places, (1, 0, 0))
        self.assertEqual(reads[0], 5)
        self.assertIsNotNone(word)

        # With a match in bin 44 the in-window entry of bin 36 is never read.
        row[3] = point(44, 100, -60)
        later = [[point(44, 100, -60)], [point(44, 100, -60)]]
        _, reads, places = self.search(seed, [row] + later)
        self.assertEqual((places[0], reads[0]), (3, 3))

    def test_windows_follow_the_previous_match(self):
        # Row 2 is judged against the row 1 match, and its bins against the seed.
        seed = point(40, 100)
        rows = [[point(39, 130)], [point(40, 97), point(40, 160)], [point(40, 190)]]
        _, _, places = self.search(seed, rows)
        self.assertEqual(places, (0, 1, 0))

    def test_span_limits(self):
        # G = 2 with a wide time window: bins 38 to 42 are candidates, 37 and 43 are not.
        link = (32, 127, 2)
        seed = point(40, 100)
        tail = [[point(40, 100)], [point(40, 100)]]
        word, reads, _ = self.search(seed, [[point(37, 100), point(43, 100)]] + tail, link)
        self.assertIsNone(word)
        self.assertEqual(reads, (2,))
        row = [point(37, 100), point(38, 100), point(42, 140), point(43, 100)]
        _, reads, places = self.search(seed, [row] + tail, link)
        self.assertEqual((places[0], reads[0]), (1, 4))
        row[2] = point(42, 100)
        _, reads, places = self.search(seed, [row] + tail, link)
        self.assertEqual((places[0], reads[0]), (2, 2))

    def test_bin_wrap_at_255(self):
        # Run bin 1023 is bin 255 and time 16368, run bin 1024 is bin 0 and time 0.
        link = (32, 24, 3)
        seed = point(1023, 50)
        row = [point(1020, 50, 40), point(1023, 50, 40), point(1024, 52), point(1027, 50)]
        word, reads, places = self.search(seed, [row, [point(1025, 54)], [point(1024, 50, 10)]],
                                          link)
        self.assertEqual(places, (2, 0, 0))
        self.assertEqual(reads, (3, 1, 1))
        self.assertEqual(word & 0x3FF, 26)

        # Without the bin 0 entry the backward part reaches bin 1020 (252), inside G.
        del row[2]
        _, reads, places = self.search(seed, [row, [point(1021, 50)], [point(1022, 50)]], link)
        self.assertEqual((places, reads[0]), ((0, 0, 0), 3))


class Registers(unittest.TestCase):

    def test_map_pairing(self):
        model = Model()
        low, high = MAP_BASE + 8 * 5, MAP_BASE + 8 * 5 + 4
        self.assertEqual(model.access(True, high, 7, 0xF, 0), (SLVERR, 0))
        self.assertEqual(model.access(True, low, 0x00020001, 0xF, 0), (OKAY, 0))
        self.assertEqual(model.access(True, MAP_BASE + 8 * 6 + 4, 7, 0xF, 0), (SLVERR, 0))
        self.assertEqual(model.access(True, high, 0xFFFF, 0x7, 0), (SLVERR, 0))
        self.assertEqual(model.access(True, high, 0xFFFF, 0xF, 0), (OKAY, 0))
        self.assertEqual(model.map.nodes[5], (1, 2, -1))
        self.assertEqual(model.access(False, high, 0, 0xF, 0), (OKAY, 0xFFFF))

    def test_strobes_and_map_window_while_running(self):
        model = Model()
        model.access(True, LINK, 0xFFFFFFFF, 0x4, 0)
        self.assertEqual(model.access(False, LINK, 0, 0xF, 0), (OKAY, 0x001F2020))
        model.access(True, CONTROL, 1, 0xF, 0)
        self.assertEqual(model.access(False, MAP_BASE, 0, 0xF, 0), (SLVERR, 0))
        self.assertEqual(model.access(False, 0x0048, 0, 0xF, 0), (SLVERR, 0))


def run_operations(*operations):
    return Model().execute(Stimulus(0), list(operations)).operations


class ShortCoreReset(unittest.TestCase):

    def run_operations(self, *operations):
        return run_operations(*operations)

    def test_transfer_caught_by_a_one_cycle_reset(self):
        results = self.run_operations(
            Operation(WRITE, 20, 0, THRESHOLD_01, 0x00330033, 0xF),
            Operation(CORE_RESET, 22, FLAG_CONCURRENT, 0, 1, 0),
            Operation(READ, 0, 0, THRESHOLD_01, 0, 0xFFFFFFFF))
        self.assertEqual(results[0].response, SLVERR)
        self.assertGreaterEqual(results[2].start, results[1].effect)
        self.assertEqual((results[2].response, results[2].data), (OKAY, 0x00140014))

    def test_transfer_started_while_the_reset_enters(self):
        with self.assertRaises(ModelError):
            self.run_operations(Operation(CORE_RESET, 20, 0, 0, 1, 0),
                                Operation(READ, 23, 0, THRESHOLD_01, 0, 0xFFFFFFFF))

    def test_transfer_held_by_the_reset_completes(self):
        results = self.run_operations(
            Operation(CORE_RESET, 20, 0, 0, 1, 0),
            Operation(WRITE, 28, 0, THRESHOLD_01, 0x00330033, 0xF),
            Operation(READ, 0, 0, THRESHOLD_01, 0, 0xFFFFFFFF))
        self.assertEqual(results[1].response, OKAY)
        self.assertEqual(results[2].data, 0x00330033)

    def test_transfer_started_with_the_pin(self):
        with self.assertRaises(ModelError):
            self.run_operations(Operation(CORE_RESET, 20, 0, 0, 4, 0),
                                Operation(WRITE, 20, FLAG_CONCURRENT, THRESHOLD_01, 0x33, 0xF))


class TestModeReset(unittest.TestCase):

    def test_transfer_started_with_the_pin_waits(self):
        results = run_operations(
            Operation(TEST_MODE, 10, 0, 0, 1, 0),
            Operation(CORE_RESET, 20, 0, 0, 4, 0),
            Operation(WRITE, 20, FLAG_CONCURRENT, THRESHOLD_01, 0x00330033, 0xF),
            Operation(READ, 0, 0, THRESHOLD_01, 0, 0xFFFFFFFF))
        self.assertEqual(results[1].effect, 20)
        self.assertEqual(results[2].response, OKAY)
        self.assertEqual(results[3].data, 0x00330033)

    def test_pulse_only_in_test_mode(self):
        with self.assertRaises(ModelError):
            run_operations(Operation(CORE_RESET, 20, 0, 0, 0, 0))
        results = run_operations(
            Operation(TEST_MODE, 10, 0, 0, 1, 0),
            Operation(WRITE, 12, 0, THRESHOLD_01, 0x00330033, 0xF),
            Operation(CORE_RESET, 60, 0, 0, 0, 0),
            Operation(READ, 0, 0, THRESHOLD_01, 0, 0xFFFFFFFF))
        self.assertEqual(results[3].data, 0x00140014)


class SeedDiscard(unittest.TestCase):

    def test_age_on_eight_bits(self):
        self.assertFalse(expired(95, 0))
        self.assertTrue(expired(96, 0))
        self.assertTrue(expired(255, 0))
        self.assertFalse(expired(0, 0))
        self.assertTrue(expired(40, 200))
        self.assertFalse(expired(39, 200))

    def run_of(self, seeds, filler):
        # Bins of 28 cycles up to bin 47, then one bin a cycle
        run = Run(0, (32, 32, 31))
        run.rows = [seeds, filler, [], []]
        for run_bin in range(48):
            run.bin_cycles[run_bin] = 28 * run_bin
        for run_bin in range(48, 200):
            run.bin_cycles[run_bin] = 28 * 48 + run_bin - 48
        return run

    def test_seeds_behind_a_long_sweep(self):
        # The seed of bin 10 is eligible at cycle 1316 and reads 150 entries. Bins 107 and
        # 108 come at cycles 1403 and 1404, before stage 1 can be free.
        seeds = [point(10, 32), point(11, 80), point(12, 32)]
        filler = [point(run_bin, 240) for run_bin in range(0, 40) for _ in range(4)][:150]
        self.assertEqual(seed_discards(self.run_of(seeds, filler), 6000, 10), [1, 2])

    def test_seed_behind_a_short_sweep(self):
        seeds = [point(10, 32), point(11, 80)]
        self.assertEqual(seed_discards(self.run_of(seeds, []), 6000, 10), [])

    def test_rate_dependent_discard(self):
        # Stage 1 is free between cycles 1346 and 1471, and bin 107 comes at cycle 1403.
        seeds = [point(10, 32), point(11, 80)]
        filler = [point(run_bin, 240) for run_bin in range(0, 40) for _ in range(3)][:30]
        self.assertIsNone(seed_discards(self.run_of(seeds, filler), 6000, 10))


if __name__ == "__main__":
    unittest.main()
