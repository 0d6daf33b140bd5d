// Behavioural model of the ICGx1_ASAP7_75t_L clock gate, written here because the ASAP7 kit ships Verilog models only for its RVT cells.
module ICGx1_ASAP7_75t_L (
  input  wire CLK,
  input  wire ENA,
  input  wire SE,
  output wire GCLK
);

  reg enable_latch;

  // The latch is open while CLK is low, as in the cell's state table.
  always @(CLK or ENA or SE) begin
    if (!CLK) begin
      enable_latch = ENA | SE;
    end
  end

  assign GCLK = CLK & enable_latch;

endmodule
