# ----------------------------------------------------------------------------
# test_model.py    Checks of the reference model against brute force
# ----------------------------------------------------------------------------

import random
import subprocess
import sys
from collections import Counter, defaultdict
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[1]
CASES = ROOT / "tests" / "cases"
sys.path.insert(0, str(ROOT / "model"))

import dedup_model as model  # noqa: E402

NO_BEAT = 0xFF

# ----------------------------------------------------------------------------
# Helpers
# ----------------------------------------------------------------------------


def random_records(count, seed, duplicate_share=0.0):
    generator = random.Random(seed)
    pages = generator.sample(range(1 << 24), count)
    fingerprints = [generator.getrandbits(40) for _ in range(count)]
    for position in range(count):
        if position and generator.random() < duplicate_share:
            fingerprints[position] = fingerprints[generator.randrange(position)]
    return [(fingerprint << 24) | page for fingerprint, page in zip(fingerprints, pages)]


def is_sorted(values):
    return all(values[position] <= values[position + 1] for position in range(len(values) - 1))


def bits_of(value, high, low):
    return [(value >> bit) & 1 for bit in range(low, high + 1)]


def from_bits(bits):
    return sum(bit << position for position, bit in enumerate(bits))


def brute_hash0(page):
    low = bits_of(page, 14, 0)
    middle = bits_of(page, 29, 15)
    top = bits_of(page, 31, 30) + [0] * 13
    return from_bits([a ^ b ^ c for a, b, c in zip(low, middle, top)])


def brute_hash1(page):
    swapped = bits_of(page, 14, 7) + bits_of(page, 6, 0)
    upper = bits_of(page, 31, 17)
    corner = [0] * 13 + bits_of(page, 16, 15)
    return from_bits([a ^ b ^ c for a, b, c in zip(swapped, upper, corner)])


def case_names():
    return sorted(path.name[:-len(".records.hex")] for path in CASES.glob("*.records.hex"))

# ----------------------------------------------------------------------------
# Run formation and merge passes
# ----------------------------------------------------------------------------


