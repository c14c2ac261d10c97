=====================
gim_proxy interface
=====================

gim_proxy is the Global Integrated Memory request proxy of one edge port of a
CXL 3 fabric switch. It takes GIM reads and 64-byte writes out of 256-byte link
flits on its west edge, checks and translates each one through a segment table,
issues it to the switch core on its east edge under a local tag, and returns
the completions to the link in request order per source. A management channel
writes the segment table and carries violation events, and APB holds the
credit limits and the counters. The top module has two parameters,
``NUM_SRC_SLOTS`` (32) and ``SCAN_CHAINS`` (32).


Conventions
===========

Bit 0 is the least significant bit of every field. Byte *k* of a slot, a line
or a data half occupies bits [8k+7:8k], so byte 0 is the lowest byte. A line
is 64 bytes and is addressed by byte address bits [47:6].

Every valid/ready pair transfers at a rising edge of its clock at which both
are high. The sender never waits for ready before asserting valid, and it
keeps valid and the data stable until the transfer. The core channels have no
ready signal and are governed by credits alone.

Requests are handled strictly in the order in which their header slots arrive
on the link. A request that has to wait (for a tag, a credit, a source slot or
a write-data line) holds back every later request of either class.


Ports
=====

.. list-table::
   :header-rows: 1
   :widths: 20 6 7 9 58

   * - Port
     - Dir
     - Width
     - Clock
     - Meaning
   * - ``lclk``
     - in
     - 1
     -
     - link clock, 1.0 GHz
   * - ``div_sync``
     - in
     - 1
     - lclk
     - divider phase pulse, high for one lclk cycle in every four
   * - ``rst_n``
     - in
     - 1
     - async
     - reset of the lclk, hclk and qclk domains, active low
   * - ``pclk``
     - in
     - 1
     -
     - APB clock, 100 MHz, asynchronous to lclk
   * - ``presetn``
     - in
     - 1
     - async
     - reset of the pclk domain, active low
   * - ``test_mode``
     - in
     - 1
     - static
     - root gates open and pclk bypassed, every clock tree on lclk
   * - ``scan_en``
     - in
     - 1
     - lclk
     - scan shift enable, also the test enable of every register clock gate
   * - ``scan_in``
     - in
     - 32
     - lclk
     - scan chain inputs, unconnected in the RTL
   * - ``scan_out``
     - out
     - 32
     - lclk
     - scan chain outputs, tied to 0 in the RTL and stitched in the layout
   * - ``lrx_valid``
     - in
     - 1
     - lclk
     - ingress beat valid
   * - ``lrx_ready``
     - out
     - 1
     - lclk
     - ingress beat accepted
   * - ``lrx_data``
     - in
     - 512
     - lclk
     - ingress beat, slot *s* in bits [128s+127:128s]
   * - ``lrx_last``
     - in
     - 1
     - lclk
     - last beat of a flit
   * - ``lrx_credit``
     - out
     - 1
     - lclk
     - one-cycle pulse for each ingress flit whose last beat was accepted
   * - ``ltx_valid``
     - out
     - 1
     - lclk
     - egress beat valid
   * - ``ltx_ready``
     - in
     - 1
     - lclk
     - egress beat taken
   * - ``ltx_data``
     - out
     - 512
     - lclk
     - egress beat, same slot layout as ``lrx_data``
   * - ``ltx_last``
     - out
     - 1
     - lclk
     - fourth beat of an egress flit
   * - ``ltx_credit``
     - in
     - 1
     - lclk
     - one-cycle pulse returning one egress flit credit
   * - ``hreq_valid``
     - out
     - 2
     - hclk
     - bit *h* is high when request header *h* is valid in this hclk cycle
   * - ``hreq_hdr0``, ``hreq_hdr1``
     - out
     - 34 each
     - hclk
     - request headers (`Request channel`_)
   * - ``hreq_data``
     - out
     - 1024
     - hclk
     - bits [511:0] carry the write line of header 0, bits [1023:512] that of
       header 1
   * - ``hreq_rd_credit``
     - in
     - 2
     - hclk
     - number of read request credits returned in this hclk cycle
   * - ``hreq_wr_credit``
     - in
     - 2
     - hclk
     - number of write request credits returned in this hclk cycle
   * - ``hcpl_valid``
     - in
     - 2
     - hclk
     - bit *h* is high when completion header *h* is valid in this hclk cycle
   * - ``hcpl_hdr0``, ``hcpl_hdr1``
     - in
     - 10 each
     - hclk
     - completion headers (`Completion channel`_)
   * - ``hcpl_data``
     - in
     - 1024
     - hclk
     - bits [511:0] carry the read line of completion 0, bits [1023:512] that
       of completion 1
   * - ``hcpl_rd_credit``
     - out
     - 2
     - hclk
     - number of read completion credits returned in this hclk cycle
   * - ``hcpl_wr_credit``
     - out
     - 2
     - hclk
     - number of write completion credits returned in this hclk cycle
   * - ``mgt_in_valid``
     - in
     - 1
     - qclk
     - segment write valid
   * - ``mgt_in_ready``
     - out
     - 1
     - qclk
     - segment write accepted
   * - ``mgt_in_data``
     - in
     - 64
     - qclk
     - segment write word (`Segment write word`_)
   * - ``mgt_out_valid``
     - out
     - 1
     - qclk
     - event valid
   * - ``mgt_out_ready``
     - in
     - 1
     - qclk
     - event taken
   * - ``mgt_out_data``
     - out
     - 64
     - qclk
     - event word (`Event word`_)
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``
     - in
     - 1 each
     - pclk
     - APB3 control
   * - ``apb_paddr``
     - in
     - 12
     - pclk
     - byte address, bits [1:0] ignored
   * - ``apb_pwdata``
     - in
     - 32
     - pclk
     - write data
   * - ``apb_prdata``
     - out
     - 32
     - pclk
     - read data
   * - ``apb_pready``
     - out
     - 1
     - pclk
     - high in every access phase once the pclk domain is out of reset, so
       there are no wait states in normal operation
   * - ``apb_pslverr``
     - out
     - 1
     - pclk
     - access to an unmapped address

