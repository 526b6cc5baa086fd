========================
Routing and the bank row
========================

Routing runs the flow's global route with its repair, detailed route with antenna repair and
filler cells, and then the ECO stage (``flow/eco.tcl``) on the extracted layout. Signals route on
M2 to M7. The runs are those of the clock tree record, and the figures come from the global route
log (``5_1_grt.log``), the router's log and the ECO report (``5_4_eco.rpt``).

Global route
============

The first layout (run b1, stock reserve of 25% on every layer) ended its global route with 125
gcell edges over the adjusted capacity, 113 of them on M6::

   [INFO GRT-9038] Overflow of the first routes: 61622 tracks on 22465 gcell edges
   M6              788515        295212           37.44%             2 /  0 / 113
   [INFO GRT-9011] Tightest area (182.4, 17.1) (184.7, 19.4) um: 103% of what detailed routing can fill

The edges lay in the channels between bank pairs and in the strip under the bank row. The banks
block M1 to M4, so every signal that crosses the row does so on M6, and at the channel mouths the
demand ran two or three tracks over. The router closed that layout in six passes with no
violation left, so the reserve on the upper layers was more than the router needs. From b2
``flow/route_setup.tcl`` keeps 25% on M2 to M4 and 10% on M5 to M7, which left 8 edges, each
one track over, at the pin edges of banks 4 and 5 below y = 2.3 um.

Those edges are set by what crosses the bank row, not by the reserve. We counted the wires that
cross x = 210 um (over bank 5) in the routed layout of b2: 359 on M6 between y = 2.2 and 39 um,
and 96 more in the strip under the row. Of the 454 nets, 187 are repair buffer chains, 119 are
outputs of the read capture registers (``u_bank_ctrl.pin_data``), 27 are read data of bank 5
going west, and the IFFT port buffers sit in channel 2, 100 um from their pins::

   ifft_data[24]: output648/Y@(183.1,2.7) PORT ifft_data[24]

Three tries on the routed database of b3 changed nothing: a fresh global route with 100
iterations left 9 edges, 20% on M2 to M4 left 10, and M2 to M4 blocked under the bank row left 15.
Later placements moved the worst spot. On b9 the last global route ends with 46 edges, 30 of them
in the DFT corner (x = 60 to 85 um, y = 110 to 125 um), where the horizontal capacity of a gcell is
15 tracks and the demand 16 to 18. The fix for both spots lies in placement: the read chain and
the output registers where the plan puts them, and a lower density in the DFT corner.

Detailed route, antennas and fill
=================================

Every run routed with no violation left, in 8 to 10 s on 8 threads::

   [INFO DRT-0199]   Number of violations = 1664.     (b1, first pass)
   [INFO DRT-0199]   Number of violations = 0.
   [INFO ANT-0002] Found 0 net violations.

The kit's technology LEF has no antenna rules, so the antenna repair and check find nothing to
do. Filler cells fill every row. The GDS is merged by KLayout, with the SRAMs left as empty cells.

ECO
===

The first checks by the sign-off command found two faults on routed layouts:

* b2: ``ifft_ready`` met an inverter at the port (placement repair had replaced its buffer).
  ``flow/cts_setup.tcl`` now buffers every port whose first cell is not a buffer and keeps the
  buffer with dont_touch. On b9 that took 189 ports.
* b5: 47 pins of the ``scan_en`` tree over the library's 320 ps slew limit at the slow corner,
  the worst 396 ps. The functional constraints hold ``scan_en`` at 0, so the flow's repairs never
  saw that tree. The tree is now repaired after the clock tree with the constant lifted and 20% of
  each limit kept in hand, and the ECO counts slew and load with ``scan_en`` free.

The ECO repairs on the extracted layout until setup slack is at least ``ECO_SETUP_MARGIN`` (0 ps)
and hold slack at least ``ECO_HOLD_MARGIN`` (2 ps), with no slew or load violation, for three
rounds at most. Two faults of the ECO itself showed in its own runs:

* b7: it set no barred cells, so its hold repair used 269 of the kit's HB1xp67 and HB2xp67,
  which the flow bars. The ECO now takes the flow's barred list.
* b8: it ran the hold repair in every round, which padded ends that met hold narrowly with 221
  buffers although no end missed. It now repairs setup or hold only where they miss.

On b9 the round only mends the ``scan_en`` tree::

   round      setup_ps    hold_ps   slew    cap
   start         13.87       8.44     13      0
   round 1       13.87       8.44      0      0

The repair path was also run on a copy of the routed database of b9 in a scratch work folder,
with the margins raised to 25 ps of setup and 12 ps of hold. One round resized 96 cells, added
2,540 hold buffers, routed them with no violation left, and ended at +25.02 ps and +14.47 ps.

