===================================
Project checks on the placed layout
===================================

Five checks are the project's own, because the sign-off command does not make
them: the scan shift through every chain, the four-state reset check, the SLVT
share, the utilisation and outline at freeze, and the idle power ratio. Each is
a short script in ``scripts/`` with a make target in the project checks
section of the Makefile, and ``make checks`` runs them all. Until the back end
writes its final views they read the outputs of ``make flow``: the placed DEF,
a netlist written from it, and the synthesized netlist. ``CHECK_DEF`` and
``CHECK_SPEF`` point them at the final layout later.

Run ``build/checks/run2`` read the synthesized netlist and the placed DEF that
``make flow`` wrote at commit ``63fc083`` (``LANES`` = 2, 98,590 synthesized
cells), from ``build/flow``. The four-state RTL result is from the RTL of
commit ``28f3cfe``, exported to ``build/checks/head``, because other RTL
changes were in progress in the working tree. Commands::

   make checks CHECK_DIR=build/checks/run2
   make test-checks CHECK_DIR=build/checks/run2
   root=$PWD; cd build/checks/head && python3 $root/scripts/four_state.py --name "RTL at 28f3cfe" \
     --sources rtl/files.f sim/models/*.sv --simulator "<SIM_FOUR_STATE of tools/tools.mk>" \
     --out $root/build/checks/run2/four_state/rtl_head

Results
=======

.. list-table::
   :header-rows: 1

   * - Check
     - Measured
     - Limit
     - Verdict
   * - Scan shift
     - 17 chains, 17,995 flops, 0 mismatches
     - every chain passes its pattern
     - pass
   * - Four-state, RTL, synthesized and layout netlists
     - no unknown control output in 7 judged phases
     - none unknown
     - pass
   * - SLVT share (placed DEF)
     - 10.7% of 105,883 cells
     - at most 28%
     - pass
   * - Utilisation at freeze (placed DEF)
     - 65.6%, core 278.748 x 174.420 um, aspect 1.598
     - 62%, 1.6 to 1
     - fail
   * - Outline
     - die 283.068 x 178.740 um, 50,595.6 um2
     -
     - recorded
   * - Idle power, standard cells
     - 20.2% of full load
     - at most 15%
     - fail
   * - Primed wait, standard cells
     - 24.4% of full load
     -
     - recorded

Both misses stand as open items for the floorplan and the RTL. Their causes
are below.

Scan shift
==========

``scan_shift.py`` reads the chains from the netlist itself. From each
``scan_in`` port it follows the net through buffers and inverters to the next
scan input, so the order, the length and the polarity of every chain come from
the connections and the cell functions, with repair inverters counted. It then
writes a testbench that holds ``scan_en`` at 1, runs both clocks at 10 ns,
shifts a different pseudo-random stream into each chain and compares each
``scan_out`` with its stream, delayed by the chain length and inverted where
the chain inverts. A chain passes when every compared bit matches, and at
least 256 bits are compared after the chain has filled. A scan flop that no
chain reaches also fails the check.

The cell models are written at run time from the kit's SS Liberty by the
synthesis program (``write_cell_models`` in ``tools/tools.mk``). The clock
gate and the SRAMs use the models in ``sim/models``.

::

   17 chains, 17995 scan flops, 0 in no chain
   chain  0   1119 flops  inverting      258 bits compared  0 mismatches  pass
   chain 15   1120 flops  non-inverting  257 bits compared  0 mismatches  pass
   chain 16     84 flops  non-inverting  1293 bits compared  0 mismatches  pass
   SCAN SHIFT PASS

Four-state check
================

``four_state_tb.sv`` starts every register unknown and samples
``desc_ready``, ``uci_ready``, ``ifft_valid``, ``ifft_last``, ``ifft_port``
and ``ifft_symbol`` at each falling ``clk`` edge and ``cfg_ack`` at each
falling ``cfg_clk`` edge. These are every single-bit output and the two tags
that the interface specification defines during a compute reset. Sampling
starts after the third edge of each clock at power-up, when the internal reset
has taken hold. The bench then runs these phases:

#. Power-up with both resets at their minimum lengths (32 ``clk`` and 16
   ``cfg_clk`` cycles), then 200 idle cycles.
#. ``rst_n`` alone, ``cfg_rst_n`` alone and both together, each from idle.
#. A scan shift of 1,300 cycles with random ``scan_in``, both clocks at 10 ns.
   The longest chain has 1,120 flops.
#. 200 cycles on the state that the shift left, then both resets and 200
   idle cycles.

Every phase but the shift is judged. During the shift the outputs show chain
contents that are not yet flushed, and on the layout netlist six outputs are
unknown there (``desc_ready`` in 257 samples, for example). They are printed
and not judged. The check passed on the RTL of ``28f3cfe``, on the
synthesized netlist and on the layout netlist. On the RTL the shift only
opens the root gates, because the chains exist only in the layout.

SLVT share and utilisation
==========================

``slvt_share.py`` counts the standard cells of a DEF or a flat netlist by
threshold flavour. Macros, taps, fill and decap are not counted. The placed
design has 10.7% SLVT cells (8.9% of the cell area). The synthesized netlist
has 4.6% (``slvt_share.py --netlist``, ``build/checks/run2/slvt_synth.log``).

``utilisation.py`` divides the area of cells, taps and macros by the core,
which is the extent of the placement rows, as the specification counts it. The
specification gives 62% at freeze in a 1.6 to 1 core. We read that as a sizing
target and pass a placed figure within one point of it, with the aspect within
1%.

::

   core  278.748 x 174.420 um  48619.2 um2  aspect 1.598
   cells  105883  15592.4 um2  32.1%
   taps     6521    190.2 um2   0.4%
   macros     13  16113.7 um2  33.1%
   UTILISATION FAIL: utilisation 65.6% against 62% +-1

The floorplan sizes the core from the synthesized cell area (13,748 um2),
which has plain flops. The scan swap then turns 17,995 flops into SDFH cells,
which adds about 1,312 um2 (0.0729 um2 each), and placement repair adds the
rest of the 1,844 um2 growth. The plan's derivation includes the scan flops,
but the floorplan numbers do not. Sizing the core from the synthesized area
plus the scan flops' extra area would bring the placed figure back towards
62%.

Idle power
==========

``idle_power.py`` runs the workload (``+test=workload +seed=1``, ``clk`` at
0.74 ns) on the layout netlist once to read the testbench's window figures,
and then once for each window with ``activity_tb.sv``, which dumps the
design's activity from the window's start to its end and ends the run there.
The timer reads the placed DEF, the functional constraints and the SS
Liberty, estimates the wires from the placement, reads each window's dump and
reports power. Every pin had activity in each window. Standard-cell power is
the sequential, combinational and clock groups. The SRAM figures rest on the
fakeram views, which are typical-only, so they are estimates.

.. list-table::
   :header-rows: 1

   * - Window
     - ns
     - Cells (mW)
     - Cell leakage (mW)
     - SRAMs (mW, estimate)
   * - Idle
     - 2,872 to 4,722
     - 7.021
     - 1.162
     - 12.581
   * - Busy
     - 6,189 to 15,138
     - 34.837
     - 1.223
     - 48.662
   * - Primed wait
     - 21,309 to 23,529
     - 8.498
     - 1.605
     - 12.581

::

   Group                    Internal    Switching      Leakage        Total
   Sequential           5.856076e-03 0.000000e+00 3.340566e-04 6.190132e-03  31.6%
   Combinational        0.000000e+00 0.000000e+00 8.282231e-04 8.282231e-04   4.2%
   IDLE POWER FAIL: idle 20.2% of full load, standard cells only, limit 15%

Almost all of the idle figure is the clock-pin power of the registers that
stay clocked between symbols. We counted the flops by the clock net that
drives them, with a one-off query of the layout netlist that is not kept as a
script. Of the 17,999 flops, 12,882 sit behind the six root gates, and 5,031
sit on ``clk`` without a gate: 2,734 in ``desc_queue``, 1,247 in
``uci_queue``, 957 in ``cfg_regs``, 84 in ``cfg_port`` and nine reset and
gate-enable flops. Another 86 sit on ``cfg_clk``. At about 1.2 uW a flop at SS,
the ungated ``clk`` flops account for the 5.86 mW of sequential internal power
in the idle window. The job slots, the UCI buffer
and the profile registers load rarely, so gating them in synthesis (which the
plan allows inside the units) should remove most of it. We expect that to
bring idle below 15%, but this was not run.

What failed or went unchecked
=============================

* Utilisation (65.6%) and idle power (20.2%) miss their targets, as above.
* Every figure is from the placed stage. There is no clock tree and no
  routing yet, so the wires are estimated from the placement. The timer books
  a net's switching power on its driving cell, so the switching power of the
  ``clk`` and ``cfg_clk`` nets, which ports drive, is counted in no window.
  The clock tree of the ungated flops will add to the idle figure.
* Power was computed at SS only, the corner of the targets. TT was not run.
* The clock gate model and the SRAM models are two-state. An unknown clock
  gate enable closes the gate in simulation, and an SRAM read at an unknown
  address returns zeros, so the four-state check cannot see an unknown that
  passes through them.
* The scan shift check runs without delays and with both clocks in phase. Hold
  in shift is left to the sign-off timing, and the mixing of domains within a
  chain to the floorplan check. Capture is not checked.
* The four-state check does not judge outputs during the shift, and it checks
  only that outputs are known, not their reset values. The testbench checks the
  values.
* The simulator's thread setting did not cap its processor use (about three
  processors with one thread), so our runs were confined to two processors.

Seen to fail
============

Each check has tests in ``tests/checks`` (``make test-checks``) that build a
small input, show that a good one passes and show the failure on a bad one.
All 17 passed in ``build/checks/run2``. Besides these, the scan check failed as
expected on the real synthesized netlist, whose chains are not stitched yet.

.. list-table::
   :header-rows: 1

   * - Check
     - Bad input
     - Message
   * - Scan shift
     - one flop's scan enable tied low
     - ``chain 0: 147 mismatches in 257 bits``
   * - Scan shift
     - a chain broken after its second flop
     - ``after f1 the scan path reaches nothing``
   * - Scan shift
     - two chains' outputs crossed
     - ``chain 0 ends at scan_out[1]``
   * - Scan shift
     - synthesized netlist of ``63fc083``
     - ``after scan_in[0] the scan path reaches nothing``
   * - Scan shift
     - no simulator
     - ``simulator no-such-simulator not found``
   * - Four-state
     - ``desc_ready`` from a register without reset
     - ``desc_ready in power-up: 283 samples``
   * - Four-state
     - a top that does not compile
     - ``the simulation did not finish``, ``the simulator exited with 1``
   * - SLVT share
     - 29 SLVT cells in 100
     - ``29.0% of cells, limit 28%``
   * - SLVT share
     - a cell without a LEF view, a netlist line that is not read
     - ``no LEF view of NOSUCHCELL``, ``line 3: unexpected character '@'``
   * - Utilisation
     - 55% and 70% placed, a core of 1.28 to 1, unplaced cells
     - ``against 62%``, ``aspect 1.280``, ``are not placed``
   * - Idle power
     - the clock gate left open in the idle window
     - ``idle 70.9% of full load``
   * - Idle power
     - a timer that prints no report
     - ``no activity annotation or power report``
