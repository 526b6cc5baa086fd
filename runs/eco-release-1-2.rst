=========================
Release 1.2 layout ECO
=========================

Release 1.2 is a functional ECO on the routed release 1.1 database. Each run below is ``make
eco-layout`` (patch, scan, place, route, and from e3 on the repair step, then the flow's finishing
stage) on the release 1.1 build of sign-off run s9, at four threads. Timing is the final report's
(``6_final_timing.rpt`` of the ``eco`` flow variant), extracted, at both corners with propagated
clocks. Cells added and removed are counted against the release 1.1 cells by the layout steps.

.. list-table::
   :header-rows: 1

   * - Run
     - RTL and patch
     - Setup WNS (ps)
     - Hold WNS (ps)
     - Cells added
     - Cells removed
     - Nets rerouted
   * - e1
     - RTL of commit ``0355794``, a patch of the first extraction script (492 cells, 70 flops)
     - -630.22
     - -47.41
     - 562
     - 75
     - 834
   * - e2
     - as e1, each new flop on the nearest clock leaf of its branch
     - -36.88
     - +10.20
     - 691
     - 75
     - 1,010
   * - e3
     - RTL of commit ``ccfef5c`` (registered drop flags), patch of 452 cells and 84 flops, with the
       repair step on the extracted routed patch
     - +2.68
     - +10.20
     - 752
     - 109
     - 1,203
   * - e4
     - as e3, each new flop also on the scan enable net of the nearest scan flop, and one new flop
       a leaf on leaves with at most the sinks of three quarters of the branch's leaves
     - -25.52
     - +5.70
     - 885
     - 109
     - 1,122 and 32
   * - e5
     - as e4, two new flops a leaf on leaves that clock registers of the flop's unit
     - -85.34
     - +7.66
     - 707
     - 109
     - 1,122 and 10
   * - e6
     - as e4, two new flops a leaf, one on a leaf that feeds a clock gate, heaviest tenth left out
     - +2.44
     - +4.75
     - 772
     - 109
     - 82 in repair
   * - e7
     - as e4, two new flops a leaf, heaviest tenth of the leaves left out (commit ``2dd04b2``)
     - +3.42
     - +10.20
     - 737
     - 109
     - 1,145 and 95

e1: the clock leaf
==================

The patch names, for every new flop, an existing register whose clock the flop shares, and the
scan step connected each new flop to that register's clock net. All 70 new flops of ``uci_queue``
named ``u_uci_queue.dft_uci_data[0]``, so they all landed on ``clknet_leaf_44_clk``::

    75   52.20  203.88  115.46  467.60 ^ clkbuf_leaf_44_clk/Y (BUFx4f_ASAP7_75t_R)
                204.32    5.76  473.35 ^ u_uci_queue.drop_records[0]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
    ...
                250.41    8.75 1627.73 ^ u_desc_queue.fifo_count[0]$_DFF_P_/D (SDFHx1_ASAP7_75t_R)

The leaf's slew was 204 ps and its registers were clocked about 130 ps late, which slowed every
launch from the new flops and made the release 1.1 registers on that leaf late captures: the hold
miss of -47 ps at ``u_uci_queue.f2_uci_data[18]`` was one of them. The repair on placement
estimates was taken back because it cost hold slack. Fix: after placement each new flop takes the
nearest leaf of its branch (the buffers below the clock port or a clock gate), at most two new
flops a leaf (``flow/eco_place.tcl``).

e2: the drop record path
========================

With the clock spread, four endpoints missed setup, all in the new logic of ``uci_queue``::

    u_uci_queue.drop_records[1]$_DFF_P_/D      -36.88
    u_uci_queue.drop_first[25]$_DFFE_PP_/D     -10.01
    u_uci_queue.stream_position[6]$_DFFE_PP_/D  -4.33
    u_uci_queue.drop_first[24]$_DFFE_PP_/D      -3.44

