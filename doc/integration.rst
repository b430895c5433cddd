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

The Makefile builds every view from a clean checkout, as the README describes.

.. list-table::
   :header-rows: 1

   * - View
     - Content
     - Copies
   * - GDS
     - the cluster's layout with the four engines merged in, and the
       engine's own layout
     - one for each level
   * - LEF
     - the cluster's abstract (size, pins, obstructions, supply pins), and the
       engine's abstract
     - one for each level
   * - Liberty
     - timing models of the cluster and of the engine, each corner written
       in a session of its own from the 900 MHz ``func`` constraints without
       their driving cell, so that no input driver counts into an arc; the
       arcs do not depend on the period, so the same models serve both speed
       grades
     - one for each corner: slow (SS, 0.63 V, 100 C), fast (FF, 0.77 V, 0 C)
       and typical (TT, 0.7 V, 25 C)
   * - netlist
     - routed Verilog of the cluster, with the engines as instances, and of
       the engine
     - two for each level: one without the cells that have no signal pin
       (taps, fillers, decaps), and one with every cell and its supply pins
   * - SPEF
     - parasitics extracted from each level's routed layout
     - for SS, TT and FF, which share one extraction, since ASAP7 has one
       set of extraction rules
   * - SDC
     - the constraints that the block is signed off with
     - one for each mode, grade and level: ``func`` (800 MHz), ``func_900``
       (900 MHz, which the layout is closed against) and ``shift``
   * - spare list
     - every spare cell of the level by group, function and place (cell
       centre in um), whether it is unused, used or a tie, and the clock net
       of each spare flop (``cmp_cluster_spares.csv``,
       ``cmp_engine_spares.csv``)
     - one for each level
   * - manifest
     - every file of the hand-off with the stage and commit that built it
       and its checksum
     - one

The restricted cell libraries are derived at build time from the installed
kit by the project's derivation script, and each level's netlist has a cell
report with its threshold-voltage mix and its count of withdrawn cells, which
fails on any withdrawn cell.
Timing and power figures that rest on the macros' typical-only views are
estimates.

Speed grades
============

One layout of each level serves two speed grades, 800 MHz (``clk_core`` at
1.25 ns) and 900 MHz (1.111 ns). The layout is closed against the 900 MHz
constraints and signed off under the limits of both grades. Only the core
clock's period differs between them. Time the block in your chip with the
SDC of the grade you build (``cmp_cluster_func.sdc`` or
``cmp_cluster_func_900.sdc``), and with the same Liberty, LEF and SPEF views
at either grade. The port budgets below hold at both grades, so at 900 MHz
the block's own share of each stream path is 139 ps smaller.

Where the figures come from
===========================

Every measured figure below comes from the release sign-off run of release
1.3, one ``make signoff`` run from a clean clone of commit fb7714d with the
release bars, which is recorded in the run record *Release sign-off run of
release 1.3*. The sign-off command gives SIGNOFF PASS at both levels at
both grades. The clock figures are those of the 800 MHz configurations,
and the port slack, power, supply current and drop figures are given for
both grades. The tables are written from that run's build folder by
``scripts/integration_figures.py``, and you can write them again from any
later build with ``make integration-figures BUILD=folder COMMIT=hash``. Each
table names its part of the run with one of the short names below.

.. list-table::
   :header-rows: 1

   * - Run
     - What it is
   * - layout
     - both levels placed, routed and abstracted by the layout flow
       (``build/pnr/cluster/cmp_cluster.lef``,
       ``build/pnr/engine/scan_chains.txt``,
       ``build/pnr/cluster/scan_chains.txt``)
   * - engine sign-off
     - the sign-off command on the engine (``build/signoff/engine``)
   * - cluster sign-off
     - the sign-off command on the cluster (``build/signoff/cluster``)
   * - engine_900 sign-off
     - the sign-off command on the engine at 900 MHz
       (``build/signoff/engine_900``)
   * - cluster_900 sign-off
     - the sign-off command on the cluster at 900 MHz
       (``build/signoff/cluster_900``)
   * - own checks
     - the project's own checks on the routed views (``build/own``)

Placing the block
=================

The block's outline is given below. Its core is inset 1.08 um from the die
edge on every side.

.. include:: integration_figures.rst
   :start-after: .. figures: outline
   :end-before: .. end of figures

