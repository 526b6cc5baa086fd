============================
First layouts of release 1.1
============================

The release 1.1 freeze (RTL ``a11dc85``, DFT slices of ``4aded99``) was taken to the routed layout
three times with ``make final NUM_CORES=8``. Every figure below comes from that run's final log,
its final timing report (``6_final_timing.rpt``) and ``make clock-report`` on its final DEF and
SPEF, at the slow corner unless a line says otherwise.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Change
   * - r1
     - ``4aded99``
     - release 1.1 freeze with the redrawn DFT slices, back end of release 1.0
   * - r2
     - ``b9f2a21``
     - r1 with the scan chains ordered by clock branch after the tree (hold buffer record)
   * - r3
     - ``d4ef033``
     - r2 with no SRAM clock chain tapped on the clock port's net

The reset pin and the clock report
==================================

r1 and r2 routed with no router violation, but the routed timing report failed on one path, from
the ``rst_n`` pin to the first stage of its synchroniser. That path is bounded by one clock period
with the clock latency ignored, while its input delay is taken at the mean clock arrival of the
registers, as every port budget is. A tree that arrives late therefore comes straight off this
path. On r1 the mean arrival was 423.3 ps::

                           300.00  723.29 ^ input external delay
        1    0.90    9.63   24.31  747.59 ^ port_buffer_rst_n13306/Y (BUFx4f_ASAP7_75t_R)
                     9.63    0.11  747.71 ^ u_reset_sync.sync_stage1$_DFF_P_/D (DFFHQNx1_ASAP7_75t_SL)
                           740.00  740.00   max_delay
                                   -15.55   slack (VIOLATED)

The path is a pin, its port buffer and a flop, so the repairs and the ECO rounds could not mend
it. r2, whose scan order changes no clock pin, missed by 21.03 ps.

The clock report of r1 failed as well. The ``clk`` tree reached its pins from 144.6 to 446.1 ps,
a skew of 301.6 ps, and five pins stood over the 60 ps limit on clock-path slew, the worst 78.1 ps
at the root. The registers alone spread from 406.7 to 446.1 ps, against 336.6 to 390.0 ps for
every pin of release 1.0, so the only pins ahead of them were SRAM clock pins.

Cause
=====

After the tree is built, ``flow/cts_repair.tcl`` joins each SRAM clock pin to the tree by a short
buffer chain. It tries as taps the input net of the leaf nearest the SRAM and up to five nets
above it, and keeps the candidate whose arrival lies nearest the median of that branch's
registers, with a heavy penalty where the chain would load the tap net past the slew aim. The
base-sequence RAM and both map RAMs hang on the ungated tree, and the climb from their nearest
leaves reached the clock port's own net within those six levels. Every tap below it failed the
slew aim, so by that measure the port net was the least bad choice. Three chains on the port net
loaded the root to 78 ps of slew, which made every register late (a mean arrival of 423.3 ps
against 387.1 ps on r3), and those three SRAMs were clocked far ahead of every register.

Fix
===

Commit ``d4ef033`` never takes the port's net as a tap. When every tap above the nearest leaf
loads its net past the slew aim or misses the target by more than 40 ps, the taps above the next
nearest leaves (up to six) are tried as well. The three SRAMs now tap nets inside the ungated tree
(``4_sram_clocks.rpt`` of r3)::

   sram                           tap_net                  cell                 target  arrival  slew buffers tap_slew
   u_cfg_regs.u_bsp.u_mem         clknet_8_7_0_clk         BUFx12f_ASAP7_75t_R   397.3    397.0  29.6       3     26.4
   u_map_build.u_remap0.u_mem     clknet_6_7_0_clk         BUFx12f_ASAP7_75t_R   398.9    391.3  29.6       5     28.0
   u_map_build.u_remap1.u_mem     clknet_7_8_0_clk         BUFx12f_ASAP7_75t_R   398.9    401.2  29.6       4     26.6

The clock report of r3 passes in both modes at every corner. At the slow corner::

   func slow clk: 18891 sinks, insertion delay 345.1 to 419.6 ps, skew 74.6 ps
     earliest u_bank_ctrl.u_bank4.u_mem/clk
     latest   u_cfg_port.pending$_DFFE_PP_/CLK
     registers alone: 18878, 365.5 to 419.6 ps
     slew: 23250 pins, worst 51.7 ps at clkbuf_leaf_3__020697_/A, limit 60 ps

