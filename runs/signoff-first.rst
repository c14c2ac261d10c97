=================================================================
signoff-first: the first full sign-off run, from a clean checkout
=================================================================

What was run
============

``make signoff SIGNOFF_ARGS=--record`` in a fresh checkout with an empty
build folder, RTL of b3ebd9d, ``NUM_SRC_SLOTS`` 32, eight threads for every
stage but detailed routing, which took 14 (``ROUTE_CORES``). The run started
at d661c7a. The checkout moved to 065b1f2 before the tree stage (supply
pins of held cells, the scan_out crossing entry) and to 7478280 during
detailed routing (the gate bench); neither change touches a file that the
stages before it read. The first detailed routing, limited to five passes,
left 87 faults; the run was stopped in its final stage, the checkout moved
to d8186ce (up to 30 passes), the routing results were deleted, and
``make signoff`` was started again in the same folder, which rebuilt
detailed routing and everything after it. Timing below is at the slow
corner (SS) unless a line names another.

Stages (ORFS elapsed times): synthesis 6 minutes, global placement 19,
resizing and detailed placement 5, tree 9, hold sessions 6, global routing
4, detailed routing 80, fill and final report 6, then the views, and
``signoff run -j 8`` beside the project's own checks, which took 57
minutes together, 55 of them in the rtl check.

Tree and hold
=============

The tree hook moved 19 clock group cells into the fence at (99, 99), swapped
373 clock gates to ICGx4_ASAP7_75t_SL and built a two-buffer trunk of 196 um.
Root balancing raised the lclk midpoint from 413 to 578 ps (hclk 574, qclk
585). The new step after it put 746 nets of gated branches on the default
routing rule. In the shift session at SS the test legs, approached from
below, took the midpoints from lclk 580.0, hclk 519.7, qclk 412.4 and pclk
386.8 ps to 580.1, 582.7, 587.2 and 573.1 ps (route-first ended qclk 29 ps
late). Each hold session then connected the supply pins of the 28 cells
held with do-not-touch.

.. list-table:: flow/hold.tcl, delay cells inserted
   :header-rows: 1

   * - Session
     - Endpoints missing hold
     - Cells inserted
   * - shift, slow (after the test legs)
     - 2,839
     - 3,206
   * - shift, fast
     - 5,660
     - 5,687
   * - func, fast
     - 370
     - 391
   * - func, slow
     - 0
     - 0

Before detailed routing
=======================

``flow/report.tcl`` on 5_1_grt.odb (slow corner loaded alone, placement
parasitics, tree clocks on M5), func: setup lclk +10.2 ps, hclk +18.2,
qclk +105.1, pclk +390.0; hold lclk +29.3, hclk +48.8, qclk +49.7, pclk
+48.2. Shift: setup +870.3, hold +29.3. The ``div_sync`` paths, at -68.9 ps
in route-first with a budget of 400 ps, meet with the 250 ps of a0cdbb1:
+67.8 ps at SS in sign-off (``u_clkgen/count[0]``). Cells 135,517, of
them 13,572 buffers; cell area 18,112 um2; utilization 59.4%; SLVT 15.0%.
Global routing: no overflow, 1.32 m of wire, usage 30.4%.

Detailed routing
================

.. list-table:: Detailed routing, 14 threads
   :header-rows: 1

   * - Pass
     - Faults left
     - Minutes
   * - 0
     - 62,513
     - 14.2
   * - 1
     - 14,586
     - 16.3
   * - 2
     - 11,722
     - 11.9
   * - 3
     - 560
     - 6.2
   * - 4
     - 87
     - 1.9
   * - 5 to 12
     - 62 to 15
     - 0.4 to 2.3 each
   * - 13 to 24
     - 15 to 17
     - 0.4 to 2.2 each
   * - 25 to 29
     - 53, 38, 30, 30, 24, then 18 at the end
     - 0.7 to 1.3 each

