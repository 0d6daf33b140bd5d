// Two-flop reset synchronizer with a scan-mode bypass.
module reset_sync (
  input  logic clk,
  input  logic rst_in_n,
  input  logic scan_mode,
  output logic rst_out_n
);

  logic stage1_n;
  logic stage2_n;

  always_ff @(posedge clk) begin
    stage1_n <= rst_in_n;
    stage2_n <= stage1_n;
  end

  // In scan mode the pin drives the reset net directly, so the tester controls it.
  assign rst_out_n = scan_mode ? rst_in_n : stage2_n;

endmodule
