==================================================================
signoff-sixth: the ECO with the fixes of R12 to R14
==================================================================

What was run
============

``make signoff SIGNOFF_ARGS=--record`` in a clone beside the locked limits.
The clone is a copy of signoff-fifth's, moved to 18c5c70, whose build
folder holds the flow's results up to detailed routing from signoff-fourth
(5_2_route and its parasitics file, dates kept). RTL, constraints and the
flow up to detailed routing are unchanged since signoff-third, so those
stages were not run again; the ECO ran afresh from 5_2_route. The changes
under test: the ECO reroutes the wires that lie under its new, resized or
moved cells (design review R12, 5d01790), swaps the worst setup paths'
cells to SLVT after the route (R13, 45df06f), and routes the nets of
flow/eco_release.txt again in a round of their own, kept out of a listed
box (R14).

The make was started at 12:00 at 18c5c70. The clone was moved on to
36a1e93 before the route's first round, which therefore released
u_wdb/bank[1].ram/_066_ for the corner spacing of signoff-fifth; the
router laid it as before, and the marker stayed (the router's checker in a
box around it). The route loop's shell was then stopped with SIGSTOP
while its second and third rounds ran, the clone moved on to d437266 (the
listed round with the keep-out, after the other rounds), and when the
third round had ended, the listed round was run by hand with the
Makefile's command of d437266 on the third round's database; its database
and parasitics took the third round's names, and the shell was resumed
(SIGCONT), so that the SLVT swap and the checks read the listed round's
result, as the Makefile of d437266 has them do. Before the views the
clone was moved on to c092bbb, which empties the pending list.

The first ``signoff run`` of the make (14:35 to 15:38) gave SIGNOFF FAIL with 27
checks passed and one failed, routing, on 4 end-of-line markers (3
Lef58EolKeepOut, 1 Lef58SpacingEndOfLine) on M2 between the held wire of
u_ord/net22930 and the flop u_ord/rel_tag0[0] (design review R14); LVS,
DRC and slack passed. The net was added to flow/eco_release.txt (deb42b0,
a listed net without a keep-out box), the ECO's recipe from the listed
round on was run by hand with the commands of deb42b0's Makefile on the
third round's database (the listed round, the SLVT swap, the four checks,
the move to 5_3_eco.odb), and ``make signoff SIGNOFF_ARGS=--record`` was
started again at 15:46 at deb42b0; it found the ECO up to date and ran
the fill, the final steps, the views, the own checks and ``signoff run``.
The verdict below is that second run's.

Stages (elapsed minutes): ECO sessions 44 (with six extractions), route
rounds 44, 24 and 7, the listed round 4, the SLVT swap 2, the ECO's checks
2, fill and final report 8, views 25, ``signoff run`` 63 beside the own
checks; the second pass: listed round, swap and checks 8, fill and final
report 6, views 14, ``signoff run`` 53 beside the own checks.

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
     - 58 buffers (56 of them for slew on 28 nets), 31 cells resized,
       1 HB1; 27 nets whose wires lie under changed cells rerouted
     - setup +17.3, hold +10.9
   * - 2 shift SS
     - setup +811.0, hold +4.5
     - 3 HB1
     - hold +5.3
   * - 3 func FF
     - hold -13.7 (188)
     - 622 HB1
     - hold +5.0
   * - 4 shift FF
     - hold 0.0
     - 166 HB1
     - hold +5.0
   * - 5 func SS
     - setup +25.0, hold +17.7
     - 5 cells resized
     - setup +25.0
   * - 6 func FF
     - hold +5.0
     - 1 HB1
     - hold +5.0
   * - 7 shift FF
     - hold +5.0
     - 1 HB1
     - hold +5.0

The route: 1,766 open nets, 137,856 routed nets held as special wiring.
Round 1 left 32 violations after its sixth pass (57 signal nets named; 49
in signoff-fifth), among them the short of hold31910's output with VDD
under a supply via stack; round 2 moved hold31910 1.134 um along its row
and left 4 (an M2 spacing between u_ord/net19937 and net20775); round 3
routed those two nets again and left none. The listed round routed
u_wdb/bank[1].ram/_066_ kept out of its box and u_ord/net22930 again and
left no violation. The SLVT swap read -2.8 ps at SS in func on the routed
database (1 endpoint) and swapped 33 cells to +20.1 ps. The ECO's checks:
func SS setup +20.1, hold +17.7; shift SS hold +12.5, setup +811.4; func
FF hold +4.2; shift FF hold +4.2 ps; no pin over its slew limit.

The router's checker in boxes around the two spots, with the gcells of
13.1/7 um: on the first listed round's database no marker at _066_ and the
4 markers at the flop; on the second listed round's database none at the
flop.

