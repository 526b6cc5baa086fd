=================================
Changwon-ULRS integration notes
=================================

Changwon-ULRS is one flat ASAP7 hard macro, design ``ulrs`` with top module
``ulrs_top``, that generates the uplink reference signals and the PUCCH of one
uplink carrier. The modem places two copies, one per carrier. Each copy takes
job descriptors from the uplink scheduler and coded UCI bits from the encoder
on its west edge, streams symbols to the IFFT from its east edge, and is
configured through a request/acknowledge port on its north edge. Release 1.1
freezes the RTL at commit ``a11dc85``, with ``LANES`` = 2 and two DFT
butterfly lanes (design plan, section RTL freeze).

The figures here are those of the release 1.1 layout, built by the flow of
commit ``a6455a9``. Run s9 is ``make signoff`` in a clean clone of that
commit. Its final DEF, SPEF and netlist, its views and its delivered
constraints equal those of the project's own build of the same commit byte
for byte, and its GDS differs only in the dates of its headers. Outline, pins,
supplies, clocks and scan are read from those final files, and the verdict,
slack, IR drop, power and the view checks from s9. Where we measured a figure
ourselves, we did it on the final DEF and SPEF and say which script ran. Run
s9 gave SIGNOFF PASS, and every project check passed on its final views (see
Verification).

Release 1.2 adds the ``CONTROL`` register, whose bit ``REFUSED_BEATS`` lets
the encoder send the beats of refused UCI jobs. The traffic rules below
include it. Release 1.2 is an ECO on the release 1.1 layout: the outline,
the pins and their order, the supply mesh on M8 and M9, the place of every
release 1.1 cell and the clock tree are those of release 1.1, and the figures
below are those of release 1.1 except where a paragraph on release 1.2 says
otherwise. The views of release 1.2 are in ``views/release-1.2`` and in
``build/eco/views``.

Release 1.2 adds 626 cells and removes 112, all in ``desc_queue``,
``uci_queue`` and ``cfg_regs`` but for 9 clock buffers. Its sign-off run s14
gave +9.1 ps of setup at SS and +10.0 ps of hold at FF, 111.6 mW for the busy
segment and 1.75% of static drop. 79 of the 84 new flops hang on 9 new leaf
buffers, each a copy of a release 1.1 register leaf on that leaf's parent net,
and the other 5 on release 1.1 register leaves. The insertion delays of
``clk`` at SS span 345.7 to 419.8 ps over all sinks (345.1 to 419.0 ps in
release 1.1), and the worst clock-tree slew stays 47.6 ps. The block's port
budgets and the clock skew at its port registers pass sign-off.

Outline and pins
================

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - Outline
     - 284.310 x 179.550 um, 51,047.9 um2, origin (0, 0) at the lower left
   * - Core
     - 279.990 x 175.230 um, inset 2.16 um on each side
   * - Signal pins
     - 456, all on the outline, 197 west, 137 east, 87 north, 35 south
   * - Supply pins
     - ``VDD`` and ``VSS``, 26 shapes each on M9, and in the LEF also 16 each
       on M8 (see Supplies)
   * - Signal layers inside
     - M1 to M7
   * - Supply mesh inside
     - M8 and M9

West and east pins are M4 shapes of 0.084 x 0.024 um, and north and south
pins are M5 shapes of 0.024 x 0.084 um, each touching the outline. The tables
give pin centres, as y for the west and east edges and as x for the north and
south edges, as ``scripts/pin_positions.py`` lists them from the final DEF.
The pin placement script fixes the west pins and the ``ifft_data`` pins, which
kept their release 1.0 positions. The pin placer chooses the rest inside
their edge regions, so the IFFT handshake and tags, the north pins and the
scan pins moved.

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
     - 4.812 to 24.684
     - bit 0 lowest, ascending, 0.288 or 0.336 um apart
   * - ``sym_strobe``
     - in
     - 25.020
     -
   * - ``desc_valid``
     - in
     - 25.308
     -
   * - ``desc_ready``
     - out
     - 25.644
     -
   * - ``desc_data[42:0]``
     - in
     - 25.932 to 39.228
     - ascending, as above
   * - ``desc_data[127:43]``
     - in
     - 80.028 to 106.572
     - ascending, as above

