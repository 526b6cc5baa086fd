==================================
Trial synthesis and the lane count
==================================

The first synthesis of the whole RTL was run at commit ``ff433b8`` with the
project's synthesis script (``make synth LANES=N``), SS libraries with LVT, RVT
and SLVT cells, 740 ps and the ``func`` constraints. We counted the design at
four lanes, then at two and three, as the plan asks.

.. list-table::
   :header-rows: 1

   * - ``LANES``
     - Cells
     - Registers
     - Area, with macros (um2)
     - Estimated miss at 740 ps
   * - 4
     - 116,616
     - 19,575
     - 31,851.6
     - 50 ps
   * - 3
     - 110,909
     - 19,045
     - 31,073.6
     - 51 ps
   * - 2
     - 98,603
     - 17,999
     - 29,510.3
     - 45 ps

Every count lies above the plan's estimate of 80,000 cells, and two lanes lie
nearest to it, so ``LANES`` is set to 2. The sweep then moves two elements a
cycle and a port-symbol takes 1638 cycles, so the locked throughput goal of
819 cycles and the whole-port-symbol latency goal of 840 cycles no longer fit.
Both stand as open items in the sign-off pending list. The first-element
latency (19 edges at two lanes) still meets its bound of 20. The DFT engine
keeps its four multiply-accumulate lanes at every lane count, so that
``LEAD_DFT`` holds.

Per-unit split
--------------

The split comes from a second run that kept every module as its own level
(``build/split``, same settings), so its totals are 3% below the flat counts
above. "Borders" are the buffers and inverters that the kept levels put at
their ports.

.. list-table::
   :header-rows: 1

   * - Unit
     - Two lanes
     - Four lanes
   * - ``cover_amp`` (per lane 4,400)
     - 8,944
     - 17,563
   * - ``phase_iq`` (per lane 3,100 to 3,250)
     - 6,492
     - 12,336
   * - ``zc_gen``
     - 11,974
     - 11,421
   * - ``dft_engine`` with lanes, twiddles, operand window and sequencer
     - 29,428
     - 28,359
   * - ``desc_queue``
     - 8,128
     - 8,143
   * - ``re_mapper``, own logic
     - 6,371
     - 7,499
   * - ``bank_ctrl``
     - 6,542
     - 6,964
   * - ``uci_queue``
     - 4,703
     - 4,719
   * - ``short_seq``
     - 4,531
     - 4,520
   * - ``cfg_regs`` and ``cfg_port``
     - 4,137
     - 4,108
   * - ``map_build``
     - 2,876
     - 2,880
   * - ``gold_scr`` (two) and ``pucch_mod``
     - 3,313
     - 3,232
   * - Borders and top
     - 13,892
     - 14,741
   * - Total
     - 96,910
     - 111,810

The estimate of the plan is exceeded mainly by the DFT engine (29,000 against
16,000), whose four twiddle tables and twelve multipliers alone take 17,000
cells, by ``zc_gen`` (12,000 against 6,000 for all sources), whose per-slot
recursion constants for both slot sets take 1,800 flops, and by the control
units, which hold two sets of eight decoded jobs and a 16-beat UCI buffer in
flops.

Release 1.1
===========

Release 1.1 builds the DFT engine with ``LANES`` butterfly lanes, two in this design, in place
of the four multiply-accumulate lanes of release 1.0. We counted the whole design and each DFT
unit on both releases with the project's synthesis script, at SS, 740 ps and the same settings:

* ``make synth`` for the whole design, on ``93895cb`` (release 1.0), ``e119e48`` (first two-lane
  engine) and ``a11dc85`` (RTL freeze of release 1.1).
* ``make unit-synth UNIT=name`` for a unit alone, on ``93895cb`` and ``a11dc85``. The unit's clock
  is ``clk`` at 740 ps, and its ports are timed at the edge (``constraints/unit.sdc``), so a
  unit's figures are not its share of the flat netlist.

Per unit
--------

