from collections import defaultdict
from dataclasses import dataclass, field

# SIZES
PARTITIONS = 4
LAYERS = 32
STRAW_MAX = 2047
DRIFT_MAX = 1023
POSITION_MAX = (1 << 19) - 1
POOL_ENTRIES = 128
RELEASE_TIMEOUT = 24

# CLOCKS, IN CORE CYCLES
RX_PERIOD = 4.0 / 3.0
APB_PERIOD = 3.2

# SEED LINK
SLICE_ENTRIES = 2            # register slice at the seed pins
SLICE_CYCLES = 1             # the slice's cycle on a seed's way
SEED_INPUT_INTERVAL = 2      # the seed input takes at most one seed every two cycles


def class_delay():
    """Longest time from a seed's take at the pins to its class in the seed input, while the seed input passes
    seeds on: the slice's own cycle, then one interval for each seed that can be ahead of it, one in the slice and
    one in the seed input."""
    return SLICE_CYCLES + SLICE_ENTRIES * SEED_INPUT_INTERVAL


# TIMING ASSUMPTIONS OF THE MODEL
# The model runs on nominal times. Every decision that depends on time is checked against these
# margins, and a stimulus that comes closer than that is rejected by the generator.
ARRIVAL_LATENCY = 8          # rx sample edge to the head of the deskew buffer
ARRIVAL_MARGIN = 6           # spread of that latency and of the release logic
RELEASE_DELAY = 2            # last arrival to release when all four have arrived
UNCERTAIN_ZONE = 14          # words this close to a release that drops their lane may go either way
RX_RESET_ZONE = 16           # words this close before a lane reset may be lost in the buffer
RX_RESET_GUARD = 8           # no marker this soon after a lane reset ends, but in its first two rx_clk edges
RELEASE_EDGE_MARGIN = 0.1    # least distance of those edges from the ends of that window
SWEEP_GUARD = 380            # no marker this soon after a core reset ends (synchronizer and sweep)


def partition_of(straw):
    return (straw >> 9) & 3


def hit_word(layer, straw, drift):
    return (layer << 21) | (straw << 10) | drift


def hit_fields(hit):
    return (hit >> 21) & 31, (hit >> 10) & 2047, hit & 1023


# HASH
def bucket_of(layer, straw):
    group = (straw >> 4) & 31
    bank = ((group & 3) + (layer & 3)) & 3
    row = ((layer >> 1) << 3) | ((((group >> 4) & 1) ^ (layer & 1)) << 2) | ((group >> 2) & 3)
    return bank, row


def pool_entries_used(hits):
    """Pool entries that one fill of one partition takes: every hit past two in a bucket."""
    count = defaultdict(int)
    for hit in hits:
        layer, straw, _ = hit_fields(hit)
        count[bucket_of(layer, straw)] += 1
    return sum(max(0, n - 2) for n in count.values())


def pool_fill(hits):
    """One partition's fill, hits in lane order: (kept, droppable, dropped count).

    The first two hits of a bucket take its slots, and the rest take pool entries while the half's 128 last. Each
    bank allocates in lane order, so the hits that a full pool drops are the last chain hits of each bank, but the
    order among banks is free. Only the first chain hits of each bank that even the worst order stores are kept.
    """
    count = defaultdict(int)
    slots, chains = [], defaultdict(list)
    for hit in hits:
        layer, straw, _ = hit_fields(hit)
        bucket = bucket_of(layer, straw)
        count[bucket] += 1
        if count[bucket] <= 2:
            slots.append(hit)
        else:
            chains[bucket[0]].append(hit)
    dropped = max(0, sum(len(chain) for chain in chains.values()) - POOL_ENTRIES)
    kept, droppable = list(slots), []
    for chain in chains.values():
        sure = max(0, len(chain) - dropped)
        kept += chain[:sure]
        droppable += chain[sure:]
    return kept, droppable, dropped


