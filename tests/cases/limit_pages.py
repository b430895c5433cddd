#!/usr/bin/env python3
# Keelback-CMP pages of a chosen packed length

import os
import random
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "model"))
import keelback

PAGE = keelback.PAGE_BYTES
SEEDS = 40
REACH = 48


# Random bytes up to the split, then a repeated 4-byte pattern. About 16
# literal bytes pack to 17, so the split moves the length by one byte.
def build(seed, split):
    generator = random.Random(4000 + seed)
    noise = generator.randbytes(PAGE)
    pattern = generator.randbytes(4) * (PAGE // 4)
    return noise[:split] + pattern[:PAGE - split]


def packed_length(page):
    return keelback.compress_page(page, 1).packed_length


# Step the split towards the length, then try the splits around it
def build_length(length, seed):
    for attempt in range(SEEDS):
        split = min(PAGE, length * 16 // 17)
        for _ in range(8):
            found = packed_length(build(seed + attempt, split))
            if found == length:
                return build(seed + attempt, split), seed + attempt, split
            split = max(0, min(PAGE, split + (length - found) * 16 // 17 or (1 if found < length else -1)))
        for step in range(1, REACH):
            for candidate in (split - step, split + step):
                if 0 <= candidate <= PAGE and packed_length(build(seed + attempt, candidate)) == length:
                    return build(seed + attempt, candidate), seed + attempt, candidate
        print("limit_pages: seed %d gives no page of %d bytes" % (seed + attempt, length), file=sys.stderr)
    raise SystemExit("limit_pages: no page packs to %d bytes" % length)


def main(argv):
    if len(argv) != 3:
        print("usage: limit_pages.py LENGTH SEED", file=sys.stderr)
        return 2
    length = int(argv[1])
    if not 1 <= length < PAGE:
        print("limit_pages: the length must be 1 to 4,095 bytes", file=sys.stderr)
        return 2

    # Check the page against the model at the reset limit
    page, seed, split = build_length(length, int(argv[2]))
    result = keelback.compress_page(page, 1)
    outcome = keelback.verdict(result.packed, page, 0, keelback.LIMIT_RESET)
    print("limit_pages: seed %d, split %d, packed length %d, verdict %s at the reset limit"
          % (seed, split, result.packed_length, outcome), file=sys.stderr)
    if result.packed_length != length or keelback.decode(result.packed) != page:
        raise SystemExit("limit_pages: the page does not round trip at %d bytes" % length)
    print(page.hex())
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
