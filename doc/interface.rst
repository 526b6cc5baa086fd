======================================
Changwon-ULRS interface specification
======================================

The macro ``ulrs_top`` has four functional interfaces in the compute clock
``clk`` (scheduler, encoder, symbol timing and IFFT), one configuration port
in ``cfg_clk``, and scan ports that are used in the ``shift`` mode only. This
note gives what is seen at those ports and registers. The job arithmetic, the
descriptor format and the pipeline are in the Changwon-ULRS design plan.

Every output is driven straight from a register and every input goes first
into a register, with one exception: ``ifft_ready`` also drives the hold
enables of the IFFT output register and its skid register. No path runs from
an input port to an output port.

Ports
=====

Budgets are the share of the clock period used outside the block, as
input and output delays in the ``func`` mode. In the ``shift`` mode every
port except the clocks gets 3 ns of the 10 ns shift period.

.. list-table::
   :header-rows: 1
   :widths: 16 6 6 8 8 10 46

   * - Name
     - Width
     - Dir
     - Clock
     - Edge
     - Budget
     - Meaning
   * - ``clk``
     - 1
     - in
     -
     - north
     -
     - Compute clock, 740 ps
   * - ``rst_n``
     - 1
     - in
     - async
     - north
     -
     - Compute reset, active low
   * - ``cfg_clk``
     - 1
     - in
     -
     - north
     -
     - Configuration clock, 4 ns, asynchronous to ``clk``
   * - ``cfg_rst_n``
     - 1
     - in
     - async
     - north
     -
     - Configuration reset, active low
   * - ``desc_valid``
     - 1
     - in
     - ``clk``
     - west
     - 300 ps
     - Descriptor offered
   * - ``desc_ready``
     - 1
     - out
     - ``clk``
     - west
     - 300 ps
     - Descriptor can be taken
   * - ``desc_data``
     - 128
     - in
     - ``clk``
     - west
     - 300 ps
     - One job descriptor
   * - ``uci_valid``
     - 1
     - in
     - ``clk``
     - west
     - 300 ps
     - UCI beat offered
   * - ``uci_ready``
     - 1
     - out
     - ``clk``
     - west
     - 300 ps
     - UCI beat can be taken
   * - ``uci_data``
     - 64
     - in
     - ``clk``
     - west
     - 300 ps
     - 64 coded UCI bits
   * - ``sym_strobe``
     - 1
     - in
     - ``clk``
     - west
     - 330 ps
     - One-cycle pulse per symbol
   * - ``ifft_valid``
     - 1
     - out
     - ``clk``
     - east
     - 370 ps
     - Beat offered to the IFFT
   * - ``ifft_ready``
     - 1
     - in
     - ``clk``
     - east
     - 370 ps
     - IFFT takes the beat
   * - ``ifft_data``
     - 128
     - out
     - ``clk``
     - east
     - 370 ps
     - Four resource elements
   * - ``ifft_port``
     - 2
     - out
     - ``clk``
     - east
     - 370 ps
     - Antenna port of the beat
   * - ``ifft_symbol``
     - 4
     - out
     - ``clk``
     - east
     - 370 ps
     - Symbol index of the beat
   * - ``ifft_last``
     - 1
     - out
     - ``clk``
     - east
     - 370 ps
     - Last beat (word 818) of a port-symbol
   * - ``cfg_req``
     - 1
     - in
     - ``cfg_clk``
     - north
     - 1.8 ns
     - Access request level
   * - ``cfg_write``
     - 1
     - in
     - ``cfg_clk``
     - north
     - 1.8 ns
     - 1 for a write, 0 for a read
   * - ``cfg_addr``
     - 16
     - in
     - ``cfg_clk``
     - north
     - 1.8 ns
     - Byte address
   * - ``cfg_wdata``
     - 32
     - in
     - ``cfg_clk``
     - north
     - 1.8 ns
     - Write data
   * - ``cfg_ack``
     - 1
     - out
     - ``cfg_clk``
     - north
     - 1.8 ns
     - Acknowledge level
   * - ``cfg_rdata``
     - 32
     - out
     - ``cfg_clk``
     - north
     - 1.8 ns
     - Read data
   * - ``scan_en``
     - 1
     - in
     - both
     - south
     - 3 ns (shift)
     - Scan shift enable, 0 in ``func``
   * - ``scan_in``
     - 17
     - in
     - both
     - south
     - 3 ns (shift)
     - Chain inputs, bits 15:0 on ``clk``, bit 16 on ``cfg_clk``
   * - ``scan_out``
     - 17
     - out
     - both
     - south
     - 3 ns (shift)
     - Chain outputs, same split

The scan pins lie on the south edge, west of the symbol banks. ``rst_n`` and
``cfg_rst_n`` are asynchronous at the pin and synchronised inside, so only
their wire to the first synchroniser stage is timed.

Valid/ready streams
===================

The scheduler, encoder and IFFT ports follow the same rules.

* A beat moves at a rising ``clk`` edge where valid and ready are both high.
* The sender must not lower valid, or change the data and tags, until the
  beat has moved. For the IFFT port the block keeps this rule, and the only
  exception is a compute reset (see Resets).
* Ready may rise and fall at any time, whether valid is high or not. The
  block never waits for valid before raising ``desc_ready`` or
  ``uci_ready``, and the IFFT may hold ``ifft_ready`` high with no beat.
  With one place left (one free entry, or one owed beat at
  ``REFUSED_BEATS`` = 1), ``desc_ready`` and ``uci_ready`` are high only in
  every second cycle while nothing is offered.
* If a sender breaks the rule, the block may or may not take the beat.

Descriptor port
---------------

