================================
Two-lane layout on the main line
================================

The two-lane configuration (``make CONFIG=ulrs``, ``LANES`` = 2, in ``build/flow``) builds from the
same scripts as the four-lane block. Those scripts changed for the four-lane block after release
1.2: a second placed repair with a 15 ps margin, reset buffers under their pins, a second repair
after the clock tree, no new SLVT cell from global route on, and the skew step of the ECO stage.
Run l2-b1 is the first layout of the two-lane configuration with them, at commit ``6d343d0``. Run
l2-b2 repeats it at ``dfed225``, which adds the scan order by location within each clock branch, a
trunk buffer and a subtree of its own for each DFT lane, and the ECO stage's bound on SLVT cells.
Run l2-b3 repeats it at ``af113a8``, which adds the power grid's via stacks on the M3 and M4 tracks
and the DFT operand and output bank registers staggered by bit. Release 1.2 itself is rebuilt from
its own commit and is not part of these runs.

l2-b1 started from a clean build folder, l2-b2 rebuilt every stage from synthesis in the same
folder, and l2-b3 every stage from the floorplan. Each ran these commands::

   make final CONFIG=ulrs NUM_CORES=4
   make clock-report CONFIG=ulrs NUM_CORES=4
   make checks CONFIG=ulrs NUM_CORES=4 CHECK_DEF=$PWD/build/flow/final/ulrs_top.def \
     CHECK_SPEF=$PWD/build/flow/final/ulrs_top.spef
   signoff run signoff/ulrs.toml -j 4 --only slack,electrical --out build/so-l2

The sign-off runs of l2-b2 and l2-b3 went to ``build/so-l2-b2`` and ``build/so-l2-b3``. l2-b1
also ran ``signoff run signoff/ulrs.toml -j 4 --only placement,bench,goals``. Every stage of the
three runs reached GDS. Synthesis took under a minute and the layout from the floorplan to GDS six
to eight minutes on four cores. All three runs placed the same netlist (79,404 cells, 19,052
registers). l2-b1 and l2-b2 gave the same placed DEF byte for byte, since the changes of
``dfed225`` start at the clock tree.

The layout of l2-b1 was built three times from that netlist (the third in the stamp check below).
Every build gave the same final DEF, SPEF and netlist byte for byte, and a GDS that differs only in
the dates of its library and cell records. The sign-off command read the first build's DEF, and
the project checks the second build's.

Timing by stage
===============

Timing is at the slow corner with 5% OCV and 22 ps of setup uncertainty at 740 ps. The placed
figures are with ideal clocks and before hold repair, the tree and global route figures are with
estimated wires, and the final report is on the extracted layout at both corners. Each cell gives
setup, TNS and hold in ps.

.. list-table::
   :header-rows: 1

   * - Stage and report
     - l2-b1, ``6d343d0``
     - l2-b2, ``dfed225``
     - l2-b3, ``af113a8``
   * - Placement, ``3_place_timing.rpt``
     - +16.09, 0, -9.60
     - +16.09, 0, -9.60
     - +13.51, 0, 0.00
   * - Clock tree, ``4_cts_timing.rpt``
     - +2.15, 0, +10.02
     - +11.31, 0, +10.01
     - +2.16, 0, +10.13
   * - Global route, ``5_global_route.rpt``
     - -1.62, -2.55, +10.08
     - -7.51 (``rst_n``), -7.51, +10.09
     - +1.91, 0, +10.05
   * - ECO stage, ``5_4_eco.rpt``
     - +0.62, 0, +9.29
     - +7.14, 0, +10.05
     - +5.45, 0, +9.92
   * - Final, ``6_final_timing.rpt``
     - +0.62, 0, +10.14
     - +7.14, 0, +10.05
     - +5.45, 0, +9.92
   * - Sign-off command, setup at SS and hold at FF
     - +8.9, 0, +9.8
     - +14.8, 0, +9.7
     - +12.5, 0, +9.7

