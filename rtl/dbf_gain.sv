// Complex beam gain

module dbf_gain (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        in_valid,
  input  logic [79:0] in_data,
  input  logic [95:0] coefficients,
  output logic        out_valid,
  output logic [79:0] out_data
);

  localparam int BEAMS   = 4;
  localparam int DIGITS  = 6;
  localparam int WIDTH   = 23;
  localparam int ROWS    = 2 * DIGITS + 2;
  localparam int LEVELS  = 6;
  localparam int PARTIAL = 2 * (WIDTH - 10) + 1;

  // Rounding half, then the offsets that stand for the sign extension of every row
  function automatic logic [WIDTH-1:0] correction();
    correction = WIDTH'(512);
    for (int digit = 0; digit < DIGITS; digit++) begin
      correction = correction - (WIDTH'(2) << (10 + 2 * digit));
    end
  endfunction

  localparam logic [WIDTH-1:0] CORRECTION = correction();

  // Recode a coefficient into radix-4 Booth digits
  function automatic logic [3 * DIGITS - 1:0] booth(input logic [11:0] value);
    logic [12:0] bits;
    bits = {value, 1'b0};
    for (int digit = 0; digit < DIGITS; digit++) begin
      booth[3 * digit]     = bits[2 * digit + 1] ^ bits[2 * digit];
      booth[3 * digit + 1] = (bits[2 * digit + 2] && !bits[2 * digit + 1] && !bits[2 * digit]) ||
                             (!bits[2 * digit + 2] && bits[2 * digit + 1] && bits[2 * digit]);
      booth[3 * digit + 2] = bits[2 * digit + 2];
    end
  endfunction

  // Select one partial product row with its sign bit inverted
  function automatic logic [10:0] multiple(input logic [9:0] sample, input logic [2:0] digit,
                                           input logic negate);
    logic [10:0] selected;
    if (digit[0]) begin
      selected = {sample[9], sample};
    end else if (digit[1]) begin
      selected = {sample, 1'b0};
    end else begin
      selected = 11'd0;
    end
    if (digit[2] ^ negate) begin
      selected = ~selected;
    end
    return {~selected[10], selected[9:0]};
  endfunction

  // Sum x * a + y * b and keep the upper bits as a sum and a carry row
  // The sum is exact modulo 2^23, which holds every result. Only the carry out of the low
  // ten bits is kept, because rounding has already been added into them.
  function automatic logic [PARTIAL-1:0] product_sum(input logic [9:0] x,
                                                     input logic [3 * DIGITS - 1:0] digits_a,
                                                     input logic [9:0] y,
                                                     input logic [3 * DIGITS - 1:0] digits_b,
                                                     input logic negate);
    logic [WIDTH-1:0] rows [ROWS];
    logic [WIDTH-1:0] sum;
    logic [WIDTH-1:0] carry;
    logic [10:0]      low;
    int               count;

    // Place the rows
    // The +1 of each negated row sits in the free low bits of the next row, and the last
    // two go in the correction row and a row of their own.
    for (int digit = 0; digit < DIGITS; digit++) begin
      rows[digit]          = WIDTH'(multiple(x, digits_a[3 * digit +: 3], 1'b0)) << (2 * digit);
      rows[DIGITS + digit] = WIDTH'(multiple(y, digits_b[3 * digit +: 3], negate)) << (2 * digit);
    end
    for (int digit = 1; digit < DIGITS; digit++) begin
      rows[digit][2 * digit - 2]          = digits_a[3 * digit - 1];
      rows[DIGITS + digit][2 * digit - 2] = digits_b[3 * digit - 1] ^ negate;
    end
    rows[2 * DIGITS]     = CORRECTION;
    rows[2 * DIGITS][10] = digits_a[3 * DIGITS - 1];
    rows[2 * DIGITS + 1] = WIDTH'(digits_b[3 * DIGITS - 1] ^ negate) << 10;

    // Reduce three rows to two until two are left
    count = ROWS;
    for (int level = 0; level < LEVELS; level++) begin
      for (int group = 0; group < count / 3; group++) begin
        sum   = rows[3 * group] ^ rows[3 * group + 1] ^ rows[3 * group + 2];
        carry = ((rows[3 * group] & rows[3 * group + 1]) | (rows[3 * group] & rows[3 * group + 2]) |
                 (rows[3 * group + 1] & rows[3 * group + 2])) << 1;
        rows[2 * group]     = sum;
        rows[2 * group + 1] = carry;
      end
      for (int rest = 0; rest < count % 3; rest++) begin
        rows[2 * (count / 3) + rest] = rows[3 * (count / 3) + rest];
      end
      count = (count / 3) * 2 + count % 3;
    end

    // Resolve the low bits
    low = {1'b0, rows[0][9:0]} + {1'b0, rows[1][9:0]};
    return {rows[1][WIDTH-1:10], rows[0][WIDTH-1:10], low[10]};
  endfunction

  logic [3 * DIGITS - 1:0] digits_i [BEAMS];
  logic [3 * DIGITS - 1:0] digits_q [BEAMS];
  logic                    product_valid;
  logic [PARTIAL-1:0]      partial_i [BEAMS];
  logic [PARTIAL-1:0]      partial_q [BEAMS];

  // Finish the sum and saturate to ten bits
  function automatic logic [9:0] saturate(input logic [PARTIAL-1:0] partial);
    logic [12:0] total;
    total = partial[13:1] + partial[26:14] + 13'(partial[0]);
    if (!total[12] && total[11:9] != 3'b000) begin
      return 10'h1FF;
    end else if (total[12] && total[11:9] != 3'b111) begin
      return 10'h200;
    end else begin
      return total[9:0];
    end
  endfunction

  // Recode the coefficients
  // The digits are registered to keep the recoding off the product path. A coefficient
  // write therefore acts one cycle later, and the reset value is never used because no
  // sample is accepted so soon after reset.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int beam = 0; beam < BEAMS; beam++) begin
        digits_i[beam] <= '0;
        digits_q[beam] <= '0;
      end
    end else begin
      for (int beam = 0; beam < BEAMS; beam++) begin
        digits_i[beam] <= booth(coefficients[24 * beam +: 12]);
        digits_q[beam] <= booth(coefficients[24 * beam + 12 +: 12]);
      end
    end
  end

  // Form both sums of products, I with the Q product negated
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      product_valid <= 1'b0;
      for (int beam = 0; beam < BEAMS; beam++) begin
        partial_i[beam] <= '0;
        partial_q[beam] <= '0;
      end
    end else begin
      product_valid <= in_valid;
      for (int beam = 0; beam < BEAMS; beam++) begin
        partial_i[beam] <= product_sum(in_data[20 * beam +: 10], digits_i[beam],
                                       in_data[20 * beam + 10 +: 10], digits_q[beam], 1'b1);
        partial_q[beam] <= product_sum(in_data[20 * beam +: 10], digits_q[beam],
                                       in_data[20 * beam + 10 +: 10], digits_i[beam], 1'b0);
      end
    end
  end

  // Add, round and saturate
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      out_data  <= 80'd0;
    end else begin
      out_valid <= product_valid;
      for (int beam = 0; beam < BEAMS; beam++) begin
        out_data[20 * beam +: 10]      <= saturate(partial_i[beam]);
        out_data[20 * beam + 10 +: 10] <= saturate(partial_q[beam]);
      end
    end
  end

endmodule
