// Level scaling of one macroblock's coefficients from the coefficient buffer.
module dequant
  import galah_pkg::*;
(
  input  logic             clk,
  input  logic             rst,
  input  logic             scan_en,

  // MB HANDOFF
  input  logic             mb_valid,
  output logic             mb_ready,
  input  logic             mb_buf,
  input  mb_info_t         mb_info,

  // COEFFICIENT BUFFER READ PORT
  output logic             cbr_sel,
  output logic             cbr_re,
  output logic [6:0]       cbr_addr,
  input  logic [63:0]      cbr_data,
  output logic             buf_release,
  output logic             buf_release_sel,

  // SCALING LISTS
  input  logic [383:0]     cfg_scale4x4_flat,
  input  logic [511:0]     cfg_scale8x8_flat,

  // SCALED COEFFICIENT WORDS
  output logic             coef_valid,
  input  logic             coef_ready,
  output logic [3:0][17:0] coef_data,
  output logic             coef_first,
  output logic             coef_t8x8,
  output logic             coef_bypass,
  output logic             coef_pending_4x4,
  output logic             coef_pending_8x8,
  output mb_info_t         coef_info,
  output logic             dequant_idle
);

  // TABLES
  function automatic logic [5:0] norm_adjust_4x4(input logic [2:0] rem, input logic [1:0] position_class);
    logic [5:0] value;
    case ({rem, position_class})
      5'b000_00: value = 6'd10;
      5'b000_01: value = 6'd16;
      5'b000_10: value = 6'd13;
      5'b001_00: value = 6'd11;
      5'b001_01: value = 6'd18;
      5'b001_10: value = 6'd14;
      5'b010_00: value = 6'd13;
      5'b010_01: value = 6'd20;
      5'b010_10: value = 6'd16;
      5'b011_00: value = 6'd14;
      5'b011_01: value = 6'd23;
      5'b011_10: value = 6'd18;
      5'b100_00: value = 6'd16;
      5'b100_01: value = 6'd25;
      5'b100_10: value = 6'd20;
      5'b101_00: value = 6'd18;
      5'b101_01: value = 6'd29;
      5'b101_10: value = 6'd23;
      default:   value = 6'd0;
    endcase
    return value;
  endfunction

  function automatic logic [5:0] norm_adjust_8x8(input logic [2:0] rem, input logic [2:0] position_class);
    logic [5:0] value;
    case ({rem, position_class})
      6'o00: value = 6'd20;
      6'o01: value = 6'd18;
      6'o02: value = 6'd32;
      6'o03: value = 6'd19;
      6'o04: value = 6'd25;
      6'o05: value = 6'd24;
      6'o10: value = 6'd22;
      6'o11: value = 6'd19;
      6'o12: value = 6'd35;
      6'o13: value = 6'd21;
      6'o14: value = 6'd28;
      6'o15: value = 6'd26;
      6'o20: value = 6'd26;
      6'o21: value = 6'd23;
      6'o22: value = 6'd42;
      6'o23: value = 6'd24;
      6'o24: value = 6'd33;
      6'o25: value = 6'd31;
      6'o30: value = 6'd28;
      6'o31: value = 6'd25;
      6'o32: value = 6'd45;
      6'o33: value = 6'd26;
      6'o34: value = 6'd35;
      6'o35: value = 6'd33;
      6'o40: value = 6'd32;
      6'o41: value = 6'd28;
      6'o42: value = 6'd51;
      6'o43: value = 6'd30;
      6'o44: value = 6'd40;
      6'o45: value = 6'd38;
      6'o50: value = 6'd36;
      6'o51: value = 6'd32;
      6'o52: value = 6'd58;
      6'o53: value = 6'd34;
      6'o54: value = 6'd46;
      6'o55: value = 6'd43;
      default: value = 6'd0;
    endcase
    return value;
  endfunction

  // Position class of an 8x8 coefficient from row % 4 and column % 4.
  function automatic logic [2:0] class_8x8(input logic [1:0] row, input logic [1:0] column);
    logic [2:0] position_class;
    case ({row, column})
      4'h0: position_class = 3'd0;
      4'h1: position_class = 3'd3;
      4'h2: position_class = 3'd4;
      4'h3: position_class = 3'd3;
      4'h4: position_class = 3'd3;
      4'h5: position_class = 3'd1;
      4'h6: position_class = 3'd5;
      4'h7: position_class = 3'd1;
      4'h8: position_class = 3'd4;
      4'h9: position_class = 3'd5;
      4'ha: position_class = 3'd2;
      4'hb: position_class = 3'd5;
      4'hc: position_class = 3'd3;
      4'hd: position_class = 3'd1;
      4'he: position_class = 3'd5;
      default: position_class = 3'd1;
    endcase
    return position_class;
  endfunction

  // Signs of the 4x4 Hadamard matrix, indexed by {row, column}.
  localparam logic [15:0] HADAMARD_NEGATIVE = 16'b1010_0110_1100_0000;

  function automatic logic [6:0] split_qp(input logic [6:0] qp);
    logic [3:0] quotient;
    logic [2:0] remainder;
    quotient = 4'd0;
    for (int step = 1; step <= 11; step++) begin
      if (qp >= 7'(6 * step))
        quotient = 4'(step);
    end
    remainder = 3'(qp - 7'({quotient, 1'b0} + {quotient, 2'b00}));
    return {quotient, remainder};
  endfunction

  // SCALING LISTS
  logic [2:0][15:0][7:0] list_4x4;
  logic [63:0][7:0]      list_8x8;

  assign list_4x4 = cfg_scale4x4_flat;
  assign list_8x8 = cfg_scale8x8_flat;

  // MB RECORD
  logic       accept;
  logic       active;
  logic [6:0] word;
  logic       issue;
  logic       advance;
  logic       a_valid;

  mb_info_t   mb_q;
  logic       buf_q;
  logic [6:0] qp_luma_q;               // {qP / 6, qP % 6}
  logic [6:0] qp_cb_q;
  logic [6:0] qp_cr_q;
  logic [6:0] qp_cb_dc_q;              // QP'Cb + 3
  logic [6:0] qp_cr_dc_q;
  logic       gclk_mb;

  assign mb_ready = !rst && !active && !a_valid;
  assign accept = mb_valid && mb_ready;

  clock_gate u_cg_mb (.clk(clk), .enable(accept | rst), .test_enable(scan_en), .gated_clk(gclk_mb));

  always_ff @(posedge gclk_mb) begin
    if (rst) begin
      buf_q <= 1'b0;
    end else begin
      buf_q <= mb_buf;
    end
  end

  always_ff @(posedge gclk_mb) begin
    mb_q <= mb_info;
    if (rst) begin
      mb_q.kind <= MB_CONCEALED;
      mb_q.t8x8 <= 1'b0;
    end
    qp_luma_q <= split_qp({1'b0, mb_info.qp_y});
    qp_cb_q <= split_qp({1'b0, mb_info.qp_cb});
    qp_cr_q <= split_qp({1'b0, mb_info.qp_cr});
    qp_cb_dc_q <= split_qp({1'b0, mb_info.qp_cb} + 7'd3);
    qp_cr_dc_q <= split_qp({1'b0, mb_info.qp_cr} + 7'd3);
  end

  // RECORD FIELDS
  logic [15:0]       cbf_luma;
  logic [7:0]        cbf_cb;
  logic [7:0]        cbf_cr;
  logic [15:0][17:0] dc_luma;
  logic [7:0][17:0]  dc_cb;
  logic [7:0][17:0]  dc_cr;

  assign cbf_luma = mb_q.cbf_luma;
  assign cbf_cb = mb_q.cbf_cb;
  assign cbf_cr = mb_q.cbf_cr;
  assign dc_luma = mb_q.dc_luma;
  assign dc_cb = mb_q.dc_cb;
  assign dc_cr = mb_q.dc_cr;

  // The record is replaced only after every word of the previous MB has been
  // issued. Fewer than 128 words fit between issue and the residual output,
  // so the previous MB's first word has left by then and res_info may follow
  // this register.
  always_comb begin
    coef_info = mb_q;
    coef_info.cbf_luma = '0;
    coef_info.cbf_luma_dc = 1'b0;
    coef_info.cbf_cb = '0;
    coef_info.cbf_cr = '0;
    coef_info.cbf_cb_dc = 1'b0;
    coef_info.cbf_cr_dc = 1'b0;
    coef_info.dc_luma = '0;
    coef_info.dc_cb = '0;
    coef_info.dc_cr = '0;
  end

  // ISSUE SEQUENCE
  // Words go out in output order. An 8x8 block is read by rows, left word then
  // right word, so the row transform sees whole rows.
  logic       is_pcm;
  logic       is_concealed;
  logic       mb_t8x8;
  logic       word_t8x8;
  logic [6:0] address;
  logic [1:0] component;               // 0 luma, 1 Cb, 2 Cr
  logic [2:0] row_8x8;
  logic       coded;
  logic       dc_word;
  logic       dc_coded;

  assign is_pcm = (mb_q.kind == MB_I_PCM);
  assign is_concealed = (mb_q.kind == MB_CONCEALED);
  assign mb_t8x8 = (mb_q.kind == MB_I_NXN) && mb_q.t8x8;
  assign word_t8x8 = mb_t8x8 && !word[6];
  assign address = word_t8x8 ? {1'b0, word[5:4], word[3], word[0], word[2:1]} : word;
  assign component = address[6] ? (address[5] ? 2'd2 : 2'd1) : 2'd0;
  assign row_8x8 = word[3:1];

  always_comb begin
    case (component)
      2'd0: coded = cbf_luma[{address[5:4], address[3:2] & {2{!word_t8x8}}}];
      2'd1: coded = cbf_cb[address[4:2]];
      default: coded = cbf_cr[address[4:2]];
    endcase
    coded = is_pcm || (coded && !is_concealed);
  end

  always_comb begin
    if (component == 2'd0)
      dc_word = (mb_q.kind == MB_I_16X16);
    else
      dc_word = (mb_q.kind == MB_I_16X16) || (mb_q.kind == MB_I_NXN);
    dc_word = dc_word && (address[1:0] == 2'd0);
  end

  always_comb begin
    case (component)
      2'd0: dc_coded = mb_q.cbf_luma_dc;
      2'd1: dc_coded = mb_q.cbf_cb_dc;
      default: dc_coded = mb_q.cbf_cr_dc;
    endcase
  end

  assign issue = active && advance;
  assign cbr_re = issue && coded;
  assign cbr_addr = address;
  assign cbr_sel = buf_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      active <= 1'b0;
      word <= 7'd0;
    end else if (accept) begin
      active <= 1'b1;
      word <= 7'd0;
    end else if (issue) begin
      active <= (word != 7'd127);
      word <= word + 7'd1;
    end
  end

  // DC TRANSFORM
  // The DC of the block in row i and column j is element (i, j) of A * c * A
  // for luma, or of A * c * B for 4:2:2 chroma, a signed sum of the DC levels.
  // Each half of the sum takes one stage.
  logic [15:0][17:0] dc_terms;
  logic [15:0]       dc_negative;
  logic [1:0][17:0]  dc_half;
  logic [1:0]        block_column;
  logic [1:0]        block_row;

  always_comb begin
    if (component == 2'd0) begin
      block_column = {address[4], address[2]};
      block_row = {address[5], address[3]};
    end else begin
      block_column = {1'b0, address[2]};
      block_row = address[4:3];
    end
  end

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      for (int l = 0; l < 4; l++) begin
        dc_terms[4 * k + l] = dc_luma[4 * k + l];
        dc_negative[4 * k + l] = HADAMARD_NEGATIVE[{block_row, 2'(k)}] ^ HADAMARD_NEGATIVE[{block_column, 2'(l)}];
        if (component != 2'd0) begin
          dc_terms[4 * k + l] = '0;
          dc_negative[4 * k + l] = 1'b0;
          if (l < 2) begin
            dc_terms[4 * k + l] = (component == 2'd1) ? dc_cb[2 * k + l] : dc_cr[2 * k + l];
            dc_negative[4 * k + l] = HADAMARD_NEGATIVE[{block_row, 2'(k)}] ^ ((l == 1) && block_column[0]);
          end
        end
      end
    end
    dc_half = '0;
    for (int term = 0; term < 16; term++)
      dc_half[term / 8] = dc_half[term / 8] + (dc_terms[term] ^ {18{dc_negative[term]}}) + 18'(dc_negative[term]);
  end

  // SCALE SELECTION
  logic [6:0]       qp_main;
  logic [6:0]       qp_dc;
  logic [15:0][7:0] list_component;
  logic [3:0][7:0]  weight;
  logic [3:0][5:0]  norm;
  logic [3:0]       shift_main;
  logic [3:0]       shift_dc;

  always_comb begin
    case (component)
      2'd0: begin
        qp_main = qp_luma_q;
        qp_dc = qp_luma_q;
      end
      2'd1: begin
        qp_main = qp_cb_q;
        qp_dc = qp_cb_dc_q;
      end
      default: begin
        qp_main = qp_cr_q;
        qp_dc = qp_cr_dc_q;
      end
    endcase
  end

  always_comb begin
    case (component)
      2'd0: list_component = list_4x4[0];
      2'd1: list_component = list_4x4[1];
      default: list_component = list_4x4[2];
    endcase
    for (int k = 0; k < 4; k++) begin
      if (word_t8x8) begin
        weight[k] = list_8x8[{row_8x8, word[0], 2'(k)}];
        norm[k] = norm_adjust_8x8(qp_main[2:0], class_8x8(row_8x8[1:0], 2'(k)));
      end else begin
        weight[k] = list_component[{address[1:0], 2'(k)}];
        if (address[0] == 1'(k))
          norm[k] = norm_adjust_4x4(qp_main[2:0], {1'b0, address[0]});
        else
          norm[k] = norm_adjust_4x4(qp_main[2:0], 2'd2);
      end
    end
    if (dc_word)
      norm[0] = norm_adjust_4x4(qp_dc[2:0], 2'd0);
  end

  // Shifts are signed: positive is a left shift, negative a rounded right shift.
  always_comb begin
    if (is_pcm)
      shift_main = 4'd0;
    else if (word_t8x8)
      shift_main = qp_main[6:3] - 4'd6;
    else
      shift_main = qp_main[6:3] - 4'd4;
    shift_dc = qp_dc[6:3] - 4'd6;
  end

  // STAGE A: ISSUED WORD
  logic                  a_first;
  logic                  a_last;
  logic                  a_t8x8;
  logic                  a_bypass;
  logic                  a_read;
  logic                  a_dc;
  logic [3:0][7:0]       a_weight;
  logic [3:0][5:0]       a_norm;
  logic [3:0]            a_shift_main;
  logic [3:0]            a_shift_dc;
  logic [1:0][17:0]      a_dc_half;
  logic                  a_dc_coded;
  logic                  gclk_a;
  logic                  d_valid;

  assign advance = !(d_valid && !coef_ready);

  clock_gate u_cg_a (.clk(clk), .enable(issue | rst), .test_enable(scan_en), .gated_clk(gclk_a));

  always_ff @(posedge clk) begin
    if (rst)
      a_valid <= 1'b0;
    else if (advance)
      a_valid <= issue;
  end

  always_ff @(posedge gclk_a) begin
    a_first <= (word == 7'd0);
    a_last <= (word == 7'd127);
    a_t8x8 <= word_t8x8;
    a_bypass <= is_pcm;
    a_read <= coded;
    a_dc <= dc_word;
    a_weight <= weight;
    a_norm <= norm;
    a_shift_main <= shift_main;
    a_shift_dc <= shift_dc;
    a_dc_coded <= dc_coded;
    a_dc_half <= dc_half;
  end

  // The buffer is handed back once its last word has been captured, so the
  // parser can never overwrite a word that is still being read.
  assign buf_release = a_valid && a_last && advance;
  assign buf_release_sel = buf_q;

  // READ DATA HOLD
  // The buffer's output is not defined while its chip enable is low, so a word whose
  // stage B stalls is captured in the cycle after its read and taken from here.
  logic                  read_q;
  logic                  held_valid;
  logic [63:0]           held_data;
  logic [63:0]           word_data;
  logic                  gclk_hold;

  always_ff @(posedge clk) begin
    if (rst) begin
      read_q <= 1'b0;
      held_valid <= 1'b0;
    end else begin
      read_q <= cbr_re;
      if (advance)
        held_valid <= 1'b0;
      else if (read_q)
        held_valid <= 1'b1;
    end
  end

  clock_gate u_cg_hold (.clk(clk), .enable(read_q & ~advance), .test_enable(scan_en), .gated_clk(gclk_hold));

  always_ff @(posedge gclk_hold) begin
    held_data <= cbr_data;
  end

  assign word_data = held_valid ? held_data : cbr_data;

  // STAGE B: LEVELS AND LEVEL SCALES
  logic [3:0][17:0]      level;
  logic [13:0]           level_scale [4];
  logic [3:0]            lane_shift [4];
  logic                  b_valid;
  logic                  b_first;
  logic                  b_t8x8;
  logic                  b_bypass;
  logic [3:0][17:0]      b_level;
  logic [13:0]           b_scale [4];
  logic [3:0]            b_shift [4];
  logic                  gclk_b;

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      level[k] = a_read ? {{2{word_data[16 * k + 15]}}, word_data[16 * k +: 16]} : 18'd0;
      level_scale[k] = a_bypass ? 14'd1 : a_weight[k] * a_norm[k];
      lane_shift[k] = a_shift_main;
    end
    if (a_dc) begin
      level[0] = a_dc_coded ? (a_dc_half[0] + a_dc_half[1]) : 18'd0;
      lane_shift[0] = a_shift_dc;
    end
  end

  clock_gate u_cg_b (.clk(clk), .enable((advance & a_valid) | rst), .test_enable(scan_en), .gated_clk(gclk_b));

  always_ff @(posedge clk) begin
    if (rst)
      b_valid <= 1'b0;
    else if (advance)
      b_valid <= a_valid;
  end

  always_ff @(posedge gclk_b) begin
    b_first <= a_first;
    b_t8x8 <= a_t8x8;
    b_bypass <= a_bypass;
    b_level <= level;
    for (int k = 0; k < 4; k++) begin
      b_scale[k] <= level_scale[k];
      b_shift[k] <= lane_shift[k];
    end
  end

  // STAGE C: PARTIAL PRODUCTS
  // Only the low 24 bits of level * scale reach an 18-bit result after a
  // right shift of at most 6, so the product is kept to 24 bits in two halves.
  logic [3:0][23:0]      product_low;
  logic [3:0][16:0]      product_high;
  logic signed [25:0]    product_low_full [4];
  logic signed [25:0]    product_high_full [4];
  logic                  c_valid;
  logic                  c_first;
  logic                  c_t8x8;
  logic                  c_bypass;
  logic [3:0][23:0]      c_product_low;
  logic [3:0][16:0]      c_product_high;
  logic [3:0]            c_shift [4];
  logic                  gclk_c;

  // The rounding term of a right shift joins the low partial product.
  logic [5:0] rounding [4];

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      rounding[k] = b_shift[k][3] ? 6'(6'd1 << (3'(-b_shift[k]) - 3'd1)) : 6'd0;
      product_low_full[k] = $signed(b_level[k]) * $signed({1'b0, b_scale[k][6:0]}) + $signed({20'd0, rounding[k]});
      product_high_full[k] = $signed(b_level[k]) * $signed({1'b0, b_scale[k][13:7]});
      product_low[k] = product_low_full[k][23:0];
      product_high[k] = product_high_full[k][16:0];
    end
  end

  clock_gate u_cg_c (.clk(clk), .enable((advance & b_valid) | rst), .test_enable(scan_en), .gated_clk(gclk_c));

  always_ff @(posedge clk) begin
    if (rst)
      c_valid <= 1'b0;
    else if (advance)
      c_valid <= b_valid;
  end

  always_ff @(posedge gclk_c) begin
    c_first <= b_first;
    c_t8x8 <= b_t8x8;
    c_bypass <= b_bypass;
    c_product_low <= product_low;
    c_product_high <= product_high;
    for (int k = 0; k < 4; k++)
      c_shift[k] <= b_shift[k];
  end

  // STAGE D: SHIFT
  logic [3:0][17:0]      scaled;
  logic signed [23:0]    product [4];
  logic [2:0]            right [4];
  logic                  d_first;
  logic                  d_t8x8;
  logic                  d_bypass;
  logic [3:0][17:0]      d_scaled;
  logic                  gclk_d;

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      right[k] = 3'(-c_shift[k]);
      product[k] = $signed(c_product_low[k] + {c_product_high[k], 7'd0});
      if (c_shift[k][3]) begin
        scaled[k] = 18'(product[k] >>> right[k]);
      end else begin
        scaled[k] = 18'(product[k] <<< c_shift[k][2:0]);
      end
    end
  end

  clock_gate u_cg_d (.clk(clk), .enable((advance & c_valid) | rst), .test_enable(scan_en), .gated_clk(gclk_d));

  always_ff @(posedge clk) begin
    if (rst)
      d_valid <= 1'b0;
    else if (advance)
      d_valid <= c_valid;
  end

  always_ff @(posedge gclk_d) begin
    d_first <= c_first;
    d_t8x8 <= c_t8x8;
    d_bypass <= c_bypass;
    d_scaled <= scaled;
  end

  assign coef_valid = d_valid;
  assign coef_data = d_scaled;
  assign coef_first = d_first;
  assign coef_t8x8 = d_t8x8;
  assign coef_bypass = d_bypass;

  // PENDING WORDS BY BLOCK SIZE
  assign coef_pending_8x8 = (active && word_t8x8) || (a_valid && a_t8x8) || (b_valid && b_t8x8)
                          || (c_valid && c_t8x8) || (d_valid && d_t8x8);
  assign coef_pending_4x4 = (active && !word_t8x8) || (a_valid && !a_t8x8) || (b_valid && !b_t8x8)
                          || (c_valid && !c_t8x8) || (d_valid && !d_t8x8);

  assign dequant_idle = !active && !a_valid && !b_valid && !c_valid && !d_valid;

endmodule
