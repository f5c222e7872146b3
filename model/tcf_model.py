"""Bit-exact transaction model of the Namangan-TCF cluster finder."""

from bisect import bisect_left
from collections import deque
from dataclasses import dataclass, field, replace

LANES = 4
ROWS, PAD_NODES, DRIFT_NODES = 8, 16, 16
LAST_ROW = 224
LAST_NODE = 480
LATE_BIN = 512
LAG = 6
ROW_ENTRIES = 255
COUNTER_LIMIT = 0xFFFF
DISCARD_BINS = 96

# Limits on the builder's own timing, between which the seed discards must agree: a group
# enters stage 1 at most ENTRY_LIMIT cycles after it becomes eligible, a read takes one to
# READ_LIMIT cycles and a stage adds at most STAGE_LIMIT.
ENTRY_LIMIT = 16
READ_LIMIT = 3
STAGE_LIMIT = 16

# Stuck cells of the testbench's SRAM models. With "fixed" every BIST finds one. With "rotate"
# SRAM k (map bank k, point buffer r as 8 + r) has its cell only in BIST session
# CLEAN_SESSIONS + 1 + k, so sessions 3 to 14 fail and all others pass.
SRAMS = 12
CLEAN_SESSIONS = 2
SRAM_FAULTS = (None, "fixed", "rotate")

# Register map
CONTROL = 0x000
STATUS = 0x004
THRESHOLD_01 = 0x008
THRESHOLD_23 = 0x00C
RADIAL = 0x010
LINK = 0x014
TIME_BIN = 0x018
COUNTER_CLEAR = 0x01C
OVERFLOW = 0x020
BIN_ERROR = 0x030
SEEDS_DROPPED = 0x040
TRACKLET_OVERFLOW = 0x044
MAP_BASE = 0x4000
MAP_END = 0x8000

RESET_THRESHOLD = 20
RESET_RADIAL = (0x00, 0x4B, 0x95, 0xE0)
RESET_LINK = (32, 32, 8)

OKAY, SLVERR = 0, 2

# Operation kinds and flags of ops.hex
WRITE, READ, CORE_RESET, AXI_RESET, MBIST_START = 0x01, 0x02, 0x03, 0x04, 0x05
WAIT_IDLE, WAIT_MBIST, END, AFTER_RESET, TEST_MODE = 0x06, 0x07, 0x08, 0x09, 0x0A
FLAG_CHECK = 0x01
FLAG_SLVERR = 0x04
FLAG_SAME_CYCLE = 0x08
FLAG_COLLIDE = 0x10
FLAG_CONCURRENT = 0x20
FLAG_OVERFLOW_TALLY = 0x40
FLAG_DATA_FIRST = 0x80

STOPPED, WAIT, ARMED, RUNNING, STOPPING = range(5)


class ModelError(Exception):
    """The stimulus asks for something the model cannot predict."""


def to_signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def clamp(value, low, high):
    return max(low, min(high, value))


def lerp(lower, upper, fraction):
    """Interpolate two signed 16-bit values with a 5-bit fraction, flooring."""
    return (lower * 32 + (upper - lower) * fraction) >> 5


def node_number(row, pad, drift):
    return row << 8 | pad << 4 | drift


def is_local_maximum(taps, threshold):
    """Tie rule: strictly above earlier neighbours, at least equal to later ones."""
    centre = taps[4]
    if centre <= threshold:
        return False
    return all(centre > tap for tap in taps[:4]) and all(centre >= tap for tap in taps[5:])


def fraction_of(moment, charge):
    quotient = abs(moment) * 256 // charge
    return -quotient if moment < 0 else quotient


@dataclass
class Window:
    lane: int
    samples: tuple
    pad: int
    bin: int
    late: bool
    cycle: int
    run_bin: int


@dataclass
class Centroid:
    lane: int
    charge: int
    pad_pos: int
    time_pos: int
    bin_low: int
    late: bool


@dataclass
class Coordinates:
    row: int
    pad: int
    drift: int


@dataclass
class Point:
    pad: int
    time: int
    bin: int
    run_bin: int


@dataclass
class Cluster:
    cycle: int
    lane: int
    word: int
    window: Window
    point: Point
    nodes: tuple


def centroid(window):
    taps = window.samples
    charge = sum(taps)
    pad_moment = (taps[2] + taps[5] + taps[8]) - (taps[0] + taps[3] + taps[6])
    time_moment = (taps[6] + taps[7] + taps[8]) - (taps[0] + taps[1] + taps[2])
    pad_pos = window.pad * 256 + fraction_of(pad_moment, charge)
    time_pos = (window.bin * 256 + fraction_of(time_moment, charge)) % (1 << 24)
    return Centroid(window.lane, charge, pad_pos, time_pos, window.bin & 0xFF, window.late)


