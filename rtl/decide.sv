module decide #(
  parameter int CANDIDATES = 16
) (
  input  logic                          clk,
  input  logic                          rst,
  input  logic                          scan_en,

  input  logic [11:0]                   tile_base,
  input  logic                          tile_ok,

  input  logic [1:0]                    vertex_valid,
  input  logic [1:0][14*CANDIDATES+8:0] vertex_record,
  input  logic [1:0][3:0]               vertex_cx,
  input  logic [1:0][2:0]               vertex_cy,
  input  logic [1:0][2:0]               vertex_b,

  output logic                          table_we,
  output logic [7:0]                    table_addr,
  output logic [127:0]                  table_wdata,
  output logic                          decide_done
);

  localparam int LEAVES = 16;
  localparam int DEPTH = 11;

  typedef struct packed {
    logic [13:0] cost;
    logic [13:0] left_cost;
    logic [13:0] right_cost;
    logic [3:0]  index;
  } candidate_t;

  typedef struct packed {
    logic [3:0] cx;
    logic [2:0] cy;
    logic [2:0] b;
    logic       valid;
  } vertex_t;

  // the lower index wins unless the upper cost is strictly smaller
  function automatic candidate_t pick(input candidate_t lower, input candidate_t upper);
    if (upper.cost < lower.cost) begin
      return upper;
    end
    return lower;
  endfunction

  // The last vertices of a tile are decided after blur_done, so the base is
  // held from the tile's own vertex stream.
  logic [11:0] base_held;

  always_ff @(posedge clk) begin
    if (|vertex_valid) begin
      base_held <= tile_base;
    end
  end

  logic [1:0]        word_ready;
  logic [1:0]        word_grant;
  logic [1:0][7:0]   word_addr;
  logic [1:0][127:0] word_data;

  for (genvar lane = 0; lane < 2; lane++) begin : g_lane
    logic           stage_clk;
    logic [DEPTH:1] stage_valid;
    vertex_t        stage_vertex [1:DEPTH];

    always_ff @(posedge clk) begin
      if (rst) begin
        stage_valid <= '0;
      end else begin
        stage_valid <= {stage_valid[DEPTH-1:1], vertex_valid[lane]};
      end
    end

    clock_gate u_stage_gate (
      .clk         (clk),
      .enable      (vertex_valid[lane] || (|stage_valid[DEPTH-1:1])),
      .reset       (rst),
      .test_enable (scan_en),
      .gated_clk   (stage_clk)
    );

    vertex_t arriving;

    assign arriving.cx = vertex_cx[lane];
    assign arriving.cy = vertex_cy[lane];
    assign arriving.b = vertex_b[lane];
    assign arriving.valid = tile_ok && (|vertex_record[lane][14*CANDIDATES +: 9]);

    always_ff @(posedge stage_clk) begin
      stage_vertex[1] <= arriving;
      for (int stage = 2; stage <= DEPTH; stage++) begin
        stage_vertex[stage] <= stage_vertex[stage-1];
      end
    end

    // argmin tree with both neighbours of each candidate
    // Leaves past CANDIDATES hold the largest cost and sit above every real
    // candidate, so they never win.
    candidate_t leaf [LEAVES];
    candidate_t level1 [8];
    candidate_t level2 [4];
    candidate_t level3 [2];
    candidate_t best;

    for (genvar d = 0; d < LEAVES; d++) begin : g_leaf
      logic [13:0] cost;
      logic [13:0] left_cost;
      logic [13:0] right_cost;

      if (d < CANDIDATES) begin : g_candidate
        assign cost = vertex_record[lane][14*d +: 14];
      end else begin : g_pad
        assign cost = 14'h3fff;
      end

      if (d > 0 && d < CANDIDATES) begin : g_left
        assign left_cost = vertex_record[lane][14*(d-1) +: 14];
      end else begin : g_left_end
        assign left_cost = 14'd0;
      end

      if (d < CANDIDATES - 1) begin : g_right
        assign right_cost = vertex_record[lane][14*(d+1) +: 14];
      end else begin : g_right_end
        assign right_cost = 14'd0;
      end

      assign leaf[d] = {cost, left_cost, right_cost, 4'(d)};
    end

    // nodes that hold only padding leaves are constants, not registers
    for (genvar node = 0; node < 8; node++) begin : g_level1
      if (2 * node < CANDIDATES) begin : g_node
        always_ff @(posedge stage_clk) begin
          level1[node] <= pick(leaf[2*node], leaf[2*node+1]);
        end
      end else begin : g_pad
        assign level1[node] = leaf[2*node];
      end
    end

    for (genvar node = 0; node < 4; node++) begin : g_level2
      if (4 * node < CANDIDATES) begin : g_node
        always_ff @(posedge stage_clk) begin
          level2[node] <= pick(level1[2*node], level1[2*node+1]);
        end
      end else begin : g_pad
        assign level2[node] = level1[2*node];
      end
    end

    always_ff @(posedge stage_clk) begin
      for (int node = 0; node < 2; node++) begin
        level3[node] <= pick(level2[2*node], level2[2*node+1]);
      end
      best <= pick(level3[0], level3[1]);
    end

    // offset operands
    // With a = S[d-1], m = S[d], c = S[d+1] the offset is 8 (a - c) / (a - 2m + c),
    // so the divider works on |a - c| against the curvature a - 2m + c.
    logic [13:0] left_rise;
    logic [13:0] right_rise;
    logic [14:0] magnitude5;
    logic        negative5;
    logic        at_end5;
    logic [15:0] base5;
    logic [14:0] curvature;
    logic [14:0] magnitude6;
    logic        negative6;
    logic        at_end6;
    logic [15:0] base6;
    logic        rising;
    logic [13:0] left_excess;
    logic [13:0] right_excess;

    assign rising = best.left_cost < best.right_cost;
    assign left_excess = best.left_cost - best.right_cost;
    assign right_excess = best.right_cost - best.left_cost;

    always_ff @(posedge stage_clk) begin
      left_rise <= best.left_cost - best.cost;
      right_rise <= best.right_cost - best.cost;
      negative5 <= rising;
      magnitude5 <= {1'b0, rising ? right_excess : left_excess};
      at_end5 <= (best.index == 4'd0) || (best.index == 4'(CANDIDATES - 1));
      base5 <= {base_held + {8'd0, best.index}, 4'd0};
    end

    always_ff @(posedge stage_clk) begin
      curvature <= {1'b0, left_rise} + {1'b0, right_rise};
      magnitude6 <= magnitude5;
      negative6 <= negative5;
      at_end6 <= at_end5;
      base6 <= base5;
    end

    // non-restoring divider, one quotient bit a stage
    // The magnitude never exceeds the curvature, so the first step gives the
    // integer bit and three more give the fraction to 1/8 (1/16 of a pixel).
    // The partial remainder is signed and lies in -curvature .. curvature - 1,
    // so 16 bits hold it exactly. Its sign picks add or subtract for the next
    // step, and no step ends in a restoring mux.
    logic [15:0] remainder [4];
    logic [3:0]  quotient [4];
    logic [14:0] divisor [3];
    logic        negative [4];
    logic        at_end [4];
    logic [15:0] base [4];

    for (genvar bit_index = 0; bit_index < 4; bit_index++) begin : g_divide
      logic [15:0] shifted;
      logic        subtract;
      logic [14:0] step_divisor;
      logic [15:0] addend;
      logic [15:0] trial;
      logic [2:0]  quotient_in;

      if (bit_index == 0) begin : g_first
        assign shifted = {1'b0, magnitude6};
        assign subtract = 1'b1;
        assign step_divisor = curvature;
        assign quotient_in = 3'd0;
      end else begin : g_next
        assign shifted = {remainder[bit_index-1][14:0], 1'b0};
        assign subtract = !remainder[bit_index-1][15];
        assign step_divisor = divisor[bit_index-1];
        assign quotient_in = quotient[bit_index-1][2:0];
      end

      assign addend = subtract ? ~{1'b0, step_divisor} : {1'b0, step_divisor};
      assign trial = shifted + addend + {15'd0, subtract};

      always_ff @(posedge stage_clk) begin
        remainder[bit_index] <= trial;
        quotient[bit_index] <= {quotient_in, !trial[15]};
      end

      if (bit_index < 3) begin : g_carry
        always_ff @(posedge stage_clk) begin
          divisor[bit_index] <= step_divisor;
        end
      end
    end

    always_ff @(posedge stage_clk) begin
      negative[0] <= negative6;
      at_end[0] <= at_end6;
      base[0] <= base6;
      for (int index = 1; index < 4; index++) begin
        negative[index] <= negative[index-1];
        at_end[index] <= at_end[index-1];
        base[index] <= base[index-1];
      end
    end

    // disparity
    logic [3:0]  offset;
    logic [15:0] disparity;

    assign offset = at_end[3] ? 4'd0 : quotient[3];

    always_ff @(posedge stage_clk) begin
      if (!stage_vertex[DEPTH-1].valid) begin
        disparity <= 16'd0;
      end else if (negative[3]) begin
        disparity <= base[3] - {12'd0, offset};
      end else begin
        disparity <= base[3] + {12'd0, offset};
      end
    end

    // word assembly, four bins of one cell half in any order
    logic [3:0]       collected;
    logic [3:0][16:0] field;
    logic [3:0]       field_select;
    logic [16:0]      field_value;
    logic             complete;
    vertex_t          done_vertex;

    assign done_vertex = stage_vertex[DEPTH];
    assign field_select = 4'd1 << done_vertex.b[1:0];
    assign field_value = {done_vertex.valid, disparity};
    assign complete = stage_valid[DEPTH] && ((collected | field_select) == 4'hf);

    always_ff @(posedge clk) begin
      if (rst) begin
        collected <= 4'd0;
        word_ready[lane] <= 1'b0;
      end else begin
        if (stage_valid[DEPTH]) begin
          collected <= complete ? 4'd0 : (collected | field_select);
        end
        word_ready[lane] <= complete || (word_ready[lane] && !word_grant[lane]);
      end
    end

    always_ff @(posedge clk) begin
      if (stage_valid[DEPTH] && !complete) begin
        field[done_vertex.b[1:0]] <= field_value;
      end
    end

    always_ff @(posedge clk) begin
      if (complete) begin
        word_addr[lane] <= {done_vertex.cy, done_vertex.cx, done_vertex.b[2]};
        for (int slot = 0; slot < 4; slot++) begin
          word_data[lane][32*slot +: 32] <= {15'd0, field_select[slot] ? field_value : field[slot]};
        end
      end
    end

    always_ff @(posedge clk) begin
      if (!rst) begin
        assert (!complete || !word_ready[lane] || word_grant[lane])
          else $error("decide: lane %0d word overwritten before it was written", lane);
      end
    end
  end

  // table writes, lane 0 first when both are ready
  logic [7:0] word_count;

  assign word_grant[0] = word_ready[0];
  assign word_grant[1] = word_ready[1] && !word_ready[0];

  always_ff @(posedge clk) begin
    if (rst) begin
      table_we <= 1'b0;
      word_count <= 8'd0;
      decide_done <= 1'b0;
    end else begin
      table_we <= |word_ready;
      decide_done <= table_we && (word_count == 8'hff);
      if (table_we) begin
        word_count <= word_count + 8'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (|word_ready) begin
      table_addr <= word_ready[0] ? word_addr[0] : word_addr[1];
      table_wdata <= word_ready[0] ? word_data[0] : word_data[1];
    end
  end

endmodule
