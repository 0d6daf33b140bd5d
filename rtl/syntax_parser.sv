// Syntax parser for the I slices of a High 4:2:2 CABAC stream.
module syntax_parser
  import galah_pkg::*;
(
  input  logic clk,
  input  logic rst,
  input  logic scan_en,

  // SLICE FIELDS
  input  logic sl_start,
  input  logic sl_open,
  input  logic [15:0] sl_first_mb,
  input  logic [15:0] sl_end_mb,
  input  logic [6:0] sl_qp,
  input  logic [4:0] sl_cb_offset,
  input  logic [4:0] sl_cr_offset,
  input  logic sl_t8x8,
  input  logic sl_abort,
  output logic sl_done,

  // PICTURE CONFIGURATION
  input  logic [7:0] cfg_width_mbs,
  input  logic [7:0] cfg_height_mbs,
  input  logic [3:0] cfg_depth_luma,
  input  logic [3:0] cfg_depth_chroma,
  input  logic pic_flush_req,
  output logic pic_flush_done,

  // BIT WINDOW
  input  logic [31:0] sd_bits,
  input  logic [5:0] sd_count,
  input  logic sd_end,
  output logic [5:0] pcm_sd_take,
  output logic pcm_sd_align,

  // ENGINE AND CONTEXT STORE
  output logic ctx_init_req,
  output logic [5:0] ctx_init_qp,
  input  logic ctx_init_done,
  output logic eng_init_req,
  input  logic eng_init_done,
  output logic bin_req_valid,
  input  logic bin_req_ready,
  output logic [1:0] bin_req_kind,
  output logic [9:0] bin_req_ctx,
  output logic [2:0] bin_req_grp,
  input  logic bin_rsp_valid,
  input  logic [1:0] bin_rsp_bins,
  output logic bin_next0_valid,           // request after the bin in flight if it is 0
  output logic [1:0] bin_next0_kind,
  output logic [9:0] bin_next0_ctx,
  output logic [2:0] bin_next0_grp,
  output logic bin_next1_valid,           // request after the bin in flight if it is 1
  output logic [1:0] bin_next1_kind,
  output logic [9:0] bin_next1_ctx,
  output logic [2:0] bin_next1_grp,
  output logic grp_hint_valid,
  output logic [2:0] grp_hint_id,

  // TOP SYNTAX LINE
  output logic top_ce,
  output logic top_we,
  output logic [7:0] top_addr,
  output logic [63:0] top_wdata,
  input  logic [63:0] top_rdata,

  // COEFFICIENT BUFFER WRITE PORT
  output logic cbw_sel,
  output logic cbw_we,
  output logic [6:0] cbw_addr,
  output logic [63:0] cbw_data,

  // MB HANDOFF
  output logic mb_valid,
  input  logic mb_ready,
  output logic mb_buf,
  output mb_info_t mb_info,
  input  logic buf_release,
  input  logic buf_release_sel,

  // STATUS
  output logic err_decode,
  output logic err_saturate,
  output logic conceal_mb,
  output logic parser_idle
);

  // PHASES
  // Phases from PH_MBTYPE to PH_EOS issue one bin request each, and the others are internal steps.
  localparam logic [4:0] PH_IDLE = 5'd0;
  localparam logic [4:0] PH_SLICE = 5'd1;
  localparam logic [4:0] PH_FLUSH = 5'd2;
  localparam logic [4:0] PH_CONCEAL = 5'd3;
  localparam logic [4:0] PH_INITWAIT = 5'd4;
  localparam logic [4:0] PH_MBWAIT = 5'd5;
  localparam logic [4:0] PH_NB1 = 5'd6;
  localparam logic [4:0] PH_NB2 = 5'd7;
  localparam logic [4:0] PH_MBTYPE = 5'd8;
  localparam logic [4:0] PH_T8X8 = 5'd9;
  localparam logic [4:0] PH_PREV = 5'd10;
  localparam logic [4:0] PH_REM = 5'd11;
  localparam logic [4:0] PH_CHROMA = 5'd12;
  localparam logic [4:0] PH_CBPL = 5'd13;
  localparam logic [4:0] PH_CBPC = 5'd14;
  localparam logic [4:0] PH_QPD = 5'd15;
  localparam logic [4:0] PH_CBF = 5'd16;
  localparam logic [4:0] PH_SIG = 5'd17;
  localparam logic [4:0] PH_LAST = 5'd18;
  localparam logic [4:0] PH_LVL0 = 5'd19;
  localparam logic [4:0] PH_LVLN = 5'd20;
  localparam logic [4:0] PH_SUFU = 5'd21;
  localparam logic [4:0] PH_SUFB = 5'd22;
  localparam logic [4:0] PH_SIGN = 5'd23;
  localparam logic [4:0] PH_EOS = 5'd24;
  localparam logic [4:0] PH_MBEND = 5'd25;
  localparam logic [4:0] PH_PCMALIGN = 5'd26;
  localparam logic [4:0] PH_PCM = 5'd27;
  localparam logic [4:0] PH_PCMINIT = 5'd28;
  localparam logic [4:0] PH_ERROR = 5'd29;
  localparam logic [4:0] PH_FINISH = 5'd30;

  // CONTROL STATE
  typedef struct packed {
    logic [4:0] phase;
    logic [2:0] bin;        // bin index inside an MB-layer element
    logic [2:0] cat;        // ctxBlockCat of the residual block
    logic comp;             // chroma component (Cr)
    logic [3:0] blk;        // block index inside the category
    logic [5:0] coef;       // levelListIdx
    logic [6:0] cnt;        // unary count: mb_qp_delta, level prefix, suffix order
    logic [4:0] bits;       // suffix bits still to read
    logic [2:0] gt1;        // numDecodAbsLevelGt1, saturated at 4
    logic [2:0] eq1;        // numDecodAbsLevelEq1, saturated at 4
    logic big;              // level above 1
    logic [1:0] quad;       // block register quarter of the next 4x4 block
    logic [5:0] pos;        // level place in the block register or DC array
  } ctrl_t;

  typedef struct packed {
    logic valid;
    logic [1:0] kind;
    logic [9:0] ctx;
    logic [2:0] grp;
    logic level;            // first bin of a level bound for the block register
    logic [3:0] word;
  } request_t;

  // TABLES
  function automatic logic [3:0] zigzag4(input logic [3:0] i);
    case (i)
      4'd0: return 4'd0;
      4'd1: return 4'd1;
      4'd2: return 4'd4;
      4'd3: return 4'd8;
      4'd4: return 4'd5;
      4'd5: return 4'd2;
      4'd6: return 4'd3;
      4'd7: return 4'd6;
      4'd8: return 4'd9;
      4'd9: return 4'd12;
      4'd10: return 4'd13;
      4'd11: return 4'd10;
      4'd12: return 4'd7;
      4'd13: return 4'd11;
      4'd14: return 4'd14;
      default: return 4'd15;
    endcase
  endfunction

  function automatic logic [5:0] zigzag8(input logic [5:0] i);
    case (i)
      6'd0: return 6'd0;
      6'd1: return 6'd1;
      6'd2: return 6'd8;
      6'd3: return 6'd16;
      6'd4: return 6'd9;
      6'd5: return 6'd2;
      6'd6: return 6'd3;
      6'd7: return 6'd10;
      6'd8: return 6'd17;
      6'd9: return 6'd24;
      6'd10: return 6'd32;
      6'd11: return 6'd25;
      6'd12: return 6'd18;
      6'd13: return 6'd11;
      6'd14: return 6'd4;
      6'd15: return 6'd5;
      6'd16: return 6'd12;
      6'd17: return 6'd19;
      6'd18: return 6'd26;
      6'd19: return 6'd33;
      6'd20: return 6'd40;
      6'd21: return 6'd48;
      6'd22: return 6'd41;
      6'd23: return 6'd34;
      6'd24: return 6'd27;
      6'd25: return 6'd20;
      6'd26: return 6'd13;
      6'd27: return 6'd6;
      6'd28: return 6'd7;
      6'd29: return 6'd14;
      6'd30: return 6'd21;
      6'd31: return 6'd28;
      6'd32: return 6'd35;
      6'd33: return 6'd42;
      6'd34: return 6'd49;
      6'd35: return 6'd56;
      6'd36: return 6'd57;
      6'd37: return 6'd50;
      6'd38: return 6'd43;
      6'd39: return 6'd36;
      6'd40: return 6'd29;
      6'd41: return 6'd22;
      6'd42: return 6'd15;
      6'd43: return 6'd23;
      6'd44: return 6'd30;
      6'd45: return 6'd37;
      6'd46: return 6'd44;
      6'd47: return 6'd51;
      6'd48: return 6'd58;
      6'd49: return 6'd59;
      6'd50: return 6'd52;
      6'd51: return 6'd45;
      6'd52: return 6'd38;
      6'd53: return 6'd31;
      6'd54: return 6'd39;
      6'd55: return 6'd46;
      6'd56: return 6'd53;
      6'd57: return 6'd60;
      6'd58: return 6'd61;
      6'd59: return 6'd54;
      6'd60: return 6'd47;
      6'd61: return 6'd55;
      6'd62: return 6'd62;
      default: return 6'd63;
    endcase
  endfunction

  // significant_coeff_flag ctxIdxInc of frame 8x8 blocks
  function automatic logic [3:0] sig8_inc(input logic [5:0] i);
    case (i)
      6'd0: return 4'd0;
      6'd1: return 4'd1;
      6'd2: return 4'd2;
      6'd3: return 4'd3;
      6'd4: return 4'd4;
      6'd5, 6'd6: return 4'd5;
      6'd7, 6'd8: return 4'd4;
      6'd9, 6'd10: return 4'd3;
      6'd11, 6'd12, 6'd13: return 4'd4;
      6'd14, 6'd15: return 4'd5;
      6'd16, 6'd17, 6'd18, 6'd19: return 4'd4;
      6'd20, 6'd21: return 4'd3;
      6'd22: return 4'd6;
      6'd23, 6'd24, 6'd25: return 4'd7;
      6'd26: return 4'd8;
      6'd27: return 4'd9;
      6'd28: return 4'd10;
      6'd29: return 4'd9;
      6'd30: return 4'd8;
      6'd31, 6'd32: return 4'd7;
      6'd33: return 4'd6;
      6'd34: return 4'd11;
      6'd35: return 4'd12;
      6'd36: return 4'd13;
      6'd37: return 4'd11;
      6'd38: return 4'd6;
      6'd39: return 4'd7;
      6'd40: return 4'd8;
      6'd41: return 4'd9;
      6'd42: return 4'd14;
      6'd43: return 4'd10;
      6'd44: return 4'd9;
      6'd45: return 4'd8;
      6'd46: return 4'd6;
      6'd47: return 4'd11;
      6'd48: return 4'd12;
      6'd49: return 4'd13;
      6'd50: return 4'd11;
      6'd51: return 4'd6;
      6'd52: return 4'd9;
      6'd53: return 4'd14;
      6'd54: return 4'd10;
      6'd55: return 4'd9;
      6'd56: return 4'd11;
      6'd57: return 4'd12;
      6'd58: return 4'd13;
      6'd59: return 4'd11;
      6'd60: return 4'd14;
      6'd61: return 4'd10;
      default: return 4'd12;
    endcase
  endfunction

  // last_significant_coeff_flag ctxIdxInc of 8x8 blocks
  function automatic logic [3:0] last8_inc(input logic [5:0] i);
    if (i == 6'd0) return 4'd0;
    else if (i < 6'd16) return 4'd1;
    else if (i < 6'd32) return 4'd2;
    else if (i < 6'd40) return 4'd3;
    else if (i < 6'd48) return 4'd4;
    else if (i < 6'd52) return 4'd5;
    else if (i < 6'd56) return 4'd6;
    else if (i < 6'd60) return 4'd7;
    else return 4'd8;
  endfunction

  // 4:2:2 chroma DC: levelListIdx to the raster index 2*row + col of the 2x4 matrix
  function automatic logic [2:0] chroma_dc_place(input logic [2:0] i);
    case (i)
      3'd0: return 3'd0;
      3'd1: return 3'd2;
      3'd2: return 3'd1;
      3'd3: return 3'd4;
      3'd4: return 3'd6;
      3'd5: return 3'd3;
      3'd6: return 3'd5;
      default: return 3'd7;
    endcase
  endfunction

  function automatic logic [5:0] last_index(input logic [2:0] cat);
    case (cat)
      3'd1, 3'd4: return 6'd14;
      3'd3: return 6'd7;
      3'd5: return 6'd63;
      default: return 6'd15;
    endcase
  endfunction

  function automatic logic [5:0] level_place(input logic [2:0] cat, input logic [5:0] j, input logic [1:0] quad);
    logic [5:0] raster;
    case (cat)
      3'd0: return {2'd0, zigzag4(j[3:0])};
      3'd1, 3'd4: return {quad, zigzag4(j[3:0] + 4'd1)};
      3'd2: return {quad, zigzag4(j[3:0])};
      3'd3: return {3'd0, chroma_dc_place(j[2:0])};
      default: begin
        raster = zigzag8(j);
        return {raster[5], raster[2], raster[4:3], raster[1:0]};
      end
    endcase
  endfunction

  function automatic logic [5:0] highest_bit64(input logic [63:0] v);
    logic [31:0] v32;
    logic [15:0] v16;
    logic [7:0] v8;
    logic [3:0] v4;
    logic [1:0] v2;
    logic [5:0] index;
    index[5] = v[63:32] != 32'd0;
    v32 = index[5] ? v[63:32] : v[31:0];
    index[4] = v32[31:16] != 16'd0;
    v16 = index[4] ? v32[31:16] : v32[15:0];
    index[3] = v16[15:8] != 8'd0;
    v8 = index[3] ? v16[15:8] : v16[7:0];
    index[2] = v8[7:4] != 4'd0;
    v4 = index[2] ? v8[7:4] : v8[3:0];
    index[1] = v4[3:2] != 2'd0;
    v2 = index[1] ? v4[3:2] : v4[1:0];
    index[0] = v2[1];
    return index;
  endfunction

  // luma4x4BlkIdx of the 4x4 block at column x, row y
  function automatic logic [3:0] luma_index(input logic [1:0] x, input logic [1:0] y);
    return {y[1], x[1], y[0], x[0]};
  endfunction

  // Intra 4x4 and 8x8 modes that read the top row, the left column, or all three edges
  function automatic logic mode_bad(input logic [3:0] mode, input logic left, input logic top, input logic corner);
    case (mode)
      4'd0, 4'd3, 4'd7: return !top;
      4'd1, 4'd8: return !left;
      4'd4, 4'd5, 4'd6: return !(top && left && corner);
      default: return 1'b0;
    endcase
  endfunction

  // QP'C from QP'Y, the depth offsets and a chroma QP offset
  function automatic logic [5:0] chroma_qp(input logic [5:0] qp_luma, input logic [3:0] offset_luma, input logic [3:0] offset_chroma, input logic [4:0] offset);
    logic signed [7:0] index;
    logic signed [7:0] qpc;
    index = $signed({2'b0, qp_luma}) - $signed({4'b0, offset_luma}) + $signed({{3{offset[4]}}, offset});
    if (index < -$signed({4'b0, offset_chroma})) index = -$signed({4'b0, offset_chroma});
    if (index > 8'sd51) index = 8'sd51;
    case (index)
      8'sd30: qpc = 8'sd29;
      8'sd31: qpc = 8'sd30;
      8'sd32: qpc = 8'sd31;
      8'sd33, 8'sd34: qpc = 8'sd32;
      8'sd35: qpc = 8'sd33;
      8'sd36, 8'sd37: qpc = 8'sd34;
      8'sd38, 8'sd39: qpc = 8'sd35;
      8'sd40, 8'sd41: qpc = 8'sd36;
      8'sd42, 8'sd43, 8'sd44: qpc = 8'sd37;
      8'sd45, 8'sd46, 8'sd47: qpc = 8'sd38;
      8'sd48, 8'sd49, 8'sd50, 8'sd51: qpc = 8'sd39;
      default: qpc = index;
    endcase
    return 6'(qpc + $signed({4'b0, offset_chroma}));
  endfunction

  // PICTURE SIZE AND DEPTH OFFSETS
  logic [15:0] pic_mbs;
  logic [3:0] qp_offset_luma;
  logic [3:0] qp_offset_chroma;
  logic [6:0] qpd_limit;

  assign pic_mbs = 16'(cfg_width_mbs * cfg_height_mbs);
  assign qp_offset_luma = (cfg_depth_luma == 4'd8) ? 4'd0 : (cfg_depth_luma == 4'd9) ? 4'd6 : 4'd12;
  assign qp_offset_chroma = (cfg_depth_chroma == 4'd8) ? 4'd0 : (cfg_depth_chroma == 4'd9) ? 4'd6 : 4'd12;
  assign qpd_limit = 7'd52 + {3'd0, qp_offset_luma};

  // SEQUENCER REGISTERS
  ctrl_t f0_q;              // state after the bin in flight, if it is 0
  ctrl_t f1_q;              // state after the bin in flight, if it is 1
  ctrl_t p_q;               // current state when no bin is in flight
  ctrl_t cur_q;
  request_t r0_q;
  request_t r1_q;
  request_t rp_q;
  logic inflight_q;
  logic err_pending_q;
  logic abort_q;
  logic mode_error;
  logic pcm_starved;
  logic pcm_write;

  // NEIGHBOUR TERMS
  logic left_mbtype_term;
  logic top_mbtype_term;
  logic left_t8x8_term;
  logic top_t8x8_term;
  logic left_chroma_term;
  logic top_chroma_term;
  logic [1:0] left_cbp_luma_term;
  logic [1:0] top_cbp_luma_term;
  logic [1:0] left_cbp_chroma_term;
  logic [1:0] top_cbp_chroma_term;
  logic [2:0] left_cbf_dc;
  logic [2:0] top_cbf_dc;
  logic [3:0] left_cbf_luma;
  logic [3:0] top_cbf_luma;
  logic [3:0] left_cbf_cb;
  logic [3:0] left_cbf_cr;
  logic [1:0] top_cbf_cb;
  logic [1:0] top_cbf_cr;
  logic [3:0][3:0] left_mode;
  logic [3:0][3:0] top_mode;

  // MB SYNTAX REGISTERS
  logic [1:0] kind_q;
  logic t8x8_q;
  logic [1:0] pred16_q;
  logic [1:0] pred_chroma_q;
  logic [15:0][3:0] mode_q;
  logic [3:0] cbp_luma_q;
  logic [1:0] cbp_chroma_q;
  logic [15:0] cbf_luma_q;
  logic [7:0] cbf_cb_q;
  logic [7:0] cbf_cr_q;
  logic [2:0] cbf_dc_q;
  logic [5:0] qp_run_q;     // QP'Y of the last MB of the slice
  logic [5:0] qp_y_q;
  logic [5:0] qp_cb_q;
  logic [5:0] qp_cr_q;
  logic [1:0] rem_q;
  logic [63:0] sigmap_q;
  logic [18:0] mag_q;
  logic qpd_nonzero_q;
  logic qpd_prev_q;
  logic [7:0] mb_x_q;
  logic [7:0] mb_y_q;
  logic pic_last_q;
  logic [3:0] avail_q;      // topright, topleft, top, left

  logic [3:0] cbp_luma_d;
  logic [15:0] cbf_luma_d;
  logic [7:0] cbf_cb_d;
  logic [7:0] cbf_cr_d;
  logic [63:0] sigmap_d;

  // SLICE AND POSITION REGISTERS
  logic [4:0] cb_offset_q;
  logic [4:0] cr_offset_q;
  logic t8x8_mode_q;
  logic [15:0] addr_q;
  logic [7:0] x_q;
  logic [7:0] y_q;
  logic [15:0] remaining_q;
  logic [15:0] decoded_q;
  logic [15:0] count_q;
  logic then_decode_q;
  logic flushing_q;
  logic ctx_wait_q;
  logic eng_wait_q;

  // BLOCK REGISTER AND FLUSH
  logic [15:0] pending_q;
  logic lw_valid_q;

  // HANDOFF
  logic store_now;
  logic mb_done_q;
  logic store_q;
  logic [1:0] busy_q;
  logic wbuf_q;

  // RESPONSE AND STATE SELECT
  // The request for the next bin is registered for both outcomes of the bin in flight, so the response
  // only steers a 2:1 select in front of the engine. Every sequencer register loads in each active cycle
  // whether or not the engine takes the request. A request that is not taken is presented again from p_q,
  // which keeps bin_req_ready away from everything but inflight_q.
  logic rsp;
  logic b0;
  logic b1;
  ctrl_t s_now;
  request_t r_now;
  logic hold0;
  logic hold1;
  logic holdp;
  logic hold_now;
  logic accept;
  logic settled;
  logic active;
  logic force_err;
  logic decoding;

  assign rsp = inflight_q && bin_rsp_valid;
  assign b0 = bin_rsp_bins[0];
  assign b1 = bin_rsp_bins[1];
  assign settled = !inflight_q;
  assign active = settled || bin_rsp_valid;
  assign s_now = settled ? p_q : bin_rsp_bins[0] ? f1_q : f0_q;
  assign r_now = settled ? rp_q : bin_rsp_bins[0] ? r1_q : r0_q;
  assign hold0 = r0_q.level && pending_q[r0_q.word];
  assign hold1 = r1_q.level && pending_q[r1_q.word];
  assign holdp = rp_q.level && pending_q[rp_q.word];
  assign hold_now = settled ? holdp : bin_rsp_bins[0] ? hold1 : hold0;

  assign bin_req_valid = r_now.valid && !hold_now && active && !err_pending_q && !abort_q;
  assign bin_req_kind = r_now.kind;
  assign bin_req_ctx = r_now.ctx;
  assign bin_req_grp = r_now.grp;

  // Both next requests go to the engine straight from their registers.
  assign bin_next0_valid = r0_q.valid;
  assign bin_next0_kind = r0_q.kind;
  assign bin_next0_ctx = r0_q.ctx;
  assign bin_next0_grp = r0_q.grp;
  assign bin_next1_valid = r1_q.valid;
  assign bin_next1_kind = r1_q.kind;
  assign bin_next1_ctx = r1_q.ctx;
  assign bin_next1_grp = r1_q.grp;

  assign accept = bin_req_valid && bin_req_ready;

  assign decoding = (settled ? p_q.phase : f0_q.phase) >= PH_INITWAIT && (settled ? p_q.phase : f0_q.phase) <= PH_PCMINIT;
  assign force_err = (err_pending_q || abort_q) && decoding && active;

  // BLOCK WALK
  function automatic ctrl_t block_start(input ctrl_t s, input logic [2:0] cat, input logic comp, input logic [3:0] blk);
    ctrl_t n;
    n = s;
    n.phase = (cat == 3'd5) ? PH_SIG : PH_CBF;
    n.bin = 3'd0;
    n.cat = cat;
    n.comp = comp;
    n.blk = blk;
    n.coef = 6'd0;
    n.cnt = 7'd0;
    n.bits = 5'd0;
    n.gt1 = 3'd0;
    n.eq1 = 3'd0;
    n.big = 1'b0;
    return n;
  endfunction

  function automatic ctrl_t mb_end(input ctrl_t s);
    ctrl_t n;
    n = s;
    n.phase = PH_MBEND;
    n.bin = 3'd0;
    return n;
  endfunction

  function automatic ctrl_t chroma_first(input ctrl_t s, input logic [1:0] chroma);
    if (chroma != 2'd0) return block_start(s, 3'd3, 1'b0, 4'd0);
    else return mb_end(s);
  endfunction

  function automatic ctrl_t luma_from(input ctrl_t s, input logic [2:0] first, input logic i16, input logic t8x8, input logic [3:0] cbp, input logic [1:0] chroma);
    logic found;
    logic [1:0] quadrant;
    found = 1'b0;
    quadrant = 2'd0;
    for (int q = 3; q >= 0; q--) begin
      if (cbp[q] && 3'(q) >= first) begin
        found = 1'b1;
        quadrant = 2'(q);
      end
    end
    if (!found) return chroma_first(s, chroma);
    else if (t8x8) return block_start(s, 3'd5, 1'b0, {2'd0, quadrant});
    else return block_start(s, i16 ? 3'd1 : 3'd2, 1'b0, {quadrant, 2'd0});
  endfunction

  function automatic ctrl_t next_block(input ctrl_t s, input logic i16, input logic t8x8, input logic [3:0] cbp, input logic [1:0] chroma);
    case (s.cat)
      3'd0: return luma_from(s, 3'd0, i16, t8x8, cbp, chroma);
      3'd1, 3'd2: begin
        if (s.blk[1:0] != 2'd3) return block_start(s, s.cat, 1'b0, s.blk + 4'd1);
        else return luma_from(s, {1'b0, s.blk[3:2]} + 3'd1, i16, t8x8, cbp, chroma);
      end
      3'd5: return luma_from(s, {1'b0, s.blk[1:0]} + 3'd1, i16, t8x8, cbp, chroma);
      3'd3: begin
        if (!s.comp) return block_start(s, 3'd3, 1'b1, 4'd0);
        else if (chroma == 2'd2) return block_start(s, 3'd4, 1'b0, 4'd0);
        else return mb_end(s);
      end
      default: begin
        if (s.blk != 4'd7) return block_start(s, 3'd4, s.comp, s.blk + 4'd1);
        else if (!s.comp) return block_start(s, 3'd4, 1'b1, 4'd0);
        else return mb_end(s);
      end
    endcase
  endfunction

  function automatic ctrl_t level_start(input ctrl_t s, input logic [5:0] j);
    ctrl_t n;
    n = s;
    n.phase = PH_LVL0;
    n.coef = j;
    n.cnt = 7'd0;
    n.big = 1'b0;
    n.pos = level_place(s.cat, j, s.quad);
    return n;
  endfunction

  // The next significant coefficient of a block is found while the first bin of the current level is
  // requested, so the search is not on the path from the response.
  logic [5:0] next_coef_q;
  logic has_next_q;

  function automatic ctrl_t level_done(input ctrl_t s, input logic i16, input logic t8x8, input logic [3:0] cbp, input logic [1:0] chroma);
    ctrl_t n;
    n = s;
    if (s.big) begin
      if (n.gt1 != 3'd4) n.gt1 = n.gt1 + 3'd1;
    end else begin
      if (n.eq1 != 3'd4) n.eq1 = n.eq1 + 3'd1;
    end
    if (has_next_q) return level_start(n, next_coef_q);
    if (s.cat == 3'd1 || s.cat == 3'd2 || s.cat == 3'd4) n.quad = s.quad - 2'd1;
    else if (s.cat == 3'd5) n.quad = 2'd3;
    return next_block(n, i16, t8x8, cbp, chroma);
  endfunction

  // BIN STEP
  function automatic ctrl_t bin_step(input ctrl_t s, input ctrl_t internal_next, input logic x, input logic i16, input logic t8x8, input logic [3:0] cbp, input logic [1:0] chroma, input logic [15:0] remaining);
    ctrl_t n;
    logic [5:0] last;
    n = s;
    last = last_index(s.cat);
    case (s.phase)
      PH_MBTYPE: begin
        case (s.bin)
          3'd0: begin
            if (x) n.bin = 3'd1;
            else begin
              n.phase = t8x8_mode_q ? PH_T8X8 : PH_PREV;
              n.bin = 3'd0;
              n.blk = 4'd0;
            end
          end
          3'd1: begin
            if (x) n.phase = PH_PCMALIGN;
            else n.bin = 3'd2;
          end
          3'd3: n.bin = x ? 3'd4 : 3'd5;
          3'd6: begin
            n.phase = PH_CHROMA;
            n.bin = 3'd0;
          end
          default: n.bin = s.bin + 3'd1;
        endcase
      end
      PH_T8X8: begin
        n.phase = PH_PREV;
        n.bin = 3'd0;
        n.blk = 4'd0;
      end
      PH_PREV, PH_REM: begin
        if (s.phase == PH_PREV && !x) begin
          n.phase = PH_REM;
          n.bin = 3'd0;
        end else if (s.phase == PH_REM && s.bin != 3'd2) begin
          n.bin = s.bin + 3'd1;
        end else if (s.blk != (t8x8 ? 4'd3 : 4'd15)) begin
          n.phase = PH_PREV;
          n.bin = 3'd0;
          n.blk = s.blk + 4'd1;
        end else begin
          n.phase = PH_CHROMA;
          n.bin = 3'd0;
        end
      end
      PH_CHROMA: begin
        if (x && s.bin != 3'd2) n.bin = s.bin + 3'd1;
        else if (i16) begin
          n.phase = PH_QPD;
          n.cnt = 7'd0;
        end else begin
          n.phase = PH_CBPL;
          n.bin = 3'd0;
        end
      end
      PH_CBPL: begin
        if (s.bin != 3'd3) n.bin = s.bin + 3'd1;
        else begin
          n.phase = PH_CBPC;
          n.bin = 3'd0;
        end
      end
      PH_CBPC: begin
        if (s.bin == 3'd0 && x) n.bin = 3'd1;
        else if (cbp != 4'd0 || x || s.bin != 3'd0) begin
          n.phase = PH_QPD;
          n.cnt = 7'd0;
        end else n = mb_end(s);
      end
      PH_QPD: begin
        if (x) begin
          if (s.cnt + 7'd1 > qpd_limit) n.phase = PH_ERROR;
          else n.cnt = s.cnt + 7'd1;
        end else if (s.cnt == qpd_limit - 7'd1) n.phase = PH_ERROR;
        else if (i16) n = block_start(s, 3'd0, 1'b0, 4'd0);
        else n = luma_from(s, 3'd0, i16, t8x8, cbp, chroma);
      end
      PH_CBF: begin
        if (x) begin
          n.phase = PH_SIG;
          n.coef = 6'd0;
        end else n = next_block(s, i16, t8x8, cbp, chroma);
      end
      PH_SIG: begin
        if (x) n.phase = PH_LAST;
        else if (s.coef + 6'd1 == last) n = level_start(s, last);
        else n.coef = s.coef + 6'd1;
      end
      PH_LAST: begin
        if (x) n = level_start(s, s.coef);
        else if (s.coef + 6'd1 == last) n = level_start(s, last);
        else begin
          n.phase = PH_SIG;
          n.coef = s.coef + 6'd1;
        end
      end
      PH_LVL0: begin
        if (x) begin
          n.phase = PH_LVLN;
          n.cnt = 7'd1;
          n.big = 1'b1;
        end else n.phase = PH_SIGN;
      end
      PH_LVLN: begin
        if (!x) n.phase = PH_SIGN;
        else if (s.cnt == 7'd13) begin
          n.phase = PH_SUFU;
          n.cnt = 7'd0;
        end else n.cnt = s.cnt + 7'd1;
      end
      PH_SUFU: begin
        if (x) begin
          if (s.cnt == 7'd16) n.phase = PH_ERROR;
          else n.cnt = s.cnt + 7'd1;
        end else if (s.cnt == 7'd0) n.phase = PH_SIGN;
        else begin
          n.phase = PH_SUFB;
          n.bits = s.cnt[4:0];
        end
      end
      PH_SUFB: begin
        if (s.bits == 5'd1) n = level_done(s, i16, t8x8, cbp, chroma);
        else if (s.bits == 5'd2) n.phase = PH_SIGN;
        else n.bits = s.bits - 5'd2;
      end
      PH_SIGN: n = level_done(s, i16, t8x8, cbp, chroma);
      PH_EOS: begin
        if (x) n.phase = (remaining == 16'd1) ? PH_FINISH : PH_ERROR;
        else n.phase = (remaining == 16'd1) ? PH_ERROR : PH_MBWAIT;
      end
      default: n = internal_next;
    endcase
    return n;
  endfunction

  // INTERNAL STEP
  logic mbwait_ready;
  logic conceal_ready;
  logic error_ready;
  logic step_ready;
  logic pcm_complete;
  ctrl_t step_next;

  assign mbwait_ready = !mb_valid && !mb_done_q && !busy_q[wbuf_q] && pending_q == 16'd0 && !lw_valid_q && !store_q;
  assign conceal_ready = count_q == 16'd0 || (!mb_valid && !mb_done_q && !busy_q[wbuf_q]);
  assign error_ready = !mb_valid && !mb_done_q && pending_q == 16'd0 && !lw_valid_q && !store_q;

  always_comb begin
    step_next = s_now;
    step_ready = 1'b0;
    case (s_now.phase)
      PH_IDLE: begin
        if (sl_start) begin
          step_ready = 1'b1;
          step_next.phase = PH_SLICE;
        end else if (pic_flush_req && !pic_flush_done) begin
          step_ready = 1'b1;
          step_next.phase = PH_FLUSH;
        end
      end
      PH_SLICE, PH_FLUSH: begin
        step_ready = 1'b1;
        step_next.phase = PH_CONCEAL;
      end
      PH_CONCEAL: begin
        step_ready = conceal_ready;
        if (count_q == 16'd0) step_next.phase = then_decode_q ? PH_INITWAIT : PH_FINISH;
      end
      PH_INITWAIT: begin
        step_ready = !ctx_wait_q && !eng_wait_q;
        step_next.phase = PH_MBWAIT;
      end
      PH_MBWAIT: begin
        step_ready = mbwait_ready;
        step_next.phase = PH_NB1;
      end
      PH_NB1: begin
        step_ready = 1'b1;
        step_next.phase = PH_NB2;
      end
      PH_NB2: begin
        step_ready = 1'b1;
        step_next.phase = PH_MBTYPE;
        step_next.bin = 3'd0;
      end
      // The end_of_slice_flag waits two cycles, so that an sl_abort for a bit read past the payload by
      // this MB's last bins (it comes one cycle after their response) still conceals this MB.
      PH_MBEND: begin
        step_ready = 1'b1;
        if (s_now.bin == 3'd0) step_next.bin = 3'd1;
        else step_next.phase = PH_EOS;
      end
      PH_PCMALIGN: begin
        step_ready = 1'b1;
        step_next.phase = PH_PCM;
      end
      PH_PCM: begin
        step_ready = pcm_complete;
        step_next.phase = PH_PCMINIT;
      end
      PH_PCMINIT: begin
        step_ready = !eng_wait_q && !eng_init_req;
        step_next = mb_end(s_now);
      end
      PH_ERROR: begin
        step_ready = error_ready;
        step_next.phase = PH_CONCEAL;
      end
      PH_FINISH: begin
        step_ready = !ctx_wait_q && !eng_wait_q;
        step_next.phase = PH_IDLE;
      end
      default: step_ready = 1'b0;
    endcase
  end

  logic internal;
  logic step;

  assign internal = s_now.phase < PH_MBTYPE || s_now.phase > PH_EOS;
  assign step = settled && internal && step_ready && !force_err;

  // HYPOTHESES FOR THE CANDIDATES
  // The candidates see the data registers after the response of this cycle, and each takes the bin
  // being requested as 0 or 1 where the next context depends on it.
  logic i16_d;
  logic t8x8_d;
  logic [1:0] chroma_d;
  logic [3:0] cbp_h0;
  logic [3:0] cbp_h1;

  always_comb begin
    cbp_h0 = cbp_luma_d;
    cbp_h1 = cbp_luma_d;
    if (s_now.phase == PH_CBPL) begin
      cbp_h0[s_now.bin[1:0]] = 1'b0;
      cbp_h1[s_now.bin[1:0]] = 1'b1;
    end
  end

  ctrl_t cand0;
  ctrl_t cand1;

  assign cand0 = bin_step(s_now, step_next, 1'b0, i16_d, t8x8_d, cbp_h0, chroma_d, remaining_q);
  assign cand1 = bin_step(s_now, step_next, 1'b1, i16_d, t8x8_d, cbp_h1, chroma_d, remaining_q);

  // REQUEST OF A STATE
  function automatic request_t make_request(input ctrl_t s, input logic [3:0] cbp, input logic [15:0] cbf_luma, input logic [7:0] cbf_cb, input logic [7:0] cbf_cr);
    request_t r;
    logic term_a;
    logic term_b;
    logic [1:0] x4;
    logic [1:0] y4;
    logic [7:0] cbf_chroma;
    logic [3:0] left_chroma;
    logic [1:0] top_chroma;
    logic [9:0] base;
    logic [2:0] group;
    r.valid = 1'b1;
    r.kind = BIN_DECISION;
    r.ctx = 10'd0;
    r.grp = GRP_MB_LAYER;
    r.level = 1'b0;
    r.word = s.pos[5:2];
    term_a = 1'b0;
    term_b = 1'b0;
    x4 = {s.blk[2], s.blk[0]};
    y4 = {s.blk[3], s.blk[1]};
    cbf_chroma = s.comp ? cbf_cr : cbf_cb;
    left_chroma = s.comp ? left_cbf_cr : left_cbf_cb;
    top_chroma = s.comp ? top_cbf_cr : top_cbf_cb;
    group = (s.cat == 3'd5) ? GRP_LUMA_8X8 : s.cat + 3'd1;
    case (s.phase)
      PH_MBTYPE: begin
        case (s.bin)
          3'd0: r.ctx = 10'd3 + {9'd0, left_mbtype_term} + {9'd0, top_mbtype_term};
          3'd1: begin
            r.kind = BIN_TERMINATE;
            r.ctx = 10'd276;
            r.grp = GRP_NONE;
          end
          default: r.ctx = 10'd4 + {7'd0, s.bin};
        endcase
      end
      PH_T8X8: r.ctx = 10'd399 + {9'd0, left_t8x8_term} + {9'd0, top_t8x8_term};
      PH_PREV: r.ctx = 10'd68;
      PH_REM: r.ctx = 10'd69;
      PH_CHROMA: r.ctx = (s.bin == 3'd0) ? 10'd64 + {9'd0, left_chroma_term} + {9'd0, top_chroma_term} : 10'd67;
      PH_CBPL: begin
        case (s.bin[1:0])
          2'd0: begin
            term_a = left_cbp_luma_term[0];
            term_b = top_cbp_luma_term[0];
          end
          2'd1: begin
            term_a = !cbp[0];
            term_b = top_cbp_luma_term[1];
          end
          2'd2: begin
            term_a = left_cbp_luma_term[1];
            term_b = !cbp[0];
          end
          default: begin
            term_a = !cbp[2];
            term_b = !cbp[1];
          end
        endcase
        r.ctx = 10'd73 + {9'd0, term_a} + {8'd0, term_b, 1'b0};
      end
      PH_CBPC: begin
        if (s.bin == 3'd0) r.ctx = 10'd77 + {9'd0, left_cbp_chroma_term[0]} + {8'd0, top_cbp_chroma_term[0], 1'b0};
        else r.ctx = 10'd81 + {9'd0, left_cbp_chroma_term[1]} + {8'd0, top_cbp_chroma_term[1], 1'b0};
      end
      PH_QPD: begin
        if (s.cnt == 7'd0) r.ctx = 10'd60 + {9'd0, qpd_prev_q};
        else if (s.cnt == 7'd1) r.ctx = 10'd62;
        else r.ctx = 10'd63;
      end
      PH_CBF: begin
        case (s.cat)
          3'd0: begin
            term_a = left_cbf_dc[0];
            term_b = top_cbf_dc[0];
          end
          3'd3: begin
            term_a = left_cbf_dc[{1'b0, s.comp} + 2'd1];
            term_b = top_cbf_dc[{1'b0, s.comp} + 2'd1];
          end
          3'd4: begin
            term_a = s.blk[0] ? cbf_chroma[s.blk[2:0] - 3'd1] : left_chroma[s.blk[2:1]];
            term_b = (s.blk[2:1] != 2'd0) ? cbf_chroma[s.blk[2:0] - 3'd2] : top_chroma[s.blk[0]];
          end
          default: begin
            term_a = (x4 != 2'd0) ? cbf_luma[luma_index(x4 - 2'd1, y4)] : left_cbf_luma[y4];
            term_b = (y4 != 2'd0) ? cbf_luma[luma_index(x4, y4 - 2'd1)] : top_cbf_luma[x4];
          end
        endcase
        r.ctx = 10'd85 + {5'd0, s.cat, 2'd0} + {9'd0, term_a} + {8'd0, term_b, 1'b0};
        r.grp = group;
      end
      PH_SIG, PH_LAST: begin
        case (s.cat)
          3'd0: base = (s.phase == PH_SIG) ? 10'd105 : 10'd166;
          3'd1: base = (s.phase == PH_SIG) ? 10'd120 : 10'd181;
          3'd2: base = (s.phase == PH_SIG) ? 10'd134 : 10'd195;
          3'd3: base = (s.phase == PH_SIG) ? 10'd149 : 10'd210;
          3'd4: base = (s.phase == PH_SIG) ? 10'd152 : 10'd213;
          default: base = (s.phase == PH_SIG) ? 10'd402 : 10'd417;
        endcase
        if (s.cat == 3'd5) r.ctx = base + {6'd0, (s.phase == PH_SIG) ? sig8_inc(s.coef) : last8_inc(s.coef)};
        else if (s.cat == 3'd3) r.ctx = base + ((s.coef[2:1] == 2'd3) ? 10'd2 : {8'd0, s.coef[2:1]});
        else r.ctx = base + {4'd0, s.coef};
        r.grp = group;
      end
      PH_LVL0, PH_LVLN: begin
        case (s.cat)
          3'd0: base = 10'd227;
          3'd1: base = 10'd237;
          3'd2: base = 10'd247;
          3'd3: base = 10'd257;
          3'd4: base = 10'd266;
          default: base = 10'd426;
        endcase
        if (s.phase == PH_LVL0) begin
          if (s.gt1 != 3'd0) r.ctx = base;
          else r.ctx = base + ((s.eq1 >= 3'd3) ? 10'd4 : {7'd0, s.eq1} + 10'd1);
          r.level = s.cat != 3'd0 && s.cat != 3'd3;
        end else begin
          if (s.cat == 3'd3) r.ctx = base + 10'd5 + ((s.gt1 >= 3'd3) ? 10'd3 : {7'd0, s.gt1});
          else r.ctx = base + 10'd5 + {7'd0, s.gt1};
        end
        r.grp = group;
      end
      PH_SUFU, PH_SIGN: begin
        r.kind = BIN_BYPASS;
        r.grp = GRP_NONE;
      end
      PH_SUFB: begin
        r.kind = BIN_BYPASS2;
        r.grp = GRP_NONE;
      end
      PH_EOS: begin
        r.kind = BIN_TERMINATE;
        r.ctx = 10'd276;
        r.grp = GRP_NONE;
      end
      default: r.valid = 1'b0;
    endcase
    return r;
  endfunction

  request_t rq0;
  request_t rq1;
  ctrl_t p_next;
  request_t rp_next;

  assign rq0 = make_request(cand0, cbp_h0, cbf_luma_d, cbf_cb_d, cbf_cr_d);
  assign rq1 = make_request(cand1, cbp_h1, cbf_luma_d, cbf_cb_d, cbf_cr_d);

  always_comb begin
    p_next = s_now;
    rp_next = r_now;
    if (force_err) begin
      p_next.phase = PH_ERROR;
      rp_next.valid = 1'b0;
    end else if (step) begin
      p_next = cand0;
      rp_next = rq0;
    end
  end

  logic ctrl_gclk;

  clock_gate u_cg_ctrl (.clk(clk), .enable(active | rst), .test_enable(scan_en), .gated_clk(ctrl_gclk));

  always_ff @(posedge ctrl_gclk) begin
    if (rst) begin
      f0_q <= '0;
      f1_q <= '0;
      p_q <= '0;
      r0_q <= '0;
      r1_q <= '0;
      rp_q <= '0;
      cur_q <= '0;
    end else begin
      f0_q <= cand0;
      f1_q <= cand1;
      p_q <= p_next;
      r0_q <= rq0;
      r1_q <= rq1;
      rp_q <= rp_next;
      cur_q <= s_now;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) inflight_q <= 1'b0;
    else if (active) inflight_q <= accept && !force_err;
  end

  // ACTIONS OF THE INTERNAL STEPS
  logic slice_begin;
  logic flush_begin;
  logic conceal_emit;
  logic mb_begin;
  logic error_exit;
  logic finish;
  logic pcm_begin;
  logic pcm_init;
  logic eos_rsp;

  assign slice_begin = step && s_now.phase == PH_IDLE && sl_start;
  assign flush_begin = step && s_now.phase == PH_IDLE && !sl_start;
  assign conceal_emit = step && s_now.phase == PH_CONCEAL && count_q != 16'd0;
  assign mb_begin = step && s_now.phase == PH_MBWAIT;
  assign error_exit = step && s_now.phase == PH_ERROR;
  assign finish = step && s_now.phase == PH_FINISH;
  assign pcm_begin = step && s_now.phase == PH_PCMALIGN;
  assign pcm_init = step && s_now.phase == PH_PCM;
  assign eos_rsp = rsp && cur_q.phase == PH_EOS;

  // SLICE FIELDS
  logic slice_gclk;

  clock_gate u_cg_slice (.clk(clk), .enable(slice_begin | rst), .test_enable(scan_en), .gated_clk(slice_gclk));

  always_ff @(posedge slice_gclk) begin
    if (rst) begin
      cb_offset_q <= '0;
      cr_offset_q <= '0;
      t8x8_mode_q <= 1'b0;
      ctx_init_qp <= '0;
    end else begin
      cb_offset_q <= sl_cb_offset;
      cr_offset_q <= sl_cr_offset;
      t8x8_mode_q <= sl_t8x8;
      ctx_init_qp <= sl_qp[6] ? 6'd0 : (sl_qp[5:0] > 6'd51) ? 6'd51 : sl_qp[5:0];
    end
  end

  // POSITION AND COUNTS
  // A slice decodes MBs first_mb to end_mb - 1 after concealing the gap from the current position, which
  // wraps to 0 after the last MB of the picture.
  logic advance;
  logic [15:0] addr_next;
  logic wrap;
  logic row_end;
  logic [15:0] gap;
  logic position_gclk;
  logic pos_gclk;

  assign advance = conceal_emit || eos_rsp;
  assign wrap = addr_q + 16'd1 == pic_mbs;
  assign row_end = x_q + 8'd1 == cfg_width_mbs;
  assign addr_next = wrap ? 16'd0 : addr_q + 16'd1;
  assign gap = (sl_first_mb >= addr_q) ? sl_first_mb - addr_q : pic_mbs - addr_q + sl_first_mb;

  // The position registers get a gate of their own and load on every gated edge. With a hold path,
  // synthesis folded their reset into a mux selected by their own output, which kept them X through
  // reset in gate-level simulation.
  clock_gate u_cg_position (.clk(clk), .enable(advance | rst), .test_enable(scan_en), .gated_clk(position_gclk));

  always_ff @(posedge position_gclk) begin
    if (rst) begin
      addr_q <= '0;
      x_q <= '0;
      y_q <= '0;
    end else begin
      addr_q <= addr_next;
      x_q <= (wrap || row_end) ? 8'd0 : x_q + 8'd1;
      y_q <= wrap ? 8'd0 : y_q + {7'd0, row_end};
    end
  end

  clock_gate u_cg_pos (.clk(clk), .enable(advance | slice_begin | flush_begin | error_exit | rst), .test_enable(scan_en), .gated_clk(pos_gclk));

  always_ff @(posedge pos_gclk) begin
    if (rst) begin
      remaining_q <= '0;
      decoded_q <= '0;
      count_q <= '0;
    end else begin
      if (slice_begin) begin
        count_q <= gap;
        remaining_q <= sl_end_mb - sl_first_mb;
        decoded_q <= '0;
      end else if (flush_begin) begin
        count_q <= (addr_q == 16'd0) ? 16'd0 : pic_mbs - addr_q;
      end else if (error_exit) begin
        count_q <= remaining_q;
      end else if (conceal_emit) begin
        count_q <= count_q - 16'd1;
      end else if (eos_rsp) begin
        remaining_q <= remaining_q - 16'd1;
        decoded_q <= decoded_q + 16'd1;
      end
    end
  end

  // SLICE FLAGS AND INITIALIZATION HANDSHAKES
  logic abort_set;

  assign abort_set = sl_abort && (decoding || (s_now.phase == PH_CONCEAL && then_decode_q) || s_now.phase == PH_SLICE);

  always_ff @(posedge clk) begin
    if (rst) begin
      then_decode_q <= 1'b0;
      flushing_q <= 1'b0;
      ctx_wait_q <= 1'b0;
      eng_wait_q <= 1'b0;
      ctx_init_req <= 1'b0;
      eng_init_req <= 1'b0;
      abort_q <= 1'b0;
      err_pending_q <= 1'b0;
      sl_done <= 1'b0;
      pic_flush_done <= 1'b0;
      err_decode <= 1'b0;
      conceal_mb <= 1'b0;
    end else begin
      ctx_init_req <= slice_begin;
      eng_init_req <= slice_begin || pcm_init;
      sl_done <= finish && !flushing_q;
      pic_flush_done <= finish && flushing_q;
      err_decode <= error_exit;
      conceal_mb <= conceal_emit;
      if (slice_begin) then_decode_q <= 1'b1;
      else if (flush_begin || error_exit) then_decode_q <= 1'b0;
      if (slice_begin) flushing_q <= 1'b0;
      else if (flush_begin) flushing_q <= 1'b1;
      if (slice_begin) ctx_wait_q <= 1'b1;
      else if (ctx_init_done) ctx_wait_q <= 1'b0;
      if (slice_begin || pcm_init) eng_wait_q <= 1'b1;
      else if (eng_init_done) eng_wait_q <= 1'b0;
      if (slice_begin || force_err || s_now.phase == PH_IDLE) abort_q <= 1'b0;
      else if (abort_set) abort_q <= 1'b1;
      if (force_err || slice_begin) err_pending_q <= 1'b0;
      else if (mode_error || pcm_starved) err_pending_q <= 1'b1;
    end
  end

  // MB-LAYER SYNTAX
  logic rsp_mbtype;
  logic rsp_t8x8;
  logic rsp_mode;
  logic rsp_chroma_end;
  logic rsp_cbpl;
  logic rsp_cbpc;
  logic rsp_qpd_end;
  logic rsp_cbf;
  logic [1:0] chroma_mode;
  logic [1:0] x4_mode;
  logic [1:0] y4_mode;
  logic [3:0] mode_a;
  logic [3:0] mode_b;
  logic [3:0] mode_pred;
  logic [3:0] mode_rem;
  logic [3:0] mode_new;
  logic mode_left;
  logic mode_top;
  logic mode_corner;

  assign rsp_mbtype = rsp && cur_q.phase == PH_MBTYPE;
  assign rsp_t8x8 = rsp && cur_q.phase == PH_T8X8;
  assign rsp_mode = rsp && ((cur_q.phase == PH_PREV && b0) || (cur_q.phase == PH_REM && cur_q.bin == 3'd2));
  assign rsp_chroma_end = rsp && cur_q.phase == PH_CHROMA && (!b0 || cur_q.bin == 3'd2);
  assign rsp_cbpl = rsp && cur_q.phase == PH_CBPL;
  assign rsp_cbpc = rsp && cur_q.phase == PH_CBPC;
  assign rsp_qpd_end = rsp && cur_q.phase == PH_QPD && !b0;
  assign rsp_cbf = rsp && cur_q.phase == PH_CBF;

  // Intra 4x4 and 8x8 mode prediction from the left and top blocks. An 8x8 block looks at the 4x4
  // positions of its top-left corner, and the neighbour MB terms already carry DC for other MB types.
  always_comb begin
    x4_mode = t8x8_q ? {cur_q.blk[0], 1'b0} : {cur_q.blk[2], cur_q.blk[0]};
    y4_mode = t8x8_q ? {cur_q.blk[1], 1'b0} : {cur_q.blk[3], cur_q.blk[1]};
    mode_a = (x4_mode != 2'd0) ? mode_q[luma_index(x4_mode - 2'd1, y4_mode)] : left_mode[y4_mode];
    mode_b = (y4_mode != 2'd0) ? mode_q[luma_index(x4_mode, y4_mode - 2'd1)] : top_mode[x4_mode];
    mode_left = x4_mode != 2'd0 || avail_q[0];
    mode_top = y4_mode != 2'd0 || avail_q[1];
    if (x4_mode != 2'd0 && y4_mode != 2'd0) mode_corner = 1'b1;
    else if (x4_mode != 2'd0) mode_corner = avail_q[1];
    else if (y4_mode != 2'd0) mode_corner = avail_q[0];
    else mode_corner = avail_q[2];
    if (!mode_left || !mode_top) mode_pred = 4'd2;
    else mode_pred = (mode_a < mode_b) ? mode_a : mode_b;
    mode_rem = {1'b0, b0, rem_q};
    if (cur_q.phase == PH_PREV) mode_new = mode_pred;
    else mode_new = (mode_rem < mode_pred) ? mode_rem : mode_rem + 4'd1;
  end

  always_comb begin
    if (cur_q.bin == 3'd0) chroma_mode = 2'd0;
    else if (cur_q.bin == 3'd1) chroma_mode = 2'd1;
    else chroma_mode = b0 ? 2'd3 : 2'd2;
  end

  // Modes that need neighbours outside the picture or the slice are decoding errors.
  logic i16_bad;
  logic chroma_bad;

  always_comb begin
    case ({pred16_q[1], b0})
      2'd0: i16_bad = !avail_q[1];
      2'd1: i16_bad = !avail_q[0];
      2'd3: i16_bad = !(avail_q[0] && avail_q[1] && avail_q[2]);
      default: i16_bad = 1'b0;
    endcase
    case (chroma_mode)
      2'd1: chroma_bad = !avail_q[0];
      2'd2: chroma_bad = !avail_q[1];
      2'd3: chroma_bad = !(avail_q[0] && avail_q[1] && avail_q[2]);
      default: chroma_bad = 1'b0;
    endcase
    mode_error = (rsp_mode && mode_bad(mode_new, mode_left, mode_top, mode_corner))
      || (rsp_mbtype && cur_q.bin == 3'd6 && i16_bad)
      || (rsp_chroma_end && chroma_bad);
  end

  // MB TYPE, TRANSFORM SIZE, PATTERN
  logic [1:0] kind_d;
  logic [1:0] chroma_q_d;
  logic pcm_rsp;

  assign pcm_rsp = rsp_mbtype && cur_q.bin == 3'd1 && b0;

  always_comb begin
    kind_d = kind_q;
    cbp_luma_d = cbp_luma_q;
    chroma_q_d = cbp_chroma_q;
    if (mb_begin) begin
      kind_d = MB_I_NXN;
      cbp_luma_d = 4'd0;
      chroma_q_d = 2'd0;
    end else if (conceal_emit) begin
      kind_d = MB_CONCEALED;
    end else begin
      if (rsp_mbtype) begin
        case (cur_q.bin)
          3'd0: kind_d = b0 ? MB_I_16X16 : MB_I_NXN;
          3'd1: if (b0) kind_d = MB_I_PCM;
          3'd2: cbp_luma_d = {4{b0}};
          3'd3: chroma_q_d = {1'b0, b0};
          3'd4: chroma_q_d = b0 ? 2'd2 : 2'd1;
          default: ;
        endcase
      end
      if (rsp_cbpl) cbp_luma_d[cur_q.bin[1:0]] = b0;
      if (rsp_cbpc) begin
        if (cur_q.bin == 3'd0) chroma_q_d = {1'b0, b0};
        else chroma_q_d = b0 ? 2'd2 : 2'd1;
      end
    end
  end

  assign i16_d = kind_d == MB_I_16X16;
  assign t8x8_d = rsp_t8x8 ? b0 : t8x8_q;
  assign chroma_d = chroma_q_d;

  // CODED BLOCK FLAGS
  logic [2:0] cbf_dc_d;

  always_comb begin
    cbf_luma_d = cbf_luma_q;
    cbf_cb_d = cbf_cb_q;
    cbf_cr_d = cbf_cr_q;
    cbf_dc_d = cbf_dc_q;
    if (mb_begin || conceal_emit) begin
      cbf_luma_d = '0;
      cbf_cb_d = '0;
      cbf_cr_d = '0;
      cbf_dc_d = '0;
    end else if (pcm_rsp) begin
      cbf_luma_d = '1;
      cbf_cb_d = '1;
      cbf_cr_d = '1;
      cbf_dc_d = '1;
    end else if (rsp_cbpl && t8x8_q) begin
      // One fixed select per 8x8 block. A part-select written at a variable position becomes a
      // shift by a negative amount in the Yosys netlist, which Verilator misreads.
      for (int block = 0; block < 4; block++) begin
        if (cur_q.bin[1:0] == 2'(block)) begin
          cbf_luma_d[4 * block +: 4] = {4{b0}};
        end
      end
    end else if (rsp_cbf) begin
      case (cur_q.cat)
        3'd0: cbf_dc_d[0] = b0;
        3'd3: cbf_dc_d[{1'b0, cur_q.comp} + 2'd1] = b0;
        3'd4: begin
          if (cur_q.comp) cbf_cr_d[cur_q.blk[2:0]] = b0;
          else cbf_cb_d[cur_q.blk[2:0]] = b0;
        end
        default: cbf_luma_d[cur_q.blk] = b0;
      endcase
    end
  end

  logic syntax_gclk;
  logic syntax_load;

  assign syntax_load = mb_begin || conceal_emit || rsp;

  clock_gate u_cg_syntax (.clk(clk), .enable(syntax_load | rst), .test_enable(scan_en), .gated_clk(syntax_gclk));

  always_ff @(posedge syntax_gclk) begin
    if (rst) begin
      kind_q <= '0;
      t8x8_q <= 1'b0;
      pred16_q <= '0;
      pred_chroma_q <= '0;
      cbp_luma_q <= '0;
      cbp_chroma_q <= '0;
      cbf_luma_q <= '0;
      cbf_cb_q <= '0;
      cbf_cr_q <= '0;
      cbf_dc_q <= '0;
      rem_q <= '0;
    end else begin
      kind_q <= kind_d;
      cbp_luma_q <= cbp_luma_d;
      cbp_chroma_q <= chroma_q_d;
      cbf_luma_q <= cbf_luma_d;
      cbf_cb_q <= cbf_cb_d;
      cbf_cr_q <= cbf_cr_d;
      cbf_dc_q <= cbf_dc_d;
      if (mb_begin || conceal_emit) begin
        t8x8_q <= 1'b0;
        pred16_q <= conceal_emit ? 2'd2 : 2'd0;
        pred_chroma_q <= 2'd0;
      end else begin
        if (rsp_t8x8) t8x8_q <= b0;
        if (rsp_mbtype && cur_q.bin == 3'd5) pred16_q[1] <= b0;
        if (rsp_mbtype && cur_q.bin == 3'd6) pred16_q[0] <= b0;
        if (rsp_chroma_end) pred_chroma_q <= chroma_mode;
        if (rsp && cur_q.phase == PH_REM && cur_q.bin != 3'd2) rem_q[cur_q.bin[0]] <= b0;
      end
    end
  end

  // INTRA MODES
  // One gate per 8x8 quarter, since an 8x8 mode writes the four entries of its quarter at once.
  for (genvar quarter = 0; quarter < 4; quarter++) begin : g_mode
    logic mode_gclk;
    logic mode_load;

    assign mode_load = mb_begin || conceal_emit || (rsp_mode && (t8x8_q ? cur_q.blk[1:0] == 2'(quarter) : cur_q.blk[3:2] == 2'(quarter)));

    clock_gate u_cg_mode (.clk(clk), .enable(mode_load | rst), .test_enable(scan_en), .gated_clk(mode_gclk));

    logic [3:0][3:0] modes;

    always_ff @(posedge mode_gclk) begin
      for (int sub = 0; sub < 4; sub++) begin
        if (rst || mb_begin || conceal_emit) modes[sub] <= '0;
        else if (t8x8_q || cur_q.blk[1:0] == 2'(sub)) modes[sub] <= mode_new;
      end
    end

    for (genvar sub = 0; sub < 4; sub++) begin : g_sub
      assign mode_q[4 * quarter + sub] = modes[sub];
    end
  end

  // QUANTIZATION PARAMETER
  // QP'Y = (QP'Y,pred + mb_qp_delta + 52 + QpBdOffsetY) % (52 + QpBdOffsetY), and the sum is below three moduli.
  logic [7:0] qp_sum;
  logic [7:0] qp_modulus;
  logic [5:0] qp_next;
  logic signed [6:0] qp_delta;

  always_comb begin
    if (cur_q.cnt[0]) qp_delta = 7'(cur_q.cnt[6:1]) + 7'sd1;
    else qp_delta = -$signed(7'(cur_q.cnt[6:1]));
    qp_modulus = 8'd52 + {4'd0, qp_offset_luma};
    qp_sum = {2'b0, qp_run_q} + {qp_delta[6], qp_delta} + qp_modulus;
    if (qp_sum >= {qp_modulus[6:0], 1'b0}) qp_next = 6'(qp_sum - {qp_modulus[6:0], 1'b0});
    else if (qp_sum >= qp_modulus) qp_next = 6'(qp_sum - qp_modulus);
    else qp_next = qp_sum[5:0];
  end

  logic qp_gclk;

  // The record's QPs are its own registers, since the next slice may start before the dequant takes the record.
  clock_gate u_cg_qp (.clk(clk), .enable(slice_begin | rsp_qpd_end | mb_begin | eos_rsp | store_now | rst), .test_enable(scan_en), .gated_clk(qp_gclk));

  always_ff @(posedge qp_gclk) begin
    if (rst) begin
      qp_run_q <= '0;
      qp_y_q <= '0;
      qp_cb_q <= '0;
      qp_cr_q <= '0;
      qpd_nonzero_q <= 1'b0;
      qpd_prev_q <= 1'b0;
    end else begin
      if (slice_begin) qp_run_q <= 6'(sl_qp + {3'd0, qp_offset_luma});
      else if (rsp_qpd_end) qp_run_q <= qp_next;
      if (mb_begin) qp_y_q <= qp_run_q;
      else if (rsp_qpd_end) qp_y_q <= qp_next;
      if (store_now) begin
        qp_cb_q <= chroma_qp(qp_y_q, qp_offset_luma, qp_offset_chroma, cb_offset_q);
        qp_cr_q <= chroma_qp(qp_y_q, qp_offset_luma, qp_offset_chroma, cr_offset_q);
      end
      if (mb_begin) qpd_nonzero_q <= 1'b0;
      else if (rsp_qpd_end) qpd_nonzero_q <= cur_q.cnt != 7'd0;
      if (slice_begin) qpd_prev_q <= 1'b0;
      else if (eos_rsp) qpd_prev_q <= qpd_nonzero_q;
    end
  end

  // MB POSITION AND AVAILABILITY
  // Decoded MBs see the neighbours of their own slice, concealed MBs every neighbour inside the picture.
  logic [3:0] avail_d;
  logic place_gclk;

  always_comb begin
    avail_d[0] = x_q != 8'd0;
    avail_d[1] = y_q != 8'd0;
    avail_d[2] = x_q != 8'd0 && y_q != 8'd0;
    avail_d[3] = y_q != 8'd0 && x_q + 8'd1 != cfg_width_mbs;
    if (mb_begin) begin
      avail_d[0] = avail_d[0] && decoded_q != 16'd0;
      avail_d[1] = avail_d[1] && decoded_q >= {8'd0, cfg_width_mbs};
      avail_d[2] = avail_d[2] && decoded_q > {8'd0, cfg_width_mbs};
      avail_d[3] = avail_d[3] && decoded_q + 16'd1 >= {8'd0, cfg_width_mbs};
    end
  end

  clock_gate u_cg_place (.clk(clk), .enable(mb_begin | conceal_emit | rst), .test_enable(scan_en), .gated_clk(place_gclk));

  always_ff @(posedge place_gclk) begin
    if (rst) begin
      mb_x_q <= '0;
      mb_y_q <= '0;
      pic_last_q <= 1'b0;
      avail_q <= '0;
    end else begin
      mb_x_q <= x_q;
      mb_y_q <= y_q;
      pic_last_q <= wrap;
      avail_q <= avail_d;
    end
  end

  // SIGNIFICANCE MAP
  // Bits are set by the map and cleared as their levels complete, so the map is empty between blocks.
  logic level_end;
  logic sig_gclk;
  logic sig_clear;

  assign level_end = rsp && (cur_q.phase == PH_SIGN || (cur_q.phase == PH_SUFB && cur_q.bits == 5'd1));
  assign sig_clear = mb_begin || error_exit;

  always_comb begin
    sigmap_d = sigmap_q;
    if (sig_clear) sigmap_d = '0;
    else if (rsp && (cur_q.phase == PH_SIG || cur_q.phase == PH_LAST)) begin
      if (cur_q.phase == PH_SIG && b0) sigmap_d[cur_q.coef] = 1'b1;
      if (!b0 && cur_q.coef + 6'd1 == last_index(cur_q.cat)) sigmap_d[cur_q.coef + 6'd1] = 1'b1;
    end else if (level_end) sigmap_d[cur_q.coef] = 1'b0;
  end

  clock_gate u_cg_sig (.clk(clk), .enable(sig_clear | rsp | rst), .test_enable(scan_en), .gated_clk(sig_gclk));

  always_ff @(posedge sig_gclk) begin
    if (rst) sigmap_q <= '0;
    else sigmap_q <= sigmap_d;
  end

  // NEXT SIGNIFICANT COEFFICIENT
  logic [63:0] below;
  logic search_load;
  logic search_gclk;

  assign below = sigmap_d & ((64'd1 << s_now.coef) - 64'd1);
  assign search_load = s_now.phase == PH_LVL0 && active;

  clock_gate u_cg_search (.clk(clk), .enable(search_load | rst), .test_enable(scan_en), .gated_clk(search_gclk));

  always_ff @(posedge search_gclk) begin
    if (rst) begin
      next_coef_q <= '0;
      has_next_q <= 1'b0;
    end else begin
      next_coef_q <= highest_bit64(below);
      has_next_q <= below != 64'd0;
    end
  end

  // LEVEL MAGNITUDE
  // mag_q holds coeff_abs_level_minus1 as its bins arrive.
  logic mag_gclk;
  logic [18:0] mag_d;
  logic [18:0] suffix_weight;
  logic [18:0] pair_weight;

  always_comb begin
    suffix_weight = 19'd1 << cur_q.cnt[4:0];
    pair_weight = 19'd0;
    if (cur_q.bits >= 5'd2) pair_weight = ({18'd0, b1} << (cur_q.bits - 5'd1)) + ({18'd0, b0} << (cur_q.bits - 5'd2));
    else pair_weight = {18'd0, b1};
    mag_d = mag_q;
    case (cur_q.phase)
      PH_LVL0: mag_d = {18'd0, b0};
      PH_LVLN: mag_d = mag_q + {18'd0, b0};
      PH_SUFU: if (b0) mag_d = mag_q + suffix_weight;
      PH_SUFB: mag_d = mag_q + pair_weight;
      default: ;
    endcase
  end

  clock_gate u_cg_mag (.clk(clk), .enable(rsp | rst), .test_enable(scan_en), .gated_clk(mag_gclk));

  always_ff @(posedge mag_gclk) begin
    if (rst) mag_q <= '0;
    else mag_q <= mag_d;
  end

  // LEVEL WRITE, FIRST STAGE
  // The level and its place are registered, and the block-end marks go with the last level of a block.
  logic [2:0] lw_cat_q;
  logic lw_comp_q;
  logic [5:0] lw_pos_q;
  logic [3:0] lw_blk_q;
  logic [1:0] lw_quad_q;
  logic lw_last_q;
  logic lw_sign_q;
  logic [19:0] lw_abs_q;
  logic lw_gclk;

  always_ff @(posedge clk) begin
    if (rst) lw_valid_q <= 1'b0;
    else lw_valid_q <= level_end;
  end

  clock_gate u_cg_lw (.clk(clk), .enable(level_end | rst), .test_enable(scan_en), .gated_clk(lw_gclk));

  always_ff @(posedge lw_gclk) begin
    if (rst) begin
      lw_cat_q <= '0;
      lw_comp_q <= 1'b0;
      lw_pos_q <= '0;
      lw_blk_q <= '0;
      lw_quad_q <= '0;
      lw_last_q <= 1'b0;
      lw_sign_q <= 1'b0;
      lw_abs_q <= '0;
    end else begin
      lw_cat_q <= cur_q.cat;
      lw_comp_q <= cur_q.comp;
      lw_pos_q <= cur_q.pos;
      lw_blk_q <= cur_q.blk;
      lw_quad_q <= cur_q.quad;
      lw_last_q <= !has_next_q;
      lw_sign_q <= b0;
      lw_abs_q <= {1'b0, mag_q} + {19'd0, cur_q.phase == PH_SUFB && b1} + 20'd1;
    end
  end

  // LEVEL WRITE, SECOND STAGE
  // AC levels saturate at 16 bits and DC levels at 18 bits.
  logic lw_dc;
  logic [15:0] level16;
  logic [17:0] level18;
  logic sat16;
  logic sat18;

  assign lw_dc = lw_cat_q == 3'd0 || lw_cat_q == 3'd3;

  always_comb begin
    sat16 = lw_sign_q ? lw_abs_q > 20'd32768 : lw_abs_q > 20'd32767;
    sat18 = lw_sign_q ? lw_abs_q > 20'd131072 : lw_abs_q > 20'd131071;
    if (sat16) level16 = lw_sign_q ? 16'h8000 : 16'h7fff;
    else level16 = lw_sign_q ? 16'(-lw_abs_q) : lw_abs_q[15:0];
    if (sat18) level18 = lw_sign_q ? 18'h20000 : 18'h1ffff;
    else level18 = lw_sign_q ? 18'(-lw_abs_q) : lw_abs_q[17:0];
  end

  always_ff @(posedge clk) begin
    if (rst) err_saturate <= 1'b0;
    else err_saturate <= lw_valid_q && (lw_dc ? sat18 : sat16);
  end

  // DC LEVELS
  logic [15:0][17:0] dc_luma_q;
  logic [15:0][17:0] dc_chroma_q;
  logic dc_clear;

  assign dc_clear = mb_begin || conceal_emit;

  for (genvar i = 0; i < 16; i++) begin : g_dc_luma
    logic dc_gclk;
    logic dc_load;

    assign dc_load = dc_clear || (lw_valid_q && lw_cat_q == 3'd0 && lw_pos_q[3:0] == 4'(i));

    clock_gate u_cg_dc (.clk(clk), .enable(dc_load | rst), .test_enable(scan_en), .gated_clk(dc_gclk));

    logic [17:0] level;

    always_ff @(posedge dc_gclk) begin
      if (rst || dc_clear) level <= '0;
      else level <= level18;
    end

    assign dc_luma_q[i] = level;
  end

  for (genvar i = 0; i < 16; i++) begin : g_dc_chroma
    logic dc_gclk;
    logic dc_load;

    assign dc_load = dc_clear || (lw_valid_q && lw_cat_q == 3'd3 && {lw_comp_q, lw_pos_q[2:0]} == 4'(i));

    clock_gate u_cg_dc (.clk(clk), .enable(dc_load | rst), .test_enable(scan_en), .gated_clk(dc_gclk));

    logic [17:0] level;

    always_ff @(posedge dc_gclk) begin
      if (rst || dc_clear) level <= '0;
      else level <= level18;
    end

    assign dc_chroma_q[i] = level;
  end

  // BLOCK REGISTER
  // Sixteen words of four levels. A 4x4 block uses the quarter chosen at its start, an 8x8 block all four.
  // A word is written to the coefficient buffer and cleared in the same cycle, and a level never goes to
  // a word that is still waiting for that write.
  logic [15:0] level_q [64];
  logic [15:0] flush_clear;
  logic clear_all;

  assign clear_all = error_exit;

  for (genvar i = 0; i < 64; i++) begin : g_level
    logic level_gclk;
    logic level_load;

    assign level_load = clear_all || flush_clear[i / 4] || (lw_valid_q && !lw_dc && lw_pos_q == 6'(i));

    clock_gate u_cg_level (.clk(clk), .enable(level_load | rst), .test_enable(scan_en), .gated_clk(level_gclk));

    logic [15:0] level;

    always_ff @(posedge level_gclk) begin
      if (rst || clear_all || flush_clear[i / 4]) level <= '0;
      else level <= level16;
    end

    assign level_q[i] = level;
  end

  // FLUSH
  // Pending words are written from the highest index down, so the quarter that the next 4x4 block takes
  // after an 8x8 block is free first.
  logic [3:0][4:0] base_q;
  logic [15:0] pending_set;
  logic [5:0] pending_top;
  logic [3:0] flush_word;
  logic flush_go;
  logic [4:0] block_base;

  // The index goes through its own wire because Icarus takes no select on a function result.
  assign pending_top = highest_bit64({48'd0, pending_q});
  assign flush_word = pending_top[3:0];

  always_comb begin
    case (lw_cat_q)
      3'd4: block_base = {1'b1, lw_comp_q, lw_blk_q[2:0]};
      default: block_base = {1'b0, lw_blk_q};
    endcase
  end

  assign flush_go = pending_q != 16'd0 && !pcm_write;
  assign pending_set = (lw_valid_q && lw_last_q && !lw_dc) ? ((lw_cat_q == 3'd5) ? 16'hffff : (16'hf << {lw_quad_q, 2'd0})) : 16'd0;

  always_comb begin
    flush_clear = '0;
    if (flush_go) flush_clear[flush_word] = 1'b1;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      pending_q <= '0;
      base_q <= '0;
    end else begin
      pending_q <= (pending_q & ~flush_clear) | pending_set;
      if (lw_valid_q && lw_last_q && !lw_dc) begin
        if (lw_cat_q == 3'd5) begin
          for (int s = 0; s < 4; s++) base_q[s] <= {1'b0, lw_blk_q[1:0], 2'(s)};
        end else base_q[lw_quad_q] <= block_base;
      end
    end
  end

  // PCM SAMPLES
  // Samples are read at bit depth, one a cycle, and packed four to a word in output order.
  logic [9:0] pcm_count_q;
  logic [47:0] pcm_pack_q;
  logic [3:0] pcm_depth;
  logic pcm_take;
  logic [15:0] pcm_sample;
  logic [6:0] pcm_addr;
  logic pcm_gclk;
  logic [7:0] pcm_chroma;

  assign pcm_depth = pcm_count_q[8] ? cfg_depth_chroma : cfg_depth_luma;
  assign pcm_take = settled && s_now.phase == PH_PCM && !pcm_complete && sl_open && sd_count >= {2'd0, pcm_depth};
  assign pcm_starved = settled && s_now.phase == PH_PCM && !pcm_complete && sd_count < {2'd0, pcm_depth} && sd_end;
  assign pcm_complete = pcm_count_q[9];
  assign pcm_sd_take = pcm_take ? {2'd0, pcm_depth} : 6'd0;
  assign pcm_sd_align = pcm_begin;
  assign pcm_sample = 16'(sd_bits[31:22] >> (4'd10 - pcm_depth));
  assign pcm_write = pcm_take && pcm_count_q[1:0] == 2'd3;
  assign pcm_chroma = pcm_count_q[7:0];

  always_comb begin
    if (!pcm_count_q[8]) pcm_addr = {1'b0, pcm_count_q[7], pcm_count_q[3], pcm_count_q[6], pcm_count_q[2], pcm_count_q[5:4]};
    else pcm_addr = {1'b1, pcm_chroma[7], pcm_chroma[6:5], pcm_chroma[2], pcm_chroma[4:3]};
  end

  clock_gate u_cg_pcm (.clk(clk), .enable(pcm_take | pcm_begin | rst), .test_enable(scan_en), .gated_clk(pcm_gclk));

  always_ff @(posedge pcm_gclk) begin
    if (rst || pcm_begin) begin
      pcm_count_q <= '0;
      pcm_pack_q <= '0;
    end else begin
      pcm_count_q <= pcm_count_q + 10'd1;
      pcm_pack_q <= {pcm_sample, pcm_pack_q[47:16]};
    end
  end

  // COEFFICIENT BUFFER PORT
  logic cbw_gclk;

  clock_gate u_cg_cbw (.clk(clk), .enable(pcm_write | flush_go | rst), .test_enable(scan_en), .gated_clk(cbw_gclk));

  always_ff @(posedge cbw_gclk) begin
    if (rst) begin
      cbw_addr <= '0;
      cbw_data <= '0;
    end else if (pcm_write) begin
      cbw_addr <= pcm_addr;
      cbw_data <= {pcm_sample, pcm_pack_q};
    end else begin
      cbw_addr <= {base_q[flush_word[3:2]], flush_word[1:0]};
      cbw_data <= {level_q[{flush_word, 2'd3}], level_q[{flush_word, 2'd2}], level_q[{flush_word, 2'd1}], level_q[{flush_word, 2'd0}]};
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      cbw_we <= 1'b0;
      cbw_sel <= 1'b0;
    end else begin
      cbw_we <= pcm_write || flush_go;
      cbw_sel <= wbuf_q;
    end
  end

  // MB HANDOFF
  // The record is offered once the MB's last word is in the buffer. The next MB starts only after the
  // handoff, so the same registers hold the record being built and the record offered.
  logic mb_accept;
  logic offer;

  assign mb_accept = mb_valid && mb_ready;
  assign store_now = accept && s_now.phase == PH_EOS;
  assign offer = mb_done_q && !mb_valid && pending_q == 16'd0 && !lw_valid_q && !store_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      mb_valid <= 1'b0;
      mb_done_q <= 1'b0;
      store_q <= 1'b0;
      busy_q <= '0;
      wbuf_q <= 1'b0;
    end else begin
      store_q <= store_now;
      if (store_now) mb_done_q <= 1'b1;
      else if (offer) mb_done_q <= 1'b0;
      if (conceal_emit || offer) mb_valid <= 1'b1;
      else if (mb_ready) mb_valid <= 1'b0;
      if (mb_accept) wbuf_q <= !wbuf_q;
      for (int i = 0; i < 2; i++) begin
        if (mb_accept && wbuf_q == 1'(i)) busy_q[i] <= 1'b1;
        else if (buf_release && buf_release_sel == 1'(i)) busy_q[i] <= 1'b0;
      end
    end
  end

  assign mb_buf = wbuf_q;

  always_comb begin
    mb_info.mb_x = mb_x_q;
    mb_info.mb_y = mb_y_q;
    mb_info.pic_last = pic_last_q;
    mb_info.kind = kind_q;
    mb_info.t8x8 = t8x8_q;
    mb_info.pred16 = pred16_q;
    mb_info.pred_chroma = pred_chroma_q;
    mb_info.pred4 = mode_q;
    mb_info.avail_left = avail_q[0];
    mb_info.avail_top = avail_q[1];
    mb_info.avail_topleft = avail_q[2];
    mb_info.avail_topright = avail_q[3];
    mb_info.qp_y = qp_y_q;
    mb_info.qp_cb = qp_cb_q;
    mb_info.qp_cr = qp_cr_q;
    mb_info.cbf_luma = cbf_luma_q;
    mb_info.cbf_luma_dc = cbf_dc_q[0];
    mb_info.cbf_cb = cbf_cb_q;
    mb_info.cbf_cr = cbf_cr_q;
    mb_info.cbf_cb_dc = cbf_dc_q[1];
    mb_info.cbf_cr_dc = cbf_dc_q[2];
    mb_info.dc_luma = dc_luma_q;
    mb_info.dc_cb = dc_chroma_q[7:0];
    mb_info.dc_cr = dc_chroma_q[15:8];
  end

  // GROUP HINT
  // The next context group is announced when it becomes known, so the store fills it while the current
  // group decodes.
  logic [2:0] hint_d;
  logic [2:0] hint_q;

  always_comb begin
    hint_d = hint_q;
    case (s_now.phase)
      PH_MBTYPE, PH_T8X8, PH_PREV, PH_REM, PH_CHROMA, PH_CBPL: begin
        if (kind_d == MB_I_16X16) hint_d = GRP_LUMA_DC;
        else if (kind_d == MB_I_NXN && s_now.phase != PH_MBTYPE) hint_d = t8x8_d ? GRP_LUMA_8X8 : GRP_LUMA_4X4;
      end
      PH_CBPC, PH_QPD: begin
        if (kind_d == MB_I_16X16) hint_d = GRP_LUMA_DC;
        else if (cbp_luma_d != 4'd0) hint_d = t8x8_d ? GRP_LUMA_8X8 : GRP_LUMA_4X4;
        else if (s_now.phase == PH_CBPC || chroma_d != 2'd0) hint_d = GRP_CHROMA_DC;
        else hint_d = GRP_MB_LAYER;
      end
      PH_CBF, PH_SIG, PH_LAST, PH_LVL0, PH_LVLN, PH_SUFU, PH_SUFB, PH_SIGN: begin
        case (s_now.cat)
          3'd0: hint_d = (cbp_luma_d != 4'd0) ? GRP_LUMA_AC : (chroma_d != 2'd0) ? GRP_CHROMA_DC : GRP_MB_LAYER;
          3'd3: hint_d = (chroma_d == 2'd2) ? GRP_CHROMA_AC : GRP_MB_LAYER;
          3'd4: hint_d = GRP_MB_LAYER;
          default: hint_d = (chroma_d != 2'd0) ? GRP_CHROMA_DC : GRP_MB_LAYER;
        endcase
      end
      PH_MBEND, PH_EOS, PH_PCMALIGN, PH_PCM, PH_PCMINIT: hint_d = GRP_MB_LAYER;
      default: ;
    endcase
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      hint_q <= GRP_MB_LAYER;
      grp_hint_valid <= 1'b0;
    end else begin
      hint_q <= hint_d;
      grp_hint_valid <= hint_d != hint_q;
    end
  end

  assign grp_hint_id = hint_q;

  // NEIGHBOUR SYNTAX
  neighbor_syntax u_neighbor (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .nb_load(mb_begin),
    .nb_store(store_q),
    .nb_mb_x(store_q ? mb_x_q : x_q),
    .nb_avail_left(avail_d[0]),
    .nb_avail_top(avail_d[1]),
    .nb_info(mb_info),
    .nb_cbp_luma(cbp_luma_q),
    .nb_cbp_chroma(cbp_chroma_q),
    .top_ce(top_ce),
    .top_we(top_we),
    .top_addr(top_addr),
    .top_wdata(top_wdata),
    .top_rdata(top_rdata),
    .left_mbtype_term(left_mbtype_term),
    .top_mbtype_term(top_mbtype_term),
    .left_t8x8_term(left_t8x8_term),
    .top_t8x8_term(top_t8x8_term),
    .left_chroma_term(left_chroma_term),
    .top_chroma_term(top_chroma_term),
    .left_cbp_luma_term(left_cbp_luma_term),
    .top_cbp_luma_term(top_cbp_luma_term),
    .left_cbp_chroma_term(left_cbp_chroma_term),
    .top_cbp_chroma_term(top_cbp_chroma_term),
    .left_cbf_dc(left_cbf_dc),
    .top_cbf_dc(top_cbf_dc),
    .left_cbf_luma(left_cbf_luma),
    .top_cbf_luma(top_cbf_luma),
    .left_cbf_cb(left_cbf_cb),
    .left_cbf_cr(left_cbf_cr),
    .top_cbf_cb(top_cbf_cb),
    .top_cbf_cr(top_cbf_cr),
    .left_mode(left_mode),
    .top_mode(top_mode)
  );

  // STATUS
  assign parser_idle = settled && p_q.phase == PH_IDLE && !mb_valid && !mb_done_q && busy_q == 2'd0 && pending_q == 16'd0 && !lw_valid_q;

endmodule
