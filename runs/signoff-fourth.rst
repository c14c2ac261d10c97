=====================================================
signoff-fourth: the closing run with the ECO's rounds
=====================================================

What was run
============

``make signoff SIGNOFF_ARGS=--record`` in a fresh clone of main beside the
locked limits, with an empty build folder, eight threads for every stage
but detailed routing (14) and the ECO's route (6). RTL, constraints and the
flow up to detailed routing are those of signoff-third; the ECO is new
(design review R8 and R9):

- each session makes the placement's estimate of the nets that earlier
  sessions opened after reading the parasitics file, and the slow sessions
  hold open nets to four fifths of the slew limit;
- the route holds every routed wire as special wiring, which the router
  reads as fixed shapes, and routes in rounds of one process each; a round
  that leaves violations names the signal nets in them, and the next round
  routes those again on one guide per layer over their pins.

The clone was started at 304f24d and pulled 33263ab (the estimates and the
held wiring) before the ECO read its scripts. The ECO's route then stopped
three times and the clone moved forward each time, with ``make signoff``
started again: 4308779 (the released nets' guide flags), 52853fa (guides
over the released nets' pins) and bcdb4c4 (each round a process of its
own; the repair sessions a target of their own). The first two starts
repeated the ECO's repair sessions with unchanged scripts and reproduced
their figures; the third took the sessions' databases as they were. The
tests of a second round that led to these changes are in design review
R9. 16295aa changed only signoff/pending before ``signoff run`` read it.

The ECO's route ran three rounds: 2,109 violations after the first pass,
51 after the first round (68 signal nets named), 1 after the second (one
net named), and the same 1 after the third, a short of net31909 with VDD.
The fourth round would have routed the same net again and was stopped.
The ECO's four checks were then run by hand with the recipe's command lines
on the third round's database, which was moved to 5_3_eco.odb as the
recipe does, and ``make signoff SIGNOFF_ARGS=--record`` was started once
more; it took the flow on from the fill. The make therefore did not pass
its own ECO gate, which stops on any violation left: this is written here,
not waived.

Stages (elapsed minutes): synthesis 6, floorplan 1, global placement 24,
resizing and detailed placement 6, tree 7, hold sessions 5, global routing
6, detailed routing 62 (the same pass counts as signoff-third's: 65,283,
13,892, ... 3, 0), ECO sessions 21, ECO route rounds 28, 13 and 2, fill
and final report 7, views 20, then the own checks and ``signoff run`` side
by side.

ECO
===

.. list-table:: make eco, one mode and corner a session (ps, failing endpoints)
   :header-rows: 1

   * - Session
     - Before
     - Changes
     - After, on estimates for the open nets
   * - func, SS
     - setup -54.9 (13), hold +4.6
     - hclk root delay removed (midpoints 382.6 / 406.9 / 368.8 to
       382.6 / 383.6 / 368.8), 56 buffers on 28 nets for slew and setup,
       31 cells resized, 1 HB1
     - setup +17.3, hold +10.9
   * - shift, SS
     - hold +4.5, 178 open nets
     - 3 HB1
     - hold +5.3
   * - func, FF
     - hold -13.7 (188)
     - 622 HB1
     - hold +5.0
   * - shift, FF
     - hold 0.0
     - 171 HB1
     - hold +5.0
   * - func, SS
     - setup +24.8, 1,764 open nets
     - 5 open nets over 230 ps of slew on the estimate; their drivers
       resized
     - setup +24.8
   * - func FF, shift FF again
     - hold +5.0
     - 1 HB1
     - hold +5.0

The sessions added 856 cells (942 in signoff-third) and resized 36. In
signoff-third the fast sessions read the earlier sessions' nets without
wire; with their estimate, shift FF added 171 hold cells instead of 235.

The ECO's checks on the third round's database, each mode and corner on
its own extraction:

