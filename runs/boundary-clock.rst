=====================================
Cluster clock at the engine boundary
=====================================

The cluster was taken from its placement of the last full build through the
clock tree, global and detailed routing, the ECO round and the finish on four
threads, with the engine views of that build (commit b256ffe for the flow).
``make own-flat-timing`` then timed the cluster flat with both netlists and
SPEFs.

Cause
-----

The tree builder already treats each engine's clock pin as a sink with the
insertion delay of the engine's Liberty view (``max_clock_tree_path``), and
leads the pin by it. Its estimate of that lead was short, so the engines'
registers trailed the cluster's port registers. A latency on the engine pins
as well, as for the page and staging buffers, is counted on top of the view's
delay: asking for the insertion delay once more put the engines about 240 ps
ahead at SS. With the builder told to ignore insertion delays, the same
latency moved the whole register tree later and overshot the macro lead too.

Fix
---

``flow/cts.tcl`` now builds the tree, measures for each engine the skew from
the mean arrival of the cluster's port registers to the engine's registers
(pin arrival plus the view's insertion delay, read from the Liberty table at
the pin's slew), and builds the tree a second time with each engine pin led
by that skew at SS. The port registers are found by tracing the engine's data
pins to the next register on the cluster's side. The tree stage and the finish
print the figures per engine and corner and stop when the skew is over 24 ps
at either corner. On the old tree the check stops the stage::

  Clock: u_engine1/clk_core FF pin 113.2 ps, insertion 157.5 ps, 256 port registers at 245.2 ps (241.0 to 255.5), skew +25.5 ps
  Error: ... Clock: block and port registers 25.5 ps apart, over the 24 ps planned

After the tree the four engines read -12.2 to -3.5 ps at SS and +2.9 to
+8.7 ps at FF, and on the extracted layout::

  Clock: u_engine1/clk_core SS pin 150.2 ps, insertion 236.8 ps, 256 port registers at 382.3 ps (378.6 to 389.6), skew +4.7 ps
  Clock: u_engine1/clk_core FF pin 95.9 ps, insertion 154.7 ps, 256 port registers at 238.3 ps (230.2 to 240.7), skew +16.9 ps

Global route has no edge over capacity, and detailed routing and the ECO end
with no marker. The finished layout has 96.1 ps of setup slack at SS and
12.4 ps of hold at FF (131.3 ps and 12.3 ps before), with 38,168 cells
against 37,684.

Clocks on the extracted layout
------------------------------

Figures from the finish stage's check, in ps. The skew is the engine pin's
arrival plus the engine's insertion delay, less the mean arrival of the
cluster's port registers at that engine.

.. list-table::
   :header-rows: 1

   * - Engine
     - Corner
     - Pin arrival, before / after
     - Insertion delay, before / after
     - Port registers, before / after
     - Skew, before / after
   * - 0
     - SS
     - 153.4 / 151.0
     - 240.3 / 237.5
     - 384.4 / 382.9
     - +9.2 / +5.6
   * - 0
     - FF
     - 93.6 / 95.6
     - 156.6 / 155.1
     - 235.4 / 238.3
     - +14.8 / +12.4
   * - 1
     - SS
     - 155.3 / 150.2
     - 239.5 / 236.8
     - 380.4 / 382.3
     - +14.3 / +4.7
   * - 1
     - FF
     - 100.2 / 95.9
     - 156.2 / 154.7
     - 232.5 / 233.7
     - +23.8 / +16.9
   * - 2
     - SS
     - 156.0 / 145.7
     - 240.7 / 236.3
     - 384.6 / 386.6
     - +12.0 / -4.6
   * - 2
     - FF
     - 95.9 / 93.2
     - 156.8 / 154.4
     - 235.2 / 239.5
     - +17.5 / +8.1
   * - 3
     - SS
     - 152.7 / 148.9
     - 240.5 / 238.2
     - 384.3 / 383.7
     - +8.9 / +3.4
   * - 3
     - FF
     - 97.9 / 93.5
     - 156.7 / 155.5
     - 236.8 / 238.3
     - +17.8 / +10.8

Flat timing across the boundary
-------------------------------

The own check still fails, on the largest skew of any hold path across an
engine pin at FF::

  flat_timing: FF u_engine1: largest skew on hold paths 44.5 ps, from u_stage.pk_credit[1]$_SDFF_PP0_/CLK to u_engine1/pk_credit_in$_SDFF_PP0_/CLK
  flat_timing: FAIL: func setup 41.6 ps at SS, hold 10.6 ps at FF; shift setup 405.1 ps at SS, hold 10.6 ps at FF; engine port register skew 44.5 ps at FF; ...

Setup and hold are met in both modes at SS and FF. The table gives the
largest hold path skew that the check reads, and the worst slack of the paths
through the engine's pins in each direction (into the engine, and out of it
into the cluster), in ps, before / after.

