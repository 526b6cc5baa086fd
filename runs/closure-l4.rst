=====================
Four-lane closure
=====================

Sign-off run s15 passed on the layout of back-end run l4-b7, but three parts of that layout were
closed at their symptoms rather than at their causes. Setup met only through the 15 clock
buffers that the ECO stage placed late on leaves of the ``gate_dft`` tree, global routing ended
with 61 gcell edges over capacity, and the scan chains, ordered by a walk of the clock tree, ran
79,883 um where stitching by location had given 46,370 um. This record follows the runs that
took each back to its cause. The RTL stayed at its freeze (``4f13710``), and every trial ran the
whole flow from the stage that it changed, on eight cores, unless its row says otherwise.

Trials are named l4-c1 and on, and the global-route trials that stopped at global or detailed
routing l4-g1 and on. A trial that a later one replaced was not kept in the build folder, and its
figures below are those of its reports as read at the time.

Release 2.0 took the layout of l4-c19. Its setup margin at sign-off ended thinner than s15's,
because the ECO stage's leakage step slowed paths down to the flow's worst slack. Release 2.1
takes l4-c20, which is l4-c19's routed layout with the ECO stage changed (Setup margin after the
leakage step, below). Release 2.2 takes l4-c23, whose global route ends with no edge over
capacity: the floorplan's power grid and the route setup changed for it (Global route overflow,
Third round), and the ECO stage reads the constraints after its first extraction.

The clock tree under ``gate_dft``
=================================

Cause
-----

The tree builder splits the tree behind a gate by area. The four DFT lanes stand abreast in one
strip, and the splits ran through them, so the launch and capture flops of one butterfly parted
five levels below the gate. ``make clock-paths`` (``scripts/clock_paths.tcl``) reads, for the
worst setup paths into the DFT engine on the final layout at SS, the insertion that launch and
capture share, the unshared insertion of each, the nominal skew and what the 5% derates add on
the unshared parts. On the final layout of l4-b7, with the ECO stage's late buffers in place::

   endpoint                                          slack  common  launch capture   skew  derate
   u_dft_engine.g_lane[2].u_lane.acc_q[34]            3.79   186.1   184.6   183.2   -1.4    18.4
   u_dft_engine.g_lane[2].u_lane.partner_sum_i[29]    4.48   186.1   184.3   171.4  -12.8    17.8
   u_dft_engine.g_lane[3].u_lane.u_twiddle.product[16] 6.45  186.1   182.7   171.8  -11.0    17.7

The unshared parts come to about 355 ps, which the derates charge 18 ps, and the capture leaf runs
11 to 13 ps early. Inside the branches the builder's leaves differ in size and load (from BUFx4 with
4 loads to BUFx16f with 12), so that leaves of one lane lay up to 18 ps apart.

Fix
---

``flow/cts_setup.tcl`` hangs the flops and clock gates of each DFT lane on a trunk buffer of its
own (a BUFx16f at their centre, kept from the builder), so that the builder builds a subtree for
each lane, and ``flow/cts_repair.tcl`` then builds the four lane subtrees again to a skew bound of
6 ps (``LANE_TREE_SKEW``), through the hook ``tools/lane_tree.tcl``, since the bound is an option of
the layout tool's own tree builder. Paths inside a lane then share their clock down to the lane's
trunk.

.. list-table::
   :header-rows: 1

   * - Trial
     - Change
     - Result
   * - l4-c1
     - DFT lane trunks, run to the clock tree only
     - Lane paths' derate 7.8 ps from 17.8 ps, but leaves of one lane still 18 ps apart; insertion
       400 to 450 ps
   * - l4-c2
     - l4-c1 with the whole tree bounded to 15 ps of skew
     - Insertion 459 to 507 ps; ``rst_n`` -61.9 ps and lane paths -44.5 ps after the tree. Dropped
   * - l4-c3
     - l4-c1, the layout tool's tree evening after the SRAM clocks, scan order by location
     - Routed -5.50 ps before the ECO stage, +3.06 ps after 10 late buffers
   * - l4-c4
     - l4-c3 with the evening after the constraints are read again
     - Routed -4.12 ps setup and -6.21 ps hold before the ECO stage
   * - l4-c6
     - l4-c3 with the lane subtrees built again to 6 ps
     - Leaves of a lane within 1 to 3 ps; the evening then changed no cell. Routed +0.55 ps setup
       and +7.55 ps hold before the ECO stage, which changed nothing
   * - l4-c7
     - l4-c6 with trunks for the four RE lanes under ``gate_lane`` too
     - Routed -45.73 ps. Each RE lane spans 115 um of the west column, and its paths to the sources
       and the banks lost the insertion that the trunk moved. Dropped

The tree evening of l4-c3 changed nothing once the lane subtrees were balanced, so it left the flow
with l4-c9. The same paths on the final layout are given under the final run below.

Global route overflow
=====================

Cause
-----

The overflowed edges of l4-b7 lay in two places (``runs/congestion-l4-b7.png``): 37 in the DFT
operand channel between the DFT buffers, at x = 43 to 51 um and y = 140 to 163 um, and 22 in a
band at y = 113 to 121 um below the DFT lane strip. All were horizontal, on M2 and M4, and each was
one track over the adjusted capacity with free tracks left.

