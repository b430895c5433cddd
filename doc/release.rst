=============================
Keelback-CMP release notes
=============================

Keelback-CMP is the inline LZ compress-and-verify cluster of a storage
offload chip, built on ASAP7 as two hardened levels: the engine
(``cmp_engine``), placed four times, and the cluster (``cmp_cluster``), which
the chip places eight times. Release 1.0 runs at 800 MHz. Release 1.1 adds a
900 MHz speed grade from the same RTL and one layout of each level, and
release 1.1.1 signs that grade off. Release 1.1.2 holds a page's first beat
at the pins while a short page ahead of it is padded. Release 1.2 puts spare
cells into both levels and adds a metal-only ECO stage, qualified on
revision B of the cluster. Release 1.3 brings the cluster's die from
123,077 um2 to 108,247 um2, so that the chip can place its clusters 350 um
apart.

Release 1.3
===========

Release 1.3 is commit fb7714d of the repository, with the annotated tag
``v1.3`` on a later commit. The RTL, the testbench, the constraints, the
engines (layout, outline, pins, abstract and timing views), the clock and
scan structure, the spare mix and its 25 um rule and the IR split are those
of release 1.2. The specification's limits for ``cluster`` and
``cluster_900`` gained one goal, ``die_area_um2`` at most 110,000. CI
(``.ci/run`` in a fresh clone with an empty HOME) passed 30 of 30 checks on
commit e14b900.

What changed
------------

- The cluster's twelve buffers stand in four columns of three, two a side,
  each column spanning both engines of its side. The inner columns hold the
  staging buffers at the heights of their engines' pins and face the 24 um
  centre column, and the page buffers take the outer columns and the middle
  row (Keelback-CMP design plan, section Floorplan, Cluster). The die is
  331.884 um by 326.160 um (108,247 um2), against 377.352 um by 326.160 um
  (123,077 um2). The spine is 126.88 um wide, with 8 um boundary strips and
  10 um bands, and its rows are 34.6% utilized at placement (19.7% in
  release 1.2).
- The widths were fixed on placed trials, whose fill of every zone by unit
  the new report ``make zone-fill-cluster`` gives (run record *Cluster area
  recovery*). The power grid and the feed points under the bumps follow the
  new outline (``make power-sources-cluster``), with the M9 straps in phase
  with the pads.
- The cluster's clock tree is built without the spare flops, which are then
  hung on leaves that clock no engine and no port register. In release 1.2
  they had joined the port registers' leaves, which raised the boundary
  skew from 11.9 ps to 22.4 ps. It is now 16.8 ps at SS and 12.2 ps at
  FF.
- The cluster's spare groups cover every strip over its whole length: 67
  groups (3.7% of its instances) against 86 (4.8%), every placed cell within
  21.4 um of an unused spare of each function.
- Revision B is built by the same ECO stage and patch from this release's
  cluster (8 nets rerouted on M2 to M4 and V1 to V3, no cell changed).
- The integration notes give the new outline, the 350 um pitch, the pad
  phase and the spare list, and the hand-off views are those of the new
  outline.

Rebuilding
----------

Check out commit fb7714d (the tag ``v1.3``, where the clone carries tags),
link ``build/`` to an empty folder and run::

    make signoff PNR_THREADS=8 SIGNOFF_ARGS="--release -j 14"
    make signoff-rev-b PNR_THREADS=8 SIGNOFF_ARGS="--release -j 14"

The first command took 79 minutes on this machine and ended with exit
code 0, and the second 43 minutes.

The lock changed after release 1.2: the cluster's limits now hold the
``die_area_um2`` goal of at most 110,000 um2. Rebuilding release 1.2 or any
earlier release from its commit therefore fails the lock check (``signoff
lock``, and the lock item of every configuration), and its cluster of
123,077 um2 fails the die goal, because those commits carry the older
limits and the older die. Their figures stand as recorded in their own
release notes.

Sign-off
--------

The release run gave SIGNOFF PASS on all four configurations, and every own
check passed (run record *Release sign-off run of release 1.3*):

