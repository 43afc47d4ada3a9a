// Kit delay gate behind a fixed name, sd3 unless SIZE selects the shorter sd2 or sd1, or 0 a plain buffer.
module delay_cell #(
  parameter int SIZE = 3
) (
  input  logic a,
  output logic x
);

  if (SIZE == 0) begin : buf_gen
    sg13g2_buf_1 u_delay (
      .A(a),
      .X(x)
    );
  end else if (SIZE == 1) begin : sd1_gen
    sg13g2_dlygate4sd1_1 u_delay (
      .A(a),
      .X(x)
    );
  end else if (SIZE == 2) begin : sd2_gen
    sg13g2_dlygate4sd2_1 u_delay (
      .A(a),
      .X(x)
    );
  end else begin : sd3_gen
    sg13g2_dlygate4sd3_1 u_delay (
      .A(a),
      .X(x)
    );
  end

endmodule
