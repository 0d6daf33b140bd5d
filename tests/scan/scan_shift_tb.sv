`timescale 1ns / 1ps

module scan_shift_tb;

  localparam int CHAINS = 16;
  localparam int MAX_CYCLES = 1 << 16;

  logic core_clk = 1'b0;
  logic fab_clk = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;
  logic [31:0] in_data = '0;
  logic in_valid = 1'b0;
  logic in_ready;
  logic [63:0] out_data;
  logic out_valid;
  logic out_last;
  logic out_status;
  logic [271:0] dma_in = '0;
  logic [271:0] dma_out;

  logic [CHAINS-1:0] pattern [MAX_CYCLES];
  int cycles;
  int capture;
  string pattern_file;
  string capture_file;

  // Shift mode: both clocks in phase at 100 MHz, and the reset pins reach the reset nets directly.
  always #5 core_clk = ~core_clk;
  always #5 fab_clk = ~fab_clk;

  galah_cabac dut (
    .core_clk   (core_clk),
    .core_rst_n (1'b1),
    .fab_clk    (fab_clk),
    .fab_rst_n  (1'b1),
    .in_data    (in_data),
    .in_valid   (in_valid),
    .in_ready   (in_ready),
    .out_data   (out_data),
    .out_valid  (out_valid),
    .out_last   (out_last),
    .out_status (out_status),
    .out_ready  (1'b0),
    .dma_in     (dma_in),
    .dma_out    (dma_out),
    .scan_en    (1'b1),
    .scan_mode  (1'b1),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // SHIFT
  // Line n of the capture is scan_out after n rising edges; pattern word n is applied after edge n.
  initial begin
    if (!$value$plusargs("patterns=%s", pattern_file) || !$value$plusargs("capture=%s", capture_file)
        || !$value$plusargs("cycles=%d", cycles) || cycles > MAX_CYCLES) begin
      $display("SCAN ERROR: +patterns, +capture and +cycles (at most %0d) are needed", MAX_CYCLES);
      $finish;
    end
    $readmemb(pattern_file, pattern, 0, cycles - 1);
    capture = $fopen(capture_file, "w");

    #1;
    $fwrite(capture, "%b\n", scan_out);
    scan_in = pattern[0];
    for (int cycle = 1; cycle < cycles; cycle++) begin
      @(negedge core_clk);
      $fwrite(capture, "%b\n", scan_out);
      scan_in = pattern[cycle];
    end

    $fclose(capture);
    $display("SCAN DONE %0d cycles", cycles);
    $finish;
  end

endmodule
