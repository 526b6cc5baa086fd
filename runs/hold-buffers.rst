===========================
Hold buffers on scan paths
===========================

Release 1.0 merged the inferred clock gates, with up to 64 registers behind one gate. That took the
idle share from 15.0% to 11.6%, but the routed layout carried far more hold buffers than the
frozen flow's (clock structure record). This record covers where they were, why, and the change
to the scan chains that recovered them.

Both runs are ``make final NUM_CORES=4``. Run o0 is the flow of commit ``aa46bd7``, the release
flow, and reproduces run b21 of the run table (setup +11.93 ps, hold +6.35 ps, 15,095 um2 of
cells and taps). Run o1 is commit ``6a4cb50``. Hold buffers are counted by the final report's
census (``6_hold_buffers.rpt``), which charges each buffer named ``hold<N>`` to the module and pin
kind of the first cell past its run of hold buffers. On o0, whose flow predates the census, the
same code ran on the final database in a session of its own and found 5,805. The clock structure
record gives 5,899 for run f1 without saying how they were counted, so the two figures are not
compared here.

Where the buffers were
======================

On o0, three quarters of the hold buffers drove a scan input::

   module             pin         buffers  area_um2
   u_desc_queue       scan input     1240    101.33
   u_dft_engine       scan input      545     44.45
   u_re_mapper        scan input      774     66.13
   u_short_seq        scan input      422     33.62
   u_uci_queue        scan input      383     30.40
   u_zc_gen           scan input      382     29.48
   total                             5805    474.21

The chains are stitched by location after global placement, before the tree exists. We walked
every shift path of the tree-stage database (``4_cts.odb``) and sorted it by the clock gate above
its launch and capture flops. This walk is not part of the flow. Of 17,978 shift paths, 10,223 ran
between flops under the same gate and took 95 hold buffers at the tree stage. The other 7,755
crossed from one gate to another and took 2,425. In ``desc_queue``, 2,256 of its 2,733 shift paths
crossed gates, and 678 of its 682 scan-input buffers sat on those.

What the crossing paths lose is the common part of their clock paths. Two shift paths into
``desc_queue.d0_fields`` at FF show it (tree stage, after its hold repair). The first comes from a
flop under the same gate and meets hold with no buffer::

    1.9  176.2 ^ u_desc_queue.d0_fields[94]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_R)
    1.5  207.1 ^ u_desc_queue.d0_fields[101]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_R)
  -31.3  183.8   clock reconvergence pessimism
   22.6   slack (MET)

The second comes from a flop under another gate. Its clock path parts from the capture flop's
after the fourth tree buffer, so the 5% early and late derates act on about 100 ps of each path,
and the launch gate's branch is also 10 ps early. It met hold only through a hold buffer::

    0.3  166.8 ^ u_desc_queue.fifo_data[342]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_R)
   20.8  226.0 v hold17192/Y (BUFx4_ASAP7_75t_R)
    3.2  208.8 ^ u_desc_queue.d0_fields[100]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_R)
  -13.6  203.2   clock reconvergence pessimism
   13.7   slack (MET)

Without the buffer it would miss by about 7 ps, some 30 ps worse than the first path, on a data
path of one clock-to-output of 38 ps.

Fix
===

``flow/scan_order.tcl`` runs in the post-tree hook, before the ``scan_en`` repair and the timing
repairs. It walks each domain's built tree from the clock port through buffers, inverters and
clock gates, ordering the branches of each net by the position of their flops along the same
snake of 5.4 um bands that the placement stitching uses. The scan flops are then joined again in
that order, and cut into chains of the same lengths as before. Each chain keeps its scan input
net and the buffer that leads to its scan output. The rules of the plan still hold, because every
chain keeps to the flops of one clock port and the first synchroniser stages are not scan flops.
The hook also removes the buffers that fed only a scan input, 65 on this layout.

The hook writes ``4_scan_order.rpt``. Shift paths between gates fall from 7,755 to 280, and the
scan wires, as Manhattan distance between flops, grow from 44.9 to 67.5 mm::

   chain  clock     flops   placed_um  ordered_um placed_gate_hops ordered_gate_hops
   0      clk        1119      1968.1      1771.4              132                19
   5      clk        1119      3139.3      8160.9              747                19
   13     clk        1120      3026.4      4514.2              757                15
   16     cfg_clk      84       173.4       171.8                6                 1

The hold repair after the tree found fewer misses::

   o0   [INFO RSZ-0046] Found 2442 endpoints with hold violations.
        [INFO RSZ-0032] Inserted 3422 hold buffers.
   o1   [INFO RSZ-0046] Found 523 endpoints with hold violations.
        [INFO RSZ-0032] Inserted 999 hold buffers.

Before and after
================

