==============
gim_proxy plan
==============

gim_proxy is the Global Integrated Memory request proxy of one edge port of a
CXL 3 fabric switch. The switch has 32 edge ports and one proxy on each. The
proxy takes GIM reads and 64-byte writes out of the link flits, checks and
translates each one through a 256-entry segment table, tracks it under one of
256 local tags, issues it to the switch core and returns the completions to
the link in order per source. It is built flat on ASAP7 with a 1.0 GHz link
clock, about 50,000 placed instances and 21 SRAM macros.

The ports and registers are specified in the interface specification.


Data flow
=========

A request enters as one header slot, or a header and four payload slots, of
a 512-bit link beat. ``gim_rx`` registers the beat, parses up to four headers
from it, queues them and hands one request per lclk cycle to the lookup. A
write's payload is aligned into a 512-bit line and parked in the write-data
buffer from ingress until issue. ``gim_seg`` reads the entry, checks the
request and forms the local line address. ``gim_trk`` allocates a tag under
the class limits and writes the tag entry, and ``gim_req`` gathers two
requests into one hclk cycle of the request channel, reading the write line
from ``gim_wdb`` on the way. A request that fails its check still takes a tag
and leaves as an error completion in its place in the order of its source. A
failed write frees its write-data line in the check stage.

A completion enters on the completion channel. ``gim_cpl`` checks it against
the outstanding vector, writes read data into the read-data line that the read
tag owns, and passes accepted completions to ``gim_ord``. The ordering table
releases completions in request order per source. The tag entry is read back
from the tracker macros, and ``gim_tx`` packs the completion header and the
read line into egress beats. ``gim_tx`` plans each beat before it reads the
buffer, so each pair of read-data macros reads only the line whose quarter
that beat carries, and a hold and skid stage at the buffer output stops the
read pipeline while a beat is held on the link. A read tag, and with it its
line, returns to the free list only after ``gim_tx`` has read the line.

.. list-table:: Units
   :header-rows: 1
   :widths: 14 14 72

   * - Unit
     - Clock
     - Function
   * - ``gim_proxy``
     - all
     - top level, connects the units and the ports
   * - ``gim_clkgen``
     - lclk
     - 2-bit count loaded from ``div_sync``, one root clock gate each for
       hclk and qclk enabled from it so that both rise on one lclk edge, a
       matching cell at the lclk root, the pclk bypass multiplexer
   * - ``gim_rstgen``
     - all
     - reset synchronizers and the release sequence
   * - ``gim_rx``
     - lclk
     - beat register, slot parser, request queue, payload aligner, write-data
       line allocation
   * - ``gim_seg``
     - lclk
     - segment table macro, entry valid flags, one lookup per lclk cycle,
       check, local address, segment writes, violations
   * - ``gim_trk``
     - lclk
     - tag free lists by class and bank, class credits against the limits,
       tracker macros
   * - ``gim_wdb``
     - lclk
     - write-data buffer, eight two-clock macros, 128 lines
   * - ``gim_req``
     - lclk, hclk
     - request gearbox, request channel registers and credits
   * - ``gim_cpl``
     - hclk, lclk
     - completion channel registers, outstanding vector, drop check, gearbox,
       completion credits
   * - ``gim_ord``
     - hclk
     - ordering table, ``NUM_SRC_SLOTS`` source slots, two enqueues and two
       releases per hclk cycle
   * - ``gim_rdb``
     - lclk
     - read-data buffer, eight two-clock macros, 128 lines
   * - ``gim_tx``
     - lclk
     - flit packer for completion headers and read data
   * - ``gim_mgt``
     - qclk, lclk
     - management channel, segment write and event queues, qclk gearbox
   * - ``gim_apb``
     - pclk
     - credit limits, counter snapshots, handshake to lclk

Every SRAM, clock gate, clock multiplexer and synchronizer sits behind a
wrapper. The SRAM wrappers register the macro inputs and outputs beside the
macro, so a read requested in cycle *t* returns its data in cycle *t* + 3, and
a write in cycle *t* is seen by a read requested in cycle *t* + 1 or later.


Tracker and ordering table
==========================

.. list-table::
   :header-rows: 1
   :widths: 20 22 58

   * - Storage
     - Where
     - Contents and use
   * - tag entry
     - one 64-bit word in the tracker macro of bank tag[1:0], at address
       tag[7:2]
     - originator port ID, originator tag and source slot. Written once at
       allocation and read once at release.
   * - free lists
     - flops in ``gim_trk``
     - free tags by class and bank
   * - outstanding vector
     - 256 flops in ``gim_cpl``
     - set at issue, cleared when the completion is taken
   * - source slot
     - ``NUM_SRC_SLOTS`` entries of flops in ``gim_trk``
     - source ID, the last tag allocated to the source, the count of its
       requests allocated and not yet released, busy flag
   * - done flag and successor link
     - 256 entries of flops in ``gim_ord``
     - completion seen, next tag of the same source

