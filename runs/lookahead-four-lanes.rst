====================
Four-lane look-ahead
====================

Review point F3 asked for the limit that sustained traffic puts on the
look-ahead at four lanes. We derived the steps from the RTL of ``desc_queue``,
``uci_queue``, ``dft_engine``, ``re_mapper`` and ``bank_ctrl`` and measured
them on the RTL of commit ``e69889d``. The interface specification (section
Symbol strobe, Back-to-back port-symbols) gives the result. This record has
the runs behind it, which were made outside the repository.

Runs
====

The testbench's ``workload`` run was built at 2, 3 and 4 lanes with
Verilator 5.046, together with a probe bound into ``ulrs_top`` that printed
the cycle of each retirement, decode, transform start and done, priming and
release, the first and last word issued and every ``LATE``. The cases were
written by the case generator's own classes into a scratch folder: three
symbols of four port-symbols, each port-symbol with one 180 or 192-point
format 3 QPSK job, and in some cases refused format 3 jobs (``nprb`` 31, 12
beats) and refused format 4 jobs (``nprb`` 2, one beat) ahead of it at
``REFUSED_BEATS`` = 1, or a format 2 job of 2 beats ahead of it at 0. None of
these cases is in ``tests/cases``.

Lines of the probe for one port-symbol at four lanes, 180 points, four
refused 12-beat jobs ahead (cycles of the probe's counter)::

   EV 6569 retire 0
   EV 6570 decode 0 kind 6 take 0 last 0
   EV 6571 decode 0 kind 6 take 0 last 0
   EV 6572 decode 0 kind 6 take 0 last 0
   EV 6573 decode 0 kind 6 take 0 last 0
   EV 6574 decode 0 kind 6 take 1 last 1
   EV 6627 dft_decide 0
   EV 7217 dft_done 0
   EV 7218 prime_decide 0
   EV 7225 prime_done 0
   EV 7227 release 0
   EV 7371 last_issue 1
   EV 7372 first_issue 0 word 0

The 54 beats were taken in cycles 6573 to 6626.

The window from retirement to the first word issued back to back was 803
cycles at four lanes, 1076 at three and 1622 at two in every port-symbol that
followed another, which is ``2T - H - c(818)`` at each count. Priming took 7
cycles in 263 of the 304 primes of these runs and 8 in the rest.

.. list-table::
   :header-rows: 1

   * - Case, four lanes
     - Transform start after retirement
     - Transform
     - Slack to the back-to-back issue
   * - 192 points, ``REFUSED_BEATS`` = 0
     - 6
     - 510
     - 276
   * - 180 points, ``REFUSED_BEATS`` = 0
     - 6
     - 590
     - 196
   * - 180 points behind a 2-beat format 2 job, buffer full
     - 12
     - 590
     - 189
   * - 192 points, four refused 12-beat jobs ahead
     - 58
     - 510
     - 224
   * - 180 points, four refused 12-beat jobs ahead
     - 58
     - 590
     - 144

Every interval between port-symbols that followed one another was 819 cycles
in these runs. The limit was then found by adding one-beat refused jobs:

.. list-table::
   :header-rows: 1

   * - Job, ``B``
     - Intervals back to back
     - ``LATE``
   * - 180 points, 198
     - all 819
     - no
   * - 180 points, 199
     - 819 and 820, every second one longer
     - no
   * - 180 points, 200
     - 819 and 821
     - no
   * - 180 points, 201 to 204
     - 819 and 822 to 825
     - yes
   * - 192 points, 278
     - all 819
     - no
   * - 192 points, 279
     - 819 and 820
     - no

The ``symbol_cycles`` figure of the workload run stayed 819 in every one of
these runs, because it is the median interval, and the run passed with
``LATE`` set, because its rules do not fail on ``LATE``. The F3 case in the
case set must therefore check every interval.

The leads at four lanes were measured with a copy of the testbench whose
``LEAD_DFT`` and ``LEAD_DESC`` were read from plusargs, halving the interval
until the least passing lead was found. Every ``latency`` run at four lanes
also reports that the bench states its bank guard bound for two lanes only
(review point F2), and that error was set aside in this search. The DFT unit
bench (``tests/unit/run.sh dft_engine``) gave 588 and 508 cycles for the 180
and 192-point jobs at four lanes in its free pass, 734 and 545 at three and
916 and 665 at two, in both seeds, 2 cycles under the block's figures.

Sweep head check seen to fail
=============================

The check "sweep head waits for its next word" in ``re_mapper`` had not been
seen to fail. Three faulty copies of ``re_mapper.sv`` were built at four lanes
with the testbench and run on ``workload``, ``stalls`` and two of the cases
above:

* The priming set takes the map port ahead of the swept set. The check did
  not fire, as the interface specification expects (a preparation has at most
  three reads outstanding against four cycles in hand).
* The map buffer holds two words instead of three. The check did not fire,
  since that leaves no cycle in hand but none short either.
* Both faults together. The check fired in ``workload`` and ``stalls``, right
  after a prime of the other set::

     EV 8778 prime_done 1
     EV 8779 HEAD_GAP
     [6497000] %Error: re_mapper.sv:1065: Assertion failed in ulrs_tb.dut.u_re_mapper: re_mapper: sweep head waits for its next word

Three lanes
===========

The testbench was built at three lanes and every run of the four-lane
sign-off bench was run on it, seeds 1 and 2 for ``workload``, ``stalls`` and
``kinds``. Every beat matched the model in every run. The ``latency`` runs and
the lead cases fail only on the two-lane bank guard statement (F2). The
``refused_resets`` run fails at three and four lanes, seed 1, with ``ready
outputs not high 8 cycles after the compute reset``: a write of ``CONTROL``
from the setup, pending at the configuration port through the reset, is done
6 cycles after the reset ends, and ``uci_ready`` then falls as the
specification says it must. It passes at two lanes and with seeds 2 and 3 at
three lanes. The check of the bench, not the block, was at fault, and the
testbench now lets ``uci_ready`` fall once ``CONTROL`` is written back. These
runs read the bench before that change.

Not checked
===========

* The look-ahead limit at two and three lanes was derived, not measured at
  the limit.
* The format 2 lead of 16 cycles was not measured at four lanes.
* The pause ``P`` of a format 2 sweep was never seen to meet the modulation
  in these runs.
