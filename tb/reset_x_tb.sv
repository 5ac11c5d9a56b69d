`timescale 1ns/1ps

module reset_x_tb;

  localparam real CLK_NS = 0.8417;
  localparam real PCLK_NS = 10.0;
  localparam int RESET_PCLK_CYCLES = 16;
  localparam int SETTLE_CYCLES = 8;
  localparam int CORE_CYCLES_AFTER = 600;
  localparam int APB_CYCLES_AFTER = 64;

  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic rst_n = 1'b0;
  logic presetn = 1'b0;
  wire pix_tready;
  wire lum_tready;
  wire [31:0] dep_tdata;
  wire [1:0] dep_tuser;
  wire dep_tlast;
  wire dep_tvalid;
  wire [31:0] apb_prdata;
  wire apb_pready;
  wire apb_pslverr;
  wire [15:0] scan_out;

  // sources idle and the depth sink stalled throughout
  kyllini_sde dut (
    .clk(clk),
    .rst_n(rst_n),
    .pclk(pclk),
    .presetn(presetn),
    .pix_tdata(32'd0),
    .pix_tuser(1'b0),
    .pix_tlast(1'b0),
    .pix_tvalid(1'b0),
    .pix_tready(pix_tready),
    .lum_tdata(16'd0),
    .lum_tuser(5'd0),
    .lum_tlast(1'b0),
    .lum_tvalid(1'b0),
    .lum_tready(lum_tready),
    .dep_tdata(dep_tdata),
    .dep_tuser(dep_tuser),
    .dep_tlast(dep_tlast),
    .dep_tvalid(dep_tvalid),
    .dep_tready(1'b0),
    .apb_paddr(12'd0),
    .apb_psel(1'b0),
    .apb_penable(1'b0),
    .apb_pwrite(1'b0),
    .apb_pwdata(32'd0),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr),
    .scan_en(1'b0),
    .scan_in(16'd0),
    .scan_out(scan_out)
  );

  always #(CLK_NS / 2.0) clk = ~clk;
  always #(PCLK_NS / 2.0) pclk = ~pclk;

  // the design's own assertions start once reset has reached every register
  initial begin
    $assertoff;
    repeat (SETTLE_CYCLES) @(posedge clk);
    $asserton;
  end

  // both resets from time zero, released together
  initial begin
    repeat (RESET_PCLK_CYCLES) @(posedge pclk);
    @(negedge pclk);
    rst_n = 1'b1;
    presetn = 1'b1;
  end

  // control outputs by clock
  wire [4:0] core_unknown = {$isunknown(pix_tready), $isunknown(lum_tready), $isunknown(dep_tvalid),
                             $isunknown(dep_tlast), $isunknown(dep_tuser)};
  wire [1:0] apb_unknown = {$isunknown(apb_pready), $isunknown(apb_pslverr)};
  string core_names [5] = '{"pix_tready", "lum_tready", "dep_tvalid", "dep_tlast", "dep_tuser"};
  string apb_names [2] = '{"apb_pready", "apb_pslverr"};

  int core_first_known [5] = '{-1, -1, -1, -1, -1};
  int apb_first_known [2] = '{-1, -1};
  int core_late [5] = '{0, 0, 0, 0, 0};
  int apb_late [2] = '{0, 0};
  int core_done = 0;
  int apb_done = 0;

  // sampled before each rising edge, counting cycles from the first edge under reset
  initial begin
    static int total = RESET_PCLK_CYCLES * int'(PCLK_NS / CLK_NS) + CORE_CYCLES_AFTER;
    for (int cycle = 0; cycle < total; cycle++) begin
      @(negedge clk);
      for (int output_index = 0; output_index < 5; output_index++) begin
        if (!core_unknown[output_index] && core_first_known[output_index] < 0) begin
          core_first_known[output_index] = cycle;
        end
        if (core_unknown[output_index] && cycle >= SETTLE_CYCLES) begin
          core_late[output_index]++;
        end
      end
    end
    core_done = 1;
  end

  initial begin
    for (int cycle = 0; cycle < RESET_PCLK_CYCLES + APB_CYCLES_AFTER; cycle++) begin
      @(negedge pclk);
      for (int output_index = 0; output_index < 2; output_index++) begin
        if (!apb_unknown[output_index] && apb_first_known[output_index] < 0) begin
          apb_first_known[output_index] = cycle;
        end
        if (apb_unknown[output_index] && cycle >= SETTLE_CYCLES) begin
          apb_late[output_index]++;
        end
      end
    end
    apb_done = 1;
  end

  initial begin
    static int failures = 0;
    wait (core_done && apb_done);
    for (int output_index = 0; output_index < 5; output_index++) begin
      $display("reset output %s: clock clk, known from cycle %0d, unknown in %0d cycles after cycle %0d",
               core_names[output_index], core_first_known[output_index], core_late[output_index], SETTLE_CYCLES);
      failures += core_late[output_index] != 0 || core_first_known[output_index] < 0;
    end
    for (int output_index = 0; output_index < 2; output_index++) begin
      $display("reset output %s: clock pclk, known from cycle %0d, unknown in %0d cycles after cycle %0d",
               apb_names[output_index], apb_first_known[output_index], apb_late[output_index], SETTLE_CYCLES);
      failures += apb_late[output_index] != 0 || apb_first_known[output_index] < 0;
    end
    if (failures != 0) begin
      $error("%0d control outputs are unknown after reset", failures);
    end
    $display("reset: %0d control outputs unknown", failures);
    $finish;
  end

endmodule
