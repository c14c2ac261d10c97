=====================================================================
layout-second: release 1.1's RTL through the whole flow, second run
=====================================================================

What was run
============

``make signoff NUM_CORES=8 SIGNOFF_ARGS=--record`` in the working build
at commit f7c0ad7, started at 15:31 UTC on 2026-12-29, with ROUTE_CORES
14. Synthesis, floorplan and placement are those of the one-hot placement
of run release-rules, made on 2026-12-28 from a working copy whose RTL
differed from 990de7c's by one comment; the flow files that those stages
read are the same at f7c0ad7. The make built everything from the clock
tree on. It was a working build, not a clean checkout.

Clock tree
==========

Two changes to the tree stage came out of this placement, both in
f7c0ad7's parent and f7c0ad7 itself:

- The tree builder moves each clock gate to the middle of its sinks and
  clones it for far groups of them, whatever its don't-touch flag, unless
  its placement is fixed. A first tree on this placement cloned the qclk
  root gate (``clone_1_u_clkgen/u_qclk_gate/u_icg`` at (70.5, 248.9) um)
  and moved the hclk and qclk gates to (73.4, 146.9) and (20.1, 155.8) um,
  out of the clock group's fence (47 to 53 by 144.7 to 147.4 um), and func.sdc
  stopped on two qclk root gates. In layout-rules the same move had put
  lclk insertion at 495.7 ps. The group's cells are now held firm while
  the tree is built (design review C2). A trial tree on this placement
  with the group held read lclk insertion 439.1 ps, skew 69.3 ps, hclk
  417.6 ps and qclk 422.9 ps (func, SS, placement parasitics).
- The latest lclk register of that trial sat behind seven of the builder's
  delay buffers (126 ps). flow/clock_trim.tcl takes buffers in series out
  of the paths to each tree's latest registers before the roots are
  balanced (design review C7).

The tree stage of this run (``cts:`` lines of 4_1_cts.log, SS with
placement parasitics):

.. code-block:: text

   cts: 14 clock group cells held firm for the tree
   cts: trunk of 3 buffers over 193 um to the clock group
   cts: before the trim lclk latest 440.5 earliest 375.3 ps
   cts: before the trim hclk latest 389.0 earliest 320.6 ps
   cts: before the trim qclk latest 354.6 earliest 302.0 ps
   cts: after the trim lclk latest 426.9 earliest 372.1 ps
   cts: 34 buffers in series taken out of late branches
   cts: tree midpoints lclk 399.5 hclk 344.8 qclk 325.7 ps
   cts: tree midpoints lclk 394.0 hclk 393.0 qclk 395.5 ps
   cts: 55 leaves over 45 ps of slew split in two

Setup after the tree's repair was -6.5 ps at SS on the estimate, and
+0.3 ps after the hold sessions.

Route
=====

Global route: no overflow on any layer, 1,545,943 um. Detailed route: one
violation left, in 1:45:51 at a peak of 47.4 GB with 14 threads, on a
machine of 47 GB.

ECO
===

The sessions, one mode and corner each (``eco`` lines of their logs):

.. code-block:: text

   eco: func slow 5_2_route.odb: hold -18.9 ps, 4 failing, setup -272.9 ps, 63 failing
   eco: func slow after repair: hold 10.0 ps, 0 failing, setup 10.6 ps, 0 failing
   eco: shift slow after repair: hold 5.2 ps, 0 failing, setup 1016.5 ps, 0 failing
   eco: func fast after repair: hold 5.0 ps, 0 failing, setup 278.8 ps, 0 failing
   eco: shift fast after repair: hold 5.0 ps, 0 failing, setup 1281.2 ps, 0 failing
   eco: func slow after repair: hold 13.9 ps, 0 failing, setup 17.6 ps, 0 failing
   eco: func fast after repair: hold 5.0 ps, 0 failing, setup 278.9 ps, 0 failing

Routed setup at SS in func was -272.9 ps on 63 hclk endpoints before the
ECO, against +23.5 ps at placement; the first session repaired it to
+10.6 ps on its estimates with 175 cells resized (121 by threshold
voltage) and 65 slew cells.

Route rounds on the held wiring:

- Round 1 routed 2,093 open nets and left 161 violations, 189 signal nets
  named (8,703 after its first pass).
- Round 2 moved five ordering-table cells off the supply vias (at most
  0.5 um each along their rows), routed 201 nets and left 61 violations,
  59 nets named, in about 105 minutes at 31 GB with 6 threads.
- Round 3 moved five more ordering-table cells (at most 0.4 um) and routed
  74 nets, and left 106 violations, 77 nets named (182, 143 and 106 over
  its last passes).
- Round 4, the last that the make allows (ECO_ROUNDS), moved three more
  ordering-table cells, routed 88 nets and again left 106 violations, 77
  nets named, and the make stopped there::

     eco: 106 routing violations left, 1 in the routed database
     eco: violations left after 4 rounds
     make: *** [Makefile:158: .../base/5_3_eco.odb] Error 1

The rounds do not converge on this block (161, 61, 106, 106), where
layout-rules' went 77, 43 and then stopped. The violations lie in the
ordering table's band, among the cells that the sessions resized and the
wires that they reopened; the cause was not traced further in this run.

What this run does not show
===========================

- The make had not reached the ECO's threshold-voltage step, its checks,
  the final stage, the views, ``signoff run`` or any own check on a final
  database when this record was written, so no routed timing, clock,
  LVS, DRC or IR figure of release 1.1 stands here.
- The clock figures above are the tree stage's, on the placement's
  estimate; the insertion limit of 420 ps is judged by ``make clock-check``
  on the final database, which has not run.
- The route rounds did not converge (161, 61, 106 and 106 violations after
  rounds 1 to 4, and the make stopped), on a block whose routed setup before the ECO was 105 ps
  worse than layout-rules'.
