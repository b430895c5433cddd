=====================
Cluster area recovery
=====================

The cluster's die was brought from 377.352 um by 326.160 um (123,077 um2) to
331.884 um by 326.160 um (108,247 um2) by standing the spine's twelve
buffers in four columns of three (design plan, Floorplan, Cluster). The
engines were not laid out again: their stages ran again on this machine
because shared scripts changed, and every view came out identical to the
release 1.2 run of commit 02230d7 (see Engines below). Every layout run
below used the flow's own stages on 8 threads.

Placed trial with 8 um bands
============================

The first floorplan had the plan's widths: 8 um boundary strips, 8 um bands
between the columns and a 24 um centre column, a spine of 122.88 um and a
die of 327.888 um by 326.160 um (106,944 um2). Its placement met the
900 MHz constraints at +26.5 ps on the placement's estimate. The fill of
every zone of the spine, by unit, from ``scripts/zone_fill.py`` on the
placed DEF (areas in um2)::

  zone                     x um              y um                rows um2  cells um2  taps um2    fill
  south end                102.492-225.396   1.080-33.552         3761.87     851.44     14.81   22.6%
  west strip               102.492-110.484   33.552-292.560       1011.46     352.21     55.75   34.8%
  west band 1              127.204-135.216   33.552-292.560       1029.80     606.60     55.70   58.9%
  centre column            151.936-175.932   33.552-292.560       5169.78    2352.31     55.70   45.5%
  east band 1              192.652-200.664   33.552-292.560       1029.80     614.04     55.52   59.6%
  east strip               217.384-225.396   33.552-292.560       1025.37     363.41     55.75   35.4%
  north end                102.492-225.396   292.560-325.080      3763.58    1118.85     14.81   29.7%
  spine                    102.492-225.396   1.080-325.080       16936.13    6341.57    308.40   37.4%

.. list-table:: Largest units in each zone of the 8 um trial, cell area in um2
   :header-rows: 1

   * - Zone
     - Units
   * - west strip
     - ``u_stage`` port registers 132, taps 56, ``g_pagebuf[0]`` 54,
       ``g_pagebuf[2]`` 53, spares 23
   * - west band
     - ``g_pagebuf[0]`` 148, ``g_pagebuf[2]`` 129, ``u_distrib`` 113,
       ``u_stage`` 79, taps 56, spares 30
   * - centre column
     - ``u_stage.g_ram[2]`` 366, ``u_stage.g_ram[3]`` 362, ``g_pagebuf[0]``
       296, ``u_emit`` 241, ``g_pagebuf[1]`` 211, ``u_stage`` 206
   * - east band
     - ``g_pagebuf[3]`` 213, ``g_pagebuf[1]`` 179, ``u_stage`` 110, taps 56,
       spares 31
   * - east strip
     - ``g_pagebuf[3]`` 146, ``g_pagebuf[1]`` 58, ``u_stage`` 57, taps 56,
       spares 15
   * - south end
     - ``u_emit`` 324, ``g_pagebuf[2]`` 278, ``u_axis_in`` 93,
       ``u_distrib`` 63
   * - north end
     - ``u_stage.g_ram[1]`` 362, ``u_stage.g_ram[0]`` 361, ``u_csr`` 193,
       ``u_regport`` 39

Each band carries the pin logic of three page buffers, where a band of
release 1.2 carried that of two, and both bands reached the placement's
density target of 0.60. The global route of the placement
(``make route-check-cluster``) had no edge over capacity, and its tightest
area was at the foot of the east inner column's middle macro::

  [INFO GRT-9011] Tightest area (177.8, 122.0) (180.1, 124.3) um: 116% of what detailed routing can fill; 0.7% of the die is above 100%.

After the clock tree and its repairs, the global route stage stopped on two
gcell edges over their adjusted capacity, one track each, under the west
inner column's south end (138.5 um, 29.1 um), where the band's logic spilled
round the column into the end zone, and in the centre column beside the
middle row (156.2 um, 161.3 um)::

  [INFO GRT-9010] 2 gcell edges exceed the adjusted capacity by 2 tracks; all have free tracks.
  Error: global_route.tcl, 73 Global route: 2 gcell edges over capacity, see build/pnr/cluster/6_congestion.rpt

That database was taken on through detailed routing, the ECO and the finish
in a scratch folder, to learn what the overflow would cost: no routing
violation, +65.7 ps of setup at 1.111 ns and +12.2 ps of hold, and a
boundary skew of 17.6 ps. The layout was not kept.

Placed trial with 10 um bands
=============================

