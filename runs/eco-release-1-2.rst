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

Clock leaves of the new flops
=============================

The cause of the e7 miss was read from its final DEF and SPEF at the slow corner, against release
1.1 (flow run b26):

.. list-table::
   :header-rows: 1

   * - Leaf
     - Sinks, release 1.1
     - Sinks, e7
     - Load, release 1.1
     - Load, e7
     - Slew at its pins
   * - ``clkbuf_leaf_42_clk`` (BUFx3)
     - ``clockgate$_109`` beside it
     - the gate and two new flops 34 um away
     - 5.99 fF (0.06 fF of wire)
     - 12.06 fF (5.19 fF of wire)
     - 34.9 to 65.7 ps
   * - ``clkbuf_leaf_57_clk`` (BUFx3)
     - ``clockgate$_130`` beside it
     - the gate and two new flops 34 um away
     - 5.79 fF (0.05 fF of wire)
     - 12.03 fF (5.20 fF of wire)
     - 33.9 to 65.6 ps

Each of the two leaves drove one ICGx8DC clock gate beside it, so it looked light to a rule that
counts sinks. The two flop pins add 0.8 fF, and the 34 um of wire to them adds 5.2 fF, so the load
doubled and the slew of a BUFx3 rose by 31 ps. The same rule put other new flops on nets high in
the tree, which were clocked at 199 ps against 345 to 420 ps for the registers that they exchange
data with. The fix gives the new flops leaves of their own (design plan, section ECO clock leaves).
Three runs of the place step on the patch of the gated ``uci_store`` (below), each followed by the
route, repair and finishing steps and the clock report:

.. list-table::
   :header-rows: 1

   * - Run
     - Leaves
     - Cells added
     - Setup, hold (ps)
     - Worst clock slew, SS
     - ``clk`` insertion, SS
   * - e8
     - 13 new leaves at the flops, lone flops too
     - 624
     - +0.73, +8.35
     - 68.3 ps at ``eco_clkbuf_leaf_11/A``, 6 pins over
     - 345.7 to 444.6 ps
   * - e9
     - 9 new leaves at the flops, 5 lone flops on release 1.1 leaves
     - 619
     - +3.41, +8.31
     - 50.8 ps
     - 345.6 to 425.0 ps
   * - e10
     - 9 new leaves beside their parent's driver, 5 lone flops on release 1.1 leaves
     - 626
     - +1.95, +10.20
     - 47.6 ps
     - 345.7 to 419.8 ps

In e8 the leaves of single flops, one of them ``u_cfg_regs.refused_beats`` 35 um from the sibling
leaf, put a long wire on BUFx2 parents (``clkbuf_10_5__f_clk`` at 67.8 ps, ``clkbuf_9_0__f_clk`` at
60.5 ps), and a release 1.1 register behind one of them was clocked at 444.6 ps. In e9 groups of
one or two flops join the nearest release 1.1 register leaf, one flop a leaf, at 1.7 to 19.5 um,
and the clock report passes. The leaves placed at their flops still loaded the BUFx2 parents with
the wire, which slowed 11 release 1.1 leaves by more than 5 ps (``clkbuf_leaf_66_clk`` by 26.8 ps),
and one new group was clocked at 425.0 ps, 6.0 ps after the latest release 1.1 register. e10 places
each new leaf beside the driver of its parent net, so that the new leaf drives the wire: the release
1.1 leaves move by 12.9 ps at most and the new flops are clocked at 377.8 to 417 ps, inside the
release 1.1 spread of 367.1 to 419.0 ps for registers (clock report of run s14). Its clock report passes in both modes at all
three corners::

    func slow clk: 18975 sinks, insertion delay 345.7 to 419.8 ps, skew 74.1 ps
      slew: 23352 pins, worst 47.6 ps at clkbuf_leaf_3__020697_/A, limit 60 ps

The worst pin is a release 1.1 pin, at the same 47.6 ps in release 1.1. The figures of the table are the
flow's final report and ``make eco-clock-report``; the leaf shifts come from the buffers' output
arrivals read at the slow corner on the final DEF and SPEF of each run.

The bit-0 proof
===============

The two proofs of s11's final netlists had no answer (711 s, and 1,317 s with ``unset_registers:
chosen_after_reset``). The report of the second lists 83 registers of the patch without a partner
and 76 compared points that rest on them. Those points are the write enables, write position and
count of the UCI ring, which took ``uci_store = uci_take && !drop_beat``. ``drop_beat`` is low at
``REFUSED_BEATS`` = 0 only because it is reset low and loaded from the bit a cycle later, and a
checker that starts from paired states cannot see that. The other meeting points already took the
bit in the same cycle: the decode wait (``refused_beats && uci_drop_full && uci_refusal``) and the
select of the next ``uci_ready``. The RTL patch now gates ``uci_store`` with both
(``!(refused_beats && drop_beat)``), which leaves the outcome of a ``CONTROL`` write in mid-traffic
as the interface specification gives it (design plan, section Release 1.2). The patch extraction
gave 74 changed endpoints, 84 new flops and 458 cells, and 112 removed cells; the patch proof
(``make eco-diff-check``) gave EQUIVALENT in 45 s.

On the final netlist of e10, ``make eco-compatibility`` (the ``CONTROL`` flop replaced by a tie
cell at 0, ``scan_en`` held at 0, scan outputs left out) gave::

    Verdict: EQUIVALENT (exit 0): the Lean checker accepted the certificate of mode replace

in 73 s with 2.7 GB. The faults, on the same netlist:

.. list-table::
   :header-rows: 1

   * - Target
     - Fault
     - Result
   * - ``eco-compatibility-fault``
     - the ``CONTROL`` flop held at 1
     - NOT-EQUIVALENT in 31 s
   * - ``eco-compatibility-fault-register``
     - ``drop_beat`` held at 1, and the gate that reads it and ``CONTROL`` given the other level
       of ``CONTROL`` (``eco_cell_301``), as if the patch had no qualification
     - NOT-EQUIVALENT in 172 s

``drop_beat`` held at 1 with the qualification in place is no fault at all, since no new register
reaches release 1.1 logic with ``CONTROL`` at 0, so the second fault also takes the qualification
out.

For the patch proof three faults were tried with ``make eco-diff-check-fault``. A patch that
leaves out the rewire of ``u_uci_queue.uci_ready`` was rejected at once, because its old driver is
among the removed cells::

    Verdict: REJECTED (exit 3): candidate-undriven-net in/net.v:76900: _078031_ has no source and is compared

With the removed cells kept the proof was still searching after 30 minutes and was stopped, and so
was a patch whose ``CONTROL`` flop reads its own output, after 6 minutes. Both differ from the RTL
only after a ``CONTROL`` write through the configuration port or across the reset. The fault that
stays is the gate of ``uci_store`` (``eco_cell_301``) mapped to AOI21 in place of OAI21, which
changes the write path at both values of the bit. ``make eco-diff-check-fault`` printed, after 636
seconds::

    fault patch: eco_cell_301 is now AOI21x1_ASAP7_75t_SL in place of OAI21x1_ASAP7_75t_SL
    Found difference for PO: uci_ready (index 0)
    Verdict: NOT-EQUIVALENT (exit 1)
    equivalence: the difference was found
