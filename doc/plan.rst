=========================
Changwon-ULRS design plan
=========================

Changwon-ULRS generates the uplink reference signals and the PUCCH of one
uplink carrier of a 5G handset modem. Per-symbol job descriptors come in from
the uplink scheduler and coded UCI bits from the encoder. For each antenna port
of a symbol the block writes the whole 273-PRB symbol (3276 resource elements)
into a symbol bank, and streams the bank to the IFFT at four resource elements
a cycle. The modem carries two copies, one per uplink carrier.

The block is one flat ASAP7 hard macro, level ``ulrs`` with top module
``ulrs_top``, closed at 740 ps (1.351 GHz). Because the macro is flat, the
sign-off timing of the level is the flat timing, and no partition has budgets
of its own. The port list, the register map and the rules at every shared
resource are in the Changwon-ULRS interface specification. This document is
the specification of the function, the pipeline, the memories, the clocking
and the floorplan.

Overview
========

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - Compute clock
     - ``clk``, 740 ps in mode ``func``
   * - Configuration clock
     - ``cfg_clk``, 4 ns, asynchronous to ``clk``
   * - Modes
     - ``func``, and ``shift`` (``scan_en`` = 1, both clock ports at 10 ns)
   * - Resets
     - ``rst_n`` (compute domain), ``cfg_rst_n`` (configuration domain),
       active low, asynchronous at the pin
   * - Size parameter
     - ``LANES``, resource-element lanes, supported 2, 3 and 4, set to 2 by
       the trial synthesis
   * - Size
     - about 80,000 standard cells and 13 SRAM macros, 78,030 cells as
       synthesized at the release 1.1 RTL freeze
   * - Throughput
     - one port-symbol in ``ceil(3276 / LANES)`` cycles, so 1638 at the
       design's two lanes (819 at four)
   * - Latency
     - first owned element written 20 cycles after ``sym_strobe`` at most,
       whole port-symbol 21 cycles beyond the throughput figure, so 1659 at
       the design's two lanes (840 at four)

Terms
-----

* An element is one resource element of the symbol, numbered
  ``e = 12 * prb + subcarrier`` from 0 to 3275.
* A word is four elements, ``w = e div 4``, from 0 to 818. Element ``e`` sits
  in lane slot ``e mod 4`` of its word.
* A job is one reference signal or one PUCCH transmission in one port-symbol.
* A port-symbol is the set of jobs of one antenna port in one symbol. The block
  writes one bank image (819 words) for each port-symbol that has a job.
* A phase is a 16-bit unsigned binary fraction of a turn: phase ``p`` is the
  angle ``2 pi p / 65536``. Phase sums wrap modulo 65536.
* A sample is a pair of 16-bit two's-complement numbers, I in the low half and
  Q in the high half of a 32-bit element.

Arithmetic conventions
----------------------

* ``rnd(x, s)`` is round half up of ``x / 2^s``: ``(x + 2^(s-1)) >> s`` with an
  arithmetic shift, so ties go towards plus infinity.
* ``sat16(x)`` clips to the range -32768 to 32767.
* Every multiply and every DFT stage output is rounded with ``rnd`` and then
  saturated with ``sat16``. No other rounding happens.
* ``QPSK_LEVEL`` is 23170, which is ``round(32767 / sqrt(2))``.

Descriptor format
=================

A descriptor is one 128-bit beat on the scheduler port. Bit 0 is the least
significant bit of ``desc_data``.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 3:0
     - ``kind``
     - 0 ZC RS, 1 short-sequence RS, 2 Gold-sequence RS, 3 PUCCH format 0,
       4 format 1, 5 format 2, 6 format 3, 7 format 4, 15 empty.
       8 to 14 are reserved.
   * - 5:4
     - ``port``
     - antenna port of the port-symbol
   * - 9:6
     - ``symbol``
     - symbol index within the slot, 0 to 13
   * - 10
     - ``last_job``
     - last descriptor of the port-symbol
   * - 11
     - ``last_port``
     - with ``last_job``: last port-symbol of the symbol
   * - 20:12
     - ``start``
     - first PRB of the allocation, 0 to 272
   * - 29:21
     - ``nprb``
     - number of PRBs, 1 to 273
   * - 30
     - ``hop``
     - frequency hopping enable
   * - 39:31
     - ``hop_start``
     - first PRB of the second hop
   * - 43:40
     - ``hop_symbol``
     - first symbol of the second hop
   * - 45:44
     - ``comb``
     - comb size: 0 for 1, 1 for 2, 2 for 4 (3 is reserved)
   * - 47:46
     - ``comb_offset``
     - comb offset, below the comb size
   * - 63:48
     - ``ramp``
     - cyclic-shift phase step per sequence index
   * - 75:64
     - ``zc_prime``
     - ZC length ``N`` (kind 0); bits 68:64 are the base-sequence group ``u``
       for kinds 1, 3 and 4
   * - 87:76
     - ``zc_root``
     - ZC root ``q`` (kind 0)
   * - 103:88
     - ``amplitude``
     - unsigned gain in units of 1/4096
   * - 106:104
     - ``cover``
     - cover profile, 0 to 7
   * - 109:107
     - ``gold_a``
     - Gold profile of stream A (reference symbols)
   * - 112:110
     - ``gold_b``
     - Gold profile of stream B (data scrambling)
   * - 113
     - ``bpsk``
     - 0 for QPSK (two bits a symbol), 1 for BPSK in format 1 and pi/2-BPSK in
       formats 3 and 4 (one bit a symbol)
   * - 115:114
     - ``payload``
     - format 1 bits ``b0`` (bit 114) and ``b1`` (bit 115)
   * - 116
     - ``sf4``
     - format 4 spreading factor: 0 for 2, 1 for 4
   * - 118:117
     - ``occ``
     - format 4 orthogonal cover index
   * - 127:119
     - reserved
     - ignored

The allocation starts at PRB ``start_eff``, which is ``hop_start`` when
``hop`` is set and ``symbol >= hop_symbol``, and ``start`` otherwise. The job
owns the elements ``e = 12 * start_eff + comb_offset + C * m`` for
``m = 0 .. M - 1``, where ``C`` is the comb size and ``M = 12 * nprb / C`` is
the job length. ``m`` is the job element index, so a job's elements are
visited in increasing ``m`` by the sweep.

Job kinds
=========

Each owned element gets a phase or, for formats 3 and 4, a DFT sample. A phase
goes through the phase-to-I/Q converter. Every owned element then passes the
cover multiply and the amplitude multiply. An element that no job owns is zero.

.. list-table::
   :header-rows: 1

   * - Kind
     - Source
     - Element value before cover
   * - ZC RS
     - ``zc_gen``
     - phase ``ramp * m - P(r(m))`` with ``r(m) = q * m (m + 1) / 2 mod N``
   * - Short-sequence RS
     - ``short_seq``
     - phase ``8192 * phi(m) + ramp * m``
   * - Format 0
     - ``short_seq``
     - as the short-sequence RS, with ``M = 12``
   * - Format 1
     - ``short_seq``
     - as format 0, plus the payload phase ``d``
   * - Gold-sequence RS
     - ``gold_scr`` A
     - phase ``QPSK(cA(2m), cA(2m+1))``
   * - Format 2
     - ``gold_scr`` A and B, ``pucch_mod``
     - DMRS and data phases, below
   * - Formats 3 and 4
     - ``pucch_mod``, ``dft_engine``
     - sample ``Y(m)`` of the DFT of the modulated block

ZC sequence
-----------

``N`` is ``zc_prime`` and ``q`` is ``zc_root``. The scheduler chooses ``N`` as
the largest prime below ``M`` and ``q`` from the group and sequence numbers,
and the block does not check primality. The phase of ``r`` is

``P(r) = rnd(r * R_N, 12) mod 65536`` with ``R_N = floor((2^28 + floor(N / 2)) / N)``.

The block computes ``R_N`` itself while it prepares the job. The generator
advances ``r`` by recursion. With ``c = 4 / C`` elements of the job in each
word, sequence index ``m = c * k + i`` of lane slot ``i`` follows
``r_i(k+1) = r_i(k) + d_i(k)`` and ``d_i(k+1) = d_i(k) + q c^2``, all modulo
``N``, with ``r_i(0) = q i (i+1) / 2`` and ``d_i(0) = q c (c + 2i + 1) / 2``.
Each update is one modular add-and-correct in one cycle, because ``r`` is
periodic in ``m`` with period ``N``.

Short sequences
---------------

The base-sequence RAM holds, for group ``u`` (0 to 29) and length index
``l`` (0 to 3 for lengths 6, 12, 18 and 24), the 2-bit codes of the sequence in
word ``4u + l``, code of element ``n`` in bits ``2n+1:2n``. Code ``c`` gives
``phi = 2c - 3``, so phases of -3, -1, 1 and 3 eighths of a turn. The sequence
length must equal ``M``.

Format 1 adds the payload phase ``d``: with ``bpsk`` set, 8192 for ``b0 = 0``
and 40960 for ``b0 = 1``; otherwise ``QPSK(b0, b1)``.

QPSK phases
-----------

``QPSK(x0, x1)`` is 8192 for (0, 0), 24576 for (1, 0), 40960 for (1, 1) and
57344 for (0, 1). Bit ``x0`` gives the sign of I and ``x1`` the sign of Q.

Gold sequences
--------------

Both scramblers produce ``c(n) = x1(n) xor x2(n)``, with
``x1(n+31) = x1(n+3) xor x1(n)`` and
``x2(n+31) = x2(n+3) xor x2(n+2) xor x2(n+1) xor x2(n)``. The start state of a
profile is loaded by configuration after fast-forward by the scheduler's
software: bit ``i`` of register ``GOLD_X1[p]`` is ``x1(i)`` and bit ``i`` of
``GOLD_X2[p]`` is ``x2(i)``, for ``i`` 0 to 30. Each job restarts its streams at
``c(0)`` of its own profiles. Stream A (profile ``gold_a``) serves the
Gold-sequence RS and the format 2 DMRS. Stream B (profile ``gold_b``) scrambles
the UCI bits of formats 2, 3 and 4. Each scrambler steps 64 bits a cycle.

Format 2
--------

Format 2 uses comb 1 and 1 to 16 PRBs. In every PRB, subcarriers 1, 4, 7 and
10 carry the DMRS and the other eight carry data. DMRS element ``j`` of the job
(counted over the DMRS elements only) takes ``QPSK(cA(2j), cA(2j+1))``. Data
element ``j`` (counted over the data elements only) takes
``QPSK(b(2j) xor cB(2j), b(2j+1) xor cB(2j+1))``, where ``b`` are the job's UCI
bits. A format 2 job has ``16 * nprb`` UCI bits.

Formats 3 and 4
---------------

Format 3 uses comb 1 and ``nprb`` of 1, 2, 3, 4, 5, 6, 8, 9, 10, 12, 15 or 16.
Format 4 uses comb 1 and one PRB. The modulated block ``y(0 .. M-1)`` is built
from the scrambled bits ``x(i) = b(i) xor cB(i)``:

* QPSK symbol ``i`` is ``(QPSK_LEVEL (1 - 2 x(2i)), QPSK_LEVEL (1 - 2 x(2i+1)))``.
* pi/2-BPSK symbol ``i`` is ``(L, L)`` with ``L = QPSK_LEVEL (1 - 2 x(i))``,
  turned by a quarter turn, to ``(-Q, I)``, when ``i`` is odd.
* Format 3 takes ``y(i)`` as symbol ``i`` for ``i`` below ``M = 12 * nprb``.
* Format 4 has ``L4 = 12 / SF`` symbols ``s(i)`` and spreads them:
  ``y(k) = w(k div L4) * s(k mod L4)``. For SF 2 the codes ``w`` are
  (1, 1) and (1, -1) for ``occ`` 0 and 1. For SF 4 they are (1, 1, 1, 1),
  (1, -j, -1, j), (1, -1, 1, -1) and (1, j, -1, -j) for ``occ`` 0 to 3. A
  multiply by -1 or by j is exact.

A format 3 job has ``24 * nprb`` UCI bits with QPSK and ``12 * nprb`` with
pi/2-BPSK. A format 4 job has ``2 * L4`` or ``L4``.

DFT
---

``Y = DFT(y)`` over ``M = 12 * nprb`` points is computed by mixed-radix
Stockham stages in the factor order: every factor 2, then every 3, then every
5. With ``Ns`` the product of the radices already done (1 at the start), the
stage of radix ``R`` takes ``x`` to ``z``, for ``j`` from 0 to ``M/R - 1``,
``k = j mod Ns``, and ``u`` from 0 to ``R - 1``:

``z[(j div Ns) Ns R + k + u Ns] = rnd(sum over r of x[j + r M / R] * W(r (k + u Ns) mod (Ns R), Ns R), 15 + s_R)``

for I and Q, saturated, where the complex products are exact and ``s_R`` is 1,
2 and 3 for radix 2, 3 and 5. The twiddle ``W(t, D)`` is the converter's output
for the phase ``-rnd(t * S_D, 8) mod 65536`` with
``S_D = floor((2^24 + floor(D / 2)) / D)``, which approximates
``exp(-2 pi i t / D)`` at a magnitude of 32767. The shifts keep every stage
inside 16 bits, so the transform is scaled by ``2^-(sum of s_R)``. The
amplitude field restores the level.

