#!/usr/bin/env python3
"""Generates the tile and top test cases in tests/cases from the reference model."""

import argparse
import concurrent.futures
import functools
import math
import random
import re
import sys
from pathlib import Path
from typing import NamedTuple

sys.path.insert(0, str(Path(__file__).resolve().parent))
import mld_model as model  # noqa: E402

OPEN = 0xFFFF
REPOSITORY = Path(__file__).resolve().parent.parent
PACKAGE = REPOSITORY / "rtl" / "mld_pkg.sv"
R_MAX = 2047
Z_MAX = 8191
TILE_LATENCY = 12

# Set by use_m before any case is built
M = None

# Channels are built with the standard library alone (Mersenne Twister, IEEE
# doubles, round half to even), so that every run and every Python 3 gives
# byte-identical files.


# Sizing

def package_m(path=PACKAGE):
    """M as the package sets it, from its line `localparam int M = N;`."""
    try:
        text = path.read_text()
    except OSError as error:
        raise SystemExit(f"gen_cases: cannot read {path}: {error}")
    found = re.findall(r"^\s*localparam\s+int\s+M\s*=\s*(\d+)\s*;", text, re.MULTILINE)
    if len(found) != 1:
        raise SystemExit(f"gen_cases: expected one line `localparam int M = N;` in {path}, found {len(found)}")
    return int(found[0])


def use_m(m):
    global M
    model.check_m(m)
    M = m


