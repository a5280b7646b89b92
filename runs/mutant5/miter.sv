// Miter of two loop controllers for mutant 5: the second copy takes lane 0's
// clipped error as 24576 instead of 16384. Every other input is free and shared.
module miter #(parameter int LANES = 2) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               start,
  input  logic [9:0]         budget,
  input  logic [LANES-1:0]   lane_clipped,
  input  logic [LANES*5-1:0] lane_len,
  input  logic [LANES*15-1:0] lane_error,
  input  logic [6:0]         thr_value,
  input  logic               emit_room,
  input  logic [5:0]         item_band,
  input  logic               last_load,
  input  logic               last_wait,
  input  logic               done
);
  logic [LANES*15-1:0] error_a, error_b;
  always_comb begin
    error_a = lane_error;
    error_b = lane_error;
`ifdef UNCLIPPED
    if (lane_error[14:0] == 15'd100 && !lane_clipped[0])
      error_b[14:0] = 15'd200;
`endif
    if (lane_clipped[0]) begin
      error_a[14:0] = 15'd16384;
      error_b[14:0] = 15'd24576;
    end
  end

  `define OUTS(p) \
    logic p``busy, p``loop_end, p``slot_release, p``read_en, p``lane_part, p``emit_claim, p``emit_push, p``emit_push_part, p``emit_begin; \
    logic [5:0] p``read_word, p``thr_band, p``emit_g; logic [13:0] p``lane_mantissa; logic [4:0] p``lane_shift; \
    logic [3:0] p``item_sf; logic [6:0] p``job_passes; logic [13:0] p``job_span, p``job_stage;
  `OUTS(a_)
  `OUTS(b_)

  `define INST(p, e) \
  aenc_loopctl #(.LANES(LANES)) u_``p ( \
    .clk(clk), .rst_n(rst_n), .scan_en(1'b0), .start(start), .budget(budget), .busy(p``busy), \
    .loop_end(p``loop_end), .slot_release(p``slot_release), .read_en(p``read_en), .read_word(p``read_word), \
    .lane_part(p``lane_part), .lane_mantissa(p``lane_mantissa), .lane_shift(p``lane_shift), \
    .lane_clipped(lane_clipped), .lane_len(lane_len), .lane_error(e), .thr_band(p``thr_band), \
    .thr_value(thr_value), .emit_room(emit_room), .emit_claim(p``emit_claim), .emit_push(p``emit_push), \
    .emit_push_part(p``emit_push_part), .emit_begin(p``emit_begin), .emit_g(p``emit_g), .item_band(item_band), \
    .item_sf(p``item_sf), .last_load(last_load), .last_wait(last_wait), .done(done), \
    .job_passes(p``job_passes), .job_span(p``job_span), .job_stage(p``job_stage));
  `INST(a_, error_a)
  `INST(b_, error_b)

  logic same;
  assign same = {a_busy, a_loop_end, a_slot_release, a_read_en, a_lane_part, a_emit_claim, a_emit_push, a_emit_push_part,
                 a_emit_begin, a_read_word, a_thr_band, a_emit_g, a_lane_mantissa, a_lane_shift, a_item_sf, a_job_passes,
                 a_job_span, a_job_stage}
             == {b_busy, b_loop_end, b_slot_release, b_read_en, b_lane_part, b_emit_claim, b_emit_push, b_emit_push_part,
                 b_emit_begin, b_read_word, b_thr_band, b_emit_g, b_lane_mantissa, b_lane_shift, b_item_sf, b_job_passes,
                 b_job_span, b_job_stage};

  // From reset
  logic init = 1'b1;
  always @(posedge clk) init <= 1'b0;
  always @* if (init) assume (!rst_n);

  // Helper invariants for induction. A band's flag shifts in at the edge
  // that ends the cycle of its last token's P6, so flags shifted before the
  // cycle with a given tick belong to tokens issued seven or more ticks earlier.
  localparam int PASS_CYCLES = 256 / LANES;
  localparam int LAST_6 = PASS_CYCLES - 1 + 6;

  function automatic int shifted(input int t);
    int n;
    n = 0;
    for (int w = 0; w < 64; w++)
      if ((w < 42 || w == 43 || w == 45 || w == 48 || w == 51 || w == 55 || w == 59 || w == 63)
          && (LANES == 4 ? w : 2 * w + 1) <= t - 7)
        n++;
    return n;
  endfunction

  // Every register but the distortion and the flags
  logic regs_same;
  always_comb begin
    regs_same = {u_a_.phase, u_a_.tick, u_a_.emit_word, u_a_.emit_part,
                 u_a_.pass_1, u_a_.pass_2, u_a_.pass_3, u_a_.pass_4, u_a_.pass_5, u_a_.pass_6,
                 u_a_.emit_1, u_a_.emit_2, u_a_.emit_3, u_a_.emit_4, u_a_.emit_5,
                 u_a_.end_1, u_a_.end_2, u_a_.end_3, u_a_.end_4, u_a_.end_5, u_a_.end_6,
                 u_a_.last_1, u_a_.last_2, u_a_.last_3, u_a_.last_4, u_a_.last_5, u_a_.last_6, u_a_.last_7,
                 u_a_.part_1, u_a_.part_2, u_a_.part_3, u_a_.part_4, u_a_.part_5,
                 u_a_.band_1, u_a_.band_2, u_a_.band_3, u_a_.exponent_3, u_a_.shift_3, u_a_.shift_4,
                 u_a_.limit_4, u_a_.limit_5, u_a_.limit_6, u_a_.bit_total, u_a_.clipped, u_a_.fit,
                 u_a_.lo, u_a_.hi, u_a_.mid, u_a_.step, u_a_.passes, u_a_.fitted, u_a_.best_g, u_a_.loop_end,
                 u_a_.best_flags, u_a_.last_raise, u_a_.stage_count, u_a_.span_count, u_a_.span,
                 u_a_.job_passes, u_a_.job_span, u_a_.job_stage}
             == {u_b_.phase, u_b_.tick, u_b_.emit_word, u_b_.emit_part,
                 u_b_.pass_1, u_b_.pass_2, u_b_.pass_3, u_b_.pass_4, u_b_.pass_5, u_b_.pass_6,
                 u_b_.emit_1, u_b_.emit_2, u_b_.emit_3, u_b_.emit_4, u_b_.emit_5,
                 u_b_.end_1, u_b_.end_2, u_b_.end_3, u_b_.end_4, u_b_.end_5, u_b_.end_6,
                 u_b_.last_1, u_b_.last_2, u_b_.last_3, u_b_.last_4, u_b_.last_5, u_b_.last_6, u_b_.last_7,
                 u_b_.part_1, u_b_.part_2, u_b_.part_3, u_b_.part_4, u_b_.part_5,
                 u_b_.band_1, u_b_.band_2, u_b_.band_3, u_b_.exponent_3, u_b_.shift_3, u_b_.shift_4,
                 u_b_.limit_4, u_b_.limit_5, u_b_.limit_6, u_b_.bit_total, u_b_.clipped, u_b_.fit,
                 u_b_.lo, u_b_.hi, u_b_.mid, u_b_.step, u_b_.passes, u_b_.fitted, u_b_.best_g, u_b_.loop_end,
                 u_b_.best_flags, u_b_.last_raise, u_b_.stage_count, u_b_.span_count, u_b_.span,
                 u_b_.job_passes, u_b_.job_span, u_b_.job_stage};
    for (int band = 0; band < 49; band++)
      if (u_a_.sf[band] != u_b_.sf[band])
        regs_same = 1'b0;
  end

  // A flag above fresh was written by the current pass and may differ only
  // while that pass has clipped; an older one only while the last decision
  // did not fit
  logic flags_ok;
  int   fresh;
  always_comb begin
    flags_ok = 1'b1;
    fresh = 49 - shifted(int'(u_a_.tick));
    for (int k = 0; k < 49; k++)
      if (u_a_.flags[k] != u_b_.flags[k]) begin
        if (u_a_.phase == 2'd1 && int'(u_a_.tick) <= LAST_6 && k >= fresh) begin
          if (!u_a_.clipped)
            flags_ok = 1'b0;
        end else if (u_a_.fit) begin
          flags_ok = 1'b0;
        end
      end
  end

  always @* if (!init) begin
    assert (regs_same);
    assert (flags_ok);
    assert (u_a_.distortion == u_b_.distortion || u_a_.clipped);
    assert (u_a_.phase != 2'd1 || int'(u_a_.tick) < PASS_CYCLES + 8);
    assert (u_a_.phase != 2'd2 || u_a_.tick <= 8'd13);
    assert (!u_a_.last_6 || (u_a_.end_6 && u_a_.phase == 2'd1 && int'(u_a_.tick) == LAST_6));
    assert (!(u_a_.last_6 && u_a_.pass_5));
  end

`ifdef FLAGS
  always @* assert (u_a_.flags == u_b_.flags);
`else
  always @* assert (same);
`endif
endmodule
