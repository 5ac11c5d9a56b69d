module slice_invariants (
  input logic clk
);

  logic checking;

  assign checking = slice.checks.started & ~slice.rst;

  // the terms that read head_record, recomputed with head_record at 1
  logic held_next;
  logic waits_held;
  logic record_held;
  logic advance_held;
  logic ready_held;
  logic take_held;

  assign held_next = ((slice.record_full & ~slice.consume) | slice.capture_high) & ~slice.flush;
  assign waits_held = slice.beat_keep & slice.beat_start
                      & (slice.port_pending | (slice.port_match & ~held_next));
  assign record_held = slice.record_full | (slice.read_valid[1] & slice.read_half[1]);
  assign advance_held = slice.stage1_valid & (~slice.stage1.start
                        | (~slice.stage1_pending & (~slice.stage1_slices | record_held)));
  assign ready_held = slice.table_ready & ~slice.table_held & slice.record_full & ~slice.consume
                      & ~slice.flush & ~slice.any_release;
  assign take_held = slice.presented & (~slice.lum_tuser[0]
                     | (slice.tag_matches[slice.lum_tuser[4:1]] & ready_held)
                     | (slice.tag_behind[slice.lum_tuser[4:1]] & slice.head_settled));

  always_comb begin
    if (checking) begin
      waits_same: assert (waits_held == slice.port_waits);
      advance_same: assert (advance_held == slice.advance);
      take_same: assert (take_held == slice.take_presented);
    end
  end

  // beats of the tile past stage 1, the cell in the record, and cycles since its fetch began
  logic [13:0] passed;
  logic [10:0] record_cell;
  logic [13:0] cell_first;
  logic [2:0]  load_age;

  assign passed = slice.port_index - 14'(slice.stage1_valid);
  assign record_cell = slice.fetch_cell - 11'd1;
  assign cell_first = {record_cell, 3'b000};

  always_comb begin
    load_age = 3'd0;
    if (slice.request_pending) begin
      load_age = slice.request_half ? 3'd2 : 3'd1;
    end else if (slice.read_valid == 3'b011) begin
      load_age = 3'd3;
    end else if (slice.read_valid == 3'b110) begin
      load_age = 3'd4;
    end else if (slice.read_valid == 3'b100) begin
      load_age = 3'd5;
    end
  end

  // record fetch
  always_comb begin
    if (checking) begin
      if (slice.record_full) record_idle: assert (!slice.fetch_loading);
      if (slice.request_pending) request_loading: assert (slice.fetch_loading);
      if ((slice.read_valid & slice.read_half) != 3'd0)
        high_in_flight: assert (slice.fetch_loading && !slice.request_pending && slice.request_half);
      if (slice.fetch_loading && !slice.request_pending)
        loading_word: assert ((slice.read_valid & slice.read_half) != 3'd0);
      if (slice.request_pending && !slice.request_half) low_request: assert (slice.read_valid == 3'd0);
      if (slice.request_pending && slice.request_half)
        high_request: assert ((slice.read_valid & slice.read_half) == 3'd0 && $countones(slice.read_valid) <= 1);
      one_low_word: assert ($countones(slice.read_valid & ~slice.read_half) <= 1);
      if (slice.request_pending) request_half: assert (slice.table_addr[0] == slice.request_half);
      if (slice.fetch_cell != 11'd0 && slice.fetch_cell != 11'd1) cell_held: assert (slice.table_held);
      if (slice.fetch_done) done_held: assert (slice.table_held && slice.fetch_cell == 11'd0);
      done_last: assert (slice.fetch_done == (slice.fetch_loading && slice.fetch_cell == 11'd0));
      if (slice.fetch_cell == 11'd1 && !slice.fetch_loading && !slice.record_full)
        direct_held: assert (slice.table_held);
    end
  end

  // the record keeps ahead of the beats of a held table
  always_comb begin
    if (checking && slice.table_held) begin
      held_ready: assert (slice.table_ready);
      if (slice.fetch_cell == 11'd1) begin
        head_cell: assert (passed <= 14'd1);
        if (passed == 14'd1) head_direct: assert (!slice.record_full);
        if (!slice.record_full && !slice.fetch_loading) head_taken: assert (passed == 14'd1);
      end else begin
        cell_busy: assert (slice.record_full || slice.fetch_loading);
        if (slice.fetch_cell == 11'd0) last_loading: assert (slice.fetch_done);
        cell_behind: assert (passed > cell_first - 14'd8);
        if (slice.record_full) cell_ahead: assert (passed <= cell_first);
        if (slice.fetch_loading) begin
          load_timed: assert (load_age != 3'd0);
          load_ahead: assert (passed <= cell_first - 14'd8 + 14'(load_age)
                                        + (record_cell == 11'd1 ? 14'd2 : 14'd0));
        end
      end
    end
  end

  // credits cover every kept beat from stage 1 to the port
  always_comb begin
    if (checking) begin
      credits: assert (5'(slice.flight) == 5'(slice.stage1_valid) + 5'(slice.bin_valid) + 5'(slice.pick_valid)
                                         + 5'(slice.blend_valid) + 5'(slice.output_fifo.count)
                                         + 5'(slice.dep_tvalid));
      credit_limit: assert (slice.flight <= 4'd9);
    end
  end

  // guide tile position and the table state
  always_comb begin
    if (checking) begin
      if (slice.stage1_valid && slice.stage1.start) start_first: assert (slice.stage1.first);
      if (slice.stage1_valid && slice.stage1.start) start_index: assert (slice.port_index == 14'd1);
      if (slice.stage1_valid && !slice.stage1.start)
        beat_first: assert (slice.stage1.first == (passed[2:0] == 3'd0));
      if (slice.stage1_valid) stage1_open: assert (slice.port_open == !slice.stage1.last);
      if (slice.stage1_valid && slice.stage1.pending)
        pending_unsliced: assert (slice.stage1.start && !slice.stage1.slices);
      if (slice.stage1_valid && slice.stage1.start && slice.stage1.pending)
        pending_start: assert (!slice.table_held && slice.fetch_cell == 11'd1);
      if (slice.stage1_valid && slice.stage1.start && !slice.stage1.pending && slice.stage1.slices)
        held_start: assert (slice.table_held && slice.fetch_cell == 11'd1);
      if (slice.stage1_valid && !slice.stage1.start) beat_slices: assert (slice.stage1.slices == slice.tile_slices);
      if (slice.table_held) held_slices: assert (slice.tile_slices);
      if (slice.fetch_cell == 11'd0 && !slice.table_held && slice.record_full) begin
        window_slices: assert (slice.tile_slices);
        if (!slice.port_open)
          window_closed: assert (slice.stage1_valid && slice.stage1.last && slice.stage1.slices
                                 && !slice.stage1.start);
      end
      if (slice.port_open && slice.tile_slices && !slice.table_held)
        released_tail: assert (slice.fetch_cell == 11'd0
                               ? slice.record_full && passed > 14'd16368 && passed <= 14'd16376
                               : passed >= 14'd16377);
    end
  end

endmodule

bind slice slice_invariants invariants (.clk(clk));
