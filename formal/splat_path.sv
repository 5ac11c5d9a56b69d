module splat_path (
  input logic         clk,
  input logic         core_reset,
  input logic         scan_en,
  input logic [31:0]  pix_tdata,
  input logic         pix_tuser,
  input logic         pix_tlast,
  input logic         pix_tvalid,
  input logic [3:0][232:0] merge_rdata,
  input logic [3:0][232:0] blur_rdata,
  input logic         decide_done,
  input logic         table_release,
  input logic         lum_framing_event,
  input logic         settings_load,
  input logic [3:0]   settings_iterations,
  input logic         status_start
);

  // unit resets, registered copies of the core reset as in the top level
  logic rst = 1'b1;
  logic started = 1'b0;

  always_ff @(posedge clk) begin
    rst <= core_reset;
    started <= 1'b1;
  end

  always_comb begin
    if (!started) assume (core_reset);
    assume (!scan_en);
  end

  // pixel input to splat merge
  logic        splat_buffer_free;
  logic        tile_start;
  logic [11:0] tile_base;
  logic [3:0]  tile_tag;
  logic        tile_base_ok;
  logic        tile_end_ok;
  logic        beat_valid;
  logic [31:0] beat_data;
  logic [6:0]  beat_x;
  logic [6:0]  beat_y;
  logic        beat_tile_end;
  logic        pix_framing_event;
  logic        base_range_event;
  logic        pix_tready;

  pixel_input pixel_input (
    .clk(clk),
    .rst(rst),
    .port_rst(core_reset),
    .pix_tdata(pix_tdata),
    .pix_tuser(pix_tuser),
    .pix_tlast(pix_tlast),
    .pix_tvalid(pix_tvalid),
    .pix_tready(pix_tready),
    .splat_buffer_free(splat_buffer_free),
    .tile_start(tile_start),
    .tile_base(tile_base),
    .tile_tag(tile_tag),
    .tile_base_ok(tile_base_ok),
    .tile_end_ok(tile_end_ok),
    .beat_valid(beat_valid),
    .beat_data(beat_data),
    .beat_x(beat_x),
    .beat_y(beat_y),
    .tile_end(beat_tile_end),
    .pix_framing_event(pix_framing_event),
    .base_range_event(base_range_event)
  );

  logic                  cost_valid;
  logic [1:0][15:0][5:0] cost_values;
  logic [1:0][7:0]       cost_luma;
  logic [6:0]            cost_x;
  logic [6:0]            cost_y;
  logic                  cost_tile_end;

  cost cost (
    .clk(clk),
    .rst(rst),
    .beat_valid(beat_valid),
    .beat_data(beat_data),
    .beat_x(beat_x),
    .beat_y(beat_y),
    .tile_end(beat_tile_end),
    .cost_valid(cost_valid),
    .cost_values(cost_values),
    .luma(cost_luma),
    .x(cost_x),
    .y(cost_y),
    .cost_tile_end(cost_tile_end)
  );

  logic                  run_valid;
  logic [7:0][15:0][9:0] run_sums;
  logic [7:0][4:0]       run_counts;
  logic [3:0]            run_cx;
  logic [2:0]            run_cy;
  logic                  run_tile_end;

  splat_accumulate splat_accumulate (
    .clk(clk),
    .rst(rst),
    .cost_valid(cost_valid),
    .cost_values(cost_values),
    .luma(cost_luma),
    .x(cost_x),
    .y(cost_y),
    .tile_end(cost_tile_end),
    .run_valid(run_valid),
    .run_sums(run_sums),
    .run_counts(run_counts),
    .run_cx(run_cx),
    .run_cy(run_cy),
    .run_tile_end(run_tile_end)
  );

  logic [3:0]            merge_ce;
  logic [3:0]            merge_we;
  logic [3:0][7:0]       merge_addr;
  logic [3:0][232:0]     merge_wdata;
  logic [3:0]            merge_buffer;
  logic                  splat_done;

  splat_merge splat_merge (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .run_valid(run_valid),
    .run_sums(run_sums),
    .run_counts(run_counts),
    .run_cx(run_cx),
    .run_cy(run_cy),
    .tile_end(run_tile_end),
    .bank_ce(merge_ce),
    .bank_we(merge_we),
    .bank_addr(merge_addr),
    .bank_wdata(merge_wdata),
    .bank_buffer(merge_buffer),
    .bank_rdata(merge_rdata),
    .splat_done(splat_done)
  );

  // blur, whose end frees a buffer
  logic              blur_start;
  logic [3:0]        blur_iterations;
  logic              blur_done;
  logic [3:0]        blur_ce;
  logic [3:0]        blur_we;
  logic [3:0][7:0]   blur_addr;
  logic [3:0][232:0] blur_wdata;
  logic [1:0]        vertex_valid;
  logic [1:0][232:0] vertex_record;
  logic [1:0][3:0]   vertex_cx;
  logic [1:0][2:0]   vertex_cy;
  logic [1:0][2:0]   vertex_b;

  blur blur (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .blur_start(blur_start),
    .blur_iterations(blur_iterations),
    .blur_done(blur_done),
    .bank_ce(blur_ce),
    .bank_we(blur_we),
    .bank_addr(blur_addr),
    .bank_wdata(blur_wdata),
    .bank_rdata(blur_rdata),
    .vertex_valid(vertex_valid),
    .vertex_record(vertex_record),
    .vertex_cx(vertex_cx),
    .vertex_cy(vertex_cy),
    .vertex_b(vertex_b)
  );

  // tile control, with decide and slice left free
  logic [11:0] decide_base;
  logic        decide_ok;
  logic        table_ready;
  logic [3:0]  table_tag;
  logic        status_enable;
  logic [2:0]  status_flags;
  logic [15:0] status_tiles;
  logic        clearing;
  logic [7:0]  clear_address;
  logic [3:0]  merge_return;
  logic [1:0]  blur_select;
  logic        blur_return;
  logic [1:0]  decide_select;
  logic [1:0]  slice_select;
  logic        slice_return;

  tile_control tile_control (
    .clk(clk),
    .rst(rst),
    .splat_buffer_free(splat_buffer_free),
    .tile_start(tile_start),
    .tile_base(tile_base),
    .tile_tag(tile_tag),
    .tile_base_ok(tile_base_ok),
    .tile_end(beat_tile_end),
    .tile_end_ok(tile_end_ok),
    .pix_framing_event(pix_framing_event),
    .base_range_event(base_range_event),
    .splat_done(splat_done),
    .merge_buffer(merge_buffer),
    .blur_start(blur_start),
    .blur_iterations(blur_iterations),
    .blur_done(blur_done),
    .decide_base(decide_base),
    .decide_ok(decide_ok),
    .decide_done(decide_done),
    .table_ready(table_ready),
    .table_tag(table_tag),
    .table_release(table_release),
    .lum_framing_event(lum_framing_event),
    .settings_load(settings_load),
    .settings_iterations(settings_iterations),
    .status_enable(status_enable),
    .status_start(status_start),
    .status_flags(status_flags),
    .status_tiles(status_tiles),
    .clearing(clearing),
    .clear_address(clear_address),
    .merge_return(merge_return),
    .blur_select(blur_select),
    .blur_return(blur_return),
    .decide_select(decide_select),
    .slice_select(slice_select),
    .slice_return(slice_return)
  );

  // tiles started and not yet through splat merge
  logic [2:0] open_tiles;

  always_ff @(posedge clk) begin
    if (rst) begin
      open_tiles <= 3'd0;
    end else begin
      open_tiles <= open_tiles + 3'(tile_start) - 3'(splat_done);
    end
  end

  // the table that slice sees, kept until slice releases it
  logic       past_shown = 1'b0;
  logic       past_release;
  logic [3:0] past_tag;

  always_ff @(posedge clk) begin
    past_shown <= table_ready & ~rst;
    past_release <= table_release;
    past_tag <= table_tag;
  end

  always_comb begin
    if (started && !rst && past_shown && !past_release)
      table_kept: assert (table_ready && table_tag == past_tag);
  end

  // header rule, one end of splat per tile, and the buffer state at the end of splat
  always_comb begin
    if (started && !rst) begin
      header_free: assert (!tile_start || (tile_control.buffer_state[tile_control.splat_pointer] == 2'd0
                                           && !tile_control.clearing));
      done_open: assert (!splat_done || open_tiles != 3'd0);
      open_limit: assert (open_tiles <= 3'd2);
      done_splat: assert (!splat_done || tile_control.buffer_state[tile_control.merge_pointer] == 2'd1);
      done_unadmitted: assert (!(splat_done && tile_control.admit
                                 && tile_control.blur_pointer == tile_control.merge_pointer));
    end
  end

  // tile ends on their way from pixel input to the end of splat
  logic [5:0] pixel_ends;
  logic [5:0] pipeline_ends;
  logic [5:0] merge_ends;
  logic [1:0] splat_buffers;
  logic [1:0] full_buffers;
  logic [1:0] blur_buffers;

  always_comb begin
    pixel_ends = 6'(pixel_input.in_tile & ~tile_start) + 6'(pixel_input.end_pending) + 6'(beat_tile_end);
    pipeline_ends = 6'(cost.window_tile_end) + 6'(cost_tile_end) + 6'(splat_accumulate.increment_tile_end)
                    + 6'(run_tile_end);
    merge_ends = 6'(splat_merge.entry_valid[0] ? splat_merge.entry_ends[0] : 2'd0)
                 + 6'(splat_merge.entry_valid[1] ? splat_merge.entry_ends[1] : 2'd0)
                 + 6'(splat_merge.stage_markers[0]) + 6'(splat_merge.stage_markers[1])
                 + 6'(splat_merge.stage_markers[2]) + 6'(splat_merge.stage_markers[3])
                 + 6'(splat_merge.stage_markers[4]) + 6'(splat_merge.write_markers)
                 + 6'(splat_merge.done_count) + 6'(splat_done);
    splat_buffers = 2'(tile_control.buffer_state[0] == 2'd1) + 2'(tile_control.buffer_state[1] == 2'd1);
    full_buffers = 2'(tile_control.buffer_state[0] == 2'd2) + 2'(tile_control.buffer_state[1] == 2'd2);
    blur_buffers = 2'(tile_control.buffer_state[0] == 2'd3) + 2'(tile_control.buffer_state[1] == 2'd3);
  end

  // invariants that make the properties inductive
  always_comb begin
    if (started && !rst) begin
      ends_open: assert (6'(open_tiles) >= pixel_ends + pipeline_ends + merge_ends);
      open_buffers: assert (2'(open_tiles) == splat_buffers);
      if (tile_start) start_in_tile: assert (pixel_input.in_tile);
      merge_order: assert (tile_control.merge_pointer == (tile_control.blur_pointer ^ full_buffers[0]));
      splat_order: assert (tile_control.splat_pointer == (tile_control.merge_pointer ^ splat_buffers[0]));
      if (splat_buffers != 2'd0) merge_splat: assert (tile_control.buffer_state[tile_control.merge_pointer] == 2'd1);
      if (full_buffers != 2'd0) blur_full: assert (tile_control.buffer_state[tile_control.blur_pointer] == 2'd2);
      blur_one: assert (blur_buffers == 2'(tile_control.blur_busy));
      if (tile_control.blur_busy) begin
        blur_state: assert (tile_control.buffer_state[tile_control.blur_buffer] == 2'd3);
        blur_behind: assert (tile_control.blur_buffer != tile_control.blur_pointer);
      end
      blur_busy: assert (tile_control.blur_busy == (blur_start | blur.running | blur.finishing | blur_done));
      blur_start_idle: assert (!(blur_start && (blur.running || blur.finishing || blur_done)));
      blur_running: assert (!(blur.running && (blur.finishing || blur_done)));
      blur_finishing: assert (!(blur.finishing && blur_done));
      if (tile_control.clearing) begin
        clear_idle: assert (open_tiles == 3'd0 && !pixel_input.in_tile && pixel_ends == 6'd0);
        clear_free: assert (splat_buffers == 2'd0 && full_buffers == 2'd0 && !tile_control.blur_busy);
      end
      done_limit: assert (splat_merge.done_count <= 2'd2);
    end
  end
endmodule
