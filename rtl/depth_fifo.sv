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

  // the writer counts credits, so there is no full flag
  logic [DEPTH-1:0][WIDTH-1:0] entry;
  logic [INDEX_BITS-1:0] write_index;
  logic [INDEX_BITS-1:0] read_index;
  logic [INDEX_BITS:0]   count;
  logic       stored;
  logic       out_free;
  logic       write_entry;
  logic       read_entry;

  assign stored = count != '0;
  assign out_free = ~out_valid | out_ready;
  assign write_entry = in_valid & (stored | ~out_free);
  assign read_entry = out_free & stored;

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
      if (read_entry) begin
        out_data <= entry[read_index];
      end else if (out_free & in_valid) begin
        out_data <= in_data;
      end
      if (write_entry) begin
        write_index <= write_index + 1'b1;
      end
      if (read_entry) begin
        read_index <= read_index + 1'b1;
      end
      count <= count + {{INDEX_BITS{1'b0}}, write_entry} - {{INDEX_BITS{1'b0}}, read_entry};
    end
  end

  always_ff @(posedge clk) begin
    if (write_entry) begin
      entry[write_index] <= in_data;
    end
  end

  always_ff @(posedge clk) begin
    if (~rst) begin
      assert (~write_entry | read_entry | ~count[INDEX_BITS]);
    end
  end

endmodule
