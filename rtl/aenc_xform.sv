// Transform stage: integer MDCT of one channel-block and its 49 band energies.
// After the transient decision it runs six fixed-schedule passes over the first half
// of u_xstore (window and fold, pre-twiddle, FFT stages, post-twiddle, spectrum words),
// with one pair of multipliers in aenc_cmul doing every product. The spectrum pass
// writes the 64 output words into the second half, where they wait for the partition's
// credits while the next channel-block is read and transformed in the first half.
module aenc_xform (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        start,
  input  logic [4:0]  start_channel,
  input  logic [2:0]  start_block,
  input  logic [1:0]  start_old,
  input  logic [1:0]  start_new,
  input  logic [1:0]  block_mode,
  output logic        idle,
  output logic        rd_en,
  output logic [1:0]  rd_slot,
  output logic [4:0]  rd_channel,
  output logic [6:0]  rd_pair,
  input  logic        rd_valid,
  input  logic [47:0] rd_data,
  output logic        xs_en,
  output logic        xs_we,
  output logic [7:0]  xs_addr,
  output logic [47:0] xs_wdata,
  output logic [47:0] xs_wmask,
  input  logic [47:0] xs_rdata,
  output logic        tbl_en,
  output logic [8:0]  tbl_addr,
  input  logic [63:0] tbl_rdata,
  output logic        spec_valid,
  output logic [95:0] spec_data,
  input  logic        spec_credit,
  input  logic        energy_ready,
  output logic        energy_we,
  output logic [5:0]  energy_band,
  output logic [6:0]  energy_value,
  output logic        energy_commit,
  output logic [8:0]  energy_tag
);

  // multiplier operations, as in aenc_cmul
  localparam logic [1:0] OP_PAIR   = 2'd0;
  localparam logic [1:0] OP_SUM    = 2'd1;
  localparam logic [1:0] OP_DIFF   = 2'd2;
  localparam logic [1:0] OP_SQUARE = 2'd3;

  // last step of each pass
  localparam logic [10:0] WINDOW_END  = 11'd265;
  localparam logic [10:0] TWIDDLE_END = 11'd261;
  localparam logic [10:0] FFT_END_LONG  = 11'd1798;
  localparam logic [10:0] FFT_END_SHORT = 11'd1542;
  localparam logic [10:0] SPEC_END    = 11'd264;

  // table bases
  localparam logic [8:0] LONG_PRE   = 9'd64;
  localparam logic [8:0] LONG_POST  = 9'd128;
  localparam logic [8:0] FFT_TABLE  = 9'd192;
  localparam logic [8:0] SHORT_PRE  = 9'd224;
  localparam logic [8:0] SHORT_POST = 9'd256;

  typedef enum logic [2:0] {
    S_IDLE,
    S_DETECT,
    S_WINDOW,
    S_PRE,
    S_FFT,
    S_HOLD,
    S_POST,
    S_SPEC
  } state_t;

  state_t      state_q;
  logic [10:0] step_q;
  logic        pass_end;

  logic [4:0] channel_q;
  logic [2:0] block_q;
  logic [1:0] old_q;
  logic [1:0] new_q;
  logic       short_q;

  logic        tr_rd_en;
  logic [1:0]  tr_rd_slot;
  logic [4:0]  tr_rd_channel;
  logic [6:0]  tr_rd_pair;
  logic        tr_done;
  logic        tr_short;

  // memory ports and capture registers
  logic        rd_en_q;
  logic [1:0]  rd_slot_q;
  logic [6:0]  rd_pair_q;
  logic        xs_en_q;
  logic        xs_we_q;
  logic [7:0]  xs_addr_q;
  logic [47:0] xs_wdata_q;
  logic        tbl_en_q;
  logic [8:0]  tbl_addr_q;
  logic [47:0] xs_cap_q;
  logic [63:0] tbl_cap_q;

  // port schedule of this step
  logic        win_rd;
  logic [1:0]  win_slot;
  logic [6:0]  win_pair;
  logic        eng_xs;
  logic        eng_we;
  logic [7:0]  eng_addr;
  logic [47:0] eng_wdata;
  logic        tbl_rd;
  logic [8:0]  tbl_word;
  logic [1:0]  tbl_parity;
  logic [1:0]  parity_q [2];

  // controls of the next step, registered
  typedef enum logic [1:0] {
    SRC_WINDOW,
    SRC_STORE,
    SRC_SQUARE
  } source_t;

  logic [1:0]  op_d;
  logic        hold_d;
  source_t     source_d;
  logic        odd_entry_d;
  logic        swap_d;
  logic [1:0]  which_d;
  logic        imag_d;
  logic        keep_pair_d;
  logic        keep_zn_im_d;
  logic        keep_zn_re_d;
  logic        keep_real_d;
  logic        keep_top_d;
  logic        keep_bottom_d;
  logic [3:0]  keep_y_d;
  logic        add_low_d;
  logic        add_high_d;
  logic        first_low_d;
  logic        first_high_d;
  logic        emit_low_d;
  logic        emit_high_d;
  logic [5:0]  band_low_d;
  logic [5:0]  band_high_d;

  logic [1:0]  op_q;
  logic        hold_q;
  source_t     source_q;
  logic        odd_entry_q;
  logic        swap_q;
  logic [1:0]  which_q;
  logic        imag_q;
  logic        keep_pair_q;
  logic        keep_zn_im_q;
  logic        keep_zn_re_q;
  logic        keep_real_q;
  logic        keep_top_q;
  logic        keep_bottom_q;
  logic [3:0]  keep_y_q;
  logic        add_low_q;
  logic        add_high_q;
  logic        first_low_q;
  logic        first_high_q;
  logic        emit_low_q;
  logic        emit_high_q;
  logic [5:0]  band_low_q;
  logic [5:0]  band_high_q;

  // multiplier operands
  logic [31:0] entry;
  logic [23:0] square_in;
  logic [23:0] mac_a0;
  logic [23:0] mac_a1;
  logic [15:0] mac_b0;
  logic [15:0] mac_b1;
  logic [47:0] mac_result;

  // data held between steps
  logic [47:0] pair_q;
  logic [23:0] zn_re_q;
  logic [23:0] zn_im_q;
  logic [23:0] zm_re_q;
  logic [23:0] zm_im_q;
  logic [23:0] real_q;
  logic [47:0] top_q;
  logic [47:0] bottom_q;
  logic [47:0] y_q [4];

  logic [47:0] product;
  logic [47:0] top_new;
  logic [47:0] bottom_new;

  // spectrum hand-over
  logic        spec_full_q;
  logic [5:0]  out_word_q;
  logic        out_high_q;
  logic [3:0]  credits_q;
  logic        out_free;
  logic        out_want;
  logic        out_grant;
  logic [2:0]  out_low_pipe_q;
  logic [2:0]  out_high_pipe_q;
  logic [47:0] spec_low_q;
  logic [95:0] spec_data_q;
  logic        spec_valid_q;

  logic        commit_q;
  logic [8:0]  tag_q;

  // ------------------------------------------------------------------
  // Index helpers

  function automatic logic [6:0] bitrev7(input logic [6:0] value);
    logic [6:0] reversed;
    for (int i = 0; i < 7; i++)
      reversed[i] = value[6 - i];
    return reversed;
  endfunction

  function automatic logic [5:0] bitrev6(input logic [5:0] value);
    logic [5:0] reversed;
    for (int i = 0; i < 6; i++)
      reversed[i] = value[5 - i];
    return reversed;
  endfunction

  // Window pass: pair k of group k/4 in the order a, b, c, d; returns {new slot, pair}
  function automatic logic [7:0] window_pair(input logic [7:0] k, input logic is_short);
    logic [5:0] group;
    logic [1:0] role;
    group = k[7:2];
    role = k[1:0];
    if (is_short)
      return {group[5], role[1], role[0], role[0] ? group[4:0] : ~group[4:0]};
    return {role[1], role[0], role[0] ? group : ~group};
  endfunction

  // Window pass: bit-reversed homes of z[n] and z[N-1-n] for group g
  function automatic logic [6:0] fold_home(input logic [5:0] group, input logic is_short,
                                           input logic mirror);
    logic [6:0] home;
    if (is_short)
      home = {group[5], bitrev6({1'b0, group[4:0]})};
    else
      home = bitrev7({1'b0, group});
    if (mirror)
      home = is_short ? {home[6], ~home[5:0]} : ~home;
    return home;
  endfunction

  // FFT slot u: stage u/64 + 1, butterfly u%64; returns address a (top) or b
  function automatic logic [6:0] fft_point(input logic [8:0] slot, input logic top);
    logic [2:0] shift;
    logic [6:0] mask;
    logic [6:0] butterfly;
    shift = slot[8:6];
    mask = (7'd1 << shift) - 7'd1;
    butterfly = {1'b0, slot[5:0]};
    return ((butterfly & ~mask) << 1) | (butterfly & mask) | (top ? 7'd0 : mask + 7'd1);
  endfunction

  // FFT twiddle index (j & (h-1)) * 128 / 2h for long, twice that index for short
  function automatic logic [5:0] fft_twiddle(input logic [8:0] slot);
    logic [2:0] shift;
    logic [5:0] mask;
    shift = slot[8:6];
    mask = 6'((7'd1 << shift) - 7'd1);
    return (slot[5:0] & mask) << (3'd6 - shift);
  endfunction

  // Table entry halves: entry 2j in the upper half of a twiddle word
  function automatic logic [31:0] twiddle_half(input logic [63:0] word, input logic odd);
    return odd ? word[31:0] : word[63:32];
  endfunction

  // (plus - minus) / 4, or (-plus - minus) / 4
  function automatic logic [23:0] fold_sum(input logic [23:0] plus, input logic [23:0] minus,
                                           input logic negate);
    logic signed [25:0] first;
    first = negate ? -26'(signed'(plus)) : 26'(signed'(plus));
    return 24'((first - 26'(signed'(minus))) >>> 2);
  endfunction

  // (left + right) / 2, or (left - right) / 2
  function automatic logic [23:0] half_sum(input logic [23:0] left, input logic [23:0] right,
                                           input logic subtract);
    logic signed [24:0] other;
    other = subtract ? -25'(signed'(right)) : 25'(signed'(right));
    return 24'((25'(signed'(left)) + other) >>> 1);
  endfunction

  // Band of spectrum word G (32 to 63); bands 42 to 48 span several words
  function automatic logic [5:0] band_of(input logic [5:0] group);
    if (group < 6'd44)
      return (group < 6'd42) ? group : 6'd42;
    if (group < 6'd49)
      return (group < 6'd46) ? 6'd43 : 6'd44;
    if (group < 6'd56)
      return (group < 6'd52) ? 6'd45 : 6'd46;
    return (group < 6'd60) ? 6'd47 : 6'd48;
  endfunction

  function automatic logic band_lowest(input logic [5:0] group);
    return group < 6'd43 || group inside {6'd44, 6'd46, 6'd49, 6'd52, 6'd56, 6'd60};
  endfunction

  function automatic logic band_highest(input logic [5:0] group);
    return group < 6'd42 || group inside {6'd43, 6'd45, 6'd48, 6'd51, 6'd55, 6'd59, 6'd63};
  endfunction

  // ------------------------------------------------------------------
  // Transient decision

  aenc_transient u_transient (
    .clk(clk),
    .rst_n(rst_n),
    .start(start && state_q == S_IDLE),
    .start_channel(start_channel),
    .start_old(start_old),
    .start_new(start_new),
    .block_mode(block_mode),
    .rd_en(tr_rd_en),
    .rd_slot(tr_rd_slot),
    .rd_channel(tr_rd_channel),
    .rd_pair(tr_rd_pair),
    .rd_valid(rd_valid),
    .rd_data(rd_data),
    .done(tr_done),
    .short_block(tr_short)
  );

  // ------------------------------------------------------------------
  // Pass sequence

  always_comb begin
    case (state_q)
      S_WINDOW: pass_end = step_q == WINDOW_END;
      S_PRE:    pass_end = step_q == TWIDDLE_END;
      S_POST:   pass_end = step_q == TWIDDLE_END;
      S_FFT:    pass_end = step_q == (short_q ? FFT_END_SHORT : FFT_END_LONG);
      S_SPEC:   pass_end = step_q == SPEC_END;
      default:  pass_end = 1'b0;
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state_q <= S_IDLE;
      step_q <= '0;
      channel_q <= '0;
      block_q <= '0;
      old_q <= '0;
      new_q <= '0;
      short_q <= 1'b0;
    end else begin
      step_q <= step_q + 11'd1;
      if (pass_end)
        step_q <= '0;
      case (state_q)
        S_IDLE: begin
          step_q <= '0;
          if (start) begin
            state_q <= S_DETECT;
            channel_q <= start_channel;
            block_q <= start_block;
            old_q <= start_old;
            new_q <= start_new;
          end
        end
        S_DETECT: begin
          step_q <= '0;
          if (tr_done) begin
            state_q <= S_WINDOW;
            short_q <= tr_short;
          end
        end
        S_WINDOW: if (pass_end) state_q <= S_PRE;
        S_PRE:    if (pass_end) state_q <= S_FFT;
        S_FFT:    if (pass_end) state_q <= S_HOLD;
        S_HOLD: begin
          step_q <= '0;
          if (!spec_full_q && energy_ready)
            state_q <= S_POST;
        end
        S_POST:   if (pass_end) state_q <= S_SPEC;
        S_SPEC:   if (pass_end) state_q <= S_IDLE;
      endcase
    end
  end

  assign idle = state_q == S_IDLE;

  // ------------------------------------------------------------------
  // Port schedule: requests of this step, registered at the ports

  always_comb begin
    logic [10:0] back2;
    logic [10:0] back7;
    logic [10:0] back12;
    logic [7:0]  pair_info;
    logic [6:0]  point;
    logic [8:0]  slot;
    logic [8:0]  fft_slots;
    logic [4:0]  group;
    logic [47:0] first_y;
    logic [47:0] second_y;

    win_rd = 1'b0;
    win_slot = old_q;
    win_pair = '0;
    eng_xs = 1'b0;
    eng_we = 1'b0;
    eng_addr = '0;
    eng_wdata = '0;
    tbl_rd = 1'b0;
    tbl_word = '0;
    tbl_parity = '0;

    back2 = step_q - 11'd2;
    back7 = step_q - 11'd7;
    back12 = step_q - 11'd12;
    pair_info = '0;
    point = '0;
    slot = '0;
    fft_slots = short_q ? 9'd384 : 9'd448;
    group = step_q[7:3];
    first_y = '0;
    second_y = '0;

    case (state_q)

      // Window and fold: a sample pair and its window word each step, two z values
      // written every four steps
      S_WINDOW: begin
        if (step_q < 11'd256) begin
          pair_info = window_pair(step_q[7:0], short_q);
          win_rd = 1'b1;
          win_slot = pair_info[7] ? new_q : old_q;
          win_pair = pair_info[6:0];
        end

        if (back2 < 11'd256) begin
          pair_info = window_pair(back2[7:0], short_q);
          tbl_rd = 1'b1;
          tbl_word = {3'd0, pair_info[6:1] ^ {6{pair_info[7]}}};
          tbl_parity = {pair_info[7], pair_info[0]};
        end

        eng_addr = {1'b0, fold_home(back12[7:2], short_q, back12[0])};
        eng_wdata = back12[0] ? {zm_im_q, zm_re_q} : {zn_im_q, zn_re_q};
        if (back12 < 11'd256 && !back12[1]) begin
          eng_xs = 1'b1;
          eng_we = 1'b1;
        end
      end

      // Pre- and post-twiddle: a point read every two steps and written back in place
      S_PRE, S_POST: begin
        point = step_q[0] ? back7[7:1] : step_q[7:1];
        if (state_q == S_POST) begin
          eng_addr = {1'b0, point};
          tbl_word = (short_q ? SHORT_POST : LONG_POST) + 9'(short_q ? point[5:1] : point[6:1]);
        end else begin
          eng_addr = {1'b0, short_q ? {point[6], bitrev6(point[5:0])} : bitrev7(point)};
          tbl_word = (short_q ? SHORT_PRE : LONG_PRE) + 9'(short_q ? point[5:1] : point[6:1]);
        end
        eng_wdata = {mac_result[23:0], real_q};

        if (step_q < 11'd256 && !step_q[0]) begin
          eng_xs = 1'b1;
          tbl_rd = 1'b1;
        end
        if (back7 < 11'd256 && !back7[0]) begin
          eng_xs = 1'b1;
          eng_we = 1'b1;
        end
      end

      // FFT: a butterfly every four steps; reads b and a, writes a' three steps later
      // and b' six steps later
      S_FFT: begin
        case (step_q[1:0])
          2'd0, 2'd1: slot = step_q[10:2];
          2'd3:       slot = step_q[10:2] - 9'd1;
          default:    slot = step_q[10:2] - 9'd2;
        endcase
        eng_addr = {1'b0, fft_point(slot, step_q[0])};
        eng_wdata = step_q[0] ? top_new : bottom_q;
        if (slot < fft_slots) begin
          eng_xs = 1'b1;
          eng_we = step_q[1];
        end

        tbl_word = FFT_TABLE + 9'(fft_twiddle(step_q[10:2]) >> 1);
        tbl_rd = step_q[1:0] == 2'd0 && step_q[10:2] < fft_slots;
      end

      // Spectrum words: four points in, then four 48-bit words out a group; the first
      // word of a pair takes its second point straight from the capture register
      S_SPEC: begin
        if (!step_q[2]) begin
          case (step_q[1:0])
            2'd0:    eng_addr = short_q ? {3'b000, group} : {2'b00, group, 1'b0};
            2'd1:    eng_addr = short_q ? {3'b010, group} : {2'b01, ~group, 1'b1};
            2'd2:    eng_addr = short_q ? {3'b001, ~group} : {2'b00, group, 1'b1};
            default: eng_addr = short_q ? {3'b011, ~group} : {2'b01, ~group, 1'b0};
          endcase
        end else begin
          case (step_q[1:0])
            2'd0:    eng_addr = {2'b10, group, 1'b0};
            2'd1:    eng_addr = {2'b11, ~group, 1'b1};
            2'd2:    eng_addr = short_q ? {2'b11, ~group, 1'b0} : {2'b10, group, 1'b1};
            default: eng_addr = short_q ? {2'b10, group, 1'b1} : {2'b11, ~group, 1'b0};
          endcase
        end

        first_y = step_q[1] ? y_q[2] : y_q[0];
        second_y = step_q[0] ? (step_q[1] ? y_q[3] : y_q[1]) : xs_cap_q;
        if (!step_q[0]) begin
          if (short_q)
            eng_wdata = {second_y[23:0], first_y[23:0]};
          else
            eng_wdata = {-second_y[47:24], first_y[23:0]};
        end else begin
          if (short_q)
            eng_wdata = {-second_y[47:24], -first_y[47:24]};
          else
            eng_wdata = {-first_y[47:24], second_y[23:0]};
        end

        if (step_q < 11'd256) begin
          eng_xs = 1'b1;
          eng_we = step_q[2];
        end
      end

      default: ;
    endcase
  end

  // ------------------------------------------------------------------
  // Control schedule, decoded one step ahead so that only registered selects reach
  // the multiplier operands, the held values and the band sums

  always_comb begin
    logic [10:0] back2;
    logic [10:0] back3;
    logic [10:0] back6;
    logic [10:0] back7;
    logic [10:0] back13;
    logic [10:0] back14;

    op_d = OP_PAIR;
    hold_d = 1'b0;
    source_d = SRC_STORE;
    odd_entry_d = 1'b0;
    swap_d = 1'b0;
    which_d = '0;
    imag_d = 1'b0;
    keep_pair_d = 1'b0;
    keep_zn_im_d = 1'b0;
    keep_zn_re_d = 1'b0;
    keep_real_d = 1'b0;
    keep_top_d = 1'b0;
    keep_bottom_d = 1'b0;
    keep_y_d = '0;
    add_low_d = 1'b0;
    add_high_d = 1'b0;
    first_low_d = 1'b0;
    first_high_d = 1'b0;
    emit_low_d = 1'b0;
    emit_high_d = 1'b0;
    band_low_d = '0;
    band_high_d = '0;

    back2 = step_q - 11'd2;
    back3 = step_q - 11'd3;
    back6 = step_q - 11'd6;
    back7 = step_q - 11'd7;
    back13 = step_q - 11'd13;
    back14 = step_q - 11'd14;

    case (state_q)

      // sample pair k and its coefficients in step k + 5, the word's half and order
      // following the table read two steps behind; windowed pairs a, b, c, d of group g
      // come back in steps 4g + 8 to 4g + 11
      S_WINDOW: begin
        source_d = SRC_WINDOW;
        odd_entry_d = parity_q[1][0] != parity_q[1][1];
        swap_d = parity_q[1][1];
        if (back7 < 11'd256) begin
          keep_pair_d = !back7[0];
          keep_zn_im_d = back7[1:0] == 2'd1;
          keep_zn_re_d = back7[1:0] == 2'd3;
        end
      end

      // point i: real part loaded in step 2i + 3, imaginary part in 2i + 4
      S_PRE, S_POST: begin
        odd_entry_d = back2[1];
        if (back2 < 11'd256 && !back2[0])
          op_d = OP_DIFF;
        if (back3 < 11'd256 && !back3[0]) begin
          op_d = OP_SUM;
          hold_d = 1'b1;
        end
        keep_real_d = back3 >= 11'd2 && back3 < 11'd258 && !back3[0];
      end

      // butterfly u: b * w loaded in steps 4u + 3 and 4u + 4; held values are only
      // used by a valid slot, so they load every four steps
      S_FFT: begin
        odd_entry_d = (fft_twiddle(step_q[10:2]) & 6'd1) != 6'd0;
        if (step_q[1:0] == 2'd2 && step_q[10:2] < (short_q ? 9'd384 : 9'd448))
          op_d = OP_DIFF;
        if (step_q[1:0] == 2'd3) begin
          op_d = OP_SUM;
          hold_d = 1'b1;
        end
        keep_real_d = step_q[1:0] == 2'd1;
        keep_top_d = step_q[1:0] == 2'd3;
        keep_bottom_d = step_q[1:0] == 2'd2;
      end

      // group j: points in steps 8j + 3 to 8j + 6, squares loaded in 8j + 4 to 8j + 11,
      // low word's part first; sums complete in 8j + 14 (low) and 8j + 15 (high)
      S_SPEC: begin
        source_d = SRC_SQUARE;
        which_d = back3[2:1];
        imag_d = back3[0] ^ (short_q ? back3[2] : back3[1]);
        if (back3 < 11'd256)
          op_d = OP_SQUARE;
        if (back2 < 11'd256 && !back2[2])
          keep_y_d[back2[1:0]] = 1'b1;

        // the high word of group j is 63 - j, so its bands run downwards
        if (back6 < 11'd256) begin
          add_low_d = !back6[0];
          add_high_d = back6[0];
          first_low_d = back6[2:0] == 3'd0;
          first_high_d = back6[2:0] == 3'd1 && band_highest({1'b1, ~back6[7:3]});
        end

        band_low_d = {1'b0, back13[7:3]};
        emit_low_d = back13 < 11'd256 && back13[2:0] == 3'd0;
        band_high_d = band_of({1'b1, ~back14[7:3]});
        emit_high_d = back14 < 11'd256 && back14[2:0] == 3'd0 && band_lowest({1'b1, ~back14[7:3]});
      end

      default: ;
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      parity_q[0] <= '0;
      parity_q[1] <= '0;
      op_q <= OP_PAIR;
      hold_q <= 1'b0;
      source_q <= SRC_STORE;
      odd_entry_q <= 1'b0;
      swap_q <= 1'b0;
      which_q <= '0;
      imag_q <= 1'b0;
      keep_pair_q <= 1'b0;
      keep_zn_im_q <= 1'b0;
      keep_zn_re_q <= 1'b0;
      keep_real_q <= 1'b0;
      keep_top_q <= 1'b0;
      keep_bottom_q <= 1'b0;
      keep_y_q <= '0;
      add_low_q <= 1'b0;
      add_high_q <= 1'b0;
      first_low_q <= 1'b0;
      first_high_q <= 1'b0;
      emit_low_q <= 1'b0;
      emit_high_q <= 1'b0;
      band_low_q <= '0;
      band_high_q <= '0;
    end else begin
      parity_q[0] <= tbl_parity;
      parity_q[1] <= parity_q[0];
      op_q <= op_d;
      hold_q <= hold_d;
      source_q <= source_d;
      odd_entry_q <= odd_entry_d;
      swap_q <= swap_d;
      which_q <= which_d;
      imag_q <= imag_d;
      keep_pair_q <= keep_pair_d;
      keep_zn_im_q <= keep_zn_im_d;
      keep_zn_re_q <= keep_zn_re_d;
      keep_real_q <= keep_real_d;
      keep_top_q <= keep_top_d;
      keep_bottom_q <= keep_bottom_d;
      keep_y_q <= keep_y_d;
      add_low_q <= add_low_d;
      add_high_q <= add_high_d;
      first_low_q <= first_low_d;
      first_high_q <= first_high_d;
      emit_low_q <= emit_low_d;
      emit_high_q <= emit_high_d;
      band_low_q <= band_low_d;
      band_high_q <= band_high_d;
    end
  end

  // ------------------------------------------------------------------
  // Multiplier pair

  assign entry = twiddle_half(tbl_cap_q, odd_entry_q);
  assign square_in = imag_q ? y_q[which_q][47:24] : y_q[which_q][23:0];

  always_comb begin
    case (source_q)
      SRC_WINDOW: begin
        mac_a0 = rd_data[23:0];
        mac_a1 = rd_data[47:24];
        mac_b0 = swap_q ? entry[15:0] : entry[31:16];
        mac_b1 = swap_q ? entry[31:16] : entry[15:0];
      end
      SRC_SQUARE: begin
        mac_a0 = square_in;
        mac_a1 = square_in;
        mac_b0 = {{4{square_in[23]}}, square_in[23:12]};
        mac_b1 = {4'd0, square_in[11:0]};
      end
      default: begin
        mac_a0 = xs_cap_q[23:0];
        mac_a1 = xs_cap_q[47:24];
        mac_b0 = entry[31:16];
        mac_b1 = entry[15:0];
      end
    endcase
  end

  aenc_cmul u_cmul (
    .clk(clk),
    .rst_n(rst_n),
    .op(op_q),
    .hold(hold_q),
    .a0(mac_a0),
    .a1(mac_a1),
    .b0(mac_b0),
    .b1(mac_b1),
    .result(mac_result)
  );

  // Butterfly: t = b * w is {mac_result, real_q}, a' = (a + t) / 2, b' = (a - t) / 2
  assign product = {mac_result[23:0], real_q};
  assign top_new = {half_sum(top_q[47:24], product[47:24], 1'b0),
                    half_sum(top_q[23:0], product[23:0], 1'b0)};
  assign bottom_new = {half_sum(top_q[47:24], product[47:24], 1'b1),
                       half_sum(top_q[23:0], product[23:0], 1'b1)};

  // ------------------------------------------------------------------
  // Held values

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pair_q <= '0;
      zn_re_q <= '0;
      zn_im_q <= '0;
      zm_re_q <= '0;
      zm_im_q <= '0;
      real_q <= '0;
      top_q <= '0;
      bottom_q <= '0;
      for (int i = 0; i < 4; i++)
        y_q[i] <= '0;
    end else begin
      if (keep_pair_q)
        pair_q <= mac_result;

      // z[n].im = (a.odd - b.even) / 4, z[N-1-n].re = (a.even - b.odd) / 4
      if (keep_zn_im_q) begin
        zn_im_q <= fold_sum(pair_q[47:24], mac_result[23:0], 1'b0);
        zm_re_q <= fold_sum(pair_q[23:0], mac_result[47:24], 1'b0);
      end

      // z[n].re = (-c.odd - d.even) / 4, z[N-1-n].im = (-c.even - d.odd) / 4
      if (keep_zn_re_q) begin
        zn_re_q <= fold_sum(pair_q[47:24], mac_result[23:0], 1'b1);
        zm_im_q <= fold_sum(pair_q[23:0], mac_result[47:24], 1'b1);
      end

      if (keep_real_q)
        real_q <= mac_result[23:0];
      if (keep_top_q)
        top_q <= xs_cap_q;
      if (keep_bottom_q)
        bottom_q <= bottom_new;
      for (int i = 0; i < 4; i++) begin
        if (keep_y_q[i])
          y_q[i] <= xs_cap_q;
      end
    end
  end

  // ------------------------------------------------------------------
  // Band energies

  aenc_xform_energy u_energy (
    .clk(clk),
    .rst_n(rst_n),
    .square(mac_result[46:0]),
    .add_low(add_low_q),
    .add_high(add_high_q),
    .first_low(first_low_q),
    .first_high(first_high_q),
    .emit_low(emit_low_q),
    .emit_high(emit_high_q),
    .band_low(band_low_q),
    .band_high(band_high_q),
    .energy_we(energy_we),
    .energy_band(energy_band),
    .energy_value(energy_value)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      commit_q <= 1'b0;
      tag_q <= '0;
    end else begin
      commit_q <= state_q == S_SPEC && pass_end;
      if (state_q == S_SPEC && pass_end)
        tag_q <= {short_q, channel_q, block_q};
    end
  end

  assign energy_commit = commit_q;
  assign energy_tag = tag_q;

  // ------------------------------------------------------------------
  // Spectrum hand-over: reads of the second half take the steps in which the schedule
  // never uses the store, so the choice needs no part of the schedule decode

  assign out_free = state_q == S_IDLE || state_q == S_DETECT || state_q == S_HOLD
                 || (state_q == S_WINDOW && (step_q < 11'd12 || step_q[1]));
  assign out_want = spec_full_q && (out_high_q || credits_q != 4'd0);
  assign out_grant = out_want && out_free;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      spec_full_q <= 1'b0;
      out_word_q <= '0;
      out_high_q <= 1'b0;
      credits_q <= '0;
      out_low_pipe_q <= '0;
      out_high_pipe_q <= '0;
      spec_low_q <= '0;
      spec_data_q <= '0;
      spec_valid_q <= 1'b0;
    end else begin
      credits_q <= credits_q + {3'd0, spec_credit} - {3'd0, out_grant && !out_high_q};

      if (state_q == S_SPEC && pass_end) begin
        spec_full_q <= 1'b1;
        out_word_q <= '0;
        out_high_q <= 1'b0;
      end else if (out_grant) begin
        out_high_q <= !out_high_q;
        if (out_high_q) begin
          out_word_q <= out_word_q + 6'd1;
          if (out_word_q == 6'd63)
            spec_full_q <= 1'b0;
        end
      end

      // read data is in the capture register three steps after the grant
      out_low_pipe_q <= {out_low_pipe_q[1:0], out_grant && !out_high_q};
      out_high_pipe_q <= {out_high_pipe_q[1:0], out_grant && out_high_q};
      if (out_low_pipe_q[2])
        spec_low_q <= xs_cap_q;
      spec_valid_q <= out_high_pipe_q[2];
      if (out_high_pipe_q[2])
        spec_data_q <= {xs_cap_q, spec_low_q};
    end
  end

  assign spec_valid = spec_valid_q;
  assign spec_data = spec_data_q;

  // ------------------------------------------------------------------
  // Memory ports

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rd_en_q <= 1'b0;
      rd_slot_q <= '0;
      rd_pair_q <= '0;
      xs_en_q <= 1'b0;
      xs_we_q <= 1'b0;
      xs_addr_q <= '0;
      xs_wdata_q <= '0;
      tbl_en_q <= 1'b0;
      tbl_addr_q <= '0;
      xs_cap_q <= '0;
      tbl_cap_q <= '0;
    end else begin
      rd_en_q <= win_rd;
      rd_slot_q <= win_slot;
      rd_pair_q <= win_pair;

      // address and data load every step; only the enables follow the schedule
      xs_en_q <= eng_xs || out_grant;
      xs_we_q <= eng_we;
      xs_addr_q <= out_grant ? {1'b1, out_word_q, out_high_q} : eng_addr;
      xs_wdata_q <= eng_wdata;

      tbl_en_q <= tbl_rd;
      tbl_addr_q <= tbl_word;

      xs_cap_q <= xs_rdata;
      tbl_cap_q <= tbl_rdata;
    end
  end

  // the detector owns the window port until its decision
  assign rd_en = (state_q == S_DETECT) ? tr_rd_en : rd_en_q;
  assign rd_slot = (state_q == S_DETECT) ? tr_rd_slot : rd_slot_q;
  assign rd_channel = (state_q == S_DETECT) ? tr_rd_channel : channel_q;
  assign rd_pair = (state_q == S_DETECT) ? tr_rd_pair : rd_pair_q;

  assign xs_en = xs_en_q;
  assign xs_we = xs_we_q;
  assign xs_addr = xs_addr_q;
  assign xs_wdata = xs_wdata_q;
  assign xs_wmask = '1;
  assign tbl_en = tbl_en_q;
  assign tbl_addr = tbl_addr_q;

endmodule
