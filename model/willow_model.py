from functools import lru_cache

import numpy as np

POSITIONS = 512
HYPOTHESES = 8
SYMBOLS_PER_TAP = 4
TAP_ROWS = POSITIONS // SYMBOLS_PER_TAP
FRAMES = 64
ACCUMULATE_TAPS = FRAMES * TAP_ROWS
LANES = 8
OFFSET_LANE_CHOICES = (2, 4, 8)

HIST_BITS = 12
SCORE_BITS = 22
SUM_BITS = 25

SCHEDULE_SEED = 0b000000001
SCAN_LFSR_RESET = 0xACE1
SCAN_CHAINS = 8
IGNORED_EDGES = 2  # synchronizer edges after rst_n rises


def to_signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def fits_signed(value, bits):
    return -(1 << (bits - 1)) <= value < (1 << (bits - 1))


# TAP LAYOUT

def unpack_tap(tap):
    symbols = []
    for j in range(SYMBOLS_PER_TAP):
        word = (tap >> (24 * j)) & 0xFFFFFF
        symbols.append(tuple(to_signed(word >> (6 * d), 6) for d in range(4)))
    return symbols


def pack_tap(symbols):
    tap = 0
    for j, symbol in enumerate(symbols):
        for d, value in enumerate(symbol):
            if not -32 <= value <= 31:
                raise ValueError(f"soft value {value} outside 6 bits")
            tap |= (value & 0x3F) << (24 * j + 6 * d)
    return tap


# METRIC
# A dimension is handled as (hard bit, magnitude), so negating -32 gives a
# hard bit of 0 with magnitude 31 and no 6-bit overflow.

def hard_bit(value):
    return 1 if value < 0 else 0


def magnitude(value):
    return min(abs(value), 31)


def negate(dimension):
    bit, size = dimension
    return (1 - bit, size)


def transform(hypothesis, dimensions):
    x_i, x_q, y_i, y_q = dimensions
    if hypothesis & 4:
        x_i, x_q, y_i, y_q = y_i, y_q, x_i, x_q
    for _ in range(hypothesis & 3):
        x_i, x_q = negate(x_q), x_i
        y_i, y_q = negate(y_q), y_i
    return x_i, x_q, y_i, y_q


def inverse_transform(hypothesis, dimensions):
    x_i, x_q, y_i, y_q = dimensions
    for _ in range((4 - (hypothesis & 3)) % 4):
        x_i, x_q = negate(x_q), x_i
        y_i, y_q = negate(y_q), y_i
    if hypothesis & 4:
        x_i, x_q, y_i, y_q = y_i, y_q, x_i, x_q
    return x_i, x_q, y_i, y_q


def split(symbol):
    return tuple((hard_bit(v), magnitude(v)) for v in symbol)


def label(hypothesis, symbol):
    x_i, x_q, y_i, _ = transform(hypothesis, split(symbol))
    return x_i[0] ^ x_q[0] ^ y_i[0]


def reliability(hypothesis, symbol):
    x_i, x_q, y_i, _ = transform(hypothesis, split(symbol))
    return min(x_i[1], x_q[1], y_i[1])


@lru_cache(maxsize=None)
def metric(symbol):
    scores = []
    for hypothesis in range(HYPOTHESES):
        weight = reliability(hypothesis, symbol)
        scores.append(32 - weight if label(hypothesis, symbol) else 32 + weight)
    return tuple(scores)


# LABEL SCHEDULE

@lru_cache(maxsize=None)
def schedule():
    state = SCHEDULE_SEED
    labels = []
    for _ in range(511):
        labels.append((state >> 8) & 1)
        feedback = ((state >> 8) ^ (state >> 4)) & 1
        state = ((state << 1) & 0x1FF) | feedback
    labels.append(0)
    return tuple(labels)


def frame_label(position, offset, stagger, labels=None):
    labels = schedule() if labels is None else labels
    return labels[(position - offset + stagger) % POSITIONS]


# FOLD

