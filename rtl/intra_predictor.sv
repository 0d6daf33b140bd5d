// Intra prediction and reconstruction of one macroblock at a time.
module intra_predictor
  import galah_pkg::*;
#(
  parameter int RECON_LANES = 4
) (
  input  logic          clk,
  input  logic          rst,
  input  logic          scan_en,

  // CONFIGURATION
  input  logic [3:0]    cfg_depth_luma,
  input  logic [3:0]    cfg_depth_chroma,

  // RESIDUAL STREAM
  input  logic          res_valid,
  output logic          res_ready,
  input  logic [63:0]   res_data,
  input  logic          res_first,
  input  mb_info_t      res_info,

  // SAMPLE STREAM
  output logic          smp_valid,
  input  logic          smp_ready,
  output logic [63:0]   smp_data,
  output logic          smp_last,

  // STATUS
  output logic          recon_busy,
  output logic          recon_idle,

  // LINE MACROS
  output logic          line_luma_lo_ce,
  output logic          line_luma_lo_we,
  output logic [7:0]    line_luma_lo_addr,
  output logic [127:0]  line_luma_lo_wdata,
  input  logic [127:0]  line_luma_lo_rdata,
  output logic          line_luma_hi_ce,
  output logic          line_luma_hi_we,
  output logic [7:0]    line_luma_hi_addr,
  output logic [127:0]  line_luma_hi_wdata,
  input  logic [127:0]  line_luma_hi_rdata,
  output logic          line_chroma_lo_ce,
  output logic          line_chroma_lo_we,
  output logic [7:0]    line_chroma_lo_addr,
  output logic [127:0]  line_chroma_lo_wdata,
  input  logic [127:0]  line_chroma_lo_rdata,
  output logic          line_chroma_hi_ce,
  output logic          line_chroma_hi_we,
  output logic [7:0]    line_chroma_hi_addr,
  output logic [127:0]  line_chroma_hi_wdata,
  input  logic [127:0]  line_chroma_hi_rdata
);

  localparam int LANES = RECON_LANES;
  localparam int STEPS4 = 16 / LANES;
  localparam int STEP_BITS = $clog2(STEPS4);
  localparam int PASSES = (25 + LANES - 1) / LANES;
  localparam int NEED = (LANES == 8) ? 2 : 1;

  localparam logic [1:0] TAP_E = 2'd0;
  localparam logic [1:0] TAP_A = 2'd1;
  localparam logic [1:0] TAP_F = 2'd2;

  localparam logic [2:0] SEL_EDGE = 3'd0;
  localparam logic [2:0] SEL_DC = 3'd1;
  localparam logic [2:0] SEL_DC16 = 3'd2;
  localparam logic [2:0] SEL_PLANE = 3'd3;
  localparam logic [2:0] SEL_ZERO = 3'd4;

  typedef logic [9:0] sample_t;

  // LANE GEOMETRY
  function automatic logic [1:0] lane_x(input int lane, input logic [2:0] step);
    if (LANES == 2) begin
      return {step[0], 1'(lane % 2)};
    end
    return 2'(lane % 4);
  endfunction

  function automatic logic [1:0] lane_y(input int lane, input logic [2:0] step);
    if (LANES == 2) begin
      return step[2:1];
    end
    if (LANES == 4) begin
      return step[1:0];
    end
    return {step[0], 1'(lane / 4)};
  endfunction

  function automatic logic [LANES-1:0] lane_hits(input logic [2:0] step, input logic [1:0] x, input logic [1:0] y);
    logic [LANES-1:0] hits;
    for (int j = 0; j < LANES; j++) begin
      hits[j] = lane_x(j, step) == x && lane_y(j, step) == y;
    end
    return hits;
  endfunction

  function automatic sample_t pick_lane(input logic [LANES-1:0] hits, input logic [LANES*10-1:0] lanes);
    sample_t value;
    value = '0;
    for (int j = 0; j < LANES; j++) begin
      value = value | ({10{hits[j]}} & lanes[10*j +: 10]);
    end
    return value;
  endfunction

  // EDGE TAP OF A 4x4 OR 8x8 MODE
  // Every directional sample is one edge sample (E), the mean of an edge sample and
  // its successor (A), or the 1-2-1 filter around an edge sample (F). Edge index 8 is
  // the top-left corner, 9 and up run along the top row, 7 and down along the left column.
  function automatic logic [6:0] edge_pick(input logic [3:0] mode, input logic size8,
                                          input logic [2:0] x, input logic [2:0] y);
    logic signed [6:0] xs;
    logic signed [6:0] ys;
    logic signed [6:0] z;
    logic signed [6:0] k;
    logic signed [6:0] pos;
    logic [1:0]        tap;
    xs = signed'({4'b0, x});
    ys = signed'({4'b0, y});
    z = '0;
    k = '0;
    pos = '0;
    tap = TAP_F;
    case (mode)
      4'd0: begin
        pos = xs + 7'sd1;
        tap = TAP_E;
      end
      4'd1: begin
        pos = -(ys + 7'sd1);
        tap = TAP_E;
      end
      4'd3: begin
        pos = xs + ys + 7'sd2;
      end
      4'd4: begin
        pos = xs - ys;
      end
      4'd5: begin
        z = (xs <<< 1) - ys;
        if (z >= 7'sd0) begin
          pos = xs - (ys >>> 1);
          tap = z[0] ? TAP_F : TAP_A;
        end else if (z == -7'sd1) begin
          pos = 7'sd0;
        end else begin
          pos = z + 7'sd1;
        end
      end
      4'd6: begin
        z = (ys <<< 1) - xs;
        k = ys - (xs >>> 1);
        if (z >= 7'sd0) begin
          pos = z[0] ? -k : -k - 7'sd1;
          tap = z[0] ? TAP_F : TAP_A;
        end else if (z == -7'sd1) begin
          pos = 7'sd0;
        end else begin
          pos = -z - 7'sd1;
        end
      end
      4'd7: begin
        pos = xs + (ys >>> 1) + (y[0] ? 7'sd2 : 7'sd1);
        tap = y[0] ? TAP_F : TAP_A;
      end
      4'd8: begin
        z = xs + (ys <<< 1);
        k = ys + (xs >>> 1);
        if (z > (size8 ? 7'sd13 : 7'sd5)) begin
          pos = size8 ? -7'sd8 : -7'sd4;
          tap = TAP_E;
        end else begin
          pos = -k - 7'sd2;
          tap = z[0] ? TAP_F : TAP_A;
        end
      end
      default: begin
        pos = 7'sd0;
      end
    endcase
    pos = pos + 7'sd8;
    return {tap, pos[4:0]};
  endfunction

  // MB RECORD
  logic              mb_open;         // record loaded and steps still to issue
  logic [6:0]        words_left;      // residual words of the record still to accept
  logic              res_hold;
  logic              res_accept;
  logic              info_load;
  logic              info_clk;
  logic              mb_issued;       // last step of the macroblock issued this cycle

  logic [7:0]        info_x;
  logic              info_pic_last;
  logic [1:0]        info_kind;
  logic              info_t8x8;
  logic [1:0]        info_pred16;
  logic [1:0]        info_pred_chroma;
  logic [15:0][3:0]  info_pred4;
  logic              info_left;
  logic              info_top;
  logic              info_topleft;
  logic              info_topright;

  // One record is held, so the next macroblock's first word waits until the last
  // step of this one has issued.
  assign info_load = res_accept && res_first;
  assign res_hold = mb_open && words_left == 7'd0;

  clock_gate u_cg_info (
    .clk         (clk),
    .enable      (info_load),
    .test_enable (scan_en),
    .gated_clk   (info_clk)
  );

  always_ff @(posedge info_clk) begin
    info_x <= res_info.mb_x;
    info_pic_last <= res_info.pic_last;
    info_kind <= res_info.kind;
    info_t8x8 <= res_info.t8x8;
    info_pred16 <= res_info.pred16;
    info_pred_chroma <= res_info.pred_chroma;
    info_pred4 <= res_info.pred4;
    info_left <= res_info.avail_left;
    info_top <= res_info.avail_top;
    info_topleft <= res_info.avail_topleft;
    info_topright <= res_info.avail_topright;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      mb_open <= 1'b0;
      words_left <= 7'd0;
    end else begin
      if (info_load) begin
        mb_open <= 1'b1;
      end else if (mb_issued) begin
        mb_open <= 1'b0;
      end
      if (info_load) begin
        words_left <= 7'd127;
      end else if (res_accept && words_left != 7'd0) begin
        words_left <= words_left - 7'd1;
      end
    end
  end

  // MB START
  logic              mb_started;      // line read requested for the open record
  logic              read_req;
  logic              tops_ready;      // this macroblock's top samples are in the arrays
  logic              luma_top_valid;
  logic              luma_topright_valid;
  logic              chroma_top_valid;
  logic [159:0]      luma_top;
  logic [79:0]       luma_topright;
  logic [159:0]      chroma_top;
  logic [9:0]        topleft_luma;
  logic [9:0]        topleft_cb;
  logic [9:0]        topleft_cr;

  assign read_req = mb_open && !mb_started;

  always_ff @(posedge clk) begin
    if (rst) begin
      mb_started <= 1'b0;
      tops_ready <= 1'b0;
    end else begin
      if (read_req) begin
        mb_started <= 1'b1;
      end else if (mb_issued) begin
        mb_started <= 1'b0;
      end
      if (luma_topright_valid) begin
        tops_ready <= 1'b1;
      end else if (mb_issued) begin
        tops_ready <= 1'b0;
      end
    end
  end

  // ADD STAGE REGISTERS
  logic                  p_valid;
  logic [1:0]            p_comp;
  logic                  p_full;        // every block updates the neighbours (I_NxN luma)
  logic [1:0]            p_bx;
  logic [1:0]            p_by;
  logic [2:0]            p_step;
  logic                  p_luma_end;
  logic                  p_mb_end;
  logic                  p_last;
  logic [LANES*10-1:0]   p_pred;
  logic [LANES*10-1:0]   recon;

  // NEIGHBOUR ARRAYS
  sample_t top_row [24];              // above row, above-right row, then bottom rows of done blocks
  sample_t left_col [16];
  sample_t corner [16];               // top-left sample of luma 4x4 block 4*by + bx
  sample_t chroma_row [2][8];
  sample_t chroma_col [2][16];
  sample_t chroma_corner [2];

  logic luma_step;
  logic luma_row_write;
  logic luma_col_write;

  // Outside I_NxN only the bottom row and right column are written back, so every
  // block of the macroblock still predicts from the macroblock's own top and left edges.
  assign luma_step = p_valid && p_comp == 2'd0;
  assign luma_row_write = luma_step && (p_full || p_by == 2'd3);
  assign luma_col_write = luma_step && (p_full || p_bx == 2'd3);

  for (genvar i = 0; i < 24; i++) begin : g_top_row
    logic    gclk;
    logic    load;
    sample_t next;
    sample_t value;

    if (i < 16) begin : g_above
      logic [LANES-1:0] hits;

      assign hits = lane_hits(p_step, 2'(i % 4), 2'd3) & {LANES{luma_row_write && p_bx == 2'(i / 4)}};
      assign load = luma_top_valid || hits != '0;
      assign next = luma_top_valid ? luma_top[10*i +: 10] : pick_lane(hits, recon);
    end else begin : g_right
      assign load = luma_topright_valid;
      assign next = luma_topright[10*(i-16) +: 10];
    end

    clock_gate u_cg (
      .clk         (clk),
      .enable      (load),
      .test_enable (scan_en),
      .gated_clk   (gclk)
    );

    always_ff @(posedge gclk) begin
      value <= next;
    end

    assign top_row[i] = value;
  end

  for (genvar i = 0; i < 16; i++) begin : g_left_col
    logic             gclk;
    logic [LANES-1:0] hits;
    sample_t          value;

    assign hits = lane_hits(p_step, 2'd3, 2'(i % 4)) & {LANES{luma_col_write && p_by == 2'(i / 4)}};

    clock_gate u_cg (
      .clk         (clk),
      .enable      (hits != '0),
      .test_enable (scan_en),
      .gated_clk   (gclk)
    );

    always_ff @(posedge gclk) begin
      value <= pick_lane(hits, recon);
    end

    assign left_col[i] = value;
  end

  for (genvar i = 0; i < 16; i++) begin : g_corner
    localparam int BX = i % 4;
    localparam int BY = i / 4;

    logic    gclk;
    logic    load;
    sample_t next;
    sample_t value;

    if (BX == 0 && BY == 0) begin : g_outer
      assign load = luma_top_valid;
      assign next = topleft_luma;
    end else if (BY == 0) begin : g_above
      assign load = luma_top_valid;
      assign next = luma_top[10*(4*BX-1) +: 10];
    end else if (BX == 0) begin : g_left
      assign load = luma_top_valid;
      assign next = left_col[4*BY-1];
    end else begin : g_inner
      logic [LANES-1:0] hits;

      assign hits = lane_hits(p_step, 2'd3, 2'd3)
                  & {LANES{luma_step && p_full && p_bx == 2'(BX-1) && p_by == 2'(BY-1)}};
      assign load = hits != '0;
      assign next = pick_lane(hits, recon);
    end

    clock_gate u_cg (
      .clk         (clk),
      .enable      (load),
      .test_enable (scan_en),
      .gated_clk   (gclk)
    );

    always_ff @(posedge gclk) begin
      value <= next;
    end

    assign corner[i] = value;
  end

  for (genvar c = 0; c < 2; c++) begin : g_chroma
    logic chroma_step;
    logic corner_clk;
    sample_t corner_value;

    assign chroma_step = p_valid && p_comp == 2'(c + 1);

    for (genvar i = 0; i < 8; i++) begin : g_row
      logic             gclk;
      logic [LANES-1:0] hits;
      sample_t          value;

      assign hits = lane_hits(p_step, 2'(i % 4), 2'd3) & {LANES{chroma_step && p_by == 2'd3 && p_bx == 2'(i / 4)}};

      clock_gate u_cg (
        .clk         (clk),
        .enable      (chroma_top_valid || hits != '0),
        .test_enable (scan_en),
        .gated_clk   (gclk)
      );

      always_ff @(posedge gclk) begin
        value <= chroma_top_valid ? chroma_top[10*(8*c+i) +: 10] : pick_lane(hits, recon);
      end

      assign chroma_row[c][i] = value;
    end

    for (genvar i = 0; i < 16; i++) begin : g_col
      logic             gclk;
      logic [LANES-1:0] hits;
      sample_t          value;

      assign hits = lane_hits(p_step, 2'd3, 2'(i % 4)) & {LANES{chroma_step && p_bx == 2'd1 && p_by == 2'(i / 4)}};

      clock_gate u_cg (
        .clk         (clk),
        .enable      (hits != '0),
        .test_enable (scan_en),
        .gated_clk   (gclk)
      );

      always_ff @(posedge gclk) begin
        value <= pick_lane(hits, recon);
      end

      assign chroma_col[c][i] = value;
    end

    clock_gate u_cg_corner (
      .clk         (clk),
      .enable      (chroma_top_valid),
      .test_enable (scan_en),
      .gated_clk   (corner_clk)
    );

    always_ff @(posedge corner_clk) begin
      corner_value <= (c == 0) ? topleft_cb : topleft_cr;
    end

    assign chroma_corner[c] = corner_value;
  end

  // ISSUE STATE
  logic [1:0]  g_comp;          // component of the next block to gather
  logic [3:0]  g_blk;           // its luma4x4BlkIdx, or chroma block index
  logic        g_more;          // blocks left to gather in this macroblock
  logic        g_fire;
  logic        f_fire;
  logic        p_fire;

  logic        cur_valid;
  logic        cur_filter;      // reference filter passes still to run
  logic [3:0]  cur_pass;
  logic [4:0]  cur_step;
  logic        cur_last_step;
  logic [2:0]  s4;              // step inside the 4x4 block
  logic [1:0]  sb;              // 4x4 block inside the 8x8 block

  logic [1:0]  cur_comp;
  logic        cur_size8;
  logic        cur_full;
  logic [1:0]  cur_bx;
  logic [1:0]  cur_by;
  logic [2:0]  cur_sel;
  logic [3:0]  cur_mode;
  logic        cur_use_top;
  logic        cur_use_left;
  logic        cur_corner_av;
  logic        cur_luma_end;
  logic        cur_mb_end;
  logic signed [13:0] cur_b;    // plane slopes of the block's component
  logic signed [13:0] cur_c;

  assign s4 = 3'(cur_step[STEP_BITS-1:0]);
  assign sb = cur_step[STEP_BITS +: 2];
  assign cur_last_step = cur_step == (cur_size8 ? 5'(4*STEPS4 - 1) : 5'(STEPS4 - 1));

  // PLANE AND LARGE DC ENGINE
  // The plane slopes H and V are weighted sums with weights 1..8, formed from running
  // sums over eight cycles from the far end: S += d, T += S leaves T = sum (k+1) d_k.
  typedef enum logic [1:0] {
    ENGINE_IDLE,
    ENGINE_SUM,
    ENGINE_SLOPE,
    ENGINE_ORIGIN
  } engine_state_t;

  engine_state_t engine_state;
  logic [1:0]    engine_comp;
  logic [2:0]    engine_k;
  logic          luma_ready;
  logic          cb_ready;
  logic          cr_ready;
  logic          need_luma;
  logic          need_chroma;
  logic          set_a_free;
  logic          engine_luma;
  logic          engine_set_b;

  logic signed [14:0] acc_sh;
  logic signed [16:0] acc_th;
  logic signed [14:0] acc_sv;
  logic signed [16:0] acc_tv;
  logic [13:0]        acc_st;
  logic [13:0]        acc_sl;
  logic               acc_clk;

  logic signed [13:0] set_a_b;
  logic signed [13:0] set_a_c;
  logic signed [18:0] set_a_origin;
  logic signed [13:0] set_b_b;
  logic signed [13:0] set_b_c;
  logic signed [18:0] set_b_origin;
  sample_t            dc16;

  assign need_luma = (info_kind == MB_I_16X16 && info_pred16[1]) || info_kind == MB_CONCEALED;
  assign need_chroma = (info_kind == MB_I_NXN || info_kind == MB_I_16X16) && info_pred_chroma == 2'd3;
  assign set_a_free = g_comp != 2'd0 && !(cur_valid && cur_comp == 2'd0);
  assign engine_luma = engine_comp == 2'd0;
  assign engine_set_b = engine_comp == 2'd1;

  always_ff @(posedge clk) begin
    if (rst) begin
      engine_state <= ENGINE_IDLE;
      engine_comp <= 2'd0;
      engine_k <= 3'd0;
      luma_ready <= 1'b0;
      cb_ready <= 1'b0;
      cr_ready <= 1'b0;
    end else begin
      if (read_req) begin
        luma_ready <= !need_luma;
        cb_ready <= !need_chroma;
        cr_ready <= !need_chroma;
      end
      case (engine_state)
        ENGINE_IDLE: begin
          engine_k <= 3'd7;
          if (tops_ready && !luma_ready) begin
            engine_state <= ENGINE_SUM;
            engine_comp <= 2'd0;
          end else if (tops_ready && !cb_ready) begin
            engine_state <= ENGINE_SUM;
            engine_comp <= 2'd1;
          end else if (tops_ready && !cr_ready && set_a_free) begin
            engine_state <= ENGINE_SUM;
            engine_comp <= 2'd2;
          end
        end
        ENGINE_SUM: begin
          engine_k <= engine_k - 3'd1;
          if (engine_k == 3'd0) begin
            engine_state <= ENGINE_SLOPE;
          end
        end
        ENGINE_SLOPE: begin
          engine_state <= ENGINE_ORIGIN;
        end
        default: begin
          engine_state <= ENGINE_IDLE;
          if (engine_comp == 2'd0) begin
            luma_ready <= 1'b1;
          end
          if (engine_comp == 2'd1) begin
            cb_ready <= 1'b1;
          end
          if (engine_comp == 2'd2) begin
            cr_ready <= 1'b1;
          end
        end
      endcase
    end
  end

  // engine operands
  sample_t engine_top_far;
  sample_t engine_top_near;
  sample_t engine_top_mid;
  sample_t engine_left_far;
  sample_t engine_left_near;
  sample_t engine_left_mid;
  sample_t engine_corner;
  logic    chroma_index;

  assign chroma_index = engine_comp[1];

  always_comb begin
    engine_corner = engine_luma ? corner[0] : chroma_corner[chroma_index];
    if (engine_luma) begin
      engine_top_far = top_row[8 + 32'(engine_k)];
      engine_top_near = (engine_k == 3'd7) ? engine_corner : top_row[{2'b0, 3'(3'd6 - engine_k)}];
      engine_top_mid = top_row[{2'b0, 3'(3'd7 - engine_k)}];
      engine_left_far = left_col[8 + 32'(engine_k)];
      engine_left_mid = left_col[{1'b0, 3'(3'd7 - engine_k)}];
    end else begin
      engine_top_far = chroma_row[chroma_index][4 + 32'(engine_k[1:0])];
      engine_top_near = (engine_k[1:0] == 2'd3) ? engine_corner : chroma_row[chroma_index][{1'b0, 2'(2'd2 - engine_k[1:0])}];
      engine_top_mid = '0;
      engine_left_far = chroma_col[chroma_index][8 + 32'(engine_k)];
      engine_left_mid = '0;
    end
    engine_left_near = (engine_k == 3'd7) ? engine_corner
                     : (engine_luma ? left_col[{1'b0, 3'(3'd6 - engine_k)}] : chroma_col[chroma_index][{1'b0, 3'(3'd6 - engine_k)}]);
  end

  // running sums
  logic               engine_first;
  logic signed [10:0] diff_h;
  logic signed [10:0] diff_v;
  logic signed [14:0] next_sh;
  logic signed [14:0] next_sv;

  assign engine_first = engine_k == 3'd7;
  assign diff_h = (!engine_luma && engine_k[2]) ? 11'sd0
                : signed'({1'b0, engine_top_far}) - signed'({1'b0, engine_top_near});
  assign diff_v = signed'({1'b0, engine_left_far}) - signed'({1'b0, engine_left_near});
  assign next_sh = (engine_first ? 15'sd0 : acc_sh) + 15'(diff_h);
  assign next_sv = (engine_first ? 15'sd0 : acc_sv) + 15'(diff_v);

  clock_gate u_cg_acc (
    .clk         (clk),
    .enable      (engine_state == ENGINE_SUM),
    .test_enable (scan_en),
    .gated_clk   (acc_clk)
  );

  always_ff @(posedge acc_clk) begin
    acc_sh <= next_sh;
    acc_sv <= next_sv;
    acc_th <= (engine_first ? 17'sd0 : acc_th) + 17'(next_sh);
    acc_tv <= (engine_first ? 17'sd0 : acc_tv) + 17'(next_sv);
    acc_st <= (engine_first ? 14'd0 : acc_st) + 14'(engine_top_far) + 14'(engine_top_mid);
    acc_sl <= (engine_first ? 14'd0 : acc_sl) + 14'(engine_left_far) + 14'(engine_left_mid);
  end

  // slopes
  logic signed [22:0] scaled_h;
  logic signed [22:0] scaled_v;
  logic signed [13:0] slope_b;
  logic signed [13:0] slope_c;
  logic               slope_a_clk;
  logic               slope_b_clk;

  assign scaled_h = engine_luma ? (23'(acc_th) <<< 2) + 23'(acc_th)
                                : (23'(acc_th) <<< 5) + (23'(acc_th) <<< 1);
  assign scaled_v = (23'(acc_tv) <<< 2) + 23'(acc_tv);
  assign slope_b = 14'((scaled_h + 23'sd32) >>> 6);
  assign slope_c = 14'((scaled_v + 23'sd32) >>> 6);

  clock_gate u_cg_slope_a (
    .clk         (clk),
    .enable      (engine_state == ENGINE_SLOPE && !engine_set_b),
    .test_enable (scan_en),
    .gated_clk   (slope_a_clk)
  );

  always_ff @(posedge slope_a_clk) begin
    set_a_b <= slope_b;
    set_a_c <= slope_c;
  end

  clock_gate u_cg_slope_b (
    .clk         (clk),
    .enable      (engine_state == ENGINE_SLOPE && engine_set_b),
    .test_enable (scan_en),
    .gated_clk   (slope_b_clk)
  );

  always_ff @(posedge slope_b_clk) begin
    set_b_b <= slope_b;
    set_b_c <= slope_c;
  end

  // origin
  logic signed [13:0] origin_b;
  logic signed [13:0] origin_c;
  logic [10:0]        corner_pair;
  logic signed [18:0] origin;
  logic               origin_a_clk;
  logic               origin_b_clk;

  assign origin_b = engine_set_b ? set_b_b : set_a_b;
  assign origin_c = engine_set_b ? set_b_c : set_a_c;
  assign corner_pair = engine_luma ? 11'(left_col[15]) + 11'(top_row[15])
                                   : 11'(chroma_col[chroma_index][15]) + 11'(chroma_row[chroma_index][7]);
  assign origin = signed'({4'b0, corner_pair, 4'b0}) + 19'sd16
                - (engine_luma ? (19'(origin_b) <<< 3) - 19'(origin_b) : (19'(origin_b) <<< 1) + 19'(origin_b))
                - ((19'(origin_c) <<< 3) - 19'(origin_c));

  clock_gate u_cg_origin_a (
    .clk         (clk),
    .enable      (engine_state == ENGINE_ORIGIN && !engine_set_b),
    .test_enable (scan_en),
    .gated_clk   (origin_a_clk)
  );

  always_ff @(posedge origin_a_clk) begin
    set_a_origin <= origin;
  end

  clock_gate u_cg_origin_b (
    .clk         (clk),
    .enable      (engine_state == ENGINE_ORIGIN && engine_set_b),
    .test_enable (scan_en),
    .gated_clk   (origin_b_clk)
  );

  always_ff @(posedge origin_b_clk) begin
    set_b_origin <= origin;
  end

  // 16x16 DC
  logic [14:0] dc16_sum;
  sample_t     dc16_next;
  logic        dc16_clk;

  assign dc16_sum = 15'(acc_st) + 15'(acc_sl);

  always_comb begin
    if (info_top && info_left) begin
      dc16_next = 10'((dc16_sum + 15'd16) >> 5);
    end else if (info_left) begin
      dc16_next = 10'((acc_sl + 14'd8) >> 4);
    end else if (info_top) begin
      dc16_next = 10'((acc_st + 14'd8) >> 4);
    end else begin
      dc16_next = 10'd1 << (cfg_depth_luma - 4'd1);
    end
  end

  clock_gate u_cg_dc16 (
    .clk         (clk),
    .enable      (engine_state == ENGINE_SLOPE && engine_luma),
    .test_enable (scan_en),
    .gated_clk   (dc16_clk)
  );

  always_ff @(posedge dc16_clk) begin
    dc16 <= dc16_next;
  end

  // GATHER
  logic        g_luma;
  logic        g_nxn;
  logic        g_size8;
  logic        g_dep;           // waits for the previous block's last row
  logic        g_params;
  logic        g_slot;
  logic [1:0]  g_bx;
  logic [1:0]  g_by;
  logic        g_c;             // chroma component: 0 Cb, 1 Cr
  logic        g_top_av;
  logic        g_left_av;
  logic        g_corner_av;
  logic        g_topright_av;
  logic        g_use_top;
  logic        g_use_left;
  logic [2:0]  g_sel;
  logic [3:0]  g_mode;
  logic        g_last_luma;
  sample_t     gather [25];
  logic signed [13:0] g_b;
  logic signed [13:0] g_c_slope;
  logic signed [18:0] g_base;

  assign g_luma = g_comp == 2'd0;
  assign g_nxn = info_kind == MB_I_NXN;
  assign g_size8 = g_luma && g_nxn && info_t8x8;
  assign g_bx = g_luma ? {g_blk[2], g_blk[0]} : {1'b0, g_blk[0]};
  assign g_by = g_luma ? {g_blk[3], g_blk[1]} : g_blk[2:1];
  assign g_c = g_comp[1];
  assign g_last_luma = g_blk == (g_size8 ? 4'd12 : 4'd15);

  // 4x4 blocks 4, 8 and 12 take nothing from the block just before them
  assign g_dep = g_luma && g_nxn && (g_size8 ? g_blk != 4'd0 : g_blk[1:0] != 2'd0);
  assign g_params = g_luma ? luma_ready : (g_c ? cr_ready : cb_ready);
  assign g_slot = g_dep ? (!cur_valid && !p_valid) : (!cur_valid || (p_fire && cur_last_step));
  assign g_fire = g_more && tops_ready && g_params && g_slot;

  // availability
  always_comb begin
    if (g_luma) begin
      g_top_av = g_by != 2'd0 || info_top;
      g_left_av = g_bx != 2'd0 || info_left;
    end else begin
      g_top_av = info_top;
      g_left_av = info_left;
    end
    if (g_bx == 2'd0 && g_by == 2'd0) begin
      g_corner_av = info_topleft;
    end else if (g_bx == 2'd0) begin
      g_corner_av = info_left;
    end else if (g_by == 2'd0) begin
      g_corner_av = info_top;
    end else begin
      g_corner_av = 1'b1;
    end
    if (g_size8) begin
      case (g_blk[3:2])
        2'd0:    g_topright_av = info_top;
        2'd1:    g_topright_av = info_topright;
        2'd2:    g_topright_av = 1'b1;
        default: g_topright_av = 1'b0;
      endcase
    end else begin
      case (g_blk)
        4'd0, 4'd1, 4'd4:                g_topright_av = info_top;
        4'd5:                            g_topright_av = info_topright;
        4'd3, 4'd7, 4'd11, 4'd13, 4'd15: g_topright_av = 1'b0;
        default:                         g_topright_av = 1'b1;
      endcase
    end
  end

  // DC neighbours; chroma blocks off the corner prefer their own edge
  always_comb begin
    if (g_luma || (g_bx[0] == (g_by != 2'd0))) begin
      g_use_top = g_top_av;
      g_use_left = g_left_av;
    end else if (g_bx[0]) begin
      g_use_top = info_top;
      g_use_left = !info_top && info_left;
    end else begin
      g_use_top = !info_left && info_top;
      g_use_left = info_left;
    end
  end

  // prediction kind
  always_comb begin
    g_sel = SEL_EDGE;
    g_mode = 4'd0;
    if (info_kind == MB_I_PCM) begin
      g_sel = SEL_ZERO;
    end else if (g_luma) begin
      if (info_kind == MB_I_NXN) begin
        g_mode = info_pred4[g_blk];
        g_sel = (g_mode == 4'd2) ? SEL_DC : SEL_EDGE;
      end else if (info_kind == MB_CONCEALED) begin
        g_sel = SEL_DC16;
      end else begin
        case (info_pred16)
          2'd0:    g_mode = 4'd0;
          2'd1:    g_mode = 4'd1;
          2'd2:    g_sel = SEL_DC16;
          default: g_sel = SEL_PLANE;
        endcase
      end
    end else if (info_kind == MB_CONCEALED) begin
      g_sel = SEL_DC;
    end else begin
      case (info_pred_chroma)
        2'd0:    g_sel = SEL_DC;
        2'd1:    g_mode = 4'd1;
        2'd2:    g_mode = 4'd0;
        default: g_sel = SEL_PLANE;
      endcase
    end
  end

  // edge samples
  always_comb begin
    for (int i = 0; i < 4; i++) begin
      gather[9+i] = g_luma ? top_row[4*g_bx + i] : chroma_row[g_c][4*g_bx[0] + i];
      gather[13+i] = (g_size8 || g_topright_av) ? top_row[4*g_bx + 4 + i] : top_row[4*g_bx + 3];
      gather[7-i] = g_luma ? left_col[4*g_by + i] : chroma_col[g_c][4*g_by + i];
    end
    if (g_size8) begin
      gather[17] = g_topright_av ? top_row[8*g_bx[1] + 8] : top_row[8*g_bx[1] + 7];
      gather[3] = left_col[8*g_by[1] + 4];
    end else begin
      gather[17] = g_topright_av ? top_row[4*g_bx + 7] : top_row[4*g_bx + 3];
      gather[3] = left_col[4*g_by + 3];
    end
    for (int i = 1; i < 8; i++) begin
      gather[17+i] = g_topright_av ? top_row[8*g_bx[1] + 8 + i] : top_row[8*g_bx[1] + 7];
    end
    for (int i = 5; i < 8; i++) begin
      gather[7-i] = left_col[8*g_by[1] + i];
    end
    gather[8] = corner[4*g_by + g_bx];
  end

  // plane value at the block's first sample
  assign g_b = (g_comp == 2'd1) ? set_b_b : set_a_b;
  assign g_c_slope = (g_comp == 2'd1) ? set_b_c : set_a_c;
  assign g_base = ((g_comp == 2'd1) ? set_b_origin : set_a_origin)
                + (g_bx[0] ? 19'(g_b) <<< 2 : 19'sd0)
                + (g_bx[1] ? 19'(g_b) <<< 3 : 19'sd0)
                + (g_by[0] ? 19'(g_c_slope) <<< 2 : 19'sd0)
                + (g_by[1] ? 19'(g_c_slope) <<< 3 : 19'sd0);

  // block registers
  logic cur_clk;

  clock_gate u_cg_cur (
    .clk         (clk),
    .enable      (g_fire),
    .test_enable (scan_en),
    .gated_clk   (cur_clk)
  );

  always_ff @(posedge cur_clk) begin
    cur_comp <= g_comp;
    cur_size8 <= g_size8;
    cur_full <= g_luma && g_nxn;
    cur_bx <= g_bx;
    cur_by <= g_by;
    cur_sel <= g_sel;
    cur_mode <= g_mode;
    cur_use_top <= g_use_top;
    cur_use_left <= g_use_left;
    cur_corner_av <= g_corner_av;
    cur_luma_end <= g_luma && g_last_luma;
    cur_mb_end <= g_comp == 2'd2 && g_blk == 4'd7;
    cur_b <= g_b;
    cur_c <= g_c_slope;
  end

  // block sequence
  always_ff @(posedge clk) begin
    if (rst) begin
      g_comp <= 2'd0;
      g_blk <= 4'd0;
      g_more <= 1'b0;
    end else if (read_req) begin
      g_comp <= 2'd0;
      g_blk <= 4'd0;
      g_more <= 1'b1;
    end else if (g_fire) begin
      if (g_luma) begin
        if (g_last_luma) begin
          g_comp <= 2'd1;
          g_blk <= 4'd0;
        end else begin
          g_blk <= g_blk + (g_size8 ? 4'd4 : 4'd1);
        end
      end else if (g_blk == 4'd7) begin
        g_blk <= 4'd0;
        if (g_comp == 2'd2) begin
          g_more <= 1'b0;
        end else begin
          g_comp <= 2'd2;
        end
      end else begin
        g_blk <= g_blk + 4'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      cur_valid <= 1'b0;
      cur_filter <= 1'b0;
      cur_pass <= 4'd0;
      cur_step <= 5'd0;
    end else begin
      if (g_fire) begin
        cur_valid <= 1'b1;
        cur_filter <= g_size8;
        cur_pass <= 4'd0;
        cur_step <= 5'd0;
      end else if (f_fire) begin
        cur_pass <= cur_pass + 4'd1;
        if (cur_pass == 4'(PASSES - 1)) begin
          cur_filter <= 1'b0;
        end
      end else if (p_fire) begin
        cur_step <= cur_step + 5'd1;
        if (cur_last_step) begin
          cur_valid <= 1'b0;
        end
      end
    end
  end

  // EDGE REGISTERS AND REFERENCE FILTER
  sample_t edge_value [25];
  sample_t edge_pad [30];       // edge with its end samples repeated
  sample_t tap_out [LANES];
  sample_t w1_last;
  sample_t saved;               // original sample left of this pass, already overwritten
  logic    saved_clk;

  assign edge_pad[0] = edge_value[0];
  for (genvar i = 0; i < 29; i++) begin : g_edge_pad
    assign edge_pad[i+1] = edge_value[(i < 25) ? i : 24];
  end

  for (genvar i = 0; i < 25; i++) begin : g_edge
    logic    gclk;
    sample_t value;

    clock_gate u_cg (
      .clk         (clk),
      .enable      (g_fire || (f_fire && cur_pass == 4'(i / LANES))),
      .test_enable (scan_en),
      .gated_clk   (gclk)
    );

    always_ff @(posedge gclk) begin
      value <= g_fire ? gather[i] : tap_out[i % LANES];
    end

    assign edge_value[i] = value;
  end

  clock_gate u_cg_saved (
    .clk         (clk),
    .enable      (f_fire),
    .test_enable (scan_en),
    .gated_clk   (saved_clk)
  );

  always_ff @(posedge saved_clk) begin
    saved <= w1_last;
  end

  // DC OF THE BLOCK
  logic [12:0] sum_top;
  logic [12:0] sum_left;
  logic [13:0] dc_sum;
  sample_t     dc_block;
  logic [3:0]  cur_depth;
  sample_t     cur_max;

  assign cur_depth = (cur_comp == 2'd0) ? cfg_depth_luma : cfg_depth_chroma;
  assign cur_max = 10'((11'd1 << cur_depth) - 11'd1);

  always_comb begin
    sum_top = 13'(edge_value[9]) + 13'(edge_value[10]) + 13'(edge_value[11]) + 13'(edge_value[12]);
    sum_left = 13'(edge_value[7]) + 13'(edge_value[6]) + 13'(edge_value[5]) + 13'(edge_value[4]);
    if (cur_size8) begin
      sum_top = sum_top + 13'(edge_value[13]) + 13'(edge_value[14]) + 13'(edge_value[15]) + 13'(edge_value[16]);
      sum_left = sum_left + 13'(edge_value[3]) + 13'(edge_value[2]) + 13'(edge_value[1]) + 13'(edge_value[0]);
    end
    dc_sum = (cur_use_top ? 14'(sum_top) : 14'd0) + (cur_use_left ? 14'(sum_left) : 14'd0);
    case ({cur_size8, cur_use_top && cur_use_left})
      2'b00:   dc_block = 10'((dc_sum + 14'd2) >> 2);
      2'b01:   dc_block = 10'((dc_sum + 14'd4) >> 3);
      2'b10:   dc_block = 10'((dc_sum + 14'd4) >> 3);
      default: dc_block = 10'((dc_sum + 14'd8) >> 4);
    endcase
    if (!cur_use_top && !cur_use_left) begin
      dc_block = 10'd1 << (cur_depth - 4'd1);
    end
  end

  // PLANE ROWS
  logic signed [18:0] plane_row;  // plane value at the row's first sample, plus rounding
  logic signed [18:0] row_advance;
  logic               row_clk;

  clock_gate u_cg_row (
    .clk         (clk),
    .enable      (g_fire || p_fire),
    .test_enable (scan_en),
    .gated_clk   (row_clk)
  );

  // A gather on the previous block's last step wins, so the next step starts from the new base.
  always_ff @(posedge row_clk) begin
    plane_row <= g_fire ? g_base : plane_row + row_advance;
  end

  if (LANES == 8) begin : g_advance_two
    assign row_advance = 19'(cur_c) <<< 1;
  end else if (LANES == 4) begin : g_advance_one
    assign row_advance = 19'(cur_c);
  end else begin : g_advance_half
    assign row_advance = s4[0] ? 19'(cur_c) : 19'sd0;
  end

  // NEXT STEP
  logic [4:0]  next_step;
  logic [2:0]  next_s4;
  logic [1:0]  next_sb;
  logic [3:0]  next_mode;
  logic        next_size8;
  logic        next_filter;
  int          next_pass;
  logic        pick_clk;

  assign next_step = (g_fire || f_fire) ? 5'd0 : cur_step + 5'd1;
  assign next_s4 = 3'(next_step[STEP_BITS-1:0]);
  assign next_sb = next_step[STEP_BITS +: 2];
  assign next_mode = g_fire ? g_mode : cur_mode;
  assign next_size8 = g_fire ? g_size8 : cur_size8;
  assign next_filter = g_fire ? g_size8 : (f_fire && cur_pass != 4'(PASSES - 1));
  assign next_pass = g_fire ? 0 : 32'(cur_pass) + 1;

  clock_gate u_cg_pick (
    .clk         (clk),
    .enable      (g_fire || f_fire || (p_fire && !cur_last_step)),
    .test_enable (scan_en),
    .gated_clk   (pick_clk)
  );

  // LANES
  logic [LANES*10-1:0] pred;

  for (genvar j = 0; j < LANES; j++) begin : g_lane
    logic [1:0]         x;
    logic [6:0]         pick;          // window index and tap of this step
    logic [6:0]         pick_next;
    logic [2:0]         next_x;
    logic [2:0]         next_y;
    logic [4:0]         index;
    sample_t            w0;
    sample_t            w1;
    sample_t            w2;
    logic [1:0]         tap;
    logic [11:0]        tap_sum;
    logic signed [18:0] plane_value;
    logic signed [13:0] plane_shifted;
    sample_t            plane_sample;

    assign x = lane_x(j, s4);

    // The window index and tap are worked out a step ahead to keep the mode decode
    // out of the window, adder and edge register path.
    assign next_x = {next_size8 && next_sb[0], lane_x(j, next_s4)};
    assign next_y = {next_size8 && next_sb[1], lane_y(j, next_s4)};

    always_comb begin
      if (next_filter) begin
        pick_next = {TAP_F, (LANES * next_pass + j > 24) ? 5'd24 : 5'(LANES * next_pass + j)};
      end else begin
        pick_next = edge_pick(next_mode, next_size8, next_x, next_y);
      end
    end

    always_ff @(posedge pick_clk) begin
      pick <= pick_next;
    end

    assign index = pick[4:0];

    // window, an aligned group of six samples first
    sample_t group [6];

    for (genvar k = 0; k < 6; k++) begin : g_group
      assign group[k] = edge_pad[4 * index[4:2] + k];
    end

    // An 8x8 block's top-left sample is available only when its top and left samples
    // are too (slices start in raster order), so the filter treats the corner like any
    // other sample and only the first top and left samples need the corner rule.
    always_comb begin
      w0 = group[{1'b0, index[1:0]}];
      w1 = group[index[1:0] + 3'd1];
      w2 = group[index[1:0] + 3'd2];
      tap = pick[6:5];
      if (cur_filter) begin
        if (j == 0 && cur_pass != 4'd0) begin
          w0 = saved;
        end
        if (index == 5'd9 && !cur_corner_av) begin
          w0 = w1;
        end
        if (index == 5'd7 && !cur_corner_av) begin
          w2 = w1;
        end
      end
    end

    always_comb begin
      case (tap)
        TAP_E:   tap_sum = {w1, 2'b00};
        TAP_A:   tap_sum = {11'(w1) + 11'(w2) + 11'd1, 1'b0};
        default: tap_sum = 12'(w0) + {1'b0, w1, 1'b0} + 12'(w2) + 12'd2;
      endcase
    end

    assign tap_out[j] = tap_sum[11:2];

    // plane sample
    always_comb begin
      plane_value = plane_row
                  + ((LANES == 8 && j >= 4) ? 19'(cur_c) : 19'sd0)
                  + (x[0] ? 19'(cur_b) : 19'sd0)
                  + (x[1] ? 19'(cur_b) <<< 1 : 19'sd0);
      plane_shifted = 14'(plane_value >>> 5);
      if (plane_shifted < 14'sd0) begin
        plane_sample = 10'd0;
      end else if (plane_shifted > signed'({4'b0, cur_max})) begin
        plane_sample = cur_max;
      end else begin
        plane_sample = 10'(plane_shifted);
      end
    end

    always_comb begin
      case (cur_sel)
        SEL_EDGE:  pred[10*j +: 10] = tap_out[j];
        SEL_DC:    pred[10*j +: 10] = dc_block;
        SEL_DC16:  pred[10*j +: 10] = dc16;
        SEL_PLANE: pred[10*j +: 10] = plane_sample;
        default:   pred[10*j +: 10] = 10'd0;
      endcase
    end
  end

  assign w1_last = g_lane[LANES-1].w1;

  // ISSUE
  logic [3:0] res_level;
  logic [3:0] out_room;

  assign f_fire = cur_valid && cur_filter;
  assign p_fire = cur_valid && !cur_filter && res_level >= 4'(NEED) && out_room >= 4'(NEED);
  assign mb_issued = p_fire && cur_last_step && cur_mb_end;

  logic p_clk;

  clock_gate u_cg_p (
    .clk         (clk),
    .enable      (p_fire),
    .test_enable (scan_en),
    .gated_clk   (p_clk)
  );

  always_ff @(posedge p_clk) begin
    p_pred <= pred;
    p_comp <= cur_comp;
    p_full <= cur_full;
    p_bx <= cur_size8 ? {cur_bx[1], sb[0]} : cur_bx;
    p_by <= cur_size8 ? {cur_by[1], sb[1]} : cur_by;
    p_step <= s4;
    p_luma_end <= cur_luma_end && cur_last_step;
    p_mb_end <= cur_mb_end && cur_last_step;
    p_last <= cur_mb_end && cur_last_step && info_pic_last;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      p_valid <= 1'b0;
    end else begin
      p_valid <= p_fire;
    end
  end

  // ADD AND CLIP
  logic buffers_empty;

  recon_add_clip #(
    .LANES (LANES)
  ) u_add_clip (
    .clk              (clk),
    .rst              (rst),
    .scan_en          (scan_en),
    .cfg_depth_luma   (cfg_depth_luma),
    .cfg_depth_chroma (cfg_depth_chroma),
    .res_valid        (res_valid),
    .res_ready        (res_ready),
    .res_data         (res_data),
    .res_hold         (res_hold),
    .res_accept       (res_accept),
    .add_valid        (p_valid),
    .add_chroma       (p_comp != 2'd0),
    .add_upper        (p_step[0]),
    .add_last         (p_last),
    .add_pred         (p_pred),
    .add_recon        (recon),
    .res_level        (res_level),
    .out_room         (out_room),
    .buffers_empty    (buffers_empty),
    .smp_valid        (smp_valid),
    .smp_ready        (smp_ready),
    .smp_data         (smp_data),
    .smp_last         (smp_last)
  );

  // LINE MACROS
  logic [159:0] luma_bottom;
  logic [159:0] chroma_bottom;
  logic         lines_busy;

  for (genvar i = 0; i < 16; i++) begin : g_bottom
    assign luma_bottom[10*i +: 10] = top_row[i];
    assign chroma_bottom[10*i +: 10] = chroma_row[i / 8][i % 8];
  end

  neighbor_lines u_lines (
    .clk                 (clk),
    .rst                 (rst),
    .scan_en             (scan_en),
    .read_req            (read_req),
    .read_x              (info_x),
    .luma_write_req      (p_valid && p_luma_end),
    .chroma_write_req    (p_valid && p_mb_end),
    .luma_bottom         (luma_bottom),
    .chroma_bottom       (chroma_bottom),
    .busy                (lines_busy),
    .luma_top_valid      (luma_top_valid),
    .luma_top            (luma_top),
    .luma_topright_valid (luma_topright_valid),
    .luma_topright       (luma_topright),
    .chroma_top_valid    (chroma_top_valid),
    .chroma_top          (chroma_top),
    .topleft_luma        (topleft_luma),
    .topleft_cb          (topleft_cb),
    .topleft_cr          (topleft_cr),
    .luma_lo_ce          (line_luma_lo_ce),
    .luma_lo_we          (line_luma_lo_we),
    .luma_lo_addr        (line_luma_lo_addr),
    .luma_lo_wdata       (line_luma_lo_wdata),
    .luma_lo_rdata       (line_luma_lo_rdata),
    .luma_hi_ce          (line_luma_hi_ce),
    .luma_hi_we          (line_luma_hi_we),
    .luma_hi_addr        (line_luma_hi_addr),
    .luma_hi_wdata       (line_luma_hi_wdata),
    .luma_hi_rdata       (line_luma_hi_rdata),
    .chroma_lo_ce        (line_chroma_lo_ce),
    .chroma_lo_we        (line_chroma_lo_we),
    .chroma_lo_addr      (line_chroma_lo_addr),
    .chroma_lo_wdata     (line_chroma_lo_wdata),
    .chroma_lo_rdata     (line_chroma_lo_rdata),
    .chroma_hi_ce        (line_chroma_hi_ce),
    .chroma_hi_we        (line_chroma_hi_we),
    .chroma_hi_addr      (line_chroma_hi_addr),
    .chroma_hi_wdata     (line_chroma_hi_wdata),
    .chroma_hi_rdata     (line_chroma_hi_rdata)
  );

  // STATUS
  assign recon_busy = p_valid;
  assign recon_idle = !mb_open && !p_valid && buffers_empty && !lines_busy;

endmodule