def mark_gap():
    """Fewest vectors from one mark to the next, so that back-to-back vectors never wait for cfg_.

    cfg_ must hold from a marked vector's first beat in to its first beat out, TILE_LATENCY cycles
    later, and the next marked vector brings its own values."""
    return -(-(TILE_LATENCY + 1) // model.beats(M))


def empty_patterns():
    """Fixed empty-parent masks: none, one end, alternating, halves, all but one end, both ends, the
    middle two, all, and the second from each end."""
    full = (1 << M) - 1
    alternating = int("01" * (M // 2), 2)
    return [0, 1, 1 << (M - 1), alternating, alternating << 1, full >> (M // 2), full ^ (full >> (M // 2)),
            full >> 1, full ^ 1, 1 | 1 << (M - 1), 3 << (M // 2 - 1), full, 2, 1 << (M - 2)]


# Channel matrices

def gaussian_matrix(rng):
    return [[rng.gauss(0.0, 1.0) for _ in range(8)] for _ in range(8)]


def qr_upper(matrix):
    """R of the QR decomposition by modified Gram-Schmidt, positive diagonal."""
    columns = [[matrix[row][column] for row in range(8)] for column in range(8)]
    upper = [[0.0] * 8 for _ in range(8)]
    for i in range(8):
        norm = math.sqrt(sum(x * x for x in columns[i]))
        upper[i][i] = norm
        unit = [x / norm for x in columns[i]]
        for j in range(i + 1, 8):
            projection = sum(a * b for a, b in zip(unit, columns[j]))
            upper[i][j] = projection
            columns[j] = [b - projection * a for a, b in zip(unit, columns[j])]
    return upper


def orthogonal_matrix(rng):
    columns = gaussian_matrix(rng)
    basis = []
    for column in columns:
        for unit in basis:
            projection = sum(a * b for a, b in zip(unit, column))
            column = [b - projection * a for a, b in zip(unit, column)]
        norm = math.sqrt(sum(x * x for x in column))
        basis.append([x / norm for x in column])
    return basis


def well_conditioned_channel(rng):
    """QR of an 8x8 Gaussian channel whose smallest R[i][i] is at least 0.45."""
    while True:
        upper = qr_upper(gaussian_matrix(rng))
        if min(upper[i][i] for i in range(8)) >= 0.45:
            return upper


def ill_conditioned_channel(rng):
    """QR of S V^T with singular values spread over two to three decades."""
    spread = 10 ** rng.uniform(2.0, 3.0)
    singular = [spread ** (-i / 7) for i in range(8)]
    rng.shuffle(singular)
    basis = orthogonal_matrix(rng)
    product = [[singular[i] * basis[j][i] for j in range(8)] for i in range(8)]
    upper = qr_upper(product)
    norm = math.sqrt(sum(x * x for row in upper for x in row) / 8)
    return [[x / norm for x in row] for row in upper]


def channel_scale(upper, load=3.0):
    """Largest scale at which z = R*v stays inside 14 bits out to load standard deviations."""
    largest_row = max(math.sqrt(sum(x * x for x in row)) for row in upper)
    scale = Z_MAX / (load * math.sqrt(85.0) * largest_row)
    largest_entry = max(abs(x) for row in upper for x in row)
    return min(scale, R_MAX / largest_entry)


def full_range_scale(upper):
    return R_MAX / max(abs(x) for row in upper for x in row)


def quantize(upper, scale):
    return [[max(-2048, min(R_MAX, round(x * scale))) for x in row] for row in upper]


def transmit(rng, matrix, symbols, sigma):
    """z = R*v + noise, saturated to 14 bits; symbols[i] is k of dimension i."""
    values = [model.symbol_value(k) for k in symbols]
    z = []
    for i in range(8):
        clean = sum(matrix[i][j] * values[j] for j in range(8))
        noise = rng.gauss(0.0, sigma) if sigma > 0 else 0.0
        z.append(max(-Z_MAX - 1, min(Z_MAX, round(clean + noise))))
    return z


class Channel(NamedTuple):
    row: list
    z: list
    symbols: list


def make_channel(rng, kind="well", noise=0.15, full_range=False):
    """One vector: noise is the noise deviation in units of the scale applied to R."""
    upper = well_conditioned_channel(rng) if kind == "well" else ill_conditioned_channel(rng)
    scale = full_range_scale(upper) if full_range else channel_scale(upper)
    matrix = quantize(upper, scale)
    symbols = [rng.randrange(16) for _ in range(8)]
    z = transmit(rng, matrix, symbols, noise * scale)
    return Channel(model.r_row_from_matrix(matrix), z, symbols)


# Hex files

def write_hex(path, records, bits):
    digits = (bits + 3) // 4
    lines = [f"{len(records):x}"] + [f"{record:0{digits}x}" for record in records]
    path.write_text("\n".join(lines) + "\n")


def readme_m_line():
    return f"Written for M = {M} ({model.beats(M)} beats per vector)."


def write_readme(folder, text):
    folder.joinpath("README").write_text(f"{text.strip()}\n{readme_m_line()}\n"
                                         "Generated by model/gen_cases.py, do not edit.\n")


# Tile cases

class ThresholdSet(NamedTuple):
    thresholds: list
    margins: list


OPEN_SET = ThresholdSet([OPEN] * 8, [OPEN] * 8)


class TileVector(NamedTuple):
    level_index: int
    parents: list
    row: list
    threshold: int = OPEN
    margin: int = OPEN


def schedule_marks(vectors):
    """Marks every vector whose cfg differs from the one in force, which is open after reset."""
    in_force = (OPEN, OPEN)
    marks = []
    last_mark = -100
    for n, vector in enumerate(vectors):
        cfg = (vector.threshold, vector.margin)
        mark = cfg != in_force
        if mark and n - last_mark < mark_gap():
            raise ValueError(f"vector {n}: marks closer than {mark_gap()} vectors")
        if mark:
            last_mark = n
            in_force = cfg
        marks.append(int(mark))
    return marks


def write_tile_case(root, name, vectors, readme, tag_offset=0):
    folder = root / "tile" / name
    folder.mkdir(parents=True, exist_ok=True)
    marks = schedule_marks(vectors)
    inputs, cfgs, outputs, paths = [], [], [], []
    for n, vector in enumerate(vectors):
        tag = (tag_offset + n) % 256
        slot = n % 64
        packed_row = model.pack_r_row(vector.row)
        level = vector.level_index + 1
        survivors, entries = model.tile_level(vector.parents, vector.row, level,
                                              vector.threshold, vector.margin, M)
        for surv in model.surv_beats(vector.parents, M):
            inputs.append(model.pack_tile_beat(marks[n], vector.level_index, tag, slot, surv, packed_row))
        cfgs.append(model.pack_level_register(vector.threshold, vector.margin))
        east_level = (vector.level_index + 1) % 8
        for surv in model.surv_beats(survivors, M):
            outputs.append(model.pack_tile_beat(marks[n], east_level, tag, slot, surv, packed_row))
        for beat, pair in enumerate(model.path_port_entries(entries, M)):
            paths.append(model.pack_path_beat(slot, beat, pair, M))
    write_hex(folder / "in.hex", inputs, 708)
    write_hex(folder / "cfg.hex", cfgs, 32)
    write_hex(folder / "east.hex", outputs, 708)
    write_hex(folder / "path.hex", paths, model.path_record_bits(M))
    write_readme(folder, readme)
    return len(vectors)


def detector_list(rng, level_index, kind="well", noise=(0.05, 0.3), chosen=None):
    """Parents entering one level of a detector run, with the run's R row."""
    chosen = chosen or OPEN_SET
    channel = make_channel(rng, kind, rng.uniform(*noise))
    levels = model.detect_levels(channel.row, channel.z, chosen.thresholds, chosen.margins, M)
    return levels[level_index].parents, channel.row


def detector_lists(rng, count, kind="well", noise=(0.05, 0.3), chosen=None):
    """(level index, parents, R row) taken from detector runs at random levels."""
    lists = []
    for _ in range(count):
        channel = make_channel(rng, kind, rng.uniform(*noise))
        levels = model.detect_levels(channel.row, channel.z, *(chosen or OPEN_SET), M)
        level_index = rng.randrange(8)
        lists.append((level_index, levels[level_index].parents, channel.row))
    return lists


def random_metric(rng, pool):
    choice = rng.random()
    if choice < 0.15:
        return OPEN
    if choice < 0.3 and pool:
        return rng.choice(pool)
    if choice < 0.6:
        return rng.randrange(0, 4096)
    if choice < 0.9:
        return rng.randrange(0, 0xFFFF)
    return rng.randrange(0xFF00, 0xFFFF)


def random_row(rng):
    if rng.random() < 0.5:
        return [rng.randrange(-2048, 2048) for _ in range(model.R_ENTRIES)]
    deviation = 2 ** rng.uniform(3, 10)
    return [max(-2048, min(R_MAX, round(rng.gauss(0, deviation)))) for _ in range(model.R_ENTRIES)]


def random_slot(rng):
    return rng.randrange(-8192, 8192) if rng.random() < 0.7 else round(rng.gauss(0, 600))


def random_parents(rng, row, level_index):
    """M random words: mixed metrics with ties and empties, some duplicates and slicer boundaries."""
    rii, _ = model.level_column(row, level_index + 1)
    pool = [rng.randrange(0, 2000) for _ in range(3)]
    parents = []
    for _ in range(M):
        if parents and rng.random() < 0.1:
            parents.append(rng.choice(parents))
            continue
        metric = random_metric(rng, pool)
        slots = [max(-8192, min(Z_MAX, random_slot(rng))) for _ in range(8)]
        if rng.random() < 0.2:
            boundary = rii * (2 * rng.randrange(16) - 15)
            if -8192 <= boundary <= Z_MAX:
                slots[0] = boundary
        if metric == OPEN and rng.random() < 0.5:
            slots = [0] * 8
        parents.append(model.Survivor(metric, tuple(slots)))
    return parents


def log_uniform(rng, low=0.0):
    return min(OPEN, int(2 ** rng.uniform(low, 16.1)))


def random_cfg(rng):
    choice = rng.random()
    if choice < 0.25:
        return OPEN, OPEN
    if choice < 0.5:
        return log_uniform(rng, 6.0), OPEN
    if choice < 0.75:
        return OPEN, log_uniform(rng)
    return log_uniform(rng, 6.0), log_uniform(rng)


def segments(rng, count, shortest=4, longest=30):
    """Start indices of cfg segments, at least shortest and mark_gap() vectors apart."""
    shortest = max(shortest, mark_gap())
    starts = [0]
    while True:
        start = starts[-1] + rng.randint(shortest, longest)
        if start >= count:
            return starts
        starts.append(start)


def apply_cfg(vectors, starts, settings):
    result = []
    index = -1
    for n, vector in enumerate(vectors):
        if index + 1 < len(starts) and n == starts[index + 1]:
            index += 1
        threshold, margin = settings[index]
        result.append(vector._replace(threshold=threshold, margin=margin))
    return result


def tile_random(rng):
    vectors = []
    real = detector_lists(rng, 200, noise=(0.0, 1.0))
    for n in range(400):
        if n % 2 == 0:
            level_index, parents, row = real[n // 2]
        else:
            level_index = rng.randrange(8)
            row = random_row(rng)
            parents = random_parents(rng, row, level_index)
        vectors.append(TileVector(level_index, parents, row))
    starts = segments(rng, len(vectors))
    settings = [(OPEN, OPEN)] + [random_cfg(rng) for _ in starts[1:]]
    return apply_cfg(vectors, starts, settings)


def moderate_cfg(rng):
    """A level's pair from the workload set, sometimes doubled."""
    pruning = workload_set()
    level = rng.randrange(8)
    return (min(OPEN, pruning.thresholds[level] * rng.choice([1, 2])),
            min(OPEN, pruning.margins[level] * rng.choice([1, 2])))


def tile_back_to_back(rng):
    vectors = []
    for n in range(300):
        parents, row = detector_list(rng, n % 8, noise=(0.05, 0.4))
        vectors.append(TileVector(n % 8, parents, row))
    starts = segments(rng, len(vectors), 4, 40)
    settings = [rng.choice([(OPEN, OPEN), moderate_cfg(rng), moderate_cfg(rng), random_cfg(rng)])
                for _ in starts]
    return apply_cfg(vectors, starts, settings)


def tile_ill_conditioned(rng):
    real = detector_lists(rng, 200, kind="ill", noise=(0.0, 1.5))
    vectors = [TileVector(*pick) for pick in real]
    starts = segments(rng, len(vectors), 10, 40)
    settings = [random_cfg(rng) for _ in starts]
    return apply_cfg(vectors, starts, settings)


def child_metrics(parents, row, level_index):
    """Metric of the child of every non-empty parent in every state, None for an empty parent."""
    rii, column = model.level_column(row, level_index + 1)
    table = model.symbol_table(rii)
    return [None if model.is_empty(parent) else
            [model.expand(parent, state, rii, column, table)[0].metric for state in range(4)]
            for parent in parents]


def shift_metrics(parents, delta, only=None):
    shifted = []
    for p, parent in enumerate(parents):
        if model.is_empty(parent) or (only is not None and p != only):
            shifted.append(parent)
        else:
            shifted.append(parent._replace(metric=max(0, min(0xFFFE, parent.metric + delta))))
    return shifted


def empty_word(rng):
    if rng.random() < 0.5:
        return model.EMPTY
    return model.Survivor(OPEN, tuple(rng.randrange(-8192, 8192) for _ in range(8)))


def with_diagonal(row, level_index, value):
    changed = list(row)
    changed[model.COLUMN_START[7 - level_index]] = value
    return changed


def tile_saturate(rng):
    vectors = []
    for n in range(200):
        level_index = rng.randrange(8)
        style = n % 5
        if style == 0:
            parents, row = detector_list(rng, level_index, noise=(0.1, 0.5))
            parents = [parent._replace(metric=0xFFFF - rng.randrange(1, 4000)) if not model.is_empty(parent)
                       else parent for parent in parents]
        elif style == 1:
            # land one child of each parent on 0xFFFE (passes an open threshold) or 0xFFFF (never passes)
            parents, row = detector_list(rng, level_index, noise=(0.1, 1.0))
            metrics = child_metrics(parents, row, level_index)
            tuned = []
            for parent, children in zip(parents, metrics):
                if children is None:
                    tuned.append(parent)
                    continue
                growth = children[rng.randrange(4)] - parent.metric
                target = rng.choice([0xFFFE, 0xFFFE, 0xFFFF])
                tuned.append(parent._replace(metric=max(0, min(0xFFFE, target - growth))))
            parents = tuned
        elif style == 2:
            row = [rng.choice([-2048, R_MAX, rng.randrange(-2048, 2048)]) for _ in range(model.R_ENTRIES)]
            parents = [model.Survivor(rng.randrange(0, 3000),
                                      tuple(rng.choice([-8192, Z_MAX, rng.randrange(-8192, 8192)])
                                            for _ in range(8))) for _ in range(M)]
        elif style == 3:
            row = with_diagonal(random_row(rng), level_index, rng.choice([1, 3, R_MAX, -2048]))
            parents = [model.Survivor(rng.randrange(0, 60000),
                                      (rng.choice([-8192, Z_MAX]),) + tuple(rng.randrange(-8192, 8192)
                                                                            for _ in range(7)))
                       for _ in range(M)]
        else:
            row = random_row(rng)
            parents = random_parents(rng, row, level_index)
        vectors.append(TileVector(level_index, parents, row))
    starts = list(range(0, 200, 20))
    settings = [(OPEN, OPEN), (OPEN, 0x8000), (0xFFFE, OPEN), (OPEN, 0xFFFE), (OPEN, 0xF000),
                (OPEN, OPEN), (0xFFFE, 0x7FFF), (OPEN, 1), (0x8000, OPEN), (OPEN, OPEN)]
    return apply_cfg(vectors, starts, settings)


def masked_vector(rng, n, patterns):
    """Vector n of the empty-parent patterns: fixed masks first, then random ones."""
    level_index = rng.randrange(8)
    if n % 2:
        parents, row = detector_list(rng, level_index, noise=(0.05, 0.5))
    else:
        row = random_row(rng)
        parents = random_parents(rng, row, level_index)
    mask = patterns[n % len(patterns)] if n < 3 * len(patterns) else rng.getrandbits(M)
    filled = []
    for p, parent in enumerate(parents):
        if not mask >> p & 1:
            filled.append(empty_word(rng))
        elif model.is_empty(parent):
            filled.append(model.Survivor(rng.randrange(0, 5000), tuple(random_slot(rng) for _ in range(8))))
        else:
            filled.append(parent)
    return TileVector(level_index, [word._replace(slots=tuple(max(-8192, min(Z_MAX, x)) for x in word.slots))
                                    for word in filled], row)


NEAR_EMPTY_METRICS = [OPEN ^ (1 << bit) for bit in range(16)]


def near_empty_parent(rng, row, level_index, metric, state):
    """A parent with the given metric whose child in the state keeps that metric.

    Slot 0 lies within 7 of a decision value of the state, so the square drops to 0 after the shift
    and even a parent at 0xFFFE has a child that passes an open threshold."""
    rii, _ = model.level_column(row, level_index + 1)
    table = model.symbol_table(rii)
    offset = rng.randint(-7, 7)
    fitting = [k for k in range(state, 16, 4) if -8192 <= table[k] + offset <= Z_MAX]
    slot0 = table[rng.choice(fitting)] + offset
    return model.Survivor(metric, (slot0,) + tuple(max(-8192, min(Z_MAX, random_slot(rng))) for _ in range(7)))


def near_empty_vectors(rng):
    """Parents one bit away from empty in every position, each with a child that the level keeps.

    In the first group every position holds such a parent, on a diagonal of 1024 or more. A child
    outside the parent's own state then gains more than 0xFE00 and saturates, so each parent keeps
    its own state's child whatever the others hold. The second group has one such parent among
    empty words, on a detector run's R row."""
    vectors = []
    for n in range(16):
        level_index = rng.randrange(8)
        _, row = detector_list(rng, level_index, noise=(0.05, 0.5))
        row = with_diagonal(row, level_index, rng.randrange(1024, R_MAX + 1))
        parents = [near_empty_parent(rng, row, level_index, NEAR_EMPTY_METRICS[(n + 5 * p) % 16], p % 4)
                   for p in range(M)]
        vectors.append(TileVector(level_index, parents, row))
    for n in range(64):
        level_index = rng.randrange(8)
        _, row = detector_list(rng, level_index, noise=(0.05, 0.5))
        p = n % M
        parents = [empty_word(rng) for _ in range(M)]
        metric = NEAR_EMPTY_METRICS[(n // M + p) % 16]
        parents[p] = near_empty_parent(rng, row, level_index, metric, rng.randrange(4))
        vectors.append(TileVector(level_index, parents, row))
    return vectors


def check_near_empty(vectors):
    """Every position and every one-bit-off metric appears in a vector whose output changes when that
    parent is taken for empty."""
    shown = set()
    for vector in vectors:
        level = vector.level_index + 1
        result = model.tile_level(vector.parents, vector.row, level, vector.threshold, vector.margin, M)
        for p, parent in enumerate(vector.parents):
            if parent.metric not in NEAR_EMPTY_METRICS:
                continue
            emptied = list(vector.parents)
            emptied[p] = model.EMPTY
            if model.tile_level(emptied, vector.row, level, vector.threshold, vector.margin, M) != result:
                shown.add((p, parent.metric))
    missing = {(p, metric) for p in range(M) for metric in NEAR_EMPTY_METRICS} - shown
    if missing:
        listed = ", ".join(f"parent {p} at {metric:#06x}" for p, metric in sorted(missing))
        raise ValueError(f"empty_parents: no vector loses a child when these are taken for empty: {listed}")


def tile_empty_parents(rng):
    patterns = empty_patterns()
    vectors = [masked_vector(rng, n, patterns) for n in range(200)]
    starts = segments(rng, len(vectors), 20, 50)
    settings = [(OPEN, OPEN)] + [random_cfg(rng) for _ in starts[1:]]

    # Near-empty parents need open settings. More patterned vectors go first when the last mark
    # is too close for another.
    open_start = max(len(vectors), starts[-1] + mark_gap())
    vectors += [masked_vector(rng, n, patterns) for n in range(len(vectors), open_start)]
    near_empty = apply_cfg(near_empty_vectors(rng), [0], [(OPEN, OPEN)])
    check_near_empty(near_empty)
    return apply_cfg(vectors, starts, settings) + near_empty


def tile_none_pass(rng):
    vectors = []
    settings = []
    for group in range(15):
        style = group % 5
        if style == 0:
            settings.append((0, OPEN))
        elif style == 1:
            settings.append((1, rng.choice([OPEN, 0])))
        elif style == 4:
            settings.append((16, OPEN))
        else:
            settings.append((rng.randrange(3000, 9000), OPEN))
        threshold = settings[-1][0]
        for n in range(10):
            level_index = rng.randrange(8) if style != 1 else rng.choice([0, 0, rng.randrange(8)])
            noise = (0.0, 0.0) if style == 1 else (0.3, 2.0) if style == 4 else (0.05, 0.5)
            parents, row = detector_list(rng, level_index, noise=noise)
            metrics = child_metrics(parents, row, level_index)
            states = sorted(min(children[state] for children in metrics if children is not None)
                            for state in range(4)) if any(metrics) else []
            if states and style == 2:
                # the smallest child lands on the threshold (none pass) or one below it
                parents = shift_metrics(parents, threshold - states[0] - (n % 2))
            elif states and style == 3:
                # some states pass, the others get nothing
                parents = shift_metrics(parents, threshold - states[1 + n % 3])
            vectors.append(TileVector(level_index, parents, row))
    return apply_cfg(vectors, list(range(0, 150, 10)), settings)


def tile_rii_nonpositive(rng):
    vectors = []
    for n in range(200):
        level_index = rng.randrange(8)
        if n % 5 < 3:
            parents, row = detector_list(rng, level_index, noise=(0.0, 0.5))
        else:
            row = random_row(rng)
            parents = random_parents(rng, row, level_index)
        original = row[model.COLUMN_START[7 - level_index]]
        value = [0, 0, -1, -rng.randrange(2, 300), -2048, -abs(original)][n % 6]
        row = with_diagonal(row, level_index, value)
        table = model.symbol_table(value)
        edited = []
        for parent in parents:
            if model.is_empty(parent) or rng.random() < 0.5:
                edited.append(parent)
                continue
            boundary = table[rng.randrange(16)] if value else 0
            slot0 = max(-8192, min(Z_MAX, boundary + rng.choice([-1, 0, 0, 1])))
            edited.append(parent._replace(slots=(slot0,) + parent.slots[1:]))
        vectors.append(TileVector(level_index, edited, row))
    starts = segments(rng, len(vectors), 20, 50)
    settings = [(OPEN, OPEN)] + [random_cfg(rng) for _ in starts[1:]]
    return apply_cfg(vectors, starts, settings)


def tune_to_limit(parents, row, level_index, threshold, margin, offset):
    """Moves one non-best parent so that one of its children sits at the margin limit plus offset."""
    level = level_index + 1
    survivors, entries = model.tile_level(parents, row, level, threshold, OPEN, M)
    kept = [(word.metric, entry.parent) for word, entry in zip(survivors, entries) if not model.is_empty(word)]
    if len(kept) < 2:
        return parents
    best_metric, best_parent = min(kept)
    others = [(metric, p) for metric, p in kept if p != best_parent]
    if not others:
        return parents
    metric, p = others[len(others) // 2]
    limit = min(OPEN, best_metric + margin)
    return shift_metrics(parents, limit + offset - metric, only=p)


def tile_margin(rng):
    settings = [(OPEN, 0), (OPEN, 1), (OPEN, 16), (OPEN, 100), (OPEN, 500), (OPEN, 2000), (4000, 300),
                (OPEN, 0x7FFF), (OPEN, 0xFFFE), (OPEN, OPEN), (OPEN, 0), (2500, 0), (OPEN, 50), (OPEN, 250),
                (OPEN, 1000), (6000, 1500), (OPEN, 0x7FFF), (OPEN, 3), (OPEN, 8000), (OPEN, 0)]
    vectors = []
    for group, (threshold, margin) in enumerate(settings):
        for n in range(12):
            level_index = rng.randrange(1, 8)
            parents, row = detector_list(rng, level_index, noise=(0.05, 0.6))
            if n % 4 == 0:
                source = rng.randrange(M)
                if not model.is_empty(parents[source]):
                    parents = list(parents)
                    parents[rng.randrange(M)] = parents[source]
            if margin >= 0x7FFF:
                parents = shift_metrics(parents, rng.randrange(0xE000, 0xF800))
            elif 0 < margin and n % 4 != 0:
                parents = tune_to_limit(parents, row, level_index, threshold, margin, n % 2)
            vectors.append(TileVector(level_index, parents, row))
    return apply_cfg(vectors, list(range(0, 240, 12)), settings)


def tile_mark_overlap(rng):
    changes = [((OPEN, OPEN), (OPEN, 0)), ((OPEN, 0x4000), (OPEN, 8)), ((OPEN, 0), (OPEN, OPEN)),
               ((OPEN, OPEN), (64, OPEN)), ((300, OPEN), (OPEN, OPEN)), ((OPEN, 3000), (OPEN, 1))]
    gap = mark_gap()
    vectors = []
    settings = []
    for group in range(20):
        old, new = changes[group % len(changes)]
        settings += [old, new]
        for n in range(2 * gap):
            level_index = rng.randrange(2, 8)
            parents, row = detector_list(rng, level_index, noise=(0.1, 0.6))
            vectors.append(TileVector(level_index, parents, row))
    return apply_cfg(vectors, list(range(0, 40 * gap, gap)), settings)


def tile_levels_mixed(rng):
    order = list(range(8)) * 8 + list(range(7, -1, -1)) * 8 + [rng.randrange(8) for _ in range(112)]
    vectors = []
    for level_index in order:
        parents, row = detector_list(rng, level_index, noise=(0.05, 0.5), chosen=workload_set())
        vectors.append(TileVector(level_index, parents, row))
    starts = segments(rng, len(vectors), 16, 32)
    settings = [(OPEN, OPEN) if index % 2 else moderate_cfg(rng) for index in range(len(starts))]
    return apply_cfg(vectors, starts, settings)


TILE_CASES = {
    "random": (tile_random, "Random tile vectors at random levels, half with parent lists from detector runs "
                            "and half with random lists (ties, empties, duplicates, slicer boundaries), random "
                            "threshold and margin sets. Starts unmarked, so the reset values apply first."),
    "back_to_back": (tile_back_to_back, "Vectors to be sent back to back, a new R row on every vector, levels "
                                        "in turn 0..7, lists from detector runs, random sets."),
    "ill_conditioned": (tile_ill_conditioned, "Lists from detector runs on ill-conditioned channels, noise from "
                                              "clean to heavy, random sets."),
    "saturate": (tile_saturate, "Metric saturation (parents near 0xFFFF, children landing on exactly 0xFFFE and "
                                "0xFFFF), sat14 of the slots against full-range R columns, slot 0 at the rails, "
                                "and margin limits that saturate."),
    "empty_parents": (tile_empty_parents, "Empty parents in fixed and random patterns, from none to all M, half "
                                          "of them with nonzero slots (a parent is empty by its metric alone). "
                                          "Then, under an open threshold and margin, parents whose metric is one "
                                          "bit away from 0xFFFF (0x7FFF to 0xFFFE) in every position, each with a "
                                          "child that is kept and would be lost if the parent were taken for "
                                          "empty."),
    "none_pass": (tile_none_pass, "Levels where nothing passes: threshold 0 and 1, the smallest child exactly "
                                  "at the threshold or one below, states left without candidates, and noisy "
                                  "lists under a threshold of 16."),
    "rii_nonpositive": (tile_rii_nonpositive, "R[i][i] of the level set to 0, -1, small negative, -2048 and minus "
                                              "itself, with slot 0 on and next to the decision values."),
    "margin": (tile_margin, "Margin rule: margins 0, 1 and larger, children exactly at the limit and one above "
                            "it, tied parents, and limits that saturate at 0xFFFF."),
    "mark_overlap": (tile_mark_overlap, "Send back to back. Marks every {gap} vectors, so every marked vector "
                                        "follows an old-set vector directly, and the new margin or threshold is "
                                        "far smaller (or far larger) than the old."),
    "levels_mixed": (tile_levels_mixed, "Levels ascending 0..7, descending and random from vector to vector "
                                        "(level index 7 wraps to 0 on east), lists from pruned detector runs."),
}


# Top cases

def write_top_case(root, name, channels, sets, readme):
    folder = root / "top" / name
    folder.mkdir(parents=True, exist_ok=True)
    write_hex(folder / "r.hex", [model.pack_r_row(channel.row) for channel in channels], model.R_ROW_BITS)
    write_hex(folder / "z.hex", [model.pack_z(channel.z) for channel in channels], model.Z_BITS_TOTAL)
    write_hex(folder / "sets.hex", [model.pack_set(*chosen) for chosen in sets], 256)
    for index, chosen in enumerate(sets):
        records = [model.pack_output_record(model.detect(channel.row, channel.z, *chosen, M))
                   for channel in channels]
        write_hex(folder / f"exp_{index}.hex", records, 48 * M)
    write_readme(folder, readme)
    return len(channels)


def quantile(values, fraction):
    ordered = sorted(values)
    return ordered[int(fraction * (len(ordered) - 1))]


def pruning_set(rng, count=300, noise=(0.1, 0.25), metric_fraction=0.7, gap_fraction=0.5):
    """Per level: a threshold at a quantile of the surviving metrics of open runs, and a margin at
    a quantile of their distance to the level's best, both rounded to 16."""
    metrics = [[] for _ in range(8)]
    gaps = [[] for _ in range(8)]
    for _ in range(count):
        channel = make_channel(rng, "well", rng.uniform(*noise))
        for level, result in enumerate(model.detect_levels(channel.row, channel.z, *OPEN_SET, M)):
            kept = [word.metric for word in result.survivors if not model.is_empty(word)]
            metrics[level] += kept
            gaps[level] += [metric - min(kept) for metric in kept]
    thresholds = [16 * round(quantile(metrics[level], metric_fraction) / 16) for level in range(8)]
    margins = [16 * round(quantile(gaps[level], gap_fraction) / 16) for level in range(8)]
    return ThresholdSet(thresholds, margins)


@functools.lru_cache(maxsize=None)
def pruning_set_for(m, seed, metric_fraction, gap_fraction):
    return pruning_set(random.Random(seed), metric_fraction=metric_fraction, gap_fraction=gap_fraction)


def workload_set():
    """Quantiles of the model's own statistics at M, so that the set prunes at every M."""
    return pruning_set_for(M, 77, 0.7, 0.5)


def top_workload(rng):
    channels = [make_channel(rng, "well", rng.uniform(0.1, 0.25)) for _ in range(1280)]
    return channels, [workload_set()]


def top_random(rng):
    channels = []
    for n in range(400):
        style = n % 10
        if style < 5:
            channels.append(make_channel(rng, "ill", 10 ** rng.uniform(-1.3, 0.5)))
        elif style < 8:
            channels.append(make_channel(rng, "well", rng.uniform(0.5, 3.0)))
        else:
            channels.append(make_channel(rng, rng.choice(["well", "ill"]), rng.uniform(0.1, 1.0), full_range=True))
    return channels, [OPEN_SET]


def nonpositive_diagonal(rng):
    """R[i][i] <= 0 at one or two levels, z mostly from the changed R so that some paths survive."""
    upper = well_conditioned_channel(rng)
    scale = channel_scale(upper)
    matrix = quantize(upper, scale)
    changed = [list(line) for line in matrix]
    for dimension in rng.sample(range(8), rng.randint(1, 2)):
        changed[dimension][dimension] = rng.choice([0, 0, -1, -rng.randrange(2, 40), -rng.randrange(40, 300),
                                                    -2048, -matrix[dimension][dimension]])
    symbols = [rng.randrange(16) for _ in range(8)]
    source = changed if rng.random() < 0.75 else matrix
    z = transmit(rng, source, symbols, rng.uniform(0.0, 0.3) * scale)
    return Channel(model.r_row_from_matrix(changed), z, symbols)


def saturating_channel(rng):
    """Mostly ill-conditioned R at full range (slots saturate on surviving paths), else R and z at the rails."""
    if rng.random() < 0.75:
        return make_channel(rng, "ill", rng.uniform(0.0, 0.5), full_range=True)
    matrix = [[rng.choice([-2048, R_MAX, rng.randrange(-2048, 2048)]) if j >= i else 0 for j in range(8)]
              for i in range(8)]
    z = [rng.choice([-8192, Z_MAX, rng.randrange(-8192, 8192)]) for _ in range(8)]
    return Channel(model.r_row_from_matrix(matrix), z, [0] * 8)


SPECIAL_SET = ThresholdSet([OPEN, OPEN, 0xC000, OPEN, 0xA000, OPEN, OPEN, 0x9000],
                           [OPEN, OPEN, OPEN, 0, OPEN, 0x6000, OPEN, OPEN])


def top_special(rng):
    styles = ["rii", "empty", "saturate", "plain"] * 100
    rng.shuffle(styles)
    channels = []
    for style in styles:
        if style == "rii":
            channels.append(nonpositive_diagonal(rng))
        elif style == "empty":
            channels.append(make_channel(rng, "well", 10 ** rng.uniform(0.5, 1.8)))
        elif style == "saturate":
            channels.append(saturating_channel(rng))
        else:
            channels.append(make_channel(rng, "well", rng.uniform(0.05, 0.3)))
    return channels, [SPECIAL_SET]


def top_thresholds(rng):
    pruning = workload_set()
    tight = pruning_set(random.Random(78), metric_fraction=0.3, gap_fraction=0.2)
    margin_only = ThresholdSet([OPEN] * 7 + [2 * pruning.thresholds[7]], [margin // 2 for margin in pruning.margins])
    level_one_empty = ThresholdSet([0] + [OPEN] * 7, [OPEN] * 8)
    channels = [make_channel(rng, "well", rng.uniform(0.05, 0.6)) for _ in range(400)]
    return channels, [OPEN_SET, pruning, tight, margin_only, level_one_empty]


def top_chunks(rng):
    channels = [make_channel(rng, "well", rng.uniform(0.05, 0.5)) for _ in range(384)]
    return channels, [OPEN_SET]


OPEN_FIRST = "Set 0 is the reset default (all ones), so the testbench needs to program nothing before the first vector."

TOP_CASES = {
    "workload": (top_workload, "Sustained workload: 1280 vectors on well-conditioned channels with moderate noise. "
                               "Set 0 is a programmed set that prunes at every level (thresholds and margins from "
                               "open runs). The testbench programs and commits set 0 before the first vector."),
    "random": (top_random, "Ill-conditioned and noisy channels, a fifth of them with R scaled to the full 12-bit "
                           "range so that z saturates. " + OPEN_FIRST),
    "special": (top_special, "R[i][i] <= 0 at one to three levels, noise that empties the lists, saturated z and "
                             "full-range R, mixed with plain vectors. Set 0 is a programmed set (high thresholds at "
                             "levels 3, 5 and 8, margin 0 at level 4, a margin at level 6). The testbench programs and commits set 0 "
                             "before the first vector."),
    "thresholds": (top_thresholds, "Sets committed in mid-traffic: set 0 open (the reset default, in force "
                                   "first), set 1 the workload set, set 2 tight (lists empty), set 3 margins only, "
                                   "set 4 threshold 0 at level 1 and open elsewhere (every path empty). The "
                                   "testbench commits sets 1, 2 and 3, then 3 and 0 again, spread over the traffic, "
                                   "and last 3 and then 4."),
    "chunks": (top_chunks, "384 vectors: three 128-vector chunks (banks 0, 1, 0), six passes over the 64 path "
                           "slots and a tag wrap at 256. " + OPEN_FIRST),
}


# Generation

NUMBER_WORDS = {3: "three", 4: "four", 7: "seven"}


def tile_job(name, offset, root, m):
    use_m(m)
    build, readme = TILE_CASES[name]
    readme = readme.format(gap=NUMBER_WORDS.get(mark_gap(), mark_gap()))
    return f"tile/{name}", write_tile_case(root, name, build(random.Random(1000 + offset)), readme, 17 * offset)


def top_job(name, offset, root, m):
    use_m(m)
    build, readme = TOP_CASES[name]
    channels, sets = build(random.Random(2000 + offset))
    return f"top/{name}", write_top_case(root, name, channels, sets, readme)


def generate(root, m, only=None, jobs=4):
    """Every case is built from its own seed, so the files do not depend on the job count or order."""
    work = [(tile_job, name, offset) for offset, name in enumerate(TILE_CASES)]
    work += [(top_job, name, offset) for offset, name in enumerate(TOP_CASES)]
    unknown = set(only or ()) - {f"{job.__name__[:-4]}/{name}" for job, name, _ in work}
    if unknown:
        raise SystemExit(f"gen_cases: no such case: {', '.join(sorted(unknown))}")
    work = [item for item in work if not only or f"{item[0].__name__[:-4]}/{item[1]}" in only]
    with concurrent.futures.ProcessPoolExecutor(max_workers=jobs) as pool:
        futures = [pool.submit(job, name, offset, root, m) for job, name, offset in work]
        return dict(future.result() for future in futures)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", type=Path, default=REPOSITORY / "tests" / "cases")
    parser.add_argument("--m", type=int, help="M to write the cases for (default: M of rtl/mld_pkg.sv)")
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("cases", nargs="*", help="cases to write, as tile/NAME or top/NAME (default all)")
    arguments = parser.parse_args()
    m = arguments.m if arguments.m is not None else package_m()
    try:
        use_m(m)
    except ValueError as error:
        raise SystemExit(f"gen_cases: {error}")
    counts = generate(arguments.out, m, set(arguments.cases), arguments.jobs)
    print(f"M = {m}, {model.beats(m)} beats per vector, into {arguments.out}")
    for name, count in counts.items():
        print(f"{name}: {count} vectors")


if __name__ == "__main__":
    main()
