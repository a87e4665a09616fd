#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# dedup_model.py    Reference model of one dedup_engine epoch
# ----------------------------------------------------------------------------

import argparse
import bisect
import functools
import sys
from dataclasses import dataclass, field
from pathlib import Path

# ----------------------------------------------------------------------------
# Numbers
# ----------------------------------------------------------------------------

MERGE_WAYS    = 8
RUN_RECORDS   = 32
RECORD_BYTES  = 8
BEAT_RECORDS  = 8
BURST_BEATS   = 4
PAGE_BYTES    = 4096
PAGE_BEATS    = 64
HALF_BEATS    = 32
BEAT_WORDS    = 16
NO_BEAT       = 0xFF
DIFFER_FLIP   = 0x80000000
WORD_MASK     = 0xFFFFFFFF
PAGE_MASK     = 0xFFFFFF
PAGE_BITS     = 24
HASH_MASK     = 0x7FFF
FILTER_WORDS  = 256
FILTER_BITS   = 128

RUN_A_BASE    = 0x0010000000
RUN_B_BASE    = 0x0020000000
CAND_BASE     = 0x0030000000
PAGE_BASE     = 0x1000000000

COUNTER_NAMES = ("RECORDS", "PASSES", "CANDIDATES", "COMMANDS",
                 "MISMATCHES", "DIRTY_SKIPS", "READ_ERRORS")

MATCH         = "match"
MISMATCH      = "mismatch"
READ_ERROR    = "read_error"
DIRTY         = "dirty"
COMMAND       = "command"

# ----------------------------------------------------------------------------
# Records and pairs
# ----------------------------------------------------------------------------


def make_record(fingerprint, page):
    return (fingerprint << PAGE_BITS) | page


def record_fingerprint(record):
    return record >> PAGE_BITS


def record_page(record):
    return record & PAGE_MASK


def pair_word(first, other):
    return (first << 32) | other