With 10 um bands (6 um of rows) the spine is 126.88 um and the die
331.884 um by 326.160 um (108,247 um2, 1.6% under the goal). The band's fill
fell to 55.7% and 56.9% with more of the band's own logic in it, the
strips to 29% and the end zones to 17% and 22%. Global route after the tree
had no edge over capacity, and the layout routed with no violation at
+66.7 ps and +12.2 ps. The widths were fixed there: strip 8 um, band 10 um,
centre column 24 um. The fill of the final placement, by the same report::

  zone                     x um              y um                rows um2  cells um2  taps um2    fill
  south end                102.492-229.392   1.080-33.552         3891.63     671.44     14.81   17.3%
  west strip               102.492-110.484   33.552-292.560       1011.46     303.83     55.75   30.0%
  west column 1 gap 1      110.484-127.204   117.552-121.056        18.06       8.78      0.00   48.6%
  west column 1 gap 2      110.484-127.204   205.056-208.560        18.06      12.29      0.00   68.1%
  west band 1              127.204-137.214   33.552-292.560       1547.30     858.76     55.70   55.5%
  west column 2 gap 1      137.214-153.934   117.552-121.056        18.06       9.48      0.00   52.5%
  west column 2 gap 2      137.214-153.934   205.056-208.560        18.06      13.22      0.00   73.2%
  centre column            153.934-177.930   33.552-292.560       5169.78    2374.57     55.70   45.9%
  east column 2 gap 1      177.930-194.650   117.552-121.056        18.06       9.70      0.09   53.7%
  east column 2 gap 2      177.930-194.650   205.056-208.560        18.06      13.44      0.09   74.4%
  east band 1              194.650-204.660   33.552-292.560       1547.30     875.46     55.70   56.6%
  east column 1 gap 1      204.660-221.380   117.552-121.056        18.06      13.41      0.00   74.3%
  east column 1 gap 2      204.660-221.380   205.056-208.560        18.06      10.85      0.00   60.1%
  east strip               221.380-229.392   33.552-292.560       1025.37     295.49     55.75   28.8%
  north end                102.492-229.392   292.560-325.080      3893.53     845.57     14.81   21.7%
  spine                    102.492-229.392   1.080-325.080       18230.83    6316.29    308.40   34.6%

.. list-table:: Largest units in each zone of the final placement, cell area in um2
   :header-rows: 1

   * - Zone
     - Units
   * - west strip
     - ``u_stage`` port registers 78, taps 56, ``g_pagebuf[0]`` 56,
       ``g_pagebuf[2]`` 55, spares 26
   * - west band
     - ``g_pagebuf[2]`` 204, ``g_pagebuf[0]`` 161, ``u_distrib`` 147,
       ``u_axis_in`` 80, ``u_stage`` 76, ``u_csr`` 58
   * - centre column
     - ``u_stage.g_ram[2]`` 364, ``u_stage.g_ram[3]`` 362, ``g_pagebuf[0]``
       259, ``u_csr`` 244, ``u_emit`` 240, ``u_stage`` 163
   * - east band
     - ``g_pagebuf[3]`` 287, ``g_pagebuf[1]`` 245, ``u_stage`` 191, taps 56,
       ``g_verdict[1]`` 35, spares 26
   * - east strip
     - ``g_pagebuf[3]`` 128, ``g_pagebuf[1]`` 57, taps 56, spares 20,
       ``u_stage`` 18
   * - south end
     - ``u_emit`` 325, ``g_pagebuf[2]`` 215, ``u_axis_in`` 60,
       ``u_distrib`` 37, spares 17
   * - north end
     - ``u_stage.g_ram[1]`` 308, ``u_stage.g_ram[0]`` 288, ``u_stage`` 134,
       ``u_regport`` 26

The same report on the release 1.2 placement gives the spine's rows 19.7%
utilized, the fullest zone the centre column at 46.0%, and bands of 14% to
30%. The report gives a unit to a gate without a hierarchical name by the
named registers and macros that it drives, or else those that drive it, so
scan enable, resets and other nets of high fanout go wholly to the unit with
most loads.

M6 crossings
============

