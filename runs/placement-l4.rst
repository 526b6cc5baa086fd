==========================
Four-lane placement
==========================

The four-lane block keeps the floorplan of release 1.2: the scheduler and encoder pins west, the
IFFT east, the configuration north and scan south, the bank row along the south edge in
back-to-back pairs flush east, the DFT buffers in the north band and the data flow from west to
east. The floorplan script sizes the core from the four-lane netlist at 62% utilisation in a 1.6:1
core. What had to be derived again is the west stack, because the four RE lanes and the four DFT
butterfly lanes both need more room than the two-lane layout gave them.

Every run is ``make place CONFIG=ulrs_l4 NUM_CORES=6``, which ends after detailed placement and
setup repair. Timing is read from ``3_place_timing.rpt`` at the slow corner with ideal clocks,
scan flops, clock gates, 5% OCV and 22 ps of setup uncertainty at 740 ps. Runs l4-p1 to l4-p4 used
a stand-in netlist: the RTL of commit ``1e14303`` with the sequencer's two-lane assertion removed
in the working tree only, so that the datapath had its four lanes (111,776 cells). Run l4-p5 used
the four-lane DFT engine of the main line (112,315 cells, 22,215 registers).

DFT lanes in two strips (run l4-p1)
===================================

The first run stacked the four DFT lanes in two strips of two under the DFT buffers, each strip
72 rows high as at two lanes, with the DFT output banks below them. The stack then reached down to
94 um, 6 um above the bank row's halo, and the lane column kept only the height of the wd_in pins.
The placed design missed by 66.4 ps, with 942 failing endpoints, every one of them inside a lane::

   752.94   data arrival time
   -66.44   slack (VIOLATED)   u_re_mapper.g_lane[1].u_cover_amp.cover_low_i[17]
   -62.55   slack (VIOLATED)   u_dft_engine.g_lane[0].u_lane.u_in_phase.high[23]

The paths are the cover multiply and the converter stages (about 25 gates) that close at two
lanes, now with slow cells and spread wires. Each RE lane has 928 registers (338 um2 of scan
flops) in a band of 32 wd_in rows, 9.2 by 104 um (961 um2), and needs about 1,350 um2 of placed
cells, so its logic spilled into the bands of the other lanes.

DFT lanes abreast (run l4-p2)
=============================

The four DFT lanes now stand abreast in one strip, each lane as wide as at two lanes (half the
width of the DFT buffer pair), so the strip runs east beyond the buffers under the map RAMs. The
DFT stack is 76.9 um high, as at two lanes, and the lane column gets 25 um more height. The
floorplan script counts the DFT lanes in the netlist and writes the strip and the stack height,
and stops when the stack and the bank row do not fit in the core. The run met timing with
+4.83 ps and no failing endpoint. Run l4-p4 repeats it with the committed scripts and gives the
same placement.

Stretched lane bands (run l4-p3, not kept)
==========================================

We also stretched the RE lane bands about the middle of the wd_in pins by 1.56, the factor that
brings a lane's register share of its band (35%) back to that of the two-lane floorplan (22%).
The run gave -1.64 ps on a DFT partner sum and +6.73 ps as the worst RE lane path, against
+9.55 ps in l4-p2. It moves the lane registers off their pin heights for no gain, so it was
dropped.

Four-lane RTL (run l4-p5)
=========================

The DFT engine of the main line keeps two x_r stream words at four lanes, 512 registers where the
slice script expected 256, and the first placement stopped with no row for
``u_operand.stream[268]``. The DFT operand channel is now sized from the operand registers of the
netlist (896 registers, 26.19 um against 21.22 um at two lanes), and each stream word gets a
column of its own. The run gave -24.02 ps, with 168 failing endpoints, all within the 5% of the
period (-37 ps) that placement may miss by. The worst paths are logic depth inside a unit, with
short wires:

.. list-table::
   :header-rows: 1

   * - Start
     - End
     - Gates
     - Slack (ps)
   * - ``g_lane[1].u_phase_iq.y1[4]``
     - ``g_lane[1].u_phase_iq.y2[4]``
     - 23
     - -24.02
   * - ``u_dft_engine.g_lane[2].u_lane.u_in_phase.high[7]``
     - ``u_dft_engine.g_lane[2].u_lane.partner_sum_i[26]``
     - 23
     - -18.05
   * - ``u_zc_gen.product_high[2][0]``
     - ``u_zc_gen.zc_phase[46]``
     - 21
     - -15.09
   * - ``u_dft_engine.u_sequencer.pair_sample[3]``
     - ``u_dft_engine.u_sequencer.stream_pick[1]``
     - 24
     - -6.72

The converter's rotation stage and the partner sum failed in lanes 1 and 2 mostly, the lanes in the
middle of their columns. The SLVT share after repair is 17.0%, against 21.3% in l4-p2, so the
repair has room left under the 28% limit.

.. list-table::
   :header-rows: 1

   * - Run
     - Netlist
     - WNS (ps)
     - TNS (ps)
     - Hold WNS (ps)
     - SLVT
     - Utilisation
   * - l4-p1
     - stand-in
     - -66.44
     - -25,680.91
     - -5.39
     - 16.2%
     - 62% (placer)
   * - l4-p2
     - stand-in
     - +4.83
     - 0
     - -5.83
     - 21.3%
     - 62% (placer)
   * - l4-p3
     - stand-in
     - -1.64
     - -1.81
     - -5.15
     - 19.3%
     - 62% (placer)
   * - l4-p4
     - stand-in
     - +4.83
     - 0
     - -5.83
     - 21.3%
     - 61.6%
   * - l4-p5
     - main line
     - -24.02
     - -844.29
     - -8.24
     - 17.0%
     - 61.6%

Utilisation is ``make utilisation`` where it was run and the placer's design area otherwise. In
l4-p5 the core is 301.59 by 188.73 um (aspect 1.598) in a die of 305.91 by 193.05 um, with
18,727.5 um2 of cells, 209.6 um2 of taps and 16,113.7 um2 of macros. ``make check`` passes every
item, and all 10,007 sliced registers lie in their slices. The pictures ``runs/floorplan-l4.png``
(``make floorplan-picture PICTURE_STAGE=place``) and ``runs/placed-l4.png`` (the slice report's
``--picture``) show l4-p5.

The early sign-off run on the placed DEF of l4-p5 (``signoff run signoff/ulrs_l4.toml --early``
with the DEF's absolute path) passed lock, placement (taps of all 120,350 cells), exceptions,
constrained and sdc in every mode and corner, and ended with SIGNOFF PARTIAL, the best verdict of
an early run, after about five minutes::

   PASS  sdc          21 of 21 items passed, 275 s
   figures: timed_endpoints=93220 exceptions=18 excepted_endpoints=332 max_delays_ns=14.74

``make CONFIG=ulrs_l4 NUM_CORES=6 ci-flow`` in a fresh clone of commit ``7af0729`` with an empty
build folder and an empty ``HOME`` passed in about 12 minutes: the same placement (-24.02 ps), the
floorplan check, the supply check, utilisation, the scan shift over all 17 chains, the 40 tests of
the check scripts and the early run. That clone has no lock beside it, so its early run marked the
lock item not applicable.

Not done or not checked
=======================

- Placed setup of l4-p5 is within the 5% goal but not positive, and no placement fix (regions,
  padding or a harder repair) was tried in this record. The four-lane back-end record (run l4-b2)
  later closed the four paths above with a second setup repair after placement, at +28.35 ps, so
  none of them went to the RTL.
- Hold fails by up to 8.24 ps with ideal clocks, left to the repair after the clock tree as at
  two lanes.
- Runs l4-p1 to l4-p4 rest on the stand-in netlist, whose sequencer was the two-lane one. Only
  l4-p5 places the RTL of the derivative.
- The two-lane floorplan numbers were compared on one two-lane netlist, with the script before
  and after the change, and were the same. The two-lane placement was not run again.
- The RE lane registers stay at their pin heights. At four lanes a lane's logic spreads above and
  below its band into the column's free height, which the density map shows, and not into a
  region of its own.
