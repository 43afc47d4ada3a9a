`timescale 1ns/1ps
module bist_reset_tb;

  localparam real CLOCK        = 10.0;
  localparam real SPI_HALF     = 50.0;
  localparam real POWER_UP     = 2.0;       // inputs are unknown until then
  localparam int  RESET_CYCLES = 5;         // minimum length of rst_n low
  localparam int  BIST_CYCLES  = 10252;     // first edge with bist_en high to bist_done
  localparam int  TIMEOUT      = 11000;
  localparam int  CHANNELS     = 16;
  localparam int  HIT_WAIT     = 800;       // cycles, against a hold-off of 300

  // RESET POINTS
  // Cycles after the first edge that samples bist_en high (E). The start is seen at E+2, BIST_EN
  // is high from E+6 to E+10250, the march accesses the SRAMs from E+9 to E+10248, and
  // bist_done rises at E+10252. rst_n falls at a random phase after the edge.
  localparam int POINTS = 13;
  localparam int POINT_CYCLE [POINTS] = '{1, 3, 6, 9, 1411, 2903, 4318, 5777, 7246, 8690, 10247, 10249, 10251};

  function automatic string phase_name(int cycle);
    if (cycle < 2) return "before the start";
    if (cycle < 9) return "enter";
    if (cycle <= 10248) return "march";
    return "leave";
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

  longint cycle = 0;    // rising clk edges so far, settled well before the falling edge

  always @(posedge clk) cycle++;

  // CHECK BOOKKEEPING
  int    failures = 0;
  string first_failure = "";

  task automatic fail(string text);
    failures++;
    if (first_failure == "") first_failure = text;
    $display("%t: %s", $time, text);
  endtask

  // Failed RTL assertions, counted by the simulator. The run goes on past them so that every
  // reset point is reported.
  function automatic int assertion_errors();
`ifdef VERILATOR
    return $c("Verilated::threadContextp()->errorCount()");
