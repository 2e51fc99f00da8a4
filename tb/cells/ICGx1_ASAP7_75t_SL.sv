// Clock-gate cell for simulation, SLVT

// The top's layout swaps its clock gates to this variant. It behaves as the
// RVT model, which must be compiled beside it.
module ICGx1_ASAP7_75t_SL (
  input  logic CLK,
  input  logic ENA,
  input  logic SE,
  output logic GCLK
);

  ICGx1_ASAP7_75t_R u_gate (
    .CLK  (CLK),
    .ENA  (ENA),
    .SE   (SE),
    .GCLK (GCLK)
  );

endmodule