Each beat on ``desc_data`` is one descriptor in the layout of the design
plan, section Descriptor format. Bits 127:119 are ignored. ``desc_ready`` is
low while the four-entry descriptor FIFO is full, and the FIFO drains as
job slots free up. Every port-symbol takes the next slot set in turn, one
without a slot too, and is decoded only once the set of the port-symbol two
before it is freed. A set is freed when the sweep of its port-symbol has
written its last word, or, for a port-symbol without a slot, when it is
retired (section Symbol strobe). Besides the FIFO, the three decode stages
hold a descriptor each, so with both slot sets busy the block takes up to
seven descriptors more before IFFT back-pressure reaches ``desc_ready``.

The scheduler sends a symbol as one or more port-symbols, each closed by
``last_job``, with ``last_port`` also set on the descriptor that closes the
last port-symbol of the symbol. ``last_port`` has no effect without
``last_job``. A symbol without jobs is sent as one descriptor of kind 15 with
both flags set.

* Kind 15 takes no slot, sets no status bit and is never refused. Its flags
  count like those of any other descriptor.
* Every descriptor of a port-symbol must carry the same ``port`` and
  ``symbol``. The block does not check this. The tags of the output beats are
  taken from the descriptor that closes the port-symbol.
* ``symbol`` values 14 and 15 are not refused and are passed to
  ``ifft_symbol`` as they are.
* A descriptor that is refused at decode still counts for ``last_job`` and
  ``last_port``. Whether it takes UCI beats depends on ``REFUSED_BEATS`` (see
  UCI port).

UCI port
--------

UCI beats belong to the jobs of kind 5, 6 and 7 (formats 2, 3 and 4), in
descriptor order. Each job starts on a new beat: bit ``i`` of the job is bit
``i mod 64`` of the job's beat ``i div 64``. Bits above the job's count in its
last beat are padding and are ignored.

.. list-table::
   :header-rows: 1

   * - Kind
     - UCI bits
     - Beats, job that takes a slot
     - Beats, refused job at ``REFUSED_BEATS`` = 1
   * - Format 2
     - ``16 * nprb``
     - 1 to 4
     - 0 to 8
   * - Format 3, QPSK
     - ``24 * nprb``
     - 1 to 6
     - 0 to 12
   * - Format 3, pi/2-BPSK
     - ``12 * nprb``
     - 1 to 3
     - 0 to 6
   * - Format 4
     - ``2 * L4`` with QPSK, ``L4`` with pi/2-BPSK (``L4 = 12 / SF``)
     - 1
     - 1

The beats of a descriptor are its UCI bits divided by 64 and rounded up, with
``nprb`` taken as received in its low five bits (``nprb mod 32``), and a
format 4 descriptor always has one. The descriptors of every other kind,
reserved kinds and kind 15 among them, have none. The UCI jobs of one
port-symbol may take at most eight beats together. The decoder keeps a running
count in arrival order, and refuses with ``BAD_DESC`` each UCI job whose beats
would take the count above eight. A later, smaller job that still fits is
accepted. A job that takes a slot and then loses a pair check still takes its
beats.

Bit 0 of ``CONTROL``, ``REFUSED_BEATS``, decides which descriptors take
beats. The refusal causes and the status bits that they set are the same at
both values.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Rule
     - ``REFUSED_BEATS`` = 0 (reset value)
     - ``REFUSED_BEATS`` = 1
   * - Descriptors that take beats
     - Jobs of kind 5, 6 and 7 that take a job slot
     - Every descriptor of kind 5, 6 or 7, whether it takes a slot or is
       refused at decode (a bad field, a ninth job or the beat limit)
   * - Order on the encoder port
     - Descriptor order of those jobs. A beat may arrive before or after its
       descriptor.
     - Descriptor order of all of them. A beat is taken only once its
       descriptor has been decoded.
   * - What the block does with a beat
     - Stores it in the 16-beat buffer
     - Stores it when its job took a slot. Takes and drops it when its job
       was refused, so it is never stored and never counts toward the limit
       of eight beats.
   * - ``uci_ready``
     - Low while the 16-beat buffer is full
     - High only while the decoded UCI jobs have beats that have not been
       accepted. It does not depend on the fill of the buffer.

With ``REFUSED_BEATS`` at 0, a job refused at decode takes no beats, so the
encoder must send no beats for it. If the two sides disagree, every later UCI
job takes the wrong bits until a compute reset.

With ``REFUSED_BEATS`` at 1, the encoder sends the beats of every UCI
descriptor and needs no knowledge of the decode checks. The block never
accepts more beats than the UCI descriptors accepted so far have. A beat
offered ahead of its descriptor waits with ``uci_ready`` low. The decode
latency is 7 cycles: a descriptor accepted in cycle ``t``, with none waiting
ahead of it, lets the block accept its job's first beat from cycle ``t + 7``
on, once the beats ahead of it have been accepted. From then on ``uci_ready``
stays high while two or more beats of decoded jobs remain, so the encoder can
send one beat a cycle. With one left it is high in every second cycle until
that beat is offered, and it falls in the cycle after the last beat is
accepted.

A refused UCI job with at least one beat is in flight from its decode until
its last beat is accepted, and the block holds up to four such jobs. A refused
UCI job that finds four in flight waits at decode until the encoder has sent
the last beat of the oldest one. Every descriptor behind it waits too, and
once the descriptor FIFO is full ``desc_ready`` falls. Descriptors therefore
wait for the encoder only with more than four refused UCI jobs in flight, and
the leads of section Symbol strobe do not hold for the descriptors behind the
waiting job.

IFFT port
---------

Each port-symbol that has at least one job slot gives 819 beats, words 0 to
818 in order, with ``ifft_last`` high on word 818 only. Port-symbols leave in
the order in which they were swept, which is descriptor order. A port-symbol
without a slot (kind 15 alone, or every descriptor refused at decode) gives no
beats.

.. list-table::
   :header-rows: 1

   * - Bits of ``ifft_data``
     - Content
   * - ``32k+15 : 32k``
     - I of element ``4w+k`` of the symbol, ``k`` = 0 to 3
   * - ``32k+31 : 32k+16``
     - Q of the same element

