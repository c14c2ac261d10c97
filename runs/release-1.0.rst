======================================================================
release-1.0: make signoff from a clean checkout, then the release bars
======================================================================

Release 1.0 is signed off. ``make signoff SIGNOFF_ARGS=--record`` from a
clean checkout of 0803a9b beside the locked limits gave SIGNOFF PASS, 28
checks passed and none pending, with every own check passed; ``signoff
run --release`` on its results gave SIGNOFF PASS, 29 checks passed,
record among them. The commit tagged v1.0 is 0803a9b with this record,
the README and the integration notes brought to its figures.

What was run
============

A clone of main at 0803a9b beside the locked limits, with an empty build
folder, ran ``make signoff SIGNOFF_ARGS=--record`` from 18:24 to 22:29
(UTC, 2026-12-27): the whole flow from synthesis, the ECO with its route
rounds, listed round and SLVT swap, the fill and final steps, the views,
the own checks and ``signoff run`` with the record. Nothing was run by
hand, and no file of the clone changed while it ran but runs/signoff.csv,
which the record rewrote. Then, in the same
clone, ``signoff run signoff/gim_proxy.toml -j 12 --release --out
build/signoff/release`` read the make's results and the figures that its
record wrote to runs/signoff.csv (22:30 to 23:19).

The flow's stages repeated signoff-fourth's at their pinned thread counts:
the global placement's last iteration (HPWL 875,091,507, overflow 0.194),
the hold repair's worst slack (5.0 ps early, 301.9 ps late) and the global
route's 1,420,153 um of wire are the same figures, and each of the ECO's
seven sessions printed the same lines as signoff-sixth's (their logs'
``eco`` lines compared). The
ECO's route rounds differ from signoff-sixth's, whose first round also
released u_wdb/bank[1].ram/_066_ and whose listed round ran by hand.

