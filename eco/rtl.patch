diff -ruN a/rtl/kyllini_sde.sv b/rtl/kyllini_sde.sv
--- a/rtl/kyllini_sde.sv
+++ b/rtl/kyllini_sde.sv
@@ -288,6 +288,7 @@
   // slice
   logic         table_ready;
   logic [3:0]   table_tag;
+  logic         next_table_ready;
   logic         table_release;
   logic         slice_table_ce;
   logic [7:0]   slice_table_addr;
@@ -313,6 +314,7 @@
     .table_rdata(slice_table_rdata),
     .table_shown(table_ready),
     .table_tag(table_tag),
+    .next_table_shown(next_table_ready),
     .table_release(table_release),
     .lum_framing_event(lum_framing_event)
   );
@@ -355,6 +357,7 @@
     .decide_done(decide_done),
     .table_ready(table_ready),
     .table_tag(table_tag),
+    .next_table_ready(next_table_ready),
     .table_release(table_release),
     .lum_framing_event(lum_framing_event),
     .settings_load(settings_load),
diff -ruN a/rtl/slice.sv b/rtl/slice.sv
--- a/rtl/slice.sv
+++ b/rtl/slice.sv
@@ -17,6 +17,7 @@
 
   input  logic         table_shown,
   input  logic [3:0]   table_tag,
+  input  logic         next_table_shown,
   output logic         table_ce,
   output logic [7:0]   table_addr,
   input  logic [127:0] table_rdata,
@@ -57,6 +58,7 @@
   // the table is hidden for that cycle.
   logic table_ready;
   logic release_wait;
+  logic read_ready;
 
   assign table_ready = table_shown & ~release_wait;
   assign beat_start = lum_tuser[0];
@@ -277,9 +279,8 @@
     end
   end
 
-  // Tile control shows the next table's table_ready and table_tag, and routes
-  // reads to it, from the cycle after the registered release, which the port
-  // compare and the first read of the next table rely on.
+  // Tile control shows the next table's table_ready and table_tag from the
+  // cycle after the registered release, which the port compare relies on.
   always_ff @(posedge clk) begin
     if (rst) begin
       release_wait <= 1'b0;
@@ -295,7 +296,10 @@
 
   assign fetch_go = ~fetch_loading & ~fetch_done & ((fetch_cell == 11'd0) | table_held)
                     & (~record_full | consume) & ~flush;
-  assign table_ce = request_pending & table_ready;
+  // Tile control routes a read in the cycle of the registered release to the
+  // next table, so the first read of that table goes out a cycle early.
+  assign read_ready = release_wait ? next_table_shown : table_shown;
+  assign table_ce = request_pending & read_ready;
 
   always_ff @(posedge clk) begin
     if (rst) begin
@@ -641,7 +645,8 @@
       assert (~(port_release & (stage1_ahead | end_release)));
       assert (~(beat_keep & beat_start & stage1_valid & stage1.pending));
       assert (~(beat_keep & ~stage1_free));
-      assert (~(table_ce & ~table_ready));
+      assert (~(table_ce & ~read_ready));
+      assert (~(release_wait & table_ce & (table_addr != 8'd0)));
       assert (~(beat_keep & ~pop & (flight == CREDITS)));
       assert (~(beat_keep & beat_start & ~port_open & (port_pending | port_waits)));
       assert (~(stale_release & table_held));
diff -ruN a/rtl/tile_control.sv b/rtl/tile_control.sv
--- a/rtl/tile_control.sv
+++ b/rtl/tile_control.sv
@@ -28,6 +28,7 @@
   // slice
   output logic        table_ready,
   output logic [3:0]  table_tag,
+  output logic        next_table_ready,
   input  logic        table_release,
   input  logic        lum_framing_event,
 
@@ -75,6 +76,7 @@
   logic        decide_pointer;
   logic        decide_busy;
   logic        slice_pointer;
+  logic        read_pointer;
   logic [3:0]  iterations_setting;
   logic        settings_valid;
   logic        admit;
@@ -228,13 +230,18 @@
 
   assign table_ready = table_state[slice_pointer] == TABLE_READY;
   assign table_tag = table_tags[slice_pointer];
+  assign next_table_ready = table_state[!slice_pointer] == TABLE_READY;
+
+  // A read in the cycle of a release goes to the next table, whose first
+  // cell slice then fetches a cycle before the table is shown.
+  assign read_pointer = slice_pointer ^ table_release;
 
   // crossbar selects, read data returns three cycles after its request
   always_ff @(posedge clk) begin
     merge_buffer_delay[0] <= merge_buffer;
     merge_buffer_delay[1] <= merge_buffer_delay[0];
     merge_buffer_delay[2] <= merge_buffer_delay[1];
-    slice_pointer_delay <= {slice_pointer_delay[1:0], slice_pointer};
+    slice_pointer_delay <= {slice_pointer_delay[1:0], read_pointer};
   end
 
   assign merge_return = merge_buffer_delay[2];
@@ -243,8 +250,8 @@
   assign blur_return = blur_buffer;
   assign decide_select[0] = decide_busy && !decide_pointer;
   assign decide_select[1] = decide_busy && decide_pointer;
-  assign slice_select[0] = !slice_pointer;
-  assign slice_select[1] = slice_pointer;
+  assign slice_select[0] = !read_pointer;
+  assign slice_select[1] = read_pointer;
   assign slice_return = slice_pointer_delay[2];
 
   // status events and released tables