The credit inputs and outputs of the core channels carry a count from 0 to 2.
The value 3 is not used.


Link flits
==========

A flit is four beats of four 128-bit slots. The proxy counts the beats of each
direction itself. On ingress, the first beat accepted after reset is beat 0,
the beat after an accepted beat with ``lrx_last`` high is beat 0, and every
other accepted beat advances the count by one, modulo 4.

.. list-table:: Slot use within a flit
   :header-rows: 1
   :widths: 25 75

   * - Position
     - Use
   * - beat 0, slot 0
     - flit header of the link layer, ignored on ingress, driven as zero on
       egress
   * - beat 3, slot 3
     - CRC of the link layer, ignored on ingress, driven as zero on egress
   * - every other slot
     - payload slot *p* = 4b + s - 1 for beat *b* and slot *s*, so payload
       slots 0 to 13 run from beat 0 slot 1 to beat 3 slot 2

Payload slots form one continuous stream in each direction. A request or
completion that is longer than one slot takes the next payload slots of the
stream, and it can cross beats and flits.


Ingress request header
----------------------

.. list-table::
   :header-rows: 1
   :widths: 15 20 65

   * - Bits
     - Field
     - Meaning
   * - [1:0]
     - kind
     - 00 empty, 01 read, 10 write, 11 reserved and treated as empty
   * - [13:2]
     - source
     - source port ID
   * - [25:14]
     - tag
     - originator tag
   * - [31:26]
     -
     - reserved, ignored
   * - [79:32]
     - address
     - byte address, of which bits [5:0] (slot bits [37:32]) are ignored, so
       the line is address bits [47:6], 42 bits
   * - [127:80]
     -
     - reserved, ignored

An empty or reserved slot carries nothing and is skipped. A read is its header
slot alone.


Ingress write payload
---------------------

A write header is followed by exactly four payload slots of data, whatever
their bits contain.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Payload slot
     - Line bytes
   * - header + 1
     - 0 to 15
   * - header + 2
     - 16 to 31
   * - header + 3
     - 32 to 47
   * - header + 4
     - 48 to 63

When the data continues into the next flit, the proxy waits for it. A write
enters the segment lookup once its last data slot has arrived. Every write is
a full 64-byte line. There is no byte mask.


Egress completion header
------------------------

