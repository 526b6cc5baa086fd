diff --git a/model/ulrs_model.py b/model/ulrs_model.py
index ef0c2e1..2952d7e 100644
--- a/model/ulrs_model.py
+++ b/model/ulrs_model.py
@@ -32,6 +32,7 @@ KIND_F4 = 7
 KIND_EMPTY = 15
 JOB_KINDS = (KIND_ZC, KIND_SHORT, KIND_GOLD, KIND_F0, KIND_F1, KIND_F2,
              KIND_F3, KIND_F4)
+UCI_KINDS = (KIND_F2, KIND_F3, KIND_F4)
 KIND_NAMES = {KIND_ZC: "zc", KIND_SHORT: "short", KIND_GOLD: "gold",
               KIND_F0: "f0", KIND_F1: "f1", KIND_F2: "f2", KIND_F3: "f3",
               KIND_F4: "f4", KIND_EMPTY: "empty"}
@@ -405,6 +406,18 @@ class Descriptor:
     def uci_beat_count(self):
         return -(-self.uci_bit_count() // 64)
 
+    def stream_beats(self):
+        """Beats that the descriptor takes with REFUSED_BEATS set, accepted
+        or refused, from the low five bits of nprb as received."""
+        nprb = self.nprb & 0x1F
+        if self.kind == KIND_F2:
+            return -(-nprb // 4)
+        if self.kind == KIND_F3:
+            return -(-(12 if self.bpsk else 24) * nprb // 64)
+        if self.kind == KIND_F4:
+            return 1
+        return 0
+
 
 JOB_SOURCES = {
     KIND_ZC: {"zc"},
@@ -466,8 +479,10 @@ class PortSymbol:
     descriptors: list = field(default_factory=list)
     jobs: list = field(default_factory=list)
     refused: list = field(default_factory=list)     # (descriptor, status bit, reason)
+    dropped: list = field(default_factory=list)     # beats taken for refused jobs
     status: int = 0
     uci_beats: int = 0
+    drop_short: int = 0                 # beats of a refused job that the stimulus lacks
 
     @property
     def port(self):
@@ -481,31 +496,41 @@ class PortSymbol:
     def swept(self):
         return bool(self.jobs)
 
-    def decode(self, desc, uci_queue):
+    def decode(self, desc, uci_queue, refused_beats=False):
         """Slot assignment at decode. Field faults are checked before the
-        slot count, and the slot count before the UCI budget."""
+        slot count, and the slot count before the UCI budget. With
+        refused_beats a refused UCI job still takes its beats, which are
+        dropped."""
         self.descriptors.append(desc)
         if desc.kind == KIND_EMPTY:
             return
         reason = field_fault(desc)
         if reason:
-            self.refuse(desc, STATUS_BAD_DESC, reason)
+            self.refuse(desc, STATUS_BAD_DESC, reason, uci_queue, refused_beats)
             return
         if len(self.jobs) == SLOTS:
-            self.refuse(desc, STATUS_SLOTS, "ninth job")
+            self.refuse(desc, STATUS_SLOTS, "ninth job", uci_queue, refused_beats)
             return
         beats = desc.uci_beat_count()
         if self.uci_beats + beats > UCI_BEATS_PER_SYMBOL:
-            self.refuse(desc, STATUS_BAD_DESC, "UCI beats above 8")
+            self.refuse(desc, STATUS_BAD_DESC, "UCI beats above 8", uci_queue, refused_beats)
             return
         if len(uci_queue) < beats:
             raise ValueError(f"stimulus is short of UCI beats for {desc}")
         self.uci_beats += beats
         self.jobs.append(Job(desc, len(self.jobs), [uci_queue.popleft() for _ in range(beats)]))
 
-    def refuse(self, desc, bit, reason):
+    def refuse(self, desc, bit, reason, uci_queue=None, refused_beats=False):
         self.refused.append((desc, bit, reason))
         self.status |= bit
+        if not refused_beats or desc.kind not in UCI_KINDS:
+            return
+
+        # A reset may cut the stimulus inside the beats of the last refused job.
+        beats = desc.stream_beats()
+        taken = min(beats, len(uci_queue))
+        self.dropped.extend(uci_queue.popleft() for _ in range(taken))
+        self.drop_short = beats - taken
 
     def pair_checks(self):
         """Every pair of slots is compared, including slots that already lost."""
@@ -632,6 +657,7 @@ ADDRESS_PARAMS = 0x0004
 ADDRESS_STATUS = 0x0008
 ADDRESS_SYMBOLS = 0x000C
 ADDRESS_LATE_COUNT = 0x0010
+ADDRESS_CONTROL = 0x0018
 ADDRESS_COVER = 0x0100
 ADDRESS_GOLD = 0x0200
 ADDRESS_BSP = 0x1000
@@ -674,11 +700,14 @@ class Registers:
         self.gold_x1 = [0] * 8
         self.gold_x2 = [0] * 8
         self.staging = 0
+        self.refused_beats = 0
 
     def write(self, address, data):
         address &= 0xFFFC
         data &= 0xFFFFFFFF
-        if ADDRESS_COVER <= address < ADDRESS_COVER + 32:
+        if address == ADDRESS_CONTROL:
+            self.refused_beats = data & 1
+        elif ADDRESS_COVER <= address < ADDRESS_COVER + 32:
             self.cover[(address - ADDRESS_COVER) // 4] = data
         elif ADDRESS_GOLD <= address < ADDRESS_GOLD + 64:
             profile, high = divmod(address - ADDRESS_GOLD, 8)
@@ -696,6 +725,8 @@ class Registers:
             return ID_VALUE
         if address == ADDRESS_PARAMS:
             return self.lanes | (SLOTS << 4) | (UCI_QUEUE_BEATS << 8)
+        if address == ADDRESS_CONTROL:
+            return self.refused_beats
         if ADDRESS_COVER <= address < ADDRESS_COVER + 32:
             return self.cover[(address - ADDRESS_COVER) // 4]
         if ADDRESS_GOLD <= address < ADDRESS_GOLD + 64:
@@ -735,6 +766,8 @@ class Block:
         self.symbols = 0
         self.uci = collections.deque()
         self.current = PortSymbol()
+        self.beats_pushed = 0
+        self.drop_short = 0
 
     def write(self, address, data):
         if address & 0xFFFC == ADDRESS_STATUS:
@@ -744,11 +777,18 @@ class Block:
 
     def push_uci(self, beat):
         self.uci.append(beat)
+        self.beats_pushed += 1
+
+    def beats_taken(self):
+        return self.beats_pushed - len(self.uci)
 
     def push_descriptor(self, word):
         """Returns the port-symbol that the descriptor closes, else None."""
         desc = Descriptor.decode(word)
-        self.current.decode(desc, self.uci)
+        if self.drop_short and desc.kind in UCI_KINDS:
+            raise ValueError("a UCI job follows a refused job whose beats the stimulus lacks")
+        self.current.decode(desc, self.uci, self.registers.refused_beats)
+        self.drop_short = self.drop_short or self.current.drop_short
         if not desc.last_job:
             self.status |= self.current.status
             return None
@@ -781,7 +821,8 @@ def run_case(setup, stim, status_points="end", lanes=4, trace=None):
     after every symbol, 'end' for one at the end, or None."""
     block = Block(lanes)
     lines = []
-    for index, phase in enumerate(split_phases(stim)):
+    phases = split_phases(stim)
+    for index, phase in enumerate(phases):
         if index:
             lines.append("B")
             block.reset()
@@ -792,7 +833,15 @@ def run_case(setup, stim, status_points="end", lanes=4, trace=None):
                 block.push_uci(item[1])
 
         symbols_closed = strobes = 0
+        beats_sent = 0
         for item in phase:
+            if item[0] == "U":
+                beats_sent += 1
+            elif item[0] == "C" and item[1] & 0xFFFC == ADDRESS_CONTROL:
+                # REFUSED_BEATS changes cleanly only while the UCI stream is aligned.
+                changed = (item[2] & 1) != block.registers.refused_beats
+                if changed and (beats_sent != block.beats_taken() or block.drop_short):
+                    raise ValueError("REFUSED_BEATS changes while the UCI stream is not aligned")
             if item[0] == "D":
                 closed = block.push_descriptor(item[1])
                 if closed is None:
@@ -814,6 +863,8 @@ def run_case(setup, stim, status_points="end", lanes=4, trace=None):
 
         if block.current.descriptors:
             raise ValueError("port-symbol left open at the end of a phase")
+        if block.drop_short and index == len(phases) - 1:
+            raise ValueError("stimulus is short of UCI beats for a refused job")
         if strobes != symbols_closed:
             raise ValueError(f"{symbols_closed} symbols but {strobes} strobes")
         if block.uci:
@@ -887,6 +938,8 @@ def describe(word, setup, uci, count):
     print(f"{'kind name':12s} {KIND_NAMES.get(desc.kind, 'reserved')}")
     if desc.kind == KIND_EMPTY:
         return
+    if desc.kind in UCI_KINDS:
+        print(f"{'stream beats':12s} {desc.stream_beats()}")
     reason = field_fault(desc)
     if reason:
         print(f"refused      BAD_DESC, {reason}")
diff --git a/tests/gen_cases.py b/tests/gen_cases.py
index 33413f3..65a995a 100644
--- a/tests/gen_cases.py
+++ b/tests/gen_cases.py
@@ -15,6 +15,7 @@ CASES = ROOT / "tests" / "cases"
 TABLE_SEED = 30
 GROUPS = 30
 SIZE_LIMIT = 4_200_000
+ECO_SIZE_LIMIT = 1_500_000
 
 README = """\
 Test cases
@@ -28,7 +29,9 @@ The generator is seeded, so a run on an unchanged tree rewrites the same bytes.
 Each folder is one testbench run. The case fixes the content and the expected
 beats, and the testbench decides the timing. A folder that is not named after
 a run is read through ``+case=DIR``, and the ``dft*_lead`` folders are run
-under the rules of ``latency``.
+under the rules of ``latency``. The ``eco_*`` folders write ``CONTROL`` with
+``REFUSED_BEATS`` set in their setup, and each row names the run whose rules
+the case is read under.
 
 Files
 -----
@@ -114,6 +117,7 @@ def base_sequence_table():
 
 
 TABLE = base_sequence_table()
+UNMAPPED_ADDRESS = 0x0020
 
 
 def largest_prime_below(limit):
@@ -134,6 +138,7 @@ class Case:
         self.status_points = "end"
         self.bsp_written = set()
         self.symbol_count = 0
+        self.refused_beats = False
 
     # Setup writes
     def write(self, address, data):
@@ -180,9 +185,10 @@ class Case:
         self.config(ulrs.bsp_lo_address(word), value & 0xFFFFFFFF)
         self.config(ulrs.bsp_hi_address(word), value >> 32)
 
-    def port_symbol(self, port, symbol, jobs, last_port):
+    def port_symbol(self, port, symbol, jobs, last_port, beats_out=None):
         """Descriptors of one port-symbol, each followed by the UCI beats
-        that it will consume."""
+        that it will consume. With beats_out the beats go to that list
+        instead, for the case to place."""
         if not jobs:
             jobs = [ulrs.Descriptor(kind=ulrs.KIND_EMPTY)]
         scratch = ulrs.PortSymbol()
@@ -190,20 +196,35 @@ class Case:
             last = index == len(jobs) - 1
             job = replace(job, port=port, symbol=symbol, last_job=int(last),
                           last_port=int(last and last_port))
-            beats = [self.rng.getrandbits(64) for _ in range(job.uci_beat_count())]
+            count = job.uci_beat_count()
+            if self.refused_beats:
+                count = max(count, job.stream_beats())
+            beats = [self.rng.getrandbits(64) for _ in range(count)]
             queue = collections.deque(beats)
-            scratch.decode(job, queue)
+            scratch.decode(job, queue, self.refused_beats)
             self.stim.append(("D", job.encode()))
-            for beat in beats[:len(beats) - len(queue)]:
-                self.stim.append(("U", beat))
+            taken = [("U", beat) for beat in beats[:len(beats) - len(queue)]]
+            if beats_out is None:
+                self.stim.extend(taken)
+            else:
+                beats_out.extend(taken)
 
-    def symbol(self, symbol, ports):
+    def symbol(self, symbol, ports, beats_out=None, strobe=True):
         """ports: list of (port, jobs), one port-symbol each."""
         for index, (port, jobs) in enumerate(ports):
-            self.port_symbol(port, symbol, jobs, index == len(ports) - 1)
+            self.port_symbol(port, symbol, jobs, index == len(ports) - 1, beats_out)
+        if strobe:
+            self.strobe()
+
+    def strobe(self):
         self.stim.append(("S",))
         self.symbol_count += 1
 
+    def pause(self, writes):
+        """Writes to an unmapped address, which hold the walker for a while."""
+        for _ in range(writes):
+            self.config(UNMAPPED_ADDRESS, 0)
+
     def empty_symbol(self, symbol):
         self.symbol(symbol, [(0, [])])
 
@@ -682,6 +703,223 @@ def dft_builder(name, seed, sizes):
     return build
 
 
+# REFUSED BEATS
+def eco_case(name, seed, summary):
+    """A case with REFUSED_BEATS set by the first setup write."""
+    case = Case(name, seed, summary)
+    case.refused_beats = True
+    case.write(ulrs.ADDRESS_CONTROL, 1)
+    return case
+
+
+def cut_beats(case, count):
+    """Drops the last UCI beats of the stimulus, which a reset then cuts."""
+    for _ in range(count):
+        index = max(i for i, item in enumerate(case.stim) if item[0] == "U")
+        del case.stim[index]
+
+
+def eco_refusals():
+    case = eco_case("eco_refusals", 21, "A refused job of each UCI kind for each refusal cause, with "
+                    "accepted UCI jobs before and after it in the stream, and STATUS after every symbol. "
+                    "Run under the rules of ``errors``, which check BAD_DESC and SLOTS symbol by symbol.")
+    case.status_points = "symbol"
+    case.random_profiles()
+    job = case.job
+
+    # Field faults, among them nprb of 0 and 33, whose low five bits give 0 and 1 beat
+    case.symbol(0, [(0, [case.f2(0, 3), case.f2(10, 20), case.f4(20, 0, 0, 0), case.f3(30, 7, 0),
+                         case.f2(40, 6), replace(case.f4(50, 1, 1, 1), nprb=2), case.f3(60, 0, 1),
+                         job(9, 65, 20), case.zc(70, 2), case.f2(100, 33), case.f2(140, 1)])])
+
+    # A format 2 job of nprb 0 is refused by that check alone, and takes no beats
+    case.symbol(6, [(2, [case.f2(0, 2), case.f2(20, 0), case.f4(30, 0, 1, 1)])])
+
+    # Ninth job of a port-symbol, then an accepted UCI job in the next one
+    eight = [case.f2(0, 2), case.zc(10, 3), case.gold(20, 2), case.f3(30, 2, 0), case.short(40, 1),
+             case.gold(50, 1), case.zc(60, 3), case.f2(70, 4)]
+    case.symbol(1, [(1, eight + [case.f2(80, 8), case.f3(90, 5, 0), case.f4(100, 1, 0, 1)]),
+                    (2, [case.f2(0, 5), case.f4(10, 0, 1, 0)])])
+
+    # Beat limit of the port-symbol, then accepted UCI jobs in the next one
+    case.symbol(2, [(3, [case.f2(0, 16), case.f2(20, 12), case.f4(40, 1, 2, 0), case.f2(50, 2),
+                         case.f3(60, 4, 0), case.f4(70, 0, 0, 1), case.gold(80, 2)]),
+                    (0, [case.f3(0, 6, 1), case.f2(10, 3)])])
+
+    # Further refusals, in the symbols that the rules make late
+    case.symbol(3, [(2, [case.f4(0, 1, 3, 1), case.f3(10, 31, 1), case.f2(50, 8)])])
+    eight = [case.f3(0, 1, 1), case.zc(10, 3), case.gold(20, 1), case.short(30, 1), case.gold(40, 3),
+             case.zc(50, 4), case.gold(60, 1), case.f2(70, 2)]
+    case.symbol(4, [(1, eight + [case.f2(80, 16)]), (3, [case.f2(0, 1)])])
+    case.symbol(5, [(0, [case.f2(0, 4), case.f4(10, 1, 1, 0)])])
+    return case
+
+
+def eco_ring():
+    case = eco_case("eco_ring", 22, "Refused beats while the ring holds 16 stored beats of two port-symbols, "
+                    "then four and five refused format 2 jobs back to back with the encoder at the "
+                    "format 2 lead, the four followed by refused jobs without beats, then the 180-point "
+                    "format 3 job behind a refused 12-beat format 3 job and a refused 8-beat format 2 job, "
+                    "in both orders and with every beat offered ahead of the descriptors. Run under the "
+                    "rules of ``latency``, which strobe exactly LEAD_DFT after the last beat and fail on any LATE.")
+    case.random_profiles(covers=[0], golds=[0])
+
+    def gold(start, nprb):
+        return case.gold(start, nprb, 0, 0, gold_a=0, cover=0)
+
+    # Eight beats in each of the first two port-symbols, then two jobs refused at the beat limit.
+    # The third port-symbol waits for a job set and takes its beat after the dropped ones.
+    case.symbol(0, [(0, [case.f3(0, 16, 0, gold_b=0, cover=0), case.f2(100, 8, gold_a=0, gold_b=0, cover=0)]),
+                    (1, [case.f3(20, 16, 0, gold_b=0, cover=0), case.f2(100, 8, gold_a=0, gold_b=0, cover=0),
+                         case.f2(150, 16, cover=0), case.f3(200, 8, 1, cover=0), gold(0, 3)]),
+                    (2, [case.f2(1, 4, gold_a=0, gold_b=0, cover=0), gold(10, 2)])])
+
+    # Four refused jobs fill the drop queue, and every beat comes after a pause. Refused jobs
+    # without beats pass the full queue, or the last descriptor would come too late.
+    beats = []
+    refused = [case.f2(20 + 30 * n, 20, cover=0) for n in range(4)]
+    refused += [case.f2(150, 0, cover=0), case.zc(160, 3, prime=37, cover=0)]
+    case.symbol(1, [(0, [case.f2(0, 8, gold_a=0, gold_b=0, cover=0)] + refused + [case.zc(200, 3, cover=0)])],
+                beats_out=beats, strobe=False)
+    case.pause(10)
+    case.stim.extend(beats)
+    case.strobe()
+
+    # A fifth refused job waits at decode until the first drop is done, so the beats of the first
+    # two jobs come before the pause.
+    beats = []
+    refused = [case.f2(20 + 30 * n, 20, cover=0) for n in range(5)]
+    case.symbol(2, [(1, [case.f2(0, 8, gold_a=0, gold_b=0, cover=0)] + refused + [case.zc(200, 3, cover=0)])],
+                beats_out=beats, strobe=False)
+    case.stim.extend(beats[:7])
+    case.pause(10)
+    case.stim.extend(beats[7:])
+    case.strobe()
+
+    # The lead of the 180-point job behind refused jobs, as in eco_lead
+    lead_symbols(case, 3)
+    return case
+
+
+def eco_stream():
+    case = eco_case("eco_stream", 23, "UCI beats offered a symbol ahead of their descriptors and sent far "
+                    "behind them, an encoder stall inside a refused job's beats, five refused jobs whose "
+                    "beats all come late, and REFUSED_BEATS cleared and set again between symbols. Run "
+                    "under the generic rules, whose serial strobes let the walker hold each stream.")
+    case.random_profiles()
+
+    # Beats of symbol 1 offered before the strobe of symbol 0
+    later = []
+    case.symbol(0, [(0, [case.f2(0, 4), case.f3(10, 31, 0), case.f4(50, 1, 1, 1), case.f2(60, 8)])],
+                strobe=False)
+    case.symbol(1, [(1, [case.f2(0, 20), case.f3(30, 4, 0), case.f2(60, 2)])], beats_out=later, strobe=False)
+    moved = case.stim[-3:]
+    del case.stim[-3:]
+    case.stim.extend(later)
+    case.strobe()
+    case.stim.extend(moved)
+    case.strobe()
+
+    # Descriptors of two symbols, then their beats after a pause
+    first, second = [], []
+    case.symbol(2, [(2, [case.f4(0, 0, 0, 0), case.f2(10, 24), case.f2(40, 1)])], beats_out=first, strobe=False)
+    case.symbol(3, [(3, [case.f3(0, 8, 0), replace(case.f4(20, 1, 0, 0), nprb=2), case.f2(30, 3)])],
+                beats_out=second, strobe=False)
+    case.pause(10)
+    case.stim.extend(first)
+    case.strobe()
+    case.stim.extend(second)
+    case.strobe()
+
+    # The encoder stops for a while inside the beats of a refused job
+    beats = []
+    case.symbol(4, [(0, [case.f2(0, 2), case.f3(30, 31, 0), case.f2(80, 5)])], beats_out=beats, strobe=False)
+    case.stim.extend(beats[:6])
+    case.pause(8)
+    case.stim.extend(beats[6:])
+    case.strobe()
+
+    # Five refused jobs with every beat after a pause: decode waits for the encoder
+    beats = []
+    refused = [case.f2(20 + 30 * n, 20) for n in range(5)]
+    case.symbol(5, [(1, [case.f2(0, 8)] + refused + [case.zc(200, 3)])], beats_out=beats, strobe=False)
+    case.pause(10)
+    case.stim.extend(beats)
+    case.strobe()
+
+    # Release 1.1 behaviour for one symbol, written while the stream is aligned
+    case.config(ulrs.ADDRESS_CONTROL, 0)
+    case.refused_beats = False
+    case.symbol(6, [(2, [case.f2(0, 3), case.f2(10, 20), case.f4(40, 1, 2, 1), case.f3(50, 31, 0)])])
+    case.config(ulrs.ADDRESS_CONTROL, 1)
+    case.refused_beats = True
+    case.symbol(7, [(3, [case.f2(0, 20), case.f2(30, 6), case.f4(40, 0, 1, 0)])])
+    return case
+
+
+def eco_resets():
+    case = eco_case("eco_resets", 24, "Three phases, the first two ended by a compute reset while a refused "
+                    "job's beats are still being dropped, and each begun by an accepted one-beat format 2 "
+                    "job. Run under the rules of ``resets``, which offer that job's descriptor and beat "
+                    "during the reset, so that they are taken as soon as the ready outputs rise.")
+    case.random_profiles(covers=range(4), golds=range(4))
+
+    # The first job of a phase is taken before the setup writes REFUSED_BEATS, so it is an
+    # accepted one-beat job, which takes the same beat either way. It is no DFT job, because a
+    # DFT would start on its beat before the setup has written the Gold profiles.
+    case.symbol(0, [(0, [case.f2(0, 4), case.f2(10, 20), case.f2(40, 4), case.zc(50, 4)])])
+    case.symbol(1, [(1, [case.f4(0, 0, 1, 1), case.f3(10, 31, 0), case.f2(50, 4)]),
+                    (2, [case.f2(0, 6), case.gold(10, 2), case.f3(50, 31, 0), case.gold(100, 4)])])
+    cut_beats(case, 8)
+    case.reset()
+
+    case.symbol(2, [(3, [case.f2(5, 3), case.f2(10, 18), case.f4(40, 1, 1, 0), case.f2(50, 16)])])
+    case.symbol(3, [(0, [case.f2(0, 2), case.f2(20, 28), case.zc(60, 3)])])
+    cut_beats(case, 4)
+    case.reset()
+
+    case.symbol(5, [(1, [case.f2(7, 1), case.f3(10, 7, 0), case.f2(40, 9), case.f4(60, 1, 3, 0)])])
+    return case
+
+
+def eco_lead():
+    case = eco_case("eco_lead", 25, "The 180-point format 3 job behind a refused 12-beat format 3 job and a "
+                    "refused 8-beat format 2 job, in both orders and with every beat offered ahead of the "
+                    "descriptors, then three Gold-sequence port-symbols. Run under the rules of ``latency``, which strobe "
+                    "exactly LEAD_DFT after the last beat and fail on any LATE.")
+    case.random_profiles(covers=[0], golds=[0])
+    lead_symbols(case, 0)
+    return case
+
+
+def lead_symbols(case, first):
+    """The 180-point job behind both refused jobs in both orders, then three Gold-sequence port-symbols."""
+    rng = case.rng
+
+    # The refused jobs lie above the accepted one, because the testbench takes the first word of
+    # the sweep from the lowest start of every descriptor.
+    def lead_symbol(symbol, refused):
+        beats = []
+        start = rng.randrange(100)
+        job = case.f3(start, 15, 0, gold_b=0, cover=0)
+        case.symbol(symbol, [(0, refused + [job])], beats_out=beats, strobe=False)
+        descriptors = case.stim[-3:]
+        del case.stim[-3:]
+        case.stim.extend(beats)
+        case.stim.extend(descriptors)
+        case.strobe()
+
+    lead_symbol(first, [case.f3(200, 31, 0, cover=0), case.f2(150, 31, cover=0)])
+    lead_symbol(first + 1, [case.f2(150, 31, cover=0), case.f3(200, 31, 0, cover=0)])
+    last = case.gold(1, 1, 0, 0, gold_a=0, cover=0)
+    case.symbol(first + 2, [(0, [case.gold(1, 2, 0, 0, gold_a=0, cover=0)]),
+                            (1, [case.gold(0, 3, 0, 0, gold_a=0, cover=0)]),
+                            (2, [last])])
+
+
+ECO_CASES = [eco_refusals, eco_ring, eco_stream, eco_resets, eco_lead]
+
+
 DFT_LEAD_CASES = [
     ("dft180_lead", 9, (15,)),
     ("dft192_lead", 10, (16,)),
@@ -696,6 +934,7 @@ DFT_LEAD_CASES = [
 def main():
     builders = [workload, latency, stalls, resets, errors, config, kinds, handover]
     builders += [dft_builder(*case) for case in DFT_LEAD_CASES]
+    builders += ECO_CASES
     CASES.mkdir(parents=True, exist_ok=True)
     rows = []
     for build in builders:
@@ -705,10 +944,14 @@ def main():
         print(f"{case.name}: {swept} port-symbols, {case.symbol_count} symbols")
     (CASES / "README.rst").write_text(README.format(rows="\n".join(rows)))
 
-    total = sum(path.stat().st_size for path in CASES.rglob("*") if path.is_file())
-    print(f"total {total} bytes")
+    # The cases of REFUSED_BEATS have their own budget, so the released ones keep theirs.
+    eco = sum(path.stat().st_size for path in CASES.glob("eco_*/*") if path.is_file())
+    total = sum(path.stat().st_size for path in CASES.rglob("*") if path.is_file()) - eco
+    print(f"total {total} bytes, {eco} bytes of REFUSED_BEATS cases")
     if total > SIZE_LIMIT:
         raise SystemExit(f"cases take {total} bytes, above {SIZE_LIMIT}")
+    if eco > ECO_SIZE_LIMIT:
+        raise SystemExit(f"REFUSED_BEATS cases take {eco} bytes, above {ECO_SIZE_LIMIT}")
 
 
 if __name__ == "__main__":
diff --git a/tests/test_model.py b/tests/test_model.py
index 9b1033d..99a83da 100644
--- a/tests/test_model.py
+++ b/tests/test_model.py
@@ -211,6 +211,113 @@ class DescriptorTest(unittest.TestCase):
         self.assertEqual([job.uci for job in port_symbol.jobs], [[1, 2], [3, 4]])
 
 
+# REFUSED BEATS
+class RefusedBeatsTest(unittest.TestCase):
+    def test_stream_beats_use_low_five_bits(self):
+        f2 = ulrs.Descriptor(kind=ulrs.KIND_F2)
+        f3 = ulrs.Descriptor(kind=ulrs.KIND_F3)
+        cases = [(replace(f2, nprb=31), 8), (replace(f2, nprb=33), 1), (replace(f2, nprb=32), 0),
+                 (replace(f3, nprb=31), 12), (replace(f3, nprb=31, bpsk=1), 6), (replace(f3, nprb=7), 3),
+                 (ulrs.Descriptor(kind=ulrs.KIND_F4, nprb=2), 1),
+                 (ulrs.Descriptor(kind=ulrs.KIND_ZC, nprb=20), 0),
+                 (ulrs.Descriptor(kind=9, nprb=20), 0), (ulrs.Descriptor(kind=ulrs.KIND_EMPTY, nprb=20), 0)]
+        for desc, beats in cases:
+            with self.subTest(desc=desc):
+                self.assertEqual(desc.stream_beats(), beats)
+
+    def test_accepted_jobs_take_the_same_beats(self):
+        for nprb in range(1, 17):
+            for desc in (ulrs.Descriptor(kind=ulrs.KIND_F2, nprb=nprb),
+                         ulrs.Descriptor(kind=ulrs.KIND_F3, nprb=nprb),
+                         ulrs.Descriptor(kind=ulrs.KIND_F3, nprb=nprb, bpsk=1)):
+                self.assertEqual(desc.stream_beats(), desc.uci_beat_count())
+
+    def test_control_register(self):
+        registers = ulrs.Registers()
+        self.assertEqual(registers.read(ulrs.ADDRESS_CONTROL), 0)
+        registers.write(ulrs.ADDRESS_CONTROL, 0xFFFFFFFF)
+        self.assertEqual(registers.read(ulrs.ADDRESS_CONTROL), 1)
+        registers.write(ulrs.ADDRESS_CONTROL, 2)
+        self.assertEqual(registers.read(ulrs.ADDRESS_CONTROL), 0)
+        registers.write(ulrs.ADDRESS_CONTROL, 1)
+        registers.reset()
+        self.assertEqual(registers.read(ulrs.ADDRESS_CONTROL), 0)
+
+    def decode(self, refused_beats):
+        jobs = [ulrs.Descriptor(kind=ulrs.KIND_F2, nprb=16), ulrs.Descriptor(kind=ulrs.KIND_F2, nprb=20),
+                ulrs.Descriptor(kind=ulrs.KIND_F2, nprb=16), ulrs.Descriptor(kind=ulrs.KIND_F4, nprb=1),
+                ulrs.Descriptor(kind=ulrs.KIND_F3, nprb=2, last_job=1)]
+        queue = collections.deque(range(20))
+        port_symbol = ulrs.PortSymbol()
+        for desc in jobs:
+            port_symbol.decode(desc, queue, refused_beats)
+        return port_symbol, queue
+
+    def test_refused_job_takes_no_beats_at_0(self):
+        port_symbol, queue = self.decode(False)
+        self.assertEqual([job.uci for job in port_symbol.jobs], [[0, 1, 2, 3], [4, 5, 6, 7]])
+        self.assertEqual(port_symbol.dropped, [])
+        self.assertEqual(len(queue), 12)
+
+    def test_refused_jobs_drop_their_beats_at_1(self):
+        port_symbol, queue = self.decode(True)
+        # Five beats of the bad field, then one each past the beat limit
+        self.assertEqual([job.uci for job in port_symbol.jobs], [[0, 1, 2, 3], [9, 10, 11, 12]])
+        self.assertEqual(port_symbol.dropped, [4, 5, 6, 7, 8, 13, 14])
+        self.assertEqual([reason for _, _, reason in port_symbol.refused],
+                         ["format 2 size", "UCI beats above 8", "UCI beats above 8"])
+        self.assertEqual(len(queue), 5)
+
+    def test_ninth_job_drops_its_beats(self):
+        jobs = [ulrs.Descriptor(kind=ulrs.KIND_GOLD, start=n, nprb=1, comb=0) for n in range(8)]
+        jobs.append(ulrs.Descriptor(kind=ulrs.KIND_F3, start=20, nprb=5, last_job=1))
+        queue = collections.deque(range(3))
+        port_symbol = ulrs.PortSymbol()
+        for desc in jobs:
+            port_symbol.decode(desc, queue, True)
+        self.assertEqual(port_symbol.status, ulrs.STATUS_SLOTS)
+        self.assertEqual(port_symbol.dropped, [0, 1])
+
+    def stim(self, control_at):
+        f2 = ulrs.Descriptor(kind=ulrs.KIND_F2, start=0, nprb=4, amplitude=4000)
+        refused = replace(f2, start=10, nprb=20)
+        last = replace(f2, start=40, last_job=1, last_port=1)
+        items = [("D", f2.encode()), ("U", 1), ("D", refused.encode())]
+        items += [("U", 2 + n) for n in range(5)] + [("D", last.encode()), ("U", 7), ("S",)]
+        items += [("D", replace(refused, symbol=1).encode()), ("D", replace(last, symbol=1).encode()),
+                  ("U", 8), ("S",), ("E",)]
+        items.insert(control_at, ("C", ulrs.ADDRESS_CONTROL, 0))
+        return items
+
+    def test_control_change_needs_an_aligned_stream(self):
+        setup = [(ulrs.ADDRESS_CONTROL, 1)]
+        # Between the symbols the change is clean, and the second refusal takes no beats.
+        self.assertEqual(len(ulrs.run_case(setup, self.stim(11))), 2 * ulrs.WORDS + 1)
+        with self.assertRaisesRegex(ValueError, "not aligned"):
+            ulrs.run_case(setup, self.stim(3))
+
+    def test_cut_drop_needs_a_reset(self):
+        f2 = ulrs.Descriptor(kind=ulrs.KIND_F2, start=0, nprb=4, amplitude=4000)
+        refused = replace(f2, start=10, nprb=20, last_job=1, last_port=1)
+        stim = [("D", f2.encode()), ("U", 1), ("D", refused.encode()), ("U", 2), ("S",)]
+        setup = [(ulrs.ADDRESS_CONTROL, 1)]
+        with self.assertRaisesRegex(ValueError, "short of UCI beats"):
+            ulrs.run_case(setup, stim + [("E",)])
+        lines = ulrs.run_case(setup, stim + [("R",), ("D", refused.encode())] + [("U", n) for n in range(5)]
+                              + [("S",), ("E",)])
+        self.assertEqual(lines.count("B"), 1)
+
+    def test_bit_0_cases_unchanged(self):
+        with mock.patch("builtins.print"):
+            for name in ("errors", "resets", "kinds"):
+                directory = ROOT / "tests" / "cases" / name
+                setup = ulrs.read_setup(f"{directory}/setup.txt")
+                stim = ulrs.read_stim(f"{directory}/stim.txt")
+                status_points = "symbol" if name == "errors" else "end"
+                expect = (directory / "expect.txt").read_text().splitlines()
+                self.assertEqual(ulrs.run_case(setup + [(ulrs.ADDRESS_CONTROL, 0)], stim, status_points), expect)
+
+
 # GENERATED CASES
 class CaseTest(unittest.TestCase):
     def test_cases_match_model(self):