Phase-to-I/Q converter
----------------------

``phase_iq`` turns a phase into a sample of magnitude 32767 by a 15-iteration
rotation:

#. ``quad = ((p + 8192) >> 14) mod 4`` and ``z = p - 16384 quad``, taken as a
   signed value from -8192 to 8191, then ``z = 16 z`` (units of 2^-20 turn).
#. ``x = 79590``, ``y = 0``. The start value lies just below
   ``4 * 32767 / K`` (79591.4), with ``K`` the product of ``sqrt(1 + 2^-2i)``
   for ``i`` 0 to 14, so that the rotation gain brings the magnitude to about
   32767 with two guard bits.
#. For ``i`` from 0 to 14: if ``z >= 0``, ``x, y, z = x - (y >> i), y + (x >> i), z - A_i``,
   otherwise ``x + (y >> i), y - (x >> i), z + A_i``, with arithmetic shifts and
   ``A_i = round(2^20 atan(2^-i) / (2 pi))``.
#. The quadrant turns ``(x, y)`` to ``(x, y)``, ``(-y, x)``, ``(-x, -y)`` or
   ``(y, -x)`` for ``quad`` 0 to 3.
#. ``I = sat16(rnd(x, 2))`` and ``Q = sat16(rnd(y, 2))``.

The reference model holds the constants ``A_i`` as numbers.

Cover and amplitude
-------------------

The cover profile gives a complex coefficient ``(cI, cQ)`` in Q15. For an owned
element ``(xI, xQ)``:

* ``yI = sat16(rnd(xI cI - xQ cQ, 15))`` and ``yQ = sat16(rnd(xI cQ + xQ cI, 15))``.
* ``zI = sat16(rnd(yI a, 12))`` and ``zQ = sat16(rnd(yQ a, 12))``, with ``a``
  the ``amplitude`` field.

The element written is ``(zI, zQ)``. The orthogonal cover of format 1 and the
per-port cover of the reference signals are set through cover profiles.

Job checks
==========

A descriptor is refused at decode, and takes no job slot, when its kind is
reserved or a field is out of range: ``nprb`` of 0, ``start_eff + nprb`` above
273, comb code 3, ``comb_offset`` not below the comb size, a ZC job with
``M`` below 36, ``N`` below 3 or above ``M``, or ``q`` of 0 or not below ``N``,
a short-sequence job whose ``M`` is not 6, 12, 18 or 24 or whose group is above
29, formats 0, 1 and 4 other than one PRB at comb 1, format 2 other than comb 1
and 1 to 16 PRBs, and format 3 other than comb 1 and the listed sizes. A ninth
job of a port-symbol is refused in the same way. The ``BAD_DESC`` or ``SLOTS``
status bit is set. The field checks come first, then the slot count, then the
UCI budget, and only the descriptor that fails is refused. A refused
descriptor still counts for ``last_job`` and ``last_port``. Formats 0 and 1
take the group check of the short sequences, and format 4 with SF 2 uses bit 0
of ``occ`` only.

Jobs that pass decode take job slots 0 to 7 in arrival order. Before the map is
built, the slots are compared in pairs, and the higher slot of a pair loses its
whole job (all its elements become zero) when:

* the two jobs own a common element (``OVERLAP``),
* they share a PRB and use the same source (``SOURCE``). The sources are ZC
  (kind 0), short sequence (kinds 1, 3, 4), Gold stream A (kinds 2, 5), Gold
  stream B (kinds 5, 6, 7) and DFT (kinds 6, 7),
* both are DFT jobs (``DFT``), since one DFT buffer serves a port-symbol.

Because allocations start on a PRB, and a PRB is exactly three words, two jobs
share a word only when they share a PRB. Every pair is compared, so a slot
that has already lost still refuses the slots above it, and a pair sets every
status bit whose condition holds. A job that is refused after taking a slot
still consumes its UCI beats.

UCI bits
========

Each job of kind 5, 6 or 7 that takes a slot consumes its UCI bits from the
encoder port in descriptor order. Each job starts on a new beat: bit ``i`` of
the job is bit ``i mod 64`` of its beat ``i div 64``, and the bits above the
job's count in its last beat are padding and are ignored. A UCI beat may
arrive before or after its descriptor. The UCI queue holds 16 beats. A
port-symbol whose UCI jobs need more than eight beats in total has the excess
jobs refused at decode with ``BAD_DESC``. This is the rule with
``REFUSED_BEATS`` at 0. With the bit at 1, refused UCI jobs take their beats
as well (Release 1.2).

Symbols, strobes and port-symbols
=================================

The scheduler sends the descriptors of a symbol as one or more port-symbols,
each closed by ``last_job``, and closes the last port-symbol of the symbol with
``last_port``. A symbol without jobs is sent as one descriptor of kind 15 with
both flags set. ``sym_strobe`` pulses for one cycle once per symbol, for every
symbol, and carries no number.

* The first port-symbol of a symbol (after reset, or after a port-symbol that
  had ``last_port``) needs one strobe. A strobe that arrives before its
  port-symbol can start is counted. Up to three strobes are counted, and a
  fourth sets ``STROBE`` and is lost.
* Each counted strobe releases exactly one symbol. A symbol whose port-symbols
  have no slot (kind 15 alone) is retired by its strobe without a sweep and
  without output.
* A later port-symbol of the same symbol starts in the cycle after the sweep
  before it, without a strobe.
* If the sweep engine is free and a strobe is counted, or a later port-symbol
  is due, while the port-symbol is not ready, the ``LATE`` bit is set and the
  port-symbol starts as soon as it is ready.

A port-symbol without a slot (kind 15 alone, or only descriptors refused at
decode) is retired without a sweep and without output, by its strobe when it
is the first of its symbol and otherwise when it would start. It still takes
the next job set in turn, and frees it when it is retired. Slot 0 never loses
a pair check, so a port-symbol with a slot always owns an element.

A port-symbol is ready when its ``last_job`` descriptor has been decoded, its
pair checks are done, its map is built, its sources are prepared (the ZC
recursion constants and ``R_N`` of each ZC job, the short sequences read from
the base-sequence RAM), and for formats 2 to 4 all of its UCI beats are in and
its DFT is done. The first map word and the first source values are then read
ahead, and the pipeline waits primed, with its root clock gates closed.

Minimum lead
------------

The latency bounds hold when the port-symbol was ready at its strobe. That is
the case, with the block idle otherwise, when the last descriptor was accepted
at least ``LEAD_DESC`` = 320 cycles before the strobe is sampled, the last UCI
beat of a format 2 job at least 16 cycles before, and the last UCI beat of a
format 3 or 4 job at least ``LEAD_DFT`` = 1024 cycles before. ``LEAD_DFT``
also holds for a format 3 or 4 job that loses a pair check. The longest
DFT at two butterfly lanes (180 points) and the pause of the look-ahead for a
format 2 sweep are included in ``LEAD_DFT``. With ``REFUSED_BEATS`` at 1 the
descriptors of UCI jobs also have leads, which the interface specification
gives in section Symbol strobe.

Data flow and units
===================

.. list-table::
   :header-rows: 1

   * - Unit
     - Job
     - Clock gate
   * - ``desc_queue``
     - descriptor FIFO (4 entries), decode and checks, two sets of eight job
       slots, port-symbol sequencing, strobe count, root gate enables
     - always on
   * - ``uci_queue``
     - 16-beat UCI buffer, beat ranges per job, in-order release
     - always on
   * - ``map_build``
     - pair checks, then the RE map of the next port-symbol into the idle map
       RAM, and its lowest owned word
     - ``gate_map``
   * - ``zc_gen``
     - ``R_N`` and recursion constants per ZC job, then the phases of one
       word and the ramp
     - ``gate_seq``
   * - ``short_seq``
     - short sequences from the base-sequence RAM, then the ramp
     - ``gate_seq``
   * - ``gold_scr`` (two)
     - Gold streams A and B, 64 bits a cycle, with a second state for the
       look-ahead in stream B
     - ``gate_mod``
   * - ``pucch_mod``
     - QPSK phases of the Gold-sequence RS and of format 2 for the sweep
     - ``gate_mod``
   * - ``dft_engine``
     - modulated block of formats 3 and 4, mixed-radix DFT of 12 to 192
       points in a DFT buffer with ``LANES`` butterfly lanes (one complex
       multiplier and one twiddle table each), and the sweep's read port
     - ``gate_dft``
   * - ``re_mapper``
     - the sweep head, source steering by the map, lane selection and word
       assembly
     - ``gate_lane``
   * - ``phase_iq`` (per lane)
     - phase-to-I/Q converter
     - ``gate_lane``
   * - ``cover_amp`` (per lane)
     - cover and amplitude multiplies
     - ``gate_lane``
   * - ``bank_ctrl``
     - ping-pong symbol banks, bank guard, write port, readout, output FIFO
       and IFFT port
     - ``gate_bank``
   * - ``cfg_port``
     - request/acknowledge front end in ``cfg_clk`` and the crossing
     - always on
   * - ``cfg_regs``
     - registers, status and the base-sequence RAM window in ``clk``
     - always on

Sweep
-----

For each port-symbol the sweep visits all 819 words once, starting at ``w0``,
the word of the lowest owned element, and wrapping modulo 819. Every job is
therefore visited in increasing element order. The sources deliver a whole
word at a time, and the lanes take ``LANES`` elements a cycle in sweep order,
so the word at position ``k`` of the sweep is written
``floor((4k + 3) / LANES) - floor(3 / LANES)`` cycles after the first. The trial
synthesis set ``LANES`` to 2 (the trial synthesis record in runs/ has the
counts), so a port-symbol takes 1638 cycles. The DFT butterflies follow
``LANES`` as well (DFT engine below). The next port-symbol's sweep may start
in the cycle after the last word of the current one, because each word
carries its port-symbol's context down the pipeline.

The map word of 16 elements holds a 4-bit owner code an element: bit 3 set
means owned, bits 2:0 give the slot. The map takes 205 words of 64 bits. The
role of an element inside its job (DMRS or data in format 2) follows from its
subcarrier.

Formats 3 and 4 are computed ahead. Once a DFT job's descriptor and all of its
UCI beats are in, ``dft_engine`` modulates the block and builds its transform
in the DFT buffer that the sweep is not reading. Port-symbols alternate between
two job-slot sets, and set ``s`` uses map RAM ``s`` and DFT buffer ``s``. The sweep has priority on Gold
stream B and on the modulator. The look-ahead has its own stream B state and
its own modulator datapath, and pauses in the cycles in which the sweep needs
stream B, so a format 2 sweep and a format 3 look-ahead never disturb each
other.

DFT engine
----------

The engine has ``LANES`` butterfly lanes, two in this design. Each lane
contains:

* one complex multiplier in the three-multiply form (three 16 by 17 bit
  multiplies), so the engine has 3 x ``LANES`` = 6 multipliers,
* its own lookup in the residual twiddle table (``dft_twiddle``), one twiddle
  a cycle, so the engine takes ``LANES`` twiddles a cycle,
* a path of shifts and adds for the r = 0 term,
* four accumulators and two round-and-saturate outputs.

Each stage reads one region of the DFT buffer (words 0 to 23 or 24 to 47)
and writes the other. Release 1.0 built four multiply-accumulate lanes of the
same form at every lane count, twelve multipliers with a table each, and
gave every output of a radix-R stage R steps. Its figures are kept under
Look-ahead and the lane count.

Product sharing
~~~~~~~~~~~~~~~

The stage sum of the DFT section is kept as it is, with exact products and
one ``rnd`` and one ``sat16`` per output. A lane uses one product for more than
one output only where the sum is then the same.

* The r = 0 term has phase 0 at every stage size, and ``W(0, D)`` is
  (32766, 1), not a real scale. The term is
  ``(32766 x0I - x0Q, 32766 x0Q + x0I)``, which the lane forms as
  ``(x0I << 15) - (x0I << 1) - x0Q`` and the same for Q.
* In a radix-2 stage one product ``P = x1 W(k, 2 Ns)`` serves both outputs.
* Radix 3 and 5 phases carry a rounded kernel term, so every term with
  r > 0 takes its own product.

The radix-2 sharing rests on the twiddle table. ``D = 2 Ns`` is a power of
two up to 64, so ``S_D Ns`` is exactly 2^23, and the phase of
``t = k + Ns`` is that of ``k`` less exactly 32768, half a turn. The u = 1
twiddle is therefore the same residual entry as the u = 0 one, turned two
quadrants further. The converter rounds after its quadrant turn, and a
negated value that is 2 modulo 4 before rounding comes out one step higher,
which is what the entry's two flags record. So
``W(k + Ns) = -W(k) + (cI, cQ)``, where ``(cI, cQ)`` are the entry's I and Q
flags, swapped when ``W(k)`` lies in quadrant 1 or 3. The lane forms

* ``z0 = sat16(rnd(x0 W(0) + P, 16))``
* ``z1 = sat16(rnd(x0 W(0) - P + x1 (cI + j cQ), 16))``

