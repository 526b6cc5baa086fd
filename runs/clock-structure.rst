=====================================
Clock structure above the gates
=====================================

The frozen design met the idle power limit by 0.02 points (4.531 of 30.251 mW, 15.0%, sign-off run
s5), and its ``clk`` skew of 98.9 ps at SS was more than twice the spread of its registers. This
record covers the runs that found the cause of both and the change that was kept. Every build is
``make final NUM_CORES=8`` of the frozen RTL (``cc4bdbb``), and every figure is from the routed
views unless a row says otherwise.

Where the idle power goes
=========================

``make idle-power`` now splits the idle window by place in the ``clk`` tree (commit ``15f85bd``). On
the layout of s5 it read::

   class                                     cells   internal  switching    leakage      total
   gates on it, u_cfg_regs                      60     0.0535     0.0000     0.0094     0.0630
   gates on it, u_desc_queue                   174     0.1755     0.0000     0.0434     0.2189
   gates on it, u_uci_queue                     70     0.0639     0.0000     0.0076     0.0715
   registers on it, u_desc_queue               180     0.2280     0.0000     0.0014     0.2294
   registers on it, u_uci_queue                137     0.1496     0.0000     0.0006     0.1501
   tree above gates                            297     0.8534     1.2697     0.0008     2.1239

A walk of the same tree by level put 1.51 mW of the 2.12 mW in the 144 leaf buffers, which drive
about five sinks each, and 0.28 mW in a layer of 87 single-fanout buffers that pad the leaves to
the insertion delay of the gated subtrees. The leaves' load is mostly the 310 clock gates that
synthesis inferred in the queues and configuration registers. An ICG clock pin is 2.1 fF against
0.46 fF for a flop, and synthesis had split every enable into gates of 16 registers (11 to 16
sinks each), so a 128-bit field took eight gates on the ungated tree.

What was tried
==============

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Outcome
   * - ea
     - ``clock_tree_synthesis -may_skew 150``, so that the tree may leave the ungated registers
       unpadded where that saves cells
     - No change. The builder kept the tree balanced (CTS-0911: "moves of 104 ps, where 25 may
       be"), because the queues' port registers must stay near the mean arrival. Dropped.
   * - eb
     - The 653 ungated clock pins moved behind a fixed chain of eight buffers at the clock entry,
       so that the builder pads nothing below it
     - 217 cells above the gates instead of 297, but the same power (1.94 mW against 1.91 at the
       tree, estimated wires), since the padding was the cheap part. The chain made the longest
       path 15 cells and the latency 397 to 426 ps, and setup read -42 ps after the tree. Dropped.
   * - ee
     - SRAM clock chains with six tap levels and up to two extra buffers
     - SRAMs within 9 ps of their targets at the tree; routed skew 45.8 ps; hold buffers on SRAM
       inputs 633 to 480. Kept.
   * - ec
     - ee, and up to 64 registers behind one inferred gate (synthesis setting)
     - 97 gates on the ungated tree instead of 310, 101 buffers above the gates instead of 297;
       idle 11.7%. Kept.
   * - ed
     - ec, and ``-max_skew 35`` on the tree
     - Setup +7.19 ps and hold +7.05 ps against +13.42 and +9.12, and 6,030 hold buffers against
       5,899. Dropped.
   * - f1
     - ec, and a buffer at each input pin whose first cell stands over 4 um away (for the timing
       models, see the hand-off views record)
     - The build that sign-off run s6 repeats.

The kept change merges gates, not registers: the same registers are gated by the same enables,
and the ungated tree reaches 97 gates and the 340 ungated registers. Its root and the six root
gates are as before, next to the clock entry.

Before and after
================

.. list-table::
   :header-rows: 1

   * - Figure
     - s5 (frozen flow)
     - f1
   * - Synthesized cells
     - 84,478
     - 81,762
   * - Gates and registers on the ungated tree
     - 310 and 340
     - 97 and 340
   * - Buffers above the gates, their idle power
     - 297, 2.124 mW
     - 101, 0.968 mW
   * - Idle, busy, primed power of the standard cells
     - 4.531, 30.251, 5.576 mW
     - 3.289, 28.319, 4.417 mW
   * - Idle share (limit 15%)
     - 15.0%
     - 11.6%
   * - Leakage in the idle window
     - 1.604 mW
     - 1.717 mW
   * - ``clk`` insertion delay and skew at SS
     - 312.8 to 411.7 ps, 98.9 ps
     - 336.6 to 390.0 ps, 53.4 ps
   * - SRAM clock pins at SS
     - 312.8 to 411.7 ps
     - 340.3 to 364.8 ps (ec)
   * - Worst clock-path slew at SS (limit 60 ps)
     - 41.9 ps
     - 42.3 ps
   * - Hold buffers, on SRAM inputs
     - 4,706, 633
     - 5,899, 451 (ec)
   * - Routed setup and hold, flow report at SS
     - +8.62 and +9.90 ps
     - +11.93 and +6.35 ps
   * - Die
     - 286.416 x 180.630 um (51,735.3 um2)
     - 284.688 x 179.550 um (51,115.7 um2)

Skew by branch
==============

The clock report now gives each branch's insertion delay at SS. On s5 the registers alone spread
over 42.7 ps and the SRAM clock pins set the rest: the base-sequence RAM and one map RAM came 60 ps
early from a tap on the ungated tree, and bank 0 came 40 ps late. After the chain change
(ec)::

   branch SRAM           13 sinks, 340.3 to 364.8 ps, median 350.7 ps
   branch always-on    5031 sinks, 342.3 to 380.0 ps, median 362.2 ps
   branch gate_bank    1952 sinks, 345.6 to 388.6 ps, median 376.3 ps
   branch gate_dft     3251 sinks, 339.0 to 380.6 ps, median 351.2 ps
   branch gate_lane    3068 sinks, 338.2 to 377.7 ps, median 368.3 ps
   branch gate_map      634 sinks, 346.2 to 373.4 ps, median 354.7 ps
   branch gate_mod      544 sinks, 344.0 to 374.9 ps, median 367.6 ps
   branch gate_seq     3433 sinks, 335.9 to 375.8 ps, median 363.2 ps

The remaining 53 ps lie between registers, spread within every branch. The tree builder spends
skew on setup where it is not bounded, and bounding it (ed) cost setup, hold and hold buffers.

What failed or went unchecked
=============================

* The merged gates cost 1,193 more hold buffers (5,899 against 4,706, of which about 550 on the
  scan inputs of ``desc_queue`` and 250 on those of ``zc_gen``), which raise leakage by about
  0.11 mW. Busy power still fell by 1.9 mW, because the gated subtrees are fewer.
* The die is 1.2% smaller, because the floorplan is sized for 62% from the synthesized netlist.
  It stays inside the locked bound of 51,736 um2.
* Routed hold at SS is 3.5 ps thinner in the flow's report than on s5.
* The power figures are at SS only, and the SRAM parts rest on typical-only views. The three
  SRAMs whose clock pins hang on the ungated tree (both map RAMs and the base-sequence RAM) draw
  an estimated 11.3 mW in the idle window, outside the standard-cell ratio.
* The queues' storage behind a root gate of its own was not built again. With the merged gates
  it is no longer needed for the limit.
