==================================
Root gates with both job sets busy
==================================

The design plan gave the timing of the root clock gates only while no
further descriptor arrives, and the workload run's primed wait drew 18.1% of
full-load standard-cell power against 12.9% in its idle segment. We read
``desc_queue``, ``map_build``, ``dft_engine``, ``re_mapper``, ``bank_ctrl``
and the enable registers in ``ulrs_top`` at commit ``6d343d0`` (RTL of the
freeze, ``4f13710``), stated the timing in the plan (section Clock gating),
checked it with a bench of its own and measured the primed wait on a layout
rebuilt from the same commit.

Gates after a set is freed
==========================

A descriptor that arrives while both job sets are busy is taken into the
descriptor FIFO, but decode stage 2 advances only while the set being filled
is not closed. The set of port-symbol ``k`` is freed at edge ``F``, the edge
after the write edge of its sweep's last word, so the waiting port-symbol is
decoded from cycle ``F`` and prepared from there, however early its inputs
were taken. Its map build, source preparation and transform are decided in
the cycle after its ``last_job`` descriptor is decoded, each gate's enable
register adds a cycle, and each gate closes once its engine's busy level
falls. When the other set holds a port-symbol that waits for its own strobe,
these edges fall inside that wait, later than ``LEAD_DFT`` after the last
input.

``busy_gates_tb`` drives the block through its ports, with
``tb/busy_gate_probe.sv`` counting the edges that each root gate passes. K
(one Gold-sequence job) and Q (one ZC job) take the two sets, and X (a ZC, a
short-sequence and a 180-point format 3 job, 6 beats) is sent at once behind
them. K is strobed ``LEAD_DESC`` after its descriptors, Q 64 cycles after
``F + LEAD_DFT`` and X 64 cycles after its own wait begins. The run is the new
extra bench of the four-lane sign-off configuration (section ROOT GATE BENCH
WITH BOTH JOB SETS BUSY), built with Verilator 5.046 on commit ``f4836d3``::

   inputs: last descriptor of K at edge 1369, last input at edge 1379
   X prepared while Q waits: gate_map passed edges 5-248 (counted from edge 2526)
   X prepared while Q waits: gate_seq passed edges 0-1 5-45 596-603 (counted from edge 2526)
   X prepared while Q waits: gate_mod passed edges 0-1 5-595 (counted from edge 2526)
   X prepared while Q waits: gate_dft passed edges 0-1 5-595 (counted from edge 2526)
   X prepared while Q waits: gate_lane passed edges 0-8 596-603 (counted from edge 2526)
   X prepared while Q waits: gate_bank passed edges 0-5 (counted from edge 2526)
   root gates: 1455 edges passed from edge 2538, LEAD_DFT after the last input, to edge 3549
   root gates: all closed in the wait of Q, edges 3550 to 3615
   root gates: all closed in the wait of X, edges 4463 to 4528
   BENCH PASS

.. list-table::
   :header-rows: 1

   * - Gate
     - Edges passed after ``F`` = 2526
     - Cause
   * - ``gate_map``
     - ``F + 5`` to ``F + 248``
     - X's map build, decided in cycle ``F + 3`` and done in ``F + 246``
   * - ``gate_seq``
     - ``F`` to ``F + 1``, ``F + 5`` to ``F + 45``, ``F + 596`` to ``F + 603``
     - end of K's sweep, X's source preparation, X's priming
   * - ``gate_mod``, ``gate_dft``
     - ``F`` to ``F + 1``, ``F + 5`` to ``F + 595``
     - end of K's sweep, X's 180-point transform (done in ``F + 593``)
   * - ``gate_lane``
     - ``F`` to ``F + 8``, ``F + 596`` to ``F + 603``
     - K's lane pipeline, X's priming
   * - ``gate_bank``
     - ``F`` to ``F + 5``
     - K's readout, whose last beat is taken at edge 2530

By the plan as it stood, Q's wait had every gate closed from edge 2538 (8
edges after K's last beat, later than ``LEAD_DFT`` after the last input at
1379), and 1,455 edges were passed after it. The plan now adds the edge
``LEAD_DFT`` after the freeing edge, 3550, and every gate is closed from
there.

Check seen to fail
------------------

A copy of the bench that holds Q's wait to the plan's former rule (closed from
edge 2538, Q strobed 64 cycles later) was built and run once on the same RTL::

   root gates: 0 edges passed from edge 2538, LEAD_DFT after the last input, to edge 2537
   ERROR at 1925.480 ns: no root gate passed an edge later than LEAD_DFT after the last input, so the case no longer prepares X while Q waits
   ERROR at 1925.480 ns: gate_map passed 65 edges in the wait of Q (edges 2538 to 2603)
   ERROR at 1925.480 ns: gate_seq passed 34 edges in the wait of Q (edges 2538 to 2603)
   ERROR at 1925.480 ns: gate_mod passed 65 edges in the wait of Q (edges 2538 to 2603)
   ERROR at 1925.480 ns: gate_dft passed 65 edges in the wait of Q (edges 2538 to 2603)
   BENCH FAIL

Primed wait of the workload run
===============================

