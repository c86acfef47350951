`timescale 1ns/1ps

module reset_tb;

  localparam real ClockPeriod = 0.941;
  localparam real RingPeriod = 4.0;
  localparam int ResetCycles = 40;
  localparam int SettleCycles = 8;
  localparam int CheckCycles = 256;

  logic         clk = 1'b0;
  logic         ring_clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         ring_rst_n = 1'b0;
  logic         ring_in_valid = 1'b0;
  logic [47:0]  ring_in_payload = '0;
  wire          mreq_valid;
  wire  [111:0] mreq_payload;
  wire          fill_ready;
  wire  [3:0]   req_ready;
  wire  [3:0]   rsp_valid;
  wire  [79:0]  rsp_payload [4];
  wire          ring_out_valid;
  wire  [47:0]  ring_out_payload;
  wire          thermal_alert;
  wire  [15:0]  scan_out;

  vc_slice dut (
    .clk              (clk),
    .rst_n            (rst_n),
    .ring_clk         (ring_clk),
    .ring_rst_n       (ring_rst_n),
    .test_mode        (1'b0),
    .scan_en          (1'b0),
    .scan_in          (16'h0000),
    .scan_out         (scan_out),
    .mreq_valid       (mreq_valid),
    .mreq_ready       (1'b1),
    .mreq_payload     (mreq_payload),
    .fill_valid       (1'b0),
    .fill_ready       (fill_ready),
    .fill_payload     ('0),
    .req0_valid       (1'b0),
    .req0_ready       (req_ready[0]),
    .req0_payload     ('0),
    .rsp0_valid       (rsp_valid[0]),
    .rsp0_ready       (1'b1),
    .rsp0_payload     (rsp_payload[0]),
    .req1_valid       (1'b0),
    .req1_ready       (req_ready[1]),
    .req1_payload     ('0),
    .rsp1_valid       (rsp_valid[1]),
    .rsp1_ready       (1'b1),
    .rsp1_payload     (rsp_payload[1]),
    .req2_valid       (1'b0),
    .req2_ready       (req_ready[2]),
    .req2_payload     ('0),
    .rsp2_valid       (rsp_valid[2]),
    .rsp2_ready       (1'b1),
    .rsp2_payload     (rsp_payload[2]),
    .req3_valid       (1'b0),
    .req3_ready       (req_ready[3]),
    .req3_payload     ('0),
    .rsp3_valid       (rsp_valid[3]),
    .rsp3_ready       (1'b1),
    .rsp3_payload     (rsp_payload[3]),
    .ring_in_valid    (ring_in_valid),
    .ring_in_payload  (ring_in_payload),
    .ring_out_valid   (ring_out_valid),
    .ring_out_payload (ring_out_payload),
    .thermal_alert    (thermal_alert)
  );

  always #(ClockPeriod / 2) clk = ~clk;

  // the ring clock starts out of phase, since the two clocks are asynchronous
  initial begin
    #0.3;
    forever #(RingPeriod / 2) ring_clk = ~ring_clk;
  end

  localparam int Controls = 12;

  wire [Controls-1:0] control = {thermal_alert, ring_out_valid, fill_ready, mreq_valid, rsp_valid, req_ready};
  string control_name [Controls] = '{"req0_ready", "req1_ready", "req2_ready", "req3_ready", "rsp0_valid", "rsp1_valid",
                                     "rsp2_valid", "rsp3_valid", "mreq_valid", "fill_ready", "ring_out_valid", "thermal_alert"};
  int unknown_cycles [Controls];
  string first_unknown [Controls];

  initial begin
    int failed;
    int payload_unknown [6];

    // both resets rise away from their own clock edges
    repeat (ResetCycles) @(negedge clk);
    rst_n = 1'b1;
    @(negedge ring_clk);
    ring_rst_n = 1'b1;

    repeat (SettleCycles) @(negedge clk);
    for (int cycle = 0; cycle < CheckCycles; cycle++) begin
      @(negedge clk);
      for (int index = 0; index < Controls; index++) begin
        if ($isunknown(control[index])) begin
          if (unknown_cycles[index] == 0)
            first_unknown[index] = $sformatf("%b at %0t ps", control[index], $time);
          unknown_cycles[index]++;
        end
      end
      payload_unknown[0] += $isunknown(mreq_payload);
      for (int port = 0; port < 4; port++)
        payload_unknown[port + 1] += $isunknown(rsp_payload[port]);
      payload_unknown[5] += $isunknown(ring_out_payload);
    end

    failed = 0;
    for (int index = 0; index < Controls; index++) begin
      if (unknown_cycles[index] == 0)
        $display("PASS %s: known in all %0d cycles from %0d cycles after both resets", control_name[index], CheckCycles,
                 SettleCycles);
      else begin
        $display("FAIL %s: unknown in %0d of %0d cycles, first %s", control_name[index], unknown_cycles[index], CheckCycles,
                 first_unknown[index]);
        failed++;
      end
    end
    $display("note: cycles with an unknown payload bit, not checked: mreq %0d, rsp0 %0d, rsp1 %0d, rsp2 %0d, rsp3 %0d, ring_out %0d",
             payload_unknown[0], payload_unknown[1], payload_unknown[2], payload_unknown[3], payload_unknown[4],
             payload_unknown[5]);
    if (failed > 0)
      $fatal(1, "%0d of %0d control outputs unknown after reset", failed, Controls);
    $finish;
  end

endmodule
