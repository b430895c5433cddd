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

Port register insertion
-----------------------

The own flat-timing check was then changed to take each clock pin at the mean
of its early and late arrival. On the layout above it passed at FF (worst path
13.3 ps) and failed at SS on engine 2 (30.1 ps), with every engine's port
registers 9 to 19 ps earlier than the cluster's. The tree had taken each
engine's insertion delay from ``max_clock_tree_path`` of its Liberty view,
which is the latest register inside the engine with the late derate (236 to
238 ps at SS on the pins' slews). The registers behind the engine's signal
pins are clocked about 222 ps behind the pin on average, so the lead
measured against the view placed the engines about 15 ps too early at SS.

Each session that writes an engine timing view now also writes a clock view
beside it (``cmp_engine_SS.clock``, and the same for TT and FF). It gives, for
``clk_core`` at a slew of 0, 10, 20, 40 and 80 ps, the mean, earliest and
latest nominal clock arrival of the 278 registers that the functional mode
times from the 109 data inputs and to the 169 outputs. Scan enable reaches
none of them in that mode. The tree and finish stages read the view at the
pin's slew and stop with a clear message when it is missing::

  SS: clk_core 10 221.52 215.33 226.45 278
  FF: clk_core 10 145.53 134.69 148.76 278
  Error: ... Clock: no clock view build/pnr/engine/cmp_engine_FF.clock of u_engine0 at FF

On the tree without leads the engines came out 0.5 to 3.5 ps early at SS and
6.9 to 15.8 ps late at FF, because the engine's own tree scales less from SS
to FF than the cluster's. The lead is therefore set so that the skew is as
large at SS as at FF, with the FF share scaled by the pin's FF to SS
arrival, and the tree is built again until no two port registers across an
engine's boundary are more than 20 ps apart on the placement's estimate, six
builds at most. The goal was not met on this placement. Each build starts from
the one before, and two builds in a row with the same leads gave skews up to
14 ps apart, so the loop does not converge and the sixth tree stands. Its
widest gap was 22.1 ps at the tree stage and 23.1 ps once extracted. The tree
and finish stages stop when the two means, or any register on one side and
any on the other, are over 24 ps apart at SS or FF. Four other settings were
tried on the same placement. A lead from the SS skew alone left 16.0 ps of
skew at FF (widest 22.7 ps). Four builds with the step above stopped on
25.7 ps at SS, and five builds with half the step stopped on 26.4 ps at FF::

  Error: cts.tcl, 68 Clock: block and port registers 26.4 ps apart, over the 24 ps planned

Five builds with the full step passed the tree stage, but left one global
route edge over its adjusted capacity.

The finish reads::

  Clock: u_engine1/clk_core SS pin 148.6 ps, port registers inside at 373.1 ps (367.0 to 378.1), 256 outside at 379.3 ps (373.3 to 385.2), skew -6.2 ps, widest 18.2 ps
  Clock: u_engine1/clk_core FF pin 92.7 ps, port registers inside at 240.0 ps (229.2 to 243.3), 256 outside at 228.1 ps (220.2 to 233.2), skew +11.9 ps, widest 23.1 ps

and the own check::

  flat_timing: FF u_engine1: largest skew across the boundary -21.4 ps, from u_engine1/pk_pass[1]$_SDFF_PP0_/CLK to u_stage.g_ring[1].tag[1]$_DFF_P_/CLK
  flat_timing: PASS: func setup 41.6 ps at SS, hold 10.6 ps at FF; shift setup 409.2 ps at SS, hold 10.6 ps at FF; engine port register skew 17.5 ps at SS and 21.4 ps at FF

The table gives the own check's figures on the layout of the first step and
on this one (commit 4384060 for the flow), in ps. The means are those of the
port registers on paths across the engine's pins, and the skew is the largest
of any such path.

.. list-table::
   :header-rows: 1

   * - Engine
     - Corner
     - Engine mean, before / after
     - Cluster mean, before / after
     - Largest path skew, before / after
   * - 0
     - SS
     - 373.6 / 379.5
     - 382.9 / 380.8
     - 15.9 / 8.8
   * - 0
     - FF
     - 240.6 / 241.9
     - 238.3 / 232.2
     - 9.0 / 16.7
   * - 1
     - SS
     - 372.2 / 372.9
     - 382.3 / 379.3
     - 17.9 / 17.5
   * - 1
     - FF
     - 240.6 / 239.1
     - 233.7 / 228.1
     - 13.3 / 21.4
   * - 2
     - SS
     - 367.3 / 380.6
     - 386.6 / 382.6
     - 30.1 / 8.0
   * - 2
     - FF
     - 237.9 / 245.6
     - 239.5 / 233.5
     - 10.3 / 17.9
   * - 3
     - SS
     - 372.2 / 378.8
     - 383.7 / 381.1
     - 20.3 / 12.2
   * - 3
     - FF
     - 238.8 / 244.2
     - 238.3 / 232.6
     - 8.2 / 18.4

The worst slack of the paths that the check reports through each engine's
pins, into the engine and out of it, in ps, before / after. Setup is read at
SS, and hold at both corners.

.. list-table::
   :header-rows: 1

   * - Engine
     - Setup into, SS
     - Setup out, SS
     - Hold into, SS
     - Hold out, SS
     - Hold into, FF
     - Hold out, FF
   * - 0
     - 245.1 / 240.5
     - 198.8 / 195.8
     - 165.4 / 156.5
     - 88.8 / 79.2
     - 66.1 / 59.6
     - 40.7 / 38.2
   * - 1
     - 279.0 / 286.8
     - 233.9 / 258.7
     - 166.3 / 161.9
     - 71.2 / 71.2
     - 62.8 / 57.9
     - 36.8 / 35.4
   * - 2
     - 194.2 / 162.8
     - 126.6 / 118.9
     - 174.2 / 160.9
     - 97.6 / 69.5
     - 67.3 / 56.3
     - 42.0 / 34.7
   * - 3
     - 204.1 / 222.3
     - 137.9 / 166.9
     - 167.2 / 161.7
     - 105.4 / 76.2
     - 65.8 / 59.8
     - 45.8 / 37.2

Hold out of the engines lost up to 9 ps at FF and up to 29 ps at SS, because
their registers now come later than the cluster's. The finished layout has 100.1 ps of
setup slack at SS and 12.9 ps of hold at FF (96.1 ps and 12.4 ps before),
with 36,859 cells against 38,168, the difference being buffers. Global
route has no edge over capacity, and detailed routing and the ECO end with
no marker. The figures before were read again from the same check's reports
on the first step's layout. Some setup columns of the table in the section
before differ from them.

Not checked
-----------

The sign-off command was not run on either layout, so its clock and port skew
figures are not known. The engines were not rebuilt, and the cluster's
placement is that of the last full build. The skew at FF passes by 2.6 ps,
on the sixth build of a tree that moves by up to 14 ps from one build to the
next, so another placement can fail where this one passed. The clock view is
read at the slew that the timer gives for the pin without naming a corner, so
at FF it may be the slow corner's slew, which moves the mean by less than
1 ps. A lead taken as the mean
of the first tree's SS and FF skews, measured against the Liberty view, was
tried through the finish in the first step and dropped. It moved the
extracted skews to +3.4 to +6.7 ps at SS and +6.7 to +16.4 ps at FF, but left
59.8 ps of setup slack and 39,255 cells.
