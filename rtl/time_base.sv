// Coarse Gray count clocked from the tap line, its half-period copy, and the time in clk.
module time_base
  import prinia_pkg::*;
(
  input  logic                   clk,
  input  logic                   tap_clock,
  input  logic                   test_mode,
  input  logic                   rst_n,        // chip reset, before its clk synchronizer
  input  logic                   rst_core_n,
  output logic [COARSE_BITS-1:0] count_gray,
  output logic [COARSE_BITS-1:0] count_gray_half,
  output logic [COARSE_BITS-1:0] now_coarse,
  output logic                   wrap,
  output logic [EPOCH_BITS-1:0]  epoch
);

  // CLOCKS
  logic count_clock;
  logic tap_clock_inverted;
  logic half_clock;

  clock_mux u_count_mux (
    .select(test_mode),
    .clock0(tap_clock),
    .clock1(clk),
    .clock (count_clock)
  );

  clock_inverter u_half_inverter (
    .clock_in (tap_clock),
    .clock_out(tap_clock_inverted)
  );

  clock_mux u_half_mux (
    .select(test_mode),
    .clock0(tap_clock_inverted),
    .clock1(clk),
    .clock (half_clock)
  );

  // RESET
  // The count leaves reset on its own clock, from the chip reset, so that it runs by the time
  // the clk side leaves reset and a hit in the first cycle after that gets a count that
  // advances with the next. A release taken from rst_core_n would come two periods later.
  logic count_rst_sync_n;
  logic count_rst_n;

  reset_sync u_count_reset (
    .clk       (count_clock),
    .rst_n     (rst_n),
    .rst_sync_n(count_rst_sync_n)
  );

  assign count_rst_n = test_mode ? rst_n : count_rst_sync_n;

  // COUNT
  // The binary count runs one ahead of count_gray, so the half-period copy takes it through the
  // Gray code alone. The incrementer's carry chain would not fit in the high phase of the
  // tap clock, which the duty correction of the line shortens to about 4.4 ns at the slow corner.
  logic [COARSE_BITS-1:0] binary_ahead_q;   // count of the next period
  logic [COARSE_BITS-1:0] gray_next;

  assign gray_next = binary_ahead_q ^ (binary_ahead_q >> 1);

  always_ff @(posedge count_clock or negedge count_rst_n) begin
    if (!count_rst_n) begin
      binary_ahead_q <= COARSE_BITS'(1);
      count_gray <= '0;
    end else begin
      binary_ahead_q <= binary_ahead_q + 1'b1;
      count_gray <= gray_next;
    end
  end

  // HALF-PERIOD COPY
  // Loaded on the falling tap edge with the value that the next rising edge gives the count.
  always_ff @(posedge half_clock or negedge count_rst_n) begin
    if (!count_rst_n) begin
      count_gray_half <= '0;
    end else begin
      count_gray_half <= gray_next;
    end
  end

  // CLK DOMAIN
  // The count one ahead is sampled, one tap-clock launch ahead of the clk edge that takes it,
  // so that now_coarse is the index of the current period. The half
  // copy would leave only half a period less the tap delay for this path. The wrap is found
  // from now_coarse, so only a flop-to-flop path crosses from the tap clock.
  logic wrapping;

  assign wrapping = &now_coarse;

  always_ff @(posedge clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      now_coarse <= '0;
      wrap <= 1'b0;
      epoch <= '0;
    end else begin
      now_coarse <= binary_ahead_q;
      wrap <= wrapping;
      epoch <= epoch + EPOCH_BITS'(wrapping);
    end
  end

endmodule
