=====================================
Release sign-off run of release 1.3
=====================================

Commit fb7714d holds the cluster in four columns of three buffers with its
recorded figures. It was cloned afresh, ``build/`` was linked to an empty
folder, and one ``make signoff PNR_THREADS=8 SIGNOFF_ARGS="--release
-j 14"`` rebuilt the libraries, both syntheses, both layouts to GDS and the
hand-off views, ran the sign-off command on the four configurations with the
release bars and ran the project's own checks. It took 79 minutes and ended
with exit code 0. The clone had no changed file afterwards::

  SIGNOFF PASS engine: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS cluster: 30 passed; not applicable: frozen, antenna, rebuilt, faults
  SIGNOFF PASS engine_900: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS cluster_900: 30 passed; not applicable: frozen, antenna, rebuilt, faults
  signoff: exit codes engine 0, cluster 0, engine_900 0, cluster_900 0, own checks 0
  make signoff exit 0 after 79 minutes

The cluster's final DEF is the same, byte for byte, as that of the
development build from which the recorded figures (``runs/signoff.csv``)
were taken, so the ``record`` check held every figure within its 2%.

.. list-table::
   :header-rows: 1

   * - Configuration
     - Setup at SS
     - Hold at FF
     - Workload power at TT (estimate)
     - IR drop, worse rail
     - Die area
     - Placed cells
   * - ``engine``
     - +166.7 ps
     - +12.0 ps
     - 102.3 mW
     - 0.31%
     - 16,319 um2
     - 41,461
   * - ``cluster``
     - +170.9 ps
     - +12.3 ps
     - 507.8 mW
     - 1.14%
     - 108,247 um2
     - 38,027
   * - ``engine_900``
     - +27.7 ps
     - +12.0 ps
     - 110.2 mW
     - 0.34%
     - 16,319 um2
     - 41,461
   * - ``cluster_900``
     - +31.9 ps
     - +12.3 ps
     - 543.8 mW
     - 1.25%
     - 108,247 um2
     - 38,027

Own checks::

  scan_shift: PASS: engine, 4 of 4 chains shift correctly
  scan_shift: PASS: cluster, 20 of 20 chains shift correctly
  four_state: PASS: netlist build/pnr/cluster/final.v, 38 control outputs, 6612 samples after both resets at their minimum lengths (core 41.11 ns)
  flat_timing: PASS: func setup 159.2 ps at SS, hold 12.2 ps at FF; shift setup 446.9 ps at SS, hold 12.2 ps at FF; engine port register skew 16.8 ps at SS and 12.2 ps at FF
  flat_timing: PASS: func setup 20.2 ps at SS, hold 12.2 ps at FF; shift setup 446.9 ps at SS, hold 12.2 ps at FF; engine port register skew 16.8 ps at SS and 12.2 ps at FF
  layout_targets: PASS: engine final.def, utilization 62.2%, spares 1.78%, farthest cell 22.19 um from an unused AO22
  layout_targets: PASS: cluster final.def, die utilization 82.0%, row utilization 36.1%, u_engine0-u_engine2 channel 2.14 um, u_engine1-u_engine3 channel 2.14 um, spares 3.70%, farthest cell 21.43 um from an unused AND2
  cell_report: PASS: 41473 instances, SLVT 18.40%, withdrawn 0
  cell_report: PASS: 38043 instances, SLVT 1.12%, withdrawn 0

Before and after
================

Release 1.2 is its release run of commit 02230d7, release 1.3 this run.
Slacks are at SS (setup) and FF (hold) against each grade's period.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2
     - Release 1.3
   * - cluster die
     - 377.352 um by 326.160 um, 123,077 um2
     - 331.884 um by 326.160 um, 108,247 um2
   * - spine width
     - 172.3 um
     - 126.9 um
   * - spine row utilization, placed / routed (spine fill report)
     - 19.7% / 20.0%
     - 34.6% / 36.1%
   * - cluster setup, 800 MHz / 900 MHz
     - +212.4 ps / +73.4 ps
     - +170.9 ps / +31.9 ps
   * - cluster hold
     - +12.1 ps
     - +12.3 ps
   * - flat setup, 800 MHz / 900 MHz, and hold
     - +159.2 ps / +20.2 ps, +12.1 ps
     - +159.2 ps / +20.2 ps, +12.2 ps
   * - boundary skew at SS / FF (flat timing)
     - 22.4 ps / 17.0 ps
     - 16.8 ps / 12.2 ps
   * - IR drop, 800 MHz / 900 MHz
     - 0.98% / 1.06%
     - 1.14% / 1.25%
   * - cluster spares
     - 86 groups, 1,806 cells, 4.8%, farthest 23.5 um
     - 67 groups, 1,407 cells, 3.7%, farthest 21.4 um
   * - workload power, 800 MHz / 900 MHz
     - 507.7 mW / 543.7 mW
     - 507.8 mW / 543.8 mW
   * - cluster instances, SLVT share
     - 37,371, 0.73%
     - 38,043, 1.12%

The engine's figures are those of release 1.2, and its views are the same
files (run record *Cluster area recovery*). The cluster's setup slack at
900 MHz fell from +73.4 ps to +31.9 ps, and flat timing, which the engines'
own paths bind, is unchanged. The path classes of the finished layouts at
SS against the 900 MHz constraints (``make path-classes-engine
path-classes-cluster``), before from the run record *Spare cells in both
levels' layouts*::

  Cluster, release 1.2
  class                               worst ps   < 0 depth  LVT  RVT SLVT
  engine boundary                         70.1     0     9    7    0    0
  AXI input                               76.9     0    13    4    0    9
  verdict queues and staging rings        88.7     0    15    1   14    0
  emitter                                 95.6     0    11    1   10    0
  page buffers                           106.7     0    14    3   10    1
  AXI output                             165.7     0     5    2    2    0
  other                                  184.1     0    19    0   19    0
  spine                                  260.8     0    11    1   10    0
  page buffer read                       322.5     -     9    1    7    0
  staging buffer read                    420.4     -     7    1    5    0

  Cluster, release 1.3
  class                               worst ps   < 0 depth  LVT  RVT SLVT
  spine                                   21.6     0    15    7    8    0
  AXI input                               66.4     0    10    3    7    0
  engine boundary                         76.6     0     9    7    0    0
  page buffers                           113.2     0    14    2   12    0
  emitter                                133.9     0    13    8    5    0
  other                                  164.6     0    15    1   14    0
  verdict queues and staging rings       176.8     0    17    7   10    0
  AXI output                             206.5     0     5    4    0    0
  page buffer read                       299.0     -     8    2    5    0
  staging buffer read                    382.5     -     8    0    7    0

The spine class is now the cluster's worst, on the input bus from the input
slice in the south end zone to a stage of the distributor
(``u_axis_in.pad_active`` to ``u_distrib.bus_data[57]``), at +21.6 ps where it
was +260.8 ps. The reason was not traced. The engine's
classes are those of release 1.2 (decompressor parser +20.2 ps worst). No
endpoint is below zero in either level.

Nothing failed in this run. Revision B's runs in the same clone are in the
run record *Revision B of the cluster*.