.. list-table::
   :header-rows: 1

   * - Configuration
     - Setup at SS
     - Hold at FF
     - Power (estimate)
     - IR drop
     - Verdict
   * - ``engine``
     - +166.7 ps
     - +12.0 ps
     - 102.3 mW
     - 0.31%
     - SIGNOFF PASS (29 passed)
   * - ``cluster``
     - +170.9 ps
     - +12.3 ps
     - 507.8 mW
     - 1.14%
     - SIGNOFF PASS (30 passed)
   * - ``engine_900``
     - +27.7 ps
     - +12.0 ps
     - 110.2 mW
     - 0.34%
     - SIGNOFF PASS (29 passed)
   * - ``cluster_900``
     - +31.9 ps
     - +12.3 ps
     - 543.8 mW
     - 1.25%
     - SIGNOFF PASS (30 passed)

The cluster's die is 108,247 um2 at both grades, within the goal of
110,000 um2. Flat timing across the hierarchy met setup (+159.2 ps at
1.25 ns, +20.2 ps at 1.111 ns) and hold (+12.2 ps), with the engines' port
registers within 16.8 ps of the cluster's at SS and 12.2 ps at FF. The
cluster has 38,043 instances (1.12% SLVT) with no withdrawn cell, and the
engine's figures are those of release 1.2.

Revision B, built by ``make signoff-rev-b`` in the same clone from that
run's routed cluster, gave SIGNOFF PASS on ``cluster_rev_b`` and
``cluster_rev_b_900`` with the release bars (31 passed each) and ended with
exit code 0 (run record *Revision B of the cluster*). Its ``[frozen]`` check
against the release cluster gave 0 cells added, removed, resized and moved
and 8 nets rerouted, on M2 to M4 and V1 to V3, and its timing equals the
release's.

Known limitations
-----------------

- The boundary skew (16.8 ps at SS) is not back at the 11.9 ps of release
  1.1.2. A tree built again for the same leads lands up to 14 ps away, so the
  loop that leads the engines' pins keeps the first tree within 20 ps on the
  placement's estimate (run record *Cluster area recovery*).
- The die's margin under the goal is 1.6%, since the band takes 10 um where
  the plan had 8 um.
- The other limitations of release 1.2 stand, with the cluster's spare
  share now 3.7% of its instances (67 groups) against the plan's 2%.

Release 1.2
===========

Release 1.2 is commit 02230d7 of the repository, with the annotated tag
``v1.2`` on a later commit. The RTL, the testbench, the constraints, the
specification's limits, both outlines, the macro and pin placement, the
power grid, the clock structure and the scan chains are those of release
1.1.2. CI (``.ci/run`` in a fresh clone with an empty HOME) passed 30 of 30
checks on commits 02230d7 and a755edd.

What changed
------------

- Both levels carry groups of spare cells in their base layers: 37 groups of
  20 cells in the engine and 86 groups of 21 in the cluster, every spare
  within the restricted list and RVT (Keelback-CMP design plan, section
  Spare cells). Every placed standard cell lies within 25 um of an unused
  spare of each function. The own layout report counts them and measures
  that distance, and the hand-off lists them by group, function and place.
