diff -ruN a/model/mbr_model.py b/model/mbr_model.py
--- a/model/mbr_model.py
+++ b/model/mbr_model.py
@@ -103,6 +103,57 @@
     offset: int
 
 
+# GRANT ORDER
+# Each cycle every bank is granted to one requesting head. A0 takes the lowest-numbered engine. A1 puts
+# the heads refused in the previous cycle first, ranked from the engine that a free-running modulo-4
+# counter names, and the others after them, lowest-numbered first.
+class GrantArbiter:
+    def __init__(self, revision="A1", counter=0):
+        self.revision = revision
+        self.counter = counter % 4
+        self.refused = set()
+
+    def rank(self, engine):
+        if self.revision == "A1" and engine in self.refused:
+            return (0, (engine - self.counter) % 4)
+        return (1, engine)
+
+    def cycle(self, requests):
+        """Takes the requesting engines of each bank and returns the winner of each bank."""
+        winners = {}
+        refused = set()
+        for bank, engines in requests.items():
+            if not engines:
+                continue
+            winner = min(engines, key=self.rank)
+            winners[bank] = winner
+            refused |= set(engines) - {winner}
+        self.refused = refused
+        self.counter = (self.counter + 1) % 4
+        return winners
+
+
+def grant_waits(engines, revision="A1", counter=0, cycles=64):
+    """Heads of the given engines all want one bank in every cycle. Returns the grant sequence and the
+    longest time from a head's first refusal to its grant."""
+    arbiter = GrantArbiter(revision, counter)
+    first_refusal = {}
+    worst = 0
+    sequence = []
+    for cycle in range(cycles):
+        winner = arbiter.cycle({0: list(engines)})[0]
+        sequence.append(winner)
+        for engine in engines:
+            if engine == winner:
+                worst = max(worst, cycle - first_refusal.pop(engine, cycle))
+            else:
+                first_refusal.setdefault(engine, cycle)
+    # a head still waiting at the end counts too
+    for start in first_refusal.values():
+        worst = max(worst, cycles - start)
+    return sequence, worst
+
+
 # UNIT
 # A transaction model: each call runs the unit until nothing more can move, as if the ports had
 # gone quiet. Timing is left out, so a result holds for inputs whose outcome does not depend on it:
@@ -110,6 +161,7 @@
 # while the reader waits on an absent entry.
 @dataclass
 class MbrModel:
+    revision: str = "A1"
     enable: bool = False
     pic_size: int = RESET_PIC_SIZE
     record_base: int = 0
@@ -129,6 +181,10 @@
     slice_table: list = field(default_factory=lambda: [(0, False)] * SLOTS)
     read_slices: dict = field(default_factory=dict)
     records: list = field(default_factory=list)
+    arbiter: GrantArbiter = None
+
+    def __post_init__(self):
+        self.arbiter = GrantArbiter(self.revision)
 
     # REGISTERS
     def configurable(self):
@@ -187,6 +243,7 @@
     def core_reset(self):
         self.state = "idle"
         self.queues = [[] for _ in range(ENGINES)]
+        self.arbiter = GrantArbiter(self.revision)
         self.map = {}
         self.read_slices = {}
         self.reader_picture = 0
@@ -246,8 +303,10 @@
         self.map[head.mb_addr] = Entry(head.picture & 1, slot, head.length, head.offset)
         self.slice_table[slot] = (head.slice, head.filter_across)
 
+    # A refused head stays at its queue and requests again in the next step.
     def step_heads(self):
         moved = False
+        requests = {}
         for engine in range(ENGINES):
             queue = self.queues[engine]
             if not queue:
@@ -258,11 +317,15 @@
             elif outcome == "stale":
                 self.drop_stale += 1
             elif outcome == "file":
-                self.file(queue[0])
+                requests.setdefault(queue[0].mb_addr % BANKS, []).append(engine)
+                continue
             else:
                 continue
             queue.pop(0)
             moved = True
+        for bank, engine in sorted(self.arbiter.cycle(requests).items()):
+            self.file(self.queues[engine].pop(0))
+            moved = True
         return moved
 
     def avail(self, mb):