def map_coordinates(point, radial):
    """Row, pad and drift coordinates in 1/32 node, clamped to the last node."""
    row = min(radial, LAST_ROW)
    pad = clamp(point.pad_pos >> 4, 0, LAST_NODE)
    if point.late:
        drift = LAST_NODE
    else:
        drift = clamp(to_signed(point.time_pos, 24) >> 8, 0, LAST_NODE)
    return Coordinates(row, pad, drift)


def corner_nodes(coordinates):
    """The eight nodes read for a point, where an upper corner past the last node wraps."""
    r0, p0, d0 = coordinates.row >> 5, coordinates.pad >> 5, coordinates.drift >> 5
    nodes = []
    for row in (r0, r0 + 1):
        for pad in (p0, p0 + 1):
            for drift in (d0, d0 + 1):
                nodes.append(node_number(row % ROWS, pad % PAD_NODES, drift % DRIFT_NODES))
    return tuple(nodes)


class DistortionMap:
    """Eight banks seen as one array of 2,048 nodes of (Dr, Dp, Dt)."""

    def __init__(self, preload=None):
        self.nodes = [None] * (ROWS * PAD_NODES * DRIFT_NODES)
        if preload is not None:
            for number in range(len(self.nodes)):
                self.nodes[number] = preload(number)

    def read(self, number):
        value = self.nodes[number]
        if value is None:
            raise ModelError(f"map node {number} read before it was loaded")
        return value

    def write(self, number, value):
        self.nodes[number] = value

    def scramble(self):
        self.nodes = [None] * len(self.nodes)


def displacement(distortion_map, coordinates):
    """Trilinear interpolation: drift, then pad, then row."""
    fr, fp, fd = coordinates.row & 31, coordinates.pad & 31, coordinates.drift & 31
    nodes = corner_nodes(coordinates)
    values = [distortion_map.read(number) for number in nodes]
    halves = []
    for row in range(2):
        columns = []
        for pad in range(2):
            lower = values[row * 4 + pad * 2]
            upper = values[row * 4 + pad * 2 + 1]
            columns.append(tuple(lerp(a, b, fd) for a, b in zip(lower, upper)))
        halves.append(tuple(lerp(a, b, fp) for a, b in zip(*columns)))
    return tuple(lerp(a, b, fr) for a, b in zip(*halves)), nodes


def correct(point, coordinates, shift):
    """Add the displacement and format the cluster word and the buffer point."""
    row_shift, pad_shift, time_shift = shift
    row = coordinates.row + (row_shift >> 3)
    pad = point.pad_pos + pad_shift
    saturated = not (0 <= row <= 255) or not (0 <= pad <= 16383)
    row = clamp(row, 0, 255)
    pad = clamp(pad, 0, 16383)
    time = (point.time_pos + time_shift) % (1 << 24)
    word = (int(saturated) << 63 | point.lane << 60 | point.charge << 46 | row << 38
            | pad << 24 | time)
    return word, pad >> 4, (time >> 4) & 0x3FFF


