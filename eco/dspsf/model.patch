--- a/model/ve_model.py
+++ b/model/ve_model.py
@@ -557,6 +557,11 @@
         self.illegal_op = False
         self.written = set()
 
+    # A ring reset alone returns the ring registers to their reset values,
+    # and the core, its despread stream included, keeps its state
+    def ring_reset(self):
+        self.ring.reset()
+
     # ring access
     def ring_write(self, address, data):
         if address == RR_CONTROL:
@@ -637,8 +642,11 @@
         results = []
         for index, word in enumerate(words):
             results.extend(self.execute(word, samples))
-            for address, data in (switches or {}).get(index, ()):
-                self.ring_write(address, data)
+            for action in (switches or {}).get(index, ()):
+                if callable(action):
+                    action(self)
+                else:
+                    self.ring_write(*action)
         leftover = list(samples)
         if leftover:
             raise ValueError(f"{len(leftover)} sample beats left unused")
@@ -712,15 +720,19 @@
 
     # despreading
     def _despread(self, operation, samples):
+        spreading = SPREADING_FACTORS[operation.sf]
         if operation.clear:
             codes = [decode_code(value) for value in self.ring.codes]
             scrambling = ScramblingCode(self.ring.scrambling_x, self.ring.scrambling_y)
-            self.stream = DespreadStream(scrambling, codes, operation.vd, operation.shift)
+            self.stream = DespreadStream(scrambling, codes, operation.vd, operation.shift, spreading)
             self.sums = _zero_sums(self.correlators)
-        elif self.stream is None:
-            raise ValueError("DESPREAD with clear=0 has no stream to continue")
+
+        # A continuation with no open stream, or with another sf than its
+        # stream, is rejected like an illegal opcode and changes nothing
+        elif self.stream is None or spreading != self.stream.spreading:
+            self.illegal_op = True
+            return None
         stream = self.stream
-        stream.spreading = SPREADING_FACTORS[operation.sf]
         for step in range(operation.length):
             self._despread_register(stream, self.read(operation.va + step))
             stream.chip += 32
--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -48,6 +48,8 @@
         self.config = []
         self.switch = []
         self.marks = []
+        self.events = {}
+        self.next_va = None
 
     def op(self, opcode, **values):
         self.operations.append(vm.encode_op(opcode, **values))
@@ -55,6 +57,11 @@
     def mark(self):
         self.marks.append(len(self.operations))
 
+    # An action on the engine after the last operation so far: a ring write
+    # as (address, data), or a function of the engine
+    def after(self, action):
+        self.events.setdefault(len(self.operations) - 1, []).append(action)
+
     def configure(self, address, data, switch=False):
         (self.switch if switch else self.config).append((address, data))
 
@@ -82,11 +89,36 @@
         self.op(vm.OP_VITERBI, k9=int(k9), rate13=int(rate13), vlen=length, vd=vd, va=vd + 1,
                 vb=vd + 2, length=64, acc=0, shift=9, clear=1, conj=1)
 
