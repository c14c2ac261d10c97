=============
Design review
=============

The plan was reviewed before design work against the block requirements
alone. Each finding below was shown with a concrete failing case, and the fix
is part of the plan and the interface specification. Severity is serious when
the case loses data, order, a resource or a target, moderate when it costs
throughput or leaves a behaviour undefined, and lesser otherwise.


Plan review
===========

.. list-table::
   :header-rows: 1
   :widths: 5 33 9 30 23

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - N1
     - A source has one tag outstanding and its next request is allocated.
       The old tag is released before the new request is enqueued, the
       slot's count drops to zero and a new source takes the slot. The new
       request is then chained behind a released tag and never leaves, until
       allocation stops.
     - serious
     - A request is counted into its slot at allocation. A slot is free only
       when its outstanding and in-flight counts are both zero, and an
       enqueue whose previous tag has gone becomes the head.
     - ``+test=order`` (completion in every cycle from 3 before to 4 after the
       next allocation, new source behind it), the Murphi pipeline model
   * - N2
     - At a 50% mix the request queue never empties, so the single-port
       segment table has no free cycle for a management write.
     - moderate
     - A segment write takes one lookup cycle, at most one per qclk cycle. A
       full rewrite runs the ingress at 75% for 1,024 lclk cycles, and the
       throughput figure excludes it.
     - ``+test=mgmt``
   * - N3
     - With a fixed bank-0-first tag pick and a core round trip over 128
       lclk cycles, one class stalls at half its tags (0.78 access per lclk
       cycle at 200).
     - lesser
     - The allocator takes the bank with the most free tags of the class
       among the banks that the release does not read (four banks since the
       change T1 below). The write line is read at least one cycle after its
       last write, and the latency count is 11 with registered macro ports.
     - ``+test=roundtrip``, ``+test=latency``
   * - L1
     - The divider restarts on either lclk parity after reset, so half the
       resets leave hclk 1,000 ps off the core's and the east ports 160 ps
       short. Static timing cannot see it.
     - serious
     - Input ``div_sync`` from the switch clock controller loads the
       divider, which runs through ``rst_n``.
     - ``+test=phase``, four-state simulation
   * - L2
     - A write that fails its check never frees its write-data line. After
       128 such writes the 129th write stalls the ingress for good.
     - serious
     - The line is freed in the check stage.
     - ``+test=violation`` (129 failing writes, then a permitted one, all
       lines free at idle)
   * - L3
     - A read tag is reused while egress is held, and the new read's data
       overwrites the line before the old completion leaves with it.
     - serious
     - A read tag returns to the free list only after ``gim_tx`` has read its
       line.
     - ``+test=starve`` (read-only, 20-cycle core, ``ltx_ready`` low for 200
       cycles, every read's data checked)
   * - L4
     - After ``rst_n`` alone, an unreset core returns a completion for a tag
       that has been reallocated, and the credit counters disagree with the
       partner's.
     - serious
     - ``rst_n`` is asserted and released with the partner channel ends. A
       256-bit outstanding vector drops, counts and reports completions for
       tags not outstanding or of the wrong class.
     - ``+test=reset_link``, ``+test=errors``
   * - L5
     - The first lookup after reset reads an unwritten, unreset segment macro
       and can pass the check.
     - serious
     - 256 entry valid flags, cleared by ``rst_n`` and set by a segment write.
       A lookup of an invalid entry is a violation.
     - ``+test=reset_both``, four-state simulation
   * - L6
     - Counter reads across clocks, the ingress opening before qclk leaves
       reset, ``test_mode`` changes outside reset, the divider decode, and
       two new sources meeting one free slot were left open.
     - lesser
     - Counters count in lclk and are read through a pclk snapshot. The
       ingress opens after the qclk domain leaves reset. ``test_mode``
       changes only in reset. hclk and qclk rise on one edge. The older of
       two new sources takes the slot.
     - ``+test=reset_link``, ``+test=reset_both``, ``+test=phase``,
       ``+test=order``, four-state simulation
   * - B1
     - Three 16.72 um macro columns in a 55 um region leave 4.8 um for the
       channels of 686 macro registers and about 1,830 hold buffers.
     - serious
     - Region widths are derived from the macro columns, channels of 11 and
       14 um and the halos, in bands with a region of its own for the lookup
       and tracker logic.
     - first scripted macro placement and global placement, floorplan check
       with the density of each region
   * - B2
     - With RVT clock cells the divider and multiplexer take 94 to 163 ps at
       SS, and insertion reaches 463 ps against 420 ps.
     - serious
     - LVT or SLVT clock group and trees, with a budget of 90, 95 and 200 ps,
       385 ps in all.
     - insertion and skew script at every corner on the first clock tree
   * - B3
     - Supply pins on M6 under M7 signals can only be fed from the edges, and
       a mesh fed that way drops 7.0% with the macro power alone.
     - serious
     - The supply pins are M7 straps over the whole block, at a pitch derived
       from the buffer bands.
     - static IR analysis of each rail with sources only on the block's
       supply pins, then the sign-off IR check
   * - B4
     - The ordering region holds 5,716 flops in 3,944 um2 (65 to 68% with
       the release logic), and the block's flop count was put too low.
     - serious
     - The flop count is about 18,000, the core 120 x 240 um, and the
       ordering table has the top band.
     - flop and area counts by module from the first synthesis, density of
       each region after global placement
   * - B5
     - Violations arrive at one per lclk cycle and leave at one per qclk
       cycle, so one misbehaving source throttles the port to 25% or loses
       events.
     - serious
     - Lookups never wait for the event queue. Repeated violations of one
       source merge with a count, and dropped events are counted.
     - ``+test=violation`` (one source violating at full rate, the others at
       full rate, sent counts plus dropped equal failed lookups)


Second review
=============

.. list-table::
   :header-rows: 1
   :widths: 5 33 9 30 23

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - A completion from before ``rst_n`` arrives after the release and
       meets a tag that has been issued again, and it completes the wrong
       request.
     - serious
     - ``rst_n`` may be released only after the core has drained or
       discarded every earlier request and completion of the port.
     - ``+test=reset_link`` (core model discarding on reset, completion for
       a tag no longer outstanding dropped)
   * - S2
     - The format of an error completion was not fixed, so a read error could
       leave with stale data slots.
     - moderate
     - Every error completion is its header slot alone with the data bit 0.
     - ``+test=errors`` (format and data of proxy and core errors, reads and
       writes)
   * - S3
     - With ``scan_en`` fixed by case analysis in shift mode, the capture
       paths are never timed for hold. The functional pclk exceptions,
       carried into shift mode, hide hold paths between the pclk registers
       and their neighbours, which share lclk in that mode.
     - serious
     - The shift mode leaves ``scan_en`` free and carries none of the
       functional pclk exceptions. The flow repairs hold in shift at both
       corners with ``scan_en`` free, after delaying the multiplexers' test
       legs to meet lclk.
     - hold check of the shift mode at every corner in sign-off
       (runs/signoff-first: -6.8 ps at SS, -7.5 at TT, -15.9 at FF, listed
       in signoff/pending); the flow's shift sessions met a 5 ps margin
       with 17,099 buffers (runs/cts-flow), with 8,992 delay cells
       (runs/route-first) and with 8,893 (runs/signoff-first)
   * - S4
     - A write and then a read of one line from one source can pass each
       other in the core, and the read returns the old data.
     - moderate
     - Requests are issued in arrival order across classes, header 0 older.
       The core keeps no same-address order, so a source that needs the new
       data waits for the write's completion.
     - ``+test=starve`` (write and read of one line without write credit,
       arrival order kept)
   * - S5
     - ``test_mode`` falls while the logic runs, and the dividers and
       synchronizers restart in an unknown phase.
     - moderate
     - ``test_mode`` changes only while ``rst_n`` and ``presetn`` are both
       asserted, and both then stay asserted for their minimum lengths.
     - four-state simulation with traffic after scan shift
   * - S6
     - ``rst_n`` alone returns the class limits in use to their defaults
       while the APB registers still hold other values.
     - moderate
     - The limits survive ``rst_n`` and are copied to the lclk domain before
       the ingress opens.
     - ``+test=reset_link`` (non-default limits over ``rst_n``)


Changes after the plan
======================

Each change to the architecture was worked through with concrete cases
against the requirements and the plan, in the same way as the plan itself.

.. list-table::
   :header-rows: 1
   :widths: 5 33 9 30 23

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - T1
     - With two tracker banks the release read fixes the allocation bank in
       nearly every lclk cycle at full rate. At a 200-cycle core round trip
       the banks of each class drift 21 tags apart, and the request rate
       falls to 97.3%.
     - serious
     - Four banks of one macro each, bank tag[1:0]. The allocator takes the
       fullest bank of the class that the release does not read.
     - ``+test=roundtrip``, the Murphi pipeline model with four banks
   * - T2
     - The source slot table moves from ``gim_ord`` (hclk) to ``gim_trk``
       (lclk), where the slot is chosen. A slot's count then falls at the
       release read of the tag entry, and the enqueue reaches ``gim_ord``
       one hclk edge later, so a previous tag can be released before the
       enqueue that links behind it lands.
     - serious
     - The count rises at allocation and falls at the release read, so a
       slot with a request in flight is never free. An enqueue whose
       previous tag is no longer live makes the new tag the head.
     - ``+test=order`` (completion in each cycle around the next allocation,
       tag sweep), the Murphi pipeline model
   * - T3
     - The release picker took the first done head above a pointer and the
       last done head. Low tags then waited as long as higher ones kept
       completing, and one source was held for 2,000 lclk cycles at full
       load.
     - moderate
     - The second pick is the first done head from tag 0 when the last one
       is the first pick, the pointer sweeps every tag, and a walk of two
       releases yields lane 1 after eight edges.
     - ``+test=workload``, ``+test=order``
   * - T4
     - ``NUM_SRC_SLOTS`` is 32, the lowest accepted value, because the first
       synthesis at 64 gave 132,000 cells against the planned 50,000. A
       33rd source waits, and every later request waits behind it.
     - lesser
     - Stated in the interface specification. A source that holds a slot
       still issues while every slot is busy.
     - ``+test=order`` (slot exhaustion)
   * - T5
     - At full load every stage of the completion path moves exactly one
       completion per lclk cycle. An hclk edge that releases one tag while
       done tags wait behind each other in one source's chain loses a slot
       that is never recovered, and the workload's completions out fell to
       99.92%.
     - moderate
     - A completion can be walked to at the edge that takes it, the head
       whose successor is done goes first, a lone head leaves with its done
       successor, and a successor left behind fills a free lane at the next
       edge. The ordering table grows by about 17,600 cells.
     - ``+test=workload``, the Murphi pipeline model with the new rules

   * - T6
     - The divider registers sample ``div_sync`` at the end of the lclk
       trunk, about 410 ps before the mean arrival from which the port
       budget counts. With the link's 400 ps the path from the west pin to
       the clock group at the core centre missed setup by 68.9 ps at SS, and
       no path on this floorplan can meet it: the trunk itself takes 117 ps
       over that distance.
     - moderate
     - The clock controller launches ``div_sync`` within 250 ps of lclk,
       stated in the integration notes (section Clocks). A register on the
       lclk tree beside the pin would serve too, but moves the divider's
       phasing by one cycle and the reset argument of the interface's
       section Resets with it.
     - setup of the ``div_sync`` paths (runs/route-first for the miss at
       400 ps; at 250 ps they meet, +67.8 ps at SS in sign-off,
       runs/signoff-first)
   * - T7
     - Lines are freed when ``gim_req`` takes the write, and requests wait in
       arrival order behind a 32-entry request queue, so at most 47 of the
       128 write-data lines are ever held, even with write credits withheld
       (39 in a monitor over the twelve bench runs). The line search above
       line 46 never acts, and two mutants there survive.
     - lesser
     - No change to the RTL. The buffer does not absorb write-credit stalls,
       because a stall holds back the reads behind it too and the link
       layer keeps the flits the ingress refuses; using the idle lines would
       take about 81 more queue entries. The requirements fix 128 lines. The
       interface specification gives the 47-line bound.
     - ``+test=violation`` (writes parked behind withheld credits), the two
       survivors listed in tb/README.rst as out of reach


Clock structure change
======================

The first full run (runs/signoff-first) measured 620 ps of insertion at SS
against 420, lclk skew of 86 ps and lclk to hclk skew of 91 to 99 ps against
80, 8,893 hold delay cells for shift, and a divider that sign-off's zero-delay
gate simulation could not run. The flop divider and its bypass multiplexers
were therefore replaced by a root clock gate on lclk for each divided clock,
and the lclk tree was rebuilt. The review of that change gave the rows below.

.. list-table::
   :header-rows: 1
   :widths: 5 33 9 30 23

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - C1
     - The first run's lclk tree alone reached about 456 ps at SS (trunk and
       root 166 ps over 196 um, trees 204 to 290 ps), so removing the
       divider path and its 165 ps of balancing does not reach 420. The
       northeast flops are 438 um from the southwest pin wherever the group
       sits.
     - serious
     - The group moves to (50, 146), on a monotone path from the pin to every
       register. The trunk has a buffer at the pin, halfway and at the
       group, so that its last stage drives only the group, and the root
       delays go ahead of the roots. The trunk rule takes the first wide
       entry of each width table. Budgets at SS come from the tree trial.
     - runs/tree-trial (tree with ``make clock-check`` at SS, TT and FF in
       both modes), doc/plan.rst section Clocks and resets
   * - C2
     - lclk skew was 86.0 ps and hclk 61.8 ps in the first run, and the tree
       builder stops at a pin that carries a generated clock, so hclk and
       qclk are separate roots. It may also clone an unfixed gate and leave a
       copy without the clock definition. It moves each clock gate to the
       middle of its sinks and clones it for far groups of them whatever
       its don't-touch flag, unless its placement is fixed: in run
       layout-rules it moved the hclk and qclk root gates from the group at
       (50, 146) um to (73.4, 146.9) and (27.1, 223.0) um (lclk insertion
       495.7 ps at SS), and on release 1.1's placement it cloned the qclk
       root gate.
     - serious
     - The clock group's placement is held fixed through the tree build
       and its gates are kept from resizing, and the project's root
       balancing step stays. Balancing puts
       its delay buffers ahead of a root, where a buffer after the lclk root
       had driven the whole tree and sent the roots chasing each other (36 ps
       added for 22 asked, runs/tree-trial).
     - skew within each tree and between lclk and each divided clock in
       ``make clock-check``
   * - C3
     - OpenSTA passes no rising edge through a clock gate whose enable or
       test enable is a constant 1. With ``test_mode`` held at 1 in shift,
       every hclk and qclk register would be unclocked, and a matching cell
       made of a gate with its enable tied high would unclock lclk in every
       mode.
     - serious
     - The shift constraints take the root gates' test enables as 0, with
       their count enables left free, so the timer passes every lclk edge
       as ``test_mode`` does. The matching cell is a buffer.
     - ``make clock-check`` in shift (every register pin reached by a
       propagated clock)
   * - C4
     - Case analysis holds ``test_mode``, so the repair left its net on one
       port buffer: 425 ps of slew at SS on 22 pins. A lockup latch that
       took its clock from the trunk's end had 361 ps of clock slew at TT.
     - moderate
     - The placement repair frees ``test_mode`` as it frees ``scan_en``, and
       the group's fixed test pins get a buffer of their own. A lockup latch
       behind the count takes its clock from the lclk tree.
     - sign-off's electrical and clocks checks, ``make clock-check`` at TT
   * - C5
     - 13 register clock pins read 63 to 70 ps at TT against 60 in
       signoff-second. Two management input leaves kept their buffer 112 um
       from their registers after the split, because only the far half
       moved, and a tracker slot's leaf of eight registers read 27 ps at SS
       on the placement's estimate but 66 ps at TT when routed.
     - moderate
     - The split runs up to three passes, and the original buffer moves to
       its half. A second split in the ECO on the extracted parasitics was
       tried and dropped (runs/eco-trial): it found exactly these three
       leaves, but the new wire of a split leaf's parent net delayed the
       capture clock of two scan paths after routing, which then missed
       hold by 14.7 ps at FF.
     - sign-off's clocks check; on signoff-second's placement qclk read
       396.2 ps and 37.2 ps of skew at SS after the tree against 414.7 and
       55.9, and the worst clock pin on global routes 69.7 ps at TT against
       79.8 (runs/eco-trial)
   * - C6
     - The root balancing judges the trees' midpoints on the placement's
       estimate. On the closing run's routed database hclk's midpoint lay
       24 ps after lclk's (406.9 against 382.6 ps at SS), which gave hclk
       435.9 ps of insertion and 89.8 ps of lclk to hclk skew. Before that,
       a target that followed each round's slowest root had added a buffer
       ahead of the lclk root and raised every tree by about 25 ps.
     - serious
     - The tree stage keeps its first target and adds a buffer for three
       quarters of a step or more. The first ECO session reads the
       midpoints on the extracted parasitics and removes or adds whole
       delay buffers ahead of each divided clock's root gate.
     - ``make clock-check`` at every corner in both modes on the final
       database (runs/signoff-third)
   * - C7
     - On release 1.1's placement, with the group held, lclk insertion was
       439.1 ps at SS on the placement's estimate: the latest register, a
       slot count behind its clock gate, sat behind seven of the builder's
       delay buffers (126 ps), which balance the gated branches by the
       builder's own delay model, and behind two buffers in series below
       its gate.
     - serious
     - Before the roots are balanced, buffers in series on the paths to
       each tree's latest registers (delay buffers, and the first buffer
       below a clock gate, driving four loads at most) are taken out while
       every register below them stays within 12 ps of the tree's earliest
       (flow/clock_trim.tcl).
     - the finished tree of release 1.1's placement: lclk 439.1 to 415.8 ps
       and hclk 417.6 to 403.1 ps at SS with placement parasitics, 39
       buffers; in run layout-second, lclk 440.5 to 426.9 ps before the
       roots were balanced (runs/layout-second). Open: ``make clock-check``
       on a final database of release 1.1 has not run.


