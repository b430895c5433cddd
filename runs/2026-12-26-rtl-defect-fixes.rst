=================
RTL defect fixes
=================

Three RTL defects were mended in one change of the RTL, and both levels were
laid out again from it: the core register read data cleared by the core
reset, one-cycle gaps inside compressed pages at the output, and the token
bound lost behind a lagging reference stream. This record gives each
defect's cause, its fix and the test that fails before the fix and passes
after it, then the layout runs and the sign-off of the result. Layout runs
used the flow's own stages on 8 threads, numbered on from the run record
*Power recovery*.

Read data cleared by the core reset
===================================

``cl_csr`` cleared ``response_rdata`` in its reset branch. The register port
captures the core's read data two to three ``clk_reg`` edges after the core
acknowledged, so a core reset whose synchronized edge fell in between turned
a read of a register into 0x00000000, neither the value from before nor the
one from after the reset. The read data now have no reset and change only
when the core takes a request. The other crossing buses (the register port's
``core_write``, ``core_address`` and ``core_wdata``) have no reset in either
domain and change only while the core's synchronized acknowledge is low, so
they were left as they were.

The new unit bench ``tests/unit/regport`` wires ``cl_regport`` and ``cl_csr``
with both reset synchronizers as the cluster does. It writes
``COMPRESSED_LIMIT`` = 0x100 + d, reads it back and pulls ``rst_core_n`` low d
core cycles after ``reg_req`` rises, for d from 0 to 120, core resets of 33
and 400 cycles and five ``clk_reg`` phases (1,210 reads).

.. list-table::
   :header-rows: 1

   * - RTL
     - Reads with neither the old nor the reset value
   * - before the fix
     - 160 of 1,210 (d = 14 to 29 in every sweep, 0x00000000)
   * - after the fix
     - 0 (1,072 read 0x100 + d, 138 read 0xE00)

``make -C tests/unit/regport mutant-read-reset`` puts the clear back in a copy
and requires the bench to fail on the read data.

Gaps inside compressed pages
============================

A staging macro refused the emitter's read whenever two writes waited in its
write queue, which happens when an engine and its partner push a word into
the same macro. The emitter then sent nothing in that cycle, inside a form 0
page. The read now goes in every cycle that asks, and the queue writes in the
other cycles. Its 4 entries are derived from the engines' word spacing, at
most (L + 8) / 3 words in any L consecutive cycles (design plan, sections
Engine ports and Staging rings), which the packer asserts
(``word_spacing``) and ``scripts/stage_queue_bound.py`` derives by search.
The derived bound is exactly 4 entries, and every queued write is issued
within 7 cycles, before its row can be read.

.. list-table::
   :header-rows: 1

   * - Run
     - Idle beats inside form 0 pages, before
     - After
   * - workload
     - 348
     - 0
   * - inject, silence, stalls
     - 17, 10, 25
     - 0, 0, 0
   * - ``make test-short-pages``, each grade
     - 2
     - 0
   * - largest write queue fill, measured in the 12 bench runs
     - ..
     - 3 (derived 4)

The staging ring's unit bench now has partner rings writing one macro under
continuous reads and checks that every read is granted in its cycle. On the
old ``cl_stage`` it fails with 273 refused reads, and
``make -C tests/unit/stage mutant-read-refusal`` requires a copy with the old
rule to fail. The locked testbench does not check for idle beats inside a
page, so only the unit bench catches that rule coming back.

Token bound behind a lagging reference stream
=============================================

The decompressor's word queue had 5 entries, set by the lag measured in the
cluster bench. A reference stream more than three words behind made the
rebuild wait for room, and the token bound failed. The cause lay partly in the
page buffer: the compress read went first on the page's macro, and the
reference reader, which keeps two rows ahead, lost a word at every meeting,
with no fixed limit inside a burst behind a long match. The reference read
now goes first, and a compress read waits at most one cycle
(``compress_wait``). The engine's ``ref_`` port gets a rule: word k is owed
18 cycles after the engine accepts compress word 2k+1, and while a word is
owed one is offered in every cycle after two cycles of ``ref_ready``. The
page buffer meets it with 16 cycles to spare, and the word queue is sized from
it at 4 entries (design plan, section Reference lag). The engine asserts the
rule (``reference_lag``) until its ``rst_n`` falls.

.. list-table::
   :header-rows: 1

   * - Check
     - Before
     - After
   * - engine unit bench with idle reference cycles (the former known miss)
     - ``token_bound`` fails
     - passes, with 10% idle cycles, starts up to 2,000 cycles late and every
       word held to the limit
   * - a reference stream that breaks the rule (``reference-lag``)
     - 3,188 and 49 ``token_bound`` failures
     - ``reference_lag`` fires first, in cycle 31
   * - 12 cluster bench runs with the rule asserted
     - every run breaks the rule (199 times in the workload)
     - no assertion, no wait for room, 16.0 bytes a cycle
   * - page buffer unit bench (``tests/unit/pagebuf``)
     - the reference check fails
     - passes; ``mutant-priority`` (compress first) fails

``make -f tests/unit/engine/Makefile mutant-word-queue`` requires a copy with
3 entries to fail. The engine sign-off's bench then failed once at 1.111 ns
(``core_reset``, seed 7): the cluster's core reset stops the reference stream
in the cycle in which the engine's ``rst_n`` falls, one cycle before the
engine's registered reset, and the assertion still counted that cycle. It now
ends with the ``rst_n`` pin, and that run and ``make test-reset-900`` pass.

Layout runs
===========

