module apb_registers #(
  parameter int CANDIDATES = 16
) (
  input  logic        pclk,
  input  logic        rst,
  input  logic        port_rst,
  input  logic [11:0] paddr,
  input  logic        psel,
  input  logic        penable,
  input  logic        pwrite,
  input  logic [31:0] pwdata,
  output logic [31:0] prdata,
  output logic        pready,
  output logic        pslverr,
  output logic [3:0]  iterations,
  input  logic        status_load,
  input  logic [2:0]  status_flags,
  input  logic [15:0] status_tiles
);

  localparam logic [9:0] CTRL_WORD = 10'h000;
  localparam logic [9:0] STATUS_WORD = 10'h001;
  localparam logic [9:0] TILES_WORD = 10'h002;
  localparam logic [9:0] INFO_WORD = 10'h003;

  logic [2:0]  status;
  logic [15:0] tiles;
  logic        select_ctrl;
  logic        select_status;
  logic        select_tiles;
  logic        select_info;
  logic        iterations_legal;
  logic        access_error;
  logic [31:0] read_value;
  logic        respond;
  logic        commit;
  logic [2:0]  status_clear;
  logic [2:0]  status_set;

  // address decode, byte offsets with bits 1:0 ignored
  assign select_ctrl = paddr[11:2] == CTRL_WORD;
  assign select_status = paddr[11:2] == STATUS_WORD;
  assign select_tiles = paddr[11:2] == TILES_WORD;
  assign select_info = paddr[11:2] == INFO_WORD;
  assign iterations_legal = (pwdata[3:0] != 4'd0) && (pwdata[3:0] <= 4'd8);

  always_comb begin
    if (pwrite) begin
      access_error = !((select_ctrl && iterations_legal) || select_status);
    end else begin
      access_error = !(select_ctrl || select_status || select_tiles || select_info);
    end
  end

  always_comb begin
    read_value = 32'd0;
    if (select_ctrl) begin
      read_value[3:0] = iterations;
    end
    if (select_status) begin
      read_value[2:0] = status;
    end
    if (select_tiles) begin
      read_value[15:0] = tiles;
    end
    if (select_info) begin
      read_value[4:0] = 5'(CANDIDATES);
    end
  end

  // response prepared in the setup cycle, also after an access phase that began in reset
  assign respond = psel & ~pready;
  assign commit = psel & penable & pready & pwrite;

  // port_rst comes a cycle ahead of rst, so that pready is low from the first edge after presetn falls
  always_ff @(posedge pclk) begin
    if (rst | port_rst) begin
      pready <= 1'b0;
      pslverr <= 1'b0;
      prdata <= 32'd0;
    end else begin
      pready <= respond;
      pslverr <= respond & access_error;
      prdata <= (respond & ~pwrite) ? read_value : 32'd0;
    end
  end

  // settings
  always_ff @(posedge pclk) begin
    if (rst) begin
      iterations <= 4'd8;
    end else if (commit && select_ctrl && iterations_legal) begin
      iterations <= pwdata[3:0];
    end
  end

  // status from the core, a set wins over a clear
  assign status_clear = (commit && select_status) ? pwdata[2:0] : 3'd0;
  assign status_set = status_load ? status_flags : 3'd0;

  always_ff @(posedge pclk) begin
    if (rst) begin
      status <= 3'd0;
    end else begin
      status <= (status & ~status_clear) | status_set;
    end
  end

  always_ff @(posedge pclk) begin
    if (rst) begin
      tiles <= 16'd0;
    end else if (status_load) begin
      tiles <= status_tiles;
    end
  end

endmodule
