diff --git a/design.json b/design.json
index 13a8d23..45a436f 100644
--- a/design.json
+++ b/design.json
@@ -41,18 +41,18 @@
     ],
     "seconds": 40,
     "plusargs": [
-      "+test=workload",
-      "+test=clamp",
-      "+test=ties",
-      "+test=threshold",
-      "+test=column16",
-      "+test=stall",
-      "+test=rowstart",
-      "+test=backpressure",
-      "+test=config",
-      "+test=partial",
-      "+test=reset",
-      "+test=testmode"
+      "+test=workload +cases=build/step_limit/src/tests/cases/",
+      "+test=clamp +cases=build/step_limit/src/tests/cases/",
+      "+test=ties,current_stops +cases=build/step_limit/src/tests/cases/",
+      "+test=threshold,narrow_resets +cases=build/step_limit/src/tests/cases/",
+      "+test=column16,reference_stops +cases=build/step_limit/src/tests/cases/",
+      "+test=stall +cases=build/step_limit/src/tests/cases/",
+      "+test=rowstart +cases=build/step_limit/src/tests/cases/",
+      "+test=backpressure +cases=build/step_limit/src/tests/cases/",
+      "+test=config,step_limit +cases=build/step_limit/src/tests/cases/",
+      "+test=partial,narrow +cases=build/step_limit/src/tests/cases/",
+      "+test=reset,realign3 +cases=build/step_limit/src/tests/cases/",
+      "+test=testmode,realign4 +cases=build/step_limit/src/tests/cases/"
     ]
   },
   "spec": "doc/specification.rst",
diff --git a/model/ime_model.py b/model/ime_model.py
index 0d15a57..949a123 100644
--- a/model/ime_model.py
+++ b/model/ime_model.py
@@ -43,6 +43,11 @@ def median3(first, second, third):
 class Config:
     scale: int = 0
     last_column: int = 255
+    step_limit: int = 0
+
+    @property
+    def steps(self):
+        return self.step_limit or MAX_STEPS
 
 
 @dataclasses.dataclass
@@ -104,6 +109,7 @@ class BlockTrace:
     row: int
     column: int
     scale: int
+    step_limit: int
     predictors: list
     winner: int
     zero_sad: int
@@ -113,8 +119,12 @@ class BlockTrace:
 
 # Command words
 
-def config_word(scale, last_column):
-    return (TYPE_CONFIG << 60) | ((last_column & 0xFF) << 8) | (scale & 0xFF)
+def config_word(scale, last_column, step_limit=0):
+    return (TYPE_CONFIG << 60) | ((step_limit & 0x7) << 16) | ((last_column & 0xFF) << 8) | (scale & 0xFF)
+
+
+def decode_config(word):
+    return Config(scale=field(word, 0, 8), last_column=field(word, 8, 8), step_limit=field(word, 16, 3))
 
 
 def header_word(sb_x, sb_y, row_start, rows, columns, global_vector, row_tag):
@@ -189,7 +199,7 @@ def block_sad(window, current, row, column, vector):
     return total
 
 
-def search_block(window, current, row, column, predictors, scale):
+def search_block(window, current, row, column, predictors, scale, max_steps=MAX_STEPS):
     low_x, high_x = window_range(column)
     low_y, high_y = window_range(row)
 
@@ -212,7 +222,7 @@ def search_block(window, current, row, column, predictors, scale):
 
     # Run diamond steps
     ending = "limit"
-    while len(steps) < MAX_STEPS:
+    while len(steps) < max_steps:
         points = []
         chosen = None
         for offset in POINT_OFFSETS:
@@ -297,7 +307,7 @@ class Engine:
         for index in range(position, len(commands)):
             kind = field(commands[index], 60, 4)
             if kind == TYPE_CONFIG:
-                self.shadow = Config(scale=field(commands[index], 0, 8), last_column=field(commands[index], 8, 8))
+                self.shadow = decode_config(commands[index])
             elif kind == TYPE_HEADER and field(commands[index], 16, 1):
                 return index
         raise StimulusError("command stream ends before its next row start")
@@ -308,7 +318,7 @@ class Engine:
         for word in commands:
             kind = field(word, 60, 4)
             if kind == TYPE_CONFIG:
-                self.shadow = Config(scale=field(word, 0, 8), last_column=field(word, 8, 8))
+                self.shadow = decode_config(word)
                 continue
             if kind == TYPE_HEADER:
                 header = decode_header(word)
