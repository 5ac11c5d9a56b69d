--- a/tb/kyllini_sde_tb.sv
+++ b/tb/kyllini_sde_tb.sv
@@ -33,6 +33,14 @@
   localparam int FLAG_PIX = 0;
   localparam int FLAG_LUM = 1;
   localparam int FLAG_BASE = 2;
+  localparam int FLAG_STALL = 3;
+  localparam int FLAGS = 4;
+
+  localparam int REVISION = 1;
+
+  // A stall that just misses a status transfer waits for the next one and reaches STATUS up to about 120
+  // cycles after its edge.
+  localparam int STALL_BOUND_CYCLES = 140;
 
   localparam int SOURCE_STEADY = 0;
   localparam int SOURCE_GAPS = 1;
@@ -41,6 +49,7 @@
   localparam int SINK_HOLD = 0;
   localparam int SINK_READY = 1;
   localparam int SINK_RANDOM = 2;
+  localparam int SINK_PULSE = 3;
 
   localparam int OUTCOME_EXACT = 1;
   localparam int OUTCOME_INVALID = 2;
@@ -151,6 +160,7 @@
   real pclk_rise_ns = 0.0;
   int clk_edges = 0;
   int pclk_edges = 0;
+  bit clk_rst_n = 1'b0;
 
   initial begin
     real high_ns;
@@ -184,6 +194,7 @@
   always @(posedge clk) begin
     clk_edges = clk_edges + 1;
     clk_rise_ns = $realtime;
+    clk_rst_n = rst_n;
   end
 
   always @(posedge pclk) begin
@@ -293,6 +304,15 @@
   logic [34:0] dep_payload_sample = '0;
   int sink_stall = 0;
 
+  // depth beats held at an edge by the sink, and single stalls asked for by a run
+  int stall_request = 0;
+  int stall_edges = 0;
+  int stall_mark = 0;
+  real stall_mark_ns = 0.0;
+  real stall_last_ns = 0.0;
+  int stall_seen = 0;
+  int stall_worst = -1;
+
   // port counters
   int pix_taken = 0;
   int lum_taken = 0;
@@ -383,10 +403,10 @@
   int waiting_slack = -1;
 
   // status flags: event times and the windows that the crossing allows
-  real flag_last_ns [0:2];
-  real flag_solid_ns [0:2];
-  real flag_upper_ns [0:2];
-  real flag_lower_ns [0:2];
+  real flag_last_ns [0:FLAGS-1];
+  real flag_solid_ns [0:FLAGS-1];
+  real flag_upper_ns [0:FLAGS-1];
+  real flag_lower_ns [0:FLAGS-1];
 
   // apb master
   bit apb_busy = 1'b0;
@@ -400,7 +420,7 @@
     end
     for (int t = 0; t < TILE_LIMIT; t++)
       pix_end_edge[t] = -1;
-    for (int b = 0; b < 3; b++) begin
+    for (int b = 0; b < FLAGS; b++) begin
       flag_last_ns[b] = -1.0e9;
       flag_solid_ns[b] = -1.0;
       flag_upper_ns[b] = -1.0e9;
@@ -415,8 +435,8 @@
       flag_solid_ns[flag] = $realtime;
   endfunction
 
-  function automatic void flags_cleared(logic [2:0] mask, real when_ns);
-    for (int b = 0; b < 3; b++) begin
+  function automatic void flags_cleared(logic [FLAGS-1:0] mask, real when_ns);
+    for (int b = 0; b < FLAGS; b++) begin
       if (mask[b]) begin
         flag_upper_ns[b] = when_ns - SETTLE_NS;
         flag_lower_ns[b] = when_ns;
@@ -426,7 +446,7 @@
   endfunction
 
   function automatic void flags_lost(real when_ns);
-    for (int b = 0; b < 3; b++) begin
+    for (int b = 0; b < FLAGS; b++) begin
       flag_lower_ns[b] = when_ns;
       flag_solid_ns[b] = -1.0;
     end