Elements that no job owns are zero. ``ifft_port`` and ``ifft_symbol`` are
constant through the 819 beats of a port-symbol.

``ifft_ready`` acts on the hold enables of the output register and of its
one-entry skid register in the same cycle, and the output FIFO holds every beat
in flight when ``ifft_ready`` falls, so no beat is lost or repeated whatever
the pattern of ``ifft_ready``. The readout never passes the sweep, so with
``ifft_ready`` held high the beats of a port-symbol leave at the sweep's pace
where the readout has caught up with it (a beat every second cycle at two
lanes, three beats in four cycles at three), and in consecutive cycles over
the words that the sweep wrote before word 0. A read that meets a write in
the same bank macro waits a cycle (section Sweep and readout timing), and a
gap can also appear where the port-symbol's own sweep is held by the bank
guard. Between port-symbols ``ifft_valid`` may be low for any number of
cycles.

Sweep and readout timing
~~~~~~~~~~~~~~~~~~~~~~~~

The block has ``LANES`` resource-element lanes, and PARAMS reads the count.
The sweep of a port-symbol writes each of its 819 words into the bank once,
``LANES`` elements a cycle, from its start word ``u`` up to word 818 and then
from word 0 up to word ``u - 1``. Word ``w`` is at position
``(w - u) mod 819`` of the sweep, and the word at position ``k`` is written

   ``c(k) = floor((4k + 3) / LANES) - floor(3 / LANES)``

cycles after ``S``, the write edge of the sweep's first word. The sweep head
issues each word ``H`` cycles before its write edge. The lanes take ``LANES``
elements a cycle, so the next port-symbol's first write edge can come
``T = ceil(3276 / LANES)`` cycles after ``S``, and the sustained interval is
``T`` cycles a port-symbol.

.. list-table::
   :header-rows: 1

   * - ``LANES``
     - ``T``
     - ``c(818)``
     - ``H``
     - First element (edges)
     - Whole port-symbol (edges)
   * - 2
     - 1638
     - 1636
     - 18
     - 19
     - 1655
   * - 3
     - 1092
     - 1090
     - 18
     - 19
     - 1109
   * - 4
     - 819
     - 818
     - 17
     - 18
     - 836

The last two columns follow from the pipeline. A port-symbol released by its
strobe, with the strobe sampled at edge ``s``, has its first word issued in
the cycle that edge ``s + 1`` starts, so its first write edge is
``S = s + 1 + H`` and its last ``S + c(818)``. They stay within the latency
bounds of 20 cycles and ``T + 21`` cycles.

The start word ``u`` is ``w0``, the word of the lowest owned element, with
one exception at four lanes. Note that ``w0`` is a multiple of three, the
first PRB's word.

* At two and three lanes every sweep starts at ``w0``.
* At four lanes a sweep starts at ``w0`` only when the readout is drained in
  the cycle in which the head issues its first word, that is, when the
  readout of every earlier port-symbol has issued word 818 in an earlier
  cycle. Otherwise it starts at word 0. A sweep that follows another back to
  back therefore always starts at word 0, because the readout of the one
  before cannot end before that sweep's last write.

At four lanes a port-symbol is prepared for word 0 when an earlier
port-symbol is still being swept, read out or waiting to be swept when its
preparation starts. If the readout then drains before its first word is
issued, it is prepared again from ``w0``, and its first word can be issued
from the seventh cycle after the one in which the readout issued its last
word. A release in that window waits for it, without ``LATE``. The latency
bounds therefore hold at four lanes when the strobe is sampled no earlier than
2 cycles after the previous port-symbol's last beat is first offered.

The readout depth ``D`` is the number of cycles from the clock edge that
writes word ``w`` into its bank to the first cycle in which the beat of word
``w`` is offered, when the readout is held neither by back-pressure nor by
the previous port-symbol's readout. ``D`` is 4: the beat of a word whose
write edge is edge ``t`` is first offered in the cycle that edge ``t + 4``
starts. The readout issues a word ``D`` cycles before its beat is first
offered. The latency bounds count edges from the one that samples
``sym_strobe`` to the write edge. A testbench sees the bank writes only
through ``D`` and the schedule above.

With ``ifft_ready`` high, the readout starts once word 0 is written and the
previous port-symbol's readout has ended, and then takes one word a cycle
where the sweep has written it. Beat ``w`` of port-symbol ``k`` is first
offered in cycle ``o_k(w)``, with ``p_k(w) = (w - u_k) mod 819``:

   ``o_k(0) = max(S_k + c(p_k(0)) + D, o_(k-1)(818) + 1)``

   ``o_k(w) = max(S_k + c(p_k(w)) + D, o_k(w - 1) + 1)`` for ``w`` from 1 to 818

The term ``o_(k-1)(818)`` is left out for the first port-symbol after the
readout has drained. A read that meets a write in the same bank macro (same
bank, same word modulo 4) waits a cycle, whether the write is its own sweep's
or that of the sweep two port-symbols later, which the bank guard lets write
the words that the readout has passed. At four lanes this happens at most
once a readout, so a beat can be first offered a cycle after ``o_k(w)``. At
two and three lanes, once the readout is behind its own sweep, it happens at
every write, so the beats then leave at the sweep's pace until that sweep
ends. Nothing else holds the readout while ``ifft_ready`` is high. The last
beat of a port-symbol is first offered in cycle
``S_k + e_k + D``, with

   ``e_k = max(c(818) + r_k, e_(k-1) + 819 - (S_k - S_(k-1)))``

where ``r_k`` is ``819 - u_k`` for a rotated sweep and 0 for one that starts
at word 0. The interval between two ``ifft_last`` beats is
``S_k - S_(k-1) + e_k - e_(k-1)``. With port-symbols back to back
(``S_k - S_(k-1) = T``) it comes out as follows.

* At two lanes the second term of ``e_k`` is always below the first, so each
  interval is ``1638 + r_(k-1) - r_k``. It is 1638 wherever two port-symbols
  have the same start word, and it swings around 1638 where they do not.
