module vc_reset_sync (
  input  logic clk,
  input  logic pin_n,
  input  logic test_mode,
  output logic reset_n,
  output logic gate_n
);

  logic stage1;
  (* keep *) logic stage2;
  (* keep *) logic stage2_bulk;

  // the only asynchronous clears in the design, to assert reset at once
  // stage2_bulk copies stage2 to keep the port gates off the synchronous reset tree
  always_ff @(posedge clk or negedge pin_n) begin
    if (!pin_n) begin
      stage1 <= 1'b0;
      stage2 <= 1'b0;
      stage2_bulk <= 1'b0;
    end else begin
      stage1 <= 1'b1;
      stage2 <= stage1;
      stage2_bulk <= stage1;
    end
  end

  assign reset_n = stage2_bulk | test_mode;
  assign gate_n = stage2 | test_mode;

endmodule
