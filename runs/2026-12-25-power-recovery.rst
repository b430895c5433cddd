==============
Power recovery
==============

Release 1.4 gates every macro clock pin on its port's enable and two register
banks on their loads, and lays both levels out again. This record gives the
power of release 1.3 by part and by port, the layout runs that led to the
release layout, and the figures before and after. Every layout run below used
the flow's own stages, on 4 threads up to the run ``engine-2`` and on 8
threads from ``engine-3`` on.

Where the power went in release 1.3
===================================

The figures come from the sign-off runs of the release 1.3 build (commit
fb7714d), read by ``scripts/power_breakdown.py``, which checks that its
parts add up to each report's total, and ``scripts/port_duty.py``, which
reads each macro enable's share of time high from the activity of the
workload run of the final netlist.

.. list-table:: Power by group at TT, release 1.3, in mW
   :header-rows: 1

   * - Group
     - ``engine``
     - ``cluster``
     - ``engine_900``
     - ``cluster_900``
   * - total
     - 102.329
     - 507.806
     - 110.224
     - 543.843
   * - internal
     - 59.207
     - 32.307
     - 66.496
     - 36.258
   * - switching
     - 5.482
     - 4.621
     - 6.088
     - 5.128
   * - leakage
     - 1.640
     - 1.562
     - 1.640
     - 1.562
   * - clock
     - 3.171
     - 2.710
     - 3.561
     - 3.035
   * - sequential
     - 5.183
     - 4.579
     - 5.791
     - 5.109
   * - combinational
     - 4.659
     - 3.414
     - 5.135
     - 3.768
   * - macro
     - 89.315
     - 497.104
     - 95.738
     - 531.931

The macro figure is the macros' own rows, the limits' fixed 3 mW or 5 mW for
each macro, and at the cluster the four engines at their own run's total:
53.315 + 36.000 = 89.315 mW in the engine and 27.788 + 60.000 + 4 x 102.329
= 497.104 mW at the cluster. Of the macros' own rows, 51.695 mW in the
engine and 25.824 mW at the cluster are the internal power of their clock
pins.

.. list-table:: Power by unit at 800 MHz, in mW (macros, flops, other)
   :header-rows: 1

   * - Level
     - Unit
     - Macros
     - Flops
     - Total
   * - engine
     - ``u_decomp``
     - 17.759
     - 1.064
     - 18.947
   * - engine
     - ``u_bucket``
     - 17.766
     - 1.062
     - 18.838
   * - engine
     - ``u_fetch``
     - 17.790
     - 0.730
     - 18.526
   * - engine
     - flattened logic, repair buffers and clock tree
     - 0
     - 0.315
     - 7.989
   * - engine
     - ``u_packer``, ``u_intake``, ``u_hash``, ``u_select``, ``u_ctrl``, spares
     - 0
     - 2.012
     - 2.030
   * - cluster
     - ``g_pagebuf``
     - 18.593
     - 1.529
     - 20.141
   * - cluster
     - ``u_stage``
     - 9.195
     - 0.961
     - 10.175
   * - cluster
     - flattened logic, repair buffers and clock tree
     - 0
     - 0.001
     - 6.063
   * - cluster
     - the other units and spares
     - 0
     - 2.088
     - 2.110

.. list-table:: Macro port duty in the workload run, release 1.3
   :header-rows: 1

   * - Ports
     - Enable
     - Duty at 800 MHz
     - Saving each, 800 MHz
     - Saving, 800 MHz
     - Saving, 900 MHz
   * - 4 hash bank reads, 4 write-backs
     - ``ren_in``, ``wen_in``
     - 0.507 to 0.530
     - 1.01 to 1.06 mW
     - 8.28 mW
     - 9.49 mW
   * - 4 compressor window reads
     - ``ren_in``
     - 0.120 to 0.123
     - 1.89 mW
     - 7.56 mW
     - 8.53 mW
   * - 4 compressor window writes
     - ``wen_in``
     - 0.191
     - 1.74 mW
     - 6.96 mW
     - 7.87 mW
   * - 4 decompressor window reads
     - ``ren_in``
     - 0.068 to 0.070
     - 2.00 mW
     - 8.02 mW
     - 9.03 mW
   * - 4 decompressor window writes
     - ``wen_in``
     - 0.154 to 0.155
     - 1.82 mW
     - 7.28 mW
     - 8.22 mW
   * - 8 page buffers
     - ``ce_in``
     - 0.318 to 0.333
     - 1.44 to 1.47 mW
     - 11.62 mW
     - 13.19 mW
   * - 4 staging buffers
     - ``ce_in``
     - 0.218 to 0.221
     - 1.68 mW
     - 6.72 mW
     - 7.60 mW

