=====================================================================
layout-rules: release 1.1's RTL through the whole flow, first run
=====================================================================

What was run
============

``make signoff`` on c21a448's RTL in the working build, starting from the
placement of release-rules (the stages before it are that run's), with
release 1.0's flow and settings, NUM_CORES 8 and ROUTE_CORES 14. The make
stopped in the ECO's route rounds, before its views and ``signoff run``, so
this record covers the clock tree, the route and the ECO as far as they
ran. It was a working run, not a clean checkout.

Clock tree
==========

``scripts/clock_check.tcl`` on 4_cts.odb (func, SS, placement parasitics
for the clock wires) failed five items::

   lclk   12881 sinks  insertion  495.7  mean  408.0  earliest  369.0  skew 126.7 ps  latest u_rdb/bank\[7\].ram/wdata_q\[45\]$_DFF_P_/CLK
   FAIL  lclk insertion 495.7 ps from the lclk pin
   FAIL  lclk skew 126.7 ps, u_trk/slots\[11\].count\[6\]$_SDFFE_PP0P_/CLK to u_rdb/bank\[7\].ram/wdata_q\[45\]$_DFF_P_/CLK
   lclk  clock-pin slew 162.4 ps at u_rdb/bank\[6\].ram/wdata_q\[28\]$_DFF_P_/CLK
   FAIL  hclk insertion 466.1 ps from the lclk pin
   FAIL  qclk insertion 427.9 ps from the lclk pin
   FAIL  lclk to hclk skew 97.0 ps

The latest sinks are write-data registers of the read-data buffer's banks 6
and 7. The tree builder's clock net repair found two long wires, and one of
them, net25181, runs from x 96.6 to 142.1 um and y 201.7 to 274.9 um, so a
cluster of sinks that spans two banks is driven through a BUFx16f that the
repair inserted (wire25182). The hclk and qclk figures follow from the
balance of the roots against the late lclk leaves. Release 1.0's tree met
420 ps; this check was not run on its 4_cts.odb in the same way, so the
two are not compared here. Not fixed in this run.

Route
=====

The detailed route ended with one violation after 25 optimization
passes (70,361 after the first, 15,882 after the second, 11,938 after the
third), at up to 45.7 GB with 14 threads, 20:33 to 21:58.

ECO
===

The sessions, one mode and corner each (``eco`` lines of their logs):

.. code-block:: text

   eco: func slow 5_2_route.odb: hold -0.8 ps, 1 failing, setup -167.9 ps, 55 failing
   eco: func slow after repair: hold 11.4 ps, 0 failing, setup 15.5 ps, 0 failing
   eco: shift slow after repair: hold 8.4 ps, 0 failing, setup 1070.3 ps, 0 failing
   eco: func fast 5_3_eco_2_shift_slow.odb: hold -14.1 ps, 279 failing, setup 294.9 ps, 0 failing
   eco: func fast after repair: hold 5.0 ps, 0 failing, setup 294.9 ps, 0 failing
   eco: shift fast after repair: hold 5.0 ps, 0 failing, setup 1303.6 ps, 0 failing
   eco: func slow after repair: hold 16.1 ps, 0 failing, setup 21.2 ps, 0 failing
   eco: func fast after repair: hold 5.0 ps, 0 failing, setup 295.2 ps, 0 failing
   eco: shift fast after repair: hold 5.0 ps, 0 failing, setup 1301.9 ps, 0 failing

Routed setup at SS in func was -167.9 ps on 55 hclk endpoints before the
ECO, against +61.2 ps at placement, and the first session brought it to
+15.5 ps on its estimates with the reopened nets.

The route rounds on the held wiring then failed. Round 1 routed 1,920
open nets and left 77 violations (78 signal nets named), round 2 left 43
(31 nets) and moved u_ord/place21206 clear of the supply vias, and round 3
stopped::

   Error: eco_route.tcl, 393 eco: no free place near u_clkgen/count\[1\]$_DFF_P_ keeps its pins clear of the supply vias

The divider count flop sits at the clock trunk beside the root clock gates,
where the round's search for a free place clear of the supply vias found
none. Release 1.0's rounds never had to move it. Not fixed in this run.

What this run does not show
===========================

- No views, ``signoff run`` or own check on a final database: the make
  stopped in the ECO's third route round.
- The RTL of 990de7c (one-hot lookups) has not been through the flow past
  placement; this run is c21a448's.
- The clock tree's insertion and skew misses above are not yet traced to
  their cause beyond the long clock net.
