==============
Hand-off views
==============

The macro is handed to chip integration, which places two copies, as the views below. ``make
views`` writes them from the final database of the flow (``6_final.odb``, with the DEF, GDS and
SPEF of ``build/flow/final``) into ``build/views``, and copies the abstract and the two timing
models into ``views/``, where they are committed. The sign-off command compares those three with
a fresh build (``rebuilt``).

Run v2 is ``make views NUM_CORES=8`` and ``make checks`` on run f1, a clean-clone build of commit
``aa0d293`` whose layout was that of release 1.0 (die 284.688 x 179.550 um). Both view checks
passed there, and its section near the end gives the figures. The last two sections give those of
the release 1.1 layout, from sign-off run s9, and of the four-lane layout of release 2.0, from
sign-off run s15. The rest of this record is run v1.

Run v1 is ``make views NUM_CORES=4`` and ``make view-checks`` on commit ``d7b3639``. Its database is
a rebuild of ``93b90f8`` with ``make final NUM_CORES=4``, whose final netlist and DEF came out byte
for byte equal to those of the same commit built on eight cores. The flow's final report gives
+8.62 ps of setup and +9.90 ps of hold on it.

.. list-table::
   :header-rows: 1

   * - View
     - File in ``build/views``
     - Committed
     - Made by
   * - GDS, merged, with fill cells
     - ``ulrs_top.gds``
     - no
     - the flow, copied
   * - LEF abstract
     - ``ulrs_top.lef``
     - ``views/ulrs_top.lef``
     - ``write_abstract_lef``, then ``scripts/views.py``
   * - Timing model at SS (0.63 V, 100 C) and FF (0.77 V, 0 C)
     - ``ulrs_top_ss.lib``, ``ulrs_top_ff.lib``
     - ``views/``
     - ``write_timing_model``, then ``scripts/views.py``
   * - Netlist without and with taps, decaps and fill
     - ``ulrs_top.v``, ``ulrs_top_physical.v`` (with supply pins)
     - no
     - ``write_verilog``
   * - Parasitics at SS and FF
     - ``ulrs_top_ss.spef``, ``ulrs_top_ff.spef``
     - no
     - the flow's extraction, one file under both names
   * - Constraints of each mode at each corner
     - ``ulrs_top_func_ss.sdc`` and the other three
     - no
     - ``write_sdc``, then ``scripts/views_sdc.tcl``

How the views are made
======================

Each corner's model and each mode's constraints come from a session of their own, with that
corner's libraries alone, the routed netlist and the flow's SPEF. The kit has one set of extraction
rules, so both corners read the same parasitics, and the SS and FF SPEF are one file.

* The timing model is written from the functional constraints with the driving cell dropped from
  the clock ports. Its delay arcs are nominal and its setup and hold arcs carry the block's
  derates, so the top's own derates apply to the macro as to any cell. The writer gives the cell
  an area of 30,923.159 um2 and no leakage. The post-step sets the area to the footprint,
  51,735.322 um2, and the leakage to the timer's total at the corner: 3.267 mW at SS and 1.825 mW
  at FF, of which the SRAMs' part rests on typical-only views and is an estimate. The file's
  header says so.
* The abstract blocks M1 to M7 over the whole macro, as the kit's SRAM abstracts do. The writer
  blocks every layer in use, M8 and M9 included, so the post-step keeps those seven. The grid
  makes pins of its M9 straps only, so the session adds the M8 straps to the pins of the same
  nets before the abstract is written. VDD and VSS then stand on both layers, with 26 M9 and 16
  or 17 M8 shapes each.
* The constraints give each port delay against the register nearest the mean clock arrival. The
  delivered SDC adds that register's arrival at the corner, so that every delay counts from the
  clock port and the file stands alone. Read back on the flat layout, it gives the same slack at
  every input. At the outputs it is pessimistic by the common-path credit between the launching
  register and that register, which a plain delay cannot carry: 7.85 to 32.48 ps at SS and 3.63
  to 19.93 ps at FF.

