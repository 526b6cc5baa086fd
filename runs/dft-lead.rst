==================================================
Format 3 leads and the DFT unit bench, release 1.0
==================================================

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

Results
=======

The unit bench columns are the worst start-to-done cycles of
``tests/unit/run.sh dft_engine`` on commit ``797d7a9``, the larger of seeds 1
and 2 (the free figures are the same for both). The lead column
is the smallest ``LEAD_DFT`` at which the case passes, found with a scratch
copy of the testbench that reads the lead from a plusarg, on commit
``5ba9c0b``. One cycle less fails with ``LATE``.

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
``91047b0``, with the first element at 19 cycles, the port-symbol at 1655 and
a bank guard hold of 0. The lines of one run::

   latency: symbol 0 first word 9 strobe 1291 first offer 2934 last beat 3761 first element 19 whole 1655
   FIGURE bank_guard_hold_cycles 0
   BENCH PASS

Every unit bench job matched the model in all three passes and after the
eight resets. The hold adds 2 to 8 cycles to a job.

Checks seen to fail
===================

* The scratch testbench with the lead one cycle below the figure above, for
  each case::

     ERROR at 7004.630 ns: symbol 1 was late although every lead was kept (STATUS 00000004, LATE_COUNT 1)

* A copy of ``dft192_lead`` with one bit of an expected beat changed::

     ERROR at 2183.740 ns: test latency beat 315 (expect line 316): got port 0 symbol 0 last 0 data f146fd5534bd01160039e21a0d62ee9b, expected port 0 symbol 0 last 0 data f146fd5534bd01160039e23a0d62ee9b

* The unit bench on vectors written with ``--corrupt`` (one mismatch a pass)::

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
  and 192-point jobs exercise no shared product here. They are there for the
  two-lane engine of release 1.1.