The mean arrival fell to 387.1 ps, and the reset path met with 18.89 ps to spare. The worst setup
path of r3 is a radix-2 partner sum in DFT lane 1 (+3.72 ps), the kind of path that led at
placement.

Before and after
================

.. list-table::
   :header-rows: 1

   * - Figure
     - r1
     - r2
     - r3
     - Release 1.0 (b21, b22)
   * - Flow setup at SS, worst path
     - -15.55 ps, ``rst_n``
     - -21.03 ps, ``rst_n``
     - +3.72 ps, DFT lane 1
     - +11.93 and +12.35 ps
   * - Worst ``clk`` to ``clk`` setup
     - +7.89 ps
     - not kept
     - +3.72 ps
     -
   * - Flow hold
     - +9.13 ps
     - not kept
     - +9.48 ps (FF)
     - +6.35 and +9.86 ps
   * - ``clk`` insertion delay, skew at SS
     - 144.6 to 446.1 ps, 301.6 ps
     - not kept
     - 345.1 to 419.6 ps, 74.6 ps
     - 336.6 to 390.0 ps, 53.4 ps
   * - Registers alone at SS
     - 406.7 to 446.1 ps
     - not kept
     - 365.5 to 419.6 ps
     -
   * - Worst clock-path slew at SS (limit 60 ps)
     - 78.1 ps, 5 pins over
     - not kept
     - 51.7 ps
     - 42.3 ps
   * - Clock report
     - fail
     - not kept
     - pass
     - pass
   * - Hold buffers inserted after the tree and at global route
     - 5,088 and 2,353
     - 2,116 and 938
     - 1,154 and 805
     - 3,422 and 2,336 (o0), 1,051 and 717 (o1)
   * - Hold buffers, routed census
     - not run
     - not run
     - 1,976 (166.5 um2)
     - 5,805 (o0), 1,815 (o1)
   * - Global route overflow, router DRC
     - 7 edges, 0
     - 8 edges, 0
     - 7 edges, 0
     - 1 edge, 0
   * - Cells and taps, utilisation
     - 15,197.2 um2, 63.8%
     - 14,847.2 um2, 63.1%
     - 14,763.6 um2, 62.9%
     - 15,094.9 and 14,755.5 um2
   * - Sliced registers inside their slices, routed
     - not kept
     - not kept
     - 6,959 of 6,959
     - 5,519 of 5,519

Cells and taps are those of the cell type report at the end of each final log, and utilisation
counts them with the macros over the core of 49,062.7 um2. The final timing report and the clock
report of r2 were not kept, and neither was the slice report of r1 and r2.

What failed or went unchecked
=============================

* No ``make signoff`` was run on r3. Sign-off timing with 5% OCV, power, IR drop, the DRC deck,
  LVS, the scan shift, idle power and the view checks stand at release 1.0, and the committed
  views are not rebuilt. The flow's own grid analysis at the end of each run uses its default
  activity (357 mW on r3) and is not the specification's IR measure, so its 14.5% on VDD is not
  taken as a result.
* The equivalence proof was not run on the netlist of r3.
* The skew of r3 is 21 ps above release 1.0. Bank 4's chain arrives at 355.4 ps at the tree stage
  against a target of 393.6 ps, inside the 40 ps that lets the search stop at the nearest leaf,
  and its clock pin is the earliest of the tree (345.1 ps at SS). The registers alone spread over
  54.1 ps. No limit applies to the skew beyond sign-off's check on port registers, which was not
  run.
* Setup slack on r3 is 3.72 ps, against 11.93 ps on release 1.0. The worst paths are the radix-2
  partner sums of the DFT lanes.
* The reset path still depends on the insertion delay: at the mean arrival of r3 it has 18.9 ps
  left, and any tree about 19 ps later would miss it again.
* Global routing ends with 7 gcell edges one track over, against one in release 1.0, all at the
  pin edges under the bank row. The router closed them.
* Scan chain 8 grew from 2.6 to 12.4 mm of wire when it was ordered by clock branch
  (``4_scan_order.rpt``). Its timing was not looked at beyond the flow's report.