.. list-table::
   :header-rows: 1

   * - Figure
     - o0
     - o1
   * - Hold buffers, routed (area)
     - 5,805 (474.2 um2)
     - 1,815 (148.8 um2)
   * - On scan inputs
     - 4,345 (354.3 um2)
     - 68 (5.1 um2)
   * - On data inputs of flops
     - 935
     - 1,152
   * - On SRAM inputs
     - 303
     - 354
   * - Other (ports and top-level cells)
     - 222
     - 241
   * - ``desc_queue`` and ``zc_gen`` scan inputs
     - 1,240 and 382
     - 1 and 3
   * - Hold buffers added after the tree and at global route
     - 3,422 and 2,336
     - 1,051 and 717
   * - Tree stage, setup and hold at placement wires
     - -37.76 and +6.77 ps
     - -1.16 and +10.02 ps
   * - Routed setup and hold, final report
     - +11.93 and +6.35 ps
     - +12.35 and +9.86 ps
   * - Routed wire length
     - 757.8 mm
     - 781.7 mm
   * - Global route overflow, router DRC
     - 1 edge, 0
     - 1 edge, 0
   * - Cells and taps, utilisation (final DEF)
     - 15,094.9 um2, 63.5%
     - 14,755.5 um2, 62.8%

Checks
======

On the final DEF of o1, ``make scan-shift`` with ``CHECK_DEF`` set to that DEF passed on all 17
chains::

   chain  5   1119 flops  inverting      258 bits compared  0 mismatches  pass
   chain 16     84 flops  non-inverting  1293 bits compared  0 mismatches  pass
   SCAN SHIFT PASS

``scripts/check_floorplan.py`` passed on the placed DEF, as CI runs it, and on the final DEF::

   PASS  scan chains              1 on cfg_clk, 16 on clk, 17995 flops

Sign-off timing
===============

``signoff run signoff/ulrs.toml --only timing --out build/signoff-h1`` on the final views of o1
passed all eight timing checks, in 22 minutes::

   hold/func/FF  0.009708 ns (at least 0), u_zc_gen.step_increment[0]$_DFFE_PP_/QN to u_zc_gen.step_increment[1]$_DFFE_PP_/SI
   setup/func/SS 0.015744 ns (at least 0), u_re_mapper.g_lane[1].u_phase_iq.negative1[0]$_DFF_P_/QN to u_re_mapper.g_lane[1].u_phase_iq.y2[13]$_DFF_P_/D
   SIGNOFF PARTIAL ulrs (not signed off): 8 passed; not run: lock, design, bench, ...

Against sign-off run s6, hold at FF rose from +6.73 to +9.71 ps and setup at SS fell from +18.23
to +15.74 ps. The setup path is a functional one inside the phase-to-I/Q converter, which the
scan order does not touch. Its loss comes from the new routing, and we did not trace it further.

The scan order broke the function
=================================

The first full sign-off run of release 1.1 (s8, commit ``ccb3cc7``) failed the equivalence of the
final netlist with the synthesized one and with the RTL, in 344 of 18,966 registers, and every
workload on the final netlist (gate-level bench, power, IR and idle power). The same check on o1
found 19 registers. The hook took as a chain's tail the input of the first buffer or inverter on
the last flop's output that led to the scan output port, and moved that input to the new last
flop. Where that buffer or inverter also drove functional loads, they then followed the wrong
flop. In the final netlist of s8, 6 of the 17 paths to a scan output pass such a shared cell::

   scan_out[0]  BUFx2 (port) <- INVx2 (2 loads) <- INVx3 (2 loads) <- SDFHx1

The tail is now found from the port backwards: the input of the last buffer or inverter whose
input net feeds nothing else (commit given in the run table). Scan inputs were never the problem,
since the hook only takes them off and puts them on flop outputs.

What failed or went unchecked
=============================

* No full ``make signoff`` was run on o1, only the timing group above. Power, IR drop, the DRC
  deck, LVS, the clock report, idle power and the view checks stand at release 1.0. The committed
  views in ``views/`` are still those of run s6.
* The equivalence proof was not run on the netlist of o1. With ``scan_en`` held at 0 no scan
  input reaches a register, and the proof leaves the scan outputs out.
* Hold buffers on data inputs rose by 217 and on SRAM inputs by 51. We did not look into why.
* The scan wires are half as long again. Routing took the extra 3% of wire without more overflow,
  but a chain's first and last flops may now stand far from its scan ports.
* CI's floorplan and scan check reads the placed DEF, which still holds the chains of placement.
  Of the checks on the reordered chains, ``make signoff`` runs the scan shift on the final DEF,
  while the floorplan check on the final DEF was run by hand here.
* We did not rebuild the frozen flow, so this record does not show why the merged gates added
  hold buffers. On o0 they sit on the gate crossings above.
* One ``make check`` was run without ``NUM_CORES=4``. The changed floorplan setting rebuilt the
  floorplan and placement at eight threads, and emptied the flow's folder, but left the stamps of the later stages
  in place, so the next ``make final`` skipped the tree and routing until those stamps were
  removed by hand. The Makefile was left as it is.
