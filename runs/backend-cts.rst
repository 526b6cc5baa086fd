==========================
Clock tree and SRAM clocks
==========================

The clock tree stage starts from the placed database. Before the tree is built,
``flow/cts_setup.tcl`` fixes the six root gates under the ``clk`` port with their enable registers,
puts a buffer on every port that placement repair left on an inverter or a gate, and takes the 13
SRAM clock pins off their nets. After the tree, ``flow/cts_repair.tcl`` drives each SRAM clock
pin from its own gated tree, repairs the ``scan_en`` tree, reads the constraints again with the
tree built, and repairs setup and hold.

Every run is ``make final BUILD_DIR=build/backend/flow NUM_CORES=8`` on the named commit with the
back-end scripts of its day. Latency, skew and slew are those of ``make clock-report`` on the final
DEF and SPEF, at the slow corner, over every register and SRAM clock pin.

Root gates
==========

The gates and their enable registers end up in the top rows, under the port (run b9)::

   clk port at 168.384 180.816
   gate_bank          168.696   178.470  gate_bank_enable$_DFF_P_ _092028_ gate_bank.u_icg
   gate_seq           168.696   177.120  gate_seq_enable$_DFF_P_ _117963_ gate_seq.u_icg

The gate sees the clock 34 ps after the port, while its enable register is a leaf of the tree at
389 ps, so the enable path loses the insertion delay, as the plan expects. It still meets with
room, because the path is a register and one gate::

   389.37  389.37   clock network delay (propagated)
   123.55  512.93 v gate_bank_enable$_DFF_P_/QN (SDFHx1_ASAP7_75t_R)
    39.58  552.51 ^ _092028_/Y (NAND2xp67_ASAP7_75t_R)
    33.64  773.64   clock network delay (propagated)
   138.25   slack (MET)

The worst of the six root gates has 129 ps of slack (``gate_lane``). On the netlist with clock
gates inferred by synthesis (from commit ``81c9f60``) the first version picked the root gates as
every ICG on ``clk`` and found 304; they are now found by the wrapper's instance name.

SRAM clocks
===========

The SRAMs went through four versions of the join to the register tree.

* b2: a copy of the nearest leaf buffer, beside that leaf and on its input net. Three banks shared
  one parent net, whose leaves then saw 70 to 75 ps of slew, and bank 0, 75.5 um from any leaf of
  the bank gate, was clocked last at 386.3 ps with 76.0 ps of slew at its pin.
* b3: a chain of copies of the nearest leaf's cell, one each 40 um, tapping as many levels up as
  the chain was long. The nearest leaf of bank 5 was a BUFx3, which left 133.0 ps of slew at the
  bank's pin, and the SRAMs spread from 301.6 to 405.0 ps.
* b4: the tap chosen by timing each candidate, from the nearest leaf's input up four levels, with
  BUFx6f or BUFx12f, against the median arrival of that tree's registers. The first buffer of a
  chain stood halfway, so the tap net grew by up to 25 um: 91.0 ps of slew at that buffer's input
  and a bank-gate subtree 30 ps late.
* b5 on: the first buffer of a chain stands beside the tap's driver, one buffer each 30 um, and a
  candidate must keep the SRAM's slew under 45 ps.

Since b5 every SRAM arrives inside the registers' own spread (run b9, slow corner)::

   registers alone: 17913, 352.6 to 421.4 ps
   SRAM u_bank_ctrl.u_bank7.u_mem/clk              355.0 ps
   SRAM u_dft_engine.u_dftbuf0.u_mem/clk           419.0 ps

Tree slew
=========

Neither mode's constraints limit the clock-path slew yet, so the tree was built to the library's
pace until b6, and the worst clock pin at the slow corner read 60.0 ps, at the clock pin of an
inferred gate that the tree fed from a leaf 110 um away. From b7 the flow sets a build target of
45 ps on the clock paths before the tree (``CTS_CLOCK_SLEW``). The tree then aims 34.6 ps at the
registers, and the worst clock pin reads 45.2 ps. It costs 30 ps of insertion delay and 14 ps of
skew. The ECO times the routed layout against the project's constraints alone, since the
target would otherwise count as a limit there.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Change
     - Insertion delay (ps)
     - Skew (ps)
     - Worst clock slew (ps)
   * - b2
     - ``28f3cfe``
     - first tree, SRAMs on copies of the nearest leaf
     - 345.9 to 386.3
     - 40.4
     - 76.0, bank 0 clock pin
   * - b3
     - ``81c9f60``
     - 680 inferred gates, chains of the nearest leaf's cell
     - 301.6 to 405.0
     - 103.4
     - 133.0, bank 5 chain
   * - b4
     - ``77cfacf``
     - taps chosen by timing
     - 329.2 to 408.7
     - 79.4
     - 91.0, first buffer of a chain
   * - b5
     - ``77cfacf``
     - chains start beside the tap's driver
     - 322.2 to 377.5
     - 55.3
     - 59.9, inferred gate
   * - b6
     - ``d7e6013``
     - ``scan_en`` tree repaired after the clock tree
     - 322.3 to 376.8
     - 54.5
     - 60.0, inferred gate
   * - b7 to b9
     - ``d7e6013``, ``01d7aa2``
     - tree built for 45 ps of clock slew
     - 352.6 to 421.4
     - 68.8
     - 45.2, inferred gate

Clock report
============

``scripts/clock_report.py`` runs ``scripts/clock_report.tcl`` in the layout tool once for each mode
and corner (slow, typical and fast), on the final DEF and SPEF. It reports insertion delay and skew
over the register and SRAM clock pins, and the slew at every pin of each clock's network, which it
follows by the netlist from the port through buffers, inverters and clock gates. A mode is judged
where its SDC sets ``set_max_transition -clock_path``, and the report fails on any pin over that
limit, on a session that gives no result, and when no mode is judged.

It was seen to fail four ways:

* On the committed constraints it fails, because no mode limits the clock-path slew (every run).
* On copies of the constraints with ``set_max_transition -clock_path 60 [all_clocks]``, the layout
  of b2 failed with 15 pins over at the slow corner (worst 76.0 ps at bank 0).
* With an unreadable SPEF every session ended without a result, and the report failed on each.
* A missing input file stops it before any session runs.

On the same copies of the constraints, the layouts of b5 and b9 passed at every corner and mode,
with 59.9 ps and 45.2 ps at worst.

What is open
============

* The constraints set no clock-path slew limit, so ``make clock-report`` fails until they do. The
  build target of 45 ps lives in the flow's settings.
* Skew at the slow corner grew from 55.3 to 68.8 ps with the tighter tree. No limit applies to it
  beyond sign-off's check on port registers, which passed on b2, b5 and b9 (port skew 19.1 ps on
  b9).
* The tree builder fed an inferred gate from a leaf 110 um away. Nothing in the flow bounds that
  beyond the slew target.