.. list-table::
   :header-rows: 1

   * - Rule
     - Value
     - Reason
   * - orientation
     - R0 only
     - The M9 straps are laid out in phase with the bump pads (see Power).
       A mirror about the y axis (MY, R180) puts no strap of either rail under
       the mirrored pad columns, and a mirror about the x axis (MX) moves the
       pads along the straps to places that the grid was not signed off with.
   * - distance between copies
     - origins a whole multiple of 50 um apart in x and in y, so at least
       350 um in x and 350 um in y between origins
     - Every copy must see the same pad phase. This leaves a channel of
       18.116 um between copies side by side and 23.840 um between copies
       above each other.
   * - halo for your standard cells
     - 2 um on the north and south edges, 1 um on the east and west edges
     - The block cuts its own rows 2 um from the pin edges of its hardened
       blocks and 1 um from their other edges, and the same halo is used
       here.
   * - routing over the block
     - none, on any layer
     - Cells and signals use M1 to M7 and the supply grid takes M7, M8 and
       M9 over the whole outline, so the abstract obstructs every layer.
   * - your supply grid at the block's edge
     - no connection needed
     - The block is fed only from the pads above it.

Pins
====

The pins are taken from the cluster's abstract of the layout run
(``build/pnr/cluster/cmp_cluster.lef``, the LEF of the hand-off), whose pins
lie exactly where the routed DEF places them. Every signal pin is a 24 nm by
84 nm shape on M5 at the die edge, on every M5 track (0.096 um apart) over its
span, so a pin can only leave the edge straight out on M5. Coordinates are x
in um from the block's south-west corner in R0.

.. include:: integration_figures.rst
   :start-after: .. figures: signal pins
   :end-before: .. end of figures

Keep your own M5 wires and straps out of the area in front of the two pin
spans on each edge, so that your router can turn the pins onto M4 and M6. The
supply pins are the block's M9 straps:

.. include:: integration_figures.rst
   :start-after: .. figures: supply pins
   :end-before: .. end of figures

Routing layers
==============

.. list-table::
   :header-rows: 1

   * - Layer
     - Use in the block
   * - M1, M2
     - cell pins and supply rails
   * - M2 to M7
     - signal routing of the cluster (M2 to M6 inside the engines)
   * - M5, M6
     - supply straps in the spine, and the engines' straps and supply pins
   * - M7
     - supply straps over the whole outline, 0.544 um wide every 10.8 um a
       rail, dropping onto the engines' M6 pins
   * - M8
     - horizontal supply straps over the whole outline, 1.6 um wide every
       10 um a rail, 32 a rail
   * - M9
     - vertical supply straps from y = 1.071 um to 325.089 um, 1.6 um wide,
       every 7.143 um a rail with the two rails alternating (46 of each);
       these are the block's supply pins

Clocks
======

The block builds its own clock trees, so you deliver each clock to its pin
only. Your tree must treat each pin as a sink with the ``func`` insertion
delay below, which is the mean clock arrival at the block's port registers.
The figures come from the routed database as sign-off times it (cluster
sign-off, ``clocks`` check). They rest on the engines' timing views and the
buffers' typical-only views, and are estimates.

.. include:: integration_figures.rst
   :start-after: .. figures: insertion delay
   :end-before: .. end of figures

The largest clock slew inside the block is as follows:

.. include:: integration_figures.rst
   :start-after: .. figures: clock slew
   :end-before: .. end of figures

The two clocks are unrelated, and the block bounds every path between them
itself.

Scan shift clocking
-------------------

In ``shift`` mode both ``clk_core`` and ``clk_reg`` run at 10 ns and
``scan_en`` is held high, which also opens every clock gate. The ``shift``
rows of the insertion delay table give both clocks' arrival and port register
offsets in this mode. Chains 0 to 18 shift on ``clk_core`` and chain 19 on
``clk_reg``, and no chain crosses between them, so the two shift clocks need
no phase relation. No mode times a change of ``scan_en``, so change it only
while both clocks are stopped.

Port timing
===========