The worst ran from ``drop_first`` through the four-way record select, the 7-bit offset
subtraction and the comparison with the count to ``drop_done``, and on through the record
count's adder, 15 cells on a launch clock 126 ps later than the capture's. The second came from
the last decode stage through ``uci_drop`` to the record registers. Fix, in the RTL patch
(``ccfef5c``): ``drop_beat`` and ``drop_last`` are registers loaded for the next stream position,
so that a taken beat only gates the writes, and a record is written a cycle after decode from
registered copies. The plan (section Release 1.2) gives the argument that the record written in a
cycle never holds the next beat. The bench, coverage and mutant checks were run again on the new
RTL and pass.

The nets rerouted are the route step's count, and the repair step's after "and" where it ran.

e3: the repair on extracted wires
=================================

The new patch placed and routed with -22.33 ps of setup after the route. A repair step on the
extracted routed patch (``flow/eco_repair.tcl``) resizes new cells and buffers their nets with every
release 1.1 cell and net held by dont_touch, legalises with the start cells locked and routes what
changed. One round gave +2.68 ps of setup and +10.20 ps of hold, with 9 more cells and 60 nets
rerouted. The incremental global route left 2 gcell edges over the adjusted capacity by 2 tracks,
and the router reported no violation. No release 1.1 cell moved or changed size.

The scan step stitched 84 flops: 79 into chain 10, 4 into chain 14 and 1 into chain 15, so chains
10 and 15 change polarity. The shift-mode hold at the new scan hops, which the functional
constraints leave untimed, was 20.5 ps or more at the fast corner (``4_route_shift.rpt``).

While the sign-off targets were written, the first version of ``make eco-diff-check`` passed the
release 1.2 file list as a variable of its own target, which make also applies to the
prerequisites, so the release 1.1 synthesis stage saw changed inputs and the release 1.1 flow
started again in ``build/flow``. It was stopped during the clock tree step, and the release 1.1
build was restored from a copy of the same stages (every stage hash matched again); the ECO's
finishing stage was run again on the same database. The targets now pass such variables to a make
of their own.

First sign-off of the ECO and the clock leaves
==============================================

Sign-off run s10 (``make eco-signoff`` on the layout of e3, in the working tree) passed 20 checks,
among them frozen, equiv, gatesim on both netlists, slack, drc, lvs, power and ir, and failed
electrical::

    fail slew/func/SS: 109 pins over; worst u_uci_queue.drop_first[3]$_DFFE_PP_/SE 0.4233 ns (at most 0.32)

The scan step had given all 84 new flops the scan enable net of the register of their clock, one
net of the scan enable tree. The run was then stopped by the system for want of memory, with a
sign-off run of release 1.1 in a clean clone beside it, before rtl, clocks, the constraint checks,
goals and record; its clock report found 8 clock pins over the limit of 60 ps::

    OVER clkbuf_leaf_42_clk/Y                                64.5 ps
    OVER clkbuf_leaf_57_clk/Y                                65.0 ps
    OVER clockgate$_109/CLK                                  64.6 ps
    OVER clockgate$_130/CLK                                  65.1 ps

Each new flop now takes the scan enable net of the nearest release 1.1 scan flop, at most two new
flops a net. For the clock leaves three placements were tried (e4 to e7). One new flop a leaf took
the flops to leaves whose insertion delays did not suit their paths, and the repair left setup at
-25.52 ps with 885 cells added, over the target of 800. Leaves that clock the flop's own unit
missed by 85 ps. Two a leaf, one on a leaf that feeds a clock gate, met setup but put 57 clock pins
over 60 ps. e7 keeps two new flops a leaf and leaves out the heaviest tenth of the leaves: it
meets setup and hold with 737 cells added, and the same 8 pins of ``clkbuf_leaf_42_clk`` and
``clkbuf_leaf_57_clk`` stay at 65.7 ps. The miss stays open (``tb/pending``). A leaf buffer of
the flops' own, or a larger leaf buffer, would change the clock tree that the ECO keeps frozen.
