// Unit testbench of the residual path against vectors from the project model.
module residual_tb;
  import galah_pkg::*;

  localparam int MAX_MBS = 256;
  localparam int INFO_WIDTH = $bits(mb_info_t);

  // CLOCK AND RESET
  logic clk = 1'b0;
  logic rst = 1'b1;
  logic rst_q = 1'b1;                  // reset as sampled at the last edge
  int   cycle = 0;

  always #0.625 clk = !clk;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    rst_q <= rst;
  end

  // VECTORS
  logic [INFO_WIDTH-1:0] info_mem [MAX_MBS];
  logic [127:0]          readable_mem [MAX_MBS];
  logic [63:0]           buffer_mem [MAX_MBS * 128];
  logic [63:0]           expected_mem [MAX_MBS * 128];
  logic [511:0]          lists_mem [2];
  string                 vectors;
  int                    mbs = 0;
  int                    ready_pct = 100;
  int                    gap_pct = 0;
  int                    reset_at = -1;
  int                    max_cycles_per_mb = 0;
  int                    errors = 0;

  // DUT
  logic             mb_valid;
  logic             mb_ready;
  logic             mb_buf;
  mb_info_t         mb_info;
  logic             cbr_sel;
  logic             cbr_re;
  logic [6:0]       cbr_addr;
  logic [63:0]      cbr_data;
  logic             buf_release;
  logic             buf_release_sel;
  logic [383:0]     cfg_scale4x4_flat;
  logic [511:0]     cfg_scale8x8_flat;
  logic             coef_valid;
  logic             coef_ready;
  logic [3:0][17:0] coef_data;
  logic             coef_first;
  logic             coef_t8x8;
  logic             coef_bypass;
  logic             coef_pending_4x4;
  logic             coef_pending_8x8;
  mb_info_t         coef_info;
  logic             dequant_idle;
  logic             res_valid;
  logic             res_ready;
  logic [63:0]      res_data;
  logic             res_first;
  mb_info_t         res_info;
  logic             transform_idle;

  assign cfg_scale4x4_flat = lists_mem[0][383:0];
  assign cfg_scale8x8_flat = lists_mem[1];

  dequant u_dequant (
    .clk(clk), .rst(rst), .scan_en(1'b0),
    .mb_valid(mb_valid), .mb_ready(mb_ready), .mb_buf(mb_buf), .mb_info(mb_info),
    .cbr_sel(cbr_sel), .cbr_re(cbr_re), .cbr_addr(cbr_addr), .cbr_data(cbr_data),
    .buf_release(buf_release), .buf_release_sel(buf_release_sel),
    .cfg_scale4x4_flat(cfg_scale4x4_flat), .cfg_scale8x8_flat(cfg_scale8x8_flat),
    .coef_valid(coef_valid), .coef_ready(coef_ready), .coef_data(coef_data), .coef_first(coef_first),
    .coef_t8x8(coef_t8x8), .coef_bypass(coef_bypass), .coef_pending_4x4(coef_pending_4x4),
    .coef_pending_8x8(coef_pending_8x8), .coef_info(coef_info), .dequant_idle(dequant_idle)
  );

  inverse_transform u_transform (
    .clk(clk), .rst(rst), .scan_en(1'b0),
    .coef_valid(coef_valid), .coef_ready(coef_ready), .coef_data(coef_data), .coef_first(coef_first),
    .coef_t8x8(coef_t8x8), .coef_bypass(coef_bypass), .coef_pending_4x4(coef_pending_4x4),
    .coef_pending_8x8(coef_pending_8x8), .coef_info(coef_info),
    .res_valid(res_valid), .res_ready(res_ready), .res_data(res_data), .res_first(res_first),
    .res_info(res_info), .transform_idle(transform_idle)
  );

  task automatic fail(input string message);
    errors++;
    if (errors <= 20)
      $display("ERROR cycle %0d: %s", cycle, message);
  endtask

  // PARSER SIDE
  // Each buffer word is written when its MB is presented. A buffer's read word is good only in the
  // cycle after a read of that buffer, as on the macro. In any other cycle it is X laid over the last
  // word turned one place in a twisted ring, so that Verilator, which makes the X a constant, also
  // sees a wrong word.
  logic [63:0] coef_buffer [2][128];
  logic [63:0] read_q [2];
  int          buffer_mb [2];
  logic [1:0]  buffer_free;
  int          next_mb;
  int          release_count;
  int          gap;
  int          first_handoff;

  assign cbr_data = read_q[cbr_sel];

  always @(posedge clk) begin
    for (int b = 0; b < 2; b++)
      read_q[b] <= {read_q[b][62:0], ~read_q[b][63]} ^ {64{1'bx}};

    if (rst && mb_valid && mb_ready)
      fail("MB accepted during reset");

    if (rst) begin
      next_mb = 0;
      release_count = 0;
      buffer_free = 2'b11;
      gap = 0;
      first_handoff = -1;
      if (mbs > 0) begin
        for (int w = 0; w < 128; w++)
          coef_buffer[0][w] <= buffer_mem[w];
        buffer_mb[0] = 0;
        buffer_free[0] = 1'b0;
        mb_valid <= 1'b1;
        mb_info <= info_mem[0];
        mb_buf <= 1'b0;
      end
    end else begin
      if (cbr_re) begin
        if (buffer_free[cbr_sel])
          fail($sformatf("read of buffer %0d after its release", cbr_sel));
        else if (!readable_mem[buffer_mb[cbr_sel]][cbr_addr])
          fail($sformatf("read of word %0d of MB %0d, which holds no level", cbr_addr, buffer_mb[cbr_sel]));
        read_q[cbr_sel] <= coef_buffer[cbr_sel][cbr_addr];
      end

      if (buf_release) begin
        if (buf_release_sel != 1'(release_count))
          fail($sformatf("release of buffer %0d out of order", buf_release_sel));
        if (buffer_free[buf_release_sel])
          fail("buffer released twice");
        buffer_free[buf_release_sel] = 1'b1;
        release_count++;
      end

      if (mb_valid && mb_ready) begin
        if (first_handoff < 0)
          first_handoff = cycle;
        mb_valid <= 1'b0;
        mb_info <= mb_info_t'(INFO_WIDTH'({$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom,
                                           $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom,
                                           $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom,
                                           $urandom, $urandom}));
        mb_buf <= 1'($urandom);
        next_mb++;
        gap = ($urandom_range(99) < gap_pct) ? $urandom_range(20) : 0;
      end else if (!mb_valid && (next_mb < mbs)) begin
        if (gap > 0) begin
          gap--;
        end else if (buffer_free[next_mb % 2]) begin
          for (int w = 0; w < 128; w++)
            coef_buffer[next_mb % 2][w] <= buffer_mem[next_mb * 128 + w];
          buffer_mb[next_mb % 2] = next_mb;
          buffer_free[next_mb % 2] = 1'b0;
          mb_valid <= 1'b1;
          mb_info <= info_mem[next_mb];
          mb_buf <= 1'(next_mb % 2);
        end
      end
    end
  end

  // PREDICTOR SIDE
  int          out_count;
  int          last_output = 0;
  logic        stalled;
  logic [63:0] stalled_data;
  logic        stalled_first;
  mb_info_t    expected_info;

  always @(posedge clk) begin
    if (rst_q && res_valid)
      fail("res_valid in the cycle after a reset edge");

    if (rst) begin
      out_count = 0;
      stalled = 1'b0;
    end else begin
      if (stalled && (!res_valid || (res_data != stalled_data) || (res_first != stalled_first)))
        fail("residual word changed while waiting for res_ready");
      stalled = res_valid && !res_ready;
      stalled_data = res_data;
      stalled_first = res_first;

      if (res_valid && res_ready) begin
        if (out_count >= mbs * 128) begin
          fail("residual word beyond the last MB");
        end else begin
          if (res_data !== expected_mem[out_count])
            fail($sformatf("MB %0d word %0d: got %016x, expected %016x", out_count / 128, out_count % 128,
                           res_data, expected_mem[out_count]));
          if (res_first != (out_count % 128 == 0))
            fail($sformatf("MB %0d word %0d: res_first %0d", out_count / 128, out_count % 128, res_first));
          if (res_first) begin
            expected_info = mb_info_t'(info_mem[out_count / 128]);
            expected_info.cbf_luma = '0;
            expected_info.cbf_luma_dc = 1'b0;
            expected_info.cbf_cb = '0;
            expected_info.cbf_cr = '0;
            expected_info.cbf_cb_dc = 1'b0;
            expected_info.cbf_cr_dc = 1'b0;
            expected_info.dc_luma = '0;
            expected_info.dc_cb = '0;
            expected_info.dc_cr = '0;
            if (res_info !== expected_info)
              fail($sformatf("MB %0d: res_info differs from the MB record", out_count / 128));
          end
        end
        out_count++;
        last_output = cycle;
      end
    end
    res_ready <= ($urandom_range(99) < ready_pct);
  end

  // RUN CONTROL
  initial begin
    int pass_count;
    int pass;
    int pass_start;

    if (!$value$plusargs("vectors=%s", vectors))
      $fatal(1, "no +vectors=DIR");
    void'($value$plusargs("mbs=%d", mbs));
    void'($value$plusargs("ready_pct=%d", ready_pct));
    void'($value$plusargs("gap_pct=%d", gap_pct));
    void'($value$plusargs("reset_at=%d", reset_at));
    void'($value$plusargs("max_cycles_per_mb=%d", max_cycles_per_mb));
    if (mbs < 1 || mbs > MAX_MBS)
      $fatal(1, "+mbs must be 1 to %0d", MAX_MBS);
    $readmemh({vectors, "/lists.hex"}, lists_mem);
    $readmemh({vectors, "/info.hex"}, info_mem, 0, mbs - 1);
    $readmemh({vectors, "/readable.hex"}, readable_mem, 0, mbs - 1);
    $readmemh({vectors, "/buffer.hex"}, buffer_mem, 0, mbs * 128 - 1);
    $readmemh({vectors, "/expected.hex"}, expected_mem, 0, mbs * 128 - 1);

    pass_count = (reset_at >= 0) ? 2 : 1;
    for (pass = 0; pass < pass_count; pass++) begin
      rst = 1'b1;
      repeat (6) @(posedge clk);
      if (mb_ready || res_valid)
        fail("mb_ready or res_valid high in reset");
      if (!dequant_idle || !transform_idle)
        fail("idle low in reset");
      rst <= 1'b0;
      pass_start = cycle;

      while (out_count < ((pass + 1 < pass_count) ? reset_at : mbs * 128)) begin
        @(posedge clk);
        if (cycle - ((last_output > pass_start) ? last_output : pass_start) > 4000) begin
          fail($sformatf("no residual word for 4000 cycles after word %0d", out_count));
          break;
        end
      end
      if (pass + 1 < pass_count)
        $display("reset after %0d words", out_count);
    end

    repeat (30) @(posedge clk);
    if (!dequant_idle || !transform_idle)
      fail("not idle after the last MB");
    if (release_count != mbs)
      fail($sformatf("%0d releases for %0d MBs", release_count, mbs));

    $display("cycles per MB %0.1f (%0d MBs, %0d cycles)", real'(last_output - first_handoff + 1) / mbs, mbs,
             last_output - first_handoff + 1);
    if (max_cycles_per_mb > 0 && (last_output - first_handoff + 1) > max_cycles_per_mb * mbs)
      fail($sformatf("throughput above %0d cycles per MB", max_cycles_per_mb));
    if (errors == 0)
      $display("PASS %s", vectors);
    else
      $display("FAIL %s: %0d errors", vectors, errors);
    $finish;
  end

  initial begin
    #2000000;
    $display("FAIL %s: time limit", vectors);
    $finish;
  end

endmodule
