module vc_slice #(
  parameter int MHU_ENTRIES = 16
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         ring_clk,
  input  logic         ring_rst_n,
  input  logic         test_mode,
  input  logic         scan_en,
  // scan_in is connected by the scan stitch after placement
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [15:0]  scan_out,

  output logic         mreq_valid,
  input  logic         mreq_ready,
  output logic [111:0] mreq_payload,

  input  logic         fill_valid,
  output logic         fill_ready,
  input  logic [127:0] fill_payload,

  input  logic         req0_valid,
  output logic         req0_ready,
  input  logic [111:0] req0_payload,
  output logic         rsp0_valid,
  input  logic         rsp0_ready,
  output logic [79:0]  rsp0_payload,

  input  logic         req1_valid,
  output logic         req1_ready,
  input  logic [111:0] req1_payload,
  output logic         rsp1_valid,
  input  logic         rsp1_ready,
  output logic [79:0]  rsp1_payload,

  input  logic         req2_valid,
  output logic         req2_ready,
  input  logic [111:0] req2_payload,
  output logic         rsp2_valid,
  input  logic         rsp2_ready,
  output logic [79:0]  rsp2_payload,

  input  logic         req3_valid,
  output logic         req3_ready,
  input  logic [111:0] req3_payload,
  output logic         rsp3_valid,
  input  logic         rsp3_ready,
  output logic [79:0]  rsp3_payload,

  input  logic         ring_in_valid,
  input  logic [47:0]  ring_in_payload,
  output logic         ring_out_valid,
  output logic [47:0]  ring_out_payload,

  output logic         thermal_alert
);

  import vc_pkg::*;

  // resets
  logic core_reset_n;
  logic core_gate_n;
  logic core_port_gate_n;
  logic ring_reset_n;
  logic ring_gate_n;
  logic reset;

  vc_reset_sync #(
    .PORT_GATE_COPY (1'b1)
  ) u_core_reset_sync (
    .clk         (clk),
    .pin_n       (rst_n),
    .test_mode   (test_mode),
    .reset_n     (core_reset_n),
    .gate_n      (core_gate_n),
    .port_gate_n (core_port_gate_n)
  );

  // ring_out_valid is the ring's only gated output, so stage3 serves it alone
  vc_reset_sync u_ring_reset_sync (
    .clk         (ring_clk),
    .pin_n       (ring_rst_n),
    .test_mode   (test_mode),
    .reset_n     (ring_reset_n),
    .gate_n      (),
    .port_gate_n (ring_gate_n)
  );

  assign reset = !core_reset_n;

  // tag walk, one set of every bank a cycle
  logic       walk_active;
  logic [4:0] walk_set;
  logic       walk_next_active;
  logic [4:0] walk_next_set;

  // every bank registers its own copy of the next walk state, which equals these flops
  always_comb begin
    walk_next_active = walk_active;
    walk_next_set = walk_set;
    if (walk_active) begin
      walk_next_set = walk_set + 5'd1;
      if (walk_set == 5'(SETS - 1)) begin
        walk_next_active = 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      walk_active <= 1'b1;
      walk_set <= '0;
    end else begin
      walk_active <= walk_next_active;
      walk_set <= walk_next_set;
    end
  end

  // configuration copy, once the request synchronizer has sampled twice since reset
  logic [1:0] config_held;
  logic       config_request;
  logic [1:0] core_config;

  vc_config_copy u_config_copy (
    .clk            (clk),
    .reset_n        (core_reset_n),
    .copy_now       (walk_active && walk_set == 5'd2),
    .config_request (config_request),
    .config_held    (config_held),
    .core_config    (core_config)
  );

  // network ports
  logic      [PORTS-1:0] req_valid;
  logic      [PORTS-1:0] req_ready;
  request_t  [PORTS-1:0] req_payload;
  logic      [PORTS-1:0] rsp_valid;
  logic      [PORTS-1:0] rsp_ready;
  response_t [PORTS-1:0] rsp_payload;

  assign req_valid = {req3_valid, req2_valid, req1_valid, req0_valid};
  assign req_payload = {req3_payload, req2_payload, req1_payload, req0_payload};
  assign rsp_ready = {rsp3_ready, rsp2_ready, rsp1_ready, rsp0_ready};
  assign {req3_ready, req2_ready, req1_ready, req0_ready} = req_ready;
  assign {rsp3_valid, rsp2_valid, rsp1_valid, rsp0_valid} = rsp_valid;
  assign {rsp3_payload, rsp2_payload, rsp1_payload, rsp0_payload} = rsp_payload;

  logic      [PORTS-1:0]             skid_valid;
  request_t  [PORTS-1:0]             head;
  logic      [PORTS-1:0][2:0]        head_bank;
  logic      [PORTS-1:0][BANKS-1:0]  head_replay;
  logic      [PORTS-1:0]             head_grant;
  logic      [PORTS-1:0]             replay_valid;
  logic      [PORTS-1:0]             replay_ready;
  request_t                          replay;
  logic      [PORTS-1:0]             port_result_valid;
  response_t [PORTS-1:0]             port_result;
  logic                              forward_valid;
  logic      [1:0]                   forward_port;
  response_t                         forward;
  logic      [PORTS-1:0]             forward_room;
  logic                              credit_return_valid;
  logic      [1:0]                   credit_return_port;

  for (genvar p = 0; p < PORTS; p++) begin : g_port
    vc_port #(
      .INDEX (p)
    ) u_port (
      .clk                 (clk),
      .reset_n             (core_reset_n),
      .gate_n              (core_port_gate_n),
      .test_enable         (scan_en),
      .accept_next_enable  (!walk_next_active),
      .req_valid           (req_valid[p]),
      .req_ready           (req_ready[p]),
      .req_payload         (req_payload[p]),
      .rsp_valid           (rsp_valid[p]),
      .rsp_ready           (rsp_ready[p]),
      .rsp_payload         (rsp_payload[p]),
      .skid_valid          (skid_valid[p]),
      .head                (head[p]),
      .head_bank           (head_bank[p]),
      .head_replay         (head_replay[p]),
      .head_grant          (head_grant[p]),
      .replay_valid        (replay_valid[p]),
      .replay_ready        (replay_ready[p]),
      .replay              (replay),
      .result_valid        (port_result_valid[p]),
      .result              (port_result[p]),
      .forward_valid       (forward_valid),
      .forward_port        (forward_port),
      .forward             (forward),
      .forward_room        (forward_room[p]),
      .credit_return_valid (credit_return_valid),
      .credit_return_port  (credit_return_port)
    );
  end

  // request crossbar
  logic     [BANKS-1:0]           port_ok;
  logic     [BANKS-1:0]           replay_hold;
  logic     [BANKS-1:0]           load_ok;
  logic     [BANKS-1:0]           store_ok;
  logic     [BANKS-1:0]           hold_valid;
  logic     [BANKS-1:0][4:0]      hold_set;
  logic     [BANKS-1:0]           store_pending_fill;
  logic     [BANKS-1:0]           fill_op_valid;
  fill_op_t [BANKS-1:0]           fill_op;
  logic     [BANKS-1:0]           fill_op_grant;
  logic     [BANKS-1:0]           fill_op_valid_next;
  fill_kind_t [BANKS-1:0]         fill_kind_next;
  logic     [BANKS-1:0][4:0]      fill_set_next;
  logic     [BANKS-1:0]           replay_hold_next;
  logic     [BANKS-1:0]           issue_valid;
  logic     [BANKS-1:0][1:0]      issue_port;
  logic     [BANKS-1:0]           issue_replay;
  logic     [BANKS-1:0]           issue_fill;
  request_t [BANKS-1:0]           issue_request;
  fill_op_t [BANKS-1:0]           issue_fill_op;

  vc_req_xbar u_req_xbar (
    .clk                (clk),
    .reset_n            (core_reset_n),
    .skid_valid         (skid_valid),
    .head               (head),
    .head_bank          (head_bank),
    .head_replay        (head_replay),
    .head_grant         (head_grant),
    .port_ok            (port_ok),
    .replay_hold        (replay_hold),
    .load_ok            (load_ok),
    .store_ok           (store_ok),
    .hold_valid         (hold_valid),
    .hold_set           (hold_set),
    .store_pending_fill (store_pending_fill),
    .fill_op_valid      (fill_op_valid),
    .fill_op            (fill_op),
    .fill_op_grant      (fill_op_grant),
    .fill_op_valid_next (fill_op_valid_next),
    .fill_kind_next     (fill_kind_next),
    .fill_set_next      (fill_set_next),
    .replay_hold_next   (replay_hold_next),
    .issue_valid        (issue_valid),
    .issue_port         (issue_port),
    .issue_replay       (issue_replay),
    .issue_fill         (issue_fill),
    .issue_request      (issue_request),
    .issue_fill_op      (issue_fill_op)
  );

  // banks
  logic      [BANKS-1:0]      result_valid;
  logic      [BANKS-1:0][1:0] result_port;
  response_t [BANKS-1:0]      result;
  logic      [BANKS-1:0]      message_valid;
  logic      [BANKS-1:0]      message_more;
  message_t  [BANKS-1:0]      message;
  logic      [BANKS-1:0]      message_read;
  logic      [BANKS-1:0]      message_pop;
  logic      [BANKS-1:0]      load_hit_event;
  logic      [BANKS-1:0]      load_miss_event;
  logic      [BANKS-1:0]      store_hit_event;
  logic      [BANKS-1:0]      store_miss_event;

  vc_bank u_bank_0 (
    .clk                (clk),
    .reset              (reset),
    .test_enable        (scan_en),
    .fill_way0_only     (core_config[1]),
    .walk_next_valid    (walk_next_active),
    .walk_next_set      (walk_next_set),
    .issue_valid        (issue_valid[0]),
    .issue_port         (issue_port[0]),
    .issue_replay       (issue_replay[0]),
    .issue_fill         (issue_fill[0]),
    .issue_request      (issue_request[0]),
    .issue_fill_op      (issue_fill_op[0]),
    .port_ok            (port_ok[0]),
    .load_ok            (load_ok[0]),
    .store_ok           (store_ok[0]),
    .hold_valid         (hold_valid[0]),
    .hold_set           (hold_set[0]),
    .fill_set_next      (fill_set_next[0]),
    .store_pending_fill (store_pending_fill[0]),
    .result_valid       (result_valid[0]),
    .result_port        (result_port[0]),
    .result             (result[0]),
    .message_valid      (message_valid[0]),
    .message_more       (message_more[0]),
    .message            (message[0]),
    .message_read       (message_read[0]),
    .message_pop        (message_pop[0]),
    .load_hit_event     (load_hit_event[0]),
    .load_miss_event    (load_miss_event[0]),
    .store_hit_event    (store_hit_event[0]),
    .store_miss_event   (store_miss_event[0])
  );

  vc_bank u_bank_1 (
    .clk                (clk),
    .reset              (reset),
    .test_enable        (scan_en),
    .fill_way0_only     (core_config[1]),
    .walk_next_valid    (walk_next_active),
    .walk_next_set      (walk_next_set),
    .issue_valid        (issue_valid[1]),
    .issue_port         (issue_port[1]),
    .issue_replay       (issue_replay[1]),
    .issue_fill         (issue_fill[1]),
    .issue_request      (issue_request[1]),
    .issue_fill_op      (issue_fill_op[1]),
    .port_ok            (port_ok[1]),
    .load_ok            (load_ok[1]),
    .store_ok           (store_ok[1]),
    .hold_valid         (hold_valid[1]),
    .hold_set           (hold_set[1]),
    .fill_set_next      (fill_set_next[1]),
    .store_pending_fill (store_pending_fill[1]),
    .result_valid       (result_valid[1]),
    .result_port        (result_port[1]),
    .result             (result[1]),
    .message_valid      (message_valid[1]),
    .message_more       (message_more[1]),
    .message            (message[1]),
    .message_read       (message_read[1]),
    .message_pop        (message_pop[1]),
    .load_hit_event     (load_hit_event[1]),
    .load_miss_event    (load_miss_event[1]),
    .store_hit_event    (store_hit_event[1]),
    .store_miss_event   (store_miss_event[1])
  );

  vc_bank u_bank_2 (
    .clk                (clk),
    .reset              (reset),
    .test_enable        (scan_en),
    .fill_way0_only     (core_config[1]),
    .walk_next_valid    (walk_next_active),
    .walk_next_set      (walk_next_set),
    .issue_valid        (issue_valid[2]),
    .issue_port         (issue_port[2]),
    .issue_replay       (issue_replay[2]),
    .issue_fill         (issue_fill[2]),
    .issue_request      (issue_request[2]),
    .issue_fill_op      (issue_fill_op[2]),
    .port_ok            (port_ok[2]),
    .load_ok            (load_ok[2]),
    .store_ok           (store_ok[2]),
    .hold_valid         (hold_valid[2]),
    .hold_set           (hold_set[2]),
    .fill_set_next      (fill_set_next[2]),
    .store_pending_fill (store_pending_fill[2]),
    .result_valid       (result_valid[2]),
    .result_port        (result_port[2]),
    .result             (result[2]),
    .message_valid      (message_valid[2]),
    .message_more       (message_more[2]),
    .message            (message[2]),
    .message_read       (message_read[2]),
    .message_pop        (message_pop[2]),
    .load_hit_event     (load_hit_event[2]),
    .load_miss_event    (load_miss_event[2]),
    .store_hit_event    (store_hit_event[2]),
    .store_miss_event   (store_miss_event[2])
  );

  vc_bank u_bank_3 (
    .clk                (clk),
    .reset              (reset),
    .test_enable        (scan_en),
    .fill_way0_only     (core_config[1]),
    .walk_next_valid    (walk_next_active),
    .walk_next_set      (walk_next_set),
    .issue_valid        (issue_valid[3]),
    .issue_port         (issue_port[3]),
    .issue_replay       (issue_replay[3]),
    .issue_fill         (issue_fill[3]),
    .issue_request      (issue_request[3]),
    .issue_fill_op      (issue_fill_op[3]),
    .port_ok            (port_ok[3]),
    .load_ok            (load_ok[3]),
    .store_ok           (store_ok[3]),
    .hold_valid         (hold_valid[3]),
    .hold_set           (hold_set[3]),
    .fill_set_next      (fill_set_next[3]),
    .store_pending_fill (store_pending_fill[3]),
    .result_valid       (result_valid[3]),
    .result_port        (result_port[3]),
    .result             (result[3]),
    .message_valid      (message_valid[3]),
    .message_more       (message_more[3]),
    .message            (message[3]),
    .message_read       (message_read[3]),
    .message_pop        (message_pop[3]),
    .load_hit_event     (load_hit_event[3]),
    .load_miss_event    (load_miss_event[3]),
    .store_hit_event    (store_hit_event[3]),
    .store_miss_event   (store_miss_event[3])
  );

  vc_bank u_bank_4 (
    .clk                (clk),
    .reset              (reset),
    .test_enable        (scan_en),
    .fill_way0_only     (core_config[1]),
    .walk_next_valid    (walk_next_active),
    .walk_next_set      (walk_next_set),
    .issue_valid        (issue_valid[4]),
    .issue_port         (issue_port[4]),
    .issue_replay       (issue_replay[4]),
    .issue_fill         (issue_fill[4]),
    .issue_request      (issue_request[4]),
    .issue_fill_op      (issue_fill_op[4]),
    .port_ok            (port_ok[4]),
    .load_ok            (load_ok[4]),
    .store_ok           (store_ok[4]),
    .hold_valid         (hold_valid[4]),
    .hold_set           (hold_set[4]),
    .fill_set_next      (fill_set_next[4]),
    .store_pending_fill (store_pending_fill[4]),
    .result_valid       (result_valid[4]),
    .result_port        (result_port[4]),
    .result             (result[4]),
    .message_valid      (message_valid[4]),
    .message_more       (message_more[4]),
    .message            (message[4]),
    .message_read       (message_read[4]),
    .message_pop        (message_pop[4]),
    .load_hit_event     (load_hit_event[4]),
    .load_miss_event    (load_miss_event[4]),
    .store_hit_event    (store_hit_event[4]),
    .store_miss_event   (store_miss_event[4])
  );

  vc_bank u_bank_5 (
    .clk                (clk),
    .reset              (reset),
    .test_enable        (scan_en),
    .fill_way0_only     (core_config[1]),
    .walk_next_valid    (walk_next_active),
    .walk_next_set      (walk_next_set),
    .issue_valid        (issue_valid[5]),
    .issue_port         (issue_port[5]),
    .issue_replay       (issue_replay[5]),
    .issue_fill         (issue_fill[5]),
    .issue_request      (issue_request[5]),
    .issue_fill_op      (issue_fill_op[5]),
    .port_ok            (port_ok[5]),
    .load_ok            (load_ok[5]),
    .store_ok           (store_ok[5]),
    .hold_valid         (hold_valid[5]),
    .hold_set           (hold_set[5]),
    .fill_set_next      (fill_set_next[5]),
    .store_pending_fill (store_pending_fill[5]),
    .result_valid       (result_valid[5]),
    .result_port        (result_port[5]),
    .result             (result[5]),
    .message_valid      (message_valid[5]),
    .message_more       (message_more[5]),
    .message            (message[5]),
    .message_read       (message_read[5]),
    .message_pop        (message_pop[5]),
    .load_hit_event     (load_hit_event[5]),
    .load_miss_event    (load_miss_event[5]),
    .store_hit_event    (store_hit_event[5]),
    .store_miss_event   (store_miss_event[5])
  );

  vc_bank u_bank_6 (
    .clk                (clk),
    .reset              (reset),
    .test_enable        (scan_en),
    .fill_way0_only     (core_config[1]),
    .walk_next_valid    (walk_next_active),
    .walk_next_set      (walk_next_set),
    .issue_valid        (issue_valid[6]),
    .issue_port         (issue_port[6]),
    .issue_replay       (issue_replay[6]),
    .issue_fill         (issue_fill[6]),
    .issue_request      (issue_request[6]),
    .issue_fill_op      (issue_fill_op[6]),
    .port_ok            (port_ok[6]),
    .load_ok            (load_ok[6]),
    .store_ok           (store_ok[6]),
    .hold_valid         (hold_valid[6]),
    .hold_set           (hold_set[6]),
    .fill_set_next      (fill_set_next[6]),
    .store_pending_fill (store_pending_fill[6]),
    .result_valid       (result_valid[6]),
    .result_port        (result_port[6]),
    .result             (result[6]),
    .message_valid      (message_valid[6]),
    .message_more       (message_more[6]),
    .message            (message[6]),
    .message_read       (message_read[6]),
    .message_pop        (message_pop[6]),
    .load_hit_event     (load_hit_event[6]),
    .load_miss_event    (load_miss_event[6]),
    .store_hit_event    (store_hit_event[6]),
    .store_miss_event   (store_miss_event[6])
  );

  vc_bank u_bank_7 (
    .clk                (clk),
    .reset              (reset),
    .test_enable        (scan_en),
    .fill_way0_only     (core_config[1]),
    .walk_next_valid    (walk_next_active),
    .walk_next_set      (walk_next_set),
    .issue_valid        (issue_valid[7]),
    .issue_port         (issue_port[7]),
    .issue_replay       (issue_replay[7]),
    .issue_fill         (issue_fill[7]),
    .issue_request      (issue_request[7]),
    .issue_fill_op      (issue_fill_op[7]),
    .port_ok            (port_ok[7]),
    .load_ok            (load_ok[7]),
    .store_ok           (store_ok[7]),
    .hold_valid         (hold_valid[7]),
    .hold_set           (hold_set[7]),
    .fill_set_next      (fill_set_next[7]),
    .store_pending_fill (store_pending_fill[7]),
    .result_valid       (result_valid[7]),
    .result_port        (result_port[7]),
    .result             (result[7]),
    .message_valid      (message_valid[7]),
    .message_more       (message_more[7]),
    .message            (message[7]),
    .message_read       (message_read[7]),
    .message_pop        (message_pop[7]),
    .load_hit_event     (load_hit_event[7]),
    .load_miss_event    (load_miss_event[7]),
    .store_hit_event    (store_hit_event[7]),
    .store_miss_event   (store_miss_event[7])
  );

  // response crossbar
  vc_rsp_xbar u_rsp_xbar (
    .clk               (clk),
    .reset_n           (core_reset_n),
    .result_valid      (result_valid),
    .result_port       (result_port),
    .result            (result),
    .port_result_valid (port_result_valid),
    .port_result       (port_result)
  );

  // miss unit
  logic       mhu_mreq_valid;
  logic       mhu_fill_ready;
  request_t   mhu_mreq_payload;
  logic       merge_event;
  logic       forward_event;
  logic       replay_event;
  logic [1:0] fill_events;

  vc_mhu #(
    .MHU_ENTRIES (MHU_ENTRIES)
  ) u_mhu (
    .clk                 (clk),
    .reset               (reset),
    .test_enable         (scan_en),
    .fill_next_enable    (!walk_next_active),
    .message_valid       (message_valid),
    .message_more        (message_more),
    .message             (message),
    .message_read        (message_read),
    .message_pop         (message_pop),
    .fill_op_valid       (fill_op_valid),
    .fill_op             (fill_op),
    .fill_op_grant       (fill_op_grant),
    .fill_op_valid_next  (fill_op_valid_next),
    .fill_kind_next      (fill_kind_next),
    .fill_set_next       (fill_set_next),
    .replay_hold         (replay_hold),
    .replay_hold_next    (replay_hold_next),
    .replay_valid        (replay_valid),
    .replay              (replay),
    .replay_ready        (replay_ready),
    .replay_issued       (|(issue_valid & issue_replay)),
    .forward_valid       (forward_valid),
    .forward_port        (forward_port),
    .forward             (forward),
    .forward_room        (forward_room),
    .credit_return_valid (credit_return_valid),
    .credit_return_port  (credit_return_port),
    .mreq_valid          (mhu_mreq_valid),
    .mreq_ready          (mreq_ready),
    .mreq_payload        (mhu_mreq_payload),
    .fill_valid          (fill_valid),
    .fill_ready          (mhu_fill_ready),
    .fill_payload        (fill_payload),
    .merge_event         (merge_event),
    .forward_event       (forward_event),
    .replay_event        (replay_event),
    .fill_events         (fill_events)
  );

  // the memory side stops at once when rst_n falls
  assign mreq_valid = mhu_mreq_valid && core_port_gate_n;
  assign mreq_payload = mhu_mreq_payload;
  assign fill_ready = mhu_fill_ready && core_port_gate_n;

  // event counters
  logic             snapshot_request;
  logic             snapshot_ack;
  logic [7:0][30:0] snapshot;

  vc_counters u_counters (
    .clk              (clk),
    .reset_n          (core_reset_n),
    .test_enable      (scan_en),
    .count_enable     (core_config[0]),
    .load_hit         (load_hit_event),
    .load_miss        (load_miss_event),
    .store_hit        (store_hit_event),
    .store_miss       (store_miss_event),
    .merge            (BANKS'(merge_event)),
    .forward          (BANKS'(forward_event)),
    .replay           (BANKS'(replay_event)),
    .fill             (BANKS'(fill_events)),
    .snapshot_request (snapshot_request),
    .snapshot_ack     (snapshot_ack),
    .snapshot         (snapshot)
  );

  // register ring and sensor
  logic       sensor_enable;
  logic [5:0] sensor_trim;
  logic [9:0] sensor_code;
  logic       sensor_alert;

  vc_ring_node u_ring_node (
    .ring_clk         (ring_clk),
    .ring_reset_n     (ring_reset_n),
    .ring_gate_n      (ring_gate_n),
    .test_enable      (scan_en),
    .ring_in_valid    (ring_in_valid),
    .ring_in_payload  (ring_in_payload),
    .ring_out_valid   (ring_out_valid),
    .ring_out_payload (ring_out_payload),
    .sensor_enable    (sensor_enable),
    .sensor_trim      (sensor_trim),
    .sensor_code      (sensor_code),
    .sensor_alert     (sensor_alert),
    .config_held      (config_held),
    .config_request   (config_request),
    .core_reset_n     (core_gate_n),
    .snapshot_request (snapshot_request),
    .snapshot_ack     (snapshot_ack),
    .snapshot         (snapshot)
  );

  thermal_sensor u_sensor (
    .clk   (ring_clk),
    .en    (sensor_enable),
    .trim  (sensor_trim),
    .code  (sensor_code),
    .alert (sensor_alert)
  );

  // over-temperature alert to the core clock, not reset, so a core reset never hides it
  logic alert_synced;

  vc_sync u_alert_sync (
    .clk      (clk),
    .async_in (sensor_alert),
    .sync_out (alert_synced)
  );

  always_ff @(posedge clk) begin
    thermal_alert <= alert_synced;
  end

  // the chains are stitched after placement
  assign scan_out = '0;

endmodule
