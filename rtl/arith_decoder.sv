// CABAC arithmetic decoding engine with a one-cycle range and offset loop.
module arith_decoder (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,

  // ENGINE INITIALIZATION
  input  logic        eng_init_req,
  output logic        eng_init_done,

  // BIN REQUESTS AND RESPONSES
  input  logic        bin_req_valid,
  output logic        bin_req_ready,
  input  logic [1:0]  bin_req_kind,
  input  logic [9:0]  bin_req_ctx,
  input  logic [2:0]  bin_req_grp,
  output logic        bin_rsp_valid,
  output logic [1:0]  bin_rsp_bins,

  // NEXT REQUEST FOR EACH OUTCOME
  input  logic        bin_next0_valid,
  input  logic [1:0]  bin_next0_kind,
  input  logic [9:0]  bin_next0_ctx,
  input  logic [2:0]  bin_next0_grp,
  input  logic        bin_next1_valid,
  input  logic [1:0]  bin_next1_kind,
  input  logic [9:0]  bin_next1_ctx,
  input  logic [2:0]  bin_next1_grp,

  // BIT WINDOW
  input  logic [31:0] sd_bits,
  input  logic [5:0]  sd_count,
  input  logic        sd_end,
  output logic [5:0]  eng_sd_take,

  // CONTEXT LOOKUP
  output logic        look_valid,
  output logic [2:0]  look_grp,
  output logic [9:0]  look_ctx,
  input  logic        look_hit,
  input  logic        look_way,
  input  logic [5:0]  look_slot,
  input  logic [6:0]  look_state,

  // LOOK-AHEAD
  output logic [2:0]  ahead0_grp,
  output logic [9:0]  ahead0_ctx,
  input  logic        ahead0_hit,
  input  logic [5:0]  ahead0_slot,
  input  logic [6:0]  ahead0_state,
  output logic [2:0]  ahead1_grp,
  output logic [9:0]  ahead1_ctx,
  input  logic        ahead1_hit,
  input  logic [5:0]  ahead1_slot,
  input  logic [6:0]  ahead1_state,
  input  logic        ahead_way,

  // CONTEXT UPDATE
  output logic        upd_valid,
  output logic        upd_way,
  output logic [5:0]  upd_slot,
  output logic [6:0]  upd_state,

  // ACTIVITY
  input  logic        ctx_init_busy,
  output logic        eng_busy
);

  import galah_pkg::*;

  // STATE TABLES (ITU-T H.264, Tables 9-44 and 9-45)
  function automatic logic [31:0] lps_row(input logic [5:0] state);
    logic [31:0] row;
    case (state)
      6'd0: row = {8'd240, 8'd208, 8'd176, 8'd128};
      6'd1: row = {8'd227, 8'd197, 8'd167, 8'd128};
      6'd2: row = {8'd216, 8'd187, 8'd158, 8'd128};
      6'd3: row = {8'd205, 8'd178, 8'd150, 8'd123};
      6'd4: row = {8'd195, 8'd169, 8'd142, 8'd116};
      6'd5: row = {8'd185, 8'd160, 8'd135, 8'd111};
      6'd6: row = {8'd175, 8'd152, 8'd128, 8'd105};
      6'd7: row = {8'd166, 8'd144, 8'd122, 8'd100};
      6'd8: row = {8'd158, 8'd137, 8'd116, 8'd95};
      6'd9: row = {8'd150, 8'd130, 8'd110, 8'd90};
      6'd10: row = {8'd142, 8'd123, 8'd104, 8'd85};
      6'd11: row = {8'd135, 8'd117, 8'd99, 8'd81};
      6'd12: row = {8'd128, 8'd111, 8'd94, 8'd77};
      6'd13: row = {8'd122, 8'd105, 8'd89, 8'd73};
      6'd14: row = {8'd116, 8'd100, 8'd85, 8'd69};
      6'd15: row = {8'd110, 8'd95, 8'd80, 8'd66};
      6'd16: row = {8'd104, 8'd90, 8'd76, 8'd62};
      6'd17: row = {8'd99, 8'd86, 8'd72, 8'd59};
      6'd18: row = {8'd94, 8'd81, 8'd69, 8'd56};
      6'd19: row = {8'd89, 8'd77, 8'd65, 8'd53};
      6'd20: row = {8'd85, 8'd73, 8'd62, 8'd51};
      6'd21: row = {8'd80, 8'd69, 8'd59, 8'd48};
      6'd22: row = {8'd76, 8'd66, 8'd56, 8'd46};
      6'd23: row = {8'd72, 8'd63, 8'd53, 8'd43};
      6'd24: row = {8'd69, 8'd59, 8'd50, 8'd41};
      6'd25: row = {8'd65, 8'd56, 8'd48, 8'd39};
      6'd26: row = {8'd62, 8'd54, 8'd45, 8'd37};
      6'd27: row = {8'd59, 8'd51, 8'd43, 8'd35};
      6'd28: row = {8'd56, 8'd48, 8'd41, 8'd33};
      6'd29: row = {8'd53, 8'd46, 8'd39, 8'd32};
      6'd30: row = {8'd50, 8'd43, 8'd37, 8'd30};
      6'd31: row = {8'd48, 8'd41, 8'd35, 8'd29};
      6'd32: row = {8'd45, 8'd39, 8'd33, 8'd27};
      6'd33: row = {8'd43, 8'd37, 8'd31, 8'd26};
      6'd34: row = {8'd41, 8'd35, 8'd30, 8'd24};
      6'd35: row = {8'd39, 8'd33, 8'd28, 8'd23};
      6'd36: row = {8'd37, 8'd32, 8'd27, 8'd22};
      6'd37: row = {8'd35, 8'd30, 8'd26, 8'd21};
      6'd38: row = {8'd33, 8'd29, 8'd24, 8'd20};
      6'd39: row = {8'd31, 8'd27, 8'd23, 8'd19};
      6'd40: row = {8'd30, 8'd26, 8'd22, 8'd18};
      6'd41: row = {8'd28, 8'd25, 8'd21, 8'd17};
      6'd42: row = {8'd27, 8'd23, 8'd20, 8'd16};
      6'd43: row = {8'd25, 8'd22, 8'd19, 8'd15};
      6'd44: row = {8'd24, 8'd21, 8'd18, 8'd14};
      6'd45: row = {8'd23, 8'd20, 8'd17, 8'd14};
      6'd46: row = {8'd22, 8'd19, 8'd16, 8'd13};
      6'd47: row = {8'd21, 8'd18, 8'd15, 8'd12};
      6'd48: row = {8'd20, 8'd17, 8'd14, 8'd12};
      6'd49: row = {8'd19, 8'd16, 8'd14, 8'd11};
      6'd50: row = {8'd18, 8'd15, 8'd13, 8'd11};
      6'd51: row = {8'd17, 8'd15, 8'd12, 8'd10};
      6'd52: row = {8'd16, 8'd14, 8'd12, 8'd10};
      6'd53: row = {8'd15, 8'd13, 8'd11, 8'd9};
      6'd54: row = {8'd14, 8'd12, 8'd11, 8'd9};
      6'd55: row = {8'd14, 8'd12, 8'd10, 8'd8};
      6'd56: row = {8'd13, 8'd11, 8'd9, 8'd8};
      6'd57: row = {8'd12, 8'd11, 8'd9, 8'd7};
      6'd58: row = {8'd12, 8'd10, 8'd9, 8'd7};
      6'd59: row = {8'd11, 8'd10, 8'd8, 8'd7};
      6'd60: row = {8'd11, 8'd9, 8'd8, 8'd6};
      6'd61: row = {8'd10, 8'd9, 8'd7, 8'd6};
      6'd62: row = {8'd9, 8'd8, 8'd7, 8'd6};
      6'd63: row = {8'd2, 8'd2, 8'd2, 8'd2};
    endcase
    return row;
  endfunction

  function automatic logic [5:0] lps_next(input logic [5:0] state);
    logic [5:0] next;
    case (state)
      6'd0: next = 6'd0;
      6'd1: next = 6'd0;
      6'd2: next = 6'd1;
      6'd3: next = 6'd2;
      6'd4: next = 6'd2;
      6'd5: next = 6'd4;
      6'd6: next = 6'd4;
      6'd7: next = 6'd5;
      6'd8: next = 6'd6;
      6'd9: next = 6'd7;
      6'd10: next = 6'd8;
      6'd11: next = 6'd9;
      6'd12: next = 6'd9;
      6'd13: next = 6'd11;
      6'd14: next = 6'd11;
      6'd15: next = 6'd12;
      6'd16: next = 6'd13;
      6'd17: next = 6'd13;
      6'd18: next = 6'd15;
      6'd19: next = 6'd15;
      6'd20: next = 6'd16;
      6'd21: next = 6'd16;
      6'd22: next = 6'd18;
      6'd23: next = 6'd18;
      6'd24: next = 6'd19;
      6'd25: next = 6'd19;
      6'd26: next = 6'd21;
      6'd27: next = 6'd21;
      6'd28: next = 6'd22;
      6'd29: next = 6'd22;
      6'd30: next = 6'd23;
      6'd31: next = 6'd24;
      6'd32: next = 6'd24;
      6'd33: next = 6'd25;
      6'd34: next = 6'd26;
      6'd35: next = 6'd26;
      6'd36: next = 6'd27;
      6'd37: next = 6'd27;
      6'd38: next = 6'd28;
      6'd39: next = 6'd29;
      6'd40: next = 6'd29;
      6'd41: next = 6'd30;
      6'd42: next = 6'd30;
      6'd43: next = 6'd30;
      6'd44: next = 6'd31;
      6'd45: next = 6'd32;
      6'd46: next = 6'd32;
      6'd47: next = 6'd33;
      6'd48: next = 6'd33;
      6'd49: next = 6'd33;
      6'd50: next = 6'd34;
      6'd51: next = 6'd34;
      6'd52: next = 6'd35;
      6'd53: next = 6'd35;
      6'd54: next = 6'd35;
      6'd55: next = 6'd36;
      6'd56: next = 6'd36;
      6'd57: next = 6'd36;
      6'd58: next = 6'd37;
      6'd59: next = 6'd37;
      6'd60: next = 6'd37;
      6'd61: next = 6'd38;
      6'd62: next = 6'd38;
      6'd63: next = 6'd63;
    endcase
    return next;
  endfunction

  function automatic logic [2:0] lps_shift(input logic [7:0] range_lps);
    logic [2:0] shift;
    casez (range_lps)
      8'b1???????: shift = 3'd1;
      8'b01??????: shift = 3'd2;
      8'b001?????: shift = 3'd3;
      8'b0001????: shift = 3'd4;
      8'b00001???: shift = 3'd5;
      default:     shift = 3'd6;
    endcase
    return shift;
  endfunction

  // Shift a 9-bit register left by count and fill from the top of the window.
  function automatic logic [8:0] shift_in(input logic [8:0] value, input logic [3:0] count, input logic [8:0] bits);
    logic [17:0] joined;
    joined = {value, bits} << count;
    return joined[17:9];
  endfunction

  // Table outputs for one context state, registered with the context.
  typedef struct packed {
    logic            mps;
    logic [3:0][7:0] lps_range;           // rangeTabLPS by qCodIRangeIdx
    logic [3:0][2:0] lps_shift;
    logic [6:0]      state_mps;           // state after an MPS
    logic [6:0]      state_lps;           // state after an LPS
  } context_entry_t;

  function automatic context_entry_t context_entry(input logic [6:0] state);
    logic [31:0] row;
    logic [11:0] shifts;
    logic [6:0]  state_mps;
    logic [6:0]  state_lps;
    row = lps_row(state[5:0]);
    shifts = {lps_shift(row[31:24]), lps_shift(row[23:16]), lps_shift(row[15:8]), lps_shift(row[7:0])};
    state_mps = {state[6], state[5:0] >= 6'd62 ? 6'd62 : state[5:0] + 6'd1};
    state_lps = {state[6] ^ (state[5:0] == 6'd0), lps_next(state[5:0])};
    return {state[6], row, shifts, state_mps, state_lps};
  endfunction

  // ENGINE STATE
  logic [8:0] range_q;                    // codIRange
  logic [8:0] offset_q;                   // codIOffset
  logic [3:0] take_q;                     // bits used by the last cycle, still in the window
  logic       init_pending;

  // CONTEXT REGISTER
  // Holds the context of the last decision with the table outputs of its current
  // state, so a decision on the same context decodes in the cycle it is accepted.
  logic           context_valid;
  logic           context_pending;        // looked up, not decoded yet
  logic [9:0]     context_ctx;
  logic           context_way;
  logic [5:0]     context_slot;
  context_entry_t context_q;

  // BIT WINDOW
  // The window drops the bits of a decode one cycle later, so the engine reads past
  // the bits it took last cycle and needs nine more before it starts a step.
  logic [8:0]  window_bits;
  logic        bits_ready;

  assign window_bits = 9'((sd_bits << take_q) >> 23);
  assign bits_ready = sd_end || {1'b0, sd_count} >= {3'd0, take_q} + 7'd9;

  // REQUEST HANDSHAKE
  logic is_decision;
  logic stage_open;
  logic context_hit;
  logic direct_ready;
  logic lookup_ready;
  logic direct_fire;
  logic lookup_accept;
  logic pending_fire;
  logic decision_fire;
  logic decode_fire;
  logic init_fire;
  logic [1:0] decode_kind;

  assign is_decision = bin_req_kind == BIN_DECISION;
  assign stage_open = !rst && !init_pending && !context_pending;

  // Nothing else writes the held context's slot while it is held, because it lies in the
  // set of the last accepted lookup and a fill only replaces the other set. A context taken
  // from the look-ahead comes from that same set. Every slice and every restart after PCM
  // samples begins with eng_init_req, which drops the held context.
  assign context_hit = context_valid && bin_req_ctx == context_ctx;
  assign direct_ready = stage_open && bits_ready && (!is_decision || context_hit);
  assign lookup_ready = stage_open && is_decision && !context_hit && look_hit;
  assign bin_req_ready = direct_ready || lookup_ready;

  assign look_valid = bin_req_valid && stage_open && is_decision && !context_hit;
  assign look_grp = bin_req_grp;
  assign look_ctx = bin_req_ctx;

  assign direct_fire = bin_req_valid && direct_ready;
  assign lookup_accept = bin_req_valid && lookup_ready;
  assign pending_fire = context_pending && bits_ready;
  assign decision_fire = pending_fire || (direct_fire && is_decision);
  assign decode_fire = pending_fire || direct_fire;
  assign init_fire = init_pending && !context_pending && bits_ready;
  assign decode_kind = context_pending ? BIN_DECISION : bin_req_kind;

  // DECISION
  logic [1:0] range_index;
  logic [7:0] range_lps;
  logic [2:0] shift_lps;
  logic [8:0] range_mps;
  logic [8:0] distance;
  logic       is_lps;
  logic [8:0] offset_lps;

  assign range_index = range_q[7:6];

  always_comb begin
    case (range_index)
      2'd0: begin
        range_lps = context_q.lps_range[0];
        shift_lps = context_q.lps_shift[0];
      end
      2'd1: begin
        range_lps = context_q.lps_range[1];
        shift_lps = context_q.lps_shift[1];
      end
      2'd2: begin
        range_lps = context_q.lps_range[2];
        shift_lps = context_q.lps_shift[2];
      end
      default: begin
        range_lps = context_q.lps_range[3];
        shift_lps = context_q.lps_shift[3];
      end
    endcase
  end
  assign range_mps = range_q - {1'b0, range_lps};
  assign distance = range_q - offset_q;
  assign is_lps = {1'b0, range_lps} >= distance;
  assign offset_lps = {1'b0, range_lps} - distance;

  // BYPASS, ONE AND TWO BINS
  logic [9:0]  bypass_value;
  logic        bypass_bin;
  logic [10:0] pair_value;
  logic [10:0] range_twice;
  logic [10:0] range_thrice;
  logic        pair_ge1;
  logic        pair_ge2;
  logic        pair_ge3;
  logic [10:0] pair_rest;

  assign bypass_value = {offset_q, window_bits[8]};
  assign bypass_bin = bypass_value >= {1'b0, range_q};
  assign pair_value = {offset_q, window_bits[8:7]};
  assign range_twice = {1'b0, range_q, 1'b0};
  assign range_thrice = range_twice + {2'b0, range_q};
  assign pair_ge1 = pair_value >= {2'b0, range_q};
  assign pair_ge2 = pair_value >= range_twice;
  assign pair_ge3 = pair_value >= range_thrice;

  always_comb begin
    if (pair_ge3)
      pair_rest = pair_value - range_thrice;
    else if (pair_ge2)
      pair_rest = pair_value - range_twice;
    else if (pair_ge1)
      pair_rest = pair_value - {2'b0, range_q};
    else
      pair_rest = pair_value;
  end

  // TERMINATE
  logic [8:0] range_term;
  logic       term_bin;

  assign range_term = range_q - 9'd2;
  assign term_bin = offset_q >= range_term;

  // NEXT ENGINE STATE
  logic [8:0] range_next;
  logic [8:0] offset_next;
  logic [3:0] take_next;
  logic [1:0] bins_next;

  always_comb begin
    range_next = range_q;
    offset_next = offset_q;
    take_next = 4'd0;
    bins_next = 2'b00;
    if (init_fire) begin
      range_next = 9'd510;
      offset_next = window_bits;
      take_next = 4'd9;
    end else begin
      case (decode_kind)
        BIN_DECISION: begin
          bins_next = {1'b0, context_q.mps ^ is_lps};
          if (is_lps) begin
            range_next = {1'b0, range_lps} << shift_lps;
            offset_next = shift_in(offset_lps, {1'b0, shift_lps}, window_bits);
            take_next = {1'b0, shift_lps};
          end else if (range_mps[8]) begin
            range_next = range_mps;
          end else begin
            range_next = {range_mps[7:0], 1'b0};
            offset_next = {offset_q[7:0], window_bits[8]};
            take_next = 4'd1;
          end
        end
        BIN_BYPASS: begin
          bins_next = {1'b0, bypass_bin};
          offset_next = bypass_bin ? 9'(bypass_value - {1'b0, range_q}) : bypass_value[8:0];
          take_next = 4'd1;
        end
        BIN_BYPASS2: begin
          bins_next = {pair_ge2, pair_ge3 || (pair_ge1 && !pair_ge2)};
          offset_next = pair_rest[8:0];
          take_next = 4'd2;
        end
        default: begin
          bins_next = {1'b0, term_bin};
          if (!term_bin) begin
            if (range_term[8]) begin
              range_next = range_term;
            end else begin
              range_next = {range_term[7:0], 1'b0};
              offset_next = {offset_q[7:0], window_bits[8]};
              take_next = 4'd1;
            end
          end
        end
      endcase
    end
  end

  logic engine_clock;

  clock_gate u_engine_gate (
    .clk(clk),
    .enable(decode_fire || init_fire),
    .test_enable(scan_en),
    .gated_clk(engine_clock)
  );

  always_ff @(posedge engine_clock) begin
    range_q <= range_next;
    offset_q <= offset_next;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      take_q <= '0;
      init_pending <= 1'b0;
      eng_init_done <= 1'b0;
      bin_rsp_valid <= 1'b0;
      bin_rsp_bins <= '0;
      eng_busy <= 1'b0;
    end else begin
      take_q <= (decode_fire || init_fire) ? take_next : 4'd0;
      if (eng_init_req)
        init_pending <= 1'b1;
      else if (init_fire)
        init_pending <= 1'b0;
      eng_init_done <= init_fire;
      bin_rsp_valid <= decode_fire;
      if (decode_fire)
        bin_rsp_bins <= bins_next;
      eng_busy <= decode_fire || init_fire || ctx_init_busy;
    end
  end

  assign eng_sd_take = {2'b0, take_q};

  // LOOK-AHEAD
  // During a pending decode the lookup port is idle and the parser holds the next request
  // for both outcomes in registers. Each one that is a decision on another context of the
  // current set is looked up, so the register can load the context of the next request
  // instead of moving on, and that request decodes in the cycle it arrives.
  logic ahead0_usable;
  logic ahead1_usable;
  logic lps_ahead_usable;
  logic mps_ahead_usable;

  assign ahead0_grp = bin_next0_grp;
  assign ahead0_ctx = bin_next0_ctx;
  assign ahead1_grp = bin_next1_grp;
  assign ahead1_ctx = bin_next1_ctx;

  assign ahead0_usable = context_pending && bin_next0_valid && bin_next0_kind == BIN_DECISION && ahead0_hit && bin_next0_ctx != context_ctx;
  assign ahead1_usable = context_pending && bin_next1_valid && bin_next1_kind == BIN_DECISION && ahead1_hit && bin_next1_ctx != context_ctx;

  // An LPS decodes the bin !mps, so its next request is bin_next0 when mps is 1.
  assign lps_ahead_usable = context_q.mps ? ahead0_usable : ahead1_usable;
  assign mps_ahead_usable = context_q.mps ? ahead1_usable : ahead0_usable;

  // CONTEXT REGISTER UPDATE
  // A lookup loads the register, and a decision moves it to the next state of its context
  // or to a looked-ahead context. Both candidates go through the tables in parallel with the
  // range update. Every choice but is_lps is made from registers, so the late is_lps stays
  // the last select in front of the register.
  context_entry_t look_entry;
  logic [6:0]     lps_state;
  logic [6:0]     mps_state;
  context_entry_t lps_entry;              // register after an LPS
  context_entry_t mps_entry;              // register after an MPS
  logic [9:0]     lps_ctx;
  logic [9:0]     mps_ctx;
  logic           lps_way;
  logic           mps_way;
  logic [5:0]     lps_slot;
  logic [5:0]     mps_slot;
  logic           context_clock;

  assign look_entry = context_entry(look_state);

  always_comb begin
    lps_state = context_q.state_lps;
    lps_ctx = context_ctx;
    lps_way = context_way;
    lps_slot = context_slot;
    if (lps_ahead_usable) begin
      lps_state = context_q.mps ? ahead0_state : ahead1_state;
      lps_ctx = context_q.mps ? bin_next0_ctx : bin_next1_ctx;
      lps_way = ahead_way;
      lps_slot = context_q.mps ? ahead0_slot : ahead1_slot;
    end
  end

  always_comb begin
    mps_state = context_q.state_mps;
    mps_ctx = context_ctx;
    mps_way = context_way;
    mps_slot = context_slot;
    if (mps_ahead_usable) begin
      mps_state = context_q.mps ? ahead1_state : ahead0_state;
      mps_ctx = context_q.mps ? bin_next1_ctx : bin_next0_ctx;
      mps_way = ahead_way;
      mps_slot = context_q.mps ? ahead1_slot : ahead0_slot;
    end
  end

  assign lps_entry = context_entry(lps_state);
  assign mps_entry = context_entry(mps_state);

  clock_gate u_context_gate (
    .clk(clk),
    .enable(lookup_accept || decision_fire),
    .test_enable(scan_en),
    .gated_clk(context_clock)
  );

  always_ff @(posedge context_clock) begin
    if (lookup_accept) begin
      context_ctx <= bin_req_ctx;
      context_way <= look_way;
      context_slot <= look_slot;
      context_q <= look_entry;
    end else begin
      context_ctx <= is_lps ? lps_ctx : mps_ctx;
      context_way <= is_lps ? lps_way : mps_way;
      context_slot <= is_lps ? lps_slot : mps_slot;
      context_q <= is_lps ? lps_entry : mps_entry;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      context_valid <= 1'b0;
      context_pending <= 1'b0;
    end else begin
      if (lookup_accept)
        context_pending <= 1'b1;
      else if (pending_fire)
        context_pending <= 1'b0;
      if (eng_init_req)
        context_valid <= 1'b0;
      else if (lookup_accept)
        context_valid <= 1'b1;
    end
  end

  // CACHE UPDATE
  assign upd_valid = decision_fire;
  assign upd_way = context_way;
  assign upd_slot = context_slot;
  assign upd_state = is_lps ? context_q.state_lps : context_q.state_mps;

endmodule