76 minutes in all, peak 43.3 GB. route-first took 42, 59 and 52 minutes for
its first three passes on eight threads and still had 1,324 faults after
six, 1,221 of them in one corridor of the ingress band, where the 32 entry
gates' double-width root nets crossed. The 18 left: 15 Rect Only shapes on
the trunk's double-width wires (M4 at the lclk pin, M2 and M5 on
lclk_trunk_1) and 3 M4 spacing faults between two pclk test-leg buffers
and a u_trk net in the clock group. Wire 1.10 m, 1,561,580 vias.

Sign-off
========

``signoff run signoff/gim_proxy.toml -j 8 --record`` on 6_final:

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   N/A   lock         there is no ../shared/lock, so nothing was compared
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 40 s
   PASS  size         2 of 2 items passed, 50 s
   PASS  structure    7 of 7 items passed, 60 s
   PASS  grid         7 of 7 items passed, 65 s
   PASS  design       14 of 14 items passed, 77 s
   PASS  bench        16 of 16 items passed, 131 s
   PASS  crossings    10 of 10 items passed, 259 s
   PASS  equiv        6 of 6 items passed, 276 s
   PASS  coverage     4 of 4 items passed, 286 s
   PASS  lvs          7 of 7 items passed, 461 s
   PASS  parasitics   3 of 3 items passed, 607 s
   FAIL  electrical   7 of 13 items passed, 607 s
   FAIL  slack        38 of 45 items passed, 611 s
   PASS  corners      11 of 11 items passed, 611 s
   PASS  macros       15 of 15 items passed, 718 s
   ERROR power        0 of 1 items passed, 719 s
   ERROR ir           0 of 1 items passed, 719 s
   FAIL  gatesim      0 of 24 items passed, 1128 s
   FAIL  drc          3 of 7 items passed, 1543 s
   FAIL  routing      4 of 8 items passed, 1724 s
   PASS  mutants      3 of 3 items passed, 1827 s
   PASS  exceptions   3 of 3 items passed, 2665 s
   FAIL  clocks       17 of 19 items passed, 2666 s
   PASS  constrained  19 of 19 items passed, 2666 s
   PASS  sdc          21 of 21 items passed, 2669 s
   FAIL  rtl          5 of 6 items passed, 3285 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        2 of 2 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       14 figures were written to runs/signoff.csv, not compared
   SIGNOFF FAIL gim_proxy (not signed off): 18 passed; failed: gatesim, rtl,
   routing, power, ir, drc, slack, clocks, electrical; not applicable: lock,
   frozen, antenna, rebuilt, levels, faults, record

The pending list of the run's checkout held only the clock check's row, so
every failing item failed the run; each now stands in signoff/pending.

The lock check read nothing because the run's checkout lay outside the
project's parent folder; ``signoff run --only lock`` passes in the project's
own checkout.

Worst path of each clock group in sign-off's timing reports (ps; the
reports list the worst paths of each group, and asynchronous are the reset
inputs):

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Setup lclk / hclk / qclk / pclk
     - Hold lclk / hclk / qclk / pclk
   * - func, SS
     - -32.1 / -195.6 / +81.4 / +4,605.7
     - -0.9 / +15.6 / +31.3 / +4.0
   * - func, TT
     - +109.2 / +195.8 / +337.4 / +4,773.2
     - -4.6 / +5.9 / +14.7 / -7.5
   * - func, FF
     - +175.7 / +241.6 / +473.4 / +4,854.3
     - -16.1 / -4.1 / +6.7 / -15.9
   * - shift, SS
     - +925.0 (one clock); asynchronous +5,344.3
     - -6.8; asynchronous +57.6
   * - shift, TT
     - +1,127.3; asynchronous +5,427.2
     - -7.5; asynchronous +29.6
   * - shift, FF
     - +1,241.2; asynchronous +5,472.4
     - -15.9; asynchronous +13.8

The paths: func SS setup lclk ``ltx_ready`` to ``u_tx/ltx_data[464]`` (a
port budget path, +10.2 ps at global route), hclk ``u_ord/pick0_tag[1]`` to
the clock gate ``u_ord/tag_flags[122].link_gate``; func FF hold lclk
``u_cpl/in_data[408]`` to ``u_rdb/bank[6].ram/wdata_q[24]`` (hclk to lclk),
pclk ``u_apb/read_data_q[24]`` to the scan input of
``u_apb/snapshot[120]``, hclk ``u_ord/tag_flags[203].link[5]`` to
``u_ord/pick_pointer[4]``; func SS hold lclk and shift SS hold
``scan_in[26]`` to the scan input of ``u_rdb/skid[418]``; func TT hold lclk
``u_trk/slots[3].id[0]`` to ``u_trk/slots[25].id[0]``.