.. list-table::
   :header-rows: 1
   :widths: 15 20 65

   * - Bits
     - Field
     - Meaning
   * - [0]
     - valid
     - 1 in every completion header
   * - [1]
     - write
     - 1 for a write completion, 0 for a read completion
   * - [2]
     - error
     - 1 for an error completion
   * - [3]
     - data
     - 1 when four data slots follow, which is only the case for a read
       completion without error
   * - [15:4]
     - destination
     - the source port ID of the request
   * - [27:16]
     - tag
     - the originator tag of the request
   * - [127:28]
     -
     - zero

A read completion without error is its header slot followed at once by four
data slots holding the line, bytes 0 to 15 first, in the layout of the
ingress write payload. A write completion is its header slot alone. Every
error completion, whether it is a read or a write and whether the proxy or the
core raised it, is its header slot alone with the data bit at 0. No line data
leaves with an error completion.

A payload slot that holds no completion is padding, and padding slots are
zero. Outside the data slots of a read completion, a slot whose bit 0 is 0 is
therefore padding.


Egress flits
------------

The proxy starts an egress flit only when it holds an egress flit credit and
has at least one completion ready. Once beat 0 has been presented,
``ltx_valid`` stays high until beat 3 has been taken. Slots for which no
completion is ready are padded instead of waiting. The data slots of a read
completion always follow its header slot without padding in between. When
they continue into the next flit, that flit needs a credit of its own, and
``ltx_valid`` stays low between the two flits until the credit is there.

Completions of one source leave in the order in which its requests arrived.
Completions of different sources can leave in any order.


Flit credits
------------

.. list-table::
   :header-rows: 1
   :widths: 14 22 64

   * - Channel
     - Counter
     - Rules
   * - ingress
     - in the link layer
     - ``lrx_credit`` pulses once for each flit whose last beat the proxy has
       accepted, in the lclk cycle after that beat. The proxy sends no
       initial credits. The link layer sizes its own allotment and resets its
       own counter with ``rst_n``, and ``lrx_ready`` carries any further
       back-pressure.
   * - egress
     - in the proxy
     - The counter is cleared by ``rst_n`` and holds up to 255 credits. The
       link layer returns its whole allotment as ``ltx_credit`` pulses after
       reset and one pulse for each flit it has passed on. One credit is
       used when beat 0 of a flit is taken. The link layer must never have
       more than 255 credits returned and unused.


Core channels
=============

The east channels run on hclk. Each carries up to two headers per hclk cycle
and one 512-bit line per header. hclk rises on the lclk edge that samples
``div_sync`` high and on every second lclk edge after it (`Clocks`_).


Request channel
---------------

.. list-table:: ``hreq_hdr0`` and ``hreq_hdr1``
   :header-rows: 1
   :widths: 15 20 65

   * - Bits
     - Field
     - Meaning
   * - [33]
     - write
     - 1 for a write, 0 for a read
   * - [32:25]
     - tag
     - local tag, 0 to 127 for reads and 128 to 255 for writes
   * - [24:0]
     - line
     - local line address (`Segment table`_)

Header 1 is valid only together with header 0, and header 0 is the older
request. Requests are issued in their arrival order across both classes. The
data half beside a write header carries the line, bytes 0 to 15 in its
lowest bits. The data half beside a read header, or beside a header that is
not valid, has no meaning and must be ignored by the core.

A read header uses one read credit and a write header one write credit. The
proxy has a counter for each class, cleared by ``rst_n``, that holds up to 255
credits. The core returns its whole allotment on ``hreq_rd_credit`` and
``hreq_wr_credit`` after reset and one credit for each request it has taken
in. The core must never have more than 255 credits of a class returned and
unused. A request whose class has no credit waits, and every later request
waits behind it. The delay between the return of a credit and its use is
free.

The core completes requests in any order and keeps no order between requests
to the same line.

Only requests that pass the segment check are issued. A request is
outstanding from the hclk edge at which it is transferred until its
completion is taken.


Completion channel
------------------

.. list-table:: ``hcpl_hdr0`` and ``hcpl_hdr1``
   :header-rows: 1
   :widths: 15 20 65

   * - Bits
     - Field
     - Meaning
   * - [9]
     - error
     - 1 for an error completion
   * - [8]
     - data
     - 1 for a read completion with its line in the data half, 0 for a write
       completion
   * - [7:0]
     - tag
     - local tag of the request

