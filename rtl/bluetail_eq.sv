// Bluetail-EQ adaptive receive equalizer, top level.

module bluetail_eq #(
  parameter int FFE_TAPS = 12
) (
  input  logic        sym_clk,
  input  logic        sym_rst_n,
  input  logic        rx_valid,
  input  logic [7:0]  rx_sample0,
  input  logic [7:0]  rx_sample1,
  output logic        dec_valid,
  output logic [7:0]  dec_soft,
  output logic [3:0]  dec_level,
  output logic [5:0]  dec_flags,
  input  logic        sys_clk,
  input  logic        sys_rst_n,
  input  logic        cfg_in_valid,
  output logic        cfg_in_ready,
  input  logic [15:0] cfg_in_data,
  output logic        cfg_out_valid,
  input  logic        cfg_out_ready,
  output logic [15:0] cfg_out_data,
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  // chains are stitched after placement
  assign scan_out = 8'd0;

  // ---------------------------------------------------------------- resets

  logic rst_n;
  logic sys_channel_rst_n;
  logic sys_link_rst_n;

  eq_reset_sync u_sym_reset (
    .clk       (sym_clk),
    .rst_n_in  (sym_rst_n),
    .test_mode (test_mode),
    .rst_n     (rst_n)
  );

  // The link's sys_clk flops that carry the crossing take sym_rst_n alone, so a sys_clk reset
  // never takes back a toggle that the sym_clk half may already have seen.
  eq_reset_sync u_sys_channel_reset (
    .clk       (sys_clk),
    .rst_n_in  (sym_rst_n),
    .test_mode (test_mode),
    .rst_n     (sys_channel_rst_n)
  );

  // The parser's live level and the sender take either reset, so the link's ports drop at once.
  eq_reset_sync u_sys_link_reset (
    .clk       (sys_clk),
    .rst_n_in  (sys_rst_n && sym_rst_n),
    .test_mode (test_mode),
    .rst_n     (sys_link_rst_n)
  );

  // ---------------------------------------------------------------- live equalizer

  localparam int GROUP_BITS = FFE_TAPS / 4 * 22;

  logic [7:0]            new_sample0;
  logic [7:0]            new_sample1;
  logic [7:0]            cur_sample0;
  logic [7:0]            cur_sample1;
  logic [GROUP_BITS-1:0] group_sum;
  logic                  coef_we;
  logic [4:0]            coef_index;
  logic [11:0]           coef_value;
  logic                  swap;
  logic [4:0]            coef_rd_index;
  logic                  coef_rd_forward;
  logic [11:0]           ffe_coef_rd_value;
  logic [11:0]           dfe_coef_rd_value;
  logic                  blk_precode;
  logic                  untrained;

  logic                  new_locked;
  logic                  new_valid;
  logic [2:0]            new_seg;
  logic                  new_block_start;
  logic [6:0]            new_s1_index;
  logic [10:0]           new_s2_index;
  logic                  new_s2_last;
  logic                  new_lock_start;

  logic                  meas_valid;
  logic [21:0]           meas_y;
  logic [8:0]            meas_a;
  logic                  meas_clear;
  logic                  meas_last;

  logic             verdict;
  logic             verdict_good;
  logic             verdict_fade;
  logic [15:0]      ep;
  logic [2:0]       next_mode;
  logic [2:0]       blk_mode;
  logic             mode_load;
  logic [2:0]       mode_next;
  logic [7:0][15:0] mode_thresh;
  logic [15:0]      fade_thresh;
  logic [3:0]       hysteresis;
  logic             force_enable;
  logic [2:0]       forced_mode;

  eq_ffe #(
    .FFE_TAPS (FFE_TAPS)
  ) u_ffe (
    .clk           (sym_clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .rx_valid      (rx_valid),
    .rx_sample0    (rx_sample0),
    .rx_sample1    (rx_sample1),
    .new_sample0   (new_sample0),
    .new_sample1   (new_sample1),
    .cur_sample0   (cur_sample0),
    .cur_sample1   (cur_sample1),
    .coef_we       (coef_we),
    .coef_index    (coef_index),
    .coef_value    (coef_value),
    .swap          (swap),
    .group_sum     (group_sum),
    .coef_rd_index (coef_rd_index),
    .coef_rd_value (ffe_coef_rd_value)
  );

  eq_dfe #(
    .FFE_TAPS (FFE_TAPS)
  ) u_dfe (
    .clk             (sym_clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .group_sum       (group_sum),
    .new_locked      (new_locked),
    .new_valid       (new_valid),
    .new_seg         (new_seg),
    .new_block_start (new_block_start),
    .new_s1_index    (new_s1_index),
    .new_s2_index    (new_s2_index),
    .new_s2_last     (new_s2_last),
    .new_lock_start  (new_lock_start),
    .mode_load       (mode_load),
    .mode_next       (mode_next),
    .blk_precode     (blk_precode),
    .untrained       (untrained),
    .coef_we         (coef_we),
    .coef_index      (coef_index),
    .coef_value      (coef_value),
    .swap            (swap),
    .coef_rd_index   (coef_rd_index),
    .coef_rd_forward (coef_rd_forward),
    .coef_rd_value   (dfe_coef_rd_value),
    .dec_valid       (dec_valid),
    .dec_soft        (dec_soft),
    .dec_level       (dec_level),
    .dec_flags       (dec_flags),
    .meas_valid      (meas_valid),
    .meas_y          (meas_y),
    .meas_a          (meas_a),
    .meas_clear      (meas_clear),
    .meas_last       (meas_last)
  );

  // ---------------------------------------------------------------- block timing and mode

  logic        swap_point;
  logic        capture_we;
  logic [10:0] capture_entry;
  logic        locked;
  logic        phase;
  logic [7:0]  gain;
  logic        miss_pulse;
  logic        lock_lost_pulse;
  logic [13:0] payload_len;
  logic [7:0]  corr_thresh;
  logic [3:0]  miss_limit;

  eq_corr u_corr (
    .clk             (sym_clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .rx_valid        (rx_valid),
    .new_sample0     (new_sample0),
    .new_sample1     (new_sample1),
    .cur_sample0     (cur_sample0),
    .cur_sample1     (cur_sample1),
    .payload_len     (payload_len),
    .corr_thresh     (corr_thresh),
    .miss_limit      (miss_limit),
    .new_locked      (new_locked),
    .new_valid       (new_valid),
    .new_seg         (new_seg),
    .new_block_start (new_block_start),
    .new_s1_index    (new_s1_index),
    .new_s2_index    (new_s2_index),
    .new_s2_last     (new_s2_last),
    .new_lock_start  (new_lock_start),
    .swap_point      (swap_point),
    .capture_we      (capture_we),
    .capture_entry   (capture_entry),
    .capture_last    (),
    .locked          (locked),
    .phase           (phase),
    .gain            (gain),
    .miss_pulse      (miss_pulse),
    .lock_lost_pulse (lock_lost_pulse),
    .block_wrap      ()
  );

  eq_snr u_snr (
    .clk          (sym_clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .meas_valid   (meas_valid),
    .meas_y       (meas_y),
    .meas_a       (meas_a),
    .meas_clear   (meas_clear),
    .meas_last    (meas_last),
    .cur_mode     (blk_mode),
    .mode_thresh  (mode_thresh),
    .fade_thresh  (fade_thresh),
    .hysteresis   (hysteresis),
    .force_enable (force_enable),
    .forced_mode  (forced_mode),
    .verdict      (verdict),
    .verdict_good (verdict_good),
    .verdict_fade (verdict_fade),
    .ep           (ep),
    .next_mode    (next_mode)
  );

  // ---------------------------------------------------------------- trainer

  logic        train_start;
  logic        train_running;
  logic        train_abandoned;
  logic [3:0]  train_epochs;
  logic [3:0]  mu_ffe;
  logic [3:0]  mu_dfe;
  logic [27:0] freeze;
  logic        cap_rd_en;
  logic        cap_rd_select;
  logic [10:0] cap_rd_entry;
  logic [7:0]  cap_rd_data0;
  logic [7:0]  cap_rd_data1;
  logic        ref_rd_en;
  logic [8:0]  ref_rd_addr;
  logic [31:0] ref_rd_data;
  logic        ho_req;
  logic        ho_grant;
  logic        ho_we;
  logic [4:0]  ho_index;
  logic [11:0] ho_value;
  logic        rb_we;
  logic [4:0]  rb_index;
  logic [11:0] rb_value;
  logic        rollback_start;
  logic        hold_start;

  eq_lms #(
    .FFE_TAPS (FFE_TAPS)
  ) u_lms (
    .clk                 (sym_clk),
    .rst_n               (rst_n),
    .scan_en             (scan_en),
    .start               (train_start),
    .epochs              (train_epochs),
    .mu_ffe              (mu_ffe),
    .mu_dfe              (mu_dfe),
    .freeze              (freeze),
    .capture_we          (capture_we),
    .lock_lost           (lock_lost_pulse),
    .rollback_start      (rollback_start),
    .hold_start          (hold_start),
    .cap_rd_en           (cap_rd_en),
    .cap_rd_select       (cap_rd_select),
    .cap_rd_entry        (cap_rd_entry),
    .cap_rd_data0        (cap_rd_data0),
    .cap_rd_data1        (cap_rd_data1),
    .ref_rd_en           (ref_rd_en),
    .ref_rd_addr         (ref_rd_addr),
    .ref_rd_data         (ref_rd_data),
    .ho_req              (ho_req),
    .ho_grant            (ho_grant),
    .ho_we               (ho_we),
    .ho_index            (ho_index),
    .ho_value            (ho_value),
    .rb_we               (rb_we),
    .rb_index            (rb_index),
    .rb_value            (rb_value),
    .running             (train_running),
    .abandoned_pulse     (train_abandoned),
    .handover_done_pulse ()
  );

  // ---------------------------------------------------------------- control and link

  logic             req_ready;
  logic             req_valid;
  logic             req_write;
  logic [13:0]      req_addr;
  logic [15:0]      req_data;
  logic             req_done;
  logic [15:0]      req_rdata;
  logic             report_valid;
  logic [15:0]      report_word0;
  logic [15:0]      report_word1;
  logic             report_lost;

  logic [3:0]       cap_ram_select;
  logic [3:0]       cap_ram_write;
  logic [3:0][9:0]  cap_ram_addr;
  logic [3:0][7:0]  cap_ram_wdata;
  logic [3:0][7:0]  cap_ram_rdata;
  logic             ref_ram_select;
  logic             ref_ram_write;
  logic [3:0]       ref_ram_mask;
  logic [8:0]       ref_ram_addr;
  logic [31:0]      ref_ram_wdata;
  logic [31:0]      ref_ram_rdata;
  logic             snap_ram_select;
  logic             snap_ram_write;
  logic [3:0]       snap_ram_mask;
  logic [7:0]       snap_ram_addr;
  logic [31:0]      snap_ram_wdata;
  logic [31:0]      snap_ram_rdata;

  eq_ctrl #(
    .FFE_TAPS (FFE_TAPS)
  ) u_ctrl (
    .clk               (sym_clk),
    .rst_n             (rst_n),
    .scan_en           (scan_en),
    .req_ready         (req_ready),
    .req_valid         (req_valid),
    .req_write         (req_write),
    .req_addr          (req_addr),
    .req_data          (req_data),
    .req_done          (req_done),
    .req_rdata         (req_rdata),
    .report_valid      (report_valid),
    .report_word0      (report_word0),
    .report_word1      (report_word1),
    .report_lost       (report_lost),
    .payload_len       (payload_len),
    .corr_thresh       (corr_thresh),
    .miss_limit        (miss_limit),
    .mode_thresh       (mode_thresh),
    .fade_thresh       (fade_thresh),
    .hysteresis        (hysteresis),
    .force_enable      (force_enable),
    .forced_mode       (forced_mode),
    .train_epochs      (train_epochs),
    .mu_ffe            (mu_ffe),
    .mu_dfe            (mu_dfe),
    .freeze            (freeze),
    .locked            (locked),
    .phase             (phase),
    .gain              (gain),
    .miss_pulse        (miss_pulse),
    .new_lock_start    (new_lock_start),
    .swap_point        (swap_point),
    .capture_we        (capture_we),
    .capture_entry     (capture_entry),
    .cur_sample0       (cur_sample0),
    .cur_sample1       (cur_sample1),
    .verdict           (verdict),
    .verdict_good      (verdict_good),
    .verdict_fade      (verdict_fade),
    .ep                (ep),
    .next_mode         (next_mode),
    .coef_we           (coef_we),
    .coef_index        (coef_index),
    .coef_value        (coef_value),
    .swap              (swap),
    .blk_mode          (blk_mode),
    .mode_load         (mode_load),
    .mode_next         (mode_next),
    .blk_precode       (blk_precode),
    .untrained         (untrained),
    .coef_rd_index     (coef_rd_index),
    .coef_rd_forward   (coef_rd_forward),
    .ffe_coef_rd_value (ffe_coef_rd_value),
    .dfe_coef_rd_value (dfe_coef_rd_value),
    .train_start       (train_start),
    .train_running     (train_running),
    .train_abandoned   (train_abandoned),
    .cap_rd_en         (cap_rd_en),
    .cap_rd_select     (cap_rd_select),
    .cap_rd_entry      (cap_rd_entry),
    .cap_rd_data0      (cap_rd_data0),
    .cap_rd_data1      (cap_rd_data1),
    .ref_rd_en         (ref_rd_en),
    .ref_rd_addr       (ref_rd_addr),
    .ref_rd_data       (ref_rd_data),
    .ho_req            (ho_req),
    .ho_grant          (ho_grant),
    .ho_we             (ho_we),
    .ho_index          (ho_index),
    .ho_value          (ho_value),
    .rb_we             (rb_we),
    .rb_index          (rb_index),
    .rb_value          (rb_value),
    .rollback_start    (rollback_start),
    .hold_start        (hold_start),
    .cap_ram_select    (cap_ram_select),
    .cap_ram_write     (cap_ram_write),
    .cap_ram_addr      (cap_ram_addr),
    .cap_ram_wdata     (cap_ram_wdata),
    .cap_ram_rdata     (cap_ram_rdata),
    .ref_ram_select    (ref_ram_select),
    .ref_ram_write     (ref_ram_write),
    .ref_ram_mask      (ref_ram_mask),
    .ref_ram_addr      (ref_ram_addr),
    .ref_ram_wdata     (ref_ram_wdata),
    .ref_ram_rdata     (ref_ram_rdata),
    .snap_ram_select   (snap_ram_select),
    .snap_ram_write    (snap_ram_write),
    .snap_ram_mask     (snap_ram_mask),
    .snap_ram_addr     (snap_ram_addr),
    .snap_ram_wdata    (snap_ram_wdata),
    .snap_ram_rdata    (snap_ram_rdata)
  );

  eq_link u_link (
    .sys_clk       (sys_clk),
    .sys_rst_n     (sys_link_rst_n),
    .cfg_in_valid  (cfg_in_valid),
    .cfg_in_ready  (cfg_in_ready),
    .cfg_in_data   (cfg_in_data),
    .cfg_out_valid (cfg_out_valid),
    .cfg_out_ready (cfg_out_ready),
    .cfg_out_data  (cfg_out_data),
    .channel_rst_n (sys_channel_rst_n),
    .sym_clk       (sym_clk),
    .sym_rst_n     (rst_n),
    .req_ready     (req_ready),
    .req_valid     (req_valid),
    .req_write     (req_write),
    .req_addr      (req_addr),
    .req_data      (req_data),
    .req_done      (req_done),
    .req_rdata     (req_rdata),
    .report_valid  (report_valid),
    .report_word0  (report_word0),
    .report_word1  (report_word1),
    .report_lost   (report_lost),
    .scan_en       (scan_en)
  );

  // ---------------------------------------------------------------- memories

  eq_sram_1024x8 u_capture_ram0 (
    .clk       (sym_clk),
    .test_mode (test_mode),
    .scan_en   (scan_en),
    .select    (cap_ram_select[0]),
    .write     (cap_ram_write[0]),
    .addr      (cap_ram_addr[0]),
    .wdata     (cap_ram_wdata[0]),
    .rdata     (cap_ram_rdata[0])
  );

  eq_sram_1024x8 u_capture_ram1 (
    .clk       (sym_clk),
    .test_mode (test_mode),
    .scan_en   (scan_en),
    .select    (cap_ram_select[1]),
    .write     (cap_ram_write[1]),
    .addr      (cap_ram_addr[1]),
    .wdata     (cap_ram_wdata[1]),
    .rdata     (cap_ram_rdata[1])
  );

  eq_sram_1024x8 u_capture_ram2 (
    .clk       (sym_clk),
    .test_mode (test_mode),
    .scan_en   (scan_en),
    .select    (cap_ram_select[2]),
    .write     (cap_ram_write[2]),
    .addr      (cap_ram_addr[2]),
    .wdata     (cap_ram_wdata[2]),
    .rdata     (cap_ram_rdata[2])
  );

  eq_sram_1024x8 u_capture_ram3 (
    .clk       (sym_clk),
    .test_mode (test_mode),
    .scan_en   (scan_en),
    .select    (cap_ram_select[3]),
    .write     (cap_ram_write[3]),
    .addr      (cap_ram_addr[3]),
    .wdata     (cap_ram_wdata[3]),
    .rdata     (cap_ram_rdata[3])
  );

  eq_sram_512x32 u_reference_ram (
    .clk       (sym_clk),
    .test_mode (test_mode),
    .scan_en   (scan_en),
    .select    (ref_ram_select),
    .write     (ref_ram_write),
    .mask      (ref_ram_mask),
    .addr      (ref_ram_addr),
    .wdata     (ref_ram_wdata),
    .rdata     (ref_ram_rdata)
  );

  eq_sram_256x32 u_snapshot_ram (
    .clk       (sym_clk),
    .test_mode (test_mode),
    .scan_en   (scan_en),
    .select    (snap_ram_select),
    .write     (snap_ram_write),
    .mask      (snap_ram_mask),
    .addr      (snap_ram_addr),
    .wdata     (snap_ram_wdata),
    .rdata     (snap_ram_rdata)
  );

endmodule
