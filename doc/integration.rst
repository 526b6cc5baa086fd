=================================
Changwon-ULRS integration notes
=================================

Changwon-ULRS is one flat ASAP7 hard macro, top module ``ulrs_top``, that
generates the uplink reference signals and the PUCCH of one uplink carrier.
The modem places two copies, one per carrier. Each copy takes job descriptors
from the uplink scheduler and coded UCI bits from the encoder on its west
edge, streams symbols to the IFFT from its east edge, and is configured
through a request/acknowledge port on its north edge.

These notes are those of the four-lane block ``ulrs_l4`` of release 2.3, which
moves a port-symbol in 819 cycles. Its RTL is frozen at commit ``4f13710``,
with the one change of release 2.3 at commit ``9a0bd20``: the register decode
takes the base-sequence window from address bits 15:10 (design plan, section
RTL freeze of release 2.0). The notes of releases 2.0 and 2.1 are those of
their release commits ``b528a2a`` and ``e387927``, and those of release 2.2
are those of commit ``60aaf4f``. The two-lane block ``ulrs`` of release 1.2 is
in production, and its integration notes are those of its release commit
``df90913``. The section What differs from the two-lane block below lists
what an integrator of release 1.2 must change.

Release 2.3 leaves 0x1400 to 0x17FF unmapped (interface specification,
Register map). Releases 1.2 and 2.0 to 2.2 alias them onto the base-sequence
window (a read of 0x1400 + 8a returns ``BSP_LO[a]``, and a write to 0x1404 +
8a writes word ``a``), which software that keeps to the register map does not
meet.

The layout is that of back-end run l4-c28 (record of the release 2.3 layout),
which is run l4-c27 with ``rst_n``'s port buffer put back: the netlist
synthesized from the release 2.3 RTL, placed, clocked and routed anew in the
core of release 2.2, with every signal pin held at its place in the committed
abstract. Global routing ends with no edge over capacity. The
abstract that ``make views`` wrote from l4-c27 is byte for byte that of
release 2.2, whose die, pins, keep-clear bands and supply pin shapes are
those of l4-c19, so their sections still name l4-c19. The flow's scan chain
report of l4-c27 gives the same 17 chains with the same scan ports and
lengths, and the scan shift check of l4-c27 gives their polarities (see Scan).

