diff -ruN a/formal/edits/pixel_input_held.sed b/formal/edits/pixel_input_held.sed
--- a/formal/edits/pixel_input_held.sed
+++ b/formal/edits/pixel_input_held.sed	2026-12-24 00:16:40.601728505 +0000
@@ -0,0 +1 @@
+s/^      pix_tready <= data_due | start_ready_next;$/      pix_tready <= start_ready_next;/
diff -ruN a/formal/proofs.mk b/formal/proofs.mk
--- a/formal/proofs.mk
+++ b/formal/proofs.mk	2026-12-24 00:16:40.601611876 +0000
@@ -4,10 +4,10 @@
 
 PROOF_TASKS := slice:hold slice:hold_no_wait slice:hold_no_match \
 	slice:rules slice:rules_cover slice:rules_off_cell \
-	splat:prove splat:no_clear splat:done_idle
+	splat:prove splat:no_clear splat:done_idle splat:port splat:port_held
 
 PROOF_COPIES := $(addprefix $(FORMAL_COPIES)/, slice_no_wait.sv slice_no_match.sv slice_off_cell.sv \
-	tile_control_no_clear.sv splat_merge_done_idle.sv blur.sv)
+	tile_control_no_clear.sv splat_merge_done_idle.sv blur.sv pixel_input_held.sv)
 
 .PHONY: proofs property-checks
 
@@ -30,6 +30,9 @@
 $(FORMAL_COPIES)/splat_merge_%.sv: rtl/splat_merge.sv formal/edits/splat_merge_%.sed
 	$(proof_copy)
 
+$(FORMAL_COPIES)/pixel_input_%.sv: rtl/pixel_input.sv formal/edits/pixel_input_%.sed
+	$(proof_copy)
+
 # the parser lacks $$onehot0, so blur is read with its check written as a count
 $(FORMAL_COPIES)/blur.sv: rtl/blur.sv formal/edits/blur.sed
 	$(proof_copy)
diff -ruN a/formal/splat.sby b/formal/splat.sby
--- a/formal/splat.sby
+++ b/formal/splat.sby	2026-12-24 00:16:44.512122029 +0000
@@ -1,7 +1,9 @@
 [tasks]
 prove
+port
 no_clear negative
 done_idle negative
+port_held held
 
 [options]
 timeout 900
@@ -10,6 +12,11 @@
 negative: mode prove
 negative: depth 6
 negative: expect fail
+port: mode prove
+port: depth 6
+held: mode prove
+held: depth 6
+held: expect unknown
 
 [engines]
 smtbmc yices
@@ -18,7 +25,13 @@
 prove: read_slang --top splat_path clock_gate.sv splat_path.sv blur.sv pixel_input.sv cost.sv splat_accumulate.sv splat_merge.sv tile_control.sv
 no_clear: read_slang --top splat_path clock_gate.sv splat_path.sv blur.sv pixel_input.sv cost.sv splat_accumulate.sv splat_merge.sv tile_control_no_clear.sv
 done_idle: read_slang --top splat_path clock_gate.sv splat_path.sv blur.sv pixel_input.sv cost.sv splat_accumulate.sv splat_merge_done_idle.sv tile_control.sv
-chformal -remove -assert a:src=blur.sv:* a:src=pixel_input.sv:* a:src=cost.sv:* a:src=splat_accumulate.sv:* a:src=splat_merge*.sv:* a:src=tile_control*.sv:*
+port: read_slang --top splat_path clock_gate.sv splat_path.sv blur.sv pixel_input.sv cost.sv splat_accumulate.sv splat_merge.sv tile_control.sv
+held: read_slang --top splat_path clock_gate.sv splat_path.sv blur.sv pixel_input_held.sv cost.sv splat_accumulate.sv splat_merge.sv tile_control.sv
+prove: chformal -remove -assert a:src=blur.sv:* a:src=pixel_input.sv:* a:src=cost.sv:* a:src=splat_accumulate.sv:* a:src=splat_merge*.sv:* a:src=tile_control*.sv:*
+no_clear: chformal -remove -assert a:src=blur.sv:* a:src=pixel_input.sv:* a:src=cost.sv:* a:src=splat_accumulate.sv:* a:src=splat_merge*.sv:* a:src=tile_control*.sv:*
+done_idle: chformal -remove -assert a:src=blur.sv:* a:src=pixel_input.sv:* a:src=cost.sv:* a:src=splat_accumulate.sv:* a:src=splat_merge*.sv:* a:src=tile_control*.sv:*
+port: chformal -remove -assert a:src=blur.sv:* a:src=cost.sv:* a:src=splat_accumulate.sv:* a:src=splat_merge*.sv:* a:src=tile_control*.sv:*
+held: chformal -remove -assert a:src=blur.sv:* a:src=cost.sv:* a:src=splat_accumulate.sv:* a:src=splat_merge*.sv:* a:src=tile_control*.sv:*
 prep -flatten -top splat_path
 
 [files]
@@ -26,10 +39,18 @@
 splat_path.sv
 ../build/formal/src/blur.sv
 ../rtl/cost.sv
-../rtl/pixel_input.sv
+port: ../rtl/pixel_input.sv
+prove: ../rtl/pixel_input.sv
+no_clear: ../rtl/pixel_input.sv
+done_idle: ../rtl/pixel_input.sv
+held: ../build/formal/src/pixel_input_held.sv
 ../rtl/splat_accumulate.sv
 prove: ../rtl/splat_merge.sv
 prove: ../rtl/tile_control.sv
+port: ../rtl/splat_merge.sv
+port: ../rtl/tile_control.sv
+held: ../rtl/splat_merge.sv
+held: ../rtl/tile_control.sv
 no_clear: ../rtl/splat_merge.sv
 no_clear: ../build/formal/src/tile_control_no_clear.sv
 done_idle: ../build/formal/src/splat_merge_done_idle.sv
diff -ruN a/formal/splat_path.sv b/formal/splat_path.sv
--- a/formal/splat_path.sv
+++ b/formal/splat_path.sv	2026-12-24 00:15:05.910794081 +0000
@@ -32,6 +32,7 @@
 
   // pixel input to splat merge
   logic        splat_buffer_free;
+  logic        other_buffer_free;
   logic        tile_start;
   logic [11:0] tile_base;
   logic [3:0]  tile_tag;
@@ -56,6 +57,7 @@
     .pix_tvalid(pix_tvalid),
     .pix_tready(pix_tready),
     .splat_buffer_free(splat_buffer_free),
+    .other_buffer_free(other_buffer_free),
     .tile_start(tile_start),
     .tile_base(tile_base),
     .tile_tag(tile_tag),
@@ -197,6 +199,7 @@
     .clk(clk),
     .rst(rst),
     .splat_buffer_free(splat_buffer_free),
+    .other_buffer_free(other_buffer_free),
     .tile_start(tile_start),
     .tile_base(tile_base),
     .tile_tag(tile_tag),
