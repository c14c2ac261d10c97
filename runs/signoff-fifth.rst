==================================================================
signoff-fifth: the ECO with its parasitics extracted apart
==================================================================

What was run
============

``make signoff SIGNOFF_ARGS=--record`` in a clone beside the locked limits.
The clone is a copy of signoff-fourth's, moved to 0d72f15, whose build
folder holds signoff-fourth's results up to detailed routing (5_2_route and
its parasitics file, with their dates kept, so that make took them as up
to date) and nothing after. RTL, constraints and the flow up to detailed
routing are unchanged since signoff-third, whose stages gave the same
results and pass counts in signoff-fourth; those stages were therefore not
run again. The ECO was run afresh from 5_2_route. The change under test
(design review R10): each ECO session's parasitics are extracted by
flow/extract.tcl in a process of its own, since ``extract_parasitics``
rewrites the routed wires of the database in memory, and signoff-fourth's
sessions had written their databases after it.

The make was started at 05:59. The ECO's route loop was paused after its
second round (the recipe's shell stopped with SIGSTOP, no process of the
flow running) while 0b3e91e, the move of a cell off a supply via stack
(R11), was written and pulled into the clone; the third round read that
script. The make was stopped in the views after the fill and final report
had run, to try a second repair session on the routed database (below), and
``make signoff SIGNOFF_ARGS=--record`` was started again at 08:39 in the
same clone at 0b3e91e; it took the flow on from the views. A ``make -n
signoff`` typed in between started a ``signoff run`` without --record (its
recipe line holds ``$(MAKE)``), which was stopped after 32 minutes; its
output was not used.

Stages (elapsed minutes): ECO sessions 36 (with five extractions of about
four minutes each), ECO route rounds 35, 22 and 5, ECO checks 3, fill and
final report 9, views 20, then the own checks and ``signoff run`` side by
side.

ECO
===

.. list-table:: make eco, one mode and corner a session (ps, failing endpoints)
   :header-rows: 1

   * - Session
     - Before
     - Changes
     - After, on estimates for the open nets
   * - 1 func SS
     - setup -54.9 (13), hold +4.6
     - 56 slew cells on 28 nets, 31 cells resized, 1 HB1
     - setup +17.3, hold +10.9
   * - 2 shift SS
     - setup +810.8, hold +4.5
     - 3 HB1
     - hold +5.3
   * - 3 func FF
     - hold -13.7 (188)
     - 622 HB1
     - hold +5.0
   * - 4 shift FF
     - hold 0.0
     - 171 HB1
     - hold +5.0
   * - 5 func SS
     - setup +24.8, hold +17.7
     - 5 cells resized
     - setup +24.8
   * - 6 func FF
     - hold +5.0
     - 1 HB1
     - hold +5.0
   * - 7 shift FF
     - hold +5.0
     - none
     - hold +5.0

The sessions gave the figures of signoff-fourth: their decisions do not
depend on the rewritten wires, which only the databases that they wrote
carried.

The route: 1,766 open nets, 137,860 routed nets held as special wiring
with 3,293,807 shapes. Round 1 left 2,113 violations after its first pass
and 49 after its sixth (67 signal nets named); round 2 left 1, the short
of hold31910's output with VDD under a supply via stack that signoff-fourth
had; round 3 moved hold31910 1.134 um along its row, clear of the stack,
routed its two nets, and ended with no violation. The ECO's checks on the
routed database: func SS setup -13.7 ps on 3 endpoints (allowed by the
check, whose floor is the worst slack before the ECO, -54.9 ps), hold
+17.7; shift SS hold +12.5, setup +811.1; func FF hold +4.3; shift FF hold
+4.3 ps; no pin over its slew limit.

In a box of 10 x 14 um the router's checker found one marker on the routed
database, as on 5_2_route, where signoff-fourth's held 26,668.

Sign-off
========

