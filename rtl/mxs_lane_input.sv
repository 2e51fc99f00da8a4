// Upstream lane input

module mxs_lane_input
  import mxs_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,
  input  logic                 up_ready,

  input  logic                 req_valid,
  input  logic [FLIT_BITS-1:0] req_flit,
  output logic                 req_credit,

  input  logic                 head_take,
  output logic                 head_valid,
  output logic [FLIT_BITS-1:0] head_flit,
  output logic [PORTS-1:0]     head_port,
  output logic [CLASSES-1:0]   head_class,
  output logic                 head_steered,
  output logic                 head_config,
  output logic                 head_write
);

  localparam int INFO_BITS = PORTS + CLASSES + 3;
  localparam int FILL_BITS = $clog2(LANE_BUFFER_DEPTH + 1);
  localparam int FIELD_END = PATH_LSB + FIELD_BITS;
  localparam int SHIFTED_END = PATH_LSB + PATH_BITS - FIELD_BITS;
  localparam int KEPT_BITS = FLIT_BITS - FIELD_BITS;

  // register the lane input
  logic                 lane_valid;
  logic [FLIT_BITS-1:0] lane_flit;
  logic                 lane_clk;

  mxs_clock_gate u_lane_gate (
    .clk       (clk),
    .enable    (req_valid),
    .scan_en   (scan_en),
    .gated_clk (lane_clk)
  );

  always_ff @(posedge lane_clk) begin
    lane_flit <= req_flit;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lane_valid <= 1'b0;
    end else begin
      lane_valid <= req_valid && up_ready;
    end
  end

  // decode the header
  logic [OPCODE_BITS-1:0] opcode;
  logic [HOPS_BITS-1:0]   hops;
  logic [FIELD_BITS-1:0]  port_field;
  logic [PORTS-1:0]       port_onehot;
  logic [CLASSES-1:0]     class_onehot;
  logic                   steered;
  logic                   config_access;
  logic [INFO_BITS-1:0]   lane_info;

  assign opcode = lane_flit[OPCODE_LSB +: OPCODE_BITS];
  assign hops = lane_flit[HOPS_LSB +: HOPS_BITS];
  assign port_field = lane_flit[PATH_LSB +: FIELD_BITS];

  for (genvar port = 0; port < PORTS; port++) begin : g_port_decode
    assign port_onehot[port] = port_field == FIELD_BITS'(port);
  end

  for (genvar class_index = 0; class_index < CLASSES; class_index++) begin : g_class_decode
    assign class_onehot[class_index] = lane_flit[CLASS_LSB +: CLASS_BITS] == CLASS_BITS'(class_index);
  end

  assign steered = hops != '0 && !opcode[OPCODE_BITS-1];
  assign config_access = hops == '0 && (opcode == OP_CONFIG_READ || opcode == OP_CONFIG_WRITE);
  assign lane_info = {opcode[0], steered, config_access, class_onehot, port_onehot};

  // This level's port field travels decoded in the info, so a slot keeps
  // the rest of the flit only.
  logic [KEPT_BITS-1:0]         lane_kept;
  logic [KEPT_BITS-1:0]         entry_flit [LANE_BUFFER_DEPTH];
  logic [INFO_BITS-1:0]         entry_info [LANE_BUFFER_DEPTH];
  logic [LANE_BUFFER_DEPTH-1:0] write_slot;
  logic [LANE_BUFFER_DEPTH-1:0] read_slot;
  logic [FILL_BITS-1:0]         fill;
  logic                         buffer_empty;
  logic                         flit_from_lane;
  logic                         write;
  logic                         pop;

  // Load the slot under the write pointer whenever the lane register holds a
  // flit, so the gate does not wait for the router. A flit that bypasses an
  // empty buffer leaves the pointer in place, and its copy is overwritten.
  for (genvar slot = 0; slot < LANE_BUFFER_DEPTH; slot++) begin : g_entry
    logic [KEPT_BITS-1:0] flit;
    logic [INFO_BITS-1:0] info;
    logic                 entry_clk;

    mxs_clock_gate u_entry_gate (
      .clk       (clk),
      .enable    (lane_valid && write_slot[slot]),
      .scan_en   (scan_en),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      flit <= lane_kept;
      info <= lane_info;
    end

    assign entry_flit[slot] = flit;
    assign entry_info[slot] = info;
  end

  assign lane_kept = {lane_flit[FLIT_BITS-1:FIELD_END], lane_flit[PATH_LSB-1:0]};
  assign pop = head_take && !buffer_empty;
  assign write = lane_valid && !(buffer_empty && head_take);

  // Prepare the fill for both outcomes of the router's decision, which
  // arrives late in the cycle.
  logic [FILL_BITS-1:0] fill_taken;
  logic [FILL_BITS-1:0] fill_kept;
  logic                 empty_taken;
  logic                 empty_kept;

  assign fill_taken = buffer_empty || lane_valid ? fill : fill - FILL_BITS'(1);
  assign fill_kept = lane_valid ? fill + FILL_BITS'(1) : fill;
  assign empty_taken = buffer_empty || (fill == FILL_BITS'(1) && !lane_valid);
  assign empty_kept = buffer_empty && !lane_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_slot <= LANE_BUFFER_DEPTH'(1);
      read_slot <= LANE_BUFFER_DEPTH'(1);
      fill <= '0;
      buffer_empty <= 1'b1;
      flit_from_lane <= 1'b1;
    end else begin
      if (write) begin
        write_slot <= {write_slot[LANE_BUFFER_DEPTH-2:0], write_slot[LANE_BUFFER_DEPTH-1]};
      end
      if (pop) begin
        read_slot <= {read_slot[LANE_BUFFER_DEPTH-2:0], read_slot[LANE_BUFFER_DEPTH-1]};
      end
      fill <= head_take ? fill_taken : fill_kept;
      buffer_empty <= head_take ? empty_taken : empty_kept;
      flit_from_lane <= head_take ? empty_taken : empty_kept;
    end
  end

  // The buffer's head info is kept in a register, so the router reads it
  // without the slot mux. It is loaded with the entry behind the head.
  logic [LANE_BUFFER_DEPTH-1:0] next_slot;
  logic [INFO_BITS-1:0]         next_info;
  logic [INFO_BITS-1:0]         buffer_info;
  logic [KEPT_BITS-1:0]         buffer_flit;
  logic [KEPT_BITS-1:0]         raw_head;

  assign next_slot = {read_slot[LANE_BUFFER_DEPTH-2:0], read_slot[LANE_BUFFER_DEPTH-1]};

  always_comb begin
    next_info = '0;
    buffer_flit = '0;
    for (int slot = 0; slot < LANE_BUFFER_DEPTH; slot++) begin
      next_info = next_info | ({INFO_BITS{next_slot[slot]}} & entry_info[slot]);
      buffer_flit = buffer_flit | ({KEPT_BITS{read_slot[slot]}} & entry_flit[slot]);
    end
  end

  always_ff @(posedge clk) begin
    if (pop) begin
      buffer_info <= fill >= FILL_BITS'(2) ? next_info : lane_info;
    end else if (buffer_empty) begin
      buffer_info <= lane_info;
    end
  end

  // select the head
  assign head_valid = lane_valid || !buffer_empty;
  // A copy of the empty flag steers the wide flit mux, so that the head info
  // does not wait for the buffers of its large fanout.
  assign raw_head = flit_from_lane ? lane_kept : buffer_flit;
  assign {head_write, head_steered, head_config, head_class, head_port} = buffer_empty ? lane_info : buffer_info;

  // shift the path and count down the hops
  logic [HOPS_BITS-1:0] head_hops;

  assign head_hops = raw_head[HOPS_LSB +: HOPS_BITS] - HOPS_BITS'(1);
  assign head_flit = {raw_head[KEPT_BITS-1:SHIFTED_END], FIELD_BITS'(0), raw_head[SHIFTED_END-1:PATH_LSB],
                      head_hops, raw_head[HOPS_LSB-1:0]};

  // return credits to the fabric
  logic                 ready_before;
  logic [FILL_BITS-1:0] credit_owed;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_before <= 1'b0;
      credit_owed <= '0;
      req_credit <= 1'b0;
    end else begin
      ready_before <= up_ready;
      if (!up_ready) begin
        credit_owed <= '0;
        req_credit <= 1'b0;
      end else if (!ready_before) begin
        credit_owed <= FILL_BITS'(LANE_BUFFER_DEPTH - 1);
        req_credit <= 1'b1;
      end else begin
        req_credit <= head_take || credit_owed != '0;
        if (!head_take && credit_owed != '0) begin
          credit_owed <= credit_owed - FILL_BITS'(1);
        end
      end
    end
  end

  // Checks start once reset has been low for five cycles, which the random
  // start of the four-stage reset tree cannot fake; synthesis drops this.
  logic [2:0] reset_cycles = '0;
  always_ff @(posedge clk) reset_cycles <= (reset_cycles == 3'd5) ? 3'd5 : (rst_n ? 3'd0 : reset_cycles + 3'd1);

  // check the credit bound
  always_ff @(posedge clk) begin
    if (rst_n && reset_cycles == 3'd5) begin
      assert (!(write && !pop && fill == FILL_BITS'(LANE_BUFFER_DEPTH)));
    end
  end

endmodule
