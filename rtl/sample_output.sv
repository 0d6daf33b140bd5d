// Sample output stage with the status collector and the activity counters.
module sample_output (
  input  logic clk,
  input  logic rst,
  input  logic scan_en,

  // SAMPLES FROM RECONSTRUCTION
  input  logic smp_valid,
  output logic smp_ready,
  input  logic [63:0] smp_data,
  input  logic smp_last,

  // OUTPUT PORT
  output logic [63:0] out_data,
  output logic out_valid,                      // already gated with rst
  output logic out_last,
  output logic out_status,
  input  logic out_ready,
  output logic out_pending,

  // STATUS AND ACTIVITY REQUESTS
  input  logic stat_req,
  output logic stat_ready,
  input  logic stat_kind,

  // ERROR EVENTS
  input  logic err_header,
  input  logic err_payload,
  input  logic err_field,
  input  logic err_decode,
  input  logic err_saturate,
  input  logic err_config,
  input  logic err_noconfig,
  input  logic err_table,
  input  logic conceal_mb,

  // STATE REPORTED IN THE STATUS WORD
  input  logic bist_done,
  input  logic [9:0] bist_fail,
  input  logic table_valid,
  input  logic cfg_valid,
  input  logic [7:0] cfg_width_mbs,
  input  logic [7:0] cfg_height_mbs,
  input  logic [3:0] cfg_depth_luma,
  input  logic [3:0] cfg_depth_chroma,

  // ACTIVITY
  input  logic eng_busy,
  input  logic recon_busy
);

  // STATUS REQUEST
  // A request waits here until the skid buffer has room. Samples are refused meanwhile, so the
  // answer keeps its place between earlier and later samples.
  logic status_pending;
  logic status_pending_kind;
  logic status_send;
  logic sample_take;

  assign stat_ready = ~status_pending;

  // SKID BUFFER
  logic skid_valid;
  logic [63:0] skid_data;
  logic skid_last;
  logic skid_status;
  logic skid_load;
  logic skid_clk;
  logic smp_ready_q;

  // OUTPUT REGISTERS
  logic out_valid_q;
  logic out_load;
  logic out_clk;

  logic [63:0] word_data;
  logic word_last;
  logic word_status;
  logic word_valid;

  assign sample_take = smp_valid & smp_ready_q;
  assign status_send = status_pending & ~skid_valid;
  assign word_valid = sample_take | status_send;

  // STATUS COLLECTOR
  logic [7:0] error_bits;                      // status word bits 23:16
  logic [15:0] conceal_count;
  logic bist_ran;
  logic [31:0] engine_cycles;
  logic [31:0] recon_cycles;
  logic [63:0] status_word;
  logic [63:0] activity_word;
  logic status_clear;
  logic activity_clear;

  // Depths 8 to 10 are reported as depth - 8, which is their two low bits.
  assign status_word = {conceal_count, 4'd0, cfg_depth_chroma[1:0], cfg_depth_luma[1:0],
                        cfg_height_mbs, cfg_width_mbs,
                        error_bits, 3'd0, cfg_valid, table_valid, bist_ran, bist_fail};
  assign activity_word = {recon_cycles, engine_cycles};

  assign word_data = status_send ? (status_pending_kind ? activity_word : status_word) : smp_data;
  assign word_last = ~status_send & smp_last;
  assign word_status = status_send;

  // The output stage moves whenever the receiver takes a word or the stage is empty. Its data
  // registers load only when a word enters, so an empty stage never samples the input.
  assign out_load = out_ready | ~out_valid_q;
  assign skid_load = word_valid & ~out_load;

  clock_gate u_cg_out (
    .clk         (clk),
    .enable      ((out_load & (skid_valid | word_valid)) | rst),
    .test_enable (scan_en),
    .gated_clk   (out_clk)
  );

  always_ff @(posedge out_clk) begin
    if (rst) begin
      out_data <= '0;
      out_last <= 1'b0;
      out_status <= 1'b0;
    end else if (skid_valid) begin
      out_data <= skid_data;
      out_last <= skid_last;
      out_status <= skid_status;
    end else begin
      out_data <= word_data;
      out_last <= word_last;
      out_status <= word_status;
    end
  end

  assign out_valid = out_valid_q & ~rst;

  clock_gate u_cg_skid (
    .clk         (clk),
    .enable      (skid_load),
    .test_enable (scan_en),
    .gated_clk   (skid_clk)
  );

  always_ff @(posedge skid_clk) begin
    skid_data <= word_data;
    skid_last <= word_last;
    skid_status <= word_status;
  end

  logic skid_valid_next;
  logic status_pending_next;

  assign skid_valid_next = ~out_load & (skid_valid | word_valid);
  assign status_pending_next = (stat_req & ~status_pending) | (status_pending & ~status_send);

  always_ff @(posedge clk) begin
    if (rst) begin
      out_valid_q <= 1'b0;
      skid_valid <= 1'b0;
      smp_ready_q <= 1'b0;
      status_pending <= 1'b0;
      status_pending_kind <= 1'b0;
    end else begin
      if (out_load) begin
        out_valid_q <= skid_valid | word_valid;
      end
      skid_valid <= skid_valid_next;
      smp_ready_q <= ~skid_valid_next & ~status_pending_next;
      status_pending <= status_pending_next;
      if (stat_req & ~status_pending) begin
        status_pending_kind <= stat_kind;
      end
    end
  end

  assign smp_ready = smp_ready_q;
  assign out_pending = out_valid_q | skid_valid | status_pending;

  // STICKY ERRORS
  logic [7:0] error_events;

  assign error_events = {err_table, err_noconfig, err_config, err_saturate,
                         err_decode, err_field, err_payload, err_header};
  assign status_clear = status_send & ~status_pending_kind;
  assign activity_clear = status_send & status_pending_kind;

  // Events in the cycle of a status answer are kept for the next answer.
  always_ff @(posedge clk) begin
    if (rst) begin
      error_bits <= '0;
      bist_ran <= 1'b0;
    end else begin
      error_bits <= (status_clear ? 8'd0 : error_bits) | error_events;
      if (bist_done) begin
        bist_ran <= 1'b1;
      end
    end
  end

  // CONCEALMENT COUNTER
  logic conceal_clk;

  clock_gate u_cg_conceal (
    .clk         (clk),
    .enable      (conceal_mb | status_clear | rst),
    .test_enable (scan_en),
    .gated_clk   (conceal_clk)
  );

  always_ff @(posedge conceal_clk) begin
    if (rst) begin
      conceal_count <= '0;
    end else if (status_clear) begin
      conceal_count <= {15'd0, conceal_mb};
    end else if (conceal_count != '1) begin
      conceal_count <= conceal_count + 16'd1;
    end
  end

  // ACTIVITY COUNTERS
  logic engine_clk;
  logic recon_clk;

  clock_gate u_cg_engine (
    .clk         (clk),
    .enable      (eng_busy | activity_clear | rst),
    .test_enable (scan_en),
    .gated_clk   (engine_clk)
  );

  always_ff @(posedge engine_clk) begin
    if (rst) begin
      engine_cycles <= '0;
    end else if (activity_clear) begin
      engine_cycles <= {31'd0, eng_busy};
    end else if (engine_cycles != '1) begin
      engine_cycles <= engine_cycles + 32'd1;
    end
  end

  clock_gate u_cg_recon (
    .clk         (clk),
    .enable      (recon_busy | activity_clear | rst),
    .test_enable (scan_en),
    .gated_clk   (recon_clk)
  );

  always_ff @(posedge recon_clk) begin
    if (rst) begin
      recon_cycles <= '0;
    end else if (activity_clear) begin
      recon_cycles <= {31'd0, recon_busy};
    end else if (recon_cycles != '1) begin
      recon_cycles <= recon_cycles + 32'd1;
    end
  end

endmodule