@@ -435,9 +455,9 @@
   function automatic void check_status(logic [31:0] value, real when_ns);
     bit allowed;
     bit required;
-    if (value[31:3] != 0)
-      fail($sformatf("STATUS reads 0x%08x, bits 31:3 set", value));
-    for (int b = 0; b < 3; b++) begin
+    if (value[31:FLAGS] != 0)
+      fail($sformatf("STATUS reads 0x%08x, bits 31:%0d set", value, FLAGS));
+    for (int b = 0; b < FLAGS; b++) begin
       allowed = flag_last_ns[b] > flag_upper_ns[b];
       required = flag_solid_ns[b] >= 0.0 && flag_solid_ns[b] < when_ns - SETTLE_NS;
       if (value[b] && !allowed)
@@ -447,6 +467,10 @@
     end
   endfunction
 
+  function automatic logic [31:0] info_value();
+    return 32'(REVISION) << 8 | 32'(candidates);
+  endfunction
+
   // loading
   function automatic bit file_exists(string path);
     int fd;
@@ -1174,6 +1198,11 @@
           dep_ready_offer = random_range(STREAM_SINK, 0, 3) != 0;
         end
       end
+      SINK_PULSE: begin
+        dep_ready_offer = !(stall_request > 0 && dep_valid_sample);
+        if (!dep_ready_offer)
+          stall_request--;
+      end
       default: dep_ready_offer = 1'b0;
     endcase
     dep_tready = dep_ready_offer;
@@ -1203,6 +1232,13 @@
       flow_waited = 1'b1;
     end
     dep_transfer = dep_valid_sample && dep_ready_offer;
+    if (dep_valid_sample && !dep_ready_offer && clk_rst_n) begin
+      if (stall_edges == stall_mark)
+        stall_mark_ns = clk_rise_ns;
+      stall_edges++;
+      stall_last_ns = clk_rise_ns;
+      flag_event(FLAG_STALL);
+    end
     if (pix_transfer)
       pixel_taken(pix_offer_index);
     if (lum_transfer)
@@ -1314,7 +1350,7 @@
     presetn = 1'b0;
     apb_hold_from = pclk_edges + 1;
     apb_hold_to = 32'h3FFF_FFFF;
-    for (int b = 0; b < 3; b++)
+    for (int b = 0; b < FLAGS; b++)
       flag_upper_ns[b] = $realtime - SETTLE_NS;
   endtask
 
@@ -1418,7 +1454,7 @@
     if (error !== expect_error)
       fail($sformatf("write of 0x%08x to 0x%03x: pslverr %b, expected %b", data, address, error, expect_error));
     if (address == ADDR_STATUS && !error)
-      flags_cleared(data[2:0], apb_done_ns);
+      flags_cleared(data[FLAGS-1:0], apb_done_ns);
   endtask
 
   task automatic register_read(logic [11:0] address, output logic [31:0] data, input logic expect_error);