The saving of a port is one less its duty times 2.152 mW at 800 MHz (2.421 mW
at 900 MHz, where the run's clock toggles 1.79855e9 times a second and the
power run charges 2.419 mW). That is 38.097 mW an engine and 18.336 mW of the
cluster's own, 170.725 mW of the cluster with its engines at 800 MHz
(43.136, 20.781 and 193.325 mW at 900 MHz), before the gates' own power.

Of the flops on the free-running clock (``scripts/ungated_registers.py`` on
the final netlists, with each clock buffer's power shared over the sinks below
it), the engine had 2,149 of 6,990 at 3.64 mW with their share of the tree,
and the cluster 2,976 of 9,151 at 4.96 mW. The largest banks:

.. list-table:: Register banks on the free-running clock, release 1.3 at 800 MHz
   :header-rows: 1

   * - Bank
     - Flops
     - Flops and tree share
     - Output changes a cycle
   * - ``u_bucket.valid_bits`` (an engine)
     - 512
     - 0.763 mW
     - 0.001
   * - ``u_packer.assembly`` (an engine)
     - 384
     - 0.606 mW
     - 0.059
   * - ``u_intake.word`` (an engine)
     - 256
     - 0.435 mW
     - 0.128
   * - ``g_pagebuf`` reference data (cluster)
     - 256
     - 0.466 mW
     - 0.171
   * - ``u_csr`` counters, both halves (cluster)
     - 320
     - 0.494 mW
     - 0.015 and 0
   * - ``u_stage`` capacity and count (cluster)
     - 288
     - 0.440 mW
     - 0

The bucket's valid bits and the counters were gated, since they change in
well under a tenth of the cycles and hold the largest share that such a bank
holds. The others save under 0.5 mW each and were left as they were.

Layout runs
===========

The macro gates were first laid out with the lead asked at the gates' clock
pins, which the tree builder does not build: it builds a latency only at a
register clock pin, and a gate's clock pin is not one. Hanging each gate
higher on its own branch after the tree gave leads from 4.8 to 76.8 ps at
SS, with the nearest branch points one buffer level, about 30 ps, apart. Asked
on the macro pins, the lead is built through the gates, since the builder
counts the delay behind a gate.

The builder also sized the gates by load, down to ``ICGx1`` and ``ICGx2`` for
one 25 fF pin, and put a clock buffer behind each gate. In the cluster the
buffers farthest from the clock root then led their registers by only 16.4 ps
at FF, with one gate placed 20.9 um from its pin across its buffer (46.8 um in
the engine). From ``engine-5`` and ``cluster-4`` on, the flow holds each gate
at its size, places it at its macro's clock pin and leaves its net out of the
tree, whose latency it then takes off the macro pins. A probe of the tree
stage with the gates as leaves of the tree (``set_cts_config -leaf_gates``)
lost the lead (2.4 to -43.4 ps at SS); with the gates' nets left out it gave
74.0 to 93.2 ps at SS and 37.8 to 59.9 ps at FF.

The engine's global route then left one or two edges one track over. The
engine's hold buffers on scan links between gated branches (804 at the tree,
657 at global route) fell to 339 and 352 with the flops behind each gate kept
together in the chains, as in the cluster, and the token queue, padded by
three sites a side, took the last edge.

