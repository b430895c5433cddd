======================================================
Token bound and queue stall on the frozen decompressor
======================================================

Two checks were added to the frozen engine after the freeze, for review
finding C1 and for the specification's token bound. The packer asserts that
the compressor never stalls on a full token queue, outside a flush and the
cycle after a reset or flush (``token_queue_stall``). The decompressor stamps
every token in the first cycle in which it stands whole at the queue head
before the parser, carries the stamp with the token's first byte through the
slots, the cut and the address stage, and asserts that the byte is loaded into
the output register within 5 cycles (``token_bound``). Cycles in which the
rebuild waits for a reference word are left out, and the count ends at the
cycle whose edge loads the register. At the end of a run each decompressor
prints its longest bound, its longest queue wait and the wait and bound of a
token straight behind a 259-byte match.

Both checks stand under ``ifndef SYNTHESIS``. Synthesis of the engine wrote
the same netlist byte for byte as for the frozen RTL (``cmp`` of
``cmp_engine.v``, 33,583 cells, area 8,174.615 um2), and the register record is
unchanged. The sign-off design check passes 14 of 14 items, and the reading
that the mutants are drawn from does not see the tracking registers.

Results
-------

The figures come from the decompressor's unit bench
(``make -C tests/unit/decomp test``) and from the cluster bench built by
``signoff run signoff/cluster.toml --only bench``. The sign-off run stops each
bench run at its first failed assertion, so every run was repeated with the
same build and a high error limit to count all failures.

.. list-table::
   :header-rows: 1

   * - Run
     - Stall cycles (engines)
     - Bound from the parser
     - Bound from the cut
     - Queue wait
     - Bound failures
   * - unit bench, reference gaps
     - not in the bench
     - 103
     - 4
     - 1,023
     - 5,715
   * - unit bench, no gaps
     - not in the bench
     - 103
     - 4
     - 1,023
     - 5,423
   * - workload
     - 1,008 each (0 to 3)
     - 36
     - 4
     - 119
     - 33,916
   * - stalls
     - 63 to 71 each (0 to 3)
     - 39
     - 4
     - 119
     - 2,660
   * - silence
     - 252 and 98 (0 and 1)
     - 34
     - 4
     - 119
     - 2,837
   * - inject, framing, storeall, core_reset, reg_reset, reset_min (3), reset_sweep
     - 0
     - 34 to 36
     - 2 to 4
     - 1 to 29
     - 25 to 102

Every queue stall lies in a page of clashing copies: the clash stream of the
workload run (cycles 56,697 to 72,804), the ``repeat`` pages 33 to 36 of the
stalls run (cycles 22,407 to 23,799) and the clash pages of the silence run
(cycles 4,557 to 9,961). They are the known shortfall of the decompressor's
pace (``decompressor_rate``).

The token bound fails in every run. From the cut to the output register a
token takes 2 to 4 cycles, and the rest is spent in the six slots between the
parser and the cut. The parser takes up to five tokens ahead of the cut, and
the cut takes at most 8 output bytes a cycle, so a token parsed behind a
259-byte match waits about 33 cycles, and one behind a few literal tokens
waits 1 to 4. This is the frozen design's behaviour, not a fault of the
tracking, so the bound holds only when counted from the head of the slots.
On the engines that saw no token behind a 259-byte match, the longest bound
from the parser was 5 or 6 cycles.

Tracking fix
------------

The first version stamped a chunk's bytes only when ``tok_ready`` was high and
gave negative queue waits. The queue takes every chunk that the packer offers,
because ready only stops the packer a cycle later and the queue keeps room for
that chunk, so the bytes are now stamped on ``tok_valid`` alone.

Checks seen to fail
-------------------

The stall check fails on the clash pages above. With the bound set to 2
cycles (not committed) the unit bench failed on the first token, which took 3
cycles, and on 42,265 of 42,321 tokens.

Not checked
-----------

The checks were not run on a gate-level netlist, since synthesis does not see
them. The bench was run at one seed a case.
