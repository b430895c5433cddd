==============================
Keelback-CMP integration notes
==============================

Keelback-CMP is delivered as one hard block, ``cmp_cluster``, which your chip
places eight times. Each copy contains its four hardened engines
(``cmp_engine``), its page and staging buffers and its register port, and
needs only its two clocks, its two resets, its supply grid and the
connections below. Its outline, pin edges and routing layers are derived in
the Keelback-CMP design plan, section Floorplan. What you see at its ports
and registers is specified in the Keelback-CMP interface specification.

Hand-off views
==============

``make handoff`` builds every view from a clean checkout, as the README
describes, and gathers them in ``build/handoff/engine`` and
``build/handoff/cluster``.

.. list-table::
   :header-rows: 1

   * - View
     - Content
     - Copies
   * - GDS
     - the cluster's layout with the four engines merged in, and the
       engine's own layout. The buffers and register files are empty cells,
       because the kit has no layout for them.
     - one for each level
   * - LEF
     - the abstract of each level: size, signal pins, obstructions on every
       layer that it uses, and the supply pins on its top straps (M6 for
       the engine, M9 for the cluster)
     - one for each level
   * - Liberty
     - timing models of the cluster and of the engine
     - one for each corner: slow (SS, 0.63 V, 100 C), fast (FF, 0.77 V, 0 C)
       and typical (TT, 0.7 V, 25 C)
   * - netlist
     - routed Verilog of each level, with the engines as instances in the
       cluster. ``NAME.v`` leaves out the cells without a signal pin (taps,
       fillers, decaps), and ``NAME_physical.v`` holds every cell with its
       supply pins.
     - two for each level
   * - SPEF
     - parasitics extracted from each level's routed layout
     - one for each level, which serves SS, TT and FF, since the kit has one
       set of extraction rules
   * - SDC
     - the constraints that the block was closed with
     - one for each mode and level: ``func`` and ``shift``
   * - DEF
     - each level's routed layout
     - one for each level

Each timing model is written in a session of its own, one corner loaded,
from ``NAME_func_views.sdc``. A script derives that file at build time from
the functional SDC without its ``set_driving_cell`` command, because the
model would otherwise count the clock port's driving cell into every arc.
Each Liberty file says in its header that it rests on the macros'
typical-only views. ``manifest.csv`` lists every file with its source, the
stage that wrote it, the commit of the checkout that ran that stage (marked
``-dirty`` where files differed from it), its SHA-256 and these notes.

At the end, ``make handoff`` reads both levels' abstracts and models in a
fresh OpenROAD session, checks that each model has exactly its abstract's
signal pins and that the supply pins lie on the top layer, and times the
cluster's netlist and parasitics on the engine's views at all three corners.
It fails if any of these checks fails. The log is ``build/pnr/check_views.log``.

The restricted cell libraries are derived at build time from the installed
kit by the project's derivation script, as the library notes describe, and
each level's netlist has a cell report with its threshold-voltage mix and
its count of withdrawn cells, which fails on any withdrawn cell.
Timing and power figures that rest on the macros' typical-only views are
estimates.

Clocks and resets
=================

.. list-table::
   :header-rows: 1

   * - Pin
     - Edge
     - Use
   * - ``clk_core``
     - south, at the spine
     - clocks the engines and all of the block but the register port
   * - ``clk_reg``
     - north
     - clocks the register port, with no relation to ``clk_core``
   * - ``rst_core_n``
     - south, at the spine
     - core reset, active low, asynchronous to both clocks
   * - ``rst_reg_n``
     - north
     - register port reset, active low, asynchronous to both clocks

The frequencies are in the interface specification's Ports table. In
``shift`` mode both clocks run at the shift rate of the design plan's Names
table. The block builds its own clock trees, so you deliver each clock to its
pin only, and the Liberty views give the insertion delay that your tree must
balance against. Each reset is sampled and applied synchronously, so its clock
must run while the reset is low. The minimum lengths, and what each reset does
alone and with the other, are in the interface specification, section Resets.
The two resets may be applied in any order.

Port timing
===========

Every budget below counts from the mean clock arrival at the block's port
registers, so the clock tree inside the block takes nothing from your side.
Minimum delays are zero. The block assumes a ``BUFx4_ASAP7_75t_R`` driving
each input and 4 fF on each output.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Outside delay in ``func`` mode
   * - ``s_axis_tdata``, ``s_axis_tvalid``, ``s_axis_tlast``, ``m_axis_tready``
     - ``clk_core``
     - 550 ps input
   * - ``s_axis_tready``, ``m_axis_tdata``, ``m_axis_tkeep``, ``m_axis_tvalid``,
       ``m_axis_tlast``, ``m_axis_tuser``
     - ``clk_core``
     - 600 ps output
   * - ``reg_req``, ``reg_write``, ``reg_addr``, ``reg_wdata``
     - ``clk_reg``
     - 4 ns input
   * - ``reg_ack``, ``reg_rdata``
     - ``clk_reg``
     - 4 ns output
   * - ``scan_in[18:0]``, ``scan_out[18:0]``
     - ``clk_core``
     - 500 ps, and 4 ns in ``shift`` mode
   * - ``scan_in[19]``, ``scan_out[19]``
     - ``clk_reg``
     - 4 ns
   * - ``rst_core_n``, ``rst_reg_n``
     - none
     - one ``clk_core`` period from the pin to its synchronizer, with no hold
       check

The stream ports keep their ``func`` budgets in ``shift`` mode, where the
longer period only eases them.

Power
=====

The block has one supply pair, ``VDD`` and ``VSS``, and no power switch. Its
grid ends in M8 and M9 straps over the whole outline, and it expects your
bump array to land a pad of each rail over those straps in the pattern that
the design plan gives (section Power). The feed points that the block was
signed off with are listed in the cluster's sign-off configuration, and each
lies on an M9 strap under a pad. The block's own static drop is held to
its share of the limit, which the design plan derives. Your package and bumps
carry their own drop on top of it. Because the block uses every layer up to
M9, no chip wiring crosses it.

Scan
====

The block has 20 scan chains, one scan enable and no compression. Scan flops
are ``SDFH`` cells, whose output is inverted, so a chain of odd length
returns its input inverted. Scan stitching writes a chain list with each
chain's clock, length, inversion and flops in order. Reset and crossing
synchronizers are left out of the chains.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Flops
   * - ``scan_in[4e+c]``, ``scan_out[4e+c]``
     - ``clk_core``
     - chain ``c`` (0 to 3) of engine ``e`` (0 to 3)
   * - ``scan_in[18:16]``, ``scan_out[18:16]``
     - ``clk_core``
     - the cluster's own core flops
   * - ``scan_in[19]``, ``scan_out[19]``
     - ``clk_reg``
     - the register port's flops

To shift, hold ``scan_en`` high and run both clocks at the shift rate. In
``func`` mode, tie ``scan_en`` low. ``scan_en`` also opens every clock gate.

Registers
=========

The register map, the handshake and the outcome of requests that meet are in
the interface specification, sections Register port and Requests that meet.
The block identifier is the ``ID`` register.

Sign-off status
===============

The README states whether each level is signed off. Every target that is not
met yet stands in ``signoff/pending`` with its figure and cause.
