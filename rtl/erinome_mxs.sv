// Erinome-MXS top level

module erinome_mxs
  import mxs_pkg::*;
(
  input  logic          clk,
  input  logic          rst_n,
  input  logic          scan_en,
  input  logic [39:0]   scan_in,
  output logic [39:0]   scan_out,
  output logic          up_ready,
  input  logic [1:0]    up_req_valid,
  input  logic [639:0]  up_req_flit,
  output logic [1:0]    up_req_credit,
  output logic [1:0]    up_rsp_valid,
  output logic [639:0]  up_rsp_flit,
  input  logic [1:0]    up_rsp_credit,
  output logic [7:0]    dn_ready,
  output logic [7:0]    dn_req_valid,
  output logic [2559:0] dn_req_flit,
  input  logic [31:0]   dn_req_credit,
  input  logic [7:0]    dn_rsp_valid,
  input  logic [2559:0] dn_rsp_flit,
  output logic [7:0]    dn_rsp_credit
);

  localparam int ANSWER_DEPTH = 8;
  localparam int ANSWER_DATA_BITS = 16;
  localparam int COUNTERS = 7;

  // synchronize and distribute the reset
  logic [LANES-1:0] lane_rst_n;
  logic             router_rst_n;
  logic             merge_rst_n;
  logic             config_rst_n;
  logic [PORTS-1:0] station_rst_n;
  logic [PORTS-1:0] port_rst_n;
  logic [PORTS-1:0] station_ready;

  mxs_reset_sync u_reset (
    .clk           (clk),
    .rst_n         (rst_n),
    .port_ready    (station_ready),
    .up_ready      (up_ready),
    .lane_rst_n    (lane_rst_n),
    .router_rst_n  (router_rst_n),
    .merge_rst_n   (merge_rst_n),
    .config_rst_n  (config_rst_n),
    .station_rst_n (station_rst_n),
    .port_rst_n    (port_rst_n)
  );

  // take the upstream lanes
  logic [LANES-1:0]                head_valid;
  logic [LANES-1:0][FLIT_BITS-1:0] head_flit;
  logic [LANES-1:0][PORTS-1:0]     head_port;
  logic [LANES-1:0][CLASSES-1:0]   head_class;
  logic [LANES-1:0]                head_steered;
  logic [LANES-1:0]                head_config;
  logic [LANES-1:0]                head_write;
  logic [LANES-1:0]                head_take;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    mxs_lane_input u_lane (
      .clk          (clk),
      .rst_n        (lane_rst_n[lane]),
      .scan_en      (scan_en),
      .up_ready     (up_ready),
      .req_valid    (up_req_valid[lane]),
      .req_flit     (up_req_flit[lane*FLIT_BITS +: FLIT_BITS]),
      .req_credit   (up_req_credit[lane]),
      .head_take    (head_take[lane]),
      .head_valid   (head_valid[lane]),
      .head_flit    (head_flit[lane]),
      .head_port    (head_port[lane]),
      .head_class   (head_class[lane]),
      .head_steered (head_steered[lane]),
      .head_config  (head_config[lane]),
      .head_write   (head_write[lane])
    );
  end

  // hold the configuration
  logic                         event_valid;
  logic [ERROR_CODE_BITS-1:0]   event_code;
  logic                         event_write;
  logic [CLASS_BITS-1:0]        event_class;
  logic [TAG_BITS-1:0]          event_tag;
  logic [ATTR_BITS-1:0]         event_attributes;
  logic [REG_DATA_BITS-1:0]     event_data;
  logic                         answer_valid;
  logic [OPCODE_BITS-1:0]       answer_opcode;
  logic [CLASS_BITS-1:0]        answer_class;
  logic [TAG_BITS-1:0]          answer_tag;
  logic [REG_ADDRESS_BITS-1:0]  answer_attributes;
  logic [ANSWER_DATA_BITS-1:0]  answer_data;
  logic                         answer_done;
  logic [CLASSES-1:0][6:0]      credit_limit;
  logic [PORTS-1:0][3:0]        port_weight;
  logic [3:0]                   top_weight;
  logic [7:0]                   tag_timeout;
  logic [9:0]                   admission_timeout;
  logic [PORTS-1:0]             port_enable;
  logic [PORTS-1:0]             inject_egress;
  logic [PORTS-1:0]             inject_reorder;
  logic [2:0]                   inject_word;
  logic                         inject_double;
  logic [PORTS-1:0][COUNTERS-1:0] status_events;

  mxs_config #(
    .COUNTERS         (COUNTERS),
    .ANSWER_DATA_BITS (ANSWER_DATA_BITS)
  ) u_config (
    .clk               (clk),
    .rst_n             (config_rst_n),
    .scan_en           (scan_en),
    .event_valid       (event_valid),
    .event_code        (event_code),
    .event_write       (event_write),
    .event_class       (event_class),
    .event_tag         (event_tag),
    .event_attributes  (event_attributes),
    .event_data        (event_data),
    .answer_valid      (answer_valid),
    .answer_opcode     (answer_opcode),
    .answer_class      (answer_class),
    .answer_tag        (answer_tag),
    .answer_attributes (answer_attributes),
    .answer_data       (answer_data),
    .credit_limit      (credit_limit),
    .port_weight       (port_weight),
    .top_weight        (top_weight),
    .tag_timeout       (tag_timeout),
    .admission_timeout (admission_timeout),
    .port_enable       (port_enable),
    .inject_egress     (inject_egress),
    .inject_reorder    (inject_reorder),
    .inject_word       (inject_word),
    .inject_double     (inject_double),
    .status_events     (status_events)
  );

  // route the requests
  logic [PORTS-1:0][CLASSES-1:0]   request_credit;
  logic [LANES-1:0][PORTS-1:0]     route_valid;
  logic [LANES-1:0][FLIT_BITS-FIELD_BITS-1:0] route_flit;

  mxs_router #(
    .ANSWER_CREDITS (ANSWER_DEPTH)
  ) u_router (
    .clk               (clk),
    .rst_n             (router_rst_n),
    .scan_en           (scan_en),
    .head_valid        (head_valid),
    .head_flit         (head_flit),
    .head_port         (head_port),
    .head_class        (head_class),
    .head_steered      (head_steered),
    .head_config       (head_config),
    .head_write        (head_write),
    .head_take         (head_take),
    .port_ready        (station_ready),
    .port_credit       (request_credit),
    .credit_limit      (credit_limit),
    .port_enable       (port_enable),
    .admission_timeout (admission_timeout),
    .route_valid       (route_valid),
    .route_flit        (route_flit),
    .event_valid       (event_valid),
    .event_code        (event_code),
    .event_write       (event_write),
    .event_class       (event_class),
    .event_tag         (event_tag),
    .event_attributes  (event_attributes),
    .event_data        (event_data),
    .answer_done       (answer_done)
  );

  // merge the responses
  logic [PORTS-1:0]                response_valid;
  logic [PORTS-1:0][FLIT_BITS-1:0] response_flit;
  logic [PORTS-1:0]                staging_credit;

  mxs_merge #(
    .ANSWER_DEPTH     (ANSWER_DEPTH),
    .ANSWER_DATA_BITS (ANSWER_DATA_BITS)
  ) u_merge (
    .clk               (clk),
    .rst_n             (merge_rst_n),
    .scan_en           (scan_en),
    .up_ready          (up_ready),
    .port_ready        (station_ready),
    .response_valid    (response_valid),
    .response_flit     (response_flit),
    .staging_credit    (staging_credit),
    .answer_valid      (answer_valid),
    .answer_opcode     (answer_opcode),
    .answer_class      (answer_class),
    .answer_tag        (answer_tag),
    .answer_attributes (answer_attributes),
    .answer_data       (answer_data),
    .answer_done       (answer_done),
    .port_weight       (port_weight),
    .top_weight        (top_weight),
    .up_rsp_credit     (up_rsp_credit),
    .up_rsp_valid      (up_rsp_valid),
    .up_rsp_flit       (up_rsp_flit)
  );

  // place a station above each slice
  logic [PORTS-1:0]                partition_ready;
  logic [PORTS-1:0]                partition_req_valid;
  logic [PORTS-1:0][FLIT_BITS-1:0] partition_req_flit;
  logic [PORTS-1:0][CLASSES-1:0]   partition_req_credit;
  logic [PORTS-1:0]                partition_rsp_valid;
  logic [PORTS-1:0][FLIT_BITS-1:0] partition_rsp_flit;
  logic [PORTS-1:0]                partition_rsp_credit;
  logic [PORTS-1:0]                partition_port_enable;
  logic [PORTS-1:0][7:0]           partition_tag_timeout;
  logic [PORTS-1:0]                partition_inject_egress;
  logic [PORTS-1:0]                partition_inject_reorder;
  logic [PORTS-1:0][2:0]           partition_inject_word;
  logic [PORTS-1:0]                partition_inject_double;
  logic [PORTS-1:0][COUNTERS-1:0]  partition_status;

  for (genvar port = 0; port < PORTS; port++) begin : g_station
    mxs_port_station #(
      .COUNTERS (COUNTERS)
    ) u_station (
      .clk                          (clk),
      .rst_n                        (station_rst_n[port]),
      .scan_en                      (scan_en),
      .route_valid                  ({route_valid[1][port], route_valid[0][port]}),
      .route_flit                   (route_flit),
      .request_credit               (request_credit[port]),
      .ready                        (station_ready[port]),
      .response_valid               (response_valid[port]),
      .response_flit                (response_flit[port]),
      .staging_credit               (staging_credit[port]),
      .port_enable                  (port_enable[port]),
      .tag_timeout                  (tag_timeout),
      .inject_egress                (inject_egress[port]),
      .inject_reorder               (inject_reorder[port]),
      .inject_word                  (inject_word),
      .inject_double                (inject_double),
      .status_events                (status_events[port]),
      .up_req_valid                 (partition_req_valid[port]),
      .up_req_flit                  (partition_req_flit[port]),
      .up_req_credit                (partition_req_credit[port]),
      .up_ready                     (partition_ready[port]),
      .up_rsp_valid                 (partition_rsp_valid[port]),
      .up_rsp_flit                  (partition_rsp_flit[port]),
      .up_rsp_credit                (partition_rsp_credit[port]),
      .cfg_port_enable              (partition_port_enable[port]),
      .cfg_tag_timeout              (partition_tag_timeout[port]),
      .cfg_inject_egress            (partition_inject_egress[port]),
      .cfg_inject_reorder           (partition_inject_reorder[port]),
      .cfg_inject_word              (partition_inject_word[port]),
      .cfg_inject_double            (partition_inject_double[port]),
      .status_egress_corrected      (partition_status[port][0]),
      .status_egress_uncorrectable  (partition_status[port][1]),
      .status_reorder_corrected     (partition_status[port][2]),
      .status_reorder_uncorrectable (partition_status[port][3]),
      .status_timeout               (partition_status[port][4]),
      .status_stale                 (partition_status[port][5]),
      .status_quarantine            (partition_status[port][6])
    );
  end

  // instantiate the partitions, west to east
  mxs_port u_port0 (
    .clk                          (clk),
    .rst_n                        (port_rst_n[0]),
    .scan_en                      (scan_en),
    .scan_in                      (scan_in[0 +: 4]),
    .scan_out                     (scan_out[0 +: 4]),
    .up_ready                     (partition_ready[0]),
    .up_req_valid                 (partition_req_valid[0]),
    .up_req_flit                  (partition_req_flit[0]),
    .up_req_credit                (partition_req_credit[0]),
    .up_rsp_valid                 (partition_rsp_valid[0]),
    .up_rsp_flit                  (partition_rsp_flit[0]),
    .up_rsp_credit                (partition_rsp_credit[0]),
    .cfg_port_enable              (partition_port_enable[0]),
    .cfg_tag_timeout              (partition_tag_timeout[0]),
    .cfg_inject_egress            (partition_inject_egress[0]),
    .cfg_inject_reorder           (partition_inject_reorder[0]),
    .cfg_inject_word              (partition_inject_word[0]),
    .cfg_inject_double            (partition_inject_double[0]),
    .status_egress_corrected      (partition_status[0][0]),
    .status_egress_uncorrectable  (partition_status[0][1]),
    .status_reorder_corrected     (partition_status[0][2]),
    .status_reorder_uncorrectable (partition_status[0][3]),
    .status_timeout               (partition_status[0][4]),
    .status_stale                 (partition_status[0][5]),
    .status_quarantine            (partition_status[0][6]),
    .dn_ready                     (dn_ready[0]),
    .dn_req_valid                 (dn_req_valid[0]),
    .dn_req_flit                  (dn_req_flit[0 +: 320]),
    .dn_req_credit                (dn_req_credit[0 +: 4]),
    .dn_rsp_valid                 (dn_rsp_valid[0]),
    .dn_rsp_flit                  (dn_rsp_flit[0 +: 320]),
    .dn_rsp_credit                (dn_rsp_credit[0])
  );

  mxs_port u_port1 (
    .clk                          (clk),
    .rst_n                        (port_rst_n[1]),
    .scan_en                      (scan_en),
    .scan_in                      (scan_in[4 +: 4]),
    .scan_out                     (scan_out[4 +: 4]),
    .up_ready                     (partition_ready[1]),
    .up_req_valid                 (partition_req_valid[1]),
    .up_req_flit                  (partition_req_flit[1]),
    .up_req_credit                (partition_req_credit[1]),
    .up_rsp_valid                 (partition_rsp_valid[1]),
    .up_rsp_flit                  (partition_rsp_flit[1]),
    .up_rsp_credit                (partition_rsp_credit[1]),
    .cfg_port_enable              (partition_port_enable[1]),
    .cfg_tag_timeout              (partition_tag_timeout[1]),
    .cfg_inject_egress            (partition_inject_egress[1]),
    .cfg_inject_reorder           (partition_inject_reorder[1]),
    .cfg_inject_word              (partition_inject_word[1]),
    .cfg_inject_double            (partition_inject_double[1]),
    .status_egress_corrected      (partition_status[1][0]),
    .status_egress_uncorrectable  (partition_status[1][1]),
    .status_reorder_corrected     (partition_status[1][2]),
    .status_reorder_uncorrectable (partition_status[1][3]),
    .status_timeout               (partition_status[1][4]),
    .status_stale                 (partition_status[1][5]),
    .status_quarantine            (partition_status[1][6]),
    .dn_ready                     (dn_ready[1]),
    .dn_req_valid                 (dn_req_valid[1]),
    .dn_req_flit                  (dn_req_flit[320 +: 320]),
    .dn_req_credit                (dn_req_credit[4 +: 4]),
    .dn_rsp_valid                 (dn_rsp_valid[1]),
    .dn_rsp_flit                  (dn_rsp_flit[320 +: 320]),
    .dn_rsp_credit                (dn_rsp_credit[1])
  );

  mxs_port u_port2 (
    .clk                          (clk),
    .rst_n                        (port_rst_n[2]),
    .scan_en                      (scan_en),
    .scan_in                      (scan_in[8 +: 4]),
    .scan_out                     (scan_out[8 +: 4]),
    .up_ready                     (partition_ready[2]),
    .up_req_valid                 (partition_req_valid[2]),
    .up_req_flit                  (partition_req_flit[2]),
    .up_req_credit                (partition_req_credit[2]),
    .up_rsp_valid                 (partition_rsp_valid[2]),
    .up_rsp_flit                  (partition_rsp_flit[2]),
    .up_rsp_credit                (partition_rsp_credit[2]),
    .cfg_port_enable              (partition_port_enable[2]),
    .cfg_tag_timeout              (partition_tag_timeout[2]),
    .cfg_inject_egress            (partition_inject_egress[2]),
    .cfg_inject_reorder           (partition_inject_reorder[2]),
    .cfg_inject_word              (partition_inject_word[2]),
    .cfg_inject_double            (partition_inject_double[2]),
    .status_egress_corrected      (partition_status[2][0]),
    .status_egress_uncorrectable  (partition_status[2][1]),
    .status_reorder_corrected     (partition_status[2][2]),
    .status_reorder_uncorrectable (partition_status[2][3]),
    .status_timeout               (partition_status[2][4]),
    .status_stale                 (partition_status[2][5]),
    .status_quarantine            (partition_status[2][6]),
    .dn_ready                     (dn_ready[2]),
    .dn_req_valid                 (dn_req_valid[2]),
    .dn_req_flit                  (dn_req_flit[640 +: 320]),
    .dn_req_credit                (dn_req_credit[8 +: 4]),
    .dn_rsp_valid                 (dn_rsp_valid[2]),
    .dn_rsp_flit                  (dn_rsp_flit[640 +: 320]),
    .dn_rsp_credit                (dn_rsp_credit[2])
  );

  mxs_port u_port3 (
    .clk                          (clk),
    .rst_n                        (port_rst_n[3]),
    .scan_en                      (scan_en),
    .scan_in                      (scan_in[12 +: 4]),
    .scan_out                     (scan_out[12 +: 4]),
    .up_ready                     (partition_ready[3]),
    .up_req_valid                 (partition_req_valid[3]),
    .up_req_flit                  (partition_req_flit[3]),
    .up_req_credit                (partition_req_credit[3]),
    .up_rsp_valid                 (partition_rsp_valid[3]),
    .up_rsp_flit                  (partition_rsp_flit[3]),
    .up_rsp_credit                (partition_rsp_credit[3]),
    .cfg_port_enable              (partition_port_enable[3]),
    .cfg_tag_timeout              (partition_tag_timeout[3]),
    .cfg_inject_egress            (partition_inject_egress[3]),
    .cfg_inject_reorder           (partition_inject_reorder[3]),
    .cfg_inject_word              (partition_inject_word[3]),
    .cfg_inject_double            (partition_inject_double[3]),
    .status_egress_corrected      (partition_status[3][0]),
    .status_egress_uncorrectable  (partition_status[3][1]),
    .status_reorder_corrected     (partition_status[3][2]),
    .status_reorder_uncorrectable (partition_status[3][3]),
    .status_timeout               (partition_status[3][4]),
    .status_stale                 (partition_status[3][5]),
    .status_quarantine            (partition_status[3][6]),
    .dn_ready                     (dn_ready[3]),
    .dn_req_valid                 (dn_req_valid[3]),
    .dn_req_flit                  (dn_req_flit[960 +: 320]),
    .dn_req_credit                (dn_req_credit[12 +: 4]),
    .dn_rsp_valid                 (dn_rsp_valid[3]),
    .dn_rsp_flit                  (dn_rsp_flit[960 +: 320]),
    .dn_rsp_credit                (dn_rsp_credit[3])
  );

  mxs_port u_port4 (
    .clk                          (clk),
    .rst_n                        (port_rst_n[4]),
    .scan_en                      (scan_en),
    .scan_in                      (scan_in[16 +: 4]),
    .scan_out                     (scan_out[16 +: 4]),
    .up_ready                     (partition_ready[4]),
    .up_req_valid                 (partition_req_valid[4]),
    .up_req_flit                  (partition_req_flit[4]),
    .up_req_credit                (partition_req_credit[4]),
    .up_rsp_valid                 (partition_rsp_valid[4]),
    .up_rsp_flit                  (partition_rsp_flit[4]),
    .up_rsp_credit                (partition_rsp_credit[4]),
    .cfg_port_enable              (partition_port_enable[4]),
    .cfg_tag_timeout              (partition_tag_timeout[4]),
    .cfg_inject_egress            (partition_inject_egress[4]),
    .cfg_inject_reorder           (partition_inject_reorder[4]),
    .cfg_inject_word              (partition_inject_word[4]),
    .cfg_inject_double            (partition_inject_double[4]),
    .status_egress_corrected      (partition_status[4][0]),
    .status_egress_uncorrectable  (partition_status[4][1]),
    .status_reorder_corrected     (partition_status[4][2]),
    .status_reorder_uncorrectable (partition_status[4][3]),
    .status_timeout               (partition_status[4][4]),
    .status_stale                 (partition_status[4][5]),
    .status_quarantine            (partition_status[4][6]),
    .dn_ready                     (dn_ready[4]),
    .dn_req_valid                 (dn_req_valid[4]),
    .dn_req_flit                  (dn_req_flit[1280 +: 320]),
    .dn_req_credit                (dn_req_credit[16 +: 4]),
    .dn_rsp_valid                 (dn_rsp_valid[4]),
    .dn_rsp_flit                  (dn_rsp_flit[1280 +: 320]),
    .dn_rsp_credit                (dn_rsp_credit[4])
  );

  mxs_port u_port5 (
    .clk                          (clk),
    .rst_n                        (port_rst_n[5]),
    .scan_en                      (scan_en),
    .scan_in                      (scan_in[20 +: 4]),
    .scan_out                     (scan_out[20 +: 4]),
    .up_ready                     (partition_ready[5]),
    .up_req_valid                 (partition_req_valid[5]),
    .up_req_flit                  (partition_req_flit[5]),
    .up_req_credit                (partition_req_credit[5]),
    .up_rsp_valid                 (partition_rsp_valid[5]),
    .up_rsp_flit                  (partition_rsp_flit[5]),
    .up_rsp_credit                (partition_rsp_credit[5]),
    .cfg_port_enable              (partition_port_enable[5]),
    .cfg_tag_timeout              (partition_tag_timeout[5]),
    .cfg_inject_egress            (partition_inject_egress[5]),
    .cfg_inject_reorder           (partition_inject_reorder[5]),
    .cfg_inject_word              (partition_inject_word[5]),
    .cfg_inject_double            (partition_inject_double[5]),
    .status_egress_corrected      (partition_status[5][0]),
    .status_egress_uncorrectable  (partition_status[5][1]),
    .status_reorder_corrected     (partition_status[5][2]),
    .status_reorder_uncorrectable (partition_status[5][3]),
    .status_timeout               (partition_status[5][4]),
    .status_stale                 (partition_status[5][5]),
    .status_quarantine            (partition_status[5][6]),
    .dn_ready                     (dn_ready[5]),
    .dn_req_valid                 (dn_req_valid[5]),
    .dn_req_flit                  (dn_req_flit[1600 +: 320]),
    .dn_req_credit                (dn_req_credit[20 +: 4]),
    .dn_rsp_valid                 (dn_rsp_valid[5]),
    .dn_rsp_flit                  (dn_rsp_flit[1600 +: 320]),
    .dn_rsp_credit                (dn_rsp_credit[5])
  );

  mxs_port u_port6 (
    .clk                          (clk),
    .rst_n                        (port_rst_n[6]),
    .scan_en                      (scan_en),
    .scan_in                      (scan_in[24 +: 4]),
    .scan_out                     (scan_out[24 +: 4]),
    .up_ready                     (partition_ready[6]),
    .up_req_valid                 (partition_req_valid[6]),
    .up_req_flit                  (partition_req_flit[6]),
    .up_req_credit                (partition_req_credit[6]),
    .up_rsp_valid                 (partition_rsp_valid[6]),
    .up_rsp_flit                  (partition_rsp_flit[6]),
    .up_rsp_credit                (partition_rsp_credit[6]),
    .cfg_port_enable              (partition_port_enable[6]),
    .cfg_tag_timeout              (partition_tag_timeout[6]),
    .cfg_inject_egress            (partition_inject_egress[6]),
    .cfg_inject_reorder           (partition_inject_reorder[6]),
    .cfg_inject_word              (partition_inject_word[6]),
    .cfg_inject_double            (partition_inject_double[6]),
    .status_egress_corrected      (partition_status[6][0]),
    .status_egress_uncorrectable  (partition_status[6][1]),
    .status_reorder_corrected     (partition_status[6][2]),
    .status_reorder_uncorrectable (partition_status[6][3]),
    .status_timeout               (partition_status[6][4]),
    .status_stale                 (partition_status[6][5]),
    .status_quarantine            (partition_status[6][6]),
    .dn_ready                     (dn_ready[6]),
    .dn_req_valid                 (dn_req_valid[6]),
    .dn_req_flit                  (dn_req_flit[1920 +: 320]),
    .dn_req_credit                (dn_req_credit[24 +: 4]),
    .dn_rsp_valid                 (dn_rsp_valid[6]),
    .dn_rsp_flit                  (dn_rsp_flit[1920 +: 320]),
    .dn_rsp_credit                (dn_rsp_credit[6])
  );

  mxs_port u_port7 (
    .clk                          (clk),
    .rst_n                        (port_rst_n[7]),
    .scan_en                      (scan_en),
    .scan_in                      (scan_in[28 +: 4]),
    .scan_out                     (scan_out[28 +: 4]),
    .up_ready                     (partition_ready[7]),
    .up_req_valid                 (partition_req_valid[7]),
    .up_req_flit                  (partition_req_flit[7]),
    .up_req_credit                (partition_req_credit[7]),
    .up_rsp_valid                 (partition_rsp_valid[7]),
    .up_rsp_flit                  (partition_rsp_flit[7]),
    .up_rsp_credit                (partition_rsp_credit[7]),
    .cfg_port_enable              (partition_port_enable[7]),
    .cfg_tag_timeout              (partition_tag_timeout[7]),
    .cfg_inject_egress            (partition_inject_egress[7]),
    .cfg_inject_reorder           (partition_inject_reorder[7]),
    .cfg_inject_word              (partition_inject_word[7]),
    .cfg_inject_double            (partition_inject_double[7]),
    .status_egress_corrected      (partition_status[7][0]),
    .status_egress_uncorrectable  (partition_status[7][1]),
    .status_reorder_corrected     (partition_status[7][2]),
    .status_reorder_uncorrectable (partition_status[7][3]),
    .status_timeout               (partition_status[7][4]),
    .status_stale                 (partition_status[7][5]),
    .status_quarantine            (partition_status[7][6]),
    .dn_ready                     (dn_ready[7]),
    .dn_req_valid                 (dn_req_valid[7]),
    .dn_req_flit                  (dn_req_flit[2240 +: 320]),
    .dn_req_credit                (dn_req_credit[28 +: 4]),
    .dn_rsp_valid                 (dn_rsp_valid[7]),
    .dn_rsp_flit                  (dn_rsp_flit[2240 +: 320]),
    .dn_rsp_credit                (dn_rsp_credit[7])
  );

  // Scan chains are stitched in layout, so the RTL ties the top's outputs low.
  logic [7:0] unused_scan_in;

  assign unused_scan_in = scan_in[39:32];
  assign scan_out[39:32] = '0;

endmodule
