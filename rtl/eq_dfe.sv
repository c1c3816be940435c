// Decision-feedback half of the live equalizer, stages 5 to 8. Taps 4 to 8 are
// in transposed form and join the FFE sum in stage 5, stage 6 adds the tap-3
// and tap-2 terms to 17 first-tap candidates, and stage 7 slices every
// candidate and keeps the one that decision m-1 picks. Taps 1 to 3 read decided terms
// from tables that their multipliers rebuild after every swap or mode change,
// taps 4 to 8 multiply the decided level a cycle later, and the same
// multipliers form the S2 pilot terms ahead of the loop.
module eq_dfe #(
  parameter int FFE_TAPS = 12
) (
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       scan_en,

  input  logic [FFE_TAPS/4*22-1:0]   group_sum,

  input  logic                       new_locked,
  // A locked symbol always carries a decision, and rx_valid low only zeroes
  // its samples, so new_valid is not used.
  input  logic                       new_valid,
  input  logic [2:0]                 new_seg,
  input  logic                       new_block_start,
  input  logic [6:0]                 new_s1_index,
  input  logic [10:0]                new_s2_index,
  input  logic                       new_s2_last,
  input  logic                       new_lock_start,

  input  logic                       mode_load,
  input  logic [2:0]                 mode_next,
  input  logic                       blk_precode,
  input  logic                       untrained,

  input  logic                       coef_we,
  input  logic [4:0]                 coef_index,
  input  logic [11:0]                coef_value,
  input  logic                       swap,

  input  logic [4:0]                 coef_rd_index,
  input  logic                       coef_rd_forward,
  output logic [11:0]                coef_rd_value,

  output logic                       dec_valid,
  output logic [7:0]                 dec_soft,
  output logic [3:0]                 dec_level,
  output logic [5:0]                 dec_flags,

  output logic                       meas_valid,
  output logic [21:0]                meas_y,
  output logic [8:0]                 meas_a,
  output logic                       meas_clear,
  output logic                       meas_last
);

  localparam int GROUPS = FFE_TAPS / 4;

  localparam logic [2:0] SEG_GUARD   = 3'd0;
  localparam logic [2:0] SEG_S1      = 3'd1;
  localparam logic [2:0] SEG_S2      = 3'd2;
  localparam logic [2:0] SEG_HEADER  = 3'd3;
  localparam logic [2:0] SEG_PAYLOAD = 3'd4;

  // feedback classes
  localparam logic [1:0] FB_ZERO  = 2'd0;
  localparam logic [1:0] FB_KNOWN = 2'd1;
  localparam logic [1:0] FB_HDR   = 2'd2;
  localparam logic [1:0] FB_PAY   = 2'd3;

  // pilot generator, S1 bit i is bit i of S1_BITS
  localparam logic [24:0]  PILOT_SEED = 25'h0AC2B4B;
  localparam logic [127:0] S1_BITS    = 128'h188787604a9180216449367d96511d67;

  // ---------------------------------------------------------------------------
  // Tags are taken as a symbol enters the cursor and move with it. Mode,
  // precoding and untrained are taken during the cursor cycle, so the pair
  // that enters the cursor at a swap edge already gets the new values.
  // ---------------------------------------------------------------------------

  logic        cur_locked;
  logic [2:0]  cur_seg;
  logic        cur_block_start;
  logic [6:0]  cur_s1_index;
  logic [10:0] cur_s2_index;
  logic        cur_s2_last;
  logic        cur_lock_start;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cur_locked      <= 1'b0;
      cur_seg         <= SEG_GUARD;
      cur_block_start <= 1'b0;
      cur_s1_index    <= '0;
      cur_s2_index    <= '0;
      cur_s2_last     <= 1'b0;
      cur_lock_start  <= 1'b0;
    end else begin
      cur_locked      <= new_locked;
      cur_seg         <= new_seg;
      cur_block_start <= new_block_start;
      cur_s1_index    <= new_s1_index;
      cur_s2_index    <= new_s2_index;
      cur_s2_last     <= new_s2_last;
      cur_lock_start  <= new_lock_start;
    end
  end

  typedef struct packed {
    logic       locked;
    logic [2:0] seg;
    logic       block_start;
    logic       precoded;
    logic       untrained;
    logic [1:0] fb_class;
    logic       s1_bit;
    logic [7:0] pilot;          // S2 byte
    logic       zero_level;
    logic       fold;
    logic [1:0] level_shift;    // 4 - log2(levels)
    logic       meas;
    logic       meas_clear;
    logic       meas_last;
  } tag_t;

  tag_t cur_tag;
  tag_t tag3;
  tag_t tag4;
  tag_t tag5;
  tag_t tag6;
  tag_t tag7;

  logic cur_is_s1;
  logic cur_is_s2;
  logic cur_is_header;
  logic cur_is_payload;

  // Payload level shift of the block's mode
  // This register changes with the control unit's blk_mode, so that the DFE
  // needs no wire from that register across the band. It holds 3 - mode[2:1]
  // and resets to 3, so synthesis cannot merge it with blk_mode's flops.
  logic [1:0] payload_shift;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      payload_shift <= 2'd3;
    end else if (mode_load) begin
      payload_shift <= 2'd3 - mode_next[2:1];
    end
  end

  // S2 pilot, one byte a symbol, restarted from the seed at S2 symbol 0
  logic [24:0] pilot_state;
  logic [24:0] pilot_base;
  logic [7:0]  pilot_byte;

  always_comb begin
    pilot_base = (cur_s2_index == '0) ? PILOT_SEED : pilot_state;
    for (int t = 0; t < 8; t++) begin
      pilot_byte[7-t] = pilot_base[24-t] ^ pilot_base[21-t];
    end
  end

  logic pilot_clk;

  eq_clock_gate u_pilot_gate (
    .clk         (clk),
    .enable      (cur_locked && cur_is_s2),
    .test_enable (scan_en),
    .gclk        (pilot_clk)
  );

  always_ff @(posedge pilot_clk or negedge rst_n) begin
    if (!rst_n) begin
      pilot_state <= PILOT_SEED;
    end else begin
      pilot_state <= {pilot_base[16:0], pilot_byte};
    end
  end

  always_comb begin
    cur_is_s1      = cur_seg == SEG_S1;
    cur_is_s2      = cur_seg == SEG_S2;
    cur_is_header  = cur_seg == SEG_HEADER;
    cur_is_payload = cur_seg == SEG_PAYLOAD;

    cur_tag.locked      = cur_locked;
    cur_tag.seg         = cur_seg;
    cur_tag.block_start = cur_block_start;
    cur_tag.precoded    = cur_is_payload && blk_precode;
    cur_tag.untrained   = untrained;
    cur_tag.s1_bit      = S1_BITS[cur_s1_index];
    cur_tag.pilot       = pilot_byte;
    cur_tag.zero_level  = !(cur_is_s1 || cur_is_header || cur_is_payload);
    cur_tag.fold        = cur_is_payload && blk_precode;
    cur_tag.level_shift = cur_is_payload ? payload_shift : 2'd3;
    cur_tag.meas        = cur_locked && cur_is_s2;
    cur_tag.meas_clear  = cur_locked && (cur_block_start || cur_lock_start);
    cur_tag.meas_last   = cur_locked && cur_is_s2 && cur_s2_last;

    if (!cur_locked) begin
      cur_tag.fb_class = FB_ZERO;
    end else if (cur_is_s2) begin
      cur_tag.fb_class = FB_KNOWN;
    end else if (cur_is_s1 || cur_is_header) begin
      cur_tag.fb_class = FB_HDR;
    end else if (cur_is_payload && !blk_precode) begin
      cur_tag.fb_class = FB_PAY;
    end else begin
      cur_tag.fb_class = FB_ZERO;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tag3 <= '0;
      tag4 <= '0;
      tag5 <= '0;
      tag6 <= '0;
      tag7 <= '0;
    end else begin
      tag3 <= cur_tag;
      tag4 <= tag3;
      tag5 <= tag4;
      tag6 <= tag5;
      tag7 <= tag6;
    end
  end

  // ---------------------------------------------------------------------------
  // DFE coefficients
  // ---------------------------------------------------------------------------

  logic [11:0] b_shadow [1:8];
  logic [11:0] b_live   [1:8];
  logic        swap_q;
  logic [8:1]  b_shadow_clk;
  logic        b_live_clk;

  for (genvar i = 1; i <= 8; i++) begin : g_shadow
    logic [11:0] value;

    eq_clock_gate u_shadow_gate (
      .clk         (clk),
      .enable      (coef_we && coef_index == 5'(FFE_TAPS + i - 1)),
      .test_enable (scan_en),
      .gclk        (b_shadow_clk[i])
    );

    always_ff @(posedge b_shadow_clk[i] or negedge rst_n) begin
      if (!rst_n) begin
        value <= '0;
      end else begin
        value <= coef_value;
      end
    end

    assign b_shadow[i] = value;
  end

  eq_clock_gate u_live_gate (
    .clk         (clk),
    .enable      (swap),
    .test_enable (scan_en),
    .gclk        (b_live_clk)
  );

  always_ff @(posedge b_live_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 1; i <= 8; i++) begin
        b_live[i] <= '0;
      end
    end else begin
      for (int i = 1; i <= 8; i++) begin
        b_live[i] <= b_shadow[i];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      swap_q <= 1'b0;
    end else begin
      swap_q <= swap;
    end
  end

  // A reload read in a swap cycle takes the shadow, which is the value the
  // live tap holds from that edge on, so the shadow and the trainer get it too.
  logic [11:0] b_read [1:8];

  always_comb begin
    coef_rd_value = '0;
    for (int i = 1; i <= 8; i++) begin
      b_read[i] = coef_rd_forward ? b_shadow[i] : b_live[i];
      if (coef_rd_index == 5'(FFE_TAPS + i - 1)) begin
        coef_rd_value = b_read[i];
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Table builder. After a swap or a mode change the builder walks the levels
  // in code order (header -255, header +255, payload 0 to M-1) through the
  // multipliers of taps 1 to 3, in slots that carry no S2 symbol. Tap 1 keeps
  // every level. Taps 2 and 3 keep the positive levels only, and a negative
  // level is read back as the complement with an inexact-floor correction.
  // ---------------------------------------------------------------------------

  logic       building;
  logic [4:0] build_step;
  logic [1:0] build_mode;
  logic       build_start;
  logic       build_slot;
  logic [4:0] build_levels;
  logic [3:0] build_j;

  logic signed [5:0] build_odd;
  logic signed [9:0] build_level;
  logic              build_pos_write;
  logic [3:0]        build_pos_addr;

  always_comb begin
    build_start  = swap_q || (2'd3 - payload_shift != build_mode);
    build_slot   = building && !build_start && tag4.fb_class != FB_KNOWN;
    build_levels = 5'd2 << build_mode;

    build_j     = 4'(build_step - 5'd2);
    build_odd   = 6'(build_j) * 6'sd2 + 6'sd1 - 6'(build_levels);
    build_level = 10'(build_odd) <<< (3'd7 - 3'(build_mode));
    if (build_step == 5'd0) begin
      build_level = -10'sd255;
    end else if (build_step == 5'd1) begin
      build_level = 10'sd255;
    end

    build_pos_write = (build_step == 5'd1) || (build_step >= 5'd2 && {1'b0, build_j} >= (build_levels >> 1));
    build_pos_addr  = (build_step == 5'd1) ? 4'd8 : 4'(build_j - 4'(build_levels >> 1));
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      building   <= 1'b1;
      build_step <= '0;
      build_mode <= '0;
    end else if (build_start) begin
      building   <= 1'b1;
      build_step <= '0;
      build_mode <= 2'd3 - payload_shift;
    end else if (build_slot) begin
      build_step <= build_step + 5'd1;
      if (build_step == build_levels + 5'd1) begin
        building <= 1'b0;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Pilot multipliers of taps 1 to 3. A slot carries the negated S2 value of
  // its symbol or one builder level, and the products are ready at the edge
  // that starts the symbol's stage-7 cycle.
  // ---------------------------------------------------------------------------

  typedef struct packed {
    logic       build;
    logic [4:0] entry;          // tap-1 table entry
    logic       pos_write;      // taps 2 and 3
    logic [3:0] pos_addr;
    logic [8:0] x1;             // tap-1 multiplier input
    logic [8:0] x;              // taps 2 and 3 multiplier input
  } feed_t;

  feed_t      feed_next;
  feed_t      feed3;
  logic [8:0] pilot4;
  logic [8:0] pilot_neg;

  always_comb begin
    pilot_neg = {tag4.pilot[7], ~tag4.pilot[6:0], 1'b1};

    feed_next           = '0;
    feed_next.build     = build_slot;
    feed_next.entry     = build_step;
    feed_next.pos_write = build_pos_write;
    feed_next.pos_addr  = build_pos_addr;
    if (build_slot) begin
      feed_next.x1 = 9'(-build_level);
      feed_next.x  = 9'(build_level);
    end else begin
      feed_next.x1 = pilot_neg;
      feed_next.x  = pilot_neg;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      feed3  <= '0;
      pilot4 <= '0;
    end else begin
      feed3  <= feed_next;
      pilot4 <= feed3.x;
    end
  end

  // products (b x x) >>> 6 and the inexact-floor bit
  logic [20:0] product [1:8];
  logic [8:0]  fb_value;

  eq_lms_product #(.WIDTH(9)) u_product1 (.coef(b_live[1]), .operand(feed3.x1), .product(product[1]));
  eq_lms_product #(.WIDTH(9)) u_product2 (.coef(b_live[2]), .operand(feed3.x), .product(product[2]));
  eq_lms_product #(.WIDTH(9)) u_product3 (.coef(b_live[3]), .operand(feed3.x), .product(product[3]));

  for (genvar i = 4; i <= 8; i++) begin : g_product
    eq_lms_product #(.WIDTH(9)) u_product (.coef(b_live[i]), .operand(fb_value), .product(product[i]));
  end

  // known terms of taps 1 to 3, decided and known terms of taps 4 to 8
  logic [13:0] prod_val [1:8];
  logic        prod_cin [1:8];

  always_ff @(posedge clk) begin
    for (int i = 1; i <= 8; i++) begin
      prod_val[i] <= product[i][19:6];
      prod_cin[i] <= |product[i][5:0];
    end
  end

  // term tables
  // They are written from the product registers a cycle after the multiply,
  // because a product bit fans out to every entry of its table.
  logic [13:0] tap1_val [18];
  logic        tap1_cin [18];
  logic [13:0] pos_val  [2:3][9];
  logic        pos_cin  [2:3][9];
  logic        write_build;
  logic [4:0]  write_entry;
  logic        write_pos;
  logic [3:0]  write_pos_addr;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_build    <= 1'b0;
      write_entry    <= '0;
      write_pos      <= 1'b0;
      write_pos_addr <= '0;
    end else begin
      write_build    <= feed3.build;
      write_entry    <= feed3.entry;
      write_pos      <= feed3.pos_write;
      write_pos_addr <= feed3.pos_addr;
    end
  end

  always_ff @(posedge clk) begin
    for (int e = 0; e < 18; e++) begin
      if (write_build && write_entry == 5'(e)) begin
        tap1_val[e] <= prod_val[1];
        tap1_cin[e] <= prod_cin[1];
      end
    end
    for (int i = 2; i <= 3; i++) begin
      for (int e = 0; e < 9; e++) begin
        if (write_build && write_pos && write_pos_addr == 4'(e)) begin
          pos_val[i][e] <= prod_val[i];
          pos_cin[i][e] <= prod_cin[i];
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Decision register (stage 7). Besides the decision it holds the feedback
  // of the symbol for every tap, each kept as -T(b, a) = val + cin: the tap-2
  // and tap-3 terms already read from their tables, the candidate select for
  // the next symbol and the negated level for the multipliers of taps 4 to 8.
  // ---------------------------------------------------------------------------

  logic [3:0]  dec_j;
  logic [7:0]  dec_s;
  logic [16:0] fb_sel;
  logic [13:0] term_val [2:3];
  logic        term_cin [2:3];

  // transposed chain of taps 5 to 8, one cycle behind the decisions
  logic [16:0] chain [5:8];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int k = 5; k <= 8; k++) begin
        chain[k] <= '0;
      end
    end else begin
      chain[8] <= 17'($signed(prod_val[8])) + 17'(prod_cin[8]);
      for (int k = 5; k < 8; k++) begin
        chain[k] <= chain[k+1] + 17'($signed(prod_val[k])) + 17'(prod_cin[k]);
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Stage 5: F = (sum of group sums) >>> 3, less taps 4 to 8
  // The tap-3 term joins in stage 6, so that every input of this sum comes
  // from the FFE's side of the band and the band is crossed in stage 6, which
  // has time to spare. In close-2 the tap-3 term drew its register between the
  // first-tap loop and this sum, which both missed setup at ss_100C_1v60 after
  // routing (-0.34 and -0.25 ns). The low three bits of the tap-3 term are zero
  // here, so adding it after the shift gives the same value.
  // ---------------------------------------------------------------------------

  logic [24:0] stage5_sum;
  logic [21:0] stage5_q;

  always_comb begin
    stage5_sum = {{8{prod_val[4][13]}}, prod_val[4], 3'b000}
               + {21'd0, prod_cin[4], 3'b000}
               + {{5{chain[5][16]}}, chain[5], 3'b000};
    for (int g = 0; g < GROUPS; g++) begin
      stage5_sum = stage5_sum + 25'($signed(group_sum[22*g +: 22]));
    end
  end

  always_ff @(posedge clk) begin
    stage5_q <= stage5_sum[24:3];
  end

  // the tap-3 term of symbol m, a cycle after it was read for stage 5
  logic [13:0] term3_q;
  logic        term3_cin_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      term3_q     <= '0;
      term3_cin_q <= 1'b0;
    end else begin
      term3_q     <= term_val[3];
      term3_cin_q <= term_cin[3];
    end
  end

  // ---------------------------------------------------------------------------
  // Stage 6: tap-2 term and 17 first-tap candidates. Taps 1 and 2 move Y by at
  // most 16320, so a stage-5 value beyond +/-32768 saturates every candidate
  // with the sign of that value, and otherwise the low 17 bits of a candidate
  // are exact. Each candidate keeps bits 16 to 5 for the slicer, with the carry
  // into bit 11 still apart, and the full Y of candidate 16 goes to the error
  // measurement.
  // ---------------------------------------------------------------------------

  logic [13:0] cand_val [17];
  logic        cand_cin [17];

  always_comb begin
    for (int j = 0; j < 16; j++) begin
      if (tag6.fb_class == FB_HDR && j < 2) begin
        cand_val[j] = tap1_val[j];
        cand_cin[j] = tap1_cin[j];
      end else begin
        cand_val[j] = tap1_val[j+2];
        cand_cin[j] = tap1_cin[j+2];
      end
    end
    if (tag6.fb_class == FB_KNOWN) begin
      cand_val[16] = prod_val[1];
      cand_cin[16] = prod_cin[1];
    end else begin
      cand_val[16] = '0;
      cand_cin[16] = 1'b0;
    end
  end

  // A carry-save layer shared by all candidates (stage 5, tap 3, tap 2), one
  // more per candidate, then per candidate a low and a high carry-propagate
  // add side by side. The carry out of the low half is added to the high half
  // after the select in stage 7, and after the register for the error
  // measurement, so meas_y comes from an incrementer rather than a flop.
  logic [21:0] term3_ext;
  logic [21:0] tap2_ext;
  logic [21:0] stage5_full;
  logic        stage5_out;
  logic [21:0] shared_sum;
  logic [21:0] shared_carry;
  logic [21:0] cand_ext   [17];
  logic [21:0] save_sum   [17];
  logic [21:0] save_carry [17];
  logic [12:0] cand_low   [17];
  logic [10:0] cand_high  [17];

  always_comb begin
    term3_ext    = 22'($signed(term3_q));
    tap2_ext     = 22'($signed(term_val[2]));
    // the stage-5 value with tap 3, as stage 5 formed it before (saturation)
    stage5_full  = stage5_q + term3_ext + 22'(term3_cin_q);
    stage5_out   = stage5_full[21:15] != {7{stage5_full[21]}};
    // the tap-3 carry-in takes the free low bit of the carry word
    shared_sum   = stage5_q ^ term3_ext ^ tap2_ext;
    shared_carry = {(stage5_q[20:0] & term3_ext[20:0]) | (stage5_q[20:0] & tap2_ext[20:0])
                    | (term3_ext[20:0] & tap2_ext[20:0]), term3_cin_q};
    for (int j = 0; j < 17; j++) begin
      cand_ext[j]   = 22'($signed(cand_val[j]));
      save_sum[j]   = shared_sum ^ shared_carry ^ cand_ext[j];
      save_carry[j] = (shared_sum & shared_carry) | (shared_sum & cand_ext[j]) | (shared_carry & cand_ext[j]);
      cand_low[j]   = {1'b0, save_sum[j][10:0], 1'b1} + {1'b0, save_carry[j][9:0], term_cin[2], cand_cin[j]};
      cand_high[j]  = save_sum[j][21:11] + save_carry[j][20:10];
    end
  end

  logic [11:0] cand_q       [17];
  logic        cand_carry_q [17];
  logic        saturate_q;
  logic        saturate_negative_q;
  logic [10:0] known_high_q;
  logic [10:0] known_low_q;
  logic        known_carry_q;

  always_ff @(posedge clk) begin
    for (int j = 0; j < 17; j++) begin
      cand_q[j]       <= {cand_high[j][5:0], cand_low[j][11:6]};
      cand_carry_q[j] <= cand_low[j][12];
    end
    saturate_q          <= stage5_out;
    saturate_negative_q <= stage5_full[21];
    known_high_q        <= cand_high[16];
    known_low_q         <= cand_low[16][11:1];
    known_carry_q       <= cand_low[16][12];
  end

  // ---------------------------------------------------------------------------
  // Stage 7: each registered candidate is completed, folded and sliced, decision
  // m-1 picks one of the 17 results, and the feedback of symbol m is formed for
  // the decision register. The carry into bit 11 and the slicer are in this
  // stage rather than in each candidate adder because stage 6 has the longer
  // half of the loop. They depend on registers only, so they run for every
  // candidate beside the decision register rather than after its select: the
  // loop from the select to the tap-2 and tap-3 table read was 0.34 ns short at
  // ss_100C_1v60 after routing with the slicer behind the select.
  // ---------------------------------------------------------------------------

  // The range check arrives last, so the values for both of its outcomes are
  // formed first and then chosen.
  function automatic logic [11:0] slice(input logic in_range, input logic negative,
                                        input logic [7:0] y_mid, input tag_t tag);
    logic [3:0] level_in;
    logic [3:0] level_sat;
    logic [7:0] soft_sat;
    logic       take_y;
    level_in  = {~y_mid[7], y_mid[6:4]} >> tag.level_shift;
    level_sat = negative ? 4'h0 : (4'hf >> tag.level_shift);
    soft_sat  = negative ? 8'h80 : 8'h7f;
    take_y    = tag.fold || in_range;
    if (tag.zero_level) begin
      return {4'h0, take_y ? y_mid : soft_sat};
    end
    return take_y ? {level_in, y_mid} : {level_sat, soft_sat};
  endfunction

  // One candidate's carry into bit 11, range flag and slice
  function automatic logic [11:0] complete(input logic [11:0] y, input logic carry,
                                           input logic saturate, input logic saturate_negative,
                                           input tag_t tag);
    logic [5:0] high;
    logic       in_range;
    logic       negative;
    high     = y[11:6] + 6'(carry);
    in_range = !saturate && high[5:1] == {5{high[5]}};
    negative = saturate ? saturate_negative : high[5];
    return slice(in_range, negative, {high[1:0], y[5:0]}, tag);
  endfunction

  // Feedback of one candidate: the candidate select, the table entry of taps
  // 2 and 3 and the negated level for the multipliers of taps 4 to 8
  typedef struct packed {
    logic [16:0] sel;
    logic [18:0] entry;
    logic [8:0]  value;
  } feedback_t;

  function automatic feedback_t feedback(input logic [11:0] pick, input tag_t tag,
                                         input logic [8:0] pilot);
    feedback_t   result;
    logic [16:0] sel;
    logic [18:0] table_entry;
    logic [3:0]  level;
    logic       decided;
    logic       positive;
    logic [2:0] index;
    logic [3:0] entry;
    level   = (tag.seg == SEG_S1) ? {3'b000, tag.s1_bit} : pick[11:8];
    decided = tag.fb_class[1];

    // sign, magnitude index and negated value of the level
    case (tag.level_shift)
      2'd0: begin
        positive     = level[3];
        index        = level[2:0] ^ {3{~level[3]}};
        result.value = {level[3], ~level[2:0], 5'b10000};
      end
      2'd1: begin
        positive     = level[2];
        index        = {1'b0, level[1:0] ^ {2{~level[2]}}};
        result.value = {level[2], ~level[1:0], 6'b100000};
      end
      2'd2: begin
        positive     = level[1];
        index        = {2'b00, level[0] ^ ~level[1]};
        result.value = {level[1], ~level[0], 7'b1000000};
      end
      default: begin
        positive     = level[0];
        index        = 3'd0;
        result.value = {level[0], 8'b10000000};
      end
    endcase

    case (tag.fb_class)
      FB_HDR:   result.value = level[0] ? 9'h101 : 9'h0ff;
      FB_KNOWN: result.value = pilot;
      FB_ZERO:  result.value = 9'h000;
      default:  ;
    endcase
    entry = (tag.fb_class == FB_HDR) ? 4'd8 : {1'b0, index};

    for (int k = 0; k < 16; k++) begin
      sel[k] = decided && level == 4'(k);
    end
    sel[16] = !decided;

    for (int e = 0; e < 9; e++) begin
      table_entry[e]   = decided && positive && entry == 4'(e);
      table_entry[9+e] = decided && !positive && entry == 4'(e);
    end
    table_entry[18] = tag.fb_class == FB_KNOWN;
    result.sel   = sel;
    result.entry = table_entry;
    return result;
  endfunction

  logic [11:0] cand_pick     [17];
  feedback_t   cand_feedback [17];
  logic [11:0] none_pick;
  logic [11:0] pick;
  feedback_t   next_feedback;
  logic [3:0]  pick_j;
  logic [8:0]  next_value;
  logic [16:0] next_sel;
  logic [18:0] next_pick;
  logic [13:0] next_term_val [2:3];
  logic        next_term_cin [2:3];

  always_comb begin
    // Each candidate is completed, sliced and turned into feedback before the
    // select. fb_sel has one bit set, or none after reset, when the result is
    // that of a zero candidate.
    for (int k = 0; k < 17; k++) begin
      cand_pick[k]     = complete(cand_q[k], cand_carry_q[k], saturate_q, saturate_negative_q, tag6);
      cand_feedback[k] = feedback(cand_pick[k], tag6, pilot4);
    end
    none_pick     = complete('0, 1'b0, saturate_q, saturate_negative_q, tag6);
    pick          = '0;
    next_feedback = '0;
    if (fb_sel == '0) begin
      pick          = none_pick;
      next_feedback = feedback(none_pick, tag6, pilot4);
    end
    for (int k = 0; k < 17; k++) begin
      if (fb_sel[k]) begin
        pick          = pick | cand_pick[k];
        next_feedback = next_feedback | cand_feedback[k];
      end
    end

    pick_j     = pick[11:8];
    next_sel   = next_feedback.sel;
    next_pick  = next_feedback.entry;
    next_value = next_feedback.value;

    // table read for taps 2 and 3
    for (int i = 2; i <= 3; i++) begin
      next_term_val[i] = {14{next_pick[18]}} & prod_val[i];
      next_term_cin[i] = next_pick[18] & prod_cin[i];
      for (int e = 0; e < 9; e++) begin
        next_term_val[i] = next_term_val[i] | ({14{next_pick[e]}} & ~pos_val[i][e]) | ({14{next_pick[9+e]}} & pos_val[i][e]);
        next_term_cin[i] = next_term_cin[i] | next_pick[e] | (next_pick[9+e] & pos_cin[i][e]);
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dec_j    <= '0;
      dec_s    <= '0;
      fb_sel   <= '0;
      fb_value <= '0;
      for (int i = 2; i <= 3; i++) begin
        term_val[i] <= '0;
        term_cin[i] <= 1'b0;
      end
    end else begin
      dec_j    <= pick_j;
      dec_s    <= pick[7:0];
      fb_sel   <= next_sel;
      fb_value <= next_value;
      for (int i = 2; i <= 3; i++) begin
        term_val[i] <= next_term_val[i];
        term_cin[i] <= next_term_cin[i];
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Stage 8: east port register
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dec_valid <= 1'b0;
      dec_soft  <= '0;
      dec_level <= '0;
      dec_flags <= '0;
    end else begin
      dec_valid <= tag7.locked;
      dec_soft  <= tag7.locked ? dec_s : 8'd0;
      dec_level <= tag7.locked ? dec_j : 4'd0;
      dec_flags <= tag7.locked ? {tag7.untrained, tag7.precoded, tag7.seg, tag7.block_start} : 6'd0;
    end
  end

  // ---------------------------------------------------------------------------
  // Error measurement: Y and pilot value of every locked S2 symbol
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      meas_valid <= 1'b0;
      meas_clear <= 1'b0;
      meas_last  <= 1'b0;
      meas_a     <= '0;
    end else begin
      meas_valid <= tag5.meas;
      meas_clear <= tag5.meas_clear;
      meas_last  <= tag5.meas_last;
      meas_a     <= {~feed3.x[8:1], 1'b1};
    end
  end

  assign meas_y = {known_high_q + 11'(known_carry_q), known_low_q};

endmodule
