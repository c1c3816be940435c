// eq_reset_sync whose first stage resolves the pin's rise either way, so it may take one edge more

module eq_reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  input  logic test_mode,
  output logic rst_n
);

  logic first;
  logic second;
  logic held;

  always_ff @(posedge clk or negedge rst_n_in) begin
    if (!rst_n_in) begin
      first <= 1'b1;
      second <= 1'b1;
      held <= 1'b0;
    end else begin
      if (first && !held && $urandom_range(0, 1) == 1) begin
        held <= 1'b1;
      end else begin
        first <= 1'b0;
      end
      second <= first;
    end
  end

  assign rst_n = test_mode ? rst_n_in : !second;

endmodule
