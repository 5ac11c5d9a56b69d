--- a/tb/kyllini_sde_tb.sv
+++ b/tb/kyllini_sde_tb.sv
@@ -3,16 +3,23 @@
 module kyllini_sde_tb;
 
   localparam int TILE_BEATS = 16384;
-  localparam int PIX_DEPTH = 262144;
-  localparam int LUM_DEPTH = 262144;
-  localparam int DEP_DEPTH = 262144;
+  localparam int PIX_DEPTH = 524288;
+  localparam int LUM_DEPTH = 524288;
+  localparam int DEP_DEPTH = 524288;
   localparam int TILE_LIMIT = 256;
   localparam int QUEUE_DEPTH = 256;
   localparam int TRACK_DEPTH = 8192;
   localparam int TLAST_LIMIT = 1024;
   localparam int RATE_LIMIT = 16448;
   localparam int LATENCY_LIMIT = 7;
-  localparam int LATENCY_DESIGN = 5;
+  localparam int LATENCY_NORMAL = 5;
+  localparam int SINK_LEAD_BEATS = 64;
+
+  // Bound on when a table is ready, from the later of the end of its pixel tile and the moment blur and a
+  // table were free: blur takes at most 13,500 cycles at 8 iterations (1,688 per iteration, rounded up), and
+  // 512 cycles more cover the merge drain, the settings transfer and decide.
+  localparam int BLUR_ITERATION_CYCLES = 1688;
+  localparam int TABLE_MARGIN = 512;
   localparam int OPEN_EDGE = 260;
   localparam int QUIET_CYCLES = 60000;
   localparam real SETTLE_NS = 1000.0;
@@ -44,6 +51,19 @@
   localparam int STREAM_TEST = 3;
   localparam int STREAM_IDLE = 4;
 
+  localparam int KIND_NORMAL = 0;
+  localparam int KIND_INSIDE = 1;
+  localparam int KIND_RELEASE = 2;
+  localparam int KIND_OLDER = 3;
+  localparam int KIND_WAITING = 4;
+  localparam int KINDS = 5;
+
+  localparam int BEFORE_RESET = 0;
+  localparam int BEFORE_FULL = 1;
+  localparam int BEFORE_EARLY_LAST = 2;
+  localparam int BEFORE_NO_LAST = 3;
+  localparam int BEFORE_INSIDE = 4;
+
   // design ports
   logic clk = 1'b0;
   logic pclk = 1'b0;
@@ -200,17 +220,25 @@
   endfunction
 
   // failure reporting
+  event stop_run;
+
   function automatic void fail(string message);
     if (error_count >= error_limit)
       return;
     error_count++;
     $display("BENCH FAIL %s: %s (%0.3f ns, clk edge %0d)", test_name, message, $realtime, clk_edges);
-    if (error_count >= error_limit) begin
-      $display("BENCH FAIL %s: stopped after %0d errors", test_name, error_count);
-      $finish;
-    end
+    if (error_count >= error_limit)
+      -> stop_run;
   endfunction
 
+  // Report from a process of its own, because the simulator expands fail at every call.
+  initial begin : stop
+    @(stop_run);
+    report_latency();
+    $display("BENCH FAIL %s: stopped after %0d errors", test_name, error_count);
+    $finish;
+  end
+
   function automatic void fail_now(string message);
     error_limit = error_count + 1;
     fail(message);
@@ -293,6 +321,10 @@
   bit lum_in_tile = 1'b0;
   int lum_tile_beat = 0;
   int lum_tile = 0;
+  int pix_tile = -1;
+  int pix_end_edge [0:TILE_LIMIT-1];
+  int guide_before = BEFORE_RESET;
+  int guide_dropped = 0;
 
   // tables and guide tiles since the last core reset
   int table_tag_queue [0:QUEUE_DEPTH-1];
@@ -319,16 +351,36 @@
   bit track_inside [0:TRACK_DEPTH-1];
   int track_tile [0:TRACK_DEPTH-1];
   int track_beat [0:TRACK_DEPTH-1];
