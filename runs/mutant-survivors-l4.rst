===========================
Four-lane mutant survivors
===========================

Sign-off run s15 (commit ``246f5e8``) left four mutants of its draw alive at four lanes. We wrote a
case and a testbench that catch 104 at the ports, showed why 28 cannot reach them, and ran the
equivalence checker on 2 and 100. The RTL is frozen, so each mutant was written by hand into a copy
of its RTL file in the build folder, and none of these copies is committed.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Place
     - Change
     - Outcome
   * - 2
     - ``dft_sequencer``, ``ahead_high_exists``
     - ``{chunk, 1'b0} + 6'd3`` becomes ``+ 6'd2``
     - no answer from the equivalence checker in 40 minutes, stays open
   * - 28
     - ``re_mapper``, map fetch
     - ``order_count != 2'd0`` stuck at 0
     - no port-level test, stays listed
   * - 100
     - ``map_build``, ``map_refused``
     - ``phase == FINISH`` inverted for ``map_refused``
     - no answer from the equivalence checker in 40 minutes, stays open
   * - 104
     - ``re_mapper``, ``g_context[1]``
     - ``start_here`` inverted as the condition of the ``ctx_started`` branch
     - caught by the ``lookahead`` run of the look-ahead testbench

Mutant 104
==========

With the start branch inverted, ``ctx_started[1]`` stays low, so set 1 still counts as prepared for
word 0 after its sweep has started. When the readout then drains while no set is primed, set 1 is
prepared again from ``w0`` although nothing waits in it, and its three map reads take the port
ahead of set 0 (``fetch_set`` follows ``fetch_want[1]`` while no set is primed). A priming of set 0
that starts in the cycles after the drain is therefore primed up to three cycles late. The next
prime of set 1 then finds its fetch counter non-zero, which the RTL assertion "prime of a context
in use" reports. The ``+late_leads`` priming run reaches this, but only with late port-symbols, whose
start near a drained readout the interface specification leaves open.

The look-ahead limit gives an exact start there. Port-symbol ``k + 2`` with ``B + X + P`` over the
limit starts ``s`` cycles late (interface specification, Back-to-back port-symbols), and with ``B``
of 224 to 226 its priming starts just after the readout of ``k + 1`` has drained. The ``lookahead``
case puts three such port-symbols behind refused jobs at ``REFUSED_BEATS`` = 1, each on port 0 so
that ``k + 1`` is in set 1, and two more at the limit itself. The main testbench fails a sustained
run on any ``LATE``, so a new testbench runs the case (Top-level testbench, Look-ahead bench). The
intervals between ``ifft_last`` beats, with ``X`` = 590 for the 180-point job:

.. list-table::
   :header-rows: 1

   * - Port-symbol
     - ``B``
     - ``s`` by the limit
     - Interval expected
     - RTL
     - Mutant 104
     - Mutant 28
   * - 3
     - 198
     - 0
     - 819
     - 819
     - 819
     - 819
   * - 5
     - 199
     - 1
     - 820
     - 820
     - 820
     - 820
   * - 8
     - 224
     - 26
     - 845
     - 845
     - 848
     - 845
   * - 10
     - 225
     - 27
     - 846
     - 846
     - 848
     - 846
   * - 12
     - 226
     - 28
     - 847
     - 847
     - 848
     - 847

Every other interval was 819 in all three, every beat matched the model and ``LATE_COUNT`` read 3.
The run takes 14,217 cycles (0.19 s in Verilator). The same bench on the RTL built by the simulator,
four-state and with the RTL assertions on, passed with the same intervals. On the mutant the
simulator reported the RTL assertion three times, and the bench failed::

   ERROR at 10418.460 ns: port-symbol 8 ends 848 cycles after the one before it, the look-ahead limit gives 845
   ERROR at 10418.460 ns: port-symbol 10 ends 848 cycles after the one before it, the look-ahead limit gives 846
   ERROR at 10418.460 ns: port-symbol 12 ends 848 cycles after the one before it, the look-ahead limit gives 847
   BENCH FAIL

and the Verilator build with assertions off (as the mutant check runs) failed on the same three
intervals. The sign-off configuration runs the bench as an extra bench, so it counts for the
coverage and mutant checks and not at a release (see Sign-off runs).

The rule near a drained readout
===============================

Scratch runs of the same structure with ``B`` from 214 to 230, on a copy of the main testbench under
the workload rules, which print every interval off the schedule, found that the RTL does not keep
the rule where the priming of ``k + 2`` straddles the drain (intervals in cycles):

.. list-table::
   :header-rows: 1

   * - ``B``
     - 214
     - 215
     - 216
     - 217
     - 218
     - 219
     - 220
     - 221
     - 222
     - 223
     - 224 to 230
   * - Rule
     - 835
     - 836
     - 837
     - 838
     - 839
     - 840
     - 841
     - 842
     - 843
     - 844
     - 845 to 851
   * - RTL
     - 835
     - 842
     - 842
     - 842
     - 842
     - 843
     - 844
     - 844
     - 847
     - 845
     - 845 to 851
   * - Mutant 104
     - 835
     - 842
     - 842
     - 842
     - 842
     - 843
     - 844
     - 844
     - 848
     - 848
     - 848, 848, 848, then as the RTL

From ``B`` = 215 to 223 the RTL starts up to 6 cycles later than the rule, as the interface
specification already states for later port-symbols near a drained readout (section Symbol strobe),
and the Back-to-back section does not say so. The case keeps to ``B`` of 224 to 226, where the RTL
meets the rule exactly. The disagreement is listed here and was not turned into a failing run.

Mutant 28
=========

The mutant and the RTL differ only in a cycle in which set 0 is the oldest primed set
(``order_count`` non-zero, ``feed_set`` 0) and both sets want a map read. The RTL gives the read to
set 0, the mutant to set 1. Neither of the two effects reaches the ports under the rules of the
interface specification:

* Set 0's read waits. Set 1 wants a read only while it holds and awaits fewer than three map words
  (``MAP_AHEAD``), so it takes at most three reads in a row. The interface specification (section
  Sweep and readout timing) gives the swept set four cycles in hand at four lanes and states that a
  read which waits for a whole preparation is still taken in time, so the sweep never waits for the
  map. The RTL assertion "sweep head waits for its next word" did not fire on the mutant in the runs
  below that had assertions on: the ``lookahead`` run, ``workload``, ``stalls``, ``latency``,
  ``handover`` and ``kinds``, and six of the rotated runs.
* Set 1 is primed a cycle earlier where its priming meets a read of set 0 (7 cycles in place of the
  specification's 8). Set 1 is swept after set 0, so where set 0 is primed and waits for its release,
  set 1 cannot start before the whole sweep of set 0. Set 0 wants reads only until its last map word
  is read. A sweep from word 0 (every sweep that starts while a readout runs) reads map word 204 in
  the cycle after the feed frees map word 201, and its last word is issued at least 12 cycles later,
  after 11 more words and the two stages of the word queue and the head. A priming that met that read
  had started by then and, by the specification's table, can issue its first word within 11 cycles,
  so the port-symbol in set 1 is ready before its turn and starts in the same cycle either way. This
  is also why the limit is 788 at ``B`` = 198: the priming of ``k + 2`` there meets no map read, and
  the mutant gave 819 and 820 at ``B`` = 198 and 199, as the RTL.

A rotated sweep, which starts only after the readout has drained, can end two cycles after its last
read when its last map word holds one word, but its readout lag of ``819 - u`` cycles (at least 6)
then holds the next port-symbol's beats. This case was run, not proved: a first sweep from word 813
(last map word of one word) followed by later port-symbols held back to leads of 0 to 40 cycles, in
steps of one, gave the same output from the mutant as from the RTL in every run, under the priming
rules on a scratch copy of the main testbench. Those runs fail the priming run's own checks on the
RTL too, because that run derives each start from a first sweep at word 0. Mutant 28 therefore stays
a survivor.

Mutants 2 and 100
=================

Each mutated copy was synthesized with the project's synthesis script and proved against the
reference of the unchanged RTL at four lanes, with the settings of the equivalence target (clocks
``clk`` and ``cfg_clk``, both resets for 32 cycles, ``scan_en`` held at 0, ``scan_out`` removed),
the hints of its own synthesis run, a wall budget of 2,400 s and no more than three threads. As a
control, the s15 synthesized netlist of the unchanged RTL was proved against the same reference:
the checker found it equivalent in 103 s with two threads. The checker's own lines for the three
proofs are in the tool notes (Tools, Log excerpts).

Mutant 100 changes an output of ``map_build`` in every cycle outside ``FINISH``, which
``desc_queue`` reads only with ``map_done``, so a unit-level proof cannot hold and the whole design
was proved. After 2,335 s with three threads the checker gave no answer (inconclusive, its search
for a relation between the registers out of budget). The one point that it found to differ with
registers paired was the data input of ``u_map_build.map_refused``, as the mutant intends, and 870
registers were left without a partner. Mutant 100 stays open.

Mutant 2 makes an extra read of the DFT buffer, so the buffer macro's pins differ and a proof with
the macro as a box must find that difference. The buffer model (``fakeram7_64x256``) was therefore
built into both designs as registers, in a scratch copy of the synthesis script with a memory limit
above the model's 16,384 bits, and the whole design was proved, since the buffer's read data
reaches the sweep port only when the sweep reads a buffer that no transform owns. The DFT unit bench
at four lanes, seeds 1 and 2, gave the mutant the same cycle counts as the RTL for every one of its
60 jobs a seed (588 cycles at 180 points, 508 at 192), and passed.

The proof ran for 2,403 s with two threads (peak 11.8 GB) and gave no answer (inconclusive, its
wall budget used up). Mutant 2 stays open as well. A proof with the buffer as a box was not run,
because the extra read changes the macro's pins and such a proof can only report that difference.

Sign-off runs
=============

Both runs were made in this clone on the commit that added the look-ahead bench, ``-j 1`` for the
first and ``-j 2`` for the second:

.. code-block:: text

   signoff run signoff/ulrs_l4.toml --only lock,design,bench --out build/so-bench
   PASS  lock         3 of 3 items passed, 0 s
   PASS  design       14 of 14 items passed, 6 s
   PASS  bench        16 of 16 items passed, 63 s

   signoff run signoff/ulrs_l4.toml --only coverage,mutants --out build/so-mut
   PASS  coverage     3 of 3 items passed, 960 s
   PASS  mutants      2 of 2 items passed, 2037 s

The first try of the second run stopped when the disk filled for a while (``No space left on
device`` while the mutant check built its benches) and was made again. Against s15:

.. list-table::
   :header-rows: 1

   * - Figure
     - s15
     - This run
   * - Lines covered
     - 99.371% (2,210 of 2,224)
     - 99.55% (2,214 of 2,224)
   * - Branches covered
     - 99.16% (944 of 952)
     - 99.475% (947 of 952)
   * - Mutants caught, all modules
     - 93.333% (28 of 30)
     - 93.333% (28 of 30)
   * - Mutants caught, control logic
     - 90% (18 of 20, 1 proved equivalent, 1 set aside)
     - 95% (19 of 20, 1 proved equivalent, 1 set aside)
   * - Survivors
     - 2, 28, 100, 104
     - 2, 28, 100

The draw did not move. Mutant 104 is caught by ``lookahead_tb.seed=1,case=lookahead``, with the
three intervals of 848 cycles above. By the design's own bench alone, which is what binds at a
release, the scores stay 90.0% and 85.0%, and lines and branches 99.4% and 99.2%.

Not checked
===========

* The rotated-sweep part of the argument for mutant 28 rests on runs, not on a proof.
* The Back-to-back rule of the interface specification is not met near a drained readout (see The
  rule near a drained readout), and no run holds the RTL to it there.
* The look-ahead bench runs as an extra bench, so a release does not count it: the design description
  already holds the twelve runs that the sign-off bench takes, and all of them are runs of the main
  testbench.
* The mutated copies and the proof jobs were made by hand in the build folder, and no make target
  repeats them.