and the correction term costs adds of ``x1I`` and ``x1Q`` only. The flags are
zero for every pair up to Ns = 8. At Ns = 16 four of the 16 pairs carry a
correction and at Ns = 32 ten of the 32, so 14 of the 63 pairs, all in the
96 and 192-point jobs. Without the correction the stage size 32 pair at
k = 3 with x0 = 0 and x1 = (1013, 1013) gives z1 = (-702, -140) against
(-703, -140).

The sharing check (``python3 -m unittest tests.test_dft_sharing``, also in
the CI bench step) confirms from the reference model that ``W(0, D)`` is
(32766, 1) for all eighteen stage sizes, that every one of the 63 pairs
obeys the relation above with flags recomputed from the converter steps, and
that the shared butterfly equals the stage formula at every radix-2 stage
and k for 3,625 operand pairs (every sign and full-scale combination and
3,000 random pairs), saturation included. Whole transforms of all twelve
sizes with shared radix-2 stages also match the model.

Schedule
~~~~~~~~

In a radix-2 stage lane l takes ``j = 2p + l`` in step p, so the two lanes
read one sample pair and each does one butterfly a step.

* A radix-2 chunk is eight consecutive j, four steps. x0 comes from one
  aligned word, which the chunk reads into the x0 register at its first
  step, and x1 from one or two words, because ``L mod 8`` is 0, 2, 4 or 6.
  The xr word register, which holds the last word read for a term with
  r > 0, keeps the last x1 word, so a misaligned stage still reads each x1
  word once.
* A radix-2 chunk writes 16 samples as two words, words 2c and 2c + 1 while
  Ns is below 8, and otherwise the u = 0 word and the u = 1 word ``Ns / 8``
  words later.
* Radix 3 and 5 stages produce their outputs in natural order, a chunk of
  eight (two quads of four) at a time, and write one word a chunk. A quad is
  four consecutive k of one group and u. Its inputs of stream r are four
  samples at a half-word boundary, because ``g Ns + k0`` and ``r L`` are
  multiples of 4, so a pass over a chunk reads one or two words.
* A radix 3 or 5 chunk takes R - 1 passes (r = 1 to R - 1) of four steps.
  Each step feeds both lanes from one pair, and each lane keeps one
  accumulator for each step of a pass. The first pass adds ``x0 W(0)`` and
  the rounding bias from the x0 register, and the last one rounds and
  saturates into the output word. A chunk takes 8 steps at radix 3 and 16 at
  radix 5, and a last chunk of a single quad takes half as many.
* A radix 3 or 5 chunk needs x0 in its first pass only, so the x0
  half-words of the next chunk are fetched ahead into the x0 register during
  passes 2 to R - 1 of the current chunk, in port cycles that no step read
  needs.
* Each lane writes its results into one of two output banks of sixteen
  samples, chosen by the parity of the chunk. A radix-2 chunk fills both
  words of its bank and a radix 3 or 5 chunk one, and the words wait there
  until the port writes them, while the next chunk fills the other bank.

The DFT buffers stay single-port. The sequencer decides the use of the port
for the step of cycle E, and the access is issued at E + 1. A read word is at
the buffer pins at E + 2, where the xr word and x0 registers load it with
nothing in between, and the lanes take their operands at E + 4. A step whose
xr or x0 word is not held therefore reads it in its own cycle and is not
held for it. The port is given out in this order:

* Once the chunk that reuses a bank has issued its first step, its first
  result lands in the bank five port decisions later. The words still
  waiting there are written ahead of any step read within those five
  decisions, as late as their number allows, and the step still goes in
  such a cycle if it needs no read.
* A step that needs both its x0 word and its xr word reads x0 in a cycle
  without a step, and reads xr with the step in the next cycle.
* A step that misses one word reads it in its own cycle.
* In a cycle that no read needs, a radix 3 or 5 chunk fetches the next
  chunk's x0 if it is not yet held, and otherwise a finished word is
  written.

Once the last step of a stage is issued, the remaining words are written,
and the next stage starts when every result has landed and every word is
written. A radix-2 chunk of four steps needs two or three reads and two
writes, and begins with a cycle without a step whenever its first x1 word
is not already held, while radix 3 and 5 chunks leave port cycles free. The held steps therefore come mainly from the radix-2 stages.

Multiply steps
~~~~~~~~~~~~~~

With ``L = M / R`` butterflies a stage, a radix-2 stage takes ``ceil(L / 2)``
steps at two lanes, a radix-3 stage M steps (two products an output) and a
radix-5 stage 2M steps (four products an output). The release 1.0 column is
``M x (sum of the radices) / 4``. Held steps, stage set-up and drains come on
top (LEAD_DFT at two butterfly lanes).

.. list-table::
   :header-rows: 1

   * - Points
     - Stages of 2, 3, 5
     - Radix 2 steps
     - Radix 3 steps
     - Radix 5 steps
     - Total
     - Release 1.0
     - Measured, start to done
   * - 12
     - 2, 1, 0
     - 6
     - 12
     - 0
     - 18
     - 21
     - 63
   * - 24
     - 3, 1, 0
     - 18
     - 24
     - 0
     - 42
     - 54
     - 101
   * - 36
     - 2, 2, 0
     - 18
     - 72
     - 0
     - 90
     - 90
     - 152
   * - 48
     - 4, 1, 0
     - 48
     - 48
     - 0
     - 96
     - 132
     - 179
   * - 60
     - 2, 1, 1
     - 30
     - 60
     - 120
     - 210
     - 180
     - 275
   * - 72
     - 3, 2, 0
     - 54
     - 144
     - 0
     - 198
     - 216
     - 275
   * - 96
     - 5, 1, 0
     - 120
     - 96
     - 0
     - 216
     - 312
     - 335
   * - 108
     - 2, 3, 0
     - 54
     - 324
     - 0
     - 378
     - 351
     - 464
   * - 120
     - 3, 1, 1
     - 90
     - 120
     - 240
     - 450
     - 420
     - 533
   * - 144
     - 4, 2, 0
     - 144
     - 288
     - 0
     - 432
     - 504
     - 563
   * - 180
     - 2, 2, 1
     - 90
     - 360
     - 360
     - 810
     - 675
     - 916
   * - 192
     - 6, 1, 0
     - 288
     - 192
     - 0
     - 480
     - 720
     - 665

The last column is the free pass of the DFT unit bench
(``tests/unit/run.sh dft_engine``) at the RTL freeze, commit ``a11dc85``, in
cycles from start to done. Seeds 1 and 2 give the same figures. The 180-point
job has the most steps at two lanes and takes the longest, where the
192-point job had the most at four. The cycles above the steps are the
modulation, the held steps and the drains. They grow with the number of
radix-2 stages, from 45 at 12 points and 106 at 180 points to 185 at 192
points, as the schedule expects. The run record Format 3 leads and the DFT
unit bench (section Release 1.1) also gives the cycles with the 8-cycle hold
and with random refusals, and the figures of the first two-lane netlist
(commit ``32e811c``), which the register trim moved by up to 7 cycles.

The trial synthesis counted every unit again for release 1.1 (trial
synthesis record, section Release 1.1). Alone, the engine has 21,480 cells
against 26,181 in release 1.0, and its two tables and six multipliers take
8,420 cells against 16,824 for four tables and twelve multipliers. The lanes
and the converter keep their slices, and the DFT slices are drawn again for
the two-lane engine (DFT slices). The outline of the release 1.1 RTL freeze
is derived under RTL freeze.

Pipeline
--------

.. list-table::
   :header-rows: 1

   * - Stage
     - Cycles
   * - Strobe register and release of the sweep head
     - 2
   * - Source step (recursion, primed table, Gold bits, DFT sample) and ramp
     - 3
   * - Phase to I/Q (DFT samples are delayed alike)
     - 5
   * - Cover multiply
     - 3
   * - Amplitude multiply, round and saturate
     - 3
   * - Word assembly and bank write register
     - 1
   * - Total of the stages listed
     - 17

Latency counts clock edges, from the edge that samples ``sym_strobe`` to the
edge that writes the first owned element into its bank macro. The latency run
measures 19: the sweep head issues its first word at edge ``s + 2`` and the
write follows 17 edges later. Two cycles of that path are therefore not in the
table above, and one cycle of the 20-cycle bound is left.

Memories
========

.. list-table::
   :header-rows: 1

   * - Group
     - Macro
     - Count
     - Word layout
   * - ``u_bank``
     - fakeram_256x128
     - 8
     - Bank ``b`` holds macros ``4b`` to ``4b+3``. Word ``w`` goes to macro
       ``w mod 4`` at address ``w div 4``. Element ``k`` of the word is in
       bits ``32k+31:32k``.
   * - ``u_remap``
     - fakeram_256x64
     - 2
     - Map ``s``, word ``a`` holds elements ``16a`` to ``16a+15``, owner code
       of element ``16a+n`` in bits ``4n+3:4n``.
   * - ``u_bsp``
     - fakeram7_128x64
     - 1
     - Word ``4u+l``, code of element ``n`` in bits ``2n+1:2n``.
   * - ``u_dftbuf``
     - fakeram7_64x256
     - 2
     - Eight samples a word. The finished transform has ``Y(m)`` in word
       ``m div 8``, bits ``32 (m mod 8) + 31 : 32 (m mod 8)``. The words from
       24 up are the engine's working area.

Every SRAM sits behind a wrapper module with its own behavioural model. The
SRAM views are typical only, so their timing carries a 10% derate and every
figure that rests on them is an estimate. Every SRAM read is captured in a
register at the macro's pins, and nothing else happens in that cycle.

Symbol banks
------------

Port-symbols alternate between bank 0 and bank 1. The readout of a
port-symbol starts once its word 0 is written, and then reads words 0 to 818 in
order, never passing the sweep. A bank is written again only as fast as the
IFFT has read it: the sweep head issues word ``w`` of a bank only after the
readout has issued word ``w`` of the port-symbol that the bank held before. A
write always takes its macro, and a read that meets a write in one macro waits
a cycle. Every macro's read data passes through the same number of registers to
the output FIFO, and the FIFO holds every beat in flight when ``ifft_ready``
falls. IFFT back-pressure therefore slows the sweep and, once the queues fill,
drops ``desc_ready``.

Clocks and resets
=================

Configuration crossing
----------------------

The configuration port is a four-phase handshake. ``cfg_req`` and the address
and data are registered in ``cfg_clk`` and held by the outside until
``cfg_ack``. The request crosses into ``clk`` through a two-stage synchroniser.
On its rising edge the access is performed once in the compute domain, where
the read data is captured and the acknowledge level is set. The level returns
through a two-stage synchroniser into ``cfg_clk``, where ``cfg_ack`` and
``cfg_rdata`` are registered. When the request falls, the acknowledge level
clears, and ``cfg_ack`` follows.

* The acknowledge level and the read-data register are cleared while the
  synchronised request is low, never by ``rst_n``.
* During a compute reset the start of a new access is blocked, and no access
  starts while the acknowledge level is set. So an access performed before a
  compute reset completes with its own data, and is never performed twice.
* During a configuration reset ``cfg_ack`` and ``cfg_rdata`` are low. An
  access in flight is performed at most once.

Resets
------

Each reset is synchronised in its own domain by two stages and then used as a
synchronous reset, because the ASAP7 scan flops have no asynchronous reset.
``rst_n`` must stay low for at least 32 ``clk`` cycles and ``cfg_rst_n`` for at
least 16 ``cfg_clk`` cycles, with both clocks running. These cover the
synchroniser, the gate enable register, the gate's latch and the longest reset
pipeline. At power-up both resets are asserted together.

* While the compute domain is in reset, ``desc_ready``, ``uci_ready`` and
  ``ifft_valid`` are low, from the first cycle of internal reset. Queues, job
  slots, strobes and readouts are dropped, and registers return to their reset
  values. The base-sequence RAM keeps its contents.
* While the configuration domain is in reset, ``cfg_ack`` is low.

Clock gating
------------

Root gates ``gate_map``, ``gate_seq``, ``gate_mod``, ``gate_dft``,
``gate_lane`` and ``gate_bank`` are ICG cells behind the ``clock_gate``
wrapper, with the test enable on ``scan_en``. Each sits next to the clock entry
and is driven straight from an enable register beside it, because a root gate
sees the clock before the tree's insertion delay. Each is forced open while
the synchronised compute reset is asserted. The gates of the sequence sources,
the lanes and the bank close once a port-symbol is primed and the pipeline,
the readout and the output FIFO hold no work, and open again from the
registered strobe. Between symbols only ``desc_queue``, ``uci_queue``,
``cfg_port`` and ``cfg_regs`` clock.

The gates keep to the following timing, in which edge ``s`` is the edge that
samples a strobe. A closed gate passes no clock edge.

* After a compute reset every root gate is closed from the eighth edge after
  the first one that samples ``rst_n`` high until the first descriptor is
  accepted. Configuration writes open none of them.