class Lane:
    """One pad row: pad counter, bin checks, history, window and run states."""

    def __init__(self, index, pads):
        self.index = index
        self.pads = pads
        self.history = deque([0] * (2 * pads + 3), maxlen=2 * pads + 3)
        self.reset()

    def reset(self):
        self.clear()
        self.bin_count = 0
        self.run_bins = 0
        self.late = False
        self.bin_errors = 0

    def clear(self):
        self.state = STOPPED
        self.valid = 0
        self.bin_seen = False
        self.pad_count = 0
        self.skipping = False
        self.counted_start = False

    @property
    def mid_bin(self):
        return self.bin_seen and not self.skipping and self.pad_count >= self.pads // 2

    def bin_error(self):
        self.bin_errors = min(self.bin_errors + 1, COUNTER_LIMIT)
        self.valid = 0

    def control(self, run, drained, arm):
        if self.state == STOPPED:
            if run and drained:
                self.state = WAIT
        elif self.state in (WAIT, ARMED):
            if not run:
                self.state = STOPPED
            elif self.state == WAIT and arm:
                self.state = ARMED

    def follow_run(self, run):
        """A running lane sees run fall after it has taken this cycle's sample."""
        if self.state == RUNNING and not run:
            self.state = STOPPING

    def take(self, sample, bin_start, threshold, cycle):
        """Handle one registered sample and return the window it completes, if any."""
        self.counted_start = False
        if bin_start:
            if self.bin_seen and self.pad_count != self.pads:
                self.bin_error()
            self.bin_seen = True
            self.skipping = False
            self.pad_count = 1
            if self.state == ARMED:
                self.state = RUNNING
                self.valid = 0
                self.bin_count = 0
                self.run_bins = 0
                self.late = False
            elif self.state in (RUNNING, STOPPING):
                self.bin_count = (self.bin_count + 1) & 0xFFFF
                self.run_bins += 1
                self.late = self.late or bool(self.bin_count & LATE_BIN)
            else:
                return None
            self.counted_start = True
            stopping = self.state == STOPPING
            window = self.accept(sample, 0, threshold, cycle)
            if stopping:
                self.state = STOPPED
            return window

        if not self.bin_seen or self.skipping:
            return None
        if self.pad_count == self.pads:
            self.bin_error()
            self.skipping = True
            return None
        pad = self.pad_count
        self.pad_count += 1
        if self.state in (RUNNING, STOPPING):
            return self.accept(sample, pad, threshold, cycle)
        return None

    def accept(self, sample, pad, threshold, cycle):
        pads = self.pads
        self.history.appendleft(sample)
        self.valid = min(self.valid + 1, 2 * pads + 3)
        if pads + 1 >= self.valid:
            return None

        if pad >= 1:
            centre_pad, bins_back = pad - 1, 1
        else:
            centre_pad, bins_back = pads - 1, 2

        taps = []
        for dt in (-1, 0, 1):
            for dp in (-1, 0, 1):
                age = (pads + 1) - dt * pads - dp
                missing = (age >= self.valid
                           or (dp == -1 and centre_pad == 0)
                           or (dp == 1 and centre_pad == pads - 1))
                taps.append(0 if missing else self.history[age])
        if not is_local_maximum(taps, threshold):
            return None
        return Window(self.index, tuple(taps), centre_pad,
                      (self.bin_count - bins_back) & 0xFFFF, self.late, cycle,
                      self.run_bins - bins_back)


def sweep(row, run_bins, seed, previous, link):
    """Index of the entry that a row gives a seed, or None, and the entries read for it.

    Bins are visited in the order s, s + 1, ..., s + G, then s - 1, ..., s - G. In the first
    bin holding an entry inside the windows, the entry nearest in pad is taken, the earlier
    one on a tie. The count follows the sweep: the forward part reads upwards from the first
    entry of the seed's bin, and the backward part downwards from the entry below it. A
    found entry is locked when an entry of another bin is read, or when the part ends.
    Bins are compared as run bins. The builder keeps the entries that it compares within
    128 bins of each other, so its 8-bit differences agree with them.
    """
    pad_window, time_window, span = link
    middle = bisect_left(run_bins, seed.run_bin)

    def distance(index):
        entry = row[index]
        time_gap = to_signed(entry.time - previous.time, 14)
        if abs(time_gap) > time_window:
            return None
        pad_gap = abs(entry.pad - previous.pad)
        return pad_gap if pad_gap <= pad_window else None

    count = 0
    best = None
    for index in range(middle, len(row)):
        count += 1
        if best is not None and run_bins[index] != run_bins[best]:
            return best, count
        if run_bins[index] > seed.run_bin + span:
            break
        gap = distance(index)
        if gap is not None and (best is None or gap < distance(best)):
            best = index
    if best is not None:
        return best, count

    # Downwards, an equal distance belongs to the earlier entry.
    for index in range(middle - 1, -1, -1):
        count += 1
        if best is not None and run_bins[index] != run_bins[best]:
            return best, count
        if run_bins[index] < seed.run_bin - span:
            break
        gap = distance(index)
        if gap is not None and (best is None or gap <= distance(best)):
            best = index
    return best, count


def search_tracklets(rows, seeds, link):
    """Link each seed through rows 1 to 3.

    Gives each seed's word (None without a tracklet), the entries read in each row and the
    indices of its matches.
    """
    run_bins = [[entry.run_bin for entry in row] for row in rows]
    words = []
    reads = []
    places = []
    for seed in seeds:
        previous = seed
        chain = [seed]
        place = []
        counts = []
        for row_index in (1, 2, 3):
            index, count = sweep(rows[row_index], run_bins[row_index], seed, previous, link)
            counts.append(count)
            if index is None:
                break
            previous = rows[row_index][index]
            chain.append(previous)
            place.append(index)
        reads.append(tuple(counts))
        places.append(tuple(place))
        words.append(tracklet_word(chain) if len(chain) == 4 else None)
    return words, reads, places


def expired(front_bin, group_bin, threshold=DISCARD_BINS):
    """The loader's discard test on 8-bit bins."""
    return (front_bin - group_bin) & 0xFF >= threshold


