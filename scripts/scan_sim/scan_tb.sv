`timescale 1ns/1ps

module scan_tb;

  localparam real Period = 10.0;
  localparam int Margin = 64;
  localparam int Window = 64;

  `include "chains.svh"

  localparam int Cycles = MaxLength + Margin;

  logic        clk = 1'b0;
  logic [15:0] scan_in = '0;
  wire  [15:0] scan_out;

  // Both clocks run in phase. The reset pins are held low, so that a chain
  // flop whose reset test mode fails to hold off stops its chain.
  vc_slice dut (
    .clk              (clk),
    .rst_n            (1'b0),
    .ring_clk         (clk),
    .ring_rst_n       (1'b0),
    .test_mode        (1'b1),
    .scan_en          (1'b1),
    .scan_in          (scan_in),
    .scan_out         (scan_out),
    .mreq_valid       (),
    .mreq_ready       (1'b0),
    .mreq_payload     (),
    .fill_valid       (1'b0),
    .fill_ready       (),
    .fill_payload     ('0),
    .req0_valid       (1'b0),
    .req0_ready       (),
    .req0_payload     ('0),
    .rsp0_valid       (),
    .rsp0_ready       (1'b0),
    .rsp0_payload     (),
    .req1_valid       (1'b0),
    .req1_ready       (),
    .req1_payload     ('0),
    .rsp1_valid       (),
    .rsp1_ready       (1'b0),
    .rsp1_payload     (),
    .req2_valid       (1'b0),
    .req2_ready       (),
    .req2_payload     ('0),
    .rsp2_valid       (),
    .rsp2_ready       (1'b0),
    .rsp2_payload     (),
    .req3_valid       (1'b0),
    .req3_ready       (),
    .req3_payload     ('0),
    .rsp3_valid       (),
    .rsp3_ready       (1'b0),
    .rsp3_payload     (),
    .ring_in_valid    (1'b0),
    .ring_in_payload  ('0),
    .ring_out_valid   (),
    .ring_out_payload (),
    .thermal_alert    ()
  );

  always #(Period / 2) clk = ~clk;

  logic pattern [Chains][Cycles];
  logic shifted_out [Chains][Cycles];
  int   cycle;
  int   output_bits [Chains];
  int   output_errors [Chains];
  int   flop_errors [Chains];
  string first_error [Chains];

  function automatic string polarity(input logic flipped);
    return flipped ? "inverting" : "not inverting";
  endfunction

  // the length and polarity that scan_out follows instead, for the report
  function automatic string measured(input int chain);
    string found;
    bit agrees;
    found = $sformatf("scan_out follows no chain of up to %0d flops", Cycles - 32);
    for (int flops = Cycles - 32; flops > 0; flops--) begin
      for (int flipped = 0; flipped < 2; flipped++) begin
        agrees = 1'b1;
        for (int t = flops - 1; t < Cycles; t++)
          if (shifted_out[chain][t] !== (pattern[chain][t - flops + 1] ^ flipped))
            agrees = 1'b0;
        if (agrees)
          found = $sformatf("scan_out follows %0d flops, %s", flops, polarity(flipped != 0));
      end
    end
    return found;
  endfunction

  // a flop at position k (1 nearest scan_in) holds, after edge t, the bit driven before edge t - k + 1
  task automatic check_flops;
    logic expected;
    int chain;
    sample_flops();
    for (int flop = 0; flop < Flops; flop++) begin
      chain = flop_chain[flop];
      expected = pattern[chain][cycle - flop_position[flop] + 1] ^ flop_flipped[flop];
      if (flop_value[flop] !== expected) begin
        if (output_errors[chain] == 0 && flop_errors[chain] == 0)
          first_error[chain] = $sformatf("flop %0d (%s) holds %b after edge %0d, expected %b", flop_position[flop],
                                         flop_name[flop], flop_value[flop], cycle, expected);
        flop_errors[chain]++;
      end
    end
  endtask

  initial begin
    logic [31:0] state;
    int failed;
    string diagnosis;

    load_chains();

    // A different pseudo-random stream for every chain, with one bit in
    // eight set. It toggles the logic behind the flops about half as often
    // as a dense stream, which halves the run time.
    for (int chain = 0; chain < Chains; chain++) begin
      state = 32'h1234_5678 ^ (32'h9e37_79b9 * (chain + 1));
      for (int t = 0; t < Cycles; t++) begin
        state ^= state << 13;
        state ^= state >> 17;
        state ^= state << 5;
        pattern[chain][t] = state[2:0] == 3'b000;
      end
      output_bits[chain] = 0;
      output_errors[chain] = 0;
      flop_errors[chain] = 0;
    end

    for (cycle = 0; cycle < Cycles; cycle++) begin
      for (int chain = 0; chain < Chains; chain++)
        scan_in[chain] = pattern[chain][cycle];
      @(posedge clk);
      @(negedge clk);
      for (int chain = 0; chain < Chains; chain++) begin
        shifted_out[chain][cycle] = scan_out[chain];
        if (cycle >= length[chain] - 1) begin
          output_bits[chain]++;
          if (scan_out[chain] !== (pattern[chain][cycle - length[chain] + 1] ^ inverted[chain])) begin
            if (output_errors[chain] == 0 && flop_errors[chain] == 0)
              first_error[chain] = $sformatf("scan_out[%0d] is %b after edge %0d, expected %b", chain, scan_out[chain], cycle,
                                             pattern[chain][cycle - length[chain] + 1] ^ inverted[chain]);
            output_errors[chain]++;
          end
        end
      end
      if (cycle >= Cycles - Window)
        check_flops();
    end

    failed = 0;
    for (int chain = 0; chain < Chains; chain++) begin
      if (output_errors[chain] == 0 && flop_errors[chain] == 0 && output_bits[chain] > Margin)
        $display("PASS chain %0d: %0d flops, %s, %0d bits at scan_out, every flop checked over %0d cycles", chain, length[chain],
                 polarity(inverted[chain]), output_bits[chain], Window);
      else begin
        diagnosis = "";
        if (output_errors[chain] > 0)
          diagnosis = {measured(chain), ", "};
        $display("FAIL chain %0d: %0d flops, %s, %0d of %0d bits wrong at scan_out, %0d flop states wrong, %sfirst: %s",
                 chain, length[chain], polarity(inverted[chain]), output_errors[chain], output_bits[chain], flop_errors[chain],
                 diagnosis, first_error[chain]);
        failed++;
      end
    end
    if (failed > 0)
      $fatal(1, "%0d of %0d chains failed", failed, Chains);
    $finish;
  end

endmodule
