======================================
Mutants and coverage of the testbench
======================================

The sign-off command's mutant and coverage checks were run on the top-level
testbench, with the twelve runs of ``design.json``. Every mutant that
survived was studied in the RTL around its place, and every coverage hole was
either reached by a new test or excluded with its reason.

The baseline runs read the working tree at commit ``63fc083``, with the file
list mended (below). They were copied to ``build/verif/mut-baseline`` and
``build/verif/cov-baseline``. An edit of ``phase_iq.sv`` that was in progress
in the working tree was saved while the coverage run was starting, so that run
may have read it. No hole lay in that file::

   signoff run signoff/ulrs.toml --only mutants --out build/verif/mut
   signoff run signoff/ulrs.toml --only coverage --out build/verif/cov

The final runs read the RTL of commit ``81c9f60``, exported with ``git
archive`` to ``build/verif/head`` because other RTL edits were in progress,
together with the bench, cases and configuration described here::

   cd build/verif/head
   signoff run signoff/ulrs.toml --only design,bench,coverage --out build/cov
   signoff run signoff/ulrs.toml --only mutants --out build/mut

Results
=======

.. list-table::
   :header-rows: 1

   * - Figure
     - Bar
     - Before (baseline runs)
     - After (final runs)
   * - Mutants caught, all modules
     - 26 of 30
     - 27 of 30 (90%)
     - 27 of 30 (90%)
   * - Mutants caught, control logic
     - 14 of 20
     - 16 of 20 (80%)
     - 16 of 20 (80%)
   * - Lines covered
     - 90%
     - 1934 of 1939 (99.7%)
     - 1938 of 1938 (100%), 1 point excluded
   * - Branches covered
     - 90%
     - 803 of 807 (99.5%)
     - 805 of 805 (100%), 1 point excluded
   * - All runs in Verilator
     - 40 s
     - 3.7 s
     - 3.6 s

The run times are the ``rtl_simulation_s`` figures of the bench check, from
``build/verif/so`` at ``63fc083`` and from ``build/verif/head/build/cov``.
Both mutant checks passed before and after. The draw did not move, so the
same seven mutants survive, and none of them can be caught through the ports
under the rules of the interface specification (see Survivors).

The RTL file list
=================

The first mutant run failed before it drew a mutant, because ``design.json``
did not list ``rtl/dft_twiddle.sv``::

   error run: Yosys cannot read the RTL: ERROR: Design elaboration failed
   rtl/dft_lane.sv:29:3: error: unknown module 'dft_twiddle'

The bench had passed all along, because Verilator found the module through
its include path. The file is now listed after ``dft_multiplier.sv``, as in
``rtl/files.f``.

Coverage holes
==============

.. list-table::
   :header-rows: 1
   :widths: 22 38 40

   * - Place
     - Condition
     - Answer
   * - ``desc_queue.sv:592``
     - A format 3 or 4 job loses a pair check before its transform has
       started
     - New symbol at the end of the ``errors`` case. A 16-PRB format 3
       port-symbol is followed by one whose format 3 job overlaps a ZC job.
       The map of the second is done while the engine still transforms the
       first.
   * - ``re_mapper.sv:647``
     - A port-symbol is primed in the cycle in which the sweep before it
       takes its last word
     - New ``handover`` run and case (below)
   * - ``dft_operand.sv:46``
     - ``default`` arm of the ``keep`` case
     - Excluded, because the sequencer issues only the three codes that are
       named
   * - ``re_mapper.sv:120``
     - ``else`` arm of ``completing_lane``
     - Excluded, because the function takes constant arguments only. Its
       ``else`` arm runs at elaboration, and at run time the simulator
       evaluates it only for slots that take the ``if`` arm.

