// Unit testbench of the stream front end against the expected lists of frontend_vectors.py.
module frontend_tb;

  logic clk = 1'b0;
  logic rst = 1'b1;

  always #5 clk = ~clk;

  // DUT PORTS
  logic [31:0] in_data = '0;
  logic in_valid = 1'b0;
  logic in_ready;
  logic sl_start;
  logic sl_open;
  logic [15:0] sl_first_mb;
  logic [15:0] sl_end_mb;
  logic [6:0] sl_qp;
  logic [4:0] sl_cb_offset;
  logic [4:0] sl_cr_offset;
  logic sl_t8x8;
  logic sl_done = 1'b0;
  logic sl_abort;
  logic [31:0] sd_bits;
  logic [5:0] sd_count;
  logic sd_end;
  logic [5:0] sd_take = '0;
  logic sd_align = 1'b0;
  logic cfg_valid;
  logic [7:0] cfg_width_mbs;
  logic [7:0] cfg_height_mbs;
  logic [3:0] cfg_depth_luma;
  logic [3:0] cfg_depth_chroma;
  logic [383:0] cfg_scale4x4_flat;
  logic [511:0] cfg_scale8x8_flat;
  logic table_valid;
  logic pic_flush_req;
  logic pic_flush_done = 1'b0;
  logic pipe_idle = 1'b1;
  logic tbl_we;
  logic [7:0] tbl_addr;
  logic [63:0] tbl_wdata;
  logic stat_req;
  logic stat_ready = 1'b0;
  logic stat_kind;
  logic err_header;
  logic err_payload;
  logic err_field;
  logic err_config;
  logic err_noconfig;
  logic err_table;
  logic bist_start;
  logic bist_done = 1'b0;

  stream_frontend dut (.scan_en(1'b0), .*);

  // SETTINGS
  string folder;
  int gap_percent;
  int full_rate;
  int trace;
  int errors = 0;
  longint cycle = 0;

  task automatic fail(input string message);
    errors++;
    if (errors <= 20) begin
      $display("ERROR at cycle %0d: %s", cycle, message);
    end
  endtask

  // EXPECTED LISTS
  logic [31:0] stream [$];
  int reset_word;

  int slice_total;
  int slice_first [$];
  int slice_end [$];
  int slice_qp [$];
  int slice_cb [$];
  int slice_cr [$];
  int slice_t8x8 [$];
  int slice_read [$];
  int slice_offset [$];
  int slice_length [$];
  logic [7:0] slice_bytes [$];

  int table_total;
  int table_address [$];
  logic [63:0] table_data [$];

  typedef struct {
    int kind;
    int error_count [6];
    int flushes;
    int bists;
    int config_valid;
    int width;
    int height;
    int depth_luma;
    int depth_chroma;
    int table_ok;
    logic [383:0] lists4x4;
    logic [511:0] lists8x8;
  } checkpoint_t;

  checkpoint_t checkpoints [$];

  task automatic load_vectors();
    int file;
    int count;
    int value;
    int fields [8];
    logic [63:0] data;
    checkpoint_t point;

    file = $fopen({folder, "/stream.hex"}, "r");
    if (file == 0) $fatal(1, "no stream in %s", folder);
    while ($fscanf(file, "%h", value) == 1) stream.push_back(value);
    $fclose(file);

    file = $fopen({folder, "/reset_word.txt"}, "r");
    void'($fscanf(file, "%h", reset_word));
    $fclose(file);

    file = $fopen({folder, "/slices.txt"}, "r");
    void'($fscanf(file, "%h", slice_total));
    for (int index = 0; index < slice_total; index++) begin
      for (int field = 0; field < 8; field++) void'($fscanf(file, "%h", fields[field]));
      slice_first.push_back(fields[0]);
      slice_end.push_back(fields[1]);
      slice_qp.push_back(fields[2]);
      slice_cb.push_back(fields[3]);
      slice_cr.push_back(fields[4]);
      slice_t8x8.push_back(fields[5]);
      slice_read.push_back(fields[6]);
      slice_offset.push_back(slice_bytes.size());
      slice_length.push_back(fields[7]);
      for (int position = 0; position < fields[7]; position++) begin
        void'($fscanf(file, "%h", value));
        slice_bytes.push_back(8'(value));
      end
    end
    $fclose(file);

    file = $fopen({folder, "/table.txt"}, "r");
    void'($fscanf(file, "%h", table_total));
    for (int index = 0; index < table_total; index++) begin
      void'($fscanf(file, "%h %h", value, data));
      table_address.push_back(value);
      table_data.push_back(data);
    end
    $fclose(file);

    file = $fopen({folder, "/checkpoints.txt"}, "r");
    void'($fscanf(file, "%h", count));
    for (int index = 0; index < count; index++) begin
      void'($fscanf(file, "%h", point.kind));
      for (int error = 0; error < 6; error++) void'($fscanf(file, "%h", point.error_count[error]));
      void'($fscanf(file, "%h %h %h %h %h %h %h %h", point.flushes, point.bists, point.config_valid,
                    point.width, point.height, point.depth_luma, point.depth_chroma, point.table_ok));
      void'($fscanf(file, "%h %h", point.lists4x4, point.lists8x8));
      checkpoints.push_back(point);
    end
    $fclose(file);
    $display("loaded %0d words, %0d slices, %0d table writes, %0d status answers",
             stream.size(), slice_total, table_total, checkpoints.size());
  endtask

  // STREAM SOURCE
  int next_word = 0;
  int reset_wait = 0;
  int reset_cycles = 0;
  longint last_accept = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (in_valid && in_ready) begin
      if (rst) fail("word taken in reset");
      next_word <= next_word + 1;
      last_accept <= cycle;
    end
  end

  int offered = -1;

  // A word stays offered until it is taken; after that the source may pause.
  always @(negedge clk) begin
    if (reset_cycles > 0) begin
      if (in_ready) fail("in_ready high in reset");
      reset_cycles--;
      if (reset_cycles == 0) rst = 1'b0;
    end else if (in_valid && offered == next_word) begin
      in_data = stream[next_word];
    end else if (reset_word != 0 && next_word == reset_word && reset_wait < 300) begin
      // let the front end settle in mid-packet, then reset it while a word is offered
      in_valid = 1'b0;
      reset_wait++;
      if (reset_wait == 300) begin
        rst = 1'b1;
        reset_cycles = 6;
        in_valid = 1'b1;
        in_data = stream[next_word];
        offered = next_word;
      end
    end else if (next_word < stream.size() && (full_rate != 0 || $urandom_range(99) >= gap_percent)) begin
      in_valid = 1'b1;
      in_data = stream[next_word];
      offered = next_word;
    end else begin
      in_valid = 1'b0;
    end
  end

  // PIPE, FLUSH, STATUS AND BIST STAND-INS
  int error_count [6] = '{default: 0};
  int flushes = 0;
  int bists = 0;
  int checkpoint_index = 0;
  int table_index = 0;
  longint busy_until = 0;
  int flush_wait = -1;
  int status_wait = -1;
  int bist_wait = -1;
  logic slice_busy = 1'b0;
  logic idle_seen;
  logic [23:0] last_config;
  logic [895:0] last_lists;

  always @(negedge clk) begin
    idle_seen = pipe_idle;
    pic_flush_done = 1'b0;
    stat_ready = 1'b0;
    bist_done = 1'b0;
    if (rst) begin
      flush_wait = -1;
      status_wait = -1;
      bist_wait = -1;
      busy_until = 0;
    end else begin
      if (trace != 0 && (err_header | err_payload | err_field | err_config | err_noconfig | err_table
                         | bist_start | pic_flush_done | stat_ready | sl_start | tbl_we))
        $display("%0d word %0d: errors %b%b%b%b%b%b bist %b flush %b status %b slice %b table %b",
                 cycle, next_word, err_header, err_payload, err_field, err_config, err_noconfig, err_table,
                 bist_start, pic_flush_done, stat_ready, sl_start, tbl_we);
      if (err_header) error_count[0]++;
      if (err_payload) error_count[1]++;
      if (err_field) error_count[2]++;
      if (err_config) error_count[3]++;
      if (err_noconfig) error_count[4]++;
      if (err_table) error_count[5]++;

      // control packets act only while the pipe is idle
      if ({cfg_width_mbs, cfg_height_mbs, cfg_depth_luma, cfg_depth_chroma} != last_config && !idle_seen)
        fail("configuration changed while the pipe was busy");
      if ({cfg_scale4x4_flat, cfg_scale8x8_flat} != last_lists && !idle_seen)
        fail("scaling lists changed while the pipe was busy");
      if (bist_start && !idle_seen) fail("BIST started while the pipe was busy");
      if (tbl_we && !idle_seen) fail("table write while the pipe was busy");
      if (stat_req && status_wait < 0 && !idle_seen) fail("status request while the pipe was busy");

      // table writes in order
      if (tbl_we) begin
        if (table_index >= table_total) begin
          fail("unexpected table write");
        end else begin
          if (tbl_addr != 8'(table_address[table_index]) || tbl_wdata != table_data[table_index])
            fail($sformatf("table write %0d: %02h %016h, expected %02h %016h", table_index, tbl_addr,
                           tbl_wdata, table_address[table_index], table_data[table_index]));
          table_index++;
        end
      end

      // picture completion
      if (pic_flush_req && flush_wait < 0) begin
        flush_wait = $urandom_range(8);
      end else if (flush_wait == 0) begin
        if (!pic_flush_req) fail("flush request dropped before done");
        pic_flush_done = 1'b1;
        flush_wait = -1;
        flushes++;
        busy_until = cycle + $urandom_range(15);
      end else if (flush_wait > 0) begin
        flush_wait--;
      end

      // status answers checked against the expected state
      if (stat_req && status_wait < 0) begin
        status_wait = $urandom_range(4);
      end else if (status_wait == 0) begin
        if (!stat_req) fail("status request dropped before ready");
        stat_ready = 1'b1;
        status_wait = -1;
        check_status();
      end else if (status_wait > 0) begin
        status_wait--;
      end

      // BIST
      if (bist_start) begin
        if (bist_wait >= 0) fail("BIST started twice");
        bist_wait = 3 + $urandom_range(37);
        bists++;
      end else if (bist_wait == 0) begin
        bist_done = 1'b1;
        bist_wait = -1;
      end else if (bist_wait > 0) begin
        bist_wait--;
      end
    end
    last_config = {cfg_width_mbs, cfg_height_mbs, cfg_depth_luma, cfg_depth_chroma};
    last_lists = {cfg_scale4x4_flat, cfg_scale8x8_flat};
    pipe_idle = !slice_busy && cycle >= busy_until && flush_wait < 0 && !pic_flush_done;
  end

  task automatic check_status();
    checkpoint_t point;
    if (checkpoint_index >= checkpoints.size()) begin
      fail("unexpected status request");
      return;
    end
    point = checkpoints[checkpoint_index];
    if (stat_kind != point.kind[0]) fail($sformatf("status %0d: kind %0d", checkpoint_index, stat_kind));
    for (int error = 0; error < 6; error++) begin
      if (error_count[error] != point.error_count[error])
        fail($sformatf("status %0d: error %0d counted %0d, expected %0d", checkpoint_index, error,
                       error_count[error], point.error_count[error]));
    end
    if (flushes != point.flushes) fail($sformatf("status %0d: %0d flushes, expected %0d", checkpoint_index,
                                                 flushes, point.flushes));
    if (bists != point.bists) fail($sformatf("status %0d: %0d BIST runs, expected %0d", checkpoint_index,
                                             bists, point.bists));
    if (cfg_valid != point.config_valid[0] || cfg_width_mbs != 8'(point.width)
        || cfg_height_mbs != 8'(point.height) || cfg_depth_luma != 4'(point.depth_luma)
        || cfg_depth_chroma != 4'(point.depth_chroma))
      fail($sformatf("status %0d: configuration %b %0d %0d %0d %0d, expected %0d %0d %0d %0d %0d",
                     checkpoint_index, cfg_valid, cfg_width_mbs, cfg_height_mbs, cfg_depth_luma,
                     cfg_depth_chroma, point.config_valid, point.width, point.height, point.depth_luma,
                     point.depth_chroma));
    if (table_valid != point.table_ok[0]) fail($sformatf("status %0d: table_valid %b", checkpoint_index, table_valid));
    if (cfg_scale4x4_flat != point.lists4x4 || cfg_scale8x8_flat != point.lists8x8)
      fail($sformatf("status %0d: scaling lists differ", checkpoint_index));
    checkpoint_index++;
  endtask

  // PARSER STAND-IN
  int slice_index = 0;
  int position;
  int body_bits;
  int read_bits;
  int base;
  int open_cycles;
  int done_wait = -1;
  int starved = 0;
  int aborts = 0;
  int aligns = 0;
  int early_done = 0;
  logic slice_active = 1'b0;
  logic abort_expected = 1'b0;
  logic aborted = 1'b0;
  logic done_sent = 1'b0;

  function automatic logic body_bit(input int index);
    if (index >= body_bits) return 1'b0;
    return slice_bytes[base + index / 8][7 - index % 8];
  endfunction

  always @(negedge clk) begin
    int take;
    sd_take = '0;
    sd_align = 1'b0;
    sl_done = 1'b0;
    if (rst) begin
      slice_active = 1'b0;
      slice_busy = 1'b0;
      abort_expected = 1'b0;
      done_wait = -1;
      done_sent = 1'b0;
    end else begin
      if (done_sent) begin
        if (sl_open) fail("sl_open still high after sl_done");
        done_sent = 1'b0;
      end
      if (sl_abort && !abort_expected) fail("unexpected sl_abort");
      if (!sl_abort && abort_expected) fail("missing sl_abort");
      if (sl_abort) begin
        aborted = 1'b1;
        aborts++;
      end
      abort_expected = 1'b0;

      if (sl_start) begin
        if (slice_active) fail("sl_start while a slice is active");
        if (!sl_open) fail("sl_start without sl_open");
        if (slice_index >= slice_total) begin
          fail("unexpected slice");
        end else begin
          if (sl_first_mb != 16'(slice_first[slice_index]) || sl_end_mb != 16'(slice_end[slice_index])
              || sl_qp != 7'(slice_qp[slice_index]) || sl_cb_offset != 5'(slice_cb[slice_index])
              || sl_cr_offset != 5'(slice_cr[slice_index]) || sl_t8x8 != slice_t8x8[slice_index][0])
            fail($sformatf("slice %0d fields %0d %0d %0d %0d %0d %0d", slice_index, sl_first_mb,
                           sl_end_mb, sl_qp, sl_cb_offset, sl_cr_offset, sl_t8x8));
          slice_active = 1'b1;
          slice_busy = 1'b1;
          aborted = 1'b0;
          position = 0;
          open_cycles = 0;
          base = slice_offset[slice_index];
          body_bits = 8 * slice_length[slice_index];
          read_bits = slice_read[slice_index];
          slice_index++;
        end
      end else if (sl_open && !slice_active) begin
        fail("sl_open without sl_start");
      end

      if (slice_active) begin
        open_cycles++;
        if (sd_count > 6'd32) fail("sd_count above 32");
        if (!sd_end && position + sd_count > body_bits) fail("window holds bits beyond the payload");
        if (sd_end && position <= body_bits && sd_count != ((body_bits - position > 32) ? 32 : body_bits - position))
          fail($sformatf("sd_end with %0d bits in the window, %0d left", sd_count, body_bits - position));
        for (int index = 0; index < 32; index++) begin
          if (index < sd_count || sd_end) begin
            if (sd_bits[31 - index] !== body_bit(position + index))
              fail($sformatf("slice %0d bit %0d wrong", slice_index - 1, position + index));
          end
        end
        if (full_rate != 0 && open_cycles > 4 && !sd_end && body_bits - position >= 16 && sd_count < 16)
          starved++;

        if (done_wait > 0) begin
          done_wait--;
        end else if (done_wait == 0) begin
          sl_done = 1'b1;
          done_sent = 1'b1;
          done_wait = -1;
          slice_active = 1'b0;
          busy_until = cycle + $urandom_range(20);
          slice_busy = 1'b0;
        end else if (aborted || position >= read_bits) begin
          done_wait = $urandom_range(3);
          if (!sd_end || position < body_bits) early_done++;
        end else if (position < body_bits && $urandom_range(49) == 0) begin
          // align, at times after a take in the same cycle
          take = ($urandom_range(1) == 0) ? 0 : $urandom_range(7);
          if (take > sd_count) take = sd_count;
          sd_take = 6'(take);
          sd_align = 1'b1;
          aligns++;
          position = (position + take + 7) / 8 * 8;
        end else begin
          take = ($urandom_range(9) == 0) ? $urandom_range(16) : $urandom_range(7);
          if (!sd_end && take > sd_count) take = sd_count;
          if (position + take > body_bits) abort_expected = 1'b1;
          sd_take = 6'(take);
          position += take;
        end
      end
    end
  end

  // RUN
  initial begin
    if (!$value$plusargs("vectors=%s", folder)) folder = "vectors";
    if (!$value$plusargs("gap=%d", gap_percent)) gap_percent = 30;
    full_rate = $test$plusargs("full_rate") ? 1 : 0;
    trace = $test$plusargs("trace") ? 1 : 0;
    load_vectors();
    last_config = '0;
    last_lists = '0;
    repeat (6) @(negedge clk);
    if (in_ready) fail("in_ready high in reset");
    rst = 1'b0;
    last_config = {cfg_width_mbs, cfg_height_mbs, cfg_depth_luma, cfg_depth_chroma};
    last_lists = {cfg_scale4x4_flat, cfg_scale8x8_flat};
    while (next_word < stream.size() || cycle - last_accept < 400) begin
      @(negedge clk);
      if (cycle > 64'd4000000) begin
        fail("watchdog");
        break;
      end
    end
    if (slice_index != slice_total) fail($sformatf("%0d of %0d slices opened", slice_index, slice_total));
    if (table_index != table_total) fail($sformatf("%0d of %0d table writes", table_index, table_total));
    if (checkpoint_index != checkpoints.size())
      fail($sformatf("%0d of %0d status answers", checkpoint_index, checkpoints.size()));
    if (full_rate != 0 && starved != 0) fail($sformatf("window below 16 bits in %0d cycles", starved));
    $display("%0d cycles, %0d slices, %0d table writes, %0d status answers, errors %0d %0d %0d %0d %0d %0d",
             cycle, slice_index, table_index, checkpoint_index, error_count[0], error_count[1],
             error_count[2], error_count[3], error_count[4], error_count[5]);
    $display("%0d aborts, %0d aligns, %0d slices closed before their end", aborts, aligns, early_done);
    if (errors == 0) begin
      $display("FRONTEND PASS");
    end else begin
      $display("FRONTEND FAIL: %0d errors", errors);
    end
    $finish;
  end

endmodule