+  bit track_clear [0:TRACK_DEPTH-1];
+  int track_stalls [0:TRACK_DEPTH-1];
+  int track_before [0:TRACK_DEPTH-1];
+  int track_dropped [0:TRACK_DEPTH-1];
   int track_head = 0;
   int track_tail = 0;
 
+  // A beat is measured only if the sink was ready at every edge since the last edge with no beat in
+  // flight, because a beat held in the output FIFO delays every beat behind it.
+  bit sink_clear = 1'b1;
+  int sink_stalls = 0;
+  int replay_from = -1;
+
   // depth checking
   bit tag_mode = 1'b0;
   int dep_index = 0;
   int answer_outcome = 0;
   int answer_tile = 0;
-  bit latency_measured = 1'b0;
+  string compared_differences = "";
+  int compared_tiles [0:QUEUE_DEPTH-1];
+  int compared_count = 0;
+  int first_depth_edge = 0;
+
+  // latency accounting
+  int kind_beats [0:KINDS-1];
+  int kind_measured [0:KINDS-1];
+  int kind_worst [0:KINDS-1];
   int latency_max = 0;
+  int latency_beats = 0;
+  int waiting_slack = -1;
 
   // status flags: event times and the windows that the crossing allows
   real flag_last_ns [0:2];
@@ -341,6 +393,13 @@
   real apb_done_ns = 0.0;
 
   initial begin
+    for (int k = 0; k < KINDS; k++) begin
+      kind_beats[k] = 0;
+      kind_measured[k] = 0;
+      kind_worst[k] = 0;
+    end
+    for (int t = 0; t < TILE_LIMIT; t++)
+      pix_end_edge[t] = -1;
     for (int b = 0; b < 3; b++) begin
       flag_last_ns[b] = -1.0e9;
       flag_solid_ns[b] = -1.0;
@@ -546,6 +605,35 @@
     end
   endfunction
 
