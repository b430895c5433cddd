==========================================
Release sign-off run, commit 01f31dc
==========================================

This record covers the release run of release 1.1, the layout closed at
1.111 ns (run record *Closure of both levels at 1.111 ns*) signed off under
the limits of both speed grades.

Recorded figures
================

The figures of the four configurations were written by ``signoff run
signoff/NAME.toml --record`` on the build of commit 7c2133f, one
configuration after the other, and committed in 01f31dc together with the
pending rows of the 900 MHz grade's silence run.

Release run
===========

``make signoff PNR_THREADS=8 SIGNOFF_ARGS="--release -j 14"`` ran in a fresh
clone of commit 01f31dc, with ``build/`` linked to an empty folder. It
rebuilt the restricted libraries, both levels to GDS and the hand-off views,
redrew the layout pictures, ran the sign-off command on ``engine``,
``cluster``, ``engine_900`` and ``cluster_900`` with the release bars, and
ran the project's own checks. It ended in 76 minutes with make's exit code 2, since the sign-off command
refuses the 900 MHz configurations' open rows under the release bars::

  SIGNOFF PASS engine: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS cluster: 30 passed; not applicable: frozen, antenna, rebuilt, faults
  SIGNOFF FAIL engine_900 (not signed off): 25 passed; failed: bench, coverage, mutants, gatesim; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF FAIL cluster_900 (not signed off): 25 passed; failed: bench, coverage, mutants, gatesim, levels; not applicable: frozen, antenna, rebuilt, faults
  scan_shift: PASS: engine, 4 of 4 chains shift correctly
  scan_shift: PASS: cluster, 20 of 20 chains shift correctly
  four_state: PASS: netlist build/pnr/cluster/final.v, 38 control outputs, 6726 samples after both resets at their minimum lengths
  flat_timing: PASS: func setup 173.2 ps at SS, hold 10.2 ps at FF; shift setup 523.1 ps at SS, hold 10.2 ps at FF; engine port register skew 10.6 ps at SS and 15.5 ps at FF
  flat_timing: PASS: func setup 34.2 ps at SS, hold 10.2 ps at FF; shift setup 523.1 ps at SS, hold 10.2 ps at FF; engine port register skew 10.6 ps at SS and 15.5 ps at FF
  layout_targets: PASS: engine final.def, utilization 61.0%
  layout_targets: PASS: cluster final.def, die utilization 72.2%, row utilization 20.3%, u_engine0-u_engine2 channel 2.14 um, u_engine1-u_engine3 channel 2.14 um
  cell_report: PASS: 39806 instances, SLVT 16.71%, withdrawn 0
  cell_report: PASS: 40115 instances, SLVT 1.00%, withdrawn 0
  signoff: exit codes engine 0, cluster 0, engine_900 1, cluster_900 1, own checks 0

The first flat timing line is the 800 MHz constraints, the second the
900 MHz ones. The lock and record checks passed in every configuration. In
``engine_900`` and ``cluster_900`` every failing item is one of the rows in
``signoff/pending``, all on the silence run's page 20::

  fail run/test=silence,seed=4: BENCH FAIL: 1 faults in run silence, after: [10650000] ERROR page 20 left 2049 cycles after its first beat, bound 2048

The layout pictures that the run redrew were byte-equal to the committed
ones, and the clone stayed clean. The figures equal those of the recorded
runs:

.. list-table::
   :header-rows: 1

   * - Figure
     - ``engine``
     - ``cluster``
     - ``engine_900``
     - ``cluster_900``
   * - setup slack at SS
     - +181.4 ps
     - +204.2 ps
     - +42.4 ps
     - +65.2 ps
   * - hold slack at FF
     - +9.6 ps
     - +12.4 ps
     - +9.6 ps
     - +12.4 ps
   * - workload power at TT
     - 102.0 mW
     - 506.2 mW
     - 109.9 mW
     - 542.0 mW
   * - static IR drop, worse rail
     - 0.31%
     - 0.98%
     - 0.34%
     - 1.05%
   * - cells at synthesis
     - 34,921
     - 26,274
     - 34,921
     - 26,274

Against release 1.0 the 800 MHz setup slack rose from +54.9 ps to +181.4 ps
at the engine and from +70.8 ps to +204.2 ps at the cluster, and the engine's
hold slack fell from +10.6 ps to +9.6 ps. Coverage (99.5% and 98.8% of the
engine's lines and branches, 99.7% and 99.3% of the cluster's) and the mutant
draws (26 of 30 and 17 of 20 at the engine, 26 of 30 and 20 of 20 at the
cluster) are those of release 1.0, on the same RTL, with the same survivors
(run record *Survivors of the mutant checks*).

The integration notes' tables were written from this run's build folder
(``make integration-figures BUILD=build COMMIT=01f31dc`` in the clone).

Not checked: the layout files of this run were not compared with those of
the recorded build, only its figures and pictures, and the known misses
named in the README were not run again.