The nets with pins on both sides of a column within a macro's height, on
the final placement, which must cross the column on M6::

  column           macro                                            y um                nets
  west column 1    g_pagebuf[2].u_pagebuf.g_buf[0].u_ram.u_macro    33.552-117.552       111
  west column 1    g_pagebuf[2].u_pagebuf.g_buf[1].u_ram.u_macro    121.056-205.056       87
  west column 1    g_pagebuf[0].u_pagebuf.g_buf[0].u_ram.u_macro    208.560-292.560       58
  west column 2    u_stage.g_ram[2].u_ram.u_macro                   33.552-117.552       504
  west column 2    g_pagebuf[0].u_pagebuf.g_buf[1].u_ram.u_macro    121.056-205.056      419
  west column 2    u_stage.g_ram[0].u_ram.u_macro                   208.560-292.560      390
  east column 2    u_stage.g_ram[3].u_ram.u_macro                   33.552-117.552       283
  east column 2    g_pagebuf[1].u_pagebuf.g_buf[1].u_ram.u_macro    121.056-205.056      544
  east column 2    u_stage.g_ram[1].u_ram.u_macro                   208.560-292.560      230
  east column 1    g_pagebuf[3].u_pagebuf.g_buf[0].u_ram.u_macro    33.552-117.552       255
  east column 1    g_pagebuf[3].u_pagebuf.g_buf[1].u_ram.u_macro    121.056-205.056       87
  east column 1    g_pagebuf[1].u_pagebuf.g_buf[0].u_ram.u_macro    208.560-292.560       55

Over 84 um, M6 (0.064 um pitch) has 1,312 tracks, about 1,020 after its
straps and the router's 10% reserve, so the busiest inner macro uses about
53% of them. The count is a lower bound, since a net counts only with a pin
on each side within the macro's height. The global route of the final
layout had no edge over capacity. A congestion picture of the columns was
tried with the open tool's heat map, but with the supply straps drawn over
it the map showed the straps, not the signal demand, and it is not kept.

Boundary skew
=============

Release 1.1.2 reported 11.9 ps of skew between the engines' port registers
and the cluster's, and release 1.2 22.4 ps at SS. The clock paths to each
engine's pin and to its 258 port registers on the cluster's side were traced
on two earlier layouts, at the tree stage on the placement's estimate and on
the finished layout with its extraction: the layout of commit ab767a4,
before the spares, and the release 1.2 layout of 02230d7.

.. list-table:: Cluster clock at the engine boundaries, SS, in ps
   :header-rows: 1

   * - Layout
     - Tree levels to an engine pin
     - Tree levels to its port registers
     - Leaf nets of the port registers
     - Spare flops on those leaves
     - Engine pin branch, estimate to extracted
     - Port register branch, estimate to extracted
   * - ab767a4
     - 4
     - 11 to 13
     - 18 to 24
     - 0
     - 116.6 to 106.0 (-9.1%)
     - 362.9 to 349.0 (-3.8%)
   * - 02230d7 (release 1.2)
     - 4
     - 12 to 14
     - 26 to 30
     - 33 to 47
     - 126.9 to 118.1 (-6.9%)
     - 360.5 to 341.1 (-5.4%)

The branches are counted from the split below the root. The tree is
balanced on the placement's estimate, and an engine's pin hangs four buffers
below the root while its port registers hang 11 to 14 below it, so the
estimate's error on the deep side decides the skew on the extracted layout.
In release 1.2 the spare flops near each engine joined its port registers'
leaves, 33 to 47 of them, which added leaves and a level on that side, and
its estimate then read 5.4% slow against 3.8% before. The port registers
came about 10 ps earlier against the engines after extraction than the tree
stage had measured, which took the skew from 11 ps on the estimate to 22 ps.

The cause was fixed in the tree stage: the spare flops are taken off their
clock while the tree is built and then hung on the nearest leaf of their
clock whose branch clocks neither an engine nor a port register. On the
same 10 um floorplan, with the spare flops in the tree and then without it:

.. list-table:: Boundary skew, widest gap between two port registers across a boundary, in ps
   :header-rows: 1

   * - Run
     - Tree stage, estimate
     - Finished layout, SS
     - Finished layout, FF
   * - spare flops in the tree
     - 16.4
     - 19.7
     - 14.4
   * - spare flops hung after the tree
     - 12.7
     - 16.2
     - 14.4

Later changes to the spare groups moved the placement and so the tree, and
the final layout reads 19.4 ps at SS and 14.3 ps at FF at the finish
(engine ``u_engine2`` at SS), against 22.4 ps and 17.0 ps in release 1.2.
It is not back at the 1.1.2 figure. Two attempts to bring it nearer failed
and are not in the flow:

- a tighter goal (12 ps, then 14 ps) for the loop that builds the tree again
  with the engines' pins led. Each new tree lands up to 14 ps from the last
  for the same leads, so six builds did not converge (widest gaps of 12.7 to 24.2
  ps on the estimate, and 23.3 ps for the sixth, which the stage kept);
- building every tree from the netlist before the first, so that the best
  of six could be made again. The rebuilt tree did not reproduce the first
  (41.6 ps against 16.5 ps, and again with no latency set on unled pins),
  so some state of the first build outlived the restore. It was not found.

The flow still sizes the buffer that drives an engine's clock pin alone for
the least skew on the placement's estimate, but on the extracted layouts
that step changed the skew by no more than the run-to-run spread (16.2 ps
without it, 15.9 and 16.0 ps with it).

