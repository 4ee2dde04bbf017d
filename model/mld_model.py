"""Bit-exact reference model of the Butterfly-MLD tile and detector."""

from typing import NamedTuple

LEVELS = 8
STATES = 4
METRIC_BITS = 16
SLOT_BITS = 14
R_BITS = 12
Z_BITS = 14
SYMBOL_BITS = 4
METRIC_EMPTY = 0xFFFF
R_ENTRIES = 36
COLUMN_START = {7: 0, 6: 8, 5: 15, 4: 21, 3: 26, 2: 30, 1: 33, 0: 35}
WORD_BITS = METRIC_BITS + LEVELS * SLOT_BITS
R_ROW_BITS = R_ENTRIES * R_BITS
Z_BITS_TOTAL = LEVELS * Z_BITS
PATH_BITS = METRIC_BITS + LEVELS * SYMBOL_BITS
LEVEL_REGISTER_BITS = 32


class Survivor(NamedTuple):
    metric: int
    slots: tuple


class PathEntry(NamedTuple):
    parent: int
    symbol: int


class Path(NamedTuple):
    metric: int
    symbols: tuple


class LevelResult(NamedTuple):
    parents: list
    survivors: list
    entries: list


EMPTY = Survivor(METRIC_EMPTY, (0,) * LEVELS)
EMPTY_PATH = Path(METRIC_EMPTY, (0,) * LEVELS)


# Parameters of M

def check_m(m):
    if m not in (4, 8, 12):
        raise ValueError(f"M must be 4, 8 or 12, not {m}")


def beats(m=8):
    check_m(m)
    return m // 2


def keep(m=8):
    check_m(m)
    return m // 4


def parent_bits(m=8):
    check_m(m)
    return (m - 1).bit_length()


def entry_bits(m=8):
    return parent_bits(m) + SYMBOL_BITS


# Fixed-point helpers

def to_signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def to_unsigned(value, bits):
    low, high = -(1 << (bits - 1)), (1 << (bits - 1)) - 1
    if not low <= value <= high:
        raise ValueError(f"{value} does not fit {bits} signed bits")
    return value & ((1 << bits) - 1)


def saturate(value, bits):
    low, high = -(1 << (bits - 1)), (1 << (bits - 1)) - 1
    return max(low, min(high, value))


def sat14(value):
    return saturate(value, SLOT_BITS)


def symbol_value(k):
    return 2 * k - 15


def field(value, low, width):
    return (value >> low) & ((1 << width) - 1)


# Survivor word

def is_empty(word):
    return word.metric == METRIC_EMPTY


def pack_survivor(word):
    packed = word.metric & 0xFFFF
    for j, slot in enumerate(word.slots):
        packed |= to_unsigned(slot, SLOT_BITS) << (METRIC_BITS + SLOT_BITS * j)
    return packed


def unpack_survivor(packed):
    slots = tuple(to_signed(field(packed, METRIC_BITS + SLOT_BITS * j, SLOT_BITS), SLOT_BITS)
                  for j in range(LEVELS))
    return Survivor(field(packed, 0, METRIC_BITS), slots)


# R row

def r_row_from_matrix(matrix):
    """Upper-triangular 8x8 integer matrix to the 36 entries in level order."""
    row = []
    for column in range(LEVELS - 1, -1, -1):
        for line in range(column, -1, -1):
            row.append(matrix[line][column])
    return row


def matrix_from_r_row(row):
    matrix = [[0] * LEVELS for _ in range(LEVELS)]
    for column in range(LEVELS):
        start = COLUMN_START[column]
        for offset, line in enumerate(range(column, -1, -1)):
            matrix[line][column] = row[start + offset]
    return matrix


def level_column(row, level):
    """R[i][i] and R[i-1-j][i] (j = 0..i-1) for level l, i = 8 - l."""
    dimension = LEVELS - level
    start = COLUMN_START[dimension]
    return row[start], tuple(row[start + 1:start + 1 + dimension])


def pack_r_row(row):
    packed = 0
    for e, entry in enumerate(row):
        packed |= to_unsigned(entry, R_BITS) << (R_BITS * e)
    return packed


def unpack_r_row(packed):
    return [to_signed(field(packed, R_BITS * e, R_BITS), R_BITS) for e in range(R_ENTRIES)]


def r_stream_beats(packed_row):
    return [field(packed_row, 144 * b, 144) for b in range(3)]


# z vector

def pack_z(z):
    packed = 0
    for j, value in enumerate(z):
        packed |= to_unsigned(value, Z_BITS) << (Z_BITS * j)
    return packed