.. code-block:: text

   signoff 1.6d: gim_proxy (block, asap7)
   PASS  lock         2 of 2 items passed
   PASS  placement    4 of 4 items passed
   PASS  design       14 of 14 items passed
   PASS  size         2 of 2 items passed
   PASS  structure    7 of 7 items passed
   PASS  grid         7 of 7 items passed
   PASS  bench        16 of 16 items passed
   PASS  equiv        6 of 6 items passed
   PASS  coverage     4 of 4 items passed
   PASS  crossings    10 of 10 items passed
   OPEN  lvs          6 of 7 items passed
           fail shorts: 4 shorts: net23775 to u_ord/net22883, the inside of u_ord/rel_tag1[0]$_DFF_P_
           to u_ord/_005427_ to u_ord/_016329_, u_ord/_009858_ to u_ord/pick_b[6], the inside of
           u_ord/rel_tag0[0]$_DFF_P_ to u_ord/_049995_ [open: ...]
   PASS  parasitics   3 of 3 items passed
   PASS  electrical   13 of 13 items passed
   PASS  corners      11 of 11 items passed
   OPEN  slack        44 of 45 items passed
           fail setup/func/SS: -0.013705 ns (at least 0), u_ord/walk_next[5]$_DFFE_PP_/QN to
           u_ord/pick1_has$_DFF_P_/D; 3 of 40547 endpoints miss, by 0.02146 ns in all [open: ...]
   PASS  rtl          6 of 6 items passed
   PASS  power        4 of 4 items passed
   PASS  macros       15 of 15 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  ir           2 of 2 items passed
   FAIL  drc          3 of 4 items passed
           fail pending/*: nothing fails under the pending row gim_proxy:drc:*: remove the row
   PASS  mutants      2 of 2 items passed
   PASS  exceptions   3 of 3 items passed
   PASS  constrained  19 of 19 items passed
   PASS  clocks       19 of 19 items passed
   PASS  sdc          21 of 21 items passed
   OPEN  routing      3 of 8 items passed
           fail rules/Corner_Spacing/M3: 1: net23826 and u_wdb/bank[1].ram/_066_ at 74.403 19.907 um
           fail rules/Lef58EolKeepOut/M2: 3: inst:u_ord/rel_tag0[0]$_DFF_P_ and u_ord/net22930 ...
           fail rules/Lef58SpacingEndOfLine/M2: 1: inst:u_ord/rel_tag0[0]$_DFF_P_ and u_ord/net22930
           fail rules/Short/M2: 5: inst:u_ord/rel_tag0[0]$_DFF_P_ and u_ord/_049995_ at 68.733 200.727 um,
           inst:u_ord/rel_tag1[0]$_DFF_P_ and u_ord/_005427_ at 57.240 202.923 um, ... and 2 more
           fail shorts: 2 shorts: net23775 to u_ord/net22883 on M2 at 56.673 202.959 um,
           u_ord/_009858_ to u_ord/pick_b[6] on M2 at 58.185 240.759 um
   PASS  goals        3 of 3 items passed
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF FAIL gim_proxy (not signed off): 24 passed; failed: drc; open: routing, lvs, slack;
   not applicable: frozen, antenna, rebuilt, levels, faults, record

(The ``[open: ...]`` texts quote signoff-fourth's pending rows, under which
the run was made; lines are wrapped here.) The drc check passed every rule
of the deck in its 90 windows (0 markers judged, 48,219 in the rules that
stock blocks break too) and found no shape of the database missing from
the GDS; it failed only because signoff-fourth's drc row had nothing left
under it, and that row is removed after the run. LVS found no missing
shape either, and 4 shorts, each at a cell of design review R12. The
routing check found 10 markers against signoff-fourth's thousands: 9 at
the same two flops and ``u_ord/_068691_`` (R12), and one corner spacing on
M3 that the router's checker also finds on the flow's 5_2_route.odb, whose
router ended with no violation (cause open).

Setup misses at SS in func by 13.7 ps on 3 hclk endpoints (21.5 ps in
all), the walker path (R13); func +233.3 ps at TT and +313.9 at FF, shift
+1,962.3, +2,710.8 and +3,142.7 ps (the scan enable's budget). Hold passes
everywhere: func +17.7, +10.3 and +4.3 ps, shift +12.5, +9.1 and +4.3 ps.
Power is 195.2 mW on the bench workload, static IR drop 2.00% (14.0 mV) on
the worst rail; 138,203 placed instances, cell area 19,104 um2,
utilization 61.5%, wire 1.179 m. ``make signoff`` exited with 2, from
``signoff run``; every own check passed.

Own checks
==========

.. list-table:: scripts/clock_check.tcl on 6_final with the views' SPEF (ps; limits 420, 80, 60 at TT); shift reads the same but for pclk
   :header-rows: 1

   * - Corner
     - Insertion lclk / hclk / qclk
     - Skew lclk / hclk / qclk / pclk
     - lclk to hclk, to qclk
     - Clock-pin slew, worst
   * - SS
     - 419.0 / 413.2 / 380.6
     - 72.8 / 57.9 / 20.6 / 18.2
     - 66.9, 59.0
     - 53.3 (pclk)
   * - TT
     - 337.1 / 327.9 / 301.4
     - 61.4 / 48.3 / 16.0 / 14.3
     - 57.6, 51.7
     - 50.6 (pclk)
   * - FF
     - 295.4 / 283.0 / 259.1
     - 56.2 / 43.2 / 13.6 / 14.2
     - 55.6, 49.9
     - 50.2 (pclk)

lclk's insertion at SS reads 419.0 ps, 3.0 ps above signoff-fourth's
416.0 on the same tree: signoff-fourth's views were extracted from the
rewritten wires. The other own checks passed, and each failing case failed
as it should: slvt-share (14.0% of 137,023 cells), crossings in both modes
at SS, TT and FF, scan-shift (32 chains, 678 shifts), four-state on the
RTL and the final netlist, the gate bench (12 runs), views-check (every
model within 15 ps of the flat block on the named ports at SS and FF) and
test-clock-check.

.. list-table:: Before and after, by class of miss
   :header-rows: 1

   * - Class
     - signoff-fourth
     - signoff-fifth
   * - LVS shorts
     - 7
     - 4 (R12)
   * - shapes missing from the GDS
     - 27
     - none
   * - DRC markers judged
     - 644 M2.S.6, 3,033 M3.S.6, 26,121 V1.M2.EN.2 and 26 more
     - none
   * - routing check
     - 23 of 26 items fail, corner spacing by the thousand
     - 5 of 8 items fail, 10 markers
   * - setup at SS, func
     - -4.9 ps (2 endpoints)
     - -13.7 ps (3 endpoints)
   * - hold at FF
     - +4.2 ps
     - +4.3 ps
   * - lclk insertion at SS
     - 416.0 ps
     - 419.0 ps


Tests after the run
===================

Three changes were tried on copies of this run's databases while the run
went on. None is in the run's layout.

- A second func SS repair session on the routed database (setup and slew
  with every net extracted), followed by a route round: the session read
  +14.0 ps on its estimates after resizing 2 cells and adding 2 buffers;
  once routed, -35.4 ps on 5 endpoints. The route round also left 4 nets
  unrouted with no violation counted: a session after the route destroys
  wires of nets whose guides the route had cleared, and the router leaves
  a net without guides alone. Dropped; the route now gives such nets
  guides over their pins (5d01790).
- A swap of the worst paths' RVT and LVT cells to their SLVT twins on the
  routed database (flow/eco_vt.tcl, 45df06f): 33 cells, func SS setup
  -13.7 to +10.7 ps, and the ECO's four checks pass with the hold figures
  above. No wire changes.
- The search for wires that a new, resized or moved cell lies under
  (flow/eco_wires.tcl, 5d01790) on the last session's database: 7 nets
  over 887 changed cells in 59 s, among them every net of the four LVS
  shorts above; the two ordering-table flops, resized from SDFHx3 to
  SDFHx4 by the func SS session and moved a row by its legalization, lay
  under the M2 wires of u_ord/_005427_, _016329_, net22883, net22667,
  _044879_ and _049995_, and u_ord/_068691_ under pick_b[6].

Verification run
================

The clone was copied again as verify6 at 5d01790 (the search for wires
under changed cells in every session, and the route's guides for open nets
without guides), with the same results up to 5_2_route, to repeat the ECO
and check the layout with ``signoff run --only lvs,drc``. Its first session
destroyed 27 more wires than signoff-fifth's (among them the seven nets
named above), its other sessions none, and its figures matched signoff-fifth's
within 0.2 ps. Its route was held back while signoff-fifth's sign-off ran,
for memory; its result is not in this record.


Correction
==========

The shift setup figures given under Sign-off above (+1,962.3, +2,710.8 and
+3,142.7 ps) are not this run's: its report holds +811.1 ps at SS,
+1,068.6 at TT and +1,212.5 at FF, close to signoff-third's and
signoff-fourth's. Where the wrong figures came from was not traced. The
README of this run carried them too; signoff-sixth's record and README
give the report's figures.
