=====================================
Release sign-off run of release 1.2
=====================================

Commit 02230d7 holds the spare cells in both levels, the metal-only ECO
stage and revision B. It was cloned afresh, ``build/`` was linked to an
empty folder, and one ``make signoff PNR_THREADS=8 SIGNOFF_ARGS="--release
-j 14"`` rebuilt the libraries, both syntheses, both layouts to GDS and the
hand-off views, ran the sign-off command on the four configurations with the
release bars and ran the project's own checks. It took 80 minutes and ended
with exit code 0. The clone had no changed file afterwards::

  SIGNOFF PASS engine: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS cluster: 30 passed; not applicable: frozen, antenna, rebuilt, faults
  SIGNOFF PASS engine_900: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS cluster_900: 30 passed; not applicable: frozen, antenna, rebuilt, faults
  signoff: exit codes engine 0, cluster 0, engine_900 0, cluster_900 0, own checks 0
  make signoff exit 0 after 80 minutes

Both levels' DEF files are the same, byte for byte, as those of the
development build from which the recorded figures (``runs/signoff.csv``) were
taken, so the ``record`` check held every figure within its 2%.

.. list-table::
   :header-rows: 1

   * - Configuration
     - Setup at SS
     - Hold at FF
     - Workload power at TT (estimate)
     - IR drop, worse rail
     - Placed cells
   * - ``engine``
     - +166.7 ps
     - +12.0 ps
     - 102.3 mW
     - 0.31%
     - 41,461
   * - ``cluster``
     - +212.4 ps
     - +12.1 ps
     - 507.7 mW
     - 0.98%
     - 37,355
   * - ``engine_900``
     - +27.7 ps
     - +12.0 ps
     - 110.2 mW
     - 0.34%
     - 41,461
   * - ``cluster_900``
     - +73.4 ps
     - +12.1 ps
     - 543.7 mW
     - 1.06%
     - 37,355

Own checks::

  scan_shift: PASS: engine, 4 of 4 chains shift correctly
  scan_shift: PASS: cluster, 20 of 20 chains shift correctly
  four_state: PASS: netlist build/pnr/cluster/final.v, 38 control outputs, 6612 samples after both resets at their minimum lengths (core 41.11 ns)
  flat_timing: PASS: func setup 159.2 ps at SS, hold 12.1 ps at FF; ... engine port register skew 22.4 ps at SS and 17.0 ps at FF
  flat_timing: PASS: func setup 20.2 ps at SS, hold 12.1 ps at FF; ... engine port register skew 22.4 ps at SS and 17.0 ps at FF
  layout_targets: PASS: engine final.def, utilization 62.2%, spares 1.78%, farthest cell 22.19 um from an unused AO22
  layout_targets: PASS: cluster final.def, ..., spares 4.83%, farthest cell 23.51 um from an unused XOR2
  cell_report: PASS: 41473 instances, SLVT 18.40%, withdrawn 0
  cell_report: PASS: 37371 instances, SLVT 0.73%, withdrawn 0

Against release 1.1.2 the engine's setup slack at 900 MHz fell from +42.4
to +27.7 ps and the cluster's rose from +42.9 to +73.4 ps. Power rose by
0.3 mW at the engine and 1.7 mW at the cluster at 800 MHz, mostly in the
spare flops' clock pins. The boundary skew between the engines' port
registers and the cluster's rose from 11.9 to 22.4 ps at SS, within the
24 ps limit, because the cluster's tree was built again around the new
placement. No check failed.

Revision B
==========

``make signoff-rev-b`` was then run in the same clone. With the release bars
(``SIGNOFF_ARGS="--release --record -j 14"``) the sign-off command refused
the run within a minute::

  SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own

Revision B's two configurations had no recorded figures yet, and a release
run may not write them. ``make signoff-rev-b`` was run again in the same
clone with ``SIGNOFF_ARGS="--record -j 14"``, which is then the first run of
both configurations. It ended with exit code 0 after 44 minutes::

  SIGNOFF PASS cluster_rev_b: 30 passed; not applicable: antenna, rebuilt, faults, record
  SIGNOFF PASS cluster_rev_b_900: 30 passed; not applicable: antenna, rebuilt, faults, record
  rev-b: both grades pass

.. list-table::
   :header-rows: 1

   * - Configuration
     - Setup at SS
     - Hold at FF
     - Cells added, removed, resized, moved
     - Nets rerouted
   * - ``cluster_rev_b``
     - +212.4 ps
     - +12.1 ps
     - 0, 0, 0, 0
     - 8
   * - ``cluster_rev_b_900``
     - +73.4 ps
     - +12.1 ps
     - 0, 0, 0, 0
     - 8

Its figures were then committed to ``runs/signoff.csv`` (commit 0323d16),
and ``make signoff-rev-b`` was run once more in the same clone, checked out
at that commit, with the release bars. The layout stages were up to date, so
the revision was not built again. It ended with exit code 0 after 44
minutes, and the clone had no changed file afterwards::

  SIGNOFF PASS cluster_rev_b: 31 passed; not applicable: antenna, rebuilt, faults
  SIGNOFF PASS cluster_rev_b_900: 31 passed; not applicable: antenna, rebuilt, faults
  rev-b: both grades pass
  make signoff-rev-b exit 0 after 44 minutes
