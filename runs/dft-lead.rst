=====================================
Format 3 leads and the DFT unit bench
=====================================

Release 1.1 changes the DFT engine alone, and the locked testbench and cases
must pass on it as they are. We added two things that measure the engine
against ``LEAD_DFT`` = 1024 and ran both on the release 1.0 RTL, so that the
new engine has figures to be compared with.

* Six case folders run under the ``latency`` rules through ``+case``. Four
  hold one QPSK format 3 job of 180, 192, 96 or 120 points alone in its
  symbol, and two hold 180 then 192 and 192 then 180 points in consecutive
  port-symbols. The strobe is sampled exactly ``LEAD_DFT`` after the last UCI
  beat of the first job. Each case also has a symbol of three port-symbols,
  because every ``latency`` run prints the bank guard figure.
* A pass of the DFT unit bench in which stream B is refused for exactly 8
  consecutive cycles once a job, during modulation, beside the free pass and
  the pass with 70% random refusals. The vectors have ten more random QPSK
  jobs at each of 96 and 192 points.

Release 1.0
===========

The unit bench columns are the worst start-to-done cycles of
``tests/unit/run.sh dft_engine`` on commit ``b874daf``, the larger of seeds 1
and 2 (the free figures are the same for both). The lead column
is the smallest ``LEAD_DFT`` at which the case passes, found with a scratch
copy of the testbench that reads the lead from a plusarg, on commit
``d15d317``. One cycle less fails with ``LATE``.

.. list-table::
   :header-rows: 1

   * - Points
     - Free
     - With the 8-cycle hold
     - Random refusals
     - Lead needed
     - Left of 1024
   * - 96
     - 387
     - 395
     - 402
     - 402
     - 622
   * - 120
     - 503
     - 511
     - 513
     - 517
     - 507
   * - 180
     - 818
     - 826
     - 835
     - 831
     - 193
   * - 192
     - 853
     - 861
     - 880
     - 866
     - 158

The pairs need the lead of their first job (831 for 180 then 192, 866 for
192 then 180). The locked ``latency`` case also needs 866, as the design plan
states. With the lead at 1024 all six cases pass in the coverage check of
``signoff run signoff/ulrs.toml --only design,bench,coverage`` on commit
``789ed50``, with the first element at 19 cycles, the port-symbol at 1655 and
a bank guard hold of 0. The lines of one run::

   latency: symbol 0 first word 9 strobe 1291 first offer 2934 last beat 3761 first element 19 whole 1655
   FIGURE bank_guard_hold_cycles 0
   BENCH PASS

Every unit bench job matched the model in all three passes and after the
eight resets. The hold adds 2 to 8 cycles to a job.

Release 1.1
===========

We repeated both measurements on commit ``32e811c``, whose RTL is the two-lane
engine of ``e119e48``. The scratch testbench and the search were the same as
for release 1.0. At each figure below the case passes, one cycle less fails
with ``LATE``, and the leads 1, 2, 3, 5, 10, 20 and 50 cycles above the figure
and 1024 itself all pass. The release 1.0 unit bench figures were taken again
on ``bfc4bdc`` with the same bench and vectors, and they match the table
above.

.. list-table::
   :header-rows: 1

   * - Points
     - Release
     - Free
     - With the 8-cycle hold
     - Random refusals
     - Lead needed
     - Left of 1024
   * - 96
     - 1.0
     - 387
     - 395
     - 402
     - 402
     - 622
   * -
     - 1.1
     - 341
     - 349
     - 351
     - 356
     - 668
   * - 120
     - 1.0
     - 503
     - 511
     - 513
     - 517
     - 507
   * -
     - 1.1
     - 544
     - 550
     - 558
     - 558
     - 466
   * - 180
     - 1.0
     - 818
     - 826
     - 835
     - 831
     - 193
   * -
     - 1.1
     - 909
     - 917
     - 916
     - 922
     - 102
   * - 192
     - 1.0
     - 853
     - 861
     - 880
     - 866
     - 158
   * -
     - 1.1
     - 672
     - 680
     - 693
     - 685
     - 339

The 180-point job is now the longest and sets the margin, 102 cycles (10%)
of ``LEAD_DFT``. The latency rules never overlap a sweep with a look-ahead, so
the 922 cycles hold no format 2 pause. In the unit bench the 8-cycle hold adds
6 to 8 cycles to a 180-point job, so a job paused once by a sweep needs about
930 and keeps about 94. The design plan estimated 964 cycles with release 1.0
overheads and 1,002 with a step held at every write, and both counted the
pause. The paused figure lies 34 cycles under the lower estimate. We have
no trace that splits the 909 cycles into steps, held steps and drains.

The pairs again need the lead of their first job (922 for 180 then 192, 685
for 192 then 180). The locked ``latency`` case also needs 685, down from 866.
With the lead at 1024 all six cases pass with the first element at 19
cycles, the port-symbol at 1655 and a bank guard hold of 0, in the scratch
testbench and in the runs without a mutant of the mutants check on
``32e811c`` (verification record, section Release 1.1).

The unit bench gives the cycles from start to done at every size. Jobs is the
number of jobs of that size in each pass, and the two seeds draw the same
sizes. The free figures are the same for both seeds, and the others are the
larger of the two.