* At three lanes the second term lets the readout lag shrink by 273 cycles a
  port-symbol, so after a rotated port-symbol the intervals are at most 1092
  until the lag has drained, and 1092 where the start words are equal.
* At four lanes every port-symbol after the first of a run starts at word 0,
  and ``e_k = e_(k-1)``, so every interval is 819 cycles, and one can be 820
  where a read of the run waits for a write (above). The readout keeps the
  lag that the first sweep of the run left, at most 819 cycles, until the run
  ends.

The bank guard can hold a sweep only while the readout of the bank's
previous port-symbol is behind it. The sweep head issues word ``w`` only in a
cycle after the one in which the readout issued word ``w`` of the bank's
previous port-symbol. With ``ifft_ready`` high, let ``S_k`` be the write edge
of the first word of port-symbol ``k``, and let ``k + 1`` and ``k + 2``
follow. The readout of port-symbol ``k`` issues word ``w`` no later than
cycle ``S_k + X_k + w``, with

   ``X_k = max(c(818) + 1, c(p_k(0)), X_(k-1) + 819 - (S_k - S_(k-1)))``

The terms are the cycle after the sweep's last write edge, the write edge of
word 0 and the end of the previous port-symbol's readout, which is left out
when there is none. No other sweep writes the bank until port-symbol
``k + 2``, which starts at word ``v`` and is held by the bank guard for at
most

   ``max(0, X_k + v + H + 1 - (S_(k+2) - S_k))`` cycles.

Back to back, ``S_(k+2) - S_k`` is ``2T``, and for each lane count:

.. list-table::
   :header-rows: 1

   * - ``LANES``
     - ``c(p_k(0))`` at most
     - ``X_k``
     - Bound on the hold
   * - 2
     - 1632
     - 1637, since the third term is at most 818
     - ``max(0, v - 1620)``, which is 0
   * - 3
     - 1088
     - 1091, since the third term is at most 818
     - ``max(0, v - 1074)``, which is 0
   * - 4
     - 816
     - 819, since the third term is at most ``X_(k-1)``
     - ``max(0, v - 801)``, which is 0 because ``v`` is 0

At four lanes a sweep that is not back to back is not held either: it starts
at word 0 while the readout of ``k + 1`` runs, and when that readout has
drained, so has the readout of ``k``. At every lane count the guard therefore
holds a sweep only under back-pressure. Without the start-word rule a
four-lane sweep that starts above word 801, two port-symbols behind a
rotated sweep, is held for up to ``v - 801`` cycles, and with two ports per
symbol starting at words 3 and 813 every fourth interval is 829 cycles.

The sweep takes the owner codes from the map RAM of its set. A map word holds
four bank words, and map word 204 only three (words 816 to 818). Each set
keeps the next map words in a buffer beside its map RAM, two entries at two
lanes and three at three and four lanes. When the head's feed takes the last
word of an entry, the entry is freed, a read is requested in the next cycle,
and the word read can be taken four cycles after the entry was freed. The
words held in the other entries cover those cycles. With ``W`` words held,
the cycles in hand are ``2W - 4`` at two lanes, where the feed takes a word
at most every second cycle, and ``W - 3`` at three and four lanes, where it
takes at most one a cycle. The least ``W`` is one map word at two lanes and
two at three and four lanes, with map word 204 among them:

.. list-table::
   :header-rows: 1

   * - ``LANES``
     - Entries
     - Least ``W``
     - Cycles in hand
   * - 2
     - 2
     - 3
     - 2
   * - 3
     - 3
     - 7
     - 4
   * - 4
     - 3
     - 7
     - 4

With two entries at four lanes there would be no cycle in hand at map word
204. A read for the set being swept takes the map port before one for a set
being prepared, and a set being prepared never has more than three reads
outstanding, so even a read that waited for a whole preparation would be
taken within the cycles in hand. The sweep never waits for the map.

Symbol strobe
=============

``sym_strobe`` is high for exactly one cycle once per symbol, for every
symbol, including a symbol without jobs. It carries no number, and strobes
release symbols in order. Each cycle in which it is sampled high counts as one
strobe.

* The first port-symbol of a symbol (after reset, or after a port-symbol with
  ``last_port``) needs one counted strobe. The later port-symbols of the
  symbol follow without a strobe, each in the cycle after the sweep before
  it when it is ready.
* Up to three strobes are held while they wait. A fourth sets ``STROBE`` and
  is lost.
* A port-symbol without a slot is retired with no sweep and no output, by
  its strobe when it is the first of its symbol and otherwise when it would
  start. A symbol that gives no beats (kind 15) is therefore retired by its
  strobe.
* When the sweep engine is free and a counted strobe or a due later
  port-symbol finds the port-symbol not ready, ``LATE`` is set,
  ``LATE_COUNT`` is incremented once for that port-symbol, and the
  port-symbol starts as soon as it is ready. This applies to a symbol without
  jobs whose descriptor has not arrived.
* A later port-symbol follows the sweep before it back to back, at two and
  four lanes with ``ifft_ready`` high, when its last descriptor is taken at
  least 275 cycles, its last format 2 beat at least 27 cycles and the last
  beat of a format 3 or 4 job at least ``LEAD_DFT`` cycles before the write
  edge of that sweep's last word. For each cycle less of the descriptor or
  format 2 lead its sweep starts a cycle late, down to a format 2 lead of 12
  cycles at two lanes. At four lanes, where the descriptor rule puts the
  first word 1 to 9 cycles after the cycle in which the readout of the sweep
  before it issues word 818, the sweep starts from ``w0`` 7 to 12 cycles after
  that cycle. At four lanes the format 2 rule holds while that readout issues
  word 818 at least 11 cycles after the beat is taken, and section Late start
  at four lanes gives the start where it drains sooner.
* Below a format 2 lead of 12 cycles at two lanes, and below ``LEAD_DFT``,
  the start is free: the port-symbol starts as soon as it is ready, with
  ``LATE`` if the sweep engine was free before then.