The handover run holds back the last UCI beat of each later port-symbol of a
four-port-symbol symbol and releases it 29, 30 or 31 cycles ahead of the last
write of the sweep before it. At 30 cycles the port-symbol was primed in the
same cycle as the earlier sweep's last word, in both seeds tried. The run
also checks a rule of the specification that no run checked before. A later
port-symbol that ``LATE_COUNT`` does not count starts one throughput figure
(1638 cycles) after the port-symbol before it. Lines from the run::

   handover: port-symbol 1, last UCI beat 29 cycles ahead of the last write before it, in time, 1638 cycles after the port-symbol before it
   handover: port-symbol 2, last UCI beat 30 cycles ahead of the last write before it, in time, 1638 cycles after the port-symbol before it
   handover: port-symbol 3, last UCI beat 31 cycles ahead of the last write before it, in time, 1638 cycles after the port-symbol before it

Survivors
=========

.. list-table::
   :header-rows: 1
   :widths: 6 30 64

   * - No.
     - Place and change
     - Why no port-level test catches it
   * - 0
     - ``dft_sequencer.sv:244``, ``drain_count[0]`` stuck at 0
     - The first step of a stage comes one cycle earlier at the start of a
       transform and three cycles earlier between stages. The write-slot
       interlock still keeps each read behind its write, and a stage's first
       step always takes the twiddle of angle 0, which needs no table value.
       All twelve format 3 sizes in both modulations, and format 4, give the
       same beats in ``kinds``. The transform only ends earlier, and the
       specification bounds it by ``LEAD_DFT`` from above only.
   * - 21
     - ``ulrs_top.sv:100``, the bank gate's enable register held at 1
     - Power only, as the bank unit is clocked while idle. Caught since by
       the gate probe bench (section Root clock gate checks).
   * - 29
     - ``re_mapper.sv:525``, the fetch no longer prefers the context being
       swept
     - When set 0 is swept and set 1 is primed, the priming can delay set 0's
       map fetch by two cycles. The swept context holds two map words and
       fetches when it leaves one, so a fetch has a whole map word's time:
       at least six cycles at two lanes (map word 204 holds three words),
       against five with the delay. At four lanes the buffer could run dry,
       as a one-cycle gap in the sweep.
   * - 92
     - ``dft_sequencer.sv:417``, ``step_scale`` loaded in every cycle
     - The twiddle reads ``step_scale`` only in the cycle after a step is
       issued, when both versions hold the same value.
   * - 101
     - ``map_build.sv:370``, ``map_refused`` loaded except in ``FINISH``
     - Its only reader samples it in the cycle of ``map_done``, when both
       versions hold the final result of the pair checks.
   * - 110
     - ``map_build.sv:377``, ``map_busy`` held at 1
     - Power only, as the map gate stays open. Caught since by the gate
       probe bench (section Root clock gate checks).
   * - 111
     - ``cfg_port.sv:81``, ``reg_addr`` loaded in every cycle
     - The address differs only when ``cfg_addr`` changes while the access is
       in the compute domain, and the outside must hold it from the rise of
       ``cfg_req`` until the fall. When a configuration reset drops the
       request early, only a base-sequence read still uses the address after
       the next ``cfg_clk`` edge, and its data is never acknowledged.

We probed the survivors in two ways, beyond the sign-off runs:

* Each survivor ran the eight run names with seeds 1 to 6 (48 runs each) on
  the sign-off's mutated bench of the second mutant run. All 336 runs passed.
* Each survivor was written by hand into a copy of its RTL file, and every
  port (``ifft_*``, the ready outputs, ``cfg_ack`` and ``cfg_rdata``) was
  traced in every ``clk`` cycle of the eight runs with seeds 1 and 2. The
  traces of 21, 29, 92, 101, 110 and 111 equal the unchanged design's in all
  16 runs. Mutant 0 differs only in ``errors``, where the last symbol is
  strobed before its descriptors. Its 16-PRB format 3 port-symbol waits for
  its transform, which ends earlier, so its beats start earlier. The
  specification lets a late port-symbol start whenever it is ready.

