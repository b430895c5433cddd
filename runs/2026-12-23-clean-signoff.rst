=====================================================
Clean sign-off run of commit 4fd20d1
=====================================================

``make signoff PNR_THREADS=8`` was run in a fresh clone of commit 4fd20d1,
with ``build/`` linked to an empty folder. It derived the libraries,
synthesized both levels, built each through floorplan, scan, placement,
clock tree, routing, ECO and finish to GDS, wrote the hand-off views, ran the
sign-off command on the engine and then on the cluster, and ran the project's
own checks. It took 51 minutes. An earlier clean run, of d37d8dc, stopped at
the engine's global route with two vertical edges one track over capacity in
front of the compressor window column, which the 13 um least band of 4fd20d1
cleared.

Result
------

Every check of both levels passes except the record check at both levels
(and, through it, the cluster's levels check) and the mutant check, which is
open in the pending list. The project's own checks all pass::

  SIGNOFF FAIL engine (not signed off): 26 passed; failed: record; open: mutants
  SIGNOFF FAIL cluster (not signed off): 26 passed; failed: levels, record; open: mutants
  flat_timing: PASS: func setup 29.6 ps at SS, hold 10.6 ps at FF; shift setup 548.6 ps at SS, hold 10.6 ps at FF; engine port register skew 10.2 ps at SS and 9.9 ps at FF
  scan_shift: PASS: cluster, 20 of 20 chains shift correctly
  four_state: PASS: netlist build/pnr/cluster/final.v, 38 control outputs, 6726 samples after both resets at their minimum lengths

The record check compares a run's main figures with ``runs/signoff.csv``,
which still held the figures of the previous pass, before the design changes,
and none for the three new throughput figures::

  fail listed: 3 figures are not in runs/signoff.csv (--record writes them): bench_clash_bytes_per_cycle, bench_near_full_bytes_per_cycle, bench_stored_bytes_per_cycle
  fail setup_slack_ns: 0.11224, recorded as 0.15248 (within 0.025)
  fail synth_cells: 26188, recorded as 25148 (within 503)

The mutant check caught 25 of 30 drawn mutants at each level, one under the
26 required. The survivors are answered in the mutants record.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Engine
     - Cluster
   * - setup slack at SS
     - +41.9 ps
     - +112.2 ps
   * - hold slack at FF
     - +10.2 ps
     - +12.2 ps
   * - cells at synthesis (registers)
     - 33,666 (6,557)
     - 26,188 of the cluster's own (8,949)
   * - cells placed, and SLVT share
     - 38,288, 6.17%
     - 44,564, 0.35%
   * - withdrawn cells
     - 0
     - 0
   * - utilization
     - 59.1% of the frozen core
     - 2.14 um channels between engines
   * - static IR drop
     - 0.32%
     - 0.97%
   * - workload power
     - 101.5 mW
     - 504.4 mW
   * - routing and DRC violations
     - 0
     - 0
   * - coverage, lines and branches
     - 99.5%, 99.2%
     - 99.7%, 99.5%
   * - mutants caught, all and control
     - 25 of 30, 18 of 20
     - 25 of 30, 20 of 20
   * - bench throughput, workload, near-full, stored and clash
     - 16.0 each
     - 16.0 each

At the engine boundary the cluster's finish stage reads each engine's port
registers within 3.8 ps of the cluster's on the mean and within 14.4 ps at the
widest pair, at SS and FF::

  Clock: u_engine3/clk_core SS pin 149.7 ps, port registers inside at 379.3 ps (371.8 to 384.9), 258 outside at 375.5 ps (370.5 to 383.1), skew +3.8 ps, widest 14.4 ps

What was not checked
--------------------

The figures were not yet written to ``runs/signoff.csv`` with ``--record``,
so the record and levels checks could not pass in this run. The hand-off
views were built by ``make handoff`` inside the run, and were not read
further.
