======================
Changwon-ULRS releases
======================

Release 2.3
===========

Release 2.3 is the four-lane block ``ulrs_l4`` with the register decode of the base-sequence window
mended. Releases 1.2 and 2.0 to 2.2 decode that window on address bits 15:11, so addresses 0x1400
to 0x17FF alias it: a read of 0x1400 + 8a returns ``BSP_LO[a]``, and a write to 0x1404 + 8a
writes ``{wdata, staging}`` into base-sequence word ``a``. Software that keeps to the register map
is not affected. The netlist is new, and so is the layout, run l4-c28 (record of the release 2.3 layout),
whose die, pins and supply shapes are release 2.2's. The views are in ``views/release-2.3``: the
abstract is byte for byte that of release 2.2, and the timing models are new.

What changed
------------

* The window is decoded on address bits 15:10 (commit ``9a0bd20``), so 0x1400 to 0x17FF read 0
  and ignore writes, as the interface specification's register map has them. The configuration
  unit bench's test ``window`` reads and writes every word there and then reads back the RAM and
  the staging register.
* The floorplan holds release 2.2's core (301.806 by 188.73 um), which the new netlist alone would
  have sized 0.216 um narrower, and placement holds the signal pins of release 2.2's abstract.
* The first stage of the compute reset synchroniser is the SLVT ``DFFHQNx1_ASAP7_75t_SL``. On the
  first two layouts of the new netlist the port buffer and the LVT flop's setup took all of the 30
  ps that ``rst_n``'s port delay leaves, and the ECO stage could not repair the path. The ECO
  stage's reset step takes the port buffer out ahead of its repair rounds, and a stage after it
  puts an SLVT ``BUFx2`` back beside the flop, since sign-off wants a buffer at every port.
* Placement, the clock tree, the scan order and the routing are new. The 17 scan chains keep
  their ports and lengths, and five of them changed polarity: 2, 4 and 5 are non-inverting, 6 and
  15 inverting (``make scan-shift`` on l4-c27; integration notes, Scan).
* CI runs the flow through detailed routing and the ECO stage again, with the layout gate and the
  equivalence proof of the final netlist.

A top that integrated release 2.2 takes the new timing models, and its tester the new scan
polarities. The pins, layers, keep-clear bands, supplies, clocks and scan ports are unchanged, so
its floorplan and grid stand.

Sign-off
--------

Layouts l4-c24 to l4-c27 were built in one clean clone, and CI run ci27 on ``3a933de`` rebuilt
l4-c27 byte for byte from an empty build folder. Run s24 wrote the sign-off record on l4-c27 at
``3a933de`` (sign-off record, Release 2.3, four lanes). The release run s25 failed on l4-c27,
whose ``rst_n`` met its flop with no buffer, and l4-c28 puts the buffer back. Release 2.3 is
commit ``aa87cbb``: the release run s26, ``make signoff SIGNOFF_RELEASE=1`` in the same clone on
l4-c28, gave SIGNOFF PASS under the release bars with 30 checks, and every project check passed.

.. list-table::
   :header-rows: 1

   * - Figure
     - Limit or goal
     - Release 2.3
     - Run
   * - Interval, first element, whole port-symbol
     - 819, 20, 840 cycles
     - 819, 18, 836 cycles
     - s24
   * - Worst setup and hold slack, extracted, 5% OCV
     - 0 ps
     - +9.12 ps (SS, between registers; ``rst_n`` +22.3 ps), +13.29 ps (FF)
     - s24, s26
   * - Global route, edges over capacity; router violations left
     - none
     - 0; 0
     - l4-c27
   * - SLVT share
     - 28% of cells
     - 17.4%
     - l4-c27
   * - Idle power over full load, standard cells
     - 15%
     - 14.7% (4.919 of 33.526 mW at SS), from defined states
     - l4-c27
   * - Primed wait over full load, standard cells
     - none
     - 15.5% (5.208 of 33.526 mW at SS)
     - l4-c27
   * - Total power, busy segment
     - none
     - 118.8 mW at TT, of which 80.6 mW SRAMs (estimate)
     - s24
   * - Lines and branches
     - 90%
     - 99.4% and 99.2%, by the main bench
     - s26
   * - Mutants, all and control, main bench alone
     - 85%, 70%
     - 90.0%, 85.0%; survivors 2, 21, 28, 100, 104 and 111
     - s26
   * - Bench on the synthesized and final netlists
     - every run passes
     - the twelve runs pass from four starts each (24 items)
     - s26
   * - Port skew, ``clk`` at SS
     - 37 ps
     - 20.1 ps over 356 port registers
     - s26
   * - Static IR drop
     - 3% a rail
     - 1.51% on ``VDD`` and 1.37% on ``VSS`` (estimates)
     - s26
   * - DRC
     - pass
     - pass on 124 of the die's 620 windows, the command's sample
     - s26


Open items
----------

* The setup margin at sign-off is +9.12 ps between registers (s24, s26), on a lane path of the mapper's
  phase rotation, against release 2.2's +13.5 ps there; the flow's repair rounds end at +4.89 ps on
  that path, short of their 10 ps, after the useful-skew step had made it 1.94 ps worse.
* Idle power is 14.7% against the limit of 15% (14.2% in release 2.2), and the primed wait 15.5%.
* Five scan chains changed polarity (2, 4 and 5 non-inverting, 6 and 15 inverting). Why their
  inverter counts changed was not traced.