The cluster's global route left one to four edges one track over, every time
in the east inner column in and beside the 3.5 um gap between its staging
buffer and the page buffer above, among the staging ring's registers, a
spare group and some of the 2,100 to 2,350 hold buffers that repair adds
against the engines' outputs, all with free tracks. Padding the ring's
registers took four edges to one, but none of padded hold buffers, a 5 ps
hold margin, 22% or 20% of M2 to M4 kept at global route, the gaps' rows
blocked at global route, or the gates moved along their pin edges brought
them to none. Cutting the rows in the gaps did (``cluster-21``), but every
change that moved the placement had broken the boundary skew after the tree
(27.6 to 42.3 ps against 24 ps).

The cause of that was the spare flops. They are hung on leaves whose branch
clocks no engine and no engine's port register, but the test took only the
port register's own leaf and its siblings. Behind a clock gate, the leaf
that drove the gate was not kept free, and a spare there moved the gated
port registers: after the tree of ``cluster-20`` the cluster's port
registers at engine 2 spread from 395.7 to 426.3 ps at SS, where the tree
itself had kept every boundary within 17.2 ps. The flow now keeps every net
from the root to an engine pin or a port register free of spare flops,
through gates as well, and the leaves beside them. The first tree of
``cluster-21`` then met the goal, and the boundaries stayed within 10 to
16 ps after the spare flops were hung.

Three more changes closed the cluster. At a strip reach of 19 um a hold buffer
in the west boundary strip came 25.9 um from the nearest unused ``DFFHQN``,
because a strip's group legalizes along the strip, so the strips take a
reach of 17 um (74 groups, 4.53% of the standard cells at placement). And
the farthest buffer's lead, 26.3 ps at FF with 90 ps asked in
``cluster-22``, came to 50.6 ps with 100 ps asked. The release run of that
layout (commit 1d8a506) then failed two checks of the cluster. The rtl
check's reader made two memories of the counters' halves, two arrays now
written from two gated processes for each counter, as it had of the bucket's
valid bits; the halves are now local to each counter's block. And with the
leaves beside every port path kept free as well, 98 spare flops hung up to
80 um from a leaf's sinks and had up to 105.7 ps of clock slew at TT, where
sign-off allows 60 ps. Leaves beside the port paths take spares again, and
a spare joins the leaf with the nearest sink, which still left 22 clock pins
over 60 ps (``cluster-24``). Letting the spares with no free leaf near take a
port path's leaf brought the boundary skew to 24.4 ps after the tree with a
reach of 20 um and to 24.5 ps after routing with 35 um, so the cluster is not
closed. Hanging the spare flops inside the tree's loop, so that the skew goal
is judged with them, did not converge with either leaf rule (``cluster-17``
and ``cluster-27``).