Clocks, power, the delivered constraints and the views are read from the
final DEF, SPEF and views of l4-c27, as a clean clone built them with ``make
final views``, and from the clock report and project checks run on them. The
release run s26's clock report and project checks on l4-c28 gave the same
figures, and its slack check the same setup and hold, but at ``rst_n``.
Setup, hold and the slack at each port are those of the sign-off command's
slack check in the record run s24 on l4-c27, in both modes at SS, TT and FF,
and so is the power of the busy segment. The figures that only a whole
sign-off run gives (the mean clock arrival, IR drop, port skew, the goals,
DRC and the sign-off's own equivalence checks) are those of the release run
s26 on l4-c28. Every figure names the run that made it, and the tables keep
the figures in one place each.

Outline and pins
================

.. list-table::
   :header-rows: 1

   * - Item
     - Value (l4-c19)
   * - Outline
     - 306.126 x 193.05 um, 59,097.6 um2, origin (0, 0) at the lower left
   * - Core
     - 301.806 x 188.73 um, inset 2.16 um on each side
   * - Signal pins
     - 456, all on the outline, 197 west, 137 east, 87 north, 35 south
   * - Supply pins
     - ``VDD`` and ``VSS``, 28 shapes each on M9, and in the LEF also 17
       ``VDD`` and 18 ``VSS`` shapes on M8 (see Supplies)
   * - Signal layers inside
     - M1 to M7
   * - Supply mesh inside
     - M8 and M9

West and east pins are M4 shapes of 0.084 x 0.024 um, and north and south
pins are M5 shapes of 0.024 x 0.084 um, each touching the outline. The tables
give pin centres, as y for the west and east edges and as x for the north and
south edges, as ``scripts/pin_positions.py --runs`` lists them from the final
DEF of l4-c19. The pin script places the west pins evenly in two ranges beside
the lane slices and each ``ifft_data`` bit level with the symbol bank pin that
carries it. The pin placer chooses the rest inside their edge regions, so
their order within a region can change with any new layout.

West edge (x = 0, M4)
---------------------

.. list-table::
   :header-rows: 1

   * - Pins
     - Dir
     - y (um), l4-c19
     - Notes
   * - ``uci_valid``
     - in
     - 4.140
     -
   * - ``uci_ready``
     - out
     - 4.524
     -
   * - ``uci_data[63:0]``
     - in
     - 4.908 to 29.148
     - bit 0 lowest, ascending, 0.384 or 0.432 um apart
   * - ``sym_strobe``
     - in
     - 29.532
     -
   * - ``desc_valid``
     - in
     - 29.916
     -
   * - ``desc_ready``
     - out
     - 30.300
     -
   * - ``desc_data[22:0]``
     - in
     - 30.684 to 39.132
     - ascending, 0.384 um apart
   * - ``desc_data[127:23]``
     - in
     - 80.028 to 120.012
     - ascending, 0.384 or 0.432 um apart

East edge (x = 306.126, M4)
---------------------------

.. list-table::
   :header-rows: 1

   * - Pins
     - Dir
     - y (um), l4-c19
     - Notes
   * - ``ifft_data[127:0]``
     - out
     - 2.220 to 38.796
     - bit ``i`` at 2.220 + 0.288 ``i``, level with the symbol banks'
       read-data pins
   * - ``ifft_valid``
     - out
     - 40.044
     -
   * - ``ifft_symbol[3]``, ``[2]``
     - out
     - 40.140, 40.236
     -
   * - ``ifft_last``
     - out
     - 40.332
     -
   * - ``ifft_symbol[1]``, ``[0]``
     - out
     - 40.428, 40.524
     -
   * - ``ifft_ready``
     - in
     - 40.620
     -
   * - ``ifft_port[1]``, ``[0]``
     - out
     - 40.716, 40.812
     -

North edge (y = 193.05, M5)
---------------------------

.. list-table::
   :header-rows: 1

   * - Pins
     - Dir
     - x (um), l4-c19
     - Notes
   * - ``cfg_req``, ``cfg_write``, ``cfg_addr[15:2]``, ``cfg_wdata[31:0]``,
       ``cfg_ack``, ``cfg_rdata[31:0]``, ``cfg_clk``, ``cfg_rst_n``, ``clk``,
       ``rst_n``
     - in, out
     - 162.636 to 207.564
     - 85 pins in the pin placer's order, the configuration inputs west of
       x = 192.5 and the outputs east of it, with ``clk`` and ``rst_n``
       among the outputs
   * - ``cfg_clk``
     - in
     - 173.100
     -
   * - ``cfg_rst_n``
     - in
     - 189.036
     -
   * - ``cfg_write``, ``cfg_req``
     - in
     - 189.996, 191.052
     -
   * - ``cfg_ack``
     - out
     - 192.588
     -
   * - ``clk``
     - in
     - 198.060
     - between ``cfg_rdata`` pins
   * - ``rst_n``
     - in
     - 203.340
     - drives the first synchroniser stage, which stands under it, with no
       buffer (see Port budgets)
   * - ``cfg_addr[1]``, ``cfg_addr[0]``
     - in
     - 301.260, 301.356
     - not read by the block

South edge (y = 0, M5)
----------------------

.. list-table::
   :header-rows: 1

   * - Pins
     - Dir
     - x (um), l4-c19
     - Notes
   * - ``scan_en``
     - in
     - 116.076
     -
   * - ``scan_in[16:0]``, ``scan_out[16:0]``
     - in, out
     - 34.476 to 118.860
     - 29 of them between 116.172 and 118.860, the other five from 34.476
       to 114.828. Each chain's pins are in the scan table.

Every input must be driven. ``desc_data[127:119]`` (reserved descriptor bits)
and ``cfg_addr[1:0]`` are not read and may be tied off.

Keep-clear bands
----------------

The edges hold pins only where the floorplan lets their wires run straight
in. The rest of each edge faces macros or sliced registers, and the top
should bring no wire to the outline there.

.. list-table::
   :header-rows: 1

   * - Edge
     - Band without pins (um), l4-c19
     - What stands inside
   * - West
     - y = 39.132 to 80.028
     - the bit slices of the four RE lanes, whose wiring runs east
   * - West
     - y = 120.012 to 193.05
     - the DFT lane strip and the two DFT buffers
   * - East
     - y = 0 to 2.220, and 40.812 to 193.05
     - the symbol bank row beside its read pins, and the logic above it
   * - North
     - x = 0 to 162.636, and 207.564 to 301.260
     - the DFT buffers, map RAMs and base-sequence RAM, then logic
   * - South
     - x = 118.860 to 306.126
     - the symbol bank row, whose first macro starts at x = 120.896

The block's cells and SRAMs stand at least 2.16 um inside the outline, and
the LEF obstructs M1 to M7 over the whole outline.

Supplies
========

The macro has one supply domain, ``VDD`` and ``VSS``. Inside, M1 and M2 rails
feed the rows, M5 and M6 straps cross the logic and each SRAM's M4 supply
stripes, M7 steps up, and an M8 and M9 mesh covers the whole core. The M9
straps are the macro's supply pins in the DEF. The LEF adds the M8 straps to
the same two pins, so the abstract shows the whole mesh. The grid starts from
the lower left corner on a 10.8 um pitch, so the first straps keep the
positions of release 1.2 and the wider die adds two M9 straps of each rail.

.. list-table::
   :header-rows: 1

   * - Net
     - Layer
     - Direction
     - Width (um)
     - Centres (um), l4-c19
     - Extent (um), l4-c19
   * - ``VDD``
     - M9, pins
     - vertical
     - 1.6
     - x = 8.06 + 10.8 ``k``, ``k`` = 0 to 27
     - y = 2.151 to 190.899
   * - ``VSS``
     - M9, pins
     - vertical
     - 1.6
     - x = 4.86 + 10.8 ``k``, ``k`` = 0 to 27
     - y = 2.151 to 190.899
   * - ``VDD``
     - M8, pins in the LEF only
     - horizontal
     - 1.6
     - y = 8.06 + 10.8 ``k``, ``k`` = 0 to 16
     - x = 5.676 to 300.46
   * - ``VSS``
     - M8, pins in the LEF only
     - horizontal
     - 1.6
     - y = 4.86 + 10.8 ``k``, ``k`` = 0 to 17
     - x = 4.06 to 297.26

The top's grid lands on the macro at M9. Its M9 straps must run over the
macro on exactly these x positions, with the same 1.6 um width, so that they
overlap the pin shapes between y = 2.151 and 190.899. The top's M9 grid over
the macro therefore keeps the macro's 10.8 um pitch, and the macro's origin
is placed so that ``x_origin + 4.86`` falls on one of the top's ``VSS``
straps and ``x_origin + 8.06`` on the ``VDD`` strap beside it. The top's own
M8 must stay outside the outline, because M8 inside belongs to the macro's
mesh, although the LEF names it as pin shapes.

Power
=====

The figures are for one copy at SS, from the testbench's sustained workload
(``+test=workload +seed=1``, ``clk`` at 0.74 ns) on the routed netlist with
the extracted parasitics, as the idle power check of l4-c27 (``make
idle-power``) measured them. The netlist run starts every register from a
random value, because registers without reset would otherwise stay unknown
through the idle segment and the timer reads less leakage over unknown nets.
The SRAM figures rest on the typical-only fakeram views and are estimates.

.. list-table::
   :header-rows: 1

   * - Window, l4-c27
     - Time (ns)
     - Standard cells (mW)
     - of which clock (mW)
     - of which leakage (mW)
     - SRAMs, estimate (mW)
   * - Idle, clocks running, no job
     - 2,872 to 4,722
     - 4.919
     - 1.528
     - 2.918
     - 12.581
   * - Busy, sustained workload
     - 5,583 to 9,825
     - 33.526
     - 10.942
     - 2.081
     - 49.054
   * - Primed job waiting for its strobe
     - 13,888 to 16,108
     - 5.208
     - 1.666
     - 2.907
     - 12.581

Idle standard-cell power is 14.7% of full load, against the specification's
limit of 15%, and a primed wait draws 15.5%, which no limit covers. The ECO
stage of l4-c27 leaves 17.4% of the cells at the fastest threshold voltage
(SLVT). Between symbols the tree above the clock gates (258 cells) draws
1.23 mW of the idle figure, and the three SRAMs whose clock pins hang on the
ungated tree (both map RAMs and the base-sequence RAM) draw an estimated
11.3 mW of the SRAM figure. The sign-off command gave 118.8 mW for the busy
segment of s24 at its own power corner (TT), of which 80.6 mW is the SRAMs.
That part is their Liberty power plus the specification's allowances (3 mW
for each of the eight 256x128 macros and 1.5 mW for each of the other five,
31.5 mW in all), so the total is an estimate too. The two copies draw
twice these figures when both carriers are busy.

