// Request router

module mxs_router
  import mxs_pkg::*;
#(
  parameter int ANSWER_CREDITS = 8
) (
  input  logic                              clk,
  input  logic                              rst_n,
  input  logic                              scan_en,

  // lane heads
  input  logic [LANES-1:0]                  head_valid,
  input  logic [LANES-1:0][FLIT_BITS-1:0]   head_flit,
  input  logic [LANES-1:0][PORTS-1:0]       head_port,
  input  logic [LANES-1:0][CLASSES-1:0]     head_class,
  input  logic [LANES-1:0]                  head_steered,
  input  logic [LANES-1:0]                  head_config,
  input  logic [LANES-1:0]                  head_write,
  output logic [LANES-1:0]                  head_take,

  // port state from the stations
  input  logic [PORTS-1:0]                  port_ready,
  input  logic [PORTS-1:0][CLASSES-1:0]     port_credit,

  // configuration
  input  logic [CLASSES-1:0][6:0]           credit_limit,
  input  logic [PORTS-1:0]                  port_enable,
  input  logic [9:0]                        admission_timeout,

  // route register, broadcast to the stations
  output logic [LANES-1:0][PORTS-1:0]       route_valid,
  output logic [LANES-1:0][FLIT_BITS-FIELD_BITS-1:0] route_flit,

  // accesses and refusals for the configuration unit
  output logic                              event_valid,
  output logic [ERROR_CODE_BITS-1:0]        event_code,
  output logic                              event_write,
  output logic [CLASS_BITS-1:0]             event_class,
  output logic [TAG_BITS-1:0]               event_tag,
  output logic [ATTR_BITS-1:0]              event_attributes,
  output logic [REG_DATA_BITS-1:0]          event_data,
  input  logic                              answer_done
);

  localparam int COUNT_BITS = 7;
  localparam int SHIFTED_END = PATH_LSB + PATH_BITS - FIELD_BITS;
  localparam int PATH_END = PATH_LSB + PATH_BITS;
  localparam int KEPT_BITS = FLIT_BITS - FIELD_BITS;
  localparam int WAIT_BITS = 10;
  localparam int ANSWER_CREDIT_BITS = $clog2(ANSWER_CREDITS + 1);

  // register the port state
  logic [PORTS-1:0]              ready_seen;
  logic [PORTS-1:0][CLASSES-1:0] credit_back;
  logic [PORTS-1:0]              enable_before;
  logic [PORTS-1:0][1:0]         restart_window;
  logic [PORTS-1:0]              enable_rise;
  logic [PORTS-1:0]              restart_next;
  logic [PORTS-1:0]              usable;
  logic [PORTS-1:0]              usable_next;

  // Keep a port out of use for four cycles from a rise of its enable bit.
  // The partition sees the rise two cycles later and restarts only if it is
  // running then, and a restart that it begins lowers port_ready here in the
  // fourth cycle. From then on port_ready alone shows whether a restart runs,
  // so a rise that the partition ignores during a restart leaves no trace.
  assign enable_rise = port_enable & ~enable_before;

  for (genvar port = 0; port < PORTS; port++) begin : g_restart
    assign restart_next[port] = enable_rise[port] || restart_window[port] != 2'd0;
  end

  assign usable_next = port_enable & port_ready & ~restart_next;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_seen <= '0;
      credit_back <= '0;
      enable_before <= '1;
      restart_window <= '0;
      usable <= '0;
    end else begin
      ready_seen <= port_ready;
      credit_back <= port_credit;
      enable_before <= port_enable;
      for (int port = 0; port < PORTS; port++) begin
        if (enable_rise[port]) begin
          restart_window[port] <= 2'd3;
        end else if (restart_window[port] != 2'd0) begin
          restart_window[port] <= restart_window[port] - 2'd1;
        end
      end
      usable <= usable_next;
    end
  end

  // hold a lane while its configuration write takes effect
  logic [LANES-1:0][1:0] hold_count;
  logic [LANES-1:0]      lane_hold;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_hold
    assign lane_hold[lane] = hold_count[lane] != 2'd0;
  end

  // look up the head's port and class
  logic [PORTS-1:0][CLASSES-1:0] open;
  logic [LANES-1:0]              open_select;
  logic [LANES-1:0]              usable_select;
  logic [LANES-1:0]              admissible;
  logic [LANES-1:0]              grant;
  logic                          same_port;
  logic                          conflict;
  logic                          favor_lane1;
  logic [LANES-1:0][CLASSES-1:0] port_open;

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      port_open[lane] = '0;
      for (int port = 0; port < PORTS; port++) begin
        port_open[lane] = port_open[lane] | ({CLASSES{head_port[lane][port]}} & open[port]);
      end
      open_select[lane] = |(port_open[lane] & head_class[lane]);
      usable_select[lane] = |(head_port[lane] & usable);
    end
  end

  // arbitrate between lanes for one port
  for (genvar lane = 0; lane < LANES; lane++) begin : g_admissible
    assign admissible[lane] = head_valid[lane] && head_steered[lane] && open_select[lane] && !lane_hold[lane];
  end

  assign same_port = |(head_port[0] & head_port[1]);
  assign conflict = admissible[0] && admissible[1] && same_port;
  assign grant[0] = admissible[0] && !(conflict && favor_lane1);
  assign grant[1] = admissible[1] && !(conflict && !favor_lane1);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      favor_lane1 <= 1'b0;
    end else if (conflict) begin
      favor_lane1 <= !favor_lane1;
    end
  end

  // time the head's wait
  logic [LANES-1:0][WAIT_BITS-1:0] wait_count;
  logic [LANES-1:0]                expired;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_wait
    logic restart_wait;

    assign restart_wait = !head_valid[lane] || head_take[lane];

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        wait_count[lane] <= '0;
        expired[lane] <= 1'b0;
      end else begin
        if (restart_wait) begin
          wait_count[lane] <= '0;
        end else if (wait_count[lane] != '1) begin
          wait_count[lane] <= wait_count[lane] + WAIT_BITS'(1);
        end
        expired[lane] <= !restart_wait && {1'b0, wait_count[lane]} + 11'd1 >= {1'b0, admission_timeout};
      end
    end
  end

  // choose refusals and configuration accesses
  logic [LANES-1:0]                      unknown;
  logic [LANES-1:0]                      refused;
  logic [LANES-1:0]                      event_want;
  logic [LANES-1:0]                      event_wish;
  logic [LANES-1:0]                      event_waiting;
  logic [LANES-1:0]                      served;
  logic [LANES-1:0][ERROR_CODE_BITS-1:0] lane_code;
  logic                                  favor_event_lane1;
  logic                                  answer_room;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_event
    assign unknown[lane] = !head_steered[lane] && !head_config[lane];
    assign event_wish[lane] = head_valid[lane] && (!head_steered[lane] || !usable_select[lane] || expired[lane]);
    assign refused[lane] = head_steered[lane] && (!usable_select[lane] || (expired[lane] && !open_select[lane]));
    assign event_want[lane] = head_valid[lane] && !lane_hold[lane] && (head_config[lane] || unknown[lane] || refused[lane]);

    always_comb begin
      if (head_config[lane]) begin
        lane_code[lane] = '0;
      end else if (unknown[lane]) begin
        lane_code[lane] = ERROR_UNKNOWN_OPCODE;
      end else if (!usable_select[lane]) begin
        lane_code[lane] = ERROR_PORT_DISABLED;
      end else begin
        lane_code[lane] = ERROR_ADMISSION_TIMEOUT;
      end
    end
  end

  // Lane 1 goes first only while its waiting event is older than lane 0's,
  // so accesses that wait for an answer slot keep their arrival order.
  assign served[0] = event_want[0] && answer_room && (!event_want[1] || !favor_event_lane1);
  assign served[1] = event_want[1] && answer_room && (!event_want[0] || favor_event_lane1);
  assign event_waiting = event_want & ~served;
  assign head_take = grant | served;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      favor_event_lane1 <= 1'b0;
    end else begin
      favor_event_lane1 <= event_waiting[1] && (!event_waiting[0] || favor_event_lane1);
    end
  end

  // set the hold after a configuration write
  for (genvar lane = 0; lane < LANES; lane++) begin : g_hold_count
    logic config_write;

    assign config_write = head_config[lane] && head_write[lane];

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        hold_count[lane] <= 2'd0;
      end else if (served[lane] && config_write) begin
        hold_count[lane] <= 2'd3;
      end else if (lane_hold[lane]) begin
        hold_count[lane] <= hold_count[lane] - 2'd1;
      end
    end
  end

  // count answer slots in the merge
  logic [ANSWER_CREDIT_BITS-1:0] answer_credit;
  logic                          event_taken;

  assign event_taken = |served;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      answer_credit <= ANSWER_CREDIT_BITS'(ANSWER_CREDITS);
      answer_room <= 1'b1;
    end else begin
      answer_credit <= answer_credit - ANSWER_CREDIT_BITS'(event_taken) + ANSWER_CREDIT_BITS'(answer_done);
      answer_room <= answer_done || (event_taken ? answer_credit >= ANSWER_CREDIT_BITS'(2) : answer_credit != '0);
    end
  end

  // The event register is gated by the wish for an event alone, not by the
  // answer room and lane order, so that its enable comes early enough.
  logic event_clk;
  logic event_lane;

  assign event_lane = served[1];

  mxs_clock_gate u_event_gate (
    .clk       (clk),
    .enable    (|event_wish),
    .scan_en   (scan_en),
    .gated_clk (event_clk)
  );

  always_ff @(posedge event_clk) begin
    event_code <= lane_code[event_lane];
    event_write <= head_write[event_lane];
    event_class <= head_flit[event_lane][CLASS_LSB +: CLASS_BITS];
    event_tag <= head_flit[event_lane][TAG_LSB +: TAG_BITS];
    event_attributes <= head_flit[event_lane][ATTR_LSB +: ATTR_BITS];
    event_data <= head_flit[event_lane][REG_DATA_LSB +: REG_DATA_BITS];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      event_valid <= 1'b0;
    end else begin
      event_valid <= event_taken;
    end
  end

  // count what each port holds
  logic [PORTS-1:0][CLASSES-1:0][COUNT_BITS-1:0] occupancy;
  logic [PORTS-1:0][COUNT_BITS-1:0]              port_total;
  logic [PORTS-1:0][CLASSES-1:0]                 admit;

  always_comb begin
    for (int port = 0; port < PORTS; port++) begin
      for (int class_index = 0; class_index < CLASSES; class_index++) begin
        admit[port][class_index] = (grant[0] && head_port[0][port] && head_class[0][class_index])
                                || (grant[1] && head_port[1][port] && head_class[1][class_index]);
      end
    end
  end

  // The counts and room flags are registered. Each is prepared for both
  // outcomes of this cycle's admission, so only a final select follows the
  // lane arbitration.
  logic [CLASSES-1:0][COUNT_BITS-1:0] limit_below;

  for (genvar class_index = 0; class_index < CLASSES; class_index++) begin : g_limit
    assign limit_below[class_index] = credit_limit[class_index] - COUNT_BITS'(1);
  end

  for (genvar port = 0; port < PORTS; port++) begin : g_port
    logic [CLASSES-1:0]                 returned;
    logic [CLASSES-1:0][COUNT_BITS-1:0] class_base;
    logic [CLASSES-1:0][COUNT_BITS-1:0] class_raised;
    logic [CLASSES-1:0]                 class_room_idle;
    logic [CLASSES-1:0]                 class_room_admit;
    logic                               returned_any;
    logic [COUNT_BITS-1:0]              total_base;
    logic [COUNT_BITS-1:0]              total_raised;
    logic                               port_room_idle;
    logic                               port_room_admit;
    logic                               port_admit;

    for (genvar class_index = 0; class_index < CLASSES; class_index++) begin : g_class
      logic [COUNT_BITS-1:0] count;
      logic [COUNT_BITS-1:0] limit;
      logic                  below_limit;
      logic                  within_limit;
      logic                  two_below_limit;

      assign count = occupancy[port][class_index];
      assign limit = credit_limit[class_index];
      assign returned[class_index] = credit_back[port][class_index] && count != '0;

      // compare the count itself, so no subtraction precedes the compare
      assign below_limit = count < limit;
      assign within_limit = count <= limit;
      assign two_below_limit = count < limit_below[class_index];

      assign class_room_idle[class_index] = returned[class_index] ? within_limit : below_limit;
      assign class_room_admit[class_index] = returned[class_index] ? below_limit : two_below_limit;
      assign class_base[class_index] = returned[class_index] ? count - COUNT_BITS'(1) : count;
      assign class_raised[class_index] = returned[class_index] ? count : count + COUNT_BITS'(1);
    end

    // The egress queue reads one flit a cycle, so at most one class returns
    // a credit in a cycle.
    assign returned_any = |returned;
    assign total_base = returned_any ? port_total[port] - COUNT_BITS'(1) : port_total[port];
    assign total_raised = returned_any ? port_total[port] : port_total[port] + COUNT_BITS'(1);
    assign port_room_idle = total_base < COUNT_BITS'(EGRESS_ENTRIES);
    assign port_room_admit = total_base < COUNT_BITS'(EGRESS_ENTRIES - 1);
    assign port_admit = (grant[0] && head_port[0][port]) || (grant[1] && head_port[1][port]);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        occupancy[port] <= '0;
        port_total[port] <= '0;
        open[port] <= '0;
      end else begin
        for (int class_index = 0; class_index < CLASSES; class_index++) begin
          if (!ready_seen[port]) begin
            occupancy[port][class_index] <= '0;
          end else begin
            occupancy[port][class_index] <= admit[port][class_index] ? class_raised[class_index] : class_base[class_index];
          end
          open[port][class_index] <= usable_next[port]
                                  && (admit[port][class_index] ? class_room_admit[class_index] : class_room_idle[class_index])
                                  && (port_admit ? port_room_admit : port_room_idle);
        end
        if (!ready_seen[port]) begin
          port_total[port] <= '0;
        end else begin
          port_total[port] <= port_admit ? total_raised : total_base;
        end
      end
    end
  end

  // Load the route register. The top path field is always 0 after the
  // shift, so it is left out up to the stations.
  for (genvar lane = 0; lane < LANES; lane++) begin : g_route
    logic [KEPT_BITS-1:0] flit;
    logic                 route_clk;

    mxs_clock_gate u_route_gate (
      .clk       (clk),
      .enable    (head_valid[lane]),
      .scan_en   (scan_en),
      .gated_clk (route_clk)
    );

    always_ff @(posedge route_clk) begin
      flit <= {head_flit[lane][FLIT_BITS-1:PATH_END], head_flit[lane][SHIFTED_END-1:0]};
    end

    assign route_flit[lane] = flit;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        route_valid[lane] <= '0;
      end else begin
        route_valid[lane] <= {PORTS{grant[lane]}} & head_port[lane];
      end
    end
  end

  // Checks start once reset has been low for five cycles, which the random
  // start of the four-stage reset tree cannot fake; synthesis drops this.
  logic [2:0] reset_cycles = '0;
  always_ff @(posedge clk) reset_cycles <= (reset_cycles == 3'd5) ? 3'd5 : (rst_n ? 3'd0 : reset_cycles + 3'd1);

  // check the lane arbitration
  always_ff @(posedge clk) begin
    if (rst_n && reset_cycles == 3'd5) begin
      assert (!(grant[0] && grant[1] && same_port));
      for (int port = 0; port < PORTS; port++) begin
        assert (((credit_back[port] & (credit_back[port] - 1'b1)) == '0));
      end
      assert (answer_credit <= ANSWER_CREDIT_BITS'(ANSWER_CREDITS));
    end
  end

endmodule
