====
Runs
====

Every run started from an empty build folder with 32 source slots, on six
threads (``NUM_CORES=6``) unless its record gives another count. Timing is at the slow corner with
placement parasitics, 5% derates, the scan flops and clock gates in, and
ideal clocks up to cts-flow, so hold is the ideal-clock figure at the slow
corner there and says little before the clock tree. Overflow is the share of global routing tiles that the placer's
congestion estimate found over capacity at its last routability iteration.
Cell area counts standard cells without the macros, and utilization counts
cells, taps and macros over the core.

.. list-table::
   :header-rows: 1

   * - Run
     - RTL
     - Stage
     - lclk WNS / TNS (ps)
     - hclk WNS / TNS (ps)
     - qclk, pclk WNS (ps)
     - shift lclk WNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Cell area (um2)
     - Utilization
   * - gp-stock
     - a482288
     - 3_place
     - -230.9 / -102,134
     - -29.1 / -1,885
     - 214.4, 840.4
     - -84,545
     - 11.3
     - 1.42%
     - not routed
     - 17,340
     - 54.5%
   * - gp-untimed
     - a482288
     - 3_place
     - -435.9 / -274,674
     - -449.0 / -734,411
     - 225.5, 851.1
     - not read
     - not read
     - 2.73%
     - not routed
     - 18,117
     - 56.2%
   * - gp-late
     - eff94cf
     - stopped in global placement
     -
     -
     -
     -
     -
     -
     - not routed
     -
     -
   * - place-repair
     - eff94cf
     - 3_place
     - -2.8 / -2.8
     - -3.0 / -39.7
     - 211.9, 841.0
     - 830.4
     - 11.4
     - 1.42%
     - not routed
     - 17,654
     - 55.2%
   * - place-rework
     - 79935b1
     - 3_place
     - +0.3 / 0
     - +33.3 / 0
     - 185.1, 814.5
     - 1,040.1
     - 11.3
     - 1.57%
     - not routed
     - 14,537
     - 55.3%
   * - place-hier
     - 79935b1
     - 3_place
     - +48.3 / 0
     - +144.1 / 0
     - 243.3, 863.5
     - 828.4
     - 7.7
     - not read
     - not routed
     - 14,817
     - 56.0%
   * - place-final
     - b3ebd9d
     - 3_place
     - +48.8 / 0
     - +2.2 / 0
     - 237.9, 867.9
     - 937.9
     - 5.9
     - not read
     - not routed
     - 16,261
     - 55.0%
   * - cts-flow
     - b3ebd9d
     - 4_cts, propagated clocks
     - -46.5 / -141
     - +0.5 / 0
     - 60.0, 586.3
     - 934.5
     - -31.8 (two corners in one session)
     - 272 tracks after global route
     - routing
     - 18,521
     - 60.4%
   * - route-first
     - b3ebd9d
     - 5_1_grt, propagated clocks
     - -68.9 / -218
     - +18.2 / 0
     - -10.6, 390.0
     - 867.8
     - 29.3
     - 158 tracks after global route
     - 1,324 after 6 of 30 routing passes, stopped
     - 18,167
     - 59.5%
   * - signoff-first
     - b3ebd9d
     - 6_final, sign-off (extracted)
     - -32.1 / (all clocks -111,100)
     - -195.6 / (counted with lclk)
     - +81.4, +4,605.7
     - 925.0
     - -16.1 (FF)
     - none
     - 18 after 30 passes; 20 DRC markers
     - 17,881
     - 59.4%
   * - signoff-second
     - 950db13
     - 6_final, sign-off (extracted)
     - met at SS
     - -61.8 / (16 endpoints, all hclk)
     - met, met
     - 980.4
     - -15.1 (FF); +1.3 after the ECO
     - 5 tracks on M4
     - 3 after 30 passes; 4 DRC markers
     - 18,285
     - 59.6%
   * - signoff-third
     - 74cc166 (RTL), e159bb8
     - 6_final, sign-off (extracted)
     - met at SS
     - +15.2 (func, SS)
     - met, met
     - 811.1
     - +0.6 (FF)
     - none
     - the flow's route clean after 10 passes; the ECO's route 633 shorts
     - 19,057
     - 61.4% (global route)
   * - signoff-fourth
     - 74cc166 (RTL), 16295aa
     - 6_final, sign-off (extracted)
     - met at SS
     - -4.9 (func, SS) / (2 endpoints)
     - met, met
     - met
     - +4.2 (FF, the ECO's extraction); sign-off's hold met
     - none
     - the flow's route clean after 10 passes; the ECO's rounds 1 left; 7
       LVS shorts; DRC markers as in signoff-third
     - 19,052
     - 61.4% (global route)
   * - signoff-fifth
     - 74cc166 (RTL), 0b3e91e
     - 6_final, sign-off (extracted)
     - met at SS
     - -13.7 (func, SS) / (3 endpoints)
     - met, met
     - met
     - +4.3 (FF); sign-off's hold met
     - none
     - the ECO's rounds ended clean; 4 LVS shorts and 9 routing markers at
       two moved flops, 1 corner spacing marker from the flow's route; no
       DRC marker
     - 19,104
     - 61.5% (sign-off)
   * - signoff-sixth
     - 74cc166 (RTL), deb42b0
     - 6_final, sign-off (extracted)
     - met at SS
     - +20.1 (func, SS) / 0
     - met, met
     - met
     - +4.2 (FF); sign-off's hold met
     - none
     - none: LVS clean, no DRC or routing marker
     - 19,104
     - 61.5% (sign-off)
   * - release-1.0
     - 74cc166 (RTL), 0803a9b
     - 6_final, sign-off (extracted)
     - met at SS
     - +20.1 (func, SS) / 0
     - met, met
     - met
     - +4.2 (FF); sign-off's hold met
     - none
     - none: LVS clean, no DRC or routing marker
     - 19,104
     - 61.5% (sign-off)
   * - ordering-eco
     - v1.0 with eco/rtl.patch
     - 3_place (variant eco_rtl)
     - +79.0 / 0
     - +101.1 / 0
     - 221.6, 789.0
     - 1,020.3
     - 9.9
     - 1.46%
     - not routed
     - 17,993
     - 58.3%

   * - release-rules
     - c21a448
     - 3_place
     - +17.4 / 0
     - +61.2 / 0
     - 295.8, 821.1
     - not read
     - 9.9
     - not read
     - not routed
     - 18,005
     - 58.4%

   * - release-rules
     - c21a448 with one-hot lookups
     - 3_place
     - +8.8 / 0
     - +23.5 / 0
     - 319.1, 861.0
     - not read
     - not read
     - not read
     - not routed
     - 17,468
     - 57.1%
   * - release-classes
     - a0ece64
     - 3_place
     - +43.3 / 0
     - +114.7 / 0
     - 264.1, 795.5
     - +978.7
     - 5.9
     - not read
     - not routed
     - 17,505
     - 57.2%
   * - release-classes
     - f205f00
     - 3_place
     - +67.1 / 0
     - +149.4 / 0
     - 257.6, 867.1
     - +1,021.9
     - 5.9
     - not read
     - not routed
     - 17,772
     - 57.8%
   * - layout-rules
     - c21a448
     - stopped in the ECO's route round 3
     - not read
     - -167.9 / not read at 5_2_route; +21.2 after the ECO sessions
     - not read
     - not read
     - 5.0 at FF after the ECO sessions
     - not read
     - 1 after the route
     - not read
     - not read
   * - layout-second
     - 990de7c
     - stopped after the ECO's route round 4; rounds 1 to 4 left 161, 61, 106, 106
     - not read
     - -272.9 / not read at 5_2_route; +17.6 after the ECO sessions
     - not read
     - not read
     - 5.0 at FF after the ECO sessions
     - none at global route
     - 1 after the route
     - not read
     - not read
   * - layout-classes
     - f205f00
     - 6_final, sign-off (extracted)
     - met at SS
     - +12.971 (worst of every mode and corner) / 0
     - met, met
     - met
     - +1.981 (sign-off's, worst corner)
     - none at global route
     - none: LVS clean, no DRC or routing marker
     - 19,252.5
     - not read
   * - layout-queue32
     - 671de4d
     - 3_place
     - +99.6 / 0
     - +125.6 / 0
     - 276.3, 864.9
     - +1,074.0
     - 9.9
     - not read
     - not routed
     - 18,425
     - 59.4%
   * - floorplan-unbuffer
     - 671de4d (flow of 8516551)
     - 3_place
     - +20.9 / 0
     - +122.5 / 0
     - 258.6, 853.9
     - +939.0
     - 9.8
     - not read
     - not routed
     - 18,450
     - 59.4% (56.9% at the floorplan)
   * - layout-release-1.1
     - 671de4d (flow of 8516551)
     - stopped in detailed routing, pass 16
     - not read
     - not read
     - not read
     - not read
     - +5.0 after the hold sessions
     - none at global route
     - 15 after 16 passes
     - not read
     - not read

.. list-table:: Band densities after global placement (at most 65%) and SLVT share
   :header-rows: 1

   * - Run
     - Ingress
     - Lookup
     - Completion
     - Ordering
     - SLVT, placed
   * - gp-stock, place-repair
     - 52.7%
     - 51.3%
     - 49.6%
     - 50.2%
     - 6.3%, 6.4%
   * - gp-untimed
     - 56.6%
     - 53.8%
     - 52.1%
     - 48.0%
     - 10.7%
   * - place-rework
     - 48.5%
     - 49.2%
     - 53.4%
     - 49.5%
     - 7.5%
   * - place-final
     - 50.4%
     - 52.1%
     - 52.8%
     - 49.1%
     - 12.9%

.. list-table:: Run time in minutes
   :header-rows: 1

   * - Run
     - Synthesis
     - Floorplan
     - Global placement
     - Rest of placement
   * - gp-stock
     - 5.4
     - 1.5
     - 20.9
     - 2.7
   * - gp-untimed
     - as gp-stock
     - as gp-stock
     - 3.7
     - 4.6, repair stopped
   * - place-repair
     - 5.6
     - 1.4
     - 23.2
     - 5.4
   * - place-rework
     - 4.4
     - 1.3
     - 14.5
     - 2.6
   * - place-final
     - 6.0
     - 1.3
     - 20.8 (eight threads)
     - 6.0

The records beside this file give the reports, the diagnosis and the change
that followed each run, and cts-trial the clock tree built by hand on the
placement of gp-stock. cts-flow is the first tree built by the flow, on the
placement of place-final, with global routing after it. route-first is
the first run through detailed routing, with delay cells for hold.
signoff-first is the first ``make signoff`` from a clean checkout, through
GDS, the views, the full ``signoff run`` and the own checks; its row gives
sign-off's extracted timing (worst at SS for setup, at any corner for
hold), and runs/signoff.csv holds the figures that ``signoff run
--record`` wrote in that run. tree-trial builds the trees of the root-gate clock structure on a
placement of its own, in five variants of the trunk and the tree, judged
with ``make clock-check`` at the tree stage, and a sixth on global routes.
synth-regs finds the synthesis steps that renamed or merged registers, and
gives the rtl check of the synthesis that keeps them. signoff-second is the
full ``make signoff`` of the root-gate clock structure, with the hold ECO
and a trial of the later fixes on its routed database. eco-trial runs the
leaf split in passes on signoff-second's placement and the slew, setup and
clock-leaf repairs of the ECO on its routed database, and gives the reason
why the clock-leaf split stays out of the ECO. signoff-third is the closing
run, with the ECO in ``make final``; its timing closed, and its ECO's route
shorted the layout. signoff-fourth is the closing run with the ECO's route
in rounds over held special wiring and the estimates of the ECO's own nets;
it took the shorts from 633 to 7 and the slew misses to none, and missed
setup by 4.9 ps at SS. signoff-fifth, with each ECO session's parasitics
extracted apart, showed that the DRC markers and most routing markers of
the two runs before it were the ECO sessions' doing (they wrote their
databases after an extraction that rewrites the wires), left 4 shorts at
two flops that the ECO moved, and missed setup by 13.7 ps at SS. signoff-sixth,
with the ECO's rerouting of wires under changed cells, its SLVT swap after
the route and its round for listed nets, gave SIGNOFF PASS; part of its ECO
ran by hand while the flow was fixed, as its record says. release-1.0 is
the release: the whole ``make signoff`` from a clean checkout of 0803a9b
with an empty build folder, nothing by hand, and ``signoff run --release``
on its results; its flow repeated signoff-fourth's stages and its ECO
sessions signoff-sixth's, and its sign-off figures are signoff-sixth's to
the printed digit. ordering-eco takes release 1.1's change to the ordering
table (eco/rtl.patch on v1.0's RTL) through placement, with release 1.0's
settings, and records the ECO flow's first trials on release 1.0's final
database. release-rules records the release rules by class, judged on the
bench's reorder workload, and takes their RTL through placement.
layout-rules is the first whole flow on that RTL, which stopped in the
ECO's third route round. layout-second is the second, at f7c0ad7 from the
one-hot placement, with the clock group held firm through the tree build
and the late branches trimmed; its ECO route rounds did not converge, and
the make stopped after the last allowed round. release-classes records the
picks by class and the one-hot lookups, judged on the bench's classes
workload, and takes their RTL through placement. layout-classes takes
the RTL of f205f00 through the whole flow to SIGNOFF PASS in a working
build, part of its ECO resumed by hand. release-mix judges the completion
queue of 32 on the bench's mix workload, and layout-queue32 takes it
through placement, where the floorplan check fails. floorplan-unbuffer
removes the synthesis buffers at the floorplan, where the check then
passes, and its build goes on as layout-release-1.1, which was stopped in
detailed routing. The RTL of a482288 was synthesized with
``NUM_SRC_SLOTS`` 32 as a top parameter, which gives the same netlist
statistics as eff94cf, where 32 is the default. The die was 150 x 300 um up
to place-repair, 140 x 280 um for place-rework and place-hier, and 146 x 292
um for place-final. The picture shows the final block of release-1.0 (at this size the same
file, byte for byte, as signoff-sixth's and signoff-fifth's), with
cells and fill in blue, the macros in grey, soft blockages in orange, supply
straps in violet, pins in red, and the clock tree's buffers and gates in
orange with a line to each cell that they drive.