IR drop
-------

The specification allows a static drop of 3% on each rail, with 3 mW taken
for each 256x128 SRAM and 1.5 mW for each other SRAM. The sign-off command
adds that power to each SRAM instance and judges the drop with ideal supplies
on the 28 M9 pin shapes of each rail.

.. list-table::
   :header-rows: 1

   * - Rail
     - Macro's static drop, s26, estimate
     - Worst point, s26
     - Left to the top
   * - ``VDD``
     - 1.51% (10.6 mV)
     - the base-sequence RAM ``u_cfg_regs.u_bsp.u_mem`` (152.258, 180.048)
     - 1.49%
   * - ``VSS``
     - 1.37% (9.58 mV)
     - the same RAM (152.258, 179.664)
     - 1.63%

The share left to the top is 3% less the macro's drop, of the 0.7 V that the
check takes. The macro's drop is an estimate, because the SRAMs' power rests
on their typical-only views and the specification's allowances. Drops add
across the levels. The drop from the top's supply to the macro's M9 pins,
plus the macro's own drop, must stay within 3% on each rail, and the macro's
figure holds only if the top feeds all 28 pin shapes of each rail.

Clocks
======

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

Each clock enters from the north edge and is buffered inside. The root clock
gates, the tree, the SRAM clock chains and all clock gates are inside the
macro. The insertion delays below are those of the clock report of l4-c27
(``make clock-report`` on the final DEF and SPEF), which gives the same
figures in both modes. The sink ranges are late arrivals over the 22,135
registers and 13 SRAM clock pins of ``clk`` and the 86 registers of
``cfg_clk``.

.. list-table::
   :header-rows: 1

   * - Corner
     - ``clk``, all sinks (ps)
     - ``clk``, SRAMs (ps)
     - ``clk`` skew (ps)
     - ``cfg_clk`` (ps)
     - Worst tree slew, ``clk`` and ``cfg_clk`` (ps)
   * - SS
     - 364.0 to 440.0
     - 372.7 to 414.3
     - 75.9
     - 163.3 to 165.4
     - 42.9, 37.5
   * - TT
     - 254.8 to 315.3
     - 264.6 to 291.6
     - 60.5
     - 112.3 to 116.5
     - 36.7, 25.4
   * - FF
     - 192.1 to 245.9
     - 203.4 to 223.3
     - 53.8
     - 83.6 to 88.9
     - 35.1, 19.4

Every SRAM clock pin lies inside the registers' spread, and the worst slew
stays under the 60 ps limit of the constraints at every corner.

Mean arrival
------------

The port budgets count from the mean clock arrival of the block's own
registers, not from the clock pin. It is the mean over the rising-edge
registers, without SRAMs and clock gates, of the midpoint between early and
late arrival with the 5% derates, as the ``at_mean_arrival`` procedure that
the constraints source takes it. The sign-off report gives it as its
``clock_arrival`` figures:

.. list-table::
   :header-rows: 1

   * - Clock
     - SS (ps), s26
     - TT (ps), s26
     - FF (ps), s26
   * - ``clk``
     - 357.7
     - 255.9
     - 198.3
   * - ``cfg_clk``
     - 152.6
     - 106.4
     - 80.3

The delivered constraints count from that mean too. Each port delay in them
counts from the clock port, with the arrival of one reference register, the
one nearest the mean, added to input delays and taken from output delays:
its early arrival to the minimum delays and its late arrival to the maximum.
The session that writes them reads the parasitics before the constraints, as
sign-off does, so the register is chosen on the extracted layout. The shift
constraints use the same register.

.. list-table::
   :header-rows: 1

   * - Clock, corner
     - Reference early (ps), l4-c27
     - Reference late (ps), l4-c27
   * - ``clk``, SS
     - 324.4
     - 391.0
   * - ``clk``, FF
     - 181.4
     - 213.6
   * - ``cfg_clk``, SS
     - 140.0
     - 164.7
   * - ``cfg_clk``, FF
     - 73.3
     - 85.0

The figures are read from the delivered constraints of l4-c27 (the minimum
and maximum input delays of ``desc_data[0]`` and ``cfg_addr[0]`` less the
budgets). The midpoint of each reference register lies within 1.2 ps of the
mean arrival of s26 (0.0 and 0.8 ps for ``clk`` at SS and FF, 0.3 and 1.1 ps
for ``cfg_clk``).

The top times against the delivered constraints, and the absolute figures in
them are the ones that hold at the boundary.

Port budgets
============

Each budget is the share of the clock period that the block leaves to the
outside, as input and output delays in the block's constraints, counted from
the mean arrival above. The neighbour's register must therefore be clocked at
that arrival. The delivered constraints state the same budgets from the clock
port (at SS in ``func`` in l4-c27, for example, ``desc_data`` has 300 +
391.0 ps at most and 324.4 ps at least after the ``clk`` edge at the port,
and the IFFT outputs 370 - 324.4 ps at most and -391.0 ps at least).

.. list-table::
   :header-rows: 1

   * - Interface
     - Ports
     - Clock
     - ``func``, in (ps)
     - ``func``, out (ps)
     - ``shift``, in and out (ns)
   * - Scheduler
     - ``desc_valid``, ``desc_data`` in, ``desc_ready`` out
     - ``clk``
     - 300
     - 300
     - 3
   * - Encoder
     - ``uci_valid``, ``uci_data`` in, ``uci_ready`` out
     - ``clk``
     - 300
     - 300
     - 3
   * - Symbol timing
     - ``sym_strobe``
     - ``clk``
     - 330
     -
     - 3
   * - IFFT
     - ``ifft_ready`` in, ``ifft_valid``, ``ifft_data``, ``ifft_port``,
       ``ifft_symbol``, ``ifft_last`` out
     - ``clk``
     - 370
     - 370
     - 3
   * - Configuration
     - ``cfg_req``, ``cfg_write``, ``cfg_addr``, ``cfg_wdata`` in,
       ``cfg_ack``, ``cfg_rdata`` out
     - ``cfg_clk``
     - 1,800
     - 1,800
     - 3
   * - Reset and scan, compute
     - ``rst_n``, ``scan_en``, ``scan_in[15:0]`` in, ``scan_out[15:0]`` out
     - ``clk``
     - 300
     - 300
     - 3
   * - Reset and scan, configuration
     - ``cfg_rst_n``, ``scan_in[16]`` in, ``scan_out[16]`` out
     - ``cfg_clk``
     - 300
     - 300
     - 3