* A symbol that waits for its strobe finds every root gate closed from the
  latest of three edges until edge ``s + 1``. These are the edge ``LEAD_DFT``
  cycles after the last descriptor or UCI beat accepted, the eighth edge
  after the last beat of the port-symbols before it, and the edge
  ``LEAD_DFT`` cycles after the last edge that freed a job set for a
  port-symbol whose descriptors were accepted while both sets were busy. This
  holds while no further descriptor or UCI beat arrives.
* When the strobe releases a primed port-symbol, ``gate_seq``, ``gate_mod``,
  ``gate_dft`` and ``gate_lane`` pass every edge from ``s + 2`` through the
  write edge of the sweep's last word, and ``gate_bank`` every edge from
  ``s + 2`` through the edge that takes the port-symbol's last beat.

A descriptor accepted while both job sets are busy waits in the descriptor
FIFO or in one of the three decode stages, and leaves decode only once a set
is freed. The set of port-symbol ``k`` is freed at edge ``F``, the edge after
the write edge of its sweep's last word, or, for a port-symbol without a slot,
at the edge that retires it. The waiting port-symbol is then prepared as if
its descriptors had just arrived, however long they waited, and its UCI beats
already in count from ``F`` too. Its gates open only from there:

* Decode takes the waiting descriptors one a cycle from cycle ``F``. In the
  cycle after the one that closes the port-symbol, the map build, the source
  preparation and, for a format 3 or 4 job whose beats are in, the transform
  are started, and ``gate_map``, ``gate_seq``, ``gate_mod`` and ``gate_dft``
  pass edges from the second edge after that decision, because the enable
  register adds a cycle.
* Each closes after its engine is done, ``gate_map`` after the map build,
  ``gate_seq`` after the source preparation, ``gate_mod`` and ``gate_dft``
  after the transform.
* Once the map, the sources and the transform are done, ``gate_seq`` and
  ``gate_lane`` pass the edges of the priming, about 8, and the port-symbol
  waits primed. ``gate_bank`` does not open.

Where the port-symbol before it follows ``k`` back to back these gates are
open for that sweep anyway. They show in a wait only when the port-symbol
that holds the other set waits for its own strobe while ``k``'s set is
freed. In the root-gate testbench, with three descriptors waiting and a
180-point format 3 job, they passed edges up to ``F + 603`` at four lanes
(run record Root gates with both job sets busy). In the workload run's
primed wait no set is freed before the strobe, so the descriptors that wait
in the FIFO open no root gate. What clocks there beyond what clocks between
symbols is the scheduler input register (``desc_data_in``, 119 flops behind two
inferred gates), which loads on ``desc_valid`` alone and so passes every edge
while the scheduler holds a descriptor against a low ``desc_ready``.

Synthesis infers further gates for every register group of 16 bits or more
that shares a load enable, with up to 64 registers behind one gate. Within the
queues every storage register loads only on a valid beat or a moving job, the
input data registers included, so that their gates stay shut while the ports
are idle and only the queues' control and read registers clock between
symbols.

The tree above the gates is what clocks between symbols. It reaches the six
root gates and their enable registers at the clock entry, about 100 inferred
gates and 340 registers of the queues and configuration registers, and the
clock pins of the two map RAMs and the base-sequence RAM. An inferred gate's
clock pin (2.1 fF) loads the tree more than four flops do, so gates of 16
registers each (310 gates on this tree) cost more idle power than the
registers that they stop. With 64 a gate the tree above the gates takes 101
buffers and about 1 mW at SS, and the idle share is 11.6% (clock structure
record). Every branch, gated or not, is balanced to the same insertion delay,
because the queues' port registers must stay near the mean clock arrival.

Each SRAM clock pin is taken off the tree before it is built and joined
afterwards by a short buffer chain to the net of its own branch whose arrival
lies nearest the median of that branch's registers. The SRAM pins then lie
within the registers' spread, and the ``clk`` skew at SS is that of the
registers (53.4 ps on run f1).

Scan
----

The design has 16 scan chains on ``clk`` and one on ``cfg_clk``, never mixing
domains and never ending on a synchroniser's first stage, stitched by location
after global placement. ``scan_in`` and ``scan_out`` stand in the RTL, with the
outputs tied low until stitching.

Once the clock tree is built, and before hold is repaired, the flops of each
domain are joined again by clock branch into chains of the same lengths. A
shift path between flops under different clock gates shares little of its
clock path, so the derates cost it up to 30 ps of hold. Ordering by branch took
the routed layout from 5,805 hold buffers (run o0) to 1,815 (run o1, hold
buffer record). Inside a branch the flops follow location: the flops of one
gate stay together, its leaves are visited in a short path between their
centres, and the flops of a leaf in a short path from the end nearest the last
flop. At four lanes that took the chains from 79,883 um, in the order of a walk
of the tree, to 49,685 um (four-lane closure record).

Floorplan
=========

The core is a 1.6 to 1 rectangle sized for 62% utilisation, counting standard
cells, taps and macros over the core area. Data flows from west to east.

* The eight bank macros form one row along the south edge, flush with the east
  end, in back-to-back pairs (R0 with pins to the west, MY with pins to the
  east), so that each channel between pairs serves two macros.
* The lanes sit in the west column in bit-ordered slices: bit ``b`` of word
  slot ``j`` sits at the height of ``wd_in[32j+b]``. At two lanes the slices
  are drawn by word slot at the word-assembly registers, and the two lanes'
  pipeline registers stand in fixed bands behind them, one column a stage.
* The two DFT buffers sit in the north band above the west column, facing each
  other across the channel of their pin registers, which are sliced by sample
  across it. The two DFT butterfly lanes share a strip directly south of
  them, with the two output banks in a band below the strip.
* The IFFT output registers stand at the east edge at the heights of their
  pins.
* The read path runs east through the channels at the ``rd_out`` heights into
  the output FIFO at the east edge, where the IFFT pins lie.
* The north band also holds the two map RAMs, the base-sequence RAM beside
  ``short_seq``, the queues near the west pins and the configuration logic
  under the north pins.
* No macro is rotated, and a 2 um halo surrounds each one.

The power grid has M1 and M2 rails, M5 and M6 straps over the logic and across
each SRAM's M4 supply stripes, and an M8 and M9 mesh that carries the block's
power pins. Signals route on M7 and below.

Floorplan derivation
====================

The outline follows from the area that the core must hold at 62% utilisation
in a 1.6 to 1 rectangle. The macro sizes are those of the ASAP7 fakeram LEF
views. The cell area uses the unit estimate below at the average of 0.1125 um2
a cell that the first area estimate assumed (9,000 um2 for 80,000 cells), and
the scan flops add their extra width over plain flops. Every figure here is
set again from the trial synthesis counts.

.. list-table::
   :header-rows: 1

   * - Item
     - Basis
     - Area (um2)
   * - Symbol banks
     - 8 x fakeram_256x128, 16.72 x 84.0
     - 11,235.8
   * - Map RAMs
     - 2 x fakeram_256x64, 16.72 x 42.0
     - 1,404.5
   * - Base-sequence RAM
     - 1 x fakeram7_128x64, 16.72 x 21.6
     - 361.2
   * - DFT buffers
     - 2 x fakeram7_64x256, 33.25 x 46.8
     - 3,112.2
   * - Standard cells
     - 85,000 x 0.1125
     - 9,562.5
   * - Scan flops
     - 14,300 flops x (0.3645 - 0.2916), SDFHx1 over DFFHQNx1
     - 1,042.5
   * - Taps
     - about 7,900 x 0.108 x 0.27, one each 25 um of row and at row ends
     - 231.6
   * - Total
     -
     - 26,950.3

The core therefore needs 26,950 / 0.62 = 43,468 um2, which is 263.7 by
164.8 um at 1.6 to 1. We round the height to 611 rows of 0.27 um (164.97 um)
and the width to 4,888 sites of 0.054 um (263.952 um), which keeps 1.6 to 1
exactly and gives 61.9% utilisation. Each further 10,000 cells adds about
1,800 um2 of core, or 5.5 um of width and 3.4 um of height.

The flow sizes the core the same way from the synthesized netlist
(``flow/floorplan.py``). For release 1.0, at two lanes with the inferred clock
gates, the trial synthesis gave 84,636 cells and 12,606 um2 of cells. The scan
swap adds 1,280 um2 and the repair after placement about 4% of the cell area,
so the core comes to 282.15 by 176.58 um and the placed design measures 61.5%
(commit ``5654cc2`` with the sizing of the next commit, run in the clock
gating record).

RTL freeze
----------

Release 1.1 freezes the RTL as it stands at commit ``a11dc85``, with
``LANES`` = 2 and the two-lane DFT engine. We freeze once the worst setup
slack of the placed design, with ideal clocks, the setup uncertainty and
scan, is no worse than 5% of the 740 ps period (-37 ps). The placement of
commit ``4aded99`` (``make place``, with the DFT slices below) has a worst
setup slack of -7.45 ps at SS, 1.0% of the period, and a TNS of -7.45 ps,
on one radix-2 partner sum in DFT lane 0.

The flow sizes the outline from the synthesized netlist of the freeze in the
way described above: 78,030 cells and 11,742.5 um2 of standard cells, 18,964
registers to be swapped for scan flops, and 4% for the repair after
placement, at 62% placed utilisation in a 1.6 to 1 core. Against release 1.0
the netlist has 144.1 um2 less cell area but 965 more registers to swap. The
height rounds to 649 rows as before, and the width to 5,185 sites, seven
fewer than in release 1.0.

.. list-table::
   :header-rows: 1

   * - Outline
     - Die (um)
     - Core (um)
     - Die area (um2)
   * - Release 1.1 freeze (78,030 cells)
     - 284.310 x 179.550
     - 279.990 x 175.230
     - 51,047.9

