module dbf_small (clk,
    din,
    dout);
 input clk;
 input din;
 output dout;

 wire clknet;
 wire q_a;
 wire q_b;
 wire n_d;

 sg13g2_buf_8 clkbuf_0_clk (.A(clk),
    .X(clknet));
 sg13g2_sdfrbpq_1 \u_first.value_reg  (.Q(q_a),
    .CLK(clknet),
    .D(din));
 sg13g2_sdfrbpq_1 \u_second.value_reg  (.Q(q_b),
    .CLK(clknet),
    .D(n_d));
 sg13g2_nand2_1 _1_ (.A(q_a),
    .B(q_b),
    .Y(n_d));
 sg13g2_buf_1 output1 (.A(q_b),
    .X(dout));
endmodule
