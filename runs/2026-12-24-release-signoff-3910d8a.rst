====================================
Release sign-off run, commit 3910d8a
====================================

This record covers the release run of release 1.1.1, the layouts of the
run record *Input hold for busy page buffers* signed off under the limits
of both speed grades.

Recorded figures
================

The cluster's figures at both grades were written by ``signoff run
signoff/NAME.toml --record`` on the build of commit 3c79f9f and committed
in 3910d8a. The engine's figures are those of release 1.1, and its runs on
that build passed the record check.

Release run
===========

``make signoff PNR_THREADS=8 SIGNOFF_ARGS="--release -j 14"`` ran in a fresh
clone of commit 3910d8a, with ``build/`` linked to an empty folder. It
rebuilt the restricted libraries, both levels to GDS and the hand-off views,
redrew the layout pictures, ran the sign-off command on ``engine``,
``cluster``, ``engine_900`` and ``cluster_900`` with the release bars,
and ran the project's own checks, in 74 minutes::

  SIGNOFF PASS cluster: 30 passed; not applicable: frozen, antenna, rebuilt, faults
  SIGNOFF PASS cluster_900: 30 passed; not applicable: frozen, antenna, rebuilt, faults
  SIGNOFF PASS engine: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS engine_900: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  cell_report: PASS: 39806 instances, SLVT 16.71%, withdrawn 0
  cell_report: PASS: 41701 instances, SLVT 0.37%, withdrawn 0
  flat_timing: PASS: func setup 173.2 ps at SS, hold 10.2 ps at FF; shift setup 580.1 ps at SS, hold 10.2 ps at FF; engine port register skew 15.2 ps at SS and 13.8 ps at FF
  flat_timing: PASS: func setup 34.2 ps at SS, hold 10.2 ps at FF; shift setup 580.1 ps at SS, hold 10.2 ps at FF; engine port register skew 15.2 ps at SS and 13.8 ps at FF
  four_state: PASS: RTL, 38 control outputs, 6726 samples after both resets at their minimum lengths
  four_state: PASS: netlist build/pnr/cluster/final.v, 38 control outputs, 6726 samples after both resets at their minimum lengths
  four_state: PASS: netlist build/syn/cluster/cmp_cluster.v, 38 control outputs, 6726 samples after both resets at their minimum lengths
  layout_targets: PASS: cluster final.def, die utilization 72.2%, row utilization 20.6%, u_engine0-u_engine2 channel 2.14 um, u_engine1-u_engine3 channel 2.14 um
  layout_targets: PASS: engine final.def, utilization 61.0%
  scan_shift: PASS: cluster, 20 of 20 chains shift correctly
  scan_shift: PASS: engine, 4 of 4 chains shift correctly
  signoff: exit codes engine 0, cluster 0, engine_900 0, cluster_900 0, own checks 0

Every configuration and own check passed. Make still ended with exit code
2, because the rule after the line ``signoff: exit codes`` compared the
codes run together (``00000``) with the codes joined by spaces, so it
failed whenever every code was 0, as in release 1.1's run. Commit 3384c1f
replaced it with a rule that passes on this run's five status files and
fails on a nonzero or a missing code (both tried). The run was not repeated
with the fixed rule.

Figures
=======

.. list-table::
   :header-rows: 1

   * - Configuration
     - Setup at SS
     - Hold at FF
     - Power at TT
     - IR drop, worse rail
     - Coverage, lines and branches
     - Mutants caught
   * - ``engine``
     - +181.4 ps
     - +9.6 ps
     - 102.0 mW
     - 0.31%
     - 99.5%, 98.8%
     - 26 of 30, 17 of 20
   * - ``cluster``
     - +241.1 ps
     - +12.2 ps
     - 506.2 mW
     - 0.98%
     - 99.7%, 99.3%
     - 26 of 30, 20 of 20
   * - ``engine_900``
     - +42.4 ps
     - +9.6 ps
     - 109.9 mW
     - 0.34%
     - 99.5%, 98.8%
     - 26 of 30, 17 of 20
   * - ``cluster_900``
     - +102.1 ps
     - +12.2 ps
     - 542.1 mW
     - 1.05%
     - 99.7%, 99.3%
     - 26 of 30, 20 of 20

The CI run of commit 41fadee in a fresh clone with an empty HOME passed 21
of 21 checks, with the two new checks of the input slice's unit bench.