@pytest.mark.parametrize("count", [0, 1, 31, 32, 33, 100, 520])
def test_formation_runs(count):
    records = random_records(count, seed=count)
    formation = model.form_runs(records)
    runs = formation.runs()

    assert len(runs) == -(-count // 32)
    for index, run in enumerate(runs):
        chunk = records[32 * index:32 * index + 32]
        assert is_sorted(run)
        assert Counter(run) == Counter(chunk)
    assert formation.address(33) == model.RUN_A_BASE + 264


@pytest.mark.parametrize("ways", [8, 16, 32])
@pytest.mark.parametrize("count", [33, 513, 1000, 4096, 9000])
def test_every_pass_sorted_and_complete(count, ways):
    records = random_records(count, seed=count * ways, duplicate_share=0.05)
    epoch = model.run_epoch(records, ways=ways)

    for merge_pass in epoch.passes:
        assert Counter(merge_pass.stream) == Counter(records)
        if merge_pass.last:
            assert merge_pass.stream == sorted(records)
            assert merge_pass.target_base == model.CAND_BASE
            continue

        # Output run g holds exactly the scanner records g*L .. g*L+L-1, sorted
        output_length = 32 * ways ** merge_pass.number
        image = merge_pass.output
        assert image.run_length == output_length
        assert Counter(image.records) == Counter(records)
        for group, run in enumerate(image.runs()):
            assert run == sorted(records[group * output_length:(group + 1) * output_length])


def test_run_buffers_alternate():
    epoch = model.run_epoch(random_records(9000, seed=7), ways=8)
    bases = [(merge_pass.source_base, merge_pass.target_base) for merge_pass in epoch.passes]
    assert bases == [(model.RUN_A_BASE, model.RUN_B_BASE),
                     (model.RUN_B_BASE, model.RUN_A_BASE),
                     (model.RUN_A_BASE, model.CAND_BASE)]


@pytest.mark.parametrize("count, passes_16, passes_8", [
    (0,    0, 0),
    (1,    1, 1),
    (31,   1, 1),
    (32,   1, 1),
    (33,   1, 1),
    (512,  1, 2),
    (513,  2, 2),
    (1000, 2, 2),
    (4096, 2, 3),
])
def test_pass_count(count, passes_16, passes_8):
    records = random_records(count, seed=count + 11)
    for ways, expected in ((16, passes_16), (8, passes_8)):
        epoch = model.run_epoch(records, ways=ways)
        assert len(epoch.passes) == expected
        assert model.pass_count(count, ways) == expected

        # Smallest number of passes whose final run covers every record
        brute = 0
        if count:
            brute = 1
            while 32 * ways ** brute < count:
                brute += 1
        assert brute == expected


def test_pass_layout_1000():
    epoch = model.run_epoch(random_records(1000, seed=3), ways=16)
    layout = [(merge_pass.run_length, merge_pass.run_count, merge_pass.last_run_length,
               merge_pass.group_count, merge_pass.last) for merge_pass in epoch.passes]
    assert layout == [(32, 32, 8, 2, False), (512, 2, 488, 1, True)]

    epoch = model.run_epoch(random_records(1000, seed=3), ways=8)
    layout = [(merge_pass.run_length, merge_pass.run_count, merge_pass.last_run_length,
               merge_pass.group_count, merge_pass.last) for merge_pass in epoch.passes]
    assert layout == [(32, 32, 8, 4, False), (256, 4, 232, 1, True)]

# ----------------------------------------------------------------------------
# Candidate pairs
# ----------------------------------------------------------------------------


@pytest.mark.parametrize("count, share", [(40, 0.3), (1000, 0.05), (4096, 0.1), (5000, 0.4)])
def test_candidates_from_grouping(count, share):
    records = random_records(count, seed=count, duplicate_share=share)
    epoch = model.run_epoch(records)

    groups = defaultdict(list)
    for record in records:
        groups[record >> 24].append(record & 0xFFFFFF)
    expected = []
    for fingerprint in sorted(groups):
        pages = sorted(groups[fingerprint])
        expected.extend((pages[0], page) for page in pages[1:])

    assert epoch.candidates == expected
    assert len(expected) > 0

# ----------------------------------------------------------------------------
# Dirty filter
# ----------------------------------------------------------------------------


def test_hashes_against_bitwise_formula():
    generator = random.Random(5)
    pages = [0, 1, 0x7FFF, 0x8000, 0xFFFFFF, 0xFFFFFFFF, 0xC0000000] + [generator.getrandbits(32) for _ in range(2000)]
    for page in pages:
        assert model.hash0(page) == brute_hash0(page)
        assert model.hash1(page) == brute_hash1(page)


def test_dirty_decisions_against_set():
    generator = random.Random(21)
    records = random_records(3000, seed=21, duplicate_share=0.2)
    pages = [record & 0xFFFFFF for record in records]
    notified = generator.sample(pages, 150) + [generator.getrandbits(32) for _ in range(50)]

    # Every page of a fingerprint group gets the content of the group's first record
    sources = {}
    contents = {}
    for record in records:
        source = sources.setdefault(record >> 24, record & 0xFFFFFF)
        contents[record & 0xFFFFFF] = model.Page(record & 0xFFFFFF, source)

    epoch = model.run_epoch(records, contents, notifications=notified)
    notified_set = set(notified)
    hashes0 = {brute_hash0(page) for page in notified}
    hashes1 = {brute_hash1(page) for page in notified}

    def false_positive(page):
        return page not in notified_set and brute_hash0(page) in hashes0 and brute_hash1(page) in hashes1

    checked = 0
    dirty = 0
    for first, other, result, decision in epoch.outcomes:
        assert result.outcome == model.MATCH
        if false_positive(first) or false_positive(other):
            continue
        expected = model.DIRTY if first in notified_set or other in notified_set else model.COMMAND
        assert decision == expected
        checked += 1
        dirty += decision == model.DIRTY
    assert checked > 100
    assert dirty > 5
    for page in notified:
        assert epoch.dirty_filter.is_dirty(page)


def test_filter_false_positive():
    target = 0x3A5C71
    filter_bits = model.DirtyFilter()
    filter_bits.notify(target ^ (1 << 24) ^ (1 << 9))
    assert not filter_bits.is_dirty(target)
    filter_bits.notify(target ^ (1 << 24) ^ (1 << 14))
    assert filter_bits.is_dirty(target)

# ----------------------------------------------------------------------------
# Page content
# ----------------------------------------------------------------------------


@pytest.mark.parametrize("value, steps", [
    # x ^ x>>16, times 0x7feb352d, x ^ x>>15, times 0x846ca68b, x ^ x>>16
    (0x00000001, [0x00000001, 0x7FEB352D, 0x7FEBCAFB, 0x6889F849, 0x688990C0]),
    (0x80000000, [0x80008000, 0x1A968000, 0x1A96B52D, 0xCC4B8D6F, 0xCC4B4124]),
    (0x12345678, [0x1234444C, 0x6B17BD5C, 0x6B176B73, 0xF5E7E971, 0xF5E71C96]),
    (0x00000000, [0, 0, 0, 0, 0]),
])
def test_mix32_known_values(value, steps):
    # Each step is checked by hand arithmetic before the final value is compared.
    mask = 0xFFFFFFFF
    assert value ^ (value >> 16) == steps[0]
    assert (steps[0] * 0x7FEB352D) & mask == steps[1]
    assert steps[1] ^ (steps[1] >> 15) == steps[2]
    assert (steps[2] * 0x846CA68B) & mask == steps[3]
    assert steps[3] ^ (steps[3] >> 16) == steps[4]
    assert model.mix32(value) == steps[4]


def test_page_words_follow_rule():
    page = model.Page(index=0x1234, content_id=0x00ABCDEF, differ_beat=9)
    for beat in (0, 9, 63):
        content_id = 0x00ABCDEF ^ (0x80000000 if beat == 9 else 0)
        value = page.beat_value(beat)
        for word in range(16):
            expected = model.mix32(content_id ^ (beat << 20) ^ (word << 26))
            assert (value >> (32 * word)) & 0xFFFFFFFF == expected
    assert model.Page(5, 5).beat_words(3)[2] == 0x34553558

# ----------------------------------------------------------------------------
# Verify outcomes
# ----------------------------------------------------------------------------

VERIFY_TABLE = [
    # first (differ, error), other (differ, error), outcome, halves read
    ((NO_BEAT, NO_BEAT), (NO_BEAT, NO_BEAT), model.MATCH,      2),
    ((NO_BEAT, NO_BEAT), (5,       NO_BEAT), model.MISMATCH,   1),
    ((40,      NO_BEAT), (NO_BEAT, NO_BEAT), model.MISMATCH,   2),
    ((NO_BEAT, 0),       (NO_BEAT, NO_BEAT), model.READ_ERROR, 1),
    ((NO_BEAT, NO_BEAT), (NO_BEAT, 31),      model.READ_ERROR, 1),
    ((NO_BEAT, 32),      (NO_BEAT, NO_BEAT), model.READ_ERROR, 2),
    ((NO_BEAT, NO_BEAT), (NO_BEAT, 63),      model.READ_ERROR, 2),
    ((NO_BEAT, NO_BEAT), (3,       50),      model.MISMATCH,   1),
    ((3,       NO_BEAT), (NO_BEAT, 50),      model.MISMATCH,   1),
    ((NO_BEAT, 3),       (50,      NO_BEAT), model.READ_ERROR, 1),
    ((NO_BEAT, NO_BEAT), (7,       7),       model.READ_ERROR, 1),
    ((12,      NO_BEAT), (NO_BEAT, 20),      model.READ_ERROR, 1),
    ((NO_BEAT, NO_BEAT), (40,      41),      model.READ_ERROR, 2),
    ((44,      NO_BEAT), (NO_BEAT, 60),      model.READ_ERROR, 2),
    ((45,      NO_BEAT), (45,      NO_BEAT), model.MATCH,      2),
    ((10,      NO_BEAT), (11,      NO_BEAT), model.MISMATCH,   1),
]


@pytest.mark.parametrize("first, other, outcome, halves", VERIFY_TABLE)
def test_verify_outcomes(first, other, outcome, halves):
    result = model.verify_pair(model.Page(100, 7, *first), model.Page(200, 7, *other))
    assert result == model.VerifyResult(outcome, halves)


def test_verify_against_beat_compare():
    # Full 512-bit beat compare, half by half, over random page pairs
    generator = random.Random(9)
    beats = [NO_BEAT] * 6 + list(range(64))
    for _ in range(300):
        first = model.Page(1, generator.choice([7, 8]), generator.choice(beats), generator.choice(beats))
        other = model.Page(2, 7, generator.choice(beats), generator.choice(beats))
        expected = model.MATCH
        for half in (range(0, 32), range(32, 64)):
            error = any(beat in (first.error_beat, other.error_beat) for beat in half)
            differ = any(first.beat_value(beat) != other.beat_value(beat) for beat in half)
            if error or differ:
                expected = model.READ_ERROR if error else model.MISMATCH
                break
        assert model.verify_pair(first, other).outcome == expected


def test_verify_priority_in_epoch():
    records = [(0xAB << 24) | 10, (0xAB << 24) | 20, (0xCD << 24) | 30, (0xCD << 24) | 40,
               (0xEF << 24) | 50, (0xEF << 24) | 60]
    pages = {20: model.Page(20, 10, NO_BEAT, 33),
             40: model.Page(40, 30, 2, NO_BEAT),
             60: model.Page(60, 50)}
    epoch = model.run_epoch(records, pages, notifications=[10, 40, 60])
    decisions = [decision for _, _, _, decision in epoch.outcomes]
    assert decisions == [model.READ_ERROR, model.MISMATCH, model.DIRTY]
    assert epoch.counter_values() == [6, 1, 3, 0, 1, 1, 1]

# ----------------------------------------------------------------------------
# Case files
# ----------------------------------------------------------------------------

CASE_RECORDS = {
    "workload1":  32768,
    "workload10": 4096,
    "groups":     1000,
    "late":       520,
    "sizes0":     0,
    "sizes1":     1,
    "sizes31":    31,
    "sizes32":    32,
    "sizes33":    33,
    "errors":     2048,
    "notify":     256,
}


def test_case_list():
    assert case_names() == sorted(CASE_RECORDS)


@pytest.mark.parametrize("case", sorted(CASE_RECORDS))
def test_case_files_match_model(case):
    prefix = CASES / case
    for suffix in ("records", "pages", "notify", "candidates", "commands", "counts"):
        first_line = (CASES / f"{case}.{suffix}.hex").read_text().splitlines()[0]
        assert first_line.startswith("//") and "model/make_cases.py" in first_line

    records, pages, notifications = model.load_case(prefix)
    epoch = model.run_epoch(records, pages, notifications)
    candidates = model.read_hex(f"{prefix}.candidates.hex")
    commands = model.read_hex(f"{prefix}.commands.hex")
    counts = model.read_hex(f"{prefix}.counts.hex")

    assert len(records) == CASE_RECORDS[case]
    assert len({record & 0xFFFFFF for record in records}) == len(records)
    assert candidates == [model.pair_word(first, other) for first, other in epoch.candidates]
    assert commands == epoch.commands
    assert counts == epoch.counter_values()
    assert counts[0] == len(records)
    assert counts[2] == len(candidates)
    assert counts[3] == len(commands)
    assert counts[2] == counts[3] + counts[4] + counts[5] + counts[6]


@pytest.mark.parametrize("case, needs", [
    ("workload1",  {"DIRTY_SKIPS": 1, "MISMATCHES": 1, "COMMANDS": 100}),
    ("workload10", {"DIRTY_SKIPS": 1, "MISMATCHES": 1, "COMMANDS": 300}),
    ("groups",     {"COMMANDS": 1}),
    ("late",       {"COMMANDS": 1}),
    ("sizes31",    {"COMMANDS": 1}),
    ("sizes32",    {"COMMANDS": 1}),
    ("sizes33",    {"COMMANDS": 1}),
    ("errors",     {"READ_ERRORS": 10, "MISMATCHES": 5, "DIRTY_SKIPS": 1, "COMMANDS": 10}),
    ("notify",     {"COMMANDS": 40}),
])
def test_case_content(case, needs):
    records, pages, notifications = model.load_case(CASES / case)
    epoch = model.run_epoch(records, pages, notifications)
    for name, least in needs.items():
        assert epoch.counters[name] >= least, name


def test_late_run_is_one_beat():
    records, _, _ = model.load_case(CASES / "late")
    runs = model.form_runs(records).runs()
    assert len(runs) == 17
    assert len(runs[16]) == 8
    epoch = model.run_epoch(records)
    tail = {record & 0xFFFFFF for record in runs[16]}
    assert any(first in tail or other in tail for first, other in epoch.candidates)


def test_errors_case_covers_both_halves():
    records, pages, notifications = model.load_case(CASES / "errors")
    epoch = model.run_epoch(records, pages, notifications)
    seen = Counter((result.outcome, result.halves) for _, _, result, _ in epoch.outcomes)
    for outcome in (model.READ_ERROR, model.MISMATCH):
        for halves in (1, 2):
            assert seen[(outcome, halves)] > 0, (outcome, halves)


def test_command_line_prints_counters():
    output = subprocess.run([sys.executable, str(ROOT / "model" / "dedup_model.py"), str(CASES / "sizes32")],
                            check=True, capture_output=True, text=True).stdout
    counts = model.read_hex(CASES / "sizes32.counts.hex")
    for name, value in zip(model.COUNTER_NAMES, counts):
        assert f"{name} " in output
        assert output.split(name, 1)[1].split()[0] == str(value)


def test_workload10_false_positive():
    records, pages, notifications = model.load_case(CASES / "workload10")
    epoch = model.run_epoch(records, pages, notifications)
    notified = set(notifications)
    hashes0 = {brute_hash0(page) for page in notifications}
    hashes1 = {brute_hash1(page) for page in notifications}
    skipped = [(first, other) for first, other, _, decision in epoch.outcomes
               if decision == model.DIRTY and first not in notified and other not in notified]
    assert len(skipped) == 1
    assert any(brute_hash0(page) in hashes0 and brute_hash1(page) in hashes1 for page in skipped[0])


def test_cases_are_reproducible(tmp_path):
    import make_cases

    make_cases.main(["--out", str(tmp_path)])
    written = sorted(path.name for path in tmp_path.iterdir())
    assert written == sorted(path.name for path in CASES.glob("*.hex"))
    for name in written:
        assert (tmp_path / name).read_bytes() == (CASES / name).read_bytes(), name