def seed_discards(run, stop, slots, threshold=DISCARD_BINS):
    """Indices of the seeds that the loader discards, or None where that depends on timing.

    The loader takes the seeds of one bin as a group of up to slots seeds, in arrival order.
    A group is eligible G + LAG bins after its own, or at the stop, and is discarded if the
    front end is DISCARD_BINS or more behind it (on 8-bit bins) before it enters stage 1.
    Each group is placed between the earliest entry that the reads allow (one a cycle, in
    stage 1 only) and the latest one within the limits above, with every stage in series.
    """
    span = run.link[2]
    seeds = run.rows[0]
    _, reads, _ = search_tracklets(run.rows, seeds, run.link)
    front = sorted(run.bin_cycles.items())

    groups = []
    for index, seed in enumerate(seeds):
        if groups and seeds[groups[-1][0]].run_bin == seed.run_bin and len(groups[-1]) < slots:
            groups[-1].append(index)
        else:
            groups.append([index])

    discarded = []
    earliest_free = 0
    latest_free = 0
    for members in groups:
        first = seeds[members[0]].run_bin
        eligible = run.bin_cycles.get(first + span + LAG, stop)
        expiry = next((cycle for run_bin, cycle in front
                       if run_bin > first and expired(run_bin, first, threshold)), None)
        earliest = max(eligible, earliest_free)
        latest = max(eligible + ENTRY_LIMIT, latest_free)

        # Row 0 drops its oldest untaken seed when it would hold more than ROW_ENTRIES.
        later = members[0] + ROW_ENTRIES
        if later < len(seeds) and run.bin_cycles.get(seeds[later].run_bin, stop) <= latest:
            return None

        if expiry is not None and expiry + 2 <= earliest:
            discarded.extend(members)
        elif expiry is None or expiry > latest + 2:
            earliest_free = earliest + max(reads[seed][0] for seed in members)
            stages = [sum(reads[seed][row] for seed in members if len(reads[seed]) > row)
                      for row in range(3)]
            latest_free = latest + sum(READ_LIMIT * count + STAGE_LIMIT for count in stages)
            latest_free += len(members)
        else:
            return None
    return discarded


def tracklet_word(chain):
    first, second, third, last = chain
    return (first.pad << 54 | first.time << 40 | second.pad << 30 | third.pad << 20
            | last.pad << 10 | ((last.time - first.time) & 0x3FF))


@dataclass(frozen=True)
class Timing:
    """Cycle figures for what the model does not time itself.

    The generator runs every case with the fast and slow sets and requires the same
    outputs, so no expected word depends on these figures.
    """
    axi_latency: int = 6
    axi_cycles: int = 12
    arm_delay: int = 2
    pipeline: int = 30
    search_read: int = 1
    drain_margin: int = 16
    reset_entry: int = 4
    reset_exit: int = 6
    bist_cycles: int = 2590
    poll: int = 12


NOMINAL = Timing()
FAST = Timing(axi_latency=2, axi_cycles=6, arm_delay=1, pipeline=16, search_read=0,
              drain_margin=4, reset_entry=3, reset_exit=3, bist_cycles=2570, poll=6)
SLOW = Timing(axi_latency=12, axi_cycles=24, arm_delay=4, pipeline=80, search_read=3,
              drain_margin=80, reset_entry=8, reset_exit=10, bist_cycles=2700, poll=24)
VARIANTS = {
    "nominal": NOMINAL,
    "fast": FAST,
    "slow": SLOW,
    "fast_bus_slow_core": replace(SLOW, axi_latency=2, axi_cycles=6, poll=6),
    "slow_bus_fast_core": replace(FAST, axi_latency=12, axi_cycles=24, poll=24),
}


@dataclass
class Operation:
    kind: int
    at: int = 0
    flags: int = 0
    address: int = 0
    data: int = 0
    mask: int = 0


@dataclass
class OperationResult:
    start: int = 0
    effect: int = 0
    end: int = 0
    response: int = OKAY
    data: int = 0
    aborted: bool = False


class Stimulus:
    """Sample streams and ready inputs, one entry per cycle."""

    def __init__(self, length):
        self.length = length
        self.valid = [[0] * length for _ in range(LANES)]
        self.start = [[0] * length for _ in range(LANES)]
        self.sample = [[0] * length for _ in range(LANES)]
        self.cluster_ready = [1] * length
        self.tracklet_ready = [1] * length

    def line(self, cycle):
        word = 0
        for lane in range(LANES):
            lane_field = (self.start[lane][cycle] << 11 | self.valid[lane][cycle] << 10
                          | self.sample[lane][cycle])
            word |= lane_field << (12 * lane)
        return word | self.cluster_ready[cycle] << 48 | self.tracklet_ready[cycle] << 49

    def ready_at(self, stream, cycle):
        return stream[cycle] if cycle < self.length else 1


