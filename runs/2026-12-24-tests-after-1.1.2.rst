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

Not run: a ``make signoff`` from a clean clone with the new own check.