Two runs of ``make views`` on the same database gave the same files byte for byte, and a run with
every session on one thread gave the same abstract, models, netlists and constraint lines. The
committed files hold no date or path. ``signoff run
signoff/ulrs.toml --only rebuilt`` on run v1::

   PASS  rebuilt      3 of 3 items passed, 1 s
           pass views/ulrs_top.lef: equals build/views/ulrs_top.lef
           pass views/ulrs_top_ff.lib: 0 entries differ from build/views/ulrs_top_ff.lib
           pass views/ulrs_top_ss.lib: 0 entries differ from build/views/ulrs_top_ss.lib
   SIGNOFF PARTIAL ulrs (not signed off): 1 passed; not run: ...

OpenSTA and Yosys read both models without a warning, and OpenSTA timed the wrapper below (SS,
functional mode) to the same slack as the layout tool within 0.0005 ps at every timed port.

The wrapper against the flat layout
===================================

``make view-timing`` instantiates the macro once in a wrapper with the same ports, reads the
model of one corner and that corner's delivered constraints, and takes the worst setup and hold
slack at every port. The flat figures come from the routed DEF and SPEF under the mode's own
constraints, one session per corner. Model minus flat is positive where the model is optimistic.

.. list-table:: Run v1, worst port of each kind, model minus flat in ps
   :header-rows: 1

   * - Mode, corner
     - Inputs, setup
     - Inputs, hold
     - Outputs, setup
     - Outputs, hold
     - ``rst_n``, ``cfg_rst_n``, setup
   * - func, SS
     - -5.39 to +0.05
     - -0.15 to +7.80
     - -33.21 to -8.12
     - -33.14 to -7.80
     - +315.81, +103.70
   * - func, FF
     - -6.04 to +0.14
     - -0.23 to +6.53
     - -20.49 to -3.94
     - -20.00 to -3.42
     - +169.70, +54.28
   * - shift, SS
     - -5.39 to +0.05
     - -0.15 to +7.80
     - -33.21 to -8.12
     - -33.14 to -7.80
     - +315.80, +103.70
   * - shift, FF
     - -6.04 to +0.14
     - -0.23 to +6.53
     - -20.49 to -3.94
     - -20.00 to -3.42
     - +169.70, +54.28

Both modes time the same paths, since the scan enable is held at either value, so they differ only
in their budgets. ``build/flow/checks/view_timing/view_timing.rpt`` has the figures of every port
group.

The tolerance is 2 ps. The sign-off command accepts a model that moves by 0.5 ps between
rebuilds, and the ports' slews and loads fall between the points of the model's tables, whose
linear interpolation we allow 1.5 ps. Where the wrapper and the flat layout drive a port alike, the
model came within that: its largest optimism on setup at any input was +0.14 ps, and at every
output it stayed within +0.21 and -0.83 ps of the delivered constraints on the flat layout, whose
own gap there is the common-path credit.

What failed
===========

The check fails in every mode and corner::

   FAIL func ss: the model is 315.81 ps optimistic on setup at rst_n (flat 41.39, wrapper 357.19)
   FAIL func ss: the model is 103.70 ps optimistic on setup at cfg_rst_n (flat 3527.63, wrapper 3631.33)
   FAIL func ss: the model is 7.80 ps optimistic on hold at desc_data[92] (flat 37.89, wrapper 45.69)
   VIEW TIMING FAIL: tolerance 2.0 ps

* ``rst_n`` and ``cfg_rst_n`` are bounded by a maximum delay that ignores clock latency. A Liberty
  check arc counts from the clock pin, so the model's arc for them holds the insertion delay to the
  first synchroniser stage, and under the same bound at the top the model is optimistic by that
  delay. Writing the model with zero latency at those two registers gave the right arcs, but it
  also set the early clock-tree insertion delay of both clocks to zero, which tells the top the
  macro's insertion delay, so it was not kept. At the top these two pins are to be timed against their input
  budgets from the delivered constraints, or with the insertion delay added to the bound.
