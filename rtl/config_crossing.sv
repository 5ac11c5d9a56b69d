module config_crossing #(
  parameter int WIDTH = 4
) (
  input  logic             source_clk,
  input  logic             source_rst,
  input  logic             source_enable,
  input  logic [WIDTH-1:0] source_data,
  output logic             source_load,
  input  logic             destination_clk,
  input  logic             destination_rst,
  output logic             destination_load,
  output logic [WIDTH-1:0] destination_data
);

  logic             request;
  logic             request_sync;
  logic             acknowledge;
  logic             acknowledge_sync;
  logic [2:0]       settle_count;
  logic             settled;
  logic [WIDTH-1:0] hold_data;
  logic             capture;

  // source side
  synchronizer acknowledge_synchronizer (
    .clk(source_clk),
    .rst(source_rst),
    .data_in(acknowledge),
    .data_out(acknowledge_sync)
  );

  // after a source reset the synchronizer shows a stale acknowledge for two cycles
  assign settled = settle_count[2];

  always_ff @(posedge source_clk) begin
    if (source_rst) begin
      settle_count <= 3'd0;
    end else if (!settled) begin
      settle_count <= settle_count + 3'd1;
    end
  end

  assign source_load = settled & source_enable & ~request & ~acknowledge_sync;

  always_ff @(posedge source_clk) begin
    if (source_rst) begin
      request <= 1'b0;
    end else if (source_load) begin
      request <= 1'b1;
    end else if (acknowledge_sync) begin
      request <= 1'b0;
    end
  end

  // held without reset so that a reset of either side cannot tear a transfer
  always_ff @(posedge source_clk) begin
    if (source_load) begin
      hold_data <= source_data;
    end
  end

  // destination side
  synchronizer request_synchronizer (
    .clk(destination_clk),
    .rst(destination_rst),
    .data_in(request),
    .data_out(request_sync)
  );

  assign capture = request_sync & ~acknowledge;

  always_ff @(posedge destination_clk) begin
    if (destination_rst) begin
      acknowledge <= 1'b0;
      destination_load <= 1'b0;
    end else begin
      acknowledge <= request_sync;
      destination_load <= capture;
    end
  end

  always_ff @(posedge destination_clk) begin
    if (capture) begin
      destination_data <= hold_data;
    end
  end

endmodule
