===============================
signoff-third: the closing run
===============================

What was run
============

``make signoff SIGNOFF_ARGS=--record`` in a fresh clone of main beside the
locked limits (so sign-off's lock item was compared), with an empty build
folder, eight threads for every stage but detailed routing, which took 14.
The RTL holds the ordering table's registered successors for its picks and
its follow slot (design review R4 and R5). The flow holds the leaf split in
passes, the fixed target of the root balancing, and the ECO with root
delays, slew, setup and hold repair on the extracted parasitics, whose
database ``make final`` fills and finishes.

The clone was started at 74cc166. At global routing its tree read 449.8,
467.4 and 443.6 ps at SS (lclk, hclk, qclk, placement parasitics), because
the balancing had chased a 5 ps overshoot of qclk with a buffer ahead of
the lclk root (review C6). The run was stopped, the clone moved to 7f656d5,
the results from the tree on were deleted and ``make signoff`` was started
again from the tree stage. Synthesis, floorplan and placement are therefore
those of 74cc166, whose inputs to those stages 7f656d5 does not change.
The clone then moved forward three times before the ECO read its scripts:
eb22dfe (the clock-leaf split out of the ECO, runs/eco-trial), and, after
the ECO's first session had shown hclk 24 ps late on the routed database,
d515888 to 78075e0 (root delays on the extracted parasitics; the first two
starts of that session stopped on a fixed gate and on stale arrivals). The
ECO was rerun from its first session each time. 1575fa4 and e159bb8 then
changed only signoff/pending before ``signoff run`` read it. Every stage
ran on a clean checkout of the commit it names, and the final one is
e159bb8.

Stages (elapsed minutes): synthesis 6, floorplan 1, global placement 27,
resizing and detailed placement 6, tree 7, hold sessions 6, global routing
7, detailed routing 68, ECO 45, fill and final report 7, views 20, then the
own checks and ``signoff run`` side by side.

Placement, tree and routing
===========================

``flow/report.tcl`` on 3_place.odb (SS, placement parasitics, ideal
clocks): lclk +62.7 ps, hclk +118.0 (the follow slot's successor path,
30 levels; the walker's pick0_tag path of signoff-second is gone), qclk
+313.3, pclk +819.2; 133,084 cells, 17,593 um2, 57.4%.

The tree fenced the clock group at (50, 146) and built the three-stage
trunk. Root balancing took the midpoints from lclk 402.4, hclk 357.4 and
qclk 301.0 ps to 399.9, 405.3 and 389.7 ps in one round, and the split took
39 leaves in three passes (35, 3, 1). On placement parasitics the tree read
424.6, 445.1 and 400.1 ps at SS with 78.0 ps from lclk to hclk. The hold
sessions added 2,313 (shift, SS), 5,049 (shift, FF), 19 (func, FF) and 0
(func, SS) delay cells, 7,381 in all (7,265 in signoff-second).

At global routing (placement parasitics, propagated clocks): lclk +44.8,
hclk +113.7, qclk +238.8, pclk +404.2 ps; hold at least +24.5 ps; 145,298
cells, 19,277 um2, utilization 61.4%, SLVT 13.2%; no overflow, 1.42 m of
wire. Detailed routing passes left 65,283, 13,892, 10,933, 411, 37, 9, 9,
3, 3 and then no violation, in 68 minutes at 46.7 GB peak.

ECO
===

.. list-table:: make eco, one mode and corner a session (ps, failing endpoints)
   :header-rows: 1

   * - Session
     - Before
     - Changes
     - After, on estimates for the new nets
   * - func, SS
     - setup -54.9 (13), hold +4.6
     - hclk root delay removed (midpoints 382.6 / 406.9 / 368.8 to
       382.6 / 383.6 / 368.8), 56 buffers on 28 nets for slew and setup,
       29 cells resized, 1 HB1
     - setup +16.4, hold +10.9
   * - shift, SS
     - hold -23.4 (1)
     - 3 HB1
     - hold +5.3
   * - func, FF
     - hold -26.1 (194)
     - 631 HB1
     - hold +5.0
   * - shift, FF
     - hold -30.7 (30)
     - 235 HB1
     - hold +5.0
   * - func SS, func FF, shift FF again
     - setup +20.7
     - 16 HB1
     - hold +5.0

The incremental route took 1,860 open nets with the other 137,852 held and
left no violation. Its checks on the routed database, each mode and corner
on its own extraction:

.. code-block:: text

   eco: func slow 5_3_eco_routed.odb: hold 17.6 ps, 0 failing, setup 15.2 ps, 0 failing
   eco: func slow after routing passes, 2 pins over their slew limit
   eco: shift slow 5_3_eco_routed.odb: hold 10.9 ps, 0 failing, setup 811.1 ps, 0 failing
   eco: func fast 5_3_eco_routed.odb: hold 0.6 ps, 0 failing, setup 314.5 ps, 0 failing
   eco: shift fast 5_3_eco_routed.odb: hold 0.6 ps, 0 failing, setup 1212.5 ps, 0 failing

The two pins over the slew limit at SS are on the net from a HB1xp67 hold
cell to the input buffer of ``mgt_in_data[56]``: the cell sits 62 um from
the north pin and 62 um from the input buffer, which is placed by its
loads, and drives 322.1 ps into that buffer (its own output reads 320.4
ps). The row stands in signoff/pending.

Corrected after the run: this paragraph first called the cell one of the
tree stage and said that the ECO named the net but would not buffer a
port's net. The ECO's records show that the shift FF session added the
cell (hold32423 in its list), and a session read on 5_3_eco_5_func_slow
gave its output 18 ps of slew at SS: ``read_spef`` drops the placement's
estimate of every net that the file lacks, so the later sessions timed the
ECO's own new nets without wire, and the slow session could not find this
one. The same net read 260 ps on the estimate once that was made after the
file. The fix is in flow/eco.tcl (design review R8).

Sign-off
========

.. code-block:: text

   PASS  lock         2 of 2 items passed
   PASS  size         2 of 2 items passed
   PASS  design       14 of 14 items passed
   PASS  structure    7 of 7 items passed
   PASS  bench        16 of 16 items passed
   PASS  grid         7 of 7 items passed
   PASS  placement    4 of 4 items passed
   PASS  coverage     4 of 4 items passed
   PASS  equiv        6 of 6 items passed
   FAIL  lvs          5 of 7 items passed
           fail gds/wires: 27 wires, vias or pins of the database are missing from the GDS: on M2 at 128.814 10.143 um, ...
           fail shorts: 633 shorts: clknet_leaf_174_lclk_tree_regs to ltx_data[300] to u_apb/_0480_ to u_apb/_0762_, ...
   PASS  rtl          6 of 6 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  crossings    10 of 10 items passed
   PASS  parasitics   3 of 3 items passed
   OPEN  electrical   11 of 13 items passed
           fail slew/func/SS: 2 pins over; worst input2878/A 0.3221 ns (at most 0.32), hold32423/Y 0.3204 ns (at most 0.32) [open: ...]
           fail slew/shift/SS: the same two pins [open: ...]
   FAIL  drc          2 of 11 items passed
           fail rule/M2.S.6: 700 of 'Min. corner-to-corner spacing between two M2 : 20nm' at (88.98, 244.18) ...
           fail rule/M3.S.6: 3052 of 'Min. corner-to-corner spacing between two M3 : 20nm' ...
           fail rule/V1.M2.EN.2: 26050 of 'enclosure of V1 by M2 on one side : 5nm' ...
           (and M2.S.2 1, M4.S.2 2, V1.S.3 31, V4.S.1-2-3 2, V5.S.1-2-3 1, gds/wires 27)
   PASS  corners      11 of 11 items passed
   PASS  slack        45 of 45 items passed
   PASS  mutants      2 of 2 items passed
   PASS  macros       15 of 15 items passed
   PASS  power        4 of 4 items passed
   PASS  ir           2 of 2 items passed
   PASS  exceptions   3 of 3 items passed
   PASS  clocks       19 of 19 items passed
   PASS  constrained  19 of 19 items passed
   PASS  sdc          21 of 21 items passed
   FAIL  routing      3 of 41 items passed
           fail rules/Corner_Spacing/M3: 13291 ..., and Corner_Spacing on M2, M4, M5, M6, Cut_Short on V2 to V5, cut spacing on V3 to V5
   PASS  goals        3 of 3 items passed
   figures: bench_throughput_pct=100 bench_req_latency_cycles=14 synth_cells=1.2702e+05 die_area_um2=43218
   core_area_um2=42232 cell_area_um2=19109 wire_length_um=1.1785e+06 power_mw=195.2 period_ns=1
   setup_slack_ns=0.015182 hold_slack_ns=0.000574 timed_endpoints=1.0423e+05 exceptions=11
   excepted_endpoints=452 max_delays_ns=1
   SIGNOFF FAIL gim_proxy (not signed off): 24 passed; failed: routing, drc, lvs; open: electrical;
   not applicable: frozen, antenna, rebuilt, levels, faults, record

(lines shortened where marked; rebuilt, frozen, antenna, levels, faults and
record were not applicable.)

Timing closed in every mode and corner on sign-off's own extraction: setup
func +15.2 ps at SS, +233.5 at TT, +314.5 at FF, shift +811.1, +1,068.6
and +1,212.5 ps; hold func +17.6, +10.2 and +0.6 ps, shift +10.9, +9.6 and
+0.6 ps. The clocks check passed all 19 items, the throughput goal read
100, and the seven checks that could not read signoff-second's netlist all
passed. Power is 195.2 mW on the bench workload, and static IR drop 1.98%
on VDD and 2.00% (14.0 mV) on VSS.

The layout failures come from the ECO's route, not from the flow's: the
flow's detailed route ended with no violation. To stay within memory the
ECO's route flags every routed net special, so that the router completes
only the open nets, and attaches the held wires again after. The router
reads no ordinary wires of a special net, so it drew the 1,860 repaired
nets across the held wires, and its own count of violations read zero. The
shorts, the corner spacing markers (20,451 over M2 to M6 in the routing
check's printed items) and the enclosure markers sit mostly in the
ordering band, where the ECO's hold cells and slew buffers are densest.
(Corrected after signoff-fourth: its DRC check, with the ECO's route
holding the wires as fixed shapes and 7 shorts left, found the same
markers in the same places, 644 M2.S.6, 3,033 M3.S.6 and 26,121
V1.M2.EN.2, so the DRC markers do not come from the ECO's route.)
The 27 shapes missing from the GDS were not traced. A plain incremental
route of the last session's database, every wire kept in place, was tried
beside this run's ``signoff run`` on six threads and was killed by the
kernel for memory during its first pass. Started again after the run on
eight threads, with only CI beside it, its first pass counted 4,019,135
violations at 60% and had filled the memory, and it was stopped. The router did not
take the existing wires as they are; the cleared catalog of pin access
points, kept from the ECO's route, is the likely cause, and was not
tested. The fix of the ECO's route is open.

Own checks
==========

.. list-table:: scripts/clock_check.tcl on 6_final with the views' SPEF (ps; limits 420, 80, 60 at TT); shift reads the same
   :header-rows: 1

   * - Corner
     - Insertion lclk / hclk / qclk
     - Skew lclk / hclk / qclk / pclk
     - lclk to hclk, to qclk
     - Clock-pin slew, worst
   * - SS
     - 418.9 / 412.3 / 379.5
     - 72.7 / 57.3 / 20.7 / 18.3
     - 66.1, 60.1
     - not judged at SS
   * - TT
     - 337.1 / 327.2 / 300.3
     - 61.3 / 47.8 / 16.0 / 14.3
     - 57.7, 52.7
     - 50.6 (pclk), lclk 40.0, hclk 29.4, qclk 26.3
   * - FF
     - 295.3 / 282.4 / 258.2
     - 56.2 / 42.8 / 13.7 / 14.2
     - 55.8, 50.8
     - not judged at FF

In shift pclk reads 382.7 ps at SS, 299.5 at TT and 258.4 at FF from the
lclk pin. lclk's insertion is 1.1 ps under its limit at SS.

.. list-table:: Other own checks
   :header-rows: 1

   * - Check
     - Result
   * - slvt-share
     - pass, 14.0% of 137,109 cells (13.4% of cell area); its failing case
       fails
   * - crossings
     - func passes at SS, TT and FF (lclk to hclk setup +160.2 ps, hold
       +39.0 ps at SS, and so on); shift failed at every corner on two
       exceptions (the pclk multiplexer's select values) whose reason stood
       above a ``set`` line and not above the command. The comments were
       moved after the run, and the script then passed on this run's
       database and SPEF in shift at SS, TT and FF. Its failing case fails.
   * - four-state
     - RTL and routed netlist pass (hclk and qclk rose together on 406 of
       406 lclk edges in shift, no unknown control output); the late-qclk
       case fails
   * - scan-shift, gate-bench
     - 32 chains, 678 shifts, pass; gate bench 12 of 12; both failing cases
       fail
   * - views-check
     - every model within 15 ps of the flat block on every named port of
       lrx, ltx, hreq, hcpl, mgt, apb and scan at SS and FF in both modes,
       3,464 pins as in the abstract of 147 x 294 um; its failing case fails

(Corrected after signoff-fourth: test-clock-check failed in this run too,
with "clock_delay_branch: no hclk register found", because its case
builder looked for the hclk multiplexer that the root gate had replaced;
the figures above are from clock-check itself, whose failing case was not
built here.)

``make signoff`` therefore ended with a failure of its own: the crossing
report in shift.

.. list-table:: Before and after, by class of miss
   :header-rows: 1

   * - Class
     - signoff-second
     - signoff-third
   * - setup at SS
     - -61.8 ps hclk, 16 endpoints
     - +15.2 ps
   * - hold
     - -15.1 ps at FF, 165 endpoints
     - +0.6 ps at FF
   * - insertion, SS
     - 399.8 / 382.6 / 373.3 ps
     - 418.9 / 412.3 / 379.5 ps
   * - skew, lclk and lclk to hclk at SS
     - 64.0, 59.4 ps
     - 72.7, 66.1 ps
   * - clock-pin slew at TT
     - 70.0 ps, 13 pins over 60
     - 50.6 ps
   * - slew over 320 ps
     - 126 pins at SS
     - 2 pins at SS (port net of ``mgt_in_data[56]``)
   * - delay cells for hold
     - 7,265 in the flow
     - 7,381 in the flow and 886 in the ECO
   * - throughput at seed 34
     - 99.942%
     - 100.000%
   * - netlist read by gatesim, equiv, rtl, structure, crossings, power, ir
     - no (net names)
     - yes, all pass
   * - routing faults, LVS, DRC
     - 3 faults, 4 markers at the lclk pin
     - the flow's route clean; the ECO's route shorted (633 shorts)

Correction (after signoff-fifth)
================================

The corner spacing and enclosure markers named above were not all the
route's doing: this run's ECO sessions extracted their input's parasitics
and wrote their own database from the same session, which rewrites the
routed wires (design review R10, runs/signoff-fourth). The 27 shapes
missing from the GDS and most DRC markers came from that; the 633 shorts
from the route drawn across held wires stand as found (R9).
