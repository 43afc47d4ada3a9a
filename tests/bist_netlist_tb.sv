`timescale 1ns/1ps
module bist_netlist_tb;

  localparam real CLOCK        = 10.0;
  localparam real SPI_HALF     = 50.0;
  localparam int  RESET_CYCLES = 20;
  localparam int  TIMEOUT      = 20000;   // cycles, against about 10,300 for the test
  localparam int  FIFOS        = 8;

  // March C- makes ten operations on each of 1024 words, one per cycle. The start takes two
  // synchronizer cycles and one edge-detect cycle, entry and exit take five each, and the loop
  // below sees bist_done one edge after the edge that sets it.
  localparam int  WORDS        = 1024;
  localparam int  MARCH_CYCLES = 10 * WORDS;
  localparam int  MIN_CYCLES   = MARCH_CYCLES + 3 + 5 + 5 + 1;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic [15:0] hit = '0;
  logic        t0 = 1'b0;
  logic        out_ready = 1'b1;
  logic        spi_sck = 1'b0;
  logic        spi_cs_n = 1'b1;
  logic        spi_mosi = 1'b0;
  logic        test_mode = 1'b0;
  logic        scan_en = 1'b0;
  logic [3:0]  scan_in = '0;
  logic        bist_en = 1'b0;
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

  // SPI
  task automatic spi_read(input logic [6:0] address, output logic [15:0] received);
    logic [31:0] outgoing;
    outgoing = {1'b1, address, 24'h000000};
    received = '0;
    spi_cs_n = 1'b0;
    #(SPI_HALF);
    for (int bit_index = 0; bit_index < 32; bit_index++) begin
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

  initial begin
    int          faulty_sram;
    int          cycles;
    logic [15:0] status;
    logic [7:0]  expected_flags;

    $timeformat(-9, 1, " ns", 0);
    faulty_sram = -1;
    void'($value$plusargs("faulty_sram=%d", faulty_sram));
    expected_flags = faulty_sram >= 0 ? 8'(1 << faulty_sram) : 8'h00;

    // RESET
    repeat (RESET_CYCLES) @(posedge clk);
    #3.0;
    rst_n = 1'b1;
    repeat (50) @(posedge clk);
    if (bist_done !== 1'b0 || bist_fail !== 1'b0) fail($sformatf("after reset bist_done %b bist_fail %b", bist_done, bist_fail));

    // MEMORY TEST
    @(negedge clk);
    bist_en = 1'b1;
    cycles = 0;
    while (bist_done !== 1'b1 && cycles < TIMEOUT) begin
      @(posedge clk);
      cycles++;
      if (^{bist_done, bist_fail} === 1'bx) begin
        fail($sformatf("bist_done %b bist_fail %b during the test", bist_done, bist_fail));
        break;
      end
    end
    $display("bist_done after %0d cycles, bist_fail %b", cycles, bist_fail);
    if (bist_done !== 1'b1) fail("memory test did not finish");
    else if (cycles < MIN_CYCLES)
      fail($sformatf("memory test finished after %0d cycles, March C- needs %0d", cycles, MIN_CYCLES));
    bist_en = 1'b0;
    repeat (20) @(posedge clk);

    // RESULT OVER SPI
    spi_read(7'h04, status);
    $display("STATUS 0x%h: done %b, fail %b, running %b, SRAM flags %b (SRAM 7 to 0)",
             status, status[0], status[1], status[2], status[15:8]);
    if (bist_fail !== (faulty_sram >= 0)) fail($sformatf("bist_fail %b", bist_fail));
    if (status !== {expected_flags, 5'd0, 1'b0, faulty_sram >= 0, 1'b1})
      fail($sformatf("STATUS 0x%h, expected flags %b", status, expected_flags));

    if (failures == 0) $display("BIST PASS");
    else $display("BIST FAIL");
    $finish;
  end

endmodule
