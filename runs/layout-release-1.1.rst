========================================================================
layout-release-1.1: release 1.1's files through the clock tree and route
========================================================================

What was run
============

``make signoff NUM_CORES=8 SIGNOFF_ARGS=--record`` on the files of 8516551
(the RTL of 671de4d with the completion queue of 32, and the synthesis
buffers removed at the floorplan), in a working build, from 23:22 UTC on
2026-12-31. The build held the synthesis, floorplan and placement of run
floorplan-unbuffer, made from the same files, so the make started at the
clock tree. The files that build and check the block are the same at
8516551 and at the commit of this record.

Clock tree
==========

The tree stage (``cts:`` lines of 4_1_cts.log, SS with placement
parasitics) took 26.4 minutes:

.. code-block:: text

   cts: 14 clock group cells held firm for the tree
   cts: trunk of 3 buffers over 188 um to the clock group
   cts: before the trim lclk latest 420.5 earliest 360.1 ps
   cts: before the trim hclk latest 391.2 earliest 349.1 ps
   cts: before the trim qclk latest 324.4 earliest 291.7 ps
   cts: after the trim lclk latest 406.3 earliest 358.5 ps
   cts: 6 buffers in series taken out of late branches
   cts: tree midpoints lclk 379.5 hclk 367.1 qclk 379.6 ps
   cts: 18 leaves over 45 ps of slew split in two

The repair after the tree found no setup violation. The hold sessions,
one mode and corner each, inserted 2,110 hold buffers (shift, SS), 4,057
(shift, FF), none (func, SS) and 5 (func, FF), and each ended at +5.0 ps
of hold or more.

Route
=====

Global route: no overflow on any layer, 1,523,670 um, in 14.9 minutes.

.. code-block:: text

   M2             1007412        517994           51.42%             0 /  0 /  0
   M3             1361383        736332           54.09%             0 /  0 /  0
   M4             1068041        355323           33.27%             0 /  0 /  0
   Total          6201805       2155916           34.76%             0 /  0 /  0

Detailed route (ROUTE_CORES 14) started at 00:13 on 2027-01-01. Its
passes left these violations, against layout-classes':

.. list-table::
   :header-rows: 1

   * - Pass
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5 to 10
     - 11 to 15
   * - layout-release-1.1
     - 77,230
     - 20,375
     - 15,724
     - 766
     - 116
     - 54, 46, 44, 44, 38, 38
     - 22, 22, 15, 15, 15
   * - layout-classes
     - 73,388
     - 19,192
     - 14,249
     - 685
     - 29
     - 10, 10, 1
     - none left

The first three passes took about 45 minutes each, against 80 minutes for
every pass of layout-classes together, and the process held 44 to 46 GB
of the machine's 47 GB. Passes 5 to 15 took about 5 minutes each. In the
report of pass 5 (54 violations) they lay in three places:

.. code-block:: text

   x 49 to 50, y 145 to 147 um   38   clock group fence: lclk_trunk_2, the pclk
                                      multiplexer's legs and select, test_mode_group,
                                      qclk_root_delay, and u_tx nets over the fence
   x 119, y 203 to 211 um        13   u_ord nets
   x 62, y 203 to 206 um          3   u_ord nets

In the report of pass 15 the 15 that are left all lie in the fence, 11 of
them on lclk_trunk_2 alone, 3 between it and VDD and one between the two
legs of the pclk multiplexer:

.. code-block:: text

   11 srcs: net:lclk_trunk_2
    3 srcs: net:VDD net:lclk_trunk_2
    1 srcs: net:u_clkgen/u_pclk_mux/pclk_test_leg_0_121582 net:u_clkgen/u_pclk_mux/pclk_test_leg_1_021583

The clock group's fence, 6 x 2.7 um at (50, 146), lies in the completion
band, where ``gim_tx`` now has about 4,800 more cells than in
layout-classes. The trunk's last net enters the fence on the double width
and spacing of the tree's root rule, and in the early passes ``gim_tx``
nets crossed the fence beside it. That crowding is the likely cause. It was
not confirmed.

State
=====

At 03:46 the route was in its sixteenth pass with 15 violations, and
DETAILED_ROUTE_END_ITERATION allows 30. The make was then stopped, so no
routed database was written, and the ECO, the final steps, the views,
``signoff run --record`` and the own checks did not run. The placement,
the tree, the hold sessions and the global route are in the build
(4_cts.odb and 5_1_grt.odb).

What this run does not show
===========================

- No routed timing, no sign-off and no own check on a routed database.
- Whether the ECO's route rounds clear the violations in the clock group's
  fence, and whether a keep-out around the fence would avoid them, were
  not tried.
