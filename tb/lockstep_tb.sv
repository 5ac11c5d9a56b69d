`timescale 1ns/1ps

module lockstep_tb;

  localparam int TILE_BEATS = 16384;

  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic rst_n = 1'b0;
  logic presetn = 1'b0;
  logic [31:0] pix_tdata = '0;
  logic pix_tuser = 1'b0;
  logic pix_tlast = 1'b0;
  logic pix_tvalid = 1'b0;
  logic [15:0] lum_tdata = '0;
  logic [4:0] lum_tuser = '0;
  logic lum_tlast = 1'b0;
  logic lum_tvalid = 1'b0;
  logic dep_tready = 1'b0;
  logic [11:0] apb_paddr = '0;
  logic apb_psel = 1'b0;
  logic apb_penable = 1'b0;
  logic apb_pwrite = 1'b0;
  logic [31:0] apb_pwdata = '0;
  logic scan_en = 1'b0;
  logic [15:0] scan_in = '0;

  typedef struct packed {
    logic        pix_tready;
    logic        lum_tready;
    logic [31:0] dep_tdata;
    logic [1:0]  dep_tuser;
    logic        dep_tlast;
    logic        dep_tvalid;
    logic [31:0] apb_prdata;
    logic        apb_pready;
    logic        apb_pslverr;
    logic [15:0] scan_out;
  } outputs_t;

  outputs_t reference_out;
  outputs_t mutant_out;

  kyllini_sde reference (
    .clk(clk), .rst_n(rst_n), .pclk(pclk), .presetn(presetn),
    .pix_tdata(pix_tdata), .pix_tuser(pix_tuser), .pix_tlast(pix_tlast), .pix_tvalid(pix_tvalid),
    .pix_tready(reference_out.pix_tready),
    .lum_tdata(lum_tdata), .lum_tuser(lum_tuser), .lum_tlast(lum_tlast), .lum_tvalid(lum_tvalid),
    .lum_tready(reference_out.lum_tready),
    .dep_tdata(reference_out.dep_tdata), .dep_tuser(reference_out.dep_tuser), .dep_tlast(reference_out.dep_tlast),
    .dep_tvalid(reference_out.dep_tvalid), .dep_tready(dep_tready),
    .apb_paddr(apb_paddr), .apb_psel(apb_psel), .apb_penable(apb_penable), .apb_pwrite(apb_pwrite),
    .apb_pwdata(apb_pwdata), .apb_prdata(reference_out.apb_prdata), .apb_pready(reference_out.apb_pready),
    .apb_pslverr(reference_out.apb_pslverr),
    .scan_en(scan_en), .scan_in(scan_in), .scan_out(reference_out.scan_out)
  );

  kyllini_sde_mutant mutant (
    .clk(clk), .rst_n(rst_n), .pclk(pclk), .presetn(presetn),
    .pix_tdata(pix_tdata), .pix_tuser(pix_tuser), .pix_tlast(pix_tlast), .pix_tvalid(pix_tvalid),
    .pix_tready(mutant_out.pix_tready),
    .lum_tdata(lum_tdata), .lum_tuser(lum_tuser), .lum_tlast(lum_tlast), .lum_tvalid(lum_tvalid),
    .lum_tready(mutant_out.lum_tready),
    .dep_tdata(mutant_out.dep_tdata), .dep_tuser(mutant_out.dep_tuser), .dep_tlast(mutant_out.dep_tlast),
    .dep_tvalid(mutant_out.dep_tvalid), .dep_tready(dep_tready),
    .apb_paddr(apb_paddr), .apb_psel(apb_psel), .apb_penable(apb_penable), .apb_pwrite(apb_pwrite),
    .apb_pwdata(apb_pwdata), .apb_prdata(mutant_out.apb_prdata), .apb_pready(mutant_out.apb_pready),
    .apb_pslverr(mutant_out.apb_pslverr),
    .scan_en(scan_en), .scan_in(scan_in), .scan_out(mutant_out.scan_out)
  );

  always #0.42085 clk = ~clk;
  always #5 pclk = ~pclk;

  // run settings, gap chances in sixteenths
  int seed = 1;
  int tiles = 8;
  int pixel_gap = 0;
  int guide_gap = 0;
  int sink_gap = 0;
  int tail = 30;
  int iterations = 1;

  logic [31:0] state = 32'h12345678;

  function automatic logic [31:0] next_random();
    state ^= state << 13;
    state ^= state >> 17;
    state ^= state << 5;
    return state;
  endfunction

  function automatic int pick(int low, int high);
    return low + int'(next_random() % 32'(high - low + 1));
  endfunction

  typedef struct packed {
    logic [31:0] data;
    logic        user;
    logic        last;
  } pixel_beat_t;

  typedef struct packed {
    logic [15:0] data;
    logic [4:0]  user;
    logic        last;
  } guide_beat_t;

  pixel_beat_t pixel_queue[$];
  guide_beat_t guide_queue[$];

  // empty, short and partial pixel tiles among whole ones
  task automatic queue_pixel_tile(int tile);
    int beats;
    int kind;
    pixel_beat_t beat;

    kind = pick(0, 15);
    beat.data = (next_random() & 32'hFFFF0000) | 32'(((tile % 16) << 12) | pick(0, 4000));
    beat.user = 1'b1;
    beat.last = 1'b0;
    pixel_queue.push_back(beat);
    if (kind == 0) return;
    beats = TILE_BEATS;
    if (kind == 1) beats = pick(1, TILE_BEATS - 1);
    if (kind == 3) beats = pick(1, 3);
    for (int i = 0; i < beats; i++) begin
      beat.data = next_random();
      beat.user = 1'b0;
      beat.last = (i == beats - 1) && kind != 2;
      pixel_queue.push_back(beat);
    end
  endtask

  // Guide tiles end early or restart near their end, where slice releases its
  // table on the last cell, and some carry an older tag.
  task automatic queue_guide_tile(int tile);
    int beats;
    int kind;
    int tag;
    int tag_kind;
    bit open_end;
    guide_beat_t beat;

    tag = tile % 16;
    tag_kind = pick(0, 15);
    if (tag_kind == 0) tag = (tag + 15) % 16;
    if (tag_kind == 1) tag = (tag + 8) % 16;
    kind = pick(0, 15);
    beats = TILE_BEATS;
    open_end = 1'b0;
    if (kind >= 1 && kind <= 5) begin
      beats = TILE_BEATS - pick(1, tail);
    end else if (kind >= 6 && kind <= 8) begin
      beats = TILE_BEATS - pick(1, tail);
      open_end = 1'b1;
    end else if (kind == 9) begin
      beats = pick(1, 40);
    end else if (kind == 10) begin
      beats = pick(1, 2);
    end else if (kind == 11) begin
      beats = pick(1, TILE_BEATS - 1);
      open_end = pick(0, 1);
    end
    for (int i = 0; i < beats; i++) begin
      beat.data = 16'(next_random());
      beat.user = i == 0 ? {4'(tag), 1'b1} : {4'(next_random()), 1'b0};
      beat.last = (i == beats - 1) && !open_end;
      guide_queue.push_back(beat);
    end
  endtask

  // a whole tile pair at the end releases every table before it
  task automatic queue_closing_pair(int tile);
    pixel_beat_t pixel;
    guide_beat_t guide;

    pixel = '{data: 32'((tile % 16) << 12), user: 1'b1, last: 1'b0};
    pixel_queue.push_back(pixel);
    for (int i = 0; i < TILE_BEATS; i++) begin
      pixel = '{data: next_random(), user: 1'b0, last: i == TILE_BEATS - 1};
      pixel_queue.push_back(pixel);
      guide = '{data: 16'(next_random()), user: i == 0 ? {4'(tile % 16), 1'b1} : 5'd0, last: i == TILE_BEATS - 1};
      guide_queue.push_back(guide);
    end
  endtask

  // blur iterations, fewer than the default to reach more tiles
  initial begin
    void'($value$plusargs("iterations=%d", iterations));
    wait (rst_n && presetn);
    @(negedge pclk);
    apb_psel = 1'b1;
    apb_pwrite = 1'b1;
    apb_paddr = 12'h000;
    apb_pwdata = 32'(iterations);
    @(negedge pclk);
    apb_penable = 1'b1;
    while (reference_out.apb_pready !== 1'b1) @(negedge pclk);
    @(negedge pclk);
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
  end

  initial begin
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("tiles=%d", tiles));
    void'($value$plusargs("pixel_gap=%d", pixel_gap));
    void'($value$plusargs("guide_gap=%d", guide_gap));
    void'($value$plusargs("sink_gap=%d", sink_gap));
    void'($value$plusargs("tail=%d", tail));
    state = 32'(seed) * 32'h9E3779B9 + 32'd1;
    repeat (8) void'(next_random());
    for (int t = 0; t < tiles; t++) begin
      queue_pixel_tile(t);
      queue_guide_tile(t);
    end
    queue_closing_pair(tiles);
    #33 presetn = 1'b1;
    #40 rst_n = 1'b1;
  end

  // cycles in which the two mutants could first act, counted on the reference
  longint record_window_open = 0;
  longint record_window_closed = 0;
  longint buffer_done_admit = 0;

  always @(posedge clk) begin
    if (rst_n) begin
      if (reference.slice.fetch_cell != 11'd1 && reference.slice.record_full && !reference.slice.table_held) begin
        if (reference.slice.port_open) record_window_open++;
        else record_window_closed++;
      end
      if (reference.tile_control.splat_done && reference.tile_control.admit) buffer_done_admit++;
    end
  end

  // sources and sink change on the falling edge, outputs are compared there
  longint cycle = 0;
  longint end_cycle = 0;
  longint mismatches = 0;
  bit pixel_on = 1'b0;
  bit guide_on = 1'b0;
  bit pixel_ready = 1'b0;
  bit guide_ready = 1'b0;

  always @(negedge clk) begin
    cycle++;
    if (rst_n) begin
      if (pix_tvalid && pixel_ready) begin
        void'(pixel_queue.pop_front());
        pixel_on = 1'b0;
      end
      if (lum_tvalid && guide_ready) begin
        void'(guide_queue.pop_front());
        guide_on = 1'b0;
      end
      pixel_ready = reference_out.pix_tready;
      guide_ready = reference_out.lum_tready;

      if (reference_out !== mutant_out) begin
        mismatches++;
        if (mismatches <= 5)
          $display("MISMATCH cycle %0d: reference %h, mutant %h", cycle, reference_out, mutant_out);
      end

      if (!pixel_on && pixel_queue.size() > 0 && pick(0, 15) >= pixel_gap) pixel_on = 1'b1;
      if (!guide_on && guide_queue.size() > 0 && pick(0, 15) >= guide_gap) guide_on = 1'b1;
      pix_tvalid = pixel_on;
      lum_tvalid = guide_on;
      if (pixel_on) {pix_tdata, pix_tuser, pix_tlast} = pixel_queue[0];
      else {pix_tdata, pix_tuser, pix_tlast} = {next_random(), 2'(next_random())};
      if (guide_on) {lum_tdata, lum_tuser, lum_tlast} = guide_queue[0];
      else {lum_tdata, lum_tuser, lum_tlast} = 22'(next_random());
      dep_tready = sink_gap == 0 ? 1'b1 : pick(0, 15) >= sink_gap;

      if (end_cycle == 0 && pixel_queue.size() == 0 && guide_queue.size() == 0 && !pixel_on && !guide_on)
        end_cycle = cycle + 3000;
      if ((end_cycle != 0 && cycle > end_cycle) || cycle > 64'd60000 * tiles + 200000) begin
        $display("LOCKSTEP %s seed %0d: %0d cycles, %0d mismatches, %0d pixel and %0d guide beats left",
                 (mismatches == 0 && end_cycle != 0) ? "PASS" : "FAIL", seed, cycle, mismatches,
                 pixel_queue.size(), guide_queue.size());
        $display("LOCKSTEP windows: record held off cell 1 with the port open %0d and closed %0d, end of splat with admission %0d",
                 record_window_open, record_window_closed, buffer_done_admit);
        $finish;
      end
    end
  end

endmodule
