// Time of each rising edge of t0, for the T0 marker.
module t0_capture
  import prinia_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_core_n,
  input  logic                   test_mode,
  input  logic                   scan_en,
  input  logic                   t0,
  input  logic [LINE_TAPS-1:0]   taps,
  input  logic [COARSE_BITS-1:0] count_a,
  input  logic [COARSE_BITS-1:0] count_b,
  output logic                   t0_valid,
  output logic [TIME_BITS-1:0]   t0_time
);

  // T0 markers outlive the soft reset, so the clk side takes the core reset too.
  edge_capture #(.FALLING(1'b0)) u_leading (
    .clk       (clk),
    .rst_core_n(rst_core_n),
    .rst_n     (rst_core_n),
    .test_mode (test_mode),
    .scan_en   (scan_en),
    .pulse     (t0),
    .taps      (taps),
    .count_a   (count_a),
    .count_b   (count_b),
    .time_valid(t0_valid),
    .edge_time (t0_time),
    .time_next (),
    .edge_taken()
  );

endmodule
