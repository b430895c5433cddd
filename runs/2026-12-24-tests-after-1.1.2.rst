=========================
Tests after release 1.1.2
=========================

These runs add tests to the design of release 1.1.2 (commit 2ba73c8) and
change no RTL, constraint or layout script. Each was run on the working tree
of this change with the layout that the release run built. CI runs all of
them.

Staging ring capacity
=====================

No run of the cluster's testbench shows the staging ring stop taking a pass's
words at the compressed limit, because the ring drops the words past the
pass's capacity and the verdict stores the page either way. The new unit
bench ``tests/unit/stage`` drives the four rings with a model of the engines'
credits, the verdicts and the emitter, and checks every cycle the credits,
the word counts of all 16 tags and the read data against a model of each
ring. Passes of capacity 224, 1, 17, 255, 256, 0 and 2 words send more words
than their capacity (256 at most) with the emitter held. Exactly the
capacity is written, each dropped word returns one credit without a read,
and the next pass follows the capped pass's last word. One rollback over a
part-written pass and two skipped pages run on each engine, then three
random runs of all four engines, the last with three core resets in
mid-traffic. At seed 1::

  tb_cl_stage:   464 passes, 141 capped, 48 rollbacks (36 over a part-written pass), 205 skips
  tb_cl_stage: 103586 words sent, 86414 written, 17169 dropped, 28486 read, 8062 rolled back, 49159 skipped
  1855951 passed, 0 failed

Seeds 2 and 3 also pass (1,767,999 and 1,778,072 checks). A copy of the
rings that never closes a pass fails the capacity check 40,024 times
(``mutant-cap``), and four copies that each trip one of the unit's own
assertions in normal traffic fail with that assertion named
(``mutant-assertions``). The bench does not send a word in the cycle of its
pass start, which the engine's pipeline cannot do, nor capacities above
256, and it models the verdict and emitter timing instead of running those
units.

Register counters
=================

Survivor 21 of the cluster's draw makes ``PAGES_RECOMPRESSED`` read the upper
half of ``PAGES_COMPRESSED``. Both stay zero in every testbench run, so the
testbench cannot see it (run record *Survivors of the mutant checks*). The
register unit test killed it already, but copies in which other counters
read another counter's upper half, one address bit away, mostly survived.
The test now clears the counters, takes each one alone past 65,535 at its
highest event rate, and reads all ten after each.

.. list-table::
   :header-rows: 1

   * - Register unit test
     - Counter copies killed, of 30
   * - before
     - 10
   * - after
     - 30

``make -C tests/unit/csr mutant-counter-index`` requires each of the ten
neighbour copies to fail a counter check.

Core reset at the 900 MHz minimum
=================================

The testbench holds the core reset for its 800 MHz minimum of 33 cycles at
either period, 36.7 ns at 1.111 ns against the 41.1 ns (37 cycles) that the
interface specification requires there. ``make test-reset-900`` runs a copy
of the testbench that differs in that one constant, with the reset runs of
the cluster_900 configuration at 1.111 ns::

  reset-900: run reset_min, seed 9, 1.111 ns, core reset 37 cycles
  [140000] both resets done (order 0, 37 core and 3 register cycles)
  ...
  reset-900: every reset run passes

All five runs (``core_reset`` seed 7, ``reset_min`` seeds 9 to 11,
``reset_sweep`` seed 12) end with BENCH PASS. The target fails when the copy
differs in more than that line, and a run that does not end in BENCH PASS
fails it (seen with a run name that the testbench does not know).

The own check ``own-four-state-netlist-900`` resets the routed netlists of
both levels for 37 cycles at 1.111 ns from an unknown state::

  four_state: core reset held 41.11 ns, register reset 30.00 ns
  four_state: 38 of 38 outputs unknown before the reset
  four_state: PASS: netlist build/pnr/cluster/final.v, 38 control outputs, 6612 samples after both resets at their minimum lengths (core 41.11 ns)

The check fails when the bench reports a core reset other than the one
asked for (seen with 41.25 ns asked on the 900 MHz run).

Injection in back-to-back traffic
=================================

