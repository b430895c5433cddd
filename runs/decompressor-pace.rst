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

Second attempt
--------------

The second design removes the cause instead of storing words around it. The
cut now takes an operation of up to 8 bytes from any rebuild position, so an
operation may run into the next output word, and it holds at most one copy
from more than 16 bytes back. A copy from 16 bytes back or less always lies in
the three history registers. The window reads of an operation are then at
most two neighbouring words, which lie in two banks, so the address stage
never splits an operation and every copy's source word is read once. A
4-byte match is one operation and one cycle wherever its source lies. An
operation that finishes a word compares the whole word with the reference and
shifts the history, and one that runs on writes the next word's bank in the
same cycle.

The parser takes a token only when the tokens that it already holds need
three cuts or fewer, counting ``ceil(n/8)`` cuts for a token of ``n`` bytes
and one for an end record. A cut runs every cycle in which the rebuild does
not wait for the reference, so a token's first byte is cut within three
cycles and reaches the output register within five. A pair parsed into empty
slots counts one cut more, because that cycle's cut has nothing to take. The
cluster bench found that case first (a token bound of 6 cycles on engine 3 in
the workload run), and the unit bench now holds a stream of such pairs.

.. list-table::
   :header-rows: 1

   * - Figure
     - Frozen
     - First attempt
     - Second attempt
   * - copies a cycle, every source in one bank (unit bench)
     - about 0.8
     - 0.99 to 1.0
     - 1.00 (601 in 601 and 600 in 600 cycles)
   * - copies a cycle, sources across a bank pair (unit bench)
     - not measured
     - 0.89 to 0.90
     - 1.00 (601 in 601 and 599 in 599 cycles)
   * - tokens a cycle, one-literal tokens and 4-byte matches (unit bench)
     - not measured
     - 1.70
     - 2.00 (1,452 in 726 cycles)
   * - longest token bound from the parser to the output register
     - not measured
     - 6 cycles
     - 5 cycles
   * - engine cells after synthesis
     - 33,583
     - 36,730 (+9.4%)
     - 33,678 (+0.28%)
   * - clock at 1,250 ps by the synthesis layout estimate
     - missed by 2 ps
     - not recorded
     - met with 4 ps to spare
   * - ``clash_bytes_per_cycle`` (cluster bench, workload run)
     - 12.371
     - not recorded
     - 16.000
   * - cluster bench runs that pass
     - 10 of 12
     - 5 of 12
     - 12 of 12

The unit bench figures come from the run without reference gaps. In the run
with 20% gaps the rebuild waits for reference words now and then (2, 4, 16
and 5 cycles in four of the six steady passes), and those cycles are counted
out as for the token bound. The lines from the cluster bench::

  FIGURE clash_bytes_per_cycle 16.000
  case clash_stream latency: 48 pages held to 2048 cycles, worst 1505 (page 1)
  case silence latency: 11 pages held to 2048 cycles, worst 2045 (page 20)
  engine: 33678 cells, 6557 of them registers; the clock of 1250 ps is met with 4 ps to spare

The design meets every figure that the attempt was asked for, at the unit
bench, the cluster bench and synthesis. The frozen design's worst estimated
path ran through the parser, and the new worst paths (queue head pointer,
slot length to the address stage, the rebuilt word to the reference compare)
are all within 4 to 8 ps of the period, so the margin is thin.

Not done
--------

No layout was run on the second design, so the engine's timing at SS rests on
the synthesis estimate, and the clash stream's latency in the silence run
(2,045 of 2,048 cycles) has little room. Gate-level simulation, coverage,
mutants and equivalence were not run on it before it was taken. The
packer's check that the compressor never stalls on a full token queue was
seen to fail on the frozen design, where it counted 1,008 stall cycles on each
engine in the clash stream and fired on the clash pages of the stalls and
silence runs, and on nothing else.

The second design is taken. Its layout, gate-level simulation, coverage,
mutants and equivalence come from the ``make signoff`` run from a clean
checkout of commit d37d8dc, which the record of that run gives.

Reference waits
---------------

