// March C- memory BIST over the ten macros, all tested in parallel.
module mbist_controller (
  input  logic clk,
  input  logic rst,
  input  logic scan_en,

  // CONTROL AND RESULTS
  input  logic bist_start,
  output logic bist_busy,
  output logic bist_done,
  output logic [9:0] bist_fail,

  // SHARED BIST PORT (every wrapper takes the low address bits it needs)
  output logic bist_en,
  output logic [7:0] bist_addr,
  output logic [127:0] bist_wdata,
  output logic bist_we,                        // single-port macros
  output logic bist_ce_256,                    // ctx table, top syntax, four line macros
  output logic bist_ce_128,                    // coefficient buffers
  output logic bist_ren,                       // context banks, read port
  output logic bist_wen,                       // context banks, write port

  // READ DATA
  input  logic [63:0] ctx_bank0_rdata,
  input  logic [63:0] ctx_bank1_rdata,
  input  logic [63:0] ctx_table_rdata,
  input  logic [63:0] top_syntax_rdata,
  input  logic [63:0] coef_buf0_rdata,
  input  logic [63:0] coef_buf1_rdata,
  input  logic [127:0] line_luma_lo_rdata,
  input  logic [127:0] line_luma_hi_rdata,
  input  logic [127:0] line_chroma_lo_rdata,
  input  logic [127:0] line_chroma_hi_rdata
);

  // MARCH ELEMENTS
  // Elements 0 to 5 are up (w0), up (r0, w1), up (r1, w0), down (r0, w1), down (r1, w0) and up (r0).
  // Every macro sees the same sequence, and the smaller ones sit out the addresses they do not have.
  localparam logic [2:0] LAST_ELEMENT = 3'd5;

  logic running;
  logic [2:0] element;
  logic write_phase;

  logic [2:0] element_next;
  logic [7:0] address_next;
  logic write_phase_next;
  logic running_next;

  function automatic logic element_down(input logic [2:0] index);
    return (index == 3'd3) | (index == 3'd4);
  endfunction

  function automatic logic element_reads(input logic [2:0] index);
    return index != 3'd0;
  endfunction

  function automatic logic element_writes(input logic [2:0] index);
    return index != LAST_ELEMENT;
  endfunction

  // Value written by the element, and the value its read expects.
  function automatic logic element_write_value(input logic [2:0] index);
    return (index == 3'd1) | (index == 3'd3);
  endfunction

  function automatic logic element_read_value(input logic [2:0] index);
    return (index == 3'd2) | (index == 3'd4);
  endfunction

  // SEQUENCER
  logic address_done;
  logic element_done;

  assign address_done = ~element_reads(element) | ~element_writes(element) | write_phase;
  assign element_done = element_down(element) ? (bist_addr == 8'd0) : (bist_addr == 8'hff);

  always_comb begin
    running_next = running;
    element_next = element;
    address_next = bist_addr;
    write_phase_next = write_phase;
    if (~running) begin
      if (bist_start) begin
        running_next = 1'b1;
        element_next = '0;
        address_next = '0;
        write_phase_next = 1'b1;
      end
    end else if (address_done) begin
      if (element_done) begin
        if (element == LAST_ELEMENT) begin
          running_next = 1'b0;
        end else begin
          element_next = element + 3'd1;
          address_next = element_down(element + 3'd1) ? 8'hff : 8'h00;
          write_phase_next = ~element_reads(element + 3'd1);
        end
      end else begin
        address_next = element_down(element) ? bist_addr - 8'd1 : bist_addr + 8'd1;
        write_phase_next = ~element_reads(element);
      end
    end else begin
      write_phase_next = 1'b1;
    end
  end

  logic address_clk;

  clock_gate u_cg_address (
    .clk         (clk),
    .enable      (running | bist_start | rst),
    .test_enable (scan_en),
    .gated_clk   (address_clk)
  );

  always_ff @(posedge address_clk) begin
    if (rst) begin
      bist_addr <= '0;
    end else begin
      bist_addr <= address_next;
    end
  end

  // OPERATION REGISTERS
  logic write_bit;

  always_ff @(posedge clk) begin
    if (rst) begin
      running <= 1'b0;
      element <= '0;
      write_phase <= 1'b0;
      bist_en <= 1'b0;
      bist_we <= 1'b0;
      bist_ce_256 <= 1'b0;
      bist_ce_128 <= 1'b0;
      bist_ren <= 1'b0;
      bist_wen <= 1'b0;
      write_bit <= 1'b0;
    end else begin
      running <= running_next;
      element <= element_next;
      write_phase <= write_phase_next;
      // The port stays selected for one more cycle so that the last read returns BIST data.
      bist_en <= running_next | running;
      bist_we <= running_next & write_phase_next;
      bist_ce_256 <= running_next;
      bist_ce_128 <= running_next & ~address_next[7];
      bist_ren <= running_next & ~write_phase_next & (address_next[7:6] == 2'd0);
      bist_wen <= running_next & write_phase_next & (address_next[7:6] == 2'd0);
      write_bit <= element_write_value(element_next);
    end
  end

  assign bist_wdata = {128{write_bit}};

  // READ CHECK
  // Read data is valid in the cycle after the macro samples the read, so the check runs one
  // cycle behind the operation registers.
  logic check_read;
  logic check_value;
  logic [1:0] check_range;                     // address bits 7:6 of the read
  logic [9:0] mismatch;
  logic [9:0] in_range;
  logic finishing;

  always_ff @(posedge clk) begin
    if (rst) begin
      check_read <= 1'b0;
      check_value <= 1'b0;
      check_range <= '0;
      finishing <= 1'b0;
      bist_done <= 1'b0;
    end else begin
      check_read <= running & ~write_phase;
      check_value <= element_read_value(element);
      check_range <= bist_addr[7:6];
      finishing <= running & ~running_next;
      bist_done <= finishing;
    end
  end

  function automatic logic word_mismatch64(input logic [63:0] data, input logic value);
    return value ? ~&data : |data;
  endfunction

  function automatic logic word_mismatch128(input logic [127:0] data, input logic value);
    return value ? ~&data : |data;
  endfunction

  assign mismatch[0] = word_mismatch64(ctx_bank0_rdata, check_value);
  assign mismatch[1] = word_mismatch64(ctx_bank1_rdata, check_value);
  assign mismatch[2] = word_mismatch64(ctx_table_rdata, check_value);
  assign mismatch[3] = word_mismatch64(top_syntax_rdata, check_value);
  assign mismatch[4] = word_mismatch64(coef_buf0_rdata, check_value);
  assign mismatch[5] = word_mismatch64(coef_buf1_rdata, check_value);
  assign mismatch[6] = word_mismatch128(line_luma_lo_rdata, check_value);
  assign mismatch[7] = word_mismatch128(line_luma_hi_rdata, check_value);
  assign mismatch[8] = word_mismatch128(line_chroma_lo_rdata, check_value);
  assign mismatch[9] = word_mismatch128(line_chroma_hi_rdata, check_value);

  assign in_range[1:0] = {2{check_range == 2'd0}};
  assign in_range[3:2] = 2'b11;
  assign in_range[5:4] = {2{~check_range[1]}};
  assign in_range[9:6] = 4'b1111;

  // RESULTS
  logic fail_clk;

  clock_gate u_cg_fail (
    .clk         (clk),
    .enable      (check_read | (bist_start & ~running) | rst),
    .test_enable (scan_en),
    .gated_clk   (fail_clk)
  );

  always_ff @(posedge fail_clk) begin
    if (rst) begin
      bist_fail <= '0;
    end else if (bist_start & ~running) begin
      bist_fail <= '0;
    end else begin
      bist_fail <= bist_fail | (mismatch & in_range & {10{check_read}});
    end
  end

  assign bist_busy = running | finishing;

endmodule
