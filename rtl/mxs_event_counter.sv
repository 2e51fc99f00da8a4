// Saturating event counter

module mxs_event_counter #(
  parameter int WIDTH = 16
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             event_pulse,
  input  logic             clear,
  output logic [WIDTH-1:0] count
);

  logic counter_clk;

  // Gate by the event and the clear alone. The test for saturation sits in
  // the data path, where it is not held to the gate's earlier setup.
  mxs_clock_gate u_counter_gate (
    .clk       (clk),
    .enable    (clear || event_pulse || !rst_n),
    .scan_en   (scan_en),
    .gated_clk (counter_clk)
  );

  // a clear in the same cycle as an event wins
  always_ff @(posedge counter_clk) begin
    if (!rst_n || clear) begin
      count <= '0;
    end else if (count != '1) begin
      count <= count + WIDTH'(1);
    end
  end

endmodule