In ``shift`` both clocks run at 10 ns and each port keeps the clock of its
function (chains 0 to 15 on ``clk``, chain 16 on ``cfg_clk``). The minimum
delays are 0 in both modes.

What the neighbour must meet, with its clock at the reference arrival:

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

Inside the budgets the block keeps the slack below at its ports, as the
sign-off command's slack check of record run s24 timed them on l4-c27
(``func``, the worst port of each interface, from its table of the worst
path at each endpoint). The inputs keep at least 14.5 ps of setup
(``desc_data`` at SS) and 15.8 ps of hold (the configuration inputs at FF),
and the outputs at least 98.4 ps (``scan_out`` at SS) and 57.5 ps (the
configuration outputs at FF).

.. list-table::
   :header-rows: 1

   * - Interface
     - Setup, SS (ps), s24
     - Hold, SS (ps), s24
     - Setup, FF (ps), s24
     - Hold, FF (ps), s24
   * - Scheduler inputs
     - 14.5
     - 82.5
     - 199.8
     - 33.9
   * - ``desc_ready``
     - 99.3
     - 265.3
     - 249.2
     - 137.2
   * - Encoder inputs
     - 26.8
     - 60.5
     - 216.4
     - 24.7
   * - ``uci_ready``
     - 109.7
     - 264.7
     - 258.7
     - 133.0
   * - ``sym_strobe``
     - 44.6
     - 142.2
     - 196.7
     - 84.8
   * - ``ifft_ready``
     - 28.3
     - 70.3
     - 182.0
     - 28.8
   * - IFFT outputs
     - 127.0
     - 127.1
     - 240.5
     - 60.4
   * - Configuration inputs
     - 2,003.9
     - 50.7
     - 2,094.5
     - 15.8
   * - Configuration outputs
     - 1,929.3
     - 120.1
     - 2,055.5
     - 57.5
   * - ``scan_in``
     - 48.0
     - 59.7
     - 224.5
     - 32.2
   * - ``scan_out``
     - 98.4
     - 176.2
     - 239.3
     - 85.9
   * - ``rst_n``, against its bound
     - 38.4
     -
     - 218.5
     -

``rst_n`` and ``cfg_rst_n`` are asynchronous. Inside the macro only their wire
to the first synchroniser stage is bounded, with no hold check, so for hold
the top only needs a clean, glitch-free level at the pin. The bound is one
period of their clock, counted from the clock edge at the port without the
tree's latency, and the pin's input delay (300 ps after the reference arrival)
counts into it. ``rst_n`` meets the first stage of the compute reset
synchroniser through one SLVT port buffer (``BUFx2_ASAP7_75t_SL``) beside
it, and that flop is the SLVT ``DFFHQNx1_ASAP7_75t_SL``, placed under the
pin. The pin's input load is 0.770 fF at SS and 0.853 fF at FF (the timing
models of l4-c28). ``rst_n`` keeps +22.3 ps against its bound at SS in the
sign-off command's slack check of the release run s26.
Its slack moves with the reference register that the constraints take and
with the tree's insertion delay. The timing models cannot state a bound
that ignores clock latency. Their setup arcs at these two pins count from the
clock pin and include the insertion delay to the first stage, so they are
optimistic by about that delay, and the view checks do not compare them. At
the top each reset must therefore reach its pin by the maximum input delay of
the delivered constraints, counted from the edge at the macro's clock port
(``rst_n`` 691.0 ps at SS and 513.6 ps at FF after the ``clk`` edge,
``cfg_rst_n`` 464.7 and 385.0 ps after the ``cfg_clk`` edge, in l4-c27), and
the models' arcs at these pins are not used.

Resets
======

Both resets are active low, asynchronous at the pin and synchronised inside
by two stages in their own domain. Both clocks must run during either reset.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length
     - Clears
   * - ``rst_n``
     - 32 ``clk`` cycles
     - descriptor FIFO, UCI buffer, job slots, strobe count, sweep, readouts,
       output FIFO, the refused UCI jobs in flight and every register,
       ``CONTROL`` included (the base-sequence RAM keeps its contents)
   * - ``cfg_rst_n``
     - 16 ``cfg_clk`` cycles
     - the configuration front end only

A shorter reset is not supported. At power-up both resets are asserted
together, and ``cfg_req`` must be low while ``cfg_rst_n`` is low.
``desc_ready``, ``uci_ready`` and ``ifft_valid`` fall in the first cycle of
the internal reset, at most two ``clk`` edges after the edge that first
samples ``rst_n`` low, and the ready outputs rise at most 8 ``clk`` cycles
after ``rst_n`` rises. The interface specification (section Resets) gives
each port's value during each reset and what a reset in the middle of a
transfer does.

Configuration after reset
-------------------------

#. Release ``cfg_rst_n`` and ``rst_n`` after their minimum lengths. A request
   raised during the compute reset waits until it ends.
#. Read ``ID`` (0x554C5253) and ``PARAMS`` to confirm the copy and its lane
   count. ``PARAMS`` reads 0x00001084 at four lanes.
#. After power-up only, load the base-sequence RAM words that the
   scheduler will use, ``BSP_LO[a]`` then ``BSP_HI[a]`` for each word. The
   RAM has no reset and keeps its contents through later compute resets.
#. After each compute reset, write the ``COVER[p]`` and ``GOLD_X1[p]``,
   ``GOLD_X2[p]`` profiles that the jobs will use, since the reset returns
   them to their reset values.
#. After each compute reset, write ``CONTROL`` (0x0018) with
   ``REFUSED_BEATS`` in bit 0 if the encoder is to send the beats of refused
   UCI jobs. The reset clears it to 0.
#. Wait for ``cfg_ack`` of the last write, then send the first descriptor.
   A port-symbol whose preparation starts after a write's acknowledge uses
   the new value. One already in preparation may get the old or the new one.

Traffic rules
=============

