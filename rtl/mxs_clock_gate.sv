// Clock gate wrapper

module mxs_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic scan_en,
  output logic gated_clk
);

  // use the kit's latch-based gate so that synthesis and simulation agree
  ICGx1_ASAP7_75t_R u_gate (
    .CLK  (clk),
    .ENA  (enable),
    .SE   (scan_en),
    .GCLK (gated_clk)
  );

endmodule
