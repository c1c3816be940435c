// eq_sync whose first stage resolves a changed input either way, so it may take one edge more

module eq_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic d,
  output logic q
);

  logic meta;
  logic held;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      meta <= 1'b0;
      q <= 1'b0;
      held <= 1'b0;
    end else begin
      if (d != meta && !held && $urandom_range(0, 1) == 1) begin
        held <= 1'b1;
      end else begin
        meta <= d;
        held <= 1'b0;
      end
      q <= meta;
    end
  end

endmodule
