#!/usr/bin/env python3
"""Writes the simulation cases in tests/cases from the reference model."""

import argparse
import random
import sys
from bisect import bisect_left, bisect_right
from collections import namedtuple
from dataclasses import replace
from pathlib import Path

from tcf_model import (AFTER_RESET, AXI_RESET, BIN_ERROR, CONTROL, CORE_RESET, COUNTER_CLEAR,
                       END, FLAG_CHECK, FLAG_COLLIDE, FLAG_CONCURRENT, FLAG_DATA_FIRST,
                       FLAG_OVERFLOW_TALLY, FLAG_SAME_CYCLE, FLAG_SLVERR, LAG, LANES, LAST_NODE,
                       LAST_ROW, LINK, MAP_BASE, MBIST_START, NOMINAL, OKAY, OVERFLOW, RADIAL,
                       READ, RESET_LINK, RESET_RADIAL, ROW_ENTRIES, SEEDS_DROPPED,
                       SLOW, SLVERR, SRAMS, STATUS, TEST_MODE, THRESHOLD_01, THRESHOLD_23,
                       TIME_BIN, TRACKLET_OVERFLOW, VARIANTS, WAIT_IDLE, WAIT_MBIST, WRITE, Coordinates,
                       DISCARD_BINS, DistortionMap, Lane, Model, ModelError, Operation, Stimulus,
                       Window, centroid,
                       clamp, corner_nodes, correct, displacement, map_coordinates,
                       search_tracklets, seed_discards, to_signed)

CASES = Path(__file__).resolve().parent.parent / "tests" / "cases"

# meta.hex check flags
CLUSTERS_EXACT = 0x01
TRACKLETS_EXACT = 0x02
CLUSTERS_SUBSEQUENCE = 0x04
TRACKLETS_CHAINS = 0x08
THROUGHPUT = 0x10
TRACKLETS_SUBSEQUENCE = 0x20
TRACKLETS_COMPLETE = 0x40
DROPS_SHOWN = 0x80
LOSSES_EXACT = 0x100

RESET_RADIAL_WORD = sum(value << (8 * lane) for lane, value in enumerate(RESET_RADIAL))

# One row region for every lane, so that short cases load few nodes
SHARED_ROWS = 0x18081000
QUIET = 19

# The front end sends a bin every 200 ns (5 MS/s), 28 core cycles, whatever P is.
FRONT_END_BIN = 28

# Stage 3 pushes the tracklets of a group in consecutive cycles, and a push into a full
# queue is lost. tracklet_ready gaps of at most 24 cycles with at least 4 ready cycles between
# them are therefore laid only where groups of at most four tracklets finish at least 56
# cycles apart, which rules out a flush.
TRACKLET_GAP = 24
TRACKLET_HIGH = 4

# Sustained runs measure this many bins once every point buffer holds its steady state.
STEADY_BINS = 150

# A builder that keeps up has read every row for a seed within this many bins after the seed
# became eligible (at the peak a group leaves stage 3 within four peak-bin periods).
SEARCH_ALLOWANCE = 8

# At P = 28 and G = 28 the match of a straight track leaves its row 92 cycles after the seed
# became eligible, counted from the window evaluation, so the span run there allows the
# builder 90 cycles. The testbench fails that run on any missed tracklet.
SPAN_P28_ALLOWANCE = 90

# Decision latency and hand-over of one sweep, for the estimate of the builder's rate
SWEEP_OVERHEAD = 5

# Second run of backlog: span, time shift of the filler in bins, bins with seeds, the bins
# with filler in rows 1 to 3 counted from the first seed bin, and the seeds that the
# estimate must drop at twice its rate
BACKLOG_SPAN = 31
BACKLOG_AWAY = 64
BACKLOG_SEED_BINS = 200
BACKLOG_MARGIN = 40

# Pads of the second run of backlog by P: lane 0's seeds lie below seed_end, rows 1 to 3 take
# their served points on the served pads and their filler between the filler pads, and the
# map moves the time of the pad nodes below back_nodes back by G. The filler bins count from
# the first seed bin. With 28-cycle bins three seeds a bin leave the estimate no drop at twice
# its rate, so P = 28 serves two pads and has five seeds a bin. Its filler takes ten bins
# less, so that rows 1 to 3 stay under 255 entries with the second served pad.
Backlog = namedtuple("Backlog", "seed_end served back_nodes filler_pads filler_bins")
BACKLOG_PADS = {
    20: Backlog(12, (5,), 5, (11, 20), (10, 100)),
    28: Backlog(20, (5, 14), 9, (19, 28), (10, 90)),
}

# Row 1's filler in the third run of backlog lies below this pad at any P, so that it holds
# 189 entries at P = 28 as well.
DISCARD_FILLER_END = 20

# Third run of backlog: the blocking seed's bin, the seeds behind it, the cycles the front end
# pauses after the one-sample bins and the bin of the track that must still come out. The pause
# outlasts the searches of the last two seeds' groups by far, so that with the threshold one bin
# higher neither of them is still waiting when the front end moves on.
DISCARD_BLOCKER = 41
DISCARD_SEEDS = 16
DISCARD_PAUSE = 1200
DISCARD_TRACK = 165

# Sparse stop of stop: rounds of map writes, the front-end pause (bin, pad, cycles) and
# the writes that must be refused under every timing set
STOP_ROUNDS = 3
STOP_PAUSE = (4, 3, 150)
STOP_REFUSED = 8

# One-cycle core resets of core_reset: transfer, its lead in cycles, 1 for a reset on an
# odd cycle (between clk_axi edges), address and data together. With a lead of 2 on an even
# cycle the reset falls in the very cycle the slave accepts the write.
SHORT_RESETS = [
    (WRITE, 2, 0, True),
    (WRITE, 2, 1, True),
    (WRITE, 1, 0, False),
    (WRITE, 0, 1, True),
    (READ, 2, 0, None),
    (READ, 1, 1, None),
    (READ, 0, 0, None),
]

# Cycles the outputs stay held after the lanes stop in mbist
MBIST_HOLD = 300

# A lane is armed three cycles after the cycle in which the last lane's pad count reaches
# floor(P/2), the model's arm_delay of 3. The cases that test the skew bound hold every
# timing set to it, since one cycle either way moves the bound.
ARM_LATENCY = 3

# Lane skews of skew_p28 at the bound and one cycle past it (lane 3 earliest, lane 1 latest)
SKEW_BOUND = (6, 11, 2, 0)
SKEW_PAST = (6, 12, 2, 0)

# Lane skew of late_start_p28 (lane 2 earliest, lane 0 latest). Its runs time the write of
# run = 1 to the cycle, so every timing set takes the RTL's 8 cycles from the start of that
# write to the lanes' WAIT.
LATE_SKEW = (5, 2, 0, 3)
RUN_LATENCY = 8

# Cycles after the stop at which mbist_p28 releases tracklet_ready, and before the release of
# cluster_ready at which it tries BIST again
MBIST_TRACKLET_HOLD = 60
MBIST_QUEUE_CHECK = 90

# Cycles from the bin start that makes a group eligible in the third run of core_reset to the
# reset pulse, which then meets a row 0 read in the loader's capture stage
PULSE_OFFSET = 12

# Frame bin of the group in tracklets whose second seed must keep its row 1 candidate against
# a nearer one in the next bin
LOCK_BIN = 206

# Frame bin and seeds of the row 3 edge group of tracklets_p28: each seed's pad, and how far
# its row 3 point lies beyond the pad window (None for a seed without partners)
EDGE_BIN = 216
EDGE_SEEDS = ((2, None), (12, 1), (22, 0))

# Second run of tracklets: span, time shift of lane 2's pads 6 to 10 in bins, and the frame bin
# of row 2's first point. Row 2 then takes 255 points in every second bin, ten a bin and five
# in the last, and one more point in DROP_BIN on DROP_PAD. With the RTL's present timing that
# point drops the oldest entry in the cycle after the sweep has issued its read of the match,
# four entries up. The expected words hold for any timing, but the check of the discard of a
# read in flight needs the two to meet.
DROP_SPAN = 31
DROP_SHIFT = 20
DROP_FIRST = 3
DROP_BIN = 67
DROP_PAD = 14

# Third run of tracklets_p28, as the second one: lane 2 first puts FILL_POINTS points into row
# 2, which leave it again before the search, so that the write pointer of the later drop has
# bit 2 clear. The match is the fourth of the 255 points that follow, and the point in
# SWEEP_BIN on SWEEP_PAD drops the oldest entry in the cycle in which the backward part
# issues its read of the match.
FILL_POINTS = 4
SWEEP_MATCH = 7
SWEEP_BIN = 67
SWEEP_PAD = 14

# Fourth run of tracklets_p28: frame bin of the blocking seed, bins of linked seeds behind it and
# the time window that reaches from each of them to its partners
CHAIN_BLOCKER = 34
CHAIN_BINS = 6
CHAIN_TIME_WINDOW = 120

# Last MAP_HIGH write of map_p28: the RTL's cycles from its start to its effect, the cycles
# for which it then holds off BIST, and the cycle after its start at which mbist_start rises,
# so that the rise is seen while the write is in the bank's request register
MAP_WRITE_LATENCY = 7
MAP_WRITE_BUSY = 3
MAP_BIST_OFFSET = 7


def link_word(pad_window, time_window, span):
    return pad_window | time_window << 8 | span << 16


def map_words(value):
    row_shift, pad_shift, time_shift = value
    return (pad_shift & 0xFFFF) << 16 | (row_shift & 0xFFFF), time_shift & 0xFFFF


def needed_nodes(radial, lanes, pads, bins, late=False):
    """Every node a cluster of these lanes, pads and bins can read."""
    nodes = set()
    pad_low = clamp((pads[0] * 256 - 255) >> 4, 0, LAST_NODE) >> 5
    pad_high = clamp((pads[1] * 256 + 255) >> 4, 0, LAST_NODE) >> 5
    drift_low = clamp(bins[0] - 1, 0, LAST_NODE) >> 5
    drift_high = clamp(bins[1], 0, LAST_NODE) >> 5
    if late:
        drift_high = LAST_NODE >> 5
    for lane in lanes:
        row = min(radial >> (8 * lane) & 0xFF, LAST_ROW)
        for pad in range(pad_low, pad_high + 1):
            for drift in range(drift_low, drift_high + 1):
                nodes.update(corner_nodes(Coordinates(row, pad << 5, drift << 5)))
    return nodes


def random_map(rng, row_range, pad_range, time_range):
    return [(rng.randint(-row_range, row_range), rng.randint(-pad_range, pad_range),
             rng.randint(-time_range, time_range)) for _ in range(2048)]


