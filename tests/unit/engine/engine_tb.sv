// Unit testbench of the arithmetic decoder and context store against generated bin streams.
`timescale 1ns / 100ps

module engine_tb;

  import galah_pkg::*;

  localparam int OPS_MAX = 1 << 18;
  localparam int STREAM_MAX = 1 << 20;
  localparam int TABLES_MAX = 64 * 256;

  localparam logic [3:0] OP_BIN = 4'd0;
  localparam logic [3:0] OP_HINT = 4'd1;
  localparam logic [3:0] OP_CTX_INIT = 4'd2;
  localparam logic [3:0] OP_ENG_INIT = 4'd3;
  localparam logic [3:0] OP_PCM = 4'd4;
  localparam logic [3:0] OP_SLICE = 4'd5;
  localparam logic [3:0] OP_SLICE_END = 4'd6;
  localparam logic [3:0] OP_TABLE = 4'd7;
  localparam logic [3:0] OP_RESET = 4'd8;
  localparam logic [3:0] OP_END = 4'd15;

  // CLOCK AND RESET
  logic clk = 1'b0;
  logic rst;

  always #5 clk = !clk;

  // ENGINE PORTS
  logic        eng_init_req;
  logic        eng_init_done;
  logic        bin_req_valid;
  logic        bin_req_ready;
  logic [1:0]  bin_req_kind;
  logic [9:0]  bin_req_ctx;
  logic [2:0]  bin_req_grp;
  logic        bin_rsp_valid;
  logic [1:0]  bin_rsp_bins;
  logic [31:0] sd_bits;
  logic [5:0]  sd_count;
  logic        sd_end;
  logic [5:0]  eng_sd_take;
  logic        eng_busy;

  // STORE PORTS
  logic        ctx_init_req;
  logic [5:0]  ctx_init_qp;
  logic        ctx_init_done;
  logic        ctx_init_busy;
  logic        grp_hint_valid;
  logic [2:0]  grp_hint_id;
  logic        tbl_we;
  logic [7:0]  tbl_addr;
  logic [63:0] tbl_wdata;

  // ENGINE TO STORE
  logic        look_valid;
  logic [2:0]  look_grp;
  logic [9:0]  look_ctx;
  logic        look_hit;
  logic        look_way;
  logic [5:0]  look_slot;
  logic [6:0]  look_state;
  logic [2:0]  ahead0_grp;
  logic [9:0]  ahead0_ctx;
  logic        ahead0_hit;
  logic [5:0]  ahead0_slot;
  logic [6:0]  ahead0_state;
  logic [2:0]  ahead1_grp;
  logic [9:0]  ahead1_ctx;
  logic        ahead1_hit;
  logic [5:0]  ahead1_slot;
  logic [6:0]  ahead1_state;
  logic        ahead_way;
  logic        upd_valid;
  logic        upd_way;
  logic [5:0]  upd_slot;
  logic [6:0]  upd_state;

  // MACRO PORTS
  logic        table_ce;
  logic        table_we;
  logic [7:0]  table_addr;
  logic [63:0] table_wdata;
  logic [63:0] table_rdata;
  logic [1:0]        bank_ren;
  logic [1:0][5:0]   bank_raddr;
  logic [1:0][63:0]  bank_rdata;
  logic [1:0]        bank_wen;
  logic [1:0][5:0]   bank_waddr;
  logic [1:0][63:0]  bank_wdata;
  logic [1:0][63:0]  bank_wmask;

  arith_decoder u_engine (
    .clk(clk),
    .rst(rst),
    .scan_en(1'b0),
    .eng_init_req(eng_init_req),
    .eng_init_done(eng_init_done),
    .bin_req_valid(bin_req_valid),
    .bin_req_ready(bin_req_ready),
    .bin_req_kind(bin_req_kind),
    .bin_req_ctx(bin_req_ctx),
    .bin_req_grp(bin_req_grp),
    .bin_rsp_valid(bin_rsp_valid),
    .bin_rsp_bins(bin_rsp_bins),
    .bin_next0_valid(1'b0),
    .bin_next0_kind(2'd0),
    .bin_next0_ctx(10'd0),
    .bin_next0_grp(3'd0),
    .bin_next1_valid(1'b0),
    .bin_next1_kind(2'd0),
    .bin_next1_ctx(10'd0),
    .bin_next1_grp(3'd0),
    .sd_bits(sd_bits),
    .sd_count(sd_count),
    .sd_end(sd_end),
    .eng_sd_take(eng_sd_take),
    .look_valid(look_valid),
    .look_grp(look_grp),
    .look_ctx(look_ctx),
    .look_hit(look_hit),
    .look_way(look_way),
    .look_slot(look_slot),
    .look_state(look_state),
    .ahead0_grp(ahead0_grp),
    .ahead0_ctx(ahead0_ctx),
    .ahead0_hit(ahead0_hit),
    .ahead0_slot(ahead0_slot),
    .ahead0_state(ahead0_state),
    .ahead1_grp(ahead1_grp),
    .ahead1_ctx(ahead1_ctx),
    .ahead1_hit(ahead1_hit),
    .ahead1_slot(ahead1_slot),
    .ahead1_state(ahead1_state),
    .ahead_way(ahead_way),
    .upd_valid(upd_valid),
    .upd_way(upd_way),
    .upd_slot(upd_slot),
    .upd_state(upd_state),
    .ctx_init_busy(ctx_init_busy),
    .eng_busy(eng_busy)
  );

  context_store u_store (
    .clk(clk),
    .rst(rst),
    .scan_en(1'b0),
    .ctx_init_req(ctx_init_req),
    .ctx_init_qp(ctx_init_qp),
    .ctx_init_done(ctx_init_done),
    .ctx_init_busy(ctx_init_busy),
    .grp_hint_valid(grp_hint_valid),
    .grp_hint_id(grp_hint_id),
    .look_valid(look_valid),
    .look_grp(look_grp),
    .look_ctx(look_ctx),
    .look_hit(look_hit),
    .look_way(look_way),
    .look_slot(look_slot),
    .look_state(look_state),
    .ahead0_grp(ahead0_grp),
    .ahead0_ctx(ahead0_ctx),
    .ahead0_hit(ahead0_hit),
    .ahead0_slot(ahead0_slot),
    .ahead0_state(ahead0_state),
    .ahead1_grp(ahead1_grp),
    .ahead1_ctx(ahead1_ctx),
    .ahead1_hit(ahead1_hit),
    .ahead1_slot(ahead1_slot),
    .ahead1_state(ahead1_state),
    .ahead_way(ahead_way),
    .upd_valid(upd_valid),
    .upd_way(upd_way),
    .upd_slot(upd_slot),
    .upd_state(upd_state),
    .tbl_we(tbl_we),
    .tbl_addr(tbl_addr),
    .tbl_wdata(tbl_wdata),
    .table_ce(table_ce),
    .table_we(table_we),
    .table_addr(table_addr),
    .table_wdata(table_wdata),
    .table_rdata(table_rdata),
    .bank0_ren(bank_ren[0]),
    .bank0_raddr(bank_raddr[0]),
    .bank0_rdata(bank_rdata[0]),
    .bank0_wen(bank_wen[0]),
    .bank0_waddr(bank_waddr[0]),
    .bank0_wdata(bank_wdata[0]),
    .bank0_wmask(bank_wmask[0]),
    .bank1_ren(bank_ren[1]),
    .bank1_raddr(bank_raddr[1]),
    .bank1_rdata(bank_rdata[1]),
    .bank1_wen(bank_wen[1]),
    .bank1_waddr(bank_waddr[1]),
    .bank1_wdata(bank_wdata[1]),
    .bank1_wmask(bank_wmask[1])
  );

  // MEMORIES
  for (genvar bank = 0; bank < 2; bank++) begin : g_bank
    sram_ctx_bank u_ctx_bank (
      .clk(clk),
      .scan_mode(1'b0),
      .ren(bank_ren[bank]),
      .raddr(bank_raddr[bank]),
      .rdata(bank_rdata[bank]),
      .wen(bank_wen[bank]),
      .waddr(bank_waddr[bank]),
      .wdata(bank_wdata[bank]),
      .wmask(bank_wmask[bank]),
      .bist_en(1'b0),
      .bist_ren(1'b0),
      .bist_raddr(6'd0),
      .bist_wen(1'b0),
      .bist_waddr(6'd0),
      .bist_wdata(64'd0)
    );
  end

  sram_256x64 u_ctx_table (
    .clk(clk),
    .scan_mode(1'b0),
    .ce(table_ce),
    .we(table_we),
    .addr(table_addr),
    .wdata(table_wdata),
    .rdata(table_rdata),
    .bist_en(1'b0),
    .bist_ce(1'b0),
    .bist_we(1'b0),
    .bist_addr(8'd0),
    .bist_wdata(64'd0)
  );

  // VECTORS
  logic [63:0] ops [OPS_MAX];
  logic [7:0]  stream [STREAM_MAX];
  logic [63:0] tables [TABLES_MAX];
  string       vectors;
  int unsigned seed;
  int unsigned random_state;

  initial begin
    if (!$value$plusargs("vectors=%s", vectors))
      $fatal(1, "missing +vectors=DIR");
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    $readmemh({vectors, "/ops.hex"}, ops);
    $readmemh({vectors, "/stream.hex"}, stream);
    $readmemh({vectors, "/table.hex"}, tables);
  end

  // BIT WINDOW
  // Plays the front end: the window refills at a random rate and sometimes starves.
  logic        slice_load;
  logic        slice_close;
  int          slice_base;
  int          slice_length;
  int          slice_next;
  longint      consumed;
  int          window_count;
  logic [31:0] window;
  logic        slice_open;
  logic        pcm_align;
  logic [5:0]  pcm_take;
  logic        lean;                      // slow refill phase
  int          errors;
  int          resets;

  assign sd_bits = window;
  assign sd_count = 6'(window_count);
  assign sd_end = slice_open && slice_next == slice_length;

  always @(posedge clk) begin
    int take;
    int budget;
    logic [63:0] wide;
    take = int'(eng_sd_take) + int'(pcm_take);
    if (eng_sd_take != 0 && pcm_take != 0) begin
      $display("ERROR engine and parser take bits in one cycle");
      errors++;
    end
    if (take > window_count && !sd_end) begin
      $display("ERROR take %0d with %0d bits in the window", take, window_count);
      errors++;
    end
    if (slice_load) begin
      slice_open <= 1'b1;
      slice_next <= 0;
      window <= '0;
      window_count <= 0;
      consumed <= 0;
    end else if (slice_close) begin
      slice_open <= 1'b0;
      window <= '0;
      window_count <= 0;
    end else if (slice_open) begin
      int count;
      int next;
      count = window_count - take;
      if (count < 0)
        count = 0;
      wide = {window, 32'd0} << take;
      consumed <= consumed + longint'(take);
      if (pcm_align) begin
        int drop;
        drop = int'((8 - (consumed % 8)) % 8);
        wide = wide << drop;
        count = count - drop;
        consumed <= consumed + longint'(drop);
      end
      if ($urandom % 64 == 0)
        lean = !lean;
      if (lean)
        budget = ($urandom % 3 == 0) ? 1 : 0;
      else
        budget = ($urandom % 8 == 0) ? 0 : ($urandom % 4 + 1);
      next = slice_next;
      while (budget > 0 && count <= 24 && next < slice_length) begin
        wide[63 - count -: 8] = stream[slice_base + next];
        count += 8;
        next++;
        budget--;
      end
      window <= wide[63:32];
      window_count <= count;
      slice_next <= next;
    end
  end

  // RESPONSE CHECK
  // An expected response is {op index, check flag, stream position, bins}.
  logic [63:0] expected [$];
  int          outstanding;
  int          checked;

  always @(negedge clk) begin
    if (bin_rsp_valid) begin
      logic [63:0] head;
      if (expected.size() == 0) begin
        $display("ERROR response without request");
        errors++;
      end else begin
        head = expected.pop_front();
        outstanding--;
        checked++;
        if (bin_rsp_bins !== head[1:0]) begin
          $display("ERROR op %0d: bins %b, expected %b", head[63:35], bin_rsp_bins, head[1:0]);
          errors++;
        end
        if (head[34] && consumed != longint'(head[33:2])) begin
          $display("ERROR op %0d: stream position %0d after terminate, expected %0d", head[63:35], consumed, head[33:2]);
          errors++;
        end
      end
    end
  end

  // SEQUENCER
  task automatic next_cycle();
    @(negedge clk);
    #1;
  endtask

  task automatic drain();
    while (outstanding != 0)
      next_cycle();
  endtask

  task automatic drive_bin(input logic [63:0] op, input int index);
    if (op[42])
      drain();
    repeat (int'(op[41:36])) begin
      bin_req_valid = 1'b0;
      next_cycle();
    end
    bin_req_valid = 1'b1;
    bin_req_kind = op[59:58];
    bin_req_ctx = op[57:48];
    bin_req_grp = op[47:45];
    #1;
    while (!bin_req_ready) begin
      next_cycle();
      #1;
    end
    expected.push_back({29'(index), op[32], op[31:0], op[44:43]});
    outstanding++;
    next_cycle();
    bin_req_valid = 1'b0;
  endtask

  task automatic pulse_hint(input logic [2:0] grp);
    grp_hint_valid = 1'b1;
    grp_hint_id = grp;
    next_cycle();
    grp_hint_valid = 1'b0;
  endtask

  task automatic load_table(input int index);
    for (int word = 0; word < 256; word++) begin
      tbl_we = 1'b1;
      tbl_addr = 8'(word);
      tbl_wdata = tables[index * 256 + word];
      next_cycle();
    end
    tbl_we = 1'b0;
  endtask

  task automatic pcm_skip(input int bytes);
    int remaining;
    pcm_align = 1'b1;
    next_cycle();
    pcm_align = 1'b0;
    remaining = 8 * bytes;
    while (remaining > 0) begin
      int step;
      step = remaining > 16 ? 16 : remaining;
      if (step > window_count)
        step = window_count;
      pcm_take = 6'(step);
      remaining -= step;
      next_cycle();
      pcm_take = '0;
    end
  endtask

  // A reset in mid-traffic drops every request in flight. Requests offered during
  // reset must not be taken, and no response may follow it.
  task automatic core_reset();
    repeat ($urandom % 3)
      next_cycle();
    rst = 1'b1;
    bin_req_valid = 1'b1;
    bin_req_kind = 2'($urandom);
    bin_req_ctx = 10'd85;
    bin_req_grp = GRP_LUMA_DC;
    repeat (4) begin
      next_cycle();
      #1;
      if (bin_req_ready) begin
        $display("ERROR request taken during reset");
        errors++;
      end
    end
    expected.delete();
    outstanding = 0;
    resets++;
    bin_req_valid = 1'b0;
    rst = 1'b0;
  endtask

  initial begin
    int pc;
    logic [63:0] op;
    errors = 0;
    resets = 0;
    checked = 0;
    outstanding = 0;
    rst = 1'b1;
    eng_init_req = 1'b0;
    ctx_init_req = 1'b0;
    ctx_init_qp = '0;
    grp_hint_valid = 1'b0;
    grp_hint_id = '0;
    bin_req_valid = 1'b0;
    bin_req_kind = '0;
    bin_req_ctx = '0;
    bin_req_grp = '0;
    tbl_we = 1'b0;
    tbl_addr = '0;
    tbl_wdata = '0;
    pcm_align = 1'b0;
    pcm_take = '0;
    slice_load = 1'b0;
    slice_close = 1'b0;
    slice_open = 1'b0;
    window = '0;
    window_count = 0;
    slice_next = 0;
    slice_length = 0;
    slice_base = 0;
    consumed = 0;
    lean = 1'b0;
    random_state = seed;
    void'($urandom(random_state));
    repeat (4) next_cycle();
    rst = 1'b0;
    next_cycle();

    pc = 0;
    forever begin
      op = ops[pc];
      case (op[63:60])
        OP_BIN: drive_bin(op, pc);
        OP_HINT: pulse_hint(op[2:0]);
        OP_CTX_INIT: begin
          drain();
          ctx_init_req = 1'b1;
          ctx_init_qp = op[5:0];
          next_cycle();
          ctx_init_req = 1'b0;
          if (op[8]) begin
            while (!ctx_init_done)
              next_cycle();
          end
        end
        OP_ENG_INIT: begin
          drain();
          eng_init_req = 1'b1;
          next_cycle();
          eng_init_req = 1'b0;
          while (!eng_init_done)
            next_cycle();
        end
        OP_PCM: begin
          drain();
          pcm_skip(int'(op[15:0]));
        end
        OP_SLICE: begin
          drain();
          slice_base = int'(op[31:0]);
          slice_length = int'(op[59:32]);
          slice_load = 1'b1;
          next_cycle();
          slice_load = 1'b0;
        end
        OP_SLICE_END: begin
          drain();
          slice_close = 1'b1;
          next_cycle();
          slice_close = 1'b0;
        end
        OP_TABLE: begin
          drain();
          repeat (int'(op[15:8]))
            next_cycle();
          load_table(int'(op[7:0]));
        end
        OP_RESET: begin
          core_reset();
          if (op[0]) begin
            pc++;
            load_table(int'(ops[pc][7:0]));
          end
        end
        OP_END: begin
          drain();
          repeat (8) next_cycle();
          finish_run();
        end
        default: begin
          $display("ERROR unknown op %h at %0d", op, pc);
          errors++;
          finish_run();
        end
      endcase
      pc++;
    end
  end

  // SCENARIO COUNTS
  int cover_writeback;
  int cover_swap;
  int cover_abort;
  int cover_clash;
  int cover_demand;
  int cover_hinted;
  int cover_waited;
  int cover_init_fill;
  int cover_repeat;
  int cover_lookup;
  int cover_bit_stall;
  int cover_busy;
  int cover_cycles;
  int cover_miss_wait;
  int cover_decoded;

  initial begin
    cover_writeback = 0;
    cover_swap = 0;
    cover_abort = 0;
    cover_clash = 0;
    cover_demand = 0;
    cover_hinted = 0;
    cover_waited = 0;
    cover_init_fill = 0;
    cover_repeat = 0;
    cover_lookup = 0;
    cover_bit_stall = 0;
    cover_busy = 0;
    cover_cycles = 0;
    cover_miss_wait = 0;
    cover_decoded = 0;
  end

  // HINT THAT WAITED FOR A SET
  // A hint that finds no free set is kept until a set frees or a newer hint or a miss
  // replaces it. Its later fill is counted, because the top-level cases never reach it.
  logic hint_waiting;

  always @(posedge clk) begin
    if (rst) begin
      hint_waiting = 1'b0;
    end else begin
      cover_waited += int'(hint_waiting && u_store.fill_start && !u_store.want_demand);
      hint_waiting = u_store.want_valid && !u_store.want_demand && !u_store.want_cached && !u_store.fill_start
                     && !u_store.demand && !u_store.hint;
    end
  end

  always @(posedge clk) begin
    if (!rst) begin
      cover_writeback += int'(u_store.wb_finish);
      cover_swap += int'(u_store.fill_start && u_store.wb_busy);
      cover_abort += int'(u_store.wb_busy && u_store.wb_abort);
      cover_clash += int'(u_store.fill_busy && !u_store.fill_issued && u_store.fill_ready && u_store.fill_clash);
      cover_demand += int'(u_store.fill_start && u_store.want_demand);
      cover_hinted += int'(u_store.fill_start && !u_store.want_demand);
      cover_init_fill += int'(u_store.fill_read && u_store.init_busy);
      cover_repeat += int'(u_engine.direct_fire && u_engine.is_decision);
      cover_lookup += int'(u_engine.lookup_accept);
      cover_bit_stall += int'((u_engine.context_pending || (bin_req_valid && u_engine.stage_open)) && !u_engine.bits_ready);
      cover_busy += int'(eng_busy);
      cover_cycles += int'(bin_req_valid || outstanding != 0);
      cover_decoded += int'(u_engine.decode_fire);
      cover_miss_wait += int'(u_engine.look_valid && !look_hit);
    end
  end

  task automatic finish_run();
    $display("COVER writeback %0d swap %0d abort %0d clash %0d demand %0d hinted %0d waited %0d init_fill %0d repeat %0d lookup %0d bit_stall %0d busy %0d",
             cover_writeback, cover_swap, cover_abort, cover_clash, cover_demand, cover_hinted, cover_waited, cover_init_fill,
             cover_repeat, cover_lookup, cover_bit_stall, cover_busy);
    $display("THROUGHPUT %0d bins in %0d cycles with a request waiting or in flight, %0d of them waiting for a fill", cover_decoded, cover_cycles, cover_miss_wait);
    if (expected.size() != 0) begin
      $display("ERROR %0d responses missing", expected.size());
      errors++;
    end
    if (errors == 0 && checked > 0)
      $display("PASS seed %0d: %0d responses checked, %0d resets", seed, checked, resets);
    else
      $display("FAIL seed %0d: %0d errors, %0d responses checked", seed, errors, checked);
    $finish;
  endtask

  initial begin
    #50ms;
    $display("FAIL seed %0d: timeout", seed);
    $finish;
  end

endmodule
