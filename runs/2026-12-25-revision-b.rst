=========================
Revision B of the cluster
=========================

Revision B qualifies the metal-only ECO stage on the change that every
metal revision carries: the ``ID`` register's version field reads
``0x4B430002`` instead of ``0x4B430001``. The released RTL and the locked
testbench stay as they are. ``eco/rev_b/`` holds source patches that make
applies to copies of ``rtl/cluster/cl_regport.sv`` and the testbench under
``build/rev_b/``, the design descriptions ``designs/cluster_rev_b.json`` and
``designs/cluster_rev_b_900.json`` name the copies, and the patched RTL is
synthesized as the release's is, into ``build/syn/cluster_rev_b/``. Run with
the released testbench, the patched RTL fails every read of ``ID``
(``reads 4b430002, expected 4b430001``), and the patched testbench passes.

Netlist patch
=============

In the cluster's netlist the AND5 ``_31292_`` is the term that loads the
identifier into the read data register as a local register. The patch
``eco/rev_b/netlist.eco`` ORs it into the next state of ``reg_rdata[1]``
and masks it out of that of ``reg_rdata[0]``, with three spares of group 0
beside the register port::

  Metal ECO: version_bit1 takes spare_0_or2 (OR2x2_ASAP7_75t_R) at 6.9 um from (182.961, 309.105) um, joining A=_31262_/Y B=_31292_/Y Y=u_regport.reg_rdata\[1\]$_SDFFE_PP0P_/D
  Metal ECO: identifier_low takes spare_0_inv_0 (INVx1_ASAP7_75t_R) at 9.5 um from (183.873, 314.145) um, joining A=_31292_/Y
  Metal ECO: version_bit0 takes spare_0_and2 (AND2x2_ASAP7_75t_R) at 8.9 um from (183.252, 311.355) um, joining A=_31256_/Y B=spare_0_inv_0/Y Y=u_regport.reg_rdata\[0\]$_SDFFE_PP0P_/D

``make eco-rev_b`` built the revision from the routed cluster of the spare
layouts in about 6 minutes on 4 threads. Its own comparison with the start
(``build/pnr/cluster_rev_b/eco_check.txt``)::

  cells_changed 0
  ports_changed 0
  nets_rerouted 8
  layers_changed V1 M2 V2 M3 V3 M4
  shapes_above_M4_kept 239685
  shapes_above_M4_changed 0

The 8 rerouted nets are the two cut next-state nets, the identifier term
(which gained two pins and kept its wiring), the three new nets and group
0's two tie nets. The masks that changed are M2 to M4 and V1 to V3. The
router's checker found 0 markers and the wiring check 0 faults. The flow's
report gave the same worst slack as the release layout at 1.111 ns (+70.3 ps
setup at SS, +12.1 ps hold at FF).

Sign-off
========

Before the release run, ``signoff run signoff/cluster_rev_b.toml --only
logic,decks,placement,routing,gatesim`` on that revision passed 11 of 11
checks::

  PASS  frozen       17 of 17 items passed, 258 s
  PASS  equiv        6 of 6 items passed, 96 s
  PASS  rtl          6 of 6 items passed, 718 s
  PASS  lvs          7 of 7 items passed, 634 s
  PASS  gatesim      24 of 24 items passed, 1116 s
  figures: cells_added=0 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=8

The bench, coverage and mutants of both configurations were run on the
patched RTL before the layout existed and passed (bench 16 of 16, coverage
3 of 3, mutants 26 of 30 and 20 of 20 control). The full sign-off of both
configurations, SIGNOFF PASS on both with 30 checks passed each, is in the
run record *Release sign-off run of release 1.2*.

Revision B on the release 1.3 cluster
=====================================

Revision B was built again by the same stage and patch from the routed
cluster of release 1.3, whose buffers stand in four columns of three. The
patch names synthesized cells and nets, which the floorplan does not change,
and it applied as it stands. The stage took the same three spares of group
0, now 1.0 to 2.9 um from their pins, rerouted 8 nets and changed V1, M2,
V2, M3, V3 and M4 alone. No net that the patch cuts has wiring above M4, so
the stage needed no change and the ``[frozen]`` table still holds M5 to M9
and V4 to V8::

  cells_changed 0
  ports_changed 0
  nets_rerouted 8
  layers_changed V1 M2 V2 M3 V3 M4
  shapes_above_M4_kept 259690
  shapes_above_M4_changed 0
  metal_eco_check: PASS

Recording runs of ``cluster_rev_b`` and ``cluster_rev_b_900`` with
``--record`` in the development build gave SIGNOFF PASS (30 passed each),
with cells added, removed, resized and moved all 0 and 8 nets rerouted.
With those figures committed (commit fb7714d), ``make signoff-rev-b`` with
the release bars in the release clone of that commit, after its ``make
signoff``, gave::

  SIGNOFF PASS cluster_rev_b: 31 passed; not applicable: antenna, rebuilt, faults
  SIGNOFF PASS cluster_rev_b_900: 31 passed; not applicable: antenna, rebuilt, faults
  rev-b: both grades pass
  make signoff-rev-b exit 0 after 43 minutes

.. list-table::
   :header-rows: 1

   * - Configuration
     - Setup at SS
     - Hold at FF
     - Cells added, removed, resized, moved
     - Nets rerouted
     - Verdict
   * - ``cluster_rev_b``
     - +170.9 ps
     - +12.3 ps
     - 0, 0, 0, 0
     - 8
     - SIGNOFF PASS (31 passed)
   * - ``cluster_rev_b_900``
     - +31.9 ps
     - +12.3 ps
     - 0, 0, 0, 0
     - 8
     - SIGNOFF PASS (31 passed)
