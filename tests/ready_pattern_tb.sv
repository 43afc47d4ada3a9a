`timescale 1ns/1ps
module ready_pattern_tb;

  localparam real CLOCK        = 10.0;
  localparam real BIN          = 0.625;
  localparam real SPI_HALF     = 50.0;
  localparam int  CHANNELS     = 16;
  localparam int  RESET_CYCLES = 10;
  localparam int  MAX_MESSAGES = 20;

  // REGISTERS
  localparam logic [6:0] REG_ID        = 7'h00;
  localparam logic [6:0] REG_AGE_DROPS = 7'h06;

  // CASE A PLAN
  // An item leaves 301 cycles after its time at the earliest. The deadline adds a loop, one packet
  // ahead in the port and the three beats of its own, at two beats in three cycles.
  localparam int  DEADLINE_CYCLES = 330;
  localparam int  WARM_UP_CYCLES  = 400;
  localparam int  PHASE_CYCLES    = 930;
  localparam int  WINDOW_CYCLES   = 900;
  localparam int  DRAIN_CYCLES    = 500;
  localparam real TRAIN_PERIOD    = 400.0;
  localparam real TRAIN_WIDTH     = 10.0;
  localparam real TRAIN_SPACING   = 97.3;    // between channels, so the fine phase differs
  localparam int  TIME_TOLERANCE  = 3;       // bins
  localparam int  WIDTH_TOLERANCE = 3;

  // CASE B PLAN
  localparam int  OVERLOAD_CYCLES = 40000;
  localparam int  MEASURE_FROM    = 2000;    // FIFOs full and every word past the hold-off
  localparam int  READY_LOW_PCT   = 15;
  localparam real RISE_SPACING    = 40.0;
  localparam real WIDTH_LOW       = 4.0;
  localparam real WIDTH_HIGH      = 30.0;
  localparam int  SEEDS           = 3;

  localparam int READY_HIGH    = 0;
  localparam int READY_PATTERN = 1;
  localparam int READY_RANDOM  = 2;

  localparam int TRAIN_REGULAR = 0;
  localparam int TRAIN_RANDOM  = 1;

  logic        clk = 1'b0;
  logic        rst_n = 1'b1;
  logic        hit_level[CHANNELS];
  wire  [15:0] hit;
  logic        t0 = 1'b0;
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
    .t0        (t0),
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

  // RANDOM NUMBERS
  // Each user keeps its own state, so the draws do not depend on process order.
  function automatic int unsigned next_random(ref int unsigned state);
    state ^= state << 13;
    state ^= state >> 17;
    state ^= state << 5;
    return state;
  endfunction

  function automatic real random_real(ref int unsigned state, input real low, input real high);
    int unsigned draw = next_random(state);
    return low + (high - low) * real'(draw % 1000001) / 1.0e6;
  endfunction

  function automatic real to_picoseconds(real value);
    return real'(longint'(value * 1000.0)) / 1000.0;
  endfunction

  // READY DRIVER
  // out_ready for edge k is set 2 ns after edge k-1, well inside the 5 ns input delay.
  int          ready_mode = READY_HIGH;
  int          ready_phase = 0;
  int unsigned ready_state = 1;
  longint      edge_count = 0;          // rising clk edges since the last reset ended
  bit          ready_at_edge[2] = '{1'b1, 1'b1};
  bit          measuring = 1'b0;
  longint      ready_edges = 0;

  function automatic bit ready_for_edge(longint k);
    case (ready_mode)
      READY_PATTERN: return (k + ready_phase) % 3 != 0;
      READY_RANDOM:  return next_random(ready_state) % 100 >= READY_LOW_PCT;
      default:       return 1'b1;
    endcase
  endfunction

  initial forever begin
    @(posedge clk);
    ready_at_edge[1] = ready_at_edge[0];
    ready_at_edge[0] = out_ready;
    if (measuring && out_ready) ready_edges++;
    edge_count++;
    #2.0;
    out_ready = ready_for_edge(edge_count + 1);
  end

  // HIT DRIVERS
  logic [15:0] traffic_mask = '0;
  logic [15:0] driving = '0;
  int          train_kind = TRAIN_REGULAR;
  realtime     traffic_start = 0.0;
  int unsigned train_seed = 1;
  realtime     expected_rise[CHANNELS][$];

  task automatic play_regular(int channel);
    realtime rise = traffic_start + channel * TRAIN_SPACING;
    wait_until(rise);
    while (traffic_mask[channel]) begin
      hit_level[channel] = 1'b1;
      expected_rise[channel].push_back($realtime);
      #(TRAIN_WIDTH);
      hit_level[channel] = 1'b0;
      rise += TRAIN_PERIOD;
      wait_until(rise);
    end
  endtask

  // Rising edges come at least 40 ns apart, and so do falling edges, so a wide pulse after a
  // narrow one pushes its rise a little later.
  task automatic play_random(int channel);
    int unsigned state = train_seed * 32'd7919 + 32'(channel) * 32'd104729 + 32'd1;
    realtime     rise;
    realtime     width;
    realtime     next_width;
    realtime     next_rise;
    rise = to_picoseconds(traffic_start + random_real(state, 0.0, RISE_SPACING));
    width = to_picoseconds(random_real(state, WIDTH_LOW, WIDTH_HIGH));
    wait_until(rise);
    while (traffic_mask[channel]) begin
      hit_level[channel] = 1'b1;
      #(width);
      hit_level[channel] = 1'b0;
      next_width = to_picoseconds(random_real(state, WIDTH_LOW, WIDTH_HIGH));
      next_rise = rise + RISE_SPACING;
      if (rise + width + RISE_SPACING - next_width > next_rise)
        next_rise = rise + width + RISE_SPACING - next_width;
      rise = next_rise;
      width = next_width;
      wait_until(rise);
    end
  endtask

  for (genvar channel = 0; channel < CHANNELS; channel++) begin : driver_gen
    initial begin
      hit_level[channel] = 1'b0;
      forever begin
        wait (traffic_mask[channel]);
        driving[channel] = 1'b1;
        if (train_kind == TRAIN_REGULAR) play_regular(channel);
        else play_random(channel);
        driving[channel] = 1'b0;
      end
    end
  end

  task automatic stop_traffic();
    traffic_mask = '0;
    wait (driving == '0);
  endtask

  // RECEIVER
  // A packet is whole when its three beats arrive in order. The first hit sets the time origin of
  // the regular trains.
  logic [15:0] beats[3];
  int          beat_count = 0;
  bit          receiving = 1'b0;
  bit          check_trains = 1'b0;
  bit          have_origin = 1'b0;
  realtime     origin = 0.0;
  bit          have_last = 1'b0;
  int          last_time = 0;
  int          last_channel = 0;
  int          packets = 0;
  int          hits_matched = 0;
  longint      beats_sent = 0;

  function automatic int wrap_difference(int later, int earlier);
    int difference = (later - earlier) & 32'hFFFFF;
    return difference >= 32'h80000 ? difference - 32'h100000 : difference;
  endfunction

  function automatic void match_train(int channel, int time_bins, int width);
    realtime rise;
    int      expected;
    if (channel > 3) begin
      fail($sformatf("hit on channel %0d, which has no pulses", channel));
      return;
    end
    if (expected_rise[channel].size() == 0) begin
      fail($sformatf("channel %0d: hit at %0d bins with no pulse left to match", channel, time_bins));
      return;
    end
    rise = expected_rise[channel].pop_front();
    if (!have_origin) begin
      origin = rise - time_bins * BIN;
      have_origin = 1'b1;
    end
    expected = int'((rise - origin) / BIN) & 32'hFFFFF;
    if (wrap_difference(time_bins, expected) > TIME_TOLERANCE || wrap_difference(time_bins, expected) < -TIME_TOLERANCE)
      fail($sformatf("channel %0d: pulse at %0.3f ns came with time %0d, expected %0d", channel, rise, time_bins, expected));
    if (width > int'(TRAIN_WIDTH / BIN) + WIDTH_TOLERANCE || width < int'(TRAIN_WIDTH / BIN) - WIDTH_TOLERANCE)
      fail($sformatf("channel %0d: pulse at %0.3f ns came with width %0d", channel, rise, width));
    hits_matched++;
  endfunction

  function automatic void packet_complete();
    logic [44:0] payload;
    int          kind;
    int          channel;
    int          time_bins;
    payload = {beats[0][14:0], beats[1][14:0], beats[2][14:0]};
    kind = int'(payload[44:43]);
    channel = int'(payload[42:39]);
    time_bins = int'(payload[38:19]);
    packets++;
    if (kind != 0) begin
      fail($sformatf("packet of type %0d, no marker is due", kind));
      return;
    end
    if (payload[6:0] != 7'd0)
      fail($sformatf("channel %0d: hit with epoch %0d before any wrap", channel, payload[6:0]));
    if (have_last && (wrap_difference(time_bins, last_time) < 0 ||
                      (time_bins == last_time && channel < last_channel)))
      fail($sformatf("channel %0d time %0d after channel %0d time %0d", channel, time_bins, last_channel, last_time));
    have_last = 1'b1;
    last_time = time_bins;
    last_channel = channel;
    if (check_trains) match_train(channel, time_bins, int'(payload[18:7]));
  endfunction

  always @(posedge out_clk) begin
    if (receiving && out_valid) begin
      if (measuring) beats_sent++;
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

  // BEAT RULE
  // A beat needs out_ready sampled high at the edge before the one that launched it.
  always @(negedge clk) begin
    if (receiving) begin
      if (out_valid && !ready_at_edge[1]) fail("out_valid high although out_ready was sampled low at the edge before");
      if (!out_valid && out_data !== 16'h0000) fail($sformatf("out_data %h while out_valid is low", out_data));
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

  // RESET
  task automatic chip_reset();
    receiving = 1'b0;
    @(posedge clk);
    #3.0;
    rst_n = 1'b0;
    repeat (RESET_CYCLES) @(posedge clk);
    #3.0;
    rst_n = 1'b1;
    @(posedge clk);
    @(posedge clk);
    edge_count = 0;
    beat_count = 0;
    have_last = 1'b0;
    receiving = 1'b1;
  endtask

  function automatic int late_hits(realtime now);
    int late = 0;
    for (int channel = 0; channel < CHANNELS; channel++)
      foreach (expected_rise[channel][index])
        if (expected_rise[channel][index] <= now - DEADLINE_CYCLES * CLOCK) late++;
    return late;
  endfunction

  function automatic int pending_hits();
    int pending = 0;
    for (int channel = 0; channel < CHANNELS; channel++) pending += expected_rise[channel].size();
    return pending;
  endfunction

  initial begin
    logic [15:0] value;
    int          phase_packets[3];
    int          age_drops[SEEDS];
    real         beat_fraction[SEEDS];
    int          late;

    $timeformat(-9, 1, " ns", 0);
    chip_reset();
    repeat (20) @(posedge clk);
    spi_read(REG_ID, value);
    if (value !== 16'h7DC1) fail($sformatf("ID 0x%h, expected 0x7dc1", value));

    // CASE A: READY TWO EDGES IN THREE
    check_trains = 1'b1;
    train_kind = TRAIN_REGULAR;
    traffic_start = $realtime + 100.0;
    traffic_mask = 16'h000F;
    repeat (WARM_UP_CYCLES) @(posedge clk);
    for (int phase = 0; phase < 3; phase++) begin
      int start_count;
      ready_mode = READY_PATTERN;
      ready_phase = phase;
      repeat (PHASE_CYCLES - WINDOW_CYCLES) @(posedge clk);
      start_count = packets;
      repeat (WINDOW_CYCLES) @(posedge clk);
      phase_packets[phase] = packets - start_count;
      late = late_hits($realtime);
      $display("FIGURE phase_%0d_packets %0d", phase, phase_packets[phase]);
      if (late != 0)
        fail($sformatf("phase %0d: %0d hits still missing %0d cycles after their time", phase, late, DEADLINE_CYCLES));
    end
    stop_traffic();
    ready_mode = READY_HIGH;
    repeat (DRAIN_CYCLES) @(posedge clk);
    if (pending_hits() != 0) fail($sformatf("%0d hits never came out after the phases", pending_hits()));
    $display("FIGURE case_a_hits_matched %0d", hits_matched);
    check_trains = 1'b0;

    // CASE B: OVERLOAD WITH RANDOM READY
    for (int seed = 0; seed < SEEDS; seed++) begin
      chip_reset();
      train_kind = TRAIN_RANDOM;
      train_seed = 32'(seed + 1);
      ready_state = 32'h9E37_79B9 + 32'(seed);
      traffic_start = $realtime + 20.0;
      traffic_mask = 16'hFFFF;
      ready_mode = READY_RANDOM;
      repeat (MEASURE_FROM) @(posedge clk);
      beats_sent = 0;
      ready_edges = 0;
      measuring = 1'b1;
      repeat (OVERLOAD_CYCLES - MEASURE_FROM) @(posedge clk);
      measuring = 1'b0;
      spi_read(REG_AGE_DROPS, value);
      age_drops[seed] = int'(value);
      beat_fraction[seed] = real'(beats_sent) / real'(ready_edges);
      stop_traffic();
      ready_mode = READY_HIGH;
      $display("FIGURE seed_%0d_age_drops %0d", seed + 1, age_drops[seed]);
      $display("FIGURE seed_%0d_ready_cycles_with_beat %0.3f", seed + 1, beat_fraction[seed]);
      if (age_drops[seed] != 0)
        fail($sformatf("seed %0d: AGE_DROPS %0d with out_ready low at %0d%% of the edges", seed + 1, age_drops[seed],
                       READY_LOW_PCT));
    end

    if (failures == 0) $display("READY-PATTERN PASS");
    else $display("READY-PATTERN FAIL: %s (%0d errors)", first_failure, failures);
    $finish;
  end

endmodule
