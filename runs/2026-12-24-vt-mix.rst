=============================================
Vt mix and withdrawn cells, release 01f31dc
=============================================

The cell report (``scripts/cell_report.py``) read each level's routed
netlist from the release sign-off run of commit 01f31dc, the layout closed at
1.111 ns that both speed grades share. The counts include the clock tree,
hold, repair and tie cells, which the flow adds after synthesis.
Physical-only cells (fill, tap and decap) are counted apart. Both levels have
no withdrawn cell, and SLVT stays under the 28% cap at each level. Against
release 1.0, SLVT rose from 6.89% to 16.71% of the engine's instances and
from 0.27% to 1.00% of the cluster's, because synthesis now maps both levels
for 1.111 ns.

Engine (``build/pnr/engine/final.v``)::

  Vt               instances    share
  LVT                   8414   21.14%
  RVT                  24729   62.12%
  SLVT                  6651   16.71%
  other                   12    0.03%
  total                39806

  kind             instances
  logic                22892
  flop                  6916
  inverter              5944
  buffer                3406
  tie                    380
  clock-gate             256
  macro                   12
  physical              3671   (fill, tap and decap, not counted above)

  withdrawn cells: none

  cell_report: PASS: 39806 instances, SLVT 16.71%, withdrawn 0

Cluster, the engines counted as four hardened blocks (``build/pnr/cluster/final.v``)::

  Vt               instances    share
  LVT                   2409    6.01%
  RVT                  37289   92.96%
  SLVT                   401    1.00%
  other                   16    0.04%
  total                40115

  kind             instances
  buffer               13821
  logic                12707
  flop                  8949
  inverter              4576
  clock-gate              46
  macro                   12
  hardened block           4
  physical             11778   (fill, tap and decap, not counted above)

  withdrawn cells: none

  cell_report: PASS: 40115 instances, SLVT 1.00%, withdrawn 0

The cluster has 4,404 buffers fewer than at release 1.0 (13,821 against
18,225). The report does not split them by purpose (clock tree, hold, or
repair of the long nets across the spine), and that split was not measured.