.. list-table::
   :header-rows: 1

   * - Engine
     - Corner
     - Hold path skew
     - Setup, into
     - Setup, out
     - Hold, into
     - Hold, out
   * - 0
     - SS
     - 69.3 / 72.7
     - 687.9 / 245.1
     - 766.5 / 764.1
     - 156.9 / 165.4
     - 115.5 / 88.8
   * - 0
     - FF
     - 40.5 / 42.8
     - 472.4 / 470.7
     - 984.8 / 990.0
     - 62.8 / 66.1
     - 52.9 / 40.7
   * - 1
     - SS
     - 63.2 / 73.2
     - 291.9 / 695.9
     - 750.7 / 744.7
     - 158.4 / 166.3
     - 91.8 / 71.2
   * - 1
     - FF
     - 50.7 / 44.5
     - 506.0 / 497.9
     - 980.7 / 977.8
     - 56.9 / 62.8
     - 48.2 / 36.8
   * - 2
     - SS
     - 64.0 / 83.4
     - 563.8 / 549.4
     - 696.5 / 702.4
     - 158.5 / 174.2
     - 90.2 / 97.6
   * - 2
     - FF
     - 44.7 / 41.5
     - 446.8 / 429.2
     - 954.0 / 953.4
     - 60.8 / 67.3
     - 39.2 / 42.0
   * - 3
     - SS
     - 65.9 / 77.4
     - 577.1 / 565.4
     - 656.5 / 672.5
     - 165.4 / 167.2
     - 86.1 / 105.4
   * - 3
     - FF
     - 47.4 / 40.2
     - 462.0 / 446.1
     - 934.1 / 939.8
     - 62.0 / 65.8
     - 42.5 / 45.8

The check's figure cannot reach 24 ps as it is measured. It takes the late
arrival at the capturing register less the early arrival at the launching
one, with the 5% derates on the whole clock path and no credit for the common
part of it. On about 240 ps of latency at FF that alone is about 24 ps,
whichever side is later, so every one of the 1,036 hold paths across the
engine pins reads 22.1 ps or more in both directions (median 33 ps), and 24
to 84 ps at SS. With the common path's credit taken off, the largest figure
of each engine is still 37 to 40 ps at FF. The hold slack that the 24 ps
budget protects (Keelback-CMP design plan, section Timing budget) is met on
every boundary path, by 36.8 ps at FF at the least. Paths out of engines 0
and 1 lost 11 to 12 ps of hold at FF, because their registers now come
earlier against the cluster's, and those of engines 2 and 3 gained 3 ps.

Not checked
-----------

The sign-off command was not run on this layout, so its clock and port skew
figures are not known. The engines were not rebuilt, and the cluster's
placement is that of the last full build. The finish check compares the mean
of the cluster's port registers with the engine's latest register as its view
gives it, so the spread of the port registers inside the engine is not in
that figure. A lead taken as the mean of the first tree's SS and FF skews was tried
through the finish and dropped. It moved the extracted skews to +3.4 to
+6.7 ps at SS and +6.7 to +16.4 ps at FF, but left 59.8 ps of setup slack and
39,255 cells.
