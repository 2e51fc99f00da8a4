// SEC-DED decoder

module mxs_secded_decode
  import mxs_pkg::*;
(
  input  logic [WORD_BITS-1:0]      code,
  output logic [WORD_DATA_BITS-1:0] data,
  output logic                      corrected,
  output logic                      uncorrectable
);

  function automatic int data_position(int index);
    int position;
    int count;
    position = 0;
    count = -1;
    for (int candidate = 3; candidate < WORD_BITS; candidate++) begin
      if ((candidate & (candidate - 1)) != 0) begin
        count++;
        if (count == index) begin
          position = candidate;
        end
      end
    end
    return position;
  endfunction

  function automatic logic [WORD_BITS-1:0] syndrome_mask(int check);
    logic [WORD_BITS-1:0] mask;
    for (int position = 0; position < WORD_BITS; position++) begin
      mask[position] = ((position >> check) & 1) != 0;
    end
    return mask;
  endfunction

  logic [5:0] syndrome;
  logic       parity_error;

  // compute syndrome and overall parity
  for (genvar check = 0; check < 6; check++) begin : g_syndrome
    localparam logic [WORD_BITS-1:0] MASK = syndrome_mask(check);
    assign syndrome[check] = ^(code & MASK);
  end

  assign parity_error = ^code;

  // flip the bit that the syndrome names
  for (genvar index = 0; index < WORD_DATA_BITS; index++) begin : g_data
    localparam int POSITION = data_position(index);
    assign data[index] = code[POSITION] ^ (parity_error && syndrome == 6'(POSITION));
  end

  // classify
  assign corrected = parity_error;
  assign uncorrectable = !parity_error && syndrome != 6'd0;

endmodule
