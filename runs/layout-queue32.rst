=================================================================
layout-queue32: the completion queue of 32 through placement
=================================================================

What was run
============

``make signoff NUM_CORES=8 SIGNOFF_ARGS=--record`` on the files of 671de4d
(completion queue of 32 in ``gim_tx``) in a working build with an empty
build folder, from 16:30 UTC on 2026-12-31, then ``make report
REPORT_STAGE=3_place`` and the floorplan check's script on its
floorplan and global placement. The make was stopped in the first hold
session after the clock tree, at 18:44, once the floorplan check had
failed.

Figures
=======

.. code-block:: text

   setup  clock        wns ps       tns ps  endpoints    failing
          lclk           99.6          0.0      16107          0
          hclk          125.6          0.0       7547          0
          qclk          276.3          0.0        271          0
   cells 133258, buffers 10726, cell area 18425 um2, macro area 6641 um2, utilization 59.4%, SLVT 13.1%

   FAIL  utilization at floorplan 59.4%, target 56% within 2 points
   ok    ingress    band y   0.0 to  74.0 density 61.4%, at most 65%
   ok    lookup     band y  74.0 to 124.0 density 58.8%, at most 65%
   ok    completion band y 124.0 to 198.0 density 54.7%, at most 65%
   ok    ordering   band y 198.0 to 294.0 density 53.8%, at most 65%

.. list-table:: At placement, func, SS, placement parasitics
   :header-rows: 1

   * - RTL
     - hclk
     - lclk
     - Cells
     - Cell area
     - Floorplan
   * - f205f00 (release-classes)
     - +149.4 ps
     - +67.1 ps
     - 128,486
     - 17,772 um2
     - 57.9%
   * - 671de4d
     - +125.6 ps
     - +99.6 ps
     - 133,258
     - 18,425 um2
     - 59.4%

Shift reads +1,074.0 ps on lclk, and hold +9.9 ps. Global placement took
52.4 minutes at eight threads. The hclk path with the least margin runs
from ``walk_next_low[3]`` to ``follow_next_high[14]`` in the ordering
table, 29 levels. The ordering table's RTL is the same as f205f00's, so the
24 ps lost there come from a placement changed by the rest of the netlist.

Cause and what followed
=======================

The 16 added entries of 33 bits, with their header multiplexers of 32
inputs in each of four payload slots, added about 4,800 cells and 650 um2.
On the die that the outline goal fixes, the floorplan then reads 59.4%
against the floorplan check's 56% within two points, so the check and
``make ci`` fail, and the hclk margin fell below the +149.4 ps stated for
the ordering table.

Two cheaper places for the same count were tried on the bench's mix run
(runs/release-mix) and neither helped: a release queue of 24 tags in
``gim_trk`` with the completion queue at 16, and a queue of 32 for the
write tags that ``gim_tx`` frees. The completion queue is fed one
completion per lclk cycle, while the link takes up to 3.5 write
completions per cycle, so the completions that cover a run of writes must
already sit in the queue, after the feed. A queue of 32 that costs less
(entries read in four banks) was not built. The completion queue stays
at 32, and the floorplan check's miss is listed in the README and the
design review (R33); its target is not changed.

The make was then started again at 19:10 from an empty build folder on
the same files. Its placement gave the same report to the printed digit
(global placement 56.4 minutes), and it was building the clock tree at
20:45, when this record was written.

What this run does not show
===========================

The tree was built (lclk latest 421.3 ps after the trim, on the estimate)
but no hold session finished, and nothing was routed. The hclk loss at
placement was not traced beyond the path above.
