import argparse
import math
import os
import random
import sys
from dataclasses import dataclass, replace

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from hdb_model import (APB_PERIOD, ARRIVAL_LATENCY, PARTITIONS, POSITION_MAX, RX_PERIOD, SEED_INPUT_INTERVAL,
                       STRAW_MAX, LaneWord, ModelError, Seed, TimesliceModel, class_delay, follow, hit_fields,
                       hit_word, hits_by_layer, in_window, pool_entries_used, pool_fill, bucket_of)

# EVENT FILE OPERATIONS
CORE_RESET, APB_RESET, RX_RESET, READY = 1, 2, 3, 4
SEEDS_TAKEN, HOLD_END = 5, 6
RD_EQ, RD_ERR, RD_RANGE, RD_CLEAN, RD_ID, WR_ERR, WR_ANY, RD_SHOW = range(10, 18)
(WAIT_QUIET, LINK_COUNTERS, CLEAR, STEPS_START, STEPS_END, LATENCY_FIGURE, ENGINES_CHECK, MIN_INCOMPLETE,
 ELASTIC_PRINT, END, QUEUE_PRINT, RD_COUNTED, RD_ID_GAP, LATENCY_RANGE, LATENCY_EACH, HOLD_START) = range(20, 36)
PHASE, WATCHDOG, READY_SEED, SEED_COUNT, LANE_ENTRIES, LATE_BURST, TEST_MODE = 90, 91, 92, 93, 94, 95, 96

READY_HIGH, READY_LOW, READY_RANDOM = 0, 1, 2

# SEED CHECK MODES
EXACT, ANY, LATE, INCOMPLETE_OR_LATE, SUBSET, VOIDED = 0, 1, 2, 3, 4, 5
WITHOUT_LOOKUPS = (LATE, VOIDED)

# REGISTERS
ID, CONTROL, STATUS, RELEASES, TIMEOUT_RELEASES, MARKER_MISMATCHES = 0x000, 0x004, 0x008, 0x00C, 0x010, 0x014
SEEDS_ACCEPTED, SEEDS_LATE, ROADS, ROADS_INCOMPLETE = 0x018, 0x01C, 0x020, 0x024
PARTITION_REGISTERS = ("WORDS_INSERTED", "DROP_RANGE", "DROP_FULL", "DROP_NO_TIMESLICE", "DROP_POOL", "QUEUE_FULL",
                       "LATE_MARKERS", "ELASTIC_MIN", "ELASTIC_MAX", "QUEUE_MAX", "LOOKUPS", "LOOKUPS_RETIRED")


def partition_register(partition, name):
    index = name if isinstance(name, int) else PARTITION_REGISTERS.index(name)
    return 0x100 + 0x80 * partition + 4 * index


# TIMING OF A CASE, IN CORE CYCLES
INITIAL_RELEASE = 16.3
LANE_START = 430.0
FOREVER = 1 << 40
OPEN_MARGIN = 12
CLOSE_MARGIN_LOW = 12
CLOSE_MARGIN_HIGH = 40
PROBE_LIMIT = 6

# APB transfers of the check operations, with up to five engines, and the core cycles that a transfer takes at most
APB_TRANSFERS = {WAIT_QUIET: 0, LINK_COUNTERS: 4, QUEUE_PRINT: 2, RD_COUNTED: 5, ELASTIC_PRINT: 8, END: 0,
                 STEPS_START: 5, STEPS_END: 5, LATENCY_FIGURE: 5, LATENCY_RANGE: 5, LATENCY_EACH: 5, HOLD_START: 1}
ENGINES_CHECK_TRANSFERS = {0: 10, 1: 15, 2: 66}
APB_TRANSFER_CYCLES = 9 * APB_PERIOD
CHECKPOINT_MARGIN = 200


def apb_cycles(operations):
    """Core cycles that a list of APB operations takes at most, waits aside."""
    transfers = 0
    for operation in operations:
        if operation[1] == ENGINES_CHECK:
            transfers += ENGINES_CHECK_TRANSFERS[operation[2]]
        else:
            transfers += APB_TRANSFERS.get(operation[1], 1)
    return transfers * APB_TRANSFER_CYCLES

# Engines of the design, which seeds reach round robin (--engines)
ENGINES = 4

# While no road leaves, the block holds 64 seeds in each engine's store, one road in the road link's register and
# three seeds in the register slice and the seed input (Padma-HDB interface, Seed timing)
STORE_ENTRIES = 64
LINK_SEEDS = 4
HOLD_SLACK_PER_ENGINE = 64   # the bench's bound beyond the seed input's rate: a write pointer lap per engine
HOLD_SLACK_LINK = 32
HOLD_FALL = 300              # core cycles from the first seed of a hold case to the fall of road_ready
HOLD_CYCLES = 3000           # road_ready low
HOLD_RELEASE_WINDOW = 200    # road_ready high after the release that retires those seeds
HOLD_WORDS = 64              # data words a lane and timeslice in the hold cases
SLOTS = 6                    # walking slots of an engine (Padma-HDB specification, Engines)
WALK_CYCLES = 370            # a walk of about 30 steps (Padma-HDB specification, Throughput)
WALK_MARGIN = 150
HOLD_DRAIN = 400             # road_ready high after a hold of seeds without steps, until their roads have left

# The specification's sustained rate with uniformly hashed hits at full lane rate, 0.4 steps per engine and cycle
SUSTAINED_STEPS_PER_KCYCLE = 400
SKEW_LOAD_SEEDS = 140        # eight steps each, about the engines' peak in a 320-word timeslice
HOT_BANK_HITS = 330          # in one bank of one partition, at 0.35 words a core cycle
HOT_BANK_SLOTS = 707
HOT_BANK_GAP = 32
HELD_BURST = 160             # back-to-back words into one bank, which leave the elastic buffer full
HELD_GAP = 6                 # idle rx_clk cycles between the burst and the marker held behind it
HELD_LEAD = 12               # lane words by which the other lanes' markers come first
BANK_WALK_SEEDS = 80         # of them, seeds that walk chains in the bank of the next boundary
BANK_WALK_STEPS = 8
BANK_WALK_HITS = 5
BOUNDARY_WORDS = 9           # last data words of a lane before a late marker that hash to one bank
BOUNDARY_CHAIN_INSERTS = 8
BOUNDARY_KEYS = 8
FULL_LINK_SEEDS = 340        # a little more than the seed input takes in an open 512-word timeslice
FIRST_MARKER_RNG = 2         # stimulus of the phase in which one lane's marker comes first
FIRST_MARKER_TIMESLICES = 28
FIRST_MARKER_SEEDS = 40      # eight steps each, all in one bank, more than the engines finish in a timeslice
HOT_SPOT_LANE = 2
HOT_SPOT_BANK = 1
HOT_SPOT_WORDS = 376         # back to back into one bank, three hits in 120 of its buckets and two in the rest
HOT_SPOT_GAP = 12            # idle lane cycles before the marker, which make room for it in the elastic buffer
HOT_SPOT_SEEDS = 8
HOT_SPOT_SEED_DELAY = 100    # core cycles from the open, by which the bank's backlog keeps the partition urgent
WRONG_NUMBER_STEP = 40      # a lane's marker number ahead of the others
MISNUMBERED = 19             # timeslice whose marker on BACKLOG_LANE carries the wrong number, read at once
MISNUMBERED_HELD = 21        # and the one whose marker waits in the elastic buffer behind the backlog
BACKLOG_LANE = 2
BACKLOG_BANK = 1
BACKLOG_WORDS = 60           # last data words before that marker, all into one bank at full lane rate
BACKLOG_IDLE = 60            # idle lane cycles after it, in which the backlog drains
BACKLOG_SEEDS = 60           # seeds of the open timeslice that step through the bank meanwhile
BACKLOG_ELASTIC = 8          # ELASTIC_MAX at least, where the other lanes read 1
MISNUMBERED_EARLY = 24       # and the one whose marker waits there briefly, then enters ahead of its release
EARLY_LEAD = 12              # lane words by which that marker comes before the other lanes' markers
EARLY_BACKLOG_WORDS = 36     # last data words before it, all into one bank, so that it waits only a few cycles
EARLY_IDLE = 40              # idle lane cycles after it
CONTENDED_KEYS = ((10, 5), (12, 9), (17, 22), (14, 26))   # (layer, straw group) of each partition's walked chain
INSERT_KEYS = ((20, 14), (21, 18), (24, 6), (25, 12))     # and of the chain inserts during the walk, in other banks
CONTENDED_INSERTS = 40
CONTENDED_SPACING = 4        # lane words between chain inserts, 5.33 core cycles, so they meet a walk at either parity
CONTENDED_START = 50         # core cycles from the release estimate to the first chain insert
CONTENDED_WALK = 206         # latency of a 100-entry walk without contention, 6 + 2 x 100 cycles
RETIRED_WALKS = 56           # seeds of 31 steps per engine that the close retires
RETIRED_OPEN = 200           # lane words that their timeslice stays open
SHORT_WALKS = 12             # seeds of 2 to 4 steps per engine in the next timeslice
SHORT_OPEN = 400             # lane words that it stays open
READY_GAP = 5                # core cycles between single cycles of road_ready high, on average
ROOM_WALKS = 100             # seeds of 28 to 31 steps per engine, back to back from the open
ROOM_OPEN = 4350             # lane words that their timeslice stays open
CUT_OPEN = 150               # lane words that the timeslice of the cut walks stays open
CUT_STEPLESS = 30            # seeds without steps per engine behind each cut walk
MOVED_SEEDS = 44             # seeds of 2 to 4 steps per engine in the next timeslice
MOVED_STEPS = (2, 4)
MOVED_OPEN = 600             # lane words that it stays open
MOVED_HOLD = 260             # core cycles from its open to the rise of road_ready
EARLY_STEPS = 6              # steps of the walks that first take every slot
HELD_CHAIN = 6               # chain entries in the bucket of each step of the held walk
WAITING_CHAIN = 3            # and of the waiting walk
IDLE_STEPLESS = 57           # seeds without steps per engine between them
IDLE_WORDS = [140, 140, 170, HOLD_WORDS]   # data words a lane in the timeslice that holds the chains
IDLE_OPEN = 820              # lane words that it stays open
FULL_STORE_RNG = 3           # stimulus of the store fill of latency, after the latency phases
FULL_STORE_SEEDS = 100       # walks per engine that keep the seed link full after the first seven

# Uncontended latency as ENGINE_MAX_LATENCY reads it, the core cycles from a request's issue register to its first
# result in the engine's input register (Padma-HDB interface, APB registers). The latency table of the specification
# (Lookup) has the issue register at cycle 0 and the input register at cycle 6 for a slot hit and for a bucket without
# a chain, whose last result leaves at cycle 5. Each chain entry adds a pool access and a filter cycle, so the first
# chain entry arrives at cycle 8 and the second at cycle 10.
SLOT_LATENCY = 6
CHAIN_ENTRY_CYCLES = 2


@dataclass
class SeedPlan:
    seed: Seed
    segment: int
    number: int
    mode: int
    not_before: float
    kind: str = "track"
    fill: object = None
    walk: object = None
    offer_until: float = FOREVER     # a seed not yet presented then is left out
    waits: bool = False              # may wait in the link, behind full stores, until its timeslice closes


