// Stream front end: packet framing, unescaping, configuration and the slice bit window.
module stream_frontend (
  input  logic clk,
  input  logic rst,
  input  logic scan_en,

  // STREAM INPUT
  input  logic [31:0] in_data,
  input  logic in_valid,
  output logic in_ready,                       // already gated with rst

  // SLICE FIELDS
  output logic sl_start,
  output logic sl_open,
  output logic [15:0] sl_first_mb,
  output logic [15:0] sl_end_mb,
  output logic [6:0] sl_qp,
  output logic [4:0] sl_cb_offset,
  output logic [4:0] sl_cr_offset,
  output logic sl_t8x8,
  input  logic sl_done,
  output logic sl_abort,

  // BIT WINDOW
  output logic [31:0] sd_bits,
  output logic [5:0] sd_count,
  output logic sd_end,
  input  logic [5:0] sd_take,
  input  logic sd_align,

  // CONFIGURATION
  output logic cfg_valid,
  output logic [7:0] cfg_width_mbs,
  output logic [7:0] cfg_height_mbs,
  output logic [3:0] cfg_depth_luma,
  output logic [3:0] cfg_depth_chroma,
  output logic [3*16*8-1:0] cfg_scale4x4_flat,
  output logic [64*8-1:0] cfg_scale8x8_flat,
  output logic table_valid,

  // PICTURE COMPLETION AND IDLE
  output logic pic_flush_req,
  input  logic pic_flush_done,
  input  logic pipe_idle,

  // TABLE LOAD
  output logic tbl_we,
  output logic [7:0] tbl_addr,
  output logic [63:0] tbl_wdata,

  // STATUS REQUESTS AND ERRORS
  output logic stat_req,
  input  logic stat_ready,
  output logic stat_kind,
  output logic err_header,
  output logic err_payload,
  output logic err_field,
  output logic err_config,
  output logic err_noconfig,
  output logic err_table,

  // BIST
  output logic bist_start,
  input  logic bist_done
);

  // PACKET TYPES
  localparam logic [7:0] TYPE_CONFIG = 8'h01;
  localparam logic [7:0] TYPE_SLICE = 8'h02;
  localparam logic [7:0] TYPE_TABLE = 8'h03;
  localparam logic [7:0] TYPE_SCALING = 8'h04;
  localparam logic [7:0] TYPE_BIST = 8'h05;
  localparam logic [7:0] TYPE_STATUS = 8'h06;

  // PAYLOAD SIZES
  localparam int TABLE_CONTEXTS = 1024;        // two bytes (m, n) per context
  localparam int SCALING_PAIRS = 56;           // 112 weights taken two at a time

  typedef enum logic [3:0] {
    ST_SEARCH,
    ST_HEAD0,
    ST_HEAD1,
    ST_WAIT_IDLE,
    ST_PAYLOAD,
    ST_SKIP,
    ST_END,
    ST_FLUSH,
    ST_DRAIN,
    ST_STATUS,
    ST_BIST
  } state_t;

  typedef enum logic [1:0] {
    SLICE_FIELDS,
    SLICE_CHECK,
    SLICE_OPEN,
    SLICE_CLOSED
  } slice_phase_t;

  // Raster index of a scan position in the frame zig-zag scan of an n x n block.
  function automatic int zigzag_raster(input int n, input int position);
    int count;
    int result;
    count = 0;
    result = 0;
    for (int diagonal = 0; diagonal < 2 * n - 1; diagonal++) begin
      for (int step = 0; step < n; step++) begin
        int x;
        int low;
        int high;
        low = (diagonal < n) ? 0 : diagonal - n + 1;
        high = (diagonal < n) ? diagonal : n - 1;
        x = (diagonal % 2 == 1) ? high - step : low + step;
        if (x >= low && x <= high) begin
          if (count == position) begin
            result = (diagonal - x) * n + x;
          end
          count++;
        end
      end
    end
    return result;
  endfunction

  state_t state;
  state_t state_next;
  slice_phase_t slice_phase;
  slice_phase_t slice_phase_next;

  // INPUT REGISTERS
  logic [31:0] in_word;
  logic in_push;
  logic in_ready_q;
  logic [2:0] fifo_count;

  always_ff @(posedge clk) begin
    in_word <= in_data;
  end

  // A word can be accepted while the previous one is still on its way into the FIFO, so ready
  // counts the word in the pin register and the one that may be accepted at this edge.
  always_ff @(posedge clk) begin
    if (rst) begin
      in_push <= 1'b0;
      in_ready_q <= 1'b0;
    end else begin
      in_push <= in_valid & in_ready;
      in_ready_q <= ({1'b0, fifo_count} + {3'b0, in_push} + {3'b0, in_ready_q}) <= 4'd3;
    end
  end

  assign in_ready = in_ready_q & ~rst;

  // WORD FIFO
  logic [3:0][31:0] fifo_word;
  logic [1:0] fifo_write_ptr;
  logic [1:0] fifo_read_ptr;
  logic word_pop;

  for (genvar entry = 0; entry < 4; entry++) begin : g_fifo
    logic entry_load;
    logic entry_clk;
    logic [31:0] entry_word;

    assign entry_load = in_push & (fifo_write_ptr == 2'(entry));

    clock_gate u_cg (
      .clk         (clk),
      .enable      (entry_load),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_word <= in_word;
    end

    assign fifo_word[entry] = entry_word;
  end

  // HEAD REGISTER
  // The word being decoded sits in its own register, so the decode does not start behind the
  // FIFO read mux.
  logic [31:0] head;
  logic head_valid;
  logic head_load;
  logic head_clk;

  assign head_load = (fifo_count != 3'd0) & (~head_valid | word_pop);

  always_ff @(posedge clk) begin
    if (rst) begin
      fifo_write_ptr <= '0;
      fifo_read_ptr <= '0;
      fifo_count <= '0;
      head_valid <= 1'b0;
    end else begin
      if (in_push) begin
        fifo_write_ptr <= fifo_write_ptr + 2'd1;
      end
      if (head_load) begin
        fifo_read_ptr <= fifo_read_ptr + 2'd1;
      end
      fifo_count <= fifo_count + {2'b0, in_push} - {2'b0, head_load};
      head_valid <= head_load | (head_valid & ~word_pop);
    end
  end

  clock_gate u_cg_head (
    .clk         (clk),
    .enable      (head_load),
    .test_enable (scan_en),
    .gated_clk   (head_clk)
  );

  always_ff @(posedge head_clk) begin
    head <= fifo_word[fifo_read_ptr];
  end

  logic head_start;
  logic head_type_known;

  assign head_start = head[31:8] == 24'h000001;
  assign head_type_known = head[7:0] >= TYPE_CONFIG && head[7:0] <= TYPE_STATUS;

  // PACKET REGISTERS
  logic [7:0] packet_type;
  logic [23:0] remain;                         // payload bytes still to read, as sent
  logic [1:0] zero_run;
  logic after_prevention;
  logic packet_error;                          // emulation error or truncation seen
  logic words_done;                            // no more payload bytes will reach the bit buffer

  logic is_slice;
  logic is_config;
  logic is_table;
  logic is_scaling;
  logic is_bist;
  logic is_status;

  assign is_slice = packet_type == TYPE_SLICE;
  assign is_config = packet_type == TYPE_CONFIG;
  assign is_table = packet_type == TYPE_TABLE;
  assign is_scaling = packet_type == TYPE_SCALING;
  assign is_bist = packet_type == TYPE_BIST;
  assign is_status = packet_type == TYPE_STATUS;

  // UNESCAPE
  logic [2:0] word_bytes;
  logic word_last;
  logic [3:0] byte_keep;
  logic word_error;
  logic [1:0] zero_run_next;
  logic after_prevention_next;
  logic [31:0] word_group;
  logic [2:0] word_group_count;

  assign word_bytes = (remain[23:2] != '0) ? 3'd4 : remain[2:0];
  assign word_last = remain <= 24'd4;

  always_comb begin
    logic [1:0] zeros;
    logic prevention;
    logic bad_seen;
    logic [2:0] position;

    zeros = zero_run;
    prevention = after_prevention;
    bad_seen = 1'b0;
    byte_keep = '0;
    for (int j = 0; j < 4; j++) begin
      logic [7:0] value;
      value = head[31 - 8 * j -: 8];
      if (3'(j) < word_bytes) begin
        if (zeros == 2'd2 && value == 8'h03) begin
          zeros = 2'd0;
          prevention = 1'b1;
        end else begin
          if ((zeros == 2'd2 && value < 8'h03) || (prevention && value > 8'h03)) begin
            bad_seen = 1'b1;
          end
          byte_keep[j] = ~bad_seen;
          zeros = (value != 8'h00) ? 2'd0 : (zeros == 2'd2) ? 2'd2 : zeros + 2'd1;
          prevention = 1'b0;
        end
      end
    end
    word_error = bad_seen;
    zero_run_next = zeros;
    after_prevention_next = prevention;

    // Each kept byte goes to its slot through fixed selects. A part-select written at a variable
    // position becomes a shift by a negative amount in the Yosys netlist, which Verilator misreads.
    word_group = '0;
    position = '0;
    for (int j = 0; j < 4; j++) begin
      for (int k = 0; k <= j; k++) begin
        if (byte_keep[j] && position == 3'(k)) begin
          word_group[31 - 8 * k -: 8] = head[31 - 8 * j -: 8];
        end
      end
      position = position + {2'd0, byte_keep[j]};
    end
    word_group_count = position;
  end

  // GROUP REGISTER
  logic group_valid;
  logic [31:0] group_bytes;
  logic [2:0] group_count;
  logic group_load;
  logic group_accept;
  logic group_free;

  // BIT BUFFER
  logic [63:0] bit_buffer;
  logic [6:0] bit_count;
  logic buffer_clear;
  logic overflow;                              // configuration, status or BIST payload too long

  // SLICE FIELD STATE
  logic [2:0] field_step;
  logic field_bad;
  logic abort_sent;
  logic [15:0] mb_count;

  // TABLE AND SCALING STATE
  logic [10:0] context_count;
  logic [5:0] pair_count;
  logic zero_weight;

  // PACKET EVENTS
  logic header_error;
  logic payload_error;
  logic noconfig_error;
  logic field_error;
  logic config_error;
  logic table_error;
  logic packet_begin;                          // header taken, packet state cleared
  logic error_set;
  logic done_set;
  logic unescape_update;
  logic remain_update;
  logic config_commit;
  logic scaling_commit;
  logic table_complete;
  logic status_issue;
  logic bist_issue;
  logic flush_issue;
  logic slice_closing;

  logic payload_in;
  assign payload_in = words_done & ~group_valid;

  // CONFIGURATION PAYLOAD CHECK
  logic config_ok;
  logic [7:0] new_width;
  logic [7:0] new_height;
  logic [7:0] new_depth_luma;
  logic [7:0] new_depth_chroma;

  assign new_width = bit_buffer[63:56];
  assign new_height = bit_buffer[55:48];
  assign new_depth_luma = bit_buffer[47:40];
  assign new_depth_chroma = bit_buffer[39:32];
  assign config_ok = ~packet_error & ~overflow & (bit_count == 7'd32)
                   & (new_width >= 8'd1) & (new_width <= 8'd240)
                   & (new_height >= 8'd1) & (new_height <= 8'd135)
                   & (new_depth_luma >= 8'd8) & (new_depth_luma <= 8'd10)
                   & (new_depth_chroma >= 8'd8) & (new_depth_chroma <= 8'd10);

  // STATUS PAYLOAD
  // Only a single byte 0x01 asks for the activity word. Any other payload gets the status word.
  logic activity_asked;

  assign activity_asked = ~packet_error & ~overflow & (bit_count == 7'd8) & (bit_buffer[63:56] == 8'h01);

  // TABLE AND SCALING PAYLOAD CHECK
  logic table_ok;
  logic scaling_ok;

  assign table_ok = ~packet_error & (context_count == 11'(TABLE_CONTEXTS)) & (bit_count == 7'd0);
  assign scaling_ok = ~packet_error & ~zero_weight & (pair_count == 6'(SCALING_PAIRS)) & (bit_count == 7'd0);

  // INTERNAL TAKES
  logic field_take;
  logic table_take;
  logic scaling_take;
  logic [4:0] internal_take;
  logic consuming;                             // the packet's bytes are being read from the buffer

  assign consuming = (state == ST_PAYLOAD) | (state == ST_SKIP) | (state == ST_END);
  assign field_take = consuming & is_slice & (slice_phase == SLICE_FIELDS)
                    & ((field_step == 3'd4) ? (bit_count >= 7'd8) : (bit_count >= 7'd16));
  assign table_take = consuming & is_table & (bit_count >= 7'd16);
  assign scaling_take = consuming & is_scaling & (bit_count >= 7'd16);
  assign internal_take = (field_take & (field_step == 3'd4)) ? 5'd8
                       : (field_take | table_take | scaling_take) ? 5'd16 : 5'd0;

  // WORD AND PACKET CONTROL
  always_comb begin
    state_next = state;
    word_pop = 1'b0;
    group_load = 1'b0;
    header_error = 1'b0;
    payload_error = 1'b0;
    noconfig_error = 1'b0;
    packet_begin = 1'b0;
    error_set = 1'b0;
    done_set = 1'b0;
    unescape_update = 1'b0;
    remain_update = 1'b0;
    config_error = 1'b0;
    table_error = 1'b0;
    config_commit = 1'b0;
    scaling_commit = 1'b0;
    table_complete = 1'b0;
    status_issue = 1'b0;
    bist_issue = 1'b0;
    flush_issue = 1'b0;

    unique case (state)
      ST_SEARCH: begin
        if (head_valid) begin
          word_pop = 1'b1;
          if (head_start) begin
            if (head_type_known) begin
              state_next = ST_HEAD1;
            end else begin
              header_error = 1'b1;
            end
          end
        end
      end

      ST_HEAD0: begin
        if (head_valid) begin
          word_pop = 1'b1;
          if (head_start & head_type_known) begin
            state_next = ST_HEAD1;
          end else begin
            header_error = 1'b1;
            state_next = ST_SEARCH;
          end
        end
      end

      // A bad H1 is left in the FIFO, so the search looks at it as a possible H0.
      ST_HEAD1: begin
        if (head_valid) begin
          if (head[31:24] == ~packet_type) begin
            word_pop = 1'b1;
            packet_begin = 1'b1;
            if (is_slice) begin
              noconfig_error = ~cfg_valid;
              if (head[23:0] == 24'd0) begin
                state_next = ST_END;
              end else if (cfg_valid) begin
                state_next = ST_PAYLOAD;
              end else begin
                state_next = ST_SKIP;
              end
            end else begin
              state_next = ST_WAIT_IDLE;
            end
          end else begin
            header_error = 1'b1;
            state_next = ST_SEARCH;
          end
        end
      end

      ST_WAIT_IDLE: begin
        if (pipe_idle & (remain == 24'd0)) begin
          state_next = ST_END;
        end else if (pipe_idle) begin
          state_next = ST_PAYLOAD;
        end
      end

      ST_PAYLOAD: begin
        if (head_valid) begin
          if (head_start) begin
            payload_error = 1'b1;
            error_set = 1'b1;
            done_set = 1'b1;
            state_next = ST_END;
          end else if (group_free) begin
            word_pop = 1'b1;
            unescape_update = 1'b1;
            remain_update = 1'b1;
            group_load = byte_keep != 4'd0;
            if (word_error) begin
              payload_error = 1'b1;
              error_set = 1'b1;
              done_set = 1'b1;
              if (word_last) begin
                state_next = ST_END;
              end else begin
                state_next = ST_SKIP;
              end
            end else if (word_last) begin
              done_set = 1'b1;
              state_next = ST_END;
            end
          end
        end
      end

      // Skipped words are still checked, so an emulation error is reported wherever it lies.
      ST_SKIP: begin
        if (head_valid) begin
          if (head_start) begin
            payload_error = 1'b1;
            error_set = 1'b1;
            done_set = 1'b1;
            state_next = ST_END;
          end else begin
            word_pop = 1'b1;
            unescape_update = 1'b1;
            remain_update = 1'b1;
            if (word_error & ~packet_error) begin
              payload_error = 1'b1;
              error_set = 1'b1;
            end
            if (word_last) begin
              done_set = 1'b1;
              state_next = ST_END;
            end
          end
        end
      end

      ST_END: begin
        if (is_slice) begin
          if (slice_phase == SLICE_CLOSED) begin
            state_next = ST_HEAD0;
          end
        end else if (is_table | is_scaling) begin
          if (payload_in & (bit_count < 7'd16)) begin
            table_complete = is_table & table_ok;
            scaling_commit = is_scaling & scaling_ok;
            table_error = is_table ? ~table_ok : ~scaling_ok;
            state_next = ST_HEAD0;
          end
        end else if (payload_in) begin
          if (is_status) begin
            status_issue = 1'b1;
            state_next = ST_STATUS;
          end else begin
            flush_issue = 1'b1;
            state_next = ST_FLUSH;
          end
        end
      end

      ST_FLUSH: begin
        if (pic_flush_done) begin
          state_next = ST_DRAIN;
        end
      end

      ST_DRAIN: begin
        if (pipe_idle) begin
          if (is_bist) begin
            bist_issue = 1'b1;
            state_next = ST_BIST;
          end else begin
            config_commit = config_ok;
            config_error = ~packet_error & ~config_ok;
            state_next = ST_HEAD0;
          end
        end
      end

      ST_STATUS: begin
        if (stat_ready) begin
          state_next = ST_HEAD0;
        end
      end

      ST_BIST: begin
        if (bist_done) begin
          state_next = ST_HEAD0;
        end
      end

      default: begin
        state_next = ST_SEARCH;
      end
    endcase

    // A slice that closes early turns the rest of its payload into skipped words.
    if (slice_closing & (state_next == ST_PAYLOAD)) begin
      state_next = ST_SKIP;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      state <= ST_SEARCH;
    end else begin
      state <= state_next;
    end
  end

  // HEADER AND PAYLOAD COUNTERS
  logic length_clk;

  clock_gate u_cg_length (
    .clk         (clk),
    .enable      (packet_begin | remain_update | rst),
    .test_enable (scan_en),
    .gated_clk   (length_clk)
  );

  always_ff @(posedge length_clk) begin
    if (rst) begin
      remain <= '0;
    end else if (packet_begin) begin
      remain <= head[23:0];
    end else begin
      remain <= remain - {21'd0, word_bytes};
    end
  end

  logic type_load;
  logic type_clk;

  assign type_load = head_valid & ((state == ST_SEARCH) | (state == ST_HEAD0));

  clock_gate u_cg_type (
    .clk         (clk),
    .enable      (type_load | rst),
    .test_enable (scan_en),
    .gated_clk   (type_clk)
  );

  always_ff @(posedge type_clk) begin
    if (rst) begin
      packet_type <= '0;
    end else begin
      packet_type <= head[7:0];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      zero_run <= '0;
      after_prevention <= 1'b0;
      packet_error <= 1'b0;
      words_done <= 1'b0;
    end else begin
      if (packet_begin) begin
        zero_run <= '0;
        after_prevention <= 1'b0;
      end else if (unescape_update) begin
        zero_run <= zero_run_next;
        after_prevention <= after_prevention_next;
      end
      if (packet_begin) begin
        packet_error <= 1'b0;
      end else if (error_set) begin
        packet_error <= 1'b1;
      end
      if (packet_begin) begin
        words_done <= head[23:0] == 24'd0;
      end else if (done_set) begin
        words_done <= 1'b1;
      end
    end
  end

  // GROUP REGISTER
  logic drop_groups;
  logic group_clk;

  assign drop_groups = is_slice & (slice_phase == SLICE_CLOSED);
  assign group_accept = group_valid & (drop_groups | (bit_count <= 7'd32));
  assign group_free = ~group_valid | group_accept;

  clock_gate u_cg_group (
    .clk         (clk),
    .enable      (group_load),
    .test_enable (scan_en),
    .gated_clk   (group_clk)
  );

  always_ff @(posedge group_clk) begin
    group_bytes <= word_group;
    group_count <= word_group_count;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      group_valid <= 1'b0;
    end else begin
      group_valid <= group_load | (group_valid & ~group_accept);
    end
  end

  // BIT BUFFER UPDATE
  // New bytes are merged below the valid bits before the shift, so a take from the window only
  // passes the final shifter and the count subtract.
  logic group_insert;
  logic [63:0] insert_bits;
  logic [63:0] merged_bits;
  logic [6:0] merged_count;
  logic [4:0] window_take;
  logic [4:0] shift;
  logic [63:0] buffer_next;
  logic [6:0] count_next;
  logic buffer_load;
  logic buffer_clk;

  assign group_insert = group_accept & ~drop_groups;
  assign insert_bits = group_insert ? ({group_bytes, 32'd0} >> bit_count[5:0]) : 64'd0;
  assign merged_bits = bit_buffer | insert_bits;
  assign merged_count = bit_count + (group_insert ? {1'b0, group_count, 3'd0} : 7'd0);

  // Align drops the bits left after the take up to the next byte boundary. Bytes enter whole, so
  // that is the remaining count modulo 8.
  logic [2:0] align_bits;

  assign align_bits = bit_count[2:0] - sd_take[2:0];
  assign window_take = ~sl_open ? 5'd0 : sd_align ? sd_take[4:0] + {2'd0, align_bits} : sd_take[4:0];
  assign shift = window_take | internal_take;
  assign buffer_next = buffer_clear ? 64'd0 : (merged_bits << shift);

  assign count_next = (buffer_clear | ({2'd0, shift} >= merged_count)) ? 7'd0 : merged_count - {2'd0, shift};

  assign buffer_load = sl_open | group_insert | (internal_take != 5'd0) | buffer_clear;

  clock_gate u_cg_buffer (
    .clk         (clk),
    .enable      (buffer_load | rst),
    .test_enable (scan_en),
    .gated_clk   (buffer_clk)
  );

  always_ff @(posedge buffer_clk) begin
    if (rst) begin
      bit_buffer <= '0;
    end else begin
      bit_buffer <= buffer_next;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      bit_count <= '0;
    end else begin
      bit_count <= count_next;
    end
  end

  assign sd_bits = bit_buffer[63:32];

  // OVERFLOW OF SHORT PAYLOADS
  logic dump;

  assign dump = consuming & (is_config | is_status | is_bist) & (bit_count > 7'd32);

  always_ff @(posedge clk) begin
    if (rst) begin
      overflow <= 1'b0;
    end else if (packet_begin) begin
      overflow <= 1'b0;
    end else if (dump) begin
      overflow <= 1'b1;
    end
  end

  // SLICE FIELDS
  logic [7:0] field_high;
  logic [7:0] field_low;
  logic [7:0] qp_low_limit;
  logic field_byte_bad;
  logic slice_fail;

  assign field_high = bit_buffer[63:56];
  assign field_low = bit_buffer[55:48];

  // SliceQPY may go down to -QpBdOffsetY, which is 6 per bit of luma depth above 8.
  assign qp_low_limit = (cfg_depth_luma == 4'd10) ? 8'hf4 : (cfg_depth_luma == 4'd9) ? 8'hfa : 8'h00;

  always_comb begin
    field_byte_bad = 1'b0;
    unique case (field_step)
      3'd2: begin
        field_byte_bad = ($signed(field_high) < $signed(qp_low_limit)) | ($signed(field_high) > 8'sd51)
                       | ($signed(field_low) < -8'sd12) | ($signed(field_low) > 8'sd12);
      end
      3'd3: begin
        field_byte_bad = ($signed(field_high) < -8'sd12) | ($signed(field_high) > 8'sd12)
                       | (field_low[7:1] != 7'd0);
      end
      3'd4: begin
        field_byte_bad = field_high != 8'ha5;
      end
      default: begin
        field_byte_bad = 1'b0;
      end
    endcase
  end

  assign slice_fail = field_bad | (sl_first_mb >= sl_end_mb) | (sl_end_mb > mb_count);

  always_comb begin
    slice_phase_next = slice_phase;
    field_error = 1'b0;
    buffer_clear = 1'b0;
    slice_closing = 1'b0;
    if (packet_begin & is_slice & cfg_valid) begin
      slice_phase_next = SLICE_FIELDS;
    end else if (packet_begin) begin
      slice_phase_next = SLICE_CLOSED;
    end else if (is_slice) begin
      unique case (slice_phase)
        SLICE_FIELDS: begin
          if (field_take & (field_step == 3'd4)) begin
            slice_phase_next = SLICE_CHECK;
          end else if (~field_take & payload_in & consuming) begin
            field_error = 1'b1;
            buffer_clear = 1'b1;
            slice_closing = 1'b1;
            slice_phase_next = SLICE_CLOSED;
          end
        end
        SLICE_CHECK: begin
          if (slice_fail) begin
            field_error = 1'b1;
            buffer_clear = 1'b1;
            slice_closing = 1'b1;
            slice_phase_next = SLICE_CLOSED;
          end else begin
            slice_phase_next = SLICE_OPEN;
          end
        end
        SLICE_OPEN: begin
          if (sl_done) begin
            buffer_clear = 1'b1;
            slice_closing = 1'b1;
            slice_phase_next = SLICE_CLOSED;
          end
        end
        default: begin
          slice_phase_next = SLICE_CLOSED;
        end
      endcase
    end
    // Bytes left by a failed packet are dropped when the next header is taken.
    if (packet_begin | dump | config_commit | status_issue | bist_issue) begin
      buffer_clear = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      slice_phase <= SLICE_CLOSED;
      field_step <= '0;
      field_bad <= 1'b0;
    end else begin
      slice_phase <= slice_phase_next;
      if (packet_begin) begin
        field_step <= '0;
        field_bad <= 1'b0;
      end else if (field_take) begin
        field_step <= field_step + 3'd1;
        field_bad <= field_bad | field_byte_bad;
      end
    end
  end

  logic first_clk;
  logic end_clk;
  logic qp_clk;

  clock_gate u_cg_first (
    .clk         (clk),
    .enable      ((field_take & (field_step == 3'd0)) | rst),
    .test_enable (scan_en),
    .gated_clk   (first_clk)
  );

  clock_gate u_cg_end (
    .clk         (clk),
    .enable      ((field_take & (field_step == 3'd1)) | rst),
    .test_enable (scan_en),
    .gated_clk   (end_clk)
  );

  clock_gate u_cg_qp (
    .clk         (clk),
    .enable      ((field_take & (field_step == 3'd2)) | rst),
    .test_enable (scan_en),
    .gated_clk   (qp_clk)
  );

  always_ff @(posedge first_clk) begin
    if (rst) begin
      sl_first_mb <= '0;
    end else begin
      sl_first_mb <= bit_buffer[63:48];
    end
  end

  always_ff @(posedge end_clk) begin
    if (rst) begin
      sl_end_mb <= '0;
    end else begin
      sl_end_mb <= bit_buffer[63:48];
    end
  end

  always_ff @(posedge qp_clk) begin
    if (rst) begin
      sl_qp <= '0;
      sl_cb_offset <= '0;
    end else begin
      sl_qp <= field_high[6:0];
      sl_cb_offset <= field_low[4:0];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      sl_cr_offset <= '0;
      sl_t8x8 <= 1'b0;
    end else if (field_take & (field_step == 3'd3)) begin
      sl_cr_offset <= field_high[4:0];
      sl_t8x8 <= field_low[0];
    end
  end

  // SLICE WINDOW CONTROL
  logic open_next;
  logic group_valid_next;
  logic words_done_next;

  assign open_next = slice_phase_next == SLICE_OPEN;
  assign group_valid_next = group_load | (group_valid & ~group_accept);
  assign words_done_next = packet_begin ? (head[23:0] == 24'd0) : (words_done | done_set);

  always_ff @(posedge clk) begin
    if (rst) begin
      sl_open <= 1'b0;
      sl_start <= 1'b0;
      sd_count <= '0;
      sd_end <= 1'b0;
      sl_abort <= 1'b0;
      abort_sent <= 1'b0;
    end else begin
      sl_open <= open_next;
      sl_start <= open_next & ~sl_open;
      sd_count <= (count_next > 7'd32) ? 6'd32 : count_next[5:0];
      sd_end <= open_next & words_done_next & ~group_valid_next;
      // A read past the end of the bytes delivered means the slice ran out of payload.
      sl_abort <= sl_open & sd_end & ~sl_done & ~abort_sent & (sd_take > sd_count);
      if (open_next & ~sl_open) begin
        abort_sent <= 1'b0;
      end else if (sl_abort) begin
        abort_sent <= 1'b1;
      end
    end
  end

  // PICTURE SIZE
  always_ff @(posedge clk) begin
    mb_count <= cfg_width_mbs * cfg_height_mbs;
  end

  // CONFIGURATION REGISTERS
  logic config_clk;

  clock_gate u_cg_config (
    .clk         (clk),
    .enable      (config_commit | rst),
    .test_enable (scan_en),
    .gated_clk   (config_clk)
  );

  always_ff @(posedge config_clk) begin
    if (rst) begin
      cfg_valid <= 1'b0;
      cfg_width_mbs <= '0;
      cfg_height_mbs <= '0;
      cfg_depth_luma <= 4'd8;
      cfg_depth_chroma <= 4'd8;
    end else begin
      cfg_valid <= 1'b1;
      cfg_width_mbs <= new_width;
      cfg_height_mbs <= new_height;
      cfg_depth_luma <= new_depth_luma[3:0];
      cfg_depth_chroma <= new_depth_chroma[3:0];
    end
  end

  // CONTEXT TABLE LOAD
  // Contexts arrive as m, n byte pairs and shift in from the top, so context 0 of a word ends in
  // bits 15:0.
  logic count_clk;
  logic table_data_clk;
  logic table_address_clk;
  logic table_write;

  assign table_write = table_take & (context_count[1:0] == 2'd3) & (context_count < 11'(TABLE_CONTEXTS));

  clock_gate u_cg_count (
    .clk         (clk),
    .enable      (packet_begin | table_take | scaling_take | rst),
    .test_enable (scan_en),
    .gated_clk   (count_clk)
  );

  always_ff @(posedge count_clk) begin
    if (rst | packet_begin) begin
      context_count <= '0;
      pair_count <= '0;
      zero_weight <= 1'b0;
    end else begin
      if (table_take & (context_count != '1)) begin
        context_count <= context_count + 11'd1;
      end
      if (scaling_take) begin
        if (pair_count != '1) begin
          pair_count <= pair_count + 6'd1;
        end
        zero_weight <= zero_weight | (field_high == 8'd0) | (field_low == 8'd0);
      end
    end
  end

  clock_gate u_cg_table_data (
    .clk         (clk),
    .enable      (table_take),
    .test_enable (scan_en),
    .gated_clk   (table_data_clk)
  );

  always_ff @(posedge table_data_clk) begin
    tbl_wdata <= {bit_buffer[63:48], tbl_wdata[63:16]};
  end

  clock_gate u_cg_table_address (
    .clk         (clk),
    .enable      (table_write | rst),
    .test_enable (scan_en),
    .gated_clk   (table_address_clk)
  );

  always_ff @(posedge table_address_clk) begin
    if (rst) begin
      tbl_addr <= '0;
    end else begin
      tbl_addr <= context_count[9:2];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      tbl_we <= 1'b0;
      table_valid <= 1'b0;
    end else begin
      tbl_we <= table_write;
      if (table_complete) begin
        table_valid <= 1'b1;
      end else if ((packet_begin & (packet_type == TYPE_TABLE)) | bist_issue) begin
        table_valid <= 1'b0;
      end
    end
  end

  // SCALING LISTS
  // Weights shift in two at a time. After a full list, stream byte i sits at bits 895-8i, inverted
  // when byte i belongs to an even pair.
  logic [112*8-1:0] scaling_shadow;
  logic shadow_clk;
  logic lists_clk;
  logic [3*16*8-1:0] shadow_raster4x4;
  logic [64*8-1:0] shadow_raster8x8;

  clock_gate u_cg_shadow (
    .clk         (clk),
    .enable      (scaling_take),
    .test_enable (scan_en),
    .gated_clk   (shadow_clk)
  );

  always_ff @(posedge shadow_clk) begin
    // Each step inverts the words it moves, because the kit's flops only have an inverted output.
    // The chain then needs no inverter per bit.
    scaling_shadow <= {~scaling_shadow[110*8-1:0], bit_buffer[63:48]};
  end

  for (genvar list = 0; list < 3; list++) begin : g_list4x4
    for (genvar position = 0; position < 16; position++) begin : g_position
      localparam int RASTER = zigzag_raster(4, position);
      localparam int STREAM_BYTE = list * 16 + position;
      localparam logic [7:0] POLARITY = ((STREAM_BYTE / 2) % 2 == 0) ? 8'hff : 8'h00;
      assign shadow_raster4x4[(list * 16 + RASTER) * 8 +: 8] =
        scaling_shadow[895 - 8 * STREAM_BYTE -: 8] ^ POLARITY;
    end
  end

  for (genvar position = 0; position < 64; position++) begin : g_list8x8
    localparam int RASTER = zigzag_raster(8, position);
    localparam int STREAM_BYTE = 48 + position;
    localparam logic [7:0] POLARITY = ((STREAM_BYTE / 2) % 2 == 0) ? 8'hff : 8'h00;
    assign shadow_raster8x8[RASTER * 8 +: 8] =
      scaling_shadow[895 - 8 * STREAM_BYTE -: 8] ^ POLARITY;
  end

  clock_gate u_cg_lists (
    .clk         (clk),
    .enable      (scaling_commit | rst),
    .test_enable (scan_en),
    .gated_clk   (lists_clk)
  );

  always_ff @(posedge lists_clk) begin
    if (rst) begin
      cfg_scale4x4_flat <= {48{8'd16}};
      cfg_scale8x8_flat <= {64{8'd16}};
    end else begin
      cfg_scale4x4_flat <= shadow_raster4x4;
      cfg_scale8x8_flat <= shadow_raster8x8;
    end
  end

  // REQUESTS TO OTHER UNITS
  always_ff @(posedge clk) begin
    if (rst) begin
      pic_flush_req <= 1'b0;
      stat_req <= 1'b0;
      stat_kind <= 1'b0;
      bist_start <= 1'b0;
    end else begin
      if (flush_issue) begin
        pic_flush_req <= 1'b1;
      end else if (pic_flush_done) begin
        pic_flush_req <= 1'b0;
      end
      if (status_issue) begin
        stat_req <= 1'b1;
        stat_kind <= activity_asked;
      end else if (stat_ready) begin
        stat_req <= 1'b0;
      end
      bist_start <= bist_issue;
    end
  end

  // ERROR PULSES
  always_ff @(posedge clk) begin
    if (rst) begin
      err_header <= 1'b0;
      err_payload <= 1'b0;
      err_field <= 1'b0;
      err_config <= 1'b0;
      err_noconfig <= 1'b0;
      err_table <= 1'b0;
    end else begin
      err_header <= header_error;
      err_payload <= payload_error;
      err_field <= field_error;
      err_config <= config_error;
      err_noconfig <= noconfig_error;
      err_table <= table_error;
    end
  end

endmodule
