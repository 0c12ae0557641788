import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import pytest

from hdb_model import (POSITION_MAX, RX_PERIOD, LaneWord, ModelError, Seed, TimesliceModel, bucket_of, follow,
                       hit_fields, hit_word, hits_by_layer, pool_entries_used, pool_fill, split_window)


def walk(seed, hits):
    return follow(seed, hits_by_layer(hits))


def road_fields(road):
    return {"incomplete": (road >> 95) & 1, "hits": (road >> 90) & 31, "reached": (road >> 85) & 31,
            "mask": (road >> 53) & 0xFFFFFFFF, "position": (road >> 34) & POSITION_MAX}


# HASH
def test_neighbouring_groups_use_different_banks():
    for layer in range(32):
        for group in range(31):
            assert bucket_of(layer, group * 16)[0] != bucket_of(layer, (group + 1) * 16)[0]


def test_every_bucket_serves_two_keys():
    keys = {}
    for layer in range(32):
        for group in range(32):
            keys.setdefault(bucket_of(layer, group * 16), []).append((layer, group))
    assert len(keys) == 512
    assert all(len(pair) == 2 for pair in keys.values())


def test_pool_takes_every_hit_past_two_in_a_bucket():
    hits = [hit_word(3, 100, d) for d in range(5)] + [hit_word(4, 300, 1)]
    assert pool_entries_used(hits) == 3


def test_full_pool_drops_only_the_last_chain_hits_of_a_bank():
    hits = []
    for layer in range(10):
        for group in range(16):
            hits += [hit_word(layer, group * 16 + 1, drift) for drift in (1, 2, 3)]
    kept, droppable, dropped = pool_fill(hits)
    assert dropped == 160 - 128
    assert len(kept) + len(droppable) == len(hits)
    slots = [h for h in hits if h & 1023 in (1, 2)]
    assert set(slots) <= set(kept)
    for bank in range(4):
        chain = [h for h in hits if h & 1023 == 3 and bucket_of(*hit_fields(h)[:2])[0] == bank]
        assert [h for h in chain if h in kept] == chain[:len(chain) - dropped]


# SEED WORD
def test_seed_word_round_trip():
    seed = Seed(0xBEEF, 0x1234, 3, 17, 0x5A5A5, -8192, 1000, 127, 7, 1)
    assert Seed.from_word(seed.word()) == seed


# ENGINE STEP
def test_position_clamps_at_both_ends():
    low = walk(Seed(1, 1, 0, 2, 100, -600, 500, 10, 1, 0), [])
    assert road_fields(low.road)["position"] == 0
    high = walk(Seed(1, 1, 0, 2, POSITION_MAX - 10, 700, 500, 10, 1, 0), [])
    assert road_fields(high.road)["position"] == POSITION_MAX
    assert high.steps[-1].centre == 2047


def test_centre_rounds_half_up():
    assert walk(Seed(1, 1, 0, 1, (40 << 8) | 0x80, 0, 0, 0, 0, 0), []).steps[0].centre == 41
    assert walk(Seed(1, 1, 0, 1, (40 << 8) | 0x7F, 0, 0, 0, 0, 0), []).steps[0].centre == 40


def test_windows_clamp():
    step = walk(Seed(1, 1, 0, 1, 1 << 8, 0, 5, 100, 7, 0), []).steps[0]
    assert (step.straw_low, step.straw_high, step.drift_low, step.drift_high) == (0, 8, 0, 105)
    step = walk(Seed(1, 1, 0, 1, 2046 << 8, 0, 1020, 127, 7, 0), []).steps[0]
    assert (step.straw_low, step.straw_high, step.drift_low, step.drift_high) == (2039, 2047, 893, 1023)


def test_best_hit_order():
    seed = Seed(1, 1, 4, 5, 700 << 8, 0, 500, 30, 3, 1)
    assert road_fields(walk(seed, [hit_word(5, 701, 500), hit_word(5, 699, 500)]).road)["position"] == 699 << 8
    assert road_fields(walk(seed, [hit_word(5, 700, 503), hit_word(5, 700, 497)]).road)["position"] == 700 << 8
    assert walk(seed, [hit_word(5, 700, 503), hit_word(5, 700, 497)]).steps[0].best == hit_word(5, 700, 497)
    assert walk(seed, [hit_word(5, 701, 500), hit_word(5, 700, 520)]).steps[0].best == hit_word(5, 700, 520)


def test_hits_outside_the_window_or_layer_are_ignored():
    seed = Seed(1, 1, 4, 5, 700 << 8, 0, 500, 30, 3, 1)
    road = road_fields(walk(seed, [hit_word(5, 704, 500), hit_word(5, 700, 531), hit_word(6, 700, 500)]).road)
    assert road["mask"] == 0 and road["hits"] == 0 and road["position"] == 700 << 8


def test_seed_without_steps_gives_its_road_at_once():
    seed = Seed(1, 1, 20, 4, 1000 << 8, 100, 500, 50, 3, 1)
    road = road_fields(walk(seed, [hit_word(21, 1000, 500)]).road)
    assert road == {"incomplete": 0, "hits": 0, "reached": 20, "mask": 0, "position": 1000 << 8}


def test_mask_hits_and_recentre():
    seed = Seed(1, 1, 0, 3, 100 << 8, 256, 500, 20, 2, 1)
    walked = walk(seed, [hit_word(1, 102, 500), hit_word(3, 104, 505)])
    road = road_fields(walked.road)
    assert road["mask"] == 0b1010 and road["hits"] == 2 and road["reached"] == 3
    assert [s.centre for s in walked.steps] == [101, 103, 104]
    assert road["position"] == 104 << 8


