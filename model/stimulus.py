import random

import numpy as np

from willow_model import (
    FRAMES,
    POSITIONS,
    SYMBOLS_PER_TAP,
    TAP_ROWS,
    frame_label,
    inverse_transform,
    label,
    metric,
    pack_tap,
    reliability,
    split,
    transform,
    unpack_tap,
    weights,
)


# WANTED LABELS

def frame_labels(offset, stagger):
    return [frame_label(p, offset, stagger) for p in range(POSITIONS)]


def tie_labels(first, second, stagger, rng):
    """Labels and reliabilities that give offsets first and second the same correlation.

    Where the two offsets disagree, positions are paired, one of each pair
    follows each offset and both get the same reliability, so the pair adds
    the same to both sums. An odd position left over gets reliability 0.
    """
    first_labels = frame_labels(first, stagger)
    second_labels = frame_labels(second, stagger)
    labels = list(first_labels)
    reliabilities = [rng.randint(8, 31) for _ in range(POSITIONS)]
    differing = [p for p in range(POSITIONS) if first_labels[p] != second_labels[p]]
    rng.shuffle(differing)
    if len(differing) % 2:
        reliabilities[differing.pop()] = 0
    for index in range(0, len(differing), 2):
        follow_first, follow_second = differing[index], differing[index + 1]
        labels[follow_second] = second_labels[follow_second]
        shared = rng.randint(8, 31)
        reliabilities[follow_first] = shared
        reliabilities[follow_second] = shared
    return labels, reliabilities


# SYMBOLS

def encode(dimension, rng, full_scale):
    bit, size = dimension
    if bit and size == 31 and full_scale and rng.random() < 0.5:
        return -32
    return -size if bit else size


def transformed_symbol(wanted, weight, rng, full_scale=False):
    """(hard bit, magnitude) of the three label dimensions and the fourth one.

    One label dimension carries the reliability exactly, the others are at
    least as large, and one hard bit is fixed to give the wanted parity.
    """
    if full_scale:
        sizes = [31, 31, 31, 31]
    else:
        sizes = [rng.randint(weight, 31) for _ in range(3)] + [rng.randint(8, 31)]
        sizes[rng.randrange(3)] = weight
    bits = [rng.getrandbits(1) for _ in range(4)]
    if bits[0] ^ bits[1] ^ bits[2] != wanted:
        bits[rng.randrange(3)] ^= 1
    return tuple(zip(bits, sizes))


def sent_symbol(hypothesis, wanted, weight, rng, full_scale=False):
    dimensions = inverse_transform(hypothesis, transformed_symbol(wanted, weight, rng, full_scale))
    return tuple(encode(d, rng, full_scale) for d in dimensions)


# FRAMES

def build_frame(hypothesis, labels, rng, reliabilities=None, weak=0, wrong=0, full_scale=False):
    """128 taps whose symbols carry the given labels under the hypothesis.

    weak positions get reliability 1 to 3 and wrong positions the opposite
    label, so the scores are not all equal.
    """
    labels = list(labels)
    if reliabilities is None:
        reliabilities = [31 if full_scale else rng.randint(8, 31) for _ in range(POSITIONS)]
    reliabilities = list(reliabilities)
    chosen = rng.sample(range(POSITIONS), weak + wrong)
    for position in chosen[:weak]:
        reliabilities[position] = rng.randint(1, 3)
    for position in chosen[weak:]:
        labels[position] ^= 1
    symbols = [sent_symbol(hypothesis, labels[p], reliabilities[p], rng, full_scale) for p in range(POSITIONS)]
    return [pack_tap(symbols[SYMBOLS_PER_TAP * row:SYMBOLS_PER_TAP * (row + 1)]) for row in range(TAP_ROWS)]


def hypothesis_frame(hypothesis, offset, stagger, seed, weak=6, wrong=4, full_scale=False):
    rng = random.Random(seed)
    return build_frame(hypothesis, frame_labels(offset, stagger), rng, weak=weak, wrong=wrong, full_scale=full_scale)


