// Erinome-MXS fabric and link-layer models

package mxs_peers_pkg;

  import mxs_reference_pkg::*;

  // Fabric on the two upstream lanes
  class mxs_fabric_model;
    mxs_reference_model model;

    // Requests waiting for a lane credit
    mxs_request pending[LANES][$];
    int max_open = REQUESTER_TAGS;

    // Request credits, each spent from the cycle after it is seen
    int credits[LANES];
    int credits_seen[LANES];
    int first_credit_cycle[LANES];
    int first_send_cycle[LANES];
    int sent[LANES];
    mxs_request last_sent[LANES];
    bit ready_last;

    // Response credits granted to the switch
    int initial_response_credits = 31;
    int return_delay = 1;
    bit hold_returns;
    int response_credits[LANES];
    int grants[LANES];
    int returns[LANES][$];

    function new(mxs_reference_model model);
      this.model = model;
      for (int lane = 0; lane < LANES; lane++) begin
        first_credit_cycle[lane] = -1;
        first_send_cycle[lane] = -1;
      end
    endfunction

    function bit idle();
      return pending[0].size() == 0 && pending[1].size() == 0;
    endfunction

    function void step(input bit ready, input logic [LANES-1:0] request_credit, input logic [LANES-1:0] response_valid,
                       output logic [LANES-1:0] request_valid, output logic [LANES*FLIT_BITS-1:0] request_flit,
                       output logic [LANES-1:0] response_credit);
      request_valid = '0;
      request_flit = '0;
      response_credit = '0;

      // Drop every credit while the switch is not ready
      if (!ready) begin
        for (int lane = 0; lane < LANES; lane++) begin
          credits[lane] = 0;
          credits_seen[lane] = 0;
          response_credits[lane] = 0;
          grants[lane] = 0;
          returns[lane].delete();
        end
        ready_last = 0;
        return;
      end

      // Grant the initial response credits at each rise
      if (!ready_last)
        for (int lane = 0; lane < LANES; lane++) begin
          grants[lane] = initial_response_credits;
          first_credit_cycle[lane] = -1;
          first_send_cycle[lane] = -1;
        end
      ready_last = 1;

      for (int lane = 0; lane < LANES; lane++) begin

        // Collect request credits
        credits[lane] += credits_seen[lane];
        credits_seen[lane] = request_credit[lane];
        if (request_credit[lane] && first_credit_cycle[lane] < 0) first_credit_cycle[lane] = now;
        if (credits[lane] + credits_seen[lane] > LANE_ENTRIES)
          fail($sformatf("lane %0d: the switch granted more than %0d request credits", lane, LANE_ENTRIES));

        // Take response flits and return their credits
        if (response_valid[lane]) begin
          if (response_credits[lane] == 0) fail($sformatf("uplink lane %0d: response flit without a credit", lane));
          else response_credits[lane]--;
          returns[lane].push_back(now + return_delay);
        end
        if (grants[lane] > 0) begin
          response_credit[lane] = 1'b1;
          grants[lane]--;
          response_credits[lane]++;
        end else if (!hold_returns && returns[lane].size() > 0 && returns[lane][0] <= now) begin
          void'(returns[lane].pop_front());
          response_credit[lane] = 1'b1;
          response_credits[lane]++;
        end

        // Send the next request
        if (credits[lane] > 0 && pending[lane].size() > 0 && model.open_requests < max_open &&
            model.free_tags.size() > 0) begin
          mxs_request request = pending[lane].pop_front();
          int tag = model.take_requester_tag();
          request.requester_tag = tag[7:0];
          request.flit[15:8] = tag[7:0];
          request.lane = lane;
          model.accept_request(request);
          request_valid[lane] = 1'b1;
          request_flit[FLIT_BITS*lane +: FLIT_BITS] = request.flit;
          credits[lane]--;
          sent[lane]++;
          last_sent[lane] = request;
          if (first_send_cycle[lane] < 0) first_send_cycle[lane] = now;
        end
      end
    endfunction
  endclass

  // Link layer and memory buffer on one port
  class mxs_link_model;
    int port;
    mxs_reference_model model;
    mxs_random random;
    bit ready_last;
    int ready_fall_cycle = -1;

    // Request credits granted to the switch
    int initial_credits[CLASSES];
    int credits_out[CLASSES];
    int grants[CLASSES];
    int returns[CLASSES][$];
    int return_delay_low = 1;
    int return_delay_high = 2;
    bit hold_credits;

    // Response credits granted by the switch
    int response_credits;
    int response_credits_seen;

    // Round trip, from the request on dn_req_flit to the last response flit
    int round_trip_low = 8;
    int round_trip_high = 8;

    // Share of reads whose flit 1 comes back ahead of flit 0
    int reverse_percent;

    // Requests answered out of the ordinary
    int hold_requests;
    int first_only_requests;
    int error_requests;
    bit error_after_first;
    bit keep_held;
    flit_t held[$];

    // Misbehaviour that the link rules allow
    int flit_gap;
    int mismatch_percent;
    int error_percent;
    int duplicate_percent;
    int trickle_percent;
    int late_fall_cycles;
    bit late_credits;
    int strays;
    int strays_sent;

    // Stale flit on every response credit that no answer needs
    bit stream_stale;
    int stale_sent;

    // Flits sent to waiting tags that must not take them
    int misfits;
    bit [TAGS-1:0] misfit_read_tags;
    bit [TAGS-1:0] misfit_write_tags;

    // Round trips and kinds planned for the next requests, in arrival order
    int plan_delay[$];
    bit plan_error[$];

    // Response flits in order of their due cycle
    flit_t schedule_flit[$];
    int schedule_due[$];
    int received;
    int received_class[CLASSES];
    int sent_flits;

    function new(int port, mxs_reference_model model, int seed);
      this.port = port;
      this.model = model;
      random = new(seed);
      for (int c = 0; c < CLASSES; c++) initial_credits[c] = 16;
    endfunction

    function bit idle();
      return schedule_flit.size() == 0 && held.size() == 0;
    endfunction

    function void set_round_trip(int low, int high);
      round_trip_low = low;
      round_trip_high = high;
    endfunction

    function logic [255:0] response_data(logic [255:0] request_data, int slot);
      logic [255:0] data = {request_data[127:0], request_data[255:128]};
      return data ^ {8{32'h9E37_79B9 * (slot + 1) + port}};
    endfunction

    function void schedule(flit_t flit, int due);
      int position = schedule_due.size();
      while (position > 0 && schedule_due[position - 1] > due) position--;
      schedule_flit.insert(position, flit);
      schedule_due.insert(position, due);
    endfunction

    // Answer a request as the memory buffer does
    function void answer(flit_t request, int round_trip, bit error, int first_too = -1);
      logic [2:0] opcode = opcode_of(request);
      int flits = opcode == OP_READ ? 2 : 1;
      logic [2:0] response_opcode = (opcode == OP_READ || opcode == OP_CONFIG_READ) ? OP_READ_RESPONSE
                                                                                   : OP_WRITE_RESPONSE;
      int last_due = now + (round_trip < flits ? flits : round_trip);
      bit reverse = flits == 2 && random.chance(reverse_percent);
      bit first = first_too < 0 ? error_after_first : first_too != 0;
      int gap;
      flit_t flit;

      if (error) begin
        if (first && flits == 2) begin
          flit = header(response_opcode, class_of(request), 0, 1'b0, 1'b0, tag_of(request), hops_of(request),
                        request[43:20], request[63:44]);
          flit[319:64] = response_data(request[319:64], 0);
          schedule(flit, last_due - 1);
        end
        flit = header(OP_ERROR, class_of(request), 0, 1'b1, 1'b0, tag_of(request), hops_of(request), request[43:20],
                      request[63:44]);
        flit[319:64] = response_data(request[319:64], 2);
        schedule(flit, last_due);
        return;
      end

      // Wrong opcode or index ahead of the answer
      if (random.chance(mismatch_percent)) begin
        bit wrong_index = flits == 1 && random.chance(50);
        logic [2:0] wrong_opcode = response_opcode == OP_READ_RESPONSE ? OP_WRITE_RESPONSE : OP_READ_RESPONSE;
        flit = header(wrong_index ? response_opcode : wrong_opcode, class_of(request), wrong_index ? 1 : 0, 1'b1, 1'b0,
                      tag_of(request), hops_of(request), request[43:20], request[63:44]);
        flit[319:64] = response_data(request[319:64], 3);
        schedule(flit, last_due - flits - flit_gap - 1);
      end

      gap = 1 + random.range(0, flit_gap);
      for (int slot = 0; slot < flits; slot++) begin
        int position = reverse ? slot : flits - 1 - slot;
        flit = header(response_opcode, class_of(request), slot, slot == flits - 1, 1'b0, tag_of(request),
                      hops_of(request), request[43:20], request[63:44]);
        flit[319:64] = response_data(request[319:64], slot);
        schedule(flit, last_due - gap * position);
      end
    endfunction

    function void receive(flit_t request);
      int traffic_class = class_of(request);
      if (credits_out[traffic_class] == 0) begin
        fail($sformatf("port %0d: request of class %0d sent without a link credit", port, traffic_class));
      end else begin
        credits_out[traffic_class]--;
      end
      returns[traffic_class].push_back(now + random.range(return_delay_low, return_delay_high));
      received++;
      received_class[traffic_class]++;

      if (plan_delay.size() > 0) begin
        answer(request, plan_delay.pop_front(), plan_error.pop_front(), 0);
      end else if (hold_requests > 0) begin
        hold_requests--;
        held.push_back(request);
      end else if (first_only_requests > 0 && opcode_of(request) == OP_READ) begin
        flit_t flit = header(OP_READ_RESPONSE, class_of(request), 0, 1'b0, 1'b0, tag_of(request), hops_of(request),
                             request[43:20], request[63:44]);
        first_only_requests--;
        flit[319:64] = response_data(request[319:64], 0);
        schedule(flit, now + random.range(round_trip_low, round_trip_high));
      end else if (error_requests > 0) begin
        error_requests--;
        answer(request, random.range(round_trip_low, round_trip_high), 1);
      end else if (random.chance(error_percent)) begin
        answer(request, random.range(round_trip_low, round_trip_high), 1, random.chance(50));
      end else begin
        answer(request, random.range(round_trip_low, round_trip_high), 0);
      end
    endfunction

    // Answer the held requests from now on
    function void release_held(bit error = 0);
      while (held.size() > 0)
        answer(held.pop_front(), random.range(round_trip_low, round_trip_high), error, random.chance(50));
    endfunction

    // Answer one held request, picked at random
    function void release_one(bit error = 0);
      int position;
      flit_t request;
      if (held.size() == 0) return;
      position = random.range(0, held.size() - 1);
      request = held[position];
      held.delete(position);
      answer(request, random.range(round_trip_low, round_trip_high), error || random.chance(error_percent),
             random.chance(50));
    endfunction

    // Answer the held request of one tag index
    function bit release_index(int index, bit error = 0);
      foreach (held[position])
        if (int'(held[position][13:8]) == index) begin
          flit_t request = held[position];
          held.delete(position);
          answer(request, random.range(round_trip_low, round_trip_high), error, random.chance(50));
          return 1;
        end
      return 0;
    endfunction

    // Answer every held request except the last one, and return its tag index
    function int release_all_but_last();
      flit_t kept;
      if (held.size() == 0) return -1;
      kept = held.pop_back();
      release_held();
      held.push_back(kept);
      return int'(kept[13:8]);
    endfunction

    // Late answers in random order, reads in part
    function void release_late(int flit_percent);
      while (held.size() > 0) begin
        int position = random.range(0, held.size() - 1);
        flit_t request = held[position];
        int flits = opcode_of(request) == OP_READ ? 2 : 1;
        logic [2:0] response_opcode = (opcode_of(request) == OP_READ || opcode_of(request) == OP_CONFIG_READ) ?
                                      OP_READ_RESPONSE : OP_WRITE_RESPONSE;
        held.delete(position);
        if (random.chance(error_percent)) begin
          flit_t flit = header(OP_ERROR, class_of(request), 0, 1'b1, 1'b0, tag_of(request), hops_of(request),
                               request[43:20], request[63:44]);
          flit[319:64] = response_data(request[319:64], 2);
          schedule(flit, now + random.range(1, 60));
          continue;
        end
        for (int slot = 0; slot < flits; slot++)
          if (flits == 1 || random.chance(flit_percent)) begin
            flit_t flit = header(response_opcode, class_of(request), slot, slot == flits - 1, 1'b0, tag_of(request),
                                 hops_of(request), request[43:20], request[63:44]);
            flit[319:64] = response_data(request[319:64], slot);
            schedule(flit, now + random.range(1, 60));
          end
      end
    endfunction

    // Queue one response flit for a held request, due at once
    function void queue_response(flit_t request, logic [2:0] opcode, int slot, bit fits);
      flit_t flit = header(opcode, class_of(request), slot, opcode != OP_READ_RESPONSE || slot == 1, 1'b0,
                           tag_of(request), hops_of(request), request[43:20], request[63:44]);
      flit[319:64] = response_data(request[319:64], fits ? slot : 4 + slot);
      schedule(flit, now);
      if (!fits) misfits++;
    endfunction

    // Answer every held request with its own flits mixed with three that
    // its tag does not expect. A read alternates between flit 0 first and
    // flit 1 first, and its second copy of a flit carries other data.
    function void release_misfits();
      int reads = 0;
      while (held.size() > 0) begin
        flit_t request = held.pop_front();
        int index = int'(request[13:8]);
        bit two_flits = opcode_of(request) == OP_READ;
        logic [2:0] own = (opcode_of(request) == OP_READ || opcode_of(request) == OP_CONFIG_READ) ? OP_READ_RESPONSE
                                                                                                  : OP_WRITE_RESPONSE;
        logic [2:0] other = own == OP_READ_RESPONSE ? OP_WRITE_RESPONSE : OP_READ_RESPONSE;

        if (two_flits && reads % 2 == 0) begin
          queue_response(request, other, 0, 0);
          queue_response(request, own, 0, 1);
          queue_response(request, own, 0, 0);
          queue_response(request, other, 1, 0);
          queue_response(request, own, 1, 1);
        end else if (two_flits) begin
          queue_response(request, other, 1, 0);
          queue_response(request, own, 1, 1);
          queue_response(request, own, 1, 0);
          queue_response(request, other, 0, 0);
          queue_response(request, own, 0, 1);
        end else begin
          queue_response(request, other, 0, 0);
          queue_response(request, own, 1, 0);
          queue_response(request, other, 1, 0);
          queue_response(request, own, 0, 1);
        end

        if (two_flits) begin
          reads++;
          misfit_read_tags[index] = 1'b1;
        end else begin
          misfit_write_tags[index] = 1'b1;
        end
      end
    endfunction

    // Send a flit that no request asked for
    function void inject(flit_t flit);
      schedule(flit, now);
    endfunction

    function void step(input bit ready, input bit request_valid, input flit_t request_flit, input bit response_credit,
                       output logic [CLASSES-1:0] request_credit, output logic response_valid,
                       output flit_t response_flit);
      request_credit = '0;
      response_valid = 1'b0;
      response_flit = '0;

      // Drop credits and unanswered requests while the port is not ready
      if (!ready) begin
        if (ready_last) ready_fall_cycle = now;
        ready_last = 0;

        // Send stray flits and credits before acting on the fall
        if (now - ready_fall_cycle < late_fall_cycles) begin
          if (late_credits)
            for (int c = 0; c < CLASSES; c++)
              if (grants[c] > 0) begin
                request_credit[c] = 1'b1;
                grants[c]--;
                credits_out[c]++;
              end
          if (strays > 0 && response_credits > 0) begin
            response_valid = 1'b1;
            response_flit = random.flit();
            response_flit[2:0] = OP_READ_RESPONSE;
            response_credits--;
            strays--;
            strays_sent++;
            model.unjudged_flit(port);
          end
          return;
        end

        for (int c = 0; c < CLASSES; c++) begin
          credits_out[c] = 0;
          grants[c] = 0;
          returns[c].delete();
        end
        response_credits = 0;
        response_credits_seen = 0;
        schedule_flit.delete();
        schedule_due.delete();
        if (!keep_held) held.delete();
        return;
      end
      if (!ready_last)
        for (int c = 0; c < CLASSES; c++) grants[c] = initial_credits[c];
      ready_last = 1;

      // Collect response credits
      response_credits += response_credits_seen;
      response_credits_seen = response_credit;
      if (response_credits + response_credits_seen > RESPONSE_CREDITS)
        fail($sformatf("port %0d: the switch granted more than %0d response credits", port, RESPONSE_CREDITS));

      if (request_valid) receive(request_flit);

      // Grant and return request credits, one per class and cycle
      for (int c = 0; c < CLASSES; c++) begin
        if (grants[c] > 0) begin
          request_credit[c] = 1'b1;
          grants[c]--;
          credits_out[c]++;
        end else if ((!hold_credits || random.chance(trickle_percent)) && returns[c].size() > 0 &&
                     returns[c][0] <= now) begin
          void'(returns[c].pop_front());
          request_credit[c] = 1'b1;
          credits_out[c]++;
        end
      end

      // Send the next due response flit
      if (response_credits > 0 && schedule_flit.size() > 0 && schedule_due[0] <= now) begin
        response_valid = 1'b1;
        response_flit = schedule_flit.pop_front();
        void'(schedule_due.pop_front());
        response_credits--;
        sent_flits++;
        model.link_flit(port, response_flit);
        if (random.chance(duplicate_percent)) schedule(response_flit, now + random.range(1, 4));
      end else if (response_credits > 0 && stream_stale) begin
        response_valid = 1'b1;
        response_flit = random.flit();
        response_flit[2:0] = OP_READ_RESPONSE;
        response_credits--;
        stale_sent++;
        model.unjudged_flit(port);
      end
    endfunction
  endclass

endpackage