* CI takes 55 minutes against its aim of 30 (pending list, ``ci_duration``): the flow to the final
  layout 54 minutes on eight cores, 36 of them in the ECO stage, and the bench half 47 on four.
* Release 1.2, the two-lane block in production, keeps the alias of 0x1400 to 0x17FF.
* The ECO stage's reset step takes ``rst_n``'s port buffer out and the stage after it puts one
  back; folding both into one step needs the ECO stage run again, which was not done for this
  release.
* By the main bench alone, the release run leaves mutants 2, 21, 28, 100, 104 and 111 (s26), at
  90% and 85% against bars of 85% and 70%; the extra benches catch 21, 104 and 111 (CI run ci27).
* The other open items of release 2.2 stand (below), except the setup margin at ``rst_n`` and the
  ECO rounds' end at ``rst_n``, which this release closes.

Release 2.2
===========

Release 2.2 is the four-lane block ``ulrs_l4`` of release 2.1 with a global route that ends with
no gcell edge over capacity. The RTL and netlist are those of release 2.1. The floorplan's power
grid, the route setup and the ECO stage changed, and from placement on the layout is new: back-end
run l4-c22 to detailed routing, and l4-c23, its routed layout through the changed ECO stage (four-lane
closure record, Third round). The views are in ``views/release-2.2``. The abstract is byte for byte
that of release 2.1, and the timing models are new.

What changed
------------

* The M5 strap pair in the middle of the DFT operand channel drops no vias onto the rails of the
  operand rows, from the DFT buffers' lower edge to their lowest write pin. Its via stacks took M4
  tracks in the gcell column where the read wires of both buffers cross.
* Signal nets whose pins span 40 um or more across, and the nets that an SRAM drives, keep to M4 to
  M7, which leaves M2 and M3 below the DFT lane strip to the short nets.
* Global routing ends with no edge over capacity, where release 2.1 left 4, and the router ends
  with no violation, as on release 2.1 (first pass 20,790 violations against 10,724, none from the
  eighth of 11 passes on).
* The ECO stage reads the constraints after its first extraction, as the final report and the
  views do, so that its port delays count from the same reference register.
* Placement, the clock tree, the scan order and the routing are new. The die, the pins, the
  supplies and the 17 scan chains with their ports and lengths are those of release 2.1.

A top that integrated release 2.1 takes the new timing models. Pins, layers, keep-clear bands,
supplies, clocks and scan ports are unchanged, so its floorplan and grid stand. The reference
arrivals of ``cfg_clk`` in the delivered constraints are about 19 ps earlier (integration notes,
Mean arrival).

Sign-off
--------

Run s21 rebuilt the layouts of l4-c22 and l4-c23 byte for byte in a clean clone at ``4024251``
and ``54d977e``, and run s22 wrote the sign-off record on l4-c23 at ``54d977e`` (sign-off record,
Release 2.2, four lanes). Release 2.2 is commit ``4e0953f``: the release run s23, ``make signoff
SIGNOFF_RELEASE=1`` in s21's clone, gave SIGNOFF PASS under the release bars with 30 checks, and
every project check passed.

