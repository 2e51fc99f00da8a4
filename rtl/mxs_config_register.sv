// Configuration register

module mxs_config_register #(
  parameter int               WIDTH = 8,
  parameter logic [WIDTH-1:0] RESET_VALUE = '0
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             write,
  input  logic [WIDTH-1:0] write_value,
  output logic [WIDTH-1:0] value
);

  logic register_clk;

  // open the gate during reset too, since the reset is synchronous
  mxs_clock_gate u_register_gate (
    .clk       (clk),
    .enable    (write || !rst_n),
    .scan_en   (scan_en),
    .gated_clk (register_clk)
  );

  always_ff @(posedge register_clk) begin
    if (!rst_n) begin
      value <= RESET_VALUE;
    end else begin
      value <= write_value;
    end
  end

endmodule
