`timescale 1ns/1ps
// Resets of either side of eq_link against every moment of a request

module link_reset_tb;

  localparam real SYM_PERIOD = 12.5;
  localparam int ERRORS_SHOWN = 30;
  localparam real REPORT_DEADLINE = 3000.0;

  real sys_period;
  int trials;

  initial begin
    if (!$value$plusargs("sys_period=%f", sys_period)) sys_period = 20.0;
    if (!$value$plusargs("trials=%d", trials)) trials = 6000;
  end

  // clocks
  logic sym_clk = 0;
  logic sys_clk = 0;

  always #(SYM_PERIOD / 2) sym_clk = ~sym_clk;

  initial begin
    #3.3;
    forever #(sys_period / 2) sys_clk = ~sys_clk;
  end

  // resets, wired as in bluetail_eq
  logic sym_rst_n = 0;
  logic sys_rst_n = 0;
  logic rst_n;
  logic sys_channel_rst_n;
  logic sys_link_rst_n;

  eq_reset_sync u_sym_reset (
    .clk       (sym_clk),
    .rst_n_in  (sym_rst_n),
    .test_mode (1'b0),
    .rst_n     (rst_n)
  );

  eq_reset_sync u_sys_channel_reset (
    .clk       (sys_clk),
    .rst_n_in  (sym_rst_n),
    .test_mode (1'b0),
    .rst_n     (sys_channel_rst_n)
  );

  eq_reset_sync u_sys_link_reset (
    .clk       (sys_clk),
    .rst_n_in  (sys_rst_n && sym_rst_n),
    .test_mode (1'b0),
    .rst_n     (sys_link_rst_n)
  );

  // link
  logic        cfg_in_valid;
  logic        cfg_in_ready;
  logic [15:0] cfg_in_data;
  logic        cfg_out_valid;
  logic        cfg_out_ready;
  logic [15:0] cfg_out_data;
  logic        req_ready;
  logic        req_valid;
  logic        req_write;
  logic [13:0] req_addr;
  logic [15:0] req_data;
  logic        req_done;
  logic [15:0] req_rdata;
  logic        report_valid;
  logic [15:0] report_word0;
  logic [15:0] report_word1;
  logic        report_lost;

  eq_link dut (
    .sys_clk       (sys_clk),
    .sys_rst_n     (sys_link_rst_n),
    .channel_rst_n (sys_channel_rst_n),
    .cfg_in_valid  (cfg_in_valid),
    .cfg_in_ready  (cfg_in_ready),
    .cfg_in_data   (cfg_in_data),
    .cfg_out_valid (cfg_out_valid),
    .cfg_out_ready (cfg_out_ready),
    .cfg_out_data  (cfg_out_data),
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
    .scan_en       (1'b0)
  );

  // errors
  int errors = 0;
  string first_error = "";

  function automatic void fail(input string text);
    errors++;
    if (errors == 1) first_error = text;
    if (errors <= ERRORS_SHOWN) $display("%0t ERROR %s", $realtime, text);
  endfunction

  // what the host has sent
  int written_address [int];
  bit write_sent [int];
  logic last_sent = 0;
  logic last_write;
  logic [3:0] last_address;
  logic [15:0] last_data;

  // register file on sym_clk
  // Each access takes 0 to 30 clocks, and one in eight 100 to 1500, so that requests still open
  // at a reset meet the next packet.
  logic [15:0] registers [16];
  logic pending;
  int countdown;
  logic pending_write;
  logic [3:0] pending_address;
  logic [15:0] pending_data;
  bit applied [int];
  logic [3:0] read_address;
  logic [15:0] read_value;
  int accesses = 0;

  assign req_ready = !pending;

  always_ff @(posedge sym_clk or negedge rst_n) begin
    if (!rst_n) begin
      pending <= 1'b0;
      req_done <= 1'b0;
      for (int index = 0; index < 16; index++) registers[index] <= 16'd0;
    end else begin
      req_done <= 1'b0;
      if (req_valid) begin
        if (pending) fail("req_valid while an access is pending");
        if (!last_sent || req_write != last_write || req_addr[3:0] != last_address || (req_write && req_data != last_data))
          fail($sformatf("request taken as %0d %0d %04h, the last one sent is %0d %0d %04h",
                         req_write, req_addr[3:0], req_data, last_write, last_address, last_data));
        pending <= 1'b1;
        pending_write <= req_write;
        pending_address <= req_addr[3:0];
        pending_data <= req_data;
        countdown <= ($urandom_range(0, 7) == 0) ? $urandom_range(100, 1500) : $urandom_range(0, 30);
      end else if (pending && countdown > 0) begin
        countdown <= countdown - 1;
      end else if (pending) begin
        pending <= 1'b0;
        req_done <= 1'b1;
        accesses++;
        if (pending_write) begin
          int value;
          value = int'(pending_data);
          if (!written_address.exists(value))
            fail($sformatf("write of unknown data %04h", pending_data));
          else if (written_address[value] != int'(pending_address))
            fail($sformatf("data %04h written to %0d, sent to %0d", pending_data, pending_address, written_address[value]));
          if (!write_sent.exists(value)) fail($sformatf("write %04h made but its last word was never taken", pending_data));
          if (applied.exists(value)) fail($sformatf("write %04h made again", pending_data));
          applied[value] = 1;
          registers[pending_address] <= pending_data;
          req_rdata <= 16'd0;
        end else begin
          read_address <= pending_address;
          read_value <= registers[pending_address];
          req_rdata <= registers[pending_address];
        end
      end
    end
  end

  // rate reports on sym_clk, numbered in the first word
  int report_number = 0;
  int report_gap = 5;
  realtime load_time [int];
  int loaded [$];
  bit received [int];
  int reports_loaded = 0;
  int reports_lost = 0;
  int reports_received = 0;

  function automatic logic [15:0] second_word(input logic [13:0] number);
    return {number, 2'b01} ^ 16'hC3A5;
  endfunction

  assign report_word0 = {2'b11, 14'(report_number)};
  assign report_word1 = second_word(14'(report_number));

  initial report_valid = 1'b0;

  always @(posedge sym_clk) begin
    if (report_valid) begin
      if (dut.report_load) begin
        load_time[report_number] = $realtime;
        loaded.push_back(report_number);
        reports_loaded++;
      end
      if (report_lost) reports_lost++;
      if (dut.report_load && report_lost) fail("report loaded and lost together");
      report_number <= report_number + 1;
      report_gap <= $urandom_range(2, 40);
      report_valid <= 1'b0;
    end else if (report_gap > 0) begin
      report_gap <= report_gap - 1;
    end else begin
      report_valid <= 1'b1;
    end
  end

  realtime live_rise = 0;

  always @(posedge dut.live_sym) live_rise = $realtime;

  // host on sys_clk
  typedef enum logic [2:0] {
    HOST_IDLE,
    HOST_HEADER,
    HOST_DATA,
    HOST_WRITE_WAIT,
    HOST_READ_WAIT
  } host_state_t;

  host_state_t host;
  logic host_finished;
  logic host_abort = 0;
  logic command_go = 0;
  logic command_write;
  logic [3:0] command_address;
  logic [15:0] command_data;
  logic response_second;
  logic [15:0] response_word0;
  logic response_got;
  logic [15:0] response_data;
  realtime header_taken = 0;
  int last_received = -1;

  always @(posedge sys_clk or negedge sys_rst_n) begin
    if (!sys_rst_n) begin
      host <= HOST_IDLE;
      host_finished <= 1'b0;
      cfg_in_valid <= 1'b0;
      cfg_in_data <= 16'd0;
      response_second <= 1'b0;
      response_got <= 1'b0;
      cfg_out_ready <= 1'b0;
    end else begin
      cfg_out_ready <= $urandom_range(0, 3) != 0;

      // packets in
      if (host_abort) begin
        host <= HOST_IDLE;
        host_finished <= 1'b0;
        cfg_in_valid <= 1'b0;
        response_second <= 1'b0;
      end else begin
        case (host)
          HOST_IDLE: if (command_go) begin
            cfg_in_valid <= 1'b1;
            cfg_in_data <= {command_write ? 2'b01 : 2'b10, 10'd0, command_address};
            response_got <= 1'b0;
            host_finished <= 1'b0;
            host <= HOST_HEADER;
          end
          HOST_HEADER: if (cfg_in_ready) begin
            header_taken = $realtime;
            if (command_write) begin
              cfg_in_data <= command_data;
              host <= HOST_DATA;
            end else begin
              cfg_in_valid <= 1'b0;
              last_sent = 1;
              last_write = 0;
              last_address = command_address;
              host <= HOST_READ_WAIT;
            end
          end
          HOST_DATA: if (cfg_in_ready) begin
            cfg_in_valid <= 1'b0;
            write_sent[int'(command_data)] = 1;
            last_sent = 1;
            last_write = 1;
            last_address = command_address;
            last_data = command_data;
            host <= HOST_WRITE_WAIT;
          end
          HOST_WRITE_WAIT: if (cfg_in_ready) begin
            host_finished <= 1'b1;
            host <= HOST_IDLE;
          end
          HOST_READ_WAIT: if (response_got) begin
            host_finished <= 1'b1;
            host <= HOST_IDLE;
          end
          default: ;
        endcase

        // packets out
        if (cfg_out_valid && cfg_out_ready && !response_second) begin
          response_word0 <= cfg_out_data;
          response_second <= 1'b1;
          if (cfg_out_data[15:14] != 2'b10 && cfg_out_data[15:14] != 2'b11)
            fail($sformatf("packet starts with %04h", cfg_out_data));
        end else if (cfg_out_valid && cfg_out_ready && response_word0[15:14] == 2'b11) begin
          int number;
          response_second <= 1'b0;
          number = (last_received & ~16383) | int'(response_word0[13:0]);
          if (number <= last_received) number += 16384;
          last_received = number;
          reports_received++;
          if (cfg_out_data != second_word(response_word0[13:0]))
            fail($sformatf("half report %04h %04h", response_word0, cfg_out_data));
          if (!load_time.exists(number))
            fail($sformatf("report %0d never loaded", number));
          else if (load_time[number] < live_rise)
            fail($sformatf("report %0d loaded at %0t sent after the reset, live_sym back at %0t", number, load_time[number], live_rise));
          if (received.exists(number)) fail($sformatf("report %0d twice", number));
          received[number] = 1;
        end else if (cfg_out_valid && cfg_out_ready) begin
          response_second <= 1'b0;
          if (host != HOST_READ_WAIT)
            fail($sformatf("response %04h %04h with no read open", response_word0, cfg_out_data));
          else if (response_word0[3:0] != command_address)
            fail("response for another address");
          else if (response_word0[3:0] != read_address || cfg_out_data != read_value)
            fail($sformatf("response %04h, access read %04h", cfg_out_data, read_value));
          response_got <= 1'b1;
          response_data <= cfg_out_data;
        end
      end
    end
  end

  // one packet, ended by the host finishing, an abort or the limit
  task automatic request(input logic write, input logic [3:0] address, input logic [15:0] data, input int limit,
                         output logic done);
    @(negedge sys_clk);
    command_write = write;
    command_address = address;
    command_data = data;
    if (write) written_address[int'(data)] = int'(address);
    command_go = 1;
    @(negedge sys_clk);
    @(negedge sys_clk);
    command_go = 0;

    done = 0;
    for (int edge_count = 0; edge_count < limit; edge_count++) begin
      @(negedge sys_clk);
      if (host_finished) begin
        done = 1;
        break;
      end
      if (host_abort) break;
    end
    @(negedge sys_clk);
  endtask

  // trials
  realtime reset_delay;
  realtime reset_length;
  realtime reset_rise = 0;
  int reset_side;
  logic write;
  logic [3:0] address;
  logic [15:0] old_value;
  logic [15:0] written;
  logic [15:0] data_counter = 16'h1000;
  logic done;
  int served_limit;
  real reset_step;
  int slow_takes = 0;
  int hung = 0;
  int writes_landed = 0;
  int writes_dropped = 0;
  real reset_lengths [10] = '{0.2, 1.0, 7.3, 19.0, 26.0, 33.0, 45.0, 61.0, 90.0, 230.0};

  initial begin
    #101;
    sym_rst_n = 1;
    sys_rst_n = 1;
    repeat (20) @(posedge sys_clk);
    served_limit = int'(80000.0 / sys_period);

    // Resets land in 700 steps over the first 428 ns of a request, or over 21 sys_clk periods where
    // that is longer, so they reach the read response at the slower sys_clk periods too.
    reset_step = 0.6113 * ((sys_period > 20.0) ? sys_period / 20.0 : 1.0);

    for (int trial = 0; trial < trials; trial++) begin
      // reset_side 0 is sys_clk, 1 sym_clk, 2 both
      reset_side = trial % 3;
      write = (trial / 3) % 2 == 0;
      address = 4'((trial * 7) % 15 + 1);
      reset_length = reset_lengths[(trial / 6) % 10];
      reset_delay = reset_step * real'((trial * 37) % 700);

      // known value
      data_counter++;
      old_value = data_counter;
      request(1, address, old_value, served_limit, done);
      if (!done) begin
        fail("setup write hung");
        hung++;
      end
      request(0, address, 0, served_limit, done);
      if (!done || response_data != old_value) fail($sformatf("setup read gave %04h, wrote %04h", response_data, old_value));

      // request met by a reset
      data_counter++;
      written = data_counter;
      fork
        begin
          logic unused;
          request(write, address, written, 400, unused);
        end
        begin
          @(negedge sys_clk);
          #(reset_delay);
          if (reset_side != 1) sys_rst_n = 0;
          if (reset_side != 0) sym_rst_n = 0;
          host_abort = 1;
          fork
            begin
              repeat (3) @(negedge sys_clk);
              host_abort = 0;
            end
          join_none
          #(reset_length);
          sym_rst_n = 1;
          sys_rst_n = 1;
          reset_rise = $realtime;
        end
      join
      repeat (4) @(posedge sys_clk);

      // next request served, the met write made whole or not at all
      request(0, address, 0, served_limit, done);
      if (header_taken - reset_rise > 20.0 * sys_period + 100.0) slow_takes++;
      if (!done) begin
        fail($sformatf("trial %0d side %0d at %.2f for %.1f: read after the reset hung", trial, reset_side, reset_delay, reset_length));
        hung++;
      end else if (reset_side == 0 && write && response_data == written) begin
        writes_landed++;
      end else if (reset_side == 0 && response_data == old_value) begin
        writes_dropped++;
      end else if (reset_side == 0) begin
        fail($sformatf("trial %0d: read %04h after a sys_clk reset, old value %04h, written %04h", trial, response_data, old_value, written));
      end else if (response_data != 0) begin
        fail($sformatf("trial %0d: read %04h after a sym_clk reset", trial, response_data));
      end

      // reports loaded since the link came back up arrive
      repeat (200) @(posedge sys_clk);
      while (loaded.size() > 0 && load_time[loaded[0]] < $realtime - REPORT_DEADLINE) begin
        if (load_time[loaded[0]] > live_rise && !received.exists(loaded[0]))
          fail($sformatf("report %0d loaded at %0t never arrived", loaded[0], load_time[loaded[0]]));
        void'(loaded.pop_front());
      end
    end

    // summary
    $display("sys_clk %.4f ns: %0d trials, %0d accesses, %0d hung, %0d first words taken over 20 sys_clk periods after the reset",
             sys_period, trials, accesses, hung, slow_takes);
    $display("reads after a sys_clk reset: %0d the met write, %0d the old value", writes_landed, writes_dropped);
    $display("reports: %0d loaded, %0d lost, %0d received", reports_loaded, reports_lost, reports_received);
    if (errors == 0)
      $display("LINK RESET TEST PASS");
    else
      $display("LINK RESET TEST FAIL: %0d errors, the first: %s", errors, first_error);
    $finish;
  end

endmodule
