#!/usr/bin/env python3
import itertools
import os
import random
import sys
import traceback

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import numpy as np

import gen_cases
import stimulus
import willow_model as model

# Label dimensions of each hypothesis, from the plan's Label bit and score
# section, and whether the parity is inverted.
SUBSETS = {
    0: ((0, 1, 2), 0),
    1: ((0, 1, 3), 0),
    2: ((0, 1, 2), 1),
    3: ((0, 1, 3), 1),
    4: ((0, 2, 3), 0),
    5: ((1, 2, 3), 0),
    6: ((0, 2, 3), 1),
    7: ((1, 2, 3), 1),
}


def sign_symbol(pattern, size=10):
    return tuple(-size if (pattern >> d) & 1 else size for d in range(4))


# TAP LAYOUT

def test_tap_layout():
    symbols = [(0, 0, 0, 0), (0, 0, 0, 0), (-1, 0, 5, -32), (0, 0, 0, 0)]
    expected = (0x3F << 48) | (5 << 60) | (0x20 << 66)
    assert model.pack_tap(symbols) == expected
    assert model.unpack_tap(expected) == symbols


def test_soft_value():
    assert (model.hard_bit(-32), model.magnitude(-32)) == (1, 31)
    assert (model.hard_bit(31), model.magnitude(31)) == (0, 31)
    assert (model.hard_bit(-1), model.magnitude(-1)) == (1, 1)
    assert (model.hard_bit(0), model.magnitude(0)) == (0, 0)


# METRIC

def test_transforms_match_subsets():
    values = (-32, -31, -9, -1, 0, 1, 17, 31)
    for symbol in itertools.product(values, repeat=4):
        for hypothesis, (dims, inverted) in SUBSETS.items():
            parity = inverted
            for d in dims:
                parity ^= model.hard_bit(symbol[d])
            assert model.label(hypothesis, symbol) == parity, (hypothesis, symbol)
            assert model.reliability(hypothesis, symbol) == min(model.magnitude(symbol[d]) for d in dims)


def test_eight_label_functions():
    tables = {h: tuple(model.label(h, sign_symbol(p)) for p in range(16)) for h in range(model.HYPOTHESES)}
    assert len(set(tables.values())) == model.HYPOTHESES
    for first, second in itertools.combinations(range(model.HYPOTHESES), 2):
        pattern = next(p for p in range(16) if tables[first][p] != tables[second][p])
        symbol = sign_symbol(pattern)
        assert model.metric(symbol)[first] != model.metric(symbol)[second]
        print(f"    h{first} h{second} separated by {symbol}")


def test_score_range():
    for symbol in itertools.product((-32, -31, -1, 0, 1, 31), repeat=4):
        assert all(1 <= score <= 63 for score in model.metric(symbol))
    assert model.metric((-32, -32, -32, 0))[0] == 1
    assert model.metric((31, 31, 31, 0))[0] == 63


# LABEL SCHEDULE

def test_schedule_definition():
    labels = model.schedule()
    expected = [0] * 8 + [1]
    while len(expected) < 511:
        n = len(expected) - 9
        expected.append(expected[n] ^ expected[n + 4])
    assert list(labels[:511]) == expected
    assert labels[511] == 0
    assert len(labels) == 512 and sum(labels) == 256


def test_schedule_period():
    state = model.SCHEDULE_SEED
    seen = set()
    for step in range(511):
        assert state not in seen, f"state repeats after {step} steps"
        seen.add(state)
        state = ((state << 1) & 0x1FF) | (((state >> 8) ^ (state >> 4)) & 1)
    assert state == model.SCHEDULE_SEED
    assert len(seen) == 511


# LANE

def test_each_hypothesis_wins_alone():
    for hypothesis in range(model.HYPOTHESES):
        offset = (131 * hypothesis + 7) % model.POSITIONS
        stagger = (37 * hypothesis + 300) % model.POSITIONS
        frame = stimulus.hypothesis_frame(hypothesis, offset, stagger, seed=hypothesis)
        results = model.lane_results(frame, stagger)
        margins = model.check_lane_peak(results["correlation"], offset, hypothesis)
        assert results["best_hyp"][offset] == hypothesis
        print(f"    h{hypothesis} at offset {offset}: runner-up margins {margins}")


def test_offset_edges_found():
    for offset, hypothesis, stagger in ((511, 6, 511), (0, 3, 0), (511, 2, 0)):
        frame = stimulus.hypothesis_frame(hypothesis, offset, stagger, seed=offset + stagger)
        results = model.lane_results(frame, stagger)
        model.check_lane_peak(results["correlation"], offset, hypothesis)
        for offset_lanes in model.OFFSET_LANE_CHOICES:
            assert model.select_winner(results["best_score"], offset_lanes) == offset
            batches = model.lane_batches(results["best_score"], results["best_hyp"], offset_lanes)
            batch, lane = divmod(offset, offset_lanes)
            res_score, res_hyp = batches[batch]
            score = model.to_signed(res_score >> (model.SCORE_BITS * lane), model.SCORE_BITS)
            assert score == results["best_score"][offset]
            assert (res_hyp >> (3 * lane)) & 7 == hypothesis


