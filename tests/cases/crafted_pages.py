#!/usr/bin/env python3
# Keelback-CMP crafted test pages

import os
import random
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "model"))
import keelback

PAGE = keelback.PAGE_BYTES
SOURCE_BYTES = 1280
TRIES = 80
REPEAT_FROM = 3800
QUEUE_BYTES = 200
DESYNC_LAPS = 3
DESYNC_MATCHES = 6
DESYNC_LITERALS = 1024


# Split a packed stream into its tokens by page position
def tokens(packed):
    result = {}
    index = 0
    position = 0
    while index < len(packed) and position < PAGE:
        header = packed[index]
        if header & 0x80 == 0:
            length = (header & 15) + 1
            result[position] = ("literal", length, 0)
            index += 1 + length
        else:
            code = (header >> 4) & 7
            offset = ((header & 15) << 8) | packed[index + 1]
            length = packed[index + 2] + 11 if code == 7 else code + 4
            index += 3 if code == 7 else 2
            result[position] = ("match", length, offset)
        position += length
    return result


# Replay the lookups of every group that the prefix defines, lowest lane first per bank
def live_sources(prefix):
    table = {}
    for group in range((len(prefix) - 3) // 4):
        taken = 0
        for lane in range(4):
            p = 4 * group + lane
            if p + 3 >= len(prefix) or p > keelback.LAST_LOOKUP:
                break
            bucket = keelback.mix(int.from_bytes(prefix[p:p + 4], "little")) & 511
            if taken & (1 << (bucket & 3)):
                continue
            taken |= 1 << (bucket & 3)
            table[bucket] = p
    return sorted(table.values())


# Count the decompressor's address cycles for one output word
# A lane waits for the next cycle when its word shares a bank with another
# word or turn of an earlier lane in the same cycle.
def issue_cycles(lanes):
    start = 0
    cycles = 0
    while start < 8:
        last = 7
        for i in range(max(start, 1), 8):
            if i in lanes and any(j in lanes and lanes[i][0] & 3 == lanes[j][0] & 3 and lanes[i] != lanes[j]
                                  for j in range(start, i)):
                last = i - 1
                break
        cycles += 1
        start = last + 1
    return cycles


# Read a word in the bank of the match before, in another row, so each match takes its own cycle
def clash_rule(sources, p, q):
    before = sources.get(p - 1)
    return before is None or ((q >> 3) & 3 == (before >> 3) & 3 and q >> 3 != before >> 3)


# Read three different words in each output word, two of them in one bank, so a word takes two cycles
def spread_rule(sources, p, q):
    trial = dict(sources)
    trial.update({p + k: q + k for k in range(4)})
    word = p >> 3
    lanes = {o & 7: (s >> 3, (o - s) & 7) for o, s in trial.items() if o >> 3 == word}
    if 1 in lanes and lanes[1] == lanes[2]:
        return False
    if p & 7 == 6:
        return issue_cycles(lanes) == 2
    return issue_cycles(lanes) == 1


# Build random bytes, back-to-back 4-byte matches that the model confirms, and random bytes
def build_matches(mode, seed):
    generator = random.Random(seed)
    rule = clash_rule if mode == "clash" else spread_rule
    lane = 1 if mode == "clash" else 2
    end = PAGE - 35 if mode == "clash" else PAGE - 16

    # Start with random source bytes, padded up to the first match's lane
    page = bytearray(generator.randbytes(SOURCE_BYTES))
    while len(page) % 8 != lane:
        page.append(generator.getrandbits(8))
    start = len(page)
    sources = {}
    placed = []
    while len(page) + 4 <= end:
        p = len(page)
        options = [q for q in live_sources(bytes(page)) if q < p - 40 and rule(sources, p, q)]
        generator.shuffle(options)
        found = False
        for q in options[:TRIES]:
            trial = bytes(page) + page[q:q + 4]
            packed = keelback.compress_page(trial + generator.randbytes(PAGE - len(trial)), 1).packed
            found_tokens = tokens(packed)
            if found_tokens.get(p) != ("match", 4, p - q):
                continue
            if any(found_tokens.get(earlier) != ("match", 4, offset) for earlier, offset in placed[-3:]):
                continue
            page += page[q:q + 4]
            sources.update({p + k: q + k for k in range(4)})
            placed.append((p, p - q))
            found = True
            break
        if found and len(placed) % 100 == 0:
            print("crafted_pages: %d matches, page byte %d" % (len(placed), len(page)), file=sys.stderr)

        # Skip to the next word after a position that no source fits
        if not found:
            page.append(generator.getrandbits(8))
            while len(page) % 8 != lane:
                page.append(generator.getrandbits(8))
    page += generator.randbytes(PAGE - len(page))

    # Check the whole page once more
    found_tokens = tokens(keelback.compress_page(bytes(page), 1).packed)
    kept = sum(1 for p, offset in placed if found_tokens.get(p) == ("match", 4, offset))
    last = max(p + entry[1] for p, entry in found_tokens.items() if entry[0] == "match")
    print("crafted_pages: %s seed %d, %d of %d matches kept from byte %d, literals from byte %d"
          % (mode, seed, kept, len(placed), start, last), file=sys.stderr)
    if kept != len(placed):
        raise SystemExit("crafted_pages: the model no longer finds every match as placed")
    return bytes(page)


# Build random bytes behind one 4-byte match, so that the packed stream passes 255 words before it expands
def build_late(seed):
    generator = random.Random(seed)
    head = generator.randbytes(4)
    page = head + head + generator.randbytes(PAGE - 8)
    result = keelback.compress_page(page, 1)
    found_tokens = tokens(result.packed)

    # Find the packed length at each token's end
    total = 0
    ends = []
    for position in sorted(found_tokens):
        kind, length, offset = found_tokens[position]
        total += 1 + length if kind == "literal" else (3 if length > 10 else 2)
        ends.append(total)
    passed = [end for end in ends if 4080 < end < PAGE]
    print("crafted_pages: late seed %d, packed lengths %s between 255 words and the expansion"
          % (seed, passed), file=sys.stderr)
    if not result.expanded or not passed or found_tokens.get(4) != ("match", 4, 4):
        raise SystemExit("crafted_pages: the page does not expand after 255 words")
    return page


# Follow clash matches with a 3-byte pattern, so that long matches at offset 3 run through stalls
# The stalls leave empty groups inside the page, and the fetch then takes the
# match state from two groups back.
def build_repeat(seed):
    generator = random.Random(1000 + seed)
    fill = bytes(generator.sample(range(256), 3))
    page = build_matches("clash", seed)[:REPEAT_FROM]
    page += (fill * PAGE)[:PAGE - len(page)]
    found_tokens = tokens(keelback.compress_page(page, 1).packed)
    long_matches = [p for p, entry in found_tokens.items() if entry == ("match", 259, 3) and p >= REPEAT_FROM - 8]
    print("crafted_pages: repeat seed %d, pattern %s, 259-byte matches at offset 3 from bytes %s"
          % (seed, fill.hex(), sorted(long_matches)), file=sys.stderr)
    if not long_matches:
        raise SystemExit("crafted_pages: the pattern gives no long match at offset 3")
    return page


# Place long-match tokens in the literal bytes, where a flip of packed byte 0 makes the decompressor read them
# The flip turns the first literal header 0x0F into 0x0E, so the parse
# continues at packed byte 16 inside the literal tokens. Each 200-byte step
# through the stream holds the same token layout, so a parse that reads any
# of them still finds long matches. A short match moves the layout on by one
# byte where a real literal header (every 17th packed byte) would otherwise
# fall on a token header.
def desync_layout():
    blocked = {(-QUEUE_BYTES * lap) % 17 for lap in range(DESYNC_LAPS)}
    layout = []
    start = 16
    matches = 0
    while matches < DESYNC_MATCHES:
        if (start + 3) % 17 not in blocked or matches == DESYNC_MATCHES - 1:
            layout.append((start, 3))
            start += 3
            matches += 1
        else:
            layout.append((start, 2))
            start += 2
    return layout, start


# Parse a packed stream as the decompressor does, up to the first bad token
def parse_until_bad(stream):
    found = []
    index = 0
    position = 0
    while index + 2 < len(stream):
        header = stream[index]
        if header & 0x80 == 0:
            if header & 0x70:
                found.append((index, "bad", 0))
                return found
            length = (header & 15) + 1
            found.append((index, "literal", length))
            index += 1 + length
        else:
            code = (header >> 4) & 7
            offset = ((header & 15) << 8) | stream[index + 1]
            length = stream[index + 2] + 11 if code == 7 else code + 4
            if offset == 0 or offset > position or position + length > PAGE or length > keelback.MAX_MATCH:
                found.append((index, "bad", 0))
                return found
            found.append((index, "match", length))
            index += 3 if code == 7 else 2
        position += length
    return found


# Build random literals that hide long matches behind an injected flip, then a 3-byte pattern
def build_desync(seed):
    generator = random.Random(seed)
    layout, end = desync_layout()
    page = bytearray(generator.randbytes(DESYNC_LITERALS))

    # Write the tokens of each step over the literal bytes
    for lap in range(DESYNC_LAPS):
        shift = QUEUE_BYTES * lap
        for start, size in layout:
            if size == 3:
                values = [0xF0, generator.randint(1, 15), generator.randint(200, 248)]
            else:
                values = [0xE0, generator.randint(1, 15)]
            for k, value in enumerate(values):
                index = start + shift + k
                if index % 17:
                    page[index - index // 17 - 1] = value
        index = end + shift
        page[index - index // 17 - 1] = generator.randint(0x10, 0x7F)
    fill = generator.randbytes(3)
    page += (fill * PAGE)[:PAGE - len(page)]

    # Check the literal tokens and the parse of every step after the flip
    result = keelback.compress_page(bytes(page), 1)
    packed = result.packed
    headers = all(packed[17 * k] == 0x0F for k in range(DESYNC_LITERALS // 16))
    flipped = bytearray(packed)
    flipped[0] ^= 1
    expected = [size for start, size in layout]
    for lap in range(DESYNC_LAPS):
        view = flipped[:16] + flipped[16 + QUEUE_BYTES * lap:]
        found = parse_until_bad(view)
        sizes = [3 if entry[2] > 10 else 2 for entry in found[1:-1]]
        long_total = sum(entry[2] for entry in found[1:-1] if entry[2] > 10)
        print("crafted_pages: desync seed %d, step %d: %d tokens before a bad header at packed byte %d, "
              "%d bytes in long matches" % (seed, lap, len(found) - 2, found[-1][0], long_total), file=sys.stderr)
        if found[0] != (0, "literal", 15) or sizes != expected or found[-1][1] != "bad":
            raise SystemExit("crafted_pages: step %d does not parse as placed" % lap)
    verdict = keelback.verdict(packed, page, 1)
    print("crafted_pages: desync seed %d, packed length %d, verdict with the flip: %s"
          % (seed, result.packed_length, verdict), file=sys.stderr)
    if not headers or result.expanded or result.packed_length > keelback.LIMIT_RESET or verdict != "mismatch":
        raise SystemExit("crafted_pages: the page does not pack to literal tokens within the limit")
    return bytes(page)


def main(argv):
    if len(argv) != 3 or argv[1] not in ("clash", "spread", "late", "repeat", "desync"):
        print("usage: crafted_pages.py clash|spread|late|repeat|desync SEED", file=sys.stderr)
        return 2
    if argv[1] == "late":
        page = build_late(int(argv[2]))
    elif argv[1] == "repeat":
        page = build_repeat(int(argv[2]))
    elif argv[1] == "desync":
        page = build_desync(int(argv[2]))
    else:
        page = build_matches(argv[1], int(argv[2]))
    print(page.hex())
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