On l2-b1 the repair at global route stopped 1.62 ps short on estimated wires, at
``u_dft_engine.g_lane[1].u_lane.acc_i[35]``. Extraction then gave +0.62 ps, so the ECO stage met
its margins at the start, made no change and did not run its skew step::

   round      setup_ps    hold_ps   slew    cap
   start          0.62       9.29      0      0

Its worst final path runs from ``u_dft_engine.g_lane[1].u_lane.u_shared.high[8]`` to
``partner_sum_q[33]`` of the same lane, the partner sum that also limits the four-lane block, and
the sign-off command's worst setup path is the same one. The command reads it at +8.9 ps where the
final report reads +0.62 ps.

On l2-b2 each DFT lane's 473 clock pins hang on a trunk buffer of their own, at (23.464, 119.360)
and (66.248, 119.647) um. The worst setup after the tree rose from +2.15 to +11.31 ps, and the
partner sums went from +0.62 ps to +7.70 ps (``partner_sum_q[35]``) in the final report. The worst
final path is now ``u_re_mapper.g_lane[1].u_cover_amp.cover_low_q[17]``, at +7.14 ps. At global
route only ``rst_n`` failed, by 7.51 ps, against the bound of one period that ignores clock latency,
as on the four-lane block with estimated clock wires (four-lane back end, The reset pin). The
extracted layout gives it +31.82 ps, and the worst register path at global route was +1.35 ps. The
ECO stage again made no change::

   round      setup_ps    hold_ps   slew    cap slvt_pct
   start          7.14      10.05      0      0  17.71

On l2-b3 the worst setup after the tree is back at +2.16 ps, and the final report gives +5.45 ps at
``u_re_mapper.g_lane[0].u_phase_iq.x3[9]``. The ECO stage mended 10 slew violations in one round
with no change in timing::

   round      setup_ps    hold_ps   slew    cap slvt_pct
   start          5.45       9.92     10      0  15.10
   round 1        5.45       9.92      0      0  15.10

Layout
======

.. list-table::
   :header-rows: 1

   * - Figure
     - l2-b1
     - l2-b2
     - l2-b3
     - Release 1.2, run s14
   * - Die
     - 284.688 x 179.550 um (51,115.7 um2)
     - the same
     - the same
     - 284.310 x 179.550 um (51,047.9 um2)
   * - Utilisation at placement, routed
     - 61.7%, 63.0%
     - 61.7%, 62.9%
     - 61.7%, 63.3%
     - 61.6% at the release 1.1 freeze
   * - Standard cells, final DEF
     - 89,020 of 14,649.6 um2
     - 88,712 of 14,581.1 um2
     - 90,688 of 14,791.6 um2
     - not compared
   * - SLVT share, final DEF
     - 16.5% of cells
     - 17.7% of cells
     - 15.1% of cells
     - 23.2%
   * - Hold buffers, final
     - 1,531 (127.2 um2)
     - 1,844 (152.6 um2)
     - 1,663 (138.0 um2)
     - not compared
   * - Global route overflow, first and last global route
     - 6 and 9 edges, one track each
     - 4 and 10 edges, one track each
     - 7 and 9 edges, one track each
     - not compared
   * - Router violations
     - 0 from the sixth pass on, 0 after the ECO
     - 0 from the sixth pass on, 0 after the ECO
     - 0 from the eighth pass on, 0 after the ECO
     - not compared
   * - ``clk`` tree at SS, worst clock-path slew
     - 351.9 to 404.7 ps over 18,979 sinks, 41.8 ps
     - 353.2 to 405.3 ps, 41.6 ps
     - 360.0 to 403.8 ps, 49.6 ps
     - 345.7 to 419.8 ps, 47.6 ps
   * - ``cfg_clk`` tree at SS, worst clock-path slew
     - 104.4 to 112.4 ps, 35.6 ps
     - 157.0 to 159.8 ps, 32.7 ps
     - 138.7 to 142.8 ps, 32.3 ps
     - not compared
   * - Idle power over full load, standard cells
     - 11.8% (3.141 of 26.618 mW at SS)
     - 11.6% (3.122 of 27.001 mW at SS)
     - 10.9% (2.974 of 27.298 mW at SS)
     - 13.0%

