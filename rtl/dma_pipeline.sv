// Three-stage pass-through pipeline of the SoC's DMA bus on fab_clk.
module dma_pipeline #(
  parameter int WIDTH = 272
) (
  input  logic             clk,
  input  logic             rst,
  input  logic [WIDTH-1:0] dma_in,
  output logic [WIDTH-1:0] dma_out
);

  logic [WIDTH-1:0] stage1;   // next to the west pins
  logic [WIDTH-1:0] stage2;   // mid-die
  logic [WIDTH-1:0] stage3;   // next to the east pins

  always_ff @(posedge clk) begin
    if (rst) begin
      stage1 <= '0;
      stage2 <= '0;
      stage3 <= '0;
    end else begin
      stage1 <= dma_in;
      stage2 <= stage1;
      stage3 <= stage2;
    end
  end

  assign dma_out = stage3;

endmodule