The placed design measures 61.6% (cells 13,903.0 um2, taps 188.4 um2 and
macros 16,113.7 um2 over the core's 49,062.7 um2, ``make utilisation``),
with a core aspect of 1.598, and 6,959 registers stand inside their slices.
The pin edges, the macro order and the macro orientations are those of
release 1.0. The die area of this outline, 51,048 um2, is a goal of the
sign-off configuration, and the locked limit of 51,736 um2 from the release
1.0 freeze stays in force beside it. A later RTL change needs a reason from
a report, a review or a failing test, written in its commit.

Release 1.0 froze the RTL at commit ``cc4bdbb``, with ``LANES`` = 2 and the
four-lane DFT engine. Its die area (at most 51,736 um2, the outline declared
at that freeze) is one of the specification's limits, beside the two-lane
throughput and latency bounds of the overview. The floorplan is sized from
the synthesized netlist for 62% utilisation in a 1.6 to 1 core, so a
synthesis setting can move the outline within that bound.

.. list-table::
   :header-rows: 1

   * - Outline
     - Die (um)
     - Core (um)
     - Die area (um2)
   * - Declared at freeze (84,478 cells)
     - 286.416 x 180.630
     - 282.096 x 176.310
     - 51,735.3
   * - With up to 64 registers a clock gate (81,762 cells)
     - 284.688 x 179.550
     - 280.368 x 175.230
     - 51,115.7

The second outline was built for release 1.0. Its placed design measured
61.6% (cells 13,980.3 um2, taps 190.8 um2 and macros 16,113.7 um2 over the
core), with a core aspect of 1.600, and repair after the tree brought the
routed design to 63.5%.

Bank row
--------

The eight bank macros stand along the south edge at y = 0 in four
back-to-back pairs, each an R0 macro with its pins to the west and an MY macro
with its pins to the east, 2 um apart at their backs. A pair is therefore
35.44 um wide and the four pairs take 141.76 um. Channel 0 lies west of the
first pair, channels 1 to 3 between pairs, and channel 4 at the east edge.

The read-path cells of a channel sit in the ``rd_out`` band, 36.6 um high, at
60% density, and its write fan-out (one buffer for each ``wd_in`` bit of each
macro) fits in the ``wd_in`` band above. The width assumes that the read
chain has a register in channels 2 and 4, so that data crosses at most two
pairs in a cycle, and that the macros of channels 3 and 4 get one balancing
stage to keep every macro at the same register count. The output FIFO, the
skid and the output registers sit north of the row at the east edge, beside
the IFFT pins.

.. list-table::
   :header-rows: 1

   * - Segment
     - Registers
     - Width (um)
   * - Channel 0
     - 128 capture, control
     - 2.3 + 2.0 halo
   * - Pairs 0 to 3
     - 8 macros
     - 141.8
   * - Channel 1
     - 256 capture with a 2-to-1 select, control
     - 5.4 + 4.0 halo
   * - Channel 2
     - 256 capture with a 2-to-1 select, 128 chain with a 3-to-1 select,
       control
     - 9.1 + 4.0 halo
   * - Channel 3
     - 256 capture with a 2-to-1 select, 128 balancing, control
     - 7.5 + 4.0 halo
   * - Channel 4
     - 128 capture, 128 balancing, 128 chain, control
     - 8.1 + 2.0 halo
   * - Row
     -
     - 190.2

Flop area is that of SDFHx1 (0.3645 um2), and a select bit is 0.13 um2. The
row is about 14 um wider than the first estimate of 176 um. Halos take 16 um
of the channels and the gaps between pair backs another 8 um.

West column
-----------

The west column is what the row leaves, 264.0 - 190.2 = 73.8 um wide and
86 um high (the bank height and its halo). Its 6,340 um2 hold the four lanes
(32,000 cells and 3,000 scan flops, 3,820 um2), so it runs at 60% before
routing. The DFT datapath does not fit here as well and sits in the north band
directly south of the DFT buffers, in the lane strip and the output bank band
(DFT slices), about 30 um high with the halo. The two DFT buffers (MY and R0,
facing each other) and their register channel take 87.7 um from the west edge
at the top of the core.

Pin heights
-----------

Every signal pin of the four macro types is a 24 nm high shape on M4 at the
left edge (x = 0), and MY moves it to the right edge at the same height. The
table gives the lower edges of the first and last bits, and bit ``i`` of a bus
lies at the first height plus ``i`` times the pitch.

.. list-table::
   :header-rows: 1

   * - Macro
     - ``rd_out`` (um)
     - ``wd_in`` (um)
     - Pitch (um)
   * - fakeram_256x128
     - 0.048 to 36.624
     - 39.216 to 75.792
     - 0.288
   * - fakeram_256x64
     - 0.048 to 18.192
     - 19.104 to 37.248
     - 0.288
   * - fakeram7_128x64
     - 0.048 to 9.120
     - 9.792 to 18.864
     - 0.144
   * - fakeram7_64x256
     - 0.048 to 12.288
     - 19.536 to 31.776
     - 0.048

With the bank row at y = 0, the slice of ``wd_in[32j+b]`` is the cell row that
holds y = 39.216 + 0.288 (32j + b). The 128 bits span 36.6 um, or 135.5 rows,
so each bit gets one row and eight rows are spare. The DFT buffer packs 256
bits into 12.24 um, four to five a row, so its pin registers are sliced by
sample (32 bits, 1.54 um) instead of by bit.

DFT slices
----------

The DFT slices of the two-lane engine (commit ``4aded99``) hold 3,308
registers:

* The registers that load from the DFT buffer pins stand in the channel
  between the two buffers: the xr word (256), the half word of the sweep
  (128) and the x0 samples (256). The xr word takes the west third of the
  channel, the half word the middle third and the x0 samples the east third.
  Each sample takes a band of rows, and the eight bands fill the channel's
  height in sample order. Because both buffers are written with the same
  word, the 256 write wires cross the channel in the rows of the ``wd_in``
  pins, so the bands skip those rows and one row either side, which are left
  to the write select. The rows are filled only half, since the buffer
  select in front of the registers stands in the channel too.
* The two butterfly lanes share a strip directly south of the buffers'
  halo, from the west edge of the core to the east edge of the east buffer,
  one half a lane. Bit b of an I value lies in row b of the strip and bit b
  of a Q value in row 36 + b, so the strip is 72 rows (19.44 um) high. Each
  lane runs east in seven stage columns sized to their registers: the
  twiddle phase, the table value and its product, then the factors with the
  r = 0 term and the lane's operand registers, the three products, the four
  sums and the two outputs.
* The two output banks (1,024 registers) take a band of 32 rows below the
  strip, one row for each bit of a sample, in 32 columns across the strip.
  The four words that feed one sample of ``wd_in`` (the low and high words
  of both banks) stand side by side, so the write select of each bit is
  short.

The channel is sized for its registers and the write select. At 1.5 times
the area of a scan flop for each of the 640 registers and a select of five
sources (four 2-to-1 selects of 0.13 um2) on each of the 256 write bits, at
60% density over the buffer height of 46.8 um, it needs 17.2 um, and with a
2 um halo either side 21.222 um on the site grid. Partial blockages keep the
lane strip at 55% and the channel at 60%.

Cell estimate
=============

The estimate starts from the first per-unit figures and splits them over the
units of this specification. It counts cells at four lanes, flops included,
and the trial synthesis counts replace it.

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells
     - Flops
     - Basis
   * - ``phase_iq`` (four)
     - 14,000
     - 1,300
     - 15 rotation steps on 20-bit x, y and z in five stages
   * - ``cover_amp`` (four)
     - 18,000
     - 1,700
     - six 16 by 16 multiplies a lane, round and saturate
   * - ``dft_engine``
     - 15,000
     - 1,500
     - four butterfly lanes, each a complex multiplier in the three-multiply
       form (12 multiplies), the look-ahead's stream B state and modulator,
       buffer addressing and sample select
   * - ``zc_gen``
     - 5,000
     - 900
     - ``R_N`` divider, recursion constants kept for eight slots, four
       modular recursions, ``P(r)`` multiplies (12 by 28 bits) and ramps
   * - ``short_seq``
     - 1,500
     - 400
     - eight 48-bit sequences, code select, ramp and payload adds
   * - ``gold_scr`` (two)
     - 4,500
     - 300
     - x1 and x2 stepping 64 bits a cycle, profile select
   * - ``pucch_mod``
     - 1,000
     - 100
     - QPSK phases, DMRS and data bit select
   * - ``map_build``
     - 4,000
     - 300
     - 28 pair checks, 16 elements against eight slots a cycle, ``w0``
   * - ``re_mapper``
     - 4,500
     - 600
     - sweep head, map word select, source steering, lane context, word
       assembly
   * - ``bank_ctrl``
     - 6,500
     - 2,800
     - 1,024 capture flops, chain and balancing, an output FIFO of eight
       beats, skid and output registers, guard and readout
   * - ``desc_queue``
     - 5,500
     - 2,300
     - four-entry FIFO, 16 slots of 105 bits, decode checks, strobe count,
       gate enables
   * - ``uci_queue``
     - 3,000
     - 1,100
     - 16 by 64 buffer, beat ranges, read select
   * - ``cfg_port``, ``cfg_regs``
     - 2,500
     - 1,000
     - cover and Gold profiles (752 bits), status and counters, read select,
       handshake, synchronisers and clock gates
   * - Total
     - 85,000
     - 14,300
     -

The trial synthesis replaced this estimate. At the release 1.1 RTL freeze
the whole design synthesizes to 78,030 cells with 18,964 registers, in line
with the planned size of about 80,000 cells (trial synthesis record, section
Release 1.1).

The lanes keep the first figure of 32,000 cells. Against the first table,
``dft_engine`` loses its share of the modulators to ``gold_scr`` and
``pucch_mod`` but gains the look-ahead's own stream B state and modulator,
and ``desc_queue`` grows with the second slot set and the pair-check inputs.

The twiddle source of ``dft_engine`` is left out of the total. A 192-point
transform needs up to ``LANES`` distinct twiddles a cycle in its last stage,
and each is a converter output, so one converter for each butterfly lane
would add about 15,000 cells and bring the total to about 100,000. Each lane
reads a table of the converter's results for the residual angles instead
(DFT engine). The converter's rotation steps are also the part most likely to
grow at 740 ps, because each of its five stages chains three 20-bit
add-and-subtract steps.

Minimum lead derivation
=======================

A port-symbol is ready at its strobe when its last descriptor and its last
UCI beat arrive early enough for every step after them to finish. We count the
steps from the cycle in which that input is accepted, with the block otherwise
idle. The latency run checks these figures: it sets the last descriptor and
the last UCI beat at exactly the stated leads and expects no ``LATE``.

LEAD_DESC
---------

.. list-table::
   :header-rows: 1

   * - Step
     - Cycles
   * - Wait behind three earlier descriptors in the FIFO
     - 4
   * - Decode and checks
     - 3
   * - Pair checks, 28 pairs at one a cycle, and pipeline
     - 30
   * - Map build, 205 words at one a cycle, and pipeline
     - 208
   * - Priming: first map word, first source values, gate enable
     - 6
   * - Map path
     - 251

The sources are prepared alongside. A ZC job takes about 32 cycles (the
29-step division for ``R_N``, with the recursion constants formed by modular
adds beside it), one job at a time, so eight ZC jobs that arrive back to back
are done 256 cycles after the last decode, or 262 cycles after the last
descriptor with priming. The short sequences need at most eight reads of the
base-sequence RAM. The slower path is therefore the ZC one at 262 cycles, and
``LEAD_DESC`` = 320 keeps 58 cycles (18%) in hand.

The last UCI beat of a format 2 job needs only to be stored, its job's beat
range closed and its first bits read ahead, about 8 cycles against the 16
allowed.

LEAD_DFT
--------

This is the estimate of release 1.0, whose engine had four
multiply-accumulate lanes. The release 1.1 engine is derived under LEAD_DFT
at two butterfly lanes.

.. list-table::
   :header-rows: 1

   * - Step
     - Cycles
   * - Last UCI beat stored
     - 2
   * - Modulation of 192 QPSK symbols into 24 buffer words, and pipeline
     - 28
   * - Multiply-accumulates: 192 x 15 / 4 (192 = 2^6 x 3, radices summing to
       15)
     - 720
   * - Stage drains: 7 stages x 10 cycles
     - 70
   * - Look-ahead pause for one format 2 sweep
     - 96
   * - Priming of the first DFT sample
     - 3
   * - Total
     - 919

The 180-point transform (2^2 x 3^2 x 5) also has radices summing to 15 and
needs 180 x 15 / 4 = 675 cycles in five stages, so 192 points is the longest.
A format 2 sweep needs stream B only on its data words. The UCI limit of eight
beats a port-symbol allows at most 32 PRBs of format 2, which is 96 words, so
one sweep pauses the look-ahead for at most 96 cycles. ``LEAD_DFT`` = 1024
keeps 105 cycles (10%) in hand. A look-ahead of about 920 cycles can overlap
two sweeps, and with two pauses it needs 1,015 cycles, still inside the lead.

The stage drain assumes that the single port of the DFT buffer reads a word
every second cycle and writes in the cycles between, and that the twiddles
arrive at ``LANES`` a cycle without a stall. Either stall adds to the total
and must show up in the latency run.

Look-ahead and the lane count
-----------------------------

This section records release 1.0, whose engine kept four multiply-accumulate
lanes at ``LANES`` = 2. Release 1.1 follows ``LANES`` with the engine under
DFT engine, and its two-lane figures replace the two-lane column below.

The table above is the estimate that set ``LEAD_DFT``. The frozen RTL, with
four multiply-accumulate lanes, releases the 192-point QPSK port-symbol of the
latency run 866 cycles after its last UCI beat. A copy of the testbench with
``LEAD_DFT`` at 866 passes the latency run (seed 1, commit ``93b90f8``), and
one at 865 fails it with ``LATE``. The DFT unit bench (seed 1) takes 854
cycles from start to done for both 16-PRB jobs, and a trace of the engine in
the same latency run splits the total as below. No two-lane engine exists, so
the two-lane column doubles the multiply-accumulate steps and keeps every
other row.

.. list-table::
   :header-rows: 1

   * - Step
     - Four lanes, as built
     - Two lanes
   * - Last UCI beat stored, DFT start
     - 3
     - 3
   * - Modulation into 24 buffer words
     - 28
     - 28
   * - Multiply-accumulates, 192 x 15 / lanes
     - 720
     - 1440
   * - Steps held because a write takes their read slot
     - 66
     - 66
   * - Stage set-up (2), six drains between stages (5 each), last drain (8)
     - 40
     - 40
   * - DFT done to port-symbol releasable
     - 9
     - 9
   * - Total
     - 866
     - 1586

The look-ahead needs stream B only while it modulates, six times for this
job. The sweep takes stream B for one cycle at the first data word of a
format 2 job and one at every further 64 bits, not for every data word, so
the pause does not double at two lanes. The limit of eight UCI beats a
port-symbol bounds it at 8 cycles a sweep at every lane count. Counted as
above, a cycle for each data word, it would be 96 cycles at four lanes and
192 at two.

The lead that each case needs keeps 10% of itself in hand, as in the
derivation above, so it is the look-ahead divided by 0.9 and rounded up.

.. list-table::
   :header-rows: 1

   * - Case
     - Look-ahead
     - Left of a 1638-cycle sweep
     - Left of ``LEAD_DFT`` = 1024
     - ``LEAD_DFT`` needed
   * - Four lanes
     - 866
     - 772
     - 158
     - 963
   * - Four lanes, one format 2 pause
     - 874
     - 764
     - 150
     - 972
   * - Two lanes
     - 1586
     - 52
     - 562 short
     - 1763
   * - Two lanes, one format 2 pause
     - 1594
     - 44
     - 570 short
     - 1772

When back-to-back port-symbols each carry a 16-PRB format 3 job, the
transform of one starts when the port-symbol two places before it retires,
and it must be primed when the sweep before it issues its last word, 1620
cycles later. In a run of the testbench on such a case (four of them in one
symbol, then with format 2 port-symbols between them), which is not in the
case set, the frozen RTL took 869 to 880 cycles from retirement to primed,
with no ``LATE`` and a sweep every 1638 cycles. Two lanes would add 720, so
the look-ahead would keep up with 20 to 31 cycles in hand, about 2% of a
sweep against the 10% that the leads keep.

The two-lane column takes the buffer port stalls of the four-lane schedule.
A stall is a cycle whose read slot holds a write, so the transform can have
at most 168 (seven stages of 24 words). At that bound the two-lane look-ahead
would take 1688 cycles, longer than a sweep.

LEAD_DFT at two butterfly lanes
-------------------------------

At two butterfly lanes the 180-point job has the most multiply steps,
90 + 360 + 360 = 810 against 480 for 192 points, so it sets the lead. The
overheads around the steps are counted in two ways:

* as the release 1.0 trace measured them for the 192-point job (seven
  stages, 66 held steps), with the format 2 pause of 8 cycles,
* for the 180-point job itself (23 buffer words, five stages) with a step
  held at every write of every stage, 5 x 23 = 115.

.. list-table::
   :header-rows: 1

   * - Step
     - Release 1.0 overheads
     - 180 points, a step held at every write
   * - Last UCI beat stored, DFT start
     - 3
     - 3
   * - Modulation into 24 or 23 buffer words, and pipeline
     - 28
     - 27
   * - Multiply steps, 90 + 360 + 360
     - 810
     - 810
   * - Steps held by writes
     - 66
     - 115
   * - Stage set-up (2), drains between stages (5 each), last drain (8)
     - 40
     - 30
   * - DFT done to port-symbol releasable
     - 9
     - 9
   * - Look-ahead pause for one format 2 sweep
     - 8
     - 8
   * - Total
     - 964
     - 1,002
   * - Left of ``LEAD_DFT`` = 1024
     - 60 (6%)
     - 22 (2%)

``LEAD_DFT`` stays 1024. The release 1.0 derivation kept 10% of the
look-ahead in hand, which here would ask for 964 / 0.9, or 1,072 cycles. We
keep the lead and state the margin as it is, 22 to 60 cycles. The held steps
are the term that the schedule must bring down, and the latency cases that
put 180, 192, 96 and 120-point jobs at exactly ``LEAD_DFT`` show whether the
margin holds. A look-ahead that overlaps the end of one format 2 sweep and the
start of the next pauses twice, which costs 8 cycles more and still leaves 14
at the second count.

The table is the estimate. At the RTL freeze (commit ``a11dc85``) the
180-point latency case passes with ``LEAD_DFT`` down to 929 and fails with
``LATE`` at 928, so the measured margin is 95 cycles (9%) of 1024. That run
holds no format 2 pause. The DFT unit bench's 8-cycle hold adds 8 cycles to
the 180-point job, which puts a job paused by one sweep at about 937 cycles
with about 87 in hand. The 192-point case needs 678, and the locked latency
case 678 as well. With the pause, the measured figure lies 27 cycles under the
lower estimate of 964. No trace has split the total into its rows, so which
overhead came in under its estimate is not known. The run record Format 3
leads and the DFT unit bench (section Release 1.1) has the figures of every
case.

Port-symbols back to back that each carry a format 3 job leave 1620 cycles
between the retirement that frees a DFT buffer and the priming of the next
transform (Look-ahead and the lane count), so at two butterfly lanes the
look-ahead keeps up with about 600 cycles in hand at every size.

Release 1.2: refused UCI jobs take their beats
==============================================

Release 1.1 keeps review point O5 as an integration rule. A UCI job that the
decoder refuses (a bad field, a ninth job or the beat limit) takes no beats,
so the encoder must repeat every decode check to know which beats to send, and
a disagreement shifts the bits of every later UCI job until a compute reset.
Release 1.2 adds the ``CONTROL`` register with bit 0 ``REFUSED_BEATS``. With
the bit at 1, every descriptor of kind 5, 6 or 7 takes the beats of its
fields, accepted or refused, and the beats of a refused job are taken and
dropped. With the bit at 0, the reset value, every output, status bit and
cycle is that of release 1.1. The register, the encoder rule at each value,
the limit of refused jobs in flight and the leads at the value 1 are in the
interface specification (sections Register map, UCI port and Symbol strobe).

The change is a functional ECO on the routed release 1.1 database. The RTL
and the flow of release 1.1 stay as they are, and the RTL change, the model
change and the new cases are patches in ``eco/`` that make applies to a copy
(``make eco-source``).

Register and decode
-------------------

* ``cfg_regs`` holds the bit in ``refused_beats``, written through the
  address decode ``hit_control`` and read through one more term of the read
  select. The compute reset clears it.
* ``desc_queue`` forms the beat count of every UCI descriptor again in
  ``stream_beats``, registered as ``d2_stream_beats``. The released count
  ``uci_count`` multiplies ``nprb mod 32`` by three in six bits, which wraps
  for the format 3 sizes from 22 PRBs on. Decode refuses those, so release
  1.1 never used their count, but a refused job now takes its beats. The
  two counts agree for every job that takes a slot, and ``uci_count`` stays
  as it was, so no released register changes at the value 0.
* ``desc_queue`` marks a job in the last decode stage as ``uci_refusal`` when
  it has at least one beat and fails a field check, the slot count or the
  beat limit. With the bit at 1, ``d2_advance`` is held while such a job meets
  a full drop queue (``uci_drop_full``), so the job and every descriptor
  behind it wait in decode.
* When a job leaves decode, ``uci_decoded`` carries its beat count
  (``uci_decoded_beats``) to ``uci_queue``. At 1 this happens for every
  descriptor, whose count is zero for the kinds without UCI bits. At 0 it
  happens only for a job that takes a slot. ``uci_drop`` marks a refused job
  with beats at 1.

Stream counters and drop records
--------------------------------

``uci_queue`` numbers the beats of the encoder stream.

* ``stream_position`` counts every beat taken from the port, stored or not.
* ``decoded_end`` adds the beats of every decoded UCI job, so it is the stream
  position that follows the last beat decoded so far.
* A drop record holds the stream position of a refused job's first beat
  (``drop_first``, the value of ``decoded_end`` when the job leaves decode)
  and its beat count (``drop_count``). The four records form a FIFO with
  ``drop_head``, ``drop_tail`` and ``drop_records``. The record is written a
  cycle after decode, from the registers ``drop_in``, ``drop_first_in`` and
  ``drop_count_in``, and ``uci_drop_full`` counts the record in flight.
* ``drop_beat`` is high while the bit is 1, a record is held, and the beat at
  ``stream_position`` lies inside the oldest record. ``drop_last`` marks the
  record's last beat, and the record is freed when that beat is taken
  (``drop_done``).

Both flags are registers, loaded for the next stream position
(``next_position``) and the oldest record after this cycle's pop
(``next_head``). The first layout of the ECO missed setup by 37 ps on the
path from ``drop_first`` through the subtraction and the comparison to
``drop_records``, and by 10 ps from decode to the record registers, so the
subtraction now ends at a flop and a taken beat only gates the writes. The
record written in a cycle can hold none of the next beats, because its beats
are accepted only once ``uci_ready`` has seen the new ``decoded_end``, two
cycles after decode, so the flags leave it out.

Beats ahead of the oldest record give a distance ``next_position -
drop_first`` that wraps to 64 or more in 7 bits, above any beat count, so
only the beats of the oldest refused job are dropped.

The take signal is gated at one point. ``uci_store`` is ``uci_take`` without
``drop_beat`` and ``REFUSED_BEATS`` together, and it replaces ``uci_take`` in
the write enables of the 16
ring entries, the rotation of the one-hot write position and the count
``uci_received``. A dropped beat therefore moves the stream position and
nothing else. It is never written, takes no ring position and never counts
toward a set's range or the beat limit. Because synthesis places the ring
entries behind inferred clock gates, this change ends at gate enables, which
is why the ECO flow compares gate enables as well as registers (E4 in the
design review record, section Release 1.2).

The registered ``uci_ready`` looks one beat ahead at both values. The beats
in flight are the beat in the input register (``uci_take``) and the one that
may be accepted in this cycle (``uci_ready``).

.. list-table::
   :header-rows: 1

   * - ``REFUSED_BEATS``
     - Next ``uci_ready``
   * - 0
     - ``occupied < 16``, with ``occupied`` the stored beats not yet released
       plus the beats in flight, as in release 1.1
   * - 1
     - ``1 <= beats_open <= 64``, with ``beats_open`` = ``decoded_end -
       stream_position`` less the beats in flight, in 7 bits

With the bit at 0, ``uci_store`` is ``uci_take``, ``uci_drop`` is low and the
decode wait is off, so the new counters and records feed nothing and the block
is release 1.1.

Every point where new logic meets release 1.1 logic takes the bit in the same
cycle: the decode wait, the ``uci_ready`` select and ``uci_store``. The first
patch gated ``uci_store`` with ``drop_beat`` alone, which is low at the value 0
only because it is reset low and loaded with the bit a cycle later. The
equivalence checker starts from paired states and cannot see that, so the
proof against release 1.1 ended without an answer twice. With the bit in the
gate, no new register reaches release 1.1 logic once ``CONTROL`` is held at
0, and the proof is decided (design review record, E5). The outcome of a
``CONTROL`` write in mid-traffic does not change. While the UCI stream is
aligned no record is held and ``drop_beat`` is low at both values, and in any
other state the outcome was and stays undefined (interface specification,
section Shared resources).

Two assertions check the queue in every cycle out of reset, in the RTL and so
in every bench run: the ring never holds more than 16 beats (``uci_received``
less ``released``), and no refused job enters a full drop queue.

Room for stored beats
---------------------

With the bit at 1 the occupancy term leaves ``uci_ready``, which a full ring
would otherwise hold low while dropped beats wait (E3 in the design review
record, section Release 1.2).
The ring still cannot overflow:

* A beat is taken only when its stream position lies below ``decoded_end``,
  so its descriptor has been decoded.
* A stored beat belongs to a job that took a slot, and that job was given its
  ring positions (``uci_alloc``) in the same cycle in which ``decoded_end``
  counted its beats.
* Dropped beats advance neither ``uci_alloc`` nor the write position, so the
  stored beats reach the ring in allocation order, and each is written to the
  position that its job was given.
* The two job sets own at most eight positions each, and a position is freed
  only when its set retires. Every stored beat not yet released therefore
  holds an allocated position, and there are at most 16 of them.

A stored beat thus always finds its entry free, and a dropped beat needs
none.

Drain of the drop queue
-----------------------

A record is written with ``drop_first`` equal to ``decoded_end``, so every
beat ahead of a queued drop belongs to a job decoded before it, accepted or
refused. The block takes those beats as soon as the encoder sends them,
because taking a beat needs only its decode and a stored beat always finds
room. Nothing in the block, neither a sweep nor a retirement nor the ring,
holds the beats ahead of the oldest record. The oldest record is therefore
freed once the encoder has sent at most 28 beats, the 16 stored beats that
can lie ahead of it and its own 12 at most, and the records behind it drain
in turn. Decode waits only while four records are held, so descriptors wait
for the encoder only with more than four refused UCI jobs in flight, and the
wait never depends on anything but the encoder.

Counter width
-------------

The beats decoded and not yet taken are at most the 16 stored beats that the
ring can have allocated, plus four drop records of at most 12 beats each (a
format 3 QPSK job with ``nprb`` 31), so 16 + 4 x 12 = 64. ``beats_open``
then lies between -2 and 64, and ``drop_first`` lies at most 64 positions
ahead of ``stream_position``. A 6-bit count cannot tell 64 beats open from
none, while 7 bits hold every value apart, so ``stream_position``,
``decoded_end`` and ``drop_first`` are 7 bits wide. A drop count of at most
12 fits in 4 bits.

Leads at REFUSED_BEATS = 1
--------------------------

With the bit at 1 a beat is taken only after its descriptor is decoded, so
the beats of a job can no longer be in the ring before its descriptor, and
the refused beats ahead of it take cycles on the encoder port (E1 in the
design review record, section Release 1.2). A descriptor accepted at edge
``t`` passes these registers before its first beat can be accepted:

.. list-table::
   :header-rows: 1

   * - Edge
     - Register loaded
   * - ``t + 1``
     - descriptor FIFO, from the input register
   * - ``t + 2`` to ``t + 4``
     - decode stages 0, 1 and 2
   * - ``t + 5``
     - ``decoded_end``, as the job leaves decode
   * - ``t + 6``
     - ``uci_ready``
   * - ``t + 7``
     - first beat accepted

The block then takes one beat a cycle while decoded beats remain. This gives
the descriptor leads of the interface specification (section Symbol strobe),
``LEAD_DFT`` or 16 plus the beats ahead plus 6. The beat leads themselves do
not change, because ``LEAD_DFT`` counts from the job's last beat. Refused
beats ahead of a job move its last beat later, and the measured margin of the
180-point job (section LEAD_DFT at two butterfly lanes) stays after that
beat.

Tests at REFUSED_BEATS = 1
--------------------------

The testbench and the cases of release 1.0 are locked, so the tests of the
bit are new case folders that the model patch generates, run by the locked
testbench under the rules of an existing run. The ECO's design description
keeps one seed-1 run of each locked case (workload, latency, stalls, resets,
errors, config, kinds and handover) and adds four runs at the value 1:
``refused_jobs`` under the errors rules, ``refused_ring`` under the latency
rules, ``refused_stream`` under the generic rules and ``refused_resets`` under the
resets rules. These are the twelve runs that the sign-off bench check takes,
so they also run on the ECO's netlists and at a release.

The lead test of E1 needs the latency rules, as ``refused_ring`` does, and no
run is left for a case of its own. ``refused_ring`` therefore ends with the
symbols of the lead test, and ``refused_lead`` holds them alone as an extra
bench, beside the six lead cases of release 1.1. The extra benches also hold
the second seeds of the locked runs and of the cases at the value 1, a probe
bench that fails a run whose case misses an internal point that the ports do
not show (a full drop queue, beats dropped while the ring holds 16, a reset
in mid-drop), and a short bench that writes and reads ``CONTROL``, which no
stimulus line of the locked testbench can read. Extra benches count for
coverage and mutants on the RTL only, so the probe points and the
``CONTROL`` read-back are not checked on the netlists or at a release.

The ECO flow
------------

The ECO is a script on the routed release 1.1 database, run by make from a
clean checkout, and it writes a database after each step.

#. The patched copy is synthesized with the synthesis script of release 1.1.
#. The two synthesized netlists are compared endpoint by endpoint, with every
   clock-gate enable counted as an endpoint, and the endpoints whose logic
   differs are the changed ones (E4 in the design review record, section
   Release 1.2).
#. The logic of the changed endpoints is copied into the routed database,
   where the register names match, and the gates that no longer drive
   anything are swept. The netlist of the patched copy from step 1 is the
   ECO's synthesized netlist, against which sign-off proves the result.
#. Every new flop is a scan flop on the gated clock of its unit, and is
   stitched into the nearest chain at that chain's clock branch, in the chain
   order of release 1.1.
#. The new cells are placed in free sites next to their unit's registers,
   with every unchanged cell locked. The new flops then get clock leaves of
   their own (section ECO clock leaves below), and each takes the scan enable
   net of the nearest release 1.1 scan flop, at most two a net. The new logic
   is repaired on placement estimates with every release 1.1 cell and net
   held.
#. Global and detailed routing run incrementally on the nets whose pins
   changed, followed by antenna repair and fill.
#. Repair rounds on the extracted routed patch resize new cells and buffer
   their nets, again with every release 1.1 cell held, and route what they
   changed. Then the flow's finishing stage writes the GDS and the final
   views.

The steps are the make targets ``eco-diff``, ``eco-patch``, ``eco-scan``,
``eco-place``, ``eco-route``, ``eco-repair`` and ``eco-final``, each keyed on
the contents of its inputs. The layout steps run at four threads.

ECO clock leaves
----------------

The release 1.1 tree ends in register leaves of about ten flops (a BUFx4f
whose net spans about 10 um), below BUFx2 and BUFx3 buffers that each drive
one to three leaves. The first ECO layouts shared the 84 new flops out over
existing leaves, and two leaves that drove a single clock gate beside them
took two new flops 34 um away. Their load grew from 5.8 fF to 12.1 fF, of
which 5.2 fF was the new wire and 0.8 fF the two clock pins, and a BUFx3 with
twice the load gave 65 ps of slew against the limit of 60. Flops on nets high
in the tree were clocked at 199 ps, 150 ps ahead of the registers that they
exchange data with (ECO record, runs e4 to e7).

The ECO therefore adds leaves for its flops, as a tree built for them would
have.

* The new flops of each clock branch are split by place into groups of at
  most ten flops and 20 um on a side, halving along the longer side.
* Each group gets a copy of a release 1.1 register leaf buffer of the same
  branch, on that buffer's parent net, the one whose driver is nearest the
  group. A parent net takes one new leaf at most.
* The new leaf is placed beside the parent's driver and drives the wire to
  its flops itself. Placed at the flops, it put that wire on the BUFx2
  parents instead, which slowed the release 1.1 leaves beside it by up to 27
  ps and clocked one group at 425 ps (run e9). Beside the driver, the
  siblings moved by 13 ps at most and every new flop is clocked inside the
  release 1.1 spread (run e10).
* A group of one or two flops joins the nearest release 1.1 register leaf
  instead, one flop a leaf, because a leaf buffer placed at a lone far flop
  loaded a BUFx2 parent to 68 ps of slew (run e8).

The new leaf buffers are clock cells that release 1.1 does not have, so the
frozen table lists them under its exceptions with the new flops. No release
1.1 clock cell is moved or resized.

ECO budgets
-----------

The budgets come from the patch of the synthesized netlists (``make
eco-diff``), before the layout steps. The budgets were set from the patch of
release 1.2's first RTL, with 452 combinational cells, 84 flops, 74 rewired
endpoints and 109 removed cells. The patch of the current RTL has 458
combinational cells and the same flops and rewires, and removes 112 cells.

* Cells added. The ECO target is at most 800 cells, 1% of the 78,017 cells
  of release 1.1. The first patch took 536 of them, which left 264 for the
  clock leaves, the buffers and the resized copies of the repair steps,
  about half of the patch. The current patch takes 542.
* Nets rerouted. The first patch changed the connections of 758 nets: 554
  new nets, 65 existing nets that only gain pins, 21 that only lose pins and
  118 that do both. Each new flop changes two more nets of its scan chain and
  one of its clock, which adds at most 3 x 84 = 252, so at most 1,010 nets
  must be routed anew. The router also moves the wires of neighbours to make
  room, and the repair steps buffer new nets, so the budget is half as much
  again: 1,516 nets. The current patch changes 767 nets, which would give
  1,528 by the same rule, and the goal stays at 1,516.

Both are goals of the ECO's sign-off configuration.

Release 2.0: the four-lane derivative
=====================================

Release 1.2 has two lanes and moves a port-symbol in 1638 cycles. A modem
whose uplink needs the full rate of one port-symbol in 819 cycles needs the
block at four lanes, and release 2.0 is that derivative, ``ulrs_l4``. It has
the function of release 1.2, ``CONTROL.REFUSED_BEATS`` included, the same
ports, edges, clocks, modes, memories and targets, and an outline of its
own. The two-lane block stays in production as release 1.2.

Configurations
--------------

The main line keeps one RTL, one testbench and one set of flow scripts, and
the lane count is the only difference between the two configurations.

.. list-table::
   :header-rows: 1

   * - Configuration
     - ``LANES``
     - Design description
     - Sign-off configuration
     - Build folder
   * - ``ulrs_l4`` (release 2.0)
     - 4
     - ``designs/ulrs_l4.json`` (define ``ULRS_LANES=4``)
     - ``signoff/ulrs_l4.toml``
     - ``build/l4``
   * - ``ulrs`` (release 1.2)
     - 2
     - ``designs/ulrs.json``
     - ``signoff/ulrs.toml``
     - ``build/flow``

The top module stays ``ulrs_top``, because the testbench instantiates it
without a parameter override, so the description sets the default of
``LANES`` by the define, and ``PARAMS`` reads the count. ``make CONFIG=ulrs``
builds the two-lane configuration with the same targets.

* At two lanes the cycle schedule of release 1.2 is kept. The DFT unit bench
  fails any two-lane job whose length differs from release 1.2's, and a
  trace of the mapper's ports and of every sequencer output matched release
  1.2's RTL cycle for cycle over the bench runs. The whole two-lane netlist
  against release 1.2's RTL gave no answer within the equivalence checker's
  hour, so the unit proofs of ``make release-unit-schedule`` stand in for it
  (section Two lanes against release 1.2 below).
* Release 1.2's change is source on the main line, with its names, and its
  case folders are the ``refused_*`` folders.
* Three lanes are a tested RTL configuration (an extra bench of ``ulrs``
  with ``ULRS_LANES=3``), with no layout.

RTL freeze of release 2.0
-------------------------

The RTL of ``ulrs_l4`` is frozen at commit ``4f13710``, the last change to
``rtl/``. Its synthesis gives 113,148 cells, 22,221 of them registers, and
32,304.7 um2 with macros. The floorplan script sizes the core for 62%
utilisation at 1.6:1, which gives a core of 301.806 by 188.73 um and a die
of 306.126 by 193.05 um (59,097.6 um2), and the placed layout has 61.8%
utilisation (``make utilisation``). That die is the outline goal of the
four-lane sign-off configuration. Later RTL changes need a reason from a
report, a review or a failing test.

Release 2.3 changes one line, at commit ``9a0bd20``: the register decode
takes the base-sequence window from address bits 15:10, so 0x1400 to 0x17FF
are unmapped (interface specification, Register map), as the test ``window``
of the configuration unit bench checks. The floorplan holds release 2.2's core
for the changed netlist.

Two lanes against release 1.2
-----------------------------

The two-lane configuration on the main line must behave as release 1.2
cycle for cycle. What was run:

* ``make CONFIG=ulrs release-schedule`` proves the two-lane synthesized
  netlist against release 1.2's RTL (its release commit with the ECO's RTL
  patch) from the resets, with ``scan_en`` held low. It was EQUIVALENT on
  commit ``1e14303``, before the lane work, and gave no answer within its
  hour once the DFT sequencer took the lane count (INCONCLUSIVE after 2,836
  s of search, on the sequencer of commit ``848301e``).
