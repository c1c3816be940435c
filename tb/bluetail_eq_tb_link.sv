`timescale 1ns/1ps
// Packet link master, response collector and sys_clk protocol checks
module bluetail_eq_tb_link (
  input  logic        sys_clk,
  output logic        sys_rst_n,
  output logic        cfg_in_valid,
  input  logic        cfg_in_ready,
  output logic [15:0] cfg_in_data,
  input  logic        cfg_out_valid,
  output logic        cfg_out_ready,
  input  logic [15:0] cfg_out_data,
  input  logic        sym_rst_n,
  input  logic        sym_in_reset,
  input  logic        holdout,
  input  logic        stress
);

  localparam real SYS_PERIOD = 20.0;
  localparam real SAMPLE_LEAD = 0.3;
  localparam int POWER_UP_EDGES = 6;
  localparam int PROBE_LIMIT = 400;
  localparam int WAIT_LIMIT = 60000;
  localparam int SHOW = 8;
  localparam int ORDER_MARGIN = 8;
  localparam logic [15:0] ID_VALUE = 16'h4551;

  localparam logic [1:0] REQ_WRITE = 2'd0;
  localparam logic [1:0] REQ_READ = 2'd1;
  localparam logic [1:0] REQ_PROBE = 2'd2;

  typedef struct packed {
    logic        early;
    logic [47:0] take_ps;
    logic [1:0]  kind;
    logic [13:0] address;
    logic [15:0] data;
    logic [31:0] line;
  } request_t;

  // results read by the top
  int errors;
  int writes_sent;
  int reads_done;
  int reads_wrong;
  int reads_cancelled;
  int requests_dropped;
  int probes_done;
  int probe_worst;
  int junk_sent;
  int reports_got;
  int reports_wrong;
  int sys_edges;
  int timed_done;
  int busy_checked;
  int order_checked;
  logic [31:0] expected_reports [$];
  int report_lines [$];

  // master state
  request_t queue [$];
  request_t current;
  logic current_active;
  logic current_data_phase;
  logic junk_pending;
  logic [15:0] junk_word;
  int bubble;
  int request_count;
  int current_wait;
  logic [15:0] lfsr;
  int stall_left;

  // open read
  logic read_open;
  logic response_started;
  request_t read_request;
  int read_wait;
  int read_line;

  // collector
  logic response_phase;
  logic [15:0] response_word0;
  logic previous_out_valid;
  logic previous_out_taken;
  logic [15:0] previous_out_data;
  logic previous_sys_rst_n;
  logic previous_sym_rst_n;
  logic ready_must_drop;

  // busy windows, timed requests and stream lines, the last set up by the top
  longint busy_next_ps;
  int busy_next_line;
  longint busy_until_ps;
  int busy_line;
  logic timed_missed;
  longint align_ps;
  longint line_period_ps;
  int line_t0;

  // resets
  int sysrst_request;
  int sysrst_left;
  int sys_rise_edge;
  int sym_rise_sys_edge;
  logic sym_reset_noted;
  logic probe_armed;
  logic probe_waiting;
  int probe_wait;
  logic checking;

  function automatic void fail(input string message);
    errors++;
    if (errors <= SHOW)
      $display("link error at %0t: %s", $realtime, message);
  endfunction

  function automatic void step_lfsr();
    lfsr = {lfsr[14:0], lfsr[15] ^ lfsr[13] ^ lfsr[12] ^ lfsr[10]};
  endfunction

  // A request queued while a reset is on goes out ahead of the probe, as the first word that
  // the link can take after the reset.
  function automatic logic in_reset();
    return !sys_rst_n || sysrst_request > 0 || !sym_rst_n || probe_armed;
  endfunction

  // stream requests
  task automatic push_write(input logic [13:0] address, input logic [15:0] data, input int line,
                            input longint take_ps = 0);
    request_t request;
    request.early = in_reset();
    request.take_ps = 48'(take_ps);
    request.kind = REQ_WRITE;
    request.address = address;
    request.data = data;
    request.line = line;
    queue.push_back(request);
  endtask

  task automatic push_read(input logic [13:0] address, input logic [15:0] data, input int line,
                           input longint take_ps = 0);
    request_t request;
    request.early = in_reset();
    request.take_ps = 48'(take_ps);
    request.kind = REQ_READ;
    request.address = address;
    request.data = data;
    request.line = line;
    queue.push_back(request);
  endtask

  task automatic sys_reset(input int cycles);
    sysrst_request = cycles < 1 ? 1 : cycles;
  endtask

  task automatic expect_busy(input longint until_ps, input int line);
    if (busy_next_ps != 0)
      fail($sformatf("busy window to line %0d never met a request", busy_next_line));
    busy_next_ps = until_ps;
    busy_next_line = line;
  endtask

  // $realtime is copied to a real first, since Verilator rounds it to whole units inside a longer
  // expression.
  function automatic longint now_ps();
    real now;
    now = $realtime;
    return longint'(now * 1000.0);
  endfunction

  // A timed request holds its last word back until the edge at take_ps.
  function automatic logic last_word();
    return !junk_pending && (current_data_phase || current.kind != REQ_WRITE);
  endfunction

  // stream line whose sym_clk cycle holds a given time
  function automatic int line_at(input longint time_ps);
    return int'((2 * time_ps + 3 * line_period_ps) / (2 * line_period_ps)) - line_t0;
  endfunction

  function automatic logic idle();
    return !current_active && queue.size() == 0 && !read_open && !probe_armed && !probe_waiting
           && sys_rst_n && sysrst_request == 0;
  endfunction

  function automatic logic [15:0] current_word();
    if (junk_pending)
      return junk_word;
    if (current_data_phase)
      return current.data;
    return {current.kind == REQ_WRITE ? 2'b01 : 2'b10, current.address};
  endfunction

  // A reset ends the open request. A request whose first word was not taken goes back to the
  // queue. Mid-packet, a sys_clk reset drops it, while after a sym_clk reset we still send the
  // data word, because the sys_clk parser keeps its packet state.
  function automatic void abandon(input logic sys_side);
    request_t kept [$];
    if (current_active) begin
      if (!current_data_phase) begin
        if (current.kind != REQ_PROBE)
          queue.push_front(current);
        current_active = 0;
      end else if (sys_side) begin
        requests_dropped++;
        $display("note: write to %04h from line %0d cut by a sys_clk reset", current.address, current.line);
        current_active = 0;
        current_data_phase = 0;
      end
    end
    junk_pending = 0;
    bubble = 0;
    ready_must_drop = 0;
    if (probe_waiting) begin
      probe_waiting = 0;
      foreach (queue[index])
        if (queue[index].kind != REQ_PROBE)
          kept.push_back(queue[index]);
      queue = kept;
      $display("note: probe read not yet taken when the next reset came");
    end
    if (read_open && (sys_side || !response_started)) begin
      read_open = 0;
      response_started = 0;
      reads_cancelled++;
      $display("note: read of %04h from line %0d cut by a reset", read_request.address, read_request.line);
    end
    if (sys_side)
      response_phase = 0;
  endfunction

  function automatic void start_probe();
    request_t request;
    int position;
    request.early = 0;
    request.take_ps = 0;
    request.kind = REQ_PROBE;
    request.address = 14'h0000;
    request.data = ID_VALUE;
    request.line = -1;
    position = 0;
    foreach (queue[index])
      if (queue[index].early) begin
        queue[index].early = 0;
        position = index + 1;
      end
    queue.insert(position, request);
    probe_waiting = 1;
    probe_wait = 0;
  endfunction

  function automatic void check_report(input logic [15:0] word0, input logic [15:0] word1);
    logic [31:0] expected;
    if (reports_got >= expected_reports.size()) begin
      reports_wrong++;
      fail($sformatf("unexpected rate report %04h %04h (only %0d expected)", word0, word1, expected_reports.size()));
    end else begin
      expected = expected_reports[reports_got];
      if ({word0, word1} !== expected) begin
        reports_wrong++;
        fail($sformatf("rate report %0d: expected %04h %04h, got %04h %04h",
                       reports_got, expected[31:16], expected[15:0], word0, word1));
      end
    end
    reports_got++;
  endfunction

  // Reports of verdicts well before a read go ahead of its response. For a timed read, whose
  // access is made in a known cycle, reports of verdicts well after it must also wait.
  function automatic void check_order();
    int earlier;
    int later;
    earlier = 0;
    later = 0;
    foreach (report_lines[index]) begin
      if (report_lines[index] <= read_line - ORDER_MARGIN)
        earlier++;
      if (report_lines[index] < read_line + ORDER_MARGIN)
        later++;
    end
    if (reports_got < earlier)
      fail($sformatf("read of %04h at line %0d answered ahead of the report of the verdict at line %0d",
                     read_request.address, read_line, report_lines[reports_got]));
    if (read_request.take_ps != 0 && reports_got > later)
      fail($sformatf("report of the verdict at line %0d sent ahead of the read answered at line %0d",
                     report_lines[later], read_line));
    order_checked++;
  endfunction

  function automatic void check_response(input logic [15:0] data);
    if (data !== read_request.data) begin
      reads_wrong++;
      if (read_request.kind == REQ_PROBE)
        fail($sformatf("probe read of ID returned %04h", data));
      else
        fail($sformatf("read of %04h from line %0d: expected %04h, got %04h",
                       read_request.address, read_request.line, read_request.data, data));
    end
    if (read_request.kind == REQ_PROBE)
      probes_done++;
    else
      reads_done++;
    read_open = 0;
    response_started = 0;
  endfunction

  // drive half: inputs change at the falling edge
  task automatic drive_step();
    if (sysrst_request > 0) begin
      sys_rst_n = 0;
      sysrst_left = sysrst_request;
      sysrst_request = 0;
      abandon(1'b1);
      probe_armed = 1;
    end else if (!sys_rst_n && sysrst_left == 0) begin
      sys_rst_n = 1;
      sys_rise_edge = sys_edges;
    end

    if (!sym_rst_n && !sym_reset_noted) begin
      sym_reset_noted = 1;
      abandon(1'b0);
      probe_armed = 1;
    end
    if (sym_rst_n)
      sym_reset_noted = 0;

    if (probe_armed && sys_rst_n && sym_rst_n) begin
      probe_armed = 0;
      start_probe();
    end

    step_lfsr();
    if (stall_left > 0)
      stall_left--;
    else if (stress && lfsr[2:0] == 3'd0)
      stall_left = 1 + int'(lfsr[4:3]);
    cfg_out_ready = !holdout && stall_left == 0;

    if (!sys_rst_n || (!sym_rst_n && !current_data_phase)) begin
      cfg_in_valid = 0;
      cfg_in_data = 16'h0000;
      return;
    end

    if (!current_active && bubble == 0 && queue.size() > 0) begin
      current = queue.pop_front();
      current_active = 1;
      current_data_phase = 0;
      current_wait = 0;
      junk_pending = stress && current.kind != REQ_PROBE && request_count % 3 == 2;
      junk_word = {lfsr[5] ? 2'b11 : 2'b00, lfsr[13:0]};
      request_count++;
      timed_missed = 0;
      align_ps = longint'(current.take_ps);
    end

    if (current_active && current.take_ps != 0 && last_word()) begin
      bubble = 0;
      cfg_in_valid = now_ps() + longint'(SYS_PERIOD * 500.0) >= longint'(current.take_ps);
      cfg_in_data = cfg_in_valid ? current_word() : 16'h0000;
      if (now_ps() + longint'(SYS_PERIOD * 500.0) > longint'(current.take_ps) && !timed_missed) begin
        timed_missed = 1;
        fail($sformatf("timed request to %04h for line %0d missed its edge", current.address, current.line));
      end
    end else if (bubble > 0) begin
      bubble--;
      cfg_in_valid = 0;
      cfg_in_data = 16'h0000;
    end else if (current_active) begin
      cfg_in_valid = 1;
      cfg_in_data = current_word();
    end else begin
      cfg_in_valid = 0;
      cfg_in_data = 16'h0000;
    end
  endtask

  // sample half: outputs just ahead of the rising edge, transfers happen at that edge
  task automatic sample_step();
    logic in_ready;
    logic out_valid;
    logic [15:0] out_data;
    logic in_taken;
    logic out_taken;
    logic sys_in_reset;
    logic link_in_reset;
    logic reset_between;
    logic response_ends;
    longint edge_ps;

    sys_edges++;
    edge_ps = now_ps() + longint'(SAMPLE_LEAD * 1000.0);
    in_ready = cfg_in_ready;
    out_valid = cfg_out_valid;
    out_data = cfg_out_data;
    in_taken = cfg_in_valid && in_ready;
    out_taken = out_valid && cfg_out_ready;
    sys_in_reset = !sys_rst_n || sys_edges - sys_rise_edge <= 3;
    // the sys_clk half of the link also leaves a sym_clk reset through its own synchronizer
    if (sym_rst_n && !previous_sym_rst_n)
      sym_rise_sys_edge = sys_edges - 1;
    link_in_reset = !sym_rst_n || sys_edges - sym_rise_sys_edge <= 3;
    reset_between = !sys_rst_n || !previous_sys_rst_n || !sym_rst_n || !previous_sym_rst_n;
    response_ends = out_taken && response_phase && response_word0[15:14] == 2'b10;

    // request side
    if (checking) begin
      if (in_ready && sys_in_reset)
        fail("cfg_in_ready high while the sys_clk domain is in reset");
      if (in_ready && sym_in_reset)
        fail("cfg_in_ready high while the sym_clk domain is in reset");
      if (in_ready && link_in_reset)
        fail("cfg_in_ready high before the link leaves the sym_clk reset at the third sys_clk edge");
      if (in_ready && ready_must_drop)
        fail("cfg_in_ready high in the cycle after a request was taken");
      if (in_ready && read_open && !response_ends)
        fail("cfg_in_ready high while a read response is still open");
      if (busy_until_ps != 0 && edge_ps < busy_until_ps && in_ready)
        fail($sformatf("cfg_in_ready high at line %0d, while the request waits until line %0d",
                       line_at(edge_ps), busy_line));
      if (current_active && current.take_ps != 0 && last_word() && cfg_in_valid && !in_ready)
        fail($sformatf("timed request to %04h for line %0d not taken at its edge", current.address, current.line));
      if (!sys_rst_n && out_valid)
        fail("cfg_out_valid high during a sys_clk reset");
      if (previous_out_valid && !previous_out_taken && !reset_between
          && (!out_valid || out_data !== previous_out_data))
        fail($sformatf("cfg_out word changed from %04h to %0s%04h before it was taken",
                       previous_out_data, out_valid ? "" : "invalid ", out_data));
    end

    if (busy_until_ps != 0 && edge_ps >= busy_until_ps) begin
      busy_until_ps = 0;
      busy_checked++;
    end

    ready_must_drop = 0;
    if (in_taken) begin
      if (junk_pending) begin
        junk_pending = 0;
        junk_sent++;
      end else if (current.kind == REQ_WRITE && !current_data_phase) begin
        current_data_phase = 1;
      end else begin
        if (current.take_ps != 0) begin
          if (edge_ps != longint'(current.take_ps))
            fail($sformatf("timed request to %04h for line %0d taken at the wrong edge", current.address, current.line));
          timed_done++;
        end
        if (busy_next_ps != 0 && current.kind != REQ_PROBE) begin
          busy_until_ps = busy_next_ps;
          busy_line = busy_next_line;
          busy_next_ps = 0;
        end
        if (current.kind == REQ_WRITE) begin
          writes_sent++;
        end else begin
          read_open = 1;
          response_started = 0;
          read_request = current;
          read_wait = 0;
          read_line = current.take_ps != 0 ? current.line : line_at(edge_ps);
        end
        if (current.kind == REQ_PROBE) begin
          probe_waiting = 0;
          if (probe_wait > probe_worst)
            probe_worst = probe_wait;
        end
        current_active = 0;
        current_data_phase = 0;
        ready_must_drop = 1;
      end
      if (stress)
        bubble = int'(lfsr[7:6]) % 3;
    end else if (current_active && cfg_in_valid) begin
      current_wait++;
      if (current_wait == WAIT_LIMIT) begin
        fail($sformatf("request to %04h from line %0d not taken in %0d cycles",
                       current.address, current.line, WAIT_LIMIT));
        current_active = 0;
        current_data_phase = 0;
        junk_pending = 0;
      end
    end

    if (probe_waiting) begin
      probe_wait++;
      if (probe_wait == PROBE_LIMIT)
        fail($sformatf("probe read not taken within %0d cycles after a reset", PROBE_LIMIT));
    end

    // response side
    if (out_taken) begin
      if (!response_phase) begin
        response_word0 = out_data;
        response_phase = 1;
        case (out_data[15:14])
          2'b10: begin
            if (!read_open || response_started)
              fail($sformatf("read response %04h with no read open", out_data));
            else if (out_data[13:0] !== read_request.address)
              fail($sformatf("read response for %04h, the open read is %04h", out_data[13:0], read_request.address));
            if (read_open && !response_started)
              check_order();
            response_started = read_open;
          end
          2'b11: ;
          default: fail($sformatf("cfg_out packet starts with %04h", out_data));
        endcase
      end else begin
        response_phase = 0;
        if (response_word0[15:14] == 2'b11)
          check_report(response_word0, out_data);
        else if (response_word0[15:14] == 2'b10 && read_open && response_started)
          check_response(out_data);
      end
    end

    if (read_open) begin
      read_wait++;
      if (read_wait == WAIT_LIMIT) begin
        fail($sformatf("no response to the read of %04h from line %0d in %0d cycles",
                       read_request.address, read_request.line, WAIT_LIMIT));
        read_open = 0;
        response_started = 0;
      end
    end

    if (!sys_rst_n && sysrst_left > 0)
      sysrst_left--;

    previous_out_valid = out_valid;
    previous_out_taken = out_taken;
    previous_out_data = out_data;
    previous_sys_rst_n = sys_rst_n;
    previous_sym_rst_n = sym_rst_n;
  endtask

  initial begin
    errors = 0;
    writes_sent = 0;
    reads_done = 0;
    reads_wrong = 0;
    reads_cancelled = 0;
    requests_dropped = 0;
    probes_done = 0;
    probe_worst = 0;
    junk_sent = 0;
    reports_got = 0;
    reports_wrong = 0;
    sys_edges = 0;
    timed_done = 0;
    busy_checked = 0;
    order_checked = 0;
    busy_next_ps = 0;
    busy_next_line = 0;
    busy_until_ps = 0;
    busy_line = 0;
    timed_missed = 0;
    align_ps = 0;
    read_line = 0;
    line_period_ps = 12500;
    line_t0 = 0;
    current_active = 0;
    current_data_phase = 0;
    junk_pending = 0;
    junk_word = 16'h0000;
    bubble = 0;
    request_count = 0;
    current_wait = 0;
    lfsr = 16'hACE1;
    stall_left = 0;
    read_open = 0;
    response_started = 0;
    read_wait = 0;
    response_phase = 0;
    response_word0 = 16'h0000;
    previous_out_valid = 0;
    previous_out_taken = 0;
    previous_out_data = 16'h0000;
    previous_sys_rst_n = 0;
    previous_sym_rst_n = 0;
    ready_must_drop = 0;
    sysrst_request = 0;
    sysrst_left = 0;
    sys_rise_edge = -100;
    sym_rise_sys_edge = -100;
    sym_reset_noted = 0;
    probe_armed = 0;
    probe_waiting = 0;
    probe_wait = 0;
    checking = 0;
    sys_rst_n = 1;
    cfg_in_valid = 0;
    cfg_in_data = 16'h0000;
    cfg_out_ready = 1;

    // power-up reset
    #1;
    sys_rst_n = 0;
    sysrst_left = POWER_UP_EDGES;
    probe_armed = 1;
    checking = 1;

    forever begin
      @(negedge sys_clk);
      drive_step();
      #(SYS_PERIOD / 2.0 - SAMPLE_LEAD);
      sample_step();
    end
  end

endmodule
