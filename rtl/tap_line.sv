// Tap line of delayed clock phases, and the repeaters that carry it with the count to every bank.
module tap_line
  import prinia_pkg::*;
(
  input  logic                                 clk,
  input  logic                                 test_mode,
  input  logic [COARSE_BITS-1:0]               count_gray,
  input  logic [COARSE_BITS-1:0]               count_gray_half,
  output logic [(CHANNELS+1)*LINE_TAPS-1:0]    taps_bus,
  output logic [(CHANNELS+1)*COARSE_BITS-1:0]  count_a_bus,
  output logic [(CHANNELS+1)*COARSE_BITS-1:0]  count_b_bus,
  output logic                                 tap_clock
);

  localparam int DESTINATIONS = CHANNELS + 1;      // channels 0 to 15, then t0_capture
  localparam int TRUNK_FANOUT = 4;                 // destinations on one trunk, two banks each
  localparam int TRUNKS = (DESTINATIONS + TRUNK_FANOUT - 1) / TRUNK_FANOUT;
  localparam int LINES = LINE_TAPS + 2 * COARSE_BITS;   // bits that travel together

  // LINE
  logic [LINE_TAPS-1:0] taps;
  logic                 line_root;
  logic [DUTY_CELLS:0]  duty_chain;

  // The line is held low in test mode, so that banks clocked by clk capture a constant and
  // no path from the line is timed at the shift clock.
  clock_mux u_root (
    .select(test_mode),
    .clock0(clk),
    .clock1(1'b0),
    .clock (line_root)
  );

  // DUTY CORRECTION
  // The clk pad delays the falling edge about 1 ns more than the rising one, so the clock
  // reaches the line high for about 6 of its 10 ns, and the last position of that half would
  // be 1.7 ns wide. Tap 0 rises only once a copy of the root delayed by the sd1 chain has
  // risen, which takes that time back out of the high phase at the typical corner. The pads
  // and the sd1 gates have no delay in simulation, where the clock is 50% at the line.
  assign duty_chain[0] = line_root;

  for (genvar index = 0; index < DUTY_CELLS; index++) begin : duty_gen
    delay_cell #(.SIZE(1)) u_delay (
      .a(duty_chain[index]),
      .x(duty_chain[index+1])
    );
  end

  clock_and u_duty (
    .clock_a(line_root),
    .clock_b(duty_chain[DUTY_CELLS]),
    .clock  (taps[0])
  );

  // Each stage is a small buffer, an sd3 and an sd2 delay gate, about 0.65 ns at the typical
  // corner, so that seven stages span most of each half period there. The buffer takes the
  // stage from 0.58 to about 0.65 ns, which leaves the last bin of each half short of 0.83 ns
  // over a wider range of half periods (run 026 at the tree stage). Only
  // half a period of taps is built, because the encoder's position saturates there and the
  // polarity of tap 0 gives the other half.
  for (genvar tap = 1; tap < LINE_TAPS; tap++) begin : tap_gen
    logic first;
    logic middle;

    delay_cell #(.SIZE(0)) u_trim (
      .a(taps[tap-1]),
      .x(first)
    );

    delay_cell #(.SIZE(3)) u_long (
      .a(first),
      .x(middle)
    );

    delay_cell #(.SIZE(2)) u_short (
      .a(middle),
      .x(taps[tap])
    );
  end

  assign tap_clock = taps[TIME_BASE_TAP];

  // BUNDLE
  // Every bit passes one root repeater beside the line and one trunk repeater per group of
  // four destinations. The taps and both counts reach each bank through the same cells, so
  // their relation at the bank is the one at the line.
  logic [LINES-1:0]             lines;
  logic [LINES-1:0]             root;
  logic [TRUNKS-1:0][LINES-1:0] trunk;

  // Tap 0 reaches its root repeater through an sd1 gate, as every other tap does through its
  // stage's last delay gate. Straight from the AND, its repeater took a sharper edge and tap 0
  // reached the banks about 0.17 ns early against the others, which widened the first bin of each
  // half (0.82 ns at the typical corner in run 026's route, against 0.60 to 0.70 for the rest).
  logic tap0_bundle;

  delay_cell #(.SIZE(1)) u_tap0_match (
    .a(taps[0]),
    .x(tap0_bundle)
  );

  assign lines = {count_gray_half, count_gray, taps[LINE_TAPS-1:1], tap0_bundle};

  for (genvar line = 0; line < LINES; line++) begin : root_gen
    bundle_repeater #(.DRIVE(8)) u_repeater (
      .a(lines[line]),
      .x(root[line])
    );
  end

  for (genvar group = 0; group < TRUNKS; group++) begin : trunk_gen
    for (genvar line = 0; line < LINES; line++) begin : line_gen
      bundle_repeater #(.DRIVE(4)) u_repeater (
        .a(root[line]),
        .x(trunk[group][line])
      );
    end
  end

  // DESTINATIONS
  for (genvar destination = 0; destination < DESTINATIONS; destination++) begin : destination_gen
    localparam int GROUP = destination / TRUNK_FANOUT;

    assign taps_bus[destination*LINE_TAPS +: LINE_TAPS] = trunk[GROUP][0 +: LINE_TAPS];
    assign count_a_bus[destination*COARSE_BITS +: COARSE_BITS] = trunk[GROUP][LINE_TAPS +: COARSE_BITS];
    assign count_b_bus[destination*COARSE_BITS +: COARSE_BITS] = trunk[GROUP][LINE_TAPS+COARSE_BITS +: COARSE_BITS];
  end

endmodule
