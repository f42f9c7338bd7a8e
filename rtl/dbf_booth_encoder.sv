// Radix-4 Booth digit encoder

module dbf_booth_encoder #(
  parameter int DIGITS = 8
) (
  input  logic [2*DIGITS-1:0] value,
  output logic [DIGITS-1:0]   single,
  output logic [DIGITS-1:0]   double,
  output logic [DIGITS-1:0]   negative
);

  logic [2*DIGITS:0] bits;

  assign bits = {value, 1'b0};

  // Recode each bit pair with the bit below it
  always_comb begin
    for (int j = 0; j < DIGITS; j++) begin
      single[j]   = bits[2 * j + 1] ^ bits[2 * j];
      double[j]   = (bits[2 * j + 2] && !bits[2 * j + 1] && !bits[2 * j]) ||
                    (!bits[2 * j + 2] && bits[2 * j + 1] && bits[2 * j]);
      negative[j] = bits[2 * j + 2] && !(bits[2 * j + 1] && bits[2 * j]);
    end
  end

endmodule