@@ -616,12 +679,35 @@
         print(f"wrote {path}")
 
 
+# The wait bound over every counter phase, for two to four engines on one bank.
+def report_grants(revision):
+    limit = 4
+    failed = False
+    for engines in ((0, 1), (0, 3), (1, 2, 3), (0, 1, 2), (0, 1, 2, 3)):
+        worst = 0
+        alternates = True
+        for counter in range(4):
+            sequence, wait = grant_waits(engines, revision, counter)
+            worst = max(worst, wait)
+            alternates = alternates and all(a != b for a, b in zip(sequence, sequence[1:]))
+        line = f"{revision} engines {','.join(map(str, engines))}: longest wait {worst} cycles"
+        if len(engines) == 2:
+            line += ", alternating" if alternates else ", not alternating"
+            failed = failed or not alternates
+        print(line)
+        failed = failed or worst > limit
+    return failed
+
+
 def main(arguments):
     parser = argparse.ArgumentParser(description="Reference model of the macroblock reorder unit.")
     parser.add_argument("--cases", metavar="DIRECTORY", help="write the directed test cases")
+    parser.add_argument("--grants", choices=("A0", "A1"), help="report the grant waits of one revision")
     options = parser.parse_args(arguments)
     if options.cases:
         write_cases(options.cases)
+    elif options.grants:
+        sys.exit(1 if report_grants(options.grants) else 0)
     else:
         parser.print_help()
 
diff -ruN a/rtl/desc_queue.sv b/rtl/desc_queue.sv
--- a/rtl/desc_queue.sv
+++ b/rtl/desc_queue.sv
@@ -20,6 +20,7 @@
   input  logic        pop,
   output logic [9:0]  head_row,
   output logic [7:0]  head_bank,
+  output logic [2:0]  head_bank_number,
   output logic        head_picture_bit,
   output logic [6:0]  head_slice,
   output logic        head_filter_across,
@@ -272,6 +273,7 @@
   end
 
   assign head_row = head.mb_addr[12:3];
+  assign head_bank_number = head.mb_addr[2:0];
   assign head_picture_bit = head.picture[0];
   assign head_slice = head.slice[6:0];
   assign head_filter_across = head.filter_across;
diff -ruN a/rtl/mbr.sv b/rtl/mbr.sv
--- a/rtl/mbr.sv
+++ b/rtl/mbr.sv
@@ -153,6 +153,7 @@
   logic [3:0]        pop;
   logic [3:0][9:0]   head_row;
   logic [3:0][7:0]   head_bank;
+  logic [3:0][2:0]   head_bank_number;
   logic [3:0]        head_picture_bit;
   logic [3:0][6:0]   head_slice;
   logic [3:0]        head_filter_across;
@@ -190,6 +191,7 @@
       .pop                (pop[engine]),
       .head_row           (head_row[engine]),
       .head_bank          (head_bank[engine]),
+      .head_bank_number   (head_bank_number[engine]),
       .head_picture_bit   (head_picture_bit[engine]),
       .head_slice         (head_slice[engine]),
       .head_filter_across (head_filter_across[engine]),
@@ -223,6 +225,7 @@
     .sweeping           (sweeping),
     .head_row           (head_row),
     .head_bank          (head_bank),
+    .head_bank_number   (head_bank_number),
     .head_picture_bit   (head_picture_bit),
     .head_slice         (head_slice),
     .head_filter_across (head_filter_across),
diff -ruN a/rtl/write_xbar.sv b/rtl/write_xbar.sv
--- a/rtl/write_xbar.sv
+++ b/rtl/write_xbar.sv
@@ -8,6 +8,7 @@
 
   input  logic [3:0][9:0]  head_row,
   input  logic [3:0][7:0]  head_bank,
+  input  logic [3:0][2:0]  head_bank_number,
   input  logic [3:0]       head_picture_bit,
   input  logic [3:0][6:0]  head_slice,
   input  logic [3:0]       head_filter_across,
