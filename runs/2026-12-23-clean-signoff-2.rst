=====================================================
Second clean sign-off run, commit e83b930
=====================================================

``make signoff PNR_THREADS=8`` was run once more in a fresh clone of commit
e83b930, with ``build/`` linked to an empty folder, after the figures of the
changed design had been written to ``runs/signoff.csv``. It rebuilt every
level from the libraries to GDS and the hand-off views, ran the sign-off
command on both levels and the project's own checks, and ended with exit
code 0 in 47 minutes::

  SIGNOFF OPEN engine (not signed off): 27 passed; open: mutants; not applicable: lock, frozen, antenna, rebuilt, levels, faults
  SIGNOFF OPEN cluster (not signed off): 27 passed; open: mutants, levels; not applicable: lock, frozen, antenna, rebuilt, faults
  flat_timing: PASS: func setup 29.6 ps at SS, hold 10.6 ps at FF; shift setup 548.6 ps at SS, hold 10.6 ps at FF; engine port register skew 10.2 ps at SS and 9.9 ps at FF
  scan_shift: PASS: cluster, 20 of 20 chains shift correctly
  signoff: exit codes engine 0, cluster 0, own checks 0

Every check passes at both levels except the mutant draw, open in
``signoff/pending`` at 25 of 30 caught (26 required), and the cluster's
levels check, which is open because the engine's verdict is open. Every figure came out equal to
that of the first clean run of 4fd20d1 (the layout files were not compared): setup +41.9 ps (engine) and +112.2 ps (cluster) at SS, hold
+10.2 ps and +12.2 ps at FF, IR drop 0.32% and 0.97%, workload power 101.5 mW
and 504.4 mW, 33,666 and 26,188 cells at synthesis, and 16.0 bytes a cycle in
each of the four bench streams. The design is therefore not signed off, and
the mutant draw is the only item of the sign-off command left open.