`else
    return 0;
`endif
  endfunction

  // RANDOM PHASES
  int unsigned random_state = 1;

  function automatic real random_phase();
    random_state = random_state * 1664525 + 1013904223;
    return 0.5 + 9.0 * real'(random_state >> 8) / real'(1 << 24);
  endfunction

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

  task automatic expect_status(input logic [15:0] expected, input string when);
    logic [15:0] value;
    spi_frame(8'h84, 16'h0000, value);
    if (value !== expected) fail($sformatf("STATUS 0x%h %s, expected 0x%h", value, when, expected));
  endtask

  // RECEIVER
  // Counts the first beats of hit packets per channel.
  int hits_seen [CHANNELS];

  always @(posedge out_clk) begin
    if (out_valid === 1'b1 && out_data[15] === 1'b1 && out_data[14:13] === 2'd0)
      hits_seen[out_data[12:9]]++;
  end

  // bist_done and bist_fail stay low from the reset until the new test ends.
  bit outputs_quiet = 1'b0;

  always @(negedge clk) begin
    if (outputs_quiet && (bist_done !== 1'b0 || bist_fail !== 1'b0))
      fail($sformatf("bist_done %b bist_fail %b before a new test ended", bist_done, bist_fail));
  end

  // STEPS
  // Raises bist_en between edges and gives the number of the edge that samples it.
  task automatic start_test(output longint first_edge);
    @(posedge clk);
    #(random_phase());
    bist_en = 1'b1;
    first_edge = cycle + 1;
  endtask

  // Lands the given delay, under one period, after rising edge number.
  task automatic wait_after_edge(input longint number, input real delay);
    while (cycle < number - 1) @(negedge clk);
    #(CLOCK / 2 + delay);
  endtask

  task automatic finish_test(input longint first_edge, input string name, output int cycles);
    while (bist_done !== 1'b1 && cycle < first_edge + TIMEOUT) @(negedge clk);
    cycles = int'(cycle - first_edge);
    if (bist_done !== 1'b1) begin
      fail($sformatf("%s: bist_done did not rise within %0d cycles", name, TIMEOUT));
      cycles = -1;
    end else begin
      if (cycles != BIST_CYCLES) fail($sformatf("%s: bist_done after %0d cycles, expected %0d", name, cycles, BIST_CYCLES));
      if (bist_fail !== 1'b0) fail($sformatf("%s: bist_fail %b", name, bist_fail));
    end
  endtask

  task automatic send_hits(output int missing);
    for (int channel = 0; channel < CHANNELS; channel++) hits_seen[channel] = 0;
    for (int channel = 0; channel < CHANNELS; channel++) begin
      #(13.7);
      hit[channel] = 1'b1;
    end
    #(60.0);
    for (int channel = 0; channel < CHANNELS; channel++) begin
      #(13.7);
      hit[channel] = 1'b0;
    end
    repeat (HIT_WAIT) @(posedge clk);
    missing = 0;
    for (int channel = 0; channel < CHANNELS; channel++)
      if (hits_seen[channel] != 1) begin
        missing++;
        fail($sformatf("channel %0d: %0d hit packets, expected 1", channel, hits_seen[channel]));
      end
  endtask

  initial begin
    longint first_edge;
    int     errors_before;
    int     errors;
    int     failures_before;
    int     points_asserting = 0;
    int     cycles;
    int     missing;
    bit     hold_bist_en;
    real    phase;
    string  name;
    string  bist_en_text;

    $timeformat(-9, 1, " ns", 0);
    void'($value$plusargs("seed=%d", random_state));
    $display("seed %0d", random_state);

    // POWER-UP
    #(POWER_UP);
    rst_n = 1'b0;
    hit = '0;
    t0 = 1'b0;
    out_ready = 1'b1;
    spi_sck = 1'b0;
    spi_cs_n = 1'b1;
    spi_mosi = 1'b0;
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    bist_en = 1'b0;

    repeat (20) @(posedge clk);
    #3.0;
    rst_n = 1'b1;
    repeat (20) @(posedge clk);

    $display("point  rst_n falls     phase of test     bist_en  asserts  next test  bist_fail   hits  failures");
    for (int point = 0; point < POINTS; point++) begin
      name = $sformatf("reset at E+%0d", POINT_CYCLE[point]);
      hold_bist_en = point % 2;
      bist_en_text = "dropped";
      if (hold_bist_en) bist_en_text = "held";
      errors_before = assertion_errors();
      failures_before = failures;

      // TEST CUT BY RST_N
      start_test(first_edge);
      phase = random_phase();
      wait_after_edge(first_edge + POINT_CYCLE[point], phase);
      rst_n = 1'b0;
      outputs_quiet = 1'b1;
      if (!hold_bist_en) begin
        #(2.0);
        bist_en = 1'b0;
        #(RESET_CYCLES * CLOCK - 2.0);
      end else begin
        #(RESET_CYCLES * CLOCK);
      end
      rst_n = 1'b1;

      // NO RESTART
      // bist_en stays high through the reset in every other point, which must not start a test.
      repeat (20) @(posedge clk);
      expect_status(16'h0000, {"after ", name});

      // NEW TEST
      bist_en = 1'b0;
      repeat (5) @(posedge clk);
      start_test(first_edge);
      outputs_quiet = 1'b0;
      finish_test(first_edge, {"test after ", name}, cycles);
      expect_status(16'h0001, {"after the test that followed ", name});
      errors = assertion_errors() - errors_before;
      if (errors > 0) points_asserting++;

      // HITS
      send_hits(missing);
      bist_en = 1'b0;

      $display("%-5s  %-14s  %-16s  %-7s  %-7s  %-9s  %-9s  %-5s  %s", $sformatf("%0d", point),
               $sformatf("E+%0d+%.1fns", POINT_CYCLE[point], phase), phase_name(POINT_CYCLE[point]),
               bist_en_text, $sformatf("%0d", errors), $sformatf("%0d", cycles),
               $sformatf("%b", bist_fail), $sformatf("%0d/%0d", CHANNELS - missing, CHANNELS),
               $sformatf("%0d", failures - failures_before));
    end

    // VERDICT
    errors = assertion_errors();
    $display("%0d reset points, %0d bench check failures, %0d RTL assertion failures", POINTS, failures, errors);
    if (errors > 0) $display("BIST-RESET FAIL: %0d RTL assertion failures at %0d of %0d reset points", errors, points_asserting, POINTS);
    else if (failures > 0) $display("BIST-RESET FAIL: %s", first_failure);
    else $display("BIST-RESET PASS");
    $finish;
  end

  initial begin
    #(3.0e6);
    $display("BIST-RESET FAIL: time limit reached");
    $finish;
  end

endmodule
