=====================================
Placement timing and the bit slices
=====================================

At commit ``63fc083`` the placed design missed the 740 ps clock at the slow corner by 43.8 ps,
against a trial target of -37 ps (5% of the period). The flow then had no timing repair after
placement, and the placer spread the lanes and the output registers. We fixed the datapath
registers in bit slices before placement, added a setup repair after legalisation and shortened
four long paths in the RTL. The last four runs end with positive setup slack and no failing
endpoint. All runs are listed in the run table with their area and hold figures.

Every run is ``make flow NUM_CORES=4 BUILD_DIR=build/timing/RUN``. Timing is read from
``3_place_timing.rpt`` of the run, at the slow corner with ideal clocks, scan flops, clock gates,
5% OCV and 22 ps of setup uncertainty.

Starting point (run base)
=========================

The worst paths were inside the converter of lane 1, at the IFFT output ports and in the DFT
lanes. Lane 1's converter cells were spread out, so the last gate of a rotation stage drove a long
wire::

   7.85  105.46  86.20  722.78 ^ _181261_/Y (AO332x1_ASAP7_75t_L)
                         -43.84   slack (VIOLATED)   .../u_phase_iq.y4[15] (lane 1)

The tag registers of the output port sat far from the east pins, and their outputs crossed the
block::

   12.05  124.66  109.22  109.22 v u_bank_ctrl.out_tag[4]$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_L)
   17.89  234.20  151.84  261.06 ^ _118794_/Y (INVx1_ASAP7_75t_L)
                         -42.52   slack (VIOLATED)   ifft_symbol[3]

``ifft_ready`` holds the 135 output registers, and with those registers scattered its buffer
tree and the hold enable select took 333 ps, against the 318 ps that the input budget and the setup
time leave (``ifft_data[99]``, -21.9 ps). 119 endpoints failed in all.

Round 1: slices fixed before placement (run r1)
===============================================

``flow/slices.tcl`` now places the datapath registers before the first global placement and fixes
them there (FIRM), so that scan stitching by location and the rest of the logic are built around
them. A setup repair was added on the global placement, ahead of legalisation.

The run failed with -75.4 ps. Legalisation moved 232 cells by more than 5 um, some by 45 um: the
capture registers of the DFT buffers filled the lower half of the channel between the buffers at
six to a row, so the word select behind them had no room and was pushed east of the buffers. All
47 failing endpoints were ``u_dft_engine.u_operand.operand_sum``::

   69.1   46.7   56.4  117.4 v rebuffer7565/Y (BUFx10_ASAP7_75t_SL)    job_set, 51 loads
    5.4  112.7  143.8  261.1 ^ rebuffer7578/Y (INVx1_ASAP7_75t_SL)
                         -75.40   slack (VIOLATED)   u_dft_engine.u_operand.operand_sum[67]

Two changes followed. The capture registers now take eight sample bands over the whole height of
the channel, two to a row in each half, leaving half of each row to the select. The repair moved
to the legal placement (``flow/place_repair.tcl``, run from the detailed placement hook), followed
by an incremental legalisation, which moves only what the repair changed.

Round 2: repair after legalisation (run r2)
===========================================

Before the repair, the legal placement failed by 44.8 ps at 90 endpoints. The worst was now the
write bus: the assembly column stands west of the first bank channel, and bit 23 of the word runs
about 180 um to ``u_bank7`` through the word-slot select. The repair buffered that bus and sized the
lanes and the DFT products, and the run ended at +17.96 ps with no failing endpoint. SLVT cells
rose from 10.7% to 18.4% of the cells, under the specification's 28%.

Round 3: RTL on the long paths (run r3)
=======================================

The paths of r2 on its global placement, before the repair, showed which logic the repair had to
rescue: the converter (26 endpoints, worst -38.0 ps in stage 1) and ``zc_gen`` (21 endpoints,
worst -56.1 ps). We changed four things, each bit-exact:

- ``phase_iq`` stage 1 turned the residual angle six times in series. The turns now go in pairs,
  with all four outcomes of a pair summed from the pair's input and selected by the two signs, so
  three carry chains stand in series instead of six.
- ``phase_iq`` stage 5 rounds a negated output as ``~v + 3``, which equals ``-v + 2``, so the
  quadrant and the rounding share one carry chain.
- ``zc_gen`` loads a job's modulus, step, reciprocal and ramp step while the job's first word
  waits at the head, instead of on the issue. The issue follows the bank guard and arrives about
  330 ps into the cycle, and it enabled 67 registers. Every earlier word has been issued once the
  first word of the next job reaches the head, and the constants are last used one cycle after an
  issue.
- ``pucch_mod`` forms the UCI read address from the head registers alone. The beat that it reads
  is used only in the cycle after a format 2 word is issued, so the issue can stay out of the
  address.

The converter's own testbench matched all 65,536 phases, and ``pucch_mod`` and ``zc_gen`` passed
their unit benches with seeds 1 and 2. The top-level bench passed its 16 items
(``signoff run signoff/ulrs.toml --only bench``), with the first element written 19 cycles after
the strobe as before. On the global placement of r3 the converter kept one failing endpoint
(-2.1 ps) and ``zc_gen`` five (-19.1 ps). After the repair r3 ended at +14.34 ps, with 16.4% SLVT
cells.

Run r4 repeated r3 with the slice script tidied, which gives the same plan. Its netlist already
had the clock gates that synthesis now infers, so it has 15,000 fewer cells and a smaller core. It
ended at +21.67 ps. Before the repair it failed at 13 endpoints only, the worst being
``g_lane[1].select_phase[7]`` at -62.1 ps. The lane's first stage column lies at the west edge of
the core, and on the global placement the selected phase reached it over about 75 fF of wire.

