====================
Design review record
====================

The plan was reviewed against the requirements before design work started,
and the findings are those of the Changwon-ULRS plan review (sections Serious
and Minor). A second pass over the specification found six more cases, S1 to
S6. Every fix below is now part of the Changwon-ULRS design plan or the
interface specification. The last column names the testbench run (workload,
latency, stalls, resets, errors, config, kinds) or the flow run that shows the
fix.

Findings
========

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Two words need the read mux of one macro in the same cycle, so one beat
       in four is lost, 205 times a port-symbol.
     - Serious
     - Every macro's read data passes the same number of registers to the
       output FIFO.
     - workload (every beat checked, all eight macros, 819-cycle interval)
   * - R2
     - A stall of 3 mod 4 cycles, or of 819 or more, lets a later sweep write
       a bank word before the IFFT has read it.
     - Serious
     - Bank guard at the sweep head, write priority in a macro, an output
       FIFO that holds every beat in flight, back-pressure up to
       ``desc_ready``.
     - stalls (random, long and 3-mod-4 stalls over four ports back to back)
   * - R3
     - Flops behind a closed root gate never see their synchronous reset, and
       ``ifft_valid`` can leave reset high.
     - Serious
     - Root gates are forced open during the synchronised reset, and the
       minimum reset length covers synchroniser, enable register, latch and
       reset pipeline.
     - four-state check (power-up, reset from idle, after scan shift), resets
   * - R4
     - The last descriptor arrives a cycle before the strobe, and the sweep
       reads an old map and old DFT samples.
     - Serious
     - A port-symbol is swept only when ready, the minimum leads are stated,
       and a late port-symbol waits and sets ``LATE``.
     - latency (inputs at exactly the stated leads), errors (a late
       port-symbol sets LATE and is still written correctly)
   * - R5
     - A job at PRB 272 is written 835 cycles after the strobe, against 20.
     - Serious
     - The sweep starts at the lowest owned word and wraps, and the readout
       starts once word 0 is written.
     - latency (jobs at PRB 0, 136 and 272)
   * - R6
     - With 8 um channels the bank row is 204 um and leaves a 52 um west
       column for 3,600 um2 of lanes.
     - Serious
     - Back-to-back macro pairs share channels. The floorplan derivation now
       gives a 190.2 um row and a 73.8 um west column at 60%.
     - trial placement, slice-offset report
   * - R7
     - Counting each SRAM read as a stage puts the first element at cycle 21
       or 22.
     - Serious
     - The pipeline is primed before the strobe, and the specification's
       table totals 17 cycles.
     - latency
   * - R8
     - With only a registered ``ifft_ready`` the output loses, repeats or
       halves beats.
     - Serious
     - ``ifft_ready`` also drives the hold enables of the output and skid
       registers, and no input reaches an output combinationally.
     - stalls, and port timing at sign-off
   * - R9
     - A compute reset clears the acknowledge level and read data of a read
       in flight, so ``cfg_ack`` rises with reset data.
     - Serious
     - The handshake alone clears the acknowledge level and read data, and the
       request is held back during a compute reset.
     - resets (``rst_n`` and ``cfg_rst_n`` in each cycle of a read and a
       write)
   * - R10
     - At five lanes the port-symbol still takes 819 cycles and lane 4 has no
       bank pins. At three lanes a lane feeds all four word slots.
     - Serious
     - ``LANES`` is 2, 3 or 4, slices are drawn by word slot, and the
       throughput scales to 3276 / ``LANES``.
     - trial synthesis counts at each supported value
   * - M1
     - Ready outputs stay high in the first cycle of internal reset, and a
       descriptor taken then is lost.
     - Minor
     - Ready outputs and ``cfg_ack`` fall in the first cycle of internal
       reset.
     - resets (a transfer in every cycle around the reset edge)
   * - M2
     - A full symbol of descriptors in flops exceeds the control budget.
     - Minor
     - Two sets of eight job slots behind a four-entry FIFO.
     - trial synthesis counts
   * - M3
     - Two comb-interleaved ZC jobs in one word need two recursions.
     - Minor
     - A word takes at most one job of each source, and the higher slot loses
       with ``SOURCE``.
     - errors
   * - S1
     - The strobe of a symbol without jobs released the next symbol's data
       early.
     - Serious
     - A symbol without jobs is sent as one kind 15 descriptor, and each
       counted strobe retires exactly one symbol.
     - workload (an empty symbol between busy ones)
   * - S2
     - Nothing told a symbol's second port-symbol from the next strobed
       symbol.
     - Serious
     - ``last_port`` closes the symbol, and only the next port-symbol after
       it needs a strobe.
     - workload, stalls (four ports a symbol)
   * - S3
     - A format 3 or 4 look-ahead and a format 2 sweep both needed the
       scramblers and the modulator.
     - Serious
     - The sweep has priority, and the look-ahead has its own stream B state
       and modulator and pauses while the sweep needs stream B. The pause is
       inside ``LEAD_DFT``.
     - kinds, workload (format 2 and format 3 in neighbouring
       port-symbols), latency
   * - S4
     - A compute reset destroyed the acknowledge and read data of an access.
     - Serious
     - The acknowledge level and read data clear only when the synchronised
       request falls, accesses are blocked during a compute reset, and none
       starts while the acknowledge is set.
     - resets
   * - S5
     - The root gates stayed open from readiness to the strobe, which spends
       idle power.
     - Serious
     - The gates of the sequence sources, lanes and bank close after priming
       and reopen from the registered strobe.
     - workload (power segment with a primed job waiting)
   * - S6
     - Whether UCI bits were packed across jobs was not defined.
     - Minor
     - Each job starts on a new beat, bit ``i`` in beat ``i div 64`` at bit
       ``i mod 64``, and the padding is ignored.
     - kinds, errors

