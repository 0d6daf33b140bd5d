// Behavioural model of the fakeram7_128x64 macro with its Liberty pin names.
module fakeram7_128x64 (
  input  wire clk,
  input  wire ce_in,
  input  wire we_in,
  input  wire [6:0] addr_in,
  input  wire [63:0] wd_in,
  output reg [63:0] rd_out
);

  reg [63:0] mem [0:127];

  // A read returns the word before a write to it; with ce_in low the output holds.
  always @(posedge clk) begin
    if (ce_in) begin
      if (we_in) begin
        mem[addr_in] <= wd_in;
      end
      rd_out <= mem[addr_in];
    end
  end

endmodule