Either header can be valid alone, and the two can arrive in any order. The
data flag gives the class, so a read completion carries data = 1 even with
error = 1. For an error completion the line is ignored and the source gets a
header-only error completion.

The core holds the completion credit counters. It resets them to 8 read and
8 write credits and may send a completion only with a credit of its class.
The proxy returns one credit for every completion it has taken, dropped ones
included, of the class that the completion's data flag gives (on
``hcpl_rd_credit`` for data = 1 and on ``hcpl_wr_credit`` for data = 0). The
proxy returns the credit in the hclk cycle after it takes the completion.

The proxy keeps a vector of 256 outstanding flags, set when a request is
transferred on ``hreq`` and cleared when its completion is taken. A
completion is dropped when any of the following holds:

* its tag is not outstanding,
* data = 1 and the tag is a write tag (128 to 255),
* data = 0 and the tag is a read tag (0 to 127).

A dropped completion is not forwarded. It adds one to ``CPL_DROP_COUNT`` and
queues an event of kind 10. When both headers of one hclk cycle carry the same
tag, header 0 is taken first, so header 1 is dropped as not outstanding.
When both headers of one hclk cycle are dropped, the event of header 0 is
queued first.


Tags and buffers
----------------

The proxy has 256 local tags. Read tags 0 to 127 each own the read-data line
of the same number. A write takes one of 128 write-data lines when its header
arrives, and the line is freed when the write is issued or fails its check.
A request that fails the segment check still takes a tag of its class and
counts against the limit of that class until the egress packer has taken its
error completion. Its tag is never outstanding. A read tag returns to the free
list only after its line has been read out for egress.

A source is identified by its source port ID. Up to ``NUM_SRC_SLOTS`` sources
(32) can have requests in flight at once. A source holds its slot from the
allocation of its first request until its last completion has been handed to
the egress packer. A request from a further source waits, and every later
request waits behind it.


Write-data buffer
-----------------

The write-data buffer has 128 lines of 512 bits in eight two-clock macros
(fakeregfile_128x64). Each macro holds one 64-bit word of every line, so the
quarters of a payload are written as their slots arrive and the whole line is
read in one lclk cycle when ``gim_req`` takes the write. A write gets the
lowest free line when its header is parsed, and the next free line is always
fetched ahead.

A line is held only between ingress and issue. Requests are handled in
arrival order, so a write that waits for a write credit of the core holds
back every later request, the request queue fills and ``lrx_ready`` falls.
The lines in use are then bounded by the stages in front of the issue.

.. list-table:: Write-data lines in use at most
   :header-rows: 1
   :widths: 70 30

   * - Held by
     - Lines
   * - request queue
     - 32
   * - segment lookup pipeline and result queue
     - 5
   * - allocation register and issue queue
     - 4
   * - write waiting for the rest of its payload
     - 1
   * - line fetched ahead for the next write header
     - 1
   * - freed lines on their way back to the free map
     - 4
   * - total
     - 47

Lines 47 to 127 are therefore never allocated, whatever the credits and
limits, and the search logic for them never acts. The buffer is not meant to
absorb write-credit stalls of the core. A stall holds back the reads behind
it as well, so more parked writes would not raise the rate once the credits
return, and the link layer keeps the flits that the ingress does not accept.
Using the idle lines would take a request queue of about 113 entries, which
is 81 more entries of 74 bits in flops.

The buffer keeps its 128 lines because the block requirements specify a
128-line write-data buffer of eight two-clock 128x64 macros, as for the
read-data buffer, which needs all 128 lines, one for each read tag. Both
buffer rows then use one master and one floorplan pattern.


Segment table
=============

The table has 256 entries. Each request is looked up with segment index =
address bits [47:40], which is line bits [41:34]. The offset is line bits
[33:0].

.. list-table:: Segment table entry
   :header-rows: 1
   :widths: 15 20 65

   * - Bits
     - Field
     - Meaning
   * - [24:0]
     - base
     - local line address of the first line of the segment
   * - [29:25]
     - size
     - the segment holds 2^size lines (size 0 to 31)
   * - [41:30]
     - id
     - permitted source ID
   * - [53:42]
     - mask
     - source *S* is permitted when (S & mask) == (id & mask)
   * - [54]
     - read
     - reads permitted
   * - [55]
     - write
     - writes permitted
   * - [63:56]
     -
     - stored as zero

