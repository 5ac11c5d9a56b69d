module slice (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  input  logic [15:0]  lum_tdata,
  input  logic [4:0]   lum_tuser,
  input  logic         lum_tlast,
  input  logic         lum_tvalid,
  output logic         lum_tready,

  output logic [31:0]  dep_tdata,
  output logic [1:0]   dep_tuser,
  output logic         dep_tlast,
  output logic         dep_tvalid,
  input  logic         dep_tready,

  input  logic         table_shown,
  input  logic [3:0]   table_tag,
  output logic         table_ce,
  output logic [7:0]   table_addr,
  input  logic [127:0] table_rdata,
  output logic         table_release,

  output logic         lum_framing_event
);

  // fifo entries plus its output register
  localparam logic [3:0] CREDITS = 4'd9;

  typedef struct packed {
    logic [15:0] luma;
    logic [3:0]  tag;
    logic        start;
    logic        last;
    logic        first;
    logic        slices;
    logic        pending;
  } guide_beat_t;

  // guide framing at the port
  logic        port_open;
  logic        port_open_next;
  logic [13:0] port_index;
  logic        accept;
  logic        beat_start;
  logic        beat_at_end;
  logic        beat_drop;
  logic        beat_keep;
  logic        beat_framing;
  guide_beat_t incoming;

  assign accept = lum_tvalid & lum_tready;

  // The release leaves slice through a register, to keep the guide port off
  // tile control's table state, so the next table is shown a cycle later and
  // the table is hidden for that cycle.
  logic table_ready;
  logic release_wait;

  assign table_ready = table_shown & ~release_wait;
  assign beat_start = lum_tuser[0];
  assign beat_at_end = port_index == 14'd16383;
  assign beat_drop = ~beat_start & ~port_open;
  assign beat_keep = accept & ~beat_drop;

  always_comb begin
    if (beat_start) begin
      beat_framing = port_open | lum_tlast;
    end else if (port_open) begin
      beat_framing = lum_tlast ^ beat_at_end;
    end else begin
      beat_framing = 1'b1;
    end
  end

  always_comb begin
    port_open_next = port_open;
    if (accept & beat_start) begin
      port_open_next = ~lum_tlast;
    end else if (accept & port_open) begin
      port_open_next = ~lum_tlast & ~beat_at_end;
    end
  end

  assign incoming.luma = lum_tdata;
  assign incoming.tag = lum_tuser[4:1];
  assign incoming.start = beat_start;
  assign incoming.last = lum_tlast | (~beat_start & beat_at_end);
  assign incoming.first = beat_start | (port_index[2:0] == 3'd0);
  assign incoming.slices = 1'b0;
  assign incoming.pending = 1'b0;

  always_ff @(posedge clk) begin
    if (rst) begin
      port_open <= 1'b0;
      port_index <= '0;
      lum_framing_event <= 1'b0;
    end else begin
      port_open <= port_open_next;
      lum_framing_event <= accept & beat_framing;
      if (accept & beat_start) begin
        port_index <= 14'd1;
      end else if (accept & port_open) begin
        port_index <= port_index + 14'd1;
      end
    end
  end

  // table state
  logic         tile_slices;
  logic         table_held;
  logic [10:0]  fetch_cell;
  logic         fetch_loading;
  logic         fetch_done;
  logic         request_pending;
  logic         request_half;
  logic [2:0]   read_valid;
  logic [2:0]   read_half;
  logic         record_full;
  logic         capture_low;
  logic         capture_high;
  logic         last_release;
  logic         head_record;
  logic         head_record_next;
  logic         second_word_next;
  logic         consume;
  logic         flush;
  logic         bin_direct;
  logic         bin_last;
  logic         stale_release;

  assign capture_low = read_valid[2] & ~read_half[2];
  assign capture_high = read_valid[2] & read_half[2];

  // The table is released once the second word of its last cell is in, some
  // 10 beats before its guide tile ends, so that the next table's first cell
  // is in the record register before the next start beat arrives.
  assign last_release = capture_high & fetch_done;

  // cell 0 of the head table, held or arriving
  assign head_record = fetch_cell == 11'd1;
  assign second_word_next = head_record & read_valid[1] & read_half[1];

  // tag rule at the port
  logic [15:0] tag_matches;
  logic [15:0] tag_ahead;
  logic [15:0] tag_behind;
  logic       port_close;
  logic       port_stale;
  logic       port_compare;
  logic       port_match;
  logic       port_ahead;
  logic       port_pending;
  logic       port_waits;
  logic       port_release;
  logic       port_discard;

  // A start beat inside a sliced tile releases the table in its own handshake
  // cycle, so that the next table is read from the following cycle on.
  // the outcome for each guide tag is ready before the beat arrives
  always_comb begin
    logic [3:0] diff;
    for (int g = 0; g < 16; g++) begin
      diff = 4'(g) - table_tag;
      tag_matches[g] = diff == 4'd0;
      tag_ahead[g] = ~diff[3] & (diff != 4'd0);
      tag_behind[g] = diff[3];
    end
  end

  assign port_close = beat_keep & beat_start & port_open & table_held;
  assign port_stale = beat_keep & beat_start & port_open & tile_slices & ~table_held & (fetch_cell == 11'd0);
  assign port_compare = beat_keep & beat_start & ~port_close & table_ready;
  assign port_match = port_compare & tag_matches[lum_tuser[4:1]];
  assign port_ahead = port_compare & tag_ahead[lum_tuser[4:1]];
  assign port_pending = beat_start & (port_close | port_ahead | ~table_ready);
  assign port_release = port_close | port_ahead;
  assign port_discard = port_stale;
  assign head_record_next = head_record & ((record_full & ~consume) | capture_high) & ~flush;
  assign port_waits = beat_keep & beat_start & (port_pending | (port_match & ~head_record_next));

  // stage 1
  logic        stage1_valid;
  guide_beat_t stage1;
  logic        stage1_waited;
  logic        stage1_free;
  logic        advance;
  guide_beat_t entering;
  logic        stage1_slices;
  logic        stage1_pending;

  assign stage1_free = ~stage1_valid | advance;

  always_comb begin
    entering = incoming;
    entering.slices = beat_start ? port_match : tile_slices;
    entering.pending = port_pending;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      stage1_valid <= 1'b0;
      stage1_waited <= 1'b0;
    end else begin
      stage1_waited <= stage1_valid & ~advance;
      if (stage1_free) begin
        stage1_valid <= beat_keep;
      end
    end
  end

  // a held start beat keeps the outcome of its tag compare
  always_ff @(posedge clk) begin
    if (stage1_free) begin
      stage1 <= entering;
    end else begin
      stage1.slices <= stage1_slices;
      stage1.pending <= stage1_pending;
    end
  end

  // tag rule and tile ends at stage 1
  logic [3:0] stage1_diff;
  logic       stage1_compare;
  logic       stage1_match;
  logic       stage1_behind;
  logic       stage1_ahead;
  logic       start_record;
  logic       direct;
  logic       end_slices;
  logic       end_release;
  logic       end_discard;
  logic       any_release;

  assign stage1_diff = stage1.tag - table_tag;
  assign stage1_compare = stage1_valid & stage1.start & stage1.pending & table_ready;
  assign stage1_match = stage1_compare & (stage1_diff == 4'd0);
  assign stage1_behind = stage1_compare & stage1_diff[3];
  assign stage1_ahead = stage1_compare & ~stage1_diff[3] & (stage1_diff != 4'd0);
  assign stage1_slices = stage1.pending ? stage1_match : stage1.slices;
  assign stage1_pending = stage1.pending & ~stage1_match & ~stage1_behind;

  // a start beat goes on once its first cell is held or its second word is one cycle away
  assign start_record = (head_record & record_full) | second_word_next;
  assign direct = stage1.start & ~record_full;
  assign advance = stage1_valid & (~stage1.start | (~stage1_pending & (~stage1_slices | start_record)));

  // A one-beat tile that takes its record from the read data releases the
  // table a cycle later, once that data is in.
  assign end_slices = advance & stage1.last & stage1_slices & ~(stage1.start & direct);
  assign end_release = (end_slices & (table_held | stage1_match)) | (bin_direct & bin_last);
  assign end_discard = end_slices & ~end_release & (fetch_cell == 11'd0) & ~consume;

  assign consume = advance & stage1.first & stage1_slices & ~direct;
  assign flush = port_release | port_discard | stage1_ahead | end_release | end_discard | stale_release;
  assign any_release = port_release | stage1_ahead | end_release | last_release | stale_release;

  always_ff @(posedge clk) begin
    if (rst) begin
      tile_slices <= 1'b0;
      table_held <= 1'b0;
    end else begin
      if (beat_keep & beat_start) begin
        tile_slices <= port_match;
        table_held <= port_match;
      end else if (stage1_match) begin
        tile_slices <= 1'b1;
        table_held <= 1'b1;
      end else if (stage1_behind) begin
        tile_slices <= 1'b0;
        table_held <= 1'b0;
      end
      if (any_release & ~(beat_keep & beat_start & port_match)) begin
        table_held <= 1'b0;
      end
    end
  end

  // Tile control shows the next table's table_ready and table_tag, and routes
  // reads to it, from the cycle after the registered release, which the port
  // compare and the first read of the next table rely on.
  always_ff @(posedge clk) begin
    if (rst) begin
      release_wait <= 1'b0;
    end else begin
      release_wait <= any_release;
    end
  end

  assign table_release = release_wait;

  // record prefetch, two words a cell, each request waiting for a ready table
  logic fetch_go;

  assign fetch_go = ~fetch_loading & ~fetch_done & ((fetch_cell == 11'd0) | table_held)
                    & (~record_full | consume) & ~flush;
  assign table_ce = request_pending & table_ready;

  always_ff @(posedge clk) begin
    if (rst) begin
      request_pending <= 1'b0;
      request_half <= 1'b0;
      table_addr <= '0;
      fetch_cell <= '0;
      fetch_loading <= 1'b0;
      fetch_done <= 1'b0;
    end else if (flush) begin
      request_pending <= 1'b1;
      request_half <= 1'b0;
      table_addr <= '0;
      fetch_cell <= 11'd1;
      fetch_loading <= 1'b1;
      fetch_done <= 1'b0;
    end else if (fetch_go) begin
      request_pending <= 1'b1;
      request_half <= 1'b0;
      table_addr <= {fetch_cell[10:8], fetch_cell[3:0], 1'b0};
      fetch_cell <= fetch_cell + 11'd1;
      fetch_loading <= 1'b1;
      fetch_done <= fetch_cell == 11'd2047;
    end else begin
      if (table_ce) begin
        request_pending <= ~request_half;
        request_half <= 1'b1;
        table_addr[0] <= 1'b1;
      end
      if (capture_high) begin
        fetch_loading <= 1'b0;
      end
      if (last_release) begin
        fetch_done <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      read_valid <= '0;
    end else begin
      read_valid <= {read_valid[1:0], table_ce} & {3{~flush}};
    end
  end

  always_ff @(posedge clk) begin
    read_half <= {read_half[1:0], table_addr[0]};
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      record_full <= 1'b0;
    end else if (flush) begin
      record_full <= 1'b0;
    end else if (capture_high & ~bin_direct) begin
      record_full <= 1'b1;
    end else if (consume) begin
      record_full <= 1'b0;
    end
  end

  // record registers
  logic [3:0][15:0] next_low_disparity;
  logic [3:0]       next_low_valid;
  logic [3:0][15:0] next_high_disparity;
  logic [3:0]       next_high_valid;
  logic [3:0][15:0] read_disparity;
  logic [3:0]       read_valid_bits;
  logic [7:0][15:0] cell_disparity;
  logic [7:0]       cell_valid;
  logic [7:0][15:0] record_disparity;
  logic [7:0]       record_valid;
  logic             next_low_clk;
  logic             next_high_clk;
  logic             cell_clk;
  logic             cell_load;

  always_comb begin
    for (int j = 0; j < 4; j++) begin
      read_disparity[j] = table_rdata[32*j +: 16];
      read_valid_bits[j] = table_rdata[32*j + 16];
    end
  end

  // The cell register also loads under invalid tiles, which never read it,
  // to keep its enable short. A start beat that met its second word on the
  // way takes the record straight from the read data.
  assign cell_load = (advance & stage1.first) | bin_direct;

  clock_gate next_low_gate (
    .clk         (clk),
    .enable      (capture_low),
    .reset       (rst),
    .test_enable (scan_en),
    .gated_clk   (next_low_clk)
  );

  clock_gate next_high_gate (
    .clk         (clk),
    .enable      (capture_high),
    .reset       (rst),
    .test_enable (scan_en),
    .gated_clk   (next_high_clk)
  );

  clock_gate cell_gate (
    .clk         (clk),
    .enable      (cell_load),
    .reset       (rst),
    .test_enable (scan_en),
    .gated_clk   (cell_clk)
  );

  always_ff @(posedge next_low_clk) begin
    next_low_disparity <= read_disparity;
    next_low_valid <= read_valid_bits;
  end

  always_ff @(posedge next_high_clk) begin
    next_high_disparity <= read_disparity;
    next_high_valid <= read_valid_bits;
  end

  always_comb begin
    if (bin_direct) begin
      record_disparity = {read_disparity, next_low_disparity};
      record_valid = {read_valid_bits, next_low_valid};
    end else begin
      record_disparity = cell_disparity;
      record_valid = cell_valid;
    end
  end

  always_ff @(posedge cell_clk) begin
    if (bin_direct) begin
      cell_disparity <= record_disparity;
      cell_valid <= record_valid;
    end else begin
      cell_disparity <= {next_high_disparity, next_low_disparity};
      cell_valid <= {next_high_valid, next_low_valid};
    end
  end

  // luma to bin and weight
  logic [1:0][7:0] luma;
  logic [1:0][7:0] luma_offset;
  logic [1:0][2:0] luma_low;
  logic [1:0][4:0] luma_weight;

  assign luma = stage1.luma;

  always_comb begin
    for (int i = 0; i < 2; i++) begin
      luma_offset[i] = luma[i] - 8'd16;
      if (luma[i] < 8'd16) begin
        luma_low[i] = 3'd0;
        luma_weight[i] = 5'd0;
      end else if (luma[i] >= 8'd240) begin
        luma_low[i] = 3'd7;
        luma_weight[i] = 5'd0;
      end else begin
        luma_low[i] = luma_offset[i][7:5];
        luma_weight[i] = luma_offset[i][4:0];
      end
    end
  end

  // bin select
  logic            bin_valid;
  logic            bin_slices;
  logic            bin_waited;
  logic [1:0][2:0] bin_low;
  logic [1:0][2:0] bin_high;
  logic [1:0][4:0] bin_weight;

  always_ff @(posedge clk) begin
    if (rst) begin
      bin_valid <= 1'b0;
      bin_direct <= 1'b0;
    end else begin
      bin_valid <= advance;
      bin_direct <= advance & stage1.start & stage1_slices & direct;
    end
  end

  always_ff @(posedge clk) begin
    bin_slices <= stage1_slices;
    bin_last <= stage1.last;
    bin_waited <= stage1_waited;
    for (int i = 0; i < 2; i++) begin
      bin_low[i] <= luma_low[i];
      bin_high[i] <= luma_low[i] + 3'd1;
      bin_weight[i] <= luma_weight[i];
    end
  end

  logic [1:0][15:0] low_disparity;
  logic [1:0][15:0] high_disparity;
  logic [1:0]       low_valid;
  logic [1:0]       high_valid;

  always_comb begin
    for (int i = 0; i < 2; i++) begin
      low_disparity[i] = record_disparity[bin_low[i]];
      high_disparity[i] = record_disparity[bin_high[i]];
      low_valid[i] = bin_slices & record_valid[bin_low[i]];
      high_valid[i] = bin_slices & record_valid[bin_high[i]] & (bin_weight[i] != 5'd0);
    end
  end

  // valid-bin rules, a lone valid bin passes with weight 0
  logic             pick_valid;
  logic             pick_last;
  logic             pick_waited;
  logic [1:0]       pick_pixel_valid;
  logic [1:0][15:0] pick_base;
  logic [1:0][16:0] pick_step;
  logic [1:0][4:0]  pick_weight;

  always_ff @(posedge clk) begin
    if (rst) begin
      pick_valid <= 1'b0;
    end else begin
      pick_valid <= bin_valid;
    end
  end

  always_ff @(posedge clk) begin
    pick_last <= bin_last;
    pick_waited <= bin_waited;
    for (int i = 0; i < 2; i++) begin
      pick_pixel_valid[i] <= low_valid[i] | high_valid[i];
      pick_base[i] <= low_valid[i] ? low_disparity[i] : high_valid[i] ? high_disparity[i] : 16'd0;
      pick_step[i] <= {1'b0, high_disparity[i]} - {1'b0, low_disparity[i]};
      pick_weight[i] <= (low_valid[i] & high_valid[i]) ? bin_weight[i] : 5'd0;
    end
  end

  // (32 - w) lo + w hi as 32 lo + w (hi - lo), round half up; an invalid pixel has base 0 and weight 0
  logic [1:0][21:0] sum;
  logic [1:0][15:0] depth;

  always_comb begin
    for (int i = 0; i < 2; i++) begin
      sum[i] = 22'($signed({1'b0, pick_base[i], 5'd16}) + $signed({1'b0, pick_weight[i]}) * $signed(pick_step[i]));
      depth[i] = sum[i][20:5];
    end
  end

  // A start beat that waited at stage 1 skips the depth register when it is
  // empty, which buys back one of the cycles spent on the table change.
  logic             blend_valid;
  logic             blend_skip;
  logic             blend_last;
  logic [1:0]       blend_pixel_valid;
  logic [1:0][15:0] blend_depth;

  assign blend_skip = pick_valid & pick_waited & ~blend_valid;

  always_ff @(posedge clk) begin
    if (rst) begin
      blend_valid <= 1'b0;
    end else begin
      blend_valid <= pick_valid & ~blend_skip;
    end
  end

  always_ff @(posedge clk) begin
    blend_last <= pick_last;
    blend_pixel_valid <= pick_pixel_valid;
    blend_depth <= depth;
  end

  // depth fifo and credits
  logic        pop;
  logic [3:0]  flight;
  logic [3:0]  flight_next;
  logic        start_ready;
  logic        head_settled;
  logic [15:0] start_taken;
  logic [15:0] start_stale;
  logic        presented;
  logic        take_presented;
  logic        hold_next;
  logic        port_free;
  logic        fifo_valid;
  logic [34:0] fifo_data;

  assign pop = dep_tvalid & dep_tready;
  assign flight_next = flight + {3'b0, beat_keep} - {3'b0, pop};

  // A closed port opens only for the beat on the bus, which AXI holds until it
  // is taken. A start beat is let in when it can be answered at once: its tag
  // matches the head table and that table's first cell is held, or its tag is
  // older. A newer tag releases the head table first and the beat stays out.
  assign start_ready = table_ready & ~table_held & head_record & record_full & ~consume & ~flush & ~any_release;
  assign head_settled = table_ready & ~table_held & ~flush & ~any_release;
  assign start_taken = (tag_matches & {16{start_ready}}) | (tag_behind & {16{head_settled}});
  assign start_stale = tag_ahead & {16{head_settled}};

  assign presented = ~port_open_next & lum_tvalid & ~accept;
  assign take_presented = presented & (~lum_tuser[0] | start_taken[lum_tuser[4:1]]);
  assign hold_next = port_waits | (stage1_valid & stage1.start & ~advance);
  assign port_free = ~hold_next & (flight_next < CREDITS);

  always_ff @(posedge clk) begin
    if (rst) begin
      flight <= '0;
      lum_tready <= 1'b0;
      stale_release <= 1'b0;
    end else begin
      flight <= flight_next;
      lum_tready <= port_free & (port_open_next | take_presented);
      stale_release <= port_free & presented & lum_tuser[0] & start_stale[lum_tuser[4:1]];
    end
  end

  assign fifo_valid = blend_valid | blend_skip;
  assign fifo_data = blend_skip ? {pick_last, pick_pixel_valid, depth[1], depth[0]}
                                : {blend_last, blend_pixel_valid, blend_depth[1], blend_depth[0]};

  depth_fifo #(
    .WIDTH      (35),
    .INDEX_BITS (3)
  ) output_fifo (
    .clk       (clk),
    .rst       (rst),
    .in_valid  (fifo_valid),
    .in_data   (fifo_data),
    .out_valid (dep_tvalid),
    .out_data  ({dep_tlast, dep_tuser, dep_tdata}),
    .out_ready (dep_tready)
  );

  // checks
  always_ff @(posedge clk) begin
    if (~rst) begin
      assert (~consume | record_full);
      assert (~(capture_high & record_full));
      assert (~bin_direct | capture_high);
      assert (~(bin_direct & advance & stage1.first));
      assert (~(port_release & (stage1_ahead | end_release)));
      assert (~(beat_keep & beat_start & stage1_valid & stage1.pending));
      assert (~(beat_keep & ~stage1_free));
      assert (~(table_ce & ~table_ready));
      assert (~(beat_keep & ~pop & (flight == CREDITS)));
      assert (~(beat_keep & beat_start & ~port_open & (port_pending | port_waits)));
      assert (~(stale_release & table_held));
    end
  end

endmodule
