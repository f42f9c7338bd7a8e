// Kogge-Stone adder

module dbf_prefix_adder #(
  parameter int WIDTH = 16
) (
  input  logic [WIDTH-1:0] a,
  input  logic [WIDTH-1:0] b,
  input  logic             carry_in,
  output logic [WIDTH-1:0] sum,
  output logic             carry_out
);

  function automatic int prefix_depth(input int width);
    prefix_depth = 0;
    while ((1 << prefix_depth) < width + 1) begin
      prefix_depth++;
    end
  endfunction

  localparam int STAGES = prefix_depth(WIDTH);

  logic [WIDTH:0] generate_bits [STAGES + 1];
  logic [WIDTH:0] propagate_bits [STAGES + 1];

  // Treat the carry input as bit -1
  // Written out as a prefix network because the mapper turns a plain sum into a ripple
  // chain that its own delay model rates as fast.
  always_comb begin
    generate_bits[0]  = {a & b, carry_in};
    propagate_bits[0] = {a ^ b, 1'b0};
    for (int l = 0; l < STAGES; l++) begin
      for (int k = 0; k <= WIDTH; k++) begin
        if (k >= (1 << l)) begin
          generate_bits[l + 1][k]  = generate_bits[l][k] ||
                                     (propagate_bits[l][k] && generate_bits[l][k - (1 << l)]);
          propagate_bits[l + 1][k] = propagate_bits[l][k] && propagate_bits[l][k - (1 << l)];
        end else begin
          generate_bits[l + 1][k]  = generate_bits[l][k];
          propagate_bits[l + 1][k] = propagate_bits[l][k];
        end
      end
    end
  end

  assign sum       = propagate_bits[0][WIDTH:1] ^ generate_bits[STAGES][WIDTH-1:0];
  assign carry_out = generate_bits[STAGES][WIDTH];

endmodule
