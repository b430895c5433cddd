#!/usr/bin/env python3
# Keelback-CMP model self-test

import json
import os
import random
import shutil
import subprocess
import sys
import tempfile

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import keelback
import make_case

failures = []


def check(condition, message):
    if not condition:
        failures.append(message)
        print("FAIL " + message)
    return condition


# Plain transcription of the engine algorithm, written as the hardware holds
# its state: bucket entries packed in 64-bit words, valid bits apart, and a
# window of 8-byte words that starts with stale data. A byte that the
# algorithm would need from a word that was not granted raises an error.
class WindowMiss(Exception):
    pass


class SlowEngine:
    def __init__(self, candidates=2, stale_seed=1, free_stopped_extension=False):
        self.candidates = candidates
        self.entry_bits = 64 // candidates
        self.tag_width = min(self.entry_bits - 12, 23)
        self.stale_seed = stale_seed
        self.free_stopped_extension = free_stopped_extension

    def hash(self, page, p):
        x = int.from_bytes(page[p:p + 4], "little")
        m = x ^ (((x << 13) | (x >> 19)) & 0xFFFFFFFF) ^ (((x << 22) | (x >> 10)) & 0xFFFFFFFF)
        return m & 511, (m >> 9) & ((1 << self.tag_width) - 1)

    def run(self, page):
        stale = random.Random(self.stale_seed)
        entry_mask = (1 << self.entry_bits) - 1
        bucket_rams = [[stale.getrandbits(64) for _ in range(128)] for _ in range(4)]
        valid = [[[False] * self.candidates for _ in range(128)] for _ in range(4)]
        window = [[stale.getrandbits(64) for _ in range(128)] for _ in range(4)]
        states = []
        decisions = []
        lookup_drops = 0
        candidate_drops = 0
        match = None

        for g in range(1024):
            base = 4 * g

            # hash stage
            lanes = []
            for i in range(4):
                p = base + i
                lanes.append(self.hash(page, p) if p <= 4092 else None)

            # lookup stage
            busy = set()
            lane_candidates = [[] for _ in range(4)]
            for i in range(4):
                if lanes[i] is None:
                    continue
                bucket, tag = lanes[i]
                bank, row = bucket & 3, bucket >> 2
                if bank in busy:
                    lookup_drops += 1
                    continue
                busy.add(bank)
                word = bucket_rams[bank][row]
                for slot in range(self.candidates):
                    entry = (word >> (self.entry_bits * slot)) & entry_mask
                    q = entry & 0xFFF
                    if valid[bank][row][slot] and entry >> 12 == tag and q < base + i:
                        lane_candidates[i].append(q)
                new_entry = (tag << 12) | (base + i)
                bucket_rams[bank][row] = ((word << self.entry_bits) | new_entry) & ((1 << 64) - 1)
                valid[bank][row] = [True] + valid[bank][row][:-1]

            # fetch stage
            grants = {}
            old = states[g - 2] if g >= 2 else None
            if old is not None and old["running"] and old["start"] + old["length"] < base + 4:
                follower = states[g - 1]
                if not (self.free_stopped_extension and not follower["running"]):
                    for t in range(base - old["offset"], min(base + 3 - old["offset"], base - 1) + 1):
                        grants[(t >> 3) & 3] = t >> 3
            granted = [[] for _ in range(4)]
            for i in range(4):
                for q in lane_candidates[i]:
                    need = [q >> 3]
                    if q % 8 and 8 * ((q >> 3) + 1) < base:
                        need.append((q >> 3) + 1)
                    if all(grants.get(w & 3, w) == w for w in need):
                        for w in need:
                            grants[w & 3] = w
                        granted[i].append(q)
                    else:
                        candidate_drops += 1

            # window read, then the group's own write
            data = {}
            for bank, w in grants.items():
                data[w] = window[bank][w >> 2].to_bytes(8, "little")
            w = base >> 3
            old_word = bytearray(window[w & 3][w >> 2].to_bytes(8, "little"))
            old_word[base & 7:(base & 7) + 4] = page[base:base + 4]
            window[w & 3][w >> 2] = int.from_bytes(old_word, "little")

            def byte(position):
                if position >= base:
                    if position > base + 10 or position >= 4096:
                        raise WindowMiss("byte %d past the lookahead of group %d" % (position, g))
                    return page[position]
                if (position >> 3) not in data:
                    raise WindowMiss("byte %d not read for group %d" % (position, g))
                return data[position >> 3][position & 7]

            # compare stage
            best = [None] * 4
            for i in range(4):
                p = base + i
                for q in granted[i]:
                    length = 0
                    while length < 8 and p + length < 4096 and byte(q + length) == byte(p + length):
                        length += 1
                    if length >= 4:
                        if best[i] is None or (length, q) > best[i]:
                            best[i] = (length, q)

            # select stage
            if match is not None and match["running"] and match["start"] + match["length"] < base + 4:
                while True:
                    t = match["start"] + match["length"]
                    if t >= base + 4:
                        break
                    if byte(t) != byte(t - match["offset"]):
                        match["running"] = False
                        break
                    match["length"] += 1
                    if match["length"] == 259 or t + 1 == 4096:
                        match["running"] = False
                        break
            covered = match["start"] + match["length"] if match is not None else 0
            for p in range(max(base, covered), base + 4):
                if best[p - base] is not None:
                    length, q = best[p - base]
                    match = {"start": p, "offset": p - q, "length": length,
                             "running": length == 8 and p + 8 < 4096}
                    decisions.append(match)
                    break
                decisions.append(p)
            states.append(dict(match) if match is not None else {"running": False})

        return self.pack(page, decisions), lookup_drops, candidate_drops

    def pack(self, page, decisions):
        out = bytearray()
        run = []
        for item in decisions + [None]:
            if isinstance(item, int):
                run.append(page[item])
                continue
            for start in range(0, len(run), 16):
                chunk = run[start:start + 16]
                out.append(len(chunk) - 1)
                out += bytes(chunk)
            run = []
            if item is None:
                break
            length, offset = item["length"], item["offset"]
            if length <= 10:
                out += bytes([0x80 | (length - 4) << 4 | offset >> 8, offset & 0xFF])
            else:
                out += bytes([0xF0 | offset >> 8, offset & 0xFF, length - 11])
        return bytes(out)


