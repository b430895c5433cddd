================================================
Padding hold and cluster scan chains by gate
================================================

The input slice was changed to hold a page's first beat at the pins while a
short page ahead of it is padded (commits 02bff46 and 3124627, design review
findings H2 and P1 to P4). The cluster was then laid out again at 1.111 ns.
The engine's layout is that of release 1.1.1, and its stages were found up
to date by content.

Testbench and unit benches
==========================

The locked testbench passed 16 of 16 items at both grades on the new slice
(``signoff run signoff/cluster.toml --only bench`` and the same for
``cluster_900``), with all four throughput figures at 16.0 bytes a cycle.
The case of seven full pages, two one-beat pages and a page of literal runs
gave these latencies, counted from the first accepted beat:

.. list-table:: Short-pages case, worst page
   :header-rows: 1

   * - Slice
     - 1.25 ns
     - 1.111 ns
   * - release 1.1.1
     - 2,112 cycles (page 9)
     - 2,112 cycles (page 9)
   * - padding hold
     - 1,602 cycles (page 9)
     - 1,602 cycles (page 9)

The slice's unit bench passes with seeds 1 to 3 (706,214 to 709,364 checks),
and a copy of the slice without the padding hold fails its padding-hold
check 1,457 times. A short page costs 257 input cycles.

Global route overflow in the centre column
==========================================

The first layout of the new RTL stopped at global route with one gcell
edge a track over its adjusted capacity, at x 192.7 um, y 115.7 um, in the
centre column just below the top of the south buffer groups::

  violation type: Vertical congestion
  comment: capacity:18 usage:19 congestion:1
  bbox = (192.6600, 115.7100) - (193.2300, 116.2800) on Layer -

The first route had no overflow. The edge went over after the repairs at
global route, which added 3,891 hold buffers. The nets through the edge were
the emitter's long read nets from the north buffer groups and the staging
write queue of buffer 3 with its hold buffers. Two trials that were not
committed kept the overflow: padding the staging write queues by a site a
side (2,986 hold buffers, the edge moved by half a micron) and 50 rounds for
the reroute after the repairs (the same edge). The review's ready-term change
then gave two edges over in the same region.

Most of those hold buffers sat on scan inputs. Counted on the global route
database of commit 3124627, chain links between flops behind two different
clock gates carried 3,611 of the 4,432 buffers on scan inputs, and 1,865 of
them stood in the centre column. One such path, at FF::

  u_stage.g_ram[0].g_entry[1].data[91] (gate of entry 1, clock at 246.7 ps)
  -> hold17476 -> u_stage.g_ram[0].g_entry[3].data[117]/SI (gate of entry 3, 286.2 ps)
  slack 24.0 ps with the buffer

The chains were stitched in a serpentine over the whole die, so that
neighbouring flops of different staging entries alternated along a chain.
The cluster's chains now keep each clock gate's flops together (47 groups on
``clk_core``), in the serpentine order inside each group (commit a2f289f).

The tree's setup repair also took the buffers off ``s_axis_tvalid`` and
``s_axis_tlast``, so the sign-off run of a2f289f failed its electrical check
(``port_buffers: 2 ports meet logic with no buffer or pad between``).
Keeping every port buffer from the tree on (1,026 cells, not committed) left
the tree stage at -36.9 ps and three edges over under staging buffer 2. The
global route stage now puts a buffer back on each input whose net meets
logic and keeps it (commit f6f89c0), which touched only those two ports.

.. list-table:: Cluster layout at 1.111 ns, flow's SS figures
   :header-rows: 1

   * - Layout
     - Hold buffers at global route
     - Setup at global route
     - Overflow
     - Setup after the ECO
     - Hold after the ECO
   * - release 1.1.1 (3910d8a)
     - 3,189
     - ..
     - 0
     - +86.8 ps
     - +12.3 ps
   * - new slice (02bff46)
     - 3,891
     - +51.7 ps
     - 1 edge
     - ..
     - ..
   * - ready term apart (3124627)
     - 3,141
     - +62.8 ps
     - 2 edges
     - ..
     - ..
   * - chains by gate (a2f289f)
     - 1,987
     - +83.0 ps
     - 0
     - +29.6 ps
     - +12.2 ps
   * - input buffers put back (f6f89c0)
     - 1,987
     - +82.4 ps
     - 0
     - +30.9 ps
     - +12.6 ps

