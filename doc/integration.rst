=================================
Changwon-ULRS integration notes
=================================

Changwon-ULRS is one flat ASAP7 hard macro, design ``ulrs`` with top module
``ulrs_top``, that generates the uplink reference signals and the PUCCH of one
uplink carrier. The modem places two copies, one per carrier. Each copy takes
job descriptors from the uplink scheduler and coded UCI bits from the encoder
on its west edge, streams symbols to the IFFT from its east edge, and is
configured through a request/acknowledge port on its north edge. The RTL is
frozen at commit ``cc4bdbb`` with ``LANES`` = 2.

The figures here come from sign-off run s4 (``make signoff`` in a clean clone
of commit ``4075918``, in the sign-off record) unless a row names another
source. Where we measured a figure ourselves, we did it on the final DEF and
SPEF of s4 and say which script ran. The macro is not signed off. Run s4
passed 27 checks of the sign-off command and left its throughput and
whole-symbol latency goals open (see Verification).

Outline and pins
================

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - Outline
     - 286.416 x 180.630 um, 51,735.3 um2, origin (0, 0) at the lower left
   * - Core
     - 282.096 x 176.310 um, inset 2.16 um on each side
   * - Signal pins
     - 456, all on the outline, 197 west, 137 east, 87 north, 35 south
   * - Supply pins
     - ``VDD`` and ``VSS``, 26 shapes each on M9 (see Supplies)
   * - Signal layers inside
     - M1 to M7
   * - Supply mesh inside
     - M8 and M9

West and east pins are M4 shapes of 0.084 x 0.024 um, and north and south
pins are M5 shapes of 0.024 x 0.084 um, each touching the outline. The tables
give pin centres, as y for the west and east edges and as x for the north and
south edges, read from the final DEF of s4. The pin placement script and the
frozen outline fix them.

West edge (x = 0, M4)
---------------------

.. list-table::
   :header-rows: 1

   * - Pins
     - Dir
     - y (um)
     - Notes
   * - ``uci_valid``
     - in
     - 4.140
     -
   * - ``uci_ready``
     - out
     - 4.476
     -
   * - ``uci_data[63:0]``
     - in
     - 4.812 to 25.020
     - bit 0 lowest, ascending, 0.288 or 0.336 um apart
   * - ``sym_strobe``
     - in
     - 25.356
     -
   * - ``desc_valid``
     - in
     - 25.692
     -
   * - ``desc_ready``
     - out
     - 25.980
     -
   * - ``desc_data[40:0]``
     - in
     - 26.316 to 39.180
     - ascending, as above
   * - ``desc_data[127:41]``
     - in
     - 80.028 to 107.676
     - ascending, as above

No pin lies between y = 39.18 and 80.03, which is kept clear for the lanes'
bit slices.

East edge (x = 286.416, M4)
---------------------------

.. list-table::
   :header-rows: 1

   * - Pins
     - Dir
     - y (um)
     - Notes
   * - ``ifft_data[127:0]``
     - out
     - 2.220 to 38.796
     - bit ``i`` at 2.220 + 0.288 ``i``, level with the symbol banks'
       read-data pins
   * - ``ifft_last``
     - out
     - 40.044
     -
   * - ``ifft_symbol[0]``
     - out
     - 40.140
     -
   * - ``ifft_valid``
     - out
     - 40.236
     -
   * - ``ifft_symbol[1]``, ``[3]``, ``[2]``
     - out
     - 40.332, 40.428, 40.524
     -
   * - ``ifft_ready``
     - in
     - 40.620
     -
   * - ``ifft_port[1]``, ``[0]``
     - out
     - 40.716, 40.812
     -

North edge (y = 180.630, M5)
----------------------------

