// Reset synchronizer whose output never asserts outside scan mode, a fault case for the four-state reset simulation.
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

  // The fault: the functional leg of the bypass mux is tied inactive instead of taking stage2_n.
  assign rst_out_n = scan_mode ? rst_in_n : 1'b1;

endmodule
