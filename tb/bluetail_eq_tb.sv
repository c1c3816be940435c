`timescale 1ns/1ps
// Top-level testbench of bluetail_eq, one test case from tests/cases per run
module bluetail_eq_tb;

  localparam int MAX_LINES = 1 << 20;
  localparam int RESET_EDGES = 10;
  localparam int START_GAP = 16;
  localparam int DRAIN_MIN = 64;
  localparam int DRAIN_MAX = 50000;
  localparam int FRESH_HISTORY = 140;
  localparam int LATENCY = 8;
  localparam int SHOW = 10;
  localparam logic [24:0] PILOT_SEED = 25'h0AC2B4B;
  localparam logic [39:0] PILOT_START = 40'b1110011010111000100010100110100110111110;

  localparam int EVENT_WRITE = 1;
  localparam int EVENT_READ = 2;
  localparam int EVENT_SYMRST = 3;
  localparam int EVENT_SYSRST = 4;
  localparam int EVENT_HOLDOUT = 5;
  localparam int EVENT_TIMED_WRITE = 6;
  localparam int EVENT_TIMED_READ = 7;
  localparam int EVENT_BUSY = 8;

  // A timed request is queued this many lines ahead of the line in which the register file
  // takes it. Its last word is taken four sym_clk edges before that line ends: two for the
  // request toggle's synchronizer, one for the request register and one for the access.
  localparam int TIMED_LEAD = 200;
  localparam int TIMED_EDGES = 4;
  localparam real SYS_PHASE = 3.1;

  // design ports
  logic        sym_clk;
  logic        sym_rst_n;
  logic        rx_valid;
  logic [7:0]  rx_sample0;
  logic [7:0]  rx_sample1;
  logic        dec_valid;
  logic [7:0]  dec_soft;
  logic [3:0]  dec_level;
  logic [5:0]  dec_flags;
  logic        sys_clk;
  logic        sys_rst_n;
  logic        cfg_in_valid;
  logic        cfg_in_ready;
  logic [15:0] cfg_in_data;
  logic        cfg_out_valid;
  logic        cfg_out_ready;
  logic [15:0] cfg_out_data;
  logic        scan_en;
  logic        test_mode;
  logic [7:0]  scan_in;
  logic [7:0]  scan_out;

  bluetail_eq dut (
    .sym_clk       (sym_clk),
    .sym_rst_n     (sym_rst_n),
    .rx_valid      (rx_valid),
    .rx_sample0    (rx_sample0),
    .rx_sample1    (rx_sample1),
    .dec_valid     (dec_valid),
    .dec_soft      (dec_soft),
    .dec_level     (dec_level),
    .dec_flags     (dec_flags),
    .sys_clk       (sys_clk),
    .sys_rst_n     (sys_rst_n),
    .cfg_in_valid  (cfg_in_valid),
    .cfg_in_ready  (cfg_in_ready),
    .cfg_in_data   (cfg_in_data),
    .cfg_out_valid (cfg_out_valid),
    .cfg_out_ready (cfg_out_ready),
    .cfg_out_data  (cfg_out_data),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  logic sym_in_reset;
  logic holdout;
  logic stress;

  bluetail_eq_tb_link link (
    .sys_clk       (sys_clk),
    .sys_rst_n     (sys_rst_n),
    .cfg_in_valid  (cfg_in_valid),
    .cfg_in_ready  (cfg_in_ready),
    .cfg_in_data   (cfg_in_data),
    .cfg_out_valid (cfg_out_valid),
    .cfg_out_ready (cfg_out_ready),
    .cfg_out_data  (cfg_out_data),
    .sym_rst_n     (sym_rst_n),
    .sym_in_reset  (sym_in_reset),
    .holdout       (holdout),
    .stress        (stress)
  );

  // test case
  string case_name;
  string case_dir;
  logic [23:0] rx_lines [MAX_LINES];
  logic [23:0] dec_lines [MAX_LINES];
  int rx_count;
  int dec_count;
  int stream_lines;
  int case_length;
  int cut_reads;
  int event_line [$];
  int event_kind [$];
  int event_first [$];
  int event_second [$];
  int event_next;
  int timed_count;
  int symrst_next;
  int symrst_index [$];

  // run state
  real sym_period;
  int sym_edges;
  int t0_edge;
  int line;
  int sym_rise_edge;
  int sym_release_line;
  int holdout_end;
  logic finished;
  logic ended;
  logic watchdog_fired;
  int errors;
  int setup_errors;

  // decision checks
  int compared;
  int mismatches;
  logic previous_valid;
  logic trained_seen;

  // S1 search
  logic [127:0] pilot_pattern;
  logic [127:0] sign0;
  logic [127:0] sign1;
  logic [63:0] hits;
  int corr_thresh;
  int history_start;

  // latency and throughput
  int locks;
  int locks_measured;
  int latency_first;
  int latency_bad;
  int first_decision_line;
  int decisions;

  initial begin
    if (!$value$plusargs("period_ns=%f", sym_period))
      sym_period = 12.5;
    sym_clk = 0;
    forever #(sym_period / 2.0) sym_clk = ~sym_clk;
  end

  // sys_clk edges never meet sym_clk edges at 12.5 ns. When a timed request is next on the link,
  // one high phase is stretched by a multiple of 2.5 ns so that a later edge falls on its take
  // time, which keeps every edge 3.1 ns plus a multiple of 2.5 ns after a sym_clk falling edge.
  function automatic real sys_stretch();
    longint now;
    longint gap;
    if (link.align_ps == 0)
      return 0.0;
    now = link.now_ps();
    gap = link.align_ps - now;
    if (gap < 20000)
      return 0.0;
    link.align_ps = 0;
    return real'(gap % 20000) / 1000.0;
  endfunction

  initial begin
    real high;
    sys_clk = 0;
    #(SYS_PHASE);
    forever begin
      sys_clk = 1;
      high = 10.0 + sys_stretch();
      #(high);
      sys_clk = 0;
      #10.0;
    end
  end

  always @(posedge sym_clk) begin
    sym_edges = sym_edges + 1;
    if (sym_in_reset && sym_rst_n && sym_edges - sym_rise_edge >= 2)
      sym_in_reset = 0;
  end

  function automatic void fail(input string message);
    errors++;
    if (errors <= SHOW)
      $display("error at line %0d (cycle %0d): %s", line, sym_edges + 1, message);
  endfunction

  function automatic void setup_fail(input string message);
    setup_errors++;
    $display("setup error: %s", message);
  endfunction

  function automatic string decision_text(input logic [23:0] value);
    return $sformatf("%06h (valid %0d soft %0d level %0d flags %02h)", value[20:0], value[20],
                     $signed(value[19:12]), value[11:8], value[5:0]);
  endfunction

  // case files
  function automatic int count_lines(ref logic [23:0] lines [MAX_LINES]);
    int count;
    count = 0;
    while (count < MAX_LINES && lines[count] !== 24'hFFFFFF)
      count++;
    return count;
  endfunction

  task automatic load_hex(input string name, ref logic [23:0] lines [MAX_LINES], output int count);
    int file;
    string path;
    path = {case_dir, "/", name};
    for (int index = 0; index < MAX_LINES; index++)
      lines[index] = 24'hFFFFFF;
    file = $fopen(path, "r");
    if (file == 0) begin
      setup_fail({"cannot open ", path});
      count = 0;
      return;
    end
    $fclose(file);
    $readmemh(path, lines);
    count = count_lines(lines);
  endtask

  task automatic load_case_keys();
    int file;
    int position;
    string text;
    string key;
    string value;
    file = $fopen({case_dir, "/case.txt"}, "r");
    if (file == 0) begin
      setup_fail({"cannot open ", case_dir, "/case.txt"});
      return;
    end
    while ($fgets(text, file) != 0) begin
      position = -1;
      for (int index = 0; index < text.len(); index++)
        if (position < 0 && text[index] == "=")
          position = index;
      if (position <= 0)
        continue;
      key = text.substr(0, position - 1);
      value = text.substr(position + 1, text.len() - 1);
      if (key == "length")
        case_length = value.atoi();
      if (key == "cut_reads")
        cut_reads = value.atoi();
    end
    $fclose(file);
  endtask

  task automatic load_events();
    int file;
    int fields;
    int at;
    int first;
    int second;
    int kind;
    string text;
    string name;
    file = $fopen({case_dir, "/events.txt"}, "r");
    if (file == 0) begin
      setup_fail({"cannot open ", case_dir, "/events.txt"});
      return;
    end
    while ($fgets(text, file) != 0) begin
      name = "";
      fields = $sscanf(text, "%d %s", at, name);
      if (fields < 2 || name.len() == 0 || name[0] == "#")
        continue;
      first = 0;
      second = 0;
      kind = 0;
      if (name == "W" || name == "R") begin
        kind = name == "W" ? EVENT_WRITE : EVENT_READ;
        if ($sscanf(text, "%d %s %h %h", at, name, first, second) != 4)
          setup_fail({"bad event line: ", text});
      end else if (name == "TW" || name == "TR") begin
        kind = name == "TW" ? EVENT_TIMED_WRITE : EVENT_TIMED_READ;
        if ($sscanf(text, "%d %s %h %h", at, name, first, second) != 4)
          setup_fail({"bad event line: ", text});
      end else if (name == "SYMRST" || name == "SYSRST" || name == "HOLDOUT" || name == "BUSY") begin
        kind = name == "SYMRST" ? EVENT_SYMRST : name == "SYSRST" ? EVENT_SYSRST
             : name == "HOLDOUT" ? EVENT_HOLDOUT : EVENT_BUSY;
        if ($sscanf(text, "%d %s %d", at, name, first) != 3)
          setup_fail({"bad event line: ", text});
      end else begin
        setup_fail({"unknown event: ", text});
      end
      if (event_line.size() > 0 && at < event_line[event_line.size() - 1])
        setup_fail({"events out of order at: ", text});
      if (kind == EVENT_SYMRST)
        symrst_index.push_back(event_line.size());
      event_line.push_back(at);
      event_kind.push_back(kind);
      event_first.push_back(first);
      event_second.push_back(second);
    end
    $fclose(file);
  endtask

  task automatic load_reports();
    int file;
    int word0;
    int word1;
    int verdict;
    string text;
    file = $fopen({case_dir, "/reports.hex"}, "r");
    if (file == 0) begin
      setup_fail({"cannot open ", case_dir, "/reports.hex"});
      return;
    end
    while ($fgets(text, file) != 0) begin
      if ($sscanf(text, "%h %h %d", word0, word1, verdict) == 3) begin
        link.expected_reports.push_back({word0[15:0], word1[15:0]});
        link.report_lines.push_back(verdict);
      end else if (text.len() > 1) begin
        setup_fail({"bad report line: ", text});
      end
    end
    $fclose(file);
  endtask

  // S1 pilot bits, bit i of the pattern compared with pair n - i
  task automatic build_pilot();
    logic [24:0] state;
    logic [127:0] bits;
    logic bit_out;
    state = PILOT_SEED;
    for (int index = 0; index < 128; index++) begin
      bit_out = state[24] ^ state[21];
      state = {state[23:0], bit_out};
      bits[index] = bit_out;
    end
    for (int index = 0; index < 40; index++)
      if (bits[index] !== PILOT_START[39 - index])
        setup_fail("pilot generator does not give the published first bits");
    for (int index = 0; index < 128; index++)
      pilot_pattern[index] = bits[127 - index];
  endtask

  function automatic logic s1_match();
    int metric0;
    int metric1;
    metric0 = 2 * (128 - $countones(sign0 ^ pilot_pattern)) - 128;
    metric1 = 2 * (128 - $countones(sign1 ^ pilot_pattern)) - 128;
    return (metric0 >= metric1 ? metric0 : metric1) >= corr_thresh;
  endfunction

  // stream events
  task automatic release_sym_reset();
    sym_rst_n = 1;
    sym_rise_edge = sym_edges;
    history_start = line + FRESH_HISTORY;
  endtask

  // time of the sym_clk edge that ends a stream line
  function automatic longint line_end_ps(input int at);
    return longint'((real'(at + t0_edge) - 0.5) * sym_period * 1000.0);
  endfunction

  function automatic int dispatch_line(input int index);
    if (event_kind[index] == EVENT_TIMED_WRITE || event_kind[index] == EVENT_TIMED_READ)
      return event_line[index] - TIMED_LEAD;
    return event_line[index];
  endfunction

  // The last word goes at a sys_clk edge 3.1 ns after the sym_clk falling edge that comes
  // TIMED_EDGES edges before the end of the line.
  task automatic timed_request(input int index);
    longint take_ps;
    int first;
    int second;
    first = event_first[index];
    second = event_second[index];
    if (sym_period != 12.5)
      setup_fail("timed requests need the 12.5 ns sym_clk");
    take_ps = line_end_ps(event_line[index]) - longint'((real'(TIMED_EDGES) - 0.5) * sym_period * 1000.0)
            + longint'(SYS_PHASE * 1000.0);
    if (event_kind[index] == EVENT_TIMED_WRITE)
      link.push_write(first[13:0], second[15:0], event_line[index], take_ps);
    else
      link.push_read(first[13:0], second[15:0], event_line[index], take_ps);
  endtask

  task automatic dispatch(input int index);
    int first;
    int second;
    first = event_first[index];
    second = event_second[index];
    case (event_kind[index])
      EVENT_TIMED_WRITE, EVENT_TIMED_READ:
        timed_request(index);
      EVENT_BUSY:
        link.expect_busy(line_end_ps(event_line[index] + first), event_line[index] + first);
      EVENT_WRITE: begin
        link.push_write(first[13:0], second[15:0], event_line[index]);
        if (first[13:0] == 14'h0004)
          corr_thresh = int'(second[7:0]);
      end
      EVENT_READ:
        link.push_read(first[13:0], second[15:0], event_line[index]);
      EVENT_SYSRST:
        link.sys_reset(first);
      EVENT_HOLDOUT: begin
        holdout = 1;
        holdout_end = line + first;
      end
      default: ;
    endcase
  endtask

  // checks on the east port, value before the coming edge
  task automatic check_decision();
    logic [23:0] got;
    logic [2:0] segment;
    logic outputs_reset;
    int latency;

    got = {3'b000, dec_valid, dec_soft, dec_level, 2'b00, dec_flags};
    segment = dec_flags[3:1];
    outputs_reset = !sym_rst_n || sym_edges - sym_rise_edge < 3;

    if (!dec_valid && got[19:0] != 0)
      fail($sformatf("dec_* not 0 while dec_valid is low: %0s", decision_text(got)));
    if (outputs_reset && got != 0)
      fail($sformatf("decision during sym_clk reset: %0s", decision_text(got)));
    if (line < 0 && got != 0)
      fail($sformatf("decision before the stream: %0s", decision_text(got)));

    if (line >= 0 && line < dec_count) begin
      compared++;
      if (got[20:0] !== dec_lines[line][20:0]) begin
        mismatches++;
        if (mismatches <= SHOW)
          $display("dec mismatch at line %0d (cycle %0d): expected %0s, got %0s",
                   line, sym_edges + 1, decision_text(dec_lines[line]), decision_text(got));
      end
    end

    if (dec_valid) begin
      if (segment > 3'd4)
        fail($sformatf("segment %0d out of range", segment));
      if (dec_flags[0] && segment != 3'd0)
        fail("block start outside a guard symbol");
      if (dec_flags[4] && segment != 3'd4)
        fail("precoded flag outside the payload");
      if ((segment == 3'd1 || segment == 3'd3) && dec_level > 4'd1)
        fail($sformatf("two-level symbol decided as level %0d", dec_level));
      if ((segment == 3'd0 || segment == 3'd2) && dec_level != 4'd0)
        fail($sformatf("guard or S2 symbol decided as level %0d", dec_level));
      if (trained_seen && dec_flags[5])
        fail("untrained flag set again without a sym_clk reset");
      if (!dec_flags[5])
        trained_seen = 1;
    end

    // search lock, the first decision belongs to the first matching pair
    if (dec_valid && !previous_valid && !outputs_reset) begin
      locks++;
      latency = -1;
      for (int distance = 0; distance < 64; distance++)
        if (hits[distance] && line - distance >= history_start)
          latency = distance;
      if (line - LATENCY < history_start) begin
        $display("note: lock at line %0d too close to a reset for the latency check", line);
      end else begin
        locks_measured++;
        if (latency_first < 0)
          latency_first = latency;
        if (latency != LATENCY) begin
          latency_bad++;
          fail($sformatf("first decision after a search at line %0d, S1 matched %0s", line,
                         latency < 0 ? "nowhere in the last 64 lines" : $sformatf("%0d lines earlier", latency)));
        end
      end
    end
    previous_valid = dec_valid;

    if (dec_valid && line >= 0 && line < dec_count) begin
      if (first_decision_line < 0)
        first_decision_line = line;
      decisions++;
    end
  endtask

  task automatic finish_run();
    int kcycle;
    logic pass;
    logic link_idle;
    int errors_total;

    if (ended)
      return;
    ended = 1;

    link_idle = link.idle();
    kcycle = first_decision_line < 0 ? 0
           : int'((64'(decisions) * 1000) / 64'(dec_count - first_decision_line));
    errors_total = errors + setup_errors + link.errors;

    $display("summary of %0s, sym_clk period %.3f ns, stream start at cycle %0d",
             case_name, sym_period, t0_edge);
    $display("decisions: %0d lines compared, %0d mismatches, %0d decisions from line %0d",
             compared, mismatches, decisions, first_decision_line);
    $display("link: %0d writes, %0d reads (%0d wrong, %0d cut by reset), %0d probes (worst wait %0d cycles), %0d junk words",
             link.writes_sent, link.reads_done, link.reads_wrong, link.reads_cancelled,
             link.probes_done, link.probe_worst, link.junk_sent);
    $display("reports: %0d received, %0d expected, %0d wrong", link.reports_got,
             link.expected_reports.size(), link.reports_wrong);
    $display("link timing: %0d timed requests, %0d busy windows, %0d responses ordered against reports",
             link.timed_done, link.busy_checked, link.order_checked);
    $display("locks: %0d, latency measured on %0d, first latency %0d, %0d wrong",
             locks, locks_measured, latency_first, latency_bad);
    $display("errors: %0d bench, %0d link, %0d setup", errors, link.errors, setup_errors);

    pass = errors_total == 0 && mismatches == 0 && !watchdog_fired;
    if (compared != dec_count) begin
      $display("not every dec line was compared");
      pass = 0;
    end
    if (!link_idle) begin
      $display("link still busy at the end");
      pass = 0;
    end
    if (cut_reads >= 0 && link.reads_cancelled != cut_reads) begin
      $display("%0d reads cut by a reset, the case expects %0d", link.reads_cancelled, cut_reads);
      pass = 0;
    end
    if (link.reports_got != link.expected_reports.size()) begin
      $display("rate report count differs");
      pass = 0;
    end
    if (link.busy_next_ps != 0 || link.busy_until_ps != 0) begin
      $display("busy window to line %0d not checked to its end", link.busy_next_ps != 0 ? link.busy_next_line : link.busy_line);
      pass = 0;
    end
    if (link.timed_done != timed_count) begin
      $display("%0d of %0d timed requests taken", link.timed_done, timed_count);
      pass = 0;
    end
    if (case_name == "workload") begin
      if (latency_first < 0 || first_decision_line < 0) begin
        $display("no decision to measure latency and throughput on");
        pass = 0;
      end else begin
        $display("FIGURE symbols_per_kcycle %0d", kcycle);
        $display("FIGURE latency_cycles %0d", latency_first);
      end
    end else begin
      $display("throughput %0d symbols per kcycle, latency %0d cycles", kcycle, latency_first);
    end
    if (pass)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  endtask

  initial begin
    real watchdog_ns;
    logic reset_now;

    $timeformat(-9, 1, " ns", 0);
    sym_edges = 0;
    sym_rst_n = 1;
    rx_valid = 0;
    rx_sample0 = 8'h00;
    rx_sample1 = 8'h00;
    scan_en = 0;
    test_mode = 0;
    scan_in = 8'h00;
    sym_in_reset = 1;
    holdout = 0;
    holdout_end = 0;
    stress = 0;
    finished = 0;
    ended = 0;
    watchdog_fired = 0;
    errors = 0;
    setup_errors = 0;
    compared = 0;
    mismatches = 0;
    previous_valid = 0;
    trained_seen = 0;
    sign0 = '1;
    sign1 = '1;
    hits = '0;
    corr_thresh = 96;
    history_start = 0;
    locks = 0;
    locks_measured = 0;
    latency_first = -1;
    latency_bad = 0;
    first_decision_line = -1;
    decisions = 0;
    case_length = -1;
    cut_reads = -1;
    event_next = 0;
    timed_count = 0;
    symrst_next = 0;
    sym_rise_edge = -100;
    sym_release_line = 0;
    line = 0;
    t0_edge = RESET_EDGES + START_GAP;

    if (!$value$plusargs("period_ns=%f", sym_period))
      sym_period = 12.5;
    if (!$value$plusargs("case=%s", case_name)) begin
      case_name = "";
      setup_fail("no +case given");
    end
    if (!$value$plusargs("cases=%s", case_dir))
      case_dir = "tests/cases";
    case_dir = {case_dir, "/", case_name};
    stress = case_name != "workload";

    build_pilot();
    load_case_keys();
    load_hex("rx.hex", rx_lines, rx_count);
    load_hex("dec.hex", dec_lines, dec_count);
    load_events();
    load_reports();
    foreach (event_kind[index])
      if (event_kind[index] == EVENT_TIMED_WRITE || event_kind[index] == EVENT_TIMED_READ)
        timed_count++;
    link.line_period_ps = longint'(sym_period * 1000.0);
    link.line_t0 = t0_edge;
    if (case_length >= 0 && case_length != rx_count)
      setup_fail($sformatf("case.txt gives length %0d, rx.hex has %0d lines", case_length, rx_count));
    if (rx_count == 0 || dec_count == 0)
      setup_fail("empty stream");
    stream_lines = rx_count > dec_count ? rx_count : dec_count;
    $display("case %0s: %0d rx lines, %0d dec lines, %0d events, %0d reports",
             case_name, rx_count, dec_count, event_line.size(), link.expected_reports.size());

    watchdog_ns = (t0_edge + stream_lines + DRAIN_MAX + 1000) * sym_period;
    fork
      begin
        #(watchdog_ns);
        watchdog_fired = 1;
        $display("watchdog: run stopped at line %0d", line);
        finish_run();
      end
    join_none

    // power-up reset of both domains, the link releases sys_rst_n on its own
    #1;
    sym_rst_n = 0;

    while (!finished) begin
      @(negedge sym_clk);
      line = sym_edges + 1 - t0_edge;

      // The reset synchronizers' test bypass passes the pin's reset straight through, so
      // test_mode may rise while both pins are low. It is back at 0 well before either release.
      if (line < 0)
        test_mode = sym_edges >= 1 && sym_edges < RESET_EDGES / 2;

      if (!sym_rst_n && sym_edges == RESET_EDGES && line < 0)
        release_sym_reset();

      // sym_clk reset from the stream, low for the edges t to t + n - 1
      reset_now = 0;
      if (symrst_next < symrst_index.size() && line == event_line[symrst_index[symrst_next]]) begin
        reset_now = 1;
        sym_rst_n = 0;
        sym_in_reset = 1;
        sym_release_line = line + event_first[symrst_index[symrst_next]];
        symrst_next++;
        corr_thresh = 96;
        trained_seen = 0;
      end else if (!sym_rst_n && line >= 0 && line == sym_release_line) begin
        release_sym_reset();
      end

      // other events start after edge T0 + t
      while (event_next < event_line.size() && dispatch_line(event_next) <= line - 1) begin
        dispatch(event_next);
        event_next++;
      end
      if (holdout && line >= holdout_end)
        holdout = 0;

      if (line >= 0 && line < rx_count)
        {rx_valid, rx_sample0, rx_sample1} = rx_lines[line][16:0];
      else
        {rx_valid, rx_sample0, rx_sample1} = 17'h00000;
      sign0 = {sign0[126:0], !rx_valid || !rx_sample0[7]};
      sign1 = {sign1[126:0], !rx_valid || !rx_sample1[7]};
      hits = {hits[62:0], s1_match()};

      // dec_* only move at the rising edge, or at once when the reset falls here
      if (reset_now)
        #(sym_period / 8.0);
      check_decision();

      if (line >= stream_lines + DRAIN_MIN && link.idle()
          && link.reports_got >= link.expected_reports.size())
        finished = 1;
      if (line >= stream_lines + DRAIN_MAX) begin
        $display("drain limit reached with the link still busy");
        finished = 1;
      end
    end
    finish_run();
  end

endmodule