Every budget counts from the mean clock arrival at the block's port
registers (the insertion delay above), so the clock tree inside the block
takes nothing from your side. The block was closed to the constraints of
its ``func`` and ``shift`` modes with 40 ps of setup and 8 ps of hold
uncertainty, 5% OCV, a ``BUFx4_ASAP7_75t_R`` driving each input and 4 fF
on each output. Minimum delays are zero.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - ``func``
     - ``shift``
     - What your side must meet
   * - ``s_axis_tdata``, ``s_axis_tvalid``, ``s_axis_tlast``,
       ``m_axis_tready``
     - ``clk_core``
     - 550 ps input
     - 550 ps input
     - data at the pin within 550 ps of the edge at the port registers, and
       no change before that edge
   * - ``s_axis_tready``, ``m_axis_*`` outputs
     - ``clk_core``
     - 600 ps output
     - 600 ps output
     - capture within 600 ps of the pin, setup and your skew included, and
       a hold requirement of no more than your own path delay
   * - ``reg_req``, ``reg_write``, ``reg_addr``, ``reg_wdata``
     - ``clk_reg``
     - 4 ns input
     - 4 ns input
     - as the stream inputs, with 4 ns
   * - ``reg_ack``, ``reg_rdata``
     - ``clk_reg``
     - 4 ns output
     - 4 ns output
     - as the stream outputs, with 4 ns
   * - ``scan_in[18:0]``, ``scan_out[18:0]``
     - ``clk_core``
     - 500 ps
     - 4 ns
     - the tester's 4 ns in shift
   * - ``scan_in[19]``, ``scan_out[19]``
     - ``clk_reg``
     - 4 ns
     - 4 ns
     - the tester's 4 ns in shift
   * - ``scan_en``
     - none
     - held at 0
     - held at 1
     - static in each mode
   * - ``rst_core_n``, ``rst_reg_n``
     - none
     - one ``clk_core`` period (1,250 ps, or 1,111 ps at 900 MHz) from the
       pin to its synchronizer inside, no hold check
     - as ``func``
     - none beyond a clean edge

The stream ports keep their ``func`` budgets in ``shift``, where the longer
period only eases them. On these budgets the cluster sign-off reads the
worst slacks below, setup at SS and hold at FF. Paths through the engines are
timed on their timing views, and paths through the page and staging buffers
on typical-only views, so these slacks are estimates.

.. include:: integration_figures.rst
   :start-after: .. figures: port slack
   :end-before: .. end of figures

.. include:: integration_figures.rst
   :start-after: .. figures: port slack 900
   :end-before: .. end of figures

Power
=====

The block has one supply pair, ``VDD`` and ``VSS``, and no power switch. It
is fed only from the chip's bump array, a 16 um pad of each rail every
50 um, through the two M9 straps of that rail under each pad. In block
coordinates (R0) the pad centres are:

.. list-table::
   :header-rows: 1

   * - Rail
     - x (um)
     - y (um)
     - Pads over the block
   * - ``VDD``
     - 3.442 + 50 i, i = 0 to 6
     - 0.580 + 50 j, j = 0 to 6
     - 49 (36 whole, 12 cut by the die edge, 1 in a corner)
   * - ``VSS``
     - 28.442 + 50 i, i = 0 to 6
     - 25.580 + 50 j, j = 0 to 6
     - 49 (36 whole, 12 cut by the die edge, 1 in a corner)

That is, ``VDD`` pads sit 12.5 um south-west and ``VSS`` pads 12.5 um
north-east of the die centre, plus whole multiples of 50 um. The sign-off
configuration of the cluster lists the feed points, 8 points 2 um apart
along each of the two straps under a pad (fewer under a cut pad), 676 a
rail. The other rail's straps also pass under each pad, so your pad must
drop only onto its own rail's straps.

Workload power
--------------

The power below is sign-off's figure at TT on the activity of the
testbench's workload run (``test=workload``) at each grade, whose length and
input rate the first table gives. The macros have typical-only Liberty
views, and sign-off adds the planned figure of each macro (3 mW for each
128x64 register file, 5 mW for each 256x128 buffer) to the power that those
views give on the run's activity, so every figure is an estimate. The views
charge the macros' clock pins and little else. The clock tree, flops and
logic are the report's clock, sequential and combinational groups less their
leakage, and the leakage part holds the leakage of the standard cells and
the macros together. The cluster counts each engine with the total of the
engine's run at the same grade, leakage included. Each part is rounded on
its own, so a column can differ from its total by 0.1 mW.

.. include:: integration_figures.rst
   :start-after: .. figures: workload power
   :end-before: .. end of figures

The supply current of one copy and of eight follows from the cluster's total
at 0.7 V at each grade:

.. include:: integration_figures.rst
   :start-after: .. figures: supply current
   :end-before: .. end of figures

Static IR drop
--------------

The 3% static drop limit of each rail is shared between the levels, because
their drops add: 0.5% inside the engine and 2.5% at the cluster, as the
Keelback-CMP design plan derives (section Power). Sign-off holds each level
to its share at both grades with ideal supplies at its feed points (the
cluster at the feed points above, the engine at its M6 pins). The drop in
your bumps, package and supply comes on top, outside the block's 3%.

.. include:: integration_figures.rst
   :start-after: .. figures: IR drop
   :end-before: .. end of figures

