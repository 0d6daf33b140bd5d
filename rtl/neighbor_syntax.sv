// Left and top neighbour syntax for context selection, with the top-MB syntax line.
module neighbor_syntax
  import galah_pkg::*;
(
  input  logic clk,
  input  logic rst,
  input  logic scan_en,

  // REQUESTS FROM THE PARSER
  input  logic nb_load,
  input  logic nb_store,
  input  logic [7:0] nb_mb_x,
  input  logic nb_avail_left,
  input  logic nb_avail_top,
  input  mb_info_t nb_info,
  input  logic [3:0] nb_cbp_luma,
  input  logic [1:0] nb_cbp_chroma,

  // TOP SYNTAX LINE
  output logic top_ce,
  output logic top_we,
  output logic [7:0] top_addr,
  output logic [63:0] top_wdata,
  input  logic [63:0] top_rdata,

  // TERMS FOR THE CURRENT MB
  output logic left_mbtype_term,
  output logic top_mbtype_term,
  output logic left_t8x8_term,
  output logic top_t8x8_term,
  output logic left_chroma_term,
  output logic top_chroma_term,
  output logic [1:0] left_cbp_luma_term,
  output logic [1:0] top_cbp_luma_term,
  output logic [1:0] left_cbp_chroma_term,
  output logic [1:0] top_cbp_chroma_term,
  output logic [2:0] left_cbf_dc,
  output logic [2:0] top_cbf_dc,
  output logic [3:0] left_cbf_luma,
  output logic [3:0] top_cbf_luma,
  output logic [3:0] left_cbf_cb,
  output logic [3:0] left_cbf_cr,
  output logic [1:0] top_cbf_cb,
  output logic [1:0] top_cbf_cr,
  output logic [3:0][3:0] left_mode,
  output logic [3:0][3:0] top_mode
);

  // TERMS OF THE STORED MB
  // Every field is the value that a later MB's context selection takes when this MB is available.
  // I_PCM MBs arrive with all coded flags set, and MBs other than I_NxN store DC (2) as their modes.
  logic is_nxn;
  logic is_pcm;
  logic mbtype_term;
  logic chroma_term;
  logic [1:0] cbp_chroma_term;
  logic [2:0] cbf_dc;

  assign is_nxn = nb_info.kind == MB_I_NXN;
  assign is_pcm = nb_info.kind == MB_I_PCM;
  assign mbtype_term = !is_nxn;
  assign chroma_term = !is_pcm && nb_info.pred_chroma != 2'd0;
  assign cbp_chroma_term[0] = is_pcm || nb_cbp_chroma != 2'd0;
  assign cbp_chroma_term[1] = is_pcm || nb_cbp_chroma == 2'd2;
  assign cbf_dc = {nb_info.cbf_cr_dc, nb_info.cbf_cb_dc, nb_info.cbf_luma_dc};

  // TOP WORD
  // The word of MB column x holds the bottom edge of the last MB stored in that column:
  //   [0]      mb_type term (not I_NxN)
  //   [1]      transform_size_8x8_flag
  //   [2]      intra_chroma_pred_mode term (not I_PCM, mode not 0)
  //   [4:3]    coded_block_pattern luma terms of 8x8 blocks 2 and 3 (not I_PCM, bit clear)
  //   [6:5]    coded_block_pattern chroma terms (bin 0: chroma not 0, bin 1: chroma 2, both set for I_PCM)
  //   [9:7]    coded_block_flag of luma DC, Cb DC, Cr DC
  //   [13:10]  coded_block_flag of luma 4x4 blocks 10, 11, 14, 15 (bottom row, left to right)
  //   [15:14]  coded_block_flag of Cb 4x4 blocks 6, 7
  //   [17:16]  coded_block_flag of Cr 4x4 blocks 6, 7
  //   [33:18]  intra 4x4 or 8x8 modes of luma blocks 10, 11, 14, 15, four bits each
  //   [63:34]  zero
  logic [33:0] top_pack;

  always_comb begin
    top_pack[0] = mbtype_term;
    top_pack[1] = nb_info.t8x8;
    top_pack[2] = chroma_term;
    top_pack[3] = !is_pcm && !nb_cbp_luma[2];
    top_pack[4] = !is_pcm && !nb_cbp_luma[3];
    top_pack[6:5] = cbp_chroma_term;
    top_pack[9:7] = cbf_dc;
    top_pack[10] = nb_info.cbf_luma[10];
    top_pack[11] = nb_info.cbf_luma[11];
    top_pack[12] = nb_info.cbf_luma[14];
    top_pack[13] = nb_info.cbf_luma[15];
    top_pack[15:14] = nb_info.cbf_cb[7:6];
    top_pack[17:16] = nb_info.cbf_cr[7:6];
    top_pack[21:18] = is_nxn ? nb_info.pred4[10] : 4'd2;
    top_pack[25:22] = is_nxn ? nb_info.pred4[11] : 4'd2;
    top_pack[29:26] = is_nxn ? nb_info.pred4[14] : 4'd2;
    top_pack[33:30] = is_nxn ? nb_info.pred4[15] : 4'd2;
  end

  assign top_ce = nb_load | nb_store;
  assign top_we = nb_store;
  assign top_addr = nb_mb_x;
  assign top_wdata = {30'd0, top_pack};

  // LEFT REGISTERS
  // Same terms as the top word, for the right edge of the last MB stored.
  logic [37:0] left_pack;
  logic [37:0] left_q;
  logic left_gclk;

  always_comb begin
    left_pack[0] = mbtype_term;
    left_pack[1] = nb_info.t8x8;
    left_pack[2] = chroma_term;
    left_pack[3] = !is_pcm && !nb_cbp_luma[1];
    left_pack[4] = !is_pcm && !nb_cbp_luma[3];
    left_pack[6:5] = cbp_chroma_term;
    left_pack[9:7] = cbf_dc;
    left_pack[10] = nb_info.cbf_luma[5];
    left_pack[11] = nb_info.cbf_luma[7];
    left_pack[12] = nb_info.cbf_luma[13];
    left_pack[13] = nb_info.cbf_luma[15];
    left_pack[14] = nb_info.cbf_cb[1];
    left_pack[15] = nb_info.cbf_cb[3];
    left_pack[16] = nb_info.cbf_cb[5];
    left_pack[17] = nb_info.cbf_cb[7];
    left_pack[18] = nb_info.cbf_cr[1];
    left_pack[19] = nb_info.cbf_cr[3];
    left_pack[20] = nb_info.cbf_cr[5];
    left_pack[21] = nb_info.cbf_cr[7];
    left_pack[25:22] = is_nxn ? nb_info.pred4[5] : 4'd2;
    left_pack[29:26] = is_nxn ? nb_info.pred4[7] : 4'd2;
    left_pack[33:30] = is_nxn ? nb_info.pred4[13] : 4'd2;
    left_pack[37:34] = is_nxn ? nb_info.pred4[15] : 4'd2;
  end

  clock_gate u_cg_left (.clk(clk), .enable(nb_store | rst), .test_enable(scan_en), .gated_clk(left_gclk));

  always_ff @(posedge left_gclk) begin
    if (rst) left_q <= '0;
    else left_q <= left_pack;
  end

  // LOAD PIPELINE
  // The line macro answers one cycle after nb_load, and the terms are registered at the end of that cycle.
  logic load_d;
  logic avail_left_d;
  logic avail_top_d;

  always_ff @(posedge clk) begin
    if (rst) begin
      load_d <= 1'b0;
      avail_left_d <= 1'b0;
      avail_top_d <= 1'b0;
    end else begin
      load_d <= nb_load;
      if (nb_load) begin
        avail_left_d <= nb_avail_left;
        avail_top_d <= nb_avail_top;
      end
    end
  end

  // TERMS FOR THE CURRENT MB
  // An unavailable neighbour gives 0 for the MB-layer terms and 1 for coded_block_flag (the MB is intra).
  logic [37:0] left_term;
  logic [33:0] top_term;
  logic [37:0] left_term_q;
  logic [33:0] top_term_q;
  logic term_gclk;

  always_comb begin
    left_term[6:0] = left_q[6:0] & {7{avail_left_d}};
    left_term[21:7] = left_q[21:7] | {15{!avail_left_d}};
    left_term[37:22] = left_q[37:22];
    top_term[6:0] = top_rdata[6:0] & {7{avail_top_d}};
    top_term[17:7] = top_rdata[17:7] | {11{!avail_top_d}};
    top_term[33:18] = top_rdata[33:18];
  end

  clock_gate u_cg_term (.clk(clk), .enable(load_d | rst), .test_enable(scan_en), .gated_clk(term_gclk));

  always_ff @(posedge term_gclk) begin
    if (rst) begin
      left_term_q <= '0;
      top_term_q <= '0;
    end else begin
      left_term_q <= left_term;
      top_term_q <= top_term;
    end
  end

  assign left_mbtype_term = left_term_q[0];
  assign left_t8x8_term = left_term_q[1];
  assign left_chroma_term = left_term_q[2];
  assign left_cbp_luma_term = left_term_q[4:3];
  assign left_cbp_chroma_term = left_term_q[6:5];
  assign left_cbf_dc = left_term_q[9:7];
  assign left_cbf_luma = left_term_q[13:10];
  assign left_cbf_cb = left_term_q[17:14];
  assign left_cbf_cr = left_term_q[21:18];
  assign left_mode = left_term_q[37:22];

  assign top_mbtype_term = top_term_q[0];
  assign top_t8x8_term = top_term_q[1];
  assign top_chroma_term = top_term_q[2];
  assign top_cbp_luma_term = top_term_q[4:3];
  assign top_cbp_chroma_term = top_term_q[6:5];
  assign top_cbf_dc = top_term_q[9:7];
  assign top_cbf_luma = top_term_q[13:10];
  assign top_cbf_cb = top_term_q[15:14];
  assign top_cbf_cr = top_term_q[17:16];
  assign top_mode = top_term_q[33:18];

endmodule