.. list-table::
   :header-rows: 1

   * - Pins
     - Dir
     - x (um)
     - Notes
   * - ``cfg_req``, ``cfg_write``, ``cfg_addr[15:2]``, ``cfg_wdata[31:0]``,
       ``cfg_ack``, ``cfg_rdata[31:0]``, ``cfg_clk``, ``cfg_rst_n``
     - in, out
     - 154.092 to 161.964
     - 83 pins 0.096 um apart, in the pin placer's order. ``cfg_clk`` at
       156.684, ``cfg_rst_n`` at 158.508, ``cfg_req`` at 159.948,
       ``cfg_ack`` at 159.660
   * - ``clk``
     - in
     - 172.236
     - above the six root clock gates
   * - ``rst_n``
     - in
     - 208.908
     -
   * - ``cfg_addr[1]``, ``cfg_addr[0]``
     - in
     - 280.812, 280.908
     - not read by the block

South edge (y = 0, M5)
----------------------

.. list-table::
   :header-rows: 1

   * - Pins
     - Dir
     - x (um)
     - Notes
   * - ``scan_en``
     - in
     - 96.204
     -
   * - ``scan_in[16:0]``, ``scan_out[16:0]``
     - in, out
     - 35.724 to 99.180
     - 32 of them between 94.668 and 99.180, ``scan_in[2]`` at 35.724 and
       ``scan_in[5]`` at 54.828. Each chain's pins are in the scan table.

Every input must be driven. ``desc_data[127:119]`` (reserved descriptor bits)
and ``cfg_addr[1:0]`` are not read and may be tied off.

Supplies
========

The macro has one supply domain, ``VDD`` and ``VSS``. Inside, M1 and M2 rails
feed the rows, M5 and M6 straps cross the logic and each SRAM's M4 supply
stripes, M7 steps up, and an M8 and M9 mesh covers the whole core. The M9
straps are the macro's supply pins. The table gives the M8 and M9 straps of
the final DEF of s4.

.. list-table::
   :header-rows: 1

   * - Net
     - Layer
     - Direction
     - Width (um)
     - Centres (um)
     - Extent (um)
   * - ``VDD``
     - M9, pins
     - vertical
     - 1.6
     - x = 8.06 + 10.8 ``k``, ``k`` = 0 to 25
     - y = 2.151 to 178.479
   * - ``VSS``
     - M9, pins
     - vertical
     - 1.6
     - x = 4.86 + 10.8 ``k``, ``k`` = 0 to 25
     - y = 2.151 to 178.479
   * - ``VDD``
     - M8
     - horizontal
     - 1.6
     - y = 8.06 + 10.8 ``k``, ``k`` = 0 to 15
     - x = 5.676 to 278.860
   * - ``VSS``
     - M8
     - horizontal
     - 1.6
     - y = 4.86 + 10.8 ``k``, ``k`` = 0 to 16
     - x = 4.060 to 275.660

The top's grid lands on the macro at M9. Its M9 straps must run over the
macro on exactly these x positions, with the same 1.6 um width, so that they
overlap the pin shapes between y = 2.151 and 178.479. The top's M9 grid
over the macro therefore keeps the macro's 10.8 um pitch, and the macro's
origin is placed so that ``x_origin + 4.86`` falls on one of the top's
``VSS`` straps and ``x_origin + 8.06`` on the ``VDD`` strap beside it. The
top's own M8 must stay outside the outline, because M8 inside belongs to the
macro's mesh.

IR drop
-------

The specification allows a static drop of 3% on each rail, with 3 mW taken
for each 256x128 SRAM and 1.5 mW for each other SRAM. The sign-off command
judged the drop of s4 with ideal supplies on the 26 M9 pin shapes of each
rail, and it passed. Its figure is not among those that the sign-off record
keeps, so the macro's share of the 3% is still open:

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
     - Source
   * - Macro's static drop, worst rail
     - open, not recorded
     - ``ir_drop_pct`` and ``ir_drop_mv`` of the sign-off report of s4, or
       of the next sign-off run
   * - Left to the top
     - 3% less the macro's drop
     -

