`timescale 1ns/1ps

module scan_shift_tb;
  import scan_plan::*;

  localparam real HALF_PERIOD_NS = 2.5;
  localparam int STEPS = 4 * WINDOW;

  // design ports; both resets stay inactive while shifting
  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic rst_n = 1'b1;
  logic presetn = 1'b1;
  logic scan_en = 1'b1;
  logic [15:0] scan_in = '0;
  wire [15:0] scan_out;
  wire pix_tready;
  wire lum_tready;
  wire [31:0] dep_tdata;
  wire [1:0] dep_tuser;
  wire dep_tlast;
  wire dep_tvalid;
  wire [31:0] apb_prdata;
  wire apb_pready;
  wire apb_pslverr;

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
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  always #HALF_PERIOD_NS clk = ~clk;
  always #HALF_PERIOD_NS pclk = ~pclk;

  // zeros, a walking one, then 0011 repeated, then zeros again
  function automatic logic stimulus(int step);
    if (step == WINDOW) begin
      return 1'b1;
    end
    if (step >= 2 * WINDOW && step < 3 * WINDOW) begin
      return ((step - 2 * WINDOW) / 2) % 2 == 1;
    end
    return 1'b0;
  endfunction

  int finished = 0;
  int failures = 0;

  for (genvar chain = 0; chain < CHAINS; chain++) begin : chains
    wire shift_clock = ON_PCLK[chain] ? pclk : clk;
    logic observed [STEPS];

    initial begin
      int length;
      int reference;
      int mismatches;
      int unknown;
      logic inverted;

      // scan_in changes on the falling edge, scan_out is sampled there too
      for (int step = 0; step < STEPS; step++) begin
        @(negedge shift_clock);
        observed[step] = scan_out[chain];
        scan_in[chain] = stimulus(step);
      end

      inverted = observed[WINDOW];
      length = -1;
      for (int step = WINDOW + 1; step <= 2 * WINDOW && length < 0; step++) begin
        if (observed[step] !== inverted) begin
          length = step - WINDOW;
        end
      end

      // bits are compared at the traced length, or at the measured one where the trace broke
      reference = LENGTH[chain] > 0 ? LENGTH[chain] : length;
      mismatches = 0;
      unknown = 0;
      for (int step = (reference > 0 ? reference : STEPS); step < STEPS; step++) begin
        if ($isunknown(observed[step])) begin
          unknown++;
        end else if (observed[step] !== (stimulus(step - reference) ^ inverted)) begin
          mismatches++;
        end
      end

      $display("scan chain %0d: clock %s, length %0d, inverted %b, mismatches %0d, unknown %0d",
               chain, ON_PCLK[chain] ? "pclk" : "clk", length, inverted, mismatches, unknown);
      if (LENGTH[chain] < 0 || length != LENGTH[chain] || $isunknown(inverted)
          || inverted != INVERTED[chain][0] || mismatches != 0 || unknown != 0) begin
        $error("scan chain %0d does not shift as traced (length %0d, inverted %0d)",
               chain, LENGTH[chain], INVERTED[chain]);
        failures++;
      end
      finished++;
    end
  end

  initial begin
    fork
      wait (finished == CHAINS);
      #(2.0 * HALF_PERIOD_NS * (STEPS + 16));
    join_any
    if (finished != CHAINS) begin
      $error("scan shift timed out with %0d of %0d chains done", finished, CHAINS);
    end
    $display("scan shift: %0d chains, %0d failed", CHAINS, failures);
    $finish;
  end

endmodule
