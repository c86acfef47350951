module vc_bank
  import vc_pkg::*;
(
  input  logic            clk,
  input  logic            reset,
  input  logic            test_enable,
  input  logic            fill_way0_only,

  input  logic            walk_next_valid,
  input  logic [4:0]      walk_next_set,

  input  logic            issue_valid,
  input  logic [1:0]      issue_port,
  input  logic            issue_replay,
  input  logic            issue_fill,
  input  request_t        issue_request,
  input  fill_op_t        issue_fill_op,

  output logic            port_ok,
  output logic            load_ok,
  output logic            store_ok,
  output logic            hold_valid,
  output logic [4:0]      hold_set,
  input  logic [4:0]      fill_set_next,
  output logic            store_pending_fill,

  output logic            result_valid,
  output logic [1:0]      result_port,
  output response_t       result,

  output logic            message_valid,
  output logic            message_more,
  output message_t        message,
  input  logic            message_read,
  input  logic            message_pop,

  output logic            load_hit_event,
  output logic            load_miss_event,
  output logic            store_hit_event,
  output logic            store_miss_event
);

  localparam int QUEUE_DEPTH = 5;
  localparam int BUFFER_DEPTH = 4;

  function automatic logic [2:0] queue_advance(logic [2:0] pointer);
    return (pointer == 3'(QUEUE_DEPTH - 1)) ? 3'd0 : pointer + 3'd1;
  endfunction

  // a fill operation travels in request form: tag, set and element in the address
  typedef struct packed {
    logic       fill;
    fill_kind_t kind;
    logic       replay;
    logic [1:0] port;
    request_t   request;
  } operation_t;

  // store buffer
  logic [BUFFER_DEPTH-1:0] buffer_valid;
  logic [4:0]              buffer_set [BUFFER_DEPTH];
  logic [2:0]              buffer_element [BUFFER_DEPTH];
  logic [BUFFER_DEPTH-1:0] buffer_way;
  logic [63:0]             buffer_data [BUFFER_DEPTH];
  logic [1:0]              buffer_head;
  logic [1:0]              buffer_tail;
  logic [2:0]              buffer_count;

  // outbound queue
  logic [QUEUE_DEPTH-1:0]  queue_valid;
  logic [QUEUE_DEPTH-1:0]  queue_flagged;
  message_t [QUEUE_DEPTH-1:0] queue_message;
  logic [2:0]              queue_head;
  logic [2:0]              queue_tail;
  logic [2:0]              queue_read;
  logic [2:0]              queue_count;

  logic [SETS-1:0]         lru;
  logic                    victim;
  logic [TAG_WORD_BITS-1:0] kept_word;

  // own copy of the tag walk, kept apart from the other banks' copies
  (* keep *) logic       walk_valid;
  (* keep *) logic [4:0] walk_set;

  always_ff @(posedge clk) begin
    if (reset) begin
      walk_valid <= 1'b1;
      walk_set <= '0;
    end else begin
      walk_valid <= walk_next_valid;
      walk_set <= walk_next_set;
    end
  end

  // issue register
  operation_t issue_next;
  operation_t issue_q;
  logic       issue_q_valid;

  always_comb begin
    issue_next.fill = issue_fill;
    issue_next.replay = issue_replay;
    issue_next.port = issue_port;
    if (issue_fill) begin
      issue_next.kind = issue_fill_op.kind;
      issue_next.request.data = issue_fill_op.data;
      issue_next.request.id = '0;
      issue_next.request.store = 1'b0;
      issue_next.request.address = {issue_fill_op.tag, issue_fill_op.set, 9'd0, issue_fill_op.element};
    end else begin
      issue_next.kind = FILL_TAG_READ;
      issue_next.request = issue_request;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      issue_q_valid <= 1'b0;
    end else begin
      issue_q_valid <= issue_valid;
    end
  end

  // the grant arrives too late for a clock gate, so the register loads every cycle and is read
  // only under issue_q_valid
  always_ff @(posedge clk) begin
    issue_q <= issue_next;
  end

  logic       issue_port_op;
  logic       issue_load;
  logic       issue_store;
  logic       issue_tag_read;
  logic       issue_element_write;
  logic       issue_tag_write;
  logic [4:0] issue_set;
  logic [2:0] issue_element;
  logic [21:0] issue_tag;

  assign issue_port_op = issue_q_valid && !issue_q.fill;
  assign issue_load = issue_port_op && !issue_q.request.store;
  assign issue_store = issue_port_op && issue_q.request.store;
  assign issue_tag_read = issue_q_valid && issue_q.fill && issue_q.kind == FILL_TAG_READ;
  assign issue_element_write = issue_q_valid && issue_q.fill && issue_q.kind == FILL_WRITE;
  assign issue_tag_write = issue_q_valid && issue_q.fill && issue_q.kind == FILL_TAG_WRITE;
  assign issue_set = issue_q.request.address[16:12];
  assign issue_element = issue_q.request.address[2:0];
  assign issue_tag = issue_q.request.address[38:17];

  // tag sram
  logic [TAG_WORD_BITS-1:0] tag_word;
  logic [TAG_WORD_BITS-1:0] new_word;

  always_comb begin
    new_word = kept_word;
    if (victim) begin
      new_word[45:23] = {1'b1, issue_tag};
    end else begin
      new_word[22:0] = {1'b1, issue_tag};
    end
  end

  vc_sram_32x46 u_tag (
    .clk        (clk),
    .enable     (walk_valid || issue_port_op || issue_tag_read || issue_tag_write),
    .write      (walk_valid || issue_tag_write),
    .address    (walk_valid ? walk_set : issue_set),
    .write_data (walk_valid ? '0 : new_word),
    .read_data  (tag_word)
  );

  // way srams, with buffer drains in slots that read no way data
  logic        drain;
  logic [1:0]  way_enable;
  logic        way_write;
  logic [7:0]  way_address;
  logic [63:0] way_write_data;
  logic [63:0] way_data [2];

  assign drain = buffer_count != '0 && !issue_load && !issue_element_write;

  always_comb begin
    for (int w = 0; w < 2; w++) begin
      way_enable[w] = issue_load
                      || (issue_element_write && victim == 1'(w))
                      || (drain && buffer_way[buffer_head] == 1'(w));
    end
    way_write = !issue_load;
    if (issue_load || issue_element_write) begin
      way_address = {issue_set, issue_element};
      way_write_data = issue_q.request.data;
    end else begin
      way_address = {buffer_set[buffer_head], buffer_element[buffer_head]};
      way_write_data = buffer_data[buffer_head];
    end
  end

  vc_sram_256x64 u_way0 (
    .clk        (clk),
    .enable     (way_enable[0]),
    .write      (way_write),
    .address    (way_address),
    .write_data (way_write_data),
    .read_data  (way_data[0])
  );

  vc_sram_256x64 u_way1 (
    .clk        (clk),
    .enable     (way_enable[1]),
    .write      (way_write),
    .address    (way_address),
    .write_data (way_write_data),
    .read_data  (way_data[1])
  );

  // lookup register
  operation_t                lookup_q;
  logic                      lookup_q_valid;
  logic [BUFFER_DEPTH-1:0]   lookup_bypass;
  logic [BUFFER_DEPTH-1:0]   bypass_now;
  logic                      bypass_incoming;
  logic                      lookup_clk;

  logic       lookup_port_op;
  logic       lookup_load;
  logic       lookup_store;
  logic       lookup_tag_read;
  logic       lookup_tag_write;
  logic [4:0] lookup_set;
  logic [2:0] lookup_element;
  logic [21:0] lookup_tag;
  logic [1:0] hit;
  logic       hit_any;
  logic       hit_way;
  logic       buffer_push;

  // bypass match a stage early, counting the store that enters the buffer at this edge
  always_comb begin
    for (int j = 0; j < BUFFER_DEPTH; j++) begin
      bypass_now[j] = buffer_valid[j]
                      && buffer_set[j] == issue_set
                      && buffer_element[j] == issue_element;
    end
    bypass_incoming = lookup_store
                      && lookup_set == issue_set
                      && lookup_element == issue_element;
  end

  vc_clock_gate u_lookup_gate (
    .clk         (clk),
    .enable      (issue_q_valid),
    .test_enable (test_enable),
    .gated_clk   (lookup_clk)
  );

  always_ff @(posedge clk) begin
    if (reset) begin
      lookup_q_valid <= 1'b0;
    end else begin
      lookup_q_valid <= issue_q_valid;
    end
  end

  always_ff @(posedge lookup_clk) begin
    lookup_q <= issue_q;
    for (int j = 0; j < BUFFER_DEPTH; j++) begin
      lookup_bypass[j] <= bypass_now[j] || (bypass_incoming && buffer_push && buffer_tail == 2'(j));
    end
  end

  assign lookup_port_op = lookup_q_valid && !lookup_q.fill;
  assign lookup_load = lookup_port_op && !lookup_q.request.store;
  assign lookup_store = lookup_port_op && lookup_q.request.store;
  assign lookup_tag_read = lookup_q_valid && lookup_q.fill && lookup_q.kind == FILL_TAG_READ;
  assign lookup_tag_write = lookup_q_valid && lookup_q.fill && lookup_q.kind == FILL_TAG_WRITE;
  assign lookup_set = lookup_q.request.address[16:12];
  assign lookup_element = lookup_q.request.address[2:0];
  assign lookup_tag = lookup_q.request.address[38:17];

  // tag compare
  assign hit[0] = lookup_port_op && tag_word[22] && tag_word[21:0] == lookup_tag;
  assign hit[1] = lookup_port_op && tag_word[45] && tag_word[44:23] == lookup_tag;
  assign hit_any = hit[0] || hit[1];
  assign hit_way = hit[1];

  // newest buffered store of the element in each way, from flops only
  logic [1:0]  bypass_valid;
  logic [63:0] bypass_data [2];
  logic [63:0] load_word [2];
  logic [63:0] load_data;

  always_comb begin
    for (int w = 0; w < 2; w++) begin
      bypass_valid[w] = 1'b0;
      bypass_data[w] = '0;
      for (int age = 0; age < BUFFER_DEPTH; age++) begin
        if (buffer_valid[2'(buffer_head + 2'(age))]
            && lookup_bypass[2'(buffer_head + 2'(age))]
            && buffer_way[2'(buffer_head + 2'(age))] == 1'(w)) begin
          bypass_valid[w] = 1'b1;
          bypass_data[w] = buffer_data[2'(buffer_head + 2'(age))];
        end
      end
      load_word[w] = bypass_valid[w] ? bypass_data[w] : way_data[w];
    end
    load_data = hit_way ? load_word[1] : load_word[0];
  end

  // result register
  logic      result_next_valid;
  response_t result_next;
  logic      result_clk;

  always_comb begin
    result_next_valid = (lookup_load && hit_any) || (lookup_store && !lookup_q.replay);
    result_next.id = lookup_q.request.id;
    result_next.status = '0;
    result_next.status[STATUS_STORE] = lookup_q.request.store;
    result_next.status[STATUS_HIT] = hit_any;
    result_next.status[STATUS_REPLAYED] = lookup_q.replay;
    result_next.data = lookup_load ? load_data : '0;
  end

  // the gate opens for every port lookup and result_valid carries the hit, because the tag
  // compare is too late for a clock gate enable
  vc_clock_gate u_result_gate (
    .clk         (clk),
    .enable      (lookup_port_op),
    .test_enable (test_enable),
    .gated_clk   (result_clk)
  );

  always_ff @(posedge clk) begin
    if (reset) begin
      result_valid <= 1'b0;
    end else begin
      result_valid <= result_next_valid;
    end
  end

  always_ff @(posedge result_clk) begin
    result_port <= lookup_q.port;
    result <= result_next;
  end

  // lru, victim and kept tag word
  logic       lru_update;
  logic [4:0] lru_update_set;
  logic       lru_update_value;

  assign lru_update = (lookup_port_op && hit_any) || lookup_tag_write;
  assign lru_update_set = lookup_set;
  assign lru_update_value = lookup_tag_write ? !victim : !hit_way;

  always_ff @(posedge clk) begin
    if (reset) begin
      lru <= '0;
      victim <= 1'b0;
    end else begin
      if (lru_update) begin
        lru[lru_update_set] <= lru_update_value;
      end
      // the victim takes the lru update of the lookup one slot ahead
      if (issue_tag_read) begin
        if (fill_way0_only) begin
          victim <= 1'b0;
        end else if (lru_update && lru_update_set == issue_set) begin
          victim <= lru_update_value;
        end else begin
          victim <= lru[issue_set];
        end
      end
    end
  end

  logic kept_clk;

  vc_clock_gate u_kept_gate (
    .clk         (clk),
    .enable      (lookup_tag_read),
    .test_enable (test_enable),
    .gated_clk   (kept_clk)
  );

  always_ff @(posedge kept_clk) begin
    kept_word <= tag_word;
  end

  // set hold
  logic        tag_read_now;
  logic        tag_write_now;
  logic [22:0] evicted_half;

  assign tag_read_now = issue_valid && issue_fill && issue_fill_op.kind == FILL_TAG_READ;
  assign tag_write_now = issue_valid && issue_fill && issue_fill_op.kind == FILL_TAG_WRITE;
  assign evicted_half = victim ? kept_word[45:23] : kept_word[22:0];

  always_ff @(posedge clk) begin
    if (reset) begin
      hold_valid <= 1'b0;
      hold_set <= '0;
    end else if (tag_read_now) begin
      hold_valid <= 1'b1;
      hold_set <= issue_fill_op.set;
    end else if (tag_write_now) begin
      hold_valid <= 1'b0;
    end
  end

  // store buffer
  logic buffer_pop;

  assign buffer_push = lookup_store && hit_any;
  assign buffer_pop = drain;

  always_ff @(posedge clk) begin
    if (reset) begin
      buffer_valid <= '0;
      buffer_head <= '0;
      buffer_tail <= '0;
      buffer_count <= '0;
    end else begin
      if (buffer_push) begin
        buffer_valid[buffer_tail] <= 1'b1;
        buffer_tail <= buffer_tail + 2'd1;
      end
      if (buffer_pop) begin
        buffer_valid[buffer_head] <= 1'b0;
        buffer_head <= buffer_head + 2'd1;
      end
      buffer_count <= buffer_count + 3'(buffer_push) - 3'(buffer_pop);
    end
  end

  for (genvar j = 0; j < BUFFER_DEPTH; j++) begin : g_buffer
    logic        entry_clk;
    logic [4:0]  set;
    logic [2:0]  element;
    logic        way;
    logic [63:0] data;

    // every store lookup writes the free entry at the tail, and only a hit makes it valid
    vc_clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (lookup_store && buffer_tail == 2'(j)),
      .test_enable (test_enable),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      set <= lookup_set;
      element <= lookup_element;
      way <= hit_way;
      data <= lookup_q.request.data;
    end

    assign buffer_set[j] = set;
    assign buffer_element[j] = element;
    assign buffer_way[j] = way;
    assign buffer_data[j] = data;
  end

  // outbound queue, which a replay never enters
  logic     queue_push;
  logic     queue_sent;
  logic     queue_retry;
  message_t queue_entry;

  assign queue_push = lookup_port_op && !lookup_q.replay && (lookup_store || !hit_any);

  // the miss unit decides on at most one message of the bank at a time, always the head
  assign queue_sent = queue_read != queue_head;
  assign queue_retry = queue_sent && !message_pop;

  always_comb begin
    queue_entry.flagged = 1'b0;
    queue_entry.replayed = lookup_q.replay;
    queue_entry.hit = hit_any;
    queue_entry.port = lookup_q.port;
    queue_entry.request = lookup_q.request;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      queue_valid <= '0;
      queue_flagged <= '0;
      queue_head <= '0;
      queue_tail <= '0;
      queue_read <= '0;
      queue_count <= '0;
    end else begin
      // messages looked up against the tag that this write replaces are flagged, and those of
      // the line it evicts lose their flag, because their miss is true again
      for (int j = 0; j < QUEUE_DEPTH; j++) begin
        if (tag_write_now
            && queue_valid[j]
            && queue_message[j].request.address[16:12] == issue_fill_op.set) begin
          if (queue_message[j].request.address[38:17] == issue_fill_op.tag) begin
            queue_flagged[j] <= 1'b1;
          end else if (evicted_half[22] && queue_message[j].request.address[38:17] == evicted_half[21:0]) begin
            queue_flagged[j] <= 1'b0;
          end
        end
      end
      if (queue_push) begin
        queue_valid[queue_tail] <= 1'b1;
        queue_flagged[queue_tail] <= 1'b0;
        queue_tail <= queue_advance(queue_tail);
      end
      if (message_pop) begin
        queue_valid[queue_head] <= 1'b0;
        queue_head <= queue_advance(queue_head);
      end

      // a retry cancels the copy being read behind it, and the head is read again
      if (queue_retry) begin
        queue_read <= queue_head;
      end else if (message_read) begin
        queue_read <= queue_advance(queue_read);
      end
      queue_count <= queue_count + 3'(queue_push) - 3'(message_pop);
    end
  end

  for (genvar j = 0; j < QUEUE_DEPTH; j++) begin : g_queue
    logic     entry_clk;
    message_t entry;

    // every port lookup that holds a credit writes the free entry at the tail, and only a
    // message makes it valid
    vc_clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (lookup_port_op && !lookup_q.replay && queue_tail == 3'(j)),
      .test_enable (test_enable),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry <= queue_entry;
    end

    assign queue_message[j] = entry;
  end

  // a store in the lookup stage always enters the queue at this edge, so it is offered a
  // cycle early to keep the credit round trip at five cycles
  logic       store_arriving;
  logic [2:0] unread;

  assign store_arriving = lookup_store && !lookup_q.replay;
  assign unread = queue_count - 3'(queue_sent) + 3'(store_arriving);

  always_comb begin
    message_valid = unread != '0;
    message_more = unread > 3'd1;
    message = queue_message[queue_read];
    message.flagged = queue_flagged[queue_read];
  end

  // outbound credits, one for each queue entry
  logic       credit_take;
  logic       credit_hit;
  logic [2:0] credit_count;
  logic [2:0] credit_stay;

  assign credit_take = issue_valid && !issue_fill && !issue_replay;
  assign credit_hit = lookup_port_op && !lookup_q.replay && !queue_push;
  assign credit_stay = credit_count + 3'(credit_hit) + 3'(message_pop);

  // the grant only picks between the two counts
  always_ff @(posedge clk) begin
    if (reset) begin
      credit_count <= 3'(QUEUE_DEPTH);
    end else begin
      credit_count <= credit_take ? credit_stay - 3'd1 : credit_stay;
    end
  end

  // crossbar qualifiers
  logic [1:0] stores_in_flight;
  logic       flagged_waiting;

  assign stores_in_flight = 2'(issue_store) + 2'(lookup_store);
  assign flagged_waiting = |(queue_valid & queue_flagged);

  assign port_ok = credit_count != '0 && !flagged_waiting;
  assign load_ok = buffer_count != 3'(BUFFER_DEPTH);
  assign store_ok = buffer_count + 3'(stores_in_flight) < 3'(BUFFER_DEPTH);

  // store pending for the fill's set
  // the lookup and buffer compares are registered against the next fill set, and
  // issue_fill_op.set is the arbiter's registered copy of the current one
  logic                    lookup_match;
  logic [BUFFER_DEPTH-1:0] buffer_match;

  always_ff @(posedge clk) begin
    lookup_match <= issue_set == fill_set_next;
    for (int j = 0; j < BUFFER_DEPTH; j++) begin
      if (lookup_store && buffer_tail == 2'(j)) begin
        buffer_match[j] <= lookup_set == fill_set_next;
      end else begin
        buffer_match[j] <= buffer_set[j] == fill_set_next;
      end
    end
  end

  assign store_pending_fill = (issue_store && issue_set == issue_fill_op.set)
                              || (lookup_store && lookup_match)
                              || |(buffer_valid & buffer_match);

  // events
  always_ff @(posedge clk) begin
    if (reset) begin
      load_hit_event <= 1'b0;
      load_miss_event <= 1'b0;
      store_hit_event <= 1'b0;
      store_miss_event <= 1'b0;
    end else begin
      load_hit_event <= lookup_load && hit_any;
      load_miss_event <= lookup_load && !hit_any;
      store_hit_event <= lookup_store && hit_any;
      store_miss_event <= lookup_store && !hit_any;
    end
  end

  // invariants
  logic [22:0]     other_half;
  logic [SETS-1:0] store_pending_sets;

  assign other_half = victim ? kept_word[22:0] : kept_word[45:23];

  always_comb begin
    store_pending_sets = '0;
    if (issue_store) begin
      store_pending_sets[issue_set] = 1'b1;
    end
    if (lookup_store) begin
      store_pending_sets[lookup_set] = 1'b1;
    end
    for (int j = 0; j < BUFFER_DEPTH; j++) begin
      if (buffer_valid[j]) begin
        store_pending_sets[buffer_set[j]] = 1'b1;
      end
    end
  end

  always @(posedge clk) begin
    if (!reset) begin
      assert (!(queue_push && queue_count == 3'(QUEUE_DEPTH)));
      assert (!(credit_take && credit_count == '0));
      assert (4'(credit_count) + 4'(queue_count) + 4'(issue_port_op && !issue_q.replay) + 4'(lookup_port_op && !lookup_q.replay) == 4'(QUEUE_DEPTH));
      assert (!(message_pop && !queue_sent));
      assert (!(message_read && !queue_valid[queue_read]));
      assert (!(lookup_store && buffer_count == 3'(BUFFER_DEPTH)));
      assert (!(hit[0] && hit[1]));
      assert (!(lookup_port_op && lookup_q.replay && !hit_any));
      assert (!(issue_port_op && hold_valid && issue_set == hold_set));
      assert (!(issue_tag_write && other_half[22] && other_half[21:0] == issue_tag));
      assert (!(tag_read_now && hold_valid));
      assert (!(walk_valid && (issue_q_valid || buffer_count != '0)));
      assert (store_pending_fill == store_pending_sets[issue_fill_op.set]);
      assert (!(issue_valid && !issue_fill && !issue_replay && flagged_waiting));
    end
  end

endmodule
