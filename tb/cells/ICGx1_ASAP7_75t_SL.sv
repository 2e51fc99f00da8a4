// Clock-gate cell for simulation, SLVT

// The top's layout swaps its clock gates to this variant, so the netlist runs
// need it beside the RVT model. It is never synthesized.
module ICGx1_ASAP7_75t_SL (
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
