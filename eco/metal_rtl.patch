diff -ruN a/rtl/apb_registers.sv b/rtl/apb_registers.sv
--- a/rtl/apb_registers.sv	2026-12-22 20:34:51.021248345 +0000
+++ b/rtl/apb_registers.sv	2026-12-22 20:35:12.934181138 +0000
@@ -14,7 +14,7 @@
   output logic        pslverr,
   output logic [3:0]  iterations,
   input  logic        status_load,
-  input  logic [2:0]  status_flags,
+  input  logic [3:0]  status_flags,
   input  logic [15:0] status_tiles
 );
 
@@ -22,8 +22,9 @@
   localparam logic [9:0] STATUS_WORD = 10'h001;
   localparam logic [9:0] TILES_WORD = 10'h002;
   localparam logic [9:0] INFO_WORD = 10'h003;
+  localparam logic [3:0] REVISION = 4'd1;
 
-  logic [2:0]  status;
+  logic [3:0]  status;
   logic [15:0] tiles;
   logic        select_ctrl;
   logic        select_status;
@@ -34,8 +35,8 @@
   logic [31:0] read_value;
   logic        respond;
   logic        commit;
-  logic [2:0]  status_clear;
-  logic [2:0]  status_set;
+  logic [3:0]  status_clear;
+  logic [3:0]  status_set;
 
   // address decode, byte offsets with bits 1:0 ignored
   assign select_ctrl = paddr[11:2] == CTRL_WORD;
@@ -58,13 +59,14 @@
       read_value[3:0] = iterations;
     end
     if (select_status) begin
-      read_value[2:0] = status;
+      read_value[3:0] = status;
     end
     if (select_tiles) begin
       read_value[15:0] = tiles;
     end
     if (select_info) begin
       read_value[4:0] = 5'(CANDIDATES);
+      read_value[11:8] = REVISION;
     end
   end
 
@@ -95,12 +97,12 @@
   end
 
   // status from the core, a set wins over a clear
-  assign status_clear = (commit && select_status) ? pwdata[2:0] : 3'd0;
-  assign status_set = status_load ? status_flags : 3'd0;
+  assign status_clear = (commit && select_status) ? pwdata[3:0] : 4'd0;
+  assign status_set = status_load ? status_flags : 4'd0;
 
   always_ff @(posedge pclk) begin
     if (rst) begin
-      status <= 3'd0;
+      status <= 4'd0;
     end else begin
       status <= (status & ~status_clear) | status_set;
     end
diff -ruN a/rtl/kyllini_sde.sv b/rtl/kyllini_sde.sv
--- a/rtl/kyllini_sde.sv	2026-12-22 20:34:51.026011601 +0000
+++ b/rtl/kyllini_sde.sv	2026-12-22 20:35:33.282072447 +0000
@@ -319,12 +319,24 @@
     .lum_framing_event(lum_framing_event)
   );
 
+  // A depth beat held by the stitcher is registered at the port, because dep_tready arrives late in the cycle, and
+  // travels to STATUS with the other events.
+  logic depth_stall_event;
+
+  always_ff @(posedge clk) begin
+    if (slice_early_reset) begin
+      depth_stall_event <= 1'b0;
+    end else begin
+      depth_stall_event <= dep_tvalid & ~dep_tready;
+    end
+  end
+
   // tile control
   logic        settings_load;
   logic [3:0]  settings_iterations;
   logic        status_enable;
   logic        status_start;
-  logic [2:0]  status_flags;
+  logic [3:0]  status_flags;
   logic [15:0] status_tiles;
   logic        clearing;
   logic [7:0]  clear_address;
@@ -360,6 +372,7 @@
     .next_table_ready(next_table_ready),
     .table_release(table_release),
     .lum_framing_event(lum_framing_event),
+    .depth_stall_event(depth_stall_event),
     .settings_load(settings_load),
     .settings_iterations(settings_iterations),
     .status_enable(status_enable),
@@ -450,7 +463,7 @@
   // registers and crossings
   logic [3:0]  iterations;
   logic        status_load;
-  logic [18:0] status_data;
+  logic [19:0] status_data;
 
   apb_registers #(
     .CANDIDATES(CANDIDATES)
@@ -468,7 +481,7 @@
     .pslverr(apb_pslverr),
     .iterations(iterations),
     .status_load(status_load),
-    .status_flags(status_data[18:16]),
+    .status_flags(status_data[19:16]),
     .status_tiles(status_data[15:0])
   );
 
@@ -487,7 +500,7 @@
   );
 
   config_crossing #(
-    .WIDTH(19)
+    .WIDTH(20)
   ) status_crossing (
     .source_clk(clk),
     .source_rst(crossing_core_reset),
diff -ruN a/rtl/tile_control.sv b/rtl/tile_control.sv
--- a/rtl/tile_control.sv	2026-12-22 20:34:51.026614900 +0000
+++ b/rtl/tile_control.sv	2026-12-22 20:35:12.934539949 +0000
@@ -31,13 +31,14 @@
   output logic        next_table_ready,
   input  logic        table_release,
   input  logic        lum_framing_event,
+  input  logic        depth_stall_event,
 
   // settings and status crossings
   input  logic        settings_load,
   input  logic [3:0]  settings_iterations,
   output logic        status_enable,
   input  logic        status_start,
-  output logic [2:0]  status_flags,
+  output logic [3:0]  status_flags,
   output logic [15:0] status_tiles,
 
   // crossbar selects
@@ -80,8 +81,8 @@
   logic [3:0]  iterations_setting;
   logic        settings_valid;
   logic        admit;
-  logic [2:0]  events;
-  logic [2:0]  events_pending;
+  logic [3:0]  events;
+  logic [3:0]  events_pending;
   logic [15:0] tiles_released;
   logic        release_counted;
   logic [3:0]  merge_buffer_delay [3];
@@ -255,17 +256,17 @@
   assign slice_return = slice_pointer_delay[2];
 
   // status events and released tables
-  assign events = {base_range_event, lum_framing_event, pix_framing_event};
+  assign events = {depth_stall_event, base_range_event, lum_framing_event, pix_framing_event};
 
   // The release can come from a guide beat in the same cycle, so the count
   // takes it one cycle later to keep the port path short.
   always_ff @(posedge clk) begin
     if (rst) begin
-      events_pending <= 3'd0;
+      events_pending <= 4'd0;
       release_counted <= 1'b0;
       tiles_released <= 16'd0;
     end else begin
-      events_pending <= (status_start ? 3'd0 : events_pending) | events;
+      events_pending <= (status_start ? 4'd0 : events_pending) | events;
       release_counted <= table_release;
       tiles_released <= tiles_released + 16'(release_counted);
     end
