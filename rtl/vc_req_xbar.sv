module vc_req_xbar
  import vc_pkg::*;
(
  input  logic                          clk,
  input  logic                          reset_n,

  input  logic     [PORTS-1:0]          skid_valid,
  input  request_t [PORTS-1:0]          head,
  input  logic     [PORTS-1:0][2:0]     head_bank,
  input  logic     [PORTS-1:0][BANKS-1:0] head_replay,
  output logic     [PORTS-1:0]          head_grant,

  input  logic     [BANKS-1:0]          port_ok,
  input  logic     [BANKS-1:0]          replay_hold,
  input  logic     [BANKS-1:0]          load_ok,
  input  logic     [BANKS-1:0]          store_ok,
  input  logic     [BANKS-1:0]          hold_valid,
  input  logic     [BANKS-1:0][4:0]     hold_set,
  input  logic     [BANKS-1:0]          store_pending_fill,

  input  logic     [BANKS-1:0]          fill_op_valid,
  input  fill_op_t [BANKS-1:0]          fill_op,
  output logic     [BANKS-1:0]          fill_op_grant,
  input  logic     [BANKS-1:0]          fill_op_valid_next,
  input  fill_kind_t [BANKS-1:0]        fill_kind_next,
  input  logic     [BANKS-1:0][4:0]     fill_set_next,
  input  logic     [BANKS-1:0]          replay_hold_next,

  output logic     [BANKS-1:0]          issue_valid,
  output logic     [BANKS-1:0][1:0]     issue_port,
  output logic     [BANKS-1:0]          issue_replay,
  output logic     [BANKS-1:0]          issue_fill,
  output request_t [BANKS-1:0]          issue_request,
  output fill_op_t [BANKS-1:0]          issue_fill_op
);

  function automatic logic [PORTS-1:0] matrix_grant(logic [PORTS-1:0] request, logic [PORTS-1:0][PORTS-1:0] beats);
    logic [PORTS-1:0] chosen;
    for (int port = 0; port < PORTS; port++) begin
      chosen[port] = request[port];
      for (int other = 0; other < PORTS; other++) begin
        if (other != port && request[other] && !beats[port][other]) begin
          chosen[port] = 1'b0;
        end
      end
    end
    return chosen;
  endfunction

  logic [BANKS-1:0][PORTS-1:0] grant;

  // lag of each port, the cycles its heads waited since it last presented none, less the least of the four
  logic [PORTS-1:0] waited;
  logic [PORTS-1:0] head_present;
  logic [6:0]       lag [PORTS];
  logic             floor;

  for (genvar port = 0; port < PORTS; port++) begin : g_present
    assign head_present[port] = skid_valid[port] || head_replay[port][0];
  end

  always_comb begin
    floor = 1'b1;
    for (int port = 0; port < PORTS; port++) begin
      if (lag[port] == '0) begin
        floor = 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      waited <= '0;
      for (int port = 0; port < PORTS; port++) begin
        lag[port] <= '0;
      end
    end else begin
      waited <= head_present & ~head_grant;
      for (int port = 0; port < PORTS; port++) begin
        if (!head_present[port]) begin
          lag[port] <= '0;
        end else if (waited[port] && !floor && lag[port] != 7'h7F) begin
          lag[port] <= lag[port] + 7'd1;
        end else if (!waited[port] && floor) begin
          lag[port] <= lag[port] - 7'd1;
        end
      end
    end
  end

  for (genvar bank = 0; bank < BANKS; bank++) begin : g_bank
    logic             fill_valid_q;
    fill_kind_t       fill_kind_q;
    logic [4:0]       fill_set_q;
    logic             replay_hold_q;
    logic             tag_read_presented;
    logic             tag_read_waiting;
    logic             fill_grant;
    logic [PORTS-1:0] head_valid;
    logic [PORTS-1:0] replay;
    logic [PORTS-1:0] open_request;
    logic [PORTS-1:0] request;
    logic [PORTS-1:0] quiet_request;
    logic [PORTS-1:0] any_grant;
    logic [PORTS-1:0] quiet_grant;
    logic [PORTS-1:0] chosen;
    logic [1:0]       winner;
    logic [PORTS-1:0][PORTS-1:0] beats;
    request_t         selected;

    // the fill's control and the replay hold are registered here from the miss unit's next
    // state, so that the grant does not wait for the miss unit's operation select
    always_ff @(posedge clk) begin
      if (!reset_n) begin
        fill_valid_q <= 1'b0;
        fill_kind_q <= FILL_TAG_READ;
        replay_hold_q <= 1'b0;
      end else begin
        fill_valid_q <= fill_op_valid_next[bank];
        fill_kind_q <= fill_kind_next[bank];
        replay_hold_q <= replay_hold_next[bank];
      end
    end

    always_ff @(posedge clk) begin
      fill_set_q <= fill_set_next[bank];
    end

    // fill operation first
    assign tag_read_presented = fill_valid_q && fill_kind_q == FILL_TAG_READ;
    assign tag_read_waiting = tag_read_presented && (store_pending_fill[bank] || replay_hold_q);
    assign fill_grant = fill_valid_q && !tag_read_waiting;

    // this bank's own copy of each port's replay_held
    for (genvar port = 0; port < PORTS; port++) begin : g_head
      assign replay[port] = head_replay[port][bank];
      assign head_valid[port] = replay[port] || skid_valid[port];
    end

    // qualified port heads
    for (genvar port = 0; port < PORTS; port++) begin : g_port
      logic [4:0] set;
      logic       held;
      logic       presented_held;
      logic       allowed;
      logic       room;

      assign set = set_of(line_of(head[port].address));
      assign held = hold_valid[bank] && hold_set[bank] == set;
      // a replay passes a waiting tag read, which in turn waits for the replay hold to clear
      assign presented_held = tag_read_presented && !replay[port] && fill_set_q == set;
      assign allowed = replay[port] || (port_ok[bank] && !replay_hold_q);
      assign room = head[port].store ? store_ok[bank] : load_ok[bank];
      assign open_request[port] = head_valid[port] && head_bank[port] == 3'(bank) && !held && allowed && room;
      assign request[port] = open_request[port] && !presented_held;
      assign quiet_request[port] = request[port] && (head[port].store || replay[port]);
    end

    // the order between each pair of ports is a register, so the grant is one matrix
    // compare. it is formed with and without port loads in parallel to keep the late tag
    // read decision out of the arbitration. any_grant serves only cycles without a
    // presented tag read, so it skips that set hold
    assign any_grant = matrix_grant(open_request, beats);
    assign quiet_grant = matrix_grant(quiet_request, beats);
    assign chosen = fill_grant ? '0 : tag_read_presented ? quiet_grant : any_grant;

    always_comb begin
      winner = '0;
      for (int port = 0; port < PORTS; port++) begin
        if (chosen[port]) begin
          winner = 2'(port);
        end
      end
    end

    // next order: the port served last while its hold lasts, then the longer lag, then
    // round robin from the port after the one served last
    logic [1:0] served;
    logic [2:0] run;
    logic       keep;
    logic [1:0] served_next;
    logic [2:0] run_next;
    logic       keep_next;
    logic [PORTS-1:0][PORTS-1:0] beats_next;

    always_comb begin
      served_next = served;
      run_next = run;
      keep_next = keep;
      if (chosen != '0) begin
        served_next = winner;
        if (winner == served) begin
          run_next = run + 3'd1;
          keep_next = run != 3'd7;
        end else begin
          run_next = 3'd1;
          keep_next = 1'b1;
        end
      end
      for (int port = 0; port < PORTS; port++) begin
        for (int other = 0; other < PORTS; other++) begin
          if (keep_next && served_next == 2'(port)) begin
            beats_next[port][other] = 1'b1;
          end else if (keep_next && served_next == 2'(other)) begin
            beats_next[port][other] = 1'b0;
          end else if (lag[port] != lag[other]) begin
            beats_next[port][other] = lag[port] > lag[other];
          end else begin
            beats_next[port][other] = 2'(port - 1) - served_next < 2'(other - 1) - served_next;
          end
        end
      end
    end

    always_ff @(posedge clk) begin
      if (!reset_n) begin
        served <= 2'(PORTS - 1);
        run <= 3'd0;
        keep <= 1'b0;
        for (int port = 0; port < PORTS; port++) begin
          for (int other = 0; other < PORTS; other++) begin
            beats[port][other] <= port < other;
          end
        end
      end else begin
        served <= served_next;
        run <= run_next;
        keep <= keep_next;
        beats <= beats_next;
      end
    end

    assign grant[bank] = chosen;

    // issue to the bank
    always_comb begin
      selected = '0;
      for (int port = 0; port < PORTS; port++) begin
        selected = selected | (chosen[port] ? head[port] : '0);
      end
    end

    assign issue_request[bank] = selected;
    assign fill_op_grant[bank] = fill_grant;
    assign issue_valid[bank] = fill_grant || chosen != '0;
    assign issue_port[bank] = winner;
    assign issue_replay[bank] = (chosen & replay) != '0;
    assign issue_fill[bank] = fill_grant;
    assign issue_fill_op[bank] = {fill_kind_q, fill_set_q, fill_op[bank].element, fill_op[bank].tag, fill_op[bank].data};

    // invariants
    always_ff @(posedge clk) begin
      if (reset_n) begin
        assert (fill_valid_q == fill_op_valid[bank]);
        assert (fill_kind_q == fill_op[bank].kind);
        assert (!fill_op_valid[bank] || fill_set_q == fill_op[bank].set);
        assert (replay_hold_q == replay_hold[bank]);
      end
    end
  end

  // grants back to the ports
  always_comb begin
    head_grant = '0;
    for (int bank = 0; bank < BANKS; bank++) begin
      head_grant = head_grant | grant[bank];
    end
  end

  // invariants
  logic [PORTS-1:0][BANKS-1:0] grant_column;

  for (genvar port = 0; port < PORTS; port++) begin : g_column
    for (genvar bank = 0; bank < BANKS; bank++) begin : g_bit
      assign grant_column[port][bank] = grant[bank][port];
    end
  end

  always_ff @(posedge clk) begin
    if (reset_n) begin
      for (int port = 0; port < PORTS; port++) begin
        assert ((grant_column[port] & (grant_column[port] - 1'b1)) == '0);
        assert (!head_grant[port] || skid_valid[port] || head_replay[port][0]);
      end
      for (int bank = 0; bank < BANKS; bank++) begin
        assert (!fill_op_valid[bank] || fill_op[bank].kind == FILL_TAG_READ || fill_op_grant[bank]);
      end
    end
  end

endmodule
