diff -ruN a/model/mbr_model.py b/model/mbr_model.py
--- a/model/mbr_model.py
+++ b/model/mbr_model.py
@@ -181,6 +181,7 @@
     slice_table: list = field(default_factory=lambda: [(0, False)] * SLOTS)
     read_slices: dict = field(default_factory=dict)
     records: list = field(default_factory=list)
+    axi_error: bool = False
     arbiter: GrantArbiter = None
 
     def __post_init__(self):
@@ -237,7 +238,13 @@
 
     def status(self):
         idle = self.state == "idle"
-        return int(idle) | (self.reader_picture & 0xF) << 4
+        return int(idle) | int(self.axi_error) << 3 | (self.reader_picture & 0xF) << 4
+
+    # AXI READ
+    # A1 records any R beat whose response is not OKAY until the core reset. A0 ignores the response.
+    def r_beat(self, response):
+        if self.revision == "A1" and response != 0:
+            self.axi_error = True
 
     # RESETS
     def core_reset(self):
@@ -252,6 +259,7 @@
         self.sweeping = False
         self.drop_range = 0
         self.drop_stale = 0
+        self.axi_error = False
         self.run()
 
     def register_reset(self):
diff -ruN a/rtl/fetch_sched.sv b/rtl/fetch_sched.sv
--- a/rtl/fetch_sched.sv
+++ b/rtl/fetch_sched.sv
@@ -23,7 +23,9 @@
   output logic         axi_rready,
   input  logic [127:0] axi_rdata,
   input  logic [2:0]   axi_rid,
+  input  logic [1:0]   axi_rresp,
   input  logic         axi_rlast,
+  output logic         axi_error,
 
   output logic         fill_write,
   output logic [8:0]   fill_row,
@@ -225,6 +227,16 @@
     end
   end
 
+  // RESPONSE STATUS
+  // Any beat whose response is not OKAY sets the bit until the core reset. The data is delivered as it came.
+  always_ff @(posedge clk or negedge core_rst_n) begin
+    if (!core_rst_n) begin
+      axi_error <= 1'b0;
+    end else if (beat_accept && axi_rresp != 2'b00) begin
+      axi_error <= 1'b1;
+    end
+  end
+
   // FILL
   assign head_count = beat_count[skid0_id];
   assign head_length = slot_tag[skid0_id][23:18];
diff -ruN a/rtl/mbr.sv b/rtl/mbr.sv
--- a/rtl/mbr.sv
+++ b/rtl/mbr.sv
@@ -107,6 +107,7 @@
   logic [3:0]  skip_picture;
   logic        status_idle;
   logic        status_stalled;
+  logic        axi_error;
   logic [3:0]  reader_picture;
   logic        drop_range_inc;
   logic        drop_stale_inc;
@@ -134,6 +135,7 @@
     .skip_picture      (skip_picture),
     .status_idle       (status_idle),
     .status_stalled    (status_stalled),
+    .axi_error         (axi_error),
     .reader_picture    (reader_picture),
     .drop_range_inc    (drop_range_inc),
     .drop_stale_inc    (drop_stale_inc)
@@ -396,7 +398,9 @@
     .axi_rready           (axi_rready),
     .axi_rdata            (axi_rdata),
     .axi_rid              (axi_rid),
+    .axi_rresp            (axi_rresp),
     .axi_rlast            (axi_rlast),
+    .axi_error            (axi_error),
     .fill_write           (fill_write),
     .fill_row             (fill_row),
     .fill_data            (fill_data),
diff -ruN a/rtl/mbr_regs.sv b/rtl/mbr_regs.sv
--- a/rtl/mbr_regs.sv
+++ b/rtl/mbr_regs.sv
@@ -25,6 +25,7 @@
 
   input  logic        status_idle,
   input  logic        status_stalled,
+  input  logic        axi_error,
   input  logic [3:0]  reader_picture,
   input  logic        drop_range_inc,
   input  logic        drop_stale_inc
@@ -70,8 +71,10 @@
 
   logic        idle_core;
   logic        stalled_core;
+  logic        axi_error_core;
   logic        idle_seen;
   logic        stalled_seen;
+  logic        axi_error_seen;
 
   logic [3:0]  picture_gray;
   logic [3:0]  picture_count;
@@ -134,6 +137,7 @@
         read_data[0] = idle_seen;
         read_data[1] = stalled_seen;
         read_data[2] = skip_pending;
+        read_data[3] = axi_error_seen;
         read_data[7:4] = picture_seen;
         refused = apb_pwrite;
       end
@@ -279,9 +283,11 @@
     if (!core_rst_n) begin
       idle_core <= 1'b1;
       stalled_core <= 1'b0;
+      axi_error_core <= 1'b0;
     end else begin
       idle_core <= status_idle;
       stalled_core <= status_stalled;
+      axi_error_core <= axi_error;
     end
   end
 
@@ -302,6 +308,15 @@
     .q(stalled_seen)
   );
 
