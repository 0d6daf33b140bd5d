`timescale 1ns / 1ps

module galah_cabac_tb;

  // BENCH LIMITS
  localparam int ERROR_LIMIT = 16;              // errors printed
  localparam int STOP_LIMIT = 512;              // errors that end the run early
  localparam int RESET_CYCLES = 10;             // initial reset, in cycles of each clock
  localparam int CORE_PULSE_CYCLES = 6;
  localparam int FAB_PULSE_CYCLES = 6;
  localparam int QUIET_CYCLES = 400;            // no extra word may follow the last expected one
  localparam int SILENCE_LIMIT = 40000;         // cycles without an output word
  localparam int MB_CYCLE_LIMIT = 411;          // sustained cycles per MB
  localparam int RECON_CYCLE_LIMIT = 200;       // reconstruction cycles per MB of every type
  localparam real FAB_PERIOD_NS = 1.0;
  localparam real FAB_OFFSET_NS = 0.313;

  // PORTS
  logic core_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic fab_clk = 1'b0;
  logic fab_rst_n = 1'b0;
  logic [31:0] in_data = '0;
  logic in_valid = 1'b0;
  logic in_ready;
  logic [63:0] out_data;
  logic out_valid;
  logic out_last;
  logic out_status;
  logic out_ready = 1'b0;
  logic [271:0] dma_in = '0;
  logic [271:0] dma_out;
  logic scan_en = 1'b0;
  logic scan_mode = 1'b0;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;

  galah_cabac dut (
    .core_clk   (core_clk),
    .core_rst_n (core_rst_n),
    .fab_clk    (fab_clk),
    .fab_rst_n  (fab_rst_n),
    .in_data    (in_data),
    .in_valid   (in_valid),
    .in_ready   (in_ready),
    .out_data   (out_data),
    .out_valid  (out_valid),
    .out_last   (out_last),
    .out_status (out_status),
    .out_ready  (out_ready),
    .dma_in     (dma_in),
    .dma_out    (dma_out),
    .scan_en    (scan_en),
    .scan_mode  (scan_mode),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // RUN SETTINGS
  string test_name;
  string case_name;
  string after_name;                            // second stream of the core reset run
  string case_dir;
  int seed;
  real core_period_ns;
  bit trace = 1'b0;
  int in_gap_percent = 0;
  int out_stall_percent = 0;
  bit core_pulse_enabled = 1'b0;
  bit fab_pulse_enabled = 1'b0;
  bit dma_full_rate = 1'b0;                     // new DMA word on every fab_clk cycle
  bit settings_done = 1'b0;

  // CASE DATA
  logic [31:0] in_words[$];
  logic [67:0] expected_first[$];
  logic [67:0] expected_after[$];
  int info_first[string];
  int info_after[string];
  int reset_word = -1;
  int reset_floor = -1;                         // earliest word for the reset with stalls on
  int measure_word = -1;
  int cycle_limit;

  // BOOKKEEPING
  int errors = 0;
  string checks[$];
  int core_cycle = 0;
  int fab_cycle = 0;
  bit finished = 1'b0;

  // REPORTING

  function automatic void fail(string message);
    errors++;
    if (errors <= ERROR_LIMIT)
      $display("ERROR %t: %s", $realtime, message);
  endfunction

  function automatic void note_check(string label, bit ok, string detail);
    string verdict;
    verdict = ok ? "ok" : "failed";
    checks.push_back($sformatf("CHECK %s %s: %s", label, detail, verdict));
    if (!ok)
      fail($sformatf("%s check failed (%s)", label, detail));
  endfunction

  // CASE FILES

  function automatic void load_input(string name);
    int fd;
    logic [31:0] word;
    fd = $fopen({case_dir, "/", name, ".in.hex"}, "r");
    if (fd == 0) begin
      fail($sformatf("cannot open %s/%s.in.hex", case_dir, name));
      return;
    end
    while ($fscanf(fd, "%h", word) == 1)
      in_words.push_back(word);
    $fclose(fd);
  endfunction

  function automatic void load_expected(string name, ref logic [67:0] words[$]);
    int fd;
    logic [67:0] word;
    fd = $fopen({case_dir, "/", name, ".out.hex"}, "r");
    if (fd == 0) begin
      fail($sformatf("cannot open %s/%s.out.hex", case_dir, name));
      return;
    end
    while ($fscanf(fd, "%h", word) == 1)
      words.push_back(word);
    $fclose(fd);
  endfunction

  function automatic void load_info(string name, ref int info[string]);
    int fd;
    string line;
    string key;
    int value;
    fd = $fopen({case_dir, "/", name, ".info"}, "r");
    if (fd == 0) begin
      fail($sformatf("cannot open %s/%s.info", case_dir, name));
      return;
    end
    while ($fgets(line, fd) > 0) begin
      if ($sscanf(line, "%s %d", key, value) == 2)
        info[key] = value;
    end
    $fclose(fd);
  endfunction

  // SETTINGS

  initial begin
    if (!$value$plusargs("test=%s", test_name))
      test_name = "modes";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("period_ns=%f", core_period_ns))
      core_period_ns = 1.25;
    if (!$value$plusargs("cases=%s", case_dir))
      case_dir = "tests/cases";
    trace = $test$plusargs("trace");
    void'($urandom(seed));
    $timeformat(-9, 3, " ns", 0);

    case (test_name)
      "sustained", "virus", "virus_recipe", "modes", "slices", "config", "errors", "bist", "review":
        case_name = test_name;
      "backpressure": begin
        case_name = "slices";
        in_gap_percent = 30;
        out_stall_percent = 45;
      end
      "core_reset": begin
        case_name = "reset_a";
        after_name = "reset_b";
        core_pulse_enabled = 1'b1;
      end
      "core_reset_stall": begin
        case_name = "reset_a";
        after_name = "reset_b";
        core_pulse_enabled = 1'b1;
        in_gap_percent = 30;
        out_stall_percent = 45;
      end
      "fab_reset": begin
        case_name = "config";
        fab_pulse_enabled = 1'b1;
      end
      default:
        fail($sformatf("unknown test %s", test_name));
    endcase
    dma_full_rate = test_name == "virus" || test_name == "virus_recipe";
    void'($value$plusargs("case=%s", case_name));
    void'($value$plusargs("after=%s", after_name));

    load_input(case_name);
    load_expected(case_name, expected_first);
    load_info(case_name, info_first);
    if (core_pulse_enabled) begin
      load_input(after_name);
      load_expected(after_name, expected_after);
      load_info(after_name, info_after);
      if (info_first.exists("reset_word"))
        reset_word = info_first["reset_word"];
      else
        fail($sformatf("%s.info gives no reset_word", case_name));

      // first payload word of the packet that holds reset_word
      reset_floor = reset_word;
      while (reset_floor > 0 && in_words[reset_floor - 1][31:8] != 24'h000001)
        reset_floor--;
      reset_floor++;
      reset_floor = (reset_word - 64 > reset_floor) ? reset_word - 64 : reset_floor;
    end
    if (info_first.exists("measure_from_word"))
      measure_word = info_first["measure_from_word"];
    if (test_name == "sustained" && measure_word < 0)
      fail($sformatf("%s.info gives no measure_from_word", case_name));
    if (in_words.size() == 0 || expected_first.size() == 0)
      fail($sformatf("case %s is empty", case_name));

    cycle_limit = 100000 + 32 * (in_words.size() + expected_first.size() + expected_after.size());
    $display("test %s: case %s%s, %0d input words, %0d expected words, seed %0d, core_clk %.3f ns",
             test_name, case_name, core_pulse_enabled ? {" then ", after_name} : "",
             in_words.size(), expected_first.size() + expected_after.size(), seed, core_period_ns);
    settings_done = 1'b1;
    if (errors != 0)
      finish_run();
  end

  // CLOCKS

  initial begin
    wait (settings_done);
    forever #(core_period_ns / 2.0) core_clk = ~core_clk;
  end

  initial begin
    wait (settings_done);
    #(FAB_OFFSET_NS);
    forever #(FAB_PERIOD_NS / 2.0) fab_clk = ~fab_clk;
  end

  // CORE DOMAIN
  // Every input is driven and every output sampled at the falling edge of its clock, so the
  // bench sees exactly what the next rising edge sees. A handshake decided at a falling edge
  // completes at the following rising edge.

  bit core_sync_first = 1'b0;                   // model of the two-flop reset synchronizer
  bit core_sync_second = 1'b0;
  bit core_reset_taken;
  bit core_closed;

  int in_index = 0;
  bit in_fire = 1'b0;
  int in_gap = 0;

  bit out_fire = 1'b0;
  logic [63:0] held_data;
  logic held_last;
  logic held_status;
  bit held_waiting = 1'b0;
  int out_index_first = 0;
  int out_index_after = 0;
  bit after_phase = 1'b0;
  int last_output_cycle = 0;
  int longest_silence = 0;
  int quiet_count = 0;

  int sample_words = 0;
  int wrong_words = 0;
  int last_wrong_mb = -1;
  int wrong_mbs[$];                             // MB of every wrong word, status words with the MB before
  int errors_before_after = 0;
  int pictures_first = 0;
  int pictures_after = 0;
  int concealed_reported = 0;
  int concealed_last_status = -1;
  int status_words = 0;

  int measure_start_cycle = -1;
  int mb_done_cycle[$];                         // edge of the last sample word of each MB, first stream
  real measure_start_time;
  real measure_end_time;
  int activity_cycle[$];
  real activity_time[$];
  logic [63:0] activity_data[$];

  int core_pulse_state = 0;                     // 0 waiting, 1 low, 2 released
  int core_pulse_count = 0;
  int core_pulse_start = 0;
  int core_pulse_word = -1;
  int closed_violations = 0;
  int core_closed_first = -1;
  int core_closed_last = -1;
  bit held_word_reset = 1'b0;
  int core_release_cycle = -1;
  int first_accept_after = -1;
  int first_after_status = -1;
  bit first_after_status_ok = 1'b0;
  bit fab_pulse_request = 1'b0;

  function automatic string locate(int ordinal);
    int word;
    string plane;
    int block;
    word = ordinal % 128;
    if (word < 64) begin
      plane = "luma";
      block = word / 4;
    end else if (word < 96) begin
      plane = "Cb";
      block = (word - 64) / 4;
    end else begin
      plane = "Cr";
      block = (word - 96) / 4;
    end
    return $sformatf("MB %0d of the stream, %s 4x4 block %0d, row %0d", ordinal / 128, plane, block, word % 4);
  endfunction

  // Only a prefix of the first stream comes out when the core is reset in mid-run.
  function automatic bit stream_done();
    if (in_index < in_words.size())
      return 1'b0;
    if (core_pulse_enabled)
      return after_phase && out_index_after >= expected_after.size();
    return out_index_first >= expected_first.size();
  endfunction

  // Compare one accepted output word with the next expected word of the current stream.
  function automatic void take_output(logic [63:0] data, logic last, logic status);
    logic [67:0] expected;
    bit compare_data;
    int index;
    string where;

    if (!after_phase) begin
      if (out_index_first >= expected_first.size()) begin
        fail($sformatf("extra output word %016h (status %0d, last %0d) after %0d expected words",
                       data, status, last, expected_first.size()));
        return;
      end
      index = out_index_first;
      expected = expected_first[out_index_first];
      out_index_first++;
    end else begin
      if (out_index_after >= expected_after.size()) begin
        fail($sformatf("extra output word %016h (status %0d, last %0d) after %0d expected words of %s",
                       data, status, last, expected_after.size(), after_name));
        return;
      end
      index = out_index_after;
      expected = expected_after[out_index_after];
      out_index_after++;
    end

    if (trace)
      $display("OUT %s %05d %01h%016h", after_phase ? "after" : "first", index, {2'b00, status, last}, data);
    compare_data = !expected[67];
    where = status ? "status word" : locate(sample_words);
    // print the first few wrong words, then only the first wrong word of each MB
    if (status !== expected[65] || last !== expected[64] || (compare_data && data !== expected[63:0])) begin
      wrong_words++;
      wrong_mbs.push_back(status ? (sample_words - 1) / 128 : sample_words / 128);
      if (wrong_words <= 4 || sample_words / 128 != last_wrong_mb || status)
        fail($sformatf("%s word %0d (%s): got status %0d last %0d data %016h, expected status %0d last %0d data %016h",
                       after_phase ? after_name : case_name, index, where, status, last, data,
                       expected[65], expected[64], compare_data ? expected[63:0] : 64'h0));
      else
        errors++;
      last_wrong_mb = status ? -1 : sample_words / 128;
    end

    if (!status)
      sample_words++;
    if (!status && !after_phase && sample_words % 128 == 0)
      mb_done_cycle.push_back(core_cycle);
    if (last && !after_phase)
      pictures_first++;
    if (last && after_phase)
      pictures_after++;
    if (status && !expected[67]) begin
      status_words++;
      concealed_reported += int'(data[63:48]);
      concealed_last_status = int'(data[63:48]);
    end
    if (status && expected[67]) begin
      activity_cycle.push_back(core_cycle);
      activity_time.push_back($realtime);
      activity_data.push_back(data);
    end
    if (after_phase && status && first_after_status < 0) begin
      first_after_status = index;
      first_after_status_ok = compare_data && data === expected[63:0];
    end
    if (!after_phase && out_index_first == expected_first.size())
      measure_end_time = $realtime;
    if (core_cycle - last_output_cycle > longest_silence)
      longest_silence = core_cycle - last_output_cycle;
    last_output_cycle = core_cycle;
  endfunction

  always @(negedge core_clk) begin
    if (!finished) begin
      core_cycle++;

      // synchronizer model for the rising edge just passed
      core_reset_taken = !core_sync_second;
      core_sync_second = core_sync_first;
      core_sync_first = core_rst_n;
      core_closed = !core_sync_second;

      // handshakes of that edge
      if (in_fire) begin
        if (in_index == measure_word) begin
          measure_start_cycle = core_cycle;
          measure_start_time = $realtime;
        end
        if (core_pulse_state == 2 && first_accept_after < 0)
          first_accept_after = core_cycle;
        in_index++;
      end
      if (out_fire)
        take_output(held_data, held_last, held_status);

      // the second stream starts at the first edge where the logic takes the pulse
      if (core_pulse_enabled && core_pulse_state != 0 && core_reset_taken && !after_phase) begin
        after_phase = 1'b1;
        sample_words = 0;
        last_wrong_mb = -1;
        errors_before_after = errors;
      end

      // held word, unless the reset gate has closed the port
      if (held_waiting && !core_closed && !core_reset_taken) begin
        if (out_valid !== 1'b1)
          fail("out_valid fell before its word was taken");
        else if (out_data !== held_data || out_last !== held_last || out_status !== held_status)
          fail($sformatf("output word changed while stalled: %016h to %016h", held_data, out_data));
      end

      // port rules
      if (core_cycle > 2) begin
        if ($isunknown(in_ready))
          fail("in_ready is unknown");
        if ($isunknown(out_valid))
          fail("out_valid is unknown");
        if (out_valid === 1'b1 && $isunknown({out_data, out_last, out_status}))
          fail("output word is unknown while out_valid is high");
      end
      // The pin is sampled low first at edge p and the synchronizer output falls after edge p + 1,
      // so the gated ports must read low at edges p + 2 up to the second edge after the pin is
      // sampled high again. The model flags exactly those edges.
      if (core_closed && core_cycle > 2) begin
        if (in_ready !== 1'b0 || out_valid !== 1'b0) begin
          closed_violations++;
          fail($sformatf("in_ready %b, out_valid %b at core edge %0d while the logic takes reset",
                         in_ready, out_valid, core_cycle + 1));
        end
        if (core_pulse_state != 0) begin
          if (core_closed_first < 0) begin
            core_closed_first = core_cycle + 1;
            held_word_reset = held_waiting;
          end
          core_closed_last = core_cycle + 1;
        end
      end

      // initial reset
      if (core_cycle == RESET_CYCLES)
        core_rst_n = 1'b1;

      // fab reset request in mid-traffic
      if (fab_pulse_enabled && in_index >= in_words.size() / 2)
        fab_pulse_request = 1'b1;

      // stream source, holding an offered word until it is taken and driving junk in gaps
      if (core_cycle > RESET_CYCLES && (!in_valid || in_fire)) begin
        in_valid = 1'b0;
        in_data = $urandom;
        if (in_gap > 0)
          in_gap--;
        else if (in_fire && in_gap_percent > 0 && $urandom_range(99) < in_gap_percent)
          in_gap = $urandom_range(3);
        else if (in_index < in_words.size()) begin
          in_valid = 1'b1;
          in_data = in_words[in_index];
        end
      end

      // core reset pulse while the word at reset_word is offered, or with stalls on, a little
      // earlier in the same payload once an output word is waiting, so that the reset meets it
      case (core_pulse_state)
        0:
          if (core_pulse_enabled && in_valid && core_cycle > RESET_CYCLES
              && (in_index == reset_word || (out_stall_percent > 0 && in_index >= reset_floor
                                              && out_valid === 1'b1))) begin
            core_rst_n = 1'b0;
            core_pulse_word = in_index;
            core_pulse_start = core_cycle + 1;
            core_pulse_count = 0;
            core_pulse_state = 1;
          end
        1: begin
          core_pulse_count++;
          if (core_pulse_count == CORE_PULSE_CYCLES) begin
            core_rst_n = 1'b1;
            core_release_cycle = core_cycle + 1;
            core_pulse_state = 2;
          end
        end
        default: ;
      endcase

      // sink, stalled through the core reset pulse when stalls are on so that a held word meets it
      if (core_cycle > RESET_CYCLES)
        out_ready = (out_stall_percent == 0) || (core_pulse_state != 1 && $urandom_range(99) >= out_stall_percent);

      in_fire = in_valid && in_ready === 1'b1;
      out_fire = out_valid === 1'b1 && out_ready;
      held_waiting = out_valid === 1'b1 && !out_ready;
      held_data = out_data;
      held_last = out_last;
      held_status = out_status;

      // end of the run
      if (stream_done()) begin
        quiet_count++;
        if (quiet_count > QUIET_CYCLES)
          finish_run();
      end
      if (errors > STOP_LIMIT)
        finish_run();

      // watchdogs
      if (core_cycle - last_output_cycle > SILENCE_LIMIT) begin
        fail($sformatf("no output word for %0d cycles (input word %0d of %0d, output word %0d of %0d)",
                       SILENCE_LIMIT, in_index, in_words.size(), out_index_first + out_index_after,
                       expected_first.size() + expected_after.size()));
        finish_run();
      end
      if (core_cycle > cycle_limit) begin
        fail($sformatf("run exceeds %0d cycles", cycle_limit));
        finish_run();
      end
    end
  end

  // FAB DOMAIN
  // The DMA pipeline is modelled as its three registers on fab_clk with a synchronous reset from
  // a two-flop synchronizer. The stages take reset at the second rising edge after the pin is
  // first sampled low, so dma_out is zero from that edge. After release the first stage loads at
  // the second rising edge after the pin is sampled high, and that word leaves two edges later.

  bit fab_sync_first = 1'b0;
  bit fab_sync_second = 1'b0;
  bit fab_in_reset = 1'b1;
  logic [271:0] stage[3];
  bit stage_tag[3];
  int dma_errors = 0;
  int dma_words = 0;
  int fab_pulse_state = 0;
  int fab_pulse_count = 0;
  int fab_zero_words = 0;
  bit fab_first_access_seen = 1'b0;
  bit fab_first_access_ok = 1'b0;
  logic [287:0] dma_random;

  always @(negedge fab_clk) begin
    if (!finished) begin
      fab_cycle++;

      // pipeline model for the rising edge just passed
      if (!fab_sync_second) begin
        stage[0] = '0;
        stage[1] = '0;
        stage[2] = '0;
        stage_tag[0] = 1'b0;
        stage_tag[1] = 1'b0;
        stage_tag[2] = 1'b0;
        fab_in_reset = 1'b1;
      end else begin
        stage[2] = stage[1];
        stage[1] = stage[0];
        stage[0] = dma_in;
        stage_tag[2] = stage_tag[1];
        stage_tag[1] = stage_tag[0];
        stage_tag[0] = fab_in_reset && fab_pulse_state == 2;
        fab_in_reset = 1'b0;
      end
      fab_sync_second = fab_sync_first;
      fab_sync_first = fab_rst_n;

      // compare
      if (fab_cycle > 4) begin
        dma_words++;
        if (dma_out !== stage[2]) begin
          dma_errors++;
          if (dma_errors <= 4)
            fail($sformatf("dma_out at fab edge %0d is %068h, expected %068h", fab_cycle, dma_out, stage[2]));
        end
        if (fab_pulse_state != 0 && stage[2] == '0 && dma_out === '0)
          fab_zero_words++;
        if (stage_tag[2]) begin
          fab_first_access_seen = 1'b1;
          fab_first_access_ok = dma_out === stage[2];
        end
      end

      // resets
      if (fab_cycle == RESET_CYCLES)
        fab_rst_n = 1'b1;
      case (fab_pulse_state)
        0:
          if (fab_pulse_request && fab_cycle > RESET_CYCLES) begin
            fab_rst_n = 1'b0;
            fab_pulse_count = 0;
            fab_pulse_state = 1;
          end
        1: begin
          fab_pulse_count++;
          if (fab_pulse_count == FAB_PULSE_CYCLES) begin
            fab_rst_n = 1'b1;
            fab_pulse_state = 2;
          end
        end
        default: ;
      endcase

      // random bus traffic
      // Every run but the two virus streams holds each word for two cycles, because the sustained run
      // must give the activity of a typical bus load and only a virus may use the full bandwidth.
      if (dma_full_rate || fab_cycle % 2 == 0) begin
        for (int i = 0; i < 9; i++)
          dma_random[32 * i +: 32] = $urandom;
        dma_in = dma_random[271:0];
      end
    end
  end

  // END OF RUN

  // Mean cycles per MB from the last word of MB first + skip - 1 to that of MB first + count - 1, so that
  // the first MBs, which fill the pipeline, are left out.
  function automatic real steady_cycles_per_mb(int first, int count, int skip);
    if (skip < 1 || skip >= count || first + count > mb_done_cycle.size())
      return -1.0;
    return real'(mb_done_cycle[first + count - 1] - mb_done_cycle[first + skip - 1]) / (count - skip);
  endfunction

  // A sub-case of the review case runs from its first MB to the next sub-case's first MB.
  function automatic void review_check(string label, string key, string detail);
    int first;
    int next;
    bit ok;
    if (!info_first.exists(key)) begin
      fail($sformatf("%s.info gives no %s", case_name, key));
      return;
    end
    first = info_first[key];
    next = info_first.exists("mbs") ? info_first["mbs"] : first + 1;
    foreach (info_first[other])
      if (other.substr(0, 0) == "s" && other.len() > 9 && other.substr(other.len() - 9, other.len() - 1) == "_first_mb"
          && info_first[other] > first && info_first[other] < next)
        next = info_first[other];
    ok = 1'b1;
    foreach (wrong_mbs[i])
      if (wrong_mbs[i] >= first && wrong_mbs[i] < next)
        ok = 1'b0;
    note_check(label, ok, $sformatf("%s, MBs %0d to %0d", detail, first, next - 1));
  endfunction

  task automatic finish_run();
    int mbs;
    int window;
    int cycles_per_mb;
    int first_mb;
    int steady_mb;
    real steady_rate;
    logic [31:0] engine_busy;
    logic [31:0] recon_busy;
    string stream;
    bit complete;
    bit clean;

    if (finished)
      return;
    finished = 1'b1;
    complete = stream_done();
    if (core_pulse_enabled) begin
      $display("core reset pin low from edge %0d to %0d, ports closed from edge %0d to %0d, first word taken at edge %0d",
               core_pulse_start, core_release_cycle - 1, core_closed_first, core_closed_last, first_accept_after);
      $display("%0d words of %s came out before the reset, %0d of %s after it", out_index_first, case_name,
               out_index_after, after_name);
      if (held_word_reset)
        $display("an output word was held by out_ready when the ports closed");
    end

    if (complete) begin
      // picture counts
      if (core_pulse_enabled) begin
        if (info_after.exists("pictures"))
          note_check("R10", pictures_after == info_after["pictures"],
                     $sformatf("%s pictures after the core reset: %0d", after_name, pictures_after));
      end else if (info_first.exists("pictures")) begin
        if (pictures_first != info_first["pictures"])
          fail($sformatf("%0d pictures seen, %0d expected", pictures_first, info_first["pictures"]));
      end
      clean = errors == 0;

      // throughput, in steady state from the output
      if (test_name == "sustained") begin
        mbs = info_first.exists("mbs") ? info_first["mbs"] : 0;
        steady_mb = info_first.exists("steady_from_mb") ? info_first["steady_from_mb"] : 0;
        steady_rate = steady_cycles_per_mb(0, mbs, steady_mb);
        if (steady_rate < 0.0 || measure_start_cycle < 0)
          fail("sustained measurement has no MB count, no steady_from_mb or no start word");
        else begin
          cycles_per_mb = int'($ceil(steady_rate));
          $display("sustained: %0d cycles from the last word of MB %0d to that of MB %0d, %.1f cycles per MB",
                   mb_done_cycle[mbs - 1] - mb_done_cycle[steady_mb - 1], steady_mb - 1, mbs - 1, steady_rate);
          $display("FIGURE cycles_per_mb %0d", cycles_per_mb);
          $display("FIGURE sustained_from_ns %0d", int'(measure_start_time));
          $display("FIGURE sustained_to_ns %0d", int'(measure_end_time));
          note_check("R3", cycles_per_mb <= MB_CYCLE_LIMIT,
                     $sformatf("sustained stream at %0d cycles per MB", cycles_per_mb));
        end
      end

      // reconstruction time of 8x8 I_NxN MBs without residual, with the ports never stalled
      if (info_first.exists("recon_8x8_first_mb") && in_gap_percent == 0 && out_stall_percent == 0) begin
        first_mb = info_first["recon_8x8_first_mb"];
        mbs = info_first.exists("recon_8x8_mbs") ? info_first["recon_8x8_mbs"] : 0;
        steady_mb = info_first.exists("recon_8x8_steady_from") ? info_first["recon_8x8_steady_from"] : 0;
        steady_rate = steady_cycles_per_mb(first_mb, mbs, steady_mb);
        if (steady_rate < 0.0)
          fail("8x8 reconstruction measurement has no MB count or no steady start");
        else begin
          $display("recon 8x8: %0d cycles from the last word of MB %0d to that of MB %0d, %.1f cycles per MB",
                   mb_done_cycle[first_mb + mbs - 1] - mb_done_cycle[first_mb + steady_mb - 1],
                   first_mb + steady_mb - 1, first_mb + mbs - 1, steady_rate);
          note_check("R3", steady_rate <= RECON_CYCLE_LIMIT,
                     $sformatf("8x8 I_NxN MBs without residual at %.1f reconstruction cycles per MB", steady_rate));
        end
      end

      // power virus activity
      if (test_name == "virus" || test_name == "virus_recipe") begin
        if (activity_data.size() != 2)
          fail($sformatf("%s run needs two activity words, saw %0d", test_name, activity_data.size()));
        else begin
          mbs = info_first.exists("mbs") ? info_first["mbs"] : 0;
          window = activity_cycle[1] - activity_cycle[0];
          engine_busy = activity_data[1][31:0];
          recon_busy = activity_data[1][63:32];
          $display("%s window %0d cycles from %.1f ns to %.1f ns, %0d MBs", test_name, window,
                   activity_time[0], activity_time[1], mbs);
          $display("%s engine busy %0d cycles, %.1f%%", test_name, engine_busy, 100.0 * engine_busy / window);
          $display("%s reconstruction busy %0d cycles, %.1f%%", test_name, recon_busy,
                   100.0 * recon_busy / window);
          if (mbs > 0)
            $display("%s: %0d cycles per MB over the window", test_name, window / mbs);
          $display("FIGURE %s_from_ns %0d", test_name, int'(activity_time[0]));
          $display("FIGURE %s_to_ns %0d", test_name, int'(activity_time[1]));
          if (engine_busy == 0 || engine_busy > window)
            fail($sformatf("engine busy count %0d outside 1..%0d", engine_busy, window));
          if (recon_busy != 128 * mbs)
            fail($sformatf("reconstruction busy count %0d, expected one per residual word (%0d)",
                           recon_busy, 128 * mbs));
          stream = test_name == "virus" ? "power virus" : "recipe virus";
          note_check("R12", errors == 0, $sformatf("%s busy shares %.1f%% engine, %.1f%% reconstruction",
                     stream, 100.0 * engine_busy / window, 100.0 * recon_busy / window));
        end
      end

      // core reset
      if (core_pulse_enabled) begin
        clean = errors == errors_before_after;
        note_check("R11", closed_violations == 0 && core_closed_first == core_pulse_start + 2
                   && core_closed_last == core_release_cycle + 1 && first_accept_after > 0,
                   "core ports closed from the second edge after the pin falls until the synchronizer releases");
        if (out_stall_percent > 0)
          note_check("R11", held_word_reset, "core reset drops a word held by out_ready");
        note_check("R7", first_after_status >= 0 && first_after_status_ok,
                   "status request after the core reset reads the defaults");
        note_check("R9", clean,
                   $sformatf("core reset at word %0d in mid-packet, framing found again", core_pulse_word));
        note_check("R8", clean, "control packets after the reset are acted on");
        note_check("S5", clean, "slice before the first configuration after reset is skipped");
      end

      // fab reset
      if (fab_pulse_enabled) begin
        $display("fab reset: dma_out zero for %0d words", fab_zero_words);
        note_check("R11", fab_pulse_state == 2 && fab_first_access_seen && fab_first_access_ok
                   && fab_zero_words == FAB_PULSE_CYCLES + 2,
                   "first DMA word after the fab reset comes out");
      end

      // error handling and other review cases
      if (case_name == "errors") begin
        $display("errors: %0d status words report %0d concealed MBs, %0d pictures", status_words,
                 concealed_reported, pictures_first);
        if (info_first.exists("concealed_in_last_status")
            && concealed_last_status != info_first["concealed_in_last_status"])
          fail($sformatf("last status word reports %0d concealed MBs, %0d expected", concealed_last_status,
                         info_first["concealed_in_last_status"]));
        clean = errors == 0;
        note_check("R8", clean, "status request and configuration right after a corrupt slice");
        note_check("R9", clean, "wrong lengths and a bad header, framing found again");
        note_check("R10", clean, $sformatf("%0d concealed MBs and whole pictures", concealed_reported));
        note_check("S1", clean, "corrupt slice concealed up to its end_mb without waiting for the next packet");
        note_check("S4", clean, "slice overrunning its end_mb stops there");
      end
      if (case_name == "review") begin
        review_check("S2", "s2_first_mb", "transform_size_8x8_flag context beside a written-back word");
        review_check("S6", "s6_marker_first_mb", "slice data beginning 00 03 after the marker");
        review_check("S6", "s6_escape_first_mb", "emulation prevention in the first slice data bytes");
        review_check("S1", "s1_first_mb", "failed one-slice picture concealed before the status answer");
        review_check("S4", "s4_first_mb", "damaged slice that ends the picture stops at end_mb");
        review_check("S3", "s3_first_mb", "Intra 16x16 DC level kept at 18 bits");
      end
      if (case_name == "slices") begin
        note_check("R1", clean, "back-to-back I_16x16 MBs reusing the MB-layer contexts");
        note_check("R2", clean, "slices with different SliceQP in one picture");
      end
      if (test_name == "backpressure")
        note_check("R4", clean, "random in_valid gaps and out_ready stalls, every word once and in order");
      if (test_name == "config")
        note_check("R5", clean, "scaling lists and chroma offsets changed between pictures");
    end else begin
      fail($sformatf("run stopped at input word %0d of %0d and output word %0d of %0d",
                     in_index, in_words.size(), out_index_first + out_index_after,
                     expected_first.size() + expected_after.size()));
    end

    // verdict
    $display("longest wait for an output word: %0d cycles", longest_silence);
    if (wrong_words != 0)
      $display("%0d output words differ", wrong_words);
    $display("DMA words checked: %0d, mismatches: %0d", dma_words, dma_errors);
    if (dma_words == 0)
      fail("no DMA word was checked");
    foreach (checks[i])
      $display("%s", checks[i]);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", errors);
    end
    $finish;
  endtask

endmodule
