// Packet link between sys_clk and the sym_clk register file.
//
// The sys_clk half parses request packets into held words and flips a request toggle, which the
// sym_clk half sees through eq_sync before it passes the request to the register file and flips the
// acknowledge toggle, with read data in a held word of its own. Rate reports cross the same way in
// their own held words, and the sender puts out read responses ahead of reports. A sys_clk reset
// clears only the parser's live level and the sender, and the sym_clk half learns of it from live
// through eq_sync, so each half decides in its own clock what becomes of a request or report.

module eq_link (
  // sys_clk half
  input  logic        sys_clk,
  input  logic        sys_rst_n,
  input  logic        channel_rst_n,
  input  logic        cfg_in_valid,
  output logic        cfg_in_ready,
  input  logic [15:0] cfg_in_data,
  output logic        cfg_out_valid,
  input  logic        cfg_out_ready,
  output logic [15:0] cfg_out_data,

  // sym_clk half
  input  logic        sym_clk,
  input  logic        sym_rst_n,
  input  logic        req_ready,
  output logic        req_valid,
  output logic        req_write,
  output logic [13:0] req_addr,
  output logic [15:0] req_data,
  input  logic        req_done,
  input  logic [15:0] req_rdata,
  input  logic        report_valid,
  input  logic [15:0] report_word0,
  input  logic [15:0] report_word1,
  output logic        report_lost,

  input  logic        scan_en
);

  // held words, no reset
  logic        hold_write;
  logic [13:0] hold_addr;
  logic [15:0] hold_data;
  logic [15:0] hold_rdata;
  logic [15:0] hold_report0;
  logic [15:0] hold_report1;

  // toggles, levels and their synchronized copies
  logic req_toggle;
  logic req_toggle_sym;
  logic ack_toggle;
  logic ack_toggle_sys;
  logic report_toggle;
  logic report_toggle_sys;
  logic report_ack;
  logic report_ack_sym;
  logic live;
  logic live_sym;
  logic live_echo;
  logic echo_down;

  eq_sync u_req_sync (
    .clk   (sym_clk),
    .rst_n (sym_rst_n),
    .d     (req_toggle),
    .q     (req_toggle_sym)
  );

  eq_sync u_ack_sync (
    .clk   (sys_clk),
    .rst_n (channel_rst_n),
    .d     (ack_toggle),
    .q     (ack_toggle_sys)
  );

  eq_sync u_report_sync (
    .clk   (sys_clk),
    .rst_n (channel_rst_n),
    .d     (report_toggle),
    .q     (report_toggle_sys)
  );

  eq_sync u_report_ack_sync (
    .clk   (sym_clk),
    .rst_n (sym_rst_n),
    .d     (report_ack),
    .q     (report_ack_sym)
  );

  eq_sync u_live_sync (
    .clk   (sym_clk),
    .rst_n (sym_rst_n),
    .d     (live),
    .q     (live_sym)
  );

  eq_sync u_live_echo_sync (
    .clk   (sys_clk),
    .rst_n (channel_rst_n),
    .d     (live_sym),
    .q     (live_echo)
  );

  // ---------------------------------------------------------------- sys_clk half

  typedef enum logic [2:0] {
    IN_HEADER,
    IN_DATA,
    IN_ISSUE,
    IN_WAIT,
    IN_RESPONSE
  } in_state_t;

  typedef enum logic [2:0] {
    OUT_IDLE,
    OUT_RESPONSE0,
    OUT_RESPONSE1,
    OUT_REPORT0,
    OUT_REPORT1
  } out_state_t;

  in_state_t  in_state;
  out_state_t out_state;
  logic       link_up;
  logic       request_open;
  logic       open_settled;
  logic       load_free;
  logic       header_load;
  logic       data_load;
  logic       in_take;
  logic       out_take;
  logic       response_wait;
  logic       report_wait;

  assign link_up = live && live_echo;
  assign request_open = req_toggle != ack_toggle_sys;
  assign load_free = !request_open || open_settled;
  assign header_load = cfg_in_valid && load_free && in_state == IN_HEADER;
  assign data_load = cfg_in_valid && load_free && in_state == IN_DATA;
  assign cfg_in_ready = link_up && load_free && (in_state == IN_HEADER || in_state == IN_DATA);
  assign in_take = cfg_in_valid && cfg_in_ready;
  assign out_take = cfg_out_valid && cfg_out_ready;
  assign response_wait = in_state == IN_RESPONSE;
  assign report_wait = link_up && report_toggle_sys != report_ack;

  // request held words
  // They load whenever a word is presented and no request is open, taken or not, so a flip of the
  // request toggle always comes with the words it announces.
  always_ff @(posedge sys_clk) begin
    if (header_load) begin
      hold_write <= !cfg_in_data[15];
      hold_addr <= cfg_in_data[13:0];
    end
    if (data_load) begin
      hold_data <= cfg_in_data;
    end
  end

  // live level
  // After a reset, live rises only once the sym_clk half's copy has been seen low at two edges.
  // A report toggle flipped before that half saw the reset has crossed by then, and is absorbed.
  always_ff @(posedge sys_clk or negedge sys_rst_n) begin
    if (!sys_rst_n) begin
      echo_down <= 1'b0;
      live <= 1'b0;
    end else begin
      echo_down <= !live_echo;
      if (echo_down && !live_echo) begin
        live <= 1'b1;
      end
    end
  end

  // request open across a reset
  // A request still open after a sys_clk reset was either taken by the sym_clk half, which copied
  // its words, or is dropped there once that half sees live low. From then on the held words may
  // take the next packet, whose toggle flip waits in IN_ISSUE for the old acknowledge.
  always_ff @(posedge sys_clk or negedge channel_rst_n) begin
    if (!channel_rst_n) begin
      open_settled <= 1'b0;
    end else begin
      open_settled <= request_open && (open_settled || !live_echo);
    end
  end

  // packet parser
  // The state and the request toggle take sym_rst_n alone. sys_rst_n clears live at once and the
  // state at the next edge, so the held words' enables never move between edges, and at an edge
  // where live falls the toggle alone decides whether the last word was taken.
  always_ff @(posedge sys_clk or negedge channel_rst_n) begin
    if (!channel_rst_n) begin
      in_state <= IN_HEADER;
      req_toggle <= 1'b0;
    end else if (!live) begin
      in_state <= IN_HEADER;
    end else begin
      case (in_state)
        IN_HEADER: begin
          if (in_take && cfg_in_data[15:14] == 2'b01) begin
            in_state <= IN_DATA;
          end else if (in_take && cfg_in_data[15:14] == 2'b10 && request_open) begin
            in_state <= IN_ISSUE;
          end else if (in_take && cfg_in_data[15:14] == 2'b10) begin
            in_state <= IN_WAIT;
            req_toggle <= !req_toggle;
          end
        end
        IN_DATA: begin
          if (in_take && request_open) begin
            in_state <= IN_ISSUE;
          end else if (in_take) begin
            in_state <= IN_WAIT;
            req_toggle <= !req_toggle;
          end
        end
        IN_ISSUE: begin
          if (!request_open) begin
            in_state <= IN_WAIT;
            req_toggle <= !req_toggle;
          end
        end
        IN_WAIT: begin
          if (!request_open && hold_write) begin
            in_state <= IN_HEADER;
          end else if (!request_open) begin
            in_state <= IN_RESPONSE;
          end
        end
        default: begin
          if (out_take && out_state == OUT_RESPONSE1) begin
            in_state <= IN_HEADER;
          end
        end
      endcase
    end
  end

  // sender
  always_ff @(posedge sys_clk or negedge sys_rst_n) begin
    if (!sys_rst_n) begin
      out_state <= OUT_IDLE;
      cfg_out_valid <= 1'b0;
      cfg_out_data <= 16'd0;
    end else begin
      case (out_state)
        OUT_IDLE: begin
          if (response_wait) begin
            out_state <= OUT_RESPONSE0;
            cfg_out_valid <= 1'b1;
            cfg_out_data <= {2'b10, hold_addr};
          end else if (report_wait) begin
            out_state <= OUT_REPORT0;
            cfg_out_valid <= 1'b1;
            cfg_out_data <= hold_report0;
          end
        end
        OUT_RESPONSE0: begin
          if (out_take) begin
            out_state <= OUT_RESPONSE1;
            cfg_out_data <= hold_rdata;
          end
        end
        OUT_REPORT0: begin
          if (out_take) begin
            out_state <= OUT_REPORT1;
            cfg_out_data <= hold_report1;
          end
        end
        default: begin
          if (out_take) begin
            out_state <= OUT_IDLE;
            cfg_out_valid <= 1'b0;
          end
        end
      endcase
    end
  end

  // report acknowledge
  // Until live rises, the acknowledge follows the report toggle, so a report that was waiting,
  // half sent or still crossing when sys_rst_n fell is dropped.
  always_ff @(posedge sys_clk or negedge channel_rst_n) begin
    if (!channel_rst_n) begin
      report_ack <= 1'b0;
    end else if (!live) begin
      report_ack <= report_toggle_sys;
    end else if (out_take && out_state == OUT_REPORT1) begin
      report_ack <= !report_ack;
    end
  end

  // ---------------------------------------------------------------- sym_clk half

  logic req_seen;
  logic request_new;
  logic request_drop;
  logic report_busy;
  logic report_load;
  logic rdata_clk;
  logic report_clk;

  // While the sys_clk half is down, no request is taken, one not yet taken is acknowledged without
  // being made, and a verdict makes no report and counts none.
  assign request_new = req_toggle_sym != req_seen;
  assign request_drop = request_new && !live_sym;
  assign req_valid = request_new && req_ready && live_sym;
  assign req_write = hold_write;
  assign req_addr = hold_addr;
  assign req_data = hold_data;
  assign report_busy = report_toggle != report_ack_sym;
  assign report_lost = report_valid && report_busy && live_sym;
  assign report_load = report_valid && !report_busy && live_sym;

  eq_clock_gate u_rdata_gate (
    .clk         (sym_clk),
    .enable      (req_done),
    .test_enable (scan_en),
    .gclk        (rdata_clk)
  );

  always_ff @(posedge rdata_clk) begin
    hold_rdata <= req_rdata;
  end

  eq_clock_gate u_report_gate (
    .clk         (sym_clk),
    .enable      (report_load),
    .test_enable (scan_en),
    .gclk        (report_clk)
  );

  always_ff @(posedge report_clk) begin
    hold_report0 <= report_word0;
    hold_report1 <= report_word1;
  end

  always_ff @(posedge sym_clk or negedge sym_rst_n) begin
    if (!sym_rst_n) begin
      req_seen <= 1'b0;
      ack_toggle <= 1'b0;
      report_toggle <= 1'b0;
    end else begin
      if (req_valid || request_drop) begin
        req_seen <= req_toggle_sym;
      end
      if (request_drop) begin
        ack_toggle <= req_toggle_sym;
      end else if (req_done) begin
        ack_toggle <= req_seen;
      end
      if (report_load) begin
        report_toggle <= !report_toggle;
      end
    end
  end

endmodule