Drops add across the levels. The drop from the top's supply to the macro's
M9 pins, plus the macro's own drop, must stay within 3% on each rail, so the
top has the remainder for its own grid. The macro's figure holds only if the
top feeds all 26 pin shapes of each rail.

Clocks and resets
=================

.. list-table::
   :header-rows: 1

   * - Clock
     - ``func``
     - ``shift``
     - Domain
   * - ``clk``
     - 740 ps
     - 10 ns
     - compute, 16 scan chains
   * - ``cfg_clk``
     - 4 ns
     - 10 ns
     - configuration port, one scan chain

The two clocks are asynchronous to each other. The only paths between them
are the synchronised request and acknowledge of the configuration port and
the words that these qualify, bounded inside the macro to one ``clk`` period.
The top needs no timing relation between ``clk`` and ``cfg_clk``.

Each clock enters from the north edge and is buffered inside. The six root
clock gates stand just below the ``clk`` pin, and the tree, the SRAM clock
chains and all clock gates are inside the macro. We measured the insertion
delay on the final DEF and SPEF of s4 with the script of ``make
clock-report`` (functional mode). Its slow-corner figures are those of s4's
own clock report (98.9 ps of skew over 17,926 sinks, 41.9 ps worst slew).

.. list-table::
   :header-rows: 1

   * - Corner
     - ``clk``, all sinks (ps)
     - ``clk``, registers (ps)
     - ``clk`` skew (ps)
     - ``clk`` mean arrival (ps)
     - ``cfg_clk`` (ps)
     - ``cfg_clk`` mean arrival (ps)
   * - SS
     - 312.8 to 411.7
     - 353.7 to 396.4
     - 98.9
     - 344.5
     - 130.8 to 132.4
     - 121.7
   * - TT
     - 221.5 to 293.6
     - 250.6 to 280.4
     - 72.0
     -
     - 89.9 to 93.7
     -
   * - FF
     - 169.4 to 226.9
     - 191.7 to 219.2
     - 57.5
     - 188.8
     - 66.3 to 71.8
     - 63.7

The sink ranges are late arrivals and include the 13 SRAM clock pins, which
are the earliest and latest sinks at SS (the base-sequence RAM at 312.8 ps
and bank macro 0 at 411.7 ps). The mean arrival is the one that the port
budgets count from. It is the mean over the rising-edge registers, without
SRAMs and clock gates, of the midpoint between early and late arrival with
the 5% derates, as the ``at_mean_arrival`` procedure that the constraints
source takes it. We read it with ``mean_clock_arrival`` of the same file in a
one-off session at SS and FF, so TT has none.

Resets
------

Both resets are active low, asynchronous at the pin and synchronised inside
by two stages in their own domain. Both clocks must run during either reset.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length
     - Clears
   * - ``rst_n``
     - 32 ``clk`` cycles
     - queues, job slots, strobe count, sweep, readout and all registers
       (the base-sequence RAM keeps its contents)
   * - ``cfg_rst_n``
     - 16 ``cfg_clk`` cycles
     - the configuration front end only

At power-up both resets are asserted together, and ``cfg_req`` must be low
while ``cfg_rst_n`` is low. ``desc_ready``, ``uci_ready`` and ``ifft_valid``
are low from the first cycle of the internal reset and the ready outputs rise
at most 8 ``clk`` cycles after ``rst_n`` rises. The interface specification
(section Resets) gives each port's value during each reset and what a reset
in the middle of a transfer does.

Configuration after reset
-------------------------

#. Release ``cfg_rst_n`` and ``rst_n`` after their minimum lengths. A request
   raised during the compute reset waits until it ends.
#. Read ``ID`` (0x554C5253) and ``PARAMS`` to confirm the copy and its lane
   count.
#. After power-up only, load the base-sequence RAM words that the
   scheduler will use, ``BSP_LO[a]`` then ``BSP_HI[a]`` for each word. The
   RAM has no reset and keeps its contents through later compute resets.
#. After each compute reset, write the ``COVER[p]`` and ``GOLD_X1[p]``,
   ``GOLD_X2[p]`` profiles that the jobs will use, since the reset returns
   them to their reset values.