Each entry has a valid flag. ``rst_n`` clears every flag and a segment write
sets the flag of its entry. A request passes its check when all of these
hold:

* the entry is valid,
* offset < 2^size,
* the source is permitted,
* the class is permitted.

The local line address of a request that passes is (base + offset[24:0])
modulo 2^25. A request that fails returns an error completion in its place in
the order of its source, counts in ``VIOLATION_COUNT`` and raises a violation
event. The reason bits of the event name every failed condition, except that
an invalid entry gives only reason bit 0.

.. list-table:: Violation reason bits
   :header-rows: 1
   :widths: 15 85

   * - Bit
     - Condition
   * - 0
     - entry not valid
   * - 1
     - offset out of range
   * - 2
     - source not permitted
   * - 3
     - class not permitted


Management channel
==================

Both directions are 64-bit valid/ready channels on qclk.


Segment write word
------------------

.. list-table:: ``mgt_in_data``
   :header-rows: 1
   :widths: 15 85

   * - Bits
     - Meaning
   * - [55:0]
     - entry bits [55:0]
   * - [63:56]
     - segment index

A segment write replaces the whole entry and sets its valid flag. The proxy
accepts at most one segment write per qclk cycle. Each one takes a lookup
cycle away from the ingress, so a rewrite of all 256 entries at the full rate
runs the ingress at 75% for 1,024 lclk cycles. Writes to the same index take
effect in the order of their transfer.


Event word
----------