Open points
===========

These came up while the plan's numbers were derived and the interface was
written. O1 and O3 are settled by the design as built and O4 by a stated
bound. O5 is closed by release 1.2 at ``REFUSED_BEATS`` = 1, and at 0 its
rule still stands.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 27 25

   * - ID
     - Case
     - Severity
     - Fix or status
     - Run that shows it
   * - O1
     - The specification did not say where ``dft_engine`` gets its twiddles.
       The last stage of a 192-point transform needs four distinct twiddles a
       cycle, and one converter for each lane adds about 15,000 cells.
     - Serious
     - Settled: each of the four multiply-accumulate lanes has a table of the
       167 residual angles, built at elaboration from the converter's own
       steps (about 2,100 cells a lane).
     - DFT unit bench (all 1,218 twiddles against the model), trial synthesis
       counts, kinds
   * - O3
     - Port-symbols that each carry a 16-PRB format 3 job, back to back, need
       about 853 cycles of look-ahead against an 819-cycle sweep at four
       lanes, so the next one is late.
     - Minor
     - Settled by the lane count: at two lanes a port-symbol takes 1638
       cycles.
     - none yet, as no case has two such port-symbols in a row
   * - O4
     - After a small nonzero ``w0`` the readout trails its sweep by most of a
       port-symbol, and a port-symbol two later starting near word 816 is held
       by the bank guard for about 11 cycles.
     - Minor
     - Settled: the interface specification (section IFFT port) bounds the
       hold by ``max(0, X_k + v + 19 - 2 T)``, with ``X_k`` from the first
       words of the earlier port-symbols and ``v`` the start word of the held
       one. At two lanes ``X_k`` is 1637 for every first word, because the
       readout issues a word a cycle once its own sweep has ended, so the
       bound is 0 and the case is not held. The case's figure of about 11
       cycles was derived for four lanes.
     - latency (a symbol of four port-symbols from words 3, 0, 816 and 3):
       ``FIGURE bank_guard_hold_cycles 0`` against a bound of 0, largest
       term -804 cycles, in the bench check of the sign-off run
       ``--only design,bench,gatesim`` on commit ``4fb783b``
   * - O5
     - An encoder that sends beats for a UCI job refused at decode shifts the
       bits of every later UCI job until a compute reset.
     - Minor
     - Closed by release 1.2 at ``REFUSED_BEATS`` = 1: every UCI descriptor
       takes the beats of its fields, and the beats of a refused job are
       taken and dropped (design plan, section Release 1.2). At
       ``REFUSED_BEATS`` = 0, the reset value, the integration rule of the
       interface specification (section UCI port) still stands.
     - at 1, the release 1.2 cases refused_jobs and refused_stream (not yet run).
       At 0 none, since the outcome is not defined

