// Signed product of a 12-bit coefficient and a WIDTH-bit operand, radix-4 Booth on the operand.

module eq_lms_product #(
  parameter int WIDTH = 8
) (
  input  logic [11:0]       coef,
  input  logic [WIDTH-1:0]  operand,
  output logic [WIDTH+11:0] product
);

  localparam int DIGITS = (WIDTH + 1) / 2;
  localparam int SIZE = WIDTH + 12;

  // Every row is added as an unsigned 13-bit value with its sign bit inverted, which is 2^12 too
  // much per row. One constant takes the excess back for all rows. The +1 of each negated row
  // sits at the row's own position, so all of them fit in one addend.
  localparam logic [SIZE-1:0] OFFSET = SIZE'((((1 << (2 * DIGITS)) - 1) / 3) << 12);

  logic [2*DIGITS-1:0] extended;
  logic [2*DIGITS:0]   bits;
  logic [SIZE-1:0]     rows [DIGITS];
  logic [SIZE-1:0]     negatives;

  assign extended = (2 * DIGITS)'(signed'(operand));
  assign bits = {extended, 1'b0};

  for (genvar j = 0; j < DIGITS; j++) begin : g_digit
    logic        negative;
    logic        single;
    logic        double;
    logic [12:0] magnitude;
    logic [12:0] row;

    assign negative = bits[2*j+2];
    assign single = bits[2*j+1] ^ bits[2*j];
    assign double = (bits[2*j+2] & ~bits[2*j+1] & ~bits[2*j]) | (~bits[2*j+2] & bits[2*j+1] & bits[2*j]);
    assign magnitude = double ? {coef, 1'b0} : single ? {coef[11], coef} : 13'd0;
    assign row = magnitude ^ {13{negative}};
    assign rows[j] = SIZE'({~row[12], row[11:0]}) << (2 * j);
    assign negatives[2*j] = negative;
    assign negatives[2*j+1] = 1'b0;
  end

  assign negatives[SIZE-1:2*DIGITS] = '0;

  always_comb begin
    product = negatives - OFFSET;
    for (int j = 0; j < DIGITS; j++) begin
      product = product + rows[j];
    end
  end

endmodule