class Case:
    """Stimulus and operations of one test, checked against every timing set."""

    def __init__(self, name, pads=20, seed=1, bin_cycles=FRONT_END_BIN):
        self.name = name
        self.pads = pads
        self.period = max(bin_cycles, pads)
        self.rng = random.Random(seed)
        self.lines = 0
        self.samples = [{} for _ in range(LANES)]
        self.cluster_ready = {}
        self.tracklet_ready = {}
        self.operations = []
        self.expected = []
        self.deadlines = {}
        self.clock = 0
        self.flags = CLUSTERS_EXACT | TRACKLETS_EXACT
        self.allow_overflow = False
        self.allow_row_drop = False
        self.sram_faults = None
        self.search_allowance = SEARCH_ALLOWANCE * self.period
        self.window = None
        self.steady = None
        self.estimate = None
        self.loose = set()
        self.unsettled = []
        self.arm_delay = None
        self.axi_latency = None
        self.lane_type = None
        self.map_write_busy = None

    # Stimulus

    def put(self, lane, cycle, sample, start):
        self.samples[lane][cycle] = (sample, start)
        self.lines = max(self.lines, cycle + 1)

    def lay(self, first_cycle, frame, skew=(0, 0, 0, 0), pause=None):
        """Lay out frame[lane][bin] from first_cycle and return each lane's bin start cycles.

        A bin starts every period cycles, or after its last sample if it holds more.
        pause = (bin, pad, cycles) holds every lane for that many cycles ahead of that sample.
        """
        starts = []
        for lane in range(LANES):
            cycle = first_cycle + skew[lane]
            lane_starts = []
            for time_bin, samples in enumerate(frame[lane]):
                lane_starts.append(cycle)
                held = 0
                for index, sample in enumerate(samples):
                    if pause and (time_bin, index) == pause[:2]:
                        held = pause[2]
                    self.put(lane, cycle + index + held, sample, index == 0)
                cycle += max(len(samples), self.period) + held
            starts.append(lane_starts)
        return starts

    def ends(self, starts, frame):
        """Cycle after each lane's last bin."""
        return [starts[lane][-1] + max(len(frame[lane][-1]), self.period) for lane in range(LANES)]

    def quiet(self, bins, high=QUIET):
        return [[[self.rng.randint(0, high) for _ in range(self.pads)] for _ in range(bins)]
                for _ in range(LANES)]

    def hold_ready(self, stream, first, last, value):
        for cycle in range(first, last):
            stream[cycle] = value
        self.lines = max(self.lines, last)

    def tracklet_gaps(self, first, last):
        """Short tracklet_ready gaps, few enough that the tracklet queue never fills."""
        cycle = first
        while cycle < last:
            high = self.rng.randint(TRACKLET_HIGH, 30)
            low = self.rng.randint(6, TRACKLET_GAP)
            self.hold_ready(self.tracklet_ready, cycle + high, cycle + high + low, 0)
            cycle += high + low

    def stimulus(self):
        stimulus = Stimulus(self.lines)
        for lane in range(LANES):
            for cycle, (sample, start) in self.samples[lane].items():
                stimulus.valid[lane][cycle] = 1
                stimulus.start[lane][cycle] = int(start)
                stimulus.sample[lane][cycle] = sample
        for cycle, value in self.cluster_ready.items():
            stimulus.cluster_ready[cycle] = value
        for cycle, value in self.tracklet_ready.items():
            stimulus.tracklet_ready[cycle] = value
        return stimulus

    # Operations

    def add(self, operation, expected=None, deadline=None, duration=SLOW.axi_cycles):
        if operation.flags & FLAG_CONCURRENT:
            start = operation.at
        else:
            start = max(operation.at, self.clock)
        self.clock = max(self.clock, start + duration)
        if deadline is not None:
            self.deadlines[len(self.operations)] = deadline
        self.operations.append(operation)
        self.expected.append(expected)
        return len(self.operations) - 1

    def write(self, address, data, strobe=0xF, at=0, response=OKAY, check=True,
              same_cycle=True, concurrent=False, deadline=None, data_first=False, settle=False):
        """An AXI write. With settle the model gives the response, which is checked only
        where every timing set agrees."""
        flags = FLAG_CHECK if check else 0
        flags |= FLAG_SAME_CYCLE if same_cycle and not data_first else 0
        flags |= FLAG_CONCURRENT if concurrent else 0
        flags |= FLAG_DATA_FIRST if data_first else 0
        if at and deadline is None:
            deadline = at
        index = self.add(Operation(WRITE, at, flags, address, data & 0xFFFFFFFF, strobe),
                         expected=response if check and not settle else None,
                         deadline=deadline)
        if settle:
            self.loose.add(index)
        return index

    def read(self, address, mask=0xFFFFFFFF, at=0, response=OKAY, check=True, collide=False,
             tally=False, value=None, settle=False):
        flags = FLAG_CHECK if check else 0
        flags |= FLAG_COLLIDE if collide else 0
        flags |= FLAG_OVERFLOW_TALLY if tally else 0
        duration = 2 if collide else SLOW.axi_cycles
        index = self.add(Operation(READ, at, flags, address, 0, mask),
                         expected=(response, value) if check else None,
                         deadline=at or None, duration=duration)
        if settle:
            self.loose.add(index)
        return index

    def core_reset(self, cycles, at, concurrent=False):
        flags = FLAG_CONCURRENT if concurrent else 0
        return self.add(Operation(CORE_RESET, at, flags, 0, cycles, 0), deadline=at,
                        duration=cycles + SLOW.reset_exit)

    def axi_reset(self, cycles, at):
        return self.add(Operation(AXI_RESET, at, 0, 0, cycles, 0), deadline=at,
                        duration=2 * cycles)

    def after_reset(self, which):
        return self.add(Operation(AFTER_RESET, 0, 0, 0, which, 0), duration=0)

    def test_mode(self, level, at=0):
        return self.add(Operation(TEST_MODE, at, 0, 0, level, 0), deadline=at or None, duration=0)

    def mbist_start(self, cycles, at=0, concurrent=False):
        flags = FLAG_CONCURRENT if concurrent else 0
        return self.add(Operation(MBIST_START, at, flags, 0, cycles, 0), deadline=at or None,
                        duration=cycles)

    def wait_idle(self, until):
        """Poll for idle, planned to be seen by cycle until."""
        self.clock = max(self.clock, until)
        return self.add(Operation(WAIT_IDLE), duration=SLOW.poll)

    def wait_mbist(self, until, fail=None):
        """Wait for mbist_done. The model gives the expected mbist_fail, and fail checks it."""
        self.clock = max(self.clock, until)
        return self.add(Operation(WAIT_MBIST, 0, 0, 0, 0, 0), expected=fail,
                        duration=SLOW.poll)

    def end(self):
        return self.add(Operation(END), duration=0)

    def load_map(self, values, nodes):
        for number in sorted(nodes):
            low, high = map_words(values[number])
            self.write(MAP_BASE + 8 * number, low, same_cycle=False)
            self.write(MAP_BASE + 8 * number + 4, high)

    def read_counters(self, overflow_tally=False):
        for lane in range(LANES):
            if overflow_tally:
                self.read(OVERFLOW + 4 * lane, mask=0, tally=True)
            else:
                self.read(OVERFLOW + 4 * lane, mask=0xFFFF, value=0)
        for lane in range(LANES):
            self.read(BIN_ERROR + 4 * lane, mask=0xFFFF)

    # Model runs

    def build(self):
        stimulus = self.stimulus()
        outcomes = {}
        for label, timing in VARIANTS.items():
            if self.arm_delay is not None:
                timing = replace(timing, arm_delay=self.arm_delay)
            if self.axi_latency is not None:
                timing = replace(timing, axi_latency=self.axi_latency)
            model = Model(self.pads, timing, allow_overflow=self.allow_overflow,
                          allow_row_drop=self.allow_row_drop, sram_faults=self.sram_faults)
            if self.lane_type is not None:
                model.lanes = [self.lane_type(k, self.pads) for k in range(LANES)]
            model.map_write_busy = self.map_write_busy
            try:
                outcomes[label] = model.execute(stimulus, self.operations)
            except ModelError as error:
                raise ModelError(f"{self.name} ({label}): {error}") from None
        nominal = outcomes["nominal"]
        if self.allow_row_drop:
            for run in nominal.runs:
                check_live_matches(run, self.search_allowance, self.name)

        # Loose transfers whose outcome differs between the timing sets go unchecked: a
        # write keeps no response check and a read no data check.
        for index in sorted(self.loose):
            operation = self.operations[index]
            seen = {self.outcome(result, index, operation.mask) for result in outcomes.values()}
            if len(seen) > 1:
                if operation.kind == WRITE:
                    operation.flags &= ~FLAG_CHECK
                else:
                    operation.mask = 0
                self.expected[index] = None
                self.unsettled.append(index)

        # Every timing set must give the same words and responses.
        reference = self.observed(nominal)
        for label, result in outcomes.items():
            if self.observed(result) != reference:
                raise ModelError(f"{self.name}: outcome depends on timing ({label})")
            for index, deadline in self.deadlines.items():
                start = result.operations[index].start
                if start > deadline:
                    raise ModelError(f"{self.name} ({label}): operation {index} starts at "
                                     f"{start}, after its deadline {deadline}")

        # Expected values from the model, cross-checked with the generator's own
        for index, operation in enumerate(self.operations):
            result = nominal.operations[index]
            expected = self.expected[index]
            if operation.kind == READ:
                data = result.data
                if data is None:
                    if operation.mask:
                        raise ModelError(f"{self.name}: read {index} of an unknown map node")
                    data = 0
                operation.data = data & operation.mask
                if expected is not None:
                    response, value = expected
                    wrong_value = value is not None and value & operation.mask != operation.data
                    if result.response != response or wrong_value:
                        raise ModelError(f"{self.name}: read {index} at {operation.address:#06x} "
                                         f"gives {result.response}/{data:#x}, expected "
                                         f"{response}/{value}")
            if operation.kind in (READ, WRITE) and operation.flags & FLAG_CHECK:
                if operation.kind == WRITE and expected is not None and result.response != expected:
                    raise ModelError(f"{self.name}: write {index} at {operation.address:#06x} "
                                     f"answers {result.response}, expected {expected}")
                if result.response == SLVERR:
                    operation.flags |= FLAG_SLVERR

            if operation.kind == WAIT_MBIST:
                operation.data = result.data
                if expected is not None and result.data != expected:
                    raise ModelError(f"{self.name}: BIST wait {index} ends with mbist_fail "
                                     f"{result.data}, expected {expected}")
        self.result = nominal
        self.outcomes = outcomes
        return nominal

    def outcome(self, result, index, mask):
        outcome = result.operations[index]
        data = outcome.data if self.operations[index].kind == READ else 0
        return outcome.response, 0 if data is None else data & mask

    def observed(self, result):
        clusters = [(cluster.lane, cluster.word) for cluster in result.clusters]
        responses = []
        for index, operation in enumerate(self.operations):
            if operation.kind not in (READ, WRITE) or not operation.flags & FLAG_CHECK:
                continue
            responses.append((index, *self.outcome(result, index, operation.mask)))
        return clusters, result.tracklets, responses

    # Files

    def write_files(self, folder):
        result = self.result
        stimulus = self.stimulus()
        target = folder / self.name
        target.mkdir(parents=True, exist_ok=True)
        clusters = sorted(result.clusters, key=lambda item: (item.cycle, item.lane))
        first, last = self.window if self.window else (0, 0)
        steady_first, steady_last = self.steady if self.steady else (0, 0)

        lines = {
            "stim.hex": [f"{stimulus.line(cycle):016x}" for cycle in range(stimulus.length)],
            "ops.hex": [self.operation_line(operation) for operation in self.operations],
            "clusters.hex": [f"{cluster.word:016x}" for cluster in clusters] or ["0" * 16],
            "tracklets.hex": [f"{word:016x}" for word in result.tracklets] or ["0" * 16],
            "meta.hex": [f"{value:08x}" for value in (len(clusters), len(result.tracklets),
                                                      self.flags, stimulus.length, first, last,
                                                      steady_first, steady_last)],
        }
        for name, content in lines.items():
            (target / name).write_text("\n".join(content) + "\n")

    @staticmethod
    def operation_line(operation):
        word = (operation.at << 96 | operation.kind << 88 | operation.flags << 80
                | operation.address << 64 | (operation.data & 0xFFFFFFFF) << 32
                | operation.mask & 0xFFFFFFFF)
        return f"{word:032x}"

    def summary(self):
        result = self.result
        slow = self.outcomes["slow"]
        lanes = [sum(1 for cluster in result.clusters if cluster.lane == lane)
                 for lane in range(LANES)]
        return (f"{self.name:11s} lines {self.lines:6d}  end {slow.cycles:6d}  "
                f"clusters {len(result.clusters):4d} {lanes}  "
                f"tracklets {len(result.tracklets):3d}  runs {len(result.runs)}  "
                f"operations {len(self.operations)}"
                + (f"  unsettled {len(self.unsettled)}" if self.unsettled else "")
                + ("  seeds {} dropped {} (at twice the rate {})".format(*self.estimate)
                   if self.estimate else ""))


def check_live_matches(run, allowance, name):
    """Every candidate of a match's bin must still be in its row when the search reads it.

    A row that holds 255 entries drops its oldest at each write, and the model does not see
    when a search reads. A seed's rows are taken as read at the latest allowance cycles after
    the seed became eligible, or at the end of the run for a seed searched in the flush.
    Entries count from their window evaluation, ahead of their write. The other entries of the
    bin may be gone, since they neither win nor lock anything that the part's end would not.
    """
    pad_window, time_window, span = run.link
    arrivals = [[cluster.cycle for cluster in run.clusters if cluster.lane == row]
                for row in range(LANES)]
    run_bins = [[entry.run_bin for entry in row] for row in run.rows]
    _, _, places = search_tracklets(run.rows, run.rows[0], run.link)

    def inside(entry, previous):
        return (abs(entry.pad - previous.pad) <= pad_window
                and abs(to_signed(entry.time - previous.time, 14)) <= time_window)

    for seed, chain in zip(run.rows[0], places):
        eligible = run.bin_cycles.get(seed.run_bin + span + LAG)
        previous = seed
        for row, index in zip((1, 2, 3), chain):
            entries = run.rows[row]
            bin_first = bisect_left(run_bins[row], run_bins[row][index])
            first = next(candidate for candidate in range(bin_first, index + 1)
                         if inside(entries[candidate], previous))
            previous = entries[index]
            if eligible is None:
                written = len(run.rows[row])
            else:
                written = bisect_right(arrivals[row], eligible + allowance)
            if written > first + ROW_ENTRIES:
                raise ModelError(f"{name}: the row {row} match of the seed of run bin "
                                 f"{seed.run_bin} may have left its row")