+    # Fields that DESPREAD ignores are filled, bits 45 to 75 included, and a
+    # continuation carries its own vd and shift, which it must not use
+    def despread(self, va, sf, length, clear, vd=None, shift=None):
+        rng = self.random
+        word = vm.encode_op(vm.OP_DESPREAD, va=va, sf=sf, length=length, clear=int(clear),
+                            vd=rng.randrange(vm.VREGS) if vd is None else vd,
+                            shift=rng.randrange(64) if shift is None else shift,
+                            vb=rng.randrange(vm.VREGS), acc=rng.randrange(4), conj=rng.getrandbits(1))
+        self.operations.append(word | rng.getrandbits(31) << 45)
+
+    def legal_despread(self, va, sf, length, clear, vd=None, shift=None):
+        self.despread(va, sf, length, clear, vd, shift)
+        self.next_va = va + length
+
+    # A continuation that must be rejected, reading loaded registers for long
+    # enough to close a symbol if it ran. It never starts at the register that
+    # the stream reads next, whose chips would give the same results.
+    def rejected_despread(self, sf, sources=48):
+        rng = self.random
+        length = rng.randrange(sources // 3, sources // 2 + 1)
+        va = rng.choice([va for va in range(sources - length) if va != self.next_va])
+        self.despread(va, sf, length, clear=False)
+
     def expected(self):
         engine = vm.VectorEngine(self.correlators)
         for address, data in self.config:
             engine.ring_write(address, data)
-        switches = {self.marks[1]: self.switch} if self.switch else None
+        switches = {index: list(actions) for index, actions in self.events.items()}
+        if self.switch:
+            switches.setdefault(self.marks[1], []).extend(self.switch)
         return engine.run(self.operations, self.samples, switches)
 
     def cycles(self):
@@ -550,6 +582,136 @@
     case.store(16, size)
 
 
+# Register steps of one symbol for each sf code
+def symbol_steps(sf):
+    return vm.SPREADING_FACTORS[sf] // 32
+
+
+def despread_setup(case):
+    rng = case.random
+    codes = random_codes(rng, case.correlators)
+    x_init = rng.getrandbits(18) | 1
+    y_init = rng.getrandbits(18)
+    configure_codes(case, codes, x_init, y_init)
+    return codes, x_init, y_init
+
+
+def chip_data(case, codes, x_init, y_init, registers):
+    chips = spread_chips(case.random, codes, x_init, y_init, registers * 32, 256, 5, 6)
+    return chip_registers(chips)
+
+
+def build_sfcheck(case):
+    size = case.correlators
+    codes, x_init, y_init = despread_setup(case)
+    case.load(0, chip_data(case, codes, x_init, y_init, 48))
+    case.mark()
+
+    # No restart since the core reset
+    for sf in (0, 3, 1, 2):
+        case.rejected_despread(sf)
+
+    # Continuations right behind their restart and behind rejected ones, which
+    # differ from the stream in bit 0, in bit 1 and in both bits
+    case.legal_despread(va=0, vd=64, shift=3, clear=True, sf=1, length=3)
+    case.legal_despread(va=3, clear=False, sf=1, length=2)
+    for sf in (0, 3, 2):
+        case.rejected_despread(sf)
+    case.legal_despread(va=5, clear=False, sf=1, length=5)
+    case.store(64, size)
+    case.legal_despread(va=10, clear=False, sf=1, length=6)
+    case.store(64 + size, size)
+
+    # Right behind a restart of another sf, for every open sf and every other sf
+    previous = 1
+    destination = 64 + 2 * size
+    for sf in (0, 3, 2):
+        case.legal_despread(va=16, vd=destination, shift=2, clear=True, sf=sf, length=1)
+        case.rejected_despread(previous)
+        for other in range(4):
+            if other not in (sf, previous):
+                case.rejected_despread(other)
+        case.legal_despread(va=17, clear=False, sf=sf, length=symbol_steps(sf) - 1)
+        case.store(destination, size)
+        previous = sf
+        destination += size
+
+    # A restart right behind a restart
+    case.legal_despread(va=0, vd=destination, shift=1, clear=True, sf=1, length=1)
+    case.legal_despread(va=1, vd=destination, shift=4, clear=True, sf=0, length=1)
+    case.rejected_despread(1)
+    case.legal_despread(va=2, clear=False, sf=0, length=3)
+    case.store(destination, size)
+
+    # Other operations inside a stream, and a partial symbol closed right
+    # behind a rejected continuation
+    case.legal_despread(va=4, vd=64, shift=2, clear=True, sf=2, length=2)
+    case.rejected_despread(3)
+    case.op(0x0C, vd=40, va=1, vb=2, length=64)
+    case.legal_despread(va=6, clear=False, sf=2, length=3)
+    case.rejected_despread(0)
+    case.op(vm.OP_CORRD, vd=118, shift=1)
+    case.store(118, size)
+
+    # Rejected continuations in an open stream, which the testbench sends at
+    # steps of one cycle across a CONTROL.clear_illegal write
+    case.legal_despread(va=0, vd=64, shift=3, clear=True, sf=2, length=1)
+    case.mark()
+    for index in range(20):
+        case.rejected_despread((1, 3, 0)[index % 3])
+    case.legal_despread(va=1, clear=False, sf=2, length=symbol_steps(2) - 1)
+    case.store(64, size)
+
+
+def build_sfreset(case):
+    size = case.correlators
+    codes, x_init, y_init = despread_setup(case)
+    case.load(0, chip_data(case, codes, x_init, y_init, 48))
+
+    # Ring reset in mid-stream. The continuation keeps the codes of its restart,
+    # and later restarts take the reset values.
+    case.legal_despread(va=0, vd=64, shift=2, clear=True, sf=1, length=3)
+    case.after(vm.VectorEngine.ring_reset)
+    case.mark()
+    case.legal_despread(va=3, clear=False, sf=1, length=2 * symbol_steps(1) - 3)
+    case.store(64, 2 * size)
+
+    # Memory test in mid-stream. Registers are undefined after it and are loaded
+    # again, while the sums and the stream go on.
+    case.legal_despread(va=16, vd=84, shift=3, clear=True, sf=2, length=5)
+    case.legal_despread(va=21, clear=False, sf=2, length=4)
+    case.after((vm.RR_CONTROL, 1))
+    case.mark()
+    case.rejected_despread(0)
+    case.load(0, chip_data(case, codes, x_init, y_init, 16))
+    case.next_va = 0
+    case.rejected_despread(3, sources=16)
+    case.legal_despread(va=0, clear=False, sf=2, length=symbol_steps(2) - 9)
+    case.store(84, size)
+
+    # Core reset in mid-stream, during a restart of sf 3
+    case.mark()
+    case.legal_despread(va=0, vd=96, shift=1, clear=True, sf=3, length=16)
+
+
+def build_sfafter(case):
+    size = case.correlators
+    codes, x_init, y_init = despread_setup(case)
+
+    # Continuations with the sf of the stream cut by the reset and with sf 0
+    case.rejected_despread(3)
+    case.rejected_despread(0)
+    case.load(0, chip_data(case, codes, x_init, y_init, 16))
+    for sf in (1, 2, 3):
+        case.rejected_despread(sf, sources=16)
+    case.legal_despread(va=0, vd=64, shift=2, clear=True, sf=0, length=2)
+    case.legal_despread(va=2, clear=False, sf=0, length=2 * symbol_steps(0) - 2)
+    case.store(64, 2 * size)
+
+    # The stream stays open with sf 3 for the reset that follows
+    case.legal_despread(va=8, vd=96, shift=1, clear=True, sf=3, length=3)
+
+
 def build_work_cmac(case, operations):
     rng = case.random
     case.load(0, [random_register(rng) for _ in range(vm.VREGS)])
@@ -636,8 +798,14 @@
     "hazards":     (122, build_hazards),
     "vitmix":      (123, build_vitmix),
     "vlenrange":   (124, build_vlenrange),
+    "sfcheck":     (125, build_sfcheck),
+    "sfreset":     (126, build_sfreset),
+    "sfafter":     (127, build_sfafter),
 }
 