.. code-block:: text

   eco: func slow 5_3_eco_routed.odb: hold 17.7 ps, 0 failing, setup -4.9 ps, 2 failing
   eco: func slow after routing passes, 0 pins over their slew limit
   eco: shift slow 5_3_eco_routed.odb: hold 12.6 ps, 0 failing, setup 813.0 ps, 0 failing
   eco: shift slow after routing passes, 0 pins over their slew limit
   eco: func fast 5_3_eco_routed.odb: hold 4.2 ps, 0 failing, setup 314.1 ps, 0 failing
   eco: func fast after routing passes, 0 pins over their slew limit
   eco: shift fast 5_3_eco_routed.odb: hold 4.2 ps, 0 failing, setup 1214.0 ps, 0 failing
   eco: shift fast after routing passes, 0 pins over their slew limit

No pin is over its slew limit in any mode or corner (2 at SS in
signoff-third). Setup at SS in func reads -4.9 ps on two hclk endpoints,
u_ord/walk_next[5] to u_ord/pick1_has (41 levels) and walk_next[0] to
walk_next[1] (-2.8 ps); the session before the route read +24.8 ps on the
estimate, and signoff-third's routed database +15.2 ps on the same path.
The ECO's check passed it because it allows setup down to the worst slack
before the ECO (-54.9 ps); the cause of the 20 ps against signoff-third
was not traced (among the nets that the second round routed again, 35 are
in the ordering table, and their guides span their pins' box).

The short: the ECO's hold cell hold31910 (HB1xp67, func FF session) stands
at (17.55, 59.40) um under a supply via stack, and its output pin is
reached only through the stack's M3 pad; the router left a 3 x 34 nm
overlap of net31909 with VDD there after every round. The ECO's placement
does not keep new cells' pins clear of the stacks.

Sign-off
========

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  size         2 of 2 items passed, 54 s
   PASS  structure    7 of 7 items passed, 74 s
   PASS  design       14 of 14 items passed, 75 s
   PASS  placement    4 of 4 items passed, 179 s
   PASS  bench        16 of 16 items passed, 183 s
   PASS  grid         7 of 7 items passed, 225 s
   PASS  coverage     4 of 4 items passed, 251 s
   PASS  equiv        6 of 6 items passed, 319 s
   OPEN  lvs          5 of 7 items passed, 761 s
           fail gds/wires: 27 wires, vias or pins of the database are missing from the GDS: on M2 at 128.814 10.143 um, ... [open: ...]
           fail shorts: 7 shorts: lclk_trunk_0 to lrx_data[254] to net32369 to net32400, VDD to net31909, lclk_trunk_2 to u_ord/net18550 to u_ord/net31561, the inside of u_ord/rel_tag0[0]$_DFF_P_ to u_ord/_049995_ to u_ord/net22667, net23775 to u_ord/net22883 and 2 more [open: ...]
   PASS  rtl          6 of 6 items passed, 950 s
   PASS  gatesim      24 of 24 items passed, 1176 s
   PASS  parasitics   3 of 3 items passed, 1360 s
   PASS  electrical   13 of 13 items passed, 1360 s
   OPEN  slack        44 of 45 items passed, 1364 s
           fail setup/func/SS: -0.004929 ns (at least 0), u_ord/walk_next[5]$_DFFE_PP_/QN to u_ord/pick1_has$_DFF_P_/D; 2 of 40547 endpoints miss, by 0.007768 ns in all [open: ...]
   PASS  corners      11 of 11 items passed, 1364 s
   PASS  crossings    10 of 10 items passed, 1391 s
   OPEN  drc          2 of 8 items passed, 1439 s
           fail gds/wires: the same 27 shapes [open: ...]
           fail rule/M2.S.2: 1 at (45.13, 256.29); rule/M2.S.6: 644 at (88.98, 244.18) ...; rule/M3.S.6: 3033 at (93.05, 239.16) ...;
                rule/V1.M2.EN.2: 26121 at (95.84, 240.11) ...; rule/V1.S.3: 25 at (85.81, 249.54) ... [open: ...]
           note: the deck ran on 90 of the die's 450 windows
   PASS  mutants      2 of 2 items passed, 1510 s
   PASS  power        4 of 4 items passed, 1526 s
   PASS  macros       15 of 15 items passed, 3628 s
   PASS  exceptions   3 of 3 items passed, 3639 s
   PASS  clocks       19 of 19 items passed, 3640 s
   PASS  constrained  19 of 19 items passed, 3640 s
   PASS  sdc          21 of 21 items passed, 3644 s
   PASS  ir           2 of 2 items passed, 3940 s
   OPEN  routing      3 of 26 items passed, 5296 s
           fail rules/Corner_Spacing/M2: 2416 ..., M3: 13054, M4: 4085, M5: 256, M6: 2 [open: ...]
           fail rules/Lef58EolKeepOut/M2 to M4: 3, 27, 12; Lef58SpacingEndOfLine/M2 to M4: 1, 9, 4; Metal_Spacing/M3: 9; and more [open: ...]
   PASS  goals        3 of 3 items passed, 0 s
   figures: bench_throughput_pct=100 bench_req_latency_cycles=14 synth_cells=1.2702e+05 die_area_um2=43218
   core_area_um2=42232 cell_area_um2=19104 wire_length_um=1.1792e+06 power_mw=195.22 period_ns=1
   setup_slack_ns=-0.004929 hold_slack_ns=0.004172 timed_endpoints=1.0423e+05 exceptions=11
   excepted_endpoints=452 max_delays_ns=1
   SIGNOFF OPEN gim_proxy (not signed off): 24 passed; open: routing, drc, lvs, slack;
   not applicable: frozen, antenna, rebuilt, levels, faults, record

(lines shortened where marked; rebuilt, frozen, antenna, levels, faults and
record were not applicable.)

Against signoff-third: electrical now passes (13 of 13, the two slew pins
of ``mgt_in_data[56]`` gone with R8), and LVS counts 7 shorts against 633.
The 7 are: VDD to net31909, the one the router reported; lclk_trunk_0 to
``lrx_data[254]`` and two ECO nets (net32369, net32400); lclk_trunk_2 to
two ordering table nets; the inside of the flop u_ord/rel_tag0[0] to two
nets; net23775 to u_ord/net22883; and two more that the check did not
print. None of the shorted nets but net31909 was routed again by the
second or third round, and the router's own count saw only the one with
VDD, so the held copy of the wires, or the way the router reads it,
differs from the wires at those places; this was not traced. The 27
shapes missing from the GDS sit at the same coordinates as in
signoff-third, and the DRC markers (644 M2.S.6, 3,033 M3.S.6, 26,121
V1.M2.EN.2, 25 V1.S.3 and one M2.S.2, in the 90 windows that the deck
drew) are nearly those of signoff-third, whose ECO route drew across the
held wires: neither comes from the ECO's route, and their cause is open.

Setup misses by 4.9 ps at SS in func on u_ord/walk_next[5] to
u_ord/pick1_has (2 of 40,547 endpoints, 7.8 ps in all), the path that
signoff-third passed by 15.2 ps; func +233.6 ps at TT and +314.1 at FF,
shift +813.0, +1,070.2 and +1,214.0 ps. Hold passes everywhere: func
+17.7, +10.3 and +4.2 ps, shift +12.6, +10.3 and +4.2 ps. The routing
check's corner spacing markers (2,416 on M2, 13,054 on M3, 4,085 on M4)
are of the same kind and count as signoff-third's, so they too come from
the flow's route, which its router reported clean, and not from the ECO.
Power is 195.2 mW on the bench workload and static IR drop 2.00% (14.0 mV)
on the worst rail. ``make signoff`` failed because ``signoff run`` did not
pass and because one own check failed: test-clock-check, whose failing
case could not be built (see below).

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
     - 416.0 / 410.3 / 376.5
     - 72.8 / 57.9 / 20.6 / 18.3
     - 67.0, 60.1
     - not judged at SS
   * - TT
     - 334.6 / 325.4 / 297.8
     - 61.4 / 48.3 / 16.0 / 14.3
     - 57.5, 52.8
     - 50.6 (pclk), lclk 40.1, hclk 29.4, qclk 26.2
   * - FF
     - 293.1 / 280.7 / 255.9
     - 56.2 / 43.2 / 13.6 / 14.2
     - 55.6, 50.8
     - not judged at FF

In the run, test-clock-check stopped with "clock_delay_branch: no hclk
register found": the script that builds its failing case walked each
register's clock back to the hclk multiplexer, which the root gate
replaced in the clock change, so the case was never built (signoff-third's
run failed the same way, unnoticed in its record). The walk now ends at the
hclk root gate; run after the run on this database, the case is built and
clock_check.tcl fails on it as it should.

.. list-table:: Other own checks
   :header-rows: 1

   * - Check
     - Result
   * - slvt-share
     - pass, 14.0% of 137,023 cells (13.4% of cell area); its failing case
       fails
   * - crossings
     - pass in func and shift at SS, TT and FF; its failing case fails
   * - four-state
     - RTL and routed netlist pass (hclk and qclk rose together on 406 of
       406 lclk edges in shift, no unknown control output); the late-qclk
       case fails
   * - scan-shift, gate-bench
     - 32 chains, 678 shifts, pass; gate bench 12 of 12; both failing cases
       fail
   * - views-check
     - every model within 15 ps of the flat block on every named port of
       lrx, ltx, hreq, hcpl, mgt, apb and scan at SS and FF in both modes;
       its failing case fails

.. list-table:: Before and after, by class of miss
   :header-rows: 1

   * - Class
     - signoff-third
     - signoff-fourth
   * - LVS shorts
     - 633
     - 7
   * - shapes missing from the GDS
     - 27
     - 27, at the same places
   * - DRC markers judged
     - 700 M2.S.6, 3,052 M3.S.6, 26,050 V1.M2.EN.2 and 64 more
     - 644 M2.S.6, 3,033 M3.S.6, 26,121 V1.M2.EN.2 and 26 more
   * - routing check
     - 38 of 41 items fail
     - 3 of 26 items pass; corner spacing 2,416 / 13,054 / 4,085 / 256 / 2
       on M2 to M6 (20,451 printed on M2 to M6 in signoff-third)
   * - slew over 320 ps
     - 2 pins at SS
     - none
   * - setup at SS, func
     - +15.2 ps
     - -4.9 ps (2 endpoints)
   * - hold at FF
     - +0.6 ps
     - +4.2 ps on the ECO's extraction; every hold item of sign-off passes
   * - insertion at SS, lclk / hclk / qclk
     - 418.9 / 412.3 / 379.5 ps
     - 416.0 / 410.3 / 376.5 ps
   * - delay cells for hold
     - 7,381 in the flow and 886 in the ECO
     - 7,381 in the flow and 798 in the ECO

Correction (after signoff-fifth)
================================

The DRC markers, the routing check's corner spacing markers and the 27
shapes missing from the GDS did not come from the flow's route, as this
record said. The ECO's sessions from the second on extracted their input's
parasitics and wrote their own database from the same session, and
``extract_parasitics`` rewrites the routed wires in memory: in a box of 10
by 14 um the router's checker found one marker on 5_2_route.odb and on the
first session's database, and 26,759 on the second session's, the count
that an extraction and write of the first session's database alone
reproduced (design review R10). With the extraction in a process of its
own, signoff-fifth's drc check passed every rule and its LVS found no
missing shape. Of the seven shorts, the one with VDD was a hold cell under
a supply via stack (R11), and the shorts through the flops
``u_ord/rel_tag0[0]`` and with ``u_ord/net22883`` came from cells that the
func SS session resized and legalization moved under other nets' wires
(R12); the two with the lclk trunk did not recur in signoff-fifth, whose
wires were not rewritten, and were not traced further.
