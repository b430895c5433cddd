===================================================
Cluster route: repair over the blocks and the spine
===================================================

The cluster netlist of commit 861c67e was placed with the views of the
finished engine of the same commit, four copies with the west pair MY, and taken
through the clock tree, global and detailed routing and an ECO round on 8
threads. The die is 377.4 by 326.2 um.

Placement stopped at the flow's constraint check first::

  Error: place.tcl, 9 Placement: 4 unconstrained endpoints, among them
  u_engine0/cmp_last u_engine1/cmp_last u_engine2/cmp_last u_engine3/cmp_last

The engine registers ``cmp_last`` and never reads the register, so
synthesis removes it and the engine's timing views give that pin no check.
The engine's sign-off configuration allows the unread input with its reason
(the intake counts a pass's groups), and the cluster's settings now name the
four pins for the flow's check, which passes over them and nothing else. The
first runs below were placed with a copy of the check that did the same;
from commit 73362cc on, every stage ran from make.

Global route over the blocks
----------------------------

The first global route ended with one edge over capacity, and the repair at
global route took it to 19. It found 7,617 nets into or over the blocks and
inserted 8,142 buffers in 7,194 nets (the log lines are in the tools
folder's log excerpts).

The router's design repair sharpens the edges of nets that run into or over
the engines and buffers against coupling, which no limit of sign-off asks
for, and its 8,142 buffers crowded the centre column of the spine. Design
repair now runs only in the ECO, on extracted wires and only where a slew or
load limit fails. The last edge, vertical in the centre column at
(187.5, 109.4) um, went with the reserve of a tenth on M5 to M7, which hold
no pins but the stream and register ports at the die's edges.

.. list-table::
   :header-rows: 1

   * - Run
     - Setup WNS at SS (ps)
     - Hold WNS at FF (ps)
     - Overflow (edges)
     - Markers
   * - design repair at global route
     - 135.5
     - 10.7
     - 19
     -
   * - without it
     - 88.0
     - 10.7
     - 1
     -
   * - reserve of a tenth on M5 to M7
     - 89.0
     - 11.1
     - 0
     - 0
   * - final, on the resynthesized engine
     - 131.3
     - 12.3
     - 0
     - 0

Clock tree
----------

The tree builds ``clk_core`` with the engines' own insertion delay. On the
extracted layout their clock pins are reached at 153 to 155 ps at SS and 94
to 100 ps at FF, and the cluster's registers at a mean of 386 ps and 237 ps.
With the engine's own mean of 228 ps at SS and 144 ps at FF behind its pin,
the registers on both sides of the boundary are clocked within about 4 ps of
each other. The page and staging buffers lead
their flops by 42.5 to 50.8 ps at FF. ``clk_reg`` has 79 ps of latency and
1.3 ps of skew.

Hold repair added about 6,000 buffers over the three stages: about 4,100 on
scan shift paths, whose chains follow the placement and not the clock tree's
leaves, 370 between the engines' ``pk_data`` outputs and the staging flops,
and the rest on the input stream and other data inputs. None is on a buffer
macro's input. The cluster ends with 37,684 cells, against the 24,000 of its
size limit, which its synthesized netlist (25,164 cells) already exceeds.

Not checked: whether the scan chains, stitched by place before the tree is
built, would need fewer hold buffers if they followed the tree's leaves.