No pin lies between y = 39.228 and 80.028, which is kept clear for the lanes'
bit slices.

East edge (x = 284.310, M4)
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
   * - ``ifft_valid``
     - out
     - 40.044
     -
   * - ``ifft_symbol[3]``, ``[2]``, ``[0]``, ``[1]``
     - out
     - 40.140, 40.236, 40.332, 40.428
     -
   * - ``ifft_ready``
     - in
     - 40.524
     -
   * - ``ifft_port[1]``, ``[0]``
     - out
     - 40.620, 40.716
     -
   * - ``ifft_last``
     - out
     - 40.812
     -

North edge (y = 179.550, M5)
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
     - 157.740 to 165.612
     - 83 pins 0.096 um apart, in the pin placer's order. ``cfg_ack`` at
       157.740, ``cfg_clk`` at 159.180, ``cfg_req`` at 162.348,
       ``cfg_rst_n`` at 162.444
   * - ``clk``
     - in
     - 165.708
     - above the six root clock gates
   * - ``rst_n``
     - in
     - 168.876
     -
   * - ``cfg_addr[1]``, ``cfg_addr[0]``
     - in
     - 279.468, 279.564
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
     - 94.092
     -
   * - ``scan_in[16:0]``, ``scan_out[16:0]``
     - in, out
     - 15.660 to 97.068
     - 31 of them between 94.188 and 97.068, ``scan_in[3]`` at 15.660,
       ``scan_in[4]`` at 72.300 and ``scan_in[10]`` at 80.940. Each
       chain's pins are in the scan table.

Every input must be driven. ``desc_data[127:119]`` (reserved descriptor bits)
and ``cfg_addr[1:0]`` are not read and may be tied off.

Supplies
========

The macro has one supply domain, ``VDD`` and ``VSS``. Inside, M1 and M2 rails
feed the rows, M5 and M6 straps cross the logic and each SRAM's M4 supply
stripes, M7 steps up, and an M8 and M9 mesh covers the whole core. The M9
straps are the macro's supply pins in the DEF. The LEF adds the M8 straps to
the same two pins, so the abstract shows the whole mesh. The table gives the
M9 straps of the final DEF and the M8 straps of the LEF. They are those of
release 1.0, because the grid starts from the lower left corner and its last
straps still fit inside the narrower die.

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
     - y = 2.151 to 177.399
   * - ``VSS``
     - M9, pins
     - vertical
     - 1.6
     - x = 4.86 + 10.8 ``k``, ``k`` = 0 to 25
     - y = 2.151 to 177.399
   * - ``VDD``
     - M8, pins in the LEF only
     - horizontal
     - 1.6
     - y = 8.06 + 10.8 ``k``, ``k`` = 0 to 15
     - x = 5.676 to 278.860
   * - ``VSS``
     - M8, pins in the LEF only
     - horizontal
     - 1.6
     - y = 4.86 + 10.8 ``k``, ``k`` = 0 to 15
     - x = 4.060 to 275.660

The top's grid lands on the macro at M9. Its M9 straps must run over the
macro on exactly these x positions, with the same 1.6 um width, so that they
overlap the pin shapes between y = 2.151 and 177.399. The top's M9 grid
over the macro therefore keeps the macro's 10.8 um pitch, and the macro's
origin is placed so that ``x_origin + 4.86`` falls on one of the top's
``VSS`` straps and ``x_origin + 8.06`` on the ``VDD`` strap beside it. The
top's own M8 must stay outside the outline, because M8 inside belongs to the
macro's mesh, although the LEF names it as pin shapes.

IR drop
-------

