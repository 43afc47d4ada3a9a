// Capture bank for one edge of an asynchronous pulse, and the time of that edge in clk.
module edge_capture
  import prinia_pkg::*;
#(
  parameter bit FALLING = 1'b0
) (
  input  logic                   clk,
  input  logic                   rst_core_n,
  input  logic                   rst_n,        // clk-side copy and decode
  input  logic                   test_mode,
  input  logic                   scan_en,
  input  logic                   pulse,
  input  logic [LINE_TAPS-1:0]   taps,
  input  logic [COARSE_BITS-1:0] count_a,
  input  logic [COARSE_BITS-1:0] count_b,
  output logic                   time_valid,
  output logic [TIME_BITS-1:0]   edge_time,
  output logic                   time_next,    // time_valid in the next cycle
  output logic                   edge_taken    // for the latency assertion
);

  // BANK CLOCK
  logic bank_clock;

  if (FALLING) begin : falling_gen
    logic pulse_inverted;

    clock_inverter u_inverter (
      .clock_in (pulse),
      .clock_out(pulse_inverted)
    );

    clock_mux u_mux (
      .select(test_mode),
      .clock0(pulse_inverted),
      .clock1(clk),
      .clock (bank_clock)
    );
  end else begin : rising_gen
    clock_mux u_mux (
      .select(test_mode),
      .clock0(pulse),
      .clock1(clk),
      .clock (bank_clock)
    );
  end

  // BANK
  logic [LINE_TAPS-1:0]   bank_taps_q;
  logic [COARSE_BITS-1:0] bank_count_a_q;
  logic [COARSE_BITS-1:0] bank_count_b_q;
  logic                   bank_toggle_q;

  always_ff @(posedge bank_clock) begin
    bank_taps_q <= taps;
    bank_count_a_q <= count_a;
    bank_count_b_q <= count_b;
  end

  // The toggle takes the core reset only, so a soft reset leaves it in step with its synchronizer.
  always_ff @(posedge bank_clock or negedge rst_core_n) begin
    if (!rst_core_n) begin
      bank_toggle_q <= 1'b0;
    end else begin
      bank_toggle_q <= !bank_toggle_q;
    end
  end

  // CROSSING
  logic toggle_synced;
  logic toggle_seen_q;
  logic bank_changed;

  sync_2ff #(.RESET_VALUE(1'b0)) u_sync (
    .clk  (clk),
    .rst_n(rst_core_n),
    .d    (bank_toggle_q),
    .q    (toggle_synced),
    .changing(edge_taken)
  );

  // The seen copy follows the synchronizer through a soft reset as well, so an edge taken
  // during the reset is never reported after it.
  always_ff @(posedge clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      toggle_seen_q <= 1'b0;
    end else begin
      toggle_seen_q <= toggle_synced;
    end
  end

  assign bank_changed = toggle_synced != toggle_seen_q;

  // COPY
  // The bank holds for 40 ns after its edge, longer than the synchronizer takes, so it is
  // copied as it stands when the toggle arrives.
  logic                   copy_valid_q;
  logic                   copy_clock;
  logic [LINE_TAPS-1:0]   copy_taps_q;
  logic [COARSE_BITS-1:0] copy_count_a_q;
  logic [COARSE_BITS-1:0] copy_count_b_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      copy_valid_q <= 1'b0;
    end else begin
      copy_valid_q <= bank_changed;
    end
  end

  assign time_next = copy_valid_q;

  // Each gate of a reset group also opens while the reset is asserted. A reset that is low
  // from power-up has no falling edge in a two-state simulation, so the flops take it at a
  // clock edge.
  clock_gate u_copy_gate (
    .clk         (clk),
    .enable      (bank_changed || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (copy_clock)
  );

  always_ff @(posedge copy_clock or negedge rst_n) begin
    if (!rst_n) begin
      copy_taps_q <= '0;
      copy_count_a_q <= '0;
      copy_count_b_q <= '0;
    end else begin
      copy_taps_q <= bank_taps_q;
      copy_count_a_q <= bank_count_a_q;
      copy_count_b_q <= bank_count_b_q;
    end
  end

  // DECODE
  logic [COARSE_BITS-1:0] coarse_gray;
  logic [COARSE_BITS-1:0] coarse;
  logic [FINE_BITS-1:0]   fine;

  // Tap 0 high puts the edge in the first half period, where count_b is steady and count_a
  // may be changing.
  assign coarse_gray = copy_taps_q[0] ? copy_count_b_q : copy_count_a_q;

  always_comb begin
    for (int index = 0; index < COARSE_BITS; index++) begin
      coarse[index] = ^(coarse_gray >> index);
    end
  end

  tap_encoder u_encoder (
    .taps(copy_taps_q),
    .fine(fine)
  );

  // EDGE TIME
  // The time is decoded once per copy, in the cycle after it. It therefore stays 0 after a
  // reset, where the decode of a cleared copy would not, and is read only with time_valid.
  logic time_clock;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      time_valid <= 1'b0;
    end else begin
      time_valid <= copy_valid_q;
    end
  end

  clock_gate u_time_gate (
    .clk         (clk),
    .enable      (copy_valid_q || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (time_clock)
  );

  always_ff @(posedge time_clock or negedge rst_n) begin
    if (!rst_n) begin
      edge_time <= '0;
    end else begin
      edge_time <= {coarse, fine};
    end
  end

endmodule