The layout was rebuilt with ``make final NUM_CORES=2`` at commit ``6d343d0``,
and the idle-power check was run on its final DEF and SPEF with the command of
``make idle-power`` and ``--keep-dumps`` added. It gave run s15's idle and
busy figures and its 18.1% for the primed wait (standard cells at SS, mW)::

   window              ns  cells mW  leakage    clock  macros mW
   idle       2872-4722       4.273    2.444    1.370     12.581 (estimate)
   busy       5583-9825      33.077    2.722    9.890     49.055 (estimate)
   primed    13888-16108      5.982    3.789    1.520     12.581 (estimate)
   primed wait against full load: 18.1% of standard-cell power
   IDLE POWER PASS: idle 12.9% of full load, standard cells only, limit 15%

The root gates are closed in both windows. The gate probe bench's workload
run on the RTL, with a scratch probe on the six enable registers, had every
enable low through both windows and passed its own check (``root gates: all
closed in the primed wait, edges 18681 to 21770``). Of the 276 clock gates
of the layout netlist, these passed rising edges in the two dumps:

.. list-table::
   :header-rows: 1

   * - Gate
     - Registers behind it
     - Idle, 2,500 cycles
     - Primed, 3,000 cycles
   * - two inferred gates
     - ``u_desc_queue.desc_data_in``, 60 and 59
     - 0
     - 3,001 each
   * - one inferred gate
     - ``u_cfg_port.read_data`` (32) and ``ack_level``
     - 2,500
     - 3,001
   * - the six root gates and the other 267
     -
     - 0
     - 0

The scheduler input register loads on ``desc_valid`` alone. In the primed
wait both sets hold the held symbol's first two port-symbols, primed, its
later descriptors fill the FIFO, and the bench keeps the next one offered, so
``desc_valid`` was high and ``desc_ready`` low in all 3,000 cycles of the RTL
run's window, against none of the idle segment's. The ``cfg_port`` gate loads
zeros into ``read_data`` whenever no request is pending, so it never closes,
in either window.

Per-instance power of the two dumps, from the same layout, splits the
1.709 mW between the windows as follows:

.. list-table::
   :header-rows: 1

   * - Part
     - Primed less idle (mW)
   * - ``desc_data_in``, 119 flops
     - +0.160
   * - its two inferred gates
     - +0.011
   * - the 26 clock buffers below them
     - +0.140
   * - other flops (``uci_queue`` +0.037), internal power
     - +0.053
   * - leakage of combinational cells
     - +1.367
   * - leakage of flops and gates
     - -0.022
   * - standard cells in all
     - +1.709

So the trees that clock in the primed wait and not in the idle segment are
the two gates of ``desc_data_in`` and the clock tree below them, about 0.31 mW
or 0.9% of full load. The larger part, 1.37 mW or 4.1%, is leakage, and it
comes from the four-state netlist simulation rather than from clocking: when
the idle window starts, 131,228 of the 157,122 one-bit nets of the dump are
unknown (registers without reset that nothing has written since power-up),
against 4,826 in the primed window and 12,371 in the busy one. The timer
gives the cells on unknown nets less leakage than the same cells holding
data, as the run below shows.

Unknown nets in the idle segment
--------------------------------

The same check was run once more with the simulator in two states from a
random start state of ``ulrs_top`` (one draw, a mode that the simulator marks
as a trial), so that no net is unknown. Output outside the repository::

   window              ns  cells mW  leakage    clock  macros mW
   idle       2872-4722       5.707    3.810    1.370     12.581 (estimate)
   busy       5583-9825      33.443    2.734    9.890     49.055 (estimate)
   primed    13888-16108      6.003    3.794    1.520     12.581 (estimate)
   primed wait against full load: 17.9% of standard-cell power
   IDLE POWER FAIL: idle 17.1% of full load, standard cells only, limit 15%

With defined states the idle segment draws about what the primed wait draws,
and the idle share is 17.1%, over the limit of 15%. The 12.9% of the check
rests on leakage estimated over unknown nets. Between symbols in service the
registers hold the data of earlier symbols, so the defined-state figure is
the closer one. The check and its figure were left as they are.

Later work
==========

* An RTL change, outside this work because the RTL is frozen: load
  ``desc_data_in`` on ``desc_valid`` and ``desc_ready`` together (ready is a
  register), so that a descriptor held against a full FIFO stops its two
  gates. It would take about 0.31 mW off such a wait. ``uci_data_in`` in
  ``uci_queue`` loads on ``uci_valid`` alone in the same way, which costs the
  same kind of power while the encoder holds a beat against a low
  ``uci_ready``. This workload never does that in its windows.
* The idle-power check's measurement of leakage over unknown nets, and the
  idle share at defined states, which is over the limit.

Not checked
===========

* A set freed by the strobe that retires a port-symbol without a slot is
  stated from the RTL and was not run.
* Two and three lanes, ``REFUSED_BEATS`` = 1, and a waiting port-symbol whose
  beats arrive after the freeing edge, which the lead of its last beat already
  covers.
* The main bench's gate checks keep the plan's two former edges, because
  none of its runs frees a set during a wait. Its workload and latency runs
  still pass with the gate probe.
* The power of the root-gate case was not measured, and the defined-state
  run used one random start only.