@@ -40,8 +41,10 @@
   logic [3:0]      drop_stale;
   logic [3:0]      drop_candidate;
   logic [3:0]      dropped;
-  logic [7:0][3:0] bank_request;
-  logic [7:0][3:0] bank_grant;
+  logic [3:0]      refused;       // requested and not granted in the previous cycle
+  logic [1:0]      rotation;      // first refused engine in rank
+  logic [3:0][3:0] beaten_by;     // [e][f]: engine f wins over engine e on a shared bank
+  logic [3:0]      blocked;
   logic [3:0]      granted;
 
   // HEAD CLASSIFICATION
@@ -50,24 +53,42 @@
   assign drop_range = {4{filing_active}} & head_drop_range;
   assign drop_stale = {4{filing_active}} & (head_drop_stale | (head_current & {4{sweeping}}));
 
+  // Order among refused heads, counted from the rotation modulo 4
+  function automatic logic ahead_in_rotation(input logic [1:0] first, input logic [1:0] second,
+                                             input logic [1:0] start);
+    return 2'(first - start) < 2'(second - start);
+  endfunction
+
   // BANK ARBITERS
-  // Each bank grants the lowest-numbered engine that requests it. A head requests one bank only, so an
-  // engine is granted at most once.
-  for (genvar b = 0; b < 8; b++) begin : g_bank
-    for (genvar e = 0; e < 4; e++) begin : g_engine
-      assign bank_request[b][e] = request[e] & head_bank[e][b];
+  // A head that was refused in the previous cycle outranks one that was not. Refused heads rank from the
+  // engine named by the rotation, the others engine 0 first. A head requests one bank only, so comparing
+  // the engines in pairs gives each bank exactly one winner. The ranks come from flops alone, which keeps
+  // the request a single AND and OR away from the grant.
+  for (genvar e = 0; e < 4; e++) begin : g_rank
+    for (genvar f = 0; f < 4; f++) begin : g_other
+      if (f == e) begin : g_self
+        assign beaten_by[e][f] = 1'b0;
+      end else begin : g_pair
+        assign beaten_by[e][f] = (head_bank_number[f] == head_bank_number[e]) &
+                                 (refused[f] ? (~refused[e] | ahead_in_rotation(2'(f), 2'(e), rotation))
+                                             : (~refused[e] & (f < e)));
+      end
     end
 
-    assign bank_grant[b][0] = bank_request[b][0];
-    assign bank_grant[b][1] = bank_request[b][1] & ~bank_request[b][0];
-    assign bank_grant[b][2] = bank_request[b][2] & ~(|bank_request[b][1:0]);
-    assign bank_grant[b][3] = bank_request[b][3] & ~(|bank_request[b][2:0]);
+    assign blocked[e] = |(request & beaten_by[e]);
   end
 
-  always_comb begin
-    granted = 4'd0;
-    for (int b = 0; b < 8; b++) begin
-      granted = granted | bank_grant[b];
+  assign granted = request & ~blocked;
+
+  // Every engine that requested and lost is refused for one cycle. The rotation runs freely, so a head
+  // that keeps requesting ranks first among the refused within four cycles.
+  always_ff @(posedge clk or negedge core_rst_n) begin
+    if (!core_rst_n) begin
+      refused <= 4'd0;
+      rotation <= 2'd0;
+    end else begin
+      refused <= request & blocked;
+      rotation <= rotation + 2'd1;
     end
   end
 
