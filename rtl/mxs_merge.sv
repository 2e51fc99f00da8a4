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
  localparam int QUOTA_BITS = 5;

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

  // Weighted rounds. Each cycle grants the requester with the most quota
  // left and a second one with quota, so that the rounds end with at most
  // one grant over. A round ends when fewer than two requesters that ask
  // have quota, and every quota then grows by its weight, so that what a
  // requester has left or owes is carried into the next round. Quotas are
  // held plus one, from 0 (owing one grant) to the weight plus 3.
  localparam int LEVELS = 19;

  logic [REQUESTERS-1:0][QUOTA_BITS-1:0] quota;
  logic [REQUESTERS-1:0][QUOTA_BITS-1:0] fresh;
  logic [REQUESTERS-1:0][QUOTA_BITS-1:0] fresh_again;
  logic [REQUESTERS-1:0][QUOTA_BITS-1:0] quota_after;
  logic [REQUESTERS-1:0][QUOTA_BITS-1:0] fresh_next;
  logic [REQUESTERS-1:0][3:0]            weight;
  logic [REQUESTERS-1:0]                 waiting;
  logic                                  reload;
  logic [REQUESTERS-1:0][LEVELS-1:2]     held_level;
  logic [REQUESTERS-1:0][LEVELS-1:2]     start_level;
  logic [REQUESTERS-1:0]                 request_next;
  logic [REQUESTERS-1:0]                 held_members;
  logic [REQUESTERS-1:0]                 start_members;
  logic [REQUESTERS-1:0]                 held_most;
  logic [REQUESTERS-1:0]                 start_most;
  logic [LEVELS-1:3]                     held_top;
  logic [LEVELS-1:3]                     start_top;
  logic                                  round_over;
  logic [REQUESTERS-1:0]                 start_pool;
  logic [REQUESTERS-1:0]                 start_leaders;
  logic [REQUESTERS-1:0]                 pool;
  logic [REQUESTERS-1:0]                 leaders;
  logic [REQUESTERS-1:0]                 leader_first;
  logic [REQUESTERS-1:0]                 leader_last;
  logic                                  leaders_several;
  logic [REQUESTERS-1:0]                 followers;
  logic [REQUESTERS-1:0]                 follower_last;
  logic                                  pool_several;
  logic [REQUESTERS-1:0]                 outside;
  logic [REQUESTERS-1:0]                 outside_first;
  logic [REQUESTERS-1:0]                 outside_mask;
  logic                                  outside_taken;
  logic [REQUESTERS-1:0]                 outside_offered;
  logic [REQUESTERS-1:0]                 second;
  logic [LANES-1:0]                      lane_busy;
  logic [LANES-1:0]                      credit_ahead;
  logic [LANES-1:0][REQUESTERS-1:0]      pregrant_next;

  assign weight = {top_weight, port_weight};
  assign waiting = holds_one | arrived;

  function automatic logic several(input logic [REQUESTERS-1:0] bits);
    logic seen = 1'b0;
    logic result = 1'b0;
    for (int index = 0; index < REQUESTERS; index++) begin
      result = result | (seen & bits[index]);
      seen = seen | bits[index];
    end
    return result;
  endfunction

  // Predict who holds a flit next cycle. A candidate with one flit may leave
  // now by the late pick, so it waits for the next decision.
  assign request_next = holds_two | (holds_one & ~pregranted & ~candidate);

  // Compare the quotas as levels, after this cycle's grants. The start of a
  // round sees them reloaded, from values prepared a cycle ahead so that no
  // adder lies on the decision path. Each register is compared before the
  // reload picks one, to keep the compares off the late reload flag.
  for (genvar requester = 0; requester < REQUESTERS; requester++) begin : g_level
    for (genvar level = 2; level < LEVELS; level++) begin : g_value
      logic held_here;
      logic held_above;
      logic start_here;
      logic start_above;

      assign held_here = reload ? fresh[requester] >= QUOTA_BITS'(level) : quota[requester] >= QUOTA_BITS'(level);
      assign held_above = reload ? fresh[requester] >= QUOTA_BITS'(level + 1)
                                 : quota[requester] >= QUOTA_BITS'(level + 1);
      assign start_here = reload ? fresh_again[requester] >= QUOTA_BITS'(level)
                                 : fresh[requester] >= QUOTA_BITS'(level);
      assign start_above = reload ? fresh_again[requester] >= QUOTA_BITS'(level + 1)
                                  : fresh[requester] >= QUOTA_BITS'(level + 1);
      assign held_level[requester][level] = pregranted[requester] ? held_above : held_here;
      assign start_level[requester][level] = pregranted[requester] ? start_above : start_here;
    end

    assign held_members[requester] = request_next[requester] && held_level[requester][2];
    assign start_members[requester] = request_next[requester] && start_level[requester][2];
  end

  // Find the requesters with the most quota
  always_comb begin
    held_top = '0;
    start_top = '0;
    for (int level = 3; level < LEVELS; level++) begin
      for (int requester = 0; requester < REQUESTERS; requester++) begin
        held_top[level] = held_top[level] | (held_members[requester] & held_level[requester][level]);
        start_top[level] = start_top[level] | (start_members[requester] & start_level[requester][level]);
      end
    end
    for (int requester = 0; requester < REQUESTERS; requester++) begin
      held_most[requester] = held_members[requester];
      start_most[requester] = start_members[requester];
      for (int level = 3; level < LEVELS; level++) begin
        held_most[requester] = held_most[requester] & (held_level[requester][level] | !held_top[level]);
        start_most[requester] = start_most[requester] & (start_level[requester][level] | !start_top[level]);
      end
    end
  end

  // A new round begins with the requesters that reload above zero, or with
  // every requester if none does, so that a lane is never left idle.
  assign round_over = !several(held_members);
  assign start_pool = |start_members ? start_members : request_next;
  assign start_leaders = |start_members ? start_most : request_next;
  assign pool = round_over ? start_pool : held_members;
  assign leaders = round_over ? start_leaders : held_most;
  assign leader_first = lowest(leaders);
  assign leader_last = highest(leaders);
  assign leaders_several = several(leaders);
  assign followers = pool & ~leaders;
  assign follower_last = highest(followers);
  assign pool_several = leaders_several || |followers;

  // A lane that the pool leaves free goes to a requester without quota,
  // taken in turn, and is charged to its quota.
  assign outside = request_next & ~pool;

  function automatic logic [REQUESTERS-1:0] in_turn(input logic [REQUESTERS-1:0] bits,
                                                    input logic [REQUESTERS-1:0] mask);
    return |(bits & mask) ? lowest(bits & mask) : lowest(bits);
  endfunction

  assign outside_first = in_turn(outside, outside_mask);

  always_comb begin
    if (leaders_several) begin
      second = leader_last;
    end else if (|followers) begin
      second = follower_last;
    end else begin
      second = outside_first;
    end
  end

  // Count a lane as used now when the late pick could take it, so that the
  // credit a pregrant relies on is always there.
  for (genvar lane = 0; lane < LANES; lane++) begin : g_ahead
    assign lane_busy[lane] = (|pregrant[lane]) || (lane_open[lane] && |candidate);
    assign credit_ahead[lane] = up_ready && (credit_return[lane] || (lane_busy[lane] ? credit_two[lane] : credit_one[lane]));
  end

  always_comb begin
    pregrant_next[0] = credit_ahead[0] ? leader_first : '0;
    if (!credit_ahead[1]) begin
      pregrant_next[1] = '0;
    end else if (credit_ahead[0]) begin
      pregrant_next[1] = second;
    end else begin
      pregrant_next[1] = leader_first;
    end
  end

  // Charge each pregrant to the quota, one owed grant at most, and prepare
  // the reload values for the next two rounds. Both registers are worked
  // out before the reload flag picks one, and the sums are formed beside the
  // charge, to keep the adders in parallel and off the decision path. A
  // requester with nothing waiting reloads its bare weight.
  typedef struct packed {
    logic [QUOTA_BITS-1:0] after;
    logic [QUOTA_BITS-1:0] once;
    logic [QUOTA_BITS-1:0] twice;
  } charge_t;

  function automatic charge_t charge(input logic [QUOTA_BITS-1:0] held, input logic granted_now,
                                     input logic [3:0] weight_now);
    logic [QUOTA_BITS-1:0] add = QUOTA_BITS'(weight_now);
    logic                  charged = granted_now && held != '0;
    logic                  full = held >= QUOTA_BITS'(4) || (held == QUOTA_BITS'(3) && !charged);
    logic [QUOTA_BITS-1:0] once_sum = charged ? held + add - QUOTA_BITS'(1) : held + add;
    logic [QUOTA_BITS-1:0] twice_sum = charged ? held + 2 * add - QUOTA_BITS'(1) : held + 2 * add;
    charge_t result;

    // Hold at most the weight plus 2 grants
    result.after = charged ? held - QUOTA_BITS'(1) : held;
    result.once = full ? add + QUOTA_BITS'(3) : once_sum;
    result.twice = full || once_sum >= QUOTA_BITS'(3) ? add + QUOTA_BITS'(3) : twice_sum;
    return result;
  endfunction

  logic [REQUESTERS-1:0][QUOTA_BITS-1:0] fresh_again_next;

  for (genvar requester = 0; requester < REQUESTERS; requester++) begin : g_quota
    charge_t from_fresh;
    charge_t from_held;
    charge_t charged;

    assign from_fresh = charge(fresh[requester], pregranted[requester], weight[requester]);
    assign from_held = charge(quota[requester], pregranted[requester], weight[requester]);
    assign charged = reload ? from_fresh : from_held;
    assign quota_after[requester] = charged.after;
    assign fresh_next[requester] = waiting[requester] ? charged.once : QUOTA_BITS'(weight[requester]) + QUOTA_BITS'(1);
    assign fresh_again_next[requester] = waiting[requester] ? charged.twice
                                                            : QUOTA_BITS'(weight[requester]) + QUOTA_BITS'(1);
  end

  // The turn moves a cycle after the grant, from the registered pregrant
  // and offer, to keep the mask off the end of the decision path.
  assign outside_taken = |(pregrant[1] & outside_offered);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pregrant <= '0;
      quota <= '0;
      fresh <= '0;
      fresh_again <= '0;
      reload <= 1'b1;
      outside_mask <= '1;
      outside_offered <= '0;
    end else begin
      pregrant <= pregrant_next;
      reload <= round_over;
      outside_offered <= pool_several ? '0 : outside;
      if (outside_taken) begin
        for (int requester = 0; requester < REQUESTERS; requester++) begin
          outside_mask[requester] <= |(pregrant[1] & REQUESTERS'((1 << requester) - 1));
        end
      end
      quota <= quota_after;
      fresh <= fresh_next;
      fresh_again <= fresh_again_next;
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
