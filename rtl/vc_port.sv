module vc_port
  import vc_pkg::*;
#(
  parameter int INDEX = 0
) (
  input  logic             clk,
  input  logic             reset_n,
  input  logic             gate_n,
  input  logic             test_enable,
  input  logic             accept_next_enable,

  input  logic             req_valid,
  output logic             req_ready,
  input  request_t         req_payload,

  output logic             rsp_valid,
  input  logic             rsp_ready,
  output response_t        rsp_payload,

  output logic             skid_valid,
  output request_t         head,
  output logic [2:0]       head_bank,
  output logic [BANKS-1:0] head_replay,
  input  logic             head_grant,

  input  logic             replay_valid,
  output logic             replay_ready,
  input  request_t         replay,

  input  logic             result_valid,
  input  response_t        result,

  input  logic             forward_valid,
  input  logic [1:0]       forward_port,
  input  response_t        forward,
  output logic             forward_room,

  input  logic             credit_return_valid,
  input  logic [1:0]       credit_return_port
);

  // the output register is the seventh response place
  localparam int QUEUE_DEPTH = 6;

  function automatic logic [2:0] queue_advance(logic [2:0] pointer, logic [1:0] amount);
    logic [3:0] sum;
    sum = {1'b0, pointer} + {2'b00, amount};
    if (sum >= 4'(QUEUE_DEPTH)) begin
      sum = sum - 4'(QUEUE_DEPTH);
    end
    return sum[2:0];
  endfunction

  // replay slot
  (* keep *) logic replay_held;
  logic       replay_held_next;
  logic       replay_take;
  logic       replay_clk;
  request_t   replay_request;
  logic [2:0] replay_bank;

  assign replay_ready = !replay_held;
  assign replay_take = replay_valid && !replay_held;

  // the grant is the last select of every register that it changes
  assign replay_held_next = head_grant ? replay_take : replay_valid || replay_held;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      replay_held <= 1'b0;
    end else begin
      replay_held <= replay_held_next;
    end
  end

  // one copy for each bank's arbiter, kept apart so that no flop drives all eight
  for (genvar bank = 0; bank < BANKS; bank++) begin : g_held
    (* keep *) logic held;

    always_ff @(posedge clk) begin
      if (!reset_n) begin
        held <= 1'b0;
      end else begin
        held <= replay_held_next;
      end
    end

    assign head_replay[bank] = held;
  end

  vc_clock_gate u_replay_gate (
    .clk         (clk),
    .enable      (replay_take),
    .test_enable (test_enable),
    .gated_clk   (replay_clk)
  );

  always_ff @(posedge replay_clk) begin
    replay_request <= replay;
    replay_bank <= bank_of(line_of(replay.address));
  end

  // request skid buffer, a ring of two places
  logic [1:0] skid_count;
  logic [1:0] skid_count_next;
  logic [1:0] count_stay;
  logic [1:0] count_pop;
  logic       ready;
  logic       ready_next;
  logic       write_pointer;
  logic       read_pointer;
  logic       read_pointer_next;
  request_t   place [2];
  logic [2:0] place_bank [2];
  logic [2:0] req_bank;
  logic       accept;
  logic       skid_pop;

  assign req_ready = gate_n && ready;
  assign accept = req_valid && req_ready;
  assign req_bank = bank_of(line_of(req_payload.address));
  assign skid_pop = head_grant && !replay_held;
  assign count_stay = skid_count + 2'(accept);
  assign count_pop = count_stay - 2'(!replay_held);
  assign skid_count_next = head_grant ? count_pop : count_stay;
  assign ready_next = head_grant ? accept_next_enable && count_pop != 2'd2 : accept_next_enable && count_stay != 2'd2;
  assign read_pointer_next = head_grant ? read_pointer ^ !replay_held : read_pointer;

  // ready is registered from the next count, so the port is driven by a flop and its gate
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      skid_count <= 2'd0;
      ready <= 1'b0;
      write_pointer <= 1'b0;
      read_pointer <= 1'b0;
    end else begin
      skid_count <= skid_count_next;
      ready <= ready_next;
      write_pointer <= write_pointer ^ accept;
      read_pointer <= read_pointer_next;
    end
  end

  // a place is written only by an accept, so the grant never reaches its gate
  for (genvar k = 0; k < 2; k++) begin : g_place
    logic       place_clk;
    request_t   request;
    logic [2:0] bank;

    vc_clock_gate u_gate (
      .clk         (clk),
      .enable      (accept && write_pointer == 1'(k)),
      .test_enable (test_enable),
      .gated_clk   (place_clk)
    );

    always_ff @(posedge place_clk) begin
      request <= req_payload;
      bank <= req_bank;
    end

    assign place[k] = request;
    assign place_bank[k] = bank;
  end

  // head to the request crossbar
  logic [2:0] used;
  logic       credit_free;

  assign credit_free = used < 3'd6;
  assign skid_valid = skid_count != 2'd0 && credit_free;

  // one-hot head select (replay slot, place 0, place 1), one copy for each half of the head
  localparam int WIDTH = $bits(request_t);
  localparam int HALF = WIDTH / 2;

  logic [2:0] select_stay;
  logic [2:0] select_grant;
  logic [2:0] head_select_next;
  logic       pointer_grant;

  (* keep *) logic [2:0] head_select_low;
  (* keep *) logic [2:0] head_select_high;

  assign select_stay = replay_valid || replay_held ? 3'b001 : {read_pointer, !read_pointer, 1'b0};
  assign pointer_grant = read_pointer ^ !replay_held;
  assign select_grant = replay_take ? 3'b001 : {pointer_grant, !pointer_grant, 1'b0};
  assign head_select_next = head_grant ? select_grant : select_stay;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      head_select_low <= 3'b010;
      head_select_high <= 3'b010;
    end else begin
      head_select_low <= head_select_next;
      head_select_high <= head_select_next;
    end
  end

  always_comb begin
    head[HALF-1:0] = ({HALF{head_select_low[0]}} & replay_request[HALF-1:0])
                     | ({HALF{head_select_low[1]}} & place[0][HALF-1:0])
                     | ({HALF{head_select_low[2]}} & place[1][HALF-1:0]);
    head[WIDTH-1:HALF] = ({(WIDTH-HALF){head_select_high[0]}} & replay_request[WIDTH-1:HALF])
                         | ({(WIDTH-HALF){head_select_high[1]}} & place[0][WIDTH-1:HALF])
                         | ({(WIDTH-HALF){head_select_high[2]}} & place[1][WIDTH-1:HALF]);
    head_bank = ({3{head_select_high[0]}} & replay_bank)
                | ({3{head_select_high[1]}} & place_bank[0])
                | ({3{head_select_high[2]}} & place_bank[1]);
  end

  // response credits
  logic [2:0] used_stay;
  logic [2:0] used_grant;
  logic       forward_take;
  logic       credit_release;
  logic       rsp_pop;

  assign forward_room = used != 3'd7;
  assign forward_take = forward_valid && forward_port == 2'(INDEX) && forward_room;
  assign credit_release = credit_return_valid && credit_return_port == 2'(INDEX);
  assign rsp_pop = rsp_valid && rsp_ready;
  assign used_stay = used + 3'(forward_take) - 3'(rsp_pop) - 3'(credit_release);
  assign used_grant = used_stay + 3'(!replay_held);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      used <= 3'd0;
    end else begin
      used <= head_grant ? used_grant : used_stay;
    end
  end

  // response buffer head
  logic       rsp_held;
  response_t  rsp_head;
  logic [2:0] queue_count;
  logic [2:0] queue_read;
  logic [2:0] queue_write;
  logic [2:0] forward_slot;
  response_t  queue [QUEUE_DEPTH];
  logic       head_free;
  logic       head_from_queue;
  logic       head_from_result;
  logic       head_from_forward;
  logic       head_load;
  logic       queue_result;
  logic       queue_forward;
  logic       rsp_head_clk;

  assign head_free = !rsp_held || rsp_pop;
  assign head_from_queue = head_free && queue_count != 3'd0;
  assign head_from_result = head_free && queue_count == 3'd0 && result_valid;
  assign head_from_forward = head_free && queue_count == 3'd0 && !result_valid && forward_take;
  assign head_load = head_from_queue || head_from_result || head_from_forward;
  assign queue_result = result_valid && !head_from_result;
  assign queue_forward = forward_take && !head_from_forward;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      rsp_held <= 1'b0;
    end else begin
      rsp_held <= head_load || !head_free;
    end
  end

  vc_clock_gate u_rsp_head_gate (
    .clk         (clk),
    .enable      (head_load),
    .test_enable (test_enable),
    .gated_clk   (rsp_head_clk)
  );

  always_ff @(posedge rsp_head_clk) begin
    if (head_from_queue) begin
      rsp_head <= queue[queue_read];
    end else if (head_from_result) begin
      rsp_head <= result;
    end else begin
      rsp_head <= forward;
    end
  end

  assign rsp_valid = rsp_held && gate_n;
  assign rsp_payload = rsp_head;

  // response buffer queue
  assign forward_slot = queue_advance(queue_write, 2'(queue_result));

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      queue_count <= 3'd0;
      queue_read <= 3'd0;
      queue_write <= 3'd0;
    end else begin
      queue_count <= queue_count + 3'(queue_result) + 3'(queue_forward) - 3'(head_from_queue);
      queue_read <= queue_advance(queue_read, 2'(head_from_queue));
      queue_write <= queue_advance(queue_write, 2'(queue_result) + 2'(queue_forward));
    end
  end

  for (genvar slot = 0; slot < QUEUE_DEPTH; slot++) begin : g_queue
    logic take_result;
    logic take_forward;
    logic slot_clk;

    assign take_result = queue_result && queue_write == 3'(slot);
    assign take_forward = queue_forward && forward_slot == 3'(slot);

    vc_clock_gate u_gate (
      .clk         (clk),
      .enable      (take_result || take_forward),
      .test_enable (test_enable),
      .gated_clk   (slot_clk)
    );

    response_t entry;

    always_ff @(posedge slot_clk) begin
      entry <= take_result ? result : forward;
    end

    assign queue[slot] = entry;
  end

  // invariants
  logic [2:0] occupied;

  assign occupied = queue_count + 3'(rsp_held);

  always_ff @(posedge clk) begin
    if (reset_n) begin
      assert (occupied <= used);
      assert (3'(result_valid) + 3'(credit_release) <= used - occupied);
      assert (4'(queue_count) + 4'(queue_result) + 4'(queue_forward) - 4'(head_from_queue) <= 4'(QUEUE_DEPTH));
      assert (!head_grant || replay_held || skid_valid);
      assert (head_replay == {BANKS{replay_held}});
      assert (skid_count != 2'd3);
      assert (write_pointer == (read_pointer ^ skid_count[0]));
      assert (head_select_low == {!replay_held && read_pointer, !replay_held && !read_pointer, replay_held});
      assert (head_select_high == head_select_low);
      assert (skid_count_next == skid_count + 2'(accept) - 2'(skid_pop));
      assert (read_pointer_next == (read_pointer ^ skid_pop));
    end
  end

endmodule
