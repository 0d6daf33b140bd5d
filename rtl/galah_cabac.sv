// H.264 High 4:2:2 Intra CABAC decoder with reconstruction and the DMA pass-through.
module galah_cabac
  import galah_pkg::*;
#(
  parameter int RECON_LANES = 4
) (
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         fab_clk,
  input  logic         fab_rst_n,

  // STREAM INPUT
  input  logic [31:0]  in_data,
  input  logic         in_valid,
  output logic         in_ready,

  // SAMPLE OUTPUT
  output logic [63:0]  out_data,
  output logic         out_valid,
  output logic         out_last,
  output logic         out_status,
  input  logic         out_ready,

  // DMA BUS
  input  logic [271:0] dma_in,
  output logic [271:0] dma_out,

  // TEST
  input  logic         scan_en,
  input  logic         scan_mode,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  // RESETS
  logic core_rst_sync_n;
  logic fab_rst_sync_n;
  logic core_rst;
  logic fab_rst;

  reset_sync u_core_reset (
    .clk       (core_clk),
    .rst_in_n  (core_rst_n),
    .scan_mode (scan_mode),
    .rst_out_n (core_rst_sync_n)
  );

  reset_sync u_fab_reset (
    .clk       (fab_clk),
    .rst_in_n  (fab_rst_n),
    .scan_mode (scan_mode),
    .rst_out_n (fab_rst_sync_n)
  );

  assign core_rst = ~core_rst_sync_n;
  assign fab_rst = ~fab_rst_sync_n;

  // Chains are stitched after placement; until then the outputs are tied low.
  assign scan_out = '0;

  // DMA PIPELINE
  dma_pipeline u_dma (
    .clk     (fab_clk),
    .rst     (fab_rst),
    .dma_in  (dma_in),
    .dma_out (dma_out)
  );

  // FRONT END
  logic sl_start;
  logic sl_open;
  logic [15:0] sl_first_mb;
  logic [15:0] sl_end_mb;
  logic [6:0] sl_qp;
  logic [4:0] sl_cb_offset;
  logic [4:0] sl_cr_offset;
  logic sl_t8x8;
  logic sl_done;
  logic sl_abort;
  logic [31:0] sd_bits;
  logic [5:0] sd_count;
  logic sd_end;
  logic [5:0] sd_take;
  logic [5:0] eng_sd_take;
  logic [5:0] pcm_sd_take;
  logic pcm_sd_align;
  logic cfg_valid;
  logic [7:0] cfg_width_mbs;
  logic [7:0] cfg_height_mbs;
  logic [3:0] cfg_depth_luma;
  logic [3:0] cfg_depth_chroma;
  logic [3*16*8-1:0] cfg_scale4x4_flat;
  logic [64*8-1:0] cfg_scale8x8_flat;
  logic table_valid;
  logic pic_flush_req;
  logic pic_flush_done;
  logic pipe_idle;
  logic tbl_we;
  logic [7:0] tbl_addr;
  logic [63:0] tbl_wdata;
  logic stat_req;
  logic stat_ready;
  logic stat_kind;
  logic err_header;
  logic err_payload;
  logic err_field;
  logic err_config;
  logic err_noconfig;
  logic err_table;
  logic bist_start;
  logic bist_busy;
  logic bist_done;
  logic [9:0] bist_fail;

  // The engine drives the window while it decodes and the parser only around PCM samples.
  assign sd_take = eng_sd_take | pcm_sd_take;

  stream_frontend u_frontend (
    .clk               (core_clk),
    .rst               (core_rst),
    .scan_en           (scan_en),
    .in_data           (in_data),
    .in_valid          (in_valid),
    .in_ready          (in_ready),
    .sl_start          (sl_start),
    .sl_open           (sl_open),
    .sl_first_mb       (sl_first_mb),
    .sl_end_mb         (sl_end_mb),
    .sl_qp             (sl_qp),
    .sl_cb_offset      (sl_cb_offset),
    .sl_cr_offset      (sl_cr_offset),
    .sl_t8x8           (sl_t8x8),
    .sl_done           (sl_done),
    .sl_abort          (sl_abort),
    .sd_bits           (sd_bits),
    .sd_count          (sd_count),
    .sd_end            (sd_end),
    .sd_take           (sd_take),
    .sd_align          (pcm_sd_align),
    .cfg_valid         (cfg_valid),
    .cfg_width_mbs     (cfg_width_mbs),
    .cfg_height_mbs    (cfg_height_mbs),
    .cfg_depth_luma    (cfg_depth_luma),
    .cfg_depth_chroma  (cfg_depth_chroma),
    .cfg_scale4x4_flat (cfg_scale4x4_flat),
    .cfg_scale8x8_flat (cfg_scale8x8_flat),
    .table_valid       (table_valid),
    .pic_flush_req     (pic_flush_req),
    .pic_flush_done    (pic_flush_done),
    .pipe_idle         (pipe_idle),
    .tbl_we            (tbl_we),
    .tbl_addr          (tbl_addr),
    .tbl_wdata         (tbl_wdata),
    .stat_req          (stat_req),
    .stat_ready        (stat_ready),
    .stat_kind         (stat_kind),
    .err_header        (err_header),
    .err_payload       (err_payload),
    .err_field         (err_field),
    .err_config        (err_config),
    .err_noconfig      (err_noconfig),
    .err_table         (err_table),
    .bist_start        (bist_start),
    .bist_done         (bist_done)
  );

  // SYNTAX PARSER
  logic ctx_init_req;
  logic [5:0] ctx_init_qp;
  logic ctx_init_done;
  logic ctx_init_busy;
  logic eng_init_req;
  logic eng_init_done;
  logic bin_req_valid;
  logic bin_req_ready;
  logic [1:0] bin_req_kind;
  logic [9:0] bin_req_ctx;
  logic [2:0] bin_req_grp;
  logic bin_rsp_valid;
  logic [1:0] bin_rsp_bins;
  logic bin_next0_valid;
  logic [1:0] bin_next0_kind;
  logic [9:0] bin_next0_ctx;
  logic [2:0] bin_next0_grp;
  logic bin_next1_valid;
  logic [1:0] bin_next1_kind;
  logic [9:0] bin_next1_ctx;
  logic [2:0] bin_next1_grp;
  logic grp_hint_valid;
  logic [2:0] grp_hint_id;
  logic top_ce;
  logic top_we;
  logic [7:0] top_addr;
  logic [63:0] top_wdata;
  logic [63:0] top_rdata;
  logic cbw_sel;
  logic cbw_we;
  logic [6:0] cbw_addr;
  logic [63:0] cbw_data;
  logic mb_valid;
  logic mb_ready;
  logic mb_buf;
  mb_info_t mb_info;
  logic buf_release;
  logic buf_release_sel;
  logic err_decode;
  logic err_saturate;
  logic conceal_mb;
  logic parser_idle;

  syntax_parser u_parser (
    .clk             (core_clk),
    .rst             (core_rst),
    .scan_en         (scan_en),
    .sl_start        (sl_start),
    .sl_open         (sl_open),
    .sl_first_mb     (sl_first_mb),
    .sl_end_mb       (sl_end_mb),
    .sl_qp           (sl_qp),
    .sl_cb_offset    (sl_cb_offset),
    .sl_cr_offset    (sl_cr_offset),
    .sl_t8x8         (sl_t8x8),
    .sl_abort        (sl_abort),
    .sl_done         (sl_done),
    .cfg_width_mbs   (cfg_width_mbs),
    .cfg_height_mbs  (cfg_height_mbs),
    .cfg_depth_luma  (cfg_depth_luma),
    .cfg_depth_chroma(cfg_depth_chroma),
    .pic_flush_req   (pic_flush_req),
    .pic_flush_done  (pic_flush_done),
    .sd_bits         (sd_bits),
    .sd_count        (sd_count),
    .sd_end          (sd_end),
    .pcm_sd_take     (pcm_sd_take),
    .pcm_sd_align    (pcm_sd_align),
    .ctx_init_req    (ctx_init_req),
    .ctx_init_qp     (ctx_init_qp),
    .ctx_init_done   (ctx_init_done),
    .eng_init_req    (eng_init_req),
    .eng_init_done   (eng_init_done),
    .bin_req_valid   (bin_req_valid),
    .bin_req_ready   (bin_req_ready),
    .bin_req_kind    (bin_req_kind),
    .bin_req_ctx     (bin_req_ctx),
    .bin_req_grp     (bin_req_grp),
    .bin_rsp_valid   (bin_rsp_valid),
    .bin_rsp_bins    (bin_rsp_bins),
    .bin_next0_valid (bin_next0_valid),
    .bin_next0_kind  (bin_next0_kind),
    .bin_next0_ctx   (bin_next0_ctx),
    .bin_next0_grp   (bin_next0_grp),
    .bin_next1_valid (bin_next1_valid),
    .bin_next1_kind  (bin_next1_kind),
    .bin_next1_ctx   (bin_next1_ctx),
    .bin_next1_grp   (bin_next1_grp),
    .grp_hint_valid  (grp_hint_valid),
    .grp_hint_id     (grp_hint_id),
    .top_ce          (top_ce),
    .top_we          (top_we),
    .top_addr        (top_addr),
    .top_wdata       (top_wdata),
    .top_rdata       (top_rdata),
    .cbw_sel         (cbw_sel),
    .cbw_we          (cbw_we),
    .cbw_addr        (cbw_addr),
    .cbw_data        (cbw_data),
    .mb_valid        (mb_valid),
    .mb_ready        (mb_ready),
    .mb_buf          (mb_buf),
    .mb_info         (mb_info),
    .buf_release     (buf_release),
    .buf_release_sel (buf_release_sel),
    .err_decode      (err_decode),
    .err_saturate    (err_saturate),
    .conceal_mb      (conceal_mb),
    .parser_idle     (parser_idle)
  );

  // ARITHMETIC DECODING ENGINE
  logic look_valid;
  logic [2:0] look_grp;
  logic [9:0] look_ctx;
  logic look_hit;
  logic look_way;
  logic [5:0] look_slot;
  logic [6:0] look_state;
  logic [2:0] ahead0_grp;
  logic [9:0] ahead0_ctx;
  logic ahead0_hit;
  logic [5:0] ahead0_slot;
  logic [6:0] ahead0_state;
  logic [2:0] ahead1_grp;
  logic [9:0] ahead1_ctx;
  logic ahead1_hit;
  logic [5:0] ahead1_slot;
  logic [6:0] ahead1_state;
  logic ahead_way;
  logic upd_valid;
  logic upd_way;
  logic [5:0] upd_slot;
  logic [6:0] upd_state;
  logic eng_busy;
  logic table_ce;
  logic table_we;
  logic [7:0] table_addr;
  logic [63:0] table_wdata;
  logic [63:0] table_rdata;
  logic bank0_ren;
  logic [5:0] bank0_raddr;
  logic [63:0] bank0_rdata;
  logic bank0_wen;
  logic [5:0] bank0_waddr;
  logic [63:0] bank0_wdata;
  logic [63:0] bank0_wmask;
  logic bank1_ren;
  logic [5:0] bank1_raddr;
  logic [63:0] bank1_rdata;
  logic bank1_wen;
  logic [5:0] bank1_waddr;
  logic [63:0] bank1_wdata;
  logic [63:0] bank1_wmask;

  arith_decoder u_engine (
    .clk           (core_clk),
    .rst           (core_rst),
    .scan_en       (scan_en),
    .eng_init_req  (eng_init_req),
    .eng_init_done (eng_init_done),
    .bin_req_valid (bin_req_valid),
    .bin_req_ready (bin_req_ready),
    .bin_req_kind  (bin_req_kind),
    .bin_req_ctx   (bin_req_ctx),
    .bin_req_grp   (bin_req_grp),
    .bin_rsp_valid (bin_rsp_valid),
    .bin_rsp_bins  (bin_rsp_bins),
    .bin_next0_valid(bin_next0_valid),
    .bin_next0_kind(bin_next0_kind),
    .bin_next0_ctx (bin_next0_ctx),
    .bin_next0_grp (bin_next0_grp),
    .bin_next1_valid(bin_next1_valid),
    .bin_next1_kind(bin_next1_kind),
    .bin_next1_ctx (bin_next1_ctx),
    .bin_next1_grp (bin_next1_grp),
    .sd_bits       (sd_bits),
    .sd_count      (sd_count),
    .sd_end        (sd_end),
    .eng_sd_take   (eng_sd_take),
    .look_valid    (look_valid),
    .look_grp      (look_grp),
    .look_ctx      (look_ctx),
    .look_hit      (look_hit),
    .look_way      (look_way),
    .look_slot     (look_slot),
    .look_state    (look_state),
    .ahead0_grp    (ahead0_grp),
    .ahead0_ctx    (ahead0_ctx),
    .ahead0_hit    (ahead0_hit),
    .ahead0_slot   (ahead0_slot),
    .ahead0_state  (ahead0_state),
    .ahead1_grp    (ahead1_grp),
    .ahead1_ctx    (ahead1_ctx),
    .ahead1_hit    (ahead1_hit),
    .ahead1_slot   (ahead1_slot),
    .ahead1_state  (ahead1_state),
    .ahead_way     (ahead_way),
    .upd_valid     (upd_valid),
    .upd_way       (upd_way),
    .upd_slot      (upd_slot),
    .upd_state     (upd_state),
    .ctx_init_busy (ctx_init_busy),
    .eng_busy      (eng_busy)
  );

  context_store u_contexts (
    .clk            (core_clk),
    .rst            (core_rst),
    .scan_en        (scan_en),
    .ctx_init_req   (ctx_init_req),
    .ctx_init_qp    (ctx_init_qp),
    .ctx_init_done  (ctx_init_done),
    .ctx_init_busy  (ctx_init_busy),
    .grp_hint_valid (grp_hint_valid),
    .grp_hint_id    (grp_hint_id),
    .look_valid     (look_valid),
    .look_grp       (look_grp),
    .look_ctx       (look_ctx),
    .look_hit       (look_hit),
    .look_way       (look_way),
    .look_slot      (look_slot),
    .look_state     (look_state),
    .ahead0_grp     (ahead0_grp),
    .ahead0_ctx     (ahead0_ctx),
    .ahead0_hit     (ahead0_hit),
    .ahead0_slot    (ahead0_slot),
    .ahead0_state   (ahead0_state),
    .ahead1_grp     (ahead1_grp),
    .ahead1_ctx     (ahead1_ctx),
    .ahead1_hit     (ahead1_hit),
    .ahead1_slot    (ahead1_slot),
    .ahead1_state   (ahead1_state),
    .ahead_way      (ahead_way),
    .upd_valid      (upd_valid),
    .upd_way        (upd_way),
    .upd_slot       (upd_slot),
    .upd_state      (upd_state),
    .tbl_we         (tbl_we),
    .tbl_addr       (tbl_addr),
    .tbl_wdata      (tbl_wdata),
    .table_ce       (table_ce),
    .table_we       (table_we),
    .table_addr     (table_addr),
    .table_wdata    (table_wdata),
    .table_rdata    (table_rdata),
    .bank0_ren      (bank0_ren),
    .bank0_raddr    (bank0_raddr),
    .bank0_rdata    (bank0_rdata),
    .bank0_wen      (bank0_wen),
    .bank0_waddr    (bank0_waddr),
    .bank0_wdata    (bank0_wdata),
    .bank0_wmask    (bank0_wmask),
    .bank1_ren      (bank1_ren),
    .bank1_raddr    (bank1_raddr),
    .bank1_rdata    (bank1_rdata),
    .bank1_wen      (bank1_wen),
    .bank1_waddr    (bank1_waddr),
    .bank1_wdata    (bank1_wdata),
    .bank1_wmask    (bank1_wmask)
  );

  // COEFFICIENT BUFFERS
  logic cbr_sel;
  logic cbr_re;
  logic [6:0] cbr_addr;
  logic [63:0] cbr_data;
  logic [63:0] coef_buf0_rdata;
  logic [63:0] coef_buf1_rdata;
  logic coef_buf0_ce;
  logic coef_buf1_ce;
  logic coef_buf0_we;
  logic coef_buf1_we;
  logic [6:0] coef_buf0_addr;
  logic [6:0] coef_buf1_addr;
  logic cbr_sel_q;

  // The parser writes one buffer while the residual path reads the other, so the two never meet.
  assign coef_buf0_we = cbw_we & ~cbw_sel;
  assign coef_buf1_we = cbw_we & cbw_sel;
  assign coef_buf0_ce = coef_buf0_we | (cbr_re & ~cbr_sel);
  assign coef_buf1_ce = coef_buf1_we | (cbr_re & cbr_sel);
  assign coef_buf0_addr = coef_buf0_we ? cbw_addr : cbr_addr;
  assign coef_buf1_addr = coef_buf1_we ? cbw_addr : cbr_addr;

  always_ff @(posedge core_clk) begin
    if (cbr_re) begin
      cbr_sel_q <= cbr_sel;
    end
  end

  assign cbr_data = cbr_sel_q ? coef_buf1_rdata : coef_buf0_rdata;

  // RESIDUAL PATH
  logic coef_valid;
  logic coef_ready;
  logic [3:0][17:0] coef_data;
  logic coef_first;
  logic coef_t8x8;
  logic coef_bypass;
  logic coef_pending_4x4;
  logic coef_pending_8x8;
  mb_info_t coef_info;
  logic dequant_idle;
  logic res_valid;
  logic res_ready;
  logic [63:0] res_data;
  logic res_first;
  mb_info_t res_info;
  logic transform_idle;

  dequant u_dequant (
    .clk               (core_clk),
    .rst               (core_rst),
    .scan_en           (scan_en),
    .mb_valid          (mb_valid),
    .mb_ready          (mb_ready),
    .mb_buf            (mb_buf),
    .mb_info           (mb_info),
    .cbr_sel           (cbr_sel),
    .cbr_re            (cbr_re),
    .cbr_addr          (cbr_addr),
    .cbr_data          (cbr_data),
    .buf_release       (buf_release),
    .buf_release_sel   (buf_release_sel),
    .cfg_scale4x4_flat (cfg_scale4x4_flat),
    .cfg_scale8x8_flat (cfg_scale8x8_flat),
    .coef_valid        (coef_valid),
    .coef_ready        (coef_ready),
    .coef_data         (coef_data),
    .coef_first        (coef_first),
    .coef_t8x8         (coef_t8x8),
    .coef_bypass       (coef_bypass),
    .coef_pending_4x4  (coef_pending_4x4),
    .coef_pending_8x8  (coef_pending_8x8),
    .coef_info         (coef_info),
    .dequant_idle      (dequant_idle)
  );

  inverse_transform u_transform (
    .clk              (core_clk),
    .rst              (core_rst),
    .scan_en          (scan_en),
    .coef_valid       (coef_valid),
    .coef_ready       (coef_ready),
    .coef_data        (coef_data),
    .coef_first       (coef_first),
    .coef_t8x8        (coef_t8x8),
    .coef_bypass      (coef_bypass),
    .coef_pending_4x4 (coef_pending_4x4),
    .coef_pending_8x8 (coef_pending_8x8),
    .coef_info        (coef_info),
    .res_valid        (res_valid),
    .res_ready        (res_ready),
    .res_data         (res_data),
    .res_first        (res_first),
    .res_info         (res_info),
    .transform_idle   (transform_idle)
  );

  // PREDICTION AND NEIGHBOUR LINES
  logic smp_valid;
  logic smp_ready;
  logic [63:0] smp_data;
  logic smp_last;
  logic recon_busy;
  logic recon_idle;
  logic line_luma_lo_ce;
  logic line_luma_lo_we;
  logic [7:0] line_luma_lo_addr;
  logic [127:0] line_luma_lo_wdata;
  logic [127:0] line_luma_lo_rdata;
  logic line_luma_hi_ce;
  logic line_luma_hi_we;
  logic [7:0] line_luma_hi_addr;
  logic [127:0] line_luma_hi_wdata;
  logic [127:0] line_luma_hi_rdata;
  logic line_chroma_lo_ce;
  logic line_chroma_lo_we;
  logic [7:0] line_chroma_lo_addr;
  logic [127:0] line_chroma_lo_wdata;
  logic [127:0] line_chroma_lo_rdata;
  logic line_chroma_hi_ce;
  logic line_chroma_hi_we;
  logic [7:0] line_chroma_hi_addr;
  logic [127:0] line_chroma_hi_wdata;
  logic [127:0] line_chroma_hi_rdata;

  intra_predictor #(
    .RECON_LANES (RECON_LANES)
  ) u_predictor (
    .clk                  (core_clk),
    .rst                  (core_rst),
    .scan_en              (scan_en),
    .cfg_depth_luma       (cfg_depth_luma),
    .cfg_depth_chroma     (cfg_depth_chroma),
    .res_valid            (res_valid),
    .res_ready            (res_ready),
    .res_data             (res_data),
    .res_first            (res_first),
    .res_info             (res_info),
    .smp_valid            (smp_valid),
    .smp_ready            (smp_ready),
    .smp_data             (smp_data),
    .smp_last             (smp_last),
    .recon_busy           (recon_busy),
    .recon_idle           (recon_idle),
    .line_luma_lo_ce      (line_luma_lo_ce),
    .line_luma_lo_we      (line_luma_lo_we),
    .line_luma_lo_addr    (line_luma_lo_addr),
    .line_luma_lo_wdata   (line_luma_lo_wdata),
    .line_luma_lo_rdata   (line_luma_lo_rdata),
    .line_luma_hi_ce      (line_luma_hi_ce),
    .line_luma_hi_we      (line_luma_hi_we),
    .line_luma_hi_addr    (line_luma_hi_addr),
    .line_luma_hi_wdata   (line_luma_hi_wdata),
    .line_luma_hi_rdata   (line_luma_hi_rdata),
    .line_chroma_lo_ce    (line_chroma_lo_ce),
    .line_chroma_lo_we    (line_chroma_lo_we),
    .line_chroma_lo_addr  (line_chroma_lo_addr),
    .line_chroma_lo_wdata (line_chroma_lo_wdata),
    .line_chroma_lo_rdata (line_chroma_lo_rdata),
    .line_chroma_hi_ce    (line_chroma_hi_ce),
    .line_chroma_hi_we    (line_chroma_hi_we),
    .line_chroma_hi_addr  (line_chroma_hi_addr),
    .line_chroma_hi_wdata (line_chroma_hi_wdata),
    .line_chroma_hi_rdata (line_chroma_hi_rdata)
  );

  // SAMPLE OUTPUT
  logic out_pending;

  sample_output u_output (
    .clk              (core_clk),
    .rst              (core_rst),
    .scan_en          (scan_en),
    .smp_valid        (smp_valid),
    .smp_ready        (smp_ready),
    .smp_data         (smp_data),
    .smp_last         (smp_last),
    .out_data         (out_data),
    .out_valid        (out_valid),
    .out_last         (out_last),
    .out_status       (out_status),
    .out_ready        (out_ready),
    .out_pending      (out_pending),
    .stat_req         (stat_req),
    .stat_ready       (stat_ready),
    .stat_kind        (stat_kind),
    .err_header       (err_header),
    .err_payload      (err_payload),
    .err_field        (err_field),
    .err_decode       (err_decode),
    .err_saturate     (err_saturate),
    .err_config       (err_config),
    .err_noconfig     (err_noconfig),
    .err_table        (err_table),
    .conceal_mb       (conceal_mb),
    .bist_done        (bist_done),
    .bist_fail        (bist_fail),
    .table_valid      (table_valid),
    .cfg_valid        (cfg_valid),
    .cfg_width_mbs    (cfg_width_mbs),
    .cfg_height_mbs   (cfg_height_mbs),
    .cfg_depth_luma   (cfg_depth_luma),
    .cfg_depth_chroma (cfg_depth_chroma),
    .eng_busy         (eng_busy),
    .recon_busy       (recon_busy)
  );

  // Control packets wait until every unit has drained and nothing waits at the output.
  assign pipe_idle = parser_idle & dequant_idle & transform_idle & recon_idle & ~out_pending;

  // MEMORY BIST
  logic bist_en;
  logic [7:0] bist_addr;
  logic [127:0] bist_wdata;
  logic bist_we;
  logic bist_ce_256;
  logic bist_ce_128;
  logic bist_ren;
  logic bist_wen;

  mbist_controller u_mbist (
    .clk                  (core_clk),
    .rst                  (core_rst),
    .scan_en              (scan_en),
    .bist_start           (bist_start),
    .bist_busy            (bist_busy),
    .bist_done            (bist_done),
    .bist_fail            (bist_fail),
    .bist_en              (bist_en),
    .bist_addr            (bist_addr),
    .bist_wdata           (bist_wdata),
    .bist_we              (bist_we),
    .bist_ce_256          (bist_ce_256),
    .bist_ce_128          (bist_ce_128),
    .bist_ren             (bist_ren),
    .bist_wen             (bist_wen),
    .ctx_bank0_rdata      (bank0_rdata),
    .ctx_bank1_rdata      (bank1_rdata),
    .ctx_table_rdata      (table_rdata),
    .top_syntax_rdata     (top_rdata),
    .coef_buf0_rdata      (coef_buf0_rdata),
    .coef_buf1_rdata      (coef_buf1_rdata),
    .line_luma_lo_rdata   (line_luma_lo_rdata),
    .line_luma_hi_rdata   (line_luma_hi_rdata),
    .line_chroma_lo_rdata (line_chroma_lo_rdata),
    .line_chroma_hi_rdata (line_chroma_hi_rdata)
  );

  // MACROS
  sram_ctx_bank u_ctx_bank0 (
    .clk        (core_clk),
    .scan_mode  (scan_mode),
    .ren        (bank0_ren),
    .raddr      (bank0_raddr),
    .rdata      (bank0_rdata),
    .wen        (bank0_wen),
    .waddr      (bank0_waddr),
    .wdata      (bank0_wdata),
    .wmask      (bank0_wmask),
    .bist_en    (bist_en),
    .bist_ren   (bist_ren),
    .bist_raddr (bist_addr[5:0]),
    .bist_wen   (bist_wen),
    .bist_waddr (bist_addr[5:0]),
    .bist_wdata (bist_wdata[63:0])
  );

  sram_ctx_bank u_ctx_bank1 (
    .clk        (core_clk),
    .scan_mode  (scan_mode),
    .ren        (bank1_ren),
    .raddr      (bank1_raddr),
    .rdata      (bank1_rdata),
    .wen        (bank1_wen),
    .waddr      (bank1_waddr),
    .wdata      (bank1_wdata),
    .wmask      (bank1_wmask),
    .bist_en    (bist_en),
    .bist_ren   (bist_ren),
    .bist_raddr (bist_addr[5:0]),
    .bist_wen   (bist_wen),
    .bist_waddr (bist_addr[5:0]),
    .bist_wdata (bist_wdata[63:0])
  );

  sram_256x64 u_ctx_table (
    .clk        (core_clk),
    .scan_mode  (scan_mode),
    .ce         (table_ce),
    .we         (table_we),
    .addr       (table_addr),
    .wdata      (table_wdata),
    .rdata      (table_rdata),
    .bist_en    (bist_en),
    .bist_ce    (bist_ce_256),
    .bist_we    (bist_we),
    .bist_addr  (bist_addr),
    .bist_wdata (bist_wdata[63:0])
  );

  sram_256x64 u_top_syntax (
    .clk        (core_clk),
    .scan_mode  (scan_mode),
    .ce         (top_ce),
    .we         (top_we),
    .addr       (top_addr),
    .wdata      (top_wdata),
    .rdata      (top_rdata),
    .bist_en    (bist_en),
    .bist_ce    (bist_ce_256),
    .bist_we    (bist_we),
    .bist_addr  (bist_addr),
    .bist_wdata (bist_wdata[63:0])
  );

  sram_128x64 u_coef_buf0 (
    .clk        (core_clk),
    .scan_mode  (scan_mode),
    .ce         (coef_buf0_ce),
    .we         (coef_buf0_we),
    .addr       (coef_buf0_addr),
    .wdata      (cbw_data),
    .rdata      (coef_buf0_rdata),
    .bist_en    (bist_en),
    .bist_ce    (bist_ce_128),
    .bist_we    (bist_we),
    .bist_addr  (bist_addr[6:0]),
    .bist_wdata (bist_wdata[63:0])
  );

  sram_128x64 u_coef_buf1 (
    .clk        (core_clk),
    .scan_mode  (scan_mode),
    .ce         (coef_buf1_ce),
    .we         (coef_buf1_we),
    .addr       (coef_buf1_addr),
    .wdata      (cbw_data),
    .rdata      (coef_buf1_rdata),
    .bist_en    (bist_en),
    .bist_ce    (bist_ce_128),
    .bist_we    (bist_we),
    .bist_addr  (bist_addr[6:0]),
    .bist_wdata (bist_wdata[63:0])
  );

  sram_256x128 u_line_luma_lo (
    .clk        (core_clk),
    .scan_mode  (scan_mode),
    .ce         (line_luma_lo_ce),
    .we         (line_luma_lo_we),
    .addr       (line_luma_lo_addr),
    .wdata      (line_luma_lo_wdata),
    .rdata      (line_luma_lo_rdata),
    .bist_en    (bist_en),
    .bist_ce    (bist_ce_256),
    .bist_we    (bist_we),
    .bist_addr  (bist_addr),
    .bist_wdata (bist_wdata)
  );

  sram_256x128 u_line_luma_hi (
    .clk        (core_clk),
    .scan_mode  (scan_mode),
    .ce         (line_luma_hi_ce),
    .we         (line_luma_hi_we),
    .addr       (line_luma_hi_addr),
    .wdata      (line_luma_hi_wdata),
    .rdata      (line_luma_hi_rdata),
    .bist_en    (bist_en),
    .bist_ce    (bist_ce_256),
    .bist_we    (bist_we),
    .bist_addr  (bist_addr),
    .bist_wdata (bist_wdata)
  );

  sram_256x128 u_line_chroma_lo (
    .clk        (core_clk),
    .scan_mode  (scan_mode),
    .ce         (line_chroma_lo_ce),
    .we         (line_chroma_lo_we),
    .addr       (line_chroma_lo_addr),
    .wdata      (line_chroma_lo_wdata),
    .rdata      (line_chroma_lo_rdata),
    .bist_en    (bist_en),
    .bist_ce    (bist_ce_256),
    .bist_we    (bist_we),
    .bist_addr  (bist_addr),
    .bist_wdata (bist_wdata)
  );

  sram_256x128 u_line_chroma_hi (
    .clk        (core_clk),
    .scan_mode  (scan_mode),
    .ce         (line_chroma_hi_ce),
    .we         (line_chroma_hi_we),
    .addr       (line_chroma_hi_addr),
    .wdata      (line_chroma_hi_wdata),
    .rdata      (line_chroma_hi_rdata),
    .bist_en    (bist_en),
    .bist_ce    (bist_ce_256),
    .bist_we    (bist_we),
    .bist_addr  (bist_addr),
    .bist_wdata (bist_wdata)
  );

endmodule