Every run has 6,460 taps (188.4 um2) and 13 macros. The release 1.2 figures are those of the
sign-off record (Release 1.2) and of the design plan (RTL freeze), where the release 1.1 freeze
has 78,030 cells. Detailed routing of l2-b1 went from 7,592 violations after the first pass to
1,745, 656, 219, 116 and none, that of l2-b2 from 7,347 to 1,705, 678, 257, 131 and none, and
that of l2-b3 from 7,639 to 1,950, 846, 331, 162, 44, 8 and none. About 3% of the die is above the capacity that detailed routing can fill after global route, at
the bank row by the south edge. The overflowed edges were not located one by one.

The sign-off command
====================

The slack and electrical checks passed on the final DEF of l2-b1, in 11 minutes on four cores::

   PASS  electrical   13 of 13 items passed, 687 s
   PASS  slack        36 of 36 items passed, 689 s
   figures: period_ns=0.74 setup_slack_ns=0.008947 hold_slack_ns=0.00983

Setup is +8.9 ps at SS, +122.5 ps at TT and +176.7 ps at FF, and hold +24.4, +15.8 and +9.8 ps.
The worst hold at FF is ``u_dft_engine.u_sequencer.twiddle_last[28]`` at its scan input. Shift mode
has 6.59 ns of setup and the same hold. The worst slew is 277.3 ps of 320 ps (``rebuffer1689/A`` at
SS), the worst load 9.6 fF of 23.0 fF, and every port meets a buffer. The command notes that the
paths through the SRAMs are estimates, because their timing views are typical only, and that
neither Liberty nor the constraints limit fanout.

On l2-b2 both checks passed again, in 10 minutes::

   PASS  electrical   13 of 13 items passed, 580 s
   PASS  slack        36 of 36 items passed, 582 s
   figures: period_ns=0.74 setup_slack_ns=0.014847 hold_slack_ns=0.00965

Setup is +14.8 ps at SS, on the same ``cover_low_q[17]`` path as the final report, +127.9 ps at TT
and +178.1 ps at FF, and hold +21.8, +15.2 and +9.7 ps. The worst hold at FF is
``u_zc_gen.product_high[3][3]`` at its scan input. The worst slew is 281.5 ps of 320 ps, at the
same pin as on l2-b1.

On l2-b3 both checks passed as well, in 9 minutes::

   PASS  electrical   13 of 13 items passed, 549 s
   PASS  slack        36 of 36 items passed, 551 s
   figures: period_ns=0.74 setup_slack_ns=0.012476 hold_slack_ns=0.00972

Setup is +12.5 ps at SS, on the same ``u_phase_iq.x3[9]`` path as the final report, +133.6 ps at TT
and +181.7 ps at FF, and hold +22.8, +14.7 and +9.7 ps. The worst hold at FF is
``u_cfg_port.request_wdata[5]`` at its scan input, and the worst slew 249.4 ps of 320 ps, at a
scan enable pin of ``u_map_build``.

A second run on l2-b1 took the placement, bench and goals checks, to judge the outline. The bench
passed its 16 items with an interval of 1638 cycles, a first element at 19 and a whole
port-symbol at 1655 cycles. Four of the five goals passed, the locked die limit of 51,736 um2 among
them, and the outline goal of the sign-off configuration failed::

   FAIL  goals        4 of 5 items passed, 0 s
           fail die_area_um2: 51116 (at most 51048)

The floorplan script sizes the core from the netlist at 62% utilisation. The main line's two-lane
netlist places 84,925 cells of 13,999.9 um2, against 13,903.0 um2 at the release 1.1 freeze, and
the core came out 0.378 um wider (seven placement sites) at the same height. The die is then 67.8
um2 over the outline goal of release 1.1 (design plan, RTL freeze), and within the locked limit.
l2-b2 and l2-b3 have the same core and die. No change was made for it here.