# build the test pages
def test_pages():
    pages = []
    pages.append(("zero", bytes(4096)))
    pages.append(("ones", b"\xff" * 4096))
    pages.append(("ramp", bytes(i & 255 for i in range(4096))))
    for seed in range(3):
        pages.append(("random %d" % seed, random.Random(seed).randbytes(4096)))
    for period in (1, 2, 3, 5, 7, 8, 12, 13, 31, 64, 100, 255, 259, 260, 1000):
        pattern = random.Random(period).randbytes(period)
        pages.append(("repeat %d" % period, (pattern * (4096 // period + 1))[:4096]))
    words = b"the of and to in is that for it as with was on be by this are from at or an have".split()
    for seed in range(4):
        generator = random.Random(100 + seed)
        text = bytearray()
        while len(text) < 4096:
            text += generator.choice(words) + b" "
        pages.append(("text %d" % seed, bytes(text[:4096])))
    for seed in range(8):
        generator = random.Random(200 + seed)
        page = bytearray(generator.randbytes(8))
        while len(page) < 4096:
            if generator.random() < 0.6:
                length = generator.randint(4, 12)
                offset = generator.randint(1, min(len(page), 4095))
                for _ in range(length):
                    page.append(page[-offset])
            else:
                page += generator.randbytes(generator.randint(1, 6))
        pages.append(("short matches %d" % seed, bytes(page[:4096])))
    for run in (3000, 3600, 4080):
        head = random.Random(run).randbytes(run)
        pages.append(("literal run %d" % run, (head + head)[:4096]))
    for seed in range(4):
        generator = random.Random(300 + seed)
        tail = generator.randint(4, 40)
        head = generator.randbytes(4096 - tail)
        start = generator.randint(0, len(head) - tail)
        pages.append(("end match %d" % seed, head + head[start:start + tail]))
    return pages


def test_decode_errors():
    print("decode errors on crafted streams")
    zeros = bytes.fromhex("0000" + "f001f8" * 15 + "f001c7")
    cases = [
        ("literal_header", bytes([0x10, 0]) + zeros[2:]),
        ("offset_zero", zeros[:2] + bytes.fromhex("f000f8") + zeros[5:]),
        ("offset_far", zeros[:2] + bytes.fromhex("f002f8") + zeros[5:]),
        ("long_length", zeros[:2] + bytes.fromhex("f001f9") + zeros[5:]),
        ("overrun", zeros[:-3] + bytes.fromhex("f001c8")),
        ("overrun", zeros[:-3] + bytes.fromhex("f001c5") + bytes.fromhex("0200000000")),
        ("short", zeros[:-3]),
        ("short", zeros[:-1]),
        ("short", zeros[:-3] + bytes.fromhex("f001c5") + bytes.fromhex("01")),
        ("long", zeros + b"\x00"),
        ("long", zeros + b"\x00\x00"),
    ]
    for kind, stream in cases:
        try:
            keelback.decode(stream)
            check(False, "decode accepted a stream with error %s" % kind)
        except keelback.DecodeError as error:
            check(error.kind == kind, "decode error %s reported as %s" % (kind, error.kind))
            print("  %-14s %s" % (kind, error))


def test_examples():
    print("hand-derived zero page, as the design plan's example gives it")
    example = bytes.fromhex("0000" + "f001f8" * 15 + "f001c7")
    check(keelback.decode(example) == bytes(4096), "offset-1 stream does not rebuild a zero page")

    # Worked by hand from the engine algorithm: every lane hashes to bank 0,
    # so lanes 1 to 3 lose their lookups, and each 259-byte match at offset 4
    # leaves one literal behind it in a lane without candidates.
    derived = bytes.fromhex("0300000000" + "f004f80000" * 15 + "f004b5")
    result = keelback.compress_page(bytes(4096))
    check(result.packed == derived, "zero page packs to %s" % result.packed.hex())
    check(result.lookup_drops == 3 * 1023, "zero page lookup drops %d" % result.lookup_drops)
    print("  zero page packs to %d bytes, %d dropped lookups, %d dropped candidates"
          % (result.packed_length, result.lookup_drops, result.candidate_drops))
    check(len(result.packed) == 83, "zero page is not 83 bytes")


def compare_engines(pages, candidates, reference, label):
    differences = 0
    for name, page in pages:
        fast = keelback.compress_page(page, candidates)
        slow_packed, slow_lookups, slow_candidates = reference.run(page)
        if (fast.packed, fast.lookup_drops, fast.candidate_drops) != (slow_packed, slow_lookups, slow_candidates):
            differences += 1
            if label:
                print("  %s differs on %s: %d/%d/%d against %d/%d/%d bytes/lookup/candidate drops"
                      % (label, name, len(fast.packed), fast.lookup_drops, fast.candidate_drops,
                         len(slow_packed), slow_lookups, slow_candidates))
    return differences


def test_engine(pages):
    for candidates in (1, 2, 4):
        print("model against transcription, %d candidates, %d pages" % (candidates, len(pages)))
        differences = compare_engines(pages, candidates, SlowEngine(candidates, stale_seed=candidates), "model")
        check(differences == 0, "%d pages differ with %d candidates" % (differences, candidates))

    print("round trips and verdicts")
    expanded = 0
    drops = [0, 0]
    for name, page in pages:
        result = keelback.compress_page(page)
        drops[0] += result.lookup_drops
        drops[1] += result.candidate_drops
        if result.expanded:
            expanded += 1
            check(result.packed_length == 4096 and len(result.packed) >= 4096, "%s expansion length" % name)
            check(keelback.verdict(result.packed, page) == "expand", "%s verdict is not expand" % name)
            continue
        check(keelback.decode(result.packed) == page, "%s does not round trip" % name)
        check(result.packed_length == len(result.packed), "%s packed length" % name)
        check(keelback.verdict(result.packed, page) == "match", "%s verdict is not match" % name)
        for mask in (1, 2, 3):
            check(keelback.verdict(result.packed, page, mask) == "mismatch",
                  "%s injection %d is not a mismatch" % (name, mask))
        wrong = bytearray(page)
        wrong[4095] ^= 0x40
        check(keelback.verdict(result.packed, bytes(wrong)) == "mismatch", "%s wrong reference" % name)
    print("  %d pages, %d expanded, %d lookups and %d candidates dropped"
          % (len(pages), expanded, drops[0], drops[1]))
    check(expanded >= 3 and drops[0] > 0 and drops[1] > 0, "pages do not cover expansion and drops")


def test_broken_variants(pages):
    print("broken variants must be caught")

    # rotate by 12 instead of 13
    original = keelback.mix
    keelback.mix = lambda word: word ^ (((word << 12) | (word >> 20)) & 0xFFFFFFFF) ^ (
        ((word << 22) | (word >> 10)) & 0xFFFFFFFF)
    try:
        differences = compare_engines(pages, 2, SlowEngine(2), "")
    finally:
        keelback.mix = original
    print("  hash rotating by 12: %d of %d pages differ" % (differences, len(pages)))
    check(differences > 0, "a different hash went unnoticed")

    # free the banks of an extension that stopped
    differences = compare_engines(pages, 2, SlowEngine(2, free_stopped_extension=True), "")
    print("  extension banks freed when the match stopped: %d of %d pages differ" % (differences, len(pages)))
    check(differences > 0, "freed extension banks went unnoticed")

    # corrupt one token byte
    name, page = [item for item in pages if item[0].startswith("text")][0]
    result = keelback.compress_page(page)
    broken = bytearray(result.packed)
    broken[len(broken) // 2] ^= 0x01
    check(keelback.verdict(bytes(broken), page) == "mismatch", "a corrupted token went unnoticed")


def split_beats(data, tlast=True):
    beats = [(data[16 * k:16 * k + 16], False) for k in range(len(data) // 16)]
    if tlast:
        beats[-1] = (beats[-1][0], True)
    return beats


def cluster_scenario(pages, model):
    problems = []

    def expect(condition, message):
        if not condition:
            problems.append(message)

    texts = [page for name, page in pages if name.startswith("text")]
    short_page = [page for name, page in pages if name.startswith("short matches")][0]
    random_page = [page for name, page in pages if name.startswith("random")][0]
    extra = random.Random(9).randbytes(44 * 16)

    # send pages with known forms and framing flags
    beats = []
    beats += split_beats(texts[0])
    beats += split_beats(texts[1])
    beats += split_beats(texts[2])
    beats += split_beats(texts[3])
    beats += split_beats(random_page)
    beats += split_beats(short_page[:160])
    beats += split_beats(texts[0])
    beats += split_beats(short_page + extra)
    beats += split_beats(texts[1], tlast=False)
    beats += split_beats(texts[2])
    beats += split_beats(texts[3])
    beats += split_beats(texts[0])
    events = [
        (1, keelback.INJECT, 0x1 | 1 << 2 | 1 << 4),
        (2, keelback.INJECT, 0x3 | 2 << 2 | 2 << 4),
        (4, keelback.INJECT, 0x0 | 1 << 2 | 1 << 4),
        (6, keelback.CONTROL, 1),
        (6, keelback.INJECT, 0x2 | 1 << 2 | 3 << 4),
        (7, keelback.CONTROL, 0),
    ]
    result = model(2).run(beats, events)
    sent = [texts[0], texts[1], texts[2], texts[3], random_page, short_page[:160] + bytes(4096 - 160),
            texts[0], short_page, texts[1], texts[3], texts[0]]
    forms = [0, 1, 0, 2, 2, 0, 2, 0, 0, 0, 1]
    flags = [0, 0, 0, 0, 0, 1, 0, 1, 1, 0, 0]
    expect([page.form for page in result.pages] == forms,
           "forms %s" % [page.form for page in result.pages])
    expect([int(page.framing_error) for page in result.pages] == flags,
           "framing flags %s" % [int(page.framing_error) for page in result.pages])
    expect([page.data for page in result.pages] == sent, "framed page contents")
    expect([page.verdicts for page in result.pages][:5] ==
           [["match"], ["mismatch", "match"], ["match"], ["mismatch", "mismatch"], ["expand"]],
           "verdicts %s" % [page.verdicts for page in result.pages][:5])

    # rebuild the output beats by hand
    expected = []
    for page, form, flag in zip(sent, forms, flags):
        body = page if form == 2 else keelback.compress_page(page).packed
        count = (len(body) + 15) // 16
        for k in range(count):
            chunk = body[16 * k:16 * k + 16]
            keep = 0xFFFF if len(chunk) == 16 else (1 << len(chunk)) - 1
            expected.append(keelback.Beat(chunk.ljust(16, b"\0"), keep, form | flag << 2, k == count - 1))
    expect(result.beats == expected, "output beats differ from the pages rebuilt by hand")

    # check the counters
    lookups = candidates = 0
    for page, form, passes in zip(sent, forms, [1, 2, 1, 2, 1, 1, 0, 1, 1, 1, 2]):
        engine = keelback.compress_page(page)
        lookups += passes * engine.lookup_drops
        candidates += passes * engine.candidate_drops
    counters = [6, 2, 3, 4, 1, 3, lookups, candidates, 0, 0]
    checks = [0, 0, 0, 0, 0, 0, 1, 1, 2, 0]
    expect(result.counters == counters, "counters %s, not %s" % (result.counters, counters))
    expect(result.checks == checks, "counter checks %s" % result.checks)
    return problems, result


class ClusterLimitAtVerdict(keelback.Cluster):
    def run_pass(self, page, result, mask):
        page.limit = self.limit
        return super().run_pass(page, result, mask)


def test_limit(pages):
    print("compressed limit")
    texts = [page for name, page in pages if name.startswith("text")]
    sizes = [keelback.compress_page(page).packed_length for page in texts]
    length = sizes[0]
    others = [page for page, size in zip(texts, sizes) if size != length][:3]
    check(len(others) == 3, "text pages all pack to %d bytes" % length)
    limit = keelback.COMPRESSED_LIMIT
    low = keelback.COUNTER_INDEX["LOW_SAVINGS"]
    mismatches = keelback.COUNTER_INDEX["MISMATCHES"]
    expansions = keelback.COUNTER_INDEX["EXPANSIONS"]

    # a page at the limit stays compressed, one byte over is stored
    beats = split_beats(texts[0]) * 2
    result = keelback.Cluster(2).run(beats, [(0, limit, length), (1, limit, length - 1)])
    check([page.form for page in result.pages] == [0, 2], "forms at and over the limit %s"
          % [page.form for page in result.pages])
    check(result.pages[1].verdicts == ["limit"], "verdicts over the limit %s" % result.pages[1].verdicts)
    check(result.counters[low] == 1 and result.counters[expansions] == 0, "counters %s" % result.counters)

    # an injection on a page over the limit is used up without a rerun
    for passes in (1, 2):
        beats = split_beats(texts[0]) * 5
        events = [(0, limit, length - 1), (0, keelback.INJECT, 0x0 | passes << 2 | 1 << 4), (1, limit, 0xE00)]
        result = keelback.Cluster(2).run(beats, events)
        check([page.form for page in result.pages] == [2, 0, 0, 0, 0],
              "forms with a %d-pass injection over the limit %s" % (passes, [page.form for page in result.pages]))
        check(result.pages[0].verdicts == ["limit"] and result.counters[mismatches] == 0,
              "verdicts %s, mismatches %d" % (result.pages[0].verdicts, result.counters[mismatches]))

    # the limit is taken with the first beat, so a write mid-page waits
    beats = split_beats(texts[0]) * 3
    events = [(0, limit, 0), (1, limit, 4095), (2, limit, length - 1)]
    result = keelback.Cluster(2).run(beats, events)
    check([page.limit for page in result.pages] == [0, 4095, length - 1], "limits %s"
          % [page.limit for page in result.pages])
    check([page.form for page in result.pages] == [2, 0, 2], "forms as the limit changes %s"
          % [page.form for page in result.pages])
    check(result.counters[low] == 2, "LOW_SAVINGS %d" % result.counters[low])
    variant = ClusterLimitAtVerdict(2)
    beats = split_beats(texts[0]) + split_beats(texts[0])[:100]
    variant.run(beats, [(0, limit, length - 1)])
    variant.write(limit, 4095)
    for data, last in split_beats(texts[0])[100:]:
        variant.beat(data, last)
    taken = variant.pages[1].form
    check(taken == 0, "variant that takes the limit at the verdict gives form %s" % taken)
    reference = keelback.Cluster(2)
    reference.run(beats, [(0, limit, length - 1)])
    reference.write(limit, 4095)
    for data, last in split_beats(texts[0])[100:]:
        reference.beat(data, last)
    check(reference.pages[1].form == 2, "a limit written mid-page changed that page")
    print("  %d-byte page: form 0 at the limit, form 2 one byte below; a mid-page write waits for the next page"
          % length)

    # at 4,095 only mismatches and expansions store a page
    beats = []
    for name, page in pages:
        beats += split_beats(page)
    plain = keelback.Cluster(2).run(beats, [(0, limit, 4095)])
    check(plain.counters[low] == 0, "LOW_SAVINGS %d at 4,095" % plain.counters[low])
    for page in plain.pages:
        stored = page.packed_length >= 4096
        check((page.form == 2) == stored, "page %d of %d bytes leaves as form %d" % (page.index, page.packed_length,
                                                                                   page.form))
    near = sum(1 for page in plain.pages if 3584 < page.packed_length < 4096)
    check(near > 0, "no page between 3,584 and 4,095 bytes")
    reset = keelback.Cluster(2).run(beats)
    check(reset.counters[low] == near, "LOW_SAVINGS %d at the reset value, %d near-full pages"
          % (reset.counters[low], near))
    print("  %d pages at 4,095 stored only on expansion; %d near-full pages stored at the reset value"
          % (len(plain.pages), near))


class ClusterWithoutDrop(keelback.Cluster):
    def beat(self, data, last):
        super().beat(data, last)
        self.dropping = False


def test_cluster(pages):
    print("cluster page flow")
    problems, result = cluster_scenario(pages, keelback.Cluster)
    for problem in problems:
        check(False, problem)
    print("  %d pages, %d output beats, counters %s" % (len(result.pages), len(result.beats), result.counters))

    problems, result = cluster_scenario(pages, ClusterWithoutDrop)
    print("  variant that keeps beats after a long page: %d checks fail" % len(problems))
    check(len(problems) > 0, "a cluster that keeps beats after a long page went unnoticed")

    # clear a counter in mid traffic
    text = [page for name, page in pages if name.startswith("text")][0]
    random_page = [page for name, page in pages if name.startswith("random")][0]
    beats = split_beats(text) + split_beats(random_page) + split_beats(text)
    result = keelback.Cluster(2).run(beats, [(0, 0x28, 0), (2, 0x20, 0)])
    check(result.counters[:3] == [1, 0, 1] and result.checks[:3] == [1, 0, 0],
          "counters after a clear %s %s" % (result.counters[:3], result.checks[:3]))
    check(result.checks[6:8] == [0, 0], "drop counters inexact without a flush")


SMALL_CASE = {
    "candidates": 2,
    "pages": [
        {"kind": "zero"},
        {"kind": "random", "seed": 1},
        {"kind": "text", "seed": 2},
        {"kind": "literal_run", "seed": 3},
        {"kind": "target_words", "seed": 4, "words": 200},
        {"kind": "target_words", "seed": 5, "words": 250},
        {"kind": "short_matches", "seed": 6},
        {"kind": "repeat", "seed": 7, "period": 3},
        {"kind": "repeat", "pattern": "a5"},
        {"kind": "bytes", "data": "0102030401020304"},
        {"kind": "text", "seed": 9, "beats": 20},
        {"kind": "text", "seed": 10, "beats": 300},
        {"kind": "text", "seed": 11, "tlast": False},
        {"kind": "text", "seed": 12},
        {"kind": "zero"},
    ],
    "events": [
        {"page": 2, "addr": "0x14", "data": "0x15"},
        {"page": 4, "addr": "0x10", "data": "0x1"},
        {"page": 5, "addr": "0x10", "data": "0x0"},
    ],
}


def read_hex(path, width):
    with open(path) as handle:
        lines = handle.read().split()
    for line in lines:
        if len(line) != width:
            raise ValueError("%s: line %r is not %d digits" % (path, line, width))
    return [int(line, 16) for line in lines]


def check_vectors(case, outdir):
    problems = []
    stimulus = read_hex(os.path.join(outdir, "stimulus.hex"), 33)
    expected = read_hex(os.path.join(outdir, "expected.hex"), 38)
    events = read_hex(os.path.join(outdir, "events.hex"), 14)
    counters = read_hex(os.path.join(outdir, "counters.hex"), 9)
    sizes = read_hex(os.path.join(outdir, "sizes.hex"), 8)
    if sizes != [len(stimulus), len(expected), len(events)] or len(counters) != len(keelback.COUNTERS):
        problems.append("sizes %s against %d/%d/%d lines" % (sizes, len(stimulus), len(expected), len(events)))

    # unpack the fields and run the cluster model again on them
    beats = [((value & ((1 << 128) - 1)).to_bytes(16, "little"), bool(value >> 128)) for value in stimulus]
    if sum(spec.get("beats", 256) for spec in case["pages"]) != len(beats):
        problems.append("stimulus holds %d beats" % len(beats))
    if any(value >> 129 for value in stimulus):
        problems.append("stimulus pad bits set")
    writes = [(value >> 40, (value >> 32) & 0xFF, value & 0xFFFFFFFF) for value in events]
    result = keelback.Cluster(case["candidates"]).run(beats, writes)
    packed = [(beat.last << 148) | (beat.user << 144) | (beat.keep << 128) | int.from_bytes(beat.data, "little")
              for beat in result.beats]
    if packed != expected:
        count = sum(1 for a, b in zip(packed, expected) if a != b) + abs(len(packed) - len(expected))
        problems.append("%d expected beats differ from the model run on the stimulus" % count)
    if [(check << 32) | value for value, check in zip(result.counters, result.checks)] != counters:
        problems.append("counters differ from the model run on the stimulus")

    # stored pages leave as they arrived
    position = 0
    for page in result.pages:
        if page.form is None:
            continue
        last = position
        while not expected[last] >> 148 & 1:
            last += 1
        if page.form == 2:
            data = b"".join((value & ((1 << 128) - 1)).to_bytes(16, "little") for value in expected[position:last + 1])
            if data != page.data:
                problems.append("stored page %d differs from its input" % page.index)
        if any((value >> 144) & 7 != page.form | page.framing_error << 2 for value in expected[position:last + 1]):
            problems.append("page %d tuser" % page.index)
        position = last + 1
    return problems


def test_make_case():
    print("make_case on a small case")
    script = os.path.join(os.path.dirname(os.path.abspath(__file__)), "make_case.py")
    folder = tempfile.mkdtemp(prefix="keelback_case_")
    try:
        case_path = os.path.join(folder, "case.json")
        with open(case_path, "w") as handle:
            json.dump(SMALL_CASE, handle)
        outputs = []
        for run in range(2):
            outdir = os.path.join(folder, "run%d" % run)
            finished = subprocess.run([sys.executable, script, case_path, outdir], capture_output=True, text=True)
            check(finished.returncode == 0, "make_case failed: %s" % finished.stderr)
            outputs.append({name: open(os.path.join(outdir, name)).read() for name in sorted(os.listdir(outdir))})
        check(outputs[0] == outputs[1], "make_case output is not deterministic")
        check(sorted(outputs[0]) == ["counters.hex", "events.hex", "expected.hex", "sizes.hex", "stimulus.hex"],
              "make_case files %s" % sorted(outputs[0]))
        print("  " + finished.stdout.strip().splitlines()[2])

        problems = check_vectors(SMALL_CASE, os.path.join(folder, "run0"))
        for problem in problems:
            check(False, problem)

        # flip one data bit of one expected beat
        path = os.path.join(folder, "run1", "expected.hex")
        lines = open(path).read().split()
        lines[7] = lines[7][:-1] + "%x" % (int(lines[7][-1], 16) ^ 1)
        open(path, "w").write("\n".join(lines) + "\n")
        problems = check_vectors(SMALL_CASE, os.path.join(folder, "run1"))
        print("  expected.hex with one bit flipped: %s" % (problems or "not noticed"))
        check(len(problems) > 0, "a corrupted expected.hex went unnoticed")
    finally:
        shutil.rmtree(folder)

    # page kinds keep their promises
    for words in (200, 225, 250):
        page = make_case.build_page({"kind": "target_words", "seed": words, "words": words}, 2)
        length = keelback.compress_page(page).packed_length
        check((length + 15) // 16 == words, "target_words %d packs to %d bytes" % (words, length))
    page = make_case.build_page({"kind": "literal_run", "seed": 1, "run": 3600}, 2)
    result = keelback.compress_page(page)
    check(first_match(result.packed) == 3600, "literal_run first match at %s" % first_match(result.packed))
    print("  target_words 200, 225, 250 and literal_run 3600 hold")

    # refuse a stimulus that ends inside a page
    folder = tempfile.mkdtemp(prefix="keelback_case_")
    try:
        make_case.make_case({"pages": [{"kind": "zero"}, {"kind": "zero", "beats": 9, "tlast": False}]}, folder)
        check(False, "make_case accepted a stimulus that ends inside a page")
    except ValueError as error:
        print("  unfinished last page refused: %s" % error)
    finally:
        shutil.rmtree(folder)


def first_match(packed):
    index = position = 0
    while index < len(packed):
        header = packed[index]
        if header & 0x80:
            return position
        position += (header & 15) + 1
        index += (header & 15) + 2
    return None


def main():
    pages = test_pages()
    test_examples()
    test_decode_errors()
    test_engine(pages)
    test_broken_variants(pages)
    test_cluster(pages)
    test_limit(pages)
    test_make_case()
    if failures:
        print("FAILED %d checks" % len(failures))
        return 1
    print("PASSED")
    return 0


if __name__ == "__main__":
    sys.exit(main())
