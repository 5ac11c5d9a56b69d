--- a/tb/kyllini_sde_tb.sv
+++ b/tb/kyllini_sde_tb.sv
@@ -139,6 +139,8 @@
   real watchdog_ns = 0.0;
   int candidates = 16;
   string reset_plan = "cr";
+  string then_name = "";
+  string then_case = "";
 
   // diagnostics: a port trace and a later start of the core reset window
   int trace_from = -1;
@@ -1209,6 +1211,7 @@
       guide_taken(lum_offer_index);
     if (dep_transfer)
       depth_taken(dep_payload_sample);
+    pixel_port_watch(pix_transfer);
     if (!dep_ready_offer && track_head != track_tail) begin
       sink_clear = 1'b0;
       sink_stalls++;
@@ -1866,6 +1869,409 @@
       fail("no first beat inside a tile found its table ready");
   endtask
 
+  // Pixel port ready (test pixel_port). A watcher follows the port at every edge.
+  // Inside a started tile pix_tready must be 1, so no data beat of the tile is held. Between tiles the run states
+  // what it knows from its scenario: a tile buffer is free (pix_tready must be 1 until the header is taken) or none
+  // is (pix_tready must be 0 and no header may be taken) for a window of cycles. A header inside a tile is taken like
+  // the data beat that was due and starts its tile at once, unless the run states that no buffer is free: then it
+  // waits in the input register, pix_tready must be 0 while no buffer is free, and its tile starts in the first
+  // cycle with pix_tready 1.
+  localparam int PP_IDLE = 0;
+  localparam int PP_TILE = 1;
+  localparam int PP_PARKED = 2;
+
+  localparam int PP_UNKNOWN = 0;
+  localparam int PP_FREE = 1;
+  localparam int PP_NONE = 2;
+
+  localparam int PP_HELD = 1;
+  localparam int PP_TAKEN = 2;
+  localparam int PP_CLOSED = 4;
+  localparam int PP_ORDER = 8;
+
+  // A blur pass takes 512 cycles (1,024 vertices on two lanes) and an iteration three passes, so a buffer that has
+  // entered blur stays taken for at least 1,536 cycles per iteration; the run counts on 1,024.
+  localparam int PP_BLUR_BUSY = 1024;
+  // the guide port stays idle this long while the fifth header of the six waits
+  localparam int PP_HOLD_GUIDES = 2000;
+  // no table is released before this many beats of its guide tile, since slice reads the last cell in the last row
+  localparam int PP_RELEASE_BEATS = TILE_BEATS - 1024;
+
+  bit pp_on = 1'b0;
+  int pp_state = PP_IDLE;
+  int pp_tile = -1;
+  int pp_next = 0;
+  int pp_expect [0:TILE_LIMIT-1];
+  int pp_armed [0:TILE_LIMIT-1];
+  int pp_none_tile [0:TILE_LIMIT-1];
+  int pp_none_cycles [0:TILE_LIMIT-1];
+  int pp_none_lum [0:TILE_LIMIT-1];
+  bit pp_parks [0:TILE_LIMIT-1];
+  int pp_header_edge [0:TILE_LIMIT-1];
+  real pp_header_ns [0:TILE_LIMIT-1];
+  int pp_start_edge [0:TILE_LIMIT-1];
+  int pp_end_edge [0:TILE_LIMIT-1];
+  int pp_beats [0:TILE_LIMIT-1];
+  int pp_held [0:TILE_LIMIT-1];
+  int pp_waited [0:TILE_LIMIT-1];
+  int pp_closed [0:TILE_LIMIT-1];
+  int pp_reported [0:TILE_LIMIT-1];
+  int pp_edges = 0;
+
+  function automatic void pp_clear();
+    for (int t = 0; t < TILE_LIMIT; t++) begin
+      pp_expect[t] = PP_UNKNOWN;
+      pp_armed[t] = 0;
+      pp_none_tile[t] = -1;
+      pp_none_cycles[t] = 0;
+      pp_none_lum[t] = 0;
+      pp_parks[t] = 1'b0;
+      pp_header_edge[t] = -1;
+      pp_header_ns[t] = 0.0;
+      pp_start_edge[t] = -1;
+      pp_end_edge[t] = -1;
+      pp_beats[t] = 0;
+      pp_held[t] = 0;
+      pp_waited[t] = 0;
+      pp_closed[t] = 0;
+      pp_reported[t] = 0;
+    end
+    pp_state = PP_IDLE;
+    pp_tile = -1;
+    pp_next = 0;
+  endfunction
+
+  // one failure of each kind for each tile
+  function automatic void pp_fail(int tile, int kind, string message);
+    if ((pp_reported[tile] & kind) != 0)
+      return;
+    pp_reported[tile] |= kind;
+    fail(message);
+  endfunction
+
+  // the scenario knows that no buffer is free for header tile at this edge
+  function automatic bit pp_none_now(int tile);
+    if (pp_expect[tile] != PP_NONE)
+      return 1'b0;
+    if (pp_none_tile[tile] >= 0)
+      return pp_end_edge[pp_none_tile[tile]] >= 0 && clk_edges <= pp_end_edge[pp_none_tile[tile]] + pp_none_cycles[tile];
+    return lum_taken < pp_none_lum[tile];
+  endfunction
+
+  function automatic void pp_data_beat(int tile, logic last);
+    pp_beats[tile]++;
+    if (last || pp_beats[tile] == TILE_BEATS) begin
+      pp_end_edge[tile] = clk_edges;
+      pp_state = PP_IDLE;
+    end
+  endfunction
+
+  function automatic void pp_header_taken(int tile, bit cutting);
+    if (tile != pp_next)
+      pp_fail(tile, PP_ORDER, $sformatf("header of pixel tile %0d taken, the watcher expected tile %0d", tile, pp_next));
+    pp_header_edge[tile] = clk_edges;
+    pp_header_ns[tile] = clk_rise_ns;
+    pp_tile = tile;
+    pp_next = tile + 1;
+    pp_beats[tile] = 0;
+    if (cutting && pp_parks[tile]) begin
+      pp_state = PP_PARKED;
+    end
+    else begin
+      pp_state = PP_TILE;
+      pp_start_edge[tile] = clk_edges;
+    end
+  endfunction
+
+  // called by core_side at every edge, after the transfers of the edge just passed are counted
+  function automatic void pixel_port_watch(bit transfer);
+    logic [33:0] beat;
+    bit header;
+    bit ready;
+    int tile;
+    string what;
+    if (!pp_on)
+      return;
+    pp_edges++;
+    ready = pix_ready_sample;
+    beat = pix_mem[pix_offer_index][33:0];
+    header = pix_offer && beat[32];
+    case (pp_state)
+      PP_TILE: begin
+        tile = pp_tile;
+        if (!ready) begin
+          pp_held[tile]++;
+          what = !pix_offer ? "no beat presented"
+               : header ? $sformatf("the header of pixel tile %0d held", pix_tile_number[pix_offer_index])
+               : $sformatf("data beat %0d held", pp_beats[tile]);
+          pp_fail(tile, PP_HELD, $sformatf("pix_tready 0 inside pixel tile %0d, %0d cycles after the tile started: %s",
+                                           tile, clk_edges - pp_start_edge[tile], what));
+        end
+        if (transfer && header) begin
+          pp_end_edge[tile] = clk_edges;
+          pp_header_taken(pix_tile_number[pix_offer_index], 1'b1);
+        end
+        else if (transfer) begin
+          pp_data_beat(tile, beat[33]);
+        end
+      end
+      PP_PARKED: begin
+        tile = pp_tile;
+        if (pp_none_now(tile)) begin
+          if (ready)
+            pp_fail(tile, PP_CLOSED, $sformatf("pix_tready 1 while the header of pixel tile %0d waits in the input register with no tile buffer free, %0d cycles after it was taken",
+                                               tile, clk_edges - pp_header_edge[tile]));
+          else
+            pp_closed[tile]++;
+        end
+        if (ready) begin
+          pp_start_edge[tile] = clk_edges;
+          pp_state = PP_TILE;
+          if (transfer && header)
+            pp_fail(tile, PP_ORDER, $sformatf("pixel tile %0d: a header follows a header that waited, the run sends none", tile));
+          else if (transfer)
+            pp_data_beat(tile, beat[33]);
+        end
+        else if (pix_offer) begin
+          pp_waited[tile]++;
+        end
+      end
+      default: begin
+        tile = pp_next;
+        if (pp_expect[tile] == PP_FREE && clk_edges >= pp_armed[tile] && !ready)
+          pp_fail(tile, PP_HELD, $sformatf("pix_tready 0 before pixel tile %0d%s, a tile buffer being free", tile,
+                                           header ? " with its header presented" : ""));
+        if (pp_none_now(tile)) begin
+          if (ready)
+            pp_fail(tile, PP_TAKEN, header ? $sformatf("header of pixel tile %0d taken while no tile buffer is free", tile)
+                                           : $sformatf("pix_tready 1 before pixel tile %0d while no tile buffer is free", tile));
+          else if (header)
+            pp_closed[tile]++;
+        end
+        if (header && !ready)
+          pp_waited[tile]++;
+        if (transfer && header)
+          pp_header_taken(pix_tile_number[pix_offer_index], 1'b0);
+      end
+    endcase
+  endfunction
+
+  // a buffer is free for header tile from the next edge until it is taken
+  function automatic void pp_arm_free(int tile);
+    pp_expect[tile] = PP_FREE;
+    pp_armed[tile] = clk_edges + 1;
+  endfunction
+
+  // no buffer is free for header tile while the tile before it fills one buffer and tile busy_tile, which ended just
+  // before, is in blur in the other
+  function automatic void pp_blur_holds(int tile, int busy_tile);
+    pp_expect[tile] = PP_NONE;
+    pp_none_tile[tile] = busy_tile;
+    pp_none_cycles[tile] = PP_BLUR_BUSY * table_iterations[busy_tile];
+  endfunction
+
+  function automatic int pp_pixel_end(int last);
+    return last + 1 < pix_headers ? pix_header_index[last + 1] : pix_total;
+  endfunction
+
+  function automatic int pp_guide_end(int last);
+    return last + 1 < lum_starts ? lum_start_index[last + 1] : lum_total;
+  endfunction
+
+  task automatic pp_send_pixels(int last);
+    pix_limit = pp_pixel_end(last);
+  endtask
+
+  task automatic pp_wait_pixels();
+    while (pix_next < pix_limit || pix_offer)
+      @(negedge clk);
+  endtask
+
+  // The guide tiles up to last are sent and answered. Every table before has been released, so each tile has left
+  // blur and both buffers and both tables are free.
+  task automatic pp_drain(int last);
+    int depth_end;
+    lum_limit = pp_guide_end(last);
+    depth_end = answer_first[last] + answer_count[last];
+    while (lum_next < lum_limit || lum_offer || dep_index < depth_end || track_head != track_tail)
+      @(negedge clk);
+    wait_clk(64);
+  endtask
+
+  // tile must have started by the edge deadline
+  task automatic pp_await_start(int tile, int deadline, string what);
+    while (pp_start_edge[tile] < 0 && clk_edges <= deadline)
+      @(negedge clk);
+    if (pp_start_edge[tile] < 0)
+      fail($sformatf("pixel tile %0d not started by edge %0d, %s", tile, deadline, what));
+  endtask
+
+  task automatic pp_status(logic [2:0] expected, string what);
+    logic [31:0] data;
+    #(SETTLE_NS);
+    register_read(ADDR_STATUS, data, 1'b0);
+    if (data[2:0] !== expected)
+      fail($sformatf("%s: STATUS reads 0x%08x, expected bits 2:0 0x%0x", what, data, expected));
+    expect_read(ADDR_TILES, 32'(releases), 1'b0);
+    register_write(ADDR_STATUS, 32'h7, 1'b0);
+    register_read(ADDR_STATUS, data, 1'b0);
+    if (data[2:0] !== 3'b000)
+      fail($sformatf("%s: STATUS reads 0x%08x after a clear", what, data));
+  endtask
+
+  function automatic void pp_expect_edge(int got, int expected, string what);
+    if (got != expected)
+      fail($sformatf("%s at edge %0d, expected at edge %0d", what, got, expected));
+  endfunction
+
+  // two short tiles, then a third header while one buffer is in blur and the other holds the second tile
+  task automatic pp_both_taken(int first, bit cut);
+    pp_arm_free(first);
+    pp_expect[first + 1] = PP_FREE;
+    pp_blur_holds(first + 2, first);
+    pp_parks[first + 2] = cut;
+    pp_send_pixels(first + 2);
+  endtask
+
+  // the third header starts its tile once blur has freed the first tile's buffer
+  task automatic pp_await_blur(int first);
+    int deadline;
+    while (pp_end_edge[first] < 0)
+      @(negedge clk);
+    deadline = pp_end_edge[first] + BLUR_ITERATION_CYCLES * table_iterations[first] + TABLE_MARGIN;
+    pp_await_start(first + 2, deadline, $sformatf("tile %0d in blur since edge %0d", first, pp_end_edge[first]));
+    pp_wait_pixels();
+  endtask
+
+  task automatic test_pixel_port();
+    logic [31:0] data;
+    int deadline;
+    real bound_ns;
+    real after_ns;
+
+    sink_mode = SINK_READY;
+    pix_mode = SOURCE_STEADY;
+    lum_mode = SOURCE_STEADY;
+    load_case();
+    if (pix_headers != 21 || lum_starts != 21 || answer_total != 21) begin
+      fail_now($sformatf("case %s: %0d pixel tiles, %0d guide tiles and %0d answers, the run needs 21 of each",
+                         case_name, pix_headers, lum_starts, answer_total));
+      return;
+    end
+    for (int t = 0; t < 21; t++)
+      if (table_iterations[t] != table_iterations[0]) begin
+        fail_now("the tiles of the case must share one iterations value");
+        return;
+      end
+    write_iterations(table_iterations[0]);
+    pp_clear();
+    traffic_expected = 1'b1;
+    core_activity_edge = clk_edges;
+    pix_limit = 0;
+    lum_limit = 0;
+    while (clk_edges <= pix_open_edge)
+      @(negedge clk);
+    pp_on = 1'b1;
+
+    // case 3: both buffers are free after the core reset. Header 1 cuts tile 0 after 21 data beats and starts its
+    // tile in the same cycle. Tile 0 has left blur long before tile 1 ends, so a buffer stays free for header 2.
+    pp_arm_free(0);
+    pp_expect[2] = PP_FREE;
+    pp_send_pixels(1);
+    pp_wait_pixels();
+    pp_expect_edge(pp_header_edge[1], pp_header_edge[0] + 22, "header 1 cutting tile 0 after 21 data beats taken");
+    pp_expect_edge(pp_end_edge[1], pp_header_edge[1] + TILE_BEATS, "last data beat of tile 1 taken");
+    pp_drain(1);
+    pp_status(3'b011, "tile 0 cut after 21 data beats");
+
+    // tile 2 ends with tlast on its data beat 0 and header 3 follows at once, the other buffer being free
+    pp_expect[3] = PP_FREE;
+    pp_send_pixels(3);
+    pp_wait_pixels();
+    pp_expect_edge(pp_header_edge[3], pp_end_edge[2] + 1, "header 3 after tlast on data beat 0 of tile 2 taken");
+    pp_drain(3);
+    pp_status(3'b011, "tile 2 with tlast on data beat 0");
+
+    // tile 4 is a header alone, cut at once by header 5, which starts its tile with the other buffer free
+    pp_arm_free(4);
+    pp_send_pixels(5);
+    pp_wait_pixels();
+    pp_expect_edge(pp_start_edge[5], pp_header_edge[4] + 1, "header 5 cutting tile 4 before its data beat 0 starts tile 5");
+    pp_drain(5);
+    pp_status(3'b011, "tile 4 without data beats");
+
+    // case 2: tile 6 (6 data beats) is in blur and tile 7 (4 data beats) holds the other buffer, so header 8 waits
+    pp_both_taken(6, 1'b0);
+    pp_await_blur(6);
+    pp_drain(8);
+    pp_status(3'b011, "two short tiles and a waiting header");
+
+    // the same with a base out of range in header 11: BASE_RANGE within the status bound of the cycle it is taken
+    register_read(ADDR_STATUS, data, 1'b0);
+    if (data[FLAG_BASE])
+      fail($sformatf("STATUS reads 0x%08x before header 11", data));
+    // the seed moves header 11 against the status transfers
+    wait_clk(random_range(STREAM_TEST, 0, 127));
+    pp_both_taken(9, 1'b0);
+    while (pp_header_edge[11] < 0)
+      @(negedge clk);
+    bound_ns = 12.0 * PCLK_NS + 8.0 * period_ns + PCLK_NS;
+    forever begin
+      register_read(ADDR_STATUS, data, 1'b0);
+      after_ns = apb_done_ns - PCLK_NS - pp_header_ns[11];
+      if (data[FLAG_BASE]) begin
+        $display("%s: BASE_RANGE read %0.1f ns after header 11 was taken, bound %0.1f ns", test_name, after_ns,
+                 bound_ns);
+        break;
+      end
+      if (after_ns > bound_ns) begin
+        fail($sformatf("BASE_RANGE clear %0.1f ns after header 11 (base %0d) was taken, bound %0.1f ns (STATUS 0x%08x)",
+                       after_ns, pix_mem[pix_header_index[11]][11:0], bound_ns, data));
+        break;
+      end
+    end
+    pp_await_blur(9);
+    pp_drain(11);
+    pp_status(3'b111, "a waiting header with a base out of range");
+
+    // header 14 cuts tile 13 while tile 12 is in blur: it is taken, waits in the input register, then starts
+    pp_both_taken(12, 1'b1);
+    pp_await_blur(12);
+    pp_drain(14);
+    pp_status(3'b011, "a header cutting a tile while no buffer is free");
+
+    // case 1: six tiles back to back with the guide port idle. Tiles 15 to 18 find a buffer free; then both tables
+    // are ready and both buffers full, so header 19 waits until guide tile 15 releases a table and blur frees a buffer.
+    pp_arm_free(15);
+    for (int t = 16; t <= 18; t++)
+      pp_expect[t] = PP_FREE;
+    pp_expect[19] = PP_NONE;
+    pp_none_lum[19] = lum_start_index[15] + PP_RELEASE_BEATS;
+    pp_send_pixels(20);
+    while (pp_end_edge[18] < 0)
+      @(negedge clk);
+    pp_expect_edge(pp_end_edge[18], pp_header_edge[15] + 4 * (TILE_BEATS + 1) - 1, "last data beat of tile 18 taken");
+    wait_clk(PP_HOLD_GUIDES);
+    lum_limit = pp_guide_end(20);
+    while (lum_taken < lum_start_index[16])
+      @(negedge clk);
+    deadline = clk_edges + BLUR_ITERATION_CYCLES * table_iterations[17] + TABLE_MARGIN;
+    pp_await_start(19, deadline, "guide tile 15 having ended");
+    pp_wait_pixels();
+    pp_drain(20);
+    pp_status(3'b000, "six tiles back to back");
+    pp_on = 1'b0;
+
+    for (int t = 0; t < 21; t++)
+      $display("pixel tile %0d: header at edge %0d, waited %0d cycles (%0d known without a free buffer), started at edge %0d, %0d data beats, last at edge %0d, %0d cycles held",
+               t, pp_header_edge[t], pp_waited[t], pp_closed[t], pp_start_edge[t], pp_beats[t], pp_end_edge[t], pp_held[t]);
+    foreach (pp_expect[t])
+      if (pp_expect[t] == PP_NONE && pp_closed[t] == 0 && pp_reported[t] == 0)
+        fail($sformatf("the header of pixel tile %0d never waited with no buffer free, so that check is empty", t));
+    $display("%s: %0d edges watched", test_name, pp_edges);
+    final_checks(1'b1);
+  endtask
+
   // TILES may read the old count or 0 across a core reset, never a mix, and STATUS stays clear
   task automatic tiles_sweep_reader();
     logic [31:0] data;
@@ -2033,6 +2439,66 @@
     end
   end
 
+  // the next test's sources, models and counters start as after power-up
+  function automatic void restart_run();
+    pix_mode = SOURCE_STEADY;
+    lum_mode = SOURCE_STEADY;
+    pix_total = 0;
+    lum_total = 0;
+    dep_total = 0;
+    pix_headers = 0;
+    lum_starts = 0;
+    answer_total = 0;
+    static_releases = 0;
+    pix_next = 0;
+    pix_gap = 0;
+    pix_run_beat = 0;
+    lum_next = 0;
+    lum_gap = 0;
+    pix_taken = 0;
+    lum_taken = 0;
+    dep_taken = 0;
+    dep_tlasts = 0;
+    dep_index = 0;
+    pix_accepted_to = 0;
+    pix_tile = -1;
+    for (int t = 0; t < TILE_LIMIT; t++)
+      pix_end_edge[t] = -1;
+    guide_lead = 1'b0;
+    flow_check = 1'b0;
+    replay_from = -1;
+    tag_mode = 1'b0;
+    traffic_before_reset = 1'b0;
+    core_resets = 0;
+  endfunction
+
+  // CTRL and STATUS back to their reset values, then a core reset as the core-reset test applies it
+  task automatic next_test();
+    traffic_expected = 1'b0;
+    pix_limit = 0;
+    lum_limit = 0;
+    sink_mode = SINK_HOLD;
+    while (apb_busy)
+      @(negedge pclk);
+    #(SETTLE_NS);
+    write_iterations(8);
+    register_write(ADDR_STATUS, 32'hFFFF_FFFF, 1'b0);
+    expect_read(ADDR_STATUS, 32'h0, 1'b0);
+
+    wait_clk(random_range(STREAM_TEST, 8, 40));
+    #(real'(random_range(STREAM_TEST, 50, 350)) / 1000.0);
+    core_reset_fall(1'b0);
+    pix_offer = 1'b0;
+    pix_tvalid = 1'b0;
+    lum_offer = 1'b0;
+    lum_tvalid = 1'b0;
+    wait_clk(random_range(STREAM_TEST, 3, 16));
+    restart_run();
+    #(real'(random_range(STREAM_TEST, 50, 350)) / 1000.0);
+    core_reset_rise();
+    access_after_core_reset();
+  endtask
+
   initial begin : run
     void'($value$plusargs("test=%s", test_name));
     case_name = test_name;
@@ -2046,12 +2512,38 @@
     void'($value$plusargs("trace_to=%d", trace_to));
     void'($value$plusargs("reset_slack=%d", reset_slack));
     void'($value$plusargs("reset_plan=%s", reset_plan));
+    void'($value$plusargs("then=%s", then_name));
+    then_case = then_name;
+    void'($value$plusargs("then_case=%s", then_case));
     random_seed(seed);
     watchdog_ns = 2.0e6;
     void'($value$plusargs("watchdog_ns=%f", watchdog_ns));
     $display("test %s, case %s, seed %0d, clk %0.4f ns", test_name, case_name, seed, period_ns);
 
     power_up();
+    run_test();
+
+    // A second test runs only after a passing first one. It takes the case of its own name unless +then_case=
+    // names another, so tests whose default case has another name need +then_case=.
+    if (then_name != "" && error_count == 0) begin
+      next_test();
+      test_name = then_name;
+      case_name = then_case;
+      $display("test %s, case %s, after a core reset", test_name, case_name);
+      run_test();
+    end
+
+    report_latency();
+    if (latency_beats == 0)
+      fail("no guide beat measured with the sink ready, so the slice latency is unchecked");
+    if (error_count != 0)
+      $display("BENCH FAIL %s: %0d errors", test_name, error_count);
+    else
+      $display("BENCH PASS");
+    $finish;
+  end
+
+  task automatic run_test();
     case (test_name)
       "workload": test_workload();
       "gaps": test_gaps();
@@ -2059,6 +2551,7 @@
       "apb_reset": test_apb_reset();
       "iterations": test_iterations();
       "status": test_status();
+      "pixel_port": test_pixel_port();
       "framing": begin
         guide_lead = 1'b1;
         test_plain(SOURCE_STEADY, SOURCE_STEADY, SINK_READY);
@@ -2070,14 +2563,5 @@
       default: fail_now({"unknown test ", test_name});
     endcase
-
-    report_latency();
-    if (latency_beats == 0)
-      fail("no guide beat measured with the sink ready, so the slice latency is unchecked");
-    if (error_count != 0)
-      $display("BENCH FAIL %s: %0d errors", test_name, error_count);
-    else
-      $display("BENCH PASS");
-    $finish;
-  end
+  endtask
 
 endmodule