.. list-table:: Layout runs
   :header-rows: 1

   * - Run
     - Level
     - Reached
     - Outcome
   * - ``gate-lead-1``
     - engine
     - clock tree
     - lead asked at the gates' clock pins: macros -6.4 to 1.3 ps ahead at
       SS, -5.3 ps at FF, stopped
   * - ``gate-lead-2``
     - engine
     - clock tree
     - gates hung higher on their branches: 4.8 to 76.8 ps at SS, -4.3 ps
       at FF, stopped
   * - ``gate-lead-3``
     - engine
     - global route
     - lead asked on the macro pins: 72.8 to 81.2 ps at SS, 44.0 to 49.0 ps
       at FF, no edge over, worst gate enable +52.7 ps at 1.111 ns
   * - ``engine-1``
     - engine
     - finish
     - with the register gates: +35.7 ps and +11.9 ps at 1.111 ns, but the
       tree had sized the 24 macro gates down to ``ICGx1`` (9) and ``ICGx2``
       (15); not used
   * - ``cluster-1``
     - cluster
     - global route
     - macro gates sized down likewise, 3 edges over, stopped
   * - ``engine-2``
     - engine
     - global route
     - gates held at ``ICGx5``: 2 edges over, stopped
   * - ``engine-3``
     - engine
     - global route
     - flops kept together by gate in the chains: 1 edge over in the token
       queue, stopped
   * - ``engine-4``
     - engine
     - finish
     - token queue padded by three sites: no edge over, +23.4 ps and
       +10.7 ps at 1.111 ns, gated nets buffered by the tree
   * - ``cluster-2``
     - cluster
     - clock tree
     - buffers led by 10.4 to 90.9 ps at SS and 21.1 ps at FF, stopped
   * - ``cluster-3``
     - cluster
     - clock tree
     - gates moved to their pins: 16.4 ps at FF, stopped
   * - ``engine-5``
     - engine
     - finish
     - gated nets left out of the tree and gates at their pins: no edge
       over, +18.8 ps and +10.1 ps at 1.111 ns
   * - ``cluster-4``
     - cluster
     - global route
     - as ``engine-5``: 2 edges over at the east staging buffer's pin edge,
       stopped
   * - ``cluster-5``
     - cluster
     - clock tree
     - gates 5 um out from the pin edge: 34.6 ps at FF, stopped
   * - ``cluster-6``
     - cluster
     - global route
     - 90 ps asked: 42.8 ps at FF, 4 edges over among the east ring's
       registers and hold buffers, stopped
   * - ``cluster-7``
     - cluster
     - global route
     - ring registers padded by a site: 1 edge over, stopped
   * - ``cluster-8``
     - cluster
     - clock tree
     - two sites: 30.0 ps at FF, under the 35 ps then checked, stopped
   * - ``engine-6``
     - engine
     - finish
     - valid bits held as one vector a bank, since the rtl check's reader
       made a memory of the array that no prover can model: no edge over,
       +28.0 ps and +12.1 ps at 1.111 ns, macros led 36.5 to 51.8 ps at FF;
       the release engine
   * - ``cluster-9``
     - cluster
     - clock tree
     - 100 ps asked: boundary skew not within 20 ps in six builds, 26.8 ps
       at the end, stopped
   * - ``cluster-10``
     - cluster
     - global route
     - 90 ps asked, 27 ps checked: 39.4 ps at FF, 2 edges over, stopped
   * - ``cluster-11``
     - cluster
     - global route
     - hold buffers padded by two sites: 3 edges over, stopped
   * - ``cluster-12``
     - cluster
     - global route
     - 5 ps hold margin: 1 edge over, stopped
   * - ``cluster-13``
     - cluster
     - clock tree
     - rows cut in the column gaps: boundary skew 33.7 ps at FF, stopped
   * - ``cluster-14``
     - cluster
     - global route
     - 22% of M2 to M4 kept at global route: 1 edge over, stopped
   * - ``cluster-15``
     - cluster
     - global route
     - the gaps' rows blocked at global route, their taps removed: 4 edges
       over at the gap's mouth, stopped
   * - ``cluster-16``
     - cluster
     - global route
     - gates 5 um out from the pin edge and 5 um along it: buffers led by
       51.9 to 65.6 ps at FF, boundary skew within the limit, 2 edges over,
       stopped; the committed flow
   * - ``cluster-17``
     - cluster
     - clock tree
     - the gaps' rows cut and the spare flops hung in each build of the
       tree: boundary skew 42.3 ps at FF, stopped
   * - ``cluster-18``
     - cluster
     - clock tree
     - spare groups kept out of the gaps: boundary skew 38.4 ps at SS,
       stopped
   * - ``cluster-19``
     - cluster
     - global route
     - ``cluster-16`` with a fifth of M2 to M4 kept at global route: the same
       tree, 2 edges over in the gap, stopped
   * - ``cluster-20``
     - cluster
     - clock tree
     - ``cluster-16`` with the ring registers padded by three sites: boundary
       skew 27.6 ps, stopped
   * - ``cluster-21``
     - cluster
     - finish
     - the gaps' rows cut and the spare flops kept off every port path:
       boundary skew within 16 ps, no edge over at global route; the first
       release run of its commit 3d9facd then stopped at the spare report,
       25.9 um at a hold buffer
   * - ``cluster-22``
     - cluster
     - clock tree
     - strip reach 17 um: buffers 26.3 ps ahead at FF, stopped
   * - ``cluster-23``
     - cluster
     - finish
     - 100 ps asked: buffers 50.6 to 68.0 ps ahead at FF, boundary skew 11 to
       18 ps, no edge over, no ECO marker, +73.5 ps and +12.6 ps at
       1.111 ns on the flow's extraction, spares 19.2 um (commit 1d8a506)
   * - ``release-1d8a506``
     - both
     - sign-off
     - ``make signoff`` from a fresh clone: SIGNOFF FAIL on ``cluster`` (rtl:
       two memories of the counters; clocks: 105.7 ps of slew at a spare
       flop); ``engine`` stopped on files that an earlier run of the
       script, still running, had written into its folder
   * - ``cluster-24``
     - cluster
     - finish
     - counters' halves local to their blocks, leaves beside the port paths
       open to spares: rtl, slack and electrical pass, clocks 70.4 ps at a
       spare flop (22 pins over)
   * - ``cluster-25``
     - cluster
     - clock tree
     - spares within 20 um of no free leaf's sink take a port path's leaf:
       104 of 216 did, boundary skew 24.4 ps, stopped
   * - ``cluster-26``
     - cluster
     - finish
     - 35 um: 47 spares on port paths, the farthest 34.8 um from a sink,
       buffers 54.4 to 71.0 ps ahead at FF, no edge over; the routed
       boundary skew 24.5 ps at SS (engine 2), stopped; the flow of commit
       960151e
   * - ``cluster-27``
     - cluster
     - clock tree
     - ``cluster-26`` with the spare flops hung inside the tree's loop: no
       build within the goal in six (21 spares on port paths), boundary
       skew 38.4 ps, stopped