* ``make CONFIG=ulrs release-unit-schedule UNIT=dft_engine`` proves the
  DFT engine alone in the same way. On commit ``4a55d35`` it gave no answer
  either (INCONCLUSIVE after 2,337 s).
* The DFT unit bench fails any two-lane job whose length from start to done
  differs from release 1.2's, and a trace of every sequencer output over
  the unit bench (seeds 1 and 2) matched release 1.2's RTL in every cycle on
  commit ``e2839a6``. A monitor of ``desc_ready``, ``uci_ready`` and every
  IFFT output over fifteen bench runs matched release 1.2's RTL cycle for
  cycle after the four-lane sweep change. Both traces were run by hand and
  are not part of the suite.
* The two-lane sign-off bench, its extra benches and the release 1.2 cases
  pass with release 1.2's figures (1638, 19 and 1655 cycles, bank guard hold
  0).

So the two-lane schedule has not changed as far as these runs see, and the
proof of it stays open.

Size
----

The trial synthesis (trial synthesis record, Release 2.0) counts 112,906
cells at four lanes, 22,221 of them registers, and 32,287 um2 with macros,
against the estimate of 108,000. The lanes came as estimated, and the DFT
engine at four lanes is about 2,000 cells larger than two more
``dft_lane`` because its sequencer keeps two x_r words and per-lane
positions (section DFT schedule at 2, 3 and 4 lanes). The planned size is
therefore 113,000 cells. That lies above the 110,000 cells that one sign-off
run fits on the 48 GB machine with every core, so sign-off of ``ulrs_l4``
runs on four cores and alone.