Failing items, with their figures:


- slack, setup func SS: -195.6 ps, 2,166 of 39,365 endpoints, 111.1 ns in
  all, nearly all hclk; lclk misses by 32.1 ps on ``ltx_ready`` port
  paths. The worst runs from ``u_ord/pick0_tag[1]`` (hclk register tree,
  clock at 573.6 ps) through 36 levels to the clock gate
  ``u_ord/tag_flags[122].link_gate`` (hclk gate tree, clock at 431.1 ps):
  the data path takes 1.98 ns of the 2 ns period, and the gate's clock
  comes 142 ps before the launching register's. It read +18.6 ps at global
  route with placement parasitics. TT and FF meet setup in both modes, and
  shift meets setup at SS.
- slack, hold: func SS -0.9 ps (1 endpoint, ``scan_in[26]`` to a scan
  input), func TT -7.5 ps (11), func FF -16.1 ps (286, worst
  ``u_cpl/in_data[408]`` to ``u_rdb/bank[6].ram/wdata_q[24]``, an hclk to
  lclk path), shift SS -6.8 ps (3), shift TT -7.5 ps (13), shift FF -15.9 ps
  (225). The flow repaired hold with a 5 ps margin on placement
  parasitics.
- electrical, slew in both modes: 22 pins over 0.32 ns at SS, 8 at TT, 7
  at FF; the worst are the inputs A of ``u_clkgen/u_pclk_mux/_0_`` and
  ``u_clkgen/u_hclk_mux/_0_`` at 0.425 ns, on the test_mode net, which the
  flow does not repair because case analysis holds it.
- routing: the 18 faults of detailed routing (Metal Spacing M4 3, Rect
  Only M2 3, M4 3, M5 9).
- drc: 20 markers in rules that stock blocks do not break, all on the same
  wires: M4.AUX.3 2, M4.W.3 12 and M5.W.3 2 (double-width trunk), M4.S.1
  4 (the pclk test legs); 46,467 markers in 16 rules that stock blocks
  break too are not judged; the deck ran on 90 of 450 windows.
- gatesim: every run fails from every start on both the synthesized and the
  final netlist (24 of 24 items), the first error at 188 to 583 ns. The
  simulation has no delay, and the divider registers that give hclk and
  qclk update in the same step as every lclk register, so hclk and qclk
  registers take lclk data of the edge that they share. signoff's mutants
  check says the same of gim_clkgen's RTL (its note: "the divided clock
  flops update in the same simulation step as lclk, as the divider's
  clock-to-output delay makes them do in silicon"). With only those two
  registers written as blocking assignments in a scratch copy of the model
  that gatesim wrote for the synthesized netlist of a trial database, the
  latency and order runs passed.
- clocks, clock slew at TT in both modes: 5 of 18,678 clock pins over 60
  ps, worst 361.4 ps at ``scan_lockup_6_0/CLK``, the lockup latch of the
  clock group's chain, which takes its clock from the trunk's end net
  ``lclk_trunk_1``. The ports' registers are within the clocks check's
  bound of the mean arrival, with the four divider registers listed apart.
- power and ir: not run, because their workload is the same simulation of
  the final netlist and fails in the same way.
