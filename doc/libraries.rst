=========================
Restricted cell libraries
=========================

Keelback-CMP is built only from the ASAP7 cells that the early yield data
left in use. The libraries that synthesis, layout and timing read are
restricted copies of the installed kit's Liberty, which
``scripts/derive_libs.py`` writes at build time. The script removes whole
cells and changes nothing else in a file, so the kit's layouts, LEFs and
decks still apply to every cell that remains.

Withdrawn cells
===============

A cell is withdrawn when any of the rules below matches it. The counts are
those of the installed kit, each cell counted once over its three corners.

.. list-table::
   :header-rows: 1

   * - Rule
     - Withdrawn cells
     - Matches
   * - ``below-unit-drive``
     - 183
     - a drive strength under x1 in the cell name (``xp33``, ``xp5``, ``xp67``)
   * - ``nand4-nor4``
     - 12
     - a NAND or NOR with exactly four inputs
   * - ``aoi-oai-over-six-inputs``
     - 24
     - an AOI or OAI cell (also the compound names that end in ``I``, such
       as ``A2O1A1I``) with more than six inputs
   * - ``slvt-flop``
     - 17
     - an SLVT cell with an ``ff`` or ``ff_bank`` group
   * - ``slvt-clock-gate``
     - 10
     - an SLVT cell with ``clock_gating_integrated_cell``
   * - ``slvt-buffer-inverter``
     - 37
     - an SLVT cell with one input and one output whose function is that
       input or its complement, the clock buffers included

Of 606 distinct cells, 241 are withdrawn and 365 are kept. Input counts and
kinds are read from the Liberty pins and groups, and the drive strength from
the name, so a cell is judged the same way at every corner. Every SLVT buffer
and inverter is withdrawn, which leaves the SLVT INVBUF files without a
cell. Timing tools warn that such a library is empty, and you can ignore
that warning.

The cap of 28% SLVT instances is not a withdrawal, and the script does not
apply it. The cell report of each level counts the Vt mix and the withdrawn
cells of its netlist, and fails on a share over the cap or on any withdrawn
cell.

Inputs
======

.. list-table::
   :header-rows: 1

   * - Input
     - Default
   * - NLDM Liberty of the kit, one file for each family (AO, INVBUF, OA,
       SEQ, SIMPLE), Vt (LVT, RVT, SLVT) and corner (SS, TT, FF)
     - ``--kit $FLOW_HOME/platforms/asap7/lib/NLDM``
   * - Liberty of the macros ``fakeram_256x128`` and ``fakeregfile_128x64``
     - in the same folder
   * - cell LEFs ``asap7sc7p5t_28_*_1x_*.lef``, which name the physical-only
       cells
     - ``--lef $FLOW_HOME/platforms/asap7/lef``

``$FLOW_HOME`` defaults to ``/opt/orfs/flow``. The script stops if a family,
Vt and corner has no kit file, or more than one file that is not a link to
the same target.

Outputs
=======

Every output is written to the folder given by ``--out`` (``build/lib`` by
default). Earlier library files and lists there are deleted first.

.. list-table::
   :header-rows: 1

   * - File
     - Content
   * - ``asap7sc7p5t_FAMILY_VT_CORNER.lib.gz``
     - the restricted copy of one kit file, 45 in all. Its first line names
       the kit file and the number of cells withdrawn. The files are
       compressed without a time stamp, so equal content gives equal bytes
       and later stages are not redone.
   * - ``fakeram_256x128.lib``, ``fakeregfile_128x64.lib``
     - the macros' Liberty, copied unchanged
   * - ``SS.libs``, ``TT.libs``, ``FF.libs``
     - the absolute paths of one corner's files, cells first and macros last
   * - ``cells.tsv``
     - every cell with its Vt, drive, input count, kind and the rules that
       withdraw it, and the physical-only cells from the LEFs
   * - ``withdrawn.tsv``, ``dont_use.txt``
     - the withdrawn cells, with and without their rules
   * - ``summary.tsv``
     - the count for each rule, and for each file its kit file, cell counts
       and the SHA-256 of its text

The macros have a typical view only, so each corner's list names the same
macro files. Figures that rest on them are estimates at SS and FF.

Running the script
==================

You normally run it through the build, which redoes it when the script or a
kit file changes::

    make libs

You can also run it directly, for example into a folder of your own::

    python3 scripts/derive_libs.py --out build/lib --jobs 4

It restricts the 45 files in parallel (``--jobs``, by default the value of
``THREADS`` or 3), prints the count for each rule and the number of cells
kept, and exits with an error if a copy holds other cells than planned or if
a cell is judged differently at two corners. The lists hold absolute paths,
so if you move the output folder, run the script again.

To reuse the script for another block on the same kit, change ``--out``. To
change what is withdrawn, edit the rule table and the function
``withdrawal_rules``, which the cell report imports, so that both keep to
the same list.