- Both levels were laid out again with the spares and closed at 900 MHz
  (run record *Spare cells in both levels' layouts*).
- The metal-only ECO stage (``make eco-NAME``) connects spares from a
  netlist patch on a routed level and routes only the changed nets on M2 to
  M4 (Keelback-CMP metal-only ECO).
- Revision B of the cluster, which reads ``0x4B430002`` in ``ID``, is built
  from this release's routed cluster by that stage and signed off at both
  grades (``make signoff-rev-b``). It is not released: this release reads
  ``0x4B430001``.
- The cluster's configurations name their layout files themselves, so that
  revision B can share the cluster's layout settings.

Rebuilding
----------

Check out commit 02230d7 (the tag ``v1.2``, where the clone carries tags),
link ``build/`` to an empty folder and run::

    make signoff PNR_THREADS=8 SIGNOFF_ARGS="--release -j 14"
    make signoff-rev-b PNR_THREADS=8 SIGNOFF_ARGS="--release -j 14"

The first command took 80 minutes on this machine and ended with exit code 0.
The second builds revision B from the first one's routed cluster and signs it
off at both grades in 44 minutes. On commit 02230d7 revision B's figures are
not yet in ``runs/signoff.csv``, so there its run needs ``--record`` in place
of the release bars, which the sign-off command refuses to combine with
recording. From commit 0323d16 on the release bars apply.

Sign-off
--------

The release run gave SIGNOFF PASS on all four configurations, and every own
check passed (run record *Release sign-off run of release 1.2*):

.. list-table::
   :header-rows: 1

   * - Configuration
     - Setup at SS
     - Hold at FF
     - Power (estimate)
     - IR drop
     - Verdict
   * - ``engine``
     - +166.7 ps
     - +12.0 ps
     - 102.3 mW
     - 0.31%
     - SIGNOFF PASS (29 passed)
   * - ``cluster``
     - +212.4 ps
     - +12.1 ps
     - 507.7 mW
     - 0.98%
     - SIGNOFF PASS (30 passed)
   * - ``engine_900``
     - +27.7 ps
     - +12.0 ps
     - 110.2 mW
     - 0.34%
     - SIGNOFF PASS (29 passed)
   * - ``cluster_900``
     - +73.4 ps
     - +12.1 ps
     - 543.7 mW
     - 1.06%
     - SIGNOFF PASS (30 passed)

Flat timing across the hierarchy met setup (+159.2 ps at 1.25 ns, +20.2 ps
at 1.111 ns) and hold (+12.1 ps), with the engines' port registers within
22.4 ps of the cluster's at SS and 17.0 ps at FF. The engine has 41,473
instances (18.40% SLVT) and the cluster 37,371 (0.73% SLVT), with no
withdrawn cell. The engine's utilization is 58.0% at the floorplan and 62.2%
after routing, in the outline of 16,319 um2.

Revision B, built by ``make signoff-rev-b`` in the same clone from that
run's routed cluster, gave SIGNOFF PASS on ``cluster_rev_b`` and
``cluster_rev_b_900`` (30 passed each) in its first run, with ``--record``
(run record *Revision B of the cluster*). Its ``[frozen]`` check against the
release cluster gave 0 cells added, removed, resized and moved and 8 nets
rerouted, on M2 to M4 and V1 to V3. Its timing equals the release's (setup
+212.4 ps at 1.25 ns and +73.4 ps at 1.111 ns, hold +12.1 ps). With those
figures committed (commit 0323d16), ``make signoff-rev-b`` in the same clone
with the release bars gave SIGNOFF PASS on both (31 passed each) and ended
with exit code 0.

Known limitations
-----------------

Those of release 1.1.2 below still stand. These are added:

.. list-table::
   :header-rows: 1

   * - Item
     - Effect
     - Record
   * - spare share of the cluster
     - The cluster's logic is spread thinly over its spine, so the 25 um
       rule needs 86 groups, 4.8% of its instances, against the plan's 2%.
     - run record *Spare cells in both levels' layouts*
   * - boundary skew
     - The engines' port registers are up to 22.4 ps from the cluster's at
       SS (17.0 ps at FF), against 11.9 ps in release 1.1.2, within the 24 ps
       limit.
     - own check ``own-flat-timing``
   * - ECO limits
     - The stage stops on a cut net that has wiring above M4, and it has no
       antenna check of its own beyond the router's.
     - Keelback-CMP metal-only ECO

Release 1.1.2
=============

Release 1.1.2 is commit 2ba73c8 of the repository, with the annotated tag
``v1.1.2`` on a later commit. The commits after 2ba73c8 up to the tag change
only documents, run records and the cluster's layout picture. CI
(``.ci/run`` in a fresh clone with an empty HOME, on commit 2ba73c8) passed
24 of 24 checks.

What changed
------------

- The input slice also holds a page's first beat at the pins while a short
  page ahead of it is padded, up to the padding's last zero row
  (Keelback-CMP interface specification, section Input flow). A short page
  costs 257 input cycles, one more than a full page. Behind two one-beat
  pages, a page of literal runs now leaves 1,602 cycles after its first
  accepted beat, against 2,112 before (design review finding H2,
  ``make test-short-pages``).
