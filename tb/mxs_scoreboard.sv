// Erinome-MXS scoreboard

package mxs_scoreboard_pkg;

  import mxs_reference_pkg::*;

  class mxs_scoreboard;
    mxs_reference_model model;

    // Readiness
    bit checking;
    bit reset_expected;
    bit up_ready_last;
    bit dn_ready_last[PORTS];
    bit port_fell_since_loss[PORTS];
    int restart_fall_cycle[PORTS];
    int ready_fall_cycle[PORTS];
    int restarts[PORTS];
    int up_ready_rises;

    // Last flit driven on each flit output, held while its valid is low
    flit_t last_up_flit[LANES];
    bit up_flit_known[LANES];
    flit_t last_down_flit[PORTS];
    bit down_flit_known[PORTS];
    int held_flit_checks;

    // Upward flit cycles of one port, kept while recording
    bit record_port_cycles;
    int port_flit_cycles[PORTS][$];

    // Requests of one lane, port and class in lane order
    mxs_request lane_order[LANES * PORTS * CLASSES][$];

    // Responses all complete while the port cannot select
    mxs_request strict_order[PORTS][$];
    int strict_checked[PORTS];

    // Per-lane order of the answers and refusals made by the switch
    int last_config_answer[LANES];
    int last_refusal[LANES];

    // Spacing of admission timeouts in one lane
    int admission_refusal_cycle[LANES];
    int admission_refusal_sequence[LANES];
    int admission_spacings;

    // Figures
    bit measuring;
    int measure_cycles;
    int up_flits;
    int own_up_flits;
    int port_up_flits[PORTS];
    int port_down_flits[PORTS];
    int last_port_flit[PORTS];
    int last_own_flit;
    bit starvation_check;
    int starvation_failures;
    bit quiet_timeouts;
    bit uplink_held;

    // Lane alternation for one port and class
    bit alternation_check;
    int alternation_port;
    int alternation_class;
    int alternation_lane = -1;
    int alternation_run;
    int alternation_longest;
    int lane_backlog[LANES];

    function new(mxs_reference_model model);
      this.model = model;
      for (int lane = 0; lane < LANES; lane++) begin
        last_config_answer[lane] = -1;
        last_refusal[lane] = -1;
        admission_refusal_cycle[lane] = -1;
        admission_refusal_sequence[lane] = -1;
      end
      for (int p = 0; p < PORTS; p++) begin
        restart_fall_cycle[p] = -1;
        ready_fall_cycle[p] = -1;
      end
    endfunction

    function int order_key(int lane, int port, int traffic_class);
      return (lane * PORTS + port) * CLASSES + traffic_class;
    endfunction

    // Register a request once the fabric has sent it
    function void sent(mxs_request request);
      if (request.outcome == OUTCOME_STEERED && !request.egress_dropped)
        lane_order[order_key(request.lane, request.port, request.traffic_class)].push_back(request);
      if (alternation_check && request.port == alternation_port && request.traffic_class == alternation_class)
        lane_backlog[request.lane]++;
    endfunction

    function void forget_order(mxs_request request);
      int key = order_key(request.lane, request.port, request.traffic_class);
      foreach (lane_order[key][i])
        if (lane_order[key][i] == request) begin
          lane_order[key].delete(i);
          break;
        end
    endfunction

    function void start_window();
      measuring = 1;
      measure_cycles = 0;
      up_flits = 0;
      own_up_flits = 0;
      for (int p = 0; p < PORTS; p++) begin
        port_up_flits[p] = 0;
        port_down_flits[p] = 0;
      end
    endfunction

    function void stop_window();
      measuring = 0;
    endfunction

    // Judge everything that the switch drives in one cycle
    function void observe(logic up_ready, logic [LANES-1:0] up_req_credit, logic [LANES-1:0] up_rsp_valid,
                          logic [LANES*FLIT_BITS-1:0] up_rsp_flit, logic [PORTS-1:0] dn_ready,
                          logic [PORTS-1:0] dn_req_valid, logic [PORTS*FLIT_BITS-1:0] dn_req_flit,
                          logic [PORTS-1:0] dn_rsp_credit);
      bit up_ready_now = up_ready === 1'b1;

      if (checking) begin
        if ($isunknown({up_ready, up_req_credit, up_rsp_valid, dn_ready, dn_req_valid, dn_rsp_credit}))
          fail("a valid, credit or ready output is unknown");
        if (!up_ready_now && (up_req_credit != 0 || up_rsp_valid != 0))
          fail($sformatf("up_req_credit 0b%b or up_rsp_valid 0b%b while up_ready is low", up_req_credit, up_rsp_valid));
        for (int p = 0; p < PORTS; p++)
          if (dn_ready[p] !== 1'b1 && (dn_req_valid[p] || dn_rsp_credit[p]))
            fail($sformatf("port %0d: dn_req_valid %b and dn_rsp_credit %b while dn_ready is low, %0d cycles after it fell",
                           p, dn_req_valid[p], dn_rsp_credit[p], dn_ready_last[p] ? 0 : now - ready_fall_cycle[p]));
      end

      // Flit outputs change only with their valid. Their value is free from
      // the assertion of rst_n to the first flit after the reset.
      if (reset_expected) begin
        for (int lane = 0; lane < LANES; lane++) up_flit_known[lane] = 0;
        for (int p = 0; p < PORTS; p++) down_flit_known[p] = 0;
      end else if (checking) begin
        for (int lane = 0; lane < LANES; lane++)
          check_held_flit(1, lane, up_rsp_valid[lane] === 1'b1, up_rsp_flit[FLIT_BITS*lane +: FLIT_BITS]);
        for (int p = 0; p < PORTS; p++)
          check_held_flit(0, p, dn_req_valid[p] === 1'b1, dn_req_flit[FLIT_BITS*p +: FLIT_BITS]);
      end

      // Follow the readies
      if (up_ready_last && !up_ready_now) begin
        if (!reset_expected) fail("up_ready fell outside a reset");
        note("up_ready fell, the requests held by the switch are lost");
        model.lose_outstanding();
        model.reset_state();
        foreach (lane_order[key]) lane_order[key].delete();
        for (int p = 0; p < PORTS; p++) port_fell_since_loss[p] = !dn_ready_last[p];
      end
      if (!up_ready_last && up_ready_now) up_ready_rises++;
      up_ready_last = up_ready_now;

      for (int p = 0; p < PORTS; p++) begin
        bit ready_now = dn_ready[p] === 1'b1;
        if (dn_ready_last[p] && !ready_now) begin
          port_fell_since_loss[p] = 1;
          ready_fall_cycle[p] = now;
          if (reset_expected) begin
            restart_fall_cycle[p] = -1;
          end else if (model.restarting[p]) begin
            mxs_request discarded[$];
            for (int index = 0; index < TAGS; index++)
              if (model.tag_state[p][index] == TAG_ACTIVE)
                fail($sformatf("port %0d: dn_ready fell for a link restart while %s waits for its response", p,
                               model.tag_owner[p][index].name()));
            foreach (model.waiting_upward[p][i])
              fail($sformatf("port %0d: dn_ready fell for a link restart before %s left the switch", p,
                             model.waiting_upward[p][i].name()));
            restart_fall_cycle[p] = now;
            model.link_restart(p);
            model.discard_queued(p, discarded);
            foreach (discarded[i]) forget_order(discarded[i]);
            note($sformatf("port %0d: link restart, dn_ready low, %0d queued requests discarded", p,
                           discarded.size()));
          end else begin
            fail($sformatf("port %0d: dn_ready fell outside a reset or link restart", p));
          end
        end
        if (!dn_ready_last[p] && ready_now && ready_fall_cycle[p] >= 0 && now - ready_fall_cycle[p] < RESTART_CYCLES)
          fail($sformatf("port %0d: dn_ready was low for %0d cycles, at least %0d expected", p,
                         now - ready_fall_cycle[p], RESTART_CYCLES));
        if (!dn_ready_last[p] && ready_now && restart_fall_cycle[p] >= 0) begin
          if (now - restart_fall_cycle[p] != RESTART_CYCLES)
            fail($sformatf("port %0d: dn_ready was low for %0d cycles in a link restart, expected %0d", p,
                           now - restart_fall_cycle[p], RESTART_CYCLES));
          model.restarting[p] = 0;
          restart_fall_cycle[p] = -1;
          restarts[p]++;
          note($sformatf("port %0d: link restart over", p));
        end
        dn_ready_last[p] = ready_now;
      end

      // Match the flits
      for (int lane = 0; lane < LANES; lane++)
        if (up_rsp_valid[lane] === 1'b1) upstream_flit(lane, up_rsp_flit[FLIT_BITS*lane +: FLIT_BITS]);
      for (int p = 0; p < PORTS; p++)
        if (dn_req_valid[p] === 1'b1) downstream_flit(p, dn_req_flit[FLIT_BITS*p +: FLIT_BITS]);

      // Check the steady state
      if (measuring) measure_cycles++;
      if ((now % 8) == 0) check_timeouts();
      if (starvation_check) check_starvation();
    endfunction

    // A flit output keeps the last flit driven while its valid is low
    function void check_held_flit(bit uplink, int index, bit valid, flit_t flit);
      flit_t last = uplink ? last_up_flit[index] : last_down_flit[index];
      bit known = uplink ? up_flit_known[index] : down_flit_known[index];
      if (!valid && !known) return;
      if (!valid) begin
        held_flit_checks++;
        if (flit === last) return;
        fail($sformatf("%s %0d: %s changed while its valid was low, %s", uplink ? "uplink lane" : "port", index,
                       uplink ? "up_rsp_flit" : "dn_req_flit", differences(flit, last, '0)));
      end
      if (uplink) begin
        last_up_flit[index] = flit;
        up_flit_known[index] = 1;
      end else begin
        last_down_flit[index] = flit;
        down_flit_known[index] = 1;
      end
    endfunction

    // A request flit on a port
    function void downstream_flit(int port, flit_t flit);
      mxs_request request;
      int key;
      int serial_first = int'(flit[223:192]);
      int serial_second = int'(flit[319:288]);

      if ($isunknown(flit)) fail($sformatf("port %0d: dn_req_flit has unknown bits", port));
      if (model.by_serial.exists(serial_first) && model.by_serial[serial_first].port == port)
        request = model.by_serial[serial_first];
      else if (model.by_serial.exists(serial_second) && model.by_serial[serial_second].port == port)
        request = model.by_serial[serial_second];
      else begin
        fail($sformatf("port %0d: dn_req_flit matches no request sent to this port: %s", port, describe(flit)));
        return;
      end

      if (request.lost) begin
        if (port_fell_since_loss[port])
          fail($sformatf("port %0d: %s was lost in a reset but reached the link afterwards", port, request.name()));
        return;
      end
      if (request.outcome != OUTCOME_STEERED) begin
        fail($sformatf("port %0d: %s should have been %s but reached the link", port, request.name(),
                       request.outcome == OUTCOME_CONFIG ? "answered by the switch" : "refused"));
        return;
      end
      if (request.discarded) begin
        fail($sformatf("port %0d: %s was queued at the link restart and must be discarded", port, request.name()));
        return;
      end
      if (request.egress_dropped) begin
        fail($sformatf("port %0d: %s had an uncorrectable header word and must be dropped", port, request.name()));
        return;
      end
      if (request.seen_downstream) begin
        fail($sformatf("port %0d: %s sent twice", port, request.name()));
        return;
      end
      if (request.refused_late) begin
        fail($sformatf("port %0d: %s was refused and still reached the link", port, request.name()));
        return;
      end

      if (((flit ^ request.downstream_expected) & ~request.downstream_ignore) != 0)
        fail($sformatf("port %0d: %s left with a wrong flit, %s", port, request.name(),
                       differences(flit, request.downstream_expected, request.downstream_ignore)));

      // Keep lane order within one port and class
      key = order_key(request.lane, port, request.traffic_class);
      foreach (lane_order[key][i]) begin
        mxs_request earlier = lane_order[key][i];
        if (earlier == request) break;
        if (earlier.allowed_refusals == 0) begin
          fail($sformatf("port %0d: %s overtook %s of the same lane and class", port, request.name(), earlier.name()));
          break;
        end
      end
      forget_order(request);
      check_alternation(request);

      request.seen_downstream = 1;
      request.downstream_cycle = now;
      if (measuring) port_down_flits[port]++;
      model.allocate(port, request, flit[15:8]);
    endfunction

    // While both lanes press on one port and class, neither lane may be
    // passed over twice in a row.
    function void check_alternation(mxs_request request);
      if (!alternation_check || request.port != alternation_port || request.traffic_class != alternation_class) return;
      lane_backlog[request.lane]--;
      if (request.lane == alternation_lane) alternation_run++;
      else alternation_run = 1;
      alternation_lane = request.lane;
      if (alternation_run >= 3 && lane_backlog[1 - request.lane] >= 12) begin
        fail($sformatf("port %0d: lane %0d passed over twice in a row while it held %0d requests", alternation_port,
                       1 - request.lane, lane_backlog[1 - request.lane]));
      end
      if (alternation_run > alternation_longest) alternation_longest = alternation_run;
    endfunction

    // A response flit on an uplink lane
    function void upstream_flit(int lane, flit_t flit);
      logic [7:0] tag = flit[15:8];
      mxs_request request;
      int code = error_code_of(flit);

      if ($isunknown(flit)) fail($sformatf("uplink lane %0d: up_rsp_flit has unknown bits", lane));
      if (measuring) up_flits++;
      if (!model.outstanding.exists(int'(tag))) begin
        fail($sformatf("uplink lane %0d: response for no open request: %s", lane, describe(flit)));
        return;
      end
      request = model.outstanding[int'(tag)];

      if (request.no_response) begin
        fail($sformatf("uplink lane %0d: %s was %s but got a response", lane, request.name(),
                       request.discarded ? "discarded at a link restart" : "dropped in the egress queue"));
        return;
      end

      // Tag timeout that won the race against an answer inside the window
      if (request.raced && request.outcome == OUTCOME_STEERED && request.up_seen == 0 && !request.timed_out &&
          flit == error_response(request.traffic_class, request.requester_tag, CODE_TAG_TIMEOUT)) begin
        int waited = now - request.downstream_cycle;
        if (waited <= 16 * request.timeout_low)
          fail($sformatf("uplink lane %0d: %s timed out %0d cycles after its request, before %0d", lane,
                         request.name(), waited, 16 * request.timeout_low));
        if (!quiet_timeouts)
          note($sformatf("port %0d: %s timed out after %0d cycles, its answer came too late", request.port,
                         request.name(), waited));
        request.complete = 0;
        model.counter_slack[request.port][COUNT_STALE] += request.race_flits;
        last_port_flit[request.port] = now;
        model.quarantine(request);
        own_flit(request, flit);
        return;
      end

      // Tag timeout answered by the port
      if (request.outcome == OUTCOME_STEERED && !request.complete && request.seen_downstream &&
          flit[2:0] == OP_ERROR && code == CODE_TAG_TIMEOUT) begin
        flit_t expected = error_response(request.traffic_class, request.requester_tag, CODE_TAG_TIMEOUT);
        int waited = now - request.downstream_cycle;
        if (flit != expected)
          fail($sformatf("uplink lane %0d: timeout answer of %s is wrong, %s", lane, request.name(),
                         differences(flit, expected, '0)));
        if (waited <= 16 * request.timeout_low ||
            (waited > 16 * request.timeout_high + 32 + TIMEOUT_UPLINK_SLACK && !port_streaming(request.port) &&
             !uplink_held))
          fail($sformatf("uplink lane %0d: %s timed out %0d cycles after its request, outside %0d to %0d", lane,
                         request.name(), waited, 16 * request.timeout_low, 16 * request.timeout_high + 32));
        if (!quiet_timeouts)
          note($sformatf("port %0d: %s timed out after %0d cycles", request.port, request.name(), waited));
        check_strict_order(request);
        last_port_flit[request.port] = now;
        model.quarantine(request);
        own_flit(request, flit);
        return;
      end

      // Tag timeout of a response that was already complete
      if (request.outcome == OUTCOME_STEERED && request.complete && request.up_seen == 0 &&
          request.up_flit[0][2:0] != OP_ERROR && flit[2:0] == OP_ERROR && code == CODE_TAG_TIMEOUT) begin
        fail($sformatf("port %0d: %s timed out %0d cycles after its request, but its response was complete %0d cycles after it",
                       request.port, request.name(), now - request.downstream_cycle,
                       request.complete_cycle - request.downstream_cycle));
        model.quarantine(request);
        own_flit(request, flit);
        return;
      end

      // Refusal that timing allowed
      if (request.outcome == OUTCOME_STEERED && !request.seen_downstream && request.allowed_refusals != 0 &&
          flit[2:0] == OP_ERROR && code < 32 && request.allowed_refusals[code]) begin
        flit_t expected = error_response(request.traffic_class, request.requester_tag, code);
        if (flit != expected)
          fail($sformatf("uplink lane %0d: refusal of %s is wrong, %s", lane, request.name(),
                         differences(flit, expected, '0)));
        if (code == CODE_ADMISSION && now - request.sent_cycle < model.admission_timeout)
          fail($sformatf("uplink lane %0d: %s refused for admission %0d cycles after it was sent, before the %0d-cycle timeout",
                         lane, request.name(), now - request.sent_cycle, model.admission_timeout));
        if (code == CODE_ADMISSION) check_admission_spacing(request);
        request.refused_late = 1;
        request.code = code;
        model.count_refusal();
        forget_order(request);
        check_refusal_order(request, lane);
        own_flit(request, flit);
        return;
      end

      if (request.outcome == OUTCOME_STEERED && !request.seen_downstream && flit[2:0] == OP_ERROR) begin
        fail($sformatf("uplink lane %0d: %s refused with code %0d, expected to reach port %0d", lane, request.name(),
                       code, request.port));
        model.finish_request(request);
        return;
      end

      if (request.up_count == 0) begin
        fail($sformatf("uplink lane %0d: %s answered before its link response was complete: %s", lane, request.name(),
                       describe(flit)));
        return;
      end

      // Compare with the next flit owed
      if (request.outcome == OUTCOME_CONFIG && request.counter_port >= 0 && flit[63:0] == request.up_flit[0][63:0] &&
          flit[319:96] == request.up_flit[0][319:96] && flit[95:64] >= request.up_flit[0][95:64] &&
          flit[95:64] <= request.up_flit[0][95:64] + request.counter_slack)
        model.settle_counter(request.counter_port, request.counter_kind, int'(flit[95:64]));
      else if (request.outcome == OUTCOME_CONFIG && request.flit[2:0] == OP_CONFIG_READ &&
          flit[63:0] == request.up_flit[0][63:0] && flit[95:64] != request.up_flit[0][95:64])
        fail($sformatf("uplink lane %0d: register 0x%02h read 0x%0h, expected 0x%0h (%s)", lane, request.flit[51:44],
                       flit[95:64], request.up_flit[0][95:64], request.name()));
      else if (((flit ^ request.up_flit[request.up_seen]) & ~request.up_ignore[request.up_seen]) != 0)
        fail($sformatf("uplink lane %0d: flit %0d of %s is wrong, %s", lane, request.up_seen, request.name(),
                       differences(flit, request.up_flit[request.up_seen], request.up_ignore[request.up_seen])));

      request.seen_flit[request.up_seen] = flit;
      if (request.outcome == OUTCOME_STEERED) begin
        if (request.up_seen == 0) begin
          check_port_order(request);
          check_strict_order(request);
        end
        else if (request.up_cycle[0] == now)
          fail($sformatf("uplink: both flits of %s left in one cycle", request.name()));
        request.up_cycle[request.up_seen] = now;
        request.up_seen++;
        last_port_flit[request.port] = now;
        if (record_port_cycles) port_flit_cycles[request.port].push_back(now);
        if (measuring) port_up_flits[request.port]++;
        if (request.up_seen == request.up_count) model.finish_request(request);
        return;
      end

      if (request.outcome == OUTCOME_CONFIG) begin
        if (request.lane_sequence < last_config_answer[request.lane])
          fail($sformatf("uplink: configuration answer of %s left after a later one of its lane", request.name()));
        last_config_answer[request.lane] = request.lane_sequence;
      end else begin
        check_refusal_order(request, lane);
      end
      own_flit(request, flit);
    endfunction

    // A request queued right behind one refused for admission reaches the
    // head as that one leaves, so its own refusal follows A to A+4 cycles
    // later. Eight more cycles cover the head moving up and the uplink.
    function void check_admission_spacing(mxs_request request);
      int lane = request.lane;
      int spacing = now - admission_refusal_cycle[lane];
      if (admission_refusal_sequence[lane] == request.lane_sequence - 1 &&
          request.sent_cycle < admission_refusal_cycle[lane] - 12) begin
        admission_spacings++;
        if (spacing < model.admission_timeout - 2 || spacing > model.admission_timeout + 12)
          fail($sformatf("lane %0d: %s refused %0d cycles after the request ahead of it, admission timeout %0d", lane,
                         request.name(), spacing, model.admission_timeout));
      end
      admission_refusal_cycle[lane] = now;
      admission_refusal_sequence[lane] = request.lane_sequence;
    endfunction

    function void check_refusal_order(mxs_request request, int lane);
      if (request.lane_sequence < last_refusal[request.lane])
        fail($sformatf("uplink lane %0d: refusal of %s left after a later refusal of its lane", lane, request.name()));
      last_refusal[request.lane] = request.lane_sequence;
    endfunction

    function void own_flit(mxs_request request, flit_t flit);
      request.up_cycle[0] = now;
      request.seen_flit[0] = flit;
      request.up_seen = 1;
      last_own_flit = now;
      if (measuring) own_up_flits++;
      model.finish_request(request);
    endfunction

    // Complete responses of one port leave oldest allocation first. Only a
    // response that completed before this one is owed an earlier place.
    function void check_port_order(mxs_request request);
      foreach (model.waiting_upward[request.port][i]) begin
        mxs_request other = model.waiting_upward[request.port][i];
        if (other != request && other.up_seen == 0 && !other.timed_out && !request.timed_out && !other.raced &&
            !request.raced &&
            other.allocation < request.allocation && other.complete_cycle < request.complete_cycle)
          fail($sformatf("port %0d: %s (allocated %0d, complete in cycle %0d) left before the older %s (allocated %0d, complete in cycle %0d)",
                         request.port, request.name(), request.allocation, request.complete_cycle, other.name(),
                         other.allocation, other.complete_cycle));
      end
    endfunction

    function void check_strict_order(mxs_request request);
      int port = request.port;
      int position = -1;
      foreach (strict_order[port][i])
        if (strict_order[port][i] == request) position = i;
      if (position < 0) return;
      if (position > 0)
        fail($sformatf("port %0d: %s (allocated %0d) left ahead of the older %s (allocated %0d), both complete while the port could not select",
                       port, request.name(), request.allocation, strict_order[port][0].name(),
                       strict_order[port][0].allocation));
      strict_order[port].delete(position);
      strict_checked[port]++;
    endfunction

    // A port with a recent flit may still be sending a burst of timeout
    // answers, which delays the later ones past their window
    function bit port_streaming(int port);
      return now - last_port_flit[port] <= 8;
    endfunction

    // Every waiting tag must time out within its window
    function void check_timeouts();
      for (int p = 0; p < PORTS; p++)
        for (int index = 0; index < TAGS; index++)
          if (model.tag_state[p][index] == TAG_ACTIVE) begin
            mxs_request owner = model.tag_owner[p][index];
            if (now - owner.downstream_cycle > 16 * owner.timeout_high + 32 + TIMEOUT_UPLINK_SLACK &&
                !owner.timed_out && !owner.timeout_reported && !port_streaming(p) && !uplink_held) begin
              fail($sformatf("port %0d: %s waited %0d cycles without a tag timeout", p, owner.name(),
                             now - owner.downstream_cycle));
              owner.timeout_reported = 1;
            end
          end
    endfunction

    // Each port with a complete response owed is granted within twice the
    // sum of the nine weights. Twelve cycles cover the path to the merge.
    function void check_starvation();
      int weights = model.top_weight;
      for (int p = 0; p < PORTS; p++) weights += model.port_weight[p];
      for (int p = 0; p < PORTS; p++) begin
        int oldest = -1;
        int since;
        foreach (model.waiting_upward[p][i])
          if (model.waiting_upward[p][i].up_count > 0 && !model.waiting_upward[p][i].timed_out)
            if (oldest < 0 || model.waiting_upward[p][i].complete_cycle < oldest)
              oldest = model.waiting_upward[p][i].complete_cycle;
        if (oldest < 0) continue;
        since = oldest + 12 > last_port_flit[p] ? oldest + 12 : last_port_flit[p];
        if (now - since > 2 * weights + 8) begin
          starvation_failures++;
          fail($sformatf("port %0d: no flit granted for %0d cycles with a complete response waiting", p,
                         now - since));
          last_port_flit[p] = now;
        end
      end
    endfunction

  endclass

endpackage
