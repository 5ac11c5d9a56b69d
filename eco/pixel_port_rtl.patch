diff -ruN a/rtl/kyllini_sde.sv b/rtl/kyllini_sde.sv
--- a/rtl/kyllini_sde.sv
+++ b/rtl/kyllini_sde.sv
@@ -100,6 +100,7 @@
 
   // pixel input
   logic        splat_buffer_free;
+  logic        other_buffer_free;
   logic        tile_start;
   logic [11:0] tile_base;
   logic [3:0]  tile_tag;
@@ -125,6 +126,7 @@
     .pix_tvalid(pix_tvalid),
     .pix_tready(pix_tready),
     .splat_buffer_free(splat_buffer_free),
+    .other_buffer_free(other_buffer_free),
     .tile_start(tile_start),
     .tile_base(tile_base),
     .tile_tag(tile_tag),
@@ -339,6 +341,7 @@
     .clk(clk),
     .rst(tile_control_reset),
     .splat_buffer_free(splat_buffer_free),
+    .other_buffer_free(other_buffer_free),
     .tile_start(tile_start),
     .tile_base(tile_base),
     .tile_tag(tile_tag),
diff -ruN a/rtl/pixel_input.sv b/rtl/pixel_input.sv
--- a/rtl/pixel_input.sv
+++ b/rtl/pixel_input.sv
@@ -12,6 +12,7 @@
   output logic        pix_tready,
 
   input  logic        splat_buffer_free,
+  input  logic        other_buffer_free,
   output logic        tile_start,
   output logic [11:0] tile_base,
   output logic [3:0]  tile_tag,
@@ -35,25 +36,23 @@
   logic [31:0] front_data;
   logic        front_header;
   logic        front_last;
-  logic        skid_valid;
-  logic [31:0] skid_data;
-  logic        skid_header;
-  logic        skid_last;
-  logic        front_vacate;
-  logic        front_load;
-  logic        skid_valid_next;
+  logic        front_fresh;
 
   logic        in_tile;
   logic        in_tile_next;
   logic [13:0] beat_count;
+  logic [13:0] beat_count_next;
   logic        count_last;
   logic        end_pending;
   logic        end_pending_ok;
-  logic        start_delayed;
+
+  logic [1:0]  buffers_free;
+  logic [1:0]  starts_pending;
+  logic        start_ready;
+  logic        start_ready_next;
 
   logic        is_header;
   logic        is_data;
-  logic        header_allowed;
   logic        take_header;
   logic        end_by_header;
   logic        pass_beat;
@@ -62,19 +61,25 @@
   logic        end_by_beat;
   logic        end_normal;
   logic        framing_error;
-  logic        empty_tile;
-  logic        empty_flagged;
   logic        base_ok;
 
+  logic        header_next;
+  logic        last_next;
+  logic        data_due;
+
   // header and beat decode
   assign is_header = front_valid & front_header;
   assign is_data = front_valid & ~front_header;
   assign count_last = &beat_count;
 
-  // a second tile_start needs tile control to have updated splat_buffer_free first
-  assign header_allowed = splat_buffer_free & ~start_delayed;
+  // Tile control shows a start in its buffer states two cycles after take_header, so the starts of
+  // this cycle and the last one are taken off the free buffers that it shows.
+  assign buffers_free = 2'(splat_buffer_free) + 2'(other_buffer_free);
+  assign starts_pending = 2'(tile_start) + 2'(take_header);
+  assign start_ready_next = buffers_free > starts_pending;
 
-  assign take_header = is_header & ~in_tile & header_allowed;
+  // a header inside a tile ends it and starts the next one in the same cycle
+  assign take_header = is_header & start_ready;
   assign end_by_header = is_header & in_tile;
   assign pass_beat = is_data & in_tile;
   assign drop_beat = is_data & ~in_tile;
@@ -84,49 +89,45 @@
   assign end_normal = pass_beat & front_last & count_last;
   assign framing_error = end_by_header | drop_beat | (end_by_beat & ~end_normal);
 
-  // A header behind a header that waits for a buffer makes an empty tile. Its
-  // event is raised now rather than when a buffer frees and the second header
-  // ends the tile, and that later end raises none.
-  assign empty_tile = is_header & ~in_tile & skid_valid & skid_header;
-
   assign in_tile_next = take_header | (in_tile & ~end_by_header & ~end_by_beat);
