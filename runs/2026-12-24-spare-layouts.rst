=====================================
Spare cells in both levels' layouts
=====================================

Release 1.2 puts groups of spare cells into both levels' base layers. The
groups are inserted by ``flow/spares.tcl`` in the placement stage, after the
scan stitch and before detailed placement, and every placed standard cell
must lie within 25 um of an unused spare of each function, as the own
layout report (``make own-layout-engine own-layout-cluster``) measures on the
finished DEF. Both levels were laid out again with ``make handoff
PNR_THREADS=8``. The engine came out right at the first run. The cluster
took four runs, each judged by the own layout report on the routed layout.

Runs
====

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Reach at placement (bands, strips)
     - Groups
     - Farthest cell from an unused spare
     - Setup, hold at 1.111 ns (flow's final report)
   * - 1
     - engine
     - 21 um, 24 um
     - 37 (22 for the reach, 15 for the 2% count)
     - 22.19 um (AO22), pass
     - +20.2 ps, +12.2 ps
   * - 1
     - cluster
     - 21 um, 24 um
     - 67
     - 34.18 um (``hold15836``), fail
     - +89.0 ps, +12.1 ps
   * - 2
     - cluster
     - 21 um, 24 um, and the signal pins
     - 68
     - 27.14 um (``clkbuf_6_2_0_clk_core``), fail
     - +79.9 ps, +12.5 ps
   * - 3
     - cluster
     - 18 um, 24 um, and the signal pins
     - 85
     - 25.13 um (``_30983_``), fail
     - +66.1 ps, +12.1 ps
   * - 4
     - cluster
     - 18 um, 22 um, and the signal pins, narrower groups
     - 86
     - 23.51 um (XOR2), pass
     - +70.3 ps, +12.1 ps

Run 1 covered only the cells that placement had placed. The report then
found 484 cells over 22 um from a group, nearly all of them input buffers
and hold buffers at the south edge, which the tree stage adds at every port
and beside the stream pins::

  layout_targets: spare NAND3 ... farthest cell 34.08 um away (hold15836), over 25 um

The stage now covers the signal pins as well, which added one group at the
stream pins. In run 2 a clock buffer that the tree put in the open spine
between the placed logic came 27.1 um from the nearest spare. The cluster's
reach in its bands was cut to 18 um, which keeps 7 um for such buffers, for
the group's own extent and for legalization (run 3, 85 groups). That left one
cell in the strip between two buffers, 25.13 um from a ``NAND3`` at the far
end of a group that stood one row high and 8 um wide beyond the strip's
end. Run 4 cut the strips' reach to 22 um, stood the cluster's groups in
rows of about 4 um so that they spread less, and takes out groups that other
groups make redundant (one of 85). The report then passed::

  layout_targets: spares: 1806 cells in 86 groups, 86 of them with the full mix of 21, 4.83% of 37355 standard-cell instances
  layout_targets: PASS: cluster final.def, die utilization 72.1%, row utilization 20.0%, ..., spares 4.83%, farthest cell 23.51 um from an unused XOR2
  layout_targets: PASS: engine final.def, utilization 62.2%, spares 1.78%, farthest cell 22.19 um from an unused AO22

The engine's layout of run 1 was rebuilt unchanged by the later versions of
the stage (same DEF, netlist, SPEF, GDS, LEF and Liberty checksums), since
its pins are all within reach and it had no redundant group. The cluster
needs 4.8% of its instances as spares, more than the plan's 2%, because its
logic is spread thinly over a spine with 20% row utilization. The engine's
2% count decides there.

Figures
=======

.. list-table::
   :header-rows: 1

   * - Figure
     - Engine, release 1.1.2
     - Engine, run 1
     - Cluster, release 1.1.2
     - Cluster, run 4
   * - Instances after routing (cell report)
     - 39,806
     - 41,473
     - 36,576
     - 37,371
   * - SLVT share
     - 16.71%
     - 18.40%
     - 0.87%
     - 0.73%
   * - Utilization
     - 58.0% floorplan, 61.0% routed
     - 58.0% floorplan, 62.2% routed
     - 20.3% of the rows
     - 20.0% of the rows
   * - Global route overflow, routing markers
     - 0, 0
     - 0, 0
     - 0, 0
     - 0, 0

The engine's SLVT share rose because timing repair of the new placement
chose more SLVT cells. The spares themselves are RVT.

Path classes
============

``make path-classes-engine path-classes-cluster`` on the flow's finished
layouts and parasitics at SS against the 900 MHz constraints. Before is the
layout of release 1.1.2 (a clean build of commit 18fe065), after is that of
the runs above.

Engine, before::

  class                               worst ps   < 0 depth  LVT  RVT SLVT
  decompressor address and slot           34.2     0    35    7    0   28
  decompressor parser                     35.9     0    40    6    0   34
  packer                                  42.2     0    34   10    0   24
  select                                  70.8     0    28    8    0   20
  other                                   79.8     0    17   10    2    5
  fetch address                           82.8     0    18   12    1    5
  candidate from the window macros        91.6     -    18    9    4    4
  bucket and fetch                       126.2     0    25   10    1   14
  decompressor word queue                195.4     0    18    4    4   10
  bucket read                            212.0     -    16   11    4    0
  decompressor window read               367.9     -     8    1    6    0

Engine, after::

  class                               worst ps   < 0 depth  LVT  RVT SLVT
  decompressor parser                     20.2     0    40    4    1   35
  decompressor address and slot           27.9     0    34    3    0   31
  packer                                  50.8     0    34   10    0   24
  select                                  72.3     0    31    6    1   24
  fetch address                           98.7     0    19    5    4   10
  other                                  114.5     0    21    5    0   16
  candidate from the window macros       122.1     -    16    4    5    6
  bucket and fetch                       125.9     0    25   10    1   14
  bucket read                            150.1     -    17    5   11    0
  decompressor word queue                206.1     0    15    7    6    2
  decompressor window read               356.7     -     8    0    7    0

Cluster, before::

  class                               worst ps   < 0 depth  LVT  RVT SLVT
  emitter                                 30.9     0    17    2   15    0
  engine boundary                         74.4     0     9    7    0    0
  AXI output                              86.3     0     7    2    4    0
  AXI input                               89.2     0    10    6    0    4
  page buffers                           117.5     0    17    0   17    0
  other                                  125.6     0     8    6    1    0
  verdict queues and staging rings       134.2     0    19    5   14    0
  spine                                  250.2     0    13    5    8    0
  page buffer read                       361.7     -     8    2    5    0
  staging buffer read                    367.2     -    10    0    9    0

Cluster, after::

  class                               worst ps   < 0 depth  LVT  RVT SLVT
  engine boundary                         70.1     0     9    7    0    0
  AXI input                               76.9     0    13    4    0    9
  verdict queues and staging rings        88.7     0    15    1   14    0
  emitter                                 95.6     0    11    1   10    0
  page buffers                           106.7     0    14    3   10    1
  AXI output                             165.7     0     5    2    2    0
  other                                  184.1     0    19    0   19    0
  spine                                  260.8     0    11    1   10    0
  page buffer read                       322.5     -     9    1    7    0
  staging buffer read                    420.4     -     7    1    5    0

The engine's decompressor parser is now its worst class, 15.7 ps lower than
before, from the placement that the new cells moved. The cluster's worst
class rose from 30.9 ps (the emitter's staging ring tag net, which the ECO's
slew repair had buffered) to 70.1 ps. No endpoint is below zero in either
level. The sign-off figures of these layouts are in the run record of the
release 1.2 sign-off.
