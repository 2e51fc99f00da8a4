// Scan shift through a stitched netlist

module scan_shift_tb;

  timeunit 1ns;
  timeprecision 1ps;

`ifdef SCAN_TOP
  localparam int CHAINS = 40;
`else
  localparam int CHAINS = 4;
`endif

  logic              clk = 1'b0;
  logic              rst_n = 1'b1;
  logic              scan_en = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;

  // Only the scan and clock pins are driven. With scan_en high every flop takes its
  // scan input and every clock gate is open, so the other inputs cannot reach a chain.
`ifdef SCAN_TOP
  erinome_mxs dut (
    .clk      (clk),
    .rst_n    (rst_n),
    .scan_en  (scan_en),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );
`else
  mxs_port dut (
    .clk      (clk),
    .rst_n    (rst_n),
    .scan_en  (scan_en),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );
`endif

  // Shift at 100 MHz
  always #5 clk = ~clk;

  // Drive one pseudo-random bit a chain each cycle and record what comes out. The output
  // is sampled 1 ns after the new input, so a chain of L flops shows an input at cycle t
  // in the sample of cycle t + L.
  int cycles = 0;
  int record;
  string record_file;
  logic [63:0] state[CHAINS];

  initial begin
    if (!$value$plusargs("cycles=%d", cycles) || !$value$plusargs("record=%s", record_file)) begin
      $display("scan shift: +cycles and +record are needed");
      $finish;
    end
    record = $fopen(record_file, "w");
    for (int chain = 0; chain < CHAINS; chain++) state[chain] = 64'h9E37_79B9_7F4A_7C15 * (chain + 1);
    $display("scan shift: %0d chains, %0d cycles, record in %s", CHAINS, cycles, record_file);
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        state[chain] = state[chain] ^ (state[chain] << 13);
        state[chain] = state[chain] ^ (state[chain] >> 7);
        state[chain] = state[chain] ^ (state[chain] << 17);
        scan_in[chain] = state[chain][0];
      end
      #1;
      $fdisplay(record, "%h %h", scan_in, scan_out);
      if (cycle % 2000 == 1999) $display("scan shift: cycle %0d", cycle + 1);
    end
    $fclose(record);
    $display("scan shift: done");
    $finish;
  end

endmodule