.. list-table:: ``mgt_out_data``
   :header-rows: 1
   :widths: 12 44 44

   * - Bits
     - Kind 01, segment violation
     - Kind 10, unexpected completion
   * - [1:0]
     - 01
     - 10
   * - [9:2]
     - number of violations merged into the event, 1 to 255
     - 1
   * - [21:10]
     - source port ID
     - zero
   * - [33:22]
     - originator tag
     - {4'b0, local tag}
   * - [37:34]
     - reason bits
     - bit 34 tag not outstanding, bit 35 class mismatch, both when both
       apply, bits 36 and 37 zero
   * - [38]
     - 1 for a write request
     - 1 when the data flag was 0
   * - [46:39]
     - segment index
     - zero
   * - [63:47]
     - line bits [16:0] of the request
     - zero

The event queue holds 8 events, counting the one presented on
``mgt_out_data``. Lookups never wait for it. A new violation is merged into
the youngest queued event when that event has kind 01, the same source and a
count below 255, and is not the event being presented. An event is being
presented from the qclk edge that puts it on ``mgt_out_data``. A violation is
queued before the next request is issued and before its own error completion
leaves. A merged event keeps the fields of its first violation and adds one
to the count. Any other violation, and every unexpected completion, needs a
new entry. When the queue is full the new event is dropped. A dropped
violation event adds its count to ``EVENT_DROP_COUNT``. A dropped event of
kind 10 adds nothing there, since ``CPL_DROP_COUNT`` has already counted the
completion.

The counts of all violation events sent plus ``EVENT_DROP_COUNT`` equal
``VIOLATION_COUNT`` whenever the proxy is idle.


APB registers
=============

.. list-table::
   :header-rows: 1
   :widths: 9 22 8 8 53

   * - Offset
     - Name
     - Access
     - Reset
     - Meaning
   * - 0x000
     - ``RD_LIMIT``
     - RW
     - 128
     - most read tags in use at once, 0 to 128
   * - 0x004
     - ``WR_LIMIT``
     - RW
     - 128
     - most write tags in use at once, 0 to 128
   * - 0x008
     - ``STATUS``
     - RO
     -
     - bit 0 is 1 when the limits in use equal the registers, bit 1 is 1 when
       the lclk domain is out of reset and reads 1 within 16 lclk plus 16
       pclk cycles after ``rst_n`` rises
   * - 0x010
     - ``REQ_COUNT``
     - RO
     - 0
     - requests taken into the segment lookup
   * - 0x014
     - ``CPL_COUNT``
     - RO
     - 0
     - completions taken by the egress packer (a read once its line has been
       read out), error completions included
   * - 0x018
     - ``VIOLATION_COUNT``
     - RO
     - 0
     - failed lookups
   * - 0x01C
     - ``EVENT_DROP_COUNT``
     - RO
     - 0
     - failed lookups lost with dropped events
   * - 0x020
     - ``CPL_DROP_COUNT``
     - RO
     - 0
     - completions dropped as unexpected

A limit write stores pwdata, or 128 when pwdata is above 128. A limit reads
back in bits [7:0] with zeros above. The lclk domain uses a copy of the
limits, which a continuous handshake between pclk and lclk refreshes, and a
write reaches it within 16 pclk cycles. A limit of 0 stops the allocation of
that class, and every later request waits behind it. A limit lowered below
the number of tags in use stops only new allocations of its class until the
number has fallen below the new limit.

The counters are 32 bits wide and wrap. They count in the lclk domain and are
cleared by ``rst_n``. The same handshake takes a snapshot of all five in one
lclk cycle, so a value read is at most 16 pclk cycles old.

Reads of other offsets return 0 with ``apb_pslverr`` high, and writes to them
are ignored with ``apb_pslverr`` high. Writes to the read-only registers are
ignored without an error. Unused register bits read as 0.


Clocks
======

.. list-table::
   :header-rows: 1
   :widths: 12 28 14 46

   * - Clock
     - Source
     - Frequency
     - Relation
   * - lclk
     - ``lclk`` pin
     - 1.0 GHz
     - reference
   * - hclk
     - lclk, every second pulse
     - 500 MHz
     - synchronous, rises with lclk, high for 500 ps
   * - qclk
     - lclk, every fourth pulse
     - 250 MHz
     - synchronous, rises with lclk, high for 500 ps
   * - pclk
     - ``pclk`` pin
     - 100 MHz
     - asynchronous

The divider is a 2-bit count that ``div_sync`` loads. On every lclk edge the
count becomes 0 when ``div_sync`` is high and advances by one otherwise. hclk
and qclk are lclk passed through one root clock gate each. The hclk gate
passes the lclk pulse of every cycle whose count is even, and the qclk gate
that of every cycle whose count is 0, so both clocks are high for the 500 ps
of the lclk pulse. hclk and qclk therefore both rise on the lclk edge that
samples ``div_sync`` high, hclk rises again two lclk edges later, and
``div_sync`` itself is high in the lclk cycle before that edge. No divider
register lies in the clock path, so the three clocks share the tree's trunk
and the gates add no more delay than the matching cell at the lclk root.

The switch clock controller sends the same ``div_sync`` to the switch core, to
the management fabric and to all 32 edge ports, so every hclk and qclk port
transfers on an edge that its partner also sees. ``div_sync`` must stay on one
phase, high in one lclk cycle out of every four. A missing pulse does no harm,
because the count keeps running. A pulse on another phase moves the divider at
once and gives one short hclk and qclk cycle, so the phase may change only
while ``rst_n`` is asserted. ``rst_n`` does not reset the divider. After
power-up its phase is unknown until the first pulse.


Resets
======

Both resets are active low. Each is asserted asynchronously and released
through a synchronizer in each domain it resets.

.. list-table::
   :header-rows: 1
   :widths: 12 18 22 48

   * - Reset
     - Domains
     - Minimum assertion
     - Kept
   * - ``rst_n``
     - lclk, hclk, qclk
     - 16 lclk cycles with lclk and ``div_sync`` running
     - divider, APB registers, segment table contents (all invalid)
   * - ``presetn``
     - pclk
     - 4 pclk cycles with pclk running
     - everything outside the pclk domain, and the limits in use by the lclk
       domain until the next copy

The 16 lclk cycles of ``rst_n`` hold four ``div_sync`` pulses. The first of
them phases a divider that is unknown after power-up or scan shift, and at
least three qclk cycles then remain in which every register of the qclk
domain takes its synchronous reset. The 4 pclk cycles of ``presetn`` let the
synchronous reset reach every pclk register and flush the two stages of each
synchronizer into the pclk domain.


Reset of the lclk, hclk and qclk domains
----------------------------------------

``rst_n`` clears the tags, the outstanding vector, the source slots, every
queue, the entry valid flags, the event queue, the counters and the credit
counters of the proxy. No transfer is taken at a clock edge at which
``rst_n`` is low. From the first edge of its own clock at which ``rst_n`` is
low, every valid, ready and credit output of the lclk, hclk and qclk ports is
low, and it stays low as the table below shows.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Port
     - After ``rst_n`` rises
   * - ``lrx_ready``
     - rises once the qclk domain is out of reset and the limits have been
       copied from the APB registers (``STATUS`` bit 0). It rises at most 16
       lclk plus 16 pclk cycles after the later release of ``rst_n`` and
       ``presetn``.
   * - ``lrx_credit``, ``ltx_valid``
     - low until the first flit is accepted or sent
   * - ``hreq_valid``
     - low until the core has returned credits and a request is ready
   * - ``hcpl_rd_credit``, ``hcpl_wr_credit``
     - zero until the first completion is taken
   * - ``mgt_in_ready``, ``mgt_out_valid``
     - low while the qclk domain is in reset

Every domain leaves reset no later than the fourth rising edge of its own
clock after ``rst_n`` rises. Credits returned on ``ltx_credit``,
``hreq_rd_credit`` or ``hreq_wr_credit`` before that edge can be lost, and
one sampled at that edge is counted.

The limits survive ``rst_n``. They are kept in the pclk domain and copied into
the lclk domain before the ingress opens. Segment writes and events that are
in flight when ``rst_n`` is asserted are lost, and every entry is invalid
after the reset.


Reset of the pclk domain
------------------------

``presetn`` resets ``RD_LIMIT`` and ``WR_LIMIT`` to 128, the counter
snapshots to 0 and the pclk side of the handshake. While it is asserted
``apb_pready``, ``apb_prdata`` and ``apb_pslverr`` are 0 and no access
completes. Traffic is not stopped. The lclk domain keeps its limits until the
handshake has copied 128 and 128 across, which happens within 16 pclk cycles
of the release. A counter read in those 16 pclk cycles can return 0. The pclk
domain leaves reset through a two-stage synchronizer, so ``apb_pready`` stays
low for up to two pclk edges after ``presetn`` rises. An access started in
that time is held in its access phase until ``apb_pready`` rises and then
completes normally, as the APB protocol allows.


Both resets
-----------

When both are asserted, each must meet its own minimum length and they can be
released in either order. The ingress opens after the later release, once the
limits (128 and 128 unless written since) have been copied. A release of
either reset in any cycle of a handshake transfer between pclk and lclk
leaves the handshake restarted, and the copy is complete within 16 pclk cycles
of the later release.


Test mode
=========

``test_mode`` high opens the hclk and qclk root gates on every lclk cycle and
feeds the pclk tree from lclk through a bypass multiplexer, so every tree runs
on lclk. Scan shift runs at
100 MHz on lclk with ``scan_en`` high. ``scan_en`` is also the test enable of
every register clock gate, so all gated clocks run during shift.

``test_mode`` may change only while ``rst_n`` and ``presetn`` are both
asserted, and both stay asserted for their minimum lengths after the change.
``scan_en`` must be low whenever ``test_mode`` is low. Functional traffic is
not defined while ``test_mode`` is high. After scan shift the state of every
register is unknown, and the reset that follows the return to functional mode
restores the state above, the divider phase included.


Performance
===========

The proxy takes one request per lclk cycle from the link and sends one
completion per lclk cycle to the link, and the write and read data move at the
full flit payload rate. It holds for any assignment of requests to sources
and any completion order of the core, except that reads that the core returns
in a run leave at the link's rate for reads. The rate is stated without
segment writes, whose cost is given under `Segment write word`_.

Request latency is counted in lclk edges from the edge that accepts the
request's last ingress beat to the hclk edge at which the request is
transferred on ``hreq``. The last beat of a read is the beat that carries its
header, and that of a write is the beat that carries its last data slot. With
no contention the latency is at most 14.


Meeting requests
================

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Requests that meet
     - Outcome
   * - A segment write and a lookup of the same entry
     - They take effect in the order in which they reach the table, and a
       lookup sees either the whole old entry or the whole new one. A
       request whose header beat is accepted 16 or more lclk cycles after the
       transfer of the segment write sees the new entry. For requests whose
       header beat was accepted earlier the order is free.
   * - Two segment writes to one index
     - The later transfer wins.
   * - Two requests of one source issued in one hclk cycle
     - Both join the order of the source, header 0 first, and their
       completions leave in that order whatever order the core returns them
       in.
   * - Two completions of one source in one hclk cycle
     - Both are forwarded, in the order of their requests.
   * - A completion and the release of its tag
     - The tag is released only after its completion, so the two cannot
       cross. The tag returns to the free list after the completion has been
       handed to egress, and for a read after its line has been read out.
   * - A completion and the reuse of its tag
     - A completion taken while the tag is free, or allocated again but not
       yet transferred on ``hreq``, is dropped. A completion taken after the
       reused tag has been transferred again completes the new request, which
       is why the core must not send a second completion for a request.
   * - A completion in the same hclk cycle as its request
     - A completion can be sent from the hclk cycle after the one in which
       its request was transferred. One taken earlier is dropped.
   * - Two completions with the same tag in one hclk cycle
     - Header 0 completes the request and header 1 is dropped.
   * - Completions of one source out of order
     - The younger one waits until every older completion of the source has
       left.
   * - A completion for a tag that is no longer outstanding
     - Dropped with its credit returned, counted in ``CPL_DROP_COUNT``,
       reported by an event of kind 10 with reason bit 34. This includes a
       completion for the tag of a request that failed its check.
   * - A completion for a tag from before ``rst_n``
     - ``rst_n`` clears the outstanding vector, so it is dropped until the
       tag is transferred again, and after that it cannot be told from the
       real one. The integration requirements rule it out.
   * - An event and a full queue
     - The event is dropped and counted as above. A violation that can merge
       into a queued event merges even when the queue is full.
   * - A violation and a completion drop in one lclk cycle
     - Both are queued if there is room, and their order in the queue is free.
   * - A write and then a read of one line
     - Both are issued in arrival order. The core keeps no order between
       them, so a source that needs the new data must wait for the write's
       completion before it sends the read.
   * - Two new sources and one free source slot
     - The older request takes the slot. The younger waits, with every later
       request, until another slot is free.
   * - A new request of a source whose slot is being freed
     - The request is counted into the slot when its tag is allocated, so the
       slot stays with the source. If the source's previous request has
       already been released, the new one heads the source's order.
   * - A limit lowered below the number of tags in use
     - Tags in use are kept. New allocations of that class stop until the
       number in use has fallen below the new limit.
   * - A limit write and the handshake copy
     - The lclk domain uses the old or the new limit until ``STATUS`` bit 0
       is 1, at most 16 pclk cycles after the write.
   * - An APB access during ``presetn``
     - It does not complete. ``apb_pready`` stays low until the pclk domain
       is out of reset, up to two pclk edges after the release.
   * - An APB access during ``rst_n`` alone
     - It completes. The limits can be written, the counters read 0 or their
       last snapshot, and ``STATUS`` bit 1 reads 0 within 16 pclk cycles of
       the assertion.
   * - A segment write during ``rst_n``
     - ``mgt_in_ready`` is low, so no write is taken. A write taken before the
       assertion is lost.
   * - Flit and request credits at reset
     - The egress and request credit counters are 0 after ``rst_n`` and fill
       from the partners' initial returns. The ingress owes no credit.
       The completion credits of the core restart at 8 and 8.
   * - A credit returned in the cycle in which one is used
     - Both are counted.
   * - A read whose line waits for egress
     - The line stays with its tag until it has been read out, so a new read
       cannot overwrite it, however long ``ltx_ready`` or ``ltx_credit`` holds
       the egress.
   * - A write that fails its check
     - Its write-data line is freed at the check, and its error completion
       keeps its place in the order of its source.


Integration requirements
========================

``rst_n`` must be asserted and released together with the resets of the link
layer flit interface and of the switch core channel ends, so that the credit
counters on both sides restart from their reset values. It may be released
only after the core has drained or discarded every request and completion of
this port from before the reset. The APB master must be in reset while
``presetn`` is asserted.

``div_sync`` must come from the clock controller that phases the switch core
and the management fabric, on the rules under `Clocks`_.

The link layer and the core must not return their initial credit allotments
before the fourth edge given under `Reset of the lclk, hclk and qclk
domains`_.