The interface specification is the reference for the rules here. These are
the ones that the scheduler, the encoder, the IFFT and the software must
keep at four lanes.

IFFT port at four lanes
-----------------------

A port-symbol gives 819 beats, words 0 to 818, each with four resource
elements, and ``ifft_last`` on word 818. At four lanes the sweep writes one
word a cycle, so the readout offers up to one beat a cycle, and the IFFT must
take one beat a cycle on average to keep pace with sustained traffic. The
figures below hold with ``ifft_ready`` high.

.. list-table::
   :header-rows: 1

   * - Figure
     - Rule or limit
     - Measured, s24
   * - Sustained interval between ``ifft_last`` beats
     - 819 cycles, and 820 where a read waits for a write in the same bank
       macro
     - 819, every settled interval of the sustained runs
   * - First element written after the strobe is sampled
     - at most 20 cycles
     - 18
   * - Whole port-symbol written after the strobe is sampled
     - at most 840 cycles
     - 836
   * - Handover lead, for a later port-symbol to follow back to back
     - its last descriptor taken at least 275 cycles, its last format 2 beat
       at least 27 cycles and the last beat of a format 3 or 4 job at least
       ``LEAD_DFT`` cycles before the write edge of the previous sweep's last
       word
     - the ``handover`` run passes with leads of 29 to 31 cycles
   * - Back-to-back limit of a format 3 or 4 job two port-symbols behind
     - ``B + X + P`` at most 787 cycles
     - the ``sustained_dft`` and ``sustained_dft_refused`` runs pass

The latency bounds hold for a port-symbol that is ready at its strobe, with
the block otherwise idle. At four lanes they also need the strobe sampled no
earlier than 2 cycles after the previous port-symbol's last beat is first
offered, because a port-symbol prepared while an earlier one is still being
read out is prepared for word 0 and is prepared again once the readout
drains (interface specification, section Sweep and readout timing).

A later port-symbol that misses the handover lead starts late:

* For each cycle of descriptor or format 2 lead missing, down to a format 2
  lead of 12 cycles, its sweep starts one cycle late. Where a missing
  descriptor lead puts the first word 1 to 9 cycles after the cycle in which
  the readout before it issues word 818, the sweep starts from ``w0`` 7 to 12
  cycles after that cycle.
* With a format 2 lead under 12 cycles it can start up to 6 cycles later
  still, where the readout before it drains within 10 cycles of its last
  beat. The interface specification gives that start cycle by cycle (section
  Symbol strobe, Late start at four lanes).
* With the last beat of a format 3 or 4 job under ``LEAD_DFT`` the start is
  free: the port-symbol starts as soon as it is ready, with ``LATE`` if the
  sweep engine was free before then.
* ``LATE`` is set from a start 3 cycles late at four lanes, so a port-symbol
  that starts 1 or 2 cycles late (a format 2 lead of 26 or 25 cycles) has no
  ``LATE``. A scheduler that must know that every port-symbol kept pace
  watches the ``ifft_last`` intervals and not only ``LATE``.

``B`` counts the beats of the job's port-symbol taken after the set is
freed, ``X`` is the job's modulation and transform (590 cycles at 180 points
and 510 at 192, from the interface specification) and ``P`` the cycles in
which a format 2 sweep holds Gold stream B, at most 8. With ``B + X + P``
over 787 by ``s`` cycles, the sweep of every second port-symbol of a run of
such port-symbols starts ``s`` cycles late, and up to 6 cycles later where
its priming meets the drain of the readout before it (``B`` of 215 to 223 at
180 points). The ``ifft_last`` beats follow the readout, so a readout lag
left by a rotated sweep absorbs the delay until it has drained (interface
specification, section Back-to-back port-symbols).

Strobe and leads
----------------

``sym_strobe`` is high for exactly one ``clk`` cycle once per symbol, for
every symbol, including a symbol without jobs. Up to three strobes are held
while they wait, and a fourth sets ``STROBE`` and is lost. A strobe sampled
before the edge at which the ready outputs rise after a compute reset is
lost.

A port-symbol meets its latency bounds only when it is ready at its strobe.
With the block otherwise idle it is ready when these inputs were accepted at
least the given number of ``clk`` cycles before the strobe is sampled. The
leads are those of release 1.2 at every lane count.

.. list-table::
   :header-rows: 1

   * - Input
     - Lead (cycles)
     - Least lead that passed at four lanes
   * - Last descriptor of the port-symbol (``LEAD_DESC``)
     - 320
     - 258
   * - Last UCI beat of a format 2 job
     - 16
     - not measured at four lanes
   * - Last UCI beat of a format 3 or 4 job, also one that loses a pair
       check (``LEAD_DFT``)
     - 1,024
     - 601 (180 points), 521 (192 points)

The least leads come from the latency run with the strobe moved closer in
steps of one cycle (interface specification, section Symbol strobe). A
port-symbol that is not ready sets ``LATE``, counts in ``LATE_COUNT`` and
starts as soon as it is ready, with the same output.

With ``REFUSED_BEATS`` at 1 a beat is taken only after its descriptor has
been decoded, so the UCI descriptors lead as well. A UCI job's descriptor,
and the descriptors of the UCI jobs whose beats are still to be sent ahead of
its own, must be accepted before the strobe by at least ``LEAD_DFT`` (16 for
format 2) plus 6 cycles plus the beats still to be sent up to the job's last
beat, refused jobs' beats included. This holds with at most four refused UCI
jobs in flight. Beyond four, decode waits for the encoder and holds every
descriptor behind it (interface specification, sections UCI port and Symbol
strobe).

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
* With ``REFUSED_BEATS`` at 0, the encoder sends no beats for a UCI job that
  is refused at decode (a bad field, a ninth job or the beat limit), and
  sends all beats of a job that takes a slot, even one that then loses a pair
  check. An encoder that sends beats for a refused job shifts the bits of all
  later UCI jobs until a compute reset (O5 in the design review record,
  section Open points). ``BAD_DESC`` or ``SLOTS`` in ``STATUS`` shows that a
  job was refused, and the recovery is ``rst_n`` of that copy followed by the
  configuration above.
* With ``REFUSED_BEATS`` at 1, the encoder sends the beats of every format 2,
  3 and 4 descriptor in descriptor order, with the count from its fields and
  ``nprb`` taken modulo 32, and needs no knowledge of the decode checks. The
  block drops the beats of refused jobs. It takes no beat before its
  descriptor, so the encoder may offer beats early and they wait.
