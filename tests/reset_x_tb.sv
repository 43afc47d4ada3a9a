`timescale 1ns/1ps
module reset_x_tb;

  localparam real CLOCK        = 10.0;
  localparam real SPI_HALF     = 50.0;
  localparam int  RESET_CYCLES = 20;
  localparam int  RUN_CYCLES   = 1500;

  localparam real POWER_UP     = 2.0;     // inputs are unknown until then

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

  // WATCHED OUTPUTS
  wire [24:0] controls = {out_valid, out_data, spi_miso, bist_done, bist_fail, scan_out, out_clk};

  bit checking = 1'b0;
  bit running = 1'b0;
  int unknowns = 0;
  int beats = 0;
  int out_clk_edges = 0;
  int failures = 0;

  function automatic string names(logic [24:0] value);
    string text;
    text = "";
    if (^value[24] === 1'bx) text = {text, " out_valid"};
    if (^value[23:8] === 1'bx) text = {text, " out_data"};
    if (^value[7] === 1'bx) text = {text, " spi_miso"};
    if (^value[6] === 1'bx) text = {text, " bist_done"};
    if (^value[5] === 1'bx) text = {text, " bist_fail"};
    if (^value[4:1] === 1'bx) text = {text, " scan_out"};
    if (^value[0] === 1'bx) text = {text, " out_clk"};
    return text;
  endfunction

  task automatic check_known(string where);
    if (checking && ^controls === 1'bx) begin
      unknowns++;
      if (unknowns <= 10) $display("%t: unknown at %s:%s", $time, where, names(controls));
    end
  endtask

  always @(controls) check_known("change");
  always @(posedge clk) check_known("rising clk");
  always @(negedge clk) check_known("falling clk");

  always @(posedge clk) if (checking && out_valid === 1'b1) beats++;
  always @(posedge out_clk) if (running) out_clk_edges++;

  // While rst_n is low the data outputs are held at 0.
  always @(negedge clk) begin
    if (rst_n === 1'b0 && {out_valid, out_data, spi_miso, bist_done, bist_fail} !== '0) begin
      failures++;
      if (failures <= 10) $display("%t: output not 0 during reset:%s", $time, names(controls));
    end
  end

  // SPI
  task automatic spi_frame(input logic [7:0] command, input logic [15:0] data, input int edges,
                           output logic [15:0] received);
    logic [31:0] outgoing;
    outgoing = {command, data, 8'h00};
    if (command[7]) outgoing = {command, 24'h000000};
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

  task automatic pulse(input int channel, input real width);
    hit[channel] = 1'b1;
    #(width);
    hit[channel] = 1'b0;
  endtask

  initial begin
    logic [15:0] value;

    // POWER-UP
    // An RTL flop clears only on an edge of its asynchronous reset. The inputs therefore
    // start unknown and settle at POWER_UP, so that a reset held from the start (such as the
    // SPI frame reset under spi_cs_n high) is seen by the simulator as it is by silicon.
    $timeformat(-9, 1, " ns", 0);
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

    // RESET
    // rst_n rises away from a clk edge, and reset ends at the second rising edge after it.
    repeat (RESET_CYCLES) @(posedge clk);
    #3.0;
    rst_n = 1'b1;
    repeat (2) @(posedge clk);
    checking = 1'b1;

    // TRAFFIC
    repeat (20) @(posedge clk);
    spi_frame({1'b1, 7'h00}, 16'h0000, 32, value);
    if (value !== 16'h7DC1) begin
      failures++;
      $display("ID read 0x%h, expected 0x7dc1", value);
    end
    spi_frame({1'b0, 7'h03}, 16'h0004, 24, value);
    fork
      pulse(0, 23.3);
      pulse(5, 41.7);
      pulse(11, 8.9);
    join
    #200;
    pulse(3, 120.4);
    #70;
    t0 = 1'b1;
    #15;
    t0 = 1'b0;
    spi_frame({1'b1, 7'h04}, 16'h0000, 32, value);
    if (^value === 1'bx) begin
      failures++;
      $display("STATUS read unknown: %b", value);
    end

    // Edges of out_clk are counted over whole clk periods, after the traffic and SPI frames.
    @(posedge clk);
    running = 1'b1;
    repeat (RUN_CYCLES) @(posedge clk);
    running = 1'b0;

    // RESULT
    $display("checked %0d cycles after reset: %0d unknown samples, %0d beats, %0d out_clk edges",
             RUN_CYCLES, unknowns, beats, out_clk_edges);
    if (beats == 0) begin
      failures++;
      $display("no packet left the chip, so the output path was not exercised");
    end
    if (out_clk_edges < RUN_CYCLES) begin
      failures++;
      $display("out_clk stopped");
    end
    if (unknowns == 0 && failures == 0) $display("RESET-X PASS");
    else $display("RESET-X FAIL");
    $finish;
  end

endmodule
