#!/usr/bin/env python3
"""Decompressor unit test vectors for end records ahead of the reference stream."""

import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import make_vectors  # noqa: E402

WORDS = make_vectors.WORDS


# Cut a well-formed stream after its last token that ends at or before a page position
def cut_stream(stream, position):
    length = 0
    for size, end in make_vectors.token_ends(stream):
        if end > position:
            break
        length += size
    return stream[:length]


def main():
    rng = random.Random(11)
    passes = make_vectors.Passes(rng)

    # Warm up with a good packer-paced page
    page = make_vectors.random_bytes(rng, make_vectors.PAGE)
    passes.add("warm-paced", page, make_vectors.keelback.compress_page(page).packed, pacing="paced")

    # Send a reference stream two words long, so that the end record meets a word that is not the last
    tokens = make_vectors.mixed(rng)
    passes.add("reference-%d-words" % (WORDS + 2), tokens.page, tokens.stream, ref_words=WORDS + 2)
    tokens = make_vectors.mixed(rng)
    passes.add("after-%d-words" % (WORDS + 2), tokens.page, tokens.stream)

    # End well-formed streams two words or more short, so that the end record waits for the rest of the reference
    for position, pacing in ((3500, "random"), (2000, "flood"), (4080, "paced")):
        tokens = make_vectors.mixed(rng)
        stream = cut_stream(tokens.stream, position)
        passes.add("short-%d-%s" % (position, pacing), tokens.page, stream, pacing=pacing)
        tokens = make_vectors.mixed(rng)
        passes.add("after-short-%d" % position, tokens.page, tokens.stream)

    # Check that the model fails every directed pass and passes the others
    for item in passes.items:
        if item["expect"] != item["name"].startswith(("warm", "after")):
            sys.exit("end vectors: the model gives pass %s the wrong verdict" % item["name"])
    passes.write(sys.argv[1])
    print("end vectors: %d passes in %s" % (len(passes.items), sys.argv[1]))


if __name__ == "__main__":
    main()
