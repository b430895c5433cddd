===========================
Keelback-CMP metal-only ECO
===========================

The metal-only ECO stage changes the connections of a routed level with the
spare cells already placed in its base layers. It reads the level's routed
database and a netlist patch, connects the nearest unused spare of each
function that the patch asks for, and routes only the nets whose pins
changed. Those nets are routed on M2 to M4, with pin access on M1. No cell is
added, moved, removed or resized, fill included, and every wire and via on
M5 and above stays where it was, so a revision needs new masks for M1 to M4
and V1 to V3 only.

Running the stage
=================

Each folder ``eco/NAME`` that holds a ``netlist.eco`` gets the make target
``eco-NAME``. The patch names its level, and the stage starts from that
level's routed layout, ``build/pnr/LEVEL/final.odb``. You run revision B of
the cluster with::

    make eco-rev_b

The revision is written to ``build/pnr/LEVEL_NAME`` (``build/pnr/cluster_rev_b``
for revision B). The stage runs on ``PNR_THREADS`` threads with the same
settings as the level's other layout stages, and each of its steps is redone
only when the content of its inputs changes. An ECO must not be named after a
level, because ``eco-engine`` and ``eco-cluster`` are the timing ECO stages of
the layout flow.

.. list-table::
   :header-rows: 1

   * - Step
     - Script
     - Writes
   * - patch the netlist on the start layout
     - ``flow/metal_eco.tcl``
     - ``patched.def``, ``changed_nets.txt``, ``start.def``, ``start_shapes.txt``
   * - route the changed nets in a scratch design
     - ``flow/metal_eco_route.tcl``
     - ``routed.def``, ``route_drc.rpt``
   * - splice their routes into the patched DEF
     - ``scripts/metal_eco_splice.py``
     - ``spliced.def``
   * - write and check the revision
     - ``flow/metal_eco_finish.tcl``
     - ``final.odb``, ``final.def``, ``final.v``, ``final.spef``, ``final_drc.rpt``, ``final_paths.rpt``
   * - compare the revision with the start
     - ``scripts/metal_eco_check.py``
     - ``eco_check.txt``
   * - abstract
     - ``flow/LEVEL/abstract.tcl``
     - ``cmp_LEVEL.lef``
   * - layout stream
     - ``flow/merge_gds.py``
     - ``final.gds``

Writing a patch
===============

A patch is a text file of edits, one a line, applied in order. Text after
``#`` is a comment. Instances are named as in the routed database, without
the Verilog escape (``u_regport.reg_rdata[1]$_SDFFE_PP0P_``), and a pin is
written ``INSTANCE/PIN``. Refer to pins, not nets, because repair and
buffering rename nets from one layout to the next.

.. list-table::
   :header-rows: 1

   * - Edit
     - Effect
   * - ``level LEVEL``
     - names the level, ``engine`` or ``cluster``, which must match the start
       layout
   * - ``cut PIN ..``
     - takes each pin off its net; the net keeps its other pins
   * - ``add FUNCTION NAME PIN=SOURCE ..``
     - takes the nearest unused spare of the function and connects each of
       its pins to the source given

A source is one of these:

* ``INSTANCE/PIN`` of the design. An input of the spare joins that pin's net.
  The spare's output drives that pin, which an earlier ``cut`` must have
  freed.
* ``NAME/PIN`` of an earlier ``add``, such as the output of an inverter that
  the patch added before.
* ``zero`` or ``one``, the spare group's own tie nets.

Every input of a gate must be named, as ``zero`` or ``one`` where a constant
is meant. A spare flop keeps its clock from the tree, and its inputs that the
patch does not name stay tied. Each output that the patch connects drives a
new net named ``eco_NAME_ADDNAME``, such as ``eco_rev_b_version_bit1``.

The function of a spare is its cell name without drive and threshold voltage,
so ``INVx1_ASAP7_75t_R`` serves ``INV`` and ``DFFASRHQNx1_ASAP7_75t_R`` serves
``DFFASRHQN``. Every group holds ``INV`` (two), ``BUF``, ``NAND2`` (two),
``NOR2``, ``AND2``, ``OR2``, ``XOR2``, ``XNOR2``, ``AOI21``, ``OAI21``,
``AO22``, ``NAND3``, ``NOR3``, ``SDFH`` and ``DFFASRHQN``. Engine groups add
``AO32``, and cluster groups add ``OAI22`` and ``DFFHQN``.

Revision B (``eco/rev_b/netlist.eco``) raises the ID register's version field
from ``0x4B430001`` to ``0x4B430002`` with one ``OR2``, one ``INV`` and one
``AND2``.

Choice of spares
================

A spare is unused while every input but its clock is on a net whose name
starts with ``spare_`` and its output drives nothing. For each ``add`` the
stage takes the unused spare of the function whose outline centre is nearest
to the centre of the pins that the function joins, counted as Manhattan
distance. A pin of an earlier ``add`` counts at that spare's pin.

