module result_table_port #(
  parameter int SOURCES = 2
) (
  input  logic                   clk,
  input  logic                   rst,
  input  logic                   test_enable,
  input  logic [SOURCES-1:0]     request_enable,
  input  logic                   request_write,
  input  logic [7:0]             request_address,
  input  logic [127:0]           request_data,
  output logic [127:0]           read_data
);

  logic                   chip_enable;
  logic                   write_enable;
  logic [7:0]             address;
  logic [127:0]           write_data;
  logic                   read_returning;
  logic [127:0]           macro_read_data;
  logic                   request_any;
  logic                   request_store;
  logic                   address_clk;
  logic                   write_data_clk;
  logic                   read_data_clk;

  assign request_any = |request_enable;
  assign request_store = request_any & request_write;

  // request registers
  always_ff @(posedge clk) begin
    if (rst) begin
      chip_enable <= 1'b0;
      write_enable <= 1'b0;
      read_returning <= 1'b0;
    end else begin
      chip_enable <= request_any;
      write_enable <= request_store;
      read_returning <= chip_enable & ~write_enable;
    end
  end

  clock_gate address_gate (
    .clk(clk),
    .enable(request_any),
    .reset(rst),
    .test_enable(test_enable),
    .gated_clk(address_clk)
  );

  always_ff @(posedge address_clk) begin
    address <= request_address;
  end

  clock_gate write_data_gate (
    .clk(clk),
    .enable(request_store),
    .reset(rst),
    .test_enable(test_enable),
    .gated_clk(write_data_clk)
  );

  always_ff @(posedge write_data_clk) begin
    write_data <= request_data;
  end

  // macro
  sram_result_table table_macro (
    .clk(clk),
    .chip_enable(chip_enable),
    .write_enable(write_enable),
    .address(address),
    .write_data(write_data),
    .read_data(macro_read_data)
  );

  // read data register
  clock_gate read_data_gate (
    .clk(clk),
    .enable(read_returning),
    .reset(rst),
    .test_enable(test_enable),
    .gated_clk(read_data_clk)
  );

  always_ff @(posedge read_data_clk) begin
    read_data <= macro_read_data;
  end

  // one request per table and cycle
  request_single : assert property (@(posedge clk) disable iff (rst !== 1'b0) $onehot0(request_enable))
    else $error("result table port: two requests in one cycle");

endmodule
