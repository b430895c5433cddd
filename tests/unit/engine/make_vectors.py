#!/usr/bin/env python3
"""Engine unit test vectors."""

import argparse
import os
import random
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "..", "model"))
import keelback  # noqa: E402

PAGE = keelback.PAGE_BYTES
WORD = 16
# An expanded pass sends only the words that lie wholly below byte 4080,
# because the word that would reach byte 4096 is where the packer stops.
EXPANDED_WORDS = (PAGE - WORD) // WORD


def text_page(rnd):
    words = []
    for _ in range(rnd.randint(20, 300)):
        length = rnd.randint(1, 9)
        words.append("".join(rnd.choice("etaoinshrdlucmfwypvbgkjqxz") for _ in range(length)))
    out = bytearray()
    while len(out) < PAGE:
        out += (rnd.choice(words) + rnd.choice([" ", " ", " ", ", ", ". ", "\n"])).encode()
    return bytes(out[:PAGE])


def short_repeat_page(rnd, reach):
    out = bytearray(rnd.getrandbits(8) for _ in range(16))
    while len(out) < PAGE:
        if rnd.random() < 0.6:
            distance = rnd.randint(1, min(len(out), reach))
            for _ in range(rnd.randint(3, 12)):
                out.append(out[-distance])
        else:
            out += bytes(rnd.getrandbits(8) for _ in range(rnd.randint(1, 6)))
    return bytes(out[:PAGE])


def run_page(rnd):
    out = bytearray()
    while len(out) < PAGE:
        if rnd.random() < 0.5:
            out += bytes([rnd.getrandbits(8)]) * rnd.randint(1, 600)
        else:
            pattern = bytes(rnd.getrandbits(8) for _ in range(rnd.randint(1, 12)))
            out += pattern * rnd.randint(1, 80)
    return bytes(out[:PAGE])


def long_match_page(rnd):
    out = bytearray()
    while len(out) < PAGE:
        out += bytes(rnd.getrandbits(8) for _ in range(rnd.randint(20, 40)))
        out += bytes([rnd.getrandbits(8)]) * rnd.randint(259, 700)
    return bytes(out[:PAGE])


def random_page(rnd):
    return bytes(rnd.getrandbits(8) for _ in range(PAGE))


def length_page(rnd, low, high, candidates):
    """A random page behind a zero run, cut so that it packs to low..high bytes."""
    body = random_page(rnd)
    for zeros in range(100, 600):
        page = bytes(zeros) + body[zeros:]
        length = len(keelback.compress_page(page, candidates).packed)
        if low <= length <= high:
            return page
    raise RuntimeError("no page packs to %d..%d bytes" % (low, high))


def pages_for(candidates, count, rnd):
    kinds = [
        lambda: bytes(PAGE),
        lambda: text_page(rnd),
        lambda: short_repeat_page(rnd, 8),
        lambda: run_page(rnd),
        lambda: random_page(rnd),
        lambda: length_page(rnd, 4081, 4095, candidates),
        lambda: short_repeat_page(rnd, 64),
        lambda: long_match_page(rnd),
        lambda: length_page(rnd, 4096, 4100, candidates),
        lambda: short_repeat_page(rnd, 4095),
        lambda: text_page(rnd),
        lambda: run_page(rnd),
    ]
    return [kinds[index % len(kinds)]() for index in range(count)]


def words_of(result):
    packed = result.packed
    if result.expanded:
        return [(False, WORD, packed[start:start + WORD]) for start in range(0, EXPANDED_WORDS * WORD, WORD)]
    words = []
    for start in range(0, len(packed), WORD):
        chunk = packed[start:start + WORD]
        words.append((start + WORD >= len(packed), len(chunk), chunk))
    return words


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("out")
    parser.add_argument("--candidates", type=int, default=2)
    parser.add_argument("--pages", type=int, default=12)
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()

    rnd = random.Random(args.seed)
    pages = pages_for(args.candidates, args.pages, rnd)
    os.makedirs(args.out, exist_ok=True)

    lookups = 0
    candidates = 0
    word_lines = []
    pass_lines = []
    for number, page in enumerate(pages):
        result = keelback.compress_page(page, args.candidates)
        lookups += result.lookup_drops
        candidates += result.candidate_drops
        words = words_of(result)
        pass_lines.append("%08x" % ((int(result.expanded) << 22) | (len(words) << 13) | result.packed_length))
        for last, count, data in words:
            value = int.from_bytes(data.ljust(WORD, b"\0"), "little")
            word_lines.append("%02x%032x" % ((int(last) << 5) | (count & 31), value))
        print("page %2d: %5d bytes packed, %3d words%s" % (number, len(result.packed), len(words),
                                                         ", expanded" if result.expanded else ""))

    with open(os.path.join(args.out, "pages.hex"), "w") as handle:
        for page in pages:
            for group in range(PAGE // 4):
                handle.write("%08x\n" % int.from_bytes(page[4 * group:4 * group + 4], "little"))
    with open(os.path.join(args.out, "words.hex"), "w") as handle:
        handle.write("\n".join(word_lines) + "\n")
    with open(os.path.join(args.out, "passes.hex"), "w") as handle:
        handle.write("\n".join(pass_lines) + "\n")
    with open(os.path.join(args.out, "totals.hex"), "w") as handle:
        handle.write("%08x\n%08x\n%08x\n%08x\n" % (len(pages), len(word_lines), lookups, candidates))
    print("%d pages, %d words, %d lookups and %d candidates dropped" % (len(pages), len(word_lines),
                                                                        lookups, candidates))


if __name__ == "__main__":
    main()
