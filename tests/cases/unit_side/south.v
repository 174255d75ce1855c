module arawana_pir (clk, d, q);
  input clk;
  input d;
  output q;
  wire a;
  wire b;
  sg13g2_dfrbpq_1 \vertex.first[0]$_DFF_P_  (
    .Q(a),
    .CLK(clk),
    .D(d),
    .RESET_B(1'b1)
  );
  sg13g2_inv_1 _000001_ (
    .Y(b),
    .A(a)
  );
  sg13g2_dfrbpq_1 \vertex.second[0]$_DFF_P_  (
    .Q(q),
    .CLK(clk),
    .D(b),
    .RESET_B(1'b1)
  );
endmodule