The reach is 50 um. The spare groups are placed so that every standard cell
lies within 25 um of a complete group, so a function whose pins lie together
finds the nearest group's spare within reach, and the groups around it as
well. At 50 um, a wire on M2 and M3 adds about 11 fF and 10 ps of wire delay,
which a unit-drive spare can carry on the 1.111 ns clock. When no unused spare
of a function lies within reach, the stage stops with a message that names
the function, the centre and the pins it was to join, and the nearest spare
of that function, for example::

    Metal ECO: no unused XOR2 spare within 50.0 um of (4.412, 4.050) um for valid_change_93,
    which joins A=u_bucket.valid_bits\[0\]\[93\]$_SDFFE_PP0P_/QN B=u_bucket.valid_bits\[0\]\[94\]$_SDFFE_PP0P_/QN
    (the nearest is spare_28_xor2 at 55.1 um)

That message comes from ``eco/corner_xor``, which asks for four ``XOR2`` at
the engine's south-west corner, where three lie within reach. ``make
test-eco-reach`` runs it and passes only when the stage stops on the fourth.

Holding the wiring
==================

The router moves neighbouring wires to make way, whatever their wire type or
``dont_touch`` setting, and routes again every net that has wire above its
top layer. The changed nets are therefore routed in a scratch design read
from the patched DEF, in which every other net's wiring is turned into
special wiring with the same shapes. The router neither moves nor routes
special wiring, so only the changed nets get new wire. Their routes are then
spliced into the patched DEF, whose other nets are written exactly as in the
start layout, and the revision is read from that DEF.

The changed nets are of three kinds:

.. list-table::
   :header-rows: 1

   * - Kind
     - Net
     - Routing
   * - ``new``
     - drives an output of a spare
     - routed on M2 to M4
   * - ``reroute``
     - lost a pin, such as a cut net or a spare group's tie net
     - its wire is taken up and it is routed anew on M2 to M4
   * - ``branch``
     - only gained pins
     - keeps its wiring, and the router adds wire to the new pins on M2 to M4

A net that loses a pin and has wiring above M4 cannot be routed anew without
changing those layers, so the stage stops and names the net and its layers.
For a ``branch`` net the router is given the level's top layer, so that it
keeps the net's own upper wiring, and the scratch session fails if any of
that wiring changed.

Checks
======

The stage fails on any of these:

* a router marker in the scratch session or on the whole revision
  (``final_drc.rpt``), or an open, dead end or loop in the revision's wiring;
* a changed net that is not routed, or a ``new`` or ``reroute`` net with wire
  above M4;
* any difference from the start in ``eco_check.txt`` other than the wiring of
  the changed nets on M1 to M4 and V1 to V3.

``eco_check.txt`` compares the start and the revision cell by cell, port by
port and shape by shape for every net, special nets included:

.. list-table::
   :header-rows: 1

   * - Key
     - Meaning
     - Must be
   * - ``cells_changed``
     - cells added, removed, moved or resized, fill included
     - 0
   * - ``ports_changed``
     - ports whose pin shapes or places differ
     - 0
   * - ``nets_rerouted``
     - nets whose wiring differs, each listed with its changed shapes by layer
     - the changed nets only
   * - ``layers_changed``
     - layers with a changed shape
     - V1 to V3 and M1 to M4 only
   * - ``shapes_above_M4_changed``
     - changed shapes on M5 to M9 and V4 to V8
     - 0

``final_paths.rpt`` holds the worst setup and hold paths through the new
nets at SS and FF, with parasitics extracted by the kit's rules.

Revision B on the release 1.3 cluster gave these figures:

.. list-table::
   :header-rows: 1

   * - Figure
     - Result
   * - spares taken
     - ``spare_0_or2``, ``spare_0_inv_0``, ``spare_0_and2``, 1.0 to 2.9 um from their pins
   * - nets rerouted
     - 8: the two cut nets, the identifier term (a branch), three new nets and group 0's two tie nets
   * - layers changed
     - V1, M2, V2, M3, V3, M4
   * - cells changed, shapes above M4 changed
     - 0, 0 (of 259,690 shapes)
   * - router markers, wiring faults
     - 0, 0
   * - worst setup slack (SS) and hold slack (FF)
     - +21.56 ps and +12.33 ps, as in the release
   * - paths through the new nets
     - at least +862 ps of setup slack and +46.2 ps of hold slack

On the release 1.2 cluster the same patch took the same three spares 8.0 to
10.9 um from their pins, and changed the same layers. No net that the patch
cuts has wiring above M4 on either layout.

The revision's database is read from the spliced DEF, so it holds what DEF
carries. The stage sets ``dont_touch`` again on the spare gates, tie cells
and tie nets, which DEF does not carry.