Release 1.1
===========

The change of release 1.1, in which the DFT butterflies follow ``LANES``,
was reviewed in the same way against the requirements and the plan, and
worked through the stage formula and the reference model. The findings are
those of the Changwon-ULRS plan review (section Review of the release 1.1
change). Every fix is part of the design plan (sections DFT engine and
LEAD_DFT at two butterfly lanes).

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - D1
     - Stage size 32, k = 3: ``W(3, 32)`` = (27244, -18204) and
       ``W(19, 32)`` = (-27244, 18205), so the u = 1 product is not the
       negated u = 0 one. With x0 = 0 and x1 = (1013, 1013) the stage gives
       z1 = (-703, -140), and the negated product gives (-702, -140). Most
       random 96 and 192-point jobs then have a wrong output, and the locked
       latency case holds a 192-point job.
     - Serious
     - ``W(k + Ns) = -W(k)`` exactly up to Ns = 8. At Ns = 16 and 32 (14 of
       the 63 pairs) every lane adds the correction ``x1 (cI + j cQ)`` from
       the entry's rounding flags, swapped in quadrants 1 and 3. One product
       a term at those stages would have cost 96 steps more at 192 points.
     - sharing check (run, passes), DFT unit bench over all twelve sizes
       with 12 jobs each of 96 and 192 points (run on ``32e811c``, every job
       matches in all three passes), locked latency case on the release 1.1
       RTL (run on ``32e811c``, passes)
   * - D2
     - ``W(0, D)`` is (32766, 1), not a real scale, and scaling x0 by 32766
       or 32767 changes outputs.
     - Minor
     - The r = 0 term is ``(32766 x0I - x0Q, 32766 x0Q + x0I)``, formed by
       shifts and adds.
     - sharing check (run, passes, and a real scale is caught at all twelve
       sizes), DFT unit bench (run on ``32e811c``, passes)
   * - D3
     - Release 1.0 has twelve multipliers, not sixteen, since each of its
       four lanes uses the three-multiply form.
     - Minor
     - The baseline is twelve. Release 1.1 has 3 x ``LANES`` = 6 in the same
       form, and the cell estimate counts twelve at four lanes.
     - trial synthesis of each unit alone on ``93895cb`` and ``a11dc85``
       (run, trial synthesis record, section Release 1.1): twelve
       multipliers of 709 cells to six, and four twiddle tables to two,
       together 16,824 cells to 8,420
   * - D4
     - The look-ahead overhead left out the format 2 pause of 8 cycles. The
       180-point job, now the longest at 810 steps, needs about 964 cycles,
       and about 1,002 with a step held at every write, where the 10% rule
       of release 1.0 would ask for 1,072.
     - Minor
     - ``LEAD_DFT`` stays 1024, and the plan states the 22 to 60 cycles in
       hand.
     - new latency cases that put 180, 192, 96 and 120-point jobs at exactly
       ``LEAD_DFT`` under the existing latency rules (run on ``32e811c``, all
       pass, and the 180-point case needs a lead of 922, so 102 cycles are
       in hand)
   * - D5
     - The locked latency rules never overlap a sweep with a look-ahead, so
       no locked case can place a look-ahead after a format 2 sweep.
     - Minor
     - The DFT unit bench withholds the stream B grant for 8 cycles during
       modulation.
     - that unit bench run (run on ``32e811c``, every job matches, and the
       hold adds 6 to 8 cycles to a 180-point job)

