// Top neighbour lines of luma and chroma in four line macros.
module neighbor_lines (
  input  logic          clk,
  input  logic          rst,
  input  logic          scan_en,

  // REQUESTS
  input  logic          read_req,
  input  logic [7:0]    read_x,
  input  logic          luma_write_req,
  input  logic          chroma_write_req,
  input  logic [159:0]  luma_bottom,      // sample i in bits [10i+9:10i]
  input  logic [159:0]  chroma_bottom,    // Cb 0..7, then Cr 0..7
  output logic          busy,

  // TOP SAMPLES
  output logic          luma_top_valid,
  output logic [159:0]  luma_top,
  output logic          luma_topright_valid,
  output logic [79:0]   luma_topright,
  output logic          chroma_top_valid,
  output logic [159:0]  chroma_top,
  output logic [9:0]    topleft_luma,
  output logic [9:0]    topleft_cb,
  output logic [9:0]    topleft_cr,

  // LINE MACROS
  output logic          luma_lo_ce,
  output logic          luma_lo_we,
  output logic [7:0]    luma_lo_addr,
  output logic [127:0]  luma_lo_wdata,
  input  logic [127:0]  luma_lo_rdata,
  output logic          luma_hi_ce,
  output logic          luma_hi_we,
  output logic [7:0]    luma_hi_addr,
  output logic [127:0]  luma_hi_wdata,
  input  logic [127:0]  luma_hi_rdata,
  output logic          chroma_lo_ce,
  output logic          chroma_lo_we,
  output logic [7:0]    chroma_lo_addr,
  output logic [127:0]  chroma_lo_wdata,
  input  logic [127:0]  chroma_lo_rdata,
  output logic          chroma_hi_ce,
  output logic          chroma_hi_we,
  output logic [7:0]    chroma_hi_addr,
  output logic [127:0]  chroma_hi_wdata,
  input  logic [127:0]  chroma_hi_rdata
);

  // REQUEST SEQUENCE
  logic [7:0] line_x;         // column of the macroblock in reconstruction
  logic       x_clk;
  logic       top_access;     // luma and chroma pairs read the column this cycle
  logic       right_access;   // luma pair reads the next column this cycle

  clock_gate u_cg_x (
    .clk         (clk),
    .enable      (read_req),
    .test_enable (scan_en),
    .gated_clk   (x_clk)
  );

  always_ff @(posedge x_clk) begin
    line_x <= read_x;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      top_access <= 1'b0;
      right_access <= 1'b0;
      luma_top_valid <= 1'b0;
      luma_topright_valid <= 1'b0;
    end else begin
      top_access <= read_req;
      right_access <= top_access;
      luma_top_valid <= top_access;
      luma_topright_valid <= right_access;
    end
  end

  assign chroma_top_valid = luma_top_valid;

  // MACRO CONTROL
  // Chip enable, write enable and address leave from flops because the macro pins
  // sit at the far side of the reconstruction cluster.
  logic       luma_ce;
  logic       luma_we;
  logic [7:0] luma_addr;
  logic       chroma_ce;
  logic       chroma_we;
  logic [7:0] chroma_addr;

  always_ff @(posedge clk) begin
    if (rst) begin
      luma_ce <= 1'b0;
      luma_we <= 1'b0;
      chroma_ce <= 1'b0;
      chroma_we <= 1'b0;
    end else begin
      luma_ce <= read_req || top_access || luma_write_req;
      luma_we <= luma_write_req;
      chroma_ce <= read_req || chroma_write_req;
      chroma_we <= chroma_write_req;
    end
  end

  always_ff @(posedge clk) begin
    if (read_req) begin
      luma_addr <= read_x;
    end else if (top_access) begin
      luma_addr <= line_x + 8'd1;
    end else begin
      luma_addr <= line_x;
    end
    chroma_addr <= read_req ? read_x : line_x;
  end

  assign busy = luma_ce || chroma_ce || top_access;

  assign luma_lo_ce = luma_ce;
  assign luma_lo_we = luma_we;
  assign luma_lo_addr = luma_addr;
  assign luma_lo_wdata = luma_bottom[127:0];
  assign luma_hi_ce = luma_ce;
  assign luma_hi_we = luma_we;
  assign luma_hi_addr = luma_addr;
  assign luma_hi_wdata = {96'b0, luma_bottom[159:128]};

  assign chroma_lo_ce = chroma_ce;
  assign chroma_lo_we = chroma_we;
  assign chroma_lo_addr = chroma_addr;
  assign chroma_lo_wdata = chroma_bottom[127:0];
  assign chroma_hi_ce = chroma_ce;
  assign chroma_hi_we = chroma_we;
  assign chroma_hi_addr = chroma_addr;
  assign chroma_hi_wdata = {96'b0, chroma_bottom[159:128]};

  // READ DATA
  assign luma_top = {luma_hi_rdata[31:0], luma_lo_rdata};
  assign luma_topright = luma_lo_rdata[79:0];
  assign chroma_top = {chroma_hi_rdata[31:0], chroma_lo_rdata};

  // TOP-LEFT SAMPLES
  // The last sample of this column's old word is the next macroblock's top-left sample,
  // and the column is rewritten before that macroblock starts, so it is kept here.
  logic corner_clk;

  clock_gate u_cg_corner (
    .clk         (clk),
    .enable      (luma_top_valid),
    .test_enable (scan_en),
    .gated_clk   (corner_clk)
  );

  always_ff @(posedge corner_clk) begin
    topleft_luma <= luma_top[159:150];
    topleft_cb <= chroma_top[79:70];
    topleft_cr <= chroma_top[159:150];
  end

endmodule
