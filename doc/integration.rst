=================
Integration notes
=================

gim_proxy is placed once at each of the 32 edge ports of the switch, as a
hard block of 147 x 294 um with its long edges facing west and east. The
link layer abuts its west edge, the switch core channels leave its east edge
across the crossbar, and the management fabric and APB reach its north edge.
Port names, formats and rules are given in the interface specification, and
the floorplan, pins and power grid in the plan.


Clocks
======

.. list-table::
   :header-rows: 1
   :widths: 14 22 64

   * - Clock
     - Pin
     - Requirement
   * - lclk
     - southwest corner
     - 1.0 GHz from the link layer. The block gates hclk and qclk from it
       with one root clock gate each and keeps the insertion delay of all
       three within the specification's 420 ps from this pin.
   * - pclk
     - north edge, with APB
     - 100 MHz, asynchronous to lclk.
   * - hclk, qclk
     - none
     - made inside the block. The east ports are timed on hclk and the
       management ports on qclk, in the phase that ``div_sync`` sets.

``div_sync`` enters beside lclk and must come from the clock controller that
also phases the switch core and the management fabric, on the rules of the
interface specification (section Clocks). Every proxy then divides in phase
with its partners, whatever the order in which resets are released.

.. list-table:: Insertion from the lclk pin and skew, routed block of run
   release-1.0, the same as signoff-sixth's (ps, functional mode)
   :header-rows: 1

   * - Corner
     - Insertion lclk / hclk / qclk
     - Skew lclk / hclk / qclk
     - lclk to hclk, to qclk
   * - SS
     - 418.9 / 413.8 / 380.0
     - 72.8 / 58.5 / 20.6
     - 67.6, 59.6
   * - TT
     - 337.1 / 328.4 / 300.8
     - 61.4 / 48.8 / 16.0
     - 57.5, 52.2
   * - FF
     - 295.3 / 283.5 / 258.6
     - 56.2 / 43.7 / 13.6
     - 55.6, 50.4

pclk has its own pin, and its tree arrives 178 to 191 ps after it at TT.
These figures rest on extracted parasitics of the routed block and on the
kit's cell views; the SRAM clock pins are estimates, because the macros have
a typical view only.

The constraints give the partner's share of each interface as its input and
output delay, counted from the mean clock arrival at the port registers. The
link layer must stay within 400 ps of lclk, the core channel ends within
1,100 ps of hclk, the management fabric within 2.0 ns of qclk and the APB
master within 4.5 ns of pclk. The clock controller must launch ``div_sync``
within 250 ps of lclk: the divider count and the root gates' enables take
it at the end of the lclk trunk, about 260 ps before the registers' mean
arrival (tree trial), so that the divided clocks leave the clock group with
lclk, and the path from the pin to the group at (50, 146) needs the rest of
the cycle.


Resets
======

``rst_n`` must be asserted and released together with the resets of the link
layer flit interface and of the switch core channel ends of this port. Before
it is released, the core must have drained or discarded every request and
completion of this port from before the reset, because the proxy reuses its
tags at once and cannot tell a late completion from a new one. lclk and
``div_sync`` must run during ``rst_n``.

``presetn`` must be asserted together with the reset of the APB master, and
pclk must run during it. A ``presetn`` alone does not stop traffic, but it
returns both credit limits to 128.

The minimum lengths of both resets, and the state of every port during and
after them, are given in the interface specification (section Resets). Note
that the ingress stays closed after ``rst_n`` while ``presetn`` is held,
because the credit limits are copied from the APB registers before it opens.


Credits at reset
================

After ``rst_n`` the proxy's egress flit counter and its two request credit
counters are 0. The link layer must then return its whole egress allotment on
``ltx_credit``, and the core its read and write request allotments on
``hreq_rd_credit`` and ``hreq_wr_credit``. Neither may start before the fourth
edge of the channel clock after the release, and a credit sampled at that edge
is counted. The core restarts its own completion credit counters at 8 read and
8 write credits. The proxy sends no initial ingress credits, so the link
layer's ingress count starts from its own buffer size.


Test mode
=========

``test_mode`` may change only while ``rst_n`` and ``presetn`` are both
asserted, and both must stay asserted for their minimum lengths after the
change. Scan shift runs at 100 MHz on lclk with ``scan_en`` high, and
``scan_en`` must be low whenever ``test_mode`` is low. In test mode the reset
synchronizers pass ``rst_n`` and ``presetn`` straight through, so the tester
drives them as ordinary inputs. A test session runs in this order:

#. Assert both resets and raise ``test_mode``.
#. Hold both resets for their minimum lengths.
#. Run the scan patterns on the 32 chains (``scan_in``, ``scan_out``).
#. Assert both resets and lower ``test_mode``.
#. Hold both resets for their minimum lengths with lclk and ``div_sync``
   running, then release them.

The divider takes its phase from ``div_sync`` during the last step.


Power
=====

The supply pins are M7 straps spread over the whole block, and the chip grid
must land on them from above, not at the edges. The block's own grid is
designed to the specification's 3% static drop per rail, measured from those
pins, so the drop of the chip grid down to them is not part of that budget.
Signals are routed on M1 to M7 only, so M8 and above are free over the
block. Sign-off's static analysis, fed at the seven M7 pins of each rail
with the bench workload's activity, read 2.00% (14.0 mV) on the worst
rail at 195.2 mW (run release-1.0, as in signoff-sixth: 1.98% on VDD and
2.00% on VSS, both at u_wdb/bank[1].ram/u_rf); the macro power is the Liberty figure and an estimate.


Hand-off views
==============

``make views`` writes the hand-off views into build/views from the routed
database, ``6_final.odb`` of the flow. ``VIEWS_STAGE`` names another stage
(``4_cts`` for an early abstract). A stage without routing gets no SPEF and
no GDS, and its timing models rest on estimated parasitics. ``make
views-check`` reads every view back and compares the timing models with the
flat block.

.. list-table::
   :header-rows: 1
   :widths: 14 30 56

   * - View
     - File
     - Made by, and what it holds
   * - GDS
     - ``gim_proxy.gds``
     - a copy of the flow's ``6_final.gds``
   * - LEF
     - ``gim_proxy.lef``
     - ``write_abstract_lef`` in scripts/views_layout.tcl, with the
       obstructions drawn again (`Abstract`_)
   * - netlist
     - ``gim_proxy.v``
     - ``write_verilog`` of the routed database without fill, tap and decap
       cells and without supply ports. It holds the 32 stitched scan chains.
   * - scan chains
     - ``gim_proxy_scan_chains.txt``
     - a copy of the flow's chain list: one row per chain with its number,
       flops, clock trees in chain order, lockup latches, wire length in um,
       and its ``scan_in`` and ``scan_out`` bits
   * - SPEF
     - ``gim_proxy_ss.spef``, ``_tt``, ``_ff``
     - ``extract_parasitics`` with the kit's OpenRCX rules. The rules hold
       one corner, so the three files are one extraction.
   * - Liberty
     - ``gim_proxy_func_ss.lib`` and the like, for func and shift at SS,
       TT and FF
     - ``write_timing_model`` in scripts/views.tcl, one session for each
       corner and mode (`Timing models`_)
   * - model clocks
     - ``gim_proxy_func_model.sdc``
     - the procedure ``gim_proxy_model_clocks``, which sets the block's own
       clocks on an instance of the functional model
   * - SDC
     - ``gim_proxy_func.sdc``, ``gim_proxy_shift.sdc``
     - the constraints of each mode for the netlist, with the reference pins
       of ``at_mean_arrival`` as chosen at SS written in

The corners are SS (0.63 V, 100 C), TT (0.70 V, 25 C) and FF (0.77 V,
0 C) of the kit's libraries, with the clock gates' views as sign-off reads
them (the ``when`` condition on GCLK removed). The block's constraints
count the port budgets from the mean clock arrival at the port registers
through ``at_mean_arrival``, a procedure of the sign-off installation that
the integrator does not have, so the hand-off SDC replaces it by one that
returns, for each clock, the reference pin it chose on the routed block at
SS, and sets the clocks propagated.


Abstract
--------

The abstract is 147 x 294 um. Its pins lie on the edges that the plan gives
them, as the following table shows, and VDD and VSS are seven M7 straps each,
from y = 1.07 to 290.80 um and 21.6 um apart, over the whole width of the
block.
Every metal from M1 to M7 is closed over the block, except for a spacing's
room around each pin shape on its own layer. The top therefore reaches the
edge pins from outside and lands its vias on the M7 straps from M8, and it
routes over the block on M8 and above only.