#. Wait for ``cfg_ack`` of the last write, then send the first descriptor.
   A port-symbol whose preparation starts after a write's acknowledge uses
   the new value. One already in preparation may get the old or the new one.

Port budgets
============

Each budget is the share of the clock period that the block leaves to the
outside, as input and output delays in the block's constraints. Each delay
counts from the mean clock arrival at the block's own registers, not from the
``clk`` or ``cfg_clk`` pin. The neighbour's register must therefore be clocked
at that arrival. The top's tree treats the macro's clock pin as a sink whose
own insertion delay is the one that the Liberty views state (a mean arrival
of 344.5 ps at SS and 188.8 ps at FF for ``clk``, measured as above).

.. list-table::
   :header-rows: 1

   * - Interface
     - Ports
     - Clock
     - ``func``, in (ps)
     - ``func``, out (ps)
   * - Scheduler
     - ``desc_valid``, ``desc_data`` in, ``desc_ready`` out
     - ``clk``
     - 300
     - 300
   * - Encoder
     - ``uci_valid``, ``uci_data`` in, ``uci_ready`` out
     - ``clk``
     - 300
     - 300
   * - Symbol timing
     - ``sym_strobe``
     - ``clk``
     - 330
     -
   * - IFFT
     - ``ifft_ready`` in, ``ifft_valid``, ``ifft_data``, ``ifft_port``,
       ``ifft_symbol``, ``ifft_last`` out
     - ``clk``
     - 370
     - 370
   * - Configuration
     - ``cfg_req``, ``cfg_write``, ``cfg_addr``, ``cfg_wdata`` in,
       ``cfg_ack``, ``cfg_rdata`` out
     - ``cfg_clk``
     - 1,800
     - 1,800
   * - Reset and scan, compute
     - ``rst_n``, ``scan_en``, ``scan_in[15:0]`` in, ``scan_out[15:0]`` out
     - ``clk``
     - 300
     - 300
   * - Reset and scan, configuration
     - ``cfg_rst_n``, ``scan_in[16]`` in, ``scan_out[16]`` out
     - ``cfg_clk``
     - 300
     - 300

In ``shift`` all ports but the clocks have 3 ns of the 10 ns period, in and
out, and each keeps the clock of its function (chains 0 to 15 on ``clk``,
chain 16 on ``cfg_clk``). The minimum delays are 0 in both modes.

What the neighbour must meet, with its clock at the macro's mean arrival:

* For an input, its clock-to-output and the wire to the macro pin within the
  budget (300 ps for the scheduler and encoder, 330 ps for the strobe, 370 ps
  for ``ifft_ready``, 1.8 ns of the 4 ns configuration period).
* For an output, the wire from the macro pin and its own setup within the
  budget.
* For hold, no margin from the block, since the minimum delays are 0.
* The block was timed with a ``BUFx2_ASAP7_75t_R`` driving each input, the
  clock ports included, and with 5 fF on each output and 10 fF on the IFFT
  outputs, because the IFFT is the farther neighbour. A weaker driver or a
  heavier load must be shown in the top's flat timing.

``rst_n`` and ``cfg_rst_n`` are asynchronous. Inside the macro only their wire
to the first synchroniser stage is bounded (one period of their clock), with
no hold check, so the top only needs a clean, glitch-free level at the pin.

Traffic rules
=============

The interface specification is the reference for the rules here. These are
the ones that the scheduler, the encoder, the IFFT and the software must keep.

Strobe and leads
----------------

``sym_strobe`` is high for exactly one ``clk`` cycle once per symbol, for
every symbol, including a symbol without jobs. Up to three strobes are held
while they wait, and a fourth sets ``STROBE`` and is lost. A strobe during a
compute reset is lost.

A port-symbol meets its latency bounds only when it is ready at its strobe.
With the block otherwise idle it is ready when these inputs were accepted at
least the given number of ``clk`` cycles before the strobe is sampled:

.. list-table::
   :header-rows: 1

   * - Input
     - Lead (cycles)
   * - Last descriptor of the port-symbol (``LEAD_DESC``)
     - 320
   * - Last UCI beat of a format 2 job
     - 16
   * - Last UCI beat of a format 3 or 4 job (``LEAD_DFT``)
     - 1,024

With those leads the first element is written at most 20 cycles after the
strobe (19 measured in s4, bench latency) and the whole port-symbol at most
1,659 cycles after it (1,655 measured). A port-symbol that is not ready sets
``LATE``, counts in ``LATE_COUNT`` and starts as soon as it is ready, with the
same output. At two lanes each port-symbol holds the sweep for 1,638 cycles,
and the leads above assume that the block is otherwise idle.

Integration rules
-----------------

* Valid/ready senders hold valid, data and tags until the beat moves. The
  block keeps this rule on the IFFT port, and the IFFT may hold
  ``ifft_ready`` high with no beat.
* All descriptors of a port-symbol carry the same ``port`` and ``symbol``,
  which the block does not check. A symbol without jobs is sent as one
  descriptor of kind 15 with ``last_job`` and ``last_port`` set.
* Each UCI job starts on a new 64-bit beat, and the UCI jobs of one
  port-symbol take at most eight beats together.
* The encoder sends no beats for a UCI job that is refused at decode (a bad
  field, a ninth job or the beat limit), and sends all beats of a job that
  takes a slot, even one that then loses a pair check. An encoder that sends
  beats for a refused job shifts the bits of all later UCI jobs until a
  compute reset (O5 in the design review record, section Open points).
  ``BAD_DESC`` or
  ``SLOTS`` in ``STATUS`` shows that a job was refused, and the recovery is
  ``rst_n`` of that copy followed by the configuration above.
* On the configuration port, ``cfg_write``, ``cfg_addr`` and ``cfg_wdata`` are
  held from the rise of ``cfg_req`` until it falls, and the next request
  rises no earlier than the cycle after ``cfg_ack`` is seen low.
* Software writes ``BSP_LO`` and then ``BSP_HI`` of the same word, because one
  staging register holds the low half for all addresses.
* ``scan_en`` is held at 0 in functional operation.

Scan
====

Each copy has 17 chains, stitched by location after global placement. No
chain mixes the two clock domains or ends on a synchroniser's first stage.
The kit's scan flops (``SDFH``) have only an inverted output, so each flop
inverts the shifted data and a chain with an odd number of flops inverts as a
whole. The scan shift check of s4 passed on all 17 chains, and our rerun of
``make scan-shift`` on s4's final views gave the lengths and polarities
below.

=====  ===========  =====  =============  ==================  ===================
Chain  Clock        Flops  Polarity       ``scan_in`` x (um)  ``scan_out`` x (um)
=====  ===========  =====  =============  ==================  ===================
0      ``clk``      1,119  inverting      98.124              97.164
1      ``clk``      1,119  inverting      96.492              97.932
2      ``clk``      1,120  non-inverting  35.724              96.876
3      ``clk``      1,119  inverting      94.668              98.988
4      ``clk``      1,120  non-inverting  97.740              98.700
5      ``clk``      1,119  inverting      54.828              96.588
6      ``clk``      1,120  non-inverting  99.180              98.412
7      ``clk``      1,119  inverting      98.028              98.508
8      ``clk``      1,119  inverting      97.836              98.220
9      ``clk``      1,120  non-inverting  96.780              97.260
10     ``clk``      1,119  inverting      97.644              97.068
11     ``clk``      1,120  non-inverting  97.356              98.316
12     ``clk``      1,119  inverting      97.452              96.972
13     ``clk``      1,120  non-inverting  99.084              98.796
14     ``clk``      1,119  inverting      96.300              98.892
15     ``clk``      1,120  non-inverting  96.396              98.604
16     ``cfg_clk``  84     non-inverting  97.548              96.684
=====  ===========  =====  =============  ==================  ===================