* ``CONTROL`` is written only while no UCI job is in flight, normally with the
  other registers after a compute reset. A write while the UCI stream is not
  aligned leaves the UCI bits of every later job undefined until the next
  compute reset.
* On the configuration port, ``cfg_write``, ``cfg_addr`` and ``cfg_wdata`` are
  held from the rise of ``cfg_req`` until it falls, and the next request
  rises no earlier than the cycle after ``cfg_ack`` is seen low.
* Software writes ``BSP_LO`` and then ``BSP_HI`` of the same word, because one
  staging register holds the low half for all addresses.
* ``scan_en`` is held at 0 in functional operation.

Scan
====

Each copy has 17 chains. They are stitched by location after global placement,
and once the clock tree is built the flops of each domain are joined again
into chains of the same lengths, grouped by their clock gate and ordered by
location inside each group (four-lane closure record, section Scan order).
Each chain keeps its scan ports, so a chain's first and last flops can stand
far from its pins. No chain mixes the two clock domains or ends on a
synchroniser's first stage. The kit's scan flops (``SDFH``) have only an
inverted output, so each flop inverts the shifted data, and a chain inverts as
a whole when its flops and the inverters on its path add up to an odd count.
In l4-c27 the polarity no longer follows from the chain's length alone.
Chains 2, 4 and 5 (1,383 flops) do not invert and chains 6 and 15 (1,384
flops) do, so the path of each of these five chains holds an odd number of
inverters. The lengths come from the flow's scan chain report of l4-c27, the
polarities from its scan shift check (``make scan-shift`` on the final
layout), which traced each chain through the netlist and passed on all 17
chains with no mismatch, and the pin positions from the final DEF of l4-c19.
The final DEF of l4-c27 has every scan port at the same position.

=====  ===========  =====  =============  ==================  ===================
Chain  Clock        Flops  Polarity       ``scan_in`` x (um)  ``scan_out`` x (um)
=====  ===========  =====  =============  ==================  ===================
0      ``clk``      1,383  inverting      117.420             117.612
1      ``clk``      1,383  inverting      114.828             118.188
2      ``clk``      1,383  non-inverting  106.188             117.804
3      ``clk``      1,384  non-inverting  60.588              116.940
4      ``clk``      1,383  non-inverting  34.476              116.460
5      ``clk``      1,383  non-inverting  118.764             117.900
6      ``clk``      1,384  inverting      118.572             116.652
7      ``clk``      1,383  inverting      118.380             117.516
8      ``clk``      1,383  inverting      55.212              116.748
9      ``clk``      1,384  non-inverting  118.860             116.364
10     ``clk``      1,383  inverting      117.324             117.708
11     ``clk``      1,383  inverting      117.036             116.172
12     ``clk``      1,384  non-inverting  118.668             117.996
13     ``clk``      1,383  inverting      117.228             118.092
14     ``clk``      1,383  inverting      117.132             116.844
15     ``clk``      1,384  inverting      118.284             116.556
16     ``cfg_clk``  84     non-inverting  118.476             116.268
=====  ===========  =====  =============  ==================  ===================

That is 22,217 scan flops in all, in l4-c27. What the shift test needs:

* ``rst_n`` and ``cfg_rst_n`` held high, ``scan_en`` at 1 and both clocks at
  100 MHz (mode ``shift``). ``scan_en`` also holds the root clock gates open.
* At least 1,384 shift cycles to load or unload the longest chain, 13.84 us
  at 10 ns. The block's check shifted 1,640 cycles, the longest chain's
  length plus 256, and compared 257 or 258 bits of each ``clk`` chain and
  1,557 of chain 16.
* The tester expects each chain's data at ``scan_out`` with the polarity of
  the table.

The block's check ran both clocks in phase and without delays, and the shift
constraints treat them as asynchronous, so the tester needs no phase relation
between them. Capture was not checked at the block level, and no test
patterns exist for the macro.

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
  top chooses the halo from its own pin access. A row left between the two
  copies, or between a copy and another macro, must still get its taps.
* M1 to M7 over the macro belong to its signals and M8 and M9 to its supply
  mesh. The top places no cell inside the outline and routes no signal over
  it on any layer. Its only wires over the macro are its M9 supply straps on
  the pin positions.
* The top's nets reach the pins from outside the outline, on M4 at the west
  and east edges and on M5 at the north and south edges, and outside the
  keep-clear bands.

Each copy has its own ``clk``, ``cfg_clk``, ``rst_n`` and ``cfg_rst_n``, and
nothing inside ties the two copies together. Where one source clocks both,
each copy's clock pin is balanced to its own insertion delay, and each
neighbour to the copy that it talks to. A separate ``rst_n`` for each copy
lets one carrier recover from an O5 mismatch without stopping the other.

What differs from the two-lane block
====================================

The four-lane block has the ports, edges, layers, clocks, modes, resets,
registers and traffic rules of release 1.2. An integrator of release 1.2
must change what the table lists. The release 1.2 figures are those of its
sign-off run s14 (release notes, Release 1.2).

.. list-table::
   :header-rows: 1

   * - Item
     - ``ulrs``, release 1.2 (s14)
     - ``ulrs_l4``, release 2.3 (l4-c28, s24, s26)
   * - ``PARAMS``
     - 0x00001082
     - 0x00001084
   * - Interval a port-symbol, sustained
     - 1,638 cycles
     - 819 cycles
   * - Whole port-symbol bound and measured
     - 1,659 and 1,655 cycles
     - 840 and 836 cycles (s24)
   * - First element, bound and measured
     - 20 and 19 cycles
     - 20 and 18 cycles (s24)
   * - IFFT beats with ``ifft_ready`` high
     - a beat every second cycle where the readout has caught up with the
       sweep
     - up to one beat a cycle
   * - Start word of a sweep
     - always its lowest owned word
     - its lowest owned word only after a drained readout, else word 0
   * - Strobe for the latency bounds, after a readout
     - any cycle
     - at least 2 cycles after the previous last beat is first offered
   * - ``LATE`` for a late handover
     - from 2 cycles late (format 2 lead 25)
     - from 3 cycles late (format 2 lead 24)
   * - Back-to-back limit ``B + X + P``
     - 1,606 cycles
     - 787 cycles
   * - Outline
     - 284.310 x 179.550 um
     - 306.126 x 193.05 um
   * - M9 supply pins of each rail
     - 26
     - 28
   * - West pins and their clear band
     - y = 4.140 to 106.572, clear from 39.228 to 80.028
     - y = 4.140 to 120.012, clear from 39.132 to 80.028
   * - Scan chains
     - 17, of 1,179 to 1,259 flops
     - 17, of 1,383 or 1,384 flops on ``clk`` and 84 on ``cfg_clk``
   * - ``clk`` insertion delay at SS
     - 345.7 to 419.8 ps
     - 364.0 to 440.0 ps (l4-c27)
   * - Idle standard-cell power over full load
     - 13.0% (3.578 of 27.558 mW), netlist run from an unknown start
     - 14.7% (4.919 of 33.526 mW), netlist run from defined states (l4-c27)
   * - Busy power at TT, static drop (estimates)
     - 111.6 mW, 1.75%
     - 118.8 mW (s24), 1.51% (s26)