New checks seen to fail
=======================

Two checks are new in the bench. Each was run once on a hand-made faulty
copy of ``re_mapper.sv``, built outside the repository.

* The sweep schedule check of the ``latency`` run, against a copy that holds
  the sweep head for one cycle after word 499. The data and both latency
  figures still passed, the schedule did not::

     ERROR at 11896.630 ns: port-symbol 0 (first word 0): word 500 offered in cycle 1709, the sweep schedule gives 1708
     ERROR at 11896.630 ns: port-symbol 0: 319 words off the sweep schedule

* The handover interval check, against a copy that holds a port-symbol's
  first word for two cycles after the last word of the one before::

     ERROR at 2560.630 ns: port-symbol 1 was not late but starts 1639 cycles after the one before it

Bench changes
=============

* In ``latency`` every beat is checked against the sweep schedule (see the
  bench's README).
* ``handover`` is a new run and case, as above. It replaces the third seed of
  ``stalls``, which caught no mutant that another run missed when the 50
  caught or surviving mutants of the baseline draw went through all twelve
  runs of the baseline bench.
* ``errors`` has one more symbol, for the transform that is never started.
* The generated cases take 3,288,924 bytes against the generator's limit of
  3,300,000, so a further case needs room made for it first.

Not checked
===========

* No equivalence proof was run for 29, 92 and 101. The sign-off command's own
  attempt left each undecided, and the reasons above come from reading the
  RTL and from the probes.
* Mutant 29 is harmless at two lanes only. A bench at four lanes would need
  the sweep schedule check in a run with back-to-back port-symbols, which
  the bench does not have.
* The handover leads come from trial runs of this RTL. A change of the
  pipeline can move the point out of the window without failing the run, and
  only the coverage report would then show it.
* The power-only survivors (21 and 110) are seen only by an idle power
  measurement on the netlist. Each was later written by hand into a copy of
  the frozen RTL (commit ``764ad6b``), taken through ``make final
  NUM_CORES=4`` and ``make idle-power`` on the routed views, outside the
  repository. The check failed on both, against 15.0% for the unchanged
  design::

     21   IDLE POWER FAIL: idle 19.8% of full load, standard cells only, limit 15%
     110  IDLE POWER FAIL: idle 17.6% of full load, standard cells only, limit 15%

  The sign-off command's mutant run does not include that check, so both
  counted as survivors there until the gate probe bench (below) was added.

Root clock gate checks
======================

The bench now holds the six root gates to the timing of the design plan
(section Clock gating). In ``workload`` every gate must be closed from the
eighth edge after reset through the idle segment, and again through the
primed wait of the last symbol up to the edge after its strobe. In
``workload`` and ``latency`` the sweep gates must pass every edge from the
second after the strobe through the sweep, and the bank gate through the
last beat.

The sign-off command's design check fails a bench that looks inside the
design. A scratch copy of the bench with a hierarchical reference to a gate
gave::

   fail bench/inside: 1 places where the bench reaches inside the design: tb/ulrs_tb.sv:105 dut.gate_map

and one with a ``bind`` into ``clock_gate`` failed the same item. The
observations therefore come from ``tb/gate_probe.sv``, which is bound into
the gates' ICG cells and counts the edges that each passes, and the
sign-off configuration compiles it with the bench as an extra bench (section
GATE PROBE BENCH) with the ``workload`` and ``latency`` runs. The extra bench
counts for the coverage and mutant checks, on the RTL and on the mutant
check's flat netlist, where the probe finds the escaped gate instances by
name. It does not run on the synthesized or routed netlists, and it does not
count at a release. The sign-off bench runs without the probe and prints
that the gates were not checked.

The runs read commit ``4fb783b``, exported with ``git archive`` to a folder of
its own, with the netlists of ``make final NUM_CORES=4`` on the same RTL. The
baseline mutant runs read ``93b90f8`` in the same way::

   signoff run signoff/ulrs.toml --only design,bench,gatesim --out build/so-gatesim-r1
   signoff run signoff/ulrs.toml --only mutants --out build/so-mutants-r1
   signoff run signoff/ulrs.toml --only coverage --out build/so-coverage-r1

The mutant check of each commit was run once more with the two side by side
(``build/so-mutants-r1b`` and ``build/so-mutants-m0b``) to compare their
times, and gave the same verdicts.

.. list-table::
   :header-rows: 1

   * - Figure
     - Bar
     - Before (``93b90f8``)
     - After (``4fb783b``)
   * - Mutants caught, all modules
     - 26 of 30
     - 27 of 30 (90%)
     - 28 of 30 (93.3%)
   * - Mutants caught, control logic
     - 14 of 20
     - 16 of 20 (80%)
     - 17 of 20 (85%)
   * - Survivors
     -
     - 0, 21, 29, 92, 101, 110, 111
     - 0, 29, 92, 101, 111
   * - Caught by the sign-off bench alone, which binds at a release
     -
     - 90%, 80%
     - 90%, 80%
   * - Lines covered
     - 90%
     - not run
     - 1944 of 1944 (100%), 1 point excluded
   * - Branches covered
     - 90%
     - not run
     - 814 of 814 (100%), 1 point excluded
   * - Bench and netlist simulations
     -
     - bench passed
     - bench and gatesim passed, 24 of 24 netlist runs
   * - All runs of the sign-off bench in Verilator
     - 40 s
     - 3.7 s
     - 3.9 s
   * - Mutant check, both run side by side
     -
     - 472 s
     - 478 s

Mutants 28 and 90 were proved equivalent and 98 was set aside by the command
in both draws. The draw did not move. The two power-only mutants are caught by
the probe bench's ``workload`` run (``mutants/mutants.csv``)::

   21,all,caught,"ulrs_tb.test=workload,seed=1,gate_checks","rtl/ulrs_top.sv:100: 'rst_early || rst' stuck at 1 in 'if (rst_early || rst) begin', in the logic of gate_bank_enable"
   110,control,caught,"ulrs_tb.test=workload,seed=1,gate_checks","rtl/map_build.sv:377: 'map_done != 2'b00' stuck at 1, in the logic of u_map_build.map_busy"

The remaining survivors are those of the table above.

New checks seen to fail
-----------------------

Each check was run on a faulty copy of ``4fb783b`` outside the repository,
with the probe bench built by hand as the sign-off command builds it.

* Closed gates, against the two mutants written by hand. Mutant 21 in
  ``workload``::

     ERROR at 30532.630 ns: gate_bank passed edge 108 in the idle segment (edges 108 to 6381)
     ERROR at 30532.630 ns: gate_bank passed edge 28710 in the primed wait (edges 28710 to 31799)

  and mutant 110 the same lines for ``gate_map``.
* Open gates, against a copy whose ``gate_dft`` request leaves out the
  sweep. Its beats were also wrong::

     ERROR at 17596.630 ns: gate_dft missed edge 687 of the sweep of symbol 0 (edges 687 to 2340)

  and against a bench that expects the gates one edge earlier::

     ERROR at 17596.630 ns: gate_seq missed edge 686 of the sweep of symbol 0 (edges 686 to 2340)

* The probe count, with ``+gate_checks`` on a bench built without the
  probe::

     ERROR at 83.620 ns: 0 gate probes found on gate_map, expected 1

* The edge count, with a probe that counts two for each edge::

     ERROR at 0.740 ns: gate_map passed 2 edges in the clk cycle of edge 1

Bank guard hold
===============

Review point O4 asked for a bound on the hold of a sweep by the bank guard.
The interface specification (section IFFT port) now derives it from the
guard rule. At two lanes the bound is 0 for every start word, because the
readout issues a word every cycle once its own sweep has ended and reaches any
word 804 cycles or more before the head of the port-symbol two later asks for
it. The ``latency`` case ends with a symbol of four port-symbols from words 3,
0, 816 and 3, and the run prints the hold of its three back-to-back sweeps.
The bench check of ``build/so-gatesim-r1`` gave::

   bank guard: symbol 6, port-symbols 6 to 9 from word 3, held 0 cycles, bound 0 (largest term -804)
   FIGURE bank_guard_hold_cycles 0

The check failed on a copy whose bound was lowered by one, and on a copy of
``bank_ctrl.sv`` whose readout issues at most one word every second cycle,
as a four-lane readout would::

   ERROR at 17596.630 ns: symbol 6: the bank guard held its sweeps 0 cycles, above the bound of -1
   ERROR at 18900.630 ns: symbol 6: the bank guard held its sweeps 8 cycles, above the bound of 0

Two facts of the derivation were read from a simulation of the ``latency``
case with internal probes, outside the repository. The sweep head issued each
of the 8,190 words 18 cycles before its write edge, and the readout issued
each word 4 cycles (``D``) before its beat was taken, and the guard never
held the head. The same simulation
showed that the readout falls into step with a sweep that writes the bank it
reads. The second port-symbol of the new symbol sent 410 beats one every
second cycle, although those words were written, because each read met a
write in its macro. The interface specification said only that a one-cycle
gap can appear there, and now describes this. The output and the throughput
are as specified.

The earlier schedule check took the first write edge from the first beat,
which fails for a port-symbol whose readout waits for the one before it. The
bench now fits the first write edge to all beats, holds only the first
port-symbol of each symbol to the schedule, and uses the fitted edge of the
last port-symbol only for the hold. The case generator's size limit went up
from 3,300,000 to 3,450,000 bytes for the 3,276 new beats. The cases take
3,416,913 bytes.

Not checked
-----------

* The root gate checks run on the RTL and its mutants only, in two runs. The
  reset rule is checked after the power-up reset of ``workload``, the primed
  wait once, and the opening of the gates for the first port-symbol of each
  symbol of ``latency`` and for the last symbol of ``workload``.
* ``gate_map`` is not checked open while a map is built, because the plan
  gives no timing for it. A map that was built with its gate closed would
  show in the beats.
* The bank guard hold is measured for one pattern, with ``ifft_ready`` high.
  The ``stalls`` run checks the guard's function under back-pressure, not a
  bound.
* The plan's pipeline table gives 17 cycles from the strobe to the first
  write, while ``latency`` measures 19 (``FIGURE first_element_cycles``), the
  same as before this change. The table was left as it is.

Release 1.1
===========

The mutant check ran on commit ``32e811c``, whose RTL holds the two-lane DFT
engine, with the configuration's two extra benches (the gate probe bench and
the six format 3 lead cases)::

   signoff run signoff/ulrs.toml --only mutants --out build/signoff-mutants