+# Cases of release 1.3, whose files come from the patched generator
+PATCHED_CASES = {"sfcheck", "sfreset", "sfafter"}
+
 
 def build(name, correlators):
     seed, builder = CASES[name]
@@ -649,23 +817,31 @@
 # ---- Files ------------------------------------------------------------------
 
 HEADER = "// Generated by model/gen_cases.py from the reference model. Do not edit by hand.\n"
+PATCHED_HEADER = ("// Generated by model/gen_cases.py with eco/dspsf/model.patch applied, from the "
+                  "reference model. Do not edit by hand.\n")
+
+
+def header_of(name):
+    return PATCHED_HEADER if name in PATCHED_CASES else HEADER
 
 
-def hex_lines(values, digits):
-    return HEADER + "".join(f"{value:0{digits}x}\n" for value in [len(values), *values])
+def hex_lines(values, digits, header=HEADER):
+    return header + "".join(f"{value:0{digits}x}\n" for value in [len(values), *values])
 
 
 def case_files(case):
+    header = header_of(case.name)
     config = [(address << 32) | data for address, data in case.config]
     files = {
-        "ops":  hex_lines(case.operations, OPS_DIGITS),
-        "smp":  hex_lines(case.samples, BEAT_DIGITS),
-        "res":  hex_lines(case.expected(), BEAT_DIGITS),
-        "cfg":  hex_lines(config, CONFIG_DIGITS),
-        "mark": hex_lines(case.marks, MARK_DIGITS),
+        "ops":  hex_lines(case.operations, OPS_DIGITS, header),
+        "smp":  hex_lines(case.samples, BEAT_DIGITS, header),
+        "res":  hex_lines(case.expected(), BEAT_DIGITS, header),
+        "cfg":  hex_lines(config, CONFIG_DIGITS, header),
+        "mark": hex_lines(case.marks, MARK_DIGITS, header),
     }
     if case.switch:
-        files["cfg2"] = hex_lines([(address << 32) | data for address, data in case.switch], CONFIG_DIGITS)
+        files["cfg2"] = hex_lines([(address << 32) | data for address, data in case.switch], CONFIG_DIGITS,
+                                  header)
     return files
 
 
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -526,6 +526,173 @@
             self.assertEqual(int(lines[0], 16), len(lines) - 1, kind)
 
 
