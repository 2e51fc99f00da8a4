// Reset synchronizer and tree

module mxs_reset_sync
  import mxs_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic [PORTS-1:0] port_ready,
  output logic             up_ready,
  output logic [LANES-1:0] lane_rst_n,
  output logic             router_rst_n,
  output logic             merge_rst_n,
  output logic             config_rst_n,
  output logic [PORTS-1:0] station_rst_n,
  output logic [PORTS-1:0] port_rst_n
);

  logic synced_rst_n;
  logic root_rst_n;
  logic ready_rst_n;

  // synchronize the reset
  mxs_sync u_reset_synchronizer (
    .clk      (clk),
    .data_in  (rst_n),
    .data_out (synced_rst_n)
  );

  // Every leaf is one stage below the root, so all of the top and every
  // partition leave reset in the same cycle.
  always_ff @(posedge clk) begin
    root_rst_n <= synced_rst_n;
  end

  always_ff @(posedge clk) begin
    lane_rst_n <= {LANES{root_rst_n}};
    router_rst_n <= root_rst_n;
    merge_rst_n <= root_rst_n;
    config_rst_n <= root_rst_n;
    ready_rst_n <= root_rst_n;
    station_rst_n <= {PORTS{root_rst_n}};
    port_rst_n <= {PORTS{root_rst_n}};
  end

  // raise up_ready once every partition has been ready since the reset
  logic [PORTS-1:0] port_risen;

  always_ff @(posedge clk) begin
    if (!ready_rst_n) begin
      port_risen <= '0;
      up_ready <= 1'b0;
    end else begin
      port_risen <= port_risen | port_ready;
      up_ready <= &port_risen;
    end
  end

endmodule
