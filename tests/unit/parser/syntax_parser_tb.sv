// Unit bench of the syntax parser with the engine played from the model's bin log.
module syntax_parser_tb;
  timeunit 1ns;
  timeprecision 1ps;
  import galah_pkg::*;

  localparam int INFO_WORDS = ($bits(mb_info_t) + 31) / 32;
  localparam int MAX_BINS = 1 << 20;
  localparam int MAX_BYTES = 1 << 16;
  localparam int MAX_MBS = 4096;
  localparam int MAX_WORDS = 1 << 18;

  // CLOCK AND RESET
  logic clk = 1'b0;
  logic rst = 1'b1;

  always #5 clk = ~clk;

  // DUT PORTS
  logic sl_start;
  logic sl_open;
  logic [15:0] sl_first_mb;
  logic [15:0] sl_end_mb;
  logic [6:0] sl_qp;
  logic [4:0] sl_cb_offset;
  logic [4:0] sl_cr_offset;
  logic sl_t8x8;
  logic sl_abort;
  logic sl_done;
  logic [7:0] cfg_width_mbs;
  logic [7:0] cfg_height_mbs;
  logic [3:0] cfg_depth_luma;
  logic [3:0] cfg_depth_chroma;
  logic pic_flush_req;
  logic pic_flush_done;
  logic [31:0] sd_bits;
  logic [5:0] sd_count;
  logic sd_end;
  logic [5:0] pcm_sd_take;
  logic pcm_sd_align;
  logic ctx_init_req;
  logic [5:0] ctx_init_qp;
  logic ctx_init_done;
  logic eng_init_req;
  logic eng_init_done;
  logic bin_req_valid;
  logic bin_req_ready;
  logic [1:0] bin_req_kind;
  logic [9:0] bin_req_ctx;
  logic [2:0] bin_req_grp;
  logic bin_rsp_valid;
  logic [1:0] bin_rsp_bins;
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

  syntax_parser dut (
    .clk(clk), .rst(rst), .scan_en(1'b0),
    .sl_start(sl_start), .sl_open(sl_open), .sl_first_mb(sl_first_mb), .sl_end_mb(sl_end_mb), .sl_qp(sl_qp),
    .sl_cb_offset(sl_cb_offset), .sl_cr_offset(sl_cr_offset), .sl_t8x8(sl_t8x8), .sl_abort(sl_abort),
    .sl_done(sl_done), .cfg_width_mbs(cfg_width_mbs), .cfg_height_mbs(cfg_height_mbs),
    .cfg_depth_luma(cfg_depth_luma), .cfg_depth_chroma(cfg_depth_chroma), .pic_flush_req(pic_flush_req),
    .pic_flush_done(pic_flush_done), .sd_bits(sd_bits), .sd_count(sd_count), .sd_end(sd_end),
    .pcm_sd_take(pcm_sd_take), .pcm_sd_align(pcm_sd_align), .ctx_init_req(ctx_init_req),
    .ctx_init_qp(ctx_init_qp), .ctx_init_done(ctx_init_done), .eng_init_req(eng_init_req),
    .eng_init_done(eng_init_done), .bin_req_valid(bin_req_valid), .bin_req_ready(bin_req_ready),
    .bin_req_kind(bin_req_kind), .bin_req_ctx(bin_req_ctx), .bin_req_grp(bin_req_grp),
    .bin_rsp_valid(bin_rsp_valid), .bin_rsp_bins(bin_rsp_bins), .grp_hint_valid(grp_hint_valid),
    .grp_hint_id(grp_hint_id), .top_ce(top_ce), .top_we(top_we), .top_addr(top_addr), .top_wdata(top_wdata),
    .top_rdata(top_rdata), .cbw_sel(cbw_sel), .cbw_we(cbw_we), .cbw_addr(cbw_addr), .cbw_data(cbw_data),
    .mb_valid(mb_valid), .mb_ready(mb_ready), .mb_buf(mb_buf), .mb_info(mb_info), .buf_release(buf_release),
    .buf_release_sel(buf_release_sel), .err_decode(err_decode), .err_saturate(err_saturate),
    .conceal_mb(conceal_mb), .parser_idle(parser_idle)
  );

  fakeram_256x64 u_top_syntax (
    .clk(clk), .ce_in(top_ce), .we_in(top_we), .addr_in(top_addr), .wd_in(top_wdata), .rd_out(top_rdata)
  );

  // FAILURES
  int failures = 0;

  task automatic fail(input string message);
    failures++;
    if (failures <= 20) $display("FAIL %0t: %s", $time, message);
    if (failures == 20) $finish;
  endtask

  // SLICE UNDER TEST
  int bin_kind [MAX_BINS];
  int bin_ctx [MAX_BINS];
  int bin_grp [MAX_BINS];
  int bin_value [MAX_BINS];
  int bin_pcm [MAX_BINS];
  logic [7:0] slice_byte [MAX_BYTES];
  int bin_count;
  int byte_count;
  int abort_bin;
  int init_overrun;
  int restart_overrun;
  int slice_error;
  int bin_next;
  int spurious;
  int eng_inits;

  // ENGINE
  // One request in flight; the answer comes one to three cycles after acceptance.
  int rsp_delay;
  logic [1:0] rsp_bins_pending;
  int rsp_bin_last;
  logic abort_after;
  int ctx_done_delay;
  int eng_done_delay;
  int abort_pending;
  logic [31:0] window_pointer;

  // +fast: the engine takes every request and answers in the next cycle, the window and the dequant never
  // stall; the bench then reports the parser's own rate.
  logic trace;
  logic fast;
  int bins_answered;
  longint first_bin_time;
  longint last_bin_time;

  initial begin
    trace = $test$plusargs("trace");
    fast = $test$plusargs("fast");
  end

  always_ff @(posedge clk) begin
    if (trace && bin_req_valid && bin_req_ready)
      $display("%0t req %0d kind %0d ctx %0d grp %0d log %0d/%0d", $time, bin_next, bin_req_kind, bin_req_ctx, bin_req_grp, bin_kind[bin_next], bin_ctx[bin_next]);
    if (trace && bin_rsp_valid) $display("%0t rsp %b", $time, bin_rsp_bins);
    if (trace && mb_valid && mb_ready) $display("%0t handoff %0d kind %0d qp %0d %0d %0d", $time, mb_seen, mb_info.kind, mb_info.qp_y, mb_info.qp_cb, mb_info.qp_cr);
  end

  always_ff @(negedge clk) begin
    bin_req_ready <= fast || ($urandom_range(0, 9) < 7);
    mb_ready <= fast || ($urandom_range(0, 9) < 6);
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      bin_rsp_valid <= 1'b0;
      bin_rsp_bins <= '0;
      rsp_delay <= 0;
      ctx_init_done <= 1'b0;
      eng_init_done <= 1'b0;
      ctx_done_delay <= 0;
      eng_done_delay <= 0;
      sl_abort <= 1'b0;
      abort_pending <= 0;
      bin_next <= 0;
      spurious <= 0;
      eng_inits <= 0;
      window_pointer <= 0;
      bins_answered <= 0;
    end else if (sl_start) begin
      bin_next <= 0;
      spurious <= 0;
      eng_inits <= 0;
      window_pointer <= 0;
    end else begin
      bin_rsp_valid <= 1'b0;
      sl_abort <= 1'b0;
      ctx_init_done <= 1'b0;
      eng_init_done <= 1'b0;

      if (bin_req_valid && bin_req_ready) begin
        int latency;
        logic [1:0] answer;
        int answer_last;
        latency = fast ? 0 : $urandom_range(0, 2);
        if (rsp_delay != 0) fail("request accepted with a response outstanding");
        if (bin_next >= bin_count) begin
          spurious <= spurious + 1;
          answer = 2'b00;
          answer_last = -1;
        end else if (bin_req_kind == BIN_BYPASS2) begin
          if (bin_next + 1 >= bin_count || bin_kind[bin_next] != 1 || bin_kind[bin_next + 1] != 1)
            fail($sformatf("bin %0d: bypass pair where the log has kinds %0d %0d", bin_next, bin_kind[bin_next], bin_kind[bin_next + 1]));
          if (bin_req_grp != 3'd7) fail($sformatf("bin %0d: bypass pair in group %0d", bin_next, bin_req_grp));
          answer = {bin_value[bin_next][0], bin_value[bin_next + 1][0]};
          answer_last = bin_next + 1;
          bin_next <= bin_next + 2;
        end else begin
          if ({30'd0, bin_req_kind} != 32'(bin_kind[bin_next]))
            fail($sformatf("bin %0d: kind %0d, log %0d", bin_next, bin_req_kind, bin_kind[bin_next]));
          else if (bin_req_kind == BIN_DECISION && 32'(bin_req_ctx) != bin_ctx[bin_next])
            fail($sformatf("bin %0d: context %0d, log %0d", bin_next, bin_req_ctx, bin_ctx[bin_next]));
          if (32'(bin_req_grp) != bin_grp[bin_next])
            fail($sformatf("bin %0d: group %0d, log %0d", bin_next, bin_req_grp, bin_grp[bin_next]));
          answer = {1'b0, bin_value[bin_next][0]};
          answer_last = bin_next;
          bin_next <= bin_next + 1;
        end
        if (latency == 0) begin
          bin_rsp_valid <= 1'b1;
          bin_rsp_bins <= answer;
          if (answer_last >= 0 && answer_last == abort_bin) abort_pending <= fast ? 1 : $urandom_range(1, 2);
          if (answer_last >= 0 && bin_pcm[answer_last] >= 0 && bin_value[answer_last] == 1)
            window_pointer <= bin_pcm[answer_last];
        end else begin
          rsp_bins_pending <= answer;
          rsp_bin_last <= answer_last;
        end
        rsp_delay <= latency;
        bins_answered <= bins_answered + 1;
        if (bins_answered == 0) first_bin_time <= $time;
        last_bin_time <= $time;
      end else if (rsp_delay > 1) begin
        rsp_delay <= rsp_delay - 1;
      end else if (rsp_delay == 1) begin
        rsp_delay <= 0;
        bin_rsp_valid <= 1'b1;
        bin_rsp_bins <= rsp_bins_pending;
        if (rsp_bin_last >= 0 && rsp_bin_last == abort_bin) abort_pending <= fast ? 1 : $urandom_range(1, 2);
        if (rsp_bin_last >= 0 && bin_pcm[rsp_bin_last] >= 0 && bin_value[rsp_bin_last] == 1)
          window_pointer <= bin_pcm[rsp_bin_last];
      end

      // The front end raises sl_abort one cycle after the bin that read past the payload; the bench
      // also tries one cycle later.
      if (abort_pending == 1) sl_abort <= 1'b1;
      if (abort_pending != 0) abort_pending <= abort_pending - 1;

      if (ctx_init_req) ctx_done_delay <= $urandom_range(1, 30);
      else if (ctx_done_delay == 1) begin
        ctx_done_delay <= 0;
        ctx_init_done <= 1'b1;
      end else if (ctx_done_delay > 1) ctx_done_delay <= ctx_done_delay - 1;

      if (eng_init_req) begin
        eng_done_delay <= $urandom_range(1, 10);
        eng_inits <= eng_inits + 1;
      end else if (eng_done_delay == 1) begin
        eng_done_delay <= 0;
        eng_init_done <= 1'b1;
        if ((eng_inits == 1 && init_overrun != 0) || (eng_inits > 1 && restart_overrun != 0)) abort_pending <= fast ? 1 : $urandom_range(1, 2);
      end else if (eng_done_delay > 1) eng_done_delay <= eng_done_delay - 1;

      if (pcm_sd_align) window_pointer <= (window_pointer + 7) & ~32'd7;
      else if (pcm_sd_take != 0) window_pointer <= window_pointer + 32'(pcm_sd_take);
    end
  end

  // BIT WINDOW
  // The window is throttled at random before the end of the payload and says sd_end once every
  // remaining bit is in it.
  int window_avail;
  int window_throttle;

  always_ff @(negedge clk) window_throttle <= (!fast && $urandom_range(0, 9) < 2) ? $urandom_range(0, 31) : 32;

  always_comb begin
    window_avail = 8 * byte_count - int'(window_pointer);
    if (window_avail < 0) window_avail = 0;
    for (int i = 0; i < 32; i++) begin
      int bit_index;
      bit_index = int'(window_pointer) + i;
      if (bit_index < 8 * byte_count) sd_bits[31 - i] = slice_byte[bit_index / 8][7 - bit_index % 8];
      else sd_bits[31 - i] = 1'b0;
    end
    if (window_avail <= 32) begin
      sd_count = 6'(window_avail);
      sd_end = 1'b1;
    end else begin
      sd_count = 6'(window_throttle);
      sd_end = 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst && pcm_sd_take != 0 && pcm_sd_take > sd_count && !sd_end) fail("PCM take beyond the window");
  end

  // EXPECTED MBS
  logic [31:0] exp_info [MAX_MBS][INFO_WORDS];
  logic [31:0] exp_mask [MAX_MBS][INFO_WORDS];
  int exp_first_word [MAX_MBS];
  int exp_word_count [MAX_MBS];
  int exp_word_addr [MAX_WORDS];
  logic [63:0] exp_word_data [MAX_WORDS];
  int exp_mbs;
  int exp_errors;
  int exp_concealed;
  int exp_saturated;

  // DEQUANT AND COEFFICIENT BUFFERS
  // The buffers are models of the two macros; a write into a buffer the dequant holds is an error.
  logic [63:0] buffer [2][128];
  logic [1:0] owned;
  int release_delay [2];
  int mb_seen;
  int saw_errors;
  int saw_concealed;
  int saw_saturated;

  function automatic string field_diff(input mb_info_t got, input mb_info_t want);
    string text;
    text = "";
    if (got.mb_x != want.mb_x || got.mb_y != want.mb_y) text = {text, $sformatf(" place %0d,%0d/%0d,%0d", got.mb_x, got.mb_y, want.mb_x, want.mb_y)};
    if (got.kind != want.kind) text = {text, $sformatf(" kind %0d/%0d", got.kind, want.kind)};
    if (got.pic_last != want.pic_last) text = {text, " pic_last"};
    if (got.t8x8 != want.t8x8) text = {text, " t8x8"};
    if (got.pred16 != want.pred16) text = {text, " pred16"};
    if (got.pred_chroma != want.pred_chroma) text = {text, " pred_chroma"};
    if (got.pred4 != want.pred4) text = {text, $sformatf(" pred4 %h/%h", got.pred4, want.pred4)};
    if ({got.avail_left, got.avail_top, got.avail_topleft, got.avail_topright} != {want.avail_left, want.avail_top, want.avail_topleft, want.avail_topright}) text = {text, " avail"};
    if (got.qp_y != want.qp_y || got.qp_cb != want.qp_cb || got.qp_cr != want.qp_cr) text = {text, $sformatf(" qp %0d %0d %0d/%0d %0d %0d", got.qp_y, got.qp_cb, got.qp_cr, want.qp_y, want.qp_cb, want.qp_cr)};
    if (got.cbf_luma != want.cbf_luma || got.cbf_luma_dc != want.cbf_luma_dc) text = {text, $sformatf(" cbf_luma %h/%h", got.cbf_luma, want.cbf_luma)};
    if (got.cbf_cb != want.cbf_cb || got.cbf_cr != want.cbf_cr || got.cbf_cb_dc != want.cbf_cb_dc || got.cbf_cr_dc != want.cbf_cr_dc) text = {text, " cbf_chroma"};
    if (got.dc_luma != want.dc_luma) text = {text, " dc_luma"};
    if (got.dc_cb != want.dc_cb || got.dc_cr != want.dc_cr) text = {text, " dc_chroma"};
    return text;
  endfunction

  always_ff @(posedge clk) begin
    if (rst) begin
      owned <= '0;
      buf_release <= 1'b0;
      release_delay[0] <= 0;
      release_delay[1] <= 0;
    end else begin
      buf_release <= 1'b0;
      if (cbw_we) begin
        if (owned[cbw_sel]) fail($sformatf("write to buffer %0d while the dequant holds it", cbw_sel));
        buffer[cbw_sel][cbw_addr] <= cbw_data;
      end

      if (mb_valid && mb_ready) begin
        mb_info_t want;
        mb_info_t care;
        logic [INFO_WORDS*32-1:0] flat_want;
        logic [INFO_WORDS*32-1:0] flat_care;
        if (mb_seen >= exp_mbs) fail("MB handed over beyond the expected ones");
        else begin
          for (int i = 0; i < INFO_WORDS; i++) begin
            flat_want[32 * i +: 32] = exp_info[mb_seen][i];
            flat_care[32 * i +: 32] = exp_mask[mb_seen][i];
          end
          want = mb_info_t'(flat_want[$bits(mb_info_t)-1:0]);
          care = mb_info_t'(flat_care[$bits(mb_info_t)-1:0]);
          if ((mb_info & care) != (want & care))
            fail($sformatf("MB %0d record:%s", mb_seen, field_diff(mb_info_t'(mb_info & care), mb_info_t'(want & care))));
          for (int w = exp_first_word[mb_seen]; w < exp_first_word[mb_seen] + exp_word_count[mb_seen]; w++) begin
            if (buffer[mb_buf][exp_word_addr[w]] !== exp_word_data[w])
              fail($sformatf("MB %0d word %0d: %h, expected %h", mb_seen, exp_word_addr[w], buffer[mb_buf][exp_word_addr[w]], exp_word_data[w]));
          end
        end
        mb_seen <= mb_seen + 1;
        if (owned[mb_buf]) fail("MB handed over in a buffer that the dequant holds");
        owned[mb_buf] <= 1'b1;
        release_delay[mb_buf] <= fast ? 1 : $urandom_range(2, 150);
      end

      begin
        logic released;
        released = 1'b0;
        for (int b = 0; b < 2; b++) begin
          if (owned[b]) begin
            if (release_delay[b] > 1) release_delay[b] <= release_delay[b] - 1;
            else if (!released) begin
              released = 1'b1;
              buf_release <= 1'b1;
              buf_release_sel <= 1'(b);
              owned[b] <= 1'b0;
            end
          end
        end
      end

      if (err_decode) saw_errors++;
      if (conceal_mb) saw_concealed++;
      if (err_saturate) saw_saturated++;
    end
  end

  // COMMAND FILES
  int command_file;
  int expected_file;
  string vector_dir;

  task automatic load_expected();
    string tag;
    int words;
    int word_total;
    int code;
    exp_mbs = 0;
    word_total = 0;
    forever begin
      code = $fscanf(expected_file, "%s", tag);
      if (code != 1) break;
      if (tag == "M") begin
        code = $fscanf(expected_file, "%d", words);
        for (int i = 0; i < INFO_WORDS; i++) code = $fscanf(expected_file, "%h", exp_info[exp_mbs][i]);
        for (int i = 0; i < INFO_WORDS; i++) code = $fscanf(expected_file, "%h", exp_mask[exp_mbs][i]);
        exp_first_word[exp_mbs] = word_total;
        exp_word_count[exp_mbs] = words;
        for (int w = 0; w < words; w++) begin
          code = $fscanf(expected_file, "%s %d %h", tag, exp_word_addr[word_total], exp_word_data[word_total]);
          word_total++;
        end
        exp_mbs++;
      end else if (tag == "E") begin
        code = $fscanf(expected_file, "%d %d %d", exp_errors, exp_concealed, exp_saturated);
        break;
      end
    end
  endtask

  task automatic run_slice();
    int first;
    int last;
    int qp;
    int cb;
    int cr;
    int t8;
    int code;
    string tag;
    code = $fscanf(command_file, "%d %d %d %d %d %d %d %d %d %d %d %d", first, last, qp, cb, cr, t8, bin_count,
                   abort_bin, init_overrun, restart_overrun, byte_count, slice_error);
    for (int i = 0; i < bin_count; i++)
      code = $fscanf(command_file, "%s %d %d %d %d %d", tag, bin_kind[i], bin_ctx[i], bin_grp[i], bin_value[i], bin_pcm[i]);
    for (int i = 0; i < byte_count; i++) code = $fscanf(command_file, "%s %h", tag, slice_byte[i]);
    repeat ($urandom_range(0, 5)) @(negedge clk);
    sl_first_mb <= 16'(first);
    sl_end_mb <= 16'(last);
    sl_qp <= 7'(qp);
    sl_cb_offset <= 5'(cb);
    sl_cr_offset <= 5'(cr);
    sl_t8x8 <= 1'(t8);
    sl_start <= 1'b1;
    sl_open <= 1'b1;
    @(negedge clk);
    sl_start <= 1'b0;
    while (!sl_done) @(negedge clk);
    sl_open <= 1'b0;
    if (slice_error == 0 && (bin_next != bin_count || spurious != 0))
      fail($sformatf("slice %0d-%0d: %0d of %0d bins used, %0d extra", first, last, bin_next, bin_count, spurious));
    if (slice_error != 0 && spurious > 1)
      fail($sformatf("slice %0d-%0d: %0d requests after the error", first, last, spurious));
  endtask

  initial begin
    string tag;
    int code;
    int width;
    int height;
    int depth_luma;
    int depth_chroma;
    int cycles;
    if (!$value$plusargs("vectors=%s", vector_dir)) vector_dir = "build/parser/v1";
    command_file = $fopen({vector_dir, "/commands.txt"}, "r");
    expected_file = $fopen({vector_dir, "/expected.txt"}, "r");
    if (command_file == 0 || expected_file == 0) begin
      $display("FAIL: no vectors in %s", vector_dir);
      $finish;
    end
    load_expected();
    mb_seen = 0;
    saw_errors = 0;
    saw_concealed = 0;
    saw_saturated = 0;
    bin_count = 0;
    byte_count = 0;
    abort_bin = -1;
    sl_start = 1'b0;
    sl_open = 1'b0;
    sl_first_mb = '0;
    sl_end_mb = '0;
    sl_qp = '0;
    sl_cb_offset = '0;
    sl_cr_offset = '0;
    sl_t8x8 = 1'b0;
    pic_flush_req = 1'b0;
    cfg_width_mbs = 8'd1;
    cfg_height_mbs = 8'd1;
    cfg_depth_luma = 4'd8;
    cfg_depth_chroma = 4'd8;
    repeat (5) @(negedge clk);
    rst <= 1'b0;
    repeat (3) @(negedge clk);
    forever begin
      code = $fscanf(command_file, "%s", tag);
      if (code != 1 || tag == "X") break;
      if (tag == "C") begin
        code = $fscanf(command_file, "%d %d %d %d", width, height, depth_luma, depth_chroma);
        while (!parser_idle) @(negedge clk);
        cfg_width_mbs <= 8'(width);
        cfg_height_mbs <= 8'(height);
        cfg_depth_luma <= 4'(depth_luma);
        cfg_depth_chroma <= 4'(depth_chroma);
        @(negedge clk);
      end else if (tag == "F") begin
        pic_flush_req <= 1'b1;
        while (!pic_flush_done) @(negedge clk);
        pic_flush_req <= 1'b0;
      end else if (tag == "S") begin
        run_slice();
      end
    end
    cycles = 0;
    while (!(parser_idle && mb_seen == exp_mbs) && cycles < 100000) begin
      @(negedge clk);
      cycles++;
    end
    repeat (5) @(negedge clk);
    if (mb_seen != exp_mbs) fail($sformatf("%0d MBs handed over, %0d expected", mb_seen, exp_mbs));
    if (!parser_idle) fail("parser not idle at the end");
    if (saw_errors != exp_errors) fail($sformatf("%0d decoding errors, %0d expected", saw_errors, exp_errors));
    if (saw_concealed != exp_concealed) fail($sformatf("%0d concealed MBs, %0d expected", saw_concealed, exp_concealed));
    if (saw_saturated != exp_saturated) fail($sformatf("%0d saturated levels, %0d expected", saw_saturated, exp_saturated));
    $display("%s: %0d MBs, %0d errors, %0d concealed, %0d saturated, %0t", vector_dir, mb_seen, saw_errors,
             saw_concealed, saw_saturated, $time);
    if (fast) $display("RATE %0d bins in %0d cycles", bins_answered, (last_bin_time - first_bin_time) / 10 + 1);
    if (failures == 0) $display("PARSER PASS");
    else $display("PARSER FAIL (%0d)", failures);
    $finish;
  end

  initial begin
    #20ms;
    $display("PARSER FAIL: watchdog");
    $finish;
  end

endmodule
