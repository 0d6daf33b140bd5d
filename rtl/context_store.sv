// Context banks, slice initialization and the two-set context cache.
module context_store (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,

  // SLICE INITIALIZATION
  input  logic        ctx_init_req,
  input  logic [5:0]  ctx_init_qp,
  output logic        ctx_init_done,
  output logic        ctx_init_busy,

  // GROUP HINT
  input  logic        grp_hint_valid,
  input  logic [2:0]  grp_hint_id,

  // CONTEXT LOOKUP
  input  logic        look_valid,         // decision request that is taken if it hits
  input  logic [2:0]  look_grp,
  input  logic [9:0]  look_ctx,
  output logic        look_hit,
  output logic        look_way,
  output logic [5:0]  look_slot,
  output logic [6:0]  look_state,

  // LOOK-AHEAD IN THE CURRENT SET
  input  logic [2:0]  ahead0_grp,
  input  logic [9:0]  ahead0_ctx,
  output logic        ahead0_hit,
  output logic [5:0]  ahead0_slot,
  output logic [6:0]  ahead0_state,
  input  logic [2:0]  ahead1_grp,
  input  logic [9:0]  ahead1_ctx,
  output logic        ahead1_hit,
  output logic [5:0]  ahead1_slot,
  output logic [6:0]  ahead1_state,
  output logic        ahead_way,

  // CONTEXT UPDATE
  input  logic        upd_valid,
  input  logic        upd_way,
  input  logic [5:0]  upd_slot,
  input  logic [6:0]  upd_state,

  // TABLE LOAD FROM THE FRONT END
  input  logic        tbl_we,
  input  logic [7:0]  tbl_addr,
  input  logic [63:0] tbl_wdata,

  // INITIALIZATION TABLE (sram_256x64)
  output logic        table_ce,
  output logic        table_we,
  output logic [7:0]  table_addr,
  output logic [63:0] table_wdata,
  input  logic [63:0] table_rdata,

  // CONTEXT BANK 0 (sram_ctx_bank)
  output logic        bank0_ren,
  output logic [5:0]  bank0_raddr,
  input  logic [63:0] bank0_rdata,
  output logic        bank0_wen,
  output logic [5:0]  bank0_waddr,
  output logic [63:0] bank0_wdata,
  output logic [63:0] bank0_wmask,

  // CONTEXT BANK 1 (sram_ctx_bank)
  output logic        bank1_ren,
  output logic [5:0]  bank1_raddr,
  input  logic [63:0] bank1_rdata,
  output logic        bank1_wen,
  output logic [5:0]  bank1_waddr,
  output logic [63:0] bank1_wdata,
  output logic [63:0] bank1_wmask
);

  import galah_pkg::*;

  // ROW TABLE
  // A set holds one group in eight rows of eight lanes, lane = ctxIdx[2:0]. Each half
  // of a row is four contexts of one bank word, so a row fills with at most one read
  // per bank and writes back with at most one masked write per bank. Two halves of a
  // row that sit in the same bank always share the word.
  typedef struct packed {
    logic       low_valid;
    logic [6:0] low_block;                // ctxIdx[9:3] of lanes 0-3
    logic [3:0] low_mask;                 // lanes that belong to the group
    logic       high_valid;
    logic [6:0] high_block;               // ctxIdx[9:3] of lanes 4-7
    logic [3:0] high_mask;
  } row_entry_t;

  function automatic row_entry_t row_entry(input logic [2:0] grp, input logic [2:0] row);
    row_entry_t entry;
    case ({grp, row})
      {3'd0, 3'd0}: entry = '{1'b1, 7'd0, 4'b1000, 1'b1, 7'd0, 4'b1111};
      {3'd0, 3'd1}: entry = '{1'b1, 7'd8, 4'b1111, 1'b1, 7'd7, 4'b1111};
      {3'd0, 3'd2}: entry = '{1'b1, 7'd1, 4'b0111, 1'b1, 7'd8, 4'b0011};
      {3'd0, 3'd3}: entry = '{1'b1, 7'd9, 4'b1110, 1'b1, 7'd9, 4'b1111};
      {3'd0, 3'd4}: entry = '{1'b1, 7'd10, 4'b1111, 1'b1, 7'd10, 4'b0001};
      {3'd0, 3'd5}: entry = '{1'b1, 7'd50, 4'b0011, 1'b1, 7'd49, 4'b1000};
      {3'd1, 3'd0}: entry = '{1'b1, 7'd11, 4'b0001, 1'b1, 7'd10, 4'b1110};
      {3'd1, 3'd1}: entry = '{1'b1, 7'd13, 4'b1110, 1'b1, 7'd13, 4'b1111};
      {3'd1, 3'd2}: entry = '{1'b1, 7'd14, 4'b1111, 1'b1, 7'd14, 4'b1111};
      {3'd1, 3'd3}: entry = '{1'b1, 7'd21, 4'b1111, 1'b1, 7'd20, 4'b1100};
      {3'd1, 3'd4}: entry = '{1'b1, 7'd22, 4'b1111, 1'b1, 7'd21, 4'b1111};
      {3'd1, 3'd5}: entry = '{1'b1, 7'd28, 4'b1000, 1'b1, 7'd28, 4'b1111};
      {3'd1, 3'd6}: entry = '{1'b1, 7'd29, 4'b1111, 1'b1, 7'd22, 4'b0001};
      {3'd1, 3'd7}: entry = '{1'b0, 7'd0, 4'b0000, 1'b1, 7'd29, 4'b0001};
      {3'd2, 3'd0}: entry = '{1'b1, 7'd11, 4'b1110, 1'b1, 7'd11, 4'b0001};
      {3'd2, 3'd1}: entry = '{1'b1, 7'd15, 4'b1111, 1'b1, 7'd15, 4'b1111};
      {3'd2, 3'd2}: entry = '{1'b1, 7'd16, 4'b1111, 1'b1, 7'd16, 4'b0011};
      {3'd2, 3'd3}: entry = '{1'b1, 7'd23, 4'b1111, 1'b1, 7'd22, 4'b1110};
      {3'd2, 3'd4}: entry = '{1'b1, 7'd24, 4'b0111, 1'b1, 7'd23, 4'b1111};
      {3'd2, 3'd5}: entry = '{1'b1, 7'd30, 4'b1111, 1'b1, 7'd29, 4'b1110};
      {3'd2, 3'd6}: entry = '{1'b0, 7'd0, 4'b0000, 1'b1, 7'd30, 4'b0111};
      {3'd3, 3'd0}: entry = '{1'b1, 7'd12, 4'b0001, 1'b1, 7'd11, 4'b1110};
      {3'd3, 3'd1}: entry = '{1'b1, 7'd17, 4'b1111, 1'b1, 7'd16, 4'b1100};
      {3'd3, 3'd2}: entry = '{1'b1, 7'd18, 4'b1111, 1'b1, 7'd17, 4'b1111};
      {3'd3, 3'd3}: entry = '{1'b1, 7'd24, 4'b1000, 1'b1, 7'd24, 4'b1111};
      {3'd3, 3'd4}: entry = '{1'b1, 7'd25, 4'b1111, 1'b1, 7'd18, 4'b0001};
      {3'd3, 3'd5}: entry = '{1'b1, 7'd26, 4'b0011, 1'b1, 7'd25, 4'b1111};
      {3'd3, 3'd6}: entry = '{1'b1, 7'd31, 4'b1111, 1'b1, 7'd30, 4'b1000};
      {3'd3, 3'd7}: entry = '{1'b1, 7'd32, 4'b0001, 1'b1, 7'd31, 4'b1111};
      {3'd4, 3'd0}: entry = '{1'b1, 7'd12, 4'b1110, 1'b1, 7'd12, 4'b0001};
      {3'd4, 3'd1}: entry = '{1'b1, 7'd26, 4'b1100, 1'b1, 7'd26, 4'b0001};
      {3'd4, 3'd2}: entry = '{1'b1, 7'd32, 4'b1110, 1'b1, 7'd32, 4'b1111};
      {3'd4, 3'd3}: entry = '{1'b1, 7'd33, 4'b0011, 1'b1, 7'd18, 4'b1110};
      {3'd5, 3'd0}: entry = '{1'b1, 7'd13, 4'b0001, 1'b1, 7'd12, 4'b1110};
      {3'd5, 3'd1}: entry = '{1'b1, 7'd19, 4'b1111, 1'b1, 7'd19, 4'b1111};
      {3'd5, 3'd2}: entry = '{1'b1, 7'd20, 4'b1111, 1'b1, 7'd20, 4'b0011};
      {3'd5, 3'd3}: entry = '{1'b1, 7'd27, 4'b1111, 1'b1, 7'd26, 4'b1110};
      {3'd5, 3'd4}: entry = '{1'b1, 7'd28, 4'b0111, 1'b1, 7'd27, 4'b1111};
      {3'd5, 3'd5}: entry = '{1'b1, 7'd33, 4'b1100, 1'b1, 7'd33, 4'b1111};
      {3'd5, 3'd6}: entry = '{1'b1, 7'd34, 4'b1111, 1'b0, 7'd0, 4'b0000};
      {3'd6, 3'd0}: entry = '{1'b1, 7'd50, 4'b1100, 1'b1, 7'd50, 4'b1111};
      {3'd6, 3'd1}: entry = '{1'b1, 7'd51, 4'b1111, 1'b1, 7'd51, 4'b1111};
      {3'd6, 3'd2}: entry = '{1'b1, 7'd52, 4'b1111, 1'b1, 7'd52, 4'b1111};
      {3'd6, 3'd3}: entry = '{1'b1, 7'd53, 4'b1111, 1'b1, 7'd53, 4'b1111};
      {3'd6, 3'd4}: entry = '{1'b1, 7'd54, 4'b1111, 1'b0, 7'd0, 4'b0000};
      default: entry = '0;
    endcase
    return entry;
  endfunction

  function automatic logic row_is_last(input logic [2:0] grp, input logic [2:0] row);
    row_entry_t next_entry;
    next_entry = row_entry(grp, row + 3'd1);
    return row == 3'd7 || !(next_entry.low_valid || next_entry.high_valid);
  endfunction

  function automatic logic [2:0] row_of(input logic [2:0] grp, input logic [9:0] ctx);
    logic [2:0] row;
    row = '0;
    for (int r = 0; r < 8; r++) begin
      row_entry_t entry;
      entry = row_entry(grp, 3'(r));
      if (ctx[2] ? (entry.high_valid && entry.high_block == ctx[9:3]) : (entry.low_valid && entry.low_block == ctx[9:3]))
        row = 3'(r);
    end
    return row;
  endfunction

  function automatic logic [7:0] row_top_block(input row_entry_t entry);
    return entry.high_valid ? {entry.high_block, 1'b1} : {entry.low_block, 1'b0};
  endfunction

  // CACHE STATE
  logic [1:0]      set_valid;
  logic [1:0][2:0] set_grp;
  logic [1:0]      set_dirty;
  logic [1:0]      set_fresh;             // filled and not used yet
  logic            current_set;           // set of the last accepted decision
  logic            target_set;            // set that the next fill replaces
  logic [895:0]    cache_bits;            // slot {set, row, lane} at 7 * slot

  logic            want_valid;
  logic [2:0]      want_grp;
  logic            want_demand;           // a request waits for this group
  logic            want_cached;

  logic            fill_busy;
  logic            fill_set;
  logic [2:0]      fill_grp;
  logic [2:0]      fill_row;
  logic            fill_issued;           // every row read
  logic            fill_start;
  logic            fill_read;
  row_entry_t      fill_entry;
  logic [1:0]      fill_bank_read;
  logic [1:0][5:0] fill_bank_addr;

  logic            load_valid;            // read data of a fill row arrives
  logic            load_last;
  logic            load_set;
  logic [2:0]      load_row;
  logic            load_low_bank;
  logic            load_high_bank;

  logic            wb_busy;
  logic            wb_set;
  logic [2:0]      wb_grp;
  logic [2:0]      wb_row;
  logic            wb_start;
  logic            wb_abort;
  logic            wb_active;
  logic            wb_finish;
  row_entry_t      wb_entry;

  logic [1:0]      write_enable;
  logic [1:0][5:0] write_addr;

  logic            init_busy;
  logic [8:0]      init_count;            // table words written so far

  assign target_set = !current_set;

  // LOOKUP
  logic [1:0] way_match;
  logic [2:0] look_row;

  assign way_match[0] = set_valid[0] && set_grp[0] == look_grp;
  assign way_match[1] = set_valid[1] && set_grp[1] == look_grp;
  assign look_hit = way_match[0] || way_match[1];
  assign look_way = way_match[1];
  assign look_row = row_of(look_grp, look_ctx);
  assign look_slot = {look_row, look_ctx[2:0]};
  assign look_state = cache_bits[10'd7 * {3'd0, look_way, look_slot} +: 7];

  logic look_accept;
  assign look_accept = look_valid && look_hit;

  // LOOK-AHEAD
  // These lookups read only the current set, which holds the engine's context, so a context
  // loaded from them is as safe from fills as one accepted by a lookup. The other set may be
  // filled or written back at any time.
  logic [63:0][6:0] current_states;

  assign ahead_way = current_set;
  assign current_states = current_set ? cache_bits[895:448] : cache_bits[447:0];

  assign ahead0_hit = set_valid[current_set] && set_grp[current_set] == ahead0_grp;
  assign ahead0_slot = {row_of(ahead0_grp, ahead0_ctx), ahead0_ctx[2:0]};
  assign ahead1_hit = set_valid[current_set] && set_grp[current_set] == ahead1_grp;
  assign ahead1_slot = {row_of(ahead1_grp, ahead1_ctx), ahead1_ctx[2:0]};

  // An AND-OR select maps to less area here than an indexed part-select.
  always_comb begin
    ahead0_state = '0;
    ahead1_state = '0;
    for (int slot = 0; slot < 64; slot++) begin
      ahead0_state |= {7{ahead0_slot == 6'(slot)}} & current_states[slot];
      ahead1_state |= {7{ahead1_slot == 6'(slot)}} & current_states[slot];
    end
  end

  // WANTED GROUP
  logic demand;
  logic hint;

  assign demand = look_valid && !look_hit && look_grp != GRP_NONE;
  assign hint = grp_hint_valid && grp_hint_id != GRP_NONE;
  assign want_cached = (set_valid[0] && set_grp[0] == want_grp) || (set_valid[1] && set_grp[1] == want_grp) || (fill_busy && fill_grp == want_grp);

  always_ff @(posedge clk) begin
    if (rst) begin
      want_valid <= 1'b0;
      want_grp <= '0;
      want_demand <= 1'b0;
    end else if (demand) begin
      want_valid <= 1'b1;
      want_grp <= look_grp;
      want_demand <= 1'b1;
    end else if (hint) begin
      want_valid <= 1'b1;
      want_grp <= grp_hint_id;
      want_demand <= 1'b0;
    end else if (fill_start || want_cached) begin
      want_valid <= 1'b0;
    end
  end

  // WRITE-BACK CONTROL
  // A set that becomes current again stops its write-back and stays dirty. A fill
  // waits for any write-back of the other set, so a group that is in no set always
  // has its latest states in the banks.
  assign wb_abort = current_set == wb_set && set_valid[wb_set] && set_grp[wb_set] == wb_grp;
  assign wb_active = wb_busy && !wb_abort;
  assign wb_entry = row_entry(wb_grp, wb_row);
  assign wb_finish = wb_active && row_is_last(wb_grp, wb_row);
  assign wb_start = !wb_busy && !init_busy && set_valid[target_set] && set_dirty[target_set];

  // FILL CONTROL
  // A fill into the set being written back trails the write-back row by row, so a
  // row is never overwritten before it has been written. A hinted group does not
  // replace a set that was filled and not used yet.
  logic fill_wanted;
  logic fill_target_free;
  logic fill_ready;
  logic fill_clash;

  assign fill_wanted = want_valid && !want_cached && (want_demand || !set_fresh[target_set]);
  assign fill_target_free = (wb_busy ? wb_set == target_set : !set_dirty[target_set] || wb_start) && !(look_accept && look_way == target_set);
  assign fill_start = fill_wanted && fill_target_free && !fill_busy && !ctx_init_req;

  // A bank read of the word being written in the same cycle returns no data, so the
  // fill waits a cycle when its read meets a write-back or initialization write.
  assign fill_entry = row_entry(fill_grp, fill_row);
  assign fill_ready = !init_busy || {1'b0, row_top_block(fill_entry)} < init_count;
  assign fill_clash = (fill_bank_read[0] && write_enable[0] && fill_bank_addr[0] == write_addr[0]) || (fill_bank_read[1] && write_enable[1] && fill_bank_addr[1] == write_addr[1]);
  assign fill_read = fill_busy && !fill_issued && fill_ready && !fill_clash;

  always_ff @(posedge clk) begin
    if (rst || ctx_init_req) begin
      fill_busy <= 1'b0;
      fill_set <= 1'b0;
      fill_grp <= '0;
      fill_row <= '0;
      fill_issued <= 1'b0;
    end else if (fill_start) begin
      fill_busy <= 1'b1;
      fill_set <= target_set;
      fill_grp <= want_grp;
      fill_row <= '0;
      fill_issued <= 1'b0;
    end else if (fill_read) begin
      fill_row <= fill_row + 3'd1;
      fill_issued <= row_is_last(fill_grp, fill_row);
    end else if (load_last) begin
      fill_busy <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (rst || ctx_init_req) begin
      load_valid <= 1'b0;
      load_last <= 1'b0;
    end else begin
      load_valid <= fill_read;
      load_last <= fill_read && row_is_last(fill_grp, fill_row);
    end
  end

  always_ff @(posedge clk) begin
    load_set <= fill_set;
    load_row <= fill_row;
    load_low_bank <= fill_entry.low_block[0];
    load_high_bank <= fill_entry.high_block[0];
  end

  always_ff @(posedge clk) begin
    if (rst || ctx_init_req) begin
      wb_busy <= 1'b0;
      wb_set <= 1'b0;
      wb_grp <= '0;
      wb_row <= '0;
    end else if (wb_start) begin
      wb_busy <= 1'b1;
      wb_set <= target_set;
      wb_grp <= set_grp[target_set];
      wb_row <= '0;
    end else if (wb_abort || wb_finish) begin
      wb_busy <= 1'b0;
    end else if (wb_busy) begin
      wb_row <= wb_row + 3'd1;
    end
  end

  // SET STATE UPDATE
  logic upd_write;
  assign upd_write = upd_valid && set_valid[upd_way];

  always_ff @(posedge clk) begin
    if (rst || ctx_init_req) begin
      set_valid <= '0;
      set_grp <= '0;
      set_dirty <= '0;
      set_fresh <= '0;
      current_set <= 1'b0;
    end else begin
      if (look_accept) begin
        current_set <= look_way;
        set_fresh[look_way] <= 1'b0;
      end
      if (fill_start) begin
        set_valid[target_set] <= 1'b0;
        set_grp[target_set] <= want_grp;
        set_dirty[target_set] <= 1'b0;
      end
      if (load_last) begin
        set_valid[load_set] <= 1'b1;
        set_fresh[load_set] <= 1'b1;
      end
      if (wb_finish && set_valid[wb_set] && set_grp[wb_set] == wb_grp)
        set_dirty[wb_set] <= 1'b0;
      if (upd_write)
        set_dirty[upd_way] <= 1'b1;
    end
  end

  // CACHE ROWS
  logic [55:0] fill_data;

  for (genvar lane = 0; lane < 4; lane++) begin : g_fill_lane
    assign fill_data[7*lane +: 7] = load_low_bank ? bank1_rdata[8*lane +: 7] : bank0_rdata[8*lane +: 7];
    assign fill_data[7*lane + 28 +: 7] = load_high_bank ? bank1_rdata[8*lane + 32 +: 7] : bank0_rdata[8*lane + 32 +: 7];
  end

  for (genvar set = 0; set < 2; set++) begin : g_set
    for (genvar row = 0; row < 8; row++) begin : g_row
      logic            row_fill;
      logic            row_update;
      logic            row_clock;
      logic [55:0]     row_state;

      assign row_fill = load_valid && load_set == set && load_row == row;
      assign row_update = upd_write && upd_way == set && upd_slot[5:3] == row;

      clock_gate u_row_gate (
        .clk(clk),
        .enable(row_fill || row_update),
        .test_enable(scan_en),
        .gated_clk(row_clock)
      );

      for (genvar lane = 0; lane < 8; lane++) begin : g_lane
        always_ff @(posedge row_clock) begin
          if (row_fill)
            row_state[7*lane +: 7] <= fill_data[7*lane +: 7];
          else if (upd_slot[2:0] == lane)
            row_state[7*lane +: 7] <= upd_state;
        end
      end

      assign cache_bits[56*(8*set + row) +: 56] = row_state;
    end
  end

  // SLICE INITIALIZATION
  logic       init_read;
  logic       init_read_done;
  logic [7:0] init_read_addr;
  logic [5:0] init_qp;
  logic       init_read_pending;
  logic       init_write_valid;
  logic [7:0] init_write_addr;
  logic [39:0] init_scaled;               // (m * qp) >> 4 of four contexts
  logic [31:0] init_offset;               // n of four contexts
  logic       init_counter_clock;
  logic       init_stage_clock;

  assign init_read = init_busy && !init_read_done && !tbl_we;

  clock_gate u_init_counter_gate (
    .clk(clk),
    .enable(init_read || ctx_init_req || rst),
    .test_enable(scan_en),
    .gated_clk(init_counter_clock)
  );

  always_ff @(posedge init_counter_clock) begin
    if (rst) begin
      init_read_addr <= '0;
      init_read_done <= 1'b0;
      init_qp <= '0;
    end else if (ctx_init_req) begin
      init_read_addr <= '0;
      init_read_done <= 1'b0;
      init_qp <= ctx_init_qp;
    end else begin
      init_read_addr <= init_read_addr + 8'd1;
      init_read_done <= init_read_addr == 8'd255;
    end
  end

  always_ff @(posedge clk) begin
    if (rst || ctx_init_req) begin
      init_read_pending <= 1'b0;
      init_write_valid <= 1'b0;
    end else begin
      init_read_pending <= init_read;
      init_write_valid <= init_read_pending;
    end
  end

  clock_gate u_init_stage_gate (
    .clk(clk),
    .enable(init_read_pending),
    .test_enable(scan_en),
    .gated_clk(init_stage_clock)
  );

  always_ff @(posedge init_stage_clock) begin
    init_write_addr <= init_read_addr - 8'd1;
  end

  // Clip3(1, 126, scaled + n), then valMPS and pStateIdx
  logic [27:0] init_state;

  for (genvar k = 0; k < 4; k++) begin : g_init_context
    logic signed [13:0] product;
    logic signed [10:0] pre_state;
    logic [6:0]         clipped;

    assign product = $signed(table_rdata[16*k + 8 +: 8]) * $signed({1'b0, init_qp});

    always_ff @(posedge init_stage_clock) begin
      init_scaled[10*k +: 10] <= product[13:4];
      init_offset[8*k +: 8] <= table_rdata[16*k +: 8];
    end

    assign pre_state = 11'($signed(init_scaled[10*k +: 10])) + 11'($signed(init_offset[8*k +: 8]));
    assign clipped = pre_state < 11'sd1 ? 7'd1 : pre_state > 11'sd126 ? 7'd126 : pre_state[6:0];
    assign init_state[7*k +: 7] = {clipped[6], clipped[6] ? clipped[5:0] : ~clipped[5:0]};
  end

  logic init_count_clock;

  clock_gate u_init_count_gate (
    .clk(clk),
    .enable(init_write_valid || ctx_init_req || rst),
    .test_enable(scan_en),
    .gated_clk(init_count_clock)
  );

  always_ff @(posedge init_count_clock) begin
    if (rst || ctx_init_req)
      init_count <= '0;
    else
      init_count <= {1'b0, init_write_addr} + 9'd1;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      init_busy <= 1'b0;
      ctx_init_done <= 1'b0;
    end else begin
      ctx_init_done <= init_write_valid && init_write_addr == 8'd255 && !ctx_init_req;
      if (ctx_init_req)
        init_busy <= 1'b1;
      else if (init_write_valid && init_write_addr == 8'd255)
        init_busy <= 1'b0;
    end
  end

  assign ctx_init_busy = init_busy;

  // TABLE PORT
  // A table load from the front end wins, and initialization reads again next cycle.
  assign table_ce = tbl_we || init_read;
  assign table_we = tbl_we;
  assign table_addr = tbl_we ? tbl_addr : init_read_addr;
  assign table_wdata = tbl_wdata;

  // BANK READS
  logic [1:0] fill_low_on;
  logic [1:0] fill_high_on;

  for (genvar bank = 0; bank < 2; bank++) begin : g_bank_read
    assign fill_low_on[bank] = fill_entry.low_valid && fill_entry.low_block[0] == bank;
    assign fill_high_on[bank] = fill_entry.high_valid && fill_entry.high_block[0] == bank;
    assign fill_bank_read[bank] = fill_low_on[bank] || fill_high_on[bank];
    assign fill_bank_addr[bank] = fill_low_on[bank] ? fill_entry.low_block[6:1] : fill_entry.high_block[6:1];
  end

  assign bank0_ren = fill_read && fill_bank_read[0];
  assign bank1_ren = fill_read && fill_bank_read[1];
  assign bank0_raddr = fill_bank_addr[0];
  assign bank1_raddr = fill_bank_addr[1];

  // BANK WRITES
  logic [1:0]      wb_low_on;
  logic [1:0]      wb_high_on;
  logic [55:0]     wb_data;
  logic [63:0]     wb_word;
  logic [63:0]     init_word;
  logic [1:0][63:0] write_mask;

  assign wb_data = cache_bits[10'd56 * {6'd0, wb_set, wb_row} +: 56];

  for (genvar lane = 0; lane < 8; lane++) begin : g_word_lane
    assign wb_word[8*lane +: 8] = {1'b0, wb_data[7*lane +: 7]};
    assign init_word[8*lane +: 8] = {1'b0, init_state[7*(lane % 4) +: 7]};
  end

  for (genvar bank = 0; bank < 2; bank++) begin : g_bank_write
    logic [63:0] wb_mask;

    assign wb_low_on[bank] = wb_active && wb_entry.low_valid && wb_entry.low_block[0] == bank;
    assign wb_high_on[bank] = wb_active && wb_entry.high_valid && wb_entry.high_block[0] == bank;

    for (genvar lane = 0; lane < 4; lane++) begin : g_mask_lane
      assign wb_mask[8*lane +: 8] = {8{wb_low_on[bank] && wb_entry.low_mask[lane]}};
      assign wb_mask[8*lane + 32 +: 8] = {8{wb_high_on[bank] && wb_entry.high_mask[lane]}};
    end

    // Initialization and write-back never overlap, because a slice start stops every write-back.
    assign write_enable[bank] = init_write_valid ? init_write_addr[1] == bank : wb_low_on[bank] || wb_high_on[bank];
    assign write_addr[bank] = init_write_valid ? init_write_addr[7:2] : wb_low_on[bank] ? wb_entry.low_block[6:1] : wb_entry.high_block[6:1];
    assign write_mask[bank] = init_write_valid ? (init_write_addr[0] ? {{32{1'b1}}, 32'd0} : {32'd0, {32{1'b1}}}) : wb_mask;
  end

  assign bank0_wen = write_enable[0];
  assign bank1_wen = write_enable[1];
  assign bank0_waddr = write_addr[0];
  assign bank1_waddr = write_addr[1];
  assign bank0_wmask = write_mask[0];
  assign bank1_wmask = write_mask[1];
  assign bank0_wdata = init_write_valid ? init_word : wb_word;
  assign bank1_wdata = init_write_valid ? init_word : wb_word;

endmodule
