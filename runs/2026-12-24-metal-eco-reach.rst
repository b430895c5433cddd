=================================================
Metal-only ECO stopped by the reach of the spares
=================================================

The metal-only ECO stage must stop when a patch needs a function that no
unused spare within reach provides. The patch ``eco/corner_xor/netlist.eco``
was written to show that stop at the engine. It adds four ``XOR2`` functions
between neighbouring valid bits of bucket bank 0, whose flops stand within
7 um of the engine's south-west corner. The stage ran on the routed engine of
release 1.2, which holds 37 spare groups, with ``make eco-corner_xor`` and
again through ``make test-eco-reach``.

The stage took the three ``XOR2`` spares within 50 um and stopped on the
fourth function, before any edit was written::

  Metal ECO: valid_change_90 takes spare_12_xor2 (XOR2x1_ASAP7_75t_R) at 11.4 um from (3.467, 4.860) um, ...
  Metal ECO: valid_change_91 takes spare_3_xor2 (XOR2x1_ASAP7_75t_R) at 34.8 um from (3.332, 5.130) um, ...
  Metal ECO: valid_change_92 takes spare_7_xor2 (XOR2x1_ASAP7_75t_R) at 47.3 um from (3.764, 4.725) um, ...
  Metal ECO: no unused XOR2 spare within 50.0 um of (4.412, 4.050) um for valid_change_93, which joins
    A=u_bucket.valid_bits\[0\]\[93\]$_SDFFE_PP0P_/QN B=u_bucket.valid_bits\[0\]\[94\]$_SDFFE_PP0P_/QN
    (the nearest is spare_28_xor2 at 55.1 um)
  stage engine_corner_xor: FAIL: command exited with 1

The cause is the corner itself. The die's two edges cut the region within
reach to a quarter of what a point inside the logic bands has, and the groups
there stand 11 to 55 um from the corner:

.. list-table::
   :header-rows: 1

   * - ``XOR2`` spare
     - Distance from the pins' centre
     - Taken by
   * - ``spare_12_xor2``
     - 11.4 um
     - ``valid_change_90``
   * - ``spare_3_xor2``
     - 34.8 um
     - ``valid_change_91``
   * - ``spare_7_xor2``
     - 47.3 um
     - ``valid_change_92``
   * - ``spare_28_xor2``
     - 55.1 um
     - none, beyond reach

No fix follows, since the stop is the required behaviour. The patch stays in
``eco/`` as the case of ``make test-eco-reach``, which passes only when the
stage stops on ``valid_change_93`` for want of an ``XOR2``. With the reach
raised to 60 um the stage took ``spare_28_xor2`` for the fourth function and
the test failed, as it must. The reach is back at 50 um.

A patch with another cell mix at the same corner was run to the end on the
same engine, which shows that the stage is not stopped by the corner alone:
one ``BUF``, ``XOR2``, ``SDFH`` and ``AO22`` from group 12 were connected,
8 nets were rerouted on V1 to M4, and the cells and every shape above M4
stayed as they were. That patch was a trial and is not kept.
