// Egress queue

module mxs_egress_queue
  import mxs_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       scan_en,

  input  logic                       request_valid,
  input  logic [FLIT_BITS-1:0]       request_flit,

  input  logic                       inject_arm,
  input  logic [2:0]                 inject_word,
  input  logic                       inject_double,

  input  logic                       schedule_enable,
  input  logic                       discard,
  input  logic                       link_up,
  input  logic [CLASSES-1:0]         link_credit,

  input  logic                       tag_ready,
  input  logic [TAG_INDEX_BITS-1:0]  tag_index,
  input  logic [GENERATION_BITS-1:0] tag_generation,
  output logic                       tag_alloc,

  output logic                       fill_valid,
  output logic                       fill_drop,
  output logic [TAG_INDEX_BITS-1:0]  fill_index,
  output logic [TAG_BITS-1:0]        fill_requester_tag,
  output logic [CLASS_BITS-1:0]      fill_class,
  output logic [1:0]                 fill_kind,

  output logic [CLASSES-1:0]         queue_credit,
  output logic                       link_valid,
  output logic [FLIT_BITS-1:0]       link_flit,

  output logic                       corrected,
  output logic                       uncorrectable
);

  localparam int CODE_BITS = WORDS * WORD_BITS;
  localparam int ENTRY_BITS = 6;

  // pick a free entry
  logic [EGRESS_ENTRIES-1:0] free_q;
  logic [EGRESS_ENTRIES-1:0] write_onehot;
  logic [EGRESS_ENTRIES-1:0] read_onehot;
  logic [ENTRY_BITS-1:0]     write_entry;
  logic                      entry_found;
  logic                      write;
  logic [CLASS_BITS-1:0]     write_class;

  mxs_lowest_set #(
    .WIDTH      (EGRESS_ENTRIES),
    .INDEX_BITS (ENTRY_BITS)
  ) u_free (
    .request (free_q),
    .found   (entry_found),
    .onehot  (write_onehot),
    .index   (write_entry)
  );

  // A restart discards the queue and every flit that arrives during it. The
  // router stopped counting them when up_ready fell, so they return no credit.
  assign write = request_valid && entry_found && !discard;
  assign write_class = request_flit[CLASS_LSB +: CLASS_BITS];

  always_ff @(posedge clk) begin
    if (!rst_n || discard) begin
      free_q <= '1;
    end else begin
      free_q <= (free_q & ~(write ? write_onehot : '0)) | read_onehot;
    end
  end

  // arm error injection
  logic       inject_armed_q;
  logic [2:0] inject_word_q;
  logic       inject_double_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      inject_armed_q <= 1'b0;
    end else if (inject_arm) begin
      inject_armed_q <= 1'b1;
    end else if (write) begin
      inject_armed_q <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (inject_arm) begin
      inject_word_q <= inject_word;
      inject_double_q <= inject_double;
    end
  end

  // encode the flit
  logic [CODE_BITS-1:0] write_code;
  logic [CODE_BITS-1:0] inject_mask;
  logic [CODE_BITS-1:0] write_data;

  mxs_flit_encode u_encode (
    .flit (request_flit),
    .code (write_code)
  );

  for (genvar word = 0; word < WORDS; word++) begin : g_inject
    logic word_hit;
    assign word_hit = inject_armed_q && inject_word_q == 3'(word);
    assign inject_mask[word*WORD_BITS +: WORD_BITS] = {{(WORD_BITS-2){1'b0}}, word_hit && inject_double_q, word_hit};
  end

  assign write_data = write_code ^ inject_mask;

  // link the entries of each class
  logic [ENTRY_BITS-1:0]    head_q    [CLASSES];
  logic [ENTRY_BITS-1:0]    tail_q    [CLASSES];
  logic [6:0]               count_q   [CLASSES];
  logic [ENTRY_BITS-1:0]    next_entry [EGRESS_ENTRIES];
  logic [CLASSES-1:0]       grant;
  logic [CLASSES-1:0]       link_after;

  for (genvar class_index = 0; class_index < CLASSES; class_index++) begin : g_class
    logic                  class_write;
    logic                  class_read;
    logic                  keeps_entries;
    logic [ENTRY_BITS-1:0] head_next;

    assign class_write = write && write_class == CLASS_BITS'(class_index);
    assign class_read = grant[class_index];
    assign keeps_entries = count_q[class_index] > 7'd1 || (count_q[class_index] == 7'd1 && !class_read);
    assign link_after[class_index] = class_write && keeps_entries;
    assign head_next = next_entry[head_q[class_index]];

    always_ff @(posedge clk) begin
      if (!rst_n || discard) begin
        count_q[class_index] <= '0;
      end else begin
        count_q[class_index] <= count_q[class_index] + (class_write ? 7'd1 : 7'd0) - (class_read ? 7'd1 : 7'd0);
      end
    end

    always_ff @(posedge clk) begin
      if (class_write && !keeps_entries) begin
        head_q[class_index] <= write_entry;
      end else if (class_read) begin
        head_q[class_index] <= head_next;
      end
      if (class_write) begin
        tail_q[class_index] <= write_entry;
      end
    end
  end

  // A class tail can name an entry that has already left and been reused
  // by another class, so a link is written only while the class keeps entries.
  logic [ENTRY_BITS-1:0] link_tail;

  always_comb begin
    link_tail = '0;
    for (int class_index = 0; class_index < CLASSES; class_index++) begin
      if (write_class == CLASS_BITS'(class_index)) begin
        link_tail = tail_q[class_index];
      end
    end
  end

  for (genvar entry = 0; entry < EGRESS_ENTRIES; entry++) begin : g_entry
    logic [ENTRY_BITS-1:0] next_q;

    always_ff @(posedge clk) begin
      if (|link_after && link_tail == ENTRY_BITS'(entry)) begin
        next_q <= write_entry;
      end
    end

    assign next_entry[entry] = next_q;
  end

  // count link credits
  logic [CREDIT_COUNT_BITS-1:0] link_credits_q [CLASSES];
  logic [CLASSES-1:0]           restore;
  logic [CLASSES-1:0]           eligible;

  for (genvar class_index = 0; class_index < CLASSES; class_index++) begin : g_credit
    always_ff @(posedge clk) begin
      if (!rst_n || !link_up) begin
        link_credits_q[class_index] <= '0;
      end else begin
        link_credits_q[class_index] <= link_credits_q[class_index] + CREDIT_COUNT_BITS'(link_credit[class_index]) + CREDIT_COUNT_BITS'(restore[class_index]) - CREDIT_COUNT_BITS'(grant[class_index]);
      end
    end

    assign eligible[class_index] = schedule_enable && tag_ready && count_q[class_index] != 7'd0 && link_credits_q[class_index] != '0;
  end

  // schedule classes round robin
  logic [CLASS_BITS-1:0] last_class_q;
  logic [CLASS_BITS-1:0] read_class;
  logic                  read;

  always_comb begin
    grant = '0;
    read_class = '0;
    for (int step = CLASSES; step >= 1; step--) begin
      if (eligible[CLASS_BITS'(last_class_q + CLASS_BITS'(step))]) begin
        grant = '0;
        grant[CLASS_BITS'(last_class_q + CLASS_BITS'(step))] = 1'b1;
        read_class = CLASS_BITS'(last_class_q + CLASS_BITS'(step));
      end
    end
  end

  assign read = |grant;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last_class_q <= '0;
    end else if (read) begin
      last_class_q <= read_class;
    end
  end

  // read the head entry
  logic [ENTRY_BITS-1:0] read_entry;

  assign read_entry = head_q[read_class];
  assign read_onehot = read ? EGRESS_ENTRIES'(1) << read_entry : '0;
  assign tag_alloc = read;
  assign queue_credit = grant;

  // store the flits
  logic [CODE_BITS-1:0] read_data;

  for (genvar word = 0; word < WORDS; word++) begin : g_macro
    mxs_sram_64x64 u_sram (
      .clk           (clk),
      .write_enable  (write),
      .write_address (write_entry),
      .write_data    (write_data[word*WORD_BITS +: WORD_BITS]),
      .read_enable   (read),
      .read_address  (read_entry),
      .read_data     (read_data[word*WORD_BITS +: WORD_BITS])
    );
  end

  // track the read in flight
  logic                       access_valid_q;
  logic [CLASS_BITS-1:0]      access_class_q;
  logic [TAG_INDEX_BITS-1:0]  access_tag_index_q;
  logic [GENERATION_BITS-1:0] access_generation_q;

  always_ff @(posedge clk) begin
    if (!rst_n || discard) begin
      access_valid_q <= 1'b0;
    end else begin
      access_valid_q <= read;
    end
  end

  always_ff @(posedge clk) begin
    if (read) begin
      access_class_q <= read_class;
      access_tag_index_q <= tag_index;
      access_generation_q <= tag_generation;
    end
  end

  // register the macro output
  logic                       decode_valid_q;
  logic [CLASS_BITS-1:0]      decode_class_q;
  logic [TAG_INDEX_BITS-1:0]  decode_tag_index_q;
  logic [GENERATION_BITS-1:0] decode_generation_q;
  logic [CODE_BITS-1:0]       read_data_q;
  logic                       read_data_clk;

  always_ff @(posedge clk) begin
    if (!rst_n || discard) begin
      decode_valid_q <= 1'b0;
    end else begin
      decode_valid_q <= access_valid_q;
    end
  end

  always_ff @(posedge clk) begin
    if (access_valid_q) begin
      decode_class_q <= access_class_q;
      decode_tag_index_q <= access_tag_index_q;
      decode_generation_q <= access_generation_q;
    end
  end

  mxs_clock_gate u_read_data_gate (
    .clk       (clk),
    .enable    (access_valid_q),
    .scan_en   (scan_en),
    .gated_clk (read_data_clk)
  );

  always_ff @(posedge read_data_clk) begin
    read_data_q <= read_data;
  end

  // decode and retag the flit
  logic [FLIT_BITS-1:0] decoded_flit;
  logic [WORDS-1:0]     word_corrected;
  logic [WORDS-1:0]     word_uncorrectable;
  logic                 header_lost;
  logic                 data_lost;

  mxs_flit_decode u_decode (
    .code          (read_data_q),
    .flit          (decoded_flit),
    .corrected     (word_corrected),
    .uncorrectable (word_uncorrectable)
  );

  assign header_lost = |word_uncorrectable[1:0];
  assign data_lost = |word_uncorrectable[WORDS-1:2];

  always_comb begin
    link_flit = decoded_flit;
    link_flit[TAG_LSB +: TAG_BITS] = {decode_generation_q, decode_tag_index_q};
    link_flit[POISON_BIT] = decoded_flit[POISON_BIT] || data_lost;
  end

  // A flit whose header word cannot be corrected is dropped. Its tag is
  // freed and its link credit returned at once, and the requester's own
  // timeout answers it.
  assign link_valid = decode_valid_q && !header_lost;

  // The tracker is filled one cycle after the decode, because the drop
  // decision would otherwise reach every tag row behind the decoder.
  always_ff @(posedge clk) begin
    if (!rst_n || discard) begin
      fill_valid <= 1'b0;
    end else begin
      fill_valid <= decode_valid_q;
    end
  end

  always_ff @(posedge clk) begin
    if (decode_valid_q) begin
      fill_drop <= header_lost;
      fill_index <= decode_tag_index_q;
      fill_requester_tag <= decoded_flit[TAG_LSB +: TAG_BITS];
      fill_class <= decode_class_q;
      fill_kind <= decoded_flit[OPCODE_LSB +: 2];
    end
  end

  assign restore = (fill_valid && fill_drop) ? CLASSES'(1) << fill_class : '0;

  // count errors once per flit
  assign corrected = decode_valid_q && |word_corrected;
  assign uncorrectable = decode_valid_q && |word_uncorrectable;

  // Checks start once reset has been low for five cycles, which the random
  // start of the four-stage reset tree cannot fake; synthesis drops this.
  logic [2:0] reset_cycles = '0;
  always_ff @(posedge clk) reset_cycles <= (reset_cycles == 3'd5) ? 3'd5 : (rst_n ? 3'd0 : reset_cycles + 3'd1);

  // check for overflow
  always_ff @(posedge clk) begin
    if (rst_n && reset_cycles == 3'd5) begin
      assert (!request_valid || entry_found);
    end
  end

endmodule