- rtl: outputs (1,714), clocks, resets and macro inputs (2,707) are proved
  equal to the RTL, but 1,248 of 18,662 registers' next states are not:
  1,247 unmatched and undecided, 1 differing (``u_rx.parse_write_slot[0]``).
  16 registers of the RTL and 23 of the final netlist have no partner:
  ``u_req.queue_count``, ``u_req.read_pipe``, ``u_trk.iss_count``,
  ``u_trk.iss_head``, ``u_rx.parse_write_slot`` and others, and the three
  lockup latches. ``u_rx.parse_write_slot`` is two bits in the RTL and
  stands as bits 0, 2 and 3 in the synthesized netlist, so synthesis
  re-encoded it; the registers whose next state reads these registers
  follow them. A synthesis with ``-nofsm`` added gave a byte-identical
  netlist, so the re-encoding does not come from the FSM pass, and the pass
  that makes it has not been found. equiv (final to synthesized netlist)
  passes, and the project's gate bench passes all twelve runs on the final
  netlist. On a trial database of route-first's netlist the check failed
  with the same counts.

Own checks (``make signoff``)
=============================

- clock-check on 6_final with the views' SPEF, limits 420 ps and 80 ps:

  .. list-table::
     :header-rows: 1

     * - Corner, mode
       - Insertion lclk / hclk / qclk / pclk (ps)
       - Skew lclk / hclk / qclk / pclk (ps)
       - lclk to hclk, lclk to qclk (ps)
     * - slow, func
       - 620.3 / 590.9 / 562.4 / (own pin)
       - 86.0 / 61.8 / 18.2 / 21.8
       - 91.2, 76.1
     * - slow, shift
       - 620.3 / 583.5 / 590.0 / 570.9
       - 86.0 / 61.8 / 18.2 / 21.8
       - 98.6, 55.7
     * - fast, func
       - 441.2 / 424.5 / 400.8 / (own pin)
       - 64.5 / 58.9 / 15.2 / 21.7
       - 75.6, 55.6
     * - fast, shift
       - 441.2 / 427.1 / 427.6 / 403.3
       - 64.5 / 58.9 / 15.2 / 21.7
       - 73.1, 50.9

  Every insertion at SS fails, and at FF lclk and hclk (and qclk in shift);
  lclk skew fails at SS (86.0 ps), and lclk to hclk at SS in both modes.
  test-clock-check failed the delayed branch as it should.
- slvt-share: 16.1% of cells (20,342 of 126,419), 14.7% of cell area,
  against 25%; test-slvt-share failed the swapped copy as it should.
- crossings, own report, func: at FF hclk to lclk hold -16.1 ps and qclk to
  lclk hold -4.8 ps over 875 endpoints each (the same paths as sign-off's
  hold misses); at SS every crossing meets (worst lclk to qclk setup +81.4
  ps, hclk to lclk hold +19.7 ps); test-crossings failed the damaged
  constraints as it should.
- scan-shift: 32 chains, 659 shifts, pass; test-scan-shift failed the cut
  chain as it should.
- four-state: pass; test-four-state failed the late qclk as it should.
- gate-bench: all twelve bench runs pass on 6_final.v; test-gate-bench
  failed all twelve on the copy with an inverted port bit, as it should.

The flow's own final report (``6_report``, slow corner, activity by
default, all M7 supply pins as sources) gave 0.203 W and a worst static drop
of 1.84% on VDD and 1.85% on VSS; that is not sign-off's ir check, which
uses the stated macro powers and the workload.

Figures before and after
========================

.. list-table::
   :header-rows: 1

   * - Figure
     - route-first (global route)
     - signoff-first (global route)
     - signoff-first (sign-off)
   * - setup lclk / hclk / qclk / pclk, func SS (ps)
     - -68.9 / +18.2 / -10.6 / +390.0
     - +10.2 / +18.2 / +105.1 / +390.0
     - worst -195.6 (hclk), TT and FF met
   * - hold, worst (ps)
     - +29.3 at SS
     - +29.3 at SS
     - -16.1 at FF
   * - detailed routing faults
     - 1,324 after 6 passes, stopped
     - -
     - 18 after 30 passes
   * - hold delay cells
     - 9,812
     - 9,284
     - 9,284
   * - cells / cell area / utilization
     - 136,050 / 18,167 um2 / 59.5%
     - 135,517 / 18,112 um2 / 59.4%
     - 127,599 placed / 17,881 um2 / 59.4%

The layout picture (runs/layout.png) shows the routed block of this run:
fill and cells in blue, macros in grey, soft blockages in orange, supply
straps in violet and pins in red.