- The interface specification states the page latency bound as the
  testbench applies it: less the sender's pauses inside the page, with no
  mismatch on the page or the seven before it, and at the compressed limit's
  reset value (design review findings P1 and P2).
- The cluster's scan chains keep each clock gate's flops together. Links
  between two gates' branches had needed most of the cluster's hold buffers
  on scan inputs. Global route now adds 1,987 hold buffers instead of 3,189,
  and the ECO after routing 169 instead of 2,114, so the cluster has 36,576
  instances after routing instead of 41,701.
- Global route puts a buffer back on each input port that setup repair left
  meeting logic, and keeps it.
- The decompressor's unit test kills control mutant 110 of the engine draw.
- The engine's layout is that of release 1.1.1. The cluster was laid out
  again.

Rebuilding
----------

Check out commit 2ba73c8 (the tag ``v1.1.2``, where the clone carries tags), link
``build/`` to an empty folder and run::

    make signoff PNR_THREADS=8 SIGNOFF_ARGS="--release -j 14"

It took 81 minutes on this machine and ended with exit code 0. To rebuild an
earlier release, check out 3910d8a (``v1.1.1``), 01f31dc (``v1.1``) or
907c695 (``v1.0``) and run the
command that its notes below give.

Sign-off
--------

The release run of 2ba73c8 (run record *Release sign-off run, commit
2ba73c8*) gave these verdicts.

.. list-table::
   :header-rows: 1

   * - Configuration
     - Verdict
     - Setup at SS
     - Hold at FF
     - Power at TT
   * - ``engine`` (800 MHz)
     - SIGNOFF PASS, 29 checks passed
     - +181.4 ps
     - +9.6 ps
     - 102.0 mW
   * - ``cluster`` (800 MHz)
     - SIGNOFF PASS, 30 checks passed
     - +181.9 ps
     - +12.6 ps
     - 506.0 mW
   * - ``engine_900``
     - SIGNOFF PASS, 29 checks passed
     - +42.4 ps
     - +9.6 ps
     - 109.9 mW
   * - ``cluster_900``
     - SIGNOFF PASS, 30 checks passed
     - +42.9 ps
     - +12.6 ps
     - 541.8 mW