def ceil_div(value, divisor):
    return -(-value // divisor)


def stream_beats(items):
    return ceil_div(items, BEAT_RECORDS)


def stream_bursts(items):
    return ceil_div(stream_beats(items), BURST_BEATS)

# ----------------------------------------------------------------------------
# Page content
# ----------------------------------------------------------------------------


def mix32(value):
    value &= WORD_MASK
    value ^= value >> 16
    value = (value * 0x7FEB352D) & WORD_MASK
    value ^= value >> 15
    value = (value * 0x846CA68B) & WORD_MASK
    value ^= value >> 16
    return value


@functools.lru_cache(maxsize=1 << 16)
def content_beat(content_id, beat):
    return tuple(mix32(content_id ^ (beat << 20) ^ (word << 26)) for word in range(BEAT_WORDS))


@dataclass(frozen=True)
class Page:
    index:       int
    content_id:  int
    differ_beat: int = NO_BEAT
    error_beat:  int = NO_BEAT

    def beat_words(self, beat):
        content_id = self.content_id
        if beat == self.differ_beat:
            content_id ^= DIFFER_FLIP
        return content_beat(content_id, beat)

    def beat_value(self, beat):
        # Word k sits at bits [32k+31:32k] of the 512-bit beat, as records do.
        value = 0
        for word, data in enumerate(self.beat_words(beat)):
            value |= data << (32 * word)
        return value

    def overridden(self):
        return (self.content_id != self.index
                or self.differ_beat != NO_BEAT
                or self.error_beat != NO_BEAT)


def page_of(pages, index):
    page = pages.get(index)
    if page is None:
        page = Page(index, index)
    return page

# ----------------------------------------------------------------------------
# Verify
# ----------------------------------------------------------------------------


@dataclass(frozen=True)
class VerifyResult:
    outcome: str
    halves:  int


def verify_pair(first, other):
    for half in range(2):
        beats = range(half * HALF_BEATS, (half + 1) * HALF_BEATS)
        error = any(beat in (first.error_beat, other.error_beat) for beat in beats)
        differ = any(first.beat_words(beat) != other.beat_words(beat) for beat in beats)
        if error:
            return VerifyResult(READ_ERROR, half + 1)
        if differ:
            return VerifyResult(MISMATCH, half + 1)
    return VerifyResult(MATCH, 2)

# ----------------------------------------------------------------------------
# Dirty filter
# ----------------------------------------------------------------------------


def hash0(page):
    return (page & HASH_MASK) ^ ((page >> 15) & HASH_MASK) ^ ((page >> 30) & 0x3)


def hash1(page):
    swapped = ((page & 0x7F) << 8) | ((page >> 7) & 0xFF)
    return swapped ^ ((page >> 17) & HASH_MASK) ^ (((page >> 15) & 0x3) << 13)


class DirtyFilter:

    def __init__(self):
        self.arrays = [[0] * FILTER_WORDS, [0] * FILTER_WORDS]

    @staticmethod
    def hashes(page):
        return (hash0(page), hash1(page))

    def notify(self, page):
        for array, value in zip(self.arrays, self.hashes(page)):
            array[value >> 7] |= 1 << (value & 0x7F)

    def is_dirty(self, page):
        return all((array[value >> 7] >> (value & 0x7F)) & 1
                   for array, value in zip(self.arrays, self.hashes(page)))

# ----------------------------------------------------------------------------
# Runs and merge passes
# ----------------------------------------------------------------------------


@dataclass
class RunImage:
    base:       int
    run_length: int
    records:    list

    def runs(self):
        return [self.records[start:start + self.run_length]
                for start in range(0, len(self.records), self.run_length)]

    def address(self, position):
        return self.base + RECORD_BYTES * position


@dataclass
class MergePass:
    number:          int
    last:            bool
    source_base:     int
    target_base:     int
    run_length:      int
    run_count:       int
    last_run_length: int
    group_count:     int
    stream:          list
    output:          object

    def write_items(self):
        if self.last:
            return len(self.output)
        return len(self.output.records)


def insertion_sort_run(records):
    entries = []
    for record in records:
        bisect.insort(entries, record)
    return entries


def form_runs(records, base=RUN_A_BASE):
    flat = []
    for start in range(0, len(records), RUN_RECORDS):
        flat.extend(insertion_sort_run(records[start:start + RUN_RECORDS]))
    return RunImage(base, RUN_RECORDS, flat)


def merge_two(left, right):
    # Ties go to the left input, as in the merge node.
    merged = []
    left_at = 0
    right_at = 0
    while left_at < len(left) and right_at < len(right):
        if right[right_at] < left[left_at]:
            merged.append(right[right_at])
            right_at += 1
        else:
            merged.append(left[left_at])
            left_at += 1
    merged.extend(left[left_at:])
    merged.extend(right[right_at:])
    return merged


def merge_group(runs, ways):
    level = list(runs) + [[] for _ in range(ways - len(runs))]
    while len(level) > 1:
        level = [merge_two(level[2 * node], level[2 * node + 1]) for node in range(len(level) // 2)]
    return level[0]


def detect_duplicates(stream):
    pairs = []
    group_fingerprint = None
    first_page = None
    for record in stream:
        fingerprint = record_fingerprint(record)
        if fingerprint == group_fingerprint:
            pairs.append((first_page, record_page(record)))
        else:
            group_fingerprint = fingerprint
            first_page = record_page(record)
    return pairs


def pass_count(record_count, ways=MERGE_WAYS):
    runs = ceil_div(record_count, RUN_RECORDS)
    passes = 0
    while runs > 0:
        passes += 1
        if runs <= ways:
            break
        runs = ceil_div(runs, ways)
    return passes

# ----------------------------------------------------------------------------
# Epoch
# ----------------------------------------------------------------------------


@dataclass
class Epoch:
    records:       list
    ways:          int
    formation:     RunImage
    passes:        list = field(default_factory=list)
    candidates:    list = field(default_factory=list)
    outcomes:      list = field(default_factory=list)
    commands:      list = field(default_factory=list)
    counters:      dict = field(default_factory=dict)
    dirty_filter:  DirtyFilter = None

    def counter_values(self):
        return [self.counters[name] for name in COUNTER_NAMES]


def run_passes(formation, ways, run_b_base, cand_base):
    passes = []
    image = formation
    other_base = run_b_base
    number = 1
    while image.records:
        runs = image.runs()
        run_count = len(runs)
        group_count = ceil_div(run_count, ways)
        groups = [runs[group * ways:(group + 1) * ways] for group in range(group_count)]
        streams = [merge_group(group, ways) for group in groups]
        last = run_count <= ways
        if last:
            output = detect_duplicates(streams[0])
            target_base = cand_base
        else:
            merged = [record for stream in streams for record in stream]
            output = RunImage(other_base, image.run_length * ways, merged)
            target_base = other_base
        passes.append(MergePass(number=number,
                                last=last,
                                source_base=image.base,
                                target_base=target_base,
                                run_length=image.run_length,
                                run_count=run_count,
                                last_run_length=len(runs[-1]),
                                group_count=group_count,
                                stream=[record for stream in streams for record in stream],
                                output=output))
        if last:
            break
        other_base = image.base
        image = output
        number += 1
    return passes


def run_epoch(records, pages=None, notifications=(), ways=MERGE_WAYS,
              run_a_base=RUN_A_BASE, run_b_base=RUN_B_BASE, cand_base=CAND_BASE):
    pages = pages or {}
    formation = form_runs(records, run_a_base)
    epoch = Epoch(records=list(records), ways=ways, formation=formation)
    epoch.passes = run_passes(formation, ways, run_b_base, cand_base)
    if epoch.passes:
        epoch.candidates = epoch.passes[-1].output

    # Dirty filter
    epoch.dirty_filter = DirtyFilter()
    for page in notifications:
        epoch.dirty_filter.notify(page)

    # Verify and commands
    counts = dict.fromkeys(COUNTER_NAMES, 0)
    for first, other in epoch.candidates:
        result = verify_pair(page_of(pages, first), page_of(pages, other))
        if result.outcome == READ_ERROR:
            decision = READ_ERROR
            counts["READ_ERRORS"] += 1
        elif result.outcome == MISMATCH:
            decision = MISMATCH
            counts["MISMATCHES"] += 1
        elif epoch.dirty_filter.is_dirty(first) or epoch.dirty_filter.is_dirty(other):
            decision = DIRTY
            counts["DIRTY_SKIPS"] += 1
        else:
            decision = COMMAND
            epoch.commands.append(pair_word(first, other))
        epoch.outcomes.append((first, other, result, decision))

    counts["RECORDS"] = len(records)
    counts["PASSES"] = len(epoch.passes)
    counts["CANDIDATES"] = len(epoch.candidates)
    counts["COMMANDS"] = len(epoch.commands)
    epoch.counters = counts
    return epoch

# ----------------------------------------------------------------------------
# Case files
# ----------------------------------------------------------------------------


def read_hex(path):
    values = []
    for line in Path(path).read_text().splitlines():
        text = line.split("//", 1)[0].strip()
        if text:
            values.append(int(text, 16))
    return values


def decode_page_line(value):
    return Page(index=value >> 48,
                content_id=(value >> 16) & WORD_MASK,
                differ_beat=(value >> 8) & 0xFF,
                error_beat=value & 0xFF)


def encode_page_line(page):
    return (page.index << 48) | (page.content_id << 16) | (page.differ_beat << 8) | page.error_beat


def load_case(prefix):
    prefix = str(prefix)
    records = read_hex(prefix + ".records.hex")
    pages = {}
    for value in read_hex(prefix + ".pages.hex"):
        page = decode_page_line(value)
        pages[page.index] = page
    notifications = read_hex(prefix + ".notify.hex")
    return records, pages, notifications

# ----------------------------------------------------------------------------
# Command line
# ----------------------------------------------------------------------------


def main(arguments=None):
    parser = argparse.ArgumentParser(description="Print the register counters of one case.")
    parser.add_argument("case", help="case prefix, for example tests/cases/workload1")
    parser.add_argument("--ways", type=int, default=MERGE_WAYS)
    parser.add_argument("--passes", action="store_true", help="also list the merge passes")
    options = parser.parse_args(arguments)

    records, pages, notifications = load_case(options.case)
    epoch = run_epoch(records, pages, notifications, ways=options.ways)

    print(f"case {Path(options.case).name}, MERGE_WAYS {options.ways}")
    for name in COUNTER_NAMES:
        print(f"  {name:<12} {epoch.counters[name]:>8}")

    if options.passes:
        print(f"  {'pass':<5} {'last':<5} {'run_length':>10} {'run_count':>9} "
              f"{'last_run':>8} {'groups':>6} {'written':>8}")
        for merge_pass in epoch.passes:
            print(f"  {merge_pass.number:<5} {'yes' if merge_pass.last else 'no':<5} "
                  f"{merge_pass.run_length:>10} {merge_pass.run_count:>9} "
                  f"{merge_pass.last_run_length:>8} {merge_pass.group_count:>6} "
                  f"{merge_pass.write_items():>8}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