.. list-table::
   :header-rows: 1

   * - Unit
     - Release 1.0: cells, registers, area (um2)
     - Release 1.1: cells, registers, area (um2)
   * - ``dft_engine``
     - 26,181, 3,251, 6,458.5
     - 21,480, 4,216, 6,212.6
   * - ``dft_lane``, each
     - 4,828, 345, 590.9
     - 6,488, 753, 862.5
   * - ``dft_lane``, all (four, then two)
     - 19,312, 1,380, 2,363.7
     - 12,976, 1,506, 1,725.0
   * - ``dft_twiddle``, each (inside a lane)
     - 2,079, 119, 216.5
     - 2,083, 121, 218.2
   * - ``dft_multiplier``, each (three a lane)
     - 709, 50, 89.8
     - 709, 50, 89.8
   * - Tables and multipliers together
     - 16,824, 1,076, 1,944.0 (four tables, twelve multipliers)
     - 8,420, 542, 975.4 (two tables, six multipliers)
   * - ``dft_sequencer``
     - no figure
     - 2,090, 510, 304.5

The release 1.0 sequencer has no ``LANES`` parameter, and the unit target passes one to
``dft_sequencer``, so that run stopped at elaboration and gave no count.

Whole design
------------

.. list-table::
   :header-rows: 1

   * - Commit
     - Cells
     - Registers
     - Area with macros (um2)
     - Estimated miss at 740 ps
   * - ``93895cb``, release 1.0
     - 81,762
     - 17,999
     - 28,000.3
     - 52 ps
   * - ``e119e48``, first two-lane engine
     - 79,674
     - 19,892
     - 28,161.6
     - 172 ps
   * - ``a042c54``, registers trimmed
     - not kept
     - not kept
     - not kept
     - 145 ps
   * - ``a11dc85``, release 1.1 RTL freeze
     - 78,030
     - 18,964
     - 27,856.2
     - 37 ps

The first two-lane netlist was larger than release 1.0 in area and far slower by the layout
estimate. Two RTL changes followed. ``a042c54`` dropped the product and base registers of the
lanes and the two 256-bit capture registers at the buffer pins, since the operand registers can
load straight from the pins. ``a11dc85`` keeps the buffer word of the step's x_r in registers,
because its comparison with the held word, behind two adds of the sample position, had landed on
the enable of the loop's clock gates. At the freeze the latest path is the ``uci_ready`` output,
as in release 1.0, and the whole design has 3,732 fewer cells (4.6%) and 144.1 um2 less area
(0.5%) than release 1.0.

Area against cells
------------------

Alone, the engine lost 18.0% of its cells but only 3.8% of its area. Two things account for it:

* The cells that went are small. The two tables and six multipliers that left take 8,404 cells
  and 968.6 um2, about 0.12 um2 a cell, where a register (DFFHQNx1) is 0.29 um2.
* The engine gained 965 registers, 281.9 um2, and 44 more inferred clock gates. The register
  lists of the two unit runs give the groups: two output banks of sixteen samples (1,024), the
  x_r word and the x_0 samples at the buffer pins (512), four sums a lane, and a sequencer that
  grew from 258 to 510 registers. Against these, the two 256-bit capture registers (512) and
  the 384 delay registers of the release 1.0 operand window went.

Logic other than registers and gates fell from 5,503.8 to 4,964.5 um2 (9.8%), while register
area grew from 948.9 to 1,230.8 um2.

What was not checked
--------------------

* Synthesis's own check of its result proved every step on the release 1.0 netlist, but on the
  release 1.1 netlist it only simulated 15 of 2,824 word operators. The engine alone was
  simulated in the same way on both releases (20 of 1,043 and 27 of 940 word operators). The
  equivalence proof against the RTL was not run on these netlists.
* The unit counts come from single runs without a flat split of the whole design, so the
  engine's share of the 78,030 cells is not given here.

Release 2.0
===========

Release 2.0 sets ``LANES`` to 4 in the configuration ``ulrs_l4``, with the DFT engine at
``LANES`` butterfly lanes for every count. We counted the whole design and each unit at two,
three and four lanes on commit ``92762b6`` with the project's synthesis script, at SS, 740 ps and
the same settings as release 1.2:

* ``make synth CONFIG=ulrs_l4 LANES=N`` for the whole design (``build/l4``, ``build/l4-lanes3``,
  ``build/l4-lanes2``).
* ``make unit-synth UNIT=name LANES=N`` for a unit alone, with ``constraints/unit.sdc``. Only
  ``dft_engine``, ``re_mapper`` and ``cfg_regs`` take the lane count; the other units were run
  once. ``re_mapper`` holds the lanes, so its count includes one ``phase_iq`` and one
  ``cover_amp`` for each lane.

Whole design
------------

.. list-table::
   :header-rows: 1

   * - ``LANES``
     - Cells
     - Registers
     - Area with macros (um2)
     - Estimated miss at 740 ps
     - Latest path by the estimate
   * - 4
     - 112,906
     - 22,221
     - 32,287.0
     - 135 ps
     - DFT sequencer to a clock-gate enable
   * - 3
     - 96,660
     - 21,196
     - 30,298.1
     - 120 ps
     - DFT sequencer to a clock-gate enable
   * - 2
     - 77,909
     - 19,054
     - 27,874.8
     - 45 ps
     - ``uci_ready`` output, as in release 1.2

Per unit
--------

.. list-table::
   :header-rows: 1

   * - Unit
     - Two lanes
     - Three lanes
     - Four lanes
   * - ``dft_engine`` (cells, registers)
     - 21,784, 4,216
     - 31,568, 5,184
     - 36,798, 5,679
   * - ``re_mapper`` with its lanes (cells, registers)
     - 22,008, 3,077
     - 31,508, 4,251
     - 39,154, 4,781
   * - of which ``phase_iq`` and ``cover_amp``, each lane
     - 3,447 and 4,300
     - same
     - same
   * - ``cfg_regs``
     - 2,699
     - 2,748
     - 2,768
   * - ``zc_gen``
     - 10,473
     - same
     - same
   * - ``desc_queue``
     - 6,112
     - same
     - same
   * - ``bank_ctrl``
     - 3,840
     - same
     - same
   * - ``uci_queue``
     - 3,077
     - same
     - same
   * - ``short_seq``
     - 2,838
     - same
     - same
   * - ``map_build``
     - 2,789
     - same
     - same
   * - ``gold_scr`` (two) and ``pucch_mod``
     - 2,004 and 1,163
     - same
     - same
   * - ``cfg_port``
     - 388
     - same
     - same
   * - Sum of the units
     - 79,175
     - 98,508
     - 111,404

The sums lie within 1.7% of the flat counts. Units synthesized alone keep their port buffers and
lose nothing to flattening, so their figures are a split, not a share of the flat netlist.

The design plan estimated 108,000 cells at four lanes: release 1.2's 78,041, about 17,000 for two
more lanes of ``cover_amp``, ``phase_iq`` and their share of the mapper, and two more
``dft_lane`` of 6,500 each. The count is 112,906, 4.5% above it. The lanes came as estimated
(``re_mapper`` grew by 17,146). The DFT engine has 15,014 cells more than at two lanes instead of 13,000, because above
two lanes the sequencer keeps two x_r word registers, a lane mask and per-lane twiddle and sample
positions, and the rest of the difference is the top's buffers and the configuration register's
lane field. The four-lane count lies above the 110,000 cells that one sign-off run fits on this
machine with all cores, so the sign-off runs of ``ulrs_l4`` use four (``SIGNOFF_JOBS``), and far
below the locked ceiling of 216,000.

Three lanes, at 96,660 cells, move a port-symbol in 1092 cycles. The requirements accept any
count from 2 to 5 once trial synthesis gives the area; release 2.0 takes four because the modem
needs the full rate.

What was not checked
--------------------

* Synthesis's own check simulated, and did not prove, 12 of 4,649 word operators at four lanes,
  6 of 3,448 at three and 13 of 2,868 at two.
* The per-unit runs time each unit's ports at the edge, so their estimated misses are not the
  misses of the whole design and are not given.
