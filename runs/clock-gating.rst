========================================
Clock gates inferred by synthesis
========================================

The first idle-power check on the placed layout of commit ``63fc083`` gave
20.2% of full load against the limit of 15%. The root gates stopped every
unit behind them, but 5,031 flops on ``clk`` sit in the always-on units
(2,734 in ``desc_queue``, 1,247 in ``uci_queue``, 957 in ``cfg_regs``, 84 in
``cfg_port``), and their clock pins alone gave 5.86 mW of idle sequential
power. Nearly all of them load only on an enable: a job slot on its
descriptor, a UCI entry on its beat, a register on its write.

Synthesis now turns every enable of 16 bits or more into an ICG cell (RVT
ICGx1). Reading the netlist into the layout flow ties their open test
enables low, so the scan swap joins them to ``scan_en``, as the root gates
are.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before (``63fc083``)
     - After (``480180a``)
   * - Synthesized cells
     - 98,603
     - 84,649
   * - Inferred clock gates
     - 0
     - 680 for 10,250 bits
   * - Placed worst setup slack, SS
     - -43.8 ps
     - +21.7 ps
   * - Idle power over full load
     - 20.2%
     - 8.9%
   * - Scan shift, 17 chains
     - pass
     - pass
   * - SLVT share, placed
     - 10.7%
     - 19.7%

The after column comes from ``make flow`` and ``make scan-shift idle-power
slvt-share`` in a build of its own (``build/lead/cgflow``), which also held
the placement repair step that was then in progress, so the slack gain is not
the gates' alone. The power figures are at the placed stage with estimated
wires, without a clock tree, and rest on the typical-only SRAM views, so they
are estimates. Utilisation rose to 64.6% against 62%, because the core is
still sized from the netlist before the scan swap.
