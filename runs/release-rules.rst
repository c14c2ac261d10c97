================================================================
release-rules: completion rate with readers and writers apart
================================================================

What was run
============

The RTL of 4897cb1 (release 1.0 with the follow slot change of
ordering-eco) was run with a new workload: reads and writes alternate at
one request per lclk cycle, reads from sources 0x100 and 0x102 and writes
from 0x101 and 0x103, and the core returns each completion 4 to 24 hclk
cycles after issue, so completions come back out of order. The bench's
workload run takes it as its reorder part (``+reorder_seeds=11,12,13,14``),
and ``+test=reorder`` runs it alone. Each change of the release rules was
judged on that part and on probe counters in copies of ``gim_ord`` and
``gim_tx`` that were not kept, then the RTL was taken to placement.

Cause
=====

On 4897cb1 the reorder part fails at 85.230% (seed 11) to 85.604%, the same
at NUM_SRC_SLOTS 96, with about 27% of the egress payload slots padded and
140 completions held back on average. The walker released one source's
chain on both lanes for up to eight edges, so the release left runs of one
class. A run of reads overran the egress, whose feed then stopped and
stopped the release for both classes, and the run of writes that followed
left the egress padded (design review R18).

Fix
===

The first rules (an estimate of egress slots from the release registers,
the walker's lane 1 to a pick of the wanted class, kept picks ordered by
class) raised the rate to 94.463%. Probe counters over 12,000 hclk edges
of seed 1 showed why it stopped there: both lanes were used at 94% of the
edges, but a quarter of them released two reads and a quarter two writes,
and the room flag stopped 611 edges. At seed 11, 2,680 of the two-read
edges had a write ready that was not in pick 0: a pick released in lane 1 left its done
successor to become a head, picked two edges later (design review R19).
Keeping that successor in pick 0, and letting a kept pick 1 of the wanted
class go ahead of a successor of the other class, gave 100.000% on seeds
11 to 14. A pick 1 age of eight edges bounds the wait of a head of the
unwanted class (R20).

A count of reads over writes in place of the slot estimate (the same as an
estimate that takes off six slots per edge, not seven) was tried and
dropped. It mixed more edges (5,858 of 8,000 with one of each class
against 5,300) but stopped the feed more often (15 to 17 edges in 8,000
against 1) and gave 99.860 to 100.000% on seeds 11 to 16. The egress's
completion queue holds eight entries until each header is sent, and the
pipeline behind it holds four to six of them, so it fills by entries, not
by slots.

.. list-table:: Reorder part, completions out (lowest of requests in and completions out)
   :header-rows: 1

   * - RTL
     - Seed 11
     - Seed 12
     - Seed 13
     - Seed 14
     - Stopped edges of 8,000
   * - 4897cb1
     - 85.230%
     - 85.604%
     - 85.319%
     - 85.479%
     - not counted
   * - first rules
     - 94.616%
     - 94.496%
     - 94.577%
     - 94.463%
     - 391 (seed 1)
   * - with the pick successor kept, count of reads over writes
     - 99.870%
     - 99.910%
     - 99.945%
     - 99.920%
     - 15 to 17
   * - with the pick successor kept, slot estimate (kept)
     - 100.000%
     - 100.000%
     - 100.000%
     - 100.000%
     - 1

On the kept rules the reorder part pads 14.3% of the egress payload slots,
the share that a 50% mix leaves free, and holds 28.5 to 29.2 completions
back on average. The same figures come out at NUM_SRC_SLOTS 96.

Wider runs
==========

Reorder seeds 0 to 59, one at a time: 59 at 100.000%, seed 50 at 99.995%
(one completion in the window). The probe shows no stopped edge in its
window but a few edges with one lane or none while a head was ready: with
the walker and both picks empty, a head that becomes ready is picked at one
edge and released at the next. This is listed, not fixed.

Workload seeds 0 to 199 (``python3 eco/seeds.py rtl tb``): all 200 at
100.000% in every rate, as with the follow slot change alone.

Placement
=========

Three versions of the RTL were taken through placement with release 1.0's
settings (``make place``, then ``make report REPORT_STAGE=3_place``; slow
corner, placement parasitics). The hclk margin moves by tens of
picoseconds between netlists that differ only in the pick logic, so one
placement per version says little beyond the path that binds.

.. list-table:: Worst hclk setup at placement, func, SS
   :header-rows: 1

   * - RTL
     - hclk WNS (ps)
     - Worst path
     - lclk WNS (ps)
     - Cells
   * - release 1.0 (release-1.0)
     - +118.0
     - ``follow_tag0`` to ``follow_tag2``
     - not read
     - not read
   * - follow slot change (ordering-eco)
     - +101.1
     - ``follow_next[1]`` to itself
     - +79.0
     - 137,879
   * - first rules
     - +41.7
     - ``walk_next[2]`` to ``pick1_has``, 37 levels
     - +55.4
     - 137,399
   * - pick successor kept
     - -1.7
     - ``follow_next[0]`` to itself, 32 levels
     - +50.2
     - 137,537
   * - c21a448, picks worked out for both walker outcomes
     - +61.2
     - ``walk_next[1]`` to itself, 32 levels; ``follow_next`` +89.8
     - +17.4
     - 137,669

The path of the first rules ran from ``walk_next`` through the done lookup
(580 ps), the walker's ready flag and the choice of the picks to
``pick1_has``. In c21a448 the picks are worked out for both outcomes of
that flag, which then chooses. The paths that bind are the two successor
lookups in series of the walker and of follow slot 0 (design review R16):
in the second version each lookup took about 900 ps, half of it in the
buffer trees of the index bits and half in a chain of nine and-or gates.
Utilization is 58.3% to 58.4% and hold at placement +9.8 ps in every
version.

A version that writes the successor and done lookups as one-hot and-or
trees of sixteen groups of sixteen, in place of the index part-selects,
was placed from a copy of c21a448's RTL. It read +23.5 ps on hclk
(``pick0_succ[0]`` to ``walk_next[1]``, 35 levels) and +8.8 ps on lclk,
with 128,760 cells (8,909 fewer) at 57.1%. It did not improve the margin
that binds, but it is kept: CI's floorplan check on c21a448 failed with
``FAIL  utilization at floorplan 58.2%, target 56% within 2 points``, and
the one-hot version gives 56.6% there with every other item of the check
passing. The same bench passes on it (workload and reorder seeds at
100.000%).

CI checks
=========

``signoff run signoff/gim_proxy.toml --only lock,design,bench,mutants,coverage``
on c21a448's RTL passed: bench 16 of 16, coverage 4 of 4, mutants 2 of 2
with three survivors. Two are the write-line search's of release 1.0. The
third is new::

   note: survivor 28 (all): rtl/gim_ord.v:567: bit 2 of 'pick1_wait + {2'b00, ~pick1_due}' stuck at 0
   in 'pick1_stays ? pick1_wait + {2'b00, ~pick1_due} : 3'd0', in the logic of u_ord.pick_wait_next

With that bit held the pick 1 age never fires, and no run notices, because
the interface specification sets no bound on how long a free completion
can wait behind other sources. It stays listed (design review R20).

What this run does not show
===========================

- The ordering model takes the new rules, but none of its sizes reaches
  them within five minutes, so they rest on the bench (model/notes.rst).
- Mixes of 55% to 62.5% reads with one class per source were not run
  (design review R23).