The specification allows a static drop of 3% on each rail, with 3 mW taken
for each 256x128 SRAM and 1.5 mW for each other SRAM. The sign-off command
judges the drop with ideal supplies on the 26 M9 pin shapes of each rail.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
     - Source
   * - Macro's static drop, worst rail
     - 1.75% (12.3 mV) on ``VSS`` and 1.69% (11.9 mV) on ``VDD``, both at
       the base-sequence RAM near (147.3, 166.6)
     - s9, ``ir`` check of the sign-off command
   * - Left to the top
     - 1.25% (8.7 mV) on ``VSS`` and 1.31% (9.1 mV) on ``VDD``
     - 3% less the macro's drop, of the 0.7 V that the check takes

The macro's drop is an estimate, because the SRAMs' power rests on their
typical-only views and the specification's allowances. Drops add across the
levels. The drop from the top's supply to the macro's M9 pins, plus the
macro's own drop, must stay within 3% on each rail, so the top has the
remainder for its own grid. The macro's figure holds only if the top feeds all
26 pin shapes of each rail.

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
chains and all clock gates are inside the macro. Synthesis puts up to 64
registers behind one inferred gate, and each SRAM clock pin hangs on a short
buffer chain matched to the registers of its branch. The insertion delays
below are those of the clock report of s9 (``make clock-report`` on the final
DEF and SPEF), which gives the same figures in both modes.

.. list-table::
   :header-rows: 1

   * - Corner
     - ``clk``, all sinks (ps)
     - ``clk``, SRAMs (ps)
     - ``clk`` skew (ps)
     - ``clk`` mean arrival (ps)
     - ``cfg_clk`` (ps)
     - ``cfg_clk`` mean arrival (ps)
   * - SS
     - 345.1 to 419.0
     - 345.1 to 408.7
     - 73.8
     - 352.5
     - 148.2 to 150.5
     - 138.2
   * - TT
     - 244.3 to 288.3
     - 244.3 to 284.2
     - 44.0
     - 250.9
     - 103.0 to 105.9
     - 96.6
   * - FF
     - 187.5 to 221.0
     - 187.5 to 216.5
     - 33.5
     - 193.5
     - 76.4 to 81.1
     - 72.8

The sink ranges are late arrivals over the 18,878 registers and 13 SRAM clock
pins of ``clk`` and the 86 registers of ``cfg_clk``. The registers alone reach
their clock pins from 367.1 to 419.0 ps at SS (51.9 ps apart), 258.0 to
288.3 ps at TT and 197.2 to 221.0 ps at FF. Twelve SRAM clock pins lie inside
that spread. The clock pin of symbol bank 4 (``u_bank_ctrl.u_bank4``) does
not, and it is the earliest sink at every corner, 22.0 ps ahead of the first
register at SS. Its chain taps a net that arrives earlier than its target,
inside the margin that lets the tap search stop at the nearest leaf (record of
the first layouts of release 1.1, section What failed or went unchecked). The
worst clock-path slew is 47.6 ps at SS, against the 60 ps limit of the
constraints.

The mean arrival is the one that the port budgets are meant to count from. It
is the mean over the rising-edge registers, without SRAMs and clock gates, of
the midpoint between early and late arrival with the 5% derates, as the
``at_mean_arrival`` procedure that the constraints source takes it. We read it
with ``mean_clock_arrival`` of the same file in a one-off session of the
layout program on the final DEF and SPEF (two threads, functional mode, one
session per corner, with the parasitics read before the constraints). The
sign-off report of s9 gives 352.1, 251.1 and 194.0 ps for ``clk`` and 138.3,
96.7 and 72.8 ps for ``cfg_clk`` (its ``clock_arrival`` figures), within
0.5 ps of ours.

The delivered constraints count from that mean too. Each port delay in them
counts from the clock port, with the arrival of one reference register, the
one nearest the mean, added: its early arrival to the minimum delays and its
late arrival to the maximum. The session that writes them reads the
parasitics before the constraints, as sign-off does, so the register is
chosen on the extracted layout. The figures below are read from the
delivered constraints of s9:

.. list-table::
   :header-rows: 1

   * - Clock, corner
     - Reference early (ps)
     - Reference late (ps)
     - Midpoint less mean (ps)
   * - ``clk``, SS
     - 322.5
     - 382.3
     - -0.1
   * - ``clk``, FF
     - 178.4
     - 208.5
     - -0.1
   * - ``cfg_clk``, SS
     - 126.7
     - 149.8
     - +0.0
   * - ``cfg_clk``, FF
     - 67.2
     - 77.4
     - -0.5

The block's own flat timing in the view timing check reads the parasitics and
the constraints in the same order, and gives the same slack at every input as
the delivered constraints. The top times against the delivered constraints,
and the absolute figures in them are the ones that hold at the boundary.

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
#. After each compute reset, write ``CONTROL`` (0x0018) with
   ``REFUSED_BEATS`` in bit 0 if the encoder is to send the beats of refused
   UCI jobs. The reset clears it to 0.
#. Wait for ``cfg_ack`` of the last write, then send the first descriptor.
   A port-symbol whose preparation starts after a write's acknowledge uses
   the new value. One already in preparation may get the old or the new one.

Port budgets
============

Each budget is the share of the clock period that the block leaves to the
outside, as input and output delays in the block's constraints. Each delay
counts from the clock arrival of a register near the mean of the block's own
registers, not from the ``clk`` or ``cfg_clk`` pin. The neighbour's register
must therefore be clocked at that arrival. The delivered constraints state
the same budgets from the clock port, with the reference arrivals of the
table in Clocks and resets added (at SS, for example, ``desc_data`` has
300 + 382.3 ps at most and 322.5 ps at least after the ``clk`` edge at the
port). The Liberty views carry each clock pin's insertion delay as clock-tree
path tables, which were not compared with the layout.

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

``rst_n`` and ``cfg_rst_n`` are asynchronous. Inside the macro only their wire
to the first synchroniser stage is bounded, with no hold check, so for hold
the top only needs a clean, glitch-free level at the pin. The bound is one
period of their clock, counted from the clock edge at the port without the
tree's latency, and the pin's input delay (300 ps after the reference arrival)
counts into it. The flat session of the view timing check of s9 gives
``rst_n`` +19.4 ps of slack against that bound at SS and +211.0 ps at FF. The
flow's final timing report gives +19.2 ps at SS, with an input delay that
counts from a reference arrival 4.5 ps later. The timing models cannot state a
bound that ignores clock latency. Their setup arcs at these two pins count
from the clock pin and include the insertion delay to the first stage, so they
are optimistic by about that delay, and the view timing check reports them
without comparing them. At the top each reset must therefore reach its pin by
the maximum input delay of the delivered constraints, counted from the edge at
the macro's clock port (``rst_n`` 682.3 ps at SS and 508.5 ps at FF after the
``clk`` edge, ``cfg_rst_n`` 449.8 and 377.4 ps after the ``cfg_clk`` edge),
and the models' arcs at these pins are not used.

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
strobe (19 measured in s9, bench latency) and the whole port-symbol at most
1,659 cycles after it (1,655 measured). A port-symbol that is not ready sets
``LATE``, counts in ``LATE_COUNT`` and starts as soon as it is ready, with the
same output. At two lanes each port-symbol holds the sweep for 1,638 cycles,
and the leads above assume that the block is otherwise idle.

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

Each copy has 17 chains. They are stitched by location after global
placement, and once the clock tree is built the flops of each domain are
joined again in the order of the tree, branch by branch, into chains of the
same lengths (design plan, section Scan). Each chain keeps its scan ports, so
the pins were placed for the chains of placement, and a chain's first and last
flops can stand far from them. No chain mixes the two clock domains or ends
on a synchroniser's first stage. The kit's scan flops (``SDFH``) have only an
inverted output, so each flop inverts the shifted data. A chain inverts as a
whole when its flops and the inverters on its path add up to an odd count.
Chains 4 and 16 pass an odd number of inverters, so their polarity is not the
one that their length alone would give. The lengths come from the flow's scan
order report, and the polarities from the scan shift check of s9 (``make
scan-shift`` on the final layout), which traced each chain through the
netlist and passed on all 17 chains with no mismatch. The pin positions are
those of the final DEF.