The leads, the handover lead of a format 2 beat, the latency bound of 20
cycles for the first element, the port budgets and the reset lengths are the
same.

Verification
============

At the block level
------------------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - Source
   * - Sign-off command under the release bars, 30 checks (lock, rebuilt,
       design, bench, coverage, mutants, gatesim, size, equiv, rtl, structure,
       crossings, placement, macros, grid, routing, power, ir, drc, lvs,
       corners, parasitics, slack, clocks, electrical, sdc, constrained,
       exceptions, goals, record)
     - SIGNOFF PASS, 30 checks passed, N/A frozen, antenna, levels and faults
     - s26
   * - Setup and hold, extracted, 5% OCV, both modes at SS, TT and FF
     - pass, +9.12 ps setup (``func``, SS, between registers of lane 0's
       phase rotation in the mapper, ending at
       ``u_re_mapper.g_lane[0].u_phase_iq.y3[9]``) and +13.29 ps hold (FF)
       in both; +38.42 ps at the ``rst_n`` bound on l4-c27 and +22.3 ps on
       l4-c28, with the port buffer
     - s24, s26
   * - Sign-off goals
     - pass: interval 819, first element 18 and port-symbol 836 cycles, die
       59,098 um2
     - s26
   * - Port skew at the port registers
     - 20.1 ps of ``clk`` at SS against 37 ps over 356 port registers
     - s26
   * - Clock report, both modes, three corners
     - pass, 42.9 ps worst tree slew against 60 ps, ``clk`` skew 75.9 ps at SS
     - l4-c27
   * - Scan shift through 17 chains
     - pass, 22,217 flops, no mismatch
     - l4-c27
   * - Four-state reset, RTL, synthesized and layout netlists
     - pass
     - l4-c27
   * - SLVT share, utilisation at freeze, idle power
     - pass, 17.4%, 61.7% in 301.806 x 188.730 um, 14.7%
     - l4-c27
   * - Slice offsets
     - pass, 10,007 registers inside their slices
     - l4-c27
   * - View timing and abstract
     - pass (see Hand-off views)
     - l4-c27
   * - Routed netlist equal to the synthesized netlist and the RTL
     - pass, sign-off ``equiv`` (every output, register and macro input
       proved) and ``rtl`` (2,787 of 68,768 compare points on random cycles)
     - s26
   * - Final netlist equal to the RTL (``make equivalence``)
     - EQUIVALENT, 2,055 compare points, on l4-c28, and on CI run ci27's
       final netlist, which is l4-c27's byte for byte
     - l4-c28, ci27

The clock report and the project's checks of l4-c27 ran on the final DEF,
SPEF and views that the clean clone built. The notes of the sign-off report
qualify some passes:

* Slack and power on paths through the SRAMs are estimates, because their
  views are typical only, and one set of RC rules serves both corners.
* The kit has no LVS deck, so the GDS's metal is traced to the cells' pins
  with the SRAMs as black boxes.
* DRC ran on 124 of the die's 620 windows, the command's sample, and 83,038
  markers in 13 rules that stock blocks break too are not judged (s26).
* Equivalence is checked with ``scan_en`` at 0 and without the ``scan_out``
  ports. The compare points that the ``rtl`` check leaves to random runs
  rather than a proof are 2,787 of 68,768 (s26). The
  flow's own proof (``make equivalence``) of the final netlist of l4-c28
  against the RTL was EQUIVALENT, and so was l4-c27's in CI run ci27. It holds both resets for 32
  cycles at the start, takes clock gates as enables and lets an unknown of
  the RTL take any value.
* The power check runs at the typical corner, on the activity of a run
  without cell delays, so glitch power is left out.
* The IR drop is static, with ideal supplies on the 28 M9 pin shapes of each
  rail.
* The sign-off command counts ``rst_n`` and ``cfg_rst_n`` as timed by their
  maximum delay alone. Their input delay still counts into it (see Port
  budgets).

At the top
----------

* Flat timing across the boundary in both modes, at SS and FF, with the
  macro's netlist and parasitics read under each copy's instance, or with the
  Liberty views and the delivered constraints of each corner. The block's own
  margins are small (+9.12 ps setup between registers and +13.29 ps hold in
  the sign-off command's slack check of s24 and s26, +22.3 ps at ``rst_n``'s
  bound in s26, and +4.68 ps setup in the flow's own timing of l4-c28), and
  the models of l4-c27 stand up to 9.80 ps of setup and 12.64 ps of hold
  optimistic against the sign-off timing at the inputs (see Hand-off views).
* The reset pins against the delivered input delays, not against the
  models' arcs (see Port budgets).
* The clock latency that the Liberty views state, against the insertion
  delays above, and the balance of each neighbour to its copy's reference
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

``make views`` writes the views below from the final database into
``build/l4/views``, and copies the abstract and the two timing models into
``views/release-2.3``, where they are committed. The sign-off command
compares the committed three with a fresh build (``rebuilt``), and passed in
the release run s26. The committed views are byte for byte those that the
clean clone wrote from l4-c28. The abstract is byte
for byte that of release 2.2, and so of l4-c19, and the two timing models
are new. The views of releases 2.0 to 2.2 stay at their release commits.

.. list-table::
   :header-rows: 1

   * - View
     - Corner or mode
     - File in ``build/l4/views``
     - Committed
   * - GDS, merged, with fill cells
     -
     - ``ulrs_top.gds``
     - no
   * - LEF abstract, with the signal pins, the M8 and M9 supply pins and
       obstructions on M1 to M7
     -
     - ``ulrs_top.lef``
     - ``views/release-2.3/ulrs_top.lef``
   * - Liberty timing model
     - SS (0.63 V, 100 C)
     - ``ulrs_top_ss.lib``
     - ``views/release-2.3/ulrs_top_ss.lib``
   * - Liberty timing model
     - FF (0.77 V, 0 C)
     - ``ulrs_top_ff.lib``
     - ``views/release-2.3/ulrs_top_ff.lib``
   * - Netlist without physical cells
     -
     - ``ulrs_top.v``
     - no
   * - Netlist with taps, decaps and fill, and supply pins
     -
     - ``ulrs_top_physical.v``
     - no
   * - SPEF
     - SS, FF
     - ``ulrs_top_ss.spef``, ``ulrs_top_ff.spef``
     - no
   * - SDC, port delays from the clock ports
     - ``func`` and ``shift``, each at SS and FF
     - ``ulrs_top_func_ss.sdc`` and the other three
     - no

The kit has one set of extraction rules, so the SS and FF parasitics are one
extraction under two names. Each model and each constraint file is written in
a session with its corner alone. A model's delay arcs are nominal, so the
top's derates apply to them, and its setup and hold arcs carry the block's
derates. Its area is the footprint, 59,097.6 um2, and its leakage the
timer's total at the corner (3.480 mW at SS and 1.839 mW at FF in l4-c27,
with an SRAM part that is an estimate).