The engine laid out once (``engine-7``), with its routed setup at +21.4 ps
and hold at +10.2 ps at 1.111 ns on the flow's extraction. The cluster took
nine runs.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Result
   * - ``cluster-28``
     - the flow and RTL of a7a80dc, built again on a new machine
     - routed boundary skew 24.5 ps at SS (engine 2), as in ``cluster-26``
   * - ``cluster-29``
     - spare groups with no free leaf within 35 um get a clock buffer of
       their own instead of a port register's leaf (16 groups)
     - 19.2 ps after the tree, 25.7 ps routed (engine 2 at SS)
   * - ECO trial on ``cluster-29``
     - engine pin buffers sized again on the extracted wires, nets of the
       resized and moved cells routed again
     - 3 resized, 16 nets routed again, no marker, every engine within
       20.0 ps; +70.0 ps and +12.7 ps after the ECO's repair
   * - ``cluster-30``
     - RTL of the read data and token bound fixes
     - one gcell edge over at global route, stopped
   * - ``cluster-31``, ``cluster-32``
     - RTL of all three fixes; spare buffers moved to their branch
     - page buffer 2's first macro led by 32.1 ps at FF after the tree
       (35 ps planned), stopped; its gate hung on a leaf of 16 sinks 38 um
       away
   * - ``cluster-33``, ``cluster-34``
     - a macro gate led by less than 45 ps at FF moves up past its leaf
     - two script faults (a corner name at the engine, the gate's
       dont_touch), stopped
   * - ``cluster-35``
     - as above, working
     - macros led by at least 57.7 ps at FF, but four gcell edges one track
       over at global route, at both edges of the west inner column's
       middle buffer, where buses cross on M6
   * - ``cluster-36``
     - a twentieth of M5 to M7 kept at global route instead of a tenth
     - no edge over, no router marker, boundary skew at most 12.9 ps at SS
       and 12.4 ps at FF, macros led by 58.8 to 65.7 ps at FF, +39.4 ps and
       +12.9 ps at 1.111 ns on the flow's extraction

Sign-off
========

One ``make signoff`` from a clean clone of commit b61c4c6, with ``build/``
linked to an empty folder (``PNR_THREADS=8 SIGNOFF_ARGS="--record -j 14"``),
rebuilt both levels and ended with exit code 0 in 80 minutes:

::

   SIGNOFF PASS engine: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS cluster: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF PASS engine_900: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS cluster_900: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   signoff: exit codes engine 0, cluster 0, engine_900 0, cluster_900 0, own checks 0
   flat_timing: PASS: func setup 160.4 ps at SS, hold 10.2 ps at FF; ... engine port register skew 9.5 ps at SS and 10.0 ps at FF
   layout_targets: PASS: cluster final.def, die utilization 81.9%, row utilization 36.6%, ... spares 4.14%, farthest cell 21.56 um from an unused AOI21

The run's figures are in ``runs/signoff.csv``. Before it, a sign-off run of
the cluster in the working build (commit b61c4c6, no GDS built) had passed
every check but drc, lvs, levels and record, which that build could not
serve. The release bars were not applied. ``make signoff-rev-b`` in the same build
took 3 spares and routed its 10 nets with no router marker, and then stopped
at its finish stage:

::

   Loop spare_25_one M2 (132.813, 78.957)
   Error: metal_eco_finish.tcl, 57 Metal ECO: 0 markers and 1 wiring faults

The loop lies on a tie net that the ECO did not touch, in the routed
cluster, whose sign-off does not count loops. Revision B is therefore not
signed off on this layout.

.. list-table:: Before and after, from the sign-off runs
   :header-rows: 1

   * - Figure
     - Power recovery, before the fixes
     - After
   * - ``engine`` setup at SS, hold at FF, 800 MHz
     - +172.2 ps, +12.1 ps
     - +166.5 ps, +10.2 ps
   * - ``engine_900`` setup at SS, 900 MHz
     - +33.2 ps
     - +27.5 ps
   * - ``cluster`` setup at SS, hold at FF, 800 MHz
     - not signed off
     - +207.4 ps, +12.8 ps
   * - ``cluster_900`` setup at SS, 900 MHz
     - not signed off
     - +68.4 ps
   * - boundary skew on the flat timing, SS and FF
     - 24.5 ps at SS on the flow's finish check
     - 9.5 ps and 10.0 ps
   * - clock pin slew at TT, cluster
     - 105.7 ps (release run of 1d8a506)
     - 48.7 ps
   * - workload power, engine and cluster with its engines, 800 MHz
     - 63.2 mW, not measured
     - 63.4 mW, 333.3 mW
   * - same at 900 MHz
     - 66.0 mW, not measured
     - 66.1 mW, 346.5 mW
   * - cells at synthesis, engine
     - 34,878
     - 34,687
   * - cells at synthesis, cluster's own
     - not recorded (26,151 in release 1.3)
     - 26,526

Not run or not checked: the release bars, a design review of the flow changes (spare buffers, macro gates moved past
their leaf, engine pin buffers sized on extracted wires), and mutant draws
beyond the sign-off command's own. The staging write queue and the word
queue each reach their full size in the derived worst case, with no entry to
spare.

``make test-eco-reach`` fails on this engine, as it would have on the
engine of the power recovery: its patch names
``u_bucket.valid_bits[0][90]``, which the packed valid bits of the power
recovery renamed (``Metal ECO: no instance for
u_bucket.valid_bits[0][90]$_SDFFE_PP0P_/QN``). With the new names
(``u_bucket.g_valid_bank[0].valid_bits[90]``) the stage found four ``XOR2``
spares within reach and took them, so the patch no longer shows the stop on
this layout. It shows it on the engine of release 1.3.
