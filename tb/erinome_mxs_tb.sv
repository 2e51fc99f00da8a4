// Erinome-MXS top-level testbench

module erinome_mxs_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import mxs_reference_pkg::*;
  import mxs_peers_pkg::*;
  import mxs_scoreboard_pkg::*;

  // Design ports
  logic                     clk = 1'b0;
  logic                     rst_n = 1'b0;
  logic                     scan_en = 1'b0;
  logic [39:0]              scan_in = '0;
  logic [39:0]              scan_out;
  logic                     up_ready;
  logic [LANES-1:0]         up_req_valid = '0;
  logic [LANES*FLIT_BITS-1:0] up_req_flit = '0;
  logic [LANES-1:0]         up_req_credit;
  logic [LANES-1:0]         up_rsp_valid;
  logic [LANES*FLIT_BITS-1:0] up_rsp_flit;
  logic [LANES-1:0]         up_rsp_credit = '0;
  logic [PORTS-1:0]         dn_ready;
  logic [PORTS-1:0]         dn_req_valid;
  logic [PORTS*FLIT_BITS-1:0] dn_req_flit;
  logic [PORTS*CLASSES-1:0] dn_req_credit = '0;
  logic [PORTS-1:0]         dn_rsp_valid = '0;
  logic [PORTS*FLIT_BITS-1:0] dn_rsp_flit = '0;
  logic [PORTS-1:0]         dn_rsp_credit;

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

  // Run settings
  real period_ns = 0.6667;
  string test_name = "";
  int seed = 1;
  int cycle = 0;
  int cycle_limit = 40000;
  bit running = 1'b0;

  mxs_random random;
  mxs_reference_model model;
  mxs_fabric_model fabric;
  mxs_link_model link[PORTS];
  mxs_scoreboard scoreboard;

  // Last cycle with a transfer on each interface
  int last_request_cycle = -1;
  int last_response_cycle = -1;
  int last_down_cycle = -1;
  int last_link_response_cycle = -1;

  // Clock
  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // Step the peers and the scoreboard once a cycle. Sampling and driving on
  // the falling edge keeps the bench clear of races with the design's
  // rising-edge registers.
  always @(negedge clk) begin
    if (running) begin
      logic [LANES-1:0] request_valid;
      logic [LANES*FLIT_BITS-1:0] request_flit;
      logic [LANES-1:0] response_credit;
      logic [PORTS*CLASSES-1:0] link_credit;
      logic [PORTS-1:0] link_valid;
      logic [PORTS*FLIT_BITS-1:0] link_flit;

      now = cycle;
      scoreboard.observe(up_ready, up_req_credit, up_rsp_valid, up_rsp_flit, dn_ready, dn_req_valid, dn_req_flit,
                         dn_rsp_credit);

      for (int p = 0; p < PORTS; p++) begin
        logic [CLASSES-1:0] credit;
        logic valid;
        flit_t flit;
        link[p].step(dn_ready[p] === 1'b1, dn_req_valid[p] === 1'b1, dn_req_flit[FLIT_BITS*p +: FLIT_BITS],
                     dn_rsp_credit[p] === 1'b1, credit, valid, flit);
        link_credit[CLASSES*p +: CLASSES] = credit;
        link_valid[p] = valid;
        link_flit[FLIT_BITS*p +: FLIT_BITS] = flit;
      end

      fabric.step(up_ready === 1'b1, up_req_credit, up_rsp_valid, request_valid, request_flit, response_credit);
      for (int lane = 0; lane < LANES; lane++)
        if (request_valid[lane]) scoreboard.sent(fabric.last_sent[lane]);

      up_req_valid <= request_valid;
      up_req_flit <= request_flit;
      up_rsp_credit <= response_credit;
      dn_req_credit <= link_credit;
      dn_rsp_valid <= link_valid;
      dn_rsp_flit <= link_flit;

      if (request_valid != 0) last_request_cycle = cycle;
      if (up_rsp_valid != 0) last_response_cycle = cycle;
      if (dn_req_valid != 0) last_down_cycle = cycle;
      if (link_valid != 0) last_link_response_cycle = cycle;

      cycle++;
      if (cycle >= cycle_limit) begin
        fail($sformatf("watchdog: the run passed %0d cycles", cycle_limit));
        finish_run();
      end
    end
  end

  function automatic void finish_run();
    if (finished) return;
    running = 1'b0;
    $display("FIGURE cycles %0d", cycle);
    $display("test %s: %0d failures in %0d cycles", test_name, failures, cycle);
    if (failures == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    finished = 1'b1;
    $finish;
  endfunction

  // Request builders
  function automatic flit_t data_flit(logic [2:0] opcode, int port, int traffic_class);
    flit_t flit = random.flit();
    flit_t head;
    logic [23:0] path = random.next();
    path[2:0] = port[2:0];
    head = header(opcode, traffic_class, random.range(0, 1), random.chance(50), 1'b0, 8'h00, random.range(1, 8), path,
                  random.next());
    flit[63:0] = head[63:0];
    return flit;
  endfunction

  function automatic mxs_request queue_request(int lane, flit_t flit);
    mxs_request request = model.new_request(lane, flit);
    fabric.pending[lane].push_back(request);
    return request;
  endfunction

  function automatic mxs_request read(int lane, int port, int traffic_class);
    return queue_request(lane, data_flit(OP_READ, port, traffic_class));
  endfunction

  function automatic mxs_request write(int lane, int port, int traffic_class);
    return queue_request(lane, data_flit(OP_WRITE, port, traffic_class));
  endfunction

  // Random request of any class
  function automatic mxs_request mixed(int lane, int port);
    int pick = random.range(0, 99);
    logic [2:0] opcode = pick < 55 ? OP_READ : pick < 90 ? OP_WRITE : pick < 95 ? OP_CONFIG_READ : OP_CONFIG_WRITE;
    return queue_request(lane, data_flit(opcode, port, random.range(0, CLASSES - 1)));
  endfunction

  function automatic mxs_request config_access(int lane, logic [2:0] opcode, int address, logic [31:0] value,
                                               logic [11:0] high_attributes = '0);
    flit_t flit = random.flit();
    flit_t head = header(opcode, random.range(0, CLASSES - 1), random.range(0, 1), random.chance(50), 1'b0, 8'h00, 0,
                         random.next(), {high_attributes, address[7:0]});
    flit[63:0] = head[63:0];
    flit[95:64] = value;
    return queue_request(lane, flit);
  endfunction

  // Waits
  task automatic wait_cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  function automatic bit quiet();
    if (!fabric.idle() || model.open_requests != 0) return 0;
    for (int p = 0; p < PORTS; p++)
      if (link[p].schedule_flit.size() != 0) return 0;
    return 1;
  endfunction

  function automatic void report_open();
    int shown = 0;
    foreach (model.outstanding[tag]) begin
      mxs_request request = model.outstanding[tag];
      if (request.no_response || shown >= 8) continue;
      $display("  open: %s sent in cycle %0d, on the link %0d, complete %0d, flits up %0d of %0d", request.name(),
               request.sent_cycle, request.downstream_cycle, request.complete, request.up_seen, request.up_count);
      shown++;
    end
    $display("  fabric queues %0d and %0d", fabric.pending[0].size(), fabric.pending[1].size());
  endfunction

  task automatic wait_idle(int limit, string what);
    int start = cycle;
    while (!quiet() && cycle - start < limit) @(posedge clk);
    if (!quiet()) begin
      fail($sformatf("%s: traffic still open %0d cycles later", what, limit));
      report_open();
      finish_run();
    end
    wait_cycles(8);
  endtask

  task automatic wait_done(mxs_request request, int limit, string what);
    int start = cycle;
    while (!request.done && cycle - start < limit) @(posedge clk);
    if (!request.done) begin
      fail($sformatf("%s: %s not answered within %0d cycles", what, request.name(), limit));
      report_open();
      finish_run();
    end
  endtask

  task automatic wait_all_done(mxs_request requests[$], int limit, string what);
    foreach (requests[i])
      if (!requests[i].done) wait_done(requests[i], limit, what);
  endtask

  task automatic wait_received(int port, int count, int limit, string what);
    int start = cycle;
    while (link[port].received < count && cycle - start < limit) @(posedge clk);
    if (link[port].received < count) begin
      fail($sformatf("%s: port %0d passed %0d requests to its link, expected %0d", what, port, link[port].received,
                     count));
      report_open();
      finish_run();
    end
  endtask

  task automatic wait_restart(int port, int restarts_before);
    int start = cycle;
    while (scoreboard.restarts[port] == restarts_before && cycle - start < 1000) @(posedge clk);
    if (scoreboard.restarts[port] == restarts_before) begin
      fail($sformatf("port %0d: no link restart within 1000 cycles of enabling it", port));
      finish_run();
    end

    // The router sees the end of the restart a few cycles after dn_ready
    wait_cycles(8);

    // Check the fresh response credits
    begin
      int start = cycle;
      while (link[port].response_credits + link[port].response_credits_seen < RESPONSE_CREDITS && cycle - start < 64)
        @(posedge clk);
    end
    if (link[port].response_credits + link[port].response_credits_seen != RESPONSE_CREDITS)
      fail($sformatf("port %0d: link holds %0d response credits after the restart, expected %0d", port,
                     link[port].response_credits + link[port].response_credits_seen, RESPONSE_CREDITS));
  endtask

  // Configuration
  task automatic configure(int lane, int address, logic [31:0] value);
    mxs_request request = config_access(lane, OP_CONFIG_WRITE, address, value);
    wait_done(request, 600, $sformatf("write of 0x%0h to register 0x%02h", value, address));
  endtask

  task automatic check_register(int lane, int address);
    mxs_request request = config_access(lane, OP_CONFIG_READ, address, 0);
    wait_done(request, 600, $sformatf("read of register 0x%02h", address));
  endtask

  task automatic check_counters(int port, string what);
    mxs_request reads[COUNTERS];
    string values = "";
    wait_idle(3000, what);
    for (int k = 0; k < COUNTERS; k++) reads[k] = config_access(0, OP_CONFIG_READ, REG_COUNTER + 8 * port + k, 0);
    for (int k = 0; k < COUNTERS; k++) begin
      wait_done(reads[k], 600, what);
      values = {values, $sformatf(" %0d", reads[k].seen_flit[0][95:64])};
    end
    note($sformatf("%s: counters of port %0d read%s", what, port, values));
  endtask

  // Check that no credit has leaked by an idle moment
  task automatic check_idle_credits(string what);
    for (int lane = 0; lane < LANES; lane++)
      if (fabric.credits[lane] + fabric.credits_seen[lane] != LANE_ENTRIES)
        fail($sformatf("%s: the fabric holds %0d request credits on lane %0d at idle, expected %0d", what,
                       fabric.credits[lane] + fabric.credits_seen[lane], lane, LANE_ENTRIES));
    for (int p = 0; p < PORTS; p++)
      if (link[p].response_credits + link[p].response_credits_seen != RESPONSE_CREDITS)
        fail($sformatf("%s: link %0d holds %0d response credits at idle, expected %0d", what, p,
                       link[p].response_credits + link[p].response_credits_seen, RESPONSE_CREDITS));
  endtask

  // Gate-level runs start from random states, so the peers and the
  // scoreboard wake up only once the reset has reached every register.
  task automatic bring_up();
    rst_n = 1'b0;
    scoreboard.reset_expected = 1;
    repeat (12) @(posedge clk);
    running = 1'b1;
    wait_cycles(4);
    #(period_ns * 0.3) rst_n = 1'b1;

    // Start the checks here, since the reset has acted on every register
    scoreboard.checking = 1;
    begin
      int start = cycle;
      while (!(up_ready === 1'b1 && dn_ready === '1) && cycle - start < 300) @(posedge clk);
    end
    if (!(up_ready === 1'b1 && dn_ready === '1)) begin
      fail("up_ready and dn_ready did not rise within 300 cycles of reset");
      finish_run();
    end
    scoreboard.reset_expected = 0;
    note("out of reset");
    wait_cycles(40);
    check_idle_credits("after reset");
  endtask

  // Fill every tag of a port with held reads, then answer them
  task automatic fill_tags(int port, string what);
    int base = link[port].received;
    link[port].hold_requests = TAGS;
    for (int i = 0; i < TAGS; i++) void'(read(i % LANES, port, i % CLASSES));
    wait_received(port, base + TAGS, 600, what);
    note($sformatf("%s: port %0d holds all %0d tags", what, port, TAGS));
    link[port].release_held();
    wait_idle(2000, what);
  endtask

  // Keep the fabric queues topped up with random traffic. One request in
  // twenty is a configuration access for a device further down the tree.
  task automatic keep_busy(int cycles, int read_percent, logic [PORTS-1:0] ports, int depth);
    repeat (cycles) begin
      @(posedge clk);
      for (int lane = 0; lane < LANES; lane++)
        while (fabric.pending[lane].size() < depth) begin
          int port = random.range(0, PORTS - 1);
          int traffic_class = random.range(0, CLASSES - 1);
          while (!ports[port]) port = random.range(0, PORTS - 1);
          if (random.chance(5))
            void'(queue_request(lane, data_flit(random.chance(50) ? OP_CONFIG_READ : OP_CONFIG_WRITE, port,
                                                traffic_class)));
          else if (random.chance(read_percent)) void'(read(lane, port, traffic_class));
          else void'(write(lane, port, traffic_class));
        end
    end
  endtask

  // Keep one port streaming one opcode, classes in turn
  task automatic stream_port(int cycles, int port, logic [2:0] opcode);
    int next_class = 0;
    repeat (cycles) begin
      @(posedge clk);
      for (int lane = 0; lane < LANES; lane++)
        while (fabric.pending[lane].size() < 4) begin
          void'(queue_request(lane, data_flit(opcode, port, next_class)));
          next_class = (next_class + 1) % CLASSES;
        end
    end
  endtask

  function automatic void shuffle(ref int items[$]);
    for (int i = items.size() - 1; i > 0; i--) begin
      int other = random.range(0, i);
      int item = items[i];
      items[i] = items[other];
      items[other] = item;
    end
  endfunction

  function automatic real rate(int flits, int cycles);
    return cycles == 0 ? 0.0 : real'(flits) / real'(cycles);
  endfunction

  // Wait for two requests, noting the uplink lane of each one's first flit
  task automatic wait_pair(mxs_request requests[2], int limit, string what, output int lanes[2]);
    int start = cycle;
    lanes = '{-1, -1};
    while (!(requests[0].done && requests[1].done) && cycle - start < limit) begin
      @(negedge clk);
      for (int lane = 0; lane < LANES; lane++)
        for (int i = 0; i < 2; i++)
          if (up_rsp_valid[lane] === 1'b1 && up_rsp_flit[FLIT_BITS*lane + 8 +: 8] == requests[i].requester_tag &&
              lanes[i] < 0)
            lanes[i] = lane;
    end
    if (!(requests[0].done && requests[1].done)) begin
      fail($sformatf("%s: not both answered within %0d cycles", what, limit));
      report_open();
      finish_run();
    end
  endtask

  // One-flit responses of two ports on dn_rsp_flit in the same cycle. The
  // links hold both writes and answer them together, with equal round trips.
  task automatic pair_latency(int alone[PORTS]);
    int pairs[4][2] = '{'{0, 7}, '{3, 4}, '{1, 6}, '{2, 5}};

    foreach (pairs[k]) begin
      mxs_request requests[2];
      int received[2];
      int lanes[2];
      int taken[2];
      string what = $sformatf("latency: ports %0d and %0d together", pairs[k][0], pairs[k][1]);

      // Hold one write on each port
      for (int i = 0; i < 2; i++) begin
        int p = pairs[k][i];
        received[i] = link[p].received;
        link[p].hold_requests = 1;
        requests[i] = write(p % LANES, p, 3 - p % CLASSES);
      end
      for (int i = 0; i < 2; i++) wait_received(pairs[k][i], received[i] + 1, 300, what);
      wait_cycles(8);

      // Answer both at once
      for (int i = 0; i < 2; i++) link[pairs[k][i]].release_held();
      wait_pair(requests, 300, what, lanes);

      // Check that the responses really met on dn_rsp_flit
      if (requests[0].link_cycle[0] != requests[1].link_cycle[0]) begin
        fail($sformatf("%s: the links answered in cycles %0d and %0d, not in the same cycle", what,
                       requests[0].link_cycle[0], requests[1].link_cycle[0]));
        wait_cycles(6);
        continue;
      end

      for (int i = 0; i < 2; i++) taken[i] = requests[i].up_cycle[0] - requests[i].link_cycle[0];
      note($sformatf("%s: up in cycles %0d and %0d on lanes %0d and %0d, %0d and %0d cycles, %0d and %0d alone", what,
                     requests[0].up_cycle[0], requests[1].up_cycle[0], lanes[0], lanes[1], taken[0], taken[1],
                     alone[pairs[k][0]], alone[pairs[k][1]]));
      if (requests[0].up_cycle[0] != requests[1].up_cycle[0])
        fail($sformatf("%s: the responses left in cycles %0d and %0d, expected in the same cycle", what,
                       requests[0].up_cycle[0], requests[1].up_cycle[0]));
      else if (lanes[0] == lanes[1])
        fail($sformatf("%s: both responses were seen on lane %0d", what, lanes[0]));
      for (int i = 0; i < 2; i++)
        if (taken[i] != alone[pairs[k][i]])
          fail($sformatf("%s: port %0d took %0d cycles, %0d alone", what, pairs[k][i], taken[i],
                         alone[pairs[k][i]]));
      wait_cycles(6);
    end
  endtask

  // Latency without contention
  task automatic run_latency();
    int worst_request = 0;
    int worst_response = 0;
    int worst_single = 0;
    int alone[PORTS];

    for (int p = 0; p < PORTS; p++) link[p].set_round_trip(6, 6);
    for (int p = 0; p < PORTS; p++) begin
      int port_request = 0;
      int port_response = 0;
      int single;
      mxs_request request;

      for (int lane = 0; lane < LANES; lane++) begin
        request = read(lane, p, (p + lane) % CLASSES);
        wait_done(request, 300, "latency");
        if (request.link_cycle[1] != request.link_cycle[0] + 1)
          fail($sformatf("latency: the link did not return %s back to back", request.name()));
        if (request.downstream_cycle - request.sent_cycle > port_request)
          port_request = request.downstream_cycle - request.sent_cycle;
        if (request.up_cycle[0] - request.link_cycle[0] > port_response)
          port_response = request.up_cycle[0] - request.link_cycle[0];
        wait_cycles(6);
      end

      request = write(p % LANES, p, 3 - p % CLASSES);
      wait_done(request, 300, "latency");
      single = request.up_cycle[0] - request.link_cycle[0];
      alone[p] = single;
      if (request.downstream_cycle - request.sent_cycle > port_request)
        port_request = request.downstream_cycle - request.sent_cycle;
      wait_cycles(6);

      note($sformatf("latency: port %0d request %0d, read response %0d, one-flit response %0d cycles", p,
                     port_request, port_response, single));
      if (port_request > worst_request) worst_request = port_request;
      if (port_response > worst_response) worst_response = port_response;
      if (single > worst_single) worst_single = single;
    end

    $display("FIGURE request_latency_cycles %0d", worst_request);
    $display("FIGURE response_latency_cycles %0d", worst_response);
    note($sformatf("latency: worst one-flit response %0d cycles", worst_single));
    if (worst_request > REQUEST_LATENCY_BOUND)
      fail($sformatf("request latency %0d cycles is over the bound of %0d", worst_request, REQUEST_LATENCY_BOUND));
    if (worst_response > RESPONSE_LATENCY_BOUND)
      fail($sformatf("response latency %0d cycles is over the bound of %0d", worst_response,
                     RESPONSE_LATENCY_BOUND));
    if (worst_single > RESPONSE_LATENCY_BOUND)
      fail($sformatf("one-flit response latency %0d cycles is over the bound of %0d", worst_single,
                     RESPONSE_LATENCY_BOUND));

    pair_latency(alone);
  endtask

  // Sustained traffic on every port
  task automatic run_workload();
    real uplink;
    for (int p = 0; p < PORTS; p++) begin
      link[p].set_round_trip(16, 48);
      link[p].reverse_percent = 20;
    end
    scoreboard.starvation_check = 1;

    note("workload: warming up");
    keep_busy(400, 75, '1, 4);
    note("workload: measuring 2000 cycles");
    scoreboard.start_window();
    keep_busy(2000, 75, '1, 4);
    scoreboard.stop_window();
    uplink = rate(scoreboard.up_flits, scoreboard.measure_cycles);
    for (int p = 0; p < PORTS; p++)
      note($sformatf("workload: port %0d moved %0.3f flits per cycle down and %0.3f up", p,
                     rate(scoreboard.port_down_flits[p], scoreboard.measure_cycles),
                     rate(scoreboard.port_up_flits[p], scoreboard.measure_cycles)));
    $display("FIGURE uplink_flits_per_cycle %0.3f", uplink);
    if (scoreboard.up_flits < 2 * scoreboard.measure_cycles)
      fail($sformatf("workload: the uplink carried %0d flits in %0d cycles, below two per cycle",
                     scoreboard.up_flits, scoreboard.measure_cycles));

    note("workload: draining");
    wait_idle(4000, "workload");
    scoreboard.starvation_check = 0;
  endtask

  // One port alone at full rate
  task automatic run_fullrate();
    int port = PORTS - 1;
    real reads;
    real writes;
    real downstream;

    link[port].set_round_trip(LINK_ROUND_TRIP_BUDGET, LINK_ROUND_TRIP_BUDGET);
    $display("FIGURE link_round_trip_cycles %0d", LINK_ROUND_TRIP_BUDGET);

    note($sformatf("fullrate: reads on port %0d, link round trip %0d cycles", port, LINK_ROUND_TRIP_BUDGET));
    stream_port(600, port, OP_READ);
    scoreboard.start_window();
    stream_port(1000, port, OP_READ);
    scoreboard.stop_window();
    reads = rate(scoreboard.port_up_flits[port], scoreboard.measure_cycles);
    $display("FIGURE read_stream_flits_per_cycle %0.3f", reads);
    if (scoreboard.port_up_flits[port] < scoreboard.measure_cycles)
      fail($sformatf("fullrate: port %0d returned %0d read flits in %0d cycles, below one per cycle", port,
                     scoreboard.port_up_flits[port], scoreboard.measure_cycles));
    wait_idle(2000, "fullrate reads");

    note($sformatf("fullrate: writes on port %0d, link round trip %0d cycles", port, LINK_ROUND_TRIP_BUDGET));
    stream_port(600, port, OP_WRITE);
    scoreboard.start_window();
    stream_port(1000, port, OP_WRITE);
    scoreboard.stop_window();
    writes = rate(scoreboard.port_up_flits[port], scoreboard.measure_cycles);
    $display("FIGURE write_stream_flits_per_cycle %0.3f", writes);
    wait_idle(2000, "fullrate writes");

    // A short round trip lets writes run at one flit per cycle both ways
    link[port].set_round_trip(40, 40);
    note($sformatf("fullrate: writes on port %0d, link round trip 40 cycles", port));
    stream_port(300, port, OP_WRITE);
    scoreboard.start_window();
    stream_port(600, port, OP_WRITE);
    scoreboard.stop_window();
    downstream = rate(scoreboard.port_down_flits[port], scoreboard.measure_cycles);
    $display("FIGURE downstream_flits_per_cycle %0.3f", downstream);
    note($sformatf("fullrate: %0.3f response flits per cycle upward", rate(scoreboard.port_up_flits[port],
                                                                          scoreboard.measure_cycles)));
    if (scoreboard.port_down_flits[port] < scoreboard.measure_cycles ||
        scoreboard.port_up_flits[port] < scoreboard.measure_cycles)
      fail($sformatf("fullrate: port %0d moved %0d flits down and %0d up in %0d cycles, below one per cycle", port,
                     scoreboard.port_down_flits[port], scoreboard.port_up_flits[port], scoreboard.measure_cycles));
    wait_idle(2000, "fullrate short writes");

    for (int p = 0; p < PORTS; p++) mixed_stream(p);

    // Reads on the other ports in turn
    for (int p = 0; p < PORTS - 1; p++) begin
      link[p].set_round_trip(LINK_ROUND_TRIP_BUDGET, LINK_ROUND_TRIP_BUDGET);
      stream_port(300, p, OP_READ);
      scoreboard.start_window();
      stream_port(600, p, OP_READ);
      scoreboard.stop_window();
      note($sformatf("fullrate: reads on port %0d at %0.3f flits per cycle", p,
                     rate(scoreboard.port_up_flits[p], scoreboard.measure_cycles)));
      if (scoreboard.port_up_flits[p] < scoreboard.measure_cycles)
        fail($sformatf("fullrate: port %0d returned %0d read flits in %0d cycles, below one per cycle", p,
                       scoreboard.port_up_flits[p], scoreboard.measure_cycles));
      wait_idle(2000, "fullrate reads");
    end
  endtask

  // A read, a write and a read back to back from the link, then a stream of
  // reads. Once the first flit is up, the port must send one every cycle.
  task automatic mixed_stream(int port);
    mxs_request requests[$];
    int first;
    int last;
    int flits;
    string what = $sformatf("fullrate: mixed stream on port %0d", port);

    link[port].set_round_trip(30, 30);
    link[port].reverse_percent = 0;
    scoreboard.port_flit_cycles[port].delete();
    scoreboard.record_port_cycles = 1;
    requests.push_back(read(0, port, 0));
    requests.push_back(write(0, port, 0));
    for (int i = 0; i < 20; i++) requests.push_back(read(0, port, 0));
    wait_all_done(requests, 1000, what);
    scoreboard.record_port_cycles = 0;
    flits = scoreboard.port_flit_cycles[port].size();
    first = scoreboard.port_flit_cycles[port][0];
    last = scoreboard.port_flit_cycles[port][flits - 1];
    note($sformatf("%s: %0d flits up in cycles %0d to %0d", what, flits, first, last));
    if (flits != 43 || last - first + 1 != flits)
      fail($sformatf("%s: %0d flits took %0d cycles, expected 43 in consecutive cycles", what, flits,
                     last - first + 1));
    wait_idle(1000, what);
  endtask

  // Reset alone in mid-traffic
  task automatic run_reset();
    mxs_request first;
    mxs_request probe;
    int start;

    note("reset: registers away from their reset values");
    configure(0, REG_TAG_TIMEOUT, 100);
    configure(1, REG_CREDIT_LIMIT + 2, 20);

    note("reset: traffic on every interface");
    for (int p = 0; p < PORTS; p++) link[p].set_round_trip(20, 40);
    fabric.max_open = 120;
    keep_busy(300, 70, '1, 4);
    if (cycle - last_request_cycle > 4 || cycle - last_response_cycle > 4 || cycle - last_down_cycle > 4 ||
        cycle - last_link_response_cycle > 4)
      fail("reset: the bench did not have traffic on every interface when rst_n fell");

    // Assert the reset between clock edges, as an outside reset arrives
    scoreboard.reset_expected = 1;
    #(period_ns * 0.37) rst_n = 1'b0;
    note("reset: rst_n asserted");
    fabric.pending[0].delete();
    fabric.pending[1].delete();
    start = cycle;
    while (!(up_ready === 1'b0 && dn_ready === '0) && cycle - start < 40) @(posedge clk);
    if (!(up_ready === 1'b0 && dn_ready === '0)) begin
      fail("reset: up_ready and dn_ready did not fall within 40 cycles of rst_n");
      finish_run();
    end
    note($sformatf("reset: readies low %0d cycles after rst_n fell", cycle - start));
    wait_cycles(20);

    // Queue the first accesses so that they leave with the first credit
    first = read(0, 3, 1);
    probe = config_access(1, OP_CONFIG_READ, REG_TAG_TIMEOUT, 0);
    for (int p = 0; p < PORTS; p++) link[p].set_round_trip(1, 1);
    #(period_ns * 0.61) rst_n = 1'b1;
    note("reset: rst_n released");
    start = cycle;
    while (!(up_ready === 1'b1 && dn_ready === '1) && cycle - start < 300) @(posedge clk);
    if (!(up_ready === 1'b1 && dn_ready === '1)) begin
      fail("reset: up_ready and dn_ready did not rise within 300 cycles of rst_n");
      finish_run();
    end
    scoreboard.reset_expected = 0;
    wait_done(first, 200, "reset");
    wait_done(probe, 200, "reset");
    for (int lane = 0; lane < LANES; lane++) begin
      mxs_request request = lane == 0 ? first : probe;
      if (request.sent_cycle != fabric.first_credit_cycle[lane] + 1)
        fail($sformatf("reset: lane %0d sent its first request in cycle %0d, first credit in cycle %0d", lane,
                       request.sent_cycle, fabric.first_credit_cycle[lane]));
    end
    if (first.link_cycle[0] != first.downstream_cycle + 1)
      fail("reset: the link did not answer the first request in the next cycle");
    note($sformatf("reset: first credits in cycles %0d and %0d, first requests sent in the next cycle",
                   fabric.first_credit_cycle[0], fabric.first_credit_cycle[1]));
    note($sformatf("reset: first read on port 3 in cycle %0d, answered upward in cycle %0d", first.downstream_cycle,
                   first.up_cycle[1]));
    check_register(0, REG_CREDIT_LIMIT + 2);

    note("reset: traffic after the reset");
    for (int p = 0; p < PORTS; p++) link[p].set_round_trip(20, 40);
    keep_busy(400, 70, '1, 4);
    wait_idle(3000, "reset");
    for (int p = 0; p < PORTS; p++) check_counters(p, "reset");
    check_register(1, REG_REFUSED);
    check_idle_credits("reset");
    short_reset();
  endtask

  // Pulse rst_n low for the 4 cycles that the interface allows
  task automatic pulse_reset();
    scoreboard.reset_expected = 1;
    @(posedge clk);
    #(period_ns * 0.37) rst_n = 1'b0;
    repeat (4) @(posedge clk);
    #(period_ns * 0.37) rst_n = 1'b1;
  endtask

  task automatic wait_readies_low();
    int start = cycle;
    while (!(up_ready === 1'b0 && dn_ready === '0) && cycle - start < 40) @(posedge clk);
    if (!(up_ready === 1'b0 && dn_ready === '0)) begin
      fail("reset: up_ready and dn_ready did not fall within 40 cycles of a short reset");
      finish_run();
    end
  endtask

  // Short resets, the second while the links still grant their first
  // credits. Each link keeps sending flits and credit pulses for 8 cycles
  // after it sees dn_ready fall.
  task automatic short_reset();
    int start;
    int base[PORTS];
    string what = "reset: short reset with link credits in flight";

    note(what);
    for (int p = 0; p < PORTS; p++) begin
      link[p].late_fall_cycles = 8;
      link[p].late_credits = 1;
      link[p].strays = 2;
      link[p].strays_sent = 0;
    end
    pulse_reset();
    wait_readies_low();
    start = cycle;
    while (dn_ready !== '1 && cycle - start < 300) @(posedge clk);
    if (dn_ready !== '1) begin
      fail("reset: dn_ready did not rise within 300 cycles of a short reset");
      finish_run();
    end
    note($sformatf("reset: every dn_ready up %0d cycles after the first short reset", cycle - start));
    for (int p = 0; p < PORTS; p++) link[p].strays = 2;
    pulse_reset();
    wait_readies_low();
    start = cycle;
    while (!(up_ready === 1'b1 && dn_ready === '1) && cycle - start < 300) @(posedge clk);
    if (!(up_ready === 1'b1 && dn_ready === '1)) begin
      fail("reset: up_ready and dn_ready did not rise within 300 cycles of the second short reset");
      finish_run();
    end
    scoreboard.reset_expected = 0;
    for (int p = 0; p < PORTS; p++) begin
      if (link[p].strays_sent != 4)
        fail($sformatf("%s: link %0d sent %0d stray flits while dn_ready was low, expected 4", what, p,
                       link[p].strays_sent));
      link[p].late_fall_cycles = 0;
      link[p].late_credits = 0;
    end
    wait_cycles(40);

    // Only the credits granted after the last rise may be spent
    note("reset: link credits held, 20 reads of one class on every port");
    for (int p = 0; p < PORTS; p++) begin
      base[p] = link[p].received;
      link[p].set_round_trip(4, 8);
      link[p].hold_credits = 1;
    end
    for (int i = 0; i < 20; i++)
      for (int p = 0; p < PORTS; p++) void'(read(p % LANES, p, p % CLASSES));
    for (int p = 0; p < PORTS; p++) wait_received(p, base[p] + 16, 400, what);
    wait_cycles(60);
    for (int p = 0; p < PORTS; p++)
      if (link[p].received != base[p] + 16)
        fail($sformatf("%s: port %0d sent %0d reads on 16 link credits", what, p, link[p].received - base[p]));
    for (int p = 0; p < PORTS; p++) link[p].hold_credits = 0;
    wait_idle(2000, what);
    check_idle_credits(what);
  endtask

  // Injected memory errors
  task automatic arm_injection(bit reorder, int port, int word, bit double_bit);
    configure(0, reorder ? REG_INJECT_REORDER : REG_INJECT_EGRESS, port | (word << 3) | (double_bit << 6));
  endtask

  task automatic send_probe(int lane, logic [2:0] opcode, int port, int traffic_class, string what);
    mxs_request request = queue_request(lane, data_flit(opcode, port, traffic_class));
    wait_done(request, 400, what);
  endtask

  // Injections on every port and queue
  task automatic run_errors();
    configure(0, REG_ADMISSION_TIMEOUT, 64);
    for (int p = 0; p < PORTS; p++) begin
      link[p].reverse_percent = 50;
      link[p].set_round_trip(4, 24);
    end

    for (int p = 0; p < PORTS; p++) begin
      string what = $sformatf("errors: port %0d", p);
      int next = (p + 1) % PORTS;
      note($sformatf("%s: single and double errors in the egress queue", what));
      arm_injection(0, p, p % 6, 0);
      send_probe(1, OP_READ, p, p % CLASSES, what);
      arm_injection(0, p, 2 + p % 4, 1);
      send_probe(1, OP_WRITE, p, (p + 1) % CLASSES, what);

      note($sformatf("%s: single and double errors in the reorder buffer", what));
      arm_injection(1, p, (p + 2) % 6, 0);
      send_probe(1, OP_READ, p, (p + 2) % CLASSES, what);
      arm_injection(1, p, 2 + (p + 1) % 4, 1);
      send_probe(1, p % 2 ? OP_WRITE : OP_READ, p, (p + 3) % CLASSES, what);
      arm_injection(1, p, p % 2, 1);
      send_probe(1, OP_READ, p, p % CLASSES, what);
      arm_injection(1, p, 1 - p % 2, 1);
      send_probe(1, OP_WRITE, p, (p + 1) % CLASSES, what);

      // Discarded flits are never read or counted
      note($sformatf("%s: errors in read flits that are discarded", what));
      arm_injection(1, p, (p + 4) % 6, 0);
      link[p].error_requests = 1;
      link[p].error_after_first = 1;
      send_probe(1, OP_READ, p, (p + 2) % CLASSES, what);
      link[p].error_after_first = 0;
      configure(0, REG_TAG_TIMEOUT, 4);
      arm_injection(1, p, 2 + p % 4, 1);
      link[p].first_only_requests = 1;
      begin
        mxs_request request = read(1, p, (p + 1) % CLASSES);
        int index;
        wait_done(request, 400, what);
        if (!request.timed_out) fail($sformatf("%s: the read with one flit did not time out", what));
        index = int'(request.switch_tag[5:0]);
        if (model.tag_state[p][index] == TAG_QUARANTINED)
          link[p].inject(header(OP_READ_RESPONSE, request.traffic_class, 1, 1'b1, 1'b0, request.switch_tag, 0, 24'h0,
                                20'h0));
      end
      configure(0, REG_TAG_TIMEOUT, 64);

      // Replace an armed injection, keep the others
      note($sformatf("%s: injection replaced, others kept", what));
      arm_injection(0, p, 1, 0);
      arm_injection(1, p, 3, 1);
      arm_injection(0, next, 5, 1);
      arm_injection(0, p, 4, 1);
      send_probe(1, OP_READ, p, (p + 2) % CLASSES, what);
      send_probe(1, OP_READ, next, (p + 3) % CLASSES, what);

      note($sformatf("%s: uncorrectable header words in the egress queue", what));
      arm_injection(0, p, 0, 1);
      drop_and_recover(p, p % CLASSES, what);
      arm_injection(0, p, 1, 1);
      drop_and_recover(p, CLASSES - 1 - p % CLASSES, what);

      check_counters(p, what);
      check_counters(next, what);
      check_register(0, REG_INJECT_EGRESS);
      check_register(1, REG_INJECT_REORDER);
    end
    soft_errors();
    configure(0, REG_ADMISSION_TIMEOUT, 256);
    misfit_flits();
  endtask

  // Link flits that a waiting tag does not expect, on every tag of every
  // port. The ports go two at a time, because the requests dropped in the
  // egress queue earlier in the run keep their requester tags.
  task automatic misfit_flits();
    localparam int GROUP = 2;
    bit [TAGS-1:0] read_tags = '0;
    bit [TAGS-1:0] write_tags = '0;

    for (int first = 0; first < PORTS; first += GROUP) begin
      mxs_request requests[$];
      int base[PORTS];
      string what = $sformatf("errors: misfit flits on ports %0d to %0d", first, first + GROUP - 1);

      // Clear the stale counters and hold every tag
      for (int p = first; p < first + GROUP; p++) begin
        configure(0, REG_COUNTER + 8 * p + COUNT_STALE, 0);
        base[p] = link[p].received;
        link[p].hold_requests = TAGS;
        link[p].misfits = 0;
        link[p].misfit_read_tags = '0;
        link[p].misfit_write_tags = '0;
      end
      for (int i = 0; i < TAGS; i++)
        for (int p = first; p < first + GROUP; p++)
          requests.push_back((i + p) % 2 ? write(i % LANES, p, i % CLASSES) : read(i % LANES, p, i % CLASSES));
      for (int p = first; p < first + GROUP; p++) wait_received(p, base[p] + TAGS, 600, what);

      // Answer each tag with three flits that it must drop
      note($sformatf("%s: every tag held, answers mixed with flits that do not fit", what));
      for (int p = first; p < first + GROUP; p++) link[p].release_misfits();
      wait_all_done(requests, 2000, what);
      wait_idle(2000, what);

      // Check the answers, the coverage and the stale counts
      foreach (requests[i])
        if (requests[i].timed_out || requests[i].up_seen != requests[i].up_count)
          fail($sformatf("%s: %s did not complete with its own response", what, requests[i].name()));
      for (int p = first; p < first + GROUP; p++) begin
        mxs_request stale_read;
        int counted;
        if ((link[p].misfit_read_tags | link[p].misfit_write_tags) != '1)
          fail($sformatf("%s: port %0d answered tags 0x%016h only", what, p,
                         link[p].misfit_read_tags | link[p].misfit_write_tags));
        read_tags |= link[p].misfit_read_tags;
        write_tags |= link[p].misfit_write_tags;
        stale_read = config_access(0, OP_CONFIG_READ, REG_COUNTER + 8 * p + COUNT_STALE, 0);
        wait_done(stale_read, 600, what);
        counted = int'(stale_read.seen_flit[0][95:64]);
        note($sformatf("%s: port %0d dropped %0d stale flits, %0d sent", what, p, counted, link[p].misfits));
        if (counted != link[p].misfits)
          fail($sformatf("%s: port %0d counted %0d stale flits, expected %0d", what, p, counted, link[p].misfits));
      end
    end

    // The switch picks the tag indexes, so only report which kinds each got
    note($sformatf("errors: misfit flits reached %0d tag indexes as reads and %0d as writes", $countones(read_tags),
                   $countones(write_tags)));
  endtask

  // Soft errors at every code position of both queues of every port. The
  // injection registers reach only code bits 0 and 1, so the models take
  // these errors as the words are written.
  task automatic soft_errors();
    localparam int SWEEP = 64;
    mxs_request requests[$];
    int planned = model.soft_errors_planned;
    int applied = mxs_soft_error_pkg::applied;
    string what = "errors: soft errors";

    note($sformatf("%s in %0d queued requests and %0d response flits of every port", what, SWEEP, SWEEP));
    for (int p = 0; p < PORTS; p++) begin
      model.egress_sweep[p] = SWEEP;
      model.egress_swept[p] = 0;
      model.reorder_sweep[p] = SWEEP;
      model.reorder_swept[p] = 0;
    end
    for (int i = 0; i < SWEEP; i++)
      for (int p = 0; p < PORTS; p++)
        requests.push_back(i % 2 ? write((i + p) % LANES, p, i % CLASSES) : read((i + p) % LANES, p, i % CLASSES));
    wait_all_done(requests, 3000, what);
    wait_idle(2000, what);

    // Check that every planned error was written, each into its own word
    for (int p = 0; p < PORTS; p++)
      if (model.egress_sweep[p] != 0 || model.reorder_sweep[p] != 0)
        fail($sformatf("%s: port %0d left %0d queued requests and %0d response flits unswept", what, p,
                       model.egress_sweep[p], model.reorder_sweep[p]));
    planned = model.soft_errors_planned - planned;
    applied = mxs_soft_error_pkg::applied - applied;
    note($sformatf("%s: %0d planned, %0d written into the models", what, planned, applied));
    if (applied != planned || mxs_soft_error_pkg::pending != 0)
      fail($sformatf("%s: %0d of %0d planned errors were never written, so a stored word differs from the layout of the specification",
                     what, planned - applied, planned));
    if (mxs_soft_error_pkg::collisions != 0)
      fail($sformatf("%s: %0d planned words were not unique", what, mxs_soft_error_pkg::collisions));
    mxs_soft_error_pkg::clear();
    for (int p = 0; p < PORTS; p++) check_counters(p, what);
  endtask

  // A dropped request must give back its queue credit, link credit and tag.
  // With the link holding its credits, the class fills the queue to the
  // credit limit only if the queue credit came back. A leaked credit leaves
  // the last head request waiting into an admission timeout.
  task automatic drop_and_recover(int port, int drop_class, string what);
    mxs_request dropped;
    int base;
    link[port].hold_credits = 1;
    dropped = queue_request(0, data_flit(port % 2 ? OP_WRITE : OP_READ, port, drop_class));
    wait_cycles(40);
    if (!dropped.no_response) fail($sformatf("%s: bench did not mark the request as dropped", what));
    base = link[port].received;
    link[port].hold_requests = TAGS;
    for (int i = 0; i < 2 * 16; i++) void'(read(i % LANES, port, drop_class));
    for (int c = 0; c < CLASSES; c++)
      if (c != drop_class)
        for (int i = 0; i < 16; i++) void'(read(i % LANES, port, c));
    wait_received(port, base + TAGS, 600, what);
    wait_cycles(model.admission_timeout + 40);
    if (link[port].received != base + TAGS)
      fail($sformatf("%s: port %0d sent %0d requests with its link credits held, expected %0d", what, port,
                     link[port].received - base, TAGS));
    note($sformatf("%s: after the drop port %0d used all %0d tags and all link credits", what, port, TAGS));
    link[port].hold_credits = 0;
    link[port].release_held();
    wait_idle(2000, what);
  endtask

  // Mass timeouts, late answers and quarantine release
  task automatic mass_timeouts(int first_port, int count, int timeout);
    mxs_request held[$];
    int restarts_before[PORTS];
    int base[PORTS];
    int timed_out = 0;
    int enables = 'hFF;
    string what = $sformatf("timeout: ports %0d to %0d", first_port, first_port + count - 1);

    note($sformatf("%s: every tag held, tag timeout %0d", what, timeout));
    configure(0, REG_TAG_TIMEOUT, timeout);
    for (int p = first_port; p < first_port + count; p++) begin
      link[p].hold_requests = TAGS;
      link[p].set_round_trip(4, 16);
    end
    scoreboard.quiet_timeouts = 1;

    // Space the requests out. Each tag is then for a few cycles the lowest
    // free one with no request waiting.
    for (int i = 0; i < TAGS; i++) begin
      for (int p = first_port; p < first_port + count; p++) held.push_back(mixed((i + p) % LANES, p));
      wait_cycles(4);
    end
    wait_all_done(held, 16 * timeout + 800, what);
    scoreboard.quiet_timeouts = 0;
    foreach (held[i])
      if (held[i].timed_out) timed_out++;
    note($sformatf("%s: %0d of %0d requests timed out", what, timed_out, held.size()));
    if (timed_out != held.size()) fail($sformatf("%s: %0d requests were not answered by a timeout", what,
                                                 held.size() - timed_out));
    configure(0, REG_TAG_TIMEOUT, 64);

    // Send requests while every tag waits in quarantine for its late flits.
    // They must stay in the queue, since a tag freed early lets one through.
    note($sformatf("%s: new requests while every tag is in quarantine", what));
    for (int p = first_port; p < first_port + count; p++) begin
      base[p] = link[p].received;
      void'(write(p % LANES, p, p % CLASSES));
      void'(read((p + 1) % LANES, p, (p + 1) % CLASSES));
    end
    wait_cycles(80);
    for (int p = first_port; p < first_port + count; p++)
      if (link[p].received != base[p])
        fail($sformatf("%s: port %0d passed %0d requests to its link with every tag in quarantine", what, p,
                       link[p].received - base[p]));

    note($sformatf("%s: late answers, some reads in part", what));
    for (int p = first_port; p < first_port + count; p++) link[p].release_late(60);
    wait_idle(1000, what);

    // Free or keep quarantined tags with error responses
    for (int p = first_port; p < first_port + count; p++) begin
      int freed = 0;
      int kept = 0;
      for (int index = 0; index < TAGS; index++)
        if (model.tag_state[p][index] == TAG_QUARANTINED) begin
          mxs_request owner = model.tag_owner[p][index];
          logic [7:0] tag = owner.switch_tag;
          if (random.chance(75)) begin
            freed++;
          end else begin
            tag[7:6] = tag[7:6] + 2'd1 + 2'(random.range(0, 2));
            kept++;
          end
          link[p].inject(header(OP_ERROR, owner.traffic_class, 0, 1'b1, 1'b0, tag, 0, 24'h0, 20'h0));
        end
      note($sformatf("%s: port %0d, %0d quarantined tags get an error response, %0d a stale one", what, p, freed,
                     kept));
    end
    wait_idle(1000, what);

    // Check that only quarantined tags stay out of use
    for (int p = first_port; p < first_port + count; p++) begin
      int quarantined = 0;
      int start = link[p].received;
      for (int index = 0; index < TAGS; index++)
        if (model.tag_state[p][index] == TAG_QUARANTINED) quarantined++;
      link[p].hold_requests = TAGS;
      for (int i = 0; i < TAGS; i++) void'(mixed(i % LANES, p));
      wait_received(p, start + TAGS - quarantined, 600, what);
      wait_cycles(60);
      if (link[p].received != start + TAGS - quarantined)
        fail($sformatf("%s: port %0d took %0d tags with %0d in quarantine", what, p, link[p].received - start,
                       quarantined));
      link[p].hold_requests = 0;
      link[p].release_held();
      wait_idle(1000, what);
    end

    note($sformatf("%s: a link restart frees the rest", what));
    for (int p = first_port; p < first_port + count; p++) begin
      restarts_before[p] = scoreboard.restarts[p];
      enables[p] = 1'b0;
    end
    configure(0, REG_PORT_ENABLE, enables);
    configure(0, REG_PORT_ENABLE, 'hFF);
    for (int p = first_port; p < first_port + count; p++) wait_restart(p, restarts_before[p]);
    for (int p = first_port; p < first_port + count; p++) begin
      fill_tags(p, what);
      check_counters(p, what);
    end
  endtask

  // Error responses on every tag, in quarantine and while waiting
  task automatic error_sweep(int first_port, int count);
    mxs_request held[$];
    int base[PORTS];
    string what = $sformatf("timeout: ports %0d to %0d", first_port, first_port + count - 1);

    note($sformatf("%s: every tag times out and is freed by an error response", what));
    configure(0, REG_TAG_TIMEOUT, 2);
    for (int p = first_port; p < first_port + count; p++) begin
      link[p].hold_requests = TAGS;
      link[p].set_round_trip(4, 16);
    end
    scoreboard.quiet_timeouts = 1;
    for (int i = 0; i < TAGS; i++)
      for (int p = first_port; p < first_port + count; p++) held.push_back(mixed((i + p) % LANES, p));
    wait_all_done(held, 16 * 2 + 800, what);
    scoreboard.quiet_timeouts = 0;
    configure(0, REG_TAG_TIMEOUT, 64);
    for (int p = first_port; p < first_port + count; p++) begin
      link[p].held.delete();
      for (int index = 0; index < TAGS; index++)
        if (model.tag_state[p][index] == TAG_QUARANTINED) begin
          mxs_request owner = model.tag_owner[p][index];
          link[p].inject(header(OP_ERROR, owner.traffic_class, 0, 1'b1, 1'b0, owner.switch_tag, 0, 24'h0, 20'h0));
        end
    end
    wait_idle(1000, what);
    for (int p = first_port; p < first_port + count; p++) fill_tags(p, what);

    note($sformatf("%s: every tag answered with an error response", what));
    for (int p = first_port; p < first_port + count; p++) begin
      base[p] = link[p].received;
      link[p].hold_requests = TAGS;
    end
    for (int i = 0; i < TAGS; i++)
      for (int p = first_port; p < first_port + count; p++) void'(mixed((i + p) % LANES, p));
    for (int p = first_port; p < first_port + count; p++) wait_received(p, base[p] + TAGS, 600, what);
    for (int p = first_port; p < first_port + count; p++) link[p].release_held(1);
    wait_idle(1000, what);
    for (int p = first_port; p < first_port + count; p++) fill_tags(p, what);
  endtask

  // Stale flits for every free tag
  task automatic stale_storm(string what);
    wait_idle(2000, what);
    note($sformatf("%s: two stale flits for every free tag", what));
    for (int p = 0; p < PORTS; p++)
      for (int index = 0; index < TAGS; index++)
        if (model.generation_known[p][index] &&
            (model.tag_state[p][index] == TAG_FREE || model.tag_state[p][index] == TAG_COMPLETE)) begin
          logic [7:0] tag = index;
          tag[7:6] = model.tag_generation[p][index] + (model.tag_state[p][index] == TAG_COMPLETE ? 1 : 0);
          link[p].inject(header(OP_ERROR, random.range(0, CLASSES - 1), 0, 1'b1, 1'b0, tag, 0, 24'h0, 20'h0));
          link[p].inject(header(random.chance(50) ? OP_READ_RESPONSE : OP_WRITE_RESPONSE, random.range(0, CLASSES - 1),
                                random.range(0, 1), 1'b1, 1'b0, tag, 0, 24'h0, 20'h0));
        end
    wait_idle(1000, what);
    for (int p = 0; p < PORTS; p++) check_counters(p, what);
  endtask

  // Late answers while the timeout answers wait
  task automatic late_while_held(int first, int second);
    int ports[2] = '{first, second};
    mxs_request held[$];
    int base[2];
    int restarts_before[2];
    int enables = 'hFF;
    int waiting = 0;
    string what = $sformatf("timeout: ports %0d and %0d, late answers before the timeout answers leave", first,
                            second);

    note(what);
    configure(0, REG_TAG_TIMEOUT, 12);
    foreach (ports[k]) begin
      base[k] = link[ports[k]].received;
      link[ports[k]].set_round_trip(8, 8);
      link[ports[k]].hold_requests = TAGS;
    end
    for (int i = 0; i < TAGS; i++)
      foreach (ports[k]) held.push_back(mixed(k, ports[k]));
    foreach (ports[k]) wait_received(ports[k], base[k] + TAGS, 400, what);

    // Answer tags 0 to 15 now. New requests get these lower indexes later.
    foreach (ports[k])
      for (int index = 0; index < 16; index++)
        if (!link[ports[k]].release_index(index))
          fail($sformatf("%s: port %0d has no request held with tag index %0d", what, ports[k], index));
    wait_idle_port(first, 200, what);
    wait_idle_port(second, 200, what);

    // Hold the uplink and fill each skid buffer
    scoreboard.uplink_held = 1;
    fabric.hold_returns = 1;
    for (int p = 0; p < PORTS; p++)
      if (p != first && p != second)
        for (int i = 0; i < 8; i++) void'(read(i % LANES, p, random.range(0, CLASSES - 1)));
    wait_cycles(40);
    foreach (ports[k]) begin
      link[ports[k]].error_requests = 16;
      for (int i = 0; i < 16; i++) void'(read(k, ports[k], random.range(0, CLASSES - 1)));
    end
    wait_cycles(16 * 12 + 32 + 40);
    foreach (held[i])
      if (!held[i].done) waiting++;
    note($sformatf("%s: %0d of %0d timeout answers still inside the switch", what, waiting, 2 * (TAGS - 16)));

    foreach (ports[k]) begin
      link[ports[k]].error_percent = 40;
      link[ports[k]].release_late(50);
      link[ports[k]].error_percent = 0;
    end
    foreach (ports[k]) wait_link_sent(ports[k], 200, what);
    wait_cycles(20);

    // Reuse the freed tags for younger requests
    for (int i = 0; i < 24; i++)
      foreach (ports[k]) void'(mixed(k, ports[k]));
    wait_cycles(120);
    foreach (ports[k]) begin
      int p = ports[k];
      mxs_request strict[$];
      for (int index = 0; index < TAGS; index++)
        if (model.tag_state[p][index] == TAG_ACTIVE ||
            (model.tag_state[p][index] == TAG_COMPLETE && model.tag_owner[p][index].up_seen == 0)) begin
          mxs_request owner = model.tag_owner[p][index];
          int position = strict.size();
          while (position > 0 && strict[position - 1].allocation > owner.allocation) position--;
          strict.insert(position, owner);
        end
      scoreboard.strict_order[p] = strict;
      scoreboard.strict_checked[p] = 0;
      note($sformatf("%s: port %0d has %0d timeout answers and responses waiting", what, p, strict.size()));
    end

    // Restart while the answers wait
    foreach (ports[k]) begin
      restarts_before[k] = scoreboard.restarts[ports[k]];
      enables[ports[k]] = 1'b0;
    end
    void'(config_access(0, OP_CONFIG_WRITE, REG_PORT_ENABLE, enables));
    void'(config_access(0, OP_CONFIG_WRITE, REG_PORT_ENABLE, 'hFF));
    wait_cycles(100);
    foreach (ports[k])
      if (scoreboard.restart_fall_cycle[ports[k]] >= 0 || scoreboard.restarts[ports[k]] != restarts_before[k])
        fail($sformatf("%s: dn_ready of port %0d fell while its timeout answers waited", what, ports[k]));
    fabric.hold_returns = 0;
    wait_all_done(held, 1000, what);
    foreach (ports[k]) wait_restart(ports[k], restarts_before[k]);
    wait_idle(1000, what);
    scoreboard.uplink_held = 0;
    configure(0, REG_TAG_TIMEOUT, 64);

    foreach (ports[k]) begin
      int p = ports[k];
      note($sformatf("%s: port %0d sent %0d answers upward in allocation order", what, p,
                     scoreboard.strict_checked[p]));
      if (scoreboard.strict_order[p].size() != 0)
        fail($sformatf("%s: %0d answers of port %0d still unchecked", what, scoreboard.strict_order[p].size(), p));
      scoreboard.strict_order[p].delete();
      fill_tags(p, what);
      check_counters(p, what);
    end
  endtask

  // Tag timeouts, error responses and a link restart
  task automatic run_timeout();
    mxs_request late;
    mxs_request request;
    mxs_request old;
    mxs_request during;
    int index;
    int reused = 0;
    int busiest = 0;
    int restarts_before;
    int uses[TAGS];

    // Use 63 to set every timeout counter bit below 64
    mass_timeouts(0, 3, 63);
    mass_timeouts(3, 3, 63);
    mass_timeouts(6, 2, 63);
    for (int p = 0; p < PORTS; p += 2) late_while_held(p, p + 1);
    error_sweep(0, 3);
    error_sweep(3, 3);
    error_sweep(6, 2);
    stale_storm("timeout");

    note("timeout: port 2, a read whose answer comes after 300 more reads");
    configure(0, REG_TAG_TIMEOUT, 4);
    link[2].hold_requests = 1;
    late = read(0, 2, 1);
    wait_done(late, 400, "timeout");
    if (!late.timed_out) fail("timeout: the held read was not answered by a tag timeout");
    index = int'(late.switch_tag[5:0]);
    note($sformatf("timeout: tag 0x%02h (index %0d) quarantined", late.switch_tag, index));
    for (int i = 0; i < TAGS; i++) uses[i] = model.index_uses[2][i];

    // Few reads in flight, so that no complete response waits long for the uplink
    link[2].set_round_trip(8, 8);
    fabric.max_open = 12;
    for (int i = 0; i < 300; i++) void'(read(i % LANES, 2, random.range(0, CLASSES - 1)));
    wait_idle(3000, "timeout");
    fabric.max_open = REQUESTER_TAGS;
    for (int i = 0; i < TAGS; i++) begin
      int count = model.index_uses[2][i] - uses[i];
      if (count >= 4) reused++;
      if (count > busiest) busiest = count;
    end
    note($sformatf("timeout: %0d indexes were used four times or more, the busiest %0d times, index %0d %0d times",
                   reused, busiest, index, model.index_uses[2][index] - uses[index]));

    link[2].release_held();
    wait_cycles(40);
    check_counters(2, "timeout: late answer dropped");
    configure(0, REG_TAG_TIMEOUT, 64);
    fill_tags(2, "timeout: quarantine over");

    note("timeout: port 4, error responses");
    configure(0, REG_TAG_TIMEOUT, 4);
    link[4].error_requests = 1;
    request = read(1, 4, 0);
    wait_done(request, 400, "timeout");
    link[4].error_requests = 1;
    link[4].error_after_first = 1;
    request = read(1, 4, 3);
    wait_done(request, 400, "timeout");
    link[4].error_after_first = 0;
    wait_cycles(16 * 4 + 32 + TIMEOUT_UPLINK_SLACK);
    check_counters(4, "timeout: error responses");
    configure(0, REG_TAG_TIMEOUT, 64);
    fill_tags(4, "timeout: error responses freed their tags");

    note("timeout: port 5, an old answer after a link restart");
    configure(0, REG_TAG_TIMEOUT, 4);
    link[5].hold_requests = 1;
    link[5].keep_held = 1;
    old = read(0, 5, 2);
    wait_done(old, 400, "timeout");
    note($sformatf("timeout: tag 0x%02h of port 5 quarantined", old.switch_tag));
    configure(0, REG_PORT_ENABLE, 'hDF);
    request = read(0, 5, 0);
    wait_done(request, 200, "timeout: disabled port");

    restarts_before = scoreboard.restarts[5];
    configure(0, REG_PORT_ENABLE, 'hFF);
    begin
      int start = cycle;
      while (scoreboard.restart_fall_cycle[5] < 0 && scoreboard.restarts[5] == restarts_before &&
             cycle - start < 400) @(posedge clk);
    end
    if (scoreboard.restart_fall_cycle[5] >= 0) begin
      wait_cycles(4);
      during = read(1, 5, 1);
    end
    wait_restart(5, restarts_before);
    if (during == null) fail("timeout: no request was sent during the link restart");
    else wait_done(during, 200, "timeout: request during the link restart");
    link[5].keep_held = 0;
    configure(0, REG_TAG_TIMEOUT, 64);

    // Fill every tag, then let the old answer in ahead of the new ones
    begin
      int base = link[5].received;
      link[5].hold_requests = TAGS;
      for (int i = 0; i < TAGS; i++) void'(read(i % LANES, 5, i % CLASSES));
      wait_received(5, base + TAGS, 600, "timeout: after the restart");
    end
    note($sformatf("timeout: index %0d of port 5 now has generation %0d, the old answer carries %0d",
                   int'(old.switch_tag[5:0]), model.tag_generation[5][int'(old.switch_tag[5:0])],
                   int'(old.switch_tag[7:6])));
    link[5].release_held();
    wait_idle(2000, "timeout: after the restart");
    check_counters(5, "timeout: old answer after the restart");

    // A complete response that waits for uplink credits is no longer
    // waiting for the link, so its tag must not time out.
    note("timeout: port 6, complete responses held back by the uplink for 200 cycles");
    configure(0, REG_TAG_TIMEOUT, 4);
    link[6].set_round_trip(8, 8);
    fabric.hold_returns = 1;
    for (int i = 0; i < 40; i++) void'(read(i % LANES, 6, i % CLASSES));
    wait_cycles(200);
    fabric.hold_returns = 0;
    wait_idle(2000, "timeout: held back by the uplink");
    configure(0, REG_TAG_TIMEOUT, 64);
    check_counters(6, "timeout: held back by the uplink");
  endtask

  // A link that stops returning credits
  task automatic run_stall();
    mxs_request write_request;
    mxs_request stalled[$];
    int admitted = 0;
    int refused = 0;
    int waited;
    int base = link[6].received;
    int restarts_before;

    configure(0, REG_ADMISSION_TIMEOUT, 64);
    note("stall: port 6 link holds its credits, both lanes fill its queue");
    link[6].hold_credits = 1;
    for (int i = 0; i < 40; i++) begin
      mxs_request request = read(i % LANES, 6, 0);
      request.allowed_refusals = i % LANES == 0 ? (1 << CODE_ADMISSION) | (1 << CODE_NOT_READY) : 1 << CODE_ADMISSION;
      stalled.push_back(request);
    end
    wait_received(6, base + 16, 400, "stall");
    wait_cycles(40);

    // Both lanes now wait at their heads, and the write that disables
    // port 6 queues on lane 1 behind three more requests for it.
    note("stall: the write disabling port 6 waits behind blocked requests");
    for (int i = 0; i < 3; i++) begin
      mxs_request request = read(0, 6, 0);
      request.allowed_refusals = (1 << CODE_ADMISSION) | (1 << CODE_NOT_READY);
      stalled.push_back(request);
      request = read(1, 6, 0);
      request.allowed_refusals = 1 << CODE_ADMISSION;
      stalled.push_back(request);
    end
    void'(read(0, 1, 0));
    void'(read(0, 1, 1));
    write_request = config_access(1, OP_CONFIG_WRITE, REG_PORT_ENABLE, 'hBF);
    for (int i = 0; i < 4; i++) void'(read(1, 6, 0));

    wait_done(write_request, 12 * (64 + 4) + 100, "stall: disabling write");
    waited = write_request.up_cycle[0] - write_request.sent_cycle;
    note($sformatf("stall: the write disabling port 6 was answered %0d cycles after it was sent", waited));
    if (waited < 2 * 64)
      fail($sformatf("stall: the write passed three blocked requests of its lane in %0d cycles", waited));

    // Wait until every request beyond the 32 that fit has been refused
    begin
      int start = cycle;
      while (cycle - start < 3000) begin
        refused = 0;
        foreach (stalled[i])
          if (stalled[i].refused_late) refused++;
        if (refused >= stalled.size() - 32) break;
        @(posedge clk);
      end
    end
    foreach (stalled[i])
      if (stalled[i].seen_downstream) admitted++;
    note($sformatf("stall: %0d requests on the link, %0d refused, %0d waiting in the queue", admitted, refused,
                   stalled.size() - admitted - refused));
    if (refused != stalled.size() - 32)
      fail($sformatf("stall: %0d of %0d requests refused, expected %0d", refused, stalled.size(),
                     stalled.size() - 32));
    if (admitted != 16)
      fail($sformatf("stall: %0d requests reached the link with 16 link credits", admitted));
    note($sformatf("stall: %0d admission timeouts came right after the one ahead in their lane",
                   scoreboard.admission_spacings));
    if (scoreboard.admission_spacings == 0) fail("stall: no two admission timeouts followed each other in a lane");

    note("stall: link credits return");
    link[6].hold_credits = 0;
    wait_idle(3000, "stall");
    admitted = 0;
    foreach (stalled[i])
      if (stalled[i].seen_downstream) admitted++;
    if (admitted != 32)
      fail($sformatf("stall: %0d requests admitted for port 6, expected 16 on the link and 16 in the queue",
                     admitted));
    check_register(0, REG_REFUSED);

    note("stall: a credit limit of 0 or 65 is refused");
    configure(0, REG_CREDIT_LIMIT, 0);
    configure(0, REG_CREDIT_LIMIT, 65);
    check_register(0, REG_CREDIT_LIMIT);

    restarts_before = scoreboard.restarts[6];
    configure(0, REG_PORT_ENABLE, 'hFF);
    wait_restart(6, restarts_before);
    begin
      mxs_request request = read(0, 6, 0);
      wait_done(request, 400, "stall: port 6 enabled again");
    end

    note("stall: a credit limit of 2 on every port and class");
    for (int c = 0; c < CLASSES; c++) configure(0, REG_CREDIT_LIMIT + c, 2);
    configure(0, REG_ADMISSION_TIMEOUT, 24);
    for (int p = 0; p < PORTS; p++) limit_by_class(p);
    for (int c = 0; c < CLASSES; c++) configure(0, REG_CREDIT_LIMIT + c, 16);

    note("stall: the egress queue full on every port, classes interleaved");
    for (int p = 0; p < PORTS; p++) full_queue(p);

    note("stall: the longest admission timeout");
    configure(0, REG_ADMISSION_TIMEOUT, 1023);
    configure(0, REG_CREDIT_LIMIT + 1, 1);
    link[2].hold_credits = 1;
    begin
      mxs_request last;
      int waited;
      for (int i = 0; i < 17; i++) void'(read(0, 2, 1));
      wait_received(2, link[2].received + 16, 400, "stall: the longest admission timeout");
      wait_cycles(20);
      last = read(0, 2, 1);
      last.allowed_refusals = 1 << CODE_ADMISSION;
      wait_done(last, 1200, "stall: the longest admission timeout");
      waited = last.up_cycle[0] - last.sent_cycle;
      note($sformatf("stall: refused %0d cycles after it was sent, admission timeout 1023", waited));
      if (!last.refused_late || waited > 1023 + 4 + 20)
        fail($sformatf("stall: the request was not refused in time with an admission timeout of 1023"));
    end
    link[2].hold_credits = 0;
    wait_idle(1000, "stall: the longest admission timeout");
    configure(0, REG_CREDIT_LIMIT + 1, 16);
    configure(0, REG_ADMISSION_TIMEOUT, 256);
  endtask

  // Admission at a credit limit of 2, per class
  task automatic limit_by_class(int port);
    mxs_request requests[$];
    mxs_request extras[CLASSES];
    int lane = port % LANES;
    int refused = 0;
    string what = $sformatf("stall: port %0d at a credit limit of 2", port);

    link[port].set_round_trip(4, 8);
    link[port].hold_credits = 1;
    for (int c = 0; c < CLASSES; c++) begin
      for (int i = 0; i < 18; i++) requests.push_back(read(lane, port, c));
      extras[c] = read(lane, port, c);
      extras[c].allowed_refusals = 1 << CODE_ADMISSION;
    end
    begin
      int start = cycle;
      while (!extras[CLASSES - 1].refused_late && !extras[CLASSES - 1].seen_downstream && cycle - start < 600)
        @(posedge clk);
    end
    wait_cycles(20);
    foreach (extras[c])
      if (extras[c].refused_late) refused++;
      else fail($sformatf("%s: request %0d of class %0d was not refused", what, 19, c));
    link[port].hold_credits = 0;
    wait_idle(1000, what);
    foreach (requests[i])
      if (!requests[i].seen_downstream)
        fail($sformatf("%s: %s did not reach the link", what, requests[i].name()));
    note($sformatf("%s: 18 requests of each class admitted, %0d of 4 refused", what, refused));
  endtask

  // Full egress queue, credits returned a few at a time
  task automatic full_queue(int port);
    int classes[$];
    int base = link[port].received;
    int extra_class;
    mxs_request extra;
    string what = $sformatf("stall: port %0d with a full egress queue", port);

    configure(1, REG_ADMISSION_TIMEOUT, 24);
    link[port].set_round_trip(4, 8);
    link[port].hold_credits = 1;
    for (int c = 0; c < CLASSES; c++)
      for (int i = 0; i < 32; i++) classes.push_back(c);
    shuffle(classes);
    foreach (classes[i]) void'(read(i % LANES, port, classes[i]));
    wait_received(port, base + TAGS, 600, what);
    wait_cycles(60);

    // Raise the class limit so that only the full queue refuses
    extra_class = random.range(0, CLASSES - 1);
    configure(1, REG_CREDIT_LIMIT + extra_class, 20);
    extra = read(0, port, extra_class);
    extra.allowed_refusals = 1 << CODE_ADMISSION;
    begin
      int start = cycle;
      while (!extra.refused_late && !extra.seen_downstream && cycle - start < 200) @(posedge clk);
    end
    if (!extra.refused_late) fail($sformatf("%s: a 65th request was not refused", what));
    configure(1, REG_CREDIT_LIMIT + extra_class, 16);
    configure(1, REG_ADMISSION_TIMEOUT, 256);

    note($sformatf("%s: credits come back a few at a time", what));
    link[port].trickle_percent = 15;
    for (int i = 0; i < 48; i++) begin
      void'(mixed(i % LANES, port));
      wait_cycles(2);
    end
    wait_cycles(100);
    link[port].trickle_percent = 0;
    link[port].hold_credits = 0;
    wait_idle(1000, what);
  endtask

  // Link restart with queued requests and a late link
  task automatic restart_port(int port);
    mxs_request queued[$];
    mxs_request request;
    int base = link[port].received;
    int restarts_before = scoreboard.restarts[port];
    int enables = 'hFF;
    int discarded = 0;
    string what = $sformatf("refused: restart of port %0d", port);

    note($sformatf("%s: 16 requests on the link, 4 queued behind held credits, 2 more held by the link", what));
    link[port].set_round_trip(4, 12);
    link[port].hold_credits = 1;
    for (int i = 0; i < 20; i++) queued.push_back(read(i % LANES, port, port % CLASSES));
    wait_received(port, base + 16, 400, what);
    link[port].hold_requests = 2;
    for (int i = 0; i < 2; i++) queued.push_back(read(i, port, (port + 3) % CLASSES));
    wait_received(port, base + 18, 400, what);
    wait_cycles(30);

    enables[port] = 1'b0;
    configure(0, REG_PORT_ENABLE, enables);
    request = read(1, port, (port + 1) % CLASSES);
    wait_done(request, 200, what);

    link[port].late_fall_cycles = 3 + port % 5;
    link[port].strays = 1 + port % 3;
    link[port].strays_sent = 0;
    configure(0, REG_PORT_ENABLE, 'hFF);
    wait_cycles(60);
    if (scoreboard.restart_fall_cycle[port] >= 0 || scoreboard.restarts[port] != restarts_before)
      fail($sformatf("%s: dn_ready fell while two reads were still on the link", what));
    link[port].release_held();
    begin
      int start = cycle;
      while (scoreboard.restart_fall_cycle[port] < 0 && scoreboard.restarts[port] == restarts_before &&
             cycle - start < 400) @(posedge clk);
    end
    request = read(0, port, (port + 2) % CLASSES);
    wait_restart(port, restarts_before);
    wait_done(request, 200, what);
    if (request.outcome != OUTCOME_REFUSED)
      fail($sformatf("%s: the bench sent its probe after the restart ended", what));

    foreach (queued[i])
      if (queued[i].discarded) discarded++;
    note($sformatf("%s: %0d queued requests discarded, %0d stray flits sent while dn_ready was low", what, discarded,
                   link[port].strays_sent));
    if (discarded != 4) fail($sformatf("%s: %0d queued requests discarded, expected 4", what, discarded));
    if (link[port].strays_sent != 1 + port % 3)
      fail($sformatf("%s: the link sent %0d stray flits, expected %0d", what, link[port].strays_sent,
                     1 + port % 3));
    link[port].late_fall_cycles = 0;

    // With the link credits still held, one class takes its 16 fresh link
    // credits and then exactly credit_limit places in the switch.
    begin
      mxs_request admitted[$];
      mxs_request extras[2];
      int traffic_class = (port + 1) % CLASSES;
      int base_received = link[port].received;
      note($sformatf("%s: 34 reads of class %0d with link credits held", what, traffic_class));
      configure(0, REG_ADMISSION_TIMEOUT, 24);
      for (int i = 0; i < 32; i++) admitted.push_back(read(0, port, traffic_class));
      foreach (extras[i]) begin
        extras[i] = read(0, port, traffic_class);
        extras[i].allowed_refusals = 1 << CODE_ADMISSION;
      end
      wait_done(extras[1], 600, what);
      wait_cycles(20);
      if (link[port].received - base_received != 16)
        fail($sformatf("%s: %0d reads on 16 fresh link credits", what, link[port].received - base_received));
      foreach (extras[i])
        if (!extras[i].refused_late) fail($sformatf("%s: %s admitted beyond the credit limit", what, extras[i].name()));
      link[port].hold_credits = 0;
      wait_idle(1000, what);
      foreach (admitted[i])
        if (!admitted[i].seen_downstream) fail($sformatf("%s: %s did not reach the link", what, admitted[i].name()));
      configure(0, REG_ADMISSION_TIMEOUT, 256);
    end

    note($sformatf("%s: traffic on every class after the restart", what));
    for (int i = 0; i < 24; i++) queued.push_back(mixed(i % LANES, port));
    wait_idle(1000, what);
    check_counters(port, what);
  endtask

  // Refused requests beside port responses
  task automatic run_refused();
    int restarts_before;
    configure(0, REG_PORT_ENABLE, 'hEF);
    for (int p = 0; p < 4; p++) link[p].set_round_trip(16, 16);
    scoreboard.starvation_check = 1;

    note("refused: port 4 disabled, refusals on both lanes beside reads of ports 0 to 3");
    for (int i = 0; i < 90; i++)
      for (int lane = 0; lane < LANES; lane++) begin
        void'(read(lane, (2 * i + lane) % 4, random.range(0, CLASSES - 1)));
        void'(read(lane, 4, random.range(0, CLASSES - 1)));
        void'(write(lane, 4, random.range(0, CLASSES - 1)));
      end
    scoreboard.start_window();
    wait_idle(3000, "refused");
    scoreboard.stop_window();
    note($sformatf("refused: in %0d cycles the uplink carried %0d port flits and %0d refusals",
                   scoreboard.measure_cycles, scoreboard.up_flits - scoreboard.own_up_flits,
                   scoreboard.own_up_flits));
    if (scoreboard.own_up_flits != 360)
      fail($sformatf("refused: %0d refusals seen, 360 expected", scoreboard.own_up_flits));
    scoreboard.starvation_check = 0;
    check_register(0, REG_REFUSED);

    restarts_before = scoreboard.restarts[4];
    configure(0, REG_PORT_ENABLE, 'hFF);
    wait_restart(4, restarts_before);
    begin
      mxs_request request = read(1, 4, 0);
      wait_done(request, 400, "refused: port 4 enabled again");
    end

    // Four ports press on the uplink at once. Port 0 with weight 15 should
    // clear its backlog well before ports of weight 1 clear theirs, where
    // equal service would finish all four together.
    note("refused: port 0 at weight 15 against ports 1 to 3 at weight 1");
    configure(0, REG_PORT_WEIGHT, 15);
    begin
      int start = cycle;
      int heavy;
      int light = -1;
      for (int i = 0; i < 60; i++)
        for (int p = 0; p < 4; p++) void'(read((i + p) % LANES, p, random.range(0, CLASSES - 1)));
      wait_idle(3000, "refused: weights");
      heavy = scoreboard.last_port_flit[0] - start;
      for (int p = 1; p < 4; p++)
        if (light < 0 || scoreboard.last_port_flit[p] - start < light) light = scoreboard.last_port_flit[p] - start;
      note($sformatf("refused: port 0 done after %0d cycles, the first of ports 1 to 3 after %0d", heavy, light));
      if (4 * heavy > 3 * light)
        fail($sformatf("refused: port 0 at weight 15 took %0d cycles against %0d for a port at weight 1", heavy,
                       light));
    end
    configure(0, REG_PORT_WEIGHT, 1);

    for (int p = 0; p < PORTS; p++) restart_port(p);
  endtask

  // Allocation orders of the age tests
  int age_permutation[PORTS][$];

  // Age order with every tag of two ports complete
  task automatic age_order(int first, int second, bit reverse);
    int ports[2] = '{first, second};
    int base[2];
    int restarts_before[2];
    int enables = 'hFF;
    mxs_request strict[2][$];
    string what = $sformatf("ordering: age order on ports %0d and %0d", first, second);

    note($sformatf("%s: every tag held", what));
    foreach (ports[k]) begin
      int p = ports[k];
      base[k] = link[p].received;
      link[p].set_round_trip(4, 4);
      link[p].reverse_percent = 0;
      link[p].hold_requests = 1 << 20;
    end
    for (int i = 0; i < TAGS; i++)
      foreach (ports[k]) void'(mixed(k, ports[k]));
    foreach (ports[k]) wait_received(ports[k], base[k] + TAGS, 600, what);

    // Stale error responses for every waiting tag
    foreach (ports[k])
      for (int index = 0; index < TAGS; index++)
        if (model.tag_state[ports[k]][index] == TAG_ACTIVE) begin
          logic [7:0] tag = model.tag_owner[ports[k]][index].switch_tag;
          tag[7:6] = tag[7:6] + 2'd1 + 2'(random.range(0, 2));
          link[ports[k]].inject(header(OP_ERROR, random.range(0, CLASSES - 1), 0, 1'b1, 1'b0, tag, 0, 24'h0, 20'h0));
        end
    foreach (ports[k]) wait_link_sent(ports[k], 200, what);

    // Answer the tags one at a time in the chosen order. Each freed tag
    // goes straight to a new request.
    if (reverse) note($sformatf("%s: tags answered and taken again in the reverse order", what));
    else note($sformatf("%s: tags answered and taken again in a random order", what));
    foreach (ports[k])
      if (!reverse || age_permutation[ports[k]].size() != TAGS) begin
        int order[$];
        for (int index = 0; index < TAGS; index++) order.push_back(index);
        shuffle(order);
        age_permutation[ports[k]] = order;
      end
    for (int i = 0; i < TAGS; i++) begin
      foreach (ports[k]) begin
        int index = age_permutation[ports[k]][reverse ? TAGS - 1 - i : i];
        void'(mixed(k, ports[k]));
        if (!link[ports[k]].release_index(index))
          fail($sformatf("%s: port %0d has no request held with tag index %0d", what, ports[k], index));
      end
      wait_cycles(3);
    end
    foreach (ports[k]) wait_received(ports[k], base[k] + 2 * TAGS, 600, what);

    // Hold the uplink and fill each skid buffer with one-flit error
    // responses. A read would leave one entry free for a younger write.
    note($sformatf("%s: uplink held", what));
    fabric.hold_returns = 1;
    for (int p = 0; p < PORTS; p++)
      if (p != first && p != second)
        for (int i = 0; i < 8; i++) void'(read(i % LANES, p, random.range(0, CLASSES - 1)));
    wait_cycles(100);
    foreach (ports[k]) begin
      link[ports[k]].error_percent = 10;
      link[ports[k]].duplicate_percent = 10;
      link[ports[k]].mismatch_percent = 10;
      link[ports[k]].flit_gap = 6;
      link[ports[k]].reverse_percent = 50;
      for (int i = 0; i < 20; i++) link[ports[k]].release_one(1);
    end
    foreach (ports[k]) wait_link_sent(ports[k], 400, what);
    wait_cycles(40);

    // Answer the rest, then reuse the freed tags
    foreach (ports[k]) begin
      link[ports[k]].set_round_trip(2, 80);
      while (link[ports[k]].held.size() > 0) link[ports[k]].release_one();
    end
    foreach (ports[k]) wait_link_sent(ports[k], 400, what);
    wait_cycles(20);
    for (int i = 0; i < 24; i++)
      foreach (ports[k]) void'(mixed(k, ports[k]));
    wait_cycles(80);

    // Stale flits for the complete tags
    foreach (ports[k]) begin
      int p = ports[k];
      for (int index = 0; index < TAGS; index++)
        if (model.tag_state[p][index] == TAG_ACTIVE ||
            (model.tag_state[p][index] == TAG_COMPLETE && model.tag_owner[p][index].up_seen == 0)) begin
          mxs_request owner = model.tag_owner[p][index];
          int position = strict[k].size();
          while (position > 0 && strict[k][position - 1].allocation > owner.allocation) position--;
          strict[k].insert(position, owner);
          if (model.tag_state[p][index] == TAG_COMPLETE)
            link[p].inject(header(random.chance(50) ? OP_ERROR : owner.response_opcode, owner.traffic_class, 0, 1'b1,
                                  1'b0, owner.switch_tag, 0, 24'h0, 20'h0));
        end
      scoreboard.strict_order[p] = strict[k];
      scoreboard.strict_checked[p] = 0;
      note($sformatf("%s: port %0d has %0d tags complete while it cannot select", what, p, strict[k].size()));
      link[p].release_held();
      link[p].hold_requests = 0;
    end
    foreach (ports[k]) wait_link_sent(ports[k], 400, what);
    wait_cycles(20);

    // Restart both ports while every response waits
    note($sformatf("%s: link restart while every response waits for the uplink", what));
    foreach (ports[k]) begin
      restarts_before[k] = scoreboard.restarts[ports[k]];
      enables[ports[k]] = 1'b0;
    end
    void'(config_access(0, OP_CONFIG_WRITE, REG_PORT_ENABLE, enables));
    void'(config_access(0, OP_CONFIG_WRITE, REG_PORT_ENABLE, 'hFF));
    wait_cycles(100);
    foreach (ports[k])
      if (scoreboard.restart_fall_cycle[ports[k]] >= 0 || scoreboard.restarts[ports[k]] != restarts_before[k])
        fail($sformatf("%s: dn_ready of port %0d fell while its responses waited for the uplink", what, ports[k]));
    fabric.hold_returns = 0;
    foreach (ports[k]) wait_restart(ports[k], restarts_before[k]);
    wait_idle(2000, what);

    foreach (ports[k]) begin
      int p = ports[k];
      note($sformatf("%s: port %0d sent %0d responses upward in allocation order", what, p,
                     scoreboard.strict_checked[p]));
      if (scoreboard.strict_checked[p] != strict[k].size() || scoreboard.strict_order[p].size() != 0)
        fail($sformatf("%s: %0d of %0d responses of port %0d checked in order", what, scoreboard.strict_checked[p],
                       strict[k].size(), p));
      scoreboard.strict_order[p].delete();
      link[p].error_percent = 0;
      link[p].duplicate_percent = 0;
      link[p].mismatch_percent = 0;
      link[p].flit_gap = 0;
      link[p].reverse_percent = 0;
      link[p].set_round_trip(8, 8);
    end
  endtask

  // Wait for the answers of one port
  task automatic wait_idle_port(int port, int limit, string what);
    int start = cycle;
    while ((link[port].schedule_flit.size() != 0 || model.waiting_upward[port].size() != 0) && cycle - start < limit)
      @(posedge clk);
    if (link[port].schedule_flit.size() != 0 || model.waiting_upward[port].size() != 0)
      fail($sformatf("%s: port %0d still has answers open", what, port));
  endtask

  task automatic wait_link_sent(int port, int limit, string what);
    int start = cycle;
    while (link[port].schedule_flit.size() != 0 && cycle - start < limit) @(posedge clk);
    if (link[port].schedule_flit.size() != 0) fail($sformatf("%s: link %0d still has %0d flits to send", what, port,
                                                             link[port].schedule_flit.size()));
  endtask

  // Ordering after stalls, on both lanes and among configuration accesses
  task automatic run_ordering();
    note("ordering: port 3 class 1 behind a link credit stall");
    link[3].hold_credits = 1;
    for (int i = 0; i < 40; i++) void'(read(0, 3, 1));
    wait_cycles(150);
    link[3].hold_credits = 0;
    wait_idle(2000, "ordering");

    note("ordering: port 3 with credits returned late and unevenly");
    link[3].return_delay_low = 1;
    link[3].return_delay_high = 12;
    link[3].set_round_trip(4, 40);
    for (int i = 0; i < 60; i++) begin
      void'(read(0, 3, 1));
      if (i % 2 == 0) void'(write(1, 3, 2));
    end
    wait_idle(2000, "ordering");
    link[3].return_delay_low = 1;
    link[3].return_delay_high = 2;

    note("ordering: both lanes on port 5, one class");
    link[5].set_round_trip(4, 30);
    scoreboard.alternation_port = 5;
    scoreboard.alternation_class = 2;
    scoreboard.alternation_check = 1;
    for (int i = 0; i < 60; i++) begin
      void'(read(0, 5, 2));
      void'(write(1, 5, 2));
    end
    wait_idle(2000, "ordering");
    scoreboard.alternation_check = 0;
    note($sformatf("ordering: longest run of one lane on port 5 was %0d", scoreboard.alternation_longest));

    note("ordering: configuration accesses in traffic, read flits in either order");
    for (int p = 0; p < PORTS; p++) begin
      link[p].set_round_trip(8, 40);
      link[p].reverse_percent = 50;
    end
    for (int round = 0; round < 30; round++) begin
      int port_low = random.range(0, 3);
      int port_high = random.range(4, 7);
      keep_busy(20, 70, '1, 3);
      void'(config_access(0, OP_CONFIG_WRITE, REG_PORT_WEIGHT + port_low, random.range(1, 15)));
      void'(config_access(0, OP_CONFIG_READ, REG_PORT_WEIGHT + port_low, 0));
      void'(config_access(0, OP_CONFIG_READ, REG_CREDIT_LIMIT + random.range(0, 3), 0));
      void'(config_access(1, OP_CONFIG_WRITE, REG_PORT_WEIGHT + port_high, random.range(1, 15)));
      void'(config_access(1, OP_CONFIG_READ, REG_PORT_WEIGHT + port_high, 0));
      if (round % 3 == 0) void'(config_access(1, OP_CONFIG_WRITE, REG_TOP_WEIGHT, random.range(1, 15)));
      void'(config_access(1, OP_CONFIG_READ, REG_TOP_WEIGHT, 0));
      void'(config_access(1, OP_CONFIG_READ, REG_COUNTER + 8 * port_high + random.range(0, COUNTERS - 1), 0));
    end
    wait_idle(3000, "ordering");
    check_register(0, REG_REFUSED);
    check_idle_credits("ordering");

    for (int p = 0; p < PORTS; p++) begin
      link[p].set_round_trip(8, 8);
      link[p].reverse_percent = 0;
    end
    for (int round = 0; round < 2; round++)
      for (int p = 0; p < PORTS; p += 2) age_order(p, (p + 1 + 2 * round) % PORTS, round == 1);
    stale_storm("ordering");
  endtask

  // Configuration registers
  task automatic run_config();
    int addresses[$];
    int reserved[9] = '{'h04, 'h07, 'h16, 'h1F, 'h27, 'h5F, 'h61, 'h80, 'hFF};
    int restarts_before[PORTS];
    mxs_request request;
    mxs_request refused_read;

    note("config: every register at its reset value");
    for (int address = 0; address < 256; address++)
      if (model.register_exists(address)) addresses.push_back(address);
    foreach (addresses[i]) void'(config_access(i % LANES, OP_CONFIG_READ, addresses[i], 0));
    wait_idle(2000, "config");

    note("config: reserved addresses and attribute bits");
    foreach (reserved[i]) begin
      void'(config_access(0, OP_CONFIG_READ, reserved[i], 0));
      void'(config_access(0, OP_CONFIG_WRITE, reserved[i], 1));
    end
    void'(config_access(0, OP_CONFIG_READ, REG_CREDIT_LIMIT, 0, 12'h001));
    void'(config_access(0, OP_CONFIG_WRITE, REG_TOP_WEIGHT, 2, 12'h800));
    void'(config_access(0, OP_CONFIG_READ, REG_TOP_WEIGHT, 0));
    wait_idle(2000, "config");

    note("config: writes read back");
    for (int c = 0; c < CLASSES; c++) begin
      void'(config_access(c % LANES, OP_CONFIG_WRITE, REG_CREDIT_LIMIT + c, c == 1 ? 64 : 1 + 12 * c));
      void'(config_access(c % LANES, OP_CONFIG_READ, REG_CREDIT_LIMIT + c, 0));
    end
    for (int p = 0; p < PORTS; p++) begin
      void'(config_access(p % LANES, OP_CONFIG_WRITE, REG_PORT_WEIGHT + p, p == 7 ? 15 : p + 2));
      void'(config_access(p % LANES, OP_CONFIG_READ, REG_PORT_WEIGHT + p, 0));
    end
    void'(config_access(0, OP_CONFIG_WRITE, REG_TOP_WEIGHT, 15));
    void'(config_access(0, OP_CONFIG_READ, REG_TOP_WEIGHT, 0));
    void'(config_access(1, OP_CONFIG_WRITE, REG_TAG_TIMEOUT, 255));
    void'(config_access(1, OP_CONFIG_READ, REG_TAG_TIMEOUT, 0));
    void'(config_access(1, OP_CONFIG_WRITE, REG_TAG_TIMEOUT, 1));
    void'(config_access(1, OP_CONFIG_READ, REG_TAG_TIMEOUT, 0));
    void'(config_access(0, OP_CONFIG_WRITE, REG_ADMISSION_TIMEOUT, 1023));
    void'(config_access(0, OP_CONFIG_READ, REG_ADMISSION_TIMEOUT, 0));
    void'(config_access(0, OP_CONFIG_WRITE, REG_ADMISSION_TIMEOUT, 1));
    void'(config_access(0, OP_CONFIG_READ, REG_ADMISSION_TIMEOUT, 0));
    wait_idle(2000, "config");

    note("config: values out of range are refused and change nothing");
    void'(config_access(0, OP_CONFIG_WRITE, REG_CREDIT_LIMIT, 0));
    void'(config_access(0, OP_CONFIG_WRITE, REG_CREDIT_LIMIT + 1, 65));
    void'(config_access(0, OP_CONFIG_WRITE, REG_CREDIT_LIMIT + 2, 'h100 + 16));
    void'(config_access(0, OP_CONFIG_WRITE, REG_PORT_WEIGHT + 3, 0));
    void'(config_access(0, OP_CONFIG_WRITE, REG_PORT_WEIGHT + 4, 16));
    void'(config_access(0, OP_CONFIG_WRITE, REG_TOP_WEIGHT, 0));
    void'(config_access(0, OP_CONFIG_WRITE, REG_TOP_WEIGHT, 'h8000_0001));
    void'(config_access(0, OP_CONFIG_WRITE, REG_TAG_TIMEOUT, 0));
    void'(config_access(0, OP_CONFIG_WRITE, REG_TAG_TIMEOUT, 256));
    void'(config_access(0, OP_CONFIG_WRITE, REG_ADMISSION_TIMEOUT, 0));
    void'(config_access(0, OP_CONFIG_WRITE, REG_ADMISSION_TIMEOUT, 1024));
    void'(config_access(0, OP_CONFIG_WRITE, REG_PORT_ENABLE, 'h1FF));
    void'(config_access(0, OP_CONFIG_WRITE, REG_INJECT_EGRESS, 1 | (6 << 3)));
    void'(config_access(0, OP_CONFIG_WRITE, REG_INJECT_REORDER, 2 | (7 << 3)));
    void'(config_access(0, OP_CONFIG_WRITE, REG_INJECT_EGRESS, 'h80));
    foreach (addresses[i])
      if (addresses[i] < REG_COUNTER) void'(config_access(1, OP_CONFIG_READ, addresses[i], 0));
    wait_idle(2000, "config");

    note("config: reset values restored by writes");
    for (int c = 0; c < CLASSES; c++) void'(config_access(0, OP_CONFIG_WRITE, REG_CREDIT_LIMIT + c, 16));
    for (int p = 0; p < PORTS; p++) void'(config_access(1, OP_CONFIG_WRITE, REG_PORT_WEIGHT + p, 1));
    void'(config_access(0, OP_CONFIG_WRITE, REG_TOP_WEIGHT, 1));
    void'(config_access(0, OP_CONFIG_WRITE, REG_TAG_TIMEOUT, 64));
    void'(config_access(0, OP_CONFIG_WRITE, REG_ADMISSION_TIMEOUT, 256));
    wait_idle(2000, "config");

    note("config: port enables, ports 0, 2, 5 and 7 off");
    configure(0, REG_PORT_ENABLE, 'h5A);
    refused_read = read(0, 0, 0);
    request = read(1, 1, 0);
    wait_done(refused_read, 200, "config");
    wait_done(request, 200, "config");
    for (int p = 0; p < PORTS; p++) restarts_before[p] = scoreboard.restarts[p];
    configure(0, REG_PORT_ENABLE, 'hFF);
    for (int p = 0; p < PORTS; p++)
      if (p == 0 || p == 2 || p == 5 || p == 7) wait_restart(p, restarts_before[p]);
    request = read(0, 0, 0);
    wait_done(request, 200, "config");

    note("config: counters count and clear");
    begin
      flit_t stale = header(OP_READ_RESPONSE, 0, 0, 1'b0, 1'b0, 8'h00, 0, 24'h0, 20'h0);
      flit_t unknown = data_flit(OP_RESERVED, 1, 0);
      flit_t local_read = data_flit(OP_READ, 1, 0);
      local_read[19:16] = 4'd0;
      link[2].inject(stale);
      void'(queue_request(0, unknown));
      void'(queue_request(1, local_read));
    end
    check_counters(2, "config: one stale flit");
    check_register(0, REG_REFUSED);
    configure(0, REG_COUNTER + 8 * 2 + COUNT_STALE, 'h1234);
    configure(1, REG_REFUSED, 0);
    check_register(0, REG_COUNTER + 8 * 2 + COUNT_STALE);
    check_register(0, REG_REFUSED);

    note("config: a credit limit of 1 admits one queued request");
    configure(0, REG_CREDIT_LIMIT, 1);
    configure(0, REG_ADMISSION_TIMEOUT, 32);
    link[1].hold_credits = 1;
    begin
      mxs_request limited[$];
      int admitted = 0;
      for (int i = 0; i < 20; i++) begin
        mxs_request held_back = read(0, 1, 0);
        held_back.allowed_refusals = 1 << CODE_ADMISSION;
        limited.push_back(held_back);
      end
      begin
        int start = cycle;
        int refused = 0;
        while (refused < 3 && cycle - start < 2000) begin
          @(posedge clk);
          refused = 0;
          foreach (limited[i])
            if (limited[i].refused_late) refused++;
        end
        if (refused != 3) fail($sformatf("config: %0d of 20 requests refused with a credit limit of 1, expected 3",
                                         refused));
      end
      wait_cycles(20);
      link[1].hold_credits = 0;
      wait_idle(2000, "config");
      foreach (limited[i])
        if (limited[i].seen_downstream) admitted++;
      note($sformatf("config: %0d of 20 requests admitted with 16 link credits and a limit of 1", admitted));
      if (admitted != 17) fail($sformatf("config: %0d requests admitted, expected 17", admitted));
    end
    configure(0, REG_CREDIT_LIMIT, 16);
    configure(0, REG_ADMISSION_TIMEOUT, 256);

    note("config: injection registers");
    configure(0, REG_INJECT_EGRESS, 5 | (2 << 3));
    check_register(0, REG_INJECT_EGRESS);
    request = read(1, 5, 0);
    wait_done(request, 200, "config");
    check_counters(5, "config: egress injection");
    configure(0, REG_INJECT_REORDER, 6 | (4 << 3));
    check_register(1, REG_INJECT_REORDER);
    request = read(1, 6, 3);
    wait_done(request, 200, "config");
    check_counters(6, "config: reorder injection");
    check_idle_credits("config");
  endtask

  // Every tag of every port outstanding at once, then answered. Three ports
  // at a time keep the requests below the 256 requester tags.
  task automatic fill_all(string what);
    for (int first = 0; first < PORTS; first += 3) begin
      int last = first + 2 < PORTS ? first + 2 : PORTS - 1;
      int base[PORTS];
      for (int p = first; p <= last; p++) begin
        base[p] = link[p].received;
        link[p].hold_requests = TAGS;
      end
      for (int i = 0; i < TAGS; i++)
        for (int p = first; p <= last; p++) void'(read((i + p) % LANES, p, i % CLASSES));
      for (int p = first; p <= last; p++) wait_received(p, base[p] + TAGS, 1000, what);
      for (int p = first; p <= last; p++) link[p].release_held();
    end
    wait_idle(3000, what);
    note($sformatf("%s: every port held all %0d tags", what, TAGS));
  endtask

  // Answers from 16T - 2 to 16T + 34 cycles after the request, as two read
  // flits back to back or as one error flit. Either the answer or the
  // timeout answer goes up, never both.
  task automatic run_window();
    int timeout = 1;
    int first = 16 * timeout - 2;
    int last = 16 * timeout + 34;

    model.allow_races = 1;
    configure(0, REG_TAG_TIMEOUT, timeout);
    for (int p = 0; p < PORTS; p++) link[p].reverse_percent = 0;
    for (int kind = 0; kind < 2; kind++) begin
      mxs_request requests[PORTS][$];
      string what = "window: answers as two read flits";
      if (kind) what = "window: answers as an error flit";

      note($sformatf("%s, %0d to %0d cycles after the request, every port", what, first, last));
      for (int p = 0; p < PORTS; p++)
        for (int delay = first; delay <= last; delay++) begin
          link[p].plan_delay.push_back(delay);
          link[p].plan_error.push_back(kind);
        end
      for (int delay = first; delay <= last; delay++)
        for (int p = 0; p < PORTS; p++) requests[p].push_back(read((delay + p) % LANES, p, (delay + p) % CLASSES));
      for (int p = 0; p < PORTS; p++) wait_all_done(requests[p], 2000, what);
      for (int p = 0; p < PORTS; p++) begin
        int answered = 0;
        int timed_out = 0;
        foreach (requests[p][i]) begin
          if (requests[p][i].timed_out) timed_out++;
          else answered++;
        end
        note($sformatf("%s: port %0d, %0d answers up and %0d timeouts", what, p, answered, timed_out));
        if (timed_out == 0 || answered == 0)
          fail($sformatf("%s: port %0d did not show both outcomes", what, p));
      end
      wait_idle(2000, what);
      for (int p = 0; p < PORTS; p++) check_counters(p, what);
      configure(0, REG_TAG_TIMEOUT, 64);
      fill_all(what);
      configure(0, REG_TAG_TIMEOUT, timeout);
    end
    configure(0, REG_TAG_TIMEOUT, 64);
    model.allow_races = 0;
  endtask

  // Every tag of a group of ports complete while the uplink is held. Three
  // ports at a time keep the requests below the 256 requester tags.
  task automatic blocked_tags(int first, int count, bit restart);
    mxs_request answers[$];
    int base[PORTS];
    int restarts_before[PORTS];
    int credits;
    int enables = 'hFF;
    string what = $sformatf("restart: ports %0d to %0d, every tag complete while the uplink is held", first,
                            first + count - 1);

    note($sformatf("%s, its credits spent on configuration reads", what));
    fabric.hold_returns = 1;
    scoreboard.uplink_held = 1;
    wait_cycles(8);
    credits = fabric.response_credits[0] + fabric.response_credits[1];
    for (int i = 0; i < credits; i++) answers.push_back(config_access(i % LANES, OP_CONFIG_READ, REG_TAG_TIMEOUT, 0));
    wait_all_done(answers, 600, what);

    // Fill the merge staging and skid buffer of every port
    for (int p = first; p < first + count; p++) begin
      link[p].set_round_trip(4, 8);
      link[p].reverse_percent = 50;
    end
    for (int i = 0; i < 7; i++)
      for (int p = first; p < first + count; p++) void'(read((i + p) % LANES, p, random.range(0, CLASSES - 1)));
    wait_cycles(100);

    // Hold every tag, then answer all in a random order
    for (int p = first; p < first + count; p++) begin
      base[p] = link[p].received;
      link[p].hold_requests = TAGS;
    end
    for (int i = 0; i < TAGS; i++)
      for (int p = first; p < first + count; p++) void'(read((i + p) % LANES, p, random.range(0, CLASSES - 1)));
    for (int p = first; p < first + count; p++) wait_received(p, base[p] + TAGS, 1000, what);
    for (int p = first; p < first + count; p++)
      while (link[p].held.size() > 0) link[p].release_one();
    for (int p = first; p < first + count; p++) wait_link_sent(p, 400, what);
    wait_cycles(20);

    // Expect the complete responses in allocation order, and send a stale
    // error flit and a second read flit of the current generation for each
    for (int p = first; p < first + count; p++) begin
      mxs_request strict[$];
      for (int index = 0; index < TAGS; index++)
        if (model.tag_state[p][index] == TAG_COMPLETE && model.tag_owner[p][index].up_seen == 0) begin
          mxs_request owner = model.tag_owner[p][index];
          int position = strict.size();
          while (position > 0 && strict[position - 1].allocation > owner.allocation) position--;
          strict.insert(position, owner);
          link[p].inject(header(OP_ERROR, owner.traffic_class, 0, 1'b1, 1'b0, owner.switch_tag, 0, 24'h0, 20'h0));
          link[p].inject(header(OP_READ_RESPONSE, owner.traffic_class, index % 2, index % 2, 1'b0, owner.switch_tag,
                                0, 24'h0, 20'h0));
        end
      if (strict.size() != TAGS)
        fail($sformatf("%s: port %0d has %0d complete tags waiting, expected %0d", what, p, strict.size(), TAGS));
      scoreboard.strict_order[p] = strict;
      scoreboard.strict_checked[p] = 0;
    end
    for (int p = first; p < first + count; p++) wait_link_sent(p, 400, what);
    wait_cycles(20);

    // Restart every port while its responses wait
    if (restart) begin
      note($sformatf("%s: a link restart of each while its responses wait", what));
      for (int p = first; p < first + count; p++) restarts_before[p] = scoreboard.restarts[p];
      for (int p = first; p < first + count; p++) enables[p] = 1'b0;
      void'(config_access(0, OP_CONFIG_WRITE, REG_PORT_ENABLE, enables));
      void'(config_access(0, OP_CONFIG_WRITE, REG_PORT_ENABLE, 'hFF));
      wait_cycles(100);
      for (int p = first; p < first + count; p++)
        if (scoreboard.restart_fall_cycle[p] >= 0 || scoreboard.restarts[p] != restarts_before[p])
          fail($sformatf("%s: dn_ready of port %0d fell while its responses waited", what, p));
    end
    fabric.hold_returns = 0;
    if (restart)
      for (int p = first; p < first + count; p++) wait_restart(p, restarts_before[p]);
    wait_idle(3000, what);
    scoreboard.uplink_held = 0;
    for (int p = first; p < first + count; p++) begin
      if (scoreboard.strict_order[p].size() != 0)
        fail($sformatf("%s: %0d responses of port %0d left out of order or not at all", what,
                       scoreboard.strict_order[p].size(), p));
      scoreboard.strict_order[p].delete();
      link[p].reverse_percent = 0;
    end
    note($sformatf("%s: each port sent its %0d responses oldest first", what, TAGS));
    for (int p = first; p < first + count; p++) check_counters(p, what);
  endtask

  // Each tag index in turn is the last one active when a restart starts,
  // and dn_ready must stay high until its answer is in. Even ports take the
  // even indexes and odd ports the odd ones, which keeps the run within its
  // time. Two ports share the lanes at a time so that the lower tags are
  // answered as soon as they are taken.
  task automatic busy_sweep();
    bit covered[PORTS][TAGS];
    int indexes = TAGS / 2;
    string what = "restart: each tag index the last one active";
    note($sformatf("%s, on every port", what));
    for (int p = 0; p < PORTS; p++) link[p].set_round_trip(2, 4);
    for (int round = 0; round < TAGS / 2; round++) begin
      int base[PORTS];
      int last[PORTS];
      int restarts_before[PORTS];
      bit released[PORTS];
      int start;
      int pending;

      for (int p = 0; p < PORTS; p++) begin
        last[p] = 2 * round + p % 2;
        base[p] = link[p].received;
        link[p].hold_requests = last[p] + 1;
        released[p] = 0;
      end
      for (int p = 0; p < PORTS; p++)
        for (int i = 0; i <= last[p]; i++) void'(write(p % LANES, p, i % CLASSES));

      // Answer the lower tags as soon as the last one is taken
      start = cycle;
      pending = PORTS;
      while (pending > 0 && cycle - start < 2000) begin
        @(posedge clk);
        for (int p = 0; p < PORTS; p++)
          if (!released[p] && link[p].received == base[p] + last[p] + 1) begin
            int kept = link[p].release_all_but_last();
            if (kept >= 0) covered[p][kept] = 1;
            released[p] = 1;
            pending--;
          end
      end
      if (pending > 0) begin
        fail($sformatf("%s: %0d ports did not take %0d tags", what, pending, 2 * round + 2));
        report_open();
        finish_run();
      end
      for (int p = 0; p < PORTS; p++) wait_idle_port(p, 200, what);

      // Restart every port, then answer the last tag
      for (int p = 0; p < PORTS; p++) restarts_before[p] = scoreboard.restarts[p];
      begin
        mxs_request off = config_access(0, OP_CONFIG_WRITE, REG_PORT_ENABLE, 'h00);
        mxs_request on = config_access(0, OP_CONFIG_WRITE, REG_PORT_ENABLE, 'hFF);
        wait_done(on, 200, what);
      end
      wait_cycles(4);
      for (int p = 0; p < PORTS; p++) begin
        if (scoreboard.restart_fall_cycle[p] >= 0 || scoreboard.restarts[p] != restarts_before[p])
          fail($sformatf("%s: dn_ready of port %0d fell while its last tag waited", what, p));
        link[p].release_held();
      end
      start = cycle;
      pending = PORTS;
      while (pending > 0 && cycle - start < 400) begin
        @(posedge clk);
        pending = 0;
        for (int p = 0; p < PORTS; p++)
          if (scoreboard.restarts[p] == restarts_before[p]) pending++;
      end
      if (pending > 0) begin
        fail($sformatf("%s: %0d ports did not finish their restart", what, pending));
        finish_run();
      end

      // The router sees the end of the restarts a few cycles later
      wait_cycles(8);
    end
    for (int p = 0; p < PORTS; p++) begin
      int count = 0;
      for (int index = 0; index < TAGS; index++) count += covered[p][index];
      if (count < indexes) indexes = count;
    end
    note($sformatf("%s: %0d restarts on every port, at least %0d distinct last indexes on each", what, TAGS / 2,
                   indexes));
  endtask

  // Wait until every port has finished one more restart
  task automatic wait_restarts(int restarts_before[PORTS], string what);
    int start = cycle;
    int pending = PORTS;
    while (pending > 0 && cycle - start < 400) begin
      @(posedge clk);
      pending = 0;
      for (int p = 0; p < PORTS; p++)
        if (scoreboard.restarts[p] == restarts_before[p]) pending++;
    end
    if (pending > 0) begin
      fail($sformatf("%s: %0d ports did not finish their restart", what, pending));
      finish_run();
    end
  endtask

  // Every link sends a stale flit on each response credit from the rise of
  // dn_ready on, so the port still owes credits when a second restart
  // starts right after the first. It must return none while dn_ready is low.
  task automatic stale_stream_restart();
    int restarts_before[PORTS];
    mxs_request on;
    string what = "restart: stale flits on every response credit across two restarts";

    note(what);
    configure(0, REG_PORT_ENABLE, 'h00);
    for (int p = 0; p < PORTS; p++) begin
      restarts_before[p] = scoreboard.restarts[p];
      link[p].stream_stale = 1;
      link[p].stale_sent = 0;
    end
    void'(config_access(0, OP_CONFIG_WRITE, REG_PORT_ENABLE, 'hFF));
    wait_restarts(restarts_before, what);
    for (int p = 0; p < PORTS; p++) restarts_before[p] = scoreboard.restarts[p];
    void'(config_access(0, OP_CONFIG_WRITE, REG_PORT_ENABLE, 'h00));
    on = config_access(0, OP_CONFIG_WRITE, REG_PORT_ENABLE, 'hFF);
    wait_done(on, 200, what);
    wait_restarts(restarts_before, what);
    for (int p = 0; p < PORTS; p++) link[p].stream_stale = 0;
    note($sformatf("%s: link 0 sent %0d stale flits", what, link[0].stale_sent));
    wait_cycles(8);
    for (int p = 0; p < PORTS; p++) check_counters(p, what);
  endtask

  // Link restarts against the tags that are still busy
  task automatic run_restart();
    blocked_tags(0, 3, 1);
    blocked_tags(3, 3, 1);
    blocked_tags(6, 2, 1);
    stale_stream_restart();
    busy_sweep();
  endtask

  // Write port_enable with one bit set or cleared, without waiting for the answer
  function automatic mxs_request enable_write(int port, bit on);
    int value = 'hFF;
    value[port] = on;
    return config_access(0, OP_CONFIG_WRITE, REG_PORT_ENABLE, value);
  endfunction

  task automatic configure_enable(int port, bit on);
    int value = 'hFF;
    value[port] = on;
    configure(0, REG_PORT_ENABLE, value);
  endtask

  task automatic wait_ready_fall(int port, int restarts_before, string what);
    int start = cycle;
    while (scoreboard.restart_fall_cycle[port] < 0 && scoreboard.restarts[port] == restarts_before &&
           cycle - start < 400) @(posedge clk);
    if (scoreboard.restart_fall_cycle[port] < 0) begin
      fail($sformatf("%s: dn_ready did not fall within 400 cycles", what));
      finish_run();
    end
  endtask

  // Reads and writes for a port after its restart must all reach the link
  task automatic check_admitted(int port, string what, output bit working);
    mxs_request requests[$];
    int admitted = 0;
    for (int i = 0; i < 6; i++)
      if (i < 4) requests.push_back(read(i % LANES, port, (i + port) % CLASSES));
      else requests.push_back(write(i % LANES, port, (i + port) % CLASSES));
    wait_all_done(requests, 400, what);
    foreach (requests[i])
      if (requests[i].seen_downstream) admitted++;
    note($sformatf("%s: %0d of %0d requests admitted after the restart", what, admitted, requests.size()));
    working = admitted == requests.size();
    if (!working)
      fail($sformatf("%s: port %0d admitted %0d of %0d requests after its restart", what, port, admitted,
                     requests.size()));
  endtask

  // A further 0-to-1 change of a port_enable bit during the restart of that
  // port must be ignored, and the port must admit requests once it is over.
  task automatic rise_during_restart(int port, int variant, output bit working);
    string kinds[4] = '{"0 and 1 again while step 1 waits", "0 and 1 again in the low cycles",
                        "0 while step 1 waits and 1 in the low cycles", "0, 1, 0 and 1 back to back"};
    string what = $sformatf("restart_rise: port %0d, %s", port, kinds[variant]);
    int restarts_before = scoreboard.restarts[port];
    int base = link[port].received;
    int delay = 2 * (port % 3);
    int fall;
    mxs_request probe;
    mxs_request last;

    note(what);

    // Hold four writes on the link so that step 1 waits
    if (variant != 3) begin
      link[port].hold_requests = 4;
      for (int i = 0; i < 4; i++) void'(write(i % LANES, port, i % CLASSES));
      wait_received(port, base + 4, 400, what);
    end

    // Start the restart
    if (variant == 3) begin
      void'(enable_write(port, 0));
      void'(enable_write(port, 1));
      void'(enable_write(port, 0));
      last = enable_write(port, 1);
      wait_done(last, 600, what);
    end else begin
      configure_enable(port, 0);
      configure_enable(port, 1);

      // Change the bit again while step 1 waits, and probe the port
      wait_cycles(20);
      probe = read(1, port, port % CLASSES);
      if (variant == 0) begin
        configure_enable(port, 0);
        configure_enable(port, 1);
      end else if (variant == 2) begin
        configure_enable(port, 0);
      end
      wait_done(probe, 200, what);
      if (scoreboard.restart_fall_cycle[port] >= 0 || scoreboard.restarts[port] != restarts_before)
        fail($sformatf("%s: dn_ready fell while four writes were still on the link", what));

      // Answer the writes so that step 1 ends
      link[port].release_held();
    end

    // Change the bit again once dn_ready is low
    if (variant == 1 || variant == 2) begin
      wait_ready_fall(port, restarts_before, what);
      fall = scoreboard.restart_fall_cycle[port];
      wait_cycles(delay);
      if (variant == 1) void'(enable_write(port, 0));
      last = enable_write(port, 1);
      wait_done(last, 600, what);
      note($sformatf("%s: the last write went out %0d cycles after dn_ready fell", what, last.sent_cycle - fall));
    end

    // Check for exactly one restart and a working port
    wait_restart(port, restarts_before);
    wait_cycles(100);
    if (scoreboard.restarts[port] != restarts_before + 1 || scoreboard.restart_fall_cycle[port] >= 0)
      fail($sformatf("%s: %0d restarts, expected exactly 1", what,
                     scoreboard.restarts[port] - restarts_before + (scoreboard.restart_fall_cycle[port] >= 0)));
    check_register(0, REG_PORT_ENABLE);
    check_admitted(port, what, working);
  endtask

  // Run each variant on two ports per round, rotating over four rounds so
  // that every port sees all four. A port that no longer admits requests
  // sits out the later rounds.
  task automatic run_restart_rise();
    bit working[PORTS];
    int closed = 0;
    for (int p = 0; p < PORTS; p++) working[p] = 1;
    for (int round = 0; round < 4; round++)
      for (int p = 0; p < PORTS; p++)
        if (working[p]) rise_during_restart(p, (p / 2 + round) % 4, working[p]);
    for (int p = 0; p < PORTS; p++) closed += !working[p];
    note($sformatf("restart_rise: %0d ports stopped admitting requests", closed));
  endtask

  // A restart begun a few cycles after the end of one in which the bit was
  // cleared must end within the bound, and the port must work afterwards.
  task automatic restart_after_end(int port, int offset, bit clear_at_fall, output bit working);
    string what = $sformatf("restart_back: port %0d, write in cycle R+%0d", port, offset);
    int restarts_before = scoreboard.restarts[port];
    int bound = 16 * model.tag_timeout + 32 + RESTART_CYCLES + 32;
    int rise;
    int start;
    mxs_request on;

    note($sformatf("%s, bit cleared %s", what, clear_at_fall ? "once dn_ready is low" : "right behind the set"));

    // Restart the port and clear its bit during the restart
    configure_enable(port, 0);
    on = enable_write(port, 1);
    if (clear_at_fall) wait_ready_fall(port, restarts_before, what);
    void'(enable_write(port, 0));

    // Find cycle R, the first with dn_ready high again
    start = cycle;
    while (scoreboard.restarts[port] == restarts_before && cycle - start < 400) @(posedge clk);
    if (scoreboard.restarts[port] == restarts_before) begin
      fail($sformatf("%s: the first restart did not end within 400 cycles", what));
      finish_run();
    end
    rise = cycle - 1;
    wait_cycles(offset - 1);
    on = enable_write(port, 1);
    wait_done(on, 600, what);
    if (on.sent_cycle != rise + offset)
      fail($sformatf("%s: bench sent the write in cycle R+%0d", what, on.sent_cycle - rise));

    // Wait for the new restart to end
    while (scoreboard.restarts[port] == restarts_before + 1 && cycle - on.sent_cycle < bound) @(posedge clk);
    if (scoreboard.restarts[port] == restarts_before + 1) begin
      fail($sformatf("%s: the restart did not end within %0d cycles, dn_ready %s", what, bound,
                     scoreboard.restart_fall_cycle[port] >= 0 ? "still low" : "never fell"));
      working = 0;
      return;
    end
    note($sformatf("%s: restart over %0d cycles after the write", what, cycle - on.sent_cycle));

    // Check the register and the port
    wait_cycles(8);
    check_register(0, REG_PORT_ENABLE);
    check_admitted(port, what, working);
  endtask

  // Sweep the write from R+1 to R+8 over ports 0 to 7, then back from R+8
  // to R+1 with the bit cleared right behind the set
  task automatic run_restart_back();
    bit working[PORTS];
    int closed = 0;
    for (int p = 0; p < PORTS; p++) working[p] = 1;
    for (int p = 0; p < PORTS; p++) restart_after_end(p, p + 1, 1, working[p]);
    for (int p = 0; p < PORTS; p++)
      if (working[p]) restart_after_end(p, PORTS - p, 0, working[p]);
    for (int p = 0; p < PORTS; p++) closed += !working[p];
    note($sformatf("restart_back: %0d ports stopped admitting requests", closed));
  endtask

  // Open requests that the fairness run made
  mxs_request requester_open[$];

  // Fewest flits that each requester, the switch last, had waiting in the window
  int fewest_waiting[PORTS + 1];

  // Keep 24 reads open on every port and 7 configuration reads at the
  // switch, so that all nine requesters always have flits for the uplink.
  // Seven answers leave one of the switch's 8 answer places for a weight
  // write between phases, so no configuration read holds its lane.
  task automatic keep_requesters(int cycles);
    repeat (cycles) begin
      int open[PORTS + 1];
      int waiting[PORTS + 1];
      mxs_request kept[$];

      @(posedge clk);

      // Count the open requests of each requester, the switch last
      foreach (open[r]) begin
        open[r] = 0;
        waiting[r] = 0;
      end
      kept.delete();
      foreach (requester_open[i])
        if (!requester_open[i].done) begin
          mxs_request request = requester_open[i];
          kept.push_back(request);
          if (request.flit[2:0] == OP_CONFIG_READ) begin
            open[PORTS]++;
            if (request.sent_cycle >= 0 && cycle - request.sent_cycle >= 16) waiting[PORTS]++;
          end else begin
            open[int'(request.flit[22:20])]++;
          end
        end
      requester_open = kept;

      // Count the flits waiting at the merge. A response complete for 12
      // cycles has reached it, and a configuration read sent 16 cycles ago
      // has its answer queued unless its lane stalled.
      if (scoreboard.measuring) begin
        for (int p = 0; p < PORTS; p++)
          foreach (model.waiting_upward[p][i]) begin
            mxs_request response = model.waiting_upward[p][i];
            if (response.up_count > 0 && !response.timed_out && cycle - response.complete_cycle >= 12)
              waiting[p] += response.up_count - response.up_seen;
          end
        foreach (waiting[r])
          if (waiting[r] < fewest_waiting[r]) fewest_waiting[r] = waiting[r];
      end

      // Top up the requester furthest below its target
      for (int lane = 0; lane < LANES; lane++)
        while (fabric.pending[lane].size() < 2) begin
          int pick = -1;
          int deficit = 0;
          foreach (open[r]) begin
            int target = r == PORTS ? 7 : 24;
            if (target - open[r] > deficit) begin
              pick = r;
              deficit = target - open[r];
            end
          end
          if (pick < 0) break;
          open[pick]++;
          if (pick == PORTS)
            requester_open.push_back(config_access(lane, OP_CONFIG_READ, REG_CREDIT_LIMIT + random.range(0, CLASSES - 1),
                                                   0));
          else requester_open.push_back(read(lane, pick, random.range(0, CLASSES - 1)));
        end
    end
  endtask

  // Measure the uplink share of every requester against its weight
  task automatic measure_shares(string name);
    int weights = model.top_weight;
    real uplink;
    string fewest = "";
    for (int p = 0; p < PORTS; p++) weights += model.port_weight[p];

    note($sformatf("fairness: %s weights, settling 2000 cycles", name));
    keep_requesters(2000);
    note($sformatf("fairness: %s weights, measuring 8000 cycles", name));
    foreach (fewest_waiting[r]) fewest_waiting[r] = 2 * TAGS;
    scoreboard.start_window();
    keep_requesters(8000);
    scoreboard.stop_window();
    uplink = rate(scoreboard.up_flits, scoreboard.measure_cycles);
    $display("FIGURE %s_uplink_flits_per_cycle %0.3f", name, uplink);
    if (scoreboard.up_flits < 2 * scoreboard.measure_cycles)
      fail($sformatf("fairness: the uplink carried %0d flits in %0d cycles, below two per cycle",
                     scoreboard.up_flits, scoreboard.measure_cycles));

    // Check that every requester had a flit waiting throughout
    foreach (fewest_waiting[r]) begin
      fewest = {fewest, $sformatf(" %0d", fewest_waiting[r])};
      if (fewest_waiting[r] == 0)
        fail($sformatf("fairness: with %s weights %s ran out of flits in the window, so its share is not measured",
                       name, r == PORTS ? "the switch's own answers" : $sformatf("port %0d", r)));
    end
    note($sformatf("fairness: %s weights, fewest flits waiting, ports 0 to 7 and switch:%s", name, fewest));

    // Allow each share the larger of 3% and 12 flits off 2 w / S in the
    // window. An exact weighted arbiter misses only by the rounds that the
    // window's ends cut, at most about w flits at each end, which is 30
    // flits against 56 allowed at weight 15 and 2 against 12 at weight 1.
    for (int r = 0; r <= PORTS; r++) begin
      int weight = r == PORTS ? model.top_weight : model.port_weight[r];
      int flits = r == PORTS ? scoreboard.own_up_flits : scoreboard.port_up_flits[r];
      string requester = r == PORTS ? "switch" : $sformatf("port_%0d", r);
      real expected = 2.0 * weight * scoreboard.measure_cycles / weights;
      real allowed = expected * 0.03 > 12.0 ? expected * 0.03 : 12.0;
      $display("FIGURE %s_share_%s %0.3f", name, requester, rate(flits, scoreboard.measure_cycles));
      if (flits < expected - allowed || flits > expected + allowed)
        fail($sformatf("fairness: with %s weights %s took %0d flits in %0d cycles (%0.4f per cycle), expected %0.0f +- %0.0f (%0.4f per cycle)",
                       name, r == PORTS ? "the switch's own answers" : $sformatf("port %0d", r), flits,
                       scoreboard.measure_cycles, rate(flits, scoreboard.measure_cycles), expected, allowed,
                       expected / scoreboard.measure_cycles));
    end
  endtask

  // Uplink shares with every requester busy, at equal weights, at port
  // weights 1 to 8 and switch weight 2, at mixed weights where two ports of
  // weight 1 meet several heavy ones, and at port weights 15 and switch
  // weight 8, the only case here that uses bit 3 of the switch's weight
  task automatic run_fairness();
    int restarts_before[PORTS];
    int mixed[PORTS] = '{4, 8, 1, 8, 11, 1, 14, 2};

    note("fairness: 31 link credits per class, link round trip about 10 cycles");
    for (int p = 0; p < PORTS; p++) begin
      for (int c = 0; c < CLASSES; c++) link[p].initial_credits[c] = 31;
      link[p].set_round_trip(9, 11);
      restarts_before[p] = scoreboard.restarts[p];
    end
    // Restart every port so that its link grants the new credits
    configure(0, REG_PORT_ENABLE, 'h00);
    configure(0, REG_PORT_ENABLE, 'hFF);
    wait_restarts(restarts_before, "fairness");
    wait_cycles(8);
    scoreboard.starvation_check = 1;

    for (int p = 0; p < PORTS; p++) configure(0, REG_PORT_WEIGHT + p, 1);
    configure(0, REG_TOP_WEIGHT, 1);
    measure_shares("equal");

    for (int p = 0; p < PORTS; p++) configure(0, REG_PORT_WEIGHT + p, p + 1);
    configure(0, REG_TOP_WEIGHT, 2);
    measure_shares("unequal");

    for (int p = 0; p < PORTS; p++) configure(0, REG_PORT_WEIGHT + p, mixed[p]);
    configure(0, REG_TOP_WEIGHT, 4);
    measure_shares("mixed");

    for (int p = 0; p < PORTS; p++) configure(0, REG_PORT_WEIGHT + p, 15);
    configure(0, REG_TOP_WEIGHT, 8);
    measure_shares("heavy");

    note("fairness: draining");
    wait_idle(4000, "fairness");
    scoreboard.starvation_check = 0;
    for (int p = 0; p < PORTS; p++) configure(0, REG_PORT_WEIGHT + p, 1);
    configure(0, REG_TOP_WEIGHT, 1);
  endtask

  // Test sequence
  initial begin
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    seed = 0;
    for (int i = 0; i < test_name.len(); i++) seed = seed * 31 + test_name[i];
    seed &= 'h7FFF_FFFF;
    void'($value$plusargs("seed=%d", seed));

    random = new(seed);
    model = new();
    fabric = new(model);
    scoreboard = new(model);
    for (int p = 0; p < PORTS; p++) link[p] = new(p, model, seed + 101 * (p + 1));
    $display("test %s, seed %0d, clock period %0.4f ns", test_name, seed, period_ns);

    bring_up();
    case (test_name)
      "latency": run_latency();
      "workload": run_workload();
      "fullrate": run_fullrate();
      "reset": run_reset();
      "errors": run_errors();
      "timeout": run_timeout();
      "stall": run_stall();
      "refused": run_refused();
      "ordering": begin
        // Allow for the four share phases
        cycle_limit = 60000;
        run_ordering();
        run_fairness();
      end
      "config": run_config();
      "restart": begin
        run_restart();
        run_restart_rise();
        run_restart_back();
      end
      "window": run_window();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    wait_idle(2000, "end of test");
    check_idle_credits("end of test");
    finish_run();
  end

endmodule