That is 17,995 scan flops in all. To shift, hold ``rst_n`` and ``cfg_rst_n``
high, set ``scan_en`` to 1 and run both clocks at 100 MHz (mode ``shift``).
``scan_en`` also holds the root clock gates open. The block's check ran both
clocks in phase and without delays, and the shift constraints treat them as
asynchronous, so the tester needs no phase relation between them. Capture
was not checked at the block level, and no test patterns exist for the macro.

Placing the two copies
======================

* Both copies are placed R0, so that the scheduler and encoder pins face
  west, the IFFT pins east, the configuration port, clocks and resets north
  and the scan pins south. MX keeps the west and east edges and the M9 pin
  positions and moves the configuration port to the south edge. MY and R180
  put the scheduler pins on the east edge and move the M9 pins off the grid
  of an R0 copy, so they are not used.
* Each copy's origin is placed on the top's placement grid and on its M9
  strap grid (see Supplies).
* The block sets no halo of its own. Its cells and SRAMs stand at least
  2.16 um inside the outline, and inside the macro a 2 um halo served the
  SRAMs' M4 pins at the same 0.288 um pitch as the ``ifft_data`` pins. The
  top chooses the halo from its own pin access. A row left between the two copies, or between a copy
  and another macro, must still get its taps.
* M1 to M7 over the macro belong to its signals and M8 and M9 to its supply
  mesh. The top places no cell inside the outline and routes no signal over
  it on any layer. Its only wires over the macro are its M9 supply straps on
  the pin positions.
* The top's nets reach the pins from outside the outline, on M4 at the west
  and east edges and on M5 at the north and south edges.

Each copy has its own ``clk``, ``cfg_clk``, ``rst_n`` and ``cfg_rst_n``, and
nothing inside ties the two copies together. Where one source clocks both,
each copy's clock pin is balanced to its own insertion delay, and each
neighbour to the copy that it talks to. A separate ``rst_n`` for each copy
lets one carrier recover from an O5 mismatch without stopping the other.

Power
=====

The figures are for one copy at SS, from the testbench's sustained workload
(``+test=workload +seed=1``, ``clk`` at 0.74 ns) on the routed netlist with
the extracted parasitics of s4. Standard-cell idle and busy power come from
s4's idle power check. The clock, leakage, primed and SRAM columns come from our
rerun of ``make idle-power`` on s4's final views, which gave the same
standard-cell figures. The SRAM figures rest on the typical-only fakeram
views and are estimates.

.. list-table::
   :header-rows: 1

   * - Window
     - Time (ns)
     - Standard cells (mW)
     - of which clock (mW)
     - of which leakage (mW)
     - SRAMs, estimate (mW)
   * - Idle, clocks running, no job
     - 2,872 to 4,722
     - 4.531
     - 2.625
     - 1.604
     - 12.581
   * - Busy, sustained workload
     - 6,189 to 15,138
     - 30.251
     - 9.740
     - 1.793
     - 48.652
   * - Primed job waiting for its strobe
     - 21,309 to 23,529
     - 5.576
     - 2.681
     - 2.381
     - 12.581

Idle standard-cell power is 14.98% of full load, against the specification's
limit of 15%, so any change to the tree or the queues can take it over. The sign-off command gave 114.89 mW for the busy segment of s4
at its own power corner. That figure includes the specification's SRAM
allowances (3 mW for each of the eight 256x128 macros and 1.5 mW for each of
the other five, 31.5 mW in all) and is an estimate for the same reason. The
two copies draw twice these figures when both carriers are busy.

Verification
============