The repair of r4 used 32 cells of the x1p sizes, which the flow bars. The detailed placement step
sets no barred cells, so ``flow/place_repair.tcl`` now sets the flow's list before it repairs.
Run r5, on the same netlist, started the repair from the same figures as r4 (-62.1 ps at 13
endpoints) and ended at +20.86 ps with no barred cell added, 16.0% SLVT cells and 19,827 cells
resized instead of 37,200. The floorplan check (``make check``) and the early sign-off run (``signoff run
signoff/ulrs.toml --early`` on the placed DEF) passed on r5. Run r6 is r5 with the slice report
written by the flow, which is how the files now stand, and it gave the same figures.

Before and after
================

Worst setup slack of each group in ps, after placement.

.. list-table::
   :header-rows: 1

   * - Group
     - base
     - r5
   * - Converter (``u_phase_iq``)
     - -43.84
     - +22.04
   * - IFFT output ports
     - -42.52
     - +152.28
   * - IFFT output registers, from ``ifft_ready``
     - -21.87
     - +106.77
   * - DFT engine
     - -24.62
     - +20.86
   * - Gold stream A (``sweep_x2``)
     - -6.97
     - +41.03
   * - Cover and amplitude multipliers
     - -4.51
     - +23.38
   * - ``desc_queue`` (``d1_fields`` to ``d2_bad``)
     - -2.48
     - +64.24
   * - UCI read (``f2_uci_data``)
     - -0.69
     - +88.19
   * - ``zc_gen``
     - +0.11
     - +25.88
   * - Mapper gain and amplitude
     - +8.34
     - +23.38
   * - Map builder
     - +52.38
     - +82.34
   * - Bank write pins
     - +228.42
     - +165.10

Bit slices
==========

``flow/slices.tcl`` finds the registers by name, reads the row of each from the macros' pins and
writes its plan to ``slices.tsv`` in the results folder. The slice report
(``scripts/slice_report.py``) reads that plan and a DEF, and gives each register's offset from its
planned place and whether its centre lies inside its slice. It exits with an error for a register
outside its slice or missing from the layout. The placement report step runs it on the placed DEF
and writes ``slice_offsets.rpt`` beside the timing report, so such a register stops the flow.

.. list-table::
   :header-rows: 1

   * - Group
     - Registers
     - Rows
     - Columns
   * - Word assembly
     - 128: ``element_held`` for slots 0 and 1, the lanes' output registers for slots 2 and 3
     - bit b of slot j at ``wd_in[32j+b]`` of the banks
     - one column west of the first bank channel
   * - Lane j (two)
     - 862 each: select, sample delay, converter, cover input, multipliers
     - the band of ``wd_in[64j]`` to ``wd_in[64j+63]``, I bits in the lower half and Q bits in
       the upper
     - 12 stage columns from the west edge of the core
   * - IFFT output
     - 135: ``ifft_data`` at the height of ``rd_out`` of the same bit, tags and valid in the rows
       between ``rd_out`` and ``wd_in``
     - as the ports
     - at the east edge
   * - DFT capture
     - 512, by sample, eight bands over the channel between the DFT buffers
     - 21 rows a sample
     - buffer 0 west, buffer 1 east
   * - DFT lane m (four)
     - 339 each: twiddle, products, sums
     - bit b in row b below the DFT buffers (I side), Q side in row 36 + b
     - six stage columns as wide as their registers

In r5 all 3,855 registers lie in their slices with zero offset after placement, because they are
fixed. The report failed on its first trial, on the floorplan database: 656 DFT lane registers
were outside their columns, where six multiplier registers of a bit shared a column of one sixth
of the lane. The columns are now weighted by their registers and the I and Q sides take separate
rows. A copy of the r3 DEF with one assembly register moved up two rows also failed, with that
register outside by 0.54 um.

The picture ``runs/placed.png`` is the placement of r5, drawn by the slice report with
``--picture``. Macros are grey and other cells blue. Lane 0 is green and lane 1 magenta, the
assembly column yellow, the IFFT output registers red, the DFT capture registers light blue, and
the four DFT lanes green, magenta, cyan and orange from the west.

Not done or not checked
=======================

- Hold fails by 5 to 10 ps in every run, at the data pins of the base-sequence RAM at the fast
  corner, with ideal clocks. It is left to the repair after the clock tree.
- The pre-repair figures move by tens of picoseconds with every new netlist (the UCI read was
  -0.7 ps in base and -45.1 ps on the global placement of r3), so only their trends were read.
  On one netlist the placement repeats: r4 and r5 reached the repair with the same figures.
- The repair restructured cones of logic in r2 to r4 (1,797, 1,501 and 980) and none in r5.
  Equivalence of the placed netlist with the RTL was not run.
- The slices were checked after placement only. The registers stay fixed in the later stages,
  but no routed layout exists yet, so the offsets after routing are unmeasured.
- The ``zc_gen`` unit bench raises ``zc_first`` only with ``zc_valid``, so the early load of the
  job constants is exercised by the top-level runs alone.
- The DFT capture and lane slices follow the DFT buffers, as the floorplan of the plan places the
  DFT datapath, and not the bank pins.
- The lane inputs at the west end of the bands are far from the sources. In r5 the registers of
  ``zc_gen`` centre at x = 252 um and ``held_zc`` at 225 um, against 5 um for the first stage
  column, so every selected phase crosses most of the block before the converter. The sources hold
  about 20,000 cells, more than the west column above the lanes can take, and no region for them
  was tried.
