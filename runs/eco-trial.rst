==============================================================
eco-trial: leaf split, slew and setup repair on signoff-second
==============================================================

What was run
============

Two trials on the databases of run signoff-second (950db13), before the
closing run. Both read that run's results from a copy of its build folder,
so the RTL and the placement are those of signoff-second and only the
stages under trial ran again.

- Leaf split: ``make cts`` and ``make grt`` from signoff-second's
  3_place.odb with the split in up to three passes and the original buffer
  moved to its half (variant leaf). Clock pins were read with the clock
  check script at SS on placement parasitics after the tree, and on the
  global routes' estimate at TT with a scratch script.
- ECO: ``make eco final`` from signoff-second's 5_2_route.odb (variant val),
  three times: with a clock-leaf split and the slew repair (val1), then
  with nets that have no wires yet on the placement's estimate and the
  setup repair added (val2). A first slew repair with ``repair_design`` on
  the whole block found 56 nets but inserted no buffer, because the
  repairer judged them on its own estimate, on which one pin was over the
  limit (21 on the global routes' estimate, 126 on the extracted
  parasitics). The slew repair therefore names the nets from the extracted
  parasitics and repairs only those.

Leaf split
==========

.. list-table:: after the tree, SS, func, placement parasitics
   :header-rows: 1

   * - Figure
     - signoff-second
     - leaf
   * - leaves split (passes)
     - 39 (one)
     - 46 (39, 5, 2)
   * - lclk insertion, skew
     - 408.0, 48.3 ps
     - 407.9, 48.6 ps
   * - hclk insertion, skew
     - 396.1, 35.3 ps
     - 396.0, 35.3 ps
   * - qclk insertion, skew
     - 414.7, 55.9 ps
     - 396.2, 37.2 ps
   * - register clock pins over 60 ps at TT, global routes
     - 15, worst 79.8 ps
     - 7, worst 69.7 ps

Global routing of the leaf variant left one track of overflow on M4
(five before). The two management input leaves are gone from the list.
The seven pins left are one tracker slot's leaf of eight registers, which
the placement's estimate puts at 27 ps at SS and the routes at 66 to 70 ps
at TT. It stays open.

ECO
===

.. list-table:: make eco on signoff-second's routed database
   :header-rows: 1

   * - Figure
     - before
     - val1
     - val2
   * - setup, func SS
     - -61.8 ps, 16 endpoints
     - -60.3 ps, 16 endpoints
     - +12.2 ps
   * - hold, func and shift SS
     - -1.7 ps
     - +9.7 ps
     - +9.8 ps
   * - hold, func and shift FF
     - -15.1 ps, 165 endpoints
     - -14.7 ps, 2 endpoints
     - -14.7 ps, 2 endpoints
   * - pins over the slew limit at SS
     - 126
     - 0
     - 0
   * - clock leaves split
     - 
     - 3
     - 3
   * - cells added by the slew repair
     - 
     - 49 on 58 nets
     - 49 on 58 nets
   * - cells resized by the setup repair
     - 
     - 
     - 54
   * - routing violations left
     - 3
     - 3
     - 3

The ECO's clock-leaf split took exactly the three leaves that failed
sign-off's clock slew (a tracker slot's leaf at 68.5 ps and two management
input leaves at 73.4 and 65.9 ps at SS). After routing, the two scan paths
from ``u_mgt/in_word0`` into ``u_mgt/in_word1`` missed hold at FF by 14.7
and 1.2 ps: the split added a copy to the parent net of a split leaf, the
ECO rerouted that net, and the copy made at the tree stage then received
its clock 47.1 ps after the parent's buffer, where the fast sessions had
seen it early. Giving the unrouted nets the placement's estimate (val2)
did not change the figure, so the split was dropped from the ECO. The
three routing violations are the Rect Only faults at the lclk pin of
signoff-second's routed database, which the ECO keeps.

Setup repair in the slow functional session took the walker's -61.8 ps to
+12.8 ps on the extracted parasitics and +12.2 ps after routing, with 54
cells resized and no hold cell moved. Fill and the final steps were not
reached, because the checks stopped on the hold miss.
