// Unit testbench of the memory BIST controller against the ten wrapped macro models.
module mbist_tb;

  logic clk = 1'b0;
  logic rst = 1'b1;
  logic bist_start = 1'b0;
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

  // FUNCTIONAL PORTS USED TO FILL THE MACROS BEFORE BIST
  logic fill_ce = 1'b0;
  logic [7:0] fill_addr = '0;
  logic [127:0] fill_data = '0;

  logic [63:0] rdata64 [6];
  logic [127:0] rdata128 [4];

  always #5 clk = ~clk;

  mbist_controller dut (
    .clk                  (clk),
    .rst                  (rst),
    .scan_en              (1'b0),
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
    .ctx_bank0_rdata      (rdata64[0]),
    .ctx_bank1_rdata      (rdata64[1]),
    .ctx_table_rdata      (rdata64[2]),
    .top_syntax_rdata     (rdata64[3]),
    .coef_buf0_rdata      (rdata64[4]),
    .coef_buf1_rdata      (rdata64[5]),
    .line_luma_lo_rdata   (rdata128[0]),
    .line_luma_hi_rdata   (rdata128[1]),
    .line_chroma_lo_rdata (rdata128[2]),
    .line_chroma_hi_rdata (rdata128[3])
  );

  // CONTEXT BANKS
  for (genvar bank = 0; bank < 2; bank++) begin : g_bank
    sram_ctx_bank u_wrapper (
      .clk        (clk),
      .scan_mode  (1'b0),
      .ren        (1'b0),
      .raddr      (6'd0),
      .rdata      (rdata64[bank]),
      .wen        (fill_ce & (fill_addr < 8'd64)),
      .waddr      (fill_addr[5:0]),
      .wdata      (fill_data[63:0]),
      .wmask      ({64{1'b1}}),
      .bist_en    (bist_en),
      .bist_ren   (bist_ren),
      .bist_raddr (bist_addr[5:0]),
      .bist_wen   (bist_wen),
      .bist_waddr (bist_addr[5:0]),
      .bist_wdata (bist_wdata[63:0])
    );
  end

  // TABLE AND SYNTAX LINE
  for (genvar index = 0; index < 2; index++) begin : g_word
    sram_256x64 u_wrapper (
      .clk        (clk),
      .scan_mode  (1'b0),
      .ce         (fill_ce),
      .we         (1'b1),
      .addr       (fill_addr),
      .wdata      (fill_data[63:0]),
      .rdata      (rdata64[2 + index]),
      .bist_en    (bist_en),
      .bist_ce    (bist_ce_256),
      .bist_we    (bist_we),
      .bist_addr  (bist_addr),
      .bist_wdata (bist_wdata[63:0])
    );
  end

  // COEFFICIENT BUFFERS
  for (genvar index = 0; index < 2; index++) begin : g_coef
    sram_128x64 u_wrapper (
      .clk        (clk),
      .scan_mode  (1'b0),
      .ce         (fill_ce & ~fill_addr[7]),
      .we         (1'b1),
      .addr       (fill_addr[6:0]),
      .wdata      (fill_data[63:0]),
      .rdata      (rdata64[4 + index]),
      .bist_en    (bist_en),
      .bist_ce    (bist_ce_128),
      .bist_we    (bist_we),
      .bist_addr  (bist_addr[6:0]),
      .bist_wdata (bist_wdata[63:0])
    );
  end

  // NEIGHBOUR LINES
  for (genvar index = 0; index < 4; index++) begin : g_line
    sram_256x128 u_wrapper (
      .clk        (clk),
      .scan_mode  (1'b0),
      .ce         (fill_ce),
      .we         (1'b1),
      .addr       (fill_addr),
      .wdata      (fill_data),
      .rdata      (rdata128[index]),
      .bist_en    (bist_en),
      .bist_ce    (bist_ce_256),
      .bist_we    (bist_we),
      .bist_addr  (bist_addr),
      .bist_wdata (bist_wdata)
    );
  end

  // CHECKS
  int errors = 0;
  int done_pulses = 0;
  int busy_cycles = 0;

  always @(posedge clk) begin
    if (bist_done) begin
      done_pulses++;
    end
    if (bist_busy) begin
      busy_cycles++;
    end
  end

  function automatic int nonzero_words();
    int count;
    count = 0;
    for (int word = 0; word < 64; word++) begin
      if (g_bank[0].u_wrapper.u_macro.mem[word] !== 64'd0) count++;
      if (g_bank[1].u_wrapper.u_macro.mem[word] !== 64'd0) count++;
    end
    for (int word = 0; word < 128; word++) begin
      if (g_coef[0].u_wrapper.u_macro.mem[word] !== 64'd0) count++;
      if (g_coef[1].u_wrapper.u_macro.mem[word] !== 64'd0) count++;
    end
    for (int word = 0; word < 256; word++) begin
      if (g_word[0].u_wrapper.u_macro.mem[word] !== 64'd0) count++;
      if (g_word[1].u_wrapper.u_macro.mem[word] !== 64'd0) count++;
      if (g_line[0].u_wrapper.u_macro.mem[word] !== 128'd0) count++;
      if (g_line[1].u_wrapper.u_macro.mem[word] !== 128'd0) count++;
      if (g_line[2].u_wrapper.u_macro.mem[word] !== 128'd0) count++;
      if (g_line[3].u_wrapper.u_macro.mem[word] !== 128'd0) count++;
    end
    return count;
  endfunction

  task automatic run_bist(input logic [9:0] expect_fail, input int run);
    int cycles;
    busy_cycles = 0;
    done_pulses = 0;
    @(negedge clk);
    bist_start = 1'b1;
    @(negedge clk);
    bist_start = 1'b0;
    cycles = 0;
    while (!bist_done && cycles < 10000) begin
      @(negedge clk);
      cycles++;
    end
    repeat (4) @(negedge clk);
    $display("run %0d: BIST took %0d cycles, busy %0d cycles, fail %03h (expected %03h)",
             run, cycles + 1, busy_cycles, bist_fail, expect_fail);
    if (done_pulses != 1) begin
      $display("ERROR: %0d bist_done pulses", done_pulses);
      errors++;
    end
    if (bist_fail !== expect_fail) begin
      $display("ERROR: fail bits %03h, expected %03h", bist_fail, expect_fail);
      errors++;
    end
    if (busy_cycles != 2561) begin
      $display("ERROR: busy for %0d cycles, expected 2561", busy_cycles);
      errors++;
    end
  endtask

  logic [9:0] expect_fail;
  int fault_free;

  initial begin
    if (!$value$plusargs("expect_fail=%h", expect_fail)) expect_fail = '0;
    fault_free = (expect_fail == '0);
    if ($test$plusargs("stuck_chroma_hi")) begin
      force g_line[3].u_wrapper.rdata[77] = 1'b0;
    end

    repeat (5) @(negedge clk);
    rst = 1'b0;
    repeat (3) @(negedge clk);

    // fill every macro with a non-zero pattern
    for (int address = 0; address < 256; address++) begin
      fill_ce = 1'b1;
      fill_addr = 8'(address);
      fill_data = {4{32'h5a5a0000 | 32'(address)}};
      @(negedge clk);
    end
    fill_ce = 1'b0;
    @(negedge clk);
    if (fault_free && nonzero_words() != 2 * 64 + 2 * 128 + 6 * 256) begin
      $display("ERROR: fill left %0d non-zero words", nonzero_words());
      errors++;
    end

    run_bist(expect_fail, 1);
    if (fault_free && nonzero_words() != 0) begin
      $display("ERROR: %0d words not zero after BIST", nonzero_words());
      errors++;
    end

    // a second run must clear the old result and give the same answer
    run_bist(expect_fail, 2);

    // a core reset clears the result
    rst = 1'b1;
    @(negedge clk);
    rst = 1'b0;
    @(negedge clk);
    if (bist_fail !== '0 || bist_busy !== 1'b0 || bist_en !== 1'b0) begin
      $display("ERROR: reset left fail %03h busy %b en %b", bist_fail, bist_busy, bist_en);
      errors++;
    end

    if (errors == 0) begin
      $display("MBIST PASS");
    end else begin
      $display("MBIST FAIL: %0d errors", errors);
    end
    $finish;
  end

endmodule