def fold(taps):
    taps = list(taps)
    if len(taps) != ACCUMULATE_TAPS:
        raise ValueError(f"an accumulation takes {ACCUMULATE_TAPS} taps, got {len(taps)}")
    hist = np.zeros((POSITIONS, HYPOTHESES), dtype=np.int64)
    for count, tap in enumerate(taps):
        row = count % TAP_ROWS
        for j, symbol in enumerate(unpack_tap(tap)):
            scores = np.array(metric(symbol), dtype=np.int64)
            position = SYMBOLS_PER_TAP * row + j
            if count < TAP_ROWS:
                hist[position] = scores
            else:
                hist[position] += scores
    if hist.max() >= 1 << HIST_BITS:
        raise OverflowError(f"history {hist.max()} exceeds {HIST_BITS} bits")
    return hist


def fold_frame(frame):
    # The stream repeats one 128-tap frame, indexed by count mod 128.
    return fold(frame[count % TAP_ROWS] for count in range(ACCUMULATE_TAPS))


# CORRELATION

def weights(stagger, labels=None):
    labels = np.array(schedule() if labels is None else labels, dtype=np.int64)
    offsets = np.arange(POSITIONS)[:, None]
    positions = np.arange(POSITIONS)[None, :]
    return 1 - 2 * labels[(positions - offsets + stagger) % POSITIONS]


def correlate(hist, stagger, labels=None):
    correlation = weights(stagger, labels) @ hist
    if not all(fits_signed(int(v), SCORE_BITS) for v in (correlation.min(), correlation.max())):
        raise OverflowError("correlation exceeds the 22-bit accumulator")
    return correlation


def best_per_offset(correlation):
    best_hyp = correlation.argmax(axis=1)  # first maximum, so lowest h on a tie
    best_score = correlation[np.arange(POSITIONS), best_hyp]
    return [int(v) for v in best_score], [int(v) for v in best_hyp]


def label_window(row, batch, offset_lanes, stagger, labels=None):
    labels = schedule() if labels is None else labels
    start = 4 * row - batch * offset_lanes - (offset_lanes - 1) + stagger
    return [labels[(start + i) % POSITIONS] for i in range(offset_lanes + 3)]


