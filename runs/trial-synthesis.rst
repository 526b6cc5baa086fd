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
