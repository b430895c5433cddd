================================================
Throughput with pages that fill the staging ring
================================================

The second review's case S2 says that a page packing to nearly 4,096 bytes
takes the whole 256-word ring, so the next pass of its engine waits for the
page's words to leave. The workload run of the cluster testbench was run on
the RTL of commit 3ec53c5 with three page mixes of its own, built by the
reference model in a scratch folder (not committed), with ``m_axis_tready``
held high.

.. list-table::
   :header-rows: 1

   * - Pages
     - Packed words a page
     - Input bytes a cycle
   * - 32
     - 240
     - 16.000
   * - 32
     - 255
     - 16.000
   * - 64
     - 255
     - 15.977

Every page left exactly as the model predicted. The page buffers absorb the
engines' waits at first, and the rate starts to fall only after about eight
such pages an engine. Over 64 pages it stays above the 15.9 of the
specification. A longer run of such pages was not made, because the testbench
holds at most 32,640 beats, so the rate that a long stream of nearly full
pages settles at is not known. Case S2 stays open.