Sign-off
========

.. code-block:: text

   signoff 1.6d: gim_proxy (block, asap7)
   PASS  lock         2 of 2 items passed
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed
   PASS  size         2 of 2 items passed
   PASS  structure    7 of 7 items passed
   PASS  grid         7 of 7 items passed
   PASS  design       14 of 14 items passed
   PASS  crossings    10 of 10 items passed
   PASS  bench        16 of 16 items passed
   PASS  equiv        6 of 6 items passed
   PASS  coverage     4 of 4 items passed
   PASS  lvs          7 of 7 items passed
   PASS  rtl          6 of 6 items passed
   PASS  parasitics   3 of 3 items passed
   PASS  electrical   13 of 13 items passed
   PASS  corners      11 of 11 items passed
   PASS  slack        45 of 45 items passed
   PASS  macros       15 of 15 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  power        4 of 4 items passed
   PASS  ir           2 of 2 items passed
   PASS  drc          3 of 3 items passed
   PASS  mutants      2 of 2 items passed
   PASS  exceptions   3 of 3 items passed
   PASS  constrained  19 of 19 items passed
   PASS  clocks       19 of 19 items passed
   PASS  sdc          21 of 21 items passed
   PASS  routing      5 of 5 items passed
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        3 of 3 items passed
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS gim_proxy: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

(The path of the log folder is cut from the first line.) Every check
passed and none is pending (the pending list was emptied at c092bbb).
LVS found no short and no missing shape; the drc check passed every rule
of the deck in its 90 windows (0 markers judged, 48,240 in the rules that
stock blocks break too); the routing check found no marker, where the
first ``signoff run`` of this make found the 4 end-of-line markers at
u_ord/rel_tag0[0] and signoff-fifth 10.

Setup: func +20.1 ps at SS, +232.8 at TT, +313.8 at FF; shift +811.4,
+1,068.8 and +1,212.7 ps. Hold: func +17.7, +10.3 and +4.2 ps, shift
+12.5, +9.1 and +4.2 ps. Power is 195.2 mW on the bench workload, static
IR drop 2.00% (14.0 mV) on the worst rail; 138,199 placed instances, cell
area 19,103.8 um2, utilization 61.5%, wire 1.179 m. ``make signoff``
exited with 0.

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
     - 418.9 / 413.8 / 380.0
     - 72.8 / 58.5 / 20.6 / 18.2
     - 67.6, 59.6
     - 53.3 (pclk)
   * - TT
     - 337.1 / 328.4 / 300.8
     - 61.4 / 48.8 / 16.0 / 14.3
     - 57.5, 52.2
     - 50.6 (pclk)
   * - FF
     - 295.3 / 283.5 / 258.6
     - 56.2 / 43.7 / 13.6 / 14.2
     - 55.6, 50.4
     - 50.2 (pclk)

The other own checks passed, and each failing case failed as it should:
slvt-share (14.1% of 137,019 cells), crossings in both modes at SS, TT and
FF, scan-shift (32 chains, 678 shifts), four-state on the RTL and the
final netlist, the gate bench (12 runs), views-check (every model within
15 ps of the flat block on the named ports at SS and FF) and
test-clock-check.

.. list-table:: Before and after, by class of miss
   :header-rows: 1

   * - Class
     - signoff-fifth
     - signoff-sixth
   * - LVS shorts
     - 4
     - none
   * - routing check
     - 10 markers
     - none (4 in the first ``signoff run``, at u_ord/net22930)
   * - setup at SS, func
     - -13.7 ps (3 endpoints)
     - +20.1 ps
   * - hold at FF
     - +4.3 ps
     - +4.2 ps
   * - lclk insertion at SS
     - 419.0 ps
     - 418.9 ps

Release bars on this run's results
==================================

``signoff run signoff/gim_proxy.toml -j 12 --release --out
build/signoff/release-trial`` in the same clone after the make, with the
figures that this run recorded (17:00 to 17:48), as a trial of the release
bars, not the release:

.. code-block:: text

   PASS  record       17 of 17 items passed
   SIGNOFF PASS gim_proxy: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Every other check passed as in the run above.

What this run does not show
===========================

- It is not a run from a clean checkout: the stages up to detailed routing
  came from signoff-fourth, and the ECO's route loop was paused and its
  listed round run by hand twice, as above. The release run repeats the
  whole flow from an empty build folder.
- The first route round released u_wdb/bank[1].ram/_066_ (36a1e93, since
  replaced): the Makefile of deb42b0 does not, so its first round may
  route a little differently.
- flow/eco_release.txt names two nets of this layout (design review R14).