In the channel, every operand register (two x_r words, the half word of the sweep and the x_0
samples) loads from both buffers through a buffer select, and the words stood in one column each,
so every read wire of either buffer crossed the channel to its farthest word. Counting nets by
their pins' extent, 1,130 nets crossed the channel's middle in the 23 um below the write rows,
against about 1,075 horizontal tracks there on M2, M4 and M6 after the routing reserve. The edges
stood where a column of registers sat above each other at one x, whose pins took the horizontal
tracks there, and beside the M5 strap columns, whose rail via stacks took an M4 track at each rail
off the routing grid. The band below the strip held the same two things: the output bank
registers in columns of 32, and strap columns.

Fix
---

* ``flow/slices.tcl`` interleaves the operand words across the channel, bit beside bit, so that a
  read wire runs only to its bit's group, and the crossing halves.
* ``flow/slices.tcl`` staggers the operand and output bank registers by bit, so that a column of
  registers leaves tracks to the wires that cross it.
* ``flow/pdn.tcl`` places the M3 and M4 pads of each rail's via stack on the routing tracks
  (``add_pdn_connect -ongrid {M3 M4}``), so that a stack takes one M4 track, not two.

.. list-table::
   :header-rows: 1

   * - Trial
     - Change
     - Edges over capacity, last global route
   * - l4-b7
     - none
     - 61
   * - l4-c5
     - l4-c3 with the via stacks on the tracks
     - 44 (59 on l4-c3)
   * - l4-c9
     - l4-c6 with the operand words interleaved
     - 37
   * - l4-c10
     - l4-c9 with the via stacks on the tracks
     - 25 on the first route; stopped there
   * - l4-c11
     - l4-c10 with the registers staggered
     - 4
   * - l4-c12
     - l4-c11 with the output bank band under the strip's 55% density cap and the channel at 55%
     - 4, all at one strap column in the channel; RE lane paths -46 ps after placement. Dropped
   * - l4-c14
     - l4-c11 without the rail via stacks of the channel's two inner strap columns
     - 5; its final report stopped, because the stacks' M3 pieces were left behind
   * - l4-c15
     - l4-c14 with the output bank band at 55%
     - 5, none in the channel
   * - l4-c16
     - l4-c15 with the rails tapped at every other strap column
     - 6, five of them at x = 110 um, y = 109 to 115 um

On l4-c15 the last edges moved from the channel to the band below the strip, and on l4-c16 they
lay over the mapper's sample-select gates at x = 110 um, whose nets run 50 to 100 um along the
band with up to 30 loads each. Taking out the rail stacks of every other strap column, tried on
the tree database of l4-c15 alone, gave a first global route with no overflow, but the repair at
global route then added buffers and the last route of l4-c16 ended with 6 edges again. None of
l4-c12 to l4-c16 was kept: they did not end the overflow, and three of them moved placement
enough that the placed repair stopped 43 to 46 ps short on the RE lanes' cover and converter
paths. The flow keeps l4-c11's three changes.

Second round
------------

We looked at the last four edges of l4-c19 one by one, with the cells under each gcell and the
nets that cross it. Three of them lay in the band below the lane strip, at x = 61.6, 110.0 and
127.7 um. Each was crossed by 18 to 22 nets, about half of them 50 to 190 um long: input buffers
(``desc_data[114]`` runs from x = 2.6 to 108.5 um at y = 115 um), repair buffers of the mapper's
select nets and the RE lanes' outputs. Beside them stood the output bank registers or lane 2's
``acc_q`` registers, whose pins take M2. The fourth lay in the operand channel at x = 50.73 um,
y = 152.2 um.

Keeping the long nets off M2 and M3 ended the band's edges in every trial. In these trials a
signal net whose pins span 40 um or more across was kept to M4 to M7 by a per-net layer range,
which only the layout tool itself offers, through a hook on a trial branch. Keeping them to M5 to
M7 also ended them, but then the router's first
pass left 64,811 violations, 45,986 of them shorts on M6, against 10,724 on l4-c19. It needed
about 15 minutes to reach zero, where l4-c19 took about one.

The channel's edges did not end. After the repairs at global route, two to five edges stayed in
one gcell column at x = 50.73 to 51.30 um, y = 146 to 155 um, in every trial. Three things meet
there:

* The read pins of both DFT buffers (``rd_out``) stand on every M4 track from y = 144.1 to 156.3
  um, at the same heights on either side of the channel.
* The ``x_0`` registers of bit group 1 (``u_operand.first``) stand in one column, one in every row
  from y = 145 to 156 um, odd bits at x = 50.81 um and even ones at 50.33 um. Both halves cover
  the gcell column, since the registers are 1.35 um wide.
* An M5 strap pair lies at x = 51.06 to 51.37 um, and its rail via stacks take an M2 to M4 track
  at every rail.