def estimate_drops(run, pads, speed=1.0):
    """Seeds that row 0 drops, by our estimate of the builder's rate.

    A group is the seeds of one bin. A stage spends the reads of its slowest slot plus
    SWEEP_OVERHEAD, and stage 3 also a cycle per tracklet, all divided by speed. A group
    holds its stage until the next one is free. The loader holds one group, whose seeds
    leave row 0 when it takes them. A seed that finds 255 untaken seeds in row 0 drops the
    oldest, and a group still in the loader DISCARD_BINS behind the front end is dropped.
    """
    span = run.link[2]
    seeds = run.rows[0]
    words, reads, places = search_tracklets(run.rows, seeds, run.link)
    arrivals = [cluster.cycle + NOMINAL.pipeline for cluster in run.clusters if cluster.lane == 0]
    front = sorted((cycle, run_bin) for run_bin, cycle in run.bin_cycles.items())
    stop = front[-1][0]

    def cost(members, row):
        reading = [reads[seed][row - 1] for seed in members if len(reads[seed]) >= row]
        pushes = sum(1 for seed in members if words[seed] is not None) if row == 3 else 0
        return (max(reading) + SWEEP_OVERHEAD + pushes) / speed

    untaken = []
    dropped = 0
    arrived = 0
    loader = None
    stages = [None, None, None]
    cycle = arrivals[0]
    while arrived < len(seeds) or untaken or loader or any(stages):
        while arrived < len(seeds) and arrivals[arrived] <= cycle:
            untaken.append(arrived)
            arrived += 1
            if len(untaken) > ROW_ENTRIES:
                untaken.pop(0)
                dropped += 1
        bin_now = front[bisect_right(front, (cycle, 1 << 30)) - 1][1]

        # Stages from the last one back, each handing its group on when the next is free
        for row in (3, 2, 1):
            stage = stages[row - 1]
            if stage is None or cycle < stage[1]:
                continue
            members = [seed for seed in stage[0] if len(places[seed]) >= row]
            if row == 3 or not members:
                stages[row - 1] = None
            elif stages[row] is None:
                stages[row] = (members, cycle + cost(members, row + 1))
                stages[row - 1] = None

        # Loader
        if loader is not None and stages[0] is None:
            first_bin = seeds[loader[0]].run_bin
            if bin_now - first_bin >= DISCARD_BINS:
                dropped += len(loader)
                loader = None
            elif bin_now >= first_bin + span + LAG or cycle >= stop:
                stages[0] = (loader, cycle + cost(loader, 1))
                loader = None
        if loader is None and untaken:
            first_bin = seeds[untaken[0]].run_bin
            complete = (seeds[untaken[-1]].run_bin != first_bin
                        or (arrived == len(seeds) and cycle >= stop))
            if complete:
                loader = [seed for seed in untaken if seeds[seed].run_bin == first_bin]
                untaken = untaken[len(loader):]
        cycle += 1
    return dropped


# Frames

def blob(centre, left=0, right=0, before=0, after=0, corners=(0, 0, 0, 0)):
    """3x3 cluster, rows earlier bin to later bin, columns lower pad to higher pad."""
    return [[corners[0], before, corners[1]],
            [left, centre, right],
            [corners[2], after, corners[3]]]


def place(frame, lane, time_bin, pad, shape):
    bins = frame[lane]
    for dt in (-1, 0, 1):
        for dp in (-1, 0, 1):
            row, column = time_bin + dt, pad + dp
            if 0 <= row < len(bins) and 0 <= column < len(bins[row]):
                bins[row][column] = shape[dt + 1][dp + 1]


