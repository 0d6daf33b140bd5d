`timescale 1ps / 1ps

module fourstate_tb;

  localparam int CORE_PERIOD = 1250;
  localparam int FAB_PERIOD = 1000;
  localparam int RESET_CYCLES = 8;
  localparam int IDLE_CYCLES = 300;
  localparam int MAX_WORDS = 4096;
  localparam int WORD_TIMEOUT = 200;
  localparam int ANSWER_TIMEOUT = 4000;

  // The synchronizer needs two edges and the registers behind it one more, so every output must be
  // known from the fourth edge of its clock on, reset still asserted.
  localparam int CORE_SETTLED = 4;
  localparam int FAB_SETTLED = 4;

  logic core_clk = 1'b0;
  logic fab_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic fab_rst_n = 1'b0;
  logic [31:0] in_data = '0;
  logic in_valid = 1'b0;
  logic in_ready;
  logic [63:0] out_data;
  logic out_valid;
  logic out_last;
  logic out_status;
  logic out_ready = 1'b1;
  logic [271:0] dma_in = '0;
  logic [271:0] dma_out;
  logic [15:0] scan_out;

  always #(CORE_PERIOD / 2) core_clk = ~core_clk;
  always #(FAB_PERIOD / 2) fab_clk = ~fab_clk;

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
    .scan_en    (1'b0),
    .scan_mode  (1'b0),
    .scan_in    (16'd0),
    .scan_out   (scan_out)
  );

  // X AND Z MONITORS
  // Outputs are sampled at the falling edge, half a cycle clear of the register updates. The first
  // unknown sample of each output is printed, and every one is counted.
  typedef enum int {IN_READY, OUT_VALID, OUT_LAST, OUT_STATUS, OUT_DATA, DMA_OUT, STREAM} check_t;
  localparam int CHECKS = 7;

  function automatic string check_name(input int check);
    case (check)
      IN_READY: return "in_ready";
      OUT_VALID: return "out_valid";
      OUT_LAST: return "out_last";
      OUT_STATUS: return "out_status";
      OUT_DATA: return "out_data with out_valid";
      DMA_OUT: return "dma_out";
      default: return "the status answer";
    endcase
  endfunction

  int core_edges = 0;
  int fab_edges = 0;
  int unknown [CHECKS];

  task automatic report(input check_t check, input string value);
    if (unknown[check] == 0) begin
      $display("FOURSTATE FAIL %s is %s at %0t ps", check_name(check), value, $time);
    end
    unknown[check]++;
  endtask

  always @(posedge core_clk) core_edges++;
  always @(posedge fab_clk) fab_edges++;

  always @(negedge core_clk) begin
    if (core_edges >= CORE_SETTLED) begin
      if ($isunknown(in_ready)) report(IN_READY, $sformatf("%b", in_ready));
      if ($isunknown(out_valid)) report(OUT_VALID, $sformatf("%b", out_valid));
      if ($isunknown(out_last)) report(OUT_LAST, $sformatf("%b", out_last));
      if ($isunknown(out_status)) report(OUT_STATUS, $sformatf("%b", out_status));
      if (out_valid === 1'b1 && $isunknown(out_data)) report(OUT_DATA, $sformatf("%h", out_data));
    end
  end

  always @(negedge fab_clk) begin
    if (fab_edges >= FAB_SETTLED && $isunknown(dma_out)) begin
      report(DMA_OUT, $sformatf("%h", dma_out));
    end
  end

  // STATUS ANSWER
  logic [64:0] answer;                  // out_last and out_data
  logic answered = 1'b0;

  always @(posedge core_clk) begin
    if (!answered && out_valid === 1'b1 && out_ready && out_status === 1'b1) begin
      answer <= {out_last, out_data};
      answered <= 1'b1;
    end
  end

  // STREAM
  // The stream is cut after the first status request, whose answer is the first expected word.
  logic [31:0] stream [MAX_WORDS];
  logic [67:0] expected;
  string stream_file;
  string expected_file;
  int words;
  int waited;
  int total;
  logic stalled = 1'b0;

  function automatic int read_stream(input string path);
    int file;
    int count = 0;
    int index = 0;
    file = $fopen(path, "r");
    if (file == 0) begin
      return 0;
    end
    while (count < MAX_WORDS && $fscanf(file, "%h", stream[count]) == 1) begin
      count++;
    end
    $fclose(file);
    while (index + 1 < count && stream[index][31:8] == 24'h000001) begin
      if (stream[index][7:0] == 8'h06) begin
        return index + 2 + (int'(stream[index + 1][23:0]) + 3) / 4;
      end
      index += 2 + (int'(stream[index + 1][23:0]) + 3) / 4;
    end
    return 0;
  endfunction

  initial begin
    int file;
    foreach (unknown[check]) unknown[check] = 0;
    if (!$value$plusargs("stream=%s", stream_file) || !$value$plusargs("expected=%s", expected_file)) begin
      $display("FOURSTATE FAIL +stream and +expected are needed");
      $finish;
    end
    words = read_stream(stream_file);
    file = $fopen(expected_file, "r");
    if (words == 0 || file == 0 || $fscanf(file, "%h", expected) != 1 || expected[65] !== 1'b1) begin
      $display("FOURSTATE FAIL no status request in %s, or no status word first in %s", stream_file, expected_file);
      $finish;
    end
    $fclose(file);

    // RESET
    // Each reset is held for eight cycles of its own clock, then both run idle.
    fork
      begin
        repeat (RESET_CYCLES) @(posedge core_clk);
        @(negedge core_clk) core_rst_n = 1'b1;
      end
      begin
        repeat (RESET_CYCLES) @(posedge fab_clk);
        @(negedge fab_clk) fab_rst_n = 1'b1;
      end
    join
    repeat (IDLE_CYCLES) @(posedge core_clk);

    // CONFIGURATION AND STATUS REQUEST
    for (int index = 0; index < words && !stalled; ) begin
      in_data <= stream[index];
      in_valid <= 1'b1;
      waited = 0;
      @(posedge core_clk);
      while (in_ready !== 1'b1 && waited < WORD_TIMEOUT) begin
        waited++;
        @(posedge core_clk);
      end
      if (in_ready !== 1'b1) begin
        report(STREAM, $sformatf("missing: word %0d waited %0d cycles for in_ready", index, WORD_TIMEOUT));
        stalled = 1'b1;
      end
      index++;
    end
    in_valid <= 1'b0;
    in_data <= '0;

    for (int cycle = 0; cycle < ANSWER_TIMEOUT && !answered && !stalled; cycle++) begin
      @(posedge core_clk);
    end
    @(posedge core_clk);
    if (!answered && !stalled) begin
      report(STREAM, $sformatf("missing after %0d cycles", ANSWER_TIMEOUT));
    end else if (answered && $isunknown(answer)) begin
      report(STREAM, $sformatf("%h", answer));
    end else if (answered && answer !== expected[64:0]) begin
      report(STREAM, $sformatf("%h, not %h", answer, expected[64:0]));
    end else if (answered) begin
      $display("FOURSTATE status answer %h", answer);
    end

    // SUMMARY
    total = 0;
    for (int check = 0; check < CHECKS; check++) begin
      if (unknown[check] != 0) begin
        $display("FOURSTATE FAIL %s: %0d bad samples", check_name(check), unknown[check]);
      end
      total += unknown[check];
    end
    if (total == 0) begin
      $display("FOURSTATE PASS %0d core and %0d fab cycles, %0d stream words", core_edges, fab_edges, words);
    end
    $finish;
  end

endmodule