The drops rest on the macros' planned power and typical-only views, and
the cluster's on each engine drawn as a current at its pins, so they are
estimates.

Resets
======

Each reset pin is asynchronous at the pin and is sampled by a two-flop
synchronizer in its own domain, so its clock must run while the reset is
low. Bring the block up as follows:

#. Start ``clk_core`` and ``clk_reg``.
#. Pull ``rst_core_n`` and ``rst_reg_n`` low, in any order and with any
   overlap.
#. Hold each low for at least its minimum below.
#. Release them in either order. ``s_axis_tready`` stays low for at least
   two ``clk_core`` cycles after ``rst_core_n`` rises and is high within
   eight, and ``STATUS`` bit 0 clears within three ``clk_reg`` cycles of the
   core's reset ending.
#. Firmware reads ``ID`` (0x4B430001), waits for ``STATUS`` bit 0 to read
   0, and sets ``CONTROL`` and ``COMPRESSED_LIMIT`` if it needs other than
   their reset values. Pages can then be sent.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum low time at 800 MHz and 100 MHz
     - At 900 MHz and 100 MHz
     - Alone, it
   * - ``rst_core_n``
     - 41.25 ns (33 ``clk_core`` cycles)
     - 41.1 ns (37 ``clk_core`` cycles)
     - empties the cluster, loses pages in flight, returns the counters and
       configuration to their reset values, and leaves requests to core
       registers unacknowledged until it ends
   * - ``rst_reg_n``
     - 40 ns (4 ``clk_reg`` cycles)
     - 40 ns (4 ``clk_reg`` cycles)
     - returns the register handshake to idle and leaves the core, its pages,
       counters and configuration untouched

The minimums are derived from the synchronizers, the reset pipeline and the
other domain's handshake in the Keelback-CMP interface specification,
section Resets, which also gives the outcome of a request in flight. A
reset may come from another reset domain of the chip than the other one.

Scan
====

The block has 20 scan chains, one scan enable and no compression. Scan
flops are ``SDFH`` cells, whose output is inverted, so a chain of odd length
returns its input inverted. Reset and crossing synchronizers are left out of
the chains. The lengths come from the scan stitch of the layout run
(``build/pnr/engine/scan_chains.txt`` and
``build/pnr/cluster/scan_chains.txt``), and every chain shifted without a
mismatch in the project's scan shift simulation on the routed netlists (own
checks).

.. include:: integration_figures.rst
   :start-after: .. figures: scan chains
   :end-before: .. end of figures

A full load takes as many shift cycles as the longest chain:

.. include:: integration_figures.rst
   :start-after: .. figures: scan load
   :end-before: .. end of figures

To shift, hold ``scan_en`` high and run both clocks at 10 ns. In ``func``
mode, tie ``scan_en`` low. The scan shift simulation ran with both clocks
from one source and every other input low, both resets included.

Spare cells and metal revisions
===============================

Both levels carry spare cells in their base layers, so that a logic fix
found after the base masks needs new metal masks only. The spares stand in
groups of 20 cells in the engine and 21 in the cluster, each with its own
tie-high and tie-low cell. Every spare's instance name starts with
``spare_``. The spare list of the hand-off gives each spare's group,
function and place. The mix of a group and the placement rule are derived in
the Keelback-CMP design plan, section Spare cells.

.. list-table::
   :header-rows: 1

   * - Function
     - Cell
     - In each engine group
     - In each cluster group
   * - ``INV``, ``BUF``
     - ``INVx1``, ``BUFx2``
     - 2, 1
     - 2, 1
   * - ``NAND2``, ``NOR2``, ``AND2``, ``OR2``
     - ``NAND2x1``, ``NOR2x1``, ``AND2x2``, ``OR2x2``
     - 2, 1, 1, 1
     - 2, 1, 1, 1
   * - ``XOR2``, ``XNOR2``
     - ``XOR2x1``, ``XNOR2x1``
     - 1, 1
     - 1, 1
   * - ``AOI21``, ``OAI21``, ``AO22``
     - ``AOI21x1``, ``OAI21x1``, ``AO22x1``
     - 1, 1, 1
     - 1, 1, 1
   * - ``NAND3``, ``NOR3``
     - ``NAND3x1``, ``NOR3x1``
     - 1, 1
     - 1, 1
   * - ``AO32``, ``OAI22``
     - ``AO32x1``, ``OAI22x1``
     - 1, none
     - none, 1
   * - ``SDFH``, ``DFFASRHQN``, ``DFFHQN``
     - ``SDFHx1``, ``DFFASRHQNx1``, ``DFFHQNx1``
     - 1, 1, none
     - 1, 1, 1
   * - ``TIEHI``, ``TIELO``
     - ``TIEHIx1``, ``TIELOx1``
     - 1, 1
     - 1, 1