* The engine counts as free only from the second cycle after the last word of
  the sweep before is issued, so ``LATE`` is set from a start 2 cycles late at
  two lanes and 3 cycles late at four. A port-symbol that starts 1 cycle late,
  or 2 at four lanes, therefore has no ``LATE``.
* A strobe sampled before the edge at which the ready outputs rise after a
  compute reset is lost.

The latency bounds of the design plan (section Overview) hold for a
port-symbol that is ready at its strobe, with the block otherwise idle and
``ifft_ready`` high. The design plan, section Minimum lead, gives the lead
that makes a port-symbol ready in time. Those leads hold at both values of
``REFUSED_BEATS``, and the beat leads still count from the job's last beat.
``LEAD_DFT`` also holds for a format 3 or 4 job that loses a pair check.

With ``REFUSED_BEATS`` at 1 a beat cannot be accepted before its descriptor
has been decoded, and the beats of refused jobs take cycles on the encoder
port, so the descriptors of UCI jobs have leads of their own. For a UCI job
``J``, let ``B`` be the number of beats from the first beat of the oldest UCI
job whose beats the encoder has still to send, through the last beat of
``J``, with the beats of refused jobs counted. ``J`` is ready at its strobe
when its descriptor and the descriptor of every UCI job that owns one of those
``B`` beats were accepted at least ``L + B + 6`` cycles before the strobe is
sampled, where ``L`` is ``LEAD_DFT`` for format 3 and 4 and 16 for format 2,
and the encoder offers each beat from the first cycle that ``uci_ready``
allows. The 6 cycles come from the decode latency (section UCI port). With
all of those descriptors accepted by cycle ``t``, the block takes the first
of the ``B`` beats by cycle ``t + 7`` and then one beat a cycle, so the last
one by cycle ``t + B + 6``. These leads assume the block otherwise idle and at
most four refused UCI jobs in flight.

The leads are the same at every lane count. At four lanes the latency run
measured the margins below (run record Four-lane look-ahead), with the strobe
moved closer to the input in steps of one cycle until ``LATE`` was set.

.. list-table::
   :header-rows: 1

   * - Case at four lanes
     - Lead
     - Least lead that passed
     - In hand
   * - ``latency`` (last descriptor)
     - ``LEAD_DESC`` = 320
     - 258
     - 62
   * - 180-point job (``dft180_lead``, ``dft180_192_lead``)
     - ``LEAD_DFT`` = 1024
     - 601
     - 423
   * - 192-point job (``dft192_lead``, ``dft192_180_lead``)
     - ``LEAD_DFT`` = 1024
     - 521
     - 503
   * - 180-point job behind refused beats (``refused_lead``, ``refused_ring``)
     - ``LEAD_DFT`` = 1024
     - 601
     - 423

The lead of 16 cycles for format 2 was not measured at four lanes.

Late start at four lanes
------------------------

A later port-symbol that waits only for the last UCI beat of a format 2 job
is ready once that beat is in, and its preparation for the sweep starts in
cycle ``a + 2``, where edge ``a`` takes the beat. It is prepared for word 0
when the readout of the port-symbol before it has not yet issued word 818 by
then, and prepared again from ``w0`` if that readout drains before the first
word is issued (section IFFT port, Sweep and readout timing). Let ``r`` be the
cycle in which the readout issues that word 818. With ``ifft_ready`` high it
is ``D`` cycles before the last beat of the port-symbol before is first
offered. The first word is issued in the cycle below, and the sweep's first
write edge follows ``H`` cycles later.

.. list-table::
   :header-rows: 1

   * - ``r``
     - First word issued
     - Start word
   * - ``a + 1`` or earlier
     - ``a + 11``
     - ``w0``
   * - ``a + 2``
     - ``a + 12``
     - ``w0``
   * - ``a + 3``
     - ``a + 15``
     - ``w0``
   * - ``a + 4``
     - ``a + 13``
     - ``w0``
   * - ``a + 5`` to ``a + 7``
     - ``a + 14``
     - ``w0``
   * - ``a + 8`` to ``a + 10``
     - ``r + 7``
     - ``w0``
   * - ``a + 11`` or later
     - ``a + 11``, or the cycle after the sweep before issues its last word
       if that is later
     - 0

The last row is the rule of a cycle late for each cycle of lead missing. The
rows above it start up to 6 cycles later than ``a + 11``, at ``r = a + 10``.

* A port-symbol prepared for word 0 is prepared again in the first cycle in
  which the readout has drained and no map read of its first preparation is
  outstanding. Those reads are issued one a cycle from cycle ``a + 3`` up to
  cycle ``r``, at most three, and each is back 3 cycles after its issue. The
  first word is issued 6 cycles after that restart.
* With ``r = a + 2`` or ``a + 3`` the restart finds fewer than two map words
  in, so the port-symbol is primed only by the second preparation, 5 cycles
  after the restart, and its first word waits for the release, 4 cycles
  after that. The row of ``a + 3`` is therefore later than that of ``a + 4``.
* A sweep that started at word 0, with a readout that kept up with it, has its
  readout issue word 818 in the cycle that its last write edge starts. Then
  ``r - a`` is the lead of section Symbol strobe, and the last row holds down
  to a lead of 11 cycles.
* The lead is at most 10 cycles in every row but the last, so each of them
  sets ``LATE``.

The late-start testbench holds a port-symbol's beat at leads of 27 down to -5
cycles behind sweeps whose readout drains 0, 3 and 6 cycles after their last
write, and checks every row (run record Late start at four lanes).

Back-to-back port-symbols
-------------------------

