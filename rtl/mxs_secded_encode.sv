// SEC-DED encoder

module mxs_secded_encode
  import mxs_pkg::*;
(
  input  logic [WORD_DATA_BITS-1:0] data,
  output logic [WORD_BITS-1:0]      code
);

  // Code bit k sits at Hamming position k. Position 0 holds the overall
  // parity, positions 1, 2, 4, .. 32 the check bits, the rest the data.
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

  function automatic logic [WORD_DATA_BITS-1:0] check_mask(int check);
    logic [WORD_DATA_BITS-1:0] mask;
    for (int index = 0; index < WORD_DATA_BITS; index++) begin
      mask[index] = ((data_position(index) >> check) & 1) != 0;
    end
    return mask;
  endfunction

  // The overall parity is taken straight from the data. A data bit enters
  // it once itself and once for every check bit that covers it, so only
  // bits with an even count remain.
  function automatic logic [WORD_DATA_BITS-1:0] parity_mask();
    logic [WORD_DATA_BITS-1:0] mask;
    int covered;
    for (int index = 0; index < WORD_DATA_BITS; index++) begin
      covered = 0;
      for (int check = 0; check < 6; check++) begin
        covered += (data_position(index) >> check) & 1;
      end
      mask[index] = (covered % 2) == 0;
    end
    return mask;
  endfunction

  localparam logic [WORD_DATA_BITS-1:0] PARITY_MASK = parity_mask();

  // place data bits
  for (genvar index = 0; index < WORD_DATA_BITS; index++) begin : g_data
    localparam int POSITION = data_position(index);
    assign code[POSITION] = data[index];
  end

  // compute check bits
  for (genvar check = 0; check < 6; check++) begin : g_check
    localparam logic [WORD_DATA_BITS-1:0] MASK = check_mask(check);
    assign code[1 << check] = ^(data & MASK);
  end

  // add overall parity
  assign code[0] = ^(data & PARITY_MASK);

endmodule