# SEED AND ROAD WORDS
@dataclass
class Seed:
    seed_id: int
    timeslice: int
    first_layer: int
    last_layer: int
    position: int
    slope: int
    drift_centre: int
    drift_halfwidth: int
    straw_halfwidth: int
    recentre: int

    def word(self):
        return ((self.seed_id << 80) | (self.timeslice << 64) | (self.first_layer << 59)
                | (self.last_layer << 54) | (self.position << 35) | ((self.slope & 0x3FFF) << 21)
                | (self.drift_centre << 11) | (self.drift_halfwidth << 4)
                | (self.straw_halfwidth << 1) | self.recentre)

    @classmethod
    def from_word(cls, word):
        slope = (word >> 21) & 0x3FFF
        if slope & 0x2000:
            slope -= 0x4000
        return cls(seed_id=(word >> 80) & 0xFFFF, timeslice=(word >> 64) & 0xFFFF,
                   first_layer=(word >> 59) & 31, last_layer=(word >> 54) & 31,
                   position=(word >> 35) & POSITION_MAX, slope=slope,
                   drift_centre=(word >> 11) & 1023, drift_halfwidth=(word >> 4) & 127,
                   straw_halfwidth=(word >> 1) & 7, recentre=word & 1)


def road_word(seed, incomplete, reached_layer, mask, position):
    hits = bin(mask).count("1")
    return ((seed.seed_id << 112) | (seed.timeslice << 96) | (incomplete << 95) | (hits << 90)
            | (reached_layer << 85) | (mask << 53) | (position << 34) | ((seed.slope & 0x3FFF) << 20)
            | (seed.drift_centre << 10) | (seed.drift_halfwidth << 3) | seed.straw_halfwidth)


# ENGINE
@dataclass
class Step:
    layer: int
    centre: int
    straw_low: int
    straw_high: int
    drift_low: int
    drift_high: int
    best: int
    position: int
    mask: int
    requests: list


@dataclass
class Walk:
    seed: Seed
    road: int
    steps: list = field(default_factory=list)

    def requests_per_partition(self):
        count = [0] * PARTITIONS
        for step in self.steps:
            for partition, _, _ in step.requests:
                count[partition] += 1
        return count


def split_window(straw_low, straw_high):
    """Lookup requests of one straw window: (partition, straw start, width), one per group."""
    requests = []
    start = straw_low
    while start <= straw_high:
        end = min(straw_high, (start | 15))
        requests.append((partition_of(start), start, end - start))
        start = end + 1
    return requests


def hits_by_layer(hits):
    table = defaultdict(list)
    for hit in hits:
        layer, straw, drift = hit_fields(hit)
        table[layer].append((straw, drift))
    return table


def follow(seed, table):
    """Walk a seed through the layers of one timeslice as an engine does."""
    position = seed.position
    mask = 0
    walk = Walk(seed=seed, road=0)
    for layer in range(seed.first_layer + 1, seed.last_layer + 1):
        position = min(POSITION_MAX, max(0, position + seed.slope))
        centre = min(STRAW_MAX, (position >> 8) + ((position >> 7) & 1))
        straw_low = max(0, centre - seed.straw_halfwidth)
        straw_high = min(STRAW_MAX, centre + seed.straw_halfwidth)
        drift_low = max(0, seed.drift_centre - seed.drift_halfwidth)
        drift_high = min(DRIFT_MAX, seed.drift_centre + seed.drift_halfwidth)
        best = None
        for straw, drift in table.get(layer, ()):
            if straw_low <= straw <= straw_high and drift_low <= drift <= drift_high:
                key = (abs(straw - centre), abs(drift - seed.drift_centre), straw, drift)
                if best is None or key < best:
                    best = key
        if best is not None:
            mask |= 1 << layer
            if seed.recentre:
                position = best[2] << 8
        walk.steps.append(Step(layer=layer, centre=centre, straw_low=straw_low, straw_high=straw_high,
                               drift_low=drift_low, drift_high=drift_high,
                               best=None if best is None else hit_word(layer, best[2], best[3]),
                               position=position, mask=mask,
                               requests=split_window(straw_low, straw_high)))
    reached = max(seed.first_layer, seed.last_layer)
    walk.road = road_word(seed, 0, reached, mask, position)
    return walk


def in_window(step, hit):
    layer, straw, drift = hit_fields(hit)
    return (layer == step.layer and step.straw_low <= straw <= step.straw_high
            and step.drift_low <= drift <= step.drift_high)


