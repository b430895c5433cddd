=============================
Keelback-CMP release notes
=============================

Keelback-CMP is the inline LZ compress-and-verify cluster of a storage
offload chip, built on ASAP7 at 800 MHz as two hardened levels: the engine
(``cmp_engine``), placed four times, and the cluster (``cmp_cluster``), which
the chip places eight times.

Release 1.0
===========

Release 1.0 is commit 907c695 of the repository, with the annotated tag
``v1.0`` on the commit that adds these notes. The commits after 907c695 up to
the tag change only documents, run records and layout pictures, not the RTL,
the constraints, the flow or the sign-off configurations.

.. list-table::
   :header-rows: 1

   * - Part
     - Where
   * - RTL of both levels and the macro models
     - ``rtl/``
   * - reference model and its tests
     - ``model/``
   * - testbench, its cases and the unit tests
     - ``tb/``, ``tests/``
   * - constraints by level and mode
     - ``constraints/``
   * - layout flow, settings and checks
     - ``flow/``, ``scripts/``, ``signoff/own.mk``
   * - sign-off configurations and the specification's limits
     - ``signoff/``
   * - the installed tools' make include, synthesis script, hooks and
       versions
     - ``tools/``
   * - design plan, interface specification, integration notes, design
       review, restricted libraries
     - ``doc/``
   * - run table, sign-off figures and run records
     - ``runs/``

The hand-off views (GDS, LEF, Liberty at SS, TT and FF, netlists with and
without physical cells, SPEF, SDC by mode and a manifest) are not committed.
They are rebuilt as described below, and the Keelback-CMP integration notes
describe them.

Rebuilding
==========

Check out the tag, link ``build/`` to an empty folder and run::

    make signoff PNR_THREADS=8 SIGNOFF_ARGS="--release -j 14"

This derives the restricted libraries, synthesizes both levels, places and
routes them to GDS, writes the hand-off views into ``build/handoff/``, runs
the sign-off command on the engine and then on the cluster with the release
bars, and runs the project's own checks. It took 46 minutes on this
machine. ``make handoff`` builds the views alone, and ``.ci/run`` is the test
command. The tools that it needs and their versions are listed in the tools
folder's README.

Sign-off
========

The release run of 907c695 (run record *Release sign-off run, commit
907c695*) gave these verdicts.

.. list-table::
   :header-rows: 1

   * - Level
     - Verdict
     - Setup at SS
     - Hold at FF
     - Cells at synthesis
   * - engine
     - SIGNOFF PASS, 27 checks passed
     - +54.9 ps
     - +10.6 ps
     - 33,961
   * - cluster
     - SIGNOFF PASS, 28 checks passed
     - +70.8 ps
     - +12.2 ps
     - 26,188 of its own

Every own check passed: flat timing across the hierarchy (setup +40.1 ps at
SS, hold +10.6 ps at FF, boundary skew 13.0 ps at SS and 9.0 ps at FF), scan
shift of all 20 chains, the four-state reset, utilization, channels, the Vt
mix and withdrawn cells. No row stands in ``signoff/pending``.

Known limitations
=================

These items are open. None is a sign-off item, and each has its record.

.. list-table::
   :header-rows: 1

   * - Item
     - Effect
     - Record
   * - design review finding D2
     - An injected pass whose flipped header parses to its end holds the
       decompressor's parser until its verdict, and the compressor can stall
       behind it. Only injection gives such a pass.
     - Keelback-CMP design review, finding D2;
       ``make -C tests/unit/decomp known-miss``
   * - token bound under reference gaps
     - The 5-cycle token bound holds while the reference stream keeps the
       cluster's pace. The reference word queue's 5 entries are sized by
       measurement, with no entry to spare.
     - Keelback-CMP design plan, section Engine;
       ``make -f tests/unit/engine/Makefile known-miss``
   * - surviving mutants
     - Each survivor of the draws is answered, some by argument rather than
       proof, and control mutant 110 of the engine draw is not answered.
     - run record *Survivors of the mutant checks*
   * - estimates
     - Timing through the macros, power and IR drop rest on the macros'
       typical-only views and planned power.
     - Keelback-CMP integration notes
