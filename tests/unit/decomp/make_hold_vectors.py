#!/usr/bin/env python3
"""Decompressor unit test vectors for the parser hold after a token error."""

import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import make_vectors  # noqa: E402


# Make a page of zeros with a few scattered bytes of 1 to 15
def sparse_page(seed):
    rng = random.Random(seed)
    page = bytearray(make_vectors.PAGE)
    for _ in range(rng.randint(5, 60)):
        page[rng.randrange(make_vectors.PAGE)] = rng.randrange(1, 16)
    return bytes(page)


def packed(page):
    return make_vectors.keelback.compress_page(page, 1).packed


def main():
    rng = random.Random(5)
    passes = make_vectors.Passes(rng)

    # Warm up with packer-paced random pages
    for index in range(2):
        page = make_vectors.random_bytes(rng, make_vectors.PAGE)
        passes.add("warm-%d-paced" % index, page, packed(page), pacing="paced")

    # Inject the sparse page, whose flipped header parses to the end of the pass
    sparse = sparse_page(13)
    passes.add("sparse-inject1-paced", sparse, packed(sparse), inject=1, pacing="paced")

    # Follow with packer-paced random pages, which must not stall the packer
    for index in range(3):
        page = make_vectors.random_bytes(rng, make_vectors.PAGE)
        passes.add("random-%d-after-paced" % index, page, packed(page), pacing="paced")

    passes.write(sys.argv[1])
    print("hold vectors: 6 passes in %s" % sys.argv[1])


if __name__ == "__main__":
    main()
