diff --git a/model/make_cases.py b/model/make_cases.py
index f8f9ac3..2b083a3 100755
--- a/model/make_cases.py
+++ b/model/make_cases.py
@@ -58,7 +58,7 @@ class BlockSpec:
         return self.wide_code if size == 32 else SIZE_CODES[size]
 
     def header(self):
-        value = 1 << 60 | (self.tag & 0xFF) << 52
+        value = 1 << 60 | (self.tag & 0xFF) << 52 | (self.tag >> 8 & 0xF) << 48
         value |= (self.x | self.ignored_bits & 7) << 40 | (self.y | self.ignored_bits >> 3 & 7) << 32
         value |= self.code(self.width) << 30 | self.code(self.height) << 28
         value |= int(self.uses[0]) << 27 | int(self.uses[1]) << 26 | int(self.above) << 25 | int(self.left) << 24
@@ -177,6 +177,11 @@ class Case:
         self.epochs = [self.new_epoch()]
         self.resets = [(RESET_INITIAL, ready, flags, initial_reset, initial_phase)]
 
+        # Draw tags from a generator of their own, so that they leave the other draws of the run unchanged
+        self.tag_rng = np.random.default_rng([seed, 12])
+        self.tag_deck = []
+        self.tags = set()
+
     @staticmethod
     def new_epoch():
         return {"commands": [], "reference": [], "edges": [], "blocks": 0, "measured": set()}
@@ -185,6 +190,17 @@ class Case:
     def epoch(self):
         return self.epochs[-1]
 
+    def tag(self):
+        """A 12-bit tag not used before in the run, with bits 11:8 dealt from a shuffled deck of all 16 values."""
+        if not self.tag_deck:
+            self.tag_deck = [int(value) for value in self.tag_rng.permutation(16)]
+        high = self.tag_deck.pop()
+        while True:
+            value = high << 8 | int(self.tag_rng.integers(0, 256))
+            if value not in self.tags:
+                self.tags.add(value)
+                return value
+
     def command(self, data, gap=None, wait=0):
         self.epoch["commands"].append((data, self.gap() if gap is None else gap, wait))
 