def test_row_correlator_matches():
    frame = stimulus.hypothesis_frame(4, 333, 201, seed=9)
    hist = model.fold_frame(frame)
    correlation = model.correlate(hist, 201)
    for offset_lanes in model.OFFSET_LANE_CHOICES:
        by_rows, largest = model.correlate_by_rows(hist, 201, offset_lanes)
        assert (by_rows == correlation).all(), offset_lanes
        assert largest < 1 << (model.SCORE_BITS - 1)


def test_complement_negates():
    frame = stimulus.hypothesis_frame(5, 12, 34, seed=5)
    correlation = model.lane_results(frame, 34)["correlation"]
    for hypothesis in range(model.HYPOTHESES):
        assert (correlation[:, hypothesis ^ 2] == -correlation[:, hypothesis]).all()
    assert min(model.best_per_offset(correlation)[0]) >= 0


def test_complement_check_rejects():
    correlation = model.lane_results(stimulus.hypothesis_frame(2, 40, 9, seed=7), 9)["correlation"].copy()
    gen_cases.check_complements(correlation)
    correlation[40, 6] += 1
    raised = False
    try:
        gen_cases.check_complements(correlation)
    except AssertionError:
        raised = True
    assert raised


def test_bounds_on_full_scale():
    frame = stimulus.hypothesis_frame(5, 300, 77, seed=1, weak=0, wrong=0, full_scale=True)
    hist = model.fold_frame(frame)
    assert hist.max() == 63 * model.FRAMES and hist.min() == 1 * model.FRAMES
    assert hist.max() < 1 << model.HIST_BITS
    correlation, largest = model.correlate_by_rows(hist, 77, 4)
    peak = 31 * model.POSITIONS * model.FRAMES
    assert correlation.max() == peak and correlation.min() == -peak
    assert largest < 1 << (model.SCORE_BITS - 1)
    assert model.POSITIONS * 63 * model.FRAMES < 1 << (model.SCORE_BITS - 1)
    lanes = [{"best_score": model.best_per_offset(correlation)[0]}] * model.LANES
    totals = model.lane_sum(lanes)
    assert max(totals) == model.LANES * peak
    assert model.fits_signed(max(totals), model.SUM_BITS)


def test_bound_violations_raise():
    raised = False
    try:
        model.fold([0] * (model.ACCUMULATE_TAPS - 1))
    except ValueError:
        raised = True
    assert raised
    raised = False
    try:
        model.lane_sum([{"best_score": [1 << 22] * model.POSITIONS}] * model.LANES)
    except OverflowError:
        raised = True
    assert raised


def test_tie_rules():
    flat = model.lane_results(stimulus.zero_frame(), 0)
    assert not any(flat["best_score"]) and not any(flat["best_hyp"])
    shared = model.lane_results(stimulus.shared_y_frame(200, 5, seed=3), 5)
    assert (shared["correlation"][:, 0] == shared["correlation"][:, 1]).all()
    assert shared["best_hyp"][200] == 0
    for pair in ((201, 202), (96, 353), (5, 300), (510, 511)):
        totals = [0] * model.POSITIONS
        for offset in pair:
            totals[offset] = 1000
        for offset_lanes in model.OFFSET_LANE_CHOICES:
            assert model.select_winner(totals, offset_lanes) == pair[0]


def test_offset_tie_frame():
    frame = stimulus.tie_frame(3, 201, 202, 70, seed=4)
    results = model.lane_results(frame, 70)
    assert results["best_score"][201] == results["best_score"][202]
    assert results["best_hyp"][201] == results["best_hyp"][202] == 3
    assert results["best_score"][201] > max(s for o, s in enumerate(results["best_score"]) if o not in (201, 202))


def test_reliability_edit():
    rng = random.Random(6)
    for _ in range(200):
        symbol = tuple(rng.randint(-31, 31) or 1 for _ in range(4))
        hypothesis = rng.randrange(model.HYPOTHESES)
        weight = rng.randint(8, 31)
        edited = stimulus.with_reliability(symbol, hypothesis, weight)
        assert model.label(hypothesis, edited) == model.label(hypothesis, symbol)
        assert model.reliability(hypothesis, edited) == weight


