// Merge staging buffer

module mxs_staging_buffer #(
  parameter int WIDTH = 320,
  parameter int DEPTH = 8,
  parameter int FILL_BITS = $clog2(DEPTH + 1)
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,
  input  logic                 write,
  input  logic [WIDTH-1:0]     write_data,
  input  logic                 pop,
  output logic [WIDTH-1:0]     head,
  output logic [FILL_BITS-1:0] fill,
  output logic                 holds_one,
  output logic                 holds_two
);

  logic [WIDTH-1:0] slot_data [DEPTH];
  logic [DEPTH-1:0] write_slot;
  logic [DEPTH-1:0] read_slot;

  // store the flits
  for (genvar slot = 0; slot < DEPTH; slot++) begin : g_slot
    logic [WIDTH-1:0] data;
    logic             slot_clk;

    mxs_clock_gate u_slot_gate (
      .clk       (clk),
      .enable    (write && write_slot[slot]),
      .scan_en   (scan_en),
      .gated_clk (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      data <= write_data;
    end

    assign slot_data[slot] = data;
  end

  // advance the pointers
  logic [FILL_BITS-1:0] fill_next;

  assign fill_next = fill + FILL_BITS'(write) - FILL_BITS'(pop);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_slot <= DEPTH'(1);
      read_slot <= DEPTH'(1);
      fill <= '0;
      holds_one <= 1'b0;
      holds_two <= 1'b0;
    end else begin
      if (write) begin
        write_slot <= {write_slot[DEPTH-2:0], write_slot[DEPTH-1]};
      end
      if (pop) begin
        read_slot <= {read_slot[DEPTH-2:0], read_slot[DEPTH-1]};
      end
      fill <= fill_next;
      holds_one <= fill_next != '0;
      holds_two <= fill_next >= FILL_BITS'(2);
    end
  end

  // read the head
  always_comb begin
    head = '0;
    for (int slot = 0; slot < DEPTH; slot++) begin
      head = head | ({WIDTH{read_slot[slot]}} & slot_data[slot]);
    end
  end

  // Checks start once reset has been low for five cycles, which the random
  // start of the four-stage reset tree cannot fake; synthesis drops this.
  logic [2:0] reset_cycles = '0;
  always_ff @(posedge clk) reset_cycles <= (reset_cycles == 3'd5) ? 3'd5 : (rst_n ? 3'd0 : reset_cycles + 3'd1);

  // check the credit loop
  always_ff @(posedge clk) begin
    if (rst_n && reset_cycles == 3'd5) begin
      assert (!(write && !pop && fill == FILL_BITS'(DEPTH)));
      assert (!(pop && fill == '0));
    end
  end

endmodule
