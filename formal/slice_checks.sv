module slice_checks (
  input logic        clk,
  input logic        rst,
  input logic        scan_en,
  input logic [15:0] lum_tdata,
  input logic [4:0]  lum_tuser,
  input logic        lum_tlast,
  input logic        lum_tvalid,
  input logic        lum_tready,
  input logic        table_shown,
  input logic [3:0]  table_tag,
  input logic        table_release,
  input logic        beat_keep,
  input logic        stage1_free,
  input logic        first_held,
  input logic        direct_start,
  input logic        record_consumed
);

  logic started = 1'b0;
  logic past_stall = 1'b0;
  logic past_shown = 1'b0;
  logic past_release = 1'b0;
  logic past_reset = 1'b1;
  logic [15:0] past_data;
  logic [4:0] past_user;
  logic past_last;
  logic [3:0] past_tag;

  always_ff @(posedge clk) begin
    started <= 1'b1;
    past_stall <= lum_tvalid & ~lum_tready;
    past_data <= lum_tdata;
    past_user <= lum_tuser;
    past_last <= lum_tlast;
    past_shown <= table_shown;
    past_release <= table_release;
    past_tag <= table_tag;
    past_reset <= rst;
  end

  // reset in the first cycle, scan off
  always_comb begin
    if (!started) assume (rst);
    assume (!scan_en);
  end

  // A beat on the bus stays until taken and a shown table until released,
  // except after a reset, which tile control takes a cycle later than slice.
`ifdef INTERFACE_RULES
  always_comb begin
    if (started && !past_reset && past_stall)
      assume (lum_tvalid && lum_tdata == past_data && lum_tuser == past_user && lum_tlast == past_last);
    if (started && !past_reset && past_shown && !past_release)
      assume (table_shown && table_tag == past_tag);
  end
`endif

  // the stage-1 hold assertion of slice, restated for the run with free inputs
`ifdef STAGE1_HOLD
  always_comb begin
    if (started && !rst)
      stage1_hold: assert (~(beat_keep & ~stage1_free));
  end
`endif

`ifdef COVERS
  always_comb begin
    if (started && !rst) begin
      first_held_cover: cover (first_held);
      first_waits_cover: cover (first_held & lum_tvalid);
      direct_cover: cover (direct_start);
      consume_cover: cover (record_consumed);
      release_cover: cover (table_release);
    end
  end
`endif

endmodule

bind slice slice_checks checks (
  .clk             (clk),
  .rst             (rst),
  .scan_en         (scan_en),
  .lum_tdata       (lum_tdata),
  .lum_tuser       (lum_tuser),
  .lum_tlast       (lum_tlast),
  .lum_tvalid      (lum_tvalid),
  .lum_tready      (lum_tready),
  .table_shown     (table_shown),
  .table_tag       (table_tag),
  .table_release   (table_release),
  .beat_keep       (beat_keep),
  .stage1_free     (stage1_free),
  .first_held      (stage1_valid & stage1.start & ~advance),
  .direct_start    (bin_direct & beat_keep & beat_start),
  .record_consumed (consume & ~stage1.start)
);
