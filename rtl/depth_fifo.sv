module depth_fifo #(
  parameter int WIDTH = 35,
  parameter int INDEX_BITS = 3
) (
  input  logic             clk,
  input  logic             rst,
  input  logic             in_valid,
  input  logic [WIDTH-1:0] in_data,
  output logic             out_valid,
  output logic [WIDTH-1:0] out_data,
  input  logic             out_ready
);

  localparam int DEPTH = 1 << INDEX_BITS;

  // The writer counts credits, so there is no full flag. Every input beat is
  // written to the entry at write_index, and the entries are read in order
  // into the output register. A beat that finds the entries empty and the
  // output register free is taken straight into the output register and its
  // entry is passed over. out_ready then only enables the output register and
  // the read side, and never the entries.
  logic [DEPTH-1:0][WIDTH-1:0] entry;
  logic [INDEX_BITS-1:0] write_index;
  logic [INDEX_BITS-1:0] read_index;
  logic [INDEX_BITS:0]   count;
  logic       stored;
  logic       out_free;
  logic       advance;

  assign stored = count != '0;
  assign out_free = ~out_valid | out_ready;
  assign advance = out_free & (stored | in_valid);

  always_ff @(posedge clk) begin
    if (rst) begin
      out_valid <= 1'b0;
      out_data <= '0;
      write_index <= '0;
      read_index <= '0;
      count <= '0;
    end else begin
      if (out_free) begin
        out_valid <= stored | in_valid;
      end
      if (advance) begin
        out_data <= stored ? entry[read_index] : in_data;
        read_index <= read_index + 1'b1;
      end
      if (in_valid) begin
        write_index <= write_index + 1'b1;
      end
      count <= count + {{INDEX_BITS{1'b0}}, in_valid} - {{INDEX_BITS{1'b0}}, advance};
    end
  end

  always_ff @(posedge clk) begin
    if (in_valid) begin
      entry[write_index] <= in_data;
    end
  end

  always_ff @(posedge clk) begin
    if (~rst) begin
      assert (~in_valid | advance | ~count[INDEX_BITS]);
    end
  end

endmodule