View checks
-----------

``make view-checks`` checks the views against the layout, and ``make
view-signoff`` lists the models' port slack against the sign-off command's.
The models and the delivered constraints are written by the flow's own timer
from the flow's parasitics, and the view timing check compares them with a
flat session of the same timer on the same layout and parasitics. The
sign-off command extracts the layout again and times it with its own timer,
so its slack at a port is a separate figure. The view timing and abstract
checks ran on l4-c27. The listing against sign-off takes the sign-off
command's slack check of record run s24 on l4-c27, and has not run yet:

.. list-table::
   :header-rows: 1

   * - Check
     - What it compares
     - Result
   * - View timing (``make view-timing``)
     - Each model in a wrapper under the delivered constraints of each mode,
       against the flat layout under the block's constraints at the same
       corner, worst setup and hold slack of every port, within 2 ps at SS
       and FF. The delivered constraints on the flat layout are held to the
       same 2 ps.
     - pass (l4-c27). Model less flat is -0.09 to +0.09 ps of setup at the
       inputs. At the outputs it is -52.81 to -3.83 ps, because the
       delivered constraints lose the common-path credit of the reference
       register that a plain delay cannot carry. At ``scan_out`` (``func``,
       SS) the model keeps +26.98 ps of setup and the flat layout +36.22 ps.
   * - Against sign-off (``make view-signoff``)
     - The same models and sessions, against the sign-off command's worst
       path from each input and to each output, in each mode at SS and FF.
       Listed and not judged.
     - l4-c27, against s24's slack check. Model less sign-off is -13.34 to
       +9.80 ps of setup and -9.40 to +12.64 ps of hold at the inputs at SS,
       and -5.65 to +7.08 ps of setup and -6.32 to +5.90 ps of hold at FF.
       The models are optimistic by up to 9.80 ps (``desc_data`` setup at
       SS) and 12.64 ps (``uci_data`` hold at SS). At the outputs they are
       7.97 to 80.21 ps pessimistic.
   * - Abstract (``make view-abstract``)
     - LEF against the DEF and the GDS: size, every pin's layer and position,
       the supply shapes on M8 and M9, the obstructions
     - pass, 306.126 x 193.05 um in all three (l4-c27)

The view timing check read the final DEF and SPEF and the views of l4-c27 in
its build folder, whose models and abstract are the files committed in
``views/release-2.3``. What was not compared:

* The setup of ``rst_n`` and ``cfg_rst_n``, which the models cannot state
  (see Port budgets). Their hold is not timed.
* ``scan_en``, which the constraints hold constant, and the unread inputs
  ``desc_data[127:119]`` and ``cfg_addr[1:0]``.
* The models' clock-tree insertion delays, pin limits (capacitance, slew,
  fanout), minimum period and pulse width. The models have no internal
  power.
* The TT corner, for which no model is written.
* Drivers and loads other than those of the constraints. The wrapper drives
  every input with the constraints' ``BUFx2_ASAP7_75t_R`` and loads every
  output as they say.

The sign-off listing takes, for each port, the worst of the paths that are
the worst at their endpoints. An input path that is beaten at every endpoint
by a path from elsewhere is not in the sign-off's table, so an input's figure
is the worst of the paths listed. The cause of the difference between the
two timings was not traced. At the top the budgets of Port budgets hold, and
where the top relies on the models' slack beyond a budget, it must keep some
of it in hand at the inputs at SS (9.8 ps of setup and 12.6 ps of hold for
the models of l4-c27), or time the macro flat.

Open items
==========

* Capture in scan and test patterns, which the block did not cover.
* The models of l4-c27 stand up to 9.80 ps of setup and 12.64 ps of hold
  optimistic against the sign-off command's slack check of s24 at the inputs,
  and the view checks do not judge that. The models' clock-tree insertion delays, pin limits and minimum
  period were not compared with the layout.
* How many compare points the sign-off's ``rtl`` check leaves to random
  cycles is 2,787 of 68,768 (s26), and the flow's own
  proof of l4-c28 leaves none. Both leave the scan outputs
  out.
* The late start near a drained readout is specified for a port-symbol that
  waits for a format 2 beat, and checked on the RTL alone. A port-symbol
  whose last input is a descriptor or a format 3 or 4 beat, and a start under
  IFFT back-pressure, were not run.
* Where the priming of a port-symbol behind a format 3 or 4 job straddles the
  drain of the readout before it (``B`` of 215 to 223 at 180 points), its
  sweep starts up to 6 cycles later than ``s`` alone gives. That bound comes
  from scratch runs of ``B`` = 214 to 230 (four-lane mutant survivors record),
  and no bench checks it.
* A port-symbol that starts 1 or 2 cycles late, such as one whose format 2
  lead is 25 or 26 cycles, sets no ``LATE``.
* Idle power is 14.7% of full load against the limit of 15% (l4-c27), from a
  netlist run with one random start state.
* The primed wait draws 15.5% of full-load standard-cell power (l4-c27), and
  no limit covers it.
