=====================================
Decompressor pace on clashing copies
=====================================

The clash stream of the workload run (48 crafted pages of back-to-back 4-byte
matches whose sources lie in one window bank, on all four engines) was run on
the frozen decompressor and on a first changed design. The figures come from
``signoff run signoff/cluster.toml --only design,bench`` and from the
decompressor's unit bench (``make -C tests/unit/decomp test``).

Cause
-----

The frozen decompressor cuts the head tokens into operations on one 8-byte
output word and reads the window words that each operation needs, one read a
bank and cycle. With every copy's source in one bank it serves about 0.8
copies a cycle, while the compressor sends one. The 200-byte token queue fills
after about 500 cycles of such a page and then stalls the compressor, 124
cycles a page. Every page of the stream is such a page, so each engine takes
about 1,150 cycles a page::

  FIGURE clash_bytes_per_cycle 12.371
  case clash_stream latency: 48 pages held to 2048 cycles, worst 3160 (page 20)

The silence run holds the probe that found the problem, two clash pages four
apart on engine 0. The second leaves 2,790 cycles after its first beat,
because it waits behind the first page's stalled pass.

First attempt
-------------

Each bank kept the word that its last read replaced in a 64-bit register, so
an operation could use two words a bank with one new read, and the parser took
a token only when the next cut reached it (commits cf52323 and fd74dde, kept
in the history and taken out again in 8c4a9df).

.. list-table::
   :header-rows: 1

   * - Figure
     - Frozen
     - First attempt
   * - copies a cycle, every source in one bank (unit bench)
     - about 0.8
     - 0.99 to 1.0
   * - copies a cycle, sources across a bank pair (unit bench)
     - not measured
     - 0.89 to 0.90
   * - tokens a cycle, one-literal tokens and 4-byte matches (unit bench)
     - not measured
     - 1.70
   * - longest token bound from the parser to the output register
     - not measured
     - 6 cycles, over the 5 required
   * - engine cells after synthesis
     - 33,583
     - 36,730 (+9.4%)
   * - cluster bench runs that pass
     - 10 of 12
     - 5 of 12 (the token-bound assertion stops the rest)

The attempt was not taken. It broke the token bound, which the requirements
fix at 5 cycles, and its cells do not fit the engine's frozen outline, which
leaves room for about 3% more. An operation whose copies need three issues
costs two more cycles, and a read for the next output word cannot be issued
ahead of the current one, which is why a bank pair stays near 0.9.

Not done
--------

No second or third design was tried in this release, so the clash stream's
rate stays open (``decompressor_rate`` in the pending list) with the frozen
design's figure. The next design should issue the window reads of copies
several tokens ahead of the cut and schedule them over the four banks, so
that a read never waits for the output word that it serves.