.. list-table::
   :header-rows: 1
   :widths: 16 16 68

   * - Edge
     - Layers
     - Pins
   * - west
     - M4, M6
     - ``lclk``, ``div_sync``, ``rst_n``, ``lrx_*``, ``ltx_*``
   * - east
     - M4, M6
     - ``hreq_*``, ``hcpl_*``
   * - north
     - M5, M7
     - ``pclk``, ``presetn``, ``test_mode``, ``scan_*``, ``mgt_*``, ``apb_*``


Timing models
-------------

Each model is written in an OpenROAD session that holds its own corner
alone. With two corners loaded, the fast model takes the slow
clock-to-output, which would hide hold misses at the top. The constraints
are read without their ``set_driving_cell`` line, because
``write_timing_model`` adds an input's driving cell to every arc of that
input, the clock pins included. The models carry no derates and no loads,
so the integrator's drivers, loads and derates apply at the top.

hclk and qclk are made inside the block, and ``write_timing_model`` gives
arcs only to a clock that is defined on a port. scripts/views.tcl therefore
reads each generated clock of the constraints, whatever cell it sits on,
and defines it a second time on the pin of its master (lclk), with its
propagation from there stopped. Its registers still take it through the
divider and their own tree, so the setup, hold and clock-to-output arcs of
every ``hreq_``, ``hcpl_`` and ``mgt_`` port are related to lclk and
contain the insertion of hclk or qclk from the lclk pin. At the top the
integrator calls ``gim_proxy_model_clocks`` with the instance, the name of
the clock that reaches its lclk pin and a prefix for the block's clocks. It
defines lclk, hclk and qclk again on that pin as generated clocks (hclk and
qclk as the constraints define them, so that both rise with an lclk edge)
and keeps each port to its own clock with false paths, because all three
reach the model through the one pin. The east ports are then timed against
hclk and the management ports against qclk at the boundary. The divider's
phase at the top is set by ``div_sync`` (section Clocks).

Each output has two clock-to-output arcs. The first is the late arc that
``write_timing_model`` writes, a table over the load built from the output
buffer's own table. The second serves hold: it is the first moved down to
the early arrival measured at the constraints' 4 fF in the same session,
and held at that value for larger loads, so that it stays early whatever
the load. OpenSTA takes the earlier of the two in hold analysis. The second
arc has ``sdf_cond : "early"``, only so that the reader keeps both, since
it drops one of two arcs that are otherwise alike.

The models have no clock tree path arcs. OpenSTA reads such an arc as a
shift of every check on its pin, although the arcs that
``write_timing_model`` writes count from the pin already: at SS it moved
the APB setup slack by -320 ps and the hold slack by +352 ps. The insertion
from each clock pin is given instead in the library's comment and here.

