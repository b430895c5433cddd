#!/usr/bin/env python3
"""Decompressor unit test vectors."""

import argparse
import os
import random
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "..", "model"))
import keelback  # noqa: E402

PAGE = keelback.PAGE_BYTES
WORDS = PAGE // 8


def literal_token(data):
    return bytes([len(data) - 1]) + bytes(data)


def match_token(length, offset):
    if length <= 10:
        return bytes([0x80 | ((length - 4) << 4) | (offset >> 8), offset & 0xFF])
    return bytes([0xF0 | (offset >> 8), offset & 0xFF, length - 11])


def token_ends(stream):
    """Size and last page position of each token of a well-formed stream."""
    ends = []
    index = 0
    position = 0
    while index < len(stream):
        header = stream[index]
        if header & 0x80 == 0:
            size = (header & 0x0F) + 2
            position += (header & 0x0F) + 1
        elif (header >> 4) & 7 == 7:
            size = 3
            position += stream[index + 2] + 11
        else:
            size = 2
            position += ((header >> 4) & 7) + 4
        ends.append((size, position))
        index += size
    return ends


class Tokens:
    """A token stream built by hand together with the page it rebuilds."""

    def __init__(self):
        self.page = bytearray()
        self.stream = bytearray()

    def literals(self, data):
        for start in range(0, len(data), 16):
            part = data[start:start + 16]
            self.page += part
            self.stream += literal_token(part)

    def match(self, length, offset):
        for _ in range(length):
            self.page.append(self.page[-offset])
        self.stream += match_token(length, offset)

    def left(self):
        return PAGE - len(self.page)


def random_bytes(rng, count, alphabet=256):
    return bytes(rng.randrange(alphabet) for _ in range(count))


def dense_matches(rng):
    """One literal and one 4-byte match at a random distance, over and over."""
    tokens = Tokens()
    tokens.literals(random_bytes(rng, 8))
    while tokens.left() > 0:
        tokens.literals(random_bytes(rng, min(1, tokens.left())))
        if tokens.left() >= 4:
            tokens.match(4, rng.randint(1, min(len(tokens.page), 4095)))
    return tokens


