========================
Late start at four lanes
========================

The interface specification said that a later port-symbol whose last UCI beat
comes less than 27 cycles before the last write of the sweep before it starts
a cycle late for each cycle of lead missing, down to a lead of 12, and up to 6
cycles later than that below it, without saying when. We derived the start
from the RTL of ``desc_queue``, ``uci_queue``, ``re_mapper`` and ``bank_ctrl``
at commit ``6d343d0`` (RTL of the freeze, ``4f13710``), wrote it into the
specification (section Symbol strobe, Late start at four lanes) and checked
it with a bench of its own.

Cause
=====

The beat taken at edge ``a`` is counted in ``uci_received`` at edge ``a + 1``,
the set is ready and the prime is decided in cycle ``a + 1``, and the mapper
starts the preparation in cycle ``a + 2``. From there the regular path is
three map reads (cycles ``a + 3`` to ``a + 5``), primed in ``a + 7``, released
in ``a + 10`` and the first word issued in ``a + 11``, which is the rule of 27
cycles (``a + 11`` against the issue 16 cycles before the last write edge).

The start word is chosen in cycle ``a + 2``. If the readout of the sweep
before has not yet issued word 818 (``r >= a + 2``), the set is prepared for
word 0. If the readout then drains before the first word is issued
(``r <= a + 10``), ``zero_block`` holds the head, and ``ctx_restart`` prepares
the set again from ``w0`` once ``read_drained`` is high and no map read of the
first preparation is in flight. From the restart the queue needs 6 cycles to
issue. At ``r = a + 3`` only one map word has come back when the restart
clears the buffer, so the set is primed only by the second preparation, and
its release (4 cycles after it is primed) is the later term. At ``r = a + 2``
no read was issued and the restart comes at once, which is why that row is
earlier than the one below it.

Bench
=====

``late_start_tb`` drives the block through its ports only. The case
``late_start`` has 29 symbols of two port-symbols, A (one Gold-sequence job)
and B (a Gold-sequence job at PRB 100 and a one-beat format 2 job, so that
``w0`` is 300 and a start at ``w0`` shows in the beats). A starts from word 0
in the first 18 symbols, from 816 in the next 7 and from 813 in the last 4, so
its readout drains 0, 3 or 6 cycles after its last write edge. Each symbol is
sent on an idle block, A is strobed ``LEAD_DESC`` after the last descriptor,
and B's beat is taken at exactly its lead, 27 down to -5 cycles. The bench
checks every beat against the model, A's word 0 on the schedule, B's word 0
in the cycle that the table gives from ``a`` and A's last beat, and
``LATE_COUNT``.

The run is the new extra bench of the four-lane sign-off configuration
(section LATE START BENCH), built with Verilator 5.046 on commit ``0bd4bc7``.
Some lines of its log::

   symbol 4: lead 11, readout's word 818 in cycle a+11, first word 0 expected in cycle a+11, word 0 offered in cycle 11035, expected 11035
   symbol 5: lead 10, readout's word 818 in cycle a+10, first word 300 expected in cycle a+17, word 0 offered in cycle 13691, expected 13691
   symbol 12: lead 3, readout's word 818 in cycle a+3, first word 300 expected in cycle a+15, word 0 offered in cycle 32312, expected 32312
   symbol 23: lead 0, readout's word 818 in cycle a+3, first word 300 expected in cycle a+15, word 0 offered in cycle 60547, expected 60547
   LATE_COUNT 27, 27 symbols late by the handover rule
   BENCH PASS

The leads give ``r - a`` through the readout's drain after the last write
edge (0, 3 or 6 cycles, in parentheses). Before this change the
specification gave the last row only, and for every other row a start up to
6 cycles after ``a + 11`` that it did not pin down.

.. list-table::
   :header-rows: 1

   * - ``r - a``
     - Leads run
     - First word issued
     - Start word
   * - 1 or less
     - 1, 0, -1, -4 (0) and -5 (6)
     - ``a + 11``
     - 300
   * - 2
     - 2 (0), -1 (3), -4 (6)
     - ``a + 12``
     - 300
   * - 3
     - 3 (0), 0 (3)
     - ``a + 15``
     - 300
   * - 4
     - 4 (0), 1 (3)
     - ``a + 13``
     - 300
   * - 5 to 7
     - 5, 6, 7 (0), 3 (3)
     - ``a + 14``
     - 300
   * - 8 to 10
     - 8, 9, 10 (0), 7 (3), 4 (6)
     - ``r + 7``
     - 300
   * - 11 or more
     - 11, 12, 13, 26, 27 (0), 8, 9 (3), 5 (6)
     - ``a + 11``, back to back at 27
     - 0

Every port-symbol below a lead of 25 was counted by ``LATE_COUNT``, and the
two at 27 and 26 were not. Every beat matched the model.

Check seen to fail
==================

A copy of the bench with the row ``r = a + 3`` written one cycle early
(``a + 14``) was built and run once on the same RTL. It failed on the two
symbols of that row::

   ERROR at 24516.940 ns: symbol 12: word 0 of the second port-symbol offered in cycle 32312, expected 32311 (lead 3)
   ERROR at 45410.840 ns: symbol 23: word 0 of the second port-symbol offered in cycle 60547, expected 60546 (lead 0)
   BENCH FAIL

Sign-off checks
===============

With both new extra benches in the configuration of commit ``f4836d3``,
``signoff run signoff/ulrs_l4.toml --only coverage`` passed with 99.55% of
lines and 99.47% of branches over all benches (99.4% and 99.2% by the main
bench alone), both new benches passing inside it, and ``--only mutants``
passed with 90.0% of all and 85.0% of control mutants by the main bench.
The survivors are still 2, 28, 100 and 104. Survivor 104, the start flag of
a set prepared for word 0, is not caught by this bench either, although most
rows of the table restart a preparation. It was not analysed further here.

Not checked
===========

* Two and three lanes. The bench stops on a PARAMS that is not four lanes,
  and the specification keeps the lead of 12 at two lanes as it was.
* A port-symbol whose last input is a descriptor, a format 3 or 4 beat, or a
  beat that waits for ``uci_ready``, and a start under IFFT back-pressure.
* Readout lags other than 0, 3 and 6 cycles, and a B whose ``w0`` is not 300.
  The rows depend on ``r - a`` alone in the RTL, and the runs cover every row.
* The bench runs on the RTL only, as every extra bench does, and not at a
  release.