@dataclass
class Run:
    """Points and windows of one run, from its first bin to the flush."""
    first_cycle: int
    link: tuple
    clusters: list = field(default_factory=list)
    rows: list = field(default_factory=lambda: [[] for _ in range(LANES)])
    bin_cycles: dict = field(default_factory=dict)
    closed_by: str = ""
    closed_at: int = 0
    tracklets: list = field(default_factory=list)
    flush_reads: int = 0
    drained_at: int = 0


@dataclass
class Result:
    clusters: list
    tracklets: list
    operations: list
    runs: list
    nodes_read: set
    cycles: int


class Model:
    """The block at transaction level, stepped once per clk_core cycle."""

    def __init__(self, pads=20, timing=NOMINAL, allow_overflow=False, allow_row_drop=False,
                 sram_faults=None):
        if not 20 <= pads <= 28:
            raise ValueError("PADS_PER_LANE must lie in 20..28")
        if sram_faults not in SRAM_FAULTS:
            raise ValueError(f"sram_faults must be one of {SRAM_FAULTS}")
        self.pads = pads
        self.timing = timing
        self.allow_overflow = allow_overflow
        self.allow_row_drop = allow_row_drop
        self.sram_faults = sram_faults
        self.bist_sessions = 0
        self.lane_queue_depth = -(-(pads + 2) // 4) + 1
        self.lanes = [Lane(k, pads) for k in range(LANES)]
        self.map = DistortionMap()
        self.reset_configuration()
        self.bist_busy_until = -1
        self.map_write_busy = None
        self.map_busy_until = -1
        self.drained_at = 0
        self.run = None
        self.runs = []
        self.clusters = []
        self.nodes_read = set()

    # Configuration and counters

    def reset_configuration(self):
        self.run_bit = 0
        self.thresholds = [RESET_THRESHOLD] * LANES
        self.radial = list(RESET_RADIAL)
        self.link = RESET_LINK
        self.staged = None
        self.overflows = [0] * LANES
        self.seeds_dropped = 0
        self.tracklet_overflows = 0
        self.mbist_done = 0
        self.mbist_fail = 0

    def clear_counters(self):
        self.overflows = [0] * LANES
        self.seeds_dropped = 0
        self.tracklet_overflows = 0
        for lane in self.lanes:
            lane.bin_errors = 0

    def bist_busy(self, cycle):
        return cycle < self.bist_busy_until

    def lanes_stopped(self):
        return all(lane.state == STOPPED for lane in self.lanes)

    def drained(self, cycle):
        return (self.lanes_stopped() and self.run is None and cycle >= self.drained_at
                and not self.bist_busy(cycle))

    def idle(self, cycle):
        return not self.run_bit and self.drained(cycle)

    def status(self, cycle):
        return (int(self.idle(cycle)) | int(self.lanes_stopped()) << 1
                | int(self.bist_busy(cycle)) << 2 | self.mbist_done << 3 | self.mbist_fail << 4)

    # AXI register access

    def access(self, write, address, data, strobe, cycle):
        """One AXI4-Lite transfer as the core sees it, giving the response and read data."""
        word = address & 0xFFFC
        if MAP_BASE <= word < MAP_END:
            return self.map_access(write, word, data, strobe, cycle)
        if write:
            return self.register_write(word, data, strobe, cycle), 0
        return self.register_read(word, cycle)

    def register_read(self, word, cycle):
        if word == CONTROL:
            return OKAY, self.run_bit
        if word == STATUS:
            return OKAY, self.status(cycle)
        if word == THRESHOLD_01:
            return OKAY, self.thresholds[0] | self.thresholds[1] << 16
        if word == THRESHOLD_23:
            return OKAY, self.thresholds[2] | self.thresholds[3] << 16
        if word == RADIAL:
            return OKAY, sum(value << (8 * k) for k, value in enumerate(self.radial))
        if word == LINK:
            pad_window, time_window, span = self.link
            return OKAY, pad_window | time_window << 8 | span << 16
        if word == TIME_BIN:
            return OKAY, self.lanes[0].bin_count
        if word == COUNTER_CLEAR:
            return OKAY, 0
        if OVERFLOW <= word < OVERFLOW + 16:
            return OKAY, self.overflows[(word - OVERFLOW) >> 2]
        if BIN_ERROR <= word < BIN_ERROR + 16:
            return OKAY, self.lanes[(word - BIN_ERROR) >> 2].bin_errors
        if word == SEEDS_DROPPED:
            return OKAY, self.seeds_dropped
        if word == TRACKLET_OVERFLOW:
            return OKAY, self.tracklet_overflows
        return SLVERR, 0

    def register_write(self, word, data, strobe, cycle):
        bytes_mask = sum(0xFF << (8 * k) for k in range(4) if strobe >> k & 1)

        def merged(current):
            return (current & ~bytes_mask | data & bytes_mask) & 0xFFFFFFFF

        if word == CONTROL:
            if self.bist_busy(cycle):
                return SLVERR
            self.run_bit = merged(self.run_bit) & 1
            return OKAY
        if word in (THRESHOLD_01, THRESHOLD_23):
            first = 0 if word == THRESHOLD_01 else 2
            value = merged(self.register_read(word, cycle)[1])
            self.thresholds[first] = value & 0x3FF
            self.thresholds[first + 1] = value >> 16 & 0x3FF
            return OKAY
        if word == RADIAL:
            value = merged(self.register_read(word, cycle)[1])
            self.radial = [value >> (8 * k) & 0xFF for k in range(LANES)]
            return OKAY
        if word == LINK:
            value = merged(self.register_read(word, cycle)[1])
            link = (value & 0x7F, value >> 8 & 0x7F, value >> 16 & 0x1F)
            if self.run is not None and link != self.link:
                raise ModelError("LINK changed during a run")
            self.link = link
            return OKAY
        if word == COUNTER_CLEAR:
            if data & bytes_mask & 1:
                self.clear_counters()
            return OKAY
        return SLVERR

    def map_access(self, write, word, data, strobe, cycle):
        if self.run_bit or not self.idle(cycle):
            return SLVERR, 0
        number = (word - MAP_BASE) >> 3
        high = word >> 2 & 1
        if write:
            if strobe != 0xF:
                return SLVERR, 0
            if not high:
                self.staged = (number, data)
                return OKAY, 0
            if self.staged is None or self.staged[0] != number:
                return SLVERR, 0
            low = self.staged[1]
            self.staged = None
            self.map.write(number, (to_signed(low, 16), to_signed(low >> 16, 16),
                                    to_signed(data, 16)))

            # Where a case times BIST against a map write, the write holds off BIST until it
            # has reached the bank.
            if self.map_write_busy is not None:
                self.map_busy_until = cycle + self.map_write_busy
            return OKAY, 0
        value = self.map.nodes[number]

        # Unknown after BIST until the node is loaded again
        if value is None:
            return OKAY, None
        row_shift, pad_shift, time_shift = value
        if high:
            return OKAY, time_shift & 0xFFFF
        return OKAY, (pad_shift & 0xFFFF) << 16 | (row_shift & 0xFFFF)

    # Clusters and tracklets

    def process_window(self, window):
        point = centroid(window)
        coordinates = map_coordinates(point, self.radial[window.lane])
        shift, nodes = displacement(self.map, coordinates)
        self.nodes_read.update(nodes)
        word, pad, time = correct(point, coordinates, shift)
        buffered = Point(pad, time, point.bin_low, window.run_bin)
        cluster = Cluster(window.cycle, window.lane, word, window, buffered, nodes)
        self.clusters.append(cluster)
        self.run.clusters.append(cluster)
        self.run.rows[window.lane].append(buffered)

    def cluster_drain(self, clusters, stimulus):
        """Cycle after the last of these clusters leaves, one per ready cycle."""
        free = 0
        leave = []
        for cluster in sorted(clusters, key=lambda item: item.cycle):
            free = max(free, cluster.cycle + self.timing.pipeline)
            while not stimulus.ready_at(stimulus.cluster_ready, free):
                free += 1
            leave.append(free)
            free += 1

        # Backlog check against the lane queues and the cluster queue
        if not self.allow_overflow:
            arrivals = sorted(cluster.cycle for cluster in clusters)
            pending = deque()
            for arrival, departure in zip(arrivals, sorted(leave)):
                while pending and pending[0] <= arrival:
                    pending.popleft()
                pending.append(departure)
                if len(pending) > LANES * self.lane_queue_depth + 2 * self.timing.pipeline:
                    raise ModelError(f"lane queues may overflow near cycle {arrival}")
        return free

    def next_ready(self, stream, stimulus, cycle, count):
        while count:
            if stimulus.ready_at(stream, cycle):
                count -= 1
            cycle += 1
        return cycle

    def close_run(self, cycle, stimulus, reset=False):
        """End a run: flush the builder, or lose what a core reset catches."""
        run = self.run
        self.run = None
        run.closed_by = "reset" if reset else "flush"
        run.closed_at = cycle
        # With row drops allowed the words assume that nothing is dropped, and the
        # case must show that no search depends on a dropped entry.
        for row in run.rows:
            if len(row) > ROW_ENTRIES and not self.allow_row_drop:
                raise ModelError("a point buffer wraps within one run")
        seeds = run.rows[0]
        words, reads, _ = search_tracklets(run.rows, seeds, run.link)
        span = run.link[2]
        cluster_done = self.cluster_drain(run.clusters, stimulus)
        if reset and cluster_done + self.timing.drain_margin > cycle:
            raise ModelError(f"clusters still in flight at the core reset, cycle {cycle}")

        # Discarded seeds count in SEEDS_DROPPED, which stays unknown once it depends on timing.
        discarded = set()
        if not reset:
            found = seed_discards(run, cycle, (self.pads + 1) // 2)
            if found is None or self.seeds_dropped is None:
                self.seeds_dropped = None
            else:
                discarded = set(found)
                self.seeds_dropped = min(self.seeds_dropped + len(found), COUNTER_LIMIT)

        # A flush searches every seed, a core reset keeps those searched before it
        tracklets = []
        flush_reads = 0
        for index, (seed, word, row_reads) in enumerate(zip(seeds, words, reads)):
            if index in discarded:
                continue
            count = sum(row_reads)
            eligible = run.bin_cycles.get(seed.run_bin + span + LAG)
            if reset:
                if eligible is None or eligible > cycle:
                    break

                # A search that the reset cuts short loses nothing when it finds no tracklet.
                if word is not None and eligible + self.timing.pipeline + 4 * count > cycle:
                    raise ModelError(f"a seed is being searched at the core reset, cycle {cycle}")
            elif eligible is None or eligible >= cycle:
                flush_reads += count
            if word is not None:
                tracklets.append(word)
        run.tracklets = tracklets
        run.flush_reads = flush_reads

        flush_done = max(cluster_done, cycle + self.timing.pipeline)
        flush_done += flush_reads * self.timing.search_read
        run.drained_at = self.next_ready(stimulus.tracklet_ready, stimulus, flush_done,
                                         len(tracklets)) + self.timing.drain_margin
        self.drained_at = cycle if reset else run.drained_at
        self.runs.append(run)

    # Simulation

    def core_reset(self, cycle, stimulus):
        if self.run is not None:
            self.close_run(cycle, stimulus, reset=True)
        for lane in self.lanes:
            lane.reset()
        self.reset_configuration()
        self.bist_busy_until = -1

    def bist_end(self, cycle):
        for lane in self.lanes:
            lane.clear()
        self.mbist_done = 1
        self.mbist_fail = int(self.stuck_cell(self.bist_sessions))
        self.bist_sessions += 1

    def stuck_cell(self, earlier_sessions):
        """Whether a BIST session after that many complete ones meets a stuck cell."""
        if self.sram_faults == "rotate":
            return CLEAN_SESSIONS <= earlier_sessions < CLEAN_SESSIONS + SRAMS
        return self.sram_faults == "fixed"

    def execute(self, stimulus, operations, limit=400000):
        """Run the stimulus and the operations to the end."""
        timing = self.timing
        results = [OperationResult() for _ in operations]
        events = {}
        arm_history = deque([False] * (timing.arm_delay + 1), maxlen=timing.arm_delay + 1)
        resets = []
        test_mode = False
        next_operation = 0
        free_at = 0
        waiting = None
        hold_until = -1

        def schedule(cycle, action):
            events.setdefault(cycle, []).append(action)

        def transfer(index, operation, effect):
            def action(cycle):
                result = results[index]
                if result.aborted:
                    return
                write = operation.kind == WRITE
                response, data = self.access(write, operation.address, operation.data,
                                             operation.mask if write else 0xF, cycle)
                result.response = response
                result.data = data
            schedule(effect, action)

        def begin_bist(cycle):
            if self.run_bit or not self.drained(cycle) or cycle < self.map_busy_until:
                return
            self.bist_busy_until = cycle + timing.bist_cycles
            self.mbist_done = 0
            self.mbist_fail = 0
            self.map.scramble()
            schedule(self.bist_busy_until, self.bist_end)

        def start_operation(index, operation, cycle):
            nonlocal free_at, waiting, hold_until, test_mode
            result = results[index]
            result.start = cycle
            kind = operation.kind
            if kind in (WRITE, READ):
                # A transfer that starts as the pin falls or after it, but before the slave
                # holds it, may be caught by the reset or wait for it, depending on the
                # latencies.
                for fall, entry, _ in resets:
                    if fall <= cycle < entry:
                        raise ModelError(f"a transfer starts at cycle {cycle}, between the core "
                                         f"reset at {fall} and its internal reset at {entry}")
                if operation.flags & FLAG_COLLIDE:
                    result.effect = results[index - 1].effect
                else:
                    result.effect = max(cycle, hold_until) + timing.axi_latency
                result.end = max(cycle + timing.axi_cycles, result.effect + timing.axi_cycles // 2)
                transfer(index, operation, result.effect)
                free_at = max(free_at, result.end)
            elif kind == CORE_RESET:
                # In test mode the pin reaches every region and the slave's hold at once, and a
                # pulse between two clock edges resets the core.
                if not operation.data and not test_mode:
                    raise ModelError(f"a core reset of no cycles outside test mode, cycle {cycle}")
                entry = cycle if test_mode else cycle + timing.reset_entry
                release = cycle + operation.data + timing.reset_exit
                resets.append((cycle, entry, release))
                hold_until = release
                result.effect = entry
                result.end = cycle + operation.data

                # Transfers the slave holds when the reset arrives end with SLVERR, at the
                # latest when the internal reset starts.
                free_at = result.end
                for other in range(index):
                    if operations[other].kind in (WRITE, READ) and results[other].effect >= cycle:
                        results[other].aborted = True
                        results[other].response = SLVERR
                        results[other].data = 0
                        results[other].end = entry
                        free_at = max(free_at, entry)
                schedule(entry, lambda now: self.core_reset(now, stimulus))
            elif kind == AXI_RESET:
                result.end = cycle + 2 * operation.data
                free_at = result.end
            elif kind == MBIST_START:
                result.end = cycle + operation.data
                schedule(cycle + 2, begin_bist)
                free_at = result.end
            elif kind in (WAIT_IDLE, WAIT_MBIST):
                waiting = index
            elif kind == TEST_MODE:
                test_mode = bool(operation.data & 1)
                result.end = cycle
            elif kind in (END, AFTER_RESET):
                result.end = cycle

        cycle = 0
        while True:
            if cycle > limit:
                raise ModelError("simulation ran past its cycle limit")

            # Operations
            while next_operation < len(operations) and waiting is None:
                operation = operations[next_operation]
                if operation.flags & FLAG_COLLIDE:
                    start = results[next_operation - 1].start
                elif operation.flags & FLAG_CONCURRENT:
                    if cycle < operation.at:
                        break
                    start = cycle
                elif cycle < max(operation.at, free_at):
                    break
                else:
                    start = cycle
                start_operation(next_operation, operation, start)
                next_operation += 1

            for action in events.pop(cycle, []):
                action(cycle)

            if waiting is not None:
                kind = operations[waiting].kind
                if kind == WAIT_IDLE:
                    done = self.idle(cycle)
                else:
                    done = self.mbist_done
                    if not done and not self.bist_busy(cycle):
                        raise ModelError(f"waiting for a BIST that never started, cycle {cycle}")
                if done:
                    if kind == WAIT_MBIST:
                        results[waiting].data = self.mbist_fail
                    results[waiting].effect = cycle
                    results[waiting].end = cycle + timing.poll
                    free_at = results[waiting].end
                    waiting = None

            # Lanes
            in_reset = any(entry <= cycle <= release for _, entry, release in resets)
            arm = arm_history[0]
            all_waiting = not in_reset
            if not in_reset:
                drained = self.drained(cycle)
                line = cycle - 1
                for lane in self.lanes:
                    lane.control(self.run_bit, drained, arm)
                    if 0 <= line < stimulus.length and stimulus.valid[lane.index][line]:
                        was_armed = lane.state == ARMED
                        window = lane.take(stimulus.sample[lane.index][line],
                                           stimulus.start[lane.index][line],
                                           self.thresholds[lane.index], cycle)
                        if was_armed and lane.state == RUNNING and self.run is None:
                            self.run = Run(cycle, self.link)
                        if lane.index == 0 and lane.counted_start and self.run is not None:
                            self.run.bin_cycles.setdefault(lane.run_bins, cycle)
                        if window is not None:
                            self.process_window(window)
                    lane.follow_run(self.run_bit)
                    all_waiting = all_waiting and lane.state == WAIT and lane.mid_bin
                if self.run is not None and self.lanes_stopped():
                    self.close_run(cycle, stimulus)
            arm_history.append(all_waiting)

            if (next_operation >= len(operations) and waiting is None
                    and cycle >= stimulus.length and not events):
                break
            cycle += 1

        if self.run is not None:
            raise ModelError("the case ends with a run still open")
        tracklets = [word for run in self.runs for word in run.tracklets]
        return Result(self.clusters, tracklets, results, self.runs, self.nodes_read, cycle)