.. list-table::
   :header-rows: 1

   * - Trial
     - Change, from l4-c19
     - Edges over capacity, first and last global route
     - Result
   * - l4-g1
     - 3,183 long nets (40 um) on M5 to M7, on l4-c19's tree database, six cores
     - 0 and 5, all in the channel column
     - router's first pass 64,811 violations; stopped
   * - l4-g2
     - as l4-g1 with nets of 20 um (5,569)
     - 6 and 3, channel
     - stopped
   * - l4-g3
     - l4-g1 with the operand registers' odd and even bits a quarter of the column pitch apart
       (an eighth before), from placement, six cores
     - last 2, at x = 50.73 and 49.02 um
     - repair at global route ended at -7.99 ps (lane 1 ``partner_sum_q[35]``, l4-c19 +1.27 ps)
       with 3,356 buffers; the router reached zero after 15 minutes; dropped
   * - l4-g5
     - long nets (4,858, with the nets that an SRAM drives) on M4 to M7, four cores
     - 2 and 2, channel
     - router zero in 2.5 minutes; -2.73 ps after the repairs
   * - l4-g6
     - long nets (3,183) on M4 to M7, four cores
     - 3 and 4, channel
     - +0.35 ps after the repairs
   * - l4-g7
     - l4-g5 without the M4 reserve over the read pins' heights in the channel
     - first 2, channel
     - stopped; a reserve given up to pass the router's count was not kept
   * - l4-g8
     - operand and bank registers kept off the strap columns
     - none
     - no free site for ``first[0]`` in its row; with the bank registers alone, 16 of them stood
       outside their slices and the slice check failed
   * - l4-c21
     - l4-g5 through the whole flow, eight cores, with the ECO stage of l4-c20
     - 2 and 2, channel
     - ECO stage ended at +5.17 ps (``rst_n``) after three rounds, hold +13.97 ps, SLVT 17.48%;
       the sign-off command's slack check read +13.67 ps of setup (SS) and +13.67 ps of hold (FF)

l4-c21 ended two of the four edges, and its sign-off timing matched l4-c20's (+13.85 and +12.63
ps); its idle power was not run. It was not taken: it leaves the channel's edges, so global
routing still does not end clean, and it adds a per-net layer rule that only the layout tool
offers. The band's fix waits for the floorplan change that the channel needs: the two buffers'
read pins at different heights (one buffer moved down by at least 12.3 um, which the lane strip
below it does not allow at this outline), or no registers in the rows of the read pins, which
leaves the bands too few rows for eight samples at the channel's width. Neither was tried.

Third round
-----------

The channel column's edges lay beside the strap pair at x = 51.00 to 51.31 um. Its via stacks
stand on every rail, ``VSS`` at x = 51.00 to 51.12 um and ``VDD`` at 51.19 to 51.31 um, each an
M2 to M5 stack with an M3 piece and an M4 pad on an M4 track, so that in one gcell column (0.57
um) they take two of about twelve M4 tracks, at the height where both buffers' read wires cross.
l4-c14 had taken out the stacks of the channel's two inner strap columns over the channel's whole
height, on a layout whose band edges were still there, and ended with 5 edges.

The fix takes two parts, each at its own place:

* ``flow/pdn_channel.tcl``, run after the power grid is built, takes out the via stacks and their
  M3 pieces of the one strap pair nearest the channel's middle (``CHANNEL_STRAP_PAIRS``), in the
  rows from the buffers' lower edge (y = 144.05 um) to their lowest ``wd_in`` pin (163.58 um): the
  stacks of 72 rails, 288 vias and pieces. The rails of those rows keep their stacks at the pairs
  5.4 um to either side (x = 45.60 and 56.40 um), and the strap itself runs on. The script also
  took out the pair's six M5 to M6 vias in those rows (three M6 straps), which it was not meant to
  touch; a comparison of the floorplan DEFs of l4-c20 and l4-c22 showed them. The M6 straps there
  still join the grid at the other strap pairs, and the IR drop of l4-c22 was read with them out.
