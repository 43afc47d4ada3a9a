`timescale 1ns/1ps
module edge_order_tb;

  localparam real CLOCK        = 10.0;
  localparam real BIN          = 0.625;
  localparam real SPI_HALF     = 50.0;
  localparam int  CHANNELS     = 16;
  localparam int  VARIANTS     = 2;
  localparam int  RESET_CYCLES = 10;
  localparam int  MAX_MESSAGES = 64;

  // REGISTERS
  localparam logic [6:0]  REG_ID         = 7'h00;
  localparam logic [6:0]  REG_FULL_DROPS = 7'h20;
  localparam logic [6:0]  REG_DEAD_DROPS = 7'h30;
  localparam logic [15:0] CHIP_ID        = 16'h7DC1;

  // PULSE PLAN
  // Step 1 is a rise 1 ns before a clk edge e, a fall 1 ns after it, a rise at e + 3 ns and a fall at
  // e + 5 ns. Its words are outside the input rules and only counted. Step 2 is a 5 ns pulse that
  // rises 1.1 ns after an edge, so both of its edges reach the channel in one cycle, in state
  // SATURATED (variant 1) or OPEN (variant 2). Step 3 is a 20 ns pulse 400 ns later.
  localparam int  LEAD_CYCLES     = 20;
  localparam int  CHANNEL_CYCLES  = 3;
  localparam int  VARIANT_CYCLES[VARIANTS] = '{0, 2200};
  localparam int  SECOND_CYCLES[VARIANTS]  = '{2000, 100};
  localparam real SECOND_PHASE    = 1.1;
  localparam real SECOND_WIDTH    = 5.0;
  localparam real THIRD_DELAY     = 400.0;
  localparam real THIRD_WIDTH     = 20.0;
  localparam real PHASE_STEP      = 0.65;    // between channels, so the fine phase of step 3 differs
  localparam int  FIRST_WORDS     = 2;       // tolerated per channel and variant
  localparam int  FIRST_MARGIN    = 32;      // bins
  localparam int  WINDOW_MARGIN   = 64;
  localparam int  TIME_TOLERANCE  = 3;
  localparam int  WIDTH_TOLERANCE = 3;
  localparam int  SETTLE_CYCLES   = 20;      // last fall to its FIFO write, with margin
  localparam int  DRAIN_CYCLES    = 400;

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

  // EDGE TIMES
  // The coarse count is 0 in the period that begins at the clk edge that ends the reset.
  realtime origin = 0.0;
  realtime base = 0.0;

  function automatic realtime first_edge(int variant, int channel);
    return base + (VARIANT_CYCLES[variant] + CHANNEL_CYCLES * channel) * CLOCK;
  endfunction

  function automatic realtime second_rise(int variant, int channel);
    return first_edge(variant, channel) + SECOND_CYCLES[variant] * CLOCK + SECOND_PHASE;
  endfunction

  function automatic realtime third_rise(int variant, int channel);
    return second_rise(variant, channel) + THIRD_DELAY + channel * PHASE_STEP;
  endfunction

  function automatic int bins_of(realtime t);
    return int'($floor((t - origin) / BIN)) & 32'hFFFFF;
  endfunction

  function automatic int wrap_difference(int later, int earlier);
    int difference = (later - earlier) & 32'hFFFFF;
    return difference >= 32'h80000 ? difference - 32'h100000 : difference;
  endfunction

  function automatic bit near(int time_bins, int expected, int margin);
    int difference = wrap_difference(time_bins, expected);
    return difference <= margin && difference >= -margin;
  endfunction

  // HIT DRIVERS
  bit      traffic_on = 1'b0;
  int      driven[CHANNELS];
  realtime last_edge = 0.0;

  task automatic pulse(int channel, realtime rise, realtime fall);
    wait_until(rise);
    hit_level[channel] = 1'b1;
    wait_until(fall);
    hit_level[channel] = 1'b0;
  endtask

  task automatic play_channel(int channel);
    for (int variant = 0; variant < VARIANTS; variant++) begin
      realtime edge_time = first_edge(variant, channel);
      pulse(channel, edge_time - 1.0, edge_time + 1.0);
      pulse(channel, edge_time + 3.0, edge_time + 5.0);
      pulse(channel, second_rise(variant, channel), second_rise(variant, channel) + SECOND_WIDTH);
      pulse(channel, third_rise(variant, channel), third_rise(variant, channel) + THIRD_WIDTH);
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
  // A word belongs to step 1 when its time lies near that step's clk edge, and to steps 2 and 3 when
  // it lies between their rising edges. Any other word fails.
  logic [15:0] beats[3];
  int          beat_count = 0;
  bit          receiving = 1'b0;
  int          first_words[VARIANTS][CHANNELS];
  bit          second_seen[VARIANTS][CHANNELS];
  bit          third_seen[VARIANTS][CHANNELS];
  bit          have_last[CHANNELS];
  int          last_time[CHANNELS];
  int          hit_words = 0;

  function automatic void check_pulse(int variant, int channel, int step, int time_bins, int width, int expected_width,
                                      bit seen);
    string name = $sformatf("variant %0d channel %0d: step %0d", variant + 1, channel, step);
    if (seen) fail($sformatf("%s pulse sent twice (time %0d width %0d)", name, time_bins, width));
    if (width > expected_width + WIDTH_TOLERANCE || width < expected_width - WIDTH_TOLERANCE)
      fail($sformatf("%s pulse has width %0d bins (expected %0d)", name, width, expected_width));
  endfunction

  function automatic string classify(int channel, int time_bins, int width);
    for (int variant = 0; variant < VARIANTS; variant++) begin
      int first = bins_of(first_edge(variant, channel));
      int second = bins_of(second_rise(variant, channel));
      int third = bins_of(third_rise(variant, channel));
      string name = $sformatf("variant %0d channel %0d", variant + 1, channel);
      if (near(time_bins, first, FIRST_MARGIN)) begin
        first_words[variant][channel]++;
        if (first_words[variant][channel] > FIRST_WORDS)
          fail($sformatf("%s: %0d words from step 1 (time %0d width %0d)", name, first_words[variant][channel],
                         time_bins, width));
        return $sformatf("variant %0d step 1, not checked", variant + 1);
      end
      if (wrap_difference(time_bins, second) >= -WINDOW_MARGIN && wrap_difference(time_bins, third) <= WINDOW_MARGIN) begin
        if (have_last[channel] && wrap_difference(time_bins, last_time[channel]) <= 0)
          fail($sformatf("%s: word at time %0d after one at %0d", name, time_bins, last_time[channel]));
        have_last[channel] = 1'b1;
        last_time[channel] = time_bins;
        if (near(time_bins, second, TIME_TOLERANCE)) begin
          check_pulse(variant, channel, 2, time_bins, width, int'(SECOND_WIDTH / BIN), second_seen[variant][channel]);
          second_seen[variant][channel] = 1'b1;
          return $sformatf("variant %0d step 2", variant + 1);
        end
        if (near(time_bins, third, TIME_TOLERANCE)) begin
          check_pulse(variant, channel, 3, time_bins, width, int'(THIRD_WIDTH / BIN), third_seen[variant][channel]);
          third_seen[variant][channel] = 1'b1;
          return $sformatf("variant %0d step 3", variant + 1);
        end
        fail($sformatf("%s: word at time %0d width %0d matches neither step 2 at %0d nor step 3 at %0d", name,
                       time_bins, width, second, third));
        return $sformatf("variant %0d steps 2 and 3, no match", variant + 1);
      end
    end
    fail($sformatf("channel %0d: word at time %0d width %0d lies near no step", channel, time_bins, width));
    return "no step";
  endfunction

  function automatic void packet_complete();
    logic [44:0] payload;
    int          kind;
    int          channel;
    int          time_bins;
    int          width;
    string       step;
    payload = {beats[0][14:0], beats[1][14:0], beats[2][14:0]};
    kind = int'(payload[44:43]);
    channel = int'(payload[42:39]);
    time_bins = int'(payload[38:19]);
    width = int'(payload[18:7]);
    if (kind != 0) begin
      fail($sformatf("packet of type %0d, no marker is due", kind));
      return;
    end
    if (payload[6:0] != 7'd0)
      fail($sformatf("channel %0d: hit with epoch %0d before any wrap", channel, payload[6:0]));
    hit_words++;
    step = classify(channel, time_bins, width);
    if (channel == 0) $display("channel 0: word at time %0d width %0d (%s)", time_bins, width, step);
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

  task automatic expect_register(input logic [6:0] address, input int expected, input string name);
    logic [15:0] value;
    spi_read(address, value);
    if (value !== 16'(expected))
      fail($sformatf("%s reads %0d, expected %0d", name, value, expected));
  endtask

  // WATCHDOG
  localparam real TIME_LIMIT = 250000.0;

  initial begin
    wait_until(TIME_LIMIT);
    fail($sformatf("run still going at %0.0f ns", TIME_LIMIT));
    $display("EDGE-ORDER FAIL: %s (%0d errors)", first_failure, failures);
    $display("BENCH FAIL");
    $finish;
  end

  initial begin
    int window_words;
    $timeformat(-9, 1, " ns", 0);
    for (int channel = 0; channel < CHANNELS; channel++) begin
      have_last[channel] = 1'b0;
      last_time[channel] = 0;
      for (int variant = 0; variant < VARIANTS; variant++) begin
        first_words[variant][channel] = 0;
        second_seen[variant][channel] = 1'b0;
        third_seen[variant][channel] = 1'b0;
      end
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
    origin = $realtime;
    base = origin + LEAD_CYCLES * CLOCK;
    receiving = 1'b1;

    // TRAFFIC
    // The ID read runs during the 20 us between steps 1 and 2 of variant 1. It starts half a cycle
    // after reset, because a frame that starts in the time step of the clk edge races that edge.
    traffic_on = 1'b1;
    #(CLOCK / 2);
    expect_register(REG_ID, CHIP_ID, "ID");
    for (int channel = 0; channel < CHANNELS; channel++)
      if (third_rise(VARIANTS - 1, channel) + THIRD_WIDTH > last_edge)
        last_edge = third_rise(VARIANTS - 1, channel) + THIRD_WIDTH;
    wait_until(last_edge + SETTLE_CYCLES * CLOCK);
    for (int channel = 0; channel < CHANNELS; channel++)
      if (driven[channel] != VARIANTS)
        fail($sformatf("bench: channel %0d played %0d variants of %0d", channel, driven[channel], VARIANTS));

    // DROP COUNTERS
    for (int channel = 0; channel < CHANNELS; channel++)
      expect_register(REG_DEAD_DROPS + 7'(channel), 0, $sformatf("DEAD_DROPS[%0d]", channel));
    for (int channel = 0; channel < CHANNELS; channel++)
      expect_register(REG_FULL_DROPS + 7'(channel), 0, $sformatf("FULL_DROPS[%0d]", channel));
    wait_until(last_edge + DRAIN_CYCLES * CLOCK);

    // MISSING WORDS
    window_words = 0;
    for (int variant = 0; variant < VARIANTS; variant++)
      for (int channel = 0; channel < CHANNELS; channel++) begin
        if (!second_seen[variant][channel])
          fail($sformatf("variant %0d channel %0d: step 2 pulse never sent (time %0d width %0d expected)", variant + 1,
                         channel, bins_of(second_rise(variant, channel)), int'(SECOND_WIDTH / BIN)));
        if (!third_seen[variant][channel])
          fail($sformatf("variant %0d channel %0d: step 3 pulse never sent (time %0d width %0d expected)", variant + 1,
                         channel, bins_of(third_rise(variant, channel)), int'(THIRD_WIDTH / BIN)));
        window_words += second_seen[variant][channel] + third_seen[variant][channel];
      end
    if (beat_count != 0) fail($sformatf("run ends inside a packet after %0d beats", beat_count));

    for (int variant = 0; variant < VARIANTS; variant++) begin
      int words;
      words = 0;
      for (int channel = 0; channel < CHANNELS; channel++) words += first_words[variant][channel];
      $display("edge order: variant %0d, %0d words from step 1 on %0d channels", variant + 1, words, CHANNELS);
    end
    $display("edge order: %0d hit words received, %0d of %0d pulses of steps 2 and 3 matched", hit_words, window_words,
             2 * VARIANTS * CHANNELS);
    if (failures == 0) begin
      $display("EDGE-ORDER PASS");
      $display("BENCH PASS");
    end else begin
      $display("EDGE-ORDER FAIL: %s (%0d errors)", first_failure, failures);
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
