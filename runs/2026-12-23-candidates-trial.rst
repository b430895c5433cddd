====================================================
Trial synthesis of the engine: candidates per bucket
====================================================

The engine was synthesized at the SS corner with the restricted libraries at
CANDIDATES 1, 2 and 4, on the RTL of commit aa5ddec (compressor and
decompressor complete, simulating against the reference model). The
specification asks for the value that comes nearest 24,000 cells per engine.

.. list-table::
   :header-rows: 1

   * - CANDIDATES
     - Cells
     - Registers
     - Cell area (um2)
     - SLVT
     - Withdrawn cells
   * - 1
     - 34,088
     - 6,567
     - 8,210
     - 11.3%
     - 0
   * - 2
     - 42,001
     - 7,433
     - 9,220
     - 10.6%
     - 0
   * - 4
     - 55,264
     - 8,901
     - 11,103
     - 11.8%
     - 0

All three met 1.25 ns by the synthesis tool's layout estimate, with 3 to 5 ps
to spare. The planned 24,000 cells were not reached at any value. The
decompressor alone is about 18,000 cells (a 200-byte token queue of about
5,400 cells and the rebuild merge of about 2,800), and the bucket valid bits
with their read and write logic about 4,800 at two candidates.

Decision: CANDIDATES is 1, the value nearest the plan. The throughput does not
depend on it, and the compression ratio falls a little. Every test vector was
generated again from the reference model with one candidate. The engine's
ceiling of 48,000 cells in the specification's limits holds at 1 and 2, and
not at 4.

Not run: placement at 1 and 4.