=====  ===========  =====  =============  ==================  ===================
Chain  Clock        Flops  Polarity       ``scan_in`` x (um)  ``scan_out`` x (um)
=====  ===========  =====  =============  ==================  ===================
0      ``clk``      1,179  inverting      95.916              96.012
1      ``clk``      1,180  non-inverting  96.972              95.628
2      ``clk``      1,180  non-inverting  97.068              95.052
3      ``clk``      1,180  non-inverting  15.660              95.532
4      ``clk``      1,179  non-inverting  72.300              95.244
5      ``clk``      1,180  non-inverting  96.684              94.380
6      ``clk``      1,180  non-inverting  94.668              94.188
7      ``clk``      1,180  non-inverting  95.820              95.724
8      ``clk``      1,179  inverting      95.340              96.300
9      ``clk``      1,180  non-inverting  94.476              94.284
10     ``clk``      1,180  non-inverting  80.940              96.492
11     ``clk``      1,180  non-inverting  96.780              95.148
12     ``clk``      1,179  inverting      94.764              96.396
13     ``clk``      1,180  non-inverting  94.860              96.204
14     ``clk``      1,180  non-inverting  96.876              94.956
15     ``clk``      1,180  non-inverting  96.588              96.108
16     ``cfg_clk``  84     inverting      94.572              95.436
=====  ===========  =====  =============  ==================  ===================

That is 18,960 scan flops in all. In release 1.2 the 84 new flops join
three chains: chain 10 has 1,259 flops and inverts, chain 14 has 1,184 and
does not, and chain 15 has 1,181 and inverts, 19,044 scan flops in all. The
scan shift check of s14 passed on all 17 chains with no mismatch. To shift, hold ``rst_n`` and ``cfg_rst_n``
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
  top chooses the halo from its own pin access. A row left between the two
  copies, or between a copy and another macro, must still get its taps.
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
the extracted parasitics, as the idle power check of s9 (``make idle-power``)
measured them. The SRAM figures rest on the typical-only fakeram views and are
estimates.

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
     - 3.396
     - 1.493
     - 1.525
     - 12.581
   * - Busy, sustained workload
     - 6,189 to 15,138
     - 27.371
     - 7.820
     - 1.671
     - 48.664
   * - Primed job waiting for its strobe
     - 21,309 to 23,529
     - 4.495
     - 1.625
     - 2.280
     - 12.581

Idle standard-cell power is 12.4% of full load, against the specification's
limit of 15%, and a primed wait draws 16.4%. Between symbols the tree above
the clock gates (175 cells) draws 1.24 mW of the idle figure, and the three
SRAMs whose clock pins hang on the ungated tree (both map RAMs and the
base-sequence RAM) draw an estimated 11.3 mW of the SRAM figure. The
sign-off command gave 111.4 mW for the busy segment of s9 at its own power
corner (TT), of which 80.2 mW is the SRAMs. That part is their Liberty power
plus the specification's allowances (3 mW for each of the eight 256x128
macros and 1.5 mW for each of the other five, 31.5 mW in all), so the total
is an estimate for the same reason. The two copies draw twice these figures
when both carriers are busy.

Verification
============