def test_near_tie_frame():
    staggers = [33, 97, 161, 225, 289, 353, 417, 481]
    sides = [False, True, True, False, False, True, True, False]
    frames = stimulus.near_tie_frames(260, 139, [3, 0, 6, 5, 1, 7, 2, 4], staggers, sides, seed=350)
    lanes = [{"best_score": [int(v) for v in stimulus.best_scores(f, s)]} for f, s in zip(frames, staggers)]
    full = model.lane_results(frames[1], staggers[1])
    assert lanes[1]["best_score"] == full["best_score"]
    scenario = {"name": "near", "offset": 260, "near": 139, "sides": "RWWRRWWR"}
    assert gen_cases.check_near_tie(scenario, lanes) > 0
    lanes[0]["best_score"][139] += model.FRAMES
    raised = False
    try:
        gen_cases.check_near_tie(scenario, lanes)
    except AssertionError:
        raised = True
    assert raised


def test_batch_packing():
    best_score = [-(o + 1) if o % 2 else o for o in range(model.POSITIONS)]
    best_hyp = [o % 8 for o in range(model.POSITIONS)]
    for offset_lanes in model.OFFSET_LANE_CHOICES:
        batches = model.lane_batches(best_score, best_hyp, offset_lanes)
        assert len(batches) == model.POSITIONS // offset_lanes
        res_score, res_hyp = batches[1]
        for lane in range(offset_lanes):
            offset = offset_lanes + lane
            assert model.to_signed(res_score >> (22 * lane), 22) == best_score[offset]
            assert (res_hyp >> (3 * lane)) & 7 == best_hyp[offset]


# CHECKS CATCH WRONG DECISIONS

def test_check_rejects_wrong_hypothesis_and_offset():
    frame = stimulus.hypothesis_frame(2, 140, 60, seed=8)
    correlation = model.lane_results(frame, 60)["correlation"]
    model.check_lane_peak(correlation, 140, 2)
    for offset, hypothesis in ((140, 3), (140, 6), (141, 2), (139, 2)):
        try:
            model.check_lane_peak(correlation, offset, hypothesis)
        except AssertionError:
            continue
        raise AssertionError(f"check accepted offset {offset} hypothesis {hypothesis}")
    expected = model.decision_for(137, [5, 2, 7, 0, 3, 6, 1, 4])
    for wrong in (model.decision_for(138, [5, 2, 7, 0, 3, 6, 1, 4]), model.decision_for(137, [5, 2, 7, 0, 3, 6, 1, 0])):
        try:
            model.check_decision(expected, wrong)
        except AssertionError:
            continue
        raise AssertionError("check accepted a wrong decision")


def test_top_decision():
    staggers = [19, 83, 150, 211, 277, 340, 405, 470]
    hypotheses = [5, 2, 7, 0, 3, 6, 1, 4]
    lanes = []
    for i, (hypothesis, stagger) in enumerate(zip(hypotheses, staggers)):
        lanes.append(model.lane_results(stimulus.hypothesis_frame(hypothesis, 137, stagger, seed=50 + i), stagger))
    expected = model.decision_for(137, hypotheses)
    assert expected["rotation"] == 0b00_01_10_11_00_11_10_01 and expected["swap"] == 0b10100101
    for offset_lanes in model.OFFSET_LANE_CHOICES:
        decision = model.top_decision(lanes, offset_lanes)
        model.check_decision(expected, decision)
        assert decision["offset"] == int(np.argmax(decision["totals"]))


# OFFSET REFERENCE

def test_tap_counts():
    valid = [1, 1, 1, 0, 1, 1, 0, 0, 1]
    assert model.tap_counts(valid) == [None, None, 0, None, 1, 2, None, None, 3]
    valid = [1] * 2 + [1, 0] * 200
    counts = [c for c in model.tap_counts(valid) if c is not None]
    assert counts == [n % 128 for n in range(200)]
    zero_edges = model.tap_zero_edges(valid)
    assert zero_edges == [2 + 2, 2 + 256 + 2]


# SCAN LFSR

def test_scan_lfsr():
    states = model.scan_lfsr_states(65535)
    assert states[0] == 0xACE1
    assert len(set(states[:65535])) == 65535 and states[65535] == 0xACE1
    bits = [(0xACE1 >> (15 - k)) & 1 for k in range(16)]
    for step in range(1, 100):
        bits.append(bits[-16] ^ bits[-14] ^ bits[-13] ^ bits[-11])
        state = int("".join(str(b) for b in bits[-16:]), 2)
        assert states[step] == state
    assert model.chain_heads(0xACE1) == [1, 0, 0, 0, 0, 1, 1, 1]


# RUNNER

def main():
    tests = [(name, value) for name, value in globals().items() if name.startswith("test_") and callable(value)]
    failed = []
    for name, test in tests:
        try:
            test()
        except Exception:
            failed.append(name)
            print(f"FAIL {name}")
            traceback.print_exc()
        else:
            print(f"pass {name}")
    print(f"{len(tests) - len(failed)} passed, {len(failed)} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