+  // The case is played twice: as given, then again with the sink always ready so that every beat of the
+  // second copy is measured. The case leaves no table behind, so the copy meets the same tag outcomes.
+  function automatic void replay_case();
+    if (2 * pix_total > PIX_DEPTH || 2 * lum_total > LUM_DEPTH || 2 * dep_total > DEP_DEPTH
+        || 2 * answer_total > TILE_LIMIT) begin
+      fail_now($sformatf("case %s too large to play twice", case_name));
+      return;
+    end
+    for (int i = 0; i < pix_total; i++)
+      pix_mem[pix_total + i] = pix_mem[i];
+    for (int i = 0; i < lum_total; i++)
+      lum_mem[lum_total + i] = lum_mem[i];
+    for (int i = 0; i < dep_total; i++)
+      dep_mem[dep_total + i] = dep_mem[i];
+    for (int g = 0; g < answer_total; g++) begin
+      answer_tag[answer_total + g] = answer_tag[g];
+      answer_first[answer_total + g] = answer_first[g] + dep_total;
+      answer_count[answer_total + g] = answer_count[g];
+      answer_iterations[answer_total + g] = answer_iterations[g];
+    end
+    replay_from = lum_total;
+    pix_total = 2 * pix_total;
+    lum_total = 2 * lum_total;
+    dep_total = 2 * dep_total;
+    answer_total = 2 * answer_total;
+    index_streams();
+    $display("case %s played twice, the sink always ready from guide beat %0d", case_name, replay_from);
+  endfunction
+
   // generated traffic for the runs without vectors
   function automatic void add_pixel(logic last, logic user, logic [31:0] data);
     pix_mem[pix_total] = {2'b00, last, user, data};
@@ -589,14 +677,48 @@
     dep_total++;
   endfunction
 
+  // Two one-beat pixel tiles and their guide tiles, the first cut after cut_beats beats by the start of the
+  // second. Blur is busy with the first table then, so the cut-in first beat waits for its table.
+  function automatic void add_cut_tiles(int tag, int base, int cut_beats, int next_beats);
+    logic [31:0] noise;
+    int tile;
+    int beats;
+    for (int k = 0; k < 2; k++) begin
+      tile = lum_starts;
+      beats = k == 0 ? cut_beats : next_beats;
+      noise = random_next(STREAM_TEST);
+      add_pixel(1'b0, 1'b1, {noise[31:16], 4'(tag + k), 12'(base + 10 * k)});
+      add_pixel(1'b1, 1'b0, random_next(STREAM_TEST));
+      table_iterations[pix_headers - 1] = 1;
+      static_answer[tile] = pix_headers - 1;
+      answer_tag[tile] = tag + k;
+      answer_first[tile] = dep_total;
+      answer_count[tile] = beats;
+      answer_iterations[tile] = 1;
+      answer_total = tile + 1;
+      for (int beat = 0; beat < beats; beat++) begin
+        noise = random_next(STREAM_TEST);
+        dep_mem[dep_total] = {1'b0, k == 1 && beat == beats - 1, 2'b00, 32'h0};
+        dep_total++;
+        add_guide(k == 1 && beat == beats - 1, beat == 0 ? {4'(tag + k), 1'b1} : {noise[19:16], 1'b0}, noise[15:0]);
+      end
+    end
+  endfunction
+
   // the tag rule at the first depth beat of each guide tile
   function automatic int resolve_guide(int tag, output int table_tile);
     int difference;
     table_tile = -1;
+    compared_count = 0;
+    compared_differences = "none";
     forever begin
       if (table_head == table_tail)
         return 0;
       difference = (tag - table_tag_queue[table_head % QUEUE_DEPTH]) & 15;
+      compared_differences = compared_count == 0 ? $sformatf("%0d", difference)
+                           : $sformatf("%s %0d", compared_differences, difference);
+      compared_tiles[compared_count] = table_tile_queue[table_head % QUEUE_DEPTH];
+      compared_count++;
       if (difference == 0) begin
         table_tile = table_tile_queue[table_head % QUEUE_DEPTH];
         table_head++;
@@ -622,12 +744,16 @@
     core_activity_edge = clk_edges;
     traffic_before_reset = 1'b1;
     if (beat[32]) begin
-      if (pix_in_tile)
+      if (pix_in_tile) begin
         flag_event(FLAG_PIX);
+        pix_end_edge[pix_tile] = clk_edges;
+      end
       if (int'(beat[11:0]) > 4096 - candidates)
         flag_event(FLAG_BASE);
       pix_in_tile = 1'b1;
       pix_tile_beat = -1;
+      pix_tile = pix_tile_number[index];
+      pix_end_edge[pix_tile] = -1;
       if (table_tail - table_head >= QUEUE_DEPTH)
         fail("table queue overflow");
       table_tag_queue[table_tail % QUEUE_DEPTH] = int'(beat[15:12]);
@@ -643,10 +769,12 @@
         if (pix_tile_beat < TILE_BEATS - 1)
           flag_event(FLAG_PIX);
         pix_in_tile = 1'b0;
+        pix_end_edge[pix_tile] = clk_edges;
       end
       else if (pix_tile_beat == TILE_BEATS - 1) begin
         flag_event(FLAG_PIX);
         pix_in_tile = 1'b0;
+        pix_end_edge[pix_tile] = clk_edges;
       end
     end
   endfunction
@@ -662,8 +790,11 @@
     core_activity_edge = clk_edges;
     traffic_before_reset = 1'b1;
     if (beat[16]) begin
-      if (lum_in_tile)
+      if (lum_in_tile) begin
         flag_event(FLAG_LUM);
+        guide_before = BEFORE_INSIDE;
+        guide_dropped = 0;
+      end
       lum_in_tile = 1'b1;
       lum_tile_beat = 0;
       lum_tile = lum_tile_number[index];
@@ -678,6 +809,7 @@
     end
     else if (!lum_in_tile) begin
       flag_event(FLAG_LUM);
+      guide_dropped++;
       return;
     end
     else begin
@@ -694,9 +826,15 @@
     track_inside[slot] = start_inside;
     track_tile[slot] = lum_tile;
     track_beat[slot] = lum_tile_beat;
+    track_clear[slot] = sink_clear;
+    track_stalls[slot] = sink_stalls;
+    track_before[slot] = guide_before;
+    track_dropped[slot] = guide_dropped;
     track_tail++;
     if (closes) begin
       lum_in_tile = 1'b0;
+      guide_before = !beat[21] ? BEFORE_NO_LAST : lum_tile_beat < TILE_BEATS - 1 ? BEFORE_EARLY_LAST : BEFORE_FULL;
+      guide_dropped = 0;
       flow_check = flows_on(index);
       flow_waited = 1'b0;
       flow_tile = lum_tile;
@@ -737,14 +875,113 @@
     return pixel_tile_in(static_answer[tile] + 1);
   endfunction
 
+  function automatic string kind_name(int kind);
+    case (kind)
+      KIND_NORMAL: return "normal";
+      KIND_INSIDE: return "first beat inside a tile";
+      KIND_RELEASE: return "first beat releasing a table unused";
+      KIND_OLDER: return "first beat with an older tag";
+      default: return "first beat waiting for a table";
+    endcase
+  endfunction
+
+  function automatic string before_name(int code, int dropped);
+    string text;
+    case (code)
+      BEFORE_RESET: text = "after a core reset";
+      BEFORE_FULL: text = "after a full tile";
+      BEFORE_EARLY_LAST: text = "after an early tlast";
+      BEFORE_NO_LAST: text = "after beat 16383 without tlast";
+      default: text = "inside a tile";
+    endcase
+    if (dropped > 0)
+      text = $sformatf("%s and %0d dropped beats", text, dropped);
+    return text;
+  endfunction
+
+  // Latest edge for the depth beat of a first beat taken inside a tile. Blur and the other table are free
+  // once the interrupted tile's first depth beat is out, and each table compared after it is blurred once
+  // its pixel tile has ended and the table before it has been released.
+  function automatic int table_deadline(int accept_edge);
+    int free_edge;
+    int ready_edge;
+    int end_edge;
+    int iterations;
+    free_edge = first_depth_edge;
+    for (int i = 0; i < compared_count; i++) begin
+      end_edge = pix_end_edge[compared_tiles[i]];
+      if (end_edge < 0)
+        return -1;
+      iterations = table_iterations[compared_tiles[i]];
+      if (iterations < 1 || iterations > 8)
+        iterations = 8;
+      ready_edge = (end_edge > free_edge ? end_edge : free_edge) + BLUR_ITERATION_CYCLES * iterations + TABLE_MARGIN;
+      free_edge = ready_edge > accept_edge ? ready_edge : accept_edge;
+    end
+    return (free_edge > accept_edge ? free_edge : accept_edge) + LATENCY_LIMIT;
+  endfunction
+
+  // limits of a first beat, and one log line for it
+  function automatic int first_beat_latency(int slot, int guide_tag, int kind, int latency, bit measured);
+    int limit;
+    int deadline;
+    int next;
+    int end_edge;
+    string bound;
+    string ended;
+
+    limit = kind == KIND_NORMAL ? LATENCY_NORMAL : LATENCY_LIMIT;
+    bound = "";
+    if (measured && kind == KIND_INSIDE) begin
+      deadline = table_deadline(track_edge[slot]);
+      if (deadline < 0) begin
+        fail($sformatf("first beat of guide tile %0d answered from a table whose pixel tile has not ended",
+                       track_tile[slot]));
+      end
+      else if (deadline <= track_edge[slot] + LATENCY_LIMIT) begin
+        bound = ", table ready by the plan";
+      end
+      else begin
+        bound = $sformatf(", table bound %0d cycles", deadline - track_edge[slot]);
+        if (latency > LATENCY_LIMIT) begin
+          kind = KIND_WAITING;
+          limit = deadline - track_edge[slot];
+          if (waiting_slack < 0 || deadline - clk_edges < waiting_slack)
+            waiting_slack = deadline - clk_edges;
+          next = track_head % TRACK_DEPTH;
+          if (track_head != track_tail && track_edge[next] < clk_edges - LATENCY_LIMIT)
+            fail($sformatf("guide beat %0d of guide tile %0d taken while the first beat of guide tile %0d waited",
+                           track_beat[next], track_tile[next], track_tile[slot]));
+        end
+      end
+    end
+    if (measured && latency > limit)
+      fail($sformatf("depth beat taken %0d cycles after the first beat of guide tile %0d, limit %0d (%s)", latency,
+                     track_tile[slot], limit, kind_name(kind)));
+
+    ended = "no table";
+    if (compared_count > 0) begin
+      end_edge = pix_end_edge[compared_tiles[compared_count - 1]];
+      ended = end_edge < 0 ? "its pixel tile not ended"
+            : $sformatf("its pixel tile ended %0d cycles before", track_edge[slot] - end_edge);
+    end
+    $display("first beat of guide tile %0d (tag %0d) %s: %s, diff %s, %s, %s%s",
+             track_tile[slot], guide_tag, before_name(track_before[slot], track_dropped[slot]), kind_name(kind),
+             compared_differences, ended,
+             measured ? $sformatf("latency %0d, limit %0d", latency, limit) : "not measured, sink not ready", bound);
+    return kind;
+  endfunction
+
   function automatic void depth_taken(logic [34:0] beat);
     logic [34:0] expected;
     int slot;
     int latency;
     int guide_tag;
     int guide_tile;
-    int latency_limit;
     int released_before;
+    int unused;
+    int kind;
+    bit measured;
 
     dep_taken++;
     core_activity_edge = clk_edges;
@@ -763,9 +1000,8 @@
     track_head++;
 
     latency = clk_edges - track_edge[slot];
-    latency_limit = LATENCY_DESIGN;
-    if (track_inside[slot])
-      latency_limit = LATENCY_LIMIT;
+    measured = track_clear[slot] && track_stalls[slot] == sink_stalls;
+    kind = KIND_NORMAL;
 
     if (track_beat[slot] == 0) begin
       if (guide_head == guide_tail) begin
@@ -777,22 +1013,36 @@
       guide_head++;
       released_before = releases;
       answer_outcome = resolve_guide(guide_tag, answer_tile);
-      if (releases - released_before > (answer_outcome == OUTCOME_EXACT ? 1 : 0))
-        latency_limit = LATENCY_LIMIT;
+      unused = releases - released_before - (answer_outcome == OUTCOME_EXACT ? 1 : 0);
       if (answer_outcome == 0)
         fail($sformatf("guide tile %0d (tag %0d) answered with no table", guide_tile, guide_tag));
       if (tag_mode && answer_outcome == OUTCOME_EXACT
           && (guide_tile < 0 || guide_tile >= answer_total || static_answer[guide_tile] != answer_tile))
         fail($sformatf("guide tile %0d meets table %0d, a pairing the vectors do not hold", guide_tile, answer_tile));
-    end
-
-    // the first beat of a tile that starts inside another or releases a table unused may take the full limit
-    if (latency_measured) begin
-      if (latency > latency_max)
-        latency_max = latency;
-      if (latency - 1 > latency_limit)
-        fail($sformatf("depth beat presented %0d cycles after its guide beat, limit %0d (guide tile %0d beat %0d)",
-                       latency - 1, latency_limit, track_tile[slot], track_beat[slot]));
+      if (answer_outcome == OUTCOME_INVALID)
+        kind = KIND_OLDER;
+      if (unused > 0)
+        kind = KIND_RELEASE;
+      if (track_inside[slot])
+        kind = KIND_INSIDE;
+      kind = first_beat_latency(slot, guide_tag, kind, latency, measured);
+      first_depth_edge = clk_edges;
+    end
+    else if (measured && latency > LATENCY_NORMAL) begin
+      fail($sformatf("depth beat taken %0d cycles after its guide beat, limit %0d (guide tile %0d beat %0d)", latency,
+                     LATENCY_NORMAL, track_tile[slot], track_beat[slot]));
+    end
+
+    kind_beats[kind]++;
+    if (measured) begin
+      kind_measured[kind]++;
+      if (latency > kind_worst[kind])
+        kind_worst[kind] = latency;
+      if (kind != KIND_WAITING) begin
+        latency_beats++;
+        if (latency > latency_max)
+          latency_max = latency;
+      end
     end
 
     if (!tag_mode) begin
@@ -836,6 +1086,8 @@
     track_head = 0;
     track_tail = 0;
     releases = 0;
+    guide_before = BEFORE_RESET;
+    guide_dropped = 0;
     if (traffic_before_reset)
       tag_mode = 1'b1;
     core_epoch++;
@@ -882,10 +1134,15 @@
       lum_offer = 1'b0;
       lum_gap = draw_gap(lum_mode, STREAM_LUM, 1);
     end
+
+    // the replay runs with the sink always ready, from a drained pipeline
+    if (lum_next == replay_from)
+      sink_mode = SINK_READY;
     if (!lum_offer) begin
       if (lum_gap > 0)
         lum_gap--;
-      else if (lum_next < lum_limit && lum_next < lum_total && guide_start_allowed(lum_next)) begin
+      else if (lum_next < lum_limit && lum_next < lum_total && guide_start_allowed(lum_next)
+               && !(lum_next == replay_from && track_head != track_tail)) begin
         lum_offer = 1'b1;
         lum_offer_index = lum_next;
       end
@@ -902,7 +1159,10 @@
     case (sink_mode)
       SINK_READY: dep_ready_offer = 1'b1;
       SINK_RANDOM: begin
-        if (sink_stall > 0) begin
+        if (dep_taken < SINK_LEAD_BEATS) begin
+          dep_ready_offer = 1'b1;
+        end
+        else if (sink_stall > 0) begin
           sink_stall--;
           dep_ready_offer = 1'b0;
         end
@@ -949,6 +1209,12 @@
       guide_taken(lum_offer_index);
     if (dep_transfer)
       depth_taken(dep_payload_sample);
+    if (!dep_ready_offer && track_head != track_tail) begin
+      sink_clear = 1'b0;
+      sink_stalls++;
+    end
+    if (track_head == track_tail)
+      sink_clear = 1'b1;
     if (core_reset_pending && clk_edges >= core_hold_from) begin
       core_reset_pending = 1'b0;
       reset_core_models();
@@ -1315,9 +1581,24 @@
     if (steady > RATE_LIMIT)
       fail($sformatf("%0d cycles per tile, more than %0d", steady, RATE_LIMIT));
     $display("FIGURE tile_cycles %0d", steady);
-    $display("FIGURE slice_latency %0d", latency_max);
   endtask
 
+  function automatic void report_latency();
+    string worst;
+    for (int k = 0; k < KINDS; k++) begin
+      worst = kind_measured[k] == 0 ? "none measured" : $sformatf("worst %0d", kind_worst[k]);
+      if (k == KIND_WAITING && kind_measured[k] > 0)
+        worst = $sformatf("%s, least slack to the table bound %0d", worst, waiting_slack);
+      else if (k != KIND_WAITING)
+        worst = $sformatf("%s, limit %0d", worst, k == KIND_NORMAL ? LATENCY_NORMAL : LATENCY_LIMIT);
+      $display("slice latency, %s: %0d of %0d beats measured, %s", kind_name(k), kind_measured[k], kind_beats[k], worst);
+    end
+    if (latency_beats == 0)
+      $display("slice latency: no beat measured, FIGURE slice_latency not given");
+    else
+      $display("FIGURE slice_latency %0d", latency_max);
+  endfunction
+
   // flags shared with forked processes
   bit poller_on = 1'b0;
   bit sweep_on = 1'b0;
@@ -1340,8 +1621,10 @@
   endtask
 
   // runs
-  task automatic run_vectors(bit idle_after_first);
+  task automatic run_vectors(bit idle_after_first, bit replay = 1'b0);
     load_case();
+    if (replay)
+      replay_case();
     pix_limit = 0;
     run_traffic(idle_after_first);
     wait_traffic_done();
@@ -1349,7 +1632,6 @@
 
   task automatic test_workload();
     sink_mode = SINK_READY;
-    latency_measured = 1'b1;
     run_vectors(1'b0);
     poller_on = 1'b0;
     final_checks(1'b1);
@@ -1364,16 +1646,15 @@
     final_checks(1'b1);
   endtask
 
-  task automatic test_plain(int pixel_mode, int guide_mode, int depth_mode);
+  task automatic test_plain(int pixel_mode, int guide_mode, int depth_mode, bit replay = 1'b0);
     pix_mode = pixel_mode;
     lum_mode = guide_mode;
     sink_mode = depth_mode;
-    latency_measured = depth_mode == SINK_READY;
     poller_on = 1'b1;
     fork
       status_poller();
     join_none
-    run_vectors(1'b0);
+    run_vectors(1'b0, replay);
     poller_on = 1'b0;
     while (apb_busy)
       @(negedge pclk);
@@ -1494,7 +1775,6 @@
   task automatic test_iterations();
     int iterations;
     sink_mode = SINK_READY;
-    latency_measured = 1'b1;
     load_case();
     case_iterations(iterations);
     write_iterations(iterations);
@@ -1515,12 +1795,12 @@
     int rounds;
     int base_tag;
     int start_count;
+    int cut_beats;
     real offset_ns;
     real width_ns;
 
     rounds = 8;
     sink_mode = SINK_READY;
-    latency_measured = 1'b1;
     write_iterations(1);
     traffic_expected = 1'b1;
     for (int round = 0; round < rounds; round++) begin
@@ -1564,6 +1844,26 @@
     #(SETTLE_NS);
     register_read(ADDR_STATUS, data, 1'b0);
     expect_read(ADDR_TILES, 32'h0, 1'b0);
+
+    // first beats inside a guide tile, while the next table is still in blur and once it is ready
+    traffic_expected = 1'b1;
+    for (int trial = 0; trial < 2; trial++) begin
+      start_count = dep_taken;
+      cut_beats = trial == 0 ? 32 : 3000;
+      add_cut_tiles(5 + 2 * trial, 400, cut_beats, 4);
+      pix_limit = pix_total;
+      lum_limit = lum_total;
+      while (dep_taken < start_count + cut_beats + 4 || track_head != track_tail)
+        @(negedge clk);
+      poll_register(ADDR_TILES, 32'hFFFF_FFFF, 32'(2 * trial + 2), 20000.0, "tables released after a cut guide tile");
+      poll_register(ADDR_STATUS, 32'h7, 32'h3, 5000.0, "framing flags of the cut guide tile");
+      register_write(ADDR_STATUS, 32'h7, 1'b0);
+    end
+    traffic_expected = 1'b0;
+    if (kind_measured[KIND_WAITING] == 0)
+      fail("no first beat waited for its table, so the table bound is unchecked");
+    if (kind_measured[KIND_INSIDE] == 0)
+      fail("no first beat inside a tile found its table ready");
   endtask
 
   // TILES may read the old count or 0 across a core reset, never a mix, and STATUS stays clear
@@ -1601,7 +1901,6 @@
     unmapped[6] = 12'h800;
     unmapped[7] = 12'hFFC;
     sink_mode = SINK_READY;
-    latency_measured = 1'b1;
 
     expect_read(ADDR_CTRL, 32'd8, 1'b0);
     expect_read(ADDR_STATUS, 32'd0, 1'b0);
@@ -1766,11 +2065,14 @@
       end
       "extremes": test_plain(SOURCE_STEADY, SOURCE_STEADY, SINK_RANDOM);
       "merge": test_plain(SOURCE_RUN_GAPS, SOURCE_STEADY, SINK_READY);
-      "tags": test_plain(SOURCE_STEADY, SOURCE_GAPS, SINK_RANDOM);
+      "tags": test_plain(SOURCE_STEADY, SOURCE_GAPS, SINK_RANDOM, 1'b1);
       "registers": test_registers();
       default: fail_now({"unknown test ", test_name});
     endcase
 
+    report_latency();
+    if (latency_beats == 0)
+      fail("no guide beat measured with the sink ready, so the slice latency is unchecked");
     if (error_count != 0)
       $display("BENCH FAIL %s: %0d errors", test_name, error_count);
     else
