// Uplink merge

module mxs_merge
  import mxs_pkg::*;
#(
  parameter int ANSWER_DEPTH = 8,
  parameter int ANSWER_DATA_BITS = 16
) (
  input  logic                            clk,
  input  logic                            rst_n,
  input  logic                            scan_en,
  input  logic                            up_ready,

  // responses from the stations
  input  logic [PORTS-1:0]                port_ready,
  input  logic [PORTS-1:0]                response_valid,
  input  logic [PORTS-1:0][FLIT_BITS-1:0] response_flit,
  output logic [PORTS-1:0]                staging_credit,

  // answers from the configuration unit
  input  logic                            answer_valid,
  input  logic [OPCODE_BITS-1:0]          answer_opcode,
  input  logic [CLASS_BITS-1:0]           answer_class,
  input  logic [TAG_BITS-1:0]             answer_tag,
  input  logic [REG_ADDRESS_BITS-1:0]     answer_attributes,
  input  logic [ANSWER_DATA_BITS-1:0]     answer_data,
  output logic                            answer_done,

  // weights
  input  logic [PORTS-1:0][3:0]           port_weight,
  input  logic [3:0]                      top_weight,

  // uplink
  input  logic [LANES-1:0]                up_rsp_credit,
  output logic [LANES-1:0]                up_rsp_valid,
  output logic [LANES*FLIT_BITS-1:0]      up_rsp_flit
);

  localparam int REQUESTERS = PORTS + 1;
  localparam int TOP = PORTS;
  localparam int FILL_BITS = $clog2(STAGING_DEPTH + 1);
  localparam int ANSWER_FILL_BITS = $clog2(ANSWER_DEPTH + 1);
  localparam int ANSWER_BITS = OPCODE_BITS + CLASS_BITS + TAG_BITS + REG_ADDRESS_BITS + ANSWER_DATA_BITS;
  localparam int QUOTA_BITS = 4;

  function automatic logic [REQUESTERS-1:0] lowest(input logic [REQUESTERS-1:0] bits);
    logic [REQUESTERS-1:0] result;
    for (int index = 0; index < REQUESTERS; index++) begin
      result[index] = bits[index] && !(|(bits & REQUESTERS'((1 << index) - 1)));
    end
    return result;
  endfunction

  function automatic logic [REQUESTERS-1:0] highest(input logic [REQUESTERS-1:0] bits);
    logic [REQUESTERS-1:0] result;
    for (int index = 0; index < REQUESTERS; index++) begin
      result[index] = bits[index] && !(|(bits & ~REQUESTERS'((2 << index) - 1)));
    end
    return result;
  endfunction

  logic [REQUESTERS-1:0][FLIT_BITS-1:0] head;
  logic [REQUESTERS-1:0]                holds_one;
  logic [REQUESTERS-1:0]                holds_two;
  logic [REQUESTERS-1:0]                arrived;
  logic [REQUESTERS-1:0]                granted;

  // stage each port's responses
  for (genvar port = 0; port < PORTS; port++) begin : g_port
    logic [FILL_BITS-1:0] unused_fill;
    logic [FILL_BITS-1:0] credit_owed;
    logic                 port_ready_q;

    mxs_staging_buffer #(
      .WIDTH (FLIT_BITS),
      .DEPTH (STAGING_DEPTH)
    ) u_staging (
      .clk        (clk),
      .rst_n      (rst_n),
      .scan_en    (scan_en),
      .write      (response_valid[port]),
      .write_data (response_flit[port]),
      .pop        (granted[port]),
      .head       (head[port]),
      .fill       (unused_fill),
      .holds_one  (holds_one[port]),
      .holds_two  (holds_two[port])
    );


    // Grant a fresh 8 at every rise of the partition's ready, and pulse all
    // of them even if the ready falls again, because a link restart waits
    // for all 8. A restart cannot end while any is owed, so none is left
    // over at the next rise.
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        port_ready_q <= 1'b0;
        credit_owed <= '0;
        staging_credit[port] <= 1'b0;
      end else begin
        port_ready_q <= port_ready[port];
        staging_credit[port] <= granted[port] || credit_owed != '0;
        if (port_ready[port] && !port_ready_q) begin
          credit_owed <= FILL_BITS'(STAGING_DEPTH);
        end else if (!granted[port] && credit_owed != '0) begin
          credit_owed <= credit_owed - FILL_BITS'(1);
        end
      end
    end
  end

  // queue the answers
  logic [ANSWER_BITS-1:0]      answer_head;
  logic [ANSWER_FILL_BITS-1:0] unused_answer_fill;

  mxs_staging_buffer #(
    .WIDTH (ANSWER_BITS),
    .DEPTH (ANSWER_DEPTH)
  ) u_answers (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .write      (answer_valid),
    .write_data ({answer_data, answer_attributes, answer_tag, answer_class, answer_opcode}),
    .pop        (granted[TOP]),
    .head       (answer_head),
    .fill       (unused_answer_fill),
    .holds_one  (holds_one[TOP]),
    .holds_two  (holds_two[TOP])
  );

  // build the answer flit
  always_comb begin
    head[TOP] = '0;
    {head[TOP][REG_DATA_LSB +: ANSWER_DATA_BITS],
     head[TOP][REG_ADDRESS_LSB +: REG_ADDRESS_BITS],
     head[TOP][TAG_LSB +: TAG_BITS],
     head[TOP][CLASS_LSB +: CLASS_BITS],
     head[TOP][OPCODE_LSB +: OPCODE_BITS]} = answer_head;
    head[TOP][LAST_BIT] = 1'b1;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      arrived <= '0;
      answer_done <= 1'b0;
    end else begin
      arrived <= {answer_valid, response_valid};
      answer_done <= granted[TOP];
    end
  end

  // Grants are decided a cycle ahead (pregrant) from the flits already
  // staged, so the data mux has the cycle to itself. A flit written in the
  // last cycle was not known then, and it may take a lane that the pregrant
  // left free (late pick). Only that small pick stands in front of the mux.
  logic [LANES-1:0][REQUESTERS-1:0] pregrant;
  logic [REQUESTERS-1:0]            pregranted;
  logic [REQUESTERS-1:0]            candidate;
  logic [LANES-1:0][REQUESTERS-1:0] late_select;
  logic [LANES-1:0][REQUESTERS-1:0] select;
  logic [LANES-1:0]                 sent;
  logic [LANES-1:0]                 lane_open;
  logic [LANES-1:0]                 credit_one;
  logic [LANES-1:0]                 credit_two;
  logic [REQUESTERS-1:0]            candidate_first;
  logic [REQUESTERS-1:0]            candidate_last;
  logic                             candidate_several;

  assign pregranted = pregrant[0] | pregrant[1];
  assign candidate = arrived & ~pregranted;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_open
    assign lane_open[lane] = !(|pregrant[lane]) && credit_one[lane];
  end

  // pick late arrivals
  assign candidate_first = lowest(candidate);
  assign candidate_last = highest(candidate);
  assign candidate_several = |(candidate & ~candidate_first);

  always_comb begin
    late_select[0] = lane_open[0] ? candidate_first : '0;
    if (!lane_open[1]) begin
      late_select[1] = '0;
    end else if (!lane_open[0]) begin
      late_select[1] = candidate_first;
    end else if (candidate_several) begin
      late_select[1] = candidate_last;
    end else begin
      late_select[1] = '0;
    end
  end

  assign select = pregrant | late_select;
  assign granted = select[0] | select[1];

  // load the uplink registers
  for (genvar lane = 0; lane < LANES; lane++) begin : g_uplink
    logic [FLIT_BITS-1:0] lane_flit;
    logic [FLIT_BITS-1:0] uplink_flit;
    logic                 uplink_clk;

    assign sent[lane] = |select[lane];

    always_comb begin
      lane_flit = '0;
      for (int requester = 0; requester < REQUESTERS; requester++) begin
        lane_flit = lane_flit | ({FLIT_BITS{select[lane][requester]}} & head[requester]);
      end
    end

    mxs_clock_gate u_uplink_gate (
      .clk       (clk),
      .enable    (sent[lane]),
      .scan_en   (scan_en),
      .gated_clk (uplink_clk)
    );

    always_ff @(posedge uplink_clk) begin
      uplink_flit <= lane_flit;
    end

    assign up_rsp_flit[lane*FLIT_BITS +: FLIT_BITS] = uplink_flit;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        up_rsp_valid[lane] <= 1'b0;
      end else begin
        up_rsp_valid[lane] <= sent[lane];
      end
    end
  end

  // count uplink credits
  logic [LANES-1:0]                        credit_return;
  logic [LANES-1:0][CREDIT_COUNT_BITS-1:0] uplink_credit;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_credit
    assign credit_one[lane] = uplink_credit[lane] != '0;
    assign credit_two[lane] = uplink_credit[lane] >= CREDIT_COUNT_BITS'(2);
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_return <= '0;
      uplink_credit <= '0;
    end else begin
      credit_return <= up_rsp_credit;
      for (int lane = 0; lane < LANES; lane++) begin
        if (!up_ready) begin
          uplink_credit[lane] <= '0;
        end else begin
          uplink_credit[lane] <= uplink_credit[lane] - CREDIT_COUNT_BITS'(sent[lane]) + CREDIT_COUNT_BITS'(credit_return[lane]);
        end
      end
    end
  end

  // Weighted rounds. A requester with quota left is served first. When none
  // that asks has quota, every quota is reloaded from its weight, less the
  // grants that it took without quota in the round before.
  logic [REQUESTERS-1:0][QUOTA_BITS-1:0] quota;
  logic [REQUESTERS-1:0][QUOTA_BITS-1:0] quota_now;
  logic [REQUESTERS-1:0][QUOTA_BITS-1:0] weight;
  logic [REQUESTERS-1:0][QUOTA_BITS-1:0] debt;
  logic [REQUESTERS-1:0][QUOTA_BITS-1:0] debt_next;
  logic [REQUESTERS-1:0][QUOTA_BITS-1:0] fresh;
  logic [REQUESTERS-1:0]                 spare;
  logic                                  reload;
  logic [REQUESTERS-1:0]                 request_next;
  logic [REQUESTERS-1:0]                 quota_left;
  logic [REQUESTERS-1:0]                 in_round;
  logic                                  round_over;
  logic [REQUESTERS-1:0]                 next_member;
  logic [REQUESTERS-1:0]                 start_members;
  logic [REQUESTERS-1:0]                 start_pool;
  logic [REQUESTERS-1:0]                 pool;
  logic [REQUESTERS-1:0]                 pool_first;
  logic [REQUESTERS-1:0]                 pool_last;
  logic                                  pool_several;
  logic [REQUESTERS-1:0]                 outside_round;
  logic [REQUESTERS-1:0]                 outside_start;
  logic [REQUESTERS-1:0]                 outside;
  logic [REQUESTERS-1:0]                 outside_first;
  logic [REQUESTERS-1:0]                 outside_mask;
  logic                                  outside_taken;
  logic                                  outside_granted;
  logic [REQUESTERS-1:0]                 second;
  logic [LANES-1:0]                      lane_busy;
  logic [LANES-1:0]                      credit_ahead;
  logic [LANES-1:0][REQUESTERS-1:0]      pregrant_next;

  assign weight = {top_weight, port_weight};

  // Predict who holds a flit next cycle. A candidate with one flit may leave
  // now by the late pick, so it waits for the next decision.
  assign request_next = holds_two | (holds_one & ~pregranted & ~candidate);

  // A round that ends reloads the quotas in the next cycle, so the end of
  // the decision path drives one flag and not every quota.
  assign quota_now = reload ? fresh : quota;

  // Tell who reloads above zero, after this cycle's grant without quota
  for (genvar requester = 0; requester < REQUESTERS; requester++) begin : g_quota
    logic weight_left;
    logic held_left;
    logic member_if_spare;
    logic member_if_not;

    assign spare[requester] = pregranted[requester] && quota_now[requester] == '0;
    assign weight_left = fresh[requester] >= QUOTA_BITS'(2) || (fresh[requester] == QUOTA_BITS'(1) && !pregranted[requester]);
    assign held_left = quota[requester] >= QUOTA_BITS'(2) || (quota[requester] == QUOTA_BITS'(1) && !pregranted[requester]);
    assign quota_left[requester] = reload ? weight_left : held_left;

    assign member_if_spare = reload ? weight[requester] >= QUOTA_BITS'(2) : fresh[requester] >= QUOTA_BITS'(2);
    assign member_if_not = reload || fresh[requester] != '0;
    assign next_member[requester] = spare[requester] ? member_if_spare : member_if_not;
  end

  // A new round begins with the requesters that reload above zero, or with
  // every requester if none does, so that a lane is never left idle.
  assign in_round = request_next & quota_left;
  assign round_over = !(|in_round);
  assign start_members = request_next & next_member;
  assign start_pool = |start_members ? start_members : request_next;
  assign pool = round_over ? start_pool : in_round;
  assign pool_first = lowest(pool);
  assign pool_last = highest(pool);
  assign pool_several = |(pool & ~pool_first);

  // A lane that the round leaves free goes to a requester without quota,
  // taken in turn so that the spare grants spread evenly.
  assign outside_round = request_next & ~in_round;
  assign outside_start = request_next & ~start_pool;
  assign outside = round_over ? outside_start : outside_round;

  function automatic logic [REQUESTERS-1:0] in_turn(input logic [REQUESTERS-1:0] bits,
                                                    input logic [REQUESTERS-1:0] mask);
    return |(bits & mask) ? lowest(bits & mask) : lowest(bits);
  endfunction

  assign outside_first = round_over ? in_turn(outside_start, outside_mask) : in_turn(outside_round, outside_mask);
  assign second = pool_several ? pool_last : outside_first;

  // Count a lane as used now when the late pick could take it, so that the
  // credit a pregrant relies on is always there.
  for (genvar lane = 0; lane < LANES; lane++) begin : g_ahead
    assign lane_busy[lane] = (|pregrant[lane]) || (lane_open[lane] && |candidate);
    assign credit_ahead[lane] = up_ready && (credit_return[lane] || (lane_busy[lane] ? credit_two[lane] : credit_one[lane]));
  end

  always_comb begin
    pregrant_next[0] = credit_ahead[0] ? pool_first : '0;
    if (!credit_ahead[1]) begin
      pregrant_next[1] = '0;
    end else if (credit_ahead[0]) begin
      pregrant_next[1] = second;
    end else begin
      pregrant_next[1] = pool_first;
    end
  end

  // Charge a spare grant to the next round. A reload charges at most the
  // weight, so a requester sits out at most one round. The next reload
  // value is registered to keep the subtraction off the decision path.
  always_comb begin
    for (int requester = 0; requester < REQUESTERS; requester++) begin
      if (reload) begin
        debt_next[requester] = QUOTA_BITS'(spare[requester]);
      end else if (spare[requester] && debt[requester] != '1) begin
        debt_next[requester] = debt[requester] + QUOTA_BITS'(1);
      end else begin
        debt_next[requester] = debt[requester];
      end
    end
  end

  // The turn moves a cycle after the grant, from the registered pregrant,
  // to keep the mask off the end of the decision path.
  assign outside_taken = !pool_several && |(pregrant_next[1] & outside);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pregrant <= '0;
      quota <= '0;
      debt <= '0;
      fresh <= '0;
      reload <= 1'b1;
      outside_mask <= '1;
      outside_granted <= 1'b0;
    end else begin
      pregrant <= pregrant_next;
      reload <= round_over;
      outside_granted <= outside_taken;
      if (outside_granted) begin
        for (int requester = 0; requester < REQUESTERS; requester++) begin
          outside_mask[requester] <= |(pregrant[1] & REQUESTERS'((1 << requester) - 1));
        end
      end
      for (int requester = 0; requester < REQUESTERS; requester++) begin
        if (pregranted[requester] && quota_now[requester] != '0) begin
          quota[requester] <= quota_now[requester] - QUOTA_BITS'(1);
        end else begin
          quota[requester] <= quota_now[requester];
        end
      end

      debt <= debt_next;
      for (int requester = 0; requester < REQUESTERS; requester++) begin
        fresh[requester] <= weight[requester] > debt_next[requester] ? weight[requester] - debt_next[requester] : '0;
      end
    end
  end

  // Checks start once reset has been low for five cycles, which the random
  // start of the four-stage reset tree cannot fake; synthesis drops this.
  logic [2:0] reset_cycles = '0;
  always_ff @(posedge clk) reset_cycles <= (reset_cycles == 3'd5) ? 3'd5 : (rst_n ? 3'd0 : reset_cycles + 3'd1);

  // check the grants
  always_ff @(posedge clk) begin
    if (rst_n && reset_cycles == 3'd5) begin
      assert (!(|(select[0] & select[1])));
      assert (((select[0] & (select[0] - 1'b1)) == '0) && ((select[1] & (select[1] - 1'b1)) == '0));
      assert (!(|(granted & ~holds_one)));
      assert (!(sent[0] && !credit_one[0]) && !(sent[1] && !credit_one[1]));
    end
  end

endmodule