The tracker has four banks of one macro each, and the bank of a tag is
tag[1:0]. Each lclk cycle has at most one allocation write and one release
read. The allocator never takes the bank that the release reads in that
cycle, so no macro sees two accesses at once, and of the other banks it takes
the one with the most free tags of the class, so that no bank runs dry while
another holds tags. With two banks the release read would fix the allocation
bank in nearly every cycle at full rate, and the banks of a class would drift
apart. Read tags 0 to 127 own the read-data lines of the
same number, so a completion always has a line. Write tags 128 to 255 carry
the write-data line allocated at ingress, which is freed at issue.

The successor link is written at enqueue, one request after the allocation of
the tag, and this is why it is kept in flops and not in the macros. A request
is counted into its source slot at allocation, and a slot is free only when
its outstanding count and its in-flight count (allocated but not yet enqueued)
are both zero. When the previous tag of the source has already been released
by the time the enqueue lands, the new tag becomes the head instead of
writing the successor link of the old one. Two enqueues per hclk cycle may
name the same source or a new one. ``gim_ord`` registers the enqueue pair
and the release room flag as they arrive from lclk and acts on them one hclk
edge later. Two releases per hclk cycle take done heads
and walk the chain where the successor is also done. A completion taken at an
edge can be walked to at that edge. With the walker empty, the head whose
successor is done is released first, and a lone head is released together
with its done successor, as is a lone follow tag. A successor left behind can be picked at the next
edge, and it fills a free lane there if it is done. At full load every stage
of the completion path moves exactly one completion per lclk cycle, so a
lane left empty while done tags wait is a slot that is never recovered. A
request whose source
has no slot and finds none free stalls allocation, and two new sources that
meet one free slot take it in arrival order.

The order of requests and completions is model-checked in Murphi (rumur)
before this RTL is written. One model holds the messages. The other follows
the ordering pipeline cycle by cycle, with allocation, gearbox staging and
enqueue as separate steps and a completion allowed in each.

Every register that holds a tag to be looked up (the walker's next tag,
the successors of both picks, the follow slot 0 successor and follow slots
0 and 2) also keeps the tag's two halves as 16-bit one-hot codes, loaded at
the same edge. The done, successor and error lookups are and-or trees of
sixteen groups of sixteen that take these codes directly, so no lookup
starts with a decoder and the index fan-out is driven from flops.

A tag left in follow slot 0 after a walk from a lone pick, or after a
follow walk, is held with its successor, read by a successor lookup of its
own two steps ahead of ``pick0_succ`` or ``follow_next``, as the walker
reads, so a chain that starts from a lone head leaves two tags at every
edge. Every other tag that enters slot 0 is not done at the next edge and
can only become a head. A follow slot takes a lane only on a done flag set
at an earlier edge, never on a completion taken at the same edge.

Release rules by class
----------------------

A read completion takes five egress slots and a write or error completion
one, and the egress sends seven per hclk cycle, so two reads at every edge
overrun the link and two writes leave it mostly padded. The egress is fed
one completion per lclk cycle, exactly the full rate, so a feed that stops
on a full egress loses those cycles for good. The release therefore mixes
the classes when both wait, except at the edges of design review R33,
where a due read pick or a kept read beside a fresh write pick leaves two
reads while a write waits. The class of a tag is tag[7].

``gim_ord`` keeps a 5-bit estimate of the slots released beyond seven per
edge. At each edge it adds the cost of the two release registers (five for a
read, one for a write or an error completion), takes off seven, stops at 0
and 31, and holds its value over an edge at which the room flag stopped the
release. ``hrst`` clears it. The release wants writes while the estimate is
above zero and reads otherwise. The class wanted at the next edge is worked
out from registers, so it does not lie behind the pick search or the
successor lookups.

Each class has a pick pointer of its own. The first pick of a class is its
first ready head above that pointer, or its lowest ready head when none lies
above, and the pointer stops just below each first pick that a slot takes,
so a pick that is handed back is the next first pick of its class. The
second pick of a class is its highest ready head. The picks are placed as
follows.

- Both pick slots empty: slot 0 takes the first pick of the class wanted
  at the next edge, or of the other class when the wanted one has no ready
  head. Slot 1 takes the first pick of the other class, or the second of
  the same class when the other class has none.
- Slot 0 kept and slot 1 empty: slot 1 takes the first pick of the class
  that slot 0 does not hold, or of the same class when the other has no
  ready head.
- Both picks kept, both of the class that is not wanted at the next edge,
  and a head of the other class ready: slot 0 takes the first pick of the
  other class, the old pick 0 moves to slot 1, and the old pick 1 is handed
  back and is a head again at the next edge. No trade is made with a due
  pick.
- The walker gives lane 1 to pick 0 when its next tag is of the class that
  is not wanted and pick 0 is of the wanted one, as it does after eight
  walks of two in a row. It keeps its own tag in lane 0 and its chain.
- A pick that takes lane 1 beside the walker is followed in pick 0 by its
  successor when that is done, so the walker and the pick each leave one
  tag of their own chain at every edge. Otherwise the successor becomes a
  head as before.
