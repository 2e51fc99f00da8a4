// Lowest set bit

module mxs_lowest_set #(
  parameter int WIDTH = 64,
  parameter int INDEX_BITS = 6
) (
  input  logic [WIDTH-1:0]      request,
  output logic                  found,
  output logic [WIDTH-1:0]      onehot,
  output logic [INDEX_BITS-1:0] index
);

  function automatic int levels_for(int width);
    int levels;
    levels = 0;
    while ((1 << levels) < width) begin
      levels++;
    end
    return levels;
  endfunction

  localparam int LEVELS = levels_for(WIDTH);

  logic [WIDTH-1:0] prefix [LEVELS+1];

  // build the prefix OR in log depth
  assign prefix[0] = request;

  for (genvar level = 0; level < LEVELS; level++) begin : g_level
    for (genvar bit_index = 0; bit_index < WIDTH; bit_index++) begin : g_bit
      if (bit_index >= (1 << level)) begin : g_join
        assign prefix[level+1][bit_index] = prefix[level][bit_index] | prefix[level][bit_index-(1<<level)];
      end else begin : g_pass
        assign prefix[level+1][bit_index] = prefix[level][bit_index];
      end
    end
  end

  // keep the lowest request
  assign onehot[0] = request[0];

  for (genvar bit_index = 1; bit_index < WIDTH; bit_index++) begin : g_onehot
    assign onehot[bit_index] = request[bit_index] & ~prefix[LEVELS][bit_index-1];
  end

  assign found = prefix[LEVELS][WIDTH-1];

  // encode the index
  for (genvar index_bit = 0; index_bit < INDEX_BITS; index_bit++) begin : g_index
    logic [WIDTH-1:0] select_mask;
    for (genvar bit_index = 0; bit_index < WIDTH; bit_index++) begin : g_mask
      assign select_mask[bit_index] = ((bit_index >> index_bit) & 1) != 0;
    end
    assign index[index_bit] = |(onehot & select_mask);
  end

endmodule