* On hold, the model is optimistic at six ``desc_data`` bits, ``desc_valid`` and ``scan_in[5]`` at
  SS (up to 7.80 ps) and at the same bits but ``desc_valid`` at FF (up to 6.53 ps). Each of these
  ports drives a wire of 8 to 18 fF to its first cell. At the wrapper the driving cell sees that
  load lumped at the pin and is slower than on the flat layout, where the wire's resistance shields
  part of it, so the data arrives later and hold looks better:

  .. list-table:: Run v1, driving cell at the port, SS, falling edge
     :header-rows: 1

     * - Port
       - Load (fF)
       - Flat delay (ps)
       - Wrapper delay (ps)
     * - ``desc_data[92]``
       - 17.31
       - 32.87
       - 43.48
     * - ``desc_data[91]``
       - 18.30
       - 36.11
       - 45.78
     * - ``desc_valid``
       - 7.94
       - 18.53
       - 21.54
     * - ``scan_in[5]``
       - 10.55
       - 25.00
       - 27.78
     * - ``desc_data[5]``, buffered at the pin
       - 0.86
       - 2.63
       - 2.65

  On ``desc_data[5]``, whose first cell is a buffer at the pin, the two agree within 0.02 ps, so a
  buffer at the pin of each such port would remove the error. The layout is left as it is here.

Both misses stand in the pending list under ``view-timing``. The abstract check passed::

   size: LEF 286.416 x 180.630, DEF 286.416 x 180.630, GDS 286.416 x 180.630 um
   signal pins:  137 on the east edge, M4
   signal pins:   87 on the north edge, M5
   signal pins:   35 on the south edge, M5
   signal pins:  197 on the west edge, M4
   obstructions: M1 M2 M3 M4 M5 M6 M7
   VIEW ABSTRACT PASS: 0 faults

Each check was seen to fail on a damaged view in ``tests/checks/test_views.py``: a model whose
setup arcs were moved 50 ps earlier, a model without the arcs of one input, a missing constraint
file and a timer that wrote nothing for the timing check, and for the abstract a pin moved by
0.1 um, a wrong size, VDD without its M8 pins, M9 blocked, M7 left open and a missing GDS label.

What was not checked
====================

* The physical netlist was not put through LVS, and the GDS copy was not run through DRC here;
  the sign-off command's ``drc`` and ``lvs`` read the same GDS. The flow adds no metal fill on
  ASAP7, so the GDS is filled with fill cells only.
* The model's pin limits (maximum transition and capacitance), its minimum period and pulse
  width, and its clock-tree insertion delays were not compared with the layout. The model has no
  internal power.
* The wrapper drives every input with the constraints' BUFx2 and loads every output as they say;
  other drivers and loads at the top were not tried.
* The two copies of the macro at the top, and flat timing across them, are for the top's run.

Run v2
======

Two layout changes came between v1 and v2. Every input port whose first cell stood over 4 um from
its pin got a buffer at the pin (235 port buffers in all), and the reset pins' setup is named in
the check's report and not compared, because no arc of a timing model can state a bound that
ignores clock latency. The layout also carries the clock structure of run f1 (clock structure
record). The model's area is the new footprint, 51,115.730 um2, and its leakage 3.315 mW at SS and
1.827 mW at FF.

Model minus flat at the worst port of each kind stayed within the tolerance in every mode and
corner. At SS in mode ``func``, inputs gave -0.16 to +0.20 ps on setup and hold, outputs -51.97 to
-0.30 ps (pessimistic by the common-path credit that a plain number cannot carry), and the
``desc_data`` bits that were 7.80 ps optimistic on hold in v1 gave +0.16 ps::

   setup not compared at rst_n, cfg_rst_n: the flat bound ignores clock latency, which the model's arcs include
   VIEW TIMING PASS: tolerance 2.0 ps
   size: LEF 284.688 x 179.550, DEF 284.688 x 179.550, GDS 284.688 x 179.550 um
   VIEW ABSTRACT PASS: 0 faults

Until run v2 the session that writes the constraints read them before the parasitics, so it
chose its reference register on timing without wires: at SS that register's midpoint lay 11.4 ps
after the mean clock arrival of the extracted layout, and the delivered budgets were off by as
much. It now reads the parasitics first, as sign-off does, and the reference lies within 0.2 ps of
the mean at SS and FF. The flat session of the view timing check reads them in the same order. The
abstract and the models did not change, and both view checks passed again on the same layout.

The reset pins' hold is untimed flat and at the wrapper alike. Their budget at the top is the one
in the integration notes, and their setup is left to it.


Release 1.1, run s9
===================

