// Unit testbench of the sample output stage, its status collector and activity counters.
module output_tb;

  logic clk = 1'b0;
  logic rst = 1'b1;

  always #5 clk = ~clk;

  // DUT PORTS
  logic smp_valid = 1'b0;
  logic smp_ready;
  logic [63:0] smp_data = '0;
  logic smp_last = 1'b0;
  logic [63:0] out_data;
  logic out_valid;
  logic out_last;
  logic out_status;
  logic out_ready = 1'b0;
  logic out_pending;
  logic stat_req = 1'b0;
  logic stat_ready;
  logic stat_kind = 1'b0;
  logic err_header = 1'b0;
  logic err_payload = 1'b0;
  logic err_field = 1'b0;
  logic err_decode = 1'b0;
  logic err_saturate = 1'b0;
  logic err_config = 1'b0;
  logic err_noconfig = 1'b0;
  logic err_table = 1'b0;
  logic conceal_mb = 1'b0;
  logic bist_done = 1'b0;
  logic [9:0] bist_fail = '0;
  logic table_valid = 1'b0;
  logic cfg_valid = 1'b0;
  logic [7:0] cfg_width_mbs = '0;
  logic [7:0] cfg_height_mbs = '0;
  logic [3:0] cfg_depth_luma = 4'd8;
  logic [3:0] cfg_depth_chroma = 4'd8;
  logic eng_busy = 1'b0;
  logic recon_busy = 1'b0;

  sample_output dut (.scan_en(1'b0), .*);

  int errors = 0;
  longint cycle = 0;

  task automatic fail(input string message);
    errors++;
    if (errors <= 20) begin
      $display("ERROR at cycle %0d: %s", cycle, message);
    end
  endtask

  // EXPECTED STATE OF THE COLLECTOR
  logic [7:0] sticky = '0;
  int concealed = 0;
  longint engine_count = 0;
  longint recon_count = 0;
  logic bist_ran = 1'b0;

  function automatic logic [63:0] expected_status();
    return {16'(concealed), 4'd0, cfg_depth_chroma[1:0], cfg_depth_luma[1:0], cfg_height_mbs, cfg_width_mbs,
            sticky, 3'd0, cfg_valid, table_valid, bist_ran, bist_fail};
  endfunction

  // EXPECTED OUTPUT ORDER
  logic [65:0] expected [$];                   // {status, last, data}
  int samples_sent = 0;
  int statuses_sent = 0;
  int words_seen = 0;

  // STIMULUS SETTINGS, CHANGED BY THE TEST PHASES
  int sample_percent = 80;
  int ready_percent = 100;
  logic events_on = 1'b0;
  logic samples_on = 1'b0;
  logic [65:0] held_word;
  logic held_valid = 1'b0;

  // Transfers are recorded at the edge where they happen.
  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (!rst) begin
      if (smp_valid && smp_ready) begin
        expected.push_back({1'b0, smp_last, smp_data});
        samples_sent++;
      end
      if (stat_req && stat_ready) begin
        expected.push_back({1'b1, 1'b0, stat_kind ? {32'(recon_count), 32'(engine_count)} : expected_status()});
        statuses_sent++;
        if (stat_kind) begin
          engine_count = 0;
          recon_count = 0;
        end else begin
          sticky = '0;
          concealed = 0;
        end
      end
      if (out_valid && out_ready) begin
        if (expected.size() == 0) begin
          fail("output word without a source word");
        end else begin
          if ({out_status, out_last, out_data} !== expected[0])
            fail($sformatf("word %0d: %b %b %016h, expected %b %b %016h", words_seen, out_status, out_last,
                           out_data, expected[0][65], expected[0][64], expected[0][63:0]));
          void'(expected.pop_front());
        end
        words_seen++;
      end
    end
  end

  // Output words hold while the receiver stalls, and out_pending tells whether any word is inside.
  logic [66:0] last_output;
  logic last_stalled = 1'b0;

  always @(posedge clk) begin
    if (!rst) begin
      if (last_stalled && {out_valid, out_status, out_last, out_data} !== last_output)
        fail("output changed while stalled");
    end
    last_output = {out_valid, out_status, out_last, out_data};
    last_stalled = out_valid && !out_ready && !rst;
  end

  always @(negedge clk) begin
    if (!rst && out_pending !== (expected.size() != 0))
      fail($sformatf("out_pending %b with %0d words inside", out_pending, expected.size()));
  end

  // SOURCES
  always @(negedge clk) begin
    if (rst) begin
      smp_valid = 1'b0;
      held_valid = 1'b0;
    end else begin
      if (smp_valid && smp_ready) held_valid = 1'b0;
      if (!held_valid && samples_on && $urandom_range(99) < sample_percent) begin
        held_word = {1'b0, ($urandom_range(15) == 0), {$urandom, $urandom}};
        held_valid = 1'b1;
      end
      smp_valid = held_valid;
      smp_last = held_word[64];
      smp_data = held_word[63:0];
    end
    out_ready = ($urandom_range(99) < ready_percent);
  end

  // EVENTS
  logic directed = 1'b0;

  always @(negedge clk) begin
    if (!directed) begin
      {err_table, err_noconfig, err_config, err_saturate, err_decode, err_field, err_payload, err_header} = '0;
      conceal_mb = 1'b0;
    end
    eng_busy = 1'b0;
    recon_busy = 1'b0;
    bist_done = 1'b0;
    if (events_on && !rst) begin
      for (int bit_index = 0; bit_index < 8; bit_index++) begin
        if ($urandom_range(199) == 0) begin
          sticky[bit_index] = 1'b1;
          case (bit_index)
            0: err_header = 1'b1;
            1: err_payload = 1'b1;
            2: err_field = 1'b1;
            3: err_decode = 1'b1;
            4: err_saturate = 1'b1;
            5: err_config = 1'b1;
            6: err_noconfig = 1'b1;
            default: err_table = 1'b1;
          endcase
        end
      end
      if ($urandom_range(9) == 0) begin
        conceal_mb = 1'b1;
        concealed++;
      end
      if ($urandom_range(1) == 0) begin
        eng_busy = 1'b1;
        engine_count++;
      end
      if ($urandom_range(2) == 0) begin
        recon_busy = 1'b1;
        recon_count++;
      end
      if ($urandom_range(499) == 0) begin
        bist_done = 1'b1;
        bist_ran = 1'b1;
        bist_fail = 10'($urandom);
      end
    end
  end

  // STATUS REQUESTS
  // The request is taken at the first edge at which stat_ready is high.
  task automatic ask(input logic kind);
    stat_kind = kind;
    stat_req = 1'b1;
    while (stat_ready !== 1'b1) @(negedge clk);
    @(negedge clk);
    stat_req = 1'b0;
  endtask

  task automatic drain();
    samples_on = 1'b0;
    ready_percent = 100;
    @(negedge clk);
    while (out_pending || held_valid) @(negedge clk);
  endtask

  task automatic phase(input int cycles, input int samples, input int ready);
    sample_percent = samples;
    ready_percent = ready;
    samples_on = 1'b1;
    events_on = 1'b1;
    repeat (cycles) @(negedge clk);
    events_on = 1'b0;
  endtask

  initial begin
    repeat (5) @(negedge clk);
    if (out_valid !== 1'b0 || smp_ready !== 1'b0 || stat_ready !== 1'b1) fail("reset values");
    rst = 1'b0;
    cfg_valid = 1'b1;
    cfg_width_mbs = 8'd120;
    cfg_height_mbs = 8'd68;
    cfg_depth_luma = 4'd10;
    cfg_depth_chroma = 4'd9;
    table_valid = 1'b1;

    // answers with nothing in flight
    @(negedge clk);
    ask(1'b0);
    ask(1'b1);

    // traffic with back pressure, answers once the output has drained
    for (int round = 0; round < 40; round++) begin
      phase(200 + $urandom_range(300), $urandom_range(100), (round % 4 == 0) ? 100 : $urandom_range(100));
      if (round % 3 == 0) begin
        // an answer asked for while samples flow keeps its place between them
        ask(round % 2 == 0 ? 1'b0 : 1'b1);
      end
      drain();
      ask(1'b0);
      if ($urandom_range(1) == 0) ask(1'b1);
    end

    // an event in the cycle of the answer is kept for the next answer
    drain();
    directed = 1'b1;
    stat_kind = 1'b0;
    stat_req = 1'b1;
    @(negedge clk);
    stat_req = 1'b0;
    err_field = 1'b1;
    conceal_mb = 1'b1;
    @(negedge clk);
    err_field = 1'b0;
    conceal_mb = 1'b0;
    directed = 1'b0;
    sticky = 8'h04;
    concealed = 1;
    drain();
    ask(1'b0);
    drain();

    // core reset in mid-traffic: out_valid drops at once and the collector clears
    phase(50, 100, 30);
    samples_on = 1'b1;
    @(negedge clk);
    rst = 1'b1;
    @(negedge clk);
    if (out_valid !== 1'b0) fail("out_valid high in reset");
    repeat (3) @(negedge clk);
    if (out_valid !== 1'b0 || smp_ready !== 1'b0) fail("port open in reset");
    expected.delete();
    sticky = '0;
    concealed = 0;
    engine_count = 0;
    recon_count = 0;
    bist_ran = 1'b0;
    samples_on = 1'b0;
    rst = 1'b0;
    @(negedge clk);
    ask(1'b0);
    ask(1'b1);
    drain();

    if (expected.size() != 0) fail($sformatf("%0d words never came out", expected.size()));
    $display("%0d samples and %0d answers sent, %0d words out", samples_sent, statuses_sent, words_seen);
    if (errors == 0) begin
      $display("OUTPUT PASS");
    end else begin
      $display("OUTPUT FAIL: %0d errors", errors);
    end
    $finish;
  end

endmodule