+  // The error bit comes from the AXI R port at the far corner. Registering it here keeps that route a
+  // clk path and the crossing short.
+  sync_2ff u_axi_error_sync (
+    .clk(pclk),
+    .rst_n(core_reset_seen_n),
+    .d(axi_error_core),
+    .q(axi_error_seen)
+  );
+
   // GRAY COUNTS
   // Each Gray word moves by at most one step a clk cycle. The picture copy
   // steps towards reader_picture, so a restart at 0 also moves one bit at a
diff -ruN a/tb/a1_status_tests.svh b/tb/a1_status_tests.svh
--- a/tb/a1_status_tests.svh
+++ b/tb/a1_status_tests.svh
@@ -0,0 +1,339 @@
+  // A1 AXI ERROR STATUS
+  // STATUS.AXI_ERROR is set by an R beat whose response is not OKAY and cleared by the core reset. A
+  // read started two core cycles and three register cycles after the beat must show it: the beat
+  // sets the core bit through the R register, and the bit crosses a two-flop synchronizer. A read
+  // started one core cycle and three register cycles after the core reset is asserted must show it
+  // clear. Reads in between may show either.
+  realtime axi_error_first = -1.0;
+  realtime axi_error_stale_until = 0.0;
+  realtime presetn_release_time = 0.0;
+  realtime axi_error_seen_lag = -1.0;
+  int      axi_error_beats = 0;
+  int      axi_error_required_one = 0;
+  int      axi_error_required_zero = 0;
+  bit      axi_error_sample = 1'b0;
+  event    axi_error_event;
+
+  function automatic realtime axi_error_set_lag();
+    return 2.0 * period_ns + 3.0 * pclk_period_ns;
+  endfunction
+
+  function automatic realtime axi_error_clear_lag();
+    return period_ns + 3.0 * pclk_period_ns;
+  endfunction
+
+  // non-OKAY beats taken at each rising edge outside the core reset
+  always begin
+    @(negedge clk);
+    if (!edge_in_reset && rst_n && axi_error_sample) begin
+      axi_error_beats++;
+      if (axi_error_first < 0.0) axi_error_first = $realtime - period_ns / 2.0;
+      -> axi_error_event;
+    end
+    #(period_ns * 0.2);
+    axi_error_sample = axi_rvalid && axi_rready && axi_rresp != 2'b00;
+  end
+
+  always @(negedge rst_n) begin
+    if (axi_error_first >= 0.0) axi_error_stale_until = $realtime + axi_error_clear_lag();
+    axi_error_first = -1.0;
+  end
+
+  // The register side may restart its synchronizers with presetn, so the bit is judged three
+  // register cycles after apb_pready returns.
+  always @(posedge presetn) presetn_release_time = $realtime;
+
+  function automatic void check_axi_error(bit value, realtime started);
+    bit must_one;
+    bit must_zero;
+    must_one = axi_error_first >= 0.0 && started >= axi_error_first + axi_error_set_lag() && rst_n && presetn &&
+               started >= presetn_release_time + 6.0 * pclk_period_ns;
+    must_zero = axi_error_first < 0.0 && started >= axi_error_stale_until;
+    if (must_one) axi_error_required_one++;
+    if (must_zero) axi_error_required_zero++;
+    if (must_one && !value) begin
+      fail($sformatf("STATUS.AXI_ERROR reads 0 in a read started %0.1f ns after a non-OKAY beat",
+                     started - axi_error_first));
+    end
+    if (must_zero && value) begin
+      if (axi_error_stale_until > 0.0) fail("STATUS.AXI_ERROR reads 1 after the core reset with only OKAY beats since");
+      else fail("STATUS.AXI_ERROR reads 1 with only OKAY beats since the start");
+    end
+    if (value && axi_error_first >= 0.0 && axi_error_seen_lag < 0.0) axi_error_seen_lag = started - axi_error_first;
+  endfunction
+
+  // STATUS READ BACK TO BACK
+  bit status_poll_active = 1'b0;
+  bit status_poll_running = 1'b0;
+
+  task automatic poll_status();
+    bit idle;
+    bit stalled;
+    bit pending;
+    int picture;
+    status_poll_running = 1'b1;
+    while (status_poll_active) read_status(idle, stalled, pending, picture);
+    status_poll_running = 1'b0;
+  endtask
+
+  task automatic start_status_polling();
+    status_poll_active = 1'b1;
+    fork
+      poll_status();
+    join_none
+    wait_cycles(1);
+  endtask
+
+  task automatic stop_status_polling();
+    status_poll_active = 1'b0;
+    while (status_poll_running) @(cycle_event);
+  endtask
+
+  task automatic read_axi_error(output bit value);
+    bit [31:0] data;
+    realtime   started;
+    started = $realtime;
+    apb_read(ADDRESS_STATUS, data);
+    check_axi_error(data[3], started);
+    value = data[3];
+  endtask
+
+  // A read whose value the rule above decides.
+  task automatic expect_axi_error(bit expected, string what);
+    bit value;
+    int required;
+    required = expected ? axi_error_required_one : axi_error_required_zero;
+    read_axi_error(value);
+    if ((expected ? axi_error_required_one : axi_error_required_zero) == required) begin
+      fail($sformatf("%s: STATUS read too early to judge AXI_ERROR", what));
+    end
+  endtask
+
+  // TEST: A1 AXI ERROR STATUS
+  bit reset_on_error_armed = 1'b0;
+
+  task automatic reset_on_error();
+    @(axi_error_event);
+    if (!reset_on_error_armed) return;
+    #(period_ns * 0.2);
+    rst_n = 1'b0;
+    core_reset_epoch++;
+    core_reset_assert_cycle = cycle;
+    clear_engines();
+    clear_scoreboard();
+    expected_range = 0;
+    expected_stale = 0;
+    accepted_range = 0;
+    accepted_stale = 0;
+    ready_earliest = 64'h7FFF_FFFF_FFFF_FFFF;
+    ready_rise_cycle = -1;
+  endtask
+
+  localparam bit [1:0] RESPONSE_SLVERR = 2'b10;
+  localparam bit [1:0] RESPONSE_DECERR = 2'b11;
+
+  localparam int BEAT_MIDDLE = 0;
+  localparam int BEAT_LAST = 1;
+  localparam int BEAT_FIRST_BURST_LAST = 2;
+
+  // Records of eight beats. The chosen macroblock's record lies apart from the others, so that no
+  // other beat has the address of the one that answers with an error.
+  function automatic Picture error_picture(int mb, int where, bit [1:0] response, int place);
+    Picture picture;
+    int     beat;
+    picture = make_picture(profile_fixed(2, 6, 7));
+    picture.offset_of[mb] = 20'h8_0000 + PAGE_UNITS * place + (where == BEAT_FIRST_BURST_LAST ? PAGE_UNITS - 3 : 16);
+    case (where)
+      BEAT_MIDDLE: beat = 3;
+      BEAT_LAST:   beat = 7;
+      default:     beat = 2;
+    endcase
+    u_memory.response_at[beat_address(session_base, picture.offset_of[mb], beat)] = response;
+    return picture;
+  endfunction
+
+  task automatic clear_by_core_reset(string what);
+    pulse_core_reset(4.0 * period_ns);
+    wait_pclk(4);
+    expect_axi_error(1'b0, what);
+    wait_init(what);
+  endtask
+
+  task automatic error_beat_case(bit [1:0] response, int where, int place, string what);
+    Picture picture;
+    clear_by_core_reset(what);
+    u_memory.response_at.delete();
+    picture = error_picture(rng.range(3, 28), where, response, place);
+    axi_error_beats = 0;
+    axi_error_seen_lag = -1.0;
+    queue_picture(picture);
+    start_status_polling();
+    wait_stream_empty(20_000, what);
+    wait_pclk(12);
+    stop_status_polling();
+    if (axi_error_beats != 1) fail($sformatf("%s: %0d non-OKAY beats taken, the bench gave one", what, axi_error_beats));
+    if (axi_error_seen_lag < 0.0) fail($sformatf("%s: no STATUS read showed AXI_ERROR", what));
+    $display("%s: the first read showing AXI_ERROR started %0.1f ns after the beat, every read from %0.1f ns on must",
+             what, axi_error_seen_lag, axi_error_set_lag());
+    expect_axi_error(1'b1, what);
+    u_memory.response_at.delete();
+  endtask
+
+  task automatic test_axi_error();
+    Picture picture;
+    bit     value;
+    int     required;
+    string  response_names [2];
+    string  beat_names [3];
+    response_names = '{"SLVERR", "DECERR"};
+    beat_names = '{"a middle beat", "the last beat", "the last beat of the first burst of a split record"};
+    set_fast_environment();
+    junk_percent = 20;
+    axi_interleave = 1'b1;
+    max_cycles = cycle + 80_000;
+    u_memory.response_at.delete();
+    if (session_enabled) wait_idle(20_000, "axi_error");
+
+    // Both resets first, so that no earlier test leaves the bit set.
+    fork
+      pulse_core_reset(4.0 * pclk_period_ns);
+      pulse_register_reset(4.0 * pclk_period_ns);
+    join
+    engines_on = 1'b0;
+    wait_pclk(6);
+    expect_axi_error(1'b0, "axi_error: after both resets at the start");
+    axi_error_beats = 0;
+
+    // OKAY beats only: the bit stays clear in every read.
+    start_session(8, 4, 8'hB1, RESET_STALL_LIMIT);
+    required = axi_error_required_zero;
+    start_status_polling();
+    wait_init("axi_error: OKAY only");
+    for (int k = 0; k < 3; k++) queue_picture(make_picture(profile_fixed(2, 6, 7)));
+    wait_stream_empty(20_000, "axi_error: OKAY only");
+    stop_status_polling();
+    if (axi_error_beats != 0) fail("axi_error: the memory gave non-OKAY beats in the OKAY run");
+    if (axi_error_required_zero - required < 20) fail("axi_error: too few STATUS reads in the OKAY run");
+
+    // Each error response on a middle beat, on the last beat of a record and on the last beat of the
+    // first burst of a split record, each from a clear bit.
+    for (int r = 0; r < 2; r++) begin
+      for (int where = BEAT_MIDDLE; where <= BEAT_FIRST_BURST_LAST; where++) begin
+        error_beat_case(r == 0 ? RESPONSE_SLVERR : RESPONSE_DECERR, where, 3 * r + where,
+                        $sformatf("axi_error: %s on %s", response_names[r], beat_names[where]));
+      end
+    end
+
+    // Core reset alone in mid-traffic clears the bit, also in reset, and OKAY traffic after it leaves
+    // the bit clear.
+    recon_mode = 2;
+    recon_percent = 80;
+    clear_by_core_reset("axi_error: core reset in mid-traffic");
+    picture = error_picture(2, BEAT_MIDDLE, RESPONSE_SLVERR, 8);
+    queue_picture(picture);
+    start_traffic(2);
+    start_status_polling();
+    wait_records(12);
+    stop_status_polling();
+    expect_axi_error(1'b1, "axi_error: before the core reset");
+    assert_core_reset();
+    wait_pclk(4);
+    expect_axi_error(1'b0, "axi_error: in the core reset");
+    release_core_reset();
+    u_memory.response_at.delete();
+    start_traffic(2);
+    start_status_polling();
+    wait_init("axi_error: after the core reset");
+    barrier("axi_error: after the core reset");
+    stop_status_polling();
+    expect_axi_error(1'b0, "axi_error: OKAY traffic after the core reset");
+
+    // A non-OKAY beat just before a core reset leaves nothing behind. The reset is asserted in the
+    // cycle after the beat, before the next rising edge.
+    release_holds();
+    picture = error_picture(1, BEAT_LAST, RESPONSE_DECERR, 9);
+    queue_picture(picture);
+    start_traffic(1);
+    axi_error_beats = 0;
+    reset_on_error_armed = 1'b1;
+    fork
+      reset_on_error();
+    join_none
+    begin
+      longint start;
+      start = cycle;
+      while (rst_n && cycle - start < 20_000) @(cycle_event);
+    end
+    reset_on_error_armed = 1'b0;
+    if (axi_error_beats == 0) fail("axi_error: the error beat before the core reset never came");
+    #(4.0 * period_ns);
+    release_core_reset();
+    wait_pclk(4);
+    expect_axi_error(1'b0, "axi_error: error beat just before the core reset");
+    u_memory.response_at.delete();
+    start_traffic(2);
+    wait_init("axi_error: after the second core reset");
+    barrier("axi_error: after the second core reset");
+    expect_axi_error(1'b0, "axi_error: OKAY traffic after the second core reset");
+
+    // Register reset alone in mid-traffic keeps the bit. The core finishes its picture and goes idle,
+    // and a new enable does not clear the bit either.
+    release_holds();
+    picture = error_picture(1, BEAT_MIDDLE, RESPONSE_SLVERR, 10);
+    queue_picture(picture);
+    start_traffic(3);
+    start_status_polling();
+    wait_records(10);
+    stop_status_polling();
+    expect_axi_error(1'b1, "axi_error: before the register reset");
+    pulse_register_reset(4.0 * pclk_period_ns);
+    read_axi_error(value);
+    $display("axi_error: first STATUS read after the register reset shows AXI_ERROR %0b", value);
+    wait_pclk(6);
+    expect_axi_error(1'b1, "axi_error: after the register reset");
+    release_holds();
+    wait_idle_at_boundary(60_000, "axi_error: register reset");
+    expect_axi_error(1'b1, "axi_error: idle after the register reset");
+    u_memory.response_at.delete();
+    start_session(8, 4, 8'hB2, RESET_STALL_LIMIT);
+    wait_init("axi_error: enable after the register reset");
+    expect_axi_error(1'b1, "axi_error: enabled again after the register reset");
+
+    // An error beat while the register reset is held sets the bit all the same.
+    clear_by_core_reset("axi_error: error during the register reset");
+    picture = error_picture(20, BEAT_MIDDLE, RESPONSE_DECERR, 11);
+    queue_picture(picture);
+    hold_macroblock(picture, 20);
+    barrier("axi_error: error during the register reset");
+    assert_register_reset();
+    wait_pclk(2);
+    release_holds();
+    axi_error_beats = 0;
+    begin
+      longint start;
+      start = cycle;
+      while (axi_error_beats == 0 && cycle - start < 5000) @(cycle_event);
+    end
+    if (axi_error_beats == 0) fail("axi_error: the error beat during the register reset never came");
+    wait_pclk(2);
+    release_register_reset();
+    read_axi_error(value);
+    $display("axi_error: first STATUS read after a register reset with an error beat inside it shows AXI_ERROR %0b",
+             value);
+    wait_pclk(6);
+    expect_axi_error(1'b1, "axi_error: error beat during the register reset");
+    wait_idle_at_boundary(60_000, "axi_error: error during the register reset");
+    expect_axi_error(1'b1, "axi_error: idle after an error during the register reset");
+    u_memory.response_at.delete();
+
+    // Both resets clear the bit.
+    session_enabled = 1'b0;
+    fork
+      pulse_core_reset(4.0 * pclk_period_ns);
+      pulse_register_reset(4.0 * pclk_period_ns);
+    join
+    engines_on = 1'b0;
+    wait_pclk(6);
+    expect_axi_error(1'b0, "axi_error: after both resets");
+    check_register_reset_values("axi_error: after both resets");
+  endtask
diff -ruN a/tb/a1_tests.svh b/tb/a1_tests.svh
--- a/tb/a1_tests.svh
+++ b/tb/a1_tests.svh
@@ -1,10 +1,12 @@
   // REVISION A1
   `include "a1_grant_tests.svh"
+  `include "a1_status_tests.svh"
 
   // A run names an A1 test with +test, or adds one after its own test with +then.
   task automatic run_a1_test(string name);
     case (name)
-      "grant": test_grant();
+      "grant":     test_grant();
+      "axi_error": test_axi_error();
       default: fail($sformatf("unknown test %s", name));
     endcase
   endtask
diff -ruN a/tb/axi_read_slave.sv b/tb/axi_read_slave.sv
--- a/tb/axi_read_slave.sv
+++ b/tb/axi_read_slave.sv
@@ -47,6 +47,9 @@
   bit             saved_rready = 1'b0;
   bit             edge_in_reset = 1'b1;
 
+  // Beats at these byte addresses answer with the given response instead of OKAY.
+  bit [1:0]       response_at [bit [31:0]];
+
   initial begin
     arready = 1'b0;
     rvalid = 1'b0;
@@ -124,12 +127,15 @@
         id = -1;
         if (random_source.chance(rvalid_percent)) id = pick_id();
         if (id >= 0) begin
+          bit [31:0] address;
+          address = pending[id][0].address + 32'(16 * beat_index[id]);
           current_id = id;
           rvalid = 1'b1;
           rid = 3'(id);
-          rdata = record_word(pending[id][0].address + 32'(16 * beat_index[id]));
+          rdata = record_word(address);
           rlast = beat_index[id] == pending[id][0].beats - 1;
           rresp = error_responses ? 2'(random_source.range(0, 3)) : 2'b00;
+          if (response_at.exists(address)) rresp = response_at[address];
         end else begin
           rvalid = 1'b0;
           rid = 3'(random_source.next());
diff -ruN a/tb/mbr_tb.sv b/tb/mbr_tb.sv
--- a/tb/mbr_tb.sv
+++ b/tb/mbr_tb.sv
@@ -951,8 +951,11 @@
 
   task automatic read_status(output bit idle, output bit stalled, output bit skip_pending, output int picture);
     bit [31:0] data;
+    realtime   started;
+    started = $realtime;
     apb_read(ADDRESS_STATUS, data);
-    if (data[31:8] != 24'd0 || data[3]) fail($sformatf("STATUS %h has reserved bits set", data));
+    if (data[31:8] != 24'd0) fail($sformatf("STATUS %h has reserved bits set", data));
+    check_axi_error(data[3], started);
     idle = data[0];
     stalled = data[1];
     skip_pending = data[2];