The leads above are for a block that is otherwise idle. In sustained traffic a
second limit applies. Port-symbol ``k + 2`` takes the job slot set, the UCI
range and the DFT buffer of port-symbol ``k``, which are freed at the edge that
ends cycle ``R``, the cycle that edge ``S_k + c(818)`` starts. For its sweep to
follow that of ``k + 1`` without a gap, the first word of ``k + 2`` must be
issued in the cycle that edge ``S_k + 2T - H`` starts, which is cycle
``R + 2T - H - c(818)``. The set is therefore free for ``2T - H - c(818) - 1``
cycles before that issue: 802 at four lanes, 1075 at three and 1621 at two.

Counted from ``R``, with the descriptors of ``k + 2`` already offered, the
encoder offering each beat from the first cycle that ``uci_ready`` allows and
``ifft_ready`` high, the steps are:

.. list-table::
   :header-rows: 1

   * - Step
     - Cycle
   * - First descriptor of ``k + 2`` decoded, then one a cycle
     - ``R + 1``
   * - First beat of ``k + 2`` that was not taken before ``R``
     - ``R + 4``
   * - Transform of the format 3 or 4 job starts
     - ``R + 4 + B``, or ``R + 2`` with ``B`` = 0
   * - Transform done
     - ``+ X + P``
   * - Priming of ``k + 2`` starts
     - ``+ 1``
   * - Primed
     - ``+ 7``, or ``+ 8`` when the swept set's map fetch takes the map port
   * - First word of ``k + 2`` issued, at the earliest
     - ``+ 3``

``B`` counts the beats of ``k + 2`` that are taken after ``R``, up to and
including the last beat of its format 3 or 4 job. With ``REFUSED_BEATS`` at 0
these are the beats that found no room in the 16-beat buffer before ``R``, at
most eight. With ``REFUSED_BEATS`` at 1 no beat of ``k + 2`` can be taken
before ``R``, because its descriptors wait for the set, so ``B`` counts every
beat of ``k + 2`` up to the job's last, the beats of refused jobs included
(12 for a refused format 3 QPSK job with ``nprb`` 31). ``X`` is the modulation
and transform of the job, and ``P`` the cycles in which the format 2 sweep of
``k + 1`` holds Gold stream B while the job modulates, at most one for each
format 2 beat of ``k + 1``, so at most 8.

``k + 2`` follows ``k + 1`` back to back when

   ``B + X + P <= 2T - H - c(818) - 16``

which is 787 at four lanes, 1060 at three and 1606 at two. The three and
two-lane figures use the four-lane steps and were not measured at the limit.
When the priming
meets no map fetch of the swept set, one cycle more is allowed. If the sum is
``s`` cycles over, the sweep of ``k + 2`` starts ``s`` cycles late, and up to
6 cycles later where its priming meets the drain of the readout of ``k + 1``.
Its ``ifft_last`` beat follows the readout rule of section IFFT port, Sweep
and readout timing, so a readout lag left by a rotated sweep absorbs the delay
until it has drained. A small delay sets no ``LATE`` (section Symbol strobe),
because the sweep engine counts as free only from the second cycle after the
last word of ``k + 1`` is issued. A run that must show that every port-symbol
kept pace therefore starts its first sweep at word 0 and checks every
interval, not only ``LATE``.

The transform takes the cycles ``X`` below, from its start to done, measured in
the workload run of the block, 2 cycles more than the free pass of the DFT unit
bench. The margins are ``787 - X`` at four lanes, ``1060 - X`` at three and
``1606 - X`` at two, less ``B + P``.

.. list-table::
   :header-rows: 1

   * - ``LANES``
     - ``X``, 180 points
     - ``X``, 192 points
     - Margin, 180 points
     - Margin, 192 points
   * - 4
     - 590
     - 510
     - 197
     - 277
   * - 3
     - 736
     - 547
     - 324
     - 513
   * - 2
     - 918
     - 667
     - 688
     - 939

At four lanes the 180-point job in every port-symbol keeps pace with 191
cycles in hand when its own 6 beats come after ``R``, and 143 with four
refused 12-beat jobs ahead of it at ``REFUSED_BEATS`` = 1 (``B`` = 54). With
``P`` = 0 it kept pace up to ``B`` = 198 in the runs, whose priming met no
map fetch, that is with 192 beats of other jobs ahead of it, and from
``B`` = 199 on every second interval was longer than 819 cycles. The 192-point job keeps
pace up to ``B`` = 278. These limits are tighter than ``LEAD_DFT`` at four
lanes: a transform that meets ``LEAD_DFT`` = 1024 but takes more than
``787 - B - P`` cycles starts every second sweep of a run of such
port-symbols late. At three lanes the limit binds only when ``B + P`` is above
about 50, and at two lanes ``LEAD_DFT`` binds.

Configuration port
==================

The port is a four-phase handshake in ``cfg_clk``:

#. The outside sets ``cfg_write``, ``cfg_addr`` and ``cfg_wdata`` and raises
   ``cfg_req``.
#. The block performs the access once in the compute domain and raises
   ``cfg_ack``. For a read, ``cfg_rdata`` is valid while ``cfg_ack`` and
   ``cfg_req`` are both high.
#. The outside lowers ``cfg_req``.
#. The block lowers ``cfg_ack``. The next request may be raised in the cycle
   after ``cfg_ack`` is seen low.

``cfg_write``, ``cfg_addr`` and ``cfg_wdata`` must be held from the rise of
``cfg_req`` until it falls. Inputs arrive at most 1.8 ns after a ``cfg_clk``
edge, and outputs are stable 1.8 ns before the next one. The value of
``cfg_rdata`` is not defined outside phase 2 of a read, and after a write.
``cfg_clk`` may stop while ``cfg_req`` and ``cfg_ack`` are both low.

The request passes the ``cfg_clk`` input register and two ``clk``
synchroniser stages, the access takes one or two ``clk`` cycles (a
base-sequence read two), and the acknowledge level passes two ``cfg_clk``
synchroniser stages and the ``cfg_ack`` register. Without a compute reset,
``cfg_ack`` rises 3 to 5 ``cfg_clk`` cycles after the edge that first samples
``cfg_req`` high, and falls 3 to 5 cycles after the edge that first samples
it low. A base-sequence access that meets the sweep's preparation reads can
take up to two ``cfg_clk`` cycles more. A testbench should allow 8 cycles for
either edge.