Design review finding D1 showed that the second design still stalled its
rebuild whenever a finished word reached the compare before its reference
word. The token bound assertion left those cycles out. Counted with them, 10
tokens of the workload run reached the output register 6 or 7 cycles after
their parse (11 by the review's count), and the stalls, inject and framing runs had 1, 3 and 1 such
tokens. The reference stream lags the rebuild because the page buffer's
reference reads share the page's macro with the compress reads. In the
traces it then delivers about 4 words in 5 cycles, while the rebuild runs on
at up to one word a cycle behind a long match.

The finished words now go into a word queue of 5 entries
(``eng_decomp_words``), together with the end records, and the reference
compare, the frame check and the verdict work from the queue's head. A word
is written from the history register one cycle after its rebuild, so no entry
loads a net of the overlap loop, and the rebuild waits only while the queue
is full. A first version also let the next pass's words in behind the end
record of a failed pass. The unit bench then broke the bound, because that
end record waits for all of the pass's remaining reference words. The parser
now takes no token behind a failed pass's end record until that pass's
verdict. The token bound assertion counts every cycle.

The unit bench has a new run in which each pass's reference stream starts up
to 7 cycles after the pass opens (``REF_LAG``, 7 by default), and the bench
fails if the rebuild waits for room in the word queue. The run with 20%
random gaps is gone, because a reference stream slower than the rebuild fills
any finite queue on a flood-paced page. The figures come from
``signoff run signoff/cluster.toml --only design,bench`` (the after column
from ``build/so-bench-3``) and from ``make -C tests/unit/decomp test``. The
per-run bounds come from a copy of the engine RTL with a print of its trace
counters at the end of the run, built as the sign-off bench is built.

.. list-table::
   :header-rows: 1

   * - Figure
     - Second design
     - Word queue
   * - longest token bound, every cycle counted, workload run
     - 7 cycles (10 tokens over 5)
     - 5 cycles
   * - longest token bound, stalls, inject and framing runs
     - 6 cycles (1, 3 and 1 tokens over 5)
     - 5 cycles
   * - longest token bound, the other 8 runs
     - 5 cycles
     - 5 cycles
   * - rebuild cycles waiting, workload run (four engines)
     - 996, for reference words
     - 0, for room in the word queue
   * - word queue entries at most, every run
     - none
     - 5 of 5
   * - unit bench, reference stream up to 7 cycles late
     - bound 1,028 cycles, 598 assertion failures, 846 waits
     - bound 5 cycles, 0 waits, 4 entries at most
   * - engine cells after synthesis (worst estimated slack at 1,250 ps)
     - 33,678 (3.7 ps)
     - 33,973, +0.88% (1.0 ps)
   * - worst page latency, workload and clash stream (cycles)
     - 1,600 and 1,505
     - 1,602 and 1,507
   * - cluster bench runs that pass
     - 12 of 12
     - 12 of 12

The second design's unit bench figures were taken with its own assertion
changed to count every cycle. Most of its 1,028-cycle bound comes from the
tokens behind a failed pass, which now wait in the token queue. The lines
from the workload run::

  FIGURE input_bytes_per_cycle 16.000
  FIGURE cycles 22719
  FIGURE near_full_bytes_per_cycle 16.000
  FIGURE stored_bytes_per_cycle 16.000
  FIGURE clash_bytes_per_cycle 16.000

The verdict comes 2 cycles later than before, which moves every page's
latency by 2 cycles. The silence run's clash probe still ends at 2,045 of its
2,048 cycles, and its longest second pass at 2,628 of 3,172 (2,624 before).

The queue size rests on measurement. The queue is full at some point in every
cluster bench run and the rebuild never waits, so there is no entry to spare,
and no bound on the page buffer's lag has been derived from its RTL. Seeds 21
to 24 of the workload, stalls and inject runs, run on the same copy of the
RTL, give the same figures: a bound of 5 cycles, a full queue and no wait. In the
unit bench a start lag of 8 cycles makes the rebuild wait one cycle, and one
of 12 cycles breaks the token bound. Six entries would give one in hand, but
synthesis gave 34,643 cells for them, beyond the engine's room. The cell
count of the engine moves by about 100 cells from one small RTL change to the
next (34,075 and 33,973 for two forms of the same 5-entry queue), so the
+0.88% is one synthesis result, not a margin. The synthesis estimate meets
1,250 ps with 1.0 ps to spare, on a path through the fetch and select stages
that the change does not touch. No layout, gate-level simulation, coverage,
mutant draw or equivalence was run on this design.
