// Residual buffer, add and clip, and sample word buffer of the reconstruction.
module recon_add_clip #(
  parameter int LANES = 4
) (
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  scan_en,

  // CONFIGURATION
  input  logic [3:0]            cfg_depth_luma,
  input  logic [3:0]            cfg_depth_chroma,

  // RESIDUAL STREAM
  input  logic                  res_valid,
  output logic                  res_ready,
  input  logic [63:0]           res_data,
  input  logic                  res_hold,       // macroblock boundary, wait for the predictor
  output logic                  res_accept,

  // ADD STEP
  input  logic                  add_valid,
  input  logic                  add_chroma,
  input  logic                  add_upper,      // second half of a word with two lanes
  input  logic                  add_last,
  input  logic [LANES*10-1:0]   add_pred,
  output logic [LANES*10-1:0]   add_recon,
  output logic [3:0]            res_level,      // words left for later steps
  output logic [3:0]            out_room,       // free word places for later steps
  output logic                  buffers_empty,

  // SAMPLE STREAM
  output logic                  smp_valid,
  input  logic                  smp_ready,
  output logic [63:0]           smp_data,
  output logic                  smp_last
);

  localparam int DEPTH = (LANES == 8) ? 4 : 2;
  localparam int PTR_BITS = $clog2(DEPTH);
  localparam int WORDS = (LANES == 8) ? 2 : 1;

  // RESIDUAL BUFFER
  logic [63:0]          res_mem [DEPTH];
  logic [PTR_BITS-1:0]  res_wptr;
  logic [PTR_BITS-1:0]  res_rptr;
  logic [PTR_BITS:0]    res_count;
  logic                 res_pop;
  logic [63:0]          res_head [WORDS];

  assign res_ready = (res_count != (PTR_BITS+1)'(DEPTH)) && !res_hold && !rst;
  assign res_accept = res_valid && res_ready;

  if (LANES == 2) begin : g_pop_half
    assign res_pop = add_valid && add_upper;
  end else begin : g_pop_step
    assign res_pop = add_valid;
  end

  for (genvar e = 0; e < DEPTH; e++) begin : g_res_entry
    logic        gclk;
    logic [63:0] word;

    clock_gate u_cg (
      .clk         (clk),
      .enable      (res_accept && (res_wptr == PTR_BITS'(e))),
      .test_enable (scan_en),
      .gated_clk   (gclk)
    );

    always_ff @(posedge gclk) begin
      word <= res_data;
    end

    assign res_mem[e] = word;
  end

  for (genvar w = 0; w < WORDS; w++) begin : g_res_head
    assign res_head[w] = res_mem[res_rptr + PTR_BITS'(w)];
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      res_wptr <= '0;
      res_rptr <= '0;
      res_count <= '0;
    end else begin
      if (res_accept) begin
        res_wptr <= res_wptr + 1'b1;
      end
      if (res_pop) begin
        res_rptr <= res_rptr + PTR_BITS'(WORDS);
      end
      res_count <= res_count + (PTR_BITS+1)'(res_accept) - (res_pop ? (PTR_BITS+1)'(WORDS) : '0);
    end
  end

  // A word arriving now is counted, so two places carry one word a cycle.
  assign res_level = 4'(res_count) + 4'(res_accept) - (res_pop ? 4'(WORDS) : 4'd0);

  // ADD AND CLIP
  logic [3:0]   depth;
  logic [9:0]   sample_max;
  logic [15:0]  residual [LANES];

  assign depth = add_chroma ? cfg_depth_chroma : cfg_depth_luma;

  always_comb begin
    case (depth)
      4'd9:    sample_max = 10'd511;
      4'd10:   sample_max = 10'd1023;
      default: sample_max = 10'd255;
    endcase
  end

  for (genvar j = 0; j < LANES; j++) begin : g_lane
    logic signed [16:0] sum;

    if (LANES == 2) begin : g_half
      assign residual[j] = add_upper ? res_head[0][32+16*j +: 16] : res_head[0][16*j +: 16];
    end else begin : g_word
      assign residual[j] = res_head[j/4][16*(j%4) +: 16];
    end

    assign sum = $signed({7'b0, add_pred[10*j +: 10]}) + $signed({residual[j][15], residual[j]});

    always_comb begin
      if (sum[16]) begin
        add_recon[10*j +: 10] = 10'd0;
      end else if (sum[15:10] != 6'd0 || sum[9:0] > sample_max) begin
        add_recon[10*j +: 10] = sample_max;
      end else begin
        add_recon[10*j +: 10] = sum[9:0];
      end
    end
  end

  // SAMPLE WORDS
  logic [64:0]          out_word [WORDS];
  logic                 out_push;

  if (LANES == 2) begin : g_pair
    logic [19:0] lower_half;
    logic        lower_clk;

    clock_gate u_cg (
      .clk         (clk),
      .enable      (add_valid && !add_upper),
      .test_enable (scan_en),
      .gated_clk   (lower_clk)
    );

    always_ff @(posedge lower_clk) begin
      lower_half <= add_recon;
    end

    assign out_push = add_valid && add_upper;
    assign out_word[0] = {add_last,
                          6'b0, add_recon[19:10], 6'b0, add_recon[9:0],
                          6'b0, lower_half[19:10], 6'b0, lower_half[9:0]};
  end else begin : g_full
    assign out_push = add_valid;
    for (genvar w = 0; w < WORDS; w++) begin : g_word
      assign out_word[w] = {add_last && (w == WORDS - 1),
                            6'b0, add_recon[40*w+30 +: 10], 6'b0, add_recon[40*w+20 +: 10],
                            6'b0, add_recon[40*w+10 +: 10], 6'b0, add_recon[40*w +: 10]};
    end
  end

  // SAMPLE BUFFER
  logic [64:0]          out_mem [DEPTH];
  logic [PTR_BITS-1:0]  out_wptr;
  logic [PTR_BITS-1:0]  out_rptr;
  logic [PTR_BITS:0]    out_count;
  logic                 out_pop;

  assign smp_valid = out_count != '0 && !rst;
  assign {smp_last, smp_data} = out_mem[out_rptr];
  assign out_pop = smp_valid && smp_ready;

  for (genvar e = 0; e < DEPTH; e++) begin : g_out_entry
    logic             gclk;
    logic             write;
    logic [64:0]      word;
    logic [64:0]      stored;

    if (WORDS == 2) begin : g_two
      assign write = out_push && (out_wptr == PTR_BITS'(e) || out_wptr + 1'b1 == PTR_BITS'(e));
      assign word = (out_wptr == PTR_BITS'(e)) ? out_word[0] : out_word[WORDS-1];
    end else begin : g_one
      assign write = out_push && out_wptr == PTR_BITS'(e);
      assign word = out_word[0];
    end

    clock_gate u_cg (
      .clk         (clk),
      .enable      (write),
      .test_enable (scan_en),
      .gated_clk   (gclk)
    );

    always_ff @(posedge gclk) begin
      stored <= word;
    end

    assign out_mem[e] = stored;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      out_wptr <= '0;
      out_rptr <= '0;
      out_count <= '0;
    end else begin
      if (out_push) begin
        out_wptr <= out_wptr + PTR_BITS'(WORDS);
      end
      if (out_pop) begin
        out_rptr <= out_rptr + 1'b1;
      end
      out_count <= out_count + (out_push ? (PTR_BITS+1)'(WORDS) : '0) - (PTR_BITS+1)'(out_pop);
    end
  end

  assign out_room = 4'(DEPTH) - 4'(out_count) - (out_push ? 4'(WORDS) : 4'd0) + 4'(out_pop);

  assign buffers_empty = res_count == '0 && out_count == '0;

endmodule
