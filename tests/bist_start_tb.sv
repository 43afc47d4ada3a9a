`timescale 1ns/1ps
module bist_start_tb;

  localparam real CLOCK        = 10.0;
  localparam real SPI_HALF     = 50.0;
  localparam real POWER_UP     = 2.0;       // inputs are unknown until then
  localparam real PIN_PHASE    = 3.0;       // rst_n changes this long after a rising edge
  localparam int  RESET_CYCLES = 5;         // minimum length of rst_n low
  localparam int  BIST_CYCLES  = 10252;     // first edge with bist_en high to bist_done
  localparam int  QUIET_CYCLES = 11000;     // watch for a test that must not start
  localparam int  IGNORED_WATCH = 20;       // cycles after bist_done rises in which an ignored edge is watched
  localparam int  LOW_AFTER    = 10;        // bist_en falls this many cycles after its first sample

  // START CASES
  // bist_en rises DELAY ns after the edge that ends the reset (R), or after the next one.
  localparam int  DELAYS = 5;
  localparam real DELAY [DELAYS] = '{1.0, 3.0, 5.0, 7.0, 9.0};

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

  function automatic int assertion_errors();
`ifdef VERILATOR
    return $c("Verilated::threadContextp()->errorCount()");
`else
    return 0;
`endif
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

  task automatic check_status(input logic [15:0] expected, input string name, output logic [15:0] value);
    spi_frame(8'h84, 16'h0000, value);
    if (value !== expected) fail($sformatf("%s: STATUS 0x%h, expected 0x%h", name, value, expected));
  endtask

  // Lands the given delay, under one period, after rising edge number.
  task automatic wait_after_edge(input longint number, input real delay);
    while (cycle < number - 1) @(negedge clk);
    #(CLOCK / 2 + delay);
  endtask

  // RESET
  // rst_n low across exactly RESET_CYCLES rising edges. Gives the edge that ends the reset.
  bit in_reset = 1'b0;

  always @(negedge clk) begin
    if (in_reset && (bist_done !== 1'b0 || bist_fail !== 1'b0))
      fail($sformatf("bist_done %b bist_fail %b while rst_n is low", bist_done, bist_fail));
  end

  task automatic reset_pulse(input real bist_en_rise, output longint reset_end);
    @(negedge clk);
    #(CLOCK / 2 + PIN_PHASE);
    rst_n = 1'b0;
    in_reset = 1'b1;
    if (bist_en_rise > 0.0) begin
      #(bist_en_rise);
      bist_en = 1'b1;
      #(RESET_CYCLES * CLOCK - bist_en_rise);
    end else begin
      #(RESET_CYCLES * CLOCK);
    end
    rst_n = 1'b1;
    in_reset = 1'b0;
    reset_end = cycle + 2;
  endtask

  // Number of edges from first_edge to the one after which bist_done is high, or -1.
  task automatic watch_done(input longint first_edge, input int limit, output int cycles);
    while (bist_done !== 1'b1 && cycle < first_edge + limit) @(negedge clk);
    cycles = bist_done === 1'b1 ? int'(cycle - first_edge) : -1;
  endtask

  // STARTS AFTER A COMPLETED TEST
  // Edge numbers at which bist_done was seen rising. A test may start while bist_done is still
  // high from the one before, so its end is found as the first rise after its start.
  longint done_rises[$];
  logic   done_before = 1'b0;

  always @(negedge clk) begin
    if (bist_done === 1'b1 && done_before !== 1'b1) done_rises.push_back(cycle);
    done_before = bist_done;
  end

  int repeats = 0;
  int repeats_on_time = 0;

  // bist_en was first sampled high at edge first: bist_done must be 0 after the start edge
  // (first + 2), and bist_en falls again during the test.
  task automatic start_checked(input string name, input longint first);
    while (cycle < first + 2) @(negedge clk);
    if (bist_done !== 1'b0) fail($sformatf("%s: bist_done %b after the start edge", name, bist_done));
    while (cycle < first + LOW_AFTER) @(negedge clk);
    bist_en = 1'b0;
  endtask

  // The test whose edge was first sampled at first must end at first + BIST_CYCLES with bist_fail 0.
  // Gives the edge count to the first rise of bist_done after the start edge, or -1.
  task automatic end_checked(input string name, input longint first, output int cycles);
    longint rise = -1;
    while (rise < 0 && cycle <= first + BIST_CYCLES + 500) begin
      foreach (done_rises[index]) if (rise < 0 && done_rises[index] > first + 2) rise = done_rises[index];
      if (rise < 0) @(negedge clk);
    end
    cycles = rise >= 0 ? int'(rise - first) : -1;
    repeats++;
    if (cycles < 0)
      fail($sformatf("%s: after a completed test: bist_done did not rise within %0d cycles", name, BIST_CYCLES + 500));
    else if (cycles != BIST_CYCLES)
      fail($sformatf("%s: after a completed test: bist_done after %0d cycles, expected %0d", name, cycles, BIST_CYCLES));
    else if (bist_fail !== 1'b0) fail($sformatf("%s: after a completed test: bist_fail %b", name, bist_fail));
    else repeats_on_time++;
  endtask

  // bist_en rises DELAY[2] after the next edge, so that the edge after that is its first sample.
  task automatic raise_soon(output longint first);
    repeat (20) @(posedge clk);
    wait_after_edge(cycle + 1, DELAY[2]);
    bist_en = 1'b1;
    first = cycle + 1;
  endtask

  task automatic show_case(input int number, input string name, input string done_text, input logic [15:0] status,
                           input int errors);
    $display("%-4s  %-18s  %-15s  %-9b  %-6s  %0d", $sformatf("%0d", number), name, done_text, bist_fail,
             $sformatf("0x%h", status), errors);
  endtask

  initial begin
    longint      reset_end;
    longint      first_edge;
    int          cycles;
    int          errors;
    int          errors_before;
    int          started = 0;
    logic [15:0] status;
    string       name;
    string       done_text;

    $timeformat(-9, 1, " ns", 0);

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
    #(PIN_PHASE);
    rst_n = 1'b1;
    repeat (20) @(posedge clk);

    $display("case  bist_en rises       bist_done after  bist_fail  STATUS  asserts");

    // START RIGHT AFTER RESET
    for (int late = 0; late < 2; late++) begin
      for (int index = 0; index < DELAYS; index++) begin
        name = $sformatf("R+%0d+%.0fns", late, DELAY[index]);
        errors_before = assertion_errors();
        bist_en = 1'b0;
        repeat (3) @(posedge clk);

        reset_pulse(0.0, reset_end);
        wait_after_edge(reset_end + late, DELAY[index]);
        bist_en = 1'b1;
        first_edge = cycle + 1;

        watch_done(first_edge, BIST_CYCLES + 500, cycles);
        if (cycles < 0) fail($sformatf("%s: bist_done did not rise within %0d cycles", name, BIST_CYCLES + 500));
        else if (cycles != BIST_CYCLES) fail($sformatf("%s: bist_done after %0d cycles, expected %0d", name, cycles, BIST_CYCLES));
        if (cycles >= 0 && bist_fail !== 1'b0) fail($sformatf("%s: bist_fail %b", name, bist_fail));
        if (cycles >= 0) started++;
        check_status(16'h0001, name, status);

        done_text = "never";
        if (cycles >= 0) done_text = $sformatf("%0d", cycles);
        errors = assertion_errors() - errors_before;
        $display("%-4s  %-18s  %-15s  %-9b  %-6s  %0d", $sformatf("%0d", late * DELAYS + index), name, done_text,
                 bist_fail, $sformatf("0x%h", status), errors);
      end
    end

    // STARTS AFTER A COMPLETED TEST, WITHOUT A RESET BETWEEN
    // Each test must again end at E + 10,252. An edge first sampled one edge before bist_done rises
    // (D - 1), at D or at D + 1 starts a new test; one first sampled at D - 2 is ignored. The edge
    // must come before D is seen, so D is taken as the E + 10,252 of the test before.
    begin
      longint first_before;
      longint done_edge;
      int     number = 2 * DELAYS;
      int     offsets [3] = '{-1, 0, 1};

      // Well after the end of the last test above, which left bist_done high.
      name = "after done";
      errors_before = assertion_errors();
      bist_en = 1'b0;
      raise_soon(first_edge);
      start_checked(name, first_edge);
      end_checked(name, first_edge, cycles);
      check_status(16'h0001, name, status);
      show_case(number++, name, cycles >= 0 ? $sformatf("%0d", cycles) : "never", status,
                assertion_errors() - errors_before);

      // An edge first sampled at D - 2 of a test started well after the one before.
      name = "D-2 ignored";
      errors_before = assertion_errors();
      raise_soon(first_edge);
      start_checked(name, first_edge);
      done_edge = first_edge + BIST_CYCLES;
      wait_after_edge(done_edge - 3, DELAY[2]);
      bist_en = 1'b1;
      end_checked(name, first_edge, cycles);
      while (cycle < done_edge + IGNORED_WATCH) @(negedge clk);
      if (bist_done !== 1'b1)
        fail($sformatf("%s: bist_done %b %0d cycles after D: an edge first sampled at D - 2 started a test",
                       name, bist_done, IGNORED_WATCH));
      check_status(16'h0001, name, status);
      show_case(number++, name, cycles >= 0 ? $sformatf("%0d, then held", cycles) : "never", status,
                assertion_errors() - errors_before);

      // Starts at D - 1, D and D + 1, each at the end of the test before it.
      name = "before D-1";
      errors_before = assertion_errors();
      bist_en = 1'b0;
      raise_soon(first_edge);
      start_checked(name, first_edge);
      for (int index = 0; index < 3; index++) begin
        string name_before;
        name_before = name;
        name = $sformatf("D%s%0d", offsets[index] < 0 ? "-" : "+", offsets[index] < 0 ? -offsets[index] : offsets[index]);
        first_before = first_edge;
        done_edge = first_before + BIST_CYCLES;
        wait_after_edge(done_edge + offsets[index] - 1, DELAY[2 * index]);
        bist_en = 1'b1;
        first_edge = cycle + 1;
        end_checked(name_before, first_before, cycles);
        show_case(number++, name_before, cycles >= 0 ? $sformatf("%0d", cycles) : "never", 16'h0000,
                  assertion_errors() - errors_before);
        errors_before = assertion_errors();
        start_checked(name, first_edge);
      end
      end_checked(name, first_edge, cycles);
      check_status(16'h0001, name, status);
      show_case(number++, name, cycles >= 0 ? $sformatf("%0d", cycles) : "never", status,
                assertion_errors() - errors_before);
    end

    // NO START WITHOUT A RISING EDGE AFTER RESET
    // Once with bist_en high before rst_n falls, once with it rising while rst_n is low.
    for (int variant = 0; variant < 2; variant++) begin
      name = "held through reset";
      if (variant == 1) name = "rises in reset";
      errors_before = assertion_errors();
      bist_en = variant == 0;
      repeat (3) @(posedge clk);
      reset_pulse(variant == 1 ? 2.5 * CLOCK : 0.0, reset_end);

      watch_done(reset_end, QUIET_CYCLES, cycles);
      if (cycles >= 0) fail($sformatf("%s: bist_done rose %0d cycles after reset without a rising edge of bist_en", name, cycles));
      check_status(16'h0000, name, status);

      done_text = $sformatf("none in %0d", QUIET_CYCLES);
      if (cycles >= 0) done_text = $sformatf("%0d", cycles);
      errors = assertion_errors() - errors_before;
      $display("%-4s  %-18s  %-15s  %-9b  %-6s  %0d", $sformatf("%0d", 2 * DELAYS + 6 + variant), name, done_text,
               bist_fail, $sformatf("0x%h", status), errors);
    end

    // VERDICT
    errors = assertion_errors();
    $display("%0d of %0d starts after reset completed, %0d of %0d tests after a completed test ended at E + %0d, %0d bench check failures, %0d RTL assertion failures",
             started, 2 * DELAYS, repeats_on_time, repeats, BIST_CYCLES, failures, errors);
    if (errors > 0) $display("BIST-START FAIL: %0d RTL assertion failures", errors);
    else if (started < 2 * DELAYS)
      $display("BIST-START FAIL: %0d of %0d rising edges of bist_en right after reset started no test", 2 * DELAYS - started, 2 * DELAYS);
    else if (repeats_on_time < repeats)
      $display("BIST-START FAIL: %0d of %0d tests after a completed test did not end at E + %0d", repeats - repeats_on_time, repeats, BIST_CYCLES);
    else if (failures > 0) $display("BIST-START FAIL: %s", first_failure);
    else $display("BIST-START PASS");
    $finish;
  end

  initial begin
    #(3.0e6);
    $display("BIST-START FAIL: time limit reached");
    $finish;
  end

endmodule
