==================================
Closure of both levels at 1.111 ns
==================================

The first attempt of the plan's order (Keelback-CMP design plan, section
Speed grade at 900 MHz) was Vt and sizing: both levels were synthesized
against the 900 MHz constraints, so that synthesis maps the long classes for
1.111 ns with the SLVT cells that it may use, and the layout's repair
(placement, clock tree, global route) sized against the same constraints.
The macros' clock lead, the band placement and the RTL stayed as released.
This attempt closed every path class at both levels, so no later step of the
order was needed, and the RTL, the bench, the model and the mutant draws are
unchanged.

Engine
======

Synthesis against 1.111 ns gave 34,933 cells (33,961 for 1.25 ns), and
its layout estimate put the worst path at -18 ps, against +1 ps at 800 MHz
for the release netlist. With the frozen outline the starting utilization
is 58.0% at the floorplan (57.0% at release 1.0), and 61% after the tree
and routing.

The first global route of that netlist had eight gcell edges one track over
capacity, all within 14 um by 4 um near the top of the decompressor's band
(x 64 to 78 um, y 134 to 138 um)::

  violation type: Vertical congestion
    comment: capacity:22 usage:23 congestion:1
    bbox = (72.3900, 136.8000) - (72.9600, 137.3700) on Layer -

The nets on those edges are the decompressor token queue's stored flops
(``u_decomp.u_queue.g_row[*].g_lane[*].stored``), their read multiplexers,
their scan links and the hold buffers on those links. The queue's read logic
is what synthesis widened for the parser class. Three runs followed, each
from the placement:

.. list-table::
   :header-rows: 1

   * - Placement
     - Global route setup at 1.111 ns
     - Edges over
   * - as released
     - +21.7 ps
     - 8
   * - routability-driven global placement
     - +21.7 ps (byte-equal placement: the placer saw no congestion to act on)
     - 8
   * - queue flops padded by one site a side
     - +5.4 ps
     - 2
   * - queue flops padded by two sites a side
     - +28.1 ps
     - 0

The two-site padding (``padded_cells`` in the engine settings) was kept.
The routed layout had no router marker and came out at +34.2 ps setup and
+10.2 ps hold in the flow's final report, against +40.1 ps and +10.6 ps for
release 1.0 at 1.25 ns. The layout is the same at 6 and at 8 threads (equal
DEF checksums of the placement and of the final layout).

Cell report of the routed engine (``build/pnr/engine/final_cells.txt``)::

  Vt               instances    share
  LVT                   8414   21.14%
  RVT                  24729   62.12%
  SLVT                  6651   16.71%
  other                   12    0.03%
  total                39806

  cell_report: PASS: 39806 instances, SLVT 16.71%, withdrawn 0

SLVT rose from 6.9% to 16.7% of the instances, under the 28% cap.

Cluster
=======

The cluster was synthesized against its 900 MHz constraints (26,290 cells,
26,188 at release 1.0) and laid out once, with the 900 MHz engine's views.
The flow's final report gave +67.5 ps setup and +12.4 ps hold, and the tree
left the engines' port registers within 18.0 ps of the cluster's at both
corners on the placement's estimate. The cluster's own SLVT share is 1.0%.

Path classes before and after
=============================

Setup slack at SS against the 900 MHz constraints, from ``make
path-classes-engine`` and ``path-classes-cluster`` on the sign-off runs'
SS parasitics, before on the release 1.0 layouts and after on this one.
Depth and Vt are those of the worst path.

.. list-table:: Engine
   :header-rows: 1

   * - Class
     - Before
     - After
     - Worst path after (depth, SLVT cells)
   * - decompressor address and slot
     - -89.6 ps (251 endpoints below zero)
     - +39.9 ps
     - ``slot_count[1]`` to ``addr_byte[6][0]`` (35, 28)
   * - decompressor parser
     - -84.1 ps (364)
     - +42.3 ps
     - ``u_queue.head_row[1]`` to ``u_queue.head_row[2]`` (40, 34)
   * - packer
     - -56.2 ps (46)
     - +48.8 ps
     - ``u_packer.held_count[0]`` to ``u_packer.room`` (34, 24)
   * - select
     - -59.8 ps (55)
     - +79.0 ps
     - ``u_select.length[0]`` to ``u_select.running`` (28, 20)
   * - fetch address
     - -44.6 ps (28)
     - +94.8 ps
     - ``u_fetch.request_position[0][4]`` to a window macro's address (23, 14)
   * - candidate from the window macros
     - -20.2 ps
     - +97.5 ps
     - window read to ``u_select.running`` (20, 8)
   * - bucket and fetch
     - -38.4 ps (4)
     - +134.2 ps
     - ``u_hash.hash_bucket[9]`` to ``u_bucket.read_bypass[2]`` (25, 14)
   * - decompressor word queue
     - +101.3 ps
     - +209.7 ps
     - ``u_words.read_index[0]`` to ``u_refbuf.ref_ready`` (15, 2)

