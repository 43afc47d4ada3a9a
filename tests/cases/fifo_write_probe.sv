`timescale 1ns/1ps

module fifo_write_probe #(
  parameter int CHANNELS = 16,
  parameter int PAIRS = 8,
  parameter int LIMIT_CYCLES = 8,
  parameter real HIT_PATH_NS = 2.0,
  parameter int PHASE_BINS = 8
) (
  input logic                clk,
  input logic [CHANNELS-1:0] hit
);

  bit      armed;
  realtime period = 0.0;
  realtime last_clock = 0.0;
  realtime rise_time[CHANNELS];
  realtime rise_queue[CHANNELS][$];
  realtime fall_queue[CHANNELS][$];
  realtime phase_queue[CHANNELS][$];
  bit      phase_seen[PAIRS][PHASE_BINS];
  realtime last_write[CHANNELS];
  realtime worst = 0.0;
  int      worst_channel = -1;
  int      writes = 0;
  int      contended = 0;
  int      errors = 0;

  initial begin
    armed = $test$plusargs("fifo_latency");
    for (int channel = 0; channel < CHANNELS; channel++)
      last_write[channel] = -1.0e9;
  end

  always @(posedge clk) begin
    if (last_clock > 0.0)
      period = $realtime - last_clock;
    last_clock = $realtime;
  end

  function automatic void complain(string message);
    errors++;
    if (errors <= 20)
      $display("fifo latency: %s", message);
  endfunction

  // Each accepted pulse gives one word, and the words of a channel are written in order. The RTL has
  // no delay from the hit pad to the synchronizer, which is about 2 ns at the slow corner, so the
  // limit is taken that much short of eight cycles.
  function automatic void check_write(int channel, logic [31:0] data, realtime write_time);
    realtime fall;
    realtime rise;
    realtime latency;
    realtime limit = LIMIT_CYCLES * period - HIT_PATH_NS;
    real     width_error;
    int      partner = channel ^ 1;
    int      bin;
    writes++;
    if (fall_queue[channel].size() == 0) begin
      complain($sformatf("channel %0d written at %0.3f ns with no falling edge waiting", channel, write_time));
      return;
    end
    fall = fall_queue[channel].pop_front();
    rise = rise_queue[channel].pop_front();
    latency = write_time - fall;
    bin = int'($floor(phase_queue[channel].pop_front() / period * PHASE_BINS));
    phase_seen[channel / 2][(bin < 0) ? 0 : (bin >= PHASE_BINS) ? PHASE_BINS - 1 : bin] = 1'b1;

    // A word that waited for the other channel of its SRAM is written one cycle later.
    if (write_time - last_write[partner] < 1.5 * period) begin
      contended++;
      limit = limit + period;
    end
    last_write[channel] = write_time;
    if (latency > worst) begin
      worst = latency;
      worst_channel = channel;
    end
    if (latency > limit)
      complain($sformatf("channel %0d falling edge at %0.3f ns (pulse of %0.3f ns) written %0.3f ns later, over %0.1f ns",
                         channel, fall, fall - rise, latency, limit));
    width_error = real'(data[11:0]) - (fall - rise) / (period / 16.0);
    if (width_error > 1.5 || width_error < -1.5)
      complain($sformatf("channel %0d word %h written for a pulse of %0.3f ns", channel, data, fall - rise));
  endfunction

  // HIT EDGES
  for (genvar channel = 0; channel < CHANNELS; channel++) begin : edge_gen
    always @(hit[channel]) begin
      if (armed && $realtime > 0.0) begin
        if (hit[channel] === 1'b1) begin
          rise_time[channel] = $realtime;
        end else if (hit[channel] === 1'b0) begin
          rise_queue[channel].push_back(rise_time[channel]);
          fall_queue[channel].push_back($realtime);
          phase_queue[channel].push_back($realtime - last_clock);
        end
      end
    end
  end

  // SRAM WRITE PORTS
  // The port is sampled at the falling clk edge and the write is dated at the rising edge that takes it.
  for (genvar pair = 0; pair < PAIRS; pair++) begin : write_gen
    logic        write_seen = 1'b0;
    logic [9:0]  write_address;
    logic [31:0] write_data;

    always @(negedge clk) begin
      write_seen = prinia_tdc_tb.dut.u_core.fifo_gen[pair].u_fifo_pair.u_sram.a_men === 1'b1 &&
                   prinia_tdc_tb.dut.u_core.fifo_gen[pair].u_fifo_pair.u_sram.a_wen === 1'b1;
      write_address = prinia_tdc_tb.dut.u_core.fifo_gen[pair].u_fifo_pair.u_sram.a_addr;
      write_data = prinia_tdc_tb.dut.u_core.fifo_gen[pair].u_fifo_pair.u_sram.a_din;
    end

    always @(posedge clk) begin
      if (armed && write_seen)
        check_write(2 * pair + int'(write_address[9]), write_data, $realtime);
      write_seen = 1'b0;
    end
  end

  final begin
    int waiting = 0;
    int covered;
    if (armed) begin
      for (int channel = 0; channel < CHANNELS; channel++)
        waiting += fall_queue[channel].size();
      if (waiting > 0)
        complain($sformatf("%0d falling edges never reached the SRAM", waiting));

      // Phase coverage per SRAM pair
      for (int pair = 0; pair < PAIRS; pair++) begin
        covered = 0;
        for (int b = 0; b < PHASE_BINS; b++)
          covered += int'(phase_seen[pair][b]);
        if (covered < PHASE_BINS)
          complain($sformatf("SRAM pair %0d (channels %0d and %0d) timed from falling edges in %0d of %0d phase bins",
                             pair, 2 * pair, 2 * pair + 1, covered, PHASE_BINS));
      end
      $display("FIGURE fifo_write_worst_latency_ns %0.3f", worst);
      if (errors == 0 && writes > 0)
        $display("FIFO LATENCY PASS: %0d writes checked, %0d after the other channel, worst %0.3f ns on channel %0d",
                 writes, contended, worst, worst_channel);
      else
        $display("FIFO LATENCY FAIL: %0d errors in %0d writes, worst %0.3f ns on channel %0d", errors, writes, worst,
                 worst_channel);
    end
  end

endmodule

bind prinia_tdc_tb fifo_write_probe u_fifo_write_probe (
  .clk (clk),
  .hit (hit)
);
