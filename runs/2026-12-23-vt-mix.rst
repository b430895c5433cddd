=====================================
Vt mix and withdrawn cells, 4fd20d1
=====================================

The cell report (``scripts/cell_report.py``) read each level's routed
netlist from the clean sign-off run of commit 4fd20d1. The counts include the
clock tree, hold, repair and tie cells, which the flow adds after synthesis.
Physical-only cells (fill, tap and decap) are counted apart. Both levels have
no withdrawn cell, and SLVT stays far under the 28% cap.

Engine (``build/pnr/engine/final.v``)::

  
  Vt               instances    share
  LVT                   5660   14.78%
  RVT                  30254   79.02%
  SLVT                  2362    6.17%
  other                   12    0.03%
  total                38288
  
  kind             instances
  logic                21964
  flop                  6557
  inverter              6155
  buffer                2969
  tie                    380
  clock-gate             251
  macro                   12
  physical              3671   (fill, tap and decap, not counted above)
  
  withdrawn cells: none
  

Cluster, the engines counted as four hardened blocks (``build/pnr/cluster/final.v``)::

  
  Vt               instances    share
  LVT                   2327    5.22%
  RVT                  42065   94.39%
  SLVT                   156    0.35%
  other                   16    0.04%
  total                44564
  
  kind             instances
  buffer               18358
  logic                12724
  flop                  8949
  inverter              4471
  clock-gate              46
  macro                   12
  hardened block           4
  physical             11778   (fill, tap and decap, not counted above)
  
  withdrawn cells: none
  
  cell_report: PASS: 44564 instances, SLVT 0.35%, withdrawn 0

The report does not split the cluster's 18,358 buffers by purpose (clock
tree, hold, or repair of the long nets across the spine), and that split was
not measured. Across the whole cluster with its four engines, SLVT is 9,604 of
197,716 instances (4.9%).