def tie_frame(hypothesis, first, second, stagger, seed):
    rng = random.Random(seed)
    labels, reliabilities = tie_labels(first, second, stagger, rng)
    return build_frame(hypothesis, labels, rng, reliabilities=reliabilities)


def shared_y_frame(offset, stagger, seed):
    """Frame sent with hypothesis 1 whose yI equals its yQ in every symbol.

    Hypothesis 1 never looks at the received yI, so its labels are kept, and
    hypothesis 0 then sees the same labels and reliabilities. The two tie at
    every offset and the lane must report hypothesis 0.
    """
    frame = hypothesis_frame(1, offset, stagger, seed)
    shared = []
    for tap in frame:
        symbols = [(x_i, x_q, y_q, y_q) for x_i, x_q, _, y_q in unpack_tap(tap)]
        shared.append(pack_tap(symbols))
    return shared


def zero_frame():
    return [0] * TAP_ROWS


# NEAR TIES

def with_reliability(symbol, hypothesis, weight):
    """The symbol with its label under the hypothesis kept and its reliability set to weight."""
    dimensions = list(transform(hypothesis, split(symbol)))
    sizes = [size for _, size in dimensions[:3]]
    weakest = sizes.index(min(sizes))
    for d in range(3):
        bit, size = dimensions[d]
        dimensions[d] = (bit, weight if d == weakest else max(size, weight))
    return tuple(-size if bit else size for bit, size in inverse_transform(hypothesis, tuple(dimensions)))


def best_scores(frame, stagger):
    # Same as a full accumulation of the repeated frame, without folding 8192 taps.
    scores = [metric(symbol) for tap in frame for symbol in unpack_tap(tap)]
    correlation = weights(stagger) @ (FRAMES * np.array(scores, dtype=np.int64))
    return correlation.max(axis=1)


def near_tie_frames(winner, runner_up, hypotheses, staggers, follows_winner, seed, attempts=2000):
    """Frames whose lane sums at winner lead those at runner_up by exactly one step.

    Lanes with follows_winner set carry a frame at the winner's offset and the
    others one at the runner-up's, so the lanes disagree while the sums almost
    tie. One step is one unit of reliability at one position in every frame of
    the accumulation (FRAMES). The first lane that follows the winner is
    trimmed, one symbol at a time, until the gap is exactly one step.
    """
    rng = random.Random(seed)
    frames = []
    for i, (hypothesis, stagger) in enumerate(zip(hypotheses, staggers)):
        offset = winner if follows_winner[i] else runner_up
        frames.append(hypothesis_frame(hypothesis, offset, stagger, seed + i))
    trimmed = follows_winner.index(True)
    hypothesis = hypotheses[trimmed]
    stagger = staggers[trimmed]
    others = sum(best_scores(frames[i], staggers[i]) for i in range(len(frames)) if i != trimmed)

    def gap():
        totals = others + best_scores(frames[trimmed], stagger)
        return int(totals[winner] - totals[runner_up])

    current = gap()
    positions = list(range(POSITIONS))
    rng.shuffle(positions)
    for attempt in range(attempts):
        if current == FRAMES:
            return frames
        position = positions[attempt % POSITIONS]
        row, j = divmod(position, SYMBOLS_PER_TAP)
        symbols = unpack_tap(frames[trimmed][row])
        symbol = symbols[j]
        if label(hypothesis, symbol) != frame_label(position, winner, stagger):
            continue
        weight = reliability(hypothesis, symbol)
        wanted = max(8, min(31, weight - (current - FRAMES) // FRAMES))
        if wanted == weight:
            continue
        previous = frames[trimmed][row]
        symbols[j] = with_reliability(symbol, hypothesis, wanted)
        frames[trimmed][row] = pack_tap(symbols)
        trial = gap()
        if abs(trial - FRAMES) < abs(current - FRAMES):
            current = trial
        else:
            frames[trimmed][row] = previous
    raise AssertionError(f"no near tie of offsets {winner} and {runner_up} within {attempts} trims")
