module vc_reset_sync #(
  parameter bit PORT_GATE_COPY = 1'b0
) (
  input  logic clk,
  input  logic pin_n,
  input  logic test_mode,
  output logic reset_n,
  output logic gate_n,
  output logic port_gate_n
);

  logic stage1;
  logic stage2;
  (* keep *) logic stage3;
  (* keep *) logic stage3_bulk;

  // the only asynchronous clears in the design, to assert reset at once
  // stage3_bulk copies stage3 to keep the gates off the synchronous reset tree, and every copy
  // hangs behind stage2 so that the first stage feeds exactly one flop
  always_ff @(posedge clk or negedge pin_n) begin
    if (!pin_n) begin
      stage1 <= 1'b0;
      stage2 <= 1'b0;
      stage3 <= 1'b0;
      stage3_bulk <= 1'b0;
    end else begin
      stage1 <= 1'b1;
      stage2 <= stage1;
      stage3 <= stage2;
      stage3_bulk <= stage2;
    end
  end

  assign reset_n = stage3_bulk | test_mode;
  assign gate_n = stage3 | test_mode;

  // the port gates take a copy of their own where stage3 also feeds another domain, so that
  // the output paths do not share its net
  if (PORT_GATE_COPY) begin : g_port_gate
    (* keep *) logic stage3_port;

    always_ff @(posedge clk or negedge pin_n) begin
      if (!pin_n) begin
        stage3_port <= 1'b0;
      end else begin
        stage3_port <= stage2;
      end
    end

    assign port_gate_n = stage3_port | test_mode;
  end else begin : g_shared_gate
    assign port_gate_n = gate_n;
  end

endmodule