@@ -420,11 +430,11 @@ class Engine:
 
                 # Search and record
                 center, sad, scored, winner, zero_sad, steps, ending = search_block(
-                    window, current, row, column, predictors, config.scale)
+                    window, current, row, column, predictors, config.scale, self.step_count(header, config))
                 vectors[(row, column)] = center
                 results.append(Result(header.sb_x, header.sb_y, 4 * row + column, len(steps), center, sad))
                 if traces is not None:
-                    traces.append(BlockTrace(header, row, column, config.scale, scored, winner,
+                    traces.append(BlockTrace(header, row, column, config.scale, config.step_limit, scored, winner,
                                              zero_sad, steps, ending))
 
         # Keep block row 3 and block column 3
@@ -436,6 +446,9 @@ class Engine:
         self.previous_header = header
         return results
 
+    def step_count(self, header, config):
+        return config.steps
+
     def line_entry(self, frame_column):
         if frame_column not in self.line:
             raise StimulusError(f"line buffer entry {frame_column} read before it was written")
diff --git a/rtl/ime_cmd_decoder.sv b/rtl/ime_cmd_decoder.sv
index 297d604..b4d71f1 100644
--- a/rtl/ime_cmd_decoder.sv
+++ b/rtl/ime_cmd_decoder.sv
@@ -17,6 +17,7 @@ module ime_cmd_decoder (
     output logic [23:0] header_global,
     output logic [7:0]  header_scale,
     output logic [7:0]  header_last_column,
+    output logic [2:0]  header_step_stop,
     input  logic        header_pop,
     output logic        temporal_valid,
     output logic [71:0] temporal_vectors,
@@ -37,6 +38,7 @@ module ime_cmd_decoder (
     logic       take_temporal2;
     logic [7:0] pending_scale;
     logic [7:0] pending_last_column;
+    logic [2:0] pending_step_limit;
 
     // Keep the words of known types
     assign port_type = port_data[63:60];
@@ -66,6 +68,14 @@ module ime_cmd_decoder (
         end
     end
 
+    always_ff @(posedge clk) begin
+        if (!reset_n) begin
+            pending_step_limit <= 3'd0;
+        end else if (take_config) begin
+            pending_step_limit <= out_data[18:16];
+        end
+    end
+
     // Superblock header
     always_ff @(posedge clk) begin
         if (!reset_n) begin
@@ -89,6 +99,15 @@ module ime_cmd_decoder (
         end
     end
 
+    // Keep the step count at which the limit ends the search: the limit minus one, modulo 8
+    // The subtraction sits here, ahead of the header register, so the step loop reads the step count
+    // against a register alone.
+    always_ff @(posedge clk) begin
+        if (take_header) begin
+            header_step_stop <= pending_step_limit - 3'd1;
+        end
+    end
+
     // Copy the row start, once for the slots and once for each left vector component
     for (genvar i = 0; i < 3; i++) begin : g_row_start
         (* keep *) always_ff @(posedge clk) begin
diff --git a/rtl/ime_step_control.sv b/rtl/ime_step_control.sv
index 3886895..f3a4a6e 100644
--- a/rtl/ime_step_control.sv
+++ b/rtl/ime_step_control.sv
@@ -13,6 +13,7 @@ module ime_step_control #(
     input  logic [1:0]                      header_columns,
     input  logic [23:0]                     header_global,
     input  logic [7:0]                      header_scale,
+    input  logic [2:0]                      header_step_stop,
     output logic                            header_pop,
     input  logic                            temporal_valid,
     input  logic [71:0]                     temporal_vectors,
@@ -1101,10 +1102,12 @@ module ime_step_control #(
     assign pred_last = pred_issue_done & (s8_cmp_slot == listed_count - 4'd1);
     assign pred_term = pred_take ? s8_cmp_term[UP] : s9_center_term;
 
+    // The search ends when steps_next reaches the limit, and a limit of 0 after eight steps, since steps_next
+    // runs from 1 to 8
     assign search_go   = s8_cmp_valid & (s8_cmp_pred ? (pred_last & ~pred_term)
-                                                    : (moved & ~winner_term & (steps_next != 4'd8)));
+                                                    : (moved & ~winner_term & (s9_center_steps[2:0] != header_step_stop)));
     assign search_done = s8_cmp_valid & (s8_cmp_pred ? (pred_last & pred_term)
-                                                    : (~moved | winner_term | (steps_next == 4'd8)));
+                                                    : (~moved | winner_term | (s9_center_steps[2:0] == header_step_stop)));
 
     always_ff @(posedge clk) begin
         if (block_start) begin
diff --git a/rtl/ime_top.sv b/rtl/ime_top.sv
index 507f253..0f1a146 100644
--- a/rtl/ime_top.sv
+++ b/rtl/ime_top.sv
@@ -84,6 +84,7 @@ module ime_top #(
     logic [23:0]         header_global;
     logic [7:0]          header_scale;
     logic [7:0]          header_last_column;
+    logic [2:0]          header_step_stop;
     logic                header_pop;
     logic                temporal_valid;
     logic [71:0]         temporal_vectors;
@@ -264,6 +265,7 @@ module ime_top #(
         .header_global     (header_global),
         .header_scale      (header_scale),
         .header_last_column(header_last_column),
+        .header_step_stop  (header_step_stop),
         .header_pop        (header_pop),
         .temporal_valid    (temporal_valid),
         .temporal_vectors  (temporal_vectors),
@@ -530,6 +532,7 @@ module ime_top #(
         .header_columns  (header_columns),
         .header_global   (header_global),
         .header_scale    (header_scale),
+        .header_step_stop(header_step_stop),
         .header_pop      (header_pop),
         .temporal_valid  (temporal_valid),
         .temporal_vectors(temporal_vectors),
diff --git a/tb/ime_tb.sv b/tb/ime_tb.sv
index 2209597..3a93e9e 100644
--- a/tb/ime_tb.sv
+++ b/tb/ime_tb.sv
@@ -149,6 +149,8 @@ module ime_tb;
 
   // Run state
   string test_name;
+  string case_folder;
+  string case_names [$];
   int unsigned period;
   int unsigned command_index;
   int unsigned reference_index;
@@ -217,16 +219,33 @@ module ime_tb;
     $fatal(1, "bench stopped");
   endtask
 
+  // Read the names of the cases and their folder
+  // A run may name several cases, separated by commas. Each starts from its own power-on reset.
+  task automatic read_case_names();
+    string names;
+    int start;
+    if (!$value$plusargs("test=%s", names)) begin
+      test_name = "none";
+      fail("no +test=NAME given");
+    end
+    if (!$value$plusargs("cases=%s", case_folder)) begin
+      case_folder = "tests/cases/";
+    end
+    start = 0;
+    for (int index = 0; index <= names.len(); index++) begin
+      if (index == names.len() || names[index] == ",") begin
+        case_names.push_back(names.substr(start, index - 1));
+        start = index + 1;
+      end
+    end
+  endtask
+
   // Load the case
   task automatic load_case();
     logic [31:0] sum;
     string folder;
     int unsigned base;
-    if (!$value$plusargs("test=%s", test_name)) begin
-      test_name = "none";
-      fail("no +test=NAME given");
-    end
-    folder = {"tests/cases/", test_name, "/"};
+    folder = {case_folder, test_name, "/"};
     for (int index = 0; index < PLAN_DEPTH; index++) begin
       plan[index] = '0;
     end
@@ -647,8 +666,13 @@ module ime_tb;
     result_ready = chance(result_rate);
   endtask
 
-  // Run the case
-  initial begin
+  // Run one case from its power-on reset
+  // A later case waits for a falling edge, so that rst_n falls at the same point in the cycle
+  // as in the first case.
+  task automatic run_case(bit first);
+    if (!first) begin
+      @(negedge clk);
+    end
     period = 0;
     command_index = 0;
     reference_index = 0;
@@ -675,6 +699,19 @@ module ime_tb;
     done = 1'b0;
     drain = 0;
     first_deadline = 0;
+    ref_valid = 1'b0;
+    ref_first = 1'b0;
+    ref_row_start = 1'b0;
+    ref_row_tag = 2'd0;
+    ref_data = '0;
+    cur_valid = 1'b0;
+    cur_first = 1'b0;
+    cur_row_start = 1'b0;
+    cur_row_tag = 2'd0;
+    cur_data = '0;
+    cmd_valid = 1'b0;
+    cmd_data = '0;
+    result_ready = 1'b0;
     load_case();
 
     // Assert reset before the first edge
@@ -716,13 +753,23 @@ module ime_tb;
         if (drain > DRAIN_CYCLES) begin
           $display("bench: all stream words taken, no further result in %0d cycles", DRAIN_CYCLES);
           $display("bench: %0d cycles", cycle);
-          $display("BENCH PASS");
-          $finish;
+          return;
         end
       end
       @(negedge clk);
       drive();
     end
+  endtask
+
+  // Run the cases
+  initial begin
+    read_case_names();
+    foreach (case_names[number]) begin
+      test_name = case_names[number];
+      run_case(number == 0);
+    end
+    $display("BENCH PASS");
+    $finish;
   end
 
 endmodule
diff --git a/tests/gen_cases.py b/tests/gen_cases.py
index f9ca879..0dbc35e 100755
--- a/tests/gen_cases.py
+++ b/tests/gen_cases.py
@@ -434,8 +434,8 @@ def hex_text(note, lines):
     return note + "\n".join(lines) + "\n"
 
 
-def configure(superblock, scale, last_column, position="header"):
-    superblock.inserts.setdefault(position, []).append(model.config_word(scale, last_column))
+def configure(superblock, scale, last_column, position="header", step_limit=0):
+    superblock.inserts.setdefault(position, []).append(model.config_word(scale, last_column, step_limit))
 
 
 # Case summaries
@@ -1782,6 +1782,244 @@ def stopped_goals(case):
             f"{changed} results change with row {sb_y + 1}'s stripes")
 
 
+# Step limit
+
+# Each block moves near the center of one of three clusters, chosen so that its left, top and
+# top-right neighbours belong to the other two. Its collocated vector lies STEP_DISTANCE pixels
+# from its motion, and its other predictors in the free quadrant or in another cluster, so most
+# searches start at the collocated vector and run longer than any limit.
+STEP_CLUSTERS = ((14, 14), (-14, 14), (14, -14))
+STEP_DISTANCE = 10
+
+# Superblocks 0 to 15 are a 256 by 256 frame A, and 16 to 18 a 192 by 64 frame B. The first
+# reset comes in superblock 6 before block 5's temporal packet, and the streams align at
+# superblock 8. The second reset comes after frame A's last command word.
+FRAME_B = 16
+STEP_PERIODS = ((0, 6), (8, 15), (FRAME_B, 18))
+RESET_BLOCK = 5
+
+# Configuration words: superblock, position, scale and step limit. At scales 4 and 5, one or
+# two blocks of superblocks 9 and 13 terminate early at the step at which the limit ends them.
+STEP_PLACEMENTS = (
+    (0, "header", 0, 5),
+    (0, 7, 0, 2),
+    (1, 16, 0, 7),
+    (2, 0, 0, 1),
+    (4, "header", 0, 6),
+    (4, 12, 0, 3),
+    (5, 4, 0, 4),
+    (6, 2, 0, 2),
+    (8, 10, 4, 3),
+    (9, 5, 0, 4),
+    (10, 15, 0, 0),
+    (11, 1, 0, 7),
+    (12, 8, 5, 5),
+    (13, 3, 0, 1),
+    (14, 6, 0, 6),
+    (15, 16, 0, 2),
+    (16, 9, 0, 4),
+    (17, 14, 0, 3),
+)
+
+
+def step_frame(rng, width, height):
+    """A smooth frame whose blocks move by cluster."""
+    frame = Frame(width, height, smooth_texture(rng, width, height, 64, 32, 2), padded_picture(rng, width, height))
+    superblocks = frame_superblocks(frame)
+    motion = {}
+    for block_y in range(frame.block_rows):
+        for block_x in range(frame.block_columns):
+            center = STEP_CLUSTERS[(block_x + 2 * block_y) % 3]
+            motion[(block_x, block_y)] = (center[0] + rng.between(-2, 2), center[1] + rng.between(-2, 2))
+    apply_motion(rng, frame, motion)
+
+    # Place the collocated vector toward the zero vector
+    for superblock in superblocks:
+        superblock.global_vector = (rng.between(-16, -12), rng.between(-16, -12))
+        packets = []
+        for row, column in superblock.blocks():
+            block_x = 4 * superblock.sb_x + column
+            block_y = 4 * superblock.sb_y + row
+            vector = motion[(block_x, block_y)]
+            step_x = rng.between(0, STEP_DISTANCE)
+            step_y = STEP_DISTANCE - step_x
+            collocated = (vector[0] - step_x if vector[0] > 0 else vector[0] + step_x,
+                          vector[1] - step_y if vector[1] > 0 else vector[1] + step_y)
+            other = STEP_CLUSTERS[(block_x + 2 * block_y + 1) % 3]
+            packets.append((collocated, other, other))
+        superblock.temporals = packets
+    return frame, superblocks
+
+
+def step_superblocks():
+    rng = Random(0xD00D)
+    frame_a, superblocks = step_frame(rng, 256, 256)
+    frame_b, later = step_frame(rng, 192, 64)
+    superblocks += later
+    for index, position, scale, step_limit in STEP_PLACEMENTS:
+        frame = frame_a if step_target(index, position) < FRAME_B else frame_b
+        configure(superblocks[index], scale, frame.last_column, position, step_limit)
+    return superblocks
+
+
+def step_target(index, position):
+    """The superblock whose header applies a configuration word."""
+    return index if position == "header" else index + 1
+
+
+def packet_word(streams, place, block):
+    """Index of the first word of a block's temporal packet."""
+    found = -1
+    for index in range(place.header + 1, len(streams.commands)):
+        found += model.field(streams.commands[index], 60, 4) == model.TYPE_TEMPORAL_FIRST
+        if found == block:
+            return index
+    raise SystemExit("no such temporal packet")
+
+
+def case_step_limit():
+    """Every step limit, changed in mid-superblock and around two resets of the block alone.
+
+    The first reset comes between the words of block 5's temporal packet in superblock 6, after
+    a word that sets the limit to 2 for the next superblock. The streams align at frame A's row 2,
+    which runs at the reset value. The second reset comes after the last command word of frame A,
+    while the word that sets frame B's limit is held, so the block takes that word as soon as the
+    reset ends.
+    """
+    superblocks = step_superblocks()
+    streams = build_streams(superblocks, 1)
+    places = streams.places
+    case = Case("step_limit", "step limit", 0xD00D, streams)
+
+    # Reset between the words of block 5's packet in superblock 6
+    interrupted = places[6]
+    trigger = packet_word(streams, interrupted, RESET_BLOCK)
+    before = streams.results_through(0, interrupted.header - 1) + RESET_BLOCK - 1
+    case.holds.append(Hold(COMMAND_STREAM, trigger, 0, before))
+    spread = ((trigger + 1, trigger + 3),
+              (places[5].reference, places[7].reference + 2),
+              (places[5].current, places[7].current + 2))
+    case.resets.append(Reset(TRIGGER_COMMAND_WORD, trigger, (trigger + 1, places[7].reference, places[7].current),
+                             spread, interrupted.header, fall=200, rise=60, edges=4))
+
+    # Reset after frame A's last command word, with frame B's first words held
+    ahead = places[FRAME_B]
+    word = ahead.header - 1
+    trigger = word - 1
+    if model.field(streams.commands[word], 60, 4) != model.TYPE_CONFIG:
+        raise SystemExit("step_limit: frame B's header does not follow a configuration word")
+    last = streams.results_through(places[8].header, places[14].header) + 12
+    case.holds.append(Hold(COMMAND_STREAM, trigger, 1, last))
+    case.holds.append(Hold(COMMAND_STREAM, word, 1, UNTIL_RESET))
+    case.holds.append(Hold(REFERENCE_STREAM, ahead.reference, 1, UNTIL_RESET))
+    case.holds.append(Hold(CURRENT_STREAM, ahead.current, 1, UNTIL_RESET))
+    spread = ((word, word), (places[15].reference, ahead.reference), (places[15].current, ahead.current))
+    case.resets.append(Reset(TRIGGER_COMMAND_WORD, trigger, (word, ahead.reference, ahead.current),
+                             spread, places[15].header, fall=100, rise=180, edges=3))
+
+    # Judge only the results that the bench sees before each reset whatever the timing
+    case.expectations = {"seen": (before, last, None)}
+    case.goals = step_limit_goals
+    return case
+
+
+class SearchEnded(Exception):
+    pass
+
+
+class StepVariant(model.Engine):
+    """Runs some superblocks with other step counts, and stops after the superblock at last."""
+
+    def __init__(self, steps, last):
+        super().__init__()
+        self.variant_steps = steps
+        self.last = last
+        self.found = []
+
+    def step_count(self, header, config):
+        return self.variant_steps.get((header.sb_x, header.sb_y), config.steps)
+
+    def search_superblock(self, header, *arguments):
+        self.found += super().search_superblock(header, *arguments)
+        if (header.sb_x, header.sb_y) == self.last:
+            raise SearchEnded
+        return []
+
+
+def step_limit_goals(case):
+    """Each limit must end searches, and change its superblock's results if misplaced by a superblock or a step."""
+    streams = case.streams
+    places = streams.places
+    seen = [count if count is not None else len(results)
+            for count, results in zip(case.expectations["seen"], case.results)]
+
+    def key(index):
+        return (places[index].superblock.sb_x, places[index].superblock.sb_y)
+
+    def changes(period, engine, start=None):
+        start = start or case.starting_resets()[period].start
+        try:
+            engine.run(streams.commands[start[0]:], streams.references[start[1]:], streams.currents[start[2]:])
+        except SearchEnded:
+            pass
+        expected = case.results[period][:seen[period]]
+        return sum(a.pack() != b.pack() for a, b in zip(engine.found, expected))
+
+    # Count searches that each value ends
+    traces = []
+    first = 0
+    for period, results in enumerate(case.results):
+        traces += case.traces[first:first + seen[period]]
+        first += len(results)
+    ended = [0] * 8
+    center = 0
+    threshold = 0
+    for trace in traces:
+        if len(trace.steps) != (trace.step_limit or model.MAX_STEPS):
+            continue
+        ended[trace.step_limit] += trace.ending == "limit"
+        center += trace.ending == "center"
+        threshold += trace.ending == "threshold"
+    require(case, min(ended) >= 4, f"blocks ended by each limit {ended}")
+    require(case, center >= 2 and threshold >= 2,
+            f"{center} center wins and {threshold} terminations at the step of the limit")
+
+    # Apply each limit one superblock early, and one step short or long
+    variants = 0
+    targets = [(step_target(index, position), step_limit) for index, position, scale, step_limit in STEP_PLACEMENTS]
+    for target, step_limit in targets + [(STEP_PERIODS[1][0], 0)]:
+        periods = [number for number, (low, high) in enumerate(STEP_PERIODS) if low <= target <= high]
+        if not periods:
+            continue
+        period = periods[0]
+        steps = step_limit or model.MAX_STEPS
+        shifted = [("one step short", target, steps - 1), ("one step long", target, steps + 1)]
+        if target > STEP_PERIODS[period][0]:
+            shifted.append(("one superblock early", target - 1, steps))
+        for text, changed, count in shifted:
+            difference = changes(period, StepVariant({key(changed): count}, key(changed)))
+            require(case, difference > 0, f"limit {step_limit} of superblock {target} {text} changes nothing")
+            variants += 1
+
+    # The first reset must clear the limit of 2 that waits for superblock 7
+    trigger = case.resets[0].value
+    word = max(index for index in range(trigger) if model.field(streams.commands[index], 60, 4) == model.TYPE_CONFIG)
+    kept = StepVariant({}, key(STEP_PERIODS[1][0]))
+    kept.shadow = model.decode_config(streams.commands[word])
+    require(case, kept.shadow.step_limit == 2, "the first reset does not interrupt a limit of 2")
+    cleared = changes(1, kept)
+    require(case, cleared >= 4, f"{cleared} results of row 2 depend on the reset value")
+
+    # The word taken right after the second reset must count
+    start = case.resets[1].start
+    ignored = changes(2, StepVariant({}, key(FRAME_B)), (start[0] + 1, start[1], start[2]))
+    require(case, ignored >= 4, f"{ignored} results of frame B depend on the word after the second reset")
+    return (f"blocks ended by limits 0 to 7: {ended}, {center} center wins and {threshold} terminations at the "
+            f"limit's step, {variants} limits one superblock early or one step off all change their "
+            f"superblock's results, {cleared} results of row 2 change if the first reset kept the limit, "
+            f"{ignored} of frame B without the word after the second reset")
+
+
 BUILDERS = {
     "workload": case_workload,
     "clamp": case_clamp,
@@ -1801,6 +2039,7 @@ BUILDERS = {
     "narrow_resets": case_narrow_resets,
     "reference_stops": case_reference_stops,
     "current_stops": case_current_stops,
+    "step_limit": case_step_limit,
 }
 
 
@@ -1813,7 +2052,7 @@ def explain(name, sb_x, sb_y, index):
             continue
         print(f"trace {number}: superblock ({header.sb_x},{header.sb_y}) block ({trace.row},{trace.column}), "
               f"row start {int(header.row_start)}, rows {header.rows}, columns {header.columns}, "
-              f"scale {trace.scale}, zero SAD {trace.zero_sad}")
+              f"scale {trace.scale}, step limit {trace.step_limit}, zero SAD {trace.zero_sad}")
         for position, (vector, sad) in enumerate(trace.predictors):
             marker = "  <- best" if position == trace.winner else ""
             print(f"  {model.PREDICTOR_NAMES[position]:11s} ({vector[0]},{vector[1]}) sad {sad}{marker}")
