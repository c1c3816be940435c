`timescale 1ns/1ps
// Saturation of the control's event counters in bluetail_eq
module ctrl_counters_tb;

  localparam real SYM_PERIOD = 12.5;
  localparam real SYS_PERIOD = 20.0;
  localparam int COUNTERS = 5;
  localparam int ASSERTED = 8;
  localparam int SETTLE = 4;
  localparam int QUIET = 20;
  localparam int READ_LIMIT = 200;

  logic        sym_clk;
  logic        sym_rst_n;
  logic        sys_clk;
  logic        sys_rst_n;
  logic        dec_valid;
  logic [7:0]  dec_soft;
  logic [3:0]  dec_level;
  logic [5:0]  dec_flags;
  logic        cfg_in_valid;
  logic        cfg_in_ready;
  logic [15:0] cfg_in_data;
  logic        cfg_out_valid;
  logic [15:0] cfg_out_data;
  logic [7:0]  scan_out;

  bluetail_eq dut (
    .sym_clk       (sym_clk),
    .sym_rst_n     (sym_rst_n),
    .rx_valid      (1'b0),
    .rx_sample0    (8'd0),
    .rx_sample1    (8'd0),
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
    .cfg_out_ready (1'b1),
    .cfg_out_data  (cfg_out_data),
    .scan_en       (1'b0),
    .test_mode     (1'b0),
    .scan_in       (8'd0),
    .scan_out      (scan_out)
  );

  // clocks, sys_clk edges kept clear of sym_clk edges
  initial begin
    sym_clk = 0;
    forever #(SYM_PERIOD / 2) sym_clk = ~sym_clk;
  end

  initial begin
    sys_clk = 0;
    #3.1;
    forever #(SYS_PERIOD / 2) sys_clk = ~sys_clk;
  end

  // counters
  function automatic string name_of(input int counter);
    case (counter)
      0: return "S1_MISSES";
      1: return "ABANDONED";
      2: return "REPORTS_LOST";
      3: return "ROLLBACKS";
      default: return "HANDOVERS";
    endcase
  endfunction

  function automatic logic [13:0] address_of(input int counter);
    case (counter)
      0: return 14'h023;
      1: return 14'h024;
      2: return 14'h025;
      3: return 14'h027;
      default: return 14'h028;
    endcase
  endfunction

  function automatic logic [15:0] count_of(input int counter);
    case (counter)
      0: return dut.u_ctrl.s1_misses;
      1: return dut.u_ctrl.abandoned;
      2: return dut.u_ctrl.reports_lost;
      3: return dut.u_ctrl.rollbacks;
      default: return dut.u_ctrl.handovers;
    endcase
  endfunction

  // Each counter is preset hierarchically and its gate enable forced per event, with scan_en and test_mode low.
  task automatic preset(input int counter, input logic [15:0] value);
    @(negedge sym_clk);
    case (counter)
      0: dut.u_ctrl.s1_misses = value;
      1: dut.u_ctrl.abandoned = value;
      2: dut.u_ctrl.reports_lost = value;
      3: dut.u_ctrl.rollbacks = value;
      default: dut.u_ctrl.handovers = value;
    endcase
  endtask

  task automatic event_pulse(input int counter);
    @(negedge sym_clk);
    case (counter)
      0: force dut.u_ctrl.u_s1_misses_gate.enable = 1'b1;
      1: force dut.u_ctrl.u_abandoned_gate.enable = 1'b1;
      2: force dut.u_ctrl.u_reports_lost_gate.enable = 1'b1;
      3: force dut.u_ctrl.u_rollbacks_gate.enable = 1'b1;
      default: force dut.u_ctrl.u_handovers_gate.enable = 1'b1;
    endcase
    @(negedge sym_clk);
    case (counter)
      0: release dut.u_ctrl.u_s1_misses_gate.enable;
      1: release dut.u_ctrl.u_abandoned_gate.enable;
      2: release dut.u_ctrl.u_reports_lost_gate.enable;
      3: release dut.u_ctrl.u_rollbacks_gate.enable;
      default: release dut.u_ctrl.u_handovers_gate.enable;
    endcase
  endtask

  task automatic quiet();
    repeat (QUIET) @(negedge sym_clk);
  endtask

  // register read over the packet link
  task automatic read_register(input logic [13:0] address, output logic [15:0] data, output string problem);
    logic [15:0] words [2];
    logic accepted;
    int taken;
    int cycles;

    problem = "";
    data = 16'hxxxx;
    @(negedge sys_clk);
    cfg_in_valid = 1'b1;
    cfg_in_data = {2'b10, address};
    cycles = 0;
    do begin
      @(posedge sys_clk);
      cycles++;
      accepted = cfg_in_ready === 1'b1;
    end while (!accepted && cycles < READ_LIMIT);
    @(negedge sys_clk);
    cfg_in_valid = 1'b0;
    cfg_in_data = 16'd0;

    if (!accepted) begin
      problem = "read word not taken";
    end else begin
      taken = 0;
      cycles = 0;
      while (taken < 2 && cycles < READ_LIMIT) begin
        @(posedge sys_clk);
        cycles++;
        if (cfg_out_valid === 1'b1) begin
          words[taken] = cfg_out_data;
          taken++;
        end
      end
      if (taken < 2)
        problem = "no read response";
      else if (words[0] !== {2'b10, address})
        problem = $sformatf("response header %h", words[0]);
      else
        data = words[1];
    end
  endtask

  // one reading against its expected value
  task automatic note(input int counter, input logic [15:0] expected, inout string seen_trace,
                      inout string expected_trace, inout int wrong);
    logic [15:0] value;

    value = count_of(counter);
    seen_trace = {seen_trace, $sformatf(" %h", value)};
    expected_trace = {expected_trace, $sformatf(" %h", expected)};
    if (value !== expected)
      wrong++;
  endtask

  // one counter from reset to saturation
  task automatic check_counter(input int counter, output logic passed);
    string seen_trace;
    string expected_trace;
    string problem;
    int wrong;
    logic [15:0] read_value;

    seen_trace = "";
    expected_trace = "";
    wrong = 0;

    // from reset, one event, then quiet
    note(counter, 16'h0000, seen_trace, expected_trace, wrong);
    event_pulse(counter);
    note(counter, 16'h0001, seen_trace, expected_trace, wrong);
    quiet();
    note(counter, 16'h0001, seen_trace, expected_trace, wrong);

    // up to saturation and four events past it
    preset(counter, 16'hFFFD);
    quiet();
    note(counter, 16'hFFFD, seen_trace, expected_trace, wrong);
    for (int i = 0; i < 6; i++) begin
      event_pulse(counter);
      note(counter, i == 0 ? 16'hFFFE : 16'hFFFF, seen_trace, expected_trace, wrong);
    end
    quiet();
    note(counter, 16'hFFFF, seen_trace, expected_trace, wrong);

    read_register(address_of(counter), read_value, problem);
    if (problem == "" && read_value !== 16'hFFFF)
      problem = $sformatf("register reads %h", read_value);

    passed = problem == "" && wrong == 0;
    if (problem != "")
      problem = {" (", problem, ")"};
    $display("%-12s 0x%0h:%s, register %h  %s%s", name_of(counter), address_of(counter), seen_trace, read_value,
             passed ? "pass" : "FAIL", problem);
    if (wrong != 0)
      $display("%-12s expected:%s", "", expected_trace);
  endtask

  // hung simulation
  initial begin
    #2ms;
    $display("COUNTER TEST FAIL: time-out");
    $finish;
  end

  initial begin
    logic passed;
    string failed;

    cfg_in_valid = 1'b0;
    cfg_in_data = 16'd0;
    failed = "";

    // both resets
    sym_rst_n = 0;
    sys_rst_n = 0;
    repeat (ASSERTED) @(posedge sym_clk);
    @(negedge sys_clk);
    sys_rst_n = 1;
    @(negedge sym_clk);
    sym_rst_n = 1;
    fork
      repeat (SETTLE) @(posedge sym_clk);
      repeat (SETTLE) @(posedge sys_clk);
    join

    for (int counter = 0; counter < COUNTERS; counter++) begin
      check_counter(counter, passed);
      if (!passed)
        failed = {failed, failed == "" ? "" : ", ", name_of(counter)};
    end

    if (failed == "")
      $display("COUNTER TEST PASS");
    else
      $display("COUNTER TEST FAIL: %s", failed);
    $finish;
  end

endmodule