.. list-table:: Cluster
   :header-rows: 1

   * - Class
     - Before
     - After
     - Worst path after (depth, SLVT cells)
   * - engine boundary, with the southern engines' scan pins
     - -87.9 ps (9 endpoints below zero)
     - +71.1 ps
     - ``u_engine2/scan_out[1]`` to ``scan_out[9]`` (9, 0)
   * - AXI input
     - -49.5 ps (17)
     - +64.8 ps
     - ``m_axis_tready`` to ``u_emit.fifo_count[2]`` (9, 4)
   * - verdict queues and staging rings
     - -32.0 ps (3)
     - +112.5 ps
     - ``g_verdict[0].u_verdict.queue_emit[0]`` to ``u_emit.words[6]`` (16, 1)
   * - page buffers
     - -8.1 ps (1)
     - +190.3 ps
     - ``g_pagebuf[2].u_pagebuf.list_tag[1][1]`` to ``u_stage.committed[2][8]`` (17, 0)
   * - emitter
     - +55.6 ps
     - +81.2 ps
     - ``u_stage.g_ring[3].tag[1]`` to a staging entry (16, 2)
   * - AXI output
     - +132.2 ps
     - +163.4 ps
     - ``u_axis_in.ready_q`` to ``s_axis_tready`` (6, 0)
   * - spine
     - +309.3 ps
     - +169.7 ps
     - ``u_axis_in.pad_active`` to ``u_distrib.bus_data[117]`` (12, 0)

The spine's worst path moved to the pad marker's fan-out into the input
bus and keeps 170 ps; why it lost slack was not analysed. The scan pins
of the southern engines closed through the repair's buffering of their long
wires, with the func-mode scan budget of 500 ps unchanged.

Sign-off runs of the layout
===========================

The build of commit 7c2133f (``make handoff layout-pictures PNR_THREADS=8``
in a build folder emptied first) was signed off with ``signoff run
signoff/NAME.toml --record``, one configuration after the other, and the
own checks ran with ``make -k own-signoff``. The record runs wrote the
figures into ``runs/signoff.csv``.

.. list-table::
   :header-rows: 1

   * - Configuration
     - Verdict
     - Setup at SS
     - Hold at FF
     - Power at TT
   * - ``engine``
     - SIGNOFF PASS, 28 passed
     - +181.4 ps
     - +9.6 ps
     - 102.0 mW
   * - ``cluster``
     - SIGNOFF PASS, 29 passed
     - +204.2 ps
     - +12.4 ps
     - 506.2 mW
   * - ``engine_900``
     - SIGNOFF FAIL, 24 passed; bench, coverage, mutants and gatesim fail
       (the pending rows were written while it ran)
     - +42.4 ps
     - +9.6 ps
     - 109.9 mW
   * - ``cluster_900``
     - SIGNOFF OPEN, 24 passed; bench, coverage, mutants, gatesim and levels
       open under ``signoff/pending``
     - +65.2 ps
     - +12.4 ps
     - 542.0 mW

Every own check passed, flat timing among them::

  flat_timing: PASS: func setup 173.2 ps at SS, hold 10.2 ps at FF; shift setup 523.1 ps at SS, hold 10.2 ps at FF; engine port register skew 10.6 ps at SS and 15.5 ps at FF
  flat_timing: PASS: func setup 34.2 ps at SS, hold 10.2 ps at FF; shift setup 523.1 ps at SS, hold 10.2 ps at FF; engine port register skew 10.6 ps at SS and 15.5 ps at FF

The first line is the 800 MHz constraints, the second the 900 MHz ones.

The silence run at 900 MHz
--------------------------

Timing closed at both grades, but one testbench run fails at 900 MHz, on
the same RTL and layout that pass at 800 MHz::

  fail run/test=silence,seed=4: BENCH FAIL: 1 faults in run silence, after: [10650000] ERROR page 20 left 2049 cycles after its first beat, bound 2048

The gate simulations of that run fail alike on both netlists, and the
coverage and mutant checks stop on it, since they need every run to pass.
The sign-off's bench binary was replayed at other periods (``+period_ns``),
with this worst latency of the bounded pages::

  period ns     1.25   1.2    1.15   1.111  1.1    1.0    0.9
  page 20       2045   2042   2047   2049   2053   2057   2072

A copy of the testbench outside the repository, with one line added to
print each page's cycles, showed where the cycle goes (core cycles from the
run's start):

.. list-table::
   :header-rows: 1

   * - Page
     - First beat, 800 / 900 MHz
     - Last beat out, 800 / 900 MHz
     - Latency, 800 / 900 MHz
   * - 12 (injected, second pass)
     - 4967 / 4980
     - 7595 / 7608
     - 2628 / 2628
   * - 16 (engine 0)
     - 5991 / 6004
     - 8541 / 8554
     - 2550 / 2550
   * - 19
     - 7192 / 7196
     - 9242 / 9251
     - 2050 / 2055
   * - 20 (engine 0)
     - 7520 / 7529
     - 9565 / 9578
     - 2045 / 2049

The case writes ``INJECT`` before pages 10, 11 and 12 while the input
waits, and each write takes the same time in the 100 MHz register domain,
about four core cycles more at 900 MHz. The three writes move engine 0's
schedule 13 cycles later, from page 12 on, while page 20's first beat, which
waits for page 12's page buffer, comes only 9 cycles later, and the
difference lands in page 20's latency. Page 20 is the eighth page after
page 12's second pass, outside the seven pages that the testbench lets share
a second pass's allowance, and at 800 MHz it has 3 cycles in hand.

The testbench and the RTL stay as released for this job, so the miss is
listed in ``signoff/pending`` under each 900 MHz check that it fails, and
the 900 MHz grade is not signed off. No RTL change was tried for it.

The IR drop at TT on each grade's workload power is 0.31% (engine) and 0.98%
(cluster) at 800 MHz, and 0.34% and 1.05% at 900 MHz, within the 0.5% and
2.5% shares.