.. list-table::
   :header-rows: 1

   * - Figure
     - Limit or goal
     - Release 2.2
     - Run
   * - Interval, first element, whole port-symbol
     - 819, 20, 840 cycles
     - 819, 18, 836 cycles
     - s22
   * - Worst setup and hold slack, extracted, 5% OCV
     - 0 ps
     - +5.72 ps (SS, at ``rst_n``'s port budget; +13.5 ps between registers), +13.87 ps (FF)
     - s22
   * - Global route, edges over capacity; router violations left
     - none
     - 0; 0
     - l4-c22
   * - SLVT share
     - 28% of cells
     - 16.4%
     - l4-c23
   * - Idle power over full load, standard cells
     - 15%
     - 14.2% (4.721 of 33.346 mW at SS), from defined states
     - l4-c23
   * - Primed wait over full load, standard cells
     - none
     - 15.1% (5.021 of 33.346 mW at SS)
     - l4-c23
   * - Total power, busy segment
     - none
     - 118.7 mW at TT, of which 80.6 mW SRAMs (estimate)
     - s22
   * - Lines and branches
     - 90%
     - 99.4% and 99.2%, by the main bench
     - s23
   * - Mutants, all and control, main bench alone
     - 85%, 70%
     - 90.0%, 85.0%; survivors 2, 21, 28, 100, 104 and 111
     - s23
   * - Bench on the synthesized and final netlists
     - every run passes
     - the twelve runs pass from four starts each (24 items)
     - s23
   * - Port skew, ``clk`` at SS
     - 37 ps
     - 22.2 ps over 355 port registers
     - s23
   * - Static IR drop
     - 3% a rail
     - 1.51% on ``VDD`` and 1.47% on ``VSS`` (estimates)
     - s23
   * - DRC
     - pass
     - pass on 124 of the die's 620 windows, the command's sample
     - s23

The other figures of release 2.1 below hold for release 2.2 where they do not name the layout.

Open items
----------

* The strap pair's script also took out its six M5 to M6 vias in the operand rows, which it was
  not meant to touch; the M6 straps there join the grid at the other pairs, and the IR drop was
  read with them out.
* The setup margin at sign-off is +5.7 ps at ``rst_n``'s port budget (s22), against release 2.1's
  +13.85 ps and s15's +5.5 ps; between registers it is +13.5 ps. The clock tree on the new
  placement is slower at its late end (``clk`` 372.4 to 434.7 ps at SS against 376.0 to 426.4 ps),
  and the sign-off command took a later reference register for the port delays than on l4-c22
  (four-lane closure record, Third round). Which step of placement reads the grid's vias was not
  traced.
* The ECO stage's repair rounds end at +9.20 ps in the flow, at ``rst_n``, short of their 10 ps.
* The long-net rule is a per-net layer range of the layout tool's own, which OpenROAD's routers
  do not take.
* The detailed router left 104 of the long nets partly off M4 to M7 where it reached their pins.
* By the main bench alone, the release run leaves mutants 2, 21, 28, 100, 104 and 111 (s23), at
  90% and 85% against bars of 85% and 70%. The extra benches catch 21, 104 and 111 (CI at
  ``4024251``), and 2, 28 and 100 stay open (four-lane mutant survivors record).
* The other open items of release 2.1 stand (below), except global routing, which this release
  closes.

Release 2.1
===========

Release 2.1 is the four-lane block ``ulrs_l4`` of release 2.0 with the setup margin restored. The
RTL, netlist, floorplan, pins, placement, clock tree, scan chains and routing are those of release
2.0 (back-end run l4-c19). Only the ECO stage on the routed layout changed, and its layout is
back-end run l4-c20 (four-lane closure record, Setup margin after the leakage step). The views are
in ``views/release-2.1``. The abstract is that of release 2.0, and the timing models are new.

What changed
------------

* The ECO stage's leakage step keeps every path that it slows at 15 ps of setup slack or more. It
  guarded only the worst slack of the layout before, which let it take the bank read path to the
  output FIFO to +0.38 ps at sign-off.
* The repair rounds of the ECO stage aim at 10 ps of setup, where they aimed at 0.
* The clock-path listing (``make clock-paths``) reads a shared point behind an odd number of tree
  inverters at its falling edge.

A top that integrated release 2.0 takes the new timing models. Pins, layers, keep-clear bands,
supplies, clocks and scan are unchanged, so its floorplan and grid stand.

Sign-off
--------

Run s19 rebuilt the layout of l4-c20 byte for byte in a clean clone at ``0c21f2d`` and wrote the
sign-off record at ``f047b79`` (sign-off record, Release 2.1, four lanes). Release 2.1 is commit
``e387927``: the release run s20, ``make signoff SIGNOFF_RELEASE=1`` in the same clone, gave
SIGNOFF PASS under the release bars with 30 checks, and every project check passed.

.. list-table::
   :header-rows: 1

   * - Figure
     - Limit or goal
     - Release 2.1
     - Run
   * - Interval, first element, whole port-symbol
     - 819, 20, 840 cycles
     - 819, 18, 836 cycles
     - s19
   * - Worst setup and hold slack, extracted, 5% OCV
     - 0 ps
     - +13.85 ps (SS, at ``rst_n``'s port budget; +15.02 ps between registers), +12.63 ps (FF)
     - s19
   * - SLVT share
     - 28% of cells
     - 18.5%
     - l4-c20
   * - Idle power over full load, standard cells
     - 15%
     - 14.8% (5.051 of 34.200 mW at SS), from defined states
     - l4-c20
   * - Primed wait over full load, standard cells
     - none
     - 15.6% (5.345 of 34.200 mW at SS)
     - l4-c20
   * - Total power, busy segment
     - none
     - 119.4 mW at TT, of which 80.6 mW SRAMs (estimate)
     - s19
   * - Lines and branches
     - 90%
     - 99.4% and 99.2%, by the main bench
     - CI at ``f047b79``
   * - Mutants, all and control, main bench alone
     - 85%, 70%
     - 90.0%, 85.0%; survivors 2, 21, 28, 100, 104 and 111
     - s20
   * - Bench on the synthesized and final netlists
     - every run passes
     - the twelve runs pass from four starts each (24 items)
     - s20
   * - Port skew, ``clk`` at SS
     - 37 ps
     - 16.7 ps over 357 port registers
     - s20
   * - Static IR drop
     - 3% a rail
     - 1.51% on ``VDD`` and 1.37% on ``VSS`` (estimates)
     - s20
   * - DRC
     - pass
     - pass on 124 of the die's 620 windows, the command's sample
     - s20

The other figures of release 2.0 below hold for release 2.1, since its layout is that of l4-c19
up to the ECO stage.

Open items
----------

* Global routing still ends with 4 gcell edges one track over the adjusted capacity, which
  detailed routing clears with no violation left. The three in the band below the DFT lane strip
  end when long nets are kept to M4 and above, but the column of the operand channel at x = 50.7
  um does not, because both DFT buffers' read pins and an M5 strap meet there (four-lane closure
  record, Second round). It needs a floorplan change, which was not made.
* Idle power is 14.8% of full load against the limit of 15% (l4-c20), 0.6 points more than on
  release 2.0, because the leakage step now leaves more cells at faster threshold voltages. The
  primed wait draws 15.6%, which no limit covers.
* By the main bench alone, the release run leaves mutants 2, 21, 28, 100, 104 and 111 (s20), at
  90% and 85% against bars of 85% and 70%. The extra benches catch 21, 104 and 111 (CI at
  ``f047b79``), and 2, 28 and 100 stay open (four-lane mutant survivors record).
* The other open items of release 2.0 stand (below), except the thin setup margin and the clock-path
  listing's shared point, which this release closes.

Release 2.0
===========

Release 2.0 is the four-lane block ``ulrs_l4``: the function of release 1.2 at ``LANES`` = 4, one
port-symbol in 819 cycles, first element within 20 cycles and whole port-symbol within 840, in an
outline of its own (design plan, Release 2.0). Its RTL is frozen at commit ``4f13710``. Sign-off
run s15 gave SIGNOFF PASS on commit ``246f5e8`` with the layout of back-end run l4-b7, and the
layout was then closed again. Release 2.0 is commit ``b528a2a``, with the layout of back-end run
l4-c19, which release run s18 signed off. Its views are in ``views/release-2.0`` at that commit.
Every figure below names the run that made it.

What changed
------------

* The RTL is that of release 1.2, with ``CONTROL`` and the drop queue written into the source,
  the DFT engine at ``LANES`` butterfly lanes for 2, 3 and 4 lanes with a schedule for each count
  (design plan, DFT schedule at 2, 3 and 4 lanes), the four-lane sweep start and a map buffer of
  three words. The two-lane configuration ``ulrs`` stays a tested RTL configuration of the main
  line, and three lanes an extra bench with no layout.
* The interface specification gives the sweep and readout timing, the bank guard and the map fetch
  at each lane count, the back-to-back limit of the look-ahead, and the handover lead. At four
  lanes a sweep starts at its lowest owned word only after a drained readout and otherwise at word
  0, the IFFT sees up to one beat a cycle, ``LATE`` is set from a start 3 cycles late, and the
  latency bounds need the strobe sampled at least 2 cycles after the previous port-symbol's last
  beat is first offered.
* ``PARAMS`` reads 0x1084 at four lanes, 0x1083 at three and 0x1082 at two.
* The floorplan is derived from the four-lane netlist at 62% utilisation in a 1.6:1 core, with
  the four DFT butterfly lanes abreast in one strip under the DFT buffers (design plan, Release 2.0,
  Floorplan). The outline is 306.126 x 193.05 um against 284.310 x 179.550 um, and
  the pins keep their edges and layers.
* The flow repairs setup a second time after placement with a 15 ps margin, and the ECO stage puts
  capture flops that miss setup one clock buffer later (four-lane back-end record).
* The testbench runs the sustained cases of review findings F1, F3 and F5 and the priming case at
  four lanes, and checks every settled interval of the sustained run (review record, Release
  2.0).
* Release 1.2's ECO patches, scripts and sign-off configuration are gone from the main line;
  release 1.2 is rebuilt and signed off at its commit ``df90913``.
* The integration notes are those of the four-lane block, and the views are in
  ``views/release-2.0``.

After s15 the clock tree, global routing and scan order were closed again at their causes
(four-lane closure record). Each DFT butterfly lane has a clock trunk of its own, with its subtree
built to 6 ps of skew, in place of clock buffers that the ECO stage placed late. The DFT operand
words are interleaved across their channel, the registers there are staggered by bit, and the
power grid's via stacks stand on the routing tracks, which took the last global route from 61 gcell
edges over capacity to 4. The scan flops are ordered by location inside their clock-gate groups.
The ECO stage repairs hold to 12 ps and ends with a leakage step to slower threshold voltages, and
the idle-power check simulates the netlist from defined states, which gives 14.2% on l4-c19.

Sign-off
--------

Runs s16 to s18 ran in one clean clone with the lock beside it (sign-off record, Release 2.0, four
lanes, after the closure). s16, ``make signoff SIGNOFF_RELEASE=1`` at ``8787ac8``, rebuilt every
stage to GDS and the views in 16 minutes, gave the final DEF, parasitics, netlist and views of
l4-c19 byte for byte, and passed the clock report and every project check; its sign-off command
refused the release bars with a record in one run, which the target no longer asks. s17, at
``eecfa10``, renewed the record with the checks that set its figures. s18, ``make signoff
SIGNOFF_RELEASE=1`` at ``b528a2a``, is the release run, and gave SIGNOFF PASS under the release bars with 30 checks.

.. list-table::
   :header-rows: 1

   * - Figure
     - Limit or goal
     - Release 2.0
     - Run
   * - Interval, first element, whole port-symbol
     - 819, 20, 840 cycles
     - 819, 18, 836 cycles
     - s17
   * - Worst setup and hold slack, extracted, 5% OCV
     - 0 ps
     - +0.38 ps (SS), +12.6 ps (FF)
     - s17
   * - Port skew, ``clk`` at SS
     - 37 ps
     - 16.8 ps over 357 port registers
     - s18
   * - Synthesized cells, registers
     - at most 324,000, with 216,000 planned
     - 113,135 (112,770 buffers and ties aside), 22,221
     - s17
   * - Die
     - at most 59,098 um2
     - 306.126 x 193.05 um, 59,097.6 um2
     - l4-c19
   * - Utilisation, placed
     - 62% in a 1.6 to 1 core
     - 61.8% in 301.806 x 188.730 um
     - l4-c19
   * - SLVT share
     - 28% of cells
     - 16.1%
     - l4-c19
   * - Idle power over full load, standard cells
     - 15%
     - 14.2% (4.807 of 33.957 mW at SS), from defined states
     - l4-c19
   * - Primed wait over full load, standard cells
     - none
     - 15.0% (5.102 of 33.957 mW at SS)
     - l4-c19
   * - Total power, busy segment
     - none
     - 119.3 mW at TT, of which 80.6 mW SRAMs (estimate)
     - s17
   * - Static IR drop
     - 3% a rail
     - 1.51% on ``VDD`` and 1.37% on ``VSS`` (estimates)
     - s18
   * - Router violations after detailed routing
     - 0
     - 0, where the last global route left 4 gcell edges one track over capacity
     - l4-c19
   * - ``clk`` insertion delay and worst tree slew, SS
     - 60 ps of clock-path slew
     - 376.0 to 426.4 ps, 41.7 ps
     - l4-c19
   * - Lines and branches
     - 90%
     - 99.4% and 99.2%, by the main bench
     - CI at ``eecfa10``
   * - Mutants, all and control, main bench alone
     - 85%, 70%
     - 90.0%, 85.0%
     - CI at ``eecfa10``
   * - Sliced registers inside their slices
     - every one
     - 10,007 of 10,007
     - l4-c19
   * - Scan chains, scan shift
     - no mismatch
     - 17 chains, 22,217 flops, no mismatch
     - l4-c19
   * - Models against the flat layout, at every port
     - 2 ps optimistic
     - at most 0.11 ps optimistic
     - l4-c19
   * - Models against the sign-off's port slack
     - not judged
     - up to 19.5 ps optimistic at the inputs (SS), models of l4-b7
     - s15

Open items
----------

* The setup margin at sign-off is +0.38 ps, thinner than s15's +5.5 ps. The ECO stage's leakage
  step, which takes idle power under its limit, slowed the bank read path to the output FIFO from
  +147.2 ps to +4.90 ps in the flow, and sign-off reads it 4.5 ps slower still (four-lane closure
  record). The hold margin is +12.6 ps.
* Idle power is 14.2% of full load against the limit of 15% (l4-c19), from a netlist run with one
  random start state, in a two-state mode that the simulator marks as a trial. The primed wait
  draws 15.0%, which no limit covers. Part of it is the scheduler input register, which loads on
  ``desc_valid`` alone, so a descriptor held against a full FIFO keeps its two clock gates running
  (about 0.31 mW on the layout of s15). Changing that is an RTL change, and the RTL is frozen
  (record of the root gates with both job sets busy).
* The two-lane cycle schedule is kept, as the DFT unit bench's cycle checks, a trace of the
  sequencer outputs and of the mapper's ports, and the bench figures show, but the equivalence
  checker gave no answer in an hour, on the whole two-lane netlist or on the DFT engine alone,
  against release 1.2's RTL (``make CONFIG=ulrs release-schedule``, ``release-unit-schedule``).
* Mutant survivors at four lanes: 2, 28 and 100 over all benches, and 104 as well by the main bench
  alone (four-lane mutant survivors record). Mutants 2 (a look-ahead comparison in the DFT
  sequencer) and 100 (the ``map_build`` refusal state) are argued to change no output, and the
  equivalence checker gave no answer on either in 40 minutes. Mutant 28 (the map fetch's priority)
  has no port-level test, and the part of its argument for a rotated sweep rests on runs, not on a
  proof. Mutant 104 is caught only by the look-ahead bench.
* The look-ahead, late-start and busy-gate benches run as extra benches, so they count for coverage
  and mutants but not at a release, and run on the RTL only.
* Where the priming of a port-symbol behind a format 3 or 4 job straddles the drain of the readout
  before it (``B`` of 215 to 223 at 180 points), the RTL starts it up to 6 cycles later than the
  back-to-back rule of the interface specification gives, and that section does not say so
  (four-lane mutant survivors record).
* The late start near a drained readout is specified and checked for a port-symbol that waits for a
  format 2 beat (interface specification, Symbol strobe, Late start at four lanes). A last input
  that is a descriptor or a format 3 or 4 beat, a beat that waits for ``uci_ready``, a start under
  IFFT back-pressure, and two and three lanes were not run (record of the late start at four
  lanes).
* A port-symbol whose last beat comes 25 or 26 cycles before the previous sweep's last write starts
  up to 2 cycles late without ``LATE`` (interface specification, Symbol strobe), as release 1.2
  does at 26 cycles.
* The root-gate timing of the design plan with both job sets busy is checked by its own bench for
  one case. A set freed by the strobe that retires a port-symbol without a slot, ``REFUSED_BEATS``
  at 1, and two and three lanes were not run, and the main bench's gate checks keep the plan's
  former edges.
* Global routing ends with 4 gcell edges one track over the adjusted capacity (l4-c19), which
  detailed routing clears with no violation left.
* ``rst_n`` kept +15.4 ps against its bound at SS in s15 and keeps +15.6 ps in the flow's timing of
  l4-c19, and that slack still moves with the clock tree's insertion delay. The clock-path listing
  (``make clock-paths``) reads the shared point of three of its ten worst paths on l4-c19 wrongly,
  and those paths were not examined further.
* The timing models of s15 stood up to 19.5 ps optimistic at the inputs against the sign-off's port
  slack (integration notes, Hand-off views), and those of l4-c19 have no sign-off timing to be
  listed against. The view checks judge them against the flow's own timing only.
* The open items of release 1.2 at its commit stand for the two-lane block.

Release 1.2
===========

Release 1.2 is signed off at commit ``df90913`` (run s14). It adds the ``CONTROL`` register
(0x0018) with bit 0 ``REFUSED_BEATS``. With the bit at 1, every descriptor of format 2, 3 or 4
takes its beats from the encoder, whether decode accepts or refuses it, and the block drops the
beats of a refused job, so the encoder sends the beats of every UCI descriptor in order and needs
no copy of the decode checks (review point O5). With the bit at 0, its reset value, the block
behaves as release 1.1, which the equivalence checker proves on the final netlists. The interface
specification gives the rule at each value, the drop queue of four refused jobs in flight, the
descriptor leads at the value 1 and the outcome of a write in mid-traffic.

The change is a functional ECO on the routed layout of release 1.1. The release 1.1 RTL, cases,
testbench, constraints and flow are unchanged, and ``make`` still rebuilds release 1.1 and its
sign-off. The RTL, model, case and bench changes are patches in ``eco/``, applied to a copy in
``build/eco/src``.

What changed
------------

* RTL (``eco/rtl.patch``): ``CONTROL`` in ``cfg_regs``; in ``desc_queue`` the beat count that
  every UCI descriptor takes and the decode wait for a full drop queue; in ``uci_queue`` the
  stream and decoded-end counters, four drop records, the registered drop flags and the take
  signal gated at one point (``uci_store``), where ``drop_beat`` counts only with the bit set.
  Every point where new logic meets release 1.1 logic takes the bit in the same cycle.
* Model, generator and cases (``eco/model.patch``, ``eco/cases.patch``): five case folders at
  the value 1, and the ECO's bench description (``eco/bench.patch``) with four of them among its
  twelve runs.
* The ECO flow: the endpoint comparison of the two synthesized netlists with clock-gate enables,
  the patch against the routed netlist (458 cells, 84 flops, 74 rewired endpoints, 112 removed
  cells), and the layout steps on a copy of the routed database. The new flops get 9 leaf buffers
  of their own, each a copy of a release 1.1 leaf on that leaf's parent net, and 5 lone flops join
  release 1.1 leaves (design plan, ECO clock leaves; ECO record).
* The sign-off configuration of the ECO (``signoff/ulrs_eco.toml``) with its frozen table and
  goals, and the views of release 1.2 in ``views/release-1.2``.

Sign-off
--------

Run s14 is ``make signoff`` in a clean clone of commit ``df90913`` with the lock beside it, alone
on the machine (83 minutes on eight cores). Release 1.1 gave SIGNOFF PASS with 29 checks and every project check
passed. The ECO steps then rebuilt the layout of ECO run e10 byte for byte, and its sign-off gave
SIGNOFF PASS with 30 checks, among them frozen (placement, clock tree, pins, pin order,
outline and the M8 and M9 supply layers against the release 1.1 DEF) and goals. Every project check
passed on the ECO's views: the clock report, scan shift on all 17 chains, four-state on the RTL and
both netlists, SLVT, utilisation at the freeze, slice offsets, idle power and the view checks. The
bit-0 proof was EQUIVALENT, and its two faults gave NOT-EQUIVALENT. ``signoff run ... --release``
then passed on both configurations in the same clone (sign-off record).

.. list-table::
   :header-rows: 1

   * - Figure
     - Limit or goal
     - Run s14
   * - Interval, first element, whole port-symbol
     - 1638, 20, 1659 cycles
     - 1638, 19, 1655 cycles
   * - Worst setup and hold slack, extracted, 5% OCV
     - 0 ps
     - +9.1 ps (SS), +10.0 ps (FF)
   * - Cells added, removed, moved, resized
     - at most 800 added
     - 626, 112, 0, 0
   * - Nets rerouted
     - at most 1,516
     - 1,156
   * - Die
     - at most 51,048 um2
     - 51,047.9 um2, as release 1.1
   * - ``clk`` worst tree slew at SS, insertion delays
     - 60 ps
     - 47.6 ps, 345.7 to 419.8 ps (345.1 to 419.0 ps in release 1.1)
   * - Power, busy segment, and static drop
     - 3% a rail
     - 111.6 mW (SRAMs an estimate), 1.75%
   * - Idle power over full load, standard cells
     - 15%
     - 13.0% (3.578 of 27.558 mW at SS)
   * - Mutants, all and control, main bench alone
     - 85%, 70%
     - 90.0%, 85.0%
   * - Lines and branches
     - 90%
     - 100% and 99.9%

Open items
----------

* The fault check of the patch proof is a target of its own (``make eco-diff-check-fault``), run
  once by hand (on the netlist of ECO run e10 it found the difference at the output ``uci_ready`` in 636 seconds), and not part of ``make signoff``. A patch that leaves out one rewire
  differs from the RTL only after a ``CONTROL`` write through the configuration port, and the
  equivalence checker had no answer to it in 30 minutes, so the fault that is run is a patch cell
  of another function.
* The new leaf buffers load the BUFx2 and BUFx3 buffers above them, so nine release 1.1 register
  leaves are clocked up to 12.9 ps later than in release 1.1 (ECO record). Timing, the clock
  report and the port-register skew pass with it.
* The patch extraction proves only the net equalities that the patch uses; the other register
  endpoints that simulate alike are left to the equivalence checks, which pass.
* The probe points at the value 1 and the read-back of ``CONTROL`` run only on the RTL, as extra
  benches; no stimulus line of the locked testbench reads a register.
* Chains 10 and 15 change polarity, and chain 10 grows to 1,259 flops (integration notes at
  ``df90913``, Scan).
* The ECO's layout steps run in ``make signoff`` and not in CI, because the patch extraction
  takes 13 minutes on one processor.
* Every open item of release 1.1 below stands.

Release 1.1
===========

Release 1.1 is commit ``54c5c2f``. It hands the ``ulrs`` hard macro to chip integration again, with the DFT engine brought
to the requirements: its butterflies follow ``LANES``. At ``LANES`` = 2 the engine has two
butterfly lanes, each with one complex multiplier in the three-multiply form and its own twiddle
lookup, so six multipliers and two lookups where release 1.0 had twelve and four. The r = 0 term
is formed by shifts and adds, and a radix-2 butterfly makes both outputs from one product with the
half-turn correction from the twiddle table's rounding flags (design plan, DFT engine). Every
output stays bit-exact with release 1.0: the locked testbench and cases pass unchanged, and the
interface (ports, interval, latency bounds, ``LEAD_DESC`` and ``LEAD_DFT``) is the same.

What changed
------------

* The DFT engine (``dft_engine``, ``dft_sequencer``, ``dft_operand``, ``dft_lane``,
  ``dft_twiddle``), frozen at commit ``a11dc85``. The whole design synthesizes to 78,017 cells
  against 81,749, and the engine alone to 21,480 cells against 26,181 (trial synthesis record).
* The outline, derived again at 62% placed utilisation in a 1.6 to 1 core: 284.31 x 179.55 um
  (51,047.9 um2) against 284.688 x 179.550 um. The pin edges, macro order and orientations are
  kept, and the DFT slices are drawn again (design plan, DFT slices).
* The flow orders the scan chains by clock branch after the tree is built, which removes most of
  the hold buffers that the merged clock gates of release 1.0 cost, and keeps SRAM clock chains
  off the clock port's net (hold buffer record, layout record of release 1.1).
* New tests: the product-sharing check, the DFT lane unit bench, the 8-cycle stream B hold and
  more 96 and 192-point jobs in the DFT unit bench, and six lead cases at exactly ``LEAD_DFT``.
  CI now runs the unit benches.

Sign-off
--------

Sign-off run s9 is ``make signoff`` in a clean clone of ``a6455a9`` on eight cores, in 40
minutes. It gave SIGNOFF PASS with 29 checks in both modes at the slow and fast corners, and
every project check passed on the same final views. CI (``.ci/run`` with an empty home folder)
passed on the same commit in 21 minutes, with the routed netlist proved equal to the RTL. The
commits after ``a6455a9`` change documents and records only. ``signoff run signoff/ulrs.toml
--release`` in the clone of s9, brought to ``54c5c2f``, passed the release bars with 30 checks,
the record check against ``runs/signoff.csv`` included. At a release the mutant score counts the
main bench alone: 90.0% of all and 85.0% of control mutants, against bars of 85% and 70%.

.. list-table::
   :header-rows: 1

   * - Figure
     - Limit
     - Run s9
   * - Port-symbol interval, first element, whole port-symbol
     - 1638, 20, 1659 cycles
     - 1638, 19, 1655 cycles
   * - Longest DFT job and the lead it needs
     - ``LEAD_DFT`` = 1024
     - 916 cycles (180 points), lead 929, 95 cycles in hand
   * - Worst setup and hold slack, extracted, 5% OCV
     - 0 ps
     - +11.8 ps (SS), +9.9 ps (FF)
   * - Synthesized cells
     - 160,000
     - 78,017
   * - Die
     - 51,736 um2, and the outline goal of 51,048 um2
     - 284.31 x 179.55 um, 51,047.9 um2
   * - Utilisation, placed and routed
     - 62% in a 1.6 to 1 core
     - 61.6%, aspect 1.598, and 63.0%
   * - Hold buffers, routed
     - none
     - 2,021 (170.1 um2), against 5,899 in release 1.0
   * - SLVT share
     - 28% of cells
     - 23.2%
   * - Idle power over full load, standard cells
     - 15%
     - 12.4% (3.396 of 27.371 mW at SS)
   * - Static IR drop
     - 3% a rail
     - 1.75% (12.3 mV), an estimate
   * - Total power, busy segment
     - none
     - 111.4 mW, of which 80.2 mW SRAMs (estimate)
   * - ``clk`` skew and worst tree slew, SS
     - 60 ps of clock-path slew
     - 73.8 ps, 47.6 ps
   * - Mutants caught
     - 85% and 70%
     - 93.3% and 90.0% with the probe and lead benches
   * - Sliced registers inside their slices
     - every one
     - 6,959 of 6,959

The hand-off views are those of release 1.0 in kind (below), written again from the new layout.
The committed LEF and the two Liberty models equal a fresh build (``rebuilt``, passed in s9), and
the view checks passed. The integration notes of that commit give the new outline, pins, clocks,
budgets, scan chains and power.

Open items
----------

* ``LEAD_DFT`` keeps 95 cycles (9%) in hand for the 180-point job, about 87 when a format 2 sweep
  pauses the look-ahead once. Release 1.0 kept 10% (design plan, LEAD_DFT at two butterfly
  lanes).
* The six lead cases and the root-gate probe run as extra benches, which the sign-off command
  runs for coverage and mutants on the RTL but not at a release and not on the netlists, because
  its design check takes at most 12 bench runs and the locked design has 12.
* Five mutants survive: the load of a next chunk's second x_0 half that no later step reads, the
  negative clip of a lane's radix-2 partner output (caught by the lane unit bench, which the
  sign-off command does not run), and three in ``re_mapper``, ``map_build`` and ``cfg_port`` as in
  release 1.0. One branch of the DFT sequencer is never taken (99.9% of branches).
* The DFT schedule is built for ``LANES`` = 2, and other lane counts stop at elaboration.
* ``rst_n`` keeps about 19 ps of slack at SS under a bound that moves with the clock tree's
  insertion delay. Symbol bank 4's SRAM clock comes 22 ps ahead of the first register, which sets
  the ``clk`` skew of 73.8 ps.
* The SRAM views are typical only, so SRAM timing, power and IR are estimates. DRC sampled 105 of
  522 windows. The kit has no LVS deck, and the check traced metal to pins.
* In the ``rtl`` check 1,497 of 59,061 compare points rest on random cycles. The flow's own
  equivalence run proves the routed netlist in full.
* Global routing ends with 9 gcell edges over their adjusted capacity, which the detailed router
  closes.
* Review point O5 stays an integration rule.

Release 1.0
===========

Release 1.0 is commit ``7690b8a``. It hands the ``ulrs`` hard macro to chip integration, which
places two copies, one per uplink carrier. The macro is the frozen RTL of commit ``cc4bdbb``
(``LANES`` = 2), synthesized with up to 64 registers behind one inferred clock gate, and laid out by
the flow of commit ``a684d24``, which the release leaves unchanged. The commits between them choose
the delivered constraints' reference register on the extracted layout and bring the documents up
to date.

Sign-off
--------

Sign-off run s7 is ``make signoff`` in a clean clone of ``7690b8a`` on eight cores, in 33 minutes.
The sign-off command gave SIGNOFF PASS with 29 checks in both modes at the slow and fast corners,
and every project check passed on the same final views. ``signoff run signoff/ulrs.toml
--release`` in the same clone then passed too, with the record check. The final DEF equals that of
run s6 on ``a684d24`` byte for byte, and the figures below are the same in both.

.. list-table::
   :header-rows: 1

   * - Figure
     - Limit
     - Runs s6 and s7
   * - Port-symbol interval, first element, whole port-symbol
     - 1638, 20, 1659 cycles
     - 1638, 19, 1655 cycles
   * - Worst setup and hold slack, extracted, 5% OCV
     - 0 ps
     - +18.2 ps (SS), +6.7 ps (FF)
   * - Synthesized cells
     - 160,000
     - 81,749
   * - Die
     - 51,736 um2
     - 284.688 x 179.550 um, 51,115.7 um2
   * - Utilisation, placed
     - 62% in a 1.6 to 1 core
     - 61.6%, aspect 1.600
   * - SLVT share
     - 28% of cells
     - 22.9%
   * - Idle power over full load, standard cells
     - 15%
     - 11.6% (3.289 of 28.319 mW at SS)
   * - Static IR drop
     - 3% a rail
     - 1.78% (12.5 mV), an estimate
   * - Total power, busy segment
     - none
     - 112.1 mW, of which 80.2 mW SRAMs (estimate)
   * - ``clk`` skew and worst tree slew, SS
     - 60 ps of clock-path slew
     - 53.4 ps, 42.3 ps
   * - Mutants caught
     - 85% and 70%
     - 93.3% and 85.0% (90.0% and 80.0% by the main bench alone)
   * - Sliced registers inside their slices
     - every one
     - 5,519 of 5,519

Hand-off views
--------------

``make views`` writes them from the final database into ``build/views``. The LEF and the two
Liberty models are committed in ``views/`` and the sign-off command compares them with a fresh
build (``rebuilt``, passed in s6 and s7).

.. list-table::
   :header-rows: 1

   * - View
     - File
   * - GDS, merged, with fill cells
     - ``build/views/ulrs_top.gds``
   * - LEF abstract, M1 to M7 blocked, VDD and VSS on M8 and M9
     - ``views/ulrs_top.lef``
   * - Liberty at SS (0.63 V, 100 C) and FF
     - ``views/ulrs_top_ss.lib``, ``views/ulrs_top_ff.lib``
   * - Netlist without and with physical-only cells
     - ``build/views/ulrs_top.v``, ``build/views/ulrs_top_physical.v``
   * - SPEF at SS and FF (one extraction)
     - ``build/views/ulrs_top_ss.spef``, ``build/views/ulrs_top_ff.spef``
   * - SDC of each mode at each corner, port budgets as numbers
     - ``build/views/ulrs_top_{func,shift}_{ss,ff}.sdc``

``make view-checks`` timed a wrapper of one macro from its Liberty under the delivered constraints
against the flat layout, and the models stayed within 2 ps of it at every port in both modes and
corners. The setup of ``rst_n`` and ``cfg_rst_n`` is not compared, because their bound ignores clock
latency and no model arc can state that. The abstract agreed with the DEF and the GDS in size, all
456 signal pins and the supply pins. The integration notes of that commit give the rest of what
the top needs.

Open items
----------

* The DFT engine keeps four multiply-accumulate lanes at ``LANES`` = 2, which departs from the
  requirements (item 2). With two lanes the 192-point look-ahead would take about 1,590 cycles
  and need a ``LEAD_DFT`` of about 1,770 (design plan, Look-ahead and the lane count).
* The root-gate checks run in a probe bench that the sign-off command counts for mutants and
  coverage but not at a release, so mutants 21 and 110 are caught only there.
* The merged clock gates cost 1,193 more hold buffers than the frozen flow (clock structure
  record). Hold at FF is +6.7 ps.
* The SRAM views are typical only, so SRAM timing, power and IR are estimates. DRC sampled 105 of
  522 windows. The kit has no LVS deck, and the check traced metal to pins.
* In the ``rtl`` check 1,548 of 56,166 compare points rest on random cycles. The flow's own
  equivalence run proves the routed netlist in full.
* Global routing ends with one gcell edge one track over its adjusted capacity, which the
  detailed router closes.
* Review point O5 stays an integration rule.
