// Erinome-MXS reference model

package mxs_reference_pkg;

  // Sizes
  localparam int PORTS = 8;
  localparam int LANES = 2;
  localparam int CLASSES = 4;
  localparam int TAGS = 64;
  localparam int COUNTERS = 7;
  localparam int FLIT_BITS = 320;
  localparam int LANE_ENTRIES = 8;
  localparam int RESPONSE_CREDITS = 8;
  localparam int REQUESTER_TAGS = 256;
  localparam int RESTART_CYCLES = 16;

  // Link round trip at which one port must hold full rate, from the
  // Erinome-MXS interface (Latency and throughput)
  localparam int LINK_ROUND_TRIP_BUDGET = 121;

  // Latency bounds
  localparam int REQUEST_LATENCY_BOUND = 10;
  localparam int RESPONSE_LATENCY_BOUND = 12;

  typedef logic [FLIT_BITS-1:0] flit_t;

  // Opcodes
  localparam logic [2:0] OP_READ = 3'd0;
  localparam logic [2:0] OP_WRITE = 3'd1;
  localparam logic [2:0] OP_CONFIG_READ = 3'd2;
  localparam logic [2:0] OP_CONFIG_WRITE = 3'd3;
  localparam logic [2:0] OP_READ_RESPONSE = 3'd4;
  localparam logic [2:0] OP_WRITE_RESPONSE = 3'd5;
  localparam logic [2:0] OP_ERROR = 3'd6;
  localparam logic [2:0] OP_RESERVED = 3'd7;

  // Error codes
  localparam int CODE_NOT_READY = 1;
  localparam int CODE_ADMISSION = 2;
  localparam int CODE_OPCODE = 3;
  localparam int CODE_TAG_TIMEOUT = 4;
  localparam int CODE_CONFIG = 5;

  // Register map
  localparam int REG_CREDIT_LIMIT = 'h00;
  localparam int REG_PORT_WEIGHT = 'h08;
  localparam int REG_TOP_WEIGHT = 'h10;
  localparam int REG_TAG_TIMEOUT = 'h11;
  localparam int REG_ADMISSION_TIMEOUT = 'h12;
  localparam int REG_PORT_ENABLE = 'h13;
  localparam int REG_INJECT_EGRESS = 'h14;
  localparam int REG_INJECT_REORDER = 'h15;
  localparam int REG_COUNTER = 'h20;
  localparam int REG_REFUSED = 'h60;

  // Error counters of each port
  localparam int COUNT_EGRESS_CORRECTED = 0;
  localparam int COUNT_EGRESS_UNCORRECTABLE = 1;
  localparam int COUNT_REORDER_CORRECTED = 2;
  localparam int COUNT_REORDER_UNCORRECTABLE = 3;
  localparam int COUNT_TIMEOUT = 4;
  localparam int COUNT_STALE = 5;
  localparam int COUNT_QUARANTINED = 6;
  localparam int COUNTER_LIMIT = 'hFFFF;

  // A timeout answer takes the one-flit response path, and the tests that
  // provoke timeouts keep the uplink otherwise quiet.
  localparam int TIMEOUT_UPLINK_SLACK = 12;

  // Run state
  int now;
  int failures;
  int failure_print_limit = 30;
  bit finished;

  function automatic void fail(string message);
    if (finished) return;
    failures++;
    if (failures <= failure_print_limit) $display("FAIL cycle %0d: %s", now, message);
    else if (failures == failure_print_limit + 1) $display("FAIL further failures are counted but not printed");
  endfunction

  function automatic void note(string message);
    $display("cycle %0d: %s", now, message);
  endfunction

  // Header fields
  function automatic logic [2:0] opcode_of(flit_t flit);
    return flit[2:0];
  endfunction

  function automatic int class_of(flit_t flit);
    return int'(flit[4:3]);
  endfunction

  function automatic int index_of(flit_t flit);
    return int'(flit[5]);
  endfunction

  function automatic logic [7:0] tag_of(flit_t flit);
    return flit[15:8];
  endfunction

  function automatic int hops_of(flit_t flit);
    return int'(flit[19:16]);
  endfunction

  function automatic int error_code_of(flit_t flit);
    return int'(flit[47:44]);
  endfunction

  function automatic flit_t header(logic [2:0] opcode, int traffic_class, int index, bit last, bit poison,
                                   logic [7:0] tag, int hops, logic [23:0] path, logic [19:0] attributes);
    flit_t flit = '0;
    flit[2:0] = opcode;
    flit[4:3] = traffic_class[1:0];
    flit[5] = index[0];
    flit[6] = last;
    flit[7] = poison;
    flit[15:8] = tag;
    flit[19:16] = hops[3:0];
    flit[43:20] = path;
    flit[63:44] = attributes;
    return flit;
  endfunction

  // Responses made by the switch itself
  function automatic flit_t switch_response(logic [2:0] opcode, int traffic_class, logic [7:0] tag,
                                            logic [19:0] attributes);
    return header(opcode, traffic_class, 0, 1'b1, 1'b0, tag, 0, 24'h0, attributes);
  endfunction

  function automatic flit_t error_response(int traffic_class, logic [7:0] tag, int code);
    logic [19:0] attributes = '0;
    attributes[3:0] = code[3:0];
    return switch_response(OP_ERROR, traffic_class, tag, attributes);
  endfunction

  // Payload bits of one SEC-DED word that the flit occupies
  function automatic flit_t word_mask(int word);
    flit_t mask = '0;
    for (int bit_index = 57 * word; bit_index < 57 * word + 57; bit_index++)
      if (bit_index < FLIT_BITS) mask[bit_index] = 1'b1;
    return mask;
  endfunction

  function automatic flit_t data_mask();
    flit_t mask = '1;
    mask[63:0] = '0;
    return mask;
  endfunction

  function automatic flit_t tag_mask();
    flit_t mask = '0;
    mask[15:8] = '1;
    return mask;
  endfunction

  // Build a SEC-DED code word as the specification lays it out (SRAM
  // wrappers). Code bit k is Hamming position k, the data bits fill the
  // positions that are not powers of two in ascending order, check bit 2^j
  // covers the positions with bit j set, and bit 0 makes the parity even.
  function automatic logic [63:0] code_word(logic [56:0] data);
    logic [63:0] code = '0;
    int index = 0;
    for (int position = 3; position < 64; position++)
      if ((position & (position - 1)) != 0) begin
        code[position] = data[index];
        index++;
      end
    for (int check = 0; check < 6; check++)
      for (int position = 3; position < 64; position++)
        if ((position & (position - 1)) != 0 && ((position >> check) & 1) != 0)
          code[1 << check] ^= code[position];
    code[0] = ^code[63:1];
    return code;
  endfunction

  // Take one stored word of a flit, whose 22 side bits are written as zero
  function automatic logic [63:0] flit_code_word(flit_t flit, int word);
    logic [341:0] payload = {22'b0, flit};
    return code_word(payload[57 * word +: 57]);
  endfunction

  // The serial number rides in data words 3 and 5, so one injected word
  // never hides it.
  function automatic flit_t with_serial(flit_t flit, int serial);
    flit[223:192] = serial;
    flit[319:288] = serial;
    return flit;
  endfunction

  function automatic string describe(flit_t flit);
    return $sformatf("opcode %0d class %0d index %0d last %0d poison %0d tag 0x%02h hops %0d path 0x%06h attributes 0x%05h data[95:64] 0x%08h",
                     flit[2:0], flit[4:3], flit[5], flit[6], flit[7], flit[15:8], flit[19:16], flit[43:20],
                     flit[63:44], flit[95:64]);
  endfunction

  function automatic string differences(flit_t seen, flit_t expected, flit_t ignore);
    flit_t diff = (seen ^ expected) & ~ignore;
    string text = "";
    if (diff[2:0] != 0) text = {text, $sformatf(" opcode %0d/%0d", seen[2:0], expected[2:0])};
    if (diff[4:3] != 0) text = {text, $sformatf(" class %0d/%0d", seen[4:3], expected[4:3])};
    if (diff[5]) text = {text, $sformatf(" index %0d/%0d", seen[5], expected[5])};
    if (diff[6]) text = {text, $sformatf(" last %0d/%0d", seen[6], expected[6])};
    if (diff[7]) text = {text, $sformatf(" poison %0d/%0d", seen[7], expected[7])};
    if (diff[15:8] != 0) text = {text, $sformatf(" tag 0x%02h/0x%02h", seen[15:8], expected[15:8])};
    if (diff[19:16] != 0) text = {text, $sformatf(" hops %0d/%0d", seen[19:16], expected[19:16])};
    if (diff[43:20] != 0) text = {text, $sformatf(" path 0x%06h/0x%06h", seen[43:20], expected[43:20])};
    if (diff[63:44] != 0) text = {text, $sformatf(" attributes 0x%05h/0x%05h", seen[63:44], expected[63:44])};
    if (diff[319:64] != 0) begin
      int first = -1;
      int count = 0;
      for (int bit_index = 64; bit_index < FLIT_BITS; bit_index++)
        if (diff[bit_index]) begin
          if (first < 0) first = bit_index;
          count++;
        end
      text = {text, $sformatf(" data differs in %0d bits from bit %0d", count, first)};
    end
    return {"seen/expected:", text};
  endfunction

  // Pseudo-random source, the same in every simulator
  class mxs_random;
    logic [31:0] state;

    function new(int seed);
      state = 32'h6A09_E667 ^ seed;
      if (state == 0) state = 32'h1;
      void'(next());
      void'(next());
    endfunction

    function logic [31:0] next();
      state ^= state << 13;
      state ^= state >> 17;
      state ^= state << 5;
      return state;
    endfunction

    function int range(int low, int high);
      if (high <= low) return low;
      return low + int'(next() % (high - low + 1));
    endfunction

    function bit chance(int percent);
      return int'(next() % 100) < percent;
    endfunction

    function flit_t flit();
      flit_t value;
      for (int word = 0; word < FLIT_BITS / 32; word++) value[32*word +: 32] = next();
      return value;
    endfunction
  endclass

  typedef enum int {
    OUTCOME_CONFIG,
    OUTCOME_REFUSED,
    OUTCOME_STEERED
  } outcome_e;

  typedef enum int {
    TAG_FREE,
    TAG_ACTIVE,
    TAG_COMPLETE,
    TAG_QUARANTINED
  } tag_state_e;

  // One request from the fabric and everything the switch owes for it
  class mxs_request;
    int serial;
    int lane;
    flit_t flit;
    logic [7:0] requester_tag;
    int traffic_class;
    int sent_cycle = -1;
    int lane_sequence;
    outcome_e outcome;
    int code;
    int port = -1;

    // Refusal codes that timing may legally give a steered request
    int allowed_refusals;
    bit refused_late;

    // Downstream side
    flit_t downstream_expected;
    flit_t downstream_ignore;
    bit egress_dropped;
    bit seen_downstream;
    int downstream_cycle = -1;
    logic [7:0] switch_tag;
    int allocation = -1;
    logic [2:0] response_opcode;
    int response_flits;
    int timeout_low;
    int timeout_high;

    // Link responses accepted for it
    flit_t held_flit[2];
    flit_t held_ignore[2];
    bit held[2];
    int link_cycle[2];
    bit complete;
    int complete_cycle = -1;
    bit timed_out;
    logic [1:0] missing;
    bit [1:0] arrived_late;
    bit raced;
    int race_flits;
    int read_event[2];

    // Upstream side
    flit_t up_flit[2];
    flit_t up_ignore[2];
    int up_count;
    int up_seen;
    int up_cycle[2];
    flit_t seen_flit[2];
    bit done;
    bit lost;
    bit no_response;
    bit discarded;
    bit timeout_reported;

    // Counter read whose value may include unspecified events
    int counter_port = -1;
    int counter_kind;
    int counter_slack;

    function new(int serial, int lane, flit_t flit);
      this.serial = serial;
      this.lane = lane;
      this.flit = with_serial(flit, serial);
      link_cycle[0] = -1;
      link_cycle[1] = -1;
      up_cycle[0] = -1;
      up_cycle[1] = -1;
      read_event[0] = -1;
      read_event[1] = -1;
    endfunction

    function string name();
      return $sformatf("request %0d (lane %0d, requester tag 0x%02h, opcode %0d, class %0d%s)", serial, lane,
                       requester_tag, flit[2:0], flit[4:3], port >= 0 ? $sformatf(", port %0d", port) : "");
    endfunction
  endclass

  // Transaction-level model of the switch
  class mxs_reference_model;

    // Configuration registers
    int credit_limit[CLASSES];
    int port_weight[PORTS];
    int top_weight;
    int tag_timeout;
    int admission_timeout;
    int port_enable;
    int inject_egress;
    int inject_reorder;
    int counter[PORTS][COUNTERS];
    int counter_slack[PORTS][COUNTERS];
    int refused;
    bit restarting[PORTS];

    // Answers inside the timeout window may complete the tag or come too late
    bit allow_races;

    // Armed injections
    bit egress_armed[PORTS];
    int egress_word[PORTS];
    bit egress_double[PORTS];
    bit reorder_armed[PORTS];
    int reorder_word[PORTS];
    bit reorder_double[PORTS];

    // Soft errors planned in the register-file models. Flit k of a sweep
    // takes one error in each of its six words, at positions that step by
    // one from flit to flit, so 64 flits take every position of every word.
    int egress_sweep[PORTS];
    int egress_swept[PORTS];
    int reorder_sweep[PORTS];
    int reorder_swept[PORTS];
    int soft_errors_planned;

    // Tags of each port
    tag_state_e tag_state[PORTS][TAGS];
    mxs_request tag_owner[PORTS][TAGS];
    int tag_generation[PORTS][TAGS];
    bit generation_known[PORTS][TAGS];
    int index_uses[PORTS][TAGS];
    int allocations[PORTS];

    // Complete responses not yet fully upward, per port
    mxs_request waiting_upward[PORTS][$];

    // Requests
    mxs_request outstanding[int];
    mxs_request by_serial[int];
    int free_tags[$];
    int open_requests;
    int next_serial = 1;
    int lane_sequence[LANES];

    function new();
      for (int tag = 0; tag < REQUESTER_TAGS; tag++) free_tags.push_back(tag);
      reset_state();
    endfunction

    // Return registers, counters and tags to their reset state
    function void reset_state();
      for (int c = 0; c < CLASSES; c++) credit_limit[c] = 16;
      for (int p = 0; p < PORTS; p++) begin
        port_weight[p] = 1;
        restarting[p] = 0;
        egress_armed[p] = 0;
        reorder_armed[p] = 0;
        for (int k = 0; k < COUNTERS; k++) begin
          counter[p][k] = 0;
          counter_slack[p][k] = 0;
        end
        for (int index = 0; index < TAGS; index++) begin
          tag_state[p][index] = TAG_FREE;
          tag_owner[p][index] = null;
          tag_generation[p][index] = 0;
          generation_known[p][index] = 1;
        end
        waiting_upward[p].delete();
      end
      top_weight = 1;
      tag_timeout = 64;
      admission_timeout = 256;
      port_enable = 'hFF;
      inject_egress = 0;
      inject_reorder = 0;
      refused = 0;
    endfunction

    // Drop every unanswered request at a reset. Their requester tags are
    // never used again in the run, so a late answer shows up as a stray tag.
    function void lose_outstanding();
      int tags[$];
      foreach (outstanding[tag]) tags.push_back(tag);
      foreach (tags[i]) begin
        mxs_request request = outstanding[tags[i]];
        request.lost = 1;
        outstanding.delete(tags[i]);
      end
      open_requests = 0;
    endfunction

    function mxs_request new_request(int lane, flit_t flit);
      mxs_request request = new(next_serial, lane, flit);
      next_serial++;
      return request;
    endfunction

    function int take_requester_tag();
      if (free_tags.size() == 0) return -1;
      return free_tags.pop_front();
    endfunction

    function void count(int port, int kind);
      if (counter[port][kind] < COUNTER_LIMIT) counter[port][kind]++;
    endfunction

    // A flit sent while dn_ready is low may or may not count as stale
    function void unjudged_flit(int port);
      counter_slack[port][COUNT_STALE]++;
    endfunction

    // Take the value that a counter read returned within its slack
    function void settle_counter(int port, int kind, int seen);
      counter[port][kind] = seen;
      counter_slack[port][kind] = 0;
    endfunction

    function void count_refusal();
      if (refused < COUNTER_LIMIT) refused++;
    endfunction

    // Predict the outcome of a request as the fabric sends it
    function void accept_request(mxs_request request);
      logic [2:0] opcode = opcode_of(request.flit);
      int hops = hops_of(request.flit);
      request.sent_cycle = now;
      request.lane_sequence = lane_sequence[request.lane]++;
      request.traffic_class = class_of(request.flit);
      outstanding[request.requester_tag] = request;
      by_serial[request.serial] = request;
      open_requests++;

      if (hops == 0 && (opcode == OP_CONFIG_READ || opcode == OP_CONFIG_WRITE)) begin
        request.outcome = OUTCOME_CONFIG;
        configuration_access(request);
      end else if (opcode > OP_CONFIG_WRITE || hops == 0) begin
        refuse(request, CODE_OPCODE);
      end else begin
        request.port = int'(request.flit[22:20]);

        // A request whose outcome depends on timing is steered here, and a
        // refusal with one of its allowed codes is accepted when it comes.
        if (request.allowed_refusals == 0 && (!port_enable[request.port] || restarting[request.port]))
          refuse(request, CODE_NOT_READY);
        else steer(request);
      end
    endfunction

    function void refuse(mxs_request request, int code);
      request.outcome = OUTCOME_REFUSED;
      request.code = code;
      request.up_flit[0] = error_response(request.traffic_class, request.requester_tag, code);
      request.up_ignore[0] = '0;
      request.up_count = 1;
      if (code <= CODE_OPCODE) count_refusal();
    endfunction

    function void steer(mxs_request request);
      flit_t expected = request.flit;
      int port = request.port;
      expected[43:20] = {3'b000, request.flit[43:23]};
      expected[19:16] = request.flit[19:16] - 4'd1;
      request.outcome = OUTCOME_STEERED;
      request.downstream_expected = expected;
      request.downstream_ignore = tag_mask();
      case (opcode_of(request.flit))
        OP_READ: begin
          request.response_opcode = OP_READ_RESPONSE;
          request.response_flits = 2;
        end
        OP_WRITE: begin
          request.response_opcode = OP_WRITE_RESPONSE;
          request.response_flits = 1;
        end
        OP_CONFIG_READ: begin
          request.response_opcode = OP_READ_RESPONSE;
          request.response_flits = 1;
        end
        default: begin
          request.response_opcode = OP_WRITE_RESPONSE;
          request.response_flits = 1;
        end
      endcase

      // Apply an armed egress injection
      if (egress_armed[port] && request.allowed_refusals == 0) begin
        egress_armed[port] = 0;
        if (!egress_double[port]) begin
          count(port, COUNT_EGRESS_CORRECTED);
        end else begin
          count(port, COUNT_EGRESS_UNCORRECTABLE);
          if (egress_word[port] < 2) begin
            request.egress_dropped = 1;
            request.no_response = 1;
            open_requests--;
            forget_generations(port);
          end else begin
            request.downstream_expected[7] = 1'b1;
            request.downstream_ignore |= word_mask(egress_word[port]);
          end
        end
      end else if (egress_sweep[port] > 0 && request.allowed_refusals == 0) begin
        plan_sweep(64, request.downstream_expected, egress_swept[port] + 7 * port, 11);
        egress_sweep[port]--;
        egress_swept[port]++;
        count(port, COUNT_EGRESS_CORRECTED);
      end
    endfunction

    // Plan one single-bit error in each word of a flit that a queue is
    // about to store. The decoder corrects it, so only the counter shows it.
    function void plan_sweep(int depth, flit_t flit, int first, int stride);
      for (int word = 0; word < 6; word++) begin
        logic [63:0] flip = 64'd1 << ((first + stride * word) % 64);
        mxs_soft_error_pkg::plan(depth, flit_code_word(flit, word), flip);
        soft_errors_planned++;
      end
    endfunction

    // A dropped flit allocates and frees one unseen tag, so no generation
    // of a free index can be predicted after it.
    function void forget_generations(int port);
      for (int index = 0; index < TAGS; index++)
        if (tag_state[port][index] == TAG_FREE || tag_state[port][index] == TAG_COMPLETE)
          generation_known[port][index] = 0;
    endfunction

    function bit register_exists(int address);
      if (address <= REG_CREDIT_LIMIT + 3) return 1;
      if (address >= REG_PORT_WEIGHT && address <= REG_INJECT_REORDER) return 1;
      if (address >= REG_COUNTER && address < REG_COUNTER + 8 * PORTS) return (address - REG_COUNTER) % 8 < COUNTERS;
      return address == REG_REFUSED;
    endfunction

    function logic [31:0] register_value(int address);
      if (address <= REG_CREDIT_LIMIT + 3) return credit_limit[address];
      if (address >= REG_PORT_WEIGHT && address < REG_PORT_WEIGHT + PORTS) return port_weight[address - REG_PORT_WEIGHT];
      if (address >= REG_COUNTER && address < REG_COUNTER + 8 * PORTS)
        return counter[(address - REG_COUNTER) / 8][(address - REG_COUNTER) % 8];
      case (address)
        REG_TOP_WEIGHT: return top_weight;
        REG_TAG_TIMEOUT: return tag_timeout;
        REG_ADMISSION_TIMEOUT: return admission_timeout;
        REG_PORT_ENABLE: return port_enable;
        REG_INJECT_EGRESS: return inject_egress;
        REG_INJECT_REORDER: return inject_reorder;
        REG_REFUSED: return refused;
        default: return 0;
      endcase
    endfunction

    // Apply a write, returning 0 when the value is refused
    function bit register_write(int address, logic [31:0] value);
      if (address <= REG_CREDIT_LIMIT + 3) begin
        if (value < 1 || value > 64) return 0;
        credit_limit[address] = value;
        return 1;
      end
      if (address >= REG_PORT_WEIGHT && address < REG_PORT_WEIGHT + PORTS) begin
        if (value < 1 || value > 15) return 0;
        port_weight[address - REG_PORT_WEIGHT] = value;
        return 1;
      end
      if (address >= REG_COUNTER && address < REG_COUNTER + 8 * PORTS) begin
        counter[(address - REG_COUNTER) / 8][(address - REG_COUNTER) % 8] = 0;
        counter_slack[(address - REG_COUNTER) / 8][(address - REG_COUNTER) % 8] = 0;
        return 1;
      end
      case (address)
        REG_TOP_WEIGHT: begin
          if (value < 1 || value > 15) return 0;
          top_weight = value;
        end
        REG_TAG_TIMEOUT: begin
          if (value < 1 || value > 255) return 0;
          tag_timeout = value;
          widen_timeouts();
        end
        REG_ADMISSION_TIMEOUT: begin
          if (value < 1 || value > 1023) return 0;
          admission_timeout = value;
        end
        REG_PORT_ENABLE: begin
          if (value > 255) return 0;
          for (int p = 0; p < PORTS; p++)
            if (value[p] && !port_enable[p]) restarting[p] = 1;
          port_enable = value;
        end
        REG_INJECT_EGRESS, REG_INJECT_REORDER: begin
          if (value > 127 || value[5:3] > 5) return 0;
          if (address == REG_INJECT_EGRESS) begin
            inject_egress = value;
            egress_armed[value[2:0]] = 1;
            egress_word[value[2:0]] = value[5:3];
            egress_double[value[2:0]] = value[6];
          end else begin
            inject_reorder = value;
            reorder_armed[value[2:0]] = 1;
            reorder_word[value[2:0]] = value[5:3];
            reorder_double[value[2:0]] = value[6];
          end
        end
        REG_REFUSED: refused = 0;
        default: return 0;
      endcase
      return 1;
    endfunction

    // Widen the timeout window of the waiting tags
    function void widen_timeouts();
      for (int p = 0; p < PORTS; p++)
        for (int index = 0; index < TAGS; index++)
          if (tag_state[p][index] == TAG_ACTIVE) begin
            mxs_request owner = tag_owner[p][index];
            if (tag_timeout < owner.timeout_low) owner.timeout_low = tag_timeout;
            if (tag_timeout > owner.timeout_high) owner.timeout_high = tag_timeout;
          end
    endfunction

    function void configuration_access(mxs_request request);
      logic [19:0] attributes = request.flit[63:44];
      int address = int'(attributes[7:0]);
      logic [31:0] value = request.flit[95:64];
      flit_t answer;
      request.up_count = 1;
      request.up_ignore[0] = '0;

      if (attributes[19:8] != 0 || !register_exists(address)) begin
        request.up_flit[0] = error_response(request.traffic_class, request.requester_tag, CODE_CONFIG);
        request.code = CODE_CONFIG;
        return;
      end

      if (opcode_of(request.flit) == OP_CONFIG_WRITE) begin
        if (!register_write(address, value)) begin
          request.up_flit[0] = error_response(request.traffic_class, request.requester_tag, CODE_CONFIG);
          request.code = CODE_CONFIG;
          return;
        end
        answer = switch_response(OP_WRITE_RESPONSE, request.traffic_class, request.requester_tag, attributes);
      end else begin
        answer = switch_response(OP_READ_RESPONSE, request.traffic_class, request.requester_tag, attributes);
        answer[95:64] = register_value(address);
        if (address >= REG_COUNTER && address < REG_COUNTER + 8 * PORTS) begin
          request.counter_port = (address - REG_COUNTER) / 8;
          request.counter_kind = (address - REG_COUNTER) % 8;
          request.counter_slack = counter_slack[request.counter_port][request.counter_kind];
        end
      end
      request.up_flit[0] = answer;
    endfunction

    // Record the tag that a port gave a request on its link
    function void allocate(int port, mxs_request request, logic [7:0] switch_tag);
      int index = int'(switch_tag[5:0]);
      int generation = int'(switch_tag[7:6]);
      int expected_generation;

      if (index >= TAGS) begin
        fail($sformatf("port %0d: tag index %0d is beyond the %0d tags", port, index, TAGS));
        return;
      end
      expected_generation = tag_generation[port][index];
      case (tag_state[port][index])
        TAG_ACTIVE: begin

          // A tag that timed out with all its flits in is freed as soon as
          // its timeout answer is selected, before that answer is seen upward
          if (all_flits_in(tag_owner[port][index])) expected_generation = (expected_generation + 1) % 4;
          else fail($sformatf("port %0d: tag index %0d reused while %s still waits for its response",
                              port, index, tag_owner[port][index].name()));
        end
        TAG_QUARANTINED: begin
          mxs_request owner = tag_owner[port][index];
          fail($sformatf("port %0d: quarantined tag index %0d allocated to %s, still missing flits 0b%b of %s",
                         port, index, request.name(), owner.missing, owner.name()));
        end
        TAG_COMPLETE: expected_generation = (expected_generation + 1) % 4;
        default: ;
      endcase
      if (generation_known[port][index] && generation != expected_generation)
        fail($sformatf("port %0d: tag index %0d came with generation %0d, expected %0d", port, index, generation,
                       expected_generation));

      tag_state[port][index] = TAG_ACTIVE;
      tag_owner[port][index] = request;
      tag_generation[port][index] = generation;
      generation_known[port][index] = 1;
      index_uses[port][index]++;
      request.switch_tag = switch_tag;
      request.allocation = allocations[port]++;
      request.timeout_low = tag_timeout;
      request.timeout_high = tag_timeout;
      request.missing = request.response_flits == 2 ? 2'b11 : 2'b01;
    endfunction

    function void free_tag(int port, int index);
      tag_state[port][index] = TAG_FREE;
      tag_owner[port][index] = null;
      tag_generation[port][index] = (tag_generation[port][index] + 1) % 4;
    endfunction

    // Judge a flit that a link layer returns, as the port will
    function void link_flit(int port, flit_t flit);
      int index = int'(flit[13:8]);
      int generation = int'(flit[15:14]);
      logic [2:0] opcode = opcode_of(flit);
      int slot = index_of(flit);
      mxs_request owner;
      bit accepted = 0;

      if (index < TAGS && tag_generation[port][index] == generation) begin
        owner = tag_owner[port][index];
        case (tag_state[port][index])
          TAG_ACTIVE: begin

            // Inside the timeout window either outcome is allowed. Most tests
            // keep every answer clear of it. Past the window the tag has timed
            // out and only records what arrives.
            if (now - owner.downstream_cycle > 16 * owner.timeout_high + 32 + 2) begin
              if (opcode == OP_ERROR) owner.arrived_late = 2'b11;
              else if (opcode == owner.response_opcode && slot < owner.response_flits) owner.arrived_late[slot] = 1'b1;
            end else begin
              bit racing = now - owner.downstream_cycle >= 16 * owner.timeout_low - 1;
              if (racing && !allow_races)
                fail($sformatf("bench: port %0d answers %s %0d cycles after its request, inside the tag timeout window",
                               port, owner.name(), now - owner.downstream_cycle));
              if (opcode == OP_ERROR) begin
                accept_flit(port, owner, flit, 0, 1);
                accepted = 1;
                if (racing) owner.arrived_late = 2'b11;
              end else if (opcode == owner.response_opcode && slot < owner.response_flits && !owner.held[slot]) begin
                accept_flit(port, owner, flit, slot, 0);
                accepted = 1;
                if (racing) owner.arrived_late[slot] = 1'b1;
              end
              if (racing && accepted) begin
                owner.raced = 1;
                owner.race_flits++;
              end
            end
          end
          TAG_QUARANTINED: begin
            if (opcode == OP_ERROR) owner.missing = 0;
            else if (opcode == owner.response_opcode && slot < owner.response_flits) owner.missing[slot] = 1'b0;
            if (owner.missing == 0) free_tag(port, index);
          end
          default: ;
        endcase
      end
      if (!accepted) count(port, COUNT_STALE);
    endfunction

    function void accept_flit(int port, mxs_request owner, flit_t flit, int slot, bit error);
      flit_t upward = flit;
      flit_t ignore = '0;
      upward[15:8] = owner.requester_tag;
      owner.link_cycle[slot] = now;

      // Apply an armed reorder-buffer injection. It counts when the flit is
      // read, so a held flit that is discarded never counts.
      owner.read_event[slot] = -1;
      if (reorder_armed[port]) begin
        int word = reorder_word[port];
        reorder_armed[port] = 0;
        owner.read_event[slot] = reorder_double[port] ? COUNT_REORDER_UNCORRECTABLE : COUNT_REORDER_CORRECTED;
        if (reorder_double[port]) begin
          if (word < 2) begin
            upward[63:0] = header(error ? OP_ERROR : owner.response_opcode, owner.traffic_class, slot,
                                  error || slot == owner.response_flits - 1, 1'b1, owner.requester_tag, 0, 24'h0,
                                  20'h0);
            ignore = word_mask(word) & data_mask();
          end else begin
            upward[7] = 1'b1;
            ignore = word_mask(word);
          end
        end
      end else if (reorder_sweep[port] > 0 && !error) begin
        plan_sweep(128, flit, reorder_swept[port] + 3 * port, 13);
        reorder_sweep[port]--;
        reorder_swept[port]++;
        owner.read_event[slot] = COUNT_REORDER_CORRECTED;
      end

      if (error) begin
        if (owner.read_event[slot] >= 0) count(port, owner.read_event[slot]);
        owner.held[0] = 0;
        owner.held[1] = 0;
        owner.up_flit[0] = upward;
        owner.up_ignore[0] = ignore;
        owner.up_count = 1;
        complete(port, owner);
      end else begin
        owner.held[slot] = 1;
        owner.held_flit[slot] = upward;
        owner.held_ignore[slot] = ignore;
        if (owner.held[0] && (owner.response_flits == 1 || owner.held[1])) begin
          for (int k = 0; k < owner.response_flits; k++) begin
            owner.up_flit[k] = owner.held_flit[k];
            owner.up_ignore[k] = owner.held_ignore[k];
          end
          owner.up_count = owner.response_flits;
          for (int k = 0; k < owner.response_flits; k++)
            if (owner.read_event[k] >= 0) count(port, owner.read_event[k]);
          complete(port, owner);
        end
      end
    endfunction

    function void complete(int port, mxs_request owner);
      owner.complete = 1;
      owner.complete_cycle = now;
      tag_state[port][int'(owner.switch_tag[5:0])] = TAG_COMPLETE;
      waiting_upward[port].push_back(owner);
    endfunction

    // Quarantine a tag whose timeout answer has gone upward
    function void quarantine(mxs_request owner);
      int index = int'(owner.switch_tag[5:0]);
      owner.timed_out = 1;
      count(owner.port, COUNT_TIMEOUT);
      count(owner.port, COUNT_QUARANTINED);

      // The tag may already serve a new request
      if (tag_owner[owner.port][index] != owner) return;
      owner.missing = 0;
      for (int slot = 0; slot < owner.response_flits; slot++)
        if (!owner.held[slot] && !owner.arrived_late[slot]) owner.missing[slot] = 1'b1;
      owner.held[0] = 0;
      owner.held[1] = 0;
      tag_state[owner.port][index] = TAG_QUARANTINED;
      if (owner.missing == 0) free_tag(owner.port, index);
    endfunction

    // Every flit of a waiting tag has come, the last ones past its timeout
    function bit all_flits_in(mxs_request owner);
      logic [1:0] expected = owner.response_flits == 2 ? 2'b11 : 2'b01;
      return owner.arrived_late != 0 && (({owner.held[1], owner.held[0]} | owner.arrived_late) & expected) == expected;
    endfunction

    // Free every quarantined tag of a port at its link restart
    function void link_restart(int port);
      for (int index = 0; index < TAGS; index++)
        if (tag_state[port][index] == TAG_QUARANTINED) free_tag(port, index);
    endfunction

    // Discard the requests still queued at a link restart. Their requester
    // tags are reused at once, as the fabric would after its own timeout.
    function void discard_queued(int port, ref mxs_request discarded[$]);
      foreach (outstanding[tag]) begin
        mxs_request request = outstanding[tag];
        if (request.port == port && request.outcome == OUTCOME_STEERED && !request.seen_downstream &&
            !request.refused_late && !request.no_response)
          discarded.push_back(request);
      end
      foreach (discarded[i]) begin
        discarded[i].no_response = 1;
        discarded[i].discarded = 1;
        discarded[i].done = 1;
        open_requests--;
        outstanding.delete(discarded[i].requester_tag);
        free_tags.push_back(discarded[i].requester_tag);
      end
    endfunction

    function void finish_request(mxs_request request);
      request.done = 1;
      if (outstanding.exists(request.requester_tag)) outstanding.delete(request.requester_tag);
      if (!request.no_response) open_requests--;
      free_tags.push_back(request.requester_tag);
      if (request.port >= 0)
        foreach (waiting_upward[request.port][i])
          if (waiting_upward[request.port][i] == request) begin
            waiting_upward[request.port].delete(i);
            break;
          end
    endfunction

  endclass

endpackage