Resets at each phase
--------------------

An access is performed at most once, and an access performed before a compute
reset is acknowledged with its own read data.

.. list-table::
   :header-rows: 1
   :widths: 22 39 39

   * - Phase when the reset starts
     - ``rst_n`` alone
     - ``cfg_rst_n`` alone
   * - Idle, both low
     - Nothing in flight. A request raised during the reset waits and is
       performed once the reset ends.
     - Nothing in flight. A request raised during the reset is ignored until
       the reset ends, and is then taken.
   * - 1, request high, not yet performed
     - The access is held back and performed once the reset ends, on the
       reset register values.
     - The request register clears. The access is performed at most once,
       and is not acknowledged.
   * - 1, request high, performed
     - ``cfg_ack`` rises with the access's own read data. A register write
       is then lost to the reset, while a base-sequence write stays.
     - The access stays performed. ``cfg_ack`` stays low.
   * - 2, both high
     - The handshake completes normally.
     - ``cfg_ack`` falls with the internal reset and the handshake is
       dropped.
   * - 3, request low, acknowledge high
     - The handshake completes normally.
     - ``cfg_ack`` falls with the internal reset.

A request that is still high when ``cfg_rst_n`` is released is taken as a new
access, so the outside must lower ``cfg_req`` during a configuration reset.
After a compute reset, every register is at its reset value and software
must write the cover and Gold profiles and CONTROL again. The base-sequence
RAM keeps its contents. The BSP staging register is not defined after a
compute reset, so a BSP_HI write must follow a BSP_LO write made after the
reset.

Register map
============

Byte addresses on ``cfg_addr``, and bits 1:0 are ignored. Data is 32 bits.
Unmapped addresses read 0 and ignore writes. Every register is in the compute
domain and is reset by ``rst_n``, and ``cfg_rst_n`` does not touch them.
Writes to read-only registers are ignored.

.. list-table::
   :header-rows: 1
   :widths: 20 14 8 44 14

   * - Address
     - Name
     - Access
     - Fields
     - Reset
   * - 0x0000
     - ID
     - RO
     - 0x554C5253
     -
   * - 0x0004
     - PARAMS
     - RO
     - [3:0] LANES, [7:4] 8 (slots a set), [15:8] 16 (UCI beats)
     -
   * - 0x0008
     - STATUS
     - RW1C
     - sticky bits: 0 OVERLAP, 1 SOURCE, 2 LATE, 3 BAD_DESC, 4 SLOTS, 5 DFT,
       6 STROBE; writing 1 clears a bit; a set and a clear in one cycle: the
       set wins
     - 0
   * - 0x000C
     - SYMBOLS
     - RO
     - port-symbols swept, 32-bit, wraps
     - 0
   * - 0x0010
     - LATE_COUNT
     - RO
     - times LATE was raised (once per waiting port-symbol), 32-bit, wraps
     - 0
   * - 0x0018
     - CONTROL
     - RW
     - 0 REFUSED_BEATS: 1 gives refused UCI jobs their beats (section UCI
       port)
     - 0
   * - 0x0100 + 4p, p = 0..7
     - COVER[p]
     - RW
     - [15:0] cI, [31:16] cQ, Q15 two's complement
     - 0x00007FFF
   * - 0x0200 + 8p
     - GOLD_X1[p]
     - RW
     - [30:0] x1(0..30); bit 31 reads 0
     - 0
   * - 0x0204 + 8p
     - GOLD_X2[p]
     - RW
     - [30:0] x2(0..30); bit 31 reads 0
     - 0
   * - 0x1000 + 8a, a = 0..127
     - BSP_LO[a]
     - RW
     - bits 31:0 of base-sequence RAM word a
     - RAM, not reset
   * - 0x1004 + 8a
     - BSP_HI[a]
     - RW
     - bits 63:32 of word a
     - RAM, not reset

Bits that the table does not name read 0. PARAMS reads 0x00001082 at two
lanes, 0x00001083 at three and 0x00001084 at four. SYMBOLS counts a port-symbol when its sweep has issued its last
word, and an empty symbol is not counted.

CONTROL is new in release 1.2. In release 1.1 its address is unmapped, and
the block behaves as with ``REFUSED_BEATS`` at 0. A write to CONTROL takes
effect in the cycle after the access is performed in the compute domain.
Software writes it after each compute reset, with the cover and Gold
profiles, before the first descriptor and the first UCI beat. A write in
mid-traffic is clean only while the UCI stream is aligned (section Shared
resources).

A write to any BSP_LO stores its data in one staging register, not per
address. A write to BSP_HI[a] writes ``{wdata, staging}`` into word ``a``.
Software writes LO then HI of the same word. A read of BSP_LO[a] or
BSP_HI[a] reads word ``a`` from the RAM and returns that half, and leaves the
staging register as it is. The sweep's preparation reads the RAM with
priority, and a configuration access then waits.

Status bits
-----------

.. list-table::
   :header-rows: 1
   :widths: 6 14 60 20

   * - Bit
     - Name
     - Set when
     - Timing
   * - 0
     - OVERLAP
     - two job slots of a port-symbol own a common element
     - fixed by the traffic
   * - 1
     - SOURCE
     - two slots share a PRB and a source
     - fixed by the traffic
   * - 2
     - LATE
     - a strobe or a due later port-symbol finds its port-symbol not ready
     - depends on timing
   * - 3
     - BAD_DESC
     - a descriptor is refused at decode for its kind, a field or the
       UCI beat limit
     - fixed by the traffic
   * - 4
     - SLOTS
     - a ninth job of a port-symbol is refused
     - fixed by the traffic
   * - 5
     - DFT
     - two slots of a port-symbol are DFT jobs
     - fixed by the traffic
   * - 6
     - STROBE
     - a fourth strobe arrives while three wait
     - depends on timing