Stages (elapsed minutes, from the logs' times): synthesis 5, floorplan 1,
global placement 22 (with its skip-I/O pass), resizing and detailed
placement 5, clock tree 6, hold repair 4, global route 5, detailed route
54, the ECO's seven sessions with their extractions 25, route rounds 28
and 12, the listed round 3, the SLVT swap 1, the ECO's checks 2, fill and
final report 6, views 13, ``signoff run`` 51 beside the own checks;
4 h 5 min in all. The release run took 49 minutes.

ECO
===

The seven sessions, one mode and corner each, made the same changes as
signoff-sixth's (runs/signoff-sixth, ECO): func SS 58 buffers, 31 cells
resized and 1 HB1, with 27 nets under changed cells rerouted, to setup
+17.3 and hold +10.9 ps; shift SS 3 HB1; func FF 622 HB1 (hold -13.7 to
+5.0 ps); shift FF 166 HB1; func SS 5 cells resized (setup +25.0 ps on
estimates for the open nets); func FF and shift FF 1 HB1 each.

Route round 1 left 31 violations after its sixth pass, 56 signal nets
named (32 and 57 in signoff-sixth); round 2 released those 56 nets, moved
hold31910 1.134 um along its row, clear of the supply vias onto M3 (as in
signoff-sixth), and left none. The listed round released
u_wdb/bank[1].ram/_066_, kept out of M3 (74.376, 19.849) - (74.394,
19.901) um, and u_ord/net22930, and left no violation. The SLVT swap read
-3.1 ps at SS in func on the listed round's database (1 endpoint) and
swapped 33 cells to +20.1 ps. The ECO's checks on the swapped database:
func SS setup +20.1, hold +17.7; shift SS setup +811.4, hold +12.5; func
FF hold +4.2, setup +313.8; shift FF hold +4.2, setup +1,212.7 ps; no open
net and no pin over its slew limit.

Sign-off of the make
====================

``signoff run signoff/gim_proxy.toml -j 8 --record``, as the make runs it
(21:36 to 22:27), printed (notes left out, the log folder's path cut from
the first line):

.. code-block:: text

   signoff 1.6d: gim_proxy (block, asap7)
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 0 s
   N/A   frozen       the configuration freezes nothing
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 39 s
   PASS  size         2 of 2 items passed, 49 s
   PASS  structure    7 of 7 items passed, 62 s
   PASS  grid         7 of 7 items passed, 66 s
   PASS  design       14 of 14 items passed, 77 s
   PASS  crossings    10 of 10 items passed, 184 s
   PASS  equiv        6 of 6 items passed, 284 s
   PASS  coverage     4 of 4 items passed, 446 s
   PASS  lvs          7 of 7 items passed, 577 s
   PASS  rtl          6 of 6 items passed, 684 s
   PASS  bench        16 of 16 items passed, 694 s
   PASS  macros       15 of 15 items passed, 733 s
   PASS  gatesim      24 of 24 items passed, 797 s
   PASS  power        4 of 4 items passed, 802 s
   PASS  electrical   13 of 13 items passed, 916 s
   PASS  parasitics   3 of 3 items passed, 919 s
   PASS  slack        45 of 45 items passed, 921 s
   PASS  corners      11 of 11 items passed, 921 s
   PASS  ir           2 of 2 items passed, 1074 s
   PASS  drc          3 of 3 items passed, 1090 s
   PASS  mutants      2 of 2 items passed, 1163 s
   PASS  exceptions   3 of 3 items passed, 2736 s
   PASS  clocks       19 of 19 items passed, 2736 s
   PASS  constrained  19 of 19 items passed, 2736 s
   PASS  sdc          21 of 21 items passed, 2738 s
   PASS  routing      5 of 5 items passed, 3039 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        3 of 3 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS gim_proxy: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Every check passed and none is pending. The figures are signoff-sixth's
to the printed digit: setup func +20.1 ps at SS (u_ord/walk_next[0] to
walk_next[5]), +232.8 at TT, +313.8 at FF; shift +811.4, +1,068.8 and
+1,212.7 ps. Hold func +17.7, +10.3 and +4.2 ps; shift +12.5, +9.1 and
+4.2 ps. LVS: no short, no open of 139,767 nets, no shape missing from the
GDS; the drc check passed every rule of the deck (48,249 markers in the
rules that stock blocks break too); the routing check found no marker.
Slew worst 287.3 ps at SS against 320, capacitance 18.29 fF against 23.04.
Power 195.2 mW on the bench workload (seed 34, func, TT), static IR drop
2.00% (14.0 mV) on VSS and 1.98% on VDD, both at u_wdb/bank[1].ram/u_rf;
utilization 61.5%, wire 1.179 m, 114,150 cells with buffers and ties
aside. The record wrote 15 figures to runs/signoff.csv; against
signoff-sixth's, setup moved from 0.020069 to 0.020061 ns and hold from
0.004189 to 0.004187 ns, and the other 13 are the same.

Own checks
==========

Every own check of the make passed, and each failing case failed as it
should:

- clock-check: insertion from the lclk pin (lclk / hclk / qclk) 418.9 /
  413.8 / 380.0 ps at SS, 337.1 / 328.4 / 300.8 at TT, 295.3 / 283.5 /
  258.6 at FF (limit 420); skew at SS lclk 72.8, hclk 58.5, qclk 20.6,
  pclk 18.2, lclk to hclk 67.6, to qclk 59.6 ps (limit 80); clock-pin slew
  at TT 50.6 ps worst (pclk; limit 60). The same figures in both modes.
- slvt-share: 14.1% of 137,019 cells (19,272), 13.4% of cell area
  (limit 25% of cells).
- crossings: every lclk, hclk and qclk crossing and exception passes in
  func and shift at SS, TT and FF.
- scan-shift: 32 chains, 678 shifts, on the final netlist.
- four-state: passes on the RTL and on the final netlist.
- gate bench: 12 runs pass on the final netlist.
- views-check: the LEF, the six timing models and both modes' SDC read
  back; every compared input arc equals the flat block's slack, outputs'
  late arcs are up to 11.1 ps pessimistic at SS and 5.4 ps at FF, early
  arcs within 2.9 ps (margin 15 ps; the table in the integration notes,
  Model check).

The release bars
================

``signoff run signoff/gim_proxy.toml -j 12 --release --out
build/signoff/release`` in the same clone after the make, on its results
and the figures that its record wrote (22:30 to 23:19), printed (notes
left out, the log folder's path cut from the first line):

.. code-block:: text

   signoff 1.6d: gim_proxy (block, asap7)
   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 51 s
   PASS  size         2 of 2 items passed, 67 s
   PASS  design       14 of 14 items passed, 77 s
   PASS  structure    7 of 7 items passed, 77 s
   PASS  grid         7 of 7 items passed, 78 s
   PASS  bench        16 of 16 items passed, 145 s
   PASS  crossings    10 of 10 items passed, 158 s
   PASS  coverage     4 of 4 items passed, 201 s
   PASS  equiv        6 of 6 items passed, 339 s
   PASS  macros       15 of 15 items passed, 420 s
   PASS  gatesim      24 of 24 items passed, 544 s
   PASS  lvs          7 of 7 items passed, 586 s
   PASS  rtl          6 of 6 items passed, 632 s
   PASS  power        4 of 4 items passed, 689 s
   PASS  parasitics   3 of 3 items passed, 764 s
   PASS  electrical   13 of 13 items passed, 764 s
   PASS  slack        45 of 45 items passed, 766 s
   PASS  corners      11 of 11 items passed, 766 s
   PASS  mutants      2 of 2 items passed, 789 s
   PASS  drc          3 of 3 items passed, 790 s
   PASS  ir           2 of 2 items passed, 895 s
   PASS  clocks       19 of 19 items passed, 2438 s
   PASS  exceptions   3 of 3 items passed, 2438 s
   PASS  constrained  19 of 19 items passed, 2438 s
   PASS  sdc          21 of 21 items passed, 2440 s
   PASS  routing      5 of 5 items passed, 2928 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        3 of 3 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS gim_proxy: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Every check passed, record among them: the 17 figures that the release
bars compare with runs/signoff.csv agreed. The other checks gave the
figures of the make's run above.

What this run does not show
===========================

- Timing of the SRAM paths rests on the kit's typical-only SRAM views
  with a 10% derate, and power and IR drop on what their Liberty states:
  sign-off notes both as estimates.
- The ECO's listed round names two nets of this layout
  (flow/eco_release.txt, design review R14); a change upstream of the ECO
  needs the list read again against sign-off's routing check.
- The open items of the README stand as they were: lclk insertion 418.9 ps
  against 420 at SS, 99.962% throughput for 7 of 200 workload seeds,
  137,019 cells against about 50,000 placed instances, two surviving
  mutants, latency at its limit.
