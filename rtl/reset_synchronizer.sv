module reset_synchronizer (
  input  logic clk,
  input  logic reset_n_in,
  output logic reset_out
);

  logic first_stage;
  logic second_stage;

  // the only asynchronous flops of the design: assertion reaches the core without a clock
  always_ff @(posedge clk or negedge reset_n_in) begin
    if (!reset_n_in) begin
      first_stage <= 1'b1;
      second_stage <= 1'b1;
    end else begin
      first_stage <= 1'b0;
      second_stage <= first_stage;
    end
  end

  assign reset_out = second_stage;

endmodule