.. list-table:: Insertion from the clock pin, least, mean and most over the
   registers, in ps (run release-1.0's final database, as the models
   state it; the same as signoff-sixth's)
   :header-rows: 1
   :widths: 16 28 28 28

   * - Clock
     - SS
     - TT
     - FF
   * - lclk
     - 94, 351, 382
     - 79, 283, 309
     - 72, 249, 272
   * - hclk
     - 322, 351, 376
     - 255, 279, 301
     - 220, 241, 261
   * - qclk
     - 326, 337, 367
     - 260, 269, 287
     - 225, 232, 245
   * - pclk
     - 229, 240, 246
     - 178, 186, 191
     - 151, 157, 164

The least lclk figure is that of the divider count at the end of the trunk,
beside the root gates. In shift every register is on lclk, from 94 to 382
ps (mean 351) at SS and from 72 to 272 ps (mean 246) at FF. The project's
clock check, with derates and the SRAM clock pins, reads 418.9 ps for lclk
at SS; the two figures were not reconciled.

No port has a path to or from a macro, since every port path begins and
ends at a flop, so no arc rests on the macros' typical views or needs their
10% derate. These views and derates enter only the block's inner paths,
which sign-off covers. The ports without arcs are ``test_mode``, and
``scan_en`` in the functional model, which are held by case analysis, and
``apb_paddr[1:0]``, which are not used. ``rst_n`` and ``presetn`` have
setup arcs only, from the recovery checks of the reset synchronizers, since
the constraints release them without a hold check.


Model check
-----------

``make views-check`` times the netlist flat with each corner's SPEF at SS
and FF, and the model alone in a wrapper with ``gim_proxy_model_clocks``,
both in OpenROAD. Each session gives the compared ports the same bare
boundary: the port's own clock edge at the port (for hclk and qclk the edge
at the lclk pin, not at the divider's output), no drivers, derates,
uncertainty or pessimism removal, and 4 fF on outputs. The check reads the
LEF with each of the six models and fails where their pins differ, where a
pin lies off its edge or under an obstruction, where the straps do not span
the block, and where a model's setup or hold slack differs from the flat
one by more than 15 ps. The TT models are read and compared with the LEF
only. A pattern is then shifted through each of the 32 chains of the
hand-off netlist (scripts/scan_shift.sh). ``make test-views-check`` gives
the check a model whose setup arc on ``hcpl_valid[0]`` is 30 ps looser
(tests/cases/model_arc_edit.py), and passes only if the check fails on
that arc.

Every compared input agreed exactly with the flat block at both corners
and in both modes. The outputs' late arcs were up to 11.1 ps pessimistic at
SS and 5.4 ps at FF (the same in shift), because a lumped table rises with
the load faster than the routed output does, and their early arcs were
within 2.9 ps, on the early side. The table gives the functional model;
its figures come from ``make views-check`` in run release-1.0 (signoff-first's
read 11.1 and 5.6 ps, 12.3 and 5.6 in shift, and 3.6 ps early).

.. list-table:: Functional model less flat block, slack in ps at the bare
   boundary, margin 15 ps (run release-1.0's routed database)
   :header-rows: 1
   :widths: 24 8 10 14 14 14 14

   * - Port
     - Dir
     - Clock
     - SS setup
     - SS hold
     - FF setup
     - FF hold
   * - ``lrx_valid``
     - in
     - lclk
     - 0.0
     - 0.0
     - 0.0
     - 0.0
   * - ``lrx_data[0]``
     - in
     - lclk
     - 0.0
     - 0.0
     - 0.0
     - 0.0
   * - ``lrx_ready``
     - out
     - lclk
     - -9.9
     - -1.2
     - -5.3
     - -0.6
   * - ``ltx_ready``
     - in
     - lclk
     - 0.0
     - 0.0
     - 0.0
     - 0.0
   * - ``ltx_valid``
     - out
     - lclk
     - -10.3
     - -1.7
     - -5.4
     - -0.9
   * - ``ltx_data[511]``
     - out
     - lclk
     - -11.1
     - -1.6
     - -5.4
     - -0.8
   * - ``hreq_rd_credit[0]``
     - in
     - hclk
     - 0.0
     - 0.0
     - 0.0
     - 0.0
   * - ``hreq_valid[0]``
     - out
     - hclk
     - -8.3
     - -2.9
     - -4.7
     - -1.7
   * - ``hreq_data[1023]``
     - out
     - hclk
     - -10.5
     - -2.9
     - -4.6
     - -1.7
   * - ``hcpl_valid[0]``
     - in
     - hclk
     - 0.0
     - 0.0
     - 0.0
     - 0.0
   * - ``hcpl_data[1023]``
     - in
     - hclk
     - 0.0
     - 0.0
     - 0.0
     - 0.0
   * - ``hcpl_rd_credit[0]``
     - out
     - hclk
     - -9.7
     - -1.9
     - -5.3
     - -0.9
   * - ``mgt_in_valid``
     - in
     - qclk
     - 0.0
     - 0.0
     - 0.0
     - 0.0
   * - ``mgt_in_data[63]``
     - in
     - qclk
     - 0.0
     - 0.0
     - 0.0
     - 0.0
   * - ``mgt_out_valid``
     - out
     - qclk
     - -9.0
     - -2.5
     - -4.7
     - -1.1
   * - ``apb_psel``
     - in
     - pclk
     - 0.0
     - 0.0
     - 0.0
     - 0.0
   * - ``apb_paddr[2]``
     - in
     - pclk
     - 0.0
     - 0.0
     - 0.0
     - 0.0
   * - ``apb_prdata[0]``
     - out
     - pclk
     - -10.3
     - -1.9
     - -5.3
     - -0.8
   * - ``scan_in[0]``
     - in
     - lclk
     - 0.0
     - 0.0
     - 0.0
     - 0.0
   * - ``scan_out[0]``
     - out
     - lclk
     - -10.3
     - -2.0
     - -5.4
     - -0.9