Closure changes
===============

The first full run's setup misses and the workload's lost cycles were worked
through in the same way. Each row gives the run that showed the case.

.. list-table::
   :header-rows: 1
   :widths: 5 33 9 30 23

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - hclk setup missed by 195.6 ps at SS (runs/signoff-first): from the
       pick registers of the ordering table through 36 levels to the per-tag
       link clock gates, 1.98 ns of the 2 ns period, with the gates clocked
       142 ps before the registers.
     - serious
     - Links are written whenever the previous tag is live, and an entry
       whose previous tag is released at the same edge becomes a head at the
       next edge. Per-tag flags clear one edge after release from the release
       registers, and lookups move ahead of the lane choice. No path runs
       from the pick or walker registers to the gates (10 to 12 levels).
     - the bench, and a comparison of outputs, walker, picks and flags with
       the old RTL at every hclk edge over the twelve runs and 72 seeded
       runs; setup in the next full run
   * - R2
     - The second follow slot never holds a done tag (tb/README.rst), so its
       part in the release lanes can never act.
     - lesser
     - The slot stays, because it makes the walker's next tag a head when
       the walker releases its own tag and finds the next one not ready.
       Its done bit is tied to 0 and its release term dropped.
     - the order run and the comparison under R1
   * - R3
     - lclk setup missed by 32.1 ps at SS on ``ltx_ready`` paths
       (runs/signoff-first): the pin fed about 1,100 registers up to 227 um
       away through up to 10 levels, and the egress registers were clocked
       70 to 79 ps before the mean arrival from which the budget counts.
     - moderate
     - A two-beat egress queue at the pins. ``ltx_ready`` moves only its full
       flags and read pointer (18 flops), and the packer stalls on the
       registered full flag. Latency and the handshake are unchanged.
     - the bench; placement timing of the ``ltx_ready`` paths (+24.0 to
       +210.1 ps); setup in the next full run
   * - R4
     - At an hclk edge with the walker and both picks empty, a done follow
       tag released alone in lane 0 leaves lane 1 empty although its
       successor is done too. Completions then leave at 99.942% of the rate
       for the worst seeds of the workload (34 and 144 of 0 to 199), 99.962%
       for the worst of the bench's seeds 0 to 13.
     - moderate
     - A follow tag released alone takes its done successor into lane 1.
       The follow slot keeps its successor in registers loaded with the slot
       and kept current through the link writes, so the done flag and the
       next successor are each one lookup from a register, and the table's
       existing successor lookup is shared. A first version with a lookup of
       its own cost 5,500 cells and 85 ps at hclk on the placement's
       estimate.
     - ``+test=workload +seed=34`` (100.000%); over seeds 0 to 199, 146
       give 100.000%, 47 99.981% and 7 99.962% (16, 38, 39, 55, 109, 132,
       137): each lost lane follows the walk from a lone pick, whose next
       tag is three lookups from the pick tag and stays open; the Murphi
       pipeline model with the lone follow walk passes, and its five
       mutants fail
   * - R5
     - hclk setup missed by 61.8 ps at SS on 16 endpoints
       (runs/signoff-second): a walk from a lone pick read the pick's
       successor and then that successor's successor, two 256-entry lookups
       in a row behind the pick tag.
     - serious
     - Each pick keeps its successor and its flag in registers loaded with
       the pick, read in each group of 16 heads before the group is chosen,
       and kept current through the link writes and releases of each edge.
       A walk from a pick then reads one lookup in the cycle.
     - the bench, and a comparison of the ordering table's outputs and state
       with the old RTL at every hclk edge over 164 runs (1,016,817 edges,
       all equal) with an assertion that every pick's registers equal the
       table; setup in the next full run
   * - R6
     - 126 data pins over the 320 ps slew limit at SS in signoff-second, one
       of them on the placement's estimate and 21 on the global routes: weak
       drivers on long or rerouted wires (an OR4x1 on 18 loads, a lockup
       latch 103 um from its scan input).
     - moderate
     - The placement repair keeps 10% of slew in hand. The slow ECO sessions
       find the nets over 288 ps with the extracted parasitics and repair
       those nets alone, to 60% below on the estimate.
     - sign-off's electrical check; on the routed database of
       signoff-second the ECO repaired 58 nets with 49 cells, and no pin was
       over its limit at SS after routing (runs/eco-trial)
   * - R7
     - The extracted parasitics read up to 160 ps worse than the placement's
       estimate on the ordering table's lookups: hclk +98.6 ps at global
       route and -61.8 ps at sign-off in signoff-second. After R5 the
       closing run's placement read +118.0 ps on the follow slot's path.
     - serious
     - The slow functional ECO sessions repair setup on the extracted
       parasitics, by sizing and buffering, before hold, and keep the hold
       cells.
     - on the routed database of signoff-second the walker's -61.8 ps
       became +12.2 ps after the ECO's routing, with 54 cells resized
       (runs/eco-trial); setup in the closing run
   * - R8
     - 2 pins over the 320 ps slew limit at SS in signoff-third (322.1 and
       320.4 ps), on the net from a hold cell of the ECO's shift FF session
       to the input buffer of ``mgt_in_data[56]``, 62 um each way. The ECO
       read each session's parasitics file after the placement's estimate,
       and ``read_spef`` drops the estimate of every net that the file
       lacks, so later sessions timed the ECO's own new nets without wire
       (18 ps of slew on that net at SS, 260 ps on the estimate).
     - moderate
     - Each session makes the estimate of the open nets net by net after
       the file. The slow sessions hold open nets to four fifths of the
       slew limit, since the estimate read about a fifth low on that net.
     - a session read of 5_3_eco_5_func_slow on signoff-third's database
       (18, 260 and 320 ps); the sessions on that database (856 cells
       added, the func SS session after the fast ones resized the drivers
       of five open nets over 230 ps); signoff-fourth: no pin over its
       limit in the ECO's checks of any mode and corner, and sign-off's
       electrical check passes 13 of 13
   * - R9
     - 633 shorts in LVS and thousands of DRC markers in signoff-third,
       all from the ECO's route: it held every routed net by flagging it
       special, and the router reads no ordinary wire of a special net. A
       plain incremental route of the whole block passed 44 GB in its first
       pass (36 GB with the routed nets' guides cleared).
     - serious
     - The held wires are copied into special wiring, which the router
       reads as fixed shapes. Rounds of one process each route the open
       nets, and each later round routes again the signal nets that a
       violation of the last one names, on one guide per layer over their
       pins (their stored guides do not reach their pins, and a second
       call of the router in one session keeps its first copy of the
       design).
     - the first round on signoff-third's ECO database: 2,109 violations
       after its first pass, 51 after its sixth, 34 held nets named; two
       tests of a second round in the same session stopped with DRT-0218;
       signoff-fourth: 51, 1 and 1 violations after three rounds, and 7
       shorts in sign-off's LVS against 633 (open: the router's own count
       missed six of them, not traced; runs/signoff-fourth)
   * - R10
     - The DRC markers (26,121 V1.M2.EN.2, 3,033 M3.S.6, 644 M2.S.6), the
       routing check's corner spacing markers, the 27 shapes missing from
       the GDS and part of the LVS shorts of signoff-third and
       signoff-fourth, taken there for faults of the flow's route: the
       ECO's sessions extracted their input's parasitics and then wrote
       their database from the same session, and ``extract_parasitics``
       rewrites the routed wires in memory.
     - serious
     - Each session's parasitics are extracted by flow/extract.tcl in a
       process of its own that writes no database; a session refuses to
       extract.
     - the router's checker in a box of 10 x 14 um: one marker on
       5_2_route and on the first session's database, 26,759 on the
       second session's, and the same count after an extraction and write
       of the first session's database alone; signoff-fifth: sign-off's
       drc check passes every rule, and LVS finds no missing shape
       (runs/signoff-fifth)
   * - R11
     - hold31910, a hold cell of the func FF session, lies with its output
       pin under the VDD via stack of an M5 strap: the router reached the
       pin only through the stack's M3 pad, a short with VDD in every
       round (signoff-fourth and signoff-fifth).
     - moderate
     - A round reads the last round's report; a cell whose signal pin is
       named with a supply net and lies within two M3 pitches of a supply
       via onto M3 moves to the nearest free site clear of the vias on its
       row or two rows either side, and its nets and every net whose wire
       it now lies under are released.
     - signoff-fifth's third round: hold31910 moved 1.134 um along its
       row and the round ended with no violation (runs/signoff-fifth)
   * - R12
     - Four LVS shorts in signoff-fifth (five of the seven in
       signoff-fourth) that the router's count did not show: two
       ordering-table flops, resized to SDFHx4 and moved a row by the
       func SS session's legalization, and one more cell lay under the M2
       wires of other nets, which the route held as fixed shapes, and the
       router does not check fixed shapes against cells.
     - serious
     - Each session finds the signal nets whose wires come within spacing
       of a new, resized or moved cell's obstructions or other nets' pins
       (flow/eco_wires.tcl, candidates from the nets' guides) and destroys
       them with the wires of the cells' own nets.
     - on signoff-fifth's last session database the search named 7 nets
       over 887 changed cells, among them every net of the four shorts;
       the route and LVS with the change: runs/signoff-fifth
   * - R13
     - Setup at SS in func: the walker path (u_ord/walk_next[5] to
       pick1_has) read +24.8 ps on the sessions' estimates and -13.7 ps
       on the routed ECO database of signoff-fifth (-4.9 ps in
       signoff-fourth): the route lays some reopened nets longer than the
       placement's estimate.
     - serious
     - After the route, flow/eco_vt.tcl swaps the RVT and LVT cells of the
       worst path to their SLVT twins (the same layout but for the
       implant), path by path until setup holds the ECO's margin; no wire
       changes. A second repair session with sizing and buffering was
       tried and dropped: +14.0 ps on its estimates, -35.4 ps once routed.
     - on signoff-fifth's routed ECO database: 33 cells swapped, -13.7 to
       +10.7 ps, and the ECO's four checks pass (runs/signoff-fifth)
   * - R14
     - Routing markers that no router count showed. One corner spacing on
       M3 (0.020 um between convex corners) in signoff-fifth, between the
       V3 landing of u_wdb/bank[1].ram/_066_ and the V2 landing of
       net23826, 18 by 11 nm apart at (74.403, 19.907) um: the flow's
       route ended with no violation, and the router's checker finds the
       marker on its database alone. Four end-of-line markers on M2 in
       signoff-sixth between the held wire of u_ord/net22930 and the flop
       u_ord/rel_tag0[0], which the func SS session resized and moved: the
       line end lies within the end-of-line keep-out (0.025 um) but not
       within the spacing by which each session finds the wires under its
       changed cells (R12), and the router does not check held wires
       against cells.
     - moderate
     - The ECO routes the nets of flow/eco_release.txt again in a round of
       its own after the others, each kept out of a listed box by an
       obstruction that lives only while the router runs, or with no box.
       Routing _066_ again without the box gave the same route and the
       same marker (signoff-sixth's first round). A check of the whole
       block by the router's checker was tried as a finder and dropped:
       2,245 markers on 5_2_route, most where its regions cut a wire, in
       23 minutes and 48 GB. Open: the list names nets of this layout; a
       change upstream of the ECO needs it read again (a listed net that
       the database does not hold stops the round), and the sessions'
       search still uses the spacing, not the end-of-line keep-out.
     - signoff-sixth: the first ``signoff run`` found no marker at _066_
       and the 4 at the flop; after the listed round with both nets, the
       routing check found none and the block signed off
       (runs/signoff-sixth)


Follow slot change
==================

The follow slot change holds the successor of a tag left in follow slot 0
after a lone walk (the gim_proxy plan, section Tracker and ordering table).
It was first built as a functional ECO on release 1.0's routed block, and
is now part of the RTL. The proposal was
worked through before its RTL against the interface specification, the plan's
section on the ordering table and the proposal alone, with these cases: a
lone pick walk at each position of the chain, two enqueues and two releases
in one hclk cycle, a link write while the walk is open, ``rst_n`` in
mid-walk, and the walker path. 32 cases were found sound and two faults were
shown.

.. list-table::
   :header-rows: 1
   :widths: 5 33 9 30 23

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R15
     - Release 1.0 on workload seed 16: completions of tags 138 (a head)
       and 26 are taken at one hclk edge, 138 is the only pick at the next
       and leaves with 26, and 142 goes to follow slot 0 without its
       successor. At the edge after, 142 leaves alone in lane 0 while 2 is
       done, and the rest of a done chain leaves one tag per edge. The same
       gap follows a follow walk. 54 of seeds 0 to 199 lose lanes this way
       (R4).
     - moderate
     - Follow slot 0 holds its tag's successor after a pick walk and after
       a follow walk, read by a successor lookup of its own two steps
       ahead of ``pick0_succ`` or ``follow_next``, as the walker reads.
       Every other load of slot 0 is a tag that is not done at the next
       edge, so the known flags and the lookup behind them go. No register
       is added and ``follow_known[1:0]`` is removed.
     - the order run's lone pick chain (eight completions taken two per
       edge must leave within 9 lclk cycles; release 1.0 takes 13), the
       workload at seeds 34, 16 and 38 with the exact rate, and all of
       seeds 0 to 199 at 100.000% (runs/ordering-eco); the ordering model
       with the check that no completion free to leave waits beside an
       empty lane, which its known-bad variant of release 1.0 fails
       (``make model``)
   * - R16
     - The new lookup paths are deeper than the path that was worst at
       placement in release 1.0 (+118.0 ps, ``follow_tag0`` to
       ``follow_tag2``): ``follow_next`` drives a 9-bit successor lookup
       whose result indexes the second, then three multiplexers lead to
       ``follow_next``. After routing the walker lost 132.6 ps against its
       placement estimate, so a new path at or below +118.0 ps on the
       estimate would miss setup at SS unless repaired.
     - serious
     - Measured, not fixed: the kept change reads +101.1 ps on the
       placement estimate (28 levels, ``follow_next[1]`` to itself), the
       walker +112.0 ps. A shared lookup behind an and-or index read
       +16.4 ps, and handing the chain to the walker +82.6 ps with the
       walker at +89.4, and both changed the walker's fan-in. The rules
       by class then brought it to +23.5 ps. Registers that keep the
       looked-up tags as one-hot halves, so that no lookup starts with a
       decoder, and the picks by class read +114.7 ps (a completion tag to
       ``walk_next_low``, 32 levels), and +149.4 ps with the deeper
       completion queue of R32 (``follow_next_low`` to itself, 30 levels;
       runs/release-classes). The target of
       10% of the hclk period (200 ps) on the estimate is missed by every
       attempt, and release 1.0 itself read +118.0 there. Open.
     - placement of the patched RTL, three attempts (runs/ordering-eco);
       setup at SS after the ECO's repair and route in its sign-off
   * - R17
     - The proposal's bench case of eight failing requests back to back
       fails on either release if the requests are writes: a write takes
       five ingress slots, so eight arrive over more than 11 lclk cycles
       and the completions can leave no faster.
     - lesser
     - The bench's case holds eight write completions at the core and
       returns them in order two per hclk edge, first from eight sources
       and then from one, so the ingress rate plays no part.
     - the order run on release 1.0 (13 cycles, fails) and on the change
       (passes)


Release rules by class
======================

The release rules by class (the gim_proxy plan, section Tracker and ordering
table) were worked through against the requirements and the plan alone,
edge by edge, with these cases: the workload below in steady state, a
source that sends both classes, reads only and writes only, order per
source with the picks reordered, starvation of either class, error
completions, the estimate against a stalled or credit-bound link, the room
flag, timing depth, reset and scan. Reads only, writes only, order per
source, reset and the room flag were found sound.

.. list-table::
   :header-rows: 1
   :widths: 5 33 9 30 23

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R18
     - Reads and writes alternate at one request per lclk cycle, reads from
       sources 0x100 and 0x102 and writes from 0x101 and 0x103, and the core
       returns each completion 4 to 24 hclk cycles after issue. The walker
       releases one source's chain on both lanes for up to eight edges, so
       the release leaves runs of one class. A run of reads overfills the
       egress, the room flag stops both lanes, and the run of writes that
       follows leaves the egress padded. Completions leave at 0.852 to
       0.856 per lclk cycle.
     - serious
     - The release rules by class: an estimate of the egress slots from the
       release registers sets the wanted class, the walker gives lane 1 to
       a pick of the wanted class, and kept picks are ordered by class.
     - the workload run's reorder part, seeds 11 to 14 (``+reorder_seeds``),
       which fails before the change (85.230%) and passes after it at
       NUM_SRC_SLOTS 32 and 96 (100.000%); reorder seeds 0 to 59
       (runs/release-rules)
   * - R19
     - Only pick 0 can take lane 1 beside the walker, and a pick released
       there leaves its done successor to become a head, which is picked
       two edges later. The writer's chain then leaves one tag every other
       edge beside the reader's walk, and two kept read picks hold a write
       back. With the first two rules alone the same workload gives 94.463%,
       with a quarter of the edges releasing two reads and a quarter two
       writes.
     - serious
     - A pick that takes lane 1 beside the walker is followed in pick 0 by
       its done successor, from the pick's own successor registers and the
       lookup behind them, and a kept pick 1 of the wanted class goes ahead
       of a successor of the other class.
     - the same run (runs/release-rules)
   * - R20
     - The class rules break every run of walks of two, so the yield after
       eight walks never comes, and the order of the picks can keep a ready
       head of the unwanted class in pick 1 for as long as both chains
       beside it stay done.
     - moderate
     - A pick kept in slot 1 for eight edges moves to slot 0 whatever its
       class, is not moved back and takes lane 1 at the next edge.
     - not at the ports: the interface specification sets no bound on
       that wait, and a mutant that keeps the age from firing survives the
       bench (runs/release-rules)
   * - R21
     - The order of the picks needs the class wanted at the next edge. Taken
       from this edge's lane choice, it would put an adder, a compare and a
       swap of every pick register behind the ordering table's worst hclk
       paths (R13, R16).
     - moderate
     - The estimate is updated from the release registers of the last edge,
       so the wanted class at the next edge is a function of registers, and
       every new term of the rules is.
     - hclk timing at placement (runs/release-rules) and in the full run
   * - R22
     - The estimate had no width, no clip and no reset, counted a read's
       error completion, which has no data, as five slots, and dropped by
       seven at every edge that the room flag stopped, so it read zero with
       the egress full.
     - lesser
     - A 5-bit estimate that stops at 0 and 31, cleared by ``hrst``, costs an
       error completion one slot from the release error bit, and holds its
       value over a stopped edge.
     - the bench and the four-state simulation
   * - R23
     - With the wanted class switching at an estimate of zero, a walker on
       a write chain can release two writes while a read waits, so the
       egress pads two slots for an edge. At 50% reads no rate is lost.
       Mixes between 55% and 62.5% reads leave the link 1% to 3% of margin.
       At three reads in five the completion queue of 16 then stopped the
       release (R33).
     - lesser
     - None for the class switch. With the completion queue of 32 (R33)
       the proxy's rate at 55.6%, 57.1% and 60% reads comes within 0.0001
       of the bench's reference egress.
     - the mix run at ``+mix_period`` 9, 7 and 5, seeds 17 to 28 or 36
       (runs/release-mix); 62.5% is not run, since the period gives only
       shares of the form (P+1)/2P


Release picks by class
======================

The per-class picks, the trade and the pick ages (the gim_proxy plan,
section Release rules by class) were worked through against the
requirements and the plan alone, edge by edge, with these cases: twelve
sources of which six only read and six only write, sources that send both
classes, reads only, writes only, a slow egress with many done heads, a
single chain, error completions, starvation of either class, order per
source and reset. Sources that send both classes, reads only, writes only,
a single chain, error completions, order per source and reset were found
sound. R24 and R25 come from the bench.

.. list-table::
   :header-rows: 1
   :widths: 5 33 9 30 23

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R24
     - After both resets, 32 open segments. Request n is a write when n is
       odd and comes from source 0x500 + (n mod 12), at the link's rate, and
       the core reorders within a spread of 23 keys and holds 20 ready
       completions. One search over all tags gave the first ready head above
       one pointer and the highest ready head, which is a write whenever a
       write is ready, and kept picks were never replaced. With both picks
       writes and reads wanted, the walker released one source's writes two
       per edge for twelve edges. Completions leave at 0.934 per lclk cycle
       with 19.8% of the egress padded.
     - serious
     - Picks by class: a pointer per class, slot 0 takes the wanted class
       and slot 1 the other when both have a ready head, slot 1 beside a kept
       pick takes the other class, and two kept picks of the unwanted class
       trade pick 1 for a head of the wanted one.
     - the workload run's classes part, seeds 15 and 16, which fails on the
       RTL before the change (91.957%) and passes after it at NUM_SRC_SLOTS
       32 and 96 (100.000%); the four other counts of sources and core
       settings of the same workload (runs/release-classes)
   * - R25
     - A trade hands back a pick that was a first pick, so its class pointer
       already stands on it and it waits for a whole turn of the pointer. In
       the starve run's slow egress phase a write then leaves after 542 to
       817 other completions.
     - serious
     - The pointer stops just below each first pick, so a pick handed back
       is the next first pick of its class.
     - the starve run (at most 512 other completions between the time a
       completion is free and its egress)
   * - R26
     - Readers and writers whose chains stay done: the walker on a reader's
       chain, and the two picks on two writers' chains, each pick followed
       into slot 0 by its done successor. No slot ever empties, so no first
       pick is taken, and a ready write head of a fourth source is never
       picked while the three keep sending.
     - serious
     - Each pick carries its age, which passes to a successor that follows
       it into slot 0. A due pick 0 takes lane 1, and its successor is not
       kept while another head of its class is ready, so slot 1 then takes
       a first pick.
     - not at the ports: no bench run builds this case, and the interface
       specification bounds no wait
   * - R27
     - The age counted only edges in slot 1 and was reset when the class
       order moved the pick to slot 0 and back, so a pick moved every few
       edges never came due.
     - serious
     - The age moves with the pick between the slots.
     - not at the ports, as R26; the bench's bound of 512 other completions
       is the only check of a wait
   * - R28
     - A trade limited to picks above their pointer is barred whenever pick
       1 was the last first pick of its class, which is the usual case, so
       two kept picks of one class hold the other class back behind a
       chain.
     - moderate
     - The limit is dropped, because the pointer now stops below each first
       pick (R25). A pick can then be handed back more than once. Each
       trade needs both picks of one class while the other class waits, so
       the pointer of that class still moves at the next first pick that
       finds the handed-back pick in a slot. This is argued, not proved.
     - the classes workload at the five settings below and the starve run
       (runs/release-classes)
   * - R29
     - An age that grows over edges stopped by the room flag makes both
       picks due during a long hold of the egress.
     - lesser
     - The age holds over a stopped edge.
     - the starve run's egress holds
   * - R30
     - The plan left undefined a due pick, a second pick equal to the first
       and slot 1 kept with slot 0 empty.
     - lesser
     - The plan defines the due pick and the second pick. Slot 1 holds a
       pick only while slot 0 holds one, because every load fills slot 0
       first.
     - the ordering model (model/notes.rst)
   * - R31
     - The estimate adds the release registers of the last edge, so the
       wanted class lags one edge, and the settled pattern can differ from
       two reads and then three edges of a read and a write.
     - lesser
     - None. The pattern was not worked out again. The rate is measured by
       the bench instead.
     - the workload run's three rate parts
   * - R32
     - With the picks by class, the classes workload with 20 sources and a
       spread of 35, or with a spread of 60 and 40 held, still loses up to
       0.025% of the rate. The completion queue of ``gim_tx`` held eight
       completions until their headers were sent, four to six of which sit
       in its planner and beat stages, so a run of reads filled it, the
       release queue's read waited and the room flag stopped the release
       with heads ready while the link padded.
     - moderate
     - The queue held 16 completions; it now holds 32 (R33).
     - the classes workload at six settings, seeds 15 to 20, all at
       100.000% (runs/release-classes)
   * - R33
     - Three requests in five are reads, readers on sources 0x100 and 0x102
       and writers on 0x101 and 0x103, at the link's rate, and the core
       sends two ready completions at each hclk edge, drawn at random, 4 to
       24 hclk cycles after their requests. The link needs 3.4 of its 3.5
       slots per lclk cycle and the release both lanes at every edge. A due
       read in pick 0 takes lane 1 whatever the wanted class, and a fresh
       write in pick 1 is ordered against a kept read in pick 0 only at
       the next edge, so two reads leave at some edges while a write waits.
       The writes released after them waited in the completion queue of 16
       behind the reads, the queue filled by count, and the room flag
       stopped the release at 24 to 40 of 47,000 edges. Completions left at
       0.99902 to 0.99955 per lclk cycle, 0.00022 to 0.00056 below the
       reference egress.
     - serious
     - The completion queue of ``gim_tx`` holds 32 completions, and the
       stops fall to 0 to 2 edges. The release rules are unchanged: a due
       read still takes lane 1 while a write waits, and a fresh write pick
       still waits an edge beside a kept read, at up to 8,700 edges of
       47,000 that release two reads while writes are wanted. Giving lane 1
       to a write in pick 1, and a threshold on the estimate, were built
       and measured and did not bring the rate to the reference on the
       queue of 16, nor did 24 release queue entries in ``gim_trk``, which
       lie before the feed of one completion per lclk cycle
       (runs/release-mix). The queue adds about 4,800 cells. The floorplan
       reads 56.9% on the netlist that is placed, with the synthesis
       buffers removed at the floorplan as global placement removed them
       before (59.4% with them, runs layout-queue32 and floorplan-unbuffer).
       Open: hclk reads +122.5 ps at placement against the +149.4 stated
       for the ordering table.
     - the workload run's mix part, seed 17 (``+mix_seeds``), which fails on
       ac7865c (0.00050 below the reference) and passes after the change
       (0.00005); the mix run at seeds 17 to 36 at NUM_SRC_SLOTS 32 and 96
       and at half reads (runs/release-mix). The run's spread between
       seeds is about as large as its tolerance of 0.0001