diff -ruN a/tb/a1_grant_tests.svh b/tb/a1_grant_tests.svh
--- a/tb/a1_grant_tests.svh
+++ b/tb/a1_grant_tests.svh
@@ -0,0 +1,270 @@
+  // TEST: A1 GRANT ORDER
+  // Each engine keeps its queue full, so that every grant of its head shows as one acceptance a fixed
+  // number of cycles later. While the heads of every engine want bank 0, the acceptances give the
+  // grant order of that bank cycle by cycle.
+  localparam int GRANT_WAIT_LIMIT = 4;
+
+  int     grant_wait_max = 0;
+  int     grant_interval = 1;
+  bit     grant_watch_active = 1'b0;
+  bit     grant_watch_running = 1'b0;
+  int     grant_bank0 [ENGINES];
+  int     grant_accepts [ENGINES];
+  int     grant_full_after [ENGINES];
+  int     grant_low_run [ENGINES];
+  int     grant_low_worst [ENGINES];
+  longint grant_echo [ENGINES][$];
+
+  task automatic watch_grants(bit [ENGINES-1:0] engines);
+    int seen [ENGINES];
+    grant_watch_running = 1'b1;
+    for (int e = 0; e < ENGINES; e++) begin
+      seen[e] = accepted_total[e];
+      grant_accepts[e] = 0;
+      grant_full_after[e] = -1;
+      grant_low_run[e] = 0;
+      grant_low_worst[e] = 0;
+      grant_echo[e].delete();
+    end
+    while (grant_watch_active) begin
+      @(cycle_event);
+      for (int e = 0; e < ENGINES; e++) begin
+        if (!engines[e]) continue;
+        if (accepted_total[e] != seen[e]) begin
+          seen[e] = accepted_total[e];
+          grant_accepts[e]++;
+          // acceptance j answers the grant of entry j - QUEUE_DEPTH once the queue has been full
+          if (grant_full_after[e] >= 0 && grant_accepts[e] <= grant_bank0[e] + QUEUE_DEPTH) begin
+            grant_echo[e].push_back(cycle);
+          end
+        end
+        if (saved_desc_valid[e] && !saved_desc_ready[e] && rst_n) begin
+          if (grant_full_after[e] < 0) grant_full_after[e] = grant_accepts[e];
+          if (grant_accepts[e] < grant_bank0[e] + QUEUE_DEPTH) begin
+            grant_low_run[e]++;
+            if (grant_low_run[e] > grant_low_worst[e]) grant_low_worst[e] = grant_low_run[e];
+          end
+        end else begin
+          grant_low_run[e] = 0;
+        end
+      end
+    end
+    grant_watch_running = 1'b0;
+  endtask
+
+  // Slices of equal length, one for each listed engine. Each engine sends the bank 0 macroblocks of
+  // its slice first and the rest after them, so that every head wants bank 0 for a while. The order
+  // within a slice takes no part in filing.
+  function automatic Picture grant_picture(int engines [$]);
+    Picture picture;
+    int     run;
+    picture = new(next_seq, session_width, session_height);
+    next_seq++;
+    run = (picture.count + engines.size() - 1) / engines.size();
+    for (int mb = 0; mb < picture.count; mb++) begin
+      picture.slice_of[mb] = mb / run;
+      picture.filter_of[mb] = (mb / run) % 2 == 1;
+      picture.engine_of[mb] = engines[mb / run];
+      picture.length_of[mb] = rng.range(0, 1);
+      picture.offset_of[mb] = next_offset;
+      next_offset = (next_offset + picture.length_of[mb] + 1) % WINDOW_UNITS;
+    end
+    return picture;
+  endfunction
+
+  function automatic void queue_grant_picture(Picture picture);
+    queue_records(picture);
+    for (int e = 0; e < ENGINES; e++) grant_bank0[e] = 0;
+    for (int mb = 0; mb < picture.count; mb += BANKS) begin
+      push_item(picture.engine_of[mb], picture.descriptor(mb), picture.seq, mb, KIND_NORMAL);
+      grant_bank0[picture.engine_of[mb]]++;
+    end
+    for (int mb = 0; mb < picture.count; mb++) begin
+      if (mb % BANKS != 0) push_item(picture.engine_of[mb], picture.descriptor(mb), picture.seq, mb, KIND_NORMAL);
+    end
+  endfunction
+
+  // One picture with the listed engines, all held until the reader waits at its macroblock 0.
+  task automatic run_grant_picture(int engines [$], string what);
+    Picture           picture;
+    bit [ENGINES-1:0] mask;
+    mask = '0;
+    foreach (engines[k]) mask[engines[k]] = 1'b1;
+    wait_stream_empty(60_000, what);
+    for (int e = 0; e < ENGINES; e++) engine_hold[e] = 1'b1;
+    picture = grant_picture(engines);
+    queue_grant_picture(picture);
+    wait_cycles(40);
+    grant_watch_active = 1'b1;
+    fork
+      watch_grants(mask);
+    join_none
+    wait_cycles(1);
+    for (int e = 0; e < ENGINES; e++) engine_hold[e] = 1'b0;
+    wait_stream_empty(60_000, what);
+    grant_watch_active = 1'b0;
+    while (grant_watch_running) @(cycle_event);
+  endtask
+
+  // Waits of the heads seen in the last picture, from their first refusal to their grant.
+  function automatic int grant_waits(bit [ENGINES-1:0] engines, string what);
+    int worst;
+    int intervals;
+    worst = 0;
+    for (int e = 0; e < ENGINES; e++) begin
+      if (!engines[e]) continue;
+      intervals = 0;
+      for (int k = 1; k < grant_echo[e].size(); k++) begin
+        int wait_cycles_seen;
+        wait_cycles_seen = int'(grant_echo[e][k] - grant_echo[e][k - 1]) - grant_interval;
+        if (wait_cycles_seen > worst) worst = wait_cycles_seen;
+        intervals++;
+      end
+      // a head refused throughout a run of refused acceptances waited at least that long
+      if (grant_low_worst[e] - grant_interval + 1 > worst) worst = grant_low_worst[e] - grant_interval + 1;
+      if (intervals < grant_bank0[e] / 4) begin
+        fail($sformatf("%s: engine %0d showed %0d grants of its %0d bank 0 heads with a full queue", what, e,
+                       intervals, grant_bank0[e]));
+      end
+    end
+    return worst;
+  endfunction
+
+  // Grant sequence of bank 0 over the cycles in which every listed engine showed grants.
+  function automatic void grant_sequence(bit [ENGINES-1:0] engines, output longint first, output int winners [$],
+                                         input string what);
+    longint last;
+    first = 0;
+    last = 64'h7FFF_FFFF_FFFF_FFFF;
+    winners.delete();
+    for (int e = 0; e < ENGINES; e++) begin
+      if (!engines[e]) continue;
+      if (grant_echo[e].size() < 2) return;
+      if (grant_echo[e][1] > first) first = grant_echo[e][1];
+      if (grant_echo[e][grant_echo[e].size() - 1] < last) last = grant_echo[e][grant_echo[e].size() - 1];
+    end
+    for (longint t = first; t <= last; t++) begin
+      int count;
+      int winner;
+      count = 0;
+      winner = -1;
+      for (int e = 0; e < ENGINES; e++) begin
+        if (!engines[e]) continue;
+        foreach (grant_echo[e][k]) begin
+          if (grant_echo[e][k] == t) begin
+            count++;
+            winner = e;
+          end
+        end
+      end
+      if (count > 1) fail($sformatf("%s: bank 0 granted to %0d heads in one cycle", what, count));
+      if (count == 0 && grant_interval == 1) fail($sformatf("%s: no bank 0 grant in a cycle with every head requesting", what));
+      winners.push_back(winner);
+    end
+  endfunction
+
+  // The A1 rule, given the winner of the previous cycle and the counter value.
+  function automatic int a1_winner(bit [ENGINES-1:0] engines, int previous, int counter);
+    int best;
+    int best_rank;
+    best = -1;
+    best_rank = 99;
+    for (int e = 0; e < ENGINES; e++) begin
+      int rank;
+      if (!engines[e]) continue;
+      rank = e != previous ? (e - counter + 4) % 4 : 4 + e;
+      if (rank < best_rank) begin
+        best = e;
+        best_rank = rank;
+      end
+    end
+    return best;
+  endfunction
+
+  // With every head requesting in every cycle, the refused heads are all but the last winner. Some
+  // phase of the free-running counter must give the whole sequence.
+  function automatic void check_grant_rule(bit [ENGINES-1:0] engines, int winners [$], string what);
+    bit matched;
+    matched = 1'b0;
+    if (winners.size() < 8) begin
+      fail($sformatf("%s: only %0d cycles with every engine showing grants", what, winners.size()));
+      return;
+    end
+    for (int phase = 0; phase < 4 && !matched; phase++) begin
+      bit same;
+      same = 1'b1;
+      for (int t = 1; t < winners.size(); t++) begin
+        if (winners[t] != a1_winner(engines, winners[t - 1], (phase + t) % 4)) same = 1'b0;
+      end
+      matched = same;
+    end
+    if (!matched) begin
+      string text;
+      text = "";
+      for (int t = 0; t < winners.size() && t < 24; t++) text = {text, $sformatf(" %0d", winners[t])};
+      fail($sformatf("%s: bank 0 grant order does not follow the A1 rule for any counter phase:%s", what, text));
+    end
+  endfunction
+
+  task automatic grant_phase(int engines [$], string what, output int worst, output longint first,
+                             output int winners [$]);
+    bit [ENGINES-1:0] mask;
+    mask = '0;
+    foreach (engines[k]) mask[engines[k]] = 1'b1;
+    run_grant_picture(engines, what);
+    worst = grant_waits(mask, what);
+    grant_sequence(mask, first, winners, what);
+    $display("%s: longest wait %0d cycles from the first refusal, %0d cycles of full contention", what, worst,
+             winners.size());
+    if (worst > GRANT_WAIT_LIMIT) begin
+      fail($sformatf("%s: a head waited %0d cycles from its first refusal, the limit is %0d", what, worst,
+                     GRANT_WAIT_LIMIT));
+    end
+    if (grant_interval == 1) check_grant_rule(mask, winners, what);
+    else $display("%s: heads request every %0d cycles, grant order not checked", what, grant_interval);
+  endtask
+
+  task automatic test_grant();
+    int     worst;
+    int     engines [$];
+    longint first;
+    int     winners [$];
+    set_fast_environment();
+    max_cycles = cycle + 120_000;
+    grant_wait_max = 0;
+    if (session_enabled) wait_idle(20_000, "grant");
+    start_session(64, 32, 8'hD2, RESET_STALL_LIMIT);
+    wait_init("grant");
+
+    // One engine alone: how often its head can be granted.
+    engines = '{2};
+    run_grant_picture(engines, "grant: one engine");
+    if (grant_echo[2].size() < 2) begin
+      grant_interval = 1;
+    end else begin
+      grant_interval = int'(grant_echo[2][grant_echo[2].size() - 1] - grant_echo[2][0]) / (grant_echo[2].size() - 1);
+    end
+    $display("grant: one engine alone is granted every %0d cycles", grant_interval);
+
+    engines = '{0, 1, 2, 3};
+    grant_phase(engines, "grant: four engines", worst, first, winners);
+    if (worst > grant_wait_max) grant_wait_max = worst;
+    engines = '{1, 2, 3};
+    grant_phase(engines, "grant: three engines", worst, first, winners);
+    if (worst > grant_wait_max) grant_wait_max = worst;
+    $display("FIGURE grant_wait_max %0d", grant_wait_max);
+
+    // Two engines alternate.
+    engines = '{0, 3};
+    grant_phase(engines, "grant: two engines", worst, first, winners);
+    for (int t = 1; t < winners.size(); t++) begin
+      if (winners[t] == winners[t - 1]) begin
+        fail($sformatf("grant: two engines: engine %0d granted twice in a row at cycle %0d", winners[t], first + t));
+        break;
+      end
+    end
+
+    wait_stream_empty(60_000, "grant: end");
+    check_counts("grant: end");
+    finish_session("grant");
+  endtask
diff -ruN a/tb/a1_tests.svh b/tb/a1_tests.svh
--- a/tb/a1_tests.svh
+++ b/tb/a1_tests.svh
@@ -0,0 +1,10 @@
+  // REVISION A1
+  `include "a1_grant_tests.svh"
+
+  // A run names an A1 test with +test, or adds one after its own test with +then.
+  task automatic run_a1_test(string name);
+    case (name)
+      "grant": test_grant();
+      default: fail($sformatf("unknown test %s", name));
+    endcase
+  endtask
diff -ruN a/tb/mbr_tb.sv b/tb/mbr_tb.sv
--- a/tb/mbr_tb.sv
+++ b/tb/mbr_tb.sv
@@ -208,6 +208,17 @@
   int      records_seen = 0;
   int      beats_seen = 0;
 
+  // descriptors the reader may take for one entry
+  typedef struct {
+    int picture_seq;
+    int mb;
+    int engine;
+    int offset;
+    int length;
+  } entry_choice_t;
+
+  entry_choice_t entry_choices[$];
+
   // expectations of registers and counts
   int      expected_range = 0;
   int      expected_stale = 0;
@@ -263,6 +274,7 @@
   function automatic void clear_scoreboard();
     expected_stream.delete();
     expected_ar.delete();
+    entry_choices.delete();
     beat_index = 0;
     outstanding = 0;
     for (int id = 0; id < SLOTS; id++) busy_id[id] = 0;
@@ -355,6 +367,90 @@
     expected_ar = kept_bursts;
   endfunction
 
+  // ENTRY CHOICES
+  // Heads for one macroblock may be written in an order the bench cannot see. The first AR request of
+  // that entry shows which of the allowed descriptors the reader took, and the expected record and
+  // bursts follow it.
+  function automatic void allow_descriptor(int picture_seq, int mb, int engine, int offset, int length);
+    entry_choice_t choice;
+    choice.picture_seq = picture_seq;
+    choice.mb = mb;
+    choice.engine = engine;
+    choice.offset = offset;
+    choice.length = length;
+    entry_choices.push_back(choice);
+  endfunction
+
+  function automatic void follow_entry_choice();
+    entry_choice_t kept[$];
+    entry_choice_t choice;
+    burst_t        first;
+    burst_t        burst;
+    bit            listed;
+    bit            found;
+    int            beats;
+    int            first_beats;
+    first = expected_ar[0];
+    listed = 1'b0;
+    found = 1'b0;
+    foreach (entry_choices[k]) begin
+      if (entry_choices[k].picture_seq != first.picture_seq || entry_choices[k].mb != first.mb) begin
+        kept.push_back(entry_choices[k]);
+        continue;
+      end
+      listed = 1'b1;
+      beats = entry_choices[k].length + 1;
+      first_beats = PAGE_UNITS - entry_choices[k].offset % PAGE_UNITS;
+      if (first_beats > beats) first_beats = beats;
+      if (saved_araddr == beat_address(first.address[31:24], entry_choices[k].offset, 0) &&
+          int'(saved_arlen) == first_beats - 1) begin
+        choice = entry_choices[k];
+        found = 1'b1;
+      end
+    end
+    if (!listed) return;
+    entry_choices = kept;
+    if (!found) begin
+      fail($sformatf("AR for picture %0d mb %0d: %h length %0d matches none of its allowed descriptors",
+                     first.picture_seq, first.mb, saved_araddr, saved_arlen));
+      return;
+    end
+    $display("picture %0d mb %0d: the reader took the descriptor from engine %0d", first.picture_seq, first.mb,
+             choice.engine);
+
+    // replace the record and its bursts
+    beats = choice.length + 1;
+    foreach (expected_stream[k]) begin
+      if (expected_stream[k].serial == first.serial) begin
+        expected_stream[k].offset = choice.offset;
+        expected_stream[k].beats = beats;
+      end
+    end
+    while (expected_ar.size() != 0 && expected_ar[0].serial == first.serial) void'(expected_ar.pop_front());
+    burst = first;
+    first_beats = PAGE_UNITS - choice.offset % PAGE_UNITS;
+    if (first_beats < beats) begin
+      burst.part = 1;
+      burst.address = beat_address(first.address[31:24], choice.offset, first_beats);
+      burst.beats = beats - first_beats;
+      expected_ar.push_front(burst);
+    end else begin
+      first_beats = beats;
+    end
+    burst.part = 0;
+    burst.address = beat_address(first.address[31:24], choice.offset, 0);
+    burst.beats = first_beats;
+    expected_ar.push_front(burst);
+  endfunction
+
+  function automatic void check_entry_choices(string what);
+    foreach (entry_choices[k]) begin
+      fail($sformatf("%s: picture %0d mb %0d was never read", what, entry_choices[k].picture_seq,
+                     entry_choices[k].mb));
+    end
+    entry_choices.delete();
+  endfunction
+
   // OBSERVING ONE RISING EDGE
   function automatic void accept_descriptor(int engine);
     engine_item_t item;
@@ -402,6 +498,7 @@
       busy_id[saved_arid]++;
       return;
     end
+    if (expected_ar[0].part == 0) follow_entry_choice();
     burst = expected_ar.pop_front();
     if (saved_araddr != burst.address || int'(saved_arlen) != burst.beats - 1) begin
       fail($sformatf("AR for picture %0d mb %0d part %0d: expected address %h length %0d, seen %h length %0d",
@@ -1875,7 +1972,9 @@
     wait_stream_empty(100_000, "contention: lockstep pictures");
     check_counts("contention: lockstep pictures");
 
-    // Four heads for one macroblock in one cycle: engine 0 is written first and engine 3 last.
+    // Four heads for one macroblock in one cycle. Engine 0 is granted first because no head was refused
+    // before, and the grant counter orders the three refused heads, so the entry keeps the descriptor of
+    // engine 1, 2 or 3. Engines 1 and 2 then meet again for mb 21 in either order.
     picture = plain_picture(0, 1);
     picture.lost[10] = 1'b1;
     picture.lost[12] = 1'b1;
@@ -1896,6 +1995,10 @@
     push_item(3, picture.descriptor(12), picture.seq, 12, KIND_NORMAL);
     push_item(1, pack_descriptor(21, picture.seq % 16, 0, 1'b1, 24000, 3), picture.seq, 21, KIND_ERROR);
     push_item(2, picture.descriptor(21), picture.seq, 21, KIND_NORMAL);
+    for (int e = 1; e < 3; e++) allow_descriptor(picture.seq, 12, e, 23000 + 100 * e, e);
+    allow_descriptor(picture.seq, 12, 3, picture.offset_of[12], picture.length_of[12]);
+    allow_descriptor(picture.seq, 21, 1, 24000, 3);
+    allow_descriptor(picture.seq, 21, 2, picture.offset_of[21], picture.length_of[21]);
     wait_cycles(2);
     for (int e = 0; e < ENGINES; e++) engine_hold[e] = 1'b0;
     wait_cycles(40);
@@ -1906,6 +2009,7 @@
     wait_cycles(40);
     push_item(0, picture.descriptor(10), picture.seq, 10, KIND_NORMAL);
     barrier("contention: after same-macroblock heads");
+    check_entry_choices("contention: same-macroblock heads");
     check_counts("contention: same-macroblock heads");
 
     // Filing latency: one descriptor into an empty queue with its bank free, the reader waiting for it.
@@ -3413,9 +3517,12 @@
     check_counts("skip_resets: end");
   endtask
 
+  `include "a1_tests.svh"
+
   // MAIN
   initial begin
     int seed_value;
+    string then_name;
     if (!$value$plusargs("test=%s", test_name)) test_name = "random";
     if (!$value$plusargs("seed=%d", seed_value)) seed_value = 1;
     seed = 64'(seed_value);
@@ -3434,8 +3541,9 @@
       "sweep":       test_sweep();
       "skip_resets": test_skip_resets();
       "cases":       test_cases();
-      default:       fail($sformatf("unknown test %s", test_name));
+      default:       run_a1_test(test_name);
     endcase
+    if ($value$plusargs("then=%s", then_name)) run_a1_test(then_name);
     wait_cycles(4);
     $display("test %s: %0d records, %0d beats, %0d cycles", test_name, records_seen, beats_seen, cycle);
     finish_run();
