// Tag tracker

module mxs_tag_tracker
  import mxs_pkg::*;
#(
  parameter int TAGS = 64
) (
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       scan_en,
  input  logic [7:0]                 tag_timeout,

  output logic                       alloc_ready,
  output logic [TAG_INDEX_BITS-1:0]  alloc_index,
  output logic [GENERATION_BITS-1:0] alloc_generation,
  input  logic                       alloc_valid,

  input  logic                       fill_valid,
  input  logic                       fill_drop,
  input  logic [TAG_INDEX_BITS-1:0]  fill_index,
  input  logic [TAG_BITS-1:0]        fill_requester_tag,
  input  logic [CLASS_BITS-1:0]      fill_class,
  input  logic [1:0]                 fill_kind,

  input  logic                       response_valid,
  input  logic [TAG_BITS-1:0]        response_tag,
  input  logic [OPCODE_BITS-1:0]     response_opcode,
  input  logic                       response_flit_index,
  output logic                       response_accept,

  input  logic                       select_enable,
  input  logic                       room_one,
  input  logic                       room_two,
  output logic                       select_valid,
  output logic [TAG_INDEX_BITS-1:0]  select_index,
  output logic                       select_timeout,
  output logic                       select_two,
  output logic                       select_error,
  output logic [TAG_BITS-1:0]        select_requester_tag,
  output logic [CLASS_BITS-1:0]      select_class,
  output logic                       select_write,

  input  logic                       release_quarantine,
  output logic                       busy
);

  typedef enum logic [2:0] {
    TAG_FREE        = 3'd0,
    TAG_RESERVED    = 3'd1,
    TAG_ACTIVE      = 3'd2,
    TAG_COMPLETE    = 3'd3,
    TAG_TIMED_OUT   = 3'd4,
    TAG_QUARANTINED = 3'd5
  } tag_state_t;

  logic [TAGS-1:0] tag_free;
  logic [TAGS-1:0] tag_busy;
  logic [TAGS-1:0] alloc_onehot;
  logic [TAGS-1:0] accept_hit;
  logic [TAGS-1:0] done;
  logic [TAGS-1:0] chosen;
  logic [TAGS-1:0] chosen_q;
  logic            taken_q;
  logic [TAGS-1:0] older [TAGS];

  logic [GENERATION_BITS-1:0] generation_row    [TAGS];
  logic [TAG_BITS-1:0]        requester_tag_row [TAGS];
  logic [CLASS_BITS-1:0]      class_row         [TAGS];
  logic [TAGS-1:0]            two_row;
  logic [TAGS-1:0]            error_row;
  logic [TAGS-1:0]            write_row;
  logic [TAGS-1:0]            timed_out_row;

  // timeout prescaler
  logic [3:0] prescaler_q;
  logic       tick_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      prescaler_q <= '0;
      tick_q <= 1'b0;
    end else begin
      prescaler_q <= prescaler_q + 4'd1;
      tick_q <= prescaler_q == 4'hF;
    end
  end

  // classify the link flit
  logic [TAG_INDEX_BITS-1:0]  response_index;
  logic [GENERATION_BITS-1:0] response_generation;
  logic                       response_error;
  logic                       read_first;
  logic                       read_second;
  logic                       write_first;

  assign response_index = response_tag[TAG_INDEX_BITS-1:0];
  assign response_generation = response_tag[TAG_BITS-1:TAG_INDEX_BITS];
  assign response_error = response_opcode == OP_ERROR_RESPONSE;
  assign read_first = response_opcode == OP_READ_RESPONSE && !response_flit_index;
  assign read_second = response_opcode == OP_READ_RESPONSE && response_flit_index;
  assign write_first = response_opcode == OP_WRITE_RESPONSE && !response_flit_index;

  // tag rows
  for (genvar tag = 0; tag < TAGS; tag++) begin : g_tag
    tag_state_t                 state_q;
    tag_state_t                 state_d;
    logic [GENERATION_BITS-1:0] generation_q;
    logic [1:0]                 received_q;
    logic [1:0]                 received_d;
    logic                       error_q;
    logic                       error_d;
    logic [7:0]                 countdown_q;
    logic [TAG_BITS-1:0]        requester_tag_q;
    logic [CLASS_BITS-1:0]      class_q;
    logic [1:0]                 kind_q;
    logic                       two_flits;
    logic [1:0]                 expected;
    logic                       addressed;
    logic                       flit_fits;
    logic                       flit_completes;
    logic                       match;
    logic                       completes;
    logic [1:0]                 arrived;
    logic                       alloc_hit;
    logic                       fill_hit;
    logic                       freed;
    logic                       row_enable;
    logic                       row_clk;

    // decode the row's expected response
    assign two_flits = kind_q == OP_READ[1:0];
    assign expected = two_flits ? 2'b11 : 2'b01;

    // match a link flit
    assign addressed = response_valid && response_index == TAG_INDEX_BITS'(tag) && response_generation == generation_q;

    always_comb begin
      if (kind_q[0]) begin
        flit_fits = write_first;
        flit_completes = write_first;
      end else if (two_flits) begin
        flit_fits = (read_first && !received_q[0]) || (read_second && !received_q[1]);
        flit_completes = (read_first && received_q[1]) || (read_second && received_q[0]);
      end else begin
        flit_fits = read_first;
        flit_completes = read_first;
      end
    end

    assign match = addressed && (response_error || flit_fits);
    assign completes = addressed && (response_error || flit_completes);
    assign arrived = response_error ? expected : received_q | {read_second, !read_second};

    assign accept_hit[tag] = match && state_q == TAG_ACTIVE;

    assign alloc_hit = alloc_valid && alloc_onehot[tag];
    assign fill_hit = fill_valid && fill_index == TAG_INDEX_BITS'(tag);

    // next state
    always_comb begin
      state_d = state_q;
      received_d = received_q;
      error_d = error_q;
      freed = 1'b0;
      // The unused codes hold, since they arise only from a random start before reset.
      case (state_q)
        TAG_FREE: begin
          if (alloc_hit) begin
            state_d = TAG_RESERVED;
          end
        end
        TAG_RESERVED: begin
          if (fill_hit) begin
            received_d = 2'b00;
            error_d = 1'b0;
            if (fill_drop) begin
              state_d = TAG_FREE;
              freed = 1'b1;
            end else begin
              state_d = TAG_ACTIVE;
            end
          end
        end
        TAG_ACTIVE: begin
          if (match) begin
            received_d = arrived;
            error_d = response_error;
          end
          if (completes) begin
            state_d = TAG_COMPLETE;
          end else if (tick_q && countdown_q == 8'd0) begin
            state_d = TAG_TIMED_OUT;
          end
        end
        TAG_COMPLETE: begin
          if (taken_q && chosen_q[tag]) begin
            state_d = TAG_FREE;
            freed = 1'b1;
          end
        end
        TAG_TIMED_OUT: begin
          if (match) begin
            received_d = arrived;
          end
          if (taken_q && chosen_q[tag]) begin
            state_d = TAG_QUARANTINED;
          end
        end
        TAG_QUARANTINED: begin
          if (match) begin
            received_d = arrived;
          end
          if (received_q == expected || release_quarantine) begin
            state_d = TAG_FREE;
            freed = 1'b1;
          end
        end
      endcase
    end

    // hold the control bits
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        state_q <= TAG_FREE;
        generation_q <= '0;
      end else begin
        state_q <= state_d;
        if (freed) begin
          generation_q <= generation_q + 1'b1;
        end
      end
    end

    always_ff @(posedge clk) begin
      received_q <= received_d;
      error_q <= error_d;
    end

    // gate the request fields
    assign row_enable = fill_hit || (tick_q && state_q == TAG_ACTIVE);

    mxs_clock_gate u_row_gate (
      .clk       (clk),
      .enable    (row_enable),
      .scan_en   (scan_en),
      .gated_clk (row_clk)
    );

    always_ff @(posedge row_clk) begin
      if (fill_hit) begin
        countdown_q <= tag_timeout;
        requester_tag_q <= fill_requester_tag;
        class_q <= fill_class;
        kind_q <= fill_kind;
      end else begin
        countdown_q <= countdown_q - 8'd1;
      end
    end

    // export the row
    assign tag_free[tag] = state_q == TAG_FREE;
    assign tag_busy[tag] = state_q != TAG_FREE && state_q != TAG_QUARANTINED;
    assign generation_row[tag] = generation_q;
    assign requester_tag_row[tag] = requester_tag_q;
    assign class_row[tag] = class_q;
    assign write_row[tag] = kind_q[0];
    assign two_row[tag] = two_flits && !error_q && state_q == TAG_COMPLETE;
    assign error_row[tag] = error_q;
    assign timed_out_row[tag] = state_q == TAG_TIMED_OUT;
    assign done[tag] = (state_q == TAG_COMPLETE || state_q == TAG_TIMED_OUT) && !(taken_q && chosen_q[tag]);
  end

  // allocate the lowest free tag
  mxs_lowest_set #(
    .WIDTH      (TAGS),
    .INDEX_BITS (TAG_INDEX_BITS)
  ) u_alloc (
    .request (tag_free),
    .found   (alloc_ready),
    .onehot  (alloc_onehot),
    .index   (alloc_index)
  );

  always_comb begin
    alloc_generation = '0;
    for (int row = 0; row < TAGS; row++) begin
      alloc_generation = alloc_generation | ({GENERATION_BITS{alloc_onehot[row]}} & generation_row[row]);
    end
  end

  // Bit k of row i says that tag i was allocated before tag i+1+k. The
  // lower triangle is the complement, so only the upper one is stored.
  for (genvar row = 0; row < TAGS - 1; row++) begin : g_age
    localparam int WIDTH = TAGS - 1 - row;
    logic [WIDTH-1:0] older_q;
    logic             age_enable;
    logic             age_clk;

    if (row == 0) begin : g_first
      assign age_enable = alloc_valid;
    end else begin : g_later
      assign age_enable = alloc_valid && !(|tag_free[row-1:0]);
    end

    mxs_clock_gate u_age_gate (
      .clk       (clk),
      .enable    (age_enable),
      .scan_en   (scan_en),
      .gated_clk (age_clk)
    );

    for (genvar column = 0; column < WIDTH; column++) begin : g_pair
      always_ff @(posedge age_clk) begin
        if (alloc_onehot[row+1+column]) begin
          older_q[column] <= 1'b1;
        end else if (alloc_onehot[row]) begin
          older_q[column] <= 1'b0;
        end
      end

      assign older[row][row+1+column] = older_q[column];
      assign older[row+1+column][row] = !older_q[column];
    end
  end

  for (genvar row = 0; row < TAGS; row++) begin : g_diagonal
    assign older[row][row] = 1'b1;
  end

  // pick the oldest finished tag
  for (genvar row = 0; row < TAGS; row++) begin : g_select
    assign chosen[row] = done[row] && &(older[row] | ~done);
  end

  always_comb begin
    select_index = '0;
    select_timeout = 1'b0;
    select_two = 1'b0;
    select_error = 1'b0;
    select_requester_tag = '0;
    select_class = '0;
    select_write = 1'b0;
    for (int row = 0; row < TAGS; row++) begin
      select_index = select_index | ({TAG_INDEX_BITS{chosen[row]}} & TAG_INDEX_BITS'(row));
      select_timeout = select_timeout | (chosen[row] & timed_out_row[row]);
      select_two = select_two | (chosen[row] & two_row[row]);
      select_error = select_error | (chosen[row] & error_row[row]);
      select_requester_tag = select_requester_tag | ({TAG_BITS{chosen[row]}} & requester_tag_row[row]);
      select_class = select_class | ({CLASS_BITS{chosen[row]}} & class_row[row]);
      select_write = select_write | (chosen[row] & write_row[row]);
    end
  end

  // The oldest tag waits until the skid buffer has room for all its
  // flits, so a younger one-flit response never overtakes it.
  assign select_valid = select_enable && |chosen && (select_two ? room_two : room_one);

  // Its row changes one cycle later, and the select masks it meanwhile.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      taken_q <= 1'b0;
    end else begin
      taken_q <= select_valid;
    end
  end

  always_ff @(posedge clk) begin
    chosen_q <= chosen;
  end

  // report accepted flits and activity
  assign response_accept = |accept_hit;
  assign busy = |tag_busy;

  // Checks start once reset has been low for five cycles, which the random
  // start of the four-stage reset tree cannot fake; synthesis drops this.
  logic [2:0] reset_cycles = '0;
  always_ff @(posedge clk) reset_cycles <= (reset_cycles == 3'd5) ? 3'd5 : (rst_n ? 3'd0 : reset_cycles + 3'd1);

  // check the select
  always_ff @(posedge clk) begin
    if (rst_n && reset_cycles == 3'd5) begin
      assert ((chosen & (chosen - 1'b1)) == '0);
    end
  end

endmodule