Results
=======

The engine below is the layout that commit abffa3f builds (run
``engine-6``), judged by sign-off runs with ``--record`` on this machine: SIGNOFF PASS on
``engine`` (28 passed, 23 minutes at ``-j 7``) and on ``engine_900`` (28
passed, 22 minutes). The release 1.3 figures come from that release's run of
fb7714d. The workload and its activity are the same, since the testbench is
locked, and so are the duties of every macro port.

.. list-table:: Engine, release 1.3 against the power recovery
   :header-rows: 1

   * - Figure
     - 1.3, 800 MHz
     - Now, 800 MHz
     - 1.3, 900 MHz
     - Now, 900 MHz
   * - Workload power at TT (target at most 92.0 and 99.2 mW)
     - 102.329 mW
     - 63.202 mW
     - 110.224 mW
     - 65.968 mW
   * - internal
     - 59.207 mW
     - 20.482 mW
     - 66.496 mW
     - 22.690 mW
   * - switching
     - 5.482 mW
     - 5.103 mW
     - 6.088 mW
     - 5.662 mW
   * - leakage
     - 1.640 mW
     - 1.617 mW
     - 1.640 mW
     - 1.617 mW
   * - clock (tree and gates)
     - 3.171 mW
     - 2.673 mW
     - 3.561 mW
     - 2.997 mW
   * - sequential
     - 5.183 mW
     - 4.932 mW
     - 5.791 mW
     - 5.504 mW
   * - combinational
     - 4.659 mW
     - 4.382 mW
     - 5.135 mW
     - 4.832 mW
   * - macro (fixed 36.0 mW included)
     - 89.315 mW
     - 51.213 mW
     - 95.738 mW
     - 52.635 mW
   * - Setup at SS, hold at FF
     - +166.7 ps, +12.0 ps
     - +172.2 ps, +12.1 ps
     - +27.7 ps, +12.0 ps
     - +33.2 ps, +12.1 ps
   * - IR drop, worse rail (at most 0.5%)
     - 0.31%
     - 0.23%
     - 0.34%
     - 0.24%
   * - Instances, SLVT share (at most 28%)
     - 41,473, 18.40%
     - 40,006, 12.82%
     - same layout
     - same layout
   * - Cells at synthesis
     - 34,921
     - 34,878
     - same netlist
     - same netlist
   * - Coverage, lines and branches
     - 99.5%, 98.8%
     - 99.5%, 98.6%
     - as at 800 MHz
     - as at 800 MHz
   * - Mutants caught, all and control
     - 26 of 30, 17 of 20
     - 26 of 30, 17 of 20
     - as at 800 MHz
     - as at 800 MHz