Every spare is an RVT cell. Gate inputs are tied to the group's tie cells
and their outputs are open. Spare flops are clocked from the tree of the
logic around them (``clk_core``, or ``clk_reg`` beside the register port),
with their data, scan, set and reset inputs tied, and are on no scan chain.
The engine has 37 groups (740 cells, 1.8% of its instances after routing)
and the cluster 67 groups (1,407 cells, 3.7%). Every placed standard cell of
either level lies within 25 um of an unused spare of each function, as the
project's own layout report measures.

A metal revision is made from a level's routed database by the metal-only
ECO stage, which the document Keelback-CMP metal-only ECO describes:

#. Write a netlist patch in ``eco/NAME/netlist.eco``: the pins to cut and
   the functions to add between which pins.
#. Run ``make eco-NAME``. The stage connects the nearest unused spare of
   each function within 50 um, routes only the changed nets on M2 to M4,
   holds every other wire, and writes the revision's database, DEF,
   netlist, SPEF, LEF and GDS to ``build/pnr/LEVEL_NAME``. It stops with a
   message naming the function and the place when no unused spare within
   reach provides a function.
#. Give the revision its patched RTL and testbench as copies under
   ``build/``, its design description and a sign-off configuration with the
   same limits and a ``[frozen]`` table against the release layout, as
   revision B does (``eco/rev_b``, ``signoff/cluster_rev_b.toml``), and
   sign it off.

No cell is added, moved, removed or resized, fill included, and no wire or
via on M5 and above changes, so a revision needs new masks for M1 to M4 and
V1 to V3 only. Revision B of the cluster, which reads ``0x4B430002`` in the
``ID`` register, qualifies the stage and is not released. A block built from
release 1.3 reads ``0x4B430001``.

Output forms as firmware sees them
==================================

Every page leaves on ``m_axis`` in arrival order, and ``m_axis_tuser[1:0]``
gives its form on every beat.

.. list-table::
   :header-rows: 1

   * - Form
     - When
     - Payload
     - Counted in
   * - 0, compressed
     - the first pass checks, and the packed length is at most
       ``COMPRESSED_LIMIT``
     - the page's tokens
     - ``PAGES_COMPRESSED``
   * - 1, recompressed
     - the first pass mismatches and the second checks
     - the page's tokens
     - ``PAGES_RECOMPRESSED`` (the mismatch in ``MISMATCHES``)
   * - 2, stored
     - store-all mode, an expansion, a packed length over the limit, or a
       second mismatch
     - the page's 4,096 bytes as they arrived
     - ``PAGES_STORED``, with ``EXPANSIONS`` or ``LOW_SAVINGS`` for the
       first two causes of a stored page after a pass

A page is kept compressed only if it saves enough. ``COMPRESSED_LIMIT`` is
3,584 bytes after reset (a saving of one eighth), and firmware can set it up
to 4,095 bytes. At 4,095 the block stores exactly the pages that expand or
mismatch twice, at the cost of the line rate on long streams of pages that
pack to more than 3,584 bytes. ``LOW_SAVINGS`` counts the pages stored for
too little saving and ``EXPANSIONS`` the pages of 4,096 packed bytes or
more, apart from each other. The token format is in the Keelback-CMP design
plan, section Compressed format, and the registers, their addresses and the
outcome of requests that meet are in the Keelback-CMP interface
specification, sections Output forms, Register port and Requests that meet.

Estimates
=========

These figures rest on an abstract or on typical-only SRAM views and are
estimates:

- every timing figure of the cluster, because the engines are timed on
  their timing views and the page and staging buffers on typical-only views;
- the engine's timing through its register files, which have typical-only
  views;
- every power and IR drop figure, because the macros' power is their
  typical-only view and the planned 3 mW and 5 mW, and the cluster counts
  each engine with its own run's power;
- the cluster's Liberty and LEF views themselves, which are abstracts of the
  routed layout.

Sign-off status
===============

The README states whether each level is signed off at each grade. Every
target that is not met yet stands in ``signoff/pending`` with its figure and
cause. Both grades are signed off at both levels, and the list is empty.
The input holds a page's first beat at the pins while that page's buffer is
busy, so your DMA sees ``s_axis_tready`` low at page boundaries when the
cluster falls behind (Keelback-CMP interface specification, section Input
flow).