Every own check passed: flat timing at 1.25 ns (setup +169.9 ps at SS, hold
+10.2 ps at FF) and at 1.111 ns (setup +30.9 ps, hold +10.2 ps), with the
engines' port registers within 11.9 ps of the cluster's at SS and 12.1 ps at
FF, scan shift of all 20 chains, the four-state reset, utilization,
channels, the Vt mix (SLVT 16.71% of the engine's instances, 0.87% of the
cluster's) and withdrawn cells (none). The cluster's setup slack at SS is
lower than in release 1.1.1 (+42.9 ps against +102.1 ps at 900 MHz),
because the ECO's slew repair put a chain of buffers on the staging ring's
tag net to a write queue, which is now the worst path.

Known limitations
-----------------

Those of release 1.1.1 below still stand, but for the pages behind short
pages, which this release mends. This is added:

.. list-table::
   :header-rows: 1

   * - Item
     - Effect
     - Record
   * - latency at a raised compressed limit
     - With ``COMPRESSED_LIMIT`` at 0xFFF, a stream of pages that pack to
       255 words waits for ring credit, and its pages leave up to 2,413
       cycles after their first accepted beat. The latency bound holds at
       the limit's reset value.
     - design review finding P1; ``make known-miss-full-limit``

Release 1.1.1
=============

Release 1.1.1 is commit 3910d8a of the repository, with the annotated tag
``v1.1.1`` on a later commit. The commits after 3910d8a up to the tag add a
listed miss (``make known-miss-short-pages``), fix the exit code of ``make
signoff``, and change documents and run records. CI (``.ci/run`` in a fresh
clone with an empty HOME, on commit 41fadee) passed 21 of 21 checks.

What changed
------------

- The input slice holds a page's first beat at the pins until the page's
  buffer is free (Keelback-CMP interface specification, section Input flow).
  A page's latency now starts with a beat that its buffer can take, and the
  silence run's page 20 leaves 1,971 cycles after its first accepted beat at
  both grades, against 2,049 at 900 MHz before. Its last beat leaves in the
  same cycle as before (design review finding H1).
- The input slice has a unit bench, and the change has a design review
  (findings H1 to H4).
- The cluster was laid out again, with its page buffer controllers padded by
  a site a side. The engine's layout is that of release 1.1.
- The 800 MHz cluster configuration names the engine's 800 MHz run for its
  levels check.

Rebuilding
----------

Check out commit 3910d8a (the tag ``v1.1.1``, where the clone carries tags), link
``build/`` to an empty folder and run::

    make signoff PNR_THREADS=8 SIGNOFF_ARGS="--release -j 14"

It took 74 minutes on this machine. To rebuild release 1.1 or 1.0, check out
01f31dc (``v1.1``) or 907c695 (``v1.0``) and run the command that their notes below give. On
those tags the last rule of ``make signoff`` ends with exit code 2 even when
every configuration and own check passes, so read the line that begins with
``signoff: exit codes``.

Sign-off
--------

The release run of 3910d8a (run record *Release sign-off run, commit
3910d8a*) gave these verdicts.

.. list-table::
   :header-rows: 1

   * - Configuration
     - Verdict
     - Setup at SS
     - Hold at FF
     - Power at TT
   * - ``engine`` (800 MHz)
     - SIGNOFF PASS, 29 checks passed
     - +181.4 ps
     - +9.6 ps
     - 102.0 mW
   * - ``cluster`` (800 MHz)
     - SIGNOFF PASS, 30 checks passed
     - +241.1 ps
     - +12.2 ps
     - 506.2 mW
   * - ``engine_900``
     - SIGNOFF PASS, 29 checks passed
     - +42.4 ps
     - +9.6 ps
     - 109.9 mW
   * - ``cluster_900``
     - SIGNOFF PASS, 30 checks passed
     - +102.1 ps
     - +12.2 ps
     - 542.1 mW

Every own check passed: flat timing at 1.25 ns (setup +173.2 ps at SS, hold
+10.2 ps at FF) and at 1.111 ns (setup +34.2 ps, hold +10.2 ps), with the
engines' port registers within 15.2 ps of the cluster's at SS and 13.8 ps at
FF, scan shift of all 20 chains, the four-state reset, utilization,
channels, the Vt mix (SLVT 16.71% of the engine's instances, 0.37% of the
cluster's) and withdrawn cells (none). Make ended with exit code 2 on the
fault of its last rule described above.

Known limitations
-----------------

Those of release 1.1 below still stand, but for the silence run's page
latency. These are added:

.. list-table::
   :header-rows: 1

   * - Item
     - Effect
     - Record
   * - pages behind short pages
     - A first beat that the input slice takes while a short page is padded
       waits behind the padding, and a page of literal runs behind two
       one-beat pages leaves 2,112 cycles after its first accepted beat.
     - design review finding H2; ``make known-miss-short-pages``
   * - latency seen from the sender
     - Counted from the sender's first offer of its first beat, the silence
       run's page 20 still takes 2,047 cycles at 900 MHz.
     - design review finding H1

Release 1.1
===========

Release 1.1 is commit 01f31dc of the repository, with the annotated tag
``v1.1`` on the commit that records its CI run. The commits after 01f31dc up
to the tag change only documents and run records. CI (``.ci/run`` in a fresh
clone with an empty HOME) passed 19 of 19 checks.

What changed
------------

- A 900 MHz speed grade (``clk_core`` at 1.111 ns, one eighth of DDR5-7200)
  from the same RTL and one layout of each level. Its constraints
  (``constraints/engine_func_900.sdc``, ``constraints/cluster_func_900.sdc``)
  equal those of 800 MHz but for the period, the engine's port share (667 ps,
  60% of the period) and the bounds of the resets and crossings (one core
  period). Its design descriptions (``designs/*_900.json``) and sign-off
  configurations (``signoff/engine_900.toml``, ``signoff/cluster_900.toml``)
  include the grade's limits, and ``cluster_900`` judges the engine's
  900 MHz run in its ``levels`` check.
- Synthesis and layout close both levels against the 900 MHz constraints.
  The 800 MHz constraints are those of release 1.0 and serve that grade's
  sign-off on the same layout. The engine's placement pads the decompressor's
  token queue by two sites a side, which the netlist synthesized for
  1.111 ns needs to route.
- ``make signoff`` runs the four configurations and the own checks at both
  grades (``own-flat-timing-900`` beside ``own-flat-timing``), CI runs the
  early sign-off of the two new configurations, and ``make handoff`` carries
  both grades' SDC.
- ``make path-classes-engine`` and ``path-classes-cluster`` report the worst
  paths by class with their depth and Vt mix.
- The RTL, the testbench, the reference model and the macro models are those
  of release 1.0. The shared parts of each level's configurations moved into
  ``signoff/engine_layout.toml`` and ``signoff/cluster_layout.toml``.

Rebuilding
----------

Check out commit 01f31dc (the tag ``v1.1``, where the clone carries tags), link
``build/`` to an empty folder and run::

    make signoff PNR_THREADS=8 SIGNOFF_ARGS="--release -j 14"

This rebuilds both levels and their hand-off views as for release 1.0, runs
the sign-off command on ``engine``, ``cluster``, ``engine_900`` and
``cluster_900`` in that order, and runs the own checks. It took 76
minutes on this machine. The engine's layout came out the same at 6 and 8
threads.

To rebuild release 1.0, check out 907c695 (``v1.0``) instead and run the command that
its own notes below give. Its layout and hand-off views rebuild unchanged
(the engine's final report gave +40.1 ps at 1.25 ns in a rebuild of the tag
for this release). Its sign-off's ``lock`` check compares the checkout with
the specification's locked files of the day, which now hold the 900 MHz
limits files that the tag predates, so on the tag that check now fails
alone (``signoff lock`` on a checkout of ``v1.0``).

Sign-off
--------

The release run of 01f31dc (run record *Release sign-off run, commit
01f31dc*) gave these verdicts.

.. list-table::
   :header-rows: 1

   * - Configuration
     - Verdict
     - Setup at SS
     - Hold at FF
     - Power at TT
   * - ``engine`` (800 MHz)
     - SIGNOFF PASS, 29 checks passed
     - +181.4 ps
     - +9.6 ps
     - 102.0 mW
   * - ``cluster`` (800 MHz)
     - SIGNOFF PASS, 30 checks passed
     - +204.2 ps
     - +12.4 ps
     - 506.2 mW
   * - ``engine_900``
     - SIGNOFF FAIL under the release bars, on the open rows alone (bench, coverage, mutants, gate simulation); 25 checks passed
     - +42.4 ps
     - +9.6 ps
     - 109.9 mW
   * - ``cluster_900``
     - SIGNOFF FAIL under the release bars, on the open rows alone (bench, coverage, mutants, gate simulation, levels); 25 checks passed
     - +65.2 ps
     - +12.4 ps
     - 542.0 mW

Every own check passed: flat timing across the hierarchy at 1.25 ns (setup
+173.2 ps at SS, hold +10.2 ps at FF) and at 1.111 ns (setup +34.2 ps, hold
+10.2 ps), with the engines' port registers within 10.6 ps of the cluster's
at SS and 15.5 ps at FF, scan shift of all 20 chains, the four-state reset,
utilization, channels, the Vt mix (SLVT 16.71% of the engine's instances,
1.00% of the cluster's) and withdrawn cells (none). The 800 MHz grade is
signed off. The 900 MHz grade is not: its rows in ``signoff/pending`` name
the silence run below, and the release bars refuse any open row.

Known limitations
-----------------

Those of release 1.0 below still stand, since the RTL and the testbench are
unchanged. The speed grade adds these:

.. list-table::
   :header-rows: 1

   * - Item
     - Effect
     - Record
   * - page latency at 900 MHz
     - In the silence run, the eighth page after the last of three injected
       second passes leaves 2,049 cycles after its first beat, one over the
       2,048-cycle bound (2,045 at 800 MHz), because the ``INJECT`` writes
       hold the input for a fixed time in the register domain. The
       900 MHz grade is not signed off while that stands.
     - run record *Closure of both levels at 1.111 ns*; ``signoff/pending``
   * - core reset minimum at 900 MHz
     - The testbench holds the core reset for 33 ``clk_core`` cycles at
       either grade, which at 900 MHz is 36.7 ns, under the 41.1 ns
       (37 cycles) that the specification gives there. No run tests the core
       reset at exactly its 900 MHz minimum.
     - Keelback-CMP interface specification, section Resets

Release 1.0
===========

Release 1.0 is commit 907c695 of the repository, with the annotated tag
``v1.0`` on the commit that adds these notes. The commits after 907c695 up to
the tag change only documents, run records and layout pictures, not the RTL,
the constraints, the flow or the sign-off configurations.

.. list-table::
   :header-rows: 1

   * - Part
     - Where
   * - RTL of both levels and the macro models
     - ``rtl/``
   * - reference model and its tests
     - ``model/``
   * - testbench, its cases and the unit tests
     - ``tb/``, ``tests/``
   * - constraints by level and mode
     - ``constraints/``
   * - layout flow, settings and checks
     - ``flow/``, ``scripts/``, ``signoff/own.mk``
   * - sign-off configurations and the specification's limits
     - ``signoff/``
   * - the installed tools' make include, synthesis script, hooks and
       versions
     - ``tools/``
   * - design plan, interface specification, integration notes, design
       review, restricted libraries
     - ``doc/``
   * - run table, sign-off figures and run records
     - ``runs/``

The hand-off views (GDS, LEF, Liberty at SS, TT and FF, netlists with and
without physical cells, SPEF, SDC by mode and a manifest) are not committed.
They are rebuilt as described below, and the Keelback-CMP integration notes
describe them.

Rebuilding
----------

Check out commit 907c695 (the tag ``v1.0``, where the clone carries tags), link
``build/`` to an empty folder and run::

    make signoff PNR_THREADS=8 SIGNOFF_ARGS="--release -j 14"

This derives the restricted libraries, synthesizes both levels, places and
routes them to GDS, writes the hand-off views into ``build/handoff/``, runs
the sign-off command on the engine and then on the cluster with the release
bars, and runs the project's own checks. It took 46 minutes on this
machine. ``make handoff`` builds the views alone, and ``.ci/run`` is the test
command. The tools that it needs and their versions are listed in the tools
folder's README.

Sign-off
--------

The release run of 907c695 (run record *Release sign-off run, commit
907c695*) gave these verdicts.

.. list-table::
   :header-rows: 1

   * - Level
     - Verdict
     - Setup at SS
     - Hold at FF
     - Cells at synthesis
   * - engine
     - SIGNOFF PASS, 27 checks passed
     - +54.9 ps
     - +10.6 ps
     - 33,961
   * - cluster
     - SIGNOFF PASS, 28 checks passed
     - +70.8 ps
     - +12.2 ps
     - 26,188 of its own

Every own check passed: flat timing across the hierarchy (setup +40.1 ps at
SS, hold +10.6 ps at FF, boundary skew 13.0 ps at SS and 9.0 ps at FF), scan
shift of all 20 chains, the four-state reset, utilization, channels, the Vt
mix and withdrawn cells. No row stands in ``signoff/pending``.

Known limitations
-----------------

These items are open. None is a sign-off item, and each has its record.

.. list-table::
   :header-rows: 1

   * - Item
     - Effect
     - Record
   * - design review finding D2
     - An injected pass whose flipped header parses to its end holds the
       decompressor's parser until its verdict, and the compressor can stall
       behind it. Only injection gives such a pass.
     - Keelback-CMP design review, finding D2;
       ``make -C tests/unit/decomp known-miss``
   * - token bound under reference gaps
     - The 5-cycle token bound holds while the reference stream keeps the
       cluster's pace. The reference word queue's 5 entries are sized by
       measurement, with no entry to spare.
     - Keelback-CMP design plan, section Engine;
       ``make -f tests/unit/engine/Makefile known-miss``
   * - surviving mutants
     - Each survivor of the draws is answered, some by argument rather than
       proof, and control mutant 110 of the engine draw is not answered.
     - run record *Survivors of the mutant checks*
   * - estimates
     - Timing through the macros, power and IR drop rest on the macros'
       typical-only views and planned power.
     - Keelback-CMP integration notes
