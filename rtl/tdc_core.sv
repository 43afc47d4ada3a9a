// Digitizer core, all units inside the pad ring.
module tdc_core
  import prinia_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic [15:0] hit,
  input  logic        t0,
  input  logic        out_ready,
  input  logic        spi_sck,
  input  logic        spi_cs_n,
  input  logic        spi_mosi,
  input  logic        test_mode,
  input  logic        scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [3:0]  scan_in,          // used once the flow inserts the chains
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        bist_en,
  output logic [15:0] out_data,
  output logic        out_valid,
  output logic        out_clk,
  output logic        spi_miso,
  output logic [3:0]  scan_out,
  output logic        bist_done,
  output logic        bist_fail
);

  localparam int DESTINATIONS = CHANNELS + 1;   // channels, then t0

  // RESETS
  logic                           rst_core_n;
  logic                           rst_chan_n;
  logic                           rst_data_n;

  // TIME BASE AND TAP BUNDLE
  logic                           tap_clock;
  logic [COARSE_BITS-1:0]         count_gray;
  logic [COARSE_BITS-1:0]         count_gray_half;
  logic [COARSE_BITS-1:0]         now_coarse;
  logic                           wrap;
  logic [EPOCH_BITS-1:0]          epoch;
  logic [DESTINATIONS*LINE_TAPS-1:0] taps_bus;
  logic [DESTINATIONS*COARSE_BITS-1:0] count_a_bus;
  logic [DESTINATIONS*COARSE_BITS-1:0] count_b_bus;

  // CHANNELS AND T0
  logic [CHANNELS-1:0]            word_valid;
  logic [CHANNELS*WORD_BITS-1:0]  word;
  logic [CHANNELS-1:0]            word_accept;
  logic [CHANNELS*COUNT_BITS-1:0] dead_drops;
  logic                           t0_valid;
  logic [TIME_BITS-1:0]           t0_time;

  // FIFOS
  logic [CHANNELS-1:0]            prefetch_valid;
  logic [CHANNELS*WORD_BITS-1:0]  prefetch_word;
  logic [CHANNELS-1:0]            take;
  logic [CHANNELS*10-1:0]         fifo_level;
  logic [CHANNELS*COUNT_BITS-1:0] full_drops;

  // MERGER AND OUTPUT
  logic                           packet_valid;
  logic [PACKET_BITS-1:0]         packet;
  logic                           packet_ready;
  logic                           epoch_sent;
  logic                           t0_sent;
  logic [COUNT_BITS-1:0]          age_drops;
  logic [COUNT_BITS-1:0]          t0_drops;
  logic [7:0]                     markers_waiting;

  // CONFIGURATION
  logic [CHANNELS-1:0]            channel_enable;
  logic [DEAD_TIME_BITS-1:0]      dead_time;
  logic                           t0_enable;
  logic                           soft_reset_request;

  // MEMORY TEST
  logic                           bist_hold;
  logic                           bist_running;
  logic [FIFOS-1:0]               bist_fail_sram;
  logic                           bist_enable;
  logic                           bist_a_men;
  logic                           bist_a_wen;
  logic [9:0]                     bist_a_addr;
  logic [WORD_BITS-1:0]           bist_a_din;
  logic                           bist_b_men;
  logic                           bist_b_ren;
  logic [9:0]                     bist_b_addr;
  logic [FIFOS*WORD_BITS-1:0]     bist_b_dout;

  // RESET CONTROL
  reset_ctrl u_reset (
    .clk                (clk),
    .rst_n              (rst_n),
    .test_mode          (test_mode),
    .soft_reset_request (soft_reset_request),
    .bist_hold          (bist_hold),
    .rst_core_n         (rst_core_n),
    .rst_chan_n         (rst_chan_n),
    .rst_data_n         (rst_data_n)
  );

  // TIME BASE
  time_base u_time_base (
    .clk             (clk),
    .tap_clock       (tap_clock),
    .test_mode       (test_mode),
    .rst_n           (rst_n),
    .rst_core_n      (rst_core_n),
    .count_gray      (count_gray),
    .count_gray_half (count_gray_half),
    .now_coarse      (now_coarse),
    .wrap            (wrap),
    .epoch           (epoch)
  );

  tap_line u_tap_line (
    .clk             (clk),
    .test_mode       (test_mode),
    .count_gray      (count_gray),
    .count_gray_half (count_gray_half),
    .taps_bus        (taps_bus),
    .count_a_bus     (count_a_bus),
    .count_b_bus     (count_b_bus),
    .tap_clock       (tap_clock)
  );

  // HIT CHANNELS
  for (genvar i = 0; i < CHANNELS; i++) begin : channel_gen
    hit_channel #(.CHANNEL(i)) u_channel (
      .clk         (clk),
      .rst_core_n  (rst_core_n),
      .rst_chan_n  (rst_chan_n),
      .test_mode   (test_mode),
      .scan_en     (scan_en),
      .hit         (hit[i]),
      .taps        (taps_bus[i*LINE_TAPS +: LINE_TAPS]),
      .count_a     (count_a_bus[i*COARSE_BITS +: COARSE_BITS]),
      .count_b     (count_b_bus[i*COARSE_BITS +: COARSE_BITS]),
      .enable      (channel_enable[i]),
      .dead_time   (dead_time),
      .now_coarse  (now_coarse),
      .word_valid  (word_valid[i]),
      .word        (word[i*WORD_BITS +: WORD_BITS]),
      .word_accept (word_accept[i]),
      .dead_drops  (dead_drops[i*COUNT_BITS +: COUNT_BITS])
    );
  end

  // T0 CAPTURE
  t0_capture u_t0 (
    .clk        (clk),
    .rst_core_n (rst_core_n),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .t0         (t0),
    .taps       (taps_bus[CHANNELS*LINE_TAPS +: LINE_TAPS]),
    .count_a    (count_a_bus[CHANNELS*COARSE_BITS +: COARSE_BITS]),
    .count_b    (count_b_bus[CHANNELS*COARSE_BITS +: COARSE_BITS]),
    .t0_valid   (t0_valid),
    .t0_time    (t0_time)
  );

  // FIFO PAIRS
  for (genvar k = 0; k < FIFOS; k++) begin : fifo_gen
    fifo_pair #(.PAIR(k)) u_fifo_pair (
      .clk                (clk),
      .rst_core_n         (rst_core_n),
      .rst_data_n         (rst_data_n),
      .rst_chan_n         (rst_chan_n),
      .scan_en            (scan_en),
      .word_valid         (word_valid[2*k +: 2]),
      .word_even          (word[(2*k)*WORD_BITS +: WORD_BITS]),
      .word_odd           (word[(2*k+1)*WORD_BITS +: WORD_BITS]),
      .word_accept        (word_accept[2*k +: 2]),
      .prefetch_valid     (prefetch_valid[2*k +: 2]),
      .prefetch_word_even (prefetch_word[(2*k)*WORD_BITS +: WORD_BITS]),
      .prefetch_word_odd  (prefetch_word[(2*k+1)*WORD_BITS +: WORD_BITS]),
      .take               (take[2*k +: 2]),
      .level_even         (fifo_level[(2*k)*10 +: 10]),
      .level_odd          (fifo_level[(2*k+1)*10 +: 10]),
      .full_drops_even    (full_drops[(2*k)*COUNT_BITS +: COUNT_BITS]),
      .full_drops_odd     (full_drops[(2*k+1)*COUNT_BITS +: COUNT_BITS]),
      .bist_hold          (bist_hold),
      .bist_enable        (bist_enable),
      .bist_a_men         (bist_a_men),
      .bist_a_wen         (bist_a_wen),
      .bist_a_addr        (bist_a_addr),
      .bist_a_din         (bist_a_din),
      .bist_b_men         (bist_b_men),
      .bist_b_ren         (bist_b_ren),
      .bist_b_addr        (bist_b_addr),
      .bist_b_dout        (bist_b_dout[k*WORD_BITS +: WORD_BITS])
    );
  end

  // MERGER
  merger u_merger (
    .clk             (clk),
    .rst_core_n      (rst_core_n),
    .rst_chan_n      (rst_chan_n),
    .rst_data_n      (rst_data_n),
    .scan_en         (scan_en),
    .prefetch_valid  (prefetch_valid),
    .prefetch_word   (prefetch_word),
    .take            (take),
    .now_coarse      (now_coarse),
    .wrap            (wrap),
    .t0_valid        (t0_valid),
    .t0_time         (t0_time),
    .t0_enable       (t0_enable),
    .packet_valid    (packet_valid),
    .packet          (packet),
    .packet_ready    (packet_ready),
    .epoch_sent      (epoch_sent),
    .t0_sent         (t0_sent),
    .age_drops       (age_drops),
    .t0_drops        (t0_drops),
    .markers_waiting (markers_waiting)
  );

  // OUTPUT PORT
  out_port u_out_port (
    .clk          (clk),
    .rst_core_n   (rst_core_n),
    .rst_data_n   (rst_data_n),
    .packet_valid (packet_valid),
    .packet       (packet),
    .packet_ready (packet_ready),
    .epoch_sent   (epoch_sent),
    .t0_sent      (t0_sent),
    .out_ready    (out_ready),
    .out_data     (out_data),
    .out_valid    (out_valid),
    .out_clk      (out_clk)
  );

  // SPI REGISTERS
  spi_regs u_spi (
    .spi_sck            (spi_sck),
    .spi_cs_n           (spi_cs_n),
    .spi_mosi           (spi_mosi),
    .spi_miso           (spi_miso),
    .clk                (clk),
    .rst_core_n         (rst_core_n),
    .test_mode          (test_mode),
    .scan_en            (scan_en),
    .channel_enable     (channel_enable),
    .dead_time          (dead_time),
    .t0_enable          (t0_enable),
    .soft_reset_request (soft_reset_request),
    .fifo_level         (fifo_level),
    .full_drops         (full_drops),
    .dead_drops         (dead_drops),
    .epoch              (epoch),
    .age_drops          (age_drops),
    .t0_drops           (t0_drops),
    .markers_waiting    (markers_waiting),
    .bist_done          (bist_done),
    .bist_fail          (bist_fail),
    .bist_running       (bist_running),
    .bist_fail_sram     (bist_fail_sram)
  );

  // MEMORY TEST
  mbist u_mbist (
    .clk            (clk),
    .rst_core_n     (rst_core_n),
    .test_mode      (test_mode),
    .bist_en        (bist_en),
    .bist_hold      (bist_hold),
    .bist_running   (bist_running),
    .bist_done      (bist_done),
    .bist_fail      (bist_fail),
    .bist_fail_sram (bist_fail_sram),
    .bist_enable    (bist_enable),
    .bist_a_men     (bist_a_men),
    .bist_a_wen     (bist_a_wen),
    .bist_a_addr    (bist_a_addr),
    .bist_a_din     (bist_a_din),
    .bist_b_men     (bist_b_men),
    .bist_b_ren     (bist_b_ren),
    .bist_b_addr    (bist_b_addr),
    .bist_b_dout    (bist_b_dout)
  );

  // SCAN
  // Held low until the flow stitches the chains.
  assign scan_out = '0;

endmodule