The sharing check (``python3 -m unittest tests.test_dft_sharing``) passes in
about 4 seconds, and it runs in the CI bench step. With the flag swap removed
from a scratch copy, it failed on the four flagged pairs in quadrants 1 and 3
and on 6,240 shared outputs.

On the release 1.1 RTL (commit ``32e811c``) we ran the DFT unit bench with
seeds 1 and 2 over all twelve sizes, the locked latency case and the six
format 3 lead cases. Every unit bench job matched the model in the free pass,
the pass with the 8-cycle hold and the pass with random refusals, and after
the eight resets. All seven latency runs passed at ``LEAD_DFT`` = 1024, and
the smallest passing lead of each was found with a scratch copy of the
testbench (run record Format 3 leads and the DFT unit bench, section Release
1.1). The trial synthesis of each unit (D3) was run on the release 1.0 RTL
and on the release 1.1 freeze (``a11dc85``), except for the release 1.0
sequencer, whose run stopped on the ``LANES`` parameter that it lacks.

Release 1.2
===========

The change of release 1.2, in which UCI jobs refused at decode take their
beats while ``REFUSED_BEATS`` is 1, was reviewed in the same way against the
requirements and the plan, with descriptor and beat sequences worked through
the change. The findings are those of the Changwon-ULRS plan review (section
Review of the release 1.2 change). Every fix is part of the design plan
(section Release 1.2) or the interface specification (sections UCI port and
Symbol strobe).

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E1
     - Three descriptors 1024 cycles before the strobe: a format 3 QPSK job
       refused for ``nprb`` 31 (12 beats), a format 2 job refused for
       ``nprb`` 31 (8 beats) and the 180-point job (6 beats), with all 26
       beats ready at the encoder. The job's beats are taken only after its
       decode and after the 20 refused beats, so its DFT starts at least 26
       cycles later than in release 1.1 and, against the estimate of 1,002
       cycles, ends after the strobe.
     - Serious
     - The interface specification gives the descriptor leads at
       ``REFUSED_BEATS`` = 1: ``LEAD_DFT``, or 16 for format 2, plus the
       beats still to send up to the job's last beat, refused beats
       included, plus the decode latency. The beat leads still count from
       the last beat, so refused beats ahead move that beat and leave the
       measured 180-point margin after it.
     - The last symbols of refused_ring, in the main bench, and refused_lead, an
       extra bench that holds them alone (the 180-point job at the leads of
       the bit at 1, behind a refused 12-beat format 3 job and a refused
       8-beat format 2 job in both orders, no ``LATE``)
   * - E2
     - J1 (format 2, 2 beats), R1 and R2 (format 2 refused for ``nprb`` 20,
       5 beats each), then a ZC job marked last, all 400 cycles ahead, with
       the encoder starting 40 cycles ahead. With room for one pending drop,
       R2 waits at decode until R1's last beat, the last descriptor is
       decoded about 32 cycles ahead, the map build misses, and the first
       element comes about 190 cycles after the strobe.
     - Serious
     - A queue of four drop records lets decode run on while the encoder is
       behind. Only a refused UCI job that finds it full waits at decode,
       and the interface specification states the limit and that the leads
       do not hold beyond it.
     - refused_jobs (four and five refused UCI jobs back to back, with the
       encoder at the format 2 lead)
   * - E3
     - Port-symbol N holds 8 beats while it is swept. N+1 has a 6-beat
       format 3 job and a 2-beat format 2 job, then two jobs refused at the
       beat limit. With 16 beats stored, the occupancy term of the
       registered ``uci_ready`` holds the refused beats until N retires, and
       N+1 becomes ready about 205 cycles late.
     - Serious
     - At ``REFUSED_BEATS`` = 1 the occupancy term leaves ``uci_ready``. A
       stored beat is taken only after its job has its ring positions, and
       the two sets own at most 16, so it always finds room. An assertion in
       the RTL checks that the ring never overflows.
     - refused_ring (refused beats while the ring holds 16 stored beats), with
       the ring assertion in every bench run
   * - E4
     - The ring's 64-bit entries sit behind inferred clock gates, so keeping
       dropped beats out of the ring changes gate enables and no register
       cone. A copy of the changed register cones keeps the release 1.1
       enable, and the ECO netlist differs from the patched RTL. Enable
       multiplexers instead would change all 1,024 data registers and pass
       the target of 800 added cells.
     - Serious
     - The changed endpoints come from comparing the two synthesized
       netlists with every clock-gate enable as an endpoint, and the RTL
       gates the existing take signal at one point (``uci_store``).
     - the sign-off ``equiv`` and ``rtl`` checks of the ECO configuration,
       and its ``cells_added`` goal
   * - E5
     - Each new scan flop stitched between two release 1.1 flops changes the
       next state of the flop after it while ``scan_en`` is free, so the
       proof that the ECO netlist at ``REFUSED_BEATS`` = 0 is release 1.1
       fails on the scan path.
     - Minor
     - The proof holds ``scan_en`` at 0 together with ``CONTROL``, and the
       scan shift simulation covers the chains. The equivalence checker holds
       only inputs, so the proof runs on a copy of the ECO netlist in which
       the ``CONTROL`` flop is replaced by a tie cell at its reset value.
       Every point where new logic meets release 1.1 logic takes
       ``REFUSED_BEATS`` in the same cycle, so that no new register reaches
       release 1.1 logic at the value 0.
     - the bit-0 equivalence proof of the ECO's final netlist against the
       release 1.1 final netlist with ``CONTROL`` and ``scan_en`` held at 0,
       its two faults, and the scan shift check on the ECO views

