module blur #(
  parameter int CANDIDATES = 16
) (
  input  logic                          clk,
  input  logic                          rst,
  input  logic                          scan_en,

  input  logic                          blur_start,
  input  logic [3:0]                    blur_iterations,
  output logic                          blur_done,

  output logic [3:0]                    bank_ce,
  output logic [3:0]                    bank_we,
  output logic [3:0][7:0]               bank_addr,
  output logic [3:0][14*CANDIDATES+8:0] bank_wdata,
  input  logic [3:0][14*CANDIDATES+8:0] bank_rdata,

  output logic [1:0]                    vertex_valid,
  output logic [1:0][14*CANDIDATES+8:0] vertex_record,
  output logic [1:0][3:0]               vertex_cx,
  output logic [1:0][2:0]               vertex_cy,
  output logic [1:0][2:0]               vertex_b
);

  localparam int RECORD_BITS = 14 * CANDIDATES + 9;
  localparam logic [1:0] PASS_X = 2'd0;
  localparam logic [1:0] PASS_Y = 2'd1;
  localparam logic [1:0] PASS_Z = 2'd2;

  // Each vertex is written 7 cycles after its read is presented (LAG). Steps 0
  // to 511 of a pass issue reads and the pass ends at step 511 + LAG, so the
  // first read of the next pass is presented in the cycle after the last write.
  localparam int LAG = 7;
  localparam logic [9:0] PASS_END = 10'(511 + LAG);

  logic       running;
  logic [3:0] iterations;
  logic [3:0] iteration;
  logic [1:0] pass;
  logic [9:0] step;
  logic       final_pass;
  logic       finishing;

  // pass sequence
  assign final_pass = (pass == PASS_Z) && (iteration + 4'd1 >= iterations);

  always_ff @(posedge clk) begin
    if (rst) begin
      running <= 1'b0;
      iterations <= 4'd0;
      iteration <= 4'd0;
      pass <= PASS_X;
      step <= 10'd0;
      finishing <= 1'b0;
      blur_done <= 1'b0;
    end else begin
      finishing <= running && (step == PASS_END) && final_pass;
      blur_done <= finishing;
      if (!running) begin
        if (blur_start) begin
          running <= 1'b1;
          iterations <= blur_iterations;
          iteration <= 4'd0;
          pass <= PASS_X;
          step <= 10'd0;
        end
      end else if (step != PASS_END) begin
        step <= step + 10'd1;
      end else begin
        step <= 10'd0;
        if (final_pass) begin
          running <= 1'b0;
        end else if (pass == PASS_Z) begin
          pass <= PASS_X;
          iteration <= iteration + 4'd1;
        end else begin
          pass <= pass + 2'd1;
        end
      end
    end
  end

  // walk order
  // Line pairs are taken in step order and a line is walked reversed when its
  // forward first vertex has odd bank bit 0. Every line then starts on an even
  // step with bank bit 0 low, and bank bit 0 of every read equals step[0].
  logic       issue;
  logic       reversed;
  logic [3:0] walk_cx;
  logic [2:0] walk_cy;
  logic [2:0] walk_b;
  logic       walk_first;
  logic       walk_last;

  assign issue = running && !step[9];

  always_comb begin
    case (pass)
      PASS_Y: begin
        reversed = step[5] ^ step[3];
        walk_cx = step[8:5];
        walk_cy = reversed ? ~step[2:0] : step[2:0];
        walk_b = {step[4], 1'b0, step[3]};
        walk_first = step[2:0] == 3'd0;
        walk_last = step[2:0] == 3'd7;
      end
      PASS_Z: begin
        reversed = step[6] ^ step[3];
        walk_cx = {step[5:4], 1'b0, step[3]};
        walk_cy = step[8:6];
        walk_b = reversed ? ~step[2:0] : step[2:0];
        walk_first = step[2:0] == 3'd0;
        walk_last = step[2:0] == 3'd7;
      end
      default: begin
        reversed = step[6] ^ step[4];
        walk_cx = reversed ? ~step[3:0] : step[3:0];
        walk_cy = step[8:6];
        walk_b = {step[5], 1'b0, step[4]};
        walk_first = step[3:0] == 4'd0;
        walk_last = step[3:0] == 4'd15;
      end
    endcase
  end

  // lane vertices
  // Lane 1 walks the line 2 away in b (passes X and Y) or in cx (pass Z), so
  // the lanes always sit on opposite values of bank bit 1.
  logic [1:0][3:0] lane_cx;
  logic [1:0][2:0] lane_cy;
  logic [1:0][2:0] lane_b;
  logic [1:0][1:0] lane_bank;
  logic [1:0][7:0] lane_addr;

  assign lane_cx[0] = walk_cx;
  assign lane_cy[0] = walk_cy;
  assign lane_b[0] = walk_b;
  assign lane_cx[1] = walk_cx ^ {2'b00, pass == PASS_Z, 1'b0};
  assign lane_cy[1] = walk_cy;
  assign lane_b[1] = walk_b ^ {1'b0, pass != PASS_Z, 1'b0};

  for (genvar lane = 0; lane < 2; lane++) begin : g_address
    assign lane_bank[lane][1] = lane_cx[lane][1] ^ lane_cy[lane][1] ^ lane_b[lane][1];
    assign lane_bank[lane][0] = lane_cx[lane][0] ^ lane_cy[lane][0] ^ lane_b[lane][0];
    assign lane_addr[lane] = {lane_cy[lane], lane_cx[lane], lane_b[lane][2]};
  end

  // read tags, index i holds the read presented i cycles ago
  logic [LAG-1:0]           tag_valid;
  logic [LAG-1:0]           tag_final;
  logic [3:0]               tag_first;
  logic [4:0]               tag_last;
  logic [1:0][LAG-1:0][1:0] tag_bank;
  logic [1:0][LAG-1:0][7:0] tag_addr;

  always_ff @(posedge clk) begin
    if (rst) begin
      tag_valid <= '0;
    end else begin
      tag_valid <= {tag_valid[LAG-2:0], issue};
    end
  end

  always_ff @(posedge clk) begin
    tag_final <= {tag_final[LAG-2:0], final_pass};
    tag_first <= {tag_first[2:0], walk_first};
    tag_last <= {tag_last[3:0], walk_last};
  end

  for (genvar lane = 0; lane < 2; lane++) begin : g_tag
    always_ff @(posedge clk) begin
      tag_bank[lane] <= {tag_bank[lane][LAG-2:0], lane_bank[lane]};
      tag_addr[lane] <= {tag_addr[lane][LAG-2:0], lane_addr[lane]};
    end
  end

  // bank requests
  // Reads of step s sit on bank bit 0 = s[0] and writes on the other value,
  // and the two lanes differ in bank bit 1, so each bank sees one request.
  logic [1:0][3:0] read_hit;
  logic [1:0][3:0] write_hit;
  logic [1:0][3:0] write_select;

  for (genvar lane = 0; lane < 2; lane++) begin : g_hit
    for (genvar bank = 0; bank < 4; bank++) begin : g_bank
      assign read_hit[lane][bank] = issue && (lane_bank[lane] == 2'(bank));
      assign write_hit[lane][bank] = tag_valid[LAG-1] && (tag_bank[lane][LAG-1] == 2'(bank));
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      bank_ce <= 4'd0;
      bank_we <= 4'd0;
      write_select <= '0;
    end else begin
      bank_ce <= read_hit[0] | read_hit[1] | write_hit[0] | write_hit[1];
      bank_we <= write_hit[0] | write_hit[1];
      write_select[0] <= write_hit[0] & {4{!tag_final[LAG-1]}};
      write_select[1] <= write_hit[1] & {4{!tag_final[LAG-1]}};
    end
  end

  for (genvar bank = 0; bank < 4; bank++) begin : g_request
    always_ff @(posedge clk) begin
      bank_addr[bank] <= ({8{read_hit[0][bank]}} & lane_addr[0])
                       | ({8{read_hit[1][bank]}} & lane_addr[1])
                       | ({8{write_hit[0][bank]}} & tag_addr[0][LAG-1])
                       | ({8{write_hit[1][bank]}} & tag_addr[1][LAG-1]);
    end
  end

  // write data of the clearing pass is forced to zero through write_select
  logic [1:0][RECORD_BITS-1:0] filtered;

  for (genvar bank = 0; bank < 4; bank++) begin : g_write_data
    assign bank_wdata[bank] = ({RECORD_BITS{write_select[0][bank]}} & filtered[0])
                            | ({RECORD_BITS{write_select[1][bank]}} & filtered[1]);
  end

  // filter lanes
  // The sample arriving in a cycle belongs to the read 3 cycles back. The lane
  // selects it from its bank and registers it in the engine (sample), so that
  // the crossbar wire and the select end in a register. In a cycle the sample
  // is the centre of the vertex read 4 cycles back and the right neighbour of
  // the vertex read 5 cycles back, whose result is registered in the next
  // cycle and held one more cycle for the write (written), which makes the
  // lag 7: the lag must stay odd, so that each lane reads and writes opposite
  // values of bank bit 0.
  for (genvar lane = 0; lane < 2; lane++) begin : g_lane
    logic lane_clk;

    clock_gate u_lane_gate (
      .clk         (clk),
      .enable      (running),
      .reset       (rst),
      .test_enable (scan_en),
      .gated_clk   (lane_clk)
    );

    for (genvar field = 0; field <= CANDIDATES; field++) begin : g_field
      localparam int WIDTH = (field == CANDIDATES) ? 9 : 14;

      logic [3:0]       select;
      logic             first;
      logic             last;
      logic [WIDTH-1:0] value;
      logic [WIDTH-1:0] sample;
      logic [WIDTH-1:0] current;
      logic [WIDTH-1:0] left;
      logic [WIDTH-1:0] right;
      logic [WIDTH+1:0] partial;
      logic [WIDTH-1:0] total;
      logic [WIDTH-1:0] result;
      logic [WIDTH-1:0] written;

      // select and edge flags are copied per field to keep their fanout low
      always_ff @(posedge lane_clk) begin
        for (int bank = 0; bank < 4; bank++) begin
          select[bank] <= tag_bank[lane][2] == 2'(bank);
        end
        first <= tag_first[3];
        last <= tag_last[4];
      end

      always_comb begin
        value = '0;
        for (int bank = 0; bank < 4; bank++) begin
          value = value | ({WIDTH{select[bank]}} & bank_rdata[bank][14*field +: WIDTH]);
        end
      end

      // the rounding constant enters as a carry into bit 1
      assign left = first ? sample : current;
      assign right = last ? current : sample;
      assign total = WIDTH'((partial + {2'b00, right}) >> 2);

      always_ff @(posedge lane_clk) begin
        sample <= value;
        current <= sample;
        partial <= {{2'b00, left[WIDTH-1:1]} + {1'b0, sample} + {{WIDTH{1'b0}}, 1'b1}, left[0]};
        result <= total;
        written <= result;
      end

      assign filtered[lane][14*field +: WIDTH] = written;
    end
  end

  // vertex stream, coordinates recovered from bank and address
  for (genvar lane = 0; lane < 2; lane++) begin : g_vertex
    logic [7:0] addr;
    logic [1:0] bank;

    assign addr = tag_addr[lane][LAG-1];
    assign bank = tag_bank[lane][LAG-1];

    always_ff @(posedge clk) begin
      if (rst) begin
        vertex_valid[lane] <= 1'b0;
      end else begin
        vertex_valid[lane] <= tag_valid[LAG-1] && tag_final[LAG-1];
      end
    end

    always_ff @(posedge clk) begin
      vertex_cx[lane] <= addr[4:1];
      vertex_cy[lane] <= addr[7:5];
      vertex_b[lane][2] <= addr[0];
      vertex_b[lane][1] <= bank[1] ^ addr[2] ^ addr[6];
      vertex_b[lane][0] <= bank[0] ^ addr[1] ^ addr[5];
    end
  end

  assign vertex_record = filtered;

  // checks
  always_ff @(posedge clk) begin
    if (!rst) begin
      for (int bank = 0; bank < 4; bank++) begin
        assert ($onehot0({read_hit[0][bank], read_hit[1][bank], write_hit[0][bank], write_hit[1][bank]}))
          else $error("blur: two requests for bank %0d in one cycle", bank);
      end
      assert (!(blur_start && running))
        else $error("blur: start while a tile is in blur");
    end
  end

endmodule
