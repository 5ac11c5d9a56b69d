--- a/rtl/decide.sv
+++ b/rtl/decide.sv
@@ -297,13 +297,33 @@
       end
     end
 
-    always_ff @(posedge clk) begin
+    // word registers, clocked only when they load
+    logic field_clk;
+    logic word_clk;
+
+    clock_gate u_field_gate (
+      .clk         (clk),
+      .enable      (stage_valid[DEPTH] && !complete),
+      .reset       (rst),
+      .test_enable (scan_en),
+      .gated_clk   (field_clk)
+    );
+
+    clock_gate u_word_gate (
+      .clk         (clk),
+      .enable      (complete),
+      .reset       (rst),
+      .test_enable (scan_en),
+      .gated_clk   (word_clk)
+    );
+
+    always_ff @(posedge field_clk) begin
       if (stage_valid[DEPTH] && !complete) begin
         field[done_vertex.b[1:0]] <= field_value;
       end
     end
 
-    always_ff @(posedge clk) begin
+    always_ff @(posedge word_clk) begin
       if (complete) begin
         word_addr[lane] <= {done_vertex.cy, done_vertex.cx, done_vertex.b[2]};
         for (int slot = 0; slot < 4; slot++) begin
@@ -340,7 +360,17 @@
     end
   end
 
-  always_ff @(posedge clk) begin
+  logic table_clk;
+
+  clock_gate u_table_gate (
+    .clk         (clk),
+    .enable      (|word_ready),
+    .reset       (rst),
+    .test_enable (scan_en),
+    .gated_clk   (table_clk)
+  );
+
+  always_ff @(posedge table_clk) begin
     if (|word_ready) begin
       table_addr <= word_ready[0] ? word_addr[0] : word_addr[1];
       table_wdata <= word_ready[0] ? word_data[0] : word_data[1];
