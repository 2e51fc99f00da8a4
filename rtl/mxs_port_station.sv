// Port station

module mxs_port_station
  import mxs_pkg::*;
#(
  parameter int COUNTERS = 7
) (
  input  logic                            clk,
  input  logic                            rst_n,
  input  logic                            scan_en,

  // requests from the router
  input  logic [LANES-1:0]                route_valid,
  input  logic [LANES-1:0][FLIT_BITS-FIELD_BITS-1:0] route_flit,
  output logic [CLASSES-1:0]              request_credit,
  output logic                            ready,

  // responses toward the merge
  output logic                            response_valid,
  output logic [FLIT_BITS-1:0]            response_flit,
  input  logic                            staging_credit,

  // configuration and status
  input  logic                            port_enable,
  input  logic [7:0]                      tag_timeout,
  input  logic                            inject_egress,
  input  logic                            inject_reorder,
  input  logic [2:0]                      inject_word,
  input  logic                            inject_double,
  output logic [COUNTERS-1:0]             status_events,

  // partition
  output logic                            up_req_valid,
  output logic [FLIT_BITS-1:0]            up_req_flit,
  input  logic [CLASSES-1:0]              up_req_credit,
  input  logic                            up_ready,
  input  logic                            up_rsp_valid,
  input  logic [FLIT_BITS-1:0]            up_rsp_flit,
  output logic                            up_rsp_credit,
  output logic                            cfg_port_enable,
  output logic [7:0]                      cfg_tag_timeout,
  output logic                            cfg_inject_egress,
  output logic                            cfg_inject_reorder,
  output logic [2:0]                      cfg_inject_word,
  output logic                            cfg_inject_double,
  input  logic                            status_egress_corrected,
  input  logic                            status_egress_uncorrectable,
  input  logic                            status_reorder_corrected,
  input  logic                            status_reorder_uncorrectable,
  input  logic                            status_timeout,
  input  logic                            status_stale,
  input  logic                            status_quarantine
);

  // Register the request. Its top path field, always 0 after the shift, is
  // restored at the partition port.
  localparam int SHIFTED_END = PATH_LSB + PATH_BITS - FIELD_BITS;
  localparam int KEPT_BITS = FLIT_BITS - FIELD_BITS;

  logic [KEPT_BITS-1:0] request_kept;
  logic                 request_clk;

  mxs_clock_gate u_request_gate (
    .clk       (clk),
    .enable    (|route_valid),
    .scan_en   (scan_en),
    .gated_clk (request_clk)
  );

  always_ff @(posedge request_clk) begin
    request_kept <= route_valid[1] ? route_flit[1] : route_flit[0];
  end

  assign up_req_flit = {request_kept[KEPT_BITS-1:SHIFTED_END], FIELD_BITS'(0), request_kept[SHIFTED_END-1:0]};

  // register the response
  logic response_clk;

  mxs_clock_gate u_response_gate (
    .clk       (clk),
    .enable    (up_rsp_valid),
    .scan_en   (scan_en),
    .gated_clk (response_clk)
  );

  always_ff @(posedge response_clk) begin
    response_flit <= up_rsp_flit;
  end

  // Configuration outputs reset to the register file's reset values, so the
  // partition never sees a rise of cfg_port_enable when it leaves reset.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      up_req_valid <= 1'b0;
      request_credit <= '0;
      ready <= 1'b0;
      response_valid <= 1'b0;
      up_rsp_credit <= 1'b0;
      cfg_port_enable <= 1'b1;
      cfg_tag_timeout <= 8'd64;
      cfg_inject_egress <= 1'b0;
      cfg_inject_reorder <= 1'b0;
      cfg_inject_word <= '0;
      cfg_inject_double <= 1'b0;
      status_events <= '0;
    end else begin
      up_req_valid <= |route_valid;
      request_credit <= up_req_credit;
      ready <= up_ready;
      response_valid <= up_rsp_valid;
      up_rsp_credit <= staging_credit;
      cfg_port_enable <= port_enable;
      cfg_tag_timeout <= tag_timeout;
      cfg_inject_egress <= inject_egress;
      cfg_inject_reorder <= inject_reorder;
      cfg_inject_word <= inject_word;
      cfg_inject_double <= inject_double;
      status_events <= {status_quarantine, status_stale, status_timeout, status_reorder_uncorrectable,
                        status_reorder_corrected, status_egress_uncorrectable, status_egress_corrected};
    end
  end

  // Checks start once reset has been low for five cycles, which the random
  // start of the four-stage reset tree cannot fake; synthesis drops this.
  logic [2:0] reset_cycles = '0;
  always_ff @(posedge clk) reset_cycles <= (reset_cycles == 3'd5) ? 3'd5 : (rst_n ? 3'd0 : reset_cycles + 3'd1);

  // check the broadcast
  always_ff @(posedge clk) begin
    if (rst_n && reset_cycles == 3'd5) begin
      assert (!(route_valid[0] && route_valid[1]));
    end
  end

endmodule