+# ---- Despread stream check --------------------------------------------------
+
+def stream_state(engine):
+    stream = engine.stream
+    if stream is None:
+        return None
+    return (stream.scrambling.x, stream.scrambling.y, list(stream.codes), stream.base, stream.shift,
+            stream.spreading, stream.chip, stream.chips_in_symbol, stream.symbol)
+
+
+def full_state(engine):
+    return (list(engine.registers), [list(lane) for lane in engine.accumulators],
+            [[list(total) for total in lane] for lane in engine.sums], stream_state(engine))
+
+
+def despread(va, sf, length, clear, **fields):
+    return (vm.OP_DESPREAD, dict(va=va, sf=sf, length=length, clear=int(clear), **fields))
+
+
+# Index and open sf of every continuation in a case, with the stream closed at its start
+def continuations(case, events=()):
+    found = []
+    open_sf = None
+    for index, word in enumerate(case.operations):
+        operation = vm.Operation(word)
+        if operation.opcode == vm.OP_DESPREAD:
+            if operation.clear:
+                open_sf = operation.sf
+            else:
+                found.append((index, operation.sf, open_sf))
+    return found
+
+
+def with_sf(word, sf):
+    low, width = vm.FIELDS["sf"]
+    return word & ~(((1 << width) - 1) << low) | sf << low
+
+
+class StreamSpreadingTest(unittest.TestCase):
+    codes = ((0, 0), (0, 1), (1, 0), (0, 2))
+
+    def open_engine(self, sf):
+        engine = despread_engine(4, self.codes, 3, 40)
+        run_ops(engine, [despread(0, sf, 3, True, vd=100, shift=2)])
+        return engine
+
+    def test_other_sf_is_rejected(self):
+        for stream_sf in range(4):
+            for sf in range(4):
+                engine = self.open_engine(stream_sf)
+                state = full_state(engine)
+                results = run_ops(engine, [despread(3, sf, 36, False, vd=0, shift=9, acc=1, conj=1)])
+                self.assertEqual(results, [])
+                if sf == stream_sf:
+                    self.assertNotEqual(full_state(engine), state, (stream_sf, sf))
+                    self.assertEqual(engine.ring_read(vm.RR_STATUS) & 0x8, 0, (stream_sf, sf))
+                else:
+                    self.assertEqual(full_state(engine), state, (stream_sf, sf))
+                    self.assertEqual(engine.ring_read(vm.RR_STATUS) & 0x8, 0x8, (stream_sf, sf))
+
+    def test_no_stream_after_core_reset(self):
+        engine = despread_engine(4, self.codes, 3, 8)
+        for sf in range(4):
+            run_ops(engine, [despread(0, sf, 2, False)])
+            self.assertIsNone(engine.stream)
+            self.assertEqual(engine.ring_read(vm.RR_STATUS) & 0x8, 0x8)
+        engine = self.open_engine(1)
+        engine.core_reset()
+        engine.registers[0] = despread_engine(4, self.codes, 3, 1).registers[0]
+        run_ops(engine, [despread(0, 1, 1, False)])
+        self.assertIsNone(engine.stream)
+        self.assertEqual(engine.ring_read(vm.RR_STATUS) & 0x8, 0x8)
+
+    def test_rejected_continuation_leaves_stream(self):
+        single = despread_engine(4, self.codes, 5, 16)
+        run_ops(single, [despread(0, 1, 16, True, vd=64)])
+        split = despread_engine(4, self.codes, 5, 16)
+        run_ops(split, [despread(0, 1, 3, True, vd=64), despread(3, 0, 13, False, vd=80), despread(3, 3, 13, False),
+                        despread(3, 2, 1, False), despread(3, 1, 13, False, vd=90)])
+        self.assertEqual(DespreadTest.results(self, single, 64, 8), DespreadTest.results(self, split, 64, 8))
+        self.assertEqual(split.ring_read(vm.RR_STATUS) & 0x8, 0x8)
+
+    def test_stream_kept_by_memory_test_and_ring_reset(self):
+        single = despread_engine(4, self.codes, 5, 16)
+        run_ops(single, [despread(0, 1, 16, True, vd=64)])
+        registers = list(single.registers[:16])
+        for action in ("bist", "ring_reset"):
+            split = despread_engine(4, self.codes, 5, 16)
+            run_ops(split, [despread(0, 1, 5, True, vd=64)])
+            if action == "bist":
+                split.ring_write(vm.RR_CONTROL, 1)
+                self.assertIsNone(split.registers[5])
+                split.registers[:16] = registers
+            else:
+                split.ring_reset()
+                self.assertEqual(split.ring.codes, [0] * 4)
+            run_ops(split, [despread(5, 1, 11, False)])
+            self.assertEqual(DespreadTest.results(self, single, 64, 8), DespreadTest.results(self, split, 64, 8),
+                             action)
+            self.assertEqual(split.ring_read(vm.RR_STATUS) & 0x8, 0, action)
+
+    def test_sf_cases(self):
+        for name in ("sfcheck", "sfreset", "sfafter"):
+            case = gen_cases.build(name, 9)
+            expected = case.expected()
+            found = continuations(case)
+            rejected = {index for index, sf, open_sf in found if sf != open_sf}
+
+            # Each rejected op and illegal opcode removed, or each rejected op
+            # run as a continuation of its stream, which must show in the results
+            # or read an undefined register
+            rejected |= {index for index, word in enumerate(case.operations)
+                         if vm.Operation(word).opcode > vm.OP_FENCE}
+            legal = [word for index, word in enumerate(case.operations) if index not in rejected]
+            shift = {index: sum(1 for other in rejected if other <= index) for index in case.events}
+            events = {index - shift[index]: actions for index, actions in case.events.items()}
+            engine = vm.VectorEngine(9)
+            for address, data in case.config:
+                engine.ring_write(address, data)
+            self.assertEqual(engine.run(legal, case.samples, events), expected, name)
+            self.assertFalse(engine.illegal_op, name)
+            for index, sf, open_sf in found:
+                if sf != open_sf and open_sf is not None:
+                    case.operations[index] = with_sf(case.operations[index], open_sf)
+                    try:
+                        self.assertNotEqual(case.expected(), expected, (name, index))
+                    except vm.UndefinedRegister:
+                        pass
+                    case.operations[index] = with_sf(case.operations[index], sf)
+
+            files = gen_cases.case_files(case)
+            for kind, text in files.items():
+                header, *lines = text.splitlines()
+                self.assertEqual(header + "\n", gen_cases.PATCHED_HEADER, kind)
+                self.assertEqual(int(lines[0], 16), len(lines) - 1, kind)
+
+        # sfcheck: every other sf right behind a restart of each sf, and a
+        # continuation before any restart for each sf
+        case = gen_cases.build("sfcheck", 9)
+        operations = [vm.Operation(word) for word in case.operations]
+        behind = set()
+        for first, second in zip(operations, operations[1:]):
+            if first.opcode == vm.OP_DESPREAD and first.clear and second.opcode == vm.OP_DESPREAD \
+               and not second.clear:
+                behind.add((first.sf, second.sf))
+        self.assertTrue({(sf, other) for sf in range(4) for other in range(4) if other != sf} <= behind | {
+            (open_sf, sf) for _, sf, open_sf in continuations(case)})
+        self.assertEqual({sf for _, sf, open_sf in continuations(case) if open_sf is None}, {0, 1, 2, 3})
+        self.assertEqual(len(case.marks), 2)
+        sweep = [index for index, sf, open_sf in continuations(case) if index >= case.marks[1] and sf != open_sf]
+        self.assertEqual(sweep, list(range(case.marks[1], case.marks[1] + 20)))
+
+        # sfreset: a continuation after the ring reset, a rejected one after the
+        # memory test, and a restart of sf 3 at the core reset
+        case = gen_cases.build("sfreset", 9)
+        ring_point, bist_point, core_point = case.marks
+        after_ring = vm.Operation(case.operations[ring_point])
+        after_test = vm.Operation(case.operations[bist_point])
+        cut = vm.Operation(case.operations[core_point])
+        self.assertEqual((after_ring.opcode, after_ring.clear), (vm.OP_DESPREAD, 0))
+        self.assertEqual((after_test.opcode, after_test.clear), (vm.OP_DESPREAD, 0))
+        self.assertEqual((cut.opcode, cut.clear, cut.sf, core_point), (vm.OP_DESPREAD, 1, 3, len(case.operations) - 1))
+        self.assertEqual(set(case.events), {ring_point - 1, bist_point - 1})
+        first = vm.Operation(gen_cases.build("sfafter", 9).operations[0])
+        self.assertEqual((first.opcode, first.clear, first.sf), (vm.OP_DESPREAD, 0, 3))
+
+
 # ---- Generator --------------------------------------------------------------
 
 class GeneratorTest(unittest.TestCase):
