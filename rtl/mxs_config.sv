// Configuration registers and counters

module mxs_config
  import mxs_pkg::*;
#(
  parameter int COUNTERS = 7,
  parameter int ANSWER_DATA_BITS = 16
) (
  input  logic                                clk,
  input  logic                                rst_n,
  input  logic                                scan_en,

  // accesses and refusals from the router
  input  logic                                event_valid,
  input  logic [ERROR_CODE_BITS-1:0]          event_code,
  input  logic                                event_write,
  input  logic [CLASS_BITS-1:0]               event_class,
  input  logic [TAG_BITS-1:0]                 event_tag,
  input  logic [ATTR_BITS-1:0]                event_attributes,
  input  logic [REG_DATA_BITS-1:0]            event_data,

  // answers toward the merge
  output logic                                answer_valid,
  output logic [OPCODE_BITS-1:0]              answer_opcode,
  output logic [CLASS_BITS-1:0]               answer_class,
  output logic [TAG_BITS-1:0]                 answer_tag,
  output logic [REG_ADDRESS_BITS-1:0]         answer_attributes,
  output logic [ANSWER_DATA_BITS-1:0]         answer_data,

  // register values
  output logic [CLASSES-1:0][6:0]             credit_limit,
  output logic [PORTS-1:0][3:0]               port_weight,
  output logic [3:0]                          top_weight,
  output logic [7:0]                          tag_timeout,
  output logic [9:0]                          admission_timeout,
  output logic [PORTS-1:0]                    port_enable,
  output logic [PORTS-1:0]                    inject_egress,
  output logic [PORTS-1:0]                    inject_reorder,
  output logic [2:0]                          inject_word,
  output logic                                inject_double,

  // error events from the stations
  input  logic [PORTS-1:0][COUNTERS-1:0]      status_events
);

  localparam int COUNTER_BITS = ANSWER_DATA_BITS;
  localparam int CODE_OFFSET = ERROR_CODE_LSB - ATTR_LSB;

  // register map
  localparam logic [7:0] ADDRESS_TOP_WEIGHT        = 8'h10;
  localparam logic [7:0] ADDRESS_TAG_TIMEOUT       = 8'h11;
  localparam logic [7:0] ADDRESS_ADMISSION_TIMEOUT = 8'h12;
  localparam logic [7:0] ADDRESS_PORT_ENABLE       = 8'h13;
  localparam logic [7:0] ADDRESS_INJECT_EGRESS     = 8'h14;
  localparam logic [7:0] ADDRESS_INJECT_REORDER    = 8'h15;
  localparam logic [7:0] ADDRESS_COUNTER_FIRST     = 8'h20;
  localparam logic [7:0] ADDRESS_COUNTER_LAST      = 8'h5F;
  localparam logic [7:0] ADDRESS_REFUSED           = 8'h60;

  // decode the address
  logic [REG_ADDRESS_BITS-1:0] address;
  logic                        upper_clear;
  logic                        hit_limit;
  logic                        hit_weight;
  logic                        hit_top_weight;
  logic                        hit_tag_timeout;
  logic                        hit_admission_timeout;
  logic                        hit_port_enable;
  logic                        hit_inject_egress;
  logic                        hit_inject_reorder;
  logic                        hit_counter;
  logic                        hit_refused;

  assign address = event_attributes[REG_ADDRESS_LSB - ATTR_LSB +: REG_ADDRESS_BITS];
  assign upper_clear = event_attributes[ATTR_BITS-1:REG_ADDRESS_LSB - ATTR_LSB + REG_ADDRESS_BITS] == '0;

  assign hit_limit = address[7:2] == 6'd0;
  assign hit_weight = address[7:3] == 5'd1;
  assign hit_top_weight = address == ADDRESS_TOP_WEIGHT;
  assign hit_tag_timeout = address == ADDRESS_TAG_TIMEOUT;
  assign hit_admission_timeout = address == ADDRESS_ADMISSION_TIMEOUT;
  assign hit_port_enable = address == ADDRESS_PORT_ENABLE;
  assign hit_inject_egress = address == ADDRESS_INJECT_EGRESS;
  assign hit_inject_reorder = address == ADDRESS_INJECT_REORDER;
  assign hit_refused = address == ADDRESS_REFUSED;
  assign hit_counter = address >= ADDRESS_COUNTER_FIRST && address <= ADDRESS_COUNTER_LAST && address[2:0] < 3'(COUNTERS);

  // check the written value against the register's range
  logic [REG_DATA_BITS-1:0] value;
  logic                     value_ok;
  logic                     known;

  assign value = event_data;

  always_comb begin
    value_ok = 1'b0;
    if (hit_limit) begin
      value_ok = value != '0 && value <= 32'(EGRESS_ENTRIES);
    end else if (hit_weight || hit_top_weight) begin
      value_ok = value != '0 && value <= 32'd15;
    end else if (hit_tag_timeout) begin
      value_ok = value != '0 && value <= 32'd255;
    end else if (hit_admission_timeout) begin
      value_ok = value != '0 && value <= 32'd1023;
    end else if (hit_port_enable) begin
      value_ok = value <= 32'd255;
    end else if (hit_inject_egress || hit_inject_reorder) begin
      value_ok = value <= 32'd127 && value[5:3] < 3'(WORDS);
    end else if (hit_counter || hit_refused) begin
      value_ok = 1'b1;
    end
  end

  assign known = upper_clear && (hit_limit || hit_weight || hit_top_weight || hit_tag_timeout || hit_admission_timeout
                 || hit_port_enable || hit_inject_egress || hit_inject_reorder || hit_counter || hit_refused);

  // Register the decoded access. The writes, clears and the read then start
  // from registers, which keeps the decode away from the gates' enables.
  localparam int VALUE_BITS = 10;

  logic                         decode_valid;
  logic [ERROR_CODE_BITS-1:0]   decode_code;
  logic                         decode_write;
  logic                         decode_accepted;
  logic [CLASS_BITS-1:0]        decode_class;
  logic [TAG_BITS-1:0]          decode_tag;
  logic [REG_ADDRESS_BITS-1:0]  decode_address;
  logic [VALUE_BITS-1:0]        decode_value;
  logic [9:0]                   decode_hits;
  logic                         decode_clk;

  mxs_clock_gate u_decode_gate (
    .clk       (clk),
    .enable    (event_valid),
    .scan_en   (scan_en),
    .gated_clk (decode_clk)
  );

  always_ff @(posedge decode_clk) begin
    decode_code <= event_code;
    decode_write <= event_write;
    decode_accepted <= known && (!event_write || value_ok);
    decode_class <= event_class;
    decode_tag <= event_tag;
    decode_address <= address;
    decode_value <= value[VALUE_BITS-1:0];
    decode_hits <= {hit_refused, hit_counter, hit_inject_reorder, hit_inject_egress, hit_port_enable,
                    hit_admission_timeout, hit_tag_timeout, hit_top_weight, hit_weight, hit_limit};
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      decode_valid <= 1'b0;
    end else begin
      decode_valid <= event_valid;
    end
  end

  // name the decoded fields
  logic       access;
  logic       write_ok;
  logic       is_limit;
  logic       is_weight;
  logic       is_top_weight;
  logic       is_tag_timeout;
  logic       is_admission_timeout;
  logic       is_port_enable;
  logic       is_inject_egress;
  logic       is_inject_reorder;
  logic       is_counter;
  logic       is_refused;
  logic [2:0] counter_port;
  logic [2:0] counter_kind;

  assign {is_refused, is_counter, is_inject_reorder, is_inject_egress, is_port_enable,
          is_admission_timeout, is_tag_timeout, is_top_weight, is_weight, is_limit} = decode_hits;
  assign access = decode_valid && decode_code == '0;
  assign write_ok = access && decode_write && decode_accepted;
  assign counter_port = decode_address[5:3] - ADDRESS_COUNTER_FIRST[5:3];
  assign counter_kind = decode_address[2:0];

  // write the registers
  logic [6:0] inject_egress_value;
  logic [6:0] inject_reorder_value;

  for (genvar class_index = 0; class_index < CLASSES; class_index++) begin : g_limit
    mxs_config_register #(
      .WIDTH       (7),
      .RESET_VALUE (7'd16)
    ) u_limit (
      .clk         (clk),
      .rst_n       (rst_n),
      .scan_en     (scan_en),
      .write       (write_ok && is_limit && decode_address[1:0] == 2'(class_index)),
      .write_value (decode_value[6:0]),
      .value       (credit_limit[class_index])
    );
  end

  for (genvar port = 0; port < PORTS; port++) begin : g_weight
    mxs_config_register #(
      .WIDTH       (4),
      .RESET_VALUE (4'd1)
    ) u_weight (
      .clk         (clk),
      .rst_n       (rst_n),
      .scan_en     (scan_en),
      .write       (write_ok && is_weight && decode_address[2:0] == 3'(port)),
      .write_value (decode_value[3:0]),
      .value       (port_weight[port])
    );
  end

  mxs_config_register #(
    .WIDTH       (4),
    .RESET_VALUE (4'd1)
  ) u_top_weight (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .write       (write_ok && is_top_weight),
    .write_value (decode_value[3:0]),
    .value       (top_weight)
  );

  mxs_config_register #(
    .WIDTH       (8),
    .RESET_VALUE (8'd64)
  ) u_tag_timeout (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .write       (write_ok && is_tag_timeout),
    .write_value (decode_value[7:0]),
    .value       (tag_timeout)
  );

  mxs_config_register #(
    .WIDTH       (10),
    .RESET_VALUE (10'd256)
  ) u_admission_timeout (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .write       (write_ok && is_admission_timeout),
    .write_value (decode_value[9:0]),
    .value       (admission_timeout)
  );

  mxs_config_register #(
    .WIDTH       (PORTS),
    .RESET_VALUE ('1)
  ) u_port_enable (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .write       (write_ok && is_port_enable),
    .write_value (decode_value[PORTS-1:0]),
    .value       (port_enable)
  );

  mxs_config_register #(
    .WIDTH       (7),
    .RESET_VALUE (7'd0)
  ) u_inject_egress (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .write       (write_ok && is_inject_egress),
    .write_value (decode_value[6:0]),
    .value       (inject_egress_value)
  );

  mxs_config_register #(
    .WIDTH       (7),
    .RESET_VALUE (7'd0)
  ) u_inject_reorder (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .write       (write_ok && is_inject_reorder),
    .write_value (decode_value[6:0]),
    .value       (inject_reorder_value)
  );

  // The word and kind go to every port and stay until the next injection
  // write, and each partition samples them with its pulse.
  mxs_config_register #(
    .WIDTH       (4),
    .RESET_VALUE (4'd0)
  ) u_inject_kind (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .write       (write_ok && (is_inject_egress || is_inject_reorder)),
    .write_value (decode_value[6:3]),
    .value       ({inject_double, inject_word})
  );

  // arm the injection
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      inject_egress <= '0;
      inject_reorder <= '0;
    end else begin
      for (int port = 0; port < PORTS; port++) begin
        inject_egress[port] <= write_ok && is_inject_egress && decode_value[2:0] == 3'(port);
        inject_reorder[port] <= write_ok && is_inject_reorder && decode_value[2:0] == 3'(port);
      end
    end
  end

  // count the error events
  logic [PORTS-1:0][COUNTERS-1:0]                   status_seen;
  logic [PORTS-1:0][COUNTERS-1:0][COUNTER_BITS-1:0] counter;
  logic [COUNTER_BITS-1:0]                          refused;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      status_seen <= '0;
    end else begin
      status_seen <= status_events;
    end
  end

  for (genvar port = 0; port < PORTS; port++) begin : g_counter_port
    for (genvar kind = 0; kind < COUNTERS; kind++) begin : g_counter_kind
      mxs_event_counter #(
        .WIDTH (COUNTER_BITS)
      ) u_counter (
        .clk         (clk),
        .rst_n       (rst_n),
        .scan_en     (scan_en),
        .event_pulse (status_seen[port][kind]),
        .clear       (write_ok && is_counter && counter_port == 3'(port) && counter_kind == 3'(kind)),
        .count       (counter[port][kind])
      );
    end
  end

  mxs_event_counter #(
    .WIDTH (COUNTER_BITS)
  ) u_refused (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .event_pulse (decode_valid && decode_code != '0),
    .clear       (write_ok && is_refused),
    .count       (refused)
  );

  // read the addressed register
  logic [ANSWER_DATA_BITS-1:0] read_value;

  always_comb begin
    read_value = '0;
    for (int class_index = 0; class_index < CLASSES; class_index++) begin
      if (is_limit && decode_address[1:0] == 2'(class_index)) begin
        read_value = read_value | ANSWER_DATA_BITS'(credit_limit[class_index]);
      end
    end
    for (int port = 0; port < PORTS; port++) begin
      if (is_weight && decode_address[2:0] == 3'(port)) begin
        read_value = read_value | ANSWER_DATA_BITS'(port_weight[port]);
      end
    end
    for (int port = 0; port < PORTS; port++) begin
      for (int kind = 0; kind < COUNTERS; kind++) begin
        if (is_counter && counter_port == 3'(port) && counter_kind == 3'(kind)) begin
          read_value = read_value | ANSWER_DATA_BITS'(counter[port][kind]);
        end
      end
    end
    if (is_top_weight) begin
      read_value = read_value | ANSWER_DATA_BITS'(top_weight);
    end
    if (is_tag_timeout) begin
      read_value = read_value | ANSWER_DATA_BITS'(tag_timeout);
    end
    if (is_admission_timeout) begin
      read_value = read_value | ANSWER_DATA_BITS'(admission_timeout);
    end
    if (is_port_enable) begin
      read_value = read_value | ANSWER_DATA_BITS'(port_enable);
    end
    if (is_inject_egress) begin
      read_value = read_value | ANSWER_DATA_BITS'(inject_egress_value);
    end
    if (is_inject_reorder) begin
      read_value = read_value | ANSWER_DATA_BITS'(inject_reorder_value);
    end
    if (is_refused) begin
      read_value = read_value | ANSWER_DATA_BITS'(refused);
    end
  end

  // An accepted access has its upper attribute bits clear and a refusal
  // carries only its code, so the answer keeps the address byte alone.
  logic answer_clk;

  mxs_clock_gate u_answer_gate (
    .clk       (clk),
    .enable    (decode_valid),
    .scan_en   (scan_en),
    .gated_clk (answer_clk)
  );

  always_ff @(posedge answer_clk) begin
    answer_class <= decode_class;
    answer_tag <= decode_tag;
    if (decode_code != '0) begin
      answer_opcode <= OP_ERROR_RESPONSE;
      answer_attributes <= REG_ADDRESS_BITS'(decode_code) << CODE_OFFSET;
      answer_data <= '0;
    end else if (!decode_accepted) begin
      answer_opcode <= OP_ERROR_RESPONSE;
      answer_attributes <= REG_ADDRESS_BITS'(ERROR_CONFIG_REFUSED) << CODE_OFFSET;
      answer_data <= '0;
    end else if (decode_write) begin
      answer_opcode <= OP_WRITE_RESPONSE;
      answer_attributes <= decode_address;
      answer_data <= '0;
    end else begin
      answer_opcode <= OP_READ_RESPONSE;
      answer_attributes <= decode_address;
      answer_data <= read_value;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      answer_valid <= 1'b0;
    end else begin
      answer_valid <= decode_valid;
    end
  end

endmodule
