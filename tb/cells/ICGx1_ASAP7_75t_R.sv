// Clock-gate cell for simulation

// The kit's own model is built on a primitive that Verilator cannot read,
// so the bench's private runs use this one. It is never synthesized.
module ICGx1_ASAP7_75t_R (
  input  logic CLK,
  input  logic ENA,
  input  logic SE,
  output logic GCLK
);

  logic enable_latched;

  always_latch
    if (!CLK) enable_latched = ENA | SE;

  assign GCLK = CLK & enable_latched;

endmodule