class Case:
    def __init__(self, name, seed, phases, apb_phase):
        self.name = name
        self.rng = random.Random(seed)
        self.phases = phases
        self.apb_phase = apb_phase
        self.slots = [dict() for _ in range(PARTITIONS)]
        self.core_resets = [(0.0, INITIAL_RELEASE)]
        self.rx_resets = []
        self.control = [(INITIAL_RELEASE, CORE_RESET, 1), (INITIAL_RELEASE, APB_RESET, 1)]
        self.control += [(INITIAL_RELEASE, RX_RESET, lane, 1) for lane in range(PARTITIONS)]
        self.apb = []
        self.plans = []
        self.overflow = set()        # (segment, number) of fills that may overflow a pool
        self.full_drops = {}         # (segment, lane): words that an overflow burst surely loses
        self.late_burst = None       # (count, timeslice number, time) of seeds that the bench makes itself
        self.test_mode = False       # the whole run in test mode, every lane sampled on core_clk

    # TIME
    def rx_time(self, lane, index):
        return self.phases[lane] + (index + 1.5) * RX_PERIOD

    def rx_index(self, lane, time):
        """First lane word sampled after `time`."""
        return max(0, math.floor((time - self.phases[lane]) / RX_PERIOD - 1.5) + 1)

    def apb_edge(self, time):
        """Drive time of the first APB transfer that starts at or after `time`, an eighth of a period after the
        rising edge of pclk."""
        first_rise = self.apb_phase + APB_PERIOD / 2
        return first_rise + max(0, math.ceil((time - first_rise) / APB_PERIOD)) * APB_PERIOD + APB_PERIOD / 8

    # LANE WORDS
    def put(self, lane, index, kind, value, tag=""):
        if index in self.slots[lane]:
            raise ModelError(f"lane {lane} slot {index} used twice")
        self.slots[lane][index] = (kind, value, tag)

    def background(self, lane, layers=(0, 31), avoid=()):
        while True:
            layer = self.rng.randint(*layers)
            straw = (lane << 9) | self.rng.randint(0, 511)
            if bucket_of(layer, straw) + (lane,) not in avoid:
                return hit_word(layer, straw, self.rng.randint(0, 1023))

    def timeslice(self, number, start, length, hits=(), count=None, skew=(0, 0, 0, 0), avoid=(), markers=None,
                  layers=(0, 31), ordered=False):
        """One timeslice on every lane: a marker, then data words at full rate or spread over `length` cycles."""
        lengths = length if isinstance(length, (list, tuple)) else [length] * PARTITIONS
        counts = count if isinstance(count, (list, tuple)) else [count] * PARTITIONS
        per_lane = [[] for _ in range(PARTITIONS)]
        for hit in hits:
            per_lane[hit_fields(hit)[1] >> 9].append(hit)
        markers = markers or {}
        for lane in range(PARTITIONS):
            first = start + skew[lane]
            special = markers.get(lane)
            data_slots = list(range(first + 1, first + lengths[lane]))
            if special == "missing":
                data_slots.insert(0, first)
            elif isinstance(special, tuple) and special[0] == "late":
                data_slots = [j for j in range(first, first + lengths[lane]) if j != first + special[1]]
                self.put(lane, first + special[1], "marker", number)
            else:
                self.put(lane, first, "marker", number if special is None else special)
            words = len(data_slots) if counts[lane] is None else counts[lane]
            if words < len(data_slots):
                data_slots = sorted(self.rng.sample(data_slots, words))
            own = per_lane[lane]
            if len(own) > words:
                raise ModelError(f"{self.name}: {len(own)} planned hits on lane {lane} in {words} words")
            own = own + [self.background(lane, layers, avoid) for _ in range(words - len(own))]
            if not ordered:
                self.rng.shuffle(own)
            for index, hit in zip(data_slots, own):
                self.put(lane, index, "data", hit)
        return start + lengths[0]

    # RESETS AND OTHER EVENTS
    def core_reset(self, time, length):
        self.core_resets.append((time, time + length))
        self.control.append((time, CORE_RESET, 0))
        self.control.append((time + length, CORE_RESET, 1))

    def rx_reset(self, lane, time, length):
        self.rx_resets.append((lane, time, time + length))
        self.control.append((time, RX_RESET, lane, 0))
        self.control.append((time + length, RX_RESET, lane, 1))

    def apb_reset(self, time, length):
        self.control.append((time, APB_RESET, 0))
        self.control.append((time + length, APB_RESET, 1))

    def ready(self, time, mode):
        self.control.append((time, READY, mode))

    def taken_by(self, time, offered):
        """Every seed offered from `offered` or earlier must be taken at `time`."""
        self.control.append((time, SEEDS_TAKEN, mcyc(offered)))

    def op(self, time, code, *args):
        self.apb.append((time, code) + args)

    def hold(self, start, end):
        """No road leaves from `start` to `end`, and the block must then hold 64 x ENGINES + 4 seeds. The bench gives
        it two cycles for each seed still missing at `start` and its slack, which the hold must cover even from
        empty stores."""
        target = STORE_ENTRIES * ENGINES + LINK_SEEDS
        bound = (apb_cycles([(start, HOLD_START)]) + SEED_INPUT_INTERVAL * target
                 + HOLD_SLACK_PER_ENGINE * ENGINES + HOLD_SLACK_LINK)
        if end - start < bound + 20:
            raise ModelError(f"{self.name}: a hold of {end - start:.0f} cycles is shorter than the bench's bound")
        self.op(start, HOLD_START)
        self.control.append((end, HOLD_END))

    def first_after(self, time, lanes=range(PARTITIONS), layer=9):
        """A data word on each lane in its first cycle after `time`, watched by probes if it gets through."""
        for lane in lanes:
            index = self.rx_index(lane, time)
            if self.slots[lane].get(index, ("data",))[0] != "data":
                raise ModelError(f"{self.name}: lane {lane} has a marker in the first cycle after a reset")
            straw = (lane << 9) | self.rng.randint(16, 495)
            self.slots[lane][index] = ("data", hit_word(layer, straw, self.rng.randint(100, 900)), "first")

    # SEEDS
    def seeds(self, segment, number, seeds, mode, not_before, kind="track", offer_until=FOREVER, waits=False):
        for seed in seeds:
            self.plans.append(SeedPlan(seed=seed, segment=segment, number=number, mode=mode,
                                       not_before=not_before, kind=kind, offer_until=offer_until, waits=waits))

    def probe(self, segment, number, hit, not_before, mode=EXACT):
        """A one-step seed that finds `hit` if it is in the timeslice, where the model says it is not."""
        layer, straw, drift = hit_fields(hit)
        if not 1 <= layer <= 30:
            return
        seed = Seed(0, 0, layer - 1, layer, straw << 8, 0, drift, 4, 1, 1)
        self.plans.append(SeedPlan(seed=seed, segment=segment, number=number, mode=mode, not_before=not_before,
                                   kind="probe"))
        self.plans[-1].absent = hit

    def track(self, steps, straw_low=8, straw_high=STRAW_MAX - 8, hit_probability=0.8, recentre=None,
              slope_max=2.5, first=None, drift_halfwidth=None, top_layer=30):
        rng = self.rng
        first = rng.randint(0, top_layer - steps) if first is None else first
        straw = rng.uniform(straw_low, straw_high)
        slope = rng.uniform(-slope_max, slope_max)
        end = straw + slope * steps
        if not straw_low <= end <= straw_high:
            slope = -slope
            end = straw + slope * steps
            if not straw_low <= end <= straw_high:
                slope = 0.0
        position = int(straw * 256)
        slope = int(round(slope * 256))
        centre = rng.randint(60, 960)
        halfwidth = rng.randint(10, 100) if drift_halfwidth is None else drift_halfwidth
        seed = Seed(0, 0, first, first + steps, position, slope, centre, halfwidth, rng.randint(1, 5),
                    rng.randint(0, 1) if recentre is None else recentre)
        hits = []
        for step, layer in enumerate(range(first + 1, first + steps + 1), 1):
            if rng.random() < hit_probability:
                straw_hit = int(round((position + slope * step) / 256)) + rng.choice((-1, 0, 0, 1))
                straw_hit = min(int(straw_high), max(int(straw_low), straw_hit))
                drift = min(1023, max(0, centre + rng.randint(-halfwidth, halfwidth)))
                hits.append(hit_word(layer, straw_hit, drift))
        return seed, hits

    def tracks(self, count, steps, **options):
        seeds, hits = [], []
        for _ in range(count):
            seed, track_hits = self.track(steps if isinstance(steps, int) else self.rng.randint(*steps), **options)
            seeds.append(seed)
            hits += track_hits
        return seeds, hits

    def edge_seeds(self, top_layer=30, long_walk=False):
        """Seeds at the clamps, roundings and ties of the engine step, with the hits that decide them."""
        seeds, hits = [], []

        def add(seed, seed_hits=()):
            seeds.append(seed)
            hits.extend(seed_hits)

        # position clamps at both ends
        add(Seed(0, 0, 2, 6, 100, -600, 300, 50, 2, 0), [hit_word(4, 0, 320), hit_word(5, 1, 290)])
        add(Seed(0, 0, 3, 7, POSITION_MAX - 50, 700, 700, 40, 3, 1),
            [hit_word(4, 2047, 690), hit_word(6, 2046, 700), hit_word(7, 2044, 705)])
        # rounding of the straw centre
        add(Seed(0, 0, 10, 11, (500 << 8) | 0x80, 0, 400, 20, 2, 1), [hit_word(11, 500, 400), hit_word(11, 501, 400)])
        add(Seed(0, 0, 10, 11, (900 << 8) | 0x7F, 0, 400, 20, 2, 1), [hit_word(11, 900, 401), hit_word(11, 901, 400)])
        # ties: straw distance, then drift distance, then straw, then drift
        add(Seed(0, 0, 12, 13, 700 << 8, 0, 500, 30, 3, 1), [hit_word(13, 699, 500), hit_word(13, 701, 500)])
        add(Seed(0, 0, 12, 13, 1300 << 8, 0, 500, 30, 3, 1), [hit_word(13, 1300, 497), hit_word(13, 1300, 503)])
        add(Seed(0, 0, 14, 15, 1700 << 8, 0, 500, 30, 3, 1), [hit_word(15, 1701, 500), hit_word(15, 1700, 505)])
        add(Seed(0, 0, 14, 15, 300 << 8, 0, 500, 30, 3, 1), [hit_word(15, 300, 510), hit_word(15, 302, 500)])
        # drift window clamps and widths
        add(Seed(0, 0, 16, 18, 1100 << 8, 0, 5, 100, 2, 0), [hit_word(17, 1100, 0), hit_word(18, 1101, 106)])
        add(Seed(0, 0, 16, 18, 1500 << 8, 0, 1020, 127, 2, 0), [hit_word(17, 1500, 1023), hit_word(18, 1499, 892)])
        add(Seed(0, 0, 19, 20, 1200 << 8, 0, 600, 0, 0, 1), [hit_word(20, 1200, 600), hit_word(20, 1201, 600)])
        # the widest straw window crosses a group and a partition boundary
        add(Seed(0, 0, 20, 22, 512 << 8, 0, 450, 60, 7, 1), [hit_word(21, 505, 450), hit_word(22, 519, 460)])
        add(Seed(0, 0, 21, 23, (1535 << 8) | 0x80, 256, 450, 60, 7, 0), [hit_word(22, 1542, 450)])
        # steepest slopes
        add(Seed(0, 0, 5, 9, 200 << 8, 8191, 300, 60, 4, 0), [hit_word(7, 264, 300)])
        add(Seed(0, 0, 5, 9, 1900 << 8, -8192, 300, 60, 4, 1), [hit_word(6, 1868, 310), hit_word(8, 1806, 290)])
        # no step at all
        add(Seed(0, 0, 9, 9, 1000 << 8, 100, 500, 50, 3, 1))
        add(Seed(0, 0, 20, 4, 1000 << 8, 100, 500, 50, 3, 1))
        # the longest walk, for a timeslice that stays open
        if long_walk:
            seed, track_hits = self.track(top_layer, first=0, straw_low=600, straw_high=1400, slope_max=1.0)
            add(seed, track_hits)
        return seeds, hits

    def tie_seeds(self, count):
        """One-step seeds whose two hits share the straw distance and differ in drift distance by one.

        Hit A, below the centre, has the exact drift; hit B, above it, is one count off. With bit b of the drift
        set and the bits under it clear, B is one count above, so inverting bit b in both makes B the nearer; with
        bit b clear, B is one count below, so setting bit b in A makes B the nearer. The road shows the winner
        through its recentred position.
        """
        seeds, hits = [], []
        for k in range(count):
            partition = k % PARTITIONS
            bit = 1 if k % 2 else self.rng.randint(1, 6)
            high = k % 4 >= 2
            layer = self.rng.randint(1, 30)
            centre = (partition << 9) + self.rng.randint(2, 509)
            drift = (self.rng.randint(1, (1000 >> (bit + 1)) - 1) << (bit + 1)) | ((1 << bit) if high else 0)
            seeds.append(Seed(0, 0, layer - 1, layer, centre << 8, 0, drift, 2, 1, 1))
            hits += [hit_word(layer, centre - 1, drift), hit_word(layer, centre + 1, drift + 1 if high else drift - 1)]
        return seeds, hits

    # MODEL
    def solve(self):
        """Run the timeslice model, settle the words whose fate depends on timing, and follow every seed."""
        words = self._words()
        model = TimesliceModel(words, self.core_resets, self.rx_resets)
        model.run()
        if any(word.fate == "uncertain" for word in words):
            for word in words:
                if word.fate == "uncertain":
                    # A word whose fate depends on timing moves to layer 31, and every window is checked
                    # against it below.
                    layer, straw, drift = hit_fields(word.value)
                    word.value = (word.value & ~0x3FFFFFF) | hit_word(31, (word.lane << 9) | (straw & 511), drift)
                word.fate, word.drop, word.late, word.fill = "", "", False, None
            model = TimesliceModel(words, self.core_resets, self.rx_resets)
            model.run()
        model.full_drops = self.full_drops
        self.words = words
        self.model = model
        self._check_fills()
        self._add_probes()
        self._resolve_seeds()

    def _words(self):
        words = []
        for lane in range(PARTITIONS):
            for index, (kind, value, tag) in sorted(self.slots[lane].items()):
                if kind == "marker":
                    value = (value & 0xFFFF) | (self.rng.getrandbits(16) << 16)
                else:
                    value = (value & 0x3FFFFFF) | (self.rng.getrandbits(6) << 26)
                word = LaneWord(lane=lane, time=self.rx_time(lane, index), kind=kind, value=value, tag=tag)
                word.index = index
                words.append(word)
        return words

    def _check_fills(self):
        for segment in self.model.segments:
            for fill in segment.fills:
                for p in range(PARTITIONS):
                    hits = fill.hits[p] + fill.uncertain[p]
                    if (segment.index, fill.number) in self.overflow:
                        if fill.uncertain[p]:
                            raise ModelError(f"{self.name}: fill {fill.number} may overflow and has uncertain hits")
                        continue
                    if len(hits) > 512:
                        raise ModelError(f"{self.name}: fill {fill.number} partition {p} holds {len(hits)} hits")
                    if pool_entries_used(hits) > 120:
                        raise ModelError(f"{self.name}: fill {fill.number} partition {p} fills the pool")

    def fill(self, segment, number):
        for fill in self.model.segments[segment].fills:
            if fill.number == number:
                return fill
        raise ModelError(f"{self.name}: no timeslice {number} in segment {segment}")

    def _add_probes(self):
        """Probe seeds for dropped words: each must stay out of every timeslice it could leak into."""
        batches = {}
        for plan in self.plans:
            batches.setdefault((plan.segment, plan.number), plan.not_before)
        dropped = [w for w in self.model.words if w.fate == "dropped" and w.kind == "data"
                   and 1 <= hit_fields(w.value)[0] <= 30]
        chosen = [w for w in dropped if w.tag == "first"]
        groups = {}
        for word in dropped:
            if word.tag != "first":
                groups.setdefault((word.segment, word.lane, word.drop), []).append(word)
        for key in sorted(groups):
            members = groups[key]
            chosen += self.rng.sample(members, min(PROBE_LIMIT, len(members)))
        for word in chosen:
            segment = self.model.segments[word.segment] if word.segment >= 0 else None
            if segment is None or not segment.fills:
                continue
            if word.drop == "deskew" and word.fill is not None:
                targets = [word.fill, word.fill.previous]
            else:
                current = [f for f in segment.fills if f.time <= word.time + ARRIVAL_LATENCY]
                targets = [current[-1], current[-1].next] if current else [segment.fills[0]]
            for fill in targets:
                if fill is None or fill.next is None or (fill.segment, fill.number) not in batches:
                    continue
                self.probe(fill.segment, fill.number, word.hit(), batches[(fill.segment, fill.number)])

    def _resolve_seeds(self):
        kept = []
        for plan in self.plans:
            plan.fill = self.fill(plan.segment, plan.number)
            plan.seed.timeslice = plan.fill.number
            table = hits_by_layer(plan.fill.certain_hits())
            plan.walk = follow(plan.seed, table)
            for step in plan.walk.steps:
                for hit in plan.fill.uncertain_hits():
                    if in_window(step, hit):
                        raise ModelError(f"{self.name}: an uncertain hit lies in a window of a seed of "
                                         f"timeslice {plan.fill.number}")
            if plan.kind == "probe":
                with_hit = follow(plan.seed, hits_by_layer(plan.fill.certain_hits() + [plan.absent]))
                if with_hit.road == plan.walk.road:
                    continue
            if plan.mode not in WITHOUT_LOOKUPS and plan.fill.next is None:
                raise ModelError(f"{self.name}: timeslice {plan.fill.number} never opens")
            if plan.mode == VOIDED and plan.fill.next is not None:
                raise ModelError(f"{self.name}: timeslice {plan.fill.number} opens before the core reset")
            kept.append(plan)
        self.plans = sorted(kept, key=lambda plan: plan.not_before)
        order = [(p.segment, p.fill.count) for p in self.plans if p.mode != LATE]
        if order != sorted(order):
            raise ModelError(f"{self.name}: seeds of a newer timeslice come before older ones")
        for index, plan in enumerate(self.plans):
            plan.seed.seed_id = (index * 40503 + 4660) & 0xFFFF
            plan.walk = follow(plan.seed, hits_by_layer(plan.fill.certain_hits()))
            # Where a full pool may have dropped hits of a window, the mask lies between the walk over the kept
            # hits and the walk over all of them. Without recentring the windows do not depend on the hits.
            if plan.fill.pool_drops_any():
                kept = follow(plan.seed, hits_by_layer(plan.fill.kept_hits()))
                if kept.road != plan.walk.road:
                    if plan.seed.recentre or plan.mode != EXACT:
                        raise ModelError(f"{self.name}: seed {plan.seed.seed_id:04x} needs a subset check")
                    plan.mode = SUBSET
                    plan.must = (kept.road >> 53) & 0xFFFFFFFF

    def lookups(self, segment, since=-1e18, until=1e18):
        """Lookups per partition and steps of the seeds of one segment presented from `since` to `until`."""
        count = [0] * PARTITIONS
        steps = 0
        for plan in self.plans:
            if (plan.segment == segment and since <= plan.not_before < until
                    and plan.mode not in WITHOUT_LOOKUPS):
                for p, n in enumerate(plan.walk.requests_per_partition()):
                    count[p] += n
                steps += len(plan.walk.steps)
        return count, steps

    def write(self, directory):
        words = self.words
        os.makedirs(directory, exist_ok=True)
        entries = []
        for lane in range(PARTITIONS):
            lines = []
            previous = -1
            for word in sorted((w for w in words if w.lane == lane), key=lambda w: w.index):
                gap = word.index - previous - 1
                if gap > 0:
                    lines.append(f"0{gap:08x}")
                lines.append(f"{2 if word.kind == 'marker' else 1}{word.value:08x}")
                previous = word.index
            entries.append(len(lines))
            lines.append("f00000000")
            if len(lines) > 32768:
                raise ModelError(f"{self.name}: lane {lane} stream too long")
            with open(os.path.join(directory, f"lane{lane}.hex"), "w") as out:
                out.write("\n".join(lines) + "\n")
        with open(os.path.join(directory, "seeds.txt"), "w") as out:
            for plan in self.plans:
                fill = plan.fill
                open_min = FOREVER if fill.next is None else fill.next.time - OPEN_MARGIN
                close = fill.close_time()
                close_min = FOREVER if close is None else close - CLOSE_MARGIN_LOW
                close_max = FOREVER if close is None else close + CLOSE_MARGIN_HIGH
                late_min = FOREVER if close is None else close - CLOSE_MARGIN_LOW - class_delay()
                if plan.waits:
                    late_min = 0
                positions = " ".join(f"{step.position:05x}" for step in plan.walk.steps)
                if plan.mode == SUBSET:
                    positions += f" {plan.must:08x}"
                out.write(f"{plan.seed.word():024x} {mcyc(plan.not_before)} {mcyc(plan.offer_until)} "
                          f"{mcyc(open_min)} {mcyc(close_min)} {mcyc(close_max)} {mcyc(late_min)} {plan.mode} "
                          f"{plan.walk.road:032x} {len(plan.walk.steps)} "
                          f"{positions}\n".replace("  \n", "\n").rstrip() + "\n")
        last = max([t for t, *_ in self.control] + [t for t, *_ in self.apb] + [self.rx_time(0, 0)])
        if self.late_burst:
            last = max(last, self.late_burst[2] + 2 * self.late_burst[0])
        lines = [f"0 {PHASE} {lane:x} {mcyc(phase):x} 0" for lane, phase in enumerate(self.phases)]
        lines.append(f"0 {PHASE} 4 {mcyc(self.apb_phase):x} 0")
        lines.append(f"0 {WATCHDOG} {int(last + 3000 + 25 * len(self.apb)):x} 0 0")
        lines.append(f"0 {READY_SEED} {self.rng.getrandbits(31) | 1:x} 0 0")
        lines.append(f"0 {SEED_COUNT} {len(self.plans):x} 0 0")
        lines += [f"0 {LANE_ENTRIES} {lane:x} {count:x} 0" for lane, count in enumerate(entries)]
        if self.late_burst:
            count, number, time = self.late_burst
            lines.append(f"0 {LATE_BURST} {count:x} {number:x} {mcyc(time):x}")
        if self.test_mode:
            lines.append(f"0 {TEST_MODE} 1 0 0")
        for event in sorted(self.control, key=lambda e: e[0]):
            time, code, *args = event
            args = (list(args) + [0, 0, 0])[:3]
            lines.append(f"{mcyc(time)} {code} " + " ".join(f"{a:x}" for a in args))
        for event in self.apb:
            time, code, *args = event
            args = ([a() if callable(a) else a for a in args] + [0, 0, 0])[:3]
            lines.append(f"{mcyc(time)} {code} " + " ".join(f"{a:x}" for a in args))
        with open(os.path.join(directory, "events.txt"), "w") as out:
            out.write("\n".join(lines) + "\n")

    # FINAL CHECKS
    def final_checks(self, time, segment, since=-1e18, status=True, occupancy=False, queue_full=None, until=1e18):
        """Counters after the run, or after a phase that ends at `until`; the occupancy extremes only where the
        lanes ran at full rate."""
        self.op(time, WAIT_QUIET)
        self.op(time, LINK_COUNTERS)
        self.op(time, RD_ID, 0)
        for name, (low, high) in self.model.release_counters(segment, since, until).items():
            address = {"RELEASES": RELEASES, "TIMEOUT_RELEASES": TIMEOUT_RELEASES,
                       "MARKER_MISMATCHES": MARKER_MISMATCHES}[name]
            self.op(time, RD_RANGE, address, low, high)
        if status:
            fills = [f for f in self.model.segments[segment].fills if f.time < until]
            open_fill = [f for f in fills if f.next is not None and f.next.time < until
                         and (f.next.next is None or f.next.next.time >= until)]
            if open_fill:
                fill = open_fill[0]
                self.op(time, RD_EQ, STATUS, (fill.number << 16) | (fill.epoch << 4) | 1)
        lookups, steps = self.lookups(segment, since, until)
        for p in range(PARTITIONS):
            counters = self.model.partition_counters(segment, since, p, until)
            for name in ("WORDS_INSERTED", "DROP_RANGE", "DROP_FULL", "DROP_NO_TIMESLICE", "DROP_POOL",
                         "LATE_MARKERS"):
                low, high = counters[name]
                shown = (name == "DROP_POOL" and high) or (name == "DROP_FULL" and low)
                self.op(time, RD_SHOW if shown else RD_RANGE, partition_register(p, name), low, high)
            self.op(time, RD_COUNTED, p, *counters["COUNTED"])
            self.op(time, RD_CLEAN, partition_register(p, "LOOKUPS"), lookups[p], lookups[p])
            self.op(time, RD_CLEAN, partition_register(p, "LOOKUPS_RETIRED"), 0, lookups[p])
            # a word that was written has passed through the insert queue
            # words that the full elastic buffer dropped have waited for a full insert queue
            self.op(time, QUEUE_PRINT, p, 1 if counters["WORDS_INSERTED"][0] > 0 else 0, (queue_full or {}).get(p, 0))
        if occupancy:
            self.op(time, ELASTIC_PRINT)
        self.op(time, ENGINES_CHECK, 0, steps)
        self.op(time, END)