The ECO after routing found 21 slew violations and 56 long wires and
buffered 820 nets, and the staging ring's tag to the write queue of buffer 2
became the worst path (+41.5 ps in sign-off at 1.111 ns). The ECO's hold
repair added 169 buffers, against 2,114 in release 1.1.1.

Path classes of the new layout (``make path-classes-cluster`` on the SS
parasitics of the ``cluster_900`` sign-off run, 1.111 ns), no endpoint below
zero::

  class                               worst ps   < 0 depth  LVT  RVT SLVT  worst path
  emitter                                 42.1     0    17    2   15    0  u_stage.g_ring[2].tag[0]$_DFF_P_/QN -> u_stage.g_ram[2].g_entry[3].data[58]$_DFF_P_/D
  engine boundary                         68.2     0     9    7    0    0  u_engine2/scan_out[2] -> scan_out[10]
  AXI input                               87.2     0    10    6    0    4  s_axis_tvalid -> u_axis_in.ready_q$_SDFF_PP0_/D
  AXI output                             108.1     0     7    2    4    0  u_emit.m_axis_tvalid$_SDFFE_PP0P_/QN -> m_axis_tvalid
  page buffers                           123.5     0    17    0   17    0  g_pagebuf[3].u_pagebuf.list_tag[1][0]$_DFFE_PP_/QN -> u_stage.committed[3][8]$_SDFFE_PP0P_/D
  verdict queues and staging rings       141.7     0    19    5   14    0  g_verdict[2].u_verdict.queue_free[0]$_SDFFE_PP0P_/QN -> u_stage.g_ring[2].bulk[8]$_SDFF_PP0_/D

The AXI input path from ``s_axis_tvalid`` to the slice's ready register,
through the buffer put back at its pin, has +87.2 ps, against +104.6 ps on
the layout of release 1.1.1 (run record *Input hold for busy page buffers*).

Own checks on this layout
=========================

``make own-flat-timing-900 own-flat-timing`` passed::

  flat_timing: PASS: func setup 30.9 ps at SS, hold 10.2 ps at FF; ... engine port register skew 11.9 ps at SS and 12.1 ps at FF
  flat_timing: PASS: func setup 169.9 ps at SS, hold 10.2 ps at FF; ... engine port register skew 11.9 ps at SS and 12.1 ps at FF

The scan shift through all 20 chains of the cluster passed (``make
own-scan-shift-cluster``: chains 16 to 18 of 2,961 flops each, every bit as
expected). The cluster has 36,576 instances, 0.87% of them SLVT, and no withdrawn cell.

Sign-off of this layout
=======================

``signoff run signoff/cluster_900.toml -j 14 --record`` and the same for
``cluster`` on commit f6f89c0 passed 28 checks each and failed only
``levels``::

  FAIL  levels       0 of 1 items passed, 0 s
        fail cmp_engine: build/signoff/engine_900/report.json says PASS, but changed since: rtl/cluster/cl_axis_in.sv

The engine's reports came from runs before the slice's change, and the
engine configurations were not run again here, so the levels verdict is
left to the release run. The figures of these two runs are in the sign-off
table (``runs/signoff.csv``):

.. list-table::
   :header-rows: 1

   * - Configuration
     - Setup at SS
     - Hold at FF
     - Power at TT
   * - ``cluster_900``, release 1.1.1
     - +102.1 ps
     - +12.2 ps
     - 542.1 mW
   * - ``cluster_900``, f6f89c0
     - +42.9 ps
     - +12.6 ps
     - 541.8 mW
   * - ``cluster``, release 1.1.1
     - +241.1 ps
     - +12.2 ps
     - 506.2 mW
   * - ``cluster``, f6f89c0
     - +181.9 ps
     - +12.6 ps
     - 506.0 mW

Setup is lower than in release 1.1.1 because the ECO's slew repair put a
chain of buffers on the staging ring's tag net to the write queue of buffer
2, which is now the worst path, in the emitter class above.

