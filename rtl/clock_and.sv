// Clock AND on a fixed kit cell.
module clock_and (
  input  logic clock_a,
  input  logic clock_b,
  output logic clock
);

  sg13g2_and2_2 u_and (
    .A(clock_a),
    .B(clock_b),
    .X(clock)
  );

endmodule