Sign-off run s9 is ``make signoff`` in a clean clone of commit ``a6455a9``, the release 1.1 layout
(die 284.310 x 179.550 um). Its views equal those committed at ``a6455a9`` byte for byte, and the
sign-off command's ``rebuilt`` check passed on them. The model's area is the new footprint,
51,047.861 um2, and its leakage 3.153 mW at SS and 1.815 mW at FF. Both view checks passed in
every mode and corner:

.. list-table:: Run s9, worst port of each kind, model minus flat in ps
   :header-rows: 1

   * - Mode, corner
     - Inputs, setup
     - Inputs, hold
     - Outputs, setup
     - Outputs, hold
   * - func and shift, SS
     - -0.06 to +0.01
     - -0.10 to 0.00
     - -37.17 to -7.61
     - -37.51 to -7.11
   * - func and shift, FF
     - +0.01 to +0.10
     - -0.15 to -0.08
     - -22.34 to -3.66
     - -22.14 to -3.32

No output is optimistic now, against up to +0.52 ps on v2. The widest gaps are at ``scan_out``
(-37.51 ps at SS), and we did not trace them further. From the log of s9::

   setup not compared at rst_n, cfg_rst_n: the flat bound ignores clock latency, which the model's arcs include
   VIEW TIMING PASS: tolerance 2.0 ps
   size: LEF 284.310 x 179.550, DEF 284.310 x 179.550, GDS 284.310 x 179.550 um
   VIEW ABSTRACT PASS: 0 faults

The flat session gives ``rst_n`` +19.4 ps of setup slack at SS against its bound, as the
integration notes quote it.


Release 2.0, run s15
====================

Sign-off run s15 is ``make signoff`` in a clean clone of commit ``246f5e8``, the four-lane layout
of back-end run l4-b7 (die 306.126 x 193.05 um). Its views are those committed in
``views/release-2.0`` byte for byte, and the sign-off command's ``rebuilt`` check passed on them.
The model's area is 59,097.624 um2, and its leakage 4.010 mW at SS and 1.897 mW at FF. Both view
checks passed in s15.

The view timing check compares the models with the flow's own flat timing, while the sign-off
command extracts the layout again and times it with its own timer. ``make view-signoff`` runs the
same sessions and lists, beside them, the sign-off's worst path from each input and to each
output, from its per-endpoint slack table. It ran twice on the final DEF and SPEF of s15 and its
sign-off output, once with the models of ``views/release-2.0`` and once with those of the s15
build, 69 and 64 s on two threads, and gave the same report::

   func  ss     desc_data    input    128      70.26     75.77    -7.30   +19.45      48.14     53.11    -8.12   +13.74  (9 ports without a sign-off path)
   func  ss     uci_data     input     64      71.90     71.66   -11.23   +15.20      37.17     43.72    -3.19   +15.49
   func  ss     ifft_data    output   128     153.92     85.49   -68.43   -64.76     125.49     63.59   -63.32   -59.15
   func  ss     rst_n        input      1          -         -                 -          -         -                 -  (sign-off setup 15.36 under the latency-free bound, not compared)
   VIEW TIMING PASS: tolerance 2.0 ps

.. list-table:: Run s15, worst port of each kind, in ps
   :header-rows: 1

   * - Corner, both modes
     - Model less flat, inputs
     - Model less flat, outputs
     - Model less sign-off, inputs, setup
     - Model less sign-off, inputs, hold
     - Model less sign-off, outputs
   * - SS
     - -0.31 to +0.32
     - -42.04 to -8.68
     - -11.23 to +19.45
     - -8.12 to +15.49
     - -74.84 to -15.19
   * - FF
     - -0.40 to +0.39
     - -23.17 to -3.83
     - -5.44 to +9.89
     - -7.41 to +5.73
     - -38.06 to -7.76

Against the flat layout the models stay within 0.4 ps at the inputs, as in s9. Against the
sign-off they are up to 19.45 ps optimistic at the inputs at SS, on the scheduler, encoder,
strobe and scan inputs, and 7.8 to 74.8 ps pessimistic at the outputs. The cause of the difference between
the two timings was not traced. The listing is not judged, so it does not fail ``make
view-checks``, and the integration notes give the figure that the top must keep in hand.
