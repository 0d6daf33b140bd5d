`timescale 1ns / 100ps

module predict_tb;
  import galah_pkg::*;

  parameter int LANES = 4;

  localparam int ERROR_LIMIT = 10;
  localparam int SILENCE_LIMIT = 4000;
  localparam int CYCLE_BUDGET = 200;
  localparam int STEADY_FROM = 4;       // MBs left out of the steady-state mean

  // CLOCK AND RESET
  logic clk = 1'b0;
  logic rst = 1'b1;

  always #5 clk = ~clk;

  // DEVICE
  logic         res_valid = 1'b0;
  logic         res_ready;
  logic [63:0]  res_data = '0;
  logic         res_first = 1'b0;
  mb_info_t     res_info = '0;
  logic         smp_valid;
  logic         smp_ready = 1'b0;
  logic [63:0]  smp_data;
  logic         smp_last;
  logic         recon_busy;
  logic         recon_idle;
  logic [3:0]   depth_luma;
  logic [3:0]   depth_chroma;

  logic [3:0]        line_ce;
  logic [3:0]        line_we;
  logic [3:0][7:0]   line_addr;
  logic [3:0][127:0] line_wdata;
  logic [3:0][127:0] line_rdata;

  intra_predictor #(
    .RECON_LANES (LANES)
  ) dut (
    .clk                  (clk),
    .rst                  (rst),
    .scan_en              (1'b0),
    .cfg_depth_luma       (depth_luma),
    .cfg_depth_chroma     (depth_chroma),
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
    .line_luma_lo_ce      (line_ce[0]),
    .line_luma_lo_we      (line_we[0]),
    .line_luma_lo_addr    (line_addr[0]),
    .line_luma_lo_wdata   (line_wdata[0]),
    .line_luma_lo_rdata   (line_rdata[0]),
    .line_luma_hi_ce      (line_ce[1]),
    .line_luma_hi_we      (line_we[1]),
    .line_luma_hi_addr    (line_addr[1]),
    .line_luma_hi_wdata   (line_wdata[1]),
    .line_luma_hi_rdata   (line_rdata[1]),
    .line_chroma_lo_ce    (line_ce[2]),
    .line_chroma_lo_we    (line_we[2]),
    .line_chroma_lo_addr  (line_addr[2]),
    .line_chroma_lo_wdata (line_wdata[2]),
    .line_chroma_lo_rdata (line_rdata[2]),
    .line_chroma_hi_ce    (line_ce[3]),
    .line_chroma_hi_we    (line_we[3]),
    .line_chroma_hi_addr  (line_addr[3]),
    .line_chroma_hi_wdata (line_wdata[3]),
    .line_chroma_hi_rdata (line_rdata[3])
  );

  for (genvar m = 0; m < 4; m++) begin : g_line
    sram_256x128 u_line (
      .clk        (clk),
      .scan_mode  (1'b0),
      .ce         (line_ce[m]),
      .we         (line_we[m]),
      .addr       (line_addr[m]),
      .wdata      (line_wdata[m]),
      .rdata      (line_rdata[m]),
      .bist_en    (1'b0),
      .bist_ce    (1'b0),
      .bist_we    (1'b0),
      .bist_addr  (8'd0),
      .bist_wdata (128'd0)
    );
  end

  // CASE FILES
  string       case_dir;
  int          valid_percent;
  int          ready_percent;
  int          mb_count;
  logic [$bits(mb_info_t)-1:0] infos [$];
  int          classes [$];           // I_NxN 4x4, I_NxN 8x8, I_16x16, I_PCM, concealed
  logic [63:0] residuals [$];
  logic [64:0] expected [$];

  task automatic read_case();
    int         file;
    int         fields;
    int         value [12];
    logic [63:0] modes;
    logic [64:0] word;
    mb_info_t   info;

    file = $fopen({case_dir, "/case.txt"}, "r");
    if (file == 0) begin
      $display("FAIL cannot open %s/case.txt", case_dir);
      $finish;
    end
    fields = $fscanf(file, "%d %d %d", value[0], value[1], mb_count);
    depth_luma = 4'(value[0]);
    depth_chroma = 4'(value[1]);
    for (int n = 0; n < mb_count; n++) begin
      fields = $fscanf(file, "%d %d %d %d %d %d %d %h %d %d %d %d", value[0], value[1], value[2], value[3],
                       value[4], value[5], value[6], modes, value[8], value[9], value[10], value[11]);
      info = '0;
      info.mb_x = 8'(value[0]);
      info.mb_y = 8'(value[1]);
      info.pic_last = value[2][0];
      info.kind = 2'(value[3]);
      info.t8x8 = value[4][0];
      info.pred16 = 2'(value[5]);
      info.pred_chroma = 2'(value[6]);
      info.pred4 = modes;
      info.avail_left = value[8][0];
      info.avail_top = value[9][0];
      info.avail_topleft = value[10][0];
      info.avail_topright = value[11][0];
      infos.push_back(info);
      classes.push_back((value[3] == 0 && value[4] == 0) ? 0 : value[3] + 1);
    end
    $fclose(file);

    file = $fopen({case_dir, "/res.hex"}, "r");
    while ($fscanf(file, "%h", modes) == 1) begin
      residuals.push_back(modes);
    end
    $fclose(file);
    file = $fopen({case_dir, "/exp.hex"}, "r");
    while ($fscanf(file, "%h", word) == 1) begin
      expected.push_back(word);
    end
    $fclose(file);
    if (residuals.size() != 128 * mb_count || expected.size() != 128 * mb_count) begin
      $display("FAIL case %s holds %0d residual and %0d expected words for %0d macroblocks",
               case_dir, residuals.size(), expected.size(), mb_count);
      $finish;
    end
  endtask

  // RESIDUAL SOURCE
  // The source starts on the edge that releases reset, so the first word is offered
  // in the first cycle after reset.
  int sent = 0;
  bit source_on = 1'b0;

  always @(posedge clk) begin
    if (!source_on) begin
      res_valid <= 1'b0;
    end else begin
      if (res_valid && res_ready) begin
        sent = sent + 1;
      end
      if (!res_valid || res_ready) begin
        if (sent < residuals.size() && $urandom_range(99) < valid_percent) begin
          res_valid <= 1'b1;
          res_data <= residuals[sent];
          res_first <= sent % 128 == 0;
          res_info <= (sent % 128 == 0) ? infos[sent / 128] : mb_info_t'('0);
        end else begin
          res_valid <= 1'b0;
        end
      end
    end
  end

  // SAMPLE CHECK
  int  received = 0;
  int  errors = 0;
  int  cycle = 0;
  int  last_word_cycle = 0;
  int  busy_cycles = 0;
  int  worst [5] = '{0, 0, 0, 0, 0};
  int  worst_mb [5] = '{-1, -1, -1, -1, -1};
  int  silent = 0;
  int  done_cycle [$];                  // cycle of the last word of each MB
  logic [64:0] want;

  function automatic string place(int index);
    int word;
    word = index % 128;
    if (word < 64) begin
      return $sformatf("mb %0d luma block %0d row %0d", index / 128, word / 4, word % 4);
    end
    return $sformatf("mb %0d %s block %0d row %0d", index / 128, (word < 96) ? "cb" : "cr",
                     (word % 32) / 4, word % 4);
  endfunction

  always @(posedge clk) begin
    if (!rst && (^{res_ready, smp_valid, recon_busy, recon_idle, line_ce, line_we}) === 1'bx) begin
      errors = errors + 1;
      if (errors <= ERROR_LIMIT) begin
        $display("ERROR unknown control output in cycle %0d: %b", cycle, {res_ready, smp_valid, recon_busy, recon_idle, line_ce, line_we});
      end
    end
    if (rst && (res_ready || smp_valid)) begin
      errors = errors + 1;
      $display("ERROR a port offers a transfer during reset");
    end
    if (!rst) begin
      cycle = cycle + 1;
      silent = silent + 1;
      if (recon_busy) begin
        busy_cycles = busy_cycles + 1;
      end
      if (smp_valid && smp_ready) begin
        silent = 0;
        if (received >= expected.size()) begin
          errors = errors + 1;
          $display("ERROR extra word %h", smp_data);
        end else begin
          want = expected[received];
          if ({smp_last, smp_data} !== want) begin
            errors = errors + 1;
            if (errors <= ERROR_LIMIT) begin
              $display("ERROR %s: got %0d %h, expected %0d %h", place(received), smp_last, smp_data,
                       want[64], want[63:0]);
            end
          end
        end
        if (received % 128 == 127) begin
          int kind;
          kind = classes[received / 128];
          if (received / 128 > 0 && cycle - last_word_cycle > worst[kind]) begin
            worst[kind] = cycle - last_word_cycle;
            worst_mb[kind] = received / 128;
          end
          last_word_cycle = cycle;
          done_cycle.push_back(cycle);
        end
        received = received + 1;
      end
      smp_ready <= $urandom_range(99) < ready_percent;
    end
  end

  // RUN
  initial begin
    string names [5];
    string next_dir;
    bit    full_rate;
    int    seed;
    int    reset_at;
    bit    one_class;
    real   steady;

    names = '{"I_NxN 4x4", "I_NxN 8x8", "I_16x16", "I_PCM", "concealed"};
    if (!$value$plusargs("case=%s", case_dir)) begin
      $display("FAIL no +case");
      $finish;
    end
    if (!$value$plusargs("valid=%d", valid_percent)) begin
      valid_percent = 100;
    end
    if (!$value$plusargs("ready=%d", ready_percent)) begin
      ready_percent = 100;
    end
    if ($value$plusargs("seed=%d", seed)) begin
      void'($urandom(seed));
    end
    full_rate = valid_percent == 100 && ready_percent == 100;
    read_case();

    repeat (4) @(posedge clk);
    @(negedge clk);
    source_on = 1'b1;
    @(posedge clk);
    rst <= 1'b0;

    // Reset in mid-traffic, then a second stream from its first word; the line
    // macros keep the first stream's samples, which only unavailable neighbours can reach.
    if ($value$plusargs("reset_at=%d", reset_at) && $value$plusargs("next=%s", next_dir)) begin
      while (received < reset_at && silent < SILENCE_LIMIT) begin
        @(posedge clk);
      end
      rst <= 1'b1;
      @(negedge clk);
      source_on = 1'b0;
      repeat (3) @(posedge clk);
      infos.delete();
      classes.delete();
      residuals.delete();
      expected.delete();
      case_dir = next_dir;
      read_case();
      sent = 0;
      received = 0;
      busy_cycles = 0;
      last_word_cycle = cycle;
      done_cycle.delete();
      full_rate = 1'b0;
      @(negedge clk);
      source_on = 1'b1;
      @(posedge clk);
      rst <= 1'b0;
      $display("reset after %0d words, then %s", reset_at, case_dir);
    end

    while (received < expected.size() && silent < SILENCE_LIMIT) begin
      @(posedge clk);
    end
    repeat (20) @(posedge clk);

    if (received < expected.size()) begin
      $display("ERROR stalled after %0d of %0d words (%s)", received, expected.size(), place(received));
      errors = errors + 1;
    end
    if (!recon_idle) begin
      $display("ERROR recon_idle low after the last word");
      errors = errors + 1;
    end
    if (busy_cycles != mb_count * 128 * 4 / LANES) begin
      $display("ERROR recon_busy high for %0d cycles, expected %0d", busy_cycles, mb_count * 128 * 4 / LANES);
      errors = errors + 1;
    end
    for (int k = 0; k < 5; k++) begin
      if (worst_mb[k] >= 0) begin
        $display("cycles per mb, %s: worst %0d at mb %0d", names[k], worst[k], worst_mb[k]);
      end
    end

    // steady-state mean of a case with one kind of MB
    one_class = 1'b1;
    foreach (classes[n]) begin
      if (classes[n] != classes[0]) begin
        one_class = 1'b0;
      end
    end
    steady = -1.0;
    if (full_rate && one_class && mb_count > STEADY_FROM && done_cycle.size() == mb_count) begin
      steady = real'(done_cycle[mb_count - 1] - done_cycle[STEADY_FROM - 1]) / (mb_count - STEADY_FROM);
      $display("steady state, %s: %.1f cycles per mb over mbs %0d to %0d", names[classes[0]], steady,
               STEADY_FROM, mb_count - 1);
    end

    // Four and eight lanes must hold the plan's budget; two lanes halve the rate by design.
    if (full_rate && LANES >= 4) begin
      for (int k = 0; k < 5; k++) begin
        if (worst[k] > CYCLE_BUDGET) begin
          $display("ERROR %s takes %0d cycles per mb, over %0d", names[k], worst[k], CYCLE_BUDGET);
          errors = errors + 1;
        end
      end
      if (steady > CYCLE_BUDGET) begin
        $display("ERROR %s takes %.1f cycles per mb in steady state, over %0d", names[classes[0]], steady,
                 CYCLE_BUDGET);
        errors = errors + 1;
      end
    end
    if (errors == 0) begin
      $display("PASS %s lanes %0d valid %0d%% ready %0d%%: %0d mbs in %0d cycles", case_dir, LANES,
               valid_percent, ready_percent, mb_count, cycle);
    end else begin
      $display("FAIL %s lanes %0d valid %0d%% ready %0d%%: %0d errors", case_dir, LANES,
               valid_percent, ready_percent, errors);
    end
    $finish;
  end

endmodule
