// Control of the equalizer: registers, RAM access, coefficient sets and swaps.
//
// The register file serves one link request at a time, and RAM windows wait until their RAM is free.
// The capture writer stores the cursor pairs of the S2 chunks, the reference builder fills the
// reference RAM after every reset, and a trainer run starts the cycle after a complete capture. We
// own the coefficient write bus for the trainer's hand-over and for rollbacks from the snapshot RAM,
// arm a swap once a whole set is in the shadows, and run the swap-point sequence. While precoding
// needs them, the live DFE taps are held and reloaded into the shadows and the trainer.

module eq_ctrl #(
  parameter int FFE_TAPS = 12
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,

  // link requests
  output logic                   req_ready,
  input  logic                   req_valid,
  input  logic                   req_write,
  input  logic [13:0]            req_addr,
  input  logic [15:0]            req_data,
  output logic                   req_done,
  output logic [15:0]            req_rdata,
  output logic                   report_valid,
  output logic [15:0]            report_word0,
  output logic [15:0]            report_word1,
  input  logic                   report_lost,

  // register fields used by the units
  output logic [13:0]            payload_len,
  output logic [7:0]             corr_thresh,
  output logic [3:0]             miss_limit,
  output logic [7:0][15:0]       mode_thresh,
  output logic [15:0]            fade_thresh,
  output logic [3:0]             hysteresis,
  output logic                   force_enable,
  output logic [2:0]             forced_mode,
  output logic [3:0]             train_epochs,
  output logic [3:0]             mu_ffe,
  output logic [3:0]             mu_dfe,
  output logic [27:0]            freeze,

  // block timing
  input  logic                   locked,
  input  logic                   phase,
  input  logic [7:0]             gain,
  input  logic                   miss_pulse,
  input  logic                   new_lock_start,
  input  logic                   swap_point,
  input  logic                   capture_we,
  input  logic [10:0]            capture_entry,
  input  logic [7:0]             cur_sample0,
  input  logic [7:0]             cur_sample1,

  // verdicts
  input  logic                   verdict,
  input  logic                   verdict_good,
  input  logic                   verdict_fade,
  input  logic [15:0]            ep,
  input  logic [2:0]             next_mode,

  // live equalizer
  output logic                   coef_we,
  output logic [4:0]             coef_index,
  output logic [11:0]            coef_value,
  output logic                   swap,
  output logic [2:0]             blk_mode,
  output logic                   mode_load,
  output logic [2:0]             mode_next,
  output logic                   blk_precode,
  output logic                   untrained,
  output logic [4:0]             coef_rd_index,
  output logic                   coef_rd_forward,
  input  logic [11:0]            ffe_coef_rd_value,
  input  logic [11:0]            dfe_coef_rd_value,

  // trainer
  output logic                   train_start,
  input  logic                   train_running,
  input  logic                   train_abandoned,
  input  logic                   cap_rd_en,
  input  logic                   cap_rd_select,
  input  logic [10:0]            cap_rd_entry,
  output logic [7:0]             cap_rd_data0,
  output logic [7:0]             cap_rd_data1,
  input  logic                   ref_rd_en,
  input  logic [8:0]             ref_rd_addr,
  output logic [31:0]            ref_rd_data,
  input  logic                   ho_req,
  output logic                   ho_grant,
  input  logic                   ho_we,
  input  logic [4:0]             ho_index,
  input  logic [11:0]            ho_value,
  output logic                   rb_we,
  output logic [4:0]             rb_index,
  output logic [11:0]            rb_value,
  output logic                   rollback_start,
  output logic                   hold_start,

  // capture RAMs 0 to 3
  output logic [3:0]             cap_ram_select,
  output logic [3:0]             cap_ram_write,
  output logic [3:0][9:0]        cap_ram_addr,
  output logic [3:0][7:0]        cap_ram_wdata,
  input  logic [3:0][7:0]        cap_ram_rdata,

  // reference RAM
  output logic                   ref_ram_select,
  output logic                   ref_ram_write,
  output logic [3:0]             ref_ram_mask,
  output logic [8:0]             ref_ram_addr,
  output logic [31:0]            ref_ram_wdata,
  input  logic [31:0]            ref_ram_rdata,

  // snapshot RAM
  output logic                   snap_ram_select,
  output logic                   snap_ram_write,
  output logic [3:0]             snap_ram_mask,
  output logic [7:0]             snap_ram_addr,
  output logic [31:0]            snap_ram_wdata,
  input  logic [31:0]            snap_ram_rdata
);

  localparam int NCOEF = FFE_TAPS + 8;
  localparam int REFERENCE_WORDS = 416;
  localparam logic [24:0] PILOT_SEED = 25'h0AC2B4B;
  localparam logic [27:0] DFE_FREEZE = 28'hFF << FFE_TAPS;

  // staging slots 8 and 9
  localparam logic [2:0] STAGING_PAIR = 3'b100;

  // ---------------------------------------------------------------- link request

  logic        pending;
  logic        issued;
  logic        pending_write;
  logic [13:0] pending_addr;
  logic [15:0] pending_data;
  logic        read_wait1;
  logic        read_wait2;

  logic        at_register;
  logic        at_capture;
  logic        at_reference;
  logic        at_snapshot;
  logic        at_coef;
  logic        reload_busy;
  logic [1:0]  capture_ram;
  logic        capture_free;
  logic        reference_free;
  logic        snapshot_free;
  logic        ram_read;
  logic        ram_access;
  logic        link_now;
  logic        link_go;
  logic        link_capture;
  logic        link_reference;
  logic        link_snapshot;
  logic        register_write;
  logic [15:0] register_rdata;
  logic [15:0] ram_rdata;
  logic        request_clk;
  logic        rdata_load;
  logic        rdata_clk;

  assign req_ready = !pending;

  assign at_register = pending_addr[13:12] == 2'b00;
  assign at_capture = pending_addr[13:12] == 2'b01;
  assign at_reference = pending_addr[13:10] == 4'b1000;
  assign at_snapshot = pending_addr[13:9] == 5'b10010;
  assign at_coef = pending_addr[13:5] == 9'b000000010;
  assign capture_ram = pending_addr[11:10];

  // RAM accesses wait for their RAM, and writes to read-only windows complete at once
  assign ram_read = !pending_write && (at_capture || at_reference || at_snapshot);
  assign ram_access = ram_read || (pending_write && at_reference);
  assign link_now = pending && !issued && !ram_access && !(reload_busy && at_coef);
  assign link_capture = pending && !issued && at_capture && !pending_write && capture_free;
  assign link_reference = pending && !issued && at_reference && reference_free;
  assign link_snapshot = pending && !issued && at_snapshot && !pending_write && snapshot_free;
  assign link_go = link_now || link_capture || link_reference || link_snapshot;
  assign register_write = link_now && at_register && pending_write;

  eq_clock_gate u_request_gate (
    .clk         (clk),
    .enable      (req_valid),
    .test_enable (scan_en),
    .gclk        (request_clk)
  );

  always_ff @(posedge request_clk) begin
    pending_write <= req_write;
    pending_addr <= req_addr;
    pending_data <= req_data;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending <= 1'b0;
      issued <= 1'b0;
      read_wait1 <= 1'b0;
      read_wait2 <= 1'b0;
      req_done <= 1'b0;
    end else begin
      read_wait1 <= link_go && ram_read;
      read_wait2 <= read_wait1;
      req_done <= (link_go && !ram_read) || read_wait2;

      if (req_valid) begin
        pending <= 1'b1;
      end else if ((link_go && !ram_read) || read_wait2) begin
        pending <= 1'b0;
      end

      if (req_valid) begin
        issued <= 1'b0;
      end else if (link_go) begin
        issued <= 1'b1;
      end
    end
  end

  assign rdata_load = link_now || read_wait2;

  eq_clock_gate u_rdata_gate (
    .clk         (clk),
    .enable      (rdata_load),
    .test_enable (scan_en),
    .gclk        (rdata_clk)
  );

  always_ff @(posedge rdata_clk or negedge rst_n) begin
    if (!rst_n) begin
      req_rdata <= 16'd0;
    end else if (link_now) begin
      req_rdata <= (pending_write || !at_register) ? 16'd0 : register_rdata;
    end else begin
      req_rdata <= ram_rdata;
    end
  end

  always_comb begin
    if (at_capture) begin
      ram_rdata = {8'd0, cap_ram_rdata[capture_ram]};
    end else if (at_reference) begin
      ram_rdata = pending_addr[0] ? ref_ram_rdata[31:16] : ref_ram_rdata[15:0];
    end else begin
      ram_rdata = {4'd0, pending_addr[0] ? snap_ram_rdata[27:16] : snap_ram_rdata[11:0]};
    end
  end

  // ---------------------------------------------------------------- registers

  logic              control_train;
  logic              control_rollback;
  logic [15:0]       freeze_lo;
  logic [15:0]       freeze_hi;
  logic              precode_arm;
  logic              precode_state;
  logic [11:0]       precode_block;
  logic              mode_set_arm;
  logic [2:0]        mode_set_mode;
  logic [11:0]       mode_set_block;
  logic [11:0]       block_number;
  logic [15:0]       s1_misses;
  logic [15:0]       abandoned;
  logic [15:0]       reports_lost;
  logic [7:0]        slot_valid;
  logic [7:0]        slot_held;
  logic [15:0]       rollbacks;
  logic [15:0]       handovers;
  logic              precoding;
  logic              armed;
  logic              reference_built;
  logic [11:0]       block_next;
  logic              precode_due;
  logic              mode_due;
  logic              lock_acquired;
  logic              precode_write;
  logic              mode_set_write;
  logic              precode_on_request;
  logic              precoding_next;
  logic              hold;
  logic              hold_end;
  logic              taps_held;

  // every DFE tap is frozen during the hold
  assign freeze = {freeze_hi[11:0], freeze_lo} | (hold ? DFE_FREEZE : 28'd0);
  assign blk_precode = precoding;
  assign block_next = block_number + 12'd1;

  // Armed block matches
  // The counter's increment and the compare with an armed block would sit in
  // front of the hold's fan-out to every trainer tap, so each match is a
  // register, loaded from the next values of the counter and the armed block.
  logic [11:0] block_number_d;
  logic [11:0] precode_block_d;
  logic [11:0] mode_set_block_d;
  logic        precode_match;
  logic        mode_match;

  assign block_number_d = lock_acquired ? 12'd0 : (swap_point ? block_next : block_number);
  assign precode_block_d = precode_write ? pending_data[11:0] : precode_block;
  assign mode_set_block_d = mode_set_write ? pending_data[11:0] : mode_set_block;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      precode_match <= 1'b0;
      mode_match <= 1'b0;
    end else begin
      precode_match <= precode_block_d == block_number_d + 12'd1;
      mode_match <= mode_set_block_d == block_number_d + 12'd1;
    end
  end

  assign precode_due = swap_point && precode_arm && precode_match;
  assign mode_due = swap_point && mode_set_arm && mode_match;
  assign mode_load = mode_due;
  assign mode_next = mode_set_mode;
  assign lock_acquired = new_lock_start && !locked;

  // Register writes
  // A register of eight bits or more has a clock gate of its own, opened by the write to its
  // address. The narrow fields share one gate on every register write.
  logic [23:0] address_write;
  logic        field_clk;
  logic        payload_len_clk;
  logic        corr_thresh_clk;
  logic        freeze_lo_clk;
  logic        freeze_hi_clk;
  logic        fade_thresh_clk;
  logic [7:0]  mode_thresh_clk;
  logic        precode_clk;
  logic        mode_set_clk;

  always_comb begin
    for (int a = 0; a < 24; a++) begin
      address_write[a] = register_write && pending_addr[11:0] == 12'(a);
    end
  end

  eq_clock_gate u_field_gate (
    .clk         (clk),
    .enable      (register_write),
    .test_enable (scan_en),
    .gclk        (field_clk)
  );

  always_ff @(posedge field_clk or negedge rst_n) begin
    if (!rst_n) begin
      control_train <= 1'b1;
      control_rollback <= 1'b1;
      force_enable <= 1'b0;
      forced_mode <= 3'd0;
      miss_limit <= 4'd3;
      train_epochs <= 4'd8;
      mu_ffe <= 4'd3;
      mu_dfe <= 4'd3;
      hysteresis <= 4'd2;
    end else begin
      case (pending_addr[11:0])
        12'h001: begin
          control_train <= pending_data[0];
          control_rollback <= pending_data[1];
          force_enable <= pending_data[2];
          forced_mode <= pending_data[6:4];
        end
        12'h005: miss_limit <= pending_data[3:0];
        12'h006: train_epochs <= pending_data[3:0];
        12'h007: mu_ffe <= pending_data[3:0];
        12'h008: mu_dfe <= pending_data[3:0];
        12'h00C: hysteresis <= pending_data[3:0];
        default: ;
      endcase
    end
  end

  eq_clock_gate u_payload_len_gate (
    .clk         (clk),
    .enable      (address_write[5'h03]),
    .test_enable (scan_en),
    .gclk        (payload_len_clk)
  );

  always_ff @(posedge payload_len_clk or negedge rst_n) begin
    if (!rst_n) begin
      payload_len <= 14'd7904;
    end else begin
      payload_len <= pending_data[13:0];
    end
  end

  eq_clock_gate u_corr_thresh_gate (
    .clk         (clk),
    .enable      (address_write[5'h04]),
    .test_enable (scan_en),
    .gclk        (corr_thresh_clk)
  );

  always_ff @(posedge corr_thresh_clk or negedge rst_n) begin
    if (!rst_n) begin
      corr_thresh <= 8'd96;
    end else begin
      corr_thresh <= pending_data[7:0];
    end
  end

  eq_clock_gate u_freeze_lo_gate (
    .clk         (clk),
    .enable      (address_write[5'h09]),
    .test_enable (scan_en),
    .gclk        (freeze_lo_clk)
  );

  always_ff @(posedge freeze_lo_clk or negedge rst_n) begin
    if (!rst_n) begin
      freeze_lo <= 16'd0;
    end else begin
      freeze_lo <= pending_data;
    end
  end

  eq_clock_gate u_freeze_hi_gate (
    .clk         (clk),
    .enable      (address_write[5'h0A]),
    .test_enable (scan_en),
    .gclk        (freeze_hi_clk)
  );

  always_ff @(posedge freeze_hi_clk or negedge rst_n) begin
    if (!rst_n) begin
      freeze_hi <= 16'd0;
    end else begin
      freeze_hi <= pending_data;
    end
  end

  eq_clock_gate u_fade_thresh_gate (
    .clk         (clk),
    .enable      (address_write[5'h0D]),
    .test_enable (scan_en),
    .gclk        (fade_thresh_clk)
  );

  always_ff @(posedge fade_thresh_clk or negedge rst_n) begin
    if (!rst_n) begin
      fade_thresh <= 16'd40000;
    end else begin
      fade_thresh <= pending_data;
    end
  end

  localparam logic [127:0] MODE_THRESH_RESET = {16'd400, 16'd600, 16'd1650, 16'd2400, 16'd6600, 16'd9000,
                                                16'd26000, 16'd40000};

  for (genvar m = 0; m < 8; m++) begin : g_mode_thresh
    logic [15:0] value;

    eq_clock_gate u_mode_thresh_gate (
      .clk         (clk),
      .enable      (address_write[5'h10 + m]),
      .test_enable (scan_en),
      .gclk        (mode_thresh_clk[m])
    );

    always_ff @(posedge mode_thresh_clk[m] or negedge rst_n) begin
      if (!rst_n) begin
        value <= MODE_THRESH_RESET[16*m +: 16];
      end else begin
        value <= pending_data;
      end
    end

    assign mode_thresh[m] = value;
  end

  // a link write in the cycle the swap point clears the arm bit stands
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      precode_arm <= 1'b0;
      mode_set_arm <= 1'b0;
    end else begin
      if (precode_write) begin
        precode_arm <= pending_data[15];
      end else if (precode_due) begin
        precode_arm <= 1'b0;
      end

      if (mode_set_write) begin
        mode_set_arm <= pending_data[15];
      end else if (mode_due) begin
        mode_set_arm <= 1'b0;
      end
    end
  end

  eq_clock_gate u_precode_gate (
    .clk         (clk),
    .enable      (precode_write),
    .test_enable (scan_en),
    .gclk        (precode_clk)
  );

  always_ff @(posedge precode_clk or negedge rst_n) begin
    if (!rst_n) begin
      precode_state <= 1'b0;
      precode_block <= 12'd0;
    end else begin
      precode_state <= pending_data[14];
      precode_block <= pending_data[11:0];
    end
  end

  eq_clock_gate u_mode_set_gate (
    .clk         (clk),
    .enable      (mode_set_write),
    .test_enable (scan_en),
    .gclk        (mode_set_clk)
  );

  always_ff @(posedge mode_set_clk or negedge rst_n) begin
    if (!rst_n) begin
      mode_set_mode <= 3'd0;
      mode_set_block <= 12'd0;
    end else begin
      mode_set_mode <= pending_data[14:12];
      mode_set_block <= pending_data[11:0];
    end
  end

  // COEF[k] reads the live set
  logic [11:0] coef_read;

  assign coef_rd_index = reload_busy ? rb_index : pending_addr[4:0];
  assign coef_read = (pending_addr[4:0] < 5'(FFE_TAPS)) ? ffe_coef_rd_value
                   : (pending_addr[4:0] < 5'(NCOEF)) ? dfe_coef_rd_value
                   : 12'd0;

  always_comb begin
    register_rdata = 16'd0;
    case (pending_addr[11:0])
      12'h000: register_rdata = 16'h4551;
      12'h001: register_rdata = {9'd0, forced_mode, 1'b0, force_enable, control_rollback, control_train};
      12'h002: register_rdata = {2'd0, taps_held, next_mode, reference_built, armed, train_running, blk_mode,
                                 precoding, untrained, phase, locked};
      12'h003: register_rdata = {2'd0, payload_len};
      12'h004: register_rdata = {8'd0, corr_thresh};
      12'h005: register_rdata = {12'd0, miss_limit};
      12'h006: register_rdata = {12'd0, train_epochs};
      12'h007: register_rdata = {12'd0, mu_ffe};
      12'h008: register_rdata = {12'd0, mu_dfe};
      12'h009: register_rdata = freeze_lo;
      12'h00A: register_rdata = freeze_hi;
      12'h00B: register_rdata = {precode_arm, precode_state, 2'd0, precode_block};
      12'h00C: register_rdata = {12'd0, hysteresis};
      12'h00D: register_rdata = fade_thresh;
      12'h00E: register_rdata = {mode_set_arm, mode_set_mode, mode_set_block};
      12'h010: register_rdata = mode_thresh[0];
      12'h011: register_rdata = mode_thresh[1];
      12'h012: register_rdata = mode_thresh[2];
      12'h013: register_rdata = mode_thresh[3];
      12'h014: register_rdata = mode_thresh[4];
      12'h015: register_rdata = mode_thresh[5];
      12'h016: register_rdata = mode_thresh[6];
      12'h017: register_rdata = mode_thresh[7];
      12'h020: register_rdata = {8'd0, gain};
      12'h021: register_rdata = ep;
      12'h022: register_rdata = {4'd0, block_number};
      12'h023: register_rdata = s1_misses;
      12'h024: register_rdata = abandoned;
      12'h025: register_rdata = reports_lost;
      12'h026: register_rdata = {slot_held, slot_valid};
      12'h027: register_rdata = rollbacks;
      12'h028: register_rdata = handovers;
      default: begin
        if (pending_addr[11:5] == 7'b0000010) begin
          register_rdata = {{4{coef_read[11]}}, coef_read};
        end
      end
    endcase
  end

  // ---------------------------------------------------------------- rate reports

  assign report_valid = verdict;
  assign report_word0 = {2'b11, verdict_fade, next_mode, block_number[9:0]};
  assign report_word1 = ep;

  // ---------------------------------------------------------------- capture writer

  logic        capture_clk;
  logic        capture_valid;
  logic [10:0] capture_slot;
  logic [7:0]  capture_data0;
  logic [7:0]  capture_data1;
  logic [10:0] capture_count;
  logic        capture_complete;
  logic        count_clk;

  eq_clock_gate u_capture_gate (
    .clk         (clk),
    .enable      (capture_we),
    .test_enable (scan_en),
    .gclk        (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    capture_slot <= capture_entry;
    capture_data0 <= cur_sample0;
    capture_data1 <= cur_sample1;
  end

  // Entries are counted from entry 0 while locked. The capture is complete when entry 1871
  // arrives as the 1872nd.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      capture_valid <= 1'b0;
      capture_complete <= 1'b0;
    end else begin
      capture_valid <= capture_we;
      capture_complete <= capture_we && locked && capture_entry == 11'd1871 && capture_count == 11'd1871;
    end
  end

  eq_clock_gate u_count_gate (
    .clk         (clk),
    .enable      (!locked || capture_we),
    .test_enable (scan_en),
    .gclk        (count_clk)
  );

  always_ff @(posedge count_clk or negedge rst_n) begin
    if (!rst_n) begin
      capture_count <= 11'd0;
    end else if (!locked) begin
      capture_count <= 11'd0;
    end else begin
      capture_count <= (capture_entry == 11'd0) ? 11'd1 : capture_count + 11'd1;
    end
  end

  // trainer run, qualified at t0 + 1
  assign train_start = capture_complete && control_train && train_epochs != 4'd0 && reference_built;

  // ---------------------------------------------------------------- capture RAMs

  logic       link_half;
  logic [1:0] trainer_half_delay;

  always_comb begin
    for (int r = 0; r < 4; r++) begin
      cap_ram_select[r] = 1'b0;
      cap_ram_write[r] = 1'b0;
      cap_ram_addr[r] = pending_addr[9:0];
      cap_ram_wdata[r] = r < 2 ? capture_data0 : capture_data1;
      if (capture_valid && capture_slot[10] == r[0]) begin
        cap_ram_select[r] = 1'b1;
        cap_ram_write[r] = 1'b1;
        cap_ram_addr[r] = capture_slot[9:0];
      end else if (cap_rd_en && cap_rd_entry[10] == r[0]) begin
        cap_ram_select[r] = cap_rd_select;
        cap_ram_addr[r] = cap_rd_entry[9:0];
      end else if (link_capture && capture_ram == 2'(r)) begin
        cap_ram_select[r] = 1'b1;
      end
    end
  end

  assign link_half = capture_ram[0];
  assign capture_free = !(capture_valid && capture_slot[10] == link_half)
                     && !(cap_rd_en && cap_rd_entry[10] == link_half);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      trainer_half_delay <= 2'd0;
    end else begin
      trainer_half_delay <= {trainer_half_delay[0], cap_rd_entry[10]};
    end
  end

  assign cap_rd_data0 = trainer_half_delay[1] ? cap_ram_rdata[1] : cap_ram_rdata[0];
  assign cap_rd_data1 = trainer_half_delay[1] ? cap_ram_rdata[3] : cap_ram_rdata[2];

  // ---------------------------------------------------------------- reference builder

  logic        building;
  logic [8:0]  build_addr;
  logic [24:0] pilot_state;
  logic [24:0] pilot_after;
  logic [31:0] pilot_word;
  logic        build_clk;

  // 32 generator steps a clock, four S2 bytes with the first in bits 7:0
  always_comb begin
    logic [24:0] state;
    logic        pilot_bit;
    state = pilot_state;
    pilot_word = 32'd0;
    for (int i = 0; i < 32; i++) begin
      pilot_bit = state[24] ^ state[21];
      state = {state[23:0], pilot_bit};
      pilot_word[8 * (i / 8) + 7 - i % 8] = pilot_bit;
    end
    pilot_after = state;
  end

  eq_clock_gate u_build_gate (
    .clk         (clk),
    .enable      (building),
    .test_enable (scan_en),
    .gclk        (build_clk)
  );

  always_ff @(posedge build_clk or negedge rst_n) begin
    if (!rst_n) begin
      building <= 1'b1;
      build_addr <= 9'd0;
      pilot_state <= PILOT_SEED;
      reference_built <= 1'b0;
    end else begin
      pilot_state <= pilot_after;
      build_addr <= build_addr + 9'd1;
      if (build_addr == 9'(REFERENCE_WORDS - 1)) begin
        building <= 1'b0;
        reference_built <= 1'b1;
      end
    end
  end

  // A trainer run reads one reference throughout, so link accesses wait for the whole run.
  assign reference_free = !building && !ref_rd_en && !train_running && !train_start;

  always_comb begin
    ref_ram_select = 1'b0;
    ref_ram_write = 1'b0;
    ref_ram_mask = 4'b1111;
    ref_ram_addr = pending_addr[9:1];
    ref_ram_wdata = {pending_data, pending_data};
    if (building) begin
      ref_ram_select = 1'b1;
      ref_ram_write = 1'b1;
      ref_ram_addr = build_addr;
      ref_ram_wdata = pilot_word;
    end else if (ref_rd_en) begin
      ref_ram_select = 1'b1;
      ref_ram_addr = ref_rd_addr;
    end else if (link_reference) begin
      ref_ram_select = 1'b1;
      ref_ram_write = pending_write;
      ref_ram_mask = pending_addr[0] ? 4'b1100 : 4'b0011;
    end
  end

  assign ref_rd_data = ref_ram_rdata;

  // ---------------------------------------------------------------- snapshot control

  logic        snapshot_clk;
  logic        snapshot_active;
  logic        staging_live;
  logic        live_slot;
  logic        handover_slot;
  logic        copy_start;
  logic        copy_busy;
  logic [4:0]  copy_step;
  logic [2:0]  copy_slot;
  logic        copy_source;
  logic        copy_read;
  logic [3:0]  copy_word;
  logic [7:0]  slot_usable;
  logic        rollback_found;
  logic [2:0]  rollback_choice;
  logic        rollback_own;
  logic        rollback_wait;
  logic        rollback_go;
  logic        rollback_busy;
  logic [4:0]  rollback_step;
  logic [2:0]  rollback_slot;
  logic [11:0] rollback_hold;
  logic        rollback_read;
  logic        rollback_send;
  logic [4:0]  rollback_coef;
  logic        handover_grant;
  logic        tail_busy;
  logic [3:0]  tail_word;
  logic        handover_write;
  logic        handover_complete;
  logic [4:0]  handover_count;
  logic        armed_rollback;
  logic        armed_staged;
  logic        reload_pending;
  logic        reload_go;
  logic [2:0]  reload_count;
  logic        reload_last;
  logic        copy_done;
  logic        slot_clk;

  assign copy_start = verdict && verdict_good && staging_live;

  // slot to roll back to, the block's mode first and then the one below
  assign slot_usable = hold ? slot_held : slot_valid;

  always_comb begin
    rollback_found = 1'b1;
    rollback_choice = blk_mode;
    if (!slot_usable[blk_mode]) begin
      rollback_choice = blk_mode - 3'd1;
      rollback_found = blk_mode != 3'd0 && slot_usable[blk_mode - 3'd1];
    end
  end

  assign rollback_start = verdict && verdict_fade && control_rollback && rollback_found;

  assign snapshot_active = verdict || copy_busy || rollback_wait || rollback_busy;

  eq_clock_gate u_snapshot_gate (
    .clk         (clk),
    .enable      (snapshot_active),
    .test_enable (scan_en),
    .gclk        (snapshot_clk)
  );

  // Copy the 16 words two at a time (read, read, write, write), since read data lasts a single cycle.
  assign copy_read = !copy_step[1];
  assign copy_word = {copy_step[4:2], copy_step[0]};

  always_ff @(posedge snapshot_clk or negedge rst_n) begin
    if (!rst_n) begin
      copy_step <= 5'd0;
      copy_slot <= 3'd0;
      copy_source <= 1'b0;
      rollback_step <= 5'd0;
      rollback_slot <= 3'd0;
    end else begin
      if (copy_start) begin
        copy_step <= 5'd0;
        copy_slot <= blk_mode;
        copy_source <= live_slot;
      end else if (copy_busy) begin
        copy_step <= copy_step + 5'd1;
      end

      if (rollback_start) begin
        rollback_step <= 5'd0;
        rollback_slot <= rollback_choice;
      end else if (rollback_busy) begin
        rollback_step <= rollback_step + 5'd1;
      end
    end
  end

  // The rollback reads a word every other cycle. Its even coefficient is sent straight from the RAM
  // output and the odd one from the hold register a cycle later.
  assign rollback_read = rollback_busy && !rollback_step[0] && rollback_step < 5'(NCOEF);
  assign rollback_send = rollback_busy && rollback_step >= 5'd2;
  assign rollback_coef = rollback_step - 5'd2;

  always_ff @(posedge snapshot_clk) begin
    if (rollback_send && !rollback_coef[0]) begin
      rollback_hold <= snap_ram_rdata[27:16];
    end
  end

  // Narrow path. The held taps are read from the live set, so COEF reads wait during the reload.
  // A swap in a reload cycle changes the live tap at the edge that writes it, so that tap is read
  // from its shadow, the value it takes.
  assign coef_rd_forward = reload_busy && swap;
  assign rb_we = rollback_send || reload_busy;
  assign rb_index = reload_busy ? 5'(FFE_TAPS) + 5'(reload_count) : rollback_coef;
  assign rb_value = reload_busy ? dfe_coef_rd_value : rollback_coef[0] ? rollback_hold : snap_ram_rdata[11:0];

  // hand-over ownership
  assign handover_grant = ho_req && !ho_grant && !rollback_own && !rollback_start && !copy_busy && !copy_start
                       && !hold_start && !reload_pending && !reload_busy;
  assign handover_write = ho_we && ho_grant;
  assign handover_complete = handover_write && handover_count == 5'(NCOEF - 1);

  // A rollback waits for a hand-over in flight and for a running reload.
  assign rollback_go = rollback_wait && !ho_grant && !tail_busy && !reload_busy;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ho_grant <= 1'b0;
      handover_count <= 5'd0;
      handover_slot <= 1'b0;
      tail_busy <= 1'b0;
      tail_word <= 4'd0;
      staging_live <= 1'b0;
      live_slot <= 1'b0;
      copy_busy <= 1'b0;
      rollback_own <= 1'b0;
      rollback_wait <= 1'b0;
      rollback_busy <= 1'b0;
      armed <= 1'b0;
      armed_rollback <= 1'b0;
      armed_staged <= 1'b0;
      untrained <= 1'b1;
    end else begin
      // A hand-over waits while a rollback owns the shadows, a copy uses the RAM or the held taps
      // are due, and once granted it runs to the end.
      if (!ho_req) begin
        ho_grant <= 1'b0;
      end else if (handover_grant) begin
        ho_grant <= 1'b1;
      end

      if (!ho_grant) begin
        handover_count <= 5'd0;
      end else if (handover_write) begin
        handover_count <= handover_count + 5'd1;
      end

      // the staging slot that does not hold the live set
      if (handover_grant) begin
        handover_slot <= !live_slot;
      end

      // staging words past the last coefficient are written as zero after the stream
      if (handover_complete) begin
        tail_busy <= 1'b1;
        tail_word <= 4'(NCOEF / 2);
      end else if (tail_busy) begin
        tail_busy <= tail_word != 4'd15;
        tail_word <= tail_word + 4'd1;
      end

      // verdict copy of the live set's staging slot
      if (copy_start) begin
        copy_busy <= 1'b1;
      end else if (copy_done) begin
        copy_busy <= 1'b0;
      end

      // rollback, sent once any hand-over in flight has finished
      if (rollback_start) begin
        rollback_wait <= 1'b1;
      end else if (rollback_go) begin
        rollback_wait <= 1'b0;
      end

      if (rollback_go && !rollback_start) begin
        rollback_busy <= 1'b1;
      end else if (rollback_busy && rollback_step == 5'(NCOEF + 1)) begin
        rollback_busy <= 1'b0;
      end

      // Arm only for a whole set: the first coefficient of a stream disarms, the last arms.
      // The held taps leave the arm state alone.
      if (swap) begin
        armed <= 1'b0;
      end
      if ((rollback_send && rollback_coef == 5'd0) || (handover_write && handover_count == 5'd0)) begin
        armed <= 1'b0;
      end
      if (rollback_send && rollback_coef == 5'(NCOEF - 1)) begin
        armed <= 1'b1;
        armed_rollback <= 1'b1;
      end else if (handover_complete) begin
        armed <= 1'b1;
        armed_rollback <= 1'b0;
      end

      // swap point
      if (rollback_start) begin
        rollback_own <= 1'b1;
      end else if (swap && armed_rollback) begin
        rollback_own <= 1'b0;
      end

      if (swap) begin
        untrained <= 1'b0;
      end

      // An armed hand-over set whose taps were reloaded no longer matches its staging slot.
      if (handover_complete) begin
        armed_staged <= 1'b1;
      end else if (reload_go) begin
        armed_staged <= 1'b0;
      end

      // A swapped hand-over set is live in the slot it was written to until a good verdict stores it.
      if (copy_start) begin
        staging_live <= 1'b0;
      end else if (swap) begin
        staging_live <= !armed_rollback && armed_staged;
      end

      if (swap && !armed_rollback && armed_staged) begin
        live_slot <= handover_slot;
      end
    end
  end

  // slots stored by a copy, and those stored during the hold
  assign copy_done = copy_busy && copy_step == 5'd31;

  eq_clock_gate u_slot_gate (
    .clk         (clk),
    .enable      (hold_start || copy_done),
    .test_enable (scan_en),
    .gclk        (slot_clk)
  );

  always_ff @(posedge slot_clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_valid <= 8'd0;
      slot_held <= 8'd0;
    end else begin
      if (hold_start) begin
        slot_held <= 8'd0;
      end
      if (!copy_start && copy_done) begin
        slot_valid[copy_slot] <= 1'b1;
        if (hold) begin
          slot_held[copy_slot] <= 1'b1;
        end
      end
    end
  end

  // A rollback owns the shadows until its swap, so no other set may be swapped in before it.
  assign swap = swap_point && armed && (!rollback_own || armed_rollback);

  // Snapshot RAM: rollback, then copy, then hand-over, then the link. Words hold two 12-bit
  // coefficients and their top bits are always written as zero, so they are never read.
  assign snapshot_free = !rollback_wait && !rollback_busy && !copy_busy && !ho_grant && !tail_busy;

  always_comb begin
    snap_ram_select = 1'b0;
    snap_ram_write = 1'b0;
    snap_ram_mask = 4'b1111;
    snap_ram_addr = pending_addr[8:1];
    snap_ram_wdata = {4'd0, snap_ram_rdata[27:16], 4'd0, snap_ram_rdata[11:0]};
    if (rollback_read) begin
      snap_ram_select = 1'b1;
      snap_ram_addr = {1'b0, rollback_slot, rollback_step[4:1]};
    end else if (copy_busy) begin
      snap_ram_select = 1'b1;
      snap_ram_write = !copy_read;
      snap_ram_addr = copy_read ? {STAGING_PAIR, copy_source, copy_word} : {1'b0, copy_slot, copy_word};
    end else if (handover_write) begin
      snap_ram_select = 1'b1;
      snap_ram_write = 1'b1;
      snap_ram_mask = ho_index[0] ? 4'b1100 : 4'b0011;
      snap_ram_addr = {STAGING_PAIR, handover_slot, ho_index[4:1]};
      snap_ram_wdata = {4'd0, ho_value, 4'd0, ho_value};
    end else if (tail_busy) begin
      snap_ram_select = 1'b1;
      snap_ram_write = 1'b1;
      snap_ram_addr = {STAGING_PAIR, handover_slot, tail_word};
      snap_ram_wdata = 32'd0;
    end else if (link_snapshot) begin
      snap_ram_select = 1'b1;
    end
  end

  // ---------------------------------------------------------------- precoding hold

  // The hold starts when a link write arms precoding on while it is off. It ends when a swap point
  // turns precoding off, or a write leaves it off with nothing armed to turn it on. A write arming
  // precoding on in the swap point that turns it off ends the hold and starts a new one, as if the
  // write came a cycle later.
  assign precode_write = address_write[5'h0B];
  assign mode_set_write = address_write[5'h0E];
  assign precode_on_request = pending_data[15] && pending_data[14];
  assign precoding_next = precode_due ? precode_state : precoding;
  assign hold_end = hold && ((precode_due && !precode_state) || (precode_write && !precode_on_request && !precoding_next));
  assign hold_start = precode_write && precode_on_request && !precoding_next && (!hold || hold_end);

  // The reload of the live taps waits until no hand-over or rollback owns the shadows.
  assign reload_go = reload_pending && !hold_end && !reload_busy && !ho_grant && !rollback_own && !rollback_start;
  assign reload_last = reload_busy && reload_count == 3'd7;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hold <= 1'b0;
      reload_pending <= 1'b0;
      reload_busy <= 1'b0;
      reload_count <= 3'd0;
      taps_held <= 1'b0;
    end else begin
      if (hold_start) begin
        hold <= 1'b1;
      end else if (hold_end) begin
        hold <= 1'b0;
      end

      if (hold_start) begin
        reload_pending <= 1'b1;
      end else if (hold_end || reload_go) begin
        reload_pending <= 1'b0;
      end

      if (reload_go) begin
        reload_busy <= 1'b1;
        reload_count <= 3'd0;
      end else if (reload_busy) begin
        reload_busy <= !reload_last;
        reload_count <= reload_count + 3'd1;
      end

      if (hold_start || hold_end) begin
        taps_held <= 1'b0;
      end else if (reload_last && hold && !reload_pending) begin
        taps_held <= 1'b1;
      end
    end
  end

  // ---------------------------------------------------------------- coefficient bus

  assign coef_we = rb_we || handover_write;
  assign coef_index = rb_we ? rb_index : ho_index;
  assign coef_value = rb_we ? rb_value : ho_value;

  // ---------------------------------------------------------------- block sequence and counters

  function automatic logic [15:0] saturate(input logic [15:0] count);
    return (count != 16'hFFFF) ? count + 16'd1 : count;
  endfunction

  logic block_clk;
  logic s1_misses_clk;
  logic abandoned_clk;
  logic reports_lost_clk;
  logic rollbacks_clk;
  logic handovers_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      precoding <= 1'b0;
      blk_mode <= 3'd0;
    end else begin
      if (precode_due) begin
        precoding <= precode_state;
      end

      if (mode_due) begin
        blk_mode <= mode_set_mode;
      end
    end
  end

  // A lock comes through the correlator's adders, too late for a clock gate, so the block
  // counter's gate opens in every unlocked cycle and the lock still picks the load.
  eq_clock_gate u_block_gate (
    .clk         (clk),
    .enable      (!locked || swap_point),
    .test_enable (scan_en),
    .gclk        (block_clk)
  );

  always_ff @(posedge block_clk or negedge rst_n) begin
    if (!rst_n) begin
      block_number <= 12'd0;
    end else if (lock_acquired) begin
      block_number <= 12'd0;
    end else if (swap_point) begin
      block_number <= block_next;
    end
  end

  // event counters
  eq_clock_gate u_s1_misses_gate (
    .clk         (clk),
    .enable      (miss_pulse),
    .test_enable (scan_en),
    .gclk        (s1_misses_clk)
  );

  always_ff @(posedge s1_misses_clk or negedge rst_n) begin
    if (!rst_n) begin
      s1_misses <= 16'd0;
    end else begin
      s1_misses <= saturate(s1_misses);
    end
  end

  eq_clock_gate u_abandoned_gate (
    .clk         (clk),
    .enable      (train_abandoned),
    .test_enable (scan_en),
    .gclk        (abandoned_clk)
  );

  always_ff @(posedge abandoned_clk or negedge rst_n) begin
    if (!rst_n) begin
      abandoned <= 16'd0;
    end else begin
      abandoned <= saturate(abandoned);
    end
  end

  eq_clock_gate u_reports_lost_gate (
    .clk         (clk),
    .enable      (report_lost),
    .test_enable (scan_en),
    .gclk        (reports_lost_clk)
  );

  always_ff @(posedge reports_lost_clk or negedge rst_n) begin
    if (!rst_n) begin
      reports_lost <= 16'd0;
    end else begin
      reports_lost <= saturate(reports_lost);
    end
  end

  eq_clock_gate u_rollbacks_gate (
    .clk         (clk),
    .enable      (rollback_start),
    .test_enable (scan_en),
    .gclk        (rollbacks_clk)
  );

  always_ff @(posedge rollbacks_clk or negedge rst_n) begin
    if (!rst_n) begin
      rollbacks <= 16'd0;
    end else begin
      rollbacks <= saturate(rollbacks);
    end
  end

  eq_clock_gate u_handovers_gate (
    .clk         (clk),
    .enable      (handover_complete),
    .test_enable (scan_en),
    .gclk        (handovers_clk)
  );

  always_ff @(posedge handovers_clk or negedge rst_n) begin
    if (!rst_n) begin
      handovers <= 16'd0;
    end else begin
      handovers <= saturate(handovers);
    end
  end

endmodule
