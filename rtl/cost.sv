module cost #(
  parameter int CANDIDATES = 16
) (
  input  logic                                  clk,
  input  logic                                  rst,

  input  logic                                  beat_valid,
  input  logic [31:0]                           beat_data,
  input  logic [6:0]                            beat_x,
  input  logic [6:0]                            beat_y,
  input  logic                                  tile_end,

  output logic                                  cost_valid,
  output logic [1:0][CANDIDATES-1:0][5:0]       cost_values,
  output logic [1:0][7:0]                       luma,
  output logic [6:0]                            x,
  output logic [6:0]                            y,
  output logic                                  cost_tile_end
);

  // window[j] holds the right sample of column x + 1 - j for the beat at column x
  logic [7:0]       window [CANDIDATES+1];
  logic [1:0][7:0]  left;
  logic             window_valid;
  logic [6:0]       window_x;
  logic [6:0]       window_y;
  logic             window_tile_end;
  logic             row_start;

  function automatic logic [5:0] clipped_difference(input logic [7:0] left_sample, input logic [7:0] right_sample);
    logic [8:0] forward;
    logic [7:0] backward;
    logic [7:0] magnitude;
    forward = {1'b0, left_sample} - {1'b0, right_sample};
    backward = right_sample - left_sample;
    magnitude = forward[8] ? backward : forward[7:0];
    return (|magnitude[7:6]) ? 6'd63 : magnitude[5:0];
  endfunction

  assign row_start = beat_x == 7'd0;

  // right sample window
  always_ff @(posedge clk) begin
    if (beat_valid) begin
      window[0] <= beat_data[31:24];
      window[1] <= beat_data[15:8];
    end
  end

  // columns left of the tile edge repeat column 0
  for (genvar j = 2; j <= CANDIDATES; j++) begin : shift
    always_ff @(posedge clk) begin
      if (beat_valid) begin
        window[j] <= row_start ? beat_data[15:8] : window[j-2];
      end
    end
  end

  always_ff @(posedge clk) begin
    left[0] <= beat_data[7:0];
    left[1] <= beat_data[23:16];
    window_x <= beat_x;
    window_y <= beat_y;
  end

  // candidate costs
  for (genvar d = 0; d < CANDIDATES; d++) begin : candidate
    always_ff @(posedge clk) begin
      cost_values[0][d] <= clipped_difference(left[0], window[d+1]);
      cost_values[1][d] <= clipped_difference(left[1], window[d]);
    end
  end

  always_ff @(posedge clk) begin
    luma <= left;
    x <= window_x;
    y <= window_y;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      window_valid <= 1'b0;
      window_tile_end <= 1'b0;
      cost_valid <= 1'b0;
      cost_tile_end <= 1'b0;
    end else begin
      window_valid <= beat_valid;
      window_tile_end <= tile_end;
      cost_valid <= window_valid;
      cost_tile_end <= window_tile_end;
    end
  end

endmodule