def mcyc(time):
    return int(round(time * 1000)) if time < FOREVER else FOREVER * 1000


# CASE HELPERS
def start_index(case, time=LANE_START):
    return max(case.rx_index(lane, time) for lane in range(PARTITIONS))


def release_estimate(case, lane_index, skew=(0, 0, 0, 0)):
    """Nominal release of a timeslice whose markers sit at `lane_index` plus each lane's skew."""
    arrivals = [case.rx_time(lane, lane_index + skew[lane]) + ARRIVAL_LATENCY for lane in range(PARTITIONS)]
    return max(arrivals) + 2


def final_check_cycles(time, occupancy=False):
    """End of the final checks of a phase that start at `time`, and of the counter clear after them."""
    count = 1 + 3 + 1 + PARTITIONS * (6 + 1 + 2) + 1
    operations = [(time, RD_RANGE)] * count + [(time, LINK_COUNTERS)] + [(time, RD_COUNTED)] * PARTITIONS
    operations += [(time, QUEUE_PRINT)] * PARTITIONS + [(time, ENGINES_CHECK, 0)]
    if occupancy:
        operations.append((time, ELASTIC_PRINT))
    return time + apb_cycles(operations) + CHECKPOINT_MARGIN


def bank_walks(case, lane, bank, count=None, chained=True, drift=(100, 900)):
    """Seeds whose every step looks up a bucket of one bank: a straw slope of -16 a layer moves the window to the
    group below, which keeps the bank. When `chained`, each key on the way holds a chain that the walk reads."""
    layer = case.rng.randint(1, 31 - BANK_WALK_STEPS)
    group = case.rng.choice([g for g in range(BANK_WALK_STEPS + 1, 32) if (g + layer) & 3 == bank])
    hits = []
    for step in range(1, BANK_WALK_STEPS + 1 if chained else 1):
        for _ in range(BANK_WALK_HITS):
            straw = (lane << 9) | ((group - step) << 4) | case.rng.randint(0, 15)
            hits.append(hit_word(layer + step, straw, case.rng.randint(0, 1023)))
    seeds = []
    for _ in range(BANK_WALK_SEEDS if count is None else count):
        position = (((lane << 9) | (group << 4) | case.rng.randint(5, 10)) << 8) | case.rng.randint(0, 127)
        seeds.append(Seed(0, 0, layer, layer + BANK_WALK_STEPS, position, -16 << 8, case.rng.randint(*drift),
                          case.rng.randint(20, 100), case.rng.randint(1, 3), 0))
    return seeds, hits


