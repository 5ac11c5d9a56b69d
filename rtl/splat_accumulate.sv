module splat_accumulate #(
  parameter int CANDIDATES = 16
) (
  input  logic                                  clk,
  input  logic                                  rst,

  input  logic                                  cost_valid,
  input  logic [1:0][CANDIDATES-1:0][5:0]       cost_values,
  input  logic [1:0][7:0]                       luma,
  input  logic [6:0]                            x,
  input  logic [6:0]                            y,
  input  logic                                  tile_end,

  output logic                                  run_valid,
  output logic [7:0][CANDIDATES-1:0][9:0]       run_sums,
  output logic [7:0][4:0]                       run_counts,
  output logic [3:0]                            run_cx,
  output logic [2:0]                            run_cy,
  output logic                                  run_tile_end
);

  logic [2:0]                          bin_even;
  logic [2:0]                          bin_odd;
  logic [CANDIDATES-1:0][6:0]          pair_sum;
  logic [7:0]                          hit_even;
  logic [7:0]                          hit_odd;

  logic [7:0][CANDIDATES-1:0][6:0]     increment;
  logic [7:0][1:0]                     count_increment;
  logic                                increment_first;
  logic                                increment_last;
  logic [3:0]                          increment_cx;
  logic [2:0]                          increment_cy;
  logic                                increment_tile_end;

  // bin decode
  assign bin_even = luma[0][7:5];
  assign bin_odd = luma[1][7:5];

  for (genvar d = 0; d < CANDIDATES; d++) begin : pair
    assign pair_sum[d] = {1'b0, cost_values[0][d]} + {1'b0, cost_values[1][d]};
  end

  // per-bin increments, zero while no beat so the loop below holds
  for (genvar b = 0; b < 8; b++) begin : bin
    assign hit_even[b] = cost_valid & (bin_even == 3'(b));
    assign hit_odd[b] = cost_valid & (bin_odd == 3'(b));

    for (genvar d = 0; d < CANDIDATES; d++) begin : candidate
      always_ff @(posedge clk) begin
        case ({hit_odd[b], hit_even[b]})
          2'b11:   increment[b][d] <= pair_sum[d];
          2'b01:   increment[b][d] <= {1'b0, cost_values[0][d]};
          2'b10:   increment[b][d] <= {1'b0, cost_values[1][d]};
          default: increment[b][d] <= 7'd0;
        endcase
      end
    end

    always_ff @(posedge clk) begin
      count_increment[b] <= {1'b0, hit_even[b]} + {1'b0, hit_odd[b]};
    end
  end

  always_ff @(posedge clk) begin
    increment_cx <= x[6:3];
    increment_cy <= y[6:4];
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      increment_first <= 1'b0;
      increment_last <= 1'b0;
      increment_tile_end <= 1'b0;
    end else begin
      increment_first <= cost_valid & (x[2:0] == 3'd0);
      increment_last <= cost_valid & (x[2:0] == 3'd7);
      increment_tile_end <= tile_end;
    end
  end

  // run accumulators, reloaded on the first beat of a run
  for (genvar b = 0; b < 8; b++) begin : accumulate
    for (genvar d = 0; d < CANDIDATES; d++) begin : candidate
      always_ff @(posedge clk) begin
        run_sums[b][d] <= (increment_first ? 10'd0 : run_sums[b][d]) + {3'd0, increment[b][d]};
      end
    end

    always_ff @(posedge clk) begin
      run_counts[b] <= (increment_first ? 5'd0 : run_counts[b]) + {3'd0, count_increment[b]};
    end
  end

  // hand-off, taken by merge in the cycle of run_valid
  always_ff @(posedge clk) begin
    run_cx <= increment_cx;
    run_cy <= increment_cy;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      run_valid <= 1'b0;
      run_tile_end <= 1'b0;
    end else begin
      run_valid <= increment_last;
      run_tile_end <= increment_tile_end;
    end
  end

endmodule