+  assign beat_count_next = take_header ? 14'd0 : beat_count + 14'(pass_beat);
   assign base_ok = {1'b0, front_data[11:0]} <= BASE_LIMIT;
 
-  // input register and skid buffer
+  // input register
   assign accept = pix_tvalid & pix_tready;
-  assign front_vacate = ~front_valid | front_take;
-  assign front_load = front_vacate & (skid_valid | accept);
-  assign skid_valid_next = ~front_vacate & (skid_valid | accept);
+
+  // The input register holds a header or the tile's last data beat in the next cycle, so the beat after it
+  // must be a header. pix_tready is then high only if that header will start its tile at once.
+  assign header_next = accept ? pix_tuser : is_header & ~take_header;
+  assign last_next = accept & ~pix_tuser & (pix_tlast | &beat_count_next);
+  assign data_due = in_tile_next & ~header_next & ~last_next;
 
   // port_rst comes a cycle ahead of rst, so that no beat is taken on the edge that resets the unit
   always_ff @(posedge clk) begin
     if (rst | port_rst) begin
       pix_tready <= 1'b0;
     end else begin
-      pix_tready <= ~skid_valid_next & (in_tile_next | splat_buffer_free);
+      pix_tready <= data_due | start_ready_next;
     end
   end
 
   always_ff @(posedge clk) begin
     if (rst) begin
       front_valid <= 1'b0;
-      skid_valid <= 1'b0;
+      front_fresh <= 1'b0;
+      start_ready <= 1'b0;
     end else begin
-      front_valid <= front_load | (front_valid & ~front_take);
-      skid_valid <= skid_valid_next;
+      front_valid <= accept | (front_valid & ~front_take);
+      front_fresh <= accept;
+      start_ready <= start_ready_next;
     end
   end
 
   always_ff @(posedge clk) begin
-    if (front_load) begin
-      front_data <= skid_valid ? skid_data : pix_tdata;
-      front_header <= skid_valid ? skid_header : pix_tuser;
-      front_last <= skid_valid ? skid_last : pix_tlast;
-    end
-    if (~front_vacate & accept) begin
-      skid_data <= pix_tdata;
-      skid_header <= pix_tuser;
-      skid_last <= pix_tlast;
+    if (accept) begin
+      front_data <= pix_tdata;
+      front_header <= pix_tuser;
+      front_last <= pix_tlast;
     end
   end
 
@@ -137,23 +138,11 @@
       beat_count <= 14'd0;
       end_pending <= 1'b0;
       end_pending_ok <= 1'b0;
-      start_delayed <= 1'b0;
-      empty_flagged <= 1'b0;
     end else begin
       in_tile <= in_tile_next;
-      if (empty_tile) begin
-        empty_flagged <= 1'b1;
-      end else if (end_by_header) begin
-        empty_flagged <= 1'b0;
-      end
-      if (take_header) begin
-        beat_count <= 14'd0;
-      end else if (pass_beat) begin
-        beat_count <= beat_count + 14'd1;
-      end
+      beat_count <= beat_count_next;
       end_pending <= end_by_beat;
       end_pending_ok <= end_normal;
-      start_delayed <= tile_start;
     end
   end
 
@@ -177,8 +166,8 @@
       end
       tile_end <= end_pending | end_by_header;
       tile_end_ok <= end_pending & end_pending_ok;
-      pix_framing_event <= (framing_error & ~(end_by_header & empty_flagged)) | (empty_tile & ~empty_flagged);
-      base_range_event <= take_header & ~base_ok;
+      pix_framing_event <= framing_error;
+      base_range_event <= front_fresh & is_header & ~base_ok;
     end
   end
 
@@ -199,4 +188,12 @@
     end
   end
 
+  // checks
+  always_ff @(posedge clk) begin
+    if (~rst) begin
+      assert (~accept | ~front_valid | front_take);
+      assert (~(pass_beat & ~end_by_beat & ~pix_tready));
+    end
+  end
+
 endmodule
diff -ruN a/rtl/tile_control.sv b/rtl/tile_control.sv
--- a/rtl/tile_control.sv
+++ b/rtl/tile_control.sv
@@ -4,6 +4,7 @@
 
   // pixel input
   output logic        splat_buffer_free,
+  output logic        other_buffer_free,
   input  logic        tile_start,
   input  logic [11:0] tile_base,
   input  logic [3:0]  tile_tag,
@@ -99,6 +100,7 @@
   end
 
   assign splat_buffer_free = !clearing && buffer_state[splat_pointer] == BUFFER_FREE;
+  assign other_buffer_free = !clearing && buffer_state[!splat_pointer] == BUFFER_FREE;
 
   // settings copy
   always_ff @(posedge clk) begin
