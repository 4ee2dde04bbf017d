"""Checks of the reference model and the case generator."""

import filecmp
import random
import subprocess
import sys
from pathlib import Path

import pytest

REPOSITORY = Path(__file__).resolve().parent.parent
GENERATOR = REPOSITORY / "model" / "gen_cases.py"
sys.path.insert(0, str(REPOSITORY / "model"))
import gen_cases  # noqa: E402
import mld_model as model  # noqa: E402

EMPTY_METRIC = 65535


# Brute-force formulation

def column_of(row, level):
    dimension = 8 - level
    start = sum(column + 1 for column in range(dimension + 1, 8))
    return row[start], row[start + 1:start + 1 + dimension]


def brute_children(parent, level, row):
    """Nearest symbol of every state by searching all 16, ties to the lower k (R[i][i] > 0 only)."""
    rii, column = column_of(row, level)
    metric, slots = parent
    children = []
    for state in range(4):
        distance, k = min((abs(slots[0] - rii * (2 * k - 15)), k) for k in range(state, 16, 4))
        v = 2 * k - 15
        child_slots = [0] * 8
        for j in range(8 - level):
            child_slots[j] = max(-8192, min(8191, slots[j + 1] - column[j] * v))
        children.append((min(EMPTY_METRIC, metric + distance * distance // 64), k, tuple(child_slots)))
    return children


def brute_level(parents, row, level, threshold, margin, m):
    per_state = [[] for _ in range(4)]
    for p, parent in enumerate(parents):
        if parent[0] == EMPTY_METRIC:
            continue
        for state, (metric, k, slots) in enumerate(brute_children(parent, level, row)):
            if metric < threshold:
                per_state[state].append((metric, p, k, slots))
    kept = [sorted(candidates, key=lambda c: c[0])[:m // 4] for candidates in per_state]
    metrics = [c[0] for held in kept for c in held]
    limit = min(EMPTY_METRIC, min(metrics) + margin) if metrics else 0
    survivors = []
    for held in kept:
        held = [c for c in held if c[0] <= limit]
        survivors += held + [None] * (m // 4 - len(held))
    return survivors


def brute_detect(row, z, thresholds, margins, m):
    """Carries each survivor's symbols forward, so no traceback is needed."""
    parents = [(0, tuple(z[7 - j] for j in range(8)), ())] + [(EMPTY_METRIC, (0,) * 8, ())] * (m - 1)
    for level in range(1, 9):
        survivors = brute_level([parent[:2] for parent in parents], row, level,
                                thresholds[level - 1], margins[level - 1], m)
        parents = [(EMPTY_METRIC, (0,) * 8, ()) if s is None
                   else (s[0], s[3], parents[s[1]][2] + (s[2],)) for s in survivors]
    return [(EMPTY_METRIC, (0,) * 8) if metric == EMPTY_METRIC else (metric, symbols)
            for metric, _, symbols in parents]


# Random stimulus with R[i][i] > 0

def random_row(rng):
    row = [rng.randrange(-2048, 2048) for _ in range(36)]
    for column in range(8):
        start = sum(c + 1 for c in range(column + 1, 8))
        row[start] = rng.choice([1, 2, rng.randrange(1, 64), rng.randrange(1, 2048), 2047])
    return row


def random_parents(rng, row, level, m):
    rii, _ = column_of(row, level)
    parents = []
    for _ in range(m):
        if parents and rng.random() < 0.15:
            parents.append(rng.choice(parents))
            continue
        metric = rng.choice([EMPTY_METRIC, rng.randrange(0, 64), rng.randrange(0, 65535),
                             rng.randrange(65000, 65535)])
        slots = [rng.randrange(-8192, 8192) for _ in range(8)]
        if rng.random() < 0.3:
            slots[0] = max(-8192, min(8191, rii * (2 * rng.randrange(16) - 15)))
        parents.append(model.Survivor(metric, tuple(slots)))
    return parents


def random_cfg(rng):
    return (rng.choice([0, 65535, rng.randrange(65536), rng.randrange(4096)]),
            rng.choice([0, 65535, rng.randrange(65536), rng.randrange(1024)]))


@pytest.mark.parametrize("m", [4, 8, 12])
def test_tile_matches_brute_force(m):
    rng = random.Random(m)
    for _ in range(1500):
        row = random_row(rng)
        level = rng.randrange(1, 9)
        parents = random_parents(rng, row, level, m)
        threshold, margin = random_cfg(rng)
        survivors, entries = model.tile_level(parents, row, level, threshold, margin, m)
        expected = brute_level(parents, row, level, threshold, margin, m)
        for n, (word, entry, reference) in enumerate(zip(survivors, entries, expected)):
            if reference is None:
                assert word == model.EMPTY and entry == (0, 0), n
            else:
                assert (word.metric, entry.parent, entry.symbol, word.slots) == reference, n


@pytest.mark.parametrize("m", [4, 8, 12])
def test_detector_matches_brute_force(m):
    rng = random.Random(100 + m)
    for _ in range(300):
        row = random_row(rng)
        z = [rng.randrange(-8192, 8192) for _ in range(8)]
        cfgs = [random_cfg(rng) if rng.random() < 0.3 else (65535, 65535) for _ in range(8)]
        thresholds = [cfg[0] for cfg in cfgs]
        margins = [cfg[1] for cfg in cfgs]
        paths = model.detect(row, z, thresholds, margins, m)
        assert [(path.metric, path.symbols) for path in paths] == brute_detect(row, z, thresholds, margins, m)


def test_slicer_nonpositive_diagonal_as_written():
    table = model.symbol_table(0)
    assert [model.slice_state(1, table, state) for state in range(4)] == [12, 13, 14, 15]
    assert [model.slice_state(0, table, state) for state in range(4)] == [0, 1, 2, 3]
    table = model.symbol_table(-100)
    assert model.slice_state(-1500, table, 0) == 0
    assert model.slice_state(1500, table, 0) == 12


def test_clean_channel_returns_transmitted_path():
    rng = random.Random(7)
    for trial in range(50):
        matrix = [[0] * 8 for _ in range(8)]
        for i in range(8):
            matrix[i][i] = rng.randrange(120, 300)
            for j in range(i + 1, 8):
                matrix[i][j] = rng.randrange(-25, 26)
        symbols = [rng.randrange(16) for _ in range(8)]
        if trial < 10:
            symbols[0] &= 12
        z = [sum(matrix[i][j] * (2 * symbols[j] - 15) for j in range(8)) for i in range(8)]
        assert max(abs(value) for value in z) <= 8191
        paths = model.detect(model.r_row_from_matrix(matrix), z, [65535] * 8, [65535] * 8)
        transmitted = tuple(symbols[8 - level] for level in range(1, 9))
        best = (symbols[0] % 4) * 2
        assert paths[best] == (0, transmitted)
        assert min(path.metric for path in paths) == 0
        if symbols[0] % 4 == 0:
            assert paths[0] == (0, transmitted)


def test_clean_qr_channel_returns_transmitted_path():
    rng = random.Random(11)
    checked = 0
    for _ in range(100):
        channel = gen_cases.make_channel(rng, "well", 0.0)
        if max(abs(value) for value in channel.z) >= 8191:
            continue
        paths = model.detect(channel.row, channel.z, [65535] * 8, [65535] * 8)
        transmitted = tuple(channel.symbols[8 - level] for level in range(1, 9))
        assert paths[(channel.symbols[0] % 4) * 2] == (0, transmitted)
        checked += 1
    assert checked > 90



@pytest.mark.parametrize("m", [4, 8, 12])
def test_list_empty_needs_every_path(m):
    rng = random.Random(200 + m)
    level_one_empty = ([0] + [65535] * 7, [65535] * 8)
    best_only = ([65535] * 8, [0] * 8)
    path_zero_only = 0
    for _ in range(100):
        channel = gen_cases.make_channel(rng, "well", rng.uniform(0.05, 0.3))
        assert model.list_empty(model.detect(channel.row, channel.z, *level_one_empty, m))
        paths = model.detect(channel.row, channel.z, *best_only, m)
        final = model.detect_levels(channel.row, channel.z, *best_only, m)[-1]
        assert model.list_empty(paths) == all(model.is_empty(word) for word in final.survivors)
        assert not model.list_empty(paths)
        if model.is_empty(paths[0]):
            path_zero_only += 1
    assert path_zero_only > 20


# Formats

def test_round_trips():
    rng = random.Random(3)
    for _ in range(200):
        word = model.Survivor(rng.randrange(65536), tuple(rng.randrange(-8192, 8192) for _ in range(8)))
        assert model.unpack_survivor(model.pack_survivor(word)) == word
        row = [rng.randrange(-2048, 2048) for _ in range(36)]
        assert model.unpack_r_row(model.pack_r_row(row)) == row
        assert model.r_row_from_matrix(model.matrix_from_r_row(row)) == row
        z = [rng.randrange(-8192, 8192) for _ in range(8)]
        assert model.unpack_z(model.pack_z(z)) == z
        for m in (4, 8, 12):
            entry = model.PathEntry(rng.randrange(m), rng.randrange(16))
            assert model.unpack_entry(model.pack_entry(entry, m), m) == entry
            paths = [model.Path(rng.randrange(65536), tuple(rng.randrange(16) for _ in range(8)))
                     for _ in range(m)]
            assert model.unpack_output_record(model.pack_output_record(paths), m) == paths
            words = [model.Survivor(rng.randrange(65536), tuple(rng.randrange(-8192, 8192) for _ in range(8)))
                     for _ in range(m)]
            assert model.words_from_surv_beats(model.surv_beats(words, m), m) == words
        thresholds = [rng.randrange(65536) for _ in range(8)]
        margins = [rng.randrange(65536) for _ in range(8)]
        assert model.unpack_set(model.pack_set(thresholds, margins)) == (thresholds, margins)
        fields = dict(mark=rng.randrange(2), level_index=rng.randrange(8), tag=rng.randrange(256),
                      slot=rng.randrange(64), surv=rng.getrandbits(256), r=rng.getrandbits(432))
        packed = model.pack_tile_beat(fields["mark"], fields["level_index"], fields["tag"], fields["slot"],
                                      fields["surv"], fields["r"])
        assert packed >> 706 == 0
        assert model.unpack_tile_beat(packed) == fields
        for m in (4, 8, 12):
            entries = [model.PathEntry(rng.randrange(m), rng.randrange(16)) for _ in range(2)]
            pair = model.pack_entry(entries[0], m) | model.pack_entry(entries[1], m) << model.entry_bits(m)
            packed = model.pack_path_beat(5, 1, pair, m)
            assert packed >> model.path_record_bits(m) - 1 == 0
            assert model.unpack_path_beat(packed, m) == dict(slot=5, beat=1, padding=0, entries=entries)


def test_format_positions():
    word = model.Survivor(0x1234, (1, -1, 0, 0, 0, 0, 0, -8192))
    packed = model.pack_survivor(word)
    assert packed & 0xFFFF == 0x1234
    assert (packed >> 16) & 0x3FFF == 1
    assert (packed >> 30) & 0x3FFF == 0x3FFF
    assert packed >> 114 == 0x2000
    assert model.pack_entry(model.PathEntry(5, 9)) == 0x59
    path = model.Path(0xBEEF, (1, 2, 3, 4, 5, 6, 7, 8))
    assert model.pack_path(path) == 0xBEEF_87654321
    assert model.pack_entry(model.PathEntry(3, 9), 4) == 0x39
    assert model.pack_path_beat(0x2A, 3, 0x3FFF) == 0x2A << 17 | 3 << 14 | 0x3FFF
    assert model.pack_path_beat(0x2A, 1, 0xFFF, 4) == 0x2A << 17 | 1 << 14 | 0xFFF
    assert model.path_record_bits(4) == model.path_record_bits(8) == 24
    with pytest.raises(ValueError):
        model.pack_path_beat(0, 0, 0x1000, 4)
    row = list(range(36))
    assert model.level_column(row, 1) == (0, (1, 2, 3, 4, 5, 6, 7))
    assert model.level_column(row, 8) == (35, ())
    assert model.level_column(row, 5) == (26, (27, 28, 29))


# Generator

def generate(out, *options):
    subprocess.run([sys.executable, str(GENERATOR), "--out", str(out), *options],
                   check=True, capture_output=True, timeout=300)
    return sorted(path.relative_to(out) for path in out.rglob("*") if path.is_file())


def readme_lines(path):
    return path.read_text().splitlines()


def test_generator_is_deterministic(tmp_path):
    committed = REPOSITORY / "tests" / "cases"
    generated = generate(tmp_path)
    expected = sorted(path.relative_to(committed) for path in committed.rglob("*") if path.is_file())
    assert generated == expected
    assert generated
    m_line = f"Written for M = {gen_cases.package_m()} ({model.beats(gen_cases.package_m())} beats per vector)."
    for name in generated:
        if name.name != "README":
            assert filecmp.cmp(tmp_path / name, committed / name, shallow=False), name
            continue
        # Cases written before the README stated M lack that line and are otherwise the same.
        lines = readme_lines(tmp_path / name)
        assert m_line in lines, name
        if m_line not in readme_lines(committed / name):
            lines.remove(m_line)
        assert readme_lines(committed / name) == lines, name


@pytest.fixture(scope="module")
def cases_m4(tmp_path_factory):
    out = tmp_path_factory.mktemp("cases_m4")
    generate(out, "--m", "4", "--jobs", "4")
    return out


def test_generator_m4_does_not_depend_on_jobs(cases_m4, tmp_path):
    files = generate(tmp_path, "--m", "4", "--jobs", "1")
    assert files == sorted(path.relative_to(cases_m4) for path in cases_m4.rglob("*") if path.is_file())
    for name in files:
        assert filecmp.cmp(tmp_path / name, cases_m4 / name, shallow=False), name


def test_package_m_is_read_or_refused(tmp_path):
    assert gen_cases.package_m() in (4, 8, 12)
    package = tmp_path / "mld_pkg.sv"
    package.write_text("package mld_pkg;\n  localparam int M = 4;\n  localparam int MM = 8;\nendpackage\n")
    assert gen_cases.package_m(package) == 4
    for text in ["package mld_pkg;\n  localparam M = 4;\nendpackage\n",
                 "  localparam int M = 4;\n  localparam int M = 8;\n", ""]:
        package.write_text(text)
        with pytest.raises(SystemExit):
            gen_cases.package_m(package)
    with pytest.raises(SystemExit):
        gen_cases.package_m(tmp_path / "missing.sv")
    refused = subprocess.run([sys.executable, str(GENERATOR), "--out", str(tmp_path / "cases"), "--m", "6"],
                             capture_output=True, timeout=60)
    assert refused.returncode != 0 and not (tmp_path / "cases").exists()


def read_records(path, digits):
    lines = path.read_text().split()
    assert int(lines[0], 16) == len(lines) - 1, path
    assert all(len(line) == digits for line in lines[1:]), path
    return [int(line, 16) for line in lines[1:]]


TILE_NAMES = sorted(["random", "back_to_back", "ill_conditioned", "saturate", "empty_parents", "none_pass",
                     "rii_nonpositive", "margin", "mark_overlap", "levels_mixed"])
TOP_NAMES = sorted(["workload", "random", "special", "thresholds", "chunks"])


def check_tile_case(case, m):
    beats = model.beats(m)
    inputs = read_records(case / "in.hex", 177)
    cfgs = read_records(case / "cfg.hex", 8)
    outputs = read_records(case / "east.hex", 177)
    paths = read_records(case / "path.hex", (model.path_record_bits(m) + 3) // 4)
    assert 100 <= len(cfgs) <= 400
    assert len(inputs) == len(outputs) == len(paths) == beats * len(cfgs)

    # marks far enough apart for back-to-back vectors
    marks = [n for n in range(len(cfgs)) if model.unpack_tile_beat(inputs[beats * n])["mark"]]
    assert all(later - earlier >= -(-13 // beats) for earlier, later in zip(marks, marks[1:]))
    for n in range(1, len(cfgs)):
        assert cfgs[n] == cfgs[n - 1] or n in marks

    for n in range(0, len(cfgs), 7):
        vector = [model.unpack_tile_beat(record) for record in inputs[beats * n:beats * (n + 1)]]
        context = {key: vector[0][key] for key in ("mark", "level_index", "tag", "slot", "r")}
        assert all({key: beat[key] for key in context} == context for beat in vector)
        parents = model.words_from_surv_beats([beat["surv"] for beat in vector], m)
        level = context["level_index"] + 1
        survivors, entries = model.tile_level(parents, model.unpack_r_row(context["r"]), level,
                                              *model.unpack_level_register(cfgs[n]), m)
        east = [model.unpack_tile_beat(record) for record in outputs[beats * n:beats * (n + 1)]]
        assert model.words_from_surv_beats([beat["surv"] for beat in east], m) == survivors
        assert all(beat["level_index"] == level % 8 and beat["r"] == context["r"] and beat["mark"] == context["mark"]
                   and (beat["tag"], beat["slot"]) == (context["tag"], context["slot"]) for beat in east)
        written = [model.unpack_path_beat(record, m) for record in paths[beats * n:beats * (n + 1)]]
        assert [entry for beat in written for entry in beat["entries"]] == entries
        assert [beat["beat"] for beat in written] == list(range(beats))
        assert all(beat["slot"] == context["slot"] and beat["padding"] == 0 for beat in written)
        assert all(record >> model.path_record_bits(m) - 1 == 0 for record in paths[beats * n:beats * (n + 1)])
    return len(cfgs), marks


def check_top_case(case, m):
    rows = read_records(case / "r.hex", 108)
    zs = read_records(case / "z.hex", 28)
    sets = read_records(case / "sets.hex", 64)
    assert len(rows) == len(zs) and (len(rows) <= 400 or case.name == "workload")
    assert len(rows) >= {"workload": 1200, "chunks": 300}.get(case.name, 100)
    assert len(sets) >= (3 if case.name == "thresholds" else 1)
    changed = sampled = 0
    for index, chosen in enumerate(sets):
        expected = read_records(case / f"exp_{index}.hex", 24 * model.beats(m))
        assert len(expected) == len(rows)
        for n in range(0, len(rows), 11):
            row, z = model.unpack_r_row(rows[n]), model.unpack_z(zs[n])
            paths = model.detect(row, z, *model.unpack_set(chosen), m)
            assert model.unpack_output_record(expected[n], m) == paths
            if case.name == "workload":
                sampled += 1
                changed += paths != model.detect(row, z, [0xFFFF] * 8, [0xFFFF] * 8, m)
                assert any(path.metric != 0xFFFF for path in paths)
    if case.name == "workload":
        assert changed >= sampled // 2, f"the workload set changes only {changed} of {sampled} vectors"
    return len(rows)


def check_case_tree(cases, m):
    tile_cases = sorted((cases / "tile").iterdir())
    top_cases = sorted((cases / "top").iterdir())
    assert [case.name for case in tile_cases] == TILE_NAMES
    assert [case.name for case in top_cases] == TOP_NAMES
    counts = {}
    for case in tile_cases:
        counts[f"tile/{case.name}"] = check_tile_case(case, m)
    for case in top_cases:
        counts[f"top/{case.name}"] = check_top_case(case, m)
    return counts


def test_committed_case_files_follow_the_formats():
    check_case_tree(REPOSITORY / "tests" / "cases", gen_cases.package_m())


def test_m4_case_files_follow_the_formats(cases_m4):
    counts = check_case_tree(cases_m4, 4)
    for case in cases_m4.glob("*/*"):
        assert "Written for M = 4 (2 beats per vector)." in readme_lines(case / "README"), case

    # mark_overlap marks only on multiples of seven vectors, the closest that back-to-back vectors allow
    vectors, marks = counts["tile/mark_overlap"]
    assert vectors == 280 and len(marks) >= 30
    assert all(n % 7 == 0 for n in marks) and 7 in marks and 14 in marks


def test_m4_case_files_fail_the_m8_checks(cases_m4):
    with pytest.raises(AssertionError):
        check_tile_case(cases_m4 / "tile" / "margin", 8)
    with pytest.raises(AssertionError):
        check_top_case(cases_m4 / "top" / "chunks", 8)