Shared resources
================

Where two requests meet on one address or resource, the outcome is as
follows.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Case
     - Outcome
   * - Two jobs of a port-symbol own a common element
     - The higher slot loses its whole job (all of its elements are zero),
       and ``OVERLAP`` is set.
   * - Two jobs of one source in a word
     - Two jobs share a word only when they share a PRB. The higher slot
       loses its whole job and ``SOURCE`` is set. The sources are ZC (kind 0),
       short sequence (kinds 1, 3, 4), Gold stream A (kinds 2, 5), Gold
       stream B (kinds 5, 6, 7) and DFT (kinds 6, 7).
   * - Two DFT jobs in a port-symbol
     - The higher slot loses its whole job and ``DFT`` is set.
   * - Several pair rules at once
     - All 28 pairs are checked on the decoded jobs, whether or not the lower
       slot has itself lost another pair. Every bit whose rule holds for some
       pair is set.
   * - Configuration write to COVER, GOLD or a BSP word during a sweep
     - A port-symbol that uses the value, from its preparation to its last
       write, gets the old or the new value, in an order that is not
       defined. Port-symbols whose preparation starts after the write's
       acknowledge use the new value. Other port-symbols are unaffected.
   * - Configuration access to the BSP RAM during the sweep's preparation
     - The preparation reads first, and the access waits.
   * - Read and write in one bank macro
     - The write goes first and the read waits one cycle. Beat order and data
       are unchanged, and the beat may leave a cycle later.
   * - Sweep of a bank that is still being read out
     - The sweep head issues word ``w`` only after the readout has issued
       word ``w`` of the bank's previous port-symbol, so the sweep is held
       and no beat is overwritten.
   * - Port-symbol not ready at its strobe (late)
     - It starts as soon as it is ready, with ``LATE`` set. The output is
       unchanged, and the latency bounds do not apply.
   * - Strobe for a symbol without jobs
     - The strobe retires the symbol with no sweep and no beats. No later
       symbol is released early.
   * - Second port-symbol of a symbol against the next strobed symbol
     - A port-symbol that follows one without ``last_port`` belongs to the
       same symbol and starts without a strobe. One that follows
       ``last_port`` needs a counted strobe.
   * - Format 3 or 4 look-ahead against a format 2 sweep
     - The sweep has priority on Gold stream B and the modulator. The
       look-ahead pauses and keeps its own stream state, so both results are
       as if they had run alone. The pause is within ``LEAD_DFT``, and in
       sustained traffic it counts against the limit of section Symbol
       strobe, Back-to-back port-symbols.
   * - Write to CONTROL while UCI jobs are in flight
     - The change is clean when the UCI stream is aligned: every decoded UCI
       job has had all of its beats taken, no refused job's beats are
       pending, and no beat has been taken ahead of its descriptor.
       Otherwise the beats of the jobs in flight and of every later UCI job
       go to jobs that are not defined, until the next compute reset. The
       ports keep their handshake rules, and the other outputs, STATUS,
       SYMBOLS and LATE_COUNT keep their meaning.
   * - Beat on a stream port in the cycle a reset takes effect
     - See Resets. The beat may or may not be taken, and is then lost to the
       reset.

Resets
======

Each reset is asynchronous at the pin, synchronised by two stages in its own
domain and then used synchronously. Both clocks must run during either reset.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length
   * - ``rst_n``
     - 32 ``clk`` cycles
   * - ``cfg_rst_n``
     - 16 ``cfg_clk`` cycles

A shorter reset is not supported. At power-up both are asserted together,
and from any start state every port is then in its reset state.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Port
     - During ``rst_n``
     - During ``cfg_rst_n``
   * - ``desc_ready``, ``uci_ready``
     - 0
     - unaffected
   * - ``ifft_valid``, ``ifft_last``
     - 0
     - unaffected
   * - ``ifft_port``, ``ifft_symbol``
     - 0
     - unaffected
   * - ``ifft_data``
     - not defined
     - unaffected
   * - ``cfg_ack``
     - follows the handshake
     - 0
   * - ``cfg_rdata``
     - follows the handshake
     - 0
   * - ``scan_out``
     - 0 until the chains are stitched
     - 0 until the chains are stitched

``desc_ready``, ``uci_ready`` and ``ifft_valid`` fall in the first cycle of
the internal reset, at most two ``clk`` edges after the edge that first
samples ``rst_n`` low. A descriptor or UCI beat taken before that is
dropped by the reset. IFFT beats already taken stand, the rest of that
port-symbol is not sent, and ``ifft_valid`` may fall with its beat not taken.
The ready outputs rise at most 8 ``clk`` cycles after ``rst_n`` rises, and a
beat offered from the first cycle after the reset waits for them.

* ``rst_n`` alone clears the descriptor FIFO, the UCI buffer, the job slots,
  the strobe count, the sweep, the readouts and the output FIFO, and returns
  every register to its reset value. The first port-symbol after the reset
  needs a strobe. The configuration handshake goes on as described above.
  The reset also forgets every refused UCI job in flight and the count of
  beats decoded and taken, and ``REFUSED_BEATS`` returns to 0. The first beat
  accepted after the reset belongs to the first job after it that takes
  beats.
* ``cfg_rst_n`` alone clears the configuration front end only. Traffic and
  registers are unaffected.
* Both together clear both. An access in flight is performed at most once,
  and a register write among them is lost.

Scan
====

In the ``shift`` mode ``scan_en`` is 1 and both clock ports run at 10 ns.
There are 17 chains: chains 0 to 15 on ``clk`` and chain 16 on ``cfg_clk``. No
chain mixes the domains or ends on a synchroniser's first stage. The root
clock gates are held open by ``scan_en``. ``scan_en`` must be 0 in the
``func`` mode, where ``scan_in`` is ignored. The RTL ties ``scan_out`` low, and
the chain lengths are set when the chains are stitched after global
placement.
