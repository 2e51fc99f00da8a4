// Flit SEC-DED encoder

module mxs_flit_encode
  import mxs_pkg::*;
(
  input  logic [FLIT_BITS-1:0]       flit,
  output logic [WORDS*WORD_BITS-1:0] code
);

  logic [PAYLOAD_BITS-1:0] payload;

  // write the side bits as zero
  assign payload = {{SIDE_BITS{1'b0}}, flit};

  for (genvar word = 0; word < WORDS; word++) begin : g_word
    mxs_secded_encode u_encode (
      .data (payload[word*WORD_DATA_BITS +: WORD_DATA_BITS]),
      .code (code[word*WORD_BITS +: WORD_BITS])
    );
  end

endmodule
