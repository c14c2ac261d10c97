=================================================================
ordering-eco: the follow slot's successor, bench to ECO trial
=================================================================

What was run
============

Release 1.1 corrects the completion rate of release 1.0 (design review R4,
R15) by a functional ECO. This record covers the work before its first full
sign-off: the patched bench on release 1.0, the patched model, the review,
three RTL attempts taken to placement, and the ECO flow on release 1.0's
final database. The sources are release 1.0's with eco/tb.patch,
eco/model.patch and eco/rtl.patch applied to copies under build/eco
(``make eco-sources``). Release 1.0's database is release-1.0's build.

Bench on release 1.0
====================

The patched bench prints the exact rate (three decimals, judged unrounded),
runs the workload at seeds 34, 16 and 38 in turn with a fresh reset for
each, and adds to the order run a lone pick chain rebuilt from seed 16's
trace: eight write completions returned in order two per hclk edge, first
from eight sources and then from one, must each leave ``ltx`` within 9
lclk cycles. On release 1.0's RTL (``make test-eco-bench-release-1.0``,
which passes because the run fails as it should)::

   FAIL  bench        15 of 16 items passed, 91 s
         fail run/test=order,seed=1: BENCH FAIL, after: ERROR 47910.750 ns: lone pick chain: 8 completions
         taken two per hclk edge left ltx over 13 lclk cycles, more than the 9 of one per lclk cycle (a release
         lane left empty)
   figures: bench_throughput_pct=99.962 bench_req_latency_cycles=14

The reference burst from eight sources leaves in 8 cycles on both releases.
On the patched RTL the ECO's configuration gives ``PASS  bench 16 of 16``,
``bench_throughput_pct=100`` (``make eco-ci``).

Workload seeds 0 to 199 (``make eco-seeds``, completions out; the other
three rates are 100.000% at every seed on both):

.. list-table::
   :header-rows: 1
   :widths: 16 12 72

   * - Rate
     - Seeds
     - Which
   * - release 1.0, 99.962%
     - 7
     - 16, 38, 39, 55, 109, 132, 137
   * - release 1.0, 99.981%
     - 47
     - 1, 2, 5, 10, 11, 22, 24, 25, 27, 41, 45, 46, 50, 58, 65, 73, 75, 77,
       79, 84, 85, 89, 90, 94, 95, 102, 105, 111, 114, 117, 118, 119, 121,
       123, 124, 129, 135, 138, 142, 144, 157, 158, 170, 177, 182, 193, 194
   * - release 1.0, 100.000%
     - 146
     - the rest
   * - release 1.1 RTL, 100.000%
     - 200
     - all

Model
=====

The ordering model keeps a settled done flag apart from a completion of the
same hclk cycle and tracks which follow slot holds its successor. Two checks
are new: a follow tag leaves only with its successor known, and no
completion that is free to leave waits at an edge that leaves a lane empty.
Release 1.0's behaviour is the known-bad variant
gim_order_one_slot_follow_unknown (``make eco-model``, 4 threads):

.. list-table::
   :header-rows: 1

   * - Model
     - States
     - Rules fired
     - Seconds
     - Result
   * - gim_msg
     - 1,848,160
     - 8,606,352
     - 31
     - no error
   * - gim_order
     - 877,362
     - 2,576,434
     - 26
     - no error
   * - gim_order_one_slot
     - 2,417,642
     - 7,569,923
     - 97
     - no error
   * - gim_order_one_slot_follow_unknown
     - 44,736
     - 97,164
     - 0
     - completion free to leave waits beside an empty lane

The five earlier known-bad variants still fail with their own errors. Its
trace (four failing reads of one source at an idle proxy, tags 0 to 3
enqueued done in pairs, 2 left alone beside done 3) became the order run's
lone pick chain, built with completions held at the core because failing
writes could not arrive fast enough (R17). The model cannot reach a follow tag in lane 1
beside the walker or a pick, which needs two sources and four tags; that
case rests on the bench.

Size and placement
==================

Synthesis with release 1.0's settings against release 1.0's netlist:
``u_ord`` 62,497 to 66,867 cells (+4,370), 3,528 to 3,526 flops
(``follow_known[1:0]`` removed, none added); the block 127,045 to 131,577
cells and 22,412.3 to 22,769.1 um2. The other +162 cells are the mapping of
gim_apb and gim_mgt, whose RTL is unchanged, which moves whenever gim_ord
changes; release 1.0's RTL through the same commands gives its netlist
exactly.

Placement of the patched RTL (variant eco_rtl, func at SS, placement
parasitics, ``make report``):

.. list-table::
   :header-rows: 1

   * - Figure
     - release 1.0
     - kept change
   * - hclk worst
     - +118.0 ps, 30 levels, follow_tag0[0] to follow_tag2[2]
     - +101.1 ps, 28 levels, follow_next[1] to follow_next[1]
   * - pick0_succ to follow_next
     - +348.5
     - +117.4, 30 levels
   * - walker, walk_next to walk_next
     - +152.7, 31 levels
     - +112.0, 34 levels
   * - lclk, qclk, pclk worst
     - +62.7, +313.3, +819.2
     - +79.0, +221.6, +789.0
   * - hold worst
     - +9.8
     - +9.9
   * - cells, cell area, utilization
     - 133,084, 17,593 um2, 57.4%
     - 137,879, 17,993 um2, 58.3%

The walker's logic is unchanged; its loss is the load of the new lookup on
the 2,304 link and flag flops and the new placement. Three attempts:

.. list-table::
   :header-rows: 1

   * - Attempt
     - Second lookup
     - u_ord cells
     - hclk worst
     - Walker
   * - 1, kept
     - a lookup of its own
     - +4,370
     - +101.1
     - +112.0
   * - 2
     - the walker's lookup two ahead, through a four-way and-or index
     - +224
     - +16.4, follow_next to walk_next, 33 levels
     - +135.6
   * - 3
     - slot 0's tag copied into walk_next while the walker is empty
     - +603
     - +82.6, walk_next to follow_next, 32 levels
     - +89.4

Attempts 2 and 3 also change the fan-in of ``walk_next``, the path that
signed off at +20.1 ps. No attempt keeps 10% of the hclk period (200 ps) on
the placement's estimate, and release 1.0 read +118.0 ps there (R16).

ECO flow
========

``make eco-database`` synthesizes the patched RTL, compares its registers'
cones with release 1.0's netlist (structure, then random simulation, then
an ABC proof, because synthesis maps unchanged units differently), takes the
changed cones out of release 1.0's 6_final.odb with their buffers and hold
cells, builds the new ones with the proved-equal gates of release 1.0
reused, repairs the new cells alone, places them beside their fan-in with
every other cell held, puts new flops on their own clock's leaves and in
the chains, routes the open nets in rounds with the other wires held, and
runs release 1.0's ECO sessions, route, fill and final steps on the variant
functional_eco.

A one-register stand-in, tests/cases/eco_one_register.patch (one
next-state change of ``walk_run[0]`` and a new register ``walk_yielded``),
applied to a copy of rtl/ named by ``ECO_RTL``, went through every step: 14 cells added, 4 removed, none moved or resized,
51 nets rerouted; the new flop stitched into chain 18 (615 flops) on the
leaf clknet_leaf_27_hclk_regs; setup func +20.3 / +313.8 ps and hold +17.7 /
+5.0 at SS / FF, shift setup +811.5 / +1,212.7 and hold +12.5 / +5.0;
insertion at SS unchanged (lclk 418.9, hclk 413.8, qclk 380.0 ps). Frozen
passed pins, pin_order and outline, and placement failed only on the four
swept cells; equiv passed 6 of 6 and every chain shifted.

On eco/rtl.patch the compare found ``follow_known[1:0]`` removed and 39
registers changed (``follow_next``, ``follow_next_has``, ``follow_tag0``,
``follow_tag2``, ``follow_valid[0,2]``, ``orphan_valid[1:0]``,
``rel_tag1``, ``rel_error[1]``, ``rel_valid[1]``). The netlist step added
7,638 cells, reused 1,646 and removed 4,096; the new cells' repair took
setup at SS on the estimate from -16,191.7 ps (unbuffered cones) to +10.1
ps with 1,988 cells; 9,626 cells were legalized within 12.5 um of their
fan-in and no other cell moved. No flop was added, so the clocks are
unchanged. The route opened 13,792 nets (about 417,000 um of global route)
and, with every other wire held, its first detailed pass stood at 165,644
violations at 80% after 15 minutes (25 GB at 6 threads) and was stopped.

A second route reopened every signal net with a pin in the new cells'
bounding box grown by three gcells, (0.45, 152.73) to (144.38, 294.39) um:
83,165 nets, 73,537 of them with wires destroyed, clock and supply nets
held. Global route left 2,295 of overflow (47,806 with the touched nets
alone), but the detailed route did not converge either:

.. list-table::
   :header-rows: 1

   * - Pass
     - Violations
     - Minutes
     - Memory
   * - first
     - 182,848
     - 30.3
     - 33.4 GB, peak 36.1
   * - second, at 60%
     - 171,571
     - 23.0
     - 37.6 GB

Release 1.0's own route went from 65,283 after its first pass to 13,892
after its second, so the run was stopped. The cause lies in the placement,
not in the held wires: over 10 by 10 um bins of the top half, release 1.0's
densest bin holds 68.5% cells, while after the ECO's placement 16 bins are
above 75% and the worst reach 94.5%, 91.8% and 91.7%, all within x 30 to
90 um and y 200 to 250 um, where the new cells filled the gaps of the
removed fill cells beside their fan-in (at most 12.5 um away).

A trial judged at global route spread the new cells bin by bin under a
bound of 70% of each 10 by 10 um bin's row area, to the nearest bin with
room, before the legalizer (2,686 cells moved, the others held). No bin of
the top half stayed over 75% (worst 72.5%), but with the 11,804 touched
nets open the global route grew from 47,806 to 83,505 of overflow and from
416,923 to 624,046 um, and setup at SS on the placement's estimate from
-86.5 ps (8 endpoints, all ``follow_next``) to -980.5 ps: the cells moved up
to 44.3 um from the fan-in for which the repair had buffered and sized them.
The trial was not kept. Spreading by wire length (the global placer with
every other cell fixed) and repairing after the spread are untried. The ECO
has no routed database yet, and frozen, equiv and the checks have not run
on it.

Not run
=======

The ECO's sign-off configuration (signoff/gim_proxy_eco.toml) has run lock,
design and bench only. Frozen needs an exception for the cells that the ECO
removes (4,096 in ``u_ord`` and one placement buffer), which is not yet
written. Whether release 1.0's ECO sessions resize cells that the ECO holds
was not exercised, because the stand-in resized none. Mutants on the patched
RTL, gatesim, equiv, rtl and every layout check wait for the routed ECO.