Project checks
==============

``make clock-report`` passed in both modes at the slow, typical and fast corners on every run,
with no clock pin over 60 ps. ``make checks`` passed every check on every run:

.. list-table::
   :header-rows: 1

   * - Check
     - l2-b1
     - l2-b2
     - l2-b3
   * - Scan shift
     - 17 chains, 19,048 flops (16 on ``clk`` of 1,185 and 1,186, one on ``cfg_clk`` of 84), no
       mismatch
     - the same chains, no mismatch
     - the same chains, no mismatch
   * - Four-state after reset
     - RTL, synthesized and layout netlists, no unknown control output
     - the same
     - the same
   * - SLVT share, limit 28%
     - 16.5%
     - 17.7%
     - 15.1%
   * - Utilisation at the freeze, placed DEF
     - 61.7% in 280.368 x 175.230 um, aspect 1.600
     - the same
     - the same
   * - Slice offsets
     - 6,959 of 6,959 registers inside their slices
     - the same
     - the same
   * - Idle power, limit 15%
     - 11.8%, primed wait 15.1%
     - 11.6%, primed wait 14.9%
     - 10.9%, primed wait 14.1%
   * - View timing and abstract
     - within 2 ps in both modes at SS and FF, abstract as the DEF and GDS
     - the same
     - the same

The view checks read the views that ``make checks`` built in ``build/flow/views``. ``make views``
was not run, so nothing was copied under ``views/``. For this configuration it would create a new
folder ``views/ulrs``, which the two-lane sign-off configuration does not compare.

A stamp left on deleted results
===============================

The first ``make clock-report`` of l2-b1 was given without ``NUM_CORES=4``. The thread count is one
of the floorplan's settings, so make rebuilt the floorplan at eight cores, which deletes the flow's
databases. That run was stopped. The next run at four cores rebuilt the floorplan and placement,
whose hashes the stopped run had changed, and found the later hashes as in the first build. The
stamps of the tree, routing, ECO and final stages stood, so ``make final`` counted those stages as
done on deleted databases, and the view checks then failed::

   views: FAIL missing file .../results/asap7/ulrs/base/6_final.odb

The floorplan stage now deletes the later stamps together with the databases. We checked it by a
floorplan at three cores and then ``make final`` at four, which rebuilt every stage and gave the
same final DEF, SPEF and netlist again. The change deletes stamps only. In a clean build they do
not exist yet, and when the floorplan's inputs change the later hashes change too, so the
four-lane flow runs the same steps as before.

Not done or not checked
=======================

- The outline goal of 51,048 um2 fails by 67.8 um2 (above).
- The sign-off command ran only its slack and electrical checks on every run, and its placement,
  bench and goals checks on l2-b1. Its DRC, LVS, antenna, IR, power, equivalence, gate-level bench
  and other checks were not run on these layouts, and neither was a whole ``make signoff``.
- The final report's setup margin of l2-b1 is +0.62 ps, on the DFT partner sum.
- The flow's own power-grid report at the end of the final stage reads 15.6% on VDD and 16.6% on
  VSS for l2-b1, 15.7% and 16.7% for l2-b2 and 16.7% and 18.3% for l2-b3, from its vectorless
  estimates of 361, 356 and 371 mW. It is not the specification's IR figure,
  which the sign-off command's IR check gives, and that was not run.
- Global routing ended with 9, 10 and 9 edges over the adjusted capacity, and detailed routing
  started with them.
- The ``cfg_clk`` tree of l2-b2 is about 50 ps later than that of l2-b1 (157.0 against 104.4 ps at
  SS), and that of l2-b3 about 35 ps. The cause was not looked into.
- The worst hold of l2-b3's placed report reads 0.00 ps, against -9.60 ps on the other runs, and
  was not looked into.
- l2-b2 and l2-b3 were built once, and their GDS was not compared with another build.
