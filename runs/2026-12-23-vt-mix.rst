=============================================
Vt mix and withdrawn cells, release 907c695
=============================================

The cell report (``scripts/cell_report.py``) read each level's routed
netlist from the release sign-off run of commit 907c695. The counts include
the clock tree, hold, repair and tie cells, which the flow adds after
synthesis. Physical-only cells (fill, tap and decap) are counted apart. Both
levels have no withdrawn cell, and SLVT stays far under the 28% cap.

Engine (``build/pnr/engine/final.v``)::

  Vt               instances    share
  LVT                   4667   12.07%
  RVT                  31322   81.01%
  SLVT                  2663    6.89%
  other                   12    0.03%
  total                38664

  kind             instances
  logic                21967
  flop                  6916
  inverter              5775
  buffer                3358
  tie                    380
  clock-gate             256
  macro                   12
  physical              3671   (fill, tap and decap, not counted above)

  withdrawn cells: none

  cell_report: PASS: 38664 instances, SLVT 6.89%, withdrawn 0

  cell_report: PASS: 38664 instances, SLVT 6.89%, withdrawn 0

Cluster, the engines counted as four hardened blocks (``build/pnr/cluster/final.v``)::

  Vt               instances    share
  LVT                   2127    4.79%
  RVT                  42175   94.90%
  SLVT                   122    0.27%
  other                   16    0.04%
  total                44440

  kind             instances
  buffer               18225
  logic                12731
  flop                  8949
  inverter              4473
  clock-gate              46
  macro                   12
  hardened block           4
  physical             11778   (fill, tap and decap, not counted above)

  withdrawn cells: none

  cell_report: PASS: 44440 instances, SLVT 0.27%, withdrawn 0

  cell_report: PASS: 44440 instances, SLVT 0.27%, withdrawn 0

The report does not split the cluster's 18,225 buffers by purpose (clock
tree, hold, or repair of the long nets across the spine), and that split was
not measured. Across the whole cluster with its four engines, SLVT is
10,774 of 199,096 instances (5.4%).
