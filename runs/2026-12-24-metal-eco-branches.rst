========================================================
Metal-only ECO: nets that only gain pins keep their wire
========================================================

A net that only gains pins in a patch, such as the identifier term
``_13899_`` of revision B, must keep its wiring above M4. The first version
of the stage routed such a net as a branch in the scratch design: its own
wiring was held as special wiring, every pin but the one nearest the new pins
was taken off it, and the router joined that pin to the new ones.

On a scratch cluster with three hand-placed spare groups, revision B routed
so with no marker of its own. The router reported 14 markers between the held
wiring of ``_13899_`` and the seven pins taken off it, which the stage had to
leave out of its count, because those pins join the net again in the spliced
layout. A trial patch on the routed engine of release 1.2 then stopped in the
router: the pin chosen for the branch of ``_06409_`` (``_62058_/B3``, an
``OA332x1`` input) had no free access, since the held wiring of its own net
covered it.

The stage now leaves such a net as it is in the scratch design, wiring and
pins, and gives the router the level's top layer, because the router routes
anew every net that has wire above its top layer. The router adds wire from
the net's wiring to the new pins and keeps to M2 to M4 for it, and the scratch
session fails if any of the net's wiring above M4 changed.

.. list-table::
   :header-rows: 1

   * - Run
     - Branch routing
     - Markers
     - Branch nets' start shapes kept
   * - revision B, scratch cluster
     - from the nearest pin, own wiring held
     - 0, and 14 left out of the count
     - all, M5 included
   * - trial, release 1.2 engine
     - from the nearest pin, own wiring held
     - stopped: no access to ``_62058_/B3``
     - not routed
   * - trial, release 1.2 engine
     - net left whole, router given M6
     - 0
     - 18 of 18 (``_06408_``), 20 of 20 (``_06409_``)
   * - revision B, release 1.2 cluster
     - net left whole, router given M7
     - 0
     - all; no shape above M4 changed

The new wire of the branch nets lies on V1 to M4 in both runs. The stage has
not yet met a net that gains pins near wiring on M5, so the check that fails
the scratch session on a changed upper shape has only been seen to pass.