Sweep start and latency
-----------------------

At four lanes the sweep and the readout both move a word a cycle, so the
lag that a rotated sweep leaves behind the readout no longer shrinks
between port-symbols. A sweep whose head issues its first word while the
previous readout still runs therefore starts at word 0, and only a sweep
that starts with the readout drained starts at its first owned word, which
is the case the latency bounds cover. Two and three lanes keep their
released start, because their readout is faster than the sweep. The map
buffer holds three words at three and four lanes, so the sweep never waits
on a fetch. The interface specification (section IFFT port, Sweep and
readout timing) derives the start word, the readout lag, the bank guard and
the map fetch at each count.

The four-lane head issues a word 17 cycles before its write edge, against
18 at two and three lanes, so the latency run gives 18 cycles to the first
element and 836 to the whole port-symbol, within 20 and 840. No stage was
added on the sweep-to-write path, which has two cycles in hand at the first
element and four at the whole port-symbol. A fix for a long path there
should go elsewhere first.

Floorplan
---------

The floorplan keeps the edges, the bank row along the south edge in
back-to-back pairs flush east, the DFT buffers in the north band and the
data flow from west to east. The floorplan script sizes the core from the
configuration's netlist at 62% utilisation in a 1.6:1 core (placement
record of four lanes, run l4-p5: 301.59 by 188.73 um of core, 305.91 by
193.05 um of die, 61.6% placed). The west stack is derived again from the
netlist:

* The four DFT butterfly lanes stand abreast in one strip under the DFT
  buffers, each as wide as at two lanes, so the strip runs east under the
  map RAMs and the DFT stack stays 76.9 um high. Two strips of two took the
  lane column's height and missed by 66 ps in the lanes.
* The DFT operand channel between the buffers is sized from the netlist's
  operand registers (26.19 um for 896 registers, where two lanes have
  21.22 um for 640), because four lanes keep two x_r words.
* Each RE lane needs about 1,350 um2 of placed cells against 961 um2 of its
  band at the ``wd_in`` heights. The lane registers stay at their pin
  heights and the placer spreads each lane's logic east of them. Bands
  stretched to the two-lane register share gained nothing.
* Every operand register loads from both DFT buffers, so the words stand
  interleaved across the channel, bit beside bit, and a read wire runs only to
  its bit's group. With one column a word, each read wire crossed the channel
  and global routing overflowed in its middle (four-lane closure record).
  Operand and output bank registers are staggered by bit, so that a column of
  registers leaves tracks to the wires that cross it.

