// Port partition

module mxs_port
  import mxs_pkg::*;
#(
  parameter int TAGS = 64
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,
  input  logic [3:0]           scan_in,
  output logic [3:0]           scan_out,
  output logic                 up_ready,
  input  logic                 up_req_valid,
  input  logic [FLIT_BITS-1:0] up_req_flit,
  output logic [CLASSES-1:0]   up_req_credit,
  output logic                 up_rsp_valid,
  output logic [FLIT_BITS-1:0] up_rsp_flit,
  input  logic                 up_rsp_credit,
  input  logic                 cfg_port_enable,
  input  logic [7:0]           cfg_tag_timeout,
  input  logic                 cfg_inject_egress,
  input  logic                 cfg_inject_reorder,
  input  logic [2:0]           cfg_inject_word,
  input  logic                 cfg_inject_double,
  output logic                 status_egress_corrected,
  output logic                 status_egress_uncorrectable,
  output logic                 status_reorder_corrected,
  output logic                 status_reorder_uncorrectable,
  output logic                 status_timeout,
  output logic                 status_stale,
  output logic                 status_quarantine,
  output logic                 dn_ready,
  output logic                 dn_req_valid,
  output logic [FLIT_BITS-1:0] dn_req_flit,
  input  logic [CLASSES-1:0]   dn_req_credit,
  input  logic                 dn_rsp_valid,
  input  logic [FLIT_BITS-1:0] dn_rsp_flit,
  output logic                 dn_rsp_credit
);

  // Scan chains are stitched in layout, so the RTL ties their outputs low.
  logic [3:0] unused_scan_in;

  assign unused_scan_in = scan_in;
  assign scan_out = '0;

  // register the control inputs
  logic                 request_valid_q;
  logic                 merge_credit_q;
  logic                 port_enable_q;
  logic                 port_enable_last_q;
  logic [7:0]           tag_timeout_q;
  logic                 inject_egress_q;
  logic                 inject_reorder_q;
  logic [2:0]           inject_word_q;
  logic                 inject_double_q;
  logic [CLASSES-1:0]   link_credit_q;
  logic                 response_valid_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_valid_q <= 1'b0;
      merge_credit_q <= 1'b0;
      port_enable_q <= 1'b0;
      port_enable_last_q <= 1'b0;
      inject_egress_q <= 1'b0;
      inject_reorder_q <= 1'b0;
      link_credit_q <= '0;
      response_valid_q <= 1'b0;
    end else begin
      request_valid_q <= up_req_valid;
      merge_credit_q <= up_rsp_credit;
      port_enable_q <= cfg_port_enable;
      port_enable_last_q <= port_enable_q;
      inject_egress_q <= cfg_inject_egress;
      inject_reorder_q <= cfg_inject_reorder;
      link_credit_q <= dn_req_credit;
      response_valid_q <= dn_rsp_valid;
    end
  end

  always_ff @(posedge clk) begin
    tag_timeout_q <= cfg_tag_timeout;
    inject_word_q <= cfg_inject_word;
    inject_double_q <= cfg_inject_double;
  end

  // register the incoming flits
  logic [FLIT_BITS-1:0] request_flit_q;
  logic [FLIT_BITS-1:0] response_flit_q;
  logic                 request_clk;
  logic                 response_clk;

  mxs_clock_gate u_request_gate (
    .clk       (clk),
    .enable    (up_req_valid),
    .scan_en   (scan_en),
    .gated_clk (request_clk)
  );

  always_ff @(posedge request_clk) begin
    request_flit_q <= up_req_flit;
  end

  mxs_clock_gate u_response_gate (
    .clk       (clk),
    .enable    (dn_rsp_valid),
    .scan_en   (scan_en),
    .gated_clk (response_clk)
  );

  always_ff @(posedge response_clk) begin
    response_flit_q <= dn_rsp_flit;
  end

  // link restart
  typedef enum logic [1:0] {
    LINK_DOWN = 2'd0,
    LINK_RUN  = 2'd1,
    LINK_WAIT = 2'd2
  } link_state_t;

  link_state_t link_state_q;
  link_state_t link_state_d;
  logic [3:0]  down_count_q;
  logic        link_rise;
  logic        link_run;
  logic        link_down;
  logic        quiet;
  logic        tracker_busy;
  logic        reorder_idle;
  logic        merge_credits_full;

  assign quiet = !tracker_busy && reorder_idle && merge_credits_full;
  assign link_rise = link_state_q == LINK_DOWN && down_count_q == 4'd0;
  assign link_run = link_state_q == LINK_RUN;
  assign link_down = link_state_q == LINK_DOWN;

  always_comb begin
    link_state_d = link_state_q;
    // The unused codes hold, since they arise only from a random start before reset.
    case (link_state_q)
      LINK_DOWN: begin
        if (down_count_q == 4'd0) begin
          link_state_d = LINK_RUN;
        end
      end
      LINK_RUN: begin
        if (port_enable_q && !port_enable_last_q) begin
          link_state_d = LINK_WAIT;
        end
      end
      LINK_WAIT: begin
        if (quiet) begin
          link_state_d = LINK_DOWN;
        end
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      link_state_q <= LINK_DOWN;
      down_count_q <= 4'hF;
    end else begin
      link_state_q <= link_state_d;
      if (link_down) begin
        down_count_q <= down_count_q - 4'd1;
      end else begin
        down_count_q <= 4'hF;
      end
    end
  end

  // drive the readies
  // A restart drops up_ready at once but keeps dn_ready high until the port
  // is quiet, so that open tags can still complete or time out meanwhile.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      up_ready <= 1'b0;
      dn_ready <= 1'b0;
    end else begin
      up_ready <= link_state_d == LINK_RUN;
      dn_ready <= link_state_d != LINK_DOWN;
    end
  end

  // return link response credits
  // Credits stop with the fall of dn_ready, in step with it, because the link
  // layer drops every credit that it granted while dn_ready is low.
  logic [3:0] response_credits_q;
  logic [3:0] response_credits_owed;
  logic       response_taken;

  assign response_taken = response_valid_q && dn_ready;
  assign response_credits_owed = response_credits_q + (response_taken ? 4'd1 : 4'd0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      response_credits_q <= '0;
      dn_rsp_credit <= 1'b0;
    end else if (link_rise) begin
      response_credits_q <= 4'(LINK_RESPONSE_CREDITS);
      dn_rsp_credit <= 1'b0;
    end else if (link_state_d == LINK_DOWN) begin
      response_credits_q <= '0;
      dn_rsp_credit <= 1'b0;
    end else begin
      response_credits_q <= response_credits_owed - (response_credits_owed != 4'd0 ? 4'd1 : 4'd0);
      dn_rsp_credit <= response_credits_owed != 4'd0;
    end
  end

  // tag tracker
  logic                       alloc_ready;
  logic [TAG_INDEX_BITS-1:0]  alloc_index;
  logic [GENERATION_BITS-1:0] alloc_generation;
  logic                       alloc_valid;
  logic                       fill_valid;
  logic                       fill_drop;
  logic [TAG_INDEX_BITS-1:0]  fill_index;
  logic [TAG_BITS-1:0]        fill_requester_tag;
  logic [CLASS_BITS-1:0]      fill_class;
  logic [1:0]                 fill_kind;
  logic                       response_accept;
  logic                       select_enable;
  logic                       room_one;
  logic                       room_two;
  logic                       select_valid;
  logic [TAG_INDEX_BITS-1:0]  select_index;
  logic                       select_timeout;
  logic                       select_two;
  logic                       select_error;
  logic [TAG_BITS-1:0]        select_requester_tag;
  logic [CLASS_BITS-1:0]      select_class;
  logic                       select_write;

  mxs_tag_tracker #(
    .TAGS (TAGS)
  ) u_tracker (
    .clk                  (clk),
    .rst_n                (rst_n),
    .scan_en              (scan_en),
    .tag_timeout          (tag_timeout_q),
    .alloc_ready          (alloc_ready),
    .alloc_index          (alloc_index),
    .alloc_generation     (alloc_generation),
    .alloc_valid          (alloc_valid),
    .fill_valid           (fill_valid),
    .fill_drop            (fill_drop),
    .fill_index           (fill_index),
    .fill_requester_tag   (fill_requester_tag),
    .fill_class           (fill_class),
    .fill_kind            (fill_kind),
    .response_valid       (response_valid_q),
    .response_tag         (response_flit_q[TAG_LSB +: TAG_BITS]),
    .response_opcode      (response_flit_q[OPCODE_LSB +: OPCODE_BITS]),
    .response_flit_index  (response_flit_q[FLIT_INDEX_BIT]),
    .response_accept      (response_accept),
    .select_enable        (select_enable),
    .room_one             (room_one),
    .room_two             (room_two),
    .select_valid         (select_valid),
    .select_index         (select_index),
    .select_timeout       (select_timeout),
    .select_two           (select_two),
    .select_error         (select_error),
    .select_requester_tag (select_requester_tag),
    .select_class         (select_class),
    .select_write         (select_write),
    .release_quarantine   (link_down),
    .busy                 (tracker_busy)
  );

  // egress queue
  logic [CLASSES-1:0]   queue_credit;
  logic                 link_valid;
  logic [FLIT_BITS-1:0] link_flit;
  logic                 egress_corrected;
  logic                 egress_uncorrectable;

  mxs_egress_queue u_egress (
    .clk                (clk),
    .rst_n              (rst_n),
    .scan_en            (scan_en),
    .request_valid      (request_valid_q),
    .request_flit       (request_flit_q),
    .inject_arm         (inject_egress_q),
    .inject_word        (inject_word_q),
    .inject_double      (inject_double_q),
    .schedule_enable    (link_run),
    .discard            (link_down),
    .link_up            (dn_ready),
    .link_credit        (link_credit_q),
    .tag_ready          (alloc_ready),
    .tag_index          (alloc_index),
    .tag_generation     (alloc_generation),
    .tag_alloc          (alloc_valid),
    .fill_valid         (fill_valid),
    .fill_drop          (fill_drop),
    .fill_index         (fill_index),
    .fill_requester_tag (fill_requester_tag),
    .fill_class         (fill_class),
    .fill_kind          (fill_kind),
    .queue_credit       (queue_credit),
    .link_valid         (link_valid),
    .link_flit          (link_flit),
    .corrected          (egress_corrected),
    .uncorrectable      (egress_uncorrectable)
  );

  // reorder buffer
  logic reorder_corrected;
  logic reorder_uncorrectable;

  mxs_reorder_buffer u_reorder (
    .clk                  (clk),
    .rst_n                (rst_n),
    .scan_en              (scan_en),
    .response_flit        (response_flit_q),
    .response_accept      (response_accept),
    .select_enable        (select_enable),
    .room_one             (room_one),
    .room_two             (room_two),
    .select_valid         (select_valid),
    .select_index         (select_index),
    .select_timeout       (select_timeout),
    .select_two           (select_two),
    .select_error         (select_error),
    .select_requester_tag (select_requester_tag),
    .select_class         (select_class),
    .select_write         (select_write),
    .inject_arm           (inject_reorder_q),
    .inject_word          (inject_word_q),
    .inject_double        (inject_double_q),
    .discard              (link_down),
    .merge_credit         (merge_credit_q),
    .merge_credits_full   (merge_credits_full),
    .up_rsp_valid         (up_rsp_valid),
    .up_rsp_flit          (up_rsp_flit),
    .corrected            (reorder_corrected),
    .uncorrectable        (reorder_uncorrectable),
    .idle                 (reorder_idle)
  );

  // drive the link request
  logic dn_req_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dn_req_valid <= 1'b0;
    end else begin
      dn_req_valid <= link_valid;
    end
  end

  mxs_clock_gate u_dn_req_gate (
    .clk       (clk),
    .enable    (link_valid),
    .scan_en   (scan_en),
    .gated_clk (dn_req_clk)
  );

  always_ff @(posedge dn_req_clk) begin
    dn_req_flit <= link_flit;
  end

  // register credits and status pulses
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      up_req_credit <= '0;
      status_egress_corrected <= 1'b0;
      status_egress_uncorrectable <= 1'b0;
      status_reorder_corrected <= 1'b0;
      status_reorder_uncorrectable <= 1'b0;
      status_timeout <= 1'b0;
      status_stale <= 1'b0;
      status_quarantine <= 1'b0;
    end else begin
      up_req_credit <= queue_credit;
      status_egress_corrected <= egress_corrected;
      status_egress_uncorrectable <= egress_uncorrectable;
      status_reorder_corrected <= reorder_corrected;
      status_reorder_uncorrectable <= reorder_uncorrectable;
      status_timeout <= select_valid && select_timeout;
      status_stale <= response_valid_q && !response_accept;
      status_quarantine <= select_valid && select_timeout;
    end
  end

endmodule
