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
     - Power only, as the bank unit is clocked while idle.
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
     - Power only, as the map gate stays open.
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
  still count as survivors there.