* The band's edges end with the long-net rule of the second round: a signal net whose pins span
  40 um or more across, or that an SRAM drives, keeps to M4 to M7 (``flow/route_setup.tcl``, with
  the layout tool's own command in a hook of ``tools/``). On l4-c22 that is 4,836 nets, 3,162 by
  their span and 1,674 driven by an SRAM.

.. list-table::
   :header-rows: 1

   * - Trial
     - Change
     - Edges over capacity, first and last global route
     - Result
   * - l4-g9
     - the channel's stacks out, on l4-c20's tree database, four cores
     - 0 and 2, both in the band (x = 61.6 and 110.0 um)
     - the channel's column ended
   * - l4-g10
     - l4-g9 with the long-net rule, SRAM nets included
     - 1 (the bank row, x = 245.7 um) and 0
     - taken into the flow
   * - l4-c22
     - both, the whole flow from the floorplan, eight cores
     - 0 and 0
     - router 20,790 violations on its first pass, none after 8 passes, in 74 s
   * - l4-g11
     - l4-c22's tree database without the long-net rule, four cores
     - last 2
     - before the ECO stage: ``rst_n`` +4.81 ps, worst between registers -3.30 ps
   * - l4-g12
     - l4-c22's tree database, long-net rule without the SRAM nets, four cores
     - last 2
     - before the ECO stage: ``rst_n`` -1.82 ps, worst between registers +2.90 ps
   * - l4-g13
     - l4-c22's tree database and settings, four cores
     - last 0
     - before the ECO stage: ``rst_n`` +1.42 ps, worst between registers +1.23 ps

The first and last global route are the router's first route and its full route after the repairs
at global route (``flow/reroute.tcl``). The repairs' incremental routes of l4-c22 left 9 and then
6 edges, which the full route ended. l4-g11 to l4-g13 ran global and detailed routing on
l4-c22's tree database and were then extracted and timed by one script at SS, before any ECO, so
they differ from each other only in their routing. The SRAM nets are part of the rule because
without them two band edges stay (l4-g12).

The floorplan DEFs of l4-c20 and l4-c22 differ in these 294 shapes alone, yet placement came out
different from l4-c20's (128,583 components in the placed DEF against 129,298), and with it the
clock tree: at SS the ``gate_dft`` branch's median insertion is 410.3 ps against 395.8 ps,
``clk`` spans 372.4 to 434.7 ps against 376.0 to 426.4 ps, and the worst clock-tree pin slew is
48.4 ps against 41.7 ps (clock report of l4-c22). Which step of the placer reads the vias was not
traced. The mean ``clk`` arrival, against which the input and output budgets stand, rose with it:
the flow's final report reads ``rst_n``, whose path is the same buffer and flop at the same place,
at +9.20 ps against +15.43 ps on l4-c20, and the sign-off command's slack check at +11.04 ps against
+13.85 ps.

The ECO stage of l4-c22 read the constraints before the parasitics. Their port delays count from a
reference register near the mean ``clk`` arrival, which the procedure that the constraints source
picks from the arrivals at the time they are read. So the stage took another register
(``u_dft_engine.bank[128]``) than the final report (``u_desc_queue.job_store[778]``), which reads
the parasitics first, as the views and the sign-off command do, and it repaired against port delays
that the final report does not have. It read ``rst_n`` at +0.63 ps, which three repair rounds could
not move, and ``scan_out[8]`` at +17.97 ps, where the final report reads -14.48 ps; its leakage
step had slowed that path to its floor by the stage's own reading. The project's layout gate
(``make layout-gate``) failed on l4-c22's final report. On l4-c20 the two readings differed too
(the final report's worst was ``scan_out[12]`` at +6.76 ps against the stage's +8.72 ps), but not
enough to fail. l4-g11 to l4-g13 above were timed with the constraints read first as well, so
their ``rst_n`` figures carry that reading.

``flow/eco.tcl`` now reads the constraints after its first extraction. A trial on l4-c22's routed
layout at four cores (l4-g14) and the flow's own run at eight (l4-c23) gave the same stage, round
for round:

.. code-block:: text

   round      setup_ps    hold_ps   slew    cap slvt_pct
   start          0.60       7.31      0      0  20.60
   round 1        8.42      14.21      0      0  20.75
   round 2        9.07      14.21      0      0  20.76
   round 3        9.20      14.21      0      0  20.76
   5573 of 17506 cells of flavour SL with 20.0 ps of setup slack took flavour L, no path below 15 ps
   8353 of 37934 cells of flavour L with 20.0 ps of setup slack took flavour R, no path below 15 ps
   leakage        8.46      14.20      0      0  16.39

against l4-c22's, with the constraints read first:

.. code-block:: text

   round      setup_ps    hold_ps   slew    cap slvt_pct
   start          0.60       7.31      0      0  20.60
   round 1        0.88      14.20      0      0  20.69
   round 2        0.60      14.20      0      0  20.69
   round 3        0.63      14.20      0      0  20.69
   5483 of 16895 cells of flavour SL with 20.0 ps of setup slack took flavour L, no path below 15 ps
   8599 of 37523 cells of flavour L with 20.0 ps of setup slack took flavour R, no path below 15 ps
   leakage        0.63      14.20      0      0  16.39

The start row is the same in both because the routed layout's worst path, then a lane path at
+0.60 ps, needs no port delay. On l4-c23 the final report's worst setup is +8.46 ps, between
registers (``u_re_mapper.g_lane[0].u_phase_iq.y2[10]``), ``scan_out[8]`` has +28.04 ps, and the
layout gate passes. The repair rounds still end short of the 10 ps that they aim at, at ``rst_n``
(+9.20 ps), whose path is one port buffer and the synchroniser's first flop.

The sign-off command's slack check (record run s22) reads l4-c23 at +5.7 ps of setup, at
``rst_n``, and +13.5 ps between registers (``u_re_mapper.g_lane[2].u_phase_iq.q[9]``), with
+13.87 ps of hold at FF. On l4-c22 it read +11.04 ps at ``rst_n`` and +11.8 ps between registers.
The ``rst_n`` path is the same in both (2.9 and 16.4 ps to the flop); the check took another
reference register for its input delay, ``u_desc_queue.d1_fields[54]`` with a late arrival of
404.6 ps, where it had taken ``u_bank_ctrl.pin_data[826]`` at 399.3 ps on l4-c22, on the same
clock tree. The margin thus ends 0.2 ps above s15's +5.5 ps and 8.2 ps under l4-c20's; the cost
is the clock tree on the new placement, and within it which register stands nearest the mean
arrival.

The detailed router left 104 nets of the long-net rule partly off M4 to M7 where it reached their
pins (its own warning names the first, ``_023864_``, the net of the east DFT buffer's
``rd_out[170]``), as its command allows for ways into pins.

Scan order
==========

``flow/scan_order.tcl`` keeps the grouping of release 2.0 (17 chains of the same lengths, each
clock domain's flops grouped by their clock gate) and orders the flops by location inside it: the
leaves of a gate in a short path between their centres, and the flops of a leaf in a short path
from the end nearest the last flop.

.. list-table::
   :header-rows: 1

   * - Figure
     - l4-b7 (tree walk)
     - l4-c17 (by location)
   * - Chain length, Manhattan, 17 chains
     - 79,883.3 um (46,370.1 um stitched after placement)
     - 49,684.6 um (48,067.2 um stitched after placement)
   * - Longest chain
     - 12,205.7 um (chain 13)
     - 7,253.7 um (chain 13)
   * - Hops between clock gates along the chains
     - 329
     - 276
   * - Hold buffers on scan inputs, all hold buffers
     - 72 of 1,945
     - 211 of 1,881
   * - Global route, router passes
     - 61 edges over capacity, 11 passes
     - 4 edges over capacity, 11 passes

The lengths come from ``4_scan_order.rpt`` at the clock tree stage, the hold buffers from
``6_hold_buffers.rpt``. The shorter chains take more hold buffers on the scan inputs, 139 more,
because neighbours by location hang more often on different leaves of one gate, while the tree
walk kept them on one leaf. The scan shift check (``make scan-shift``) passed over every chain of
the final netlist, where chains 3, 6, 9, 12, 15 and 16 shift without inverting. The chains' effect on
congestion could not be told apart from the operand and power grid changes, which ran with it.

Final run
=========

Run l4-c17 is ``make final`` on the main line with the flow of l4-c11, which it repeats: the same
global route and the same slacks. Its routed layout met setup and hold before the ECO stage, so the
ECO stage changed nothing: neither the skew step, which now serves only a layout that misses
setup, nor a repair round ran::

   round      setup_ps    hold_ps   slew    cap slvt_pct
   start          2.92       8.40      0      0  25.95

Hold and leakage in the ECO stage
---------------------------------

Two findings on l4-c17 changed the ECO stage.

* The sign-off command's slack check on l4-c17 read +12.6 ps of setup and +5.6 ps of hold, the
  hold at FF at ``u_bank_ctrl.u_bank4.u_mem/wd_in[19]``, where the flow read +8.40 ps. Hold thus
  ended 1.2 ps thinner than on s15. The ECO stage now repairs hold to 12 ps
  (``ECO_HOLD_MARGIN``), which took the flow's figure to +14.06 ps over 114 endpoints.
* The idle-power check simulated the layout netlist from an unknown start. Registers without a
  reset stay unknown through the idle segment, which comes before the first job, and 131,228 of
  the 157,122 nets of the dump were unknown there. The timer reads less leakage over unknown nets
  than over nets that hold data, so the check read 12.9% on s15, where a two-state run from a
  random start reads 17.1%. The check's run now starts from a random draw of every register
  (``SIM_POWER`` in ``tools/tools.mk``), and on l4-c17 it failed, at 16.5%.

Idle power is mostly leakage at SS (3.80 mW of the idle 5.76 mW on l4-c17), and an SLVT cell leaks
about six times an LVT one, which leaks about seven times an RVT one (BUFx10 at SS: 304.6, 47.4 and
6.5 nW). The ECO stage therefore ends with a leakage step: each cell off the clock network with 20
ps of setup slack takes the next slower flavour of the same layout, SLVT to LVT and then LVT to RVT,
in batches that are taken back and split where they lower the worst setup or hold slack. The
flavours share their layouts, so the step needs no new wiring.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - ECO stage
     - Idle share, from defined states
   * - l4-c17
     - none in the ECO stage
     - setup +2.92 ps, hold +8.40 ps, SLVT 25.95%
     - 16.5% (idle 5.764 mW, busy 34.883 mW)
   * - l4-c18
     - hold to 12 ps and the leakage step at 30 ps
     - hold +14.06 ps; 7,857 and 6,065 cells swapped, SLVT 19.65%
     - 15.1% (idle 5.183 mW, busy 34.330 mW), failed
   * - l4-c19
     - the leakage step at 20 ps, batches split down to 16 cells
     - setup +2.84 ps, hold +14.06 ps; 12,349 and 11,942 cells swapped, SLVT 16.14%
     - 14.2% (idle 4.807 mW, busy 33.957 mW)

l4-c18's ECO stage first stopped on a setting that its script named before the flow's settings
held it, and was run again with it; its figures are those of the second run.

Setup margin after the leakage step
-----------------------------------

The leakage step of l4-c19 kept the flow's worst slack but not the margin of the paths that it
slowed. A cell qualified with 20 ps of slack, and several of them on one path could take that path
down to the worst slack of the layout. The bank read path from ``u_bank_ctrl.read_macro_d2[0]`` to
``fifo_data[254]`` went from +147.2 ps to +4.90 ps in the flow, and sign-off read +0.38 ps there
(s17).

l4-c20 runs the ECO stage of l4-c19's routed layout again with two changes:

* A batch of swaps stands only if the setup slack at each swapped cell's outputs, and at the
  outputs that drive its inputs, stays at 15 ps or above (``ECO_LEAKAGE_FLOOR``), or where it was
  if it was lower before. Every path that a swap slows runs through one of those pins, so no path
  that the step slows ends below 15 ps. Hold is guarded as before.
* The repair rounds aim at 10 ps of setup (``ECO_SETUP_MARGIN``), since sign-off read the bank
  path 4.5 ps slower than the flow. The skew step still runs only on a layout that misses setup.

::

   round      setup_ps    hold_ps   slew    cap slvt_pct
   start          2.92       8.40      0      0  25.95
   round 1        8.72      14.02      0      0  25.81
   round 2        8.72      14.02      0      0  25.81
   9333 of 26552 cells of flavour SL with 20.0 ps of setup slack took flavour L, no path below 15 ps
   9422 of 39751 cells of flavour L with 20.0 ps of setup slack took flavour R, no path below 15 ps
   leakage        8.72      14.01      0      0  18.51

The first round resized 41 cells for setup and added 768 hold buffers; the second changed one
cell. Both stopped at ``rst_n``, an input with its port delay, which sizing cannot move. The
sign-off command's slack check on l4-c20's final DEF read, at SS in ``func``:

.. list-table::
   :header-rows: 1

   * - Figure
     - l4-c19 (s17)
     - l4-c20, slack check
   * - Worst setup
     - +0.38 ps, ``fifo_data[254]``
     - +13.85 ps, ``rst_n`` to ``u_reset_sync.sync_stage1``
   * - Worst setup between registers
     - +0.38 ps
     - +15.02 ps, ``u_re_mapper.g_lane[0].u_phase_iq.x3[15]``
   * - ``read_macro_d2[0]`` to ``fifo_data[254]``
     - +0.38 ps
     - +96.36 ps
   * - Worst hold, FF
     - +12.6 ps
     - +12.63 ps, ``u_bank_ctrl.u_bank5.u_mem/wd_in[25]``
   * - Idle over full load, defined states
     - 14.2% (4.807 of 33.957 mW)
     - 14.8% (5.051 of 34.200 mW)
   * - Primed wait over full load
     - 15.0%
     - 15.6% (5.345 mW)
   * - SLVT share of cells
     - 16.1%
     - 18.5%

The floor costs 0.6 points of idle share, which leaves 0.2 points to the limit of 15%. The leakage
step took 9,333 cells from SLVT to LVT and 9,422 from LVT to RVT, against 12,349 and 11,942 on
l4-c19.

Clock paths of the final layout
-------------------------------

The ten worst setup paths into the DFT engine on the final layout of l4-c19 (``make clock-paths``)::

   endpoint                                            slack  common  launch capture   skew  derate
   u_dft_engine.job_nprb[4]                             2.84    44.4   326.8   298.6  -28.2    31.3
   u_dft_engine.u_modulator.write_signs[7]              2.87   183.9   183.2   182.4   -0.8    18.3
   u_dft_engine.g_lane[1].u_lane.u_shared.low[15]       2.87   290.2    78.3    75.3   -3.0     7.7
   u_dft_engine.g_lane[2].u_lane.u_quadrature.low[12]   2.92   312.0    56.1    54.5   -1.6     5.5
   u_dft_engine.bank[888]                               2.94   183.9   181.8   190.1    8.3    18.6
   u_dft_engine.g_lane[3].u_lane.partner_sum_i[31]      3.00   309.7    55.8    53.4   -2.4     5.5
   u_dft_engine.g_lane[0].u_lane.first_q[10]            3.10   251.6   126.3   119.1   -7.2    12.3
   u_dft_engine.g_lane[2].u_lane.u_twiddle.product[23]   3.15   183.9   186.4   174.6  -11.9    18.0
   u_dft_engine.g_lane[3].u_lane.partner_sum_i[35]      3.15   309.7    56.4    53.3   -3.1     5.5
   u_dft_engine.g_lane[0].u_lane.u_in_phase.high[21]    3.21   251.6   130.7   117.8  -13.0    12.4
   clk insertion at register clock pins, late, with derates: 376.0 to 426.4 ps over 22135 pins
   rst_n to u_reset_sync.sync_stage1: slack 22.44 ps

and on the final layout of l4-b7, with the ECO stage's late buffers::

   endpoint                                            slack  common  launch capture   skew  derate
   u_dft_engine.g_lane[3].u_lane.partner_sum_i[33]      3.22   274.5    96.7    82.3  -14.4     8.9
   u_dft_engine.g_lane[2].u_lane.acc_q[34]              3.79   186.1   184.6   183.2   -1.4    18.4
   u_dft_engine.g_lane[2].u_lane.partner_sum_i[29]      4.48   186.1   184.3   171.4  -12.8    17.8
   u_dft_engine.g_lane[3].u_lane.partner_sum_i[34]      4.57   274.5    96.7    82.3  -14.4     8.9
   u_dft_engine.g_lane[2].u_lane.partner_sum_q[31]      5.23   186.1   183.8   171.3  -12.5    17.8
   u_dft_engine.g_lane[2].u_lane.acc_q[70]              5.38   186.1   184.6   183.6   -1.0    18.4
   u_dft_engine.g_lane[0].u_lane.sum_q[34]              5.47   267.8   100.5    89.5  -11.0     9.5
   u_dft_engine.g_lane[0].u_lane.u_quadrature.low[23]   6.23   315.4    48.4    48.5    0.1     4.8
   u_dft_engine.g_lane[2].u_lane.u_twiddle.factor_d_minus_c[15]   6.33   270.9    97.6    89.7   -7.9     9.4
   u_dft_engine.g_lane[3].u_lane.u_twiddle.product[16]   6.45   186.1   182.7   171.8  -11.0    17.7
   clk insertion at register clock pins, late, with derates: 373.4 to 427.5 ps over 22135 pins
   rst_n to u_reset_sync.sync_stage1: slack 14.54 ps

Slacks are the flow's, on its own extraction at SS, and times are in ps. Paths with both ends on
one lane's trunk now share their clock down to it, with 5.5 to 7.7 ps of derate and 1.6 to 3.1 ps
of skew, against 17.8 ps and 11 to 13 ps on l4-b7. Paths into lane 0 from the operand registers
in its strip, which hang on ``gate_dft`` itself, share down to the seventh level, with 12.3 ps of
derate and up to 13 ps of skew.
The worst path into the engine is now the job descriptor from ``u_desc_queue``, whose always-on tree
parts from ``gate_dft``'s at the clock port, as every path between root gates must. ``rst_n`` is
read against its own bound of one period with latency ignored: +22.44 ps, and its slack still
moves with the tree's insertion delay.

Three rows of l4-c19 (``u_modulator.write_signs[7]``, ``bank[888]``, ``u_twiddle.product[23]``)
first gave a shared point 564.2 ps late, after the launch. Their shared point lies behind an
inverter pair of the tree (``CKINVDCx8`` and ``INVx6``), where the clock's rising edge is a falling
one, and the script read that pin's rise arrival, which belongs to the clock's falling edge. The
script now reads the falling edge behind an odd number of inverters, and the rows above are those
of the corrected script.

On the final layout of l4-c20 the ten worst DFT paths are the lane butterflies, with the same
clock structure and 6.6 to 8.1 ps more slack than the worst ten of l4-c19::

   endpoint                                            slack  common  launch capture   skew  derate
   u_dft_engine.g_lane[2].u_lane.partner_sum_q[34]      9.67   312.0    57.6    54.5   -3.1     5.6
   u_dft_engine.g_lane[0].u_lane.partner_sum_q[33]      9.80   318.9    59.6    54.5   -5.1     5.7
   u_dft_engine.g_lane[1].u_lane.partner_sum_q[29]      9.87   290.2    79.0    74.3   -4.7     7.7
   u_dft_engine.g_lane[1].u_lane.partner_sum_i[34]     10.26   290.2    78.7    74.5   -4.2     7.7
   u_dft_engine.g_lane[2].u_lane.partner_sum_i[34]     10.86   312.0    57.4    54.2   -3.2     5.6
   u_dft_engine.g_lane[1].u_lane.acc_i[34]             10.87   290.2    78.6    70.3   -8.4     7.4
   u_dft_engine.g_lane[0].u_lane.partner_sum_q[35]     10.93   318.9    59.6    54.5   -5.1     5.7
   u_dft_engine.g_lane[0].u_lane.partner_sum_q[32]     10.97   318.9    59.6    54.5   -5.1     5.7
   u_dft_engine.g_lane[1].u_lane.acc_i[70]             11.01   290.2    78.6    70.7   -7.9     7.5
   u_dft_engine.g_lane[3].u_lane.acc_i[70]             11.02   309.7    55.9    49.7   -6.2     5.3
   clk insertion at register clock pins, late, with derates: 376.0 to 426.4 ps over 22135 pins
   rst_n to u_reset_sync.sync_stage1: slack 22.43 ps

On the final layout of l4-c23 the ten worst DFT paths are eight lane paths and two sequencer
paths, with 0.3 to 1.0 ps less slack than the worst ten of l4-c20. A lane's paths share its trunk,
with 6.0 to 8.8 ps of derate and 3.6 to 6.5 ps of skew. ``u_sequencer.stream_pick[3]`` is
launched from ``radix_code[0]``, behind one more clock gate of the RTL (``clockgate$_252``), and
has 23.6 ps of skew::

   endpoint                                            slack  common  launch capture   skew  derate
   u_dft_engine.g_lane[3].u_lane.partner_sum_q[35]      9.35   313.1    78.8    75.3   -3.6     7.7
   u_dft_engine.u_sequencer.stream_pick[3]              9.71   270.1   121.3    97.6  -23.6    10.9
   u_dft_engine.g_lane[3].u_lane.acc_i[33]              9.72   313.1    78.7    72.2   -6.5     7.5
   u_dft_engine.g_lane[0].u_lane.acc_i[68]              9.83   334.8    63.5    57.2   -6.2     6.0
   u_dft_engine.g_lane[3].u_lane.partner_sum_i[32]      9.86   313.1    78.7    74.3   -4.4     7.7
   u_dft_engine.g_lane[2].u_lane.partner_sum_q[32]      9.86   309.1    89.0    84.5   -4.5     8.7
   u_dft_engine.g_lane[3].u_lane.u_quadrature.low[22]   9.92   313.1    78.8    74.2   -4.6     7.7
   u_dft_engine.g_lane[0].u_lane.partner_sum_i[32]      9.93   308.3    90.0    85.1   -4.9     8.8
   u_dft_engine.u_sequencer.stream_last_word[4]         9.98   322.3    52.8    49.4   -3.4     5.1
   u_dft_engine.g_lane[3].u_lane.partner_sum_q[34]     10.00   313.1    78.8    75.3   -3.6     7.7
   clk insertion at register clock pins, late, with derates: 372.4 to 434.7 ps over 22135 pins
   rst_n to u_reset_sync.sync_stage1: slack -5.91 ps

The listing's reading of ``rst_n`` (-5.91 ps) differs from the flow's final report (+9.20 ps) and
from the sign-off command's slack check (+5.7 ps), and did so on l4-c20 too (+22.43, +15.43 and
+13.85 ps). Its input delay counts from a reference register near the mean ``clk`` arrival, which
each reading picks itself (see Third round): the listing's arrival there is 419.1 ps on l4-c23
(390.4 ps on l4-c20). The sign-off command's reading is the one that signs off; the listing's was
not made to agree with it.

Sign-off
--------

Sign-off runs s16 to s18 (sign-off record, Release 2.0, four lanes, after the closure) rebuilt
l4-c19 byte for byte in a clean clone and signed it off as release 2.0. Runs s19 and s20
(sign-off record, Release 2.1, four lanes) did the same for l4-c20 as release 2.1, and runs s21 to
s23 (sign-off record, Release 2.2, four lanes) for l4-c23 as release 2.2. Against s15:

.. list-table::
   :header-rows: 1

   * - Figure
     - s15 (l4-b7)
     - s16 to s18 (l4-c19)
     - s19 and s20 (l4-c20)
     - s21 to s23 (l4-c23)
   * - Setup and hold at sign-off
     - +5.5 ps, +6.8 ps
     - +0.38 ps, +12.6 ps (s17)
     - +13.85 ps, +12.63 ps (s19)
     - +5.72 ps, +13.87 ps (s22)
   * - Routed layout before the ECO stage, the flow's setup and hold
     - -7.16 ps, +6.19 ps
     - +2.92 ps, +8.40 ps
     - +2.92 ps, +8.40 ps
     - +0.60 ps, +7.31 ps
   * - ECO changes
     - 15 clock buffers late on 15 leaves (27 flops), one repair round
     - one hold round (769 hold buffers, to 12 ps), 12,349 cells SLVT to LVT and 11,942 LVT to
       RVT
     - one setup and hold round (41 cells resized, 768 hold buffers), 9,333 cells SLVT to LVT and
       9,422 LVT to RVT, none on a path left under 15 ps
     - three setup and hold rounds (466, 15 and 4 cells resized; 718 hold buffers), 5,573 cells
       SLVT to LVT and 8,353 LVT to RVT, none on a path left under 15 ps
   * - SLVT share
     - 26.4%
     - 16.1%
     - 18.5%
     - 16.4%
   * - Idle power over full load, from defined states
     - 17.1% (12.9% as the check then read it, from an unknown start)
     - 14.2%
     - 14.8%
     - 14.2%
   * - Total power, TT, busy segment
     - 118.0 mW
     - 119.3 mW (s17)
     - 119.4 mW (s19)
     - 118.7 mW (s22)
   * - Static IR drop, ``VDD`` and ``VSS``
     - 1.51%, 1.37%
     - 1.51%, 1.37% (s18)
     - 1.51%, 1.37% (s20)
     - 1.51%, 1.47% (s23)
   * - ``clk`` insertion at SS, worst clock-tree pin slew
     - 373.4 to 427.5 ps, 44.9 ps
     - 376.0 to 426.4 ps, 41.7 ps
     - 376.0 to 426.4 ps, 41.7 ps
     - 372.4 to 434.7 ps, 48.4 ps
   * - Global route, edges over capacity
     - 61
     - 4
     - 4
     - 0
   * - Router passes, violations left
     - 11, 0
     - 11, 0
     - 11, 0
     - 11, 0
   * - Scan chains, Manhattan length
     - 79,883.3 um
     - 49,684.6 um
     - 49,684.6 um
     - 49,508.9 um

On l4-c19 the setup margin ended thinner than s15's, and the cause was the leakage step, not the
clock tree. The worst path at sign-off ran from the bank read pipeline to the output FIFO
(``u_bank_ctrl.read_macro_d2[0]`` to ``fifo_data[254]``). It had +147.2 ps in the flow on l4-c17;
the step moved its eight gates to slower flavours, one of them two steps, which left +4.90 ps in the
flow and +0.38 ps at sign-off. The step kept the flow's worst slack as it was, but not the margin
of the paths that it slowed, and the sign-off timer reads this path 4.5 ps slower than the flow
does. l4-c20's floor of 15 ps on every path that the step slows ends that: the path has +96.4 ps at
sign-off, and the margin (+13.85 ps, at ``rst_n``'s port budget) is thicker than s15's. The hold
margin is thicker than s15's too, from the ECO stage's hold repair to 12 ps, which the flow's
reading of 8.40 ps where sign-off read 5.6 ps at an SRAM write pin asked for. The price is 0.6
points of idle share (14.8% against the limit of 15%).

What failed or went unchecked:

* Global routing ended with 4 edges over the adjusted capacity on l4-c19 and l4-c20 (Second
  round); on l4-c22 and l4-c23 it ends with none (Third round).
* The setup margin of l4-c23 at ``rst_n``'s port budget (+5.7 ps) is thinner than l4-c20's
  (+13.85 ps), because the clock tree on the new placement is slower at its late end; which step
  of placement reads the channel's vias was not traced.
* The channel script took out six M5 to M6 vias as well as the rail stacks (Third round).
* The skew step of the ECO stage stays in the script for a layout that misses setup and did not run
  on l4-c19 or l4-c20.
* The leakage step of l4-c20 splits failing batches down to 16 cells, and it spends most of the
  stage's 23 minutes on batches of low-slack cells where every part fails; it was not made faster.
* The lane operand registers (``u_operand.first_*``, ``operand_*``), which stand in the lane
  strips, hang on ``gate_dft`` itself and not on their lane's trunk, so paths from them into a lane
  part at the seventh level; they were left so.
* The shift mode's timing was read only from the sign-off command's checks.