def correlate_by_rows(hist, stagger, offset_lanes=4, labels=None):
    """Correlator in hardware order: one row per cycle, offset_lanes offsets per batch.

    Returns the correlation and the largest partial sum magnitude seen.
    """
    check_offset_lanes(offset_lanes)
    hist = [[int(v) for v in row] for row in hist]
    correlation = [[0] * HYPOTHESES for _ in range(POSITIONS)]
    largest = 0
    for batch in range(POSITIONS // offset_lanes):
        sums = [[0] * HYPOTHESES for _ in range(offset_lanes)]
        for row in range(TAP_ROWS):
            window = label_window(row, batch, offset_lanes, stagger, labels)
            for lane in range(offset_lanes):
                for j in range(SYMBOLS_PER_TAP):
                    negative = window[j + offset_lanes - 1 - lane]
                    entry = hist[4 * row + j]
                    for h in range(HYPOTHESES):
                        sums[lane][h] += -entry[h] if negative else entry[h]
                largest = max(largest, max(abs(v) for v in sums[lane]))
        for lane in range(offset_lanes):
            correlation[batch * offset_lanes + lane] = sums[lane]
    return np.array(correlation, dtype=np.int64), largest


# LANE

def check_offset_lanes(offset_lanes):
    if offset_lanes not in OFFSET_LANE_CHOICES:
        raise ValueError(f"OFFSET_LANES must be one of {OFFSET_LANE_CHOICES}")


def lane_results(taps_or_frame, stagger):
    """Best score and hypothesis per offset for one accumulation.

    Takes either one 128-tap frame (repeated 64 times) or all 8192 taps.
    """
    taps = list(taps_or_frame)
    hist = fold_frame(taps) if len(taps) == TAP_ROWS else fold(taps)
    correlation = correlate(hist, stagger)
    best_score, best_hyp = best_per_offset(correlation)
    return {"hist": hist, "correlation": correlation, "best_score": best_score, "best_hyp": best_hyp}


def lane_batches(best_score, best_hyp, offset_lanes=4):
    """res_score and res_hyp words of every res_valid, in batch order."""
    check_offset_lanes(offset_lanes)
    batches = []
    for batch in range(POSITIONS // offset_lanes):
        res_score = 0
        res_hyp = 0
        for lane in range(offset_lanes):
            offset = batch * offset_lanes + lane
            res_score |= (best_score[offset] & ((1 << SCORE_BITS) - 1)) << (SCORE_BITS * lane)
            res_hyp |= best_hyp[offset] << (3 * lane)
        batches.append((res_score, res_hyp))
    return batches


# TOP

def lane_sum(lanes):
    totals = [sum(lane["best_score"][offset] for lane in lanes) for offset in range(POSITIONS)]
    if not all(fits_signed(total, SUM_BITS) for total in totals):
        raise OverflowError("lane sum exceeds 25 bits")
    return totals


def select_winner(totals, offset_lanes=4):
    """Compare tree over each batch, then the running best, lowest offset on a tie."""
    check_offset_lanes(offset_lanes)
    running = None
    for batch in range(POSITIONS // offset_lanes):
        candidates = [batch * offset_lanes + lane for lane in range(offset_lanes)]
        while len(candidates) > 1:
            pairs = zip(candidates[0::2], candidates[1::2])
            candidates = [low if totals[low] >= totals[high] else high for low, high in pairs]
        if running is None or totals[candidates[0]] > totals[running]:
            running = candidates[0]
    return running


def decision_for(offset, hypotheses):
    rotation = 0
    swap = 0
    for i, hypothesis in enumerate(hypotheses):
        rotation |= (hypothesis & 3) << (2 * i)
        swap |= (hypothesis >> 2) << i
    return {"offset": offset, "rotation": rotation, "swap": swap}


def top_decision(lanes, offset_lanes=4):
    totals = lane_sum(lanes)
    winner = select_winner(totals, offset_lanes)
    decision = decision_for(winner, [lane["best_hyp"][winner] for lane in lanes])
    decision["totals"] = totals
    return decision


# OFFSET REFERENCE

def tap_counts(valid_bits):
    """Count (mod 128) of every valid tap, None for an edge without a counted tap.

    valid_bits[e] is tap_valid of one subcarrier at edge e, where edge 0 is
    the first rising edge of clk that samples rst_n high.
    """
    counts = []
    counted = 0
    for edge, valid in enumerate(valid_bits):
        if valid and edge >= IGNORED_EDGES:
            counts.append(counted % TAP_ROWS)
            counted += 1
        else:
            counts.append(None)
    return counts


def tap_zero_edges(valid_bits):
    """Edges after which dec_tap_zero of that subcarrier is high."""
    return [edge + 2 for edge, count in enumerate(tap_counts(valid_bits)) if count == 0]


# SCAN LFSR

def scan_lfsr_step(state):
    feedback = ((state >> 15) ^ (state >> 13) ^ (state >> 12) ^ (state >> 10)) & 1
    return ((state << 1) & 0xFFFF) | feedback


def scan_lfsr_states(steps, state=SCAN_LFSR_RESET):
    states = [state]
    for _ in range(steps):
        state = scan_lfsr_step(state)
        states.append(state)
    return states


def chain_heads(state):
    return [(state >> chain) & 1 for chain in range(SCAN_CHAINS)]


# CHECKS

def peak_margins(correlation, offset, hypothesis):
    """How far the expected peak stands above the runner-up hypothesis and offset."""
    best_score, _ = best_per_offset(correlation)
    peak = int(correlation[offset][hypothesis])
    other_hypotheses = max(int(correlation[offset][h]) for h in range(HYPOTHESES) if h != hypothesis)
    other_offsets = max(best_score[o] for o in range(POSITIONS) if o != offset)
    return peak - other_hypotheses, peak - other_offsets


def check_lane_peak(correlation, offset, hypothesis):
    hypothesis_margin, offset_margin = peak_margins(correlation, offset, hypothesis)
    if hypothesis_margin <= 0:
        raise AssertionError(f"hypothesis {hypothesis} does not win alone at offset {offset} (margin {hypothesis_margin})")
    if offset_margin <= 0:
        raise AssertionError(f"offset {offset} is not the only peak (margin {offset_margin})")
    return hypothesis_margin, offset_margin


def check_decision(expected, decision):
    for field in ("offset", "rotation", "swap"):
        if expected[field] != decision[field]:
            raise AssertionError(f"dec_{field} is {decision[field]:#x}, expected {expected[field]:#x}")
