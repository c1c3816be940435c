// Reset synchronizer: asserted at once, released after two clock edges, bypassed in test mode.

module eq_reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  input  logic test_mode,
  output logic rst_n
);

  logic first;
  logic second;

  // The flops hold the asserted state as 1 (set flops), so a simulation that starts from zeros
  // still sees the output fall when the reset pin is first pulled low. Registers behind a clock
  // gate that is closed during reset would otherwise miss their reset.
  always_ff @(posedge clk or negedge rst_n_in) begin
    if (!rst_n_in) begin
      first <= 1'b1;
      second <= 1'b1;
    end else begin
      first <= 1'b0;
      second <= first;
    end
  end

  // scan must control every flop's reset directly from the pin
  assign rst_n = test_mode ? rst_n_in : !second;

endmodule