@@ -349,7 +365,7 @@ def workload():
     rng = case.rng
     for index in range(18):
         x, y = 16 * (index % 16), 64 + 16 * (index // 16)
-        spec = BlockSpec(tag=index, x=x, y=y, vectors=(random_vector(rng), random_vector(rng)))
+        spec = BlockSpec(tag=case.tag(), x=x, y=y, vectors=(random_vector(rng), random_vector(rng)))
         case.block(spec, smooth_scene(rng, spec, random_targets(rng)))
     return case
 
@@ -358,17 +374,17 @@ def latency():
     """Blocks whose lists both take the longest search path, each started with nothing else in flight."""
     case = Case("latency", 202, flags=RUN_LATENCY)
     rng = case.rng
-    index = 0
-    while index < 5:
-        spec = BlockSpec(tag=0x40 + index, x=16 * index, y=32, vectors=(random_vector(rng), random_vector(rng)))
-        scene = smooth_scene(rng, spec, random_targets(rng, 20))
-        result = preview(spec, scene)
-        if not (worst_path(result, 0) and worst_path(result, 1)):
-            continue
+    for index in range(5):
+        tag = case.tag()
+        while True:
+            spec = BlockSpec(tag=tag, x=16 * index, y=32, vectors=(random_vector(rng), random_vector(rng)))
+            scene = smooth_scene(rng, spec, random_targets(rng, 20))
+            result = preview(spec, scene)
+            if worst_path(result, 0) and worst_path(result, 1):
+                break
 
         # Hold the edges until the block before has returned and its bands are in
         case.block(spec, scene, edge_gap=160 if index == 0 else 24, edge_wait=index, mark=True)
-        index += 1
     return case
 
 
@@ -378,20 +394,20 @@ def sizes():
     rng = case.rng
     predictions = [(True, False), (False, True), (True, True)]
     parts = [(True, False), (False, True), (True, True)]
-    tag = 0
+    index = 0
     for number, (width, height) in enumerate((w, h) for w in (8, 16, 32) for h in (8, 16, 32)):
-        spec = random_spec(rng, tag, width, height, predictions[number % 3], *parts[(number // 3 + number) % 3])
+        spec = random_spec(rng, case.tag(), width, height, predictions[number % 3], *parts[(number // 3 + number) % 3])
         spec.wide_code = 3 if number % 2 else 2
         case.block(spec, smooth_scene(rng, spec, random_targets(rng)))
-        tag += 1
+        index += 1
 
         # Blocks that are not searched, between searched ones
         if number % 3 == 2:
             for uses, above, left in (((True, True), False, False), ((False, False), True, True),
                                       ((number % 2 == 0, number % 2 == 1), False, False), ((False, False), False, True)):
-                spec = random_spec(rng, tag, 8 << (tag % 3), 8 << ((tag + 1) % 3), uses, above, left)
+                spec = random_spec(rng, case.tag(), 8 << (index % 3), 8 << ((index + 1) % 3), uses, above, left)
                 case.block(spec)
-                tag += 1
+                index += 1
     return case
 
 
@@ -410,7 +426,7 @@ def vectors():
     for number, (setting, vector_pair, targets) in enumerate(zip(settings, ends, pushes)):
         case.configure(*setting)
         uses = [(True, True), (True, False), (False, True)][number % 3]
-        spec = random_spec(rng, 0x80 + number, uses=uses)
+        spec = random_spec(rng, case.tag(), uses=uses)
         spec.vectors = vector_pair
         spec.ignored_bits = int(rng.integers(0, 64))
         case.block(spec, smooth_scene(rng, spec, targets))
@@ -424,18 +440,17 @@ def vectors():
     # four-level pictures kept only where a cost equals the best when it is compared
     setting = (0, 2, 2)
     case.configure(*setting)
-    tag = 0xA0
     for uses, width, height in (((True, True), 16, 16), ((True, False), 8, 32), ((False, True), 32, 8)):
-        spec = random_spec(rng, tag, width, height, uses)
+        spec = random_spec(rng, case.tag(), width, height, uses)
         case.block(spec, flat_scene(rng, spec, [30, 90, 200]))
-        tag += 1
-    while tag < 0xA8:
-        spec = random_spec(rng, tag, 16, 16)
-        scene = coarse_scene(rng, spec, random_targets(rng, 12))
-        if equal_costs(spec, scene, setting) == 0:
-            continue
+    for _ in range(5):
+        tag = case.tag()
+        while True:
+            spec = random_spec(rng, tag, 16, 16)
+            scene = coarse_scene(rng, spec, random_targets(rng, 12))
+            if equal_costs(spec, scene, setting):
+                break
         case.block(spec, scene)
-        tag += 1
     return case
 
 
@@ -490,13 +505,11 @@ def band_errors():
         ((True, False), 32, 32, (57, None)),
         ((True, True), 16, 8, (None, 76)),
     ]
-    tag = 0
     for uses, width, height, lengths in plans:
-        spec = random_spec(rng, tag, width, height, uses)
+        spec = random_spec(rng, case.tag(), width, height, uses)
         case.block(spec, smooth_scene(rng, spec, random_targets(rng)), band_lengths=lengths)
-        spec = random_spec(rng, tag + 1)
+        spec = random_spec(rng, case.tag())
         case.block(spec, smooth_scene(rng, spec, random_targets(rng)))
-        tag += 2
     return case
 
 
@@ -510,13 +523,13 @@ def backpressure():
 
     case = Case("backpressure", 607, gap=gap, ready=40)
     rng = case.rng
-    for tag in range(14):
-        if tag % 5 == 3:
+    for index in range(14):
+        if index % 5 == 3:
             case.configure(int(rng.integers(0, 16)), int(rng.integers(0, 4)), int(rng.integers(0, 4)))
-        width, height = (8, 16, 32)[tag % 3], (16, 8, 32, 16)[tag % 4]
-        uses = [(True, True), (True, False), (False, True), (True, True)][tag % 4]
-        above, left = [(True, True), (True, False), (False, True), (True, True), (False, False)][tag % 5]
-        spec = random_spec(rng, 0x20 + tag, width, height, uses, above, left)
+        width, height = (8, 16, 32)[index % 3], (16, 8, 32, 16)[index % 4]
+        uses = [(True, True), (True, False), (False, True), (True, True)][index % 4]
+        above, left = [(True, True), (True, False), (False, True), (True, True), (False, False)][index % 5]
+        spec = random_spec(rng, case.tag(), width, height, uses, above, left)
         case.block(spec, smooth_scene(rng, spec, random_targets(rng)) if spec.searched() else None)
     return case
 
@@ -531,8 +544,8 @@ def points():
     rng = case.rng
 
     # Blocks on the CTU's top row take their rows above from the CTU start
-    first = BlockSpec(tag=0x10, x=0, y=0, vectors=(random_vector(rng), random_vector(rng)))
-    second = BlockSpec(tag=0x11, x=32, y=0, width=32, height=8, uses=(False, True), left=False,
+    first = BlockSpec(tag=case.tag(), x=0, y=0, vectors=(random_vector(rng), random_vector(rng)))
+    second = BlockSpec(tag=case.tag(), x=32, y=0, width=32, height=8, uses=(False, True), left=False,
                        vectors=(random_vector(rng), random_vector(rng)))
     first_scene = smooth_scene(rng, first, random_targets(rng))
     second_scene = smooth_scene(rng, second, random_targets(rng))
@@ -547,12 +560,12 @@ def points():
     case.block(second, second_scene, edges=False)
 
     # A normal block, then one with no template part
-    third = random_spec(rng, 0x12)
+    third = random_spec(rng, case.tag())
     case.block(third, smooth_scene(rng, third, random_targets(rng)))
-    case.block(random_spec(rng, 0x13, above=False, left=False))
+    case.block(random_spec(rng, case.tag(), above=False, left=False))
 
     # Over 256 packets ahead of the next point, which end early, run long, wrap or are unknown
-    fourth = BlockSpec(tag=0x14, x=8, y=96, width=16, height=32, vectors=(random_vector(rng), random_vector(rng)))
+    fourth = BlockSpec(tag=case.tag(), x=8, y=96, width=16, height=32, vectors=(random_vector(rng), random_vector(rng)))
     fourth_scene = smooth_scene(rng, fourth, random_targets(rng))
     wrapped = rng.integers(0, 256, (4, 32))
     wrapped[:, 16:32] = fourth_scene.above
@@ -576,7 +589,7 @@ def points():
     case.block(fourth, fourth_scene, edges=False)
 
     # A command that arrives after its point, its left columns wrapping from the CTU's last rows
-    late = BlockSpec(tag=0x15, x=48, y=8, width=32, height=16, vectors=(random_vector(rng), random_vector(rng)))
+    late = BlockSpec(tag=case.tag(), x=48, y=8, width=32, height=16, vectors=(random_vector(rng), random_vector(rng)))
     late_scene = smooth_scene(rng, late, random_targets(rng))
     wrapped = rng.integers(0, 256, (4, 32))
     wrapped[:, 16:32] = late_scene.left
@@ -585,9 +598,9 @@ def points():
     case.edge_packet(edge_header(2, 248, 4), edge_words(wrapped))
     case.point()
     case.block(late, late_scene, command_wait=case.epoch["blocks"], command_gap=90, edges=False)
-    case.block(random_spec(rng, 0x16, uses=(False, False)))
-    for tag in (0x17, 0x18):
-        spec = random_spec(rng, tag, 8, 32, (tag == 0x17, True))
+    case.block(random_spec(rng, case.tag(), uses=(False, False)))
+    for uses in ((True, True), (False, True)):
+        spec = random_spec(rng, case.tag(), 8, 32, uses)
         case.block(spec, smooth_scene(rng, spec, random_targets(rng)))
     return case
 
@@ -669,12 +682,13 @@ def saturation():
     case = Case("saturation", 808)
     rng = case.rng
     phases = [(2, 0), (0, 2), (1, 0), (3, 0), (0, 1), (0, 3), (2, 1), (2, 3), (1, 2), (3, 2)]
-    tag = 0
+    index = 0
     for above in (True, False):
         for phase in phases:
             setting = (int(rng.integers(0, 3)), 0, 2)
+            tag = case.tag()
             while True:
-                spec = random_spec(rng, 0x60 + tag, uses=((True, False), (False, True))[tag % 2], above=above,
+                spec = random_spec(rng, tag, uses=((True, False), (False, True))[index % 2], above=above,
                                    left=not above)
                 targets = reachable(phase)
                 target = targets[int(rng.integers(0, len(targets)))]
@@ -698,14 +712,14 @@ def saturation():
                     break
             case.configure(*setting)
             case.block(spec, scene)
-            tag += 1
+            index += 1
     return case
 
 
-def mixed_block(case, tag, **options):
+def mixed_block(case, number, **options):
     rng = case.rng
-    width, height = (16, 8, 16, 32)[tag % 4], (16, 16, 8, 16)[tag % 4]
-    spec = random_spec(rng, tag, width, height, [(True, True), (True, False), (False, True)][tag % 3])
+    width, height = (16, 8, 16, 32)[number % 4], (16, 16, 8, 16)[number % 4]
+    spec = random_spec(rng, case.tag(), width, height, [(True, True), (True, False), (False, True)][number % 3])
     case.block(spec, smooth_scene(rng, spec, random_targets(rng)), **options)
 
 
@@ -715,28 +729,28 @@ def resets():
 
     # Fall while every input offers a beat
     case.configure(9, 1, 1)
-    for tag in range(10):
-        mixed_block(case, tag)
+    for number in range(10):
+        mixed_block(case, number)
     case.reset(RESET_WHILE_OFFERED, count=2, delay=10, length=4, phase=97)
 
     # Reset values in force again, then a long quiet gap
-    for tag in range(0x10, 0x14):
-        mixed_block(case, tag)
+    for number in range(0x10, 0x14):
+        mixed_block(case, number)
     case.reset(RESET_WHEN_IDLE, delay=300, length=4, phase=128)
 
     # Fall just after an edge in mid-traffic
     case.configure(2, 2, 1)
-    for tag in range(0x20, 0x25):
-        mixed_block(case, tag)
+    for number in range(0x20, 0x25):
+        mixed_block(case, number)
     case.reset(RESET_AFTER_RESULTS, count=1, delay=3, length=5, phase=20)
 
     # Fall while a result waits for res_ready
-    for tag in range(0x28, 0x2c):
-        mixed_block(case, tag)
+    for number in range(0x28, 0x2c):
+        mixed_block(case, number)
     case.reset(RESET_WHILE_HELD, count=1, length=4, phase=200)
 
-    for tag in range(0x30, 0x34):
-        mixed_block(case, tag)
+    for number in range(0x30, 0x34):
+        mixed_block(case, number)
     return case
 
 
@@ -750,7 +764,7 @@ def mixed():
 
     case = Case("mixed", 1002, gap=gap, ready=60)
     rng = case.rng
-    for tag in range(22):
+    for _ in range(22):
         draw = rng.random(6)
         if draw[0] < 0.25:
             case.configure(*(int(value) for value in rng.integers(0, [16, 4, 4])))
@@ -763,7 +777,10 @@ def mixed():
         width, height = (int(value) for value in rng.choice([8, 16, 32], 2))
         uses = [(True, True), (True, False), (False, True), (False, False)][int(rng.choice(4, p=[0.5, 0.2, 0.2, 0.1]))]
         parts = [(True, True), (True, False), (False, True), (False, False)][int(rng.choice(4, p=[0.5, 0.2, 0.2, 0.1]))]
-        spec = random_spec(rng, int(rng.integers(0, 256)), width, height, uses, *parts)
+
+        # Skip the draw that gave the 8-bit tag, so that the blocks of this run stay the same
+        rng.integers(0, 256)
+        spec = random_spec(rng, case.tag(), width, height, uses, *parts)
         spec.wide_code = int(rng.integers(2, 4))
         if draw[3] < 0.15:
             spec.vectors = tuple((int(rng.choice([-32768, -32766, 32763, 32767])), int(rng.integers(-32768, 32768)))
@@ -782,14 +799,15 @@ def capture():
     rng = case.rng
     phases = [(0, 2), (2, 0), (1, 2), (2, 1), (3, 2), (2, 3), (0, 2), (2, 0), (1, 2), (2, 1), (3, 2), (2, 3), (0, 1),
               (3, 0), (0, 3), (1, 0)]
-    for tag, phase in enumerate(phases):
+    for index, phase in enumerate(phases):
         setting = (int(rng.integers(0, 4)), 0, 2)
-        width, height = (32, 16, 32)[tag % 3], (32, 32, 16, 32)[tag % 4]
-        uses = ((True, False), (False, True))[tag % 2]
+        width, height = (32, 16, 32)[index % 3], (32, 32, 16, 32)[index % 4]
+        uses = ((True, False), (False, True))[index % 2]
 
         # Keep a block only if its search ends at the target
+        tag = case.tag()
         while True:
-            spec = random_spec(rng, 0x70 + tag, width, height, uses)
+            spec = random_spec(rng, tag, width, height, uses)
             targets = reachable(phase)
             target = targets[int(rng.integers(0, len(targets)))]
             scene = noise_scene(rng, spec, target)
@@ -803,7 +821,7 @@ def capture():
         case.block(spec, scene)
 
         # Reset while the second block's result waits for res_ready
-        if tag == 1:
+        if index == 1:
             case.reset(RESET_WHILE_HELD, count=1, length=4, phase=150)
     return case
 
diff --git a/model/tmr_model.py b/model/tmr_model.py
index b8222b3..e05a4b1 100755
--- a/model/tmr_model.py
+++ b/model/tmr_model.py
@@ -116,7 +116,7 @@ def decode_commands(beats):
             )
             blocks.append(Block(
                 index=len(blocks),
-                tag=(header >> 52) & 0xFF,
+                tag=(header >> 52) & 0xFF | (header >> 48 & 0xF) << 8,
                 x=((header >> 43) & 0x1F) * 8,
                 y=((header >> 35) & 0x1F) * 8,
                 width=size_of(header >> 30),
@@ -398,7 +398,7 @@ class BlockResult:
         beat1 = self.costs[0] | self.costs[1] << 17
         for number in (0, 1):
             beat1 |= int(self.refined[number]) << (40 + number) | int(self.errors[number]) << (42 + number)
-        beat1 |= self.block.tag << 56
+        beat1 |= (self.block.tag & 0xFF) << 56 | (self.block.tag >> 8) << 52
         return beat0, beat1
 
     def counts(self, number):
@@ -502,7 +502,7 @@ def read_case(prefix):
 def report(results, epoch=0, out=sys.stdout):
     for result in results:
         block = result.block
-        print(f"epoch {epoch} block {block.index} tag 0x{block.tag:02x} {block.describe()}", file=out)
+        print(f"epoch {epoch} block {block.index} tag 0x{block.tag:03x} {block.describe()}", file=out)
         for number in (0, 1):
             vx, vy = result.vectors[number]
             counts = " ".join(str(count) for count in result.counts(number)) or "-"
diff --git a/rtl/tmr_command.sv b/rtl/tmr_command.sv
index bfe9d97..8ac948b 100644
--- a/rtl/tmr_command.sv
+++ b/rtl/tmr_command.sv
@@ -129,7 +129,7 @@ module tmr_command
     end
 
   // Queue entries, header fields first and vectors with the second beat
-  logic [33:0] headers [4];
+  logic [37:0] headers [4];
   logic [63:0] vectors [4];
   logic [1:0]  write_index;
 
@@ -137,17 +137,17 @@ module tmr_command
 
   always_ff @(posedge clk) begin
     if (header_write)
-      headers[write_index] <= {beat_data[59:52], beat_data[47:43], beat_data[39:35], saturate(beat_data[31:30]),
-                               saturate(beat_data[29:28]), beat_data[26], beat_data[27], beat_data[25:24],
-                               weight, rounds, finest};
+      headers[write_index] <= {beat_data[51:48], beat_data[59:52], beat_data[47:43], beat_data[39:35],
+                               saturate(beat_data[31:30]), saturate(beat_data[29:28]), beat_data[26], beat_data[27],
+                               beat_data[25:24], weight, rounds, finest};
     if (vector_write)
       vectors[write_index] <= beat_data;
   end
 
   // Unpack an entry
-  function automatic block_t entry(logic [33:0] header, logic [63:0] vector);
+  function automatic block_t entry(logic [37:0] header, logic [63:0] vector);
     block_t block;
-    block.tag = header[33:26];
+    block.tag = header[37:26];
     block.x = header[25:21];
     block.y = header[20:16];
     block.width = header[15:14];
@@ -166,11 +166,11 @@ module tmr_command
   endfunction
 
   // Read the entries of each reader
-  logic [33:0] writer_header;
+  logic [37:0] writer_header;
   logic [63:0] writer_vector;
-  logic [33:0] template_header;
+  logic [37:0] template_header;
   logic [63:0] template_vector;
-  logic [33:0] search_header;
+  logic [37:0] search_header;
   logic [63:0] search_vector;
 
   assign writer_header = headers[writer_pointer[1:0]];
diff --git a/rtl/tmr_pkg.sv b/rtl/tmr_pkg.sv
index 88fa3e3..132c79b 100644
--- a/rtl/tmr_pkg.sv
+++ b/rtl/tmr_pkg.sv
@@ -16,7 +16,7 @@ package tmr_pkg;
 
   // Block command as queued; sizes, rounds and finest are already normalized
   typedef struct packed {
-    logic [7:0]  tag;
+    logic [11:0] tag;
     logic [4:0]  x;
     logic [4:0]  y;
     logic [1:0]  width;
@@ -35,7 +35,7 @@ package tmr_pkg;
 
   // Result of one block
   typedef struct packed {
-    logic [7:0]  tag;
+    logic [11:0] tag;
     logic [1:0]  band_error;
     logic [1:0]  refined;
     logic [16:0] cost1;
diff --git a/rtl/tmr_result.sv b/rtl/tmr_result.sv
index 5a66dfc..4788f40 100644
--- a/rtl/tmr_result.sv
+++ b/rtl/tmr_result.sv
@@ -47,7 +47,7 @@ module tmr_result
     end
 
   // Beat 1 fields, held while beat 0 is offered
-  logic [7:0]  tag;
+  logic [11:0] tag;
   logic [1:0]  band_error;
   logic [1:0]  refined;
   logic [16:0] cost1;
@@ -67,7 +67,7 @@ module tmr_result
     if (take)
       res_data <= {result.vector1_y, result.vector1_x, result.vector0_y, result.vector0_x};
     else if (beat_taken & ~second)
-      res_data <= {tag, 12'd0, band_error, refined, 6'd0, cost1, cost0};
+      res_data <= {tag[7:0], tag[11:8], 8'd0, band_error, refined, 6'd0, cost1, cost0};
 
   // Clock request
   assign wake = result_valid | offered;
diff --git a/rtl/tmr_sequencer.sv b/rtl/tmr_sequencer.sv
index 4d9369d..dd7bfa1 100644
--- a/rtl/tmr_sequencer.sv
+++ b/rtl/tmr_sequencer.sv
@@ -56,7 +56,7 @@ module tmr_sequencer
 
   logic [1:0]  state;
   logic        take;
-  logic [7:0]  tag;
+  logic [11:0] tag;
   logic [1:0]  width;
   logic [1:0]  height;
   logic        above;
diff --git a/tb/agartala_tmr_tb.sv b/tb/agartala_tmr_tb.sv
index 17f578f..73dd871 100644
--- a/tb/agartala_tmr_tb.sv
+++ b/tb/agartala_tmr_tb.sv
@@ -89,6 +89,8 @@ module agartala_tmr_tb;
 
   // Run options
   string test = "workload";
+  // The patched generator writes its cases in the ECO's copy
+  string cases = "build/eco1/tests/cases/";
   real   period_ns = 0.842;
   int    ready_percent = 100;
   bit    measure_latency = 1'b0;
@@ -139,6 +141,11 @@ module agartala_tmr_tb;
     return control[31:30];
   endfunction
 
+  // Tag of result beat 1, bits 7:0 at the top and bits 11:8 below them
+  function automatic logic [11:0] tag_of(logic [63:0] beat);
+    return {beat[55:52], beat[63:56]};
+  endfunction
+
   function automatic bit may_offer(logic [31:0] control, int waited, int results);
     return kind_of(control) == ENTRY_BEAT && results >= int'(control[29:16]) && waited >= int'(control[15:0]);
   endfunction
@@ -169,7 +176,7 @@ module agartala_tmr_tb;
   task automatic load_case();
     int kinds [];
     string prefix;
-    prefix = {"tests/cases/", test};
+    prefix = {cases, test};
 
     // Fill with an invalid kind ahead of each read
     foreach (command_entries[i]) command_entries[i] = '1;
@@ -216,6 +223,9 @@ module agartala_tmr_tb;
   // Options and clock
   initial begin
     void'($value$plusargs("test=%s", test));
+    void'($value$plusargs("cases=%s", cases));
+    if (cases.len() > 0 && cases.getc(cases.len() - 1) != "/")
+      cases = {cases, "/"};
     void'($value$plusargs("period_ns=%f", period_ns));
     void'($value$plusargs("max_cycles=%d", max_cycles));
     foreach (mark_cycle[i]) mark_cycle[i] = UNSET;
@@ -233,8 +243,8 @@ module agartala_tmr_tb;
     // Scan capture mode bypasses the two synchronizer stages and takes the reset straight from rst_n
     scan_mode = capture;
     reset_delay = capture ? 0 : 2;
-    $display("agartala_tmr_tb: test %s, period %.3f ns, res_ready %0d%%, scan_mode %b", test, period_ns, ready_percent,
-             scan_mode);
+    $display("agartala_tmr_tb: test %s, cases %s, period %.3f ns, res_ready %0d%%, scan_mode %b", test, cases, period_ns,
+             ready_percent, scan_mode);
     forever #(period_ns / 2.0) clk = ~clk;
   end
 
@@ -333,8 +343,8 @@ module agartala_tmr_tb;
                  $signed(seen[63:48]));
       else
         $display("[%0d] mismatch in beat 1 of block %0d: expected costs %0d %0d flags %b tag %h, seen costs %0d %0d flags %b tag %h",
-                 cycle, block, expected[16:0], expected[33:17], expected[43:40], expected[63:56],
-                 seen[16:0], seen[33:17], seen[43:40], seen[63:56]);
+                 cycle, block, expected[16:0], expected[33:17], expected[43:40], tag_of(expected),
+                 seen[16:0], seen[33:17], seen[43:40], tag_of(seen));
       fail($sformatf("result mismatch in epoch %0d block %0d beat %0d: expected %h, seen %h", epoch, block,
                      beats_checked % 2, expected, seen));
     end
@@ -344,7 +354,7 @@ module agartala_tmr_tb;
       results_in_epoch++;
       blocks_checked++;
       $display("[%0d] block %0d of epoch %0d, tag %h: costs %0d %0d, flags %b, checked", cycle, block, epoch,
-               seen[63:56], seen[16:0], seen[33:17], seen[43:40]);
+               tag_of(seen), seen[16:0], seen[33:17], seen[43:40]);
     end
   endtask
 