.. list-table::
   :header-rows: 1

   * - Points
     - Jobs
     - Free, 1.0
     - Free, 1.1
     - With the hold, 1.1
     - Random refusals, 1.1
   * - 12 (format 3)
     - 2
     - 46
     - 66
     - 74
     - 73
   * - 12 (format 4)
     - 16
     - 46
     - 66
     - 74
     - 79
   * - 24
     - 2
     - 88
     - 105
     - 113
     - 108
   * - 36
     - 2
     - 132
     - 156
     - 164
     - 171
   * - 48
     - 2
     - 179
     - 184
     - 192
     - 196
   * - 60
     - 2
     - 237
     - 281
     - 289
     - 296
   * - 72
     - 2
     - 270
     - 283
     - 291
     - 289
   * - 96
     - 12
     - 387
     - 341
     - 349
     - 351
   * - 108
     - 2
     - 443
     - 473
     - 481
     - 480
   * - 120
     - 2
     - 503
     - 544
     - 550
     - 558
   * - 144
     - 2
     - 592
     - 569
     - 577
     - 587
   * - 180
     - 2
     - 818
     - 909
     - 917
     - 916
   * - 192
     - 12
     - 853
     - 672
     - 680
     - 693

Both seeds passed, and all 60 jobs matched the model in the three passes and
after the eight resets::

   DFT_CYCLES_WORST format 3 points 180 nprb 15 free 909 pause 917
   dft_engine: 60 jobs match in 3 passes (free, pause, stalls), and 8 after resets
   BENCH PASS

Only the 96, 144 and 192-point jobs are faster than in release 1.0 (192
points by 181 cycles), because their many radix-2 butterflies take one
shared product each. The sizes with a radix-5 stage lose the most, since
each of their outputs takes four steps on one of two lanes instead of five
steps on one of four.

At the RTL freeze
=================

The register trim (commit ``a042c54``) and the word addresses in registers
(``a11dc85``) changed the schedule's timing, so both measurements were made
again on ``a11dc85``, the RTL freeze of release 1.1, with the same scratch
testbench and the same unit bench command.

.. list-table::
   :header-rows: 1

   * - Case
     - Free
     - With the 8-cycle hold
     - Random refusals
     - Lead needed
     - Left of 1024
   * - 96 points
     - 335
     - 343
     - 348
     - 350
     - 674
   * - 120 points
     - 533
     - 541
     - 540
     - 547
     - 477
   * - 180 points
     - 916
     - 924
     - 922
     - 929
     - 95
   * - 192 points
     - 665
     - 673
     - 682
     - 678
     - 346
   * - 180 then 192
     -
     -
     -
     - 929
     - 95
   * - 192 then 180
     -
     -
     -
     - 678
     - 346
   * - Locked ``latency`` case
     -
     -
     -
     - 678
     - 346

The results now reach the output banks a cycle earlier, so every size but
180 points got faster by 2 to 8 cycles. The 180-point job got 7 cycles
slower. We have not traced it. The likely cause is that the window in which a
bank's words must be written shrank from six port decisions to five, so more
writes go ahead of a step read in its radix-2 stages. It still sets the margin, 95 cycles (9%) of
``LEAD_DFT``, or about 87 with the 8-cycle hold of one format 2 sweep. Each
lead figure passes, and one cycle less fails with ``LATE``.

Checks seen to fail
===================

* The scratch testbench with the lead one cycle below the figure above, for
  each case (release 1.0)::

     ERROR at 7004.630 ns: symbol 1 was late although every lead was kept (STATUS 00000004, LATE_COUNT 1)

* The same on ``32e811c``, for each of the six cases and the locked
  ``latency`` case, here the 180-point case at 921::

     ERROR at 7272.630 ns: symbol 1 was late although every lead was kept (STATUS 00000004, LATE_COUNT 1)

* A copy of ``dft192_lead`` with one bit of an expected beat changed::

     ERROR at 2183.740 ns: test latency beat 315 (expect line 316): got port 0 symbol 0 last 0 data f146fd5534bd01160039e21a0d62ee9b, expected port 0 symbol 0 last 0 data f146fd5534bd01160039e23a0d62ee9b

* The unit bench on vectors written with ``--corrupt`` (one mismatch a pass),
  on both engines with the same line::

     MISMATCH case 0 sample 7: got fe2dfdd7, expected fe2dfdf7

* The unit bench on a copy of the modulator whose stream B request falls
  every second cycle::

     MISMATCH case 5: stream B held a request for 4 cycles, not 8

Not checked
===========

* The sign-off design check takes at most twelve bench runs, and
  ``design.json`` has twelve, so the six new runs stand in the sign-off
  configuration as an extra bench. The coverage and mutant checks run them on
  the RTL. The bench check, the netlist runs and a release do not.
* The testbench cannot see when the second job of a pair is primed, so its
  margin is not measured. It passes whenever it is primed before the sweep of
  the first job ends.
* The unit bench holds stream B for 8 cycles in one piece. A format 2 sweep
  takes the same cycles one at a time, which no bench reproduces next to a
  look-ahead.
* The release 1.0 engine takes one product for every term, so the added 96
  and 192-point jobs exercise no shared product there. On release 1.1 they
  run the corrected radix-2 pairs at stage sizes 32 and 64.
* On release 1.1 we did not repeat the copy of ``dft192_lead`` with a changed
  beat or the modulator copy with a falling request. Neither the testbench
  nor the modulator changed.
