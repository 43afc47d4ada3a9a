`timescale 1ns/1ps
module bist_drops_tb;

  localparam real CLOCK        = 10.0;
  localparam real SPI_HALF     = 50.0;
  localparam int  RESET_CYCLES = 20;
  localparam int  CHANNELS     = 16;
  localparam int  TIMEOUT      = 12000;    // cycles, against about 10,300 for the test
  localparam real TIME_LIMIT   = 1.0e6;    // ns of simulated time for the whole run
  localparam real POWER_UP     = 2.0;      // inputs are unknown until then

  // PULSE PLAN
  // Each slot opens with a pulse that the channel accepts. In the first few slots of a channel a
  // second pulse rises 100 ns after the first ends, well inside the dead time of 200 ns, so it is
  // dropped with its falling edge and makes no word. The next slot rises 400 ns after the end of
  // the accepted pulse, well outside the dead time.
  localparam int  DEAD_TIME     = 20;      // clk cycles
  localparam real SLOT          = 500.0;
  localparam real WIDTH         = 100.0;
  localparam real DEAD_DELAY    = 200.0;   // rising edge to rising edge
  localparam real DEAD_WIDTH    = 60.0;
  localparam int  STORED_PULSES = 3;       // before and after the memory test

  // The first edge comes 1 us after bist_en rises and the last word about 9 us before the test
  // ends, so every word of the trains is formed while the FIFOs drop and count.
  localparam real BIST_LEAD    = 1000.0;

  function automatic int accepted_pulses(int channel);
    return 170 + channel;
  endfunction

  function automatic int dead_pulses(int channel);
    return 20 + 2 * channel;
  endfunction

  // Both channels of an SRAM pair get nearly the same edges, so that their words meet at the
  // write arbiter. The pairs are spread over the clock phase.
  function automatic real channel_offset(int channel);
    return (channel / 2) * 37.3 + (channel % 2) * 1.3;
  endfunction

  logic        clk = 1'b0;
  logic        rst_n;
  logic [15:0] hit;
  logic        t0;
  logic        out_ready;
  logic        spi_sck;
  logic        spi_cs_n;
  logic        spi_mosi;
  logic        test_mode;
  logic        scan_en;
  logic [3:0]  scan_in;
  logic        bist_en;
  wire  [15:0] out_data;
  wire         out_valid;
  wire         out_clk;
  wire         spi_miso;
  wire  [3:0]  scan_out;
  wire         bist_done;
  wire         bist_fail;

  prinia_tdc dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .hit       (hit),
    .t0        (t0),
    .out_ready (out_ready),
    .spi_sck   (spi_sck),
    .spi_cs_n  (spi_cs_n),
    .spi_mosi  (spi_mosi),
    .test_mode (test_mode),
    .scan_en   (scan_en),
    .scan_in   (scan_in),
    .bist_en   (bist_en),
    .out_data  (out_data),
    .out_valid (out_valid),
    .out_clk   (out_clk),
    .spi_miso  (spi_miso),
    .scan_out  (scan_out),
    .bist_done (bist_done),
    .bist_fail (bist_fail)
  );

  always #(CLOCK / 2) clk = ~clk;

  int failures = 0;

  task automatic fail(string text);
    failures++;
    $display("%t: %s", $time, text);
  endtask

  initial begin
    #(TIME_LIMIT);
    $display("%t: time limit reached", $time);
    $display("BIST-DROPS FAIL");
    $finish;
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

  task automatic spi_write(input logic [6:0] address, input logic [15:0] data);
    logic [15:0] ignored;
    spi_frame({1'b0, address}, data, ignored);
  endtask

  task automatic spi_read(input logic [6:0] address, output logic [15:0] value);
    spi_frame({1'b1, address}, 16'h0000, value);
    if (^value === 1'bx) fail($sformatf("read of 0x%h gave 0x%h", address, value));
  endtask

  // HIT DRIVERS
  // The main sequence sets a train per channel and its busy bit, then triggers train_start. Each
  // driver clears its busy bit when its last edge is out.
  event        train_start;
  logic [15:0] busy = '0;
  int          train_accepted[CHANNELS];
  int          train_dead[CHANNELS];

  for (genvar channel = 0; channel < CHANNELS; channel++) begin : driver_gen
    initial forever begin
      @(train_start);
      #(channel_offset(channel));
      for (int slot = 0; slot < train_accepted[channel]; slot++) begin
        hit[channel] = 1'b1;
        #(WIDTH);
        hit[channel] = 1'b0;
        if (slot < train_dead[channel]) begin
          #(DEAD_DELAY - WIDTH);
          hit[channel] = 1'b1;
          #(DEAD_WIDTH);
          hit[channel] = 1'b0;
          #(SLOT - DEAD_DELAY - DEAD_WIDTH);
        end else begin
          #(SLOT - WIDTH);
        end
      end
      busy[channel] = 1'b0;
    end
  end

  task automatic send_trains(input bit with_dead);
    for (int channel = 0; channel < CHANNELS; channel++) begin
      train_accepted[channel] = with_dead ? accepted_pulses(channel) : STORED_PULSES;
      train_dead[channel] = with_dead ? dead_pulses(channel) : 0;
    end
    busy = '1;
    ->train_start;
    wait (busy == '0);
  endtask

  initial begin
    logic [15:0] value;
    logic [15:0] full_drops[CHANNELS];
    logic [15:0] dead_drops[CHANNELS];
    logic [15:0] fifo_level[CHANNELS];
    int          cycles;
    real         bist_start;
    real         train_end;

    $timeformat(-9, 1, " ns", 0);

    // POWER-UP
    // An RTL flop clears only on an edge of its asynchronous reset, so the inputs start unknown
    // and settle here. The SPI frame reset under spi_cs_n high is then seen as in silicon.
    #(POWER_UP);
    rst_n = 1'b0;
    hit = '0;
    t0 = 1'b0;
    out_ready = 1'b0;    // low throughout, so that no word leaves its channel's buffer
    spi_sck = 1'b0;
    spi_cs_n = 1'b1;
    spi_mosi = 1'b0;
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    bist_en = 1'b0;

    // RESET
    repeat (RESET_CYCLES) @(posedge clk);
    #3.0;
    rst_n = 1'b1;
    repeat (20) @(posedge clk);

    // CONFIGURATION
    spi_read(7'h00, value);
    if (value !== 16'h7DC1) fail($sformatf("ID 0x%h, expected 0x7dc1", value));
    spi_write(7'h03, 16'(DEAD_TIME));
    spi_read(7'h03, value);
    if (value !== 16'(DEAD_TIME)) fail($sformatf("DEAD_TIME 0x%h, expected 0x%h", value, 16'(DEAD_TIME)));

    // WORDS STORED BEFORE THE TEST
    // With out_ready low, three words fill the head and the prefetch register and leave one in
    // the SRAM. The test must lose them without a count.
    send_trains(1'b0);
    #2000;
    for (int channel = 0; channel < CHANNELS; channel++) begin
      spi_read(7'h10 + 7'(channel), value);
      if (value !== 16'(STORED_PULSES - 2))
        fail($sformatf("channel %0d: FIFO_LEVEL %0d before the test, expected %0d", channel, value, STORED_PULSES - 2));
    end

    // MEMORY TEST WITH HITS
    @(negedge clk);
    bist_en = 1'b1;
    bist_start = $realtime;
    fork
      begin
        #(BIST_LEAD);
        send_trains(1'b1);
        train_end = $realtime;
      end
      begin
        cycles = 0;
        while (bist_done !== 1'b1 && cycles < TIMEOUT) begin
          @(posedge clk);
          cycles++;
        end
      end
    join
    $display("bist_done after %0d cycles, bist_fail %b, trains ended %.1f us after bist_en",
             cycles, bist_fail, (train_end - bist_start) / 1000.0);
    if (bist_done !== 1'b1) fail("memory test did not finish");
    if (bist_fail !== 1'b0) fail("memory test failed");
    if (train_end - bist_start > CLOCK * cycles - BIST_LEAD)
      fail("hit trains ran too close to the end of the memory test");
    bist_en = 1'b0;

    // WORDS AFTER THE TEST
    // Normal operation resumes, so these are stored as before the test and not counted.
    #1000;
    send_trains(1'b0);
    #2000;

    // READ BACK
    spi_read(7'h04, value);
    if (value !== 16'h0001) fail($sformatf("STATUS 0x%h, expected 0x0001", value));
    for (int channel = 0; channel < CHANNELS; channel++) spi_read(7'h10 + 7'(channel), fifo_level[channel]);
    for (int channel = 0; channel < CHANNELS; channel++) spi_read(7'h20 + 7'(channel), full_drops[channel]);
    for (int channel = 0; channel < CHANNELS; channel++) spi_read(7'h30 + 7'(channel), dead_drops[channel]);

    // COMPARE
    $display("channel  FULL_DROPS  DEAD_DROPS  FIFO_LEVEL  (read/expected)");
    for (int channel = 0; channel < CHANNELS; channel++) begin
      string verdict;
      verdict = "";
      if (full_drops[channel] !== 16'(accepted_pulses(channel))) verdict = {verdict, " FULL_DROPS"};
      if (dead_drops[channel] !== 16'(dead_pulses(channel))) verdict = {verdict, " DEAD_DROPS"};
      if (fifo_level[channel] !== 16'(STORED_PULSES - 2)) verdict = {verdict, " FIFO_LEVEL"};
      if (verdict == "") begin
        verdict = "ok";
      end else begin
        verdict = {"wrong:", verdict};
        failures++;
      end
      $display("channel %2d  %4d/%4d   %4d/%4d   %4d/%4d    %s", channel,
               full_drops[channel], accepted_pulses(channel), dead_drops[channel], dead_pulses(channel),
               fifo_level[channel], STORED_PULSES - 2, verdict);
    end

    if (failures == 0) $display("BIST-DROPS PASS");
    else $display("BIST-DROPS FAIL");
    $finish;
  end

endmodule