def test_window_splits_at_groups_and_partitions():
    assert split_window(20, 26) == [(0, 20, 6)]
    assert split_window(508, 515) == [(0, 508, 3), (1, 512, 3)]


# TIMESLICES
def lanes(plan, skew=(0, 0, 0, 0)):
    """Words of four lanes from (kind, value) lists, one word per rx cycle."""
    words = []
    for lane in range(4):
        for index, (kind, value) in enumerate(plan(lane)):
            words.append(LaneWord(lane=lane, time=500 + (index + skew[lane]) * RX_PERIOD, kind=kind, value=value))
    return words


def timeslices(lane, numbers, length=40, special=None):
    stream = []
    for number in numbers:
        marker = ("marker", number)
        if special and (lane, number) in special:
            marker = special[(lane, number)]
        stream.append(marker)
        stream += [("data", hit_word(1, (lane << 9) + k, number)) for k in range(length - 1)]
    return stream


def test_aligned_lanes_fill_one_timeslice_each():
    model = TimesliceModel(lanes(lambda lane: timeslices(lane, [1, 2, 3]), skew=(0, 5, 12, 3)), [], [])
    fills = model.run()[0].fills
    assert [f.number for f in fills] == [1, 2, 3]
    assert [f.epoch for f in fills] == [1, 2, 3]
    assert all(len(f.hits[p]) == 39 and not f.timeout for f in fills for p in range(4))


def test_missing_marker_releases_on_timeout_and_drops_the_lane():
    special = {(1, 2): ("data", hit_word(1, 512, 9))}
    model = TimesliceModel(lanes(lambda lane: timeslices(lane, [1, 2, 3], special=special)), [], [])
    fills = model.run()[0].fills
    assert [f.timeout for f in fills] == [False, True, False]
    assert fills[1].hits[1] == []
    counters = model.partition_counters(0, -1e18, 1)
    assert counters["DROP_NO_TIMESLICE"][0] > 0


def test_late_marker_keeps_the_new_timeslice():
    def plan(lane):
        stream = timeslices(lane, [1, 2, 3], length=80)
        if lane == 0:
            marker = stream.pop(80)
            stream.insert(120, marker)
        return stream
    model = TimesliceModel(lanes(plan), [], [])
    fills = model.run()[0].fills
    assert fills[1].timeout and fills[1].number == 2
    assert model.partition_counters(0, -1e18, 0)["LATE_MARKERS"] == (1, 1)
    assert len(fills[1].hits[0]) > 0


def test_misnumbered_marker_counts_a_mismatch_only():
    special = {(2, 2): ("marker", 0x7123)}
    model = TimesliceModel(lanes(lambda lane: timeslices(lane, [1, 2, 3], special=special)), [], [])
    fills = model.run()[0].fills
    assert [f.number for f in fills] == [1, 2, 3]
    assert model.release_counters(0, -1e18)["MARKER_MISMATCHES"] == (1, 1)
    assert all(len(f.hits[2]) == 39 for f in fills)


def test_marker_in_the_second_edge_after_a_lane_reset_is_lost():
    words = lanes(lambda lane: timeslices(lane, [1, 2, 3]))
    release = 500 + 40 * RX_PERIOD - RX_PERIOD - 0.3
    model = TimesliceModel(words, [], [(0, release - 6.5, release)])
    fills = model.run()[0].fills
    assert [f.timeout for f in fills] == [False, True, False]
    assert fills[1].hits[0] == []
    low, high = model.partition_counters(0, -1e18, 0)["COUNTED"]
    assert low < high
    assert model.partition_counters(0, -1e18, 1)["COUNTED"] == (117, 117)


def test_marker_near_the_timeout_is_rejected():
    def plan(lane):
        stream = timeslices(lane, [1, 2], length=60)
        if lane == 3:
            marker = stream.pop(60)
            stream.insert(78, marker)
        return stream
    with pytest.raises(ModelError):
        TimesliceModel(lanes(plan), [], []).run()


def test_core_reset_starts_a_new_segment():
    words = lanes(lambda lane: timeslices(lane, [1, 2, 3, 4, 5, 6], length=400))
    model = TimesliceModel(words, [(0, 10), (1100, 1113)], [])
    segments = model.run()
    assert [f.epoch for f in segments[2].fills][:2] == [1, 2]
    assert segments[2].fills[0].number > segments[1].fills[-1].number


def test_counters_of_a_phase_split_at_a_time():
    model = TimesliceModel(lanes(lambda lane: timeslices(lane, [1, 2, 3])), [], [])
    fills = model.run()[0].fills
    split = (fills[1].time + fills[2].time) / 2
    whole = model.partition_counters(0, -1e18, 2)["WORDS_INSERTED"][0]
    before = model.partition_counters(0, -1e18, 2, until=split)["WORDS_INSERTED"][0]
    after = model.partition_counters(0, split, 2)["WORDS_INSERTED"][0]
    assert 0 < before < whole
    assert before + after == whole
    assert model.release_counters(0, -1e18, until=split)["RELEASES"] == (2, 2)
    assert model.release_counters(0, split)["RELEASES"] == (1, 1)


def test_overflow_words_are_written_or_dropped_full():
    words = lanes(lambda lane: timeslices(lane, [1, 2, 3]))
    burst = [w for w in words if w.lane == 1 and w.kind == "data" and w.value & 1023 == 2][:5]
    for word in burst:
        word.tag = "overflow"
    model = TimesliceModel(words, [], [])
    model.run()
    counters = model.partition_counters(0, -1e18, 1)
    assert counters["DROP_FULL"] == (0, 5)
    assert counters["WORDS_INSERTED"][1] - counters["WORDS_INSERTED"][0] == 5
    assert counters["COUNTED"][0] == counters["COUNTED"][1]
