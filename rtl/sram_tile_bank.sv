module sram_tile_bank #(
  parameter int RECORD_BITS = 233
) (
  input  logic                   clk,
  input  logic                   chip_enable,
  input  logic                   write_enable,
  input  logic [7:0]             address,
  input  logic [RECORD_BITS-1:0] write_data,
  output logic [RECORD_BITS-1:0] read_data
);

  localparam int WORD_BITS = 256;

  logic [WORD_BITS-1:0] macro_write_data;
  logic [WORD_BITS-1:0] macro_read_data;

  // bits above the record are never routed
  assign macro_write_data = {{(WORD_BITS - RECORD_BITS){1'b0}}, write_data};

  fakeram7_256x256 macro (
    .clk(clk),
    .ce_in(chip_enable),
    .we_in(write_enable),
    .addr_in(address),
    .wd_in(macro_write_data),
    .rd_out(macro_read_data)
  );

  assign read_data = macro_read_data[RECORD_BITS-1:0];

endmodule
