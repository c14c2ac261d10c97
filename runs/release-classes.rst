===========================================================
release-classes: picks by class and lookups from one-hot tags
===========================================================

What was run
============

The bench gained a classes part in its workload run (``+classes_seeds``)
and a ``+test=classes`` run. After both resets 32 open segments are
written, and request n is a write when n is odd and comes from source
0x500 + (n mod 12), so six sources only read and six only write. The link
offers a request whenever it can carry one, and the core gives each request
a key (the count of requests before it plus a random 0 to 23, plus a half
for the second request of an hclk cycle), holds 20 ready completions and
sends the lowest keys beyond them, two per hclk cycle at most. Rates are
counted over 20,000 completions after 3,000, between two hclk edges with
the same number of requests in flight, and printed floored to three
decimals.

The RTL of 477c82f, a0ece64 and f205f00 were run on it, on the twelve runs
of the bench, on probes with other counts of sources and core settings,
and through placement with release 1.0's settings (``make place``, then
``make report REPORT_STAGE=3_place``).

Cause
=====

One search over all 256 tags gave two picks: the first ready head above a
single pointer and the highest ready head. Write tags are 128 to 255, so
the second pick was a write whenever any write head was ready, and a kept
pick was never replaced. The rules by class only ordered the two picks and
chose between the walker and pick 0, so a read left beside a walker on a
write chain only when a read pick happened to be held. With both picks
writes the walker released one source's writes two per edge while reads
were wanted, and the egress then filled with reads and padded behind them.

Fix
===

Each class has a pointer and a search of its own. Empty slots take the
first pick of the wanted class and of the other class, a slot beside a kept
pick takes the class that the kept pick is not, and two kept picks of the
unwanted class trade pick 1 for the first pick of the wanted class, handing
pick 1 back as a head (design review R24).

The starve run then failed: in its slow egress phase a write left after 542
to 817 other completions against the bench's 512. The trade had handed back
first picks, on which their pointer stood, so they waited for a whole turn
(R25). With the trade limited to picks above their pointer the starve run
passed but most trades were barred (R28), and the six-source setting gave
99.940%. The pointer now stops just below each first pick, so a pick handed
back is the next first pick of its class and the limit goes.

A review of the plan's rules found that a chain in slot 0 could hold the
slot for ever while the walker and pick 1 also stayed on chains (R26), and
that the pick 1 age was reset by every class-order move (R27). Each pick
now carries its age through moves and on to a successor that follows it
into slot 0, the age holds over stopped edges (R29), and a due pick 0 does
not keep its successor while another head of its class is ready. Barring
the successor of every due pick dropped reorder seed 11 to 99.970%, so the
bar is conditional.

For timing, every register that holds a tag to be looked up keeps the
tag's halves as one-hot codes beside it, and the done, successor and error
lookups take them directly (R16).

.. list-table:: Workload run, lowest rate by part (completions out unless noted)
   :header-rows: 1

   * - RTL
     - Workload seeds 34, 16, 38
     - Reorder seeds 11 to 14
     - Classes seed 15
     - Classes seed 16
     - Classes padding
   * - 477c82f
     - 100.000%
     - 100.000%
     - 93.742% (requests in 94.140%)
     - 91.957% (requests in 93.686%)
     - 19.9%, 20.4%
   * - a0ece64 and f205f00
     - 100.000%
     - 100.000%
     - 100.000%
     - 100.000%
     - 14.3%, 14.3%

The figures are the same at NUM_SRC_SLOTS 96. All twelve runs of the bench
pass on a0ece64 and on f205f00. ``signoff run signoff/gim_proxy.toml --only
lock,design,bench,mutants,coverage`` on each passed: bench 16 of 16, coverage
4 of 4, mutants 2 of 2 with two survivors, both in the write-line search of
``gim_rx`` (design review T7). The pick 1 age survivor of release-rules is
gone with the age counter it named.

Wider runs
==========

Workload seeds 0 to 199 (``python3 eco/seeds.py``) and reorder seeds 0 to
59, one at a time, all give 100.000% on a0ece64, reorder seed 50 included.
On f205f00 the 200 workload seeds give 100.000%, and reorder seed 9 gives
99.994% (one completion in its window) with the other 59 at 100.000%. That
seed was not traced.

The classes workload with other counts of sources and core settings
(``+classes_sources``, a probe of the bench that was not kept,
``+classes_spread`` and ``+classes_held``), seeds 15 to 20:

.. list-table::
   :header-rows: 1

   * - Sources
     - Spread
     - Held
     - Lowest completions out
   * - 12
     - 23
     - 20
     - 100.000%
   * - 6
     - 39
     - 12
     - 100.000%
   * - 12
     - 38
     - 6
     - 100.000%
   * - 18
     - 30
     - 11
     - 100.000%
   * - 20
     - 35
     - 10
     - 100.000% (99.990% at seed 19 with the queue of eight)
   * - 12
     - 60
     - 40
     - 100.000% (99.975% at seeds 17 and 19 with the queue of eight)

Probe counters in a copy of ``gim_ord`` over 10,000 hclk edges of the
six-source and the wide-spread settings showed no edge stopped by the room
flag with heads ready, 9 to 11 edges with one lane used and 3 with none,
and about 1,700 edges that released two of one class, of which 300 to 400
released two writes while reads were wanted and ready. With the completion
queue of ``gim_tx`` at eight entries the last two settings lost up to
0.025%. That queue holds each completion until its header is sent, and its
planner and beat stages hold four to six of them, so a run of reads filled
it and the release stopped behind it while the link padded. At 16 entries
every setting gives 100.000% on seeds 15 to 20 (design review R32). A probe
of the reorder workload with sources that send both classes, 4 and 31 of
them, gives 100.000% on seeds 11 to 13 with either depth.

Placement
=========

The RTL was taken through placement three times with release 1.0's
settings (slow corner, placement parasitics, ideal clocks): with the picks
by class and the one-hot lookups alone, with the ages and the pointer below
the pick (a0ece64), and with the completion queue of 16 (f205f00, in the
placement of the whole flow's run). The hclk margin
moves by tens of picoseconds between netlists that differ only in the pick
logic.

.. list-table:: Worst setup at placement, func, SS
   :header-rows: 1

   * - RTL
     - hclk WNS (ps)
     - Worst hclk path
     - lclk WNS (ps)
     - Cells
     - Utilization
   * - 477c82f (release-rules)
     - +23.5
     - ``pick0_succ[0]`` to ``walk_next[1]``, 35 levels
     - +8.8
     - 128,760
     - 57.1%
   * - picks by class, one-hot lookups
     - +98.4
     - ``follow_next_low[12]`` to ``follow_next_high[1]``, 32 levels
     - +32.3
     - 126,112
     - 57.0%
   * - a0ece64
     - +114.7
     - ``u_cpl/cpl_tag1[2]`` to ``walk_next_low[14]``, 32 levels
     - +43.3
     - 127,528
     - 57.2%
   * - f205f00
     - +149.4
     - ``follow_next_low[11]`` to ``follow_next_low[7]``, 30 levels
     - +67.1
     - 128,486
     - 57.8%

In the second version the lookup of ``follow_next`` took about 550 ps from
its one-hot register, against about 1,000 ps from the tag on 477c82f,
whose path spent 270 ps in the buffer trees of the index bits alone. The
path that binds now runs from the compare of a completion tag with the
walker's next tag through the ready flag, the walker's successor and the
second lookup, which still starts from a decoder. On f205f00 hold at
placement is +5.9 ps on hclk and +9.9 ps on lclk, and shift's lclk margin
+1,021.9 ps::

   setup  clock        wns ps       tns ps  endpoints    failing
          lclk           67.1          0.0      15442          0
          hclk          149.4          0.0       7547          0
          qclk          257.6          0.0        271          0

The margin is back above the +101.1 ps of the follow slot change alone, and
still under the plan's target of 200 ps (design review R16). The
floorplan check reads 57.9% utilization at the floorplan against 56%
within 2 points, 0.1 point inside its bound.

What this run does not show
===========================

- Reorder seed 9 gives 99.994% on f205f00 and was not traced; the bench's
  reorder seeds 11 to 14 pass.
- The bench runs the twelve-source setting of the classes workload only;
  the other settings and the mixed-source reorder probes are not kept.
- The whole flow on f205f00 was stopped after its placement and clock
  tree, when this record was written; no routed figure of it stands here.
- R26 and R27 are not exercised at the ports.
- The ordering model takes the new rules, and ``make model`` passes with a
  known-bad trade that fails, but no size it checks reaches a trade, the
  walker's class yield, the chain keep or a due pick (model/notes.rst).