At the block level
------------------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - Source
   * - Sign-off command, 29 checks (lock, rebuilt, placement, size,
       structure, bench, grid, design, coverage, macros, crossings, equiv,
       parasitics, electrical, slack, corners, lvs, routing, gatesim, power,
       drc, ir, mutants, rtl, constrained, clocks, exceptions, sdc, goals)
     - SIGNOFF PASS, both modes at SS, TT and FF, +11.8 ps setup (``func``,
       SS) and +9.9 ps hold (FF) extracted with 5% OCV
     - s9
   * - Sign-off goals
     - pass, 1,638 cycles a port-symbol (at most 1,638), first element 19
       (20), whole port-symbol 1,655 (1,659), die 51,047.9 um2 (51,736, and
       51,048 for the release 1.1 outline)
     - s9
   * - Clock report, both modes, three corners
     - pass, 47.6 ps worst tree slew against 60 ps, ``clk`` skew 73.8 ps at SS
     - s9
   * - Scan shift through 17 chains
     - pass, 18,960 flops, no mismatch
     - s9
   * - Four-state reset, RTL, synthesized and layout netlists
     - pass
     - s9
   * - SLVT share, utilisation at freeze, idle power
     - pass, 23.2%, 61.6% (core aspect 1.598), 12.4%
     - s9
   * - Slice offsets
     - pass, 6,959 registers inside their slices
     - s9
   * - View timing and abstract
     - pass (see Hand-off views)
     - s9
   * - Routed netlist equal to the RTL
     - equal with ``scan_en`` at 0 (sign-off ``equiv`` and ``rtl``), and
       proved equal by the flow's own check (``make equivalence``) on the
       same final netlist in the project's build of ``a6455a9``
     - s9

Frozen, antenna, levels, faults and record did not apply and were not run.
The notes of the sign-off report qualify some passes:

* Slack and power on paths through the SRAMs are estimates, because their
  views are typical only, and one set of RC rules serves both corners.
* The kit has no LVS deck, so the GDS's metal was traced to the cells' pins
  with the SRAMs as black boxes.
* DRC ran on 105 of the die's 522 windows, and its 67,010 markers in 16 rules
  that stock blocks also break were not judged.
* Equivalence was checked with ``scan_en`` at 0 and without the ``scan_out``
  ports. In the ``rtl`` check 1,497 of 59,061 compare points rest on 20,000
  random cycles rather than a proof.
* The power check ran at the typical corner, on the activity of a run
  without cell delays, so glitch power is left out.
* The IR drop is static, with ideal supplies on the 26 M9 pin shapes of each
  rail.
* The sign-off command counts ``rst_n`` and ``cfg_rst_n`` as timed by their
  maximum delay alone. Their input delay still counts into it (see Port
  budgets).

At the top
----------

* Flat timing across the boundary in both modes, at SS and FF, with the
  macro's netlist and parasitics read under each copy's instance, or with the
  Liberty views and the delivered constraints of each corner. The block's own
  margins are small (+11.8 ps setup and +9.9 ps hold in s9).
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
``build/views``, and copies the abstract and the two timing models into
``views/``, where they are committed. The sign-off command compares the
committed three with a fresh build, and in s9 found them equal. The views of
s9 are those committed at ``a6455a9``, byte for byte.

.. list-table::
   :header-rows: 1

   * - View
     - Corner or mode
     - File in ``build/views``
     - Committed
   * - GDS, merged, with fill cells
     -
     - ``ulrs_top.gds``
     - no
   * - LEF abstract, with the signal pins, the M8 and M9 supply pins and
       obstructions on M1 to M7
     -
     - ``ulrs_top.lef``
     - ``views/ulrs_top.lef``
   * - Liberty timing model
     - SS (0.63 V, 100 C)
     - ``ulrs_top_ss.lib``
     - ``views/ulrs_top_ss.lib``
   * - Liberty timing model
     - FF (0.77 V, 0 C)
     - ``ulrs_top_ff.lib``
     - ``views/ulrs_top_ff.lib``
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
derates. Its area is the footprint, 51,047.9 um2, and its leakage the timer's
total at the corner (3.153 mW at SS and 1.815 mW at FF, with an SRAM part that
is an estimate).

``make view-checks`` checks the views against the layout. In s9 both checks
passed:

.. list-table::
   :header-rows: 1

   * - Check
     - What it compares
     - Result in s9
   * - View timing
     - Each model in a wrapper under the delivered constraints of each mode,
       against the flat layout at the same corner, worst setup and hold slack
       at every port, within 2 ps at SS and FF
     - pass. Model less flat is -0.15 to +0.10 ps at the inputs and
       -37.51 to -3.32 ps at the outputs, where the delivered constraints lose
       the common-path credit that a plain delay cannot carry. The setup of
       ``rst_n`` and ``cfg_rst_n`` is reported and not compared (see Port
       budgets)
   * - Abstract
     - LEF against the DEF and the GDS: size, every pin's layer and position,
       the supply shapes on M8 and M9, the obstructions
     - pass, 0 faults, 284.310 x 179.550 um in all three

The models' pin limits, minimum period and pulse width, and clock-tree
insertion delays were not compared with the layout, and the models have no
internal power. The wrapper drives every input with the constraints'
``BUFx2_ASAP7_75t_R`` and loads every output as they say, so other drivers
and loads at the top were not tried. In this layout every input port whose
first cell would stand more than 4 um from its pin has a buffer at the pin
(241 ports), so the wire that the top's driver sees at each input is short,
and the models agree with the flat layout on hold as well.

Open items
==========

* Capture in scan and test patterns, which the block did not cover.
* The models' clock-tree insertion delays, pin limits and minimum period were
  not compared with the layout.
* The flow's own equivalence proof (``make equivalence``) found the final
  netlist of this layout equal to the RTL with ``scan_en`` at 0, in the
  project's build of ``a6455a9``. It was not run in s9, and it leaves the
  scan outputs out.

Release 2.0: the four-lane block
================================

The four-lane block ``ulrs_l4`` has the ports, edges, clocks, modes, traffic
rules and supplies of release 1.2, in an outline of its own. It is not
signed off. The figures here are read from the final DEF, SPEF and clock
report of run l4-b7 (four-lane back-end record), built by the flow of commit
``fc3834b`` with ``make final CONFIG=ulrs_l4``, and its abstract and timing
models are in ``views/release-2.0``.

``PARAMS`` reads 0x00001084. A port-symbol takes 819 cycles, the first
element is written 18 cycles after the strobe and the whole port-symbol 836,
and a later port-symbol follows back to back when its last beat comes 27
cycles before the last write of the sweep before it (interface
specification, Symbol strobe).

Outline and pins
----------------

The die is 306.126 by 193.05 um, with the core 2.16 um inside it on every
side. Pins keep the edges, layers and order of release 1.2; only their
coordinates move with the outline.

.. list-table::
   :header-rows: 1

   * - Pins
     - Edge, layer
     - Span (um)
   * - ``uci_valid``, ``uci_ready``, ``uci_data[63:0]``
     - west, M4
     - y = 4.140 to 29.148
   * - ``sym_strobe``, ``desc_valid``, ``desc_ready``, ``desc_data[127:0]``
     - west, M4
     - y = 29.532 to 120.012
   * - ``ifft_data[127:0]``
     - east, M4
     - y = 2.220 to 38.796
   * - ``ifft_last``, ``ifft_valid``, ``ifft_symbol``, ``ifft_ready``, ``ifft_port``
     - east, M4
     - y = 39.660 to 40.812
   * - configuration port, ``cfg_clk``, ``cfg_rst_n``, ``clk``, ``rst_n``
     - north, M5
     - x = 162.636 to 301.356
   * - ``scan_in[16:0]``, ``scan_en``, ``scan_out[16:0]``
     - south, M5
     - x = 25.740 to 118.860

Clocks and scan
---------------

At SS in the functional mode ``clk`` reaches its 22,135 registers between
373.4 and 427.5 ps and its 13 SRAM clock pins between 375.2 and 405.5 ps,
with a worst slew of 44.9 ps. ``cfg_clk`` reaches its 86 registers between
151.2 and 155.8 ps. The port budgets count from the mean arrival, as in
release 1.2. ``rst_n`` enters a buffer and the first synchroniser stage
placed under its pin. Scan has 16 chains on ``clk`` of 1,382 or 1,383 flops
and one on ``cfg_clk`` of 84, each ordered by clock branch.
