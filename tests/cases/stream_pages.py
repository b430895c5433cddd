#!/usr/bin/env python3
# Keelback-CMP throughput stream cases

import json
import multiprocessing
import os
import random
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, os.path.join(HERE, "..", "..", "model"))
sys.path.insert(0, HERE)
import crafted_pages
import keelback

PAGE = keelback.PAGE_BYTES
STREAM_PAGES = 48
CANDIDATES = 1
LIMIT_WORDS = keelback.PAGE_BYTES * 7 // 8 // 16


def packed_words(page):
    result = keelback.compress_page(page, CANDIDATES)
    if result.expanded:
        return PAGE // 16 + 1
    return (result.packed_length + 15) // 16


# Join random bytes and a repeated 4-byte pattern at a split that packs to the given words
# With the random bytes first, the pass writes its words at the packer's full
# rate from its first group, while the previous page's words are still in the
# ring. With the pattern first, the words come at the end of the pass, just
# before the verdict.
def near_full_page(generator, words, noise_first):
    noise = generator.randbytes(PAGE)
    pattern = generator.randbytes(4) * (PAGE // 4)

    def build(split):
        if noise_first:
            return noise[:split] + pattern[:PAGE - split]
        return pattern[:PAGE - split] + noise[:split]

    # Bisect on the number of random bytes, which the packed length follows
    low, high = 0, PAGE
    while high - low > 1:
        middle = (low + high) // 2
        if packed_words(build(middle)) < words:
            low = middle
        else:
            high = middle
    for split in range(max(0, high - 24), min(PAGE, high + 24) + 1):
        page = build(split)
        if packed_words(page) == words:
            return page
    raise SystemExit("stream_pages: no split packs to %d words" % words)


def near_full_case(seed):
    generator = random.Random(seed)
    pages = []
    for index in range(STREAM_PAGES):

        # Draw three pages in five at or under the limit, the rest just over it
        if generator.random() < 0.6:
            words = generator.randint(LIMIT_WORDS - 15, LIMIT_WORDS)
        else:
            words = generator.randint(LIMIT_WORDS + 1, LIMIT_WORDS + 8)
        noise_first = index % 2 == 0
        page = near_full_page(generator, words, noise_first)
        print("stream_pages: near_full page %d packs to %d words, %s first"
              % (index, words, "random bytes" if noise_first else "pattern"), file=sys.stderr)
        pages.append({"kind": "bytes", "source": "stream_pages.py near_full, page %d, %d words" % (index, words),
                      "data": page.hex()})
    return pages


def stored_case(seed):
    pages = []
    for index in range(STREAM_PAGES):
        page = random.Random(seed * 1000 + index).randbytes(PAGE)
        if not keelback.compress_page(page, CANDIDATES).expanded:
            raise SystemExit("stream_pages: stored page %d does not expand" % index)
        pages.append({"kind": "random", "seed": seed * 1000 + index})
    return pages


def clash_page(seed):
    return crafted_pages.build_matches("clash", seed).hex()


def clash_case(seed, workers):
    seeds = [seed * 1000 + index for index in range(STREAM_PAGES)]
    with multiprocessing.Pool(workers) as pool:
        data = pool.map(clash_page, seeds)
    return [{"kind": "bytes", "source": "crafted_pages.py clash %d" % value, "data": page}
            for value, page in zip(seeds, data)]


def main(argv):
    if len(argv) not in (3, 4) or argv[1] not in ("near_full", "stored", "clash"):
        print("usage: stream_pages.py near_full|stored|clash CASE.json [WORKERS]", file=sys.stderr)
        return 2
    stream = argv[1]
    workers = int(argv[3]) if len(argv) == 4 else 4
    seed = {"near_full": 21, "stored": 22, "clash": 23}[stream]
    if stream == "near_full":
        pages = near_full_case(seed)
    elif stream == "stored":
        pages = stored_case(seed)
    else:
        pages = clash_case(seed, workers)
    case = {"source": "tests/cases/stream_pages.py %s" % stream, "candidates": CANDIDATES, "pages": pages}
    with open(argv[2], "w") as handle:
        handle.write("{\n  \"source\": %s,\n  \"candidates\": %d,\n  \"pages\": [\n" % (json.dumps(case["source"]),
                                                                                   CANDIDATES))
        handle.write(",\n".join("    " + json.dumps(page) for page in pages))
        handle.write("\n  ]\n}\n")
    print("stream_pages: wrote %d %s pages to %s" % (len(pages), stream, argv[2]), file=sys.stderr)
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
