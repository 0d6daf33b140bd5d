// Four-state check that no output of the front end, the output stage or the BIST controller is unknown after reset.
module reset_x_tb;

  logic clk = 1'b0;
  logic rst = 1'b1;

  always #5 clk = ~clk;

  // STREAM FRONT END
  logic in_ready;
  logic sl_start;
  logic sl_open;
  logic [15:0] sl_first_mb;
  logic [15:0] sl_end_mb;
  logic [6:0] sl_qp;
  logic [4:0] sl_cb_offset;
  logic [4:0] sl_cr_offset;
  logic sl_t8x8;
  logic sl_abort;
  logic [31:0] sd_bits;
  logic [5:0] sd_count;
  logic sd_end;
  logic cfg_valid;
  logic [7:0] cfg_width_mbs;
  logic [7:0] cfg_height_mbs;
  logic [3:0] cfg_depth_luma;
  logic [3:0] cfg_depth_chroma;
  logic [383:0] cfg_scale4x4_flat;
  logic [511:0] cfg_scale8x8_flat;
  logic table_valid;
  logic pic_flush_req;
  logic tbl_we;
  logic [7:0] tbl_addr;
  logic [63:0] tbl_wdata;
  logic stat_req;
  logic stat_kind;
  logic [5:0] frontend_errors;
  logic bist_start;

  stream_frontend u_frontend (
    .clk               (clk),
    .rst               (rst),
    .scan_en           (1'b0),
    .in_data           (32'bx),
    .in_valid          (1'b0),
    .in_ready          (in_ready),
    .sl_start          (sl_start),
    .sl_open           (sl_open),
    .sl_first_mb       (sl_first_mb),
    .sl_end_mb         (sl_end_mb),
    .sl_qp             (sl_qp),
    .sl_cb_offset      (sl_cb_offset),
    .sl_cr_offset      (sl_cr_offset),
    .sl_t8x8           (sl_t8x8),
    .sl_done           (1'b0),
    .sl_abort          (sl_abort),
    .sd_bits           (sd_bits),
    .sd_count          (sd_count),
    .sd_end            (sd_end),
    .sd_take           (6'd0),
    .sd_align          (1'b0),
    .cfg_valid         (cfg_valid),
    .cfg_width_mbs     (cfg_width_mbs),
    .cfg_height_mbs    (cfg_height_mbs),
    .cfg_depth_luma    (cfg_depth_luma),
    .cfg_depth_chroma  (cfg_depth_chroma),
    .cfg_scale4x4_flat (cfg_scale4x4_flat),
    .cfg_scale8x8_flat (cfg_scale8x8_flat),
    .table_valid       (table_valid),
    .pic_flush_req     (pic_flush_req),
    .pic_flush_done    (1'b0),
    .pipe_idle         (1'b1),
    .tbl_we            (tbl_we),
    .tbl_addr          (tbl_addr),
    .tbl_wdata         (tbl_wdata),
    .stat_req          (stat_req),
    .stat_ready        (1'b0),
    .stat_kind         (stat_kind),
    .err_header        (frontend_errors[0]),
    .err_payload       (frontend_errors[1]),
    .err_field         (frontend_errors[2]),
    .err_config        (frontend_errors[3]),
    .err_noconfig      (frontend_errors[4]),
    .err_table         (frontend_errors[5]),
    .bist_start        (bist_start),
    .bist_done         (1'b0)
  );

  // SAMPLE OUTPUT
  logic smp_ready;
  logic [63:0] out_data;
  logic out_valid;
  logic out_last;
  logic out_status;
  logic out_pending;
  logic stat_ready;

  sample_output u_output (
    .clk              (clk),
    .rst              (rst),
    .scan_en          (1'b0),
    .smp_valid        (1'b0),
    .smp_ready        (smp_ready),
    .smp_data         (64'bx),
    .smp_last         (1'bx),
    .out_data         (out_data),
    .out_valid        (out_valid),
    .out_last         (out_last),
    .out_status       (out_status),
    .out_ready        (1'b0),
    .out_pending      (out_pending),
    .stat_req         (1'b0),
    .stat_ready       (stat_ready),
    .stat_kind        (1'b0),
    .err_header       (1'b0),
    .err_payload      (1'b0),
    .err_field        (1'b0),
    .err_decode       (1'b0),
    .err_saturate     (1'b0),
    .err_config       (1'b0),
    .err_noconfig     (1'b0),
    .err_table        (1'b0),
    .conceal_mb       (1'b0),
    .bist_done        (1'b0),
    .bist_fail        (10'd0),
    .table_valid      (1'b0),
    .cfg_valid        (1'b0),
    .cfg_width_mbs    (8'd0),
    .cfg_height_mbs   (8'd0),
    .cfg_depth_luma   (4'd8),
    .cfg_depth_chroma (4'd8),
    .eng_busy         (1'b0),
    .recon_busy       (1'b0)
  );

  // MEMORY BIST
  logic bist_busy;
  logic bist_done;
  logic [9:0] bist_fail;
  logic bist_en;
  logic [7:0] bist_addr;
  logic [127:0] bist_wdata;
  logic bist_we;
  logic bist_ce_256;
  logic bist_ce_128;
  logic bist_ren;
  logic bist_wen;

  mbist_controller u_mbist (
    .clk                  (clk),
    .rst                  (rst),
    .scan_en              (1'b0),
    .bist_start           (1'b0),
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
    .ctx_bank0_rdata      (64'bx),
    .ctx_bank1_rdata      (64'bx),
    .ctx_table_rdata      (64'bx),
    .top_syntax_rdata     (64'bx),
    .coef_buf0_rdata      (64'bx),
    .coef_buf1_rdata      (64'bx),
    .line_luma_lo_rdata   (128'bx),
    .line_luma_hi_rdata   (128'bx),
    .line_chroma_lo_rdata (128'bx),
    .line_chroma_hi_rdata (128'bx)
  );

  // CHECK
  int unknown = 0;

  task automatic check(input string name, input logic [1023:0] value, input int width);
    for (int index = 0; index < width; index++) begin
      if (value[index] === 1'bx || value[index] === 1'bz) begin
        $display("ERROR: %s bit %0d unknown after reset", name, index);
        unknown++;
        break;
      end
    end
  endtask

  initial begin
    repeat (4) @(negedge clk);
    rst = 1'b0;
    repeat (3) @(negedge clk);
    check("in_ready", in_ready, 1);
    check("slice control", {sl_start, sl_open, sl_abort, sd_end}, 4);
    check("sd_count", sd_count, 6);
    check("sd_bits", sd_bits, 32);
    check("slice fields", {sl_first_mb, sl_end_mb, sl_qp, sl_cb_offset, sl_cr_offset, sl_t8x8}, 50);
    check("configuration", {cfg_valid, cfg_width_mbs, cfg_height_mbs, cfg_depth_luma, cfg_depth_chroma}, 25);
    check("cfg_scale4x4_flat", cfg_scale4x4_flat, 384);
    check("cfg_scale8x8_flat", cfg_scale8x8_flat, 512);
    check("requests", {table_valid, pic_flush_req, tbl_we, tbl_addr, stat_req, stat_kind, bist_start}, 14);
    check("front end errors", frontend_errors, 6);
    check("output control", {smp_ready, out_valid, out_last, out_status, out_pending, stat_ready}, 6);
    check("out_data", out_data, 64);
    check("BIST control", {bist_busy, bist_done, bist_fail, bist_en, bist_we, bist_ce_256, bist_ce_128, bist_ren,
                           bist_wen, bist_addr}, 26);
    check("bist_wdata", bist_wdata, 128);
    if (unknown == 0) begin
      $display("RESET X PASS");
    end else begin
      $display("RESET X FAIL");
    end
    $finish;
  end

endmodule
