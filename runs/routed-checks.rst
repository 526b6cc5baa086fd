=====================================
Project checks on the routed layout
=====================================

The first ``make signoff`` on a routed layout (commit ``3e56b64``, run b11 of the run table) ran
the project's checks on the final netlist, DEF and SPEF after the sign-off command. The clock
report, the SLVT share and the utilisation passed. The scan shift, the four-state simulation of
the layout netlist and the idle power check failed, and the rest of this record covers why and
what changed.

Cell models of the clock gates
==============================

The clock tree sizes the inferred clock gates to whatever drive and flavour meets its slew aim,
and the routed netlist held 17 kinds of ICG. The simulations had models for two::

   SCAN SHIFT FAIL: no cell model for ICGx8DC_ASAP7_75t_L (clockgate$_1)

``scripts/icg_models.py`` now writes a model for each ICG cell of the kit's Liberty that has no
hand-written one (``sim/models/icg_cells.sv``, 28 cells, ``make icg-models``). With them the scan
shift and all three four-state simulations passed on the same netlist.

Idle power
==========

With the models in place the idle power check ran and missed its limit::

   window              ns  cells mW  leakage    clock  macros mW
   idle       2872-4722       4.924    1.648    2.713     12.581 (estimate)
   busy       6189-15138     30.279    1.795    9.694     48.652 (estimate)
   IDLE POWER FAIL: idle 16.3% of full load, standard cells only, limit 15%

The placed layout had read 8.6%, because it had no clock tree. On the routed layout of
``3e56b64`` we walked the tree from the ``clk`` port through its buffers to the first sink that
is not a buffer. 374 buffers stand above any gate. They feed the six root gates, 298 gates that
synthesis inferred in ``desc_queue`` (166), ``uci_queue`` (66), ``cfg_regs`` (60) and
``cfg_port`` (6), and 529 flops that have no gate. Of those flops, 119 were the descriptor input
register and 64 the UCI input register, which loaded every cycle although only a valid beat is
ever used.

Commit ``cc4bdbb`` loads both only with a valid beat, so synthesis puts them behind gates too.
That build's tree then left six clock pins at 70 ps after routing, against the 60 ps clock-path
limit: three SRAM clock chains had taken one tap net in the north band. Commit ``441c12f`` judges
each candidate tap by the slew on the tap net's own pins as well, which spread the chains over
two nets and left no slew miss.

Two further changes were built and measured, and not kept:

.. list-table::
   :header-rows: 1

   * - Change
     - Idle
     - Routed setup (ps)
     - Outcome
   * - Input data registers loaded on a valid beat (kept)
     - 15.0%
     - +8.62
     - no slew miss with the tap fix
   * - The queues' FIFO, decode stages, job slots and UCI buffer behind a gate of their own
     - not measured
     - -46.37
     - the nested gates made the tree 65 ps longer, so the ``rst_n`` path, whose input delay
       follows the mean clock arrival, missed its 740 ps bound, and 199 slew misses were left
   * - The UCI read registers loaded only on a new address or a written beat
     - 14.8%
     - -5.93 after three ECO rounds
     - synthesis mapped a DFT lane adder differently, and 128 ``scan_en`` pins were left over
       the slew limit

The kept change passes with almost no margin: 4.531 of 30.251 mW is 14.98%. On the build of
``cc4bdbb`` the timer's power of each cell in the idle window gave 2.08 mW for the 306 tree
buffers above the gates that toggled, 0.31 mW for the 318 toggling gates and 0.47 mW for the 430
toggling flops, of which the UCI read registers (128) and the queues' control registers are most.
Leakage of the standard cells is another 1.6 mW.

Figures
=======

Each row is ``make final NUM_CORES=8`` and ``make idle-power`` on the routed views of the build.

.. list-table::
   :header-rows: 1

   * - Build
     - Idle (mW)
     - Busy (mW)
     - Idle share
     - Setup WNS (ps)
     - Hold WNS (ps)
     - Clock-path slew misses
   * - ``3e56b64``
     - 4.924
     - 30.279
     - 16.3%
     - +12.64
     - +8.99
     - 0
   * - ``cc4bdbb``
     - 4.524
     - 30.360
     - 14.9%
     - +9.96
     - +10.04
     - 6
   * - ``441c12f``
     - 4.531
     - 30.251
     - 15.0%
     - +8.62
     - +9.90
     - 0

What failed or went unchecked
=============================

* The idle share meets its limit by 0.02 points. Any change to the tree or the queues can push
  it over, so the check runs in ``make signoff`` on every routed build.
* The power figures are at SS only, the corner of the target, and the SRAM figures rest on
  typical-only views, so they are estimates and are not part of the ratio.
* The tree walk and the power query of each cell were run by hand on the builds named above.
  ``make idle-power`` has since printed the same split on every run, and the clock structure
  record takes the idle share to 11.6%.