A listed weakness said that an injected page in a dense stream of
2,000-byte literal runs could delay later pages past 2,048 cycles. The case
``tests/cases/literal_inject`` reproduces it: 64 pages of 2,000-byte literal
runs with ``m_axis_tready`` high, one second pass on page 8 (engine 0) and
two on page 33 (engine 1). The testbench's inject run fails on it at both
periods with the same cycle counts::

  case inject latency: 48 pages held to 2048 cycles, worst 2185 (page 20)
  case inject latency: 16 pages at or up to 7 after a second pass, held to 1124 more for each (1380 when it ends stored), worst 2729 (page 33)
  BENCH FAIL: 9 faults in run inject

The failing pages are 16, 20, 24, 28 and 32 of engine 0 (2,183 to 2,185
cycles) and 17, 21, 25 and 29 of engine 1 (2,062 to 2,065), which leave in
order behind them. At 1.25 ns, page 8's first pass mismatches at cycle 3,491
and flushes page 12's pass, which started at 3,470. Page 8 runs again from
3,504 to 4,528 and page 12 restarts at 4,528. Page 16 shares page 8's buffer
and is accepted at 4,588, five cycles after page 8's second verdict, but its
pass waits for page 12's until 5,552. Its 134 beats have left by 6,771. With
the input at exactly one page per engine every 1,024 cycles, engine 0 never
catches up, and in the runs with one second pass alone the excess lasts to
the end of the stream. In this case the input stands 681 to 691 cycles at
the pins for stored page 33's buffer, and pages from 41 on leave within
1,962 cycles.

Variants were built from scratch cases of the same kinds, not kept in the
repository, and run at 1.25 and 1.111 ns with the same cycle counts:

.. list-table::
   :header-rows: 1

   * - Pages
     - Second passes
     - Worst page outside an allowance
     - Pages over 2,048
   * - 1,000-byte literal runs
     - page 8 once, page 33 twice
     - 2,120
     - 5
   * - 2,000-byte literal runs (the kept case)
     - page 8 once, page 33 twice
     - 2,185
     - 9
   * - 2,000-byte literal runs
     - page 8 once
     - 2,185
     - 24
   * - 3,000-byte literal runs
     - page 8 once
     - 2,254
     - 48
   * - 3,350-byte literal runs, 3,570 to 3,575 bytes packed
     - page 8 once
     - 2,274
     - 48
   * - 3,350-byte literal runs
     - page 8 twice
     - 2,048
     - 0
   * - zero pages
     - page 8 once, page 33 twice
     - 2,056
     - 5

Counted as the interface specification stated it (less the sender's pauses,
which were none, and 1,124 or 1,380 cycles more within seven pages after a
second pass), the pages over 2,048 are exactly those that the testbench
failed, and no page inside an allowance passed it (the largest was 3,155
against 3,428). The released testbench cannot see this, because in its
inject case every page from 5 to 37 is within seven pages of an injection,
its stalls, framing and store-all runs exempt their pages for
``m_axis_tready`` held low, and in the silence run each ``INJECT`` write
pauses the input.
The interface specification and the design plan now state the condition,
and ``make known-miss-literal-inject`` is a listed miss. No fix was made.
The engine's lag is one pass, so pages are held back only by the page
buffers, which still meet their 2,048-cycle budget for compressed pages
(page 16's buffer is busy from 4,588 to its verdict at 6,629).

Clean sign-off run
==================

One ``make signoff`` from a fresh clone of commit 18fe065, with ``build/``
linked to an empty folder and ``PNR_THREADS=8 SIGNOFF_ARGS="--release -j
14"``, rebuilt both levels and ran the four configurations and the own
checks, the new one included. It ended with exit code 0 in 85 minutes::

  SIGNOFF PASS engine: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS cluster: 30 passed; not applicable: frozen, antenna, rebuilt, faults
  SIGNOFF PASS engine_900: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS cluster_900: 30 passed; not applicable: frozen, antenna, rebuilt, faults
  four_state: PASS: netlist build/pnr/cluster/final.v, 38 control outputs, 6612 samples after both resets at their minimum lengths (core 41.11 ns)
  signoff: exit codes engine 0, cluster 0, engine_900 0, cluster_900 0, own checks 0

Setup and hold slack, power, IR drop, flat timing, utilization and the cell
counts equal those of the release run of 2ba73c8, since no layout input
changed. CI passed 29 of 29 checks on commit 87b7ae7 in 886 s.

