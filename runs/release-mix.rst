=====================================================================
release-mix: three reads in five, and the completion queue of 32
=====================================================================

What was run
============

The bench's mix run (``+test=mix``, tb/README.rst) on three builds of the
bench of 671de4d, each made with the Verilator command of tb/README.rst,
section Running:

- the RTL of ac7865c (completion queue of 16);
- the RTL of 671de4d (completion queue of 32), at NUM_SRC_SLOTS 32 and,
  with the default changed in a copy of rtl/gim_proxy.v, 96;
- probe builds of both, with a module bound into ``gim_ord`` that counts,
  from 6,000 to 100,000 ns, the hclk edges at which the room flag stopped
  the release, the edges that released nothing or one tag with the flag
  up, and the edges that released two reads while the release wanted
  writes. The probe is not committed.

Each run is 100,000 completions after 3,000 of warm-up, one seed per run,
on 2026-12-31. The twelve runs of design.json were run on 671de4d's
bench, and the workload run also at NUM_SRC_SLOTS 96.

Cause
=====

At three reads in five the link needs 3.4 of its 3.5 payload slots per
lclk cycle, and the release needs both lanes at every edge. The release
sends two reads at some edges while a write waits (a due read in pick 0
takes lane 1 whatever the wanted class, and a fresh write in pick 1 is
not ordered against a kept read in pick 0 until the next edge), so the
slots queued ahead of the link grow, and the writes released after them
wait in ``gim_tx``'s completion queue behind the reads. That queue holds
a completion until its header is sent, and with 16 entries it filled by
count while the slots queued were still modest; the release queue's read
then waited and the room flag stopped the release. Each stopped edge
loses two completions for good.

Figures
=======

.. list-table:: Mix run, three reads in five, completions per lclk cycle (reference less proxy)
   :header-rows: 1

   * - RTL
     - Seed 17
     - Seeds 17 to 36
     - Verdict
   * - ac7865c
     - 0.99916 against 0.99966 (+0.00050)
     - proxy 0.99902 to 0.99955, +0.00022 to +0.00056
     - fails on all 20
   * - 671de4d, 32 source slots
     - 0.99973 against 0.99978 (+0.00005)
     - proxy 0.99962 to 0.99997, -0.00009 to +0.00009
     - passes on all 20
   * - 671de4d, 96 source slots
     - as at 32
     - as at 32, seed for seed
     - passes on all 20

.. list-table:: 671de4d at other shares of reads, seeds 17 to 28 (``+mix_period``)
   :header-rows: 1

   * - Reads
     - Proxy
     - Reference less proxy
   * - 50% (period 2, seeds 17 to 36)
     - 0.99955 to 0.99989
     - -0.00011 to +0.00003
   * - 55.6% (period 9)
     - 0.99969 to 0.99988
     - -0.00008 to +0.00005
   * - 57.1% (period 7)
     - 0.99962 to 0.99991
     - -0.00008 to +0.00006
   * - 66.7% (period 3), beyond the link's rate for reads
     - 0.95446 to 0.95459 (the link's 0.9545)
     - -0.00005 to +0.00010

.. list-table:: Probe counts over 47,000 hclk edges, seeds 17, 21, 29, 30, 35
   :header-rows: 1

   * - RTL
     - Stopped edges
     - Edges with one or no tag
     - Two reads while writes wanted
   * - ac7865c
     - 40, 24, 26, 30, 26
     - 20, 12, 13, 15, 13
     - 5,444 to 6,252
   * - 671de4d
     - 0, 0, 2, 0, 0
     - 12, 5, 15, 8, 17
     - 7,472 to 8,700

The last column counts every edge that released two reads while the
estimate was above zero, whether or not a write was ready, so it bounds
the cases of the design review's R33 from above. It rises after the
change because the estimate stays above zero more often once the stops
are gone.

The twelve runs of design.json pass on 671de4d, with ``FIGURE
throughput_pct 100.000`` and ``FIGURE req_latency_cycles 14``; the
workload run gives the same lines at 96 source slots. ``signoff run
signoff/gim_proxy.toml --only lock,design,bench`` passed lock, design
and bench, with the note that the runs took 60 s in all against 40 s
(the mix part adds about 15 s to the workload run's 41 s). ``make
four-state`` passed.

Tried and not kept
==================

On the queue of 16, with the same bench:

- A threshold on the estimate for the wanted class (writes wanted at T
  slots or more instead of above zero), 5-bit and 7-bit: at T = 18 to 24
  the differences over seeds 17 to 36 were -0.00010 to +0.00026, with
  several seeds above the tolerance at every T; at T = 28 on the 5-bit estimate
  the rate fell to 0.992, and at 32 on the 7-bit one to 0.999, as the
  queue then filled with writes.
- On 2026-12-30, lane 1 given to a write in pick 1 beside the
  walker with pick 1's done successor kept in slot 1: two reads while
  writes were wanted fell from 3,273 to 928 edges on seed 21, but the
  stops (32 to 34) and the rate (0.99910 to 0.99925) stayed. Those runs'
  logs were not kept.
- With the completion queue at 16, a release queue of 24 entries in
  ``gim_trk`` (room at 20): seeds 17 to 36 gave +0.00027 to +0.00060,
  and seeds 17, 21 and 29 stopped at 36, 22 and 26 edges; and a queue of
  32 write tags to free in
  ``gim_tx``: the same lines as ac7865c. The completion queue is fed one
  completion per lclk cycle and the link takes up to 3.5 write completions
  per cycle, so only entries after the feed cover a run of writes.
- With the queue of 32, the thresholds above moved the differences by
  less than the run's own spread (T = 28: -0.00015 to +0.00008 over 24
  seeds, against -0.00013 to +0.00010 without a threshold), so the
  release rules were left as they are.

What this run does not show
===========================

- The difference has a spread of about ±0.0001 from seed to seed with the
  proxy keeping up, the same as the run's tolerance: it is set by the
  completions that each side holds at the two ends of the window. A
  single seed can therefore neither pass a small loss nor fail a sound
  proxy with certainty; the workload run carries seed 17 only.
- Seed 29 still has two stopped edges in the window.
- The release rules are unchanged, so a due read in pick 0 still takes
  lane 1 while a write waits, and a fresh write in pick 1 still waits an
  edge beside a kept read (design review R33).
- The cost of the queue of 32 at placement is in run layout-queue32: the
  floorplan reads 59.4% against the floorplan check's 56% within two
  points, and hclk +125.6 ps against +149.4.