def clash_matches(rng, span):
    """Back-to-back 4-byte matches whose sources all lie in one window bank, or span one bank pair."""
    tokens = Tokens()
    tokens.literals(random_bytes(rng, 1280 + rng.randrange(8)))
    bank = rng.randrange(4)
    while tokens.left() >= 4:
        end = len(tokens.page)
        while True:
            word = 4 * rng.randrange((end - 48) // 32) + bank
            source = 8 * word + (rng.randint(5, 7) if span else rng.randint(0, 4))
            if source + 4 <= end - 40:
                break
        tokens.match(4, end - source)
    tokens.literals(random_bytes(rng, tokens.left()))
    return tokens


def spaced_matches(rng):
    """A match of 17 to 24 bytes and a short one, both from far back, for pairs that reach empty slots."""
    tokens = Tokens()
    tokens.literals(random_bytes(rng, 16))
    tokens.literals(random_bytes(rng, 16))
    while tokens.left() >= 30:
        tokens.match(rng.randint(17, 24), rng.randint(17, min(len(tokens.page), 4095)))
        tokens.match(rng.randint(4, 6), rng.randint(17, min(len(tokens.page), 4095)))
    tokens.literals(random_bytes(rng, tokens.left()))
    return tokens


def long_then_literals(rng):
    """259-byte matches, each followed by a long literal run."""
    tokens = Tokens()
    while tokens.left() > 0:
        tokens.literals(random_bytes(rng, min(tokens.left(), rng.randint(1, 40))))
        if tokens.left() >= 259:
            offset = rng.choice([1, 2, 3, 5, 7, 8, 9, 16, 17, 24, 25, len(tokens.page)])
            tokens.match(259, min(offset, len(tokens.page)))
        tokens.literals(random_bytes(rng, min(tokens.left(), rng.randint(100, 300))))
    return tokens


def mixed(rng):
    """Literal runs and matches of every length, many at short distances."""
    tokens = Tokens()
    tokens.literals(random_bytes(rng, rng.randint(1, 16)))
    while tokens.left() > 0:
        if rng.random() < 0.4:
            tokens.literals(random_bytes(rng, min(tokens.left(), rng.randint(1, 20)), 4))
            continue
        length = min(tokens.left(), rng.choice([4, 5, 7, 10, 11, 12, 20, 64, 259, rng.randint(4, 259)]))
        if length < 4:
            tokens.literals(random_bytes(rng, length))
            continue
        offset = rng.choice([1, 2, 3, 4, 5, 6, 7, 8, 9, 15, 16, 17, 23, 24, 25, rng.randint(1, len(tokens.page))])
        tokens.match(length, min(offset, len(tokens.page), 4095))
    return tokens


def repeats_page(rng):
    """Random bytes with short copies from random distances, for the model to compress."""
    data = bytearray(random_bytes(rng, 64))
    while len(data) < PAGE:
        if rng.random() < 0.7:
            distance = rng.randint(1, len(data))
            for _ in range(rng.randint(4, 6)):
                data.append(data[-distance])
        else:
            data.append(rng.randrange(256))
    return bytes(data[:PAGE])


def text_page(rng):
    words = [b"the", b"page", b"engine", b"token", b"match", b"window", b"of", b"a", b"and", b"copy"]
    data = bytearray()
    while len(data) < PAGE:
        data += rng.choice(words) + b" "
    return bytes(data[:PAGE])


def random_chunks(rng, length, gap_chance, first=None):
    chunks = []
    left = length
    if first is not None and left > first:
        chunks.append((0, first))
        left -= first
    while left > 0:
        count = min(left, rng.randint(0, 20))
        gap = 0
        while rng.random() < gap_chance:
            gap += 1
        chunks.append((gap, count))
        left -= count
    if not chunks or rng.random() < 0.5:
        chunks.append((rng.randint(0, 2), 0))
    return chunks


def paced_chunks(stream):
    """Chunks as the packer sends them: a token two groups after its last byte, at most 20 bytes a cycle."""
    bytes_at = {}
    for size, end in token_ends(stream):
        cycle = (end - 1) // 4 + 2
        bytes_at[cycle] = bytes_at.get(cycle, 0) + size
    chunks = []
    last = -1
    carry = 0
    cycle = 0
    while cycle <= max(bytes_at, default=0) or carry > 0:
        carry += bytes_at.get(cycle, 0)
        if carry > 0:
            count = min(20, carry)
            chunks.append((cycle - last - 1, count))
            last = cycle
            carry -= count
        cycle += 1
    return chunks


def pair_chunks(stream, gap):
    """Two tokens a chunk, each chunk after a gap long enough to empty the slots."""
    sizes = [size for size, _ in token_ends(stream)]
    chunks = []
    for start in range(0, len(sizes), 2):
        count = sum(sizes[start:start + 2])
        chunks.append((gap, min(20, count)))
        if count > 20:
            chunks.append((0, count - 20))
    return chunks


def flood_chunks(length):
    return [(0, min(20, length - start)) for start in range(0, length, 20)] or [(0, 0)]


class Passes:
    def __init__(self, rng):
        self.rng = rng
        self.items = []

    def add(self, name, page, stream, inject=0, reference=None, pacing="random", flush_at=-1, ref_words=WORDS,
            first_chunk=None):
        reference = bytes(page if reference is None else reference)

        # Judge the stream as the decompressor sees it, expanded or not
        seen = bytearray(stream)
        if inject & 1 and len(seen) > 0:
            seen[0] ^= 1
        if inject & 2 and len(seen) > 1:
            seen[1] ^= 1
        try:
            expect = keelback.decode(seen) == reference and ref_words == WORDS
        except keelback.DecodeError:
            expect = False
        if pacing == "paced":
            chunks = paced_chunks(stream)
        elif pacing == "flood":
            chunks = flood_chunks(len(stream))
        elif pacing == "pairs":
            chunks = pair_chunks(stream, 8)
        else:
            chunks = random_chunks(self.rng, len(stream), 0.3, first_chunk)
        self.items.append(dict(name=name, stream=bytes(stream), reference=reference, inject=inject,
                               expect=expect, chunks=chunks, flush_at=flush_at, ref_words=ref_words))

    def write(self, folder):
        os.makedirs(folder, exist_ok=True)
        stream_bytes = []
        ref_words = []
        chunk_words = []
        lines = []
        for item in self.items:
            lines.append("%d %d %d %d %d %d %d %d %d %s" % (
                len(stream_bytes), len(item["stream"]), len(ref_words), len(chunk_words), len(item["chunks"]),
                item["inject"], int(item["expect"]), item["flush_at"], item["ref_words"], item["name"]))
            stream_bytes += list(item["stream"])
            padded = item["reference"] + bytes(8)
            for word in range(item["ref_words"]):
                ref_words.append(int.from_bytes(padded[8 * word:8 * word + 8], "little"))
            for gap, count in item["chunks"]:
                chunk_words.append((gap << 5) | count)
        with open(os.path.join(folder, "stream.hex"), "w") as handle:
            handle.write("".join("%02x\n" % value for value in stream_bytes))
        with open(os.path.join(folder, "ref.hex"), "w") as handle:
            handle.write("".join("%016x\n" % value for value in ref_words))
        with open(os.path.join(folder, "chunks.hex"), "w") as handle:
            handle.write("".join("%06x\n" % value for value in chunk_words))
        with open(os.path.join(folder, "passes.txt"), "w") as handle:
            handle.write("%d\n" % len(lines))
            handle.write("".join(line + "\n" for line in lines))


def build(rng):
    passes = Passes(rng)
    model = lambda page: keelback.compress_page(page).packed

    # Add well-formed streams under each pacing
    sources = [
        ("zero", lambda: (bytes(PAGE), model(bytes(PAGE)))),
        ("random", lambda: (lambda page: (page, model(page)))(random_bytes(rng, PAGE))),
        ("repeats", lambda: (lambda page: (page, model(page)))(repeats_page(rng))),
        ("text", lambda: (lambda page: (page, model(page)))(text_page(rng))),
        ("dense", lambda: (lambda tokens: (tokens.page, tokens.stream))(dense_matches(rng))),
        ("long", lambda: (lambda tokens: (tokens.page, tokens.stream))(long_then_literals(rng))),
        ("mixed", lambda: (lambda tokens: (tokens.page, tokens.stream))(mixed(rng))),
    ]
    for name, make in sources:
        for pacing in ("paced", "random", "flood"):
            page, stream = make()
            passes.add("%s-%s" % (name, pacing), page, stream, pacing=pacing)

    # Add both worst cases of the decompressor's pace with a full queue
    for name, make in [("clash-bank", lambda: clash_matches(rng, False)), ("clash-pair", lambda: clash_matches(rng, True)),
                       ("dense", lambda: dense_matches(rng))]:
        for _ in range(2):
            tokens = make()
            passes.add(name + "-steady", tokens.page, tokens.stream, pacing="flood")
            passes.add(name + "-steady-paced", tokens.page, tokens.stream, pacing="paced")

    # Add token pairs that reach the parser with the slots empty
    for _ in range(2):
        tokens = spaced_matches(rng)
        passes.add("spaced-pairs", tokens.page, tokens.stream, pacing="pairs")

    # Add corrupted streams and references
    for name, make in sources[2:]:
        page, stream = make()
        flipped = bytearray(stream)
        flipped[rng.randrange(len(flipped))] ^= 1 << rng.randrange(8)
        passes.add(name + "-flip", page, flipped)
        header = bytearray(stream)
        header[0] |= 0x10 << rng.randrange(3)
        passes.add(name + "-literal-header", page, header)
        passes.add(name + "-cut", page, stream[:-rng.randint(1, 3)])
        passes.add(name + "-extra", page, stream + literal_token(b"x"))
        passes.add(name + "-empty", page, b"")
        for mask in (1, 2, 3):
            passes.add("%s-inject%d" % (name, mask), page, stream, inject=mask)
            passes.add("%s-inject%d-split" % (name, mask), page, stream, inject=mask, first_chunk=1)
        reference = bytearray(page)
        reference[rng.randrange(PAGE)] ^= 0x80
        passes.add(name + "-reference", page, stream, reference=reference)

    # Add format errors that a lenient decoder would rebuild into the reference
    zero = bytes(PAGE)
    passes.add("zero-before-stale", zero, model(zero))
    stale = bytearray(match_token(4, 1))
    left = PAGE - 4
    while left > 0:
        stale += match_token(min(259, left), 1)
        left -= min(259, left)
    passes.add("offset-beyond", zero, stale)
    long_length = bytearray(literal_token(b"\0"))
    left = PAGE - 1
    while left > 0:
        length = min(260, left)
        long_length += bytes([0xF0, 1, length - 11]) if length > 10 else match_token(length, 1)
        left -= length
    passes.add("long-length-249", zero, long_length)
    offset_zero = bytearray(long_length[:2])
    left = PAGE - 1
    while left > 0:
        offset_zero += match_token(min(259, left), 1)
        left -= min(259, left)
    offset_zero[3] = 0
    passes.add("offset-zero", zero, offset_zero)
    past = bytearray(model(zero))
    past[-1] += 1
    passes.add("past-4096", zero, past)
    short = bytearray(model(zero))
    short[-1] -= 1
    passes.add("before-4096", zero, short)

    # Add reference streams one word short and one word long, each followed by a good pass
    for words in (WORDS - 1, WORDS + 1):
        page, stream = sources[6][1]()
        passes.add("reference-%d-words" % words, page, stream, ref_words=words)
        page, stream = sources[6][1]()
        passes.add("after-%d-words" % words, page, stream)

    # Add packer-paced passes back to back, some failing early, which must never stall the packer
    for name, make in sources[3:]:
        page, stream = make()
        passes.add(name + "-inject1-paced", page, stream, inject=1, pacing="paced")
        page, stream = make()
        passes.add(name + "-after-inject-paced", page, stream, pacing="paced")
        page, stream = make()
        passes.add(name + "-paced", page, stream, pacing="paced")

    # Add flushes in the middle of a pass, each followed by a good pass
    for name, make in sources[4:]:
        page, stream = make()
        passes.add(name + "-flushed", page, stream, flush_at=rng.randint(1, 60))
        page, stream = make()
        passes.add(name + "-after-flush", page, stream)
    return passes


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("folder")
    parser.add_argument("--seed", type=int, default=1)
    arguments = parser.parse_args()
    passes = build(random.Random(arguments.seed))
    passes.write(arguments.folder)
    good = sum(1 for item in passes.items if item["expect"])
    print("make_vectors: %d passes, %d of them expected to match, in %s" % (len(passes.items), good, arguments.folder))


if __name__ == "__main__":
    main()
