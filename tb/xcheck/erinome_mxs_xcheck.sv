// Unknown control outputs after reset

module erinome_mxs_xcheck;

  timeunit 1ns;
  timeprecision 1ps;

  import mxs_pkg::*;

  localparam int RESET_CYCLES = 16;
  localparam int SETTLE_CYCLES = 4;
  localparam int RUN_CYCLES = 1200;
  localparam int LINK_DELAY = 24;
  localparam int LINK_REQUEST_CREDITS = 8;
  localparam int FABRIC_RESPONSE_CREDITS = 31;
  localparam int QUEUE_DEPTH = 64;

  // Design ports
  logic                         clk = 1'b0;
  logic                         rst_n = 1'b0;
  logic                         scan_en = 1'b0;
  logic [39:0]                  scan_in = '0;
  logic [39:0]                  scan_out;
  logic                         up_ready;
  logic [LANES-1:0]             up_req_valid = '0;
  logic [LANES*FLIT_BITS-1:0]   up_req_flit = '0;
  logic [LANES-1:0]             up_req_credit;
  logic [LANES-1:0]             up_rsp_valid;
  logic [LANES*FLIT_BITS-1:0]   up_rsp_flit;
  logic [LANES-1:0]             up_rsp_credit = '0;
  logic [PORTS-1:0]             dn_ready;
  logic [PORTS-1:0]             dn_req_valid;
  logic [PORTS*FLIT_BITS-1:0]   dn_req_flit;
  logic [PORTS*CLASSES-1:0]     dn_req_credit = '0;
  logic [PORTS-1:0]             dn_rsp_valid = '0;
  logic [PORTS*FLIT_BITS-1:0]   dn_rsp_flit = '0;
  logic [PORTS-1:0]             dn_rsp_credit;

  erinome_mxs dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    .up_ready      (up_ready),
    .up_req_valid  (up_req_valid),
    .up_req_flit   (up_req_flit),
    .up_req_credit (up_req_credit),
    .up_rsp_valid  (up_rsp_valid),
    .up_rsp_flit   (up_rsp_flit),
    .up_rsp_credit (up_rsp_credit),
    .dn_ready      (dn_ready),
    .dn_req_valid  (dn_req_valid),
    .dn_req_flit   (dn_req_flit),
    .dn_req_credit (dn_req_credit),
    .dn_rsp_valid  (dn_rsp_valid),
    .dn_rsp_flit   (dn_rsp_flit),
    .dn_rsp_credit (dn_rsp_credit)
  );

  // Clock
  always #0.5 clk = ~clk;

  // Counters
  int cycle = 0;
  int release_cycle = -1;
  int checked_cycles = 0;
  int unknown_cycles = 0;
  int unknown_reports = 0;
  int requests_sent = 0;
  int link_requests = 0;
  int link_responses = 0;
  int up_responses = 0;

  // Peer state
  bit               up_ready_seen;
  int               request_credits[LANES];
  int               response_credits_owed[LANES];
  bit               link_ready_seen[PORTS];
  int               link_credits_owed[PORTS][CLASSES];
  int               link_response_credits[PORTS];
  logic [63:0]      pending_header[PORTS][QUEUE_DEPTH];
  int               pending_cycle[PORTS][QUEUE_DEPTH];
  int               pending_head[PORTS];
  int               pending_tail[PORTS];
  int               second_flit_owed[PORTS];
  logic [63:0]      second_flit_header[PORTS];

  function automatic logic [63:0] header(logic [2:0] opcode, int traffic_class, int index, bit last, logic [7:0] tag,
                                         int hops, logic [23:0] path, logic [19:0] attributes);
    logic [63:0] flit = '0;
    flit[2:0] = opcode;
    flit[4:3] = traffic_class[1:0];
    flit[5] = index[0];
    flit[6] = last;
    flit[15:8] = tag;
    flit[19:16] = hops[3:0];
    flit[43:20] = path;
    flit[63:44] = attributes;
    return flit;
  endfunction

  // Build the fixed request pattern. Port and class follow the request count, and one
  // request in 16 reads tag_timeout.
  function automatic logic [FLIT_BITS-1:0] request_flit(int number);
    logic [FLIT_BITS-1:0] flit;
    for (int word = 0; word < FLIT_BITS / 32; word++) flit[32*word +: 32] = 32'h9E37_79B9 * (number + word + 1);
    if (number % 16 == 15) flit[63:0] = header(OP_CONFIG_READ, number % CLASSES, 0, 1'b0, 8'(number), 0, 24'h0,
                                               20'h00011);
    else flit[63:0] = header(number % 2 ? OP_WRITE : OP_READ, (number / 2) % CLASSES, 0, 1'b0, 8'(number), 1,
                             24'(number % PORTS), 20'h0);
    return flit;
  endfunction

  // Drive the peers on the falling edge, clear of the design's rising edge
  always @(negedge clk) begin
    logic [LANES-1:0]           next_request_valid;
    logic [LANES*FLIT_BITS-1:0] next_request_flit;
    logic [LANES-1:0]           next_response_credit;
    logic [PORTS*CLASSES-1:0]   next_link_credit;
    logic [PORTS-1:0]           next_link_valid;
    logic [PORTS*FLIT_BITS-1:0] next_link_flit;

    next_request_valid = '0;
    next_request_flit = '0;
    next_response_credit = '0;
    next_link_credit = '0;
    next_link_valid = '0;
    next_link_flit = '0;

    // Act as the fabric, sending on lane l unless (cycle + l) % 3 is 0
    if (up_ready !== 1'b1) begin
      up_ready_seen = 1'b0;
      for (int lane = 0; lane < LANES; lane++) begin
        request_credits[lane] = 0;
        response_credits_owed[lane] = 0;
      end
    end else begin
      if (!up_ready_seen) begin
        for (int lane = 0; lane < LANES; lane++) response_credits_owed[lane] = FABRIC_RESPONSE_CREDITS;
        up_ready_seen = 1'b1;
      end
      for (int lane = 0; lane < LANES; lane++) begin
        if (up_req_credit[lane] === 1'b1) request_credits[lane]++;
        if (up_rsp_valid[lane] === 1'b1) begin
          response_credits_owed[lane]++;
          up_responses++;
        end
        if (response_credits_owed[lane] > 0) begin
          next_response_credit[lane] = 1'b1;
          response_credits_owed[lane]--;
        end
        if (request_credits[lane] > 0 && (cycle + lane) % 3 != 0) begin
          next_request_valid[lane] = 1'b1;
          next_request_flit[FLIT_BITS*lane +: FLIT_BITS] = request_flit(requests_sent);
          request_credits[lane]--;
          requests_sent++;
        end
      end
    end

    // Act as the link layers, answering each request after a fixed delay
    for (int port = 0; port < PORTS; port++) begin
      if (dn_ready[port] !== 1'b1) begin
        link_ready_seen[port] = 1'b0;
        link_response_credits[port] = 0;
        pending_head[port] = pending_tail[port];
        second_flit_owed[port] = 0;
        for (int traffic_class = 0; traffic_class < CLASSES; traffic_class++)
          link_credits_owed[port][traffic_class] = 0;
        continue;
      end
      if (!link_ready_seen[port]) begin
        for (int traffic_class = 0; traffic_class < CLASSES; traffic_class++)
          link_credits_owed[port][traffic_class] = LINK_REQUEST_CREDITS;
        link_ready_seen[port] = 1'b1;
      end
      if (dn_rsp_credit[port] === 1'b1) link_response_credits[port]++;
      if (dn_req_valid[port] === 1'b1) begin
        logic [63:0] request;
        request = dn_req_flit[FLIT_BITS*port +: 64];
        pending_header[port][pending_tail[port] % QUEUE_DEPTH] = request;
        pending_cycle[port][pending_tail[port] % QUEUE_DEPTH] = cycle;
        pending_tail[port]++;
        link_credits_owed[port][request[4:3]]++;
        link_requests++;
      end
      for (int traffic_class = 0; traffic_class < CLASSES; traffic_class++) begin
        if (link_credits_owed[port][traffic_class] > 0) begin
          next_link_credit[CLASSES*port + traffic_class] = 1'b1;
          link_credits_owed[port][traffic_class]--;
        end
      end
      if (link_response_credits[port] > 0) begin
        logic [63:0] response;
        response = '0;
        if (second_flit_owed[port] != 0) begin
          response = second_flit_header[port];
          second_flit_owed[port] = 0;
        end else if (pending_head[port] != pending_tail[port]
                     && cycle - pending_cycle[port][pending_head[port] % QUEUE_DEPTH] >= LINK_DELAY) begin
          logic [63:0] request;
          request = pending_header[port][pending_head[port] % QUEUE_DEPTH];
          pending_head[port]++;
          if (request[2:0] == OP_READ) begin
            response = header(OP_READ_RESPONSE, request[4:3], 0, 1'b0, request[15:8], 0, 24'h0, 20'h0);
            second_flit_header[port] = header(OP_READ_RESPONSE, request[4:3], 1, 1'b1, request[15:8], 0, 24'h0,
                                              20'h0);
            second_flit_owed[port] = 1;
          end else begin
            response = header(OP_WRITE_RESPONSE, request[4:3], 0, 1'b1, request[15:8], 0, 24'h0, 20'h0);
          end
        end
        if (response != '0) begin
          next_link_valid[port] = 1'b1;
          next_link_flit[FLIT_BITS*port +: FLIT_BITS] = {8{32'h5A5A_0000 | 32'(cycle)}};
          next_link_flit[FLIT_BITS*port +: 64] = response;
          link_response_credits[port]--;
          link_responses++;
        end
      end
    end

    up_req_valid <= next_request_valid;
    up_req_flit <= next_request_flit;
    up_rsp_credit <= next_response_credit;
    dn_req_credit <= next_link_credit;
    dn_rsp_valid <= next_link_valid;
    dn_rsp_flit <= next_link_flit;
  end

  // Check every control output once a cycle from a few cycles after the reset
  always @(negedge clk) begin
    if (release_cycle >= 0 && cycle >= release_cycle + SETTLE_CYCLES) begin
      string unknown;
      unknown = "";
      if ($isunknown(up_ready)) unknown = {unknown, " up_ready"};
      if ($isunknown(up_req_credit)) unknown = {unknown, $sformatf(" up_req_credit=%b", up_req_credit)};
      if ($isunknown(up_rsp_valid)) unknown = {unknown, $sformatf(" up_rsp_valid=%b", up_rsp_valid)};
      if ($isunknown(dn_ready)) unknown = {unknown, $sformatf(" dn_ready=%b", dn_ready)};
      if ($isunknown(dn_req_valid)) unknown = {unknown, $sformatf(" dn_req_valid=%b", dn_req_valid)};
      if ($isunknown(dn_rsp_credit)) unknown = {unknown, $sformatf(" dn_rsp_credit=%b", dn_rsp_credit)};
      if ($isunknown(scan_out)) unknown = {unknown, $sformatf(" scan_out=%h", scan_out)};
      checked_cycles++;
      if (unknown != "") begin
        unknown_cycles++;
        if (unknown_reports < 10) begin
          $display("xcheck: cycle %0d (%0d after reset):%s", cycle, cycle - release_cycle, unknown);
          unknown_reports++;
        end
      end
    end
  end

  // Count cycles
  always @(posedge clk) cycle <= cycle + 1;

  // Run the reset and the traffic
  initial begin
    $display("xcheck: rst_n low for %0d cycles", RESET_CYCLES);
    repeat (RESET_CYCLES) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    release_cycle = cycle;
    $display("xcheck: rst_n high in cycle %0d, checking from cycle %0d", release_cycle,
             release_cycle + SETTLE_CYCLES);
    for (int step = 0; step < RUN_CYCLES / 200; step++) begin
      repeat (200) @(posedge clk);
      $display("xcheck: cycle %0d, %0d requests sent, %0d on the links, %0d link responses, %0d flits up",
               cycle, requests_sent, link_requests, link_responses, up_responses);
    end
    @(negedge clk);

    // Give the verdict
    $display("xcheck: %0d cycles checked, %0d with an unknown control output", checked_cycles, unknown_cycles);
    if (unknown_cycles != 0) begin
      $error("XCHECK FAIL: unknown control outputs after reset");
    end else if (link_requests == 0 || up_responses == 0) begin
      $error("XCHECK FAIL: no traffic passed the switch (%0d link requests, %0d flits up)", link_requests,
             up_responses);
    end else begin
      $display("XCHECK PASS");
    end
    $finish;
  end

endmodule
