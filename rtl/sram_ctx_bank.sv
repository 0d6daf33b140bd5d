// Wrapper of one two-port 64x64 context bank with its BIST port.
module sram_ctx_bank (
  input  logic        clk,
  input  logic        scan_mode,
  input  logic        ren,
  input  logic [5:0]  raddr,
  output logic [63:0] rdata,
  input  logic        wen,
  input  logic [5:0]  waddr,
  input  logic [63:0] wdata,
  input  logic [63:0] wmask,
  input  logic        bist_en,
  input  logic        bist_ren,
  input  logic [5:0]  bist_raddr,
  input  logic        bist_wen,
  input  logic [5:0]  bist_waddr,
  input  logic [63:0] bist_wdata
);

  logic        macro_ren;
  logic        macro_wen;
  logic [5:0]  macro_raddr;
  logic [5:0]  macro_waddr;
  logic [63:0] macro_wdata;
  logic [63:0] macro_wmask;

  // Scan mode holds both enables low so that shifting never writes the array.
  assign macro_ren = ~scan_mode & (bist_en ? bist_ren : ren);
  assign macro_wen = ~scan_mode & (bist_en ? bist_wen : wen);
  assign macro_raddr = bist_en ? bist_raddr : raddr;
  assign macro_waddr = bist_en ? bist_waddr : waddr;
  assign macro_wdata = bist_en ? bist_wdata : wdata;
  assign macro_wmask = bist_en ? {64{1'b1}} : wmask;

  // Both ports run on core_clk.
  fakeregfile_64x64 u_macro (
    .rclk      (clk),
    .wclk      (clk),
    .ren_in    (macro_ren),
    .raddr_in  (macro_raddr),
    .rdata_out (rdata),
    .wen_in    (macro_wen),
    .waddr_in  (macro_waddr),
    .wdata_in  (macro_wdata),
    .wmask_in  (macro_wmask)
  );

endmodule