Beside the findings, the release 1.2 case folders cover the encoder rule at
``REFUSED_BEATS`` = 1 itself:

* refused_jobs also holds a refused job of each UCI kind for each refusal
  cause (a bad field, a ninth job and the beat limit), with accepted UCI jobs
  on both sides of it.
* refused_stream sends beats ahead of their descriptors and far behind them, and
  stalls the encoder inside a refused job's beats.
* refused_resets applies a compute reset while refused beats are being dropped,
  with a configuration access in the first cycle after the reset.

The cases pass on the RTL (sign-off bench, coverage and mutant checks of the
ECO's configuration) and on the ECO's synthesized and final netlists (its
gatesim check). The patch of the changed endpoints found 23 clock-gate enables
among its 74 changed endpoints, and sign-off's equiv and rtl checks pass on the
ECO's final netlist.

The first proofs of E5 on the final netlists ended without an answer, because
``uci_store`` took ``drop_beat`` without the bit, and ``drop_beat`` is low at
the value 0 only through its reset. With the bit in that gate the proof of the
final netlist is EQUIVALENT, and it fails as it should with ``CONTROL`` held
at 1 and with ``drop_beat`` held at 1 where the gate is given the other level
of ``CONTROL`` (ECO record, The bit-0 proof). Both run in ``make signoff``.

Release 2.0
===========

Release 2.0 is the four-lane derivative ``ulrs_l4`` (design plan, Release
2.0). The change was reviewed against the requirements and the whole plan,
with the interface specification, the testbench, the trial synthesis record
and the RTL of the bank control, the mapper and the job queues. The findings
are those of the Changwon-ULRS plan review (section Review of the release 2.0
derivative). The fixes are part of the design plan (section Release 2.0) and
the interface specification (section IFFT port, Sweep and readout timing).
The four-lane runs below are those of the ``ulrs_l4`` sign-off bench and its
extra benches; the three-lane runs are an extra bench of ``ulrs`` with
``ULRS_LANES`` = 3.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - F1
     - Two ports a symbol, port 0 from word 3 and port 1 from word 813, back
       to back with ``ifft_ready`` high. At four lanes the readout lag that a
       rotated sweep leaves never shrinks, so the bank guard holds every
       second sweep of a bank by 10 cycles: intervals of 819, 819, 819 and
       829, 821.5 on average, while the median stays 819.
     - Serious
     - At four lanes a sweep whose head issues its first word while the
       previous readout still runs starts at word 0. Only a sweep that starts
       with the readout drained starts at its first owned word, and a
       port-symbol prepared for word 0 is prepared again from that word when
       the readout drains first. Two and three lanes keep their released
       start, because their readout is faster than the sweep.
     - sustained_rotation (18 port-symbols from words 3 and 813, every
       interval, the largest and the total checked against the sweep
       schedule), the bank_ctrl unit bench (lanes4), the sweep-start check
       in the RTL
   * - F2
     - The testbench fails its latency run at any lane count but two: its
       bank guard measurement stops the run, and its readout start is the
       two-lane value.
     - Serious
     - The testbench derives the readout start, the sweep start word and the
       bank guard bound at each lane count from the interface specification,
       keeps every two-lane check, and checks every settled interval of the
       sustained run against the sweep schedule.
     - workload and latency at two, three and four lanes
   * - F3
     - A run of 16-PRB format 3 port-symbols back to back at four lanes:
       port-symbol k + 2 reuses the job set, UCI range and DFT buffer that
       k frees only when its sweep writes its last word, so about 770 cycles
       (720 with refused beats ahead) remain for modulation and transform,
       not ``LEAD_DFT``. An engine between the two makes every third
       port-symbol late.
     - Serious
     - The DFT schedule at four lanes takes the 180 and 192-point jobs well
       inside the tighter limit, and the design plan (DFT schedule at 2, 3
       and 4 lanes) and the interface specification derive each size
       against both limits.
     - sustained_dft and sustained_dft_refused (eight port-symbols each with
       a 180 or 192-point job, the second with refused beats ahead at
       ``REFUSED_BEATS`` = 1, no ``LATE``, every interval 819)
   * - F4
     - Release 1.0's trial gives about 18,000 cells for two more lanes
       outside the DFT, so the derivative is about 108,000 cells, not
       106,000.
     - Minor
     - The plan says 108,000 and the locked ceiling is twice that. The trial
       synthesis gives the count.
     - trial synthesis at two, three and four lanes (trial synthesis record,
       Release 2.0)
   * - F5
     - Map word 204 holds three words at four lanes, so a map fetch delayed
       two cycles by the priming of the next set becomes a one-cycle gap in
       the sweep.
     - Minor
     - The map buffer holds three words at three and four lanes, which leaves
       four cycles in hand at map word 204, and the swept set keeps priority
       on the map RAM port. A check in the RTL fails a sweep head that waits
       for its next word.
     - priming (the next set made ready at spread points near the end of the
       sweep before it), sustained_rotation
   * - F6
     - At four lanes the first element comes 19 of 20 cycles after the
       strobe and the whole port-symbol about 837 of 840, so at most one
       stage can be added on the sweep-to-write path.
     - Minor
     - Stated in the plan. The four-lane head issues a word 17 cycles before
       its write edge, and no stage was added.
     - latency at four lanes (first element 18, whole port-symbol 836)
   * - F7
     - A lane needs about 1,350 um2 of placed cells against about 930 um2 of
       its 32-row band at the ``wd_in`` heights.
     - Minor
     - A lane's logic spreads east of its slice registers.
     - the four-lane placement's slice offsets and timing (placement record
       of release 2.0)
   * - F8
     - Four butterfly lanes under the DFT buffers take about 22 um each of
       the release 1.1 strip, or double it to fill about 180 of a 190 um core
       height.
     - Minor
     - The west stack is derived again from the four-lane netlist.
     - the four-lane placed picture and timing (placement record of release
       2.0)
   * - F9
     - At three lanes the operand select ``LANES * slot + lane`` wraps to
       sample 0 at slot 2, lane 2, because eight-sample words do not split
       over three lanes.
     - Minor
     - The sequencer issues ``LANES`` items of a chunk a step, with a lane
       mask past the chunk's end, and the operand select takes item
       ``LANES p + l`` without wrapping.
     - the DFT unit bench over all twelve sizes at two, three and four lanes,
       with the stream B grant withheld during modulation
