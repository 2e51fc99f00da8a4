// Flit SEC-DED decoder

module mxs_flit_decode
  import mxs_pkg::*;
(
  input  logic [WORDS*WORD_BITS-1:0] code,
  output logic [FLIT_BITS-1:0]       flit,
  output logic [WORDS-1:0]           corrected,
  output logic [WORDS-1:0]           uncorrectable
);

  logic [PAYLOAD_BITS-1:0] payload;
  logic [SIDE_BITS-1:0]    unused_side_bits;

  for (genvar word = 0; word < WORDS; word++) begin : g_word
    mxs_secded_decode u_decode (
      .code          (code[word*WORD_BITS +: WORD_BITS]),
      .data          (payload[word*WORD_DATA_BITS +: WORD_DATA_BITS]),
      .corrected     (corrected[word]),
      .uncorrectable (uncorrectable[word])
    );
  end

  assign flit = payload[FLIT_BITS-1:0];
  assign unused_side_bits = payload[PAYLOAD_BITS-1:FLIT_BITS];

endmodule
