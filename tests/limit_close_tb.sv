`timescale 1ns/1ps
module limit_close_tb;

  localparam real CLOCK        = 10.0;
  localparam real BIN          = 0.625;
  localparam real SPI_HALF     = 50.0;
  localparam int  CHANNELS     = 16;
  localparam int  RESET_CYCLES = 10;
  localparam int  MAX_MESSAGES = 64;

  // REGISTERS
  localparam logic [6:0]  REG_ID         = 7'h00;
  localparam logic [6:0]  REG_CONTROL    = 7'h01;
  localparam logic [6:0]  REG_FULL_DROPS = 7'h20;
  localparam logic [6:0]  REG_DEAD_DROPS = 7'h30;
  localparam logic [15:0] CHIP_ID        = 16'h7DC1;
  localparam logic [15:0] SOFT_RESET     = 16'h0003;    // T0_ENABLE kept

  // PASSES
  // One channel of each pair breaks the input rules at the clk edge e (step 1), so its pulse stays
  // open until the close at the width limit. The other channel then sends a 10 ns pulse that rises
  // 6.1 ns after edge e + offset - 2 (step 2), and the first one a 5 ns pulse that rises 1.1 ns after
  // edge e + offset (step 3), whose two edges reach the channel in one cycle. The first sweep gives
  // steps 1 and 3 to the odd channel, which loses the first contention after the soft reset. The
  // second swaps the roles and turns the arbiter to the odd channel first with a setup pulse in one
  // cycle on both channels.
  //
  // Offset 269 puts step 3 in the cycle after the one in which the close at the limit is decided,
  // while step 2's word wins the pair's write. Up to 268 step 3 replaces the open pulse, and from 270
  // on the limit word is written first. The offset that meets the close moves with the arbiter and
  // synchronizer timing, which is why the sweep spans 262 to 285.
  localparam int  FIRST_OFFSET    = 262;
  localparam int  OFFSETS         = 24;
  localparam int  TURNS           = 2;
  localparam int  PASSES          = TURNS * OFFSETS;
  localparam int  FIRST_CYCLES    = 670;     // reset to e of the first pass, after the ID read
  localparam int  LEAD_CYCLES     = 70;      // soft reset write to e
  localparam int  WRITE_CYCLES    = 240;     // frame start to the 24th rising edge of spi_sck
  localparam int  READ_LEAD       = 60;      // read frame start before e + offset
  localparam int  PASS_CYCLES     = 610;     // e + offset to e of the next pass
  localparam int  DRAIN_CYCLES    = 450;     // e + offset to the check of the pass
  localparam int  SETUP_CYCLES    = 30;
  localparam real SETUP_PHASE     = 2.0;
  localparam real SETUP_WIDTH     = 10.0;
  localparam real SECOND_PHASE    = 6.1;
  localparam real SECOND_WIDTH    = 10.0;
  localparam real THIRD_PHASE     = 1.1;
  localparam real THIRD_WIDTH     = 5.0;
  localparam int  FIRST_WORDS     = 2;       // tolerated per channel and pass
  localparam int  FIRST_MARGIN    = 32;      // bins
  localparam int  TIME_TOLERANCE  = 3;
  localparam int  WIDTH_TOLERANCE = 1;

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

  // PASS PLAN
  // The coarse count is 0 in the period that begins at the clk edge that ends the reset.
  realtime origin = 0.0;
  realtime pass_edge[PASSES];

  function automatic int offset_of(int pass);
    return FIRST_OFFSET + pass % OFFSETS;
  endfunction

  function automatic bit odd_turn(int pass);
    return pass >= OFFSETS;
  endfunction

  function automatic string turn_name(int pass);
    return odd_turn(pass) ? "odd" : "even";
  endfunction

  // The channel of steps 1 and 3 is the one that loses the contention.
  function automatic bit closes_at_limit(int pass, int channel);
    return (channel % 2 == 1) != odd_turn(pass);
  endfunction

  function automatic realtime setup_rise(int pass);
    return pass_edge[pass] - SETUP_CYCLES * CLOCK + SETUP_PHASE;
  endfunction

  function automatic realtime second_rise(int pass);
    return pass_edge[pass] + (offset_of(pass) - 2) * CLOCK + SECOND_PHASE;
  endfunction

  function automatic realtime third_rise(int pass);
    return pass_edge[pass] + offset_of(pass) * CLOCK + THIRD_PHASE;
  endfunction

  function automatic realtime step_edge(int pass);
    return pass_edge[pass] + offset_of(pass) * CLOCK;
  endfunction

  // The 24th rising edge of spi_sck comes LEAD_CYCLES before e, half a cycle off the clk edges.
  function automatic realtime write_start(int pass);
    return pass_edge[pass] - (LEAD_CYCLES + WRITE_CYCLES) * CLOCK + CLOCK / 2;
  endfunction

  // The 8th rising edge, after which the counter is sampled, comes 20 cycles after step 3.
  function automatic realtime read_start(int pass);
    return step_edge(pass) - READ_LEAD * CLOCK + CLOCK / 2;
  endfunction

  function automatic realtime check_time(int pass);
    return step_edge(pass) + DRAIN_CYCLES * CLOCK;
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
  bit traffic_on = 1'b0;
  int driven[CHANNELS];

  task automatic pulse(int channel, realtime rise, realtime fall);
    wait_until(rise);
    hit_level[channel] = 1'b1;
    wait_until(fall);
    hit_level[channel] = 1'b0;
  endtask

  task automatic play_channel(int channel);
    for (int pass = 0; pass < PASSES; pass++) begin
      realtime edge_time = pass_edge[pass];
      if (odd_turn(pass)) pulse(channel, setup_rise(pass), setup_rise(pass) + SETUP_WIDTH);
      if (closes_at_limit(pass, channel)) begin
        pulse(channel, edge_time - 1.0, edge_time + 1.0);
        pulse(channel, edge_time + 3.0, edge_time + 5.0);
        pulse(channel, third_rise(pass), third_rise(pass) + THIRD_WIDTH);
      end else begin
        pulse(channel, second_rise(pass), second_rise(pass) + SECOND_WIDTH);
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
  // A word belongs to the pass whose pulses lie around its time. Within it, a word near e on the
  // channel of step 1 is only counted, and every other word must match one legal pulse.
  logic [15:0] beats[3];
  int          beat_count = 0;
  bit          receiving = 1'b0;
  bit          pass_checked[PASSES];
  int          first_words[PASSES][CHANNELS];
  bit          setup_seen[PASSES][CHANNELS];
  bit          second_seen[PASSES][CHANNELS];
  bit          third_seen[PASSES][CHANNELS];
  bit          have_last = 1'b0;
  int          last_time = 0;
  int          last_channel = 0;
  int          hit_words = 0;
  realtime     latest_drain = 0.0;

  function automatic void check_pulse(int pass, int channel, string step, int time_bins, int width,
                                      int expected_width, bit seen);
    string name = $sformatf("pass %0d channel %0d: %s", pass, channel, step);
    if (seen) fail($sformatf("%s pulse sent twice (time %0d width %0d)", name, time_bins, width));
    if (width > expected_width + WIDTH_TOLERANCE || width < expected_width - WIDTH_TOLERANCE)
      fail($sformatf("%s pulse has width %0d bins (expected %0d)", name, width, expected_width));
  endfunction

  function automatic int pass_of(int time_bins);
    for (int pass = 0; pass < PASSES; pass++)
      if (wrap_difference(time_bins, bins_of(setup_rise(pass))) >= -FIRST_MARGIN
          && wrap_difference(time_bins, bins_of(third_rise(pass))) <= FIRST_MARGIN)
        return pass;
    return -1;
  endfunction

  function automatic void classify(int channel, int time_bins, int width);
    int    pass = pass_of(time_bins);
    string name = $sformatf("pass %0d channel %0d", pass, channel);
    if (pass < 0) begin
      fail($sformatf("channel %0d: word at time %0d width %0d lies in no pass", channel, time_bins, width));
      return;
    end
    if (pass_checked[pass])
      fail($sformatf("%s: word at time %0d width %0d came after the pass was checked", name, time_bins, width));
    if ($realtime - step_edge(pass) > latest_drain) latest_drain = $realtime - step_edge(pass);

    if (odd_turn(pass) && near(time_bins, bins_of(setup_rise(pass)), TIME_TOLERANCE)) begin
      check_pulse(pass, channel, "setup", time_bins, width, int'(SETUP_WIDTH / BIN), setup_seen[pass][channel]);
      setup_seen[pass][channel] = 1'b1;
    end else if (closes_at_limit(pass, channel) && near(time_bins, bins_of(pass_edge[pass]), FIRST_MARGIN)) begin
      first_words[pass][channel]++;
      if (first_words[pass][channel] > FIRST_WORDS)
        fail($sformatf("%s: %0d words from step 1 (time %0d width %0d)", name, first_words[pass][channel],
                       time_bins, width));
    end else if (!closes_at_limit(pass, channel) && near(time_bins, bins_of(second_rise(pass)), TIME_TOLERANCE)) begin
      check_pulse(pass, channel, "step 2", time_bins, width, int'(SECOND_WIDTH / BIN), second_seen[pass][channel]);
      second_seen[pass][channel] = 1'b1;
    end else if (closes_at_limit(pass, channel) && near(time_bins, bins_of(third_rise(pass)), TIME_TOLERANCE)) begin
      check_pulse(pass, channel, "step 3", time_bins, width, int'(THIRD_WIDTH / BIN), third_seen[pass][channel]);
      third_seen[pass][channel] = 1'b1;
    end else begin
      fail($sformatf("%s: word at time %0d width %0d matches no pulse", name, time_bins, width));
    end
  endfunction

  // Hits leave in time order, and of two with one time the lower channel goes first.
  function automatic void check_order(int channel, int time_bins);
    int difference = wrap_difference(time_bins, last_time);
    if (have_last && (difference < 0 || (difference == 0 && channel < last_channel)))
      fail($sformatf("channel %0d: word at time %0d after channel %0d at time %0d", channel, time_bins, last_channel,
                     last_time));
    have_last = 1'b1;
    last_time = time_bins;
    last_channel = channel;
  endfunction

  function automatic void packet_complete();
    logic [44:0] payload;
    int          kind;
    int          channel;
    int          time_bins;
    int          width;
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
    check_order(channel, time_bins);
    classify(channel, time_bins, width);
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

  // PASS CHECK
  // Every word of a pass must be out before the soft reset of the next one clears the FIFOs.
  task automatic check_pass(int pass);
    string setting = $sformatf("offset %0d, %s turn", offset_of(pass), turn_name(pass));
    if (beat_count != 0) fail($sformatf("pass %0d: packet still open after %0d beats", pass, beat_count));
    for (int channel = 0; channel < CHANNELS; channel++) begin
      if (odd_turn(pass) && !setup_seen[pass][channel])
        fail($sformatf("pass %0d channel %0d: setup pulse never sent (%s, time %0d width %0d expected)", pass, channel,
                       setting, bins_of(setup_rise(pass)), int'(SETUP_WIDTH / BIN)));
      if (closes_at_limit(pass, channel) && !third_seen[pass][channel])
        fail($sformatf("pass %0d channel %0d: step 3 pulse never sent (%s, time %0d width %0d expected)", pass, channel,
                       setting, bins_of(third_rise(pass)), int'(THIRD_WIDTH / BIN)));
      if (!closes_at_limit(pass, channel) && !second_seen[pass][channel])
        fail($sformatf("pass %0d channel %0d: step 2 pulse never sent (%s, time %0d width %0d expected)", pass, channel,
                       setting, bins_of(second_rise(pass)), int'(SECOND_WIDTH / BIN)));
    end
    pass_checked[pass] = 1'b1;
  endtask

  initial begin
    wait (traffic_on);
    for (int pass = 0; pass < PASSES; pass++) begin
      wait_until(check_time(pass));
      check_pass(pass);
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

  task automatic spi_write(input logic [6:0] address, input logic [15:0] value);
    logic [15:0] ignored;
    spi_frame({1'b0, address}, value, ignored);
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
  localparam real TIME_LIMIT = 500000.0;

  initial begin
    wait_until(TIME_LIMIT);
    fail($sformatf("run still going at %0.0f ns", TIME_LIMIT));
    $display("LIMIT-CLOSE FAIL: %s (%0d errors)", first_failure, failures);
    $display("BENCH FAIL");
    $finish;
  end

  initial begin
    $timeformat(-9, 1, " ns", 0);
    for (int pass = 0; pass < PASSES; pass++) begin
      pass_checked[pass] = 1'b0;
      for (int channel = 0; channel < CHANNELS; channel++) begin
        first_words[pass][channel] = 0;
        setup_seen[pass][channel] = 1'b0;
        second_seen[pass][channel] = 1'b0;
        third_seen[pass][channel] = 1'b0;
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
    pass_edge[0] = origin + FIRST_CYCLES * CLOCK;
    for (int pass = 1; pass < PASSES; pass++)
      pass_edge[pass] = step_edge(pass - 1) + PASS_CYCLES * CLOCK;
    if (check_time(PASSES - 1) >= TIME_LIMIT) fail("bench: last pass ends after the watchdog");
    receiving = 1'b1;
    traffic_on = 1'b1;

    // PASSES
    // Each pass reads one drop counter after its last pulse, since the next soft reset clears them
    // all. The 48 reads cover both counters of every channel at least once.
    #(CLOCK / 2);
    expect_register(REG_ID, CHIP_ID, "ID");
    for (int pass = 0; pass < PASSES; pass++) begin
      int         channel;
      bit         full;
      logic [6:0] address;
      channel = pass % CHANNELS;
      full = (pass / CHANNELS) % 2 == 1;
      address = (full ? REG_FULL_DROPS : REG_DEAD_DROPS) + 7'(channel);
      if ($realtime > write_start(pass)) fail($sformatf("bench: pass %0d soft reset late", pass));
      wait_until(write_start(pass));
      spi_write(REG_CONTROL, SOFT_RESET);
      if ($realtime > read_start(pass)) fail($sformatf("bench: pass %0d counter read late", pass));
      wait_until(read_start(pass));
      expect_register(address, 0, $sformatf("pass %0d %s[%0d]", pass, full ? "FULL_DROPS" : "DEAD_DROPS", channel));
    end
    wait_until(check_time(PASSES - 1) + CLOCK);
    for (int channel = 0; channel < CHANNELS; channel++)
      if (driven[channel] != PASSES)
        fail($sformatf("bench: channel %0d played %0d passes of %0d", channel, driven[channel], PASSES));

    // SUMMARY
    for (int turn = 0; turn < TURNS; turn++) begin
      string counts;
      counts = "";
      for (int index = 0; index < OFFSETS; index++) begin
        int words;
        words = 0;
        for (int channel = 0; channel < CHANNELS; channel++) words += first_words[turn * OFFSETS + index][channel];
        counts = {counts, $sformatf(" %0d", words)};
      end
      $display("limit close: %s turn, step 1 words at offsets %0d to %0d:%s", turn_name(turn * OFFSETS),
               FIRST_OFFSET, FIRST_OFFSET + OFFSETS - 1, counts);
    end
    $display("limit close: %0d hit words received, last one %0.0f ns after its pass's step 3", hit_words,
             latest_drain);
    if (failures == 0) begin
      $display("LIMIT-CLOSE PASS");
      $display("BENCH PASS");
    end else begin
      $display("LIMIT-CLOSE FAIL: %s (%0d errors)", first_failure, failures);
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
