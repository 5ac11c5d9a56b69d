module pixel_input #(
  parameter int CANDIDATES = 16
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        port_rst,

  input  logic [31:0] pix_tdata,
  input  logic        pix_tuser,
  input  logic        pix_tlast,
  input  logic        pix_tvalid,
  output logic        pix_tready,

  input  logic        splat_buffer_free,
  output logic        tile_start,
  output logic [11:0] tile_base,
  output logic [3:0]  tile_tag,
  output logic        tile_base_ok,
  output logic        tile_end_ok,

  output logic        beat_valid,
  output logic [31:0] beat_data,
  output logic [6:0]  beat_x,
  output logic [6:0]  beat_y,
  output logic        tile_end,

  output logic        pix_framing_event,
  output logic        base_range_event
);

  localparam logic [12:0] BASE_LIMIT = 13'(4096 - CANDIDATES);

  logic        accept;
  logic        front_valid;
  logic [31:0] front_data;
  logic        front_header;
  logic        front_last;
  logic        skid_valid;
  logic [31:0] skid_data;
  logic        skid_header;
  logic        skid_last;
  logic        front_vacate;
  logic        front_load;
  logic        skid_valid_next;

  logic        in_tile;
  logic        in_tile_next;
  logic [13:0] beat_count;
  logic        count_last;
  logic        end_pending;
  logic        end_pending_ok;
  logic        start_delayed;

  logic        is_header;
  logic        is_data;
  logic        header_allowed;
  logic        take_header;
  logic        end_by_header;
  logic        pass_beat;
  logic        drop_beat;
  logic        front_take;
  logic        end_by_beat;
  logic        end_normal;
  logic        framing_error;
  logic        empty_tile;
  logic        empty_flagged;
  logic        base_ok;

  // header and beat decode
  assign is_header = front_valid & front_header;
  assign is_data = front_valid & ~front_header;
  assign count_last = &beat_count;

  // a second tile_start needs tile control to have updated splat_buffer_free first
  assign header_allowed = splat_buffer_free & ~start_delayed;

  assign take_header = is_header & ~in_tile & header_allowed;
  assign end_by_header = is_header & in_tile;
  assign pass_beat = is_data & in_tile;
  assign drop_beat = is_data & ~in_tile;
  assign front_take = take_header | is_data;

  assign end_by_beat = pass_beat & (front_last | count_last);
  assign end_normal = pass_beat & front_last & count_last;
  assign framing_error = end_by_header | drop_beat | (end_by_beat & ~end_normal);

  // A header behind a header that waits for a buffer makes an empty tile. Its
  // event is raised now rather than when a buffer frees and the second header
  // ends the tile, and that later end raises none.
  assign empty_tile = is_header & ~in_tile & skid_valid & skid_header;

  assign in_tile_next = take_header | (in_tile & ~end_by_header & ~end_by_beat);
  assign base_ok = {1'b0, front_data[11:0]} <= BASE_LIMIT;

  // input register and skid buffer
  assign accept = pix_tvalid & pix_tready;
  assign front_vacate = ~front_valid | front_take;
  assign front_load = front_vacate & (skid_valid | accept);
  assign skid_valid_next = ~front_vacate & (skid_valid | accept);

  // port_rst comes a cycle ahead of rst, so that no beat is taken on the edge that resets the unit
  always_ff @(posedge clk) begin
    if (rst | port_rst) begin
      pix_tready <= 1'b0;
    end else begin
      pix_tready <= ~skid_valid_next & (in_tile_next | splat_buffer_free);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      front_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else begin
      front_valid <= front_load | (front_valid & ~front_take);
      skid_valid <= skid_valid_next;
    end
  end

  always_ff @(posedge clk) begin
    if (front_load) begin
      front_data <= skid_valid ? skid_data : pix_tdata;
      front_header <= skid_valid ? skid_header : pix_tuser;
      front_last <= skid_valid ? skid_last : pix_tlast;
    end
    if (~front_vacate & accept) begin
      skid_data <= pix_tdata;
      skid_header <= pix_tuser;
      skid_last <= pix_tlast;
    end
  end

  // tile framing
  always_ff @(posedge clk) begin
    if (rst) begin
      in_tile <= 1'b0;
      beat_count <= 14'd0;
      end_pending <= 1'b0;
      end_pending_ok <= 1'b0;
      start_delayed <= 1'b0;
      empty_flagged <= 1'b0;
    end else begin
      in_tile <= in_tile_next;
      if (empty_tile) begin
        empty_flagged <= 1'b1;
      end else if (end_by_header) begin
        empty_flagged <= 1'b0;
      end
      if (take_header) begin
        beat_count <= 14'd0;
      end else if (pass_beat) begin
        beat_count <= beat_count + 14'd1;
      end
      end_pending <= end_by_beat;
      end_pending_ok <= end_normal;
      start_delayed <= tile_start;
    end
  end

  // tile control and event outputs
  always_ff @(posedge clk) begin
    if (rst) begin
      tile_start <= 1'b0;
      tile_base <= 12'd0;
      tile_tag <= 4'd0;
      tile_base_ok <= 1'b0;
      tile_end <= 1'b0;
      tile_end_ok <= 1'b0;
      pix_framing_event <= 1'b0;
      base_range_event <= 1'b0;
    end else begin
      tile_start <= take_header;
      if (take_header) begin
        tile_base <= front_data[11:0];
        tile_tag <= front_data[15:12];
        tile_base_ok <= base_ok;
      end
      tile_end <= end_pending | end_by_header;
      tile_end_ok <= end_pending & end_pending_ok;
      pix_framing_event <= (framing_error & ~(end_by_header & empty_flagged)) | (empty_tile & ~empty_flagged);
      base_range_event <= take_header & ~base_ok;
    end
  end

  // beat stream
  always_ff @(posedge clk) begin
    if (rst) begin
      beat_valid <= 1'b0;
    end else begin
      beat_valid <= pass_beat;
    end
  end

  always_ff @(posedge clk) begin
    if (pass_beat) begin
      beat_data <= front_data;
      beat_x <= beat_count[6:0];
      beat_y <= beat_count[13:7];
    end
  end

endmodule