--- a/rtl/depth_fifo.sv
+++ b/rtl/depth_fifo.sv
@@ -4,6 +4,7 @@
 ) (
   input  logic             clk,
   input  logic             rst,
+  input  logic             test_enable,
   input  logic             in_valid,
   input  logic [WIDTH-1:0] in_data,
   output logic             out_valid,
@@ -53,9 +54,25 @@
     end
   end
 
-  always_ff @(posedge clk) begin
-    if (in_valid) begin
-      entry[write_index] <= in_data;
+  // one clock gate per entry, open only for the entry being written
+  for (genvar index = 0; index < DEPTH; index++) begin : g_entry
+    logic write;
+    logic entry_clk;
+
+    assign write = in_valid & (write_index == INDEX_BITS'(index));
+
+    clock_gate entry_gate (
+      .clk         (clk),
+      .enable      (write),
+      .reset       (rst),
+      .test_enable (test_enable),
+      .gated_clk   (entry_clk)
+    );
+
+    always_ff @(posedge entry_clk) begin
+      if (write) begin
+        entry[index] <= in_data;
+      end
     end
   end
 
--- a/rtl/kyllini_sde.sv
+++ b/rtl/kyllini_sde.sv
@@ -178,6 +178,7 @@
   ) splat_accumulate (
     .clk(clk),
     .rst(splat_accumulate_reset),
+    .test_enable(scan_en),
     .cost_valid(cost_valid),
     .cost_values(cost_values),
     .luma(cost_luma),
--- a/rtl/result_table_port.sv
+++ b/rtl/result_table_port.sv
@@ -22,6 +22,7 @@
   logic                   address_clk;
   logic                   write_data_clk;
   logic                   read_data_clk;
+  logic                   macro_clk;
 
   assign request_any = |request_enable;
   assign request_store = request_any & request_write;
@@ -63,9 +64,19 @@
     write_data <= request_data;
   end
 
-  // macro
-  sram_result_table table_macro (
+  // macro, clocked only in the cycles that it samples chip_enable high
+  // An edge with ce_in low changes nothing in the macro but still costs its
+  // clock energy, so the gate opens on the registered chip_enable itself.
+  clock_gate macro_gate (
     .clk(clk),
+    .enable(chip_enable),
+    .reset(rst),
+    .test_enable(test_enable),
+    .gated_clk(macro_clk)
+  );
+
+  sram_result_table table_macro (
+    .clk(macro_clk),
     .chip_enable(chip_enable),
     .write_enable(write_enable),
     .address(address),
--- a/rtl/slice.sv
+++ b/rtl/slice.sv
@@ -626,8 +626,9 @@
     .WIDTH      (35),
     .INDEX_BITS (3)
   ) output_fifo (
-    .clk       (clk),
-    .rst       (rst),
+    .clk         (clk),
+    .rst         (rst),
+    .test_enable (scan_en),
     .in_valid  (fifo_valid),
     .in_data   (fifo_data),
     .out_valid (dep_tvalid),
--- a/rtl/splat_accumulate.sv
+++ b/rtl/splat_accumulate.sv
@@ -3,6 +3,7 @@
 ) (
   input  logic                                  clk,
   input  logic                                  rst,
+  input  logic                                  test_enable,
 
   input  logic                                  cost_valid,
   input  logic [1:0][CANDIDATES-1:0][5:0]       cost_values,
@@ -27,6 +28,9 @@
 
   logic [7:0][CANDIDATES-1:0][6:0]     increment;
   logic [7:0][1:0]                     count_increment;
+  logic [7:0]                          increment_held;
+  logic [7:0]                          increment_clk;
+  logic [7:0]                          run_clk;
   logic                                increment_first;
   logic                                increment_last;
   logic [3:0]                          increment_cx;
@@ -42,12 +46,25 @@
   end
 
   // per-bin increments, zero while no beat so the loop below holds
+  // A bin's increment and run registers take a clock only while the bin is
+  // hit or its increment is not yet back to zero, because a beat hits at most
+  // two of the eight bins. Every closed edge would have loaded the value the
+  // register already holds.
   for (genvar b = 0; b < 8; b++) begin : bin
     assign hit_even[b] = cost_valid & (bin_even == 3'(b));
     assign hit_odd[b] = cost_valid & (bin_odd == 3'(b));
+    assign increment_held[b] = (|increment[b]) | (|count_increment[b]);
+
+    clock_gate increment_gate (
+      .clk(clk),
+      .enable(hit_even[b] | hit_odd[b] | increment_held[b]),
+      .reset(rst),
+      .test_enable(test_enable),
+      .gated_clk(increment_clk[b])
+    );
 
     for (genvar d = 0; d < CANDIDATES; d++) begin : candidate
-      always_ff @(posedge clk) begin
+      always_ff @(posedge increment_clk[b]) begin
         case ({hit_odd[b], hit_even[b]})
           2'b11:   increment[b][d] <= pair_sum[d];
           2'b01:   increment[b][d] <= {1'b0, cost_values[0][d]};
@@ -57,7 +74,7 @@
       end
     end
 
-    always_ff @(posedge clk) begin
+    always_ff @(posedge increment_clk[b]) begin
       count_increment[b] <= {1'b0, hit_even[b]} + {1'b0, hit_odd[b]};
     end
   end
@@ -81,13 +98,21 @@
 
   // run accumulators, reloaded on the first beat of a run
   for (genvar b = 0; b < 8; b++) begin : accumulate
+    clock_gate run_gate (
+      .clk(clk),
+      .enable(increment_first | increment_held[b]),
+      .reset(rst),
+      .test_enable(test_enable),
+      .gated_clk(run_clk[b])
+    );
+
     for (genvar d = 0; d < CANDIDATES; d++) begin : candidate
-      always_ff @(posedge clk) begin
+      always_ff @(posedge run_clk[b]) begin
         run_sums[b][d] <= (increment_first ? 10'd0 : run_sums[b][d]) + {3'd0, increment[b][d]};
       end
     end
 
-    always_ff @(posedge clk) begin
+    always_ff @(posedge run_clk[b]) begin
       run_counts[b] <= (increment_first ? 5'd0 : run_counts[b]) + {3'd0, count_increment[b]};
     end
   end
--- a/rtl/tile_bank_port.sv
+++ b/rtl/tile_bank_port.sv
@@ -23,6 +23,7 @@
   logic                   address_clk;
   logic                   write_data_clk;
   logic                   read_data_clk;
+  logic                   macro_clk;
 
   assign request_any = |request_enable;
   assign request_store = request_any & request_write;
@@ -64,11 +65,21 @@
     write_data <= request_data;
   end
 
-  // macro
+  // macro, clocked only in the cycles that it samples chip_enable high
+  // An edge with ce_in low changes nothing in the macro but still costs its
+  // clock energy, so the gate opens on the registered chip_enable itself.
+  clock_gate macro_gate (
+    .clk(clk),
+    .enable(chip_enable),
+    .reset(rst),
+    .test_enable(test_enable),
+    .gated_clk(macro_clk)
+  );
+
   sram_tile_bank #(
     .RECORD_BITS(RECORD_BITS)
   ) bank (
-    .clk(clk),
+    .clk(macro_clk),
     .chip_enable(chip_enable),
     .write_enable(write_enable),
     .address(address),