def unpack_z(packed):
    return [to_signed(field(packed, Z_BITS * j, Z_BITS), Z_BITS) for j in range(LEVELS)]


# Path entry

def pack_entry(entry, m=8):
    if entry.parent >= m or not 0 <= entry.symbol < 16:
        raise ValueError(f"bad path entry {entry}")
    return (entry.parent << SYMBOL_BITS) | entry.symbol


def unpack_entry(packed, m=8):
    return PathEntry(field(packed, SYMBOL_BITS, parent_bits(m)), field(packed, 0, SYMBOL_BITS))


# Output path and beats

def pack_path(path):
    packed = path.metric << (LEVELS * SYMBOL_BITS)
    for level, symbol in enumerate(path.symbols):
        packed |= symbol << (SYMBOL_BITS * level)
    return packed


def unpack_path(packed):
    symbols = tuple(field(packed, SYMBOL_BITS * level, SYMBOL_BITS) for level in range(LEVELS))
    return Path(field(packed, LEVELS * SYMBOL_BITS, METRIC_BITS), symbols)


def output_beats(paths):
    return [pack_path(paths[2 * b]) | (pack_path(paths[2 * b + 1]) << PATH_BITS)
            for b in range(len(paths) // 2)]


def pack_output_record(paths):
    """All beats of one vector, beat 0 in the low 96 bits."""
    packed = 0
    for b, beat in enumerate(output_beats(paths)):
        packed |= beat << (2 * PATH_BITS * b)
    return packed


def unpack_output_record(packed, m=8):
    paths = []
    for n in range(m):
        paths.append(unpack_path(field(packed, PATH_BITS * n, PATH_BITS)))
    return paths


# Threshold set

def pack_level_register(threshold, margin):
    return (margin << 16) | threshold


def unpack_level_register(value):
    return field(value, 0, 16), field(value, 16, 16)


def pack_set(thresholds, margins):
    packed = 0
    for level in range(LEVELS):
        packed |= pack_level_register(thresholds[level], margins[level]) << (LEVEL_REGISTER_BITS * level)
    return packed


def unpack_set(packed):
    pairs = [unpack_level_register(field(packed, LEVEL_REGISTER_BITS * level, LEVEL_REGISTER_BITS))
             for level in range(LEVELS)]
    return [pair[0] for pair in pairs], [pair[1] for pair in pairs]


# Tile port beats

def surv_beats(words, m=8):
    """Survivor words 2b and 2b+1 of each beat b, word 2b in the low 128 bits."""
    return [pack_survivor(words[2 * b]) | (pack_survivor(words[2 * b + 1]) << WORD_BITS)
            for b in range(beats(m))]


def words_from_surv_beats(surv, m=8):
    words = []
    for beat in surv:
        words.append(unpack_survivor(field(beat, 0, WORD_BITS)))
        words.append(unpack_survivor(field(beat, WORD_BITS, WORD_BITS)))
    return words[:m]


def pack_tile_beat(mark, level_index, tag, slot, surv, packed_row):
    """{2'b0, mark, level[2:0], tag[7:0], slot[5:0], surv[255:0], r[431:0]}"""
    packed = packed_row
    packed |= surv << R_ROW_BITS
    packed |= slot << (R_ROW_BITS + 256)
    packed |= tag << (R_ROW_BITS + 262)
    packed |= level_index << (R_ROW_BITS + 270)
    packed |= mark << (R_ROW_BITS + 273)
    return packed


def unpack_tile_beat(packed):
    return dict(mark=field(packed, R_ROW_BITS + 273, 1),
                level_index=field(packed, R_ROW_BITS + 270, 3),
                tag=field(packed, R_ROW_BITS + 262, 8),
                slot=field(packed, R_ROW_BITS + 256, 6),
                surv=field(packed, R_ROW_BITS, 256),
                r=field(packed, 0, R_ROW_BITS))


def path_port_entries(entries, m=8):
    """path_entry of each beat: survivor 2b in the low EW bits, 2b+1 above."""
    width = entry_bits(m)
    return [pack_entry(entries[2 * b], m) | (pack_entry(entries[2 * b + 1], m) << width)
            for b in range(beats(m))]


def path_entry_field(m=8):
    """Entry field of a path.hex record: the 2*EW port bits, zero-extended to at least 14."""
    return max(14, 2 * entry_bits(m))


def path_record_bits(m=8):
    return 10 + path_entry_field(m)


def pack_path_beat(slot, beat, entry_pair, m=8):
    """{1'b0, slot[5:0], beat[2:0], entry[13:0]} with the 2*EW port bits in the low end of entry"""
    if entry_pair >> (2 * entry_bits(m)):
        raise ValueError(f"path entry pair {entry_pair:#x} wider than 2*EW")
    width = path_entry_field(m)
    return (slot << (3 + width)) | (beat << width) | entry_pair


def unpack_path_beat(packed, m=8):
    width = path_entry_field(m)
    half = entry_bits(m)
    pair = field(packed, 0, width)
    return dict(slot=field(packed, 3 + width, 6), beat=field(packed, width, 3), padding=pair >> (2 * half),
                entries=[unpack_entry(field(pair, 0, half), m), unpack_entry(field(pair, half, half), m)])


# Slicer

def symbol_table(rii):
    return [rii * symbol_value(k) for k in range(16)]


def slice_state(slot0, table, state):
    """Nearest symbol of the state for R[i][i] > 0, ties to the lower k; applied as written otherwise."""
    above = sum(1 for m in range(3) if slot0 > table[state + 4 * m + 2])
    return state + 4 * above


# Child of one parent in one state

def expand(parent, state, rii, column, table):
    """Child of the parent in the state; column holds R[i-1-j][i] for j < i, so its length is i."""
    slot0 = parent.slots[0]
    k = slice_state(slot0, table, state)
    error = slot0 - table[k]
    metric = min(METRIC_EMPTY, parent.metric + ((error * error) >> 6))
    v = symbol_value(k)
    slots = [0] * LEVELS
    for j in range(len(column)):
        slots[j] = sat14(parent.slots[j + 1] - column[j] * v)
    return Survivor(metric, tuple(slots)), k


# One tree level (one tile)

def state_candidates(parents, state, rii, column, table, threshold):
    candidates = []
    for p, parent in enumerate(parents):
        if is_empty(parent):
            continue
        child, k = expand(parent, state, rii, column, table)
        if child.metric < threshold:
            candidates.append((child.metric, p, k, child))
    return candidates


def margin_limit(lists, margin):
    """Level's best kept metric plus the margin, saturating; 0xFFFF drops nothing."""
    kept = [candidate[0] for held in lists for candidate in held]
    if not kept:
        return METRIC_EMPTY
    return min(METRIC_EMPTY, min(kept) + margin)


def tile_level(parents, row, level, threshold, margin, m=8):
    """Level l = 1..8 of one vector: M parents in, M survivors and path entries out in survivor order."""
    if len(parents) != m:
        raise ValueError(f"{len(parents)} parents for M = {m}")
    rii, column = level_column(row, level)
    table = symbol_table(rii)

    lists = []
    for state in range(STATES):
        candidates = state_candidates(parents, state, rii, column, table, threshold)
        candidates.sort(key=lambda candidate: (candidate[0], candidate[1]))
        lists.append(candidates[:keep(m)])

    limit = margin_limit(lists, margin)
    survivors, entries = [], []
    for held in lists:
        held = [candidate for candidate in held if candidate[0] <= limit]
        for metric, p, k, child in held:
            survivors.append(child)
            entries.append(PathEntry(p, k))
        for _ in range(keep(m) - len(held)):
            survivors.append(EMPTY)
            entries.append(PathEntry(0, 0))
    return survivors, entries


# Whole detector

def root_parents(z, m=8):
    return [Survivor(0, tuple(z[LEVELS - 1 - j] for j in range(LEVELS)))] + [EMPTY] * (m - 1)


def detect_levels(row, z, thresholds, margins, m=8):
    """Run levels 1..8; element l-1 holds the parents entering level l and its outputs."""
    parents = root_parents(z, m)
    levels = []
    for level in range(1, LEVELS + 1):
        survivors, entries = tile_level(parents, row, level, thresholds[level - 1], margins[level - 1], m)
        levels.append(LevelResult(parents, survivors, entries))
        parents = survivors
    return levels


def traceback(levels):
    paths = []
    for n, final in enumerate(levels[-1].survivors):
        if is_empty(final):
            paths.append(EMPTY_PATH)
            continue
        symbols = [0] * LEVELS
        pointer = n
        for level in range(LEVELS, 0, -1):
            entry = levels[level - 1].entries[pointer]
            symbols[level - 1] = entry.symbol
            pointer = entry.parent
        paths.append(Path(final.metric, tuple(symbols)))
    return paths


def detect(row, z, thresholds, margins, m=8):
    """M output paths of one vector, path n from survivor n of level 8."""
    return traceback(detect_levels(row, z, thresholds, margins, m))


def list_empty(paths):
    """The vector's list-empty event for STATUS.list_emptied: every path is empty.

    Paths leave in state order, best first only within a state, so path 0 can be empty while
    another state keeps a path."""
    return all(path.metric == METRIC_EMPTY for path in paths)