- Two picks that are both kept are ordered so that pick 0 is of the class
  wanted at the next edge, and a kept pick 1 of the wanted class goes ahead
  of a successor of the other class.
- Each pick carries its age in edges since the search took it. The age
  moves with the pick between the slots, passes to a successor that follows
  the pick into slot 0, and holds over an edge that the room flag stopped.
  A pick of age seven is due. A due pick 1 moves to slot 0, and a due pick
  0 takes lane 1 at the next edge. Its successor is then not kept while
  another head of the same class is ready, so neither the class order nor
  a chain in slot 0 holds a head back for long.
- No lane is held back for the class. A lane takes the other class, or the
  walker's next tag, when the wanted class has nothing ready, so one chain
  alone still leaves two tags per edge and a single class runs at the
  link's rate. A follow walk takes both lanes only with the walker and both
  picks empty.

With a head of each class ready, the picks therefore hold one of each, and
a wanted head that arrives while both picks hold the other class takes a
slot at the next edge, whatever the walker holds.

With both classes waiting the release settles at two reads and then a read
and a write at three edges, 28 slots in four edges, which keeps the egress
full. The estimate is open loop and counts slots, not beats, so it does not
see the flit headers or a link that takes less than seven slots per hclk
cycle. It only orders the lanes. The release room flag from ``gim_trk``
still stops both lanes when the release queue cannot take two more pairs.
``gim_tx`` holds 32 completions until their headers are sent. Its planner
and beat stages hold four to six of them at a time, and the rest hold the
completions released ahead of the link, writes queued behind reads among
them, so that at three reads in five the queue does not fill by count and
stop the release (design review R32, R33).
On the placement estimate the hclk path with the least margin runs from
the one-hot code of ``follow_next`` through two successor lookups back to
that code, at +149.4 ps (runs/release-classes, design review R16).


Memories
========

.. list-table::
   :header-rows: 1
   :widths: 18 7 20 15 22 8

   * - Use
     - Count
     - Master
     - Size (um)
     - Ports
     - mW each
   * - segment table
     - 1
     - fakeram_256x64
     - 16.72 x 42.00
     - one, lclk
     - 1
   * - tracker
     - 4
     - fakeram7_128x64
     - 16.72 x 21.60
     - one, lclk
     - 1
   * - write-data buffer
     - 8
     - fakeregfile_128x64
     - 8.36 x 33.60
     - write and read, both lclk
     - 2
   * - read-data buffer
     - 8
     - fakeregfile_128x64
     - 8.36 x 33.60
     - write and read, both lclk
     - 2

The macros take 6,640 um2 and 37 mW. A line of 512 bits is one 64-bit word in
each of the eight macros of a buffer, so each buffer moves one line per lclk
cycle in and one out, which is 1,024 bits per hclk cycle. Every pin of these
masters is on one long side, on M4. Their supply pins are M4 stripes across
the macro, and the macros obstruct M1 to M4 only.

The kit has no correct model for these masters, so the project keeps its own
behavioural models for simulation. Every macro has a typical Liberty view
only, so its paths carry a 10% derate and every figure that rests on them is
an estimate. The macro inputs need about 50 ps of hold at every corner.


Clocks and resets
=================

lclk enters at the southwest corner. hclk and qclk are lclk passed through
one root clock gate each (ICGx8DC), enabled from the 2-bit count that
``div_sync`` loads, so both rise on the same lclk edge and are high for the
500 ps of the lclk pulse. The lclk root passes through a matching cell
(BUFx12f, within 1 ps of the gate at each corner for the same load), so the
three trees start together at the end of a shared trunk. No divider register,
bypass multiplexer or matching delay lies in the clock path. The gates' test
enable is ``test_mode``, so in shift the hclk and qclk trees are the
functional trees running every cycle, and only pclk keeps a test multiplexer.

The count, the gates, the matching cell and the pclk multiplexer form the
clock group, fenced by script at (50, 146). From the pin, every register lies
on a monotone path through any point west of the core's middle and south of
its half height, so the longest pin-to-sink path there is the 435 um to the
northeast corner. Of those points the group takes the one nearest the centre
that the macro columns leave free. A trunk of three BUFx16f, one at the pin,
one halfway and one at the group, carries lclk 193 um to it on the clock
rule, whose width is the first wide entry of each layer's width table. The
group's placement is held fixed while the tree is built, since the tree
builder otherwise moves each clock gate to the middle of its sinks and
clones it for far groups of them (in run layout-rules it moved the hclk
and qclk root gates to (73.4, 146.9) and (27.1, 223.0) um). The gates and the matching
cell are also kept from resizing, and the builder treats each generated
clock as a root of its own. The
project's root balancing step then puts delay buffers ahead of the faster
roots until the midpoints of the three trees agree within half a buffer.

The budget below comes from the tree trial (runs/tree-trial), at SS with
placement parasitics, along the path to the latest lclk register.

