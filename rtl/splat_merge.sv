module splat_merge #(
  parameter int CANDIDATES = 16,
  localparam int RECORD_BITS = 14 * CANDIDATES + 9
) (
  input  logic                                  clk,
  input  logic                                  rst,
  input  logic                                  scan_en,

  input  logic                                  run_valid,
  input  logic [7:0][CANDIDATES-1:0][9:0]       run_sums,
  input  logic [7:0][4:0]                       run_counts,
  input  logic [3:0]                            run_cx,
  input  logic [2:0]                            run_cy,
  input  logic                                  tile_end,

  output logic [3:0]                            bank_ce,
  output logic [3:0]                            bank_we,
  output logic [3:0][7:0]                       bank_addr,
  output logic [3:0][RECORD_BITS-1:0]           bank_wdata,
  output logic [3:0]                            bank_buffer,
  input  logic [3:0][RECORD_BITS-1:0]           bank_rdata,

  output logic                                  splat_done
);

  localparam int SLOT_BITS = 10 * CANDIDATES + 5;
  localparam int LAST_STAGE = 4;

  // hand-off queue
  logic [1:0]                 entry_valid;
  logic [1:0][1:0]            entry_ends;
  logic                       write_pointer;
  logic                       read_pointer;
  logic                       push;
  logic                       pop;
  logic                       newest;
  logic                       newest_stays;

  // slot sequencer
  logic [1:0]                 phase;
  logic [1:0]                 issue_bank;
  logic [2:0]                 slot;
  logic                       head_valid;
  logic                       read_tile;
  logic [1:0][2:0]            entry_bin;
  logic [1:0][SLOT_BITS-1:0]  entry_slot;
  logic [1:0][7:0]            entry_address;
  logic [SLOT_BITS-1:0]       slot_data;
  logic [7:0]                 slot_address;
  logic                       slot_read;
  logic [1:0]                 slot_markers;
  logic                       token_direct;

  // read-modify-write pipeline, stage s is valid s cycles after the read
  logic [LAST_STAGE:0]                  stage_valid;
  logic [1:0]                           stage_markers [LAST_STAGE+1];
  logic [LAST_STAGE:0]                  stage_tile;
  logic [1:0]                           stage_bank [LAST_STAGE+1];
  logic [7:0]                           stage_address [LAST_STAGE+1];
  logic [SLOT_BITS-1:0]                 stage_data [LAST_STAGE+1];
  logic [3:0]                           read_select;
  logic [RECORD_BITS-1:0]               read_record;
  logic [CANDIDATES-1:0][9:0]           add_sums;
  logic [4:0]                           add_count;
  logic [RECORD_BITS-1:0]               merged_record;

  // write request
  logic [3:0]                           write_select;
  logic [7:0]                           write_address;
  logic [RECORD_BITS-1:0]               write_record;
  logic                                 write_tile;
  logic [1:0]                           write_markers;
  logic [2:0]                           done_total;
  logic [1:0]                           done_count;

  // queue pointers and flags
  assign push = run_valid;
  assign head_valid = entry_valid[read_pointer];
  assign pop = head_valid & (slot == 3'd7);
  assign newest = ~write_pointer;
  assign newest_stays = entry_valid[newest] & ~(pop & (read_pointer == newest));

  // tile_end tokens behind a queued run wait for that run's last slot, and
  // an empty tile can put a second token behind the same run
  assign token_direct = tile_end & ~newest_stays;
  assign slot_markers = (pop ? entry_ends[read_pointer] : 2'd0) + {1'b0, token_direct};

  always_ff @(posedge clk) begin
    if (rst) begin
      entry_valid <= 2'b00;
      entry_ends <= '0;
      write_pointer <= 1'b0;
      read_pointer <= 1'b0;
    end else begin
      for (int i = 0; i < 2; i++) begin
        if (push & (write_pointer == 1'(i))) begin
          entry_valid[i] <= 1'b1;
          entry_ends[i] <= 2'd0;
        end else if (pop & (read_pointer == 1'(i))) begin
          entry_valid[i] <= 1'b0;
        end else if (tile_end & newest_stays & (newest == 1'(i))) begin
          entry_ends[i] <= entry_ends[i] + 2'd1;
        end
      end
      if (push) begin
        write_pointer <= ~write_pointer;
      end
      if (pop) begin
        read_pointer <= ~read_pointer;
      end
    end
  end

  assign issue_bank = phase + 2'd1;

  for (genvar i = 0; i < 2; i++) begin : entry
    logic                                load;
    logic                                gated_clk;
    logic [7:0][CANDIDATES-1:0][9:0]     sums;
    logic [7:0][4:0]                     counts;
    logic [3:0]                          cx;
    logic [2:0]                          cy;

    assign load = push & (write_pointer == 1'(i));

    clock_gate entry_gate (
      .clk         (clk),
      .enable      (load),
      .reset       (rst),
      .test_enable (scan_en),
      .gated_clk   (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      sums <= run_sums;
      counts <= run_counts;
      cx <= run_cx;
      cy <= run_cy;
    end

    // bin held by the bank of the next read, lower half of the bins first
    assign entry_bin[i] = {slot[2], issue_bank ^ {cx[1] ^ cy[1], cx[0] ^ cy[0]}};
    assign entry_slot[i] = {sums[entry_bin[i]], counts[entry_bin[i]]};
    assign entry_address[i] = {cy, cx, entry_bin[i][2]};
  end

  assign slot_data = entry_slot[read_pointer];
  assign slot_address = entry_address[read_pointer];
  assign slot_read = head_valid & (|slot_data[4:0]);

  always_ff @(posedge clk) begin
    if (rst) begin
      phase <= 2'd0;
      slot <= 3'd0;
      read_tile <= 1'b0;
    end else begin
      phase <= phase + 2'd1;
      if (head_valid) begin
        slot <= slot + 3'd1;
      end
      if (slot_markers[0]) begin
        read_tile <= ~read_tile;
      end
    end
  end

  // stage 0 is the read request
  always_ff @(posedge clk) begin
    if (rst) begin
      stage_valid <= '0;
      for (int s = 0; s <= LAST_STAGE; s++) begin
        stage_markers[s] <= 2'd0;
      end
    end else begin
      stage_valid <= {stage_valid[LAST_STAGE-1:0], slot_read};
      stage_markers[0] <= slot_markers;
      for (int s = 1; s <= LAST_STAGE; s++) begin
        stage_markers[s] <= stage_markers[s-1];
      end
    end
  end

  always_ff @(posedge clk) begin
    stage_tile <= {stage_tile[LAST_STAGE-1:0], read_tile};
    stage_bank[0] <= issue_bank;
    stage_address[0] <= slot_address;
    stage_data[0] <= slot_data;
    for (int s = 1; s <= LAST_STAGE; s++) begin
      stage_bank[s] <= stage_bank[s-1];
      stage_address[s] <= stage_address[s-1];
      stage_data[s] <= stage_data[s-1];
    end
  end

  // read data arrives three cycles after the read
  always_ff @(posedge clk) begin
    read_record <= bank_rdata[stage_bank[3]];
  end

  // field adds
  assign add_count = stage_data[LAST_STAGE][4:0];
  assign add_sums = stage_data[LAST_STAGE][SLOT_BITS-1:5];

  for (genvar d = 0; d < CANDIDATES; d++) begin : field
    assign merged_record[14*d +: 14] = read_record[14*d +: 14] + {4'd0, add_sums[d]};
  end
  assign merged_record[14*CANDIDATES +: 9] = read_record[14*CANDIDATES +: 9] + {4'd0, add_count};

  // one splat_done pulse per token
  assign done_total = {1'b0, done_count} + {1'b0, write_markers};

  // write five cycles after the read
  always_ff @(posedge clk) begin
    if (rst) begin
      write_select <= 4'd0;
      write_markers <= 2'd0;
      read_select <= 4'd0;
      done_count <= 2'd0;
      splat_done <= 1'b0;
    end else begin
      write_select <= {4{stage_valid[LAST_STAGE]}} & (4'd1 << stage_bank[LAST_STAGE]);
      write_markers <= stage_markers[LAST_STAGE];
      read_select <= {4{slot_read}} & (4'd1 << issue_bank);
      done_count <= 2'(done_total - {2'd0, done_total != 3'd0});
      splat_done <= done_total != 3'd0;
    end
  end

  always_ff @(posedge clk) begin
    write_address <= stage_address[LAST_STAGE];
    write_record <= merged_record;
    write_tile <= stage_tile[LAST_STAGE];
  end

  // bank request bus
  for (genvar k = 0; k < 4; k++) begin : bank
    assign bank_ce[k] = read_select[k] | write_select[k];
    assign bank_we[k] = write_select[k];
    assign bank_addr[k] = write_select[k] ? write_address : stage_address[0];
    assign bank_wdata[k] = write_record;
    assign bank_buffer[k] = write_select[k] ? write_tile : stage_tile[0];
  end

  bank_exclusive: assert property (@(posedge clk) disable iff (rst !== 1'b0) (read_select & write_select) == 4'd0);
  queue_space: assert property (@(posedge clk) disable iff (rst !== 1'b0) !(push & entry_valid[write_pointer]));
  token_alone: assert property (@(posedge clk) disable iff (rst !== 1'b0) !(push & tile_end));
  done_space: assert property (@(posedge clk) disable iff (rst !== 1'b0) done_total <= 3'd4);
  token_space: assert property (@(posedge clk) disable iff (rst !== 1'b0) !(tile_end & newest_stays & (entry_ends[newest] == 2'd3)));

endmodule