It passed in 286 s. Every run passed with no mutant on, the lead cases
included.

.. list-table::
   :header-rows: 1

   * - Figure
     - Bar
     - Release 1.0 (runs s6 and s7)
     - Release 1.1 (``32e811c``)
   * - Mutants caught, all modules
     - 26 of 30
     - 28 of 30 (93.3%)
     - 27 of 30 (90.0%)
   * - Mutants caught, control logic
     - 14 of 20
     - 17 of 20 (85.0%)
     - 18 of 20 (90.0%), 2 proved equivalent, 1 set aside
   * - Caught by the sign-off bench alone, which binds at a release
     - 26 of 30, 14 of 20
     - 90.0%, 80.0%
     - 86.7% (26 of 30), 85.0% (17 of 20)
   * - Survivors
     -
     - 0, 29, 92, 101, 111
     - 2, 19, 28, 101, 111

Both bars hold by the sign-off bench alone, the first with no mutant to
spare. The gate probe bench again catches the two power-only mutants, 21
and 110, which the sign-off bench cannot see. Mutants 90 and 94 were proved
equivalent and 98 was set aside. Survivors 0 and 92 of release 1.0 lay in
the old sequencer, which release 1.1 replaced.

.. list-table::
   :header-rows: 1
   :widths: 6 30 64

   * - No.
     - Place and change
     - Cause
   * - 2
     - ``dft_sequencer.sv:326``, ``ahead_high_exists`` as
       ``{chunk, 1'b0} + 2 < quads``
     - The chunk before a closing half chunk also fetches ahead the x0 of a
       quad B that does not exist. For every size, that sample lies in the
       word of quad A's x0, which is read anyway, and the half chunk never
       reads the quad B register. No test can catch it (probe below).
   * - 19
     - ``dft_lane.sv:178``, lane 1's radix-2 partner (Q) clipped to -32752
       instead of -32768
     - No modulated job reaches a limit (bound below). The new butterfly
       lane unit bench catches it, but the mutant check runs only benches of
       the top.
   * - 28
     - ``re_mapper.sv:525``, the fetch no longer prefers the context being
       swept
     - As mutant 29 of release 1.0 (Survivors).
   * - 101
     - ``map_build.sv:370``, ``map_refused`` loaded except in ``FINISH``
     - As in release 1.0.
   * - 111
     - ``cfg_port.sv:81``, ``reg_addr`` loaded in every cycle
     - As in release 1.0.

We probed the two DFT survivors outside the repository:

* Mutant 2 was written by hand into a copy of ``dft_sequencer.sv``. In the
  DFT unit bench (seeds 1 and 2, 60 jobs in three passes and eight resets)
  every engine port and the buffer's read and write port equal the
  unchanged design's in every cycle, while ``load_high`` and
  ``next_high_held`` differ in 332 cycles of seed 1. The sequencer's only
  inputs after reset are the start pulse and ``nprb``, and all five sizes
  with an odd quad count (12, 36, 60, 108 and 180 points) ran.
* For mutant 19, the model's twiddle table bounds the magnitude of every
  stage output of a modulated job, starting from the magnitude of the QPSK
  sample (23170, 23170), which every modulated sample has, and adding the
  rounding of each stage. The bound is at most
  32766.04 at every stage of the twelve sizes, so no part reaches -32768 or
  32767. The largest part in 3,600 random QPSK jobs was 27,964.

The butterfly lane unit bench (``tests/unit/run.sh dft_lane``) drives the
lane with full-scale operands and checks every result and radix-2 partner
against the model's stage sum, 2,605 outputs a seed. It requires each of
the four output parts to be expected at both limits at least once. Its
check was seen to fail on a copy of the lane with mutant 19 written in, and
on vectors written with ``--corrupt``::

   MISMATCH step 4 (twiddle 4, scale 262144, operands 7fff800080008000): got 9d5f 139f e2a4 8010, expected 9d5f 139f e2a4 8000
   dft_lane: 2605 outputs checked, 51 of them with a part at a limit, 7 mismatches
   BENCH FAIL

Not checked
-----------

* The coverage check ran once on ``32e811c`` (``--only coverage --out
  build/signoff-coverage``) and passed with 2101 of 2101 lines and 886 of 887
  branches. It did not list the lane's clip arms. The one hole is the else
  arm of ``dft_sequencer.sv:530``, an on-demand x0 fetch for quad A whose
  quad B lies in another word. A probe in the DFT unit bench (seeds 1 and
  2, all twelve sizes) saw 673 on-demand x0 fetches in radix-3 and radix-5
  stages and none of this kind. The sequencer reads only its start pulse
  and ``nprb``, so the arm is most likely never taken. We added no exclusion
  and no proof.
* No equivalence proof was run for mutant 2, and the sign-off command's own
  attempt left it undecided. Its cause rests on the probe and on reading the
  sequencer.
* The lane unit bench does not run in CI, as no unit bench does.
