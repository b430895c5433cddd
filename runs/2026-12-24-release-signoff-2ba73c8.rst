====================================
Release sign-off run, commit 2ba73c8
====================================

This record covers the release run of release 1.1.2, the layouts of the run
record *Padding hold and cluster scan chains by gate* signed off under the
limits of both speed grades.

Recorded figures
================

The cluster's figures at both grades were written by ``signoff run
signoff/NAME.toml --record`` on the build of commit f6f89c0 and committed
in 2ba73c8. The engine's figures are those of release 1.1.1, and its runs
in the release run passed the record check.

Release run
===========

``make signoff PNR_THREADS=8 SIGNOFF_ARGS="--release -j 14"`` ran in a fresh
clone of commit 2ba73c8, with ``build/`` linked to an empty folder. It
rebuilt the restricted libraries, both levels to GDS and the hand-off views,
redrew the layout pictures, ran the sign-off command on ``engine``,
``cluster``, ``engine_900`` and ``cluster_900`` with the release bars, and
ran the project's own checks, in 81 minutes. Make ended with exit code 0::

  SIGNOFF PASS cluster: 30 passed; not applicable: frozen, antenna, rebuilt, faults
  SIGNOFF PASS cluster_900: 30 passed; not applicable: frozen, antenna, rebuilt, faults
  SIGNOFF PASS engine: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS engine_900: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  cell_report: PASS: 36576 instances, SLVT 0.87%, withdrawn 0
  cell_report: PASS: 39806 instances, SLVT 16.71%, withdrawn 0
  flat_timing: PASS: func setup 169.9 ps at SS, hold 10.2 ps at FF; shift setup 534.9 ps at SS, hold 10.2 ps at FF; engine port register skew 11.9 ps at SS and 12.1 ps at FF
  flat_timing: PASS: func setup 30.9 ps at SS, hold 10.2 ps at FF; shift setup 534.9 ps at SS, hold 10.2 ps at FF; engine port register skew 11.9 ps at SS and 12.1 ps at FF
  four_state: PASS: RTL, 38 control outputs, 6726 samples after both resets at their minimum lengths
  four_state: PASS: netlist build/pnr/cluster/final.v, 38 control outputs, 6726 samples after both resets at their minimum lengths
  four_state: PASS: netlist build/syn/cluster/cmp_cluster.v, 38 control outputs, 6726 samples after both resets at their minimum lengths
  layout_targets: PASS: cluster final.def, die utilization 71.9%, row utilization 19.5%, u_engine0-u_engine2 channel 2.14 um, u_engine1-u_engine3 channel 2.14 um
  layout_targets: PASS: engine final.def, utilization 61.0%
  scan_shift: PASS: cluster, 20 of 20 chains shift correctly
  scan_shift: PASS: engine, 4 of 4 chains shift correctly
  signoff: exit codes engine 0, cluster 0, engine_900 0, cluster_900 0, own checks 0

The redrawn picture of the cluster differed from the committed one, and it
replaced it. The CI run of the same commit ran beside the first part of the
release run.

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
     - +181.9 ps
     - +12.6 ps
     - 506.0 mW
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
     - +42.9 ps
     - +12.6 ps
     - 541.8 mW
     - 1.05%
     - 99.7%, 99.3%
     - 26 of 30, 20 of 20

.. list-table:: Cluster, release 1.1.1 against 1.1.2
   :header-rows: 1

   * - Figure
     - 3910d8a
     - 2ba73c8
   * - cells at synthesis
     - 26,959
     - 26,151
   * - instances after routing (cell report)
     - 41,701
     - 36,576
   * - setup at SS, 1.111 ns
     - +102.1 ps
     - +42.9 ps
   * - flat timing at 1.111 ns, setup and hold
     - +34.2 ps, +10.2 ps
     - +30.9 ps, +10.2 ps
   * - engine port register skew at SS and FF
     - 15.2 ps, 13.8 ps
     - 11.9 ps, 12.1 ps
   * - row utilization
     - 20.6%
     - 19.5%

The cluster's mutant draw changed with its RTL. Its four survivors are
mutants 3, 13, 21 and 25 of ``signoff/cluster.toml``'s draw. Mutants 3
(``eng_decomp.sv:233``), 13 (``eng_compare.sv:55``) and 25 (``wclk`` of
engine 2's decompressor window bank 2) are those answered in the run record
*Survivors of the mutant checks*. Mutant 21 (``cl_csr.sv:189``, each counter
reading the upper half of its neighbour) was applied by hand to a copy of the
register block, and the register unit test (``tests/unit/csr``) fails on it
with 6 failures::

  tb_cl_csr: DROPPED_CANDIDATES after the other write is 0x22a0, expected 0x122a0

The CI run of commit 2ba73c8 in a fresh clone with an empty HOME passed 24
of 24 checks in 988 s, with the new checks of the decompressor's end
records, the input slice's padding hold and the short-pages case.