.. list-table:: Insertion delay at SS, tree trial
   :header-rows: 1
   :widths: 60 20 20

   * - Segment
     - ps
     - to
   * - trunk, pin to the clock group, three BUFx16f over 193 um
     - 120
     - 120
   * - matching cell (root gate and root delay for hclk)
     - 22
     - 142
   * - top of the tree, root buffers and the builder's delay buffers
     - 68
     - 210
   * - five tree levels
     - 143
     - 353
   * - leaf buffer and wire to the register
     - 56
     - 409

lclk reaches 409 ps, hclk 418 and qclk 376 at SS, against the
specification's 420. Leaves whose registers lie far apart are then split
onto a copy of their buffer, which on global routes brought the tree to
386, 391 and 325 ps at SS and its worst clock-pin slew at TT from 78 to
56 ps (tree T4 of the trial). Routed and extracted, the first full run of
this structure read 399.8, 382.6 and 373.3 ps at SS and skew of at most
65.1 ps (run signoff-second). With the ordering table's registered
successors the trees grew: the closing run read 418.9, 412.3 and 379.5 ps
at SS and skew of at most 72.7 ps, after its ECO had set the divided
clocks' root delays on the extracted parasitics (run signoff-third, design
review C6). The plan's aim of 400 ps is missed by the tree levels
and the builder's delay buffers, which balance the 373 gated branches against
the ungated registers. Before the roots are balanced, a step of the
flow takes buffers in series (the builder's delay buffers, and the first
buffer below a clock gate) out of the paths to each tree's latest
registers, as long as every register below such a buffer stays within 12 ps
of the tree's earliest; on the tree of release 1.1's placement it took lclk
from 439.1 to 415.8 ps at SS with placement parasitics. Skew is 67 ps within lclk, 80 within hclk and 76
between lclk and hclk at SS, against 80, so the plan's aim of 60 ps is
missed as well. Port budgets are counted from the mean clock arrival at the
port registers, so insertion does not eat into them, but those registers
must stay within 30 ps of their mean. The project's own script measures
insertion, skew and clock-pin slew at every corner in both modes, and
``make signoff`` fails above the limits.

The divider runs through ``rst_n``, so every register of the hclk and qclk
domains takes its synchronous reset with its clock running. The reset
synchronizers assert asynchronously and release on two flops of their own
clock. In test mode they pass ``rst_n`` straight through. The reset rules
seen at the ports are given in the interface specification.


Test
====

Scan shift runs at 10 ns on lclk, with the root gates open on every cycle
and the pclk tree fed through its bypass multiplexer. ASAP7 scan flops have
no asynchronous reset, so functional registers use a synchronous reset or
none, and the few asynchronous flops of
the reset synchronizers are bypassed in test mode and left out of the chains.
Flops are swapped to scan flops and stitched by location with the project's
own odb script.

The block holds about 18,000 flops. The limit of 800 flops per chain needs at
least 23 chains, and the 32 chains hold about 563 each, which leaves room for
the largest accepted ``NUM_SRC_SLOTS``. A chain that crosses from one clock
tree to another gets a lockup latch, and no chain ends on the first stage of a
synchronizer. Clock gates are ICG cells behind a wrapper, with the test enable
tied to ``scan_en``, on registers that load rarely (source slots, free lists,
APB and management registers). The hclk and qclk trees are the same in both
modes, so only the pclk tree differs in shift, and shift hold is checked
with the capture cycle free.


Floorplan
=========

Core size
---------

The core is sized from the specification's 54% starting utilization, cells
and macros together, at a width to height ratio of 1:2. The first estimate,
about 18,000 flops and 9,000 um2 of cells, gave 120 x 240 um. The synthesis
of the reworked RTL at 32 source slots, each unit mapped alone, gives about
14,490 um2 of cells with about 19,100 flops. Scan flops add 0.073 um2 each,
about 1,390 um2 in all, and the macros take 6,641 um2, so cells and macros
come to 22,520 um2. At 54% the core needs 41,700 um2, which at 1:2 with a
1.08 um margin is a die of 146 x 292 um. The long edges face west and
east. The floorplan check reads 54.9% at the floorplan of run place-final,
with the tie cells and taps counted.