# TIMESLICES
@dataclass
class LaneWord:
    lane: int
    time: float          # rx sample edge, core cycles
    kind: str            # 'data' or 'marker'
    value: int
    tag: str = ""
    fate: str = ""       # 'fill', 'uncertain', 'dropped', 'range', 'marker', 'lost'
    drop: str = ""       # 'rx' or 'deskew' for a dropped word
    vanish: bool = False # the lane reset after it may flush it from the elastic buffer uncounted
    late: bool = False
    segment: int = -1
    fill: object = None

    def hit(self):
        return self.value & 0x3FFFFFF


@dataclass
class Fill:
    count: int           # releases since the core reset, this one included
    number: int
    epoch: int
    time: float
    segment: int
    timeout: bool
    previous: object = None
    next: object = None
    hits: list = field(default_factory=lambda: [[] for _ in range(PARTITIONS)])
    uncertain: list = field(default_factory=lambda: [[] for _ in range(PARTITIONS)])
    pool: dict = field(default_factory=dict)

    def certain_hits(self):
        return [hit for part in self.hits for hit in part]

    def uncertain_hits(self):
        return [hit for part in self.uncertain for hit in part]

    def pool_outcome(self, partition):
        if partition not in self.pool:
            self.pool[partition] = pool_fill(self.hits[partition])
        return self.pool[partition]

    def pool_drops(self, partition):
        return self.pool_outcome(partition)[2]

    def pool_drops_any(self):
        return any(self.pool_drops(p) for p in range(PARTITIONS))

    def kept_hits(self):
        """Hits that are stored whatever the order among banks."""
        return [hit for p in range(PARTITIONS) for hit in self.pool_outcome(p)[0]]

    def open_time(self):
        return None if self.next is None else self.next.time

    def close_time(self):
        return None if self.next is None or self.next.next is None else self.next.next.time


class Segment:
    """Everything between two core resets."""

    def __init__(self, index, start, end):
        self.index = index
        self.start = start
        self.end = end
        self.fills = []
        self.first_numbers = []


class ModelError(Exception):
    pass