.. list-table::
   :header-rows: 1

   * - Run
     - Global route overflow (edges)
     - Router violations
     - Setup WNS (ps)
     - Hold WNS (ps)
     - Sign-off checks
   * - b1
     - 125
     - 0
     - not extracted
     - not extracted
     - not run
   * - b2
     - 8
     - 0
     - +15.0 (sign-off)
     - +9.4 (sign-off)
     - slack and clocks pass, electrical fails on ``ifft_ready``
   * - b5
     - 25
     - 0
     - +11.2
     - +8.9
     - slack and clocks pass, electrical fails on 47 ``scan_en`` pins
   * - b9
     - 46
     - 0
     - +13.87
     - +8.44
     - slack, electrical and clocks pass

The slacks of b5 and b9 are the ECO's, on the layout tool's extraction with both corners and 5%
OCV. Those of b2 come from the sign-off command. Its checks ``slack``, ``electrical`` and
``clocks`` (``signoff run --only slack,electrical,clocks`` on a copy of the configuration that
names the run's files) gave for b9::

   PASS  electrical   13 of 13 items passed, 324 s
   PASS  slack        36 of 36 items passed, 326 s
   PASS  clocks       16 of 16 items passed, 1400 s
   figures: period_ns=0.74 setup_slack_ns=0.019032 hold_slack_ns=0.008745

with a port skew of 19.1 ps and a clock skew of 61.5 ps. On b5 they read +15.3 ps and +9.5 ps.
On the final DEF of b9 the project's own scripts give 23.1% SLVT cells (``scripts/slvt_share.py``)
and 63.4% utilisation (``scripts/utilisation.py``, whose 62% target is taken on the placed DEF at
freeze).

Overflow at the DFT corner
=========================

On b10 (``make final`` on commit ``5fc84c8``) the last global route left 36 gcell edges over
the adjusted capacity. The congestion report places 25 of them north-west, between x = 20 and
80 um and y = 100 and 160 um, where the DFT lane strip, the capture channel between the two DFT
buffers and the west pins meet, and 5 at the bank row near x = 200 um::

   [INFO GRT-9010] 36 gcell edges exceed the adjusted capacity by 36 tracks; all have free tracks.

b11 takes four changes, each against a cause in the placement of that corner:

* The placer filled the DFT lane strip and the capture channel well above the 60% that the
  channel width was derived for. ``flow/slices.tcl`` now puts partial blockages over them (55%
  on the strip, 60% on the channel) for global placement, and ``flow/release_blockages.tcl``
  removes them before legalisation, since the sliced registers under them would fail the
  placement check.
* Both DFT buffers are written with the same word, so the 256 write-data wires cross the
  channel at the heights of the ``wd_in`` pins, where the capture bands also stood. The bands
  now skip those rows, and ``flow/floorplan.py`` counts the write path's registers and selects in
  the channel width. The outline did not change.
* The scheduler and encoder pins were packed by the pin placer into the height of the lane
  strip, and their wires crossed its rows on the way east. ``flow/pins.tcl`` now spreads them
  evenly over the west edge, clear of the strip and of the lanes' bit slices.
* The read capture registers and the output FIFO were left to the placer. ``flow/slices.tcl``
  now sets each capture bit beside its bank's ``rd_out`` pin, and each FIFO bit in its own band
  of the east channel, so that the read path runs east at the heights of its pins.

The repairs at global route also reroute only the nets that they touched, which left the
earlier route's congestion in place. ``flow/reroute.tcl`` routes the repaired layout again in
full before detailed routing::

   [INFO GRT-9010] 1 gcell edges exceed the adjusted capacity by 1 tracks; all have free tracks.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit or change
     - Overflow (edges)
     - Placed WNS, ideal clocks (ps)
     - Routed setup WNS (ps)
     - Routed hold WNS (ps)
     - Router violations
   * - b10
     - ``5fc84c8``
     - 36
     - +24.40
     - +13.77 after one ECO round for 89 slew misses
     - +7.02
     - 0
   * - b11
     - b10 with the four fixes and the full reroute
     - 1
     - +13.06
     - +12.64, no ECO round needed
     - +8.99
     - 0

Both runs are ``make final NUM_CORES=8`` and took about three minutes each. The routed slacks
are those of the final report (``6_final_timing.rpt``). The remaining edge
lies at the bank row (x = 190.4 um, y = 8.6 um) with one track over on M2 to M7 combined, and
the detailed router closed it. Placed setup slack fell by 11 ps with ideal clocks, and the routed
slack is about the same. The routed
netlist of b11 was proved equal to the RTL (``make equivalence``), and the scan shift
simulation passed on every chain.

What failed or went unchecked
=============================

* Global route ends with overflow in every run, so the stage does not meet the rule of no
  overflow before detailed routing. On b11 one edge is left, one track over. The detailed router
  closed each layout regardless.
* The flow's own IR report (vectorless power, the platform's sources) read 12.9% on VDD for b2.
  That is not sign-off's figure, which uses the workload's activity and the block's pins, and the
  ``ir`` check was not run here.
* DRC, LVS, antennas and routing were not run through the sign-off command on these layouts.