def random_blob(rng, low=100, high=1023):
    centre = rng.randint(low, high)
    return [[rng.randint(0, centre // 2) for _ in range(3)],
            [rng.randint(0, centre - 1), centre, rng.randint(0, centre)],
            [rng.randint(0, centre) for _ in range(3)]]


def peak_frame(case, bins, first_maximum):
    """Maxima on every odd pad in alternate bins, quiet in between."""
    frame = case.quiet(bins)
    rng = case.rng
    for lane in range(LANES):
        for time_bin in range(first_maximum, bins, 2):
            row = frame[lane][time_bin]
            for pad in range(1, case.pads, 2):
                row[pad] = rng.randint(300, 1023)
            for pad in range(0, case.pads, 2):
                neighbours = [row[column] for column in (pad - 1, pad + 1)
                              if 0 <= column < case.pads]
                row[pad] = rng.randint(QUIET + 2, min(neighbours) - 1)
    return frame


def scatter(case, frame, bins, per_bin):
    """Up to per_bin random clusters in each of the given frame bins."""
    rng = case.rng
    for lane in range(LANES):
        for time_bin in bins:
            for _ in range(rng.randint(0, per_bin)):
                place(frame, lane, time_bin, rng.randint(0, case.pads - 1), random_blob(rng))


def track(frame, time_bin, pad, rng):
    """Straight track: one cluster per row at the same bin and pad."""
    for lane in range(LANES):
        place(frame, lane, time_bin, pad, random_blob(rng, 300, 900))


# Tests

def sustained_peak(name, pads, seed, span=RESET_LINK[2], allowance=None):
    # Every lane at one sample per cycle, so bins follow back to back.
    case = Case(name, pads, seed=seed, bin_cycles=pads)
    if allowance:
        case.search_allowance = allowance
    case.flags = CLUSTERS_EXACT | TRACKLETS_COMPLETE | THROUGHPUT
    case.allow_row_drop = True
    values = random_map(case.rng, 400, 40, 200)
    if span != RESET_LINK[2]:
        case.write(LINK, link_word(*RESET_LINK[:2], span))

    # Rows 1 to 3 keep their last 255 entries, P/2 of which come in every second bin from
    # run bin 1 on, and row 0 holds the seeds of the last G + LAG bins. The steady state
    # starts two bins after the later of the two.
    full = 1 + 2 * (-(-ROW_ENTRIES // (pads // 2)) - 1)
    fill = max(full, 1 + span + LAG) + 2
    run_bins = fill + STEADY_BINS
    bins = run_bins + 2
    case.load_map(values, needed_nodes(RESET_RADIAL_WORD, range(LANES), (0, pads - 1), (0, bins)))

    # The lanes have seen no bin start, so the run starts at frame bin 1.
    traffic = case.clock + 100
    case.write(CONTROL, 1, at=traffic - 60, deadline=traffic - 12)
    frame = peak_frame(case, bins, 2)
    starts = case.lay(traffic, frame)
    case.steady = (starts[0][fill + 1], starts[0][run_bins + 1])
    case.write(CONTROL, 0, at=starts[0][run_bins] + 4)

    case.wait_idle(starts[0][run_bins + 1] + 4000)
    case.read_counters()
    case.read(SEEDS_DROPPED, mask=0, tally=True)
    case.read(TRACKLET_OVERFLOW, mask=0, tally=True)
    case.read(STATUS, mask=0x1F, value=0x3)
    case.read(TIME_BIN, mask=0xFFFF, value=run_bins)
    case.end()
    result = case.build()
    case.window = (0, len(result.clusters) - 1)

    # Every seed links the maxima of its own pad and bin, and the buffers are full before
    # the measured bins begin.
    run = result.runs[0]
    _, _, places = search_tracklets(run.rows, run.rows[0], run.link)
    windows = [[cluster.window for cluster in run.clusters if cluster.lane == lane]
               for lane in range(LANES)]
    for seed, chain in zip(windows[0], places):
        partners = [windows[row][index] for row, index in zip((1, 2, 3), chain)]
        if len(partners) < 3 or any((window.run_bin, window.pad) != (seed.run_bin, seed.pad)
                                    for window in partners):
            raise ModelError(f"{name}: the seed of run bin {seed.run_bin}, pad {seed.pad} "
                             f"gives no straight tracklet")
    for lane in (1, 2, 3):
        if windows[lane][ROW_ENTRIES - 1].cycle >= case.steady[0]:
            raise ModelError(f"{name}: row {lane} fills only after the steady state starts")
    if run.bin_cycles[1 + span + LAG] >= case.steady[0]:
        raise ModelError(f"{name}: the first seed is searched only after the steady state starts")
    return case


def random_traffic(name="random", pads=20):
    case = Case(name, pads, seed=7)
    case.flags = CLUSTERS_SUBSEQUENCE | TRACKLETS_CHAINS
    case.allow_overflow = True
    values = random_map(case.rng, 300, 200, 300)
    bins = 44
    case.write(THRESHOLD_01, 30 | 45 << 16)
    case.write(THRESHOLD_23, 25 | 60 << 16)
    case.write(RADIAL, SHARED_ROWS)
    case.write(LINK, link_word(127, 127, 8))
    case.load_map(values, needed_nodes(SHARED_ROWS, range(LANES), (0, case.pads - 1), (0, bins)))

    traffic = case.clock + 100
    case.write(CONTROL, 1, at=traffic - 60, deadline=traffic - 12)
    frame = case.quiet(bins)
    scatter(case, frame, range(2, 38), 5)
    for time_bin in range(4, 38, 6):
        track(frame, time_bin, case.rng.randint(2, case.pads - 3), case.rng)
    starts = case.lay(traffic, frame)

    # Back pressure in bursts on both streams, released before the stop
    cycle = traffic
    while cycle < starts[0][38]:
        high = case.rng.randint(10, 60)
        low = case.rng.randint(40, 260)
        case.hold_ready(case.cluster_ready, cycle + high, cycle + high + low, 0)
        cycle += high + low
    cycle = traffic
    while cycle < starts[0][40]:
        case.hold_ready(case.tracklet_ready, cycle, cycle + 40, case.rng.randint(0, 1))
        cycle += 40
    case.write(CONTROL, 0, at=starts[0][41] + 4)

    case.wait_idle(starts[0][43] + 6000)
    case.read_counters(overflow_tally=True)
    case.read(TRACKLET_OVERFLOW, mask=0)
    case.read(SEEDS_DROPPED, mask=0)
    case.end()
    case.build()
    return case


def map_access(name="map", pads=20, bist_meets_write=False):
    case = Case(name, pads, seed=3)
    case.lines = 64

    # Reset values
    case.read(CONTROL, value=0)
    case.read(STATUS, value=0x3)
    case.read(THRESHOLD_01, value=0x00140014)
    case.read(THRESHOLD_23, value=0x00140014)
    case.read(RADIAL, value=RESET_RADIAL_WORD)
    case.read(LINK, value=0x00082020)
    case.read(TIME_BIN, value=0)
    case.read(COUNTER_CLEAR, value=0)
    case.read_counters()
    case.read(SEEDS_DROPPED, value=0)
    case.read(TRACKLET_OVERFLOW, value=0)

    # Byte strobes and unused bits
    case.write(THRESHOLD_01, 0xFFFFFFFF, strobe=0x3)
    case.read(THRESHOLD_01, value=0x001403FF)
    case.write(THRESHOLD_23, 0xFFFFFFFF, data_first=True)
    case.read(THRESHOLD_23, value=0x03FF03FF)
    case.write(RADIAL, 0x12345678, strobe=0x8, same_cycle=False)
    case.read(RADIAL, value=0x12954B00)
    case.write(LINK, 0xFFFFFFFF, strobe=0x4)
    case.read(LINK, value=0x001F2020)
    case.write(CONTROL, 1, strobe=0x0)
    case.read(CONTROL, value=0)

    # Read-only and unmapped addresses
    for address in (STATUS, TIME_BIN, OVERFLOW + 4, BIN_ERROR + 12, SEEDS_DROPPED,
                    TRACKLET_OVERFLOW):
        case.write(address, 0x1234, response=SLVERR, data_first=address == TIME_BIN)
    case.read(TIME_BIN, value=0)
    for address in (0x0048, 0x0100, 0x3FFC, 0x8000, 0xC004, 0xFFFC):
        case.read(address, response=SLVERR, value=0)
    for address in (0x0048, 0x2000, 0x9000):
        case.write(address, 0xFFFFFFFF, response=SLVERR)
    case.write(COUNTER_CLEAR, 1)

    # Load and read back nodes in every bank, both ends of the window
    rng = case.rng
    values = random_map(rng, 32767, 32767, 32767)
    values[0] = (-32768, 32767, -1)
    values[2047] = (32767, -32768, 0x7FFF)
    nodes = [0, 2047] + [rng.randrange(2048) for _ in range(14)]
    nodes += [(bank & 1) | (bank & 2) << 3 | (bank & 4) << 6 for bank in range(8)]
    nodes = sorted(set(nodes))
    for index, number in enumerate(nodes):
        low, high = map_words(values[number])
        case.write(MAP_BASE + 8 * number, low, same_cycle=bool(index & 1),
                   data_first=index % 3 == 2)
        case.write(MAP_BASE + 8 * number + 4, high, same_cycle=not index & 2,
                   data_first=index % 5 == 4)
    for number in nodes:
        low, high = map_words(values[number])
        case.read(MAP_BASE + 8 * number, value=low)
        case.read(MAP_BASE + 8 * number + 4, value=high)

    # Pairing by address
    first, second, kept, refused = 0x155, 0x2AA, 0x4E1, 0x71F
    loaded = nodes[5]
    case.write(MAP_BASE + 8 * first, 0x11112222)
    case.write(MAP_BASE + 8 * second, 0x33334444)
    case.write(MAP_BASE + 8 * first + 4, 0x5555, response=SLVERR)
    case.write(THRESHOLD_01, 0x00200020)
    case.write(MAP_BASE + 8 * second + 4, 0x6666)
    case.read(MAP_BASE + 8 * second, value=0x33334444)
    case.read(MAP_BASE + 8 * second + 4, value=0x6666)
    case.write(MAP_BASE + 8 * loaded + 4, 0x7777, response=SLVERR)
    case.write(MAP_BASE + 8 * kept, 0x0BAD0BAD)
    case.write(MAP_BASE + 8 * kept + 4, 0xFFFF, strobe=0x7, response=SLVERR)
    case.write(MAP_BASE + 8 * kept + 4, 0x8001)
    case.read(MAP_BASE + 8 * kept, value=0x0BAD0BAD)
    case.read(MAP_BASE + 8 * kept + 4, value=0x8001)
    case.write(MAP_BASE + 8 * refused, 0x12345678, strobe=0xE, response=SLVERR)
    case.write(MAP_BASE + 8 * refused + 4, 0x9999, response=SLVERR)
    case.write(MAP_BASE + 8 * first, 0x0000AAAA)
    case.write(MAP_BASE + 8 * first + 4, 0x1234)
    case.read(MAP_BASE + 8 * first, value=0x0000AAAA)
    case.read(MAP_BASE + 8 * first + 4, value=0x1234)

    # The map window is closed while run is set
    case.write(CONTROL, 1)
    case.read(CONTROL, value=1)
    case.read(STATUS, mask=0x3, value=0)
    case.read(MAP_BASE + 8 * first, response=SLVERR, value=0)
    case.write(MAP_BASE + 8 * first, 0x0, response=SLVERR)
    case.write(MAP_BASE + 8 * first + 4, 0x0, response=SLVERR)
    case.write(CONTROL, 0)
    case.wait_idle(case.clock + 100)
    case.read(MAP_BASE + 8 * first, value=0x0000AAAA)
    case.read(MAP_BASE + 8 * first + 4, value=0x1234)

    # A write and a read issued together: the write is served first.
    case.write(RADIAL, 0x01020304)
    case.read(RADIAL, collide=True, value=0x01020304)
    case.write(MAP_BASE + 8 * loaded, 0x00050006)
    case.read(MAP_BASE + 8 * loaded, collide=True, value=map_words(values[loaded])[0])
    case.write(MAP_BASE + 8 * loaded + 4, 0x0007)
    case.read(MAP_BASE + 8 * loaded + 4, collide=True, value=0x0007)
    case.read(MAP_BASE + 8 * loaded, value=0x00050006)

    # mbist_start while a MAP_HIGH write is still on its way into the bank
    if bist_meets_write:
        case.axi_latency = MAP_WRITE_LATENCY
        case.map_write_busy = MAP_WRITE_BUSY
        case.write(MAP_BASE + 8 * first, 0x00CC00DD)
        at = case.clock + 20
        at += at % 2
        case.write(MAP_BASE + 8 * first + 4, 0x00EE, at=at)
        case.mbist_start(1, at=at + MAP_BIST_OFFSET, concurrent=True)
        case.read(STATUS, value=0x3)
        case.read(MAP_BASE + 8 * first, value=0x00CC00DD)
        case.read(MAP_BASE + 8 * first + 4, value=0x00EE)
    case.end()
    case.build()
    return case


def core_reset(name="core_reset", pads=20, release_bin=False):
    case = Case(name, pads, seed=11)
    pads = case.pads
    values = random_map(case.rng, 300, 300, 300)
    case.write(RADIAL, SHARED_ROWS)
    case.load_map(values, needed_nodes(SHARED_ROWS, range(LANES), (0, pads - 1), (0, 40)))

    # First run, quiet for the last 18 bins so that every tracklet is out
    traffic = case.clock + 100
    case.write(CONTROL, 1, at=traffic - 60, deadline=traffic - 12)
    bins = 72
    frame = case.quiet(bins)
    scatter(case, frame, range(2, 8), 3)
    track(frame, 4, 12, case.rng)
    scatter(case, frame, range(47, 56), 3)
    track(frame, 49, 16, case.rng)
    track(frame, 52, 7, case.rng)

    # Seeds without partners in bins 13 and 15. The group of bin 13 becomes eligible with the
    # bin start of bin 27, and the loader then reads the seeds of bin 15 while the core reset
    # below arrives.
    for time_bin, maxima in ((13, (5, 11)), (15, range(1, pads, 2))):
        for pad in maxima:
            frame[0][time_bin][pad] = case.rng.randint(300, 1023)
    starts = case.lay(traffic, frame)

    # Core reset in mid-traffic with a write in flight
    reset_at = starts[0][27] + 12
    case.write(THRESHOLD_01, 0x00300030, at=reset_at, response=SLVERR)
    case.core_reset(8, at=reset_at, concurrent=True)
    case.after_reset(1)
    case.read(THRESHOLD_01, value=0x00140014)
    case.read(CONTROL, value=0)
    case.read(RADIAL, value=RESET_RADIAL_WORD)
    case.wait_idle(case.clock + 200)
    probe = sorted(needed_nodes(SHARED_ROWS, [0], (10, 10), (0, 0)))[0]
    case.read(MAP_BASE + 8 * probe, value=map_words(values[probe])[0])
    case.read_counters()
    case.read(SEEDS_DROPPED, value=0)

    # Second run from a mid-bin write, with test_mode raised in its traffic, which must change
    # nothing while the reset pin is high
    case.write(RADIAL, SHARED_ROWS)
    case.write(CONTROL, 1, at=starts[0][44] + 4)
    case.test_mode(1, at=starts[0][50])
    case.write(CONTROL, 0, at=starts[0][62] + 4)
    case.wait_idle(starts[0][63] + 3000)
    case.read_counters()
    case.read(TIME_BIN, mask=0xFFFF)

    # Core reset in test mode. The pin reaches every region and the slave at once, so a write
    # issued with it waits for the reset to end and then takes effect.
    at = case.clock + 20
    case.core_reset(4, at=at)
    case.write(THRESHOLD_23, 0x00660066, at=at, concurrent=True)
    case.read(THRESHOLD_23, value=0x00660066)
    case.read(RADIAL, value=RESET_RADIAL_WORD)

    # Run 3, still in test mode, ended by a reset pulse between two clock edges while the
    # loader reads row 0, as in the first run
    resume = case.clock + 400
    case.write(CONTROL, 1, at=resume - 300, deadline=resume - 30)
    frame = case.quiet(20)
    for time_bin, maxima in ((3, (5, 11)), (5, range(1, pads, 2))):
        for pad in maxima:
            frame[0][time_bin][pad] = case.rng.randint(300, 1023)
    starts = case.lay(resume, frame)
    case.core_reset(0, at=starts[0][17] + PULSE_OFFSET)
    case.read(SEEDS_DROPPED, value=0)
    case.read(CONTROL, value=0)
    case.test_mode(0)

    # Core resets a few cycles into a write, some while it waits for its answer. Whether the
    # write lands depends on the latencies, so its response is not checked.
    for delay in (3, 5, 7, 9):
        at = case.clock + 20
        case.write(THRESHOLD_23, 0x00500050, at=at, check=False)
        case.core_reset(8, at=at + delay, concurrent=True)
    case.read(THRESHOLD_23, value=0x00140014)

    # One-cycle core resets falling with a transfer or one or two cycles into it. The slave
    # has taken the transfer before it sees the reset, so it ends with SLVERR, and the next
    # access finds the configuration reset. Even cycles are clk_axi edges.
    for kind, lead, phase, together in SHORT_RESETS:
        case.write(THRESHOLD_01, 0x00330033)
        reset_at = case.clock + 20
        reset_at += (reset_at + phase) % 2
        if kind == WRITE:
            case.write(THRESHOLD_23, 0x00440044, at=reset_at - lead, response=SLVERR,
                       same_cycle=together)
        else:
            case.read(RADIAL, at=reset_at - lead, response=SLVERR, value=0)
        case.core_reset(1, at=reset_at, concurrent=True)
        case.read(THRESHOLD_01, value=0x00140014)
        case.read(THRESHOLD_23, value=0x00140014)

    # Transfers that start once the slave holds them wait for the reset and complete.
    reset_at = case.clock + 20
    case.core_reset(1, at=reset_at)
    case.write(THRESHOLD_23, 0x00550055, at=reset_at + SLOW.reset_entry)
    case.read(THRESHOLD_23, value=0x00550055)
    reset_at = case.clock + 21
    case.core_reset(1, at=reset_at)
    case.read(THRESHOLD_23, at=reset_at + SLOW.reset_entry, value=0x00140014)

    # A short bin that starts at the edge where rst_core_n rises. Every lane is still in reset
    # there and skips to the next bin start, so no lane counts a bin error.
    if release_bin:
        reset_at = case.clock + 40
        first = reset_at + 8 - 3 * case.period
        frame = case.quiet(6)
        for lane in range(LANES):
            frame[lane][3] = frame[lane][3][:2]
        case.lay(first, frame)
        case.core_reset(8, at=reset_at)
        for lane in range(LANES):
            case.read(BIN_ERROR + 4 * lane, mask=0xFFFF, value=0,
                      at=first + 5 * case.period if lane == 0 else 0)
    case.end()
    case.build()
    return case


def axi_reset(name="axi_reset", pads=20):
    case = Case(name, pads, seed=13)
    values = random_map(case.rng, 300, 300, 300)
    case.write(RADIAL, SHARED_ROWS)
    case.load_map(values, needed_nodes(SHARED_ROWS, range(LANES), (0, case.pads - 1), (0, 30)))

    case.write(LINK, link_word(24, 48, 1))
    traffic = case.clock + 100
    case.write(CONTROL, 1, at=traffic - 60, deadline=traffic - 12)
    frame = peak_frame(case, 26, 2)
    starts = case.lay(traffic, frame)

    # AXI reset while the clusters stream out
    case.axi_reset(6, at=starts[0][9] + 5)
    case.after_reset(2)
    case.read(CONTROL, value=1)
    case.read(STATUS, mask=0x3, value=0)
    case.read(THRESHOLD_23, value=0x00140014)
    case.write(CONTROL, 0, at=starts[0][24] + 4)
    case.wait_idle(starts[0][25] + 4000)
    case.read_counters()
    case.end()
    case.build()
    return case


def stop(name="stop", pads=20):
    case = Case(name, pads, seed=17)
    pads = case.pads
    old = random_map(case.rng, 400, 40, 200)
    new = random_map(case.rng, 400, 40, 200)
    case.write(RADIAL, SHARED_ROWS)
    case.write(LINK, link_word(24, 48, 1))
    old_nodes = needed_nodes(SHARED_ROWS, range(LANES), (0, pads - 1), (0, 24))
    case.load_map(old, old_nodes)

    # Peak pattern, run = 0 in bin 20, lanes stop at bin 21
    traffic = case.clock + 100
    case.write(CONTROL, 1, at=traffic - 60, deadline=traffic - 12)
    frame = peak_frame(case, 24, 2)
    starts = case.lay(traffic, frame)
    stop_at = starts[0][22]
    case.write(CONTROL, 0, at=starts[0][21] + 4)

    # Output held so that idle cannot come before these writes end
    case.hold_ready(case.cluster_ready, stop_at + 3, stop_at + 400, 0)
    for number in sorted(old_nodes)[:5]:
        low, high = map_words(new[number])
        case.write(MAP_BASE + 8 * number, low, response=SLVERR)
        case.write(MAP_BASE + 8 * number + 4, high, response=SLVERR)
    if case.clock > stop_at + 380:
        raise ModelError("stop: map writes outlast the held output")
    case.wait_idle(stop_at + 6000)

    # New map for the second run, which starts at the first bin after the gap
    new_nodes = needed_nodes(SHARED_ROWS, range(LANES), (2, 14), (0, 10))
    case.load_map(new, new_nodes)
    case.read(MAP_BASE + 8 * min(new_nodes), value=map_words(new[min(new_nodes)])[0])
    resume = case.clock + 400
    case.write(CONTROL, 1, at=resume - 300, deadline=resume - 30)
    frame = case.quiet(12)
    for time_bin in (1, 3, 5):
        for lane in range(LANES):
            for pad in range(3, 14, 3):
                place(frame, lane, time_bin, pad, random_blob(case.rng, 300, 900))
    starts = case.lay(resume, frame)
    case.write(CONTROL, 0, at=starts[0][9] + 4)

    # A group of four tracklets waits in the queue through a gap. The gaps end before the
    # flush, which may push two groups close together.
    case.tracklet_gaps(resume, starts[0][9])
    case.wait_idle(starts[0][10] + 3000)
    case.read_counters()
    case.read(TIME_BIN, mask=0xFFFF, value=10)

    # Third run, sparse: the only maxima sit on the last pad of bin 3, and the lanes find
    # them with the bin start that stops them. The front end pauses early in bin 4, so the
    # lanes still run with every pipeline, queue and point buffer empty while the first
    # map writes come in.
    late_nodes = needed_nodes(SHARED_ROWS, range(LANES), (pads - 1, pads - 1), (3, 3))
    case.load_map(new, late_nodes - new_nodes)
    resume = case.clock + 400
    case.write(CONTROL, 1, at=resume - 300, deadline=resume - 30)
    frame = case.quiet(6)
    for lane in range(LANES):
        place(frame, lane, 3, pads - 1, random_blob(case.rng, 300, 900))
    starts = case.lay(resume, frame, pause=STOP_PAUSE)
    case.write(CONTROL, 0, at=starts[0][4] + 2)

    # Map writes back to back from the stop on, in rounds over the nodes those late
    # clusters read, each round with new values. They answer SLVERR until the lanes have
    # stopped and everything has drained. Where idle comes depends on the latencies, so
    # the responses near it and the readback go unchecked here.
    writes = []
    for _ in range(STOP_ROUNDS):
        late = random_map(case.rng, 400, 40, 200)
        for number in sorted(late_nodes):
            low, high = map_words(late[number])
            writes.append(case.write(MAP_BASE + 8 * number, low, same_cycle=False,
                                     settle=True))
            writes.append(case.write(MAP_BASE + 8 * number + 4, high, settle=True))
    case.wait_idle(starts[0][5] + 3000)
    for number in sorted(late_nodes):
        case.read(MAP_BASE + 8 * number, settle=True)
        case.read(MAP_BASE + 8 * number + 4, settle=True)
    case.read(TIME_BIN, mask=0xFFFF, value=5)
    case.end()
    result = case.build()

    # The writes that reach the core before the lanes stop must be refused in every timing
    # set. The later responses and the readback are left to the testbench, which checks
    # every map read against the writes it saw answered OKAY.
    settled = [index for index in writes[:STOP_REFUSED] if index not in case.unsettled]
    refused = [result.operations[index].response for index in settled]
    if len(settled) < STOP_REFUSED or refused != [SLVERR] * STOP_REFUSED:
        raise ModelError(f"stop: the first {STOP_REFUSED} map writes are not refused in "
                         f"every timing set")
    late_pads = [cluster.window.pad for cluster in result.runs[-1].clusters]
    if late_pads != [pads - 1] * LANES:
        raise ModelError("stop: the third run finds other clusters than the late ones")
    return case


def restart(name="restart", pads=20):
    case = Case(name, pads, seed=19)
    pads = case.pads
    values = random_map(case.rng, 300, 300, 300)
    case.write(RADIAL, SHARED_ROWS)
    case.write(LINK, link_word(32, 32, 4))
    case.load_map(values, needed_nodes(SHARED_ROWS, range(LANES), (0, pads - 1), (0, 40)))

    traffic = case.clock + 100
    case.write(CONTROL, 1, at=traffic - 60, deadline=traffic - 12)

    # Run 1 with a short bin on lane 1 and a long one on lane 2
    frame = case.quiet(17)
    scatter(case, frame, range(2, 15), 4)
    for time_bin in (5, 6, 9, 10):
        for lane in range(LANES):
            place(frame, lane, time_bin, 2 + 5 * lane, random_blob(case.rng, 300, 900))
    frame[1][6] = frame[1][6][:-1]
    frame[2][9] = frame[2][9] + [7]
    starts = case.lay(traffic, frame)
    case.write(CONTROL, 0, at=starts[0][14] + 4)

    # Stopped, still counting: a short bin on lane 3
    ends = case.ends(starts, frame)
    after = max(ends)
    skew = [ends[lane] - after for lane in range(LANES)]
    frame = case.quiet(100)
    frame[3][30] = frame[3][30][:-2]

    # A bin long enough for the pad count to wrap, were it not held after the error
    for lane in range(LANES):
        frame[lane][20] = frame[lane][20] + [7] * 16
    scatter(case, frame, range(66, 82), 4)
    track(frame, 70, 10, case.rng)
    pause = (45, 12, 200)
    starts = case.lay(after, frame, skew, pause=pause)
    case.wait_idle(starts[0][40])

    # The front end pauses in mid-bin, so the lanes arm and wait there until run falls.
    paused = starts[0][pause[0]] + pause[1]
    case.write(CONTROL, 1, at=paused + 10)
    case.read(STATUS, mask=0x3, value=0)
    case.write(CONTROL, 0, at=paused + 100)
    case.wait_idle(starts[0][60])

    # Restart from a mid-bin write
    case.write(CONTROL, 1, at=starts[0][63] + 4)
    case.write(CONTROL, 0, at=starts[0][85] + 4)

    # Lanes skewed by up to 5 cycles, run rising between their bin starts
    after = max(case.ends(starts, frame))
    frame = case.quiet(75)
    scatter(case, frame, range(52, 66), 4)
    track(frame, 56, 16, case.rng)
    skew = [0, 1, 3, 5]
    starts = case.lay(after, frame, skew)
    case.wait_idle(starts[0][45])
    case.write(CONTROL, 1, at=starts[0][48] + 1)
    case.write(CONTROL, 0, at=starts[0][69] + 8)
    case.wait_idle(starts[0][71] + 3000)
    case.read_counters()
    case.end()
    case.build()
    return case


def skew_start(case, frame, skew, first, bins_run):
    """One run on a frame laid with the given lane skew, started early in its second bin.

    run = 1 reaches the lanes after every lane has left the pad count of the silence
    before the frame and before the latest lane reaches the middle of the bin, so arm
    rises in the cycle that the bound is derived for.
    """
    starts = case.lay(first, frame, skew)
    earliest = min(range(LANES), key=lambda lane: skew[lane])
    bin_start = starts[earliest][1]
    case.write(CONTROL, 1, at=bin_start + 1, deadline=bin_start + 1)
    case.write(CONTROL, 0, at=starts[earliest][1 + bins_run] + 13)
    return starts


def skew(name="skew_p28", pads=28):
    case = Case(name, pads, seed=31)
    case.arm_delay = ARM_LATENCY
    pads = case.pads
    values = random_map(case.rng, 300, 300, 300)
    case.write(RADIAL, SHARED_ROWS)
    case.write(LINK, link_word(32, 32, 4))
    case.load_map(values, needed_nodes(SHARED_ROWS, range(LANES), (0, pads - 1), (0, 24)))

    # Bins of each run: clusters from the first bin on, so a lane that starts a bin late
    # loses some and labels the rest one bin early.
    traffic = case.clock + 60
    for skew_vector in (SKEW_BOUND, SKEW_PAST, SKEW_BOUND):
        frame = case.quiet(24)
        scatter(case, frame, range(1, 20), 3)
        track(frame, 4, 8, case.rng)
        track(frame, 12, 20, case.rng)
        starts = skew_start(case, frame, skew_vector, traffic, 20)
        after = max(case.ends(starts, frame))
        case.wait_idle(after + 600)
        traffic = case.clock + 200

    # A skewed start counts no bin error.
    for lane in range(LANES):
        case.read(OVERFLOW + 4 * lane, mask=0xFFFF, value=0)
        case.read(BIN_ERROR + 4 * lane, mask=0xFFFF, value=0)
    case.end()
    case.build()
    return case


class PromisedLane(Lane):
    """A lane that reports mid_bin only up to pad count P - 3.

    Arming that would come after the earliest lane's next bin start then waits for the next
    common middle, so every lane starts at the same bin, as the specification promises.
    """

    @property
    def mid_bin(self):
        return super().mid_bin and self.pad_count <= self.pads - ARM_LATENCY


def late_start_runs(name, pads, lane_type):
    case = Case(name, pads, seed=41)
    case.arm_delay = ARM_LATENCY
    case.axi_latency = RUN_LATENCY
    case.lane_type = lane_type
    pads = case.pads

    # A zero map, so that a word one bin late differs from the expected one in its time only
    values = [(0, 0, 0)] * 2048
    case.write(RADIAL, SHARED_ROWS)
    case.write(LINK, link_word(32, 32, 4))
    case.load_map(values, needed_nodes(SHARED_ROWS, range(LANES), (0, pads - 1), (0, 12)))

    # One run for every cycle of a bin in which run = 1 can reach the lanes, from the earliest
    # lane's pad count 14 on. A write starts on a clk_axi edge, an even cycle, so the frame is
    # laid one cycle later for odd offsets.
    earliest = min(range(LANES), key=lambda lane: LATE_SKEW[lane])
    lead = FRONT_END_BIN - pads // 2 + RUN_LATENCY
    traffic = case.clock + 60
    for offset in range(FRONT_END_BIN):
        first = traffic + (traffic + LATE_SKEW[earliest] - lead + offset) % 2
        frame = case.quiet(10)
        track(frame, 6, 2 + offset % (pads - 4), case.rng)
        starts = case.lay(first, frame, LATE_SKEW)
        case.write(CONTROL, 1, at=starts[earliest][2] - lead + offset)
        case.write(CONTROL, 0, at=starts[earliest][8] + 13)
        case.wait_idle(max(case.ends(starts, frame)) + 150)
        traffic = case.clock + 60

    # No bin error is counted in any run.
    for lane in range(LANES):
        case.read(OVERFLOW + 4 * lane, mask=0xFFFF, value=0)
        case.read(BIN_ERROR + 4 * lane, mask=0xFFFF, value=0)
    case.end()
    case.build()
    return case


def late_start(name="late_start_p28", pads=28):
    case = late_start_runs(name, pads, PromisedLane)

    # The lanes of the RTL, as the model has them, must split the origin in the three runs
    # whose arming falls in the last cycles of the common middle, and nowhere else. In the
    # j-th of them every lane whose bin starts lie more than j cycles after the earliest
    # lane's starts one bin early.
    split = late_start_runs(name, pads, Lane)
    shifts = [{cluster.lane: other.word - cluster.word
               for cluster, other in zip(promised.clusters, seen.clusters)}
              for promised, seen in zip(case.result.runs, split.result.runs)]
    late = [number for number, shift in enumerate(shifts) if any(shift.values())]
    if len(late) != ARM_LATENCY or late[-1] - late[0] != ARM_LATENCY - 1:
        raise ModelError(f"{name}: the origin splits in runs {late}")
    for step, number in enumerate(late):
        expected = {lane: 1 << 8 if LATE_SKEW[lane] - min(LATE_SKEW) > step else 0
                    for lane in shifts[number]}
        if shifts[number] != expected:
            raise ModelError(f"{name}: run {number} differs by {shifts[number]}")
    return case


def bin_errors(name="bin_errors_p28", pads=28):
    case = Case(name, pads, seed=37)
    pads = case.pads
    values = random_map(case.rng, 300, 300, 300)
    case.write(RADIAL, SHARED_ROWS)
    case.write(LINK, link_word(32, 32, 4))
    case.load_map(values, needed_nodes(SHARED_ROWS, range(LANES), (0, pads - 1), (0, 40)))

    # Run 1: lane 2 loses the sample of pad 10 in bin 8 (valid low for one cycle), and
    # lane 1 loses the bin_start flag of bin 14. Clusters lie in the bins that the errors
    # corrupt or lose and in those after them.
    traffic = case.clock + 300
    case.write(CONTROL, 1, at=traffic - 200, deadline=traffic - 12)
    frame = case.quiet(30)
    scatter(case, frame, range(2, 28), 2)
    for time_bin, pad in ((7, 15), (7, 26), (8, 5), (8, 20), (9, 12), (10, 18)):
        place(frame, 2, time_bin, pad, random_blob(case.rng, 300, 900))
    for time_bin, pad in ((12, 20), (13, 27), (14, 6), (15, 10), (16, 12), (20, 9)):
        place(frame, 1, time_bin, pad, random_blob(case.rng, 300, 900))
    track(frame, 22, 16, case.rng)
    starts = case.lay(traffic, frame)
    del case.samples[2][starts[2][8] + 10]
    sample, _ = case.samples[1][starts[1][14]]
    case.samples[1][starts[1][14]] = (sample, False)
    case.write(CONTROL, 0, at=starts[0][26] + 4)
    case.wait_idle(starts[0][29] + 800)
    for lane in range(LANES):
        case.read(OVERFLOW + 4 * lane, mask=0xFFFF, value=0)
    for lane, errors in enumerate((0, 1, 1, 0)):
        case.read(BIN_ERROR + 4 * lane, mask=0xFFFF, value=errors)

    # Run 2 from a restart: every lane starts its count at the same bin again.
    frame = case.quiet(24)
    scatter(case, frame, range(2, 20), 3)
    track(frame, 6, 9, case.rng)
    track(frame, 14, 21, case.rng)
    starts = case.lay(case.clock + 200, frame)
    case.write(CONTROL, 1, at=starts[0][1] + 4)
    case.write(CONTROL, 0, at=starts[0][20] + 4)
    case.wait_idle(starts[0][23] + 800)
    case.read_counters()
    case.end()
    case.build()
    return case


def mbist(name="mbist", pads=20, seed=23, queue_only=False):
    case = Case(name, pads, seed=seed)
    case.sram_faults = "rotate"
    pads = case.pads
    values = random_map(case.rng, 300, 300, 300)
    nodes = needed_nodes(SHARED_ROWS, range(LANES), (0, pads - 1), (0, 20))
    case.write(RADIAL, SHARED_ROWS)
    case.load_map(values, nodes)

    # BIST start during traffic is ignored
    traffic = case.clock + 100
    case.write(CONTROL, 1, at=traffic - 60, deadline=traffic - 12)
    frame = case.quiet(16)
    scatter(case, frame, range(2, 13), 4)
    track(frame, 6, 14, case.rng)
    starts = case.lay(traffic, frame)
    case.mbist_start(4, at=starts[0][7] + 3)
    case.read(STATUS, mask=0x1C, value=0)
    case.write(CONTROL, 0, at=starts[0][13] + 4)
    case.wait_idle(starts[0][14] + 3000)

    # BIST from idle, with CONTROL and the map closed meanwhile
    case.mbist_start(4)
    case.read(STATUS, mask=0x1C, value=0x4)
    case.write(CONTROL, 1, response=SLVERR)
    case.read(MAP_BASE, response=SLVERR, value=0)
    case.wait_mbist(case.clock + SLOW.bist_cycles, fail=0)
    case.read(STATUS, mask=0x1F, value=0xB)
    case.read(CONTROL, value=0)

    # Reload and run from a cleared front end. With no span the seeds are searched during
    # the run, and only the track in bin 12 waits for the flush.
    case.load_map(values, nodes)
    case.read(MAP_BASE + 8 * min(nodes), value=map_words(values[min(nodes)])[0])
    case.write(LINK, link_word(32, 32, 0))
    resume = case.clock + 400
    case.write(CONTROL, 1, at=resume - 300, deadline=resume - 30)
    frame = case.quiet(16)
    scatter(case, frame, range(2, 9), 4)
    track(frame, 6, 14, case.rng)
    track(frame, 12, 5, case.rng)
    for lane in (1, 2, 3):
        for time_bin in (11, 13):
            for pad in (9, 14):
                place(frame, lane, time_bin, pad + case.rng.randint(0, 3),
                      random_blob(case.rng, 300, 900))
    starts = case.lay(resume, frame)
    case.write(CONTROL, 0, at=starts[0][14] + 4)

    # Outputs held over the stop, so that clusters wait in the cluster queue and a tracklet
    # in the builder when the lanes have stopped. A BIST start then finds run = 0 but the
    # block not drained, and is ignored.
    stop_at = starts[0][15]
    release = stop_at + MBIST_HOLD
    case.hold_ready(case.cluster_ready, starts[0][12], release, 0)
    tracklet_release = stop_at + MBIST_TRACKLET_HOLD if queue_only else release
    case.hold_ready(case.tracklet_ready, starts[0][14], tracklet_release, 0)
    case.mbist_start(4, at=stop_at + 20)
    case.read(STATUS, mask=0x1F, value=0xA)

    # With queue_only the tracklet leaves early, and later only the cluster queue holds
    # anything, which must still keep idle low and BIST from starting.
    if queue_only:
        case.mbist_start(4, at=release - MBIST_QUEUE_CHECK)
        case.read(STATUS, mask=0x1F, value=0xA)
    if case.clock > release - 40:
        raise ModelError("mbist: the ignored BIST start outlasts the held outputs")
    case.wait_idle(release + 3000)
    case.read_counters()
    case.read(STATUS, mask=0x1F, value=0xB)

    # A BIST start from idle runs.
    case.mbist_start(4)
    case.read(STATUS, mask=0x1C, value=0x4)
    case.wait_mbist(case.clock + SLOW.bist_cycles, fail=0)
    case.read(STATUS, mask=0x1F, value=0xB)

    # One session for each SRAM's stuck cell (+sram_faults=rotate), so that every wrapper must
    # read and compare for BIST to fail
    for _ in range(SRAMS):
        case.mbist_start(4)
        case.read(STATUS, mask=0x1C, value=0x4)
        case.wait_mbist(case.clock + SLOW.bist_cycles, fail=1)
        case.read(STATUS, mask=0x1F, value=0x1B)
    case.end()
    result = case.build()

    # Every held window fits its lane queue, the tracklet queue takes every tracklet of the
    # run, and the last seed is searched only in the flush.
    run = result.runs[-1]
    held = [sum(1 for cluster in run.clusters if cluster.lane == lane
                and cluster.cycle >= starts[0][12]) for lane in range(LANES)]
    if not 0 < max(held) <= Model(pads).lane_queue_depth:
        raise ModelError(f"mbist: {held} clusters per lane found with the output held")
    words, _, _ = search_tracklets(run.rows, run.rows[0], run.link)
    last = run.rows[0][-1]
    if (not 0 < len(run.tracklets) <= 3 or words[-1] is None
            or last.run_bin + run.link[2] + LAG in run.bin_cycles):
        raise ModelError("mbist: the second run must end with one tracklet left for the flush")
    return case


def mbist_fault():
    """BIST from idle with a stuck cell planted by plusargs in one SRAM (make sim-faults)."""
    case = Case("mbist_fault", seed=41)
    case.sram_faults = "fixed"
    case.read(STATUS, mask=0x1F, value=0x3)
    case.mbist_start(4, at=40)
    case.read(STATUS, mask=0x1C, value=0x4)
    case.write(CONTROL, 1, response=SLVERR)
    case.wait_mbist(case.clock + SLOW.bist_cycles, fail=1)
    case.read(STATUS, mask=0x1F, value=0x1B)
    case.end()
    case.build()
    return case


def shapes(name="shapes", pads=20):
    case = Case(name, pads, seed=29)
    pads = case.pads
    rng = case.rng
    values = random_map(rng, 300, 300, 300)

    # Map edges: pad saturation at both ends, row saturation on lanes 0 and 3,
    # rows 6 and 7 far apart so that a wrong row shows.
    for number in range(2048):
        row, pad = number >> 8, number >> 4 & 15
        row_shift, pad_shift, time_shift = values[number]
        if pad <= 1:
            pad_shift = -3000
        if pad >= pads // 2 - 2:
            pad_shift = 20000
        if row == 0:
            row_shift = -1500
        if row == 7:
            row_shift, time_shift = 1500, 4000
        if row == 6:
            row_shift, time_shift = -900, -4000
        values[number] = (row_shift, pad_shift, time_shift)
    case.write(THRESHOLD_01, 20 | 100 << 16)
    nodes = needed_nodes(RESET_RADIAL_WORD, range(LANES), (0, pads - 1), (0, 20))
    nodes |= needed_nodes(0xFFDF4B00, range(LANES), (0, pads - 1), (0, 20))
    case.load_map(values, nodes)

    traffic = case.clock + 100
    case.write(CONTROL, 1, at=traffic - 60, deadline=traffic - 12)
    frame = case.quiet(20)
    full = 1023

    # Plateaus: L on lane 0, V on lane 1, flat block on lane 3
    for time_bin, pad in ((3, 3), (4, 1), (4, 2)):
        frame[0][time_bin][pad] = full
    for time_bin, pad in ((3, 5), (3, 7), (4, 6)):
        frame[1][time_bin][pad] = full
    for time_bin in (3, 4, 5):
        for pad in (10, 11, 12):
            frame[3][time_bin][pad] = full

    # Inclined and anti-inclined saturated tracks on lane 2 and lane 0
    for step in range(5):
        frame[2][3 + step][8 + step] = full
        frame[0][7 + step][pads - 1 - step] = full

    # Largest charge a maximum can have: earlier neighbours one below full scale
    place(frame, 1, 11, pads - 4, blob(full, full - 1, full, full - 1, full,
                                 (full - 1, full - 1, full, full)))

    # Threshold edge on lane 1 (threshold 100) and the edge pads everywhere
    frame[1][8][14] = 100
    frame[1][8][18] = 101
    for lane in range(LANES):
        place(frame, lane, 10, 0, blob(700, 0, 200, 100, 50))
        place(frame, lane, 10, pads - 1, blob(700, 200, 0, 50, 100))
        place(frame, lane, 1, 0, blob(600, 0, 100, 0, 300))

    # A burst where lane 3 drains its last windows alone
    for lane in range(LANES):
        for pad in range(1, pads if lane == 3 else 14, 2):
            frame[lane][14][pad] = rng.randint(300, 1023)
    starts = case.lay(traffic, frame)
    case.write(CONTROL, 0, at=starts[0][17] + 4)
    case.wait_idle(starts[0][18] + 3000)

    # Second run: radial past 7.0 clamps, lane 2 between rows 6 and 7
    case.write(RADIAL, 0xFFDF4B00)
    resume = case.clock + 400
    case.write(CONTROL, 1, at=resume - 300, deadline=resume - 30)
    frame = case.quiet(8)
    for lane in range(LANES):
        place(frame, lane, 2, 6, random_blob(rng, 300, 900))
        place(frame, lane, 4, pads - 5, random_blob(rng, 300, 900))
    starts = case.lay(resume, frame)
    case.write(CONTROL, 0, at=starts[0][6] + 4)
    case.wait_idle(starts[0][7] + 3000)
    case.read_counters()
    case.end()
    case.build()
    return case


def tracklets(name="tracklets", pads=20, late_edges=False, sweep_drop=False,
              expired_chain=False):
    case = Case(name, pads, seed=31)
    case.allow_row_drop = True
    pads = case.pads
    rng = case.rng
    radial = 0x20202020
    pad_window, time_window, span = 20, 40, 2

    # Drift displacement falls by 600/256 bin per pad node, so corrected times
    # leave arrival order within a row.
    values = []
    for number in range(2048):
        pad, drift = number >> 4 & 15, number & 15
        values.append((rng.randint(-200, 200), rng.randint(-24, 24),
                       1200 - 600 * (pad - 2) + 16 * drift))
    case.write(RADIAL, radial)
    case.write(LINK, link_word(pad_window, time_window, span))
    nodes = needed_nodes(radial, range(LANES), (5, 7), (0, 600), late=True)
    nodes |= needed_nodes(radial, range(LANES), (3, 11), (LOCK_BIN - 3, LOCK_BIN + 2))
    if late_edges:
        nodes |= needed_nodes(radial, range(LANES), (1, 23), (EDGE_BIN - 3, EDGE_BIN + 2))
    case.load_map(values, nodes)
    preview = DistortionMap(lambda number: values[number])

    # Frame bin f is run bin f - 1.
    traffic = case.clock + 100
    case.write(CONTROL, 1, at=traffic - 60, deadline=traffic - 12)
    bins = 545
    frame = case.quiet(bins)

    def entry(lane, frame_bin, pad, shape):
        run_bin = frame_bin - 1
        taps = tuple(value for row in shape for value in row)
        point = centroid(Window(lane, taps, pad, run_bin & 0xFFFF, run_bin >= 512, 0, run_bin))
        coordinates = map_coordinates(point, radial >> (8 * lane) & 0xFF)
        shift, _ = displacement(preview, coordinates)
        _, buffer_pad, buffer_time = correct(point, coordinates, shift)
        return buffer_pad, buffer_time

    def find(lane, previous, pad_target, time_target, frame_bins, pads=(5, 7), zeros=None):
        """A cluster whose buffer entry lies at the given distances from previous.

        With zeros, every tap of the window is random except those (time, pad) places, which
        a neighbouring cluster's window shares.
        """
        for _ in range(50000):
            frame_bin = rng.choice(frame_bins)
            pad = rng.randint(*pads)
            centre = rng.randint(300, 900)
            if zeros is None:
                shape = blob(centre, *(rng.randint(0, centre - 1) for _ in range(4)))
            else:
                shape = [[rng.randint(0, centre - 1) for _ in range(3)] for _ in range(3)]
                shape[1][1] = centre
                for row, column in zeros:
                    shape[row][column] = 0
            buffer_pad, buffer_time = entry(lane, frame_bin, pad, shape)
            pad_gap = buffer_pad - previous[0]
            time_gap = to_signed(buffer_time - previous[1], 14)
            if pad_target(pad_gap) and time_target(time_gap):
                place(frame, lane, frame_bin, pad, shape)
                return frame_bin, (buffer_pad, buffer_time)
        raise ModelError(f"tracklets: no cluster of lane {lane} meets the window target "
                         f"near frame bin {frame_bins[0]}")

    pad_inside = lambda gap: abs(gap) <= pad_window - 4
    time_inside = lambda gap: abs(gap) <= time_window - 4
    nearby = lambda offset: range(offset - span, offset + span + 1)
    edges = [
        (lambda gap: gap == pad_window, time_inside, nearby(0), True),
        (lambda gap: gap == -pad_window, time_inside, nearby(0), True),
        (lambda gap: gap == pad_window + 1, time_inside, nearby(0), False),
        (pad_inside, lambda gap: gap == time_window, nearby(0), True),
        (pad_inside, lambda gap: gap == -time_window, nearby(0), True),
        (pad_inside, lambda gap: gap == -time_window - 1, nearby(0), False),
        (pad_inside, time_inside, [span], True),
        (pad_inside, time_inside, [-span], True),
        (pad_inside, time_inside, [span + 1], False),
        (pad_inside, time_inside, [-span - 1], False),
    ]

    # Window and span edges between rows 0 and 1, one track every 20 bins
    frame_bin = 6
    expected = []
    for pad_target, time_target, offsets, linked in edges:
        seed_shape = blob(700, 60, 60, 60, 60)
        place(frame, 0, frame_bin, 6, seed_shape)
        seed = entry(0, frame_bin, 6, seed_shape)
        row_bin, previous = find(1, seed, pad_target, time_target,
                                 [frame_bin + offset for offset in offsets])
        for lane in (2, 3):
            _, previous = find(lane, previous, pad_inside, time_inside, [row_bin])
        expected.append(linked)
        frame_bin += 20

    # A group of two seeds. The second one, in slot 1, finds a row 1 point of its own bin near
    # the pad window's edge, and in the next bin a point on pad 4 and then a nearer one on pad
    # 8. The first entry of the next bin locks the slot before the nearer one is read. The
    # windows of pad 10 and of pad 8 in the next bin share two samples, which both keep at 0.
    any_gap = lambda gap: True
    place(frame, 0, LOCK_BIN, 4, blob(700, 60, 60, 60, 60))
    seed_shape = blob(700, 60, 500, 60, 60, (0, 400, 0, 400))
    place(frame, 0, LOCK_BIN, 8, seed_shape)
    seed = entry(0, LOCK_BIN, 8, seed_shape)
    _, kept = find(1, seed, lambda gap: pad_window - 4 <= gap <= pad_window, time_inside,
                   [LOCK_BIN], pads=(10, 10), zeros=((1, 0), (2, 0)))
    find(1, seed, any_gap, any_gap, [LOCK_BIN + 1], pads=(4, 4))
    find(1, seed, lambda gap: abs(gap) <= pad_window - 8, time_inside, [LOCK_BIN + 1],
         pads=(8, 8), zeros=((0, 2), (1, 2)))
    previous = kept
    for lane in (2, 3):
        _, previous = find(lane, previous, pad_inside, time_inside, [LOCK_BIN], pads=(10, 10))

    # With late_edges, a group of three seeds far apart tests the lower edge of the pad window
    # in row 3, where the last stage's slots 1 and 2 search. The first seed has no partner,
    # the second one's row 3 point lies just outside the window and the third one's on it.
    late = []
    if late_edges:
        for pad, beyond in EDGE_SEEDS:
            seed_shape = blob(700, 60, 60, 60, 60)
            place(frame, 0, EDGE_BIN, pad, seed_shape)
            previous = entry(0, EDGE_BIN, pad, seed_shape)
            if beyond is None:
                continue
            for lane in (1, 2):
                _, previous = find(lane, previous, pad_inside, time_inside, [EDGE_BIN],
                                   pads=(pad, pad))
            find(3, previous, lambda gap, target=-pad_window - beyond: gap == target,
                 time_inside, [EDGE_BIN], pads=(pad - 2, pad))
            late.append((pad, not beyond))

    # Plain tracks through bin 256, the last drift node and bin 512
    for frame_bin in range(LOCK_BIN + 20, 535, 13):
        pad = rng.randint(5, 7)
        for lane in range(LANES):
            place(frame, lane, frame_bin, pad, random_blob(rng, 300, 900))
    for lane, frame_bin in enumerate((255, 256, 257, 257)):
        place(frame, lane, frame_bin, 6, blob(800, 50, 50))

    # The last track has its points of rows 1 to 3 a bin before the seed and nothing after
    # them, and its seed is searched in the flush.
    for lane, frame_bin in enumerate((bins - 5, bins - 6, bins - 6, bins - 6)):
        place(frame, lane, frame_bin, 6, blob(800, 50, 50))

    starts = case.lay(traffic, frame)
    case.write(CONTROL, 0, at=starts[0][bins - 3] + 4)
    case.wait_idle(starts[0][bins - 2] + 3000)
    case.read_counters()
    case.read(TIME_BIN, mask=0xFFFF, value=bins - 3)

    # Run 2: a full row drops its oldest entry while the backward part reads near it. Lanes 0,
    # 1 and 3 sit on row node 0 without displacement, and lane 2 on row node 3, whose pad nodes
    # 3 to 5 move time forward by DROP_SHIFT bins. Of lane 2's 255 points only the one on pad 9
    # of its first bin, the fifth entry of row 2, lies in the windows of the track on pad 9
    # DROP_SHIFT bins later. The seed's sweep reads row 2 forward to its newest entry and back
    # down to that one. A single drop cannot reach the match.
    drop_radial = 0x00600000
    shifted = []
    for number in range(2048):
        row, pad = number >> 8, number >> 4 & 15
        shifted.append((0, 0, 256 * DROP_SHIFT if row == 3 and 3 <= pad <= 5 else 0))
    seed_bin = DROP_FIRST + DROP_SHIFT
    drop_bins = DROP_BIN + 8
    case.write(LINK, link_word(pad_window, 8, DROP_SPAN))
    case.write(RADIAL, drop_radial)
    case.load_map(shifted, needed_nodes(drop_radial, range(LANES), (0, pads - 1), (0, drop_bins)))
    resume = case.clock + 400
    case.write(CONTROL, 1, at=resume - 300, deadline=resume - 30)
    frame = case.quiet(drop_bins)
    per_bin = pads // 2
    tail = ROW_ENTRIES % per_bin
    row_bins = range(DROP_FIRST, DROP_FIRST + 2 * (ROW_ENTRIES // per_bin + 1), 2)
    for time_bin in row_bins:
        last = time_bin == row_bins[-1]
        maxima = range(1, pads, 2 * (per_bin // tail))[:tail] if last else range(1, pads, 2)
        row = frame[2][time_bin]
        for pad in maxima:
            row[pad] = rng.randint(300, 1023)
        for pad in range(0, pads, 2):
            neighbours = [row[column] for column in (pad - 1, pad + 1)
                          if 0 <= column < pads and column in maxima]
            if neighbours:
                row[pad] = rng.randint(QUIET + 2, min(neighbours) - 1)
    frame[2][DROP_BIN][DROP_PAD] = rng.randint(300, 1023)
    for lane in (0, 1, 3):
        place(frame, lane, seed_bin, 9, blob(700, 60, 60, 60, 60))
    starts = case.lay(resume, frame)
    case.write(CONTROL, 0, at=starts[0][drop_bins - 3] + 4)
    case.wait_idle(starts[0][drop_bins - 2] + 3000)
    case.read_counters()

    # Run 3: as run 2 with four points ahead of the 255, so that the write pointer of the drop
    # has bit 2 clear, and with the match fourth, read in the cycle of the drop
    if sweep_drop:
        sweep_bins = SWEEP_BIN + 8
        resume = case.clock + 400
        case.write(CONTROL, 1, at=resume - 300, deadline=resume - 30)
        frame = case.quiet(sweep_bins)
        for pad in range(pads - 1 - 2 * (FILL_POINTS - 1), pads, 2):
            frame[2][1][pad] = rng.randint(300, 1023)
        for time_bin in row_bins:
            last = time_bin == row_bins[-1]
            maxima = range(1, pads, 2 * (per_bin // tail))[:tail] if last else range(1, pads, 2)
            row = frame[2][time_bin]
            for pad in maxima:
                row[pad] = rng.randint(300, 1023)
            for pad in range(0, pads, 2):
                neighbours = [row[column] for column in (pad - 1, pad + 1)
                              if 0 <= column < pads and column in maxima]
                if neighbours:
                    row[pad] = rng.randint(QUIET + 2, min(neighbours) - 1)
        frame[2][SWEEP_BIN][SWEEP_PAD] = rng.randint(300, 1023)
        for lane in (0, 1, 3):
            place(frame, lane, seed_bin, SWEEP_MATCH, blob(700, 60, 60, 60, 60))
        starts = case.lay(resume, frame)
        case.write(CONTROL, 0, at=starts[0][sweep_bins - 3] + 4)
        case.wait_idle(starts[0][sweep_bins - 2] + 3000)
        case.read_counters()

    # Run 4 at G = 31 on row node 0, which the map of run 2 leaves without displacement: a
    # blocking seed whose sweep reads the filler points of row 1 in its span, behind it
    # CHAIN_BINS bins of seeds that all have partners in rows 1 to 3 one bin before the first
    # of them, and a run of one-sample bins that carries the front end DISCARD_BINS past all of
    # them while stage 1 is still busy. Every row 1 entry is older than the seeds, so the row
    # is in place for each of their groups at once. The loader meets each group already
    # expired, and stage 1 becomes free while it is still going through them, but every group
    # must be discarded unsearched.
    if expired_chain:
        chain_span = DROP_SPAN
        case.write(COUNTER_CLEAR, 1)
        case.write(RADIAL, 0)
        chain_blocker = CHAIN_BLOCKER
        chain_first = chain_blocker + chain_span + 2
        chain = range(chain_first, chain_first + CHAIN_BINS)
        jump_first = chain[-1] + 2
        jump_bins = chain[-1] + DISCARD_BINS + 1 - jump_first
        chain_frame = jump_first + 6
        case.write(LINK, link_word(32, CHAIN_TIME_WINDOW, chain_span))

        resume = case.clock + 400
        case.write(CONTROL, 1, at=resume - 300, deadline=resume - 30)
        frame = case.quiet(chain_frame)
        frame[0][chain_blocker][2] = rng.randint(300, 1023)
        for time_bin in range(chain_blocker - chain_span, chain_blocker + chain_span + 1):
            for pad in range(9 + 2 * (time_bin % 2), DISCARD_FILLER_END, 4):
                frame[1][time_bin][pad] = rng.randint(300, 1023)
        partners = chain[0] - 1
        for time_bin in range(partners, chain[-1] + 2):
            maxima = range(1 + 2 * (time_bin % 2), pads, 4)
            frame[0][time_bin] = [QUIET - 4] * pads
            if time_bin in chain:
                for pad in maxima:
                    frame[0][time_bin][pad] = rng.randint(300, 1023)
            if time_bin == partners:
                for lane in (1, 2, 3):
                    frame[lane][time_bin] = [QUIET - 4] * pads
                    for pad in maxima:
                        frame[lane][time_bin][pad] = rng.randint(300, 1023)

        before = [lane_bins[:jump_first] for lane_bins in frame]
        after = [lane_bins[jump_first:] for lane_bins in frame]
        starts = case.lay(resume, before)
        jump_start = case.ends(starts, before)[0]
        for offset in range(jump_bins):
            for lane in range(LANES):
                case.put(lane, jump_start + offset, rng.randint(0, QUIET), True)
        starts = case.lay(jump_start + jump_bins, after)
        case.write(CONTROL, 0, at=starts[0][len(after[0]) - 3] + 4)
        case.wait_idle(starts[0][len(after[0]) - 2] + 3000)
        case.read_counters()
        case.read(SEEDS_DROPPED, value=CHAIN_BINS * len(range(1, pads, 4)))
        case.read(TRACKLET_OVERFLOW, value=0)
    case.end()
    result = case.build()

    # The edge tracks must link exactly as planned.
    run = result.runs[0]
    words, _, _ = search_tracklets(run.rows, run.rows[0], run.link)
    found = [word is not None for word in words[:len(edges)]]
    if found != expected:
        raise ModelError(f"tracklets: edge tracks link as {found}, planned {expected}")
    seeds = [cluster.window for cluster in run.clusters if cluster.lane == 0]
    second = next(index for index, window in enumerate(seeds)
                  if (window.run_bin, window.pad) == (LOCK_BIN - 1, 8))
    if words[second] is None or words[second] >> 30 & 0x3FF != kept[0]:
        raise ModelError("tracklets: the second seed of the lock group must keep its row 1 "
                         "point of its own bin")
    for pad, linked in late:
        index = next(index for index, window in enumerate(seeds)
                     if (window.run_bin, window.pad) == (EDGE_BIN - 1, pad))
        if (words[index] is not None) != linked:
            raise ModelError(f"tracklets: the row 3 edge of the seed on pad {pad} links as "
                             f"{words[index] is not None}, planned {linked}")

    # Run 2 has one seed, and its row 2 match is the fifth of 256 points.
    second_run = result.runs[1]
    words, _, places = search_tracklets(second_run.rows, second_run.rows[0], second_run.link)
    row_points = [len(row) for row in second_run.rows]
    if row_points != [1, 1, ROW_ENTRIES + 1, 1] or words[0] is None or places[0][1] != 4:
        raise ModelError(f"tracklets: run 2 holds {row_points} points and links its seed "
                         f"through {places[0]}")
    # Run 3 has one seed, and its row 2 match is the fourth point after the filling ones.
    if sweep_drop:
        third_run = result.runs[2]
        sweep_words, _, sweep_places = search_tracklets(third_run.rows, third_run.rows[0],
                                                        third_run.link)
        sweep_points = [len(row) for row in third_run.rows]
        if (sweep_points != [1, 1, FILL_POINTS + ROW_ENTRIES + 1, 1] or sweep_words[0] is None
                or sweep_places[0][1] != FILL_POINTS + 3):
            raise ModelError(f"tracklets: run 3 holds {sweep_points} points and links its seed "
                             f"through {sweep_places[0]}")
    # Run 4 links every seed but the blocking one, and searches none of them.
    if expired_chain:
        fourth = result.runs[3]
        chain_words, _, _ = search_tracklets(fourth.rows, fourth.rows[0], fourth.link)
        if chain_words[0] is not None or None in chain_words[1:] or fourth.tracklets:
            raise ModelError("tracklets: in run 4 every seed but the blocking one must link, "
                             "and none may be searched")
    last = run.rows[0][-1]
    if (words[-1] is None or any(row[-1].run_bin >= last.run_bin for row in run.rows[1:])
            or last.run_bin + span + LAG in run.bin_cycles):
        raise ModelError("tracklets: the last seed must link behind it in the flush")
    return case


def backlog(name="backlog", pads=20):
    case = Case(name, pads, seed=37)
    pads = case.pads
    rng = case.rng
    case.flags = CLUSTERS_EXACT | TRACKLETS_SUBSEQUENCE | DROPS_SHOWN | LOSSES_EXACT
    case.allow_row_drop = True

    # Lane 0 at the peak rate, so the bins follow back to back.
    case.period = pads
    values = random_map(rng, 100, 20, 40)
    case.write(RADIAL, SHARED_ROWS)
    case.write(LINK, link_word(127, 64, 0))
    case.load_map(values, needed_nodes(SHARED_ROWS, range(LANES), (0, pads - 1), (0, 110)))

    # Run 1: rows 1 to 3 pass 255 entries around one track. Its points are some 250
    # entries into each row and are searched some 20 entries later, while every write
    # drops a row's oldest entry. A pointer that does not move with the drops misses them.
    traffic = case.clock + 100
    case.write(CONTROL, 1, at=traffic - 60, deadline=traffic - 12)
    bins = 72
    frame = case.quiet(bins)
    dense = peak_frame(case, 64, 2)
    for lane in (1, 2, 3):
        frame[lane][:64] = dense[lane]
    track(frame, 51, rng.randint(3, pads - 4), rng)
    starts = case.lay(traffic, frame)
    case.write(CONTROL, 0, at=starts[0][bins - 3] + 4)
    case.wait_idle(starts[0][bins - 2] + 3000)

    # Run 2 at G = 31. Lanes 1 to 3 sit on row node 1. Its pad nodes 0 to 4 move time back
    # by G bins, so a point of bin b on pads 0 to 8 lies at the time of bin b - G, and its
    # higher pad nodes move time forward by BACKLOG_AWAY bins, out of every window. Lane 0
    # has three seeds in every bin. Rows 1 to 3 hold a point on pad 5 in every eighth bin,
    # which with Wt = 7.5 bins serves the seeds of eight bins, and filler points on pads 11
    # to 19 in 90 bins. The first bin of a seed's span that holds a candidate inside the
    # windows is therefore 24 to 31 bins after the seed, so every sweep reads the filler in
    # between before it locks. These are the pads at P = 20 (BACKLOG_PADS for P = 28).
    span = BACKLOG_SPAN
    layout = BACKLOG_PADS[pads]
    radial = 0x20202000
    shifted = random_map(rng, 100, 20, 16)
    for number in range(2048):
        if number >> 8 == 1:
            row_shift, pad_shift, time_shift = shifted[number]
            away = -span if (number >> 4 & 15) < layout.back_nodes else BACKLOG_AWAY
            shifted[number] = (row_shift, pad_shift, time_shift + 256 * away)
    first_seed = 2
    seed_bins = range(first_seed, first_seed + BACKLOG_SEED_BINS)
    served_bins = range(first_seed + span - 7, seed_bins[-1] + span + 1, 8)
    filler_bins = range(first_seed + layout.filler_bins[0], first_seed + layout.filler_bins[1])
    bins = seed_bins[-1] + span + LAG + 4
    case.write(RADIAL, radial)
    case.write(LINK, link_word(127, 120, span))
    case.load_map(shifted, needed_nodes(radial, range(LANES), (0, pads - 1), (0, bins)))

    # Maxima of neighbouring bins lie two pads apart, each on a plateau under the threshold.
    def plateau(lane, time_bin, maxima):
        frame[lane][time_bin] = [QUIET - 4] * pads
        for pad in maxima:
            frame[lane][time_bin][pad] = rng.randint(300, 1023)

    resume = case.clock + 400
    case.write(CONTROL, 1, at=resume - 300, deadline=resume - 30)
    frame = case.quiet(bins)
    frame[0] = [[0] * pads for _ in range(bins)]
    for time_bin in range(seed_bins[0] - 1, seed_bins[-1] + 2):
        seed_pads = range(1 + 2 * (time_bin % 2), layout.seed_end, 4)
        plateau(0, time_bin, seed_pads if time_bin in seed_bins else [])
    for lane in (1, 2, 3):
        for time_bin in range(min(filler_bins[0], served_bins[0]) - 1, bins - 1):
            maxima = [pad for pad in range(layout.filler_pads[0] + 2 * (time_bin % 2),
                                           layout.filler_pads[1], 4)
                      if time_bin in filler_bins]
            if time_bin in served_bins:
                maxima.extend(layout.served)
            plateau(lane, time_bin, maxima)
    starts = case.lay(resume, frame)
    case.write(CONTROL, 0, at=starts[0][bins - 3] + 4)
    case.wait_idle(starts[0][bins - 2] + 8000)
    case.read_counters()
    case.read(SEEDS_DROPPED, mask=0, tally=True)
    case.read(TRACKLET_OVERFLOW, mask=0, tally=True)
    case.write(COUNTER_CLEAR, 1)

    # Run 3 at G = 31 with 28-cycle bins. The blocking seed has no partner, and row 1 holds
    # three filler points in every bin of its span, so its sweep keeps stage 1 for at least
    # 189 cycles. It becomes eligible two bins before a run of one-sample bins on every lane,
    # which carries the front end exactly DISCARD_BINS past the unmatched seeds behind it,
    # except the last one, which it leaves one bin short, while stage 1 is still busy. The
    # front end then pauses, so the loader must discard all but the last seed whatever its
    # rate, and the track after the pause must still come out.
    case.period = FRONT_END_BIN
    blocker = DISCARD_BLOCKER
    eligible = blocker + span + LAG
    burst_first = eligible + 2
    last_seed = blocker + DISCARD_SEEDS
    burst_bins = last_seed + DISCARD_BINS - burst_first
    bins = DISCARD_TRACK + span + LAG + 4
    case.write(RADIAL, SHARED_ROWS)
    case.write(LINK, link_word(32, 32, span))
    case.load_map(values, needed_nodes(SHARED_ROWS, range(LANES), (0, pads - 1), (0, bins)))

    resume = case.clock + 400
    case.write(CONTROL, 1, at=resume - 300, deadline=resume - 30)
    frame = case.quiet(bins)
    for time_bin in range(blocker, blocker + DISCARD_SEEDS + 1):
        frame[0][time_bin][2 if time_bin % 2 else 5] = rng.randint(300, 1023)
    for time_bin in range(blocker - span, blocker + span + 1):
        for pad in range(9 + 2 * (time_bin % 2), DISCARD_FILLER_END, 4):
            frame[1][time_bin][pad] = rng.randint(300, 1023)
    track(frame, DISCARD_TRACK, 12, rng)

    before = [lane_bins[:burst_first] for lane_bins in frame]
    after = [lane_bins[burst_first + burst_bins:] for lane_bins in frame]
    starts = case.lay(resume, before)
    burst = case.ends(starts, before)[0]
    for offset in range(burst_bins):
        for lane in range(LANES):
            case.put(lane, burst + offset, rng.randint(0, QUIET), True)
    starts = case.lay(burst + burst_bins + DISCARD_PAUSE, after)
    case.write(CONTROL, 0, at=starts[0][len(after[0]) - 3] + 4)
    case.wait_idle(starts[0][len(after[0]) - 2] + 3000)
    case.read_counters()
    case.read(SEEDS_DROPPED, value=DISCARD_SEEDS - 1)
    case.read(TRACKLET_OVERFLOW, value=0)
    case.end()
    result = case.build()

    # Every seed of runs 1 and 2 has a tracklet, so each dropped seed costs one, and rows 1
    # to 3 of run 2 stay under 255 entries, so every search finds what the model finds.
    first, second, third = result.runs
    words, _, _ = search_tracklets(third.rows, third.rows[0], third.link)
    if len(third.tracklets) != 1 or sum(word is not None for word in words) != 1:
        raise ModelError("backlog: run 3 must give exactly the track's tracklet")
    paused = max(run_bin for run_bin, cycle in third.bin_cycles.items()
                 if cycle <= burst + burst_bins)
    waiting = [seed.run_bin for seed in third.rows[0] if blocker < seed.run_bin < paused]
    pause = third.bin_cycles[paused + 1] - third.bin_cycles[paused]
    if paused - max(waiting) != DISCARD_BINS - 1 or pause < DISCARD_PAUSE:
        raise ModelError(f"backlog: run 3 pauses {pause} cycles at bin {paused}, "
                         f"{paused - max(waiting)} bins past its last seed")

    # A loader that discards one bin early or late must give another count under every timing.
    slots = (pads + 1) // 2
    counts = {}
    for threshold in (DISCARD_BINS - 1, DISCARD_BINS, DISCARD_BINS + 1):
        found = seed_discards(third, third.closed_at, slots, threshold)
        counts[threshold] = None if found is None else len(found)
    if None in counts.values() or len(set(counts.values())) != 3:
        raise ModelError(f"backlog: run 3 discards {counts} seeds by threshold")
    for run in (first, second):
        words, _, _ = search_tracklets(run.rows, run.rows[0], run.link)
        if None in words:
            raise ModelError("backlog: a seed without a tracklet")
    if min(len(row) for row in first.rows[1:]) <= ROW_ENTRIES:
        raise ModelError("backlog: run 1 does not fill rows 1 to 3")
    if max(len(row) for row in second.rows[1:]) >= ROW_ENTRIES:
        raise ModelError("backlog: run 2 fills a row of rows 1 to 3")

    # By our estimate of the plan's rate the run drops 196 of its 600 seeds, and 82 with a
    # builder twice as fast. Below BACKLOG_MARGIN at twice the rate the case is refused.
    seeds = len(second.rows[0])
    dropped = estimate_drops(second, pads)
    faster = estimate_drops(second, pads, speed=2)
    case.estimate = (seeds, dropped, faster)
    if faster < BACKLOG_MARGIN:
        raise ModelError(f"backlog: {dropped} of {seeds} seeds dropped by the estimate, "
                         f"{faster} at twice the rate")
    return case


TESTS = {
    "peak": lambda: sustained_peak("peak", 20, 20),
    "peak_p28": lambda: sustained_peak("peak_p28", 28, 28),
    "peak_span": lambda: sustained_peak("peak_span", 20, 31, span=31),
    "random": random_traffic,
    "map": map_access,
    "core_reset": core_reset,
    "axi_reset": axi_reset,
    "stop": stop,
    "restart": restart,
    "mbist": mbist,
    "mbist_fault": mbist_fault,
    "shapes": shapes,
    "tracklets": tracklets,
    "backlog": backlog,
    "random_p28": lambda: random_traffic("random_p28", 28),
    "map_p28": lambda: map_access("map_p28", 28, bist_meets_write=True),
    "core_reset_p28": lambda: core_reset("core_reset_p28", 28, release_bin=True),
    "axi_reset_p28": lambda: axi_reset("axi_reset_p28", 28),
    "stop_p28": lambda: stop("stop_p28", 28),
    "restart_p28": lambda: restart("restart_p28", 28),
    # Seed 23 leaves four tracklets for the held outputs of the second run at P = 28.
    "mbist_p28": lambda: mbist("mbist_p28", 28, seed=24, queue_only=True),
    "shapes_p28": lambda: shapes("shapes_p28", 28),
    "tracklets_p28": lambda: tracklets("tracklets_p28", 28, late_edges=True, sweep_drop=True,
                                       expired_chain=True),
    "backlog_p28": lambda: backlog("backlog_p28", 28),
    "peak_span_p28": lambda: sustained_peak("peak_span_p28", 28, 56, span=28,
                                            allowance=SPAN_P28_ALLOWANCE),
    "skew_p28": skew,
    "bin_errors_p28": bin_errors,
    "late_start_p28": late_start,
}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("tests", nargs="*", default=list(TESTS))
    parser.add_argument("--output", type=Path, default=CASES)
    arguments = parser.parse_args()
    for name in arguments.tests:
        try:
            case = TESTS[name]()
        except ModelError as error:
            sys.exit(f"error: {error}")
        case.write_files(arguments.output)
        print(case.summary())


if __name__ == "__main__":
    main()
