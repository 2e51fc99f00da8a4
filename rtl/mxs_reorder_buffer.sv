// Reorder buffer

module mxs_reorder_buffer
  import mxs_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       scan_en,

  input  logic [FLIT_BITS-1:0]       response_flit,
  input  logic                       response_accept,

  output logic                       select_enable,
  output logic                       room_one,
  output logic                       room_two,
  input  logic                       select_valid,
  input  logic [TAG_INDEX_BITS-1:0]  select_index,
  input  logic                       select_timeout,
  input  logic                       select_two,
  input  logic                       select_error,
  input  logic [TAG_BITS-1:0]        select_requester_tag,
  input  logic [CLASS_BITS-1:0]      select_class,
  input  logic                       select_write,

  input  logic                       inject_arm,
  input  logic [2:0]                 inject_word,
  input  logic                       inject_double,

  input  logic                       discard,
  input  logic                       merge_credit,
  output logic                       merge_credits_full,
  output logic                       up_rsp_valid,
  output logic [FLIT_BITS-1:0]       up_rsp_flit,

  output logic                       corrected,
  output logic                       uncorrectable,
  output logic                       idle
);

  localparam int CODE_BITS = WORDS * WORD_BITS;

  // encode the incoming flit
  logic [CODE_BITS-1:0] write_code;
  logic [CODE_BITS-1:0] inject_mask;
  logic [CODE_BITS-1:0] write_data;
  logic [6:0]           write_address;
  logic                 write_slot;

  mxs_flit_encode u_encode (
    .flit (response_flit),
    .code (write_code)
  );

  // An error response always lands in slot 0, over any flit already held,
  // because only the error flit goes up.
  assign write_slot = response_flit[OPCODE_LSB +: OPCODE_BITS] != OP_ERROR_RESPONSE && response_flit[FLIT_INDEX_BIT];
  assign write_address = {response_flit[TAG_LSB +: TAG_INDEX_BITS], write_slot};

  // arm error injection
  logic       inject_armed_q;
  logic [2:0] inject_word_q;
  logic       inject_double_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      inject_armed_q <= 1'b0;
    end else if (inject_arm) begin
      inject_armed_q <= 1'b1;
    end else if (response_accept) begin
      inject_armed_q <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (inject_arm) begin
      inject_word_q <= inject_word;
      inject_double_q <= inject_double;
    end
  end

  for (genvar word = 0; word < WORDS; word++) begin : g_inject
    logic word_hit;
    assign word_hit = inject_armed_q && inject_word_q == 3'(word);
    assign inject_mask[word*WORD_BITS +: WORD_BITS] = {{(WORD_BITS-2){1'b0}}, word_hit && inject_double_q, word_hit};
  end

  assign write_data = write_code ^ inject_mask;

  // hold the chosen tag for its reads
  logic                      chosen_valid_q;
  logic [TAG_INDEX_BITS-1:0] chosen_index_q;
  logic                      chosen_timeout_q;
  logic                      chosen_two_q;
  logic                      chosen_error_q;
  logic [TAG_BITS-1:0]       chosen_requester_tag_q;
  logic [CLASS_BITS-1:0]     chosen_class_q;
  logic                      chosen_write_q;
  logic                      second_valid_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      chosen_valid_q <= 1'b0;
      second_valid_q <= 1'b0;
    end else begin
      chosen_valid_q <= select_valid;
      second_valid_q <= chosen_valid_q && chosen_two_q;
    end
  end

  always_ff @(posedge clk) begin
    if (select_valid) begin
      chosen_index_q <= select_index;
      chosen_timeout_q <= select_timeout;
      chosen_two_q <= select_two;
      chosen_error_q <= select_error;
      chosen_requester_tag_q <= select_requester_tag;
      chosen_class_q <= select_class;
      chosen_write_q <= select_write;
    end
  end

  // The second flit of a read uses the read port in the next cycle, so
  // the select waits for one cycle after choosing a two-flit response.
  assign select_enable = !(chosen_valid_q && chosen_two_q);

  // issue the reads
  logic       issue_valid;
  logic       issue_flit;
  logic       issue_read;
  logic [6:0] read_address;

  assign issue_valid = chosen_valid_q || second_valid_q;
  assign issue_flit = second_valid_q;
  assign issue_read = issue_valid && !chosen_timeout_q;
  assign read_address = {chosen_index_q, issue_flit};

  // store the flits
  logic [CODE_BITS-1:0] read_data;

  for (genvar word = 0; word < WORDS; word++) begin : g_macro
    mxs_sram_128x64 u_sram (
      .clk           (clk),
      .write_enable  (response_accept),
      .write_address (write_address),
      .write_data    (write_data[word*WORD_BITS +: WORD_BITS]),
      .read_enable   (issue_read),
      .read_address  (read_address),
      .read_data     (read_data[word*WORD_BITS +: WORD_BITS])
    );
  end

  // track the read in flight
  logic                  access_valid_q;
  logic                  access_timeout_q;
  logic                  access_flit_q;
  logic                  access_last_q;
  logic                  access_error_q;
  logic [TAG_BITS-1:0]   access_requester_tag_q;
  logic [CLASS_BITS-1:0] access_class_q;
  logic                  access_write_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      access_valid_q <= 1'b0;
    end else begin
      access_valid_q <= issue_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (issue_valid) begin
      access_timeout_q <= chosen_timeout_q;
      access_flit_q <= issue_flit;
      access_last_q <= !chosen_two_q || issue_flit;
      access_error_q <= chosen_error_q;
      access_requester_tag_q <= chosen_requester_tag_q;
      access_class_q <= chosen_class_q;
      access_write_q <= chosen_write_q;
    end
  end

  // register the macro output
  logic                  build_valid_q;
  logic                  build_timeout_q;
  logic                  build_flit_q;
  logic                  build_last_q;
  logic                  build_error_q;
  logic [TAG_BITS-1:0]   build_requester_tag_q;
  logic [CLASS_BITS-1:0] build_class_q;
  logic                  build_write_q;
  logic [CODE_BITS-1:0]  read_data_q;
  logic                  read_data_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      build_valid_q <= 1'b0;
    end else begin
      build_valid_q <= access_valid_q;
    end
  end

  always_ff @(posedge clk) begin
    if (access_valid_q) begin
      build_timeout_q <= access_timeout_q;
      build_flit_q <= access_flit_q;
      build_last_q <= access_last_q;
      build_error_q <= access_error_q;
      build_requester_tag_q <= access_requester_tag_q;
      build_class_q <= access_class_q;
      build_write_q <= access_write_q;
    end
  end

  // A timeout answer loads zeros, a valid code word, so its data bits
  // leave the decoder as zeros with no mux behind it.
  mxs_clock_gate u_read_data_gate (
    .clk       (clk),
    .enable    (access_valid_q),
    .scan_en   (scan_en),
    .gated_clk (read_data_clk)
  );

  always_ff @(posedge read_data_clk) begin
    if (access_timeout_q) begin
      read_data_q <= '0;
    end else begin
      read_data_q <= read_data;
    end
  end

  // decode and build the upstream flit
  logic [FLIT_BITS-1:0]   decoded_flit;
  logic [WORDS-1:0]       word_corrected;
  logic [WORDS-1:0]       word_uncorrectable;
  logic [HEADER_BITS-1:0] passed_header;
  logic [HEADER_BITS-1:0] rebuilt_header;
  logic [HEADER_BITS-1:0] timeout_header;
  logic [FLIT_BITS-1:0]   built_flit;
  logic                   header_lost;
  logic                   data_lost;

  mxs_flit_decode u_decode (
    .code          (read_data_q),
    .flit          (decoded_flit),
    .corrected     (word_corrected),
    .uncorrectable (word_uncorrectable)
  );

  assign header_lost = |word_uncorrectable[1:0];
  assign data_lost = |word_uncorrectable[WORDS-1:2];

  always_comb begin
    passed_header = decoded_flit[HEADER_BITS-1:0];
    passed_header[TAG_LSB +: TAG_BITS] = build_requester_tag_q;
    passed_header[POISON_BIT] = decoded_flit[POISON_BIT] || data_lost;
  end

  always_comb begin
    rebuilt_header = '0;
    rebuilt_header[OPCODE_LSB +: OPCODE_BITS] = build_error_q ? OP_ERROR_RESPONSE : {2'b10, build_write_q};
    rebuilt_header[CLASS_LSB +: CLASS_BITS] = build_class_q;
    rebuilt_header[FLIT_INDEX_BIT] = build_flit_q;
    rebuilt_header[LAST_BIT] = build_last_q;
    rebuilt_header[POISON_BIT] = 1'b1;
    rebuilt_header[TAG_LSB +: TAG_BITS] = build_requester_tag_q;
  end

  always_comb begin
    timeout_header = '0;
    timeout_header[OPCODE_LSB +: OPCODE_BITS] = OP_ERROR_RESPONSE;
    timeout_header[CLASS_LSB +: CLASS_BITS] = build_class_q;
    timeout_header[LAST_BIT] = 1'b1;
    timeout_header[TAG_LSB +: TAG_BITS] = build_requester_tag_q;
    timeout_header[ERROR_CODE_LSB +: ERROR_CODE_BITS] = ERROR_TAG_TIMEOUT;
  end

  always_comb begin
    built_flit = decoded_flit;
    if (build_timeout_q) begin
      built_flit[HEADER_BITS-1:0] = timeout_header;
    end else if (header_lost) begin
      built_flit[HEADER_BITS-1:0] = rebuilt_header;
    end else begin
      built_flit[HEADER_BITS-1:0] = passed_header;
    end
  end

  // count errors once per flit
  assign corrected = build_valid_q && |word_corrected;
  assign uncorrectable = build_valid_q && |word_uncorrectable;

  // Room is reserved for every flit of a chosen response. The reservation
  // made in the last cycle is added here, out of the select path.
  logic [2:0] reserved_q;
  logic [2:0] reserved_total;

  assign reserved_total = reserved_q + (chosen_valid_q ? (chosen_two_q ? 3'd2 : 3'd1) : 3'd0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reserved_q <= '0;
    end else begin
      reserved_q <= reserved_total - (up_rsp_valid ? 3'd1 : 3'd0);
    end
  end

  assign room_one = reserved_total <= 3'(SKID_DEPTH - 1);
  assign room_two = reserved_total <= 3'(SKID_DEPTH - 2);

  // count merge credits
  logic [3:0] merge_credits_q;
  logic       send;

  always_ff @(posedge clk) begin
    if (!rst_n || discard) begin
      merge_credits_q <= '0;
    end else begin
      merge_credits_q <= merge_credits_q + (merge_credit ? 4'd1 : 4'd0) - (send ? 4'd1 : 4'd0);
    end
  end

  assign merge_credits_full = merge_credits_q == 4'(STAGING_DEPTH);

  // Entry 0 of the skid buffer is the partition output register. Entries
  // move down by one as a flit leaves, and a new flit fills the first empty one.
  logic [2:0]           skid_count_q;
  logic [2:0]           skid_count_d;
  logic [2:0]           fill_position;
  logic [FLIT_BITS-1:0] skid_entry [SKID_DEPTH+1];

  assign fill_position = skid_count_q - (up_rsp_valid ? 3'd1 : 3'd0);
  assign skid_count_d = fill_position + (build_valid_q ? 3'd1 : 3'd0);
  assign send = skid_count_d != 3'd0 && merge_credits_q != 4'd0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      skid_count_q <= '0;
      up_rsp_valid <= 1'b0;
    end else begin
      skid_count_q <= skid_count_d;
      up_rsp_valid <= send;
    end
  end

  assign skid_entry[SKID_DEPTH] = built_flit;

  for (genvar entry = 0; entry < SKID_DEPTH; entry++) begin : g_skid
    logic                 take_new;
    logic                 take_next;
    logic                 entry_clk;
    logic [FLIT_BITS-1:0] entry_q;

    assign take_new = build_valid_q && fill_position == 3'(entry);
    assign take_next = up_rsp_valid && skid_count_q > 3'(entry + 1);

    mxs_clock_gate u_entry_gate (
      .clk       (clk),
      .enable    (take_new || take_next),
      .scan_en   (scan_en),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      if (take_new) begin
        entry_q <= built_flit;
      end else begin
        entry_q <= skid_entry[entry+1];
      end
    end

    assign skid_entry[entry] = entry_q;
  end

  assign up_rsp_flit = skid_entry[0];

  // Checks start once reset has been low for five cycles, which the random
  // start of the four-stage reset tree cannot fake; synthesis drops this.
  logic [2:0] reset_cycles = '0;
  always_ff @(posedge clk) reset_cycles <= (reset_cycles == 3'd5) ? 3'd5 : (rst_n ? 3'd0 : reset_cycles + 3'd1);

  // check the reservation
  always_ff @(posedge clk) begin
    if (rst_n && reset_cycles == 3'd5) begin
      assert (skid_count_d <= 3'(SKID_DEPTH));
    end
  end

  // report an empty read path
  assign idle = reserved_total == 3'd0;

endmodule