At the block level
------------------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - Source
   * - Sign-off command, 27 checks (lock, placement, size, structure, bench,
       grid, design, coverage, macros, crossings, equiv, parasitics,
       electrical, slack, corners, lvs, gatesim, power, routing, drc,
       mutants, ir, rtl, exceptions, constrained, clocks, sdc)
     - pass, both modes at SS and FF, +15.4 ps setup and +9.6 ps hold
       extracted with 5% OCV
     - s4
   * - Sign-off command, goals
     - open, 1,638 against 819 cycles and 1,655 against 840, because
       ``LANES`` is 2
     - s4
   * - Clock report, both modes, three corners
     - pass, 41.9 ps worst tree slew against 60 ps
     - s4
   * - Scan shift through 17 chains
     - pass, 17,995 flops
     - s4
   * - Four-state reset, RTL, synthesized and layout netlists
     - pass
     - s4
   * - SLVT share, utilisation at freeze, idle power
     - pass, 21.7%, 61.6%, 15.0%
     - s4
   * - Slice offsets
     - pass, 5,519 registers
     - s4 final DEF, after the run
   * - Routed netlist equal to the RTL
     - proved
     - CI on ``22afa21``, the same routed netlist as s4

Antenna, frozen, rebuilt, levels, faults and record did not apply and were not
run. The notes of the sign-off report qualify some passes. Slack and power on
paths through the SRAMs are estimates. The kit has no LVS deck, so the GDS's
metal was traced to the cells' pins with the SRAMs as black boxes. DRC ran on
111 of the die's 551 windows, and its markers in 15 rules that stock blocks
also break were not judged. The limits have since taken the two-lane goals
(1,638 and 1,659 cycles), which s4's figures meet, but no recorded sign-off
run has judged them yet.

At the top
----------

* Flat timing across the boundary in both modes, at SS and FF, with the
  macro's netlist and parasitics read under each copy's instance, or with the
  Liberty views that ``make views`` writes one corner at a time. The block's
  own margins are small (+15.4 ps setup and +9.6 ps hold in s4).
* The clock latency that the Liberty views state, against the insertion
  delays above, and the balance of each neighbour to its copy's mean
  arrival.
* IR drop at the top with the macro's share of the 3% counted in.
* Scan stitching, 34 chains for the two copies, each with the polarity in
  the scan table, and a ``scan_en`` tree to both copies.
* Separate clocks and resets of the two copies, if the top gives them, and a
  synchroniser into ``cfg_clk`` for any configuration bus on another clock.
* DRC and LVS of the top with both copies, since the block's DRC covered part
  of the die and its LVS was a trace.

Hand-off views
==============

``make views`` is to build the views below from the final layout. The
Makefile has no such target yet, so the rows that ``make final`` does not
write are still open.

.. list-table::
   :header-rows: 1

   * - View
     - Corner or mode
     - File
     - Status
   * - GDS
     -
     - ``build/flow/final/ulrs_top.gds``
     - written by ``make final``
   * - LEF abstract, with the signal pins, the M9 supply pins and
       obstructions on M1 to M9
     -
     -
     - open
   * - Liberty
     - SS
     -
     - open
   * - Liberty
     - FF
     -
     - open
   * - Netlist without physical cells
     -
     - ``build/flow/final/ulrs_top.v``
     - written by ``make final``
   * - Netlist with taps, fill and decap
     -
     -
     - open
   * - SPEF
     - SS
     - ``build/flow/final/ulrs_top.spef``
     - written by ``make final``, one extraction for both corners
   * - SPEF
     - FF
     -
     - open, the same extraction as SS
   * - SDC
     - ``func``
     - ``constraints/func.sdc``
     - in the repository
   * - SDC
     - ``shift``
     - ``constraints/shift.sdc``
     - in the repository

The kit has one set of extraction rules, so the SS and FF parasitics are the
same extraction. Each Liberty view must be written in a session with its
corner alone, from constraints without ``set_driving_cell``, because the
timing model would otherwise count the driving cell into every arc.

Open items
==========

* The macro's static IR drop of s4, and with it the share left to the top
  (see Supplies).
* ``make views`` and the views that the table marks open.
* Capture in scan and test patterns, which the block did not cover.
* A sign-off run on the limits that hold the two-lane goals.
