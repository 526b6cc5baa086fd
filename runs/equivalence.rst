===========
Equivalence
===========

The routed netlist of the flow is proved equal to the RTL by ``make equivalence``, and CI runs the
same proof on the routed netlist of its own flow (``make ci-equivalence``). The reference is the
RTL as synthesis reads it. Synthesis now writes its inner stages and hints on the clock gates that
it infers into ``hints/`` beside the netlist, and the equivalence checker takes them as guidance
only. The checker's settings and its own report lines are in tools/README.rst.

We compare in functional mode:

* ``scan_en`` is held low, so the scan flops act as plain flops and the test enables of the clock
  gates are off. ``scan_out``, which only the netlist drives, is left out of both designs.
* Both designs start from ``rst_n`` and ``cfg_rst_n`` held low for 32 cycles, the specification's
  minimum reset length.
* Registers need not pair one to one, a clock gate may stand for the enable of its flops, and the
  13 SRAMs are compared at their pins.
* An unknown value of the RTL may take either value in the netlist.

Result
======

Run e12 is ``make ci-equivalence BUILD_DIR=build/eq/flow NUM_CORES=4`` on commit ``ce22d8c``, with
the changes of this record in the working tree. It built the flow from synthesis to the final views
and then ran the proof. Run e13 is ``make equivalence-fault BUILD_DIR=build/eq/flow`` on the same
netlist.

.. list-table::
   :header-rows: 1

   * - Run
     - Netlist
     - Result
     - Time
   * - e12
     - routed, ``build/eq/flow/final/ulrs_top.v`` (sha256 ``9a5e6191``), 96,549 standard cells,
       17,995 scan flops, 686 clock gates, 13 SRAMs
     - equal
     - 41 s, 3.2 GB
   * - e13
     - the same with one AND2 gate (``_090456_``) turned into an OR2
     - difference found
     - see below
   * - e8
     - routed netlist of an earlier build of the same synthesized netlist (sha256 ``f3e4ca3b``)
     - equal
     - 42 s
   * - e9
     - e8's netlist with ``_090456_`` turned into an OR2
     - difference found, first at ``u_bank_ctrl.u_bank0.u_mem.addr_in[2]``
     - 13 min 37 s
   * - e10
     - placed netlist of e8's build, written from its DEF
     - equal
     - 36 s

The proof runs on four threads. A pass takes under a minute, so it fits the CI budget. A
difference takes about 14 minutes to find, so ``make equivalence-fault`` stays out of CI.

Cause and fix
=============

The first jobs followed the checker's template with the synthesis hints and gave no answer.

* On the synthesized netlist, with every unknown value of the RTL held to match all its values,
  the search ran 22 minutes (e1) and then 30 minutes with the resets named (e2, its wall budget)
  without relating the registers of the two designs.
* Pairing the registers one to one by name (e3) gave no answer within three minutes, because the
  reference names its registers by internal cell numbers. 36,389 registers were left without a
  partner.

The reference has unknown values that synthesis was free to fill: three reads past the end of an
array (``dft_sequencer`` line 187, ``re_mapper`` lines 942 and 946) and the bits
``element_held[2]`` and ``element_held[3]`` of ``re_mapper``, which are read and never written at
two lanes. Once an unknown value could take either value, the same synthesized netlist was proved
equal in under a minute, with the resets (e4) and without them (e5).

The fault test then showed that a changed netlist without the resets gave no answer after 7 min
20 s (e6) instead of a difference. With both resets held for 32 cycles it found the difference
(e7, 14 min), so the resets are part of every job. The target passes only when a difference is
found, and fails on a pass or on no answer.

.. list-table::
   :header-rows: 1

   * - Job
     - Good netlist
     - Netlist with one gate changed
   * - Unknown RTL values fixed, no reset (e1, e6)
     - no answer after 22 min
     - no answer after 7 min
   * - Unknown RTL values fixed, resets (e2)
     - no answer after 30 min
     - not run
   * - Unknown RTL values free, resets (e4, e7, e12, e13)
     - equal in 41 to 56 s
     - difference in about 14 min

Open points
===========

* Letting an unknown RTL value take any value leaves the logic behind the three out-of-range reads
  and the two never-written ``element_held`` words unchecked. The words are a weakness of the RTL
  at two lanes: a design change that writes or removes them would close this.
* Scan shift (``scan_en`` high), glitches on clocks and resets, and the clock-domain crossings are
  not checked here. The scan shift simulation and the sign-off command's crossing check cover
  them.
* Behaviour before the first reset is not compared.
* The flow's own build folder (``build/flow``) had no routed netlist when these runs were made, so
  e12 used a build of its own. The placed netlist of CI's flow was also proved (run e11, 35 s,
  before the flow reached routing in CI).
