`timescale 1ns/1ps
// Dead-time drops beyond 4,095 on every channel, read back over SPI.
//
// Each channel plays groups of 64 pulses. The first pulse of a group is accepted and makes a word,
// and the 63 that follow it at the full rate of one rise per 40 ns all rise inside the dead time of
// 255 cycles after its falling edge, so each is dropped and counted in DEAD_DROPS of the channel.
// The next group rises 30 ns after that dead time ends. With the default 67 groups every counter
// must read 4,221, which needs bit 12; with +groups=1041 or more every counter must stop at 65,535.
// The words of the accepted pulses must arrive, one per group and channel, 2,600 ns apart.
//
// The bench runs in sign-off's bench, coverage and mutants checks and as a pin-level bench. It ends
// with its own verdict (DEAD-DROPS PASS or FAIL) and then BENCH PASS or BENCH FAIL.
module dead_drops_tb;

  localparam real CLOCK        = 10.0;
  localparam real BIN          = 0.625;
  localparam real SPI_HALF     = 50.0;
  localparam int  CHANNELS     = 16;
  localparam int  RESET_CYCLES = 10;
  localparam int  MAX_MESSAGES = 20;

  // REGISTERS
  localparam logic [6:0] REG_ID         = 7'h00;
  localparam logic [6:0] REG_DEAD_TIME  = 7'h03;
  localparam logic [6:0] REG_AGE_DROPS  = 7'h06;
  localparam logic [6:0] REG_FULL_DROPS = 7'h20;
  localparam logic [6:0] REG_DEAD_DROPS = 7'h30;
  localparam logic [15:0] CHIP_ID       = 16'h7DC1;

  // PULSE PLAN
  // The dead time is 2,550 ns after the falling edge of the accepted pulse. The last dropped pulse
  // rises 2,500 ns after it and the next accepted one 2,580 ns after it, both at least 30 ns
  // (48 bins) from the boundary. Every pulse keeps the input rules: rises and falls 40 ns apart,
  // 20 ns between a fall and the next rise.
  localparam int  DEAD_TIME      = 255;
  localparam real WIDTH          = 20.0;
  localparam real SPACING        = 40.0;
  localparam int  DROPPED        = 63;     // per group
  localparam real GROUP          = 2600.0;
  localparam real CHANNEL_STEP   = 13.7;   // between channels, so the fine phase differs
  localparam int  COUNT_LIMIT    = 65535;
  localparam int  TIME_TOLERANCE = 3;      // bins
  localparam int  WIDTH_BINS     = 32;
  localparam int  DRAIN_CYCLES   = 700;    // hold-off of 300 cycles and the port, with margin

  int groups = 67;

  logic        clk = 1'b0;
  logic        rst_n = 1'b1;
  logic        hit_level[CHANNELS];
  wire  [15:0] hit;
  logic        out_ready = 1'b1;
  logic        spi_sck = 1'b0;
  logic        spi_cs_n = 1'b1;
  logic        spi_mosi = 1'b0;
  wire  [15:0] out_data;
  wire         out_valid;
  wire         out_clk;
  wire         spi_miso;
  wire  [3:0]  scan_out;
  wire         bist_done;
  wire         bist_fail;

  for (genvar channel = 0; channel < CHANNELS; channel++) begin : hit_pins
    assign hit[channel] = hit_level[channel];
  end

  prinia_tdc dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .hit       (hit),
    .t0        (1'b0),
    .out_ready (out_ready),
    .spi_sck   (spi_sck),
    .spi_cs_n  (spi_cs_n),
    .spi_mosi  (spi_mosi),
    .test_mode (1'b0),
    .scan_en   (1'b0),
    .scan_in   (4'h0),
    .bist_en   (1'b0),
    .out_data  (out_data),
    .out_valid (out_valid),
    .out_clk   (out_clk),
    .spi_miso  (spi_miso),
    .scan_out  (scan_out),
    .bist_done (bist_done),
    .bist_fail (bist_fail)
  );

  always #(CLOCK / 2) clk = ~clk;

  // FAILURES
  int    failures = 0;
  string first_failure = "";

  function automatic void fail(string text);
    if (failures == 0) first_failure = text;
    failures++;
    if (failures <= MAX_MESSAGES) $display("%t: %s", $realtime, text);
  endfunction

  task automatic wait_until(realtime t);
    if (t > $realtime) #(t - $realtime);
  endtask

  function automatic int expected_drops();
    int total = DROPPED * groups;
    return (total > COUNT_LIMIT) ? COUNT_LIMIT : total;
  endfunction

  // HIT DRIVERS
  bit      traffic_on = 1'b0;
  realtime traffic_start = 0.0;
  int      driven[CHANNELS];

  task automatic play_channel(int channel);
    for (int group = 0; group < groups; group++) begin
      realtime base = traffic_start + channel * CHANNEL_STEP + group * GROUP;
      for (int pulse = 0; pulse <= DROPPED; pulse++) begin
        wait_until(base + pulse * SPACING);
        hit_level[channel] = 1'b1;
        wait_until(base + pulse * SPACING + WIDTH);
        hit_level[channel] = 1'b0;
      end
      driven[channel]++;
    end
  endtask

  for (genvar channel = 0; channel < CHANNELS; channel++) begin : driver_gen
    initial begin
      hit_level[channel] = 1'b0;
      driven[channel] = 0;
      wait (traffic_on);
      play_channel(channel);
    end
  end

  // RECEIVER
  // Only hit words of the accepted pulses and epoch markers may come. Each channel's words must
  // follow one another by one group, and the first words of the channels by the channel step.
  logic [15:0] beats[3];
  int          beat_count = 0;
  bit          receiving = 1'b0;
  int          hits[CHANNELS];
  int          last_time[CHANNELS];
  int          first_time[CHANNELS];
  int          markers = 0;

  function automatic int wrap_difference(int later, int earlier);
    int difference = (later - earlier) & 32'hFFFFF;
    return difference >= 32'h80000 ? difference - 32'h100000 : difference;
  endfunction

  function automatic void packet_complete();
    logic [44:0] payload;
    int          kind;
    int          channel;
    int          time_bins;
    int          width;
    int          step;
    payload = {beats[0][14:0], beats[1][14:0], beats[2][14:0]};
    kind = int'(payload[44:43]);
    channel = int'(payload[42:39]);
    time_bins = int'(payload[38:19]);
    width = int'(payload[18:7]);
    if (kind == 1) begin
      markers++;
      return;
    end
    if (kind != 0) begin
      fail($sformatf("packet of type %0d, no T0 edge was driven", kind));
      return;
    end
    if (hits[channel] >= groups) begin
      fail($sformatf("channel %0d: hit %0d at %0d bins, only %0d pulses were accepted", channel, hits[channel] + 1,
                     time_bins, groups));
      return;
    end
    if (width > WIDTH_BINS + TIME_TOLERANCE || width < WIDTH_BINS - TIME_TOLERANCE)
      fail($sformatf("channel %0d: hit %0d has width %0d bins, expected %0d", channel, hits[channel] + 1, width,
                     WIDTH_BINS));
    if (hits[channel] == 0) begin
      first_time[channel] = time_bins;
    end else begin
      step = wrap_difference(time_bins, last_time[channel]);
      if (step > int'(GROUP / BIN) + TIME_TOLERANCE || step < int'(GROUP / BIN) - TIME_TOLERANCE)
        fail($sformatf("channel %0d: hit %0d follows the last by %0d bins, expected %0d (a dropped pulse taken?)",
                       channel, hits[channel] + 1, step, int'(GROUP / BIN)));
    end
    last_time[channel] = time_bins;
    hits[channel]++;
  endfunction

  always @(posedge out_clk) begin
    if (receiving && out_valid) begin
      if (out_data[15]) begin
        if (beat_count != 0) fail($sformatf("packet cut after %0d beats", beat_count));
        beats[0] = out_data;
        beat_count = 1;
      end else if (beat_count == 0) begin
        fail($sformatf("beat %h without a first beat", out_data));
      end else begin
        beats[beat_count] = out_data;
        beat_count++;
        if (beat_count == 3) begin
          beat_count = 0;
          packet_complete();
        end
      end
    end
  end

  // SPI
  task automatic spi_frame(input logic [7:0] command, input logic [15:0] data, output logic [15:0] received);
    logic [31:0] outgoing;
    int          edges;
    outgoing = command[7] ? {command, 24'h000000} : {command, data, 8'h00};
    edges = command[7] ? 32 : 24;
    received = '0;
    spi_cs_n = 1'b0;
    #(SPI_HALF);
    for (int bit_index = 0; bit_index < edges; bit_index++) begin
      spi_mosi = outgoing[31 - bit_index];
      #(SPI_HALF);
      spi_sck = 1'b1;
      if (bit_index >= 16) received = {received[14:0], spi_miso};
      #(SPI_HALF);
      spi_sck = 1'b0;
    end
    #(SPI_HALF);
    spi_cs_n = 1'b1;
    spi_mosi = 1'b0;
    #(4 * SPI_HALF);
  endtask

  task automatic spi_read(input logic [6:0] address, output logic [15:0] value);
    spi_frame({1'b1, address}, 16'h0000, value);
    if (^value === 1'bx) fail($sformatf("read of 0x%h gave 0x%h", address, value));
  endtask

  task automatic spi_write(input logic [6:0] address, input logic [15:0] value);
    logic [15:0] unused;
    spi_frame({1'b0, address}, value, unused);
  endtask

  task automatic expect_register(input logic [6:0] address, input int expected, input string name);
    logic [15:0] value;
    spi_read(address, value);
    if (value !== 16'(expected))
      fail($sformatf("%s reads %0d, expected %0d", name, value, expected));
  endtask

  // WATCHDOG
  realtime time_limit;

  initial begin
    #1.0;
    wait (time_limit > 0.0);
    wait_until(time_limit);
    fail($sformatf("run still going at %0.0f ns", time_limit));
    $display("DEAD-DROPS FAIL: %s (%0d errors)", first_failure, failures);
    $display("BENCH FAIL");
    $finish;
  end

  initial begin
    int expected;
    int accepted;
    $timeformat(-9, 1, " ns", 0);
    if ($value$plusargs("groups=%d", groups) && groups < 1) begin
      $display("DEAD-DROPS FAIL: +groups=%0d, at least 1", groups);
      $display("BENCH FAIL");
      $finish;
    end
    expected = expected_drops();
    time_limit = 200000.0 + groups * GROUP;
    for (int channel = 0; channel < CHANNELS; channel++) begin
      hits[channel] = 0;
      last_time[channel] = 0;
      first_time[channel] = 0;
    end

    // RESET
    @(posedge clk);
    #3.0;
    rst_n = 1'b0;
    repeat (RESET_CYCLES) @(posedge clk);
    #3.0;
    rst_n = 1'b1;
    @(posedge clk);
    @(posedge clk);
    receiving = 1'b1;
    repeat (20) @(posedge clk);
    expect_register(REG_ID, CHIP_ID, "ID");
    expect_register(REG_DEAD_DROPS + 7'd8, 0, "DEAD_DROPS[8] after rst_n");
    spi_write(REG_DEAD_TIME, 16'(DEAD_TIME));
    expect_register(REG_DEAD_TIME, DEAD_TIME, "DEAD_TIME");

    // TRAFFIC
    traffic_start = $realtime + 100.0;
    traffic_on = 1'b1;
    wait_until(traffic_start + (groups - 1) * GROUP + (CHANNELS - 1) * CHANNEL_STEP + DROPPED * SPACING + WIDTH + 1.0);
    for (int channel = 0; channel < CHANNELS; channel++)
      if (driven[channel] != groups)
        fail($sformatf("bench: channel %0d played %0d groups of %0d", channel, driven[channel], groups));
    repeat (DRAIN_CYCLES) @(posedge clk);

    // COUNTS
    for (int channel = 0; channel < CHANNELS; channel++)
      expect_register(REG_DEAD_DROPS + 7'(channel), expected, $sformatf("DEAD_DROPS[%0d]", channel));
    for (int channel = 0; channel < CHANNELS; channel++)
      expect_register(REG_FULL_DROPS + 7'(channel), 0, $sformatf("FULL_DROPS[%0d]", channel));
    expect_register(REG_AGE_DROPS, 0, "AGE_DROPS");
    accepted = 0;
    for (int channel = 0; channel < CHANNELS; channel++) begin
      accepted += hits[channel];
      if (hits[channel] != groups)
        fail($sformatf("channel %0d: %0d hit words, expected %0d", channel, hits[channel], groups));
      else if (wrap_difference(first_time[channel], first_time[0]) > int'(channel * CHANNEL_STEP / BIN) + TIME_TOLERANCE ||
               wrap_difference(first_time[channel], first_time[0]) < int'(channel * CHANNEL_STEP / BIN) - TIME_TOLERANCE)
        fail($sformatf("channel %0d: first hit %0d bins after channel 0's, expected %0d", channel,
                       wrap_difference(first_time[channel], first_time[0]), int'(channel * CHANNEL_STEP / BIN)));
    end
    if (beat_count != 0) fail($sformatf("run ends inside a packet after %0d beats", beat_count));

    $display("dead drops: %0d groups, %0d drops driven per channel, counter expected at %0d", groups,
             DROPPED * groups, expected);
    $display("dead drops: %0d hit words received of %0d, %0d epoch markers", accepted, CHANNELS * groups, markers);
    if (failures == 0) begin
      $display("DEAD-DROPS PASS");
      $display("BENCH PASS");
    end else begin
      $display("DEAD-DROPS FAIL: %s (%0d errors)", first_failure, failures);
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