The engine's macro rows fell from 53.3 to 15.2 mW at 800 MHz: the hash
banks' from 17.8 to 9.5 mW, the compressor window's from 17.8 to 3.3 mW and
the decompressor window's from 17.8 to 2.5 mW, in line with the duties. The
24 macro gates draw 0.084 mW and the bucket's four valid-bit gates 0.019 mW,
and the clock group (tree and gates) fell from 3.17 to 2.67 mW. The saving at
800 MHz is 39.1 mW (38.2%) against the 38.1 mW that the duties gave for the
macros alone.

The branch that coverage no longer reaches (``rtl/engine/eng_bucket.sv``
line 179, the else of the valid bits' load) is the cycle in which the bank's
gate is open for neither a clear nor an entry, which only scan shift gives.
The mutants' survivors are those of release 1.3 at the same places
(``eng_decomp_queue.sv`` line 104 twice, ``eng_select.sv`` line 138,
``eng_packer.sv`` line 306, and control mutants 90, 99 and 110), answered in
the run record *Survivors of the mutant checks*, so the gates added no
survivor in the engine.

The flow's own figures of the engine's finished layout at 1.111 ns (SS, its
own extraction, ``make path-classes-engine``): worst path +28.0 ps in the
decompressor's parser; macro gate enables +67.9 ps (compressor window read,
through the fetch address), +75.6 ps (decompressor window read), +148.7 ps
(hash bank read) and over +416 ps on every write port; register gate enables
+31.6 ps. The fetch address class, +98.7 ps in release 1.3, is +40.4 ps. The
macros lead the registers by 66.4 to 78.8 ps at SS and 36.5 to 51.8 ps at FF,
and the 24 macro clock pins have at most 37.1 ps of slew at TT (60 ps
allowed), read in OpenROAD on the finished layout with the TT libraries.

The cluster is not signed off. Its release run of commit 1d8a506 judged a
finished layout and failed on rtl, clocks, levels and record (the last two
because the engine's run had stopped on a foreign folder), with its other
26 checks passing, among them slack (setup +210.5 ps at 1.25 ns) and power,
which read 79.9 mW for the cluster's own part without the engines. With four
engines at 63.2 mW that is about 332.7 mW at 800 MHz against the 457.0 mW
target, an estimate from two runs rather than one sign-off figure. The
cluster at 900 MHz, its IR drop, boundary skew by flat timing, and revision B
were not measured.

The input bus's select trees at 900 MHz, whose class fell from +229.6 ps
routed to +21.6 ps after the routed ECO in release 1.3, were traced on that
release's layout: the ECO's slew repair split the trees' long segments and
sized two buffers down, and the path stayed above the ECO's 15 ps setup
margin, so setup repair never saw it. The ECO rerun in memory from that
layout's routed database with a 70 ps margin resized six cells (no buffer
added) and gave +83.0 ps for the class and +77.2 ps for the cluster's worst
path, with hold unchanged at +12.3 ps and no router marker. The cluster's
ECO now repairs setup up to 70 ps; it has not run on a routed cluster of
this work.


What was not run or not checked
===============================

- A passing sign-off of the cluster at either grade, and revision B on it.
- A release run that passed, the hand-off views (``make handoff``) of this
  work and the integration figures, which stay those of release 1.3.
- The own checks on routed netlists of this work (flat timing, scan shift,
  four-state reset on the netlists). The four-state reset of the RTL passed
  with the counter reads.
- The engine's register gates' saving by itself: the bucket's valid bits and
  the clock tree were not separated from the macro gates' saving.