The clock tree of the DFT engine has a trunk buffer for each butterfly lane,
at the centre of the lane's flops and clock gates, and each lane's subtree is
built to 6 ps of skew. A butterfly's launch and capture flops then share
their clock down to the lane's trunk, where a tree split by area parted them
five levels below ``gate_dft`` with 18 ps of derate on the unshared branches.
The RE lanes keep the builder's tree, because each spans 115 um of the west
column and a trunk there moved its paths to the sources and the banks by
46 ps. The power grid's via stacks from the M2 rails to the M5 straps stand on
the M3 and M4 tracks, so that each takes one M4 track where it crosses a rail.

Leakage sets the idle power at SS. The ECO stage moves each cell with 20 ps
of setup slack to the next slower threshold voltage of the same layout (SLVT
to LVT, LVT to RVT), which took the idle share measured from defined states
from 16.5% to 14.2% of full load (four-lane closure record, run l4-c19).

DFT schedule at 2, 3 and 4 lanes
--------------------------------

The engine has ``LANES`` butterfly lanes at every supported count. Each lane
has one multiplier of the three-multiply form, its own twiddle lookup and one
accumulator for each step of a pass, so the engine has 6, 9 or 12
multipliers and takes 2, 3 or 4 twiddles a cycle. The stage sum and the
product sharing of section Release 1.1 do not change.

Steps
~~~~~

A chunk is still eight items: eight butterflies of a radix-2 stage, or the
eight outputs of quads A and B of a radix-3 or radix-5 stage, taken in
R - 1 passes. Lane l of step p takes item ``LANES p + l``, so a pass over a
chunk takes ``ceil(8 / LANES)`` steps.

.. list-table::
   :header-rows: 1

   * - Lanes
     - Steps a pass
     - Items of the steps
     - Accumulators a lane
   * - 2
     - 4
     - 0 and 1, 2 and 3, 4 and 5, 6 and 7
     - 4
   * - 3
     - 3
     - 0 to 2, 3 to 5, 6 and 7
     - 3
   * - 4
     - 2
     - 0 to 3, 4 to 7
     - 2

At three lanes the last step of a pass leaves lane 2 idle, so a full chunk
uses eight of nine lane steps, and three lanes save a quarter of the
two-lane steps rather than a third. A shorter last chunk (a radix-2 stage
whose ``L`` is not a multiple of 8, or a radix 3 or 5 chunk of quad A alone)
takes only the steps that its items need. A lane past the chunk's items
writes nothing into the output bank.

Operands
~~~~~~~~

* The x0 register keeps quad A's half word in items 0 to 3 and quad B's in
  items 4 to 7, or the whole aligned word of a radix-2 chunk, and every lane
  reads its own item. At three lanes step 1 of a pass takes item 3 of quad A
  and items 4 and 5 of quad B, so it needs both halves. The select by
  ``LANES`` times a pair index wrapped to sample 0 at step 2, lane 2 (review
  of the release 2.0 derivative, F9), and the select by item does not.
* Above two lanes the xr samples of one step can lie in two words. A
  three-lane step crosses from quad A to quad B, and the x1 samples of a
  three or four-lane radix-2 step cross a word boundary whenever ``L mod 8``
  is not 0. The engine therefore keeps two xr word registers. A step names
  the words of its first and its last lane, a read replaces the register
  that the step does not need (else the older one), and each lane selects
  its register and its sample. Two lanes keep one register, because a
  sample pair never crosses a word.
* A step that misses one word reads it in its own cycle, as before, and
  every further missing word takes a cycle without a step. A three-lane step
  can miss both x0 halves and two xr words.
* The word of the last lane of a radix-2 step is kept in a register beside
  the other xr words, so it is not cut at the end of the stage, and the
  short last chunk of a stage can read a word that it does not need. The
  cut would put the lane mask into the step decision, which was the longest
  path of the engine at four lanes.

Output banks
~~~~~~~~~~~~

The two output banks and the window of five port decisions stay as they
are. A radix-2 chunk at four lanes is two steps long, so the chunk that
reuses a bank could start three decisions after the last step of the chunk
before it in that bank. Those words become pending eight decisions after
that step, too late for both to be written before the new chunk's first
result lands. A chunk therefore waits until the last step of the previous
chunk of its bank is at least four decisions old, when two words still fit
the window. Chunks of three or more steps are always that far apart, so
only four lanes have the check.

An assertion in the sequencer checks, in the decision before each chunk's
first result lands, that its bank holds no word still to be written. With
the wait taken out, the unit bench fails on it at four lanes. No input
reaches the sequencer once a transform has started, so its schedule depends
on ``nprb`` alone, and the unit bench runs every schedule at every count.

Two lanes
~~~~~~~~~

Two lanes keep the cycle schedule of release 1.2. The unit bench checks that
every job takes release 1.2's cycles from start to done in its free pass
(the last column of the table under Multiply steps). A trace of every
sequencer output over the whole unit bench, seeds 1 and 2, matched the
release 1.2 RTL in every cycle at commit ``e2839a6``. That trace was run by
hand and is not part of the suite. Synthesized alone, the two-lane engine
keeps release 1.2's 4,216 registers under the same names, and has 22,350
cells against 21,480.

Multiply steps and the buffer port
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The steps follow from the rule above (``dft_steps`` in the reference
model). The port floor counts only the words that every stage must move:
each stage reads and writes ``M / 8`` words, so it needs at least
``2 ceil(M / 8)`` port cycles.

.. list-table::
   :header-rows: 1

   * - Points
     - Stages of 2, 3, 5
     - Steps, 2 lanes
     - Steps, 3 lanes
     - Steps, 4 lanes
     - Port floor
   * - 12
     - 2, 1, 0
     - 6 + 12 = 18
     - 4 + 10 = 14
     - 4 + 6 = 10
     - 12
   * - 24
     - 3, 1, 0
     - 18 + 24 = 42
     - 15 + 18 = 33
     - 9 + 12 = 21
     - 24
   * - 36
     - 2, 2, 0
     - 18 + 72 = 90
     - 14 + 56 = 70
     - 10 + 36 = 46
     - 40
   * - 48
     - 4, 1, 0
     - 48 + 48 = 96
     - 36 + 36 = 72
     - 24 + 24 = 48
     - 60
   * - 60
     - 2, 1, 1
     - 30 + 60 + 120 = 210
     - 22 + 46 + 92 = 160
     - 16 + 30 + 60 = 106
     - 64
   * - 72
     - 3, 2, 0
     - 54 + 144 = 198
     - 42 + 108 = 150
     - 27 + 72 = 99
     - 90
   * - 96
     - 5, 1, 0
     - 120 + 96 = 216
     - 90 + 72 = 162
     - 60 + 48 = 108
     - 144
   * - 108
     - 2, 3, 0
     - 54 + 324 = 378
     - 40 + 246 = 286
     - 28 + 162 = 190
     - 140
   * - 120
     - 3, 1, 1
     - 90 + 120 + 240 = 450
     - 69 + 90 + 180 = 339
     - 45 + 60 + 120 = 225
     - 150
   * - 144
     - 4, 2, 0
     - 144 + 288 = 432
     - 108 + 216 = 324
     - 72 + 144 = 216
     - 216
   * - 180
     - 2, 2, 1
     - 90 + 360 + 360 = 810
     - 68 + 272 + 272 = 612
     - 46 + 180 + 180 = 406
     - 230
   * - 192
     - 6, 1, 0
     - 288 + 192 = 480
     - 216 + 144 = 360
     - 144 + 96 = 240
     - 336

The floor is not reached. A radix-3 or radix-5 stage produces its outputs in
natural order and reads its inputs again for each output u, so it reads
about ``R M / 8`` words, and a misaligned quad or x1 run costs another read.
Stage by stage this gives:

* At two lanes the steps bound every stage but the short radix-2 ones, as in
  section Release 1.1.
* At three lanes a radix-2 stage has ``3 M / 16`` steps against ``M / 4``
  port cycles and waits for the port, while the radix 3 and 5 stages are
  bound by their steps.
* At four lanes a radix-2 stage has ``M / 8`` steps against at least
  ``M / 4`` port cycles, a radix-3 stage has ``M / 2`` steps against about
  ``M / 2`` port cycles, and only a radix-5 stage (``M`` steps against
  ``3 M / 4``) is bound by its steps. The 192-point job, six of whose seven
  stages are radix 2, is bound by the port at four lanes.

Job lengths
~~~~~~~~~~~

The DFT unit bench (``tests/unit/run.sh dft_engine``) runs all twelve sizes
at 2, 3 and 4 lanes, at commit ``e2839a6``. The figures are cycles from
start to done, modulation included. The free pass gives the same figure for
every job of a size and every seed (seeds 1 and 2 at every count, and 3 to
30 at three and four lanes). The pause pass withholds the stream B grant
for 8 cycles during modulation and adds at most those 8.

.. list-table::
   :header-rows: 1

   * - Points
     - 2 lanes
     - 3 lanes
     - 4 lanes
   * - 12
     - 63
     - 61
     - 57
   * - 24
     - 101
     - 92
     - 83
   * - 36
     - 152
     - 134
     - 112
   * - 48
     - 179
     - 155
     - 136
   * - 60
     - 275
     - 231
     - 187
   * - 72
     - 275
     - 236
     - 199
   * - 96
     - 335
     - 281
     - 253
   * - 108
     - 464
     - 390
     - 326
   * - 120
     - 533
     - 440
     - 338
   * - 144
     - 563
     - 455
     - 405
   * - 180
     - 916
     - 734
     - 588
   * - 192
     - 665
     - 545
     - 508

The 180-point job is the longest at every count. At four lanes it takes 182
cycles above its 406 steps, against 106 at two lanes, because the radix-2
and radix-3 stages wait for the port.

Look-ahead against its limits
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A look-ahead takes 3 cycles from the last UCI beat to the DFT start, the
job, and 9 cycles from done to a releasable port-symbol (the release 1.0
trace, section Look-ahead and the lane count). We count the job with one
format 2 pause of 8 cycles.

Two limits apply. ``LEAD_DFT`` = 1024 bounds the look-ahead after the last
UCI beat at every count. In sustained traffic, port-symbol k + 2 reuses the
job set, UCI range and DFT buffer of port-symbol k, which k's sweep frees
when it writes its last word, about ``T + 1`` cycles after its start, and
k + 2 must be primed when its head issues, ``2 T - 18`` cycles after that
start, where ``T`` is 3276 / ``LANES``. Less decode, beat intake, start,
release and priming, about ``T - 49`` cycles remain: about 770 at four
lanes (section Release 2.0, and F3 in the review of the release 2.0
derivative), 1,040 at three and 1,590 at two. Four refused 12-beat jobs
ahead at ``REFUSED_BEATS`` = 1 take about 50 cycles more, which gives
about 720, 990 and 1,540.

.. list-table::
   :header-rows: 1

   * - Lanes
     - 180 points
     - 192 points
     - ``LEAD_DFT``
     - Sustained limit, with refused beats
     - In hand at 180 points
   * - 2
     - 936
     - 685
     - 1024
     - about 1,590, 1,540
     - 88 (9%), against ``LEAD_DFT``
   * - 3
     - 754
     - 565
     - 1024
     - about 1,040, 990
     - about 236 (24%), against the sustained limit with refused beats
   * - 4
     - 608
     - 528
     - 1024
     - about 770, 720
     - about 162 (21%), or about 112 (16%) with refused beats

At three lanes the sustained limit with refused beats lies below
``LEAD_DFT`` and binds. At four lanes the 192-point job keeps about 192
cycles against 720. The sustained limits are estimates from the terms
above. At four lanes the look-ahead record measured the limit on the RTL:
the first word of port-symbol k + 2 issues 803 cycles after k's set is
freed, which leaves ``B + X + P`` at most 787 cycles for the beats taken after
that, the transform and any format 2 pause, and the 180 and 192-point
transforms took 590 and 510 cycles there (interface specification, section
Symbol strobe, Back-to-back port-symbols).

Size
~~~~

Each count was synthesized alone (``make unit-synth UNIT=dft_engine
LANES=N``, commit ``e2839a6``, the unit on its own 740 ps clock with its
ports timed at the edge).

.. list-table::
   :header-rows: 1

   * - Lanes
     - Cells
     - Registers
     - Synthesis estimate at 740 ps
   * - 2, release 1.2 RTL
     - 21,480
     - 4,216
     - met
   * - 2
     - 22,350
     - 4,216
     - met by 5 ps
   * - 3
     - 31,568
     - 5,184
     - missed by 1 ps
   * - 4
     - 36,798
     - 5,679
     - missed by 4 ps

Each lane above two adds about 7,200 cells, against the 6,500 of section
Release 2.0. The count moves by a few hundred cells between runs of nearly
the same RTL (the two-lane engine gave 21,784 cells at commit ``acd493d``).
Alone, the latest path of the estimate lies in a lane at two and three
lanes, and at four in the xr select of the operand registers, which picks
each lane's sample from two words.

In the four-lane top (``make synth CONFIG=ulrs_l4``, commit ``325443b``,
113,167 cells) the estimate misses 740 ps by 116 ps, against 81 ps for
release 1.2, and its latest path runs from the sequencer's step counter
through the step decision to the enable of a clock gate that synthesis
inferred. The step decision fans out to four lanes and to every register
group that it enables, which is the risk that section Release 2.0 names, so
placed timing decides whether it must be cut.
