========
Sign-off
========

Release 2.3, four lanes
=======================

Three runs in one clean clone, with the locked limits beside it, signed off layout l4-c28, the
netlist of the mended register decode in release 2.2's core and pins, which is l4-c27 with
``rst_n``'s port buffer put back (record of the release 2.3 layout). The clone built every stage in it, from synthesis at ``9a0bd20`` to the ECO stage and
views at ``42d8ccf`` and the reset buffer stage at ``9db8562`` (l4-c24 to l4-c28), and CI run ci27 on ``3a933de`` rebuilt the layout from an
empty build folder: its final DEF, netlist and parasitics equal l4-c27's byte for byte.

* Run s24 is ``signoff run signoff/ulrs_l4.toml -j 4 --only
  bench,size,placement,routing,power,slack,constrained,exceptions --record --out
  build/signoff/record`` at ``3a933de`` in that clone, with CI run ci27 and the project checks
  beside it. It renewed the four-lane rows of ``runs/signoff.csv`` in 73 minutes, committed at
  ``c6a82cb``::

     PASS  size         2 of 2 items passed, 85 s
     PASS  placement    4 of 4 items passed, 104 s
     PASS  bench        16 of 16 items passed, 125 s
     PASS  slack        36 of 36 items passed, 1424 s
     PASS  routing      5 of 5 items passed, 2318 s
     PASS  power        4 of 4 items passed, 2576 s
     PASS  exceptions   3 of 3 items passed, 4401 s
     PASS  constrained  19 of 19 items passed, 4401 s
     N/A   record       23 figures were written to runs/signoff.csv, not compared

* Run s25 is ``make signoff SIGNOFF_RELEASE=1`` at ``c6a82cb`` on l4-c27. Its electrical check
  failed, and it was stopped 31 minutes in, once that was seen::

     FAIL  electrical   12 of 13 items passed, 1858 s
             fail port_buffers: 1 ports meet logic with no buffer or pad between: rst_n

* Run s26 is ``make signoff SIGNOFF_RELEASE=1`` at ``aa87cbb`` on l4-c28, the release run. No
  stage ran again. It compared its figures with s24's record, within the command's 2%, and gave
  the release verdict in 107 minutes; the clock report and every project check passed after it
  (111 minutes in all)::

     PASS  rebuilt      3 of 3 items passed, 3 s
     PASS  electrical   13 of 13 items passed, 1637 s
     PASS  ir           2 of 2 items passed, 4126 s
     PASS  gatesim      24 of 24 items passed, 4883 s
     PASS  drc          3 of 3 items passed, 6127 s
     PASS  mutants      2 of 2 items passed, 6368 s
     PASS  goals        4 of 4 items passed, 0 s
     PASS  record       25 of 25 items passed, 0 s
     SIGNOFF PASS ulrs_l4: 30 passed; not applicable: frozen, antenna, levels, faults