class TimesliceModel:
    """Lane words to released timeslices, following the deskew and release rules of the specification."""

    def __init__(self, words, core_resets, rx_resets):
        self.words = sorted(words, key=lambda w: (w.time, w.lane))
        self.core_resets = sorted(core_resets)
        self.rx_resets = sorted(rx_resets)
        self.segments = []
        self.full_drops = {}         # (segment, lane): words that an overflow burst surely loses

    # RX SIDE
    def _receive(self):
        """Words that leave the lane receivers, per lane, with the drops that follow a reset."""
        passed = [[] for _ in range(PARTITIONS)]
        for lane in range(PARTITIONS):
            resets = [(a, r, SWEEP_GUARD) for a, r in self.core_resets]
            resets += [(a, r, RX_RESET_GUARD) for l, a, r in self.rx_resets if l == lane]
            drop_until_marker = True
            previous = -1e18
            for word in (w for w in self.words if w.lane == lane):
                word.vanish = False
                if any(previous < a <= word.time for a, _, _ in resets):
                    drop_until_marker = True
                previous = word.time
                # The write side leaves a lane reset through a synchronizer of two stages or more, so the words of
                # the first two rx_clk edges after the release are still dropped.
                held = any(l == lane and RELEASE_EDGE_MARGIN <= word.time - r <= 2 * RX_PERIOD - RELEASE_EDGE_MARGIN
                           for l, _, r in self.rx_resets)
                if word.kind == "marker" and not held:
                    for a, r, guard in resets:
                        if r < word.time <= r + guard:
                            raise ModelError(f"lane {lane} marker at {word.time:.1f} too soon after a reset")
                if (any(a <= word.time <= r for a, r, _ in resets) or held
                        or (drop_until_marker and word.kind == "data")):
                    word.fate = "dropped"
                    word.drop = "rx"
                    continue
                if word.kind == "marker":
                    drop_until_marker = False
                for l, a, r in self.rx_resets:
                    if l == lane and a - RX_RESET_ZONE <= word.time < a:
                        word.fate = "uncertain"
                        word.vanish = True
                passed[lane].append(word)
        return passed

    # CORE SIDE
    def run(self):
        passed = self._receive()
        starts = [-1e18] + [r for _, r in self.core_resets]
        ends = [a for a, _ in self.core_resets] + [1e18]
        for index, (start, end) in enumerate(zip(starts, ends)):
            segment = Segment(index, start, end)
            for word in self.words:
                if start <= word.time < end:
                    word.segment = index
            queues = [[w for w in passed[p] if start <= w.time < end] for p in range(PARTITIONS)]
            self._deskew(segment, queues)
            self.segments.append(segment)
        for word in self.words:
            if word.fate == "":
                word.fate = "lost"
        return self.segments

    def _deskew(self, segment, queues):
        mode = ["DROP"] * PARTITIONS
        ready_time = [-1e18] * PARTITIONS
        head = [0] * PARTITIONS
        drop_times = [[] for _ in range(PARTITIONS)]
        last_number = None
        current = None
        arrivals = []
        processed = []
        while True:
            release_time = None
            if arrivals:
                if len(arrivals) == PARTITIONS:
                    release_time = max(t for _, _, t in arrivals) + RELEASE_DELAY
                else:
                    release_time = arrivals[0][2] + RELEASE_TIMEOUT
            best = None
            for p in range(PARTITIONS):
                if mode[p] == "WAIT" or head[p] >= len(queues[p]):
                    continue
                word = queues[p][head[p]]
                effective = max(word.time + ARRIVAL_LATENCY, ready_time[p])
                if best is None or effective < best[0]:
                    best = (effective, p, word)
            if release_time is not None and (best is None or release_time <= best[0]):
                self._check_round(arrivals, queues, head, release_time)
                numbers = [n for _, n, _ in arrivals]
                expected = None if last_number is None else (last_number + 1) & 0xFFFF
                if expected is not None and expected in numbers:
                    number = expected
                else:
                    number = arrivals[0][1]
                fill = Fill(count=len(segment.fills) + 1, number=number, epoch=(len(segment.fills) + 1) & 15,
                            time=release_time, segment=segment.index, timeout=len(arrivals) < PARTITIONS,
                            previous=current)
                fill.numbers = numbers
                fill.expected = expected
                if current is not None:
                    current.next = fill
                segment.fills.append(fill)
                current = fill
                for p in range(PARTITIONS):
                    if mode[p] == "WAIT":
                        mode[p] = "PASS"
                        ready_time[p] = release_time
                        head[p] += 1
                    elif mode[p] == "PASS":
                        mode[p] = "DROP"
                        drop_times[p].append(release_time)
                last_number = number
                arrivals = []
                continue
            if best is None:
                break
            effective, p, word = best
            if word.kind == "marker":
                number = word.value & 0xFFFF
                if last_number is not None and number == last_number and mode[p] in ("DROP", "PASS"):
                    word.late = True
                    word.fate = "marker"
                    mode[p] = "PASS"
                    head[p] += 1
                    continue
                word.fate = "marker"
                mode[p] = "WAIT"
                arrivals.append((p, number, effective))
                continue
            head[p] += 1
            processed.append((p, word, effective, mode[p], current))
        self._settle(processed, drop_times)

    def _check_round(self, arrivals, queues, head, release_time):
        deadline = arrivals[0][2] + RELEASE_TIMEOUT
        for p, _, t in arrivals:
            if t > deadline - ARRIVAL_MARGIN:
                raise ModelError(f"partition {p} arrives at {t:.1f}, too close to the timeout at {deadline:.1f}")
        if len(arrivals) < PARTITIONS:
            waiting = {p for p, _, _ in arrivals}
            for p in range(PARTITIONS):
                if p in waiting:
                    continue
                for word in queues[p][head[p]:]:
                    if word.kind == "marker":
                        t = word.time + ARRIVAL_LATENCY
                        if t < deadline + ARRIVAL_MARGIN:
                            raise ModelError(f"partition {p} marker at {t:.1f} too close to the timeout "
                                             f"at {deadline:.1f}")
                        break

    def _settle(self, processed, drop_times):
        for p, word, effective, mode, fill in processed:
            near = any(abs(effective - t) <= UNCERTAIN_ZONE for t in drop_times[p])
            in_range = partition_of(hit_fields(word.value)[1]) == p
            if near or word.fate == "uncertain":
                # Such a word may still reach the fill before the release that dropped its lane, or be lost.
                if not in_range:
                    raise ModelError(f"lane {p} out-of-range word at {word.time:.1f} in an uncertain place")
                word.fate = "uncertain"
                word.fill = fill
                candidates = [fill] if mode == "PASS" else [fill, None if fill is None else fill.previous]
                for candidate in candidates:
                    if candidate is not None:
                        candidate.uncertain[p].append(word.hit())
                continue
            if mode == "PASS" and fill is not None:
                if not in_range:
                    word.fate = "range"
                    continue
                if word.tag == "overflow":
                    # A burst beyond the insert rate of one bank, which the full elastic buffer thins out
                    word.fate = "overflow"
                    word.fill = fill
                    fill.uncertain[p].append(word.hit())
                    continue
                word.fate = "fill"
                word.fill = fill
                fill.hits[p].append(word.hit())
                continue
            if not in_range:
                raise ModelError(f"lane {p} out-of-range word at {word.time:.1f} while the lane drops")
            word.fate = "dropped"
            word.drop = "deskew"
            word.fill = fill

    # COUNTERS
    def partition_counters(self, segment, since, lane, until=1e18):
        """Range (low, high) of each partition counter over the words of one lane sampled from `since` to `until`."""
        counters = {name: [0, 0] for name in ("WORDS_INSERTED", "DROP_RANGE", "DROP_FULL", "DROP_NO_TIMESLICE",
                                              "DROP_POOL", "LATE_MARKERS", "COUNTED")}

        def add(name, certain, possible=0):
            counters[name][0] += certain
            counters[name][1] += certain + possible

        for word in self.words:
            if word.lane != lane or word.segment != segment or not since <= word.time < until:
                continue
            # Every data word that the lane receiver passes on is either written or counted in exactly one drop
            # counter, unless a reset discards it first.
            if word.kind == "data":
                if (word.fate in ("dropped", "lost") and word.drop != "deskew") or word.vanish:
                    add("COUNTED", 0, 1)
                else:
                    add("COUNTED", 1)
            if word.kind == "marker":
                add("LATE_MARKERS", 1 if word.late else 0)
            elif word.fate == "fill":
                add("WORDS_INSERTED", 1)
            elif word.fate == "range":
                add("DROP_RANGE", 1)
            elif word.fate == "uncertain":
                add("WORDS_INSERTED", 0, 1)
                add("DROP_NO_TIMESLICE", 0, 1)
            elif word.fate == "overflow":
                add("WORDS_INSERTED", 0, 1)
                add("DROP_FULL", 0, 1)
            elif word.fate == "dropped" and word.drop == "deskew":
                add("DROP_NO_TIMESLICE", 1)
            elif word.fate == "dropped":
                # Drops after a reset may be counted as a missing timeslice, a full buffer or a range miss,
                # or not at all while the logic is held in reset.
                add("DROP_NO_TIMESLICE", 0, 1)
                add("DROP_FULL", 0, 1)
                add("DROP_RANGE", 0, 1)
        for fill in self.segments[segment].fills:
            if since <= fill.time < until:
                add("DROP_POOL", fill.pool_drops(lane))
                add("WORDS_INSERTED", -fill.pool_drops(lane))
        floor = self.full_drops.get((segment, lane), 0)
        counters["DROP_FULL"][0] += floor
        counters["WORDS_INSERTED"][1] -= floor
        return {name: tuple(value) for name, value in counters.items()}

    def release_counters(self, segment, since, until=1e18):
        fills = [f for f in self.segments[segment].fills if since <= f.time < until]
        releases = len(fills)
        timeouts = sum(1 for f in fills if f.timeout)
        low = high = 0
        for fill in fills:
            if fill.expected is None:
                if any(n != 1 for n in fill.numbers):
                    high += len(fill.numbers)
            else:
                wrong = sum(1 for n in fill.numbers if n != fill.expected)
                low += wrong
                high += wrong
        return {"RELEASES": (releases, releases), "TIMEOUT_RELEASES": (timeouts, timeouts),
                "MARKER_MISMATCHES": (low, high)}