Spare cells
===========

The first finished layout with the new tree (skew 16.0 ps) failed the 25 um
rule: three buffers that setup repair put in the west strip beside
``u_engine0`` (104.7 um, 234.5 um) were 28.8 um from the nearest group,
because the strip held no logic there at placement::

  layout_targets: FAIL: cluster final.def, ..., spares 3.64%, farthest cell 28.77 um from an unused XNOR2; 17 of 17 functions have a cell over 25 um

Every strip and band is now covered over its whole length as well as its
placed cells. At a strip reach of 22 um a cell between two strip groups came
26.2 um from both, and at 19 um the old rule for a strip's further groups
(one just beyond the nearer end) placed the same group again until the
limit of 120. A strip's further group now stands just short of the reach
from the uncovered point towards the strip's middle. A band group whose
centre fell over a macro legalized into the next band, 24.8 um from the
strip cells it was to cover, so such a group now stands at the cell that
asked for it. The final layout::

  layout_targets: PASS: cluster final.def, die utilization 82.0%, row utilization 36.1%, u_engine0-u_engine2 channel 2.14 um, u_engine1-u_engine3 channel 2.14 um, spares 3.70%, farthest cell 21.43 um from an unused AND2

That is 67 groups of 21 spares, 1,407 cells, against 86 groups (4.8%) in
release 1.2.

Engines
=======

The engines' scripts for the tree and the spares changed with settings that
only the cluster sets, so the engine's stages ran again with the cluster's.
The engine's final DEF, database, netlists, SPEF, abstract, its three
Liberty views and three clock views have the same SHA-256 as the release 1.2
run of 02230d7 (the clean build of that commit made for its release run),
for example::

  a40f3c0a65dacf14  build/pnr/engine/final.def
  c3a4faaebf68607d  build/pnr/engine/cmp_engine.lef
  7b4a410193a06d07  build/pnr/engine/cmp_engine_SS.lib
  06c951579610209e  build/pnr/engine/cmp_engine_FF.lib
  4cb77729c1780745  build/pnr/engine/cmp_engine_TT.lib

The GDS streams differ only in their BGNLIB and BGNSTR dates; the open
tool's ``strmcmp`` finds no difference between them.

The cluster's first recording sign-off run read the engines' sign-off
reports of the release 1.2 clean build and failed the levels check alone,
because those reports judged a GDS stream with other dates. Without the
engines' runs its recorded power also left the engines out (98.5 mW). The
run was made again with that build's engine GDS in place of this build's,
so that the engine reports judged the very file, and passed. The release
run of 1.3 judges every level afresh.

Layout runs
===========

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Result
   * - trial, 8 um bands
     - plan widths, release 1.2 tree and spares
     - global route 2 edges over, stopped; in a scratch folder routed clean,
       +65.7 / +12.2 ps, skew 17.6 ps
   * - trial, 10 um bands
     - bands 10 um
     - global route clean, +66.7 / +12.2 ps, skew 19.7 ps
   * - tree 1
     - spare flops hung after the tree
     - +54.3 / +12.3 ps, skew 16.2 ps
   * - tree 2
     - loop goal 12 ps
     - six builds, the last at 23.3 ps; global route 1 edge over, stopped
   * - tree 3
     - engine pin buffer sized
     - +45.8 / +14.1 ps, skew 15.9 ps
   * - tree 4
     - no spare flop on an engine pin's leaf
     - +62.2 / +12.0 ps, skew 16.0 ps; spares 28.8 um, failed
   * - spares 1
     - whole strips covered, reach 22 um
     - stopped at the tree stage, the macros led by 29.4 ps at FF (35 planned)
   * - spares 2
     - every build from the first netlist, best made again
     - spares 26.2 um, failed
   * - spares 3
     - strip reach 19 um
     - placement stopped at 120 groups
   * - spares 4
     - a strip's further groups short of the reach; spare flops hung in every
       build
     - global route 1 edge over, stopped
   * - spares 5
     - spare flops hung once, off the engines' branches
     - spares 27.1 um, failed
   * - spares 6
     - band groups kept off the macros
     - every layout check passed: +21.6 / +12.3 ps, skew 19.4 ps, spares
       21.4 um
   * - tree 5, 6
     - loop goal 14 ps with the best build made again, without the pin sizing
     - stopped at the tree stage, the rebuilt tree 41.6 ps
   * - final
     - spares 6 without the rebuild code, which it never ran
     - the same DEF, netlist and SPEF as spares 6 (same SHA-256)

Slacks are the flow's own at the finish, at SS and FF against the 900 MHz
constraints. The sign-off figures of the final layout are in the run record
of the release 1.3 sign-off.