def bank_hits(case, lane, bank, count):
    """`count` hits of one bank of a partition, spread evenly over its 128 buckets of a half, with drift times
    below 500."""
    rows = list(range(128)) * (count // 128) + case.rng.sample(range(128), count % 128)
    hits = []
    for row in rows:
        low = case.rng.randint(0, 1)
        layer = ((row >> 3) << 1) | low
        group = ((((row >> 2) & 1) ^ low) << 4) | ((row & 3) << 2) | ((bank - layer) & 3)
        straw = (lane << 9) | (group << 4) | case.rng.randint(0, 15)
        hits.append(hit_word(layer, straw, case.rng.randint(0, 499)))
    return hits


def chain_boundary(case, lane, bank, marker, next_marker):
    """The last data words of `lane` before its marker at `next_marker` hash to one bank, and all but one of them are
    chain inserts, each into a bucket whose slots two earlier hits of the fill have taken."""
    keys = []
    while len(keys) < BOUNDARY_KEYS:
        layer = case.rng.randint(1, 30)
        group = (case.rng.randint(0, 7) << 2) | ((bank - layer) & 3)
        if (layer, group) not in keys:
            keys.append((layer, group))
    early = case.rng.sample(range(marker + 20, next_marker - 60), 2 * len(keys))
    late = list(range(next_marker - BOUNDARY_WORDS, next_marker))
    others = case.rng.sample(late, BOUNDARY_WORDS - BOUNDARY_CHAIN_INSERTS)
    chained = [j for j in late if j not in others]
    targets = early + chained
    for k, j in enumerate(targets):
        layer, group = keys[k % len(keys)]
        straw = (lane << 9) | (group << 4) | case.rng.randint(0, 15)
        case.slots[lane][j] = ("data", hit_word(layer, straw, case.rng.randint(0, 1023)), "")


def full_walks(case, count, first=None, straws=(8, STRAW_MAX - 8)):
    """Seeds of the fullest load: first layer 0 to 3, last layer 31, straw half width 3."""
    seeds = []
    for _ in range(count):
        first_layer = case.rng.randint(0, 3) if first is None else first
        seed, _ = case.track(31 - first_layer, first=first_layer, hit_probability=0.0, straw_low=straws[0],
                             straw_high=straws[1])
        seed.straw_halfwidth = 3
        seeds.append(seed)
    return seeds


def chained_walk(case, chain, straw):
    """A walk of 31 steps from `straw`, moving one straw a layer, and the hits that give the bucket of every step's
    centre a chain of `chain` entries, none of them in its drift window."""
    seed = Seed(0, 0, 0, 31, (straw << 8) | 0x40, 256, 100, 10, 1, 0)
    hits = []
    for step in follow(seed, {}).steps:
        group = step.centre >> 4
        for _ in range(chain + 2):
            hits.append(hit_word(step.layer, (group << 4) | case.rng.randint(0, 15), case.rng.randint(600, 1000)))
    return seed, hits


def stepless_seeds(case, count):
    """Seeds whose last layer equals their first."""
    seeds = []
    for _ in range(count):
        layer = case.rng.randint(0, 31)
        seeds.append(Seed(0, 0, layer, layer, case.rng.randint(0, POSITION_MAX), case.rng.randint(-8192, 8191),
                          case.rng.randint(0, 1023), case.rng.randint(0, 127), case.rng.randint(0, 7),
                          case.rng.randint(0, 1)))
    return seeds


def hold_target():
    return STORE_ENTRIES * ENGINES + LINK_SEEDS


# CASES
def workload(case):
    """Uniformly hashed hits at full lane rate on every lane, and more seeds than the engines can finish."""
    skew = (0, 3, 7, 2)
    length = 401
    index = start_index(case)
    releases = []
    for number in range(1, 9):
        releases.append(release_estimate(case, index, skew))
        seeds, hits = case.tracks(128, 8) if number < 8 else ([], [])
        case.seeds(1, number, seeds, ANY, releases[-1] - 40)
        index = case.timeslice(number, index, length, hits, skew=skew)
    case.op(releases[2] + 50, STEPS_START)
    case.op(releases[7] - 30, STEPS_END, SUSTAINED_STEPS_PER_KCYCLE)

    # Then 512-word timeslices, and long seeds of the open timeslice whenever the seed link is ready, as many as
    # the link can take. A seed that is still not presented shortly before its timeslice closes is left out.
    length = 513
    for number in range(9, 14):
        releases.append(release_estimate(case, index, skew))
        index = case.timeslice(number, index, length, skew=skew)
    for number in range(8, 12):
        seeds = full_walks(case, FULL_LINK_SEEDS)
        opened, closed = releases[number], releases[number + 1]
        case.seeds(1, number, seeds, ANY, opened - 20, offer_until=closed - CLOSE_MARGIN_LOW - 20, waits=True)
    case.op(releases[9] + 50, STEPS_START)
    case.op(releases[12] - 30, STEPS_END, SUSTAINED_STEPS_PER_KCYCLE, 1)
    case.solve()
    case.final_checks(releases[12] + 600, 1, occupancy=True)


def latency(case):
    """One lookup at a time into a quiet table: a slot hit, a first and a second chain entry, an empty window. Then
    full stores while road_ready is low, after which every engine's seventh seed must complete."""
    index = start_index(case)
    hits = []
    slot_targets, first_targets, second_targets = [], [], []
    for p in range(PARTITIONS):
        base = p << 9
        straw = base + 3 * 16 + 8
        hits += [hit_word(5, straw, 500)]
        slot_targets.append((5, straw, 500))
        slot_targets.append((17, base + 15 * 16 + 8, 500))
        straw = base + 7 * 16 + 8
        hits += [hit_word(9, straw, 100), hit_word(9, straw + 1, 200), hit_word(9, straw, 600)]
        first_targets.append((9, straw, 600))
        # The second window matches none of the four hits, so its only result follows the second chain entry
        # whichever order the chain has, which the specification leaves free.
        straw = base + 11 * 16 + 8
        hits += [hit_word(13, straw, 100), hit_word(13, straw - 1, 200), hit_word(13, straw, 650),
                 hit_word(13, straw + 1, 800)]
        second_targets += [(13, straw, 650), (13, straw, 400)]
    # Two hits of one bucket at the same straw distance, the second one exact in drift, take both slots. The
    # held second slot must keep every bit of its drift, or the first one wins the tie on the straw.
    pairs = []
    for p in range(PARTITIONS):
        for group, drift in ((20 + p, 2 * case.rng.randint(50, 450)), (26 + p, 2 * case.rng.randint(50, 450) + 1)):
            centre = (p << 9) + group * 16 + case.rng.randint(1, 14)
            hits += [hit_word(21, centre - 1, drift - 1 if drift & 1 else drift + 1), hit_word(21, centre + 1, drift)]
            pairs.append(Seed(0, 0, 20, 21, centre << 8, 0, drift, 2, 1, 1))
    empty = {bucket_of(17, base) + (p,) for p, base in ((p, (p << 9) + 15 * 16 + 8) for p in range(PARTITIONS))}
    for hit in hits:
        layer, straw, _ = hit_fields(hit)
        if bucket_of(layer, straw) + (straw >> 9,) in empty:
            raise ModelError("latency: the empty window shares a bucket with a stored hit")
    counts = [sum(1 for h in hits if hit_fields(h)[1] >> 9 == p) for p in range(PARTITIONS)]
    index = case.timeslice(1, index, 330, hits, count=max(counts), ordered=True)
    opened = release_estimate(case, index)
    case.timeslice(2, index, 1, count=0)

    # Slot hits and empty windows, then first and then second chain entries. ENGINE_MAX_LATENCY keeps the largest
    # value, so with the phases in this order every engine must read each phase's figure exactly, without a clear.
    # Each window goes to ENGINES seeds in a row, which reach the engines in turn, so each port walks it.
    time = opened + 60
    phases = ((slot_targets, SLOT_LATENCY), (first_targets, SLOT_LATENCY + CHAIN_ENTRY_CYCLES),
              (second_targets, SLOT_LATENCY + 2 * CHAIN_ENTRY_CYCLES))
    for targets, cycles in phases:
        for layer, straw, drift in targets:
            for _ in range(ENGINES):
                case.seeds(1, 1, [Seed(0, 0, layer - 1, layer, straw << 8, 0, drift, 20, 3, 1)], EXACT, time)
                time += 32
        case.op(time + 30, LATENCY_EACH, cycles, cycles, ENGINES)
        time += 30 + apb_cycles([(time, LATENCY_EACH)]) + 40
    for seed in pairs:
        case.seeds(1, 1, [seed], EXACT, time)
        time += 32
    # seeds without steps, whose roads are held back while more seeds follow
    case.ready(time - 10, READY_LOW)
    case.seeds(1, 1, [Seed(0, 0, 7, 7, 300 << 8, 0, 100, 10, 1, 0), Seed(0, 0, 9, 3, 900 << 8, -40, 100, 10, 1, 1),
                      Seed(0, 0, 4, 5, 1300 << 8, 0, 500, 10, 1, 0)], EXACT, time)
    case.ready(time + 80, READY_HIGH)
    # forty seeds without steps in a row while no road can leave, which the engines' stores take all at once
    time += 150
    case.ready(time - 10, READY_LOW)
    stepless = []
    for _ in range(40):
        first = case.rng.randint(0, 31)
        stepless.append(Seed(0, 0, first, case.rng.randint(0, first), case.rng.randint(0, POSITION_MAX),
                             case.rng.randint(-8192, 8191), case.rng.randint(0, 1023), case.rng.randint(0, 127),
                             case.rng.randint(0, 7), case.rng.randint(0, 1)))
    case.seeds(1, 1, stepless, EXACT, time)
    case.taken_by(time + 200, time)
    case.ready(time + 220, READY_HIGH)
    case.op(time + 290, LATENCY_FIGURE)
    checked = time + 290

    # Then timeslice 2 opens with road_ready low, and full walks come back to back. Each engine's slots read its
    # first six seeds, so the write pointer comes round to the first slot's entry while every entry outside the
    # ring is held, and the seed waits there (Engines). No slot is marked, so when road_ready rises, the first slot
    # whose road leaves frees its entry, the pointer steps over the held entries before it, and the slot reads
    # the oldest waiting seed, the seventh of its engine. Seeds reach the engines in turn until the stores are
    # full, so the first 7 x ENGINES seeds are the first seven of every engine, and all must complete. Walks keep
    # the link full up to the close. A pointer that stepped over the held entries without room would mark all six
    # slots, which would then take each new seed into their own entries while the seventh waits at the head.
    case.rng = random.Random(FULL_STORE_RNG)
    since = final_check_cycles(checked)
    index = max(index + 1, start_index(case, since))
    opened = release_estimate(case, index)
    first = opened + 20
    rise = first + max(SEED_INPUT_INTERVAL * hold_target() + HOLD_SLACK_PER_ENGINE * ENGINES + HOLD_SLACK_LINK,
                       WALK_CYCLES + WALK_MARGIN)
    # the first roads leave within a few cycles each, then the seventh seed walks
    open_cycles = rise + 4 * SLOTS * ENGINES + WALK_CYCLES + WALK_MARGIN + 100 - opened
    index = case.timeslice(3, index, math.ceil(open_cycles / RX_PERIOD), count=HOLD_WORDS)
    closed = release_estimate(case, index)
    case.timeslice(4, index, 1, count=0)
    case.ready(opened - 30, READY_LOW)
    case.seeds(1, 2, full_walks(case, (SLOTS + 1) * ENGINES), EXACT, first)
    case.seeds(1, 2, full_walks(case, FULL_STORE_SEEDS * ENGINES), ANY, first,
               offer_until=closed - CLOSE_MARGIN_LOW - 20, waits=True)
    case.ready(rise, READY_HIGH)
    case.solve()
    case.final_checks(checked, 1, until=checked)
    case.apb.pop()
    case.op(checked, CLEAR, mcyc(since))
    case.final_checks(closed + 600, 1, since=since)


def skew(case):
    """Each lane on its own clock phase, with up to 12 lane words of skew that changes between timeslices."""
    skews = [(0, 12, 5, 9), (0, 12, 5, 9), (12, 0, 9, 5), (6, 6, 0, 12), (3, 11, 0, 7), (0, 12, 5, 9), (0, 12, 5, 9)]
    length = 330
    index = start_index(case)
    releases = []
    for number in range(1, 7):
        releases.append(release_estimate(case, index, skews[number - 1]))
        lengths = [length + skews[number][lane] - skews[number - 1][lane] for lane in range(PARTITIONS)]
        seeds, hits = case.tracks(40, (3, 8))
        if number in (3, 4):
            tie_seeds, tie_hits = case.tie_seeds(96)
            seeds += tie_seeds
            hits += tie_hits
        if number in (2, 5):
            edge_seeds, edge_hits = case.edge_seeds(top_layer=31, long_walk=number == 5)
            seeds += edge_seeds
            hits += edge_hits
        if number == 6:
            seeds, hits = [], []
        case.seeds(1, number, seeds, EXACT, releases[-1] - 40)
        case.timeslice(number, index, lengths, hits, skew=skews[number - 1])
        index += length
    checked = releases[-1] + 500

    # Then the minimum timeslice at full lane rate with all 12 words of skew, and lookups at the engines' peak.
    # At seven of the boundaries the last words of one lane before its marker, the latest one, are chain inserts
    # into one bank.
    since = final_check_cycles(checked, occupancy=True)
    index = max(index, start_index(case, since))
    skews = [(0, 12, 5, 9), (12, 0, 9, 5), (3, 12, 0, 7), (7, 0, 12, 3), (0, 9, 4, 12), (12, 5, 0, 8),
             (5, 12, 8, 0), (9, 0, 3, 12)]
    boundaries = {8: (0, 2), 9: (1, 0), 10: (2, 1), 11: (3, 2), 13: (1, 3), 14: (3, 0), 16: (0, 1)}
    length = 320
    phase = []
    for number in range(7, 19):
        phase.append(release_estimate(case, index, skews[number % 8]))
        lengths = [length + skews[(number + 1) % 8][lane] - skews[number % 8][lane] for lane in range(PARTITIONS)]
        seeds, hits = case.tracks(SKEW_LOAD_SEEDS, 8, hit_probability=0.5) if number < 18 else ([], [])
        if number + 1 in boundaries:
            # lookups that walk chains in the same bank while the boundary waits
            lane, bank = boundaries[number + 1]
            bank_seeds, bank_hits = bank_walks(case, lane, bank)
            seeds = seeds[:SKEW_LOAD_SEEDS - len(bank_seeds)] + bank_seeds
            hits = hits + bank_hits
        case.seeds(1, number, seeds, ANY, phase[-1] - 40)
        case.timeslice(number, index, lengths, hits, skew=skews[number % 8])
        if number in boundaries:
            lane, bank = boundaries[number]
            if skews[(number + 1) % 8][lane] != 12:
                raise ModelError(f"skew: lane {lane} does not bring the last marker after timeslice {number}")
            chain_boundary(case, lane, bank, index + skews[number % 8][lane],
                           index + length + skews[(number + 1) % 8][lane])
        index += length
    case.solve()
    case.final_checks(checked, 1, occupancy=True, until=checked)
    case.apb.pop()
    case.op(checked, CLEAR, mcyc(since))
    case.final_checks(phase[-1] + 500, 1, since=since, occupancy=True)


def resets(case):
    """Each reset alone and all together, in traffic, at the minimum length, with an access right after."""
    length = 330
    core_length = 12.9          # 80 ns and a little more
    rx_length = 6.5             # 40 ns and a little more
    index = start_index(case)
    segment = 1
    number = 1
    stale = {}

    def timeslices(count, seeded=True):
        nonlocal index, number
        releases = []
        for _ in range(count):
            releases.append(release_estimate(case, index))
            seeds, hits = case.tracks(12, (3, 6)) if seeded else ([], [])
            case.seeds(segment, number, seeds, EXACT, releases[-1] - 40)
            if seeded:
                stale.setdefault(segment, []).append(hits)
            index = case.timeslice(number, index, length, hits)
            number += 1
        return releases

    def reads(time, count):
        for _ in range(count):
            case.op(time, RD_ID, 0)

    def after_reset(release, gap):
        """The APB read in the first cycle after a reset may still end with PSLVERR. After `gap` idle pclk cycles,
        a read that starts eight cycles or more after the release may not, and neither may a later one."""
        case.op(release, RD_ID, 1)
        case.op(release, RD_ID_GAP, gap, 1 if gap >= 7 else 0)
        case.op(release + 60, RD_ID, 0)

    def after_core_reset(release, gap):
        """The accesses in the first cycle after a core reset: a lane word, a seed and an APB read."""
        nonlocal index, segment
        case.first_after(release)
        after_reset(release, gap)
        segment += 1
        # words go on through the sweep, and the next marker comes after it
        gap_end = max([case.rx_index(lane, release + 400) for lane in range(PARTITIONS)] + [index])
        for lane in range(PARTITIONS):
            for j in range(case.rx_index(lane, release) + 1, gap_end):
                if j not in case.slots[lane]:
                    case.put(lane, j, "data", case.background(lane, layers=(1, 30)))
        index = gap_end
        case.seeds(segment, number, [case.track(3)[0]], EXACT, release)
        # hits of the same epochs before the reset must not come back
        for epoch, hits in enumerate(stale.get(segment - 1, [])[:2]):
            batch = release_estimate(case, index + epoch * length) - 39
            for hit in case.rng.sample(hits, min(6, len(hits))):
                case.probe(segment, number + epoch, hit, batch)

    def core_reset_during_read(releases, sweep, fraction, gap, together=False):
        time = releases[-1] + 250
        reads(time - 150, 3)
        case.op(time, RD_ID, 1)
        assert_time = case.apb_edge(time) + APB_PERIOD * sweep + fraction
        # two seeds of the filling timeslice wait in the seed link when the reset comes, and go with it
        case.seeds(segment, number - 1, case.tracks(2, 3)[0], VOIDED, assert_time - 40)
        case.core_reset(assert_time, core_length)
        if together:
            case.apb_reset(assert_time, core_length)
            for lane in range(PARTITIONS):
                case.rx_reset(lane, assert_time, core_length)
        after_core_reset(assert_time + core_length, gap)

    # core resets alone, swept across the cycles of an APB read
    for sweep, fraction, gap in ((1, 0.3, 12), (2, 0.55, 20), (3, 0.8, 40)):
        start = index
        releases = timeslices(2) + timeslices(1, seeded=False)
        if sweep == 2:
            # lane resets alone, then APB resets alone, in the timeslices after the first core reset
            for lane, fraction_rx in enumerate((0.1, 0.35, 0.6, 0.85)):
                word = start + (lane // 2) * length + 100 + 100 * (lane % 2)
                reset_time = case.rx_time(lane, word) - fraction_rx * RX_PERIOD
                case.rx_reset(lane, reset_time, rx_length)
                case.first_after(reset_time + rx_length, lanes=[lane])
            for sweep_apb, fraction_apb, time, gap_apb in ((0, 0.45, releases[0] + 60, 6),
                                                           (1, 0.2, releases[0] + 250, 7),
                                                           (2, 0.7, releases[1] + 100, 9)):
                reads(time - 60, 1)
                case.op(time, RD_ID, 1)
                reset_time = case.apb_edge(time) + APB_PERIOD * sweep_apb + fraction_apb
                case.apb_reset(reset_time, core_length)
                release = reset_time + core_length
                after_reset(release, gap_apb)
                case.op(release + 70, RD_EQ, RELEASES,
                        lambda seg=segment, at=release + 70: len([f for f in case.model.segments[seg].fills
                                                                  if f.time < at]))
        core_reset_during_read(releases, sweep, fraction, gap)
    # all resets together
    releases = timeslices(2) + timeslices(1, seeded=False)
    core_reset_during_read(releases, 2, 0.4, 8, together=True)
    releases = timeslices(2) + timeslices(1, seeded=False)
    case.solve()
    case.final_checks(releases[-1] + 300, segment)


def late_seeds(case):
    """Seeds that reach the engines as their timeslice closes, and seeds that come after it closed."""
    length = 330
    index = start_index(case)
    releases = []
    plans = {}
    for number in range(1, 7):
        releases.append(release_estimate(case, index))
        seeds, hits = case.tracks(20, (3, 6))
        long_seeds, long_hits = case.tracks(30, 28, top_layer=30)
        plans[number] = (seeds, long_seeds)
        index = case.timeslice(number, index, length, hits + (long_hits[:200] if number == 2 else []))
    early, _ = plans[2]
    case.seeds(1, 2, early, EXACT, releases[1] - 40)
    close_2 = releases[3]
    case.seeds(1, 2, plans[2][1], INCOMPLETE_OR_LATE, close_2 - 45)
    late, _ = case.tracks(10, (2, 5))
    case.seeds(1, 2, late, LATE, close_2 + CLOSE_MARGIN_HIGH + 20)
    older, _ = case.tracks(5, (2, 5))
    case.seeds(1, 1, older, LATE, close_2 + CLOSE_MARGIN_HIGH + 20)
    case.seeds(1, 3, plans[3][0], EXACT, close_2 + CLOSE_MARGIN_HIGH + 30)
    case.seeds(1, 4, plans[4][0], EXACT, releases[4] - 40)
    case.seeds(1, 5, plans[5][0], EXACT, releases[5] - 40)
    case.op(releases[5] + 300, MIN_INCOMPLETE, 1)
    # enough seeds of a closed timeslice to carry SEEDS_LATE past 2^13
    case.late_burst = (8200, 1, releases[5] + 100)
    case.solve()
    case.final_checks(releases[5] + 300, 1)


def idle_buckets(case):
    """Twenty timeslices in which some buckets are written once and then left alone through an epoch wrap."""
    length = 330
    words = 40
    index = start_index(case)
    keys = []
    for p in range(PARTITIONS):
        for layer, group in ((6 + p, 5 + 3 * p), (20 + p, 20 + p)):
            keys.append((layer, (p << 9) + group * 16))
    reserved = set()
    for layer, straw in keys:
        reserved.add(bucket_of(layer, straw) + (straw >> 9,))
    finders = []
    key_hits = {1: [], 2: []}
    for number in (1, 2):
        for layer, straw in keys:
            drifts = case.rng.sample(range(50, 950, 10), 5)
            for k, drift in enumerate(drifts):
                key_hits[number].append(hit_word(layer, straw + case.rng.randint(0, 15), drift))
            target = key_hits[number][-3]
            t_layer, t_straw, t_drift = hit_fields(target)
            finders.append((number, Seed(0, 0, t_layer - 1, t_layer, t_straw << 8, 0, t_drift, 30, 7, 1)))
    releases = []
    for number in range(1, 20):
        releases.append(release_estimate(case, index))
        seeds, hits = case.tracks(6, (3, 6))
        kept = [h for h in hits if bucket_of(*hit_fields(h)[:2]) + (hit_fields(h)[1] >> 9,) not in reserved]
        extra = key_hits.get(number, [])
        index = case.timeslice(number, index, length, kept + extra, count=words, avoid=reserved)
        if number < 19:
            case.seeds(1, number, seeds, EXACT, releases[-1] - 40)
    for number, seed in finders:
        for target in (number, number + 8, number + 16):
            copy = Seed(**{**seed.__dict__})
            case.seeds(1, target, [copy], EXACT, releases[target - 1] - 30, kind="finder")
    case.solve()
    case.final_checks(releases[-1] + 300, 1)


def hot_partition(case):
    """Every seed's window in partition 0 while all four lanes run at full rate."""
    length = 401
    index = start_index(case)
    releases = []
    for number in range(1, 6):
        releases.append(release_estimate(case, index))
        seeds, hits = (case.tracks(120, 6, straw_low=24, straw_high=487, slope_max=1.0, hit_probability=0.45)
                       if number < 5 else ([], []))
        for seed in seeds:
            seed.straw_halfwidth = min(seed.straw_halfwidth, 4)
        case.seeds(1, number, seeds, ANY, releases[-1] - 40)
        index = case.timeslice(number, index, length, hits)
    hot_seeds = len(case.plans)
    checked = releases[-1] + 600

    # Then one bank of partition 1 gets 330 hits a timeslice, at 0.35 words a core cycle, while the seeds of the
    # open timeslice look up that bank. Its insert backlog may make the elastic buffer drop words, but the partition
    # must not miss a release. The other lanes carry 150 hits a timeslice. First one such timeslice with markers
    # within 2 words and 120 seeds that step through the bank, then three with markers within 4 words. Then a
    # burst into the bank holds the hot lane's marker in its elastic buffer past the release timeout, while the
    # other lanes' markers come 12 words earlier.
    lane, bank = 1, 2
    since = final_check_cycles(checked, occupancy=True)
    index = max(index, start_index(case, since))
    phase = []
    plans = [("plain", (0, 0, 0, 0)), ("hot", (1, 0, 2, 1)), ("hot", (3, 0, 4, 2)), ("hot", (2, 0, 1, 4)),
             ("hot", (4, 0, 3, 3)), ("burst", (0, 0, 0, 0)), ("plain", (0, HELD_LEAD, 0, 0)),
             ("last", (0, 0, 0, 0))]
    for number, (kind, skew_here) in enumerate(plans, 6):
        phase.append(release_estimate(case, index, skew_here))
        if kind == "last":
            case.timeslice(number, index, 1, count=0)
            break
        skew_next = plans[number - 5][1]
        length = HOT_BANK_SLOTS + HOT_BANK_GAP if kind == "hot" else 330
        lengths = [length + skew_next[l] - skew_here[l] for l in range(PARTITIONS)]
        counts = [150] * PARTITIONS
        hits = []
        if kind == "hot":
            # the hot lane pauses before its next marker, so that the elastic buffer has room for the marker
            lengths[lane] = HOT_BANK_SLOTS
            counts[lane] = HOT_BANK_HITS
            hits = bank_hits(case, lane, bank, HOT_BANK_HITS)
        elif kind == "burst":
            counts[lane] = 0
        if number == 6:
            seeds, walk_hits = bank_walks(case, lane, bank, count=120)
            hits += walk_hits
        elif number < 10:
            seeds, _ = bank_walks(case, lane, bank, count=80, chained=False, drift=(700, 880))
        else:
            seeds = []
        case.seeds(1, number, seeds, ANY, phase[-1] - 40)
        start = index
        case.timeslice(number, index, lengths, hits, count=counts, skew=skew_here)
        if kind == "hot":
            for j in range(start, start + lengths[lane] + 1):
                entry = case.slots[lane].get(j)
                if entry and entry[0] == "data":
                    case.slots[lane][j] = ("data", entry[1], "overflow")
        elif kind == "burst":
            marker = start + length + skew_next[lane]
            burst = range(marker - HELD_GAP - HELD_BURST, marker - HELD_GAP)
            for j, hit in zip(burst, bank_hits(case, lane, bank, HELD_BURST)):
                case.put(lane, j, "data", hit, "overflow")
        index += length
    checked_second = phase[-1] + 600

    # Then 320-word timeslices at full lane rate in which one lane brings its marker 12 words ahead of the others,
    # while the seeds of the open timeslice walk chains in one bank of that lane's partition. The first lane and
    # the bank change between timeslices, and at every boundary under lookups the first lane's last words are chain
    # inserts into that bank.
    case.rng = random.Random(FIRST_MARKER_RNG)
    since_third = final_check_cycles(checked_second, occupancy=True)
    index = max(index + 1, start_index(case, since_third))
    count = FIRST_MARKER_TIMESLICES
    first = [case.rng.randrange(PARTITIONS) for _ in range(count + 2)]
    banks = [case.rng.randrange(4) for _ in range(count + 2)]
    skews = [tuple(0 if p == lane else HELD_LEAD for p in range(PARTITIONS)) for lane in first]
    length = 320
    third = []
    windows = {}
    for k in range(count + 1):
        number = 14 + k
        third.append(release_estimate(case, index, skews[k]))
        lengths = [length + skews[k + 1][lane] - skews[k][lane] for lane in range(PARTITIONS)]
        seeds, hits = [], []
        if k < count:
            # the seeds of timeslice k are looked up while timeslice k + 1 fills, up to marker k + 2
            seeds, hits = bank_walks(case, first[k + 2], banks[k + 2], count=FIRST_MARKER_SEEDS)
            windows[number] = first[k + 2]
        case.seeds(1, number, seeds, ANY, third[-1] - 40)
        case.timeslice(number, index, lengths, hits, skew=skews[k])
        if 1 <= k < count:
            lane = first[k + 1]
            chain_boundary(case, lane, banks[k + 1], index + skews[k][lane], index + length)
        index += length
    case.solve()
    for plan in case.plans[:hot_seeds]:
        if any(p != 0 for step in plan.walk.steps for p, _, _ in step.requests):
            raise ModelError("hot_partition: a window leaves partition 0")
    for plan in case.plans:
        if plan.kind == "track" and plan.number in windows and any(
                p != windows[plan.number] for step in plan.walk.steps for p, _, _ in step.requests):
            raise ModelError("hot_partition: a window leaves the partition of the first marker")
    case.final_checks(checked, 1, occupancy=True, until=checked)
    case.apb.pop()
    case.op(checked, CLEAR, mcyc(since))
    case.final_checks(checked_second, 1, since=since, occupancy=True, until=checked_second)
    case.apb.pop()
    case.op(checked_second, CLEAR, mcyc(since_third))
    case.final_checks(third[-1] + 600, 1, since=since_third, occupancy=True)


def markers(case):
    """A missing marker, misnumbered ones, a lane reset at its marker, a late one and a jump in numbering."""
    length = 330
    index = start_index(case)
    sent = [1, 2, 3, 4, 5, 6, 7, 8, 9, 14, 15, 16]
    specials = {3: {1: "missing"}, 8: {0: ("late", 40)}}
    # Misnumbered markers: in each of four timeslices only lane p carries the right number, and another lane
    # with a wrong one arrives first, so the number must come from partition p's later arrival.
    first = {}
    for number, right in ((2, 0), (4, 1), (5, 2), (7, 3)):
        specials[number] = {lane: 0x7000 + number for lane in range(PARTITIONS) if lane != right}
        first[number] = (right + 1) % PARTITIONS
    releases = []
    for position, number in enumerate(sent):
        skew = tuple(0 if lane == first.get(number, lane) else 4 for lane in range(PARTITIONS))
        releases.append(release_estimate(case, index, skew))
        seeds, hits = case.tracks(20, (3, 6), top_layer=30) if number != 16 else ([], [])
        lengths = [length - skew[lane] for lane in range(PARTITIONS)]
        markers_here = specials.get(number, {})
        index_next = index + length
        case.timeslice(number, index, lengths, hits, markers=markers_here, skew=skew)
        if number == 6:
            reset_time = case.rx_time(3, index) - 0.2
            case.rx_reset(3, reset_time, 6.5)
        if number == 15:
            # lane 0 leaves its reset one rx_clk cycle before its marker, which the synchronizer still drops
            case.rx_reset(0, case.rx_time(0, index) - RX_PERIOD - 0.3 - 6.5, 6.5)
        if seeds:
            case.seeds(1, number, seeds, EXACT, releases[-1] - 40)
        index = index_next
    checked = max(case.rx_time(lane, index) for lane in range(PARTITIONS)) + 50

    # Then a wrong number on one lane, N + 40 where the others carry N, first with its marker read at once and then
    # with the marker held in the elastic buffer by its partition's own insert backlog: the lane's last data words
    # before the marker all hash to one bank, which the lookups of the open timeslice step through. The lane then
    # idles, so the elastic buffer is fullest while the marker is in it. Last, the same with a shorter backlog and
    # the marker 12 words ahead of the other lanes' markers, so that it leaves the elastic buffer and enters the
    # deskew buffer before its release: its number check waits there for the release.
    lane, bank = BACKLOG_LANE, BACKLOG_BANK
    since = final_check_cycles(checked, occupancy=True)
    index = max(index, start_index(case, since))
    phase = []
    numbers = range(17, 26)
    skews = {number: (0, 1, 2, 1) for number in numbers}
    skews[MISNUMBERED_EARLY] = tuple(0 if l == lane else EARLY_LEAD for l in range(PARTITIONS))
    wrong = (MISNUMBERED, MISNUMBERED_HELD, MISNUMBERED_EARLY)
    walks = (MISNUMBERED_HELD - 2, MISNUMBERED_EARLY - 2)
    backlog = {MISNUMBERED_HELD - 1: BACKLOG_WORDS, MISNUMBERED_EARLY - 1: EARLY_BACKLOG_WORDS}
    idle = {MISNUMBERED_HELD: BACKLOG_IDLE, MISNUMBERED_EARLY: EARLY_IDLE}
    for number in numbers:
        phase.append(release_estimate(case, index, skews[number]))
        if number == numbers[-1]:
            case.timeslice(number, index, 1, count=0, skew=skews[number])
            break
        markers_here = {lane: number + WRONG_NUMBER_STEP} if number in wrong else {}
        lengths = [length + skews[number + 1][l] - skews[number][l] for l in range(PARTITIONS)]
        seeds, hits = [], []
        if number in walks:
            seeds, hits = bank_walks(case, lane, bank, count=BACKLOG_SEEDS)
        elif number in wrong:
            # windows in the other partitions, whose roads show that the release took N
            seeds, hits = case.tracks(20, (3, 6), straw_low=8, straw_high=(lane << 9) - 8, top_layer=30)
        case.seeds(1, number, seeds, ANY if number in walks else EXACT, phase[-1] - 40)
        case.timeslice(number, index, lengths, hits, markers=markers_here, skew=skews[number])
        marker = index + skews[number][lane]
        following = index + length + skews[number + 1][lane]
        if number in backlog:
            words = backlog[number]
            for j, hit in zip(range(following - words, following), bank_hits(case, lane, bank, words)):
                case.slots[lane][j] = ("data", hit, "")
        if number in idle:
            for j in range(marker + 1, marker + 1 + idle[number]):
                del case.slots[lane][j]
        index += length
    case.solve()
    case.final_checks(checked, 1, until=checked)
    case.apb.pop()
    case.op(checked, CLEAR, mcyc(since))
    for number, count in ((MISNUMBERED, 1), (MISNUMBERED_HELD, 2), (MISNUMBERED_EARLY, 3)):
        time = phase[number - numbers[0]] + 100
        low, high = case.model.release_counters(1, since, time)["MARKER_MISMATCHES"]
        if (low, high) != (count, count):
            raise ModelError(f"markers: the model counts {low} to {high} mismatches after release {number}")
        case.op(time, RD_RANGE, MARKER_MISMATCHES, low, high)
    # the elastic buffer held the marker behind the backlog
    case.op(phase[MISNUMBERED_HELD - numbers[0]] + 100, RD_SHOW, partition_register(lane, "ELASTIC_MAX"),
            BACKLOG_ELASTIC, 16)
    case.final_checks(phase[-1] + 300, 1, since=since, occupancy=True)


def backpressure(case):
    """Roads held back across two releases, then across seventeen, while newer hits fill the same half."""
    index = start_index(case)
    releases = []
    stalled = {1: None, 5: None}
    for number in stalled:
        stalled[number] = case.tracks(60, 16, recentre=0, top_layer=30)[0]
    windows = {}
    for number, seeds in stalled.items():
        windows[number] = []
        for seed in seeds:
            walk = follow(seed, {})
            for step in walk.steps:
                windows[number].append(hit_word(step.layer, step.centre, seed.drift_centre))
    case.ready(0, READY_RANDOM)
    for number in range(1, 25):
        releases.append(release_estimate(case, index))
        # newer timeslices carry hits in the windows of the held seeds, most of all the one of the same epoch
        if number <= 4:
            length, count = 330, None
            contamination = case.rng.sample(windows[1], 240) if number >= 2 else []
        else:
            length, count = 330, 60
            contamination = case.rng.sample(windows[5], 200 if number == 21 else 40) if number > 5 else []
        own = stalled.get(number)
        # fills that are open while the roads are held get no other seeds
        seeds, hits = (own, []) if own else case.tracks(10, (3, 6)) if number in (4, 22, 23) else ([], [])
        trimmed = []
        limit = (length - 1 if count is None else count) - 20
        for hit in contamination + hits:
            lane = hit_fields(hit)[1] >> 9
            if sum(1 for h in trimmed if hit_fields(h)[1] >> 9 == lane) < limit:
                trimmed.append(hit)
        case.timeslice(number, index, length, trimmed, count=count)
        if number < 24:
            case.seeds(1, number, seeds, ANY if own else EXACT, releases[-1] - 40)
        index += length
    case.ready(releases[1] - 30, READY_LOW)
    case.ready(releases[3] + 50, READY_RANDOM)
    case.op(releases[3] + 400, MIN_INCOMPLETE, 30)
    case.ready(releases[5] - 30, READY_LOW)
    case.ready(releases[21] + 50, READY_RANDOM)
    case.op(releases[21] + 600, MIN_INCOMPLETE, 60)
    case.solve()
    case.final_checks(releases[-1] + 300, 1)


def limits(case):
    """Timeslices at the edges of the stated range: the minimum length under lookups on every bank, the most hits
    a lane may carry, three lanes far beyond that, whose fills overflow their partitions' pools, and a burst into one
    bank that overflows its lane's elastic buffer."""
    index = start_index(case)
    releases = []

    # minimum length, with the lookups of timeslice 1 on every bank while timeslice 2 fills
    releases.append(release_estimate(case, index))
    load, hits = case.tracks(120, 8)
    case.seeds(1, 1, load, ANY, releases[-1] - 40)
    index = case.timeslice(1, index, 320, hits)
    releases.append(release_estimate(case, index))
    seeds, hits = case.tracks(40, (3, 6))
    case.seeds(1, 2, seeds, EXACT, releases[-1] - 40)
    index = case.timeslice(2, index, 320, hits)

    # lanes 0, 2 and 3 far beyond 512 hits, lane 1 within it; the partitions that overflow without recentring.
    # Scrub writes land in the overflowing fills, so a bucket that a scrub has emptied must still count as empty.
    releases.append(release_estimate(case, index))
    seeds, hits = case.tracks(20, (3, 6), straw_low=8, straw_high=503, recentre=0)
    more, more_hits = case.tracks(20, (3, 6), straw_low=1544, straw_high=STRAW_MAX - 8, recentre=0)
    others, other_hits = case.tracks(20, (3, 6), straw_low=520, straw_high=1015)
    third, third_hits = case.tracks(20, (3, 6), straw_low=1032, straw_high=1527, recentre=0)
    case.seeds(1, 3, seeds + more + others + third, EXACT, releases[-1] - 40)
    overflow_start = index
    index = case.timeslice(3, index, 860, hits + more_hits + other_hits + third_hits, count=[None, 400, None, None])
    case.overflow.add((1, 3))
    suspects = []
    deepest = []
    for lane in (0, 2, 3):
        lane_hits = [value for j, (kind, value, _) in sorted(case.slots[lane].items())
                     if overflow_start < j < index and kind == "data"]
        kept, droppable, dropped = pool_fill(lane_hits)
        if dropped < 20:
            raise ModelError(f"limits: timeslice 3 drops only {dropped} hits of lane {lane}")
        suspects += case.rng.sample(droppable, 12) + case.rng.sample([h for h in lane_hits if h in kept][-200:], 4)
        buckets = {}
        for hit in lane_hits:
            buckets.setdefault(bucket_of(*hit_fields(hit)[:2]), []).append(hit)
        deepest += sorted(buckets.values(), key=len, reverse=True)[:2]

    # the most hits a lane may carry, then the minimum length in the half that overflowed, with new chains in
    # the deepest buckets of the overflowed fills
    chained = []
    finders = []
    for bucket_hits in deepest:
        layer, straw, _ = hit_fields(bucket_hits[0])
        drifts = case.rng.sample(range(40, 1000, 20), 4)
        planted = [hit_word(layer, (straw & ~15) | case.rng.randint(0, 15), drift) for drift in drifts]
        chained += planted
        for target in planted[2:]:
            t_layer, t_straw, t_drift = hit_fields(target)
            finders.append(Seed(0, 0, t_layer - 1, t_layer, t_straw << 8, 0, t_drift, 4, 0, 1))
    for number, length, extra in ((4, 513, []), (5, 320, chained)):
        releases.append(release_estimate(case, index))
        seeds, hits = case.tracks(30, (3, 6))
        if number == 5:
            seeds += finders
        case.seeds(1, number, seeds, EXACT, releases[-1] - 40)
        for hit in suspects:
            case.probe(1, number, hit, releases[-1] - 40)
        index = case.timeslice(number, index, length, hits + extra)

    # lane 0 sends 240 words into bank 0, at most one in two cycles, then falls silent until its backlog is
    # written; the timeslice gets no seeds
    releases.append(release_estimate(case, index))
    burst = 240
    case.timeslice(6, index, 441, count=[0, 200, 200, 200])
    for k in range(burst):
        layer = case.rng.randint(0, 31)
        group = (case.rng.randint(0, 7) << 2) | (-layer & 3)
        case.put(0, index + 1 + k, "data", hit_word(layer, group * 16 + case.rng.randint(0, 15),
                                                   case.rng.randint(0, 1023)), "overflow")
    case.full_drops[(1, 0)] = burst // 3 - 60
    index += 441

    # Then a hot spot: while timeslice 7 is open, lane 2 sends hits of one bank at full lane rate for all of
    # timeslice 8 but its last words, so partition 2 stays urgent up to the close. Eight one-step seeds of timeslice
    # 7, two for each engine, look up that bank and the others of partition 2, each in a bucket without a chain.
    releases.append(release_estimate(case, index))
    targets = []
    for k in range(HOT_SPOT_SEEDS):
        bank = HOT_SPOT_BANK if k % 2 == 0 else (HOT_SPOT_BANK + 1 + (k // 2) % 3) & 3
        while True:
            layer = case.rng.randint(1, 30)
            group = (case.rng.randint(0, 7) << 2) | ((bank - layer) & 3)
            straw = (HOT_SPOT_LANE << 9) | (group << 4) | case.rng.randint(4, 11)
            if bucket_of(layer, straw) not in [bucket_of(t[0], t[1]) for t in targets]:
                break
        drift = case.rng.randint(600, 1000)
        targets.append((layer, straw, drift))
    planted = [hit_word(layer, straw + offset, drift - 10 * offset) for layer, straw, drift in targets
               for offset in (0, 1)]
    reserved = {bucket_of(layer, straw) + (HOT_SPOT_LANE,) for layer, straw, _ in targets}
    case.timeslice(7, index, 330, planted, count=[200, 200, 200, 200], avoid=reserved)
    index += 330
    opened_hot = release_estimate(case, index)
    releases.append(opened_hot)
    length = HOT_SPOT_WORDS + HOT_SPOT_GAP + 1
    case.timeslice(8, index, length, count=[250, 250, 0, 250])
    for j, hit in zip(range(index + 1, index + 1 + HOT_SPOT_WORDS),
                      bank_hits(case, HOT_SPOT_LANE, HOT_SPOT_BANK, HOT_SPOT_WORDS)):
        case.put(HOT_SPOT_LANE, j, "data", hit, "overflow")
    # the bank merges at most one hit in two cycles, and the buffers hold 36 words, up to the release and after it
    case.full_drops[(1, HOT_SPOT_LANE)] = HOT_SPOT_WORDS - int(0.5 * 4 / 3 * length) - 36 - 20
    hot_seeds = [Seed(0, 0, layer - 1, layer, straw << 8, 0, drift, 20, 2, 0) for layer, straw, drift in targets]
    case.seeds(1, 7, hot_seeds, EXACT, opened_hot + HOT_SPOT_SEED_DELAY)
    index += length
    releases.append(release_estimate(case, index))
    case.timeslice(9, index, 1, count=0)
    case.solve()

    banks = set()
    for plan in case.plans:
        if plan.number == 1:
            for step in plan.walk.steps:
                for p, start, _ in step.requests:
                    banks.add((p, bucket_of(step.layer, start)[0]))
    if len(banks) < 4 * PARTITIONS:
        raise ModelError(f"limits: the lookups of timeslice 1 reach only {len(banks)} banks")
    fill = case.fill(1, 3)
    if not all(fill.pool_drops(p) for p in (0, 2, 3)) or fill.pool_drops(1):
        raise ModelError("limits: the pools overflow elsewhere than in partitions 0, 2 and 3")
    if not any(plan.mode == SUBSET for plan in case.plans):
        raise ModelError("limits: no window of timeslice 3 holds a hit that the pool may drop")
    case.final_checks(releases[-1] + 600, 1, occupancy=True, queue_full={0: 1})


def apb(case):
    """Every register, the counter clear, unmapped addresses, and transfers while the core is in reset."""
    core_release = 150.3
    case.core_resets = [(0.0, core_release)]
    case.control = [event for event in case.control if event[1] != CORE_RESET] + [(core_release, CORE_RESET, 1)]
    case.op(30, RD_ERR, ID)
    case.op(30, WR_ERR, CONTROL, 1)
    case.op(30, RD_ERR, STATUS)
    index = start_index(case, core_release + 420)
    releases = []
    for number in range(1, 3):
        releases.append(release_estimate(case, index))
        seeds, hits = case.tracks(15, (3, 6))
        case.seeds(1, number, seeds, EXACT, releases[-1] - 40)
        case.timeslice(number, index, 330, hits)
        if number == 2:
            # words outside their lane's straw range
            for lane in range(PARTITIONS):
                for k in range(5):
                    other = (lane + 1 + k % 3) & 3
                    straw = (other << 9) | case.rng.randint(0, 511)
                    case.slots[lane][index + 40 + 30 * k] = ("data", hit_word(case.rng.randint(1, 30), straw, 77), "")
        index += 330

    # One key of partition 1 gets 102 hits and one of partition 2 gets 130, whose chain takes all 128 pool entries
    # of the half. A hit comes every six lane cycles, which leaves the bank time for each chain insert.
    releases.append(release_estimate(case, index))
    case.timeslice(3, index, 330, count=[None, 0, 0, None])
    chains = {}
    for lane, count, layer, group in ((1, 102, 12, 9), (2, 130, 17, 22)):
        for k in range(count):
            straw = (lane << 9) | (group << 4) | case.rng.randint(0, 15)
            case.put(lane, index + 6 + 6 * k, "data", hit_word(layer, straw, case.rng.randint(0, 499)))
        chains[lane] = Seed(0, 0, layer - 1, layer, ((lane << 9) | (group << 4) | 8) << 8, 0, 900, 20, 3, 0)
    case.overflow.add((1, 3))
    index += 6 * 130 + 10
    quiet = releases[-1] + 4 / 3 * (6 * 130 + 10) + 60
    marker = start_index(case, quiet + 6800)
    opened = release_estimate(case, marker)
    case.timeslice(4, marker, 1, count=0)
    case.seeds(1, 3, [chains[1]], EXACT, opened + 40)
    case.seeds(1, 3, [chains[2]], EXACT, opened + 500)

    # Then every engine gets two walks of 31 empty layers of partition 1, which take slots 0 and 1, and a seed whose
    # window splits at the start of the 128-entry chain's group. Slot 2's second request walks the chain, so only its
    # latency reaches 255, while the results of the other two slots come in.
    held = opened + 1200
    chain_bucket = bucket_of(12, (1 << 9) | (9 << 4))
    groups = [g for g in range(2, 30) if all(bucket_of(layer, (1 << 9) | (g << 4)) != chain_bucket
                                              for layer in range(1, 32))]
    walks = [Seed(0, 0, 0, 31, ((1 << 9) | (group << 4) | 8) << 8, 0, 100 + 90 * k, 20, 1, 0)
             for k, group in enumerate(groups[::3][:2 * ENGINES])]
    splits = [Seed(0, 0, 16, 17, ((2 << 9) | (22 << 4) | 1) << 8, 0, 900, 20, 3, 0) for _ in range(ENGINES)]
    case.seeds(1, 3, walks + splits, EXACT, held + 60)

    # Last, timeslice 5 holds a 100-entry chain in every partition, and each engine walks one of them with a
    # window that matches none, while the lane puts chain inserts of timeslice 6 into the other half of the pool
    contended = start_index(case, held + 1300)
    case.timeslice(5, contended, 1, count=0)
    walked = []
    for lane in range(PARTITIONS):
        layer, group = CONTENDED_KEYS[lane]
        for k in range(102):
            straw = (lane << 9) | (group << 4) | case.rng.randint(0, 15)
            case.put(lane, contended + 6 + 6 * k, "data", hit_word(layer, straw, case.rng.randint(0, 499)))
        walked.append(Seed(0, 0, layer - 1, layer, ((lane << 9) | (group << 4) | 8) << 8, 0, 900, 20, 3, 0))
    following = contended + 6 * 102 + 10
    opened_last = release_estimate(case, following)
    case.timeslice(6, following, 1, count=0)
    first_insert = case.rx_index(0, opened_last + CONTENDED_START)
    for lane in range(PARTITIONS):
        layer, group = INSERT_KEYS[lane]
        walked_layer, walked_group = CONTENDED_KEYS[lane]
        if bucket_of(layer, group << 4)[0] == bucket_of(walked_layer, walked_group << 4)[0]:
            raise ModelError("apb: the chain inserts share a bank with the walked bucket")
        for k in range(2 + CONTENDED_INSERTS):
            straw = (lane << 9) | (group << 4) | case.rng.randint(0, 15)
            case.put(lane, first_insert + CONTENDED_SPACING * (k - 2), "data",
                     hit_word(layer, straw, case.rng.randint(0, 1023)))
    case.seeds(1, 5, walked, EXACT, opened_last + 40)
    case.solve()
    for p in range(PARTITIONS):
        if (pool_entries_used(case.fill(1, 5).hits[p]) != 100
                or pool_entries_used(case.fill(1, 6).hits[p]) != CONTENDED_INSERTS):
            raise ModelError(f"apb: timeslices 5 and 6 of partition {p} do not take 100 and "
                             f"{CONTENDED_INSERTS} pool entries")
    if pool_entries_used(case.fill(1, 3).hits[2]) != 128 or pool_entries_used(case.fill(1, 3).hits[1]) != 100:
        raise ModelError("apb: the chains of timeslice 3 do not take 128 and 100 pool entries")
    case.op(quiet, WAIT_QUIET)
    for p in range(PARTITIONS):
        for register in (12, 13 + 6 * p, 31):
            case.op(quiet, RD_EQ, partition_register(p, register), 0)
    for address in (0x028, 0x02C, 0x0FC, 0x300, 0x37C, 0x3FC, 0x800, 0xFFC):
        case.op(quiet, RD_ERR, address)
    case.op(quiet, ENGINES_CHECK, 2, 0)
    case.op(quiet, WR_ERR, 0x028, 0xFFFFFFFF)
    case.op(quiet, RD_EQ, CONTROL, 0)
    case.op(quiet, WR_ANY, ID, 0)
    case.op(quiet, WR_ANY, RELEASES, 0)
    case.op(quiet, WR_ANY, partition_register(1, "WORDS_INSERTED"), 0)
    case.final_checks(quiet, 1, occupancy=True, until=quiet)
    final = case.apb.pop()
    case.op(quiet, CLEAR)
    case.op(quiet, RD_EQ, CONTROL, 0)
    for address in (RELEASES, TIMEOUT_RELEASES, MARKER_MISMATCHES, SEEDS_ACCEPTED, SEEDS_LATE, ROADS,
                    ROADS_INCOMPLETE):
        case.op(quiet, RD_EQ, address, 0)
    fill = case.fill(1, 2)
    case.op(quiet, RD_EQ, STATUS, (fill.number << 16) | (fill.epoch << 4) | 1)
    for p in (0, 3):
        for register, value in enumerate((0, 0, 0, 0, 0, 0, 0, 16, 0, 0, 0, 0)):
            case.op(quiet, RD_EQ, partition_register(p, register), value)
    case.op(quiet, ENGINES_CHECK, 1, 0)
    if quiet + apb_cycles([op for op in case.apb if op[0] >= quiet]) + CHECKPOINT_MARGIN > opened - 30:
        raise ModelError("apb: timeslice 4 is released before the checks after the clear end")
    # With the counters cleared, the walk of the 100-entry chain reads its latency and the longer walk the most that
    # 8 bits show
    case.op(opened + 400, LATENCY_RANGE, 200, 254)
    case.op(opened + 1000, LATENCY_RANGE, 255, 255)
    case.op(held, CLEAR)
    case.op(held + 1100, LATENCY_EACH, 255, 255, ENGINES)
    # Each chain insert writes the pool once, and a lookup that loses a cycle to the insert side wins the next one,
    # so a contended walk takes at most one cycle more per chain insert and one for its bucket read
    case.op(held + 1100, CLEAR)
    case.op(opened_last + 700, LATENCY_EACH, CONTENDED_WALK, CONTENDED_WALK + CONTENDED_INSERTS + 1, ENGINES)
    case.apb.append(final)


def seed_holds(case):
    """While no road leaves, the block holds 64 x ENGINES + 4 seeds: in an open timeslice, in one that opens with
    road_ready low, after a release that finds retired roads waiting, and in an open timeslice whose stores hold
    long walks that slots have followed to their roads."""
    index = start_index(case)
    index = case.timeslice(1, index, 330, count=HOLD_WORDS)
    opened = release_estimate(case, index)
    case.timeslice(2, index, 1, count=0)

    # While no road leaves, every engine takes seeds until its store holds 64. One walk of 31 steps per engine
    # holds the first store entry in slot 0, and seeds without steps follow whenever the link is ready, with
    # road_ready low from HOLD_FALL cycles on. Timeslice 1 stays open.
    start = opened + 60
    rise = start + HOLD_FALL + HOLD_CYCLES
    case.seeds(1, 1, full_walks(case, ENGINES, first=0), EXACT, start)
    # more than the engines can take: all that the stores hold, and all that leave as roads before the fall
    case.seeds(1, 1, stepless_seeds(case, hold_target() + HOLD_FALL // SEED_INPUT_INTERVAL + 50), EXACT, start,
               offer_until=rise - 10)
    case.ready(start + HOLD_FALL, READY_LOW)
    case.hold(start + HOLD_FALL + 5, rise - 5)
    case.ready(rise, READY_HIGH)

    # Then a release that finds the stores full of retired roads. Timeslice 2 opens with road_ready low and takes
    # 64 x ENGINES + 4 seeds with steps, and its close retires them. road_ready is high for a while after that
    # release, while seeds of timeslice 3 without steps come in, and the retired roads leave last, so many still
    # wait at the close of timeslice 3. Seeds of timeslice 4 without steps follow with road_ready low.
    open_cycles = (apb_cycles([(0, HOLD_START)]) + SEED_INPUT_INTERVAL * hold_target()
                   + HOLD_SLACK_PER_ENGINE * ENGINES + HOLD_SLACK_LINK + 120)
    index = max(index + 1, start_index(case, rise + 1000))
    opened = release_estimate(case, index)
    index = case.timeslice(3, index, math.ceil(open_cycles / RX_PERIOD), count=HOLD_WORDS)
    closed = release_estimate(case, index)
    index = case.timeslice(4, index, 330, count=HOLD_WORDS)
    last = release_estimate(case, index)
    case.timeslice(5, index, 1, count=0)
    case.ready(opened - 30, READY_LOW)
    case.seeds(1, 2, full_walks(case, hold_target()), ANY, opened - 20, waits=True)
    case.hold(opened + 30, closed - 20)
    case.ready(closed + 30, READY_HIGH)
    case.ready(closed + 30 + HOLD_RELEASE_WINDOW, READY_LOW)
    case.seeds(1, 3, stepless_seeds(case, int(last - closed) // SEED_INPUT_INTERVAL + 40), ANY, closed - 10,
               offer_until=last - CLOSE_MARGIN_LOW - 20, waits=True)
    case.seeds(1, 4, stepless_seeds(case, hold_target() + 40), EXACT, last - 10, offer_until=last + HOLD_CYCLES - 10)
    case.hold(last + 60, last + HOLD_CYCLES - 5)
    case.ready(last + HOLD_CYCLES, READY_HIGH)

    # Last, in timeslice 4 with road_ready high, walks of 31 steps come back to back until the link refuses them.
    # The stores reach 64 entries about 2 x 64 x ENGINES cycles after the first seed (Throughput). That is before
    # the first walks end at two engines and after it at four, where six more seeds per engine then take the
    # entries of the first roads. No seed comes until the walks that the slots hold at the refusal have ended
    # and their roads have left, and 100 cycles more. Then road_ready falls, and seeds without steps must fill
    # every store to 64 again, since the write pointer stops only at an entry that a slot holds (Engines). A
    # road reaches the road link's register only when a walk ends, so the hold starts a walk after the fall.
    start = last + HOLD_CYCLES + HOLD_DRAIN
    walks = hold_target() - 1
    if SEED_INPUT_INTERVAL * STORE_ENTRIES * ENGINES > WALK_CYCLES:
        walks += SLOTS * ENGINES
    fall = start + SEED_INPUT_INTERVAL * walks + WALK_CYCLES + WALK_MARGIN + 100
    rise = fall + HOLD_CYCLES
    case.seeds(1, 4, full_walks(case, walks, first=0), EXACT, start)
    case.ready(fall, READY_LOW)
    case.seeds(1, 4, stepless_seeds(case, hold_target() + 40), EXACT, fall + 1, offer_until=rise - 10)
    case.hold(fall + WALK_CYCLES + WALK_MARGIN, rise - 5)
    case.ready(rise, READY_HIGH)
    case.solve()
    # the long walks left in the stores end six at a time per engine
    case.final_checks(rise + math.ceil(STORE_ENTRIES / SLOTS) * (WALK_CYCLES + WALK_MARGIN), 1)


def store_walks(case):
    """Full walks of one long timeslice, offered from just after its open while road_ready stays high. The stores
    fill and their write pointers reach the entries of the first walks, and after the last seed every walk must
    still complete before the close. Then short walks of a timeslice whose open finds the retired roads of the
    one before still waiting, with road_ready high about one cycle in five, must all complete. Then full walks
    offered back to back keep every store full for most of a timeslice, and all must complete before its close.
    Then a slot whose walk a close cut, and whose entry the write pointer stepped over, moves a seed of the next
    timeslice, which must complete. Last, a free slot with a placeholder must take up work while the ring ends
    with another slot's placeholder, so that the only waiting walk completes before the close."""
    index = start_index(case)
    index = case.timeslice(1, index, 330, count=HOLD_WORDS)
    opened = release_estimate(case, index)
    index = case.timeslice(2, index, 6000, count=HOLD_WORDS)
    closed = release_estimate(case, index)
    index = case.timeslice(3, index, 330, count=HOLD_WORDS)
    case.timeslice(4, index, 1, count=0)
    case.seeds(1, 1, full_walks(case, 70 * ENGINES), EXACT, opened + 20)
    checked = closed + 1500

    # Then timeslice 5 opens with road_ready low and takes RETIRED_WALKS seeds of 31 steps per engine, one every
    # two cycles, six walking and the rest waiting in the store. It is open for about 255 cycles, less than the
    # 279 that 31 steps of nine cycles take, so its close retires all of them. Timeslice 6 opens at once with
    # SHORT_WALKS seeds of 2 to 4 steps per engine, and from then on road_ready is high for single cycles about
    # one in READY_GAP. Each slot walks two of them at about 12.7 cycles a step. The first walk's road waits for
    # at most one retired road of its engine, so 14 roads go on the link per round, and both walks end about
    # 12 + 51 + 14 x READY_GAP + 11 + 51 = 195 cycles after the release. Timeslice 6 is open for about 520. The
    # retired roads and the first walks' roads take (RETIRED_WALKS + 6) x ENGINES x READY_GAP = 620 cycles of
    # the link, so second walks that wait for the retired roads to leave end incomplete.
    since = final_check_cycles(checked)
    index = max(index + 1, start_index(case, since))
    index = case.timeslice(5, index, 330, count=HOLD_WORDS)
    retired_open = release_estimate(case, index)
    short_seeds, short_hits = case.tracks(SHORT_WALKS * ENGINES, (2, 4))
    index = case.timeslice(6, index, RETIRED_OPEN, short_hits, count=HOLD_WORDS)
    short_open = release_estimate(case, index)
    index = case.timeslice(7, index, SHORT_OPEN, count=HOLD_WORDS)
    short_close = release_estimate(case, index)
    case.timeslice(8, index, 1, count=0)
    case.ready(retired_open - 30, READY_LOW)
    case.seeds(1, 5, full_walks(case, RETIRED_WALKS * ENGINES, first=0), ANY, retired_open - 20)
    case.seeds(1, 6, short_seeds, EXACT, short_open - 20)
    sparse_ready(case, short_open, short_close + 20)
    drained = short_close + 1000

    # Then timeslice 9 opens with road_ready high and takes ROOM_WALKS seeds of 28 to 31 steps per engine,
    # offered back to back. The stores hold 64 each about 2 x 64 x ENGINES cycles after the open, before the
    # first walks end, so from then on the write pointer keeps reaching entries that slots hold while every
    # entry outside the ring is held, and it must wait there (Engines). The walks need 100 x 29.4 / 6 = 490 steps
    # per slot, at about 11.4 cycles a step (two engines and 64 words a lane, below the 12.7 of full lane rate)
    # about 5600 cycles, and every slot stays busy until the store runs dry, whatever the order. The last seed
    # is taken about 2200 cycles after the open. Timeslice 9 is open for about 5800 cycles. A write pointer that
    # stepped over held entries without room would mark all six slots, so the oldest 58 seeds per engine wait
    # at the head behind claims until the last seed, and then each walk vacates its entry and a slot reads and
    # drops every vacated entry at the head. That costs the slots about 370 cycles, and the last walks end
    # incomplete.
    room_since = final_check_cycles(drained)
    room_seeds = full_walks(case, ROOM_WALKS * ENGINES)
    index = max(index + 1, start_index(case, room_since))
    index = case.timeslice(9, index, 330, count=HOLD_WORDS)
    room_open = release_estimate(case, index)
    index = case.timeslice(10, index, ROOM_OPEN, count=HOLD_WORDS)
    room_close = release_estimate(case, index)
    case.timeslice(11, index, 1, count=0)
    case.seeds(1, 9, room_seeds, EXACT, room_open + 20)
    roomed = room_close + 1500

    # Then timeslice 12 opens with road_ready high and takes one full walk per engine and CUT_STEPLESS seeds
    # without steps per engine, whose roads leave at once. It closes about 200 cycles after it opens, with the
    # full walks at about layer 17, so the close cuts them. road_ready falls just before the close, so each cut
    # road waits in its engine's read registers, and no slot reads the store until road_ready rises (Engines).
    # Meanwhile each engine writes MOVED_SEEDS seeds of timeslice 13. Its write pointer reaches the cut walk's
    # entry 63 writes after it, with free entries beyond, so it steps over it, and the entry becomes a
    # placeholder. Once road_ready rises, the cut road leaves, so that slot is free with its placeholder in the
    # ring, and the other five slots take the oldest seeds of timeslice 13. No seed comes after that, so the slot
    # moves the newest seed. That seed is of the open timeslice, so its walk must not end as retired: every road
    # of timeslice 13 must complete.
    cut_walks = full_walks(case, ENGINES, first=0)
    cut_stepless = stepless_seeds(case, CUT_STEPLESS * ENGINES)
    moved_seeds, moved_hits = case.tracks(MOVED_SEEDS * ENGINES, MOVED_STEPS)
    moved_since = final_check_cycles(roomed)
    index = max(index + 1, start_index(case, moved_since))
    index = case.timeslice(12, index, 330, count=HOLD_WORDS)
    cut_open = release_estimate(case, index)
    index = case.timeslice(13, index, CUT_OPEN, moved_hits, count=CUT_OPEN - 10)
    cut_close = release_estimate(case, index)
    index = case.timeslice(14, index, MOVED_OPEN, count=HOLD_WORDS)
    moved_close = release_estimate(case, index)
    case.timeslice(15, index, 1, count=0)
    case.seeds(1, 12, cut_walks, ANY, cut_open + 20)
    case.seeds(1, 12, cut_stepless, EXACT, cut_open + 24)
    case.ready(cut_close - 30, READY_LOW)
    case.seeds(1, 13, moved_seeds, EXACT, cut_close + 5)
    case.ready(cut_close + MOVED_HOLD, READY_HIGH)
    moved = moved_close + 400

    # Last, timeslice 16 opens with road_ready high, and each engine gets, back to back: six walks of
    # EARLY_STEPS steps, which take every slot, a full walk (the first walk) and a walk whose every bucket holds
    # a chain of HELD_CHAIN entries (the held walk), which wait until the short walks end, then IDLE_STEPLESS
    # seeds without steps, four full walks, and a walk with chains of WAITING_CHAIN entries (the waiting walk).
    # The write pointer then reaches the first walk's entry, 63 writes after it, while both walks still run, so
    # it steps over both entries and stops at a free one. The ring then ends with the held walk's placeholder,
    # and the waiting walk is the only seed left at the head once the four full walks have started. The first
    # walk ends about 100 cycles after the step, and 350 cycles or more before any other walk of its engine. No
    # seed comes, so its slot, free with its placeholder in the ring, must take up work within about 15 cycles:
    # it retracts the held walk's placeholder and its own and reads at the head, or moves the waiting walk
    # (Engines). A step over the held entry after each retract would put the placeholder back every second cycle
    # and keep the slot idle until another walk of its engine ends, and the waiting walk would end incomplete.
    # The held walk takes about 700 cycles and the waiting walk about 500. The chained walks look up partitions
    # 0 and 1 and partition 2, the others partition 3, so that no walk waits behind a chain in a lookup port.
    # Every road of timeslice 16 must complete before its close.
    held_seed, held_hits = chained_walk(case, HELD_CHAIN, 496)
    waiting_seed, waiting_hits = chained_walk(case, WAITING_CHAIN, 1224)
    upper = (1544, STRAW_MAX - 8)
    early = [case.track(EARLY_STEPS, first=31 - EARLY_STEPS, hit_probability=0.0, straw_low=upper[0],
                        straw_high=upper[1])[0] for _ in range(SLOTS * ENGINES)]
    first_walks = full_walks(case, ENGINES, first=0, straws=upper)
    idle_stepless = stepless_seeds(case, IDLE_STEPLESS * ENGINES)
    last_walks = full_walks(case, (SLOTS - 2) * ENGINES, first=0, straws=upper)
    idle_since = final_check_cycles(moved)
    index = max(index + 1, start_index(case, idle_since))
    index = case.timeslice(16, index, 330, held_hits + waiting_hits, count=IDLE_WORDS)
    idle_open = release_estimate(case, index)
    index = case.timeslice(17, index, IDLE_OPEN, count=HOLD_WORDS)
    idle_close = release_estimate(case, index)
    case.timeslice(18, index, 1, count=0)
    start = idle_open + 20
    case.seeds(1, 16, early, EXACT, start)
    case.seeds(1, 16, first_walks, EXACT, start)
    case.seeds(1, 16, [replace(held_seed) for _ in range(ENGINES)], EXACT, start)
    case.seeds(1, 16, idle_stepless, EXACT, start)
    case.seeds(1, 16, last_walks, EXACT, start)
    case.seeds(1, 16, [replace(waiting_seed) for _ in range(ENGINES)], EXACT, start)
    idled = idle_close + 400

    case.solve()
    case.final_checks(checked, 1, until=checked)
    case.apb.pop()
    case.op(checked, CLEAR, mcyc(since))
    case.final_checks(drained, 1, since=since, until=drained)
    case.apb.pop()
    case.op(drained, CLEAR, mcyc(room_since))
    case.final_checks(roomed, 1, since=room_since, until=roomed)
    case.apb.pop()
    case.op(roomed, CLEAR, mcyc(moved_since))
    case.final_checks(moved, 1, since=moved_since, until=moved)
    case.apb.pop()
    case.op(moved, CLEAR, mcyc(idle_since))
    case.final_checks(idled, 1, since=idle_since)


def sparse_ready(case, start, end):
    """road_ready high for single cycles at random gaps of READY_GAP cycles on average from `start`, and high
    from `end` on."""
    time = math.floor(start) + 0.25
    while time + 1 < end:
        case.ready(time, READY_HIGH)
        case.ready(time + 1, READY_LOW)
        time += case.rng.randint(READY_GAP - 2, READY_GAP + 2)
    case.ready(end, READY_HIGH)


def scan_mode(case):
    """Test mode with the lane clocks and pclk held still. Every clock root is then core_clk and every reset
    synchronizer passes its pin, so each lane takes a word in the first core cycle after the resets end, and the
    words that reach the deskew buffers during the clearing sweep are counted there."""
    case.test_mode = True
    words = 120
    # lane entry i is sampled at the core_clk edge i + 1.5
    first = math.ceil(INITIAL_RELEASE - 1.5)
    for lane in range(PARTITIONS):
        case.put(lane, first, "marker", 1)
        for k in range(words):
            case.put(lane, first + 1 + k, "data", case.background(lane))
    case.words = case._words()
    case.plans = []
    time = first + words + 60
    case.op(time, RD_ID, 0)
    for p in range(PARTITIONS):
        for name in ("WORDS_INSERTED", "DROP_RANGE", "DROP_FULL", "DROP_POOL"):
            case.op(time, RD_EQ, partition_register(p, name), 0)
        # the marker may count as one of the words
        case.op(time, RD_RANGE, partition_register(p, "DROP_NO_TIMESLICE"), words, words + 1)
    case.op(time, END)


CASES = {
    "workload": (workload, 11, (0.1, 0.5, 0.9, 1.2), 1.7),
    "latency": (latency, 12, (0.3, 0.3, 0.3, 0.3), 0.6),
    "skew": (skew, 13, (0.05, 0.4, 0.75, 1.1), 2.9),
    "resets": (resets, 14, (0.2, 0.9, 0.55, 1.25), 1.1),
    "late_seeds": (late_seeds, 15, (0.6, 0.1, 1.0, 0.35), 0.4),
    "epochs": (idle_buckets, 16, (1.0, 0.7, 0.2, 0.45), 2.2),
    "hot_partition": (hot_partition, 17, (0.25, 1.15, 0.6, 0.05), 3.0),
    "markers": (markers, 18, (0.8, 0.2, 1.3, 0.5), 1.4),
    "backpressure": (backpressure, 19, (0.4, 0.95, 0.15, 0.7), 0.9),
    "apb": (apb, 20, (0.5, 0.5, 1.0, 0.0), 2.5),
    "limits": (limits, 21, (0.7, 0.15, 0.45, 1.05), 0.8),
    "scan_mode": (scan_mode, 22, (0.0, 0.0, 0.0, 0.0), 0.0),
    "seed_holds": (seed_holds, 23, (0.3, 0.3, 0.3, 0.3), 0.6),
    "store_walks": (store_walks, 24, (0.3, 0.3, 0.3, 0.3), 0.6),
}


# Written only on demand, for the bench at two engines (make bench-engines), and not kept in tests/cases
TWO_ENGINE_CASES = {"store_walks"}


def main():
    global ENGINES
    parser = argparse.ArgumentParser(description="Write the testbench inputs and expected roads of every run.")
    parser.add_argument("--out", default="tests/cases")
    parser.add_argument("--engines", type=int, default=ENGINES, choices=range(2, 6),
                        help="ENGINES of the design the cases are written for")
    parser.add_argument("names", nargs="*", default=sorted(set(CASES) - TWO_ENGINE_CASES))
    arguments = parser.parse_args()
    ENGINES = arguments.engines
    for name in arguments.names:
        builder, seed, phases, apb_phase = CASES[name]
        case = Case(name, seed, phases, apb_phase)
        builder(case)
        case.write(os.path.join(arguments.out, name))
        modes = [p.mode for p in case.plans]
        segments = case.model.segments if hasattr(case, "model") else []
        print(f"{name}: {len(case.plans)} seeds ({modes.count(EXACT)} exact), "
              f"{sum(len(s.fills) for s in segments)} timeslices")


if __name__ == "__main__":
    main()
