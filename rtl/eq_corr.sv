// S1 correlator and block timing.
//
// We keep the sign bits of the last 125 pairs of both sampling phases and count, two cycles ahead,
// how many of them agree with the S1 pilot. The newest pair's own bit is added in its own cycle, so
// the pair that completes a match gets position 143 at once and every tag below is exact. Once
// locked, a period and offset counter places every pair in the block, the correlator only runs
// through the 144 cycles that end with the S1 window, and missed windows drop the lock.

module eq_corr (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        rx_valid,
  input  logic [7:0]  new_sample0,
  input  logic [7:0]  new_sample1,
  input  logic [7:0]  cur_sample0,
  input  logic [7:0]  cur_sample1,
  input  logic [13:0] payload_len,
  input  logic [7:0]  corr_thresh,
  input  logic [3:0]  miss_limit,
  output logic        new_locked,
  output logic        new_valid,
  output logic [2:0]  new_seg,
  output logic        new_block_start,
  output logic [6:0]  new_s1_index,
  output logic [10:0] new_s2_index,
  output logic        new_s2_last,
  output logic        new_lock_start,
  output logic        swap_point,
  output logic        capture_we,
  output logic [10:0] capture_entry,
  output logic        capture_last,
  output logic        locked,
  output logic        phase,
  output logic [7:0]  gain,
  output logic        miss_pulse,
  output logic        lock_lost_pulse,
  output logic        block_wrap
);

  localparam logic [2:0] SEG_GUARD   = 3'd0;
  localparam logic [2:0] SEG_S1      = 3'd1;
  localparam logic [2:0] SEG_S2      = 3'd2;
  localparam logic [2:0] SEG_HEADER  = 3'd3;
  localparam logic [2:0] SEG_PAYLOAD = 3'd4;

  localparam int HISTORY = 125;
  localparam int GROUPS  = 8;

  // Bit i is pilot bit b_i, the i-th output of the block's LFSR (1 + x^22 + x^25, seed 0x0AC2B4B).
  function automatic logic [127:0] pilot_bits();
    logic [24:0] state;
    logic        feedback;
    pilot_bits = '0;
    state = 25'h0AC2B4B;
    for (int i = 0; i < 128; i++) begin
      feedback = state[24] ^ state[21];
      state = {state[23:0], feedback};
      pilot_bits[i] = feedback;
    end
  endfunction

  localparam logic [127:0] PILOT = pilot_bits();

  // newest pair's sign bits
  logic       valid_q;
  logic [1:0] sign_new;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_q <= 1'b0;
    end else begin
      valid_q <= rx_valid;
    end
  end

  assign new_valid = valid_q;
  assign sign_new[0] = !(valid_q && new_sample0[7]);
  assign sign_new[1] = !(valid_q && new_sample1[7]);

  // correlator clock
  logic       locked_q;
  logic [4:0] period;
  logic [14:0] offset;
  logic       period_zero;
  logic       corr_enable;
  logic       corr_clk;

  assign period_zero = period == 5'd0;
  assign corr_enable = !locked_q || (period_zero && offset >= 15'd4 && offset <= 15'd147);

  eq_clock_gate u_corr_gate (
    .clk         (clk),
    .enable      (corr_enable),
    .test_enable (scan_en),
    .gclk        (corr_clk)
  );

  // Agreement counts per phase. In a cycle with pair k newest, the group registers take the terms of
  // pair k + 2 from pairs k - 124 to k, and the early count adds pair k + 1 to them. The history
  // resets to all ones, which is what zero samples give. The counts reset to zero, which cannot
  // match, and refill from the history within two cycles.
  logic [1:0][7:0] agree_count;
  logic [1:0]      match;

  for (genvar p = 0; p < 2; p++) begin : g_phase
    logic [HISTORY-1:0]     history;
    logic [HISTORY:0]       agree;
    logic [GROUPS-1:0][4:0] group_sum;
    logic [GROUPS-1:0][4:0] group_count;
    logic [6:0]             early_sum;
    logic [6:0]             early_count;
    logic                   newest_agrees;

    assign agree[0] = sign_new[p] == PILOT[125];

    for (genvar j = 0; j < HISTORY; j++) begin : g_agree
      assign agree[j + 1] = history[j] == PILOT[124 - j];
    end

    always_comb begin
      for (int g = 0; g < GROUPS; g++) begin
        group_sum[g] = 5'd0;
        for (int k = 0; k < 16; k++) begin
          if (16 * g + k <= HISTORY) begin
            group_sum[g] = group_sum[g] + 5'(agree[16 * g + k]);
          end
        end
      end
    end

    always_comb begin
      early_sum = 7'(sign_new[p] == PILOT[126]);
      for (int g = 0; g < GROUPS; g++) begin
        early_sum = early_sum + 7'(group_count[g]);
      end
    end

    always_ff @(posedge corr_clk or negedge rst_n) begin
      if (!rst_n) begin
        history <= '1;
        group_count <= '0;
        early_count <= '0;
      end else begin
        history <= {history[HISTORY-2:0], sign_new[p]};
        group_count <= group_sum;
        early_count <= early_sum;
      end
    end

    // metric = 2 * count - 128 against the threshold
    assign newest_agrees = sign_new[p] == PILOT[127];
    assign agree_count[p] = {1'b0, early_count} + 8'(newest_agrees);
    assign match[p] = {agree_count[p], 1'b0} >= {1'b0, corr_thresh} + 9'd128;
  end

  // search and window
  logic [14:0] offset_last;
  logic [3:0]  misses;
  logic        window_done;
  logic        phase_q;
  logic        hit;
  logic        in_window;
  logic        search_hit;
  logic        window_hit;
  logic        resync;
  logic        window_close;
  logic [4:0]  misses_after;
  logic [3:0]  limit;
  logic        lose;

  assign hit = match[0] || match[1];
  assign in_window = locked_q && period_zero && offset >= 15'd139 && offset <= 15'd147 && !window_done;
  assign search_hit = !locked_q && hit;
  assign window_hit = in_window && hit;
  assign resync = search_hit || window_hit;
  assign window_close = in_window && !hit && offset == 15'd147;
  assign misses_after = {1'b0, misses} + 5'd1;
  assign limit = (miss_limit == 4'd0) ? 4'd1 : miss_limit;
  assign lose = window_close && misses_after >= {1'b0, limit};

  // block position
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      locked_q <= 1'b0;
      period <= 5'd0;
      offset <= 15'd0;
    end else begin
      locked_q <= (locked_q || search_hit) && !lose;

      if (resync) begin
        period <= 5'd0;
        offset <= 15'd144;
      end else if (locked_q && offset == offset_last) begin
        period <= (period == 5'd27) ? 5'd0 : period + 5'd1;
        offset <= 15'd0;
      end else if (locked_q) begin
        offset <= offset + 15'd1;
      end
    end
  end

  // PAYLOAD_LEN is taken at lock and at position 0 only
  // A search hit comes through the correlator's adders, too late for a clock gate, so the
  // gate opens in every unlocked cycle and the hit still picks the load.
  logic length_clk;

  eq_clock_gate u_length_gate (
    .clk         (clk),
    .enable      (!locked_q || new_block_start),
    .test_enable (scan_en),
    .gclk        (length_clk)
  );

  always_ff @(posedge length_clk or negedge rst_n) begin
    if (!rst_n) begin
      offset_last <= 15'd0;
    end else if (search_hit || new_block_start) begin
      offset_last <= {1'b0, payload_len} + 15'd159;
    end
  end

  // misses and phase
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      misses <= 4'd0;
      window_done <= 1'b0;
      phase_q <= 1'b0;
    end else begin
      if (resync) begin
        misses <= 4'd0;
      end else if (window_close && misses != 4'd15) begin
        misses <= misses + 4'd1;
      end

      if (resync) begin
        window_done <= 1'b1;
      end else if (period_zero && offset == 15'd147) begin
        window_done <= 1'b0;
      end

      if (search_hit) begin
        phase_q <= agree_count[1] > agree_count[0];
      end
    end
  end

  // segment of the counter position
  logic       chunk;
  logic       guard;
  logic [6:0] symbol;
  logic [3:0] s2_chunk;
  logic [2:0] seg;

  assign chunk = offset < 15'd160;
  assign guard = offset < 15'd16 || (offset >= 15'd144 && chunk);
  assign symbol = offset[6:0] - 7'd16;
  assign s2_chunk = period[4:1] - 4'd1;

  always_comb begin
    if (!locked_q) begin
      seg = SEG_GUARD;
    end else if (!chunk) begin
      seg = SEG_PAYLOAD;
    end else if (guard) begin
      seg = SEG_GUARD;
    end else if (period_zero) begin
      seg = SEG_S1;
    end else if (period[0]) begin
      seg = SEG_HEADER;
    end else begin
      seg = SEG_S2;
    end
  end

  // newest pair's tags, moved to S1 symbol 127 by a match
  assign new_locked = locked_q || search_hit;
  assign new_seg = resync ? SEG_S1 : seg;
  assign new_s1_index = resync ? 7'd127 : ((seg == SEG_S1) ? symbol : 7'd0);
  assign new_s2_index = (!resync && seg == SEG_S2) ? {s2_chunk, symbol} : 11'd0;
  assign new_s2_last = !resync && seg == SEG_S2 && period == 5'd26 && offset == 15'd143;
  assign new_block_start = locked_q && period_zero && offset == 15'd0;
  assign new_lock_start = search_hit || new_block_start;
  assign swap_point = locked_q && period_zero && offset == 15'd8;
  assign block_wrap = new_block_start;

  // capture slot of the newest pair, written when it is the cursor
  logic        slot;
  logic [10:0] entry;

  assign slot = locked_q && !period_zero && !period[0] && offset >= 15'd8 && offset <= 15'd151;
  assign entry = {s2_chunk, 7'd0} + {3'd0, s2_chunk, 4'd0} + {3'd0, offset[7:0] - 8'd8};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      capture_we <= 1'b0;
      capture_entry <= 11'd0;
      capture_last <= 1'b0;
    end else begin
      capture_we <= slot;
      capture_entry <= entry;
      capture_last <= slot && period == 5'd26 && offset == 15'd151;
    end
  end

  // Gain over the picked phase's S1 samples. Only a position 143 reached by the count takes the
  // sum. A match that places its pair at 143 after a slip or at lock would take a partial sum, so
  // it clears the sum instead and GAIN keeps its value.
  logic        gain_add;
  logic        gain_take;
  logic        gain_clear;
  logic [7:0]  cursor;
  logic [7:0]  magnitude;
  logic [14:0] gain_sum;
  logic [14:0] gain_acc;

  assign cursor = phase_q ? cur_sample1 : cur_sample0;
  assign magnitude = cursor[7] ? 8'd0 - cursor : cursor;
  assign gain_sum = gain_acc + {7'd0, magnitude};

  logic        gain_acc_clk;
  logic        gain_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      gain_add <= 1'b0;
      gain_take <= 1'b0;
      gain_clear <= 1'b0;
    end else begin
      gain_add <= seg == SEG_S1;
      gain_take <= seg == SEG_S1 && offset == 15'd143;
      gain_clear <= resync;
    end
  end

  eq_clock_gate u_gain_acc_gate (
    .clk         (clk),
    .enable      (gain_add || gain_clear),
    .test_enable (scan_en),
    .gclk        (gain_acc_clk)
  );

  always_ff @(posedge gain_acc_clk or negedge rst_n) begin
    if (!rst_n) begin
      gain_acc <= 15'd0;
    end else begin
      gain_acc <= (gain_take || gain_clear) ? 15'd0 : gain_sum;
    end
  end

  eq_clock_gate u_gain_gate (
    .clk         (clk),
    .enable      (gain_take),
    .test_enable (scan_en),
    .gclk        (gain_clk)
  );

  always_ff @(posedge gain_clk or negedge rst_n) begin
    if (!rst_n) begin
      gain <= 8'd0;
    end else begin
      gain <= gain_sum[14:7];
    end
  end

  // status
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      miss_pulse <= 1'b0;
      lock_lost_pulse <= 1'b0;
    end else begin
      miss_pulse <= window_close;
      lock_lost_pulse <= lose;
    end
  end

  assign locked = locked_q;
  assign phase = phase_q;

endmodule