@@ -1471,7 +1507,7 @@
     repeat (4) @(negedge pclk);
     register_read(ADDR_INFO, info, 1'b0);
     candidates = int'(info[4:0]);
-    if (info[31:5] != 0 || candidates < 12 || candidates > 16)
+    if (info[31:12] != 0 || info[11:8] != REVISION || info[7:5] != 0 || candidates < 12 || candidates > 16)
       fail($sformatf("INFO reads 0x%08x", info));
   endtask
 
@@ -1605,17 +1641,18 @@
   bit sweep_running = 1'b0;
   bit sweep_zero = 1'b0;
   bit disturbance_done = 1'b0;
+  real poller_ns = 2000.0;
 
   // status poller: reads STATUS at intervals and clears what it finds
 
   task automatic status_poller();
     logic [31:0] data;
     while (poller_on) begin
-      #(2000.0);
+      #(poller_ns);
       if (!poller_on)
         break;
       register_read(ADDR_STATUS, data, 1'b0);
-      if (data[2:0] != 0)
+      if (data[FLAGS-1:0] != 0)
         register_write(ADDR_STATUS, data, 1'b0);
     end
   endtask
@@ -1688,12 +1725,24 @@
   endtask
 
   task automatic test_core_reset();
+    bit kept;
+    int kept_count;
+
     sink_mode = SINK_READY;
     disturbance_done = 1'b0;
     fork
       begin
         for (int i = 0; i < reset_plan.len(); i++)
           core_reset_at_guide_beat(6000, reset_plan[i] == "r");
+
+        // DEPTH_STALL across core resets
+        stall_through_core_reset();
+        kept_count = 0;
+        for (int trial = 0; trial < 2; trial++) begin
+          stall_across_core_reset(trial, kept);
+          kept_count += kept;
+        end
+        $display("%s: a stall just before a core reset kept in %0d of 2 trials", test_name, kept_count);
         disturbance_done = 1'b1;
       end
     join_none
@@ -1702,6 +1751,7 @@
       @(negedge clk);
     wait_traffic_done();
     final_checks(1'b0);
+    report_stalls();
   endtask
 
   task automatic test_apb_reset();
@@ -1752,7 +1802,10 @@
         register_read(ADDR_TILES, data, 1'b0);
         if (data > releases)
           fail($sformatf("TILES reads %0d after presetn, only %0d released", data, releases));
-        expect_read(ADDR_INFO, 32'(candidates), 1'b0);
+        expect_read(ADDR_INFO, info_value(), 1'b0);
+
+        // DEPTH_STALL across presetn
+        stall_across_apb_reset();
         disturbance_done = 1'b1;
       end
     join_none
@@ -1760,6 +1813,7 @@
     while (!disturbance_done)
       @(negedge clk);
     final_checks(1'b1);
+    report_stalls();
   endtask
 
   // iterations of the first table that the vectors answer in full
@@ -1905,7 +1959,8 @@
     expect_read(ADDR_CTRL, 32'd8, 1'b0);
     expect_read(ADDR_STATUS, 32'd0, 1'b0);
     expect_read(ADDR_TILES, 32'd0, 1'b0);
-    expect_read(ADDR_INFO, 32'(candidates), 1'b0);
+    expect_read(ADDR_INFO, info_value(), 1'b0);
+    expect_read(ADDR_INFO | 12'h3, info_value(), 1'b0);
     for (int i = 0; i < 8; i++)
       expect_read(unmapped[i], 32'h0, 1'b1);
 
@@ -1928,12 +1983,13 @@
     // read-only and unmapped writes change nothing
     register_write(ADDR_TILES, 32'hFFFF_FFFF, 1'b1);
     register_write(ADDR_INFO, 32'hFFFF_FFFF, 1'b1);
+    register_write(ADDR_INFO, 32'h0, 1'b1);
     for (int i = 0; i < 8; i++)
       register_write(unmapped[i], random_next(STREAM_TEST), 1'b1);
     expect_read(ADDR_CTRL, 32'd8, 1'b0);
     expect_read(ADDR_STATUS, 32'd0, 1'b0);
     expect_read(ADDR_TILES, 32'd0, 1'b0);
-    expect_read(ADDR_INFO, 32'(candidates), 1'b0);
+    expect_read(ADDR_INFO, info_value(), 1'b0);
 
     write_iterations(1);
     traffic_expected = 1'b1;
@@ -1959,6 +2015,7 @@
     lum_limit = lum_total;
     while (dep_taken < start_count + 1)
       @(negedge clk);
+    expect_read(ADDR_INFO, info_value(), 1'b0);
     #(SETTLE_NS);
     expect_read(ADDR_STATUS, 32'h3, 1'b0);
     expect_read(ADDR_TILES, 32'h1, 1'b0);
@@ -2007,7 +2064,7 @@
     if (data != 0 && data != 2)
       fail($sformatf("TILES after presetn reads %0d", data));
     poll_register(ADDR_TILES, 32'hFFFF_FFFF, 32'h2, 5000.0, "TILES restored after presetn");
-    expect_read(ADDR_INFO, 32'(candidates), 1'b0);
+    expect_read(ADDR_INFO, info_value(), 1'b0);
 
     // rst_n alone: the count restarts, CTRL and STATUS stay
     write_iterations(3);
@@ -2016,12 +2073,388 @@
     poll_register(ADDR_STATUS, 32'h7, 32'h1, 5000.0, "PIX_FRAMING before a core reset");
     #(real'(random_range(STREAM_TEST, 0, 9999)) / 1000.0);
     pulse_core_reset(real'(random_range(STREAM_TEST, 2, 10)) * period_ns, 1'b0);
+    apb_access(1'b0, ADDR_INFO, 32'h0, 1'b1, 0, data, error);
+    if (data !== info_value() || error !== 1'b0)
+      fail($sformatf("INFO reads 0x%08x pslverr %b in the first cycle after rst_n", data, error));
     poll_register(ADDR_TILES, 32'hFFFF_FFFF, 32'h0, 5000.0, "TILES after a core reset");
     expect_read(ADDR_CTRL, 32'd3, 1'b0);
     expect_read(ADDR_STATUS, 32'h1, 1'b0);
     traffic_expected = 1'b0;
   endtask
 
+  // depth stalls
+
+  // one pclk period more than the crossing needs, for the edge at which a read samples STATUS
+  function automatic real stall_bound_ns();
+    return real'(STALL_BOUND_CYCLES) * period_ns + PCLK_NS;
+  endfunction
+
+  task automatic wait_depth(int count);
+    int waited;
+    waited = 0;
+    while (dep_taken < count && waited < QUIET_CYCLES) begin
+      @(negedge clk);
+      waited++;
+    end
+    if (dep_taken < count)
+      fail_now($sformatf("%0d depth beats, waited for %0d", dep_taken, count));
+  endtask
+
+  task automatic settle_stalls();
+    while ($realtime < stall_last_ns + stall_bound_ns())
+      @(negedge clk);
+  endtask
+
+  task automatic status_now(output logic [31:0] data);
+    logic error;
+    apb_access(1'b0, ADDR_STATUS, 32'h0, 1'b1, 0, data, error);
+    if (error !== 1'b0)
+      fail("STATUS read gives pslverr");
+    check_status(data, apb_done_ns - PCLK_NS);
+  endtask
+
+  task automatic expect_stall(logic expected, string what);
+    logic [31:0] data;
+    status_now(data);
+    if (data[FLAG_STALL] !== expected)
+      fail($sformatf("%s: DEPTH_STALL %b, expected %b (STATUS 0x%08x)", what, data[FLAG_STALL], expected, data));
+  endtask
+
+  // reads STATUS back to back; a read that samples it later than the bound after from_ns must show DEPTH_STALL
+  task automatic await_stall(real from_ns, string what);
+    logic [31:0] data;
+    real after_ns;
+    forever begin
+      status_now(data);
+      after_ns = apb_done_ns - PCLK_NS - from_ns;
+      if (data[FLAG_STALL]) begin
+        stall_seen++;
+        if ($rtoi(after_ns / period_ns) > stall_worst)
+          stall_worst = $rtoi(after_ns / period_ns);
+        return;
+      end
+      if (after_ns > stall_bound_ns()) begin
+        fail($sformatf("%s: DEPTH_STALL clear %0d cycles after the stall edge (STATUS 0x%08x)", what,
+                       $rtoi(after_ns / period_ns), data));
+        return;
+      end
+    end
+  endtask
+
+  // the sink holds the next depth beats for edges cycles; first_ns is the first held edge
+  task automatic stall_depth(int edges, output real first_ns);
+    int waited;
+    sink_mode = SINK_PULSE;
+    stall_mark = stall_edges;
+    stall_request = edges;
+    waited = 0;
+    while (stall_request > 0 && waited < QUIET_CYCLES) begin
+      @(negedge clk);
+      waited++;
+    end
+    repeat (2) @(negedge clk);
+    if (stall_edges != stall_mark + edges)
+      fail_now($sformatf("sink held %0d edges, asked for %0d", stall_edges - stall_mark, edges));
+    first_ns = stall_mark_ns;
+  endtask
+
+  task automatic hold_sink(output real first_ns);
+    int waited;
+    stall_mark = stall_edges;
+    sink_mode = SINK_HOLD;
+    waited = 0;
+    while (stall_edges == stall_mark && waited < QUIET_CYCLES) begin
+      @(negedge clk);
+      waited++;
+    end
+    if (stall_edges == stall_mark)
+      fail_now("no depth beat to hold");
+    first_ns = stall_mark_ns;
+  endtask
+
+  // presetn with the bus held, then an access in the first cycle after it
+  task automatic apb_reset_pulse(logic [11:0] address, output logic [31:0] data, output real rise_ns);
+    logic error;
+    while (apb_busy)
+      @(negedge pclk);
+    apb_busy = 1'b1;
+    @(negedge pclk);
+    #(real'(random_range(STREAM_TEST, 500, 4000)) / 1000.0);
+    apb_reset_fall();
+    repeat (random_range(STREAM_TEST, 2, 6)) @(negedge pclk);
+    #(real'(random_range(STREAM_TEST, 500, 4000)) / 1000.0);
+    apb_reset_rise();
+    rise_ns = $realtime;
+    apb_busy = 1'b0;
+    apb_access(1'b0, address, 32'h0, 1'b1, 8, data, error);
+    if (error !== 1'b0)
+      fail($sformatf("read of 0x%03x in the first cycle after presetn gives pslverr", address));
+    if (address == ADDR_STATUS)
+      check_status(data, apb_done_ns - PCLK_NS);
+  endtask
+
+  function automatic void report_stalls();
+    $display("%s: %0d stall edges, %0d seen in STATUS, the last seen at most %0d cycles after its edge, bound %0d",
+             test_name, stall_edges, stall_seen, stall_worst, $rtoi(stall_bound_ns() / period_ns));
+  endfunction
+
+  // A clear of DEPTH_STALL followed at once by a read shows the bit only if its set landed at the edge of the
+  // clear, so such reads count the meetings. Single stalls with clears at swept delays come first, then a held
+  // stall whose transfers each carry a set, met by clears a few pclk cycles apart.
+  task automatic meet_sweep(int trials, int clears);
+    logic [31:0] data;
+    logic error;
+    real first_ns;
+    real delay_ns;
+    real clear_ns;
+    bit soon;
+    int met;
+    int cleared;
+    int late;
+    int held_met;
+    int held_cleared;
+
+    met = 0;
+    cleared = 0;
+    late = 0;
+    for (int trial = 0; trial < trials; trial++) begin
+      wait_clk(random_range(STREAM_TEST, 20, 60));
+      stall_depth(1, first_ns);
+      delay_ns = first_ns + real'(random_range(STREAM_TEST, 25000, 95000)) / 1000.0 - $realtime;
+      if (delay_ns > 0.0)
+        #(delay_ns);
+      register_write(ADDR_STATUS, 32'h8, 1'b0);
+      clear_ns = apb_done_ns;
+      apb_access(1'b0, ADDR_STATUS, 32'h0, 1'b1, 0, data, error);
+      check_status(data, apb_done_ns - PCLK_NS);
+      soon = data[FLAG_STALL];
+      wait_clk(2 * STALL_BOUND_CYCLES);
+      status_now(data);
+      $display("meet trial %0d: clear %0.1f ns after the stall edge, DEPTH_STALL %b at once and %b later", trial,
+               clear_ns - first_ns, soon, data[FLAG_STALL]);
+      if (soon && !data[FLAG_STALL])
+        fail("DEPTH_STALL lost after it survived a clear");
+      if (soon)
+        met++;
+      else if (data[FLAG_STALL])
+        late++;
+      else
+        cleared++;
+      if (data[FLAG_STALL]) begin
+        register_write(ADDR_STATUS, 32'h8, 1'b0);
+        expect_stall(1'b0, "cleared after a trial");
+      end
+    end
+
+    held_met = 0;
+    held_cleared = 0;
+    hold_sink(first_ns);
+    for (int k = 0; k < clears; k++) begin
+      repeat (random_range(STREAM_TEST, 0, 2))
+        @(negedge pclk);
+      register_write(ADDR_STATUS, 32'h8, 1'b0);
+      apb_access(1'b0, ADDR_STATUS, 32'h0, 1'b1, 0, data, error);
+      check_status(data, apb_done_ns - PCLK_NS);
+      if (data[FLAG_STALL])
+        held_met++;
+      else
+        held_cleared++;
+    end
+    sink_mode = SINK_PULSE;
+    wait_clk(2 * STALL_BOUND_CYCLES);
+    register_write(ADDR_STATUS, 32'h8, 1'b0);
+    expect_stall(1'b0, "cleared after the held stall");
+
+    $display("%s: set and clear met in %0d of %0d single stalls (the set landed before the clear in %0d, after it in %0d) and in %0d of %0d clears of a held stall",
+             test_name, met, trials, cleared, late, held_met, clears);
+    if (met + held_met == 0)
+      fail("a set of DEPTH_STALL never met its clear");
+    if (cleared == 0 || late == 0)
+      fail("the clears do not straddle the transfers of single stalls");
+    if (held_cleared == 0)
+      fail("no clear took effect while the stall was held");
+  endtask
+
+  task automatic test_depth_stall();
+    real first_ns;
+
+    // the sink held with no beat to take is no stall
+    wait_clk(4 * STALL_BOUND_CYCLES);
+    expect_read(ADDR_STATUS, 32'h0, 1'b0);
+
+    sink_mode = SINK_PULSE;
+    disturbance_done = 1'b0;
+    fork
+      begin
+        wait_depth(1000);
+        expect_stall(1'b0, "sink always ready");
+        for (int trial = 0; trial < 16; trial++) begin
+          wait_clk(random_range(STREAM_TEST, 40, 400));
+          expect_stall(1'b0, "before a stall");
+          stall_depth(trial % 4 == 3 ? trial : 1, first_ns);
+          await_stall(first_ns, $sformatf("stall %0d", trial));
+          settle_stalls();
+          register_write(ADDR_STATUS, 32'h8, 1'b0);
+          expect_stall(1'b0, "cleared after a stall");
+        end
+
+        // held stall, and again after a clear while it is held
+        hold_sink(first_ns);
+        await_stall(first_ns, "held stall");
+        wait_clk(random_range(STREAM_TEST, 20, 60));
+        register_write(ADDR_STATUS, 32'h8, 1'b0);
+        await_stall(apb_done_ns, "stall held across a clear");
+        sink_mode = SINK_PULSE;
+        wait_clk(2);
+        settle_stalls();
+        register_write(ADDR_STATUS, 32'h8, 1'b0);
+        expect_stall(1'b0, "cleared after the held stall");
+
+        // writes that leave DEPTH_STALL set
+        stall_depth(1, first_ns);
+        await_stall(first_ns, "single stall");
+        register_write(ADDR_STATUS, 32'h0, 1'b0);
+        expect_stall(1'b1, "after a write of 0");
+        register_write(ADDR_STATUS, 32'hFFFF_FFF7, 1'b0);
+        expect_stall(1'b1, "after a write of 0 to bit 3 only");
+        foreign_write(ADDR_STATUS, 32'h8);
+        expect_stall(1'b1, "after a write in another slave's access phase");
+        register_write(ADDR_STATUS, 32'h8, 1'b0);
+        expect_stall(1'b0, "after a write of 1");
+
+        meet_sweep(32, 40);
+
+        // left set for the checks after the traffic
+        stall_depth(1, first_ns);
+        await_stall(first_ns, "last stall");
+        disturbance_done = 1'b1;
+      end
+    join_none
+    run_vectors(1'b0);
+    while (!disturbance_done)
+      @(negedge clk);
+    final_checks(1'b1);
+
+    // DEPTH_STALL beside PIX_FRAMING: each bit is cleared by its own write
+    traffic_expected = 1'b1;
+    expect_read(ADDR_STATUS, 32'h8, 1'b0);
+    add_pixel(1'b0, 1'b0, random_next(STREAM_TEST));
+    pix_limit = pix_total;
+    poll_register(ADDR_STATUS, 32'hF, 32'h9, 5000.0, "PIX_FRAMING beside DEPTH_STALL");
+    register_write(ADDR_STATUS, 32'h0, 1'b0);
+    expect_read(ADDR_STATUS, 32'h9, 1'b0);
+    register_write(ADDR_STATUS, 32'hFFFF_FFF6, 1'b0);
+    expect_read(ADDR_STATUS, 32'h9, 1'b0);
+    register_write(ADDR_STATUS, 32'h7, 1'b0);
+    expect_read(ADDR_STATUS, 32'h8, 1'b0);
+    add_pixel(1'b0, 1'b0, random_next(STREAM_TEST));
+    pix_limit = pix_total;
+    poll_register(ADDR_STATUS, 32'hF, 32'h9, 5000.0, "PIX_FRAMING again");
+    register_write(ADDR_STATUS, 32'hFFFF_FFF8, 1'b0);
+    expect_read(ADDR_STATUS, 32'h1, 1'b0);
+    register_write(ADDR_STATUS, 32'h1, 1'b0);
+    expect_read(ADDR_STATUS, 32'h0, 1'b0);
+    traffic_expected = 1'b0;
+    report_stalls();
+  endtask
+
+  // a run whose sink is always ready
+  task automatic expect_no_stall();
+    expect_stall(1'b0, "after a run without backpressure");
+    if (stall_edges != 0)
+      fail($sformatf("sink held %0d depth beats", stall_edges));
+  endtask
+
+  // a stall in STATUS stays there through a core reset
+  task automatic stall_through_core_reset();
+    logic [31:0] data;
+    logic error;
+    real first_ns;
+
+    wait_depth(dep_taken + 500);
+    stall_depth(1, first_ns);
+    await_stall(first_ns, "stall before a core reset");
+    wait_clk(random_range(STREAM_TEST, 2 * STALL_BOUND_CYCLES, 3 * STALL_BOUND_CYCLES));
+    #(real'(random_range(STREAM_TEST, 50, 350)) / 1000.0);
+    core_reset_fall(1'b1);
+    wait_clk(random_range(STREAM_TEST, 3, 16));
+    #(real'(random_range(STREAM_TEST, 50, 350)) / 1000.0);
+    core_reset_rise();
+    apb_access(1'b0, ADDR_STATUS, 32'h0, 1'b1, 0, data, error);
+    check_status(data, apb_done_ns - PCLK_NS);
+    if (error !== 1'b0 || !data[FLAG_STALL])
+      fail($sformatf("STATUS read in the first cycle after rst_n: 0x%08x pslverr %b", data, error));
+    wait_clk(4 * STALL_BOUND_CYCLES);
+    expect_stall(1'b1, "after a core reset");
+    register_write(ADDR_STATUS, 32'h8, 1'b0);
+    expect_stall(1'b0, "cleared after a core reset");
+  endtask
+
+  // Stalls in the last cycles before a core reset may be lost. Nothing sets the bit while rst_n is low or before a
+  // beat is back, with the sink held throughout.
+  task automatic stall_across_core_reset(int trial, output bit kept);
+    logic [31:0] data;
+    logic error;
+    real first_ns;
+
+    wait_depth(dep_taken + 500);
+    hold_sink(first_ns);
+    wait_clk(trial == 0 ? 0 : random_range(STREAM_TEST, 1, 8));
+    #(real'(random_range(STREAM_TEST, 50, 350)) / 1000.0);
+    core_reset_fall(1'b1);
+    wait_clk(3 * STALL_BOUND_CYCLES);
+    status_now(data);
+    kept = data[FLAG_STALL];
+    register_write(ADDR_STATUS, 32'h8, 1'b0);
+    expect_stall(1'b0, "cleared in a core reset");
+    wait_clk(2 * STALL_BOUND_CYCLES);
+    expect_stall(1'b0, "sink held in a core reset");
+    #(real'(random_range(STREAM_TEST, 50, 350)) / 1000.0);
+    core_reset_rise();
+    apb_access(1'b0, ADDR_STATUS, 32'h0, 1'b1, 0, data, error);
+    check_status(data, apb_done_ns - PCLK_NS);
+    if (error !== 1'b0 || data[FLAG_STALL])
+      fail($sformatf("STATUS read in the first cycle after rst_n: 0x%08x pslverr %b", data, error));
+    wait_clk(OPEN_EDGE + 2 * STALL_BOUND_CYCLES);
+    expect_stall(1'b0, "sink held after a core reset");
+    sink_mode = SINK_PULSE;
+    wait_clk(2 * STALL_BOUND_CYCLES);
+    expect_stall(1'b0, "sink ready after a core reset");
+  endtask
+
+  // Start within the last 4000 depth beats of the case, because no beat after a stall is measured until the
+  // pipeline drains.
+  task automatic stall_across_apb_reset();
+    logic [31:0] data;
+    real first_ns;
+    real rise_ns;
+
+    while (dep_taken < dep_total - 4000)
+      @(negedge clk);
+
+    // presetn clears DEPTH_STALL
+    stall_depth(1, first_ns);
+    await_stall(first_ns, "stall before presetn");
+    wait_clk(2 * STALL_BOUND_CYCLES);
+    apb_reset_pulse(ADDR_STATUS, data, rise_ns);
+    if (data[FLAG_STALL])
+      fail($sformatf("STATUS reads 0x%08x in the first cycle after presetn", data));
+    #(SETTLE_NS);
+    expect_stall(1'b0, "after presetn");
+
+    // a stall held across presetn is seen again after it
+    hold_sink(first_ns);
+    wait_clk(random_range(STREAM_TEST, 10, 40));
+    apb_reset_pulse(ADDR_INFO, data, rise_ns);
+    if (data !== info_value())
+      fail($sformatf("INFO reads 0x%08x in the first cycle after presetn", data));
+    await_stall(rise_ns, "stall held across presetn");
+    sink_mode = SINK_PULSE;
+    wait_clk(2 * STALL_BOUND_CYCLES);
+    register_write(ADDR_STATUS, 32'h8, 1'b0);
+    expect_stall(1'b0, "cleared after presetn");
+  endtask
+
   // watchdog: a time limit for the run and a limit on silence at the core ports
   initial begin : watchdog
     forever begin
@@ -2038,6 +2471,8 @@
     case_name = test_name;
     if (test_name == "core_reset" || test_name == "apb_reset")
       case_name = "resets";
+    if (test_name == "depth_stall")
+      case_name = "gaps";
     void'($value$plusargs("case=%s", case_name));
     void'($value$plusargs("vectors=%s", vector_root));
     void'($value$plusargs("seed=%d", seed));
@@ -2064,9 +2499,14 @@
         test_plain(SOURCE_STEADY, SOURCE_STEADY, SINK_READY);
       end
       "extremes": test_plain(SOURCE_STEADY, SOURCE_STEADY, SINK_RANDOM);
-      "merge": test_plain(SOURCE_RUN_GAPS, SOURCE_STEADY, SINK_READY);
+      "merge": begin
+        poller_ns = 400.0;
+        test_plain(SOURCE_RUN_GAPS, SOURCE_STEADY, SINK_READY);
+        expect_no_stall();
+      end
       "tags": test_plain(SOURCE_STEADY, SOURCE_GAPS, SINK_RANDOM, 1'b1);
       "registers": test_registers();
+      "depth_stall": test_depth_stall();
       default: fail_now({"unknown test ", test_name});
     endcase
 