After the RTL freeze the ordering table's link path was registered and the
egress gained a two-beat queue at the link pins, for setup (runs
signoff-first), which adds about 510 um2 of cells. On the 146 um die that
would read 56.1%, just outside the floorplan check's two points, so the die
is 147 x 294 um (43,218 um2, under the outline goal of 43,300 um2 in the
specification's limits, and still 1:2), with the macros kept at their
distance from the east edge.

The closure changes R4 and R5 of the design review then gave the ordering
table registered successors for its picks and its follow slot, about 730
um2 of cells in the flow's synthesis, and the floorplan reads 57.3%. The die
stays at the outline goal, so the floorplan check's target is 56%, with the
same two points.

The figure is read on the netlist that is placed. Global placement removes
the buffers that synthesis inserts and buffers again from placed loads, so
the flow removes them at the end of the floorplan step already (the figures
above still count them). With the completion queue of 32 that the rate at
three reads in five needs (design review R33), they are 13,867 buffers and
about 1,050 um2, and the floorplan reads 56.9% without them and 59.4% with
them (runs floorplan-unbuffer, layout-queue32). After placement, with port
and repair buffers, the core is at 59.4%, and every band stays under its
density limit.


Bands
-----

The data flow sets four horizontal bands. Requests cross from west to east in
the lower half and completions from east to west above them, and the ordering
table and the slow management logic sit at the top. Macros have no pins on
their short sides, so the rows of a buffer and the two macros of a tracker
stack abut. A buffer band is then 2 + 2 x 33.6 + 2 = 71.2 um high and the
lookup band 2 + 2 x 21.6 + 2 = 47.2 um. Rounded up, the bands split the
292 um at 74, 124 and 198, and the ordering band keeps 94 um.

The macros keep their distance to the east edge from the first estimate, so
the extra 26 um of width goes to the west logic.

.. list-table:: Regions (x and y in um, origin at the southwest corner)
   :header-rows: 1
   :widths: 14 14 16 56

   * - Band
     - x
     - y
     - Contents
   * - ingress
     - 0 to 56
     - 0 to 74
     - ``lrx`` registers, slot parser, request queue, payload aligner
   * - ingress
     - 56 to 118
     - 0 to 74
     - write-data buffer, two rows of four macros
   * - ingress
     - 118 to 146
     - 0 to 74
     - request gearbox and ``hreq`` registers
   * - lookup
     - 0 to 46
     - 74 to 124
     - ``ltx`` registers, flit packer
   * - lookup
     - 46 to 70
     - 74 to 124
     - segment macro and its pin channel
   * - lookup
     - 70 to 131
     - 74 to 124
     - tracker stacks and, between them, the lookup and tracker logic
   * - lookup
     - 131 to 146
     - 74 to 124
     - ``hreq`` registers continued
   * - completion
     - 0 to 56
     - 124 to 198
     - packer staging
   * - completion
     - 56 to 118
     - 124 to 198
     - read-data buffer, as the write-data buffer
   * - completion
     - 118 to 146
     - 124 to 198
     - ``hcpl`` registers, gearbox, outstanding vector
   * - ordering
     - 0 to 48
     - 198 to 292
     - management and APB logic
   * - ordering
     - 48 to 138
     - 198 to 292
     - ordering table
   * - ordering
     - 138 to 146
     - 198 to 292
     - ``hcpl`` registers continued

The regions guide the macro and pin placement, and the logic is not fenced.
Counted unit by unit from a synthesis that keeps the hierarchy, the ordering
band would be about 49% full and the lookup band about 90%, because the
tracker and lookup logic is larger than its region. Left free, the placer
spreads it, and after global placement the bands measure 50.4% (ingress),
52.1% (lookup), 52.8% (completion) and 49.1% (ordering) in run place-final.
The floorplan check allows 65% in every band.


Macros and pin channels
-----------------------

Every macro pin channel holds the wrapper's input and output registers and
about five hold buffers per registered input. Its width is the cell area of
the macros that face it, at the 65% density limit, spread over the length of
the pins, plus the kit's 2 um halo on each side.

.. list-table:: Channel widths
   :header-rows: 1
   :widths: 24 18 18 18 22

   * - Channel
     - Registers
     - Hold buffers
     - Cells (um2)
     - Width (um)
   * - facing pair of buffer macros, 33.6 um long
     - 2 x 145
     - 2 x 400
     - 152
     - 7.0 + 4 = 11
   * - facing pair of tracker stacks, 43.2 um long
     - 4 x 138
     - 4 x 365
     - 286
     - 10.2 + 4 = 14
   * - segment macro, one side, 42 um long
     - 139
     - 370
     - 72
     - 2.6 + 2 = 5

A registered input costs one scan flop of 0.36 um2 and five hold buffers
(HB1xp67) of 0.058 um2. A buffer macro registers 80 inputs (write enable and
address, 64 data bits, read enable and address, with the write mask tied)
and its 64 outputs. A tracker macro registers 73 inputs and the segment macro
74.

In each buffer row, macros 0 and 2 are mirrored (MY) so that their pins face
east, and macros 1 and 3 stay in R0 with their pins facing west. Each facing
pair shares an 11 um channel, and the backs of the two pairs are 2 um apart. A
row is 2 + 4 x 8.36 + 2 x 11 + 2 + 2 = 61.4 um wide and fits the 62 um between
the ingress and ``hreq`` regions, from x 58.

In the lookup band the segment macro stands in R0 at x 51, its pins facing
west into its channel beside the ``ltx`` region, close to the request queue.
Tracker stack A (banks 0 and 1, mirrored, pins east) stands at x 69.7 and
stack B (banks 2 and 3, R0, pins west) at x 112.4. The 26 um between them
holds the shared pin channel of 14 um and 12 um of lookup and tracker logic.
The clock group stands west of the read-data buffer at (50, 146), in the
packer staging logic of the completion band (`Clocks and resets`_).

Soft blockages keep logic out of the channel mouths, where the registers of
neighbouring macros would otherwise crowd the pins. The floorplan script
finds every macro by its master and its unit and places it from these
figures.


Pins
----

.. list-table:: Pins per edge
   :header-rows: 1
   :widths: 12 26 10 16 14 22

   * - Edge
     - Ports
     - Pins
     - Span (um)
     - Layers
     - Pitch per layer
   * - west
     - ``lclk``, ``div_sync``, ``rst_n`` at the corner, then ``lrx_`` and
       ``ltx_`` upwards
     - 1,035
     - 120, lower half
     - M4, M6
     - 0.232 um, 4.8 M4 or 3.6 M6 tracks
   * - east
     - ``hreq_`` on the lower half, ``hcpl_`` on the upper half
     - 2,148
     - 240
     - M4, M6
     - 0.223 um, 4.7 M4 or 3.5 M6 tracks
   * - north
     - ``apb_``, ``pclk``, ``presetn`` to the west, ``mgt_`` in the middle,
       scan and test ports to the east
     - 281
     - 120
     - M5, M7
     - 0.85 um, 17.8 M5 or 13.3 M7 tracks

The pitches follow from the kit's technology LEF, where M4 and M5 have a
48 nm track pitch and M6 and M7 64 nm. Each edge spreads its pins evenly over
both layers. The east edge is the busiest, with a pin every 3.5 tracks of M6.
The pin order follows the bit groups of each bus, so that every register
column lines up with its pins. No signal is routed above M7.


Power grid
==========

The grid is designed for the specification's 3% static drop on each rail at
the workload's power. The block is flat, so it takes the whole budget, which
at the SS supply of 0.63 V is 18.9 mV for VDD and 18.9 mV for VSS.

M1 and M2 carry the cell rails. M5 straps run vertically and M6 straps
horizontally, and M5 straps over every macro reach its M4 supply stripes. The
supply pins of the block are straps of M7 spread over the whole block, where
the integrator's grid lands on them from above. Feeding the grid only from the
edges fails, because a strap across the 146 um block carries the current of a
whole row. The drop along a strap fed at both ends is J x p x r x L^2 / 8,
where J is the current per um2, p the strap pitch, r the strap resistance per
um and L the distance between feeds. With the 37 mW of macros spread evenly
(J = 1.5e-6 A/um2), M6 straps of 0.288 um (1.32 ohm per um) at 5.4 um pitch
fed from both side edges already drop 1.5e-6 x 5.4 x 1.32 x 140^2 / 8 = 26 mV,
which is 4.2% before any logic.

The buffer bands set the pitch. Each draws 16 mW over about 61 x 71 um,
which at 0.63 V is J = 5.8e-6 A/um2, nearly three times the block average.
With M7 feeding points, L for an M6 strap is the pitch p7 of the M7 straps.
Allowing a third of the budget (6.3 mV) for the M6 level gives p7 at most
35 um. The plan uses M7 strap pairs at 10.8 um, where the macros drop 0.6 mV
on M6, so that the M6 level still holds a total current ten times that of
the macros, (35 / 10.8)^2, while the logic power is unknown.

.. list-table:: Grid
   :header-rows: 1
   :widths: 20 18 16 46

   * - Layer
     - Width (um)
     - Pitch (um)
     - Drop in a buffer band from the macros
   * - M1, M2 rails
     - 0.018
     - 0.54
     - carry logic current only
   * - M5 straps
     - 0.12
     - 5.4
     - 0.4 mV between M6 straps
   * - M5 over macros
     - 0.12
     - 2.16
     - at least three straps of each net over a buffer macro
   * - M6 straps
     - 0.288
     - 5.4
     - 0.6 mV between M7 straps
   * - M7 straps, supply pins
     - set by the grid script
     - 10.8
     - fed from above along their length

The M1 and M2 rails (27.9 ohm per um together) are fed by an M5 strap every
5.4 um. A third of the budget on the rails allows a logic current of
1.1e-4 A/um2, about 20 times the macro current of a buffer band. The last third
of the budget is kept for the vias.

The resistances come from the layer values of the kit's platform settings,
per um at minimum width: M1 70.4 ohm, M2 46.2 ohm, M5 19.3 ohm and M6
11.9 ohm. The logic power is not known until the workload's activity exists,
so the static IR analysis with that activity and with sources only on the
declared M7 pins is the check.


Timing
======

Each mode is timed at SS (0.63 V, 100 C), TT and FF, with 5% derates on cells
and nets and 10% on the macros, which have typical views only. Setup
uncertainty is 3% of each period (30 ps on lclk, 60 ps on hclk, 120 ps on
qclk, 300 ps on pclk) and hold uncertainty 10 ps.

lclk, hclk and qclk are timed as one synchronous family. Their paths get the
real distance between edges, one lclk cycle at worst, with no multicycle path.
The tracker and segment macros run at link rate for two accesses per hclk
cycle, so their paths and the gearboxes get one lclk cycle. pclk crosses only
through synchronizers and the handshake. Those paths carry ``set_max_delay``
of one lclk period with ``-ignore_clock_latency`` and ``set_false_path
-hold``, because the handshake holds the data stable for at least two cycles
of the receiving clock.

.. list-table:: Port budgets, functional mode, from the mean clock arrival
   :header-rows: 1
   :widths: 30 20 15 35

   * - Ports
     - Edge
     - Clock
     - Input and output delay
   * - ``lrx_``, ``ltx_``
     - west
     - lclk
     - 400 ps
   * - ``div_sync``
     - west
     - lclk
     - 250 ps (input); the count and the root gates' enables take it at
       the trunk's end
   * - ``hreq_``, ``hcpl_``
     - east
     - hclk
     - 1,100 ps
   * - ``mgt_``
     - north
     - qclk
     - 2.0 ns
   * - ``apb_``
     - north
     - pclk
     - 4.5 ns

There are two modes. ``func`` has ``test_mode`` at 0 and the four clocks
above. ``shift`` has ``test_mode`` at 1 and every register on lclk at 10 ns.
It leaves ``scan_en`` free, with no case analysis on it, so the capture paths
are also timed for hold at every corner, and it carries none of the pclk
exceptions of ``func``, because pclk is lclk in that mode. Every exception has
its reason written beside it in the constraints. A report lists every lclk,
hclk and qclk crossing with its launch and capture edges and its slack, and
every exception with its reason.


Performance
===========

Latency
-------

The specification limits the request latency to 14 lclk cycles without
contention. The plan takes 11.

.. list-table:: Request latency plan, lclk cycles after the last ingress beat
   :header-rows: 1
   :widths: 70 30

   * - Stage
     - Cycles
   * - slot parse
     - 1
   * - request queue
     - 1
   * - segment macro address and output registers
     - 2
   * - check and address add
     - 1
   * - tag allocation
     - 1
   * - tracker write and gearbox staging
     - 1
   * - wait for the hclk edge
     - up to 2
   * - hclk output register
     - 2
   * - total
     - 11

The payload read from ``gim_wdb`` overlaps the lookup and starts at least one
cycle after the last write of its line.


Throughput
----------

A flit carries 14 payload slots in four lclk cycles, which is 3.5 slots per
cycle. A read takes one slot on ingress and five on egress, and a write takes
five on ingress and one on egress. The rate that binds in each direction is
therefore the lower of one access per lclk cycle and the link's slot rate.

.. list-table:: Sustained rates, accesses per lclk cycle
   :header-rows: 1
   :widths: 22 26 26 26

   * - Mix
     - Link slots per access
     - Link capacity
     - Binding rate
   * - 50% reads
     - 3 each way
     - 1.17 each way
     - 1.0, the proxy
   * - 60% reads
     - 2.6 in, 3.4 out
     - 1.35 in, 1.03 out
     - 1.0, the proxy
   * - writes only
     - 5 in, 1 out
     - 0.7 in
     - 0.7, the link
   * - reads only
     - 1 in, 5 out
     - 0.7 out
     - 0.7, the link

Write and read data move at the full flit payload rate in the phases where
the link binds. The rate of one access per lclk cycle holds for any
assignment of requests to sources and any completion order of the core,
except that reads that the core returns in a run leave at the link's rate
for reads. At 50% reads two completions per hclk cycle need six of the
seven egress slots on average, but only if each edge releases a read and a
write. Where each source sends one class, the chains of the sources are
runs of one class, and a walk of two reads per edge would fill the release
queue and the egress with reads while the writes wait and then leave the
egress padded behind them. The release rules by class (section Tracker and
ordering table) keep the two classes mixed. At three reads in five the
egress has 3% of margin and the release none, so an edge that the room flag
stops is lost for good; the completion queue of 32 in ``gim_tx`` keeps the
flag up there (design review R33).

Tags and credits hold these rates. At one access per lclk cycle with half of
them reads, 128 read tags cover a round trip of 256 lclk cycles, and the bank
choice keeps all four banks of a class in use. The core
starts with 8 completion credits of each class. At the read-only rate of 0.7
completions per lclk cycle, which is 1.4 per hclk cycle, 8 credits cover a
credit loop of 5.7 hclk cycles, so the proxy returns each credit in the hclk
cycle after it takes the completion.

A segment write takes one lookup cycle, at most one per qclk cycle. A rewrite
of the whole table, 256 writes at the full rate, therefore runs the ingress at
75% for 1,024 lclk cycles. The throughput figure is measured without segment
writes.


Verification
============

A behavioural reference model, written from the interface specification,
feeds the scoreboard of the self-checking top-level testbench, which is
written by someone other than the author of the RTL. The testbench has twelve
runs.

.. list-table:: Testbench runs
   :header-rows: 1
   :widths: 26 74

   * - Run
     - Covers
   * - ``+test=workload``
     - sustained 50% mix at saturation, then writes only and reads only,
       then the reorder workload (reads and writes alternating, readers and
       writers on separate sources, completions out of order) and the
       classes workload (twelve sources in turn, six that only read and six
       that only write, a core that reorders within a spread of 23 and holds
       20 completions), then the mix workload (three reads in five, readers
       and writers on separate sources, the completion rate held within
       0.0001 of a reference egress in the bench, outside the figure),
       ``FIGURE throughput_pct`` as the lowest measured
       rate against the binding rate, floored to three decimals, activity
       for power
   * - ``+test=latency``
     - isolated reads and writes, ``FIGURE req_latency_cycles``
   * - ``+test=order``
     - random completion order across many sources, the slot reuse case in
       every cycle from 3 before to 4 after the next allocation, slot
       exhaustion, two new sources with one free slot, the Murphi
       counterexamples
   * - ``+test=violation``
     - violations in mid-traffic, 129 failing writes followed by a permitted
       one, a violation stream from one source while others run, event counts
       against failed lookups
   * - ``+test=starve``
     - credit starvation of each class on both channels, read-only traffic
       with egress held for 200 cycles, a write and a read of one line without
       write credit
   * - ``+test=reset_link``
     - ``rst_n`` alone in mid-traffic with the partners reset with it, an
       access in the first cycle after, completions for free tags and for
       write tags, limits kept over ``rst_n``
   * - ``+test=reset_apb``
     - ``presetn`` alone in mid-traffic and in mid-access, limits back to
       128, the first APB access after
   * - ``+test=reset_both``
     - both resets at minimum length from a random state, in each cycle of a
       handshake transfer, the first access after, the first lookup after
       reset
   * - ``+test=phase``
     - partner dividers on ``div_sync`` with ``rst_n`` released on even and
       odd lclk edges, every east and management transfer on a partner edge
   * - ``+test=errors``
     - error completion format, drop rules and events, ``CPL_DROP_COUNT``
   * - ``+test=mgmt``
     - 50% mix at saturation with segment writes at the full qclk rate, the
       throughput and the longest wait of a segment write
   * - ``+test=roundtrip``
     - a 200-cycle core round trip, bank balance, rate held

The workload run takes seeds 34, 16 and 38, reorder seeds 11 to 14, classes
seeds 15 and 16 and mix seed 17, and
the runs other than the first two take seeds 1 to 10 in table order.

Outside the testbench, ``make model`` runs the two Murphi models, and the
project's own scripts run a four-state simulation in Icarus and a scan shift
simulation. The four-state simulation shows no unknown control output after
reset, both divided clocks rising on the same lclk edge after reset and
after scan shift, and traffic after scan shift, on the RTL and on a
netlist. The scan simulation shifts a
pattern through every chain.


Sizing
======

``NUM_SRC_SLOTS`` is the sizing parameter. It was planned at 64, any value
from 32 to 96 is accepted, and it is set from synthesis to bring the placed
instances nearest to 50,000. The first synthesis at 64 slots gave 132,445
cells and 21,805 flops, and a slot costs about 120 cells in the tracker, so
no setting comes near 50,000 and the lowest, 32, is taken. The count is
recorded against the setting below (synthesis with the hierarchy kept, which
maps each unit alone, and the flat synthesis and placement of the flow).

.. list-table::
   :header-rows: 1
   :widths: 16 14 18 18 34

   * - RTL
     - Slots
     - Cells (kept hierarchy)
     - Flops
     - Flat synthesis, placed
   * - first synthesis
     - 64
     - 132,445
     - 21,805
     - 127,604, 130,363 placed (run gp-stock, at 32 slots)
   * - reworked units
     - 32
     - 97,462
     - 18,850
     - 94,116, 103,378 placed (run place-rework)
   * - release lanes filled
     - 32
     - 115,221
     - about 19,100
     - 121,498 placed (run place-final, hierarchy kept)

The rework kept the function and cut the flit packer from 33,087 to 6,333
cells. Filling both release lanes of the ordering table for full egress
rate then added about 17,600 cells. The largest unit is the ordering table,
about 53,700 cells, whose 256 done flags and successor links are read by two release
lanes and written by two enqueues in every hclk cycle. The block is about
twice the planned instance count, so the core is sized from the synthesis
and not from the plan's estimate.


RTL freeze
==========

The RTL is frozen at commit b3ebd9d. A later change to rtl/ needs a reason
from a timing or sign-off report, a review finding or a failing test, and
its commit names that reason. The figures below are taken at the freeze
from the flow's synthesis and floorplan.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Figure
     - Value
   * - synthesized standard cells
     - 115,200 cells, 14,660 um2
   * - macros (21)
     - 6,641 um2
   * - cells after the scan swap, with taps
     - 123,645 cells, 16,217 um2
   * - core
     - 143.84 x 289.84 um, 41,691 um2
   * - die
     - 146 x 292 um, 42,632 um2
   * - utilization at the floorplan
     - 54.8%

The core and die hold for every later run and are the outline that the
integration notes give.