.. list-table::
   :header-rows: 1

   * - Check
     - Figure
     - Run
   * - Setup, SS, ``func``
     - +9.12 ps between registers, ``u_re_mapper.g_lane[0].u_phase_iq.negative2[0]`` to
       ``u_re_mapper.g_lane[0].u_phase_iq.y3[9]``; ``rst_n`` to ``u_reset_sync.sync_stage1``
       +38.42 ps, against its reference register ``u_dft_engine.u_sequencer.stream_high[1]`` at
       390.9 ps
     - s24
   * - Setup, TT and FF, ``func``; ``shift`` at SS
     - +131.1 and +182.0 ps; +6,574.5 ps
     - s24
   * - Hold, FF and SS
     - +13.29 ps at FF, ``u_re_mapper.g_lane[3].u_cover_amp.out_q[15]`` to the write data of
       ``u_bank_ctrl.u_bank6``; +32.9 ps at SS
     - s24
   * - Bench on the RTL
     - the twelve runs pass; 819, 18 and 836 cycles
     - s24
   * - Synthesized cells
     - 112,078 buffers and ties aside, 112,405 in all, 22,221 registers
     - s24
   * - Routing
     - no open, short or rule violation over 134,426 signal nets; 1,093,206 um of wire
     - s24
   * - Power, TT, busy segment of the workload
     - 118.8 mW, of which 80.6 mW SRAMs (estimate)
     - s24
   * - Coverage and mutants (clean CI run ci27 at ``3a933de``)
     - 99.6% of lines and 99.5% of branches, and 93.3% of all mutants and 95.0% of control with
       the extra benches; survivors 2, 28 and 100
     - CI
   * - Setup and hold on l4-c28
     - as s24, but ``rst_n``, +22.3 ps through its port buffer
     - s26
   * - Bench on both netlists (gatesim)
     - the twelve runs pass from four starts each (24 items)
     - s26
   * - Static IR drop
     - 1.51% on ``VDD`` (10.6 mV) and 1.37% on ``VSS`` (9.58 mV), both at the base-sequence RAM,
       both estimates
     - s26
   * - Port skew, ``clk``
     - 20.1 ps at SS against 37 ps over 356 port registers
     - s26
   * - Mean ``clk`` arrival of the registers, SS, TT, FF
     - 357.7, 255.9, 198.3 ps
     - s26
   * - Coverage and mutants, main bench alone (the release's count)
     - 99.4% of lines and 99.2% of branches; 90% of all mutants (27 of 30) and 85% of control (17
       of 20); survivors 2, 21, 28, 100, 104 and 111
     - s26
   * - DRC
     - pass on 124 of the die's 620 windows, the command's sample; 83,038 markers in 13 rules that
       stock blocks break too, not judged
     - s26

Against release 2.2 (s22, s23) the layout moved from synthesis on: setup from +5.72 ps at
``rst_n`` to +9.12 ps between registers, hold from +13.87 to +13.29 ps, power from 118.7 to 118.8
mW, cell area from 19,678.7 to 19,626.9 um2 and wire length from 1,089,340 to 1,093,206 um.


Release 2.2, four lanes
=======================

Three runs signed off the layout of l4-c23, whose global route ends with no edge over capacity
(four-lane closure record, Third round).

* Run s21 is ``make final views`` in a clean clone with the locked limits beside it: at
  ``4024251`` it built every stage from synthesis to GDS and the views in 35 minutes on eight
  cores, and its final DEF, netlist, parasitics and views equal those of l4-c22 byte for byte; at
  ``54d977e``, which changed the ECO stage, it built the ECO stage, the final stage and the views
  again in 22 minutes, equal to those of l4-c23 byte for byte. The GDS of the views differs from
  the flow's own only in the time stamps of its library record and of 335 structure records.
* Run s22 is ``signoff run signoff/ulrs_l4.toml -j 4 --only
  bench,size,placement,routing,power,slack,constrained,exceptions --record --out
  build/signoff/record`` at ``54d977e`` on the flow's own build of l4-c23, beside s21's second
  part. It renewed the four-lane rows of ``runs/signoff.csv`` in 52 minutes::

     PASS  bench        16 of 16 items passed, 81 s
     PASS  slack        36 of 36 items passed, 1042 s
     PASS  routing      5 of 5 items passed, 1636 s
     PASS  power        4 of 4 items passed, 1645 s
     PASS  exceptions   3 of 3 items passed, 2928 s
     PASS  constrained  19 of 19 items passed, 2928 s
     N/A   record       23 figures were written to runs/signoff.csv, not compared

* Run s23 is ``make signoff SIGNOFF_RELEASE=1`` in s21's clone at ``4e0953f``, the release run.
  The stamps of s21's build stood, so no stage ran again. It compared its figures with the record
  and gave the release verdict in 86 minutes, and the clock report and every project check passed
  after it (90 minutes in all)::

     PASS  rebuilt      3 of 3 items passed, 1 s
     PASS  ir           2 of 2 items passed, 2873 s
     PASS  gatesim      24 of 24 items passed, 3857 s
     PASS  drc          3 of 3 items passed, 4829 s
     PASS  mutants      2 of 2 items passed, 5110 s
     PASS  goals        4 of 4 items passed, 0 s
     PASS  record       25 of 25 items passed, 0 s
     SIGNOFF PASS ulrs_l4: 30 passed; not applicable: frozen, antenna, levels, faults

.. list-table::
   :header-rows: 1

   * - Check
     - Figure
     - Run
   * - Setup, SS, ``func``
     - +5.72 ps, ``rst_n`` to ``u_reset_sync.sync_stage1``; +13.5 ps between registers
       (``u_re_mapper.g_lane[2].u_phase_iq.q[9]``)
     - s22
   * - Hold, SS and FF
     - +13.87 ps at FF, ``u_desc_queue.job_store[42]`` to the scan input of
       ``u_desc_queue.job_store[47]``; +38.7 ps at SS
     - s22
   * - Bench on the RTL
     - the twelve runs pass; 819, 18 and 836 cycles
     - s22
   * - Synthesized cells
     - 112,767 buffers and ties aside, 113,135 in all
     - s22
   * - Routing
     - no open, short or rule violation over 136,030 signal nets
     - s22
   * - Power, TT, busy segment of the workload
     - 118.7 mW, of which 80.6 mW SRAMs (estimate)
     - s22
   * - Coverage and mutants (clean CI run at ``4024251``)
     - 99.6% of lines and 99.5% of branches, and 93.3% of all mutants and 95.0% of control with
       the extra benches; survivors 2, 28 and 100
     - CI
   * - Bench on both netlists (gatesim)
     - the twelve runs pass from four starts each (24 items)
     - s23
   * - Static IR drop
     - 1.51% on ``VDD`` (10.5 mV) at the base-sequence RAM and 1.47% on ``VSS`` (10.3 mV) at a
       clock buffer of a map RAM in the top row, both estimates
     - s23
   * - Port skew, ``clk``
     - 22.2 ps at SS against 37 ps over 355 port registers
     - s23
   * - Mean ``clk`` arrival of the registers, SS, TT, FF
     - 368.2, 263.6, 204.2 ps
     - s23
   * - Coverage and mutants, main bench alone (the release's count)
     - 99.4% of lines and 99.2% of branches; 90% of all mutants (27 of 30) and 85% of control (17
       of 20); survivors 2, 21, 28, 100, 104 and 111
     - s23
   * - DRC
     - pass on 124 of the die's 620 windows, the command's sample; 80,154 markers in 13 rules that
       stock blocks break too, not judged
     - s23

Against release 2.1 (s19, s20) the layout moved from placement on: setup from +13.85 to +5.72 ps
(at ``rst_n`` in both), hold from +12.63 to +13.87 ps, power from 119.4 to 118.7 mW, cell area from
19,697.6 to 19,678.7 um2 and wire length from 1,086,300 to 1,089,340 um.


Release 2.1, four lanes
=======================

Two runs in one clean clone, with the locked limits beside it, signed off the layout of l4-c20,
whose ECO stage keeps the setup margin (four-lane closure record, Setup margin after the leakage
step).

* Run s19 is ``make final views`` at ``0c21f2d`` and then ``signoff run signoff/ulrs_l4.toml -j 4
  --only bench,size,placement,routing,power,slack,constrained,exceptions --record --out
  build/signoff/record`` at ``f047b79``, which changed documents and the committed views only. The
  flow to GDS and the views took 33 minutes on eight cores, 23 of them in the ECO stage, and its
  final DEF and netlist equal those of l4-c20 byte for byte. The sign-off command renewed the
  four-lane rows of ``runs/signoff.csv`` (committed at ``e387927``) in 60 minutes, with a clean CI
  run beside its first 38::

     PASS  bench        16 of 16 items passed, 82 s
     PASS  slack        36 of 36 items passed, 1278 s
     PASS  routing      5 of 5 items passed, 1871 s
     PASS  power        4 of 4 items passed, 2145 s
     PASS  exceptions   3 of 3 items passed, 3563 s
     PASS  constrained  19 of 19 items passed, 3564 s
     N/A   record       23 figures were written to runs/signoff.csv, not compared

* Run s20 is ``make signoff SIGNOFF_RELEASE=1`` in the same clone at ``e387927``, the release run.
  The stamps of s19's build stood, so no stage ran again. It compared its figures with the record
  and gave the release verdict in 93 minutes, and the clock report and every project check passed
  after it (98 minutes in all)::

     PASS  rebuilt      3 of 3 items passed, 2 s
     PASS  ir           2 of 2 items passed, 2258 s
     PASS  gatesim      24 of 24 items passed, 4333 s
     PASS  drc          3 of 3 items passed, 5268 s
     PASS  mutants      2 of 2 items passed, 5541 s
     PASS  goals        4 of 4 items passed, 0 s
     PASS  record       25 of 25 items passed, 0 s
     SIGNOFF PASS ulrs_l4: 30 passed; not applicable: frozen, antenna, levels, faults

.. list-table::
   :header-rows: 1

   * - Check
     - Figure
     - Run
   * - Setup, SS, ``func``
     - +13.85 ps, ``rst_n`` to ``u_reset_sync.sync_stage1``; +15.02 ps between registers
       (``u_re_mapper.g_lane[0].u_phase_iq.x3[15]``)
     - s19
   * - Hold, SS and FF
     - +12.63 ps at FF, ``u_re_mapper.g_lane[0].u_cover_amp.out_q[9]`` to
       ``u_bank_ctrl.u_bank5.u_mem/wd_in[25]``; +30.1 ps at SS
     - s19
   * - Bench on the RTL
     - the twelve runs pass; 819, 18 and 836 cycles
     - s19
   * - Synthesized cells
     - 112,767 buffers and ties aside, 113,135 in all
     - s19
   * - Routing
     - no open, short or rule violation over 136,146 signal nets
     - s19
   * - Power, TT, busy segment of the workload
     - 119.4 mW, of which 80.6 mW SRAMs (estimate)
     - s19
   * - Coverage and mutants (clean CI run at ``f047b79``)
     - 99.4% of lines and 99.2% of branches, and 90.0% of all mutants and 85.0% of control, by the
       main bench alone
     - CI
   * - Bench on both netlists (gatesim)
     - the twelve runs pass from four starts each (24 items)
     - s20
   * - Static IR drop
     - 1.51% on ``VDD`` (10.5 mV) and 1.37% on ``VSS`` (9.57 mV), at the base-sequence RAM, both
       estimates
     - s20
   * - Port skew, ``clk``
     - 16.7 ps at SS against 37 ps over 357 port registers
     - s20
   * - Mean ``clk`` arrival of the registers, SS, TT, FF
     - 365.4, 262.4, 203.7 ps
     - s20
   * - Mutants, main bench alone (the release's count)
     - 90% of all (27 of 30) and 85% of control (17 of 20); survivors 2, 21, 28, 100, 104 and 111
     - s20
   * - DRC
     - pass on 124 of the die's 620 windows, the command's sample; 75,219 markers in 13 rules that
       stock blocks break too, not judged
     - s20

Against release 2.0 (s17, s18) only the ECO stage's results moved: setup from +0.38 to +13.85 ps,
hold from +12.6 to +12.63 ps, power from 119.3 to 119.4 mW, and cell area from 19,697.7 to
19,697.6 um2. The bank read path to the output FIFO, the worst of s17, has +96.4 ps.

Release 2.0, four lanes, after the closure
==========================================

Three runs in one clean clone, with the locked limits beside it and nothing else running on the
machine but where said, signed off the final layout of the four-lane closure (run l4-c19).

* Run s16 is ``make signoff SIGNOFF_RELEASE=1`` at ``8787ac8``. It rebuilt every stage to GDS and
  the views in 16 minutes, and the final DEF, netlist, parasitics and views equal those of the
  main build of l4-c19 byte for byte. The clock report and every project check passed on them. The
  sign-off command stopped at its start, because the target passed ``--record`` with
  ``--release``, which it takes only in separate runs::

     SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own

  The target now passes ``--record`` only without ``SIGNOFF_RELEASE``.
* Run s17 is ``signoff run signoff/ulrs_l4.toml -j 4 --only
  bench,size,placement,routing,power,slack,constrained,exceptions --record`` in the same clone at
  ``eecfa10``, which renewed the four-lane rows of ``runs/signoff.csv`` (committed at
  ``b528a2a``). It took 48 minutes, with a clean CI run beside its first 33, and the
  ``constrained`` and ``exceptions`` checks ended last::

     PASS  bench        16 of 16 items passed, 79 s
     PASS  slack        36 of 36 items passed, 1121 s
     PASS  routing      5 of 5 items passed, 1593 s
     PASS  power        4 of 4 items passed, 1727 s
     PASS  exceptions   3 of 3 items passed, 2891 s
     PASS  constrained  19 of 19 items passed, 2891 s
     SIGNOFF PARTIAL ulrs_l4 (not signed off): 8 passed; not applicable: record; not run: ...

* Run s18 is ``make signoff SIGNOFF_RELEASE=1`` in the same clone at ``b528a2a``, the release run. It
  compared its figures with the record and gave the release verdict in 85 minutes::

     PASS  gatesim      24 of 24 items passed, 3730 s
     PASS  ir           2 of 2 items passed, 4069 s
     PASS  drc          3 of 3 items passed, 4831 s
     PASS  mutants      2 of 2 items passed, 5100 s
     PASS  goals        4 of 4 items passed, 0 s
     PASS  record       25 of 25 items passed, 0 s
     SIGNOFF PASS ulrs_l4: 30 passed; not applicable: frozen, antenna, levels, faults

.. list-table::
   :header-rows: 1

   * - Check
     - Figure
     - Run
   * - Setup, SS, ``func``
     - +0.38 ps, ``u_bank_ctrl.read_macro_d2[0]`` to ``u_bank_ctrl.fifo_data[254]``
     - s17
   * - Hold, SS and FF
     - +12.6 ps at FF, ``u_re_mapper.g_lane[0].u_cover_amp.out_q[9]`` to
       ``u_bank_ctrl.u_bank5.u_mem/wd_in[25]``; +30.1 ps at SS
     - s17
   * - Bench on the RTL
     - the twelve runs pass; 819, 18 and 836 cycles
     - s17
   * - Synthesized cells
     - 112,770 buffers and ties aside, 113,135 in all
     - s17
   * - Routing
     - no open, short or rule violation over 136,146 signal nets
     - s17
   * - Power, TT, busy segment of the workload
     - 119.3 mW, of which 80.6 mW SRAMs (estimate)
     - s17
   * - Coverage and mutants (clean CI run at ``eecfa10``)
     - 99.4% of lines and 99.2% of branches, and 90.0% of all mutants, by the main bench alone
     - CI
   * - Bench on both netlists (gatesim)
     - the twelve runs pass from four starts each (24 items)
     - s18
   * - Static IR drop
     - 1.51% on ``VDD`` and 1.37% on ``VSS``, at the base-sequence RAM, both estimates
     - s18
   * - Port skew, ``clk``
     - 16.8 ps at SS against 37 ps over 357 port registers
     - s18
   * - Mean ``clk`` arrival of the registers, SS, TT, FF
     - 365.4, 262.4, 203.7 ps
     - s18
   * - Mutants, main bench alone (the release's count)
     - 90% of all (27 of 30) and 85% of control (17 of 20); survivors 2, 21, 28, 100, 104 and 111
       (111 was left out of this row at first)
     - s18
   * - DRC
     - pass on 124 of the die's 620 windows, the command's sample
     - s18

The setup margin is thinner than s15's +5.5 ps. The path from the bank read pipeline to the output
FIFO had +147.2 ps in the flow's timing on l4-c17, and the ECO stage's leakage step moved its eight
gates to slower threshold voltages, one of them two steps, which left +4.90 ps in the flow and +0.38
ps at sign-off. The step holds the worst slack of the flow as it was (+2.84 ps) but not the margin
of the paths that it slows, so the sign-off timer, which reads this path 4.5 ps slower than the
flow, found it as the worst. The hold margin is thicker than s15's +6.8 ps, from the ECO stage's
hold repair to 12 ps. The leakage step took the idle share from 16.5% to 14.2%, under the 15%
limit, which the layout without it misses.

Release 2.0, four lanes
=======================

Run s15 is ``make signoff`` (``CONFIG=ulrs_l4``, the default) in a clean clone of commit
``246f5e8``, the RTL freeze ``4f13710`` with the flow of the four-lane back-end record, with the
locked limits beside it and nothing else running on the machine. It rebuilt every stage to GDS and
the views in 9 minutes, ran ``signoff run signoff/ulrs_l4.toml -j 4 --record`` in 80 minutes and
then the clock report and the project's checks in 5, 93 minutes in all. The machine's used memory
peaked at 27.8 GB of 47 (sampled every 20 s), and the largest single process at 17.5 GB. The final
DEF, netlist, SPEF and views equal those of the main build of run l4-b7 byte for byte::

   PASS  slack        36 of 36 items passed, 1368 s
   PASS  gatesim      24 of 24 items passed, 3687 s
   PASS  drc          3 of 3 items passed, 4536 s
   PASS  mutants      2 of 2 items passed, 4755 s
   PASS  goals        4 of 4 items passed, 0 s
   SIGNOFF PASS ulrs_l4: 29 passed; not applicable: frozen, antenna, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Check
     - Figure
   * - Setup, SS, both modes
     - +5.5 ps, ``u_zc_gen.sequence_r[0][8]`` to ``u_zc_gen.product_high[0][21]``
   * - Hold, SS and FF
     - +6.8 ps worst (report figure); +22.9 ps at SS, ``scan_in[1]`` to ``u_bank_ctrl.fifo_data[289]/SI``
   * - Port skew, ``clk``, SS
     - 26.7 ps against 37 ps over 355 port registers
   * - Bench on the RTL, and on the synthesized and final netlists
     - 819, 18 and 836 cycles; the twelve runs, the cases of F1, F3 and F5 among them, pass on
       both netlists from four starts each (gatesim, 24 items)
   * - Coverage and mutants
     - 99.4% of lines and 99.2% of branches; 90.0% of all and 85.0% of control mutants by the
       main bench
   * - Power (TT, busy segment of the workload) and static IR drop
     - 118.0 mW; 1.51% on VDD and 1.37% on VSS, both estimates (typical-only SRAM views)
   * - Goals
     - 819, 18 and 836 cycles against 819, 20 and 840; die 59,098 um2 against 59,098
   * - DRC
     - pass on 124 of the die's 620 windows, the command's sample

The project checks on the final views all passed: the clock report in both modes and three corners
(``clk`` 373.4 to 427.5 ps over 22,148 sinks at SS, worst tree pin slew 44.9 ps), the scan shift
over 17 chains, the four-state check on the RTL and both netlists, SLVT 26.4% of cells, placed
utilisation 61.8% in 301.806 x 188.730 um, 10,007 sliced registers inside their slices, idle power
12.9% of full load (4.273 of 33.077 mW of standard cells at SS), and the view checks.

What failed or went unchecked:

* No check failed, so there is no failing class to list. The margins are thin: +5.5 ps of setup
  and +6.8 ps of hold.
* The mutant survivors are 2 (a look-ahead comparison in the DFT sequencer), 28 (the map fetch
  priority, which the fetch's four cycles in hand hide), 100 (``map_build``'s refusal state, a
  survivor since release 1.0) and 104 (the start flag of a set prepared for word 0). No better test
  was written for them.
* The primed wait of the workload run draws 18.1% of full-load standard-cell power, against the
  idle segment's 12.9%; only the idle segment is held to 15%.
* ``signoff run signoff/ulrs_l4.toml --release`` was not run.

Release 1.2
===========

The configuration is ``signoff/ulrs_eco.toml``, with the release 1.2 design description, the
ECO's synthesized netlist and final layout, the frozen table against the release 1.1 DEF and the
goals ``cells_added`` at most 800 and ``nets_rerouted`` at most 1,516.

* s10 is ``make eco-signoff`` in the working tree on the layout of ECO run e3. Twenty checks
  passed, frozen, equiv, gatesim (every run on both netlists), slack, drc, lvs, power and ir among
  them, and electrical failed on the scan enable of the new flops (109 pins over 320 ps, worst
  423.3 ps). The system stopped the run for want of memory, with a release 1.1 sign-off beside
  it, before rtl, the clock and constraint checks, goals and record. Its clock report found 8
  clock pins at 64.5 to 65.3 ps against 60 ps.
* s11 is ``make eco-signoff`` in the working tree on the layout of ECO run e7 (commit
  ``0892727``), alone on the machine until its last checks. It gave SIGNOFF PASS with 30
  checks::

      PASS  electrical   13 of 13 items passed, 419 s
      PASS  frozen       8 of 8 items passed, 496 s
      PASS  goals        7 of 7 items passed, 0 s
      SIGNOFF PASS ulrs_eco: 30 passed; not applicable: antenna, levels, faults, record

  The figures: setup +9.9 ps at SS, hold +9.5 ps at FF, 737 cells added, 109 removed, none moved
  or resized, 1,309 nets rerouted, 111.6 mW, 1.75% of drop, mutants 90.0% and 85.0% by the main
  bench alone. The clock report failed on the same 8 pins at 65.3 to 65.7 ps (``tb/pending``);
  scan shift passed on all 17 chains, and four-state passed on the RTL and both netlists.
* s12 is ``make signoff`` in a clean clone of commit ``4e171b6``. It was brought to ``0892727``
  while its release 1.1 part ran, so that its release 1.2 layout steps ran on the committed fixes
  of s10, and to ``f51a8a3`` during its release 1.2 sign-off, before its project checks, for the
  utilisation and view-check variables of the ECO's checks. Release
  1.1 gave SIGNOFF PASS with 28 checks (lock does not apply outside the workspace), its clock
  report and every project check passed. The ECO steps rebuilt the layout of e7 (737 cells added,
  +3.42 ps of setup and +10.20 ps of hold in the flow's final report), and its sign-off gave::

      SIGNOFF PASS ulrs_eco: 29 passed; not applicable: lock, antenna, levels, faults, record

  with every figure equal to those of s11 (``runs/signoff.csv`` unchanged by its record). The
  make process then ended before its release 1.2 clock report, without a message in its log, and
  ``make eco-clock-report`` and ``make eco-checks`` were run by hand in the same clone: the clock
  report failed on the same 8 pins, and scan shift (17 chains, 19,044 flops), four-state, SLVT
  (23.3%), utilisation at the freeze (61.6%), slice offsets, idle power (13.1%) and the view checks
  passed. Its bit-0 proof was not run; that of s11 is the one on record.

  Why s12's make ended was looked into afterwards. Its exit status was not kept, because the
  status file of the background job was in a temporary folder that went with the session. The
  kernel log has one out-of-memory kill, at 06:33:49, of a Python process with 10.9 GB resident
  that belonged to s10, while s12's release 1.1 sign-off ran beside it (47 GB on the machine, two
  sign-off runs and a proof at once), and none after it. s12's log ends with the release 1.2
  verdict line, and make printed neither a failed recipe nor a signal. A make that is sent
  SIGKILL with its process group prints nothing, so the run was most likely ended from outside
  make, together with the session's other jobs. The project cannot fix that, and it now helps the
  next run show it: ``make signoff`` writes each part's start, end, exit status and free memory to
  ``build/signoff-steps.log``, and it refuses to start while another sign-off run is on the
  machine. The release runs s13 and s14 were started in a session of their own (``setsid``).
* s13 is ``make signoff`` in a clean clone of commit ``b06e9ec``. Release 1.1 gave SIGNOFF PASS
  with 29 checks, the lock included, and its clock report and every project check passed. The
  release 1.2 part then refused to start::

      another sign-off run is on this machine:
      21965 /bin/sh -c failed=""; \ echo "$(date -u '+%F %T') release 1.1 sign-off started, ...

  The first guard matched ``signoff run`` on command lines, and the shell of ``make signoff``'s
  own recipe holds that text. The guard now matches the sign-off program's process
  (``62c4b3b``), and it was seen to refuse beside a running sign-off and to pass beside a shell
  that names the command.
* s14 is ``make signoff`` in a clean clone of commit ``df90913`` with the lock beside it, alone
  on the machine, started at 10:39 and passed at 12:02 (83 minutes on eight cores). Its step
  log::

      2026-12-26 10:44:44 release 1.1 sign-off started, 46 GB free
      2026-12-26 11:10:14 release 1.1 sign-off ended with status 0, 46 GB free
      2026-12-26 11:10:32 release 1.1 clock report ended with status 0, 46 GB free
      2026-12-26 11:13:56 release 1.1 checks ended with status 0, 46 GB free
      2026-12-26 11:29:05 release 1.2 sign-off started, 46 GB free
      2026-12-26 11:55:19 release 1.2 sign-off ended with status 0, 46 GB free
      2026-12-26 11:55:39 release 1.2 clock report ended with status 0, 46 GB free
      2026-12-26 11:58:42 release 1.2 checks ended with status 0, 46 GB free
      2026-12-26 11:59:50 release 1.2 bit-0 proof ended with status 0, 46 GB free
      2026-12-26 12:02:23 release 1.2 bit-0 proof faults ended with status 0, 46 GB free
      2026-12-26 12:02:23 make signoff passed, 46 GB free

  Release 1.1 gave ``SIGNOFF PASS ulrs: 29 passed; not applicable: frozen, antenna, levels,
  faults, record`` with the figures of s9. The ECO steps rebuilt the layout of ECO run e10 byte
  for byte (final DEF and netlist equal to the working tree's) and gave::

      PASS  frozen       8 of 8 items passed, 362 s
      PASS  goals        7 of 7 items passed, 0 s
      SIGNOFF PASS ulrs_eco: 30 passed; not applicable: antenna, levels, faults, record

  with setup +9.1 ps at SS, hold +10.0 ps at FF, 626 cells added, 112 removed, none moved or
  resized, 1,156 nets rerouted, 111.6 mW, 1.75% of drop, mutants 90.0% and 85.0% by the main bench
  alone and coverage 100% and 99.9%. The clock report passed in both modes at all three corners
  (worst 47.6 ps at SS, ``clk`` insertion 345.7 to 419.8 ps), and every project check passed on
  the ECO's views: scan shift on 17 chains (chain 10 1,259 flops inverting, 14 1,184, 15 1,181
  inverting), four-state on the RTL and both netlists, SLVT 23.2%, utilisation at the freeze 61.6%,
  slice offsets 6,959 of 6,959, idle power 13.0% of full load, and the view checks. The bit-0 proof
  gave ``Verdict: EQUIVALENT (exit 0)``, and both of its faults ``Verdict: NOT-EQUIVALENT (exit
  1)``. ``runs/signoff.csv`` holds the figures that s14 recorded. The same clone then ran ``signoff run signoff/ulrs.toml --release`` (``SIGNOFF PASS ulrs: 30
  passed; not applicable: frozen, antenna, levels, faults``, lock, rebuilt and record passing) and
  ``signoff run signoff/ulrs_eco.toml --release`` (``SIGNOFF PASS ulrs_eco: 31 passed; not
  applicable: antenna, levels, faults``), 25 and 26 minutes. The patch proof's fault (``make
  eco-diff-check-fault``) ran in the working tree beside the first of them, on the same layout.

Release 1.1
===========

Run s9 is ``make signoff`` in a clean clone of commit ``a6455a9``, with ``NUM_CORES=8``: the
two-lane DFT engine of the RTL freeze ``a11dc85``, the redrawn DFT slices and outline, the scan
chains ordered by clock branch with their tails taken from the ports, and the SRAM clock taps
kept off the clock port's net. The run rebuilt every stage to GDS and the views, ran ``signoff
run signoff/ulrs.toml --record`` and the project's checks, in 40 minutes while a CI run shared the
machine. Its final DEF, SPEF, netlist and views equal those of the main build of the same commit
(flow run b26) byte for byte. The figures it recorded are ``runs/signoff.csv``::

   PASS  equiv        6 of 6 items passed, 347 s
   PASS  gatesim      24 of 24 items passed, 1070 s
   PASS  goals        5 of 5 items passed, 0 s
   SIGNOFF PASS ulrs: 29 passed; not applicable: frozen, antenna, levels, faults, record
   IDLE POWER PASS: idle 12.4% of full load, standard cells only, limit 15%
   SLICE OFFSETS PASS: 6959 registers inside their slices
   checks passed

.. list-table::
   :header-rows: 1

   * - Figure
     - s9, release 1.1
     - s7, release 1.0
   * - Setup slack, SS, extracted, 5% OCV
     - +11.8 ps
     - +18.2 ps
   * - Hold slack, FF
     - +9.9 ps
     - +6.7 ps
   * - Synthesized cells
     - 78,017
     - 81,749
   * - Die
     - 284.31 x 179.55 um, 51,047.9 um2
     - 284.688 x 179.550 um, 51,115.7 um2
   * - Utilisation, placed and routed
     - 61.6% and 63.0%
     - 61.6% and 63.5%
   * - Total power, busy segment, TT
     - 111.4 mW (80.2 mW SRAMs, an estimate)
     - 112.1 mW (80.2 mW SRAMs, an estimate)
   * - Idle share, standard cells
     - 12.4% (3.396 of 27.371 mW)
     - 11.6% (3.289 of 28.319 mW)
   * - Static IR drop, VSS
     - 1.75% (12.3 mV), an estimate
     - 1.78% (12.5 mV), an estimate
   * - ``clk`` insertion delay and skew at SS (clock report)
     - 345.1 to 419.0 ps, 73.8 ps, slew 47.6 ps
     - 336.6 to 390.0 ps, 53.4 ps, slew 42.3 ps
   * - SLVT share
     - 23.2%
     - 22.9%
   * - Mutants, all and control, with the extra benches
     - 93.3% and 90.0%
     - 93.3% and 85.0%

The ``clk`` skew grew because symbol bank 4's SRAM clock pin now comes 22 ps ahead of the first
register at SS. Its tap met the search's 40 ps margin at the nearest leaf, so the search stopped
there. The idle share rose, as the plan expected, because full load fell with the DFT engine.

The release run is ``signoff run signoff/ulrs.toml --release`` in the clone of s9, brought to
the release commit ``54c5c2f``, which adds documents only. It passed in 29 minutes::

   PASS  mutants      2 of 2 items passed, 1140 s
   PASS  record       25 of 25 items passed, 0 s
   SIGNOFF PASS ulrs: 30 passed; not applicable: frozen, antenna, levels, faults

At a release the mutant score counts the main bench alone: 90.0% of all and 85.0% of control
mutants, against bars of 85% and 70%. Its survivors were 2 (the next chunk's second x_0 half),
21 and 110 (caught by the probe bench, which a release does not count), 28, 100 and 109.

Run s8, on commit ``ccb3cc7``, failed. Its scan order moved functional loads with a chain's tail
(hold buffer record, The scan order broke the function), so ``equiv`` and ``rtl`` found 344
registers whose next states differ, every workload on the final netlist failed (``gatesim``,
``power``, ``ir`` and the idle-power check), and CI's equivalence proof on the same layout
reported a difference. The other 24 checks passed::

   FAIL  equiv        5 of 6 items passed, 766 s
           fail registers: 344 of 18966 registers' next states differ from the synthesised netlist
   SIGNOFF FAIL ulrs (not signed off): 24 passed; failed: gatesim, equiv, rtl, power, ir

Release 1.0
===========

Run s7 is ``make signoff`` in a clean clone of commit ``7690b8a``, release 1.0, with
``NUM_CORES=8``, followed by ``signoff run signoff/ulrs.toml --release`` in the same clone. The
commits after s6 change the session that writes the delivered constraints and documents, so the
final DEF came out equal to that of s6 byte for byte, and every figure below is the same in both.
``make signoff`` took 33 minutes, and its sign-off verdict and project checks were those of s6::

   SIGNOFF PASS ulrs: 29 passed; not applicable: frozen, antenna, levels, faults, record
   checks passed

The release run then passed the release bars, with the record check against ``runs/signoff.csv``::

   PASS  record       25 of 25 items passed, 0 s
   SIGNOFF PASS ulrs: 30 passed; not applicable: frozen, antenna, levels, faults

A release run on ``a684d24`` (in the clone of s6) had given the same verdict. At a release the
mutant score counts the main bench alone, 90.0% of all and 80.0% of control mutants, against bars
of 85% and 70%.

Run s6 is ``make signoff`` in a clean clone of commit ``a684d24``, with ``NUM_CORES=8``. It is the
frozen RTL with up to 64 registers behind an inferred clock gate, the wider SRAM clock-tap search,
a buffer at each input pin whose first cell stands away, and the hand-off views (clock structure
and hand-off views records). The run rebuilt every stage to GDS and the views, ran ``signoff run
signoff/ulrs.toml --record`` and then the clock report and the project's checks, in 33 minutes.
The figures it recorded are ``runs/signoff.csv``.

Run s6 gave SIGNOFF PASS, and every project check passed::

   PASS  rebuilt      3 of 3 items passed
   PASS  goals        4 of 4 items passed, 0 s
   SIGNOFF PASS ulrs: 29 passed; not applicable: frozen, antenna, levels, faults, record
   checks passed

Figures::

   bench_symbol_cycles=1638 bench_first_element_cycles=19 bench_symbol_latency_cycles=1655
   bench_bank_guard_hold_cycles=0 synth_cells=81749 die_area_um2=51115.7 cell_area_um2=14904
   utilisation_pct=63.5 power_mw=112.15 ir_drop_pct=1.78 setup_slack_ns=0.018231
   hold_slack_ns=0.006733 clock_skew_ns=0.0513 port_skew_ns=0.0226 timed_endpoints=76300

.. list-table:: Project checks of s6
   :header-rows: 1

   * - Check
     - Figure
   * - Clock report, both modes, three corners
     - ``clk`` 336.6 to 390.0 ps at SS, skew 53.4 ps, worst tree pin slew 42.3 ps against 60 ps
   * - Scan shift, 17 chains
     - pass
   * - Four-state reset, RTL, synthesized and layout netlists
     - pass
   * - SLVT share
     - 22.9% of cells, limit 28%
   * - Utilisation (placed DEF)
     - 61.6% in 280.368 x 175.230 um, aspect 1.600
   * - Slice offsets (routed DEF)
     - 5,519 registers inside their slices
   * - Idle power over full load, standard cells
     - 11.6% (3.289 of 28.319 mW), primed wait 15.6%
   * - View timing and abstract
     - models within 2 ps of the flat layout, abstract agrees with DEF and GDS

The mutant check caught 28 of 30 and 17 of 20 (93.3% and 85.0%), with the probe bench that
watches the root gates. By the main bench alone, which is what binds at a release, it reads 90.0%
and 80.0%. The notes of s5 and s4 below apply to s6 too, with these figures: DRC ran on 105 of 522
windows, and 1,548 of 56,166 compare points of the ``rtl`` check rest on random cycles. The
``constrained`` check notes that ``rst_n`` and ``cfg_rst_n`` are timed by their maximum delay
alone.

Run s5 is ``make signoff`` in a clean clone of commit ``93b90f8``, with ``NUM_CORES=8``. That
commit takes the two-lane throughput and latency bounds and the frozen outline into the locked
limits and changes nothing else since s4, so the layout is the frozen design's, byte for byte
that of s4. The run rebuilt every stage to GDS, ran ``signoff run signoff/ulrs.toml --record``
and then the clock report and the project's checks on the final views. It took 47 minutes,
because other jobs shared the machine. The figures it recorded equal those of s4 in
``runs/signoff.csv``.

Run s5 gave SIGNOFF PASS, and every project check passed::

   PASS  goals        4 of 4 items passed, 0 s
   SIGNOFF PASS ulrs: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   checks passed

The goals are ``bench_symbol_cycles`` 1638 (at most 1638), ``bench_first_element_cycles`` 19 (at
most 20), ``bench_symbol_latency_cycles`` 1655 (at most 1659) and ``die_area_um2`` 51,735.3 (at most
51,736). The rest of this record is that of run s4, whose checks and figures s5 repeated.

Run s4 is ``make signoff`` in a clean clone of commit ``4075918`` (the frozen RTL of ``cc4bdbb``
with the flow of ``441c12f``), with ``NUM_CORES=8``. It rebuilt every stage to GDS in about four
minutes, ran ``signoff run signoff/ulrs.toml --record`` in 27 minutes, and then the clock report
and the project's checks on the final views. The figures it recorded are ``runs/signoff.csv``.
Run s3, the same on commit ``3e56b64``, gave the same verdict from the command with +18.2 ps of
setup and +8.5 ps of hold, and its project checks failed as the routed checks record tells.

Verdict
=======

In s4 the sign-off command passed every check in both modes at the slow and fast corners, and
left the design open on the two goals that the limits then held at four lanes::

   OPEN  goals        1 of 3 items passed, 0 s
   SIGNOFF OPEN ulrs (not signed off): 27 passed; open: goals; not applicable: frozen, antenna,
   rebuilt, levels, faults, record

Both goals then stood in ``signoff/pending``. The limits now bound them at two lanes, and the
list is empty. This is one flat level, so its sign-off timing is the flat timing.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - Time (s)
   * - lock, placement, size, structure, bench, grid, design, coverage, macros
     - pass
     - 0 to 160
   * - crossings, equiv, parasitics, electrical, slack, corners
     - pass
     - 218 to 420
   * - lvs, gatesim, power, routing, drc, mutants, ir
     - pass
     - 583 to 1,389
   * - rtl, exceptions, constrained, clocks, sdc
     - pass
     - 1,583 to 1,618
   * - goals
     - open: ``bench_symbol_cycles`` 1638 against 819, ``bench_symbol_latency_cycles`` 1655
       against 840
     - 0

Figures::

   bench_symbol_cycles=1638 bench_first_element_cycles=19 bench_symbol_latency_cycles=1655
   synth_cells=84465 die_area_um2=51735 core_area_um2=49736 cell_area_um2=15161
   wire_length_um=7.6564e+05 power_mw=114.89 period_ns=0.74 setup_slack_ns=0.015446
   hold_slack_ns=0.009557 timed_endpoints=77232 exceptions=18 excepted_endpoints=332

The notes of the report that qualify a pass:

* Slack and power on paths that touch the SRAMs are estimates, because their views are typical
  only, and one set of RC rules serves both corners.
* The kit has no LVS deck. The GDS's metal and vias were traced to the cells' pins, with the
  SRAMs as black boxes taken from their LEF pins.
* DRC ran on 111 of the die's 551 windows. 63,809 markers lie in 15 rules that stock blocks
  break too, and are not judged.
* The netlist's equivalence with the RTL holds with ``scan_en`` at 0. In the ``rtl`` check,
  1,547 of 56,166 compare points rest on 20,000 random cycles rather than a proof. The flow's
  own equivalence run proves the routed netlist in full (see the equivalence record).
* Seven mutants survive, the same seven as in the verification record, which gives the reason
  for each.
* IR drop is static, with ideal supplies on the 26 pin shapes of each rail on M9.

Project checks
==============

The checks that the sign-off command does not make ran on the final views of the same build.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - Figure
   * - Clock report, both modes, three corners
     - pass
     - ``clk`` skew 98.9 ps over 17,926 sinks at SS, worst tree pin slew 41.9 ps against 60 ps
   * - Scan shift through 17 chains
     - pass
     - 17,995 scan flops, no mismatch
   * - Four-state reset, RTL, synthesized and layout netlists
     - pass
     - no control output unknown
   * - SLVT share
     - pass
     - 21.7% of cells, limit 28%
   * - Utilisation at freeze (placed DEF)
     - pass
     - 61.6% in 282.096 x 176.310 um
   * - Idle power over full load, standard cells
     - pass
     - 15.0% (4.531 of 30.251 mW), limit 15%
   * - Slice offsets on the routed DEF
     - pass
     - 5,519 sliced registers inside their slices

The slice offsets were checked after s4, on its final DEF, once ``make slice-offsets`` had
joined the checks; the other rows come from the run itself.

The flow's own report on the routed layout gives +8.62 ps of setup and +9.90 ps of hold at the
slow corner, one gcell edge over capacity after global routing and no router violation.

What failed or went unchecked
=============================

* In s4 the two goals were missed because ``LANES`` is 2 (trial synthesis record). Run s5 meets
  them under the two-lane limits.
* The idle share passes by 0.02 points (routed checks record).
* Antenna, frozen, rebuilt, levels, faults and record do not apply to this configuration and
  were not run by the command.
* The sign-off run takes about half an hour, so CI runs only its bench, mutants and early
  checks.
